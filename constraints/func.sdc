# attr_interp functional mode, in ps and fF

# Core clock
set core_period 909
create_clock -name clk -period $core_period [get_ports clk]

# Fabric clock, asynchronous to the core clock
set fabric_period 1250
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Scan enable is held low, so every flop captures its functional input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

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

# Core clock interfaces
set core [at_mean_arrival clk]

# Coverage from the rasterizer
set_input_delay {*}$core -max 365 [get_ports {cov_valid cov_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {cov_valid cov_data[*]}]
set_output_delay {*}$core -max 365 [get_ports cov_ready]
set_output_delay {*}$core -min 0 [get_ports cov_ready]

# Fragment output
set_input_delay {*}$core -max 410 [get_ports frag_ready]
set_input_delay {*}$core -min 0 [get_ports frag_ready]
set_output_delay {*}$core -max 410 [get_ports {frag_valid frag_data[*] frag_last}]
set_output_delay {*}$core -min 0 [get_ports {frag_valid frag_data[*] frag_last}]

# Scan chains 0 to 13 and the scan enable
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 14} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max [expr {0.4 * $core_period}] [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$core -min 0 [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$core -max [expr {0.4 * $core_period}] [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# Fabric clock interfaces
set fabric [at_mean_arrival fabric_clk]

# Parameter stream from the far fabric
set_input_delay {*}$fabric -max 690 [get_ports {param_valid param_data[*]}]
set_input_delay {*}$fabric -min 0 [get_ports {param_valid param_data[*]}]
set_output_delay {*}$fabric -max 690 [get_ports param_ready]
set_output_delay {*}$fabric -min 0 [get_ports param_ready]

# Scan chains 14 and 15
set fabric_scan_in {scan_in[14] scan_in[15]}
set fabric_scan_out {scan_out[14] scan_out[15]}
set_input_delay {*}$fabric -max [expr {0.4 * $fabric_period}] [get_ports $fabric_scan_in]
set_input_delay {*}$fabric -min 0 [get_ports $fabric_scan_in]
set_output_delay {*}$fabric -max [expr {0.4 * $fabric_period}] [get_ports $fabric_scan_out]
set_output_delay {*}$fabric -min 0 [get_ports $fabric_scan_out]

# Resets
# Both resets are asynchronous to both clocks and enter only their two-flop synchronizers. The input delay
# starts their paths, and a one-period bound without a hold check replaces the budget.
set_input_delay {*}$core -max [expr {0.4 * $core_period}] [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$fabric -max [expr {0.4 * $fabric_period}] [get_ports fabric_rst_n]
set_input_delay {*}$fabric -min 0 [get_ports fabric_rst_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {rst_n fabric_rst_n}]

# Crossings
# Every path from the fabric clock to the core clock ends at a synchronizer's first stage (write pointer in
# Gray code, flush request) or at a FIFO word that a synchronized pointer qualifies. They are bounded to one
# core period, so that a word settles before the pointer that announces it leaves its synchronizer, and their
# hold checks are dropped.
set_max_delay 909 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks clk]
# The other way, the read pointer in Gray code, the flush acknowledge and the core reset reach the fabric side
# only through synchronizers, and are bounded the same way.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks fabric_clk]
