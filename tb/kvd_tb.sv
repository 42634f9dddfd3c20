// ============================================================================
// kvd_tb.sv    Self-checking engine testbench
// ============================================================================

module kvd_tb;

  import kvd_tb_pkg::*;

  // ==========================================================================
  // Limits
  // ==========================================================================

  localparam int      LATENT_CAPACITY = 4096;
  localparam int      WEIGHT_CAPACITY = 8192;
  localparam int      OUTPUT_CAPACITY = 512;
  localparam int      BATCH_BEATS     = 256;
  localparam int      SET_BEATS       = 2048;
  localparam int      BATCH_OUTPUTS   = 32;
  localparam int      TOKENS          = 8;
  localparam int      SEGMENTS        = 32;
  localparam int      MBIST_CYCLES    = 14 * 256;
  localparam int      HANG_CYCLES     = 20000;
  localparam int      QUIET_CYCLES    = 600;
  localparam int      ERROR_LIMIT     = 10;
  localparam realtime RING_PERIOD     = 10.0;
  localparam realtime TIME_LIMIT      = 400000.0;

  // ==========================================================================
  // Clocks and pins
  // ==========================================================================

  logic         clk          = 0;
  logic         ring_clk     = 0;
  logic         rst_n        = 0;
  logic         ring_rst_n   = 0;

  logic [127:0] s_lat_tdata  = '0;
  logic         s_lat_tvalid = 0;
  logic         s_lat_tready;
  logic         s_lat_tlast  = 0;
  logic [63:0]  s_wgt_tdata  = '0;
  logic         s_wgt_tvalid = 0;
  logic         s_wgt_tready;
  logic         s_wgt_tlast  = 0;
  logic [127:0] m_out_tdata;
  logic         m_out_tvalid;
  logic         m_out_tready = 0;
  logic         m_out_tlast;

  logic         ring_shift   = 0;
  logic         ring_capture = 0;
  logic         ring_update  = 0;
  logic         ring_in      = 0;
  logic         ring_out;

  logic         scan_en      = 0;
  logic         test_mode    = 0;
  logic [16:0]  scan_in      = '0;
  logic [16:0]  scan_out;

  real period_ns = 1.111;

  initial begin
    realtime high;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(high) clk = 1;
      #(period_ns - high) clk = 0;
    end
  end

  // Ring clock, started out of phase with the core clock
  initial begin
    #(2.345);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  kvd_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .s_lat_tdata  (s_lat_tdata),
    .s_lat_tvalid (s_lat_tvalid),
    .s_lat_tready (s_lat_tready),
    .s_lat_tlast  (s_lat_tlast),
    .s_wgt_tdata  (s_wgt_tdata),
    .s_wgt_tvalid (s_wgt_tvalid),
    .s_wgt_tready (s_wgt_tready),
    .s_wgt_tlast  (s_wgt_tlast),
    .m_out_tdata  (m_out_tdata),
    .m_out_tvalid (m_out_tvalid),
    .m_out_tready (m_out_tready),
    .m_out_tlast  (m_out_tlast),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================

  string  test        = "workload";
  int     errors      = 0;
  string  first_error = "";
  longint cycle       = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void fail(string message);
    $display("ERROR %s cycle %0d: %s", test, cycle, message);
    if (errors == 0)
      first_error = message;
    errors++;
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL %s: stopped after %0d errors, first: %s", test, errors, first_error);
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors, first: %s", test, errors, first_error);
    end
    $finish;
  endtask

  initial begin
    #(TIME_LIMIT);
    fail($sformatf("time-out at %0t, the run did not finish", $realtime));
    finish_run();
  end

  // ==========================================================================
  // Case data
  // ==========================================================================

  // Each line holds the tlast digit above the data word
  logic [131:0] latent_beats [LATENT_CAPACITY];
  logic [67:0]  weight_beats [WEIGHT_CAPACITY];
  logic [131:0] output_beats [OUTPUT_CAPACITY];
  logic [31:0]  case_counts  [3];

  string case_name    = "";
  int    latent_total = 0;
  int    weight_total = 0;
  int    output_total = 0;

  task automatic load_case(string name);
    string folder = {"tb/data/", name, "/"};

    foreach (latent_beats[index]) latent_beats[index][131:128] = 4'hF;
    foreach (weight_beats[index]) weight_beats[index][67:64]   = 4'hF;
    foreach (output_beats[index]) output_beats[index][131:128] = 4'hF;
    case_counts = '{default: '1};

    $readmemh({folder, "count.hex"}, case_counts);
    $readmemh({folder, "lat.hex"},   latent_beats);
    $readmemh({folder, "wgt.hex"},   weight_beats);
    $readmemh({folder, "out.hex"},   output_beats);

    case_name    = name;
    weight_total = int'(case_counts[0]);
    latent_total = int'(case_counts[1]);
    output_total = int'(case_counts[2]);

    // Sizes and file lengths
    if (weight_total <= 0 || weight_total > WEIGHT_CAPACITY || weight_total % SET_BEATS != 0
        || latent_total <= 0 || latent_total > LATENT_CAPACITY || latent_total % BATCH_BEATS != 0
        || output_total != latent_total / BATCH_BEATS * BATCH_OUTPUTS) begin
      fail($sformatf("case %s: counts %0d weight, %0d latent, %0d output beats do not fit the bench",
                     name, weight_total, latent_total, output_total));
      finish_run();
    end
    for (int index = 0; index < latent_total; index++)
      if (latent_beats[index][131:129] != 0)
        fail($sformatf("case %s: lat.hex has no line %0d", name, index));
    for (int index = 0; index < weight_total; index++)
      if (weight_beats[index][67:65] != 0)
        fail($sformatf("case %s: wgt.hex has no line %0d", name, index));
    for (int index = 0; index < output_total; index++)
      if (output_beats[index][131:129] != 0)
        fail($sformatf("case %s: out.hex has no line %0d", name, index));
    if (errors != 0)
      finish_run();
  endtask

  // Beat index just after the first batch that ends a layer
  function automatic int first_layer_beats();
    for (int index = BATCH_BEATS - 1; index < latent_total; index += BATCH_BEATS)
      if (latent_beats[index][128])
        return index + 1;
    return latent_total;
  endfunction

  // Every weight is 1.0 (0x38) and each token has one segment of powers of
  // two whose sum lies exactly halfway between two BF16 values, with zeros
  // elsewhere. Even tokens round down to the even neighbour and odd tokens up,
  // so the results follow by hand.
  task automatic load_ties();
    for (int index = 0; index < SET_BEATS; index++)
      weight_beats[index] = {4'(index == SET_BEATS - 1), {8{8'h38}}};
    for (int index = 0; index < BATCH_BEATS; index++)
      latent_beats[index] = {4'(index == BATCH_BEATS - 1), 128'h0};

    for (int token = 0; token < TOKENS; token++) begin
      int           segment  = (5 * token + 2) % SEGMENTS;
      int           lead     = (3 * token + 1) % 16;
      int           exponent = 9 + token % 7;
      bit           sign     = 1'(token / 2);
      bit           odd      = 1'(token);
      logic [127:0] data     = '0;
      logic [15:0]  result;

      data[8 * lead +: 8]              = {sign, 4'(exponent), 3'b000};
      data[8 * ((lead + 5) % 16) +: 8] = {sign, 4'(exponent - 8), 3'b000};
      if (odd)
        data[8 * ((lead + 9) % 16) +: 8] = {sign, 4'(exponent - 7), 3'b000};
      latent_beats[SEGMENTS * token + segment][127:0] = data;

      result = {sign, 8'(exponent + 120), 7'(odd ? 2 : 0)};
      for (int pair = 0; pair < 4; pair++)
        output_beats[4 * token + pair] = {4'(token == TOKENS - 1 && pair == 3), 32'h0, {6{result}}};
    end

    case_name    = "ties";
    weight_total = SET_BEATS;
    latent_total = BATCH_BEATS;
    output_total = BATCH_OUTPUTS;
  endtask

  // Two one-batch layers of the ties case. The second layer's weights are
  // 2.0 (0x40), which doubles every sum exactly, so each result keeps its
  // mantissa and gains one in the exponent.
  task automatic load_tie_layers();
    load_ties();
    for (int index = 0; index < BATCH_BEATS; index++)
      latent_beats[BATCH_BEATS + index] = latent_beats[index];
    for (int index = 0; index < SET_BEATS; index++)
      weight_beats[SET_BEATS + index] = {weight_beats[index][67:64], {8{8'h40}}};
    for (int index = 0; index < BATCH_OUTPUTS; index++) begin
      logic [131:0] beat = output_beats[index];
      for (int field = 0; field < 8; field++)
        if (beat[16 * field +: 16] != 0)
          beat[16 * field + 7 +: 8] += 1;
      output_beats[BATCH_OUTPUTS + index] = beat;
    end

    case_name    = "tie_layers";
    weight_total = 2 * SET_BEATS;
    latent_total = 2 * BATCH_BEATS;
    output_total = 2 * BATCH_OUTPUTS;
  endtask

  // ==========================================================================
  // Stream sources
  // ==========================================================================

  // The test sets the limits and gap rates at a falling edge. A source never
  // withdraws a beat that it has offered, except across a core reset.

  int     latent_sent             = 0;
  int     latent_shown            = -1;
  int     latent_limit            = 0;
  int     latent_gap_pct          = 0;
  longint latent_layer_end_cycle  = -1;

  int     weight_sent             = 0;
  int     weight_shown            = -1;
  int     weight_limit            = 0;
  int     weight_gap_pct          = 0;
  longint weight_second_set_cycle = -1;

  // Beat counts at which a draining stream must stay closed, -1 for none
  int     latent_stop             = -1;
  int     weight_stop             = -1;

  longint last_transfer_cycle     = 0;

  // Edges that bound the compute phase of a case
  realtime batch_loaded_ns        = 0;
  realtime weights_loaded_ns      = 0;
  realtime last_result_ns         = 0;

  always @(posedge clk) begin
    if (s_lat_tvalid && s_lat_tready) begin
      if (latent_stop >= 0 && latent_sent >= latent_stop)
        fail($sformatf("s_lat accepted beat %0d while MBIST drains, after the last beat of the layer", latent_sent));
      if (s_lat_tlast && latent_layer_end_cycle < 0)
        latent_layer_end_cycle = cycle;
      latent_sent++;
      if (latent_sent == BATCH_BEATS)
        batch_loaded_ns = $realtime;
      last_transfer_cycle = cycle;
    end

    if (s_lat_tvalid && !s_lat_tready && latent_shown == latent_sent) begin
      s_lat_tvalid <= 1;
    end else if (latent_sent < latent_limit && latent_sent < latent_total
                 && $urandom_range(99) >= latent_gap_pct) begin
      s_lat_tvalid <= 1;
      s_lat_tdata  <= latent_beats[latent_sent][127:0];
      s_lat_tlast  <= latent_beats[latent_sent][128];
      latent_shown = latent_sent;
    end else begin
      s_lat_tvalid <= 0;
      latent_shown = -1;
    end
  end

  always @(posedge clk) begin
    if (s_wgt_tvalid && s_wgt_tready) begin
      if (weight_stop >= 0 && weight_sent >= weight_stop)
        fail($sformatf("s_wgt accepted beat %0d while MBIST drains, after the set of the last layer", weight_sent));
      if (weight_sent == SET_BEATS && weight_second_set_cycle < 0)
        weight_second_set_cycle = cycle;
      weight_sent++;
      if (weight_sent == SET_BEATS)
        weights_loaded_ns = $realtime;
      last_transfer_cycle = cycle;
    end

    if (s_wgt_tvalid && !s_wgt_tready && weight_shown == weight_sent) begin
      s_wgt_tvalid <= 1;
    end else if (weight_sent < weight_limit && weight_sent < weight_total
                 && $urandom_range(99) >= weight_gap_pct) begin
      s_wgt_tvalid <= 1;
      s_wgt_tdata  <= weight_beats[weight_sent][63:0];
      s_wgt_tlast  <= weight_beats[weight_sent][64];
      weight_shown = weight_sent;
    end else begin
      s_wgt_tvalid <= 0;
      weight_shown = -1;
    end
  end

  // Rewind both sources and the expected results to the start of the case
  task automatic restart_case();
    latent_sent             = 0;
    weight_sent             = 0;
    output_seen             = 0;
    latent_layer_end_cycle  = -1;
    weight_second_set_cycle = -1;
    batch_loaded_ns         = 0;
    weights_loaded_ns       = 0;
    last_result_ns          = 0;
    tlast_cycles.delete();
  endtask

  task automatic open_sources(int latents, int weights);
    latent_limit = latents;
    weight_limit = weights;
  endtask

  // ==========================================================================
  // Result monitor
  // ==========================================================================

  int     output_seen      = 0;
  int     ready_pct        = 100;
  longint tlast_cycles [$];

  bit     checking         = 0;
  longint pin_cycle        = 0;
  bit     core_quiet       = 0;
  bit     expect_ready     = 0;
  bit     expect_closed    = 0;
  bit     arm_fault_at_end = 0;

  logic         held_valid = 0;
  logic [127:0] held_data  = '0;
  logic         held_last  = 0;

  always @(posedge clk) begin
    m_out_tready <= $urandom_range(99) < ready_pct;

    // Transfers are sampled on the edge, so the ports hold the values of the
    // cycle that ends here.
    if (checking) begin
      if (core_quiet && (s_lat_tready || s_wgt_tready || m_out_tvalid))
        fail($sformatf("core in reset, edge %0d after rst_n changed: s_lat_tready %b s_wgt_tready %b m_out_tvalid %b",
                       cycle - pin_cycle + 1, s_lat_tready, s_wgt_tready, m_out_tvalid));

      if (expect_ready) begin
        if (!s_lat_tready || !s_wgt_tready)
          fail($sformatf("first cycle after core reset, edge %0d after rst_n rose: s_lat_tready %b s_wgt_tready %b, both must be 1",
                         cycle - pin_cycle + 1, s_lat_tready, s_wgt_tready));
        expect_ready = 0;
      end

      if (expect_closed && (s_lat_tready || s_wgt_tready))
        fail($sformatf("streams open during MBIST: s_lat_tready %b s_wgt_tready %b", s_lat_tready, s_wgt_tready));

      if (!m_out_tvalid && m_out_tlast)
        fail("m_out_tlast high while m_out_tvalid is low");

      if (held_valid && rst_n && !core_quiet
          && (!m_out_tvalid || m_out_tdata != held_data || m_out_tlast != held_last))
        fail("m_out withdrew or changed a beat that was not accepted");

      if (m_out_tvalid && m_out_tready) begin
        last_transfer_cycle = cycle;
        if (output_seen >= output_total) begin
          fail($sformatf("case %s: output beat %0d beyond the %0d expected, data %h last %b",
                         case_name, output_seen, output_total, m_out_tdata, m_out_tlast));
        end else begin
          if (m_out_tdata != output_beats[output_seen][127:0] || m_out_tlast != output_beats[output_seen][128])
            fail($sformatf("case %s: output beat %0d (batch %0d beat %0d): expected %h last %b, seen %h last %b",
                           case_name, output_seen, output_seen / BATCH_OUTPUTS, output_seen % BATCH_OUTPUTS,
                           output_beats[output_seen][127:0], output_beats[output_seen][128],
                           m_out_tdata, m_out_tlast));
          if (m_out_tlast)
            tlast_cycles.push_back(cycle);
        end
        output_seen++;
        if (output_seen == output_total)
          last_result_ns = $realtime;
        if (output_seen == output_total && arm_fault_at_end) begin
          fault_armed      = 1;
          arm_fault_at_end = 0;
        end
      end
    end

    held_valid = m_out_tvalid && !m_out_tready;
    held_data  = m_out_tdata;
    held_last  = m_out_tlast;
  end

  // Hang watchdog
  always @(posedge clk)
    if (checking && cycle - last_transfer_cycle > HANG_CYCLES) begin
      fail($sformatf("no transfer for %0d cycles: %0d of %0d latent, %0d of %0d weight, %0d of %0d output beats",
                     HANG_CYCLES, latent_sent, latent_total, weight_sent, weight_total, output_seen, output_total));
      finish_run();
    end

  // ==========================================================================
  // Waits
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_latents(int count);
    while (latent_sent < count) @(negedge clk);
  endtask

  task automatic wait_weights(int count);
    while (weight_sent < count) @(negedge clk);
  endtask

  task automatic wait_outputs(int count);
    while (output_seen < count) @(negedge clk);
  endtask

  // All of the case has gone through and nothing follows it
  task automatic complete_case();
    wait_outputs(output_total);
    wait_cycles(QUIET_CYCLES);
    if (latent_sent != latent_total || weight_sent != weight_total || output_seen != output_total)
      fail($sformatf("case %s ended with %0d of %0d latent, %0d of %0d weight, %0d of %0d output beats",
                     case_name, latent_sent, latent_total, weight_sent, weight_total, output_seen, output_total));
  endtask

  task automatic run_case(string name, int latent_gaps, int weight_gaps);
    load_case(name);
    restart_case();
    latent_gap_pct = latent_gaps;
    weight_gap_pct = weight_gaps;
    open_sources(latent_total, weight_total);
    complete_case();
  endtask

  // The power check counts activity between these two figures, so the weight
  // load, in which no batch is computed, is left out. The first batch starts
  // once its latents and the whole weight set are in, whichever comes last.
  task automatic report_compute_window();
    realtime start = batch_loaded_ns > weights_loaded_ns ? batch_loaded_ns : weights_loaded_ns;
    $display("FIGURE compute_start_ns %.3f", start);
    $display("FIGURE compute_end_ns %.3f", last_result_ns);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // A domain is in reset from the third edge at which its pin is sampled low
  // to the third at which it is sampled high. The pins change on falling
  // edges, so the checks below start with the cycle after the third rising
  // edge. A beat taken on that edge is discarded, and the sources rewind
  // after it.

  // With MBIST requested the test does not check the streams' first cycle
  // after the reset, so request_set leaves it unchecked.
  task automatic core_reset(int length, bit request_set = 0);
    @(negedge clk);
    rst_n = 0;
    pin_cycle = cycle;
    repeat (3) @(posedge clk);
    @(negedge clk);
    core_quiet = 1;
    restart_case();

    repeat (length) @(negedge clk);
    rst_n = 1;
    pin_cycle = cycle;
    repeat (3) @(posedge clk);
    @(negedge clk);
    core_quiet   = 0;
    expect_ready = !request_set;
    last_transfer_cycle = cycle;
  endtask

  // A pulse sampled low at one or two edges resets the core at that many
  // edges, starting with the third edge after the pin falls.
  task automatic core_pulse(int low_edges);
    @(negedge clk);
    rst_n = 0;
    pin_cycle = cycle;
    repeat (low_edges) @(negedge clk);
    rst_n = 1;
    repeat (3 - low_edges) @(negedge clk);
    core_quiet = 1;
    restart_case();

    repeat (low_edges) @(negedge clk);
    core_quiet = 0;
    last_transfer_cycle = cycle;
  endtask

  task automatic ring_reset_with_strobes(int length);
    @(negedge ring_clk);
    ring_rst_n = 0;
    repeat (2) @(posedge ring_clk);

    // Every strobe is held on while the ring is in reset
    @(negedge ring_clk);
    ring_shift   = 1;
    ring_capture = 1;
    ring_update  = 1;
    ring_in      = 1;
    repeat (length) @(negedge ring_clk);
    ring_rst_n = 1;
    repeat (2) @(posedge ring_clk);
  endtask

  task automatic power_on_reset();
    checking = 0;
    core_quiet = 0;
    last_transfer_cycle = 0;
    restart_case();
    open_sources(0, 0);

    // Ring first, so the core never sees a request from an unreset ring
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1;
    repeat (4) @(negedge ring_clk);

    repeat (3) @(posedge clk);
    @(negedge clk);
    checking   = 1;
    core_quiet = 1;
    repeat (8) @(negedge clk);
    rst_n = 1;
    pin_cycle = cycle;
    repeat (3) @(posedge clk);
    @(negedge clk);
    core_quiet = 0;
    last_transfer_cycle = cycle;
  endtask

  // ==========================================================================
  // Register ring
  // ==========================================================================

  // One ring cycle: read bit 0 of the chain, then set the strobes for the
  // next rising edge.
  task automatic ring_step(bit shift, bit capture, bit update, bit data_in, output bit data_out);
    @(negedge ring_clk);
    data_out     = ring_out;
    ring_shift   = shift;
    ring_capture = capture;
    ring_update  = update;
    ring_in      = data_in;
  endtask

  task automatic ring_rest();
    bit unused;
    ring_step(0, 0, 0, 0, unused);
  endtask

  // Shift the whole chain out while shifting write in, bit 0 first
  task automatic ring_exchange(ring_image_t write, output ring_image_t read);
    for (int index = 0; index < RING_BITS; index++)
      ring_step(1, 0, 0, write[index], read[index]);
    ring_rest();
  endtask

  task automatic ring_load(ring_image_t write);
    ring_image_t unused;
    ring_exchange(write, unused);
  endtask

  task automatic ring_pulse_update();
    bit unused;
    ring_step(0, 0, 1, 0, unused);
    ring_rest();
  endtask

  task automatic read_status(output ring_image_t image);
    bit unused;
    ring_step(0, 1, 0, 0, unused);
    ring_exchange('0, image);
  endtask

  // Status bits lag the core by up to three ring cycles
  task automatic settled_status(output ring_image_t image);
    repeat (4) @(negedge ring_clk);
    read_status(image);
  endtask

  task automatic set_enable(bit enable);
    ring_image_t write = '0;
    write[BIT_ENABLE] = enable;
    ring_load(write);
    ring_pulse_update();
  endtask

  task automatic expect_image(string what, ring_image_t seen, ring_image_t expected);
    if (seen !== expected)
      fail($sformatf("%s: ring image %h, expected %h (enable %b state %b idle %b loaded %b framing %b fail %b)",
                     what, seen, expected, seen[BIT_ENABLE], seen[BIT_STATE +: 2], seen[BIT_IDLE],
                     seen[BIT_LOADED], seen[BIT_FRAMING], seen[BIT_FAIL +: MACROS]));
  endtask

  function automatic ring_image_t random_image();
    ring_image_t image;
    for (int word = 0; word < (RING_BITS + 31) / 32; word++)
      image[32 * word +: 32] = $urandom;
    return image;
  endfunction

  // ==========================================================================
  // MBIST
  // ==========================================================================

  int fault_indices [$];

  task automatic plant_fault(int macro, int address, int bit_number, bit value);
    fault_indices.push_back(macro);
    fault_macros.push_back(macro_name(macro));
    fault_addresses.push_back(address);
    fault_bits.push_back(bit_number);
    fault_values.push_back(value);
    arm_fault_at_end = 1;
  endtask

  task automatic remove_faults();
    clear_faults();
    fault_indices.delete();
  endtask

  function automatic ring_image_t done_image();
    ring_image_t image = status_image(1, STATE_DONE, 0, 0, 0);
    foreach (fault_indices[index]) begin
      image[BIT_FAIL + fault_indices[index]] = 1;
      image[BIT_RESULT + FIELD_BITS * fault_indices[index] +: FIELD_BITS] =
        {4'(fault_bits[index] / 8), 8'(fault_addresses[index])};
    end
    return image;
  endfunction

  // The compare leaves idle out while MBIST is done
  task automatic wait_mbist_done();
    ring_image_t image;
    ring_image_t expected = done_image();
    for (int poll = 0; poll < 12; poll++) begin
      read_status(image);
      if (image[BIT_STATE +: 2] == STATE_DONE) begin
        image[BIT_IDLE] = 0;
        expect_image("MBIST done", image, expected);
        return;
      end
      if (image[BIT_STATE +: 2] != STATE_RUN && image[BIT_STATE +: 2] != STATE_DRAIN)
        fail($sformatf("MBIST state %b while waiting for done", image[BIT_STATE +: 2]));
      if (image[BIT_FAIL +: MACROS] != 0 || image[RING_BITS-1:BIT_RESULT] != 0)
        fail($sformatf("MBIST results %h read before done, must read as zero", image[RING_BITS-1:BIT_FAIL]));
    end
    fail("MBIST did not reach done");
    finish_run();
  endtask

  // Clear the request; the streams may open from the update on
  task automatic leave_mbist();
    ring_image_t write = '0;
    ring_load(write);
    @(negedge ring_clk);
    expect_closed = 0;
    latent_stop   = -1;
    weight_stop   = -1;
    ring_update   = 1;
    ring_rest();
    remove_faults();
  endtask

  // With nothing accepted both streams close and MBIST runs at once
  task automatic request_at_boundary(string what);
    ring_image_t seen;
    set_enable(1);
    settled_status(seen);
    expect_image(what, seen, status_image(1, STATE_RUN, seen[BIT_IDLE], 0, 0));
    @(negedge clk);
    expect_closed = 1;
    wait_mbist_done();
    leave_mbist();
  endtask

  // Both tie layers offered while MBIST drains: the first layer's results
  // come out, no beat follows its last, MBIST runs, and the second layer
  // runs on its own set once the request is cleared
  task automatic drain_tie_layers();
    latent_stop = BATCH_BEATS;
    weight_stop = SET_BEATS;
    open_sources(latent_total, weight_total);
    wait_outputs(BATCH_OUTPUTS);
    @(negedge clk);
    expect_closed = 1;
    wait_mbist_done();
    leave_mbist();
    complete_case();
  endtask

  // Pull rst_n alone in MBIST run or done and capture the status back to
  // back, the first capture in ring cycle delay after the pin falls. The pin
  // is sampled low at low_edges clk edges, 13 being core_reset(10). Every
  // capture that reads done must hold the results of a finished run. The
  // request either stays set, so MBIST must run again and end in done, or
  // is cleared in the first ring cycle, so MBIST must end off.
  task automatic reset_in_mbist(string what, int delay, bit withdraw, int low_edges = 13);
    ring_image_t expected = done_image();
    ring_image_t image;
    logic [1:0]  state;
    bit          unused;
    bit          ran      = 0;
    bit          finished = 0;
    longint      start;

    if (withdraw) begin
      ring_load('0);
      expected[BIT_ENABLE] = 0;
    end
    expect_closed = 0;

    @(posedge ring_clk);
    start = cycle;
    fork
      if (low_edges < 3)
        core_pulse(low_edges);
      else
        core_reset(low_edges - 3, 1);
      begin
        if (withdraw)
          ring_step(0, 0, 1, 0, unused);
        repeat (delay) ring_rest();

        for (int read = 0; read < 12 && !finished; read++) begin
          read_status(image);
          state = image[BIT_STATE +: 2];
          if (state == STATE_DONE) begin
            image[BIT_IDLE] = 0;
            expect_image($sformatf("%s, delay %0d, capture %0d reads done", what, delay, read), image, expected);
            if (ran && cycle - start < MBIST_CYCLES)
              fail($sformatf("%s, delay %0d: done read %0d cycles after the core reset, a run takes at least %0d",
                             what, delay, cycle - start, MBIST_CYCLES));
            finished = ran;
          end else begin
            if (image[RING_BITS-1:BIT_FAIL] != 0)
              fail($sformatf("%s, delay %0d, capture %0d: results %h read in state %b, must read as zero",
                             what, delay, read, image[RING_BITS-1:BIT_FAIL], state));
            if (state == STATE_RUN) begin
              ran           = 1;
              expect_closed = 1;
            end
            if (withdraw && state == STATE_OFF)
              finished = 1;
          end
        end
      end
    join

    if (!finished)
      fail($sformatf("%s, delay %0d: MBIST did not end %s after the core reset", what, delay,
                     withdraw ? "off" : "done"));
    if (withdraw && ran)
      fail($sformatf("%s, delay %0d: MBIST ran again with the request cleared", what, delay));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_workload();
    int longest = 0;
    run_case("workload", 0, 0);
    if (tlast_cycles.size() < 2)
      fail("workload: fewer than two batches, no interval measured");
    for (int index = 1; index < tlast_cycles.size(); index++) begin
      int interval = int'(tlast_cycles[index] - tlast_cycles[index - 1]);
      if (interval > longest)
        longest = interval;
      if (interval != BATCH_BEATS)
        fail($sformatf("workload: batches %0d and %0d are %0d cycles apart, expected %0d",
                       index - 1, index, interval, BATCH_BEATS));
    end
    $display("FIGURE batch_interval_cycles %0d", longest);
    report_compute_window();
  endtask

  // Twelve gap-free batches of the power virus on one weight set
  task automatic test_virus();
    run_case("virus", 0, 0);
    report_compute_window();
  endtask

  // The latents stop in the middle of the first layer. Once its first batch
  // is out, the second weight set is offered and must wait for the layer end.
  task automatic test_layers();
    int layer_beats;
    load_case("layers");
    restart_case();
    layer_beats = first_layer_beats();
    open_sources(layer_beats / 2, SET_BEATS);
    wait_outputs(BATCH_OUTPUTS);

    open_sources(layer_beats / 2, weight_total);
    wait_cycles(400);
    if (weight_sent != SET_BEATS)
      fail($sformatf("layers: %0d weight beats accepted during the mid-layer gap, expected %0d", weight_sent, SET_BEATS));

    open_sources(latent_total, weight_total);
    complete_case();
    if (weight_second_set_cycle < latent_layer_end_cycle + BATCH_BEATS)
      fail($sformatf("layers: second weight set accepted at cycle %0d, the layer's last latent beat at %0d",
                     weight_second_set_cycle, latent_layer_end_cycle));
  endtask

  task automatic test_backpressure();
    ready_pct = 12;
    run_case("basic", 0, 0);
  endtask

  task automatic test_gaps();
    run_case("layers", 30, 30);
  endtask

  task automatic test_core_reset();
    ring_image_t pattern = random_image();
    ring_image_t seen;
    pattern[BIT_ENABLE] = 0;
    load_case("basic");
    restart_case();
    open_sources(latent_total, weight_total);

    fork
      ring_load(pattern);
      wait_outputs(BATCH_OUTPUTS + 8);
    join
    core_reset(10);
    ring_exchange('0, seen);
    if (seen !== pattern)
      fail($sformatf("core_reset: ring chain %h after the core reset, expected %h", seen, pattern));
    complete_case();

    // A batch without tlast is lost to a core reset, which leaves a layer
    // boundary, so a request with no traffic must run MBIST at once.
    restart_case();
    open_sources(BATCH_BEATS, 0);
    wait_latents(BATCH_BEATS);
    open_sources(0, 0);
    core_reset(10);
    request_at_boundary("core_reset: request after a reset in mid-layer");

    // MBIST leaves a layer boundary too
    request_at_boundary("core_reset: request after MBIST");

    // A core reset in MBIST run restarts it, since the request stays set
    set_enable(1);
    settled_status(seen);
    expect_image("core_reset: MBIST running", seen, status_image(1, STATE_RUN, seen[BIT_IDLE], 0, 0));
    reset_in_mbist("core_reset: reset in MBIST run", 0, 0);
    leave_mbist();
    run_case("basic", 0, 0);
  endtask

  task automatic test_ring_reset();
    ring_image_t seen;
    ring_image_t write = '0;
    load_case("basic");
    restart_case();
    open_sources(latent_total, weight_total);

    // Request MBIST mid-layer, so the ring reset withdraws it
    set_enable(1);
    wait_outputs(20);
    ring_reset_with_strobes(6);

    // A shift in the first cycle after the reset carries a one
    write[0] = 1;
    ring_exchange(write, seen);
    if (seen !== '0)
      fail($sformatf("ring_reset: chain %h after the ring reset, expected zero", seen));
    if (ring_out !== 1'b1)
      fail("ring_reset: the shift in the first ring cycle after the reset did not act");

    complete_case();
    read_status(seen);
    expect_image("ring_reset: after the layer", seen, status_image(0, STATE_OFF, 1, 0, 0));
  endtask

  task automatic test_mbist_pass();
    ring_image_t seen;
    run_case("special", 0, 0);

    // The layer has ended and nothing new is accepted, so MBIST runs at once
    set_enable(1);
    settled_status(seen);
    expect_image("mbist_pass: while running", seen, status_image(1, STATE_RUN, seen[BIT_IDLE], 0, 0));
    @(negedge clk);
    expect_closed = 1;
    wait_mbist_done();

    // Both streams stay closed until the request is cleared
    load_case("basic");
    restart_case();
    open_sources(latent_total, weight_total);
    wait_cycles(300);
    leave_mbist();
    complete_case();
    read_status(seen);
    expect_image("mbist_pass: after the layer", seen, status_image(0, STATE_OFF, 1, 0, 0));

    // Requested with a weight set loaded and no latents, so the drain waits
    // for that layer. Its single batch is followed by the next layer without
    // a gap, and s_lat must close right after the batch's tlast beat.
    load_tie_layers();
    restart_case();
    open_sources(0, SET_BEATS);
    wait_weights(SET_BEATS);
    set_enable(1);
    settled_status(seen);
    expect_image("mbist_pass: request with a weight set and no latents", seen, status_image(1, STATE_DRAIN, 1, 1, 0));
    @(negedge clk);
    if (!s_lat_tready || s_wgt_tready)
      fail($sformatf("mbist_pass: draining with a weight set and no latents: s_lat_tready %b s_wgt_tready %b, expected 1 and 0",
                     s_lat_tready, s_wgt_tready));

    drain_tie_layers();
  endtask

  // Requested at weight beat 1,000 with one full latent buffer
  task automatic test_mbist_fault();
    int          at_request;
    ring_image_t seen;
    load_case("basic");
    restart_case();
    fork
      ring_load(ring_image_t'(1));
      begin
        open_sources(BATCH_BEATS, 0);
        wait_latents(BATCH_BEATS);
      end
    join
    open_sources(BATCH_BEATS, weight_total);
    wait_weights(1000);
    ring_pulse_update();
    at_request = weight_sent;
    if (at_request >= SET_BEATS)
      fail("mbist_fault: the weight load ended before the request");

    plant_fault(7, 8'h9C, 45, 1);
    open_sources(latent_total, weight_total);
    complete_case();
    @(negedge clk);
    expect_closed = 1;
    wait_mbist_done();
    wait_cycles(100);
    leave_mbist();
    run_case("basic", 0, 0);

    // Core reset in MBIST done with failures, swept over the first ring
    // cycles after rst_n falls. The sources stay shut, because a core reset
    // rewinds them, so the faults are armed at once.
    open_sources(0, 0);
    plant_fault(1, 8'h47, 77, 0);
    plant_fault(6, 8'hB2, 12, 1);
    fault_armed      = 1;
    arm_fault_at_end = 0;
    set_enable(1);
    settled_status(seen);
    expect_image("mbist_fault: request with nothing accepted", seen, status_image(1, STATE_RUN, seen[BIT_IDLE], 0, 0));
    @(negedge clk);
    expect_closed = 1;
    wait_mbist_done();
    for (int delay = 0; delay < 6; delay++)
      reset_in_mbist("mbist_fault: reset in done", delay, 0);

    // Short pulses in done. Without the wait for results_shown the new run
    // would clear the results about ten clk cycles after the pin falls, while
    // the ring still reads done at the first two ring_clk edges after it.
    for (int low_edges = 1; low_edges <= 2; low_edges++)
      for (int delay = 0; delay < 2; delay++)
        reset_in_mbist($sformatf("mbist_fault: %0d-edge reset in done", low_edges), delay, 0, low_edges);

    // Request cleared with the reset
    for (int delay = 0; delay < 3; delay++) begin
      if (delay > 0) begin
        set_enable(1);
        settled_status(seen);
        @(negedge clk);
        expect_closed = 1;
        wait_mbist_done();
      end
      reset_in_mbist("mbist_fault: reset in done, request cleared", delay, 1);
    end

    expect_closed = 0;
    remove_faults();
    run_case("basic", 0, 0);
  endtask

  // Requested after the first layer, with the next layer's first batch held
  // and its weights not yet offered. Every macro gets its own fault, so every
  // comparator and result field is seen.
  task automatic test_mbist_layer();
    int          layer_beats;
    ring_image_t seen;
    load_case("layers");
    restart_case();
    layer_beats = first_layer_beats();
    fork
      ring_load(ring_image_t'(1));
      begin
        open_sources(latent_total, SET_BEATS);
        wait_outputs(layer_beats / BATCH_BEATS * BATCH_OUTPUTS);
        wait_latents(layer_beats + BATCH_BEATS);
      end
    join
    ring_pulse_update();
    repeat (2) @(negedge ring_clk);

    // Macro, address, bit and stuck value
    plant_fault(0, 8'h3A, 100, 0);
    plant_fault(1, 8'h51, 127, 1);
    plant_fault(2, 8'h68,   0, 0);
    plant_fault(3, 8'h7F,  54, 1);
    plant_fault(4, 8'h96,  47, 0);
    plant_fault(5, 8'hAD,  33, 1);
    plant_fault(6, 8'hC4,  30, 0);
    plant_fault(7, 8'hDB,  17, 1);
    plant_fault(8, 8'hFF,   9, 0);
    plant_fault(9, 8'h00,  58, 1);
    open_sources(latent_total, weight_total);
    complete_case();
    @(negedge clk);
    expect_closed = 1;
    wait_mbist_done();
    leave_mbist();

    // Requested while the second layer's weight set loads and none of its
    // latents has come. The drain must wait for that layer's last batch.
    open_sources(layer_beats, SET_BEATS + 1000);
    restart_case();
    wait_outputs(layer_beats / BATCH_BEATS * BATCH_OUTPUTS);
    wait_weights(SET_BEATS + 1000);
    set_enable(1);
    settled_status(seen);
    expect_image("mbist_layer: request while the next set loads", seen, status_image(1, STATE_DRAIN, 0, 0, 0));
    @(negedge clk);
    if (!s_lat_tready || !s_wgt_tready)
      fail($sformatf("mbist_layer: draining during a weight load: s_lat_tready %b s_wgt_tready %b, both must be 1",
                     s_lat_tready, s_wgt_tready));

    open_sources(latent_total, weight_total);
    complete_case();
    @(negedge clk);
    expect_closed = 1;
    wait_mbist_done();
    leave_mbist();

    // Requested while a one-batch layer waits for its weight set. The set's
    // load must not reopen s_lat, although the next layer is offered all
    // along, since the waiting batch already ends the layer.
    load_tie_layers();
    restart_case();
    open_sources(BATCH_BEATS, 0);
    wait_latents(BATCH_BEATS);
    set_enable(1);
    settled_status(seen);
    expect_image("mbist_layer: request with a batch waiting for its set", seen, status_image(1, STATE_DRAIN, 0, 0, 0));
    @(negedge clk);
    if (s_lat_tready || !s_wgt_tready)
      fail($sformatf("mbist_layer: draining with a batch waiting for its set: s_lat_tready %b s_wgt_tready %b, expected 0 and 1",
                     s_lat_tready, s_wgt_tready));

    drain_tie_layers();
  endtask

  task automatic test_special();
    run_case("special", 0, 0);

    load_ties();
    restart_case();
    open_sources(latent_total, weight_total);
    complete_case();

    // Directed column sums (rounding, normalization, alignment corners)
    run_case("corners", 0, 0);
  endtask

  task automatic test_ring_access();
    ring_image_t first;
    ring_image_t second;
    ring_image_t seen;
    bit          unused;

    settled_status(seen);
    expect_image("ring_access: after reset", seen, status_image(0, STATE_OFF, 1, 0, 0));

    // Chain passes bits in order
    first  = random_image();
    second = random_image();
    second[1:0] = 2'b11;
    ring_load(first);
    ring_exchange(second, seen);
    if (seen !== first)
      fail($sformatf("ring_access: chain gave %h, expected %h", seen, first));

    // Shift wins over capture and update
    ring_step(1, 1, 1, 0, unused);
    ring_exchange(ring_image_t'(1), seen);
    if (seen !== {1'b0, second[RING_BITS-1:1]})
      fail($sformatf("ring_access: after all three strobes the chain is %h, expected %h",
                     seen, {1'b0, second[RING_BITS-1:1]}));

    // Capture wins over update
    ring_step(0, 1, 1, 0, unused);
    ring_exchange('0, seen);
    expect_image("ring_access: capture with update", seen, status_image(0, STATE_OFF, 1, 0, 0));
    read_status(seen);
    expect_image("ring_access: update lost to shift and capture", seen, status_image(0, STATE_OFF, 1, 0, 0));

    // Partial and full weight set
    load_case("basic");
    restart_case();
    open_sources(0, 100);
    wait_weights(100);
    settled_status(seen);
    expect_image("ring_access: partial weight set", seen, status_image(0, STATE_OFF, 0, 0, 0));
    open_sources(0, weight_total);
    wait_weights(weight_total);
    wait_cycles(40);
    settled_status(seen);
    expect_image("ring_access: full weight set", seen, status_image(0, STATE_OFF, 1, 1, 0));

    // A request in mid-layer drains and is withdrawn
    open_sources(100, weight_total);
    wait_latents(100);
    settled_status(seen);
    expect_image("ring_access: partial batch", seen, status_image(0, STATE_OFF, 0, 1, 0));
    set_enable(1);
    settled_status(seen);
    expect_image("ring_access: request in mid-layer", seen, status_image(1, STATE_DRAIN, 0, 1, 0));
    set_enable(0);
    settled_status(seen);
    expect_image("ring_access: request withdrawn", seen, status_image(0, STATE_OFF, 0, 1, 0));
    open_sources(latent_total, weight_total);
    complete_case();
    read_status(seen);
    expect_image("ring_access: after the layer", seen, status_image(0, STATE_OFF, 1, 0, 0));

    // Misplaced tlast on both inputs is ignored and flagged
    weight_beats[100][64]           = 1;
    weight_beats[SET_BEATS - 1][64] = 0;
    latent_beats[10][128]           = 1;
    restart_case();
    open_sources(latent_total, weight_total);
    complete_case();
    read_status(seen);
    expect_image("ring_access: framing error", seen, status_image(0, STATE_OFF, 1, 0, 1));
    open_sources(0, 0);
    core_reset(10);
    settled_status(seen);
    expect_image("ring_access: framing error after core reset", seen, status_image(0, STATE_OFF, 1, 0, 0));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test));
    power_on_reset();

    case (test)
      "workload":     test_workload();
      "virus":        test_virus();
      "layers":       test_layers();
      "backpressure": test_backpressure();
      "gaps":         test_gaps();
      "core_reset":   test_core_reset();
      "ring_reset":   test_ring_reset();
      "mbist_pass":   test_mbist_pass();
      "mbist_fault":  test_mbist_fault();
      "mbist_layer":  test_mbist_layer();
      "ring_access":  test_ring_access();
      "special":      test_special();
      default:        fail($sformatf("unknown test %s", test));
    endcase

    finish_run();
  end

endmodule
