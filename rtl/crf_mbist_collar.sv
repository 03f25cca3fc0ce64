// Memory BIST collar of one macro

module crf_mbist_collar
  import crf_pkg::*;
#(
  parameter int DEPTH = 512,
  parameter int WIDTH = 32,
  parameter bit TWO_PORT = 1'b1,
  localparam int ADDR_W = $clog2(DEPTH)
) (
  input  logic clk,
  input  logic rst_n,

  input  logic cmd_enable,
  input  logic cmd_valid,
  input  logic cmd_write,
  input  logic cmd_port_b,
  input  logic [8:0] cmd_address,
  input  logic cmd_data,

  output bist_req_t bist_req,
  input  bist_rsp_t bist_rsp,
  output logic fail
);

  // skip addresses beyond a 256-word macro
  logic selected;
  logic port_a;

  assign selected = cmd_valid && (DEPTH > 256 || !cmd_address[8]);
  assign port_a = selected && !cmd_port_b;

  // pin registers
  logic enable;
  logic a_men;
  logic a_wen;
  logic a_ren;
  logic [ADDR_W-1:0] address;
  logic data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      a_men <= 1'b0;
      a_wen <= 1'b0;
      a_ren <= 1'b0;
    end else begin
      enable <= cmd_enable;
      a_men <= port_a;
      a_wen <= port_a && cmd_write;
      a_ren <= port_a && !cmd_write;
    end
  end

  always_ff @(posedge clk) begin
    address <= cmd_address[ADDR_W-1:0];
    data <= cmd_data;
  end

  assign bist_req.enable = enable;
  assign bist_req.a_men = a_men;
  assign bist_req.a_wen = a_wen;
  assign bist_req.a_ren = a_ren;
  assign bist_req.a_addr = 9'(address);
  assign bist_req.a_din = {64{data}};
  assign bist_req.b_addr = 9'(address);
  assign bist_req.b_din = {64{data}};

  // Follow each read for two edges, one to the macro's read edge and one
  // to the capture of its data.
  logic [1:0] check_a;
  logic [1:0] expect_one;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_a <= '0;
    end else begin
      check_a <= {check_a[0], a_ren};
    end
  end

  always_ff @(posedge clk) begin
    expect_one <= {expect_one[0], data};
  end

  // capture and compare on port A
  logic [WIDTH-1:0] a_dout;
  logic a_wrong;
  logic b_wrong;

  always_ff @(posedge clk) begin
    a_dout <= bist_rsp.a_dout[WIDTH-1:0];
  end

  assign a_wrong = check_a[1] && (expect_one[1] ? !(&a_dout) : |a_dout);

  // port B of a two-port macro
  if (TWO_PORT) begin : g_port_b
    logic port_b;
    logic b_men;
    logic b_wen;
    logic b_ren;
    logic [1:0] check_b;
    logic [WIDTH-1:0] b_dout;

    assign port_b = selected && cmd_port_b;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        b_men <= 1'b0;
        b_wen <= 1'b0;
        b_ren <= 1'b0;
        check_b <= '0;
      end else begin
        b_men <= port_b;
        b_wen <= port_b && cmd_write;
        b_ren <= port_b && !cmd_write;
        check_b <= {check_b[0], b_ren};
      end
    end

    always_ff @(posedge clk) begin
      b_dout <= bist_rsp.b_dout[WIDTH-1:0];
    end

    assign bist_req.b_men = b_men;
    assign bist_req.b_wen = b_wen;
    assign bist_req.b_ren = b_ren;
    assign b_wrong = check_b[1] && (expect_one[1] ? !(&b_dout) : |b_dout);
  end else begin : g_single_port
    assign bist_req.b_men = 1'b0;
    assign bist_req.b_wen = 1'b0;
    assign bist_req.b_ren = 1'b0;
    assign b_wrong = 1'b0;
  end

  // sticky fail flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (a_wrong || b_wrong) begin
      fail <= 1'b1;
    end
  end

endmodule
