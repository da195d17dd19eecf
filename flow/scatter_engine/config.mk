# Top level settings, by stage

export DESIGN_NAME = scatter_engine
export PLATFORM = asap7

# The top's stages run on eight threads, the slice's on the four of tools/flow.mk.
# Results repeat exactly at a fixed count.
THREADS = 8

# Synthesis, with the slice as a timing view
export SDC_FILE = constraints/scatter_engine.sdc
export BLOCK = scatter_slice
export BLOCK_LEF = build/scatter_slice/views/scatter_slice.lef
export BLOCK_LIB_SLOW = build/scatter_slice/views/scatter_slice_SS.lib
export BLOCK_LIB_FAST = build/scatter_slice/views/scatter_slice_FF.lib
export BLOCK_LIB_TYPICAL = build/scatter_slice/views/scatter_slice_TT.lib
export BLOCK_GDS = build/scatter_slice/final/final.gds
SYNTH_BLOCK_VIEWS = $(BLOCK_LEF)

# Floorplan: channels between slices, at most 12 um
export CORE_MARGIN = 1.08
export WEST_STRIP = 11.664
export SLICE_CHANNEL = 11.664
export MIDDLE_CHANNEL = 10.8
export CHANNEL_UTILIZATION = 60
export PLACE_GROWTH_PCT = 14

# Edge bands, sized from the cells that they hold and the wires along them.
# The south band holds the ingress register and all six beat FIFOs, and the
# 512-bit beat plus about 60 push, flag and control wires cross each column
# boundary there. The north band holds the host merge, and 256 write data,
# 256 response data and about 120 address, tag and control wires cross each
# column boundary.
export SOUTH_BAND_UNITS = u_ingress_dispatch
export SOUTH_CROSSING_WIRES = 572
# The south band's cells at half of its area. Sized at the channels' 60%, the
# band of 23.76 um stood at 70% to 76% of its area between x = 192 and 384 um
# once the tree and the repairs had added their buffers, and the detailed
# route left 3,025 of its 3,146 violations there (flow of a86c750).
export SOUTH_BAND_UTILIZATION = 50
export NORTH_BAND_UNITS = u_host_merge
export NORTH_CROSSING_WIRES = 632
# Share of each layer's tracks left for those wires after local wiring,
# pin access and the M6 straps.
export BAND_TRACK_SHARE = M2:0.4 M4:0.6 M6:0.6

