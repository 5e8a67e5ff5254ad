# Partition power grid

# Feed each partition from M6 straps, which the top reaches through M7
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails, M5 stripes and the M6 straps that become the block pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Stripes and straps every 2.7 um, since at 5.4 um the lane's delay line dropped 0.69% against the 0.5% share of a partition
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the SRAMs' M4 supply bars to the M5 stripes over them
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {2 2 2 2} -default
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Drop the macro grid's vias at each SRAM's pin edge
#   An SRAM's M4 signal pins end 0.024 um inside its pin edge and its M4 supply
#   bars start at 0.048 um, and every 2.304 um a pin lies on a bar's track. A
#   VIA45 where an M5 stripe crosses the bars' ends leaves the router's wire on
#   that pin 0.024 um from the via's M4, where the deck's M4.S.2 asks for
#   0.040 um (the fourth and fifth passes of the top found eight such markers
#   over policy bank 5). Each bar keeps its vias to the other stripes over it.
set pin_band_inside [expr {round(0.25 * $dbu)}]
set pin_band_outside [expr {round(0.10 * $dbu)}]
set pin_edges {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    # The pins lie on the master's x = 0 edge, which R180 and MY turn east
    if {[$inst getOrient] in {R180 MY}} {
        set x0 [expr {[$box xMax] - $pin_band_inside}]
        set x1 [expr {[$box xMax] + $pin_band_outside}]
    } else {
        set x0 [expr {[$box xMin] - $pin_band_outside}]
        set x1 [expr {[$box xMin] + $pin_band_inside}]
    }
    lappend pin_edges [list $inst $x0 [$box yMin] $x1 [$box yMax]]
}
set dropped 0
set kept [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                continue
            }
            set via [$wire getBlockVia]
            if {$via eq "NULL"} {
                set via [$wire getTechVia]
            }
            if {[[$via getBottomLayer] getName] ne "M4"} {
                continue
            }
            set in_band 0
            foreach edge $pin_edges {
                lassign $edge inst x0 y0 x1 y1
                if {[$wire xMax] > $x0 && [$wire xMin] < $x1 && [$wire yMax] > $y0 && [$wire yMin] < $y1} {
                    set in_band 1
                    break
                }
            }
            if {$in_band} {
                odb::dbSBox_destroy $wire
                incr dropped
                continue
            }
            foreach edge $pin_edges {
                set box [[lindex $edge 0] getBBox]
                if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
                    dict incr kept [[lindex $edge 0] getName]
                }
            }
        }
    }
}
foreach edge $pin_edges {
    set name [[lindex $edge 0] getName]
    if {![dict exists $kept $name]} {
        error "floorplan: no VIA45 left on $name after dropping those at its pin edge"
    }
    puts [format "floorplan: %s keeps %d VIA45 vias" $name [dict get $kept $name]]
}
puts "floorplan: dropped $dropped VIA45 vias at the SRAMs' pin edges"

