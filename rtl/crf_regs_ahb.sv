// Register block, fabric side

module crf_regs_ahb #(
  parameter int LANES = 16
) (
  input  logic hclk,
  input  logic hresetn,
  input  logic core_rst_n_raw,
  input  logic core_rst_n,

  input  logic ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hresp,

  output logic req,
  output logic req_config,
  output logic req_weight,
  output logic req_bist,
  output logic req_read,
  output logic req_write,
  output logic [9:0] req_index,
  output logic [31:0] req_data,
  input  logic ack,
  input  logic rsp_error,
  input  logic [31:0] rsp_data,

  input  logic [4:0] core_status
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    WAIT_SLOT,
    WAIT_ACK,
    ERROR
  } state_t;

  state_t state;

  // core reset monitor
  logic core_up_raw;
  logic core_up;
  logic core_down;

  // Clear at once on the raw core reset, so that even a short pulse is seen,
  // and release only once the core's own synchronized reset has ended.
  crf_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_core_up (
    .clk(hclk),
    .rst_n(core_rst_n_raw),
    .d(core_rst_n),
    .q(core_up_raw)
  );

  // Retime the monitor into the fabric reset domain, because its output
  // falls at an arbitrary point of the hclk cycle.
  crf_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_core_up_fabric (
    .clk(hclk),
    .rst_n(hresetn),
    .d(core_up_raw),
    .q(core_up)
  );

  assign core_down = !core_up;

  // status and acknowledge from the core
  logic [4:0] status;
  logic ack_seen;

  crf_sync #(.WIDTH(5)) u_status (
    .clk(hclk),
    .rst_n(hresetn),
    .d(core_status),
    .q(status)
  );

  // Start high after a fabric reset so that no request is raised before
  // the core has dropped an acknowledge of an abandoned access.
  crf_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_ack (
    .clk(hclk),
    .rst_n(hresetn),
    .d(ack),
    .q(ack_seen)
  );

  // address phase
  logic start;
  logic [15:0] address;
  logic write;
  logic [2:0] size;

  assign start = ahb_hsel && ahb_hready && ahb_htrans[1];

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      address <= '0;
      write <= 1'b0;
      size <= '0;
    end else if (start) begin
      address <= ahb_haddr;
      write <= ahb_hwrite;
      size <= ahb_hsize;
    end
  end

  // decode
  logic in_registers;
  logic in_weights;
  logic [3:0] offset;
  logic local_read;
  logic config_write;
  logic bist_write;
  logic core_read;
  logic weight_access;
  logic needs_core;
  logic legal;

  assign in_registers = address[15:6] == '0;
  assign in_weights = address[15:12] == 4'h1;
  assign offset = address[5:2];

  assign local_read = in_registers && !write && offset <= 4'd5;
  assign config_write = in_registers && write && offset >= 4'd1 && offset <= 4'd3;
  assign bist_write = in_registers && write && offset == 4'd5;
  assign core_read = in_registers && !write && (offset == 4'd6 || (offset >= 4'd8 && offset <= 4'd12));
  assign weight_access = in_weights;
  assign needs_core = config_write || bist_write || core_read || weight_access;
  assign legal = size == 3'd2 && address[1:0] == 2'b00 && (local_read || needs_core);

  // configuration held in the fabric
  logic enable;
  logic [3:0] module_position;
  logic [7:0] threshold;
  logic [12:0] config_word;
  logic [12:0] config_update;
  logic replay_pending;
  logic configured;

  assign config_word = {threshold, module_position, enable};
  assign configured = status[0] && !replay_pending;

  // merge the written field into the held configuration
  always_comb begin
    config_update = config_word;
    case (offset)
      4'd1: config_update[0] = ahb_hwdata[0];
      4'd2: config_update[4:1] = ahb_hwdata[3:0];
      default: config_update[12:5] = ahb_hwdata[7:0];
    endcase
  end

  // read data of registers held in the fabric
  logic [31:0] local_data;

  always_comb begin
    case (offset)
      4'd0: local_data = {16'hC7F0, 8'h01, 8'(LANES)};
      4'd1: local_data = {31'b0, enable};
      4'd2: local_data = {28'b0, module_position};
      4'd3: local_data = {24'b0, threshold};
      4'd4: local_data = {26'b0, status[4:1], configured, core_down};
      default: local_data = '0;
    endcase
  end

  // request launch
  logic slot_free;
  logic launch_access;
  logic launch_replay;
  logic replay_done;
  logic access_done;

  assign slot_free = !req && !ack_seen;
  assign launch_access = state == WAIT_SLOT && !core_down && slot_free && !replay_pending;
  assign launch_replay = replay_pending && !core_down && slot_free;
  assign access_done = state == WAIT_ACK && !core_down && ack_seen;
  assign replay_done = req && ack_seen && state != WAIT_ACK && !core_down;

  // Keep the request word out of reset so that a fabric reset during an
  // access leaves the core with the word that was written.
  always_ff @(posedge hclk) begin
    if (launch_access) begin
      req_config <= config_write;
      req_weight <= weight_access;
      req_bist <= bist_write;
      req_read <= core_read;
      req_write <= write;
      req_index <= address[11:2];
      req_data <= config_write ? 32'(config_update) : ahb_hwdata;
    end else if (launch_replay) begin
      req_config <= 1'b1;
      req_weight <= 1'b0;
      req_bist <= 1'b0;
      req_read <= 1'b0;
      req_write <= 1'b1;
      req_index <= '0;
      req_data <= 32'(config_word);
    end
  end

  // request and replay
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      req <= 1'b0;
      replay_pending <= 1'b1;
    end else begin
      if (core_down) begin
        req <= 1'b0;
      end else if (launch_access || launch_replay) begin
        req <= 1'b1;
      end else if (access_done || replay_done) begin
        req <= 1'b0;
      end

      if (core_down) begin
        replay_pending <= 1'b1;
      end else if (replay_done) begin
        replay_pending <= 1'b0;
      end
    end
  end

  // configuration copies
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      enable <= 1'b0;
      module_position <= '0;
      threshold <= '0;
    end else if (access_done && req_config) begin
      enable <= req_data[0];
      module_position <= req_data[4:1];
      threshold <= req_data[12:5];
    end
  end

  // transfer state and response
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          ahb_hresp <= 1'b0;
          if (start) begin
            ahb_hreadyout <= 1'b0;
            state <= DECODE;
          end else begin
            ahb_hreadyout <= 1'b1;
          end
        end

        DECODE: begin
          if (!legal || (needs_core && core_down)) begin
            ahb_hresp <= 1'b1;
            state <= ERROR;
          end else if (needs_core) begin
            state <= WAIT_SLOT;
          end else begin
            ahb_hrdata <= local_data;
            ahb_hreadyout <= 1'b1;
            state <= IDLE;
          end
        end

        WAIT_SLOT: begin
          if (core_down) begin
            ahb_hresp <= 1'b1;
            state <= ERROR;
          end else if (launch_access) begin
            state <= WAIT_ACK;
          end
        end

        WAIT_ACK: begin
          if (core_down || (access_done && rsp_error)) begin
            ahb_hresp <= 1'b1;
            state <= ERROR;
          end else if (access_done) begin
            ahb_hrdata <= rsp_data;
            ahb_hreadyout <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          ahb_hreadyout <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
