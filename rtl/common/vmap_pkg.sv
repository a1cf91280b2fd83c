package vmap_pkg;

  // sizes
  localparam int SLICES = 4;
  localparam int BANKS = 1;
  localparam int TAGS = 64;
  localparam int VOLUMES = 1024;
  localparam int MISS_ENTRIES = 4;
  localparam int WALKS_PER_BANK = 8;
  localparam int QUEUE_DEPTH = 8;
  localparam int KEYS = 7;
  localparam int CHILDREN = 8;
  localparam int NODE_BITS = 768;

  // request opcodes
  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_OVERWRITE = 2'd1;

  // completion status
  localparam logic [3:0] ST_OK = 4'd0;
  localparam logic [3:0] ST_MORE = 4'd1;
  localparam logic [3:0] ST_NO_VOLUME = 4'd2;
  localparam logic [3:0] ST_LEAF_FULL = 4'd3;
  localparam logic [3:0] ST_SPAN = 4'd4;
  localparam logic [3:0] ST_ERROR = 4'd5;

  // child pointer kinds
  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_INNER = 2'd1;
  localparam logic [1:0] KIND_LEAF = 2'd2;

  // request word on req_data
  typedef struct packed {
    logic [21:0] reserved;
    logic [39:0] new_pba;
    logic [15:0] blocks;
    logic [31:0] lba;
    logic [9:0] volume;
    logic [5:0] tag;
    logic [1:0] op;
  } request_t;

  // volume table entry
  typedef struct packed {
    logic valid;
    logic [1:0] slice;
    logic bank;
    logic [1:0] depth;
    logic [17:0] reserved;
    logic [39:0] root;
  } volume_entry_t;

  // dispatch bus from the top to a slice
  typedef struct packed {
    logic [39:0] new_pba;
    logic [15:0] blocks;
    logic [31:0] lba;
    logic [39:0] root;
    logic [1:0] depth;
    logic bank;
    logic [5:0] tag;
    logic [1:0] op;
  } dispatch_t;

  // extent record, also the completion's extent format
  typedef struct packed {
    logic [3:0] state;
    logic [19:0] blocks;
    logic [39:0] pba;
  } extent_t;

  // child pointer in an inner node
  typedef struct packed {
    logic [1:0] kind;
    logic [21:0] reserved;
    logic [39:0] node_addr;
  } child_t;

  // slice control commands on ctl_cmd
  localparam logic [1:0] CMD_WRITEBACK_NODE = 2'd0;
  localparam logic [1:0] CMD_INVALIDATE_NODE = 2'd1;
  localparam logic [1:0] CMD_WRITEBACK_BANK = 2'd2;
  localparam logic [1:0] CMD_INVALIDATE_BANK = 2'd3;

  // memory test bus from a March C- engine to the SRAM wrappers
  typedef struct packed {
    logic mode;
    logic clear;
    logic ce;
    logic we;
    logic [7:0] addr;
    logic data;
    logic compare;
    logic expected;
  } bist_bus_t;

endpackage
