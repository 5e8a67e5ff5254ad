#!/usr/bin/env bash
# Tool check and package install for CI
set -euo pipefail

# Install Debian packages that the project's scripts use
if ! command -v make >/dev/null || ! command -v python3 >/dev/null || ! command -v rsync >/dev/null; then
  apt-get update
  apt-get install -y make python3 rsync
fi

# Check the EDA tools that the image provides
missing=0
for tool in signoff yosys sby openroad sta verilator iverilog klayout; do
  if command -v "$tool" >/dev/null; then
    echo "found $tool: $(command -v "$tool")"
  else
    echo "missing tool: $tool"
    missing=1
  fi
done
if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7" ]; then
  echo "missing ASAP7 platform: FLOW_HOME is '${FLOW_HOME:-}'"
  missing=1
fi
exit $missing
