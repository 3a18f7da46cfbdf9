# Top power grid
source flow/common.tcl
load_checkpoint 2_2_scan.odb

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Lay rails and M5 and M6 straps in the strip, and M7 to M9 straps over the whole die
# The slices own M1 to M6, so only M7 and above cross them. M8 and M9 carry power only, so their
# straps stand 1 um apart, the wide-metal spacing, and the M9 straps are the supply pins. The M9 pitch
# divides the 40 um bump pitch. M6 is the only east-west layer over an upright store, so its straps
# are 10.8 um apart. M6 straps narrower than a via array's enclosure bend where the vias land, which
# the deck forbids.
# The cut pitches keep the stacked vias within the deck's spacing.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
# Widen the four M6 pairs over the egress stores, whose current reaches the stores only through M6
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 0.385 -number_of_straps 4
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset [expr {0.513 + 4 * 10.8}]
# Run one VDD strap along the port buffer rows, whose rails otherwise reach the grid only through short M5
# straps. At this die height the grid's last VSS strap of M6 lies over the rows' north edge, so the
# rows get one strap of each net; a further pair there took the rows' routing (top-grt-5). With a VSS
# strap in this place, VDD in the rows dropped 9.13% (top-signoff-5).
source build/flow/sizes.tcl
set band_middle [expr {[um [[[ord::get_db_block] getCoreArea] dy]] - $port_rows / 2}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -nets VDD -number_of_straps 1 -pitch 2.0 -offset [expr {$band_middle - 0.144}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.8
add_pdn_stripe -grid core -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 1.8
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join each slice's M6 supply pins to the M7 straps above it
define_pdn_grid -name slices -macro -cells flow_slice -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

# Cross the upright stores' M4 rails with M5 straps, and reach the turned stores' rails from M6
define_pdn_grid -name stores_upright -macro -cells fakeregfile_128x64 -orient {R0 R180 MX MY} -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid stores_upright -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.5
add_pdn_connect -grid stores_upright -layers {M4 M5}
add_pdn_connect -grid stores_upright -layers {M5 M6}
define_pdn_grid -name stores_turned -macro -cells fakeregfile_128x64 -orient {R90 R270 MXR90 MYR90} -halo {2 2 2 2}
add_pdn_connect -grid stores_turned -layers {M4 M6}

pdngen

# Clear the port buffer rows' VDD straps of M5 off each slice's north pins. Those straps reach down
# to the rows' first VDD rail, 0.156 um above the slice's edge, and with their via stacks they took
# the M5 tracks into the pins below them and the M3 and M4 room beside them: all 69 router markers
# of top-eco-3 lay at their ends. Over the pins, the rows' VDD rails join the grid through the
# straps on either side of the pin span (at most 32.4 um apart) and the M6 strap along the rows.
# The VSS straps start at the second rail, 0.53 um above the edge, and stay.
set block [ord::get_db_block]
set clearance [ord::microns_to_dbu 0.5]
set core_top [[$block getCoreArea] yMax]
set removed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "flow_slice"} continue
    if {[$inst getOrient] ne "R0"} {
        error "flow: [$inst getName] is not upright; the port rows' strap clearing expects R0"
    }
    set height [$master getHeight]
    set pin_x0 {}
    set pin_x1 {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box yMax] < $height} continue
                lappend pin_x0 [$box xMin]
                lappend pin_x1 [$box xMax]
            }
        }
    }
    if {![llength $pin_x0]} {
        error "flow: [$inst getName] has no pin on its north edge"
    }
    set inst_box [$inst getBBox]
    set x0 [expr {[$inst_box xMin] + [tcl::mathfunc::min {*}$pin_x0] - $clearance}]
    set x1 [expr {[$inst_box xMin] + [tcl::mathfunc::max {*}$pin_x1] + $clearance}]
    set y0 [$inst_box yMax]
    foreach swire [[$block findNet VDD] getSWires] {
        foreach box [$swire getWires] {
            # Only shapes that lie wholly over the pin span: the M6 strap and the rails run on
            if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMin] > $core_top} continue
            if {![$box isVia] && [[$box getTechLayer] getName] in {M1 M2 M6}} continue
            odb::dbSBox_destroy $box
            incr removed
        }
    }
    puts [format "flow: port buffer rows over %s: VDD straps cleared from x = %.3f to %.3f um" [$inst getName] \
              [expr {$x0 / 1000.0}] [expr {$x1 / 1000.0}]]
}
if {!$removed} {
    error "flow: no VDD strap shape lay over the slices' north pins"
}
puts "flow: port buffer rows: $removed VDD shapes over the slices' north pins removed"
check_supplies

# Stop unless both nets have an M6 strap along the port buffer rows, joined to the M7 straps above it
set block [ord::get_db_block]
set core [$block getCoreArea]
set band_low [expr {[$core yMax] - [ord::microns_to_dbu $port_rows]}]
foreach name {VDD VSS} {
    set straps 0
    set vias 0
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box yMax] <= $band_low || [$box yMin] >= [$core yMax]} continue
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                if {[string match via6_7* [$via getName]]} {
                    incr vias
                }
            } elseif {[[$box getTechLayer] getName] eq "M6" && [$box getDY] >= [ord::microns_to_dbu 0.288]
                      && [$box getDX] >= [$core dx] / 2} {
                incr straps
            }
        }
    }
    if {!$straps || !$vias} {
        error "flow: the port buffer rows have no M6 strap of $name joined to M7 ($straps straps, $vias vias)"
    }
    puts "flow: port buffer rows: $straps M6 straps of $name, $vias vias up to M7"
}
write_db $out/2_3_pdn.odb
