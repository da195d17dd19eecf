# Top level settings, by stage

export DESIGN_NAME = scatter_engine
export PLATFORM = asap7

# Synthesis, with the slice as a timing view
export SDC_FILE = constraints/scatter_engine.sdc
export BLOCK = scatter_slice
export BLOCK_LEF = build/scatter_slice/views/scatter_slice.lef
export BLOCK_LIB_SLOW = build/scatter_slice/views/scatter_slice_SS.lib
export BLOCK_LIB_FAST = build/scatter_slice/views/scatter_slice_FF.lib
export BLOCK_LIB_TYPICAL = build/scatter_slice/views/scatter_slice_TT.lib
SYNTH_BLOCK_VIEWS = $(BLOCK_LEF)

# Floorplan: regions measured from the die edge or between slices
export CORE_MARGIN = 1.08
export WEST_STRIP = 11.664
export SLICE_CHANNEL = 11.664
export SOUTH_BAND = 10.8
export MIDDLE_CHANNEL = 10.8
export CHANNEL_UTILIZATION = 60
# The host merge sits wholly in the north band, so the band holds its cells.
export NORTH_BAND_UNIT = u_host_merge
export PLACE_GROWTH_PCT = 14
# Wires that cross each column boundary in the north band, east to west:
# 256 write data, 256 response data, about 120 address, tag and control.
export BAND_CROSSING_WIRES = 632
# Share of each layer's tracks left for those wires after local wiring,
# pin access and the M6 straps.
export BAND_TRACK_SHARE = M2:0.4 M4:0.6 M6:0.6
export MACRO_HALO = 0.54 0.54
export TAP_DISTANCE = 25
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PIN_LAYER_HOR = M4
export PIN_LAYER_VER = M5
export PIN_MIN_DISTANCE = 0.384
export PINS_SOUTH = in_*
export PINS_NORTH = host_*
export PINS_WEST = clk rst_n tck tms tdi tdo trst_n scan_* test_mode

# Power grid and bumps
export PDN_TCL = flow/scatter_engine/pdn.tcl
# Straps above the slices: width, spacing, pitch and offset in um. M8 and
# M9 at 1.6 um on a 4 um pitch cover 80% of the die, which the trial drop
# analysis of the placed top needed.
export PDN_M7 = 0.544 0.32 5.4 1.08
export PDN_M8 = 1.6 0.4 4.0 2.0
export PDN_M9 = 1.6 0.4 4.0 2.0
export BUMP_PITCH = 50
export BUMP_PAD = 16

# Scan: each slice's chains run to top ports of their own, and the top's
# chains take the bits after them
export SCAN_PACKAGE = rtl/common/scatter_pkg.sv
export SCAN_CHAINS = TOP_SCAN_CHAINS
export BLOCK_SCAN_CHAINS = SLICE_SCAN_CHAINS
export SCAN_FIRST_BIT = SLICES * SLICE_SCAN_CHAINS
export SCAN_MAX_LENGTH = 1500
export SCAN_CLOCK = clk
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_L
export SCAN_SYNC_FIRST = first_stage
export SCAN_SYNC_SECOND = second_stage

# Placement
export PLACE_DENSITY = 0.65

# Trial drop: activity per cycle of the peak workload, an estimate
export IR_ACTIVITY = 0.2
export BLOCK_IR_LOG = build/scatter_slice/ir/ir.log
