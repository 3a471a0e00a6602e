// Memory controller interface: line reads and writes, read return and write data.
module ds_mcif (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  // MEMORY CONTROLLER
  output logic         mc_req_valid,
  input  logic         mc_req_ready,
  output logic         mc_req_write,
  output logic [45:0]  mc_req_addr,
  input  logic         mc_rdata_valid,
  output logic         mc_rdata_ready,
  output logic         mc_wdata_valid,
  input  logic         mc_wdata_ready,
  output logic [511:0] mc_wdata,

  // READS OF THE MISS BUFFER
  input  logic         read_valid,
  input  logic [34:0]  read_line,
  input  logic         read_blocked,
  output logic         read_take,
  input  logic         fill_ready_next,   // fill buffer free at the next edge, no return
  input  logic         fill_ready_after,  // the same, with a return at this edge
  output logic         return_take,

  // WRITES OF THE WRITEBACK BUFFER
  input  logic         write_valid,
  input  logic [34:0]  write_line,
  input  logic [1:0]   write_slot,
  output logic         write_take,
  output logic         write_accept,
  output logic [1:0]   accept_slot,
  input  logic         data_valid,
  input  logic [511:0] data,
  output logic         data_take,

  output logic         idle
);

  // REQUEST REGISTERS
  // The request holds until it is accepted. Reads and writes alternate when
  // both wait. A request is taken into the staging register whenever that
  // is empty, and goes straight to the port register when that is free, so
  // the port's ready never reaches the miss buffer or the writeback buffer.
  logic        request_valid;
  logic        request_write;
  logic [34:0] request_line;
  logic [1:0]  request_slot;
  logic        stage_valid;
  logic        stage_write;
  logic [34:0] stage_line;
  logic [1:0]  stage_slot;
  logic        prefer_write;
  logic        read_ok;
  logic        pick_write;
  logic        pick_read;
  logic        pick_any;
  logic [34:0] pick_line;
  logic        open;

  assign read_ok = read_valid & ~read_blocked;
  assign pick_write = write_valid & (~read_ok | prefer_write);
  assign pick_read = read_ok & ~pick_write;
  assign read_take = ~stage_valid & pick_read;
  assign write_take = ~stage_valid & pick_write;
  assign pick_any = read_take | write_take;
  assign pick_line = pick_write ? write_line : read_line;
  assign open = ~request_valid | mc_req_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      stage_valid <= 1'b0;
      prefer_write <= 1'b0;
    end else begin
      if (open) begin
        request_valid <= stage_valid | pick_any;
        request_write <= stage_valid ? stage_write : write_take;
      end
      if (stage_valid) begin
        stage_valid <= ~open;
      end else begin
        stage_valid <= pick_any & ~open;
      end
      if (pick_any) begin
        prefer_write <= read_take;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (open) begin
      request_line <= stage_valid ? stage_line : pick_line;
      request_slot <= stage_valid ? stage_slot : write_slot;
    end
    if (!stage_valid) begin
      stage_write <= write_take;
      stage_line <= pick_line;
      stage_slot <= write_slot;
    end
  end

  assign mc_req_valid = request_valid;
  assign mc_req_write = request_write;
  assign mc_req_addr = {5'b11111, request_line, 6'd0};
  assign write_accept = request_valid & mc_req_ready & request_write;
  assign accept_slot = request_slot;

  // READ RETURN
  logic rdata_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      rdata_ready <= 1'b0;
    end else begin
      rdata_ready <= return_take ? fill_ready_after : fill_ready_next;
    end
  end

  assign mc_rdata_ready = rdata_ready;
  assign return_take = mc_rdata_valid & rdata_ready;

  // WRITE DATA
  // Two beat registers, filled and drained in turn. A beat of the writeback
  // buffer is taken whenever the register it would fill is empty, so the
  // port's ready reaches neither the registers' clock gates nor the writeback
  // buffer, only the two valid flags and the drain pointer. With one register
  // loaded on "empty or transferring", the ready drove the gate's enable
  // across the south band and missed setup by 59 ps at global route
  // (specification, Decisions as built).
  logic [1:0]         beat_valid;
  logic               fill_pick;     // register that the next beat fills
  logic               drain_pick;    // register presented on the port
  logic [1:0]         beat_clk;
  logic [1:0][511:0]  beat;
  logic               beat_transfer;

  assign data_take = data_valid & ~beat_valid[fill_pick];
  assign beat_transfer = beat_valid[drain_pick] & mc_wdata_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 2'b00;
      fill_pick <= 1'b0;
      drain_pick <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (data_take && fill_pick == 1'(i)) begin
          beat_valid[i] <= 1'b1;
        end else if (beat_transfer && drain_pick == 1'(i)) begin
          beat_valid[i] <= 1'b0;
        end
      end
      if (data_take) begin
        fill_pick <= ~fill_pick;
      end
      if (beat_transfer) begin
        drain_pick <= ~drain_pick;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : gen_beat
    ds_clock_gate u_gate (
      .clk         (clk),
      .enable      (data_take & (fill_pick == 1'(i))),
      .test_enable (test_enable),
      .gated_clk   (beat_clk[i])
    );

    always_ff @(posedge beat_clk[i]) begin
      beat[i] <= data;
    end
  end

  assign mc_wdata_valid = beat_valid[drain_pick];
  assign mc_wdata = beat[drain_pick];

  assign idle = ~request_valid & ~stage_valid & ~|beat_valid;

endmodule
