# Flat netlist of both levels

set platform $::env(FLOW_HOME)/platforms/asap7
set checks_build [expr {[info exists ::env(CHECKS_BUILD)] ? $::env(CHECKS_BUILD) : "build/checks"}]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set macros {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64}

# Stop with a failure line
proc stop {message} {
    puts "$::check: FAIL $message"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        stop "$name is not set"
    }
    return $default
}

proc need_file {path what} {
    if {![file isfile $path]} {
        stop "$what $path is missing"
    }
    return $path
}

# Run a script and return its printed output
proc captured {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set log [sta::redirect_string_end]
    if {$failed} {
        puts -nonewline $log
        stop $message
    }
    return $log
}

# Session time
set session_start [clock seconds]
proc elapsed {} {
    return "[expr {[clock seconds] - $::session_start}] s"
}

# Threshold flavours in a netlist
proc netlist_flavours {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set found {}
    foreach {tag vt} {SL SLVT L LVT R RVT SRAM SRAM} {
        if {[regexp "_ASAP7_75t_${tag}\[\\s(\]" $text]} {
            lappend found $vt
        }
    }
    return $found
}

# Copy sequential cells without the gate condition
# OpenSTA reads the condition on the kit's ICG arcs as no rising edge once ENA or SE is held at 1, so the
# shift mode would leave every gated register unclocked. The copy times the arc unconditionally.
proc gate_liberty {source} {
    set copy $::checks_build/liberty/[file tail $source]
    if {![file exists $copy] || [file mtime $copy] < [file mtime $source]} {
        file mkdir [file dirname $copy]
        set file [open $source]
        set text [read $file]
        close $file
        set removed [regsub -all {(timing_type : combinational_fall;)\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
        set file [open $copy.[pid] w]
        puts -nonewline $file $text
        close $file
        file rename -force $copy.[pid] $copy
        puts "$::check: $copy written without $removed clock-gate conditions"
    }
    return $copy
}

# Read the cells and SRAMs of a corner
proc read_cells {corner flavours} {
    set tag [dict get {slow SS typical TT fast FF} $corner]
    set lib_dir $::platform/lib/NLDM
    suppress_msg 1212
    foreach vt $flavours {
        if {$vt eq "SRAM"} {
            stop "the netlists use SRAM-flavour cells, which the checks do not read"
        }
        dict for {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
            read_liberty [need_file $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz Liberty]
        }
        read_liberty [gate_liberty [need_file $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib Liberty]]
    }
    foreach macro $::macros {
        read_liberty [need_file $lib_dir/$macro.lib Liberty]
    }
}

# Read one SPEF file at an instance
proc read_parasitics {path {instance ""}} {
    need_file $path SPEF
    set file [open $path]
    set divider /
    while {[gets $file line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
        if {[string match "\*D_NET*" $line]} break
    }
    close $file
    sta::set_path_divider $divider
    if {$instance eq ""} {
        read_spef $path
    } else {
        read_spef -path $instance $path
    }
    sta::set_path_divider /
}

# Load one mode at one corner
# FLAT_NO_SPEF=top leaves the top's parasitics out and FLAT_NO_SPEF=all every level's, which serves only
# while the layouts are not routed.
proc load_flat {} {
    global mode corner slices
    set mode [setting FLAT_MODE]
    set corner [setting FLAT_CORNER]
    if {$mode ni {func shift}} {
        stop "mode $mode is none of func, shift"
    }
    if {$corner ni {slow typical fast}} {
        stop "corner $corner is none of slow, typical, fast"
    }
    set top_netlist [need_file [setting FLAT_TOP_NETLIST] "top netlist"]
    set slice_netlist [need_file [setting FLAT_SLICE_NETLIST] "slice netlist"]
    set skip [setting FLAT_NO_SPEF 0]
    if {$skip ni {0 top all}} {
        stop "FLAT_NO_SPEF is $skip, not 0, top or all"
    }
    if {$skip eq "0"} {
        set top_spef [need_file [setting FLAT_TOP_SPEF] "top SPEF"]
    }
    if {$skip ne "all"} {
        set slice_spef [need_file [setting FLAT_SLICE_SPEF] "slice SPEF"]
    }
    puts "$::check: $mode mode, $corner corner"
    puts "$::check: top $top_netlist"
    puts "$::check: slice $slice_netlist"

    # Read the cells
    set flavours [lsort -unique [concat [netlist_flavours $top_netlist] [netlist_flavours $slice_netlist]]]
    if {![llength $flavours]} {
        stop "no ASAP7 cell found in the netlists"
    }
    read_cells $corner $flavours
    puts "$::check: cells read for [join $flavours {, }] ([elapsed])"

    # Link both netlists
    # Only physical cells, which have no Liberty, may stay black boxes.
    read_verilog $top_netlist
    read_verilog $slice_netlist
    set log [captured {
        set linked [link_design condor_ftu]
    }]
    puts -nonewline $log
    if {!$linked} {
        stop "condor_ftu does not link"
    }
    foreach {line module} [regexp -all -inline -line {module (\S+) not found} $log] {
        if {![regexp {^(TAPCELL|FILLER|DECAP)} $module]} {
            stop "$module has no Liberty or netlist"
        }
    }
    foreach slice $slices {
        set cell [get_cells -quiet $slice]
        if {![llength $cell] || [get_property $cell ref_name] ne "flow_slice"} {
            stop "the top has no flow_slice instance $slice"
        }
        if {![llength [get_cells -quiet $slice/*]]} {
            stop "$slice is empty"
        }
    }
    puts "$::check: condor_ftu linked with [llength $slices] flow_slice instances ([elapsed])"

    # Read the parasitics
    # The top's file must come first, because it replaces what the boundary nets hold, and each
    # slice's file then adds its own side of those nets.
    if {$skip eq "0"} {
        read_parasitics $top_spef
        puts "$::check: top parasitics read from $top_spef ([elapsed])"
    }
    if {$skip ne "all"} {
        foreach slice $slices {
            read_parasitics $slice_spef $slice
        }
        puts "$::check: slice parasitics read from $slice_spef for each instance ([elapsed])"
        check_annotation [expr {$skip eq "top"}]
    }
    if {$skip ne "0"} {
        puts "$::check: FLAT_NO_SPEF=$skip leaves parasitics out, so no figure below is a sign-off figure"
    }

    # Read the mode's constraints
    # With the tree marked built, the port budgets count from the mean clock arrival.
    set ::clock_tree_built 1
    set sdc [need_file constraints/condor_ftu_$mode.sdc constraints]
    set log [captured {
        read_sdc $sdc
    }]
    puts -nonewline $log
    set misses [regexp -all -line {^Warning.*(not found|matches nothing|no .* match)} $log]
    if {$misses} {
        stop "$misses names in $sdc match nothing"
    }
    set_propagated_clock [all_clocks]

    # Derate the slice SRAMs
    # Their views are typical only, and the top's constraints see them only through the slice.
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
    puts "$::check: $sdc read, clocks propagated ([elapsed])"
    return [expr {$skip eq "0"}]
}

# Check parasitic annotation
# Drivers without loads (unused inputs and SRAM outputs) have no wire and are only counted. Without the
# top's parasitics only the slices' own nets are held to this.
proc check_annotation {slices_only} {
    set file $::checks_build/$::check/annotation_${::mode}_$::corner.rpt
    file mkdir [file dirname $file]
    report_parasitic_annotation -report_unannotated > $file
    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle
    set missing {}
    set partial {}
    set unloaded 0
    set section ""
    set counts {}
    foreach line $lines {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> number section]} {
            lappend counts $number
        } elseif {[regexp {^ (\S+)$} $line -> driver]} {
            if {$slices_only && [level_of $driver] eq "top"} continue
            if {$section eq "unannotated"} {
                set pin [sta::find_pin $driver]
                if {$pin in {NULL {}}} {
                    stop "unannotated driver $driver is not in the netlist"
                }
                if {[has_loads $pin]} {
                    lappend missing $driver
                } else {
                    incr unloaded
                }
            }
        } elseif {[regexp {^  (\S+)$} $line -> load] && $section eq "partially unannotated"} {
            if {$slices_only && ([level_of $driver] eq "top" || [level_of $load] ne [level_of $driver])} continue
            lappend partial "$driver -> $load"
        } elseif {[string trim $line] ne ""} {
            stop "line of $file not understood: $line"
        }
    }
    if {[llength $counts] != 2} {
        stop "report_parasitic_annotation gave no counts, see $file"
    }
    if {[llength $missing] || [llength $partial]} {
        puts [join [lrange [concat $missing $partial] 0 19] "\n"]
        stop "[llength $missing] drivers with loads unannotated and [llength $partial] loads missing from their driver's parasitics, see $file"
    }
    puts "$::check: every driver with loads annotated[expr {$slices_only ? " inside the slices" : ""}] ($unloaded without loads)"
}

# Whether a driver has loads
proc has_loads {pin} {
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                $edges finish
                return 1
            }
        }
        $edges finish
    }
    return 0
}

# Level of a pin or instance name
proc level_of {name} {
    if {[regexp {^(u_slice\d)/} $name -> slice]} {
        return $slice
    }
    return top
}
