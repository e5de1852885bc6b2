# Slack of one mode on extracted wires, for the ECO's final database or the release it started from

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/../corners.tcl

set mode $::env(ECO_REPORT_MODE)
read_db $::env(ECO_REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env([string toupper $mode]_SDC)
set_propagated_clock [all_clocks]
set_layers

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
align_output_budgets

set summary [open $::env(ECO_REPORT_FILE) w]
puts $summary "$::env(ECO_REPORT_DB), mode $mode"
foreach scene {slow fast} {
    puts $summary [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  worst slack %8.1f ps  hold WNS %8.1f ps  TNS %10.1f ps  worst slack %8.1f ps" \
        $scene [expr {min(0.0, [worst_slack -max -scene $scene])}] [total_negative_slack -max -scene $scene] \
        [worst_slack -max -scene $scene] [expr {min(0.0, [worst_slack -min -scene $scene])}] \
        [total_negative_slack -min -scene $scene] [worst_slack -min -scene $scene]]
}
puts $summary "slew, capacitance and fanout violations: [sta::max_slew_violation_count],\
 [sta::max_capacitance_violation_count], [sta::max_fanout_violation_count]"
close $summary
puts [read [open $::env(ECO_REPORT_FILE)]]
