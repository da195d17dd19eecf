# Flat timing of the engine with its six slice copies, one mode at one corner

# Cells and netlists of both levels, linked from Liberty alone
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design scatter_engine

# Parasitics of the top, then of each slice copy
read_spef $::env(FLAT_TOP_SPEF)
for {set slice 0} {$slice < 6} {incr slice} {
  read_spef -path u_slice$slice $::env(FLAT_SLICE_SPEF)
}

# The top's constraints in this mode
set ::clock_tree_built $::env(FLAT_CLOCK_TREE)
read_sdc $::env(FLAT_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The macros sit in the slices, whose own constraints give them 10% more derate
# for their typical-only views. The top's constraints have no macro, so the same
# derate is set here.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port loads are set by the constraints after the top's parasitics were read
read_spef $::env(FLAT_TOP_SPEF)

# Figures
puts "flat: instances [llength [get_cells -hierarchical *]]"
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_tns -max -digits 4
report_tns -min -digits 4
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max
report_checks -path_delay min
