package ds_tb_pkg;

  // CODES
  localparam int OP_RD = 0;
  localparam int OP_RFO = 1;
  localparam int OP_INV = 2;
  localparam int OP_WC = 3;
  localparam int OP_WB = 4;
  localparam int OP_EVICT = 5;

  localparam int ST_HIT = 0;
  localparam int ST_MISS = 1;
  localparam int ST_RETRY = 2;
  localparam int ST_ERROR = 3;

  localparam int ALLOW_ANY = 4'b1111;
  localparam int ALLOW_HIT = 4'b0001;
  localparam int ALLOW_MISS = 4'b0010;
  localparam int ALLOW_RETRY = 4'b0100;
  localparam int ALLOW_ERROR = 4'b1000;
  localparam int ALLOW_SERVED = 4'b0011;

  localparam int REG_CTRL = 0;
  localparam int REG_WAYDIS = 1;
  localparam int REG_ERRLOG = 2;
  localparam int REG_STATUS = 3;

  localparam int EN_OFF = 0;       // every request answered ERROR
  localparam int EN_CHANGING = 1;  // an ENABLE write is on its way to the core
  localparam int EN_ON = 2;

  localparam int INTENT_OTHER = 0;
  localparam int INTENT_HIT = 1;
  localparam int INTENT_MISS = 2;

  // RUN STATE
  longint core_now = 0;            // current core_clk cycle
  longint ring_now = 0;            // current ring_clk cycle
  int error_count = 0;
  int error_limit = 40;

  // RANDOM NUMBERS
  // Each bench part draws from its own stream, so one part's draws never shift another's.
  localparam int RNG_GEN = 0;
  localparam int RNG_MC = 1;
  localparam int RNG_MESH = 2;
  localparam int RNG_RING = 3;
  longint unsigned rng_state [4];
  localparam int DIGEST_REQUESTS = 1000;
  longint unsigned request_digest = 0;
  int requests_digested = 0;

  // SEC-DED (128,120)
  logic [119:0] ecc_mask [7];
  bit ecc_ready = 0;

  // CONFIGURATION AS THE CORE HOLDS IT
  int cfg_sockets = 8;
  int cfg_clusters = 3;
  int cfg_waydis = 0;
  int enable_state = EN_OFF;
  int enable_target = 0;           // where a change of enable_state is heading
  bit enable_switched = 0;         // a good request already showed the new state

  // IMAGES
  // mem_image is the memory model's content. dir_image is the directory as the
  // requests answered so far have left it, which the memory must equal after a flush.
  logic [511:0] mem_image [longint];
  logic [479:0] dir_image [longint];
  bit faulty_lines [longint];      // memory lines loaded with ECC errors and not written since

  // SLOTS AND MISSES
  typedef struct {
    int id;
    longint cycle;
    bit valid;
    logic [63:0] data;
    int allow;
    bit measured;
    int intent;
    int enable_at_request;
  } slot_t;

  typedef struct {
    int id;
    int tag;
    longint line;
    int index;
    logic [14:0] old;
    logic [479:0] line_before;
    longint response_cycle;
  } miss_t;

  slot_t slots [$];
  miss_t misses [$];
  bit tag_busy [128];
  int tag_next = 0;
  int request_id = 0;

  // Outcomes kept for the directed runs, by request id.
  int result_status [int];
  logic [14:0] result_entry [int];
  longint result_cycle [int];      // request slot
  logic [39:0] result_address [int];
  int notice_status [int];
  logic [14:0] notice_entry [int];
  longint notice_cycle [int];

  // HOME AGENT
  // A refused request is sent again only after every request the home agent sent
  // to its entry (PA[45:6]) has been answered, and the entry takes no new request
  // until then. Keys are the 40-bit entry address.
  typedef struct {
    int id;
    logic [63:0] data;
  } refused_t;

  refused_t ha_refused [longint][$];   // answered RETRY and not yet sent again, oldest first
  int ha_unanswered [longint];         // sent and not yet answered
  int ha_refusals [longint];           // RETRY answers in a row, for the back-off
  longint ha_resend_after [longint];
  bit ha_resend_hold = 0;              // a directed check keeps the resends back
  longint ha_resent = 0;
  int ha_refusal_limit = 40;

  // RETRY ORDER
  typedef struct {
    longint cycle;
    logic [39:0] address;
    int id;
  } refusal_t;

  refusal_t recent_refusals [$];       // RETRY answers of the last seven request slots
  longint order_refused = 0;           // requests answered RETRY behind a refused one

  // MISS records open by line, for the ordering check and mb_peak.
  int misses_of_line [longint];
  int miss_lines_open = 0;

  // STATISTICS
  longint count_status [4];
  longint measured_requests = 0;
  longint measured_status [4];
  longint measured_lost = 0;
  longint intended_hits_missed = 0; // requests sent to lines believed held that missed
  longint count_notices = 0;
  longint count_notice_errors = 0;
  int hit_latency_max = 0;
  int mb_peak = 0;
  int wbb_peak = 0;

  // MEMORY CONTROLLER EVENTS
  longint reads_of_line [longint];
  longint writes_of_line [longint];
  int poisoned [longint];          // 1 after an uncorrectable return of the line, 2 once its updates are undone
  bit track_writes = 0;
  longint written_lines [$];       // writes seen, for the workload's record of held lines
  int fills_in_set [64];           // misses closed with FILLED notices, by set
  longint flush_writes [longint];  // writes while a flush is being checked
  bit count_flush_writes = 0;

  typedef struct {
    bit write;
    longint line;
    longint cycle;
  } transfer_t;

  bit record_transfers = 0;
  transfer_t transfers [$];        // request transfers while recorded, in order

  // TIMING EVENTS
  // The top triggers these, so that class tasks can wait on the clocks.
  event core_tick;                 // outputs of the cycle are sampled
  event core_rise;
  event ring_tick;
  event ring_rise;
  event ring_fall;
  bit core_reset_pin = 0;
  bit ring_reset_pin = 0;

  // MEMORY CONTROLLER MODEL SETTINGS
  int mc_read_latency = 80;        // cycles from the request transfer to the data
  int mc_latency_spread = 0;       // extra random cycles, 0 to spread
  int mc_req_ready_percent = 100;
  int mc_wdata_ready_percent = 100;
  int mc_rdata_gap_percent = 0;    // cycles in which a due return is held back
  bit mc_hold_reads = 0;
  int mc_inject_single = 0;        // returns still to get one flipped bit
  int mc_inject_double = 0;        // returns still to get two flipped bits in one word
  int mc_single_percent = 0;       // returns that get one flipped bit at random
  longint mc_inject_line = -1;     // corrupt only this line, when not negative
  int mc_inject_word = -1;         // word for the flipped bits, random when negative
  int mc_inject_bit = -1;          // bit in the word for a single flip, random when negative
  longint mc_reads = 0;
  longint mc_writes = 0;
  longint mc_singles_injected = 0;
  longint mc_doubles_injected = 0;
  longint mc_stalled_returns = 0;  // cycles a return waited for mc_rdata_ready
  int mc_writes_waiting = 0;       // write requests or beats still without their partner
  int mc_queue_depth = 0;          // one in-order queue for reads and writes when not 0
  int mc_queue_used = 0;
  bit mc_queue_head_read = 0;
  longint mc_queue_full_cycles = 0; // cycles a request waited for room in the queue
  longint mc_returns = 0;
  longint mc_beats = 0;
  int mc_release_reads = 0;        // returns let through while reads are held back
  longint returned_at [longint];   // cycle of the last read return, by line
  longint mc_last_return = -1;
  longint read_taken_at [longint]; // cycle of the last read request transfer, by line
  int mc_reads_open = 0;           // reads taken and not yet returned
  int mc_writes_without_data = 0;  // write requests taken whose beat has not transferred
  bit mc_check_write_data = 0;     // each written line must equal its directory image
  longint mc_writes_checked = 0;

  // RING MASTER
  typedef struct {
    int id;                        // -1 for a packet that nobody waits for
    logic [31:0] data;
  } packet_t;

  int ring_passing_percent = 0;    // idle ring cycles that carry a packet for another node
  longint ring_packets_sent = 0;
  longint ring_packets_checked = 0;
  longint ring_packets_served = 0;
  longint ring_writes_refused = 0;
  packet_t ring_send_queue [$];
  packet_t ring_scheduled [longint]; // packets for one given ring cycle
  logic [31:0] ring_results [int];   // packets as they left the node, by id
  int ring_next_id = 0;

  // SCOREBOARD SETTINGS
  bit score_keep_results = 0;      // keep every outcome by request id for the directed runs
  bit score_track_events = 0;      // report allocations and finished fills to the workload
  longint score_allocated_lines [$]; // lines whose MISS opened a new miss
  longint score_filled_lines [$];  // lines whose last notice has left
  longint score_failed_lines [$];  // lines whose fill ended in ERROR notices
  longint score_refused_lines [$]; // lines of requests answered RETRY
  longint score_resets_seen = 0;

  // MESH CHECKER
  longint mesh_cycles_checked = 0;

  // LIBRARY
  // Static methods, which the simulator compiles once instead of inlining at every call.
  class ds_tb_lib;

    static function automatic void fail(string text);
      error_count++;
      if (error_count <= error_limit)
        $display("ERROR core cycle %0d ring cycle %0d: %s", core_now, ring_now, text);
    endfunction

    // The state keeps the seed's own low bit. Forcing that bit to one gave
    // each pair of neighbouring seeds one state. Odd seeds get the states
    // they had under that rule.
    static function automatic void seed_random(longint unsigned seed);
      longint unsigned state;
      for (int i = 0; i < 4; i++) begin
        state = seed + 64'h9E37_79B9_7F4A_7C15 * longint'(i + 1);
        rng_state[i] = {state[63:1], seed[0]};
        if (rng_state[i] == 0)
          fail($sformatf("seed %0d leaves random stream %0d at zero", seed, i));
      end
    endfunction

    static function automatic int unsigned random32(int stream);
      longint unsigned x;
      x = rng_state[stream];
      x = x ^ (x >> 12);
      x = x ^ (x << 25);
      x = x ^ (x >> 27);
      rng_state[stream] = x;
      x = x * 64'h2545_F491_4F6C_DD1D;
      return x[63:32];
    endfunction

    static function automatic int random_below(int stream, int limit);
      if (limit <= 1)
        return 0;
      return int'(random32(stream) % limit);
    endfunction

    static function automatic bit chance(int stream, int percent);
      return random_below(stream, 100) < percent;
    endfunction

    static function automatic longint unsigned mix64(longint unsigned value);
      longint unsigned z;
      z = value + 64'h9E37_79B9_7F4A_7C15;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      return z ^ (z >> 31);
    endfunction

    static function automatic void ecc_setup();
      int k;
      k = 0;
      for (int i = 0; i < 7; i++)
        ecc_mask[i] = '0;
      for (int position = 1; position < 128; position++) begin
        if ((position & (position - 1)) != 0) begin
          for (int i = 0; i < 7; i++)
            if (position[i])
              ecc_mask[i][k] = 1'b1;
          k++;
        end
      end
      ecc_ready = 1;
    endfunction

    static function automatic logic [7:0] check_byte(logic [119:0] data);
      logic [7:0] check;
      if (!ecc_ready)
        ecc_setup();
      for (int i = 0; i < 7; i++)
        check[i] = ^(data & ecc_mask[i]);
      check[7] = (^data) ^ (^check[6:0]);
      return check;
    endfunction

    // DIRECTORY LINES
    // A line is kept as 32 entries of 15 bits, entry i at [15i+14:15i], or as the
    // 512-bit memory image with a check byte at the top of every word.
    static function automatic logic [14:0] entry_of(logic [479:0] entries, int index);
      return entries[15 * index +: 15];
    endfunction

    static function automatic logic [479:0] with_entry(logic [479:0] entries, int index, logic [14:0] value);
      logic [479:0] result;
      result = entries;
      result[15 * index +: 15] = value;
      return result;
    endfunction

    static function automatic logic [511:0] line_from_entries(logic [479:0] entries);
      logic [511:0] line;
      for (int word = 0; word < 4; word++) begin
        line[128 * word +: 120] = entries[120 * word +: 120];
        line[128 * word + 120 +: 8] = check_byte(entries[120 * word +: 120]);
      end
      return line;
    endfunction

    static function automatic logic [479:0] entries_from_line(logic [511:0] line);
      logic [479:0] entries;
      for (int word = 0; word < 4; word++)
        entries[120 * word +: 120] = line[128 * word +: 120];
      return entries;
    endfunction

    static function automatic bit line_checks_ok(logic [511:0] line);
      for (int word = 0; word < 4; word++)
        if (line[128 * word + 120 +: 8] != check_byte(line[128 * word +: 120]))
          return 0;
      return 1;
    endfunction

    static function automatic logic [6:0] syndrome(logic [127:0] word);
      logic [7:0] check;
      check = check_byte(word[119:0]);
      return check[6:0] ^ word[126:120];
    endfunction

    // Data bits of a word with a single error corrected. A double error is left as it is.
    static function automatic logic [119:0] corrected_data(logic [127:0] word);
      logic [119:0] data;
      logic [6:0] position_in_error;
      int k;
      data = word[119:0];
      position_in_error = syndrome(word);
      if (^word && position_in_error != 0) begin
        k = 0;
        for (int position = 1; position < 128; position++) begin
          if ((position & (position - 1)) != 0) begin
            if (position == int'(position_in_error))
              data[k] = ~data[k];
            k++;
          end
        end
      end
      return data;
    endfunction

    static function automatic logic [479:0] corrected_entries(logic [511:0] line);
      logic [479:0] entries;
      for (int word = 0; word < 4; word++)
        entries[120 * word +: 120] = corrected_data(line[128 * word +: 128]);
      return entries;
    endfunction

    static function automatic bit line_uncorrectable(logic [511:0] line);
      for (int word = 0; word < 4; word++)
        if (!(^line[128 * word +: 128]) && syndrome(line[128 * word +: 128]) != 0)
          return 1;
      return 0;
    endfunction

    // Memory content of a line never written, the same for the model and the scoreboard.
    static function automatic logic [479:0] initial_entries(longint line);
      logic [479:0] entries;
      longint unsigned hash;
      logic [14:0] entry;
      for (int index = 0; index < 32; index++) begin
        hash = mix64(longint'(line) * 32 + longint'(index) + 64'h5151);
        entry = '0;
        if (hash[1:0] == 2'b00)
          entry[4:0] = {1'b1, 4'(hash[11:8] % 10)};
        entry[14:5] = hash[29:20] & hash[41:32];
        entries = with_entry(entries, index, entry);
      end
      return entries;
    endfunction

    // ENTRY UPDATE
    static function automatic logic [14:0] update_entry(logic [14:0] entry, int opcode, int requester);
      logic [4:0] owner;
      logic [9:0] sharers;
      bit owns;
      owner = entry[4:0];
      sharers = entry[14:5];
      owns = owner[4] && (int'(owner[3:0]) == requester);
      case (opcode)
        OP_RD: begin
          if (!owns)
            sharers[requester] = 1'b1;
        end
        OP_RFO, OP_INV: begin
          owner = {1'b1, 4'(requester)};
          sharers = '0;
        end
        OP_WC: begin
          owner = '0;
          sharers = '0;
        end
        OP_WB: begin
          if (owns)
            owner = '0;
          sharers[requester] = 1'b1;
        end
        OP_EVICT: begin
          if (owns)
            owner = '0;
          sharers[requester] = 1'b0;
        end
        default: ;
      endcase
      return {sharers, owner};
    endfunction

    // REQUESTS
    // addr is PA[45:6]: tag [39:11], set [10:5], word (bank) [4:3], entry in word [2:0].
    static function automatic logic [39:0] make_address(longint tag, int set, int index);
      return {29'(tag), 6'(set), 5'(index)};
    endfunction

    static function automatic longint line_of(logic [39:0] address);
      return longint'(address[39:5]);
    endfunction

    static function automatic int set_of_line(longint line);
      return int'(line & 63);
    endfunction

    static function automatic logic [45:0] memory_address(longint line);
      return {5'b11111, 35'(line), 6'b000000};
    endfunction

    static function automatic logic [63:0] make_request(logic [39:0] address, int opcode, int requester, int tag, int reserved);
      logic [63:0] data;
      data = '0;
      data[39:0] = address;
      data[42:40] = 3'(opcode);
      data[46:43] = 4'(requester);
      data[53:47] = 7'(tag);
      data[62:54] = 9'(reserved);
      data[63] = ^data[62:0];
      return data;
    endfunction

    static function automatic logic [39:0] request_address(logic [63:0] data);
      return data[39:0];
    endfunction

    static function automatic int request_opcode(logic [63:0] data);
      return int'(data[42:40]);
    endfunction

    static function automatic int request_requester(logic [63:0] data);
      return int'(data[46:43]);
    endfunction

    static function automatic int request_tag(logic [63:0] data);
      return int'(data[53:47]);
    endfunction

    static function automatic bit requester_inside(int requester);
      if (requester < 8)
        return requester < cfg_sockets;
      if (requester == 8)
        return cfg_clusters[0];
      if (requester == 9)
        return cfg_clusters[1];
      return 0;
    endfunction

    // Lowest ERRLOG cause of a request, or -1 for a good request.
    static function automatic int request_error_cause(logic [63:0] data);
      if (^data)
        return 0;
      if (request_opcode(data) > OP_EVICT)
        return 1;
      if (!requester_inside(request_requester(data)))
        return 2;
      return -1;
    endfunction

    static function automatic logic [511:0] memory_line(longint line);
      if (mem_image.exists(line))
        return mem_image[line];
      return line_from_entries(initial_entries(line));
    endfunction

    // A line loaded with a correctable error holds its corrected entries.
    static function automatic logic [479:0] directory_line(longint line);
      if (dir_image.exists(line))
        return dir_image[line];
      if (faulty_lines.exists(line))
        return corrected_entries(memory_line(line));
      return entries_from_line(memory_line(line));
    endfunction

    static function automatic int take_tag();
      for (int i = 0; i < 128; i++) begin
        int tag;
        tag = (tag_next + i) % 128;
        if (!tag_busy[tag]) begin
          tag_busy[tag] = 1;
          tag_next = (tag + 1) % 128;
          return tag;
        end
      end
      fail("no free transaction tag");
      return 0;
    endfunction

    static function automatic int outstanding_misses_of(longint line);
      if (misses_of_line.exists(line))
        return misses_of_line[line];
      return 0;
    endfunction

    // Entry value after every request sent so far, if each is served.
    static function automatic logic [14:0] predicted_entry(longint line, int index);
      logic [14:0] entry;
      entry = entry_of(directory_line(line), index);
      foreach (slots[i]) begin
        if (slots[i].valid && request_error_cause(slots[i].data) < 0 && line_of(request_address(slots[i].data)) == line && int'(slots[i].data[4:0]) == index)
          entry = update_entry(entry, request_opcode(slots[i].data), request_requester(slots[i].data));
      end
      return entry;
    endfunction

    static function automatic logic [31:0] make_packet(int hop, bit write, int register, bit done, int reserved, logic [19:0] data);
      logic [31:0] packet;
      packet[31:28] = 4'(hop);
      packet[27] = write;
      packet[26:25] = 2'(register);
      packet[24] = done;
      packet[23:20] = 4'(reserved);
      packet[19:0] = data;
      return packet;
    endfunction

    static function automatic int queue_packet(logic [31:0] data);
      packet_t packet;
      packet.id = ring_next_id;
      packet.data = data;
      ring_next_id++;
      ring_send_queue.push_back(packet);
      return packet.id;
    endfunction

    static function automatic int schedule_packet(longint cycle, logic [31:0] data);
      packet_t packet;
      packet.id = ring_next_id;
      packet.data = data;
      ring_next_id++;
      ring_scheduled[cycle] = packet;
      return packet.id;
    endfunction

  endclass

  function automatic void fail(string text);
    ds_tb_lib::fail(text);
  endfunction

  function automatic void seed_random(longint unsigned seed);
    ds_tb_lib::seed_random(seed);
  endfunction

  function automatic int unsigned random32(int stream);
    return ds_tb_lib::random32(stream);
  endfunction

  function automatic int random_below(int stream, int limit);
    return ds_tb_lib::random_below(stream, limit);
  endfunction

  function automatic bit chance(int stream, int percent);
    return ds_tb_lib::chance(stream, percent);
  endfunction

  function automatic longint unsigned mix64(longint unsigned value);
    return ds_tb_lib::mix64(value);
  endfunction

  function automatic void ecc_setup();
    ds_tb_lib::ecc_setup();
  endfunction

  function automatic logic [7:0] check_byte(logic [119:0] data);
    return ds_tb_lib::check_byte(data);
  endfunction

  function automatic logic [14:0] entry_of(logic [479:0] entries, int index);
    return ds_tb_lib::entry_of(entries, index);
  endfunction

  function automatic logic [479:0] with_entry(logic [479:0] entries, int index, logic [14:0] value);
    return ds_tb_lib::with_entry(entries, index, value);
  endfunction

  function automatic logic [511:0] line_from_entries(logic [479:0] entries);
    return ds_tb_lib::line_from_entries(entries);
  endfunction

  function automatic logic [479:0] entries_from_line(logic [511:0] line);
    return ds_tb_lib::entries_from_line(line);
  endfunction

  function automatic bit line_checks_ok(logic [511:0] line);
    return ds_tb_lib::line_checks_ok(line);
  endfunction

  function automatic logic [479:0] corrected_entries(logic [511:0] line);
    return ds_tb_lib::corrected_entries(line);
  endfunction

  function automatic bit line_uncorrectable(logic [511:0] line);
    return ds_tb_lib::line_uncorrectable(line);
  endfunction

  function automatic logic [479:0] initial_entries(longint line);
    return ds_tb_lib::initial_entries(line);
  endfunction

  function automatic logic [14:0] update_entry(logic [14:0] entry, int opcode, int requester);
    return ds_tb_lib::update_entry(entry, opcode, requester);
  endfunction

  function automatic logic [39:0] make_address(longint tag, int set, int index);
    return ds_tb_lib::make_address(tag, set, index);
  endfunction

  function automatic longint line_of(logic [39:0] address);
    return ds_tb_lib::line_of(address);
  endfunction

  function automatic int set_of_line(longint line);
    return ds_tb_lib::set_of_line(line);
  endfunction

  function automatic logic [45:0] memory_address(longint line);
    return ds_tb_lib::memory_address(line);
  endfunction

  function automatic logic [63:0] make_request(logic [39:0] address, int opcode, int requester, int tag, int reserved);
    return ds_tb_lib::make_request(address, opcode, requester, tag, reserved);
  endfunction

  function automatic logic [39:0] request_address(logic [63:0] data);
    return ds_tb_lib::request_address(data);
  endfunction

  function automatic int request_opcode(logic [63:0] data);
    return ds_tb_lib::request_opcode(data);
  endfunction

  function automatic int request_requester(logic [63:0] data);
    return ds_tb_lib::request_requester(data);
  endfunction

  function automatic int request_tag(logic [63:0] data);
    return ds_tb_lib::request_tag(data);
  endfunction

  function automatic bit requester_inside(int requester);
    return ds_tb_lib::requester_inside(requester);
  endfunction

  function automatic int request_error_cause(logic [63:0] data);
    return ds_tb_lib::request_error_cause(data);
  endfunction

  function automatic logic [511:0] memory_line(longint line);
    return ds_tb_lib::memory_line(line);
  endfunction

  function automatic logic [479:0] directory_line(longint line);
    return ds_tb_lib::directory_line(line);
  endfunction

  function automatic int take_tag();
    return ds_tb_lib::take_tag();
  endfunction

  function automatic int outstanding_misses_of(longint line);
    return ds_tb_lib::outstanding_misses_of(line);
  endfunction

  function automatic logic [14:0] predicted_entry(longint line, int index);
    return ds_tb_lib::predicted_entry(line, index);
  endfunction

  function automatic logic [31:0] make_packet(int hop, bit write, int register, bit done, int reserved, logic [19:0] data);
    return ds_tb_lib::make_packet(hop, write, register, done, reserved, data);
  endfunction

  function automatic int queue_packet(logic [31:0] data);
    return ds_tb_lib::queue_packet(data);
  endfunction

  function automatic int schedule_packet(longint cycle, logic [31:0] data);
    return ds_tb_lib::schedule_packet(cycle, data);
  endfunction

endpackage
