module vmap_slice_fetch_arbiter
  import vmap_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic port_open,

  input  logic [BANKS-1:0] bank_valid,
  output logic [BANKS-1:0] bank_ready,
  input  logic [39:0] bank_node [BANKS],
  input  logic [1:0] bank_entry [BANKS],

  output logic nf_valid,
  input  logic nf_ready_q,
  output logic [63:0] nf_addr,
  output logic [2:0] nf_id,

  output logic empty
);

  typedef struct packed {
    logic [2:0] id;
    logic [39:0] node;
  } fetch_t;

  logic take;
  logic sender_ready;
  fetch_t fetch_in;
  fetch_t fetch_out;

  // round robin
  if (BANKS > 1) begin : g_pick
    logic priority_bank;
    logic pick;

    always_comb begin
      pick = priority_bank;
      if (!bank_valid[priority_bank]) begin
        pick = ~priority_bank;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        priority_bank <= 1'b0;
      end else if (take) begin
        priority_bank <= ~pick;
      end
    end

    assign fetch_in.id = {pick, bank_entry[pick]};
    assign fetch_in.node = bank_node[pick];

    always_comb begin
      bank_ready = '0;
      bank_ready[pick] = take;
    end
  end else begin : g_single
    assign fetch_in.id = {1'b0, bank_entry[0]};
    assign fetch_in.node = bank_node[0];
    assign bank_ready = take;
  end

  assign take = (|bank_valid) & sender_ready;

  vmap_slice_sender #(.WIDTH($bits(fetch_t)), .DEPTH(3)) u_sender (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .port_open(port_open),
    .in_valid(|bank_valid),
    .in_ready(sender_ready),
    .in_data(fetch_in),
    .port_valid(nf_valid),
    .port_ready_q(nf_ready_q),
    .port_data(fetch_out),
    .empty(empty)
  );

  assign nf_addr = {24'b0, fetch_out.node};
  assign nf_id = fetch_out.id;

endmodule
