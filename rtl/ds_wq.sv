// Write queues of updated words, four slots in front of each bank.
module ds_wq (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_enable,

  // WORD FROM T7
  input  logic [127:0]        write_word,

  // PIPELINE VIEW
  input  logic                t3_valid,
  input  logic [11:0]         t3_location,
  input  logic                t6_valid,
  input  logic [11:0]         t6_location,
  output logic                space_ok,
  input  logic [11:0]         lookup_location,
  output logic                lookup_hit,
  output logic [119:0]        lookup_word,

  // DRAINS
  output logic [3:0]          drain_valid,
  output logic [3:0][1:0]     drain_group,
  output logic [3:0][7:0]     drain_row,
  output logic [3:0][127:0]   drain_word,
  input  logic [3:0]          drain_grant,
  output logic [3:0]          drain_first,       // the fill waits while its bank's queue is this full

  // VICTIM CHECK AND STATUS
  input  logic [9:0]          victim_query,
  output logic [3:0]          victim_busy,       // by bank
  input  logic [3:0]          claim_drain,       // drain only the victim's rows
  output logic                empty
);

  // A slot holds one macro row, {way, set}, of its bank. A newer word for
  // a queued row overwrites the slot, so the queue never holds a row twice
  // and forwarding needs no age order.
  localparam int SLOTS = 5;

  logic [3:0][SLOTS-1:0]         slot_valid;
  logic [3:0][SLOTS-1:0][9:0]    slot_key;
  logic [3:0][SLOTS-1:0][127:0]  slot_word;

  // T7 WRITE
  // The queue registers the T6 write itself, from its own space check, so
  // the pipeline's T7 flops in the north never drive the bank columns. The
  // word still comes from T7.
  logic        write_valid;
  logic [11:0] write_location;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= t6_valid & space_ok;
    end
    if (t6_valid) begin
      write_location <= t6_location;
    end
  end

  logic [1:0] write_bank;
  logic [9:0] write_key;
  logic [1:0] t6_bank;
  logic [9:0] t6_key;

  assign write_bank = write_location[11:10];
  assign write_key = write_location[9:0];
  assign t6_bank = t6_location[11:10];
  assign t6_key = t6_location[9:0];

  // WRITE SLOT
  logic [SLOTS-1:0] write_match;
  logic [SLOTS-1:0] write_free;
  logic [SLOTS-1:0] write_slot;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      write_match[s] = slot_valid[write_bank][s] & (slot_key[write_bank][s] == write_key);
    end
  end

  always_comb begin
    write_free = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!slot_valid[write_bank][s]) begin
        write_free = SLOTS'(1) << s;
      end
    end
  end

  assign write_slot = (|write_match) ? write_match : write_free;

  // STAGE VIEWS BY BANK
  // Each bank's drain choice compares its slots with its own copies of the
  // rows held at T4, T6 and T7, so these registers do not fan out to all
  // four bank columns. A copy loads only for its own bank, which also
  // keeps synthesis from merging the copies. The T3 view comes from the
  // pipeline's stage register, not from the read address copies that drive
  // the macros.
  logic [3:0]      t4_here;
  logic [3:0][9:0] t4_key;
  logic [3:0]      t6_here;
  logic [3:0][9:0] t6_key_copy;
  logic [3:0]      write_here;
  logic [3:0][9:0] write_key_copy;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (rst) begin
        t4_here[b] <= 1'b0;
        write_here[b] <= 1'b0;
      end else begin
        t4_here[b] <= t3_valid & (t3_location[11:10] == 2'(b));
        write_here[b] <= t6_valid & space_ok & (t6_location[11:10] == 2'(b));
      end
      t6_here[b] <= lookup_location[11:10] == 2'(b);
      if (t3_location[11:10] == 2'(b)) begin
        t4_key[b] <= t3_location[9:0];
      end
      if (lookup_location[11:10] == 2'(b)) begin
        t6_key_copy[b] <= lookup_location[9:0];
      end
      if (t6_valid && t6_location[11:10] == 2'(b)) begin
        write_key_copy[b] <= t6_location[9:0];
      end
    end
  end

  // DRAIN CHOICE
  // T3 holds its macro's port. A slot also stays while T4 holds its row, so
  // a request that read the row before the drain still finds the word here
  // at T5, and while T6 or T7 holds its row, so their words can join it.
  // In the cycle in which a victim's claim gives its bank's port to the
  // victim, only the victim's own rows drain (Victim wait bound).
  logic [3:0][SLOTS-1:0] drain_ok;
  logic [3:0][SLOTS-1:0] drain_slot;
  logic [3:0][SLOTS-1:0] victim_slot_held;

  for (genvar b = 0; b < 4; b++) begin : gen_bank
    for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
      logic         blocked;
      logic         gated_clk;
      logic [127:0] word;
      logic [9:0]   key;

      assign blocked = (t3_valid & (t3_location[11:8] == {2'(b), slot_key[b][s][9:8]}))
                     | (t4_here[b] & (t4_key[b] == slot_key[b][s]))
                     | (t6_valid & t6_here[b] & (t6_key_copy[b] == slot_key[b][s]))
                     | (write_here[b] & (write_key_copy[b] == slot_key[b][s]));
      assign drain_ok[b][s] = slot_valid[b][s] & ~blocked & ~(claim_drain[b] & ~victim_slot_held[b][s]);

      ds_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_valid & (write_bank == 2'(b)) & write_slot[s]),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        word <= write_word;
        key <= write_key;
      end

      assign slot_word[b][s] = word;
      assign slot_key[b][s] = key;
    end

    always_comb begin
      drain_slot[b] = '0;
      for (int s = SLOTS - 1; s >= 0; s--) begin
        if (drain_ok[b][s]) begin
          drain_slot[b] = SLOTS'(1) << s;
        end
      end
    end

    always_comb begin
      drain_group[b] = 2'd0;
      drain_row[b] = 8'd0;
      drain_word[b] = 128'd0;
      for (int s = 0; s < SLOTS; s++) begin
        if (drain_slot[b][s]) begin
          drain_group[b] = slot_key[b][s][9:8];
          drain_row[b] = {slot_key[b][s][5:0], slot_key[b][s][7:6]};
          drain_word[b] = slot_word[b][s];
        end
      end
    end

    assign drain_valid[b] = |drain_slot[b];
  end

  // SLOT STATE
  logic [3:0][SLOTS-1:0] slot_valid_next;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (write_valid && write_bank == 2'(b) && write_slot[s]) begin
          slot_valid_next[b][s] = 1'b1;
        end else if (drain_slot[b][s] && drain_grant[b]) begin
          slot_valid_next[b][s] = 1'b0;
        end else begin
          slot_valid_next[b][s] = slot_valid[b][s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= slot_valid_next;
    end
  end

  // DRAIN BEFORE FILL
  // A fill word normally takes the bank's write bus ahead of a drain. With
  // four or five words queued a lost drain can refuse the next hit, so the
  // fill's word waits instead. The flag is a flop, so neither the fill
  // path nor the bank columns wait for the queue's drain choice.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (rst) begin
        drain_first[b] <= 1'b0;
      end else begin
        drain_first[b] <= $countones(slot_valid_next[b]) >= SLOTS - 1;
      end
    end
  end

  // SPACE FOR T6
  // T6 writes at the next edge. It joins its row's slot if the row is
  // queued or comes from T7 now, and otherwise needs a slot left free
  // after this edge's T7 word and drain.
  logic       t6_present;
  logic       t7_same;
  logic       t7_new_here;
  logic [2:0] t6_count;

  always_comb begin
    t6_present = 1'b0;
    t6_count = 3'd0;
    for (int s = 0; s < SLOTS; s++) begin
      t6_present = t6_present | (slot_valid[t6_bank][s] & (slot_key[t6_bank][s] == t6_key));
      t6_count = t6_count + 3'(slot_valid[t6_bank][s]);
    end
  end

  assign t7_same = write_valid & (write_location == t6_location);
  assign t7_new_here = write_valid & ~(|write_match) & (write_bank == t6_bank);
  assign space_ok = t6_present | t7_same | ((t6_count + 3'(t7_new_here)) < 3'(SLOTS)) | drain_grant[t6_bank];

  // FORWARD TO T5
  always_comb begin
    lookup_hit = 1'b0;
    lookup_word = 120'd0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_valid[lookup_location[11:10]][s] && slot_key[lookup_location[11:10]][s] == lookup_location[9:0]) begin
        lookup_hit = 1'b1;
        lookup_word = slot_word[lookup_location[11:10]][s][119:0];
      end
    end
  end

  // VICTIM CHECK
  // The slots holding the victim's rows are also registered, for the cycle
  // in which a victim's claim leaves its bank's port to the victim: the
  // queue then drains only those rows. A slot that changes at that edge
  // can only lose the victim its turn, which the next claim gives back.
  logic [3:0][SLOTS-1:0] victim_slot;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        victim_slot[b][s] = slot_valid[b][s] & (slot_key[b][s] == victim_query);
      end
      victim_busy[b] = |victim_slot[b];
    end
  end

  always_ff @(posedge clk) begin
    victim_slot_held <= victim_slot;
  end

  assign empty = ~|slot_valid;

endmodule
