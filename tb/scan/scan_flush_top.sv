module scan_flush_top;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // clk and reg_clk come from one 200 MHz source in shift mode
  always #2.5ns clk = ~clk;

  vmap_top u_top (
    .clk(clk),
    .rst_n(1'b1),
    .req_valid(1'b0),
    .req_ready(),
    .req_data('0),
    .cpl_valid(),
    .cpl_ready(1'b0),
    .cpl_data(),
    .cpl_tag(),
    .cpl_count(),
    .cpl_status(),
    .nf_valid(),
    .nf_ready(1'b0),
    .nf_addr(),
    .nf_id(),
    .fill_valid(1'b0),
    .fill_ready(),
    .fill_data('0),
    .fill_id('0),
    .fill_beat('0),
    .fill_last(1'b0),
    .wb_valid(),
    .wb_ready(1'b0),
    .wb_data(),
    .wb_addr(),
    .wb_beat(),
    .wb_last(),
    .reg_clk(clk),
    .reg_rst_n(1'b1),
    .reg_req(1'b0),
    .reg_ack(),
    .reg_write(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .reg_rdata(),
    .tck(1'b0),
    .trst_n(1'b0),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_flush #(
    .CHAINS(16)
  ) u_flush (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
