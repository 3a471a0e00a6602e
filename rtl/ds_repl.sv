// Victim choice: tree pseudo-LRU over way groups and a random way inside the group.
module ds_repl (
  input  logic        clk,
  input  logic        rst,

  // LOOKUP AT T1, RESULT AT T2
  input  logic [5:0]  lookup_set,
  input  logic [15:0] eligible,
  output logic [3:0]  victim_way,
  output logic        victim_found,
  output logic [3:0]  second_way,    // choice with victim_way excluded
  output logic        second_found,

  // TOUCH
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
  logic [15:0]      lfsr_next;

  function automatic logic [2:0] touched(input logic [2:0] node, input logic [1:0] group);
    touched = node;
    touched[0] = !group[1];
    if (group[1]) begin
      touched[2] = !group[0];
    end else begin
      touched[1] = !group[0];
    end
  endfunction

  // LFSR
  assign lfsr_next = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};

  always_ff @(posedge clk) begin
    if (rst) begin
      lfsr <= LFSR_SEED;
    end else begin
      lfsr <= lfsr_next;
    end
  end

  // TREE UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      tree <= '0;
    end else if (touch_valid) begin
      tree[touch_set] <= touched(tree[touch_set], touch_way[3:2]);
    end
  end

  // TREE WALK
  // The lookup is made a cycle ahead of its use, so the touch written at
  // this edge is bypassed and the LFSR value of the next cycle is taken.
  // The tree view is then the one a lookup at T2 would have.
  function automatic logic [1:0] pick_group(input logic [2:0] node, input logic [3:0] usable);
    logic upper_half;
    logic upper_group;

    upper_half = node[0];
    if (upper_half ? (usable[3:2] == 2'b00) : (usable[1:0] == 2'b00)) begin
      upper_half = !upper_half;
    end
    upper_group = upper_half ? node[2] : node[1];
    if (!usable[{upper_half, upper_group}]) begin
      upper_group = !upper_group;
    end
    pick_group = {upper_half, upper_group};
  endfunction

  function automatic logic [1:0] pick_way(input logic [3:0] candidates, input logic [1:0] start);
    logic [3:0] rotated;
    logic [1:0] offset;

    rotated = 4'({candidates, candidates} >> start);
    offset = 2'd0;
    for (int step = 3; step >= 0; step--) begin
      if (rotated[step]) begin
        offset = 2'(step);
      end
    end
    pick_way = start + offset;
  endfunction

  logic [2:0]      node;
  logic [3:0]      group_eligible;
  logic [3:0][1:0] first_in_group;
  logic [1:0]      group;

  assign node = (touch_valid && touch_set == lookup_set) ? touched(tree[lookup_set], touch_way[3:2]) : tree[lookup_set];

  for (genvar index = 0; index < 4; index++) begin : g_group
    assign group_eligible[index] = |eligible[4 * index +: 4];
    assign first_in_group[index] = pick_way(eligible[4 * index +: 4], lfsr_next[1:0]);
  end

  assign group = pick_group(node, group_eligible);

  // SECOND CHOICE, T2
  // The walk with the first way removed is made from the registered
  // inputs of the first, so it stays off the T1 path. Every group's part
  // of it is formed in parallel.
  logic [2:0]       walk_node;
  logic [15:0]      walk_eligible;
  logic [1:0]       walk_start;
  logic [3:0]       walk_group_eligible;
  logic [3:0][1:0]  walk_first;
  logic [3:0][1:0]  walk_second;
  logic [3:0]       walk_two;
  logic [3:0][1:0]  walk_without;
  logic [1:0]       walk_group;
  logic [1:0]       second_group;

  always_ff @(posedge clk) begin
    victim_found <= |group_eligible;
    victim_way <= {group, first_in_group[group]};
    walk_node <= node;
    walk_eligible <= eligible;
    walk_start <= lfsr_next[1:0];
  end

  assign walk_group = victim_way[3:2];

  for (genvar index = 0; index < 4; index++) begin : g_second
    logic [3:0] candidates;
    logic [3:0] others;

    assign candidates = walk_eligible[4 * index +: 4];
    assign others = candidates & ~(4'd1 << walk_first[index]);
    assign walk_group_eligible[index] = |candidates;
    assign walk_first[index] = pick_way(candidates, walk_start);
    assign walk_second[index] = pick_way(others, walk_start);
    assign walk_two[index] = |others;
    assign walk_without[index] = pick_group(walk_node, walk_group_eligible & ~(4'd1 << index));
  end

  assign second_group = walk_without[walk_group];
  assign second_found = walk_two[walk_group] | |(walk_group_eligible & ~(4'd1 << walk_group));
  assign second_way = walk_two[walk_group] ? {walk_group, walk_second[walk_group]} : {second_group, walk_first[second_group]};

endmodule
