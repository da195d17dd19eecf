# Engine top level: the implementation's side of sign-off
# The power sources are generated from the bump array by the layout flow.
include = ["signoff/scatter_engine.limits.toml", "signoff/scatter_engine.power.toml"]
design = "design.json"
# The top's timing audit took 60 minutes a mode at SS beside the DRC windows,
# where the default allows 60, so every time-out is six times the base.
patience = 6

[files]
synth = "build/scatter_engine/synth/synth.v"
def = "build/scatter_engine/final/final.def"
gds = "build/scatter_engine/final/final.gds"

# Modes, functional first
[[mode]]
name = "func"
sdc = ["constraints/scatter_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scatter_engine_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/scatter_engine_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/scatter_engine_bist.sdc"]

# The hardened slice, from its own build
[[macro]]
name = "scatter_slice"
lef = "build/scatter_slice/views/scatter_slice.lef"
gds = "build/scatter_slice/final/final.gds"
lib = { SS = "build/scatter_slice/views/scatter_slice_SS.lib", TT = "build/scatter_slice/views/scatter_slice_TT.lib", FF = "build/scatter_slice/views/scatter_slice_FF.lib" }

# SRAM macros inside the slices, as at the slice's own level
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
scheme = "other"
from = ["rst_n"]
to = ["u_slice*"]
modes = ["func", "bist"]
reason = "each slice takes rst_n through its own two-flop synchronizer, whose structure the slice's own crossings check proves; the top sees only the slice's pin"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the reset pin, asserted asynchronously, enters the top and each slice through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_mbist_top.u_trst_sync.*"]
reason = "the JTAG reset into the BIST status register's two-flop reset synchronizer on tck, which clears asynchronously and releases on tck"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 reset of the TAP: asserted asynchronously, and released while tms is high, when every TAP register's next value is its reset value"

[[crossing]]
scheme = "synchroniser"
from = ["u_jtag_tap.run_q*"]
to = ["u_mbist_top.u_run_sync.first_stage*"]
reason = "the MBIST run request from the TAP, synchronized into clk before its edge is taken"

[[crossing]]
scheme = "synchroniser"
from = ["gen_relay*.bist_done_q*"]
to = ["u_mbist_top.u_done_sync.first_stage*"]
reason = "each slice's done flag, registered in clk beside the slice, synchronized into tck"

[[crossing]]
scheme = "qualified"
from = ["gen_relay*.bist_fail_q*"]
to = ["u_mbist_top.fail_q*"]
reason = "the fail flags, registered in clk beside each slice in the same cycle as its done flag, stand still before done rises and are sampled only in the tck cycle in which the synchronized done rises"

# Scan
[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are put in after placement; a slice's scan inputs reach it through the lockup latches that the stitching puts in front of them, and are read only in shift, as the slice's own comparison with scan_en at 0 shows"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "DLLx1 lockup latches at the end of every chain, on its last flop's clock, and where each slice chain enters its slice, on the input stage's clock"

[[allow]]
what = "constant_output"
names = ["host_wr_be"]
reason = "every host write is a whole line, so all 64 byte enables are always high"

[power]
workload = "test=workload"
