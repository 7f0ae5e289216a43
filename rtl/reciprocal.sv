// Factor, divisor and divisor reciprocal for each coefficient, ahead of the requantizer's reads.
module reciprocal (
  input  logic clk,
  input  logic reset_n,
  input  logic start_valid,               // one macroblock
  output logic start_ready,
  input  logic start_intra,
  input  logic start_matrix_set,
  input  logic start_alternate_scan,
  input  logic [1:0] start_dc_precision,
  input  logic [6:0] start_old_scale,
  input  logic [6:0] start_new_scale,
  input  logic coefficient_take,          // requantizer uses the presented coefficient
  output logic coefficient_valid,
  output logic [14:0] coefficient_factor,      // A
  output logic [14:0] coefficient_divisor,     // D
  output logic [17:0] coefficient_reciprocal,  // floor(2^17 / D)

  // WEIGHT READ
  output logic weight_set,
  output logic weight_intra,
  output logic [5:0] weight_position,
  input  logic [7:0] weight_read,
  output logic macroblock_weighted,       // last weight of a macroblock taken
  output logic macroblock_weighted_set
);

  // The reciprocal comes from a restoring division of 2^17 by D, shift and trial subtract as in the
  // qfp32 divider source, unrolled to two quotient bits a stage.
  localparam int DIVIDER_STAGES = 9;

  logic advance;

  logic active;
  logic [5:0] scan_position;
  logic [2:0] block;
  logic macroblock_intra;
  logic macroblock_matrix_set;
  logic macroblock_alternate_scan;
  logic [1:0] macroblock_dc_precision;
  logic [6:0] macroblock_old_scale;
  logic [6:0] macroblock_new_scale;

  logic [5:0] natural_position;

  logic position_valid;
  logic [5:0] position_natural;
  logic position_intra;
  logic position_set;
  logic position_last;
  logic position_dc;
  logic [1:0] position_dc_precision;
  logic [6:0] position_old_scale;
  logic [6:0] position_new_scale;

  logic weight_valid;
  logic [7:0] weight;
  logic weight_dc;
  logic [1:0] weight_dc_precision;
  logic [6:0] weight_old_scale;
  logic [6:0] weight_new_scale;

  logic [14:0] weight_factor_sum;
  logic [14:0] weight_factor_carry;
  logic [14:0] weight_divisor_sum;
  logic [14:0] weight_divisor_carry;

  logic product_valid;
  logic [14:0] factor_sum;
  logic [14:0] factor_carry;
  logic [14:0] divisor_sum;
  logic [14:0] divisor_carry;
  logic product_dc;
  logic [1:0] product_dc_precision;

  logic [14:0] dc_value;
  logic scaled_valid;
  logic [14:0] scaled_factor;
  logic [14:0] scaled_divisor;

  logic divide_valid [DIVIDER_STAGES];
  logic [14:0] divide_remainder [DIVIDER_STAGES];
  logic [17:0] divide_quotient [DIVIDER_STAGES];
  logic [14:0] divide_factor [DIVIDER_STAGES];
  logic [14:0] divide_divisor [DIVIDER_STAGES];

  // The whole pipeline moves one coefficient each time the requantizer takes one, so it holds the
  // next coefficients of the macroblock in order and never drops a bubble inside a macroblock.
  assign advance = ~coefficient_valid | coefficient_take;

  // COEFFICIENT ORDER
  assign start_ready = ~active;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      active <= 1'b0;
      scan_position <= '0;
      block <= '0;
      macroblock_intra <= 1'b0;
      macroblock_matrix_set <= 1'b0;
      macroblock_alternate_scan <= 1'b0;
      macroblock_dc_precision <= '0;
      macroblock_old_scale <= '0;
      macroblock_new_scale <= '0;
    end else if (start_valid && start_ready) begin
      active <= 1'b1;
      scan_position <= '0;
      block <= '0;
      macroblock_intra <= start_intra;
      macroblock_matrix_set <= start_matrix_set;
      macroblock_alternate_scan <= start_alternate_scan;
      macroblock_dc_precision <= start_dc_precision;
      macroblock_old_scale <= start_old_scale;
      macroblock_new_scale <= start_new_scale;
    end else if (advance && active) begin
      scan_position <= scan_position + 6'd1;
      if (scan_position == 6'd63) begin
        block <= block + 3'd1;
        if (block == 3'd5) begin
          active <= 1'b0;
        end
      end
    end
  end

  // NATURAL POSITION
  scan_order scan (
    .alternate_scan(macroblock_alternate_scan),
    .scan_position(scan_position),
    .natural_position(natural_position)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      position_valid <= 1'b0;
      position_natural <= '0;
      position_intra <= 1'b0;
      position_set <= 1'b0;
      position_last <= 1'b0;
      position_dc <= 1'b0;
      position_dc_precision <= '0;
      position_old_scale <= '0;
      position_new_scale <= '0;
    end else if (advance) begin
      position_valid <= active;
      position_natural <= natural_position;
      position_intra <= macroblock_intra;
      position_set <= macroblock_matrix_set;
      position_last <= block == 3'd5 && scan_position == 6'd63;
      position_dc <= macroblock_intra && scan_position == 6'd0;
      position_dc_precision <= macroblock_dc_precision;
      position_old_scale <= macroblock_old_scale;
      position_new_scale <= macroblock_new_scale;
    end
  end

  // WEIGHT
  // The store frees a set once the last weight of its last macroblock in flight is loaded here.
  assign weight_set = position_set;
  assign weight_intra = position_intra;
  assign weight_position = position_natural;
  assign macroblock_weighted = advance && position_valid && position_last;
  assign macroblock_weighted_set = position_set;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      weight_valid <= 1'b0;
      weight <= '0;
      weight_dc <= 1'b0;
      weight_dc_precision <= '0;
      weight_old_scale <= '0;
      weight_new_scale <= '0;
    end else if (advance) begin
      weight_valid <= position_valid;
      weight <= weight_read;
      weight_dc <= position_dc;
      weight_dc_precision <= position_dc_precision;
      weight_old_scale <= position_old_scale;
      weight_new_scale <= position_new_scale;
    end
  end

  // WEIGHT TIMES SCALES, PARTIAL PRODUCTS
  carry_save_multiplier #(
    .MULTIPLICAND_WIDTH(8),
    .MULTIPLIER_WIDTH(7)
  ) factor_multiplier (
    .multiplicand(weight),
    .multiplier(weight_old_scale),
    .sum(weight_factor_sum),
    .carry(weight_factor_carry)
  );

  carry_save_multiplier #(
    .MULTIPLICAND_WIDTH(8),
    .MULTIPLIER_WIDTH(7)
  ) divisor_multiplier (
    .multiplicand(weight),
    .multiplier(weight_new_scale),
    .sum(weight_divisor_sum),
    .carry(weight_divisor_carry)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
      factor_sum <= '0;
      factor_carry <= '0;
      divisor_sum <= '0;
      divisor_carry <= '0;
      product_dc <= 1'b0;
      product_dc_precision <= '0;
    end else if (advance) begin
      product_valid <= weight_valid;
      factor_sum <= weight_factor_sum;
      factor_carry <= weight_factor_carry;
      divisor_sum <= weight_divisor_sum;
      divisor_carry <= weight_divisor_carry;
      product_dc <= weight_dc;
      product_dc_precision <= weight_dc_precision;
    end
  end

  // WEIGHT TIMES SCALES, FINAL ADD
  // Intra DC uses 16 m for both, with m = 8, 4, 2, 1 for DC precision 0 to 3.
  assign dc_value = 15'd128 >> product_dc_precision;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      scaled_valid <= 1'b0;
      scaled_factor <= '0;
      scaled_divisor <= '0;
    end else if (advance) begin
      scaled_valid <= product_valid;
      if (product_dc) begin
        scaled_factor <= dc_value;
        scaled_divisor <= dc_value;
      end else begin
        scaled_factor <= factor_sum + factor_carry;
        scaled_divisor <= divisor_sum + divisor_carry;
      end
    end
  end

  // DIVIDER
  for (genvar stage = 0; stage < DIVIDER_STAGES; stage++) begin : divider
    logic valid_in;
    logic [14:0] remainder_in;
    logic [15:0] quotient_in;
    logic [14:0] factor_in;
    logic [14:0] divisor_in;
    logic [15:0] shifted;
    logic [16:0] once;
    logic [17:0] twice;
    logic [17:0] thrice;
    logic bit_high;
    logic bit_low;
    logic [14:0] remainder_next;

    if (stage == 0) begin : first
      assign valid_in = scaled_valid;
      assign remainder_in = '0;
      assign quotient_in = '0;
      assign factor_in = scaled_factor;
      assign divisor_in = scaled_divisor;
    end else begin : later
      assign valid_in = divide_valid[stage - 1];
      assign remainder_in = divide_remainder[stage - 1];
      assign quotient_in = divide_quotient[stage - 1][15:0];
      assign factor_in = divide_factor[stage - 1];
      assign divisor_in = divide_divisor[stage - 1];
    end

    // Both quotient bits come from three differences formed side by side, the shifted remainder r
    // less D and 2r less D or 3D, so a stage holds one subtraction in depth. Only quotient bit 17
    // sees a one of the dividend.
    assign shifted = {remainder_in, stage == 0};
    assign once = {1'b0, shifted} - {2'b00, divisor_in};
    assign twice = {1'b0, shifted, 1'b0} - {3'b000, divisor_in};
    assign thrice = {1'b0, shifted, 1'b0} - {2'b00, divisor_in, 1'b0} - {3'b000, divisor_in};
    assign bit_high = !once[16];
    assign bit_low = bit_high ? !thrice[17] : !twice[17];

    always_comb begin
      if (bit_high && bit_low) begin
        remainder_next = thrice[14:0];
      end else if (bit_high) begin
        remainder_next = {once[13:0], 1'b0};
      end else if (bit_low) begin
        remainder_next = twice[14:0];
      end else begin
        remainder_next = {shifted[13:0], 1'b0};
      end
    end

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        divide_valid[stage] <= 1'b0;
        divide_remainder[stage] <= '0;
        divide_quotient[stage] <= '0;
        divide_factor[stage] <= '0;
        divide_divisor[stage] <= '0;
      end else if (advance) begin
        divide_valid[stage] <= valid_in;
        divide_remainder[stage] <= remainder_next;
        divide_quotient[stage] <= {quotient_in, bit_high, bit_low};
        divide_factor[stage] <= factor_in;
        divide_divisor[stage] <= divisor_in;
      end
    end
  end

  // RESULT
  assign coefficient_valid = divide_valid[DIVIDER_STAGES - 1];
  assign coefficient_factor = divide_factor[DIVIDER_STAGES - 1];
  assign coefficient_divisor = divide_divisor[DIVIDER_STAGES - 1];
  assign coefficient_reciprocal = divide_quotient[DIVIDER_STAGES - 1];

endmodule
