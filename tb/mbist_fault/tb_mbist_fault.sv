// Memory BIST fault injection testbench

`timescale 1ns / 1ps

// macro instances, flattened to escaped names on a netlist
`ifdef NETLIST
`define RB0 dut.\u_labeler.u_rb0.g_512x16.u_macro 
`define RB1 dut.\u_labeler.u_rb1.g_512x16.u_macro 
`define PT0 dut.\u_labeler.u_pt0.g_512x16.u_macro 
`define PT1 dut.\u_labeler.u_pt1.g_512x16.u_macro 
`define AC0 dut.\u_accum.u_ac0.g_512x32.u_macro 
`define AC1 dut.\u_accum.u_ac1.g_512x32.u_macro 
`define AC2 dut.\u_accum.u_ac2.g_512x32.u_macro 
`define AC3 dut.\u_accum.u_ac3.g_512x32.u_macro 
`define CQ0 dut.\u_queue.u_cq0.g_256x32.u_macro 
`define CQ1 dut.\u_queue.u_cq1.g_256x32.u_macro 
`define WT0 dut.\u_classifier.u_wt0.u_macro 
`define WT1 dut.\u_classifier.u_wt1.u_macro 
`else
`define RB0 dut.u_labeler.u_rb0.g_512x16.u_macro
`define RB1 dut.u_labeler.u_rb1.g_512x16.u_macro
`define PT0 dut.u_labeler.u_pt0.g_512x16.u_macro
`define PT1 dut.u_labeler.u_pt1.g_512x16.u_macro
`define AC0 dut.u_accum.u_ac0.g_512x32.u_macro
`define AC1 dut.u_accum.u_ac1.g_512x32.u_macro
`define AC2 dut.u_accum.u_ac2.g_512x32.u_macro
`define AC3 dut.u_accum.u_ac3.g_512x32.u_macro
`define CQ0 dut.u_queue.u_cq0.g_256x32.u_macro
`define CQ1 dut.u_queue.u_cq1.g_256x32.u_macro
`define WT0 dut.u_classifier.u_wt0.u_macro
`define WT1 dut.u_classifier.u_wt1.u_macro
`endif

// One port of one macro as a fault site. The port's read address is
// registered here as the kit model registers its read data, on the edge of
// whichever clock BIST_EN selects, so that a single-word fault shows exactly
// on the reads of that word. The space before each dot ends an escaped name.
`define FAULT_SITE(BLOCK, NAME, MACRO, PORT, WIDTH) \
  if (1) begin : BLOCK \
    logic clock; \
    logic reading; \
    logic [8:0] address; \
    logic [8:0] read_address = 'x; \
    logic active; \
    int reads = 0; \
 \
    assign clock = MACRO .PORT``_BIST_EN ? MACRO .PORT``_BIST_CLK : MACRO .PORT``_CLK; \
    assign reading = MACRO .PORT``_BIST_EN ? MACRO .PORT``_BIST_MEN && MACRO .PORT``_BIST_REN \
                                           : MACRO .PORT``_MEN && MACRO .PORT``_REN; \
    assign address = MACRO .PORT``_BIST_EN ? 9'(MACRO .PORT``_BIST_ADDR) : 9'(MACRO .PORT``_ADDR); \
    assign active = armed && fault_site == NAME && (fault_word < 0 || read_address === 9'(fault_word)); \
 \
    always @(posedge clock) begin \
      if (reading === 1'b1) begin \
        read_address <= address; \
        if (armed && fault_site == NAME && MACRO .PORT``_BIST_EN === 1'b1 \
            && (fault_word < 0 || address === 9'(fault_word))) reads++; \
      end \
    end \
 \
    for (genvar k = 0; k < WIDTH; k++) begin : g_bit \
      initial begin \
        wait (armed); \
        if (fault_site == NAME && fault_bit == k) begin \
          forever begin \
            if (active && fault_value) force MACRO .PORT``_DOUT[k] = 1'b1; \
            else if (active) force MACRO .PORT``_DOUT[k] = 1'b0; \
            else release MACRO .PORT``_DOUT[k]; \
            @(active); \
          end \
        end \
      end \
    end \
  end

// Address decoder fault on one port. The kit model's muxed address is forced,
// so that ADDRESS reaches WORD in BIST mode and its own word is never reached
// through that port. The force reads the macro's pins, which it leaves free.
// PREFIX names the model's nets of the port: A_ or B_, none on a single-port
// model.
`define DECODE_SITE(BLOCK, NAME, MACRO, CORE, PORT, PREFIX, ADDR_W) \
  if (1) begin : BLOCK \
    int accesses = 0; \
 \
    initial begin \
      wait (armed); \
      if (decode_site == NAME) begin \
        force CORE .PREFIX``ADDR_MUX = MACRO .PORT``_BIST_EN != 1'b1 ? MACRO .PORT``_ADDR \
                                     : MACRO .PORT``_BIST_ADDR == ADDR_W'(decode_address) ? ADDR_W'(decode_word) \
                                     : MACRO .PORT``_BIST_ADDR; \
      end \
    end \
 \
    always @(posedge CORE .PREFIX``CLK_MUX) begin \
      if (armed && decode_site == NAME && MACRO .PORT``_BIST_EN === 1'b1 && CORE .PREFIX``MEN_MUX === 1'b1 \
          && (CORE .PREFIX``WEN_MUX === 1'b1 || CORE .PREFIX``REN_MUX === 1'b1) \
          && MACRO .PORT``_BIST_ADDR === ADDR_W'(decode_address)) accesses++; \
    end \
  end

