# Scan flop swap

source flow/lib/common.tcl

read_lefs
read_libs SS
read_verilog $out_dir/synth.v
link_design $top_module

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan: no scan_en net in $top_module"
}

# Swap each DFFHQN flop for its SDFH twin, keeping its name and nets
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        error "scan: no scan twin for $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}

# Stop on any register left without a scan twin
set plain {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFF* $master_name] || [string match DHL* $master_name] || [string match DLL* $master_name]} {
        lappend plain "[$inst getName] ($master_name)"
    }
}
if {[llength $plain]} {
    error "scan: [llength $plain] registers have no scan twin: [lrange $plain 0 9]"
}
puts "scan: swapped $swapped flops in $top_module"

save_stage scan
