// ============================================================================
// kvd_ring_node.sv    Register ring chain, configuration and status image
// ============================================================================

module kvd_ring_node (
  input  logic         ring_clk,
  input  logic         rst_n,

  // Ring
  input  logic         ring_shift,
  input  logic         ring_capture,
  input  logic         ring_update,
  input  logic         ring_in,
  output logic         ring_out,

  // Configuration
  output logic         mbist_enable,

  // The capture has taken MBIST results as done up to the last ring_clk edge
  output logic         results_shown,

  // Core status, synchronized here
  input  logic [1:0]   mbist_state,
  input  logic         idle,
  input  logic         weights_loaded,
  input  logic         framing_error,

  // Core MBIST results, held while the state is done
  input  logic [9:0]   mbist_fail,
  input  logic [119:0] mbist_result
);

  localparam int CHAIN_BITS = 136;

  localparam logic [1:0] STATE_DONE = 2'b10;

  // --------------------------------------------------------------------------
  // Status synchronizers
  // --------------------------------------------------------------------------

  logic [1:0] state_sync;
  logic       idle_sync;
  logic       loaded_sync;
  logic       framing_sync;

  kvd_sync u_state_sync_0 (
    .clk (ring_clk),
    .d   (mbist_state[0]),
    .q   (state_sync[0])
  );

  kvd_sync u_state_sync_1 (
    .clk (ring_clk),
    .d   (mbist_state[1]),
    .q   (state_sync[1])
  );

  kvd_sync u_idle_sync (
    .clk (ring_clk),
    .d   (idle),
    .q   (idle_sync)
  );

  kvd_sync u_loaded_sync (
    .clk (ring_clk),
    .d   (weights_loaded),
    .q   (loaded_sync)
  );

  kvd_sync u_framing_sync (
    .clk (ring_clk),
    .d   (framing_error),
    .q   (framing_sync)
  );

  // --------------------------------------------------------------------------
  // Capture image
  // --------------------------------------------------------------------------

  logic                  results_visible;
  logic [CHAIN_BITS-1:0] image;

  // Results are held data and are taken only while the synchronized state is
  // done. The core starts no run, which clears them, until this qualifier has
  // been seen low at a ring_clk edge.
  assign results_visible = state_sync == STATE_DONE;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      results_shown <= 1'b0;
    end else begin
      results_shown <= results_visible;
    end
  end

  assign image = {
    results_visible ? mbist_result : 120'd0,
    results_visible ? mbist_fail : 10'd0,
    framing_sync,
    loaded_sync,
    idle_sync,
    state_sync,
    mbist_enable
  };

  // --------------------------------------------------------------------------
  // Chain and configuration
  // --------------------------------------------------------------------------

  logic [CHAIN_BITS-1:0] chain;

  // Shift wins over capture, capture over update.
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      chain <= '0;
    end else if (ring_shift) begin
      chain <= {ring_in, chain[CHAIN_BITS-1:1]};
    end else if (ring_capture) begin
      chain <= image;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      mbist_enable <= 1'b0;
    end else if (ring_update && !ring_shift && !ring_capture) begin
      mbist_enable <= chain[0];
    end
  end

  assign ring_out = chain[0];

endmodule
