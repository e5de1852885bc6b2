# Setup repair in functional mode on the routed database, sourced by flow/5_eco.tcl with scan enable held low.
repair_routed_timing -rounds 4 -more_rounds -all_gains -skip_hold -setup_margin 3 \
    -extract_args [list -ext_model_file $rules] \
    -route_args {-droute_end_iter 64}
