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
