# Supply pin left open

# Drop the connection rules and free the stack SRAM's VDD pin, as a rule that misses a macro would
clear_global_connect
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x34"} {
        [$inst findITerm VDD] disconnect
        puts "fault: [$inst getName]/VDD is open"
    }
}
