// Mesh link feedthroughs with two register stages each.
module ds_mesh (
  input  logic         clk,
  input  logic [575:0] we_in,
  input  logic [575:0] ew_in,
  output logic [575:0] we_out,
  output logic [575:0] ew_out
);

  logic [575:0] we_stage1;  // by the west edge
  logic [575:0] we_stage2;  // by the east edge
  logic [575:0] ew_stage1;  // by the east edge
  logic [575:0] ew_stage2;  // by the west edge

  always_ff @(posedge clk) begin
    we_stage1 <= we_in;
    we_stage2 <= we_stage1;
    ew_stage1 <= ew_in;
    ew_stage2 <= ew_stage1;
  end

  assign we_out = we_stage2;
  assign ew_out = ew_stage2;

endmodule
