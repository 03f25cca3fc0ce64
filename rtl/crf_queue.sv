// Closed-cluster queue

module crf_queue
  import crf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic bist_clk,
  input  logic scan_en,

  input  logic in_valid,
  output logic in_ready,
  input  logic [127:0] in_entry,

  output logic out_valid,
  input  logic out_ready,
  output logic [127:0] out_entry,

  input  bist_req_t bist_cq0,
  input  bist_req_t bist_cq1,
  output bist_rsp_t bist_rsp_cq0,
  output bist_rsp_t bist_rsp_cq1,

  output logic busy
);

  localparam int ENTRIES = 128;
  localparam int INDEX_W = $clog2(ENTRIES);
  localparam int PREFETCH = 2;

  // write entries
  logic [INDEX_W:0] write_pointer;
  logic upper_pending;
  logic [63:0] upper_word;
  logic full;
  logic accept;
  logic write_enable;
  logic [INDEX_W:0] write_address;
  logic [63:0] write_word;

  // read entries
  logic [INDEX_W:0] read_pointer;
  logic upper_read;
  logic start;
  logic read_enable;
  logic [INDEX_W:0] read_address;
  logic [1:0] in_flight;
  logic [1:0] read_valid;
  logic [1:0] read_upper;
  logic [63:0] read_word;
  logic complete;

  // hold prefetched entries
  logic [127:0] prefetch [PREFETCH];
  logic fill_pointer;
  logic out_pointer;
  logic [1:0] out_count;
  logic out_take;

  // write the low word as the entry arrives and the high word one cycle later
  assign full = write_pointer == {!read_pointer[INDEX_W], read_pointer[INDEX_W-1:0]};
  assign in_ready = !upper_pending && !full;
  assign accept = in_valid && in_ready;
  assign write_enable = accept || upper_pending;
  assign write_address = {write_pointer[INDEX_W-1:0], upper_pending};
  assign write_word = upper_pending ? upper_word : in_entry[63:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      upper_pending <= 1'b0;
    end else begin
      if (upper_pending) begin
        write_pointer <= write_pointer + 1'b1;
      end
      upper_pending <= accept;
    end
  end

  logic upper_clk;

  crf_clock_gate u_upper_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    if (accept) begin
      upper_word <= in_entry[127:64];
    end
  end

  // start an entry only when the prefetch buffer will have a slot for it
  assign out_valid = out_count != '0;
  assign out_take = out_valid && out_ready;
  assign start = !upper_read
                 && read_pointer != write_pointer
                 && 3'(out_count) + 3'(in_flight) - 3'(out_take) < 3'(PREFETCH);
  assign read_enable = start || upper_read;
  assign read_address = {read_pointer[INDEX_W-1:0], upper_read};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      upper_read <= 1'b0;
      in_flight <= '0;
      read_valid <= '0;
    end else begin
      if (upper_read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      upper_read <= start;
      in_flight <= in_flight + 2'(start) - 2'(complete);
      read_valid <= {read_valid[0], read_enable};
    end
  end

  always_ff @(posedge clk) begin
    read_upper <= {read_upper[0], upper_read};
  end

  // assemble the entry in its prefetch slot as the words return
  assign complete = read_valid[1] && read_upper[1];

  // clock each half of each slot only when its word returns
  for (genvar slot = 0; slot < PREFETCH; slot++) begin : g_slot
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic word_clk;
      logic [63:0] word;

      crf_clock_gate u_word_gate (
        .clk(clk),
        .enable(read_valid[1] && fill_pointer == slot[0] && read_upper[1] == half[0]),
        .test_enable(scan_en),
        .gated_clk(word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= read_word;
      end

      assign prefetch[slot][64*half +: 64] = word;
    end
  end

  assign out_entry = prefetch[out_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_pointer <= 1'b0;
      out_pointer <= 1'b0;
      out_count <= '0;
    end else begin
      if (complete) begin
        fill_pointer <= !fill_pointer;
      end
      if (out_take) begin
        out_pointer <= !out_pointer;
      end
      out_count <= out_count + 2'(complete) - 2'(out_take);
    end
  end

  // report pending work to the clock gate
  assign busy = write_pointer != read_pointer
                || upper_pending
                || upper_read
                || in_flight != '0
                || read_valid != '0
                || out_valid;

  // store bits 31:0 of each word in CQ0 and bits 63:32 in CQ1
  crf_sram_2p #(.DEPTH(2 * ENTRIES), .WIDTH(32)) u_cq0 (
    .clk(clk),
    .bist_clk(bist_clk),
    .scan_en(scan_en),
    .a_men(read_enable),
    .a_wen(1'b0),
    .a_ren(1'b1),
    .a_addr(read_address),
    .a_din('0),
    .a_rdata(read_word[31:0]),
    .b_men(write_enable),
    .b_wen(1'b1),
    .b_ren(1'b0),
    .b_addr(write_address),
    .b_din(write_word[31:0]),
    .b_rdata(),
    .bist(bist_cq0),
    .bist_rsp(bist_rsp_cq0)
  );

  crf_sram_2p #(.DEPTH(2 * ENTRIES), .WIDTH(32)) u_cq1 (
    .clk(clk),
    .bist_clk(bist_clk),
    .scan_en(scan_en),
    .a_men(read_enable),
    .a_wen(1'b0),
    .a_ren(1'b1),
    .a_addr(read_address),
    .a_din('0),
    .a_rdata(read_word[63:32]),
    .b_men(write_enable),
    .b_wen(1'b1),
    .b_ren(1'b0),
    .b_addr(write_address),
    .b_din(write_word[63:32]),
    .b_rdata(),
    .bist(bist_cq1),
    .bist_rsp(bist_rsp_cq1)
  );

endmodule
