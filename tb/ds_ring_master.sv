module ds_ring_master (
  input  logic        ring_clk,
  input  logic        ring_sample,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [31:0] ring_out_data
);
  import ds_tb_pkg::*;

  packet_t sent [longint];         // by ring cycle
  logic [15:0] reset_history = '1; // ones, so that the first reset counts only once it is sampled

  // SEND
  always @(negedge ring_clk) begin
    packet_t packet;
    bit have;
    have = 0;
    if (ring_scheduled.exists(ring_now)) begin
      packet = ring_scheduled[ring_now];
      ring_scheduled.delete(ring_now);
      have = 1;
    end
    else if (ring_send_queue.size() > 0) begin
      packet = ring_send_queue.pop_front();
      have = 1;
    end
    else if (ring_passing_percent > 0 && chance(RNG_RING, ring_passing_percent)) begin
      packet.id = -1;
      packet.data = make_packet(1 + random_below(RNG_RING, 15), random32(RNG_RING) % 2, random_below(RNG_RING, 4),
                                random32(RNG_RING) % 2, random_below(RNG_RING, 16), 20'(random32(RNG_RING)));
      have = 1;
    end
    if (have) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= packet.data;
      sent[ring_now] = packet;
      ring_packets_sent++;
    end
    else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= random32(RNG_RING);
    end
  end

  // CHECK
  // A packet taken at edge k leaves in cycle k+1 when the synchronised reset was
  // released at edges k-2 and k-1. Packets near a reset edge are not sent.
  bit reset_acted = 0;

  always @(posedge ring_sample) begin
    bit expected;
    packet_t packet;
    reset_history = {reset_history[14:0], ring_rst_n};
    if (!reset_history[3] && !reset_history[2])
      reset_acted = 1;
    if (reset_acted) begin
      expected = sent.exists(ring_now - 1) && reset_history[3] && reset_history[2];
      if (sent.exists(ring_now - 1)) begin
        packet = sent[ring_now - 1];
        sent.delete(ring_now - 1);
      end

      if (ring_out_valid && !expected)
        fail($sformatf("ring packet %h left with no packet taken a cycle earlier", ring_out_data));
      else if (!ring_out_valid && expected)
        fail($sformatf("ring packet %h was not forwarded one ring cycle later", packet.data));
      else if (ring_out_valid) begin
        logic [31:0] in;
        logic [31:0] out;
        in = packet.data;
        out = ring_out_data;
        ring_packets_checked++;
        if (out[31:28] != in[31:28] - 4'd1 || out[27:25] != in[27:25] || out[23:20] != in[23:20])
          fail($sformatf("ring packet %h forwarded as %h", in, out));
        else if (in[31:28] != 4'd0) begin
          if (out[24] != in[24] || out[19:0] != in[19:0])
            fail($sformatf("ring packet %h for another node forwarded as %h", in, out));
        end
        else begin
          ring_packets_served++;
          if (!in[27] && !out[24])
            fail($sformatf("ring read %h left without done", in));
          if (in[27] && out[19:0] != in[19:0])
            fail($sformatf("ring write %h left with changed data %h", in, out));
          if (in[27] && !out[24])
            ring_writes_refused++;
        end
        if (packet.id >= 0)
          ring_results[packet.id] = out;
      end
    end
  end

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

endmodule
