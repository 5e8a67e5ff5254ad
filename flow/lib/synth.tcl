# Synthesis

set block $::env(BLOCK)
set out_dir build/$block
source flow/lib/platform.tcl
source flow/$block/setup.tcl
file mkdir $out_dir
puts "synth: $block ($top_module), [llength $rtl_files] RTL files"

# Read cells and macros as black boxes
set map_libs [cell_libs SS $vt_main]
foreach lib $map_libs {
    yosys read_liberty -lib -overwrite $lib
}
foreach macro [concat $macros $inner_macros] {
    yosys read_liberty -lib -overwrite $lib_dir/$macro.lib
}

# Read the RTL
set slang_args [list -D SYNTHESIS --top $top_module --compat=vcs --ignore-assertions]
foreach module [concat $macros $hard_blocks] {
    lappend slang_args --blackboxed-module $module
}
yosys read_slang {*}$slang_args {*}$rtl_files
yosys setattr -unset init
yosys hierarchy -check -top $top_module

# Drop parameters on hardened partitions, whose netlist is built once with the defaults
foreach module $hard_blocks {
    set cells [yosys tee -q -s result.string dump $top_module/t:$module]
    set names {}
    foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
        lappend names $name
    }
    foreach name [lsort -unique $names] {
        puts "synth: dropping parameter $name on the $module instances"
        yosys setparam -unset $name $top_module/t:$module
    }
}

# Run the generic passes
yosys synth -flatten -top $top_module -noabc -run :fine
yosys synth -top $top_module -noabc -run fine:check
yosys chformal -remove
yosys delete t:\$print

# Insert clock gates
yosys clockgate -pos $clock_gate ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops
yosys rename -enumerate -pattern clock_gate_% t:$clock_gate

# Put each clock gate's test enable on scan_en, since the tie-off would leave its registers untestable
yosys cd $top_module
foreach cell [yosys tee -q -s result.string select -list t:$clock_gate] {
    set name [lindex [split $cell /] end]
    yosys connect -port $name SE scan_en
}
yosys cd
yosys opt_clean

# Name registers after their wires
yosys splitnets
yosys rename -wire t:*DFF*
yosys opt -purge

# Map registers, then logic
set seq_lib [lsearch -inline -glob $map_libs *SEQ*]
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
yosys dfflibmap -liberty $seq_lib {*}$dont_use_args
yosys opt

set constr [open $out_dir/abc.constr w]
puts $constr "set_driving_cell $port_driver"
puts $constr "set_load 3.898"
close $constr

set abc_libs {}
foreach lib $map_libs {
    lappend abc_libs -liberty $lib
}
yosys abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$abc_libs {*}$dont_use_args \
    -constr $out_dir/abc.constr -D $clock_period_ps

# Clean up for the back end
yosys setundef -zero
yosys splitnets
yosys opt_clean -purge
yosys hilomap -singleton -hicell $tie_hi H -locell $tie_lo L
yosys insbuf -buf BUFx2_ASAP7_75t_L A Y
yosys check -assert -mapped
yosys tee -o $out_dir/synth_stat.txt stat {*}$abc_libs {*}[concat {*}[lmap m $macros {list -liberty $lib_dir/$m.lib}]]

yosys write_verilog -noexpr -noattr -nohex -nodec $out_dir/synth.v
puts "synth: wrote $out_dir/synth.v"
