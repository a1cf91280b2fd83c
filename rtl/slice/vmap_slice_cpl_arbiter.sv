module vmap_slice_cpl_arbiter
  import vmap_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic port_open,

  input  logic [BANKS-1:0] bank_valid,
  output logic [BANKS-1:0] bank_ready,
  input  logic [255:0] bank_data [BANKS],
  input  logic [5:0] bank_tag [BANKS],
  input  logic [2:0] bank_count [BANKS],
  input  logic [3:0] bank_status [BANKS],

  output logic cpl_valid,
  input  logic cpl_ready_q,
  output logic [255:0] cpl_data,
  output logic [5:0] cpl_tag,
  output logic [2:0] cpl_count,
  output logic [3:0] cpl_status,

  output logic empty
);

  typedef struct packed {
    logic [255:0] data;
    logic [5:0] tag;
    logic [2:0] count;
    logic [3:0] status;
  } completion_t;

  logic take;
  logic sender_ready;
  completion_t completion_in;
  completion_t completion_out;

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

    assign completion_in.data = bank_data[pick];
    assign completion_in.tag = bank_tag[pick];
    assign completion_in.count = bank_count[pick];
    assign completion_in.status = bank_status[pick];

    always_comb begin
      bank_ready = '0;
      bank_ready[pick] = take;
    end
  end else begin : g_single
    assign completion_in.data = bank_data[0];
    assign completion_in.tag = bank_tag[0];
    assign completion_in.count = bank_count[0];
    assign completion_in.status = bank_status[0];
    assign bank_ready = take;
  end

  assign take = (|bank_valid) & sender_ready;

  vmap_slice_sender #(.WIDTH($bits(completion_t)), .DEPTH(3), .CLOCK_GATES(1'b1)) u_sender (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .port_open(port_open),
    .in_valid(|bank_valid),
    .in_ready(sender_ready),
    .in_data(completion_in),
    .port_valid(cpl_valid),
    .port_ready_q(cpl_ready_q),
    .port_data(completion_out),
    .empty(empty)
  );

  assign cpl_data = completion_out.data;
  assign cpl_tag = completion_out.tag;
  assign cpl_count = completion_out.count;
  assign cpl_status = completion_out.status;

endmodule
