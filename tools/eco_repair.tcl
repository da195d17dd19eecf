# Repair on extracted wires by the place-and-route tool's own command, which
# extracts, repairs, routes the changed nets and extracts again, and takes
# back a round that made things worse
repair_routed_timing -rounds $::env(ECO_ROUNDS) -hold_margin $::env(HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
