module vmap_top_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,

  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data,

  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int BODY = DEPTH - 1;
  localparam int POINTER_BITS = (BODY > 1) ? $clog2(BODY) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // rows past BODY are never written, they only round the array up to the pointer range
  logic [WIDTH-1:0] body [2**POINTER_BITS];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0] body_count;
  logic push;
  logic pop;
  logic head_free;
  logic head_from_body;
  logic head_from_input;
  logic body_push;

  // the head is a plain register so that out_data leaves a flop
  assign count = body_count + COUNT_BITS'(out_valid);
  assign in_ready = count < COUNT_BITS'(DEPTH);
  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;
  assign head_free = pop | !out_valid;
  assign head_from_body = head_free & (body_count != '0);
  assign head_from_input = head_free & (body_count == '0) & push;
  assign body_push = push & !head_from_input;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (head_from_body | head_from_input) begin
      out_valid <= 1'b1;
    end else if (pop) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_body) begin
      out_data <= body[read_pointer];
    end else if (head_from_input) begin
      out_data <= in_data;
    end
  end

  // body ring
  always_ff @(posedge clk) begin
    if (body_push) begin
      body[write_pointer] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      body_count <= '0;
    end else begin
      if (head_from_body) begin
        read_pointer <= (read_pointer == POINTER_BITS'(BODY - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (body_push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(BODY - 1)) ? '0 : write_pointer + 1'b1;
      end
      body_count <= body_count + COUNT_BITS'(body_push) - COUNT_BITS'(head_from_body);
    end
  end

endmodule
