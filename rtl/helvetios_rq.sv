// Drift-compensated MPEG-2 requantizer for one program.
module helvetios_rq
  import helvetios_rq_pkg::*;
#(
  parameter int TRANSFORM_MULTIPLIERS = 4  // multipliers in each one-dimensional transform stage, 3 to 6
) (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,

  // INPUT LINK
  input  logic in_valid,
  output logic in_ready,
  input  logic [31:0] in_data,
  input  logic [7:0] in_scale,

  // OUTPUT LINK
  output logic out_valid,
  input  logic out_ready,
  output logic [31:0] out_data,

  // AXI READ ADDRESS
  output logic [3:0] axi_arid,
  output logic [31:0] axi_araddr,
  output logic [7:0] axi_arlen,
  output logic [2:0] axi_arsize,
  output logic [1:0] axi_arburst,
  output logic axi_arvalid,
  input  logic axi_arready,

  // AXI READ DATA
  input  logic [3:0] axi_rid,
  input  logic [127:0] axi_rdata,
  input  logic [1:0] axi_rresp,
  input  logic axi_rlast,
  input  logic axi_rvalid,
  output logic axi_rready,

  // AXI WRITE ADDRESS
  output logic [3:0] axi_awid,
  output logic [31:0] axi_awaddr,
  output logic [7:0] axi_awlen,
  output logic [2:0] axi_awsize,
  output logic [1:0] axi_awburst,
  output logic axi_awvalid,
  input  logic axi_awready,

  // AXI WRITE DATA
  output logic [127:0] axi_wdata,
  output logic [15:0] axi_wstrb,
  output logic axi_wlast,
  output logic axi_wvalid,
  input  logic axi_wready,

  // AXI WRITE RESPONSE
  input  logic [3:0] axi_bid,
  input  logic [1:0] axi_bresp,
  input  logic axi_bvalid,
  output logic axi_bready,

  // REGISTER RING
  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,
  input  logic [1:0] ring_node,

  // TEST
  input  logic scan_mode,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] scan_in,            // chains are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] scan_out
);

  // RESETS
  logic core_reset_n;
  logic ring_core_reset_n;
  logic ring_reset_n;

  // CONFIGURATION AND COUNTS
  logic enable;
  logic count_out_of_window;
  logic count_read_error;
  logic count_write_error;
  logic count_format_error;

  // RECORDS
  logic picture_valid;
  logic picture_ready;
  picture_t picture;
  logic macroblock_valid;
  logic macroblock_ready;
  macroblock_t macroblock;

  logic compensation_valid;
  logic compensation_ready;
  picture_t compensation_picture;
  macroblock_t compensation_macroblock;
  logic compensation_first;

  logic requantization_valid;
  logic requantization_ready;
  picture_t requantization_picture;
  macroblock_t requantization_macroblock;

  logic writeback_valid;
  logic writeback_ready;
  picture_t writeback_picture;
  macroblock_t writeback_macroblock;
  logic writeback_idle;

  // PASS-THROUGH WORDS
  logic passthrough_valid;
  logic passthrough_ready;
  logic [31:0] passthrough_data;
  logic passthrough_commit;
  logic passthrough_cancel;

  // COEFFICIENT BUFFER
  logic buffer_read_slot_next;
  logic buffer_read;
  logic [8:0] buffer_read_address;
  logic [31:0] buffer_read_data;
  logic buffer_block_written;

  // MATRIX SETS
  logic matrix_write;
  logic matrix_write_set;
  logic matrix_write_non_intra;
  logic [4:0] matrix_write_pair;
  logic [15:0] matrix_write_weights;
  logic [1:0] matrix_set_busy;
  logic macroblock_issued;
  logic macroblock_issued_set;
  logic macroblock_weighted;
  logic macroblock_weighted_set;
  logic weight_set;
  logic weight_intra;
  logic [5:0] weight_position;
  logic [7:0] weight;

  // WINDOW
  logic window_ready;
  logic window_release;
  logic [19:0][16:0] slot_tags;
  logic window_write_valid;
  logic window_write_ready;
  logic window_write_direction;
  logic [1:0] window_write_macro;
  logic [63:0] window_write_data;
  logic [2:0] window_column_valid;
  logic [2:0] window_column_direction;
  logic [2:0][1:0] window_column_macro;
  logic [2:0][8:0] window_column_address;
  logic [1:0] window_luma_swap;
  logic window_late_rows;

  // DRIFT
  logic drift_valid;
  logic drift_ready;
  logic [7:0] drift_sample;
  logic drift_block_available;
  logic [5:0] drift_read_position;
  logic [11:0] drift_read_data;
  logic drift_block_done;

  // RECIPROCAL
  logic start_valid;
  logic start_ready;
  logic start_intra;
  logic start_matrix_set;
  logic start_alternate_scan;
  logic [1:0] start_dc_precision;
  logic [6:0] start_old_scale;
  logic [6:0] start_new_scale;
  logic coefficient_take;
  logic coefficient_valid;
  logic [14:0] coefficient_factor;
  logic [14:0] coefficient_divisor;
  logic [17:0] coefficient_reciprocal;

  // ERROR AND RESIDUAL
  logic error_block_space;
  logic error_write;
  logic [5:0] error_position;
  logic [11:0] error_coefficient;
  logic error_block_end;
  logic residual_valid;
  logic residual_ready;
  logic [7:0] residual_sample;

  // LEVELS
  logic level_valid;
  logic [23:0] level_data;
  logic level_credit;

  // AXI REQUESTS
  logic read_request_valid;
  logic read_request_ready;
  logic [2:0] read_request_id;
  logic [27:0] read_request_address;
  logic [4:0] read_request_length;
  logic read_beat_valid;
  logic read_beat_ready;
  logic [2:0] read_beat_id;
  logic [127:0] read_beat_data;
  logic read_beat_last;
  logic read_beat_error;
  logic write_request_valid;
  logic write_request_ready;
  logic [1:0] write_request_part;
  logic [27:0] write_request_address;
  logic [4:0] write_request_length;
  logic write_data_valid;
  logic write_data_ready;
  logic [127:0] write_data;
  logic write_data_last;
  logic write_idle;

  // RESET SYNCHRONIZERS
  // The core reset is released in both domains, so that it clears both ends of every crossing.
  reset_synchronizer core_reset_synchronizer (
    .clk(clk),
    .reset_n_in(rst_n),
    .scan_mode(scan_mode),
    .reset_n_out(core_reset_n)
  );

  reset_synchronizer ring_core_reset_synchronizer (
    .clk(ring_clk),
    .reset_n_in(rst_n),
    .scan_mode(scan_mode),
    .reset_n_out(ring_core_reset_n)
  );

  reset_synchronizer ring_reset_synchronizer (
    .clk(ring_clk),
    .reset_n_in(ring_rst_n),
    .scan_mode(scan_mode),
    .reset_n_out(ring_reset_n)
  );

  assign scan_out = '0;

  // REGISTER RING
  register_ring ring (
    .clk(clk),
    .reset_n(core_reset_n),
    .ring_clk(ring_clk),
    .ring_reset_n(ring_reset_n),
    .ring_core_reset_n(ring_core_reset_n),
    .scan_enable(scan_en),
    .ring_node(ring_node),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .enable(enable),
    .count_out_of_window(count_out_of_window),
    .count_read_error(count_read_error),
    .count_write_error(count_write_error),
    .count_format_error(count_format_error)
  );

  // LEVEL INPUT
  level_input input_link (
    .clk(clk),
    .reset_n(core_reset_n),
    .enable(enable),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_scale(in_scale),
    .picture_valid(picture_valid),
    .picture_ready(picture_ready),
    .picture(picture),
    .macroblock_valid(macroblock_valid),
    .macroblock_ready(macroblock_ready),
    .macroblock(macroblock),
    .passthrough_valid(passthrough_valid),
    .passthrough_ready(passthrough_ready),
    .passthrough_data(passthrough_data),
    .passthrough_commit(passthrough_commit),
    .passthrough_cancel(passthrough_cancel),
    .buffer_read_slot_next(buffer_read_slot_next),
    .buffer_read(buffer_read),
    .buffer_read_address(buffer_read_address),
    .buffer_read_data(buffer_read_data),
    .buffer_block_written(buffer_block_written),
    .matrix_write(matrix_write),
    .matrix_write_set(matrix_write_set),
    .matrix_write_non_intra(matrix_write_non_intra),
    .matrix_write_pair(matrix_write_pair),
    .matrix_write_weights(matrix_write_weights),
    .matrix_set_busy(matrix_set_busy),
    .macroblock_issued(macroblock_issued),
    .macroblock_issued_set(macroblock_issued_set),
    .count_format_error(count_format_error)
  );

  // WEIGHT MATRICES
  matrix_store matrices (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_enable(scan_en),
    .matrix_write(matrix_write),
    .matrix_write_set(matrix_write_set),
    .matrix_write_non_intra(matrix_write_non_intra),
    .matrix_write_pair(matrix_write_pair),
    .matrix_write_weights(matrix_write_weights),
    .matrix_set_busy(matrix_set_busy),
    .macroblock_issued(macroblock_issued),
    .macroblock_issued_set(macroblock_issued_set),
    .macroblock_weighted(macroblock_weighted),
    .macroblock_weighted_set(macroblock_weighted_set),
    .weight_set(weight_set),
    .weight_intra(weight_intra),
    .weight_position(weight_position),
    .weight(weight)
  );

  // SEQUENCER
  macroblock_sequencer sequencer (
    .clk(clk),
    .reset_n(core_reset_n),
    .picture_valid(picture_valid),
    .picture_ready(picture_ready),
    .picture(picture),
    .macroblock_valid(macroblock_valid),
    .macroblock_ready(macroblock_ready),
    .macroblock(macroblock),
    .compensation_valid(compensation_valid),
    .compensation_ready(compensation_ready),
    .compensation_picture(compensation_picture),
    .compensation_macroblock(compensation_macroblock),
    .compensation_first(compensation_first),
    .requantization_valid(requantization_valid),
    .requantization_ready(requantization_ready),
    .requantization_picture(requantization_picture),
    .requantization_macroblock(requantization_macroblock),
    .writeback_valid(writeback_valid),
    .writeback_ready(writeback_ready),
    .writeback_picture(writeback_picture),
    .writeback_macroblock(writeback_macroblock),
    .writeback_idle(writeback_idle)
  );

  // WINDOW FILL
  window_fill fill (
    .clk(clk),
    .reset_n(core_reset_n),
    .compensation_valid(compensation_valid),
    .compensation_ready(compensation_ready),
    .compensation_picture(compensation_picture),
    .compensation_first(compensation_first),
    .window_release(window_release),
    .window_ready(window_ready),
    .slot_tags(slot_tags),
    .window_write_valid(window_write_valid),
    .window_write_ready(window_write_ready),
    .window_write_direction(window_write_direction),
    .window_write_macro(window_write_macro),
    .window_write_data(window_write_data),
    .window_column_valid(window_column_valid),
    .window_column_direction(window_column_direction),
    .window_column_macro(window_column_macro),
    .window_column_address(window_column_address),
    .window_luma_swap(window_luma_swap),
    .window_late_rows(window_late_rows),
    .read_request_valid(read_request_valid),
    .read_request_ready(read_request_ready),
    .read_request_id(read_request_id),
    .read_request_address(read_request_address),
    .read_request_length(read_request_length),
    .read_beat_valid(read_beat_valid),
    .read_beat_ready(read_beat_ready),
    .read_beat_id(read_beat_id),
    .read_beat_data(read_beat_data),
    .read_beat_last(read_beat_last),
    .read_beat_error(read_beat_error)
  );

  // MOTION COMPENSATION
  motion_compensation compensation (
    .clk(clk),
    .reset_n(core_reset_n),
    .compensation_valid(compensation_valid),
    .compensation_ready(compensation_ready),
    .compensation_picture(compensation_picture),
    .compensation_macroblock(compensation_macroblock),
    .window_ready(window_ready),
    .window_release(window_release),
    .slot_tags(slot_tags),
    .window_write_valid(window_write_valid),
    .window_write_ready(window_write_ready),
    .window_write_direction(window_write_direction),
    .window_write_macro(window_write_macro),
    .window_write_data(window_write_data),
    .window_column_valid(window_column_valid),
    .window_column_direction(window_column_direction),
    .window_column_macro(window_column_macro),
    .window_column_address(window_column_address),
    .window_luma_swap(window_luma_swap),
    .window_late_rows(window_late_rows),
    .drift_valid(drift_valid),
    .drift_ready(drift_ready),
    .drift_sample(drift_sample),
    .count_out_of_window(count_out_of_window)
  );

  // FORWARD DCT
  forward_dct #(
    .TRANSFORM_MULTIPLIERS(TRANSFORM_MULTIPLIERS)
  ) drift_transform (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_enable(scan_en),
    .drift_valid(drift_valid),
    .drift_ready(drift_ready),
    .drift_sample(drift_sample),
    .drift_block_available(drift_block_available),
    .drift_read_position(drift_read_position),
    .drift_read_data(drift_read_data),
    .drift_block_done(drift_block_done)
  );

  // RECIPROCAL
  reciprocal divisor (
    .clk(clk),
    .reset_n(core_reset_n),
    .start_valid(start_valid),
    .start_ready(start_ready),
    .start_intra(start_intra),
    .start_matrix_set(start_matrix_set),
    .start_alternate_scan(start_alternate_scan),
    .start_dc_precision(start_dc_precision),
    .start_old_scale(start_old_scale),
    .start_new_scale(start_new_scale),
    .coefficient_take(coefficient_take),
    .coefficient_valid(coefficient_valid),
    .coefficient_factor(coefficient_factor),
    .coefficient_divisor(coefficient_divisor),
    .coefficient_reciprocal(coefficient_reciprocal),
    .weight_set(weight_set),
    .weight_intra(weight_intra),
    .weight_position(weight_position),
    .weight_read(weight),
    .macroblock_weighted(macroblock_weighted),
    .macroblock_weighted_set(macroblock_weighted_set)
  );

