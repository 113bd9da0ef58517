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

  // two frames a cycle over every slice
  task automatic run_workload();
    int     window;
    int     warmup;
    longint start_cycle;
    longint start_frames;
    longint frames;
    int     figure;
    int     slices;

    if (!$value$plusargs("window=%d", window)) window = 2000;
    if (!$value$plusargs("slices=%d", slices)) slices = SLICES;
    warmup = 100;
    reset_both(RST_CYCLES);
    read_engine_count();
    choose_microcode(1'b0, 1'b0);
    for (int slice = 0; slice < slices; slice++) configure_slice(slice, 1'b1);
    set_port_slices(slices);
    $display("configured %0d slices of %0d engines by cycle %0d", slices, engine_count, cycle);

    port_auto[0] = 1'b1;
    port_auto[1] = 1'b1;
    wait_cycles(warmup);
    start_cycle = cycle;
    start_frames = frames_sent[0] + frames_sent[1];
    wait_cycles(window);
    frames = frames_sent[0] + frames_sent[1] - start_frames;
    figure = int'(frames * 1000 / (cycle - start_cycle));
    $display("FIGURE frames_per_kcycle %0d", figure);
    if (figure < 2000) fail($sformatf("%0d frames per kcycle, below two frames a cycle", figure));

    finish_traffic(4000);
    wait_cycles(20);
    check_top_counters(records_taken);
    ring_expect(0, TOP_UNMAPPED, 32'h0, "UNMAPPED port 0");
    ring_expect(0, TOP_WRONG_PORT + 1, 32'h0, "WRONG_PORT port 1");
    ring_expect(1, SLICE_FRAMES, 32'(streams[0].frames_made), "slice 0 FRAMES");
    ring_expect(slices, SLICE_RECORDS, 32'(streams[slices - 1].records_made), "last slice RECORDS");
    $display("frames %0d records %0d beats %0d with two records %0d",
             frames_sent[0] + frames_sent[1], records_taken, beats_taken, double_beats);
    $display("FIGURE cycles %0d", cycle);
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
    ring_expect(SLICES, SLICE_ENGINE_READY, 32'h1, "last slice ENGINE_READY");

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

  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "routing":  run_routing();
      "latency":  run_latency();
      default:    fail($sformatf("no run named %s", name));
    endcase
  endtask
