module dirslice_tb;
  import ds_tb_pkg::*;
  import ds_bench_pkg::*;
  import ds_runs_pkg::*;

  // CLOCKS
  // Outputs are sampled 10 ps before each rising edge and inputs change on the
  // falling edge, so nothing the bench does races the slice's edge.
  localparam int SAMPLE_LEAD_PS = 10;
  localparam int RING_START_PS = 3173;

  real core_period_ns = 1.111;
  int core_high_ps = 555;
  logic core_clk = 1'b0;
  logic core_sample = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_sample = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.111;
    core_period_ps = int'(core_period_ns * 1000.0);
    core_high_ps = core_period_ps / 2;
    core_now = 1;
    forever begin
      #((core_period_ps - core_high_ps - SAMPLE_LEAD_PS) * 1ps);
      core_sample = 1'b1;
      -> core_tick;
      #(SAMPLE_LEAD_PS * 1ps);
      core_sample = 1'b0;
      core_clk = 1'b1;
      core_now = core_now + 1;
      -> core_rise;
      #(core_high_ps * 1ps);
      core_clk = 1'b0;
    end
  end

  initial begin
    ring_now = 1;
    #(RING_START_PS * 1ps);
    forever begin
      #((RING_PERIOD_PS / 2 - SAMPLE_LEAD_PS) * 1ps);
      ring_sample = 1'b1;
      -> ring_tick;
      #(SAMPLE_LEAD_PS * 1ps);
      ring_sample = 1'b0;
      ring_clk = 1'b1;
      ring_now = ring_now + 1;
      -> ring_rise;
      #((RING_PERIOD_PS / 2) * 1ps);
      ring_clk = 1'b0;
      -> ring_fall;
    end
  end

  // DUT
  logic         core_rst_n;
  logic         ring_rst_n;
  logic         ha_req_valid;
  logic [63:0]  ha_req_data;
  logic         ha_rsp_valid;
  logic [23:0]  ha_rsp_data;
  logic         ha_fill_valid;
  logic [23:0]  ha_fill_data;
  logic         mc_req_valid;
  logic         mc_req_ready;
  logic         mc_req_write;
  logic [45:0]  mc_req_addr;
  logic         mc_rdata_valid;
  logic         mc_rdata_ready;
  logic [511:0] mc_rdata;
  logic         mc_wdata_valid;
  logic         mc_wdata_ready;
  logic [511:0] mc_wdata;
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic [575:0] mesh_we_in;
  logic [575:0] mesh_we_out;
  logic [575:0] mesh_ew_in;
  logic [575:0] mesh_ew_out;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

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

  assign core_rst_n = core_reset_pin;
  assign ring_rst_n = ring_reset_pin;

  // BENCH PARTS
  ds_mc_model u_mc (
    .core_clk       (core_clk),
    .core_sample    (core_sample),
    .core_rst_n     (core_rst_n),
    .mc_req_valid   (mc_req_valid),
    .mc_req_ready   (mc_req_ready),
    .mc_req_write   (mc_req_write),
    .mc_req_addr    (mc_req_addr),
    .mc_rdata_valid (mc_rdata_valid),
    .mc_rdata_ready (mc_rdata_ready),
    .mc_rdata       (mc_rdata),
    .mc_wdata_valid (mc_wdata_valid),
    .mc_wdata_ready (mc_wdata_ready),
    .mc_wdata       (mc_wdata)
  );

  ds_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_sample    (ring_sample),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  ds_mesh_checker u_mesh (
    .core_clk       (core_clk),
    .core_sample    (core_sample),
    .mesh_we_in     (mesh_we_in),
    .mesh_ew_in     (mesh_ew_in),
    .mesh_we_out    (mesh_we_out),
    .mesh_ew_out    (mesh_ew_out)
  );

  ds_scoreboard u_score (
    .core_sample    (core_sample),
    .core_rst_n     (core_rst_n),
    .ha_req_valid   (ha_req_valid),
    .ha_req_data    (ha_req_data),
    .ha_rsp_valid   (ha_rsp_valid),
    .ha_rsp_data    (ha_rsp_data),
    .ha_fill_valid  (ha_fill_valid),
    .ha_fill_data   (ha_fill_data),
    .mc_req_valid   (mc_req_valid),
    .mc_rdata_ready (mc_rdata_ready),
    .mc_wdata_valid (mc_wdata_valid)
  );

  // REQUEST DRIVER
  always @(negedge core_clk) begin
    plan_t item;
    bit have;
    bit resent;
    ds_traffic::track_cache();
    ds_traffic::release_resends();
    have = 0;
    resent = 0;
    if (resend_queue.size() > 0) begin
      item = ds_traffic::take_resend();
      have = 1;
      resent = 1;
    end
    else if (plan.size() > 0) begin
      item = plan.pop_front();
      have = 1;
      if (plan.size() == 0)
        planned_entry.delete();
    end
    else if (generator == GEN_WARM) begin
      item = ds_traffic::warm_next();
      have = 1;
    end
    else if (generator == GEN_WORK) begin
      item = ds_traffic::work_next();
      have = 1;
    end
    else if (generator == GEN_MIX) begin
      item = ds_traffic::mix_next();
      have = 1;
    end
    if (have && item.valid && !resent && ds_traffic::held_back(item))
      have = 0;
    if (have && item.valid) begin
      ha_req_valid <= 1'b1;
      ha_req_data <= ds_traffic::present(item);
    end
    else begin
      ha_req_valid <= 1'b0;
      ha_req_data <= {random32(RNG_GEN), random32(RNG_GEN)};
    end
  end

  initial begin
    ha_req_valid = 1'b0;
    ha_req_data = '0;
  end

  // RUN CONTROL
  always @(posedge core_sample) begin
    if (core_now > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d core cycles", watchdog_cycles));
      ds_traffic::finish_run();
    end
    if (error_count > error_limit) begin
      $display("stopping after %0d errors", error_count);
      ds_traffic::finish_run();
    end
  end

  initial begin
    ds_bench bench;
    string name;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    bench = new;
    bench.run(name);
  end

endmodule
