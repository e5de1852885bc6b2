# Pin placement
# Release 1.0 placed its pins by edge region: the parameter stream, its clock and reset on the west edge between the
# triangle store and the vertex banks; scan on the south edge between the triangle store and the coefficient
# macros; the core clock and reset at the notch line; coverage on the south edge east of them; the fragment output
# on the east edge below the notch. Every later release keeps those pins as they are, so each signal pin goes
# where release 1.0's abstract (views/attr_interp.lef) has it: same layer, same shape, same place.
proc release_pins {lef} {
    set pins {}
    set file [open $lef]
    set name ""
    set layer ""
    while {[gets $file line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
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
    return $pins
}

set release_lef [file join [file dirname [info script]] .. views attr_interp.lef]
set placed 0
foreach pin [release_pins $release_lef] {
    lassign $pin name layer x1 y1 x2 y2
    place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
        -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    incr placed
}
set ports [llength [get_ports *]]
set supplies 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} { incr supplies }
}
if {$placed != $ports - $supplies} {
    error "release 1.0's abstract places $placed signal pins, and the netlist has [expr {$ports - $supplies}]"
}
puts "pins: $placed signal pins at release 1.0's positions"
