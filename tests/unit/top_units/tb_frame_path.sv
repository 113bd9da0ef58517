`timescale 1ns / 1ps

module tb_frame_path;

  localparam int FRAME_BITS   = 443;
  localparam int SLICES       = 8;
  localparam int DEPTH        = 3;
  localparam int SLICE_BUFFER = 6;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst;

  always #0.5 clk = !clk;

  tbm_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  // capture ports
  logic [1:0]            cap_valid = '0;
  logic [FRAME_BITS-1:0] cap_frame [2];
  logic [1:0]            cap_credit;
  logic [1:0]            head_valid;
  logic [FRAME_BITS-1:0] head_frame [2];
  logic [1:0]            head_pop;
  logic [1:0]            frame_received;

  for (genvar p = 0; p < 2; p++) begin : g_port
    tbm_capture #(
      .FRAME_BITS (FRAME_BITS),
      .DEPTH      (DEPTH)
    ) u_capture (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (1'b0),
      .cap_valid      (cap_valid[p]),
      .cap_frame      (cap_frame[p]),
      .cap_credit     (cap_credit[p]),
      .head_valid     (head_valid[p]),
      .head_frame     (head_frame[p]),
      .head_pop       (head_pop[p]),
      .frame_received (frame_received[p])
    );
  end

  // router and feed registers
  logic [FRAME_BITS-1:0]        trunk_frame_0;
  logic [FRAME_BITS-1:0]        trunk_frame_1;
  logic [SLICES-1:0]            feed_valid;
  logic [SLICES-1:0]            feed_port;
  logic [SLICES-1:0]            slice_credit;
  logic                         map_write = 1'b0;
  logic [2:0]                   map_slice = '0;
  logic [9:0]                   map_wdata = '0;
  logic                         map_refused;
  logic [SLICES*10-1:0]         map_value;
  logic [1:0]                   unmapped;
  logic [1:0]                   wrong_port;
  logic [SLICES-1:0]            frame_valid;
  logic [SLICES*FRAME_BITS-1:0] frame_data;

  tbm_router #(
    .FRAME_BITS (FRAME_BITS),
    .SLICES     (SLICES)
  ) u_router (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .head_valid    (head_valid),
    .head_frame_0  (head_frame[0]),
    .head_frame_1  (head_frame[1]),
    .head_pop      (head_pop),
    .trunk_frame_0 (trunk_frame_0),
    .trunk_frame_1 (trunk_frame_1),
    .feed_valid    (feed_valid),
    .feed_port     (feed_port),
    .slice_credit  (slice_credit),
    .map_write     (map_write),
    .map_slice     (map_slice),
    .map_wdata     (map_wdata),
    .map_refused   (map_refused),
    .map_value     (map_value),
    .unmapped      (unmapped),
    .wrong_port    (wrong_port)
  );

  tbm_frame_trunk #(
    .FRAME_BITS (FRAME_BITS),
    .SLICES     (SLICES)
  ) u_frame_trunk (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .trunk_frame_0 (trunk_frame_0),
    .trunk_frame_1 (trunk_frame_1),
    .feed_valid    (feed_valid),
    .feed_port     (feed_port),
    .frame_valid   (frame_valid),
    .frame_data    (frame_data)
  );

  // slice models: own reset synchronizer, input register, buffer of six, one
  // registered credit per frame leaving the buffer, six credits after reset
  logic [SLICES-1:0] slice_rst;
  int                drain_percent;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    tbm_reset_sync u_slice_reset_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .rst   (slice_rst[s])
    );
  end

  int                    errors;
  int                    cycle;
  logic                  input_valid [SLICES];
  logic [FRAME_BITS-1:0] input_frame [SLICES];
  int                    buffer_count [SLICES];
  int                    initial_credits [SLICES];

  task automatic fail(string text);
    errors++;
    $display("error at cycle %0d: %s", cycle, text);
  endtask

  always @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (slice_rst[s]) begin
        input_valid[s]     <= 1'b0;
        buffer_count[s]    <= 0;
        initial_credits[s] <= SLICE_BUFFER;
        slice_credit[s]    <= 1'b0;
      end else begin
        int count;
        logic leave;
        count = buffer_count[s] + (input_valid[s] ? 1 : 0);
        if (count > SLICE_BUFFER) begin
          fail($sformatf("slice %0d buffer overrun", s));
        end
        leave = (count > 0) && ($urandom_range(99) < drain_percent);
        buffer_count[s] <= count - (leave ? 1 : 0);
        if (initial_credits[s] > 0) begin
          slice_credit[s]    <= 1'b1;
          initial_credits[s] <= initial_credits[s] - 1;
          if (leave) begin
            fail("slice model returned a frame before its initial credits");
          end
        end else begin
          slice_credit[s] <= leave;
        end
        input_valid[s] <= frame_valid[s];
        input_frame[s] <= frame_data[s*FRAME_BITS +: FRAME_BITS];
      end
    end
  end

  // reference map
  logic [7:0] ref_tag    [SLICES];
  logic       ref_port   [SLICES];
  logic       ref_enable [SLICES];

  // scoreboard
  logic [FRAME_BITS-1:0] expected [SLICES][$];
  int                    sent_cycle [SLICES][$];
  int                    expected_unmapped [2];
  int                    expected_wrong [2];
  int                    seen_unmapped [2];
  int                    seen_wrong [2];
  int                    delivered;
  int                    latency_min;
  int                    latency_max;
  int                    credits [2];
  int                    sequence_number;
  bit                    sending;
  int                    send_mode;
  int                    fixed_tag [2];
  int                    tag_pool [2][$];

  function automatic int destination(int port, logic [7:0] tag, output bit wrong);
    wrong = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      if (ref_enable[s] && ref_tag[s] == tag) begin
        if (ref_port[s] == 1'(port)) begin
          return s;
        end
        wrong = 1'b1;
        return -1;
      end
    end
    return -1;
  endfunction

  function automatic logic [FRAME_BITS-1:0] make_frame(int number, logic [7:0] tag);
    logic [FRAME_BITS-1:0] frame;
    for (int i = 0; i < FRAME_BITS; i += 32) begin
      frame[i +: 32] = $urandom();
    end
    frame[FRAME_BITS-1 -: 32] = number;
    frame[7:0] = tag;
    return frame;
  endfunction

  logic rst_at_edge = 1'b1;

  always @(posedge clk) begin
    rst_at_edge <= rst;
  end

  always @(negedge clk) begin
    cycle++;

    // deliveries at the slice ports, cycle 3 after the capture port
    for (int s = 0; s < SLICES; s++) begin
      if (frame_valid[s]) begin
        if (rst_at_edge) begin
          fail("frame_valid during reset");
        end else if (rst) begin
          // in flight when rst_n fell; the slice is in reset too
        end else if (expected[s].size() == 0) begin
          fail($sformatf("unexpected frame at slice %0d", s));
        end else begin
          if (frame_data[s*FRAME_BITS +: FRAME_BITS] !== expected[s][0]) begin
            fail($sformatf("wrong frame at slice %0d", s));
          end
          if (cycle - sent_cycle[s][0] < latency_min) begin
            latency_min = cycle - sent_cycle[s][0];
          end
          if (cycle - sent_cycle[s][0] > latency_max) begin
            latency_max = cycle - sent_cycle[s][0];
          end
          void'(expected[s].pop_front());
          void'(sent_cycle[s].pop_front());
          delivered++;
        end
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (unmapped[p]) begin
        seen_unmapped[p]++;
      end
      if (wrong_port[p]) begin
        seen_wrong[p]++;
      end
    end

    // array: spend a credit, then count this cycle's pulse
    for (int p = 0; p < 2; p++) begin
      cap_valid[p] = 1'b0;
      if (!rst_n) begin
        credits[p] = 0;
      end else if (sending && credits[p] > 0) begin
        logic [7:0] tag;
        int         slice;
        bit         wrong;
        case (send_mode)
          0:       tag = 8'(fixed_tag[p]);
          1:       tag = 8'(tag_pool[p][$urandom_range(tag_pool[p].size() - 1)]);
          default: tag = 8'($urandom());
        endcase
        credits[p]--;
        sequence_number++;
        cap_frame[p] = make_frame(sequence_number, tag);
        cap_valid[p] = 1'b1;
        slice = destination(p, tag, wrong);
        if (slice >= 0) begin
          expected[slice].push_back(cap_frame[p]);
          sent_cycle[slice].push_back(cycle);
        end else if (wrong) begin
          expected_wrong[p]++;
        end else begin
          expected_unmapped[p]++;
        end
      end
      if (cap_credit[p] && rst_n) begin
        credits[p]++;
      end
      if (credits[p] > DEPTH) begin
        fail("array holds more credits than the fifo depth");
      end
    end
  end

  task automatic run_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic write_map(int slice, logic [7:0] tag, logic port, logic enable, bit expect_refused);
    @(negedge clk);
    #0.1;
    map_write = 1'b1;
    map_slice = 3'(slice);
    map_wdata = {enable, port, tag};
    #0.1;
    if (map_refused !== expect_refused) begin
      fail($sformatf("slice %0d tag %0d enable %0d: refused %0b, expected %0b",
                     slice, tag, enable, map_refused, expect_refused));
    end
    @(posedge clk);
    #0.1;
    map_write = 1'b0;
    if (!expect_refused) begin
      ref_tag[slice]    = tag;
      ref_port[slice]   = port;
      ref_enable[slice] = enable;
    end
    for (int s = 0; s < SLICES; s++) begin
      if (map_value[s*10 +: 10] !== {ref_enable[s], ref_port[s], ref_tag[s]}) begin
        fail($sformatf("SLICE_MAP %0d reads %h", s, map_value[s*10 +: 10]));
      end
    end
  endtask

  task automatic drain_and_check(string phase);
    sending = 1'b0;
    drain_percent = 100;
    run_cycles(40);
    for (int s = 0; s < SLICES; s++) begin
      if (expected[s].size() != 0) begin
        fail($sformatf("%s: %0d frames lost for slice %0d", phase, expected[s].size(), s));
        expected[s].delete();
        sent_cycle[s].delete();
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (seen_unmapped[p] != expected_unmapped[p] || seen_wrong[p] != expected_wrong[p]) begin
        fail($sformatf("%s: port %0d counted %0d unmapped and %0d wrong-port, expected %0d and %0d",
                       phase, p, seen_unmapped[p], seen_wrong[p], expected_unmapped[p], expected_wrong[p]));
      end
      if (credits[p] != DEPTH) begin
        fail($sformatf("%s: port %0d array holds %0d credits", phase, p, credits[p]));
      end
    end
  endtask

  task automatic reset_for(int count);
    #0.1 rst_n = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      expected[s].delete();
      sent_cycle[s].delete();
      ref_tag[s]    = '0;
      ref_port[s]   = 1'b0;
      ref_enable[s] = 1'b0;
    end
    run_cycles(count);
    @(negedge clk);
    #0.1 rst_n = 1'b1;
  endtask

  function automatic void clear_counts();
    delivered   = 0;
    latency_min = 1000;
    latency_max = 0;
  endfunction

  int start_cycle;

  initial begin
    errors        = 0;
    drain_percent = 100;
    sending       = 1'b0;
    reset_for(16);
    run_cycles(20);

    // configuration: slices 0 to 3 on port 0, slices 4 to 7 on port 1
    for (int s = 0; s < SLICES; s++) begin
      write_map(s, 8'(16 + s), (s >= 4), 1'b1, 1'b0);
    end
    write_map(5, 8'd18, 1'b1, 1'b1, 1'b1);
    write_map(5, 8'd18, 1'b1, 1'b0, 1'b0);
    write_map(5, 8'd18, 1'b1, 1'b1, 1'b1);
    write_map(2, 8'd18, 1'b1, 1'b1, 1'b0);
    write_map(2, 8'd18, 1'b0, 1'b1, 1'b0);
    write_map(5, 8'd21, 1'b1, 1'b1, 1'b0);

    // a single frame per port, no contention: at the slice port in cycle 3
    clear_counts();
    sending   = 1'b1;
    send_mode = 0;
    fixed_tag = '{16, 20};
    @(negedge clk);
    #0.2 sending = 1'b0;
    run_cycles(10);
    if (delivered != 2 || latency_min != 3 || latency_max != 3) begin
      fail($sformatf("single frames: %0d delivered, latency %0d to %0d, expected 2 at 3",
                     delivered, latency_min, latency_max));
    end
    drain_and_check("single frames");

    // unmapped and wrong port
    write_map(7, 8'd23, 1'b1, 1'b0, 1'b0);
    sending   = 1'b1;
    send_mode = 0;
    fixed_tag = '{99, 17};
    run_cycles(50);
    drain_and_check("drops");
    $display("frame path: dropped %0d unmapped and %0d wrong-port frames per port",
             seen_unmapped[0], seen_wrong[1]);
    if (seen_unmapped[0] < 40 || seen_wrong[1] < 40) begin
      fail("drops did not run at one frame a cycle");
    end
    write_map(7, 8'd23, 1'b1, 1'b1, 1'b0);

    // one slice per port at full rate: the slice credit loop
    clear_counts();
    sending   = 1'b1;
    send_mode = 0;
    fixed_tag = '{16, 20};
    run_cycles(20);
    start_cycle = delivered;
    run_cycles(1000);
    $display("frame path: %0d frames in 1000 cycles, one slice per port", delivered - start_cycle);
    if (delivered - start_cycle < 1990) begin
      fail("one slice per port does not take one frame a cycle");
    end
    drain_and_check("one slice per port");

    // four slices per port at full rate
    clear_counts();
    tag_pool[0] = '{16, 17, 18, 19};
    tag_pool[1] = '{20, 21, 22, 23};
    sending   = 1'b1;
    send_mode = 1;
    run_cycles(20);
    start_cycle = delivered;
    run_cycles(1000);
    $display("frame path: %0d frames in 1000 cycles, four slices per port", delivered - start_cycle);
    if (delivered - start_cycle < 1990) begin
      fail("the module does not sustain two frames a cycle");
    end
    drain_and_check("four slices per port");

    // random tags, wrong ports and slow slices
    tag_pool[0] = '{16, 17, 18, 19, 20, 99};
    tag_pool[1] = '{20, 21, 22, 23, 16, 98};
    send_mode     = 1;
    sending       = 1'b1;
    drain_percent = 30;
    run_cycles(5000);
    drain_and_check("random traffic");

    // rst_n in mid-traffic, then the first frame as soon as a credit is back
    sending       = 1'b1;
    drain_percent = 60;
    run_cycles(333);
    reset_for(16);
    seen_unmapped     = '{0, 0};
    seen_wrong        = '{0, 0};
    expected_unmapped = '{0, 0};
    expected_wrong    = '{0, 0};
    run_cycles(40);
    drain_and_check("after reset, unmapped");
    if (seen_unmapped[0] < 20 || seen_unmapped[1] < 20) begin
      fail("traffic did not resume after reset");
    end
    for (int s = 0; s < SLICES; s++) begin
      write_map(s, 8'(16 + s), (s >= 4), 1'b1, 1'b0);
    end
    send_mode     = 1;
    sending       = 1'b1;
    drain_percent = 100;
    run_cycles(500);
    drain_and_check("after reset");

    if (errors == 0) begin
      $display("PASS tb_frame_path");
    end else begin
      $display("FAIL tb_frame_path: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
