# Flow slice partition after the PTP change
include = "signoff/flow_slice.limits.toml"
design = "designs/flow_slice_eco.json"
patience = 4

# The ECO's layout, the resynthesized patched RTL, and the frozen routed slice it starts from
[files]
synth = "build/eco/synth/build/flow/flow_slice/1_synth.v"
odb = "build/eco/layout/build/flow/flow_slice/6_final.odb"
gds = "build/eco/layout/build/flow/flow_slice/6_final.gds"

[frozen]
start = "build/flow/flow_slice/6_final.odb"
keep = ["pins", "pin_order", "outline"]
reason = "the late change keeps the slice's outline, pins and macros; it adds and removes cells, so placement is not kept"

# Under 1% of the frozen slice's 46,492 instances (slice-final-10, fill and taps left out) change or move; the SRAMs are fixed in place
[[goal]]
figure = "cells_added"
max = 464

[[goal]]
figure = "cells_removed"
max = 464

[[goal]]
figure = "cells_resized"
max = 464

[[goal]]
figure = "cells_moved"
max = 464

[[mode]]
name = "func"
sdc = ["constraints/flow_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/flow_slice_shift.sdc"]

# Slice port budgets, one entry a bus, as frozen in constraints/flow_slice.sdc
[[timing.port]]
name = "mac_tdata*"
modes = ["func", "shift"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "mac_tuser"
modes = ["func", "shift"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "mac_tkeep*"
modes = ["func", "shift"]
input_ns = [0.0, 0.46]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "mac_tlast"
modes = ["func", "shift"]
input_ns = [0.0, 0.46]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "mac_tvalid"
modes = ["func", "shift"]
input_ns = [0.0, 0.46]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "mac_tready"
modes = ["func", "shift"]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fwd_room"
modes = ["func", "shift"]
input_ns = [0.0, 0.17]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_sel"
modes = ["func", "shift"]
input_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "prs_level*"
modes = ["func", "shift"]
input_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_write"
modes = ["func", "shift"]
input_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_wdata*"
modes = ["func", "shift"]
input_ns = [0.0, 0.37]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_addr*"
modes = ["func", "shift"]
input_ns = [0.0, 0.37]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fwd_tdata*"
modes = ["func", "shift"]
output_ns = [0.0, 0.09]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_ready"
modes = ["func", "shift"]
output_ns = [0.0, 0.19]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_rdata*"
modes = ["func", "shift"]
output_ns = [0.0, 0.19]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fwd_tuser"
modes = ["func", "shift"]
output_ns = [0.0, 0.48]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "vrd_pass"
modes = ["func", "shift"]
output_ns = [0.0, 0.57]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "vrd_valid"
modes = ["func", "shift"]
output_ns = [0.0, 0.64]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fwd_tkeep*"
modes = ["func", "shift"]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fwd_tlast"
modes = ["func", "shift"]
output_ns = [0.0, 0.76]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fwd_tvalid"
modes = ["func", "shift"]
output_ns = [0.0, 0.79]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "vrd_frame*"
modes = ["func", "shift"]
output_ns = [0.0, 0.85]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# clock and reset pins, driven from the top's strip
[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# scan ports carry a fifth of the period in either mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

# raw pin reset into the slice's own synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, synchronized by ftu_reset_sync"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
