# Stage spread of the interpolator: the worst register-to-register path into each cycle's registers, with
# paths from SRAM pins and ports set aside. Cycle N's logic ends at the registers named s<N+1>_.
# Reads SPREAD_STAGE (a database of the flow) and writes SPREAD_REPORT; fails when a stage has no path or
# when the spread is over 15% of the period.

source [file dirname [info script]]/../flow/common.tcl

set stage $::env(SPREAD_STAGE)
read_db $results/$stage.odb
read_sdc $::env(FUNC_SDC)
set_layers
# Routed databases are extracted, placed ones estimated
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set_extraction_rules_file $platform/rcx_patterns.rules
    extract_parasitics -for_timing
} else {
    estimate_parasitics -placement
}

set period 909.0
set limit [expr {0.15 * $period}]

# Launching registers: every flop, the SRAM macros aside
set launch_pins {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match fakeram* [get_property $cell ref_name]]} {
        lappend launch_pins $pin
    }
}

set report [open $::env(SPREAD_REPORT) w]
puts $report [format "%-6s %-10s %9s %9s  %s" cycle registers slack delay "worst path"]
set delays {}
set missing {}
for {set cycle 1} {$cycle <= 8} {incr cycle} {
    set group s[expr {$cycle + 1}]_
    set cells [get_cells -quiet [list u_interp_ctrl.${group}* u_lane_*.${group}* u_out_buffer.${group}*]]
    set capture_pins {}
    foreach cell $cells {
        if {[get_property $cell is_sequential]} {
            foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                if {[get_property $pin is_clock] == 0} {
                    lappend capture_pins $pin
                }
            }
        }
    }
    set paths {}
    if {[llength $capture_pins]} {
        set paths [find_timing_paths -from $launch_pins -to $capture_pins -path_delay max -group_path_count 1]
    }
    if {![llength $paths]} {
        lappend missing $group
        puts $report [format "%-6d %-10s %9s %9s  %s" $cycle $group - - "no register-to-register path"]
        continue
    }
    set path [lindex $paths 0]
    set slack [expr {[$path slack] * 1e12}]
    set delay [expr {$period - $slack}]
    lappend delays $delay
    puts $report [format "%-6d %-10s %9.1f %9.1f  %s -> %s" $cycle $group $slack $delay \
        [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}

if {[llength $missing]} {
    close $report
    error "no register-to-register path into [join $missing {, }]"
}
set spread [expr {[tcl::mathfunc::max {*}$delays] - [tcl::mathfunc::min {*}$delays]}]
set verdict [expr {$spread <= $limit ? "PASS" : "FAIL"}]
puts $report [format "spread %.1f ps, limit %.1f ps (15%% of %.0f ps): %s" $spread $limit $period $verdict]
close $report
puts [format "stage spread %.1f ps against %.1f ps: %s" $spread $limit $verdict]
if {$verdict ne "PASS"} {
    exit 1
}
