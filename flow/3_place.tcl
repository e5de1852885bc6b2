# Placement: timing-driven global placement, port buffers, electrical and timing repair, legalization

source [file dirname [info script]]/common.tcl

read_db $results/2_floorplan.odb
read_sdc $::env(FUNC_SDC)
set_layers

# Notch corner
# Everything that setup sends to the interpolator turns east around the notch corner, through the band between the
# eastern coefficient macro and the notch floor and along the top rows of the south arm. The notch takes half of
# the router's cells at that corner, and the first layouts of the smaller outline overflowed there. Partial
# blockages hold global placement and its repair to half density over the band and over the corner of the south
# arm, so that the wires keep their tracks. They go before legalization, which would take them as full blockages
# over the taps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set notch {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == [[$block getDieArea] xMax]} {
        set notch $box
        break
    }
}
set margin [expr {[$core xMin] - [[$block getDieArea] xMin]}]
set core_notch_x [expr {[$notch xMin] - $margin}]
set core_notch_y [expr {[$notch yMin] - $margin}]
set east_plane_ram [[$block findInst u_coef_store.u_plane_ram_1.u_ram] getBBox]
set corner_reach [expr {round(12.0 * $dbu)}]
set corner_blockages {}
foreach box [list \
    [list [$east_plane_ram xMin] [$east_plane_ram yMax] $core_notch_x $core_notch_y] \
    [list $core_notch_x [expr {$core_notch_y - $corner_reach}] [expr {$core_notch_x + $corner_reach}] $core_notch_y]] {
    set blockage [odb::dbBlockage_create $block {*}$box]
    $blockage setMaxDensity 50
    lappend corner_blockages $blockage
}

# Admission registers
# cov_data reaches cov_ready through comparators of its tag and triangle fields with residency's admission
# registers, within a budget of about 150 ps at SS. Drawn by their other loads, those registers pulled the
# comparators 54 um west of the coverage pins, and one layout missed that path by 16 ps, while a register path
# through the same comparators has some 300 ps to spare. The registers are held in rows beside the coverage pins
# during global placement, so that the comparators land there too, and are legalized with the rest.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set pin_box [[lindex [[$block findBTerm cov_ready] getBPins] 0] getBBox]
set admission {}
foreach inst [$block getInsts] {
    if {[string match {u_residency.admit_*} [$inst getName]]} {
        lappend admission $inst
    }
}
set column 0
set row 1
set start_x [expr {[$pin_box xMin] - round(6.0 * $dbu)}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $admission] {
    set width [[$inst getMaster] getWidth]
    if {$column + $width > round(12.0 * $dbu)} {
        set column 0
        incr row 2
    }
    set x [expr {($start_x + $column) / $site_width * $site_width}]
    $inst setLocation $x [expr {[$core yMin] + $row * $row_height}]
    $inst setPlacementStatus FIRM
    incr column $width
}
puts "admission registers held beside the coverage pins: [llength $admission]"

# Global placement
# 0.68 leaves the taps and the repair room to spread into at the starting utilization of 61%.
global_placement -timing_driven -density 0.68
foreach inst $admission {
    $inst setPlacementStatus PLACED
}

# Port buffers and electrical repair
# scan_en is held by case analysis in both modes, so the port buffers and the repair would leave it alone with
# its thousands of loads. The case is lifted for these two steps.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports
repair_design
set_case_analysis 0 [get_ports scan_en]

# Port nets
# Timing repair takes out buffers that it finds idle, and in the smaller outline it took out the port buffer of
# cov_valid, which sign-off wants between every port and the logic. The nets between the interface ports and their
# buffers are therefore kept from repair. The buffers can still be sized, and the clock and scan ports, which the
# tree and the stitching rewire, stay free.
foreach port [get_ports {param_* cov_* frag_* rst_n fabric_rst_n}] {
    set_dont_touch [get_nets -of_objects $port]
}

# Timing repair
# Synthesis sized the cells without wires. Placed, its worst paths ran through cells too weak for their
# wires (an INVx1 on 18 fF, an AND3x1 on 14 fF at 180 ps of slew), which sizing and buffering mend in place.
repair_timing -setup

# Spare cells, before the clock tree, legalized with the rest and fixed after
foreach blockage $corner_blockages {
    odb::dbBlockage_destroy $blockage
}
source [file dirname [info script]]/spares.tcl

# Legalization
detailed_placement
fix_spares
optimize_mirroring
check_placement -verbose

# Supplies
# Cells that the repair added must reach the grid like the rest.
global_connect
set floating {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $floating]} {
    error "[llength $floating] supply pins without a net, such as [join [lrange $floating 0 4] {, }]"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Constraint check
# Every endpoint must be timed in the functional mode. The report step checks the shift mode alike.
with_output_to_variable unchecked { check_setup -verbose }
if {[string trim $unchecked] ne ""} {
    puts $unchecked
    error "the functional constraints leave gaps"
}

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog -remove_cells {TAPCELL*} $results/3_place.v
