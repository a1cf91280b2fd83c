module bist_window;

  realtime started;

  // the first run of the memory test, as the core's test controller sees it
  initial begin
    @(posedge vmap_tb.dut.u_bist.busy);
    started = $realtime;
    @(negedge vmap_tb.dut.u_bist.busy);
    $display("FIGURE bist_from_ns %0.3f", started);
    $display("FIGURE bist_to_ns %0.3f", $realtime);
  end

endmodule
