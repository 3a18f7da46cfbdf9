# Clip the slice's pin shapes to its outline
# place_pin rounds half of an odd pin length up, so the frozen pins of 37 nm (constraints/flow_slice_pins.tcl)
# come out 38 nm long, and those on the north edge stand 1 nm over the outline. An abstract written from such
# a layout blocks the whole outline plus that nanometre, which covers the pins from above (DRT-0073 at the top).
# The stages that write the slice's layout or its abstract out clip every pin shape to the outline first.
proc clip_pins_to_die {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set clipped 0
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            set over {}
            foreach box [$bpin getBoxes] {
                if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
                    lappend over $box
                }
            }
            foreach box $over {
                set layer [$box getTechLayer]
                set x0 [expr {max([$box xMin], [$die xMin])}]
                set y0 [expr {max([$box yMin], [$die yMin])}]
                set x1 [expr {min([$box xMax], [$die xMax])}]
                set y1 [expr {min([$box yMax], [$die yMax])}]
                if {$x1 <= $x0 || $y1 <= $y0} {
                    error "flow: pin [$bterm getName] lies outside the outline"
                }
                odb::dbBox_destroy $box
                odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
                incr clipped
            }
        }
    }
    puts "flow: $clipped pin shapes clipped to the outline"
    return $clipped
}
