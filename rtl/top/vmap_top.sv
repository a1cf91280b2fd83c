module vmap_top
  import vmap_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // request link (west)
  input  logic req_valid,
  output logic req_ready,
  input  logic [127:0] req_data,

  // completion link (west)
  output logic cpl_valid,
  input  logic cpl_ready,
  output logic [255:0] cpl_data,
  output logic [5:0] cpl_tag,
  output logic [2:0] cpl_count,
  output logic [3:0] cpl_status,

  // node fetch (north)
  output logic nf_valid,
  input  logic nf_ready,
  output logic [63:0] nf_addr,
  output logic [5:0] nf_id,

  // fill (north)
  input  logic fill_valid,
  output logic fill_ready,
  input  logic [255:0] fill_data,
  input  logic [5:0] fill_id,
  input  logic [1:0] fill_beat,
  input  logic fill_last,

  // writeback (north)
  output logic wb_valid,
  input  logic wb_ready,
  output logic [255:0] wb_data,
  output logic [63:0] wb_addr,
  output logic [1:0] wb_beat,
  output logic wb_last,

  // register port (south)
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic reg_req,
  output logic reg_ack,
  input  logic reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // test access port (south)
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,

  // scan (south)
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int MACROS = SLICES * 6 * BANKS + 6;
  localparam int CPL_BITS = 269;
  localparam int NF_BITS = 70;
  localparam int WB_BITS = 325;

  // resets and test mode
  logic test_mode;
  logic core_rst_n;
  logic [4:0] core_open;
  logic [3:0] slice_rst_n;
  logic register_rst_n;
  logic register_open;

  // request path
  logic request_ready;
  logic table_ready;
  logic table_free;
  logic lookup_read;
  logic [9:0] lookup_volume;
  logic issue_valid;
  request_t issue_request;
  logic dispatch_room;
  logic dispatch_leave;
  logic [63:0] table_entry;
  logic [15:0] duplicate_count;
  logic none_in_flight;
  logic [3:0] dsp_valid;
  logic [3:0] dsp_ready;
  dispatch_t dsp_data;
  logic local_valid;
  logic local_ready;
  logic [5:0] local_tag;
  logic [3:0] local_status;

  // completion path
  logic [3:0] slice_cpl_valid;
  logic [3:0] slice_cpl_ready;
  logic [3:0][CPL_BITS-1:0] slice_cpl;
  logic [3:0][255:0] slice_cpl_data;
  logic [3:0][5:0] slice_cpl_tag;
  logic [3:0][2:0] slice_cpl_count;
  logic [3:0][3:0] slice_cpl_status;
  logic premerge_valid;
  logic premerge_ready;
  logic [CPL_BITS-1:0] premerge_data;
  logic [3:0] merge_valid;
  logic [3:0] merge_ready;
  logic [3:0][CPL_BITS-1:0] merge_data;
  logic merged_valid;
  logic [CPL_BITS-1:0] merged_data;
  logic cpl_out_valid;
  logic release_valid;
  logic [5:0] release_tag;

  // node fetch
  logic [3:0] slice_nf_valid;
  logic [3:0] slice_nf_ready;
  logic [3:0][63:0] slice_nf_addr;
  logic [3:0][2:0] slice_nf_id;
  logic [3:0][NF_BITS-1:0] slice_nf;
  logic [1:0] half_nf_valid;
  logic [1:0] half_nf_ready;
  logic [1:0][NF_BITS-1:0] half_nf;
  logic nf_out_valid;

  // writeback
  logic [3:0] slice_wb_valid;
  logic [3:0] slice_wb_ready;
  logic [3:0][255:0] slice_wb_data;
  logic [3:0][63:0] slice_wb_addr;
  logic [3:0][1:0] slice_wb_beat;
  logic [3:0] slice_wb_last;
  logic [3:0][WB_BITS-1:0] slice_wb;
  logic [1:0] half_wb_valid;
  logic [1:0] half_wb_ready;
  logic [1:0][WB_BITS-1:0] half_wb;
  logic wb_out_valid;
  logic [1:0] wb_owner;
  logic [3:0] wb_done;
  logic [11:0] slice_output_ready;

  // fill
  logic fill_open;
  logic [3:0] slice_fill_valid;
  logic [3:0] slice_fill_ready;
  logic [255:0] bus_fill_data;
  logic [2:0] bus_fill_id;
  logic [1:0] bus_fill_beat;
  logic bus_fill_last;
  logic [15:0] top_fill_drops;

  // register port
  logic ack_flop;
  logic [31:0] rdata_flop;
  logic register_request;
  logic hold_write;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic core_ack;
  logic core_busy;
  logic [31:0] core_rdata;
  logic [31:0] answer_rdata;
  logic access_valid;
  logic access_write;
  logic [9:0] access_volume;
  logic [63:0] access_wdata;

  // slice control and status
  logic [3:0] ctl_valid;
  logic [3:0] ctl_ready;
  logic [1:0] ctl_cmd;
  logic ctl_bank;
  logic [39:0] ctl_node;
  logic [3:0] sts_done;
  logic [3:0][15:0] sts_fill_drops;
  logic [3:0] sts_idle;

  // memory test
  bist_bus_t volume_bist;
  bist_bus_t completion_bist;
  logic [3:0] volume_fail;
  logic [31:0] volume_fail_addr;
  logic [1:0] completion_fail;
  logic [11:0] completion_fail_addr;
  logic [3:0] slice_bist_start;
  logic [3:0] slice_bist_done;
  logic [3:0][6*BANKS-1:0] slice_bist_fail;
  logic [3:0][48*BANKS-1:0] slice_bist_fail_addr;
  logic tap_bist_start;
  logic register_bist_start;
  logic bist_hold;
  logic bist_busy;
  logic bist_done;
  logic bist_pass;
  logic [MACROS-1:0] bist_fail;
  logic [8*MACROS-1:0] bist_fail_addr;

  // resets
  vmap_top_reset u_reset (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .test_mode(test_mode),
    .core_rst_n(core_rst_n),
    .core_open(core_open),
    .slice_rst_n(slice_rst_n),
    .register_rst_n(register_rst_n),
    .register_open(register_open)
  );

  // handshake outputs, each gated by its domain's reset
  assign req_ready = request_ready & core_open[0];
  assign cpl_valid = cpl_out_valid & core_open[1];
  assign nf_valid = nf_out_valid & core_open[2];
  assign fill_ready = fill_open & core_open[3];
  assign wb_valid = wb_out_valid & core_open[4];
  assign reg_ack = ack_flop & register_open;
  // read data is gated with the acknowledge, so it is 0 whenever reg_ack is low
  assign reg_rdata = rdata_flop & {32{register_open}};

  // The layout stitches the scan chains, so the ports are tied off here.
  assign scan_out = '0;

  // test access port
  vmap_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .test_mode(test_mode),
    .bist_start(tap_bist_start),
    .bist_done(bist_done),
    .bist_pass(bist_pass),
    .bist_fail(bist_fail)
  );

  // request input and volume table
  vmap_top_request u_request (
    .clk(clk),
    .rst_n(core_rst_n),
    .req_valid(req_valid),
    .req_data(req_data),
    .req_ready_port(req_ready),
    .ready_flop(request_ready),
    .table_ready(table_ready),
    .table_free(table_free),
    .lookup_read(lookup_read),
    .lookup_volume(lookup_volume),
    .dispatch_room(dispatch_room),
    .dispatch_leave(dispatch_leave),
    .issue_valid(issue_valid),
    .issue_request(issue_request),
    .release_valid(release_valid),
    .release_tag(release_tag),
    .hold(bist_hold),
    .duplicate_count(duplicate_count),
    .none_in_flight(none_in_flight)
  );

  vmap_top_volume_table u_volume_table (
    .clk(clk),
    .rst_n(core_rst_n),
    .lookup_read(lookup_read),
    .lookup_volume(lookup_volume),
    .lookup_free(table_free),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_volume(access_volume),
    .access_wdata(access_wdata),
    .read_entry(table_entry),
    .ready(table_ready),
    .bist(volume_bist),
    .bist_fail(volume_fail),
    .bist_fail_addr(volume_fail_addr)
  );

  // dispatcher
  vmap_top_dispatch u_dispatch (
    .clk(clk),
    .rst_n(core_rst_n),
    .issue_valid(issue_valid),
    .issue_request(issue_request),
    .entry(volume_entry_t'(table_entry)),
    .room(dispatch_room),
    .leave(dispatch_leave),
    .dsp_valid(dsp_valid),
    .dsp_ready(dsp_ready),
    .dsp_data(dsp_data),
    .local_valid(local_valid),
    .local_ready(local_ready),
    .local_tag(local_tag),
    .local_status(local_status)
  );

  // completions: west slices straight in, east slices through the pre-merge
  for (genvar s = 0; s < 4; s++) begin : g_cpl_pack
    assign slice_cpl[s] = {slice_cpl_status[s], slice_cpl_count[s], slice_cpl_tag[s], slice_cpl_data[s]};
  end

  vmap_top_skid #(
    .WIDTH(CPL_BITS),
    .HOLD_REFUSAL(1'b1)
  ) u_cpl_west0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(slice_cpl_valid[0]),
    .in_ready(slice_cpl_ready[0]),
    .in_data(slice_cpl[0]),
    .out_valid(merge_valid[0]),
    .out_ready(merge_ready[0]),
    .out_data(merge_data[0])
  );

  vmap_top_skid #(
    .WIDTH(CPL_BITS),
    .HOLD_REFUSAL(1'b1)
  ) u_cpl_west1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(slice_cpl_valid[1]),
    .in_ready(slice_cpl_ready[1]),
    .in_data(slice_cpl[1]),
    .out_valid(merge_valid[1]),
    .out_ready(merge_ready[1]),
    .out_data(merge_data[1])
  );

  vmap_top_arbiter #(
    .WIDTH(CPL_BITS)
  ) u_cpl_premerge (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(slice_cpl_valid[3:2]),
    .in_ready(slice_cpl_ready[3:2]),
    .in_data(slice_cpl[3:2]),
    .out_valid(premerge_valid),
    .out_ready(premerge_ready),
    .out_open(1'b1),
    .out_data(premerge_data)
  );

  vmap_top_skid #(
    .WIDTH(CPL_BITS)
  ) u_cpl_east (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(premerge_valid),
    .in_ready(premerge_ready),
    .in_data(premerge_data),
    .out_valid(merge_valid[2]),
    .out_ready(merge_ready[2]),
    .out_data(merge_data[2])
  );

  assign merge_valid[3] = local_valid;
  assign local_ready = merge_ready[3];
  assign merge_data[3] = {local_status, 3'b0, local_tag, 256'b0};

  vmap_top_cpl_merge #(
    .WIDTH(CPL_BITS)
  ) u_cpl_merge (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(merge_valid),
    .in_ready(merge_ready),
    .in_data(merge_data),
    .out_valid(merged_valid),
    .out_data(merged_data)
  );

  vmap_top_cpl_buffer u_cpl_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(merged_valid),
    .in_data(merged_data),
    .out_valid(cpl_out_valid),
    .out_ready(cpl_ready),
    .out_open(core_open[1]),
    .out_data(cpl_data),
    .out_tag(cpl_tag),
    .out_count(cpl_count),
    .out_status(cpl_status),
    .release_valid(release_valid),
    .release_tag(release_tag),
    .bist(completion_bist),
    .bist_fail(completion_fail),
    .bist_fail_addr(completion_fail_addr)
  );

  // node fetch: one arbiter in each half of the spine, then the final stage
  for (genvar s = 0; s < 4; s++) begin : g_nf_pack
    assign slice_nf[s] = {slice_nf_addr[s], 2'(s), 1'b0, slice_nf_id[s]};
  end

  vmap_top_arbiter #(
    .WIDTH(NF_BITS)
  ) u_fetch_west (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(slice_nf_valid[1:0]),
    .in_ready(slice_nf_ready[1:0]),
    .in_data(slice_nf[1:0]),
    .out_valid(half_nf_valid[0]),
    .out_ready(half_nf_ready[0]),
    .out_open(1'b1),
    .out_data(half_nf[0])
  );

  vmap_top_arbiter #(
    .WIDTH(NF_BITS)
  ) u_fetch_east (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(slice_nf_valid[3:2]),
    .in_ready(slice_nf_ready[3:2]),
    .in_data(slice_nf[3:2]),
    .out_valid(half_nf_valid[1]),
    .out_ready(half_nf_ready[1]),
    .out_open(1'b1),
    .out_data(half_nf[1])
  );

  vmap_top_arbiter #(
    .WIDTH(NF_BITS),
    .PORT(1'b1)
  ) u_fetch_final (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(half_nf_valid),
    .in_ready(half_nf_ready),
    .in_data(half_nf),
    .out_valid(nf_out_valid),
    .out_ready(nf_ready),
    .out_open(core_open[2]),
    .out_data({nf_addr, nf_id})
  );

  // writeback: the same shape, with bursts kept whole
  for (genvar s = 0; s < 4; s++) begin : g_wb_pack
    assign slice_wb[s] = {2'(s), slice_wb_addr[s], slice_wb_beat[s], slice_wb_last[s], slice_wb_data[s]};
  end

  vmap_top_wb_arbiter #(
    .WIDTH(WB_BITS)
  ) u_wb_west (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(slice_wb_valid[1:0]),
    .in_ready(slice_wb_ready[1:0]),
    .in_last(slice_wb_last[1:0]),
    .in_data(slice_wb[1:0]),
    .out_valid(half_wb_valid[0]),
    .out_ready(half_wb_ready[0]),
    .out_open(1'b1),
    .out_data(half_wb[0])
  );

  vmap_top_wb_arbiter #(
    .WIDTH(WB_BITS)
  ) u_wb_east (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(slice_wb_valid[3:2]),
    .in_ready(slice_wb_ready[3:2]),
    .in_last(slice_wb_last[3:2]),
    .in_data(slice_wb[3:2]),
    .out_valid(half_wb_valid[1]),
    .out_ready(half_wb_ready[1]),
    .out_open(1'b1),
    .out_data(half_wb[1])
  );

  vmap_top_wb_arbiter #(
    .WIDTH(WB_BITS),
    .PORT(1'b1)
  ) u_wb_final (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(half_wb_valid),
    .in_ready(half_wb_ready),
    .in_last({half_wb[1][256], half_wb[0][256]}),
    .in_data(half_wb),
    .out_valid(wb_out_valid),
    .out_ready(wb_ready),
    .out_open(core_open[4]),
    .out_data({wb_owner, wb_addr, wb_beat, wb_last, wb_data})
  );

  // A slice may release a fetch of a written-back node only once the last beat has left the tile.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      wb_done <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        wb_done[s] <= wb_valid & wb_ready & wb_last & (wb_owner == 2'(s));
      end
    end
  end

  // ready rule at the slice outputs
  assign slice_output_ready = {slice_wb_ready, slice_nf_ready, slice_cpl_ready};

  // assertions wait for each slice's first reset, since the state before it is arbitrary
  logic [3:0] reset_seen = '0;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | ~slice_rst_n;
  end

  for (genvar i = 0; i < 12; i++) begin : g_ready_rule
    refusal_lasts_two_cycles : assert property (@(posedge clk) disable iff (!slice_rst_n[i % 4] || !reset_seen[i % 4])
      $fell(slice_output_ready[i]) |=> !slice_output_ready[i]);
  end

  // fill router
  vmap_top_fill_router u_fill_router (
    .clk(clk),
    .rst_n(core_rst_n),
    .fill_valid(fill_valid),
    .fill_data(fill_data),
    .fill_id(fill_id),
    .fill_beat(fill_beat),
    .fill_last(fill_last),
    .fill_ready_port(fill_ready),
    .ready_flop(fill_open),
    .bus_valid(slice_fill_valid),
    .bus_ready(slice_fill_ready),
    .bus_data(bus_fill_data),
    .bus_id(bus_fill_id),
    .bus_beat(bus_fill_beat),
    .bus_last(bus_fill_last),
    .drop_count(top_fill_drops)
  );

  // register port
  vmap_top_regport u_regport (
    .clk(reg_clk),
    .rst_n(register_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .ack_flop(ack_flop),
    .reg_rdata(rdata_flop),
    .core_reset_n(rst_n),
    .table_ready(table_ready),
    .request(register_request),
    .hold_write(hold_write),
    .hold_addr(hold_addr),
    .hold_wdata(hold_wdata),
    .core_ack(core_ack),
    .core_busy(core_busy),
    .core_rdata(answer_rdata)
  );

  // The register file clears its read data in reset, possibly while the reg_clk side still sees the synchronized
  // acknowledge of that answer. This copy loads only while the acknowledge is high, so it holds through the reset.
  always_ff @(posedge clk) begin
    if (core_ack) begin
      answer_rdata <= core_rdata;
    end
  end

  vmap_top_regfile u_regfile (
    .clk(clk),
    .rst_n(core_rst_n),
    .request(register_request),
    .hold_write(hold_write),
    .hold_addr(hold_addr),
    .hold_wdata(hold_wdata),
    .ack(core_ack),
    .busy(core_busy),
    .rdata(core_rdata),
    .table_ready(table_ready),
    .table_entry(table_entry),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_volume(access_volume),
    .access_wdata(access_wdata),
    .ctl_valid(ctl_valid),
    .ctl_ready(ctl_ready),
    .ctl_cmd(ctl_cmd),
    .ctl_bank(ctl_bank),
    .ctl_node(ctl_node),
    .sts_done(sts_done),
    .sts_idle(sts_idle),
    .none_in_flight(none_in_flight),
    .slice_fill_drops(sts_fill_drops),
    .top_fill_drops(top_fill_drops),
    .duplicate_count(duplicate_count),
    .bist_start(register_bist_start),
    .bist_hold(bist_hold),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_pass(bist_pass),
    .bist_fail(bist_fail),
    .bist_fail_addr(bist_fail_addr)
  );

  // memory test
  vmap_top_bist u_bist (
    .clk(clk),
    .rst_n(core_rst_n),
    .tap_start(tap_bist_start),
    .reg_start(register_bist_start),
    .volume_bist(volume_bist),
    .completion_bist(completion_bist),
    .volume_fail(volume_fail),
    .volume_fail_addr(volume_fail_addr),
    .completion_fail(completion_fail),
    .completion_fail_addr(completion_fail_addr),
    .slice_start(slice_bist_start),
    .slice_done(slice_bist_done),
    .slice_fail(slice_bist_fail),
    .slice_fail_addr(slice_bist_fail_addr),
    .busy(bist_busy),
    .done(bist_done),
    .pass(bist_pass),
    .fail(bist_fail),
    .fail_addr(bist_fail_addr)
  );

  // slices
  vmap_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
    .dsp_valid(dsp_valid[0]),
    .dsp_ready(dsp_ready[0]),
    .dsp_data(dsp_data),
    .cpl_valid(slice_cpl_valid[0]),
    .cpl_ready(slice_cpl_ready[0]),
    .cpl_data(slice_cpl_data[0]),
    .cpl_tag(slice_cpl_tag[0]),
    .cpl_count(slice_cpl_count[0]),
    .cpl_status(slice_cpl_status[0]),
    .nf_valid(slice_nf_valid[0]),
    .nf_ready(slice_nf_ready[0]),
    .nf_addr(slice_nf_addr[0]),
    .nf_id(slice_nf_id[0]),
    .fill_valid(slice_fill_valid[0]),
    .fill_ready(slice_fill_ready[0]),
    .fill_data(bus_fill_data),
    .fill_id(bus_fill_id),
    .fill_beat(bus_fill_beat),
    .fill_last(bus_fill_last),
    .wb_valid(slice_wb_valid[0]),
    .wb_ready(slice_wb_ready[0]),
    .wb_data(slice_wb_data[0]),
    .wb_addr(slice_wb_addr[0]),
    .wb_beat(slice_wb_beat[0]),
    .wb_last(slice_wb_last[0]),
    .wb_done(wb_done[0]),
    .ctl_valid(ctl_valid[0]),
    .ctl_ready(ctl_ready[0]),
    .ctl_cmd(ctl_cmd),
    .ctl_bank(ctl_bank),
    .ctl_node(ctl_node),
    .sts_done(sts_done[0]),
    .sts_fill_drops(sts_fill_drops[0]),
    .sts_idle(sts_idle[0]),
    .bist_start(slice_bist_start[0]),
    .bist_done(slice_bist_done[0]),
    .bist_fail(slice_bist_fail[0]),
    .bist_fail_addr(slice_bist_fail_addr[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(4'b0),
    .scan_out()
  );

  vmap_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_rst_n[1]),
    .dsp_valid(dsp_valid[1]),
    .dsp_ready(dsp_ready[1]),
    .dsp_data(dsp_data),
    .cpl_valid(slice_cpl_valid[1]),
    .cpl_ready(slice_cpl_ready[1]),
    .cpl_data(slice_cpl_data[1]),
    .cpl_tag(slice_cpl_tag[1]),
    .cpl_count(slice_cpl_count[1]),
    .cpl_status(slice_cpl_status[1]),
    .nf_valid(slice_nf_valid[1]),
    .nf_ready(slice_nf_ready[1]),
    .nf_addr(slice_nf_addr[1]),
    .nf_id(slice_nf_id[1]),
    .fill_valid(slice_fill_valid[1]),
    .fill_ready(slice_fill_ready[1]),
    .fill_data(bus_fill_data),
    .fill_id(bus_fill_id),
    .fill_beat(bus_fill_beat),
    .fill_last(bus_fill_last),
    .wb_valid(slice_wb_valid[1]),
    .wb_ready(slice_wb_ready[1]),
    .wb_data(slice_wb_data[1]),
    .wb_addr(slice_wb_addr[1]),
    .wb_beat(slice_wb_beat[1]),
    .wb_last(slice_wb_last[1]),
    .wb_done(wb_done[1]),
    .ctl_valid(ctl_valid[1]),
    .ctl_ready(ctl_ready[1]),
    .ctl_cmd(ctl_cmd),
    .ctl_bank(ctl_bank),
    .ctl_node(ctl_node),
    .sts_done(sts_done[1]),
    .sts_fill_drops(sts_fill_drops[1]),
    .sts_idle(sts_idle[1]),
    .bist_start(slice_bist_start[1]),
    .bist_done(slice_bist_done[1]),
    .bist_fail(slice_bist_fail[1]),
    .bist_fail_addr(slice_bist_fail_addr[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(4'b0),
    .scan_out()
  );

  vmap_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_rst_n[2]),
    .dsp_valid(dsp_valid[2]),
    .dsp_ready(dsp_ready[2]),
    .dsp_data(dsp_data),
    .cpl_valid(slice_cpl_valid[2]),
    .cpl_ready(slice_cpl_ready[2]),
    .cpl_data(slice_cpl_data[2]),
    .cpl_tag(slice_cpl_tag[2]),
    .cpl_count(slice_cpl_count[2]),
    .cpl_status(slice_cpl_status[2]),
    .nf_valid(slice_nf_valid[2]),
    .nf_ready(slice_nf_ready[2]),
    .nf_addr(slice_nf_addr[2]),
    .nf_id(slice_nf_id[2]),
    .fill_valid(slice_fill_valid[2]),
    .fill_ready(slice_fill_ready[2]),
    .fill_data(bus_fill_data),
    .fill_id(bus_fill_id),
    .fill_beat(bus_fill_beat),
    .fill_last(bus_fill_last),
    .wb_valid(slice_wb_valid[2]),
    .wb_ready(slice_wb_ready[2]),
    .wb_data(slice_wb_data[2]),
    .wb_addr(slice_wb_addr[2]),
    .wb_beat(slice_wb_beat[2]),
    .wb_last(slice_wb_last[2]),
    .wb_done(wb_done[2]),
    .ctl_valid(ctl_valid[2]),
    .ctl_ready(ctl_ready[2]),
    .ctl_cmd(ctl_cmd),
    .ctl_bank(ctl_bank),
    .ctl_node(ctl_node),
    .sts_done(sts_done[2]),
    .sts_fill_drops(sts_fill_drops[2]),
    .sts_idle(sts_idle[2]),
    .bist_start(slice_bist_start[2]),
    .bist_done(slice_bist_done[2]),
    .bist_fail(slice_bist_fail[2]),
    .bist_fail_addr(slice_bist_fail_addr[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(4'b0),
    .scan_out()
  );

  vmap_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_rst_n[3]),
    .dsp_valid(dsp_valid[3]),
    .dsp_ready(dsp_ready[3]),
    .dsp_data(dsp_data),
    .cpl_valid(slice_cpl_valid[3]),
    .cpl_ready(slice_cpl_ready[3]),
    .cpl_data(slice_cpl_data[3]),
    .cpl_tag(slice_cpl_tag[3]),
    .cpl_count(slice_cpl_count[3]),
    .cpl_status(slice_cpl_status[3]),
    .nf_valid(slice_nf_valid[3]),
    .nf_ready(slice_nf_ready[3]),
    .nf_addr(slice_nf_addr[3]),
    .nf_id(slice_nf_id[3]),
    .fill_valid(slice_fill_valid[3]),
    .fill_ready(slice_fill_ready[3]),
    .fill_data(bus_fill_data),
    .fill_id(bus_fill_id),
    .fill_beat(bus_fill_beat),
    .fill_last(bus_fill_last),
    .wb_valid(slice_wb_valid[3]),
    .wb_ready(slice_wb_ready[3]),
    .wb_data(slice_wb_data[3]),
    .wb_addr(slice_wb_addr[3]),
    .wb_beat(slice_wb_beat[3]),
    .wb_last(slice_wb_last[3]),
    .wb_done(wb_done[3]),
    .ctl_valid(ctl_valid[3]),
    .ctl_ready(ctl_ready[3]),
    .ctl_cmd(ctl_cmd),
    .ctl_bank(ctl_bank),
    .ctl_node(ctl_node),
    .sts_done(sts_done[3]),
    .sts_fill_drops(sts_fill_drops[3]),
    .sts_idle(sts_idle[3]),
    .bist_start(slice_bist_start[3]),
    .bist_done(slice_bist_done[3]),
    .bist_fail(slice_bist_fail[3]),
    .bist_fail_addr(slice_bist_fail_addr[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(4'b0),
    .scan_out()
  );

endmodule
