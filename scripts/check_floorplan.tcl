# Floorplan check on a layout DEF, run in openroad: openroad -exit scripts/check_floorplan.tcl
# CHECK_DEF names the DEF. Every failed rule prints FAIL and the run exits 1.

set platform $::env(FLOW_HOME)/platforms/asap7
set def $::env(CHECK_DEF)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a
             fakeram_256x64 fakeram_256x128} {
    read_lef $platform/lef/$lef.lef
}
read_def $def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {passed rule detail} {
    puts "[expr {$passed ? {PASS} : {FAIL}}] $rule: $detail"
    if {!$passed} {
        incr ::failures
    }
}

proc um {value} {
    format %.2f [expr {double($value) / $::dbu}]
}

# Strict overlap of a box {xMin yMin xMax yMax} with the notch, so shapes that end on its edge pass.
proc in_notch {box} {
    lassign $box x0 y0 x1 y1
    lassign $::notch n0 m0 n1 m1
    expr {$x1 > $n0 && $x0 < $n1 && $y1 > $m0 && $y0 < $m1}
}

proc box_of {shape} {
    list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

# Outline
# The die is an L whose missing quarter is the northeast corner of its bounding box.
set die [$block getDieArea]
set points [[$block getDieAreaPolygon] getPoints]
set inner {}
for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    set x [$point getX]
    set y [$point getY]
    if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
        lappend inner [list $x $y]
    }
}
set width [$die dx]
set height [$die dy]
set aspect [expr {double($width) / $height}]
result [expr {$aspect >= 1.2 && $aspect <= 1.4}] outline "bounding box [um $width] x [um $height] um, [format %.2f $aspect]:1"
if {[llength [lsort -unique $inner]] != 1} {
    result 0 notch "the die is no L with one inner corner"
    exit 1
}
lassign [lindex $inner 0] notch_x notch_y
set notch [list $notch_x $notch_y [$die xMax] [$die yMax]]
set quarter [expr {abs($notch_x - $width / 2.0) <= 0.02 * $width && abs($notch_y - $height / 2.0) <= 0.02 * $height}]
result $quarter notch "inner corner at ([um $notch_x], [um $notch_y]) um"

# Utilization of the L core
# Standard cells and macros over the core less its notch, as the floorplan document counts them. The core's
# margin is that of its rows from the die, and the same on every side.
set core [$block getCoreArea]
set margin [expr {[$core xMin] - [$die xMin]}]
set core_area [expr {double([$core dx]) * [$core dy] - double([$core xMax] - $notch_x + $margin) * ([$core yMax] - $notch_y + $margin)}]
set cell_area 0.0
set unplaced 0
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {[regexp {^(DFF|DHL|DLL|SDF)} [$master getName]]} {
        incr flops
        if {[string match SDF* [$master getName]]} {
            incr scan_flops
        }
    }
}
# The window moved up from 50% to 70% with release 3.0's smaller box, which starts near 61% at the floorplan and
# gains about four points from repair and the clock tree.
set utilization [expr {100 * $cell_area / $core_area}]
result [expr {$utilization >= 55 && $utilization <= 75}] utilization \
    "[format %.1f $utilization]% of [format %.0f [expr {$core_area / $dbu / $dbu}]] um2, to lie within 55% and 75%"

# Notch keep-out
set intruders {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [in_notch [box_of [$inst getBBox]]]} {
        lappend intruders "cell [$inst getName]"
    }
}
foreach row [$block getRows] {
    if {[in_notch [box_of [$row getBBox]]]} {
        lappend intruders "row [$row getName]"
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[in_notch [box_of $shape]]} {
                lappend intruders "pin [$bterm getName]"
            }
        }
    }
}
# Signal wires are read shape by shape, segments and vias as the path iterator gives them.
set wire_paths [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]
set wired_layers {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[in_notch [box_of $shape]]} {
                lappend intruders "grid [$net getName]"
                break
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $wire_paths begin $wire
    while {[$wire_paths getNextPath $wire_path]} {
        while {[$wire_paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {![$shape isVia]} {
                dict set wired_layers [[$shape getTechLayer] getName] 1
            }
            if {[in_notch [box_of $shape]]} {
                lappend intruders "wire [$net getName]"
            }
        }
    }

    # The path iterator leaves out patches (RECT in DEF), so the decoder reads them. Tcl cannot take the
    # decoder's rectangle, but its four offsets from the current point follow the patch's opcode in the wire.
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
        } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
            set patch [$decoder getJunctionId]
            lassign [lmap offset {0 1 2 3} { $wire getData [expr {$patch + $offset}] }] dx0 dy0 dx1 dy1
            dict set wired_layers [[$decoder getLayer] getName] 1
            if {[in_notch [list [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]]} {
                lappend intruders "wire [$net getName]"
            }
        }
    }
}
set placement_keepout 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [box_of [$blockage getBBox]] eq $notch} {
        set placement_keepout 1
    }
}
set routing_keepout {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[box_of $box] eq $notch} {
        dict set routing_keepout [[$box getTechLayer] getName] 1
    }
}
set open_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && ![dict exists $routing_keepout [$layer getName]]} {
        lappend open_layers [$layer getName]
    }
}
result [expr {![llength $intruders]}] notch_empty \
    "[llength $intruders] shapes inside: [join [lrange [lsort -unique $intruders] 0 9] {, }]"
