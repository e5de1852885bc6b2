# Scan chain stitching along the leaves of the clock trees
# Sixteen chains, fourteen on clk and two on fabric_clk, each as even in length as its clock allows. The flops
# are ordered along a serpentine of vertical strips and cut into chains of consecutive flops, so each chain
# covers a compact stretch of the die and every hop is short.
#
# The chains are stitched once the clock trees stand, and they follow the leaves of the trees: the flops of
# one leaf buffer or clock gate come one after another, so that a shift path's launch and capture clocks share
# the whole tree down to that buffer. The timer then credits the common part in full, the skew left is that of
# the leaf's own wires, and the shift path's hold needs no buffer. Only the hop from one leaf to the next
# crosses branches. Leaves are taken along the serpentine by the centre of their flops, and each leaf's flops
# along it too.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_counts {clk 14 fabric_clk 2}
# Strips of 20 um for the leaves' centres, whose clusters are some 10 um across, and of 6 um for the flops in a
# leaf
set strip_width 6.0
set leaf_strip_width 20.0

# The buffer or gate that drives a register's clock pin
proc leaf_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return [$net getName]
}

# Flops by clock
set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port $inst]
    if {![dict exists $chain_counts $clock]} {
        error "scan flop [$inst getName] is clocked by '$clock', which has no chains"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set strip [expr {int($x / ($strip_width * $dbu))}]
    # Odd strips run downward, so the order snakes through the die.
    set key [expr {$strip % 2 ? -$y : $y}]
    set leaf [leaf_of $inst]
    dict lappend flops $clock [list $strip $key [$inst getName] $inst $x $y $leaf]
}

# Leaves in serpentine order by the centre of their flops, then each leaf's flops in serpentine order
proc order_by_leaf {entries strip_width dbu} {
    set members [dict create]
    foreach entry $entries {
        dict lappend members [lindex $entry 6] $entry
    }
    set leaves {}
    dict for {leaf group} $members {
        set sum_x 0.0
        set sum_y 0.0
        foreach entry $group {
            set sum_x [expr {$sum_x + [lindex $entry 4]}]
            set sum_y [expr {$sum_y + [lindex $entry 5]}]
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        set strip [expr {int($x / ($strip_width * $dbu))}]
        lappend leaves [list $strip [expr {$strip % 2 ? -$y : $y}] $leaf]
    }
    set result {}
    foreach leaf [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $leaves]]] {
        set group [dict get $members [lindex $leaf 2]]
        lappend result {*}[lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $group]]]
    }
    return $result
}

# A synchronizer's first stage goes right before its second stage, which then takes it on SI as well as on D.
# No chain can end on a first stage that way, and the first stage drives nothing but its own second stage.
proc place_first_stages {order} {
    set first_stages {}
    set rest {}
    foreach inst $order {
        if {[string match *sync*.stage1* [$inst getName]]} {
            dict set first_stages [string map {.stage1 .stage2} [$inst getName]] $inst
        } else {
            lappend rest $inst
        }
    }
    set result {}
    foreach inst $rest {
        if {[dict exists $first_stages [$inst getName]]} {
            lappend result [dict get $first_stages [$inst getName]]
            dict unset first_stages [$inst getName]
        }
        lappend result $inst
    }
    if {[dict size $first_stages]} {
        set names [lmap inst [dict values $first_stages] { $inst getName }]
        error "synchronizer stages without a second stage: [join $names {, }]"
    }
    return $result
}

# Chains
set chain 0
set chains {}
foreach clock [dict keys $chain_counts] {
    set count [dict get $chain_counts $clock]
    set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 [dict get $flops $clock]]]]
    set sorted [order_by_leaf $sorted $leaf_strip_width $dbu]
    set order [lmap entry $sorted { lindex $entry 3 }]
    set order [place_first_stages $order]
    set total [llength $order]
    set start 0
    for {set index 0} {$index < $count} {incr index} {
        set length [expr {$total / $count + ($index < $total % $count)}]
        set members [lrange $order $start [expr {$start + $length - 1}]]
        incr start $length
        # A cut can fall between a first stage and its second stage. The first stage then swaps with the flop
        # ahead of it, so that it does not end the chain.
        if {[string match *sync*.stage1* [[lindex $members end] getName]]} {
            set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
        }
        lappend chains [list $chain $clock $members]
        incr chain
    }
}

# Wiring
# Each SI leaves its own QN and joins the chain. scan_in gets a buffer at its pin, and the buffer that held
# scan_out low now takes the chain's last QN. The tie cell behind those buffers goes once nothing reads it.
set buffer_master BUFx2_ASAP7_75t_L
set ties {}
foreach entry $chains {
    lassign $entry index clock members
    set input [$block findBTerm "scan_in\[$index\]"]
    set output [$block findBTerm "scan_out\[$index\]"]
    set input_net [$input getNet]
    if {$input_net eq "NULL"} {
        set input_net [odb::dbNet_create $block "scan_in\[$index\]"]
        $input connect $input_net
    }
    set previous $input_net
    foreach inst $members {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    set driver NULL
    set output_net [$output getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "scan_out\[$index\] has no buffer to take over"
    }
    set buffer_input [$driver findITerm A]
    lappend ties [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous

    set pin_box [[lindex [$input getBPins] 0] getBBox]
    set location [list [expr {double([$pin_box xMin]) / $dbu}] [expr {double([$pin_box yMax]) / $dbu + 1.0}]]
    insert_buffer -buffer_cell $buffer_master -net "scan_in\[$index\]" -location $location \
        -buffer_name scan_in_buffer_$index -net_name scan_in_$index
    puts [format "scan chain %2d on %-10s %5d flops, from %s to %s" $index $clock [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
}

foreach net [lsort -unique $ties] {
    set readers 0
    set tie NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
        } else {
            incr readers
        }
    }
    if {!$readers && $tie ne "NULL" && [string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}
