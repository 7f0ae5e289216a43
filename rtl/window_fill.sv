// Window column fetch over AXI into the slots of both compensation windows.
module window_fill
  import helvetios_rq_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  // COMPENSATION RECORDS
  input  logic compensation_valid,
  input  logic compensation_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  picture_t compensation_picture,     // scan, precision and error base are not used here
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic compensation_first,
  input  logic window_release,
  output logic window_ready,
  output logic [19:0][16:0] slot_tags,

  // WINDOW WRITES
  output logic window_write_valid,
  input  logic window_write_ready,
  output logic window_write_direction,
  output logic [1:0] window_write_macro,
  output logic [63:0] window_write_data,
  output logic [2:0] window_column_valid,          // west, middle, east column of window macros
  output logic [2:0] window_column_direction,
  output logic [2:0][1:0] window_column_macro,
  output logic [2:0][8:0] window_column_address,
  input  logic [1:0] window_luma_swap,              // per direction: the last luma rows read the even field
  input  logic window_late_rows,                    // compensation is past its luma rows but four

  // READ REQUESTS
  output logic read_request_valid,
  input  logic read_request_ready,
  output logic [2:0] read_request_id,
  output logic [27:0] read_request_address,
  output logic [4:0] read_request_length,

  // READ BEATS
  input  logic read_beat_valid,
  output logic read_beat_ready,
  input  logic [2:0] read_beat_id,
  input  logic [127:0] read_beat_data,
  input  logic read_beat_last,
  input  logic read_beat_error
);

  localparam int SLOTS = WINDOW_SLOTS;

  // Slots that hold no column of the picture carry a column number that no picture has, so that
  // a tag search never finds them.
  localparam logic [6:0] NO_COLUMN = 7'd127;

  typedef enum logic [3:0] {
    FETCH_IDLE,
    FETCH_DRAIN,
    FETCH_COLUMN,
    FETCH_LINES,
    FETCH_ADDRESS,
    FETCH_SPLIT,
    FETCH_FIRST_BURST,
    FETCH_SECOND_BURST,
    FETCH_DONE
  } fetch_state_t;

  fetch_state_t fetch_state;

  // PICTURE
  logic picture_active;
  logic first_taken;
  logic [1:0] picture_type;
  logic frame_picture;
  logic [6:0] width;
  logic [6:0] height;
  logic [6:0] rows;
  logic [23:0] forward_base;
  logic [23:0] backward_base;
  logic both_directions;
  logic [2:0] reach;                          // columns right of the head, at most 4

  logic handshake;
  logic picture_start;
  logic release_counted;
  logic [2:0] unreleased;
  logic [2:0] unreleased_next;
  logic [2:0] skipped_releases;

  assign handshake = compensation_valid & compensation_ready;
  assign picture_start = compensation_valid & compensation_first & (~picture_active | first_taken);
  assign release_counted = window_release & (unreleased != 3'd0);
  assign unreleased_next = unreleased + {2'b00, handshake} - {2'b00, release_counted};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      picture_active <= 1'b0;
      first_taken <= 1'b0;
      picture_type <= PICTURE_I;
      frame_picture <= 1'b1;
      width <= 7'd1;
      height <= 7'd1;
      rows <= 7'd1;
      forward_base <= '0;
      backward_base <= '0;
      both_directions <= 1'b0;
      reach <= '0;
    end else if (picture_start) begin
      picture_active <= 1'b1;
      first_taken <= compensation_ready;
      picture_type <= compensation_picture.picture_type;
      frame_picture <= compensation_picture.structure == STRUCTURE_FRAME;
      width <= compensation_picture.width;
      height <= compensation_picture.height;

      if (compensation_picture.structure == STRUCTURE_FRAME) begin
        rows <= compensation_picture.height;
      end else begin
        rows <= compensation_picture.height >> 1;
      end

      forward_base <= compensation_picture.forward_base;
      backward_base <= compensation_picture.backward_base;
      both_directions <= compensation_picture.picture_type == PICTURE_B;

      if (compensation_picture.width > 7'd4) begin
        reach <= 3'd4;
      end else begin
        reach <= 3'(compensation_picture.width - 7'd1);
      end
    end else if (handshake) begin
      first_taken <= 1'b1;
    end
  end

  // Records of the previous picture that compensation has taken but not yet released are skipped,
  // so that their releases do not move the new picture's head.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      unreleased <= '0;
      skipped_releases <= '0;
    end else begin
      unreleased <= unreleased_next;

      if (picture_start) begin
        skipped_releases <= unreleased - {2'b00, release_counted};
      end else if (release_counted && skipped_releases != 3'd0) begin
        skipped_releases <= skipped_releases - 3'd1;
      end
    end
  end

  // HEAD OF COMPENSATION
  logic head_advance;
  logic [6:0] head_column;
  logic [12:0] row_end;                       // sequence number of the row's last column
  logic [12:0] window_low;                    // first column of the head's window
  logic [12:0] window_high;                   // last column of the head's window

  assign head_advance = release_counted & ~picture_start & (skipped_releases == 3'd0);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      head_column <= '0;
      row_end <= '0;
      window_low <= '0;
      window_high <= '0;
    end else if (picture_start) begin
      head_column <= '0;
      row_end <= 13'(compensation_picture.width - 7'd1);

      window_low <= '0;

      if (compensation_picture.width > 7'd4) begin
        window_high <= 13'd4;
      end else begin
        window_high <= 13'(compensation_picture.width - 7'd1);
      end
    end else if (head_advance) begin
      if (head_column == width - 7'd1) begin
        head_column <= '0;
        row_end <= row_end + 13'(width);
        window_low <= row_end + 13'd1;
        window_high <= row_end + 13'd1 + 13'(reach);
      end else begin
        head_column <= head_column + 7'd1;

        if (head_column >= 7'd4) begin
          window_low <= window_low + 13'd1;
        end

        if (window_high != row_end) begin
          window_high <= window_high + 13'd1;
        end
      end
    end
  end

  // PLANE SIZE
  logic multiplier_start;
  logic multiplier_busy;
  logic [13:0] picture_area;                  // width times height in macroblocks

  assign multiplier_start = picture_start;

  serial_multiplier area_multiplier (
    .clk(clk),
    .reset_n(reset_n),
    .start(multiplier_start),
    .multiplicand(compensation_picture.width),
    .multiplier(compensation_picture.height),
    .busy(multiplier_busy),
    .product(picture_area)
  );

  // READ CONTEXTS
  logic [7:0] context_busy;
  logic [8:0] context_word [8];
  logic [7:0] context_step4;
  logic [3:0] context_slot [8];
  logic [7:0] context_more;                   // the part's second burst is still to come
  logic [7:0] context_error;

  // SLOTS
  logic [6:0] tag_column [SLOTS];
  logic [6:0] tag_row [SLOTS];
  logic [2:0] tag_valid [2][SLOTS];
  logic [3:0] remaining [SLOTS];              // parts not yet answered

  // FETCH POSITION
  logic [12:0] fetch_sequence;
  logic [6:0] fetch_column;
  logic [6:0] fetch_row;
  logic [3:0] fetch_slot;
  logic [8:0] fetch_slot_word;
  logic [17:0] luma_column_offset;            // in beats from the frame base
  logic [17:0] chroma_column_offset;
  logic [12:0] complete_sequence;             // columns before this one are answered
  logic [3:0] complete_slot;

  logic fetch_picture_end;
  logic fetch_behind;
  logic fetch_allowed;
  logic [2:0] head_offset;                    // head's distance from window_low, at most 4
  logic fetch_skip;
  logic fetch_allocate;
  logic fetch_next_column;
  logic drain_done;
  logic complete_advance;

  logic [1:0] part;                           // 0 luma even, 1 luma odd, 2 chroma even, 3 chroma odd
  logic [1:0] part_step;                      // chroma even, chroma odd, first luma field, second luma field
  logic [1:0] luma_swap;                      // per direction: the odd luma field is fetched first
  logic part_direction;
  logic split;

  assign fetch_picture_end = fetch_row == rows;
  assign fetch_behind = fetch_sequence < window_low;

  // A column is allocated only when every column before it has been answered, and at most five columns
  // past the head. At a row start window_low stays at the row's first column while the head moves on,
  // and a fill that ran further ahead would let an out-of-order memory mix the next columns' beats, last
  // luma field included, into the writes and reads of the column that compensation needs next.
  assign head_offset = (head_column >= 7'd4) ? 3'd4 : head_column[2:0];
  assign fetch_allowed = (fetch_sequence - window_low <= 13'(head_offset) + 13'd5)
                       & (fetch_sequence == complete_sequence);
  assign fetch_skip = fetch_state == FETCH_COLUMN && !fetch_picture_end && fetch_behind;
  assign fetch_allocate = fetch_state == FETCH_COLUMN && !fetch_picture_end && !fetch_behind && fetch_allowed;
  assign drain_done = fetch_state == FETCH_DRAIN && !multiplier_busy && skipped_releases == 3'd0
                      && context_busy == 8'd0;
  assign complete_advance = complete_sequence != fetch_sequence && remaining[complete_slot] == 4'd0;

  // LINE RANGE
  logic luma;
  logic parity;
  logic signed [11:0] line_start;
  logic [9:0] line_limit;
  logic signed [11:0] line_end;
  logic [9:0] line_first;
  logic [9:0] line_last;
  logic [3:0] top_clipped;                   // lines above the picture
  logic [17:0] column_offset;

  // PART ORDER
  // A column fetches chroma first and then luma, one field after the other, each for the forward and then the
  // backward window. Compensation reads a macroblock's luma rows before its chroma rows, and the fill writes
  // the column for the next macroblock while it does, so the chroma macros take their writes while they are
  // free. Where the macroblock reads only one luma field of a direction, that field's macro is busy in four
  // cycles of eight during the luma rows, and it is fetched second (luma_swap), after the other field.
  assign part = {~part_step[1], part_step[0] ^ (part_step[1] & luma_swap[part_direction])};
  assign luma = ~part[1];
  assign parity = part[0];

  always_comb begin
    if (luma && frame_picture) begin
      line_start = $signed({2'b00, fetch_row, 3'b000}) - 12'sd8;
    end else if (luma) begin
      line_start = $signed({1'b0, fetch_row, 4'b0000}) - 12'sd4;
    end else if (frame_picture) begin
      line_start = $signed({3'b000, fetch_row, 2'b00}) - 12'sd4;
    end else begin
      line_start = $signed({2'b00, fetch_row, 3'b000}) - 12'sd2;
    end

    if (luma) begin
      line_limit = {height, 3'b000};
      line_end = line_start + 12'sd23;
    end else begin
      line_limit = {1'b0, height, 2'b00};
      line_end = line_start + 12'sd11;
    end

    if (line_start < 12'sd0) begin
      line_first = '0;
      top_clipped = 4'(-line_start);
    end else begin
      line_first = line_start[9:0];
      top_clipped = '0;
    end

    if (line_end >= $signed({2'b00, line_limit})) begin
      line_last = line_limit - 10'd1;
    end else begin
      line_last = line_end[9:0];
    end

    if (luma && parity) begin
      column_offset = luma_column_offset + {8'd0, height, 3'b000};
    end else if (luma) begin
      column_offset = luma_column_offset;
    end else if (parity) begin
      column_offset = chroma_column_offset + {9'd0, height, 2'b00};
    end else begin
      column_offset = chroma_column_offset;
    end
  end

  logic [9:0] part_first;
  logic [4:0] part_count;
  logic [3:0] part_clipped;
  logic [17:0] part_offset;

  always_ff @(posedge clk) begin
    if (fetch_state == FETCH_LINES) begin
      part_first <= line_first;
      part_count <= 5'(line_last - line_first + 10'd1);
      part_clipped <= top_clipped;
      part_offset <= column_offset;
    end
  end

  // BURST ADDRESS
  logic [27:0] part_base;
  logic [8:0] part_word_offset;
  logic [27:0] part_address;
  logic [8:0] part_word;
  logic part_step4;

  always_comb begin
    if (part_direction) begin
      part_base = {backward_base, 4'b0000};
    end else begin
      part_base = {forward_base, 4'b0000};
    end

    if (luma) begin
      part_word_offset = {4'd0, part_clipped, 1'b0};
    end else if (frame_picture) begin
      part_word_offset = {3'd0, part_clipped, 1'b0, 1'b0} + {7'd0, parity, 1'b0};
    end else if (parity) begin
      part_word_offset = 9'd24 + {4'd0, part_clipped, 1'b0};
    end else begin
      part_word_offset = {4'd0, part_clipped, 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_state == FETCH_ADDRESS) begin
      part_address <= part_base + {10'd0, part_offset} + {18'd0, part_first};
      part_word <= fetch_slot_word + part_word_offset;
      part_step4 <= ~luma & frame_picture;
    end
  end

  // BURST SPLIT
  logic [8:0] page_room;                      // beats to the next 4 KB boundary
  logic [27:0] burst_address [2];
  logic [4:0] burst_length [2];               // beats minus one
  logic [8:0] burst_word [2];
  logic [8:0] split_word_offset;

  assign page_room = 9'd256 - {1'b0, part_address[7:0]};

  always_comb begin
    if (part_step4) begin
      split_word_offset = {page_room[6:0], 2'b00};
    end else begin
      split_word_offset = {page_room[7:0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_state == FETCH_SPLIT) begin
      burst_address[0] <= part_address;
      burst_word[0] <= part_word;
      burst_address[1] <= part_address + {19'd0, page_room};
      burst_word[1] <= part_word + split_word_offset;

      if ({4'd0, part_count} > page_room) begin
        burst_length[0] <= 5'(page_room - 9'd1);
        burst_length[1] <= part_count - 5'(page_room) - 5'd1;
      end else begin
        burst_length[0] <= part_count - 5'd1;
        burst_length[1] <= '0;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      split <= 1'b0;
    end else if (fetch_state == FETCH_SPLIT) begin
      split <= {4'd0, part_count} > page_room;
    end
  end

  // BURST REQUEST
  // Each part has an ID of its own. A part split at a 4 KB boundary sends its second burst on the same ID
  // right after the first, and AXI returns the two in order, so its beats continue the first burst's
  // context and no read latency is spent with the read data channel idle.
  logic burst_second;
  logic [2:0] burst_id;
  logic fetch_issue;
  logic fetch_part_done;

  assign burst_second = fetch_state == FETCH_SECOND_BURST;
  assign burst_id = {part_direction, part};
  assign read_request_valid = burst_second
                            | ((fetch_state == FETCH_FIRST_BURST) & ~context_busy[burst_id]
                               & (window_late_rows | (part_step != 2'd3)));
  assign read_request_id = burst_id;
  assign read_request_address = burst_address[burst_second];
  assign read_request_length = burst_length[burst_second];
  assign fetch_issue = read_request_valid & read_request_ready;
  assign fetch_part_done = fetch_issue & (burst_second | ~split);
  assign fetch_next_column = fetch_part_done & (part_step == 2'd3) & (part_direction | ~both_directions);

  // FETCH SEQUENCE
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fetch_state <= FETCH_IDLE;
      part_step <= '0;
      part_direction <= 1'b0;
      luma_swap <= '0;
    end else if (picture_start) begin
      fetch_state <= FETCH_DRAIN;
    end else begin
      case (fetch_state)
        FETCH_DRAIN: begin
          if (drain_done && picture_type == PICTURE_I) begin
            fetch_state <= FETCH_DONE;
          end else if (drain_done) begin
            fetch_state <= FETCH_COLUMN;
          end
        end

        FETCH_COLUMN: begin
          if (fetch_picture_end) begin
            fetch_state <= FETCH_DONE;
          end else if (fetch_allocate) begin
            fetch_state <= FETCH_LINES;
            part_step <= '0;
            part_direction <= 1'b0;
          end
        end

        FETCH_LINES: begin
          fetch_state <= FETCH_ADDRESS;
        end

        FETCH_ADDRESS: begin
          fetch_state <= FETCH_SPLIT;
        end

        FETCH_SPLIT: begin
          fetch_state <= FETCH_FIRST_BURST;
        end

        FETCH_FIRST_BURST, FETCH_SECOND_BURST: begin
          if (fetch_issue && !burst_second && split) begin
            fetch_state <= FETCH_SECOND_BURST;
          end else if (fetch_next_column) begin
            fetch_state <= FETCH_COLUMN;
          end else if (fetch_part_done && both_directions && !part_direction) begin
            fetch_state <= FETCH_LINES;
            part_direction <= 1'b1;
          end else if (fetch_part_done) begin
            fetch_state <= FETCH_LINES;
            part_direction <= 1'b0;
            part_step <= part_step + 2'd1;
            if (part_step == 2'd1) begin
              luma_swap <= window_luma_swap;
            end
          end
        end

        default: begin
          fetch_state <= fetch_state;
        end
      endcase
    end
  end

  // FETCH POSITION UPDATE
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fetch_sequence <= '0;
      fetch_column <= '0;
      fetch_row <= '0;
      fetch_slot <= '0;
      fetch_slot_word <= '0;
      luma_column_offset <= '0;
      chroma_column_offset <= '0;
    end else if (drain_done) begin
      fetch_sequence <= '0;
      fetch_column <= '0;
      fetch_row <= '0;
      fetch_slot <= '0;
      fetch_slot_word <= '0;
      luma_column_offset <= '0;
      chroma_column_offset <= {picture_area, 4'b0000};
    end else if (fetch_skip || fetch_next_column) begin
      fetch_sequence <= fetch_sequence + 13'd1;

      if (fetch_slot == 4'(SLOTS - 1)) begin
        fetch_slot <= '0;
        fetch_slot_word <= '0;
      end else begin
        fetch_slot <= fetch_slot + 4'd1;
        fetch_slot_word <= fetch_slot_word + 9'd48;
      end

      if (fetch_column == width - 7'd1) begin
        fetch_column <= '0;
        fetch_row <= fetch_row + 7'd1;
        luma_column_offset <= '0;
        chroma_column_offset <= {picture_area, 4'b0000};
      end else begin
        fetch_column <= fetch_column + 7'd1;
        luma_column_offset <= luma_column_offset + {7'd0, height, 4'b0000};
        chroma_column_offset <= chroma_column_offset + {8'd0, height, 3'b000};
      end
    end
  end

  // COMPLETION ORDER
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      complete_sequence <= '0;
      complete_slot <= '0;
    end else if (drain_done) begin
      complete_sequence <= '0;
      complete_slot <= '0;
    end else if (complete_advance) begin
      complete_sequence <= complete_sequence + 13'd1;

      if (complete_slot == 4'(SLOTS - 1)) begin
        complete_slot <= '0;
      end else begin
        complete_slot <= complete_slot + 4'd1;
      end
    end
  end

  // WINDOW WRITE REGISTER
  logic write_load;
  logic beat_take;
  logic half;
  logic write_burst_end;
  logic [2:0] write_id;
  logic write_answered;

  assign write_load = ~window_write_valid | window_write_ready;
  assign beat_take = read_beat_valid & write_load;
  assign read_beat_ready = write_load & half;
  assign write_answered = window_write_valid & window_write_ready & write_burst_end;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      window_write_valid <= 1'b0;
      half <= 1'b0;
    end else if (beat_take) begin
      window_write_valid <= 1'b1;
      half <= ~half;
    end else if (write_load) begin
      window_write_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      window_write_direction <= 1'b0;
      window_write_macro <= '0;
      window_write_data <= '0;
      write_burst_end <= 1'b0;
      write_id <= '0;
    end else if (beat_take) begin
      window_write_direction <= read_beat_id[2];
      window_write_macro <= {read_beat_id[1], read_beat_id[0] & ~read_beat_id[1]};
      write_burst_end <= half & read_beat_last;
      write_id <= read_beat_id;

      if (half) begin
        window_write_data <= read_beat_data[127:64];
      end else begin
        window_write_data <= read_beat_data[63:0];
      end
    end
  end

  // WINDOW WRITE COPIES
  // Each column of two window macros gets its own copy of the write valid, target and address, kept
  // through synthesis and placed beside its macros, so that no register drives all six. One copy for
  // all six had 1.2 to 1.5 ns slews at the slow corner. The originals keep the handshake.
  for (genvar c = 0; c < 3; c++) begin : column
    (* keep *) logic valid;
    (* keep *) logic direction;
    (* keep *) logic [1:0] macro;
    (* keep *) logic [8:0] address;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        valid <= 1'b0;
      end else if (beat_take) begin
        valid <= 1'b1;
      end else if (write_load) begin
        valid <= 1'b0;
      end
    end

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        direction <= 1'b0;
        macro <= '0;
        address <= '0;
      end else if (beat_take) begin
        direction <= read_beat_id[2];
        macro <= {read_beat_id[1], read_beat_id[0] & ~read_beat_id[1]};
        address <= context_word[read_beat_id] | {8'd0, half};
      end
    end

    assign window_column_valid[c] = valid;
    assign window_column_direction[c] = direction;
    assign window_column_macro[c] = macro;
    assign window_column_address[c] = address;
  end

  // READ CONTEXT UPDATE
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      context_busy <= '0;
      context_step4 <= '0;
      context_more <= '0;
      context_error <= '0;
      for (int i = 0; i < 8; i++) begin
        context_word[i] <= '0;
        context_slot[i] <= '0;
      end
    end else begin
      if (fetch_issue && !burst_second) begin
        context_busy[burst_id] <= 1'b1;
        context_more[burst_id] <= split;
        context_word[burst_id] <= burst_word[0];
        context_step4[burst_id] <= ~luma & frame_picture;
        context_slot[burst_id] <= fetch_slot;
        context_error[burst_id] <= 1'b0;
      end

      if (beat_take && half) begin
        if (context_step4[read_beat_id]) begin
          context_word[read_beat_id] <= context_word[read_beat_id] + 9'd4;
        end else begin
          context_word[read_beat_id] <= context_word[read_beat_id] + 9'd2;
        end

        if (read_beat_error) begin
          context_error[read_beat_id] <= 1'b1;
        end
      end

      if (write_answered) begin
        context_busy[write_id] <= context_more[write_id];
        context_more[write_id] <= 1'b0;
      end
    end
  end

  // SLOT TAGS
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        tag_column[s] <= NO_COLUMN;
        tag_row[s] <= '0;
        tag_valid[0][s] <= '0;
        tag_valid[1][s] <= '0;
        remaining[s] <= '0;
      end
    end else if (drain_done) begin
      for (int s = 0; s < SLOTS; s++) begin
        tag_column[s] <= NO_COLUMN;
        tag_valid[0][s] <= '0;
        tag_valid[1][s] <= '0;
        remaining[s] <= '0;
      end
    end else begin
      if (fetch_skip) begin
        tag_column[fetch_slot] <= NO_COLUMN;
      end else if (fetch_allocate) begin
        tag_column[fetch_slot] <= fetch_column;
      end

      // The chroma lines start valid and an error on either chroma part clears them. Compensation reads no
      // tag of a slot before every part of the slot is answered.
      if (fetch_skip) begin
        tag_valid[0][fetch_slot] <= '0;
        tag_valid[1][fetch_slot] <= '0;
      end else if (fetch_allocate) begin
        tag_valid[0][fetch_slot] <= 3'b100;
        tag_valid[1][fetch_slot] <= 3'b100;
      end

      if (fetch_skip || fetch_allocate) begin
        tag_row[fetch_slot] <= fetch_row;
      end

      if (fetch_allocate && both_directions) begin
        remaining[fetch_slot] <= 4'd8;
      end else if (fetch_allocate) begin
        remaining[fetch_slot] <= 4'd4;
      end else if (fetch_skip) begin
        remaining[fetch_slot] <= 4'd0;
      end

      if (write_answered && !context_more[write_id]) begin
        remaining[context_slot[write_id]] <= remaining[context_slot[write_id]] - 4'd1;

        if (!write_id[1]) begin
          tag_valid[write_id[2]][context_slot[write_id]][write_id[0]] <= ~context_error[write_id];
        end else if (context_error[write_id]) begin
          tag_valid[write_id[2]][context_slot[write_id]][2] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_tags[d * SLOTS + s] = {tag_valid[d][s], tag_row[s], tag_column[s]};
      end
    end
  end

  // WINDOW READY
  logic window_complete;

  assign window_complete = complete_sequence > window_high;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      window_ready <= 1'b0;
    end else if (picture_start || head_advance) begin
      window_ready <= 1'b0;
    end else if (picture_type == PICTURE_I) begin
      window_ready <= picture_active;
    end else begin
      window_ready <= (fetch_state != FETCH_IDLE) && (fetch_state != FETCH_DRAIN) && window_complete;
    end
  end

endmodule
