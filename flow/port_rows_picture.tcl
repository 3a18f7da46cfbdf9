# Close-up of the top's port buffer rows over slice 0's north pins, signal and supply wires on M3 to M6
# Writes build/flow/condor_ftu/reports/<stage>_port_rows.png; run with LEVEL=condor_ftu STAGE=<checkpoint>
source flow/common.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_3_eco"}]
read_db $out/$stage.odb
foreach layer {M1 M2 M7 M8 M9} {
    gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 0.005 -area {6.0 379.0 16.0 381.2} $out/reports/${stage}_port_rows.png
puts "picture: $out/reports/${stage}_port_rows.png"
