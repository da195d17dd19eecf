# Slice partition: the implementation's side of sign-off
include = "signoff/scatter_slice.limits.toml"
design = "designs/scatter_slice.json"

[files]
synth = "build/scatter_slice/synth/synth.v"
def = "build/scatter_slice/final/final.def"
gds = "build/scatter_slice/final/final.gds"

# Modes, functional first
[[mode]]
name = "func"
sdc = ["constraints/scatter_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scatter_slice_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/scatter_slice_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/scatter_slice_bist.sdc"]

# Port budgets of the partition, set from the top's floorplan in constraints/scatter_slice.sdc
[[timing.port]]
name = "*"
modes = ["func", "shift", "capture", "bist"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "in_*"
modes = ["func", "shift", "capture", "bist"]
input_ns = [0, 0.17]
output_ns = [0, 0.12]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "req_*"
modes = ["func", "shift", "capture", "bist"]
input_ns = [0, 0.17]
output_ns = [0, 0.12]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rsp_*"
modes = ["func", "shift", "capture", "bist"]
input_ns = [0, 0.17]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "bist_*"
modes = ["func", "shift", "capture", "bist"]
input_ns = [0, 0.32]
output_ns = [0, 0.32]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func", "shift", "capture", "bist"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "test_mode"
modes = ["func", "shift", "capture", "bist"]
input_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# SRAM macros: the kit's abstracts and Liberty, and our own models, since the kit's
# fakeregfile models have the wrong ports and its fakeram7_64x256 is an empty stub
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib"
model = ["tb/macros/fakeram7_64x256.sv"]

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the engine's reset pin, asserted asynchronously, enters through the slice's own two-flop synchronizer"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are put in after placement"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "DLLx1 lockup latches, one at the end of each chain, on its last flop's clock"

[power]
workload = "test=workload"
