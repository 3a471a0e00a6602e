package ds_bench_pkg;
  import ds_tb_pkg::*;

  // RUN CONTROL
  localparam int RING_PERIOD_PS = 10000;
  int core_period_ps = 1111;       // set by the top from +period_ns
  longint watchdog_cycles = 200000;
  string test_name = "workload";

  // REQUEST PLAN
  localparam int GEN_NONE = 0;
  localparam int GEN_WARM = 1;
  localparam int GEN_WORK = 2;
  localparam int GEN_MIX = 3;

  localparam int CORRUPT_NONE = 0;
  localparam int CORRUPT_PARITY = 1;
  localparam int CORRUPT_RESERVED = 2;

  typedef struct {
    bit valid;
    logic [39:0] address;
    int opcode;
    int requester;
    int allow;
    int corrupt;
    int id;
    bit measured;
    int intent;
    bit raw;                       // send word as it is, with the bench's tag
    logic [63:0] word;
  } plan_t;

  plan_t plan [$];
  logic [14:0] planned_entry [longint];   // entry after the planned requests, by line * 32 + index
  int generator = GEN_NONE;
  longint force_error_cycle = -1;         // the request of this cycle must be answered ERROR
  longint next_fresh_tag = 29'h100;

  // HOME AGENT RESENDS
  plan_t resend_queue [$];                // refused requests released for sending, in order
  plan_t ha_deferred [longint][$];        // new requests to an entry that waits for its resends
  int ha_queued [longint];                // requests of the entry in resend_queue

  // LINES HELD BY THE CACHE
  // The workload sends its hits to lines it believes held. A line joins the record
  // 16 cycles after its last notice and leaves when it is written back. An allocation
  // makes its set uncertain until a write of the set shows the victim, or until the
  // set has been calm for a while (the victim was clean or an empty way).
  typedef struct {
    longint line;
    longint due;
  } arrival_t;

  longint held [64][$];
  int victims_open [64];
  int fills_open [64];
  longint set_calm_since [64];
  arrival_t arrivals [$];
  bit announced [longint];         // misses counted in their set from the cycle they are sent
  bit tracking = 0;

  // WARM-UP
  int warm_target = 16;            // lines wanted in every set
  int warm_outstanding = 7;        // open misses allowed, below the smallest miss buffer
  int warm_sent = 0;
  int warm_limit = 2600;
  int warm_set = 0;
  bit warm_done = 0;

  // SUSTAINED WORKLOAD
  int work_total = 10000;
  int work_misses = 1000;
  int work_sent = 0;
  int work_misses_sent = 0;
  int sequential_percent = 25;
  longint last_hit_line = -1;
  int last_hit_index = 0;
  longint hits_to_uncertain = 0;

  // RANDOM MIX
  longint mix_pool [$];
  int mix_pool_limit = 256;
  int mix_fresh_percent = 5;
  int mix_idle_percent = 10;
  int mix_error_percent = 0;
  int mix_hot_percent = 0;
  int mix_miss_period = 0;         // when set, a fresh miss every this many cycles
  longint mix_anchor = 0;
  longint mix_hot_line = -1;
  int mix_hot_word = 0;
  int mix_sets [$];

  // LIBRARY
  // Static methods, which the simulator compiles once instead of inlining at every call.
  class ds_traffic;

    static function automatic logic [39:0] address_of(longint line, int index);
      return {35'(line), 5'(index)};
    endfunction

    static function automatic longint fresh_line(int set);
      next_fresh_tag++;
      return next_fresh_tag * 64 + longint'(set);
    endfunction

    static function automatic logic [14:0] expected_entry(longint line, int index);
      if (planned_entry.exists(line * 32 + index))
        return planned_entry[line * 32 + index];
      return predicted_entry(line, index);
    endfunction

    // A do-while here came out of Verilator's life pass returning 0, so the draw
    // is made once ahead of the loop.
    static function automatic int random_requester();
      int requester;
      requester = random_below(RNG_GEN, 10);
      while (!requester_inside(requester))
        requester = random_below(RNG_GEN, 10);
      return requester;
    endfunction

    // A request that changes its entry, so that its line turns dirty.
    static function automatic void changing_request(longint line, int index, output int opcode, output int requester);
      logic [14:0] entry;
      entry = expected_entry(line, index);
      for (int attempt = 0; attempt < 24; attempt++) begin
        opcode = random_below(RNG_GEN, 6);
        requester = random_requester();
        if (update_entry(entry, opcode, requester) != entry)
          return;
      end
      opcode = OP_RFO;
      requester = 0;
      if (entry[4] && entry[3:0] == 4'd0)
        requester = cfg_sockets > 1 ? 1 : 8;
    endfunction

    static function automatic plan_t make_plan(logic [39:0] address, int opcode, int requester, int allow, int corrupt);
      plan_t item;
      item.valid = 1;
      item.address = address;
      item.opcode = opcode;
      item.requester = requester;
      item.allow = allow;
      item.corrupt = corrupt;
      item.id = request_id;
      item.measured = 0;
      item.intent = INTENT_OTHER;
      item.raw = 0;
      item.word = '0;
      request_id++;
      return item;
    endfunction

    static function automatic int request(logic [39:0] address, int opcode, int requester, int allow = ALLOW_ANY, int corrupt = CORRUPT_NONE);
      plan_t item;
      item = make_plan(address, opcode, requester, allow, corrupt);
      if (corrupt == CORRUPT_NONE && opcode <= OP_EVICT && requester_inside(requester)) begin
        longint key;
        key = line_of(address) * 32 + longint'(address[4:0]);
        planned_entry[key] = update_entry(expected_entry(line_of(address), int'(address[4:0])), opcode, requester);
      end
      plan.push_back(item);
      return item.id;
    endfunction

    static function automatic int changing(longint line, int index, int allow = ALLOW_ANY);
      int opcode;
      int requester;
      changing_request(line, index, opcode, requester);
      return request(address_of(line, index), opcode, requester, allow);
    endfunction

    static function automatic int any_request(longint line, int index, int allow = ALLOW_ANY);
      return request(address_of(line, index), random_below(RNG_GEN, 6), random_requester(), allow);
    endfunction

    static function automatic void idle(int count);
      plan_t item;
      item.valid = 0;
      item.id = -1;
      for (int i = 0; i < count; i++)
        plan.push_back(item);
    endfunction

    // HOME AGENT
    static function automatic bit entry_waiting(longint key);
      return (ha_refused.exists(key) && ha_refused[key].size() > 0) || ha_deferred.exists(key) || ha_queued.exists(key);
    endfunction

    // A new request to an entry whose refused requests are not yet sent again
    // goes behind them.
    static function automatic bit held_back(plan_t item);
      longint key;
      key = longint'(item.address);
      if (!entry_waiting(key))
        return 0;
      item.allow = item.allow | ALLOW_RETRY;
      ha_deferred[key].push_back(item);
      return 1;
    endfunction

    static function automatic void queue_for_entry(longint key, plan_t item);
      resend_queue.push_back(item);
      if (ha_queued.exists(key))
        ha_queued[key]++;
      else
        ha_queued[key] = 1;
    endfunction

    // Once every request sent to the entry is answered, its refused requests go out
    // again in their old order, then the requests held back behind them.
    static function automatic void release_resends();
      longint ready [$];
      if (ha_resend_hold)
        return;
      foreach (ha_refused[key])
        if (!ha_unanswered.exists(key) && core_now >= ha_resend_after[key])
          ready.push_back(key);
      foreach (ha_deferred[key])
        if (!ha_refused.exists(key) && !ha_unanswered.exists(key))
          ready.push_back(key);
      foreach (ready[i]) begin
        longint key;
        key = ready[i];
        if (ha_refused.exists(key)) begin
          foreach (ha_refused[key][k]) begin
            plan_t item;
            logic [63:0] data;
            data = ha_refused[key][k].data;
            item = make_plan(request_address(data), request_opcode(data), request_requester(data), ALLOW_SERVED | ALLOW_RETRY, CORRUPT_NONE);
            queue_for_entry(key, item);
            ha_resent++;
          end
          ha_refused.delete(key);
        end
        if (ha_deferred.exists(key)) begin
          foreach (ha_deferred[key][k])
            queue_for_entry(key, ha_deferred[key][k]);
          ha_deferred.delete(key);
        end
      end
    endfunction

    static function automatic plan_t take_resend();
      plan_t item;
      longint key;
      item = resend_queue.pop_front();
      key = longint'(item.address);
      ha_queued[key]--;
      if (ha_queued[key] == 0)
        ha_queued.delete(key);
      return item;
    endfunction

    static function automatic bit home_agent_idle();
      return resend_queue.size() == 0 && ha_refused.size() == 0 && ha_deferred.size() == 0;
    endfunction

    static function automatic logic [63:0] present(plan_t item);
      slot_t slot;
      logic [63:0] data;
      int tag;
      tag = take_tag();
      data = make_request(item.address, item.opcode, item.requester, tag, random_below(RNG_GEN, 512));
      if (item.raw) begin
        // Keeps a parity error where the word has one
        data = item.word;
        data[53:47] = 7'(tag);
        data[63] = (^data[62:0]) ^ (^item.word);
      end
      else if (item.corrupt == CORRUPT_PARITY)
        data[63] = ~data[63];
      else if (item.corrupt == CORRUPT_RESERVED) begin
        int position;
        position = 54 + random_below(RNG_GEN, 9);
        data[position] = ~data[position];
      end
      if (requests_digested < DIGEST_REQUESTS) begin
        request_digest = mix64(request_digest ^ data);
        requests_digested++;
      end
      slot.id = item.id;
      slot.cycle = core_now;
      slot.valid = 1;
      slot.data = data;
      slot.allow = core_now == force_error_cycle ? ALLOW_ERROR : item.allow;
      slot.measured = item.measured;
      slot.intent = item.intent;
      slot.enable_at_request = enable_state;
      slots.push_back(slot);
      if (ha_unanswered.exists(longint'(item.address)))
        ha_unanswered[longint'(item.address)]++;
      else
        ha_unanswered[longint'(item.address)] = 1;
      return data;
    endfunction

    static function automatic void forget_held(longint line);
      int set;
      set = set_of_line(line);
      foreach (held[set][i]) begin
        if (held[set][i] == line) begin
          held[set].delete(i);
          return;
        end
      end
    endfunction

    static function automatic bit is_held(longint line);
      int set;
      set = set_of_line(line);
      foreach (held[set][i])
        if (held[set][i] == line)
          return 1;
      return 0;
    endfunction

    static function automatic void reset_tracking();
      for (int set = 0; set < 64; set++) begin
        held[set].delete();
        victims_open[set] = 0;
        fills_open[set] = 0;
        set_calm_since[set] = 0;
      end
      arrivals.delete();
      announced.delete();
      score_refused_lines.delete();
      score_allocated_lines.delete();
      score_filled_lines.delete();
      score_failed_lines.delete();
      written_lines.delete();
    endfunction

    // A miss picks its victim at T2, five cycles before its response shows it, so the
    // set counts as uncertain from the cycle the miss is sent.
    static function automatic void announce_miss(longint line);
      int set;
      set = set_of_line(line);
      victims_open[set]++;
      fills_open[set]++;
      announced[line] = 1;
    endfunction

    static function automatic void track_cache();
      longint line;
      int set;
      if (!tracking)
        return;
      while (score_allocated_lines.size() > 0) begin
        line = score_allocated_lines.pop_front();
        set = set_of_line(line);
        if (announced.exists(line))
          announced.delete(line);
        else begin
          victims_open[set]++;
          fills_open[set]++;
        end
        forget_held(line);
      end
      while (score_refused_lines.size() > 0) begin
        line = score_refused_lines.pop_front();
        set = set_of_line(line);
        if (announced.exists(line)) begin
          announced.delete(line);
          victims_open[set]--;
          fills_open[set]--;
          set_calm_since[set] = core_now;
        end
      end
      while (score_filled_lines.size() > 0) begin
        arrival_t arrival;
        line = score_filled_lines.pop_front();
        set = set_of_line(line);
        fills_open[set]--;
        set_calm_since[set] = core_now;
        arrival.line = line;
        arrival.due = core_now + 16;
        arrivals.push_back(arrival);
      end
      while (score_failed_lines.size() > 0) begin
        line = score_failed_lines.pop_front();
        set = set_of_line(line);
        fills_open[set]--;
        set_calm_since[set] = core_now;
      end
      while (written_lines.size() > 0) begin
        line = written_lines.pop_front();
        set = set_of_line(line);
        forget_held(line);
        foreach (arrivals[i])
          if (arrivals[i].line == line)
            arrivals[i].due = -1;
        if (victims_open[set] > 0)
          victims_open[set]--;
      end
      while (arrivals.size() > 0 && arrivals[0].due <= core_now) begin
        arrival_t arrival;
        arrival = arrivals.pop_front();
        if (arrival.due >= 0 && !is_held(arrival.line) && outstanding_misses_of(arrival.line) == 0)
          held[set_of_line(arrival.line)].push_back(arrival.line);
      end
      for (int s = 0; s < 64; s++)
        if (victims_open[s] > 0 && fills_open[s] == 0 && core_now - set_calm_since[s] > 400)
          victims_open[s] = 0;
    endfunction

    static function automatic int lines_held();
      int total;
      total = 0;
      for (int set = 0; set < 64; set++)
        total += held[set].size();
      return total;
    endfunction

    static function automatic int fills_open_total();
      int total;
      total = 0;
      for (int set = 0; set < 64; set++)
        total += fills_open[set];
      return total;
    endfunction

    static function automatic plan_t warm_next();
      plan_t item;
      item.valid = 0;
      if (warm_sent >= warm_limit || fills_open_total() >= warm_outstanding || core_now % 2 == 1)
        return item;
      for (int i = 0; i < 64; i++) begin
        int set;
        int coming;
        set = (warm_set + i) % 64;
        coming = fills_open[set];
        foreach (arrivals[k])
          if (set_of_line(arrivals[k].line) == set)
            coming++;
        if (held[set].size() + coming < warm_target) begin
          longint line;
          int index;
          int opcode;
          int requester;
          warm_set = (set + 1) % 64;
          line = fresh_line(set);
          index = random_below(RNG_GEN, 32);
          changing_request(line, index, opcode, requester);
          item = make_plan(address_of(line, index), opcode, requester, ALLOW_MISS | ALLOW_RETRY, CORRUPT_NONE);
          item.intent = INTENT_MISS;
          announce_miss(line);
          warm_sent++;
          return item;
        end
      end
      warm_done = 1;
      return item;
    endfunction

    static function automatic longint pick_held_line();
      for (int attempt = 0; attempt < 32; attempt++) begin
        int set;
        set = random_below(RNG_GEN, 64);
        if (victims_open[set] == 0 && fills_open[set] == 0 && held[set].size() > 0)
          return held[set][random_below(RNG_GEN, held[set].size())];
      end
      for (int set = 0; set < 64; set++)
        if (victims_open[set] == 0 && fills_open[set] == 0 && held[set].size() > 0)
          return held[set][random_below(RNG_GEN, held[set].size())];
      hits_to_uncertain++;
      for (int set = 0; set < 64; set++)
        if (held[set].size() > 0)
          return held[set][0];
      return -1;
    endfunction

    static function automatic plan_t work_next();
      plan_t item;
      longint line;
      int index;
      int opcode;
      int requester;
      bit miss;
      item.valid = 0;
      if (work_sent >= work_total) begin
        generator = GEN_NONE;
        return item;
      end

      // Misses placed at random, exactly work_misses of work_total
      miss = random_below(RNG_GEN, work_total - work_sent) < work_misses - work_misses_sent;
      if (miss) begin
        line = fresh_line(random_below(RNG_GEN, 64));
        index = random_below(RNG_GEN, 32);
        changing_request(line, index, opcode, requester);
        item = make_plan(address_of(line, index), opcode, requester, ALLOW_ANY, CORRUPT_NONE);
        item.intent = INTENT_MISS;
        announce_miss(line);
        work_misses_sent++;
      end
      else begin
        if (last_hit_line >= 0 && last_hit_index < 31 && chance(RNG_GEN, sequential_percent)
            && victims_open[set_of_line(last_hit_line)] == 0 && is_held(last_hit_line)) begin
          line = last_hit_line;
          index = last_hit_index + 1;
        end
        else begin
          line = pick_held_line();
          index = random_below(RNG_GEN, 32);
        end
        last_hit_line = line;
        last_hit_index = index;
        item = make_plan(address_of(line, index), random_below(RNG_GEN, 6), random_requester(), ALLOW_ANY, CORRUPT_NONE);
        item.intent = INTENT_HIT;
      end
      item.measured = 1;
      measured_requests++;
      work_sent++;
      return item;
    endfunction

    static function automatic plan_t mix_next();
      plan_t item;
      longint line;
      int index;
      int opcode;
      int requester;
      int corrupt;
      item.valid = 0;
      if (mix_miss_period == 0 && chance(RNG_GEN, mix_idle_percent))
        return item;
      corrupt = CORRUPT_NONE;
      if (mix_miss_period > 0 ? (core_now - mix_anchor) % mix_miss_period == 0 : chance(RNG_GEN, mix_fresh_percent)) begin
        line = fresh_line(mix_sets[random_below(RNG_GEN, mix_sets.size())]);
        index = random_below(RNG_GEN, 32);
        changing_request(line, index, opcode, requester);
        if (mix_pool.size() < mix_pool_limit)
          mix_pool.push_back(line);
        else
          mix_pool[random_below(RNG_GEN, mix_pool.size())] = line;
      end
      else begin
        if (mix_hot_line >= 0 && chance(RNG_GEN, mix_hot_percent)) begin
          line = mix_hot_line;
          index = mix_hot_word * 8 + random_below(RNG_GEN, 8);
        end
        else begin
          line = mix_pool[random_below(RNG_GEN, mix_pool.size())];
          index = random_below(RNG_GEN, 32);
        end
        opcode = random_below(RNG_GEN, 6);
        requester = random_requester();
        if (chance(RNG_GEN, mix_error_percent)) begin
          case (random_below(RNG_GEN, 4))
            0: corrupt = random_below(RNG_GEN, 2) ? CORRUPT_PARITY : CORRUPT_RESERVED;
            1: opcode = 6 + random_below(RNG_GEN, 2);
            2: requester = 10 + random_below(RNG_GEN, 6);
            default: requester = random_below(RNG_GEN, 16);
          endcase
        end
      end
      item = make_plan(address_of(line, index), opcode, requester, ALLOW_ANY, corrupt);
      return item;
    endfunction

    static function automatic void mix_setup(int first_set, int set_count, int lines_per_set);
      mix_pool.delete();
      mix_sets.delete();
      for (int s = 0; s < set_count; s++) begin
        mix_sets.push_back((first_set + s) % 64);
        for (int k = 0; k < lines_per_set; k++)
          mix_pool.push_back(fresh_line((first_set + s) % 64));
      end
    endfunction

    static function automatic logic [19:0] ctrl_value(bit enable);
      logic [19:0] value;
      value = '0;
      value[0] = enable;
      value[5:2] = 4'(cfg_sockets);
      value[7:6] = 2'(cfg_clusters);
      return value;
    endfunction

    static function automatic void compare_memory();
      int mismatches;
      longint lines_compared;
      mismatches = 0;
      lines_compared = 0;
      foreach (dir_image[line]) begin
        lines_compared++;
        mismatches += compare_line(line, mismatches);
      end
      foreach (mem_image[line]) begin
        if (!dir_image.exists(line)) begin
          lines_compared++;
          mismatches += compare_line(line, mismatches);
        end
      end
      if (mismatches > 0)
        fail($sformatf("memory differs from the directory in %0d of %0d lines after the flush", mismatches, lines_compared));
      else
        $display("memory equals the directory in all %0d lines touched", lines_compared);
    endfunction

    static function automatic int compare_line(longint line, int reported);
      logic [511:0] memory;
      logic [479:0] directory;
      memory = memory_line(line);
      directory = directory_line(line);
      // A line loaded with an ECC error may stay unwritten, and is compared after correction.
      if (!line_checks_ok(memory) && !faulty_lines.exists(line)) begin
        if (reported < 8)
          $display("  line %h: a check byte in memory is wrong", line);
        return 1;
      end
      if (corrected_entries(memory) != directory) begin
        if (reported < 8)
          for (int index = 0; index < 32; index++)
            if (entry_of(corrected_entries(memory), index) != entry_of(directory, index)) begin
              $display("  line %h entry %0d: memory %h, directory %h", line, index, entry_of(corrected_entries(memory), index), entry_of(directory, index));
              break;
            end
        return 1;
      end
      return 0;
    endfunction

    static function automatic int writes_in_set(int set);
      int total;
      total = 0;
      foreach (writes_of_line[line])
        if (set_of_line(line) == set)
          total += int'(writes_of_line[line]);
      return total;
    endfunction

    static function automatic void figure(string name, real value, bit integral = 1);
      if (integral)
        $display("FIGURE %s %0d", name, longint'(value));
      else
        $display("FIGURE %s %0.2f", name, value);
    endfunction

    static function automatic void finish_run();
      $display("run %s: %0d core cycles, requests HIT %0d MISS %0d RETRY %0d ERROR %0d, notices %0d (%0d ERROR)",
               test_name, core_now, count_status[ST_HIT], count_status[ST_MISS], count_status[ST_RETRY], count_status[ST_ERROR],
               count_notices, count_notice_errors);
      $display("memory: %0d reads, %0d writes, %0d single and %0d double errors injected; ring: %0d packets checked, %0d served, %0d writes refused; mesh: %0d cycles checked",
               mc_reads, mc_writes, mc_singles_injected, mc_doubles_injected, ring_packets_checked, ring_packets_served,
               ring_writes_refused, mesh_cycles_checked);
      $display("home agent: %0d requests sent again, %0d refused behind a refused request", ha_resent, order_refused);
      $display("request digest %016h over the first %0d requests", request_digest, requests_digested);
      figure("cycles", real'(core_now));
      if (mesh_cycles_checked == 0)
        fail("the mesh links were never checked");
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors", error_count);
      $finish;
    endfunction

  endclass

endpackage
