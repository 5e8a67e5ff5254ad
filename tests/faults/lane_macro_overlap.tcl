# Overlapping macros

# Move the delay line onto the stack SRAM
set block [ord::get_db_block]
set stack NULL
set delay_line NULL
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_256x34 { set stack $inst }
        fakeregfile_128x64 { set delay_line $inst }
    }
}
lassign [$stack getLocation] x y
$delay_line setPlacementStatus PLACED
$delay_line setLocation [expr {$x - 2000}] $y
$delay_line setPlacementStatus FIRM
puts "fault: [$delay_line getName] moved over [$stack getName]"
