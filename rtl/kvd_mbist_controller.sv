// ============================================================================
// kvd_mbist_controller.sv    MBIST entry, March C- and checkerboard sequence
// ============================================================================

module kvd_mbist_controller (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       mbist_enable,

  // Drain conditions
  input  logic       latent_quiet,
  input  logic       weight_quiet,
  input  logic       latent_held,
  input  logic       weights_empty,
  input  logic       engine_busy,
  input  logic       results_shown,

  // Mode
  output logic [1:0] mbist_state,
  output logic       mbist_select,
  output logic       mbist_drain,
  output logic       mbist_hold,
  output logic       mbist_running,

  // Macro commands: group 0 latent macros, 1 south weight macros, 2 north weight macros
  output logic [2:0] command_access,
  output logic [2:0] command_write,
  output logic [2:0] command_invert,
  output logic [2:0] command_checkerboard,
  output logic [2:0] command_clear,
  output logic [2:0][7:0] command_address
);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  localparam logic [1:0] STATE_OFF   = 2'b00;
  localparam logic [1:0] STATE_DRAIN = 2'b01;
  localparam logic [1:0] STATE_RUN   = 2'b11;
  localparam logic [1:0] STATE_DONE  = 2'b10;

  // Issue register to result register: command copy, launch, macro, compare
  localparam logic [2:0] FLUSH_CYCLES = 3'd5;

  logic [1:0] state;
  logic [1:0] state_next;
  logic       drain_complete;
  logic       run_complete;
  logic       run_start;

  logic       issuing;
  logic [3:0] element;
  logic [7:0] step;
  logic       phase;
  logic [2:0] flush;

  // A run clears the results, so it starts only once the ring no longer takes
  // the last run's results as done (results_shown, synchronized from ring_clk).
  assign drain_complete = latent_quiet & weight_quiet & ~latent_held & weights_empty & ~engine_busy
                        & ~results_shown;
  assign run_complete   = ~issuing & (flush == 3'd1);

  // Gray sequence off, drain, run, done
  always_comb begin
    state_next = state;
    case (state)
      STATE_OFF: begin
        if (mbist_enable) begin
          state_next = STATE_DRAIN;
        end
      end
      STATE_DRAIN: begin
        if (!mbist_enable) begin
          state_next = STATE_OFF;
        end else if (drain_complete) begin
          state_next = STATE_RUN;
        end
      end
      STATE_RUN: begin
        if (run_complete) begin
          state_next = STATE_DONE;
        end
      end
      default: begin
        if (!mbist_enable) begin
          state_next = STATE_OFF;
        end
      end
    endcase
  end

  assign run_start = (state == STATE_DRAIN) & (state_next == STATE_RUN);

  // The state crosses to ring_clk bit by bit, so the reset also steps in Gray
  // code: run goes to drain at the first reset edge, and every state to off
  // at the next.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= {1'b0, state[1] & state[0]};
      mbist_select <= 1'b0;
    end else begin
      state        <= state_next;
      mbist_select <= state_next == STATE_RUN;
    end
  end

  assign mbist_state   = state;

  // The ring takes the state bit by bit, so no edge, a reset edge included,
  // changes both bits. The check starts two edges after the first reset,
  // since a start from random register values means nothing before it. The
  // flags feed no logic.
  bit reset_seen = 1'b0;
  bit gray_check = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    gray_check <= reset_seen;
  end

  assert property (@(posedge clk) disable iff (!gray_check) $countones(state ^ $past(state)) <= 1);
  assign mbist_drain   = state == STATE_DRAIN;
  assign mbist_hold    = state[1];
  assign mbist_running = state == STATE_RUN;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic [4:0] element_code;
  logic       two_operations;
  logic       descending;
  logic       first_write;
  logic       first_invert;
  logic       element_checkerboard;
  logic       word_done;
  logic       sequence_done;

  // Elements: {two operations, descending, first is write, first data inverted, checkerboard}
  always_comb begin
    case (element)
      4'd0:    element_code = 5'b0_0_1_0_0;
      4'd1:    element_code = 5'b1_0_0_0_0;
      4'd2:    element_code = 5'b1_0_0_1_0;
      4'd3:    element_code = 5'b1_1_0_0_0;
      4'd4:    element_code = 5'b1_1_0_1_0;
      4'd5:    element_code = 5'b0_0_0_0_0;
      4'd6:    element_code = 5'b0_0_1_0_1;
      4'd7:    element_code = 5'b0_0_0_0_1;
      4'd8:    element_code = 5'b0_0_1_1_1;
      default: element_code = 5'b0_0_0_1_1;
    endcase
  end

  assign two_operations = element_code[4];
  assign descending     = element_code[3];
  assign first_write    = element_code[2];
  assign first_invert   = element_code[1];
  assign element_checkerboard = element_code[0];

  assign word_done     = ~two_operations | phase;
  assign sequence_done = word_done & (step == 8'd255) & (element == 4'd9);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      element <= 4'd0;
      step    <= 8'd0;
      phase   <= 1'b0;
      flush   <= 3'd0;
    end else if (run_start) begin
      issuing <= 1'b1;
      element <= 4'd0;
      step    <= 8'd0;
      phase   <= 1'b0;
    end else if (issuing) begin
      phase <= ~word_done;
      if (word_done) begin
        step <= step + 8'd1;
      end
      if (word_done && step == 8'd255) begin
        element <= element + 4'd1;
      end
      if (sequence_done) begin
        issuing <= 1'b0;
        flush   <= FLUSH_CYCLES;
      end
    end else if (flush != 3'd0) begin
      flush <= flush - 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Issue register and command copies
  // --------------------------------------------------------------------------

  logic       operation_access;
  logic       operation_clear;
  logic       operation_write;
  logic       operation_invert;
  logic       operation_checkerboard;
  logic [7:0] operation_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operation_access <= 1'b0;
      operation_clear  <= 1'b0;
    end else begin
      operation_access <= issuing;
      operation_clear  <= run_start;
    end
  end

  always_ff @(posedge clk) begin
    operation_write        <= phase | first_write;
    operation_invert       <= phase ^ first_invert;
    operation_checkerboard <= element_checkerboard;
    operation_address      <= descending ? ~step : step;
  end

  // Each copy is kept, because each group is placed beside its own macros.
  for (genvar group = 0; group < 3; group++) begin : g_command
    logic       access;
    logic       clear;
    logic       write;
    logic       invert;
    logic       checkerboard;
    logic [7:0] address;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        access <= 1'b0;
        clear  <= 1'b0;
      end else begin
        access <= operation_access;
        clear  <= operation_clear;
      end
      write        <= operation_write;
      invert       <= operation_invert;
      checkerboard <= operation_checkerboard;
      address      <= operation_address;
    end

    assign command_access[group]       = access;
    assign command_clear[group]        = clear;
    assign command_write[group]        = write;
    assign command_invert[group]       = invert;
    assign command_checkerboard[group] = checkerboard;
    assign command_address[group]      = address;
  end

endmodule
