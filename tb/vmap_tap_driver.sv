module vmap_tap_driver (
  input  logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  timeunit 1ns;
  timeprecision 1ps;

  int errors = 0;
  bit at_idle = 0;

  initial begin
    tms = 1;
    tdi = 0;
  end

  function automatic void report(string text);
    errors++;
    $display("ERROR %0.3f ns tap: %s", $realtime, text);
  endfunction

  // one TCK with the given TMS and TDI, returning TDO as sampled on the rising edge
  task automatic clock(input bit mode, input bit data, output bit sampled);
    @(negedge tck);
    tms <= mode;
    tdi <= data;
    @(posedge tck);
    sampled = tdo;
  endtask

  task automatic step(input bit mode);
    bit ignored;
    clock(mode, 0, ignored);
  endtask

  // Test-Logic-Reset, then Run-Test/Idle
  task automatic reset_by_tms();
    repeat (5) begin
      step(1);
    end
    step(0);
    at_idle = 1;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      step(0);
    end
    at_idle = 1;
  endtask

  // out of Test-Logic-Reset after a reset
  task automatic enter_idle();
    if (!at_idle) begin
      step(0);
      at_idle = 1;
    end
  endtask

  // from and back to Run-Test/Idle
  task automatic shift_ir(input bit [3:0] value, output bit [3:0] captured);
    bit sampled;
    enter_idle();
    step(1);
    step(1);
    step(0);
    step(0);
    for (int i = 0; i < 4; i++) begin
      clock(i == 3, value[i], sampled);
      captured[i] = sampled;
    end
    step(1);
    step(0);
  endtask

  task automatic shift_dr(input bit [127:0] value, input int length, output bit [127:0] captured);
    bit sampled;
    captured = '0;
    enter_idle();
    step(1);
    step(0);
    step(0);
    for (int i = 0; i < length; i++) begin
      clock(i == length - 1, value[i], sampled);
      captured[i] = sampled;
    end
    step(1);
    step(0);
  endtask

  // a scan of IR or DR that pauses after the first pause_at bits; with pause_at 0 it leaves Capture for Exit1,
  // and with pause_at equal to length it goes from Exit2 to Update
  task automatic shift_paused(input bit ir, input bit [127:0] value, input int length, input int pause_at,
                              output bit [127:0] captured);
    bit sampled;
    captured = '0;
    enter_idle();
    step(1);
    if (ir) begin
      step(1);
    end
    step(0);
    if (pause_at == 0) begin
      step(1);
    end else begin
      step(0);
      for (int i = 0; i < pause_at; i++) begin
        clock(i == pause_at - 1, value[i], sampled);
        captured[i] = sampled;
      end
    end

    // Exit1, two cycles in Pause, Exit2
    for (int k = 0; k < 4; k++) begin
      clock(k == 3, 0, sampled);
      if (sampled !== 1'b0) begin
        report($sformatf("TDO high in the pause of a%s scan", ir ? "n IR" : " DR"));
      end
    end
    if (pause_at < length) begin
      step(0);
      for (int i = pause_at; i < length; i++) begin
        clock(i == length - 1, value[i], sampled);
        captured[i] = sampled;
      end
    end
    step(1);
    step(0);
  endtask

endmodule
