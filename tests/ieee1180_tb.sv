// Testbench that runs coefficient blocks from a file through the inverse DCT and prints every result block.
`timescale 1ns / 1ps

module ieee1180_tb #(
  parameter int TRANSFORM_MULTIPLIERS = 4
);

  localparam real CLK_PERIOD = 8.51;
  localparam int CAPACITY = 65536;       // blocks the input memory holds
  localparam int IDLE_LIMIT = 4096;      // cycles without a result sample before the run is stopped

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic reset_n = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // DESIGN
  logic error_block_space;
  logic error_write = 1'b0;
  logic [5:0] error_position = '0;
  logic [11:0] error_coefficient = '0;
  logic error_block_end = 1'b0;
  logic residual_valid;
  logic residual_ready = 1'b0;
  logic [7:0] residual_sample;

  inverse_dct #(
    .TRANSFORM_MULTIPLIERS(TRANSFORM_MULTIPLIERS)
  ) dut (
    .clk(clk),
    .reset_n(reset_n),
    .scan_enable(1'b0),
    .error_block_space(error_block_space),
    .error_write(error_write),
    .error_position(error_position),
    .error_coefficient(error_coefficient),
    .error_block_end(error_block_end),
    .residual_valid(residual_valid),
    .residual_ready(residual_ready),
    .residual_sample(residual_sample)
  );

  // SETTINGS
  // Blocks are read one a line, natural position 0 in the leftmost three hex digits.
  logic [0:63][11:0] input_blocks [CAPACITY];
  string input_file;
  int block_count;
  int stall_percent = 0;
  int inject_block = -1;

  initial begin
    if (!$value$plusargs("input=%s", input_file)) begin
      $display("IEEE1180_TB ERROR no +input file");
      $finish;
    end
    if (!$value$plusargs("blocks=%d", block_count) || block_count < 1 || block_count > CAPACITY) begin
      $display("IEEE1180_TB ERROR +blocks must be 1 to %0d", CAPACITY);
      $finish;
    end
    void'($value$plusargs("stall_percent=%d", stall_percent));
    void'($value$plusargs("inject_block=%d", inject_block));
    $readmemh(input_file, input_blocks, 0, block_count - 1);
  end

  // RESET
  initial begin
    repeat (4) @(negedge clk);
    reset_n = 1'b1;
  end

  // COEFFICIENT WRITER
  // Inputs change at the falling edge, so the design samples them cleanly at the next rising edge.
  initial begin
    @(posedge reset_n);

    for (int block = 0; block < block_count; block++) begin
      @(negedge clk);
      error_write = 1'b0;
      error_block_end = 1'b0;
      while (!error_block_space) begin
        @(negedge clk);
      end

      for (int position = 0; position < 64; position++) begin
        error_write = 1'b1;
        error_position = 6'(position);
        error_coefficient = input_blocks[block][position];
        error_block_end = position == 63;
        if (position != 63) begin
          @(negedge clk);
        end
      end
    end

    @(negedge clk);
    error_write = 1'b0;
    error_block_end = 1'b0;
  end

  // RESULT READER
  logic [0:63][7:0] result_block;
  int result_count = 0;
  int sample_index = 0;
  int idle_cycles = 0;
  longint cycle = 0;

  always @(negedge clk) begin
    cycle <= cycle + 1;

    if (reset_n) begin
      residual_ready = $urandom_range(99) >= stall_percent;

      if (residual_valid && residual_ready) begin
        result_block[sample_index] = residual_sample;
        idle_cycles = 0;
        sample_index++;
        if (sample_index == 64) begin
          if (result_count == inject_block) begin
            result_block[0][0] = ~result_block[0][0];
          end
          $display("BLOCK %0d %h", result_count, result_block);
          sample_index = 0;
          result_count++;
        end
      end else begin
        idle_cycles++;
      end

      if (result_count == block_count) begin
        $display("DONE %0d blocks %0d cycles", result_count, cycle);
        $finish;
      end
      if (idle_cycles > IDLE_LIMIT) begin
        $display("IEEE1180_TB TIMEOUT after %0d blocks and %0d samples", result_count, sample_index);
        $finish;
      end
    end
  end

endmodule
