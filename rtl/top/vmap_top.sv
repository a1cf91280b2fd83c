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

endmodule
