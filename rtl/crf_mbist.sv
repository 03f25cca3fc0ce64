// Memory BIST controller

module crf_mbist
  import crf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  output logic busy,
  output logic done,
  output logic ran,
  output logic [MACROS-1:0] fail,
  output bist_req_t bist_req [MACROS],
  input  bist_rsp_t bist_rsp [MACROS]
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    LEAVE,
    DRAIN
  } state_t;

  state_t state;

  // March C- position: pass (port), element, address and operation
  logic port_b;
  logic [2:0] element;
  logic [8:0] address;
  logic second;
  logic [1:0] drain_count;

  // operation of the current step
  logic step_write;
  logic step_data;
  logic step_down;
  logic address_done;
  logic element_done;

  assign step_write = element == 3'd0 || (element != 3'd5 && second);
  assign step_data = step_write ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);
  assign step_down = element == 3'd3 || element == 3'd4;
  assign address_done = element == 3'd0 || element == 3'd5 || second;
  assign element_done = address_done && (step_down ? address == 9'd0 : address == 9'd511);

  // commands to the collars
  logic cmd_enable;
  logic cmd_valid;
  logic cmd_write;
  logic cmd_port_b;
  logic [8:0] cmd_address;
  logic cmd_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      port_b <= 1'b0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
      drain_count <= '0;
      cmd_enable <= 1'b0;
      cmd_valid <= 1'b0;
      cmd_write <= 1'b0;
      cmd_port_b <= 1'b0;
      cmd_address <= '0;
      cmd_data <= 1'b0;
    end else begin
      case (state)
        // raise BIST enable one cycle ahead of the first operation
        IDLE: begin
          if (start && !done) begin
            busy <= 1'b1;
            cmd_enable <= 1'b1;
            state <= RUN;
          end
        end

        RUN: begin
          cmd_valid <= 1'b1;
          cmd_write <= step_write;
          cmd_port_b <= port_b;
          cmd_address <= address;
          cmd_data <= step_data;

          // step through the element, then to the next one
          second <= !address_done;
          if (element_done) begin
            if (element == 3'd5) begin
              element <= '0;
              address <= '0;
              port_b <= 1'b1;
              if (port_b) begin
                state <= LEAVE;
              end
            end else begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
            end
          end else if (address_done) begin
            address <= step_down ? address - 9'd1 : address + 9'd1;
          end
        end

        // drop every MEN one cycle ahead of the enable
        LEAVE: begin
          cmd_valid <= 1'b0;
          drain_count <= 2'd2;
          state <= DRAIN;
        end

        // wait for the last read to reach its fail flag
        default: begin
          cmd_enable <= 1'b0;
          if (drain_count == '0) begin
            busy <= 1'b0;
            done <= 1'b1;
            state <= IDLE;
          end else begin
            drain_count <= drain_count - 2'd1;
          end
        end
      endcase
    end
  end

  assign ran = done;

  // one collar beside each macro
  for (genvar m = 0; m < MACROS; m++) begin : g_collar
    localparam int DEPTH = (m >= M_CQ0) ? 256 : 512;
    localparam int WIDTH = (m >= M_WT0) ? 64 : (m >= M_AC0) ? 32 : 16;
    localparam bit TWO_PORT = m < M_WT0;

    crf_mbist_collar #(.DEPTH(DEPTH), .WIDTH(WIDTH), .TWO_PORT(TWO_PORT)) u_collar (
      .clk(clk),
      .rst_n(rst_n),
      .cmd_enable(cmd_enable),
      .cmd_valid(cmd_valid),
      .cmd_write(cmd_write),
      .cmd_port_b(cmd_port_b),
      .cmd_address(cmd_address),
      .cmd_data(cmd_data),
      .bist_req(bist_req[m]),
      .bist_rsp(bist_rsp[m]),
      .fail(fail[m])
    );
  end

endmodule
