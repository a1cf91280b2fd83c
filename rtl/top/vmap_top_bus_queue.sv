module vmap_top_bus_queue #(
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

  localparam int BODY = DEPTH - 2;
  localparam int POINTER_BITS = (BODY > 1) ? $clog2(BODY) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // rows past BODY are never written, they only round the array up to the pointer range
  logic [WIDTH-1:0] body [2**POINTER_BITS];
  logic [POINTER_BITS-1:0] body_read;
  logic [POINTER_BITS-1:0] body_write;
  logic [COUNT_BITS-1:0] body_count;
  logic body_valid;
  logic [WIDTH-1:0] body_head;

  logic [1:0] entry_valid;
  logic [1:0][WIDTH-1:0] entry;
  logic read_select;
  logic write_select;
  logic push;
  logic pop;
  logic fill;
  logic fill_from_body;
  logic body_push;

  // The bus is driven by one of two entries in turn. out_ready only moves the entry select and the valid flops;
  // a taken entry is refilled at the next edge while the other one is offered.
  assign count = body_count + COUNT_BITS'(entry_valid[0]) + COUNT_BITS'(entry_valid[1]);
  assign in_ready = count < COUNT_BITS'(DEPTH);
  assign push = in_valid & in_ready;
  assign out_valid = entry_valid[read_select];
  assign out_data = entry[read_select];
  assign pop = out_valid & out_ready;

  // the next entry in turn is filled from the body, or from the input while the body is empty
  assign body_valid = body_count != '0;
  assign body_head = body[body_read];
  assign fill_from_body = !entry_valid[write_select] & body_valid;
  assign fill = !entry_valid[write_select] & (body_valid | push);
  assign body_push = push & (body_valid | entry_valid[write_select]);

  for (genvar i = 0; i < 2; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!entry_valid[i]) begin
        entry[i] <= body_valid ? body_head : in_data;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
      end else if (pop && read_select == 1'(i)) begin
        entry_valid[i] <= 1'b0;
      end else if (fill && write_select == 1'(i)) begin
        entry_valid[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= 1'b0;
      write_select <= 1'b0;
    end else begin
      read_select <= read_select ^ pop;
      write_select <= write_select ^ fill;
    end
  end

  // body ring
  always_ff @(posedge clk) begin
    if (body_push) begin
      body[body_write] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      body_read <= '0;
      body_write <= '0;
      body_count <= '0;
    end else begin
      if (fill_from_body) begin
        body_read <= (body_read == POINTER_BITS'(BODY - 1)) ? '0 : body_read + 1'b1;
      end
      if (body_push) begin
        body_write <= (body_write == POINTER_BITS'(BODY - 1)) ? '0 : body_write + 1'b1;
      end
      body_count <= body_count + COUNT_BITS'(body_push) - COUNT_BITS'(fill_from_body);
    end
  end

endmodule
