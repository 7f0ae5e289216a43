// Register ring node, configuration registers, error counts and their clock-domain crossings.
module register_ring (
  input  logic clk,
  input  logic reset_n,                  // core reset
  input  logic ring_clk,
  input  logic ring_reset_n,             // ring node reset
  input  logic ring_core_reset_n,        // core reset, released in ring_clk
  input  logic scan_enable,

  // RING
  input  logic [1:0] ring_node,
  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,

  // CONFIGURATION
  output logic enable,

  // COUNT PULSES
  input  logic count_out_of_window,
  input  logic count_read_error,
  input  logic count_write_error,
  input  logic count_format_error
);

  localparam logic [11:0] ADDRESS_CONTROL = 12'h000;
  localparam logic [9:0] ADDRESS_COUNTS = 10'h001;      // 0x004 to 0x007

  // RING SIDE
  logic node_write_load;
  logic [11:0] node_write_address;
  logic [7:0] node_write_data;
  logic node_write_busy;
  logic count_copy_load;
  logic [63:0] count_crossing_data;
  logic [63:0] count_copy;

  // CORE SIDE
  logic write_crossing_load;
  logic [19:0] write_crossing_data;
  logic write_valid;
  logic [11:0] write_address;
  logic [7:0] write_data;
  logic control_write;
  logic control_clk;
  logic reset_load;
  logic count_select;
  logic [3:0] count_pulse;
  logic [3:0] count_clear;
  logic [15:0] count [4];
  logic count_crossing_busy;

  // RING NODE
  ring_node node (
    .ring_clk(ring_clk),
    .ring_reset_n(ring_reset_n),
    .core_reset_n(ring_core_reset_n),
    .ring_node(ring_node),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .write_load(node_write_load),
    .write_address(node_write_address),
    .write_data(node_write_data),
    .write_busy(node_write_busy),
    .out_of_window(count_copy[15:0]),
    .read_errors(count_copy[31:16]),
    .write_errors(count_copy[47:32]),
    .format_errors(count_copy[63:48])
  );

  // WRITE CROSSING
  // Only the low data byte crosses, because no register in the core holds more. Both ends are
  // cleared by the core reset only, so that a ring reset alone leaves the toggles matched whatever
  // the number of writes before it.
  handshake_crossing #(
    .WIDTH(20)
  ) write_crossing (
    .source_clk(ring_clk),
    .source_reset_n(ring_core_reset_n),
    .source_load(node_write_load),
    .source_data({node_write_address, node_write_data}),
    .source_busy(node_write_busy),
    .destination_clk(clk),
    .destination_reset_n(reset_n),
    .destination_load(write_crossing_load),
    .destination_data(write_crossing_data)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
      write_address <= '0;
      write_data <= '0;
    end else begin
      write_valid <= write_crossing_load;

      if (write_crossing_load) begin
        write_address <= write_crossing_data[19:8];
        write_data <= write_crossing_data[7:0];
      end
    end
  end

  // The gates also open while the core is in reset. The registers then see clock edges with the reset
  // low, so that a two-state simulator, which acts on edges only, loads their reset values too.
  assign reset_load = ~reset_n;

  // CONTROL REGISTER
  assign control_write = write_valid && write_address == ADDRESS_CONTROL;

  clock_gate control_gate (
    .clk(clk),
    .enable(control_write | reset_load),
    .test_enable(scan_enable),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk or negedge reset_n) begin
    if (!reset_n) begin
      enable <= 1'b0;
    end else begin
      enable <= write_data[0];
    end
  end

  // COUNTS
  // A pulse in the cycle of a clearing write is kept, so the count restarts at 1.
  assign count_pulse = {count_format_error, count_write_error, count_read_error, count_out_of_window};
  assign count_select = write_valid && write_address[11:2] == ADDRESS_COUNTS;

  for (genvar k = 0; k < 4; k++) begin : counter
    assign count_clear[k] = count_select && write_address[1:0] == 2'(k);

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        count[k] <= '0;
      end else if (count_clear[k]) begin
        count[k] <= {15'd0, count_pulse[k]};
      end else if (count_pulse[k] && count[k] != 16'hFFFF) begin
        count[k] <= count[k] + 16'd1;
      end
    end
  end

  // COUNT CROSSING
  // The core sends a new snapshot as soon as the ring side has taken the last one.
  handshake_crossing #(
    .WIDTH(64)
  ) count_crossing (
    .source_clk(clk),
    .source_reset_n(reset_n),
    .source_load(!count_crossing_busy),
    .source_data({count[3], count[2], count[1], count[0]}),
    .source_busy(count_crossing_busy),
    .destination_clk(ring_clk),
    .destination_reset_n(ring_core_reset_n),
    .destination_load(count_copy_load),
    .destination_data(count_crossing_data)
  );

  always_ff @(posedge ring_clk or negedge ring_core_reset_n) begin
    if (!ring_core_reset_n) begin
      count_copy <= '0;
    end else if (count_copy_load) begin
      count_copy <= count_crossing_data;
    end
  end

endmodule