# Relay registers of a slice's host ports, in a strip over the slice's north
# edge: 213 um2 of flops over 164 um of edge fill a third of 4.32 um.
export RELAY_STRIP = 4.32
# Half way between the bands: the flush completion register, the reset
# synchronizer, whose resets reach both rows, and mbist_top, which must take
# every slice's fail flags within one clk period and is nearer the far column
# there than in the west strip. Each copy of the port hold stands at the edge
# whose handshakes it closes.
export MIDDLE_CHANNEL_CELLS = u_ingress_dispatch.flush_complete_q u_reset_sync.u_sync. u_reset_sync.rst_late u_mbist_top.
export NORTH_BAND_CELLS = u_reset_sync.hold_q[0]
export SOUTH_BAND_CELLS = u_reset_sync.hold_q[1] ingress_reset_q
# Registers that stand at the slice pins that they serve: the relays and the
# beat FIFOs' output registers
export PIN_REGISTERS = gen_relay[ u_ingress_dispatch.gen_fifo[
export WEST_STRIP_UNITS = u_jtag_tap
# The registers of the scan inputs stand at their pins on the west edge. Placed
# by their loads, beside the slices' scan inputs at the column channels, their
# input ports were 200 to 400 um away, over 400 ps late in func and capture.
export WEST_STRIP_CELLS = scan_in_q[
# test_mode reaches the six slices and a gate at each band's outputs, so it
# tells nothing of place. Counted, it took the gates that hold in_ready and
# in_flush_done low in reset into the north band's fence, 350 um from their
# south pins, and those outputs missed setup by 71.6 ps at sign-off.
export GLUE_SKIP_NETS = test_mode

export MACRO_HALO = 0.54 0.54
export TAP_DISTANCE = 25
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PIN_LAYER_HOR = M4
export PIN_LAYER_VER = M5
# Four M5 tracks between pins leave the 1,215 north pins room to stand at
# their registers. At eight they filled 88% of the edge.
export PIN_MIN_DISTANCE = 0.192
export PINS_SOUTH = in_*
export PINS_NORTH = host_wr_valid host_wr_ready host_rd_valid host_rd_ready host_rsp_valid host_rsp_ready host_rsp_stray host_wr_addr* host_wr_data* host_wr_be* host_rd_addr* host_rd_tag* host_rsp_data* host_rsp_tag*
export PINS_WEST = clk rst_n tck tms tdi tdo trst_n scan_en test_mode scan_in* scan_out*
# The clock trunk and the reset run along the middle channel, and the TAP sits
# in the west strip beside it.
export PINS_WEST_MIDDLE = clk rst_n tck tms tdi tdo trst_n scan_en test_mode
# The ingress register sits over the middle column, so that the six FIFOs'
# flags and push enables meet half way.
export INGRESS_PIN_SPAN = 240
# The host port's handshakes enter at the middle of the north band. With the
# write and read outputs gathered beside them in the middle 180 um, the wires
# to those pins crossed the middle column 379 over the band's tracks, so
# they spread over the whole edge again.
export PINS_NORTH_MIDDLE = host_rd_valid host_rd_ready host_rsp_valid host_rsp_ready
# The write handshake stands at the middle of the write register's pins
# instead, since the ready steers all 576 of its bits.
export PINS_CENTRED = host_wr_valid host_wr_ready
export PINS_CENTRED_ON = host_wr_data* host_wr_addr*
export HANDSHAKE_PIN_SPAN = 20

# Power grid and bumps
export PDN_TCL = flow/scatter_engine/pdn.tcl
# Straps above the slices: width, spacing, pitch and offset in um. Most of
# the drop lies between the M8 mesh and the slices' M6 pins, so the M7 straps
# stand 2.7 um apart, which takes 40% of M7. M8 and M9 cover 86% of the die.
# Straps of 0.5 um and wider need 0.5 to 1.0 um beside a long neighbour, so
# the mesh is made of narrow straps 0.08 um apart. The first grid, 1.6 um
# straps 0.4 um apart, broke that rule beside every strap.
export PDN_M7 = 0.544 0.32 2.7 1.08
export PDN_M8 = 0.48 0.08 1.12 1.0
export PDN_M9 = 0.48 0.08 1.12 1.0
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
# The RTL registers every chain input at the top: these stay plain flops
export SCAN_INPUT_STAGE = scan_in_q*
# Stitched after the clock tree, by leaf buffer. Stitched by location alone
# after placement, 16,623 of the top's shift hops crossed between branches
# of its 620 ps tree and missed hold at FF by the derates' difference.
export SCAN_STITCH_STAGE = cts
export SCAN_SYNC_FIRST = first_stage
export SCAN_SYNC_SECOND = second_stage

# Placement. Long runs cross the slices on M7 and the bands on M4 and M6,
# so wires are estimated on M4 and M7 rather than the platform's mean of all
# layers, which would buffer every crossing into a column channel.
export PLACE_DENSITY = 0.65
# Constant outputs (host_wr_be) each get a tie cell of their own at the pin.
# From one shared tie cell, 31 of them broke the outputs' slew limit at SS.
export OUTPUT_TIES = 1
export WIRE_RC_LAYERS = M4 M7
export REPAIR_KEEPOUTS = column_channel0 column_channel1
export PLACE_SETUP_REPAIR = 1
# The setup repair at placement may swap pins and rebuild logic, and it may
# spend up to 10% of area on 1% of the period, where the default price of
# 1.2% stopped it with a fifth of the core still free. Over the placements
# of runs/top_fifth_pass.rst the higher price gave -25.5 to -42.9 ps and the
# default -40.4 to -48.8 ps. The later stages keep the default price: with
# the higher price in every stage, the global routes read -279.1 ps and the
# detailed route left 41 violations at the junction of the middle channel
# and the first column channel.
export PLACE_PIN_SWAP = 1
# Hold buffers are kept for hold repair. At placement the setup repair had
# used 903 of them as plain buffers, one on the worst path (43 ps at SS).
export SETUP_DONT_USE = HB*xp67_ASAP7_75t_*
export PLACE_AREA_PER_PERIOD = 10
# No buffering against switching neighbours, which no limit asks for. On the
# second pass's netlist these cures split the relay wires that cross the
# slices, and their buffers stood beside the column channels and in the west
# strip. Without them the first global route had 3 gcell edges short instead
# of 183 (137% at most instead of 152%), hold repair took 9,484 buffers instead
# of 14,898, and setup on the global routes read -343 ps instead of -459.
export NOISE_CURES = 0

# Clock tree. The builder balances each slice's clock pin against the
# insertion delay in its timing view, so the pins are reached early by that
# much.
export PORT_BUFFER = BUFx2_ASAP7_75t_R
# Tree wires priced and routed on M6 and M7 (11.9 and 12.5 ohm/um against
# 19.3 on M5). From the sixth pass's placement the tree stage then read
# -74.9 ps and TNS -56.9 ns at SS instead of -97.6 ps and -97.1 ns, with the
# registers' mean at 524.7 ps instead of 551.5, and the final stage -147.7 ps
# and -161.7 ns instead of -187.8 ps and -190.3 ns. Tree cells at most 100 um
# apart on top of it read -92.1 ps at the tree stage.
export CTS_WIRE_LAYER = M6
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUF = BUFx24_ASAP7_75t_L
# The builder's own report advised a skew limit of about 78 ps: at 25 ps it
# kept 67 ps back for what cells, legalizing and routing may add, which took
# up the whole limit. With 78 ps the top's final database timed at -179.2 ps
# and TNS -168.2 ns at SS, against -201.9 ps and -274.4 ns, with 13,308 hold
# buffers on the global routes instead of 15,699.
export CTS_MAX_SKEW = 78
export CTS_MAX_SLEW = 60
# Trunks on M6 and M7, with tree cells at most 150 um apart. With the clock
# nets on the signal range alone, the top's registers were reached at a
# median of 645 ps at SS, and hold repair found 11,536 misses and stopped
# 56 ps short; on M5 to M7 the median was 573 ps (chains still stitched after
# placement).
export MIN_CLK_ROUTING_LAYER = M6
export CTS_BUF_DISTANCE = 150

# Repair after the tree. A hold margin of 15 ps, as in the slice, asked for
# 23,808 buffers on the top's scan hops between tree branches and ran out of
# its buffer limit, so the top keeps 5 ps beyond the SDC's uncertainty.
export SETUP_MARGIN = 15
export HOLD_MARGIN = 5
# The port budgets' reference register is picked again once a stage's wires
# are estimated or extracted. Picked from clock nets without wires, as the
# stages read the constraints first, it left the final stage reading +2.7 ps
# of hold at FF on the host response inputs where sign-off read -16.9 ps;
# picked on the extracted wires the same database read -12.8 ps.
export PORT_BUDGETS_ON_WIRES = 1

# Routing: signals on M2 to M7, with M8 and M9 for power. The slice's 0.25
# left 5% of the top over capacity, in the bands and the middle channel,
# whose cells stand at about half the density of a slice's.
export ROUTE_LAYER_ADJUSTMENT = 0.1
# The top's first pass is routed with its known setup misses, so that it
# reaches GDS and sign-off. On the global routes the south row's relay wires
# to the north band read up to 660 ps short, and the repair there filled 11%
# of the die past its tracks (up to 305% at the middle channel, 312% without
# its setup step), so the first pass repairs only hold before the detailed
# route.
export ROUTE_SETUP_FLOOR = -1000
export ROUTE_REPAIR = hold
# The first global route leaves 36 gcell edges short, around the middle
# channel at the first column boundary (138% at most), which the detailed
# router is left to resolve.
export ROUTE_ALLOW_CONGESTION = 1
# The detailed route of the first pass stalled at about 12,000 violations
# after four iterations, so it stops after 24 at most and leaves the rest to
# the rule check. Stopped after eight, a trial that placed the host write
# register in rows still had 105 violations, still falling, and with more
# iterations it ended with none.
export ROUTE_END_ITERATION = 24
# The router's own mending of what the iterations leave
export ROUTE_FINISH = 1

# Repair on the routed layout's extracted parasitics, in four rounds, before
# the final stage. Setup repair on the global routes filled the junction of
# the middle channel and the first column channel again (3 gcell edges short,
# 140% at most) for 5 ps of worst slack, so the route stage repairs only hold.
# With two, the layout of the slice's rows kept free at their ends had both
# rounds undone for the setup that mending hold cost, and ended at -14.8 ps
# of hold at FF with 79 pins at their limits; the repair's own report asked
# for more rounds. With four, its third round was kept: hold +0.9 ps on its
# parasitics and no pin at a limit, for 4 ps of setup (-147.1 ps).
export ECO_ROUNDS = 4
# The eco stage's slew repair keeps 10% of each limit in hand. Without it
# the stage left no pin over the limit by its own extraction, and sign-off
# found 10 at SS, 1 to 29 ps over, on a trial layout of the sixth pass. With it
# the stage's second round repairs too, and setup and hold stay as they were
# (-170.3 ps and +2.7 ps against -170.3 and +2.6).
export ECO_SLEW_MARGIN = 10
# Hold padding that the tree stage and the global routes left beyond need on
# paths that miss setup comes out before the eco stage's repair, where the
# hold slack through a buffer less its fast delay stays over 15 ps: the
# sign-off read hold about 7 ps worse than the flow at FF. On the layout of
# the RTL repairs this took 2,334 buffers out and the final stage from
# -230.1 ps and -315.3 ns to -197.2 ps and -216.8 ns, hold +1.4 ps.
export HOLD_TRIM_TCL = flow/scatter_engine/hold_trim.tcl
export HOLD_TRIM_MARGIN = 15
export FILL_CELLS = $(foreach vt,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
  DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))

# Trial drop: activity per cycle of the peak workload, an estimate
export IR_ACTIVITY = 0.2
export BLOCK_IR_LOG = build/scatter_slice/ir/ir.log
