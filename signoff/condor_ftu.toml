# Condor-FTU top level
include = ["signoff/condor_ftu.limits.toml", "signoff/condor_ftu.bumps.toml"]
design = "design.json"
patience = 8

# The routed slice's hand-off views; the early check in CI names the placed abstract instead
[vars]
slice_views = "build/flow/flow_slice/views"

[files]
synth = "build/flow/condor_ftu/1_synth.v"
odb = "build/flow/condor_ftu/6_final.odb"
gds = "build/flow/condor_ftu/6_final.gds"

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

# the slice partition, from its own run
[[macro]]
name = "flow_slice"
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
