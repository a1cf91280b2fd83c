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

  // toward the register file on the core clock
  output logic request,
  output logic hold_write,
  output logic [11:0] hold_addr,
  output logic [31:0] hold_wdata,
  input  logic core_ack,
  input  logic core_busy,
  input  logic [31:0] core_rdata,
  input  logic core_running
);

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    WAIT = 2'd1,
    CHECK = 2'd2,
    DONE = 2'd3
  } state_t;

  state_t state;
  logic req_q;
  logic write_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;
  logic ack_sync;
  logic busy_sync;
  logic [1:0] settle_count;
  logic settled;
  logic answer_stale;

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

  // core side status
  vmap_sync #(
    .WIDTH(2)
  ) u_status_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d({core_busy, core_ack}),
    .q({busy_sync, ack_sync})
  );

  // The synchronizer reads 0 for two cycles after reset, so no access starts before it shows the core side's state.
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
  // An answer can still be crossing when the core enters reset, and reg_ack must not rise once it has. The
  // acknowledge and read data flops therefore sample core_running from the clk domain directly: a two-flop
  // synchronizer would see the reset too late. Their outputs have a whole reg_clk period to settle before
  // they are read. A withheld answer leaves request high, and the core answers it again after its reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      ack_flop <= 1'b0;
      reg_rdata <= '0;
      answer_stale <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (req_q && settled && !busy_sync) begin
            request <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (!ack_sync) begin
            answer_stale <= 1'b0;
          end else if (!answer_stale) begin
            ack_flop <= core_running;
            reg_rdata <= (hold_write || !core_running) ? 32'b0 : core_rdata;
            state <= CHECK;
          end
        end
        CHECK: begin
          if (ack_flop) begin
            request <= 1'b0;
            state <= DONE;
          end else begin
            reg_rdata <= '0;
            answer_stale <= 1'b1;
            state <= WAIT;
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
