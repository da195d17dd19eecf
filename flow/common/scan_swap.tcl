source flow/common/load.tcl
read_db $::env(STAGE_IN)
source flow/common/scan.tcl

scan_swap
global_connect
report_design_area
write_db $::env(STAGE_DIR)/scan.odb
