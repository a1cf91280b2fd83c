module vmap_top_volume_table
  import vmap_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // lookups from the request input
  input  logic lookup_read,
  input  logic [9:0] lookup_volume,
  output logic lookup_free,

  // register port access
  input  logic access_valid,
  input  logic access_write,
  input  logic [9:0] access_volume,
  input  logic [63:0] access_wdata,

  // read data, in the cycle after the read
  output logic [63:0] read_entry,
  output logic ready,

  // memory test
  input  bist_bus_t bist,
  output logic [3:0] bist_fail,
  output logic [31:0] bist_fail_addr
);

  logic [7:0] sweep_address;
  logic access_taken;
  logic [3:0] macro_ce;
  logic macro_we;
  logic [7:0] macro_addr;
  logic [63:0] macro_wdata;
  logic [1:0] read_macro;
  logic [3:0][63:0] macro_rdata;
  bist_bus_t [3:0] macro_bist;

  // clearing sweep after reset, all four macros at once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_address <= '0;
      ready <= 1'b0;
    end else if (!ready) begin
      sweep_address <= sweep_address + 8'd1;
      ready <= (sweep_address == 8'hFF);
    end
  end

  // one access a cycle: sweep, then the register port, then lookups
  assign access_taken = ready & access_valid;
  assign lookup_free = !access_valid;
  assign macro_we = !ready | (access_valid & access_write);
  assign macro_addr = !ready ? sweep_address : (access_valid ? access_volume[7:0] : lookup_volume[7:0]);
  assign macro_wdata = !ready ? 64'b0 : access_wdata;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      if (!ready) begin
        macro_ce[m] = 1'b1;
      end else if (access_valid) begin
        macro_ce[m] = (access_volume[9:8] == 2'(m));
      end else begin
        macro_ce[m] = lookup_read & (lookup_volume[9:8] == 2'(m));
      end
    end
  end

  always_ff @(posedge clk) begin
    read_macro <= access_taken ? access_volume[9:8] : lookup_volume[9:8];
  end

  assign read_entry = macro_rdata[read_macro];

  // one copy of the test bus per macro, to split the fanout of its data bit
  always_ff @(posedge clk) begin
    macro_bist <= {4{bist}};
  end

  // macros
  for (genvar m = 0; m < 4; m++) begin : g_macro
    vmap_sram_256x64 u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .ce(macro_ce[m]),
      .we(macro_we),
      .addr(macro_addr),
      .wdata(macro_wdata),
      .rdata(macro_rdata[m]),
      .bist(macro_bist[m]),
      .bist_fail(bist_fail[m]),
      .bist_fail_addr(bist_fail_addr[8*m +: 8])
    );
  end

endmodule
