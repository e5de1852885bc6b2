# Broadcast register copies from placed timing

source [file dirname [info script]]/common.tcl

read_db $results/3_place.odb
read_sdc $::env(FUNC_SDC)
set_layers
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set period 909.0

# Candidates
# Each broadcast register of cycle 5 feeds the four pixel lanes of its slot, through select gates that
# synthesis shares between the lanes. A register whose paths keep less than a tenth of the period gets a
# copy, which takes over every load with at least 20 ps more slack than the worst one. The register is then
# left with its critical loads alone, and the copy stands among the loads that it took.
set limit [expr {0.1 * $period}]
set margin 20.0
set candidates {}
foreach inst [$block getInsts] {
    if {![string match u_interp_ctrl.s5_broadcast* [$inst getName]]} {
        continue
    }
    set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    set slack [get_property $output slack_max]
    if {$slack < $limit} {
        lappend candidates [list $slack $inst]
    }
}
set candidates [lsort -real -index 0 $candidates]
puts "broadcast registers under [format %.0f $limit] ps of slack: [llength $candidates]"

# Loads behind a net, through the buffers that placement repair put in
proc leaf_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend loads {*}[leaf_loads [[$inst findITerm Y] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

proc pin_slack {iterm} {
    get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slack_max
}

# Copies
# A copy takes the register's clock, data and scan enable. Its SI takes its own QN, like every flop before
# stitching.
set copies 0
set moved 0
set freed {}
foreach entry $candidates {
    lassign $entry slack inst
    set name [$inst getName]
    set loads {}
    foreach load [leaf_loads [[$inst findITerm QN] getNet]] {
        if {[$load getInst] ne $inst} {
            lappend loads [list [pin_slack $load] $load]
        }
    }
    set taken [lmap item $loads {
        expr {[lindex $item 0] >= $slack + $margin ? [lindex $item 1] : [continue]}
    }]
    if {![llength $taken]} {
        continue
    }

    set copy [odb::dbInst_create $block [$inst getMaster] "${name}_copy"]
    set net [odb::dbNet_create $block "${name}_copy_q"]
    foreach pin {CLK D SE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$copy findITerm QN] connect $net
    [$copy findITerm SI] connect $net
    set sum_x 0
    set sum_y 0
    foreach load $taken {
        lappend freed [$load getNet]
        $load disconnect
        $load connect $net
        set box [[$load getInst] getBBox]
        incr sum_x [$box xMin]
        incr sum_y [$box yMin]
    }
    $copy setOrient R0
    $copy setLocation [expr {$sum_x / [llength $taken]}] [expr {$sum_y / [llength $taken]}]
    $copy setPlacementStatus PLACED
    incr copies
    incr moved [llength $taken]
}

# Buffers left without loads
set removed 0
set nets [lsort -unique $freed]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} {
            continue
        }
        set driver [[lindex [$net getITerms] 0] getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        set input_net [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        lappend next $input_net
        incr removed
    }
    set nets [lsort -unique $next]
}
puts "broadcast copies: $copies, taking $moved loads; buffers removed: $removed"

# Repair around the copies
global_connect
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

write_db $results/3_broadcast.odb
write_def $results/3_broadcast.def
write_verilog -remove_cells {TAPCELL*} $results/3_broadcast.v
