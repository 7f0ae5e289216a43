// Output link monitor that compares every word with the expected stream.
module output_link_monitor (
  input  logic        clk,
  input  logic        judged,       // low until the first reset has acted
  input  logic        out_valid,
  input  logic [31:0] out_data,
  output logic        out_ready
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CAPACITY = 1 << 20;
  localparam int STALL_CAPACITY = 256;
  localparam logic [2:0] KIND_LEVEL = 3'b000;
  localparam logic [2:0] KIND_MACROBLOCK = 3'b001;
  localparam logic [2:0] KIND_PICTURE = 3'b100;
  localparam logic [1:0] STRUCTURE_FRAME = 2'd3;

  // READY PATTERNS
  localparam int READY_HIGH = 0;
  localparam int READY_DROPS = 1;
  localparam int READY_DROPS_AND_HOLDS = 2;
  localparam int READY_STALLS = 3;

  logic [31:0] words [0:CAPACITY];  // entry 0 is the count
  int unsigned count;
  int unsigned index;               // next expected word
  int unsigned limit;               // words allowed before a restart
  int unsigned received;
  int pattern;
  int stall;

  // STALLS AT CHOSEN WORDS
  logic [47:0] stall_points [0:STALL_CAPACITY];   // {index, delay, cycles}, entry 0 is the count
  int unsigned stall_count;
  int unsigned stall_next;
  int unsigned stalls_started;
  int stall_delay;
  int stall_pending;

  // THROUGHPUT
  longint cycle;
  longint first_level_cycle;
  longint last_level_cycle;
  int macroblocks;
  bit level_awaited;

  // THROUGHPUT BY PICTURE TYPE
  int picture_type;
  longint picture_first_cycle;
  longint picture_last_cycle;
  int picture_macroblocks;
  longint type_span [4];
  longint type_intervals [4];

  // THROUGHPUT OF INNER ROWS
  int pictures;
  int picture_width;
  int picture_rows;
  longint inner_first_cycle;
  longint inner_span;               // cycles a macroblock of the worst picture, rounded up
  longint inner_tenths;             // the same in tenths of a cycle
  int inner_picture;
  int inner_width;
  int inner_rows;

  int errors;
  string first_error;
  realtime first_error_time;

  initial begin
    out_ready = 1'b0;
    count = 0;
    index = 0;
    limit = 0;
    received = 0;
    pattern = READY_HIGH;
    stall = 0;
    stall_count = 0;
    stall_next = 1;
    stalls_started = 0;
    stall_delay = 0;
    stall_pending = 0;
    cycle = 0;
    first_level_cycle = 0;
    last_level_cycle = 0;
    macroblocks = 0;
    level_awaited = 1'b0;
    picture_type = 0;
    picture_first_cycle = 0;
    picture_last_cycle = 0;
    picture_macroblocks = 0;
    for (int i = 0; i < 4; i++) begin
      type_span[i] = 0;
      type_intervals[i] = 0;
    end
    pictures = 0;
    picture_width = 0;
    picture_rows = 0;
    inner_first_cycle = 0;
    inner_span = -1;
    inner_tenths = -1;
    inner_picture = 0;
    inner_width = 0;
    inner_rows = 0;
    errors = 0;
    first_error = "";
    first_error_time = 0.0;
  end

  function automatic void report(input string message);
    errors++;
    if (first_error == "") begin
      first_error = message;
      first_error_time = $realtime;
    end
    if (errors <= 10) $display("ERROR output link: %s at %0.1f ns", message, $realtime);
  endfunction

  task automatic load(input string path);
    int file;

    file = $fopen(path, "r");
    if (file == 0) begin
      report($sformatf("cannot open %s", path));
      return;
    end
    $fclose(file);

    $readmemh(path, words);
    count = words[0];
    if (count > CAPACITY) begin
      report($sformatf("%s holds %0d words, the bench takes %0d", path, count, CAPACITY));
      count = 0;
    end
    limit = count;
  endtask

  // out_ready falls for the listed cycles, a listed delay after each listed word, besides the pattern.
  task automatic load_stalls(input string path);
    stall_points[0] = '0;
    $readmemh(path, stall_points);
    stall_count = int'(stall_points[0]);
    if (stall_count > STALL_CAPACITY) begin
      report($sformatf("%s holds %0d stalls, the bench takes %0d", path, stall_count, STALL_CAPACITY));
      stall_count = 0;
    end
  endtask

  // A listed stall is used once out_ready has fallen for it. Stalls are taken in the listed order, so one
  // whose word never comes holds back every stall after it.
  function automatic void check_stalls();
    if (stall_count != 0) $display("output stalls used %0d of %0d", stalls_started, stall_count);
    if (stall_next <= stall_count) begin
      report($sformatf("%0d of %0d listed stalls unused, the first at output word %0d, and the output ended at word %0d",
                       stall_count - stalls_started, stall_count, stall_points[stall_next][47:16], index));
    end else if (stalls_started != stall_count) begin
      report($sformatf("%0d of %0d listed stalls reached their word but never held out_ready low",
                       stall_count - stalls_started, stall_count));
    end
  endfunction

  task automatic select(input string name);
    case (name)
      "drops": pattern = READY_DROPS;
      "holds": pattern = READY_DROPS_AND_HOLDS;
      "stalls": pattern = READY_STALLS;
      default: pattern = READY_HIGH;
    endcase
  endtask

  // Before a core reset only a prefix of part one can arrive.
  task automatic hold_to(input int unsigned words_allowed);
    limit = words_allowed;
  endtask

  // After a core reset the stream goes on at word first.
  task automatic restart(input int unsigned first);
    index = first;
    limit = count;
    level_awaited = 1'b0;
  endtask

  function automatic bit done();
    return index == count;
  endfunction

  // Mean cycles between first level words of successive macroblocks, rounded up.
  function automatic longint macroblock_cycles();
    longint span;

    if (macroblocks < 2) return -1;
    span = last_level_cycle - first_level_cycle;
    return (span + longint'(macroblocks) - 2) / (longint'(macroblocks) - 1);
  endfunction

  // The figure of the worst picture, in cycles between first level words, rounded up.
  function automatic longint type_cycles(input int type_code);
    if (type_intervals[type_code] == 0) return -1;
    return type_span[type_code];
  endfunction

  function automatic void close_picture();
    longint picture_cycles;

    if (picture_macroblocks < 2) return;
    picture_cycles = (picture_last_cycle - picture_first_cycle + longint'(picture_macroblocks) - 2)
                   / (longint'(picture_macroblocks) - 1);
    if (picture_cycles > type_span[picture_type]) type_span[picture_type] = picture_cycles;
    type_intervals[picture_type] += longint'(picture_macroblocks) - 1;
  endfunction

  // Rows 1 to rows - 2 of a picture fetch full-height windows, so they give the sustained figure. It
  // runs from the first level word of row 1 to that of the last row.
  function automatic void close_inner_rows();
    longint span;
    longint count;

    span = cycle - inner_first_cycle;
    count = longint'(picture_width) * longint'(picture_rows - 2);
    if ((10 * span + count - 1) / count <= inner_tenths) return;
    inner_span = (span + count - 1) / count;
    inner_tenths = (10 * span + count - 1) / count;
    inner_picture = pictures;
    inner_width = picture_width;
    inner_rows = picture_rows;
  endfunction

  function automatic bit next_ready();
    if (stall > 0) begin
      stall--;
      return 1'b0;
    end

    case (pattern)
      READY_DROPS: begin
        return $urandom_range(7) != 0;
      end
      READY_DROPS_AND_HOLDS: begin
        if ($urandom_range(99) == 0) begin
          stall = $urandom_range(60, 8);
          return 1'b0;
        end
        return $urandom_range(5) != 0;
      end
      READY_STALLS: begin
        if ($urandom_range(299) == 0) begin
          stall = $urandom_range(1500, 100);
          return 1'b0;
        end
        return $urandom_range(7) != 0;
      end
      default: begin
        return 1'b1;
      end
    endcase
  endfunction

  // CHECK
  always @(posedge clk) begin
    cycle++;

    if (judged && out_valid && out_ready) begin
      received++;

      if (index >= limit) begin
        report($sformatf("word beyond the expected %0d words, seen %08x at cycle %0d", limit, out_data, cycle));
      end else begin
        if (out_data !== words[index + 1]) begin
          report($sformatf("word %0d expected %08x seen %08x at cycle %0d", index, words[index + 1], out_data, cycle));
        end
        if (stall_next <= stall_count && 32'(index) == stall_points[stall_next][47:16]) begin
          stall_delay = int'(stall_points[stall_next][15:8]);
          stall_pending = int'(stall_points[stall_next][7:0]);
          stall_next++;
        end
        index++;
      end

      if (out_data[31:29] == KIND_PICTURE) begin
        close_picture();
        pictures++;
        picture_type = int'(out_data[28:27]);
        picture_width = int'(out_data[20:14]);
        picture_rows = int'(out_data[13:7]);
        if (out_data[26:25] != STRUCTURE_FRAME) picture_rows = picture_rows / 2;
        picture_macroblocks = 0;
      end else if (out_data[31:29] == KIND_MACROBLOCK) begin
        level_awaited = 1'b1;
      end else if (out_data[31:29] == KIND_LEVEL && level_awaited) begin
        if (macroblocks == 0) first_level_cycle = cycle;
        last_level_cycle = cycle;
        macroblocks++;
        if (picture_macroblocks == 0) picture_first_cycle = cycle;
        picture_last_cycle = cycle;
        if (picture_rows >= 3 && picture_macroblocks == picture_width) inner_first_cycle = cycle;
        if (picture_rows >= 3 && picture_macroblocks == picture_width * (picture_rows - 1)) close_inner_rows();
        picture_macroblocks++;
        level_awaited = 1'b0;
      end
    end

    if (stall_pending > 0 && stall_delay == 0) begin
      stall = stall_pending;
      stall_pending = 0;
      stalls_started++;
    end else if (stall_pending > 0) begin
      stall_delay--;
    end
    out_ready <= next_ready();
  end

endmodule
