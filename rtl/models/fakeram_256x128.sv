// Simulation model of the fakeram_256x128 single-port SRAM macro.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  // An enabled access reads the old row, and a write replaces it whole.
  // Without ce_in the output is unknown, so only the cycle after an
  // enabled access may use it.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
