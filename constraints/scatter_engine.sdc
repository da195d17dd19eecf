# scatter_engine: flow constraints, also sourced by each sign-off mode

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

# JTAG clock
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 19 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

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
    # Functional and BIST operation keep the reset synchronizers in the path.
    set_case_analysis 0 [get_ports test_mode]
}
if {$sdc_mode eq "shift"} {
    # Shift runs with the reset synchronizers bypassed; scan_en stays free, so its own paths are timed.
    set_case_analysis 1 [get_ports test_mode]
    # The tester holds the reset inactive through shift as through capture, so the bypassed reset carries no transition.
    set_case_analysis 1 [get_ports rst_n]
}
if {$sdc_mode eq "capture"} {
    # Capture pulses are functional cycles of the scan flops.
    set_case_analysis 0 [get_ports scan_en]
    # Capture runs with the reset synchronizers bypassed.
    set_case_analysis 1 [get_ports test_mode]
    # The tester holds the reset inactive during capture, so the bypassed reset carries no transition.
    set_case_analysis 1 [get_ports rst_n]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
# Timing views are written with sdc_views set: write_timing_model would add the clock pin's driver to every arc.
if {![info exists sdc_views] || !$sdc_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [get_ports -filter "direction == output" host_*]
set_load 5 [get_ports -filter "direction == output" {in_* scan_out* tdo}]
# The cells' own slew limit at the outputs as well. A chain can end far from its scan_out pin, and only hold is timed there outside shift.
set_max_transition 320 [all_outputs]

# Port budgets, from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set tck_reference [at_mean_arrival tck]

proc port_budget {reference delay pattern} {
    set inputs [get_ports -quiet -filter "direction == input" $pattern]
    set outputs [get_ports -quiet -filter "direction == output" $pattern]
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $delay $inputs
        set_input_delay {*}$reference -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $delay $outputs
        set_output_delay {*}$reference -min 0 $outputs
    }
}

# Ingress, south edge
port_budget $clk_reference [expr {0.45 * $clk_period}] in_*

# Host port, north edge
port_budget $clk_reference [expr {0.65 * $clk_period}] host_*

# Scan and test control, west edge
port_budget $clk_reference [expr {0.40 * $clk_period}] {scan_* test_mode}

# JTAG, west edge
port_budget $tck_reference 8000 {tms tdi tdo}

# Resets
# rst_n is asserted asynchronously and reaches only the reset synchronizers (or their bypass in test_mode), so it is bounded to one cycle instead of given a budget.
set_max_delay 640 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizers settle the release of rst_n, so its hold is not checked.
set_false_path -hold -from [get_ports rst_n]
# trst_n clears the TAP and the BIST status register's reset synchronizer asynchronously, so it is bounded to one clk cycle like rst_n.
set_max_delay 640 -ignore_clock_latency -from [get_ports trst_n]
# The status register leaves reset from the synchronizer on tck, where its release is timed. The TAP's registers keep their reset values in Test-Logic-Reset while tms is high, as IEEE 1149.1 asks of the tester while trst_n rises, so the pin's hold is not checked.
set_false_path -hold -from [get_ports trst_n]

# Crossings between clk and tck
# The BIST run request and done flags cross through two-flop synchronizers and the fail flags are sampled after done, so one clk period bounds every path between the clocks.
set_max_delay 640 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# Same bound in the other direction, for the run request.
set_max_delay 640 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# The two clocks have no phase relation, so hold between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
# Same for the run request into clk.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# Scan outputs
# Outside shift nothing reads scan_out, and a slice's chain reaches it through a lockup latch that opens half a cycle late, so only its hold is kept there.
if {$sdc_mode in {func capture bist}} {
    set_false_path -setup -to [get_ports scan_out*]
}
# In shift a scan output has about 1000 ps from its lockup latch's opening, at the tester's clock. The flow times only clk at 640 ps, so it gives the scan outputs two cycles, which leaves them 704 ps after the latch opens, less than shift allows, so that the flow's repairs keep shift's budget.
if {$sdc_mode eq "flow"} {
    set_multicycle_path -setup 2 -to [get_ports scan_out*]
    # The hold check stays at the launching edge.
    set_multicycle_path -hold 1 -to [get_ports scan_out*]
}

# Lockup latches into the slices' chains
# Each feeds only the scan input of a slice chain's first flop, and opens on the falling edge. With scan_en held low the flop's scan enable deselects that input, and the slice's timing view does not carry the case analysis, so outside shift only hold is kept.
set entry_lockups [get_cells -quiet scan_lockup_entry_*]
if {[llength $entry_lockups] > 0 && $sdc_mode in {func capture bist}} {
    set_false_path -setup -from $entry_lockups
}
# In shift the path has half of the tester's cycle. The flow gives it two clk cycles from the launching edge, as it does the scan outputs.
if {[llength $entry_lockups] > 0 && $sdc_mode eq "flow"} {
    set_multicycle_path -setup 2 -from $entry_lockups
    set_multicycle_path -hold 1 -from $entry_lockups
}
