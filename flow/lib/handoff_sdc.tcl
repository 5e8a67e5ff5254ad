# Constraints of the engine in one mode

source flow/lib/handoff.tcl

# Load every corner, so that each clock's reference register is the one
# nearest its mean arrival at all of them and one file serves every corner
set mode $::env(HANDOFF_MODE)
open_top {SS TT FF}
read_top_sdc $mode

set sdc $handoff_out/jre_top_$mode.sdc
write_sdc -no_timestamp -digits 4 $sdc.writer
set channel [open $sdc.writer]
set text [read $channel]
close $channel
file delete $sdc.writer

# Name the partitions' views in any corner, and only where they are loaded.
# The writer names each corner's library of this session, and an empty list
# would derate every cell.
foreach module {jre_lane jre_policy} {
    set pattern "^set_timing_derate -cell_delay -early (\[0-9.\]+) \\\[get_lib_cells \\{${module}_(?:SS|TT|FF)/$module\\}\\\]$"
    set factors [lsort -unique [lmap {all factor} [regexp -all -line -inline $pattern $text] {set factor}]]
    if {[llength $factors] != 1 || [regsub -all -line $pattern $text "DERATE_$module" text] != 3} {
        error "handoff: the derate of $module is not one factor at three corners in $sdc"
    }
    set body "if {\[llength \[get_lib_cells -quiet */$module\]\]} {\n    set_timing_derate -cell_delay -early $factors \[get_lib_cells */$module\]\n}"
    set first [string first "DERATE_$module" $text]
    set text [string replace $text $first [expr {$first + [string length "DERATE_$module"] - 1}] $body]
    set text [string map [list "DERATE_$module\n" ""] $text]
}

set channel [open $sdc w]
puts $channel "# jre_top constraints in mode $mode, written by flow/lib/handoff_sdc.tcl from constraints/top.sdc"
puts -nonewline $channel $text
close $channel
puts "handoff: wrote $sdc"
