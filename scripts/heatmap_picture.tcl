# Placement density or routing congestion of a placed DEF (HEATMAP_DEF) as a picture (HEATMAP_PNG), run as
# openroad -gui -no_splash -exit with QT_QPA_PLATFORM=offscreen. HEATMAP is density or congestion; the congestion
# map comes from OpenROAD's own global route of the DEF, on the layers and adjustment of the layout scripts.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
    read_lef $lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(HEATMAP_DEF)

set options [list -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
                  -display_option {{Nets/Signal} false} -display_option {{Nets/Clock} false}]
switch $::env(HEATMAP) {
    density {
        gui::set_heatmap Placement GridX 5
        gui::set_heatmap Placement GridY 5
        gui::set_display_controls "Heat Maps/Placement Density" visible true
        gui::set_heatmap Placement rebuild
    }
    congestion {
        source $platform/openRoad/make_tracks.tcl
        set_routing_layers -signal M2-M7 -clock M4-M7
        set_global_routing_layer_adjustment M2-M7 0.25
        global_route -allow_congestion
        gui::set_display_controls "Heat Maps/Routing Congestion" visible true
        gui::set_heatmap Routing rebuild
    }
    default { error "HEATMAP must be density or congestion" }
}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }] \
    -resolution 0.25 {*}$options $::env(HEATMAP_PNG)
