# Parasitics of a routed snapshot, in a session of its own

source flow/lib/common.tcl

read_db $::env(EXTRACT_ODB)
extract_routed $::env(EXTRACT_SPEF)
puts "finish: extracted $::env(EXTRACT_SPEF)"
