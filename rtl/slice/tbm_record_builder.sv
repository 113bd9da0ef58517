module tbm_record_builder #(
  parameter int N_ENGINES = 4
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  input  logic [N_ENGINES-1:0]         engine_rec_valid,
  input  logic [N_ENGINES-1:0][127:0]  engine_rec_data,
  output logic [N_ENGINES-1:0][3:0]    lane_free,

  output logic                         rec_valid,
  input  logic                         rec_ready,
  output logic [127:0]                 rec_data,
  output logic                         record_sent
);

  localparam int LANE_DEPTH  = 8;
  localparam int RECORD_BITS = 119;
  localparam int ENGINE_BITS = (N_ENGINES > 1) ? $clog2(N_ENGINES) : 1;

  // output register and two places behind it, counted without rec_ready
  logic [2:0]             slot_valid;
  logic [RECORD_BITS-1:0] slot_data [3];
  logic                   read_pending;
  logic [1:0]             occupied;

  assign occupied = 2'(slot_valid[0]) + 2'(slot_valid[1]) + 2'(slot_valid[2]) + 2'(read_pending);

  // record buffer state
  logic [6:0] buffer_write_pointer;
  logic [6:0] buffer_read_pointer;
  logic [7:0] buffer_count;
  logic       buffer_empty;
  logic       buffer_full;
  logic       direct_room;
  logic       read_issue;

  assign buffer_empty = buffer_count == 8'd0;
  assign buffer_full  = buffer_count == 8'd128;
  assign direct_room  = buffer_empty && !read_pending && occupied != 2'd3;
  assign read_issue   = !buffer_empty && occupied != 2'd3;

  // staging lanes, one for each engine
  logic [N_ENGINES-1:0]                   lane_nonempty;
  logic [N_ENGINES-1:0]                   lane_write;
  logic [N_ENGINES-1:0]                   lane_read;
  logic [N_ENGINES-1:0][RECORD_BITS-1:0]  lane_head_data;
  logic [N_ENGINES-1:0]                   engine_direct;

  for (genvar e = 0; e < N_ENGINES; e++) begin : g_lane
    logic [2:0]             head;
    logic [2:0]             tail;
    logic [3:0]             count;
    logic [RECORD_BITS-1:0] entry [LANE_DEPTH];

    assign lane_write[e]    = engine_rec_valid[e] && !engine_direct[e];
    assign lane_nonempty[e] = count != 4'd0;
    assign lane_free[e]     = 4'(LANE_DEPTH) - count;
    assign lane_head_data[e] = entry[head];

    for (genvar i = 0; i < LANE_DEPTH; i++) begin : g_entry
      logic entry_clk;

      tbm_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (lane_write[e] && tail == 3'(i)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      logic [RECORD_BITS-1:0] word;

      always_ff @(posedge entry_clk) begin
        word <= engine_rec_data[e][RECORD_BITS-1:0];
      end

      assign entry[i] = word;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        head  <= 3'd0;
        tail  <= 3'd0;
        count <= 4'd0;
      end else begin
        head  <= head + 3'(lane_read[e]);
        tail  <= tail + 3'(lane_write[e]);
        count <= count + 4'(lane_write[e]) - 4'(lane_read[e]);
      end
    end
  end

  // drain one lane a cycle, round robin
  logic [ENGINE_BITS-1:0] turn;
  logic                   lane_pick_valid;
  logic [ENGINE_BITS-1:0] lane_pick;
  logic                   drain;
  logic                   drain_direct;
  logic                   buffer_write;

  always_comb begin
    lane_pick_valid = 1'b0;
    lane_pick       = '0;
    for (int step = N_ENGINES - 1; step >= 0; step--) begin
      logic [ENGINE_BITS-1:0] candidate;
      candidate = ENGINE_BITS'((int'(turn) + step) % N_ENGINES);
      if (lane_nonempty[candidate]) begin
        lane_pick_valid = 1'b1;
        lane_pick       = ENGINE_BITS'(candidate);
      end
    end
  end

  assign drain_direct = lane_pick_valid && direct_room;
  assign buffer_write = lane_pick_valid && !direct_room && !buffer_full;
  assign drain        = drain_direct || buffer_write;

  for (genvar e = 0; e < N_ENGINES; e++) begin : g_read
    assign lane_read[e] = drain && lane_pick == ENGINE_BITS'(e);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= '0;
    end else if (drain) begin
      turn <= (int'(lane_pick) == N_ENGINES - 1) ? '0 : lane_pick + 1'b1;
    end
  end

  // with every lane and the buffer empty, one engine record goes straight out
  logic                   engine_pick_valid;
  logic [ENGINE_BITS-1:0] engine_pick;

  always_comb begin
    engine_pick_valid = 1'b0;
    engine_pick       = '0;
    for (int e = N_ENGINES - 1; e >= 0; e--) begin
      if (engine_rec_valid[e]) begin
        engine_pick_valid = 1'b1;
        engine_pick       = ENGINE_BITS'(e);
      end
    end
  end

  logic engine_direct_any;

  assign engine_direct_any = engine_pick_valid && lane_nonempty == '0 && direct_room;

  for (genvar e = 0; e < N_ENGINES; e++) begin : g_direct
    assign engine_direct[e] = engine_direct_any && engine_pick == ENGINE_BITS'(e);
  end

  // record buffer, two macros side by side
  logic [RECORD_BITS-1:0] lane_out;
  logic [63:0]            buffer_read_low;
  logic [63:0]            buffer_read_high;

  assign lane_out = lane_head_data[lane_pick];

  tbm_ram_128x64 u_buffer_low (
    .clk     (clk),
    .rd_en   (read_issue),
    .rd_addr (buffer_read_pointer),
    .rd_data (buffer_read_low),
    .wr_en   (buffer_write),
    .wr_addr (buffer_write_pointer),
    .wr_data (lane_out[63:0]),
    .wr_mask ({64{1'b1}})
  );

  tbm_ram_128x64 u_buffer_high (
    .clk     (clk),
    .rd_en   (read_issue),
    .rd_addr (buffer_read_pointer),
    .rd_data (buffer_read_high),
    .wr_en   (buffer_write),
    .wr_addr (buffer_write_pointer),
    .wr_data ({{(128 - RECORD_BITS){1'b0}}, lane_out[RECORD_BITS-1:64]}),
    .wr_mask ({64{1'b1}})
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_write_pointer <= 7'd0;
      buffer_read_pointer  <= 7'd0;
      buffer_count         <= 8'd0;
      read_pending         <= 1'b0;
    end else begin
      buffer_write_pointer <= buffer_write_pointer + 7'(buffer_write);
      buffer_read_pointer  <= buffer_read_pointer + 7'(read_issue);
      buffer_count         <= buffer_count + 8'(buffer_write) - 8'(read_issue);
      read_pending         <= read_issue;
    end
  end

  // landing: at most one record a cycle reaches the output stage
  logic                   land_valid;
  logic [RECORD_BITS-1:0] land_data;

  always_comb begin
    land_valid = read_pending || drain_direct || engine_direct_any;
    if (read_pending) begin
      land_data = {buffer_read_high[RECORD_BITS-65:0], buffer_read_low};
    end else if (drain_direct) begin
      land_data = lane_out;
    end else begin
      land_data = engine_rec_data[engine_pick][RECORD_BITS-1:0];
    end
  end

  // the places fill from 0, and move down one when the output is taken
  logic fire;

  assign fire = slot_valid[0] && rec_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 3'b000;
    end else if (fire) begin
      slot_valid <= {1'b0, slot_valid[2:1]} | (3'(land_valid) << (2'(slot_valid[1]) + 2'(slot_valid[2])));
    end else begin
      slot_valid <= slot_valid | (3'(land_valid) << (2'(slot_valid[0]) + 2'(slot_valid[1]) + 2'(slot_valid[2])));
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_slot
    logic landing_here;
    logic moving_here;

    if (i < 2) begin : g_move
      assign moving_here = fire && slot_valid[i+1];
    end else begin : g_last
      assign moving_here = 1'b0;
    end

    assign landing_here = land_valid && (fire ? (slot_valid[i] && !moving_here) || (i == 0 && !slot_valid[1])
                                              : !slot_valid[i] && (i == 0 || slot_valid[i-1]));

    always_ff @(posedge clk) begin
      if (moving_here) begin
        slot_data[i] <= slot_data[(i < 2) ? i + 1 : i];
      end else if (landing_here) begin
        slot_data[i] <= land_data;
      end
    end
  end

  assign rec_valid = slot_valid[0];

  assign rec_data    = {{(128 - RECORD_BITS){1'b0}}, slot_data[0]};
  assign record_sent = rec_valid && rec_ready;

endmodule
