# Synthesis of one level: gatesyn tools/synth.tcl LEVEL OUT_DIR THREADS

lassign $argv level out_dir threads
if {$level ni {scatter_slice scatter_engine} || $out_dir eq "" || ![string is integer -strict $threads]} {
    error "usage: gatesyn tools/synth.tcl scatter_slice|scatter_engine OUT_DIR THREADS"
}
file mkdir $out_dir
set_thread_count $threads

# Standard cells, slow corner
# LVT is read first and is the only flavour left for flops, as for the flow's clock buffers.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
}

# Macros last, since the first library sets the units and the SRAMs' Liberty counts in ns
set slice_lib build/scatter_slice/views/scatter_slice_SS.lib
if {$level eq "scatter_slice"} {
    foreach sram {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32 fakeram7_64x256} {
        read_liberty $lib_dir/$sram.lib
    }
} elseif {[file exists $slice_lib]} {
    read_liberty $slice_lib
}

# Cells kept out of mapping
# Scan insertion swaps every flop for its SDFH twin, so only flops that have one are allowed
# (DFFHQx4 has none) and no scan flop, latch or clock gate is inferred here.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL* DFFHQx4* DFFLQx4* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}
# The slice has no asynchronous reset. At the top only the TAP and the tck side of mbist_top
# need one for trst_n, and they stay out of the chains.
if {$level eq "scatter_slice"} {
    set_dont_use DFFASRHQNx1*
}

# Registers as written
# Sign-off's rtl check pairs registers by name and cannot follow merged or inverted ones.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set rtl_files [list rtl/common/scatter_pkg.sv]
foreach file [lsort [glob rtl/common/*.sv]] {
    if {$file ni $rtl_files} {
        lappend rtl_files $file
    }
}
if {$level eq "scatter_slice"} {
    lappend rtl_files {*}[lsort [glob rtl/slice/*.sv]]
} else {
    lappend rtl_files {*}[lsort [glob rtl/top/*.sv]]
    if {![file exists $slice_lib]} {
        # Until the slice has timing views it is a black box by its RTL ports.
        read_rtl -blackbox scatter_slice rtl/slice/scatter_slice.sv
    }
}
read_rtl -top $level {*}$rtl_files

# Cells are grouped by unit, which the cell counts and the layout's reports go by, and logic is still
# optimized across the units' borders.
set_keep_hierarchy -all -across

# Clock gates of the RTL stay as placed, also where an enable is constant.
set_dont_touch [get_cells -quiet *u_icg]

# Port budgets count from the registers' mean clock arrival, in the flow as at sign-off, so the
# estimate must not add the depth of the clock tree at the ports.
set_layout_estimate -figures {latency 0}

read_sdc -read_dir /opt/signoff constraints/$level.sdc

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -group_path_count 50 -format end > $out_dir/endpoints.txt
report_checks -group_path_count 5 > $out_dir/paths.txt
write_netlist -flat -paths $out_dir/synth.v
