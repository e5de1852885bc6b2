# attr_interp scan shift mode, in ps and fF

# Core clock from the tester
set shift_period 5000
create_clock -name clk -period $shift_period [get_ports clk]

# Fabric clock from the tester, asynchronous to the core clock
create_clock -name fabric_clk -period $shift_period [get_ports fabric_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Scan enable is held high, so every flop takes its scan input and every clock gate stays open. The tester
# holds both resets inactive while it shifts.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports {rst_n fabric_rst_n}]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakerams have only a typical view, so their own delays carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports param_ready]

source /opt/signoff/sdc.tcl

set port_delay [expr {0.4 * $shift_period}]

# Core clock interfaces
set core [at_mean_arrival clk]

# Coverage and fragment output
set core_inputs [get_ports {cov_valid cov_data[*] frag_ready}]
set core_outputs [get_ports {cov_ready frag_valid frag_data[*] frag_last}]
set_input_delay {*}$core -max $port_delay $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $port_delay $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Scan chains 0 to 13 and the scan enable
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 14} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max $port_delay [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$core -min 0 [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$core -max $port_delay [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# Fabric clock interfaces
set fabric [at_mean_arrival fabric_clk]

# Parameter stream
set_input_delay {*}$fabric -max $port_delay [get_ports {param_valid param_data[*]}]
set_input_delay {*}$fabric -min 0 [get_ports {param_valid param_data[*]}]
set_output_delay {*}$fabric -max $port_delay [get_ports param_ready]
set_output_delay {*}$fabric -min 0 [get_ports param_ready]

# Scan chains 14 and 15
set fabric_scan_in {scan_in[14] scan_in[15]}
set fabric_scan_out {scan_out[14] scan_out[15]}
set_input_delay {*}$fabric -max $port_delay [get_ports $fabric_scan_in]
set_input_delay {*}$fabric -min 0 [get_ports $fabric_scan_in]
set_output_delay {*}$fabric -max $port_delay [get_ports $fabric_scan_out]
set_output_delay {*}$fabric -min 0 [get_ports $fabric_scan_out]

# Resets, held inactive above
set_input_delay {*}$core -max $port_delay [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$fabric -max $port_delay [get_ports fabric_rst_n]
set_input_delay {*}$fabric -min 0 [get_ports fabric_rst_n]

# Crossings
# The functional crossings keep their functional bound while shifting. The chains never mix clocks, so
# these cover only the synchronizer and FIFO paths of the functional mode.
set_max_delay 909 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks fabric_clk]
