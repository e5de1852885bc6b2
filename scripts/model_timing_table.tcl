# Boundary paths of the final layout at one corner, timed as sign-off times them, for model_timing_table.py

suppress_message STA 1212
foreach lib $::env(MODEL_LIBS) {
    read_liberty $lib
}
read_db $::env(MODEL_ODB)
read_spef $::env(MODEL_SPEF)

# Constraints
# The SDC places its port budgets against the registers' mean clock arrival, which needs the parasitics and
# the tree. Its loads reach the nets' reduced models only when the parasitics are read a second time.
set ::clock_tree_built 1
set here [pwd]
cd $::env(MODEL_ROOT)
source $::env(MODEL_SDC)
cd $here
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(MODEL_SPEF)

set out $::env(MODEL_OUT)
write_sdc -no_timestamp -digits 4 $out/constraints.sdc

proc report_to {file marker args} {
    sta::redirect_string_begin
    report_checks -format full_clock_expanded -fields {slew cap} -digits 4 -group_path_count 100 \
        -endpoint_path_count 4 {*}$args
    puts $file "@ $marker\n[sta::redirect_string_end]"
}

# Registers behind each output group
set launch {}
foreach {group ports} $::env(MODEL_OUTPUTS) {
    foreach pin [get_fanin -to [get_ports $ports] -startpoints_only -flat] {
        if {![$pin is_top_level_port]} {
            dict lappend launch $group [$pin instance]
        }
    }
}

proc boundary_reports {folder} {
    file mkdir $folder

    # Setup and hold at the inputs
    # A group's worst paths are reported together, a few to each endpoint. The script takes the worst of them
    # once each port's own driver is left out, and skips those that end at an output.
    set file [open $folder/inputs.rpt w]
    foreach {group ports} $::env(MODEL_INPUTS) {
        foreach side {max min} {
            report_to $file "$group $side" -from [get_ports $ports] -path_delay $side
        }
    }
    close $file

    # Clock to output, from the registers only
    # cov_ready also sees cov_data through logic, so each group is timed from the register instances in its
    # fanin rather than from the clock.
    set file [open $folder/outputs.rpt w]
    foreach {group ports} $::env(MODEL_OUTPUTS) {
        foreach side {max min} {
            report_to $file "$group $side" -from [dict get $::launch $group] -to [get_ports $ports] -path_delay $side
        }
    }
    close $file

    # Combinational arcs
    set file [open $folder/through.rpt w]
    foreach {group from to} $::env(MODEL_THROUGH) {
        foreach side {max min} {
            report_to $file "$group $side" -from [get_ports $from] -to [get_ports $to] -path_delay $side
        }
    }
    close $file

    # Clock pins and insertion delay
    set file [open $folder/clocks.rpt w]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        sta::redirect_string_begin
        report_net -digits 4 $name
        puts $file "@ net $name\n[sta::redirect_string_end]"
        sta::redirect_string_begin
        report_clock_latency -clock $clock -digits 4
        puts $file "@ latency $name\n[sta::redirect_string_end]"
    }
    set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
    puts $file "@ macros\n[join [lmap cell $macros { get_full_name $cell }] \n]\n"
    close $file
}

boundary_reports $out/derated

# The same paths without the derates
# The models' delay arcs leave the derates to the timer that reads them, so they are compared with these.
unset_timing_derate
boundary_reports $out/nominal
