# scatter_slice: flow constraints, also sourced by each sign-off mode

if {![info exists sdc_mode]} {
    set sdc_mode flow
}

# Core clock
# Shift runs the tester's 100 MHz clock on the same pin.
if {$sdc_mode eq "shift"} {
    set clk_period 10000
} else {
    set clk_period 640
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 19 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls by mode
# The flow leaves scan_en free, so that it repairs the shift paths as well.
if {$sdc_mode eq "flow"} {
    # test_mode is a static setting, and the reset bypass that it selects is bounded at sign-off in shift mode.
    set_case_analysis 0 [get_ports test_mode]
    # scan_en changes only between shift and capture, at the shift clock, where sign-off times its setup; the flow keeps its hold.
    set_false_path -setup -from [get_ports scan_en]
}
if {$sdc_mode in {func bist}} {
    # Functional and BIST operation never shift.
    set_case_analysis 0 [get_ports scan_en]
    # Functional and BIST operation keep the reset synchronizer in the path.
    set_case_analysis 0 [get_ports test_mode]
}
if {$sdc_mode eq "shift"} {
    # Shift runs with the reset synchronizer bypassed; scan_en stays free, so its own paths are timed.
    set_case_analysis 1 [get_ports test_mode]
    # The tester holds the reset inactive through shift as through capture, as the engine's shift mode has it, so the bypassed reset carries no transition.
    set_case_analysis 1 [get_ports rst_n]
}
if {$sdc_mode eq "capture"} {
    # Capture pulses are functional cycles of the scan flops.
    set_case_analysis 0 [get_ports scan_en]
    # Capture runs with the reset synchronizer bypassed.
    set_case_analysis 1 [get_ports test_mode]
    # The tester holds the reset inactive during capture, so the bypassed reset carries no transition.
    set_case_analysis 1 [get_ports rst_n]
}

# BIST select
# The SRAM wrappers' input muxes follow the BIST controller's active register, whose QN pin
# carries the complement of bist_active. The flow times both sides of the muxes.
if {$sdc_mode ne "flow"} {
    set bist_active_pin [get_pins -of_objects [get_cells u_mbist.active_q*] -filter "direction == output"]
}
if {$sdc_mode in {func shift capture}} {
    # Outside BIST the macros take their inputs from the functional logic.
    set_case_analysis 1 $bist_active_pin
}
if {$sdc_mode eq "bist"} {
    # In BIST the macros take their inputs from the BIST controller.
    set_case_analysis 0 $bist_active_pin
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram7_256x32 */fakeram7_64x256}]
# The SRAM macros have a typical view only, so their arcs are derated 10% at every corner.
set_timing_derate -early 0.90 -cell_delay $sram_cells
# Late side of the same macro derate.
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Drivers and loads
# Timing views are written with sdc_views set: write_timing_model would add the clock pin's driver to every arc.
if {![info exists sdc_views] || !$sdc_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets, from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]

proc port_budget {reference input_delay output_delay pattern} {
    set inputs [get_ports -quiet -filter "direction == input" $pattern]
    set outputs [get_ports -quiet -filter "direction == output" $pattern]
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $input_delay $inputs
        set_input_delay {*}$reference -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $output_delay $outputs
        set_output_delay {*}$reference -min 0 $outputs
    }
}

# Data ports, south and north edges
# The top drives every slice input from a register in the channel or band next to the slice and takes
# every output into a register there, so its share is one short hop at the slow corner:
#   input:  clock to output of a DFFHQNx2 (LVT)     56 ps
#           two BUFx4 repeaters and 25 um of wire    74 ps
#           5% late derate on both                    7 ps
#           top register to slice registers skew     30 ps  (the most that port registers may stray)
#           total                                   167 ps, so 170 ps here
#   output: two BUFx4 repeaters and 25 um of wire    74 ps
#           setup of the top's register              10 ps
#           5% late derate                            4 ps
#           skew                                     30 ps
#           total                                   118 ps, so 120 ps here
# The slice keeps the rest of the 640 ps, less the uncertainty.
port_budget $clk_reference 170 120 {in_* req_* rsp_*}

# BIST ports, west edge
# mbist_top sits in the west strip and reaches the far column of slices over about 400 um of
# repeated wire (seven repeaters, 200 ps), on top of its clock to output, derate and skew, so these
# ports leave the top half the period.
port_budget $clk_reference 320 320 bist_*

# Scan and test control, west edge
port_budget $clk_reference [expr {0.40 * $clk_period}] [expr {0.40 * $clk_period}] {scan_* test_mode}

# Reset
# rst_n is asserted asynchronously and reaches only the slice's reset synchronizer (or its bypass in test_mode), so it is bounded to one cycle instead of given a budget.
set_max_delay 640 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer settles the release of rst_n, so its hold is not checked.
set_false_path -hold -from [get_ports rst_n]

# Scan output
# Outside shift nothing reads scan_out, and each chain reaches it through a lockup latch that opens half a cycle late, so only its hold is kept there.
if {$sdc_mode ne "shift"} {
    set_false_path -setup -to [get_ports scan_out*]
}
