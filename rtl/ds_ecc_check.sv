// SEC-DED (128,120) syndrome of a directory word.
module ds_ecc_check (
  input  logic [127:0] word,
  output logic [7:0]   syndrome
);

  // Data bits covered by each Hamming check bit.
  function automatic logic [839:0] cover_table();
    int index;
    index = 0;
    cover_table = '0;
    for (int position = 3; position < 128; position++) begin
      if ((position & (position - 1)) != 0) begin
        for (int check = 0; check < 7; check++) begin
          cover_table[120 * check + index] = position[check];
        end
        index++;
      end
    end
  endfunction

  localparam logic [839:0] COVER = cover_table();

  for (genvar check = 0; check < 7; check++) begin : g_syndrome
    assign syndrome[check] = ^{word[120 + check], word[119:0] & COVER[120 * check +: 120]};
  end

  assign syndrome[7] = ^word;

endmodule
