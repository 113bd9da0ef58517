module tbm_engine_entries (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        alloc,
  input  logic [6:0]  alloc_entry,
  input  logic [12:0] alloc_attr,
  input  logic        append,
  input  logic [6:0]  append_entry,
  input  logic [6:0]  link_data,
  input  logic [3:0]  lost_data,

  input  logic [6:0]  head_entry,
  output logic [6:0]  head_link,
  output logic        head_succ,
  output logic [3:0]  head_lost,

  input  logic [6:0]  wdone_entry,
  output logic [6:0]  wdone_link,
  output logic        wdone_succ,
  output logic [3:0]  wdone_lost,

  input  logic [6:0]  attr_entry,
  output logic [12:0] attr
);

  localparam int ENTRIES = 128;

  logic [6:0]  link  [ENTRIES];
  logic        succ  [ENTRIES];
  logic [3:0]  lost  [ENTRIES];
  logic [12:0] attrs [ENTRIES];

  // one clock gate per entry and group, because each group loads only when
  // its entry is allocated or gets a successor
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic attr_load;
    logic succ_load;
    logic link_load;
    logic attr_clk;
    logic link_clk;
    logic [6:0]  link_q;
    logic        succ_q;
    logic [3:0]  lost_q;
    logic [12:0] attr_q;

    assign attr_load = alloc && alloc_entry == 7'(e);
    assign succ_load = append && append_entry == 7'(e);
    assign link_load = attr_load || succ_load;

    tbm_clock_gate u_link_gate (
      .clk         (clk),
      .enable      (link_load),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    tbm_clock_gate u_attr_gate (
      .clk         (clk),
      .enable      (attr_load),
      .test_enable (scan_en),
      .gated_clk   (attr_clk)
    );

    always_ff @(posedge link_clk) begin
      link_q <= link_data;
      succ_q <= succ_load;
      lost_q <= lost_data;
    end

    always_ff @(posedge attr_clk) begin
      attr_q <= alloc_attr;
    end

    assign link[e]  = link_q;
    assign succ[e]  = succ_q;
    assign lost[e]  = lost_q;
    assign attrs[e] = attr_q;
  end

  // read ports
  assign head_link  = link[head_entry];
  assign head_succ  = succ[head_entry];
  assign head_lost  = lost[head_entry];

  assign wdone_link = link[wdone_entry];
  assign wdone_succ = succ[wdone_entry];
  assign wdone_lost = lost[wdone_entry];

  assign attr = attrs[attr_entry];

endmodule
