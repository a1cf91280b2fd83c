module vmap_top_dispatch
  import vmap_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // from the request input
  input  logic issue_valid,
  input  request_t issue_request,
  input  volume_entry_t entry,
  output logic room,
  output logic leave,

  // dispatch bus
  output logic [3:0] dsp_valid,
  input  logic [3:0] dsp_ready,
  output dispatch_t dsp_data,

  // completions made at the top
  output logic local_valid,
  input  logic local_ready,
  output logic [5:0] local_tag,
  output logic [3:0] local_status
);

  localparam int DEPTH = 3;
  localparam int WIDTH = $bits(dispatch_t) + 6;

  logic look_valid;
  request_t look_request;
  logic local_entry;
  logic bank_missing;
  logic [3:0] target;
  logic [3:0] status;
  dispatch_t word;

  logic head_valid;
  logic head_ready;
  logic [WIDTH-1:0] head;
  logic [$clog2(DEPTH+1)-1:0] count;
  logic [3:0] head_slice;
  logic head_local;
  logic head_error;

  // volume macro read in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_valid <= 1'b0;
    end else begin
      look_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    look_request <= issue_request;
  end

  // entry decode
  assign bank_missing = 32'(entry.bank) >= BANKS;
  assign local_entry = !entry.valid | (entry.depth == 2'd0) | bank_missing | look_request.op[1];
  assign status = !entry.valid ? ST_NO_VOLUME : ST_ERROR;

  always_comb begin
    target = 4'b0;
    target[entry.slice] = !local_entry;
  end

  assign word.new_pba = look_request.new_pba;
  assign word.blocks = look_request.blocks;
  assign word.lba = look_request.lba;
  assign word.root = entry.root;
  assign word.depth = entry.depth;
  assign word.bank = entry.bank;
  assign word.tag = look_request.tag;
  assign word.op = look_request.op;

  // The queue's two output entries drive the dispatch bus in turn, so a slice's dsp_ready reaches only a few
  // flops. Issue stops while the queue and the read in flight could fill it, so the read data never has to wait.
  vmap_top_bus_queue #(
    .WIDTH(WIDTH),
    .DEPTH(DEPTH)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(look_valid),
    .in_ready(),
    .in_data({target, local_entry, status == ST_ERROR, word}),
    .out_valid(head_valid),
    .out_ready(head_ready),
    .out_data(head),
    .count(count)
  );

  assign room = (3'(count) + 3'(look_valid)) < 3'(DEPTH);
  assign {head_slice, head_local, head_error, dsp_data} = head;

  assign dsp_valid = head_slice & {4{head_valid}};
  assign local_valid = head_valid & head_local;
  assign local_tag = dsp_data.tag;
  assign local_status = head_error ? ST_ERROR : ST_NO_VOLUME;
  assign head_ready = (|(head_slice & dsp_ready)) | (head_local & local_ready);

  // The request input's credit count sees a departure one cycle late, which only holds its ready a cycle longer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leave <= 1'b0;
    end else begin
      leave <= head_valid & head_ready;
    end
  end

endmodule