result [expr {$placement_keepout && ![llength $open_layers]}] notch_blockage \
    "placement [expr {$placement_keepout ? {blocked} : {open}}], routing layers without obstruction: [join $open_layers { }]"

# Pins by edge
# Each group of ports has its edge and, where it shares one, its stretch of that edge.
set half_width [expr {[$die xMin] + $width / 2}]
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            set west [expr {[$shape xMin] == [$die xMin]}]
            set east [expr {[$shape xMax] == [$die xMax]}]
            set south [expr {[$shape yMin] == [$die yMin]}]
            switch -glob -- $name {
                param_* - fabric_clk - fabric_rst_n { set good $west }
                cov_* { set good [expr {$south && $x >= $half_width}] }
                frag_* { set good [expr {$east && $y <= $notch_y}] }
                clk - rst_n { set good [expr {$south && abs($x - $notch_x) <= 5 * $dbu}] }
                scan_* { set good [expr {$south && $x <= $half_width}] }
                default { set good 0 }
            }
            set level [[$shape getTechLayer] getRoutingLevel]
            if {!$good || $level < 1 || $level > 7} {
                lappend misplaced "$name ([um $x], [um $y]) [[$shape getTechLayer] getName]"
            }
        }
    }
}
result [expr {![llength $misplaced]}] pins "[llength $misplaced] off their edge or layer: [join [lrange $misplaced 0 9] {, }]"

# Macros
# Only R0 and MY keep the fakerams' M4 pins and supply stripes upright. In front of the pins, 10 um of channel
# must stay free of other macros and inside the core. x lies on the site grid and y on the M4 track pitch, so
# that rows cut cleanly and every pin sits on a track.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set faults {}
foreach macro $macros {
    set box [box_of [$macro getBBox]]
    lassign $box x0 y0 x1 y1
    set orient [$macro getOrient]
    if {$orient ni {R0 MY}} {
        lappend faults "[$macro getName] turned $orient"
        continue
    }
    if {[in_notch $box] || $x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        lappend faults "[$macro getName] outside the L core"
    }
    if {$x0 % $site_width || $y0 % $m4_pitch} {
        lappend faults "[$macro getName] off the grid at ([um $x0], [um $y0])"
    }
    set pin_low $y1
    set pin_high $y0
    foreach mterm [[$macro getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                set pin_low [expr {min($pin_low, $y0 + [$shape yMin])}]
                set pin_high [expr {max($pin_high, $y0 + [$shape yMax])}]
            }
        }
    }
    set reach [expr {round(9.99 * $dbu)}]
    set front [expr {$orient eq "R0" ? [list [expr {$x0 - $reach}] $pin_low $x0 $pin_high]
                                     : [list $x1 $pin_low [expr {$x1 + $reach}] $pin_high]}]
    lassign $front f0 g0 f1 g1
    if {$f0 < [$core xMin] || $f1 > [$core xMax] || [in_notch $front]} {
        lappend faults "[$macro getName] faces the outline"
    }
    foreach other $macros {
        lassign [box_of [$other getBBox]] o0 p0 o1 p1
        if {$other ne $macro && $o1 > $f0 && $o0 < $f1 && $p1 > $g0 && $p0 < $g1} {
            lappend faults "[$macro getName] has [$other getName] within 10 um of its pins"
        }
        if {$other ne $macro && $o1 > $x0 && $o0 < $x1 && $p1 > $y0 && $p0 < $y1} {
            lappend faults "[$macro getName] overlaps [$other getName]"
        }
    }
}
result [expr {[llength $macros] == 7 && ![llength $faults]}] macros \
    "[llength $macros] macros; [expr {[llength $faults] ? [join [lsort -unique $faults] {, }] : {R0 or MY, channels clear}}]"

