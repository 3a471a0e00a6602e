// Victim choice: tree pseudo-LRU over way groups and a random way inside the group.
module ds_repl (
  input  logic        clk,
  input  logic        rst,
  input  logic [5:0]  lookup_set,
  input  logic [15:0] eligible,
  output logic [3:0]  victim_way,
  output logic        victim_found,
  input  logic        touch_valid,
  input  logic [5:0]  touch_set,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  touch_way  // only the group matters to the tree
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam logic [15:0] LFSR_SEED = 16'hACE1;

  // Tree bits per set: [0] picks the half (groups 2-3 when set),
  // [1] picks group 1 over group 0, [2] picks group 3 over group 2.
  logic [63:0][2:0] tree;
  logic [15:0]      lfsr;

  // LFSR
  always_ff @(posedge clk) begin
    if (rst) begin
      lfsr <= LFSR_SEED;
    end else begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
  end

  // TREE UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      tree <= '0;
    end else if (touch_valid) begin
      tree[touch_set][0] <= !touch_way[3];
      if (touch_way[3]) begin
        tree[touch_set][2] <= !touch_way[2];
      end else begin
        tree[touch_set][1] <= !touch_way[2];
      end
    end
  end

  // TREE WALK
  logic [2:0] node;
  logic [3:0] group_eligible;
  logic       upper_half;
  logic       upper_group;
  logic [1:0] group;

  assign node = tree[lookup_set];

  for (genvar index = 0; index < 4; index++) begin : g_group
    assign group_eligible[index] = |eligible[4 * index +: 4];
  end

  always_comb begin
    upper_half = node[0];
    if (upper_half ? (group_eligible[3:2] == 2'b00) : (group_eligible[1:0] == 2'b00)) begin
      upper_half = !upper_half;
    end
    upper_group = upper_half ? node[2] : node[1];
    if (!group_eligible[{upper_half, upper_group}]) begin
      upper_group = !upper_group;
    end
  end

  assign group = {upper_half, upper_group};

  // WAY INSIDE THE GROUP
  logic [3:0] candidates;
  logic [3:0] rotated;
  logic [1:0] offset;

  assign candidates = eligible[4 * group +: 4];
  assign rotated    = 4'({candidates, candidates} >> lfsr[1:0]);

  always_comb begin
    offset = 2'd0;
    for (int step = 3; step >= 0; step--) begin
      if (rotated[step]) begin
        offset = 2'(step);
      end
    end
  end

  assign victim_way   = {group, lfsr[1:0] + offset};
  assign victim_found = |eligible;

endmodule
