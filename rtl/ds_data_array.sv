// Data array of four banks, each of four single-port 256x128 macros.
module ds_data_array (
  input  logic                clk,

  // PIPELINE READ, T3, AND WORD, T4
  input  logic [3:0]          read_valid,
  input  logic [3:0][1:0]     read_group,
  input  logic [3:0][7:0]     read_row,
  output logic [127:0]        read_word,

  // WRITE QUEUE DRAINS
  input  logic [3:0]          drain_valid,
  input  logic [3:0][1:0]     drain_group,
  input  logic [3:0][7:0]     drain_row,
  input  logic [3:0][127:0]   drain_word,
  output logic [3:0]          drain_grant,

  // FILL WRITES
  input  logic [3:0]          fill_valid,
  input  logic [1:0]          fill_group,
  input  logic [7:0]          fill_row,
  input  logic [3:0][127:0]   fill_word,
  output logic [3:0]          fill_grant,

  // VICTIM READS
  input  logic [3:0]          victim_valid,
  input  logic [1:0]          victim_group,
  input  logic [7:0]          victim_row,
  output logic [3:0]          victim_grant,
  output logic [3:0][127:0]   victim_word
);

  // PORT ARBITRATION
  // The pipeline read comes first. A bank has one write bus, which a fill
  // write takes before a drain, because a fill holds a miss-buffer entry
  // while a queued word only waits. The write queue never offers a drain
  // into the macro that T3 reads. A victim read needs the bank's output
  // mux, so it waits for a cycle with no other access in its bank. The
  // writeback buffer makes such a cycle when the read has waited 64 cycles
  // (its claim: no T3 read in the bank, and no drain but the victim's own
  // rows), so only a fill word can still take the port ahead of it.
  logic [3:0]       read_done;
  logic [3:0][1:0]  output_group;
  logic [3:0][127:0] bank_word;

  for (genvar b = 0; b < 4; b++) begin : gen_bank
    logic [3:0][127:0] macro_word;
    logic [127:0]      write_word;

    assign fill_grant[b] = fill_valid[b] & ~(read_valid[b] & (read_group[b] == fill_group));
    assign drain_grant[b] = drain_valid[b] & ~fill_grant[b];
    assign victim_grant[b] = victim_valid[b] & ~read_valid[b] & ~drain_grant[b] & ~fill_grant[b];
    assign write_word = fill_grant[b] ? fill_word[b] : drain_word[b];

    for (genvar g = 0; g < 4; g++) begin : gen_group
      logic       read_here;
      logic       drain_here;
      logic       fill_here;
      logic       victim_here;
      logic [7:0] address;

      assign read_here = read_valid[b] & (read_group[b] == 2'(g));
      assign drain_here = drain_grant[b] & (drain_group[b] == 2'(g));
      assign fill_here = fill_grant[b] & (fill_group == 2'(g));
      assign victim_here = victim_grant[b] & (victim_group == 2'(g));

      always_comb begin
        if (read_here) begin
          address = read_row[b];
        end else if (fill_here) begin
          address = fill_row;
        end else if (drain_here) begin
          address = drain_row[b];
        end else begin
          address = victim_row;
        end
      end

      fakeram_256x128 u_ram (
        .rd_out  (macro_word[g]),
        .addr_in (address),
        .we_in   (~read_here & (drain_here | fill_here)),
        .wd_in   (write_word),
        .clk     (clk),
        .ce_in   (read_here | drain_here | fill_here | victim_here)
      );
    end

    always_ff @(posedge clk) begin
      read_done[b] <= read_valid[b];
      output_group[b] <= read_valid[b] ? read_group[b] : victim_group;
    end

    assign bank_word[b] = macro_word[output_group[b]];
    assign victim_word[b] = bank_word[b];
  end

  // BANK SELECT
  always_comb begin
    read_word = 128'd0;
    for (int b = 0; b < 4; b++) begin
      if (read_done[b]) begin
        read_word = bank_word[b];
      end
    end
  end

endmodule