# Routing layers
# Signals may use M1 to M7, as the layout scripts set them; the grid's pins are on M8 and M9.
set settings [read [open flow/common.tcl]]
set signal_range [expr {[regexp -- {set_routing_layers -signal (M\d+)-M(\d+)} $settings -> lowest top] ? $top : 0}]
set high_wires {}
foreach layer [dict keys $wired_layers] {
    if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > 7} {
        lappend high_wires $layer
    }
}
set supply_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                dict set supply_layers [[$shape getTechLayer] getName] 1
            }
        }
    }
}
result [expr {$signal_range >= 1 && $signal_range <= 7 && ![llength $high_wires]}] signal_layers \
    "scripts route signals up to M$signal_range, wires found above M7: [llength $high_wires]"
result [expr {[lsort [dict keys $supply_layers]] eq {M8 M9}}] supply_pins "on [lsort [dict keys $supply_layers]]"

# Scan
result [expr {$flops > 0 && $scan_flops == $flops && !$unplaced}] scan_flops \
    "$scan_flops of $flops flops are scan flops, $unplaced cells unplaced"

# Scan chains
# A chain runs from scan_in[i] through the SI pins and QN outputs of its flops to scan_out[i], with nothing but
# buffers and inverters between them. Fourteen chains are on clk and two on fabric_clk, balanced within their
# clock to one flop, and none ends on the first stage of a synchronizer. Before stitching, every flop's SI
# takes its own QN and no chain exists. The rule then reports itself as not checked, which is no pass.
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[loads_of [$output getNet]]
                }
            }
        } else {
            lappend loads [list pin $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads [list port $bterm]
        }
    }
    return $loads
}

# The clock port behind a flop, through the clock gates and clock buffers
proc clock_root {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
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
        set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return none
}

set self_fed 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set own_si [$inst findITerm SI]
    foreach load [loads_of [[$inst findITerm QN] getNet]] {
        if {[lindex $load 1] eq $own_si} {
            incr self_fed
            break
        }
    }
}
set chain_faults {}
set lengths {}
set on_chains 0
for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend chain_faults "no scan_in\[$chain\]"
        continue
    }
    set net [$port getNet]
    set clocks {}
    set length 0
    set last NULL
    while {$length <= $scan_flops} {
        set next {}
        set end ""
        foreach load [loads_of $net] {
            lassign $load kind object
            if {$kind eq "port" && [string match scan_out* [$object getName]]} {
                set end [$object getName]
            } elseif {$kind eq "pin" && [[$object getMTerm] getName] eq "SI" && [$object getInst] ne $last} {
                lappend next [$object getInst]
            }
        }
        if {[llength $next] != 1} {
            break
        }
        set last [lindex $next 0]
        incr length
        dict set clocks [clock_root $last] 1
        set net [[$last findITerm QN] getNet]
    }
    if {!$length} {
        continue
    }
    incr on_chains $length
    set domain [join [dict keys $clocks] +]
    dict lappend lengths $domain $length
    if {$end ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends at [expr {$end eq {} ? [$last getName] : $end}]"
    }
    if {[regexp {sync[^.]*\.stage1} [$last getName]]} {
        lappend chain_faults "chain $chain ends on [$last getName]"
    }
}
set chain_count [expr {[llength [concat {*}[dict values $lengths]]]}]
if {!$chain_count && $self_fed == $scan_flops && ![llength $chain_faults]} {
    puts "NOT CHECKED chains: not stitched yet, 0 of 16 chains, and all $scan_flops scan flops take their own QN on SI"
    set unchecked chains
} else {
    set unchecked {}
    foreach {domain expected} {clk 14 fabric_clk 2} {
        set found [expr {[dict exists $lengths $domain] ? [dict get $lengths $domain] : {}}]
        if {[llength $found] != $expected} {
            lappend chain_faults "[llength $found] chains on $domain, not $expected"
        } elseif {[tcl::mathfunc::max {*}$found] - [tcl::mathfunc::min {*}$found] > 1} {
            lappend chain_faults "chains on $domain from [tcl::mathfunc::min {*}$found] to [tcl::mathfunc::max {*}$found] flops"
        }
    }
    foreach domain [dict keys $lengths] {
        if {$domain ni {clk fabric_clk}} {
            lappend chain_faults "[llength [dict get $lengths $domain]] chains on $domain"
        }
    }
    if {$on_chains != $scan_flops} {
        lappend chain_faults "[expr {$scan_flops - $on_chains}] scan flops on no chain"
    }
    result [expr {![llength $chain_faults]}] chains \
        "$chain_count chains over $on_chains of $scan_flops scan flops; [join [lrange $chain_faults 0 9] {, }]"
}

if {$failures} {
    puts "FAIL $failures rules"
    exit 1
}
puts "PASS all rules[expr {[llength $unchecked] ? ", but not checked: $unchecked" : {}}]"
