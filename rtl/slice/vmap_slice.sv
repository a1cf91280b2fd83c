module vmap_slice
  import vmap_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // dispatch from the top
  input  logic dsp_valid,
  output logic dsp_ready,
  input  dispatch_t dsp_data,

  // completions to the top
  output logic cpl_valid,
  input  logic cpl_ready,
  output logic [255:0] cpl_data,
  output logic [5:0] cpl_tag,
  output logic [2:0] cpl_count,
  output logic [3:0] cpl_status,

  // node fetch
  output logic nf_valid,
  input  logic nf_ready,
  output logic [63:0] nf_addr,
  output logic [2:0] nf_id,

  // fill, routed to this slice by the top
  input  logic fill_valid,
  output logic fill_ready,
  input  logic [255:0] fill_data,
  input  logic [2:0] fill_id,
  input  logic [1:0] fill_beat,
  input  logic fill_last,

  // writeback
  output logic wb_valid,
  input  logic wb_ready,
  output logic [255:0] wb_data,
  output logic [63:0] wb_addr,
  output logic [1:0] wb_beat,
  output logic wb_last,
  input  logic wb_done,

  // commands from the register file
  input  logic ctl_valid,
  output logic ctl_ready,
  input  logic [1:0] ctl_cmd,
  input  logic ctl_bank,
  input  logic [39:0] ctl_node,
  output logic sts_done,
  output logic [15:0] sts_fill_drops,
  output logic sts_idle,

  // memory test
  input  logic bist_start,
  output logic bist_done,
  output logic [6*BANKS-1:0] bist_fail,
  output logic [48*BANKS-1:0] bist_fail_addr,

  // scan
  input  logic scan_en,
  input  logic test_mode,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  // reset pipeline
  logic rst_port_q;
  logic rst_core_q;
  logic [BANKS-1:0] rst_bank_q;
  logic port_open;

  always_ff @(posedge clk) begin
    rst_port_q <= rst_n;
    rst_core_q <= rst_port_q;
    rst_bank_q <= {BANKS{rst_port_q}};
  end

  // Handshake outputs close one cycle before the logic behind them enters reset and open one cycle
  // after it leaves, and they are driven only from registers on clk.
  assign port_open = rst_port_q & rst_core_q;

  // input port registers
  logic dsp_valid_q;
  dispatch_t dsp_data_q;
  logic cpl_ready_q;
  logic nf_ready_q;
  logic fill_valid_q;
  logic [255:0] fill_data_q;
  logic [2:0] fill_id_q;
  logic [1:0] fill_beat_q;
  logic fill_last_q;
  logic wb_ready_q;
  logic wb_done_q;
  logic ctl_valid_q;
  logic [1:0] ctl_cmd_q;
  logic ctl_bank_q;
  logic [39:0] ctl_node_q;
  logic bist_start_q;

  always_ff @(posedge clk) begin
    dsp_valid_q <= dsp_valid;
    dsp_data_q <= dsp_data;
    cpl_ready_q <= cpl_ready;
    nf_ready_q <= nf_ready;
    fill_valid_q <= fill_valid;
    fill_data_q <= fill_data;
    fill_id_q <= fill_id;
    fill_beat_q <= fill_beat;
    fill_last_q <= fill_last;
    wb_ready_q <= wb_ready;
    wb_done_q <= wb_done;
    ctl_valid_q <= ctl_valid;
    ctl_cmd_q <= ctl_cmd;
    ctl_bank_q <= ctl_bank;
    ctl_node_q <= ctl_node;
    bist_start_q <= bist_start;
  end

  // bank side signals
  logic [BANKS-1:0] walk_valid;
  logic [BANKS-1:0] walk_ready;
  dispatch_t walk;

  logic [BANKS-1:0] bank_cpl_valid;
  logic [BANKS-1:0] bank_cpl_ready;
  logic [255:0] bank_cpl_data [BANKS];
  logic [5:0] bank_cpl_tag [BANKS];
  logic [2:0] bank_cpl_count [BANKS];
  logic [3:0] bank_cpl_status [BANKS];

  logic [BANKS-1:0] bank_nf_valid;
  logic [BANKS-1:0] bank_nf_ready;
  logic [39:0] bank_nf_node [BANKS];
  logic [1:0] bank_nf_entry [BANKS];

  logic [BANKS-1:0] bank_fill_valid;
  logic [BANKS-1:0] bank_fill_ready;
  logic [1:0] bank_fill_entry [BANKS];
  logic [NODE_BITS-1:0] bank_fill_node [BANKS];
  logic [BANKS-1:0] bank_fill_dropped;

  logic [BANKS-1:0] bank_wb_valid;
  logic [BANKS-1:0] bank_wb_ready;
  logic [39:0] bank_wb_node [BANKS];
  logic [NODE_BITS-1:0] bank_wb_data [BANKS];
  logic [BANKS-1:0] bank_wb_done;

  logic [BANKS-1:0] bank_ctl_valid;
  logic [BANKS-1:0] bank_ctl_ready;
  logic [1:0] bank_ctl_cmd;
  logic [39:0] bank_ctl_node;
  logic [BANKS-1:0] bank_ctl_done;
  logic [BANKS-1:0] bank_idle;

  bist_bus_t march_bus;
  bist_bus_t bank_bist [BANKS];
  logic [5:0] bank_bist_fail [BANKS];
  logic [47:0] bank_bist_fail_addr [BANKS];

  // request queue
  logic queue_empty;

  vmap_slice_queue u_queue (
    .clk(clk),
    .rst_n(rst_core_q),
    .port_open(port_open),
    .dsp_valid_q(dsp_valid_q),
    .dsp_data_q(dsp_data_q),
    .dsp_ready(dsp_ready),
    .walk_valid(walk_valid),
    .walk_ready(walk_ready),
    .walk(walk),
    .empty(queue_empty)
  );

  // fill reception
  logic fill_dropped;
  logic fill_empty;

  vmap_slice_fill u_fill (
    .clk(clk),
    .rst_n(rst_core_q),
    .scan_en(scan_en),
    .port_open(port_open),
    .fill_valid_q(fill_valid_q),
    .fill_data_q(fill_data_q),
    .fill_id_q(fill_id_q),
    .fill_beat_q(fill_beat_q),
    .fill_last_q(fill_last_q),
    .fill_ready(fill_ready),
    .node_valid(bank_fill_valid),
    .node_ready(bank_fill_ready),
    .node_entry(bank_fill_entry),
    .node_data(bank_fill_node),
    .dropped(fill_dropped),
    .empty(fill_empty)
  );

  // writeback serializer
  logic writeback_empty;

  vmap_slice_writeback u_writeback (
    .clk(clk),
    .rst_n(rst_core_q),
    .scan_en(scan_en),
    .port_open(port_open),
    .bank_valid(bank_wb_valid),
    .bank_ready(bank_wb_ready),
    .bank_node(bank_wb_node),
    .bank_data(bank_wb_data),
    .bank_done(bank_wb_done),
    .wb_valid(wb_valid),
    .wb_ready_q(wb_ready_q),
    .wb_data(wb_data),
    .wb_addr(wb_addr),
    .wb_beat(wb_beat),
    .wb_last(wb_last),
    .wb_done_q(wb_done_q),
    .empty(writeback_empty)
  );

  // node fetch
  logic fetch_empty;

  vmap_slice_fetch_arbiter u_fetch_arbiter (
    .clk(clk),
    .rst_n(rst_core_q),
    .scan_en(scan_en),
    .port_open(port_open),
    .bank_valid(bank_nf_valid),
    .bank_ready(bank_nf_ready),
    .bank_node(bank_nf_node),
    .bank_entry(bank_nf_entry),
    .nf_valid(nf_valid),
    .nf_ready_q(nf_ready_q),
    .nf_addr(nf_addr),
    .nf_id(nf_id),
    .empty(fetch_empty)
  );

  // completions
  logic completion_empty;

  vmap_slice_cpl_arbiter u_cpl_arbiter (
    .clk(clk),
    .rst_n(rst_core_q),
    .scan_en(scan_en),
    .port_open(port_open),
    .bank_valid(bank_cpl_valid),
    .bank_ready(bank_cpl_ready),
    .bank_data(bank_cpl_data),
    .bank_tag(bank_cpl_tag),
    .bank_count(bank_cpl_count),
    .bank_status(bank_cpl_status),
    .cpl_valid(cpl_valid),
    .cpl_ready_q(cpl_ready_q),
    .cpl_data(cpl_data),
    .cpl_tag(cpl_tag),
    .cpl_count(cpl_count),
    .cpl_status(cpl_status),
    .empty(completion_empty)
  );

  // commands and status
  vmap_slice_control u_control (
    .clk(clk),
    .rst_n(rst_core_q),
    .port_open(port_open),
    .ctl_valid_q(ctl_valid_q),
    .ctl_cmd_q(ctl_cmd_q),
    .ctl_bank_q(ctl_bank_q),
    .ctl_node_q(ctl_node_q),
    .ctl_ready(ctl_ready),
    .command_valid(bank_ctl_valid),
    .command_ready(bank_ctl_ready),
    .command(bank_ctl_cmd),
    .command_node(bank_ctl_node),
    .command_done(bank_ctl_done),
    .fill_dropped(fill_dropped),
    .bank_fill_dropped(bank_fill_dropped),
    .bank_idle(bank_idle),
    .shell_empty(queue_empty & fill_empty & writeback_empty & fetch_empty & completion_empty),
    .sts_done(sts_done),
    .sts_fill_drops(sts_fill_drops),
    .sts_idle(sts_idle)
  );

  // memory test
  logic march_done;
  logic bist_start_d;

  always_ff @(posedge clk) begin
    if (!rst_core_q) begin
      bist_start_d <= 1'b0;
    end else begin
      bist_start_d <= bist_start_q;
    end
  end

  vmap_march #(.ADDR_BITS(8)) u_march (
    .clk(clk),
    .rst_n(rst_core_q),
    .start(bist_start_q & ~bist_start_d),
    .busy(),
    .done(march_done),
    .bist(march_bus)
  );

  // The test bus is registered once on its way to each bank. The engine's drain of eight cycles
  // covers that register, the wrapper's compare and the result port registers, so done needs no delay.
  always_ff @(posedge clk) begin
    if (!rst_core_q) begin
      bist_done <= 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        bank_bist[b] <= '0;
      end
    end else begin
      bist_done <= march_done;
      for (int b = 0; b < BANKS; b++) begin
        bank_bist[b] <= march_bus;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      bist_fail[6 * b +: 6] <= bank_bist_fail[b];
      bist_fail_addr[48 * b +: 48] <= bank_bist_fail_addr[b];
    end
  end

  // banks
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    vmap_bank #(.BANK_INDEX(1'(b))) u_bank (
      .clk(clk),
      .rst_n(rst_bank_q[b]),
      .walk_valid(walk_valid[b]),
      .walk_ready(walk_ready[b]),
      .walk(walk),
      .cpl_valid(bank_cpl_valid[b]),
      .cpl_ready(bank_cpl_ready[b]),
      .cpl_data(bank_cpl_data[b]),
      .cpl_tag(bank_cpl_tag[b]),
      .cpl_count(bank_cpl_count[b]),
      .cpl_status(bank_cpl_status[b]),
      .nf_valid(bank_nf_valid[b]),
      .nf_ready(bank_nf_ready[b]),
      .nf_node(bank_nf_node[b]),
      .nf_entry(bank_nf_entry[b]),
      .fill_valid(bank_fill_valid[b]),
      .fill_ready(bank_fill_ready[b]),
      .fill_entry(bank_fill_entry[b]),
      .fill_node(bank_fill_node[b]),
      .fill_dropped(bank_fill_dropped[b]),
      .wb_valid(bank_wb_valid[b]),
      .wb_ready(bank_wb_ready[b]),
      .wb_node(bank_wb_node[b]),
      .wb_data(bank_wb_data[b]),
      .wb_done(bank_wb_done[b]),
      .ctl_valid(bank_ctl_valid[b]),
      .ctl_ready(bank_ctl_ready[b]),
      .ctl_cmd(bank_ctl_cmd),
      .ctl_node(bank_ctl_node),
      .ctl_done(bank_ctl_done[b]),
      .idle(bank_idle[b]),
      .bist(bank_bist[b]),
      .bist_fail(bank_bist_fail[b]),
      .bist_fail_addr(bank_bist_fail_addr[b]),
      .scan_en(scan_en),
      .test_mode(test_mode)
    );
  end

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
