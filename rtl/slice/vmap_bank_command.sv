module vmap_bank_command
  import vmap_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic ctl_valid,
  output logic ctl_ready,
  input  logic [1:0] ctl_cmd,
  input  logic [39:0] ctl_node,
  output logic ctl_done,

  // miss entries drop the fills of invalidated nodes
  output logic invalidate,
  output logic invalidate_all,
  output logic [39:0] invalidate_node,

  // one read pass for each slot the command visits
  output logic pass_active,
  output logic pass_ready,
  output logic [7:0] pass_slot,
  output logic pass_whole_bank,
  output logic pass_invalidate,
  output logic [31:0] pass_tag,
  input  logic grant,
  input  logic pass_done,

  // writebacks still open when the passes end
  input  logic [2:0] open_after,
  input  logic done_pop,

  output logic busy
);

  localparam logic [1:0] S_IDLE = 2'd0;
  localparam logic [1:0] S_PASS = 2'd1;
  localparam logic [1:0] S_WAIT = 2'd2;

  logic [1:0] state;
  logic [1:0] command;
  logic [39:0] node;
  logic [1:0] age;
  logic granted;
  logic [2:0] countdown;
  logic accept;

  assign ctl_ready = state == S_IDLE;
  assign accept = ctl_valid & ctl_ready;

  assign invalidate = accept & ((ctl_cmd == CMD_INVALIDATE_NODE) | (ctl_cmd == CMD_INVALIDATE_BANK));
  assign invalidate_all = ctl_cmd == CMD_INVALIDATE_BANK;
  assign invalidate_node = ctl_node;

  assign pass_active = state == S_PASS;
  // a slot is claimed two cycles before its pass can be granted
  assign pass_ready = (state == S_PASS) & age[1] & ~granted;
  assign pass_whole_bank = (command == CMD_WRITEBACK_BANK) | (command == CMD_INVALIDATE_BANK);
  assign pass_invalidate = (command == CMD_INVALIDATE_NODE) | (command == CMD_INVALIDATE_BANK);
  assign pass_tag = node[39:8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      age <= '0;
      granted <= 1'b0;
      countdown <= '0;
      ctl_done <= 1'b0;
    end else begin
      ctl_done <= 1'b0;
      case (state)
        S_IDLE: begin
          if (accept) begin
            state <= S_PASS;
            age <= '0;
            granted <= 1'b0;
          end
        end
        S_PASS: begin
          age <= {age[1] | age[0], 1'b1};
          if (grant) begin
            granted <= 1'b1;
          end
          if (pass_done) begin
            age <= '0;
            granted <= 1'b0;
            if (!pass_whole_bank || pass_slot == 8'hff) begin
              state <= S_WAIT;
              countdown <= open_after;
            end
          end
        end
        default: begin
          if (countdown == '0) begin
            state <= S_IDLE;
            ctl_done <= 1'b1;
          end else if (done_pop) begin
            countdown <= countdown - 3'd1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      command <= ctl_cmd;
      node <= ctl_node;
      if ((ctl_cmd == CMD_WRITEBACK_BANK) || (ctl_cmd == CMD_INVALIDATE_BANK)) begin
        pass_slot <= '0;
      end else begin
        pass_slot <= ctl_node[7:0] ^ ctl_node[15:8];
      end
    end else if (pass_done && pass_whole_bank) begin
      pass_slot <= pass_slot + 8'd1;
    end
  end

  assign busy = state != S_IDLE;

endmodule
