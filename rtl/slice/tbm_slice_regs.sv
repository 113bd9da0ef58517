module tbm_slice_regs #(
  parameter int N_ENGINES = 4
) (
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          reg_valid,
  input  logic                          reg_write,
  input  logic [15:0]                   reg_addr,
  input  logic [31:0]                   reg_wdata,
  output logic                          reg_done,
  output logic [1:0]                    reg_status,
  output logic [31:0]                   reg_rdata,

  output logic [N_ENGINES-1:0]          engine_enable,
  input  logic [N_ENGINES-1:0]          engine_ready,
  input  logic [N_ENGINES-1:0][127:0]   engine_counters,

  output logic [N_ENGINES-1:0]          ucode_valid,
  output logic                          ucode_write,
  output logic [5:0]                    ucode_addr,
  output logic [27:0]                   ucode_wdata,
  input  logic [N_ENGINES-1:0]          ucode_done,
  input  logic [N_ENGINES-1:0][27:0]    ucode_rdata,

  input  logic                          frame_received,
  input  logic                          record_sent,
  input  logic [2:0]                    dropped_count,
  input  logic                          sig_dropped
);

  localparam int ENGINE_BITS = (N_ENGINES > 1) ? $clog2(N_ENGINES) : 1;

  localparam logic [1:0] STATUS_OKAY   = 2'd0;
  localparam logic [1:0] STATUS_SLVERR = 2'd1;
  localparam logic [1:0] STATUS_DECERR = 2'd3;

  localparam logic [15:0] ADDR_ID            = 16'h0000;
  localparam logic [15:0] ADDR_ENGINE_ENABLE = 16'h0001;
  localparam logic [15:0] ADDR_ENGINE_READY  = 16'h0002;
  localparam logic [15:0] ADDR_FRAMES        = 16'h0003;
  localparam logic [15:0] ADDR_RECORDS       = 16'h0004;
  localparam logic [15:0] ADDR_DROPPED_BEATS = 16'h0005;
  localparam logic [15:0] ADDR_SIG_DROPPED   = 16'h0006;
  localparam logic [15:0] ADDR_ENGINE_COUNT  = 16'h0010;
  localparam logic [15:0] ADDR_MICROCODE     = 16'h1000;

  localparam logic [7:0] LAYOUT_VERSION = 8'h01;

  // event counters, fed from registered events
  logic        frame_event;
  logic        record_event;
  logic [2:0]  dropped_event;
  logic        sig_dropped_event;
  logic [31:0] frames;
  logic [31:0] records;
  logic [31:0] dropped_beats;
  logic [31:0] sig_dropped_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_event       <= 1'b0;
      record_event      <= 1'b0;
      dropped_event     <= 3'd0;
      sig_dropped_event <= 1'b0;
    end else begin
      frame_event       <= frame_received;
      record_event      <= record_sent;
      dropped_event     <= dropped_count;
      sig_dropped_event <= sig_dropped;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frames            <= 32'd0;
      records           <= 32'd0;
      dropped_beats     <= 32'd0;
      sig_dropped_count <= 32'd0;
    end else begin
      frames            <= frames + 32'(frame_event);
      records           <= records + 32'(record_event);
      dropped_beats     <= dropped_beats + 32'(dropped_event);
      sig_dropped_count <= sig_dropped_count + 32'(sig_dropped_event);
    end
  end

  // address decode
  logic        count_hit;
  logic [15:0] count_offset;
  logic [ENGINE_BITS-1:0] count_engine;
  logic [1:0]  count_index;
  logic        ucode_hit;
  logic [ENGINE_BITS-1:0] ucode_engine;

  assign count_offset = reg_addr - ADDR_ENGINE_COUNT;
  assign count_hit    = reg_addr >= ADDR_ENGINE_COUNT && count_offset < 16'(4 * N_ENGINES);
  assign count_engine = count_offset[ENGINE_BITS+1:2];
  assign count_index  = count_offset[1:0];
  assign ucode_hit    = reg_addr[15:10] == ADDR_MICROCODE[15:10] && reg_addr[9:6] < 4'(N_ENGINES);
  assign ucode_engine = reg_addr[ENGINE_BITS+5:6];

  logic        read_hit;
  logic [31:0] read_value;

  always_comb begin
    read_hit   = 1'b1;
    read_value = 32'h0;
    case (reg_addr)
      ADDR_ID:            read_value = {16'h0, LAYOUT_VERSION, 8'(N_ENGINES)};
      ADDR_ENGINE_ENABLE: read_value = 32'(engine_enable);
      ADDR_ENGINE_READY:  read_value = 32'(engine_ready);
      ADDR_FRAMES:        read_value = frames;
      ADDR_RECORDS:       read_value = records;
      ADDR_DROPPED_BEATS: read_value = dropped_beats;
      ADDR_SIG_DROPPED:   read_value = sig_dropped_count;
      default: begin
        if (count_hit) begin
          read_value = engine_counters[count_engine][32*count_index +: 32];
        end else begin
          read_hit = 1'b0;
        end
      end
    endcase
  end

  // accesses
  logic       ucode_busy;
  logic [ENGINE_BITS-1:0] ucode_target;
  logic       ucode_start;

  assign ucode_start = reg_valid && ucode_hit && !engine_enable[ucode_engine];

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_enable <= '0;
      reg_done      <= 1'b0;
      ucode_busy    <= 1'b0;
      ucode_valid   <= '0;
    end else begin
      reg_done    <= 1'b0;
      ucode_valid <= '0;
      if (reg_valid && !ucode_start) begin
        reg_done <= 1'b1;
        if (reg_write && reg_addr == ADDR_ENGINE_ENABLE) begin
          engine_enable <= reg_wdata[N_ENGINES-1:0];
        end
      end
      if (ucode_start) begin
        ucode_busy <= 1'b1;
        ucode_valid[ucode_engine] <= 1'b1;
      end else if (ucode_busy && ucode_done[ucode_target]) begin
        ucode_busy <= 1'b0;
        reg_done   <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ucode_start) begin
      ucode_target <= ucode_engine;
      ucode_write  <= reg_write;
      ucode_addr   <= reg_addr[5:0];
      ucode_wdata  <= reg_wdata[27:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reg_valid && !ucode_start) begin
      if (ucode_hit) begin
        reg_status <= STATUS_SLVERR;
        reg_rdata  <= 32'h0;
      end else if (reg_write) begin
        reg_status <= reg_addr == ADDR_ENGINE_ENABLE ? STATUS_OKAY : STATUS_DECERR;
        reg_rdata  <= 32'h0;
      end else begin
        reg_status <= read_hit ? STATUS_OKAY : STATUS_DECERR;
        reg_rdata  <= read_value;
      end
    end else if (ucode_busy && ucode_done[ucode_target]) begin
      reg_status <= STATUS_OKAY;
      reg_rdata  <= ucode_write ? 32'h0 : 32'(ucode_rdata[ucode_target]);
    end
  end

endmodule
