// Drift prediction from the forward and backward error windows.
module motion_compensation
  import helvetios_rq_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  // COMPENSATION RECORDS
  input  logic compensation_valid,
  output logic compensation_ready,
  input  picture_t compensation_picture,
  input  macroblock_t compensation_macroblock,

  // WINDOW PROGRESS
  input  logic window_ready,
  output logic window_release,
  input  logic [19:0][16:0] slot_tags,  // {valid[2:0], row, column}, direction x 10 + slot

  // WINDOW WRITES
  input  logic window_write_valid,
  output logic window_write_ready,
  input  logic window_write_direction,
  input  logic [1:0] window_write_macro,
  input  logic [63:0] window_write_data,
  input  logic [2:0] window_column_valid,       // copies for the west, middle and east columns
  input  logic [2:0] window_column_direction,
  input  logic [2:0][1:0] window_column_macro,
  input  logic [2:0][8:0] window_column_address,
  output logic [1:0] window_luma_swap,             // per direction: the last luma rows read the even field
  output logic window_late_rows,                   // the last four luma rows or later, or no macroblock

  // DRIFT
  output logic drift_valid,
  input  logic drift_ready,
  output logic [7:0] drift_sample,

  output logic count_out_of_window
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CHECK,
    STATE_WAIT_WINDOW,
    STATE_FILL,
    STATE_DECIDE,
    STATE_ISSUE,
    STATE_PLAN,
    STATE_RELEASE
  } state_t;

  localparam logic [5:0] LAST_ROW = 6'd47;

  state_t state;
  logic [1:0] step;
  logic [5:0] row;
  logic alive;
  logic accept;
  logic issue_allowed;
  logic issuing;

  logic prepared_busy;
  logic prepared_full;
  logic load;

  // MACROBLOCK RECORD
  logic frame_picture;
  logic window_needed;
  logic [6:0] picture_width;
  logic [6:0] picture_height;
  logic [6:0] mb_x;
  logic [6:0] mb_y;
  logic field_motion;
  logic field_dct;
  logic [1:0] direction_used;
  vector_t [3:0] vectors;  // 2 x direction + index

  logic picture_predicted;
  logic picture_bidirectional;

  assign picture_predicted = (compensation_picture.picture_type == PICTURE_P) | (compensation_picture.picture_type == PICTURE_B);
  assign picture_bidirectional = compensation_picture.picture_type == PICTURE_B;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_picture <= 1'b0;
      window_needed <= 1'b0;
      picture_width <= 7'd0;
      picture_height <= 7'd0;
      mb_x <= 7'd0;
      mb_y <= 7'd0;
      field_motion <= 1'b0;
      field_dct <= 1'b0;
      direction_used <= 2'd0;
    end else if (accept) begin
      frame_picture <= compensation_picture.structure == STRUCTURE_FRAME;
      window_needed <= picture_predicted;
      picture_width <= compensation_picture.width;
      picture_height <= compensation_picture.height;
      mb_x <= compensation_macroblock.mb_x;
      mb_y <= compensation_macroblock.mb_y;
      field_motion <= compensation_macroblock.field_motion;
      field_dct <= compensation_macroblock.field_dct & (compensation_picture.structure == STRUCTURE_FRAME);
      direction_used[0] <= ~compensation_macroblock.intra & picture_predicted & compensation_macroblock.forward;
      direction_used[1] <= ~compensation_macroblock.intra & picture_bidirectional & compensation_macroblock.backward;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      vectors[0] <= compensation_macroblock.forward_first;
      vectors[1] <= compensation_macroblock.forward_second;
      vectors[2] <= compensation_macroblock.backward_first;
      vectors[3] <= compensation_macroblock.backward_second;
    end
  end

  // CONTROL
  assign compensation_ready = alive & (state == STATE_IDLE);
  assign accept = compensation_valid & compensation_ready;

  // A row claims the prepared buffer at its first read, so the buffer must be empty or handed on in that cycle.
  assign issue_allowed = (step != 2'd0) | ~prepared_busy | load;
  assign issuing = (state == STATE_ISSUE) & issue_allowed;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      alive <= 1'b0;
      state <= STATE_IDLE;
      step <= 2'd0;
      row <= 6'd0;
      window_release <= 1'b0;
    end else begin
      alive <= 1'b1;
      window_release <= 1'b0;

      case (state)
        STATE_IDLE: begin
          if (accept) begin
            state <= STATE_CHECK;
            step <= 2'd0;
            row <= 6'd0;
          end
        end

        // Window ready is ignored for two cycles, because it still describes the previous macroblock.
        STATE_CHECK: begin
          step <= step + 2'd1;
          if (step == 2'd1) begin
            state <= STATE_WAIT_WINDOW;
            step <= 2'd0;
          end
        end

        STATE_WAIT_WINDOW: begin
          if (window_ready | ~window_needed) begin
            state <= STATE_FILL;
          end
        end

        STATE_FILL: begin
          step <= step + 2'd1;
          if (step == 2'd2) begin
            state <= STATE_DECIDE;
            step <= 2'd0;
          end
        end

        STATE_DECIDE: begin
          state <= STATE_ISSUE;
        end

        STATE_ISSUE: begin
          if (issue_allowed) begin
            step <= step + 2'd1;
            if (step == 2'd3) begin
              if (row == LAST_ROW) begin
                state <= STATE_RELEASE;
                window_release <= 1'b1;
              end else begin
                state <= STATE_PLAN;
                row <= row + 6'd1;
              end
            end
          end
        end

        STATE_PLAN: begin
          step <= step + 2'd1;
          if (step == 2'd1) begin
            state <= STATE_ISSUE;
            step <= 2'd0;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // VECTOR CHECK
  logic check_active;
  logic [1:0] check_index;
  logic check_result_valid;
  logic [1:0] check_result_index;
  logic check_result_outside;
  logic [8:0] check_luma_columns;
  logic [8:0] check_chroma_columns;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      check_active <= 1'b0;
      check_index <= 2'd0;
    end else if (accept) begin
      check_active <= 1'b1;
      check_index <= 2'd0;
    end else if (check_active) begin
      check_index <= check_index + 2'd1;
      if (check_index == 2'd3) begin
        check_active <= 1'b0;
      end
    end
  end

  vector_window_check bounds (
    .clk(clk),
    .reset_n(reset_n),
    .check_valid(check_active),
    .check_index(check_index),
    .horizontal(vectors[check_index].horizontal),
    .vertical(vectors[check_index].vertical),
    .frame_picture(frame_picture),
    .field_motion(field_motion),
    .mb_x(mb_x),
    .mb_y(mb_y),
    .width(picture_width),
    .height(picture_height),
    .result_valid(check_result_valid),
    .result_index(check_result_index),
    .result_outside(check_result_outside),
    .luma_columns(check_luma_columns),
    .chroma_columns(check_chroma_columns)
  );

  logic [3:0] vector_outside;
  logic [3:0][8:0] vector_luma_columns;
  logic [3:0][8:0] vector_chroma_columns;

  always_ff @(posedge clk) begin
    if (check_result_valid) begin
      vector_outside[check_result_index] <= check_result_outside;
      vector_luma_columns[check_result_index] <= check_luma_columns;
      vector_chroma_columns[check_result_index] <= check_chroma_columns;
    end
  end

  // SLOT TABLE
  // Three window columns are looked up a cycle, column 0 of the table being mb_x - 4.
  logic [1:0][9:0] row_match;
  logic [2:0][6:0] fill_column;
  logic [1:0][2:0][3:0] fill_slot;
  logic [1:0][2:0][2:0] fill_valid;
  logic [1:0][8:0][3:0] table_slot;
  logic [1:0][8:0][2:0] table_valid;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      fill_column[c] = mb_x + 7'(3 * int'(step) + c) - 7'd4;
    end

    for (int d = 0; d < 2; d++) begin
      for (int s = 0; s < 10; s++) begin
        row_match[d][s] = slot_tags[10 * d + s][13:7] == mb_y;
      end

      for (int c = 0; c < 3; c++) begin
        fill_slot[d][c] = 4'd0;
        fill_valid[d][c] = 3'd0;
        for (int s = 0; s < 10; s++) begin
          if (row_match[d][s] && (slot_tags[10 * d + s][6:0] == fill_column[c])) begin
            fill_slot[d][c] = fill_slot[d][c] | 4'(s);
            fill_valid[d][c] = fill_valid[d][c] | slot_tags[10 * d + s][16:14];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      for (int r = 0; r < 9; r++) begin
        if ((state == STATE_FILL) && (int'(step) == r / 3)) begin
          table_slot[d][r] <= fill_slot[d][r % 3];
          table_valid[d][r] <= fill_valid[d][r % 3];
        end
      end
    end
  end

  // LUMA FIELD ORDER
  // Where the last luma rows of a direction read one field, the fill fetches that field last, so that its
  // macro takes the writes after compensation has left it. Frame motion, and field motion with frame DCT
  // and two fields, spread the reads over both macros.
  for (genvar d = 0; d < 2; d++) begin : luma_field
    logic both_fields;

    assign both_fields = frame_picture & (~field_motion
                       | (~field_dct & (vectors[2 * d].field_select != vectors[2 * d + 1].field_select)));
    assign window_luma_swap[d] = ~both_fields & ~vectors[2 * d + int'(field_motion)].field_select;
  end

  // The fill holds back the reads of the last luma field until the last four luma rows, so that even a
  // memory that answers them first writes that field after compensation has left it.
  localparam logic [5:0] LATE_ROW = 6'd28;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      window_late_rows <= 1'b1;
    end else begin
      window_late_rows <= ~((state == STATE_FILL || state == STATE_DECIDE || state == STATE_ISSUE
                             || state == STATE_PLAN) && row < LATE_ROW);
    end
  end

  // OUT-OF-WINDOW DECISION
  logic [3:0] vector_bad;
  logic [3:0] vector_used;
  logic [1:0] direction_on;
  logic [3:0] count_pending;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic both_parities;
      logic needs_even;
      logic needs_odd;
      logic [8:0] luma_valid;
      logic [8:0] chroma_valid;

      both_parities = frame_picture & ~field_motion;
      needs_even = both_parities | ~vectors[k].field_select;
      needs_odd = both_parities | vectors[k].field_select;

      for (int r = 0; r < 9; r++) begin
        luma_valid[r] = (~needs_even | table_valid[k / 2][r][0]) & (~needs_odd | table_valid[k / 2][r][1]);
        chroma_valid[r] = table_valid[k / 2][r][2];
      end

      vector_bad[k] = vector_outside[k]
                    | (|(vector_luma_columns[k] & ~luma_valid))
                    | (|(vector_chroma_columns[k] & ~chroma_valid));
      vector_used[k] = direction_used[k / 2] & ((k % 2 == 0) | field_motion);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      direction_on <= 2'd0;
      count_pending <= 4'd0;
      count_out_of_window <= 1'b0;
    end else begin
      // Pulses are kept a cycle apart so that each one is seen as a separate count.
      count_out_of_window <= (|count_pending) & ~count_out_of_window;

      if (state == STATE_DECIDE) begin
        direction_on[0] <= direction_used[0] & ~(vector_bad[0] | (field_motion & vector_bad[1]));
        direction_on[1] <= direction_used[1] & ~(vector_bad[2] | (field_motion & vector_bad[3]));
        count_pending <= vector_used & vector_bad;
      end else if (!count_out_of_window) begin
        count_pending <= count_pending & (count_pending - 4'd1);
      end
    end
  end

  // ROW PLAN, VECTOR PARTS
  logic [2:0] block;
  logic [2:0] block_line;
  logic plane_chroma;
  logic [3:0] line;
  logic vector_index;

  always_comb begin
    block = row[5:3];
    block_line = row[2:0];
    plane_chroma = block[2];

    if (plane_chroma) begin
      line = {1'b0, block_line};
    end else if (field_dct) begin
      line = {block_line, block[1]};
    end else begin
      line = {block[1], block_line};
    end

    if (frame_picture) begin
      vector_index = field_motion & line[0];
    end else begin
      vector_index = field_motion & (plane_chroma ? line[2] : line[3]);
    end
  end

  logic [1:0][11:0] next_horizontal;
  logic [1:0][11:0] next_vertical;
  logic [1:0] next_horizontal_half;
  logic [1:0] next_vertical_half;
  logic [1:0] next_field_select;

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      logic [12:0] horizontal;
      logic [12:0] vertical;
      logic [12:0] chroma_horizontal;
      logic [12:0] chroma_vertical;

      horizontal = vectors[2 * d + int'(vector_index)].horizontal;
      vertical = vectors[2 * d + int'(vector_index)].vertical;
      next_field_select[d] = vectors[2 * d + int'(vector_index)].field_select;

      // Chroma vectors are halved toward zero.
      chroma_horizontal = 13'($signed(horizontal + 13'(horizontal[12])) >>> 1);
      chroma_vertical = 13'($signed(vertical + 13'(vertical[12])) >>> 1);

      if (plane_chroma) begin
        next_horizontal[d] = chroma_horizontal[12:1];
        next_vertical[d] = chroma_vertical[12:1];
        next_horizontal_half[d] = chroma_horizontal[0];
        next_vertical_half[d] = chroma_vertical[0];
      end else begin
        next_horizontal[d] = horizontal[12:1];
        next_vertical[d] = vertical[12:1];
        next_horizontal_half[d] = horizontal[0];
        next_vertical_half[d] = vertical[0];
      end
    end
  end

  logic plan_chroma;
  logic plan_cr;
  logic plan_right;
  logic [3:0] plan_line;
  logic [1:0][11:0] plan_horizontal;
  logic [1:0][11:0] plan_vertical;
  logic [1:0] plan_horizontal_half;
  logic [1:0] plan_vertical_half;
  logic [1:0] plan_field_select;

  always_ff @(posedge clk) begin
    plan_chroma <= plane_chroma;
    plan_cr <= plane_chroma & block[0];
    plan_right <= ~plane_chroma & block[0];
    plan_line <= line;
    plan_horizontal <= next_horizontal;
    plan_vertical <= next_vertical;
    plan_horizontal_half <= next_horizontal_half;
    plan_vertical_half <= next_vertical_half;
    plan_field_select <= next_field_select;
  end

  // ROW PLAN, WINDOW WORDS
  logic [1:0][3:0] next_column_first;
  logic [1:0][3:0] next_column_second;
  logic [1:0] next_half_first;
  logic [1:0] next_half_second;
  logic [1:0][2:0] next_offset;
  logic [1:0][1:0] next_macro_first;
  logic [1:0][1:0] next_macro_second;
  logic [1:0][4:0] next_index_first;
  logic [1:0][4:0] next_index_second;

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      logic [7:0] position;
      logic [7:0] position_second;
      logic [7:0] vertical;
      logic [7:0] frame_line;
      logic [7:0] field_line;
      logic field_select;

      vertical = plan_vertical[d][7:0];
      field_select = plan_field_select[d];

      // COLUMNS
      if (plan_chroma) begin
        position = plan_horizontal[d][7:0] + 8'd32;
        position_second = position + 8'd8;
        next_column_first[d] = position[6:3];
        next_column_second[d] = position_second[6:3];
        next_half_first[d] = plan_cr;
        next_half_second[d] = plan_cr;
      end else begin
        position = plan_horizontal[d][7:0] + (plan_right ? 8'd72 : 8'd64);
        position_second = position + 8'd8;
        next_column_first[d] = position[7:4];
        next_column_second[d] = position_second[7:4];
        next_half_first[d] = position[3];
        next_half_second[d] = position_second[3];
      end

      next_offset[d] = position[2:0];

      // LINES
      frame_line = 8'd0;
      field_line = 8'd0;
      if (plan_chroma) begin
        next_macro_first[d] = 2'd2;
        next_macro_second[d] = 2'd2;
        if (frame_picture && !field_motion) begin
          frame_line = {4'd0, plan_line} + vertical + 8'd8;
          next_index_first[d] = frame_line[4:0];
          next_index_second[d] = frame_line[4:0] + 5'd1;
        end else if (frame_picture) begin
          field_line = {6'd0, plan_line[2:1]} + vertical + 8'd4;
          next_index_first[d] = {field_line[3:0], field_select};
          next_index_second[d] = {field_line[3:0] + 4'd1, field_select};
        end else begin
          field_line = {4'd0, plan_line} + vertical + (field_select ? 8'd14 : 8'd2);
          next_index_first[d] = field_line[4:0];
          next_index_second[d] = field_line[4:0] + 5'd1;
        end
      end else if (frame_picture && !field_motion) begin
        frame_line = {4'd0, plan_line} + vertical + 8'd16;
        next_macro_first[d] = {1'b0, frame_line[0]};
        next_macro_second[d] = {1'b0, ~frame_line[0]};
        next_index_first[d] = frame_line[5:1];
        next_index_second[d] = frame_line[5:1] + {4'd0, frame_line[0]};
      end else begin
        if (frame_picture) begin
          field_line = {5'd0, plan_line[3:1]} + vertical + 8'd8;
        end else begin
          field_line = {4'd0, plan_line} + vertical + 8'd4;
        end
        next_macro_first[d] = {1'b0, field_select};
        next_macro_second[d] = {1'b0, field_select};
        next_index_first[d] = field_line[4:0];
        next_index_second[d] = field_line[4:0] + 5'd1;
      end
    end
  end

  logic [1:0][3:0] word_column_first;
  logic [1:0][3:0] word_column_second;
  logic [1:0] word_half_first;
  logic [1:0] word_half_second;
  logic [1:0][2:0] word_offset;
  logic [1:0][1:0] line_macro_first;
  logic [1:0][1:0] line_macro_second;
  logic [1:0][4:0] line_index_first;
  logic [1:0][4:0] line_index_second;
  logic [1:0] row_horizontal_half;
  logic [1:0] row_vertical_half;

  always_ff @(posedge clk) begin
    word_column_first <= next_column_first;
    word_column_second <= next_column_second;
    word_half_first <= next_half_first;
    word_half_second <= next_half_second;
    word_offset <= next_offset;
    line_macro_first <= next_macro_first;
    line_macro_second <= next_macro_second;
    line_index_first <= next_index_first;
    line_index_second <= next_index_second;
    row_horizontal_half <= plan_horizontal_half;
    row_vertical_half <= plan_vertical_half;
  end

  // READ ISSUE
  logic [1:0][2:0] read_select;
  logic [1:0][8:0] read_address;
  logic [1:0][8:0] issue_address;
  logic [1:0][1:0] issue_macro;

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      logic [3:0] column;
      logic half;
      logic [4:0] index;
      logic [3:0] slot;

      column = step[0] ? word_column_second[d] : word_column_first[d];
      half = step[0] ? word_half_second[d] : word_half_first[d];
      index = step[1] ? line_index_second[d] : line_index_first[d];
      issue_macro[d] = step[1] ? line_macro_second[d] : line_macro_first[d];

      slot = 4'd0;
      for (int r = 0; r < 9; r++) begin
        if (int'(column) == r) begin
          slot = table_slot[d][r];
        end
      end

      issue_address[d] = {slot, 5'd0} + {1'b0, slot, 4'd0} + {3'd0, index, half};
    end
  end


  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_select <= '0;
    end else begin
      for (int d = 0; d < 2; d++) begin
        if (issuing && direction_on[d]) begin
          read_select[d] <= 3'd1 << issue_macro[d];
        end else begin
          read_select[d] <= 3'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      if (issuing) begin
        read_address[d] <= issue_address[d];
      end
    end
  end

  // READ TAGS
  // Read data is in the wrapper's capture register on the third cycle after the issue decision.
  logic [2:0] tag_valid;
  logic [2:0][1:0] tag_step;
  logic [2:0][1:0] tag_read;
  logic [2:0][1:0][1:0] tag_macro;
  logic [2:0][1:0][2:0] tag_offset;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tag_valid <= 3'd0;
      tag_step <= '0;
      tag_read <= '0;
      tag_macro <= '0;
      tag_offset <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], issuing};
      tag_step[0] <= step;
      tag_read[0] <= issuing ? direction_on : 2'd0;
      tag_macro[0] <= issue_macro;
      tag_offset[0] <= word_offset;

      for (int t = 1; t < 3; t++) begin
        tag_step[t] <= tag_step[t - 1];
        tag_read[t] <= tag_read[t - 1];
        tag_macro[t] <= tag_macro[t - 1];
        tag_offset[t] <= tag_offset[t - 1];
      end
    end
  end

  // WINDOW MACROS
  logic [1:0][2:0][63:0] window_data;
  logic write_target_busy;

  always_comb begin
    case (window_write_macro)
      2'd0: write_target_busy = read_select[window_write_direction][0];
      2'd1: write_target_busy = read_select[window_write_direction][1];
      2'd2: write_target_busy = read_select[window_write_direction][2];
      default: write_target_busy = 1'b0;
    endcase
  end
  assign window_write_ready = alive & ~write_target_busy;

  // Forward luma is the west column, chroma the middle one and backward luma the east one.
  for (genvar d = 0; d < 2; d++) begin : direction
    for (genvar m = 0; m < 3; m++) begin : macro
      localparam int COLUMN = (m == 2) ? 1 : 2 * d;
      logic write_hit;

      assign write_hit = window_column_valid[COLUMN]
                       & (window_column_direction[COLUMN] == 1'(d))
                       & (window_column_macro[COLUMN] == 2'(m))
                       & ~read_select[d][m];

      sram_512x64 window (
        .clk(clk),
        .reset_n(reset_n),
        .select(read_select[d][m] | write_hit),
        .write(~read_select[d][m]),
        .address(read_select[d][m] ? read_address[d] : window_column_address[COLUMN]),
        .write_data(window_write_data),
        .read_data(window_data[d][m])
      );
    end
  end

  // PREPARED AND ACTIVE ROWS
  logic [1:0] prepared_horizontal_half;
  logic [1:0] prepared_vertical_half;
  logic [1:0] prepared_on;
  logic [1:0] prepared_used;
  logic [1:0] active_horizontal_half;
  logic [1:0] active_vertical_half;
  logic [1:0] active_on;
  logic [1:0] active_used;
  logic active_valid;
  logic [2:0] active_sample;
  logic advance;
  logic emit;
  logic shift;

  assign advance = ~drift_valid | drift_ready;
  assign emit = active_valid & advance;
  assign load = prepared_full & (~active_valid | (emit & (active_sample == 3'd7)));
  assign shift = emit & ~load;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      prepared_busy <= 1'b0;
      prepared_full <= 1'b0;
      prepared_horizontal_half <= 2'd0;
      prepared_vertical_half <= 2'd0;
      prepared_on <= 2'd0;
      prepared_used <= 2'd0;
      active_valid <= 1'b0;
      active_sample <= 3'd0;
      active_horizontal_half <= 2'd0;
      active_vertical_half <= 2'd0;
      active_on <= 2'd0;
      active_used <= 2'd0;
    end else begin
      if (issuing && (step == 2'd0)) begin
        prepared_busy <= 1'b1;
        prepared_horizontal_half <= row_horizontal_half;
        prepared_vertical_half <= row_vertical_half;
        prepared_on <= direction_on;
        prepared_used <= direction_used;
      end else if (load) begin
        prepared_busy <= 1'b0;
      end

      if (tag_valid[2] && (tag_step[2] == 2'd3)) begin
        prepared_full <= 1'b1;
      end else if (load) begin
        prepared_full <= 1'b0;
      end

      if (load) begin
        active_valid <= 1'b1;
        active_sample <= 3'd0;
        active_horizontal_half <= prepared_horizontal_half;
        active_vertical_half <= prepared_vertical_half;
        active_on <= prepared_on;
        active_used <= prepared_used;
      end else if (emit) begin
        active_sample <= active_sample + 3'd1;
        if (active_sample == 3'd7) begin
          active_valid <= 1'b0;
        end
      end
    end
  end

  logic [1:0][7:0] prediction;

  for (genvar d = 0; d < 2; d++) begin : lane
    prediction_lane filter (
      .clk(clk),
      .even_data(window_data[d][0]),
      .odd_data(window_data[d][1]),
      .chroma_data(window_data[d][2]),
      .capture(tag_valid[2] & tag_read[2][d]),
      .capture_macro(tag_macro[2][d]),
      .capture_step(tag_step[2]),
      .capture_offset(tag_offset[2][d]),
      .load(load),
      .shift(shift),
      .horizontal_half(active_horizontal_half[d]),
      .vertical_half(active_vertical_half[d]),
      .prediction(prediction[d])
    );
  end

  // FILTERED SAMPLES
  logic filtered_valid;
  logic [1:0][7:0] filtered;
  logic [1:0] filtered_on;
  logic filtered_average;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      filtered_valid <= 1'b0;
      filtered_on <= 2'd0;
      filtered_average <= 1'b0;
    end else if (advance) begin
      filtered_valid <= emit;
      filtered_on <= active_on;
      filtered_average <= &active_used;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      filtered <= prediction;
    end
  end

  // DIRECTION AVERAGE
  logic [8:0] forward_term;
  logic [8:0] backward_term;
  logic [8:0] direction_sum;
  logic [8:0] rounded_sum;
  logic [7:0] average;

  always_comb begin
    forward_term = filtered_on[0] ? {filtered[0][7], filtered[0]} : 9'd0;
    backward_term = filtered_on[1] ? {filtered[1][7], filtered[1]} : 9'd0;
    direction_sum = forward_term + backward_term;
    rounded_sum = direction_sum + 9'd1;
    average = filtered_average ? rounded_sum[8:1] : direction_sum[7:0];
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      drift_valid <= 1'b0;
      drift_sample <= 8'd0;
    end else if (advance) begin
      drift_valid <= filtered_valid;
      if (filtered_valid) begin
        drift_sample <= average;
      end
    end
  end

endmodule
