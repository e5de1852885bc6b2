# Routing: global route, repair on routed estimates, detailed route on M1 to M7 and antenna check

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

read_db $results/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_layers

# Global route
# A run that overflows stops here, since detailed routing would not close on it.
global_route -congestion_report_file $reports/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
align_output_budgets
foreach scene {slow fast} {
    puts [format "global route, %-5s setup %8.1f ps  hold %8.1f ps" $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# Repair on global routes
# As after the tree, hold is repaired with scan enable free, so the shift paths get their share.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 8
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental
global_connect
estimate_parasitics -global_routing
align_output_budgets
foreach scene {slow fast} {
    puts [format "repaired, %-5s setup %8.1f ps  hold %8.1f ps" $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
write_db $results/5_1_grt.odb

# Detailed route
# ASAP7's LEF carries no antenna rules and the kit no diode, so the antenna check has nothing to hold the wires
# to and nothing to repair with. It runs all the same, and its count goes into the log.
detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1
set antennas [check_antennas -report_file $reports/5_route_antenna.rpt]
set wiring_faults [check_wiring]
puts "antenna violations $antennas, wiring faults $wiring_faults"

write_db $results/5_route.odb
write_def $results/5_route.def
