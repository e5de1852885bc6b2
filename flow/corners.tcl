# Slow and fast scenes for the stages after placement, sourced after common.tcl
# Setup is timed at SS (0.63 V, 100 C) and hold at both SS and FF (0.77 V, 0 C). The fakerams have one view,
# which serves both scenes.

set slow_libs {}
set fast_libs {}
foreach vt {LVT SLVT RVT} {
    foreach group {INVBUF_*_@_nldm_220122.lib.gz SIMPLE_*_@_nldm_211120.lib.gz AO_*_@_nldm_211120.lib.gz
                   OA_*_@_nldm_211120.lib.gz SEQ_*_@_nldm_220123.lib} {
        lappend slow_libs $lib_dir/asap7sc7p5t_[string map [list * $vt @ SS] $group]
        lappend fast_libs $lib_dir/asap7sc7p5t_[string map [list * $vt @ FF] $group]
    }
}
set macro_libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib]

# The cells that common.tcl keeps from repair are kept in the fast libraries too.
set held [lsort -unique [lmap cell [get_lib_cells *] {
    expr {[get_property $cell dont_use] ? [get_name $cell] : [continue]}
}]]
foreach lib $fast_libs {
    read_liberty $lib
}
set_dont_use [get_lib_cells [lmap name $held { string cat */ $name }]]

define_scene slow -liberty [concat $slow_libs $macro_libs]
define_scene fast -liberty [concat $fast_libs $macro_libs]
set_scene slow

# Output budgets
# At an output's capture edge, sign-off's timer counts from the reference register's clock arrival on the
# check's own side (late in setup, early in hold), as it does at the launch edge. This timer takes the other
# side there, with no reconvergence credit, so it read cov_data to cov_ready 40 ps worse than sign-off at SS.
# Output delays against a reference pin are therefore recorded as the constraints set them, and
# align_output_budgets moves each by the pin's spread between early and late arrival once parasitics are in
# place. Setup takes the slow scene's spread and hold the fast scene's, so the fast scene reads output setup
# optimistic and the slow scene reads output hold pessimistic, each by the difference of the two spreads.
set output_budgets {}
rename set_output_delay set_output_delay_as_read

proc set_output_delay {args} {
    if {"-reference_pin" in $args} {
        dict set ::output_budgets [lreplace $args end-1 end-1] $args
    }
    set_output_delay_as_read {*}$args
}

proc clock_spread {clock pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin] in scene $scene: $text"
    }
    expr {$late - $early}
}

proc align_output_budgets {} {
    dict for {key budget} $::output_budgets {
        set clock [lindex $budget [expr {[lsearch -exact $budget -clock] + 1}]]
        set pin [lindex $budget [expr {[lsearch -exact $budget -reference_pin] + 1}]]
        if {"-max" in $budget} {
            set spread [expr {-[clock_spread $clock $pin slow]}]
        } elseif {"-min" in $budget} {
            set spread [clock_spread $clock $pin fast]
        } else {
            error "output budget without -max or -min: $budget"
        }
        set delay [expr {[lindex $budget end-1] + $spread}]
        puts [format "output budget %s %s against %s: %.1f ps, moved %+.1f ps" $clock \
            [lsearch -inline -regexp $budget {^-m(ax|in)$}] [get_full_name $pin] $delay $spread]
        set_output_delay_as_read {*}[lreplace $budget end-1 end-1 $delay]
    }
}