`ifndef SYNTHESIS
  // A weight is loaded only from a set with a macroblock in flight.
  always_ff @(posedge clk) begin
    if (core_reset_n && divisor.advance && divisor.position_valid && matrices.in_flight[weight_set] == 3'd0) begin
      $error("weight of matrix set %0d read with no macroblock in flight", weight_set);
    end
  end
`endif

  // REQUANTIZER
  requantizer requantization (
    .clk(clk),
    .reset_n(core_reset_n),
    .requantization_valid(requantization_valid),
    .requantization_ready(requantization_ready),
    .requantization_picture(requantization_picture),
    .requantization_macroblock(requantization_macroblock),
    .start_valid(start_valid),
    .start_ready(start_ready),
    .start_intra(start_intra),
    .start_matrix_set(start_matrix_set),
    .start_alternate_scan(start_alternate_scan),
    .start_dc_precision(start_dc_precision),
    .start_old_scale(start_old_scale),
    .start_new_scale(start_new_scale),
    .coefficient_take(coefficient_take),
    .coefficient_valid(coefficient_valid),
    .coefficient_factor(coefficient_factor),
    .coefficient_divisor(coefficient_divisor),
    .coefficient_reciprocal(coefficient_reciprocal),
    .buffer_read_slot_next(buffer_read_slot_next),
    .buffer_read(buffer_read),
    .buffer_read_address(buffer_read_address),
    .buffer_read_data(buffer_read_data),
    .buffer_block_written(buffer_block_written),
    .drift_block_available(drift_block_available),
    .drift_read_position(drift_read_position),
    .drift_read_data(drift_read_data),
    .drift_block_done(drift_block_done),
    .error_block_space(error_block_space),
    .error_write(error_write),
    .error_position(error_position),
    .error_coefficient(error_coefficient),
    .error_block_end(error_block_end),
    .level_valid(level_valid),
    .level_data(level_data),
    .level_credit(level_credit)
  );

  // LEVEL OUTPUT
  level_output output_link (
    .clk(clk),
    .reset_n(core_reset_n),
    .passthrough_valid(passthrough_valid),
    .passthrough_ready(passthrough_ready),
    .passthrough_data(passthrough_data),
    .passthrough_commit(passthrough_commit),
    .passthrough_cancel(passthrough_cancel),
    .level_valid(level_valid),
    .level_data(level_data),
    .level_credit(level_credit),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data)
  );

  // INVERSE DCT
  inverse_dct #(
    .TRANSFORM_MULTIPLIERS(TRANSFORM_MULTIPLIERS)
  ) error_transform (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_enable(scan_en),
    .error_block_space(error_block_space),
    .error_write(error_write),
    .error_position(error_position),
    .error_coefficient(error_coefficient),
    .error_block_end(error_block_end),
    .residual_valid(residual_valid),
    .residual_ready(residual_ready),
    .residual_sample(residual_sample)
  );

  // ERROR WRITE-BACK
  error_writeback writeback (
    .clk(clk),
    .reset_n(core_reset_n),
    .writeback_valid(writeback_valid),
    .writeback_ready(writeback_ready),
    .writeback_picture(writeback_picture),
    .writeback_macroblock(writeback_macroblock),
    .writeback_idle(writeback_idle),
    .residual_valid(residual_valid),
    .residual_ready(residual_ready),
    .residual_sample(residual_sample),
    .write_request_valid(write_request_valid),
    .write_request_ready(write_request_ready),
    .write_request_part(write_request_part),
    .write_request_address(write_request_address),
    .write_request_length(write_request_length),
    .write_data_valid(write_data_valid),
    .write_data_ready(write_data_ready),
    .write_data(write_data),
    .write_data_last(write_data_last),
    .write_idle(write_idle)
  );

  // AXI MASTER
  axi_master memory_port (
    .clk(clk),
    .reset_n(core_reset_n),
    .enable(enable),
    .read_request_valid(read_request_valid),
    .read_request_ready(read_request_ready),
    .read_request_id(read_request_id),
    .read_request_address(read_request_address),
    .read_request_length(read_request_length),
    .read_beat_valid(read_beat_valid),
    .read_beat_ready(read_beat_ready),
    .read_beat_id(read_beat_id),
    .read_beat_data(read_beat_data),
    .read_beat_last(read_beat_last),
    .read_beat_error(read_beat_error),
    .write_request_valid(write_request_valid),
    .write_request_ready(write_request_ready),
    .write_request_part(write_request_part),
    .write_request_address(write_request_address),
    .write_request_length(write_request_length),
    .write_data_valid(write_data_valid),
    .write_data_ready(write_data_ready),
    .write_data(write_data),
    .write_data_last(write_data_last),
    .write_idle(write_idle),
    .count_read_error(count_read_error),
    .count_write_error(count_write_error),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready)
  );

endmodule
