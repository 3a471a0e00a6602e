// Fill path: four line buffers, their check, the pending updates and the install.
module ds_fill
  import ds_pkg::*;
#(
  parameter int ENTRY_BITS = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,

  // READ RETURN
  output logic                  load_ready,
  input  logic                  load_valid,
  input  logic [511:0]          load_data,
  input  logic [ENTRY_BITS-1:0] load_index,
  input  logic [34:0]           load_line,
  input  logic [3:0]            load_way,

  // MISS BUFFER ENTRY OF THE INSTALLING BUFFER
  output logic [ENTRY_BITS-1:0] entry_index,
  input  logic [2:0]            entry_count,
  input  logic [2:0]            entry_ripe,
  input  logic                  entry_unretired,
  input  logic                  entry_t2_match,
  output logic [1:0]            apply_slot,
  input  logic [18:0]           apply_update,
  output logic                  release_valid,

  // DATA ARRAY
  output logic [3:0]            write_valid,
  output logic [1:0]            write_group,
  output logic [7:0]            write_row,
  output logic [3:0][127:0]     write_word,
  input  logic [3:0]            write_grant,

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

  // BUFFERS
  // Buffers are taken at read return and pass the check and the install in
  // the same order, so three pointers describe them.
  logic [3:0]                  buffer_busy;
  logic [3:0]                  buffer_checked;
  logic [3:0]                  buffer_double;
  logic [3:0][3:0]             buffer_stale;     // check byte no longer matches the word
  logic [3:0][ENTRY_BITS-1:0]  buffer_index;
  logic [3:0][34:0]            buffer_line;
  logic [3:0][3:0]             buffer_way;
  logic [3:0][3:0][127:0]      buffer_word;
  logic [1:0]                  load_pointer;
  logic [1:0]                  check_pointer;
  logic [1:0]                  install_pointer;
  logic                        update_write;

  assign load_ready = ~buffer_busy[load_pointer];
  assign empty = ~|buffer_busy;

  // CHECK, ONE WORD A CYCLE
  logic [1:0]   check_word;
  logic         check_active;
  logic         check_step;
  logic         check_fix;
  logic [119:0] check_raw;
  logic [119:0] check_data;
  logic         check_single;
  logic         check_double;
  logic [7:0]   check_fix_entry;
  logic [14:0]  check_fix_data;
  logic [119:0] encode_data;
  logic [7:0]   encode_check;

  assign check_active = buffer_busy[check_pointer] & ~buffer_checked[check_pointer];

  // A corrected entry is written back over the entry bus that the update
  // stage also uses, so a correction waits for a cycle without an update.
  assign check_raw = buffer_word[check_pointer][check_word][119:0];
  assign check_fix = check_active & check_single & ~update_write;
  assign check_step = check_active & ~(check_single & update_write);

  always_comb begin
    check_fix_data = 15'd0;
    for (int k = 0; k < 8; k++) begin
      check_fix_entry[k] = check_data[15 * k +: 15] != check_raw[15 * k +: 15];
      if (check_fix_entry[k]) begin
        check_fix_data = check_data[15 * k +: 15];
      end
    end
  end

  ds_ecc u_fill_ecc (
    .decode_word     (buffer_word[check_pointer][check_word]),
    .decode_syndrome (),
    .decode_data     (check_data),
    .decode_single   (check_single),
    .decode_double   (check_double),
    .encode_data     (encode_data),
    .encode_check    (encode_check)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      check_word <= 2'd0;
      check_pointer <= 2'd0;
      err_valid <= 1'b0;
    end else begin
      if (check_step) begin
        check_word <= check_word + 2'd1;
      end
      if (check_step && check_word == 2'd3) begin
        check_pointer <= check_pointer + 2'd1;
      end
      err_valid <= check_step & (check_single | check_double);
    end
  end

  always_ff @(posedge clk) begin
    err_cause <= check_double ? CAUSE_FILL_UNCORRECTED : CAUSE_FILL_CORRECTED;
    err_info <= {buffer_line[check_pointer][9:0], 5'd0};
  end

  // INSTALL
  logic              install_active;
  logic              error_mode;
  logic [3:0][127:0] install_word;
  logic [3:0]        buffer_way_now;
  logic [34:0]       buffer_line_now;
  logic [2:0]        issued;
  logic [2:0]        applied;
  logic [3:0]        written;
  logic              dirty;

  assign install_active = buffer_busy[install_pointer] & buffer_checked[install_pointer];
  assign error_mode = buffer_double[install_pointer];
  assign install_word = buffer_word[install_pointer];
  assign buffer_way_now = buffer_way[install_pointer];
  assign buffer_line_now = buffer_line[install_pointer];
  assign entry_index = buffer_index[install_pointer];

  // APPLY, FETCH STAGE
  logic        apply_go;
  logic [2:0]  apply_opcode;
  logic [3:0]  apply_requester;
  logic [4:0]  apply_target;
  logic [6:0]  apply_xtag;
  logic [14:0] apply_fetched;

  assign apply_go = install_active & (issued < entry_ripe);
  assign apply_slot = issued[1:0];
  assign apply_opcode = apply_update[2:0];
  assign apply_requester = apply_update[6:3];
  assign apply_target = apply_update[11:7];
  assign apply_xtag = apply_update[18:12];
  assign apply_fetched = install_word[apply_target[4:3]][15 * apply_target[2:0] +: 15];

  // APPLY, UPDATE STAGE
  // Back-to-back updates of one entry meet in the 15-bit result register,
  // and the compare that selects it is made a cycle ahead, so the buffer
  // write stays out of the loop.
  logic         update_valid;
  logic [2:0]   update_opcode;
  logic [3:0]   update_requester;
  logic [4:0]   update_target;
  logic [6:0]   update_xtag;
  logic [14:0]  update_fetched;
  logic         update_same;
  logic [14:0]  previous_result;
  logic [14:0]  update_entry_in;
  logic [14:0]  update_result;
  logic [119:0] update_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= apply_go;
    end
  end

  always_ff @(posedge clk) begin
    update_opcode <= apply_opcode;
    update_requester <= apply_requester;
    update_target <= apply_target;
    update_xtag <= apply_xtag;
    update_fetched <= apply_fetched;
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
    .entry_out (update_result)
  );

  assign update_write = update_valid & ~error_mode;

  // The updated word gets its check byte in the same cycle.
  always_comb begin
    update_word = install_word[update_target[4:3]][119:0];
    update_word[15 * update_target[2:0] +: 15] = update_result;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      notice_valid <= 1'b0;
    end else begin
      notice_valid <= update_valid;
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
  // the array once every known update is applied and the victim has left
  // the rows.
  logic       settled;
  logic       encode_go;
  logic [1:0] encode_index;

  assign settled = install_active & (applied == entry_count);
  assign encode_go = settled & ~error_mode & (|buffer_stale[install_pointer]);

  always_comb begin
    encode_index = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (buffer_stale[install_pointer][w]) begin
        encode_index = 2'(w);
      end
    end
  end

  assign encode_data = update_write ? update_word : install_word[encode_index][119:0];

  for (genvar b = 0; b < 4; b++) begin : gen_write
    assign write_valid[b] = settled & ~error_mode & ~entry_unretired & ~buffer_stale[install_pointer][b] & ~written[b];
    assign write_word[b] = install_word[b];
  end

  assign write_group = buffer_way_now[3:2];
  assign write_row = {buffer_line_now[5:0], buffer_way_now[1:0]};

  // TAG AND RELEASE
  // The tag goes with the last data word, and the entry is released at the
  // same edge: the tag bypass shows the line to the next T1 read, and the
  // request at T2 in that cycle, which read the old tag, holds the write
  // off if it would merge.
  logic error_release;

  assign tag_write_valid = settled & ~error_mode & ~entry_unretired & (&(written | write_grant)) & ~entry_t2_match;
  assign tag_write_set = buffer_line_now[5:0];
  assign tag_write_way = buffer_way_now;
  assign tag_write_dirty = dirty;
  assign tag_write_tag = buffer_line_now[34:6];

  assign error_release = settled & error_mode & ~entry_unretired & ~entry_t2_match;
  assign release_valid = (tag_write_valid & tag_write_accept) | error_release;

  always_ff @(posedge clk) begin
    if (rst || release_valid) begin
      issued <= 3'd0;
      applied <= 3'd0;
      written <= 4'd0;
      dirty <= 1'b0;
    end else begin
      issued <= issued + 3'(apply_go);
      applied <= applied + 3'(update_valid);
      for (int b = 0; b < 4; b++) begin
        if (update_write && update_target[4:3] == 2'(b)) begin
          written[b] <= 1'b0;
        end else if (write_grant[b]) begin
          written[b] <= 1'b1;
        end
      end
      if (update_write && update_result != update_entry_in) begin
        dirty <= 1'b1;
      end
    end
  end

  // BUFFER STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_busy <= 4'd0;
      buffer_checked <= 4'd0;
      buffer_double <= 4'd0;
      buffer_stale <= '0;
      load_pointer <= 2'd0;
      install_pointer <= 2'd0;
    end else begin
      if (load_valid) begin
        buffer_busy[load_pointer] <= 1'b1;
        buffer_checked[load_pointer] <= 1'b0;
        buffer_double[load_pointer] <= 1'b0;
        buffer_stale[load_pointer] <= 4'd0;
        load_pointer <= load_pointer + 2'd1;
      end
      if (check_step) begin
        buffer_double[check_pointer] <= buffer_double[check_pointer] | check_double;
        if (check_single) begin
          buffer_stale[check_pointer][check_word] <= 1'b1;
        end
        if (check_word == 2'd3) begin
          buffer_checked[check_pointer] <= 1'b1;
        end
      end
      if (encode_go) begin
        buffer_stale[install_pointer][encode_index] <= 1'b0;
      end
      if (release_valid) begin
        buffer_busy[install_pointer] <= 1'b0;
        install_pointer <= install_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      buffer_index[load_pointer] <= load_index;
      buffer_line[load_pointer] <= load_line;
      buffer_way[load_pointer] <= load_way;
    end
  end

  // BUFFER WORDS
  // Each entry and each check byte has its own clock gate, so an update or
  // a correction writes one entry from a common bus and needs no hold mux.
  logic [14:0] entry_data;

  assign entry_data = update_write ? update_result : check_fix_data;

  for (genvar f = 0; f < 4; f++) begin : gen_buffer
    for (genvar w = 0; w < 4; w++) begin : gen_word
      logic       load_here;
      logic       update_here;
      logic       encode_here;
      logic [7:0] check_value;
      logic       check_clk;

      assign load_here = load_valid & (load_pointer == 2'(f));
      assign update_here = update_write & (install_pointer == 2'(f)) & (update_target[4:3] == 2'(w));
      assign encode_here = encode_go & (install_pointer == 2'(f)) & (encode_index == 2'(w));

      for (genvar k = 0; k < 8; k++) begin : gen_entry
        logic        fix_here;
        logic [14:0] entry_value;
        logic        entry_clk;

        assign fix_here = check_fix & check_fix_entry[k] & (check_pointer == 2'(f)) & (check_word == 2'(w));

        ds_clock_gate u_gate (
          .clk         (clk),
          .enable      (load_here | fix_here | (update_here & (update_target[2:0] == 3'(k)))),
          .test_enable (test_enable),
          .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          entry_value <= load_here ? load_data[128 * w + 15 * k +: 15] : entry_data;
        end

        assign buffer_word[f][w][15 * k +: 15] = entry_value;
      end

      ds_clock_gate u_check_gate (
        .clk         (clk),
        .enable      (load_here | update_here | encode_here),
        .test_enable (test_enable),
        .gated_clk   (check_clk)
      );

      always_ff @(posedge check_clk) begin
        check_value <= load_here ? load_data[128 * w + 120 +: 8] : encode_check;
      end

      assign buffer_word[f][w][127:120] = check_value;
    end
  end

endmodule
