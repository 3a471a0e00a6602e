// Register ring node with its crossing to the core side.
module ds_ring (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        core_clk,
  input  logic        core_rst,

  // Ring
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  // Configuration as applied, on core_clk
  output logic        cfg_enable,
  output logic [3:0]  cfg_sockets,
  output logic [1:0]  cfg_clusters,
  output logic [15:0] cfg_waydis,

  // Core state and errors, on core_clk
  input  logic        config_open,
  input  logic        status_enabled,
  input  logic        status_flush_busy,
  input  logic        status_init_busy,
  input  logic        error_valid,
  input  logic [2:0]  error_cause,
  input  logic [14:0] error_info
);

  localparam logic [1:0] REG_CTRL   = 2'd0;
  localparam logic [1:0] REG_WAYDIS = 2'd1;
  localparam logic [1:0] REG_ERRLOG = 2'd2;

  // CORE SIDE
  logic        write_req;
  logic [18:0] write_entry;
  logic        state_ack;
  logic        ring_hold;
  logic        core_hold_seen;
  logic        write_ack;
  logic        state_req;
  logic [46:0] state_word;
  logic        core_hold;
  logic        ring_hold_seen;
  logic        core_reset_level;

  ds_ring_core u_core (
    .core_clk            (core_clk),
    .core_rst            (core_rst),
    .ring_write_req      (write_req),
    .ring_write_entry    (write_entry),
    .ring_state_ack      (state_ack),
    .ring_hold           (ring_hold),
    .ring_core_hold_seen (core_hold_seen),
    .write_ack           (write_ack),
    .state_req           (state_req),
    .state_word          (state_word),
    .core_hold           (core_hold),
    .ring_hold_seen      (ring_hold_seen),
    .core_reset_level    (core_reset_level),
    .cfg_enable          (cfg_enable),
    .cfg_sockets         (cfg_sockets),
    .cfg_clusters        (cfg_clusters),
    .cfg_waydis          (cfg_waydis),
    .config_open         (config_open),
    .status_enabled      (status_enabled),
    .status_flush_busy   (status_flush_busy),
    .status_init_busy    (status_init_busy),
    .error_valid         (error_valid),
    .error_cause         (error_cause),
    .error_info          (error_info)
  );

  // SYNCHRONISERS
  logic        state_req_sync;
  logic [46:0] state_word_sync;
  logic        write_ack_sync;
  logic        ring_hold_echo;
  logic        core_rst_seen;

  ds_sync #(
    .WIDTH (52)
  ) u_from_core (
    .clk      (ring_clk),
    .data_in  ({state_req, state_word, write_ack, core_hold, ring_hold_seen, core_reset_level}),
    .data_out ({state_req_sync, state_word_sync, write_ack_sync, core_hold_seen, ring_hold_echo, core_rst_seen})
  );

  // RESET HOLD
  logic ring_resync;
  logic frozen;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_resync <= 1'b1;
      ring_hold   <= 1'b0;
    end else if (ring_hold && ring_hold_echo) begin
      ring_resync <= 1'b0;
      ring_hold   <= 1'b0;
    end else if (ring_resync && !ring_hold_echo) begin
      ring_hold   <= 1'b1;
    end
  end

  assign frozen = ring_resync || core_hold_seen;

  // PACKET DECODE
  logic [3:0]  hop;
  logic        serve;
  logic        packet_write;
  logic [1:0]  packet_register;
  logic        queue_open;
  logic        accept;
  logic        shown_enable;
  logic        mark;

  assign hop             = ring_in_data[31:28];
  assign packet_write    = ring_in_data[27];
  assign packet_register = ring_in_data[26:25];
  assign serve           = (hop == 4'd0);
  assign accept          = ring_in_valid && serve && packet_write && queue_open;

  // A CTRL write of ENABLE 0 taken while the copy shows the slice enabled
  // is marked, and FLUSH_BUSY is shown until the core's reply to it arrives.
  assign mark = (packet_register == REG_CTRL) && !ring_in_data[0] && shown_enable;

  // WRITE QUEUE
  // Slot 0 is the head and drives the crossing, so it holds still while
  // the request is up. Writes are also refused until the core has seen the
  // hold after a ring reset, since the core may still see the old request.
  logic [3:0][18:0] queue;
  logic [3:0][18:0] queue_shifted;
  logic [2:0]       queue_count;
  logic [2:0]       queue_slot;
  logic             dequeue;
  logic             raise;

  assign queue_open    = !queue_count[2] && !ring_resync;
  assign dequeue       = write_req && write_ack_sync && !frozen;
  assign raise         = !write_req && !write_ack_sync && (queue_count != 3'd0) && !frozen;
  assign queue_slot    = queue_count - {2'd0, dequeue};
  assign write_entry   = queue[0];
  assign queue_shifted = {19'd0, queue[3:1]};

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      write_req   <= 1'b0;
      queue_count <= 3'd0;
    end else begin
      if (dequeue) begin
        write_req <= 1'b0;
      end else if (raise) begin
        write_req <= 1'b1;
      end
      queue_count <= queue_count + {2'd0, accept} - {2'd0, dequeue};
    end
  end

  always_ff @(posedge ring_clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (accept && (queue_slot == 3'(slot))) begin
        queue[slot] <= {mark, packet_register, ring_in_data[15:0]};
      end else if (dequeue) begin
        queue[slot] <= queue_shifted[slot];
      end
    end
  end

  // STATE RECEIVER
  logic        state_req_seen;
  logic        capture;
  logic        no_core_state;
  logic        forced;
  logic        copy_enable;
  logic [3:0]  copy_sockets;
  logic [1:0]  copy_clusters;
  logic [15:0] copy_waydis;
  logic [19:0] copy_errlog;
  logic        copy_enabled;
  logic        copy_flush_busy;
  logic        copy_init_busy;

  assign capture = state_req_sync && state_req_seen && !state_ack && !frozen;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      state_req_seen <= 1'b0;
      state_ack      <= 1'b0;
    end else begin
      state_req_seen <= state_req_sync;
      if (capture) begin
        state_ack <= 1'b1;
      end else if (!state_req_sync) begin
        state_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      copy_enable     <= 1'b0;
      copy_sockets    <= 4'd8;
      copy_clusters   <= 2'b11;
      copy_waydis     <= 16'd0;
      copy_errlog     <= 20'd0;
      copy_enabled    <= 1'b0;
      copy_flush_busy <= 1'b0;
      copy_init_busy  <= 1'b0;
    end else if (capture) begin
      {copy_init_busy, copy_flush_busy, copy_enabled, copy_errlog,
       copy_waydis, copy_clusters, copy_sockets, copy_enable} <= state_word_sync[45:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst || core_rst_seen || core_hold_seen) begin
      no_core_state <= 1'b1;
    end else if (capture) begin
      no_core_state <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      forced <= 1'b0;
    end else if (accept && mark) begin
      forced <= 1'b1;
    end else if (capture && state_word_sync[46]) begin
      forced <= 1'b0;
    end
  end

  // READ VALUES
  logic [19:0] read_value;

  assign shown_enable = copy_enable && !forced;

  always_comb begin
    case (packet_register)
      REG_CTRL:   read_value = {12'd0, copy_clusters, copy_sockets, copy_flush_busy || forced, shown_enable};
      REG_WAYDIS: read_value = {4'd0, copy_waydis};
      REG_ERRLOG: read_value = copy_errlog;
      default:    read_value = {16'd0, no_core_state, copy_init_busy, copy_flush_busy || forced, copy_enabled && !forced};
    endcase
  end

  // FORWARD
  logic [31:0] packet_out;

  always_comb begin
    packet_out        = ring_in_data;
    packet_out[31:28] = hop - 4'd1;
    if (serve && packet_write) begin
      packet_out[24] = queue_open;
    end else if (serve) begin
      packet_out[24]   = 1'b1;
      packet_out[19:0] = read_value;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= packet_out;
  end

endmodule
