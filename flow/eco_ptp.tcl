# PTP change on the routed slice
source flow/common.tcl
source flow/backend.tcl
set frozen_db $::env(ECO_FROZEN_DB)
set frozen_spef $::env(ECO_FROZEN_SPEF)
file mkdir $out/eco

# Compare the frozen and patched netlists and write the patch of the changed cones
set libraries {}
foreach vt $vt_list {
    dict for {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib.gz
    }
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macros {
    lappend libraries $platform/lib/NLDM/$macro.lib
}
exec python3 flow/eco_cones.py --frozen $::env(ECO_FROZEN_NETLIST) --patched $::env(ECO_PATCHED_NETLIST) \
    --liberty {*}$libraries --work $out/eco --patch $out/eco/patch.tcl >@ stdout 2>@ stderr
source $out/eco/patch.tcl

# Open the frozen layout with its parasitics
read_db $frozen_db
read_timing
set_cell_rules
set_layers
set_clock_wires
set ::clock_tree_built 1
read_constraints
foreach corner $corners {
    read_spef -corner $corner $frozen_spef
}
set block [ord::get_db_block]
set db [ord::get_db]
puts [format "eco: frozen slice on its SPEF: worst setup slack %.1f ps, hold %.1f ps" \
    [sta::worst_slack -max] [sta::worst_slack -min]]

# Keep each net's pins and each cell's place and master, to count and route what the ECO changes
proc net_pins {net} {
    set pins [lmap term [$net getITerms] {list [[$term getInst] getName] [[$term getMTerm] getName]}]
    return [lsort [concat $pins [lmap port [$net getBTerms] {$port getName}]]]
}
proc is_fill {inst} {
    return [regexp {^(FILLER|TAPCELL)} [[$inst getMaster] getName]]
}
remove_fillers
set before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before [$net getName] [net_pins $net]
}
set cells {}
foreach inst [$block getInsts] {
    if {[is_fill $inst]} continue
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
puts "eco: [dict size $cells] cells in the frozen slice"

# Nets whose pins changed or whose cells moved or changed since the frozen layout
proc changed_nets {} {
    global block cells before
    set changed {}
    foreach inst [$block getInsts] {
        set name [frozen_name $inst]
        if {[is_fill $inst]} continue
        if {[dict exists $cells $name] && [dict get $cells $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed [$net getName] 1
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
            dict set changed $name 1
        }
    }
    return $changed
}

# Find the unused spares by kind
set spares {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match *_tielo [$inst getName]]} continue
    set used 0
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            set used 1
        }
    }
    if {!$used} {
        dict lappend spares [regsub {x[0-9p]+f?_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}] $inst
    }
}
puts "eco: [expr {[llength [concat {*}[dict values $spares]]]}] unused spares"

# Follow the incremental global route through every change below
global_route -start_incremental

# Create the nets of the new gates and registers
set new_nets {}
foreach gate $eco_gates {
    foreach {pin ref} [lindex $gate 3] {
        dict set new_nets [lindex $ref 1] [odb::dbNet_create $block [lindex $ref 1]]
    }
}
foreach flop $eco_flops {
    set name [lindex $flop 0]_qn
    dict set new_nets $name [odb::dbNet_create $block $name]
}

# Find the database net of a reference from the patch
# A frozen gate is found by its name, which placement and repair keep; a new register by its output net.
proc reference_net {ref} {
    global block new_nets
    lassign $ref kind name pin
    switch $kind {
        net {
            return [dict get $new_nets $name]
        }
        flop {
            return [dict get $new_nets ${name}_qn]
        }
        port {
            return [[$block findBTerm $name] getNet]
        }
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco: $name is not in the frozen layout"
            }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                error "eco: $name/$pin has no net in the frozen layout"
            }
            return $net
        }
    }
    error "eco: unknown reference $ref"
}

