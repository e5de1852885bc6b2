# Macro placement
# Every fakeram has its pins on its west edge, so R0 faces them west and MY east. Positions follow from the
# core outline and from the macros' own sizes. x is kept on the site grid and y on the M4 track pitch, so that
# rows cut cleanly and every macro pin sits on an M4 track. Each rounding goes inward.

proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc edge_of {inst side} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    expr {double([$box $side]) / $dbu}
}

proc snap {value step direction} {
    set steps [expr {$value / $step + ($direction eq "ceil" ? -1e-6 : 1e-6)}]
    expr {round(1000 * [tcl::mathfunc::$direction $steps] * $step) / 1000.0}
}

proc place_fakeram {inst x y orientation} {
    set x [snap $x $::site_width ceil]
    set y [snap $y $::m4_pitch ceil]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

set m4_pitch 0.048
set channel 10.0

# Vertex banks
# Two mirrored pairs along the north edge of the west arm. In each pair the western bank faces east and the
# eastern bank faces west, so both share one channel for pins and hold buffers. The pairs stand back to back.
# Each fakeram's M4 obstruction covers the whole macro and counts as wide metal, which needs 0.072 um to
# other M4. Two banks that touch, or stand one rounding step apart, break that rule, so the second pair
# starts that far east of the first, rounded up to the next site.
set back_gap 0.072
set x $margin
set channels {}
foreach pair {{0 1} {2 3}} {
    lassign $pair west east
    set west_bank [find_macro fakeram_256x64 "u_vertex_store*u_bank_${west}*"]
    set east_bank [find_macro fakeram_256x64 "u_vertex_store*u_bank_${east}*"]
    lassign [macro_size $west_bank] bank_width bank_height
    set y [snap [expr {$core_top - $bank_height}] $m4_pitch floor]
    place_fakeram $west_bank $x $y MY
    set x [expr {[edge_of $west_bank xMax] + $channel}]
    place_fakeram $east_bank $x $y R0
    lappend channels [list [edge_of $west_bank xMax] $y [edge_of $east_bank xMin] $core_top]
    set x [expr {[edge_of $east_bank xMax] + $back_gap}]
}

# Triangle store
# On the west edge in the southwest corner, below the parameter pins, facing the setup logic.
set triangle_ram [find_macro fakeram_256x64 "u_vertex_store*u_triangle_ram*"]
place_fakeram $triangle_ram $margin $margin MY

# Coefficient store
# Upright against the south edge, both facing east. The eastern macro ends at the notch line, and the
# western one stands a channel further west, so its planes cross over the eastern macro on M5 to M7.
set east_plane_ram [find_macro fakeram_256x128 "u_coef_store*u_plane_ram_1*"]
set west_plane_ram [find_macro fakeram_256x128 "u_coef_store*u_plane_ram_0*"]
lassign [macro_size $east_plane_ram] plane_width plane_height
place_fakeram $east_plane_ram [snap [expr {$core_notch_x - $plane_width}] $site_width floor] $margin MY
set x [snap [expr {[edge_of $east_plane_ram xMin] - $channel - $plane_width}] $site_width floor]
place_fakeram $west_plane_ram $x $margin MY
lappend channels [list [edge_of $west_plane_ram xMax] $margin [edge_of $east_plane_ram xMin] \
                       [edge_of $east_plane_ram yMax]]

# Channels
# Soft blockages keep global placement out of the channels, which detailed placement and repair still use
# for buffers at the macro pins.
foreach box $channels {
    set blockage [odb::dbBlockage_create [ord::get_db_block] {*}[lmap value $box { expr {round($value * $dbu)} }]]
    $blockage setSoft
}
