// ===========================================================================
// align_search.sv : marker search, read credits and skew
// ===========================================================================

module align_search
  import treehopper_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             arm,
  input  logic [15:0]      rx_enable,
  input  logic [15:0]      align_timeout,
  input  logic [2:0]       error_clear,

  input  logic [15:0]      marker_seen,
  input  logic [15:0]      word_written,
  input  logic [3:0]       record_valid,
  input  logic [3:0][1:0]  record_lane,
  input  logic [3:0][3:0]  record_code,

  output logic             aln_arm,
  output logic [3:0]       aln_go,
  output logic [3:0]       aln_read,

  input  logic [2:0]       read_select,
  input  logic [3:0]       read_lane,
  output logic [8:0]       read_word
);

  // An aln_seen reaches the search 3 cycles after its SKP was at the pins,
  // and aln_arm reaches the lanes 1 cycle after the search arms. A SKP seen
  // in the first four armed cycles therefore reached its lane unarmed and
  // cancels the arm.
  localparam int CANCEL_CYCLES = 4;

  // The lanes must have had no SKP for 256 cycles when the arm reaches
  // them. The search sees 252 of them and the cancel window the other 4.
  // Every lane then takes the same SKP for skews up to 256 cycles (227.6
  // ns), because two lanes take different SKPs only when one lane's copy
  // came before the quiet cycles and the other's after them, at least 257
  // cycles apart. A SKP interval of 513 cycles at a skew of 256 leaves
  // exactly 256 free cycles between the latest lane's SKP and the earliest
  // lane's next, so one more quiet cycle would never arm there.
  localparam int QUIET_CYCLES = 256 - CANCEL_CYCLES;

  // Strobes of words stored under the previous marker still arrive for a few
  // cycles after aln_arm falls (the port flops both ways, and the partition
  // clears its marker a cycle after it sees the fall). The search keeps
  // aln_arm low for 8 cycles before it arms again.
  localparam int DRAIN_CYCLES = 8;

  // SKP interval counter value for "no SKP within 512 cycles"
  localparam logic [9:0] INTERVAL_CLEAR = 10'd513;

  localparam logic [8:0] SKEW_MAX = 9'd511;

  typedef enum logic [2:0] {
    IDLE,
    QUIET,
    ARMED,
    ALIGNED,
    FAILED
  } state_t;

  state_t            state;
  state_t            state_next;

  logic [15:0]       lane_enable;
  logic [15:0]       timeout;

  logic [15:0]       seen;
  logic [15:0]       written;
  logic [7:0]        quiet_count;
  logic              quiet;
  logic [2:0]        quiet_age;
  logic [2:0]        armed_age;
  logic              cancel;

  logic [15:0]       written_last;
  logic              read_last;
  logic [15:0]       cleared_last;
  logic [15:0][8:0]  credit_last;
  logic [15:0][8:0]  credit;
  logic [15:0]       step_up;
  logic [15:0]       step_down;
  logic [15:0]       credit_ge1;
  logic [15:0]       credit_ge2;
  logic [15:0]       credit_ge3;
  logic [15:0]       has_word;
  logic              all_ready;
  logic              go;
  logic              read;
  logic              keep_credits;

  logic [15:0][8:0]  skew;
  logic              aligned;
  logic              searching;
  logic [2:0]        align_error;
  logic [2:0]        word_select;
  logic [3:0]        word_lane;

  logic [15:0]       marked;
  logic              marked_any;
  logic [15:0]       elapsed;
  logic [8:0]        elapsed_skew;

  logic [15:0][9:0]  interval;
  logic [15:0]       interval_close;
  logic [15:0]       lane_overflow;
  logic [15:0]       overflow_taken;
  logic              overflow_seen;
  logic              overflow_error;
  logic              timeout_error;
  logic              interval_error;
  logic [2:0]        new_error;
  logic              fail;

  // Local copies of the static settings, to keep the long wires from
  // reg_core out of the credit paths
  always_ff @(posedge clk) begin
    lane_enable <= rx_enable;
    timeout     <= align_timeout;
  end

  assign seen    = marker_seen  & lane_enable;
  assign written = word_written & lane_enable;

  // ---------------------------------------------------------------------------
  // Error causes
  // ---------------------------------------------------------------------------

  for (genvar lane = 0; lane < 16; lane++) begin : g_overflow
    assign lane_overflow[lane] = record_valid[lane / 4]
                               & (record_code[lane / 4] == EV_OVERFLOW)
                               & (record_lane[lane / 4] == 2'(lane % 4));
  end

  // Records have a free latency, so an overflow record passes two flops
  // here before it stops the reads: one per lane beside the decode and one
  // for the whole search. The far port's record then stays out of the read
  // decision's cycle. Every step takes the record only while armed or
  // aligned, as the unregistered check did.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_taken <= '0;
      overflow_seen  <= 1'b0;
    end else begin
      overflow_taken <= lane_overflow & {16{((state == ARMED) | (state == ALIGNED)) & ~arm}};
      overflow_seen  <= ((state == ARMED) | (state == ALIGNED)) & ~arm & |(overflow_taken & lane_enable);
    end
  end

  assign overflow_error = ((state == ARMED) | (state == ALIGNED)) & overflow_seen;

  assign timeout_error = (state == ARMED) & marked_any & ~all_ready & (elapsed >= timeout);

  assign interval_error = ((state == QUIET) | (state == ARMED)) & |(seen & interval_close);

  assign new_error = {interval_error, timeout_error, overflow_error};
  assign fail      = |new_error;

  // ---------------------------------------------------------------------------
  // Search state
  // ---------------------------------------------------------------------------

  assign cancel = (state == ARMED) & (armed_age < 3'(CANCEL_CYCLES)) & |seen;

  // Every enabled lane has a stored word, counting the strobe of this cycle
  assign has_word  = credit_ge1 | written;
  assign all_ready = &(has_word | ~lane_enable) & |lane_enable;

  assign go   = (state == ARMED) & all_ready & ~fail & ~cancel & ~arm;
  assign read = go | ((state == ALIGNED) & all_ready & ~fail & ~arm);

  always_comb begin
    state_next = state;
    if (arm) begin
      state_next = QUIET;
    end else begin
      case (state)
        QUIET: begin
          if (fail) begin
            state_next = FAILED;
          end else if (quiet && quiet_age == 3'(DRAIN_CYCLES - 1)) begin
            state_next = ARMED;
          end
        end
        ARMED: begin
          if (fail) begin
            state_next = FAILED;
          end else if (cancel) begin
            state_next = QUIET;
          end else if (go) begin
            state_next = ALIGNED;
          end
        end
        ALIGNED: begin
          if (fail) begin
            state_next = FAILED;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state    <= IDLE;
      aln_arm  <= 1'b0;
      aln_go   <= '0;
      aln_read <= '0;
    end else begin
      state    <= state_next;
      aln_arm  <= (state_next == ARMED) | (state_next == ALIGNED);
      aln_go   <= {4{go}};
      aln_read <= {4{read}};
    end
  end

  // Cycles without a SKP on an enabled lane, counted in every state so that
  // a quiet link arms soon after the host's ARM
  always_ff @(posedge clk) begin
    if (!rst_n || |seen) begin
      quiet_count <= '0;
    end else if (quiet_count != 8'(QUIET_CYCLES - 1)) begin
      quiet_count <= quiet_count + 8'd1;
    end
  end

  assign quiet = (quiet_count == 8'(QUIET_CYCLES - 1)) & ~|seen;

  always_ff @(posedge clk) begin
    if (!rst_n || state != QUIET || arm) begin
      quiet_age <= '0;
    end else if (quiet_age != 3'(DRAIN_CYCLES - 1)) begin
      quiet_age <= quiet_age + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state != ARMED) begin
      armed_age <= '0;
    end else if (armed_age != 3'(CANCEL_CYCLES)) begin
      armed_age <= armed_age + 3'd1;
    end
  end

  assign aligned   = (state == ALIGNED);
  assign searching = (state == QUIET) | (state == ARMED);

  // ---------------------------------------------------------------------------
  // Read credits
  // ---------------------------------------------------------------------------

  // The read decision, late from the farthest partition's strobe, reaches
  // only aln_read and two flags a lane (credit of at least one, at least
  // two), whose next state is a choice on it. The full count runs a cycle
  // behind on registered strobes and reads, and gives the flags the third
  // threshold from flops alone.
  //
  // Credits clear on the registered state, not on state_next, to keep the
  // partitions' SKP flags out of the flags' cycle too. This is the same,
  // because the search stays quiet for 8 cycles without strobes before it
  // arms, and no credit is used after it leaves the armed or aligned state.
  assign keep_credits = (state == ARMED) | (state == ALIGNED);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_last <= '0;
      read_last    <= 1'b0;
      cleared_last <= '1;
    end else begin
      written_last <= written;
      read_last    <= read;
      cleared_last <= ~({16{keep_credits}} & lane_enable);
    end
  end

  for (genvar lane = 0; lane < 16; lane++) begin : g_credit
    assign step_up[lane]   = written_last[lane] & ~read_last;
    assign step_down[lane] = read_last & ~written_last[lane];

    always_comb begin
      if (cleared_last[lane]) begin
        credit[lane]     = '0;
        credit_ge3[lane] = 1'b0;
      end else if (step_up[lane]) begin
        credit[lane]     = credit_last[lane] + 9'd1;
        credit_ge3[lane] = (credit_last[lane] >= 9'd2);
      end else if (step_down[lane]) begin
        credit[lane]     = credit_last[lane] - 9'd1;
        credit_ge3[lane] = (credit_last[lane] >= 9'd4);
      end else begin
        credit[lane]     = credit_last[lane];
        credit_ge3[lane] = (credit_last[lane] >= 9'd3);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_last[lane] <= '0;
      end else begin
        credit_last[lane] <= credit[lane];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || !keep_credits || !lane_enable[lane]) begin
        credit_ge1[lane] <= 1'b0;
        credit_ge2[lane] <= 1'b0;
      end else if (read) begin
        credit_ge1[lane] <= credit_ge2[lane] | (credit_ge1[lane] & written[lane]);
        credit_ge2[lane] <= credit_ge3[lane] | (credit_ge2[lane] & written[lane]);
      end else begin
        credit_ge1[lane] <= credit_ge1[lane] | written[lane];
        credit_ge2[lane] <= credit_ge2[lane] | (credit_ge1[lane] & written[lane]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Markers and skew
  // ---------------------------------------------------------------------------

  // A lane's first strobe after the arm is its marker word. The marks and
  // the elapsed count clear while the search is quiet, which always lasts
  // more than a cycle before it arms, rather than on the late state_next.
  assign marked_any = |marked;

  always_ff @(posedge clk) begin
    if (!rst_n || state == QUIET || state == IDLE) begin
      marked <= '0;
    end else if (state == ARMED) begin
      marked <= marked | written;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state == QUIET || state == IDLE) begin
      elapsed <= '0;
    end else if ((marked_any || |written) && elapsed != 16'hFFFF) begin
      elapsed <= elapsed + 16'd1;
    end
  end

  assign elapsed_skew = (elapsed > 16'(SKEW_MAX)) ? SKEW_MAX : elapsed[8:0];

  for (genvar lane = 0; lane < 16; lane++) begin : g_skew
    always_ff @(posedge clk) begin
      if (!rst_n || arm) begin
        skew[lane] <= '0;
      end else if (state == ARMED && written[lane] && !marked[lane]) begin
        skew[lane] <= marked_any ? elapsed_skew : 9'd0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // SKP interval
  // ---------------------------------------------------------------------------

  // Counted in every state, so a SKP before the ARM counts as the first of
  // a pair
  for (genvar lane = 0; lane < 16; lane++) begin : g_interval
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        interval[lane] <= INTERVAL_CLEAR;
      end else if (seen[lane]) begin
        interval[lane] <= 10'd1;
      end else if (interval[lane] != INTERVAL_CLEAR) begin
        interval[lane] <= interval[lane] + 10'd1;
      end
    end

    assign interval_close[lane] = (interval[lane] != INTERVAL_CLEAR);
  end

  // ---------------------------------------------------------------------------
  // Error register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_error <= '0;
    end else begin
      align_error <= (align_error & ~error_clear) | (arm ? 3'd0 : new_error);
    end
  end

  // ---------------------------------------------------------------------------
  // Register read
  // ---------------------------------------------------------------------------

  // The search's share of a global read word, registered here from a select
  // registered here, so the read crosses the strip once each way in cycles
  // of its own. Bits 1, 2 and 4 of STATUS are ALIGNED, ALIGN_ERROR and
  // SEARCHING.
  always_ff @(posedge clk) begin
    word_select <= read_select;
    word_lane   <= read_lane;
  end

  always_ff @(posedge clk) begin
    case (word_select)
      3'b001:  read_word <= {4'd0, searching, 1'b0, |align_error, aligned, 1'b0};
      3'b010:  read_word <= {6'd0, align_error};
      3'b100:  read_word <= skew[word_lane];
      default: read_word <= '0;
    endcase
  end

endmodule
