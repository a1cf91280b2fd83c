module vmap_top (clk, wb_ready, nf_addr);
  input clk;
  input wb_ready;
  output [41:38] nf_addr;
  wire clknet_leaf_0;
  wire clknet_late_0;
  wire tie_low;
  wire \u_fill_router.in_valid ;
  wire wb_done;

  BUFx4_ASAP7_75t_R clkbuf_leaf_0 (
    .A(clk),
    .Y(clknet_leaf_0)
  );
  BUFx4_ASAP7_75t_R clkbuf_late_0 (
    .A(clknet_leaf_0),
    .Y(clknet_late_0)
  );
  DFFHQNx1_ASAP7_75t_R \u_fill_router.in_valid$_DFF_P_  (
    .CLK(clknet_late_0),
    .D(wb_ready),
    .QN(\u_fill_router.in_valid )
  );
  DFFHQNx1_ASAP7_75t_R \wb_done$_DFF_P_  (
    .CLK(clknet_leaf_0),
    .D(wb_ready),
    .QN(wb_done)
  );
  TIELOx1_ASAP7_75t_R tie_0 (
    .L(tie_low)
  );
  BUFx2_ASAP7_75t_R buffer_40 (
    .A(tie_low),
    .Y(nf_addr[40])
  );
  BUFx2_ASAP7_75t_R buffer_41 (
    .A(tie_low),
    .Y(nf_addr[41])
  );
  INVx1_ASAP7_75t_R inverter_39 (
    .A(wb_done),
    .Y(nf_addr[39])
  );
  INVx1_ASAP7_75t_R inverter_38 (
    .A(\u_fill_router.in_valid ),
    .Y(nf_addr[38])
  );
endmodule
