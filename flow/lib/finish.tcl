# Routed timing repair, fill and the final database

source flow/lib/common.tcl

open_timed $out_dir/route.odb func 0
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

# Extract the routes and time on them at SS and FF
proc time_routed {} {
    global out_dir platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/reports/finish.spef
    foreach corner {SS FF} {
        read_spef -corner $corner $out_dir/reports/finish.spef
    }
}

# Each net's pins, so that a round can tell which nets it changed
proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@$x,$y"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Repair what the extracted routes still miss, in at most two rounds, and
# route only the nets that a round touched. Unchanged cells are locked
# around legalization, so that only new and resized cells move.
set rounds 2
for {set round 1} {$round <= $rounds} {incr round} {
    time_routed
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set slews [sta::max_slew_violation_count]
    set loads [sta::max_capacitance_violation_count]
    puts "finish: round $round on extracted routes, [slack_summary], $slews slew and $loads capacitance violations"
    if {$setup >= 0 && $hold >= 0 && $slews == 0 && $loads == 0} {
        break
    }

    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    set before [net_pins $block]
    global_route -start_incremental
    if {$slews > 0 || $loads > 0} {
        repair_design -slew_margin 5 -cap_margin 5
    }
    if {$setup < 0} {
        repair_timing -setup -setup_margin 5 -repair_tns 100
    }
    if {$hold < 0} {
        repair_timing -hold -hold_margin 5 -max_buffer_percent 10
    }

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set after [net_pins $block]
    set touched 0
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr touched
        }
    }
    puts "finish: round $round rerouting $touched nets"
    global_route -end_incremental
    detailed_route -output_drc $out_dir/reports/finish_drc.rpt -verbose 1
    set markers [route_markers $out_dir/reports/finish_drc.rpt]
    puts "finish: round $round detailed route left $markers markers"
    if {$markers > 0} {
        error "finish: $markers DRC markers after the repair route, see $out_dir/reports/finish_drc.rpt"
    }
    if {$round == $rounds} {
        time_routed
        puts "finish: after round $round, [slack_summary], [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
    }
}

# Fill every free site with plain fillers of each Vt, since decap next to routed wires can break spacing
filler_placement [concat {*}[lmap vt $vt_list {list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose
guard_supply

save_stage final
write_def $out_dir/final.def
write_verilog $out_dir/final.v
puts "finish: wrote $out_dir/final.def and $out_dir/final.v"

# Extract parasitics for the views and the reports
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
puts "finish: wrote $out_dir/final.spef"
