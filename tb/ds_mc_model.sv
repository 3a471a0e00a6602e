module ds_mc_model (
  input  logic         core_clk,
  input  logic         core_sample,
  input  logic         core_rst_n,
  input  logic         mc_req_valid,
  output logic         mc_req_ready,
  input  logic         mc_req_write,
  input  logic [45:0]  mc_req_addr,
  output logic         mc_rdata_valid,
  input  logic         mc_rdata_ready,
  output logic [511:0] mc_rdata,
  input  logic         mc_wdata_valid,
  output logic         mc_wdata_ready,
  input  logic [511:0] mc_wdata
);
  import ds_tb_pkg::*;

  // STATE
  typedef struct {
    longint line;
    longint due;
    longint write_needed;          // serial of the last earlier write to the line, -1 for none
    bit have_data;
    logic [511:0] data;
  } read_t;

  typedef struct {
    bit read;
    longint serial;                // write serial of a write
  } order_t;

  read_t read_queue [$];
  order_t order_queue [$];         // every request in arrival order, in the in-order queue mode
  longint write_request_lines [$]; // write requests still without data, oldest first
  longint write_request_serials [$];
  logic [511:0] write_beats [$];   // data beats still without a request
  longint write_serial = 0;        // serial of the next write request
  longint writes_applied = 0;      // write requests applied, in request order
  bit presenting = 0;
  int pending_reads_of [longint];

  longint requests_presented = 0;  // write requests seen at the port
  longint beats_presented = 0;
  longint requests_transferred = 0;
  longint beats_transferred = 0;
  bit previous_req_held = 0;
  bit previous_beat_held = 0;
  logic previous_write;
  logic [45:0] previous_addr;

  // MEMORY ORDER
  function automatic void snapshot_waiting_reads(longint line, longint serial);
    foreach (read_queue[i]) begin
      if (!read_queue[i].have_data && read_queue[i].line == line && read_queue[i].write_needed == serial) begin
        read_queue[i].data = memory_line(line);
        read_queue[i].have_data = 1;
      end
    end
  endfunction

  function automatic void apply_write(longint line, longint serial, logic [511:0] data);
    if (mc_check_write_data) begin
      mc_writes_checked++;
      if (data != line_from_entries(directory_line(line)))
        fail($sformatf("write of line %h carries data that is not the line's directory image", line));
    end
    mem_image[line] = data;
    if (faulty_lines.exists(line))
      faulty_lines.delete(line);
    writes_applied++;
    snapshot_waiting_reads(line, serial);
  endfunction

  function automatic void take_write_request(longint line);
    mc_writes++;
    if (writes_of_line.exists(line))
      writes_of_line[line]++;
    else
      writes_of_line[line] = 1;
    if (count_flush_writes) begin
      if (flush_writes.exists(line))
        flush_writes[line]++;
      else
        flush_writes[line] = 1;
    end
    if (track_writes)
      written_lines.push_back(line);
    if (mc_queue_depth > 0) begin
      order_t order;
      order.read = 0;
      order.serial = write_serial;
      order_queue.push_back(order);
    end
    if (write_beats.size() > 0)
      apply_write(line, write_serial, write_beats.pop_front());
    else begin
      write_request_lines.push_back(line);
      write_request_serials.push_back(write_serial);
    end
    write_serial++;
  endfunction

  function automatic void take_write_beat(logic [511:0] data);
    if (write_request_lines.size() > 0) begin
      longint line;
      longint serial;
      line = write_request_lines.pop_front();
      serial = write_request_serials.pop_front();
      apply_write(line, serial, data);
    end
    else
      write_beats.push_back(data);
  endfunction

  function automatic void take_read_request(longint line);
    read_t entry;
    mc_reads++;
    read_taken_at[line] = core_now;
    if (reads_of_line.exists(line))
      reads_of_line[line]++;
    else
      reads_of_line[line] = 1;

    // No read of a line while an earlier read of it is still out.
    if (pending_reads_of.exists(line) && pending_reads_of[line] > 0)
      fail($sformatf("line %h read again while its earlier read is outstanding", line));
    if (pending_reads_of.exists(line))
      pending_reads_of[line]++;
    else
      pending_reads_of[line] = 1;

    entry.line = line;
    entry.due = core_now + mc_read_latency + random_below(RNG_MC, mc_latency_spread + 1);
    entry.write_needed = -1;
    foreach (write_request_lines[i])
      if (write_request_lines[i] == line)
        entry.write_needed = write_request_serials[i];
    entry.have_data = entry.write_needed < 0;
    entry.data = entry.have_data ? memory_line(line) : '0;
    read_queue.push_back(entry);
    if (mc_queue_depth > 0) begin
      order_t order;
      order.read = 1;
      order.serial = -1;
      order_queue.push_back(order);
    end
  endfunction

  function automatic logic [511:0] corrupt(longint line, logic [511:0] data);
    logic [511:0] result;
    int word;
    int first;
    int second;
    result = data;
    if (mc_inject_line >= 0 && mc_inject_line != line)
      return result;
    word = mc_inject_word >= 0 ? mc_inject_word : random_below(RNG_MC, 4);
    if (mc_inject_double > 0) begin
      first = random_below(RNG_MC, 128);
      second = (first + 1 + random_below(RNG_MC, 127)) % 128;
      result[128 * word + first] = ~result[128 * word + first];
      result[128 * word + second] = ~result[128 * word + second];
      mc_inject_double--;
      mc_doubles_injected++;
      poisoned[line] = 1;
    end
    else if (mc_inject_single > 0 || chance(RNG_MC, mc_single_percent)) begin
      first = mc_inject_bit >= 0 ? mc_inject_bit : random_below(RNG_MC, 128);
      result[128 * word + first] = ~result[128 * word + first];
      if (mc_inject_single > 0)
        mc_inject_single--;
      mc_singles_injected++;
    end
    return result;
  endfunction

  function automatic void drop_everything();
    read_queue.delete();
    order_queue.delete();
    write_request_lines.delete();
    write_request_serials.delete();
    write_beats.delete();
    pending_reads_of.delete();
    presenting = 0;
    requests_presented = 0;
    beats_presented = 0;
    requests_transferred = 0;
    beats_transferred = 0;
    previous_req_held = 0;
    previous_beat_held = 0;
    writes_applied = write_serial; // dropped writes count as done for the queue
  endfunction


  // PORT CHECKS AND TRANSFERS
  // The port checks rest while a reset is near. The readies and the return valid
  // are driven low from the falling edge after core_rst_n falls, so no edge that
  // samples the pin low moves anything, and the guard below keeps it so.
  logic [3:0] reset_history = '0;

  always @(posedge core_sample) begin
    bit checking;
    reset_history = {reset_history[2:0], core_rst_n};
    checking = &reset_history;

    if (!core_rst_n && ((mc_req_valid && mc_req_ready) || (mc_wdata_valid && mc_wdata_ready) || mc_rdata_valid))
      fail("memory controller model moved a request, data beat or return at an edge that samples core_rst_n low");

    if (checking) begin
      if (mc_req_valid) begin
        if (mc_req_addr[45:41] != 5'b11111 || mc_req_addr[5:0] != 6'd0)
          fail($sformatf("mc_req_addr %h is not a directory line address", mc_req_addr));
      end
      if (previous_req_held && (!mc_req_valid || mc_req_write !== previous_write || mc_req_addr !== previous_addr))
        fail("memory request changed before it was taken");
    end
    if (mc_req_valid && mc_req_write && !previous_req_held)
      requests_presented++;
    if (mc_wdata_valid && !previous_beat_held) begin
      beats_presented++;
      if (checking && beats_presented > requests_presented)
        fail("write data beat presented before its write request");
    end

    if (mc_req_valid && !mc_req_ready && mc_queue_depth > 0 && order_queue.size() >= mc_queue_depth)
      mc_queue_full_cycles++;
    if (mc_req_valid && mc_req_ready) begin
      if (record_transfers)
        transfers.push_back('{mc_req_write, longint'(mc_req_addr[40:6]), core_now});
      if (mc_req_write) begin
        requests_transferred++;
        take_write_request(longint'(mc_req_addr[40:6]));
      end
      else
        take_read_request(longint'(mc_req_addr[40:6]));
    end
    if (mc_wdata_valid && mc_wdata_ready) begin
      beats_transferred++;
      mc_beats++;
      take_write_beat(mc_wdata);
    end
    if (mc_rdata_valid && mc_rdata_ready) begin
      read_t head;
      head = read_queue.pop_front();
      if (pending_reads_of.exists(head.line))
        pending_reads_of[head.line]--;
      presenting = 0;
      mc_returns++;
      returned_at[head.line] = core_now;
      mc_last_return = core_now;
      if (order_queue.size() > 0)
        void'(order_queue.pop_front());
    end
    else if (mc_rdata_valid)
      mc_stalled_returns++;

    // In-order queue: a write leaves the head once its data is in memory
    while (order_queue.size() > 0 && !order_queue[0].read && writes_applied > order_queue[0].serial)
      void'(order_queue.pop_front());
    mc_queue_used = order_queue.size();
    mc_queue_head_read = order_queue.size() > 0 && order_queue[0].read;

    mc_writes_waiting = write_request_lines.size() + write_beats.size();
    mc_writes_without_data = write_request_lines.size();
    mc_reads_open = read_queue.size();
    previous_req_held = mc_req_valid && !mc_req_ready;
    previous_beat_held = mc_wdata_valid && !mc_wdata_ready;
    previous_write = mc_req_write;
    previous_addr = mc_req_addr;

    begin
      longint started;
      longint finished;
      int in_flight;
      started = requests_presented > beats_presented ? requests_presented : beats_presented;
      finished = requests_transferred < beats_transferred ? requests_transferred : beats_transferred;
      in_flight = int'(started - finished);
      if (in_flight > wbb_peak)
        wbb_peak = in_flight;
    end
  end

  // DRIVE
  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      drop_everything();
      mc_req_ready <= 1'b0;
      mc_wdata_ready <= 1'b0;
      mc_rdata_valid <= 1'b0;
      mc_rdata <= '0;
    end
    else begin
      mc_req_ready <= chance(RNG_MC, mc_req_ready_percent) && (mc_queue_depth == 0 || order_queue.size() < mc_queue_depth);
      mc_wdata_ready <= chance(RNG_MC, mc_wdata_ready_percent);
      if (!presenting && read_queue.size() > 0 && (!mc_hold_reads || mc_release_reads > 0) && read_queue[0].have_data && read_queue[0].due <= core_now
          && (mc_queue_depth == 0 || order_queue.size() == 0 || order_queue[0].read)) begin
        if (!chance(RNG_MC, mc_rdata_gap_percent)) begin
          presenting = 1;
          if (mc_hold_reads)
            mc_release_reads--;
          read_queue[0].data = corrupt(read_queue[0].line, read_queue[0].data);
          if (!poisoned.exists(read_queue[0].line) && line_uncorrectable(read_queue[0].data))
            poisoned[read_queue[0].line] = 1;
        end
      end
      mc_rdata_valid <= presenting;
      mc_rdata <= presenting ? read_queue[0].data : {16{random32(RNG_MC)}};
    end
  end

  initial begin
    mc_req_ready = 1'b0;
    mc_wdata_ready = 1'b0;
    mc_rdata_valid = 1'b0;
    mc_rdata = '0;
    previous_write = 1'b0;
    previous_addr = '0;
  end

endmodule
