`timescale 1ns / 1ps

module tb_frame_pins;

  import tb_slice_pins_pkg::*;

  localparam int SLICES = 8;
  localparam int DEPTH  = 3;
  localparam int FRAMES = 400;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.476 clk = !clk;
  always #2 ring_clk = !ring_clk;

  logic [1:0]   cap_valid = '0;
  logic [511:0] cap_frame [2];
  logic [1:0]   cap_credit;
  logic         rec_tvalid;
  logic [255:0] rec_tdata;
  logic [31:0]  rec_tkeep;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic [37:0]  scan_out;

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
    .rec_tready     (1'b1),
    .rec_tdata      (rec_tdata),
    .rec_tkeep      (rec_tkeep),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  int errors;

  task automatic fail(string text);
    errors++;
    $display("error at %0t: %s", $time, text);
  endtask

  // node 0 access: one packet in, one packet back through the stand-in slices
  task automatic access(input logic [1:0] kind, input logic [15:0] address, input logic [31:0] wdata,
                        input logic [7:0] sequence_number, output logic [1:0] status,
                        output logic [31:0] rdata);
    logic [15:0] flits [4];
    int          got;
    int          waited;
    flits[0] = {kind, 4'd0, 2'd0, sequence_number};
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
    waited = 0;
    status = 'x;
    rdata  = 'x;
    while (got < 4 && waited < 400) begin
      if (ring_out_valid) begin
        case (got)
          0: begin
            if (ring_out_data[15] !== 1'b1 || ring_out_data[7:0] !== sequence_number) begin
              fail($sformatf("response header %h", ring_out_data));
            end
            status = ring_out_data[9:8];
          end
          1: ;
          2: rdata[15:0] = ring_out_data;
          default: rdata[31:16] = ring_out_data;
        endcase
        got++;
      end
      @(negedge ring_clk);
      waited++;
    end
    if (got < 4) begin
      fail($sformatf("no response to the access of %h", address));
    end
  endtask

  // frames, each numbered in bits 464:433, with nonzero cache, prot and qos
  logic [511:0] expected [int];
  int           credits [2];
  int           sent;
  bit           sending;

  function automatic logic [511:0] make_frame(int port, int number);
    logic [511:0] frame;
    for (int i = 0; i < 512; i += 32) begin
      frame[i +: 32] = $urandom();
    end
    frame[464:433] = number;
    frame[7:0]     = 8'(16 + 4 * port + $urandom_range(3));
    frame[97:94]   = 4'($urandom_range(15, 1));
    frame[100:98]  = 3'($urandom_range(7, 1));
    frame[104:101] = 4'($urandom_range(15, 1));
    frame[162:159] = 4'($urandom_range(15, 1));
    frame[165:163] = 3'($urandom_range(7, 1));
    frame[169:166] = 4'($urandom_range(15, 1));
    return frame;
  endfunction

  always @(negedge clk) begin
    for (int p = 0; p < 2; p++) begin
      cap_valid[p] = 1'b0;
      if (!rst_n) begin
        credits[p] = 0;
      end else if (sending && credits[p] > 0 && sent < FRAMES) begin
        logic [511:0] arriving;
        credits[p]--;
        sent++;
        cap_frame[p] = make_frame(p, sent);
        cap_valid[p] = 1'b1;
        arriving = cap_frame[p];
        arriving[511:465] = '0;
        arriving[169:159] = '0;
        arriving[104:94]  = '0;
        expected[sent] = arriving;
      end
      if (cap_credit[p] && rst_n) begin
        credits[p]++;
      end
      if (credits[p] > DEPTH) begin
        fail($sformatf("port %0d holds %0d credits", p, credits[p]));
      end
    end
  end

  logic [1:0]  status;
  logic [31:0] rdata;
  int          changed;

  initial begin
    errors  = 0;
    sent    = 0;
    sending = 1'b0;
    cap_frame[0] = '0;
    cap_frame[1] = '0;
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (10) @(posedge ring_clk);

    // slices 0 to 3 on port 0 with tags 16 to 19, slices 4 to 7 on port 1 with tags 20 to 23
    for (int s = 0; s < SLICES; s++) begin
      access(2'd0, 16'h0010 + 16'(s), {22'd0, 1'b1, 1'(s >= 4), 8'(16 + s)}, 8'(s), status, rdata);
      if (status !== 2'd0) begin
        fail($sformatf("SLICE_MAP %0d write: status %0d", s, status));
      end
    end

    sending = 1'b1;
    wait (sent == FRAMES);
    repeat (40) @(posedge clk);

    // every frame arrives once, with the fields that are not kept low
    $display("frame pins: %0d frames sent, %0d seen at the slices, %0d with bits set that must be low",
             sent, frames_seen, frames_flagged);
    if (frames_flagged != 0) begin
      fail($sformatf("%0d frames reached a slice with cache, prot, qos or reserved bits set", frames_flagged));
    end
    changed = 0;
    foreach (arrived[i]) begin
      int number;
      number = int'(arrived[i][464:433]);
      if (!expected.exists(number)) begin
        fail($sformatf("frame %0d arrived twice or was never sent", number));
      end else begin
        if (arrived[i][464:0] !== expected[number][464:0]) begin
          changed++;
        end
        expected.delete(number);
      end
    end
    if (changed != 0) begin
      fail($sformatf("%0d frames arrived with kept bits changed", changed));
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d frames never reached a slice", expected.size()));
    end

    if (errors == 0) begin
      $display("PASS tb_frame_pins");
    end else begin
      $display("FAIL tb_frame_pins: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
