// Writeback buffer: three dirty victim lines on their way to memory.
module ds_wbb (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_enable,

  // RETIRE REQUESTS
  input  logic                retire_valid,
  input  logic [5:0]          retire_set,
  input  logic [3:0]          retire_way,
  input  logic [28:0]         retire_tag,
  output logic                retire_done,
  input  logic                flush_valid,
  input  logic [5:0]          flush_set,
  input  logic [3:0]          flush_way,
  input  logic [28:0]         flush_tag,
  output logic                flush_done,

  // ROW CHECKS
  output logic [9:0]          victim_query,      // {way, set}
  input  logic                stage_busy,
  input  logic [3:0]          queue_busy,        // by bank: a queued word holds a row of the line

  // BANK CLAIMS
  output logic [3:0]          bank_claim,        // T2 refuses a hit to the bank this cycle
  output logic [3:0]          claim_drain,       // the bank's queue drains only the line's rows this cycle

  // DATA ARRAY
  output logic [3:0]          read_valid,
  output logic [1:0]          read_group,
  output logic [7:0]          read_row,
  input  logic [3:0]          read_grant,
  input  logic [3:0][127:0]   read_word,

  // MEMORY WRITES
  output logic                write_valid,
  output logic [34:0]         write_line,
  output logic [1:0]          write_slot,
  input  logic                write_take,
  input  logic                write_accept,
  input  logic [1:0]          accept_slot,
  output logic                data_valid,
  output logic [511:0]        data,
  input  logic                data_take,

  // READ ORDER
  input  logic [34:0]         block_line,
  output logic                block,

  output logic                empty
);

  // SLOTS
  logic [2:0]              slot_valid;
  logic [2:0]              slot_ready;
  logic [2:0]              slot_presented;
  logic [2:0]              slot_accepted;
  logic [2:0][34:0]        slot_line;
  logic [2:0][3:0][127:0]  slot_word;
  logic [1:0]              alloc_pointer;
  logic [1:0]              request_pointer;
  logic [1:0]              data_pointer;

  function automatic logic [1:0] advance(input logic [1:0] pointer);
    if (pointer == 2'd2) begin
      return 2'd0;
    end else begin
      return pointer + 2'd1;
    end
  endfunction

  // RETIRE ENGINE
  // A line is read only when no pipeline stage and no queued word holds its
  // rows, so the copy carries every update. No new hit can reach it after
  // that, because its tag is already invalid.
  logic        source_flush;
  logic        source_valid;
  logic [5:0]  source_set;
  logic [3:0]  source_way;
  logic [28:0] source_tag;
  logic        start;
  logic        active;
  logic        active_flush;
  logic [1:0]  active_slot;
  logic [3:0]  active_way;
  logic [5:0]  active_set;
  logic [3:0]  granted;
  logic [3:0]  arriving;
  logic [3:0]  arrived;
  logic        finish;

  assign source_flush = flush_valid;
  assign source_valid = retire_valid | flush_valid;
  assign source_set = source_flush ? flush_set : retire_set;
  assign source_way = source_flush ? flush_way : retire_way;
  assign source_tag = source_flush ? flush_tag : retire_tag;
  assign victim_query = {source_way, source_set};
  assign start = source_valid & ~active & ~slot_valid[alloc_pointer] & ~stage_busy & ~(|queue_busy);

  assign read_valid = {4{active}} & ~granted;
  assign read_group = active_way[3:2];
  assign read_row = {active_set, active_way[1:0]};
  assign finish = active & (&(arrived | arriving));
  assign retire_done = finish & ~active_flush;
  assign flush_done = finish & active_flush;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      granted <= 4'd0;
      arriving <= 4'd0;
      arrived <= 4'd0;
    end else begin
      arriving <= read_grant;
      if (start) begin
        active <= 1'b1;
        granted <= 4'd0;
        arrived <= 4'd0;
      end else if (finish) begin
        active <= 1'b0;
      end else begin
        granted <= granted | read_grant;
        arrived <= arrived | arriving;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      active_flush <= source_flush;
      active_slot <= alloc_pointer;
      active_way <= source_way;
      active_set <= source_set;
    end
  end

  // WAIT BOUND
  // Hits to one macro in every cycle keep T3 on the bank's port, and the
  // write queue drains nothing into the macro that T3 reads, so the read of
  // a line, or the drain of its own queued words that the read waits for,
  // could wait for ever, and every later miss with it. The engine counts
  // the cycles in which it waits for a bank: a read not granted, or, before
  // the read, one of the line's rows queued in the bank. At 64 it claims
  // those banks. In the next cycle the pipeline refuses a hit at T2 to a
  // claimed bank, so T3 reads none of its macros in the cycle after, and
  // in that cycle the bank's queue drains only the line's rows, so only a
  // fill word can take the port ahead of the line's read or its queued word.
  localparam int WAIT_LIMIT = 64;

  logic [3:0] wait_banks;
  logic [5:0] wait_count;

  assign wait_banks = active ? (read_valid & ~read_grant) : ({4{source_valid}} & queue_busy);

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= 6'd0;
      bank_claim <= 4'd0;
      claim_drain <= 4'd0;
    end else begin
      bank_claim <= 4'd0;
      claim_drain <= bank_claim;
      if (|wait_banks) begin
        if (wait_count == 6'(WAIT_LIMIT - 1)) begin
          wait_count <= 6'd0;
          bank_claim <= wait_banks;
        end else begin
          wait_count <= wait_count + 6'd1;
        end
      end else begin
        wait_count <= 6'd0;
      end
    end
  end

  // SLOT STATE
  assign write_valid = slot_valid[request_pointer] & slot_ready[request_pointer] & ~slot_presented[request_pointer];
  assign write_line = slot_line[request_pointer];
  assign write_slot = request_pointer;

  // Data leaves only after its request was accepted.
  assign data_valid = slot_valid[data_pointer] & slot_accepted[data_pointer];
  assign data = slot_word[data_pointer];

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 3'd0;
      slot_ready <= 3'd0;
      slot_presented <= 3'd0;
      slot_accepted <= 3'd0;
      alloc_pointer <= 2'd0;
      request_pointer <= 2'd0;
      data_pointer <= 2'd0;
    end else begin
      if (start) begin
        slot_valid[alloc_pointer] <= 1'b1;
        slot_ready[alloc_pointer] <= 1'b0;
        slot_presented[alloc_pointer] <= 1'b0;
        slot_accepted[alloc_pointer] <= 1'b0;
        alloc_pointer <= advance(alloc_pointer);
      end
      if (finish) begin
        slot_ready[active_slot] <= 1'b1;
      end
      if (write_take) begin
        slot_presented[request_pointer] <= 1'b1;
        request_pointer <= advance(request_pointer);
      end
      if (write_accept) begin
        slot_accepted[accept_slot] <= 1'b1;
      end
      if (data_take) begin
        slot_valid[data_pointer] <= 1'b0;
        data_pointer <= advance(data_pointer);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      slot_line[alloc_pointer] <= {source_tag, source_set};
    end
  end

  for (genvar s = 0; s < 3; s++) begin : gen_slot
    for (genvar w = 0; w < 4; w++) begin : gen_word
      logic         gated_clk;
      logic [127:0] word;

      ds_clock_gate u_gate (
        .clk         (clk),
        .enable      (arriving[w] & (active_slot == 2'(s))),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        word <= read_word[w];
      end

      assign slot_word[s][w] = word;
    end
  end

  // READ ORDER
  // A miss to a line held here waits until the line's write is accepted.
  always_comb begin
    block = 1'b0;
    for (int s = 0; s < 3; s++) begin
      block = block | (slot_valid[s] & ~slot_accepted[s] & (slot_line[s] == block_line));
    end
  end

  assign empty = ~|slot_valid;

endmodule
