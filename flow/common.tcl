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