# Estimate where each new gate belongs: its frozen drivers and loads, then its new neighbours
proc reference_place {ref} {
    global block
    lassign $ref kind name
    if {$kind eq "pin"} {
        return [[$block findInst $name] getLocation]
    }
    return {}
}
proc centre {points} {
    set points [lsearch -all -inline -not -exact $points {}]
    if {![llength $points]} {
        return {}
    }
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
set places {}
set flop_places {}
set gate_places {}
foreach reconnect $eco_reconnects {
    lassign $reconnect kind name pin ref
    if {$kind eq "pin" && [lindex $ref 0] eq "net"} {
        dict lappend places [lindex $ref 1] [[$block findInst $name] getLocation]
    }
}
foreach flop $eco_flops {
    set points [lmap name [lindex $flop 3] {[$block findInst $name] getLocation}]
    dict set flop_places [lindex $flop 0] [centre $points]
    set ref [lindex $flop 2 1]
    if {[lindex $ref 0] eq "net" && [llength $points]} {
        dict lappend places [lindex $ref 1] [centre $points]
    }
}
for {set pass 0} {$pass < 4} {incr pass} {
    set estimate {}
    foreach gate $eco_gates {
        lassign $gate name master inputs outputs
        set points {}
        foreach {pin ref} $inputs {
            set point [reference_place $ref]
            if {[llength $point]} {
                lappend points $point
            } elseif {[lindex $ref 0] eq "net" && [dict exists $gate_places [lindex $ref 1]]} {
                lappend points [dict get $gate_places [lindex $ref 1]]
            }
        }
        foreach {pin ref} $outputs {
            if {[dict exists $places [lindex $ref 1]]} {
                lappend points {*}[dict get $places [lindex $ref 1]]
            }
        }
        foreach {pin ref} $outputs {
            dict set estimate [lindex $ref 1] [centre $points]
        }
    }
    set gate_places {}
    dict for {net point} $estimate {
        if {[llength $point]} {
            dict set gate_places $net $point
        }
    }
}
set fallback [centre [concat [dict values $gate_places] [dict values $flop_places]]]

# Take the nearest free spare of the gate's kind, or else add the patched netlist's cell there
# A spare keeps its place and is only rewired; its inputs leave the cluster's tie net. A spare more
# than 10 um away is left, because its wires cost more delay than a new cell's legalization: with a
# reach of 40 um, the PTP cone's gates on spares strung wires of up to 40 um between them, and setup
# read -401.7 ps after routing (slice-ptp-eco-2).
set spare_reach [ord::microns_to_dbu 10]
proc take_spare {kind point} {
    global spares spare_reach
    if {![dict exists $spares $kind] || ![llength $point]} {
        return NULL
    }
    set best NULL
    set best_distance 0
    foreach inst [dict get $spares $kind] {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$distance <= $spare_reach && ($best eq "NULL" || $distance < $best_distance)} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        return NULL
    }
    dict set spares $kind [lsearch -all -inline -not -exact [dict get $spares $kind] $best]
    $best setDoNotTouch 0
    foreach term [$best getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            $term disconnect
        }
    }
    return $best
}
proc add_cell {name master point} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "eco: cannot create $name ($master)"
    }
    if {[llength $point]} {
        $inst setLocation {*}$point
    } else {
        $inst setLocation {*}[[$block getCoreArea] ll]
    }
    $inst setPlacementStatus PLACED
    return $inst
}
set used_spares {}
set added {}
set renamed {}

# Name of a cell in the frozen layout
proc frozen_name {inst} {
    set name [$inst getName]
    return [expr {[dict exists $::renamed $name] ? [dict get $::renamed $name] : $name}]
}

