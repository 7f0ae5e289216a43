// Input link parser, macroblock records and coefficient buffer writes.
module level_input
  import helvetios_rq_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic enable,

  // INPUT LINK
  input  logic in_valid,
  output logic in_ready,
  input  logic [31:0] in_data,
  input  logic [7:0] in_scale,

  // RECORDS
  output logic picture_valid,
  input  logic picture_ready,
  output picture_t picture,
  output logic macroblock_valid,
  input  logic macroblock_ready,
  output macroblock_t macroblock,

  // PASS-THROUGH WORDS
  output logic passthrough_valid,
  input  logic passthrough_ready,
  output logic [31:0] passthrough_data,
  output logic passthrough_commit,        // last word of a picture or macroblock header group
  output logic passthrough_cancel,        // discard the open group

  // COEFFICIENT BUFFER
  output logic buffer_read_slot_next,     // next cycle is a read cycle
  input  logic buffer_read,
  input  logic [8:0] buffer_read_address,
  output logic [31:0] buffer_read_data,
  output logic buffer_block_written,      // 32 more level words are in the buffer

  // MATRIX SETS
  output logic matrix_write,
  output logic matrix_write_set,
  output logic matrix_write_non_intra,
  output logic [4:0] matrix_write_pair,
  output logic [15:0] matrix_write_weights,
  input  logic [1:0] matrix_set_busy,
  output logic macroblock_issued,
  output logic macroblock_issued_set,

  output logic count_format_error
);

  localparam int QUEUE_DEPTH = 3;
  localparam logic [6:0] SCALE_MAX = 7'd112;
  localparam logic [6:0] SET_WORDS = 7'd64;

  typedef enum logic [2:0] {
    STATE_DROP,
    STATE_ADDRESS,
    STATE_MACROBLOCK,
    STATE_VECTOR,
    STATE_LEVEL,
    STATE_PICTURE
  } state_t;

  // PORT REGISTERS
  logic in_valid_port;
  logic [31:0] in_data_port;
  logic [7:0] in_scale_port;
  logic in_ready_previous;
  logic arrived;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      in_valid_port <= 1'b0;
      in_data_port <= '0;
      in_scale_port <= '0;
      in_ready_previous <= 1'b0;
    end else begin
      in_valid_port <= in_valid;
      in_data_port <= in_data;
      in_scale_port <= in_scale;
      in_ready_previous <= in_ready;
    end
  end

  assign arrived = in_valid_port && in_ready_previous;

  // INPUT QUEUE
  // Ready leaves the port register, so it must allow for the word in the port register and one more.
  logic [31:0] queue_data [QUEUE_DEPTH];
  logic [7:0] queue_scale [QUEUE_DEPTH];
  logic [1:0] queue_count;
  logic [1:0] queue_count_next;
  logic pop;
  logic head_valid;
  logic [31:0] head;
  logic [2:0] kind;

  assign head_valid = queue_count != 2'd0;
  assign head = queue_data[0];
  assign kind = head[31:29];
  assign queue_count_next = queue_count + 2'(arrived) - 2'(pop);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        queue_data[entry] <= '0;
        queue_scale[entry] <= '0;
      end
      queue_count <= '0;
      in_ready <= 1'b0;
    end else begin
      if (pop) begin
        for (int entry = 0; entry < QUEUE_DEPTH - 1; entry++) begin
          queue_data[entry] <= queue_data[entry + 1];
          queue_scale[entry] <= queue_scale[entry + 1];
        end
      end
      if (arrived) begin
        queue_data[queue_count - 2'(pop)] <= in_data_port;
        queue_scale[queue_count - 2'(pop)] <= in_scale_port;
      end
      queue_count <= queue_count_next;
      in_ready <= (3'(queue_count_next) + 3'(in_ready)) <= 3'(QUEUE_DEPTH - 1);
    end
  end

  // FIELD CHECKS
  logic [6:0] rows;
  logic picture_ok;
  logic address_ok;
  logic macroblock_ok;
  logic vector_ok;
  logic matrix_ok;
  logic [6:0] matrix_count;
  logic current_set;
  logic set_complete;
  logic [1:0] address_index;
  logic [1:0] vector_index;
  logic [6:0] expected_x;
  logic [6:0] expected_y;
  logic last_macroblock;
  logic [6:0] new_scale;

  assign picture_ok = head[28:27] != 2'd0 && head[26:25] != 2'd0 && head[20:14] != 7'd0 && head[20:14] <= 7'd120 && head[13:7] != 7'd0 && head[13:7] <= 7'd68 && (head[26:25] == STRUCTURE_FRAME || !head[7]);
  assign address_ok = head[28:27] == address_index;
  assign macroblock_ok = head[28:22] == expected_x && head[21:15] == expected_y && head[9:3] != 7'd0 && head[9:3] <= SCALE_MAX;
  assign vector_ok = head[28:27] == vector_index;
  assign matrix_ok = address_index == 2'd0 && matrix_count != SET_WORDS && head[28] == matrix_count[5] && head[20:16] == matrix_count[4:0];
  assign set_complete = matrix_count == 7'd0 || matrix_count == SET_WORDS;
  assign last_macroblock = expected_x == picture.width - 7'd1 && expected_y == rows - 7'd1;

  always_comb begin
    if (queue_scale[0] == 8'd0) begin
      new_scale = 7'd1;
    end else if (queue_scale[0] > 8'(SCALE_MAX)) begin
      new_scale = SCALE_MAX;
    end else begin
      new_scale = queue_scale[0][6:0];
    end
  end

  // PARSER
  state_t state;
  logic write_slot;
  logic write_turn;
  logic write_half;
  logic [7:0] write_word;
  logic [1:0] buffer_full;
  logic pad_active;
  logic passthrough_free;
  logic format_error;
  logic abandon;
  logic take_picture;
  logic take_address;
  logic take_matrix;
  logic take_macroblock;
  logic take_vector;
  logic take_level;

  assign passthrough_free = !passthrough_valid || passthrough_ready;
  assign write_turn = !write_slot;

  // A wrong word ends the picture. An early picture header is counted, left in the queue and then
  // taken as the next picture from the drop state. A malformed one is popped at once, since the drop
  // state would count it again.
  always_comb begin
    pop = 1'b0;
    format_error = 1'b0;
    abandon = 1'b0;
    take_picture = 1'b0;
    take_address = 1'b0;
    take_matrix = 1'b0;
    take_macroblock = 1'b0;
    take_vector = 1'b0;
    take_level = 1'b0;
    if (!enable) begin
      pop = head_valid;
      abandon = state != STATE_DROP;
    end else if (head_valid) begin
      case (state)
        STATE_ADDRESS: begin
          // A matrix word waits while pictures before still read the set that it goes into.
          if (kind == KIND_MATRIX && matrix_ok) begin
            pop = !matrix_set_busy[~current_set];
            take_matrix = !matrix_set_busy[~current_set];
          end else if (kind == KIND_ADDRESS && address_ok && set_complete) begin
            pop = passthrough_free;
            take_address = passthrough_free;
          end else begin
            pop = kind != KIND_PICTURE || !picture_ok;
            format_error = 1'b1;
            abandon = 1'b1;
          end
        end
        STATE_MACROBLOCK: begin
          if (kind == KIND_MACROBLOCK && macroblock_ok) begin
            pop = passthrough_free && !macroblock_valid;
            take_macroblock = passthrough_free && !macroblock_valid;
          end else begin
            pop = kind != KIND_PICTURE || !picture_ok;
            format_error = 1'b1;
            abandon = 1'b1;
          end
        end
        STATE_VECTOR: begin
          if (kind == KIND_VECTOR && vector_ok) begin
            pop = passthrough_free;
            take_vector = passthrough_free;
          end else begin
            pop = kind != KIND_PICTURE || !picture_ok;
            format_error = 1'b1;
            abandon = 1'b1;
          end
        end
        STATE_LEVEL: begin
          if (kind == KIND_LEVEL) begin
            pop = write_turn && !pad_active && !buffer_full[write_half];
            take_level = write_turn && !pad_active && !buffer_full[write_half];
          end else begin
            pop = kind != KIND_PICTURE || !picture_ok;
            format_error = 1'b1;
            abandon = 1'b1;
          end
        end
        default: begin
          if (kind == KIND_PICTURE) begin
            if (!picture_ok) begin
              pop = 1'b1;
              format_error = 1'b1;
              abandon = state != STATE_DROP;
            end else if (passthrough_free && !picture_valid) begin
              pop = 1'b1;
              take_picture = 1'b1;
            end
          end else begin
            pop = 1'b1;
            format_error = state == STATE_PICTURE;
            abandon = state == STATE_PICTURE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= STATE_DROP;
      address_index <= '0;
      vector_index <= '0;
      expected_x <= '0;
      expected_y <= '0;
      rows <= '0;
      matrix_count <= '0;
      current_set <= 1'b0;
      count_format_error <= 1'b0;
    end else begin
      count_format_error <= format_error;
      if (abandon) begin
        state <= STATE_DROP;
      end
      if (take_picture) begin
        state <= STATE_ADDRESS;
        address_index <= '0;
        matrix_count <= '0;
        expected_x <= '0;
        expected_y <= '0;
        rows <= (head[26:25] == STRUCTURE_FRAME) ? head[13:7] : {1'b0, head[13:8]};
      end
      if (take_matrix) begin
        matrix_count <= matrix_count + 7'd1;
        if (matrix_count == SET_WORDS - 7'd1) begin
          current_set <= ~current_set;
        end
      end
      if (take_address) begin
        address_index <= address_index + 2'd1;
        if (address_index == 2'd2) begin
          state <= STATE_MACROBLOCK;
        end
      end
      if (take_macroblock) begin
        state <= STATE_VECTOR;
        vector_index <= '0;
      end
      if (take_vector) begin
        vector_index <= vector_index + 2'd1;
        if (vector_index == 2'd3) begin
          state <= STATE_LEVEL;
        end
      end
      if (take_level && write_word == 8'(LEVEL_WORDS - 1)) begin
        if (last_macroblock) begin
          state <= STATE_PICTURE;
        end else begin
          state <= STATE_MACROBLOCK;
        end
        if (expected_x == picture.width - 7'd1) begin
          expected_x <= '0;
          expected_y <= expected_y + 7'd1;
        end else begin
          expected_x <= expected_x + 7'd1;
        end
      end
    end
  end

  // RECORDS
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      picture_valid <= 1'b0;
      picture <= '0;
      macroblock_valid <= 1'b0;
      macroblock <= '0;
    end else begin
      if (picture_ready) begin
        picture_valid <= 1'b0;
      end
      if (macroblock_ready) begin
        macroblock_valid <= 1'b0;
      end
      if (take_picture) begin
        picture.picture_type <= head[28:27];
        picture.structure <= head[26:25];
        picture.alternate_scan <= head[24];
        picture.dc_precision <= head[23:22];
        picture.width <= head[20:14];
        picture.height <= head[13:7];
      end
      if (take_address) begin
        if (address_index == 2'd0) begin
          picture.matrix_set <= current_set;
        end
        case (address_index)
          2'd0: picture.error_base <= head[23:0];
          2'd1: picture.forward_base <= head[23:0];
          default: picture.backward_base <= head[23:0];
        endcase
        if (address_index == 2'd2) begin
          picture_valid <= 1'b1;
        end
      end
      if (take_macroblock) begin
        macroblock.mb_x <= head[28:22];
        macroblock.mb_y <= head[21:15];
        macroblock.intra <= head[14];
        macroblock.forward <= head[13];
        macroblock.backward <= head[12];
        macroblock.field_motion <= head[11];
        macroblock.field_dct <= head[10];
        macroblock.old_scale <= head[9:3];
        macroblock.new_scale <= new_scale;
      end
      if (take_vector) begin
        case (vector_index)
          2'd0: macroblock.forward_first <= head[26:0];
          2'd1: macroblock.forward_second <= head[26:0];
          2'd2: macroblock.backward_first <= head[26:0];
          default: macroblock.backward_second <= head[26:0];
        endcase
        if (vector_index == 2'd3) begin
          macroblock_valid <= 1'b1;
        end
      end
    end
  end

  // MATRIX WRITES
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      matrix_write <= 1'b0;
      matrix_write_set <= 1'b0;
      matrix_write_non_intra <= 1'b0;
      matrix_write_pair <= '0;
      matrix_write_weights <= '0;
      macroblock_issued <= 1'b0;
      macroblock_issued_set <= 1'b0;
    end else begin
      matrix_write <= take_matrix;
      macroblock_issued <= take_vector && vector_index == 2'd3;
      macroblock_issued_set <= picture.matrix_set;
      if (take_matrix) begin
        matrix_write_set <= ~current_set;
        matrix_write_non_intra <= head[28];
        matrix_write_pair <= head[20:16];
        matrix_write_weights <= head[15:0];
      end
    end
  end

  // PASS-THROUGH WORDS
  // The macroblock header leaves with the new scale in place of the old one.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      passthrough_valid <= 1'b0;
      passthrough_data <= '0;
      passthrough_commit <= 1'b0;
      passthrough_cancel <= 1'b0;
    end else begin
      passthrough_cancel <= abandon && (state == STATE_ADDRESS || state == STATE_VECTOR);
      if (take_picture || take_address || take_macroblock || take_vector) begin
        passthrough_valid <= 1'b1;
        passthrough_commit <= (take_address && address_index == 2'd2) || (take_vector && vector_index == 2'd3);
        if (take_macroblock) begin
          passthrough_data <= {head[31:10], new_scale, head[2:0]};
        end else begin
          passthrough_data <= head;
        end
      end else if (passthrough_ready || (abandon && (state == STATE_ADDRESS || state == STATE_VECTOR))) begin
        passthrough_valid <= 1'b0;
      end
    end
  end

  // BUFFER WRITES
  // Writes and reads take alternate cycles. A macroblock cut short is filled up with zero levels,
  // because its record has already gone to the sequencer.
  logic write_pending;
  logic [8:0] write_address;
  logic [31:0] write_data;
  logic write_load;

  assign write_load = write_turn && !buffer_full[write_half] && (pad_active || take_level);
  assign buffer_read_slot_next = write_slot;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_slot <= 1'b0;
      write_pending <= 1'b0;
      write_address <= '0;
      write_data <= '0;
      write_half <= 1'b0;
      write_word <= '0;
      buffer_full <= '0;
      pad_active <= 1'b0;
      buffer_block_written <= 1'b0;
    end else begin
      write_slot <= ~write_slot;
      write_pending <= write_load;
      buffer_block_written <= write_slot && write_pending && write_address[4:0] == 5'd31;
      if (abandon && state == STATE_LEVEL) begin
        pad_active <= 1'b1;
      end
      if (write_load) begin
        write_address <= {write_half, write_word};
        if (pad_active) begin
          write_data <= '0;
        end else begin
          write_data <= {{4{head[23]}}, head[23:12], {4{head[11]}}, head[11:0]};
        end
        if (write_word == 8'(LEVEL_WORDS - 1)) begin
          write_word <= '0;
          write_half <= ~write_half;
          pad_active <= 1'b0;
        end else begin
          write_word <= write_word + 8'd1;
        end
      end
      if (buffer_read && !write_slot && buffer_read_address[7:0] == 8'(LEVEL_WORDS - 1)) begin
        buffer_full[buffer_read_address[8]] <= 1'b0;
      end
      if (write_load && write_word == 8'(LEVEL_WORDS - 1)) begin
        buffer_full[write_half] <= 1'b1;
      end
    end
  end

  // COEFFICIENT BUFFER
  sram_512x32 buffer (
    .clk(clk),
    .reset_n(reset_n),
    .select(write_slot ? write_pending : buffer_read),
    .write(write_slot),
    .address(write_slot ? write_address : buffer_read_address),
    .write_data(write_data),
    .read_data(buffer_read_data)
  );

endmodule
