// Tag array of 64 sets by 16 ways, two tags in each register file word.
module ds_tag_array (
  input  logic              clk,
  input  logic              test_enable,

  // READ, T1, AND COMPARE, T2
  input  logic              read_valid,
  input  logic [5:0]        read_set,
  input  logic              flush_read,
  input  logic [5:0]        flush_set,
  input  logic [28:0]       lookup_next,       // T1, compared at T2
  output logic [15:0]       way_hit,
  output logic [15:0]       way_valid,
  output logic [15:0]       way_dirty,
  output logic [15:0][28:0] way_tag,
  output logic [15:0][28:0] way_stored_tag,    // macro output, no bypass

  // WRITES
  input  logic              pipe_write,
  input  logic [5:0]        pipe_set,
  input  logic [3:0]        pipe_way,
  input  logic [15:0]       pipe_select,     // pipe_way, one-hot
  input  logic              pipe_mark,
  input  logic [28:0]       pipe_tag,
  input  logic              fill_write,
  input  logic [5:0]        fill_set,
  input  logic [3:0]        fill_way,
  input  logic              fill_dirty,
  input  logic [28:0]       fill_tag,
  output logic              fill_open,         // a fill write offered now is taken
  input  logic              clear_write,
  input  logic [5:0]        clear_set
);

  // Tag word: {parity, dirty, valid, tag}, even parity over all 32 bits.
  logic [31:0] pipe_word;
  logic        macro_read;
  logic [5:0]  macro_set;

  assign pipe_word = {^pipe_tag, pipe_mark, pipe_mark, pipe_tag};
  assign macro_read = read_valid | flush_read;
  assign macro_set = flush_read ? flush_set : read_set;

  // PIPELINE WRITE REGISTER
  // The write decided at T2 is held for a cycle before it enters the
  // macro write register, so the compare and victim choice stay off it.
  logic        held_write;
  logic [5:0]  held_set;
  logic [3:0]  held_way;
  logic [15:0] held_select;
  logic [31:0] held_word;

  always_ff @(posedge clk) begin
    held_write <= pipe_write;
    held_set <= pipe_set;
    held_way <= pipe_way;
    held_select <= pipe_select;
    held_word <= pipe_word;
  end

  // MACRO WRITE REGISTER
  // Every macro input but the write enable is driven from this register.
  // It takes the held pipeline write, a clear, and the set, tag and mask
  // of the fill's next tag write, which are stable while the fill waits.
  // The fill's dirty bit and its decision come in the write cycle. The
  // pipeline's write owns its macro, so a fill tag write to that macro
  // waits.
  logic [7:0] pipe_macro;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      pipe_macro[m] = held_write & (held_way[3:1] == 3'(m));
    end
  end

  logic        write_pipe;
  logic [3:0]  write_pipe_way;
  logic [15:0] write_pipe_select;
  logic [5:0]  write_pipe_set;
  logic [31:0] write_pipe_word;
  logic        write_clear;
  logic [3:0]  write_other_way;
  logic [5:0]  write_other_set;
  logic [31:0] write_other_word;  // dirty bit clear, parity without it
  logic [7:0]  write_from_pipe;
  logic [31:0] write_fill_word;
  logic [7:0]  write_enable;

  // Four copies of each half select per macro, so no mask driver has
  // more than eight macro pins. The copies differ only while test_enable
  // is set, which keeps synthesis from merging them.
  logic [7:0][7:0] write_mask;
  logic [7:0][7:0] write_mask_next;

  always_ff @(posedge clk) begin
    write_pipe <= held_write;
    write_pipe_way <= held_way;
    write_pipe_select <= held_select;
    write_pipe_set <= held_set;
    write_pipe_word <= held_word;
    write_clear <= clear_write;
    write_other_way <= fill_way;
    write_other_set <= clear_write ? clear_set : fill_set;
    write_other_word <= clear_write ? 32'd0 : {~^fill_tag, 1'b0, 1'b1, fill_tag};
    write_from_pipe <= pipe_macro;
    write_mask <= write_mask_next;
  end

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      for (int g = 0; g < 8; g++) begin
        if (clear_write) begin
          write_mask_next[m][g] = 1'b1;
        end else if (pipe_macro[m]) begin
          write_mask_next[m][g] = held_way[0] == (g >= 4);
        end else begin
          write_mask_next[m][g] = fill_way[0] == (g >= 4);
        end
        case (g % 4)
          1: write_mask_next[m][g] = write_mask_next[m][g] | test_enable;
          2: write_mask_next[m][g] = write_mask_next[m][g] & ~test_enable;
          3: write_mask_next[m][g] = write_mask_next[m][g] ^ test_enable;
          default: ;
        endcase
      end
    end
  end

  // A clear or the pipeline write in the fill's macro refuses the fill.
  // Both are known a cycle ahead, so the answer to the fill is a flop.
  logic fill_accept;

  always_ff @(posedge clk) begin
    fill_open <= ~clear_write & ~|(pipe_macro & (8'd1 << fill_way[3:1]));
  end

  assign fill_accept = fill_write & fill_open;
  assign write_fill_word = {write_other_word[31] ^ fill_dirty, write_other_word[30] | fill_dirty, write_other_word[29:0]};

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      write_enable[m] = write_clear | write_from_pipe[m] | (fill_accept & (write_other_way[3:1] == 3'(m)));
    end
  end

  // MACROS
  logic [7:0][63:0] read_data;

  for (genvar m = 0; m < 8; m++) begin : gen_macro
    logic [5:0]  set;
    logic [31:0] word;
    logic [63:0] mask;

    assign set = write_from_pipe[m] ? write_pipe_set : write_other_set;

    always_comb begin
      if (write_from_pipe[m]) begin
        word = write_pipe_word;
      end else if (write_clear) begin
        word = 32'd0;
      end else begin
        word = write_fill_word;
      end
    end

    for (genvar b = 0; b < 64; b++) begin : gen_mask
      assign mask[b] = write_mask[m][b / 8];
    end

    fakeregfile_64x64 u_ram (
      .rdata_out (read_data[m]),
      .raddr_in  (macro_set),
      .ren_in    (macro_read),
      .rclk      (clk),
      .waddr_in  (set),
      .wen_in    (write_enable[m]),
      .wdata_in  ({word, word}),
      .wmask_in  (mask),
      .wclk      (clk)
    );
  end

  // WRITE BYPASS
  // A read returns the row as it was before the writes at its own edge.
  // Three writes can be newer than the row a T2 compare sees: the held
  // write of the request one ahead, the pipeline write in the write
  // register, and the writes and clears made at the read edge, which are
  // kept for a cycle. The newest is taken. All selects come from flops,
  // and the ways are one-hot.
  logic        held_same_set;
  logic        pipe_same_set;
  logic        last_pipe;
  logic [15:0] last_pipe_select;
  logic [31:0] last_pipe_word;
  logic        last_fill;
  logic [15:0] last_fill_select;
  logic [31:0] last_fill_word;
  logic        last_clear;

  always_ff @(posedge clk) begin
    held_same_set <= pipe_set == macro_set;
    pipe_same_set <= held_set == macro_set;
    last_pipe <= write_pipe & (write_pipe_set == macro_set);
    last_pipe_select <= write_pipe_select;
    last_pipe_word <= write_pipe_word;
    last_fill <= fill_accept & (write_other_set == macro_set);
    last_fill_select <= 16'd1 << write_other_way;
    last_fill_word <= write_fill_word;
    last_clear <= write_clear & (write_other_set == macro_set);
  end

  // LOOKUP COPIES
  // Each pair of tag macros compares against its own copy of the lookup
  // tag, loaded at T1, so no flop drives all sixteen compares across the
  // band. The copies differ only while test_enable is set, which keeps
  // synthesis from merging them.
  logic [3:0][28:0] lookup_copy;

  always_ff @(posedge clk) begin
    lookup_copy[0] <= lookup_next;
    lookup_copy[1] <= lookup_next | {29{test_enable}};
    lookup_copy[2] <= lookup_next & ~{29{test_enable}};
    lookup_copy[3] <= lookup_next ^ {29{test_enable}};
  end

  // BYPASS MATCHES
  // A bypassed word was written by the slice, so its parity holds. Each
  // newer word is compared once with the lookup, and a way takes the
  // match of the word it bypasses, so the macro output alone runs through
  // the full compare.
  logic held_match;
  logic pipe_match;
  logic last_pipe_match;
  logic last_fill_match;

  assign held_match = held_word[29] & (held_word[28:0] == lookup_copy[0]);
  assign pipe_match = write_pipe_word[29] & (write_pipe_word[28:0] == lookup_copy[1]);
  assign last_pipe_match = last_pipe_word[29] & (last_pipe_word[28:0] == lookup_copy[2]);
  assign last_fill_match = last_fill_word[29] & (last_fill_word[28:0] == lookup_copy[3]);

  // COMPARE
  for (genvar w = 0; w < 16; w++) begin : gen_way
    logic        from_held;
    logic        from_pipe;
    logic        from_last_pipe;
    logic        from_last_fill;
    logic        bypass;
    logic [31:0] bypass_word;
    logic        bypass_hit;
    logic [31:0] macro_word;
    logic        macro_valid;
    logic        macro_hit;

    assign from_held = held_write & held_same_set & held_select[w];
    assign from_pipe = write_pipe & pipe_same_set & write_pipe_select[w];
    assign from_last_pipe = last_pipe & last_pipe_select[w];
    assign from_last_fill = last_fill & last_fill_select[w];
    assign bypass = from_held | from_pipe | from_last_pipe | from_last_fill | last_clear;

    always_comb begin
      if (from_held) begin
        bypass_word = held_word;
        bypass_hit = held_match;
      end else if (from_pipe) begin
        bypass_word = write_pipe_word;
        bypass_hit = pipe_match;
      end else if (from_last_pipe) begin
        bypass_word = last_pipe_word;
        bypass_hit = last_pipe_match;
      end else if (from_last_fill) begin
        bypass_word = last_fill_word;
        bypass_hit = last_fill_match;
      end else begin
        bypass_word = 32'd0;
        bypass_hit = 1'b0;
      end
    end

    // A tag that fails parity reads as an empty way.
    assign macro_word = read_data[w / 2][32 * (w % 2) +: 32];
    assign macro_valid = macro_word[29] & ~^macro_word;
    assign macro_hit = macro_valid & (macro_word[28:0] == lookup_copy[w / 4]);

    assign way_valid[w] = bypass ? bypass_word[29] : macro_valid;
    assign way_dirty[w] = bypass ? bypass_word[30] : macro_word[30];
    assign way_tag[w] = bypass ? bypass_word[28:0] : macro_word[28:0];
    assign way_hit[w] = bypass ? bypass_hit : macro_hit;
    assign way_stored_tag[w] = macro_word[28:0];
  end

endmodule
