// ===========================================================================
// event_log.sv : event record merge, timestamp and log SRAM
// ===========================================================================

module event_log (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       record_valid,
  input  logic [3:0][1:0]  record_lane,
  input  logic [3:0][3:0]  record_code,
  input  logic [3:0][15:0] record_info,

  input  logic             dropped_clear,
  output logic [39:0]      time_stamp,
  output logic [8:0]       log_pointer,
  output logic [31:0]      log_dropped,

  input  logic             host_req,
  input  logic [7:0]       host_record,
  input  logic             host_high,
  output logic             host_ack,
  output logic [31:0]      host_rdata
);

  // Cycles from the partition's log port to the merge: the port flops, the
  // relay and this unit's input flops
  localparam int RECORD_DELAY = 3;

  logic [39:0]       record_time;
  logic              write_slot;

  logic [3:0]        input_valid;
  logic [3:0][1:0]   input_lane;
  logic [3:0][3:0]   input_code;
  logic [3:0][15:0]  input_info;

  logic [2:0]        valid_count;
  logic              merged_valid;
  logic [63:0]       merged_record;
  logic [1:0]        merged_drops;

  logic [1:0]        queue_count;
  logic              queue_write_index;
  logic              queue_read_index;
  logic [1:0]        queue_clock;
  logic [1:0][63:0]  queue_record;
  logic              queue_push;
  logic              queue_pop;
  logic              queue_accept;
  logic              queue_drop;

  logic [7:0]        write_pointer;
  logic              wrapped;
  logic [2:0]        drop_count;
  logic [32:0]       dropped_sum;

  logic              host_pending;
  logic              host_read;
  logic              host_read_done;
  logic              host_word_high;
  logic [7:0]        host_addr;
  logic              sram_enable;
  logic [7:0]        sram_addr;
  logic [63:0]       sram_rdata;

  // ---------------------------------------------------------------------------
  // Timestamp
  // ---------------------------------------------------------------------------

  time_counter u_time (
    .clk   (clk),
    .rst_n (rst_n),
    .count (time_stamp)
  );

  // Records carry the time at which they were at the partition's port, so
  // a second counter runs RECORD_DELAY cycles behind the timestamp.
  time_counter #(
    .RESET_VALUE (-40'(RECORD_DELAY))
  ) u_record_time (
    .clk   (clk),
    .rst_n (rst_n),
    .count (record_time)
  );

  // Even timestamp cycles, known a cycle ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 1'b1;
    end else begin
      write_slot <= time_stamp[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Input flops
  // ---------------------------------------------------------------------------

  // Records have a free latency, so they end in flops here before the merge,
  // because the farthest relay is half the strip away
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= '0;
    end else begin
      input_valid <= record_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_lane <= record_lane;
    input_code <= record_code;
    input_info <= record_info;
  end

  // ---------------------------------------------------------------------------
  // Merge
  // ---------------------------------------------------------------------------

  // The lowest-numbered partition wins and the others count as dropped
  assign valid_count = 3'(input_valid[0]) + 3'(input_valid[1])
                     + 3'(input_valid[2]) + 3'(input_valid[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merged_valid <= 1'b0;
      merged_drops <= '0;
    end else begin
      merged_valid <= |input_valid;
      merged_drops <= (input_valid == 4'd0) ? 2'd0 : 2'(valid_count - 3'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid[0]) begin
      merged_record <= {record_time, 2'd0, input_lane[0], input_code[0], input_info[0]};
    end else if (input_valid[1]) begin
      merged_record <= {record_time, 2'd1, input_lane[1], input_code[1], input_info[1]};
    end else if (input_valid[2]) begin
      merged_record <= {record_time, 2'd2, input_lane[2], input_code[2], input_info[2]};
    end else if (input_valid[3]) begin
      merged_record <= {record_time, 2'd3, input_lane[3], input_code[3], input_info[3]};
    end
  end

  // ---------------------------------------------------------------------------
  // Write queue
  // ---------------------------------------------------------------------------

  // Records are written in even cycles of the timestamp and host reads use
  // odd ones. Two records can wait, and a third is dropped.
  assign queue_push   = merged_valid;
  assign queue_pop    = write_slot & (queue_count != 2'd0);
  assign queue_accept = queue_push & ((queue_count != 2'd2) | queue_pop);
  assign queue_drop   = queue_push & ~queue_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count       <= '0;
      queue_write_index <= 1'b0;
      queue_read_index  <= 1'b0;
    end else begin
      queue_count       <= queue_count + 2'(queue_accept) - 2'(queue_pop);
      queue_write_index <= queue_write_index ^ queue_accept;
      queue_read_index  <= queue_read_index ^ queue_pop;
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_queue
    logic [63:0] entry;

    clock_gate u_gate (
      .clk     (clk),
      .en      (queue_accept & (queue_write_index == 1'(index))),
      .test_en (scan_en),
      .gclk    (queue_clock[index])
    );

    always_ff @(posedge queue_clock[index]) begin
      entry <= merged_record;
    end

    assign queue_record[index] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      wrapped       <= 1'b0;
    end else if (queue_pop) begin
      write_pointer <= write_pointer + 8'd1;
      if (write_pointer == 8'd255) begin
        wrapped <= 1'b1;
      end
    end
  end

  assign log_pointer = {wrapped, write_pointer};

  // ---------------------------------------------------------------------------
  // Dropped records
  // ---------------------------------------------------------------------------

  // The count of one cycle is added in the next, to keep the adder short
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else begin
      drop_count <= 3'(merged_drops) + 3'(queue_drop);
    end
  end

  assign dropped_sum = {1'b0, log_dropped} + 33'(drop_count);

  always_ff @(posedge clk) begin
    if (!rst_n || dropped_clear) begin
      log_dropped <= '0;
    end else if (dropped_sum[32]) begin
      log_dropped <= '1;
    end else begin
      log_dropped <= dropped_sum[31:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Log SRAM
  // ---------------------------------------------------------------------------

  assign host_read   = host_pending & ~write_slot;
  assign sram_enable = queue_pop | host_read;
  assign sram_addr   = queue_pop ? write_pointer : host_addr;

  sram_1p_256x64 u_sram (
    .clk     (clk),
    .en      (sram_enable),
    .wr_en   (queue_pop),
    .addr    (sram_addr),
    .wr_data (queue_record[queue_read_index]),
    .rd_data (sram_rdata)
  );

  // ---------------------------------------------------------------------------
  // Host reads
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_pending   <= 1'b0;
      host_read_done <= 1'b0;
      host_ack       <= 1'b0;
    end else begin
      if (host_req) begin
        host_pending <= 1'b1;
      end else if (host_read) begin
        host_pending <= 1'b0;
      end
      host_read_done <= host_read;
      host_ack       <= host_read_done;
    end
  end

  always_ff @(posedge clk) begin
    if (host_req) begin
      host_addr      <= host_record;
      host_word_high <= host_high;
    end
  end

  always_ff @(posedge clk) begin
    if (host_read_done) begin
      host_rdata <= host_word_high ? sram_rdata[63:32] : sram_rdata[31:0];
    end
  end

endmodule
