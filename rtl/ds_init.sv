// Tag init after reset, enable, and the disable sequence with its flush.
module ds_init (
  input  logic              clk,
  input  logic              rst,

  // CONFIGURATION AND STATUS
  input  logic              cfg_enable,
  output logic              serve,
  output logic              config_open,
  output logic              status_enabled,
  output logic              status_flush_busy,
  output logic              status_init_busy,

  // IDLE CONDITIONS
  input  logic              pipe_busy,
  input  logic              wq_empty,
  input  logic              mb_empty,
  input  logic              fill_empty,
  input  logic              wbb_empty,
  input  logic              mcif_idle,

  // TAG ARRAY
  output logic              tag_read,
  output logic [5:0]        tag_read_set,
  input  logic [15:0]       tag_valid,
  input  logic [15:0]       tag_dirty,
  input  logic [15:0][28:0] tag_stored,
  output logic              clear_valid,
  output logic [5:0]        clear_set,

  // WRITEBACK OF DIRTY LINES
  output logic              flush_valid,
  output logic [5:0]        flush_set,
  output logic [3:0]        flush_way,
  output logic [28:0]       flush_tag,
  input  logic              flush_done
);

  typedef enum logic [2:0] {
    INIT,
    OFF,
    ON,
    DRAIN,
    READ,
    PICK,
    RETIRE,
    WAIT
  } state_t;

  state_t      state;
  logic [5:0]  set;
  logic [15:0] retired;
  logic [15:0] dirty;
  logic [15:0] dirty_first;
  logic [3:0]  dirty_way;
  logic [15:0] flush_select;
  logic        idle;

  // The flush reads a set, writes back its dirty ways one by one and
  // reads the set again after each, then clears the whole set.
  assign dirty = tag_valid & tag_dirty & ~retired;

  // The lowest dirty way is taken as a one-hot select.
  always_comb begin
    for (int w = 0; w < 16; w++) begin
      dirty_first[w] = dirty[w] & ~|(dirty & ((16'd1 << w) - 16'd1));
    end
  end

  always_comb begin
    dirty_way = 4'd0;
    for (int w = 0; w < 16; w++) begin
      dirty_way = dirty_way | ({4{dirty_first[w]}} & 4'(w));
    end
  end

  assign idle = ~pipe_busy & wq_empty & mb_empty & fill_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= INIT;
      set <= 6'd0;
      retired <= 16'd0;
    end else begin
      case (state)
        INIT: begin
          set <= set + 6'd1;
          if (set == 6'd63) begin
            state <= cfg_enable ? ON : OFF;
          end
        end
        OFF: begin
          if (cfg_enable) begin
            state <= ON;
          end
        end
        ON: begin
          if (!cfg_enable) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (idle) begin
            state <= READ;
          end
        end
        READ: begin
          state <= PICK;
        end
        PICK: begin
          if (|dirty) begin
            state <= RETIRE;
          end else begin
            retired <= 16'd0;
            set <= set + 6'd1;
            state <= (set == 6'd63) ? WAIT : READ;
          end
        end
        RETIRE: begin
          if (flush_done) begin
            retired[flush_way] <= 1'b1;
            state <= READ;
          end
        end
        default: begin
          if (wbb_empty && mcif_idle) begin
            state <= cfg_enable ? ON : OFF;
          end
        end
      endcase
    end
  end

  // PICK registers the way, and the first cycle of RETIRE registers its
  // tag from the macro output through the registered select, so neither
  // the parity check and the priority pick nor the wire to the writeback
  // buffer share a cycle with the macro output. The writeback is asked for
  // from the second cycle. The set is read again in PICK, because a macro
  // output is valid only after a read. The bypassed view is not used there,
  // because a clear of the set before can show in it for a cycle, and no
  // write reaches the set being flushed.
  logic [28:0] picked_tag;
  logic        flush_loaded;

  always_comb begin
    picked_tag = 29'd0;
    for (int w = 0; w < 16; w++) begin
      picked_tag = picked_tag | ({29{flush_select[w]}} & tag_stored[w]);
    end
  end

  always_ff @(posedge clk) begin
    if (state == PICK) begin
      flush_way <= dirty_way;
      flush_select <= dirty_first;
    end
    if (state == RETIRE && !flush_loaded) begin
      flush_tag <= picked_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_loaded <= 1'b0;
    end else begin
      flush_loaded <= (state == RETIRE) & ~flush_done;
    end
  end

  assign serve = (state == ON) & cfg_enable;
  assign config_open = state == OFF;
  assign status_enabled = state == ON;
  assign status_flush_busy = (state == DRAIN) | (state == READ) | (state == PICK) | (state == RETIRE) | (state == WAIT);
  assign status_init_busy = state == INIT;

  assign tag_read = (state == READ) | (state == PICK);
  assign tag_read_set = set;

  // A set with no dirty way left is cleared a cycle after PICK, from flops,
  // so the tag compare does not reach the tag macros' write inputs.
  logic       flush_clear;
  logic [5:0] flush_clear_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_clear <= 1'b0;
    end else begin
      flush_clear <= (state == PICK) & ~|dirty;
    end
    flush_clear_set <= set;
  end

  assign clear_valid = (state == INIT) | flush_clear;
  assign clear_set = flush_clear ? flush_clear_set : set;

  assign flush_valid = (state == RETIRE) & flush_loaded;
  assign flush_set = set;

endmodule
