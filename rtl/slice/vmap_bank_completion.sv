module vmap_bank_completion
  import vmap_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic push,
  input  logic [255:0] push_data,
  input  logic [5:0] push_tag,
  input  logic [2:0] push_count,
  input  logic [3:0] push_status,
  output logic space,
  output logic pop,

  output logic cpl_valid,
  input  logic cpl_ready,
  output logic [255:0] cpl_data,
  output logic [5:0] cpl_tag,
  output logic [2:0] cpl_count,
  output logic [3:0] cpl_status
);

  logic [1:0] held;
  logic [255:0] second_data;
  logic [5:0] second_tag;
  logic [2:0] second_count;
  logic [3:0] second_status;
  logic move_up;
  logic head_load;
  logic second_load;
  logic head_clk;
  logic second_clk;

  assign cpl_valid = held != 2'd0;
  assign pop = cpl_valid & cpl_ready;
  assign space = (held != 2'd2) | pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= held + 2'(push) - 2'(pop);
    end
  end

  // the head is a register, the second entry moves up behind it
  assign move_up = (held == 2'd2) & pop;
  assign head_load = move_up | (push & ((held == 2'd0) | ((held == 2'd1) & pop)));
  assign second_load = push & (((held == 2'd1) & ~pop) | move_up);

  vmap_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .scan_en(scan_en),
    .gclk(head_clk)
  );

  vmap_clock_gate u_second_gate (
    .clk(clk),
    .enable(second_load),
    .scan_en(scan_en),
    .gclk(second_clk)
  );

  always_ff @(posedge head_clk) begin
    cpl_data <= move_up ? second_data : push_data;
    cpl_tag <= move_up ? second_tag : push_tag;
    cpl_count <= move_up ? second_count : push_count;
    cpl_status <= move_up ? second_status : push_status;
  end

  always_ff @(posedge second_clk) begin
    second_data <= push_data;
    second_tag <= push_tag;
    second_count <= push_count;
    second_status <= push_status;
  end

endmodule
