`timescale 1ns/1ps

module macro_models_tb;

  logic         clk;
  int           failures = 0;
  int           checks = 0;

  // DATA SRAM
  logic [127:0] ram_rd;
  logic [7:0]   ram_addr = '0;
  logic         ram_we = 1'b0;
  logic [127:0] ram_wd = '0;
  logic         ram_ce = 1'b0;

  fakeram_256x128 u_ram (
    .rd_out  (ram_rd),
    .addr_in (ram_addr),
    .we_in   (ram_we),
    .wd_in   (ram_wd),
    .clk     (clk),
    .ce_in   (ram_ce)
  );

  // TAG REGISTER FILE
  logic [63:0]  rf_rdata;
  logic [5:0]   rf_raddr = '0;
  logic         rf_ren = 1'b0;
  logic [5:0]   rf_waddr = '0;
  logic         rf_wen = 1'b0;
  logic [63:0]  rf_wdata = '0;
  logic [63:0]  rf_wmask = '0;

  fakeregfile_64x64 u_regfile (
    .rdata_out (rf_rdata),
    .raddr_in  (rf_raddr),
    .ren_in    (rf_ren),
    .rclk      (clk),
    .waddr_in  (rf_waddr),
    .wen_in    (rf_wen),
    .wdata_in  (rf_wdata),
    .wmask_in  (rf_wmask),
    .wclk      (clk)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // Inputs change on the falling edge and are taken at the next rising edge.
  task automatic ram_access(input logic [7:0] addr, input logic write, input logic [127:0] data);
    @(negedge clk);
    ram_ce   = 1'b1;
    ram_addr = addr;
    ram_we   = write;
    ram_wd   = data;
    @(negedge clk);
    ram_ce   = 1'b0;
    ram_we   = 1'b0;
  endtask

  task automatic ram_expect(input logic [127:0] expected, input string what);
    checks++;
    if (ram_rd !== expected) begin
      failures++;
      $display("fakeram_256x128 %s: read %h, expected %h", what, ram_rd, expected);
    end
  endtask

  task automatic regfile_cycle(input logic read, input logic [5:0] raddr,
                               input logic write, input logic [5:0] waddr,
                               input logic [63:0] data, input logic [63:0] mask);
    @(negedge clk);
    rf_ren   = read;
    rf_raddr = raddr;
    rf_wen   = write;
    rf_waddr = waddr;
    rf_wdata = data;
    rf_wmask = mask;
    @(negedge clk);
    rf_ren   = 1'b0;
    rf_wen   = 1'b0;
  endtask

  task automatic regfile_expect(input logic [63:0] expected, input string what);
    checks++;
    if (rf_rdata !== expected) begin
      failures++;
      $display("fakeregfile_64x64 %s: read %h, expected %h", what, rf_rdata, expected);
    end
  endtask

  localparam logic [127:0] RAM_ONES    = '1;
  localparam logic [127:0] RAM_PATTERN = {4{32'hA5C3_0F96}};
  localparam logic [63:0]  RF_ONES     = '1;
  localparam logic [63:0]  RF_PATTERN  = 64'h0123_4567_89AB_CDEF;
  localparam logic [63:0]  RF_MASK     = 64'hFF00_F0F0_0000_FFFF;

  initial begin
    // SRAM: ones, then zeros over them
    ram_access(8'd77, 1'b1, RAM_ONES);
    ram_access(8'd77, 1'b0, '0);
    ram_expect(RAM_ONES, "ones written");
    ram_access(8'd77, 1'b1, '0);
    ram_expect(RAM_ONES, "old row on a write");
    ram_access(8'd77, 1'b0, '0);
    ram_expect('0, "zeros written over ones");

    // SRAM: neighbours and disabled writes
    ram_access(8'd78, 1'b1, RAM_PATTERN);
    ram_access(8'd77, 1'b0, '0);
    ram_expect('0, "neighbour row untouched");
    @(negedge clk);
    ram_ce   = 1'b0;
    ram_we   = 1'b1;
    ram_addr = 8'd78;
    ram_wd   = '0;
    @(negedge clk);
    ram_we   = 1'b0;
    ram_access(8'd78, 1'b0, '0);
    ram_expect(RAM_PATTERN, "no write without ce_in");

    // SRAM: read before write of a new value
    ram_access(8'd78, 1'b1, ~RAM_PATTERN);
    ram_expect(RAM_PATTERN, "read before write");
    ram_access(8'd78, 1'b0, '0);
    ram_expect(~RAM_PATTERN, "new row after write");

    // REGISTER FILE: ones, then zeros over them
    regfile_cycle(1'b0, 6'd0, 1'b1, 6'd41, RF_ONES, RF_ONES);
    regfile_cycle(1'b1, 6'd41, 1'b0, 6'd0, '0, '0);
    regfile_expect(RF_ONES, "ones written");
    regfile_cycle(1'b0, 6'd0, 1'b1, 6'd41, '0, RF_ONES);
    regfile_cycle(1'b1, 6'd41, 1'b0, 6'd0, '0, '0);
    regfile_expect('0, "zeros written over ones");

    // REGISTER FILE: mask bits
    regfile_cycle(1'b0, 6'd0, 1'b1, 6'd41, RF_ONES, RF_MASK);
    regfile_cycle(1'b1, 6'd41, 1'b0, 6'd0, '0, '0);
    regfile_expect(RF_MASK, "ones under a mask");
    regfile_cycle(1'b0, 6'd0, 1'b1, 6'd41, RF_PATTERN, ~RF_MASK);
    regfile_cycle(1'b1, 6'd41, 1'b0, 6'd0, '0, '0);
    regfile_expect(RF_MASK | (RF_PATTERN & ~RF_MASK), "pattern under the inverse mask");
    regfile_cycle(1'b0, 6'd0, 1'b1, 6'd41, '0, RF_MASK);
    regfile_cycle(1'b1, 6'd41, 1'b0, 6'd0, '0, '0);
    regfile_expect(RF_PATTERN & ~RF_MASK, "zeros under a mask");

    // REGISTER FILE: read and write of one row at one edge
    regfile_cycle(1'b1, 6'd41, 1'b1, 6'd41, RF_ONES, RF_ONES);
    regfile_expect(RF_PATTERN & ~RF_MASK, "old row on a same-edge read");
    regfile_cycle(1'b1, 6'd41, 1'b0, 6'd0, '0, '0);
    regfile_expect(RF_ONES, "new row after a same-edge write");

    // REGISTER FILE: ports on different rows, no write without wen_in
    regfile_cycle(1'b0, 6'd0, 1'b1, 6'd42, RF_PATTERN, RF_ONES);
    regfile_cycle(1'b1, 6'd41, 1'b0, 6'd42, '0, RF_ONES);
    regfile_expect(RF_ONES, "other row untouched");
    regfile_cycle(1'b1, 6'd42, 1'b0, 6'd0, '0, '0);
    regfile_expect(RF_PATTERN, "no write without wen_in");

    if (failures == 0) begin
      $display("MODELS PASS (%0d checks)", checks);
    end else begin
      $display("MODELS FAIL (%0d of %0d checks)", failures, checks);
      $fatal(1, "macro model checks failed");
    end
    $finish;
  end

  initial begin
    #10000;
    $fatal(1, "MODELS FAIL: watchdog");
  end

endmodule
