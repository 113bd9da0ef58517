module tbm_top_fourstate_tb;

  import tbm_tb_pkg::*;

  localparam real CLK_PERIOD_NS  = 0.9524;
  localparam real RING_PERIOD_NS = 4.0;
  localparam int  RESET_CYCLES      = 16;
  localparam int  RING_RESET_CYCLES = 4;
  localparam int  TRANSACTIONS      = 16;
  localparam int  RING_TIMEOUT      = 600;
  localparam int  SLICES            = 8;

  // two slices in use, one on each capture port
  localparam logic [7:0] TAG_0   = 8'h21;
  localparam logic [7:0] TAG_1   = 8'h35;
  localparam int         SLICE_0 = 0;
  localparam int         SLICE_1 = 5;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #1.37;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // design
  logic         rst_n;
  logic         ring_rst_n;
  logic [1:0]   cap_valid;
  logic [511:0] cap_frame [2];
  logic         cap0_credit;
  logic         cap1_credit;
  logic         rec_tvalid;
  logic         rec_tready;
  logic [255:0] rec_tdata;
  logic [31:0]  rec_tkeep;
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic [37:0]  scan_out;

  tbm_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cap0_valid     (cap_valid[0]),
    .cap0_frame     (cap_frame[0]),
    .cap0_credit    (cap0_credit),
    .cap1_valid     (cap_valid[1]),
    .cap1_frame     (cap_frame[1]),
    .cap1_credit    (cap1_credit),
    .rec_tvalid     (rec_tvalid),
    .rec_tready     (rec_tready),
    .rec_tdata      (rec_tdata),
    .rec_tkeep      (rec_tkeep),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (38'h0),
    .scan_out       (scan_out)
  );

  // control outputs of the slices inside
  logic [SLICES-1:0] slice_frame_credit;
  logic [SLICES-1:0] slice_rec_valid;
  logic [SLICES-1:0] slice_ring_out_valid;

  `define TBM_SLICE_OUTPUTS(s) \
    assign slice_frame_credit[s]   = dut.u_slice_``s.frame_credit; \
    assign slice_rec_valid[s]      = dut.u_slice_``s.rec_valid; \
    assign slice_ring_out_valid[s] = dut.u_slice_``s.ring_out_valid;

  `TBM_SLICE_OUTPUTS(0)
  `TBM_SLICE_OUTPUTS(1)
  `TBM_SLICE_OUTPUTS(2)
  `TBM_SLICE_OUTPUTS(3)
  `TBM_SLICE_OUTPUTS(4)
  `TBM_SLICE_OUTPUTS(5)
  `TBM_SLICE_OUTPUTS(6)
  `TBM_SLICE_OUTPUTS(7)

  int unsigned errors = 0;
  int unsigned beats = 0;
  int unsigned records = 0;
  int unsigned credits_seen = 0;
  int unsigned clk_checks = 0;
  int unsigned ring_checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0.1f ns: %s", $realtime, message);
    end
  endtask

  // resets: set at time 0 from the unknown start, released after their minimum lengths
  bit clk_live = 1'b0;
  bit ring_live = 1'b0;

  task automatic clk_reset();
    clk_live = 1'b0;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    clk_live = 1'b1;
  endtask

  task automatic ring_reset();
    ring_live = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    ring_live = 1'b1;
  endtask

  // control outputs must be known in every cycle once their domain's reset has acted
  always @(posedge clk) begin
    if (clk_live) begin
      clk_checks++;
      if ($isunknown(cap0_credit)) fail($sformatf("cap0_credit is %b", cap0_credit));
      if ($isunknown(cap1_credit)) fail($sformatf("cap1_credit is %b", cap1_credit));
      if ($isunknown(rec_tvalid)) fail($sformatf("rec_tvalid is %b", rec_tvalid));
      if ($isunknown(slice_frame_credit)) fail($sformatf("slice frame_credit is %b", slice_frame_credit));
      if ($isunknown(slice_rec_valid)) fail($sformatf("slice rec_valid is %b", slice_rec_valid));
      if (rec_tvalid === 1'b1 && rec_tready === 1'b1) begin
        beats++;
        if ($isunknown(rec_tkeep)) begin
          fail($sformatf("stream beat with rec_tkeep %h", rec_tkeep));
        end else if (rec_tkeep == 32'hFFFF_FFFF) begin
          records += 2;
          if ($isunknown(rec_tdata)) fail($sformatf("stream beat with unknown bits: %h", rec_tdata));
        end else begin
          records += 1;
          if ($isunknown(rec_tdata[127:0])) fail($sformatf("stream beat with unknown bits: %h", rec_tdata[127:0]));
        end
      end
      credits_seen += int'(cap0_credit === 1'b1) + int'(cap1_credit === 1'b1);
    end
  end

  always @(posedge ring_clk) begin
    if (ring_live) begin
      ring_checks++;
      if ($isunknown(ring_out_valid)) fail($sformatf("ring_out_valid is %b", ring_out_valid));
      if ($isunknown(slice_ring_out_valid)) fail($sformatf("slice ring_out_valid is %b", slice_ring_out_valid));
    end
  end

  always @(posedge clk) begin
    rec_tready <= ($urandom % 4) != 0;
  end

  // ring: one packet at a time, data unknown between packets
  task automatic ring_access(input logic [1:0] kind, input logic [3:0] node, input logic [15:0] address,
                             input logic [31:0] data, output logic [1:0] status, output logic [31:0] read_data);
    logic [63:0] packet;
    logic [15:0] flits [4];
    int waited;
    int count;
    packet = {ring_header(kind, node, 2'd0, 8'(address)), address, data[15:0], data[31:16]};
    for (int i = 0; i < 4; i++) begin
      @(posedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_data  <= packet[16*(3-i) +: 16];
    end
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data  <= 'x;
    waited = 0;
    count = 0;
    while (count < 4 && waited < RING_TIMEOUT) begin
      @(posedge ring_clk);
      waited++;
      if (ring_out_valid === 1'b1) begin
        flits[count] = ring_out_data;
        count++;
      end
    end
    status = 2'bxx;
    read_data = 'x;
    if (count < 4) begin
      fail($sformatf("no response to the ring access of node %0d, %h", node, address));
    end else begin
      status = flits[0][9:8];
      read_data = {flits[3], flits[2]};
    end
  endtask

  task automatic ring_write(input logic [3:0] node, input logic [15:0] address, input logic [31:0] data);
    logic [1:0] status;
    logic [31:0] read_data;
    ring_access(RING_WRITE, node, address, data, status, read_data);
    if (status !== STATUS_OKAY) fail($sformatf("write of node %0d, %h ended with status %b", node, address, status));
  endtask

  // capture ports: one credit a frame, fields of channels that are not valid left unknown
  int credits [2] = '{0, 0};
  int unsigned stamp = 0;

  always @(posedge clk) begin
    stamp <= stamp + 1;
    for (int p = 0; p < 2; p++) begin
      automatic logic credit = (p == 0) ? cap0_credit : cap1_credit;
      if (!rst_n) begin
        credits[p] <= 0;
      end else if (credit === 1'b1 && !(cap_valid[p] === 1'b1)) begin
        credits[p] <= credits[p] + 1;
      end else if (cap_valid[p] === 1'b1 && credit !== 1'b1) begin
        credits[p] <= credits[p] - 1;
      end
    end
  end

  task automatic send_frame(input int port, input frame_t frame);
    logic [511:0] bits;
    int waited = 0;
    while (credits[port] == 0 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (credits[port] == 0) begin
      fail($sformatf("no credit on capture port %0d", port));
      return;
    end
    frame.stamp = stamp;
    if (!frame.aw.valid) frame.aw = '{valid: 1'b0, default: 'x};
    if (!frame.ar.valid) frame.ar = '{valid: 1'b0, default: 'x};
    if (!frame.w_valid) {frame.w_data, frame.w_strb, frame.w_last} = 'x;
    if (!frame.r_valid) {frame.r_id, frame.r_data, frame.r_resp, frame.r_last} = 'x;
    if (!frame.b_valid) {frame.b_id, frame.b_resp} = 'x;
    bits = frame_pack(frame);
    @(negedge clk);
    cap_valid[port] = 1'b1;
    cap_frame[port] = bits;
    @(negedge clk);
    cap_valid[port] = 1'b0;
    cap_frame[port] = 'x;
  endtask

  function automatic request_t request(input logic [6:0] id, input logic [31:0] addr, input logic [7:0] len);
    request_t value;
    value = '0;
    value.valid = 1'b1;
    value.id    = id;
    value.addr  = addr;
    value.len   = len;
    value.size  = 3'd4;
    value.burst = 2'd1;
    return value;
  endfunction

  // a write with its data in the AW frame, a two-beat read, then both responses
  task automatic traffic(input int port, input logic [7:0] tag, input int count);
    frame_t frame;
    for (int k = 0; k < count; k++) begin
      frame = '0;
      frame.tag = tag;
      frame.aw = request(7'(k), 32'h1000_0000 + 32'(k * 64), 8'd0);
      frame.w_valid = 1'b1;
      frame.w_data = {4{$urandom}};
      frame.w_strb = 16'hFFFF;
      frame.w_last = 1'b1;
      frame.ar = request(7'(k + 64), 32'h2000_0000 + 32'(k * 64), 8'd1);
      send_frame(port, frame);

      frame = '0;
      frame.tag = tag;
      frame.b_valid = 1'b1;
      frame.b_id = 7'(k);
      frame.r_valid = 1'b1;
      frame.r_id = 7'(k + 64);
      frame.r_data = {4{$urandom}};
      send_frame(port, frame);

      frame = '0;
      frame.tag = tag;
      frame.r_valid = 1'b1;
      frame.r_id = 7'(k + 64);
      frame.r_data = {4{$urandom}};
      frame.r_last = 1'b1;
      send_frame(port, frame);

      // a frame whose tag no slice takes
      frame = '0;
      frame.tag = 8'hEE;
      send_frame(port, frame);
    end
  endtask

  // slice map, then microcode for the beats above and the engines of both slices
  task automatic configure();
    logic [1:0] status;
    logic [31:0] ready;
    int engines;
    engines = dut.u_slice_0.N_ENGINES;
    ring_write(4'd0, 16'h0010 + 16'(SLICE_0), {22'h0, 1'b1, 1'b0, TAG_0});
    ring_write(4'd0, 16'h0010 + 16'(SLICE_1), {22'h0, 1'b1, 1'b1, TAG_1});
    for (int i = 0; i < 2; i++) begin
      automatic logic [3:0] node = 4'(1 + ((i == 0) ? SLICE_0 : SLICE_1));
      for (int e = 0; e < engines; e++) begin
        ring_write(node, 16'h1000 + 16'(64 * e) + 16'h01, 32'h0000_4021);
        ring_write(node, 16'h1000 + 16'(64 * e) + 16'h09, 32'h0000_8021);
        ring_write(node, 16'h1000 + 16'(64 * e) + 16'h10, 32'h0000_0044);
        ring_write(node, 16'h1000 + 16'(64 * e) + 16'h18, 32'h0000_C05E);
        ring_write(node, 16'h1000 + 16'(64 * e) + 16'h20, 32'h0001_005A);
      end
      ring_write(node, 16'h0001, 32'((1 << engines) - 1));
      ready = '0;
      for (int poll = 0; poll < 20 && ready !== 32'((1 << engines) - 1); poll++) begin
        ring_access(RING_READ, node, 16'h0002, 32'h0, status, ready);
      end
      if (ready !== 32'((1 << engines) - 1)) fail($sformatf("node %0d: ENGINE_READY %h", node, ready));
    end
  endtask

  initial begin
    cap_valid     = 2'b00;
    cap_frame[0]  = 'x;
    cap_frame[1]  = 'x;
    ring_in_valid = 1'b0;
    ring_in_data  = 'x;

    fork
      clk_reset();
      ring_reset();
    join
    $display("both resets released at %0.1f ns", $realtime);

    configure();
    fork
      traffic(0, TAG_0, TRANSACTIONS / 2);
      traffic(1, TAG_1, TRANSACTIONS / 2);
    join

    // each reset alone, in mid-traffic
    fork
      traffic(0, TAG_0, TRANSACTIONS / 2);
      traffic(1, TAG_1, TRANSACTIONS / 2);
      begin
        repeat (20) @(posedge ring_clk);
        ring_reset();
        $display("ring_rst_n alone released at %0.1f ns", $realtime);
      end
    join
    repeat (100) @(posedge clk);

    fork
      begin
        repeat (30) @(posedge clk);
        clk_reset();
        $display("rst_n alone released at %0.1f ns", $realtime);
      end
      begin
        logic [1:0] status;
        logic [31:0] frames;
        repeat (6) @(posedge ring_clk);
        ring_access(RING_READ, 4'd1, 16'h0003, 32'h0, status, frames);
        if (status !== STATUS_OKAY && status !== STATUS_RESET) fail($sformatf("read in rst_n ended with status %b", status));
      end
    join
    repeat (200) @(posedge clk);

    $display("checked %0d clk cycles and %0d ring_clk cycles, %0d credits, %0d records in %0d beats",
             clk_checks, ring_checks, credits_seen, records, beats);
    if (records == 0) fail("no record left the top, so the record path went unchecked");
    if (errors == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL: %0d errors", errors);
      $error("unknown control outputs");
    end
    $finish;
  end

  initial begin
    #400000;
    fail("watchdog");
    $display("FOURSTATE FAIL: %0d errors", errors);
    $error("watchdog");
    $finish;
  end

endmodule
