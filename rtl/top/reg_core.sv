// ===========================================================================
// reg_core.sv : global registers and register bus master
// ===========================================================================

module reg_core
  import treehopper_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             axi_rst_n,

  input  logic             bridge_req_valid,
  input  logic             bridge_req_tag,
  input  logic             bridge_req_write,
  input  logic [13:0]      bridge_req_addr,
  input  logic [31:0]      bridge_req_wdata,
  output logic             bridge_rsp_valid,
  output logic             bridge_rsp_tag,
  output logic             bridge_rsp_error,
  output logic [31:0]      bridge_rsp_rdata,

  output logic             tx_run,
  output logic             align_arm,
  output logic             rev_override,
  output logic             rev_value,
  output logic [7:0]       pay_len,
  output logic [15:0]      align_timeout,
  output logic [2:0]       align_error_clear,
  output logic             log_dropped_clear,
  output logic [15:0]      rx_enable,

  input  logic             tx_busy,
  input  logic             reversed,
  input  logic [8:0]       log_pointer,
  input  logic [31:0]      log_dropped,
  input  logic [39:0]      time_stamp,

  output logic [2:0]       align_select,
  output logic [3:0]       align_lane,
  input  logic [8:0]       align_rdata,

  output logic             seed_write,
  output logic [3:0]       seed_index,
  output logic [22:0]      seed_wdata,
  input  logic [22:0]      seed_rdata,

  input  logic             loader_busy,
  input  logic             loader_active,
  input  logic             loader_req,
  input  logic [9:0]       loader_addr,
  input  logic [3:0][31:0] loader_wdata,
  output logic             host_bus_idle,

  output logic [3:0]       bus_req,
  output logic             bus_write,
  output logic [9:0]       bus_addr,
  output logic [3:0][31:0] bus_wdata,
  input  logic [3:0]       bus_ack,
  output logic [3:0]       bus_done,
  input  logic [3:0][31:0] bus_rdata,

  output logic             pay_req,
  output logic             pay_write,
  output logic [7:0]       pay_row,
  output logic [3:0]       pay_lane,
  output logic [31:0]      pay_wdata,
  input  logic             pay_ack,
  input  logic [31:0]      pay_rdata,

  output logic             log_req,
  output logic [7:0]       log_record,
  output logic             log_high,
  input  logic             log_ack,
  input  logic [31:0]      log_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5448_5043;

  // Global register words
  localparam logic [5:0] WORD_ID            = 6'd0;
  localparam logic [5:0] WORD_CTRL          = 6'd1;
  localparam logic [5:0] WORD_STATUS        = 6'd2;
  localparam logic [5:0] WORD_PAY_LEN       = 6'd3;
  localparam logic [5:0] WORD_ALIGN_TIMEOUT = 6'd4;
  localparam logic [5:0] WORD_ALIGN_ERROR   = 6'd5;
  localparam logic [5:0] WORD_LOG_PTR       = 6'd6;
  localparam logic [5:0] WORD_LOG_DROPPED   = 6'd7;
  localparam logic [5:0] WORD_TIME_LO       = 6'd8;
  localparam logic [5:0] WORD_TIME_HI       = 6'd9;

  // Lane register words
  localparam int         LANE_WORD_COUNTERS = 8;
  localparam logic [5:0] LANE_WORD_LANE_CTRL = 6'd0;
  localparam logic [5:0] LANE_WORD_SEED      = 6'd1;
  localparam logic [5:0] LANE_WORD_ALT_SEED  = 6'd2;
  localparam logic [5:0] LANE_WORD_LOG_LOST  = 6'd16;

  typedef enum logic [3:0] {
    IDLE,
    DECODE,
    EXECUTE,
    GATHER,
    READ,
    WAIT_BUS,
    WAIT_PAY,
    WAIT_LOG,
    RESPOND
  } state_t;

  state_t      state;
  logic        drop;
  logic        command_tag;
  logic        command_write;
  logic [13:0] command_addr;
  logic [31:0] command_wdata;

  logic        decode_global;
  logic        decode_lane;
  logic        decode_payload;
  logic        decode_log;
  logic        global_word_valid;
  logic        lane_word_valid;
  logic        log_word_valid;
  logic        is_global;
  logic        is_lane;
  logic        is_payload;
  logic        is_log;
  logic [5:0]  global_word;
  logic [1:0]  lane_quad;
  logic [1:0]  lane_index;
  logic [5:0]  lane_word;

  logic        host_issue;
  logic        finish;
  logic        finish_error;
  logic [31:0] finish_rdata;
  logic        global_write;
  logic [31:0] global_rdata;
  logic [31:0] local_rdata;
  logic [31:0] bus_merged;
  logic [31:0] bus_word;
  logic [7:0]  time_hi_hold;
  logic        response_taken;
  logic        axi_rst_response_n;
  logic        lane_seed_word;

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  // Byte address bits 15:14 select the region
  assign decode_global  = (command_addr[13:12] == 2'd0);
  assign decode_lane    = (command_addr[13:12] == 2'd1);
  assign decode_payload = (command_addr[13:12] == 2'd2);
  assign decode_log     = (command_addr[13:12] == 2'd3);

  assign global_word_valid = (command_addr[11:6] == 6'd0)
                           & ((command_addr[5:0] <= WORD_TIME_HI) | command_addr[5]);

  assign lane_word_valid = (command_addr[9:8] == 2'd0)
                         & ((command_addr[5:0] < 6'(LANE_WORD_COUNTERS + EVENT_COUNTERS))
                           | (command_addr[5:0] == LANE_WORD_LOG_LOST));

  assign log_word_valid = (command_addr[11:9] == 3'd0);

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      is_global   <= decode_global  & global_word_valid;
      is_lane     <= decode_lane    & lane_word_valid;
      is_payload  <= decode_payload;
      is_log      <= decode_log     & log_word_valid;
      global_word <= command_addr[5:0];
      lane_quad   <= command_addr[11:10];
      lane_index  <= command_addr[7:6];
      lane_word   <= command_addr[5:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------

  // A response is taken once the aclk side drops or replaces its request
  assign response_taken = ~bridge_req_valid | (bridge_req_tag != command_tag);

  assign host_issue   = (state == EXECUTE) & is_lane & ~loader_busy;
  assign global_write = (state == EXECUTE) & is_global & command_write;

  always_comb begin
    finish       = 1'b0;
    finish_error = 1'b0;
    case (state)
      EXECUTE: begin
        if (is_global) begin
          finish = command_write;
        end else if (is_payload) begin
          finish       = tx_busy;
          finish_error = tx_busy;
        end else if (is_log) begin
          finish = command_write;
        end else if (!is_lane) begin
          finish       = 1'b1;
          finish_error = 1'b1;
        end
      end
      READ:     finish = 1'b1;
      WAIT_BUS: finish = bus_done[lane_quad];
      WAIT_PAY: finish = pay_ack;
      WAIT_LOG: finish = log_ack;
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (bridge_req_valid && axi_rst_n) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= EXECUTE;
        end
        EXECUTE: begin
          if (finish) begin
            state <= RESPOND;
          end else if (is_global) begin
            state <= GATHER;
          end else if (host_issue) begin
            state <= WAIT_BUS;
          end else if (is_payload) begin
            state <= WAIT_PAY;
          end else if (is_log) begin
            state <= WAIT_LOG;
          end
        end
        GATHER: begin
          state <= READ;
        end
        READ, WAIT_BUS, WAIT_PAY, WAIT_LOG: begin
          if (finish) begin
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if (!bridge_rsp_valid || response_taken || !axi_rst_n) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The response flag and the drop flag read the AXI4-Lite reset through a
  // net of their own. It is axi_rst_n in the design; the bench's test
  // reset_skew delays it against the state register.
  assign axi_rst_response_n = axi_rst_n;

  // An AXI4-Lite reset cancels the access in progress. A partition or
  // memory access that has started still runs to its acknowledge, and its
  // response is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop <= 1'b0;
    end else if (state == IDLE) begin
      drop <= 1'b0;
    end else if (!axi_rst_response_n) begin
      drop <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bridge_rsp_valid <= 1'b0;
      bridge_rsp_tag   <= 1'b0;
      bridge_rsp_error <= 1'b0;
    end else if (finish) begin
      bridge_rsp_valid <= ~drop & axi_rst_response_n;
      bridge_rsp_tag   <= command_tag;
      bridge_rsp_error <= finish_error;
    end else if (state == RESPOND && (response_taken || !axi_rst_response_n)) begin
      bridge_rsp_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      command_tag   <= bridge_req_tag;
      command_write <= bridge_req_write;
      command_addr  <= bridge_req_addr;
      command_wdata <= bridge_req_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  // A global read takes two more cycles. The alignment search, across the
  // strip, selects and registers its share of the word (STATUS bits 1, 2
  // and 4, ALIGN_ERROR and SKEW) in EXECUTE, zero for any other word. In
  // GATHER that share is ORed with the word from here and the west region
  // into local_rdata, and READ returns it.
  assign align_select = {command_addr[5:4] == 2'b11,
                         command_addr[5:0] == WORD_ALIGN_ERROR,
                         command_addr[5:0] == WORD_STATUS};
  assign align_lane   = command_addr[3:0];

  always_comb begin
    global_rdata = '0;
    case (global_word)
      WORD_ID:            global_rdata = ID_VALUE;
      WORD_CTRL:          global_rdata = {26'd0, rev_value, rev_override, 3'd0, tx_run};
      WORD_STATUS:        global_rdata = {26'd0, loader_busy, 1'b0, reversed, 2'd0, tx_busy};
      WORD_PAY_LEN:       global_rdata = {24'd0, pay_len};
      WORD_ALIGN_TIMEOUT: global_rdata = {16'd0, align_timeout};
      WORD_LOG_PTR:       global_rdata = {23'd0, log_pointer};
      WORD_LOG_DROPPED:   global_rdata = log_dropped;
      WORD_TIME_LO:       global_rdata = time_stamp[31:0];
      WORD_TIME_HI:       global_rdata = {24'd0, time_hi_hold};
      default: begin
        if (global_word[5:4] == 2'b10) begin
          global_rdata = {9'd0, lfsr_galois(seed_rdata)};
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == GATHER) begin
      local_rdata <= global_rdata | {23'd0, align_rdata};
    end
  end

  // Bus responses end in flops here before they are used, a cycle that the
  // bus's free latency allows, because the farthest relay is half the strip
  // away. Only the addressed partition answers a host request, so each
  // relay's word is taken with its own acknowledge and the four are ORed,
  // which needs no select from here at the relays.
  always_comb begin
    bus_merged = '0;
    for (int quad = 0; quad < 4; quad++) begin
      bus_merged = bus_merged | (bus_ack[quad] ? bus_rdata[quad] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_done <= '0;
    end else begin
      bus_done <= bus_ack;
    end
  end

  always_ff @(posedge clk) begin
    if (|bus_ack) begin
      bus_word <= bus_merged;
    end
  end

  always_comb begin
    case (state)
      WAIT_BUS: finish_rdata = lane_seed_word ? {9'd0, lfsr_galois(bus_word[22:0])} : bus_word;
      WAIT_PAY: finish_rdata = pay_rdata;
      WAIT_LOG: finish_rdata = log_rdata;
      default:  finish_rdata = local_rdata;
    endcase
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      bridge_rsp_rdata <= (command_write || finish_error) ? '0 : finish_rdata;
    end
  end

  // TIME_HI keeps the upper bits of the last TIME_LO read, taken in the
  // cycle that the low bits are
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_hi_hold <= '0;
    end else if (state == GATHER && global_word == WORD_TIME_LO) begin
      time_hi_hold <= time_stamp[39:32];
    end
  end

  // ---------------------------------------------------------------------------
  // Global registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_run        <= 1'b0;
      rev_override  <= 1'b0;
      rev_value     <= 1'b0;
      pay_len       <= 8'd255;
      align_timeout <= 16'd1024;
    end else if (global_write) begin
      case (global_word)
        WORD_CTRL: begin
          // A start during the stop tail is ignored
          tx_run       <= command_wdata[0] & (tx_run | ~tx_busy);
          rev_override <= command_wdata[4];
          rev_value    <= command_wdata[5];
        end
        WORD_PAY_LEN: begin
          pay_len <= command_wdata[7:0];
        end
        WORD_ALIGN_TIMEOUT: begin
          align_timeout <= command_wdata[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Write strobes. They take no reset, because the placer puts some beside
  // their units across the strip, and the reset adds its whole fan-out tree
  // to that wire. The state is IDLE from the first cycle of reset, so the
  // strobes are low by the next, while every unit they reach is still in
  // reset.
  always_ff @(posedge clk) begin
    align_arm         <= global_write & (global_word == WORD_CTRL) & command_wdata[1];
    align_error_clear <= (global_write & (global_word == WORD_ALIGN_ERROR)) ? command_wdata[2:0] : 3'd0;
    log_dropped_clear <= global_write & (global_word == WORD_LOG_DROPPED);
    seed_write        <= global_write & (global_word[5:4] == 2'b10);
  end

  // Seeds are held in the scrambler's window form, in the seed table and in
  // the lanes' SEED and ALT_SEED, so writes and reads of them convert here
  assign seed_index = command_addr[3:0];
  assign seed_wdata = lfsr_window(command_wdata[22:0]);

  assign lane_seed_word = (lane_word == LANE_WORD_SEED) | (lane_word == LANE_WORD_ALT_SEED);

  // Receive enables follow the host's LANE_CTRL writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_enable <= '1;
    end else if (host_issue && command_write && lane_word == LANE_WORD_LANE_CTRL) begin
      rx_enable[{lane_quad, lane_index}] <= command_wdata[1];
    end
  end

  // ---------------------------------------------------------------------------
  // Register bus
  // ---------------------------------------------------------------------------

  assign host_bus_idle = (state != WAIT_BUS) & ~host_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_req <= '0;
    end else if (loader_active) begin
      bus_req <= {4{loader_req}};
    end else begin
      bus_req <= host_issue ? (4'b0001 << lane_quad) : 4'b0000;
    end
  end

  // Partition address: lane in bits 9:8, register word in bits 5:0
  always_ff @(posedge clk) begin
    if (loader_active && loader_req) begin
      bus_write <= 1'b1;
      bus_addr  <= loader_addr;
      bus_wdata <= loader_wdata;
    end else if (host_issue) begin
      bus_write <= command_write;
      bus_addr  <= {lane_index, 2'b00, lane_word};
      bus_wdata <= {4{lane_seed_word ? {9'd0, seed_wdata} : command_wdata}};
    end
  end

  // ---------------------------------------------------------------------------
  // Payload and log windows
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pay_req <= 1'b0;
      log_req <= 1'b0;
    end else begin
      pay_req <= (state == EXECUTE) & is_payload & ~tx_busy;
      log_req <= (state == EXECUTE) & is_log & ~command_write;
    end
  end

  assign pay_write  = command_write;
  assign pay_row    = command_addr[11:4];
  assign pay_lane   = command_addr[3:0];
  assign pay_wdata  = command_wdata;
  assign log_record = command_addr[8:1];
  assign log_high   = command_addr[0];

endmodule
