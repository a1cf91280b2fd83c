module vmap_reg_driver (
  input  logic reg_clk,
  input  logic reg_rst_n,
  output logic reg_req,
  input  logic reg_ack,
  output logic reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  timeunit 1ns;
  timeprecision 1ps;

  int timeout_cycles = 400;
  int errors = 0;
  int accesses = 0;
  int aborted = 0;
  bit busy = 0;
  int last_cycles = 0;

  initial begin
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  function automatic void report(string text);
    errors++;
    $display("ERROR %0.3f ns register port: %s", $realtime, text);
  endfunction

  // one four-phase access; ok is 0 when reg_rst_n cut it off
  task automatic access(input bit write, input bit [11:0] address, input bit [31:0] data,
                        output bit [31:0] read_data, output bit ok);
    int count;
    ok = 0;
    read_data = '0;
    busy = 1;
    @(posedge reg_clk);
    while (!reg_rst_n) begin
      @(posedge reg_clk);
    end
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1;
    count = 0;
    do begin
      @(posedge reg_clk);
      count++;
      if (!reg_rst_n) begin
        reg_req <= 0;
        aborted++;
        busy = 0;
        return;
      end
      if (count > timeout_cycles) begin
        report($sformatf("no acknowledge for %s of %h", write ? "write" : "read", address));
        reg_req <= 0;
        busy = 0;
        return;
      end
    end while (!reg_ack);
    read_data = reg_rdata;
    last_cycles = count;
    reg_req <= 0;
    count = 0;
    do begin
      @(posedge reg_clk);
      count++;
      if (!reg_rst_n) begin
        aborted++;
        busy = 0;
        return;
      end
      if (count > timeout_cycles) begin
        report($sformatf("acknowledge stays high after %s of %h", write ? "write" : "read", address));
        busy = 0;
        return;
      end
    end while (reg_ack);
    accesses++;
    ok = 1;
    busy = 0;
  endtask

  // a read whose request stays high after the acknowledge until reg_rst_n cuts it off
  task automatic read_until_reset(input bit [11:0] address, output bit [31:0] read_data);
    int count;
    read_data = '0;
    busy = 1;
    @(posedge reg_clk);
    while (!reg_rst_n) begin
      @(posedge reg_clk);
    end
    reg_write <= 0;
    reg_addr <= address;
    reg_wdata <= '0;
    reg_req <= 1;
    count = 0;
    do begin
      @(posedge reg_clk);
      count++;
      if (count > timeout_cycles) begin
        report($sformatf("no acknowledge for read of %h", address));
        reg_req <= 0;
        busy = 0;
        return;
      end
    end while (!reg_ack);
    read_data = reg_rdata;
    while (reg_rst_n) begin
      @(posedge reg_clk);
    end
    reg_req <= 0;
    aborted++;
    busy = 0;
  endtask

  task automatic write(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] ignored;
    bit ok;
    access(1, address, data, ignored, ok);
    if (!ok) begin
      report($sformatf("write of %h to %h did not complete", data, address));
    end
  endtask

  task automatic read(input bit [11:0] address, output bit [31:0] data);
    bit ok;
    access(0, address, '0, data, ok);
    if (!ok) begin
      report($sformatf("read of %h did not complete", address));
    end
  endtask

  task automatic expect_read(input bit [11:0] address, input bit [31:0] expected, input bit [31:0] mask = '1);
    bit [31:0] data;
    read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      report($sformatf("read of %h gave %h, expected %h (mask %h)", address, data, expected, mask));
    end
  endtask

  // handshake rules
  logic req_before = 0;
  logic ack_before = 0;
  logic [31:0] rdata_before = '0;
  always @(posedge reg_clk) begin
    if (reg_rst_n) begin
      if (reg_ack && !ack_before && !req_before) begin
        report("acknowledge rose with no request");
      end
      if (!reg_ack && ack_before && req_before) begin
        report("acknowledge fell while the request was still high");
      end
      if (reg_ack && ack_before && reg_rdata !== rdata_before) begin
        report($sformatf("read data changed from %h to %h while the acknowledge was high", rdata_before, reg_rdata));
      end
    end
    req_before = reg_req;
    ack_before = reg_ack;
    rdata_before = reg_rdata;
  end

endmodule
