`timescale 1ns/1ps

module tbm_top_tb;

  import tbm_tb_pkg::*;
  import tbm_top_tb_pkg::*;

  localparam int SLICES          = 8;
  localparam int CAPTURE_DEPTH   = 3;
  localparam int RST_CYCLES      = 16;
  localparam int RING_RST_CYCLES = 4;
  localparam int RING_TIMEOUT    = 200;

  // first credit after rst_n rises, counted from the first clk edge that sees it high
  localparam int FIRST_CREDIT = 3;

  // frame path, slice and record merge latencies, in clk cycles
  localparam int CAPTURE_TO_SLICE = 4;
  localparam int SLICE_TO_OUTPUT  = 8;
  localparam int MERGE_TO_STREAM  = 4;

  // clocks and resets
  real clk_period_ns;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 0.9524;
    forever #(clk_period_ns / 2.0) clk = !clk;
  end

  always #2.0 ring_clk = !ring_clk;

  always @(posedge clk) cycle <= cycle + 1;

  // design
  logic         cap_valid [2];
  logic [511:0] cap_frame [2];
  wire          cap_credit [2];
  wire          rec_tvalid;
  logic         rec_tready = 1'b0;
  wire  [255:0] rec_tdata;
  wire  [31:0]  rec_tkeep;
  wire          ring_in_valid;
  wire  [15:0]  ring_in_data;
  wire          driver_in_valid;
  wire  [15:0]  driver_in_data;
  logic         cut_valid = 1'b0;
  logic [15:0]  cut_data = '0;
  wire          ring_out_valid;
  wire  [15:0]  ring_out_data;
  wire  [37:0]  scan_out;

  tbm_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cap0_valid     (cap_valid[0]),
    .cap0_frame     (cap_frame[0]),
    .cap0_credit    (cap_credit[0]),
    .cap1_valid     (cap_valid[1]),
    .cap1_frame     (cap_frame[1]),
    .cap1_credit    (cap_credit[1]),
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

  // packets cut short go in beside the ring driver's own
  assign ring_in_valid = driver_in_valid || cut_valid;
  assign ring_in_data  = cut_valid ? cut_data : driver_in_data;

  // errors and verdict
  int errors = 0;
  string test_name;
  bit [63:0] seed;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  task automatic finish_bench();
    errors += int'(u_ring.errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // buses and their slices
  bus_stream streams [SLICES];
  int        tag_slice [256];
  bit [7:0]  slice_tag [SLICES];
  int        slice_port [SLICES];
  int        engine_count = 4;

  function automatic bit [7:0] bus_tag(int slice);
    return 8'(8'h11 * (slice + 1));
  endfunction

  function automatic void map_bus(int slice, bit [7:0] tag, int port);
    if (slice_tag[slice] != 8'h00 && tag_slice[slice_tag[slice]] == slice) tag_slice[slice_tag[slice]] = -1;
    slice_tag[slice] = tag;
    slice_port[slice] = port;
    tag_slice[tag] = slice;
    streams[slice].tag = tag;
  endfunction

  // array side of the capture ports
  int           credits [2];
  logic [511:0] frame_queue [2][$];
  bit           port_auto [2];
  int           port_slices [2][$];
  int           port_turn [2];
  longint       frames_sent [2];
  longint       last_sent_cycle [2];
  int           credit_pulses [2];
  longint       first_credit_cycle [2];
  int           reset_low_cycles = 0;
  longint       reset_release_cycle = 0;
  random_source idle_random;
  random_source side_random;

  // AW and AR cache, prot and qos, never zero, which the top does not pass on
  function automatic logic [511:0] with_side_fields(logic [511:0] frame);
    frame[97:94]   = 4'(1 + side_random.below(15));
    frame[100:98]  = 3'(1 + side_random.below(7));
    frame[104:101] = 4'(1 + side_random.below(15));
    frame[162:159] = 4'(1 + side_random.below(15));
    frame[165:163] = 3'(1 + side_random.below(7));
    frame[169:166] = 4'(1 + side_random.below(15));
    return frame;
  endfunction

  initial begin
    for (int port = 0; port < 2; port++) begin
      cap_valid[port] = 1'b0;
      cap_frame[port] = '0;
      credits[port] = 0;
      port_auto[port] = 1'b0;
      port_turn[port] = 0;
      frames_sent[port] = 0;
      credit_pulses[port] = 0;
      first_credit_cycle[port] = -1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) reset_low_cycles <= reset_low_cycles + 1;
    else reset_low_cycles <= 0;
  end

  always @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      logic [511:0] frame;
      bit           send;
      send = 1'b0;
      if (!rst_n) begin
        credits[port] = 0;
        frames_sent[port] = 0;
        credit_pulses[port] = 0;
        first_credit_cycle[port] = -1;
        if (reset_low_cycles >= 2 && cap_credit[port] !== 1'b0) begin
          fail($sformatf("cap%0d_credit is %b during rst_n", port, cap_credit[port]));
        end
      end else begin
        if (cap_credit[port] === 1'b1) begin
          credits[port]++;
          credit_pulses[port]++;
          if (first_credit_cycle[port] < 0) first_credit_cycle[port] = cycle;
        end else if (cap_credit[port] !== 1'b0) begin
          fail($sformatf("cap%0d_credit is %b", port, cap_credit[port]));
        end
        if (credits[port] > CAPTURE_DEPTH) begin
          fail($sformatf("port %0d holds %0d credits, more than the capture FIFO", port, credits[port]));
        end
        if (credits[port] > 0) begin
          if (frame_queue[port].size() > 0) begin
            frame = frame_queue[port].pop_front();
            send = 1'b1;
          end else if (port_auto[port] && port_slices[port].size() > 0) begin
            int slice;
            slice = port_slices[port][port_turn[port]];
            port_turn[port] = (port_turn[port] + 1) % port_slices[port].size();
            frame = frame_pack(streams[slice].next_frame());
            send = 1'b1;
          end
        end
      end
      if (send) begin
        credits[port]--;
        frames_sent[port]++;
        last_sent_cycle[port] = cycle + 1;
        cap_valid[port] <= 1'b1;
        cap_frame[port] <= with_side_fields(frame);
      end else begin
        cap_valid[port] <= 1'b0;
        cap_frame[port] <= {idle_random.wide(), idle_random.wide(), idle_random.wide(), idle_random.wide()};
      end
    end
  end

  // trace controller side
  int           ready_percent = 100;
  bit           beat_waiting = 1'b0;
  logic [255:0] waiting_data;
  logic [31:0]  waiting_keep;
  longint       beats_taken = 0;
  longint       double_beats = 0;
  longint       records_taken = 0;
  longint       first_record_cycle = -1;
  longint       stall_cycles = 0;
  random_source ready_random;
  bit           collect_unexpected = 1'b0;
  logic [127:0] collected [$];
  bit           order_on = 1'b0;
  int           slice_order [$];
  int           engine_order [$];

  function automatic void take_record(logic [127:0] record);
    int           slice;
    int           verdict;
    logic [127:0] wanted;
    records_taken++;
    if (first_record_cycle < 0) first_record_cycle = cycle;
    if ($isunknown(record)) begin
      fail($sformatf("record with unknown bits %h", record));
      return;
    end
    slice = tag_slice[record[47:40]];
    if (slice < 0) begin
      fail($sformatf("record of tag %h, which no bus uses: %h", record[47:40], record));
      return;
    end
    if (order_on) begin
      slice_order.push_back(slice);
      engine_order.push_back(int'(record[38:32]) % engine_count);
    end
    verdict = streams[slice].check(record, wanted);
    if (verdict == 1 && collect_unexpected) begin
      collected.push_back(record);
    end else if (verdict == 1) begin
      fail($sformatf("slice %0d: record for %s id %0d that was not expected: %h", slice,
                     record[39] ? "write" : "read", record[38:32], record));
    end else if (verdict == 2) begin
      fail($sformatf("slice %0d: record %h, expected %h", slice, record, wanted));
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_waiting = 1'b0;
      records_taken = 0;
      beats_taken = 0;
      double_beats = 0;
      if (reset_low_cycles >= 2 && rec_tvalid !== 1'b0) begin
        fail($sformatf("rec_tvalid is %b during rst_n", rec_tvalid));
      end
    end else begin
      if (rec_tvalid !== 1'b0 && rec_tvalid !== 1'b1) fail("rec_tvalid is unknown");
      if (beat_waiting) begin
        if (rec_tvalid !== 1'b1) begin
          fail("rec_tvalid fell before its beat was taken");
        end else if (rec_tkeep !== waiting_keep || rec_tdata[127:0] !== waiting_data[127:0]
                     || (waiting_keep == 32'hffffffff && rec_tdata[255:128] !== waiting_data[255:128])) begin
          fail("record stream beat changed while it waited");
        end
      end
      if (rec_tvalid === 1'b1) begin
        if (rec_tkeep !== 32'h0000ffff && rec_tkeep !== 32'hffffffff) begin
          fail($sformatf("rec_tkeep is %h", rec_tkeep));
        end
        if (rec_tready) begin
          beats_taken++;
          take_record(rec_tdata[127:0]);
          if (rec_tkeep === 32'hffffffff) begin
            double_beats++;
            take_record(rec_tdata[255:128]);
          end
        end else begin
          stall_cycles++;
        end
      end
      beat_waiting = (rec_tvalid === 1'b1) && !rec_tready;
      waiting_data = rec_tdata;
      waiting_keep = rec_tkeep;
    end
    rec_tready <= (ready_percent >= 100) ? 1'b1 : ready_random.chance(ready_percent);
  end

  // ring controller, one packet outstanding
  bit [7:0] ring_sequence = 8'h00;

  tbm_ring_driver u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (driver_in_valid),
    .ring_in_data   (driver_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  function automatic logic [63:0] ring_packet(int kind, int node, bit [15:0] address,
                                              bit [31:0] data, bit [7:0] sequence_number);
    return {ring_header(2'(kind), 4'(node), 2'b00, sequence_number), address, data[15:0], data[31:16]};
  endfunction

  task automatic ring_access(input int kind, input int node, input bit [15:0] address,
                             input bit [31:0] data, output int status, output bit [31:0] read_data);
    bit [7:0]    sequence_number;
    bit          got;
    logic [63:0] response;
    sequence_number = ring_sequence;
    ring_sequence++;
    status = STATUS_LOST;
    read_data = '0;
    u_ring.transfer(ring_packet(kind, node, address, data, sequence_number), RING_TIMEOUT, got, response);
    while (got && response[55:48] != sequence_number) begin
      fail($sformatf("ring response %h for no request", response));
      got = 1'b0;
      for (int waited = 0; waited < RING_TIMEOUT && u_ring.strays() == 0 && ring_rst_n; waited++) begin
        @(posedge ring_clk);
      end
      if (u_ring.strays() != 0) begin
        response = u_ring.take();
        got = 1'b1;
      end
    end
    if (got) begin
      if (response[63:62] != 2'(kind + 2) || response[61:58] != 4'd0 || response[47:32] != address) begin
        fail($sformatf("ring response %h to request type %0d node %0d address %h",
                       response, kind, node, address));
      end
      status = int'(response[57:56]);
      read_data = {response[15:0], response[31:16]};
      if ((kind == RING_WRITE || status != STATUS_OKAY) && read_data != 32'h0) begin
        fail($sformatf("ring response %h carries data", response));
      end
    end
  endtask

  task automatic ring_write(int node, bit [15:0] address, bit [31:0] data, int expected = STATUS_OKAY);
    int        status;
    bit [31:0] read_data;
    ring_access(RING_WRITE, node, address, data, status, read_data);
    if (status != expected) begin
      fail($sformatf("ring write node %0d address %h data %h: status %0d, expected %0d",
                     node, address, data, status, expected));
    end
  endtask

  task automatic ring_read(int node, bit [15:0] address, output bit [31:0] data,
                           input int expected = STATUS_OKAY);
    int status;
    ring_access(RING_READ, node, address, 32'h0, status, data);
    if (status != expected) begin
      fail($sformatf("ring read node %0d address %h: status %0d, expected %0d",
                     node, address, status, expected));
    end
  endtask

  task automatic ring_expect(int node, bit [15:0] address, bit [31:0] expected, string name);
    bit [31:0] data;
    ring_read(node, address, data);
    if (data !== expected) begin
      fail($sformatf("%s (node %0d address %h) reads %h, expected %h", name, node, address, data, expected));
    end
  endtask

  // the first flits of a packet, then valid low
  logic [15:0] cut_flits [$];

  // Cut flits are driven from a process of their own, as the ring driver's are.
  // A nonblocking assignment in a task called from the initial block runs as a
  // blocking one in the simulator, which races with the ring head's input register.
  always @(posedge ring_clk) begin
    if (cut_flits.size() != 0) begin
      cut_valid <= 1'b1;
      cut_data  <= cut_flits.pop_front();
    end else begin
      cut_valid <= 1'b0;
      cut_data  <= '0;
    end
  end

  task automatic send_cut(logic [63:0] packet, int flits);
    for (int index = 0; index < flits; index++) begin
      cut_flits.push_back(packet[16*(3-index) +: 16]);
    end
    while (cut_flits.size() != 0) begin
      @(posedge ring_clk);
    end
    @(posedge ring_clk);
  endtask

  // configuration
  int microcode_words [$];
  int active [$];

  // words that the traffic can address: INCR requests, OKAY and EXOKAY responses
  function automatic void traffic_microcode(bit multi_beat_reads, bit exokay = 1'b0);
    microcode_words.delete();
    microcode_words.push_back(microcode_address(CLASS_AW, 1));
    microcode_words.push_back(microcode_address(CLASS_AR, 1));
    if (multi_beat_reads) microcode_words.push_back(microcode_address(CLASS_R, 0));
    for (int resp = 0; resp <= int'(exokay); resp++) begin
      microcode_words.push_back(microcode_address(CLASS_R_LAST, resp));
      microcode_words.push_back(microcode_address(CLASS_B, resp));
    end
  endfunction

  // the slices that a run drives, each on the port of its map entry
  function automatic void use_slices(bit [7:0] chosen);
    active.delete();
    port_slices[0].delete();
    port_slices[1].delete();
    port_turn[0] = 0;
    port_turn[1] = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (chosen[slice]) begin
        active.push_back(slice);
        port_slices[slice_port[slice]].push_back(slice);
      end
    end
  endfunction

  task automatic write_map(int slice, bit enable, int expected = STATUS_OKAY);
    ring_write(0, TOP_SLICE_MAP + 16'(slice),
               {22'h0, enable, 1'(slice_port[slice]), slice_tag[slice]}, expected);
  endtask

  task automatic read_engine_count();
    bit [31:0] id;
    ring_read(1, SLICE_ID, id);
    if (id[31:8] != 24'h000001 || id[7:0] < 2 || id[7:0] > 6) begin
      fail($sformatf("slice 0 ID reads %h", id));
    end else begin
      engine_count = int'(id[7:0]);
    end
    foreach (streams[slice]) streams[slice].engines = engine_count;
  endtask

  // the clear of 128 rows outlasts one ring access
  task automatic wait_ready(int slice, bit [31:0] mask);
    bit [31:0] ready;
    for (int attempt = 0; attempt < 4; attempt++) begin
      ring_read(slice + 1, SLICE_ENGINE_READY, ready);
      if (ready == mask) break;
    end
    if (ready != mask) fail($sformatf("slice %0d ENGINE_READY is %h, expected %h", slice, ready, mask));
  endtask

  // maps first, then microcode, then enables
  task automatic configure(bit [7:0] engines, bit load);
    bit [31:0] mask;
    mask = 32'(engines) & ((32'h1 << engine_count) - 1);
    foreach (active[index]) write_map(active[index], 1'b1);
    foreach (active[index]) begin
      int slice;
      slice = active[index];
      if (load) begin
        for (int engine = 0; engine < engine_count; engine++) begin
          if (mask[engine]) begin
            foreach (microcode_words[word]) begin
              ring_write(slice + 1, SLICE_MICROCODE + 16'(64 * engine + microcode_words[word]),
                         32'(default_microcode(microcode_words[word])));
            end
          end
        end
      end
    end

    // W bursts while every engine is off must leave the write trackers empty
    for (int burst = 0; burst < 2; burst++) begin
      foreach (active[index]) frame_queue[slice_port[active[index]]].push_back(frame_pack(streams[active[index]].loose_write()));
    end
    while (frame_queue[0].size() + frame_queue[1].size() > 0) @(posedge clk);
    wait_cycles(8);

    foreach (active[index]) begin
      ring_write(active[index] + 1, SLICE_ENGINE_ENABLE, mask);
      streams[active[index]].engine_mask = 8'(mask);
    end
    for (int index = active.size() - 1; index >= 0; index--) wait_ready(active[index], mask);
  endtask

  task automatic check_top_counters(longint records);
    ring_expect(0, TOP_FRAMES_IN, 32'(frames_sent[0]), "FRAMES_IN port 0");
    ring_expect(0, TOP_FRAMES_IN + 1, 32'(frames_sent[1]), "FRAMES_IN port 1");
    ring_expect(0, TOP_RECORDS_OUT, 32'(records), "RECORDS_OUT");
  endtask

  // resets
  task automatic reset_both(int clk_cycles);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (clk_cycles) @(posedge clk);
    repeat (RING_RST_CYCLES) @(posedge ring_clk);
    #0.3;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_credits(int port, int count, int limit);
    for (int waited = 0; waited < limit && credits[port] < count; waited++) @(posedge clk);
    if (credits[port] < count) fail($sformatf("port %0d holds %0d credits, expected %0d", port, credits[port], count));
  endtask

  function automatic int expected_total();
    int total = 0;
    foreach (streams[slice]) total += streams[slice].expected_count;
    return total;
  endfunction

  task automatic drain(int limit);
    for (int waited = 0; waited < limit && expected_total() > 0; waited++) @(posedge clk);
    if (expected_total() > 0) begin
      foreach (streams[slice]) begin
        if (streams[slice].expected_count > 0) begin
          fail($sformatf("slice %0d: %0d records never arrived", slice, streams[slice].expected_count));
        end
      end
    end
  endtask

  // quiet ports, then every bus idle
  task automatic finish_traffic(int limit);
    port_auto[0] = 1'b0;
    port_auto[1] = 1'b0;
    foreach (streams[slice]) streams[slice].flushing = 1'b1;
    for (int round = 0; round < 1000; round++) begin
      bit busy = 1'b0;
      for (int slice = 0; slice < SLICES; slice++) begin
        if (streams[slice].frames_made > 0 && !streams[slice].idle()) begin
          busy = 1'b1;
          frame_queue[slice_port[slice]].push_back(frame_pack(streams[slice].next_frame()));
        end
      end
      if (!busy) break;
      while (frame_queue[0].size() + frame_queue[1].size() > 4) @(posedge clk);
    end
    foreach (streams[slice]) streams[slice].flushing = 1'b0;
    drain(limit);
  endtask

  // one frame a slice for every active slice, without letting the ports run far ahead
  task automatic send_round(frame_t frames [SLICES]);
    foreach (active[index]) frame_queue[slice_port[active[index]]].push_back(frame_pack(frames[active[index]]));
    while (frame_queue[0].size() + frame_queue[1].size() > 8) @(posedge clk);
  endtask

  // Requests on every row of every engine fill the context stores, and then lost
  // requests follow, one on even ids and three on odd ones, so that neighbouring rows
  // differ. The first entry of each even id is answered, and new requests on the odd
  // ids then take the freed entries behind their lost requests, so lost counts sit
  // after the tail and between entries.
  transaction row_writes [SLICES][128][$];
  transaction row_reads [SLICES][128][$];

  task automatic request_row(int id, int copies);
    frame_t frames [SLICES];
    for (int copy = 0; copy < copies; copy++) begin
      foreach (active[index]) begin
        transaction write_request;
        transaction read_request;
        frames[active[index]] = streams[active[index]].pair_request(7'(id), write_request, read_request);
        row_writes[active[index]][id].push_back(write_request);
        row_reads[active[index]][id].push_back(read_request);
      end
      send_round(frames);
    end
  endtask

  task automatic answer_row(int id, bit all);
    frame_t frames [SLICES];
    while (row_writes[active[0]][id].size() > 0) begin
      foreach (active[index]) begin
        frames[active[index]] = streams[active[index]].pair_response(row_writes[active[index]][id].pop_front(),
                                                                     row_reads[active[index]][id].pop_front());
      end
      send_round(frames);
      if (!all) break;
    end
  endtask

  task automatic fill_rows();
    int ids;
    int copies;
    ids = 128 / engine_count;
    copies = (128 / (2 * ids) > 1) ? 128 / (2 * ids) : 1;
    foreach (row_writes[slice, id]) begin
      row_writes[slice][id].delete();
      row_reads[slice][id].delete();
    end
    for (int k = 0; k < ids; k++) begin
      for (int engine = 0; engine < engine_count; engine++) request_row(k * engine_count + engine, copies);
    end
    for (int k = 0; k < ids; k++) begin
      for (int engine = 0; engine < engine_count; engine++) request_row(k * engine_count + engine, 1 + 2 * (k % 2));
    end
    for (int k = 0; k < ids; k += 2) begin
      for (int engine = 0; engine < engine_count; engine++) answer_row(k * engine_count + engine, 1'b0);
    end
    drain(4000);
    for (int parity = 1; parity >= 0; parity--) begin
      for (int k = parity; k < ids; k += 2) begin
        for (int engine = 0; engine < engine_count; engine++) request_row(k * engine_count + engine, 1);
      end
    end
    for (int id = 0; id < ids * engine_count; id++) answer_row(id, 1'b1);
    drain(4000);
    foreach (active[index]) $display("slice %0d: %0d requests lost", active[index], streams[active[index]].lost_requests);
  endtask

  // B before WLAST on one id of every engine of every active slice
  task automatic early_responses();
    for (int engine = 0; engine < engine_count; engine++) begin
      foreach (active[index]) begin
        frame_t frames [$];
        streams[active[index]].early_response(7'(engine_count * (40 + engine) + engine), frames);
        foreach (frames[position]) frame_queue[slice_port[active[index]]].push_back(frame_pack(frames[position]));
      end
    end
    drain(1000);
  endtask

  // late W-dones skipped on every row of every engine
  task automatic skipped_wdones();
    foreach (active[index]) begin
      frame_t frames [$];
      streams[active[index]].skipped_wdones(frames);
      foreach (frames[position]) frame_queue[slice_port[active[index]]].push_back(frame_pack(frames[position]));
    end
    drain(4000);
  endtask

  // Three rounds of 16 W-dones each, so that the owing W-done takes every place of the
  // tracker's W-done queue once.
  task automatic owed_wdones();
    foreach (active[index]) begin
      frame_t frames [$];
      for (int round = 0; round < 3; round++) streams[active[index]].owed_wdones(12, frames);
      foreach (frames[position]) frame_queue[slice_port[active[index]]].push_back(frame_pack(frames[position]));
    end
    drain(2000);
  endtask

  // frames per kcycle over both ports
  task automatic measure_rate(int window, output int figure);
    longint start_cycle;
    longint start_frames;
    start_cycle = cycle;
    start_frames = frames_sent[0] + frames_sent[1];
    wait_cycles(window);
    figure = int'((frames_sent[0] + frames_sent[1] - start_frames) * 1000 / (cycle - start_cycle));
  endtask

  // one unmapped frame a port, waiting for the first credit after a reset
  function automatic void queue_first_frames();
    frame_t frame;
    frame = empty_frame(8'h5a, 32'h0);
    frame_queue[0].delete();
    frame_queue[1].delete();
    frame_queue[0].push_back(frame_pack(frame));
    frame_queue[1].push_back(frame_pack(frame));
  endfunction

  // rst_n alone; whatever was inside the module is lost
  task automatic pulse_rst_n(int clk_cycles);
    rst_n = 1'b0;
    foreach (streams[slice]) streams[slice].forget();
    queue_first_frames();
    repeat (clk_cycles) @(posedge clk);
    #(clk_period_ns * 0.3);
    rst_n = 1'b1;
    reset_release_cycle = cycle;
  endtask

  task automatic pulse_ring_rst_n(int ring_cycles);
    ring_rst_n = 1'b0;
    repeat (ring_cycles) @(posedge ring_clk);
    #1.1;
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
  endtask

  // after rst_n: 3 credits a port, one a cycle, and a frame sent in the cycle after the first
  task automatic check_credit_return();
    longint released;
    released = reset_release_cycle;
    wait_cycles(14);
    for (int port = 0; port < 2; port++) begin
      $display("port %0d: first credit %0d cycles after rst_n rose, first frame %0d cycles after it",
               port, first_credit_cycle[port] - released, last_sent_cycle[port] - first_credit_cycle[port]);
      if (credit_pulses[port] != CAPTURE_DEPTH + 1 || credits[port] != CAPTURE_DEPTH) begin
        fail($sformatf("port %0d returned %0d credits after rst_n for one frame, expected %0d",
                       port, credit_pulses[port], CAPTURE_DEPTH + 1));
      end
      if (first_credit_cycle[port] - released != FIRST_CREDIT) begin
        fail($sformatf("port %0d first credit %0d cycles after rst_n rose, expected %0d",
                       port, first_credit_cycle[port] - released, FIRST_CREDIT));
      end
      if (last_sent_cycle[port] != first_credit_cycle[port] + 1) begin
        fail($sformatf("port %0d could not send in the cycle after the first credit", port));
      end
    end
  endtask

  task automatic check_first_frames();
    ring_expect(0, TOP_FRAMES_IN, 32'h1, "FRAMES_IN port 0 after rst_n");
    ring_expect(0, TOP_UNMAPPED + 1, 32'h1, "UNMAPPED port 1 after rst_n");
  endtask

  // runs
  `include "tbm_top_tb_runs.svh"

  initial begin
    longint timeout_ns;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("timeout_us=%d", timeout_ns)) timeout_ns = 100;
    timeout_ns = timeout_ns * 1000;
    ready_random = new(seed + 64'd77);
    idle_random = new(seed + 64'd78);
    side_random = new(seed + 64'd79);
    foreach (tag_slice[tag]) tag_slice[tag] = -1;
    for (int slice = 0; slice < SLICES; slice++) begin
      streams[slice] = new(slice, bus_tag(slice), engine_count, seed);
      slice_tag[slice] = 8'h00;
      map_bus(slice, bus_tag(slice), slice % 2);
    end
    fork
      begin
        #(timeout_ns * 1.0ns);
        fail($sformatf("watchdog after %0d ns", timeout_ns));
        finish_bench();
      end
    join_none
    $display("test %s seed %0d clk period %0.4f ns", test_name, seed, clk_period_ns);

    // resets fall after time zero, so that every synchronizer sees the edge
    #0.2;
    run_test(test_name);
    finish_bench();
  end

endmodule
