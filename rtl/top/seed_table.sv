// ===========================================================================
// seed_table.sv : logical lane seeds and lane seed loader
// ===========================================================================

module seed_table
  import treehopper_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             seed_rst_n,
  input  logic             scan_en,

  input  logic             seed_write,
  input  logic [3:0]       seed_index,
  input  logic [22:0]      seed_wdata,
  output logic [22:0]      seed_rdata,

  input  logic             reversed,
  input  logic             host_bus_idle,
  output logic             loader_busy,
  output logic             loader_active,
  output logic             loader_req,
  output logic [9:0]       loader_addr,
  output logic [3:0][31:0] loader_wdata,
  input  logic [3:0]       bus_done
);

  // Lane register words written by the loader
  localparam logic [5:0] LANE_WORD_SEED     = 6'd1;
  localparam logic [5:0] LANE_WORD_ALT_SEED = 6'd2;

  logic [15:0][22:0] seed;
  logic [15:0]       seed_clock;

  logic              pending;
  logic              reversed_loaded;
  logic [2:0]        step;
  logic              issue;
  logic [3:0]        acked;
  logic              step_done;

  // ---------------------------------------------------------------------------
  // Seeds
  // ---------------------------------------------------------------------------

  for (genvar lane = 0; lane < 16; lane++) begin : g_seed
    logic [22:0] value;

    clock_gate u_gate (
      .clk     (clk),
      .en      (~seed_rst_n | (seed_write & (seed_index == 4'(lane)))),
      .test_en (scan_en),
      .gclk    (seed_clock[lane])
    );

    always_ff @(posedge seed_clock[lane]) begin
      if (!seed_rst_n) begin
        value <= lfsr_window(default_seed(4'(lane)));
      end else begin
        value <= seed_wdata;
      end
    end

    assign seed[lane] = value;
  end

  assign seed_rdata = seed[seed_index];

  // ---------------------------------------------------------------------------
  // Loader
  // ---------------------------------------------------------------------------

  // It runs once after reset, after every seed write and after every change
  // of reversal. A request during a run starts another run after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending         <= 1'b1;
      reversed_loaded <= 1'b0;
    end else begin
      reversed_loaded <= reversed;
      if (seed_write || reversed != reversed_loaded) begin
        pending <= 1'b1;
      end else if (!loader_active && host_bus_idle) begin
        pending <= 1'b0;
      end
    end
  end

  // Each step writes one register of one lane in all four partitions
  assign step_done = &(acked | bus_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loader_active <= 1'b0;
      issue         <= 1'b0;
      step          <= '0;
      acked         <= '0;
    end else if (!loader_active) begin
      acked <= '0;
      step  <= '0;
      if (pending && host_bus_idle && !seed_write && reversed == reversed_loaded) begin
        loader_active <= 1'b1;
        issue         <= 1'b1;
      end
    end else begin
      issue <= 1'b0;
      if (issue) begin
        acked <= '0;
      end else if (step_done) begin
        acked <= '0;
        step  <= step + 3'd1;
        if (step == 3'd7) begin
          loader_active <= 1'b0;
        end else begin
          issue <= 1'b1;
        end
      end else begin
        acked <= acked | bus_done;
      end
    end
  end

  assign loader_busy = pending | loader_active;
  assign loader_req  = issue;

  // Step bits 2:1 are the lane, bit 0 picks SEED or ALT_SEED
  assign loader_addr = {step[2:1], 2'b00, step[0] ? LANE_WORD_ALT_SEED : LANE_WORD_SEED};

  // The lane takes the seed of the logical lane that it carries, and its
  // ALT_SEED that of the mirror lane.
  for (genvar quad = 0; quad < 4; quad++) begin : g_data
    logic [3:0] physical_lane;
    logic [3:0] source_lane;

    assign physical_lane      = {2'(quad), step[2:1]};
    assign source_lane        = physical_lane ^ {4{reversed ^ step[0]}};
    assign loader_wdata[quad] = {9'd0, seed[source_lane]};
  end

endmodule
