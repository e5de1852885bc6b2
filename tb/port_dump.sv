// Value dump of the testbench's run for the layout's power trials: the simulator traces every signal, and
// scripts/port_vcd.py keeps the design's ports. Bound into the testbench by tb/bench.mk's workload-vcd only.
module port_dump;
  initial begin
    $dumpfile("workload.vcd");
    $dumpvars(1, attr_interp_tb.dut);
  end
endmodule

bind attr_interp_tb port_dump u_port_dump ();
