module vmap_top_request
  import vmap_pkg::*;
#(
  parameter int CREDITS = 6
) (
  input  logic clk,
  input  logic rst_n,

  // request port
  input  logic req_valid,
  input  logic [127:0] req_data,
  input  logic req_ready_port,
  output logic ready_flop,

  // volume table read
  input  logic table_ready,
  input  logic table_free,
  output logic lookup_read,
  output logic [9:0] lookup_volume,

  // to the dispatcher
  input  logic dispatch_room,
  input  logic dispatch_leave,
  output logic issue_valid,
  output request_t issue_request,

  // completion release
  input  logic release_valid,
  input  logic [5:0] release_tag,

  input  logic hold,
  output logic [15:0] duplicate_count,
  output logic none_in_flight
);

  localparam int STORED_BITS = 106;
  localparam int COUNT_BITS = $clog2(CREDITS + 2);

  logic in_valid;
  logic in_ready;
  logic [STORED_BITS-1:0] in_request;
  logic arrival;

  logic queue_push;
  logic queue_valid;
  logic queue_pop;
  logic [STORED_BITS-1:0] queue_request;

  logic [STORED_BITS-1:0] candidate;
  logic candidate_valid;
  logic [5:0] candidate_tag;
  logic tag_busy;
  logic blocked_seen;
  logic [TAGS-1:0] in_flight;
  logic [COUNT_BITS-1:0] pending;
  logic [COUNT_BITS-1:0] pending_next;

  // port sampling, no logic before the flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      in_valid <= req_valid;
      in_ready <= req_ready_port;
    end
  end

  always_ff @(posedge clk) begin
    in_request <= req_data[STORED_BITS-1:0];
  end

  assign arrival = in_valid & in_ready;

  // waiting requests
  vmap_top_queue #(
    .WIDTH(STORED_BITS),
    .DEPTH(CREDITS)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(queue_push),
    .in_ready(),
    .in_data(in_request),
    .out_valid(queue_valid),
    .out_ready(queue_pop),
    .out_data(queue_request),
    .count()
  );

  // the oldest request goes next, straight from the input register when nothing waits
  assign candidate_valid = queue_valid | arrival;
  assign candidate = queue_valid ? queue_request : in_request;
  assign candidate_tag = candidate[7:2];
  assign tag_busy = in_flight[candidate_tag];

  // The table is read whenever a candidate exists, so the macro address does not wait for the tag check.
  assign lookup_read = candidate_valid & table_ready;
  assign lookup_volume = candidate[17:8];
  assign issue_valid = candidate_valid & table_ready & table_free & dispatch_room & !tag_busy;
  assign issue_request = request_t'({22'b0, candidate});
  assign queue_pop = queue_valid & issue_valid;
  assign queue_push = arrival & (queue_valid | !issue_valid);

  // tags in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        if (issue_valid && candidate_tag == 6'(t)) begin
          in_flight[t] <= 1'b1;
        end else if (release_valid && release_tag == 6'(t)) begin
          in_flight[t] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      none_in_flight <= 1'b1;
    end else begin
      none_in_flight <= (in_flight == '0) & !candidate_valid & (pending == '0);
    end
  end

  // duplicate tags, counted once per held request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked_seen <= 1'b0;
      duplicate_count <= '0;
    end else if (issue_valid) begin
      blocked_seen <= 1'b0;
    end else if (candidate_valid && tag_busy && !blocked_seen) begin
      blocked_seen <= 1'b1;
      duplicate_count <= duplicate_count + 16'd1;
    end
  end

  // credits
  // req_ready is a flop and a transfer is only seen a cycle later. A slot is kept for the transfer that may be
  // happening now as well as for the next one.
  assign pending_next = pending + COUNT_BITS'(arrival) - COUNT_BITS'(dispatch_leave);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      ready_flop <= 1'b0;
    end else begin
      pending <= pending_next;
      ready_flop <= table_ready & !hold & ((pending_next + COUNT_BITS'(req_ready_port)) < COUNT_BITS'(CREDITS));
    end
  end

endmodule
