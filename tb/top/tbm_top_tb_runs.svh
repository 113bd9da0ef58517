  task automatic set_port_slices(int count);
    port_slices[0].delete();
    port_slices[1].delete();
    port_turn[0] = 0;
    port_turn[1] = 0;
    for (int slice = 0; slice < count; slice++) port_slices[slice_port[slice]].push_back(slice);
  endtask

  task automatic check_top_counters(longint records);
    ring_expect(0, TOP_FRAMES_IN, 32'(frames_sent[0]), "FRAMES_IN port 0");
    ring_expect(0, TOP_FRAMES_IN + 1, 32'(frames_sent[1]), "FRAMES_IN port 1");
    ring_expect(0, TOP_RECORDS_OUT, 32'(records), "RECORDS_OUT");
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

  // maps, microcode and enables for the slices that a run uses
  task automatic configure(int count, bit [7:0] engines, bit load);
    bit [31:0] mask;
    mask = 32'(engines) & ((32'h1 << engine_count) - 1);
    for (int slice = 0; slice < count; slice++) write_map(slice, 1'b1);
    for (int slice = 0; slice < count; slice++) begin
      if (load) begin
        for (int engine = 0; engine < engine_count; engine++) begin
          if (mask[engine]) begin
            foreach (microcode_words[index]) begin
              ring_write(slice + 1, SLICE_MICROCODE + 16'(64 * engine + microcode_words[index]),
                         32'(default_microcode(microcode_words[index])));
            end
          end
        end
      end
      ring_write(slice + 1, SLICE_ENGINE_ENABLE, mask);
      streams[slice].engine_mask = 8'(mask);
    end
    for (int slice = count - 1; slice >= 0; slice--) wait_ready(slice, mask);
    set_port_slices(count);
  endtask

  // words for single-beat reads and writes with OKAY responses
  function automatic void plain_microcode();
    microcode_words.delete();
    microcode_words.push_back(microcode_address(CLASS_AW, 1));
    microcode_words.push_back(microcode_address(CLASS_AR, 1));
    microcode_words.push_back(microcode_address(CLASS_R_LAST, 0));
    microcode_words.push_back(microcode_address(CLASS_B, 0));
  endfunction

  function automatic void plain_traffic(int slice);
    streams[slice].max_read_len = 0;
    streams[slice].max_write_len = 1;
    streams[slice].error_percent = 0;
    streams[slice].all_bursts = 1'b0;
  endfunction

  // frames per kcycle over both ports
  task automatic measure_rate(int window, output int figure);
    longint start_cycle;
    longint start_frames;
    start_cycle = cycle;
    start_frames = frames_sent[0] + frames_sent[1];
    wait_cycles(window);
    figure = int'((frames_sent[0] + frames_sent[1] - start_frames) * 1000 / (cycle - start_cycle));
  endtask

  // rst_n alone; whatever was inside the module is lost
  task automatic pulse_rst_n(int clk_cycles);
    rst_n = 1'b0;
    foreach (streams[slice]) streams[slice].forget();
    frame_queue[0].delete();
    frame_queue[1].delete();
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
  task automatic check_credit_return(bit [7:0] unmapped_tag);
    longint released;
    frame_t frame;
    released = reset_release_cycle;
    frame = empty_frame(unmapped_tag, 32'h0);
    frame_queue[0].push_back(frame_pack(frame));
    frame_queue[1].push_back(frame_pack(frame));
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
    ring_expect(0, TOP_FRAMES_IN, 32'h1, "FRAMES_IN port 0 after rst_n");
    ring_expect(0, TOP_UNMAPPED + 1, 32'h1, "UNMAPPED port 1 after rst_n");
  endtask

  // unmapped and wrong-port frames, and refused duplicate tags
  task automatic run_routing();
    bit [31:0] value;
    frame_t    frame;

    reset_both(RST_CYCLES);
    read_engine_count();
    choose_microcode(1'b0, 1'b0);
    map_bus(0, 8'h11, 0);
    map_bus(1, 8'h22, 1);
    map_bus(2, 8'h33, 0);
    configure_slice(0, 1'b1);
    configure_slice(1, 1'b1);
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

    ring_expect(0, TOP_FRAMES_IN, 32'd4, "FRAMES_IN port 0");
    ring_expect(0, TOP_FRAMES_IN + 1, 32'd3, "FRAMES_IN port 1");
    ring_expect(0, TOP_UNMAPPED, 32'd2, "UNMAPPED port 0");
    ring_expect(0, TOP_UNMAPPED + 1, 32'd1, "UNMAPPED port 1");
    ring_expect(0, TOP_WRONG_PORT, 32'd1, "WRONG_PORT port 0");
    ring_expect(0, TOP_WRONG_PORT + 1, 32'd1, "WRONG_PORT port 1");
    ring_expect(0, TOP_RECORDS_OUT, 32'd4, "RECORDS_OUT");
    ring_expect(1, SLICE_FRAMES, 32'd1, "slice 0 FRAMES");
    ring_expect(2, SLICE_FRAMES, 32'd1, "slice 1 FRAMES");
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
    if (!$value$plusargs("slices=%d", slices)) slices = 4;
    reset_both(RST_CYCLES);
    read_engine_count();
    choose_microcode(1'b0, 1'b0);
    configure(slices, 8'hff, 1'b1);
    $display("configured %0d slices of %0d engines by cycle %0d", slices, engine_count, cycle);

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
    check_credit_return(bus_tag(0));
    ring_expect(0, TOP_SLICE_MAP, 32'h0, "SLICE_MAP 0 after rst_n");
    ring_expect(1, SLICE_ENGINE_ENABLE, 32'h0, "slice 0 ENGINE_ENABLE after rst_n");
    ring_expect(1, SLICE_FRAMES, 32'h0, "slice 0 FRAMES after rst_n");

    // the microcode store keeps its words, so maps and enables are enough
    configure(slices, 8'hff, 1'b0);
    port_auto[0] = 1'b1;
    port_auto[1] = 1'b1;
    wait_cycles(50);
    measure_rate(window / 2, figure);
    $display("after rst_n: %0d frames per kcycle", figure);
    if (figure < 2000) fail($sformatf("after rst_n the module gave %0d frames per kcycle", figure));

    finish_traffic(2000);
    wait_cycles(20);
    check_top_counters(records_taken);
    ring_expect(1, SLICE_FRAMES, 32'(streams[0].frames_made), "slice 0 FRAMES");
    ring_expect(slices, SLICE_RECORDS, 32'(streams[slices - 1].records_made), "last slice RECORDS");
    $display("frames %0d records %0d beats %0d with two records %0d",
             frames_sent[0] + frames_sent[1], records_taken, beats_taken, double_beats);
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "routing":  run_routing();
      "latency":  run_latency();
      default:    fail($sformatf("no run named %s", name));
    endcase
  endtask
