module gates_top_bench;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MACROS = 30;
  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_BIST = 4'b0100;
  localparam bit [31:0] IDCODE_VALUE = 32'h0a57_0001;
  localparam bit [11:0] REG_ID = 12'h800;
  localparam bit [11:0] REG_BIST_CTRL = 12'h810;
  localparam bit [11:0] REG_BIST_FAIL = 12'h811;
  localparam bit [11:0] REG_BIST_RESULT = 12'h840;
  localparam bit [31:0] ID_VALUE = 32'ha570_0041;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic trst_n = 1'b1;

  logic req_ready;
  logic cpl_valid;
  logic [255:0] cpl_data;
  logic [5:0] cpl_tag;
  logic [2:0] cpl_count;
  logic [3:0] cpl_status;
  logic nf_valid;
  logic [63:0] nf_addr;
  logic [5:0] nf_id;
  logic fill_ready;
  logic wb_valid;
  logic [255:0] wb_data;
  logic [63:0] wb_addr;
  logic [1:0] wb_beat;
  logic wb_last;
  logic reg_req;
  logic reg_ack;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic tms;
  logic tdi;
  logic tdo;
  logic [15:0] scan_out;

  // clocks as in the specification, with clk at 1 ns since cells carry no delays here
  always #0.5ns clk = ~clk;
  always #2.5ns reg_clk = ~reg_clk;
  always #10ns tck = ~tck;

  vmap_top u_top (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(1'b0),
    .req_ready(req_ready),
    .req_data('0),
    .cpl_valid(cpl_valid),
    .cpl_ready(1'b1),
    .cpl_data(cpl_data),
    .cpl_tag(cpl_tag),
    .cpl_count(cpl_count),
    .cpl_status(cpl_status),
    .nf_valid(nf_valid),
    .nf_ready(1'b1),
    .nf_addr(nf_addr),
    .nf_id(nf_id),
    .fill_valid(1'b0),
    .fill_ready(fill_ready),
    .fill_data('0),
    .fill_id('0),
    .fill_beat('0),
    .fill_last(1'b0),
    .wb_valid(wb_valid),
    .wb_ready(1'b1),
    .wb_data(wb_data),
    .wb_addr(wb_addr),
    .wb_beat(wb_beat),
    .wb_last(wb_last),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  vmap_tap_driver u_tap (
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo)
  );

  vmap_reg_driver u_registers (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  int failures = 0;
  bit checking = 0;
  int unknown_seen [string];

  function automatic void fail(string text);
    failures++;
    $error("%s", text);
  endfunction

  // control outputs, sampled in the middle of each clock's low phase
  function automatic void check_known(string name, logic value);
    if ($isunknown(value)) begin
      if (!unknown_seen.exists(name)) begin
        unknown_seen[name] = 0;
        fail($sformatf("%s unknown at %0.3f ns", name, $realtime));
      end
      unknown_seen[name]++;
    end
  endfunction

  always @(negedge clk) begin
    #0.25ns;
    if (checking) begin
      check_known("req_ready", req_ready);
      check_known("cpl_valid", cpl_valid);
      check_known("nf_valid", nf_valid);
      check_known("fill_ready", fill_ready);
      check_known("wb_valid", wb_valid);
      if (wb_valid === 1'b1) begin
        check_known("wb_last", wb_last);
      end
    end
  end

  always @(negedge reg_clk) begin
    #1.25ns;
    if (checking) begin
      check_known("reg_ack", reg_ack);
    end
  end

  always @(negedge tck) begin
    #5ns;
    if (checking) begin
      check_known("tdo", tdo);
    end
  end

  // Every domain enters reset together, each held longer than its minimum. The outputs are checked from
  // 40 clk cycles into reset, when every synchronizer has passed the reset on.
  task automatic reset_all();
    trst_n = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fork
      begin
        repeat (40) @(posedge clk);
        checking = 1;
      end
    join_none
    repeat (3) @(posedge tck);
    trst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    reg_rst_n = 1'b1;
    @(posedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_ready(int limit);
    int cycles = 0;
    while (req_ready !== 1'b1 && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    if (req_ready !== 1'b1) begin
      fail($sformatf("req_ready not high %0d cycles after reset", limit));
    end else begin
      $display("req_ready high %0d cycles after rst_n rose", cycles);
    end
  endtask

  task automatic check_idcode();
    bit [3:0] captured_ir;
    bit [127:0] captured;
    u_tap.reset_by_tms();
    u_tap.shift_ir(IR_IDCODE, captured_ir);
    u_tap.shift_dr('0, 32, captured);
    $display("IDCODE reads %h", captured[31:0]);
    if (captured[31:0] != IDCODE_VALUE) begin
      fail("wrong IDCODE");
    end
  endtask

  task automatic check_register_id();
    bit [31:0] data;
    bit ok;
    u_registers.access(0, REG_ID, '0, data, ok);
    $display("identification register reads %h", data);
    if (!ok || data != ID_VALUE) begin
      fail("wrong identification register");
    end
  endtask

  task automatic run_bist();
    bit [3:0] captured_ir;
    bit [127:0] captured;
    bit [31:0] data;
    bit ok;
    int polls = 0;
    u_tap.shift_ir(IR_BIST, captured_ir);
    u_tap.shift_dr(128'b1, MACROS + 3, captured);
    do begin
      u_tap.idle(20);
      u_tap.shift_dr('0, MACROS + 3, captured);
      polls++;
    end while (!captured[1] && polls < 40);
    $display("BIST register after %0d polls: done %b pass %b fail flags %b", polls, captured[1], captured[2],
             captured[MACROS+2:3]);
    if (!captured[1] || !captured[2] || captured[MACROS+2:3] != '0) begin
      fail("BIST through the TAP did not pass");
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      if (captured[3 + macro] !== 1'b0) begin
        $display("macro %0d failed", macro);
      end
    end
    u_registers.access(0, REG_BIST_CTRL, '0, data, ok);
    if (!ok || data[2:1] != 2'b11) begin
      fail($sformatf("BIST control register reads %h", data));
    end

    // the same results through the register port, with each macro's first failing address
    u_registers.access(0, REG_BIST_FAIL, '0, data, ok);
    $display("BIST_FAIL reads %h", data);
    if (!ok || data[MACROS-1:0] != captured[MACROS+2:3]) begin
      fail("BIST_FAIL differs from the flags read through the TAP");
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      u_registers.access(0, REG_BIST_RESULT + 12'(macro), '0, data, ok);
      $display("BIST_RESULT_%0d reads %h: %s, first failing address %0d", macro, data, data[31] ? "fail" : "pass",
               data[7:0]);
      if (!ok || data[31] !== captured[3 + macro] || (!data[31] && data[7:0] != 0)) begin
        fail($sformatf("BIST_RESULT_%0d does not agree with the flags", macro));
      end
    end
  endtask

  string test;

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "reset";
    end

    // A run with +no_reset leaves every register as it powered up, which the check must catch.
    if ($test$plusargs("no_reset")) begin
      repeat (40) @(posedge clk);
    end else begin
      reset_all();
    end
    repeat (4) @(posedge clk);
    checking = 1;

    wait_ready(400);
    check_register_id();
    check_idcode();

    if (test == "bist") begin
      run_bist();
    end else begin
      repeat (200) @(posedge clk);
    end

    foreach (unknown_seen[name]) begin
      $display("%s unknown in %0d samples", name, unknown_seen[name]);
    end
    if (failures == 0 && u_tap.errors == 0 && u_registers.errors == 0) begin
      $display("netlist %s PASS", test);
    end else begin
      $error("netlist %s FAIL: %0d failures", test, failures + u_tap.errors + u_registers.errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "time-out");
  end

endmodule
