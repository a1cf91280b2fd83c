module capture_slice_bench;

  timeunit 1ns;
  timeprecision 1ps;

  `include "capture_flops.svh"

  logic clk = 1'b0;
  logic reference_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // inputs held at one drawn value for the whole run, the same at both copies
  logic dsp_valid;
  logic [138:0] dsp_data;
  logic cpl_ready;
  logic nf_ready;
  logic fill_valid;
  logic [255:0] fill_data;
  logic [2:0] fill_id;
  logic [1:0] fill_beat;
  logic fill_last;
  logic wb_ready;
  logic wb_done;
  logic ctl_valid;
  logic [1:0] ctl_cmd;
  logic ctl_bank;
  logic [39:0] ctl_node;
  logic bist_start;

  vmap_slice_netlist u_net (
    .clk(clk),
    .rst_n(1'b1),
    .dsp_valid(dsp_valid),
    .dsp_ready(),
    .dsp_data(dsp_data),
    .cpl_valid(),
    .cpl_ready(cpl_ready),
    .cpl_data(),
    .cpl_tag(),
    .cpl_count(),
    .cpl_status(),
    .nf_valid(),
    .nf_ready(nf_ready),
    .nf_addr(),
    .nf_id(),
    .fill_valid(fill_valid),
    .fill_ready(),
    .fill_data(fill_data),
    .fill_id(fill_id),
    .fill_beat(fill_beat),
    .fill_last(fill_last),
    .wb_valid(),
    .wb_ready(wb_ready),
    .wb_data(),
    .wb_addr(),
    .wb_beat(),
    .wb_last(),
    .wb_done(wb_done),
    .ctl_valid(ctl_valid),
    .ctl_ready(),
    .ctl_cmd(ctl_cmd),
    .ctl_bank(ctl_bank),
    .ctl_node(ctl_node),
    .sts_done(),
    .sts_fill_drops(),
    .sts_idle(),
    .bist_start(bist_start),
    .bist_done(),
    .bist_fail(),
    .bist_fail_addr(),
    .scan_en(scan_en),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // The synthesized netlist, which has no scan and is proved equal to the RTL, is loaded directly and sees only
  // the capture edge.
  vmap_slice_reference u_ref (
    .clk(reference_clk),
    .rst_n(1'b1),
    .dsp_valid(dsp_valid),
    .dsp_ready(),
    .dsp_data(dsp_data),
    .cpl_valid(),
    .cpl_ready(cpl_ready),
    .cpl_data(),
    .cpl_tag(),
    .cpl_count(),
    .cpl_status(),
    .nf_valid(),
    .nf_ready(nf_ready),
    .nf_addr(),
    .nf_id(),
    .fill_valid(fill_valid),
    .fill_ready(),
    .fill_data(fill_data),
    .fill_id(fill_id),
    .fill_beat(fill_beat),
    .fill_last(fill_last),
    .wb_valid(),
    .wb_ready(wb_ready),
    .wb_data(),
    .wb_addr(),
    .wb_beat(),
    .wb_last(),
    .wb_done(wb_done),
    .ctl_valid(ctl_valid),
    .ctl_ready(),
    .ctl_cmd(ctl_cmd),
    .ctl_bank(ctl_bank),
    .ctl_node(ctl_node),
    .sts_done(),
    .sts_fill_drops(),
    .sts_idle(),
    .bist_start(bist_start),
    .bist_done(),
    .bist_fail(),
    .bist_fail_addr(),
    .scan_en(scan_en),
    .test_mode(1'b1),
    .scan_in('0),
    .scan_out()
  );

  logic sent [CHAINS][LONGEST];
  logic loaded [CHAINS][LONGEST];
  logic predicted [CHAINS][LONGEST];
  logic captured [CHAINS][LONGEST];
  int seed;
  int load_errors = 0;
  int capture_errors = 0;
  int unload_errors = 0;
  int unknown = 0;

  initial begin
    #10ms;
    $fatal(1, "time-out");
  end

  task automatic draw_inputs();
    dsp_valid = $urandom();
    dsp_data = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    cpl_ready = $urandom();
    nf_ready = $urandom();
    fill_valid = $urandom();
    fill_data = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    fill_id = $urandom();
    fill_beat = $urandom();
    fill_last = $urandom();
    wb_ready = $urandom();
    wb_done = $urandom();
    ctl_valid = $urandom();
    ctl_cmd = $urandom();
    ctl_bank = 1'b0;
    ctl_node = {$urandom(), $urandom()};
    bist_start = 1'b0;
    for (int m = 0; m < MACROS; m++) begin
      macro_data[m] = {$urandom(), $urandom(), $urandom(), $urandom()};
    end
  endtask

  // Each scan flop stores SI and drives its complement onward, so every hop along a chain inverts.
  // The outputs are read with the clock low, when the lockup latch at each chain's end is open.
  task automatic shift(input bit load);
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      #0.5ns;
      for (int c = 0; c < CHAINS; c++) begin
        if (!load && cycle < LENGTH[c]) begin
          if ($isunknown(scan_out[c]) || $isunknown(predicted[c][LENGTH[c] - 1])) begin
            unknown++;
          end else if (scan_out[c] !== ~predicted[c][LENGTH[c] - 1]) begin
            if (unload_errors < 10) begin
              $display("unload: chain %0d bit %0d (%s) reads %b", c, cycle, flop_name(c, LENGTH[c] - 1 - cycle),
                       scan_out[c]);
            end
            unload_errors++;
          end
          for (int p = LENGTH[c] - 1; p > 0; p--) begin
            predicted[c][p] = ~predicted[c][p - 1];
          end
          predicted[c][0] = 1'b0;
        end
        scan_in[c] = load ? 1'($urandom()) : 1'b0;
        if (load && cycle >= LONGEST - LENGTH[c]) begin
          sent[c][cycle - (LONGEST - LENGTH[c])] = scan_in[c];
        end
      end
      #0.5ns;
      clk = 1'b1;
      #0.5ns;
      clk = 1'b0;
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    draw_inputs();

    // load through the chains
    scan_en = 1'b1;
    shift(1);
    #0.5ns;
    read_netlist(loaded);
    for (int c = 0; c < CHAINS; c++) begin
      for (int p = 0; p < LENGTH[c]; p++) begin
        if (loaded[c][p] !== (sent[c][LENGTH[c] - 1 - p] ^ p[0])) begin
          if (load_errors < 10) begin
            $display("load: %s holds %b", flop_name(c, p), loaded[c][p]);
          end
          load_errors++;
        end
      end
    end

    // one capture edge at both copies, from the same state and the same macro outputs
    copy_to_reference(loaded);
    force_macros();
    scan_en = 1'b0;
    #0.5ns;
    clk = 1'b1;
    reference_clk = 1'b1;
    #0.5ns;
    release_macros();
    read_netlist(captured);
    read_reference(predicted);
    for (int c = 0; c < CHAINS; c++) begin
      for (int p = 0; p < LENGTH[c]; p++) begin
        if ($isunknown(predicted[c][p]) || $isunknown(captured[c][p])) begin
          if (unknown < 10) begin
            $display("capture: %s holds %b, the reference %b", flop_name(c, p), captured[c][p], predicted[c][p]);
          end
          unknown++;
        end else if (captured[c][p] !== predicted[c][p]) begin
          if (capture_errors < 10) begin
            $display("capture: %s holds %b, the reference %b", flop_name(c, p), captured[c][p], predicted[c][p]);
          end
          capture_errors++;
        end
      end
    end
    clk = 1'b0;
    reference_clk = 1'b0;

    // unload, comparing each bit with the state that the reference captured
    scan_en = 1'b1;
    shift(0);

    $display("capture: %0d chains, %0d flops, load errors %0d, capture errors %0d, unload errors %0d, unknown %0d",
             CHAINS, FLOPS, load_errors, capture_errors, unload_errors, unknown);
    if (load_errors != 0 || capture_errors != 0 || unload_errors != 0 || unknown != 0) begin
      $error("capture FAIL");
    end else begin
      $display("capture PASS");
    end
    $finish;
  end

endmodule
