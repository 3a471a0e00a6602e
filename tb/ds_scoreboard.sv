module ds_scoreboard (
  input logic        core_sample,
  input logic        core_rst_n,
  input logic        ha_req_valid,
  input logic [63:0] ha_req_data,
  input logic        ha_rsp_valid,
  input logic [23:0] ha_rsp_data,
  input logic        ha_fill_valid,
  input logic [23:0] ha_fill_data,
  input logic        mc_req_valid,
  input logic        mc_rdata_ready,
  input logic        mc_wdata_valid
);
  import ds_tb_pkg::*;

  // Reset pin as sampled by the last 16 edges, bit k for edge n-k.
  logic [15:0] reset_history = '1; // ones, so that the first reset counts only once it is sampled

  string status_name [4] = '{"HIT", "MISS", "RETRY", "ERROR"};
  string intent_name [3] = '{"request", "hit", "miss"};

  function automatic void free_tag(int tag);
    tag_busy[tag] = 0;
  endfunction

  function automatic void open_miss(miss_t record);
    misses.push_back(record);
    if (misses_of_line.exists(record.line) && misses_of_line[record.line] > 0)
      misses_of_line[record.line]++;
    else begin
      misses_of_line[record.line] = 1;
      miss_lines_open++;
      if (miss_lines_open > mb_peak)
        mb_peak = miss_lines_open;
      if (score_track_events)
        score_allocated_lines.push_back(record.line);
    end
  endfunction

  function automatic void close_miss(int position, bit filled);
    longint line;
    line = misses[position].line;
    free_tag(misses[position].tag);
    misses.delete(position);
    misses_of_line[line]--;
    if (misses_of_line[line] == 0) begin
      misses_of_line.delete(line);
      miss_lines_open--;
      if (poisoned.exists(line))
        poisoned.delete(line);
      if (filled)
        fills_in_set[set_of_line(line)]++;
      if (score_track_events) begin
        if (filled)
          score_filled_lines.push_back(line);
        else
          score_failed_lines.push_back(line);
      end
    end
  endfunction

  // ENABLE WINDOWS
  // While ENABLE crosses to the core, good requests switch between served and
  // ERROR once, in the direction of the write.
  function automatic void note_enable_outcome(slot_t slot, int status);
    bit served;
    if (request_error_cause(slot.data) >= 0)
      return;
    served = status != ST_ERROR;
    if (enable_target < 0)
      return;
    if (served == enable_target[0])
      enable_switched = 1;
    else if (enable_switched)
      fail($sformatf("request %0d answered %s after the directory had switched %s", slot.id, status_name[status], enable_target ? "on" : "off"));
  endfunction

  // HOME AGENT
  function automatic void slot_closed(slot_t slot);
    longint key;
    key = longint'(request_address(slot.data));
    if (ha_unanswered.exists(key)) begin
      ha_unanswered[key]--;
      if (ha_unanswered[key] <= 0)
        ha_unanswered.delete(key);
    end
  endfunction

  // A refused request waits for its resend, later each time it is refused again.
  function automatic void note_refusal(slot_t slot, int status);
    longint key;
    int refusals;
    key = longint'(request_address(slot.data));
    if (status != ST_RETRY) begin
      if (ha_refusals.exists(key))
        ha_refusals.delete(key);
      return;
    end
    refusals = ha_refusals.exists(key) ? ha_refusals[key] + 1 : 1;
    ha_refusals[key] = refusals;
    ha_refused[key].push_back('{slot.id, slot.data});
    ha_resend_after[key] = core_now + longint'(8 << (refusals > 6 ? 6 : refusals - 1));
    if (refusals == ha_refusal_limit)
      fail($sformatf("entry %h answered RETRY %0d times in a row", request_address(slot.data), refusals));
  endfunction

  // NOTICES
  function automatic void check_notice(logic [23:0] data);
    int tag;
    int position;
    int status;
    logic [14:0] entry;
    miss_t record;
    tag = int'(data[23:17]);
    status = int'(data[16:15]);
    entry = data[14:0];
    count_notices++;

    position = -1;
    foreach (misses[i])
      if (misses[i].tag == tag && position < 0)
        position = i;
    if (position < 0) begin
      fail($sformatf("fill notice %h with tag %0d follows no earlier MISS", data, tag));
      return;
    end
    record = misses[position];

    for (int i = 0; i < position; i++)
      if (misses[i].line == record.line)
        fail($sformatf("notice of request %0d (line %h) left before the notice of request %0d", record.id, record.line, misses[i].id));

    if (score_keep_results) begin
      notice_status[record.id] = status;
      notice_entry[record.id] = entry;
      notice_cycle[record.id] = core_now;
    end

    if (poisoned.exists(record.line)) begin
      if (status != ST_ERROR || entry != 0)
        fail($sformatf("request %0d: line %h held an uncorrectable error, notice %h is not ERROR with entry 0", record.id, record.line, data));
      count_notice_errors++;
      // The updates of every pending request of the line are void: the first
      // ERROR notice puts the line back as it was before the oldest of them.
      if (status == ST_ERROR && poisoned[record.line] == 1) begin
        dir_image[record.line] = record.line_before;
        poisoned[record.line] = 2;
      end
      close_miss(position, 0);
      return;
    end

    if (status == ST_ERROR) begin
      fail($sformatf("request %0d: ERROR notice %h for line %h whose fill data was clean", record.id, data, record.line));
      count_notice_errors++;
    end
    else if (status != 0)
      fail($sformatf("request %0d: notice status %0d is neither FILLED nor ERROR", record.id, status));
    else if (entry != record.old)
      fail($sformatf("request %0d: notice entry %h, expected %h (line %h entry %0d)", record.id, entry, record.old, record.line, record.index));
    close_miss(position, 1);
  endfunction

  // RESPONSES
  function automatic void check_response(slot_t slot, logic [23:0] data);
    int status;
    int cause;
    int enable_view;
    logic [14:0] entry;
    logic [14:0] expected;
    logic [39:0] address;
    longint line;
    int index;
    int allow;
    int refused_ahead;

    status = int'(data[16:15]);
    entry = data[14:0];
    address = request_address(slot.data);
    line = line_of(address);
    index = int'(address[4:0]);
    cause = request_error_cause(slot.data);
    count_status[status]++;
    if (slot.measured) begin
      measured_status[status]++;
      if (status == ST_RETRY) begin
        measured_lost++;
        $display("lost slot: request %0d of cycle %0d (%h, line %h entry %0d, sent as a %s) answered RETRY, %0d lines open",
                 slot.id, slot.cycle, slot.data, line, index, intent_name[slot.intent], miss_lines_open);
      end
      if (status == ST_MISS && slot.intent == INTENT_HIT)
        intended_hits_missed++;
    end
    if (score_keep_results) begin
      result_status[slot.id] = status;
      result_entry[slot.id] = entry;
      result_cycle[slot.id] = slot.cycle;
      result_address[slot.id] = address;
    end

    if (int'(data[23:17]) != request_tag(slot.data))
      fail($sformatf("request %0d: response tag %0d, expected %0d", slot.id, data[23:17], request_tag(slot.data)));

    // RETRY order: a request behind a refused one to its entry, within seven slots, is refused too
    while (recent_refusals.size() > 0 && recent_refusals[0].cycle < slot.cycle - 7)
      void'(recent_refusals.pop_front());
    refused_ahead = -1;
    foreach (recent_refusals[i])
      if (recent_refusals[i].address == address && recent_refusals[i].cycle < slot.cycle)
        refused_ahead = i;

    // Allowed outcomes
    enable_view = slot.enable_at_request == enable_state ? enable_state : EN_CHANGING;
    allow = refused_ahead >= 0 ? ALLOW_RETRY : slot.allow;
    if (enable_view == EN_OFF || cause >= 0)
      allow = ALLOW_ERROR;
    else if (enable_view == EN_ON)
      allow = allow & ~ALLOW_ERROR;
    else
      allow = allow | ALLOW_ERROR;
    if (!allow[status] && refused_ahead >= 0)
      fail($sformatf("RETRY order: request %0d of cycle %0d (%h, entry %h) answered %s, but request %0d of cycle %0d to the same entry was answered RETRY",
                     slot.id, slot.cycle, slot.data, address, status_name[status], recent_refusals[refused_ahead].id, recent_refusals[refused_ahead].cycle));
    else if (!allow[status])
      fail($sformatf("request %0d (%h): answered %s, allowed %b (enable %0d, cause %0d)", slot.id, slot.data, status_name[status], allow, enable_view, cause));
    if (status == ST_RETRY) begin
      recent_refusals.push_back('{slot.cycle, address, slot.id});
      if (refused_ahead >= 0)
        order_refused++;
    end
    note_refusal(slot, status);
    if (enable_view == EN_CHANGING)
      note_enable_outcome(slot, status);
    if (status == ST_HIT && core_now - slot.cycle > hit_latency_max)
      hit_latency_max = int'(core_now - slot.cycle);

    if (status != ST_HIT && entry != 0)
      fail($sformatf("request %0d: %s response carries entry %h, expected 0", slot.id, status_name[status], entry));

    if (status == ST_HIT || status == ST_MISS) begin
      logic [479:0] current;
      current = directory_line(line);
      expected = entry_of(current, index);
      if (status == ST_HIT) begin
        if (entry != expected)
          fail($sformatf("request %0d (%h): HIT entry %h, expected %h (line %h entry %0d)", slot.id, slot.data, entry, expected, line, index));
        free_tag(request_tag(slot.data));
      end
      else begin
        miss_t record;
        record.id = slot.id;
        record.tag = request_tag(slot.data);
        record.line = line;
        record.index = index;
        record.old = expected;
        record.line_before = current;
        record.response_cycle = core_now;
        open_miss(record);
      end
      dir_image[line] = with_entry(current, index, update_entry(expected, request_opcode(slot.data), request_requester(slot.data)));
    end
    else begin
      free_tag(request_tag(slot.data));
      if (status == ST_RETRY && score_track_events)
        score_refused_lines.push_back(line);
    end
  endfunction

  // RESET
  function automatic void forget_core_state();
    foreach (misses[i])
      free_tag(misses[i].tag);
    misses.delete();
    misses_of_line.delete();
    miss_lines_open = 0;
    poisoned.delete();
    dir_image.delete();
    recent_refusals.delete();
    ha_refused.delete();
    ha_refusals.delete();
    ha_resend_after.delete();
  endfunction

  // EVERY CYCLE
  // Nothing is judged before the first reset has reached the flops, since the
  // outputs may hold anything until then.
  bit reset_acted = 0;

  always @(posedge core_sample) begin
    bit quiet;
    reset_history = {reset_history[14:0], core_rst_n};
    if (!reset_history[3] && !reset_history[2])
      reset_acted = 1;
    if (reset_acted) begin
      // The core's flops were reset at the last edge, so its requests, misses and dirty lines are gone.
      if (!reset_history[3]) begin
        if (reset_history[4])
          score_resets_seen++;
        forget_core_state();
      end

      quiet = !reset_history[3] && !reset_history[2];
      if (quiet && (ha_rsp_valid || ha_fill_valid || mc_req_valid || mc_rdata_ready || mc_wdata_valid))
        fail($sformatf("output active while the core is in reset (rsp %b fill %b mc_req %b rdata_ready %b wdata %b)",
                       ha_rsp_valid, ha_fill_valid, mc_req_valid, mc_rdata_ready, mc_wdata_valid));

      // Notices before responses, so that a notice in its own MISS cycle finds no record.
      if (ha_fill_valid && !quiet)
        check_notice(ha_fill_data);

      while (slots.size() > 0 && slots[0].cycle + 7 < core_now) begin
        fail($sformatf("request %0d of cycle %0d was never judged", slots[0].id, slots[0].cycle));
        free_tag(request_tag(slots[0].data));
        slot_closed(slots[0]);
        void'(slots.pop_front());
      end

      if (slots.size() > 0 && slots[0].cycle + 7 == core_now) begin
        slot_t slot;
        bit must;
        bit may;
        slot = slots.pop_front();
        slot_closed(slot);
        // Answered only if the reset pin was high from two edges before the request
        // to two edges before the response. The edge before that only gates outputs.
        must = &reset_history[9:2];
        may = &reset_history[9:3];
        if (ha_rsp_valid && (must || may) && !quiet)
          check_response(slot, ha_rsp_data);
        else if (ha_rsp_valid)
          fail($sformatf("response %h to request %0d, which a reset removed", ha_rsp_data, slot.id));
        else begin
          if (must)
            fail($sformatf("request %0d (%h) of cycle %0d got no response", slot.id, slot.data, slot.cycle));
          if (slot.measured)
            measured_lost++;
          free_tag(request_tag(slot.data));
        end
      end
      else if (ha_rsp_valid)
        fail($sformatf("response %h in cycle %0d, whose request slot was empty", ha_rsp_data, core_now));

      if (ha_req_valid && (slots.size() == 0 || slots[slots.size() - 1].cycle != core_now))
        fail("request at the port that the driver did not record");
    end
  end

endmodule