// Coupling fault seen from one port of the kit model. A write that takes the
// chosen bit of an aggressor word up (down for set) changes the same bit of
// the victim word on the write's own edge.
`define COUPLING_PORT(INDEX, CORE, ARRAY, PREFIX) \
  always @(posedge CORE .PREFIX``CLK_MUX) begin \
    if (armed && coupling && fault_macro == INDEX && CORE .PREFIX``MEN_MUX === 1'b1 \
        && CORE .PREFIX``WEN_MUX === 1'b1 && !$isunknown(CORE .PREFIX``ADDR_MUX) \
        && couples(int'(CORE .PREFIX``ADDR_MUX), CORE .ARRAY[CORE .PREFIX``ADDR_MUX][fault_bit], \
                   CORE .PREFIX``BM_MUX[fault_bit], CORE .PREFIX``DIN_MUX[fault_bit])) begin \
      CORE .ARRAY[victim][fault_bit] <= fault_kind == SET ? fault_value : ~CORE .ARRAY[victim][fault_bit]; \
      couplings++; \
    end \
  end

`define COUPLING_2P(BLOCK, INDEX, MACRO) \
  if (1) begin : BLOCK \
    `COUPLING_PORT(INDEX, MACRO .i_SRAM_2P_behavioral_bm_bist, mem_arr, A_) \
    `COUPLING_PORT(INDEX, MACRO .i_SRAM_2P_behavioral_bm_bist, mem_arr, B_) \
  end

`define COUPLING_1P(BLOCK, INDEX, MACRO) \
  if (1) begin : BLOCK \
    `COUPLING_PORT(INDEX, MACRO .i_SRAM_1P_behavioral_bm_bist, memory, ) \
  end

