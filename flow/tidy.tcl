# Netlist tidying

# Remove buffers and tie cells whose outputs drive nothing, with their wires, until none is left
# Stitching leaves the RTL's tie-offs of the scan outputs on nets that keep the ports' names, and a
# Verilog writer prints those as a second driver of each port.
proc remove_dangling_drivers {} {
    set block [ord::get_db_block]
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} continue
            set net "NULL"
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal]} {
                    set net [$term getNet]
                }
            }
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
                odb::dbNet_destroy $net
            }
            incr removed
            set found 1
        }
    }
    puts "tidy: $removed buffers and tie cells without loads removed"
    return $removed
}

# Give the scan-enable tree's nets names of their own
# Each net was named like the buffer that drives it, which Verilog does not allow and which made
# sta drop the parasitics of the net's inner nodes.
proc rename_scan_enable_nets {} {
    set renamed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[regexp {^scan_en_tree_([0-9]+)_([0-9]+)$} [$net getName] -> level index]} {
            $net rename scan_en_net_${level}_$index
            incr renamed
        }
    }
    puts "tidy: $renamed scan-enable nets renamed"
}

# Obstructions of one macro in a LEF file, by layer, in database units
proc lef_obstructions {file macro} {
    set dbu [ord::microns_to_dbu 1.0]
    set stream [open $file]
    set inside 0
    set obstructions {}
    set layer ""
    foreach line [split [read $stream] "\n"] {
        set words [regexp -all -inline {\S+} $line]
        if {[lindex $words 0] eq "MACRO"} {
            set inside [expr {[lindex $words 1] eq $macro}]
        } elseif {$inside && [lindex $words 0] eq "OBS"} {
            set inside 2
        } elseif {$inside == 2 && [lindex $words 0] eq "LAYER"} {
            set layer [lindex $words 1]
        } elseif {$inside == 2 && [lindex $words 0] eq "RECT"} {
            dict lappend obstructions $layer [lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}]
        } elseif {$inside == 2 && [lindex $words 0] eq "END"} {
            set inside 0
        }
    }
    close $stream
    return $obstructions
}

# Give the flow_slice master the obstructions of a later LEF on the layers that it has none on
proc sync_slice_abstract {file} {
    set tech [ord::get_db_tech]
    set master [[ord::get_db] findMaster flow_slice]
    set present {}
    foreach box [$master getObstructions] {
        dict set present [[$box getTechLayer] getName] 1
    }
    set added 0
    dict for {layer rects} [lef_obstructions $file flow_slice] {
        if {[dict exists $present $layer]} continue
        foreach rect $rects {
            odb::dbBox_create $master [$tech findLayer $layer] {*}$rect
            incr added
        }
        puts "flow: flow_slice abstract takes the final LEF's obstructions on $layer"
    }
    return $added
}
