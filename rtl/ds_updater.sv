// Directory entry update for one request.
module ds_updater (
  input  logic [14:0] entry_in,
  input  logic [2:0]  opcode,
  input  logic [3:0]  requester,
  output logic [14:0] entry_out
);

  localparam logic [2:0] OP_RD    = 3'd0;
  localparam logic [2:0] OP_RFO   = 3'd1;
  localparam logic [2:0] OP_INV   = 3'd2;
  localparam logic [2:0] OP_WC    = 3'd3;
  localparam logic [2:0] OP_WB    = 3'd4;
  localparam logic [2:0] OP_EVICT = 3'd5;

  logic [9:0]  sharers;
  logic [4:0]  owner;
  logic [9:0]  requester_bit;  // one-hot, empty for requesters 10 to 15
  logic        requester_owns;
  logic        legal;
  logic [14:0] updated;

  assign sharers = entry_in[14:5];
  assign owner   = entry_in[4:0];

  always_comb begin
    requester_bit = '0;
    for (int number = 0; number < 10; number++) begin
      requester_bit[number] = (requester == 4'(number));
    end
  end

  assign requester_owns = owner[4] && (owner[3:0] == requester);

  // Illegal opcodes and requesters are stopped before this unit, so they
  // leave the entry alone here rather than decode to an update.
  assign legal = (requester_bit != '0) && (opcode <= OP_EVICT);

  always_comb begin
    case (opcode)
      OP_RD: begin
        updated = requester_owns ? entry_in : {sharers | requester_bit, owner};
      end
      OP_RFO,
      OP_INV: begin
        updated = {10'd0, 1'b1, requester};
      end
      OP_WC: begin
        updated = '0;
      end
      OP_WB: begin
        updated = {sharers | requester_bit, requester_owns ? 5'd0 : owner};
      end
      default: begin
        updated = {sharers & ~requester_bit, requester_owns ? 5'd0 : owner};
      end
    endcase
  end

  assign entry_out = legal ? updated : entry_in;

endmodule
