// Request pipeline from the home agent port (T0) to the response port (T7).
module ds_req_pipe
  import ds_pkg::*;
#(
  parameter int ENTRY_BITS = 4
) (
  input  logic                  clk,
  input  logic                  rst,

  // HOME AGENT
  input  logic                  req_valid,
  input  logic [63:0]           req_data,
  output logic                  rsp_valid,
  output logic [23:0]           rsp_data,

  // CONFIGURATION
  input  logic                  serve,
  input  logic [3:0]            cfg_sockets,
  input  logic [1:0]            cfg_clusters,
  input  logic [15:0]           cfg_waydis,
  output logic                  busy,

  // TAG ARRAY
  output logic                  tag_read_valid,
  output logic [5:0]            tag_read_set,
  output logic [28:0]           tag_lookup,        // T1
  input  logic [15:0]           tag_hit,
  input  logic [15:0]           tag_valid,
  input  logic [15:0]           tag_dirty,
  input  logic [15:0][28:0]     tag_value,
  output logic                  tag_write_valid,
  output logic [5:0]            tag_write_set,
  output logic [3:0]            tag_write_way,
  output logic [15:0]           tag_write_select,  // the same way, one-hot
  output logic                  tag_write_mark,    // 1 marks the line dirty, 0 invalidates the way
  output logic [28:0]           tag_write_tag,

  // REPLACEMENT
  output logic [5:0]            repl_set,          // T1
  output logic [15:0]           repl_eligible,     // T1
  input  logic [3:0]            repl_way,          // T2
  input  logic                  repl_found,
  input  logic [3:0]            repl_second_way,
  input  logic                  repl_second_found,
  output logic                  touch_valid,
  output logic [5:0]            touch_set,
  output logic [3:0]            touch_way,

  // MISS BUFFER
  output logic [34:0]           mb_t1_line,
  input  logic [15:0]           mb_t1_claimed,
  output logic [34:0]           mb_t2_line,
  output logic                  mb_t1_active,
  input  logic                  mb_match,
  input  logic [ENTRY_BITS-1:0] mb_match_index,
  input  logic                  mb_match_full,
  input  logic                  mb_prior_alloc,
  input  logic [3:0]            mb_prior_way,
  input  logic                  mb_free,
  input  logic [ENTRY_BITS-1:0] mb_free_index,
  output logic                  mb_alloc,
  output logic                  mb_merge,
  output logic [3:0]            mb_alloc_way,
  output logic                  mb_alloc_victim_dirty, // at T3
  output logic [28:0]           mb_alloc_victim_tag,   // at T3
  output logic [18:0]           mb_update,
  output logic                  mb_ripe_valid,
  output logic [ENTRY_BITS-1:0] mb_ripe_index,

  // DATA ARRAY AND ECC
  output logic [3:0]            data_read_valid,
  output logic [3:0][1:0]       data_read_group,
  output logic [3:0][7:0]       data_read_row,
  input  logic [127:0]          data_word,
  input  logic [7:0]            data_syndrome,
  input  logic [3:0]            bank_claim,        // a fill word or a victim takes the bank at T3 next cycle

  // WRITE QUEUE
  output logic                  t3_read_valid,
  output logic [11:0]           t3_read_location,
  output logic                  t6_hit_valid,
  output logic [11:0]           t6_location,
  input  logic                  wq_space_ok,
  output logic [11:0]           wq_lookup_location,
  input  logic                  wq_lookup_hit,
  input  logic [119:0]          wq_lookup_word,
  output logic [119:0]          wq_write_data,

  // UPDATER
  output logic [14:0]           upd_entry_in,
  output logic [2:0]            upd_opcode,
  output logic [3:0]            upd_requester,
  input  logic [14:0]           upd_entry_out,

  // VICTIM RETIREMENT
  input  logic [9:0]            victim_query,      // {way, set}
  output logic                  victim_in_flight,

  // ERROR REPORT
  output logic                  err_valid,
  output logic [2:0]            err_cause,
  output logic [14:0]           err_info
);

  // A location names one macro row: {bank, way, set}. The macro is
  // {bank, way[3:2]} and the row {set, way[1:0]}.
  typedef struct packed {
    logic                  valid;
    logic                  served;
    logic                  active;
    logic                  retry;
    logic                  hit;
    logic                  miss;
    logic [2:0]            cause;
    logic [11:0]           location;
    logic [2:0]            entry;
    logic [14:0]           info;
    logic [2:0]            opcode;
    logic [3:0]            requester;
    logic [6:0]            xtag;
    logic [ENTRY_BITS-1:0] mb_index;
    logic [3:0]            same;         // bit d-1: same entry as the request d slots ahead
    logic                  retry_ahead;  // a same-entry request ahead is known to be refused
  } stage_t;

  stage_t t3;
  stage_t t4;
  stage_t t5;
  stage_t t6;

  // Outcomes of the requests at T7 and T8, 1 for RETRY
  logic t7_retry;
  logic t8_retry;

  // T0 PORT REGISTER
  logic        t0_valid;
  logic [63:0] t0_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      t0_valid <= 1'b0;
    end else begin
      t0_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    t0_data <= req_data;
  end

  // T1 CHECKS AND TAG READ
  logic [34:0] t1_line;
  logic [2:0]  t1_opcode;
  logic [3:0]  t1_requester;
  logic        t1_parity_error;
  logic        t1_opcode_error;
  logic        t1_requester_inside;
  logic        t1_error;
  logic [2:0]  t1_cause;

  assign t1_line = t0_data[39:5];
  assign t1_opcode = t0_data[42:40];
  assign t1_requester = t0_data[46:43];
  assign t1_parity_error = ^t0_data;
  assign t1_opcode_error = t1_opcode[2] & t1_opcode[1];

  always_comb begin
    if (!t1_requester[3]) begin
      t1_requester_inside = {1'b0, t1_requester[2:0]} < cfg_sockets;
    end else if (t1_requester[2:1] == 2'b00) begin
      t1_requester_inside = cfg_clusters[t1_requester[0]];
    end else begin
      t1_requester_inside = 1'b0;
    end
  end

  assign t1_error = t1_parity_error | t1_opcode_error | ~t1_requester_inside;

  always_comb begin
    if (t1_parity_error) begin
      t1_cause = CAUSE_PARITY;
    end else if (t1_opcode_error) begin
      t1_cause = CAUSE_OPCODE;
    end else begin
      t1_cause = CAUSE_REQUESTER;
    end
  end

  assign tag_read_valid = t0_valid & serve;
  assign tag_read_set = t1_line[5:0];
  assign tag_lookup = t1_line[34:6];
  assign mb_t1_line = t1_line;

  // The victim is chosen at T1 among the ways that are enabled and not
  // claimed by a live entry or the allocation at T3. The allocation of
  // the request ahead is known only at T2 and is excluded there.
  logic [15:0] t1_eligible;

  assign t1_eligible = ~cfg_waydis & ~mb_t1_claimed;
  assign repl_set = t1_line[5:0];
  assign repl_eligible = t1_eligible;

  // T2 REGISTER
  logic        t2_valid;
  logic        t2_served;
  logic        t2_active;
  logic [2:0]  t2_cause;
  logic [34:0] t2_line;
  logic [4:0]  t2_index;
  logic [2:0]  t2_opcode;
  logic [3:0]  t2_requester;
  logic [6:0]  t2_xtag;
  logic [15:0] t2_eligible;

  always_ff @(posedge clk) begin
    if (rst) begin
      t2_valid <= 1'b0;
      t2_served <= 1'b0;
      t2_active <= 1'b0;
    end else begin
      t2_valid <= t0_valid;
      t2_served <= t0_valid & serve;
      t2_active <= t0_valid & serve & ~t1_error;
    end
  end

  always_ff @(posedge clk) begin
    t2_cause <= t1_cause;
    t2_line <= t1_line;
    t2_index <= t0_data[4:0];
    t2_opcode <= t1_opcode;
    t2_requester <= t1_requester;
    t2_xtag <= t0_data[53:47];
    t2_eligible <= t1_eligible;
  end

  // RETRY ORDER
  // A request is refused when a request to its entry (PA[45:6]) in the
  // seven slots ahead was answered RETRY. A miss or merge is refused at T2
  // on the outcomes known by then. A hit goes on, takes the final outcome
  // of each request ahead as that one reaches T7, and is refused at T6.
  logic [5:0]       t0_set;
  logic [39:0]      t1_address;
  logic [39:0]      t2_address;
  logic [8:3][39:0] address_at;   // PA[45:6] of the requests at T3 to T8
  logic [6:0]       t1_same;      // bit d-1: same entry as the request d slots ahead
  logic [4:0]       t2_same;
  logic             t2_retry_known;
  logic             t2_retry_ahead;
  logic             t2_hit_known;
  logic             t2_hit_ahead;
  logic             t2_refuse;

  // The set bits are loaded a second time for the compares, so the T0
  // flops that start the victim walk drive no extra load. The copy loads
  // only with a request, which keeps synthesis from merging it with them.
  always_ff @(posedge clk) begin
    if (req_valid) begin
      t0_set <= req_data[10:5];
    end
  end

  assign t1_address = {t0_data[39:11], t0_set, t0_data[4:0]};
  assign t2_address = {t2_line, t2_index};

  always_ff @(posedge clk) begin
    address_at[3] <= t2_address;
    for (int k = 4; k <= 8; k++) begin
      address_at[k] <= address_at[k - 1];
    end
  end

  assign t1_same[0] = t1_address == t2_address;

  for (genvar d = 2; d <= 7; d++) begin : g_same
    assign t1_same[d - 1] = t1_address == address_at[d + 1];
  end

  // At T2 the requests one to four ahead (T3 to T6) count with their T2
  // outcome, and those five to seven ahead (T7 to T9) with their final
  // one. All but the requests one and five ahead are known during T1 and
  // are registered as one bit.
  always_ff @(posedge clk) begin
    t2_same <= t1_same[4:0];
    t2_retry_known <= |(t1_same[6:5] & {t8_retry, t7_retry})
                    | |(t1_same[3:1] & {t5.retry, t4.retry, t3.retry});
  end

  assign t2_retry_ahead = t2_retry_known | (t2_same[0] & t3.retry) | (t2_same[4] & t7_retry);

  // A hit to the entry in T3 to T6 may still be refused at its T6. A miss
  // or merge behind it would then overtake it, so it is refused as well.
  // This happens only when the line left the cache between the two.
  always_ff @(posedge clk) begin
    t2_hit_known <= |(t1_same[3:1] & {t5.hit, t4.hit, t3.hit});
  end

  assign t2_hit_ahead = t2_hit_known | (t2_same[0] & t3.hit);
  assign t2_refuse = t2_retry_ahead | t2_hit_ahead;

  // T2 HIT, MERGE OR ALLOCATE
  logic        t2_tag_hit;
  logic [3:0]  t2_hit_way;
  logic [15:0] t2_alloc_select;
  logic        t2_hit_dirty;
  logic        t2_hit;
  logic        t2_pending;
  logic        t2_merge;
  logic        t2_new;
  logic        t2_alloc;
  logic        t2_alloc_ready;
  logic        t2_retry;
  logic [3:0]  t2_way;
  logic [15:0] t2_prior_mask;
  logic        t2_collide;
  logic [3:0]  t2_victim_way;
  logic        t2_victim_found;
  logic [15:0] t2_empty;
  logic        t2_any_empty;
  logic [3:0]  t2_empty_way;
  logic        t2_found;
  logic [3:0]  t2_alloc_way;

  assign t2_tag_hit = |tag_hit;

  always_comb begin
    t2_hit_way = 4'd0;
    for (int w = 0; w < 16; w++) begin
      if (tag_hit[w]) begin
        t2_hit_way = 4'(w);
      end
    end
  end

  // A hit to a bank that a waiting fill word or victim has claimed is
  // refused, so the bank has no T3 read in the next cycle.
  logic t2_claimed;

  assign t2_claimed = |(bank_claim & (4'd1 << t2_index[4:3]));

  assign t2_hit_dirty = |(tag_hit & tag_dirty);
  assign t2_hit = t2_active & ~t2_claimed & t2_tag_hit;
  assign t2_pending = t2_active & ~t2_tag_hit & mb_match;
  assign t2_merge = t2_pending & ~mb_match_full & ~t2_refuse;
  assign t2_new = t2_active & ~t2_tag_hit & ~mb_match;
  assign t2_alloc = ~t2_tag_hit & t2_alloc_ready;
  assign t2_retry = (t2_active & t2_claimed & t2_tag_hit)
                  | (t2_active & ~t2_tag_hit & t2_refuse)
                  | (t2_pending & mb_match_full)
                  | (t2_new & ~(mb_free & t2_found));

  // VICTIM WAY
  // The first empty eligible way goes first, so a warm-up fill evicts
  // nothing, then the victim chosen at T1. The request ahead may have
  // taken that victim, and then the second choice serves.
  assign t2_prior_mask = {16{mb_prior_alloc}} & (16'd1 << mb_prior_way);
  assign t2_collide = mb_prior_alloc & (repl_way == mb_prior_way);
  assign t2_victim_way = t2_collide ? repl_second_way : repl_way;
  assign t2_victim_found = t2_collide ? repl_second_found : repl_found;
  assign t2_empty = t2_eligible & ~t2_prior_mask & ~tag_valid;
  assign t2_any_empty = |t2_empty;

  always_comb begin
    t2_empty_way = 4'd0;
    for (int w = 15; w >= 0; w--) begin
      if (t2_empty[w]) begin
        t2_empty_way = 4'(w);
      end
    end
  end

  assign t2_found = t2_any_empty | t2_victim_found;
  assign t2_alloc_way = t2_any_empty ? t2_empty_way : t2_victim_way;
  assign t2_alloc_select = t2_any_empty ? (t2_empty & (~t2_empty + 16'd1)) : (16'd1 << t2_victim_way);

  // The tag compare is the last input of T2. What it decides between is
  // formed without it, and it only selects, so the flops of T3 and the tag
  // write register sit one mux behind the compare. An allocation is the
  // only tag write without a hit.
  assign t2_alloc_ready = t2_active & ~mb_match & mb_free & t2_found & ~t2_refuse;
  assign t2_way = t2_tag_hit ? t2_hit_way : t2_alloc_way;


  // Tag writes at T2: a hit marks a clean line dirty, an allocation
  // invalidates its victim. Both are bypassed to the T1 read.
  assign tag_write_valid = t2_tag_hit ? (t2_active & ~t2_claimed & ~t2_hit_dirty) : t2_alloc_ready;
  assign tag_write_set = t2_line[5:0];
  assign tag_write_way = t2_way;
  assign tag_write_select = t2_tag_hit ? tag_hit : t2_alloc_select;
  assign tag_write_mark = t2_tag_hit;
  assign tag_write_tag = t2_line[34:6];

  assign mb_t2_line = t2_line;
  assign mb_t1_active = t0_valid & serve & ~t1_error;
  assign mb_alloc = t2_alloc;
  assign mb_merge = t2_merge;
  assign mb_alloc_way = t2_alloc_way;
  assign mb_update = {t2_xtag, t2_index, t2_requester, t2_opcode};

  // T3 REGISTER
  stage_t t2_stage;

  always_comb begin
    t2_stage.valid = t2_valid;
    t2_stage.served = t2_served;
    t2_stage.active = t2_active;
    t2_stage.retry = t2_retry;
    t2_stage.hit = t2_hit;
    t2_stage.miss = t2_alloc | t2_merge;
    t2_stage.cause = t2_cause;
    t2_stage.location = {t2_index[4:3], t2_way, t2_line[5:0]};
    t2_stage.entry = t2_index[2:0];
    t2_stage.info = {t2_line[9:0], t2_index};
    t2_stage.opcode = t2_opcode;
    t2_stage.requester = t2_requester;
    t2_stage.xtag = t2_xtag;
    t2_stage.mb_index = t2_alloc ? mb_free_index : mb_match_index;
    t2_stage.same = t2_same[3:0];
    t2_stage.retry_ahead = t2_retry_ahead;
  end

  always_ff @(posedge clk) begin
    t3 <= t2_stage;
    if (rst) begin
      t3.valid <= 1'b0;
      t3.served <= 1'b0;
      t3.active <= 1'b0;
      t3.retry <= 1'b0;
      t3.hit <= 1'b0;
      t3.miss <= 1'b0;
    end
  end

  // One copy of the read address for each bank column. Each copy loads
  // only on its own bank's read, which is all its users look at, and the
  // different enables keep synthesis from merging the copies into one.
  logic [3:0]      t2_bank_hit;
  logic [3:0]      t3_bank_read;
  logic [3:0][1:0] t3_bank_group;
  logic [3:0][7:0] t3_bank_row;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      t2_bank_hit[b] = t2_hit & (t2_index[4:3] == 2'(b));
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (rst) begin
        t3_bank_read[b] <= 1'b0;
      end else begin
        t3_bank_read[b] <= t2_bank_hit[b];
      end
      if (t2_bank_hit[b]) begin
        t3_bank_group[b] <= t2_way[3:2];
        t3_bank_row[b] <= {t2_line[5:0], t2_way[1:0]};
      end
    end
  end

  assign data_read_valid = t3_bank_read;
  assign data_read_group = t3_bank_group;
  assign data_read_row = t3_bank_row;

  // VICTIM TAG, T3
  // The set's tags are kept for a cycle, and the miss buffer takes the
  // victim's tag and dirty state from this copy at T3, with the entry.
  logic [15:0][28:0] t3_way_tag;
  logic [15:0]       t3_way_dirty;
  logic [3:0]        t3_victim_way;

  always_ff @(posedge clk) begin
    if (t2_active) begin
      t3_way_tag <= tag_value;
      t3_way_dirty <= tag_valid & tag_dirty;
    end
    t3_victim_way <= t2_alloc_way;
  end

  assign mb_alloc_victim_dirty = t3_way_dirty[t3_victim_way];
  assign mb_alloc_victim_tag = t3_way_tag[t3_victim_way];

  // Replacement state follows hits and allocations one cycle late.
  logic       t3_touch;
  logic [5:0] t3_touch_set;
  logic [3:0] t3_touch_way;

  always_ff @(posedge clk) begin
    if (rst) begin
      t3_touch <= 1'b0;
    end else begin
      t3_touch <= t2_tag_hit ? (t2_active & ~t2_claimed) : t2_alloc_ready;
    end
    t3_touch_set <= t2_line[5:0];
    t3_touch_way <= t2_way;
  end

  assign touch_valid = t3_touch;
  assign touch_set = t3_touch_set;
  assign touch_way = t3_touch_way;

  assign t3_read_valid = t3.hit;
  assign t3_read_location = t3.location;


  // T4 DATA MACRO OUT
  always_ff @(posedge clk) begin
    t4 <= t3;
    t4.retry_ahead <= t3.retry_ahead | (t3.same[3] & t7_retry);
    if (rst) begin
      t4.valid <= 1'b0;
      t4.served <= 1'b0;
      t4.active <= 1'b0;
      t4.retry <= 1'b0;
      t4.hit <= 1'b0;
      t4.miss <= 1'b0;
    end
  end

  // T5 REGISTER: raw word and its syndrome
  logic [127:0] t5_word;
  logic [7:0]   t5_syndrome;

  always_ff @(posedge clk) begin
    t5 <= t4;
    t5.retry_ahead <= t4.retry_ahead | (t4.same[2] & t7_retry);
    if (rst) begin
      t5.valid <= 1'b0;
      t5.served <= 1'b0;
      t5.active <= 1'b0;
      t5.retry <= 1'b0;
      t5.hit <= 1'b0;
      t5.miss <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    t5_word <= data_word;
    t5_syndrome <= data_syndrome;
  end

  // T5 CORRECTION AND WORD FORWARD
  logic [119:0] t5_corrected;
  logic         t5_single;
  logic         t5_double;
  logic         t5_from_t7;
  logic         t5_forwarded;
  logic [119:0] t5_data;
  logic [14:0]  t5_entry_value;
  logic         t5_same_row;

  ds_ecc_correct u_correct (
    .word     (t5_word),
    .syndrome (t5_syndrome),
    .data     (t5_corrected),
    .single   (t5_single),
    .double   (t5_double)
  );

  // T7 holds the request two slots ahead, the queue every older word.
  logic         t7_write;
  logic [11:0]  t7_location;
  logic [119:0] t7_word;
  logic [14:0]  t7_entry;

  assign wq_lookup_location = t5.location;
  assign t5_from_t7 = t7_write & (t7_location == t5.location);
  assign t5_forwarded = t5_from_t7 | wq_lookup_hit;

  always_comb begin
    if (t5_from_t7) begin
      t5_data = t7_word;
    end else if (wq_lookup_hit) begin
      t5_data = wq_lookup_word;
    end else begin
      t5_data = t5_corrected;
    end
  end

  assign t5_entry_value = t5_data[15 * t5.entry +: 15];

  // T6 REGISTER
  logic         t5_retry_ahead;
  logic [119:0] t6_word;
  logic [14:0]  t6_entry_value;
  logic         t6_same_row;
  logic         t6_same_entry;
  logic         t6_uncorrectable;
  logic         t6_corrected;
  logic         t6_hit;

  // The select of the T6 forward is made here, so the one-cycle loop
  // through the updater holds only a 2:1 mux on the 15-bit entry.
  assign t5_same_row = t6_hit & (t6.location == t5.location);

  // A hit behind a refused request to its entry is dropped from t6_hit
  // here, except for the request one ahead, whose outcome is known only
  // at T7.
  assign t5_retry_ahead = t5.retry_ahead | (t5.same[1] & t7_retry);

  always_ff @(posedge clk) begin
    t6 <= t5;
    t6.retry_ahead <= t5_retry_ahead;
    if (rst) begin
      t6.valid <= 1'b0;
      t6.served <= 1'b0;
      t6.active <= 1'b0;
      t6.retry <= 1'b0;
      t6.hit <= 1'b0;
      t6.miss <= 1'b0;
      t6_hit <= 1'b0;
    end else begin
      t6_hit <= t5.hit & ~(t5_double & ~t5_forwarded) & ~t5_retry_ahead;
    end
  end

  always_ff @(posedge clk) begin
    t6_word <= t5_data;
    t6_entry_value <= t5_entry_value;
    t6_same_row <= t5_same_row;
    t6_same_entry <= t5_same_row & (t6.entry == t5.entry);
    t6_uncorrectable <= t5_double & ~t5_forwarded;
    t6_corrected <= t5_single & ~t5_forwarded;
  end

  // T6 UPDATE AND STATUS
  logic         t6_take_row;
  logic         t6_take_entry;
  logic [119:0] t6_base;
  logic [119:0] t6_new_word;
  logic         t6_write;
  logic [1:0]   t6_status;
  logic         t6_error_log;
  logic [2:0]   t6_error_cause;

  assign t6_take_row = t6_same_row & t7_write;
  assign t6_take_entry = t6_same_entry & t7_write;
  assign t6_base = t6_take_row ? t7_word : t6_word;

  assign upd_entry_in = t6_take_entry ? t7_entry : t6_entry_value;
  assign upd_opcode = t6.opcode;
  assign upd_requester = t6.requester;

  always_comb begin
    t6_new_word = t6_base;
    // Write the entry at a constant offset. Yosys turns a variable offset into
    // a part-select with a negative base, and Verilator misreads that.
    for (int k = 0; k < 8; k++) begin
      if (t6.entry == 3'(k)) begin
        t6_new_word[15 * k +: 15] = upd_entry_out;
      end
    end
  end

  // A refused hit is neither written nor forwarded, as with a full queue.
  assign t6_hit_valid = t6_hit & ~(t6.same[0] & t7_retry);
  assign t6_location = t6.location;
  assign t6_write = t6_hit_valid & wq_space_ok;

  always_comb begin
    if (!t6.active) begin
      t6_status = STATUS_ERROR;
    end else if (t6.hit && t6_uncorrectable) begin
      t6_status = STATUS_ERROR;
    end else if (t6.retry) begin
      t6_status = STATUS_RETRY;
    end else if (t6.hit && !t6_write) begin
      t6_status = STATUS_RETRY;
    end else if (t6.hit) begin
      t6_status = STATUS_HIT;
    end else begin
      t6_status = STATUS_MISS;
    end
  end

  assign mb_ripe_valid = t6.miss;
  assign mb_ripe_index = t6.mb_index;

  // Request errors first, then the array word. A corrected word is logged
  // only when its hit is answered.
  always_comb begin
    if (t6.served && !t6.active) begin
      t6_error_log = 1'b1;
      t6_error_cause = t6.cause;
    end else if (t6.hit && t6_uncorrectable) begin
      t6_error_log = 1'b1;
      t6_error_cause = CAUSE_ARRAY_UNCORRECTED;
    end else begin
      t6_error_log = t6_write & t6_corrected;
      t6_error_cause = CAUSE_ARRAY_CORRECTED;
    end
  end

  // T7 RESPONSE AND WRITE QUEUE ENTRY
  logic        t7_valid;
  logic        t7_served;
  logic [23:0] t7_response;
  logic        t7_error_log;
  logic [2:0]  t7_error_cause;
  logic [14:0] t7_error_info;

  always_ff @(posedge clk) begin
    if (rst) begin
      t7_valid <= 1'b0;
      t7_served <= 1'b0;
      t7_write <= 1'b0;
      t7_error_log <= 1'b0;
    end else begin
      t7_valid <= t6.valid;
      t7_served <= t6.served;
      t7_write <= t6_write;
      t7_error_log <= t6_error_log;
    end
  end

  always_ff @(posedge clk) begin
    t7_response <= {t6.xtag, t6_status, (t6_status == STATUS_HIT) ? upd_entry_in : 15'd0};
    t7_location <= t6.location;
    t7_word <= t6_new_word;
    t7_entry <= upd_entry_out;
    t7_error_cause <= t6_error_cause;
    t7_error_info <= t6.info;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      t7_retry <= 1'b0;
      t8_retry <= 1'b0;
    end else begin
      t7_retry <= t6_status == STATUS_RETRY;
      t8_retry <= t7_retry;
    end
  end

  assign rsp_valid = t7_valid;
  assign rsp_data = t7_response;

  assign wq_write_data = t7_word;

  assign err_valid = t7_error_log;
  assign err_cause = t7_error_cause;
  assign err_info = t7_error_info;

  // HAZARD VIEWS
  assign busy = t2_served | t3.served | t4.served | t5.served | t6.served | t7_served;

  assign victim_in_flight = (t3.hit & (t3.location[9:0] == victim_query))
                          | (t4.hit & (t4.location[9:0] == victim_query))
                          | (t5.hit & (t5.location[9:0] == victim_query))
                          | (t6.hit & (t6.location[9:0] == victim_query))
                          | (t7_write & (t7_location[9:0] == victim_query));

  // ASSERTIONS
  // A miss or merge never passes T2 behind a refused request to its entry,
  // or behind a hit to it that could still be refused. Only a hit can, and
  // it must not write.
  no_miss_behind_retry: assert property (@(posedge clk) disable iff (rst)
    !(t6.miss && (t6.retry_ahead || (t6.same[0] && t7_retry))));

  t2_refusal_kept: assert property (@(posedge clk) disable iff (rst)
    !$past(t2_active && t2_retry_ahead, 5) || t7_response[16:15] == STATUS_RETRY || t7_response[16:15] == STATUS_ERROR);

  // No HIT or MISS leaves within seven slots of a RETRY to its entry.
  for (genvar d = 1; d <= 7; d++) begin : g_order
    retry_order: assert property (@(posedge clk) disable iff (rst)
      !(t7_valid && (t7_response[16:15] == STATUS_HIT || t7_response[16:15] == STATUS_MISS)
        && $past(t7_valid, d) && $past(t7_response[16:15], d) == STATUS_RETRY
        && $past(address_at[7], d) == address_at[7]));
  end

  write_only_on_hit: assert property (@(posedge clk) disable iff (rst)
    !t7_write || t7_response[16:15] == STATUS_HIT);

endmodule
