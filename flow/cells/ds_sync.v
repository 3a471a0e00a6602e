// Synthesis body of the synchroniser wrapper, two library flops a bit with no inverter between.
// DFFHQN stores the inverse of D, so the second stage takes the first stage's QN and returns
// the true value on its own QN.
(* keep_hierarchy *)
module ds_sync #(
  parameter WIDTH = 1
) (
  input              clk,
  input  [WIDTH-1:0] data_in,
  output [WIDTH-1:0] data_out
);
  wire [WIDTH-1:0] first_n;

  genvar bit;
  generate
    for (bit = 0; bit < WIDTH; bit = bit + 1) begin : gen_bit
      DFFHQNx1_ASAP7_75t_L u_first (.CLK(clk), .D(data_in[bit]), .QN(first_n[bit]));
      DFFHQNx1_ASAP7_75t_L u_second (.CLK(clk), .D(first_n[bit]), .QN(data_out[bit]));
    end
  endgenerate
endmodule
