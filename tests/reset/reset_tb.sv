`timescale 1ps/1ps

module reset_tb;

  // SETTINGS
  // At power-on both pins are low from time 0. The ring pin is released after
  // ring_low edges and the core pin with it, unless power_on_core_low gives
  // the core pin its own count. core_low is the pulse of a core reset alone.
  integer core_low;
  integer ring_low;
  integer power_on_core_low;
  integer core_after;
  integer ring_after;

  initial begin
    if (!$value$plusargs("core_low=%d", core_low)) core_low = 4;
    if (!$value$plusargs("ring_low=%d", ring_low)) ring_low = 4;
    if (!$value$plusargs("power_on_core_low=%d", power_on_core_low)) power_on_core_low = 0;
    if (!$value$plusargs("core_after=%d", core_after)) core_after = 200;
    if (!$value$plusargs("ring_after=%d", ring_after)) ring_after = 30;
  end

  // CLOCKS
  // The core clock runs at 1,111 ps and the ring clock at 10 ns, started
  // 3,173 ps later. Outputs are sampled 10 ps before each rising edge.
  reg   core_clk = 1'b0;
  reg   ring_clk = 1'b0;
  event core_sample;
  event ring_sample;

  always begin
    #546 -> core_sample;
    #10  core_clk = 1'b1;
    #555 core_clk = 1'b0;
  end

  initial begin
    #3173;
    forever begin
      #4990 -> ring_sample;
      #10   ring_clk = 1'b1;
      #5000 ring_clk = 1'b0;
    end
  end

  // PORTS
  reg          core_rst_n = 1'b0;
  reg          ring_rst_n = 1'b0;
  reg          ha_req_valid = 1'bx;
  reg  [63:0]  ha_req_data = 64'bx;
  reg          mc_req_ready = 1'bx;
  reg          mc_rdata_valid = 1'bx;
  reg  [511:0] mc_rdata = 512'bx;
  reg          mc_wdata_ready = 1'bx;
  reg          ring_in_valid = 1'bx;
  reg  [31:0]  ring_in_data = 32'bx;
  reg  [575:0] mesh_we_in = 576'bx;
  reg  [575:0] mesh_ew_in = 576'bx;
  reg          scan_en = 1'b0;
  reg  [15:0]  scan_in = 16'bx;

  wire         ha_rsp_valid;
  wire [23:0]  ha_rsp_data;
  wire         ha_fill_valid;
  wire [23:0]  ha_fill_data;
  wire         mc_req_valid;
  wire         mc_req_write;
  wire [45:0]  mc_req_addr;
  wire         mc_rdata_ready;
  wire         mc_wdata_valid;
  wire [511:0] mc_wdata;
  wire         ring_out_valid;
  wire [31:0]  ring_out_data;
  wire [575:0] mesh_we_out;
  wire [575:0] mesh_ew_out;
  wire [15:0]  scan_out;

  dirslice dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ha_req_valid   (ha_req_valid),
    .ha_req_data    (ha_req_data),
    .ha_rsp_valid   (ha_rsp_valid),
    .ha_rsp_data    (ha_rsp_data),
    .ha_fill_valid  (ha_fill_valid),
    .ha_fill_data   (ha_fill_data),
    .mc_req_valid   (mc_req_valid),
    .mc_req_ready   (mc_req_ready),
    .mc_req_write   (mc_req_write),
    .mc_req_addr    (mc_req_addr),
    .mc_rdata_valid (mc_rdata_valid),
    .mc_rdata_ready (mc_rdata_ready),
    .mc_rdata       (mc_rdata),
    .mc_wdata_valid (mc_wdata_valid),
    .mc_wdata_ready (mc_wdata_ready),
    .mc_wdata       (mc_wdata),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .mesh_we_in     (mesh_we_in),
    .mesh_we_out    (mesh_we_out),
    .mesh_ew_in     (mesh_ew_in),
    .mesh_ew_out    (mesh_ew_out),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ERRORS
  integer errors = 0;

  task fail(input [8*16-1:0] port, input [8*8-1:0] domain, input integer edge_count,
            input [8*32-1:0] what);
    begin
      errors = errors + 1;
      if (errors <= 30) begin
        $display("RESET FAIL %0s %0s before %0s edge %0d at %0t ps", port, what, domain,
                 edge_count, $time);
      end
    end
  endtask

  // CORE DOMAIN CHECKS
  // Low and high edges count the edges that sampled the pin low in the
  // current reset and high since its end. Every control output must be known
  // from the edge after the third low edge on. Valid outputs must also be 0
  // until the third high edge, which is the first one that takes an input.
  integer core_edges = 0;
  integer core_low_edges = 0;
  integer core_high_edges = 0;
  reg     core_known = 1'b0;
  integer core_known_samples = 0;
  integer core_quiet_samples = 0;
  integer response_edge = -1;
  integer responses = 0;

  always @(core_sample) begin
    if (core_known) begin
      core_known_samples = core_known_samples + 1;
      if (^ha_rsp_valid === 1'bx)   fail("ha_rsp_valid", "core", core_edges + 1, "unknown");
      if (^ha_fill_valid === 1'bx)  fail("ha_fill_valid", "core", core_edges + 1, "unknown");
      if (^mc_req_valid === 1'bx)   fail("mc_req_valid", "core", core_edges + 1, "unknown");
      if (^mc_req_write === 1'bx)   fail("mc_req_write", "core", core_edges + 1, "unknown");
      if (^mc_rdata_ready === 1'bx) fail("mc_rdata_ready", "core", core_edges + 1, "unknown");
      if (^mc_wdata_valid === 1'bx) fail("mc_wdata_valid", "core", core_edges + 1, "unknown");
      if (^scan_out === 1'bx)       fail("scan_out", "core", core_edges + 1, "unknown");
    end
    if (core_low_edges >= 3 && core_high_edges <= 2) begin
      core_quiet_samples = core_quiet_samples + 1;
      if (ha_rsp_valid !== 1'b0)   fail("ha_rsp_valid", "core", core_edges + 1, "not 0 in reset");
      if (ha_fill_valid !== 1'b0)  fail("ha_fill_valid", "core", core_edges + 1, "not 0 in reset");
      if (mc_req_valid !== 1'b0)   fail("mc_req_valid", "core", core_edges + 1, "not 0 in reset");
      if (mc_rdata_ready !== 1'b0) fail("mc_rdata_ready", "core", core_edges + 1, "not 0 in reset");
      if (mc_wdata_valid !== 1'b0) fail("mc_wdata_valid", "core", core_edges + 1, "not 0 in reset");
    end
    if (core_edges + 1 == response_edge) begin
      responses = responses + 1;
      if (ha_rsp_valid !== 1'b1)    fail("ha_rsp_valid", "core", core_edges + 1, "no response in slot");
      if (^ha_rsp_data === 1'bx)    fail("ha_rsp_data", "core", core_edges + 1, "unknown response");
    end

    core_edges = core_edges + 1;
    if (core_rst_n === 1'b0) begin
      if (core_high_edges > 0) core_low_edges = 0;
      core_low_edges = core_low_edges + 1;
      core_high_edges = 0;
    end else begin
      core_high_edges = core_high_edges + 1;
    end
    if (core_low_edges >= 3) core_known = 1'b1;
  end

  // RING DOMAIN CHECKS
  integer ring_edges = 0;
  integer ring_low_edges = 0;
  integer ring_high_edges = 0;
  reg     ring_known = 1'b0;
  integer ring_known_samples = 0;
  integer ring_quiet_samples = 0;
  integer read_edge = -1;
  integer reads = 0;

  always @(ring_sample) begin
    if (ring_known) begin
      ring_known_samples = ring_known_samples + 1;
      if (^ring_out_valid === 1'bx) fail("ring_out_valid", "ring", ring_edges + 1, "unknown");
    end
    if (ring_low_edges >= 3 && ring_high_edges <= 2) begin
      ring_quiet_samples = ring_quiet_samples + 1;
      if (ring_out_valid !== 1'b0) fail("ring_out_valid", "ring", ring_edges + 1, "not 0 in reset");
    end
    if (read_edge >= 0 && ring_edges + 1 >= read_edge && ring_edges + 1 < read_edge + 4) begin
      reads = reads + 1;
      if (ring_out_valid !== 1'b1)      fail("ring_out_valid", "ring", ring_edges + 1, "no read packet");
      if (^ring_out_data === 1'bx)      fail("ring_out_data", "ring", ring_edges + 1, "unknown read value");
      if (ring_out_data[24] !== 1'b1)   fail("ring_out_data", "ring", ring_edges + 1, "read not done");
    end

    ring_edges = ring_edges + 1;
    if (ring_rst_n === 1'b0) begin
      if (ring_high_edges > 0) ring_low_edges = 0;
      ring_low_edges = ring_low_edges + 1;
      ring_high_edges = 0;
    end else begin
      ring_high_edges = ring_high_edges + 1;
    end
    if (ring_low_edges >= 3) ring_known = 1'b1;
  end

  // CORE RESET
  // The pin changes a quarter period after a rising edge. The handshake
  // inputs go from X to 0 on the falling edge before the third high edge.
  task core_release(input integer low_edges);
    begin
      wait (core_low_edges == low_edges && core_high_edges == 0);
      @(posedge core_clk);
      #278 core_rst_n = 1'b1;
      wait (core_high_edges == 2);
      @(negedge core_clk);
      ha_req_valid = 1'b0;
      mc_req_ready = 1'b0;
      mc_rdata_valid = 1'b0;
      mc_wdata_ready = 1'b0;
    end
  endtask

  // A domain that is running takes its inputs until the third low edge,
  // so they go to X on the falling edge before it.
  task core_reset;
    begin
      @(posedge core_clk);
      #278 core_rst_n = 1'b0;
      fork
        begin
          wait (core_low_edges == ((core_low < 2) ? core_low : 2) && core_high_edges == 0);
          @(negedge core_clk);
          ha_req_valid = 1'bx;
          mc_req_ready = 1'bx;
          mc_rdata_valid = 1'bx;
          mc_wdata_ready = 1'bx;
        end
        core_release(core_low);
      join
    end
  endtask

  // RING RESET
  task ring_release;
    begin
      wait (ring_low_edges == ring_low && ring_high_edges == 0);
      @(posedge ring_clk);
      #2500 ring_rst_n = 1'b1;
      wait (ring_high_edges == 2);
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
    end
  endtask

  task ring_reset;
    begin
      @(posedge ring_clk);
      #2500 ring_rst_n = 1'b0;
      fork
        begin
          wait (ring_low_edges == ((ring_low < 2) ? ring_low : 2) && ring_high_edges == 0);
          @(negedge ring_clk);
          ring_in_valid = 1'bx;
        end
        ring_release;
      join
    end
  endtask

  // PROBES
  // One request with known bits must get a known response in its slot, and
  // a read of each register over the ring must come back known. These show
  // state that no control output reveals without traffic.
  task request;
    begin
      @(negedge core_clk);
      ha_req_valid = 1'b1;
      ha_req_data = 64'd0;
      response_edge = core_edges + 8;
      @(negedge core_clk);
      ha_req_valid = 1'b0;
      ha_req_data = 64'bx;
      wait (core_edges >= response_edge);
    end
  endtask

  task read_registers;
    integer register;
    begin
      @(negedge ring_clk);
      read_edge = ring_edges + 2;
      for (register = 0; register < 4; register = register + 1) begin
        ring_in_valid = 1'b1;
        ring_in_data = {4'd0, 1'b0, register[1:0], 25'd0};
        @(negedge ring_clk);
      end
      ring_in_valid = 1'b0;
      ring_in_data = 32'bx;
      wait (ring_edges >= read_edge + 4);
    end
  endtask

  task core_cycles(input integer count);
    repeat (count) @(posedge core_clk);
  endtask

  task ring_cycles(input integer count);
    repeat (count) @(posedge ring_clk);
  endtask

  initial begin
    #20_000_000;
    $display("RESET FAIL: time-out at %0t ps", $time);
    $finish;
  end

  // SEQUENCE
  // Power-on, then each domain reset alone while the other one runs.
  initial begin
    fork
      ring_release;
      begin
        if (power_on_core_low > 0) begin
          core_release(power_on_core_low);
        end else begin
          wait (ring_rst_n === 1'b1);
          core_release(core_low_edges);
        end
      end
    join
    fork
      core_cycles(core_after);
      ring_cycles(ring_after);
    join
    request;
    read_registers;
    $display("RESET STEP power-on done at %0t ps", $time);

    core_reset;
    core_cycles(core_after);
    request;
    read_registers;
    $display("RESET STEP core reset done at %0t ps", $time);

    ring_reset;
    ring_cycles(ring_after);
    request;
    read_registers;
    $display("RESET STEP ring reset done at %0t ps", $time);

    $display("RESET SAMPLES core %0d known, %0d in reset; ring %0d known, %0d in reset; %0d responses, %0d register reads",
             core_known_samples, core_quiet_samples, ring_known_samples, ring_quiet_samples,
             responses, reads);
    if (core_quiet_samples == 0 || ring_quiet_samples == 0) begin
      fail("-", "-", 0, "no sample in reset");
    end
    if (responses != 3 || reads != 12) begin
      fail("-", "-", 0, "probes missing");
    end
    if (errors == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
