# Lane clock plan

# Estimate clock wires on M5 and build the tree from BUFx12, which the tree step will use
set_wire_rc -clock -layer M5
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# SRAM clock gates leave the macro tree and join the register tree after it is built
set macro_clock_pins [sram_clock_pins]
