module tbm_slice_fourstate_tb;

  import tbm_tb_pkg::*;

  localparam real CLK_PERIOD_NS  = 0.9524;
  localparam real RING_PERIOD_NS = 4.0;
  localparam int  RESET_CYCLES      = 16;
  localparam int  RING_RESET_CYCLES = 4;
  localparam int  TRANSACTIONS      = 24;
  localparam int  RING_TIMEOUT      = 400;

  // clocks, with no fixed phase between them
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
  logic         frame_valid;
  logic [511:0] frame_data;
  logic         frame_credit;
  logic         rec_valid;
  logic         rec_ready;
  logic [127:0] rec_data;
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic [3:0]   scan_out;

  tbm_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .frame_valid    (frame_valid),
    .frame_data     (frame_data),
    .frame_credit   (frame_credit),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (4'h0),
    .scan_out       (scan_out)
  );

  int unsigned errors = 0;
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
      if ($isunknown(frame_credit)) fail($sformatf("frame_credit is %b", frame_credit));
      if ($isunknown(rec_valid)) fail($sformatf("rec_valid is %b", rec_valid));
      if (rec_valid === 1'b1 && rec_ready === 1'b1) begin
        records++;
        if ($isunknown(rec_data)) fail($sformatf("record with unknown bits: %h", rec_data));
      end
      if (frame_credit === 1'b1) credits_seen++;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_live) begin
      ring_checks++;
      if ($isunknown(ring_out_valid)) fail($sformatf("ring_out_valid is %b", ring_out_valid));
    end
  end

  // record port: ready follows a fixed random pattern
  always @(posedge clk) begin
    rec_ready <= ($urandom % 4) != 0;
  end

  // ring: one packet at a time, data unknown between packets
  logic [63:0] response;

  task automatic ring_access(input logic [1:0] kind, input logic [15:0] address, input logic [31:0] data,
                             output logic [1:0] status, output logic [31:0] read_data);
    logic [63:0] packet;
    logic [15:0] flits [4];
    int waited;
    int count;
    packet = {ring_header(kind, 4'd1, 2'd0, 8'(address)), address, data[15:0], data[31:16]};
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
      fail($sformatf("no response to the ring access of %h", address));
    end else begin
      status = flits[0][9:8];
      read_data = {flits[3], flits[2]};
    end
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] status;
    logic [31:0] read_data;
    ring_access(RING_WRITE, address, data, status, read_data);
    if (status !== STATUS_OKAY) fail($sformatf("write of %h ended with status %b", address, status));
  endtask

  // frames: one credit each, fields of channels that are not valid left unknown
  int credits = 0;
  int unsigned stamp = 0;

  always @(posedge clk) begin
    stamp <= stamp + 1;
    if (!rst_n) begin
      credits <= 0;
    end else if (frame_credit === 1'b1 && !(frame_valid === 1'b1)) begin
      credits <= credits + 1;
    end else if (frame_valid === 1'b1 && frame_credit !== 1'b1) begin
      credits <= credits - 1;
    end
  end

  task automatic send_frame(input frame_t frame);
    logic [511:0] bits;
    int waited = 0;
    while (credits == 0 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (credits == 0) begin
      fail("no frame credit");
      return;
    end
    frame.stamp = stamp;
    frame.tag = 8'h21;
    if (!frame.aw.valid) frame.aw = '{valid: 1'b0, default: 'x};
    if (!frame.ar.valid) frame.ar = '{valid: 1'b0, default: 'x};
    if (!frame.w_valid) {frame.w_data, frame.w_strb, frame.w_last} = 'x;
    if (!frame.r_valid) {frame.r_id, frame.r_data, frame.r_resp, frame.r_last} = 'x;
    if (!frame.b_valid) {frame.b_id, frame.b_resp} = 'x;
    bits = frame_pack(frame);
    @(negedge clk);
    frame_valid = 1'b1;
    frame_data  = bits;
    @(negedge clk);
    frame_valid = 1'b0;
    frame_data  = 'x;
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
  task automatic traffic(input int count);
    frame_t frame;
    for (int k = 0; k < count; k++) begin
      frame = '0;
      frame.aw = request(7'(k), 32'h1000_0000 + 32'(k * 64), 8'd0);
      frame.w_valid = 1'b1;
      frame.w_data = {4{$urandom}};
      frame.w_strb = 16'hFFFF;
      frame.w_last = 1'b1;
      frame.ar = request(7'(k + 64), 32'h2000_0000 + 32'(k * 64), 8'd1);
      send_frame(frame);

      frame = '0;
      frame.b_valid = 1'b1;
      frame.b_id = 7'(k);
      frame.r_valid = 1'b1;
      frame.r_id = 7'(k + 64);
      frame.r_data = {4{$urandom}};
      send_frame(frame);

      frame = '0;
      frame.r_valid = 1'b1;
      frame.r_id = 7'(k + 64);
      frame.r_data = {4{$urandom}};
      frame.r_last = 1'b1;
      send_frame(frame);
    end
  endtask

  // microcode for the beats above: AW and AR with INCR, R and B with OKAY
  task automatic configure();
    logic [1:0] status;
    logic [31:0] ready;
    for (int e = 0; e < dut.N_ENGINES; e++) begin
      ring_write(16'h1000 + 16'(64 * e) + 16'h01, 32'h0000_4021);
      ring_write(16'h1000 + 16'(64 * e) + 16'h09, 32'h0000_8021);
      ring_write(16'h1000 + 16'(64 * e) + 16'h10, 32'h0000_0044);
      ring_write(16'h1000 + 16'(64 * e) + 16'h18, 32'h0000_C05E);
      ring_write(16'h1000 + 16'(64 * e) + 16'h20, 32'h0001_005A);
    end
    ring_write(16'h0001, 32'((1 << dut.N_ENGINES) - 1));
    for (int poll = 0; poll < 20; poll++) begin
      ring_access(RING_READ, 16'h0002, 32'h0, status, ready);
      if (ready === 32'((1 << dut.N_ENGINES) - 1)) return;
    end
    fail($sformatf("engines not ready: ENGINE_READY %h", ready));
  endtask

  initial begin
    frame_valid   = 1'b0;
    frame_data    = 'x;
    ring_in_valid = 1'b0;
    ring_in_data  = 'x;

    fork
      clk_reset();
      ring_reset();
    join
    $display("both resets released at %0.1f ns", $realtime);

    configure();
    traffic(TRANSACTIONS / 2);

    // each reset alone, in mid-traffic
    fork
      traffic(TRANSACTIONS / 2);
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
        ring_access(RING_READ, 16'h0003, 32'h0, status, frames);
        if (status !== STATUS_OKAY && status !== STATUS_RESET) fail($sformatf("read in rst_n ended with status %b", status));
      end
    join
    repeat (200) @(posedge clk);

    $display("checked %0d clk cycles and %0d ring_clk cycles, %0d credits, %0d records",
             clk_checks, ring_checks, credits_seen, records);
    if (records == 0) fail("no record left the slice, so the record path went unchecked");
    if (errors == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL: %0d errors", errors);
      $error("unknown control outputs");
    end
    $finish;
  end

  initial begin
    #200000;
    fail("watchdog");
    $display("FOURSTATE FAIL: %0d errors", errors);
    $error("watchdog");
    $finish;
  end

endmodule
