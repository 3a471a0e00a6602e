package ds_runs_pkg;
  import ds_tb_pkg::*;
  import ds_bench_pkg::*;

  // MODEL VECTORS
  localparam string VECTOR_FILE = "tests/cases/model_vectors.hex";
  localparam string MEMORY_FILE = "tests/cases/model_memory.hex";
  localparam longint FINAL_OFFSET = 'h800;  // final image at this index plus PA[21:11]

  typedef struct {
    logic [63:0] word;
    logic [14:0] entry;            // entry before the update, 0 for ERROR
    bit error;                     // answered ERROR, by response or by notice
  } vector_t;

  vector_t vectors [$];
  logic [511:0] vector_start [longint];
  logic [511:0] vector_final [longint];
  int vector_sockets = 0;
  int vector_clusters = 0;

  // COUNTEREXAMPLES
  // Every file is named here, because the simulator can't list a folder.
  localparam string COUNTEREXAMPLES [3] = '{
    "tests/cases/cex_fill_waits_victim.txt",
    "tests/cases/cex_notice_before_miss.txt",
    "tests/cases/cex_victim_hit_at_t2.txt"
  };
  localparam int DEADLOCK_CYCLES = 2000;
  localparam int RESEND_PASSES = 8;

  typedef struct {
    longint cycle;
    int opcode;
    int requester;
    logic [39:0] address;
  } step_t;

  step_t steps [$];
  int cex_waydis = 0;
  int cex_latency = 80;
  int cex_queue = 0;
  int cex_resent = 0;              // requests sent again after RETRY

  // FILL WAIT
  // Cycles from a fill's read return (edge E), for a fill with one pending
  // update whose words wait: notice at E+4, the hit sent in E+18 refused by the
  // claim, tag written and entry released in E+22.
  localparam int FILL_NOTICE = 4;
  localparam int FILL_REFUSED_SLOT = 18;
  localparam int FILL_RELEASED = 22;
  localparam int FILL_WAIT_BOUND = 22;
  int fill_claims_seen = 0;

  // VICTIM WAIT
  // Distances from the MISS at the port: V's write and M's read within 80 of
  // M's MISS, N's read within 80 of N's, M's notice within 20 of its return.
  // N's notice gets 25 from its own return, because N's update is fetched only
  // after M's release at E+22.
  // With V's own word queued the reads may take 150.
  localparam int VICTIM_BANK = 2;
  localparam int VICTIM_OTHER_BANK = 0;
  localparam int VICTIM_V_SLOT = 10;
  localparam int VICTIM_M_SLOT = 20;
  localparam int VICTIM_N_SLOT = 40;
  localparam int VICTIM_READ_LIMIT = 80;
  localparam int VICTIM_QUEUED_READ_LIMIT = 150;
  localparam int VICTIM_M_NOTICE_LIMIT = 20;
  localparam int VICTIM_N_NOTICE_LIMIT = 25;
  localparam int VICTIM_MEASURES = 8;   // distances and refusals of one trial

  // RETRY ORDER TRIALS
  // By cause: same-entry trials whose first request was refused, those in which a
  // request behind it was served anyway, and control trials (the request behind goes
  // to another entry of the line) in which it was served.
  localparam int ORDER_CAUSES = 4;
  string order_cause [ORDER_CAUSES] = '{"pending list full", "miss buffer full", "no eligible way", "write queue full"};
  int order_checked [ORDER_CAUSES];
  int order_broken [ORDER_CAUSES];
  int order_built [ORDER_CAUSES];
  int order_trials [ORDER_CAUSES];

  // REPLACEMENT MODEL
  // One set as victim choice leaves it. Tree bit 0 names pair {2,3} when set,
  // bit 1 names group 1 over group 0, and bit 2 group 3 over group 2.
  longint way_line [16];           // line held in each way, -1 for empty
  bit tree_bit [3];
  bit tree_known [3];              // set by a hit or allocation since the fill began
  int tree_decided [3][2];         // walk steps that each bit decided, by its value
  int walk_forced = 0;             // walk steps taken against a known bit
  int victims_checked = 0;

  // Every run is a task of this class, which sees the traffic methods as its own.
  class ds_bench extends ds_traffic;

    // WAITING
    task automatic wait_cycles(int count);
      repeat (count) @(core_tick);
    endtask

    task automatic wait_ring_cycles(int count);
      repeat (count) @(ring_tick);
    endtask

    task automatic wait_answered(int limit = 20000);
      longint start;
      start = core_now;
      while (plan.size() > 0 || slots.size() > 0 || resend_queue.size() > 0) begin
        @(core_tick);
        if (core_now - start > limit) begin
          fail("requests still waiting for their slot or response");
          return;
        end
      end
    endtask

    // Every request answered and every MISS noticed.
    task automatic wait_quiet(int limit = 20000);
      longint start;
      start = core_now;
      while (plan.size() > 0 || slots.size() > 0 || misses.size() > 0 || !home_agent_idle()) begin
        @(core_tick);
        if (core_now - start > limit) begin
          fail($sformatf("%0d MISS responses still without a notice, %0d entries waiting for resends", misses.size(), ha_refused.size() + ha_deferred.size()));
          foreach (misses[i])
            if (i < 8)
              $display("  open MISS: request %0d tag %0d line %h entry %0d, answered in cycle %0d", misses[i].id, misses[i].tag, misses[i].line, misses[i].index, misses[i].response_cycle);
          return;
        end
      end
    endtask

    // RESETS
    // Reset pins change a quarter period after a rising edge, away from both edges.
    task automatic set_core_reset(bit value);
      @(core_rise);
      #((core_period_ps / 4) * 1ps);
      core_reset_pin = value;
    endtask

    task automatic set_ring_reset(bit value);
      @(ring_rise);
      #((RING_PERIOD_PS / 4) * 1ps);
      ring_reset_pin = value;
    endtask

    // REGISTERS
    task automatic ring_write(int register, logic [19:0] value);
      int attempts;
      write_register(register, value, attempts);
    endtask

    task automatic ring_read(int register, output logic [19:0] value);
      read_register(register, value);
    endtask

    task automatic expect_register(int register, logic [19:0] expected, string what, logic [19:0] mask = 20'hFFFFF);
      logic [19:0] value;
      ring_read(register, value);
      if ((value & mask) != (expected & mask))
        fail($sformatf("%s: register %0d reads %h, expected %h (mask %h)", what, register, value, expected, mask));
    endtask

    // Reads a register until the masked value appears (the interface specification, section
    // Configuration, bounds when a write or a change in the core shows in reads).
    task automatic poll_register(int register, logic [19:0] mask, logic [19:0] expected, int limit_ring_cycles, string what, output logic [19:0] value);
      longint start;
      start = ring_now;
      do begin
        ring_read(register, value);
        if ((value & mask) == (expected & mask))
          return;
      end while (ring_now - start <= limit_ring_cycles);
      fail($sformatf("%s: register %0d reads %h, expected %h under mask %h within %0d ring cycles", what, register, value, expected, mask, limit_ring_cycles));
    endtask

    // The core sends ERRLOG to the ring side after each change, so the read is repeated
    // until the expected value arrives.
    task automatic expect_errlog(int cause, logic [14:0] info, bit overflow, logic [14:0] info_mask, string what);
      logic [19:0] expected;
      logic [19:0] mask;
      logic [19:0] value;
      expected = {1'b1, overflow, 3'(cause), info};
      mask = {5'h1F, info_mask};
      poll_register(REG_ERRLOG, mask, expected, 40, what, value);
    endtask

    task automatic clear_errlog();
      logic [19:0] value;
      ring_write(REG_ERRLOG, '0);
      poll_register(REG_ERRLOG, 20'hFFFFF, 20'h0, 20, "ERRLOG clear", value);
    endtask

    // ENABLE AND DISABLE
    task automatic enable_directory();
      logic [19:0] value;
      enable_state = EN_CHANGING;
      enable_target = 1;
      enable_switched = 0;
      ring_write(REG_CTRL, ctrl_value(1));
      poll_register(REG_STATUS, 20'h00007, 20'h00001, 400, "enable", value);
      enable_state = EN_ON;
      expect_register(REG_CTRL, ctrl_value(1), "CTRL after enable");
    endtask

    // Disable sequence: answered ERROR from the core's apply on, flushed when FLUSH_BUSY falls.
    // The sequence is given 30,000 core cycles, enough to write back every line.
    task automatic disable_directory();
      logic [19:0] value;
      longint start;
      longint writes_before;
      bit was_on;
      was_on = enable_state == EN_ON;
      enable_state = EN_CHANGING;
      enable_target = 0;
      enable_switched = 0;
      writes_before = mc_writes;
      ring_write(REG_CTRL, ctrl_value(0));
      start = core_now;
      ring_read(REG_STATUS, value);
      if (was_on && !value[1])
        fail($sformatf("STATUS %h right after the ENABLE 0 write, FLUSH_BUSY should be set at once", value));
      wait_ring_cycles(17);
      enable_state = EN_OFF;
      flush_writes.delete();
      count_flush_writes = 1;
      poll_register(REG_STATUS, 20'h00007, 20'h00000, 30000 * core_period_ps / RING_PERIOD_PS + 100, "disable sequence", value);
      $display("disable sequence: FLUSH_BUSY seen clear %0d core cycles after the write, %0d lines written", core_now - start, mc_writes - writes_before);
      check_flush();
      expect_register(REG_CTRL, ctrl_value(0), "CTRL after disable");
    endtask

    // After a flush every MISS has its notice and the memory equals the directory.
    // Traffic may still run, since after the disable it is answered ERROR and changes nothing.
    task automatic check_flush();
      longint start;
      if (generator == GEN_NONE)
        wait_answered();
      start = core_now;
      while (mc_writes_waiting > 0 && core_now - start < 400)
        @(core_tick);
      wait_cycles(4);
      count_flush_writes = 0;
      foreach (flush_writes[line])
        if (flush_writes[line] > 1)
          fail($sformatf("line %h written %0d times by one flush: two ways held it", line, flush_writes[line]));
      if (misses.size() > 0) begin
        fail($sformatf("%0d MISS responses without a notice after the disable sequence", misses.size()));
        wait_quiet(2000);
      end
      compare_memory();
    endtask

    task automatic set_waydis(int value);
      logic [19:0] read_back;
      if (enable_state != EN_OFF)
        disable_directory();
      ring_write(REG_WAYDIS, 20'(value));
      poll_register(REG_WAYDIS, 20'hFFFFF, 20'(value), 20, "WAYDIS write", read_back);
      cfg_waydis = value;
      enable_directory();
    endtask

    task automatic set_system_size(int sockets, int clusters);
      logic [19:0] read_back;
      if (enable_state != EN_OFF)
        disable_directory();
      cfg_sockets = sockets;
      cfg_clusters = clusters;
      ring_write(REG_CTRL, ctrl_value(0));
      poll_register(REG_CTRL, 20'hFFFFF, ctrl_value(0), 20, "system size write", read_back);
      enable_directory();
    endtask

    // Installs lines by one updating miss each, at most six open at a time, below
    // the smallest miss buffer.
    task automatic install_lines(longint lines [$]);
      foreach (lines[i]) begin
        while (plan.size() + slots.size() + misses.size() >= 6)
          @(core_tick);
        void'(changing(lines[i], random_below(RNG_GEN, 32), ALLOW_MISS));
        @(core_tick);
      end
      wait_quiet();
    endtask

    // RING TRANSACTIONS
    task automatic wait_result(input int id, output logic [31:0] result, input int limit = 64);
      for (int wait_cycles = 0; !ring_results.exists(id); wait_cycles++) begin
        @(ring_tick);
        if (wait_cycles > limit) begin
          fail($sformatf("ring packet %0d never came back", id));
          result = '0;
          return;
        end
      end
      result = ring_results[id];
      ring_results.delete(id);
    endtask

    task automatic transfer(input logic [31:0] data, output logic [31:0] result);
      int id;
      id = queue_packet(data);
      wait_result(id, result);
    endtask

    task automatic read_register(input int register, output logic [19:0] value);
      logic [31:0] result;
      transfer(make_packet(0, 0, register, 0, random_below(RNG_RING, 16), 20'(random32(RNG_RING))), result);
      value = result[19:0];
    endtask

    // A write left without done found the node's queue full and is sent again.
    task automatic write_register(input int register, input logic [19:0] value, output int attempts);
      logic [31:0] result;
      attempts = 0;
      do begin
        attempts++;
        transfer(make_packet(0, 1, register, 0, random_below(RNG_RING, 16), value), result);
        if (!result[24])
          repeat (1 + random_below(RNG_RING, 4)) @(ring_tick);
      end while (!result[24] && attempts < 200);
      if (!result[24])
        fail($sformatf("ring write of register %0d never accepted", register));
    endtask

    // START
    task automatic start_run();
      seed_random(64'd1);
      begin
        longint seed;
        if ($value$plusargs("seed=%d", seed))
          seed_random(64'(seed));
      end
      for (int i = 0; i < 128; i++)
        tag_busy[i] = 0;
      for (int i = 0; i < 4; i++) begin
        count_status[i] = 0;
        measured_status[i] = 0;
      end
      for (int set = 0; set < 64; set++)
        fills_in_set[set] = 0;
      reset_tracking();
      core_reset_pin = 0;
      ring_reset_pin = 0;
      wait_ring_cycles(6);
      set_ring_reset(1'b1);
      set_core_reset(1'b1);
      wait_ring_cycles(3);
      begin
        logic [19:0] value;
        poll_register(REG_STATUS, 20'h0000F, 20'h00000, 200, "tag init after reset", value);
        expect_register(REG_CTRL, ctrl_value(0), "CTRL after reset");
        expect_register(REG_WAYDIS, 20'h0, "WAYDIS after reset");
        expect_register(REG_ERRLOG, 20'h0, "ERRLOG after reset");
      end
    endtask

    task automatic end_with_flush();
      generator = GEN_NONE;
      wait_quiet();
      disable_directory();
    endtask

    // TEST: SUSTAINED WORKLOAD
    task automatic test_workload();
      int warm_held;
      watchdog_cycles = 60000;
      enable_directory();

      // Warm every set with short reads, not counted
      mc_read_latency = 12;
      tracking = 1;
      track_writes = 1;
      score_track_events = 1;
      warm_sent = 0;
      generator = GEN_WARM;
      while (!warm_done && warm_sent < warm_limit)
        wait_cycles(16);
      generator = GEN_NONE;
      wait_quiet();
      wait_cycles(40);

      // Quiet now, so any victim of the warm-up has shown itself
      for (int set = 0; set < 64; set++)
        victims_open[set] = 0;
      warm_held = lines_held();
      $display("warm-up: %0d misses, %0d lines held", warm_sent, warm_held);

      // Measured window
      mc_read_latency = 80;
      mc_req_ready_percent = 90;
      for (int i = 0; i < 4; i++) begin
        count_status[i] = 0;
        measured_status[i] = 0;
      end
      mb_peak = 0;
      wbb_peak = 0;
      miss_lines_open = misses.size();
      measured_requests = 0;
      measured_lost = 0;
      work_sent = 0;
      work_misses_sent = 0;
      generator = GEN_WORK;
      while (generator == GEN_WORK)
        wait_cycles(100);
      wait_quiet();

      figure("sustained_requests", real'(measured_requests));
      figure("lost_slots", real'(measured_lost));
      figure("hit_latency", real'(hit_latency_max));
      figure("hit_pct", measured_requests > 0 ? 100.0 * real'(measured_status[ST_HIT]) / real'(measured_requests) : 0.0, 0);
      figure("mb_peak", real'(mb_peak));
      figure("wbb_peak", real'(wbb_peak));
      figure("miss_pct", measured_requests > 0 ? 100.0 * real'(measured_status[ST_MISS]) / real'(measured_requests) : 0.0, 0);
      figure("warm_lines", real'(warm_held));
      figure("hits_to_uncertain_sets", real'(hits_to_uncertain));
      figure("intended_hits_missed", real'(intended_hits_missed));
      figure("return_stall_cycles", real'(mc_stalled_returns));
      if (measured_requests < 10000)
        fail($sformatf("only %0d measured requests", measured_requests));
      if (measured_lost > 0)
        fail($sformatf("%0d of the measured request slots lost", measured_lost));
      if (measured_status[ST_ERROR] > 0)
        fail($sformatf("%0d measured requests answered ERROR", measured_status[ST_ERROR]));

      tracking = 0;
      track_writes = 0;
      score_track_events = 0;
      mc_req_ready_percent = 100;
      end_with_flush();
    endtask

    // TEST: DR-1 AND DR-2, UPDATES TO ONE WORD
    // Two updating hits to one word at distances 1 to 12 over every pair of its
    // entries. Filler hits go to the other banks, so a queued word drains at once,
    // and in the second half a read of the same word holds the drain back.
    task automatic test_word_forward();
      longint word_lines [$];
      longint filler_lines [$];
      int sequence_number;
      watchdog_cycles = 60000;
      score_keep_results = 0;
      enable_directory();
      mc_read_latency = 20;
      for (int i = 0; i < 8; i++) begin
        word_lines.push_back(fresh_line(8 * i));
        filler_lines.push_back(fresh_line(8 * i + 4));
      end
      install_lines(word_lines);
      install_lines(filler_lines);

      sequence_number = 0;
      for (int variant = 0; variant < 3; variant++) begin
        for (int distance = 1; distance <= 12; distance++) begin
          if (variant > 0 && (distance < 2 || distance > 8))
            continue;
          if (variant == 2 && distance < 3)
            continue;
          for (int pair = 0; pair < 64; pair++) begin
            longint line;
            int bank;
            int first;
            int second;
            line = word_lines[(sequence_number / 4) % 8];
            bank = sequence_number % 4;
            first = 8 * bank + pair / 8;
            second = 8 * bank + pair % 8;
            void'(changing(line, first, ALLOW_HIT | ALLOW_RETRY));
            for (int slot = 1; slot < distance; slot++) begin
              bit same_word;
              same_word = (variant == 1 && slot == 1) || (variant == 2 && slot == distance - 1);
              if (same_word)
                void'(any_request(line, 8 * bank + random_below(RNG_GEN, 8), ALLOW_HIT | ALLOW_RETRY));
              else begin
                int other_bank;
                other_bank = (bank + 1 + random_below(RNG_GEN, 3)) % 4;
                void'(changing(filler_lines[random_below(RNG_GEN, 8)], 8 * other_bank + random_below(RNG_GEN, 8), ALLOW_HIT | ALLOW_RETRY));
              end
            end
            void'(changing(line, second, ALLOW_HIT | ALLOW_RETRY));
            for (int slot = 0; slot < 2; slot++)
              void'(changing(filler_lines[random_below(RNG_GEN, 8)], 8 * ((bank + 1 + slot) % 4) + random_below(RNG_GEN, 8), ALLOW_HIT | ALLOW_RETRY));
            sequence_number++;
          end
          wait_answered();
        end
      end

      // Read back every entry of the words used
      foreach (word_lines[i])
        for (int index = 0; index < 32; index++)
          void'(any_request(word_lines[i], index, ALLOW_HIT));
      wait_quiet();
      figure("word_sequences", real'(sequence_number));
      figure("word_retries", real'(count_status[ST_RETRY]));
      few_row_hits();
      held_row_drains();
      end_with_flush();
    endtask

    // Updating hits one a cycle to at most five rows of one bank, starting with the
    // queue drained. Each hit's row is queued, written by T7, or finds a free slot,
    // so none may be refused. Six rows may be, and are only counted.
    task automatic few_row_hits();
      longint rows [$];
      int refused_few;
      int refused_six;
      int patterns;
      score_keep_results = 1;
      for (int i = 0; i < 6; i++)
        rows.push_back(fresh_line(1 + i));
      install_lines(rows);
      refused_few = 0;
      refused_six = 0;
      patterns = 0;
      for (int bank = 0; bank < 4; bank++) begin
        for (int count = 1; count <= 6; count++) begin
          for (int shape = 0; shape < 3; shape++) begin
            int ids [$];
            int hot [6];
            int length;
            for (int r = 0; r < 6; r++)
              hot[r] = 8 * bank + random_below(RNG_GEN, 8);
            length = count == 1 && shape == 0 ? 12 : 24;
            idle(16);
            for (int k = 0; k < length; k++) begin
              int row;
              int index;
              case (shape)
                0: row = k % count;
                1: row = random_below(RNG_GEN, count);
                default: row = (k / 2) % count;
              endcase
              // Shape 0 updates one entry a row, the others any entry of the word
              index = shape == 0 ? hot[row] : 8 * bank + random_below(RNG_GEN, 8);
              ids.push_back(changing(rows[row], index, ALLOW_HIT | ALLOW_RETRY));
            end
            wait_answered();
            patterns++;
            foreach (ids[i])
              if (result_status[ids[i]] == ST_RETRY) begin
                if (count == 6)
                  refused_six++;
                else begin
                  refused_few++;
                  fail($sformatf("hits to %0d rows of bank %0d: request %0d of cycle %0d (hit %0d of pattern %0d) answered RETRY, expected HIT",
                                 count, bank, ids[i], result_cycle[ids[i]], i, shape));
                end
              end
          end
        end
      end
      wait_quiet();
      figure("few_row_patterns", real'(patterns));
      figure("few_row_retries", real'(refused_few));
      figure("six_row_retries", real'(refused_six));
      score_keep_results = 0;
    endtask

    // Five rows of one macro are queued under hits every cycle, and one idle slot
    // then leaves the macro unread in a cycle F in which T4, T6 and T7 hold three
    // of the rows. Only the other two may drain in F, so a hit to a sixth row at
    // T6 six cycles later finds a free slot and must be served. A held row that
    // drained would come back from its own T7, with the queue full again.
    task automatic held_row_drains();
      longint rows [$];
      int counts [3];              // trials, trials built, sixth rows served
      // Way 15 alone, so every row has a key of all ones in its way bits, and
      // the row of set 63 in all of them
      set_waydis(16'h7FFF);
      rows.push_back(fresh_line(63));
      rows.push_back(fresh_line(62));
      rows.push_back(fresh_line(61));
      rows.push_back(fresh_line(59));
      rows.push_back(fresh_line(55));
      rows.push_back(fresh_line(47));
      install_lines(rows);
      score_keep_results = 1;
      counts = '{0, 0, 0};
      for (int bank = 0; bank < 4; bank++)
        for (int turn = 0; turn < 5; turn++)
          for (int role = 0; role < 3; role++)
            held_row_trial(rows, bank, turn, role, counts);
      wait_quiet();
      $display("held rows: %0d trials, %0d built, the hit to a sixth row served in %0d", counts[0], counts[1], counts[2]);
      figure("held_row_trials", real'(counts[1]));
      figure("held_row_sixth_served", real'(counts[2]));
      if (counts[1] != counts[0])
        fail($sformatf("held rows: %0d of %0d trials not sent in their planned slots", counts[0] - counts[1], counts[0]));
      score_keep_results = 0;
    endtask

    task automatic held_row_trial(longint rows [$], int bank, int turn, int role, inout int counts [3]);
      localparam int SLOTS_SENT [16] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 10, 11, 12, 13, 14, 15, 16};
      int held [3];                // rows at T6, T4 and T7 in cycle F
      int order [16];
      int ids [16];
      bit built;
      for (int k = 0; k < 3; k++)
        held[k] = (turn + (role + k) % 3) % 5;

      // Five rows in turn, then the stages of F filled, then the sixth row at slot 12
      for (int k = 0; k < 5; k++)
        order[k] = k;
      order[5] = held[2];
      order[6] = held[0];
      order[7] = held[0];
      order[8] = held[1];
      order[9] = held[0];
      order[10] = held[2];
      order[11] = 5;
      order[12] = held[1];
      order[13] = held[0];
      order[14] = held[2];
      order[15] = held[0];

      idle(16);
      for (int k = 0; k < 16; k++) begin
        if (k == 9)
          idle(1);
        ids[k] = changing(rows[order[k]], 8 * bank + random_below(RNG_GEN, 8), ALLOW_HIT | ALLOW_RETRY);
      end
      wait_quiet();

      built = 1;
      for (int k = 0; k < 16; k++)
        if (!result_cycle.exists(ids[k]) || result_cycle[ids[k]] - result_cycle[ids[0]] != longint'(SLOTS_SENT[k]))
          built = 0;
      counts[0]++;
      if (built)
        counts[1]++;
      if (built && result_status[ids[11]] == ST_HIT)
        counts[2]++;
      for (int k = 0; k < 16; k++)
        if (result_status.exists(ids[k]) && result_status[ids[k]] != ST_HIT)
          fail($sformatf("held rows, bank %0d, rows %0d at T6, %0d at T4 and %0d at T7 in cycle %0d: request %0d of cycle %0d to row %0d answered %s, expected HIT",
                         bank, held[0], held[1], held[2], result_cycle[ids[0]] + 12, ids[k], result_cycle[ids[k]], order[k],
                         status_text(result_status[ids[k]])));
    endtask

    // TEST: DR-3, HOT VICTIM
    // The victim is made certain by way disables that leave one or two ways, and
    // the victim's line is hit every 2 or 3 cycles while the miss fills.
    task automatic test_victim();
      int masks [3] = '{16'hFFFE, 16'hFFFC, 16'h0000};
      int latencies [3] = '{12, 40, 80};
      longint fillers [$];
      int set;
      watchdog_cycles = 80000;
      set = 1;
      for (int m = 0; m < 3; m++) begin
        int ways;
        ways = m == 0 ? 1 : (m == 1 ? 2 : 16);
        set_waydis(masks[m]);
        mc_read_latency = 20;
        fillers.delete();
        for (int i = 0; i < 4; i++)
          fillers.push_back(fresh_line(40 + i));
        install_lines(fillers);
        for (int l = 0; l < 3; l++) begin
          longint hot [$];
          longint newcomer;
          bit newcomer_sent;
          longint writes_before [$];
          int span;
          if (m == 2 && l != 1)
            continue;
          mc_read_latency = 20;
          for (int i = 0; i < ways; i++)
            hot.push_back(fresh_line(set));
          install_lines(hot);
          foreach (hot[i])
            writes_before.push_back(writes_of_line.exists(hot[i]) ? writes_of_line[hot[i]] : 0);

          mc_read_latency = latencies[l];
          newcomer = fresh_line(set);
          span = latencies[l] + 60;
          newcomer_sent = 0;
          for (int t = 0; t < span; ) begin
            int gap;
            if (t >= 8 && !newcomer_sent) begin
              void'(changing(newcomer, random_below(RNG_GEN, 32), ALLOW_MISS));
              newcomer_sent = 1;
            end
            else
              void'(changing(hot[random_below(RNG_GEN, hot.size())], random_below(RNG_GEN, 32), ALLOW_SERVED | ALLOW_RETRY));
            gap = 2 + random_below(RNG_GEN, 2);
            for (int g = 1; g < gap; g++)
              void'(changing(fillers[random_below(RNG_GEN, 4)], random_below(RNG_GEN, 32), ALLOW_HIT));
            t += gap;
          end
          wait_quiet();

          // One writeback of the victim, then the victim and the new line read again
          if (ways == 1) begin
            longint writes_now;
            writes_now = writes_of_line.exists(hot[0]) ? writes_of_line[hot[0]] : 0;
            if (writes_now - writes_before[0] != 1)
              fail($sformatf("hot victim %h written back %0d times, expected once", hot[0], writes_now - writes_before[0]));
          end
          foreach (hot[i])
            for (int k = 0; k < 4; k++)
              void'(any_request(hot[i], 8 * k + random_below(RNG_GEN, 8), ALLOW_SERVED | ALLOW_RETRY));
          void'(any_request(newcomer, random_below(RNG_GEN, 32), ALLOW_SERVED | ALLOW_RETRY));
          wait_quiet();
          set++;
        end
      end
      victim_behind_allocation();
      hit_ahead_of_allocation();
      end_with_flush();
    endtask

    // Installs a line with a request that leaves its entry as it is, so it stays clean.
    task automatic install_clean(longint line);
      logic [479:0] entries;
      entries = directory_line(line);
      for (int index = 0; index < 32; index++)
        for (int requester = 0; requester < 10; requester++)
          if (requester_inside(requester) && update_entry(entry_of(entries, index), OP_EVICT, requester) == entry_of(entries, index)) begin
            void'(request(address_of(line, index), OP_EVICT, requester, ALLOW_MISS));
            wait_quiet();
            return;
          end
      fail($sformatf("no request leaves line %h unchanged", line));
    endtask

    function automatic string status_text(int status);
      case (status)
        ST_HIT:   return "HIT";
        ST_MISS:  return "MISS";
        ST_RETRY: return "RETRY";
        default:  return "ERROR";
      endcase
    endfunction

    // A read of a clean line one to four slots behind the miss that takes its way.
    // With one way the miss claims it, so the read must be refused, never HIT. With
    // ways 0 and 2 the random pick in the group takes either, and a HIT means the
    // miss took the other way, whose dirty line it must write back.
    task automatic victim_behind_allocation();
      int set;
      // Answers are counted in an array, because Verilator's life pass reported a
      // plain counter raised in these timed loops as 0.
      int answers [2][4];          // reads by ways - 1 and status
      score_keep_results = 1;
      set = 24;
      answers = '{default: '{default: 0}};
      for (int ways = 1; ways <= 2; ways++) begin
        set_waydis(ways == 1 ? 16'hFFFE : 16'hFFFA);
        mc_read_latency = 20;
        for (int distance = 1; distance <= 4; distance++) begin
          for (int trial = 0; trial < 2 + ways; trial++) begin
            longint clean;
            longint dirty;
            longint newcomer;
            longint dirty_writes;
            int index;
            int miss;
            int read;
            // An empty set fills its lowest way first, so every other trial puts the
            // clean line in way 2
            clean = fresh_line(set);
            dirty = -1;
            if (ways == 2) begin
              dirty = fresh_line(set);
              if (trial % 2 == 1)
                install_lines('{dirty});
            end
            install_clean(clean);
            if (ways == 2 && trial % 2 == 0)
              install_lines('{dirty});
            dirty_writes = written_count(dirty);
            newcomer = fresh_line(set);
            index = random_below(RNG_GEN, 32);
            idle(random_below(RNG_GEN, 4));
            miss = changing(newcomer, random_below(RNG_GEN, 32), ALLOW_MISS);
            idle(distance - 1);
            read = request(address_of(clean, index), OP_RD, 3, ways == 1 ? ALLOW_RETRY : ALLOW_ANY);
            wait_quiet();
            answers[ways - 1][result_status[read]]++;
            if (ways == 1 && result_status[read] == ST_HIT)
              fail($sformatf("victim behind allocation: RD of clean line %h in cycle %0d, %0d behind the miss that took its only way, answered HIT",
                             clean, result_cycle[read], distance));
            if (ways == 2) begin
              wait_cycles(40);
              if (written_count(dirty) - dirty_writes != 1)
                fail($sformatf("victim behind allocation: RD of clean line %h in cycle %0d, %0d behind a miss to its set, answered %s, and the dirty line %h of the other way was written %0d times, expected once",
                               clean, result_cycle[read], distance, status_text(result_status[read]), dirty, written_count(dirty) - dirty_writes));
            end

            // The read's update must still be there
            void'(request(address_of(clean, index), OP_RD, 4, ALLOW_SERVED | ALLOW_RETRY));
            wait_quiet();
            set++;
          end
        end
      end
      figure("victim_behind_refused", real'(answers[0][ST_RETRY]));
      figure("victim_behind_hits", real'(answers[1][ST_HIT]));
      score_keep_results = 0;
    endtask

    // A hit H to line L, a miss M one slot behind it that may evict L, and a request
    // R to L two to six slots behind H. With one way M always evicts L and claims
    // the way, so R can't allocate. With ways 0 and 2 M takes either, and the write
    // of L shows which.
    task automatic hit_ahead_of_allocation();
      int set;
      int refused;
      int allocated;
      int control_allocated;
      int kept;
      score_keep_results = 1;
      refused = 0;
      allocated = 0;
      control_allocated = 0;
      kept = 0;
      for (int ways = 1; ways <= 2; ways++) begin
        int waydis;
        int trials;
        int evictions;
        waydis = ways == 1 ? 16'hFFFE : 16'hFFFA;
        trials = 0;
        evictions = 0;
        set_waydis(waydis);
        mc_read_latency = 20;
        set = 0;
        for (int distance = 2; distance <= 6; distance++) begin
          for (int control = 0; control < 2; control++) begin
            int built;
            built = 0;
            for (int trial = 0; trial < 16 && built < 2; trial++) begin
              longint line;
              longint other;
              longint line_writes;
              longint other_writes;
              int index;
              int hit;
              int miss;
              int behind;
              int expected;
              bit evicted;

              // A flush empties every set again
              if (set == 64) begin
                set_waydis(waydis);
                set = 0;
              end
              line = fresh_line(set);
              other = -1;
              if (ways == 2) begin
                other = fresh_line(set);
                if (trial % 2 == 1)
                  install_lines('{other});
              end
              if (trial % 2 == 0)
                install_clean(line);
              else
                install_lines('{line});
              if (ways == 2 && trial % 2 == 0)
                install_lines('{other});
              line_writes = written_count(line);
              other_writes = written_count(other);

              index = random_below(RNG_GEN, 32);
              idle(random_below(RNG_GEN, 4));
              hit = changing(line, index, ALLOW_HIT);
              miss = changing(fresh_line(set), random_below(RNG_GEN, 32), ALLOW_MISS);
              idle(distance - 2);
              behind = changing(line, control ? (index + 1 + random_below(RNG_GEN, 31)) % 32 : index, ALLOW_ANY);
              wait_quiet();
              wait_cycles(40);
              set++;
              trials++;

              if (result_cycle[miss] != result_cycle[hit] + 1 || result_cycle[behind] != result_cycle[hit] + distance) begin
                fail($sformatf("hit ahead of allocation: requests of cycles %0d, %0d and %0d, not at distances 1 and %0d",
                               result_cycle[hit], result_cycle[miss], result_cycle[behind], distance));
                continue;
              end

              // The miss took the hit line's way if that line was written back
              evicted = written_count(line) > line_writes;
              if (written_count(line) - line_writes > 1)
                fail($sformatf("hit ahead of allocation: line %h written %0d times, expected once", line, written_count(line) - line_writes));
              if (ways == 1 && !evicted)
                fail($sformatf("hit ahead of allocation: miss in cycle %0d took the only way of set %0d, and the hit line %h was never written back",
                               result_cycle[miss], set_of_line(line), line));
              if (ways == 2 && !evicted && written_count(other) - other_writes != 1)
                fail($sformatf("hit ahead of allocation: miss in cycle %0d left the hit line %h, and line %h of the other way was written %0d times, expected once",
                               result_cycle[miss], line, other, written_count(other) - other_writes));

              if (!evicted)
                expected = ST_HIT;
              else if (ways == 1 || (!control && distance <= 4))
                expected = ST_RETRY;
              else
                expected = ST_MISS;
              if (result_status[behind] != expected) begin
                string target;
                string between;
                target = control ? "another" : "the hit's";
                between = evicted ? "evicting it" : "taking the other way";
                fail($sformatf("hit ahead of allocation: request in cycle %0d to %s entry of line %h, %0d behind a hit, the miss between %s, answered %s, expected %s",
                               result_cycle[behind], target, line, distance, between, status_text(result_status[behind]), status_text(expected)));
              end

              if (evicted)
                built++;
              if (ways == 2 && !evicted)
                kept++;
              if (ways == 2 && evicted && result_status[behind] == expected) begin
                if (control)
                  control_allocated++;
                else if (expected == ST_RETRY)
                  refused++;
                else
                  allocated++;
              end
            end
            if (built == 0) begin
              string target;
              target = control ? "another" : "the hit's";
              fail($sformatf("hit ahead of allocation: under WAYDIS %04h no miss took the hit line's way with a request to %s entry %0d behind, so the case was not built",
                             waydis, target, distance));
            end
            evictions += built;
          end
        end
        $display("hit ahead of allocation under WAYDIS %04h: %0d trials, the hit line evicted in %0d", waydis, trials, evictions);
      end
      figure("hit_ahead_refused", real'(refused));
      figure("hit_ahead_allocated", real'(allocated));
      figure("hit_ahead_control_allocated", real'(control_allocated));
      figure("hit_ahead_other_way", real'(kept));
      score_keep_results = 0;
    endtask

    // TEST: DR-4, REQUESTS MEETING A FILL
    task automatic test_fill_race();
      watchdog_cycles = 60000;
      score_keep_results = 1;
      enable_directory();

      // DR-4: a request every cycle across the read return, the latency swept by 10 either way
      for (int latency = 30; latency <= 50; latency++) begin
        longint line;
        line = fresh_line(latency);
        mc_read_latency = latency;
        void'(changing(line, random_below(RNG_GEN, 32), ALLOW_MISS));
        idle(42);
        for (int t = 0; t < 40; t++)
          void'(changing(line, random_below(RNG_GEN, 32), ALLOW_SERVED | ALLOW_RETRY));
        wait_quiet();
        if (!reads_of_line.exists(line) || reads_of_line[line] != 1)
          fail($sformatf("line %h read %0d times for one miss", line, reads_of_line.exists(line) ? reads_of_line[line] : 0));
      end

      merges_during_fill_write();
      score_keep_results = 0;
      end_with_flush();
    endtask

    // Waits for the read return of a line and gives its cycle, -1 after limit cycles.
    task automatic wait_return(longint line, longint after, int limit, output longint cycle);
      longint start;
      start = core_now;
      while (!(returned_at.exists(line) && returned_at[line] > after) && core_now - start < limit)
        @(core_tick);
      cycle = returned_at.exists(line) && returned_at[line] > after ? returned_at[line] : -1;
    endtask

    // The same for the read request, whose transfer fixes the return cycle.
    task automatic wait_read_taken(longint line, int limit, output longint cycle);
      longint start;
      start = core_now;
      while (!read_taken_at.exists(line) && core_now - start < limit)
        @(core_tick);
      cycle = read_taken_at.exists(line) ? read_taken_at[line] : -1;
    endtask

    // One pending update, then a merge placed 0 to 14 cycles after the read return,
    // while hits to bank 3 keep the fill's word 3 from its macro for 0, 4 or 8
    // cycles. Every line sits in way 0, so the hits and the fill share macro 0 of
    // the bank. The return cycle follows from the read request, because the model's
    // latency is fixed. A merge answered MISS must get its notice, and the line must
    // hold it.
    task automatic merges_during_fill_write();
      longint busy [$];
      longint return_delay;
      int late;
      int merged;
      int trial;
      int slowest;
      set_waydis(16'hFFFE);
      mc_read_latency = 20;
      for (int i = 0; i < 4; i++)
        busy.push_back(fresh_line(60 + i));
      install_lines(busy);
      mc_read_latency = 30;

      // The return comes a fixed time after the read request
      begin
        longint line;
        longint taken;
        longint returned;
        line = fresh_line(0);
        void'(changing(line, 0, ALLOW_MISS));
        wait_read_taken(line, 400, taken);
        wait_return(line, -1, 400, returned);
        wait_quiet();
        if (taken < 0 || returned < 0) begin
          fail($sformatf("fill write merge: line %h was never read or never returned", line));
          return;
        end
        return_delay = returned - taken;
      end
      late = 0;
      merged = 0;
      trial = 0;
      slowest = 0;
      for (int word = 0; word < 4; word += 3) begin
        for (int hold = 0; hold <= 8; hold += 4) begin
          int last_merge;
          last_merge = -1;
          for (int offset = 0; offset <= 14; offset++) begin
            longint line;
            longint taken;
            longint returned;
            longint predicted;
            longint first_slot;
            int first;
            int merge;
            int merge_index;
            int first_index;
            line = fresh_line(1 + trial % 56);
            first_index = random_below(RNG_GEN, 8);
            first = changing(line, first_index, ALLOW_MISS);
            wait_read_taken(line, 400, taken);
            if (taken < 0) begin
              fail($sformatf("fill write merge: line %h was never read", line));
              return;
            end
            predicted = taken + return_delay;
            first_slot = core_now + 1;
            merge = -1;
            merge_index = 8 * word + random_below(RNG_GEN, 8);
            for (longint slot = first_slot; slot <= predicted + 14; slot++) begin
              if (slot == predicted + offset)
                merge = changing(line, merge_index, ALLOW_SERVED);
              else if (slot > predicted && slot <= predicted + hold)
                void'(changing(busy[random_below(RNG_GEN, 4)], 24 + random_below(RNG_GEN, 8), ALLOW_HIT));
              else
                idle(1);
            end
            wait_quiet();
            returned = returned_at.exists(line) ? returned_at[line] : -1;
            if (returned != predicted)
              fail($sformatf("fill write merge: line %h returned in cycle %0d, predicted %0d", line, returned, predicted));
            if (merge < 0) begin
              fail($sformatf("fill write merge: the merge to line %h could not be placed", line));
              continue;
            end
            if (result_status[merge] == ST_MISS) begin
              merged++;
              last_merge = offset;
              if (notice_cycle.exists(first) && result_cycle[merge] + 2 >= notice_cycle[first])
                late++;
              if (notice_cycle.exists(merge)) begin
                int delay;
                delay = int'(notice_cycle[merge] - result_cycle[merge] - 7);
                if (delay > slowest)
                  slowest = delay;
                if (delay > hold + 32)
                  fail($sformatf("fill write merge: notice of the merge of cycle %0d came %0d cycles after its MISS, bound %0d", result_cycle[merge], delay, hold + 32));
              end
            end

            // The line must hold both updates
            void'(request(address_of(line, merge_index), OP_RD, 2, ALLOW_HIT));
            void'(request(address_of(line, first_index), OP_RD, 2, ALLOW_HIT));
            wait_quiet();
            trial++;
          end
          $display("fill write merge: word %0d, bank 3 busy for %0d cycles: the last merge answered MISS was placed %0d cycles after the return", word, hold, last_merge);
        end
      end
      figure("merges_after_update", real'(late));
      figure("merges_at_fill", real'(merged));
      figure("merge_notice_wait", real'(slowest));
      if (late == 0)
        fail("fill write merge: no merge was decided after the line's pending update had been applied");
    endtask

    // TEST: FILL WAIT BOUND
    // Under WAYDIS 0xFFFE every line sits in way 0, so a fill into an empty set
    // writes macro 0 of each bank, the macro that hits to held lines read. The
    // directed trials come first, then the wait under hits to four rows.
    task automatic test_fill_bound();
      watchdog_cycles = 40000;
      score_keep_results = 1;
      fill_claims_seen = 0;
      set_waydis(16'hFFFE);
      mc_read_latency = 30;
      for (int trial = 0; trial < 6; trial++)
        fill_claim_trial(trial, trial % 2 == 0);
      fill_wait_sweep();
      score_keep_results = 0;
      end_with_flush();
    endtask

    // A dirty line L and a miss to a new line M. From two slots before M's read
    // return (edge E) to 40 after, every slot carries an updating hit to L at an
    // entry of bank 3, entries 24 to 31 in turn. Those hits hold M's word for bank
    // 3 until the fill claims the bank, and one hit is refused for it. The
    // request to M goes in slot E+22 in place of a hit, or after the hits.
    task automatic fill_claim_trial(int trial, bit probe_early);
      longint line_l;
      longint line_m;
      longint taken;
      longint returned;
      longint return_edge;
      longint first_slot;
      int return_delay;
      int index_m;
      int miss_m;
      int probe;
      int first_id;
      int refused;
      int served;

      // L installed and hit once, so that it is dirty
      line_l = fresh_line(32 + trial);
      line_m = fresh_line(44 + trial);
      void'(changing(line_l, 24 + random_below(RNG_GEN, 8), ALLOW_MISS));
      wait_read_taken(line_l, 400, taken);
      wait_return(line_l, -1, 400, returned);
      wait_quiet();
      if (taken < 0 || returned < 0) begin
        fail($sformatf("fill claim: line %h was never read or never returned", line_l));
        return;
      end
      return_delay = int'(returned - taken);
      void'(changing(line_l, 24 + random_below(RNG_GEN, 8), ALLOW_HIT));
      wait_quiet();

      // M's miss, and the slots around its return
      index_m = random_below(RNG_GEN, 32);
      miss_m = changing(line_m, index_m, ALLOW_MISS);
      first_id = miss_m;
      wait_read_taken(line_m, 400, taken);
      if (taken < 0) begin
        fail($sformatf("fill claim: line %h was never read", line_m));
        return;
      end
      return_edge = taken + return_delay;
      first_slot = core_now + 1;
      if (first_slot > return_edge - 2) begin
        fail($sformatf("fill claim: the read of line %h returns in cycle %0d, too soon to place the hits", line_m, return_edge));
        return;
      end
      probe = -1;
      for (longint slot = first_slot; slot <= return_edge + 40; slot++) begin
        if (slot < return_edge - 2)
          idle(1);
        else if (probe_early && slot == return_edge + FILL_RELEASED)
          probe = changing(line_m, index_m, ALLOW_HIT);
        else
          void'(changing(line_l, 24 + int'((slot - return_edge + 2) % 8),
                         slot == return_edge + FILL_REFUSED_SLOT ? ALLOW_RETRY : ALLOW_HIT));
      end
      if (!probe_early)
        probe = changing(line_m, index_m, ALLOW_HIT);
      wait_quiet();

      returned = returned_at.exists(line_m) ? returned_at[line_m] : -1;
      if (returned != return_edge)
        fail($sformatf("fill claim: line %h returned in cycle %0d, predicted %0d", line_m, returned, return_edge));

      // One hit refused, in slot E+18, and every other request to L served
      refused = 0;
      served = 0;
      foreach (result_status[id])
        if (id > first_id && line_of(result_address[id]) == line_l) begin
          if (result_cycle[id] == return_edge + FILL_REFUSED_SLOT) begin
            if (result_status[id] == ST_RETRY)
              refused++;
            else
              fail($sformatf("fill claim: the hit to line %h sent in cycle %0d, E+%0d, answered %s, expected RETRY",
                             line_l, result_cycle[id], FILL_REFUSED_SLOT, status_text(result_status[id])));
          end
          else if (result_status[id] == ST_HIT)
            served++;
          else
            fail($sformatf("fill claim: the hit to line %h sent in cycle %0d, E+%0d, answered %s, expected HIT",
                           line_l, result_cycle[id], result_cycle[id] - return_edge, status_text(result_status[id])));
        end
      fill_claims_seen += refused;

      // M's notice in E+4, after its MISS
      if (!notice_cycle.exists(miss_m))
        fail($sformatf("fill claim: the miss to line %h got no notice", line_m));
      else if (notice_cycle[miss_m] != return_edge + FILL_NOTICE || notice_cycle[miss_m] <= result_cycle[miss_m] + 7)
        fail($sformatf("fill claim: notice of the miss to line %h in cycle %0d, E+%0d, MISS in cycle %0d, expected E+%0d",
                       line_m, notice_cycle[miss_m], notice_cycle[miss_m] - return_edge, result_cycle[miss_m] + 7, FILL_NOTICE));

      // The request to M from E+22 on hits, and its entry carries M's update
      if (probe < 0 || !result_status.exists(probe))
        fail($sformatf("fill claim: the request to line %h was not answered", line_m));
      else if (result_cycle[probe] < return_edge + FILL_RELEASED)
        fail($sformatf("fill claim: the request to line %h went in cycle %0d, before E+%0d", line_m, result_cycle[probe], FILL_RELEASED));
      $display("fill claim: trial %0d, M returned in cycle %0d, notice at E+%0d, %0d hits to L refused and %0d served, request to M at E+%0d answered %s",
               trial, return_edge, notice_cycle.exists(miss_m) ? notice_cycle[miss_m] - return_edge : -1, refused, served,
               probe >= 0 && result_cycle.exists(probe) ? result_cycle[probe] - return_edge : -1,
               probe >= 0 && result_status.exists(probe) ? status_text(result_status[probe]) : "nothing");
    endtask

    // Four lines held in sets 60 to 63 get updating hits to one bank, one a cycle,
    // so T3 reads that macro in every cycle and the queue holds their four rows.
    // A miss F to an empty set and a miss G to another go ahead of the hits, with
    // 30-cycle reads, so G's read returns right behind F's. F's tag write can't
    // be seen at the ports: fills install one at a time, and G's notice leaves two
    // cycles after its update is fetched, at the earliest in the cycle after F's
    // tag write. Each fill has one pending update and no merge, so it claims its
    // banks at most once and refuses at most one hit.
    task automatic fill_wait_sweep();
      longint hot [$];
      int worst;
      int free_wait;
      int trial;
      mc_read_latency = 20;
      for (int i = 0; i < 4; i++)
        hot.push_back(fresh_line(60 + i));
      install_lines(hot);
      mc_read_latency = 30;

      worst = 0;
      free_wait = 0;
      trial = 0;
      for (int bank = 0; bank < 4; bank++) begin
        for (int length = 0; length <= 400; length += 200) begin
          longint line_f;
          longint line_g;
          longint returned;
          longint first_hit;
          longint last_hit;
          longint refused_before;
          longint behind_before;
          int miss_f;
          int miss_g;
          int hits [$];
          int wait_f;
          int notice_f;
          int claims;
          line_f = fresh_line(2 * trial);
          line_g = fresh_line(2 * trial + 1);
          refused_before = count_status[ST_RETRY];
          behind_before = order_refused;
          miss_f = changing(line_f, random_below(RNG_GEN, 32), ALLOW_MISS);
          miss_g = changing(line_g, random_below(RNG_GEN, 32), ALLOW_MISS);
          for (int slot = 0; slot < length; slot++)
            hits.push_back(changing(hot[random_below(RNG_GEN, 4)], 8 * bank + random_below(RNG_GEN, 8), ALLOW_HIT | ALLOW_RETRY));
          wait_quiet();
          trial++;

          // Refusals other than those behind a refused request
          claims = int'((count_status[ST_RETRY] - refused_before) - (order_refused - behind_before));
          if (claims > 2)
            fail($sformatf("fill wait: bank %0d, %0d hits refused for two fills with one update each, at most 2", bank, claims));

          returned = returned_at.exists(line_f) ? returned_at[line_f] : -1;
          if (returned < 0 || !notice_cycle.exists(miss_f) || !notice_cycle.exists(miss_g)) begin
            fail($sformatf("fill wait: line %h or %h was never returned or noticed", line_f, line_g));
            continue;
          end
          wait_f = int'(notice_cycle[miss_g] - 3 - returned);
          notice_f = int'(notice_cycle[miss_f] - returned);
          if (length == 0) begin
            $display("fill wait: bank %0d, no hits: F returned in cycle %0d, its notice %0d cycles later, tag written within %0d",
                     bank, returned, notice_f, wait_f);
            if (wait_f > free_wait)
              free_wait = wait_f;
          end
          else begin
            first_hit = result_cycle[hits[0]];
            last_hit = result_cycle[hits[hits.size() - 1]];
            $display("fill wait: bank %0d, %0d hits in cycles %0d to %0d: F returned in cycle %0d, its notice %0d cycles later, tag written within %0d, %0d hits refused by claims",
                     bank, length, first_hit, last_hit, returned, notice_f, wait_f, claims);
            if (first_hit > returned || last_hit < returned + 100)
              fail($sformatf("fill wait: the hits of cycles %0d to %0d do not cover the return of cycle %0d", first_hit, last_hit, returned));
            if (wait_f > worst)
              worst = wait_f;
          end
          if (wait_f > FILL_WAIT_BOUND)
            fail($sformatf("fill wait: bank %0d, %0d hits: %0d cycles from F's read return to its tag write, bound %0d",
                           bank, length, wait_f, FILL_WAIT_BOUND));

          // Both lines hold their updates
          void'(request(address_of(line_f, 0), OP_RD, 2, ALLOW_HIT));
          void'(request(address_of(line_g, 0), OP_RD, 2, ALLOW_HIT));
          wait_quiet();
        end
      end
      figure("fill_wait_free", real'(free_wait));
      figure("fill_wait", real'(worst));
      figure("fill_claims_directed", real'(fill_claims_seen));
    endtask

    // TEST: VICTIM WAIT BOUND
    // Under WAYDIS 0xFFFE every line sits in way 0. Updating hits in every slot
    // to lines of sets 1 to 5, all at entries of one bank, keep T3 on macro 0 of
    // that bank, where the dirty victim V of a miss M has to be read. Each trial
    // runs with 600 and with 1,200 slots of hits, and the notices must not move
    // with the length. In the second pair V's own word waits in the write queue
    // as well, so V needs two claims.
    task automatic test_victim_bound();
      int short_stream [VICTIM_MEASURES];
      int long_stream [VICTIM_MEASURES];
      watchdog_cycles = 40000;
      score_keep_results = 1;
      record_transfers = 1;
      mc_read_latency = 4;
      mc_req_ready_percent = 100;
      mc_wdata_ready_percent = 100;
      set_system_size(8, 3);
      victim_wait_trial(600, 5, 0, short_stream);
      victim_wait_trial(1200, 5, 0, long_stream);
      victim_wait_figures("victim_bound", short_stream, long_stream);
      victim_wait_trial(600, 4, 1, short_stream);
      victim_wait_trial(1200, 4, 1, long_stream);
      victim_wait_figures("victim_bound_queued", short_stream, long_stream);
      record_transfers = 0;
      score_keep_results = 0;
    endtask

    function automatic void victim_wait_figures(string prefix, int short_stream [VICTIM_MEASURES], int long_stream [VICTIM_MEASURES]);
      int worst [VICTIM_MEASURES];
      if (short_stream[3] != long_stream[3] || short_stream[4] != long_stream[4])
        fail($sformatf("%s: notices of M and N at MISS+%0d and MISS+%0d under 600 slots of hits, at MISS+%0d and MISS+%0d under 1,200",
                       prefix, short_stream[3], short_stream[4], long_stream[3], long_stream[4]));
      for (int k = 0; k < VICTIM_MEASURES; k++)
        worst[k] = short_stream[k] > long_stream[k] ? short_stream[k] : long_stream[k];
      figure({prefix, "_v_write"}, real'(worst[0]));
      figure({prefix, "_m_read"}, real'(worst[1]));
      figure({prefix, "_n_read"}, real'(worst[2]));
      figure({prefix, "_m_notice"}, real'(worst[3]));
      figure({prefix, "_n_notice"}, real'(worst[4]));
      figure({prefix, "_refused"}, real'(worst[7]));
    endfunction

    function automatic void hot_hits(longint hot [5], int rows, int from, int to);
      for (int i = from; i < to; i++)
        void'(request(address_of(hot[i % rows], 8 * VICTIM_BANK + (i / rows) % 8), OP_RFO, i % 8, ALLOW_HIT | ALLOW_RETRY));
    endfunction

    // Lines H0 to H(rows-1) and V installed dirty, then from slot c0 one request
    // a slot: in slot c0+i an RFO from requester i mod 8 to H(i mod rows) at
    // entry 8b + (i div rows) mod 8, but M of V's set in c0+20, N of an empty set
    // in c0+40 and, with queue_v, an RFO to V at an entry of bank b in c0+10. A
    // refused hit is sent again by the home agent in a slot of its own, to the
    // same bank, so the hits after it move one slot on. Refusals are put down to
    // V before V's write request, to M's fill before N's notice, and to N's fill
    // after it. Measures, in cycles:
    //   0 V's write request after M's MISS   4 N's notice after N's MISS
    //   1 M's read request after M's MISS    5 M's notice after M's read return
    //   2 N's read request after N's MISS    6 N's notice after N's read return
    //   3 M's notice after M's MISS          7 hits refused
    task automatic victim_wait_trial(int length, int rows, bit queue_v, output int measured [VICTIM_MEASURES]);
      longint hot [5];
      longint lines [$];
      longint line_v;
      longint line_m;
      longint line_n;
      longint c0;
      longint last_slot;
      longint miss_m_at;
      longint miss_n_at;
      longint v_write;
      longint m_read;
      longint n_read;
      longint m_return;
      longint n_return;
      longint m_notice;
      longint n_notice;
      string name;
      string claim_name [3];
      int read_limit;
      int v_claims;
      int first_id;
      int hit_v;
      int miss_m;
      int miss_n;
      int sent;
      int writes_v;
      int writes_other;
      int served;
      int refused [3];             // V's read, M's fill, N's fill
      if (queue_v)
        name = $sformatf("victim wait, %0d rows and V's word queued, %0d slots", rows, length);
      else
        name = $sformatf("victim wait, %0d rows, %0d slots", rows, length);
      claim_name = '{"V", "M's fill", "N's fill"};
      read_limit = queue_v ? VICTIM_QUEUED_READ_LIMIT : VICTIM_READ_LIMIT;
      v_claims = queue_v ? 2 : 1;
      for (int k = 0; k < VICTIM_MEASURES; k++)
        measured[k] = -1;

      set_waydis(16'hFFFE);
      for (int k = 0; k < rows; k++)
        hot[k] = fresh_line(1 + k);
      line_v = fresh_line(40);
      line_m = fresh_line(40);
      line_n = fresh_line(50);

      // One RFO miss each, from a requester that changes the entry
      for (int k = 0; k <= rows; k++) begin
        longint line;
        int index;
        line = k < rows ? hot[k] : line_v;
        index = random_below(RNG_GEN, 32);
        void'(request(address_of(line, index), OP_RFO, expected_entry(line, index) == 15'h10 ? 1 : 0, ALLOW_MISS));
      end
      wait_quiet();
      transfers.delete();

      // The stream
      first_id = request_id;
      hit_v = -1;
      if (queue_v) begin
        hot_hits(hot, rows, 0, VICTIM_V_SLOT);
        hit_v = request(address_of(line_v, 8 * VICTIM_BANK + 6), OP_RFO,
                        expected_entry(line_v, 8 * VICTIM_BANK + 6) == 15'h12 ? 3 : 2, ALLOW_HIT | ALLOW_RETRY);
        hot_hits(hot, rows, VICTIM_V_SLOT + 1, VICTIM_M_SLOT);
      end
      else
        hot_hits(hot, rows, 0, VICTIM_M_SLOT);
      miss_m = request(address_of(line_m, 8 * VICTIM_BANK + 3), OP_RFO, 1, ALLOW_MISS);
      hot_hits(hot, rows, VICTIM_M_SLOT + 1, VICTIM_N_SLOT);
      miss_n = request(address_of(line_n, 8 * VICTIM_OTHER_BANK + 5), OP_RFO, 2, ALLOW_MISS);
      hot_hits(hot, rows, VICTIM_N_SLOT + 1, length);
      wait_quiet();

      // One request in every slot, M, N and V's hit in theirs
      if (!result_cycle.exists(first_id) || !result_cycle.exists(miss_m) || !result_cycle.exists(miss_n)) begin
        fail($sformatf("%s: the stream or the misses to M and N got no answer", name));
        return;
      end
      c0 = result_cycle[first_id];
      last_slot = c0;
      sent = 0;
      foreach (result_cycle[id])
        if (id >= first_id) begin
          sent++;
          if (result_cycle[id] > last_slot)
            last_slot = result_cycle[id];
        end
      if (last_slot - c0 + 1 != longint'(sent))
        fail($sformatf("%s: %0d requests over cycles %0d to %0d, so some slot was left empty", name, sent, c0, last_slot));
      if (result_cycle[miss_m] != c0 + VICTIM_M_SLOT || result_cycle[miss_n] != c0 + VICTIM_N_SLOT)
        fail($sformatf("%s: M sent in c0+%0d and N in c0+%0d, expected c0+%0d and c0+%0d",
                       name, result_cycle[miss_m] - c0, result_cycle[miss_n] - c0, VICTIM_M_SLOT, VICTIM_N_SLOT));
      if (queue_v && (!result_cycle.exists(hit_v) || result_cycle[hit_v] != c0 + VICTIM_V_SLOT))
        fail($sformatf("%s: the hit to V was not sent in c0+%0d", name, VICTIM_V_SLOT));
      if (result_status[miss_m] != ST_MISS || result_status[miss_n] != ST_MISS)
        fail($sformatf("%s: M answered %s and N %s, expected MISS",
                       name, status_text(result_status[miss_m]), status_text(result_status[miss_n])));
      miss_m_at = result_cycle[miss_m] + 7;
      miss_n_at = result_cycle[miss_n] + 7;

      // Memory requests and notices
      v_write = -1;
      writes_v = 0;
      writes_other = 0;
      foreach (transfers[i])
        if (transfers[i].write) begin
          if (transfers[i].line != line_v)
            writes_other++;
          else begin
            writes_v++;
            if (v_write < 0)
              v_write = transfers[i].cycle;
          end
        end
      m_read = read_taken_at.exists(line_m) ? read_taken_at[line_m] : -1;
      n_read = read_taken_at.exists(line_n) ? read_taken_at[line_n] : -1;
      m_return = returned_at.exists(line_m) ? returned_at[line_m] : -1;
      n_return = returned_at.exists(line_n) ? returned_at[line_n] : -1;
      m_notice = notice_cycle.exists(miss_m) ? notice_cycle[miss_m] : -1;
      n_notice = notice_cycle.exists(miss_n) ? notice_cycle[miss_n] : -1;

      // Hits served, or refused by a claim
      refused = '{0, 0, 0};
      served = 0;
      foreach (result_status[id])
        if (id >= first_id && id != miss_m && id != miss_n) begin
          if (result_status[id] == ST_HIT)
            served++;
          else if (result_status[id] == ST_RETRY) begin
            int claim;
            string target;
            claim = v_write < 0 || result_cycle[id] < v_write ? 0 : (n_notice < 0 || result_cycle[id] < n_notice ? 1 : 2);
            refused[claim]++;
            target = "V";
            for (int k = 0; k < rows; k++)
              if (line_of(result_address[id]) == hot[k])
                target = $sformatf("H%0d", k);
            $display("%s: RETRY for the hit to %s entry %0d sent in cycle %0d, c0+%0d, put down to %s",
                     name, target, result_address[id][4:0], result_cycle[id], result_cycle[id] - c0, claim_name[claim]);
          end
          else
            fail($sformatf("%s: the hit of cycle %0d, c0+%0d, answered %s, expected HIT or a RETRY of a claim",
                           name, result_cycle[id], result_cycle[id] - c0, status_text(result_status[id])));
        end
      if (refused[0] > v_claims)
        fail($sformatf("%s: %0d hits refused for V, at most %0d", name, refused[0], v_claims));
      for (int k = 1; k < 3; k++)
        if (refused[k] > 1)
          fail($sformatf("%s: %0d hits refused for %s, at most one", name, refused[k], claim_name[k]));

      // V written once, then M's read, both soon after M's MISS
      if (writes_v != 1 || writes_other != 0)
        fail($sformatf("%s: V written %0d times and other lines %0d times, expected V once and no other", name, writes_v, writes_other));
      if (v_write < 0 || m_read < 0 || n_read < 0)
        fail($sformatf("%s: V's write (cycle %0d), M's read (%0d) or N's read (%0d) never requested", name, v_write, m_read, n_read));
      else begin
        if (v_write > miss_m_at + read_limit || m_read > miss_m_at + read_limit)
          fail($sformatf("%s: V's write request in cycle %0d and M's read in %0d, MISS+%0d and MISS+%0d after M's MISS in %0d, bound %0d",
                         name, v_write, m_read, v_write - miss_m_at, m_read - miss_m_at, miss_m_at, read_limit));
        if (m_read <= v_write)
          fail($sformatf("%s: M's read in cycle %0d, not after V's write request in %0d", name, m_read, v_write));
        if (n_read <= m_read || n_read > miss_n_at + read_limit)
          fail($sformatf("%s: N's read in cycle %0d, MISS+%0d after N's MISS in %0d, M's read in %0d, expected after M's and within %0d",
                         name, n_read, n_read - miss_n_at, miss_n_at, m_read, read_limit));
        measured[0] = int'(v_write - miss_m_at);
        measured[1] = int'(m_read - miss_m_at);
        measured[2] = int'(n_read - miss_n_at);
      end

      // Notices after the MISS, M's by return+20, N's by return+25
      if (m_notice < 0 || n_notice < 0 || m_return < 0 || n_return < 0)
        fail($sformatf("%s: M or N was never returned or noticed (returns %0d and %0d, notices %0d and %0d)",
                       name, m_return, n_return, m_notice, n_notice));
      else begin
        if (m_notice <= miss_m_at || m_notice > m_return + VICTIM_M_NOTICE_LIMIT)
          fail($sformatf("%s: M's notice in cycle %0d, MISS+%0d and return+%0d (MISS in %0d, return in %0d), expected after the MISS and by return+%0d",
                         name, m_notice, m_notice - miss_m_at, m_notice - m_return, miss_m_at, m_return, VICTIM_M_NOTICE_LIMIT));
        if (n_notice <= miss_n_at || n_notice > n_return + VICTIM_N_NOTICE_LIMIT)
          fail($sformatf("%s: N's notice in cycle %0d, MISS+%0d and return+%0d (MISS in %0d, return in %0d), expected after the MISS and by return+%0d",
                         name, n_notice, n_notice - miss_n_at, n_notice - n_return, miss_n_at, n_return, VICTIM_N_NOTICE_LIMIT));
        measured[3] = int'(m_notice - miss_m_at);
        measured[4] = int'(n_notice - miss_n_at);
        measured[5] = int'(m_notice - m_return);
        measured[6] = int'(n_notice - n_return);
      end
      measured[7] = refused[0] + refused[1] + refused[2];
      $display("%s from cycle %0d: M's MISS in %0d, V written in %0d, M read in %0d and returned in %0d, notice in %0d; N's MISS in %0d, read in %0d and returned in %0d, notice in %0d; %0d hits served, refused %0d for V, %0d for M's fill, %0d for N's fill",
               name, c0, miss_m_at, v_write, m_read, m_return, m_notice, miss_n_at, n_read, n_return, n_notice,
               served, refused[0], refused[1], refused[2]);

      // Every line of the trial in memory as the scoreboard has it
      disable_directory();
      for (int k = 0; k < rows; k++)
        lines.push_back(hot[k]);
      lines.push_back(line_v);
      lines.push_back(line_m);
      lines.push_back(line_n);
      foreach (lines[k])
        if (compare_line(lines[k], 0) != 0)
          fail($sformatf("%s: line %0d of H0 to H%0d, V, M and N (%h) differs from the scoreboard in memory after the flush",
                         name, k, rows - 1, lines[k]));
    endtask

    // TEST: DR-10, PENDING UPDATES TO ONE ENTRY
    task automatic test_fill_updates();
      watchdog_cycles = 60000;
      score_keep_results = 1;
      enable_directory();
      // Four pending updates (RD, RD, RFO, RD), then one too many
      mc_read_latency = 40;
      for (int variant = 0; variant < 8; variant++) begin
        longint line;
        int index;
        int spacing;
        int owner;
        int ids [4];
        int extra;
        line = fresh_line(20 + variant);
        index = random_below(RNG_GEN, 32);
        spacing = 1 + variant % 2;
        owner = random_below(RNG_GEN, 10);
        ids[0] = request(address_of(line, index), OP_RD, random_below(RNG_GEN, 10), ALLOW_MISS);
        idle(spacing - 1);
        ids[1] = request(address_of(line, index), OP_RD, random_below(RNG_GEN, 10), ALLOW_MISS);
        idle(spacing - 1);
        ids[2] = request(address_of(line, index), OP_RFO, owner, ALLOW_MISS);
        idle(spacing - 1);
        ids[3] = request(address_of(line, index), OP_RD, variant < 4 ? owner : random_below(RNG_GEN, 10), ALLOW_MISS);
        extra = request(address_of(line, variant < 4 ? index : (index + 1) % 32), OP_WC, 0, ALLOW_RETRY);
        wait_quiet();
        for (int i = 0; i < 4; i++)
          if (!notice_status.exists(ids[i]))
            fail($sformatf("pending update %0d of line %h got no notice", i, line));
        for (int i = 1; i < 4; i++)
          if (notice_cycle.exists(ids[i]) && notice_cycle.exists(ids[i - 1]) && notice_cycle[ids[i]] <= notice_cycle[ids[i - 1]])
            fail("notices of one entry out of order");
        void'(request(address_of(line, index), OP_RD, random_below(RNG_GEN, 10), ALLOW_HIT));
        wait_quiet();
      end
      test_retry_order();
      score_keep_results = 0;
      end_with_flush();
    endtask

    // RETRY ORDER
    // Requests at the given offsets from a reference cycle, from the next free slot
    // on. A slot already past gets id -1.
    task automatic place_after(longint reference, int offsets [$], logic [39:0] addresses [$], output int ids [$]);
      longint slot;
      int k;
      ids.delete();
      slot = core_now + 1;
      k = 0;
      while (k < offsets.size()) begin
        if (slot > reference + offsets[k]) begin
          ids.push_back(-1);
          k++;
        end
        else if (slot == reference + offsets[k]) begin
          ids.push_back(changing(line_of(addresses[k]), int'(addresses[k][4:0]), ALLOW_ANY));
          k++;
          slot++;
        end
        else begin
          idle(1);
          slot++;
        end
      end
    endtask

    function automatic void judge_order(int cause, bit control, int first, int behind);
      order_trials[cause]++;
      if (first < 0 || behind < 0) begin
        fail($sformatf("RETRY order, %s: a request could not be placed at its slot", order_cause[cause]));
        return;
      end
      if (result_status[first] != ST_RETRY)
        return;
      if (control) begin
        if (result_status[behind] == ST_HIT || result_status[behind] == ST_MISS)
          order_built[cause]++;
      end
      else begin
        order_checked[cause]++;
        if (result_status[behind] != ST_RETRY)
          order_broken[cause]++;
      end
    endfunction

    // A fifth update to an entry refused for a full pending list, then a request one
    // or five slots behind, placed from 2 to 9 cycles after the read return so that
    // the fill's release falls between them. Five behind, a third request five
    // further on must follow the second's refusal.
    task automatic order_pending_full();
      int trial;
      mc_read_latency = 30;
      trial = 0;
      for (int control = 0; control < 2; control++)
        for (int offset = 2; offset <= 9; offset++)
          for (int distance = 1; distance <= 5; distance += 4) begin
            longint line;
            longint returned;
            int index;
            int ids [$];
            int offsets [$];
            logic [39:0] addresses [$];
            line = fresh_line(8 + trial % 48);
            index = random_below(RNG_GEN, 32);
            for (int k = 1; k <= 4; k++)
              void'(changing(line, (index + k) % 32, ALLOW_MISS));
            wait_return(line, -1, 400, returned);
            offsets = '{offset, offset + distance};
            addresses = '{address_of(line, index), address_of(line, control ? (index + 5) % 32 : index)};
            if (!control && distance == 5) begin
              offsets.push_back(offset + 2 * distance);
              addresses.push_back(address_of(line, index));
            end
            place_after(returned, offsets, addresses, ids);
            wait_quiet();
            judge_order(0, control, ids[0], ids[1]);
            trial++;
          end
    endtask

    // The miss buffer full with reads held back, then one read let through. A is a
    // miss placed from that read's return on, and B follows it by one to seven
    // slots, so that the entry the fill releases frees between them. Refused
    // requests are kept back until the end.
    task automatic order_miss_buffer_full();
      // The holds are set and cleared here, outside the task with the trial loops,
      // because Verilator's life pass dropped such a write ahead of timed loops
      // when the same variable was written again after them.
      mc_read_latency = 10;
      mc_hold_reads = 1;
      ha_resend_hold = 1;
      miss_buffer_sweep();
      mc_hold_reads = 0;
      mc_release_reads = 0;
      ha_resend_hold = 0;
      wait_quiet();
    endtask

    // Each distance sweeps A's offset from the return until A is served. At every
    // offset a control trial comes first, and where it has A refused and B served, a
    // same-entry trial follows at the same offset.
    task automatic miss_buffer_sweep();
      int set;
      int pairs [8];               // same-entry trials behind a built control, by distance
      int first_built [8];         // offsets of the first and last of them
      int last_built [8];
      int served_from [8];         // offset from which A was served
      set = 0;
      pairs = '{default: 0};
      first_built = '{default: -1};
      last_built = '{default: -1};
      served_from = '{default: -1};
      for (int distance = 1; distance <= 7; distance++) begin
        bit served;
        served = 0;
        for (int offset = 0; offset <= 16 && !served; offset++) begin
          int first;
          int behind;
          miss_buffer_trial(offset, distance, 1, set, first, behind);
          judge_order(1, 1, first, behind);
          served = first < 0 || behind < 0 || result_status[first] != ST_RETRY;
          if (served)
            served_from[distance] = offset;
          else if (result_status[behind] == ST_HIT || result_status[behind] == ST_MISS) begin
            miss_buffer_trial(offset, distance, 0, set, first, behind);
            judge_order(1, 0, first, behind);
            pairs[distance]++;
            if (first_built[distance] < 0)
              first_built[distance] = offset;
            last_built[distance] = offset;
          end
        end
      end
      for (int distance = 1; distance <= 7; distance++) begin
        $display("RETRY order, miss buffer full: B %0d behind A, built at offsets %0d to %0d from the return, A served from offset %0d",
                 distance, first_built[distance], last_built[distance], served_from[distance]);
        if (pairs[distance] == 0)
          fail($sformatf("RETRY order, miss buffer full: no offset from the return had A refused and a control B %0d slots behind served", distance));
      end
    endtask

    // Fresh misses until one is refused, then the oldest held read is let through.
    // It returns in the next cycle, the reference for A and B.
    task automatic miss_buffer_trial(int offset, int distance, bit control, inout int set, output int first, output int behind);
      longint line;
      longint returned;
      int index;
      int probe;
      int guard;
      int ids [$];
      guard = 0;
      probe = -1;
      while (guard < 40 && (probe < 0 || result_status[probe] == ST_MISS)) begin
        probe = changing(fresh_line(set % 64), random_below(RNG_GEN, 32), ALLOW_MISS | ALLOW_RETRY);
        wait_answered();
        set++;
        guard++;
      end

      @(core_tick);
      mc_release_reads = 1;
      returned = core_now + 1;
      line = fresh_line(set % 64);
      set++;
      index = random_below(RNG_GEN, 32);
      place_after(returned, '{offset, offset + distance}, '{address_of(line, index), address_of(line, control ? (index + 5) % 32 : index)}, ids);
      wait_answered();
      if (mc_last_return != returned)
        fail($sformatf("RETRY order, miss buffer full: the read let through returned in cycle %0d, expected %0d", mc_last_return, returned));
      first = ids[0];
      behind = ids[1];
    endtask

    // The only way of the set claimed by an open miss: a miss to another line of
    // the set is refused until that fill releases its entry.
    task automatic order_no_way();
      int trial;
      set_waydis(16'hFFFE);
      mc_read_latency = 30;
      trial = 0;
      for (int control = 0; control < 2; control++)
        for (int offset = 2; offset <= 9; offset++)
          for (int distance = 1; distance <= 5; distance += 4) begin
            longint owner;
            longint line;
            longint returned;
            int index;
            int ids [$];
            owner = fresh_line(8 + trial % 48);
            void'(changing(owner, random_below(RNG_GEN, 32), ALLOW_MISS));
            wait_return(owner, -1, 400, returned);
            line = fresh_line(8 + trial % 48);
            index = random_below(RNG_GEN, 32);
            place_after(returned, '{offset, offset + distance}, '{address_of(line, index), address_of(line, control ? (index + 5) % 32 : index)}, ids);
            wait_quiet();
            judge_order(2, control, ids[0], ids[1]);
            trial++;
          end
    endtask

    // Six rows in macro 0 of bank 0. Five queued rows and T3 reading the macro
    // until the sixth row's hit is at T6 leave it no slot. Idle slots then let the
    // queue drain before the request behind it reaches T6.
    task automatic order_write_queue();
      longint rows [$];
      set_waydis(16'h0000);
      mc_read_latency = 20;
      for (int i = 0; i < 6; i++)
        rows.push_back(fresh_line(1 + i));
      install_lines(rows);
      for (int control = 0; control < 2; control++)
        for (int distance = 1; distance <= 7; distance++)
          for (int trial = 0; trial < 2; trial++) begin
            int index;
            int first;
            int behind;
            index = random_below(RNG_GEN, 8);
            idle(16);
            for (int k = 0; k < 5; k++)
              void'(changing(rows[k], random_below(RNG_GEN, 8), ALLOW_HIT | ALLOW_RETRY));
            first = changing(rows[5], index, ALLOW_ANY);
            behind = -1;
            for (int slot = 6; slot <= 5 + distance || slot <= 8; slot++) begin
              if (slot == 5 + distance)
                behind = changing(rows[5], control ? (index + 1 + random_below(RNG_GEN, 7)) % 8 : index, ALLOW_ANY);
              else if (slot <= 8)
                void'(changing(rows[slot - 6], random_below(RNG_GEN, 8), ALLOW_HIT | ALLOW_RETRY));
              else
                idle(1);
            end
            wait_quiet();
            judge_order(3, control, first, behind);
          end
    endtask

    task automatic test_retry_order();
      for (int cause = 0; cause < ORDER_CAUSES; cause++) begin
        order_checked[cause] = 0;
        order_broken[cause] = 0;
        order_built[cause] = 0;
        order_trials[cause] = 0;
      end
      order_pending_full();
      order_miss_buffer_full();
      order_no_way();
      order_write_queue();
      for (int cause = 0; cause < ORDER_CAUSES; cause++) begin
        $display("RETRY order, %s: %0d trials, first request refused in %0d same-entry trials, the request behind it served in %0d of them, and served in %0d control trials",
                 order_cause[cause], order_trials[cause], order_checked[cause], order_broken[cause], order_built[cause]);
        if (order_built[cause] == 0)
          fail($sformatf("RETRY order, %s: no control trial served a request behind a refused one, so the case was not built", order_cause[cause]));
      end
      figure("order_trials_refused", real'(order_checked[0] + order_checked[1] + order_checked[2] + order_checked[3]));
      figure("order_broken", real'(order_broken[0] + order_broken[1] + order_broken[2] + order_broken[3]));
      figure("order_built", real'(order_built[0] + order_built[1] + order_built[2] + order_built[3]));
    endtask

    // REPLACEMENT ORDER
    function automatic bit group_enabled(int group);
      return ((cfg_waydis >> (4 * group)) & 'hF) != 'hF;
    endfunction

    function automatic void touch_group(int group);
      tree_bit[0] = group < 2;
      tree_bit[1 + group / 2] = group % 2 == 0;
      tree_known[0] = 1;
      tree_known[1 + group / 2] = 1;
    endfunction

    // A bit decides only when both of its sides hold an enabled group.
    function automatic int walk_step(int index, bit first_enabled, bit second_enabled, bit count);
      int side;
      if (first_enabled && second_enabled) begin
        if (!tree_known[index])
          fail($sformatf("replacement check: the victim depends on tree bit %0d, which nothing has set", index));
        if (count)
          tree_decided[index][tree_bit[index]]++;
        return tree_bit[index];
      end
      side = second_enabled ? 1 : 0;
      if (count && tree_known[index] && int'(tree_bit[index]) != side)
        walk_forced++;
      return side;
    endfunction

    function automatic int victim_group(bit count);
      int pair;
      int group;
      pair = walk_step(0, group_enabled(0) || group_enabled(1), group_enabled(2) || group_enabled(3), count);
      group = 2 * pair + walk_step(1 + pair, group_enabled(2 * pair), group_enabled(2 * pair + 1), count);
      return group;
    endfunction

    // Victim group after the next allocation, which goes to the named group.
    function automatic int group_after(int allocated);
      bit saved_bit [3];
      bit saved_known [3];
      int group;
      saved_bit = tree_bit;
      saved_known = tree_known;
      touch_group(allocated);
      group = victim_group(0);
      tree_bit = saved_bit;
      tree_known = saved_known;
      return group;
    endfunction

    function automatic longint line_in_group(int group);
      int ways [$];
      for (int way = 4 * group; way < 4 * group + 4; way++)
        if (way_line[way] >= 0)
          ways.push_back(way);
      if (ways.size() == 0)
        return -1;
      return way_line[ways[random_below(RNG_GEN, ways.size())]];
    endfunction

    function automatic int way_of(longint line);
      foreach (way_line[way])
        if (way_line[way] == line)
          return way;
      return -1;
    endfunction

    function automatic longint written_count(longint line);
      return writes_of_line.exists(line) ? writes_of_line[line] : 0;
    endfunction

    // An empty set takes its enabled ways in order, and every allocation moves the tree.
    task automatic fill_in_order(int set);
      longint lines [$];
      for (int way = 0; way < 16; way++) begin
        way_line[way] = -1;
        if (!cfg_waydis[way]) begin
          way_line[way] = fresh_line(set);
          lines.push_back(way_line[way]);
        end
      end
      tree_known = '{0, 0, 0};
      install_lines(lines);
      for (int way = 0; way < 16; way++)
        if (way_line[way] >= 0)
          touch_group(way / 4);
    endtask

    // Requests answered ERROR, which must leave the tree as it is
    function automatic void ignored_requests(int group);
      longint line;
      line = line_in_group(group);
      if (line < 0)
        return;
      void'(request(address_of(line, random_below(RNG_GEN, 32)), OP_RD, 10 + random_below(RNG_GEN, 6), ALLOW_ERROR));
      idle(1);
      void'(request(address_of(line, random_below(RNG_GEN, 32)), 6 + random_below(RNG_GEN, 2), random_requester(), ALLOW_ERROR));
      idle(1);
      void'(request(address_of(line, random_below(RNG_GEN, 32)), random_below(RNG_GEN, 6), random_requester(), ALLOW_ERROR, CORRUPT_PARITY));
      idle(1);
    endfunction

    // Hits move the tree, then a miss must write back a line of the group the tree
    // names. Merges, a RETRY and errors meet the miss while it is open.
    task automatic replacement_trial(int set, int hits [$], bit errors_first);
      longint written_before [16];
      longint hit_lines [$];
      bit saved_bit [3];
      longint newcomer;
      longint start;
      int expected;
      int evicted;
      int written;
      foreach (way_line[way])
        written_before[way] = written_count(way_line[way]);

      // Hits and errors. With the errors first, the last hit is two cycles ahead of
      // the miss, and the walk needs the tree update's bypass.
      foreach (hits[i])
        if (line_in_group(hits[i]) >= 0)
          hit_lines.push_back(line_in_group(hits[i]));
      saved_bit = tree_bit;
      foreach (hit_lines[i])
        touch_group(way_of(hit_lines[i]) / 4);
      expected = victim_group(1);
      if (errors_first)
        ignored_requests(expected);
      foreach (hit_lines[i]) begin
        void'(changing(hit_lines[i], random_below(RNG_GEN, 32), ALLOW_HIT));
        idle(errors_first ? 1 : 2);
      end
      if (!errors_first)
        ignored_requests(expected);

      // The miss, then requests that must not touch the tree while it is open
      newcomer = fresh_line(set);
      void'(changing(newcomer, random_below(RNG_GEN, 32), ALLOW_MISS));
      idle(1);
      for (int i = 0; i < 3; i++) begin
        void'(changing(newcomer, random_below(RNG_GEN, 32), ALLOW_MISS));
        idle(1);
      end
      void'(changing(newcomer, random_below(RNG_GEN, 32), ALLOW_RETRY));
      idle(1);
      ignored_requests(group_after(expected));
      wait_quiet();

      // The victim shows itself at the memory write
      start = core_now;
      evicted = -1;
      while (evicted < 0 && core_now - start < 1000) begin
        foreach (way_line[way])
          if (evicted < 0 && way_line[way] >= 0 && written_count(way_line[way]) > written_before[way])
            evicted = way;
        if (evicted < 0)
          @(core_tick);
      end
      if (evicted < 0) begin
        fail($sformatf("set %0d: the miss to %h wrote no victim back", set, newcomer));
        return;
      end
      wait_cycles(20);
      written = 0;
      foreach (way_line[way])
        if (way_line[way] >= 0 && written_count(way_line[way]) > written_before[way])
          written++;
      if (written != 1)
        fail($sformatf("set %0d: one miss wrote %0d lines of the set back", set, written));
      if (evicted / 4 != expected)
        fail($sformatf("set %0d under WAYDIS %h: victim %h from way %0d, expected group %0d (tree %b%b%b before hits to groups %p)",
                       set, 16'(cfg_waydis), way_line[evicted], evicted, expected, saved_bit[0], saved_bit[1], saved_bit[2], hits));
      victims_checked++;
      way_line[evicted] = newcomer;
      touch_group(evicted / 4);
    endtask

    // Hit orders that aim the tree at each group in turn: the sibling of the target,
    // then a group of the other pair, after a random start. Every fourth trial has no
    // hits, so the previous trial's merges and errors are judged alone.
    task automatic check_replacement(int mask, int sets [$], int trials);
      int decided_before [3][2];
      int forced_before;
      set_waydis(mask);
      forced_before = walk_forced;
      foreach (sets[s]) begin
        mc_read_latency = 20;
        fill_in_order(sets[s]);
        decided_before = tree_decided;
        mc_read_latency = 40;
        for (int t = 0; t < trials; t++) begin
          int hits [$];
          int target;
          target = (t + t / 4) % 4;
          if (t % 4 != 3) begin
            int other;
            for (int i = random_below(RNG_GEN, 3); i > 0; i--)
              hits.push_back(random_below(RNG_GEN, 4));
            hits.push_back(target ^ 1);
            other = 2 * (1 - target / 2) + random_below(RNG_GEN, 2);
            if (!group_enabled(other))
              other = other ^ 1;
            hits.push_back(other);
          end
          replacement_trial(sets[s], hits, t % 2 == 1);
        end
        if (mask == 0)
          for (int index = 0; index < 3; index++)
            for (int value = 0; value < 2; value++)
              if (tree_decided[index][value] == decided_before[index][value])
                fail($sformatf("set %0d: tree bit %0d never decided a victim with value %0d", sets[s], index, value));
      end
      if (!(group_enabled(0) && group_enabled(1) && group_enabled(2) && group_enabled(3)) && walk_forced == forced_before)
        fail($sformatf("WAYDIS %h never forced the walk against a bit", 16'(mask)));
    endtask

    // MEMORY REQUEST ORDER
    // Misses to one-way sets whose lines are dirty, so every miss brings a write. The
    // request channel is held until reads and writes wait together, then opened. The
    // lines of the sets become the next round's victims.
    task automatic request_order_round(longint owners [$], output longint newcomers [$], output int burst);
      longint start;
      longint opened;
      int reads;
      int writes;
      int written [longint];
      bit wrong;
      newcomers.delete();
      while (mc_writes_waiting > 0)
        @(core_tick);
      mc_req_ready_percent = 0;
      wait_cycles(2);
      transfers.delete();
      record_transfers = 1;
      foreach (owners[i]) begin
        newcomers.push_back(fresh_line(set_of_line(owners[i])));
        void'(changing(newcomers[i], random_below(RNG_GEN, 32), ALLOW_MISS));
        idle(1);
      end
      wait_answered();
      wait_cycles(150);
      opened = core_now;
      mc_req_ready_percent = 100;
      wait_quiet();
      start = core_now;
      while ((transfers.size() < 2 * owners.size() || mc_writes_waiting > 0) && core_now - start < 1000)
        @(core_tick);
      wait_cycles(20);
      record_transfers = 0;

      // Requests that went back to back after the opening
      burst = 0;
      if (transfers.size() > 0 && transfers[0].cycle <= opened + 4)
        for (int i = 0; i < transfers.size() && transfers[i].cycle == transfers[0].cycle + longint'(i); i++)
          burst++;
      reads = 0;
      writes = 0;
      for (int i = 0; i < burst; i++)
        if (transfers[i].write)
          writes++;
        else
          reads++;
      wrong = 0;
      if (reads < 2 || writes < 2) begin
        fail($sformatf("request order: %0d reads and %0d writes went back to back when the channel opened, expected at least two of each", reads, writes));
        wrong = 1;
      end

      // After n writes, n victims have retired, and in allocation order, so the reads
      // of the first n misses are due, and the same with reads and writes swapped.
      // Counting only the requests before the current one gives a read a cycle to
      // become due after its victim.
      reads = 0;
      writes = 0;
      foreach (transfers[i]) begin
        if (i > 0 && transfers[i].write == transfers[i - 1].write) begin
          if (transfers[i].write && reads < writes) begin
            fail($sformatf("request order: write %0d in cycle %0d follows a write while the read of miss %0d waits", writes + 1, transfers[i].cycle, reads + 1));
            wrong = 1;
          end
          if (!transfers[i].write && writes < reads) begin
            fail($sformatf("request order: read %0d in cycle %0d follows a read while write %0d waits", reads + 1, transfers[i].cycle, writes + 1));
            wrong = 1;
          end
        end
        if (transfers[i].write) begin
          writes++;
          if (written.exists(transfers[i].line))
            written[transfers[i].line]++;
          else
            written[transfers[i].line] = 1;
        end
        else begin
          if (reads >= newcomers.size() || transfers[i].line != newcomers[reads]) begin
            fail($sformatf("request order: read %0d is of line %h, expected miss %0d's line %h", reads + 1, transfers[i].line, reads + 1,
                           reads < newcomers.size() ? newcomers[reads] : -1));
            wrong = 1;
          end
          reads++;
        end
      end

      if (reads != newcomers.size() || writes != owners.size()) begin
        fail($sformatf("request order: %0d reads and %0d writes for %0d misses with dirty victims", reads, writes, newcomers.size()));
        wrong = 1;
      end
      foreach (owners[i])
        if (!written.exists(owners[i]) || written[owners[i]] != 1) begin
          fail($sformatf("request order: victim %h written %0d times, expected once", owners[i], written.exists(owners[i]) ? written[owners[i]] : 0));
          wrong = 1;
        end
      if (wrong) begin
        string order;
        order = "";
        foreach (transfers[i])
          order = {order, $sformatf(" %s%0d", transfers[i].write ? "W" : "R", transfers[i].cycle)};
        $display("  requests from cycle %0d, opened in cycle %0d:%s", transfers.size() > 0 ? transfers[0].cycle : 0, opened, order);
      end
    endtask

    // Sixteen misses in a row to one-way sets whose lines are dirty, against a
    // controller with one in-order queue of eight for reads and writes, at read
    // latencies of 8 and 40. Alone, after eight misses to empty sets whose reads go
    // out back to back and fill the four fill buffers, and with hits behind them.
    // A stalled return then holds every later request in the queue. Every notice
    // must come within the bound, each victim must be written once, and the data is
    // judged as usual.
    task automatic queue_of_eight();
      longint owners [$];
      longint hit_lines [$];
      longint stalls_total;
      longint full_total;
      int empty_sets [16] = '{0, 1, 2, 3, 4, 5, 6, 7, 48, 49, 50, 51, 58, 59, 60, 61};
      int slowest;
      int latencies [2] = '{8, 40};
      stalls_total = 0;
      full_total = 0;
      slowest = 0;
      mc_read_latency = 20;
      for (int i = 0; i < 16; i++) begin
        owners.push_back(fresh_line(16 + i));
        hit_lines.push_back(fresh_line(32 + i));
      end
      install_lines(owners);
      install_lines(hit_lines);
      mc_queue_depth = 8;
      for (int setting = 0; setting < 6; setting++) begin
        longint newcomers [$];
        longint written_before [$];
        longint stalls_before;
        longint full_before;
        longint first_slot;
        longint bound;
        int latency;
        int shape;
        int requests;
        int hits;
        int span;
        int ids [$];
        bit stuck;
        latency = latencies[setting / 3];
        shape = setting % 3;
        mc_read_latency = latency;
        stalls_before = mc_stalled_returns;
        full_before = mc_queue_full_cycles;
        foreach (owners[i])
          written_before.push_back(written_count(owners[i]));
        requests = 32;
        if (shape == 1) begin
          for (int i = 0; i < 8; i++)
            ids.push_back(changing(fresh_line(empty_sets[8 * (setting / 3) + i]), random_below(RNG_GEN, 32), ALLOW_MISS));
          requests += 8;
        end
        for (int i = 0; i < 16; i++) begin
          newcomers.push_back(fresh_line(16 + i));
          ids.push_back(changing(newcomers[i], random_below(RNG_GEN, 32), ALLOW_MISS));
        end
        // Hits behind the misses make the fills wait for their banks as well
        hits = shape == 2 ? 200 : 0;
        for (int t = 0; t < hits; t++)
          void'(changing(hit_lines[random_below(RNG_GEN, 16)], random_below(RNG_GEN, 32), ALLOW_HIT | ALLOW_RETRY));
        wait_answered();
        wait_settled(stuck);
        if (stuck)
          return;

        // A turn of the queue for every eight requests, one more for the slice's own
        // work, 16 cycles of margin a turn, and a cycle for every hit, which can hold
        // a fill word or a victim read for a cycle
        first_slot = result_cycle[ids[0]];
        bound = first_slot + 7 + ((requests + 7) / 8 + 1) * (latency + 16) + 64 + hits;
        span = 0;
        foreach (ids[i]) begin
          if (!notice_cycle.exists(ids[i]))
            fail($sformatf("queue of eight: miss %0d of cycle %0d has no notice", i, result_cycle[ids[i]]));
          else begin
            if (notice_cycle[ids[i]] - first_slot > span)
              span = int'(notice_cycle[ids[i]] - first_slot);
            if (notice_cycle[ids[i]] > bound)
              fail($sformatf("queue of eight: notice of miss %0d (slot %0d) in cycle %0d, after the bound %0d", i, result_cycle[ids[i]], notice_cycle[ids[i]], bound));
          end
        end
        if (span > slowest)
          slowest = span;
        start_wait_writes();
        foreach (owners[i])
          if (written_count(owners[i]) - written_before[i] != 1)
            fail($sformatf("queue of eight: victim %h written %0d times, expected once", owners[i], written_count(owners[i]) - written_before[i]));
        stalls_total += mc_stalled_returns - stalls_before;
        full_total += mc_queue_full_cycles - full_before;
        $display("queue of eight, latency %0d, %s: last notice %0d cycles after the first miss, bound %0d, returns stalled %0d cycles, queue full %0d cycles",
                 latency, shape == 0 ? "dirty victims only" : (shape == 1 ? "eight empty victims first" : "hits behind"),
                 span, bound - first_slot, mc_stalled_returns - stalls_before, mc_queue_full_cycles - full_before);
        owners = newcomers;
      end
      mc_queue_depth = 0;
      figure("queue8_notice_span", real'(slowest));
      figure("queue8_stalled_returns", real'(stalls_total));
      figure("queue8_full_cycles", real'(full_total));
      if (stalls_total == 0 || full_total == 0)
        fail($sformatf("queue of eight: returns stalled %0d cycles and the queue was full %0d cycles, so the blocking was never built", stalls_total, full_total));
    endtask

    task automatic start_wait_writes();
      longint start;
      start = core_now;
      while (mc_writes_waiting > 0 && core_now - start < 1000)
        @(core_tick);
    endtask

    // TEST: READ OF A LINE STILL WAITING AS A VICTIM
    // Under WAYDIS 0xFFFC every set has ways 0 and 1, and both hold dirty lines.
    // The write data is held back, so five misses to other sets fill the writeback
    // buffer and the victims behind them wait in their entries. A miss to the
    // trial's set then evicts line L, and a request to L a few slots behind it
    // allocates L again while L's write is still waiting.
    task automatic test_victim_read();
      localparam int TRIALS = 10;
      bit built [TRIALS];
      int held_reads [TRIALS];
      watchdog_cycles = 40000;
      score_keep_results = 1;
      set_waydis(16'hFFFC);
      for (int trial = 0; trial < TRIALS; trial++)
        victim_read_trial(trial, built[trial], held_reads[trial]);
      score_keep_results = 0;
      end_with_flush();
      begin
        int count;
        int reads;
        count = 0;
        reads = 0;
        for (int trial = 0; trial < TRIALS; trial++) begin
          count += int'(built[trial]);
          reads += held_reads[trial];
        end
        figure("victim_read_built", real'(count));
        figure("victim_read_held_reads", real'(reads));
        if (count < 3)
          fail($sformatf("victim read: the miss evicted L in %0d of %0d trials, expected at least 3, so the case was not built", count, TRIALS));
      end
    endtask

    // Reads and writes are judged at the request port. Victims retire in allocation
    // order and every victim here is dirty, so after n write requests the reads of
    // the first n misses are due, and nothing but a waiting write of their own line
    // may hold them while the write data is held back. The read of L must follow
    // the write request of L, and the request to L must see L's own update.
    task automatic victim_read_trial(int trial, output bit built, output int held_reads);
      localparam int FILLERS = 5;
      localparam int HOLD_CYCLES = 300;
      longint line;
      longint owners [$];
      longint line_writes;
      longint opened;
      int first_set;
      int distance;
      int index;
      int again;
      int reads;
      int writes;
      int line_write;
      int line_read;
      first_set = 6 * trial;
      distance = 1 + trial % 5;
      mc_read_latency = 20;

      // L alone first, so it takes way 0, then the other lines
      line = fresh_line(first_set);
      index = random_below(RNG_GEN, 32);
      void'(changing(line, index, ALLOW_MISS));
      wait_quiet();
      owners.push_back(fresh_line(first_set));
      for (int set = first_set + 1; set <= first_set + FILLERS; set++) begin
        owners.push_back(fresh_line(set));
        owners.push_back(fresh_line(set));
      end
      install_lines(owners);
      start_wait_writes();
      line_writes = written_count(line);

      // Write data held back while the misses are sent
      mc_wdata_ready_percent = 0;
      transfers.delete();
      record_transfers = 1;
      for (int set = first_set + 1; set <= first_set + FILLERS; set++) begin
        void'(changing(fresh_line(set), random_below(RNG_GEN, 32), ALLOW_MISS));
        idle(1);
      end
      void'(changing(fresh_line(first_set), random_below(RNG_GEN, 32), ALLOW_MISS));
      idle(distance - 1);
      again = changing(line, index, ALLOW_SERVED);
      wait_answered();
      wait_cycles(HOLD_CYCLES);
      opened = core_now;
      mc_wdata_ready_percent = 100;
      wait_quiet();
      start_wait_writes();
      wait_cycles(20);
      record_transfers = 0;

      // Requests while the data was held, and those of L
      reads = 0;
      writes = 0;
      line_write = -1;
      line_read = -1;
      foreach (transfers[i]) begin
        if (transfers[i].cycle < opened) begin
          if (transfers[i].write)
            writes++;
          else
            reads++;
        end
        if (transfers[i].line == line) begin
          if (transfers[i].write && line_write < 0)
            line_write = i;
          if (!transfers[i].write && line_read < 0)
            line_read = i;
        end
      end
      held_reads = reads;
      built = result_status[again] == ST_MISS;
      $display("victim read, trial %0d: request to L %0d behind the miss answered %s, %0d reads and %0d writes while the data was held, L written in cycle %0d and read in cycle %0d, data released in cycle %0d",
               trial, distance, status_text(result_status[again]), reads, writes, line_write < 0 ? -1 : transfers[line_write].cycle,
               line_read < 0 ? -1 : transfers[line_read].cycle, opened);

      if (writes == 0 || writes >= FILLERS + 1)
        fail($sformatf("victim read, trial %0d: %0d write requests while the data was held, expected 1 to %0d, so the writeback buffer was not filled", trial, writes, FILLERS));
      if (reads < writes)
        fail($sformatf("victim read, trial %0d: %0d reads sent while the data was held, though %0d victims had sent their writes", trial, reads, writes));
      if (built) begin
        if (line_write < 0 || transfers[line_write].cycle < opened)
          fail($sformatf("victim read, trial %0d: L %h was written %s, not after the data was released in cycle %0d, so its victim never waited", trial, line,
                         line_write < 0 ? "never" : $sformatf("in cycle %0d", transfers[line_write].cycle), opened));
        if (line_read < 0)
          fail($sformatf("victim read, trial %0d: L %h answered MISS and was never read", trial, line));
        else if (line_write < 0 || line_read < line_write)
          fail($sformatf("victim read, trial %0d: L %h read in cycle %0d, ahead of its write request", trial, line, transfers[line_read].cycle));
        if (written_count(line) - line_writes != 1)
          fail($sformatf("victim read, trial %0d: L %h written %0d times, expected once", trial, line, written_count(line) - line_writes));
      end

      // The entry must hold both updates
      void'(request(address_of(line, index), OP_RD, random_requester(), ALLOW_HIT));
      wait_quiet();
    endtask

    // TEST: DR-5, MISSES TO ONE SET, AND FULL BUFFERS
    task automatic test_set_conflict();
      int masks [3] = '{16'h0000, 16'h000F, 16'hFFF0};
      longint touched [$];
      longint hit_lines [$];
      int first_retry;
      int miss_count;
      int ids [$];
      watchdog_cycles = 80000;
      score_keep_results = 1;

      // Replacement order in full sets of dirty lines, set 53 under every mask
      check_replacement(16'h0000, '{53, 0, 38}, 12);
      check_replacement(16'h000F, '{53, 17}, 8);
      check_replacement(16'h00FF, '{53, 29}, 8);
      check_replacement(16'hF0F0, '{53, 46}, 8);
      check_replacement(16'h8421, '{53, 62}, 8);
      figure("victims_checked", real'(victims_checked));
      figure("walks_forced", real'(walk_forced));

      for (int m = 0; m < 3; m++) begin
        int eligible;
        int set;
        longint lines [$];
        int writes_before;
        int fills_before;
        int writes_after;
        int fills_after;
        set_waydis(masks[m]);
        eligible = 16 - $countones(masks[m]);
        set = 5 + m;
        mc_read_latency = 20;
        writes_before = writes_in_set(set);
        fills_before = fills_in_set[set];
        for (int i = 0; i < eligible; i++)
          lines.push_back(fresh_line(set));
        install_lines(lines);
        foreach (lines[i])
          touched.push_back(lines[i]);

        // Two misses, then five, each group inside one fill latency
        mc_read_latency = 60;
        for (int group = 0; group < 2; group++) begin
          int count;
          count = group == 0 ? 2 : 5;
          for (int i = 0; i < count; i++) begin
            longint line;
            line = fresh_line(set);
            touched.push_back(line);
            void'(changing(line, random_below(RNG_GEN, 32), i < eligible ? ALLOW_MISS : ALLOW_RETRY));
            idle(group == 0 ? 5 : 0);
          end
          wait_quiet();
        end

        // Every line of the set again: answers and notices against the directory
        foreach (touched[i])
          if (set_of_line(touched[i]) == set) begin
            void'(changing(touched[i], random_below(RNG_GEN, 32), ALLOW_SERVED | ALLOW_RETRY));
            idle(4);
          end
        wait_quiet();

        // Every line filled here is dirty, and the set holds at most its enabled ways,
        // so all other fills must have pushed a victim out to memory.
        writes_after = writes_in_set(set);
        fills_after = fills_in_set[set];
        if ((fills_after - fills_before) - (writes_after - writes_before) > eligible)
          fail($sformatf("set %0d under WAYDIS %h: %0d fills and %0d writebacks leave more than %0d lines held",
                         set, masks[m], fills_after - fills_before, writes_after - writes_before, eligible));
      end

      // After the flush every line misses and is read back from memory
      set_waydis(16'h0000);
      foreach (touched[i]) begin
        void'(any_request(touched[i], random_below(RNG_GEN, 32), ALLOW_MISS | ALLOW_RETRY));
        idle(4);
      end
      wait_quiet();

      // Miss buffer full: reads held back, 32 misses to different sets
      for (int i = 0; i < 8; i++)
        hit_lines.push_back(fresh_line(40 + i));
      install_lines(hit_lines);
      mc_hold_reads = 1;
      ids.delete();
      for (int i = 0; i < 32; i++)
        ids.push_back(changing(fresh_line(i), random_below(RNG_GEN, 32), ALLOW_MISS | ALLOW_RETRY));
      foreach (hit_lines[i])
        void'(any_request(hit_lines[i], random_below(RNG_GEN, 32), ALLOW_HIT));
      wait_answered();
      miss_count = 0;
      first_retry = -1;
      foreach (ids[i]) begin
        if (result_status[ids[i]] == ST_MISS) begin
          miss_count++;
          if (first_retry >= 0)
            fail($sformatf("miss %0d answered MISS after miss %0d found the miss buffer full", i, first_retry));
        end
        else if (first_retry < 0)
          first_retry = i;
      end
      if (miss_count < 8 || miss_count > 24)
        fail($sformatf("%0d misses taken before RETRY, outside the legal miss-buffer sizes 8 to 24", miss_count));
      figure("mb_entries_seen", real'(miss_count));

      // A merge still fits while the miss buffer is full
      if (misses.size() > 0) begin
        void'(changing(misses[0].line, random_below(RNG_GEN, 32), ALLOW_MISS));
        wait_answered();
      end
      mc_hold_reads = 0;
      wait_quiet();

      // Pending-update list full: the fifth request to the line is refused
      mc_hold_reads = 1;
      begin
        longint line;
        line = fresh_line(50);
        for (int i = 0; i < 6; i++)
          void'(changing(line, random_below(RNG_GEN, 32), i < 4 ? ALLOW_MISS : ALLOW_RETRY));
        wait_answered();
      end
      mc_hold_reads = 0;
      wait_quiet();

      // No eligible way: four ways enabled and held by open misses
      set_waydis(16'hFFF0);
      mc_hold_reads = 1;
      for (int i = 0; i < 6; i++)
        void'(changing(fresh_line(51), random_below(RNG_GEN, 32), i < 4 ? ALLOW_MISS : ALLOW_RETRY));
      wait_answered();
      mc_hold_reads = 0;
      wait_quiet();

      // Writeback buffer full: with one way per set and the write data held back,
      // six misses push out six dirty victims and must all be answered MISS.
      set_waydis(16'hFFFE);
      begin
        longint owners [$];
        for (int i = 0; i < 6; i++)
          owners.push_back(fresh_line(52 + i));
        install_lines(owners);
        mc_wdata_ready_percent = 0;
        for (int i = 0; i < 6; i++) begin
          void'(changing(fresh_line(52 + i), random_below(RNG_GEN, 32), ALLOW_MISS));
          idle(1);
        end
        wait_answered();
        wait_cycles(200);
        mc_wdata_ready_percent = 100;
        wait_quiet();
        foreach (owners[i]) begin
          for (int t = 0; t < 1000 && !writes_of_line.exists(owners[i]); t++)
            @(core_tick);
          if (!writes_of_line.exists(owners[i]))
            fail($sformatf("victim %h was never written back", owners[i]));
        end
      end

      // Request order, three rounds over eight sets
      begin
        longint owners [$];
        longint newcomers [$];
        int burst;
        int smallest;
        for (int i = 0; i < 8; i++)
          owners.push_back(fresh_line(8 + i));
        install_lines(owners);
        smallest = 16;
        for (int round = 0; round < 3; round++) begin
          request_order_round(owners, newcomers, burst);
          owners = newcomers;
          if (burst < smallest)
            smallest = burst;
        end
        figure("order_burst", real'(smallest));
      end
      queue_of_eight();
      set_waydis(16'h0000);

      // Write queue: updating hits to one word in every cycle may fill it
      begin
        longint line;
        int retries;
        line = fresh_line(60);
        install_lines('{line});
        ids.delete();
        for (int i = 0; i < 48; i++)
          ids.push_back(changing(line, 8 + random_below(RNG_GEN, 8), ALLOW_HIT | ALLOW_RETRY));
        wait_quiet();
        retries = 0;
        foreach (ids[i])
          if (result_status[ids[i]] == ST_RETRY)
            retries++;
        figure("write_queue_retries", real'(retries));
      end
      score_keep_results = 0;
      end_with_flush();
    endtask

    // TEST: DR-8, DISABLE UNDER TRAFFIC
    // Seven runs in which the ENABLE 0 write meets the traffic pattern (a miss every
    // seventh cycle, hits in between, some to one hot word) at each of seven phases.
    task automatic test_disable();
      watchdog_cycles = 120000;
      mc_read_latency = 30;
      mc_req_ready_percent = 90;
      mix_setup(16, 16, 3);
      mix_pool_limit = 64;
      for (int offset = 0; offset < 7; offset++) begin
        longint anchor;
        enable_directory();
        install_lines(mix_pool);
        mix_hot_line = mix_pool[0];
        mix_hot_word = offset % 4;
        mix_hot_percent = 30;
        mix_miss_period = 7;
        mix_anchor = core_now;
        generator = GEN_MIX;
        wait_cycles(150 + offset);

        // The write is sent at the next ring edge: line the pattern up with it
        @(ring_fall);
        mix_anchor = core_now + offset;
        disable_directory();
        generator = GEN_NONE;
        wait_answered();
        if (misses.size() > 0)
          fail("MISS without a notice after the disable sequence");

        // Every tag was invalidated: the first request to each line misses
        enable_directory();
        foreach (mix_pool[i]) begin
          void'(any_request(mix_pool[i], random_below(RNG_GEN, 32), ALLOW_MISS | ALLOW_RETRY));
          idle(5);
        end
        wait_quiet();
        disable_directory();
      end
      mix_miss_period = 0;
      mix_hot_percent = 0;
    endtask

    // TEST: DR-9, CONFIGURATION OVER THE RING
    task automatic test_ring();
      logic [39:0] logged;           // address of the request whose error ERRLOG keeps
      logic [19:0] value;
      logic [31:0] result;
      int ids [$];
      int refused;
      watchdog_cycles = 100000;
      mc_read_latency = 80;
      ring_passing_percent = 30;
      enable_directory();
      mix_setup(0, 32, 2);
      mix_pool_limit = 96;
      install_lines(mix_pool);
      expect_register(REG_CTRL, ctrl_value(1), "CTRL enabled");
      expect_register(REG_WAYDIS, 20'(cfg_waydis), "WAYDIS enabled");
      expect_register(REG_ERRLOG, '0, "ERRLOG enabled");
      expect_register(REG_STATUS, 20'h00001, "STATUS enabled");

      // ENABLE 0, WAYDIS, STATUS and CTRL back to back under traffic, with slow writebacks
      generator = GEN_MIX;
      wait_cycles(300);
      mc_wdata_ready_percent = 20;
      enable_state = EN_CHANGING;
      enable_target = 0;
      enable_switched = 0;
      ids.delete();
      ids.push_back(queue_packet(make_packet(0, 1, REG_CTRL, 0, 0, ctrl_value(0))));
      ids.push_back(queue_packet(make_packet(0, 1, REG_WAYDIS, 0, 0, 20'h00F0F)));
      ids.push_back(queue_packet(make_packet(0, 0, REG_STATUS, 0, 0, 20'h0)));
      ids.push_back(queue_packet(make_packet(0, 0, REG_CTRL, 0, 0, 20'h0)));
      ids.push_back(queue_packet(make_packet(0, 0, REG_WAYDIS, 0, 0, 20'h0)));
      for (int i = 0; i < 5; i++) begin
        wait_result(ids[i], result);
        case (i)
          0, 1: if (!result[24]) fail($sformatf("back-to-back write %0d refused with an empty queue", i));
          2: if (!result[1]) fail($sformatf("STATUS %h right after the ENABLE 0 write, FLUSH_BUSY should be set", result[19:0]));
          3: if (!result[1]) fail($sformatf("CTRL %h right after the ENABLE 0 write, FLUSH_BUSY should be set", result[19:0]));
          default: if (result[19:0] != 20'(cfg_waydis)) fail($sformatf("WAYDIS %h changed on the ring side before the core took it", result[19:0]));
        endcase
      end
      wait_ring_cycles(40);
      enable_state = EN_OFF;
      flush_writes.delete();
      count_flush_writes = 1;
      poll_register(REG_STATUS, 20'h00007, 20'h00000, 4000, "disable under traffic", value);
      mc_wdata_ready_percent = 100;
      check_flush();
      generator = GEN_NONE;
      wait_answered();
      expect_register(REG_WAYDIS, 20'(cfg_waydis), "WAYDIS written during the disable sequence");
      expect_errlog(7, 15'd1, 0, 15'h7FFF, "WAYDIS refused during the disable sequence");
      clear_errlog();

      // Configuration while disabled and idle, and the refused values
      ring_write(REG_WAYDIS, 20'h00F0F);
      poll_register(REG_WAYDIS, 20'hFFFFF, 20'h00F0F, 20, "WAYDIS while idle", value);
      cfg_waydis = 16'h0F0F;
      ring_write(REG_WAYDIS, 20'h0FFFF);
      expect_errlog(7, 15'd1, 0, 15'h7FFF, "WAYDIS 0xFFFF");
      expect_register(REG_WAYDIS, 20'h00F0F, "WAYDIS after 0xFFFF");
      clear_errlog();
      for (int sockets = 0; sockets < 16; sockets += 9) begin
        logic [19:0] bad;
        bad = ctrl_value(0);
        bad[5:2] = 4'(sockets);
        ring_write(REG_CTRL, bad);
        expect_errlog(7, 15'd0, 0, 15'h7FFF, $sformatf("SOCKETS %0d", sockets));
        expect_register(REG_CTRL, ctrl_value(0), "CTRL after a refused SOCKETS");
        clear_errlog();
      end
      cfg_sockets = 6;
      cfg_clusters = 1;
      ring_write(REG_CTRL, ctrl_value(0));
      poll_register(REG_CTRL, 20'hFFFFF, ctrl_value(0), 20, "system size while idle", value);
      enable_directory();

      // Refused while enabled: the fields stay, ENABLE is applied
      ring_write(REG_WAYDIS, 20'h000FF);
      expect_errlog(7, 15'd1, 0, 15'h7FFF, "WAYDIS while enabled");
      expect_register(REG_WAYDIS, 20'h00F0F, "WAYDIS after a refused write");
      clear_errlog();
      begin
        logic [19:0] wide;
        wide = ctrl_value(1);
        wide[5:2] = 4'd8;
        wide[7:6] = 2'd3;
        ring_write(REG_CTRL, wide);
        expect_errlog(7, 15'd0, 0, 15'h7FFF, "SOCKETS while enabled");
        expect_register(REG_CTRL, ctrl_value(1), "CTRL after a refused size");
        clear_errlog();
      end
      logged = address_of(mix_pool[0], 0);
      for (int i = 0; i < 8; i++)
        void'(request(address_of(mix_pool[i], i), OP_RD, 6 + i % 4, requester_inside(6 + i % 4) ? ALLOW_SERVED | ALLOW_RETRY : ALLOW_ERROR));
      wait_quiet();
      expect_errlog(2, logged[14:0], 1, 15'h7FFF, "requesters outside six sockets and cluster 8");
      clear_errlog();

      // ENABLE 0 and ENABLE 1 back to back: the sequence runs and the core comes back on
      generator = GEN_MIX;
      wait_cycles(200);
      enable_state = EN_CHANGING;
      enable_target = -1;
      ids.delete();
      ids.push_back(queue_packet(make_packet(0, 1, REG_CTRL, 0, 0, ctrl_value(0))));
      ids.push_back(queue_packet(make_packet(0, 1, REG_CTRL, 0, 0, ctrl_value(1))));
      ids.push_back(queue_packet(make_packet(0, 0, REG_STATUS, 0, 0, 20'h0)));
      for (int i = 0; i < 3; i++) begin
        wait_result(ids[i], result);
        if (i < 2 && !result[24])
          fail("back-to-back ENABLE write refused with an empty queue");
        if (i == 2 && !result[1])
          fail($sformatf("STATUS %h after ENABLE 0 and 1, FLUSH_BUSY should be set", result[19:0]));
      end
      poll_register(REG_STATUS, 20'h00007, 20'h00001, 4000, "re-enable after the sequence", value);
      enable_state = EN_ON;

      // A STATUS write is ignored
      ring_write(REG_STATUS, 20'hFFFFF);
      wait_ring_cycles(20);
      expect_register(REG_STATUS, 20'h00001, "STATUS after a write of STATUS");
      expect_register(REG_CTRL, ctrl_value(1), "CTRL after a write of STATUS");
      expect_register(REG_ERRLOG, '0, "ERRLOG after a write of STATUS");

      // Writes back to back may find the queue full and are sent again
      refused = 0;
      ids.delete();
      for (int i = 0; i < 8; i++)
        ids.push_back(queue_packet(make_packet(0, 1, REG_ERRLOG, 0, 0, 20'h0)));
      for (int i = 0; i < 8; i++) begin
        wait_result(ids[i], result);
        if (!result[24]) begin
          refused++;
          ring_write(REG_ERRLOG, '0);
        end
      end
      figure("ring_writes_refused_back_to_back", real'(refused));
      generator = GEN_NONE;
      wait_quiet();
      ring_passing_percent = 0;
      set_system_size(8, 3);
      end_with_flush();
    endtask

    // TEST: ECC AND REQUEST ERRORS, DR-11
    task automatic test_ecc_fill();
      logic [19:0] value;
      longint pool [$];
      int ids [$];
      int misses_refused;
      int hits_refused;
      watchdog_cycles = 100000;
      score_keep_results = 1;
      mc_read_latency = 24;
      enable_directory();
      for (int i = 0; i < 16; i++)
        pool.push_back(fresh_line(48 + i));
      install_lines(pool);

      // Request errors: cause, INFO and OVERFLOW, the lowest cause winning
      begin
        int opcodes [7] = '{OP_RD, OP_RD, 6, 7, OP_RFO, 7, 7};
        int requesters [7] = '{1, 2, 3, 4, 12, 5, 13};
        int corrupts [7] = '{CORRUPT_PARITY, CORRUPT_RESERVED, CORRUPT_NONE, CORRUPT_NONE, CORRUPT_NONE, CORRUPT_PARITY, CORRUPT_NONE};
        int causes [7] = '{0, 0, 1, 1, 2, 0, 1};
        for (int i = 0; i < 7; i++) begin
          logic [39:0] address;
          address = address_of(fresh_line(i), random_below(RNG_GEN, 32));
          void'(request(address, opcodes[i], requesters[i], ALLOW_ERROR, corrupts[i]));
          void'(any_request(pool[i], random_below(RNG_GEN, 32), ALLOW_HIT));
          void'(request(address_of(fresh_line(i), 0), 6, 14, ALLOW_ERROR, CORRUPT_PARITY));
          wait_answered();
          expect_errlog(causes[i], address[14:0], 1, 15'h7FFF, $sformatf("request error %0d", i));
          clear_errlog();
        end
      end

      // System size: sockets 0 to 3 and cluster 9 only, then cluster 8 only
      set_system_size(4, 2);
      for (int requester = 0; requester < 10; requester++)
        void'(request(address_of(pool[requester], requester), OP_RD, requester, requester_inside(requester) ? ALLOW_HIT | ALLOW_MISS : ALLOW_ERROR));
      wait_quiet();
      expect_errlog(2, 15'(address_of(pool[4], 4)), 1, 15'h7FFF, "requesters outside four sockets");
      clear_errlog();
      set_system_size(8, 1);
      void'(request(address_of(pool[9], 9), OP_RD, 9, ALLOW_ERROR));
      void'(request(address_of(pool[8], 8), OP_RD, 8, ALLOW_HIT | ALLOW_MISS));
      wait_quiet();
      expect_errlog(2, 15'(address_of(pool[9], 9)), 0, 15'h7FFF, "cluster 9 absent");
      clear_errlog();
      set_system_size(8, 3);

      // Disabled: errors are answered but not logged
      disable_directory();
      void'(request(address_of(pool[0], 1), OP_RD, 1, ALLOW_ERROR, CORRUPT_PARITY));
      void'(request(address_of(pool[0], 2), 7, 1, ALLOW_ERROR));
      void'(request(address_of(pool[0], 3), OP_RD, 15, ALLOW_ERROR));
      wait_answered();
      wait_ring_cycles(20);
      expect_register(REG_ERRLOG, '0, "ERRLOG after errors while disabled");
      enable_directory();
      install_lines(pool);

      // Single-bit errors in fill data, one in every word and one in a check byte
      for (int word = 0; word < 5; word++) begin
        longint line;
        line = fresh_line(word);
        mc_inject_line = line;
        mc_inject_word = word % 4;
        mc_inject_bit = word == 4 ? 120 + random_below(RNG_GEN, 8) : random_below(RNG_GEN, 120);
        mc_inject_single = 1;
        void'(changing(line, random_below(RNG_GEN, 32), ALLOW_MISS));
        void'(changing(line, random_below(RNG_GEN, 32), ALLOW_MISS));
        wait_quiet();
        expect_errlog(5, 15'(line << 5), 0, 15'h7FE0, $sformatf("single error in word %0d of fill data", word % 4));
        clear_errlog();
        void'(any_request(line, random_below(RNG_GEN, 32), ALLOW_HIT));
        wait_quiet();
        if (reads_of_line[line] != 1)
          fail($sformatf("line %h with a corrected fill was read %0d times", line, reads_of_line[line]));
      end
      mc_inject_bit = -1;

      // Double-bit error: ERROR notices, nothing installed or written, fetched again later
      for (int word = 0; word < 4; word++) begin
        longint line;
        line = fresh_line(10 + word);
        mc_inject_line = line;
        mc_inject_word = word;
        mc_inject_double = 1;
        for (int i = 0; i < 3; i++)
          void'(changing(line, random_below(RNG_GEN, 32), ALLOW_MISS));
        wait_quiet();
        expect_errlog(6, 15'(line << 5), 0, 15'h7FE0, $sformatf("double error in word %0d of fill data", word));
        clear_errlog();
        if (writes_of_line.exists(line))
          fail($sformatf("line %h with an uncorrectable fill was written to memory", line));
        void'(changing(line, random_below(RNG_GEN, 32), ALLOW_MISS));
        wait_quiet();
        if (reads_of_line[line] != 2)
          fail($sformatf("line %h read %0d times, expected a second read after the failed fill", line, reads_of_line[line]));
      end
      mc_inject_line = -1;
      mc_inject_word = -1;

      // DR-11: eight fills back to back, each with a single-bit error, under hits every cycle
      mc_read_latency = 40;
      mc_inject_single = 8;
      ids.delete();
      for (int t = 0; t < 120; t++) begin
        if (t < 8)
          ids.push_back(changing(fresh_line(20 + t), random_below(RNG_GEN, 32), ALLOW_MISS | ALLOW_RETRY));
        else
          ids.push_back(changing(pool[random_below(RNG_GEN, pool.size())], random_below(RNG_GEN, 32), ALLOW_HIT | ALLOW_RETRY));
      end
      wait_quiet();

      // Refused misses and hits
      // Every line of this group sits in way 0, so all hits, drains and fill
      // words meet in macro 0 of their bank. A hit may be refused for a full
      // queue, but only with five other rows of the bank written by hits of the
      // group before it, as the queue was empty when the group began. It may
      // also be refused for a fill's claim, 14 slots or more after that fill's
      // words were ready, which is no earlier than its notice, and before the
      // next fill's notice, which follows the claimed fill's tag write.
      misses_refused = 0;
      hits_refused = 0;
      foreach (ids[i]) begin
        logic [39:0] address;
        longint slot;
        bit rows [longint];
        bit claim;
        if (result_status[ids[i]] != ST_RETRY)
          continue;
        if (i < 8) begin
          misses_refused++;
          continue;
        end
        hits_refused++;
        address = result_address[ids[i]];
        slot = result_cycle[ids[i]];
        rows.delete();
        foreach (result_status[id])
          if (id >= ids[0] && result_status[id] == ST_HIT && result_cycle[id] < slot
              && result_address[id][4:3] == address[4:3] && line_of(result_address[id]) != line_of(address))
            rows[line_of(result_address[id])] = 1;
        claim = 0;
        for (int k = 0; k < 8; k++)
          if (notice_cycle.exists(ids[k]) && notice_cycle[ids[k]] <= slot - FILL_REFUSED_SLOT + FILL_NOTICE
              && (k == 7 || !notice_cycle.exists(ids[k + 1]) || notice_cycle[ids[k + 1]] >= slot + 7))
            claim = 1;
        $display("DR-11: hit of cycle %0d to bank %0d refused, %0d other rows of the bank written ahead of it, claim window %0d",
                 slot, address[4:3], rows.num(), claim);
        if (rows.num() < 5 && !claim)
          fail($sformatf("request %0d of cycle %0d (%h), a hit, answered RETRY with only %0d other rows of bank %0d written ahead of it and no fill waiting long enough to claim the bank",
                         ids[i], slot, address, rows.num(), address[4:3]));
      end
      figure("dr11_misses_refused", real'(misses_refused));
      figure("dr11_hits_refused", real'(hits_refused));
      if (misses_refused > 0)
        fail($sformatf("%0d of the eight misses refused while their corrected fills came back to back", misses_refused));
      if (mc_inject_single != 0)
        fail("not every fill of the back-to-back group carried its error");
      expect_errlog(5, 15'h0, 1, 15'h0, "eight corrected fills");
      clear_errlog();
      score_keep_results = 0;
      end_with_flush();
    endtask

    // TEST: EACH RESET ALONE IN MID-TRAFFIC
    task automatic test_reset();
      logic [39:0] logged;           // address of the request whose error ERRLOG keeps
      logic [19:0] value;
      logic [31:0] result;
      int ids [$];
      int accepted;
      watchdog_cycles = 100000;
      mc_read_latency = 40;
      mc_req_ready_percent = 90;
      set_waydis(16'h8001);
      mix_setup(0, 32, 2);
      mix_pool_limit = 96;
      install_lines(mix_pool);

      // Core reset with misses open and a ring write queued during it
      logged = address_of(mix_pool[0], 3);
      void'(request(logged, OP_RD, 2, ALLOW_ERROR, CORRUPT_PARITY));
      wait_answered();
      expect_errlog(0, logged[14:0], 0, 15'h7FFF, "parity error before the core reset");
      generator = GEN_MIX;
      wait_cycles(400);
      enable_state = EN_CHANGING;
      enable_target = -1;
      set_core_reset(1'b0);
      cfg_waydis = 0;
      cfg_sockets = 8;
      cfg_clusters = 3;
      wait_cycles(4);
      ring_write(REG_CTRL, ctrl_value(1));
      wait_cycles(20);
      set_core_reset(1'b1);
      force_error_cycle = core_now + 2;
      enable_target = 1;
      enable_switched = 0;
      reset_tracking();
      poll_register(REG_STATUS, 20'h0000F, 20'h00001, 400, "enable queued during the core reset", value);
      enable_state = EN_ON;
      expect_register(REG_CTRL, ctrl_value(1), "CTRL after the core reset");
      expect_register(REG_WAYDIS, 20'h0, "WAYDIS after the core reset");
      expect_register(REG_ERRLOG, 20'h0, "ERRLOG after the core reset");
      wait_cycles(600);

      // Ring reset alone: traffic goes on, the ring side gets the core's state again
      generator = GEN_NONE;
      wait_quiet();
      logged = address_of(mix_pool[1], 5);
      void'(request(logged, 7, 2, ALLOW_ERROR));
      wait_answered();
      expect_errlog(1, logged[14:0], 0, 15'h7FFF, "illegal opcode before the ring reset");
      generator = GEN_MIX;
      wait_cycles(100);
      set_ring_reset(1'b0);
      wait_ring_cycles(3);
      void'(schedule_packet(ring_now + 1, make_packet(0, 0, REG_STATUS, 0, 0, 20'h0)));
      void'(schedule_packet(ring_now + 2, make_packet(0, 1, REG_WAYDIS, 0, 0, 20'h00003)));
      wait_ring_cycles(4);
      set_ring_reset(1'b1);
      void'(schedule_packet(ring_now, make_packet(0, 0, REG_CTRL, 0, 0, 20'h0)));
      void'(schedule_packet(ring_now + 1, make_packet(3, 0, REG_CTRL, 0, 0, 20'h0)));
      ids.delete();
      ids.push_back(schedule_packet(ring_now + 2, make_packet(0, 0, REG_STATUS, 0, 0, 20'h0)));
      wait_result(ids[0], result);
      if (!result[24])
        fail("ring read in the first cycle after the ring reset was not served");
      if (!result[3] && !result[0])
        fail($sformatf("STATUS %h in the first cycle after the ring reset: core state without ENABLED", result[19:0]));
      poll_register(REG_STATUS, 20'h0000F, 20'h00001, 64, "NO_CORE_STATE after the ring reset", value);
      expect_register(REG_CTRL, ctrl_value(1), "CTRL after the ring reset");
      expect_register(REG_WAYDIS, 20'(cfg_waydis), "WAYDIS after the ring reset");
      expect_errlog(1, logged[14:0], 0, 15'h7FFF, "ERRLOG kept by the core through the ring reset");
      clear_errlog();
      wait_cycles(300);

      // Core reset with the ring write queue full: writes queued during it wait for its end
      generator = GEN_NONE;
      wait_quiet();
      enable_state = EN_CHANGING;
      enable_target = -1;
      set_core_reset(1'b0);
      wait_ring_cycles(3);
      ids.delete();
      for (int i = 0; i < 8; i++)
        ids.push_back(queue_packet(make_packet(0, 1, REG_ERRLOG, 0, 0, 20'h0)));
      accepted = 0;
      for (int i = 0; i < 8; i++) begin
        wait_result(ids[i], result);
        if (result[24])
          accepted++;
      end
      figure("ring_writes_taken_during_core_reset", real'(accepted));
      if (accepted < 4 || accepted == 8)
        fail($sformatf("%0d of 8 writes taken while the core was in reset; the queue holds four", accepted));
      wait_ring_cycles(4);
      set_core_reset(1'b1);
      force_error_cycle = core_now + 2;
      idle(2);
      void'(request(address_of(mix_pool[2], 0), OP_RD, 1, ALLOW_ERROR));
      wait_answered();
      enable_state = EN_OFF;
      poll_register(REG_STATUS, 20'h0000F, 20'h00000, 400, "tag init after the second core reset", value);
      enable_directory();
      generator = GEN_MIX;
      wait_cycles(400);
      generator = GEN_NONE;
      wait_quiet();
      reset_with_memory_open();
      end_with_flush();
    endtask

    // Core reset alone while the controller holds write requests whose data beats
    // are held back and reads not yet returned. The controller drops them, so after
    // the reset every data beat must carry the line of its own request.
    task automatic reset_with_memory_open();
      longint owners [$];
      longint newcomers [$];
      longint others [$];
      longint start;
      longint checked_before;
      logic [19:0] value;
      int open_writes;
      int open_reads;
      set_waydis(16'hFFFE);
      mc_read_latency = 20;
      for (int i = 0; i < 4; i++) begin
        owners.push_back(fresh_line(40 + i));
        others.push_back(fresh_line(48 + i));
      end
      install_lines(owners);

      // Dirty victims whose beats can't move, reads that return late
      mc_wdata_ready_percent = 0;
      mc_read_latency = 400;
      for (int i = 0; i < 4; i++) begin
        void'(changing(fresh_line(40 + i), random_below(RNG_GEN, 32), ALLOW_MISS));
        void'(changing(others[i], random_below(RNG_GEN, 32), ALLOW_MISS));
      end
      wait_answered();
      start = core_now;
      while ((mc_writes_without_data < 2 || mc_reads_open < 4) && core_now - start < 300)
        @(core_tick);
      wait_cycles(20);
      open_writes = mc_writes_without_data;
      open_reads = mc_reads_open;
      figure("writes_open_at_reset", real'(open_writes));
      figure("reads_open_at_reset", real'(open_reads));
      if (open_writes < 2 || open_reads < 4)
        fail($sformatf("reset with memory open: %0d write requests without data and %0d reads open, expected at least 2 and 4", open_writes, open_reads));

      enable_state = EN_CHANGING;
      enable_target = -1;
      set_core_reset(1'b0);
      cfg_waydis = 0;
      cfg_sockets = 8;
      cfg_clusters = 3;
      wait_cycles(8);
      if (mc_writes_without_data != 0 || mc_reads_open != 0)
        fail($sformatf("reset with memory open: the controller model still holds %0d writes and %0d reads", mc_writes_without_data, mc_reads_open));
      mc_wdata_ready_percent = 100;
      set_core_reset(1'b1);
      enable_state = EN_OFF;
      wait_cycles(80);
      wait_ring_cycles(20);
      poll_register(REG_STATUS, 20'h0000F, 20'h00000, 200, "tag init after the reset with memory open", value);

      // The same lines again, victims written back with their own data
      mc_read_latency = 40;
      set_waydis(16'hFFFE);
      mc_check_write_data = 1;
      checked_before = mc_writes_checked;
      install_lines(owners);
      install_lines(others);
      for (int i = 0; i < 4; i++)
        newcomers.push_back(fresh_line(40 + i));
      install_lines(newcomers);
      for (int i = 0; i < 4; i++)
        newcomers[i] = fresh_line(48 + i);
      install_lines(newcomers);
      start = core_now;
      while (mc_writes_waiting > 0 && core_now - start < 400)
        @(core_tick);
      mc_check_write_data = 0;
      figure("writes_checked_after_reset", real'(mc_writes_checked - checked_before));
      if (mc_writes_checked - checked_before < 8)
        fail($sformatf("reset with memory open: %0d writes after the reset, expected 8", mc_writes_checked - checked_before));
    endtask

    // TEST: RANDOM TRAFFIC WITH BACKPRESSURE
    task automatic test_stress();
      watchdog_cycles = 150000;
      mc_read_latency = 10;
      mc_latency_spread = 60;
      mc_req_ready_percent = 70;
      mc_wdata_ready_percent = 60;
      mc_rdata_gap_percent = 30;
      mc_single_percent = 3;
      ring_passing_percent = 20;
      enable_directory();
      mix_setup(0, 8, 20);
      mix_pool_limit = 200;
      mix_fresh_percent = 3;
      mix_idle_percent = 10;
      mix_error_percent = 2;
      mix_hot_line = mix_pool[0];
      mix_hot_percent = 5;
      generator = GEN_MIX;
      wait_cycles(6000);
      generator = GEN_NONE;
      wait_quiet();
      set_waydis(16'h0F00 | 16'(random_below(RNG_GEN, 256)));
      set_system_size(6, 2);
      generator = GEN_MIX;
      wait_cycles(6000);
      end_with_flush();
    endtask

    // FILE READING
    function automatic string trimmed(string text);
      int last;
      last = text.len() - 1;
      while (last >= 0 && (text[last] == 8'h0A || text[last] == 8'h0D || text[last] == 8'h20 || text[last] == 8'h09))
        last--;
      return last < 0 ? "" : text.substr(0, last);
    endfunction

    function automatic bit is_comment(string text);
      return text.len() >= 2 && text.substr(0, 1) == "//";
    endfunction

    // Hex digits only, exactly digits of them, or 1 to 16 when digits is 0.
    function automatic bit is_hex(string text, int digits);
      if (digits > 0 ? text.len() != digits : (text.len() < 1 || text.len() > 16))
        return 0;
      for (int i = 0; i < text.len(); i++) begin
        byte character;
        character = text[i];
        if (!((character >= 8'h30 && character <= 8'h39) || (character >= 8'h61 && character <= 8'h66) || (character >= 8'h41 && character <= 8'h46)))
          return 0;
      end
      return 1;
    endfunction

    function automatic bit read_vectors(string path);
      int file;
      int number;
      int count;
      int errors_before;
      string text;
      errors_before = error_count;
      vectors.delete();
      file = $fopen(path, "r");
      if (file == 0) begin
        fail($sformatf("%s can't be opened", path));
        return 0;
      end
      count = -1;
      number = 0;
      while ($fgets(text, file) > 0) begin
        logic [83:0] value;
        vector_t vector;
        int sockets;
        logic [1:0] clusters;
        int requests;
        number++;
        text = trimmed(text);
        if (text.len() == 0)
          continue;
        if (is_comment(text)) begin
          if ($sscanf(text, "// SOCKETS=%d CLUSTERS=%b requests=%d", sockets, clusters, requests) == 3) begin
            vector_sockets = sockets;
            vector_clusters = int'(clusters);
            count = requests;
          end
          continue;
        end
        if (!is_hex(text, 21)) begin
          fail($sformatf("%s line %0d is not a vector: %s", path, number, text));
          continue;
        end
        void'($sscanf(text, "%h", value));
        if (value[83:81] != 0 || value[1:0] > 1 || (value[0] && value[16:2] != 0)) begin
          fail($sformatf("%s line %0d has unused bits set or an entry with its ERROR class: %s", path, number, text));
          continue;
        end
        vector.word = value[80:17];
        vector.entry = value[16:2];
        vector.error = value[0];
        vectors.push_back(vector);
      end
      $fclose(file);
      if (count < 0)
        fail($sformatf("%s has no SOCKETS, CLUSTERS and requests line", path));
      else if (count != vectors.size())
        fail($sformatf("%s holds %0d vectors, its header says %0d", path, vectors.size(), count));
      if (vector_sockets < 1 || vector_sockets > 8)
        fail($sformatf("%s asks for %0d sockets", path, vector_sockets));
      return error_count == errors_before;
    endfunction

    function automatic bit read_memory_image(string path);
      int file;
      int number;
      int errors_before;
      longint address;
      string text;
      errors_before = error_count;
      vector_start.delete();
      vector_final.delete();
      file = $fopen(path, "r");
      if (file == 0) begin
        fail($sformatf("%s can't be opened", path));
        return 0;
      end
      address = -1;
      number = 0;
      while ($fgets(text, file) > 0) begin
        logic [511:0] value;
        number++;
        text = trimmed(text);
        if (text.len() == 0 || is_comment(text))
          continue;
        if (text.substr(0, 0) == "@" && is_hex(text.substr(1, text.len() - 1), 0)) begin
          void'($sscanf(text.substr(1, text.len() - 1), "%h", address));
          continue;
        end
        if (!is_hex(text, 128) || address < 0 || address >= 2 * FINAL_OFFSET) begin
          fail($sformatf("%s line %0d is neither an address nor a line of the image: %s", path, number, text));
          continue;
        end
        void'($sscanf(text, "%h", value));
        if (vector_start.exists(address) || vector_final.exists(address - FINAL_OFFSET))
          fail($sformatf("%s line %0d gives index %h a second time", path, number, address));
        if (address < FINAL_OFFSET)
          vector_start[address] = value;
        else
          vector_final[address - FINAL_OFFSET] = value;
        address++;
      end
      $fclose(file);
      if (vector_start.size() == 0 || vector_final.size() == 0)
        fail($sformatf("%s lacks the starting or the final image", path));
      return error_count == errors_before;
    endfunction

    // Installs the clean lines of the starting image with requests that leave their
    // entries as they are, so the model's expectations still hold. The vectors start
    // with a burst of first fetches that would otherwise find a line's pending-update
    // list full. A set with more lines than ways is left cold, so that it still evicts.
    task automatic warm_vector_lines();
      int lines_in_set [64];
      int warmed;
      for (int set = 0; set < 64; set++)
        lines_in_set[set] = 0;
      foreach (vector_start[line])
        lines_in_set[set_of_line(line)]++;
      warmed = 0;
      foreach (vector_start[line]) begin
        logic [479:0] entries;
        bit found;
        if (faulty_lines.exists(line) || lines_in_set[set_of_line(line)] > 16)
          continue;
        entries = directory_line(line);
        found = 0;
        for (int index = 0; index < 32 && !found; index++)
          for (int requester = 0; requester < 10 && !found; requester++)
            if (requester_inside(requester) && update_entry(entry_of(entries, index), OP_EVICT, requester) == entry_of(entries, index)) begin
              while (plan.size() + slots.size() + misses.size() >= 6)
                @(core_tick);
              void'(request(address_of(line, index), OP_EVICT, requester, ALLOW_MISS));
              @(core_tick);
              found = 1;
              warmed++;
            end
      end
      wait_quiet();
      $display("vectors: %0d lines installed before the first vector", warmed);
    endtask

    // TEST: THE REFERENCE MODEL'S VECTORS
    // One request a cycle in file order, each judged by the scoreboard and against
    // the model's entry and class, then the flushed memory against the model's image.
    task automatic test_vectors();
      int ids [$];
      int causes [$];
      int first_error;
      int first_faulty;
      int logged_errors;
      int mismatches;
      watchdog_cycles = 20000;
      score_keep_results = 1;
      if (!read_vectors(VECTOR_FILE) || !read_memory_image(MEMORY_FILE))
        return;

      // Unlisted lines are zero. The simulator's ?: would read both sides, which
      // adds every key to an associative array, so the lookups are if and else.
      for (longint line = 0; line < FINAL_OFFSET; line++) begin
        if (vector_start.exists(line))
          mem_image[line] = vector_start[line];
        else
          mem_image[line] = '0;
        if (!line_checks_ok(mem_image[line]))
          faulty_lines[line] = 1;
      end
      $display("vectors: %0d requests, %0d lines in the image, %0d of them with ECC errors",
               vectors.size(), vector_start.size(), faulty_lines.size());
      mc_read_latency = 80;
      set_system_size(vector_sockets, vector_clusters);
      warm_vector_lines();

      // Expected outcome, from the vector's class and the request itself
      first_error = -1;
      first_faulty = -1;
      logged_errors = 0;
      foreach (vectors[i]) begin
        plan_t item;
        int cause;
        int allow;
        longint line;
        cause = request_error_cause(vectors[i].word);
        line = line_of(request_address(vectors[i].word));
        if (line < 0 || line >= FINAL_OFFSET)
          fail($sformatf("vector %0d addresses line %h, outside the image", i, line));
        if (cause >= 0) begin
          logged_errors++;
          if (first_error < 0)
            first_error = i;
        end
        else if (faulty_lines.exists(line) && first_faulty < 0) begin
          logged_errors++;
          first_faulty = i;
        end
        if (!vectors[i].error) begin
          allow = ALLOW_HIT | ALLOW_MISS;
          if (cause >= 0)
            fail($sformatf("vector %0d (%h) is a normal request for the model, with error cause %0d for the bench", i, vectors[i].word, cause));
        end
        else if (cause >= 0)
          allow = ALLOW_ERROR;
        else begin
          allow = ALLOW_MISS;
          if (!line_uncorrectable(memory_line(line)))
            fail($sformatf("vector %0d (%h) is ERROR for the model, but neither the request nor its line is faulty", i, vectors[i].word));
        end
        causes.push_back(cause);
        item = make_plan(request_address(vectors[i].word), request_opcode(vectors[i].word), request_requester(vectors[i].word), allow, CORRUPT_NONE);
        item.raw = 1;
        item.word = vectors[i].word;
        plan.push_back(item);
        ids.push_back(item.id);
      end
      wait_quiet();

      // Each outcome against the vector
      mismatches = 0;
      foreach (ids[i]) begin
        int status;
        string problem;
        logic [14:0] expected;
        expected = vectors[i].entry;
        status = result_status.exists(ids[i]) ? result_status[ids[i]] : -1;
        problem = "";
        if (status < 0)
          problem = "no response";
        else if (!vectors[i].error) begin
          if (status == ST_HIT && result_entry[ids[i]] != expected)
            problem = $sformatf("HIT entry %h, model %h", result_entry[ids[i]], expected);
          else if (status == ST_MISS && !notice_status.exists(ids[i]))
            problem = "MISS without a notice";
          else if (status == ST_MISS && (notice_status[ids[i]] != 0 || notice_entry[ids[i]] != expected))
            problem = $sformatf("notice status %0d entry %h, model FILLED %h", notice_status[ids[i]], notice_entry[ids[i]], expected);
          else if (status != ST_HIT && status != ST_MISS)
            problem = $sformatf("status %0d, model HIT or MISS with entry %h", status, expected);
        end
        else if (causes[i] >= 0) begin
          if (status != ST_ERROR)
            problem = $sformatf("status %0d, model ERROR", status);
        end
        else if (status != ST_MISS || !notice_status.exists(ids[i]) || notice_status[ids[i]] != ST_ERROR || notice_entry[ids[i]] != 0)
          problem = $sformatf("status %0d, model MISS and an ERROR notice with entry 0", status);
        if (problem != "") begin
          mismatches++;
          fail($sformatf("vector %0d (%h): %s", i, vectors[i].word, problem));
        end
      end
      figure("vector_mismatches", real'(mismatches));

      // ERRLOG keeps the first request error, which comes well before any fill error
      if (first_error >= 0 && (first_faulty < 0 || first_error < first_faulty))
        expect_errlog(causes[first_error], vectors[first_error].word[14:0], logged_errors > 1, 15'h7FFF, "ERRLOG after the vectors");
      else
        fail("the first error of the vectors is not a request error, so ERRLOG can't be predicted");

      // Flushed memory against the model's image. A line with an uncorrectable
      // word is never installed and must be unchanged bit for bit.
      disable_directory();
      mismatches = 0;
      foreach (mem_image[line])
        if (line < 0 || line >= FINAL_OFFSET) begin
          mismatches++;
          fail($sformatf("line %h written, outside the vectors' image", line));
        end
      for (longint line = 0; line < FINAL_OFFSET; line++) begin
        logic [511:0] expected;
        bit differs;
        if (vector_final.exists(line))
          expected = vector_final[line];
        else
          expected = '0;
        if (line_uncorrectable(expected))
          differs = mem_image[line] !== expected;
        else
          differs = corrected_entries(mem_image[line]) != corrected_entries(expected);
        if (differs) begin
          mismatches++;
          if (mismatches <= 8)
            $display("  index %h: memory %h, model %h", line, mem_image[line], expected);
        end
      end
      if (mismatches > 0)
        fail($sformatf("memory differs from the model's final image in %0d lines", mismatches));
      else
        $display("memory equals the model's final image in all %0d lines", FINAL_OFFSET);
      score_keep_results = 0;
    endtask

    // TEST: COUNTEREXAMPLES OF THE PROTOCOL MODELS
    function automatic int opcode_of(string name);
      case (name)
        "RD":    return OP_RD;
        "RFO":   return OP_RFO;
        "INV":   return OP_INV;
        "WC":    return OP_WC;
        "WB":    return OP_WB;
        "EVICT": return OP_EVICT;
        default: return -1;
      endcase
    endfunction

    // Lines are "cycle opcode requester 0xADDRESS tag". The tag column is not used,
    // since the bench takes tags from its free list.
    function automatic bit read_counterexample(string path);
      int file;
      int number;
      int setups;
      int errors_before;
      longint previous;
      string text;
      errors_before = error_count;
      steps.delete();
      file = $fopen(path, "r");
      if (file == 0) begin
        fail($sformatf("%s can't be opened", path));
        return 0;
      end
      setups = 0;
      previous = -1;
      number = 0;
      while ($fgets(text, file) > 0) begin
        step_t step;
        string name;
        string address;
        longint cycle;
        int requester;
        int tag;
        int waydis;
        int latency;
        int depth;
        number++;
        text = trimmed(text);
        if (text.len() == 0)
          continue;
        if (is_comment(text)) begin
          if ($sscanf(text, "// setup waydis=%h latency=%d queue=%d", waydis, latency, depth) == 3) begin
            if (waydis < 0 || waydis > 16'hFFFE || latency < 1 || latency > 1000 || depth < 0 || depth > 16)
              fail($sformatf("%s line %0d: setup out of range", path, number));
            cex_waydis = waydis;
            cex_latency = latency;
            cex_queue = depth;
            setups++;
          end
          continue;
        end
        if ($sscanf(text, "%d %s %d %s %d", cycle, name, requester, address, tag) != 5
            || opcode_of(name) < 0 || requester < 0 || requester > 15 || tag < 0 || tag > 127
            || address.len() < 3 || address.substr(0, 1) != "0x" || !is_hex(address.substr(2, address.len() - 1), 0)
            || address.len() > 12) begin
          fail($sformatf("%s line %0d is not a request: %s", path, number, text));
          continue;
        end
        if (cycle <= previous) begin
          fail($sformatf("%s line %0d: cycle %0d does not follow cycle %0d", path, number, cycle, previous));
          continue;
        end
        void'($sscanf(address.substr(2, address.len() - 1), "%h", step.address));
        step.cycle = cycle;
        step.opcode = opcode_of(name);
        step.requester = requester;
        steps.push_back(step);
        previous = cycle;
      end
      $fclose(file);
      if (setups != 1)
        fail($sformatf("%s has %0d setup lines, expected one", path, setups));
      if (steps.size() == 0)
        fail($sformatf("%s holds no request", path));
      return error_count == errors_before;
    endfunction

    // Waits until every request is answered and noticed. Open misses with no notice
    // and no memory transfer for DEADLOCK_CYCLES count as a deadlock.
    task automatic wait_settled(output bit stuck);
      longint last_change;
      longint seen;
      longint progress;
      stuck = 0;
      seen = -1;
      last_change = core_now;
      while (plan.size() > 0 || slots.size() > 0 || misses.size() > 0 || !home_agent_idle()) begin
        @(core_tick);
        progress = count_notices + mc_reads + mc_writes + mc_returns + mc_beats + ha_resent;
        if (progress != seen || misses.size() == 0) begin
          seen = progress;
          last_change = core_now;
        end
        else if (core_now - last_change >= DEADLOCK_CYCLES) begin
          string head;
          if (mc_queue_used == 0)
            head = "empty";
          else if (mc_queue_head_read)
            head = "read first";
          else
            head = "write first";
          fail($sformatf("deadlock: %0d MISS responses without a notice, no notice and no memory transfer for %0d cycles, memory queue %0d deep (%s), returns stalled for %0d cycles so far",
                         misses.size(), DEADLOCK_CYCLES, mc_queue_used, head, mc_stalled_returns));
          foreach (misses[i])
            if (i < 8)
              $display("  open MISS: request %0d line %h entry %0d, answered in cycle %0d", misses[i].id, misses[i].line, misses[i].index, misses[i].response_cycle);
          stuck = 1;
          return;
        end
      end
    endtask

    // Core reset between counterexamples, back to the reset configuration.
    task automatic restart();
      logic [19:0] value;
      generator = GEN_NONE;
      wait_answered();
      set_core_reset(1'b0);
      enable_state = EN_OFF;
      wait_ring_cycles(2);
      set_core_reset(1'b1);
      cfg_sockets = 8;
      cfg_clusters = 3;
      cfg_waydis = 0;
      mc_queue_depth = 0;

      // The ring side may show the state from before the reset until tag init has
      // ended and the core has sent its state again, so wait for both first.
      wait_cycles(80);
      wait_ring_cycles(20);
      poll_register(REG_STATUS, 20'h0000F, 20'h00000, 200, "tag init after the core reset", value);
      expect_register(REG_CTRL, ctrl_value(0), "CTRL after the core reset");
      expect_register(REG_WAYDIS, 20'h0, "WAYDIS after the core reset");
    endtask

    // Requests answered RETRY are sent again by the bench's home agent rule.
    task automatic replay(string path);
      int ids [$];
      longint previous;
      longint start;
      longint stalls_before;
      longint queue_full_before;
      longint resent_before;
      bit stuck;
      int statuses [4];
      if (!read_counterexample(path))
        return;
      mc_read_latency = cex_latency;
      mc_queue_depth = cex_queue;
      stalls_before = mc_stalled_returns;
      queue_full_before = mc_queue_full_cycles;
      if (cex_waydis != 0)
        set_waydis(cex_waydis);
      else
        enable_directory();

      start = core_now;
      previous = -1;
      foreach (steps[i]) begin
        idle(int'(steps[i].cycle - previous - 1));
        ids.push_back(request(address_of(line_of(steps[i].address), int'(steps[i].address[4:0])), steps[i].opcode, steps[i].requester, ALLOW_SERVED | ALLOW_RETRY));
        previous = steps[i].cycle;
      end
      resent_before = ha_resent;
      wait_settled(stuck);
      cex_resent += ha_resent - resent_before;

      for (int k = 0; k < 4; k++)
        statuses[k] = 0;
      foreach (ids[i])
        if (result_status.exists(ids[i]))
          statuses[result_status[ids[i]]]++;
      $display("%s: %0d requests, first answers HIT %0d MISS %0d RETRY %0d ERROR %0d, %0d core cycles, returns stalled %0d cycles, memory queue full %0d cycles",
               path, steps.size(), statuses[ST_HIT], statuses[ST_MISS], statuses[ST_RETRY], statuses[ST_ERROR],
               core_now - start, mc_stalled_returns - stalls_before, mc_queue_full_cycles - queue_full_before);
      if (!stuck)
        disable_directory();
    endtask

    task automatic test_cex();
      watchdog_cycles = 80000;
      score_keep_results = 1;
      // A foreach over the names, or a ref argument to replay, made the built
      // simulator free memory twice, so each name is copied into a variable.
      for (int i = 0; i < $size(COUNTEREXAMPLES); i++) begin
        string path;
        path = COUNTEREXAMPLES[i];
        if (i > 0)
          restart();
        replay(path);
      end
      figure("cex_resent", real'(cex_resent));
      score_keep_results = 0;
    endtask

    // Bench settings back to their starting values, for the next test of a run.
    function automatic void restore_settings();
      mc_read_latency = 80;
      mc_latency_spread = 0;
      mc_req_ready_percent = 100;
      mc_wdata_ready_percent = 100;
      mc_rdata_gap_percent = 0;
      mc_hold_reads = 0;
      mc_inject_single = 0;
      mc_inject_double = 0;
      mc_single_percent = 0;
      mc_inject_line = -1;
      mc_inject_word = -1;
      mc_inject_bit = -1;
      mc_release_reads = 0;
      mc_check_write_data = 0;
      ring_passing_percent = 0;
      mix_pool_limit = 256;
      mix_fresh_percent = 5;
      mix_idle_percent = 10;
      mix_error_percent = 0;
      mix_hot_percent = 0;
      mix_miss_period = 0;
      mix_hot_line = -1;
      mix_hot_word = 0;
      score_keep_results = 0;
      score_track_events = 0;
      tracking = 0;
      track_writes = 0;
      ha_resend_hold = 0;
      force_error_cycle = -1;
      record_transfers = 0;
    endfunction

    // A core reset between two tests of one run. The memory goes back to its
    // starting content, because the slice holds no line after the reset.
    task automatic next_test();
      generator = GEN_NONE;
      wait_quiet();
      restore_settings();
      restart();
      mem_image.delete();
      faulty_lines.delete();
      reset_tracking();
    endtask

    task automatic run_test(string name);
      case (name)
        "workload":     test_workload();
        "word_forward": test_word_forward();
        "victim": begin
          test_victim();
          test_victim_read();
        end
        "fill_race":    test_fill_race();
        "fill_updates": test_fill_updates();
        "set_conflict": test_set_conflict();
        "victim_read":  test_victim_read();
        "disable":      test_disable();
        "ring_reset": begin
          test_ring();
          test_reset();
        end
        "ecc_fill":     test_ecc_fill();
        "stress":       test_stress();
        "vectors":      test_vectors();
        "cex":          test_cex();
        "fill_bound":   test_fill_bound();
        "victim_bound": test_victim_bound();
        default:        fail($sformatf("unknown test %s", name));
      endcase
    endtask

    // A run is one test, or several joined by "+" that follow each other
    // after a core reset.
    task automatic run(string name);
      string names [$];
      int start;
      test_name = name;
      start = 0;
      for (int i = 0; i <= name.len(); i++) begin
        if (i == name.len() || name.getc(i) == "+") begin
          names.push_back(name.substr(start, i - 1));
          start = i + 1;
        end
      end
      start_run();
      for (int i = 0; i < names.size(); i++) begin
        string part;
        part = names[i];
        if (i > 0)
          next_test();
        if (names.size() > 1)
          $display("test %s from core cycle %0d", part, core_now);
        run_test(part);
      end
      finish_run();
    endtask

  endclass

endpackage
