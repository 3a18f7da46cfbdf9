# Condor-FTU top level with the PTP change in all four slices
include = ["signoff/condor_ftu.limits.toml", "signoff/condor_ftu.bumps.toml"]
design = "designs/condor_ftu_eco.json"
patience = 8

# The ECO'd slice's hand-off views, and the top's layout finished on them; the top's netlist and
# placement are those of the frozen top
[vars]
slice_views = "build/eco/layout/build/flow/flow_slice/views"

[files]
synth = "build/flow/condor_ftu/1_synth.v"
odb = "build/eco/top/build/flow/condor_ftu/6_final.odb"
gds = "build/eco/top/build/flow/condor_ftu/6_final.gds"

# The start is the frozen top's routed-layout repair, which the ECO'd top is copied from.
[frozen]
start = "build/flow/condor_ftu/5_3_eco.odb"
keep = ["logic", "pins", "pin_order", "outline"]
reason = "the top keeps its layout from its routed-layout repair on; only its threshold swap, hold stage and finish run again, on the ECO'd slice's views"

[[mode]]
name = "func"
sdc = ["constraints/condor_ftu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/condor_ftu_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# the ECO'd slice partition, from its own run
[[macro]]
name = "flow_slice"
report = "build/signoff/flow_slice_eco/report.json"
lef = "$slice_views/flow_slice.lef"
gds = "$slice_views/flow_slice.gds"
lib = { slow = "$slice_views/flow_slice_slow.lib", fast = "$slice_views/flow_slice_fast.lib", typical = "$slice_views/flow_slice_typical.lib" }

# Port entries beyond the locked ones: scan ports in func, stream and bus ports in shift,
# and the drivers of the clocks, resets and test controls
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "mac*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "emu_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# AHB-Lite inputs that a word-only register slave does not read
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hburst", "ahb_hprot"]
reason = "registers are whole 32-bit words, so the byte offset is not decoded; bursts are served beat by beat, so htrans[0] (SEQ against NONSEQ) and hburst do not matter; protection is not checked"

# The AHB crossing: a four-phase handshake with the fields held on the sending side
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_reg", "u_regs.core_ack_reg"]
reason = "request and acknowledge of the four-phase handshake, each through a two-flop ftu_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_write_reg", "u_regs.held_wdata[*]_reg", "u_regs.held_address[*]_reg"]
reason = "held in the hclk domain while the request crosses; the core copies them once, on the edge at which its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_error_reg", "u_regs.core_rdata[*]_reg"]
reason = "held in the core domain until the acknowledge has crossed; the hclk side takes them on the edge at which its synchronized acknowledge rises"

# The raw core reset also enters each slice, whose own ftu_reset_sync takes it
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
modes = ["func"]
reason = "each slice synchronizes rst_n in its own two-flop ftu_reset_sync, which the slice's own sign-off checks"

# raw pin resets into their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized by ftu_reset_sync in its own domain"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
