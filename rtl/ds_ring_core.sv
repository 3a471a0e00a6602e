// Core side of the ring node: configuration registers, error log and state return.
module ds_ring_core (
  input  logic        core_clk,
  input  logic        core_rst,

  // From the ring domain
  input  logic        ring_write_req,
  input  logic [18:0] ring_write_entry,  // {mark, register, data[15:0]}
  input  logic        ring_state_ack,
  input  logic        ring_hold,
  input  logic        ring_core_hold_seen,

  // To the ring domain
  output logic        write_ack,
  output logic        state_req,
  output logic [46:0] state_word,
  output logic        core_hold,
  output logic        ring_hold_seen,
  output logic        core_reset_level,

  // Configuration as applied
  output logic        cfg_enable,
  output logic [3:0]  cfg_sockets,
  output logic [1:0]  cfg_clusters,
  output logic [15:0] cfg_waydis,

  // Core state and errors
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

  // SYNCHRONISERS
  logic        write_req_sync;
  logic [18:0] write_entry_sync;
  logic        state_ack_sync;
  logic        core_hold_echo;

  ds_sync #(
    .WIDTH (23)
  ) u_from_ring (
    .clk      (core_clk),
    .data_in  ({ring_write_req, ring_write_entry, ring_state_ack, ring_hold, ring_core_hold_seen}),
    .data_out ({write_req_sync, write_entry_sync, state_ack_sync, ring_hold_seen, core_hold_echo})
  );

  // RESET HOLD
  // After a reset of either side both handshakes wait until the other side
  // has seen a hold raised after that reset, because the reset side may have
  // dropped its request unseen and new data under an old request would be
  // taken half changed. The hold stays low through the reset and rises only
  // once the echo of an earlier hold has gone, so an old echo never ends it.
  logic core_resync;
  logic frozen;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_resync <= 1'b1;
      core_hold   <= 1'b0;
    end else if (core_hold && core_hold_echo) begin
      core_resync <= 1'b0;
      core_hold   <= 1'b0;
    end else if (core_resync && !core_hold_echo) begin
      core_hold   <= 1'b1;
    end
  end

  assign frozen = core_resync || ring_hold_seen;

  // The reset level crosses from a flop of its own, not from the reset net.
  always_ff @(posedge core_clk) begin
    core_reset_level <= core_rst;
  end

  // WRITE RECEIVER
  // The request must be seen in two cycles, so the data synchronisers have
  // settled when it is taken.
  logic        write_req_seen;
  logic        write_apply;
  logic        write_mark;
  logic [1:0]  write_register;
  logic [15:0] write_value;

  assign write_mark     = write_entry_sync[18];
  assign write_register = write_entry_sync[17:16];
  assign write_value    = write_entry_sync[15:0];
  assign write_apply    = write_req_sync && write_req_seen && !write_ack && !frozen;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      write_req_seen <= 1'b0;
      write_ack      <= 1'b0;
    end else begin
      write_req_seen <= write_req_sync;
      if (write_apply) begin
        write_ack <= 1'b1;
      end else if (!write_req_sync) begin
        write_ack <= 1'b0;
      end
    end
  end

  // CONFIGURATION
  logic ctrl_write;
  logic waydis_write;
  logic sockets_legal;
  logic sockets_allowed;
  logic waydis_allowed;
  logic refused;

  assign ctrl_write   = write_apply && (write_register == REG_CTRL);
  assign waydis_write = write_apply && (write_register == REG_WAYDIS);

  assign sockets_legal   = (write_value[5:2] != 4'd0) && (write_value[5:2] <= 4'd8);
  assign sockets_allowed = config_open && sockets_legal;
  assign waydis_allowed  = config_open && (write_value != 16'hFFFF);

  // Only a field that would change is refused and logged.
  assign refused = (ctrl_write && (write_value[5:2] != cfg_sockets) && !sockets_allowed)
                || (ctrl_write && (write_value[7:6] != cfg_clusters) && !config_open)
                || (waydis_write && (write_value != cfg_waydis) && !waydis_allowed);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cfg_enable   <= 1'b0;
      cfg_sockets  <= 4'd8;
      cfg_clusters <= 2'b11;
      cfg_waydis   <= 16'd0;
    end else begin
      if (ctrl_write) begin
        cfg_enable <= write_value[0];
      end
      if (ctrl_write && sockets_allowed) begin
        cfg_sockets <= write_value[5:2];
      end
      if (ctrl_write && config_open) begin
        cfg_clusters <= write_value[7:6];
      end
      if (waydis_write && waydis_allowed) begin
        cfg_waydis <= write_value;
      end
    end
  end

  // ERROR LOG
  // The core's own error wins over a refused write in the same cycle.
  logic        errlog_valid;
  logic        errlog_overflow;
  logic [2:0]  errlog_cause;
  logic [14:0] errlog_info;
  logic        errlog_clear;
  logic        log_valid;

  assign errlog_clear = write_apply && (write_register == REG_ERRLOG);
  assign log_valid    = error_valid || refused;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      errlog_valid    <= 1'b0;
      errlog_overflow <= 1'b0;
      errlog_cause    <= 3'd0;
      errlog_info     <= 15'd0;
    end else if (log_valid && errlog_valid && !errlog_clear) begin
      errlog_overflow <= 1'b1;
    end else if (log_valid) begin
      errlog_valid    <= 1'b1;
      errlog_overflow <= 1'b0;
      errlog_cause    <= error_valid ? error_cause : 3'd7;
      errlog_info     <= error_valid ? error_info : {13'd0, write_register};
    end else if (errlog_clear) begin
      errlog_valid    <= 1'b0;
      errlog_overflow <= 1'b0;
      errlog_cause    <= 3'd0;
      errlog_info     <= 15'd0;
    end
  end

  // STATE RETURN
  // The word taken two cycles after a marked write, once the STATUS inputs
  // have followed cfg_enable, carries the reply bit that ends the ring
  // side's forced FLUSH_BUSY. The first word after a core reset carries it
  // too, since a reset core runs no flush.
  logic [45:0] current_state;
  logic        state_changed;
  logic        state_start;
  logic        resend;
  logic [1:0]  reply_delay;
  logic        reply_ready;

  assign current_state = {status_init_busy, status_flush_busy, status_enabled,
                          errlog_valid, errlog_overflow, errlog_cause, errlog_info,
                          cfg_waydis, cfg_clusters, cfg_sockets, cfg_enable};
  assign state_changed = current_state != state_word[45:0];
  assign state_start   = !state_req && !state_ack_sync && !frozen && (state_changed || resend || reply_ready);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      state_req   <= 1'b0;
      resend      <= 1'b0;
      reply_delay <= 2'b00;
      reply_ready <= 1'b1;
    end else begin
      if (state_start) begin
        state_req <= 1'b1;
      end else if (state_ack_sync) begin
        state_req <= 1'b0;
      end
      resend      <= ring_hold_seen || (resend && !state_start);
      reply_delay <= {reply_delay[0], write_apply && write_mark};
      reply_ready <= reply_delay[1] || (reply_ready && !state_start);
    end
  end

  always_ff @(posedge core_clk) begin
    if (state_start) begin
      state_word <= {reply_ready, current_state};
    end
  end

endmodule
