`timescale 1ns / 1ps

// stand-in for the slice in the top's unit bench
module tbm_slice #(
  parameter int N_ENGINES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         frame_valid,
  input  logic [511:0] frame_data,
  output logic         frame_credit,

  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [127:0] rec_data,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  import tb_slice_pins_pkg::*;

  localparam int BUFFER = 6;

  logic rst;
  logic ring_rst;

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

  assign rec_valid = 1'b0;
  assign rec_data  = '0;
  assign scan_out  = '0;

  // frame pins, and six credits after reset and one for each frame
  int owed;
  int due;

  always @(posedge clk) begin
    if (rst) begin
      owed         <= BUFFER;
      frame_credit <= 1'b0;
    end else begin
      due = owed + int'(frame_valid === 1'b1);
      frame_credit <= (due > 0);
      owed         <= (due > 0) ? due - 1 : 0;

      if (frame_valid !== 1'b0) begin
        frames_seen++;
        arrived.push_back(frame_data);
        if (frame_valid !== 1'b1 || frame_data[511:465] !== '0 || frame_data[169:159] !== '0 ||
            frame_data[104:94] !== '0) begin
          frames_flagged++;
          if (frames_flagged <= 4) begin
            $display("error at %0t: %m frame_valid %b, bits 511:465 %h, AR cache, prot, qos %h, AW's %h",
                     $time, frame_valid, frame_data[511:465], frame_data[169:159], frame_data[104:94]);
          end
        end
      end
    end
  end

  // ring, forwarded unchanged
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
    ring_out_data <= ring_in_data;
  end

endmodule
