// Clock gates of every size for the gate-level scan run, since the cell models written from Liberty leave
// them out. The enable is latched while CLK is low, and SE forces it on.

`define ASAP7_CLOCK_GATE(NAME) \
  module NAME (output GCLK, input ENA, input SE, input CLK); \
    reg enable_latched; \
    always @(*) if (!CLK) enable_latched = ENA | SE; \
    assign GCLK = CLK & enable_latched; \
  endmodule

`ASAP7_CLOCK_GATE(ICGx1_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx2_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx3_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx4_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx4DC_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx5_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx8DC_ASAP7_75t_L)
