// Tag array of 64 sets by 16 ways, two tags in each register file word.
module ds_tag_array (
  input  logic              clk,

  // READ, T1, AND COMPARE, T2
  input  logic              read_valid,
  input  logic [5:0]        read_set,
  input  logic              flush_read,
  input  logic [5:0]        flush_set,
  input  logic [28:0]       lookup_tag,
  output logic [15:0]       way_hit,
  output logic [15:0]       way_valid,
  output logic [15:0]       way_dirty,
  output logic [15:0][28:0] way_tag,

  // WRITES
  input  logic              pipe_write,
  input  logic [5:0]        pipe_set,
  input  logic [3:0]        pipe_way,
  input  logic              pipe_mark,
  input  logic [28:0]       pipe_tag,
  input  logic              fill_write,
  input  logic [5:0]        fill_set,
  input  logic [3:0]        fill_way,
  input  logic              fill_dirty,
  input  logic [28:0]       fill_tag,
  output logic              fill_accept,
  input  logic              clear_write,
  input  logic [5:0]        clear_set
);

  // Tag word: {parity, dirty, valid, tag}, even parity over all 32 bits.
  logic [31:0] pipe_word;
  logic [31:0] fill_word;
  logic        macro_read;
  logic [5:0]  macro_set;

  assign pipe_word = {^pipe_tag, pipe_mark, pipe_mark, pipe_tag};
  assign fill_word = {^{fill_dirty, fill_tag} ^ 1'b1, fill_dirty, 1'b1, fill_tag};
  assign macro_read = read_valid | flush_read;
  assign macro_set = flush_read ? flush_set : read_set;

  // PIPELINE WRITE REGISTER
  // The write decided at T2 reaches its macro a cycle later from flops, so
  // the compare and victim choice stay off the macro inputs.
  logic        held_write;
  logic [5:0]  held_set;
  logic [3:0]  held_way;
  logic [31:0] held_word;

  always_ff @(posedge clk) begin
    held_write <= pipe_write;
    held_set <= pipe_set;
    held_way <= pipe_way;
    held_word <= pipe_word;
  end

  // The pipeline's write owns its macro, so a fill tag write waits.
  assign fill_accept = fill_write & ~clear_write & ~(held_write & (held_way[3:1] == fill_way[3:1]));

  // MACROS
  logic [7:0][63:0] read_data;

  for (genvar m = 0; m < 8; m++) begin : gen_macro
    logic        pipe_here;
    logic        fill_here;
    logic        write_enable;
    logic [5:0]  write_set;
    logic [63:0] write_data;
    logic [63:0] write_mask;

    assign pipe_here = held_write & (held_way[3:1] == 3'(m));
    assign fill_here = fill_accept & (fill_way[3:1] == 3'(m));
    assign write_enable = clear_write | pipe_here | fill_here;

    always_comb begin
      if (clear_write) begin
        write_set = clear_set;
        write_data = 64'd0;
        write_mask = {64{1'b1}};
      end else if (pipe_here) begin
        write_set = held_set;
        write_data = {held_word, held_word};
        write_mask = held_way[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
      end else begin
        write_set = fill_set;
        write_data = {fill_word, fill_word};
        write_mask = fill_way[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
      end
    end

    fakeregfile_64x64 u_ram (
      .rdata_out (read_data[m]),
      .raddr_in  (macro_set),
      .ren_in    (macro_read),
      .rclk      (clk),
      .waddr_in  (write_set),
      .wen_in    (write_enable),
      .wdata_in  (write_data),
      .wmask_in  (write_mask),
      .wclk      (clk)
    );
  end

  // WRITE BYPASS
  // A write to the set being read returns the old row. The held write is
  // seen at T2 by the request one behind it, and writes made at the read
  // edge are kept for one cycle, so T2 compares against the newest of the
  // three. All selects come from flops.
  logic        next_same_set;
  logic [15:0] bypass_held;
  logic        bypass_pipe;
  logic [15:0] bypass_pipe_way;
  logic [31:0] bypass_pipe_word;
  logic        bypass_fill;
  logic [15:0] bypass_fill_way;
  logic [31:0] bypass_fill_word;

  always_ff @(posedge clk) begin
    next_same_set <= pipe_set == macro_set;
    bypass_pipe <= held_write & (held_set == macro_set);
    bypass_pipe_way <= 16'd1 << held_way;
    bypass_pipe_word <= held_word;
    bypass_fill <= fill_accept & (fill_set == macro_set);
    bypass_fill_way <= 16'd1 << fill_way;
    bypass_fill_word <= fill_word;
  end

  assign bypass_held = {16{held_write & next_same_set}} & (16'd1 << held_way);

  // COMPARE
  for (genvar w = 0; w < 16; w++) begin : gen_way
    logic [31:0] word;

    always_comb begin
      if (bypass_held[w]) begin
        word = held_word;
      end else if (bypass_pipe && bypass_pipe_way[w]) begin
        word = bypass_pipe_word;
      end else if (bypass_fill && bypass_fill_way[w]) begin
        word = bypass_fill_word;
      end else begin
        word = read_data[w / 2][32 * (w % 2) +: 32];
      end
    end

    // A tag that fails parity reads as an empty way.
    assign way_valid[w] = word[29] & ~^word;
    assign way_dirty[w] = word[30];
    assign way_tag[w] = word[28:0];
    assign way_hit[w] = way_valid[w] & (word[28:0] == lookup_tag);
  end

endmodule
