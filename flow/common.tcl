# Libraries, layers and wire values shared by every layout stage

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

# Slow corner, SS 0.63 V 100 C, in every flavor that the layout may take
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT RVT} {
    foreach group {INVBUF_*_SS_nldm_220122.lib.gz SIMPLE_*_SS_nldm_211120.lib.gz AO_*_SS_nldm_211120.lib.gz
                   OA_*_SS_nldm_211120.lib.gz SEQ_*_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[string map [list * $vt] $group]
    }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                    $platform/lef/fakeram_256x64.lef \
                    $platform/lef/fakeram_256x128.lef]

# Cells that no repair may add
# RVT waits for recovery after routing. Flops and latches stay LVT, and the flops without a scan twin stay out.
set_dont_use [concat [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7*}] \
                     [get_lib_cells {*_ASAP7_75t_R}] \
                     [get_lib_cells {*DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL}] \
                     [get_lib_cells {ICG*_ASAP7_75t_SL}] \
                     [get_lib_cells {DFFHQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*}]]

# Layers
# Signals stay on M2 to M7, so the chip's grid owns M8 and M9 above the block.
proc set_layers {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
    source $::platform/setRC.tcl
}

# Utilization of the L core
# Cells and macros over the core less its notch, which the bounding box of the core still counts. Taps and
# endcaps are left out.
proc l_core_utilization {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set margin [expr {[$core xMin] - [$die xMin]}]
    set notch_area 0.0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
            set notch_area [expr {double([$core xMax] - [$box xMin] + $margin) * ([$core yMax] - [$box yMin] + $margin)}]
        }
    }
    set core_area [expr {(double([$core dx]) * [$core dy] - $notch_area) / $dbu / $dbu}]
    format "cells %.1f um2, macros %.1f um2, L core %.1f um2, utilization %.1f%%" \
        $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]
}
