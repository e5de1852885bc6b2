# Spare cells for a metal-only change
# Groups of combinational cells on a lattice over the L's standard-cell area (doc/floorplan.rst, "Spare cells").
# Each group holds the cells that release 1.1's change needed near the packet parser, and NAND2, NOR2, two sizes of
# inverter and buffer beside them. Every input of a group is tied low through the group's own tie cell, the
# outputs are left open, and the cells are kept from repair and fixed once legal. Cells are named
# spare_<column>_<row>_<n> and their tie spare_<column>_<row>_tie, with the tie net spare_<column>_<row>_low.
#
# SPARE_GROUPS limits the groups to that many, the first ones along the lattice; unset, every lattice point in the
# standard-cell area gets a group.

set spare_mix {
    AO32x1 AO32x1 AO32x1 AO32x1 AO32x1 AO32x1 AO221x1 AO21x1 AND4x1 OR4x1 OR2x2 XOR2x2 INVx1
    NAND2x1 NOR2x1 INVx1 INVx2 BUFx2 BUFx4
}
set spare_flavor R
set spare_pitch_x 24.0
set spare_pitch_y 24.0
set spare_offset_x 12.0
set spare_offset_y 12.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Standard-cell area: the rows, without the macros' halos and the notch
proc in_rows {block x y} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            return 1
        }
    }
    return 0
}

# A lattice point counts if the whole group's footprint, 4 x 3 um around it, lies in rows.
proc group_fits {block x y dbu} {
    foreach dx {-2.0 0.0 2.0} {
        foreach dy {-1.5 0.0 1.5} {
            if {![in_rows $block [expr {$x + round($dx * $dbu)}] [expr {$y + round($dy * $dbu)}]]} {
                return 0
            }
        }
    }
    return 1
}

# A lattice point on a macro or its halo takes the nearest place within spare_reach um where the group fits, so
# that the rows beside a macro keep their share; a point with none in reach, such as one deep in the notch, gets
# no group.
set spare_reach 12.0
proc nearest_fit {block x y dbu reach} {
    if {[group_fits $block $x $y $dbu]} {
        return [list $x $y]
    }
    set step [expr {round(1.0 * $dbu)}]
    set limit [expr {round($reach * $dbu)}]
    for {set radius $step} {$radius <= $limit} {incr radius $step} {
        set best {}
        for {set dx -$radius} {$dx <= $radius} {incr dx $step} {
            foreach dy [list -$radius $radius] {
                set candidates [list [list [expr {$x + $dx}] [expr {$y + $dy}]] \
                                     [list [expr {$x + $dy}] [expr {$y + $dx}]]]
                foreach candidate $candidates {
                    if {[group_fits $block {*}$candidate $dbu]} {
                        set distance [expr {abs([lindex $candidate 0] - $x) + abs([lindex $candidate 1] - $y)}]
                        if {$best eq {} || $distance < [lindex $best 0]} {
                            set best [list $distance {*}$candidate]
                        }
                    }
                }
            }
        }
        if {$best ne {}} {
            return [lrange $best 1 2]
        }
    }
    return {}
}

set core [$block getCoreArea]
set limit [expr {[info exists ::env(SPARE_GROUPS)] && $::env(SPARE_GROUPS) ne "" ? $::env(SPARE_GROUPS) : -1}]
set groups 0
set cells 0
set skipped 0
set moved 0
set tie_master [$db findMaster TIELOx1_ASAP7_75t_$spare_flavor]
for {set column 0} {$spare_offset_x + $column * $spare_pitch_x < [$core xMax] / double($dbu)} {incr column} {
    for {set row 0} {$spare_offset_y + $row * $spare_pitch_y < [$core yMax] / double($dbu)} {incr row} {
        if {$limit >= 0 && $groups >= $limit} {
            break
        }
        set x [expr {round(($spare_offset_x + $column * $spare_pitch_x) * $dbu)}]
        set y [expr {round(($spare_offset_y + $row * $spare_pitch_y) * $dbu)}]
        set place [nearest_fit $block $x $y $dbu $spare_reach]
        if {$place eq {}} {
            incr skipped
            continue
        }
        if {$place ne [list $x $y]} {
            incr moved
        }
        lassign $place x y
        set name [format "spare_%02d_%02d" $column $row]
        set tie [odb::dbInst_create $block $tie_master ${name}_tie]
        set low [odb::dbNet_create $block ${name}_low]
        [$tie findITerm L] connect $low
        set members [list $tie]
        set index 0
        foreach cell $spare_mix {
            set master [$db findMaster ${cell}_ASAP7_75t_$spare_flavor]
            if {$master eq "NULL"} {
                error "no cell ${cell}_ASAP7_75t_$spare_flavor"
            }
            set inst [odb::dbInst_create $block $master ${name}_$index]
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                    [$inst findITerm [$mterm getName]] connect $low
                }
            }
            lappend members $inst
            incr index
        }
        # Three rows of cells around the lattice point; the legalizer takes them to the nearest free sites.
        set row_height [[lindex [$block getRows] 0] getSite]
        set height [$row_height getHeight]
        set position 0
        foreach inst $members {
            set line [expr {$position % 3}]
            set step [expr {$position / 3}]
            $inst setLocation [expr {$x - round(2.0 * $dbu) + $step * round(0.6 * $dbu)}] \
                [expr {$y + ($line - 1) * $height}]
            $inst setPlacementStatus PLACED
            incr position
        }
        set_dont_touch [get_cells [lmap inst $members { $inst getName }]]
        set_dont_touch [get_nets ${name}_low]
        incr groups
        incr cells [llength $spare_mix]
    }
}
puts "spares: $groups groups of [llength $spare_mix] cells ($cells cells and $groups tie cells),\
    $moved moved off a macro or its halo, $skipped lattice points with no rows in reach"

# Once legal, the spares stay where they are.
proc fix_spares {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            $inst setPlacementStatus FIRM
        }
    }
}
