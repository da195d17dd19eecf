# Repair on extracted wires by the place-and-route tool's own command, which
# extracts, repairs, routes the changed nets and extracts again, and takes
# back a round that made things worse
set eco_design_args {}
if {[info exists ::env(ECO_SLEW_MARGIN)] && $::env(ECO_SLEW_MARGIN) ne ""} {
  # Share of each slew limit, in percent, that the repair of slew keeps in hand
  set eco_design_args [list -slew_margin $::env(ECO_SLEW_MARGIN)]
}
repair_routed_timing -rounds $::env(ECO_ROUNDS) -hold_margin $::env(HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] -design_args $eco_design_args