# Legalize the new and resized cells with every frozen cell held in place
proc legalize_new_cells {} {
    global block cells
    set held {}
    foreach inst [$block getInsts] {
        set name [frozen_name $inst]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
            && [lindex [dict get $cells $name] 1] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}
proc tie_net {value point name} {
    global added
    set master [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
    set tie [add_cell $name $master $point]
    lappend added $tie
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
    return $net
}

# Build the new gates
set ties 0
foreach gate $eco_gates {
    lassign $gate name master inputs outputs
    set point [expr {[dict exists $gate_places [lindex $outputs 1 1]] ? [dict get $gate_places [lindex $outputs 1 1]] : $fallback}]
    set kind [regsub {x[0-9p]+f?_ASAP7_75t_\w+$} $master {}]
    set inst [take_spare $kind $point]
    if {$inst ne "NULL"} {
        lappend used_spares $inst
    } else {
        set inst [add_cell eco_ptp_cell_[llength $added] $master $point]
        lappend added $inst
    }
    foreach {pin ref} $inputs {
        if {[lindex $ref 0] eq "tie"} {
            set net [tie_net [lindex $ref 1] $point eco_ptp_tie_[incr ties]]
        } else {
            set net [reference_net $ref]
        }
        [$inst findITerm $pin] connect $net
    }
    foreach {pin ref} $outputs {
        [$inst findITerm $pin] connect [reference_net $ref]
    }
}

# Build the new registers from spare scan flops or new ones, clocked from the nearest register that reads them
# Each new register joins the chain just ahead of that neighbour, which keeps the chain on one clock
# and adds one inversion, since the scan flops have only QN.
foreach flop $eco_flops {
    lassign $flop name master inputs near
    set point [dict get $flop_places $name]
    regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size flavour
    set inst [take_spare SDFH $point]
    if {$inst ne "NULL"} {
        lappend used_spares $inst
        # Give the spare the register's name, by which equivalence matches registers
        puts "eco: spare [$inst getName] becomes register $name"
        dict set renamed $name [$inst getName]
        $inst rename $name
    } else {
        set inst [add_cell $name SDFHx${size}_ASAP7_75t_$flavour $point]
        lappend added $inst
    }
    set nearest NULL
    set nearest_distance 0
    foreach other $near {
        set other [$block findInst $other]
        lassign [$other getLocation] x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$nearest eq "NULL" || $distance < $nearest_distance} {
            set nearest $other
            set nearest_distance $distance
        }
    }
    if {$nearest eq "NULL"} {
        error "eco: no register near $name to take its clock from"
    }
    [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
    [$inst findITerm D] connect [reference_net [lindex $inputs 1]]
    [$inst findITerm QN] connect [dict get $new_nets ${name}_qn]
    puts "eco: register $name clocked with [$nearest getName]"

    # Stitch the register into the chain ahead of its neighbour
    set next_in [$nearest findITerm SI]
    set next_enable [$nearest findITerm SE]
    set chain_net [expr {$next_in eq "NULL" ? "NULL" : [$next_in getNet]}]
    set chain_driver ""
    if {$chain_net ne "NULL"} {
        if {[llength [$chain_net getBTerms]]} {
            set chain_driver port
        }
        foreach term [$chain_net getITerms] {
            if {[$term isOutputSignal]} {
                set chain_driver [[[$term getInst] getMaster] getName]
            }
        }
    }
    if {$chain_driver eq "" || [string match TIE* $chain_driver]} {
        error "eco: [$nearest getName] is on no scan chain, so $name cannot join one there"
    }
    foreach pin {SE SI} {
        [$inst findITerm $pin] disconnect
    }
    [$inst findITerm SI] connect $chain_net
    [$inst findITerm SE] connect [$next_enable getNet]
    $next_in disconnect
    $next_in connect [dict get $new_nets ${name}_qn]
    puts "eco: register $name stitched between [$chain_net getName] and [$nearest getName]/SI"
}

# Reconnect the changed registers and keep their old nets for the sweep
set old_nets {}
foreach reconnect $eco_reconnects {
    lassign $reconnect kind name pin ref
    if {$kind ne "pin"} {
        error "eco: output port $name changes, which this script does not rewire"
    }
    set term [[$block findInst $name] findITerm $pin]
    lappend old_nets [[$term getNet] getName]
    $term disconnect
    $term connect [reference_net $ref]
}

# Remove the frozen gates that no longer drive anything, up their cones
# Registers, macros, clock gates, spares and their tie cells always stay. The work list holds net
# names, because a net can be listed twice and destroyed in between.
proc has_loads {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            return 1
        }
    }
    return 0
}
set removed {}
set work $old_nets
while {[llength $work]} {
    set net [$block findNet [lindex $work end]]
    set work [lrange $work 0 end-1]
    if {$net eq "NULL" || [has_loads $net]} continue
    set driver NULL
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        }
    }
    if {$driver ne "NULL"} {
        set master [$driver getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match spare_* [$driver getName]]
            || [regexp {^(ICG|SDF|DFF)} [$master getName]]} continue
        set live 0
        foreach term [$driver getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [has_loads [$term getNet]]} {
                set live 1
            }
        }
        if {$live} continue
        set inputs {}
        foreach term [$driver getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
                lappend inputs [[$term getNet] getName]
            }
        }
        set outputs {}
        foreach term [$driver getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                lappend outputs [$term getNet]
            }
        }
        lappend removed [$driver getName]
        odb::dbInst_destroy $driver
        foreach dead $outputs {
            if {[$dead getWire] ne "NULL"} {
                odb::dbWire_destroy [$dead getWire]
            }
            odb::dbNet_destroy $dead
        }
        lappend work {*}$inputs
    }
}
puts "eco: [llength $added] cells added, [llength $used_spares] spares used, [llength $removed] frozen cells removed"

