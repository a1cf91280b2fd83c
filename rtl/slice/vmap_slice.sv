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
  output logic [11:0] bist_fail,
  output logic [95:0] bist_fail_addr,

  // scan
  input  logic scan_en,
  input  logic test_mode,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

endmodule
