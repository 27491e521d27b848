// ASAP7 integrated clock gates, which the Liberty-built cell models leave out
//
// The kit gives them as latch_posedge_precontrol: the enable (ENA or SE) passes a latch
// while CLK is low and gates the next high phase. The latch is written with a blocking
// assignment so that GCLK settles in the same step as CLK, ahead of any flop update.
`define ASAP7_ICG(name) \
module name (input CLK, input ENA, input SE, output GCLK); \
  reg enable_latched; \
  always @(CLK or ENA or SE) if (!CLK) enable_latched = ENA | SE; \
  assign GCLK = CLK & enable_latched; \
endmodule

`ASAP7_ICG(ICGx1_ASAP7_75t_R)
`ASAP7_ICG(ICGx2_ASAP7_75t_R)
`ASAP7_ICG(ICGx2p67DC_ASAP7_75t_R)
`ASAP7_ICG(ICGx3_ASAP7_75t_R)
`ASAP7_ICG(ICGx4_ASAP7_75t_R)
`ASAP7_ICG(ICGx4DC_ASAP7_75t_R)
`ASAP7_ICG(ICGx5_ASAP7_75t_R)
`ASAP7_ICG(ICGx5p33DC_ASAP7_75t_R)
`ASAP7_ICG(ICGx6p67DC_ASAP7_75t_R)
`ASAP7_ICG(ICGx1_ASAP7_75t_L)
`ASAP7_ICG(ICGx2_ASAP7_75t_L)
`ASAP7_ICG(ICGx2p67DC_ASAP7_75t_L)
`ASAP7_ICG(ICGx3_ASAP7_75t_L)
`ASAP7_ICG(ICGx4_ASAP7_75t_L)
`ASAP7_ICG(ICGx4DC_ASAP7_75t_L)
`ASAP7_ICG(ICGx5_ASAP7_75t_L)
`ASAP7_ICG(ICGx5p33DC_ASAP7_75t_L)
`ASAP7_ICG(ICGx6p67DC_ASAP7_75t_L)
`ASAP7_ICG(ICGx1_ASAP7_75t_SL)
`ASAP7_ICG(ICGx2_ASAP7_75t_SL)
`ASAP7_ICG(ICGx2p67DC_ASAP7_75t_SL)
`ASAP7_ICG(ICGx3_ASAP7_75t_SL)
`ASAP7_ICG(ICGx4_ASAP7_75t_SL)
`ASAP7_ICG(ICGx4DC_ASAP7_75t_SL)
`ASAP7_ICG(ICGx5_ASAP7_75t_SL)
`ASAP7_ICG(ICGx5p33DC_ASAP7_75t_SL)
`ASAP7_ICG(ICGx6p67DC_ASAP7_75t_SL)
