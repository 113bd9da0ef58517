module tbm_frame_decoder (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         frame_valid,
  input  logic [511:0] frame_data,
  output logic         frame_credit,
  output logic         frame_received,

  output logic         dec_valid,
  input  logic         dec_done,
  output logic [7:0]   dec_tag,
  output logic [31:0]  dec_stamp,

  output logic         aw_valid,
  output logic [6:0]   aw_id,
  output logic [31:0]  aw_addr,
  output logic [7:0]   aw_len,
  output logic [2:0]   aw_size,
  output logic [1:0]   aw_burst,
  output logic         aw_lock,

  output logic         ar_valid,
  output logic [6:0]   ar_id,
  output logic [31:0]  ar_addr,
  output logic [7:0]   ar_len,
  output logic [2:0]   ar_size,
  output logic [1:0]   ar_burst,
  output logic         ar_lock,

  output logic         w_valid,
  output logic [127:0] w_data,
  output logic [15:0]  w_strb,
  output logic         w_last,

  output logic         r_valid,
  output logic [6:0]   r_id,
  output logic [127:0] r_data,
  output logic [1:0]   r_resp,
  output logic         r_last,

  output logic         b_valid,
  output logic [6:0]   b_id,
  output logic [1:0]   b_resp
);

  localparam int WORD_BITS = 443;
  localparam int DEPTH     = 6;

  // cache, prot, qos and the reserved bits are not kept
  logic [WORD_BITS-1:0] arrival_word;

  assign arrival_word = {frame_data[464:455],
                         frame_data[454:316],
                         frame_data[315:170],
                         frame_data[158:105],
                         frame_data[93:40],
                         frame_data[39:0]};

  // slice input register
  logic                 input_valid;
  logic [WORD_BITS-1:0] input_word;
  logic                 input_clk;

  tbm_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (frame_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_word <= arrival_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= frame_valid;
    end
  end

  assign frame_received = input_valid;

  // frame buffer, bypassed when empty
  logic [2:0]       write_pointer;
  logic [DEPTH-1:0] read_select;
  logic [2:0] buffer_count;
  logic       buffer_empty;
  logic       take;
  logic       load;
  logic       push;
  logic       pop;

  logic [WORD_BITS-1:0] entry [DEPTH];

  assign buffer_empty = buffer_count == 3'd0;
  assign take         = !dec_valid || dec_done;
  assign load         = take && (!buffer_empty || input_valid);
  assign pop          = take && !buffer_empty;
  assign push         = input_valid && (!buffer_empty || !take);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    tbm_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [WORD_BITS-1:0] word;

    always_ff @(posedge entry_clk) begin
      word <= input_word;
    end

    assign entry[i] = word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 3'd0;
      read_select   <= DEPTH'(1);
      buffer_count  <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      buffer_count <= buffer_count + 3'(push) - 3'(pop);
    end
  end

  // decoder register
  logic [WORD_BITS-1:0] dec_word;
  logic                 dec_clk;

  tbm_clock_gate u_dec_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (dec_clk)
  );

  logic [WORD_BITS-1:0] head_word;

  always_comb begin
    head_word = buffer_empty ? input_word : '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_word = head_word | (entry[i] & {WORD_BITS{read_select[i] && !buffer_empty}});
    end
  end

  always_ff @(posedge dec_clk) begin
    dec_word <= head_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= load || (dec_valid && !dec_done);
    end
  end

  // frame credits: the buffer depth after reset, then one per frame that leaves
  logic [2:0] credit_pending;
  logic       credit_send;

  assign credit_send = credit_pending != 3'd0 || load;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_pending <= 3'(DEPTH);
      frame_credit   <= 1'b0;
    end else begin
      credit_pending <= credit_pending + 3'(load) - 3'(credit_send);
      frame_credit   <= credit_send;
    end
  end

  // beat fields
  assign dec_tag   = dec_word[7:0];
  assign dec_stamp = dec_word[39:8];

  assign aw_valid = dec_valid && dec_word[40];
  assign aw_id    = dec_word[47:41];
  assign aw_addr  = dec_word[79:48];
  assign aw_len   = dec_word[87:80];
  assign aw_size  = dec_word[90:88];
  assign aw_burst = dec_word[92:91];
  assign aw_lock  = dec_word[93];

  assign ar_valid = dec_valid && dec_word[94];
  assign ar_id    = dec_word[101:95];
  assign ar_addr  = dec_word[133:102];
  assign ar_len   = dec_word[141:134];
  assign ar_size  = dec_word[144:142];
  assign ar_burst = dec_word[146:145];
  assign ar_lock  = dec_word[147];

  assign w_valid = dec_valid && dec_word[148];
  assign w_data  = dec_word[276:149];
  assign w_strb  = dec_word[292:277];
  assign w_last  = dec_word[293];

  assign r_valid = dec_valid && dec_word[294];
  assign r_id    = dec_word[301:295];
  assign r_data  = dec_word[429:302];
  assign r_resp  = dec_word[431:430];
  assign r_last  = dec_word[432];

  assign b_valid = dec_valid && dec_word[433];
  assign b_id    = dec_word[440:434];
  assign b_resp  = dec_word[442:441];

endmodule
