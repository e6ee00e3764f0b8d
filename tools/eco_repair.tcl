# Repair of the last timing misses on the routed design, sourced by flow/eco.tcl
# The router's own command repairs on extracted wires, reroutes and extracts again each round, and
# takes back a round that loses.
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
