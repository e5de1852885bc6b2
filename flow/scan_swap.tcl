# Scan flop swap
# Each flop becomes its scan twin under the same name, with SE on scan_en. SI takes the flop's own QN
# until the chains are stitched by location after global placement, which only moves SI.

set scan_twins {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    DFFLQNx1_ASAP7_75t_L SDFLx1_ASAP7_75t_L
    DFFLQNx2_ASAP7_75t_L SDFLx2_ASAP7_75t_L
    DFFLQNx3_ASAP7_75t_L SDFLx3_ASAP7_75t_L
}

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set refused {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(DFF|DHL|DLL)} $name]} {
        continue
    }
    if {![dict exists $scan_twins $name]} {
        lappend refused "[$inst getName] ($name)"
        continue
    }
    set twin [$db findMaster [dict get $scan_twins $name]]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}
if {[llength $refused]} {
    error "flops without a scan twin: [join [lrange $refused 0 9] {, }]"
}
puts "scan swap: $swapped flops"
