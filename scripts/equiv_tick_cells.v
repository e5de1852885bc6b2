// Clock gates for the copy proof in ABC, where a clock input is high in exactly the steps that hold its rising
// edge. The gate's latch holds ENA | SE from the low phase, so the gated clock has an edge in the same steps
// as its clock when ENA | SE is high just before that edge.

`define ASAP7_TICK_GATE(NAME) \
  module NAME (output GCLK, input ENA, input SE, input CLK); \
    assign GCLK = CLK & (ENA | SE); \
  endmodule

`ASAP7_TICK_GATE(ICGx1_ASAP7_75t_L)
`ASAP7_TICK_GATE(ICGx2_ASAP7_75t_L)
`ASAP7_TICK_GATE(ICGx2p67DC_ASAP7_75t_L)
`ASAP7_TICK_GATE(ICGx3_ASAP7_75t_L)
`ASAP7_TICK_GATE(ICGx4_ASAP7_75t_L)
`ASAP7_TICK_GATE(ICGx4DC_ASAP7_75t_L)
`ASAP7_TICK_GATE(ICGx5_ASAP7_75t_L)
`ASAP7_TICK_GATE(ICGx5p33DC_ASAP7_75t_L)
`ASAP7_TICK_GATE(ICGx6p67DC_ASAP7_75t_L)
`ASAP7_TICK_GATE(ICGx8DC_ASAP7_75t_L)
