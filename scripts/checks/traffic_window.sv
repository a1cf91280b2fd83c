module traffic_window;

  string kind;
  int skip_cycles = 1000;
  int window_cycles = 4000;
  realtime started;

  // hits: the throughput window of the bench; fills: the generator's first run with misses, after it settles
  initial begin
    if (!$value$plusargs("window=%s", kind)) begin
      $fatal(1, "traffic_window: no +window");
    end
    void'($value$plusargs("window_skip=%d", skip_cycles));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    if (kind == "hits") begin
      @(posedge vmap_tb.window_open);
      started = $realtime;
      @(negedge vmap_tb.window_open);
    end else if (kind == "fills") begin
      wait (vmap_tb.generator_mode == 2);
      repeat (skip_cycles) @(posedge vmap_tb.clk);
      started = $realtime;
      repeat (window_cycles) @(posedge vmap_tb.clk);
    end else begin
      $fatal(1, "traffic_window: unknown window %s", kind);
    end
    $display("FIGURE window_from_ns %0.3f", started);
    $display("FIGURE window_to_ns %0.3f", $realtime);
  end

endmodule
