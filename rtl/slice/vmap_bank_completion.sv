module vmap_bank_completion
  import vmap_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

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
  always_ff @(posedge clk) begin
    if (held == 2'd2 && pop) begin
      cpl_data <= second_data;
      cpl_tag <= second_tag;
      cpl_count <= second_count;
      cpl_status <= second_status;
    end else if (push && (held == 2'd0 || (held == 2'd1 && pop))) begin
      cpl_data <= push_data;
      cpl_tag <= push_tag;
      cpl_count <= push_count;
      cpl_status <= push_status;
    end
    if (push && ((held == 2'd1 && !pop) || (held == 2'd2 && pop))) begin
      second_data <= push_data;
      second_tag <= push_tag;
      second_count <= push_count;
      second_status <= push_status;
    end
  end

endmodule
