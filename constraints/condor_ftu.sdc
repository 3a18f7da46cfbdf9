# Condor-FTU top constraints
if {![info exists sdc_mode]} {
    set sdc_mode flow
}
set clk_period [expr {$sdc_mode eq "shift" ? 10000 : 1000}]
set hclk_period [expr {$sdc_mode eq "shift" ? 10000 : 2500}]

# Core clock, entering beside the PLL keep-out
create_clock -name clk -period $clk_period [get_ports clk]

# Fabric clock, entering at the west end
create_clock -name hclk -period $hclk_period [get_ports hclk]

# Uncertainty of both clocks
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk hclk}]

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The store SRAM view is typical only, so its delays carry a wider derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Hold scan off in the functional mode and on in shift; the flow leaves both free for hold repair
if {$sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# Drive and load the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# MAC streams, north edge
set mac_inputs [get_ports {mac*_tdata* mac*_tkeep* mac*_tlast mac*_tuser mac*_tvalid}]
set_input_delay {*}$core -max 400 $mac_inputs
set_input_delay {*}$core -min 0 $mac_inputs
set_output_delay {*}$core -max 400 [get_ports mac*_tready]
set_output_delay {*}$core -min 0 [get_ports mac*_tready]

# Emulator bridge stream, south edge
set emu_outputs [get_ports {emu_tdata* emu_tkeep* emu_tlast emu_tdest* emu_tvalid}]
set_input_delay {*}$core -max 500 [get_ports emu_tready]
set_input_delay {*}$core -min 0 [get_ports emu_tready]
set_output_delay {*}$core -max 500 $emu_outputs
set_output_delay {*}$core -min 0 $emu_outputs

# AHB-Lite on the fabric clock, west edge
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$fabric -max 1100 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1100 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Test ports, west edge: chains 0 to 3 on the core clock, chain 4 on the fabric clock
# a fifth of the period, which is the 2 ns shift budget at 10 ns
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core -max [expr {0.2 * $clk_period}] [concat $core_chains [get_ports {scan_en test_mode}]]
set_input_delay {*}$core -min 0 [concat $core_chains [get_ports {scan_en test_mode}]]
set_output_delay {*}$core -max [expr {0.2 * $clk_period}] $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$fabric -max [expr {0.2 * $hclk_period}] [get_ports {scan_in[4]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$fabric -max [expr {0.2 * $hclk_period}] [get_ports {scan_out[4]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[4]}]

# In the flow, scan_en and test_mode change only between test phases, which the 10 ns shift clock
# paces, so their paths get ten core cycles; both sign-off modes hold them constant instead.
# Their paths into the hclk chain get the same 10 ns, ahead of the crossing bound below.
if {$sdc_mode eq "flow"} {
    set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
    set_multicycle_path -hold 9 -from [get_ports {scan_en test_mode}]
    set_max_delay -ignore_clock_latency [expr {10 * $clk_period}] -from [get_ports {scan_en test_mode}] -to [get_clocks hclk]
}

# The raw resets are asynchronous and feed only reset synchronizers, the slices' among them
# Their input delays of 0 only start the paths that the bound below then times.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock hclk 0 [get_ports hresetn]
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# The AHB crossing is a four-phase handshake through two-flop synchronizers with the fields held
# meanwhile, so its paths get a bound of one core period instead of a timing check.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

unset sdc_mode
