# Unclocked register

# Take the clock off one scan flop, which leaves its data pin unconstrained
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm CLK] disconnect
        puts "fault: [$inst getName] has no clock"
        break
    }
}
