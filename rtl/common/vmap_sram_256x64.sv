module vmap_sram_256x64
  import vmap_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  input  bist_bus_t bist,
  output logic bist_fail,
  output logic [7:0] bist_fail_addr
);

  localparam int GROUP_BITS = 16;
  localparam int GROUPS = 64 / GROUP_BITS;

  logic macro_ce;
  logic macro_we;
  logic [7:0] macro_addr;
  logic [63:0] macro_wdata;

  logic check_read;
  logic check_expected;
  logic [7:0] check_addr;
  logic [GROUPS-1:0] group_mismatch;
  logic [7:0] group_addr;

  // bist multiplexers, kept to one level because the address path ends here
  assign macro_ce = bist.mode ? bist.ce : ce;
  assign macro_we = bist.mode ? bist.we : we;
  assign macro_addr = bist.mode ? bist.addr[7:0] : addr;
  assign macro_wdata = bist.mode ? {64{bist.data}} : wdata;

  fakeram_256x64 u_macro (
    .rd_out(rdata),
    .addr_in(macro_addr),
    .we_in(macro_we),
    .wd_in(macro_wdata),
    .clk(clk),
    .ce_in(macro_ce)
  );

  // read under test, one cycle behind the bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_read <= 1'b0;
    end else begin
      check_read <= bist.compare;
    end
  end

  always_ff @(posedge clk) begin
    check_expected <= bist.expected;
    check_addr <= bist.addr[7:0];
  end

  // compare in groups of 16 bits
  // The reduction is split over two cycles because the macro's clock-to-output leaves no room for a full-width tree.
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_mismatch[g] <= check_read & (|(rdata[g*GROUP_BITS +: GROUP_BITS] ^ {GROUP_BITS{check_expected}}));
    end
    group_addr <= check_addr;
  end

  // sticky fail flag and first failing address
  always_ff @(posedge clk) begin
    if (!rst_n || bist.clear) begin
      bist_fail <= 1'b0;
      bist_fail_addr <= '0;
    end else if (!bist_fail && |group_mismatch) begin
      bist_fail <= 1'b1;
      bist_fail_addr <= group_addr;
    end
  end

endmodule
