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
