Flat timing across the levels
=============================

The project's flat-timing check (``make flat-timing``) read the final netlist of run
top-10 with four copies of the final netlist of run slice-18, each level's SPEF
extracted from its final database, and the top's constraints of each mode, one mode
and corner a session. Insertion and skew are late, derated arrivals at SS.

::

    mode     corner setup WNS ps   setup TNS ps  hold WNS ps    hold TNS ps   across setup    across hold
    func     slow         -43.9       -11496.4         17.4            0.0            5.0           67.5
    func     fast          78.8            0.0          7.5            0.0          182.1           49.6
    shift    slow        1884.8            0.0       -140.3        -4439.5         2069.9           67.5
    shift    fast        2007.5            0.0       -108.2        -3773.4         2325.1           49.6
    capture  slow         -43.9       -11496.4         17.4            0.0            5.0           67.5
    capture  fast          78.8            0.0          7.5            0.0          182.1           49.6
    bist     slow         -43.9       -11496.4         17.4            0.0            5.0           67.5
    bist     fast          78.8            0.0          7.5            0.0          182.1           49.6

::

    mode     insertion   sinks  in slice registers    slices     spine
    func         587.9   59784      75.6      35.5      77.7      52.0
    shift        587.9   59784      75.6      35.5      77.7      52.0
    capture      587.9   59784      75.6      35.5      77.7      52.0
    bist         587.9   59784      75.6      35.5      77.7      52.0
    func at slow: clock clk, 64278 pins, worst slew 132.8 ps at u_slice0/clkbuf_macro_0/A, limit 60.0 ps
    func at slow: clock reg_clk, 206 pins, worst slew 71.8 ps at clkbuf_0_reg_clk/A, limit 60.0 ps
    func at slow: clock tck, 154 pins, worst slew 71.9 ps at clkbuf_0_tck/A, limit 60.0 ps
    func at fast: clock clk, 64278 pins, worst slew 134.6 ps at u_slice0/clkbuf_macro_0/A, limit 60.0 ps
    func at fast: clock reg_clk, 206 pins, worst slew 47.9 ps at clkbuf_leaf_2_reg_clk/A, limit 60.0 ps
    func at fast: clock tck, 154 pins, worst slew 42.8 ps at clkbuf_0_tck/A, limit 60.0 ps
    shift at slow: clock clk, 64278 pins, worst slew 132.8 ps at u_slice0/clkbuf_macro_0/A, limit 60.0 ps
    shift at slow: clock reg_clk, 206 pins, worst slew 71.8 ps at clkbuf_0_reg_clk/A, limit 60.0 ps
    shift at slow: clock tck, 154 pins, worst slew 71.9 ps at clkbuf_0_tck/A, limit 60.0 ps
    shift at fast: clock clk, 64278 pins, worst slew 134.6 ps at u_slice0/clkbuf_macro_0/A, limit 60.0 ps
    shift at fast: clock reg_clk, 206 pins, worst slew 47.9 ps at clkbuf_leaf_2_reg_clk/A, limit 60.0 ps
    shift at fast: clock tck, 154 pins, worst slew 42.8 ps at clkbuf_0_tck/A, limit 60.0 ps
    capture at slow: clock clk, 64278 pins, worst slew 132.8 ps at u_slice0/clkbuf_macro_0/A, limit 60.0 ps
    capture at slow: clock reg_clk, 206 pins, worst slew 71.8 ps at clkbuf_0_reg_clk/A, limit 60.0 ps
    capture at slow: clock tck, 154 pins, worst slew 71.9 ps at clkbuf_0_tck/A, limit 60.0 ps
    capture at fast: clock clk, 64278 pins, worst slew 134.6 ps at u_slice0/clkbuf_macro_0/A, limit 60.0 ps
    capture at fast: clock reg_clk, 206 pins, worst slew 47.9 ps at clkbuf_leaf_2_reg_clk/A, limit 60.0 ps
    capture at fast: clock tck, 154 pins, worst slew 42.8 ps at clkbuf_0_tck/A, limit 60.0 ps
    bist at slow: clock clk, 64278 pins, worst slew 132.8 ps at u_slice0/clkbuf_macro_0/A, limit 60.0 ps
    bist at slow: clock reg_clk, 206 pins, worst slew 71.8 ps at clkbuf_0_reg_clk/A, limit 60.0 ps
    bist at slow: clock tck, 154 pins, worst slew 71.9 ps at clkbuf_0_tck/A, limit 60.0 ps
    bist at fast: clock clk, 64278 pins, worst slew 134.6 ps at u_slice0/clkbuf_macro_0/A, limit 60.0 ps
    bist at fast: clock reg_clk, 206 pins, worst slew 47.9 ps at clkbuf_leaf_2_reg_clk/A, limit 60.0 ps
    bist at fast: clock tck, 154 pins, worst slew 42.8 ps at clkbuf_0_tck/A, limit 60.0 ps

Setup misses in func, capture and bist lie on the top's north inputs (``wb_ready``,
``fill_data``), not on paths across the slice boundary, which have +5.0 ps at SS.
Shift misses hold from the register port into the register file across ``reg_clk``
and ``clk``. Skew within a slice is 75.6 ps with its SRAMs, which the slice's tree
clocks about 30 ps early on purpose, and 35.5 ps over its registers alone. The limit
of 60 ps is missed as measured with the SRAMs. More than 260 clock pins of ``clk`` exceed the
60 ps slew limit at SS in every mode, the worst at the SRAM clock buffers and the
trunk's first stage.
