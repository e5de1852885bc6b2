# Timing ECO on the routed database: repair on extracted wires, reroute the touched nets, extract again

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

read_db $results/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_layers

set rules $platform/rcx_patterns.rules
set_extraction_rules_file $rules
extract_parasitics -for_timing
align_output_budgets
foreach scene {slow fast} {
    puts [format "routed, %-5s setup %8.1f ps  hold %8.1f ps" $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# Repair rounds
# Each round sizes and buffers on extracted wires, reroutes what it touched and keeps the round only if it
# gains. Only the ends that miss hold are padded, to 8 ps, which covers the difference to the sign-off
# extraction and keeps the 6 ps at FF that the chip's flat timing needs. Padding every end within the margin took 1,607 buffers for seven failing ends.
# Scan enable is held low by func's case analysis, which hides its tree from repair, while sign-off times that
# tree in shift mode. The repair runs with scan enable free, so that the tree's slew and the shift paths' hold
# are repaired too, and the case analysis is set again after it.
unset_case_analysis [get_ports scan_en]
source [file dirname [info script]]/../tools/routed_repair.tcl
set_case_analysis 0 [get_ports scan_en]

# With scan enable free, the shift-mode paths from scan enable miss by some 700 ps at the functional clock,
# and the rounds above end on them with functional misses of up to 26 ps left. A second repair, on setup
# alone and with the case analysis set, works those.
source [file dirname [info script]]/../tools/routed_setup_repair.tcl

# Last setup misses
# Combinational LVT cells on each path still within 3 ps of a miss, port paths included, take their SLVT
# twin, which has the same footprint and pins, so no wire moves.
extract_parasitics -for_timing
align_output_budgets
set swapped 0
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 3.0] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {![regexp {^([A-Z].*)_ASAP7_75t_L$} $master -> base] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} {
            continue
        }
        set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
        if {[llength $twin] && ![get_property [lindex $twin 0] dont_use]} {
            replace_cell $cell [lindex $twin 0]
            incr swapped
        }
    }
}
puts "cells swapped to SLVT on the last misses: $swapped"
global_connect

extract_parasitics -for_timing
align_output_budgets
foreach scene {slow fast} {
    puts [format "after the ECO, %-5s setup %8.1f ps  hold %8.1f ps" $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
set markers [detailed_route -check_only -output_drc $reports/5_eco_drc.rpt]
puts "antenna violations [check_antennas], wiring faults [check_wiring]"

write_db $results/5_eco.odb
write_def $results/5_eco.def
