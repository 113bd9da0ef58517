package tbm_tb_pkg;

  // capture frame
  typedef struct packed {
    logic [3:0]  qos;
    logic [2:0]  prot;
    logic [3:0]  cache;
    logic        lock;
    logic [1:0]  burst;
    logic [2:0]  size;
    logic [7:0]  len;
    logic [31:0] addr;
    logic [6:0]  id;
    logic        valid;
  } request_t;

  typedef struct packed {
    logic [46:0]  reserved;
    logic [1:0]   b_resp;
    logic [6:0]   b_id;
    logic         b_valid;
    logic         r_last;
    logic [1:0]   r_resp;
    logic [127:0] r_data;
    logic [6:0]   r_id;
    logic         r_valid;
    logic         w_last;
    logic [15:0]  w_strb;
    logic [127:0] w_data;
    logic         w_valid;
    request_t     ar;
    request_t     aw;
    logic [31:0]  stamp;
    logic [7:0]   tag;
  } frame_t;

  // transaction record
  typedef struct packed {
    logic [8:0]  reserved;
    logic        sig_lost;
    logic [3:0]  code;
    logic [2:0]  kind;
    logic [31:0] crc;
    logic [15:0] latency;
    logic [1:0]  resp;
    logic [1:0]  burst;
    logic [2:0]  size;
    logic [7:0]  len;
    logic [7:0]  tag;
    logic        dir;
    logic [6:0]  id;
    logic [31:0] addr;
  } record_t;

  localparam int KIND_DONE     = 0;
  localparam int KIND_ORPHAN   = 1;
  localparam int KIND_OVERFLOW = 2;
  localparam int KIND_LOST     = 3;

  function automatic frame_t frame_unpack(input logic [511:0] bits);
    return frame_t'(bits);
  endfunction

  function automatic logic [511:0] frame_pack(input frame_t frame);
    frame_t packed_frame;
    packed_frame = frame;
    packed_frame.reserved = '0;
    return 512'(packed_frame);
  endfunction

  function automatic record_t record_unpack(input logic [127:0] bits);
    return record_t'(bits);
  endfunction

  function automatic string record_text(input logic [127:0] bits);
    record_t r;
    r = record_t'(bits);
    return $sformatf("dir %0d id %02h kind %0d code %0h addr %08h tag %02h len %0d size %0d burst %0d resp %0d latency %0d crc %08h sig_lost %0d rsvd %03h",
                     r.dir, r.id, r.kind, r.code, r.addr, r.tag, r.len, r.size, r.burst,
                     r.resp, r.latency, r.crc, r.sig_lost, r.reserved);
  endfunction

  // crc-32, reflected, running value kept inverted between beats
  localparam logic [31:0] CRC_START = 32'hFFFFFFFF;

  function automatic logic [31:0] crc32_byte(input logic [31:0] state, input logic [7:0] data);
    logic [31:0] value;
    value = state ^ {24'h0, data};
    for (int i = 0; i < 8; i++) begin
      value = (value >> 1) ^ ({32{value[0]}} & 32'hEDB88320);
    end
    return value;
  endfunction

  function automatic logic [31:0] crc32_beat(input logic [31:0] state, input logic [127:0] data,
                                             input logic [15:0] strb);
    logic [31:0] value;
    value = state;
    for (int i = 0; i < 16; i++) begin
      value = crc32_byte(value, strb[i] ? data[8*i +: 8] : 8'h00);
    end
    return value;
  endfunction

  function automatic logic [31:0] crc32_final(input logic [31:0] state);
    return ~state;
  endfunction

  // standard check value over "123456789"
  function automatic bit crc32_selftest();
    logic [31:0] value;
    string text;
    text = "123456789";
    value = CRC_START;
    for (int i = 0; i < text.len(); i++) begin
      value = crc32_byte(value, text[i]);
    end
    return crc32_final(value) == 32'hCBF43926;
  endfunction

  // ring packets
  localparam logic [1:0] RING_WRITE          = 2'd0;
  localparam logic [1:0] RING_READ           = 2'd1;
  localparam logic [1:0] RING_WRITE_RESPONSE = 2'd2;
  localparam logic [1:0] RING_READ_RESPONSE  = 2'd3;

  localparam logic [1:0] STATUS_OKAY   = 2'd0;
  localparam logic [1:0] STATUS_SLVERR = 2'd1;
  localparam logic [1:0] STATUS_RESET  = 2'd2;
  localparam logic [1:0] STATUS_DECERR = 2'd3;

  function automatic logic [15:0] ring_header(input logic [1:0] kind, input logic [3:0] node,
                                              input logic [1:0] status, input logic [7:0] sequence_number);
    return {kind, node, status, sequence_number};
  endfunction

  function automatic string status_text(input logic [1:0] status);
    case (status)
      STATUS_OKAY:   return "OKAY";
      STATUS_SLVERR: return "SLVERR";
      STATUS_RESET:  return "RESET";
      default:       return "DECERR";
    endcase
  endfunction

  // matches records per direction and id in order, any order between ids
  class record_checker;
    logic [127:0] expected [256][$];
    int unsigned  matched;
    int unsigned  errors;

    function new();
      matched = 0;
      errors = 0;
    endfunction

    function automatic int unsigned key_of(input logic [127:0] bits);
      return {bits[39], bits[38:32]};
    endfunction

    function void add(input logic [127:0] bits);
      expected[key_of(bits)].push_back(bits);
    endfunction

    // returns 1 on a match, else 0 with the reason
    function bit observe(input logic [127:0] bits, output string message);
      int unsigned key;
      logic [127:0] want;
      key = key_of(bits);
      message = "";
      if (expected[key].size() == 0) begin
        errors++;
        message = {"unexpected record: ", record_text(bits)};
        return 1'b0;
      end
      want = expected[key].pop_front();
      if (want !== bits) begin
        errors++;
        message = {"record mismatch\n  seen     ", record_text(bits), "\n  expected ", record_text(want)};
        return 1'b0;
      end
      matched++;
      return 1'b1;
    endfunction

    function int unsigned outstanding();
      int unsigned total;
      total = 0;
      for (int key = 0; key < 256; key++) begin
        total += expected[key].size();
      end
      return total;
    endfunction

    function string first_outstanding();
      for (int key = 0; key < 256; key++) begin
        if (expected[key].size() != 0) begin
          return record_text(expected[key][0]);
        end
      end
      return "none";
    endfunction

    // records still expected when a reset cuts the traffic are dropped
    function void flush();
      for (int key = 0; key < 256; key++) begin
        expected[key].delete();
      end
    endfunction
  endclass

endpackage
