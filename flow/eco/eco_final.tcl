# Functional ECO, finishing: detailed route of the touched nets, row fill, supplies, checks and the final database

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/../corners.tcl

read_db $results/eco_place.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_layers
set block [ord::get_db_block]

# Detailed route
# Only the nets that the placement stage stripped have no wires, and the router keeps every sound wire.
# Where it stops on a pin without an access point (DRT-1231) on a net that the ECO did not touch, that
# net loses its wires too and the route runs once more.
set rerouted [split [string trim [read [open $results/eco_place.nets]]] \n]
if {[catch {detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
    if {![regexp {DRT-1231} $message]} {
        error $message
    }
    set blocked [lsort -unique [regexp -all -inline {net [^ ,;]+} $message]]
    puts "detailed route stopped on pins without access: $blocked"
    foreach item $blocked {
        set net [$block findNet [lindex $item 1]]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            lappend rerouted [$net getName]
        }
    }
    detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
}
set antennas [check_antennas -report_file $reports/eco_route_antenna.rpt]
puts "antenna violations $antennas, nets routed again [llength [lsort -unique $rerouted]]"

# Row fill
# Fillers of the release stayed in place wherever no new cell took their sites. The gaps that are left, where
# a new cell covered part of a filler or a dead gate went, get new ones.
filler_placement -prefix ECO_FILLER_ {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Router's checks after fill
detailed_route -check_only -output_drc $reports/6_final_drc.rpt
set markers [regexp -all {violation type} [read [open $reports/6_final_drc.rpt]]]
set wiring_faults [check_wiring]
puts "router markers after fill: $markers ([file size $reports/6_final_drc.rpt] bytes of report),\
 wiring faults: $wiring_faults"

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $results/6_final.v

# Slack on extracted wires
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
align_output_budgets
set summary [open $reports/6_final.summary.txt w]
foreach scene {slow fast} {
    puts $summary [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $scene \
        [expr {min(0.0, [worst_slack -max -scene $scene])}] [total_negative_slack -max -scene $scene] \
        [expr {min(0.0, [worst_slack -min -scene $scene])}] [total_negative_slack -min -scene $scene]]
}
foreach scene {slow fast} {
    puts $summary [format "%-5s worst setup slack %8.1f ps  worst hold slack %8.1f ps" $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
set new_outputs [get_pins -of_objects [get_cells eco_*] -filter "direction == output"]
foreach scene {slow fast} {
    set setup 1e9
    foreach path [find_timing_paths -through $new_outputs -path_delay max -scene $scene -group_path_count 20] {
        set setup [expr {min($setup, [get_property $path slack])}]
    }
    set hold 1e9
    foreach path [find_timing_paths -through $new_outputs -path_delay min -scene $scene -group_path_count 20] {
        set hold [expr {min($hold, [get_property $path slack])}]
    }
    puts $summary [format "%-5s through the new cells: setup slack %8.1f ps  hold slack %8.1f ps" $scene $setup $hold]
}
puts $summary [l_core_utilization]
close $summary
puts [read [open $reports/6_final.summary.txt]]
