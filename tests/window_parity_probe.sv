// Checks that every window luma write carries the next half read on its own direction and line parity.
module window_parity_checker (
  input logic         clk,
  input logic         rst_n,
  input logic [3:0]   axi_rid,
  input logic [127:0] axi_rdata,
  input logic         axi_rvalid,
  input logic         axi_rready
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int WRITE_LIMIT = 500;  // cycles after the last luma beat, half the bench's drain

  logic [64:0] halves [4][$];        // {high half, data} by {direction, parity}, in arrival order
  logic [8:0] low_address [4];
  int writes [4];
  int beats;
  int quiet_cycles;

  initial begin
    beats = 0;
    quiet_cycles = 0;
    for (int i = 0; i < 4; i++) begin
      low_address[i] = '0;
      writes[i] = 0;
    end
  end

  function automatic int read_id(input int index);
    return 4 * (index / 2) + index % 2;
  endfunction

  function automatic int checked();
    return writes[0] + writes[1] + writes[2] + writes[3];
  endfunction

  // LUMA BEATS
  // Luma reads use IDs {0, direction, 0, parity}. Chroma IDs end in 2 and 3 and are left out.
  always @(posedge clk) begin
    if (rst_n && axi_rvalid && axi_rready && axi_rid[3] == 1'b0 && axi_rid[1] == 1'b0) begin
      halves[{axi_rid[2], axi_rid[0]}].push_back({1'b0, axi_rdata[63:0]});
      halves[{axi_rid[2], axi_rid[0]}].push_back({1'b1, axi_rdata[127:64]});
      beats++;
      quiet_cycles = 0;
    end else if (rst_n && quiet_cycles < WRITE_LIMIT) begin
      quiet_cycles++;
      if (quiet_cycles == WRITE_LIMIT) check_written();
    end
  end

  // Beats taken before rst_n falls may still be written until the reset has passed the synchronizer, so
  // the halves are dropped at its release.
  always @(posedge rst_n) begin
    for (int i = 0; i < 4; i++) halves[i].delete();
    quiet_cycles = 0;
  end

  // The bench drains for at least twice the limit before its verdict, so a half that is never written is
  // reported while the run can still fail.
  function automatic void check_written();
    for (int i = 0; i < 4; i++) begin
      if (halves[i].size() != 0) begin
        helvetios_rq_tb.report($sformatf("window parity: %0d halves of read ID %0x not written %0d cycles after the last luma beat",
                                         halves[i].size(), read_id(i), WRITE_LIMIT));
      end
    end
  endfunction

  // LUMA WRITES
  function automatic void window_write(input int direction, input int parity, input logic [8:0] address,
                                       input logic [63:0] data);
    int index;
    logic [64:0] expected;
    string place;
    string half;

    if (!helvetios_rq_tb.ports_judged) return;
    index = 2 * direction + parity;
    writes[index]++;
    if (direction == 0) place = $sformatf("forward luma macro %0d address %03x", parity, address);
    else place = $sformatf("backward luma macro %0d address %03x", parity, address);

    if (halves[index].size() == 0) begin
      helvetios_rq_tb.report($sformatf("window parity: %s written with %016x, no beat of read ID %0x waits", place,
                                       data, read_id(index)));
      return;
    end
    expected = halves[index].pop_front();
    if (expected[64]) half = "high";
    else half = "low";

    if (data !== expected[63:0]) begin
      helvetios_rq_tb.report($sformatf("window parity: %s written with %016x, the next %s half of read ID %0x is %016x",
                                       place, data, half, read_id(index), expected[63:0]));
    end
    if (!expected[64] && address[0] != 1'b0) begin
      helvetios_rq_tb.report($sformatf("window parity: %s takes a low half at an odd address", place));
    end
    if (expected[64] && address != low_address[index] + 9'd1) begin
      helvetios_rq_tb.report($sformatf("window parity: %s takes a high half, its low half went to %03x", place,
                                       low_address[index]));
    end
    if (!expected[64]) low_address[index] = address;
  endfunction

  // SUMMARY
  final begin
    $display("window parity: %0d luma writes checked (forward %0d even, %0d odd, backward %0d even, %0d odd), %0d luma beats read",
             checked(), writes[0], writes[1], writes[2], writes[3], beats);
    for (int i = 0; i < 4; i++) begin
      if (halves[i].size() != 0) begin
        $display("ERROR window parity: %0d halves of read ID %0x never written", halves[i].size(), read_id(i));
      end
    end
  end

endmodule

module window_write_probe (
  input logic        clock,
  input logic        select,
  input logic        write,
  input logic [8:0]  address,
  input logic [63:0] data
);
  timeunit 1ns;
  timeprecision 1ps;

  int direction;
  int macro;                        // 0 even lines, 1 odd lines, 2 chroma, -1 no window macro

  // The window macros are found by their generate names, which a flattened netlist keeps in the escaped
  // instance name. Any other 512x64 instance stays silent.
  initial begin
    string path;

    path = $sformatf("%m");
    direction = -1;
    macro = -1;
    for (int i = 0; i + 21 <= path.len(); i++) begin
      if (path.substr(i, i + 9) == "direction[" && path.substr(i + 11, i + 18) == "].macro["
          && path.substr(i + 20, i + 20) == "]") begin
        direction = path.getc(i + 10) - "0";
        macro = path.getc(i + 19) - "0";
      end
    end
  end

  always @(posedge clock) begin
    if (select && write && direction >= 0 && direction <= 1 && macro >= 0 && macro <= 1) begin
      helvetios_rq_tb.window_parity.window_write(direction, macro, address, data);
    end
  end

endmodule

// BINDS
bind helvetios_rq_tb window_parity_checker window_parity (
  .clk        (clk),
  .rst_n      (rst_n),
  .axi_rid    (axi_rid),
  .axi_rdata  (axi_rdata),
  .axi_rvalid (axi_rvalid),
  .axi_rready (axi_rready)
);

bind RM_IHPSG13_1P_512x64_c2_bm_bist window_write_probe window_probe (
  .clock   (A_CLK),
  .select  (A_MEN),
  .write   (A_WEN),
  .address (A_ADDR),
  .data    (A_DIN)
);
