`timescale 1ns / 1ps

module tb_ring_head;

  localparam int SLICES = 8;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic rst;
  logic ring_rst;

  always #0.476 clk = !clk;
  always #2 ring_clk = !ring_clk;

  tbm_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  tbm_reset_sync u_ring_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .rst   (ring_rst)
  );

  logic                 ring_in_valid = 1'b0;
  logic [15:0]          ring_in_data = '0;
  logic                 ring_out_valid;
  logic [15:0]          ring_out_data;
  logic [SLICES:0]      chain_valid;
  logic [15:0]          chain_data [SLICES+1];
  logic                 map_write;
  logic [2:0]           map_slice;
  logic [9:0]           map_wdata;
  logic                 map_refused;
  logic [SLICES*10-1:0] map_value;
  logic [1:0]           frame_received = '0;
  logic [1:0]           unmapped = '0;
  logic [1:0]           wrong_port = '0;
  logic [1:0]           records_sent = '0;

  tbm_ring_head #(
    .SLICES (SLICES)
  ) dut (
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .clk             (clk),
    .rst             (rst),
    .rst_n           (rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .chain_out_valid (chain_valid[0]),
    .chain_out_data  (chain_data[0]),
    .chain_in_valid  (chain_valid[SLICES]),
    .chain_in_data   (chain_data[SLICES]),
    .map_write       (map_write),
    .map_slice       (map_slice),
    .map_wdata       (map_wdata),
    .map_refused     (map_refused),
    .map_value       (map_value),
    .frame_received  (frame_received),
    .unmapped        (unmapped),
    .wrong_port      (wrong_port),
    .records_sent    (records_sent)
  );

  logic [1:0] head_pop;

  /* verilator lint_off PINCONNECTEMPTY */
  tbm_router #(
    .FRAME_BITS (443),
    .SLICES     (SLICES)
  ) u_router (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .head_valid    (2'b00),
    .head_frame_0  ('0),
    .head_frame_1  ('0),
    .head_pop      (head_pop),
    .trunk_frame_0 (),
    .trunk_frame_1 (),
    .feed_valid    (),
    .feed_port     (),
    .slice_credit  ('0),
    .map_write     (map_write),
    .map_slice     (map_slice),
    .map_wdata     (map_wdata),
    .map_refused   (map_refused),
    .map_value     (map_value),
    .unmapped      (),
    .wrong_port    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // slice ring nodes: take node 1, forward others with the node field less one,
  // answer reads with the address and slice number, end a packet at a gap
  for (genvar s = 0; s < SLICES; s++) begin : g_node
    logic [1:0]  position;
    logic        holding;
    logic [15:0] header;
    logic [15:0] address;
    logic [2:0]  sending;
    logic        out_valid;
    logic [15:0] out_data;

    always @(posedge ring_clk) begin
      if (ring_rst) begin
        position  <= '0;
        holding   <= 1'b0;
        sending   <= '0;
        out_valid <= 1'b0;
      end else begin
        out_valid <= 1'b0;
        if (chain_valid[s]) begin
          position <= position + 1'b1;
          if (position == 2'd0 && !chain_data[s][15] && chain_data[s][13:10] == 4'd1) begin
            holding <= 1'b1;
            header  <= chain_data[s];
          end else if (holding) begin
            if (position == 2'd1) begin
              address <= chain_data[s];
            end
            if (position == 2'd3) begin
              holding <= 1'b0;
              sending <= 3'd4;
            end
          end else begin
            out_valid <= 1'b1;
            out_data  <= chain_data[s];
            if (position == 2'd0 && !chain_data[s][15]) begin
              out_data[13:10] <= chain_data[s][13:10] - 4'd1;
            end
          end
        end else if (sending == 3'd0) begin
          position <= '0;
        end else begin
          position  <= '0;
          out_valid <= 1'b1;
          case (sending)
            3'd4:    out_data <= {1'b1, header[14], 4'd0, 2'd0, header[7:0]};
            3'd3:    out_data <= address;
            3'd2:    out_data <= header[14] ? address : 16'd0;
            default: out_data <= header[14] ? 16'(s) : 16'd0;
          endcase
          sending <= sending - 3'd1;
        end
      end
    end

    assign chain_valid[s+1] = out_valid;
    assign chain_data[s+1]  = out_data;
  end

  int errors;

  task automatic fail(string text);
    errors++;
    $display("error at %0t: %s", $time, text);
  endtask

  // one packet in, one packet out; returns the ring cycles from header in to header out
  task automatic access(input logic [1:0] kind, input logic [3:0] node, input logic [15:0] address,
                        input logic [31:0] wdata, input logic [7:0] sequence_number,
                        output logic [1:0] status, output logic [31:0] rdata, output int cycles);
    logic [15:0] flits [4];
    int          got;
    int          waited;
    flits[0] = {kind, node, 2'd0, sequence_number};
    flits[1] = address;
    flits[2] = wdata[15:0];
    flits[3] = wdata[31:16];
    for (int i = 0; i < 4; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = flits[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    got    = 0;
    waited = 4;
    cycles = -1;
    while (got < 4 && waited < 400) begin
      if (ring_out_valid) begin
        case (got)
          0: begin
            cycles = waited;
            if (ring_out_data[15] !== 1'b1 || ring_out_data[14] !== kind[0] ||
                ring_out_data[13:10] !== 4'd0 || ring_out_data[7:0] !== sequence_number) begin
              fail($sformatf("response header %h", ring_out_data));
            end
            status = ring_out_data[9:8];
          end
          1: begin
            if (ring_out_data !== address) begin
              fail("address flit changed");
            end
          end
          2: rdata[15:0] = ring_out_data;
          default: rdata[31:16] = ring_out_data;
        endcase
        got++;
      end else if (got != 0) begin
        fail("response flits not consecutive");
        got = 4;
      end
      @(negedge ring_clk);
      waited++;
    end
    if (got < 4) begin
      fail("no response");
    end
  endtask

  task automatic expect_access(string name, logic [1:0] kind, logic [3:0] node, logic [15:0] address,
                               logic [31:0] wdata, logic [1:0] want_status, logic [31:0] want_rdata);
    logic [1:0]  status;
    logic [31:0] rdata;
    int          cycles;
    access(kind, node, address, wdata, 8'($urandom()), status, rdata, cycles);
    if (status !== want_status || rdata !== want_rdata) begin
      fail($sformatf("%s: status %0d data %h, expected %0d and %h", name, status, rdata,
                     want_status, want_rdata));
    end
  endtask

  // the first flits of a packet, then valid low for 40 cycles; returns the flits seen at ring_out
  task automatic send_cut(input logic [1:0] kind, input logic [3:0] node, input logic [15:0] address,
                          input logic [31:0] wdata, input int flits, output int out_flits,
                          output logic [15:0] out_header);
    logic [15:0] packet [4];
    packet[0] = {kind, node, 2'd0, 8'h5c};
    packet[1] = address;
    packet[2] = wdata[15:0];
    packet[3] = wdata[31:16];
    out_flits = 0;
    out_header = 'x;
    for (int i = 0; i < flits + 40; i++) begin
      @(negedge ring_clk);
      if (ring_out_valid) begin
        if (out_flits == 0) begin
          out_header = ring_out_data;
        end
        out_flits++;
      end
      ring_in_valid = (i < flits);
      ring_in_data  = (i < flits) ? packet[i] : 16'd0;
    end
  endtask

  task automatic expect_discard(string name, logic [1:0] kind, logic [15:0] address, logic [31:0] wdata,
                                int flits);
    int          out_flits;
    logic [15:0] out_header;
    send_cut(kind, 4'd0, address, wdata, flits, out_flits, out_header);
    if (out_flits != 0) begin
      fail($sformatf("%s of %0d flits: %0d flits at ring_out, the first %h", name, flits, out_flits, out_header));
    end
  endtask

  localparam logic [1:0] WRITE  = 2'd0;
  localparam logic [1:0] READ   = 2'd1;
  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd1;
  localparam logic [1:0] RESET  = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  logic [1:0]  status;
  logic [31:0] rdata;
  int          cycles;

  initial begin
    errors = 0;
    #10;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (10) @(posedge ring_clk);

    // top registers
    expect_access("ID read", READ, 4'd0, 16'h0000, 32'd0, OKAY, 32'h0000_0108);
    expect_access("ID write", WRITE, 4'd0, 16'h0000, 32'h1234, DECERR, 32'd0);
    expect_access("SLICE_MAP 3 write", WRITE, 4'd0, 16'h0013, 32'hFFFF_FE2A, OKAY, 32'd0);
    expect_access("SLICE_MAP 3 read", READ, 4'd0, 16'h0013, 32'd0, OKAY, 32'h0000_022A);
    expect_access("SLICE_MAP 6 same tag", WRITE, 4'd0, 16'h0016, 32'h0000_022A, SLVERR, 32'd0);
    expect_access("SLICE_MAP 6 unchanged", READ, 4'd0, 16'h0016, 32'd0, OKAY, 32'd0);
    expect_access("SLICE_MAP 6 disabled", WRITE, 4'd0, 16'h0016, 32'h0000_002A, OKAY, 32'd0);
    expect_access("unlisted read", READ, 4'd0, 16'h0018, 32'd0, DECERR, 32'd0);
    expect_access("unlisted write", WRITE, 4'd0, 16'h0100, 32'd5, DECERR, 32'd0);
    expect_access("counter write", WRITE, 4'd0, 16'h0020, 32'd5, DECERR, 32'd0);

    // counters
    @(negedge clk);
    frame_received = 2'b01;
    unmapped       = 2'b10;
    records_sent   = 2'd2;
    repeat (5) @(negedge clk);
    frame_received = 2'b00;
    unmapped       = 2'b00;
    records_sent   = 2'd1;
    @(negedge clk);
    records_sent   = 2'd0;
    expect_access("FRAMES_IN 0", READ, 4'd0, 16'h0020, 32'd0, OKAY, 32'd5);
    expect_access("FRAMES_IN 1", READ, 4'd0, 16'h0021, 32'd0, OKAY, 32'd0);
    expect_access("UNMAPPED 1", READ, 4'd0, 16'h0023, 32'd0, OKAY, 32'd5);
    expect_access("RECORDS_OUT", READ, 4'd0, 16'h0026, 32'd0, OKAY, 32'd11);

    // slices and past the last slice
    for (int s = 0; s < SLICES; s++) begin
      access(READ, 4'(s + 1), 16'h0003, 32'd0, 8'(s), status, rdata, cycles);
      if (status !== OKAY || rdata !== {16'(s), 16'h0003}) begin
        fail($sformatf("slice %0d read: status %0d data %h", s, status, rdata));
      end
      if (s == 0) begin
        $display("ring head: slice 0 read answered after %0d ring cycles", cycles);
      end
    end
    expect_access("node 9", READ, 4'd9, 16'h0003, 32'd0, DECERR, 32'd0);
    expect_access("node 15 write", WRITE, 4'd15, 16'h0003, 32'hFFFF_FFFF, DECERR, 32'd0);

    // packets cut short by a gap: nothing taken, no response, the next packet served
    expect_discard("ID read", READ, 16'h0000, 32'd0, 1);
    expect_access("ID read after a cut read", READ, 4'd0, 16'h0000, 32'd0, OKAY, 32'h0000_0108);
    expect_discard("ID read", READ, 16'h0000, 32'd0, 3);
    access(READ, 4'd1, 16'h0003, 32'd0, 8'h5d, status, rdata, cycles);
    if (status !== OKAY || rdata !== 32'h0000_0003) begin
      fail($sformatf("slice 0 read after a cut read: status %0d data %h", status, rdata));
    end
    for (int flits = 1; flits <= 3; flits++) begin
      expect_discard("SLICE_MAP 3 write", WRITE, 16'h0013, 32'h0000_0155, flits);
      expect_access("SLICE_MAP 3 after a cut write", READ, 4'd0, 16'h0013, 32'd0, OKAY, 32'h0000_022A);
    end
    for (int flits = 1; flits <= 3; flits++) begin
      int          out_flits;
      logic [15:0] out_header;
      send_cut(READ, 4'd12, 16'h0003, 32'd0, flits, out_flits, out_header);
      if (out_flits != flits || out_header !== {2'd3, 4'd0, DECERR, 8'h5c}) begin
        fail($sformatf("read of node 12 cut to %0d flits came back as %0d flits, the first %h",
                       flits, out_flits, out_header));
      end
      access(READ, 4'd2, 16'h0003, 32'd0, 8'h5e, status, rdata, cycles);
      if (status !== OKAY || rdata !== 32'h0001_0003) begin
        fail($sformatf("slice 1 read after a cut packet came back: status %0d data %h", status, rdata));
      end
    end

    // clk side in reset
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    expect_access("SLICE_MAP during rst_n", READ, 4'd0, 16'h0013, 32'd0, RESET, 32'd0);
    expect_access("ID during rst_n", READ, 4'd0, 16'h0000, 32'd0, OKAY, 32'h0000_0108);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    expect_access("SLICE_MAP after rst_n", READ, 4'd0, 16'h0013, 32'd0, OKAY, 32'd0);

    // ring reset alone, then an access at once
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    expect_access("ID after ring_rst_n", READ, 4'd0, 16'h0000, 32'd0, OKAY, 32'h0000_0108);

    if (errors == 0) begin
      $display("PASS tb_ring_head");
    end else begin
      $display("FAIL tb_ring_head: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
