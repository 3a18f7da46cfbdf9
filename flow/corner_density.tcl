# Cell density under the slice's MAC pins, for review finding R57
# Prints the cells and their area in the 20 x 24 um north-west corner box (x under 20 um, y over
# 300 um), the hold repair's cells there by master, and the cell area of each 10 x 10 um bin north of
# the SRAMs as a share of the bin. Usage, from the repository's root:
#   LEVEL=flow_slice THREADS=1 CHECKPOINT=4_1_cts.odb openroad -exit -no_init flow/corner_density.tcl
set out build/flow/$::env(LEVEL)
read_db $out/$::env(CHECKPOINT)
set block [ord::get_db_block]
set box_cells 0
set box_area 0.0
set holds {}
set bins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    lassign [$inst getLocation] x y
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {$x < 20000 && $y > 300000} {
        incr box_cells
        set box_area [expr {$box_area + $area}]
        if {[string match hold* [$inst getName]]} {
            dict incr holds [$master getName]
        }
    }
    if {$y >= 240000} {
        set key [list [expr {$x / 10000 * 10}] [expr {$y / 10000 * 10}]]
        dict set bins $key [expr {([dict exists $bins $key] ? [dict get $bins $key] : 0.0) + $area}]
    }
}
puts [format "corner: %d cells, %.1f um2 of cells in the box x < 20 um, y > 300 um" $box_cells $box_area]
puts "corner: hold repair cells there by master: $holds"
set core [$block getCoreArea]
set top [expr {[$core yMax] / 1000.0}]
for {set by 320} {$by >= 240} {incr by -10} {
    set height [expr {min(10.0, $top - $by)}]
    set line [format "corner: bin row y %3d um:" $by]
    for {set bx 0} {$bx <= 70} {incr bx 10} {
        set area [expr {[dict exists $bins [list $bx $by]] ? [dict get $bins [list $bx $by]] : 0.0}]
        append line [format " %3.0f%%" [expr {100.0 * $area / (10.0 * $height)}]]
    }
    puts $line
}
