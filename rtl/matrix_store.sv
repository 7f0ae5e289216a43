// Two sets of intra and non-intra weights, written by matrix words and read by the reciprocal.
module matrix_store (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_enable,

  // MATRIX WORDS
  input  logic matrix_write,
  input  logic matrix_write_set,
  input  logic matrix_write_non_intra,
  input  logic [4:0] matrix_write_pair,
  input  logic [15:0] matrix_write_weights,  // natural position 2p + 1 in [15:8]
  output logic [1:0] matrix_set_busy,

  // MACROBLOCKS IN FLIGHT
  input  logic macroblock_issued,
  input  logic macroblock_issued_set,
  input  logic macroblock_weighted,
  input  logic macroblock_weighted_set,

  // WEIGHT READ
  input  logic weight_set,
  input  logic weight_intra,
  input  logic [5:0] weight_position,
  output logic [7:0] weight
);

  // Default intra matrix of ISO/IEC 13818-2, 6.3.11, in natural order.
  localparam logic [7:0] DEFAULT_INTRA [64] = '{
    8'd8,  8'd16, 8'd19, 8'd22, 8'd26, 8'd27, 8'd29, 8'd34,
    8'd16, 8'd16, 8'd22, 8'd24, 8'd27, 8'd29, 8'd34, 8'd37,
    8'd19, 8'd22, 8'd26, 8'd27, 8'd29, 8'd34, 8'd34, 8'd38,
    8'd22, 8'd22, 8'd26, 8'd27, 8'd29, 8'd34, 8'd37, 8'd40,
    8'd22, 8'd26, 8'd27, 8'd29, 8'd32, 8'd35, 8'd40, 8'd48,
    8'd26, 8'd27, 8'd29, 8'd32, 8'd35, 8'd40, 8'd48, 8'd58,
    8'd26, 8'd27, 8'd29, 8'd34, 8'd38, 8'd46, 8'd56, 8'd69,
    8'd27, 8'd29, 8'd35, 8'd38, 8'd46, 8'd56, 8'd69, 8'd83
  };
  localparam logic [7:0] DEFAULT_NON_INTRA = 8'd16;

  logic [7:0] even_weight;
  logic [7:0] odd_weight;
  logic reset_load;
  logic [7:0] weights [2][2][64];        // set, matrix (0 intra), natural position
  logic [2:0] in_flight [2];

  // A weight written as 0 is stored as 1.
  assign even_weight = matrix_write_weights[7:0] == 8'd0 ? 8'd1 : matrix_write_weights[7:0];
  assign odd_weight = matrix_write_weights[15:8] == 8'd0 ? 8'd1 : matrix_write_weights[15:8];

  // The gates also open while the core is in reset, so that a two-state simulator, which acts on
  // edges only, loads the reset values too.
  assign reset_load = ~reset_n;

  // WEIGHT PAIRS
  for (genvar s = 0; s < 2; s++) begin : set
    for (genvar m = 0; m < 2; m++) begin : matrix
      for (genvar p = 0; p < 32; p++) begin : pair
        logic pair_write;
        logic pair_clk;
        logic [7:0] even;
        logic [7:0] odd;

        assign pair_write = matrix_write && matrix_write_set == 1'(s) && matrix_write_non_intra == 1'(m)
                          && matrix_write_pair == 5'(p);

        clock_gate gate (
          .clk(clk),
          .enable(pair_write | reset_load),
          .test_enable(scan_enable),
          .gated_clk(pair_clk)
        );

        always_ff @(posedge pair_clk or negedge reset_n) begin
          if (!reset_n) begin
            even <= (m == 0) ? DEFAULT_INTRA[2 * p] : DEFAULT_NON_INTRA;
            odd <= (m == 0) ? DEFAULT_INTRA[2 * p + 1] : DEFAULT_NON_INTRA;
          end else begin
            even <= even_weight;
            odd <= odd_weight;
          end
        end

        assign weights[s][m][2 * p] = even;
        assign weights[s][m][2 * p + 1] = odd;
      end
    end
  end

  assign weight = weights[weight_set][weight_intra ? 0 : 1][weight_position];

  // MACROBLOCKS IN FLIGHT
  // A set stays busy from the record of a macroblock that uses it until its last weight is read.
  for (genvar s = 0; s < 2; s++) begin : count
    logic up;
    logic down;

    assign up = macroblock_issued && macroblock_issued_set == 1'(s);
    assign down = macroblock_weighted && macroblock_weighted_set == 1'(s);

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        in_flight[s] <= '0;
      end else if (up && !down) begin
        in_flight[s] <= in_flight[s] + 3'd1;
      end else if (down && !up) begin
        in_flight[s] <= in_flight[s] - 3'd1;
      end
    end

    assign matrix_set_busy[s] = in_flight[s] != 3'd0;

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
      if (reset_n && up && !down && in_flight[s] == 3'd7) $error("matrix set %0d: macroblocks in flight overflow", s);
      if (reset_n && down && !up && in_flight[s] == 3'd0) $error("matrix set %0d: macroblock weighted with none in flight", s);
    end
`endif
  end

endmodule
