// The volume-table macro with data bit 5 of every word stuck at zero, for the bad-input run of the netlist BIST.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [63:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [63:0] mem [0:255];

  initial begin
    for (int i = 0; i < 256; i++) begin
      mem[i] = 'x;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in & ~64'h20;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
