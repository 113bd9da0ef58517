module tbm_slice_tb;

  import tbm_tb_pkg::*;

  // script operations, as written by the case generator
  localparam logic [7:0] OP_FRAME          = 8'h01;
  localparam logic [7:0] OP_IDLE           = 8'h02;
  localparam logic [7:0] OP_RING           = 8'h03;
  localparam logic [7:0] OP_WAIT_READY     = 8'h04;
  localparam logic [7:0] OP_REC_READY      = 8'h05;
  localparam logic [7:0] OP_DRAIN          = 8'h06;
  localparam logic [7:0] OP_WINDOW_START   = 8'h07;
  localparam logic [7:0] OP_WINDOW_END     = 8'h08;
  localparam logic [7:0] OP_RESET          = 8'h09;
  localparam logic [7:0] OP_EXPECT         = 8'h0A;
  localparam logic [7:0] OP_LATENCY        = 8'h0B;
  localparam logic [7:0] OP_RESET_IN_WRITE = 8'h0C;
  localparam logic [7:0] OP_GAPS           = 8'h0D;
  localparam logic [7:0] OP_CONFIG         = 8'h0E;
  localparam logic [7:0] OP_PAUSE          = 8'h0F;
  localparam logic [7:0] OP_END            = 8'h10;
  localparam logic [7:0] OP_TALLY_START    = 8'h11;
  localparam logic [7:0] OP_RING_LATER     = 8'h12;
  localparam logic [7:0] OP_TALLY_END      = 8'h13;

  localparam int SCRIPT_DEPTH  = 24576;
  localparam int CREDITS       = 6;
  localparam int QUEUE_AHEAD   = 8;
  localparam int RING_TIMEOUT  = 400;
  localparam int MAX_ERRORS    = 20;
  localparam int STALL_TIMEOUT = 20000;

  // clocks and resets
  real clk_period_ns;
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 0.9524;
    end
    clk = 1'b0;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // both resets fall just after the start, so the synchronizers see the edge
  initial begin
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  initial begin
    ring_clk = 1'b0;
    #1.3;
    forever #2.0 ring_clk = ~ring_clk;
  end

  // design
  logic         frame_valid;
  logic [511:0] frame_data;
  logic         frame_credit;
  logic         rec_valid;
  logic         rec_ready;
  logic [127:0] rec_data;
  logic [127:0] rec_data_port;
  logic [127:0] record_fault;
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
    .rec_data       (rec_data_port),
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

  // a bit set by +record_fault_bit=N reaches the checks as if the slice had driven it
  int record_fault_bit;

  initial begin
    record_fault = '0;
    if ($value$plusargs("record_fault_bit=%d", record_fault_bit)) begin
      record_fault[record_fault_bit] = 1'b1;
    end
  end

  assign rec_data = rec_data_port | record_fault;

  tbm_ring_driver u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // results
  record_checker scoreboard;
  int unsigned   errors;
  longint        cycle;
  real           deadline_ns;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t cycle %0d: %s", $realtime, cycle, message);
    if (errors >= MAX_ERRORS) begin
      finish_run();
    end
  endtask

  bit finished = 1'b0;

  task automatic finish_run();
    int unsigned total;
    if (finished) begin
      forever @(posedge clk);
    end
    finished = 1'b1;
    total = errors + scoreboard.errors + u_ring.errors;
    $display("FIGURE cycles %0d", cycle);
    $display("records matched %0d, errors %0d (bench %0d, records %0d, ring %0d)",
             scoreboard.matched, total, errors, scoreboard.errors, u_ring.errors);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
    forever @(posedge clk);
  endtask

  initial begin
    deadline_ns = 2.0e6;
    forever begin
      #1000;
      if ($realtime > deadline_ns) begin
        $display("ERROR watchdog at %0t", $realtime);
        errors++;
        finish_run();
      end
    end
  end

  // frame port, record port and credits, all on one clk process
  logic [575:0] port_queue [$];
  int           credits;
  int           gap_left;
  bit           gap_loaded;
  int           gap_percent;
  int           gap_max;
  int           rec_ready_mode;
  int           rec_ready_after;
  int           stall_cycles;
  int           stall_limit;
  int unsigned  frames_sent;
  int unsigned  records_seen;
  longint       window_cycle;
  int unsigned  window_frames;
  bit           latency_armed;
  bit           latency_done;
  longint       latency_sent;
  int           latency_value;
  int           reset_edges;
  bit           waiting;
  logic [127:0] waiting_data;
  bit           tally_on;
  logic [127:0] tally_expected [$];
  int unsigned  tally_records;
  logic [31:0]  tally_base;
  bit           ring_later_busy;

  initial begin
    frame_valid     = 1'b0;
    frame_data      = '0;
    rec_ready       = 1'b1;
    rst_n           = 1'b1;
    ring_rst_n      = 1'b1;
    credits         = 0;
    gap_left        = 0;
    gap_loaded      = 1'b0;
    gap_percent     = 0;
    gap_max         = 0;
    rec_ready_mode  = 0;
    rec_ready_after = 1;
    stall_cycles    = 0;
    stall_limit     = 200;
    frames_sent     = 0;
    records_seen    = 0;
    latency_armed   = 1'b0;
    latency_done    = 1'b0;
    reset_edges     = 0;
    waiting         = 1'b0;
    tally_on        = 1'b0;
    tally_records   = 0;
    ring_later_busy = 1'b0;
    cycle           = 0;
    errors          = 0;
    scoreboard         = new();
  end

  function automatic bit next_rec_ready();
    case (rec_ready_mode)
      0: return 1'b1;
      1: return 1'($urandom_range(1, 0));
      2: return 1'b0;
      3: return 1'b0;
      default: return !rec_ready;
    endcase
  endfunction

  always @(posedge clk) begin
    logic [575:0] head;
    logic [127:0] data;
    bit           sent;
    string        message;

    // reset state of the outputs
    if (!rst_n) begin
      reset_edges++;
      credits = 0;
      port_queue.delete();
      gap_loaded = 1'b0;
      latency_armed = 1'b0;
      waiting = 1'b0;
      if (reset_edges >= 2 && (frame_credit !== 1'b0 || rec_valid !== 1'b0)) begin
        fail($sformatf("frame_credit %b rec_valid %b in reset", frame_credit, rec_valid));
      end
    end else begin
      reset_edges = 0;
      if ($isunknown({frame_credit, rec_valid})) begin
        fail($sformatf("unknown control output: frame_credit %b rec_valid %b", frame_credit, rec_valid));
      end
    end

    // record format
    // The top's timing takes rec_data[127:119] as constant 0, so every presented record must
    // hold them at zero, whether or not it is taken.
    if (rst_n && rec_valid === 1'b1 && rec_data[127:119] !== 9'd0) begin
      fail($sformatf("record bits 127:119 are %h, not zero, in %h", rec_data[127:119], rec_data));
    end

    // credits
    if (rst_n && frame_credit === 1'b1) begin
      credits++;
      if (credits > CREDITS) begin
        fail($sformatf("credit count %0d above the frame buffer depth", credits));
      end
    end

    // records
    if (rst_n && waiting && (rec_valid !== 1'b1 || rec_data !== waiting_data)) begin
      fail("record changed or withdrawn while it waited");
    end
    waiting = 1'b0;
    if (rst_n && rec_valid === 1'b1) begin
      if (latency_armed) begin
        latency_armed = 1'b0;
        latency_done = 1'b1;
        latency_value = int'(cycle - latency_sent - 2);
      end
      if (rec_ready) begin
        records_seen++;
        if (tally_on) begin
          tally_observe(rec_data);
        end else if (!scoreboard.observe(rec_data, message)) begin
          fail(message);
        end
      end else begin
        waiting = 1'b1;
        waiting_data = rec_data;
      end
    end

    // frames, with the window marks at the cycle where they fall
    sent = 1'b0;
    while (port_queue.size() != 0 && !sent) begin
      head = port_queue[0];
      if (head[575:568] == OP_WINDOW_START) begin
        window_cycle = cycle;
        window_frames = frames_sent;
        void'(port_queue.pop_front());
      end else if (head[575:568] == OP_WINDOW_END) begin
        window_end(head);
        void'(port_queue.pop_front());
      end else begin
        if (!gap_loaded) begin
          gap_left = int'(head[567:536]);
          if (gap_percent != 0 && $urandom_range(99, 0) < gap_percent) begin
            gap_left += $urandom_range(gap_max, 1);
          end
          gap_loaded = 1'b1;
        end
        if (gap_left != 0) begin
          gap_left--;
          break;
        end
        if (credits == 0) begin
          break;
        end
        credits--;
        frames_sent++;
        sent = 1'b1;
        gap_loaded = 1'b0;
        frame_data <= head[511:0];
        if (head[575:568] == OP_LATENCY) begin
          latency_armed = 1'b1;
          latency_done = 1'b0;
          latency_sent = cycle;
        end
        void'(port_queue.pop_front());
      end
    end
    frame_valid <= sent;

    // back-pressure, released once the slice has stopped taking frames
    if (port_queue.size() != 0 && credits == 0) begin
      stall_cycles++;
    end else begin
      stall_cycles = 0;
    end
    if (rec_ready_mode == 3 && stall_cycles >= stall_limit) begin
      $display("record port held until the slice stalled, %0d frames sent, %0d records taken",
               frames_sent, records_seen);
      rec_ready_mode = rec_ready_after;
    end

    // a slice that takes no frame for this long has hung, so the run ends here
    // rather than at the watchdog
    if (stall_cycles >= STALL_TIMEOUT) begin
      fail($sformatf("no frame credit for %0d cycles, %0d frames waiting", stall_cycles, port_queue.size()));
      finish_run();
    end

    rec_ready <= next_rec_ready();

    cycle++;
  end

  task automatic window_end(input logic [575:0] word);
    longint cycles;
    int unsigned frames;
    int unsigned rate;
    cycles = cycle - window_cycle;
    frames = frames_sent - window_frames;
    rate = (cycles == 0) ? 0 : int'((longint'(frames) * 1000) / cycles);
    if (word[535:512] == 0) begin
      $display("FIGURE frames_per_kcycle %0d", rate);
    end else begin
      $display("FIGURE frames_per_kcycle_%0d %0d", word[535:512], rate);
    end
    $display("window of %0d frames in %0d cycles", frames, cycles);
    if (rate < word[567:536]) begin
      fail($sformatf("%0d frames per kcycle, below %0d", rate, word[567:536]));
    end
  endtask

  // ring accesses
  task automatic ring_access(input logic [511:0] p, output bit got, output logic [63:0] response);
    logic [15:0] header;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] seen;
    logic [63:0] packet;
    logic [63:0] expected;
    logic [3:0]  allowed;
    logic [15:0] reply;
    bit          optional;
    bit          check_data;
    header     = p[15:0];
    address    = p[31:16];
    data       = p[63:32];
    allowed    = p[131:128];
    check_data = p[132];
    optional   = p[133];
    packet     = {header, address, data[15:0], data[31:16]};

    // a request in the first ring_clk cycles after ring_rst_n may be cut, and
    // what is left of it may pass on as a short packet
    if (p[154]) begin
      u_ring.tolerate = 1'b1;
      u_ring.transfer(packet, RING_TIMEOUT, got, response);
      repeat (8) @(posedge ring_clk);
      while (u_ring.strays() != 0) begin
        response = u_ring.take();
        $display("ring: packet %016h at ring_out after a ring reset", response);
      end
      u_ring.tolerate = 1'b0;
      got = 1'b0;
      return;
    end

    if (p[135]) begin
      // a second request while the node still holds the first
      fork
        u_ring.transfer(packet, RING_TIMEOUT, got, response);
        begin
          repeat (6) @(posedge ring_clk);
          u_ring.send({p[151:136], address, 16'h0, 16'h0});
        end
      join
      repeat (RING_TIMEOUT / 4) @(posedge ring_clk);
      if (u_ring.strays() != 0) begin
        fail("a response to a request sent to a busy node");
        while (u_ring.strays() != 0) void'(u_ring.take());
      end
    end else begin
      u_ring.transfer(packet, RING_TIMEOUT, got, response);
    end

    if (!got) begin
      if (!optional) begin
        fail($sformatf("no ring response to header %04h address %04h", header, address));
      end
      return;
    end

    if (p[134]) begin
      expected = {header[15:14], header[13:10] - 4'd1, header[9:0], address, data[15:0], data[31:16]};
      if (p[153]) begin
        expected = packet;
      end
      if (response !== expected) begin
        fail($sformatf("forwarded packet %016h, expected %016h", response, expected));
      end
      return;
    end

    reply = response[63:48];
    seen  = {response[15:0], response[31:16]};
    if (reply[15:14] !== (header[15:14] | 2'b10) || reply[13:10] !== 4'd0 ||
        reply[7:0] !== header[7:0] || response[47:32] !== address) begin
      fail($sformatf("ring response %016h to request %016h", response, packet));
    end else if (!allowed[reply[9:8]]) begin
      fail($sformatf("ring status %s at address %04h (header %04h), allowed %b",
                     status_text(reply[9:8]), address, header, allowed));
    end else if (check_data && header[15:14] == RING_READ && reply[9:8] == STATUS_OKAY &&
                 seen !== p[95:64] && seen !== p[127:96]) begin
      if (p[95:64] == p[127:96]) begin
        fail($sformatf("register %04h read %08h, expected %08h", address, seen, p[95:64]));
      end else begin
        fail($sformatf("register %04h read %08h, expected %08h or %08h", address, seen, p[95:64], p[127:96]));
      end
    end
  endtask

  task automatic wait_ready(input logic [31:0] mask);
    bit got;
    logic [63:0] response;
    logic [31:0] seen;
    for (int poll = 0; poll < 64; poll++) begin
      u_ring.transfer({ring_header(RING_READ, 4'd1, 2'd0, 8'(poll)), 16'h0002, 32'h0}, RING_TIMEOUT, got, response);
      seen = {response[15:0], response[31:16]};
      if (got && response[57:56] == STATUS_OKAY && seen == mask) begin
        return;
      end
    end
    fail($sformatf("ENGINE_READY never reached %08h (last %08h)", mask, seen));
  endtask

  // a stream with a disable in it: the records must be exactly those of the first beats, in
  // order, and every later beat must be counted in DROPPED_BEATS
  task automatic tally_observe(input logic [127:0] bits);
    if (tally_expected.size() == 0) begin
      fail({"record beyond the stream's beats: ", record_text(bits)});
    end else if (tally_expected[0] !== bits) begin
      fail({"record out of the stream's order\n  seen     ", record_text(bits),
            "\n  expected ", record_text(tally_expected[0])});
      void'(tally_expected.pop_front());
    end else begin
      void'(tally_expected.pop_front());
      tally_records++;
      scoreboard.matched++;
    end
  endtask

  task automatic read_register(input logic [15:0] address, output bit ok, output logic [31:0] value);
    bit got;
    logic [63:0] response;
    u_ring.transfer({ring_header(RING_READ, 4'd1, 2'd0, 8'hD0), address, 32'h0}, RING_TIMEOUT, got, response);
    value = {response[15:0], response[31:16]};
    ok = got && response[57:56] == STATUS_OKAY;
    if (!ok) begin
      fail($sformatf("register %04h not read", address));
    end
  endtask

  task automatic tally_start();
    bit ok;
    drain(4);
    read_register(16'h0005, ok, tally_base);
    tally_expected.delete();
    tally_records = 0;
    tally_on = 1'b1;
  endtask

  task automatic ring_later(input logic [575:0] word);
    ring_later_busy = 1'b1;
    fork
      begin
        bit got;
        logic [63:0] response;
        repeat (int'(word[567:536])) @(posedge clk);
        ring_access(word[511:0], got, response);
        ring_later_busy = 1'b0;
      end
    join_none
  endtask

  task automatic tally_end(input int unsigned beats);
    bit ok;
    logic [31:0] dropped;
    drain(32);
    while (ring_later_busy) @(posedge clk);
    read_register(16'h0005, ok, dropped);
    dropped = dropped - tally_base;
    $display("stream of %0d beats: %0d records, DROPPED_BEATS up by %0d", beats, tally_records, dropped);
    if (ok && tally_records + dropped != beats) begin
      fail($sformatf("%0d records and %0d dropped beats for %0d beats", tally_records, dropped, beats));
    end
    if (tally_records == 0 || dropped == 0) begin
      fail("the disable fell outside the stream");
    end
    tally_on = 1'b0;
    tally_expected.delete();
  endtask

  // resets: assert away from both clock edges, hold for the given cycles of each clock
  task automatic clk_reset(input int cycles);
    @(posedge clk);
    #(clk_period_ns / 4.0);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(clk_period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input int cycles);
    @(posedge ring_clk);
    #0.7;
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #0.7;
    ring_rst_n = 1'b1;
  endtask

  task automatic do_reset(input logic [575:0] word);
    int clk_cycles;
    int ring_cycles;
    clk_cycles  = int'(word[567:536]);
    ring_cycles = int'(word[535:512]);
    if (word[1]) begin
      // held in the background, so that accesses can be made during the reset
      fork
        if (clk_cycles != 0) clk_reset(clk_cycles);
        if (ring_cycles != 0) ring_reset(ring_cycles);
      join_none
      if (clk_cycles != 0) @(negedge rst_n);
      if (ring_cycles != 0 && clk_cycles == 0) @(negedge ring_rst_n);
      if (word[0]) begin
        scoreboard.flush();
      end
      return;
    end
    fork
      if (clk_cycles != 0) clk_reset(clk_cycles);
      if (ring_cycles != 0) ring_reset(ring_cycles);
    join
    // records still expected from before the reset are lost with it
    if (word[0]) begin
      scoreboard.flush();
    end
  endtask

  task automatic reset_in_write(input logic [575:0] word);
    bit got;
    logic [63:0] response;
    int offset;
    offset = int'(word[567:536]);
    @(posedge ring_clk);
    fork
      ring_access(word[511:0], got, response);
      begin
        // the first flit is driven on this ring_clk edge
        @(posedge ring_clk);
        repeat (offset) @(posedge clk);
        fork
          if (word[480]) clk_reset(16);
          if (word[481]) ring_reset(4);
        join
      end
    join
    repeat (40) @(posedge ring_clk);
    if (u_ring.strays() != 0) begin
      fail($sformatf("%0d ring packets after a reset in a write", u_ring.strays()));
      while (u_ring.strays() != 0) void'(u_ring.take());
    end
  endtask

  task automatic drain(input int idle_cycles);
    int waited;
    waited = 0;
    while ((port_queue.size() != 0 || scoreboard.outstanding() != 0 || credits != CREDITS) &&
           waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 20000) begin
      fail($sformatf("drain timed out: %0d frames queued, %0d credits, %0d records missing, first %s",
                     port_queue.size(), credits, scoreboard.outstanding(), scoreboard.first_outstanding()));
      scoreboard.flush();
    end
    repeat (idle_cycles) @(posedge clk);
  endtask

  task automatic queue_word(input logic [575:0] word);
    while (port_queue.size() >= QUEUE_AHEAD) begin
      @(posedge clk);
    end
    port_queue.push_back(word);
  endtask

  // script
  logic [575:0] script [SCRIPT_DEPTH];
  string        test_name;
  int unsigned  seed;

  initial begin
    string file;
    logic [575:0] word;
    logic [511:0] payload;
    bit got;
    logic [63:0] response;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 0);
    file = {"tests/cases/slice/", test_name, ".hex"};
    $display("run %s, seed %0d, clk period %0.4f ns", test_name, seed, clk_period_ns);
    for (int i = 0; i < SCRIPT_DEPTH; i++) begin
      script[i] = '0;
    end
    $readmemh(file, script);
    if (script[0][575:568] != OP_CONFIG) begin
      fail({"no script in ", file});
      finish_run();
    end
    if (!crc32_selftest()) begin
      fail("crc-32 check value");
    end

    for (int pc = 0; pc < SCRIPT_DEPTH; pc++) begin
      word = script[pc];
      payload = word[511:0];
      case (word[575:568])
        OP_CONFIG: begin
          deadline_ns = $realtime + real'(word[567:536]) * 1000.0;
        end
        OP_FRAME, OP_WINDOW_START, OP_WINDOW_END: begin
          queue_word(word);
        end
        OP_EXPECT: begin
          if (tally_on) begin
            tally_expected.push_back(payload[127:0]);
          end else begin
            scoreboard.add(payload[127:0]);
          end
        end
        OP_IDLE: begin
          repeat (int'(word[567:536])) @(posedge clk);
        end
        OP_PAUSE: begin
          while (port_queue.size() != 0) @(posedge clk);
          repeat (int'(word[567:536])) @(posedge clk);
        end
        OP_RING: begin
          ring_access(payload, got, response);
        end
        OP_WAIT_READY: begin
          wait_ready(word[567:536]);
        end
        OP_REC_READY: begin
          rec_ready_mode = int'(word[567:536]);
          rec_ready_after = int'(word[535:512]);
        end
        OP_GAPS: begin
          gap_percent = int'(word[567:536]);
          gap_max = int'(word[535:512]);
        end
        OP_DRAIN: begin
          drain(int'(word[567:536]));
        end
        OP_RESET: begin
          do_reset(word);
        end
        OP_RESET_IN_WRITE: begin
          reset_in_write(word);
        end
        OP_LATENCY: begin
          queue_word(word);
          while (!latency_done) @(posedge clk);
          latency_done = 1'b0;
          $display("FIGURE record_latency_cycles %0d", latency_value);
          if (latency_value > int'(word[567:536])) begin
            fail($sformatf("record %0d cycles after the input register, above %0d",
                           latency_value, word[567:536]));
          end
        end
        OP_TALLY_START: begin
          tally_start();
        end
        OP_RING_LATER: begin
          ring_later(word);
        end
        OP_TALLY_END: begin
          tally_end(word[567:536]);
        end
        OP_END: begin
          drain(64);
          finish_run();
        end
        default: begin
          fail($sformatf("script word %0d has operation %02h", pc, word[575:568]));
          finish_run();
        end
      endcase
    end
    fail("script ended without an end mark");
    finish_run();
  end

endmodule
