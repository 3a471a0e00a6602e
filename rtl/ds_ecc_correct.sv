// SEC-DED (128,120) correction of a word from its syndrome.
module ds_ecc_correct (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] word,  // check byte unused, kept for a whole-word port
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]   syndrome,
  output logic [119:0] data,
  output logic         single,
  /* verilator lint_off SYMRSVDWORD */
  output logic         double
  /* verilator lint_on SYMRSVDWORD */
);

  // Hamming position of each data bit, skipping the powers of two
  function automatic logic [839:0] position_table();
    int index;
    index = 0;
    position_table = '0;
    for (int position = 3; position < 128; position++) begin
      if ((position & (position - 1)) != 0) begin
        position_table[7 * index +: 7] = 7'(position);
        index++;
      end
    end
  endfunction

  localparam logic [839:0] POSITION = position_table();

  // Odd overall parity is one flipped bit. A zero Hamming syndrome then
  // points at the overall check bit, and a power of two at a check bit.
  assign single = syndrome[7];
  assign double = !syndrome[7] && (syndrome[6:0] != 7'd0);

  for (genvar bit_index = 0; bit_index < 120; bit_index++) begin : g_flip
    assign data[bit_index] = word[bit_index] ^ (syndrome[7] && (syndrome[6:0] == POSITION[7 * bit_index +: 7]));
  end

endmodule
