# REPAIR ON EXTRACTED WIRES
# The layout tool's own routed repair: it repairs setup, hold and limits on extracted wires,
# routes and extracts again, and undoes a round that loses
proc repair_after_route {hold_margin rules {setup_margin 0.0}} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args [list -ext_model_file $rules]
}
