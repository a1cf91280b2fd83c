module vmap_slice_queue
  import vmap_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_open,

  input  logic dsp_valid_q,
  input  dispatch_t dsp_data_q,
  output logic dsp_ready,

  output logic [BANKS-1:0] walk_valid,
  input  logic [BANKS-1:0] walk_ready,
  output dispatch_t walk,

  output logic empty
);

  localparam int RING_DEPTH = QUEUE_DEPTH - 1;
  localparam int POINTER_BITS = $clog2(RING_DEPTH);
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  // head register in front of a ring of the later entries
  dispatch_t head;
  logic head_valid;
  logic head_select;
  dispatch_t ring [RING_DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0] ring_count;
  logic dsp_ready_d;

  logic push;
  logic pop;
  logic ring_has;
  logic ring_read;
  logic ring_write;
  dispatch_t ring_head;
  logic [COUNT_BITS:0] committed;
  logic ready_fell;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    logic [POINTER_BITS-1:0] result;
    result = pointer + 1'b1;
    if (pointer == POINTER_BITS'(RING_DEPTH - 1)) begin
      result = '0;
    end
    return result;
  endfunction

  // A dispatch that finds the queue empty goes to its bank straight from the input register, which
  // saves a cycle of latency. The walk word fans out across the bank's admission logic, so its select
  // has a register copy of head_valid to itself.
  assign push = dsp_valid_q & dsp_ready_d;
  assign walk = head_select ? head : dsp_data_q;

  always_comb begin
    walk_valid = '0;
    for (int b = 0; b < BANKS; b++) begin
      walk_valid[b] = (head_valid | push) & (BANKS == 1 || int'(walk.bank) == b);
    end
  end

  assign pop = |(walk_valid & walk_ready);

  // entry movement
  assign ring_has = ring_count != '0;
  assign ring_read = head_valid & pop & ring_has;
  assign ring_write = push & head_valid & (ring_has | ~pop);

  always_comb begin
    ring_head = ring[0];
    for (int i = 1; i < RING_DEPTH; i++) begin
      if (read_pointer == POINTER_BITS'(i)) begin
        ring_head = ring[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ring_write) begin
      ring[write_pointer] <= dsp_data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_valid || pop) begin
      head <= ring_has ? ring_head : dsp_data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_select <= 1'b0;
      read_pointer <= '0;
      write_pointer <= '0;
      ring_count <= '0;
    end else begin
      if (!head_valid) begin
        head_valid <= push & ~pop;
        head_select <= push & ~pop;
      end else if (pop) begin
        head_valid <= ring_has | push;
        head_select <= ring_has | push;
      end
      if (ring_read) begin
        read_pointer <= advance(read_pointer);
      end
      if (ring_write) begin
        write_pointer <= advance(write_pointer);
      end
      ring_count <= ring_count + COUNT_BITS'(ring_write) - COUNT_BITS'(ring_read);
    end
  end

  // Ready is a register seen by the top a cycle late, so it is raised only while the queue has room
  // for the transfer that may be under way in this cycle and one more. Pops are left out to keep the
  // bank's ready off this path.
  assign committed = (COUNT_BITS + 1)'(head_valid) + (COUNT_BITS + 1)'(ring_count) + (COUNT_BITS + 1)'(push)
                   + (COUNT_BITS + 1)'(dsp_ready);
  assign ready_fell = dsp_ready_d & ~dsp_ready;

  always_ff @(posedge clk) begin
    dsp_ready <= port_open & ~ready_fell & (committed < (COUNT_BITS + 1)'(QUEUE_DEPTH));
    dsp_ready_d <= port_open & dsp_ready;
  end

  assign empty = ~head_valid & ~push;

endmodule
