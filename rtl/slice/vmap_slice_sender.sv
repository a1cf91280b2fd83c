module vmap_slice_sender
  import vmap_pkg::*;
#(
  parameter int WIDTH = 64,
  parameter int DEPTH = 3,
  parameter bit CLOCK_GATES = 1'b0
)
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic port_open,

  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic port_valid,
  input  logic port_ready_q,
  output logic [WIDTH-1:0] port_data,

  output logic empty
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [COUNT_BITS-1:0] count;
  logic valid_d;

  logic accepted;
  logic refused;
  logic [COUNT_BITS-1:0] count_after;
  logic [POINTER_BITS-1:0] head_after;
  logic [POINTER_BITS-1:0] pick;
  logic [WIDTH-1:0] picked;
  logic next_valid;
  logic offset;
  logic push;
  logic [COUNT_BITS-1:0] available;
  logic stored;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer, input logic step);
    logic [POINTER_BITS-1:0] result;
    result = pointer;
    if (step) begin
      if (pointer == POINTER_BITS'(DEPTH - 1)) begin
        result = '0;
      end else begin
        result = pointer + 1'b1;
      end
    end
    return result;
  endfunction

  // outcome of the beat offered in the previous cycle
  assign accepted = valid_d & port_ready_q;
  assign refused = valid_d & ~port_ready_q;
  assign count_after = count - COUNT_BITS'(accepted);
  assign head_after = advance(head, accepted);

  // entry storage; a new entry can be offered in the cycle it arrives
  assign in_ready = count_after < COUNT_BITS'(DEPTH);
  assign push = in_valid & in_ready;
  assign available = count_after + COUNT_BITS'(push);

  // The next beat is offered before the outcome of the current one is known. This relies on the
  // receiver keeping ready low for at least two cycles once it drops, so a speculative beat behind
  // a refused one is refused too and the sender rewinds to the head.
  always_comb begin
    next_valid = 1'b0;
    offset = 1'b0;
    if (refused) begin
      next_valid = ~port_valid & (available != '0);
    end else if (port_valid) begin
      next_valid = port_ready_q & (available >= COUNT_BITS'(2));
      offset = 1'b1;
    end else begin
      next_valid = available != '0;
    end
  end

  assign pick = advance(head_after, offset);
  assign stored = COUNT_BITS'(offset) < count_after;

  // wide senders load each entry and the port register through a clock gate
  if (CLOCK_GATES) begin : g_gated
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic entry_clk;
      logic [WIDTH-1:0] stored;

      vmap_clock_gate u_gate (
        .clk(clk),
        .enable(push & (tail == POINTER_BITS'(i))),
        .scan_en(scan_en),
        .gclk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= in_data;
      end

      assign entry[i] = stored;
    end

    logic port_clk;

    vmap_clock_gate u_port_gate (
      .clk(clk),
      .enable(next_valid),
      .scan_en(scan_en),
      .gclk(port_clk)
    );

    always_ff @(posedge port_clk) begin
      port_data <= picked;
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      if (push) begin
        entry[tail] <= in_data;
      end
    end

    always_ff @(posedge clk) begin
      if (next_valid) begin
        port_data <= picked;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      head <= head_after;
      tail <= advance(tail, push);
      count <= count_after + COUNT_BITS'(push);
    end
  end

  // port registers
  always_ff @(posedge clk) begin
    port_valid <= port_open & next_valid;
    valid_d <= port_open & port_valid;
  end

  always_comb begin
    picked = in_data;
    for (int i = 0; i < DEPTH; i++) begin
      if (stored && pick == POINTER_BITS'(i)) begin
        picked = entry[i];
      end
    end
  end

  assign empty = (count == '0) & ~port_valid & ~valid_d;

  // assertions wait for the first reset, since the state before it is arbitrary
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // a refused speculative beat must see ready low in the next cycle as well
  refused_stays_refused : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (refused && port_valid) |=> !port_ready_q);

endmodule
