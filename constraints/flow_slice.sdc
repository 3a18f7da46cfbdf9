# Flow slice constraints
if {![info exists sdc_mode]} {
    set sdc_mode flow
}
set clk_period [expr {$sdc_mode eq "shift" ? 10000 : 1000}]

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their delays carry a wider derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# Hold scan off in the functional mode and on in shift; the flow leaves both free for hold repair
if {$sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# Drive and load the ports
# The slice's timing views are written without drivers, which the model would count into every arc.
if {$sdc_mode ne "view"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Port budgets
# Each bus's figure is its worst bit over the four instances on two placements of the top
# (top-place-11 and top-place-12, make port-budgets) plus 10 ps, rounded up to 10 ps, and frozen
# there. The two placements read up to 26 ps apart. An output's figure is the time that the top
# takes after the pin, an input's the time after the clock at which the top delivers it.

# MAC stream, north edge
foreach {ports budget} {
    {mac_tdata* mac_tuser} 450
    {mac_tkeep* mac_tlast mac_tvalid} 460
} {
    set_input_delay {*}$outside -max $budget [get_ports $ports]
    set_input_delay {*}$outside -min 0 [get_ports $ports]
}
set_output_delay {*}$outside -max 470 [get_ports mac_tready]
set_output_delay {*}$outside -min 0 [get_ports mac_tready]

# Strip ports, south edge
# The egress compares vrd_frame with its expected frame and counts fwd_tvalid in the cycle that
# they arrive, so those outputs leave the slice little of the cycle.
foreach {ports budget} {
    fwd_room 170
    cfg_sel 200
    prs_level* 300
    cfg_write 320
    {cfg_wdata* cfg_addr*} 370
} {
    set_input_delay {*}$outside -max $budget [get_ports $ports]
    set_input_delay {*}$outside -min 0 [get_ports $ports]
}
foreach {ports budget} {
    fwd_tdata* 90
    {cfg_ready cfg_rdata*} 190
    fwd_tuser 480
    vrd_pass 570
    vrd_valid 640
    fwd_tkeep* 650
    fwd_tlast 760
    fwd_tvalid 790
    vrd_frame* 850
} {
    set_output_delay {*}$outside -max $budget [get_ports $ports]
    set_output_delay {*}$outside -min 0 [get_ports $ports]
}

# Test ports, south edge
# a fifth of the period, which is the 2 ns shift budget at 10 ns
set test_delay [expr {0.2 * $clk_period}]
set_input_delay {*}$outside -max $test_delay [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$outside -max $test_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# In the flow, scan_en and test_mode change only between test phases, which the 10 ns shift clock
# paces, so their paths get ten core cycles; both sign-off modes hold them constant instead.
if {$sdc_mode eq "flow"} {
    set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
    set_multicycle_path -hold 9 -from [get_ports {scan_en test_mode}]
}

# The raw reset is asynchronous and only feeds the reset synchronizer beside its pin
# Its input delay of 0 only starts the paths that the bound below then times.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 500 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

unset sdc_mode
