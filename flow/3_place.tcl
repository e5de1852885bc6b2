# Placement: timing-driven global placement, port buffers, electrical and timing repair, legalization

source [file dirname [info script]]/common.tcl

read_db $results/2_floorplan.odb
read_sdc $::env(FUNC_SDC)
set_layers

# Global placement
# 0.62 leaves the taps and the repair room to spread into at the starting utilization of 54%.
global_placement -timing_driven -density 0.62

# Port buffers and electrical repair
# scan_en is held by case analysis in both modes, so the port buffers and the repair would leave it alone with
# its thousands of loads. The case is lifted for these two steps.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports
repair_design
set_case_analysis 0 [get_ports scan_en]

# Timing repair
# Synthesis sized the cells without wires. Placed, its worst paths ran through cells too weak for their
# wires (an INVx1 on 18 fF, an AND3x1 on 14 fF at 180 ps of slew), which sizing and buffering mend in place.
repair_timing -setup

# Spare cells, before the clock tree, legalized with the rest and fixed after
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
