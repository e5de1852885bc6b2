# Functional ECO on the released layout: new cones, dead gates out, new cells placed, touched nets routed globally

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/../corners.tcl

read_db $::env(ECO_BASE_ODB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc report_slack {label} {
    foreach scene {slow fast} {
        puts [format "%s, %-5s setup %8.1f ps  hold %8.1f ps" $label $scene \
            [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
}

# Timing of the release
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
align_output_budgets
report_slack "release"

# Edits
# The incremental session records every net that the edits, the sweep and the placement touch.
global_route -start_incremental
source $::env(ECO_EDITS)
puts "new cells [llength $eco_cells], new nets [llength $eco_nets]"

# Dead gates
# Gates and buffers whose outputs no longer reach a pin go, and the nets into them are looked at again, so
# whole dead cones go. Registers, clock gates and macros stay whatever they drive.
proc net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            incr loads
        }
    }
    return $loads
}

set removed_cells {}
set touched_nets $eco_released_nets
set queue $eco_released_nets
while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [net_loads $net]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$inst getName] in $eco_cells} {
        continue
    }
    set outputs_used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [net_loads [$iterm getNet]]} {
            set outputs_used 1
        }
    }
    if {$outputs_used} {
        continue
    }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm getIoType] eq "OUTPUT"} {
            lappend outputs [$pin_net getName]
        } else {
            lappend inputs [$pin_net getName]
        }
    }
    lappend removed_cells [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
    foreach name $outputs {
        set dead [$block findNet $name]
        if {[llength [$dead getITerms]] == 0 && [llength [$dead getBTerms]] == 0} {
            odb::dbNet_destroy $dead
        }
    }
    lappend touched_nets {*}$inputs
    lappend queue {*}$inputs
}
puts "dead gates removed: [llength $removed_cells]"
foreach cell $removed_cells {
    puts "  removed [lindex $cell 0] ([lindex $cell 1])"
}

# Places for the new cells
# Each new cell starts at the centre of the pins that it connects to, so the legalizer only has to find free
# sites near there. Cells that connect to each other take a few rounds to settle. A cut that several equal
# nets of the release can serve (a signal and its buffered copies) takes the one whose driver stands nearest
# to the cell, and the places are worked out again with it.
proc connection_centre {inst placed skipped} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        if {[list [$inst getName] [[$iterm getMTerm] getName]] in $skipped} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ![dict exists $placed [$other_inst getName]]} {
                continue
            }
            lassign [dict get $placed [$other_inst getName]] x y
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {![llength $xs]} {
        return {}
    }
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
         [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

proc driver_place {net placed} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && $driver ne ""} {
        return [dict get $placed [[$driver getInst] getName]]
    }
    set box [[lindex [$net getBTerms] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc settle_places {placed skipped} {
    for {set round 0} {$round < 4} {incr round} {
        foreach name $::eco_cells {
            set centre [connection_centre [$::block findInst $name] $placed $skipped]
            if {[llength $centre]} {
                dict set placed $name $centre
            }
        }
    }
    return $placed
}

set placed {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        set box [$inst getBBox]
        dict set placed [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                                              [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set first_places [settle_places $placed [dict keys $eco_choices]]
dict for {key nets} $eco_choices {
    lassign $key name pin
    if {![dict exists $first_places $name]} {
        continue
    }
    lassign [dict get $first_places $name] x y
    set best {}
    foreach net_name $nets {
        lassign [driver_place [$block findNet $net_name] $placed] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {![llength $best] || $distance < [lindex $best 1]} {
            set best [list $net_name $distance]
        }
    }
    puts [format "  %s/%s takes %s, driver %.1f um away (first offered %s)" $name $pin [lindex $best 0] \
        [expr {[lindex $best 1] / double($dbu)}] [lindex $nets 0]]
    eco_connect $name $pin [lindex $best 0]
}
set placed [settle_places $placed {}]
set targets {}
foreach name $eco_cells {
    if {![dict exists $placed $name]} {
        error "new cell $name connects to nothing placed"
    }
    dict set targets $name [dict get $placed $name]
}

# Room for the new cells
# The rows are filled, so fillers near each target make way. They are noted with their places, and those
# that no new cell covers come back under their own names after legalization.
set room [expr {3 * $dbu}]
set fillers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
        continue
    }
    set box [$inst getBBox]
    dict for {name target} $targets {
        lassign $target x y
        if {[$box xMax] > $x - $room && [$box xMin] < $x + $room && [$box yMax] > $y - $room && [$box yMin] < $y + $room} {
            lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
                [$inst getOrient] [$inst getPlacementStatus]]
            odb::dbInst_destroy $inst
            break
        }
    }
}
puts "fillers moved aside: [llength $fillers]"

# New cells at their targets
dict for {name target} $targets {
    set inst [$block findInst $name]
    lassign $target x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
}

# Repair of the new paths
# Paths through the new cells that miss by more than ECO_REPAIR_MARGIN (0 by default) are repaired on the new
# cells alone. On a late path each new LVT cell takes its SLVT twin, which has the same footprint and pins. An
# early path gets a buffer in front of the register input that it ends at, up to four in a row. Nothing else
# in the layout changes.
proc worst_through {pins side scene} {
    set worst 1e9
    foreach path [find_timing_paths -through $pins -path_delay $side -scene $scene -group_path_count 20] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc new_path_slack {} {
    set pins [get_pins -of_objects [get_cells $::eco_cells] -filter "direction == output"]
    list [worst_through $pins max slow] [expr {min([worst_through $pins min slow], [worst_through $pins min fast])}]
}

set repair_margin [expr {[info exists ::env(ECO_REPAIR_MARGIN)] ? $::env(ECO_REPAIR_MARGIN) : 0.0}]
lassign [new_path_slack] new_setup new_hold
puts [format "paths through the new cells: setup %.1f ps, hold %.1f ps" $new_setup $new_hold]

if {$new_setup < $repair_margin} {
    set new_outputs [get_pins -of_objects [get_cells $eco_cells] -filter "direction == output"]
    foreach path [find_timing_paths -through $new_outputs -path_delay max -scene slow -group_path_count 50 \
                      -slack_max $repair_margin] {
        foreach point [get_property $path points] {
            set cell [get_cells -of_objects [get_property $point pin]]
            set name [get_full_name $cell]
            if {$name ni $eco_cells || ![regexp {^(.*)_ASAP7_75t_L$} [get_property $cell ref_name] -> base]} {
                continue
            }
            set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
            if {[llength $twin] && ![get_property [lindex $twin 0] dont_use]} {
                replace_cell $cell [lindex $twin 0]
                puts "  repair: $name takes [get_name [lindex $twin 0]]"
            }
        }
    }
}

for {set round 0} {$round < 4 && [lindex [new_path_slack] 1] < $repair_margin} {incr round} {
    set new_outputs [get_pins -of_objects [get_cells $eco_cells] -filter "direction == output"]
    set ends {}
    foreach scene {slow fast} {
        foreach path [find_timing_paths -through $new_outputs -path_delay min -scene $scene -group_path_count 50 \
                          -slack_max $repair_margin] {
            dict set ends [get_full_name [get_property $path endpoint]] [get_property $path endpoint]
        }
    }
    dict for {end end_pin} $ends {
        set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $end_pin \
            -buffer_name eco_hold -net_name eco_net_hold]
        set inst [$block findInst [get_full_name $buffer]]
        lappend eco_cells [$inst getName]
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                lappend eco_nets [[$iterm getNet] getName]
            }
        }
        set box [[$block findInst [get_full_name [get_cells -of_objects $end_pin]]] getBBox]
        dict set targets [$inst getName] [list [$box xMin] [$box yMin]]
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus PLACED
        puts "  repair: [$inst getName] in front of $end"
    }
}
if {$new_setup < $repair_margin || $new_hold < $repair_margin} {
    lassign [new_path_slack] new_setup new_hold
    puts [format "after repair, paths through the new cells: setup %.1f ps, hold %.1f ps" $new_setup $new_hold]
}

