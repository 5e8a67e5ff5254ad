# Top clock plan

# Estimate clock wires on M5 and build the tree from BUFx12
set_wire_rc -clock -layer M5
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# Partition clock pins leave the macro tree and join the register tree after it is built
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm clk]
        if {$iterm ne "NULL"} {
            lappend macro_clock_pins $iterm
        }
    }
}
