module vmap_top_regfile
  import vmap_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // from the register port front end
  input  logic request,
  input  logic hold_write,
  input  logic [11:0] hold_addr,
  input  logic [31:0] hold_wdata,
  output logic ack,
  output logic busy,
  output logic [31:0] rdata,

  // volume table
  input  logic table_ready,
  input  logic [63:0] table_entry,
  output logic access_valid,
  output logic access_write,
  output logic [9:0] access_volume,
  output logic [63:0] access_wdata,

  // slice commands
  output logic [3:0] ctl_valid,
  input  logic [3:0] ctl_ready,
  output logic [1:0] ctl_cmd,
  output logic ctl_bank,
  output logic [39:0] ctl_node,
  input  logic [3:0] sts_done,

  // status
  input  logic [3:0] sts_idle,
  input  logic none_in_flight,
  input  logic [3:0][15:0] slice_fill_drops,
  input  logic [15:0] top_fill_drops,
  input  logic [15:0] duplicate_count,

  // memory test
  output logic bist_start,
  output logic bist_hold,
  input  logic bist_busy,
  input  logic bist_done,
  input  logic bist_pass,
  input  logic [SLICES*6*BANKS+5:0] bist_fail,
  input  logic [8*(SLICES*6*BANKS+6)-1:0] bist_fail_addr
);

  localparam logic [31:0] ID_VALUE = {16'hA570, 8'h00, 4'(SLICES), 4'(BANKS)};

  localparam logic [11:0] ADDR_ID = 12'h800;
  localparam logic [11:0] ADDR_CMD = 12'h801;
  localparam logic [11:0] ADDR_CMD_NODE_LO = 12'h802;
  localparam logic [11:0] ADDR_CMD_NODE_HI = 12'h803;
  localparam logic [11:0] ADDR_STATUS = 12'h804;
  localparam logic [11:0] ADDR_FILL_DROP_S0 = 12'h808;
  localparam logic [11:0] ADDR_FILL_DROP_S1 = 12'h809;
  localparam logic [11:0] ADDR_FILL_DROP_S2 = 12'h80A;
  localparam logic [11:0] ADDR_FILL_DROP_S3 = 12'h80B;
  localparam logic [11:0] ADDR_FILL_DROP_TOP = 12'h80C;
  localparam logic [11:0] ADDR_DUP_TAG = 12'h80D;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h810;
  localparam logic [11:0] ADDR_BIST_FAIL_LO = 12'h811;
  localparam logic [11:0] ADDR_BIST_FAIL_HI = 12'h812;
  localparam logic [5:0] PAGE_BIST_RESULT = 6'b100001;

  typedef enum logic [2:0] {
    IDLE = 3'd0,
    EXECUTE = 3'd1,
    TABLE = 3'd2,
    TABLE_DATA = 3'd3,
    ANSWER = 3'd4,
    SELECT = 3'd5
  } state_t;

  state_t state;
  logic request_sync;
  logic [4:0] settle_count;
  logic settled;
  logic armed;
  logic write;
  logic [11:0] address;
  logic [31:0] wdata;
  logic [31:0] register_value;
  logic [31:0] control_value;
  logic [31:0] control_read;
  logic result_page;
  logic [7:0][8:0] result_group;
  logic [8:0] result_read;
  logic [5:0] macro;
  logic [63:0] fail_flags;
  logic [63:0][7:0] fail_addresses;

  logic [31:0] staging;
  logic [1:0] cmd_field;
  logic [1:0] slice_field;
  logic bank_field;
  logic [39:0] node_field;
  logic [1:0] cmd_slice;
  logic cmd_done;
  logic cmd_start;

  // request from reg_clk
  vmap_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_sync)
  );

  // An access that was waiting when the core reset ended is answered with 0 and not performed. One that began while
  // rst_n was low can take two reg_clk cycles and the synchronizer to show up, about 17 clk cycles, so the port is
  // armed only after 24 cycles, and only once request has been seen low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
      armed <= 1'b0;
    end else begin
      if (!settled) begin
        settle_count <= settle_count + 5'd1;
      end
      if (settled && !request_sync) begin
        armed <= 1'b1;
      end
    end
  end

  assign settled = (settle_count == 5'd24);

  // register read values, in two stages
  // The BIST results lie along the spine, so the read multiplexer is cut by a register. SELECT gives it the cycle.
  assign macro = address[5:0];
  assign fail_flags = 64'(bist_fail);
  assign fail_addresses = (64 * 8)'(bist_fail_addr);

  always_comb begin
    control_value = 32'b0;
    case (address)
      ADDR_ID: control_value = ID_VALUE;
      ADDR_CMD: control_value = {15'b0, cmd_done, 7'b0, bank_field, 2'b0, slice_field, 2'b0, cmd_field};
      ADDR_CMD_NODE_LO: control_value = node_field[31:0];
      ADDR_CMD_NODE_HI: control_value = {24'b0, node_field[39:32]};
      ADDR_STATUS: control_value = {27'b0, none_in_flight, sts_idle};
      ADDR_FILL_DROP_S0: control_value = {16'b0, slice_fill_drops[0]};
      ADDR_FILL_DROP_S1: control_value = {16'b0, slice_fill_drops[1]};
      ADDR_FILL_DROP_S2: control_value = {16'b0, slice_fill_drops[2]};
      ADDR_FILL_DROP_S3: control_value = {16'b0, slice_fill_drops[3]};
      ADDR_FILL_DROP_TOP: control_value = {16'b0, top_fill_drops};
      ADDR_DUP_TAG: control_value = {16'b0, duplicate_count};
      ADDR_BIST_CTRL: control_value = {29'b0, bist_pass, bist_done, 1'b0};
      ADDR_BIST_FAIL_LO: control_value = fail_flags[31:0];
      ADDR_BIST_FAIL_HI: control_value = fail_flags[63:32];
      default: control_value = 32'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    control_read <= control_value;
    result_page <= (address[11:6] == PAGE_BIST_RESULT);
    for (int group = 0; group < 8; group++) begin
      result_group[group] <= {fail_flags[{3'(group), macro[2:0]}], fail_addresses[{3'(group), macro[2:0]}]};
    end
  end

  assign result_read = result_group[macro[5:3]];
  assign register_value = result_page ? {result_read[8], 23'b0, result_read[7:0]} : control_read;

  // access sequence
  assign cmd_start = (state == EXECUTE) & write & (address == ADDR_CMD) & wdata[31] & cmd_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ack <= 1'b0;
      busy <= 1'b0;
      rdata <= '0;
      access_valid <= 1'b0;
      staging <= '0;
      bist_start <= 1'b0;
    end else begin
      bist_start <= 1'b0;
      case (state)
        IDLE: begin
          if (settled && request_sync && !armed) begin
            rdata <= '0;
            ack <= 1'b1;
            busy <= 1'b1;
            state <= ANSWER;
          end else if (request_sync && armed && table_ready) begin
            busy <= 1'b1;
            state <= SELECT;
          end
        end
        SELECT: begin
          state <= EXECUTE;
        end
        EXECUTE: begin
          rdata <= register_value;
          state <= ANSWER;
          if (!address[11]) begin
            if (write && !address[0]) begin
              staging <= wdata;
              rdata <= '0;
              ack <= 1'b1;
            end else begin
              access_valid <= 1'b1;
              state <= TABLE;
            end
          end else begin
            ack <= 1'b1;
            if (write) begin
              rdata <= '0;
              bist_start <= (address == ADDR_BIST_CTRL) & wdata[0] & !bist_busy;
            end
          end
        end
        TABLE: begin
          access_valid <= 1'b0;
          if (write) begin
            rdata <= '0;
            ack <= 1'b1;
            state <= ANSWER;
          end else begin
            state <= TABLE_DATA;
          end
        end
        TABLE_DATA: begin
          rdata <= address[0] ? table_entry[63:32] : table_entry[31:0];
          ack <= 1'b1;
          state <= ANSWER;
        end
        default: begin
          if (!request_sync) begin
            ack <= 1'b0;
            busy <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // access captured from the front end, stable while request is high
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      write <= hold_write;
      address <= hold_addr;
      wdata <= hold_wdata;
    end
  end

  assign access_write = write;
  assign access_volume = address[10:1];
  assign access_wdata = {wdata, staging};

  // command fields and the command in progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_field <= '0;
      slice_field <= '0;
      bank_field <= 1'b0;
      node_field <= '0;
      cmd_done <= 1'b1;
      cmd_slice <= '0;
      ctl_valid <= '0;
      ctl_cmd <= '0;
      ctl_bank <= 1'b0;
      ctl_node <= '0;
    end else begin
      if (state == EXECUTE && write) begin
        if (address == ADDR_CMD && (cmd_done || !wdata[31])) begin
          cmd_field <= wdata[1:0];
          slice_field <= wdata[5:4];
          bank_field <= wdata[8];
        end
        if (address == ADDR_CMD_NODE_LO) begin
          node_field[31:0] <= wdata;
        end
        if (address == ADDR_CMD_NODE_HI) begin
          node_field[39:32] <= wdata[7:0];
        end
      end

      ctl_valid <= ctl_valid & ~ctl_ready;
      if (cmd_start) begin
        cmd_done <= 1'b0;
        cmd_slice <= wdata[5:4];
        ctl_cmd <= wdata[1:0];
        ctl_bank <= wdata[8];
        ctl_node <= node_field;
        ctl_valid <= 4'b1 << wdata[5:4];
      end else if (!cmd_done && ctl_valid == '0 && sts_done[cmd_slice]) begin
        cmd_done <= 1'b1;
      end
    end
  end

  // A run overwrites the volume table, so requests stay stopped until the next core reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_hold <= 1'b0;
    end else if (bist_busy || bist_start) begin
      bist_hold <= 1'b1;
    end
  end

endmodule
