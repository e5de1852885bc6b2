# Placement report in one mode: slack at SS, utilization of the L core and the worst paths by module

source [file dirname [info script]]/common.tcl

set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
read_db $results/$stage.odb
read_sdc $::env([string toupper $mode]_SDC)
set_layers
estimate_parasitics -placement

set out $reports/${stage}_$mode
set summary [open $out.summary.txt w]

# Slack
# Clocks are still ideal, so the hold figures leave out skew and the hold buffers to come.
foreach {side label} {max setup min hold} {
    set slack [worst_slack -$side]
    puts $summary [format "%-6s WNS %9.1f ps  TNS %12.1f ps  worst slack %9.1f ps" $label \
        [expr {min(0.0, $slack)}] [total_negative_slack -$side] $slack]
}

# Constraint coverage
# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so in the shift mode it
# leaves every register behind a gate unconstrained. A reading like that must not pass for a clean one.
with_output_to_variable unclocked { check_setup -no_clock }
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints }
set gaps {}
foreach text [list $unclocked $unconstrained] {
    lappend gaps [expr {[regexp {There (?:is|are) (\d+) } $text -> count] ? $count : 0}]
}
lassign $gaps unclocked_count unconstrained_count
puts $summary "endpoints [sta::endpoint_count], unconstrained $unconstrained_count, registers without a clock $unclocked_count"
puts $summary "slew, capacitance and fanout violations: [sta::max_slew_violation_count],\
 [sta::max_capacitance_violation_count], [sta::max_fanout_violation_count]"

puts $summary [l_core_utilization]

# Worst paths and the modules they cross
# Module names are the leading parts of the flat instance names, as synthesis keeps the hierarchy there.
# Buffers that the layout added and the few gates of the top carry no module and are passed over.
proc slack_order {first second} {
    expr {[$first slack] < [$second slack] ? -1 : [$first slack] > [$second slack]}
}
set worst [lrange [lsort -command slack_order [find_timing_paths -path_delay max -group_path_count 20 \
    -endpoint_path_count 1]] 0 19]
report_checks -path_delay max -group_path_count 1 -fields {fanout capacitance slew} -digits 1 > /dev/null
with_output_to_variable paths { sta::report_path_ends $worst }
set file [open $out.paths.txt w]
puts $file $paths
close $file
set index 0
foreach path_end $worst {
    set pins [lreverse [[$path_end path] pins]]
    set modules {}
    foreach pin [lrange $pins [lsearch -exact $pins [$path_end startpoint]] end] {
        set name [get_full_name $pin]
        if {[string first / $name] < 0} {
            set module port
        } elseif {![regexp {^([^./]+)\.} $name -> module]} {
            continue
        }
        if {[lindex $modules end] ne $module} {
            lappend modules $module
        }
    }
    puts $summary [format "%2d %8.1f ps  %s -> %s  (%s)" [incr index] [sta::time_sta_ui [$path_end slack]] \
        [get_full_name [$path_end startpoint]] [get_full_name [$path_end pin]] [join $modules " > "]]
}
close $summary
puts [read [open $out.summary.txt]]

if {$unclocked_count || $unconstrained_count} {
    error "the $mode constraints leave $unconstrained_count endpoints and $unclocked_count registers untimed"
}
