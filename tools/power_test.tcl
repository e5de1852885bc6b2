# Power test for laypnr's placement and repairs, for power trials only: no stage of the flow sources it.
# A trial sources it in flow/3_place.tcl ahead of global_placement, with POWER_TEST_VCD naming the ports of the
# workload run (make -f tb/bench.mk workload-vcd). laypnr then plays that test through the netlist and prices its
# power in placement and repair, at 1% of area for 1% of power.
set_power_test -input_vcd $::env(POWER_TEST_VCD) -scope attr_interp_tb/dut
set_opt_config -area_per_power 1
