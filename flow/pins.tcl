# Pin placement
# Release 1.0 placed its pins by edge region: the parameter stream, its clock and reset on the west edge between the
# triangle store and the vertex banks; scan on the south edge between the triangle store and the coefficient
# macros; the core clock and reset at the notch line; coverage on the south edge east of them; the fragment output
# on the east edge below the notch. Releases 1.1 and 2.0 kept those pins as they were.
#
# Release 3.0's smaller outline moves the vertex banks, the coefficient macros, the notch and the east edge, so each
# pin is placed again from release 1.0's abstract (views/attr_interp.lef): same name, edge, layer and shape, and
# the same order along its edge. Each group's position along its stretch maps linearly from release 1.0's stretch
# to the new one, whose ends are the macro edges or outline lines that bound the group:
#
#   param_*, fabric_clk, fabric_rst_n   west   top of the triangle store to the foot of the vertex banks
#   scan_*                              south  east edge of the triangle store to the west coefficient macro
#   clk, rst_n                          south  moved with the notch line, at the same distance east of it
#   cov_*                               south  notch line to the east edge
#   frag_*                              east   south edge to the notch floor
#
# A pin then goes to the nearest routing track, and a pin closer than two tracks to the one before it moves on
# along its edge, so that no two pins come closer than release 1.0's did and the order stays.

proc release_pins {lef} {
    set pins {}
    set size {}
    set file [open $lef]
    set name ""
    set layer ""
    set use ""
    set direction ""
    while {[gets $file line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            SIZE { if {$size eq ""} { set size [list [lindex $words 1] [lindex $words 3]] } }
            PIN { set name [lindex $words 1]; set layer ""; set use "" }
            USE { set use [lindex $words 1] }
            LAYER { set layer [lindex $words 1] }
            RECT {
                if {$name ne "" && $use eq "SIGNAL"} {
                    lappend pins [list $name $layer {*}[lrange $words 1 4]]
                }
            }
            END { if {[lindex $words 1] eq $name} { set name "" } }
        }
    }
    close $file
    return [list $size $pins]
}

# Release 1.0's macro edges and notch, as its floorplan placed them in the 246.456 x 189.54 um box
set release_lef [file join [file dirname [info script]] .. views attr_interp.lef]
lassign [release_pins $release_lef] release_size release_pin_list
lassign $release_size release_width release_height
if {$release_width != 246.456 || $release_height != 189.54} {
    error "release 1.0's abstract has a box of $release_width x $release_height um, not 246.456 x 189.54"
}
set release_notch_x 123.228
set release_notch_y 94.77
set release_triangle_top 43.104
set release_triangle_east 17.8
set release_bank_foot 146.448
set release_plane_west 78.678

# The same lines in this floorplan, from the macros that flow/macros.tcl placed
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set triangle_top [edge_of $triangle_ram yMax]
set triangle_east [edge_of $triangle_ram xMax]
set bank_foot [edge_of [find_macro fakeram_256x64 "u_vertex_store*u_bank_0*"] yMin]
set plane_west [edge_of $west_plane_ram xMin]

# Linear map from the stretch {a b} of release 1.0 to the stretch {c d} of this floorplan
proc map_stretch {value from to} {
    lassign $from a b
    lassign $to c d
    expr {$c + ($value - $a) * ($d - $c) / ($b - $a)}
}

# Tracks of the pin layers: M4 runs east to west and M5 north to south, both 0.048 um apart from 0.012 um.
set track_offset 0.012
set track_pitch 0.048
set min_tracks 2

set edges {west {} south {} east {}}
foreach pin $release_pin_list {
    lassign $pin name layer x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2.0}]
    set y [expr {($y1 + $y2) / 2.0}]
    switch -glob -- $name {
        param_* - fabric_clk - fabric_rst_n {
            set edge west
            set along [map_stretch $y [list $release_triangle_top $release_bank_foot] [list $triangle_top $bank_foot]]
        }
        scan_* {
            set edge south
            set along [map_stretch $x [list $release_triangle_east $release_plane_west] [list $triangle_east $plane_west]]
        }
        clk - rst_n {
            set edge south
            set along [expr {$x - $release_notch_x + $notch_x}]
        }
        cov_* {
            set edge south
            set along [map_stretch $x [list $release_notch_x $release_width] [list $notch_x $width]]
        }
        frag_* {
            set edge east
            set along [map_stretch $y [list 0 $release_notch_y] [list 0 $notch_y]]
        }
        default { error "pin $name has no edge in the pin plan" }
    }
    set track [expr {round(($along - $track_offset) / $track_pitch)}]
    dict lappend edges $edge [list $track $name $layer [expr {$x2 - $x1}] [expr {$y2 - $y1}] \
                                   [expr {$edge eq "west" || $edge eq "east" ? $y : $x}]]
}

set placed 0
foreach {edge pins} $edges {
    # Release 1.0's order along the edge, kept by pushing a pin on where it would come too close
    set pins [lsort -real -index 5 $pins]
    set last ""
    foreach pin $pins {
        lassign $pin track name layer pin_width pin_height
        if {$last ne "" && $track < $last + $min_tracks} {
            set track [expr {$last + $min_tracks}]
        }
        set last $track
        set along [expr {$track_offset + $track * $track_pitch}]
        switch $edge {
            west { set location [list [expr {$pin_width / 2.0}] $along] }
            east { set location [list [expr {$width - $pin_width / 2.0}] $along] }
            south { set location [list $along [expr {$pin_height / 2.0}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size [list $pin_width $pin_height]
        incr placed
    }
    # Each stretch must still hold its pins
    set first [lindex $pins 0 1]
    puts [format "pins: %-5s %3d pins, %s first" $edge [llength $pins] $first]
}

# Every pin must end inside its stretch
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set name [$bterm getName]
    switch -glob -- $name {
        param_* - fabric_clk - fabric_rst_n { set inside [expr {$y > $triangle_top && $y < $bank_foot}] }
        scan_* { set inside [expr {$x > $triangle_east && $x < $plane_west}] }
        clk - rst_n { set inside [expr {$x > $notch_x && $x < $notch_x + 5}] }
        cov_* { set inside [expr {$x > $notch_x && $x < $width}] }
        frag_* { set inside [expr {$y > 0 && $y < $notch_y}] }
    }
    if {!$inside} {
        error "pin $name at ($x, $y) lies outside its stretch"
    }
}

set ports [llength [get_ports *]]
set supplies 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} { incr supplies }
}
if {$placed != $ports - $supplies} {
    error "release 1.0's abstract places $placed signal pins, and the netlist has [expr {$ports - $supplies}]"
}
puts "pins: $placed signal pins placed again from release 1.0's abstract"
