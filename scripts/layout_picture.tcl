# Picture of a layout for the README (PNG or JPEG by its name), run as openroad -no_splash -exit scripts/layout_picture.tcl
# (QT_QPA_PLATFORM=offscreen) with PICTURE_DEF and PICTURE_PNG in the environment. With PICTURE_HIGHLIGHT, a pattern
# of instance names, the picture shows only the area around those instances, with them highlighted.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
    read_lef $lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(PICTURE_DEF)

# The supply straps would hide the cells.
set options [list -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false}]

if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[string match $::env(PICTURE_HIGHLIGHT) [$inst getName]]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![llength $boxes]} {
        error "no instance matches $::env(PICTURE_HIGHLIGHT)"
    }
    set margin [expr {12 * $dbu}]
    set x0 [expr {([tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $margin) / double($dbu)}]
    set y0 [expr {([tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $margin) / double($dbu)}]
    set x1 [expr {([tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $margin) / double($dbu)}]
    set y1 [expr {([tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $margin) / double($dbu)}]
    foreach inst [$block getInsts] {
        if {[string match $::env(PICTURE_HIGHLIGHT) [$inst getName]]} {
            gui::highlight_inst [$inst getName] 0
        }
    }
    puts "[llength $boxes] instances highlighted in [format {%.1f %.1f %.1f %.1f} $x0 $y0 $x1 $y1] um"
    # Wires would hide the cells at this scale.
    lappend options -display_option {{Nets/Signal} false} -display_option {{Nets/Clock} false}
    # PICTURE_RESOLUTION, in um a pixel, serves a pattern that spreads over the whole die.
    set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.03}]
    save_image -area [list $x0 $y0 $x1 $y1] -resolution $resolution {*}$options $::env(PICTURE_PNG)
} else {
    save_image -resolution 0.25 {*}$options $::env(PICTURE_PNG)
}
