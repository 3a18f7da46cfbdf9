# Take back the shapes that flow/grid_eco.tcl of commit 39dce05 laid on the SRAMs' own straps
#
# That version ran every long M5 strap that ends near an SRAM on to its edge, the straps of the SRAMs'
# own grid too. Those ended inside the gap between stacked SRAMs, and their copies of via stacks from
# inside an SRAM put M4 on the SRAM's obstruction (3 shorts) and M5 closer than 24 nm to the next
# strap (8 M5.S.1 markers) in slice-signoff-5. Only the core's straps, which stop short of an SRAM,
# need the touch-up. The same search finds each such shape again and removes it; the supply's other
# shapes and every signal wire stay as they are.
source flow/grid_eco.tcl

proc sbox_key {box} {
    if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        return [list via [$via getName] {*}[$box getViaXY]]
    }
    return [list wire [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc remove_macro_strap_extensions {} {
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[string match fake* [[$inst getMaster] getName]]} {
            lappend macros [$inst getBBox]
        }
    }
    set removed 0
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            set index {}
            foreach box [$swire getWires] {
                dict lappend index [sbox_key $box] $box
            }
            set doomed {}
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDY] <= 10 * $row_height} continue
                set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
                # a strap of an SRAM's own grid lies over that SRAM
                set over 0
                foreach macro $macros {
                    if {$x1 > [$macro xMin] && $x0 < [$macro xMax] && $y1 > [$macro yMin] && $y0 < [$macro yMax]} {
                        set over 1
                    }
                }
                if {!$over} continue
                foreach macro $macros {
                    if {$x1 <= [$macro xMin] || $x0 >= [$macro xMax]} continue
                    set gap_low ""
                    if {$y1 < [$macro yMin] && [$macro yMin] - $y1 < 12 * $row_height} {
                        set gap_low $y1; set gap_high [$macro yMin]; set reference [expr {$y1 - $row_height}]
                    } elseif {$y0 > [$macro yMax] && $y0 - [$macro yMax] < 12 * $row_height} {
                        set gap_low [$macro yMax]; set gap_high $y0; set reference [expr {$y0 + $row_height}]
                    }
                    if {$gap_low eq ""} continue
                    set key [list wire M5 $x0 $gap_low $x1 $gap_high]
                    if {[dict exists $index $key]} {
                        lappend doomed {*}[dict get $index $key]
                    }
                    set template_y ""
                    for {set step 0} {$step < 40 && $template_y eq ""} {incr step} {
                        foreach candidate [list [expr {$reference + $step * $row_height}] [expr {$reference - $step * $row_height}]] {
                            set y [snap_rail $candidate $core $row_height]
                            set shapes [rail_stack $swire $x0 $x1 $y]
                            if {[llength $shapes]} {
                                set template_y $y
                                set template $shapes
                                break
                            }
                        }
                    }
                    if {$template_y eq ""} continue
                    for {set k -40} {$k <= 40} {incr k} {
                        set y [expr {$template_y + 2 * $k * $row_height}]
                        if {$y < $gap_low + 100 || $y > $gap_high - 100} continue
                        set dy [expr {$y - $template_y}]
                        foreach item $template {
                            if {[lindex $item 0] eq "via"} {
                                lassign $item -> via vx vy
                                set key [list via [$via getName] $vx [expr {$vy + $dy}]]
                            } else {
                                lassign $item -> layer bx0 by0 bx1 by1 kind
                                set key [list wire [$layer getName] $bx0 [expr {$by0 + $dy}] $bx1 [expr {$by1 + $dy}]]
                            }
                            if {[dict exists $index $key]} {
                                lappend doomed {*}[dict get $index $key]
                            }
                        }
                    }
                }
            }
            foreach box [lsort -unique $doomed] {
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
    puts "grid: $removed shapes laid on the SRAMs' own straps taken back"
    return $removed
}
