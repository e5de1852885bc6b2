# Placed density of the L core, its two arms and the band above the coefficient macros, read from a DEF
# (REGION_DEF) in OpenROAD: cell area over row area inside each region, and the densest 10 x 10 um window.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
    read_lef $lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(REGION_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Notch corner, from the hard placement blockage in the northeast corner, and macros
set notch_x ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set notch_x [$box xMin]
        set notch_y [$box yMin]
    }
}
if {$notch_x eq ""} {
    error "the layout has no notch blockage"
}
set margin [expr {[$core xMin] - [$die xMin]}]
set planes {}
foreach inst [$block getInsts] {
    if {[string match *u_plane_ram_* [$inst getName]] && [[$inst getMaster] isBlock]} {
        lappend planes [$inst getBBox]
    }
}
if {[llength $planes] != 2} {
    error "expected two coefficient macros, found [llength $planes]"
}
set plane_west [tcl::mathfunc::min {*}[lmap box $planes {$box xMin}]]
set plane_top [tcl::mathfunc::max {*}[lmap box $planes {$box yMax}]]

# Regions as {xMin yMin xMax yMax} in database units
set regions [dict create \
    l_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \
    west_arm [list [$core xMin] [$core yMin] [expr {$notch_x - $margin}] [$core yMax]] \
    south_arm [list [expr {$notch_x - $margin}] [$core yMin] [$core xMax] [expr {$notch_y - $margin}]] \
    band [list $plane_west $plane_top [expr {$notch_x - $margin}] [expr {$notch_y - $margin}]]]

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
    expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}
}

set row_boxes [lmap row [$block getRows] {
    set box [$row getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set cell_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    set box [$inst getBBox]
    lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Window grid for the densest window
set window [expr {10 * $dbu}]
set grid_cells [dict create]
set grid_rows [dict create]
foreach kind {cells rows} boxes [list $cell_boxes $row_boxes] {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        for {set i [expr {$x0 / $window}]} {$i <= ($x1 - 1) / $window} {incr i} {
            for {set j [expr {$y0 / $window}]} {$j <= ($y1 - 1) / $window} {incr j} {
                set cell_box [list [expr {$i * $window}] [expr {$j * $window}] [expr {($i + 1) * $window}] [expr {($j + 1) * $window}]]
                set sum [expr {[dict exists [set grid_$kind] "$i,$j"] ? [dict get [set grid_$kind] "$i,$j"] : 0.0}]
                dict set grid_$kind "$i,$j" [expr {$sum + [overlap $box $cell_box]}]
            }
        }
    }
}

puts [format "%-10s %10s %10s %8s %12s" region "rows um2" "cells um2" density "densest 10um"]
dict for {name region} $regions {
    set row_area 0.0
    foreach box $row_boxes {
        set row_area [expr {$row_area + [overlap $box $region]}]
    }
    set cell_area 0.0
    foreach box $cell_boxes {
        set cell_area [expr {$cell_area + [overlap $box $region]}]
    }
    set densest 0.0
    dict for {key rows} $grid_rows {
        lassign [split $key ,] i j
        set centre [list [expr {($i * $window + $window / 2)}] [expr {($j * $window + $window / 2)}]]
        lassign $region x0 y0 x1 y1
        lassign $centre cx cy
        if {$cx < $x0 || $cx > $x1 || $cy < $y0 || $cy > $y1 || $rows < 0.5 * $window * $window} {
            continue
        }
        set cells [expr {[dict exists $grid_cells $key] ? [dict get $grid_cells $key] : 0.0}]
        set densest [expr {max($densest, $cells / $rows)}]
    }
    if {$row_area <= 0} {
        error "region $name holds no rows"
    }
    set densest_text [expr {$densest > 0 ? [format "%.1f%%" [expr {100 * $densest}]] : "-"}]
    puts [format "%-10s %10.1f %10.1f %7.1f%% %12s" $name [expr {$row_area / $dbu / $dbu}] \
        [expr {$cell_area / $dbu / $dbu}] [expr {100 * $cell_area / $row_area}] $densest_text]
}
lassign [dict get $regions band] x0 y0 x1 y1
puts [format "band from (%.3f, %.3f) to (%.3f, %.3f) um, %.3f um tall" [expr {double($x0) / $dbu}] \
    [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
