// Miss buffer: outstanding line misses, their victims and pending updates.
module ds_mb #(
  parameter int ENTRIES    = 16,
  parameter int ENTRY_BITS = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,

  // LOOKUP, T1 AND T2
  input  logic [34:0]           t1_line,
  output logic [15:0]           t1_claimed,
  input  logic                  t1_active,
  input  logic [34:0]           t2_line,
  output logic                  t2_match,
  output logic [ENTRY_BITS-1:0] t2_match_index,
  output logic                  t2_match_full,
  output logic                  t2_prior_alloc,    // the request ahead allocated in this set
  output logic [3:0]            t2_prior_way,
  output logic                  t2_free,
  output logic [ENTRY_BITS-1:0] t2_free_index,

  // ALLOCATE AND MERGE, T2, APPLIED AT T3, AND RIPE, T6
  input  logic                  alloc_valid,
  input  logic [3:0]            alloc_way,
  input  logic                  alloc_victim_dirty,  // at T3
  input  logic [28:0]           alloc_victim_tag,    // at T3
  input  logic                  merge_valid,
  input  logic [18:0]           update,            // {xtag, index, requester, opcode}
  input  logic                  ripe_valid,
  input  logic [ENTRY_BITS-1:0] ripe_index,

  // MEMORY READS
  output logic                  issue_valid,
  output logic [34:0]           issue_line,
  output logic                  issue_blocked,
  input  logic                  issue_take,
  output logic [ENTRY_BITS-1:0] return_index,
  output logic [34:0]           return_line,
  output logic [3:0]            return_way,
  input  logic                  return_take,

  // VICTIM RETIREMENT
  output logic                  retire_valid,
  output logic [5:0]            retire_set,
  output logic [3:0]            retire_way,
  output logic [28:0]           retire_tag,
  input  logic                  retire_done,

  // FILL
  input  logic [ENTRY_BITS-1:0] fill_index,
  output logic [2:0]            fill_count,
  input  logic [ENTRIES-1:0]    fill_select,
  output logic [2:0]            fill_ripe,
  output logic                  fill_t2_match,
  input  logic [1:0]            fill_slot,
  input  logic                  fill_advanced,     // fill_slot moved on at the last edge
  output logic [18:0]           fill_update,
  input  logic                  release_valid,

  output logic                  empty
);

  // ENTRIES
  logic [ENTRIES-1:0]             live;
  logic [ENTRIES-1:0]             unretired;
  logic [ENTRIES-1:0]             victim_dirty;
  logic [ENTRIES-1:0][34:0]       line;
  logic [ENTRIES-1:0][3:0]        way;
  logic [ENTRIES-1:0][28:0]       victim_tag;
  logic [ENTRIES-1:0][2:0]        count;
  logic [ENTRIES-1:0][2:0]        ripe;
  logic [ENTRIES-1:0][3:0][18:0]  slot;

  // Victims are retired, reads issued and returned and fills installed in
  // allocation order, so entries are also released in that order and are
  // allocated round robin. The pointers walk the entries themselves, and
  // the issue and retire pointers are one-hot.
  logic [ENTRY_BITS-1:0]              tail;
  logic [ENTRIES-1:0]                 issue_select;
  logic [ENTRY_BITS-1:0]              return_pointer;
  logic [ENTRIES-1:0]                 retire_select;
  logic [ENTRY_BITS:0]                retire_count;     // allocated, victim not retired
  logic [ENTRY_BITS:0]                ready_count;      // victim retired, read not issued

  function automatic logic [ENTRY_BITS-1:0] advance(input logic [ENTRY_BITS-1:0] pointer);
    if (pointer == ENTRY_BITS'(ENTRIES - 1)) begin
      return '0;
    end else begin
      return pointer + 1'b1;
    end
  endfunction

  // T3 DECISION REGISTER
  // The allocate or merge decided at T2 is registered with a one-hot entry
  // select and written into the entry at the end of T3, so the decision
  // drives a few flops instead of every entry.
  logic               pending_alloc;
  logic               pending_merge;
  logic [ENTRIES-1:0] pending_select;
  logic [34:0]        pending_line;
  logic [3:0]         pending_way;
  logic [18:0]        pending_update;
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] tail_select;
  logic [ENTRIES-1:0] pending_tail;
  logic [ENTRIES-1:0] pending_match;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      tail_select[i] = t2_free_index == ENTRY_BITS'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_alloc <= 1'b0;
      pending_merge <= 1'b0;
    end else begin
      pending_alloc <= alloc_valid;
      pending_merge <= merge_valid;
    end
  end

  always_ff @(posedge clk) begin
    pending_tail <= tail_select;
    pending_match <= match;
    pending_line <= t2_line;
    pending_way <= alloc_way;
    pending_update <= update;
  end

  assign pending_select = pending_alloc ? pending_tail : pending_match;

  // T1 COMPARES
  // Compares are made at T1 and registered. The entry written at the end
  // of T1 takes the compare against the pending line instead, and the
  // allocation pending at T2 the compare between the two requests.
  logic [ENTRIES-1:0] line_equal;
  logic [ENTRIES-1:0] line_active_equal;
  logic               stage_line_equal;
  logic               stage_set_equal;
  logic               pending_line_equal;
  logic               applied_alloc;
  logic [ENTRIES-1:0] applied_select;

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      line_equal[i] <= t1_line == line[i];
      line_active_equal[i] <= t1_active & (t1_line == line[i]);
    end
    stage_line_equal <= t1_line == t2_line;
    stage_set_equal <= t1_line[5:0] == t2_line[5:0];
    pending_line_equal <= t1_line == pending_line;
    applied_select <= pending_select;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      applied_alloc <= 1'b0;
    end else begin
      applied_alloc <= pending_alloc;
    end
  end

  // T1 CLAIMED WAYS
  // Live entries and the allocation pending at T3 claim their ways. The
  // request at T2 has not decided yet, so its way is excluded at T2.
  always_comb begin
    t1_claimed = 16'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (live[i] && line[i][5:0] == t1_line[5:0]) begin
        t1_claimed[way[i]] = 1'b1;
      end
    end
    if (pending_alloc && pending_line[5:0] == t1_line[5:0]) begin
      t1_claimed[pending_way] = 1'b1;
    end
  end

  // T2 MATCH
  logic [ENTRIES-1:0] full;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (applied_alloc && applied_select[i]) begin
        match[i] = live[i] & pending_line_equal;
      end else begin
        match[i] = (live[i] & line_equal[i]) | (pending_alloc & pending_tail[i] & stage_line_equal);
      end
      full[i] = live[i] & (count[i][2] | ((count[i] == 3'd3) & pending_merge & pending_match[i]));
    end
  end

  always_comb begin
    t2_match_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (match[i]) begin
        t2_match_index = ENTRY_BITS'(i);
      end
    end
  end

  assign t2_match = |match;
  assign t2_match_full = |(match & full);
  assign t2_prior_alloc = pending_alloc & stage_set_equal;
  assign t2_prior_way = pending_way;

  // The allocation pending at T3 has not moved the tail yet.
  logic [ENTRY_BITS-1:0] tail_next;

  assign tail_next = advance(tail);
  assign t2_free_index = pending_alloc ? tail_next : tail;
  assign t2_free = pending_alloc ? ~live[tail_next] : ~live[tail];

  // ENTRY STATE
  logic retire_any;
  logic retire_dirty;
  logic retire_advance;

  assign retire_any = retire_count != '0;
  assign retire_advance = retire_any & (~retire_dirty | retire_done);

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (rst) begin
        live[i] <= 1'b0;
        unretired[i] <= 1'b0;
        count[i] <= 3'd0;
        ripe[i] <= 3'd0;
      end else begin
        if (pending_alloc && pending_select[i]) begin
          live[i] <= 1'b1;
          unretired[i] <= 1'b1;
          count[i] <= 3'd1;
          ripe[i] <= 3'd0;
        end else begin
          if (release_valid && fill_select[i]) begin
            live[i] <= 1'b0;
          end
          if (retire_advance && retire_select[i]) begin
            unretired[i] <= 1'b0;
          end
          if (pending_merge && pending_select[i]) begin
            count[i] <= count[i] + 3'd1;
          end
          if (ripe_valid && ripe_index == ENTRY_BITS'(i)) begin
            ripe[i] <= ripe[i] + 3'd1;
          end
        end
      end
    end
  end

  // ENTRY FIELDS
  // The fields written at allocation share one clock gate, and each merge
  // slot has its own.
  for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
    logic        alloc_clk;
    logic [34:0] line_value;
    logic [3:0]  way_value;
    logic [28:0] victim_tag_value;
    logic        victim_dirty_value;
    logic [18:0] first_update;

    ds_clock_gate u_gate (
      .clk         (clk),
      .enable      (pending_alloc & pending_select[i]),
      .test_enable (test_enable),
      .gated_clk   (alloc_clk)
    );

    always_ff @(posedge alloc_clk) begin
      line_value <= pending_line;
      way_value <= pending_way;
      first_update <= pending_update;
      victim_tag_value <= alloc_victim_tag;
      victim_dirty_value <= alloc_victim_dirty;
    end

    assign line[i] = line_value;
    assign way[i] = way_value;
    assign victim_tag[i] = victim_tag_value;
    assign victim_dirty[i] = victim_dirty_value;
    assign slot[i][0] = first_update;

    for (genvar k = 1; k < 4; k++) begin : gen_slot
      logic        slot_clk;
      logic [18:0] merged_update;

      ds_clock_gate u_gate (
        .clk         (clk),
        .enable      (pending_merge & pending_select[i] & (count[i][1:0] == 2'(k))),
        .test_enable (test_enable),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        merged_update <= pending_update;
      end

      assign slot[i][k] = merged_update;
    end
  end

  // POINTERS
  // The tail and the retire count move when the entry is written at T3.
  // The take from the memory interface arrives late, so both next values
  // of the ready count are formed and the take picks.
  logic [ENTRY_BITS:0] ready_stay;
  logic [ENTRY_BITS:0] ready_less;

  assign ready_stay = ready_count + (ENTRY_BITS + 1)'(retire_advance);
  assign ready_less = ready_stay - 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= '0;
      issue_select <= ENTRIES'(1);
      return_pointer <= '0;
      retire_select <= ENTRIES'(1);
      retire_count <= '0;
      ready_count <= '0;
    end else begin
      if (pending_alloc) begin
        tail <= advance(tail);
      end
      if (issue_take) begin
        issue_select <= {issue_select[ENTRIES-2:0], issue_select[ENTRIES-1]};
      end
      if (return_take) begin
        return_pointer <= advance(return_pointer);
      end
      if (retire_advance) begin
        retire_select <= {retire_select[ENTRIES-2:0], retire_select[ENTRIES-1]};
      end
      retire_count <= retire_count + (ENTRY_BITS + 1)'(pending_alloc) - (ENTRY_BITS + 1)'(retire_advance);
      ready_count <= issue_take ? ready_less : ready_stay;
    end
  end

  // MEMORY READS
  // A read is issued only after its victim has retired, so every fill can
  // finish without another memory request. A fill that waited for its
  // victim could hold all four buffers while the victims wait for write
  // requests queued behind the stalled reads, a deadlock with a memory
  // controller that keeps reads and writes in one queue. A line that is a
  // victim not yet in the writeback buffer is never read.
  assign issue_valid = ready_count != '0;

  // The line at the issue pointer is kept in its own register, loaded the
  // same way as the retire register, so the block checks in the miss and
  // writeback buffers begin at a flop. The take arrives late, so the line
  // of both pointer values is formed and the take picks.
  logic [ENTRIES-1:0] issue_select_after;
  logic [34:0]        issue_line_stay;
  logic [34:0]        issue_line_after;
  logic [34:0]        issue_line_next;

  assign issue_select_after = {issue_select[ENTRIES-2:0], issue_select[ENTRIES-1]};

  always_comb begin
    issue_line_stay = 35'd0;
    issue_line_after = 35'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (pending_alloc && pending_select[i]) begin
        issue_line_stay = issue_line_stay | ({35{issue_select[i]}} & pending_line);
        issue_line_after = issue_line_after | ({35{issue_select_after[i]}} & pending_line);
      end else begin
        issue_line_stay = issue_line_stay | ({35{issue_select[i]}} & line[i]);
        issue_line_after = issue_line_after | ({35{issue_select_after[i]}} & line[i]);
      end
    end
  end

  assign issue_line_next = issue_take ? issue_line_after : issue_line_stay;

  always_ff @(posedge clk) begin
    issue_line <= issue_line_next;
  end

  always_comb begin
    issue_blocked = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      issue_blocked = issue_blocked | (unretired[i] & victim_dirty[i] & ({victim_tag[i], line[i][5:0]} == issue_line));
    end
  end

  assign return_index = return_pointer;
  assign return_line = line[return_index];
  assign return_way = way[return_index];

  // VICTIM RETIREMENT
  // Every entry passes the retire pointer before it is released, clean
  // victims in one cycle, which keeps the release order.
  // The victim at the retire pointer is kept in its own register, so the
  // writeback buffer's start check begins at a flop and not at a mux over
  // every entry. The entry allocated at this edge is taken from the T3
  // register, because its fields are written at the same edge.
  logic [ENTRIES-1:0] retire_select_next;
  logic [ENTRIES-1:0] retire_from_pending;
  logic [5:0]         retire_set_next;
  logic [3:0]         retire_way_next;
  logic [28:0]        retire_tag_next;
  logic               retire_dirty_next;

  assign retire_select_next = retire_advance ? {retire_select[ENTRIES-2:0], retire_select[ENTRIES-1]} : retire_select;
  assign retire_from_pending = {ENTRIES{pending_alloc}} & pending_select & retire_select_next;

  always_comb begin
    retire_set_next = 6'd0;
    retire_way_next = 4'd0;
    retire_tag_next = 29'd0;
    retire_dirty_next = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (!retire_from_pending[i]) begin
        retire_set_next = retire_set_next | ({6{retire_select_next[i]}} & line[i][5:0]);
        retire_way_next = retire_way_next | ({4{retire_select_next[i]}} & way[i]);
        retire_tag_next = retire_tag_next | ({29{retire_select_next[i]}} & victim_tag[i]);
        retire_dirty_next = retire_dirty_next | (retire_select_next[i] & victim_dirty[i]);
      end
    end
    if (|retire_from_pending) begin
      retire_set_next = pending_line[5:0];
      retire_way_next = pending_way;
      retire_tag_next = alloc_victim_tag;
      retire_dirty_next = alloc_victim_dirty;
    end
  end

  always_ff @(posedge clk) begin
    retire_set <= retire_set_next;
    retire_way <= retire_way_next;
    retire_tag <= retire_tag_next;
    retire_dirty <= retire_dirty_next;
  end

  assign retire_valid = retire_any & retire_dirty;

  // FILL
  // A request at T2 that would merge, or a merge pending at T3, holds off
  // the entry's tag write and release for that cycle. The installing entry
  // has been live since long before, so its T2 match is the registered
  // compare alone, and the fill's one-hot select picks it. The compare is
  // registered with the request's activity, so no T2 signal enters the
  // release.
  logic [ENTRIES-1:0] fill_hold;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      fill_hold[i] = (line_active_equal[i] & ~full[i]) | (pending_merge & pending_match[i]);
    end
  end

  assign fill_count = count[fill_index];
  assign fill_ripe = ripe[fill_index];
  assign fill_t2_match = |(fill_select & fill_hold);

  // UPDATE FOR THE FILL
  // The update is read a cycle ahead, for each slot the fill can be at
  // next: the same slot, the one after, or the first of the next entry
  // after a release, since entries install in allocation order. The fill
  // then gets it through a 3:1 select from flops. A slot written by a merge
  // becomes ripe at its T6, well after the read that follows its write.
  logic [18:0] update_same;
  logic [18:0] update_after;
  logic [18:0] update_first;
  logic        released;

  always_ff @(posedge clk) begin
    update_same <= slot[fill_index][fill_slot];
    update_after <= slot[fill_index][fill_slot + 2'd1];
    update_first <= slot[advance(fill_index)][0];
    if (rst) begin
      released <= 1'b0;
    end else begin
      released <= release_valid;
    end
  end

  always_comb begin
    if (released) begin
      fill_update = update_first;
    end else if (fill_advanced) begin
      fill_update = update_after;
    end else begin
      fill_update = update_same;
    end
  end

  assign empty = ~|live & ~pending_alloc;

endmodule