# Legalize the new cells, so that the repair below times them where they will stand
legalize_new_cells

# Repair slew, capacitance, setup and hold around the changed nets, on placement estimates
# The frozen SPEF has no parasitics for the new nets and only the old pins of the nets that gained
# loads, so a repair on it saw none of the ECO's slew: a port bit's inverter with eleven loads read
# 305 ps only after extraction. Every other net and cell is set dont_touch for the repair. The frozen
# layout holds nets within the margins below that sign-off passes, and repairing those too would
# change many cells for nothing. The estimates read long wires short (381 ps of slew where the
# extraction read 621 ps in slice-final-5), so the repair works to 220 ps, breaks wires over 60 um
# and keeps 40 ps of setup margin: on the estimates alone it read +6.5 ps and the extraction -401.7.
estimate_parasitics -placement
set scope [changed_nets]
set fenced {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $scope [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend fenced $net
    }
}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || [is_fill $inst]} continue
    set near 0
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && [dict exists $scope [[$term getNet] getName]]} {
            set near 1
            break
        }
    }
    if {!$near} {
        $inst setDoNotTouch 1
        lappend fenced $inst
    }
}
puts "eco: repair kept to [dict size $scope] changed nets"
set_max_transition 220 [current_design]
repair_design -max_wire_length 60 -slew_margin 0 -cap_margin 10
set_max_transition 1000 [current_design]
repair_timing -setup -setup_margin 40 -skip_buffer_removal -repair_tns 100
repair_timing -hold -hold_margin 10 -skip_buffer_removal
foreach object $fenced {
    $object setDoNotTouch 0
}
puts [format "eco: repaired on placement estimates: worst setup slack %.1f ps, hold %.1f ps" \
    [sta::worst_slack -max] [sta::worst_slack -min]]

# Legalize only the new and resized cells
legalize_new_cells
check_placement
global_connect

# Take up the wires of nets whose pins changed or whose cells moved or changed
set changed [changed_nets]
foreach name [dict keys $changed] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $changed] nets to route again"
# Gcells that stay over capacity are left to the detailed router, as in the routing stage: the
# slice's first global route ends with 38 gcells over by one or two tracks under the MAC pins at its
# north-west corner, which detailed routing clears, and an incremental route that ends on them stops
# the stage (GRT-0116, release-5)
file mkdir $out/reports
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/eco_ptp_congestion.rpt
# The incremental route may end over capacity without writing the report (the slice's repair in
# release-5: GRT-0115 and no report); GRT-0115 in the log is then the record
if {[file exists $out/reports/eco_ptp_congestion.rpt]} {
    set file [open $out/reports/eco_ptp_congestion.rpt]
    set overflow [regexp -all -line {^violation type:} [read $file]]
    close $file
    puts "eco: $overflow gcells over capacity left to the detailed router"
} else {
    puts "eco: no congestion report written; GRT-0115 above marks a route that ended over capacity"
}

