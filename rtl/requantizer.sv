// Dequantization, drift addition, division by the new scale and requantization error.
module requantizer
  import helvetios_rq_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  // MACROBLOCK RECORDS
  input  logic requantization_valid,
  output logic requantization_ready,
  input  picture_t requantization_picture,
  input  macroblock_t requantization_macroblock,

  // RECIPROCAL
  output logic start_valid,
  input  logic start_ready,
  output logic start_intra,
  output logic start_matrix_set,
  output logic start_alternate_scan,
  output logic [1:0] start_dc_precision,
  output logic [6:0] start_old_scale,
  output logic [6:0] start_new_scale,
  output logic coefficient_take,
  input  logic coefficient_valid,
  input  logic [14:0] coefficient_factor,
  input  logic [14:0] coefficient_divisor,
  input  logic [17:0] coefficient_reciprocal,

  // COEFFICIENT BUFFER
  input  logic buffer_read_slot_next,     // next cycle is a read cycle
  output logic buffer_read,
  output logic [8:0] buffer_read_address,
  input  logic [31:0] buffer_read_data,
  input  logic buffer_block_written,

  // DRIFT
  input  logic drift_block_available,
  output logic [5:0] drift_read_position,
  input  logic [11:0] drift_read_data,
  output logic drift_block_done,

  // ERROR
  input  logic error_block_space,
  output logic error_write,
  output logic [5:0] error_position,
  output logic [11:0] error_coefficient,
  output logic error_block_end,

  // LEVELS
  output logic level_valid,
  output logic [23:0] level_data,          // odd scan position in [23:12]
  input  logic level_credit
);

  localparam int LEVEL_QUEUE_DEPTH = 12;   // entries of the output level queue
  localparam int PRE_STAGES = 3;           // position presented to level captured
  localparam int DRIFT_DELAY = 5;          // drift data to drift addition

  typedef struct packed {
    logic intra;
    logic alternate_scan;
    logic picture_start;
  } record_t;

  typedef struct packed {
    logic valid;
    logic odd;
    logic intra;
    logic [5:0] position;
  } tag_t;

  logic [1:0] record_count;
  record_t records [2];
  record_t record_in;
  logic record_push;
  logic record_pop;

  logic read_half;
  logic [7:0] read_word;
  logic in_block;
  logic [3:0] blocks_written;
  logic [3:0] credits;
  logic [3:0] gap;
  logic read_macroblock_end;
  logic gap_open;
  logic block_start_ready;
  logic read_go;

  logic [5:0] present_scan_position;
  logic [5:0] present_position;
  tag_t present_tag;
  tag_t pre_tag [PRE_STAGES];
  logic [11:0] drift_delay [DRIFT_DELAY];

  // RECORDS
  // The record queue holds the macroblock being read and the next one, which the reciprocal
  // prepares while the current one is read.
  assign record_in.intra = requantization_macroblock.intra;
  assign record_in.alternate_scan = requantization_picture.alternate_scan;
  assign record_in.picture_start = requantization_macroblock.mb_x == 7'd0 && requantization_macroblock.mb_y == 7'd0;

  assign requantization_ready = start_ready && record_count != 2'd2;
  assign start_valid = requantization_valid && record_count != 2'd2;
  assign start_intra = requantization_macroblock.intra;
  assign start_matrix_set = requantization_picture.matrix_set;
  assign start_alternate_scan = requantization_picture.alternate_scan;
  assign start_dc_precision = requantization_picture.dc_precision;
  assign start_old_scale = requantization_macroblock.old_scale;
  assign start_new_scale = requantization_macroblock.new_scale;

  assign record_push = requantization_valid && requantization_ready;
  assign record_pop = buffer_read && read_macroblock_end;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      record_count <= '0;
      records[0] <= '0;
      records[1] <= '0;
    end else begin
      if (record_pop) begin
        records[0] <= records[1];
      end
      if (record_push) begin
        if (record_pop || record_count == 2'd0) begin
          records[0] <= record_in;
        end else begin
          records[1] <= record_in;
        end
      end
      record_count <= record_count + 2'(record_push) - 2'(record_pop);
    end
  end

  // READ ISSUE
  // Reads of a new macroblock wait until the output link has room for the header words that go
  // between the two macroblocks (5, or 9 with a picture header), so no level waits behind them.
  // The same wait lets the last coefficients of the previous macroblock leave the reciprocal, so
  // its output then holds the first coefficient of the new one.
  assign gap_open = records[0].picture_start ? gap == 4'd0 : gap <= 4'd4;
  assign block_start_ready = record_count != 2'd0 && blocks_written != 4'd0 && drift_block_available && error_block_space && (read_word != 8'd0 || (coefficient_valid && gap_open));
  assign read_go = buffer_read_slot_next && credits != 4'd0 && (in_block || block_start_ready);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      buffer_read <= 1'b0;
      buffer_read_address <= '0;
      read_macroblock_end <= 1'b0;
      drift_block_done <= 1'b0;
      read_half <= 1'b0;
      read_word <= '0;
      in_block <= 1'b0;
      gap <= '0;
    end else begin
      buffer_read <= read_go;
      drift_block_done <= read_go && read_word[4:0] == 5'd31;
      if (gap != 4'd0) begin
        gap <= gap - 4'd1;
      end
      if (read_go) begin
        buffer_read_address <= {read_half, read_word};
        read_macroblock_end <= read_word == 8'(LEVEL_WORDS - 1);
        in_block <= read_word[4:0] != 5'd31;
        if (read_word == 8'(LEVEL_WORDS - 1)) begin
          read_word <= '0;
          read_half <= ~read_half;
          gap <= 4'd9;
        end else begin
          read_word <= read_word + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      blocks_written <= '0;
      credits <= 4'(LEVEL_QUEUE_DEPTH);
    end else begin
      blocks_written <= blocks_written + 4'(buffer_block_written) - 4'(read_go && !in_block);
      credits <= credits + 4'(level_credit) - 4'(read_go);
    end
  end

  // POSITION AND DRIFT READ
  // The even level's position goes out in the issue cycle and the odd one's in the read cycle,
  // so the last drift read of a block ends with its last buffer read and the next block can start
  // in the following slot. Positions presented without a read are harmless reads.
  assign present_scan_position = buffer_read_slot_next ? {read_word[4:0], 1'b0} : {buffer_read_address[4:0], 1'b1};

  scan_order scan (
    .alternate_scan(records[0].alternate_scan),
    .scan_position(present_scan_position),
    .natural_position(present_position)
  );

  assign drift_read_position = present_position;

  assign present_tag.valid = buffer_read_slot_next ? read_go : buffer_read;
  assign present_tag.odd = ~buffer_read_slot_next;
  assign present_tag.intra = records[0].intra;
  assign present_tag.position = present_position;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int stage = 0; stage < PRE_STAGES; stage++) begin
        pre_tag[stage] <= '0;
      end
      for (int stage = 0; stage < DRIFT_DELAY; stage++) begin
        drift_delay[stage] <= '0;
      end
    end else begin
      pre_tag[0] <= present_tag;
      for (int stage = 1; stage < PRE_STAGES; stage++) begin
        pre_tag[stage] <= pre_tag[stage - 1];
      end
      drift_delay[0] <= drift_read_data;
      for (int stage = 1; stage < DRIFT_DELAY; stage++) begin
        drift_delay[stage] <= drift_delay[stage - 1];
      end
    end
  end

  // DEQUANTIZE, PARTIAL PRODUCTS
  // The magnitude is taken as the ones' complement plus the sign, and the sign's share of the
  // product (A for intra, 2A for non-intra) is added in the next stage instead of incrementing here.
  tag_t capture_tag;
  logic [11:0] capture_level;
  logic capture_sign;
  logic [10:0] capture_ones;
  logic capture_zero;
  logic [12:0] capture_operand;

  logic [27:0] capture_sum;
  logic [27:0] capture_carry;

  tag_t dequantize_tag;
  logic dequantize_sign;
  logic dequantize_zero;
  logic [26:0] dequantize_sum;
  logic [26:0] dequantize_carry;
  logic [15:0] dequantize_correction;
  logic [14:0] dequantize_divisor;
  logic [17:0] dequantize_reciprocal;

  assign capture_tag = pre_tag[PRE_STAGES - 1];
  assign capture_level = capture_tag.odd ? buffer_read_data[27:16] : buffer_read_data[11:0];
  assign capture_sign = capture_level[11];
  assign capture_ones = capture_level[10:0] ^ {11{capture_sign}};
  assign capture_zero = capture_level == 12'd0;
  assign capture_operand = capture_tag.intra ? {2'b00, capture_ones} : {1'b0, capture_ones, 1'b1};
  assign coefficient_take = capture_tag.valid;

  carry_save_multiplier #(
    .MULTIPLICAND_WIDTH(15),
    .MULTIPLIER_WIDTH(13)
  ) dequantize_multiplier (
    .multiplicand(coefficient_factor),
    .multiplier(capture_operand),
    .sum(capture_sum),
    .carry(capture_carry)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      dequantize_tag <= '0;
      dequantize_sign <= 1'b0;
      dequantize_zero <= 1'b0;
      dequantize_sum <= '0;
      dequantize_carry <= '0;
      dequantize_correction <= '0;
      dequantize_divisor <= '0;
      dequantize_reciprocal <= '0;
    end else begin
      dequantize_tag <= capture_tag;
      dequantize_sign <= capture_sign;
      dequantize_zero <= capture_zero;
      dequantize_sum <= capture_sum[26:0];
      dequantize_carry <= capture_carry[26:0];
      if (!capture_sign) begin
        dequantize_correction <= '0;
      end else if (capture_tag.intra) begin
        dequantize_correction <= {1'b0, coefficient_factor};
      end else begin
        dequantize_correction <= {coefficient_factor, 1'b0};
      end
      dequantize_divisor <= coefficient_divisor;
      dequantize_reciprocal <= coefficient_reciprocal;
    end
  end

  // DEQUANTIZE, FINAL ADD
  tag_t product_tag;
  logic product_sign;
  logic product_zero;
  logic [26:0] product_value;
  logic [14:0] product_divisor;
  logic [17:0] product_reciprocal;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      product_tag <= '0;
      product_sign <= 1'b0;
      product_zero <= 1'b0;
      product_value <= '0;
      product_divisor <= '0;
      product_reciprocal <= '0;
    end else begin
      product_tag <= dequantize_tag;
      product_sign <= dequantize_sign;
      product_zero <= dequantize_zero;
      product_value <= dequantize_sum + dequantize_carry + 27'(dequantize_correction);
      product_divisor <= dequantize_divisor;
      product_reciprocal <= dequantize_reciprocal;
    end
  end

  // SATURATION AND MISMATCH CONTROL
  logic [22:0] product_shifted;
  logic [11:0] product_magnitude;
  logic parity;
  logic parity_before;
  logic mismatch_toggle;
  logic [11:0] product_coefficient;

  tag_t coefficient_tag;
  logic [11:0] coefficient_value;
  logic [14:0] coefficient_divisor_delayed;
  logic [17:0] coefficient_reciprocal_delayed;

  assign product_shifted = product_tag.intra ? 23'(product_value >> 4) : 23'(product_value >> 5);

  always_comb begin
    if (product_zero) begin
      product_magnitude = '0;
    end else if (product_shifted[22:11] != '0) begin
      product_magnitude = product_sign ? 12'd2048 : 12'd2047;
    end else begin
      product_magnitude = {1'b0, product_shifted[10:0]};
    end
  end

  // Bit 0 of a two's complement value equals bit 0 of its magnitude, so the parity of the block's
  // sum is kept from the magnitudes.
  assign parity_before = product_tag.position == 6'd0 ? 1'b0 : parity;
  assign mismatch_toggle = product_tag.position == 6'd63 && !(parity_before ^ product_magnitude[0]);
  assign product_coefficient = (product_sign ? -product_magnitude : product_magnitude) ^ {11'd0, mismatch_toggle};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      parity <= 1'b0;
      coefficient_tag <= '0;
      coefficient_value <= '0;
      coefficient_divisor_delayed <= '0;
      coefficient_reciprocal_delayed <= '0;
    end else begin
      if (product_tag.valid) begin
        parity <= parity_before ^ product_magnitude[0];
      end
      coefficient_tag <= product_tag;
      coefficient_value <= product_coefficient;
      coefficient_divisor_delayed <= product_divisor;
      coefficient_reciprocal_delayed <= product_reciprocal;
    end
  end

  // DRIFT ADDITION AND DIVIDEND
  logic [12:0] drift_sum;
  logic [11:0] corrected;
  logic corrected_sign;
  logic [11:0] corrected_magnitude;

  tag_t dividend_tag;
  logic [11:0] dividend_corrected;
  logic [15:0] dividend_value;
  logic [14:0] dividend_divisor;
  logic [17:0] dividend_reciprocal;

  assign drift_sum = {coefficient_value[11], coefficient_value} + {drift_delay[DRIFT_DELAY - 1][11], drift_delay[DRIFT_DELAY - 1]};

  always_comb begin
    if (drift_sum[12:11] == 2'b01) begin
      corrected = 12'h7ff;
    end else if (drift_sum[12:11] == 2'b10) begin
      corrected = 12'h800;
    end else begin
      corrected = drift_sum[11:0];
    end
  end

  assign corrected_sign = corrected[11];
  assign corrected_magnitude = corrected_sign ? -corrected : corrected;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      dividend_tag <= '0;
      dividend_corrected <= '0;
      dividend_value <= '0;
      dividend_divisor <= '0;
      dividend_reciprocal <= '0;
    end else begin
      dividend_tag <= coefficient_tag;
      dividend_corrected <= corrected;
      dividend_value <= {corrected_magnitude, 4'd0} + (coefficient_tag.intra ? 16'(coefficient_divisor_delayed >> 1) : 16'd0);
      dividend_divisor <= coefficient_divisor_delayed;
      dividend_reciprocal <= coefficient_reciprocal_delayed;
    end
  end

  // QUOTIENT ESTIMATE, PARTIAL PRODUCTS
  // N times floor(2^17 / D), shifted down by 17, is above the quotient less 0.38, because N is at
  // most 48960. The low 15 bits of both rows are dropped, which takes off less than another 0.5,
  // so the estimate is still the quotient or one less. The estimate, remainder and single
  // correction follow the Microwatt FPU integer division commit.
  tag_t estimate_tag;
  logic [11:0] estimate_corrected;
  logic [15:0] estimate_dividend;
  logic [14:0] estimate_divisor;
  logic [18:0] estimate_sum;
  logic [18:0] estimate_carry;
  logic [33:0] dividend_sum;
  logic [33:0] dividend_carry;

  carry_save_multiplier #(
    .MULTIPLICAND_WIDTH(18),
    .MULTIPLIER_WIDTH(16)
  ) estimate_multiplier (
    .multiplicand(dividend_reciprocal),
    .multiplier(dividend_value),
    .sum(dividend_sum),
    .carry(dividend_carry)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      estimate_tag <= '0;
      estimate_corrected <= '0;
      estimate_dividend <= '0;
      estimate_divisor <= '0;
      estimate_sum <= '0;
      estimate_carry <= '0;
    end else begin
      estimate_tag <= dividend_tag;
      estimate_corrected <= dividend_corrected;
      estimate_dividend <= dividend_value;
      estimate_divisor <= dividend_divisor;
      estimate_sum <= dividend_sum[33:15];
      estimate_carry <= dividend_carry[33:15];
    end
  end

  // QUOTIENT ESTIMATE, FINAL ADD AND LIMIT
  logic [18:0] estimate_product;
  logic [16:0] estimate_quotient;

  tag_t quotient_tag;
  logic [11:0] quotient_corrected;
  logic [15:0] quotient_dividend;
  logic [14:0] quotient_divisor;
  logic [10:0] quotient_estimate;

  assign estimate_product = estimate_sum + estimate_carry;
  assign estimate_quotient = estimate_product[18:2];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      quotient_tag <= '0;
      quotient_corrected <= '0;
      quotient_dividend <= '0;
      quotient_divisor <= '0;
      quotient_estimate <= '0;
    end else begin
      quotient_tag <= estimate_tag;
      quotient_corrected <= estimate_corrected;
      quotient_dividend <= estimate_dividend;
      quotient_divisor <= estimate_divisor;
      quotient_estimate <= (estimate_quotient[16:11] != '0) ? 11'd2047 : estimate_quotient[10:0];
    end
  end

  // REMAINDER, PARTIAL PRODUCTS
  // A limited estimate of 2047 makes the product 2047 D, which is also the rebuilt value of a
  // saturated level.
  tag_t check_tag;
  logic [11:0] check_corrected;
  logic [15:0] check_dividend;
  logic [14:0] check_divisor;
  logic [10:0] check_estimate;
  logic [25:0] check_sum;
  logic [25:0] check_carry;
  logic [25:0] quotient_sum;
  logic [25:0] quotient_carry;

  carry_save_multiplier #(
    .MULTIPLICAND_WIDTH(15),
    .MULTIPLIER_WIDTH(11)
  ) check_multiplier (
    .multiplicand(quotient_divisor),
    .multiplier(quotient_estimate),
    .sum(quotient_sum),
    .carry(quotient_carry)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      check_tag <= '0;
      check_corrected <= '0;
      check_dividend <= '0;
      check_divisor <= '0;
      check_estimate <= '0;
      check_sum <= '0;
      check_carry <= '0;
    end else begin
      check_tag <= quotient_tag;
      check_corrected <= quotient_corrected;
      check_dividend <= quotient_dividend;
      check_divisor <= quotient_divisor;
      check_estimate <= quotient_estimate;
      check_sum <= quotient_sum;
      check_carry <= quotient_carry;
    end
  end

  // REMAINDER, FINAL ADD AND SUBTRACT
  // The product never exceeds N, so the remainder fits in 16 bits.
  logic [25:0] check_product;

  tag_t remainder_tag;
  logic [11:0] remainder_corrected;
  logic [14:0] remainder_divisor;
  logic [10:0] remainder_estimate;
  logic [25:0] remainder_product;
  logic [15:0] remainder_value;

  assign check_product = check_sum + check_carry;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      remainder_tag <= '0;
      remainder_corrected <= '0;
      remainder_divisor <= '0;
      remainder_estimate <= '0;
      remainder_product <= '0;
      remainder_value <= '0;
    end else begin
      remainder_tag <= check_tag;
      remainder_corrected <= check_corrected;
      remainder_divisor <= check_divisor;
      remainder_estimate <= check_estimate;
      remainder_product <= check_product;
      remainder_value <= check_dividend - check_product[15:0];
    end
  end

  // CORRECTION AND SATURATION
  logic remainder_increment;

  tag_t level_tag;
  logic level_sign;
  logic [11:0] level_corrected;
  logic [14:0] level_divisor;
  logic [10:0] level_magnitude;
  logic [25:0] level_product;    // L' times D

  assign remainder_increment = remainder_estimate != 11'd2047 && remainder_value >= {1'b0, remainder_divisor};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      level_tag <= '0;
      level_sign <= 1'b0;
      level_corrected <= '0;
      level_divisor <= '0;
      level_magnitude <= '0;
      level_product <= '0;
    end else begin
      level_tag <= remainder_tag;
      level_sign <= remainder_corrected[11];
      level_corrected <= remainder_corrected;
      level_divisor <= remainder_divisor;
      level_magnitude <= remainder_estimate + 11'(remainder_increment);
      level_product <= remainder_increment ? remainder_product + 26'(remainder_divisor) : remainder_product;
    end
  end

  // SIGN AND PACKING
  logic [11:0] level_signed;
  logic [11:0] level_even;

  assign level_signed = level_sign ? -{1'b0, level_magnitude} : {1'b0, level_magnitude};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      level_even <= '0;
      level_valid <= 1'b0;
      level_data <= '0;
    end else begin
      if (level_tag.valid && !level_tag.odd) begin
        level_even <= level_signed;
      end
      level_valid <= level_tag.valid && level_tag.odd;
      level_data <= {level_signed, level_even};
    end
  end

  // REBUILT COEFFICIENT
  logic [22:0] rebuilt_full;
  logic [11:0] rebuilt_magnitude;

  tag_t rebuilt_tag;
  logic [11:0] rebuilt_corrected;
  logic [11:0] rebuilt_value;

  always_comb begin
    if (level_tag.intra) begin
      rebuilt_full = 23'(level_product >> 4);
    end else if (level_magnitude == 11'd0) begin
      rebuilt_full = '0;
    end else begin
      rebuilt_full = 23'(({level_product, 1'b0} + 27'(level_divisor)) >> 5);
    end
  end

  always_comb begin
    if (rebuilt_full[22:11] != '0) begin
      rebuilt_magnitude = level_sign ? 12'd2048 : 12'd2047;
    end else begin
      rebuilt_magnitude = {1'b0, rebuilt_full[10:0]};
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      rebuilt_tag <= '0;
      rebuilt_corrected <= '0;
      rebuilt_value <= '0;
    end else begin
      rebuilt_tag <= level_tag;
      rebuilt_corrected <= level_corrected;
      rebuilt_value <= level_sign ? -rebuilt_magnitude : rebuilt_magnitude;
    end
  end

  // ERROR
  // C and R never have opposite signs, so C - R always fits in 12 bits and needs no saturation.
  logic [11:0] error_difference;

  assign error_difference = rebuilt_corrected - rebuilt_value;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      error_write <= 1'b0;
      error_position <= '0;
      error_coefficient <= '0;
      error_block_end <= 1'b0;
    end else begin
      error_write <= rebuilt_tag.valid;
      error_position <= rebuilt_tag.position;
      error_coefficient <= error_difference;
      error_block_end <= rebuilt_tag.valid && rebuilt_tag.position == 6'd63;
    end
  end

endmodule
