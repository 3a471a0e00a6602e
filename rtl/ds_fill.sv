// Fill path: four line buffers, their check, the pending updates and the install.
module ds_fill
  import ds_pkg::*;
#(
  parameter int ENTRIES    = 16,
  parameter int ENTRY_BITS = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,

  // READ RETURN
  output logic                  load_ready_next,   // if nothing is loaded
  output logic                  load_ready_after,  // if a line is loaded
  input  logic                  load_valid,
  input  logic [511:0]          load_data,
  input  logic [ENTRY_BITS-1:0] load_index,
  input  logic [34:0]           load_line,
  input  logic [3:0]            load_way,

  // MISS BUFFER ENTRY OF THE INSTALLING BUFFER
  output logic [ENTRY_BITS-1:0] entry_index,
  output logic [ENTRIES-1:0]    entry_select,
  input  logic [2:0]            entry_count,
  input  logic [2:0]            entry_ripe,
  input  logic                  entry_t2_match,
  output logic [1:0]            apply_slot,
  input  logic [18:0]           apply_update,
  output logic                  release_valid,

  // DATA ARRAY
  output logic [3:0]            write_valid,
  output logic [1:0]            write_group,
  output logic [7:0]            write_row,
  output logic [3:0][127:0]     write_word,
  input  logic [3:0]            bank_read_valid,   // T3 read of each bank
  input  logic [3:0][1:0]       bank_read_group,
  input  logic [3:0]            bank_drain_first,  // the bank's write queue is nearly full
  output logic [3:0]            bank_claim,        // T2 refuses a hit to the bank this cycle

  // TAG ARRAY
  output logic                  tag_write_valid,
  output logic [5:0]            tag_write_set,
  output logic [3:0]            tag_write_way,
  output logic                  tag_write_dirty,
  output logic [28:0]           tag_write_tag,
  input  logic                  tag_write_accept,

  // NOTICES AND ERRORS
  output logic                  notice_valid,
  output logic [23:0]           notice_data,
  output logic                  err_valid,
  output logic [2:0]            err_cause,
  output logic [14:0]           err_info,

  output logic                  empty
);

  // Data bit index of each Hamming position, and the entry and bit that
  // index falls in. Check bit positions map to no entry.
  function automatic logic [1023:0] flip_table();
    int index;
    index = 0;
    flip_table = '0;
    for (int position = 3; position < 128; position++) begin
      if ((position & (position - 1)) != 0) begin
        flip_table[8 * position +: 8] = {1'b1, 3'(index / 15), 4'(index % 15)};
        index++;
      end
    end
  endfunction

  localparam logic [1023:0] FLIP = flip_table();

  // BUFFERS
  // Buffers are taken at read return and pass the check and the install in
  // the same order. The pointers are one-hot, so every buffer select is an
  // AND-OR of flops.
  logic [3:0]                  buffer_busy;
  logic [3:0]                  buffer_checked;
  logic [3:0]                  buffer_double;
  logic [3:0][3:0]             buffer_stale;     // check byte no longer matches the word
  logic [3:0][3:0]             buffer_fix;       // check byte holds the syndrome of a data bit error
  logic [3:0][ENTRY_BITS-1:0]  buffer_index;
  logic [3:0][ENTRIES-1:0]     buffer_select;
  logic [3:0][34:0]            buffer_line;
  logic [3:0][3:0]             buffer_way;
  logic [3:0][3:0][127:0]      buffer_word;
  logic [3:0]                  load_pointer;
  logic [3:0]                  check_pointer;
  logic [3:0]                  install_pointer;  // selects the words
  logic [3:0]                  install_control;  // the same, for the control state
  logic                        update_write;

  // The ready for read data is registered at the port, so it is made
  // from the buffer state of the next cycle. The read valid arrives late,
  // so both cases are formed and the port picks. A buffer released at this
  // edge counts as busy for one more cycle, which keeps the release, and
  // the data-bank grant behind it, off the port.
  logic [3:0] load_pointer_after;
  logic [3:0] load_open;

  assign load_pointer_after = {load_pointer[2:0], load_pointer[3]};
  assign load_ready_next = ~|(buffer_busy & load_pointer);
  assign load_ready_after = ~|((buffer_busy | load_pointer) & load_pointer_after);
  assign empty = ~|buffer_busy;

  // A free buffer at the load pointer takes the port's data in every cycle,
  // whether or not a line arrives, so its clock gates and selects come from
  // flops and the read valid only marks the buffer busy.
  assign load_open = load_pointer & ~buffer_busy;

  // CHECK, ALL FOUR WORDS IN ONE CYCLE
  // Each 128-bit slice has its own syndrome. A single error in a data bit
  // leaves its syndrome in the word's check byte, and the install corrects
  // the entry before the updates. Errors are logged one word a cycle, and
  // the next buffer waits for that.
  logic              check_active;
  logic [3:0][127:0] check_word;
  logic [3:0][7:0]   check_syndrome;
  logic [3:0]        check_single;
  logic [3:0]        check_double;
  logic [3:0]        check_data_bit;
  logic [3:0]        log_pending;
  logic [3:0]        log_double;
  logic [3:0]        log_pick;
  logic [119:0]      encode_data;
  logic [7:0]        encode_check;

  assign check_active = |(buffer_busy & ~buffer_checked & check_pointer) & ~|log_pending;

  for (genvar w = 0; w < 4; w++) begin : gen_check
    always_comb begin
      check_word[w] = 128'd0;
      for (int f = 0; f < 4; f++) begin
        check_word[w] = check_word[w] | ({128{check_pointer[f]}} & buffer_word[f][w]);
      end
    end

    if (w == 0) begin : gen_shared
      ds_ecc u_fill_ecc (
        .decode_word     (check_word[w]),
        .decode_syndrome (check_syndrome[w]),
        .decode_data     (),
        .decode_single   (),
        .decode_double   (),
        .encode_data     (encode_data),
        .encode_check    (encode_check)
      );
    end else begin : gen_own
      ds_ecc_check u_fill_check (
        .word     (check_word[w]),
        .syndrome (check_syndrome[w])
      );
    end

    assign check_single[w] = check_syndrome[w][7];
    assign check_double[w] = ~check_syndrome[w][7] & (check_syndrome[w][6:0] != 7'd0);

    // A data bit's position has at least two ones.
    always_comb begin
      check_data_bit[w] = 1'b0;
      for (int i = 0; i < 7; i++) begin
        for (int j = i + 1; j < 7; j++) begin
          check_data_bit[w] = check_data_bit[w] | (check_syndrome[w][i] & check_syndrome[w][j]);
        end
      end
    end
  end

  always_comb begin
    log_pick = 4'd0;
    for (int w = 3; w >= 0; w--) begin
      if (log_pending[w]) begin
        log_pick = 4'd1 << w;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      check_pointer <= 4'd1;
      log_pending <= 4'd0;
      err_valid <= 1'b0;
    end else begin
      if (check_active) begin
        check_pointer <= {check_pointer[2:0], check_pointer[3]};
        log_pending <= check_single | check_double;
        log_double <= check_double;
      end else begin
        log_pending <= log_pending & ~log_pick;
      end
      err_valid <= |log_pending;
    end
  end

  always_ff @(posedge clk) begin
    err_cause <= |(log_pick & log_double) ? CAUSE_FILL_UNCORRECTED : CAUSE_FILL_CORRECTED;
    if (check_active) begin
      for (int f = 0; f < 4; f++) begin
        if (check_pointer[f]) begin
          err_info <= {buffer_line[f][9:0], 5'd0};
        end
      end
    end
  end

  // INSTALL
  logic              install_active;
  logic              error_mode;
  logic [3:0][127:0] install_word;
  logic [3:0]        buffer_way_now;
  logic [34:0]       buffer_line_now;
  logic [3:0]        install_stale;
  logic [3:0]        install_fix;
  logic [2:0]        issued;
  logic [2:0]        applied;
  logic [3:0]        written;
  logic              dirty;
  logic              settled;

  always_comb begin
    install_active = 1'b0;
    install_word = '0;
    buffer_line_now = 35'd0;
    install_fix = 4'd0;
    for (int f = 0; f < 4; f++) begin
      if (install_control[f]) begin
        install_active = buffer_busy[f] & buffer_checked[f];
        buffer_line_now = buffer_line[f];
        install_fix = buffer_fix[f];
      end
      install_word = install_word | ({512{install_pointer[f]}} & buffer_word[f]);
    end
  end

  // The entry index of the installing buffer is kept in a register, binary
  // and one-hot, so the miss-buffer reads that follow it start from a flop.
  // The indices of the current and the next buffer are both formed, and the
  // release picks.
  logic [ENTRIES-1:0]         load_select;
  logic [3:0][ENTRY_BITS-1:0] index_now;
  logic [3:0][ENTRIES-1:0]    select_now;
  logic [ENTRY_BITS-1:0]      stay_index;
  logic [ENTRY_BITS-1:0]      next_index;
  logic [ENTRIES-1:0]         stay_select;
  logic [ENTRIES-1:0]         next_select;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      load_select[i] = load_index == ENTRY_BITS'(i);
    end
  end

  always_comb begin
    stay_index = '0;
    next_index = '0;
    stay_select = '0;
    next_select = '0;
    for (int f = 0; f < 4; f++) begin
      index_now[f] = load_open[f] ? load_index : buffer_index[f];
      select_now[f] = load_open[f] ? load_select : buffer_select[f];
      stay_index = stay_index | ({ENTRY_BITS{install_control[f]}} & index_now[f]);
      next_index = next_index | ({ENTRY_BITS{install_control[(f + 3) % 4]}} & index_now[f]);
      stay_select = stay_select | ({ENTRIES{install_control[f]}} & select_now[f]);
      next_select = next_select | ({ENTRIES{install_control[(f + 3) % 4]}} & select_now[f]);
    end
  end

  always_ff @(posedge clk) begin
    entry_index <= release_valid ? next_index : stay_index;
    entry_select <= release_valid ? next_select : stay_select;
  end

  // APPLY, FETCH STAGE
  // Corrections of data bits go first, through the same stages as the
  // updates, so an update of a corrected entry takes the corrected value.
  logic        fix_go;
  logic [3:0]  fix_word;
  logic [7:0]  fix_flip;
  logic        apply_go;
  logic        apply_step;
  logic [2:0]  apply_opcode;
  logic [3:0]  apply_requester;
  logic [4:0]  apply_target;
  logic [6:0]  apply_xtag;
  logic [14:0] apply_fetched;

  always_comb begin
    fix_word = 4'd0;
    for (int w = 3; w >= 0; w--) begin
      if (install_fix[w]) begin
        fix_word = 4'd1 << w;
      end
    end
    fix_flip = 8'd0;
    for (int w = 0; w < 4; w++) begin
      if (fix_word[w]) begin
        fix_flip = FLIP[8 * install_word[w][126:120] +: 8];
      end
    end
  end

  assign fix_go = install_active & ~error_mode & (|install_fix);
  assign apply_go = install_active & ~fix_go & (issued < entry_ripe);
  assign apply_step = fix_go | apply_go;
  assign apply_slot = issued[1:0];
  assign apply_opcode = apply_update[2:0];
  assign apply_requester = apply_update[6:3];
  assign apply_xtag = apply_update[18:12];

  always_comb begin
    if (fix_go) begin
      apply_target[2:0] = fix_flip[6:4];
      apply_target[4:3] = 2'd0;
      for (int w = 0; w < 4; w++) begin
        if (fix_word[w]) begin
          apply_target[4:3] = 2'(w);
        end
      end
    end else begin
      apply_target = apply_update[11:7];
    end
  end

  assign apply_fetched = install_word[apply_target[4:3]][15 * apply_target[2:0] +: 15];

  // APPLY, UPDATE STAGE
  // Back-to-back updates of one entry meet in the 15-bit result register,
  // and the compare that selects it is made a cycle ahead, so the buffer
  // write stays out of the loop.
  logic         update_valid;
  logic         update_fix;
  logic [14:0]  update_flip;
  logic [2:0]   update_opcode;
  logic [3:0]   update_requester;
  logic [4:0]   update_target;
  logic [6:0]   update_xtag;
  logic [14:0]  update_fetched;
  logic         update_same;
  logic [14:0]  previous_result;
  logic [14:0]  update_entry_in;
  logic [14:0]  update_entry_out;
  logic [14:0]  update_result;
  logic [119:0] update_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
      update_fix <= 1'b0;
    end else begin
      update_valid <= apply_step;
      update_fix <= fix_go;
    end
  end

  always_ff @(posedge clk) begin
    update_opcode <= apply_opcode;
    update_requester <= apply_requester;
    update_target <= apply_target;
    update_xtag <= apply_xtag;
    update_fetched <= apply_fetched;
    update_flip <= 15'd1 << fix_flip[3:0];
    update_same <= update_valid & (update_target == apply_target);
    if (update_valid) begin
      previous_result <= update_result;
    end
  end

  assign update_entry_in = update_same ? previous_result : update_fetched;

  ds_updater u_fill_updater (
    .entry_in  (update_entry_in),
    .opcode    (update_opcode),
    .requester (update_requester),
    .entry_out (update_entry_out)
  );

  assign update_result = update_fix ? (update_entry_in ^ update_flip) : update_entry_out;
  assign update_write = update_valid & ~error_mode;

  // The updated word gets its check byte in the same cycle.
  always_comb begin
    update_word = install_word[update_target[4:3]][119:0];
    // Write the entry at a constant offset. Yosys turns a variable offset into
    // a part-select with a negative base, and Verilator misreads that.
    for (int k = 0; k < 8; k++) begin
      if (update_target[2:0] == 3'(k)) begin
        update_word[15 * k +: 15] = update_result;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      notice_valid <= 1'b0;
    end else begin
      notice_valid <= update_valid & ~update_fix;
    end
  end

  always_ff @(posedge clk) begin
    if (error_mode) begin
      notice_data <= {update_xtag, STATUS_ERROR, 15'd0};
    end else begin
      notice_data <= {update_xtag, 2'd0, update_entry_in};
    end
  end

  // ENCODE AND WRITE
  // A word corrected by the check gets a new check byte here. Data goes to
  // the array once every known update is applied, which is registered. A
  // merge that arrives after that clears the written state of its word
  // again, and the tag write checks the live count.
  logic       encode_go;
  logic [1:0] encode_index;

  assign encode_go = settled & ~error_mode & ~update_valid & (|install_stale);

  always_comb begin
    encode_index = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (install_stale[w]) begin
        encode_index = 2'(w);
      end
    end
  end

  assign encode_data = update_write ? update_word : install_word[encode_index][119:0];

  // A word also waits while its bank's write queue is nearly full, so the
  // queue's drain is not lost to it, until the fill has waited too long.
  logic [3:0] word_ready;
  logic       urgent;

  for (genvar b = 0; b < 4; b++) begin : gen_write
    assign word_ready[b] = settled & ~error_mode & ~install_stale[b] & ~written[b];
    assign write_valid[b] = word_ready[b] & (urgent | ~bank_drain_first[b]);
    assign write_word[b] = install_word[b];
  end

  assign write_group = buffer_way_now[3:2];
  assign write_row = {buffer_line_now[5:0], buffer_way_now[1:0]};

  // The data array's grant is repeated here from the same T3 read flops, so
  // the written state does not wait for a round trip to the bank columns.
  logic [3:0] write_grant;

  for (genvar b = 0; b < 4; b++) begin : gen_grant
    assign write_grant[b] = write_valid[b] & ~(bank_read_valid[b] & (bank_read_group[b] == write_group));
  end

  // WAIT BOUND
  // Hits to the fill's macro in every cycle, or a queue that stays nearly
  // full, could hold a word for ever. After 16 cycles with a ready word not
  // written the fill goes ahead of drains, and for one cycle the pipeline
  // refuses a hit at T2 to each bank still waiting, so T3 leaves those
  // banks free in the next cycle and every waiting word is written then.
  localparam int WAIT_LIMIT = 16;

  logic       waiting;
  logic [3:0] wait_count;

  assign waiting = |(word_ready & ~write_grant);

  always_ff @(posedge clk) begin
    if (rst || release_valid) begin
      wait_count <= 4'd0;
      urgent <= 1'b0;
      bank_claim <= 4'd0;
    end else begin
      bank_claim <= 4'd0;
      if (waiting) begin
        if (wait_count == 4'(WAIT_LIMIT - 1)) begin
          wait_count <= 4'd0;
          urgent <= 1'b1;
          bank_claim <= word_ready & ~write_grant;
        end else begin
          wait_count <= wait_count + 4'd1;
        end
      end
    end
  end

  // TAG AND RELEASE
  // The tag is written in the cycle after the last data word, from the
  // registered written state, so no bank grant has to reach the tag macros
  // in the north within its own cycle. The entry is released at the
  // tag write's edge: the tag bypass shows the line to the next T1 read, and
  // the request at T2 in that cycle, which read the old tag, holds the write
  // off if it would merge. The victim has retired before the read was
  // issued, so the rows are free.
  logic error_release;
  logic settled_next;

  assign tag_write_valid = settled & ~error_mode & ~update_valid & (&written) & ~entry_t2_match;
  assign tag_write_set = buffer_line_now[5:0];
  assign tag_write_way = buffer_way_now;
  assign tag_write_dirty = dirty;
  assign tag_write_tag = buffer_line_now[34:6];

  assign error_release = settled & error_mode & ~update_valid & ~entry_t2_match;
  assign release_valid = (tag_write_valid & tag_write_accept) | error_release;

  // Settled at the next edge: every counted update applied, no correction
  // left, and no merge into the entry at this edge.
  assign settled_next = install_active & ~release_valid & ~fix_go & ~apply_go
                      & ((applied + 3'(update_valid & ~update_fix)) == entry_count) & ~entry_t2_match;

  always_ff @(posedge clk) begin
    if (rst) begin
      settled <= 1'b0;
    end else begin
      settled <= settled_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || release_valid) begin
      issued <= 3'd0;
      applied <= 3'd0;
      written <= 4'd0;
      dirty <= 1'b0;
    end else begin
      issued <= issued + 3'(apply_go);
      applied <= applied + 3'(update_valid & ~update_fix);
      for (int b = 0; b < 4; b++) begin
        if (update_write && update_target[4:3] == 2'(b)) begin
          written[b] <= 1'b0;
        end else if (write_grant[b]) begin
          written[b] <= 1'b1;
        end
      end
      if (update_write && !update_fix && update_result != update_entry_in) begin
        dirty <= 1'b1;
      end
    end
  end

  // BUFFER STATE
  // The way, stale and double flags of the installing buffer are also
  // kept in their own registers, taken from the next state of the buffer
  // that installs next, so the data and tag writes start from flops.
  logic [3:0][3:0] stale_next;
  logic [3:0]      double_next;
  logic [3:0]      install_select_next;

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      stale_next[f] = buffer_stale[f];
      double_next[f] = buffer_double[f];
      if (load_open[f]) begin
        stale_next[f] = 4'd0;
        double_next[f] = 1'b0;
      end
      if (check_active && check_pointer[f]) begin
        stale_next[f] = check_single;
        double_next[f] = |check_double;
      end
      if (install_control[f] && encode_go) begin
        stale_next[f][encode_index] = 1'b0;
      end
    end
  end

  assign install_select_next = release_valid ? {install_control[2:0], install_control[3]} : install_control;

  always_ff @(posedge clk) begin
    if (rst) begin
      install_stale <= 4'd0;
      error_mode <= 1'b0;
    end else begin
      install_stale <= 4'd0;
      error_mode <= 1'b0;
      for (int f = 0; f < 4; f++) begin
        if (install_select_next[f]) begin
          install_stale <= stale_next[f];
          error_mode <= double_next[f];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < 4; f++) begin
      if (install_select_next[f]) begin
        buffer_way_now <= load_open[f] ? load_way : buffer_way[f];
      end
    end
  end

  always_ff @(posedge clk) begin
    buffer_stale <= stale_next;
    buffer_double <= double_next;
    if (rst) begin
      buffer_stale <= '0;
      buffer_double <= 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_busy <= 4'd0;
      buffer_checked <= 4'd0;
      buffer_fix <= '0;
      load_pointer <= 4'd1;
      install_pointer <= 4'd1;
      install_control <= 4'd1;
    end else begin
      for (int f = 0; f < 4; f++) begin
        if (load_valid && load_pointer[f]) begin
          buffer_busy[f] <= 1'b1;
        end
        if (load_open[f]) begin
          buffer_checked[f] <= 1'b0;
          buffer_fix[f] <= 4'd0;
        end
        if (check_active && check_pointer[f]) begin
          buffer_checked[f] <= 1'b1;
          buffer_fix[f] <= check_single & check_data_bit;
        end
        if (install_control[f]) begin
          if (fix_go) begin
            buffer_fix[f] <= install_fix & ~fix_word;
          end
          if (release_valid) begin
            buffer_busy[f] <= 1'b0;
          end
        end
      end
      if (load_valid) begin
        load_pointer <= {load_pointer[2:0], load_pointer[3]};
      end
      if (release_valid) begin
        install_pointer <= {install_pointer[2:0], install_pointer[3]};
        install_control <= {install_control[2:0], install_control[3]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < 4; f++) begin
      if (load_open[f]) begin
        buffer_index[f] <= load_index;
        buffer_select[f] <= load_select;
        buffer_line[f] <= load_line;
        buffer_way[f] <= load_way;
      end
    end
  end

  // BUFFER WORDS
  // Each entry and each check byte has its own clock gate, so an update
  // writes one entry from a common bus and needs no hold mux.
  for (genvar f = 0; f < 4; f++) begin : gen_buffer
    for (genvar w = 0; w < 4; w++) begin : gen_word
      logic       load_here;
      logic       update_here;
      logic       encode_here;
      logic       syndrome_here;
      logic [7:0] check_value;
      logic       check_clk;

      assign load_here = load_open[f];
      assign update_here = update_write & install_pointer[f] & (update_target[4:3] == 2'(w));
      assign encode_here = encode_go & install_pointer[f] & (encode_index == 2'(w));
      assign syndrome_here = check_active & check_pointer[f] & check_single[w];

      for (genvar k = 0; k < 8; k++) begin : gen_entry
        logic [14:0] entry_value;
        logic        entry_clk;

        ds_clock_gate u_gate (
          .clk         (clk),
          .enable      (load_here | (update_here & (update_target[2:0] == 3'(k)))),
          .test_enable (test_enable),
          .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          entry_value <= load_here ? load_data[128 * w + 15 * k +: 15] : update_result;
        end

        assign buffer_word[f][w][15 * k +: 15] = entry_value;
      end

      ds_clock_gate u_check_gate (
        .clk         (clk),
        .enable      (load_here | update_here | encode_here | syndrome_here),
        .test_enable (test_enable),
        .gated_clk   (check_clk)
      );

      always_ff @(posedge check_clk) begin
        if (load_here) begin
          check_value <= load_data[128 * w + 120 +: 8];
        end else if (syndrome_here) begin
          check_value <= check_syndrome[w];
        end else begin
          check_value <= encode_check;
        end
      end

      assign buffer_word[f][w][127:120] = check_value;
    end
  end

endmodule
