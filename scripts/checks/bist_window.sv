module bist_window;

  realtime started;
  bit running;

  // the first run of the memory test, as the core's test controller sees it
  initial begin
    running = 1'b0;
    @(posedge vmap_tb.dut.u_bist.busy);
    started = $realtime;
    running = 1'b1;
    @(negedge vmap_tb.dut.u_bist.busy);
    running = 1'b0;
    $display("FIGURE bist_from_ns %0.3f", started);
    $display("FIGURE bist_to_ns %0.3f", $realtime);
  end

endmodule

module bist_stop;

  real to_ns;

  // end the run where the memory test ended in the RTL run
  initial begin
    if (!$value$plusargs("bist_to_ns=%f", to_ns)) begin
      $fatal(1, "bist_stop: no +bist_to_ns");
    end
    #(to_ns * 1ns);
    $display("bist_stop: window ends at %0.3f ns", $realtime);
    $finish;
  end

endmodule
