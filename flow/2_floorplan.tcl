# Floorplan: L outline, macros, pins, taps, scan flops and power grid

source [file dirname [info script]]/common.tcl

foreach lef [concat [list $tech_lef] $cell_lefs] {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc $::env(FUNC_SDC)

# Outline
# The bounding box is derived in the floorplan document: from release 3.0 on, the largest 1.3:1 box with an even
# number of rows and of sites within the chip's cap of 42,042 um2 (666 rows and 4,328 sites). The northeast
# quarter belongs to the shader core's tile color buffer, so die and core are an L around it.
set width 233.712
set height 179.82
set site_width 0.054
set row_height 0.27
set margin 1.08
set notch_x [expr {round($width / 2 / $site_width) * $site_width}]
set notch_y [expr {round($height / 2 / $row_height) * $row_height}]
set core_notch_x [expr {$notch_x - $margin}]
set core_notch_y [expr {$notch_y - $margin}]
set core_right [expr {$width - $margin}]
set core_top [expr {$height - $margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height] \
    -core_area [list $margin $margin $core_right $margin $core_right $core_notch_y \
                     $core_notch_x $core_notch_y $core_notch_x $core_top $margin $core_top]
source $platform/openRoad/make_tracks.tcl
set_layers

# Scan flops
source [file dirname [info script]]/scan_swap.tcl

# Notch keep-out
# Nothing of ours may enter the tile color buffer: no cells, no wires on any layer and no grid. The polygon
# die may already carry these shapes, so only the missing ones are added.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set notch [lmap value [list $notch_x $notch_y $width $height] { expr {round($value * $dbu)} }]
set covered {}
foreach shape [$block getBlockages] {
    set box [$shape getBBox]
    if {![$shape isSoft]} {
        lappend covered placement:[$box xMin],[$box yMin],[$box xMax],[$box yMax]
    }
}
foreach shape [$block getObstructions] {
    set box [$shape getBBox]
    lappend covered [[$box getTechLayer] getName]:[$box xMin],[$box yMin],[$box xMax],[$box yMax]
}
if {"placement:[join $notch ,]" ni $covered} {
    odb::dbBlockage_create $block {*}$notch
}
foreach layer [$tech getLayers] {
    if {"[$layer getName]:[join $notch ,]" ni $covered} {
        odb::dbObstruction_create $block $layer {*}$notch
    }
}

source [file dirname [info script]]/macros.tcl
source [file dirname [info script]]/pins.tcl

# Taps
# Rows stop 2.16 um beside and 1.08 um above and below every macro to leave room for the M4 pin access. The
# channels between macros keep their rows for hold buffers.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2.16 \
    -halo_width_y 1.08

# Tie cells
insert_tiecells TIELOx1_ASAP7_75t_L/L -prefix TIE_ZERO_
insert_tiecells TIEHIx1_ASAP7_75t_L/H -prefix TIE_ONE_

source [file dirname [info script]]/pdn.tcl
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def

# Utilization before placement, with the scan flops but without port buffers and repair
set summary [open $reports/2_floorplan.utilization.txt w]
puts $summary [l_core_utilization]
close $summary
