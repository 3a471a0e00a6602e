module ds_mesh_checker (
  input  logic         core_clk,
  input  logic         core_sample,
  output logic [575:0] mesh_we_in,
  output logic [575:0] mesh_ew_in,
  input  logic [575:0] mesh_we_out,
  input  logic [575:0] mesh_ew_out
);
  import ds_tb_pkg::*;

  longint cycles_seen = 0;
  logic [575:0] west_east [3];     // inputs of this cycle and the two before
  logic [575:0] east_west [3];

  function automatic logic [575:0] random_flit();
    logic [575:0] flit;
    for (int i = 0; i < 18; i++)
      flit[32 * i +: 32] = random32(RNG_MESH);
    return flit;
  endfunction

  always @(negedge core_clk) begin
    mesh_we_in <= random_flit();
    mesh_ew_in <= random_flit();
  end

  // Both links are checked in every cycle, through either reset.
  always @(posedge core_sample) begin
    west_east[2] = west_east[1];
    west_east[1] = west_east[0];
    west_east[0] = mesh_we_in;
    east_west[2] = east_west[1];
    east_west[1] = east_west[0];
    east_west[0] = mesh_ew_in;
    cycles_seen++;
    if (cycles_seen >= 4) begin
      mesh_cycles_checked++;
      if (mesh_we_out !== west_east[2])
        fail("mesh_we_out differs from mesh_we_in two cycles earlier");
      if (mesh_ew_out !== east_west[2])
        fail("mesh_ew_out differs from mesh_ew_in two cycles earlier");
    end
  end

  initial begin
    mesh_we_in = '0;
    mesh_ew_in = '0;
    for (int i = 0; i < 3; i++) begin
      west_east[i] = '0;
      east_west[i] = '0;
    end
  end

endmodule
