// SEC-DED (128,120) decoder and encoder of the directory words.
module ds_ecc (
  input  logic [127:0] decode_word,
  output logic [7:0]   decode_syndrome,
  output logic [119:0] decode_data,
  output logic         decode_single,
  output logic         decode_double,
  input  logic [119:0] encode_data,
  output logic [7:0]   encode_check
);

  // Data bits covered by each check bit. Row 7 is the overall parity with
  // the Hamming bits folded in: a data bit stays in it when its position has
  // an even number of ones, so no tree waits for the Hamming bits.
  function automatic logic [959:0] cover_table();
    int index;
    index = 0;
    cover_table = '0;
    for (int position = 3; position < 128; position++) begin
      if ((position & (position - 1)) != 0) begin
        for (int check = 0; check < 7; check++) begin
          cover_table[120 * check + index] = position[check];
        end
        cover_table[840 + index] = !(^7'(position));
        index++;
      end
    end
  endfunction

  localparam logic [959:0] COVER = cover_table();

  // ENCODE
  for (genvar check = 0; check < 8; check++) begin : g_encode
    assign encode_check[check] = ^(encode_data & COVER[120 * check +: 120]);
  end

  // SYNDROME
  ds_ecc_check u_check (
    .word     (decode_word),
    .syndrome (decode_syndrome)
  );

  // CORRECTION
  ds_ecc_correct u_correct (
    .word     (decode_word),
    .syndrome (decode_syndrome),
    .data     (decode_data),
    .single   (decode_single),
    .double   (decode_double)
  );

endmodule
