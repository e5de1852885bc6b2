# Recovery on the routed database: cells and flops with setup slack to spare move to a slower flavor

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

read_db $results/5_eco.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_layers

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
align_output_budgets

proc report_state {label} {
    foreach scene {slow fast} {
        puts [format "%-16s %-5s setup %8.1f ps  hold %8.1f ps" $label $scene \
            [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
    puts [format "%-16s slew violations %d, capacitance violations %d" $label \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_state "before recovery"
set slew_before [sta::max_slew_violation_count]
set capacitance_before [sta::max_capacitance_violation_count]

# Candidates
# Combinational cells off the clock network, and the scan flops. The flops' clock pins take the clock, but
# their flavor does not change the tree: an RVT flop has nearly the LVT one's clock pin, with less internal
# power at every clock edge, and a slower path from clock to output, which the slack rule below pays for.
# Latches and clock gates stay LVT, and the clock buffers and the other cells that sit on clock nets keep
# their flavor, so the trees keep their skew. Cells that a step has marked dont_touch stay too.
set block [ord::get_db_block]
set clock_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        foreach iterm [$net getITerms] {
            dict set clock_cells [[$iterm getInst] getName] 1
        }
    }
}
set output_pins [dict create]
set database_names [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set flop [regexp {^SDFHx[0-9]+_ASAP7_75t_L$} $master]
    if {![regexp {^[A-Z].*_ASAP7_75t_(L|SL)$} $master]
        || (!$flop && [regexp {^(SDF|DFF|DHL|DLL|ICG|TAPCELL|TIE|FILLER)} $master])
        || (!$flop && [dict exists $clock_cells [$inst getName]])
        || [$inst isDoNotTouch]} {
        continue
    }
    set output {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    if {[llength $output] == 1} {
        dict set output_pins [$inst getName] $output
        dict set database_names [string map {\\ {}} [$inst getName]] [$inst getName]
    }
}
puts "recovery candidates: [dict size $output_pins]"

# RVT is freed here, for the combinational cells that the earlier stages could take in the other flavors,
# and for the scan flops
unset_dont_use [get_lib_cells *_ASAP7_75t_R]
# The fast RVT library has no arc from A to Y in its XOR and XNOR cells, so those stay out.
set_dont_use [get_lib_cells {*x1p*_ASAP7_75t_R *xp*_ASAP7_75t_R *DFF*_ASAP7_75t_R
                             DHL*_ASAP7_75t_R DLL*_ASAP7_75t_R ICG*_ASAP7_75t_R XOR*_ASAP7_75t_R XNOR*_ASAP7_75t_R}]

# One flavor step at a time: SLVT to LVT, LVT to RVT
proc slower_cell {master} {
    set twin [regsub {_ASAP7_75t_SL$} $master _ASAP7_75t_L]
    if {$twin eq $master} {
        set twin [regsub {_ASAP7_75t_L$} $master _ASAP7_75t_R]
    }
    if {$twin eq $master} {
        return {}
    }
    foreach cell [get_lib_cells -quiet */$twin] {
        if {[string match *_SS_* [get_name [get_property $cell library]]] && ![get_property $cell dont_use]} {
            return $cell
        }
    }
    return {}
}

proc library_cell {master} {
    foreach cell [get_lib_cells */$master] {
        if {[string match *_SS_* [get_name [get_property $cell library]]]} {
            return $cell
        }
    }
}

# Passes
# Each pass slows every candidate with more than the pass's slack through its output by one flavor step,
# then takes back the steps of that pass that left a cell under the setup margin, until none does. The
# margin is kept on the flow's extraction, which read 4 ps under sign-off's on the first routed database.
# Ports are left alone by the slack rule, since their paths read worse here than at sign-off. Cells on no
# timed path keep their flavor too: the scan enable tree is constant under func's case analysis, so this
# session sees no slew on it, and RVT buffers there broke the slew limit in shift mode at sign-off.
set setup_margin 10.0
set original [dict create]
foreach threshold {200 150 110 80 60} {
    set chosen {}
    dict for {name pin} $output_pins {
        set slack [get_property $pin slack_max]
        if {$slack > $threshold && $slack < 1e6} {
            lappend chosen $name
        }
    }
    set stepped {}
    foreach name $chosen {
        set cell [get_cells $name]
        set master [get_property $cell ref_name]
        set twin [slower_cell $master]
        if {$twin ne {}} {
            replace_cell $cell $twin
            lappend stepped [list $name $master]
            if {![dict exists $original $name]} {
                dict set original $name $master
            }
        }
    }

    set undone 0
    while 1 {
        set late {}
        set kept {}
        foreach step $stepped {
            if {[get_property [dict get $output_pins [lindex $step 0]] slack_max] < $setup_margin} {
                lappend late $step
            } else {
                lappend kept $step
            }
        }
        if {![llength $late]} {
            break
        }
        foreach step $late {
            lassign $step name master
            replace_cell [get_cells $name] [library_cell $master]
            if {[dict get $original $name] eq $master} {
                dict unset original $name
            }
        }
        set stepped $kept
        incr undone [llength $late]
    }
    puts [format "pass above %3d ps: %5d cells slowed, %5d taken back, setup %6.1f ps" $threshold \
        [llength $stepped] $undone [worst_slack -max -scene slow]]
}

# Paths under the margin
# A slowed cell can also load a path that it is not on, through its input pins. Every slowed cell on a path
# under the margin, or hanging on one of its nets, goes back to its first flavor.
while 1 {
    set late {}
    foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 1000 \
                      -endpoint_path_count 10] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set net [get_nets -quiet -of_objects $pin]
            set pins [expr {[llength $net] ? [get_pins -quiet -of_objects $net] : $pin}]
            foreach cell [get_cells -quiet -of_objects $pins] {
                # The timer gives names without the database's escapes, which a flop's bus index carries.
                set plain [get_full_name $cell]
                if {![dict exists $database_names $plain]} {
                    continue
                }
                set name [dict get $database_names $plain]
                if {[dict exists $original $name]} {
                    dict set late $name [dict get $original $name]
                }
            }
        }
    }
    if {![dict size $late]} {
        break
    }
    dict for {name master} $late {
        replace_cell [get_cells $name] [library_cell $master]
        dict unset original $name
    }
    puts [format "taken back near late paths: %5d cells, setup %6.1f ps" [dict size $late] \
        [worst_slack -max -scene slow]]
}

# Slews after the flavor steps
# A slower driver can push the slew at its loads over the limit, which sign-off reads a few ps higher than
# this session. Every slowed cell with a load over 90% of the library's 320 ps goes back to its first flavor.
set slew_limit 288.0
while 1 {
    set weak {}
    dict for {name master} $original {
        foreach pin [get_pins -of_objects [get_nets -of_objects [dict get $output_pins $name]]] {
            if {[get_property $pin slew_max] > $slew_limit} {
                dict set weak $name $master
                break
            }
        }
    }
    if {![dict size $weak]} {
        break
    }
    dict for {name master} $weak {
        replace_cell [get_cells $name] [library_cell $master]
        dict unset original $name
    }
    puts "taken back for slew: [dict size $weak] cells"
}

set flavors [dict create]
dict for {name master} $original {
    dict incr flavors [regsub {.*_} [get_property [get_cells $name] ref_name] {}]
}
puts "cells slowed: [dict size $original] ([join [lmap {flavor count} $flavors {string cat "$count to $flavor"}] {, }])"
report_state "after recovery"
report_checks -path_delay max -group_path_count 3 -format end -scene slow

# A flavor step changes no wire, but a weaker driver can break a slew or load limit.
if {[sta::max_slew_violation_count] > $slew_before || [sta::max_capacitance_violation_count] > $capacitance_before} {
    error "recovery added slew or capacitance violations"
}

write_db $results/5_recover.odb
write_def $results/5_recover.def
