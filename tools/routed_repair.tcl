# Timing repair on the routed database, sourced by flow/5_eco.tcl with the extraction rules in $rules.
# laypnr's repair_routed_timing sizes and buffers on extracted wires, reroutes what it touched and keeps a
# round only if it gains.
repair_routed_timing -rounds 4 -setup_margin 3 -hold_margin 8 \
    -extract_args [list -ext_model_file $rules] \
    -hold_args {-hold_missed_only} \
    -route_args {-droute_end_iter 64}
