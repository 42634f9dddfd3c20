// ============================================================================
// kvd_latent_ingress.sv    Latent stream into the ping-pong SRAMs
// ============================================================================

module kvd_latent_ingress
  import kvd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Latent stream
  input  logic [LATENT_BITS-1:0] s_lat_tdata,
  input  logic                   s_lat_tvalid,
  output logic                   s_lat_tready,
  input  logic                   s_lat_tlast,

  // MBIST
  input  logic                   mbist_drain,
  input  logic                   mbist_hold,
  input  logic                   mbist_running,
  input  logic                   weight_loading,

  // Sequencer
  input  logic [1:0]             buffer_release,
  output logic [1:0]             batch_loaded,
  output logic [1:0]             batch_layer_end,

  // Write stage
  output logic [1:0]             write_enable,
  output logic [7:0]             write_address,
  output logic [LATENT_BITS-1:0] write_data,

  // Status
  output logic                   held,
  output logic                   quiet,
  output logic                   framing_error
);

  // --------------------------------------------------------------------------
  // Boundary registers
  // --------------------------------------------------------------------------

  logic [LATENT_BITS-1:0] beat_data;
  logic                   beat_valid;
  logic                   beat_last;
  logic                   ready;
  logic                   ready_next;
  logic                   ready_last_cycle;
  logic                   accept;

  always_ff @(posedge clk) begin
    beat_data  <= s_lat_tdata;
    beat_valid <= s_lat_tvalid;
    beat_last  <= s_lat_tlast;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready            <= 1'b0;
      ready_last_cycle <= 1'b0;
    end else begin
      ready            <= ready_next;
      ready_last_cycle <= ready;
    end
  end

  assign s_lat_tready = ready;
  assign accept       = beat_valid & ready_last_cycle;

  // --------------------------------------------------------------------------
  // Fill counters
  // --------------------------------------------------------------------------

  logic       fill_buffer;
  logic [7:0] fill_count;
  logic [7:0] fill_count_next;
  logic [1:0] loaded;
  logic [1:0] layer_end_of;
  logic       layer_end;
  logic       layer_end_next;
  logic       completing;
  logic [1:0] completing_buffer;

  assign completing        = accept & (fill_count == 8'd255);
  assign completing_buffer = completing ? (fill_buffer ? 2'b10 : 2'b01) : 2'b00;
  assign fill_count_next   = fill_count + 8'(accept);
  assign layer_end_next    = completing ? beat_last : layer_end;

  // The sequencer may start a batch in the cycle after its 256th beat arrives.
  assign batch_loaded    = loaded | completing_buffer;
  assign batch_layer_end = (completing_buffer & {2{beat_last}}) | (~completing_buffer & layer_end_of);

  always_ff @(posedge clk) begin
    if (!rst_n || mbist_running) begin
      fill_buffer  <= 1'b0;
      fill_count   <= 8'd0;
      loaded       <= 2'b00;
      layer_end_of <= 2'b00;
      layer_end    <= 1'b1;
    end else begin
      fill_count <= fill_count_next;
      layer_end  <= layer_end_next;
      loaded     <= (loaded | completing_buffer) & ~buffer_release;
      if (completing) begin
        fill_buffer               <= ~fill_buffer;
        layer_end_of[fill_buffer] <= beat_last;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  logic [8:0] committed;
  logic       fill_free;
  logic       other_free;
  logic       room;
  logic       layer_boundary;

  // A beat may still arrive under the ready already given, so it is counted.
  // A buffer is free from the edge at which its last read issues, since its
  // refill then lands in the cycle after that read.
  assign committed  = {1'b0, fill_count} + 9'(accept) + 9'(ready);
  assign fill_free  = ~loaded[fill_buffer] | buffer_release[fill_buffer];
  assign other_free = ~loaded[~fill_buffer] | buffer_release[~fill_buffer];
  assign room       = (committed < 9'd256) ? fill_free : other_free;

  // Weight sets started minus layer ends accepted. A positive balance means a
  // set was loaded for a layer whose last batch has not arrived, so a drain
  // must wait for that batch too; a set that starts while the balance is
  // negative serves a layer that has already ended. Latents may run two
  // layers ahead.
  logic       weight_loading_last;
  logic       set_started;
  logic       layer_ended;
  logic [2:0] layer_balance;
  logic [2:0] balance_next;
  logic       weights_ahead;
  logic       boundary_in_transit;

  assign set_started   = weight_loading & ~weight_loading_last;
  assign layer_ended   = completing & beat_last;
  assign balance_next  = layer_balance + 3'(set_started) - 3'(layer_ended);
  assign weights_ahead = ~balance_next[2] & (balance_next != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || mbist_running) begin
      weight_loading_last <= 1'b0;
      layer_balance       <= 3'd0;
    end else begin
      weight_loading_last <= weight_loading;
      layer_balance       <= balance_next;
    end
  end

  // The drain closes the stream at a layer boundary, judged on the balance as
  // it stands after this cycle's set start and layer end. A beat may still
  // arrive under the ready already given; where it would complete a batch and,
  // carrying s_lat_tlast, end the layer at a boundary, the ready closes before
  // it, and opens again a cycle later if the beat did not end the layer.
  assign layer_boundary      = layer_end_next & (fill_count_next == 8'd0) & ~weights_ahead;
  assign boundary_in_transit = ready & (fill_count_next == 8'd255) & (balance_next[2] | ~balance_next[1]);

  assign ready_next = room & ~mbist_hold & ~(mbist_drain & (layer_boundary | boundary_in_transit));

  // --------------------------------------------------------------------------
  // Write stage
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 2'b00;
    end else begin
      write_enable <= {accept & fill_buffer, accept & ~fill_buffer};
    end
  end

  always_ff @(posedge clk) begin
    write_address <= fill_count;
    write_data    <= beat_data;
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  assign held          = (|loaded) | (fill_count != 8'd0) | accept;
  assign quiet         = ~ready & ~ready_last_cycle;
  assign framing_error = accept & beat_last & (fill_count != 8'd255);

endmodule
