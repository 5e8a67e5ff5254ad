# Hand-off views of a routed partition

source flow/lib/common.tcl

# One corner a run, since several loaded at once give every view the slow clock-to-output
set corner $::env(VIEW_CORNER)
read_db $out_dir/final.odb
read_libs $corner

read_spef $out_dir/final.spef

# Leave the port driver out of the arcs, since the top counts it on its own side
set ::sdc_driver ""
set ::clock_tree_built 1
read_constraints func

file mkdir $out_dir/views
write_timing_model -library_name ${top_module}_$corner $out_dir/views/${top_module}_$corner.lib
puts "views: wrote $out_dir/views/${top_module}_$corner.lib"

# Give the clock pin the registers' mean clock latency as its insertion delay.
# The writer spans every clock sink, SRAM pins included, and the top's tree
# builder balanced its own registers against that latest sink, which clocked
# them 52 to 98 ps after the partitions' registers at SS.
set view $out_dir/views/${top_module}_$corner.lib
set insertion [format %.5f [mean_clock_arrival clk]]
set channel [open $view]
set text [read $channel]
close $channel
set count [regsub -all {(_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\(")[^"]*("\);\s+\}\s+cell_fall\(scalar\) \{\s+values\(")[^"]*} \
    $text "\\1$insertion\\2$insertion" text]
if {$count != 2} {
    error "views: $count clock tree path groups in $view, not 2"
}
set channel [open $view w]
puts -nonewline $channel $text
close $channel
puts "views: clock insertion delay $insertion ps in $view"
if {$corner eq "SS"} {
    # Block M1 to M5 whole and leave M6 to a list of the partition's real
    # M6 shapes, which the top turns into routing blockages of its own. The
    # global router also closes the layer above a macro's top blockage, so a
    # whole M6 blockage left the top no M7 over the partitions and no path
    # across the policy (35,638 overflows after 10 iterations), and real M6
    # shapes in the view still closed M7 above them (1,328 after 30); as the
    # top's own blockages they route with no overflow. The shapes are the
    # wires themselves (bloat factor 0): the writer's default bloats each by
    # ten pitches and merges them, which covered 56% of the policy's M6 and
    # left 432 of 2,761 sampled rows (64 nm apart) open across it, where the
    # wires and the partition's straps cover 24% and leave 2,175.
    write_abstract_lef -bloat_occupied_layers $out_dir/views/$top_module.bloated.lef
    write_abstract_lef -bloat_factor 0 $out_dir/views/$top_module.real.lef
    set channel [open $out_dir/views/$top_module.real.lef]
    set real [read $channel]
    close $channel
    set obstructions [string range $real [string first "\n  OBS\n" $real] end]
    if {![regexp {    LAYER M6 ;\n((?:     RECT [^\n]*\n)+)} $obstructions -> shapes]} {
        error "views: no M6 blockage in the real abstract"
    }
    set channel [open $out_dir/views/${top_module}_m6.txt w]
    foreach {all x0 y0 x1 y1} [regexp -all -inline {RECT +(\S+) +(\S+) +(\S+) +(\S+) ;} $shapes] {
        puts $channel "$x0 $y0 $x1 $y1"
    }
    close $channel
    set channel [open $out_dir/views/$top_module.bloated.lef]
    set bloated [read $channel]
    close $channel
    if {[regsub {(  OBS\n(?:[^\n]*\n)*?)    LAYER M6 ;\n     RECT [^\n]*\n} $bloated {\1} merged] != 1} {
        error "views: no whole M6 blockage in the bloated abstract"
    }
    set channel [open $out_dir/views/$top_module.lef w]
    puts -nonewline $channel $merged
    close $channel
    file delete $out_dir/views/$top_module.bloated.lef $out_dir/views/$top_module.real.lef
    puts "views: M6 left to [regexp -all {RECT} $shapes] real shapes in $out_dir/views/${top_module}_m6.txt"
    write_verilog $out_dir/views/$top_module.v
    file copy -force $out_dir/final.spef $out_dir/views/$top_module.spef
    puts "views: wrote $out_dir/views/$top_module.lef, .v and .spef"
}
