# Deliberate test bug: lane flow routing up to M7, above the partition limit
set max_layer M7
