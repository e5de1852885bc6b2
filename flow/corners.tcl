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
