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
# Clocks are still ideal, so the hold figures leave out skew and the hold buffers to come. In the shift mode
# OpenSTA passes no edge through a clock gate whose test enable is held at 1, so a timer built on it leaves
# the registers behind the gates untimed. They are counted, to tell such a reading from a clean one.
foreach {side label} {max setup min hold} {
    puts $summary [format "%-6s WNS %9.1f ps  TNS %12.1f ps" $label \
        [expr {min(0.0, [worst_slack -$side])}] [total_negative_slack -$side]]
}
with_output_to_variable unclocked { check_setup -no_clock }
set count [expr {[regexp {There (?:is|are) (\d+) unclocked} $unclocked -> count] ? $count : 0}]
puts $summary "registers without a clock: $count"

# Utilization of the L core
# Cells and macros over the core less its notch, which the bounding box of the core still counts.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set margin [expr {[$core xMin] - [$die xMin]}]
set notch_area 0.0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set notch_area [expr {double([$core xMax] - [$box xMin] + $margin) * ([$core yMax] - [$box yMin] + $margin)}]
    }
}
set core_area [expr {(double([$core dx]) * [$core dy] - $notch_area) / $dbu / $dbu}]
puts $summary [format "cells %.1f um2, macros %.1f um2, L core %.1f um2, utilization %.1f%%" \
    $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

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
