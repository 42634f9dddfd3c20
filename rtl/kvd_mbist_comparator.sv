// ============================================================================
// kvd_mbist_comparator.sv    MBIST read check beside one macro
// ============================================================================

module kvd_mbist_comparator #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             mbist_select,
  input  logic             clear,

  // Macro pins
  input  logic             macro_read,
  input  logic [7:0]       macro_address,
  input  logic [1:0]       macro_pattern,
  input  logic [WIDTH-1:0] read_data,

  // Held result
  output logic             fail,
  output logic [7:0]       fail_address,
  output logic [3:0]       fail_element
);

  localparam int BYTES = WIDTH / 8;

  logic             compare;
  logic [7:0]       compare_address;
  logic [1:0]       compare_pattern;
  logic [WIDTH-1:0] expected;
  logic [WIDTH-1:0] difference;
  logic [BYTES-1:0] byte_differs;
  logic [3:0]       lowest_byte;

  // Read cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare <= 1'b0;
    end else begin
      compare <= macro_read & mbist_select;
    end
  end

  always_ff @(posedge clk) begin
    compare_address <= macro_address;
    compare_pattern <= macro_pattern;
  end

  // Byte compare
  assign expected   = {(WIDTH / 2){compare_pattern}};
  assign difference = read_data ^ expected;

  always_comb begin
    for (int index = 0; index < BYTES; index++) begin
      byte_differs[index] = |difference[8 * index +: 8];
    end
  end

  always_comb begin
    lowest_byte = 4'd0;
    for (int index = BYTES - 1; index >= 0; index--) begin
      if (byte_differs[index]) begin
        lowest_byte = 4'(index);
      end
    end
  end

  // First failure. The result is held data for the ring: only the start of a
  // run clears it, not a core reset, which may come while the ring still takes
  // the state as done.
  always_ff @(posedge clk) begin
    if (clear) begin
      fail         <= 1'b0;
      fail_address <= 8'd0;
      fail_element <= 4'd0;
    end else if (compare && |byte_differs && !fail) begin
      fail         <= 1'b1;
      fail_address <= compare_address;
      fail_element <= lowest_byte;
    end
  end

endmodule