module tb_mbist_fault;

  // register map
  localparam int STATUS = 'h010;
  localparam int BIST_CONTROL = 'h014;
  localparam int BIST_RESULT = 'h018;

  localparam int STATUS_CORE_RESET = 0;
  localparam int STATUS_CONFIGURED = 1;
  localparam int STATUS_DRAINED = 2;
  localparam int STATUS_BIST_BUSY = 3;
  localparam int STATUS_BIST_DONE = 4;
  localparam int STATUS_BIST_FAIL = 5;
  localparam int RESULT_DONE = 16;

  localparam int OKAY = 0;
  localparam int ERROR = 1;

  // resets longer than their minimum of 8 clk and 4 hclk periods
  localparam int CORE_RESET_CYCLES = 12;
  localparam int FABRIC_RESET_CYCLES = 6;

  localparam real CLK_PERIOD_NS = 8.51;
  localparam real HCLK_PERIOD_NS = 16.0;
  localparam real INPUT_SKEW_NS = 1.0;
  localparam int POLL_GAP_CYCLES = 100;
  localparam int POLL_LIMIT = 400;
  localparam real WATCHDOG_US = 600.0;

  // March C- reads every word in five of its six elements and accesses it
  // ten times, and takes each bit up twice and down twice, in each pass
  localparam int MARCH_READS = 5;
  localparam int MARCH_ACCESSES = 10;
  localparam int MARCH_EDGES = 2;

  // macros in BIST_RESULT order
  localparam int MACROS = 12;
  localparam string MACRO_NAMES [MACROS] = '{"RB0", "RB1", "PT0", "PT1", "AC0", "AC1", "AC2", "AC3",
                                            "CQ0", "CQ1", "WT0", "WT1"};
  localparam int MACRO_WIDTH [MACROS] = '{16, 16, 16, 16, 32, 32, 32, 32, 32, 32, 64, 64};
  localparam int MACRO_DEPTH [MACROS] = '{512, 512, 512, 512, 512, 512, 512, 512, 256, 256, 256, 256};
  localparam bit MACRO_TWO_PORT [MACROS] = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 0, 0};

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic hclk = 1'b0;
  logic hresetn = 1'b1;
  logic hit_ready;
  logic roi_ready;
  logic m_axis_tvalid;
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic [7:0] scan_out;

  mayenne_crf dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .hit_valid(1'b0),
    .hit_ready(hit_ready),
    .hit_data(32'h0),
    .roi_valid(1'b0),
    .roi_ready(roi_ready),
    .roi_data(48'h0),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(3'd2),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h0),
    .scan_out(scan_out)
  );

  // fault selection
  typedef enum {NONE, STUCK, DECODE, INVERT, SET, LINKED} fault_kind_t;

  string fault_text = "none";
  fault_kind_t fault_kind = NONE;
  string fault_site = "";
  int fault_macro = -1;
  int fault_bit = -1;
  bit fault_value = 1'b0;
  int fault_word = -1;
  string decode_site = "";
  int decode_address = -1;
  int decode_word = -1;
  bit coupling = 1'b0;
  int aggressor = -1;
  int second_aggressor = -1;
  int victim = -1;
  int couplings = 0;
  bit escape = 1'b0;
  bit armed = 1'b0;

  function automatic void fail(string why);
    $error("MBIST FAULT FAIL %s (fault %s%s)", why, fault_text,
           fault_word >= 0 ? $sformatf(", word %0d", fault_word) : "");
    $display("MBIST FAULT FAIL %s", why);
    $finish(1);
  endfunction

  // split text at each dot
  function automatic void split(string text, ref string fields[$]);
    int start = 0;
    fields.delete();
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ".") begin
        fields.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // a number field below a limit
  function automatic int number(string text, int limit, string what);
    int value = text.atoi();
    if (text != $sformatf("%0d", value) || value < 0 || value >= limit)
      fail($sformatf("%s has no %s %s", MACRO_NAMES[fault_macro], what, text));
    return value;
  endfunction

  function automatic void parse_port(string port);
    if (!(port inside {"A", "B"}) || (port == "B" && !MACRO_TWO_PORT[fault_macro]))
      fail($sformatf("%s has no port %s", MACRO_NAMES[fault_macro], port));
  endfunction

  // MACRO.PORT.BIT.VALUE, with +word=N for one word
  function automatic void parse_stuck(string fields[$]);
    if (fields.size() != 4) fail("a stuck bit takes MACRO.PORT.BIT.VALUE");
    parse_port(fields[1]);
    fault_bit = number(fields[2], MACRO_WIDTH[fault_macro], "bit");
    if (!(fields[3] inside {"0", "1"})) fail($sformatf("stuck value %s is neither 0 nor 1", fields[3]));
    fault_value = fields[3] == "1";
    if (fault_word >= MACRO_DEPTH[fault_macro]) fail($sformatf("%s has no word %0d", fields[0], fault_word));
    fault_kind = STUCK;
    fault_site = {fields[0], ".", fields[1]};
  endfunction

  // MACRO.PORT.decode.ADDRESS.WORD
  function automatic void parse_decode(string fields[$]);
    if (fields.size() != 5) fail("a decoder fault takes MACRO.PORT.decode.ADDRESS.WORD");
    parse_port(fields[1]);
    decode_address = number(fields[3], MACRO_DEPTH[fault_macro], "address");
    decode_word = number(fields[4], MACRO_DEPTH[fault_macro], "word");
    if (decode_word == decode_address) fail("a decoder fault needs two addresses");
    fault_kind = DECODE;
    decode_site = {fields[0], ".", fields[1]};
  endfunction

  // MACRO.invert.AGGRESSOR.VICTIM.BIT, MACRO.set.AGGRESSOR.VICTIM.BIT.VALUE
  // and MACRO.linked.AGGRESSOR.AGGRESSOR.VICTIM.BIT
  function automatic void parse_coupling(string fields[$]);
    int index = 2;
    fault_kind = fields[1] == "set" ? SET : fields[1] == "linked" ? LINKED : INVERT;
    if (fields.size() != (fault_kind == INVERT ? 5 : 6))
      fail($sformatf("%s takes another number of fields", fields[1]));
    aggressor = number(fields[index++], MACRO_DEPTH[fault_macro], "word");
    if (fault_kind == LINKED) second_aggressor = number(fields[index++], MACRO_DEPTH[fault_macro], "word");
    victim = number(fields[index++], MACRO_DEPTH[fault_macro], "word");
    fault_bit = number(fields[index++], MACRO_WIDTH[fault_macro], "bit");
    if (fault_kind == SET) begin
      if (!(fields[index] inside {"0", "1"})) fail($sformatf("set value %s is neither 0 nor 1", fields[index]));
      fault_value = fields[index] == "1";
    end
    if (victim == aggressor || victim == second_aggressor || aggressor == second_aggressor)
      fail("a coupling fault needs distinct words");
    coupling = 1'b1;
  endfunction

  // read +fault, +word=N and +escape
  function automatic void parse_fault();
    string fields[$];
    void'($value$plusargs("fault=%s", fault_text));
    void'($value$plusargs("word=%d", fault_word));
    escape = $test$plusargs("escape");
    if (fault_text == "none") begin
      if (fault_word >= 0 || escape) fail("+word and +escape need a fault");
      return;
    end
    split(fault_text, fields);
    foreach (MACRO_NAMES[m]) begin
      if (fields[0] == MACRO_NAMES[m]) fault_macro = m;
    end
    if (fault_macro < 0) fail($sformatf("no macro %s", fields[0]));
    if (fields.size() >= 2 && fields[1] inside {"invert", "set", "linked"}) parse_coupling(fields);
    else if (fields.size() >= 3 && fields[2] == "decode") parse_decode(fields);
    else parse_stuck(fields);
    if (fault_kind != STUCK && fault_word >= 0) fail("+word goes with a stuck bit only");
  endfunction

  // whether a write through a port triggers the coupling fault
  function automatic bit couples(int address, logic previous, logic mask, logic data);
    logic written;
    written = mask === 1'b1 ? data : previous;
    if (address != aggressor && address != second_aggressor) return 1'b0;
    if (fault_kind == SET) return previous === 1'b1 && written === 1'b0;
    return previous === 1'b0 && written === 1'b1;
  endfunction

  function automatic string fault_description();
    case (fault_kind)
      STUCK: return $sformatf("%s port %s bit %0d stuck at %0d on %s", MACRO_NAMES[fault_macro], fault_site.substr(4, 4),
                              fault_bit, fault_value,
                              fault_word >= 0 ? $sformatf("reads of word %0d", fault_word) : "every read");
      DECODE: return $sformatf("%s port %s address %0d selects word %0d", MACRO_NAMES[fault_macro],
                               decode_site.substr(4, 4), decode_address, decode_word);
      INVERT: return $sformatf("%s bit %0d of word %0d inverted when word %0d takes it up", MACRO_NAMES[fault_macro],
                               fault_bit, victim, aggressor);
      SET: return $sformatf("%s bit %0d of word %0d set to %0d when word %0d takes it down", MACRO_NAMES[fault_macro],
                            fault_bit, victim, fault_value, aggressor);
      LINKED: return $sformatf("%s bit %0d of word %0d inverted when word %0d or word %0d takes it up",
                               MACRO_NAMES[fault_macro], fault_bit, victim, aggressor, second_aggressor);
      default: return "no fault, every macro fault-free";
    endcase
  endfunction

  // fault sites, every port of every macro
  `FAULT_SITE(g_rb0_a, "RB0.A", `RB0, A, 16)
  `FAULT_SITE(g_rb0_b, "RB0.B", `RB0, B, 16)
  `FAULT_SITE(g_rb1_a, "RB1.A", `RB1, A, 16)
  `FAULT_SITE(g_rb1_b, "RB1.B", `RB1, B, 16)
  `FAULT_SITE(g_pt0_a, "PT0.A", `PT0, A, 16)
  `FAULT_SITE(g_pt0_b, "PT0.B", `PT0, B, 16)
  `FAULT_SITE(g_pt1_a, "PT1.A", `PT1, A, 16)
  `FAULT_SITE(g_pt1_b, "PT1.B", `PT1, B, 16)
  `FAULT_SITE(g_ac0_a, "AC0.A", `AC0, A, 32)
  `FAULT_SITE(g_ac0_b, "AC0.B", `AC0, B, 32)
  `FAULT_SITE(g_ac1_a, "AC1.A", `AC1, A, 32)
  `FAULT_SITE(g_ac1_b, "AC1.B", `AC1, B, 32)
  `FAULT_SITE(g_ac2_a, "AC2.A", `AC2, A, 32)
  `FAULT_SITE(g_ac2_b, "AC2.B", `AC2, B, 32)
  `FAULT_SITE(g_ac3_a, "AC3.A", `AC3, A, 32)
  `FAULT_SITE(g_ac3_b, "AC3.B", `AC3, B, 32)
  `FAULT_SITE(g_cq0_a, "CQ0.A", `CQ0, A, 32)
  `FAULT_SITE(g_cq0_b, "CQ0.B", `CQ0, B, 32)
  `FAULT_SITE(g_cq1_a, "CQ1.A", `CQ1, A, 32)
  `FAULT_SITE(g_cq1_b, "CQ1.B", `CQ1, B, 32)
  `FAULT_SITE(g_wt0_a, "WT0.A", `WT0, A, 64)
  `FAULT_SITE(g_wt1_a, "WT1.A", `WT1, A, 64)

  // decoder fault sites, every port of every macro
  `DECODE_SITE(g_rb0_a_decode, "RB0.A", `RB0, `RB0 .i_SRAM_2P_behavioral_bm_bist, A, A_, 9)
  `DECODE_SITE(g_rb0_b_decode, "RB0.B", `RB0, `RB0 .i_SRAM_2P_behavioral_bm_bist, B, B_, 9)
  `DECODE_SITE(g_rb1_a_decode, "RB1.A", `RB1, `RB1 .i_SRAM_2P_behavioral_bm_bist, A, A_, 9)
  `DECODE_SITE(g_rb1_b_decode, "RB1.B", `RB1, `RB1 .i_SRAM_2P_behavioral_bm_bist, B, B_, 9)
  `DECODE_SITE(g_pt0_a_decode, "PT0.A", `PT0, `PT0 .i_SRAM_2P_behavioral_bm_bist, A, A_, 9)
  `DECODE_SITE(g_pt0_b_decode, "PT0.B", `PT0, `PT0 .i_SRAM_2P_behavioral_bm_bist, B, B_, 9)
  `DECODE_SITE(g_pt1_a_decode, "PT1.A", `PT1, `PT1 .i_SRAM_2P_behavioral_bm_bist, A, A_, 9)
  `DECODE_SITE(g_pt1_b_decode, "PT1.B", `PT1, `PT1 .i_SRAM_2P_behavioral_bm_bist, B, B_, 9)
  `DECODE_SITE(g_ac0_a_decode, "AC0.A", `AC0, `AC0 .i_SRAM_2P_behavioral_bm_bist, A, A_, 9)
  `DECODE_SITE(g_ac0_b_decode, "AC0.B", `AC0, `AC0 .i_SRAM_2P_behavioral_bm_bist, B, B_, 9)
  `DECODE_SITE(g_ac1_a_decode, "AC1.A", `AC1, `AC1 .i_SRAM_2P_behavioral_bm_bist, A, A_, 9)
  `DECODE_SITE(g_ac1_b_decode, "AC1.B", `AC1, `AC1 .i_SRAM_2P_behavioral_bm_bist, B, B_, 9)
  `DECODE_SITE(g_ac2_a_decode, "AC2.A", `AC2, `AC2 .i_SRAM_2P_behavioral_bm_bist, A, A_, 9)
  `DECODE_SITE(g_ac2_b_decode, "AC2.B", `AC2, `AC2 .i_SRAM_2P_behavioral_bm_bist, B, B_, 9)
  `DECODE_SITE(g_ac3_a_decode, "AC3.A", `AC3, `AC3 .i_SRAM_2P_behavioral_bm_bist, A, A_, 9)
  `DECODE_SITE(g_ac3_b_decode, "AC3.B", `AC3, `AC3 .i_SRAM_2P_behavioral_bm_bist, B, B_, 9)
  `DECODE_SITE(g_cq0_a_decode, "CQ0.A", `CQ0, `CQ0 .i_SRAM_2P_behavioral_bm_bist, A, A_, 8)
  `DECODE_SITE(g_cq0_b_decode, "CQ0.B", `CQ0, `CQ0 .i_SRAM_2P_behavioral_bm_bist, B, B_, 8)
  `DECODE_SITE(g_cq1_a_decode, "CQ1.A", `CQ1, `CQ1 .i_SRAM_2P_behavioral_bm_bist, A, A_, 8)
  `DECODE_SITE(g_cq1_b_decode, "CQ1.B", `CQ1, `CQ1 .i_SRAM_2P_behavioral_bm_bist, B, B_, 8)
  `DECODE_SITE(g_wt0_a_decode, "WT0.A", `WT0, `WT0 .i_SRAM_1P_behavioral_bm_bist, A, , 8)
  `DECODE_SITE(g_wt1_a_decode, "WT1.A", `WT1, `WT1 .i_SRAM_1P_behavioral_bm_bist, A, , 8)

  // coupling fault sites, every macro
  `COUPLING_2P(g_rb0_coupling, 0, `RB0)
  `COUPLING_2P(g_rb1_coupling, 1, `RB1)
  `COUPLING_2P(g_pt0_coupling, 2, `PT0)
  `COUPLING_2P(g_pt1_coupling, 3, `PT1)
  `COUPLING_2P(g_ac0_coupling, 4, `AC0)
  `COUPLING_2P(g_ac1_coupling, 5, `AC1)
  `COUPLING_2P(g_ac2_coupling, 6, `AC2)
  `COUPLING_2P(g_ac3_coupling, 7, `AC3)
  `COUPLING_2P(g_cq0_coupling, 8, `CQ0)
  `COUPLING_2P(g_cq1_coupling, 9, `CQ1)
  `COUPLING_1P(g_wt0_coupling, 10, `WT0)
  `COUPLING_1P(g_wt1_coupling, 11, `WT1)

  // BIST accesses of the faulted address
  function automatic int decoded_accesses();
    case (decode_site)
      "RB0.A": return g_rb0_a_decode.accesses;
      "RB0.B": return g_rb0_b_decode.accesses;
      "RB1.A": return g_rb1_a_decode.accesses;
      "RB1.B": return g_rb1_b_decode.accesses;
      "PT0.A": return g_pt0_a_decode.accesses;
      "PT0.B": return g_pt0_b_decode.accesses;
      "PT1.A": return g_pt1_a_decode.accesses;
      "PT1.B": return g_pt1_b_decode.accesses;
      "AC0.A": return g_ac0_a_decode.accesses;
      "AC0.B": return g_ac0_b_decode.accesses;
      "AC1.A": return g_ac1_a_decode.accesses;
      "AC1.B": return g_ac1_b_decode.accesses;
      "AC2.A": return g_ac2_a_decode.accesses;
      "AC2.B": return g_ac2_b_decode.accesses;
      "AC3.A": return g_ac3_a_decode.accesses;
      "AC3.B": return g_ac3_b_decode.accesses;
      "CQ0.A": return g_cq0_a_decode.accesses;
      "CQ0.B": return g_cq0_b_decode.accesses;
      "CQ1.A": return g_cq1_a_decode.accesses;
      "CQ1.B": return g_cq1_b_decode.accesses;
      "WT0.A": return g_wt0_a_decode.accesses;
      "WT1.A": return g_wt1_a_decode.accesses;
      default: return 0;
    endcase
  endfunction

  // BIST reads of the faulted port or word
  function automatic int faulted_reads();
    case (fault_site)
      "RB0.A": return g_rb0_a.reads;
      "RB0.B": return g_rb0_b.reads;
      "RB1.A": return g_rb1_a.reads;
      "RB1.B": return g_rb1_b.reads;
      "PT0.A": return g_pt0_a.reads;
      "PT0.B": return g_pt0_b.reads;
      "PT1.A": return g_pt1_a.reads;
      "PT1.B": return g_pt1_b.reads;
      "AC0.A": return g_ac0_a.reads;
      "AC0.B": return g_ac0_b.reads;
      "AC1.A": return g_ac1_a.reads;
      "AC1.B": return g_ac1_b.reads;
      "AC2.A": return g_ac2_a.reads;
      "AC2.B": return g_ac2_b.reads;
      "AC3.A": return g_ac3_a.reads;
      "AC3.B": return g_ac3_b.reads;
      "CQ0.A": return g_cq0_a.reads;
      "CQ0.B": return g_cq0_b.reads;
      "CQ1.A": return g_cq1_a.reads;
      "CQ1.B": return g_cq1_b.reads;
      "WT0.A": return g_wt0_a.reads;
      "WT1.A": return g_wt1_a.reads;
      default: return 0;
    endcase
  endfunction

  // clocks
  initial begin
    #(1ps);
    forever #(CLK_PERIOD_NS * 0.5 * 1ns) clk = ~clk;
  end

  initial begin
    #(3ns);
    forever #(HCLK_PERIOD_NS * 0.5 * 1ns) hclk = ~hclk;
  end

  // watchdog
  initial begin
    #(WATCHDOG_US * 1us);
    fail($sformatf("watchdog: no result after %0.0f us", WATCHDOG_US));
  end

  // wait to just after an hclk edge, where the master acts
  task automatic hclk_edge();
    @(posedge hclk);
    #(INPUT_SKEW_NS * 1ns);
  endtask

  // one AHB-Lite transfer, 32 bits wide
  task automatic ahb(input bit write, input int address, input bit [31:0] wdata, output bit [31:0] rdata,
                     output int resp);
    bit accepted;

    // address phase
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address[15:0];
    ahb_hwrite = write;
    do begin
      accepted = ahb_hreadyout;
      hclk_edge();
    end while (!accepted);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;

    // data phase
    while (!ahb_hreadyout) hclk_edge();
    rdata = ahb_hrdata;
    resp = ahb_hresp ? ERROR : OKAY;
    hclk_edge();
  endtask

  task automatic reg_write(int address, bit [31:0] data);
    bit [31:0] rdata;
    int resp;
    ahb(1'b1, address, data, rdata, resp);
    if (resp != OKAY) fail($sformatf("write %h to %h ended with ERROR", data, address));
  endtask

  task automatic reg_read(int address, output bit [31:0] data);
    int resp;
    ahb(1'b0, address, '0, data, resp);
    if (resp != OKAY) fail($sformatf("read of %h ended with ERROR", address));
    if ($isunknown(data)) fail($sformatf("read of %h returned %h", address, data));
  endtask

  // poll STATUS until a bit reaches a value
  task automatic wait_status(int index, bit value, string what, output bit [31:0] status);
    int polls = 0;
    do begin
      repeat (POLL_GAP_CYCLES) @(posedge clk);
      hclk_edge();
      reg_read(STATUS, status);
      polls++;
      if (polls > POLL_LIMIT) fail($sformatf("STATUS %h, %s after %0d reads", status, what, polls));
    end while (status[index] != value);
  endtask

  bit [31:0] status;
  bit [31:0] result;
  bit [31:0] expected;
  int expected_reads;
  int expected_accesses;
  int expected_couplings;
  realtime started_at;

  initial begin
    parse_fault();
    $display("mbist fault: %s", fault_description());

    // A listed miss is a fault that March C- can't detect, so it expects
    // every fail flag clear.
    expected = 32'(1) << RESULT_DONE;
    if (fault_macro >= 0 && !escape) expected[fault_macro] = 1'b1;
    if (escape) $display("mbist fault: a listed miss, expected to escape the test");

    // assert both resets at once, each past its minimum
    #(1ns);
    rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(INPUT_SKEW_NS * 1ns);
        rst_n = 1'b1;
      end
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
        #(INPUT_SKEW_NS * 1ns);
        hresetn = 1'b1;
      end
    join

    // start transfers from the third hclk edge after the fabric reset
    repeat (3) @(posedge hclk);
    #(INPUT_SKEW_NS * 1ns);
    $display("mbist fault: resets released at %0.1f ns", $realtime);

    // wait for the core, its configuration and an empty pipeline
    wait_status(STATUS_CORE_RESET, 1'b0, "core still in reset", status);
    wait_status(STATUS_CONFIGURED, 1'b1, "never configured", status);
    wait_status(STATUS_DRAINED, 1'b1, "never drained", status);
    if (status[STATUS_BIST_BUSY] || status[STATUS_BIST_DONE] || status[STATUS_BIST_FAIL])
      fail($sformatf("STATUS %h shows BIST before the start", status));
    $display("mbist fault: STATUS %h, core ready at %0.1f ns", status, $realtime);

    // inject the fault, then start the test
    armed = 1'b1;
    #(1ps);
    reg_write(BIST_CONTROL, 1);
    started_at = $realtime;
    $display("mbist fault: BIST started at %0.1f ns", started_at);

    // poll STATUS until the test is done
    wait_status(STATUS_BIST_DONE, 1'b1, "BIST not done", status);
    $display("mbist fault: BIST_DONE after %0.1f us, STATUS %h", ($realtime - started_at) / 1us, status);
    if (fault_site != "") begin
      expected_reads = MARCH_READS * (fault_word >= 0 ? 1 : MACRO_DEPTH[fault_macro]);
      $display("mbist fault: %0d BIST reads of the faulted %s, expected %0d", faulted_reads(),
               fault_word >= 0 ? $sformatf("word %0d", fault_word) : "port", expected_reads);
    end
    if (decode_site != "") begin
      expected_accesses = MARCH_ACCESSES;
      $display("mbist fault: %0d BIST accesses of address %0d, expected %0d", decoded_accesses(), decode_address,
               expected_accesses);
    end
    if (coupling) begin
      expected_couplings = MARCH_EDGES * (fault_kind == LINKED ? 2 : 1) * (MACRO_TWO_PORT[fault_macro] ? 2 : 1);
      $display("mbist fault: the coupling acted %0d times, expected %0d", couplings, expected_couplings);
    end

    // check every fail flag and the read count
    reg_read(BIST_RESULT, result);
    $display("mbist fault: BIST_RESULT %h, expected %h", result, expected);
    for (int m = 0; m < MACROS; m++) begin
      if (result[m] != expected[m])
        $display("mbist fault: %s fail flag %0d, expected %0d", MACRO_NAMES[m], result[m], expected[m]);
    end
    if (result != expected) fail($sformatf("BIST_RESULT %h, expected %h", result, expected));
    if (status[STATUS_BIST_FAIL] != (expected[MACROS-1:0] != 0) || status[STATUS_BIST_BUSY])
      fail($sformatf("STATUS %h after the test", status));

    // A stuck bit beside unknown read data shows as a fail flag even when
    // the port is never read, so the reads are counted too.
    if (fault_site != "" && faulted_reads() != expected_reads)
      fail($sformatf("%0d BIST reads of the faulted %s, expected %0d", faulted_reads(),
                     fault_word >= 0 ? "word" : "port", expected_reads));

    // count what the fault did, so that a fault never applied can't pass
    if (decode_site != "" && decoded_accesses() != expected_accesses)
      fail($sformatf("%0d BIST accesses of address %0d, expected %0d", decoded_accesses(), decode_address,
                     expected_accesses));
    if (coupling && couplings != expected_couplings)
      fail($sformatf("the coupling acted %0d times, expected %0d", couplings, expected_couplings));
    if (escape) $display("mbist fault: the fault escaped, as listed");
    $display("MBIST FAULT PASS");
    $finish(0);
  end

endmodule
