# Uneven bank gaps

# Move bank 3 one micron west, which narrows its own gap and widens the next
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [string match {g_bank\\\[3\\\]*} [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x - 1000}] $y
        puts "fault: [$inst getName] moved 1 um west"
    }
}
