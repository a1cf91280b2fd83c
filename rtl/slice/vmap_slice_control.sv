module vmap_slice_control
  import vmap_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_open,

  input  logic ctl_valid_q,
  input  logic [1:0] ctl_cmd_q,
  input  logic ctl_bank_q,
  input  logic [39:0] ctl_node_q,
  output logic ctl_ready,

  output logic [BANKS-1:0] command_valid,
  input  logic [BANKS-1:0] command_ready,
  output logic [1:0] command,
  output logic [39:0] command_node,
  input  logic [BANKS-1:0] command_done,

  input  logic fill_dropped,
  input  logic [BANKS-1:0] bank_fill_dropped,

  input  logic [BANKS-1:0] bank_idle,
  input  logic shell_empty,

  output logic sts_done,
  output logic [15:0] sts_fill_drops,
  output logic sts_idle
);

  logic held;
  logic ctl_ready_d;
  logic accept;
  logic present;
  logic absent_done;
  logic issue;
  logic [BANKS:0] drop_events;
  logic [1:0] drops;

  // command register
  assign accept = ctl_valid_q & ctl_ready_d;
  assign present = int'(ctl_bank_q) < BANKS;
  assign issue = |(command_valid & command_ready);

  if (BANKS > 1) begin : g_route
    logic held_bank;

    always_ff @(posedge clk) begin
      if (accept) begin
        held_bank <= ctl_bank_q;
      end
    end

    always_comb begin
      command_valid = '0;
      command_valid[held_bank] = held;
    end
  end else begin : g_single
    assign command_valid = held;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (accept) begin
      held <= present;
    end else if (issue) begin
      held <= 1'b0;
    end
  end

  // A command for a bank this slice does not have is finished at once and changes nothing, so that
  // firmware waiting for its done bit does not hang.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      absent_done <= 1'b0;
    end else begin
      absent_done <= accept & ~present;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      command <= ctl_cmd_q;
      command_node <= ctl_node_q;
    end
  end

  // Commands are rare and the register holds one, so ready is raised for a single cycle and then
  // kept low for two while a transfer may still be on its way.
  always_ff @(posedge clk) begin
    ctl_ready <= port_open & ~held & ~accept & ~ctl_ready & ~ctl_ready_d;
    ctl_ready_d <= port_open & ctl_ready;
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_events <= '0;
    end else begin
      drop_events <= {bank_fill_dropped, fill_dropped};
    end
  end

  always_comb begin
    drops = '0;
    for (int i = 0; i <= BANKS; i++) begin
      drops = drops + 2'(drop_events[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_done <= 1'b0;
      sts_fill_drops <= '0;
      sts_idle <= 1'b0;
    end else begin
      sts_done <= (|command_done) | absent_done;
      sts_fill_drops <= sts_fill_drops + 16'(drops);
      sts_idle <= (&bank_idle) & shell_empty & ~held & ~accept & ~absent_done;
    end
  end

endmodule
