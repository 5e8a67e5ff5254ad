# ASAP7 platform files

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site asap7sc7p5t

# Vt flavours, main one first
set vt_list {L SL R}
set vt_main L

# List the standard-cell Liberty files of one corner
proc cell_libs {corner {flavours ""}} {
    global lib_dir vt_list
    if {$flavours eq ""} { set flavours $vt_list }
    set files {}
    foreach vt $flavours {
        set tag [dict get {L LVT R RVT SL SLVT} $vt]
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${tag}_${corner}_nldm_${date}.lib.gz
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
    }
    return $files
}

proc cell_lefs {{flavours ""}} {
    global lef_dir vt_list
    if {$flavours eq ""} { set flavours $vt_list }
    set files {}
    foreach vt $flavours {
        lappend files $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    return $files
}

# Cells kept out of mapping and repair
# DFFHQx4 has no scan twin, and DFFASRHQNx1 would hide an asynchronous reset
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*}

set tie_hi TIEHIx1_ASAP7_75t_L
set tie_lo TIELOx1_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L
set clock_gate ICGx1_ASAP7_75t_L
set sram_clock_gate ICGx4_ASAP7_75t_L
set port_driver BUFx4_ASAP7_75t_L
