# Clock trees for clk and fabric_clk, scan stitching on them, setup and hold repair at both corners

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

read_db $results/3_broadcast.odb
read_sdc $::env(FUNC_SDC)
set_layers

# The clock port behind a register, through clock gates, buffers and inverters
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set master [[$driver getMaster] getName]
        set input [$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return ""
}

# SRAM clock pins
# The tree builder would put the seven fakerams on a tree of their own and clock them well ahead of the
# flops. Their clock pins leave the clock net while the trees are built and join the register tree after.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        set pin [$inst findITerm clk]
        lappend sram_clocks [list $pin [$pin getNet]]
        $pin disconnect
    }
}

# Trees
# Clock wires are estimated as M5, the lowest layer that the clock routes on, instead of the platform's
# figure, which is nearly three times as resistive. Skew is bounded so that the registers at the ports stay
# close to the mean arrival that their budgets count from. The leaves aim at a slew a quarter above the
# libraries' pace (load ratio 0.75 for 0.6): with the spare cells among the rows the default aim took the tree
# from 1,004 to 1,332 buffers and 0.5 mW more on the workload, and this aim gives 1,020 buffers again.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -max_skew 30 -load_ratio 0.75

# Each SRAM clock pin gets a buffer of its own beside it, driven from the same net as the nearest leaf buffer
# of its clock that no clock gate lies behind. The pin then sees about the latency of the flops there.
proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc ungated {inst} {
    for {set depth 0} {$depth < 100} {incr depth} {
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set inst [driver_of $net]
        if {$inst eq "NULL"} {
            return 0
        }
    }
    return 0
}

set leaves [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set driver [driver_of [[$inst findITerm CLK] getNet]]
    if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
        dict lappend leaves [clock_port $inst] [list $driver {*}[center [$inst getBBox]]]
    }
}

set dbu [$block getDbUnitsPerMicron]
foreach entry $sram_clocks {
    lassign $entry pin root_net
    set clock [[lindex [$root_net getBTerms] 0] getName]
    set ram [$pin getInst]
    lassign [center [$pin getBBox]] x y
    set best {}
    foreach leaf [dict get $leaves $clock] {
        lassign $leaf buffer sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {($best eq {} || $distance < [lindex $best 0]) && [ungated $buffer]} {
            set best [list $distance $buffer]
        }
    }
    if {$best eq {}} {
        error "no ungated leaf of $clock for [$ram getName]"
    }
    set leaf_buffer [lindex $best 1]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "[$ram getName]_clock_buffer"]
    set net [odb::dbNet_create $block "[$ram getName]_clock"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    # In front of the pins, which face east under MY and west under R0
    set box [$ram getBBox]
    if {[$ram getOrient] eq "MY"} {
        set front [expr {[$box xMax] + round(2 * $dbu)}]
    } else {
        set front [expr {[$box xMin] - round(4 * $dbu)}]
    }
    $buffer setLocation $front $y
    $buffer setPlacementStatus PLACED
    puts [format "%s/clk gets %s, beside %s whose flops are %.1f um off" [$ram getName] [$buffer getName] \
        [$leaf_buffer getName] [expr {[lindex $best 0] / double($dbu)}]]
}
detailed_placement

# Scan chains, stitched along the leaves of the standing trees
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file dirname [info script]]/scan_stitch.tcl
global_connect
estimate_parasitics -placement
repair_design
detailed_placement

# Constraints again
# Port budgets count from the mean clock arrival at the registers, which the constraints find only once a
# tree exists.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
align_output_budgets

# Setup repair
repair_timing -setup -setup_margin 10

# Hold repair at both corners
# Scan enable is freed for this step, so the shift paths from QN to SI are repaired along with the
# functional ones. The 8 ps of uncertainty is in the constraints, and 10 ps more is kept for routing and for
# the 6 ps that the block keeps at FF for the chip's flat timing.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
global_connect

# Slack by scene
foreach scene {slow fast} {
    puts [format "%-5s setup %8.1f ps  tns %10.1f ps  hold %8.1f ps  tns %10.1f ps" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
report_clock_skew
report_clock_latency

write_db $results/4_cts.odb
write_def $results/4_cts.def
