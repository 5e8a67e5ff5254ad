# Top clock plan

# Estimate clock wires on M5 and build the tree from BUFx12
set_wire_rc -clock -layer M5
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# Leave the partitions' clock pins on the net, so that the tree builder
# clocks each of them early by the insertion delay that its view gives
# (min and max clock tree path) and its flops line up with the top's own
set macro_clock_pins {}
