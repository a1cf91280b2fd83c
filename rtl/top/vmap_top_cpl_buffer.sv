module vmap_top_cpl_buffer
  import vmap_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // one completion a cycle from the merge
  input  logic in_valid,
  input  logic [268:0] in_data,

  // completion port registers
  output logic out_valid,
  input  logic out_ready,
  input  logic out_open,
  output logic [255:0] out_data,
  output logic [5:0] out_tag,
  output logic [2:0] out_count,
  output logic [3:0] out_status,

  // tag leaves flight
  output logic release_valid,
  output logic [5:0] release_tag,

  // memory test
  input  bist_bus_t bist,
  output logic [1:0] bist_fail,
  output logic [11:0] bist_fail_addr
);

  localparam int WIDTH = 269;
  localparam int PREFETCH = 3;

  logic [5:0] in_tag;
  logic [6:0] in_meta;
  logic waiting;
  logic bypass;
  logic write;
  logic write_bank;

  logic [5:0] order [TAGS];
  logic [5:0] order_read;
  logic [5:0] order_next;
  logic [5:0] order_write;
  logic [6:0] order_count;
  logic order_empty_next;
  logic [5:0] head_tag;
  logic [TAGS-1:0] bank_of;
  logic [6:0] meta [TAGS];

  logic read_issue;
  logic read_bank;
  logic read_valid;
  logic read_bank_q;
  logic [5:0] read_tag;
  logic [6:0] read_meta;
  bist_bus_t [1:0] bank_bist;
  logic [1:0][255:0] bank_rdata;
  logic [1:0] bank_ce;
  logic [1:0] bank_we;
  logic [1:0][5:0] bank_addr;

  logic prefetch_valid;
  logic prefetch_pop;
  logic [WIDTH-1:0] prefetch_data;
  logic [1:0] prefetch_count;
  logic out_stage_ready;

  assign in_tag = in_data[261:256];
  assign in_meta = in_data[268:262];

  // bypass when the port stage has room and nothing older waits in the buffer
  assign waiting = (order_count != '0) | read_valid | prefetch_valid;
  assign bypass = in_valid & out_stage_ready & !waiting;
  assign write = in_valid & !bypass;

  // oldest first
  assign read_issue = (order_count != '0) & ((3'(prefetch_count) + 3'(read_valid)) < 3'(PREFETCH));
  assign read_bank = bank_of[head_tag];

  // A read and a write in one cycle go to different macros, and the write takes the one not being read.
  assign write_bank = read_issue & !read_bank;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_we[b] = write & (write_bank == 1'(b));
      bank_ce[b] = bank_we[b] | (read_issue & (read_bank == 1'(b)));
      bank_addr[b] = bank_we[b] ? in_tag : head_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      order[order_write] <= in_tag;
      meta[in_tag] <= in_meta;
    end
  end

  // reset, so that the macro enables are known from power-up for tags no completion has used yet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_of <= '0;
    end else if (write) begin
      bank_of[in_tag] <= write_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_read <= '0;
      order_next <= 6'd1;
      order_write <= '0;
      order_count <= '0;
      read_valid <= 1'b0;
    end else begin
      order_write <= order_write + 6'(write);
      order_read <= order_read + 6'(read_issue);
      order_next <= order_next + 6'(read_issue);
      order_count <= order_count + 7'(write) - 7'(read_issue);
      read_valid <= read_issue;
    end
  end

  // The head of the order list is kept in a register so the macro address needs only the bank lookup.
  assign order_empty_next = (order_count == 7'd0) | ((order_count == 7'd1) & read_issue);

  always_ff @(posedge clk) begin
    if (write && order_empty_next) begin
      head_tag <= in_tag;
    end else if (read_issue) begin
      head_tag <= order[order_next];
    end
  end

  always_ff @(posedge clk) begin
    read_tag <= head_tag;
    read_bank_q <= read_bank;
    read_meta <= meta[head_tag];
  end

  // one copy of the test bus per macro, to split the fanout of its data bit
  always_ff @(posedge clk) begin
    bank_bist <= {2{bist}};
  end

  // macros used as two banks
  for (genvar b = 0; b < 2; b++) begin : g_bank
    vmap_sram_64x256 u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .ce(bank_ce[b]),
      .we(bank_we[b]),
      .addr(bank_addr[b]),
      .wdata(in_data[255:0]),
      .rdata(bank_rdata[b]),
      .bist(bank_bist[b]),
      .bist_fail(bist_fail[b]),
      .bist_fail_addr(bist_fail_addr[6*b +: 6])
    );
  end

  // read data waits here for the port register
  vmap_top_queue #(
    .WIDTH(WIDTH),
    .DEPTH(PREFETCH)
  ) u_prefetch (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(read_valid),
    .in_ready(),
    .in_data({read_meta, read_tag, bank_rdata[read_bank_q]}),
    .out_valid(prefetch_valid),
    .out_ready(prefetch_pop),
    .out_data(prefetch_data),
    .count(prefetch_count)
  );

  // port register
  assign prefetch_pop = prefetch_valid & out_stage_ready;

  vmap_top_port_stage #(
    .WIDTH(WIDTH)
  ) u_out (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(prefetch_valid | bypass),
    .in_ready(out_stage_ready),
    .in_data(prefetch_valid ? prefetch_data : in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_open(out_open),
    .out_data({out_status, out_count, out_tag, out_data})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= out_valid & out_ready & out_open;
    end
  end

  always_ff @(posedge clk) begin
    release_tag <= out_tag;
  end

endmodule
