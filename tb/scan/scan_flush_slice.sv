module scan_flush_slice;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // shift clock, 200 MHz
  always #2.5ns clk = ~clk;

  vmap_slice u_slice (
    .clk(clk),
    .rst_n(1'b1),
    .dsp_valid(1'b0),
    .dsp_ready(),
    .dsp_data('0),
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
    .wb_done(1'b0),
    .ctl_valid(1'b0),
    .ctl_ready(),
    .ctl_cmd('0),
    .ctl_bank(1'b0),
    .ctl_node('0),
    .sts_done(),
    .sts_fill_drops(),
    .sts_idle(),
    .bist_start(1'b0),
    .bist_done(),
    .bist_fail(),
    .bist_fail_addr(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_flush #(
    .CHAINS(4)
  ) u_flush (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
