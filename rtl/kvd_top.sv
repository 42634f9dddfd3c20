// ============================================================================
// kvd_top.sv    Agrigento-KVD engine top level
// ============================================================================

module kvd_top
  import kvd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Latent stream
  input  logic [LATENT_BITS-1:0] s_lat_tdata,
  input  logic                   s_lat_tvalid,
  output logic                   s_lat_tready,
  input  logic                   s_lat_tlast,

  // Weight stream
  input  logic [WEIGHT_BITS-1:0] s_wgt_tdata,
  input  logic                   s_wgt_tvalid,
  output logic                   s_wgt_tready,
  input  logic                   s_wgt_tlast,

  // Result stream
  output logic [OUTPUT_BITS-1:0] m_out_tdata,
  output logic                   m_out_tvalid,
  input  logic                   m_out_tready,
  output logic                   m_out_tlast,

  // Register ring
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ring_shift,
  input  logic                   ring_capture,
  input  logic                   ring_update,
  input  logic                   ring_in,
  output logic                   ring_out,

  // Test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [16:0]            scan_in,
  output logic [16:0]            scan_out
);

  // --------------------------------------------------------------------------
  // Resets and configuration crossing
  // --------------------------------------------------------------------------

  logic core_reset_n;
  logic ring_reset_n;
  logic ring_mbist_enable;
  logic mbist_enable;

  kvd_sync u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_n)
  );

  kvd_sync u_ring_reset_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_reset_n)
  );

  kvd_sync u_mbist_enable_sync (
    .clk (clk),
    .d   (ring_mbist_enable),
    .q   (mbist_enable)
  );

  logic ring_results_shown;
  logic results_shown;

  kvd_sync u_results_shown_sync (
    .clk (clk),
    .d   (ring_results_shown),
    .q   (results_shown)
  );

  // --------------------------------------------------------------------------
  // Ingress
  // --------------------------------------------------------------------------

  logic [1:0]                   mbist_state;
  logic                         mbist_select;
  logic                         mbist_drain;
  logic                         mbist_hold;
  logic                         mbist_running;

  logic [1:0]                   buffer_release;
  logic [1:0]                   batch_loaded;
  logic [1:0]                   batch_layer_end;
  logic [1:0]                   latent_write_enable;
  logic [7:0]                   latent_write_address;
  logic [LATENT_BITS-1:0]       latent_write_data;
  logic                         latent_held;
  logic                         latent_quiet;
  logic                         latent_framing_error;

  logic                         weights_release;
  logic                         weights_full;
  logic [TILES-1:0]             weight_write_enable;
  logic [1:0][7:0]              weight_write_address;
  logic [1:0][WEIGHT_BITS-1:0]  weight_write_data;
  logic                         weight_loading;
  logic                         weights_empty;
  logic                         weight_quiet;
  logic                         weight_framing_error;

  kvd_latent_ingress u_latent_ingress (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .s_lat_tdata     (s_lat_tdata),
    .s_lat_tvalid    (s_lat_tvalid),
    .s_lat_tready    (s_lat_tready),
    .s_lat_tlast     (s_lat_tlast),
    .mbist_drain     (mbist_drain),
    .mbist_hold      (mbist_hold),
    .mbist_running   (mbist_running),
    .weight_loading  (weight_loading),
    .buffer_release  (buffer_release),
    .batch_loaded    (batch_loaded),
    .batch_layer_end (batch_layer_end),
    .write_enable    (latent_write_enable),
    .write_address   (latent_write_address),
    .write_data      (latent_write_data),
    .held            (latent_held),
    .quiet           (latent_quiet),
    .framing_error   (latent_framing_error)
  );

  kvd_weight_ingress u_weight_ingress (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .s_wgt_tdata     (s_wgt_tdata),
    .s_wgt_tvalid    (s_wgt_tvalid),
    .s_wgt_tready    (s_wgt_tready),
    .s_wgt_tlast     (s_wgt_tlast),
    .mbist_drain     (mbist_drain),
    .mbist_hold      (mbist_hold),
    .mbist_running   (mbist_running),
    .latent_held     (latent_held),
    .weights_release (weights_release),
    .weights_full    (weights_full),
    .write_enable    (weight_write_enable),
    .write_address   (weight_write_address),
    .write_data      (weight_write_data),
    .loading         (weight_loading),
    .empty           (weights_empty),
    .quiet           (weight_quiet),
    .framing_error   (weight_framing_error)
  );

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic                         results_pending;
  logic                         last_segment_start;
  logic                         batch_end;
  logic                         batch_active;
  logic                         latent_read;
  logic                         latent_buffer;
  logic [7:0]                   latent_address;
  logic [2:0]                   latent_token;
  logic                         latent_first;
  logic                         latent_last;
  logic [1:0]                   weight_read;
  logic [1:0][7:0]              weight_address;

  kvd_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .mbist_running      (mbist_running),
    .batch_loaded       (batch_loaded),
    .batch_layer_end    (batch_layer_end),
    .buffer_release     (buffer_release),
    .weights_full       (weights_full),
    .weights_release    (weights_release),
    .results_pending    (results_pending),
    .last_segment_start (last_segment_start),
    .batch_end          (batch_end),
    .batch_active       (batch_active),
    .latent_read        (latent_read),
    .latent_buffer      (latent_buffer),
    .latent_address     (latent_address),
    .latent_token       (latent_token),
    .latent_first       (latent_first),
    .latent_last        (latent_last),
    .weight_read        (weight_read),
    .weight_address     (weight_address)
  );

  // --------------------------------------------------------------------------
  // MBIST controller
  // --------------------------------------------------------------------------

  logic                         collector_busy;
  logic                         engine_busy;
  logic [2:0]                   command_access;
  logic [2:0]                   command_write;
  logic [2:0]                   command_invert;
  logic [2:0]                   command_checkerboard;
  logic [2:0]                   command_clear;
  logic [2:0][7:0]              command_address;

  assign engine_busy = batch_active | results_pending | collector_busy;

  kvd_mbist_controller u_mbist_controller (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .mbist_enable         (mbist_enable),
    .latent_quiet         (latent_quiet),
    .weight_quiet         (weight_quiet),
    .latent_held          (latent_held),
    .weights_empty        (weights_empty),
    .engine_busy          (engine_busy),
    .results_shown        (results_shown),
    .mbist_state          (mbist_state),
    .mbist_select         (mbist_select),
    .mbist_drain          (mbist_drain),
    .mbist_hold           (mbist_hold),
    .mbist_running        (mbist_running),
    .command_access       (command_access),
    .command_write        (command_write),
    .command_invert       (command_invert),
    .command_checkerboard (command_checkerboard),
    .command_clear        (command_clear),
    .command_address      (command_address)
  );

  // --------------------------------------------------------------------------
  // Latent SRAMs
  // --------------------------------------------------------------------------

  logic [1:0]                   latent_macro_read;
  logic [1:0][7:0]              latent_macro_address;
  logic [1:0][1:0]              latent_macro_pattern;
  logic [1:0][LATENT_BITS-1:0]  latent_read_data;
  logic [1:0]                   latent_fail;
  logic [1:0][7:0]              latent_fail_address;
  logic [1:0][3:0]              latent_fail_element;

  kvd_sram_256x128 u_lat_sram_0 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .mbist_select       (mbist_select),
    .read_enable        (latent_read & ~latent_buffer),
    .read_address       (latent_address),
    .write_enable       (latent_write_enable[0]),
    .write_address      (latent_write_address),
    .write_data         (latent_write_data),
    .mbist_access       (command_access[0]),
    .mbist_write        (command_write[0]),
    .mbist_address      (command_address[0]),
    .mbist_invert       (command_invert[0]),
    .mbist_checkerboard (command_checkerboard[0]),
    .read_data          (latent_read_data[0]),
    .macro_read         (latent_macro_read[0]),
    .macro_address      (latent_macro_address[0]),
    .macro_pattern      (latent_macro_pattern[0])
  );

  kvd_mbist_comparator #(
    .WIDTH (LATENT_BITS)
  ) u_lat_mbist_cmp_0 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .mbist_select  (mbist_select),
    .clear         (command_clear[0]),
    .macro_read    (latent_macro_read[0]),
    .macro_address (latent_macro_address[0]),
    .macro_pattern (latent_macro_pattern[0]),
    .read_data     (latent_read_data[0]),
    .fail          (latent_fail[0]),
    .fail_address  (latent_fail_address[0]),
    .fail_element  (latent_fail_element[0])
  );

  kvd_sram_256x128 u_lat_sram_1 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .mbist_select       (mbist_select),
    .read_enable        (latent_read & latent_buffer),
    .read_address       (latent_address),
    .write_enable       (latent_write_enable[1]),
    .write_address      (latent_write_address),
    .write_data         (latent_write_data),
    .mbist_access       (command_access[0]),
    .mbist_write        (command_write[0]),
    .mbist_address      (command_address[0]),
    .mbist_invert       (command_invert[0]),
    .mbist_checkerboard (command_checkerboard[0]),
    .read_data          (latent_read_data[1]),
    .macro_read         (latent_macro_read[1]),
    .macro_address      (latent_macro_address[1]),
    .macro_pattern      (latent_macro_pattern[1])
  );

  kvd_mbist_comparator #(
    .WIDTH (LATENT_BITS)
  ) u_lat_mbist_cmp_1 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .mbist_select  (mbist_select),
    .clear         (command_clear[0]),
    .macro_read    (latent_macro_read[1]),
    .macro_address (latent_macro_address[1]),
    .macro_pattern (latent_macro_pattern[1]),
    .read_data     (latent_read_data[1]),
    .fail          (latent_fail[1]),
    .fail_address  (latent_fail_address[1]),
    .fail_element  (latent_fail_element[1])
  );

  // --------------------------------------------------------------------------
  // Weight SRAMs
  // --------------------------------------------------------------------------

  // Weight SRAMs 0, 1, 4 and 5 sit in the south half, 2, 3, 6 and 7 in the north half.

  logic [TILES-1:0]                  weight_macro_read;
  logic [TILES-1:0][7:0]             weight_macro_address;
  logic [TILES-1:0][1:0]             weight_macro_pattern;
  logic [TILES-1:0][WEIGHT_BITS-1:0] weight_read_data;
  logic [TILES-1:0]                  weight_fail;
  logic [TILES-1:0][7:0]             weight_fail_address;
  logic [TILES-1:0][3:0]             weight_fail_element;

  kvd_sram_256x64 u_wgt_sram_0 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .mbist_select       (mbist_select),
    .read_enable        (weight_read[0]),
    .read_address       (weight_address[0]),
    .write_enable       (weight_write_enable[0]),
    .write_address      (weight_write_address[0]),
    .write_data         (weight_write_data[0]),
    .mbist_access       (command_access[1]),
    .mbist_write        (command_write[1]),
    .mbist_address      (command_address[1]),
    .mbist_invert       (command_invert[1]),
    .mbist_checkerboard (command_checkerboard[1]),
    .read_data          (weight_read_data[0]),
    .macro_read         (weight_macro_read[0]),
    .macro_address      (weight_macro_address[0]),
    .macro_pattern      (weight_macro_pattern[0])
  );

  kvd_mbist_comparator #(
    .WIDTH (WEIGHT_BITS)
  ) u_wgt_mbist_cmp_0 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .mbist_select  (mbist_select),
    .clear         (command_clear[1]),
    .macro_read    (weight_macro_read[0]),
    .macro_address (weight_macro_address[0]),
    .macro_pattern (weight_macro_pattern[0]),
    .read_data     (weight_read_data[0]),
    .fail          (weight_fail[0]),
    .fail_address  (weight_fail_address[0]),
    .fail_element  (weight_fail_element[0])
  );

  kvd_sram_256x64 u_wgt_sram_1 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .mbist_select       (mbist_select),
    .read_enable        (weight_read[0]),
    .read_address       (weight_address[0]),
    .write_enable       (weight_write_enable[1]),
    .write_address      (weight_write_address[0]),
    .write_data         (weight_write_data[0]),
    .mbist_access       (command_access[1]),
    .mbist_write        (command_write[1]),
    .mbist_address      (command_address[1]),
    .mbist_invert       (command_invert[1]),
    .mbist_checkerboard (command_checkerboard[1]),
    .read_data          (weight_read_data[1]),
    .macro_read         (weight_macro_read[1]),
    .macro_address      (weight_macro_address[1]),
    .macro_pattern      (weight_macro_pattern[1])
  );

  kvd_mbist_comparator #(
    .WIDTH (WEIGHT_BITS)
  ) u_wgt_mbist_cmp_1 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .mbist_select  (mbist_select),
    .clear         (command_clear[1]),
    .macro_read    (weight_macro_read[1]),
    .macro_address (weight_macro_address[1]),
    .macro_pattern (weight_macro_pattern[1]),
    .read_data     (weight_read_data[1]),
    .fail          (weight_fail[1]),
    .fail_address  (weight_fail_address[1]),
    .fail_element  (weight_fail_element[1])
  );

  kvd_sram_256x64 u_wgt_sram_2 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .mbist_select       (mbist_select),
    .read_enable        (weight_read[1]),
    .read_address       (weight_address[1]),
    .write_enable       (weight_write_enable[2]),
    .write_address      (weight_write_address[1]),
    .write_data         (weight_write_data[1]),
    .mbist_access       (command_access[2]),
    .mbist_write        (command_write[2]),
    .mbist_address      (command_address[2]),
    .mbist_invert       (command_invert[2]),
    .mbist_checkerboard (command_checkerboard[2]),
    .read_data          (weight_read_data[2]),
    .macro_read         (weight_macro_read[2]),
    .macro_address      (weight_macro_address[2]),
    .macro_pattern      (weight_macro_pattern[2])
  );

  kvd_mbist_comparator #(
    .WIDTH (WEIGHT_BITS)
  ) u_wgt_mbist_cmp_2 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .mbist_select  (mbist_select),
    .clear         (command_clear[2]),
    .macro_read    (weight_macro_read[2]),
    .macro_address (weight_macro_address[2]),
    .macro_pattern (weight_macro_pattern[2]),
    .read_data     (weight_read_data[2]),
    .fail          (weight_fail[2]),
    .fail_address  (weight_fail_address[2]),
    .fail_element  (weight_fail_element[2])
  );

  kvd_sram_256x64 u_wgt_sram_3 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .mbist_select       (mbist_select),
    .read_enable        (weight_read[1]),
    .read_address       (weight_address[1]),
    .write_enable       (weight_write_enable[3]),
    .write_address      (weight_write_address[1]),
    .write_data         (weight_write_data[1]),
    .mbist_access       (command_access[2]),
    .mbist_write        (command_write[2]),
    .mbist_address      (command_address[2]),
    .mbist_invert       (command_invert[2]),
    .mbist_checkerboard (command_checkerboard[2]),
    .read_data          (weight_read_data[3]),
    .macro_read         (weight_macro_read[3]),
    .macro_address      (weight_macro_address[3]),
    .macro_pattern      (weight_macro_pattern[3])
  );

  kvd_mbist_comparator #(
    .WIDTH (WEIGHT_BITS)
  ) u_wgt_mbist_cmp_3 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .mbist_select  (mbist_select),
    .clear         (command_clear[2]),
    .macro_read    (weight_macro_read[3]),
    .macro_address (weight_macro_address[3]),
    .macro_pattern (weight_macro_pattern[3]),
    .read_data     (weight_read_data[3]),
    .fail          (weight_fail[3]),
    .fail_address  (weight_fail_address[3]),
    .fail_element  (weight_fail_element[3])
  );

  kvd_sram_256x64 u_wgt_sram_4 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .mbist_select       (mbist_select),
    .read_enable        (weight_read[0]),
    .read_address       (weight_address[0]),
    .write_enable       (weight_write_enable[4]),
    .write_address      (weight_write_address[0]),
    .write_data         (weight_write_data[0]),
    .mbist_access       (command_access[1]),
    .mbist_write        (command_write[1]),
    .mbist_address      (command_address[1]),
    .mbist_invert       (command_invert[1]),
    .mbist_checkerboard (command_checkerboard[1]),
    .read_data          (weight_read_data[4]),
    .macro_read         (weight_macro_read[4]),
    .macro_address      (weight_macro_address[4]),
    .macro_pattern      (weight_macro_pattern[4])
  );

  kvd_mbist_comparator #(
    .WIDTH (WEIGHT_BITS)
  ) u_wgt_mbist_cmp_4 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .mbist_select  (mbist_select),
    .clear         (command_clear[1]),
    .macro_read    (weight_macro_read[4]),
    .macro_address (weight_macro_address[4]),
    .macro_pattern (weight_macro_pattern[4]),
    .read_data     (weight_read_data[4]),
    .fail          (weight_fail[4]),
    .fail_address  (weight_fail_address[4]),
    .fail_element  (weight_fail_element[4])
  );

  kvd_sram_256x64 u_wgt_sram_5 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .mbist_select       (mbist_select),
    .read_enable        (weight_read[0]),
    .read_address       (weight_address[0]),
    .write_enable       (weight_write_enable[5]),
    .write_address      (weight_write_address[0]),
    .write_data         (weight_write_data[0]),
    .mbist_access       (command_access[1]),
    .mbist_write        (command_write[1]),
    .mbist_address      (command_address[1]),
    .mbist_invert       (command_invert[1]),
    .mbist_checkerboard (command_checkerboard[1]),
    .read_data          (weight_read_data[5]),
    .macro_read         (weight_macro_read[5]),
    .macro_address      (weight_macro_address[5]),
    .macro_pattern      (weight_macro_pattern[5])
  );

  kvd_mbist_comparator #(
    .WIDTH (WEIGHT_BITS)
  ) u_wgt_mbist_cmp_5 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .mbist_select  (mbist_select),
    .clear         (command_clear[1]),
    .macro_read    (weight_macro_read[5]),
    .macro_address (weight_macro_address[5]),
    .macro_pattern (weight_macro_pattern[5]),
    .read_data     (weight_read_data[5]),
    .fail          (weight_fail[5]),
    .fail_address  (weight_fail_address[5]),
    .fail_element  (weight_fail_element[5])
  );

  kvd_sram_256x64 u_wgt_sram_6 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .mbist_select       (mbist_select),
    .read_enable        (weight_read[1]),
    .read_address       (weight_address[1]),
    .write_enable       (weight_write_enable[6]),
    .write_address      (weight_write_address[1]),
    .write_data         (weight_write_data[1]),
    .mbist_access       (command_access[2]),
    .mbist_write        (command_write[2]),
    .mbist_address      (command_address[2]),
    .mbist_invert       (command_invert[2]),
    .mbist_checkerboard (command_checkerboard[2]),
    .read_data          (weight_read_data[6]),
    .macro_read         (weight_macro_read[6]),
    .macro_address      (weight_macro_address[6]),
    .macro_pattern      (weight_macro_pattern[6])
  );

  kvd_mbist_comparator #(
    .WIDTH (WEIGHT_BITS)
  ) u_wgt_mbist_cmp_6 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .mbist_select  (mbist_select),
    .clear         (command_clear[2]),
    .macro_read    (weight_macro_read[6]),
    .macro_address (weight_macro_address[6]),
    .macro_pattern (weight_macro_pattern[6]),
    .read_data     (weight_read_data[6]),
    .fail          (weight_fail[6]),
    .fail_address  (weight_fail_address[6]),
    .fail_element  (weight_fail_element[6])
  );

  kvd_sram_256x64 u_wgt_sram_7 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .mbist_select       (mbist_select),
    .read_enable        (weight_read[1]),
    .read_address       (weight_address[1]),
    .write_enable       (weight_write_enable[7]),
    .write_address      (weight_write_address[1]),
    .write_data         (weight_write_data[1]),
    .mbist_access       (command_access[2]),
    .mbist_write        (command_write[2]),
    .mbist_address      (command_address[2]),
    .mbist_invert       (command_invert[2]),
    .mbist_checkerboard (command_checkerboard[2]),
    .read_data          (weight_read_data[7]),
    .macro_read         (weight_macro_read[7]),
    .macro_address      (weight_macro_address[7]),
    .macro_pattern      (weight_macro_pattern[7])
  );

  kvd_mbist_comparator #(
    .WIDTH (WEIGHT_BITS)
  ) u_wgt_mbist_cmp_7 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .mbist_select  (mbist_select),
    .clear         (command_clear[2]),
    .macro_read    (weight_macro_read[7]),
    .macro_address (weight_macro_address[7]),
    .macro_pattern (weight_macro_pattern[7]),
    .read_data     (weight_read_data[7]),
    .fail          (weight_fail[7]),
    .fail_address  (weight_fail_address[7]),
    .fail_element  (weight_fail_element[7])
  );

  // --------------------------------------------------------------------------
  // Broadcast and weight paths
  // --------------------------------------------------------------------------

  logic [TILES-1:0]                       tile_lat_valid;
  logic [TILES-1:0][LATENT_BITS-1:0]      tile_lat_data;
  logic [TILES-1:0][2:0]                  tile_lat_token;
  logic [TILES-1:0]                       tile_lat_first;
  logic [TILES-1:0]                       tile_lat_last;
  logic [TILES-1:0]                       tile_wgt_valid;
  logic [TILES-1:0][TILE_WEIGHT_BITS-1:0] tile_wgt_data;

  kvd_broadcast u_broadcast (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .command_read   (latent_read),
    .command_buffer (latent_buffer),
    .command_token  (latent_token),
    .command_first  (latent_first),
    .command_last   (latent_last),
    .read_data_0    (latent_read_data[0]),
    .read_data_1    (latent_read_data[1]),
    .lat_valid      (tile_lat_valid),
    .lat_data       (tile_lat_data),
    .lat_token      (tile_lat_token),
    .lat_first      (tile_lat_first),
    .lat_last       (tile_lat_last)
  );

  kvd_weight_path u_wgt_path_0 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .command_read (weight_read[0]),
    .read_data    (weight_read_data[0]),
    .wgt_valid    (tile_wgt_valid[0]),
    .wgt_data     (tile_wgt_data[0])
  );

  kvd_weight_path u_wgt_path_1 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .command_read (weight_read[0]),
    .read_data    (weight_read_data[1]),
    .wgt_valid    (tile_wgt_valid[1]),
    .wgt_data     (tile_wgt_data[1])
  );

  kvd_weight_path u_wgt_path_2 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .command_read (weight_read[1]),
    .read_data    (weight_read_data[2]),
    .wgt_valid    (tile_wgt_valid[2]),
    .wgt_data     (tile_wgt_data[2])
  );

  kvd_weight_path u_wgt_path_3 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .command_read (weight_read[1]),
    .read_data    (weight_read_data[3]),
    .wgt_valid    (tile_wgt_valid[3]),
    .wgt_data     (tile_wgt_data[3])
  );

  kvd_weight_path u_wgt_path_4 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .command_read (weight_read[0]),
    .read_data    (weight_read_data[4]),
    .wgt_valid    (tile_wgt_valid[4]),
    .wgt_data     (tile_wgt_data[4])
  );

  kvd_weight_path u_wgt_path_5 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .command_read (weight_read[0]),
    .read_data    (weight_read_data[5]),
    .wgt_valid    (tile_wgt_valid[5]),
    .wgt_data     (tile_wgt_data[5])
  );

  kvd_weight_path u_wgt_path_6 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .command_read (weight_read[1]),
    .read_data    (weight_read_data[6]),
    .wgt_valid    (tile_wgt_valid[6]),
    .wgt_data     (tile_wgt_data[6])
  );

  kvd_weight_path u_wgt_path_7 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .command_read (weight_read[1]),
    .read_data    (weight_read_data[7]),
    .wgt_valid    (tile_wgt_valid[7]),
    .wgt_data     (tile_wgt_data[7])
  );

  // --------------------------------------------------------------------------
  // Tiles
  // --------------------------------------------------------------------------

  logic [TILES-1:0][2:0]             tile_res_token;
  logic [TILES-1:0][RESULT_BITS-1:0] tile_res_data;

  kvd_tile u_tile_0 (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[1:0]),
    .scan_out  (scan_out[1:0]),
    .lat_valid (tile_lat_valid[0]),
    .lat_data  (tile_lat_data[0]),
    .lat_token (tile_lat_token[0]),
    .lat_first (tile_lat_first[0]),
    .lat_last  (tile_lat_last[0]),
    .wgt_valid (tile_wgt_valid[0]),
    .wgt_data  (tile_wgt_data[0]),
    .res_token (tile_res_token[0]),
    .res_data  (tile_res_data[0])
  );

  kvd_tile u_tile_1 (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[3:2]),
    .scan_out  (scan_out[3:2]),
    .lat_valid (tile_lat_valid[1]),
    .lat_data  (tile_lat_data[1]),
    .lat_token (tile_lat_token[1]),
    .lat_first (tile_lat_first[1]),
    .lat_last  (tile_lat_last[1]),
    .wgt_valid (tile_wgt_valid[1]),
    .wgt_data  (tile_wgt_data[1]),
    .res_token (tile_res_token[1]),
    .res_data  (tile_res_data[1])
  );

  kvd_tile u_tile_2 (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[5:4]),
    .scan_out  (scan_out[5:4]),
    .lat_valid (tile_lat_valid[2]),
    .lat_data  (tile_lat_data[2]),
    .lat_token (tile_lat_token[2]),
    .lat_first (tile_lat_first[2]),
    .lat_last  (tile_lat_last[2]),
    .wgt_valid (tile_wgt_valid[2]),
    .wgt_data  (tile_wgt_data[2]),
    .res_token (tile_res_token[2]),
    .res_data  (tile_res_data[2])
  );

  kvd_tile u_tile_3 (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[7:6]),
    .scan_out  (scan_out[7:6]),
    .lat_valid (tile_lat_valid[3]),
    .lat_data  (tile_lat_data[3]),
    .lat_token (tile_lat_token[3]),
    .lat_first (tile_lat_first[3]),
    .lat_last  (tile_lat_last[3]),
    .wgt_valid (tile_wgt_valid[3]),
    .wgt_data  (tile_wgt_data[3]),
    .res_token (tile_res_token[3]),
    .res_data  (tile_res_data[3])
  );

  kvd_tile u_tile_4 (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[9:8]),
    .scan_out  (scan_out[9:8]),
    .lat_valid (tile_lat_valid[4]),
    .lat_data  (tile_lat_data[4]),
    .lat_token (tile_lat_token[4]),
    .lat_first (tile_lat_first[4]),
    .lat_last  (tile_lat_last[4]),
    .wgt_valid (tile_wgt_valid[4]),
    .wgt_data  (tile_wgt_data[4]),
    .res_token (tile_res_token[4]),
    .res_data  (tile_res_data[4])
  );

  kvd_tile u_tile_5 (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[11:10]),
    .scan_out  (scan_out[11:10]),
    .lat_valid (tile_lat_valid[5]),
    .lat_data  (tile_lat_data[5]),
    .lat_token (tile_lat_token[5]),
    .lat_first (tile_lat_first[5]),
    .lat_last  (tile_lat_last[5]),
    .wgt_valid (tile_wgt_valid[5]),
    .wgt_data  (tile_wgt_data[5]),
    .res_token (tile_res_token[5]),
    .res_data  (tile_res_data[5])
  );

  kvd_tile u_tile_6 (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[13:12]),
    .scan_out  (scan_out[13:12]),
    .lat_valid (tile_lat_valid[6]),
    .lat_data  (tile_lat_data[6]),
    .lat_token (tile_lat_token[6]),
    .lat_first (tile_lat_first[6]),
    .lat_last  (tile_lat_last[6]),
    .wgt_valid (tile_wgt_valid[6]),
    .wgt_data  (tile_wgt_data[6]),
    .res_token (tile_res_token[6]),
    .res_data  (tile_res_data[6])
  );

  kvd_tile u_tile_7 (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[15:14]),
    .scan_out  (scan_out[15:14]),
    .lat_valid (tile_lat_valid[7]),
    .lat_data  (tile_lat_data[7]),
    .lat_token (tile_lat_token[7]),
    .lat_first (tile_lat_first[7]),
    .lat_last  (tile_lat_last[7]),
    .wgt_valid (tile_wgt_valid[7]),
    .wgt_data  (tile_wgt_data[7]),
    .res_token (tile_res_token[7]),
    .res_data  (tile_res_data[7])
  );

  // Chain 16 holds the ring_clk flip-flops, which the flow stitches.
  assign scan_out[16] = scan_in[16];

  // --------------------------------------------------------------------------
  // Collector
  // --------------------------------------------------------------------------

  kvd_collector u_collector (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .last_segment_start (last_segment_start),
    .batch_end          (batch_end),
    .results_pending    (results_pending),
    .busy               (collector_busy),
    .res_token          (tile_res_token),
    .res_data           (tile_res_data),
    .m_out_tdata        (m_out_tdata),
    .m_out_tvalid       (m_out_tvalid),
    .m_out_tlast        (m_out_tlast),
    .m_out_tready       (m_out_tready)
  );

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  logic         idle;
  logic         framing_error;
  logic [9:0]   mbist_fail;
  logic [119:0] mbist_result;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      idle          <= 1'b1;
      framing_error <= 1'b0;
    end else begin
      idle          <= ~latent_held & ~weight_loading & ~batch_active & ~results_pending & ~collector_busy;
      framing_error <= framing_error | latent_framing_error | weight_framing_error;
    end
  end

  // Macro 0 and 1 are the latent SRAMs, 2 to 9 the weight SRAMs.
  assign mbist_fail = {weight_fail, latent_fail};

  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      mbist_result[12 * macro +: 12] = {latent_fail_element[macro], latent_fail_address[macro]};
    end
    for (int macro = 0; macro < TILES; macro++) begin
      mbist_result[12 * (macro + 2) +: 12] = {weight_fail_element[macro], weight_fail_address[macro]};
    end
  end

  // --------------------------------------------------------------------------
  // Ring node
  // --------------------------------------------------------------------------

  kvd_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .rst_n          (ring_reset_n),
    .ring_shift     (ring_shift),
    .ring_capture   (ring_capture),
    .ring_update    (ring_update),
    .ring_in        (ring_in),
    .ring_out       (ring_out),
    .mbist_enable   (ring_mbist_enable),
    .results_shown  (ring_results_shown),
    .mbist_state    (mbist_state),
    .idle           (idle),
    .weights_loaded (weights_full),
    .framing_error  (framing_error),
    .mbist_fail     (mbist_fail),
    .mbist_result   (mbist_result)
  );

  // --------------------------------------------------------------------------
  // Five-cycle relation at the tile inputs
  // --------------------------------------------------------------------------

  // A segment at a tile input was read from its SRAM five edges before the
  // input register takes it, and every read arrives unless a reset falls between.
  // The checks start at the first reset, because a start from random
  // register values means nothing before it. The flag feeds no logic.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!core_reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar tile = 0; tile < TILES; tile++) begin : g_five_cycle
    assert property (@(posedge clk) disable iff (!core_reset_n || !reset_seen)
      !tile_lat_valid[tile]
        || ($past(|latent_macro_read & ~mbist_select, 5)
          && tile_lat_data[tile] == ($past(latent_macro_read[1], 5) ? $past(latent_read_data[1], 4) : $past(latent_read_data[0], 4))));

    assert property (@(posedge clk) disable iff (!core_reset_n || !reset_seen)
      tile_lat_valid[tile]
        || !$past(|latent_macro_read & ~mbist_select, 5)
        || !($past(core_reset_n, 5) && $past(core_reset_n, 4) && $past(core_reset_n, 3) && $past(core_reset_n, 2) && $past(core_reset_n, 1)));

    assert property (@(posedge clk) disable iff (!core_reset_n || !reset_seen)
      !tile_wgt_valid[tile]
        || ($past(weight_macro_read[tile] & ~mbist_select, 5)
          && tile_wgt_data[tile] == $past(weight_read_data[tile][TILE_WEIGHT_BITS-1:0], 4)));

    assert property (@(posedge clk) disable iff (!core_reset_n || !reset_seen)
      tile_wgt_valid[tile]
        || !$past(weight_macro_read[tile] & ~mbist_select, 5)
        || !($past(core_reset_n, 5) && $past(core_reset_n, 4) && $past(core_reset_n, 3) && $past(core_reset_n, 2) && $past(core_reset_n, 1)));
  end

endmodule
