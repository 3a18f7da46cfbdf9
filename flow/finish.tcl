# Fill, final checks and hand-off files
source flow/common.tcl
source flow/backend.tcl
source flow/tidy.tcl

# Start from the routed layout, or from its timing repair where make names it
load_built_checkpoint [expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "5_2_route"}].odb

# Bring the slice's abstract in the database up to the final slice LEF
# The top is placed and routed on the slice's routed LEF, before the slice's threshold swap added
# obstructions on the SLVT implant layers to its final LEF. The implants carry no routing, so the
# database's abstract takes the final LEF's obstructions on any layer that it lacks; pins and
# routing-layer obstructions must already agree.
if {$level eq "condor_ftu"} {
    sync_slice_abstract $slice_views/flow_slice.lef
}

# Clip the slice's pins to its outline before its layout is written (flow/clip_pins.tcl)
if {$level eq "flow_slice"} {
    source flow/clip_pins.tcl
    clip_pins_to_die
}

# Tidy the netlist before it is written
# Both steps find nothing in a layout stitched by the current flow/scan_stitch.tcl.
remove_dangling_drivers
rename_scan_enable_nets

# Fill every row with fillers of each flavour, which the placer matches to the neighbouring implant
# Plain fillers only, since decap cells placed after routing can break spacing to the wires. The taps stay.
set fillers {}
foreach vt $vt_list {
    lappend fillers FILLER_ASAP7_75t_[dict get $lef_tag $vt] FILLERxp5_ASAP7_75t_[dict get $lef_tag $vt]
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

# Check that every net is routed
check_antennas -report_file $out/reports/6_antennas.rpt
if {![design_is_routed]} {
    error "flow: nets are left unrouted"
}

# Write the database, DEF and netlist before extraction, which drops the router's patches
write_db $out/6_final.odb
write_def $out/6_final.def
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(FILLER|TAPCELL)} [[$inst getMaster] getName]]} {
        lappend physical [[$inst getMaster] getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical] $out/6_final.v

# Stream the GDS with KLayout: the DEF with the platform's layer map, the cells' own layouts merged in
# The LEF paths are given absolute, because the technology file's count from the DEF's folder and a
# stream made elsewhere would lose its vias. The SRAMs have no layout and stay empty black boxes.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_list {
    lappend lefs $platform/lef/asap7sc7p5t_28_[dict get $lef_tag $vt]_1x_220121a.lef
}
foreach macro $macros {
    lappend lefs $platform/lef/$macro.lef
}
set cell_gds [lmap vt $vt_list {format %s/gds/asap7sc7p5t_28_%s_220121a.gds $platform [dict get $lef_tag $vt]}]

# At the top, the slices come from their own routed GDS
# The top's vias get a prefix of their own, because pdngen names its vias after the layers and cut
# pitch alone. The slice's VIA45_1_2_58_58 (M4 0.104 x 0.024 um) would otherwise share its cell with
# the top's (M4 0.12 x 0.096 um), and every slice would be drawn with the larger pad.
set via_prefix VIA_
if {$level eq "condor_ftu"} {
    lappend lefs [file normalize $slice_views/flow_slice.lef]
    lappend cell_gds $slice_views/flow_slice.gds
    set via_prefix ${level}_VIA_
}
set stream [open $out/stream_gds.py w]
puts $stream {import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.via_cellname_prefix = via_prefix

# Read the routed DEF, then empty the cells that the LEFs made, keeping the vias
# The emptied cells are left as ghosts, so the first layout read below fills each of them.
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith(via_prefix):
        cell.clear()
        cell.ghost_cell = True

# Merge the cells' own layouts and keep the design's cell tree alone
# A cell that is drawn already is skipped. The slice's GDS holds its own copies of the standard
# cells, which KLayout would otherwise add to the kit's, drawing every shape twice.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for name in gds_files.split():
    layout.read(name, merge)
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

# Stop on a cell without layout other than the SRAMs
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and not cell.name.startswith("fake")]
if empty:
    raise SystemExit("stream: cells without layout: " + " ".join(empty))
result.write(gds_file)
print("stream: %s written, %d cells" % (gds_file, result.cells()))
}
close $stream
puts [exec -ignorestderr klayout -zz -r $out/stream_gds.py -rd tech_file=$platform/KLayout/asap7.lyt -rd design=$level -rd via_prefix=$via_prefix \
    -rd def_file=$out/6_final.def -rd gds_file=$out/6_final.gds -rd lef_files=[join $lefs] -rd gds_files=[join $cell_gds]]

# Time the final layout on extracted parasitics
extract_corners $out/6_final.spef
report_clock_tree 6_final
report_corners 6_final
report_worst_paths 6_final

# Draw the routed layout
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 0.25 -area [die_area] $out/reports/6_final.png
