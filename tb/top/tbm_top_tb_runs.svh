  // unmapped and wrong-port frames, and refused duplicate tags
  task automatic run_routing();
    bit [31:0] value;
    frame_t    frame;

    reset_both(RST_CYCLES);
    read_engine_count();
    traffic_microcode(1'b0, 1'b1);
    streams[0].responses = 2;
    streams[1].responses = 2;
    map_bus(0, 8'h11, 0);
    map_bus(1, 8'h22, 1);
    map_bus(2, 8'h33, 0);
    use_slices(8'h03);
    configure(8'h01, 1'b1);
    write_map(2, 1'b0);

    // frames that must be dropped would each give two orphan records
    frame = streams[0].orphan_frame(1'b0);
    frame.tag = 8'h99;
    frame_queue[0].push_back(frame_pack(frame));
    frame.tag = 8'haa;
    frame_queue[1].push_back(frame_pack(frame));
    frame.tag = 8'h11;
    frame_queue[1].push_back(frame_pack(frame));
    frame.tag = 8'h22;
    frame_queue[0].push_back(frame_pack(frame));
    frame.tag = 8'h33;
    frame_queue[0].push_back(frame_pack(frame));

    // frames of the mapped buses still give their records
    frame_queue[0].push_back(frame_pack(streams[0].orphan_frame()));
    frame_queue[1].push_back(frame_pack(streams[1].orphan_frame()));
    drain(400);
    wait_cycles(60);
    wait_credits(0, CAPTURE_DEPTH, 10);
    wait_credits(1, CAPTURE_DEPTH, 10);

    ring_expect(0, TOP_FRAMES_IN, 32'd6, "FRAMES_IN port 0");
    ring_expect(0, TOP_FRAMES_IN + 1, 32'd5, "FRAMES_IN port 1");
    ring_expect(0, TOP_UNMAPPED, 32'd2, "UNMAPPED port 0");
    ring_expect(0, TOP_UNMAPPED + 1, 32'd1, "UNMAPPED port 1");
    ring_expect(0, TOP_WRONG_PORT, 32'd1, "WRONG_PORT port 0");
    ring_expect(0, TOP_WRONG_PORT + 1, 32'd1, "WRONG_PORT port 1");
    ring_expect(0, TOP_RECORDS_OUT, 32'd4, "RECORDS_OUT");
    ring_expect(1, SLICE_FRAMES, 32'd3, "slice 0 FRAMES");
    ring_expect(2, SLICE_FRAMES, 32'd3, "slice 1 FRAMES");
    ring_expect(3, SLICE_FRAMES, 32'd0, "slice 2 FRAMES");

    // a second enabled slice on one tag is refused and changes nothing
    ring_write(0, TOP_SLICE_MAP + 2, 32'h00000211, STATUS_SLVERR);
    ring_expect(0, TOP_SLICE_MAP + 2, 32'h00000033, "SLICE_MAP 2 after a refused write");
    ring_write(0, TOP_SLICE_MAP + 3, 32'h00000322, STATUS_SLVERR);
    ring_expect(0, TOP_SLICE_MAP + 3, 32'h00000000, "SLICE_MAP 3 after a refused write");
    ring_write(0, TOP_SLICE_MAP + 2, 32'h00000111);
    ring_expect(0, TOP_SLICE_MAP + 2, 32'h00000111, "SLICE_MAP 2 disabled on a used tag");
    ring_write(0, TOP_SLICE_MAP + 2, 32'h00000311, STATUS_SLVERR);
    ring_expect(0, TOP_SLICE_MAP + 2, 32'h00000111, "SLICE_MAP 2 after a refused enable");
    ring_write(0, TOP_SLICE_MAP + 0, 32'hfffffe11);
    ring_expect(0, TOP_SLICE_MAP + 0, 32'h00000211, "SLICE_MAP 0 rewritten with its own tag");

    // routing is unchanged by the refused writes
    frame_queue[0].push_back(frame_pack(streams[0].orphan_frame()));
    drain(400);
    ring_expect(3, SLICE_FRAMES, 32'd0, "slice 2 FRAMES after the refused writes");
    ring_expect(0, TOP_UNMAPPED, 32'd2, "UNMAPPED port 0 after the refused writes");

    // a SLICE_MAP write among frames: a first run of them is routed whole, the rest dropped
    collect_unexpected = 1'b1;
    begin
      frame_t       moved [40];
      logic [127:0] read_record;
      logic [127:0] write_record;
      int           routed;
      foreach (moved[index]) begin
        moved[index] = streams[0].orphan_frame(1'b0);
        frame_queue[0].push_back(frame_pack(moved[index]));
      end
      wait_cycles(4);
      ring_write(0, TOP_SLICE_MAP + 0, 32'h00000311);
      wait_cycles(120);
      routed = collected.size() / 2;
      for (int index = 0; index < collected.size(); index++) begin
        streams[0].orphan_records(moved[index / 2], read_record, write_record);
        if (collected[index] !== (index % 2 == 0 ? write_record : read_record)) begin
          fail($sformatf("record %0d after the map write is %h, expected %h", index, collected[index],
                         index % 2 == 0 ? write_record : read_record));
        end
      end
      $display("map write among 40 frames: %0d routed, %0d records", routed, collected.size());
      if (collected.size() % 2 != 0 || routed == 0 || routed == 40) begin
        fail("the map write did not fall among the frames, or split one");
      end
      ring_expect(1, SLICE_FRAMES, 32'(4 + routed), "slice 0 FRAMES around the map write");
      ring_expect(0, TOP_WRONG_PORT, 32'(1 + 40 - routed), "WRONG_PORT port 0 around the map write");
    end
    collect_unexpected = 1'b0;

    // W bursts that reach a slice with every engine disabled leave nothing in its write tracker
    ring_write(2, SLICE_ENGINE_ENABLE, 32'h0);
    for (int burst = 0; burst < 3; burst++) begin
      frame = empty_frame(8'h22, 32'h0);
      frame.w_valid = 1'b1;
      frame.w_last = 1'b1;
      frame.w_strb = 16'hffff;
      frame.w_data = {4{32'(burst) ^ 32'h5a5a5a5a}};
      frame_queue[1].push_back(frame_pack(frame));
    end
    wait_cycles(30);
    ring_write(2, SLICE_ENGINE_ENABLE, 32'h1);
    wait_ready(1, 32'h1);
    streams[1].read_percent = 0;
    streams[1].write_percent = 100;
    for (int index = 0; index < 6; index++) frame_queue[1].push_back(frame_pack(streams[1].next_frame()));
    finish_traffic(400);
  endtask

  // capture port to slice input register, through the slice's fixed latency
  task automatic run_latency();
    int expected;
    int measured;
    transaction owner;

    expected = CAPTURE_TO_SLICE + SLICE_TO_OUTPUT + MERGE_TO_STREAM;
    reset_both(RST_CYCLES);
    read_engine_count();
    microcode_words.delete();
    microcode_words.push_back(microcode_address(CLASS_AR, 1));
    microcode_words.push_back(microcode_address(CLASS_R_LAST, 0));
    for (int slice = 0; slice < SLICES; slice++) begin
      write_map(slice, 1'b1);
      foreach (microcode_words[index]) begin
        ring_write(slice + 1, SLICE_MICROCODE + 16'(microcode_words[index]),
                   32'(default_microcode(microcode_words[index])));
      end
      ring_write(slice + 1, SLICE_ENGINE_ENABLE, 32'h1);
    end
    wait_ready(SLICES - 1, 32'h1);

    // every slice from its own port, then from the other one
    for (int pass = 0; pass < 2; pass++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (pass == 1) begin
          map_bus(slice, bus_tag(slice), (slice + 1) % 2);
          write_map(slice, 1'b1);
        end
        frame_queue[slice_port[slice]].push_back(frame_pack(streams[slice].read_request(7'(engine_count * slice), owner)));
        wait_cycles(30);
        first_record_cycle = -1;
        frame_queue[slice_port[slice]].push_back(frame_pack(streams[slice].read_response(owner)));
        for (int waited = 0; waited < 60 && first_record_cycle < 0; waited++) wait_cycles(1);
        measured = int'(first_record_cycle - last_sent_cycle[slice_port[slice]]);
        $display("slice %0d on port %0d: last response beat to rec_tvalid in %0d cycles",
                 slice, slice_port[slice], measured);
        if (first_record_cycle < 0) fail($sformatf("slice %0d gave no record", slice));
        else if (measured != expected) begin
          fail($sformatf("slice %0d on port %0d: %0d cycles from capture port to record stream, expected %0d",
                         slice, slice_port[slice], measured, expected));
        end
      end
    end
    drain(100);
  endtask

  // two frames a cycle, then rst_n with full capture FIFOs and the same figure again
  task automatic run_workload();
    int window;
    int slices;
    int figure;
    int quiet;

    if (!$value$plusargs("window=%d", window)) window = 1000;
    if (!$value$plusargs("slices=%h", slices)) slices = 8'hc3;
    reset_both(RST_CYCLES);
    read_engine_count();
    traffic_microcode(1'b1);
    use_slices(8'(slices));
    configure(8'hff, 1'b1);
    $display("configured slices %h of %0d engines by cycle %0d", slices, engine_count, cycle);

    port_auto[0] = 1'b1;
    port_auto[1] = 1'b1;
    wait_cycles(100);
    $display("FIGURE window_start_ns %0d", longint'($realtime));
    measure_rate(window, figure);
    $display("FIGURE window_end_ns %0d", longint'($realtime));
    $display("FIGURE frames_per_kcycle %0d", figure);
    if (figure < 2000) fail($sformatf("%0d frames per kcycle, below two frames a cycle", figure));

    // hold the stream off until both ports run out of credits
    ready_percent = 0;
    quiet = 0;
    for (int waited = 0; waited < 4000 && quiet < 40; waited++) begin
      @(posedge clk);
      if (credits[0] == 0 && credits[1] == 0 && !cap_credit[0] && !cap_credit[1]) quiet++;
      else quiet = 0;
    end
    if (quiet < 40) fail("the capture ports kept returning credits with the stream held off");
    $display("capture FIFOs full and the array out of credits by cycle %0d", cycle);

    // rst_n alone: credits come back, and the map, enables and counters are cleared
    port_auto[0] = 1'b0;
    port_auto[1] = 1'b0;
    pulse_rst_n(RST_CYCLES);
    ready_percent = 100;
    check_credit_return();
    check_first_frames();
    ring_expect(0, TOP_SLICE_MAP, 32'h0, "SLICE_MAP 0 after rst_n");
    ring_expect(1, SLICE_ENGINE_ENABLE, 32'h0, "slice 0 ENGINE_ENABLE after rst_n");
    ring_expect(1, SLICE_FRAMES, 32'h0, "slice 0 FRAMES after rst_n");

    // the microcode store keeps its words, so maps and enables are enough
    configure(8'hff, 1'b0);
    port_auto[0] = 1'b1;
    port_auto[1] = 1'b1;
    wait_cycles(50);
    measure_rate(window / 2, figure);
    $display("after rst_n: %0d frames per kcycle", figure);
    if (figure < 2000) fail($sformatf("after rst_n the module gave %0d frames per kcycle", figure));

    finish_traffic(2000);
    fill_rows();
    early_responses();
    skipped_wdones();
    owed_wdones();
    wait_cycles(20);
    check_top_counters(records_taken);
    ring_expect(active[0] + 1, SLICE_FRAMES, 32'(streams[active[0]].frames_made), "first slice FRAMES");
    ring_expect(active[$] + 1, SLICE_RECORDS, 32'(streams[active[$]].records_made), "last slice RECORDS");
    ring_expect(active[1] + 1, SLICE_DROPPED_BEATS, 32'h0, "second slice DROPPED_BEATS");
    $display("frames %0d records %0d beats %0d with two records %0d",
             frames_sent[0] + frames_sent[1], records_taken, beats_taken, double_beats);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // every node, the top register map and the ring's refusals
  task automatic run_ring();
    bit [31:0]   value;
    bit [31:0]   id;
    logic [63:0] response;

    reset_both(RST_CYCLES);
    ring_expect(0, TOP_ID, 32'h00000108, "top ID");
    ring_write(0, TOP_ID, 32'h1, STATUS_DECERR);
    for (int node = 1; node <= SLICES; node++) begin
      ring_read(node, SLICE_ID, id);
      if (id[31:8] != 24'h000001 || id[7:0] < 2 || id[7:0] > 6) fail($sformatf("node %0d ID reads %h", node, id));
      else engine_count = int'(id[7:0]);
    end
    ring_read(SLICES + 1, SLICE_ID, value, STATUS_DECERR);
    ring_read(15, SLICE_ID, value, STATUS_DECERR);

    // reset values and access types of the top registers
    for (int slice = 0; slice < SLICES; slice++) ring_expect(0, TOP_SLICE_MAP + 16'(slice), 32'h0, "SLICE_MAP reset value");
    for (int index = 0; index < 7; index++) ring_expect(0, TOP_FRAMES_IN + 16'(index), 32'h0, "top counter reset value");
    ring_write(0, TOP_UNMAPPED + 1, 32'hffffffff, STATUS_DECERR);
    ring_write(0, TOP_RECORDS_OUT, 32'h1, STATUS_DECERR);
    ring_read(0, 16'h0001, value, STATUS_DECERR);
    ring_read(0, 16'h0018, value, STATUS_DECERR);
    ring_read(0, 16'h0027, value, STATUS_DECERR);
    ring_write(0, 16'h000f, 32'h1, STATUS_DECERR);
    ring_write(0, 16'h8010, 32'h1, STATUS_DECERR);
    for (int slice = 0; slice < SLICES; slice++) begin
      ring_write(0, TOP_SLICE_MAP + 16'(slice), {22'h3ffffc, 1'b0, 1'(slice % 2), 8'(8'h40 + 8'h13 * slice)});
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      ring_expect(0, TOP_SLICE_MAP + 16'(slice), {22'h0, 1'b0, 1'(slice % 2), 8'(8'h40 + 8'h13 * slice)}, "SLICE_MAP written disabled");
    end
    ring_write(0, TOP_SLICE_MAP + 7, 32'h000003ff);
    ring_expect(0, TOP_SLICE_MAP + 7, 32'h000003ff, "SLICE_MAP 7 all ones");

    // slice registers that the top passes through
    ring_write(1, SLICE_ENGINE_ENABLE, 32'hffffffff);
    ring_expect(1, SLICE_ENGINE_ENABLE, (32'h1 << engine_count) - 1, "slice 0 ENGINE_ENABLE");
    ring_read(1, SLICE_MICROCODE, value, STATUS_SLVERR);
    ring_write(1, SLICE_MICROCODE + 16'(64 * engine_count), 32'h1, STATUS_DECERR);
    ring_write(1, SLICE_FRAMES, 32'h1, STATUS_DECERR);
    ring_write(1, SLICE_ENGINE_ENABLE, 32'h0);
    ring_write(8, SLICE_MICROCODE + 16'h3f, 32'hfabcdef5);
    ring_expect(8, SLICE_MICROCODE + 16'h3f, 32'h0abcdef5, "slice 7 microcode word 3F");
    ring_write(2, SLICE_ENGINE_ENABLE, 32'h1);

    // a second request behind one that its node still holds is discarded
    for (int node = 0; node < 2; node++) begin
      bit [7:0] first;
      first = ring_sequence;
      u_ring.send(ring_packet(RING_READ, node, node == 0 ? TOP_FRAMES_IN : SLICE_FRAMES, 32'h0, first));
      u_ring.send(ring_packet(RING_READ, node, node == 0 ? TOP_ID : SLICE_ID, 32'h0, first + 8'd1));
      ring_sequence += 2;
      repeat (RING_TIMEOUT) @(posedge ring_clk);
      if (u_ring.strays() != 1) begin
        fail($sformatf("node %0d answered %0d of two requests sent back to back", node, u_ring.strays()));
      end
      while (u_ring.strays() != 0) begin
        response = u_ring.take();
        if (response[55:48] != first || response[57:56] != 2'(STATUS_OKAY)) begin
          fail($sformatf("node %0d answered %h to the first of two requests", node, response));
        end
      end
    end

    // a response that enters the ring passes every node unchanged
    begin
      bit          got;
      logic [63:0] packet;
      packet = {ring_header(RING_READ_RESPONSE, 4'd0, 2'(STATUS_SLVERR), ring_sequence), 16'h0026, 32'h12345678};
      ring_sequence++;
      u_ring.transfer(packet, RING_TIMEOUT, got, response);
      if (!got || response !== packet) fail($sformatf("response %h entered the ring and %h left it", packet, response));
    end

    // clk-side registers answer RESET while rst_n is low, and the ring head's ID still reads
    rst_n = 1'b0;
    ring_expect(0, TOP_ID, 32'h00000108, "top ID during rst_n");
    ring_read(0, TOP_SLICE_MAP + 7, value, STATUS_RESET);
    ring_read(3, SLICE_FRAMES, value, STATUS_RESET);
    ring_write(0, TOP_SLICE_MAP + 6, 32'h1, STATUS_RESET);
    for (int node = 1; node <= SLICES; node++) ring_write(node, SLICE_ENGINE_ENABLE, 32'h1, STATUS_RESET);
    @(posedge clk);
    rst_n = 1'b1;

    // an access right after rst_n is served, and no write refused in the reset lands late
    ring_expect(0, TOP_SLICE_MAP + 7, 32'h0, "SLICE_MAP 7 in the first access after rst_n");
    ring_expect(0, TOP_SLICE_MAP + 6, 32'h0, "SLICE_MAP 6 after a write during rst_n");
    for (int node = 1; node <= SLICES; node++) begin
      ring_expect(node, SLICE_ENGINE_ENABLE, 32'h0, "ENGINE_ENABLE after a write during rst_n");
    end
    ring_expect(8, SLICE_MICROCODE + 16'h3f, 32'h0abcdef5, "slice 7 microcode word 3F after rst_n");
  endtask

  // ring_rst_n alone across a SLICE_MAP write, with frames flowing
  task automatic sweep_ring_reset(int first_ring_cycle, int last_ring_cycle);
    bit [31:0] value;
    bit [31:0] old_value;
    bit [31:0] new_value;
    int        status;
    int        steps;
    bit        ended;

    ring_read(0, TOP_SLICE_MAP + 5, old_value);
    steps = int'((last_ring_cycle - first_ring_cycle) * 4.0 / clk_period_ns);
    for (int step = 0; step <= steps; step++) begin
      new_value = {22'h0, 1'b0, 1'(step % 2), 8'(8'h80 + step)};
      ended = 1'b0;
      fork
        begin
          bit [31:0] ignored;
          ring_access(RING_WRITE, 0, TOP_SLICE_MAP + 5, new_value, status, ignored);
          ended = 1'b1;
        end
      join_none
      @(posedge ring_clk);
      #(first_ring_cycle * 4.0 + step * clk_period_ns);
      pulse_ring_rst_n(RING_RST_CYCLES);
      wait (ended);
      if (status != STATUS_LOST && status != STATUS_OKAY) fail($sformatf("ring reset in a write gave status %0d", status));
      ring_read(0, TOP_SLICE_MAP + 5, value);
      if (value != old_value && value != new_value) begin
        fail($sformatf("ring reset %0d clk cycles into a write left SLICE_MAP %h, neither %h nor %h",
                       step, value, old_value, new_value));
      end
      old_value = value;
    end
  endtask

  // rst_n alone across a SLICE_MAP write: the access ends and the reset clears the register
  task automatic sweep_clk_reset(int first_ring_cycle, int last_ring_cycle);
    int        status;
    bit        ended;
    bit [31:0] value;

    for (int step = first_ring_cycle; step <= last_ring_cycle; step++) begin
      ended = 1'b0;
      fork
        begin
          bit [31:0] ignored;
          ring_access(RING_WRITE, 0, TOP_SLICE_MAP + 6, 32'h000001c6, status, ignored);
          ended = 1'b1;
        end
      join_none
      @(posedge ring_clk);
      #(step * 4.0 + (step % 4) * clk_period_ns / 4.0);
      pulse_rst_n(RST_CYCLES);
      wait (ended);
      ring_read(0, TOP_SLICE_MAP + 6, value);
      if (status == STATUS_RESET ? value != 32'h0 : (status != STATUS_OKAY || (value != 32'h0 && value != 32'h1c6))) begin
        fail($sformatf("rst_n %0d ring cycles into a SLICE_MAP write: status %0d, then the register reads %h",
                       step, status, value));
      end
    end
  endtask

  // both resets from a state that the traffic left, then a frame and an access at once
  task automatic reset_from_traffic(random_source pick, bit both);
    int        node;
    int        status;
    bit [31:0] value;
    bit        ended;

    configure(8'h01, 1'b0);
    port_auto[0] = 1'b1;
    port_auto[1] = 1'b1;
    ready_percent = 50 + pick.below(50);
    wait_cycles(40 + pick.below(300));
    node = pick.below(3);
    ended = 1'b0;
    fork
      begin
        ring_access(RING_READ, node, node == 0 ? TOP_RECORDS_OUT : SLICE_RECORDS, 32'h0, status, value);
        ended = 1'b1;
      end
    join_none
    repeat (pick.below(24)) @(posedge ring_clk);
    #(pick.below(4000) * 0.001);
    port_auto[0] = 1'b0;
    port_auto[1] = 1'b0;
    if (both) ring_rst_n = 1'b0;
    rst_n = 1'b0;
    foreach (streams[slice]) streams[slice].forget();
    queue_first_frames();
    repeat (RING_RST_CYCLES) @(posedge ring_clk);
    repeat (RST_CYCLES) @(posedge clk);
    #(pick.below(4000) * 0.001);
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    if (both) begin
      ring_rst_n = 1'b1;
      repeat (3) @(posedge ring_clk);
    end
    ready_percent = 100;
    check_credit_return();
    wait (ended);
    if (status == STATUS_LOST ? !both : status == STATUS_DECERR) begin
      fail($sformatf("a read of node %0d across the reset ended with status %0d", node, status));
    end
    check_first_frames();
    ring_expect(0, TOP_SLICE_MAP, 32'h0, "SLICE_MAP 0 after the reset");
  endtask

  task automatic run_resets();
    random_source pick;

    pick = new(seed + 64'd5);
    reset_both(RST_CYCLES);
    read_engine_count();
    traffic_microcode(1'b0);
    streams[0].max_read_len = 0;
    streams[1].max_read_len = 0;
    use_slices(8'h03);
    configure(8'h01, 1'b1);
    port_auto[0] = 1'b1;
    port_auto[1] = 1'b1;
    ready_percent = 70;

    sweep_ring_reset(5, 9);
    $display("ring reset sweep done by cycle %0d", cycle);
    finish_traffic(1000);
    check_top_counters(records_taken);

    sweep_clk_reset(1, 8);
    $display("clk reset sweep done by cycle %0d", cycle);

    // an access in the first ring cycle after rst_n
    pulse_rst_n(RST_CYCLES);
    ring_expect(0, TOP_FRAMES_IN + 1, 32'h1, "FRAMES_IN port 1 in the first access after rst_n");

    reset_from_traffic(pick, 1'b0);
    reset_from_traffic(pick, 1'b1);
    reset_from_traffic(pick, 1'b1);
    $display("resets from traffic done by cycle %0d", cycle);

    configure(8'h01, 1'b0);
    port_auto[0] = 1'b1;
    port_auto[1] = 1'b1;
    wait_cycles(200);
    finish_traffic(1000);
    check_top_counters(records_taken);
  endtask

  // both slices of a pair hold records after the hold-off, so the pair node takes them in turn.
  // a run of three can follow its first takes, and five means it kept one favourite
  function automatic void check_pair_turns(int first_slice, int records);
    int seen;
    int run_slice;
    int run_length;
    seen = 0;
    run_slice = -1;
    run_length = 0;
    foreach (slice_order[index]) begin
      int slice;
      slice = slice_order[index];
      if (slice / 2 != first_slice / 2) continue;
      if (slice == run_slice) begin
        run_length++;
      end else begin
        run_slice = slice;
        run_length = 1;
      end
      if (run_length > 4) begin
        fail($sformatf("slice %0d sent %0d records in a row past slice %0d, which also had records waiting",
                       slice, run_length, slice ^ 1));
        return;
      end
      seen++;
      if (seen == records) return;
    end
    if (seen < records) fail($sformatf("slices %0d and %0d sent %0d records after the hold-off, expected %0d",
                                       first_slice, first_slice + 1, seen, records));
  endfunction

  // AW queue overflow on every active slice
  task automatic aw_queue_overflows();
    bit [6:0] ids [17];
    foreach (ids[k]) ids[k] = 7'(7 * k + 3);
    foreach (active[index]) begin
      frame_t frames [$];
      streams[active[index]].aw_queue_overflow(ids, frames);
      foreach (frames[position]) frame_queue[slice_port[active[index]]].push_back(frame_pack(frames[position]));
    end
    drain(2000);
  endtask

  // both lanes hold records, so they are drained in turn
  function automatic void check_lane_turns(int slice, int records);
    int seen;
    int run_engine;
    int run_length;
    seen = 0;
    run_engine = -1;
    run_length = 0;
    foreach (slice_order[index]) begin
      if (slice_order[index] != slice) continue;
      if (engine_order[index] == run_engine) begin
        run_length++;
      end else begin
        run_engine = engine_order[index];
        run_length = 1;
      end
      if (run_length > 2) begin
        fail($sformatf("slice %0d sent %0d records of engine %0d in a row, while the lane of engine %0d also held records",
                       slice, run_length, run_engine, 1 - run_engine));
        return;
      end
      seen++;
    end
    if (seen != records) fail($sformatf("slice %0d sent %0d records with both lanes busy, expected %0d", slice, seen, records));
  endfunction

  // Each response frame gives both engines a record, two a cycle against the one a
  // cycle that leaves the lanes. Only one slice a port, so that it gets a frame a cycle.
  task automatic lane_turns(int first_slice);
    transaction writes [2][$];
    transaction reads [2][$];
    int         port [2];
    port = '{slice_port[first_slice], slice_port[first_slice + 1]};
    for (int k = 0; k < 24; k++) begin
      for (int side = 0; side < 2; side++) begin
        transaction write_request;
        transaction read_request;
        frame_queue[port[side]].push_back(frame_pack(streams[first_slice + side].pair_request(7'(64 + k), write_request, read_request)));
        writes[side].push_back(write_request);
        reads[side].push_back(read_request);
      end
    end
    while (frame_queue[0].size() + frame_queue[1].size() > 0) @(posedge clk);
    wait_cycles(20);

    slice_order.delete();
    engine_order.delete();
    order_on = 1'b1;
    for (int k = 0; k < 24; k += 2) begin
      for (int side = 0; side < 2; side++) begin
        frame_queue[port[side]].push_back(frame_pack(streams[first_slice + side].pair_response(writes[side][k + 1], reads[side][k])));
        frame_queue[port[side]].push_back(frame_pack(streams[first_slice + side].pair_response(writes[side][k], reads[side][k + 1])));
      end
    end
    drain(400);
    order_on = 1'b0;
    check_lane_turns(first_slice, 48);
    check_lane_turns(first_slice + 1, 48);
  endtask

  // Engine 1's context store is full, so every AR on it is a lost request with a record.
  // With the stream held off, the record buffer and then engine 1's lane fill, and
  // steering must hold the ARs back although engine 0's lane is empty.
  task automatic lane_pressure(int first_slice);
    transaction writes [2][$];
    transaction reads [2][$];
    transaction lost [2][$];
    int         port [2];
    int         quiet;
    port = '{slice_port[first_slice], slice_port[first_slice + 1]};
    for (int k = 0; k < 64; k++) begin
      for (int side = 0; side < 2; side++) begin
        transaction write_request;
        transaction read_request;
        frame_queue[port[side]].push_back(frame_pack(streams[first_slice + side].pair_request(7'(2 * k + 1), write_request, read_request)));
        writes[side].push_back(write_request);
        reads[side].push_back(read_request);
      end
    end
    while (frame_queue[0].size() + frame_queue[1].size() > 0) @(posedge clk);
    wait_cycles(20);

    ready_percent = 0;
    for (int k = 0; k < 176; k++) begin
      for (int side = 0; side < 2; side++) begin
        transaction owner;
        frame_queue[port[side]].push_back(frame_pack(streams[first_slice + side].read_request(7'(2 * (k % 64) + 1), owner)));
        lost[side].push_back(owner);
      end
    end
    quiet = 0;
    for (int waited = 0; waited < 4000 && quiet < 40; waited++) begin
      @(posedge clk);
      if (!cap_credit[0] && !cap_credit[1]) quiet++;
      else quiet = 0;
    end
    for (int side = 0; side < 2; side++) begin
      if (frame_queue[port[side]].size() == 0) begin
        fail($sformatf("slice %0d took all 176 lost requests with the stream held off, more records than it can hold",
                       first_slice + side));
      end
    end
    $display("slices %0d and %0d held off with %0d and %0d lost requests still queued", first_slice, first_slice + 1,
             frame_queue[port[0]].size(), frame_queue[port[1]].size());

    ready_percent = 100;
    for (int k = 0; k < 64; k++) begin
      for (int side = 0; side < 2; side++) begin
        frame_queue[port[side]].push_back(frame_pack(streams[first_slice + side].pair_response(writes[side][k], reads[side][k])));
      end
    end
    for (int k = 0; k < 176; k++) begin
      for (int side = 0; side < 2; side++) begin
        frame_queue[port[side]].push_back(frame_pack(streams[first_slice + side].read_response(lost[side][k])));
      end
    end
    drain(3000);
  endtask

  // A B ahead of its WLAST leaves ids 122 and 123 waiting for a late W-done, and the
  // engines are disabled before the WLAST comes. The clear when they are enabled again
  // must forget the wait, so the next write of each id keeps its signature.
  task automatic enable_after_late_wdone();
    frame_t frames [SLICES][2][$];
    foreach (active[index]) begin
      for (int offset = 0; offset < 2; offset++) begin
        streams[active[index]].early_response(7'(122 + offset), frames[active[index]][offset]);
      end
    end
    foreach (active[index]) begin
      for (int offset = 0; offset < 2; offset++) begin
        for (int position = 0; position < 2; position++) begin
          frame_queue[slice_port[active[index]]].push_back(frame_pack(frames[active[index]][offset][position]));
        end
      end
    end
    while (frame_queue[0].size() + frame_queue[1].size() > 0) @(posedge clk);
    wait_cycles(40);

    foreach (active[index]) ring_write(active[index] + 1, SLICE_ENGINE_ENABLE, 32'h0);
    foreach (active[index]) begin
      for (int offset = 0; offset < 2; offset++) begin
        frame_queue[slice_port[active[index]]].push_back(frame_pack(frames[active[index]][offset][2]));
      end
    end
    while (frame_queue[0].size() + frame_queue[1].size() > 0) @(posedge clk);
    wait_cycles(20);
    foreach (active[index]) ring_write(active[index] + 1, SLICE_ENGINE_ENABLE, 32'(streams[active[index]].engine_mask));
    for (int index = active.size() - 1; index >= 0; index--) wait_ready(active[index], 32'(streams[active[index]].engine_mask));

    foreach (active[index]) begin
      for (int offset = 0; offset < 2; offset++) begin
        for (int position = 3; position < frames[active[index]][offset].size(); position++) begin
          frame_queue[slice_port[active[index]]].push_back(frame_pack(frames[active[index]][offset][position]));
        end
      end
    end
    drain(1000);
  endtask

  // the record stream held off, toggled and released, with six slices on three pair nodes
  task automatic run_stream();
    longint held_frames;
    int     quiet;

    reset_both(RST_CYCLES);
    read_engine_count();
    traffic_microcode(1'b1);
    use_slices(8'h3f);
    foreach (active[index]) begin
      streams[active[index]].stamp_jump_percent = 4;
      streams[active[index]].read_percent = 60;
    end
    streams[2].stamp = 32'hffffff00;
    configure(8'hff, 1'b1);
    port_auto[0] = 1'b1;
    port_auto[1] = 1'b1;

    // held off: the slices fill, then the capture credits stop
    ready_percent = 0;
    quiet = 0;
    for (int waited = 0; waited < 4000 && quiet < 40; waited++) begin
      @(posedge clk);
      if (credits[0] == 0 && credits[1] == 0 && !cap_credit[0] && !cap_credit[1]) quiet++;
      else quiet = 0;
    end
    held_frames = frames_sent[0] + frames_sent[1];
    wait_cycles(100);
    if (quiet < 40 || frames_sent[0] + frames_sent[1] != held_frames) begin
      fail("the capture ports kept taking frames with the stream held off");
    end
    $display("stream held off: %0d frames taken, then none for 100 cycles", held_frames);

    // released in steps
    slice_order.delete();
    order_on = 1'b1;
    ready_percent = 50;
    wait_cycles(500);
    order_on = 1'b0;
    for (int pair = 0; pair < 3; pair++) check_pair_turns(2 * pair, 32);
    if (frames_sent[0] + frames_sent[1] == held_frames) fail("the capture credits did not resume");
    ready_percent = 100;
    wait_cycles(150);
    ready_percent = 20;
    wait_cycles(300);
    finish_traffic(3000);
    ready_percent = 60;
    fill_rows();
    early_responses();
    ready_percent = 100;
    aw_queue_overflows();
    owed_wdones();
    skipped_wdones();
    for (int pair = 0; pair < 3; pair++) lane_turns(2 * pair);
    for (int pair = 0; pair < 3; pair++) lane_pressure(2 * pair);

    // a record alone leaves in a beat of its own
    begin
      transaction owner;
      frame_queue[slice_port[2]].push_back(frame_pack(streams[2].read_request(7'h00, owner)));
      wait_cycles(20);
      frame_queue[slice_port[2]].push_back(frame_pack(streams[2].read_response(owner)));
      drain(100);
    end
    enable_after_late_wdone();
    wait_cycles(20);
    check_top_counters(records_taken);
    $display("%0d beats, %0d with two records, %0d cycles of rec_tready low", beats_taken, double_beats, stall_cycles);
    if (double_beats == 0 || double_beats == beats_taken) fail("the stream never carried both one and two records a beat");
  endtask

  // requests cut short by a gap in valid get no response and change nothing
  task automatic check_no_answer(string what);
    repeat (40) @(posedge ring_clk);
    while (u_ring.strays() != 0) fail($sformatf("%s answered with %h", what, u_ring.take()));
  endtask

  task automatic run_gaps();
    bit [31:0] value;
    bit [7:0]  cut_sequence;

    reset_both(RST_CYCLES);
    ring_write(0, TOP_SLICE_MAP + 4, 32'h00000155);

    // a read header alone, then the ID read
    send_cut(ring_packet(RING_READ, 0, TOP_ID, 32'h0, 8'h72), 1);
    check_no_answer("a read header alone");
    ring_sequence = 8'ha4;
    ring_expect(0, TOP_ID, 32'h00000108, "top ID after a read header alone");

    // the next packet of a slice passes the ring head whole
    send_cut(ring_packet(RING_READ, 0, TOP_FRAMES_IN, 32'h0, ring_sequence++), 1);
    check_no_answer("a read header alone before a slice's packet");
    ring_read(1, SLICE_ID, value);

    // writes of two and three flits
    for (int flits = 2; flits <= 3; flits++) begin
      send_cut(ring_packet(RING_WRITE, 0, TOP_SLICE_MAP + 4, 32'h000003a5, ring_sequence++), flits);
      check_no_answer($sformatf("a SLICE_MAP write of %0d flits", flits));
      ring_expect(0, TOP_SLICE_MAP + 4, 32'h00000155, $sformatf("SLICE_MAP 4 after a write of %0d flits", flits));
    end

    // a request past the last slice comes back cut short, with a DECERR header
    cut_sequence = ring_sequence++;
    u_ring.tolerate = 1'b1;
    send_cut(ring_packet(RING_READ, 15, SLICE_ID, 32'h0, cut_sequence), 2);
    check_no_answer("a read past the last slice of two flits");
    u_ring.tolerate = 1'b0;
    if (u_ring.fragments != 1 || u_ring.partial[0] !== ring_header(RING_READ_RESPONSE, 4'd0, STATUS_DECERR, cut_sequence)) begin
      fail($sformatf("a read past the last slice of two flits left %0d cut packets at ring_out, the first flit %h",
                     u_ring.fragments, u_ring.partial[0]));
    end
    ring_expect(0, TOP_SLICE_MAP + 4, 32'h00000155, "SLICE_MAP 4 after a cut packet came back");
    ring_read(8, SLICE_ID, value);
    ring_write(SLICES + 1, SLICE_ENGINE_ENABLE, 32'hffffffff, STATUS_DECERR);
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "routing":  run_routing();
      "latency":  run_latency();
      "ring":     run_ring();
      "resets":   run_resets();
      "stream":   run_stream();
      "gaps":     run_gaps();
      default:    fail($sformatf("no run named %s", name));
    endcase
  endtask
