module vmap_top_bist
  import vmap_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // start requests
  input  logic tap_start,
  input  logic reg_start,

  // volume table and completion buffer macros
  output bist_bus_t volume_bist,
  output bist_bus_t completion_bist,
  input  logic [3:0] volume_fail,
  input  logic [31:0] volume_fail_addr,
  input  logic [1:0] completion_fail,
  input  logic [11:0] completion_fail_addr,

  // slices
  output logic [3:0] slice_start,
  input  logic [3:0] slice_done,
  input  logic [SLICES*6*BANKS-1:0] slice_fail,
  input  logic [SLICES*48*BANKS-1:0] slice_fail_addr,

  // results
  output logic busy,
  output logic done,
  output logic pass,
  output logic [SLICES*6*BANKS+5:0] fail,
  output logic [8*(SLICES*6*BANKS+6)-1:0] fail_addr
);

  localparam int UNITS = SLICES + 2;
  localparam int SLICE_MACROS = SLICES * 6 * BANKS;

  logic tap_start_sync;
  logic tap_start_previous;
  logic [1:0] settle_count;
  logic tap_request;
  logic start;
  logic volume_done;
  logic completion_done;
  logic [UNITS-1:0] unit_done;
  logic [UNITS-1:0] unit_restarted;
  logic all_finished;
  logic finishing;
  logic [11:0] completion_fail_addr_q;
  logic [8*SLICE_MACROS+31:0] other_fail_addr_q;

  // tap start, taken on its rising edge
  vmap_sync #(
    .WIDTH(1)
  ) u_tap_start_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(tap_start),
    .q(tap_start_sync)
  );

  // The synchronizer reads low for two cycles after reset even when the bit is held high, so edges are ignored until
  // it has settled to avoid restarting a run from a start bit left set across a core reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_start_previous <= 1'b0;
      settle_count <= '0;
    end else begin
      tap_start_previous <= tap_start_sync;
      if (settle_count != 2'd3) begin
        settle_count <= settle_count + 2'd1;
      end
    end
  end

  assign tap_request = tap_start_sync && !tap_start_previous && (settle_count == 2'd3);

  // a start during a run is ignored, also in the cycle before busy rises
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= (tap_request || reg_start) && !busy && !start;
    end
  end

  assign slice_start = {4{start}};

  // engines for the top macros
  vmap_march #(
    .ADDR_BITS(8)
  ) u_volume_march (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .busy(),
    .done(volume_done),
    .bist(volume_bist)
  );

  vmap_march #(
    .ADDR_BITS(6)
  ) u_completion_march (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .busy(),
    .done(completion_done),
    .bist(completion_bist)
  );

  // completion of every unit
  // A slice may still show done from the previous run for a few cycles after the start pulse, so each unit counts
  // only after its done has been seen low since the start.
  assign unit_done = {completion_done, volume_done, slice_done};
  assign all_finished = &(unit_done & unit_restarted);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_restarted <= '0;
      busy <= 1'b0;
      finishing <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
    end else if (start) begin
      unit_restarted <= '0;
      busy <= 1'b1;
      finishing <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
    end else if (busy) begin
      unit_restarted <= unit_restarted | ~unit_done;
      finishing <= all_finished && !finishing;
      if (finishing) begin
        busy <= 1'b0;
        done <= 1'b1;
        pass <= !(|fail);
      end
    end
  end

  // results, in macro order: slices 0 to 3, volume 0 to 3, completion 0 and 1
  always_ff @(posedge clk) begin
    fail <= {completion_fail, volume_fail, slice_fail};
    completion_fail_addr_q <= completion_fail_addr;
    other_fail_addr_q <= {volume_fail_addr, slice_fail_addr};
  end

  assign fail_addr = {2'b00, completion_fail_addr_q[11:6], 2'b00, completion_fail_addr_q[5:0], other_fail_addr_q};

endmodule