# Legalization of the new cells alone
# Every other cell is locked, so the legalizer can only move the new ones, and gets its old status back after.
set unlocked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $eco_cells} {
        $inst setPlacementStatus LOCKED
        lappend unlocked $inst
    }
}
detailed_placement
foreach inst $unlocked {
    $inst setPlacementStatus PLACED
}
set moved 0.0
dict for {name target} $targets {
    set inst [$block findInst $name]
    lassign $target x y
    lassign [$inst getLocation] new_x new_y
    set distance [expr {(abs($new_x + [[$inst getMaster] getWidth] / 2 - $x) + abs($new_y - $y)) / double($dbu)}]
    set moved [expr {max($moved, $distance)}]
    puts [format "  placed %-36s %-22s at (%.3f, %.3f), %.2f um from its target" $name \
        [[$inst getMaster] getName] [expr {$new_x / double($dbu)}] [expr {$new_y / double($dbu)}] $distance]
}
puts [format "largest distance from a target: %.2f um" $moved]

# Fillers back
proc overlaps {box other} {
    expr {[$box xMax] > [$other xMin] && [$box xMin] < [$other xMax] &&
          [$box yMax] > [$other yMin] && [$box yMin] < [$other yMax]}
}
set new_boxes [lmap name $eco_cells { [$block findInst $name] getBBox }]
set restored 0
foreach filler $fillers {
    lassign $filler name master_name x y orient status
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    set covered 0
    foreach box $new_boxes {
        if {[overlaps [$inst getBBox] $box]} {
            set covered 1
            break
        }
    }
    if {$covered} {
        odb::dbInst_destroy $inst
        lappend removed_cells [list $name $master_name]
    } else {
        $inst setPlacementStatus $status
        incr restored
    }
}
puts "fillers restored: $restored of [llength $fillers]"
global_connect
check_placement -verbose

# Touched nets
# Nets of the new cells, nets that lost a load, and the nets into removed gates lose their wires and are
# routed again. Nets that the sweep removed are gone already.
foreach name $eco_cells {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend touched_nets [$net getName]
        }
    }
}
set rerouted {}
foreach name [lsort -unique $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted $name
}
global_route -end_incremental
puts "nets to route again: [llength $rerouted]"

# Timing after placement
# Untouched nets keep their extracted values, and the timer estimates the touched ones from their global
# routes, so the figures compare with the release's extraction above.
align_output_budgets
report_slack "placed"
set new_outputs [get_pins -of_objects [get_cells $eco_cells] -filter "direction == output"]
report_checks -through $new_outputs -path_delay max -scene slow -fields {capacitance slew} -digits 1
report_checks -through $new_outputs -path_delay min -scene fast -fields {capacitance slew} -digits 1

set file [open $results/eco_place.nets w]
puts $file [join $rerouted \n]
close $file
set file [open $results/eco_place.removed w]
puts $file [join $removed_cells \n]
close $file
write_db $results/eco_place.odb
