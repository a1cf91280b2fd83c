module vmap_top_regport (
  input  logic clk,
  input  logic rst_n,

  // register port pins
  input  logic reg_req,
  input  logic reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic ack_flop,
  output logic [31:0] reg_rdata,

  // core reset pin and core side status
  input  logic core_reset_n,
  input  logic table_ready,

  // toward the register file on the core clock
  output logic request,
  output logic hold_write,
  output logic [11:0] hold_addr,
  output logic [31:0] hold_wdata,
  input  logic core_ack,
  input  logic core_busy,
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    WAIT = 2'd1,
    DONE = 2'd2
  } state_t;

  state_t state;
  logic req_q;
  logic write_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;
  logic ack_sync;
  logic busy_sync;
  logic table_sync;
  logic core_up;
  logic [1:0] settle_count;
  logic settled;
  logic caught;

  // pin sampling
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= reg_write;
    addr_q <= reg_addr;
    wdata_q <= reg_wdata;
  end

  // synchronizers
  vmap_sync #(
    .WIDTH(3)
  ) u_status_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d({table_ready, core_busy, core_ack}),
    .q({table_sync, busy_sync, ack_sync})
  );

  vmap_sync #(
    .WIDTH(1)
  ) u_core_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(core_reset_n),
    .q(core_up)
  );

  // The synchronizers read 0 for two cycles after reset, so no access starts before they show the core side's state.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  assign settled = (settle_count == 2'd3);

  // four-phase sequence
  // The hold registers have no reset and change only in IDLE, so the core side never sees them move while
  // request is high, not even across a reset of this domain.
  // An access that sees core_up low is caught by the core reset. It keeps request high and takes the register
  // file's answer after the sweep, with data 0. table_ready falls with the core's acknowledge and stays low
  // through the sweep, so an acknowledge from before the reset has left the synchronizer before it is taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      caught <= 1'b0;
      ack_flop <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          caught <= 1'b0;
          if (req_q && settled && !busy_sync) begin
            request <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (!core_up) begin
            caught <= 1'b1;
          end else if (ack_sync && table_sync) begin
            ack_flop <= 1'b1;
            reg_rdata <= (hold_write || caught) ? 32'b0 : core_rdata;
            request <= 1'b0;
            state <= DONE;
          end
        end
        default: begin
          if (!req_q) begin
            ack_flop <= 1'b0;
            reg_rdata <= '0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && !request) begin
      hold_write <= write_q;
      hold_addr <= addr_q;
      hold_wdata <= wdata_q;
    end
  end

endmodule