# Route the changed nets and mend the router's markers
# The router can stop on a pin without an access point (DRT-1231) that the ECO did not touch. The
# wires of that instance's nets are then taken up too, and the route runs again.
for {set attempt 1} {1} {incr attempt} {
    utl::redirectStringBegin
    set failed [catch {detailed_route -output_drc $out/reports/5_3_eco_drc.rpt -drc_report_iter_step 5 \
        -droute_end_iter 64 -verbose 1} message]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {!$failed} break
    if {$attempt == 3 || ![regexp {Pin (\S+)/[^/\s]+ does not have access point} $log -> name]} {
        error "eco: detailed route failed: $message"
    }
    foreach term [[$block findInst $name] getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            dict set changed [$net getName] 1
        }
    }
    puts "eco: $name had no access point, its nets are taken up and routed again"
}
set markers 0
if {[file exists $out/reports/5_3_eco_drc.rpt]} {
    set file [open $out/reports/5_3_eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
puts "5_3_eco: $markers routing markers left"
if {![design_is_routed]} {
    error "flow: nets are left unrouted"
}

# Fill the rows again, as the finish stage does
set fillers {}
foreach vt $vt_list {
    lappend fillers FILLER_ASAP7_75t_[dict get $lef_tag $vt] FILLERxp5_ASAP7_75t_[dict get $lef_tag $vt]
}
filler_placement $fillers
global_connect
check_placement

# Count what the ECO changed against the frozen cells
set now {}
foreach inst [$block getInsts] {
    if {[is_fill $inst]} continue
    dict set now [frozen_name $inst] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set counts {added 0 removed 0 resized 0 moved 0}
dict for {name entry} $now {
    if {![dict exists $cells $name]} {
        dict incr counts added
    } elseif {[lindex [dict get $cells $name] 1] ne [lindex $entry 1]} {
        dict incr counts resized
    } elseif {[lindex [dict get $cells $name] 0] ne [lindex $entry 0]} {
        dict incr counts moved
    }
}
dict for {name entry} $cells {
    if {![dict exists $now $name]} {
        dict incr counts removed
    }
}
set touched [expr {[dict get $counts added] + [dict get $counts removed] + [dict get $counts resized] \
    + [dict get $counts moved] + [llength $used_spares]}]
set share [expr {100.0 * $touched / [dict size $cells]}]
set file [open $out/reports/5_3_eco_ptp.rpt w]
puts $file "changed endpoints: [llength $eco_changed] ([join [lmap point $eco_changed {join $point /}] {, }])"
puts $file "new registers: [llength $eco_flops]"
puts $file "gates in the patch: [llength $eco_gates]"
dict for {key value} $counts {
    puts $file "cells $key: $value"
}
puts $file "spares used: [llength $used_spares] ([join [lmap inst $used_spares {$inst getName}] {, }])"
puts $file "frozen cells removed as dead logic: [llength $removed]"
puts $file "nets routed again: [dict size $changed]"
puts $file "routing markers: $markers"
puts $file [format "instances changed: %d of %d (%.3f%%)" $touched [dict size $cells] $share]
close $file
puts [format "eco: cells added %d, removed %d, resized %d, moved %d; spares used %d; nets routed again %d; %d of %d instances changed (%.3f%%)" \
    [dict get $counts added] [dict get $counts removed] [dict get $counts resized] [dict get $counts moved] \
    [llength $used_spares] [dict size $changed] $touched [dict size $cells] $share]
if {$share >= 1.0} {
    error "eco: $share% of the slice's instances changed, the limit is 1%"
}

# Time the ECO'd layout on extracted parasitics
write_db $out/5_3_eco.odb
extract_corners $out/5_3_eco.spef
report_clock_tree 5_3_eco
report_corners 5_3_eco
report_worst_paths 5_3_eco
