module vmap_march
  import vmap_pkg::*;
#(
  parameter int ADDR_BITS = 8,
  parameter int DRAIN_CYCLES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  output logic busy,
  output logic done,
  output bist_bus_t bist
);

  typedef enum logic [2:0] {
    ELEMENT_W0 = 3'd0,
    ELEMENT_UP_R0_W1 = 3'd1,
    ELEMENT_UP_R1_W0 = 3'd2,
    ELEMENT_DOWN_R0_W1 = 3'd3,
    ELEMENT_DOWN_R1_W0 = 3'd4,
    ELEMENT_R0 = 3'd5,
    ELEMENT_DRAIN = 3'd6
  } element_t;

  localparam logic [ADDR_BITS-1:0] LAST_ADDRESS = '1;

  element_t element;
  logic [ADDR_BITS-1:0] address;
  logic second;
  logic [$clog2(DRAIN_CYCLES+1)-1:0] drain_count;

  logic paired;
  logic descending;
  logic operate;
  logic operation_write;
  logic operation_value;
  logic element_end;
  logic finish;

  // operation of the current cycle
  assign paired = (element == ELEMENT_UP_R0_W1) || (element == ELEMENT_UP_R1_W0) || (element == ELEMENT_DOWN_R0_W1) || (element == ELEMENT_DOWN_R1_W0);
  assign descending = (element == ELEMENT_DOWN_R0_W1) || (element == ELEMENT_DOWN_R1_W0);
  assign operate = busy && (element != ELEMENT_DRAIN);
  assign operation_write = (element == ELEMENT_W0) || (paired && second);

  always_comb begin
    case (element)
      ELEMENT_UP_R0_W1: operation_value = second;
      ELEMENT_UP_R1_W0: operation_value = !second;
      ELEMENT_DOWN_R0_W1: operation_value = second;
      ELEMENT_DOWN_R1_W0: operation_value = !second;
      default: operation_value = 1'b0;
    endcase
  end

  assign element_end = (!paired || second) && (address == (descending ? '0 : LAST_ADDRESS));
  assign finish = busy && (element == ELEMENT_DRAIN) && (drain_count == '0);

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      element <= ELEMENT_W0;
      address <= '0;
      second <= 1'b0;
      drain_count <= '0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      element <= ELEMENT_W0;
      address <= '0;
      second <= 1'b0;
      drain_count <= DRAIN_CYCLES[$bits(drain_count)-1:0];
    end else if (finish) begin
      busy <= 1'b0;
      done <= 1'b1;
    end else if (busy && element == ELEMENT_DRAIN) begin
      drain_count <= drain_count - 1'b1;
    end else if (busy) begin
      second <= paired && !second;
      if (element_end) begin
        element <= element_t'(element + 3'd1);
        address <= (element == ELEMENT_UP_R1_W0 || element == ELEMENT_DOWN_R0_W1) ? LAST_ADDRESS : '0;
      end else if (!paired || second) begin
        address <= descending ? address - 1'b1 : address + 1'b1;
      end
    end
  end

  // test bus, driven from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist <= '0;
    end else begin
      bist.mode <= start || (busy && !finish);
      bist.clear <= start;
      bist.ce <= operate && !start;
      bist.we <= operate && !start && operation_write;
      bist.addr <= 8'(address);
      bist.data <= operation_value;
      bist.compare <= operate && !start && !operation_write;
      bist.expected <= operation_value;
    end
  end

endmodule
