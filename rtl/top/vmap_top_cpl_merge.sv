module vmap_top_cpl_merge #(
  parameter int WIDTH = 269
) (
  input  logic clk,
  input  logic rst_n,

  input  logic [3:0] in_valid,
  output logic [3:0] in_ready,
  input  logic [3:0][WIDTH-1:0] in_data,

  output logic out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic [1:0] last_grant;
  logic [3:0] grant;

  // round robin, starting after the last source served
  always_comb begin
    grant = 4'b0;
    for (int offset = 4; offset >= 1; offset--) begin
      if (in_valid[2'(last_grant + 2'(offset))]) begin
        grant = 4'b0;
        grant[2'(last_grant + 2'(offset))] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 2'd0;
    end else if (|in_valid) begin
      for (int s = 0; s < 4; s++) begin
        if (grant[s]) begin
          last_grant <= 2'(s);
        end
      end
    end
  end

  // The buffer behind the merge takes one completion every cycle, so a grant is always a transfer.
  assign in_ready = grant;
  assign out_valid = |in_valid;

  always_comb begin
    out_data = '0;
    for (int s = 0; s < 4; s++) begin
      out_data = out_data | (in_data[s] & {WIDTH{grant[s]}});
    end
  end

endmodule
