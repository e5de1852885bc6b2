# Finishing: row fill, supplies, final checks, and the database, DEF and netlist that sign-off reads

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

read_db $results/5_recover.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_layers

# Row fill
# Plain fillers only, in every flavor, since each gap takes the implant of the cells beside it. Decap cells
# carry metal of their own that can come too close to the wires routed before them.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Router's checks after fill
set markers [detailed_route -check_only -output_drc $reports/6_final_drc.rpt]
set wiring_faults [check_wiring]
puts "router markers after fill: $markers, wiring faults: $wiring_faults"

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $results/6_final.v

# Slack on extracted wires, for the record
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
align_output_budgets
set summary [open $reports/6_final.summary.txt w]
foreach scene {slow fast} {
    puts $summary [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $scene \
        [expr {min(0.0, [worst_slack -max -scene $scene])}] [total_negative_slack -max -scene $scene] \
        [expr {min(0.0, [worst_slack -min -scene $scene])}] [total_negative_slack -min -scene $scene]]
}
puts $summary [l_core_utilization]
close $summary
puts [read [open $reports/6_final.summary.txt]]
