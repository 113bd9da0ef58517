`timescale 1ns / 1ps

module tb_record_merge;

  localparam int RECORD_BITS = 128;
  localparam int SLICES      = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst;

  always #0.5 clk = !clk;

  tbm_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  logic [SLICES-1:0]             rec_valid = '0;
  logic [SLICES-1:0]             rec_ready;
  logic [SLICES*RECORD_BITS-1:0] rec_data = '0;
  logic                          rec_tvalid;
  logic                          rec_tready = 1'b0;
  logic [2*RECORD_BITS-1:0]      rec_tdata;
  logic [31:0]                   rec_tkeep;
  logic [1:0]                    records_sent;

  tbm_record_merge #(
    .RECORD_BITS (RECORD_BITS),
    .SLICES      (SLICES)
  ) dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .slice_rec_valid (rec_valid),
    .slice_rec_ready (rec_ready),
    .slice_rec_data  (rec_data),
    .rec_tvalid      (rec_tvalid),
    .rec_tready      (rec_tready),
    .rec_tdata       (rec_tdata),
    .rec_tkeep       (rec_tkeep),
    .records_sent    (records_sent)
  );

  int errors;
  int cycle;

  task automatic fail(string text);
    errors++;
    $display("error at cycle %0d: %s", cycle, text);
  endtask

  // a record carries its slice and its number within the slice
  function automatic logic [RECORD_BITS-1:0] make_record(int slice, int number);
    logic [RECORD_BITS-1:0] record;
    for (int i = 0; i < RECORD_BITS; i += 32) begin
      record[i +: 32] = $urandom();
    end
    record[127:120] = 8'(slice);
    record[119:88]  = number;
    return record;
  endfunction

  logic [RECORD_BITS-1:0] expected [SLICES][$];
  int                     produced [SLICES];
  int                     valid_percent [SLICES];
  int                     ready_percent;
  int                     received;
  int                     per_slice [SLICES];
  int                     counted;
  bit                     held;
  logic [2*RECORD_BITS-1:0] held_data;
  logic [31:0]            held_keep;

  logic rst_at_edge = 1'b1;

  always @(posedge clk) begin
    rst_at_edge <= rst;
  end

  // drive values for this cycle first, then note the transfers at the next edge
  bit taken [SLICES];

  always @(negedge clk) begin
    cycle++;
    rec_tready = ($urandom_range(99) < ready_percent);

    if (rst_at_edge && rec_tvalid) begin
      fail("rec_tvalid during reset");
    end
    if (rst && rec_ready != '0) begin
      fail("rec_ready toward a slice during reset");
    end

    // stream side
    if (rec_tvalid && !rst) begin
      if (held && (rec_tdata !== held_data || rec_tkeep !== held_keep)) begin
        fail("beat changed while it waited");
      end
      if (rec_tkeep !== 32'h0000_FFFF && rec_tkeep !== 32'hFFFF_FFFF) begin
        fail($sformatf("tkeep %h", rec_tkeep));
      end
      if (rec_tready) begin
        for (int half = 0; half < 2; half++) begin
          if (half == 0 || rec_tkeep[31]) begin
            logic [RECORD_BITS-1:0] record;
            int                     slice;
            record = rec_tdata[half*RECORD_BITS +: RECORD_BITS];
            slice  = int'(record[127:120]);
            if (slice >= SLICES || expected[slice].size() == 0) begin
              fail("record from nowhere");
            end else begin
              if (record !== expected[slice][0]) begin
                fail($sformatf("slice %0d record out of order", slice));
              end
              void'(expected[slice].pop_front());
              per_slice[slice]++;
            end
            received++;
          end
        end
        held = 1'b0;
      end else begin
        held      = 1'b1;
        held_data = rec_tdata;
        held_keep = rec_tkeep;
      end
    end else begin
      held = 1'b0;
    end
    if (!rst_at_edge) begin
      counted += int'(records_sent);
    end

    // slice side: a record stays until it is taken
    for (int s = 0; s < SLICES; s++) begin
      if (rst) begin
        rec_valid[s] = 1'b0;
        taken[s]     = 1'b0;
      end else begin
        if (taken[s]) begin
          rec_valid[s] = 1'b0;
        end
        if (!rec_valid[s] && $urandom_range(99) < valid_percent[s]) begin
          produced[s]++;
          rec_data[s*RECORD_BITS +: RECORD_BITS] = make_record(s, produced[s]);
          rec_valid[s] = 1'b1;
        end
        taken[s] = rec_valid[s] && rec_ready[s];
        if (taken[s]) begin
          expected[s].push_back(rec_data[s*RECORD_BITS +: RECORD_BITS]);
        end
      end
    end
  end

  task automatic run_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic set_sources(int percent, int first, int second, int third);
    for (int s = 0; s < SLICES; s++) begin
      valid_percent[s] = (s == first || s == second || s == third) ? percent : 0;
    end
  endtask

  task automatic drain(string phase);
    valid_percent = '{default: 0};
    ready_percent = 100;
    run_cycles(40);
    for (int s = 0; s < SLICES; s++) begin
      if (expected[s].size() != 0) begin
        fail($sformatf("%s: %0d records of slice %0d lost", phase, expected[s].size(), s));
        expected[s].delete();
      end
    end
  endtask

  task automatic measure(string name, real minimum);
    int start;
    run_cycles(50);
    start = received;
    run_cycles(1000);
    $display("record merge: %0d records in 1000 cycles, %s", received - start, name);
    if (real'(received - start) < minimum * 1000.0) begin
      fail($sformatf("%s below %0.2f records a cycle", name, minimum));
    end
    drain(name);
  endtask

  initial begin
    errors        = 0;
    ready_percent = 100;
    valid_percent = '{default: 0};
    #0.1 rst_n = 1'b0;
    run_cycles(16);
    #0.1 rst_n = 1'b1;
    run_cycles(5);

    // rate with the stream always ready
    valid_percent = '{default: 100};
    per_slice     = '{default: 0};
    measure("all slices", 1.99);
    for (int s = 0; s < SLICES; s++) begin
      if (per_slice[s] < 200) begin
        fail($sformatf("slice %0d got %0d records of the shared rate", s, per_slice[s]));
      end
    end
    set_sources(100, 0, 1, -1);
    measure("slices 0 and 1", 1.99);
    set_sources(100, 0, 2, -1);
    measure("slices 0 and 2", 1.99);
    set_sources(100, 3, 4, -1);
    measure("slices 3 and 4", 1.99);
    set_sources(100, 0, 1, 2);
    measure("slices 0, 1 and 2", 1.99);
    set_sources(100, 6, -1, -1);
    measure("slice 6 alone", 0.99);

    // random sources and a random sink
    for (int round = 0; round < 4; round++) begin
      for (int s = 0; s < SLICES; s++) begin
        valid_percent[s] = $urandom_range(100);
      end
      ready_percent = 20 + 25 * round;
      run_cycles(3000);
      drain("random");
    end

    if (counted != received) begin
      fail($sformatf("records_sent counted %0d, stream carried %0d", counted, received));
    end

    // reset in mid-traffic, then traffic again
    valid_percent = '{default: 70};
    ready_percent = 50;
    run_cycles(211);
    #0.1 rst_n = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      expected[s].delete();
    end
    run_cycles(16);
    #0.1 rst_n = 1'b1;
    counted  = 0;
    received = 0;
    run_cycles(1000);
    drain("after reset");

    if (counted != received) begin
      fail($sformatf("records_sent counted %0d, stream carried %0d", counted, received));
    end

    if (errors == 0) begin
      $display("PASS tb_record_merge");
    end else begin
      $display("FAIL tb_record_merge: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
