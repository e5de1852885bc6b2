# Power estimate of a saved stage on the workload, before sign-off can judge it
# The typical libraries, the stage's database with its wires estimated (POWER_WIRES placement or
# global_routing), extracted (extracted, on a routed database) or read from a SPEF, and the activity that
# sign-off's power check measured on the workload run (POWER_ACTIVITY, the activity file of a sign-off run).
# Pins that the file names take its activity; every other pin, such as a buffer that the stage added, takes
# what the timer propagates from them. Each instance's power goes to POWER_TABLE, as sign-off's instance table
# does, with the count of annotated pins on the log.

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT RVT} {
    foreach group {INVBUF_*_TT_nldm_220122.lib.gz SIMPLE_*_TT_nldm_211120.lib.gz AO_*_TT_nldm_211120.lib.gz
                   OA_*_TT_nldm_211120.lib.gz SEQ_*_TT_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[string map [list * $vt] $group]
    }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_db $::env(POWER_DB)
read_sdc $::env(FUNC_SDC)
set_case_analysis 0 [get_ports scan_en]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
switch -- $::env(POWER_WIRES) {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extracted {
        set_extraction_rules_file $platform/rcx_patterns.rules
        extract_parasitics -for_timing
    }
    default { read_spef $::env(POWER_WIRES) }
}

# Activity: lines of the form  set "::so::activity(PIN)" {DENSITY DUTY}, with PIN as instance.pin or a port
set activity [dict create]
set file [open $::env(POWER_ACTIVITY)]
while {[gets $file line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
        dict set activity [string map {\\ {}} $name] [list $density $duty]
    }
}
close $file
if {![dict size $activity]} {
    error "no activity in $::env(POWER_ACTIVITY)"
}
# The file counts transitions a second, and the commands take them per time unit of the libraries (1 ps).
set per_time_unit 1e-12
set annotated 0
set pins 0
foreach pin [get_pins -hierarchical *] {
    incr pins
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[dict exists $activity $name]} {
        lassign [dict get $activity $name] density duty
        set_power_activity -pins $pin -density [expr {$density * $per_time_unit}] -duty $duty
        incr annotated
    }
}
foreach port [get_ports *] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {[dict exists $activity $name]} {
        lassign [dict get $activity $name] density duty
        set_power_activity -input_ports $port -density [expr {$density * $per_time_unit}] -duty $duty
    }
}
puts [format "activity: %d of %d pins annotated (%.1f%%)" $annotated $pins [expr {100.0 * $annotated / $pins}]]

# With POWER_CLOCK_ONLY=1 the registers' data pins and outputs stand still, so that what their instances draw is
# the internal power at their clock pins alone (scripts/power_breakdown.py --clock-only).
if {[info exists ::env(POWER_CLOCK_ONLY)] && $::env(POWER_CLOCK_ONLY)} {
    set still 0
    foreach inst [get_cells -hierarchical *] {
        if {![regexp {^(SDF|DFF)} [get_property $inst ref_name]]} {
            continue
        }
        foreach pin [get_pins -of_objects $inst] {
            if {[get_property $pin lib_pin_name] ni {CLK}} {
                set_power_activity -pins $pin -density 0 -duty 0
                incr still
            }
        }
    }
    puts "clock only: $still register pins stand still"
}

report_power
set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
        {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
