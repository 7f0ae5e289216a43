// Self-checking top-level testbench of the requantizer.
module helvetios_rq_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] NODE = 2'd1;
  localparam logic [1:0] OTHER_NODE = 2'd2;
  localparam real RING_PERIOD_NS = 40.0;
  localparam int RING_WRITES = 4096;
  localparam longint MACROBLOCK_BUDGET = 400;
  localparam longint PROGRESS_LIMIT = 100000;
  localparam longint QUIET_CYCLES = 1000;
  localparam longint DRAIN_LIMIT = 200000;
  localparam longint ERROR_GRACE = 2000;
  localparam int MID_BURST_WAIT = 1500;
  localparam longint REPEAT_START = 400;    // release to the first input word of a repeat
  localparam int HELD_RESPONSE_CYCLES = 800;

  // REGISTER ADDRESSES
  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] OUT_OF_WINDOW = 12'h004;
  localparam logic [11:0] READ_ERRORS = 12'h005;
  localparam logic [11:0] WRITE_ERRORS = 12'h006;
  localparam logic [11:0] FORMAT_ERRORS = 12'h007;
  localparam logic [11:0] INTRA_MATRIX = 12'h040;
  localparam logic [11:0] NON_INTRA_MATRIX = 12'h080;
  localparam logic [11:0] UNLISTED = 12'h123;

  // CLOCKS AND RESETS
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ports_judged;  // outputs are random until the first reset has acted
  logic ring_rst_n;
  real clock_period;

  // INPUT LINK
  logic        in_valid;
  logic        in_ready;
  logic [31:0] in_data;
  logic [7:0]  in_scale;

  // OUTPUT LINK
  logic        out_valid;
  logic        out_ready;
  logic [31:0] out_data;

  // AXI READ
  logic [3:0]   axi_arid;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;

  // AXI WRITE
  logic [3:0]   axi_awid;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;

  // RING AND TEST
  logic       ring_in_valid;
  logic [7:0] ring_in_data;
  logic       ring_out_valid;
  logic [7:0] ring_out_data;
  logic       scan_mode;
  logic       scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // CASE
  string test;
  string folder;
  int seed;
  bit seeded;
  logic [31:0] ring_writes [0:RING_WRITES];   // entry 0 is the count
  logic [31:0] ring_writes_second [0:RING_WRITES];
  logic [15:0] expected_counts [0:3];
  logic [31:0] marks [0:2];
  bit two_parts;
  logic [15:0] non_intra_first;     // value held at NON_INTRA_MATRIX + 0
  int writes_done;                  // ring writes since the last core reset

  // REPEATS
  logic [255:0] port_trace [$];     // port outputs in every cycle since the release
  logic [255:0] first_trace [$];
  bit tracing;

  // RUN STATE
  longint cycle;
  longint first_error_cycle;
  int errors;
  string first_error;
  realtime first_error_time;
  bit finished;

  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ports_judged = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    first_error_cycle = -1;
    errors = 0;
    first_error = "";
    first_error_time = 0.0;
    finished = 1'b0;
    two_parts = 1'b0;
    non_intra_first = 16'd16;
    writes_done = 0;
    tracing = 1'b0;
  end

  helvetios_rq dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_scale       (in_scale),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node      (NODE),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  input_link_driver link_driver (
    .clk      (clk),
    .in_valid (in_valid),
    .in_data  (in_data),
    .in_scale (in_scale),
    .in_ready (in_ready)
  );

  output_link_monitor link_monitor (
    .clk       (clk),
    .judged    (ports_judged),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_ready (out_ready)
  );

  axi_memory_model axi_memory (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready)
  );

  ring_controller ring (
    .ring_clk       (ring_clk),
    .judged         (ports_judged),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .node           (NODE)
  );

  port_protocol_checker port_checker (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_scale       (in_scale),
    .in_ready       (in_ready),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_ready      (out_ready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rready     (axi_rready),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bready     (axi_bready),
    .ring_out_valid (ring_out_valid)
  );

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", clock_period)) clock_period = 8.51;
    forever #(clock_period / 2.0) clk = ~clk;
  end

  // The ring clock starts at an odd offset, so its edges drift across the core clock's.
  initial begin
    #(3.37);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk) cycle++;

  always @(posedge clk) begin
    if (tracing) begin
      port_trace.push_back({in_ready, out_valid, out_data, axi_arvalid, axi_arid, axi_araddr, axi_arlen, axi_rready,
                            axi_awvalid, axi_awid, axi_awaddr, axi_awlen, axi_wvalid, axi_wlast, axi_wdata, axi_bready});
    end
  end

  // ERRORS
  function automatic void report(input string message);
    errors++;
    if (first_error == "") begin
      first_error = message;
      first_error_time = $realtime;
    end
    if (errors <= 10) $display("ERROR bench: %s at %0.1f ns", message, $realtime);
  endfunction

  function automatic int total_errors();
    return errors + link_driver.errors + link_monitor.errors + axi_memory.errors + ring.errors + port_checker.errors;
  endfunction

  // The earliest first error of the bench and its parts
  function automatic string first_reason();
    string reason;
    realtime earliest;

    reason = first_error;
    earliest = first_error_time;
    if (port_checker.first_error != "" && (reason == "" || port_checker.first_error_time < earliest)) begin
      reason = {"ports: ", port_checker.first_error};
      earliest = port_checker.first_error_time;
    end
    if (link_monitor.first_error != "" && (reason == "" || link_monitor.first_error_time < earliest)) begin
      reason = {"output link: ", link_monitor.first_error};
      earliest = link_monitor.first_error_time;
    end
    if (axi_memory.first_error != "" && (reason == "" || axi_memory.first_error_time < earliest)) begin
      reason = {"AXI memory: ", axi_memory.first_error};
      earliest = axi_memory.first_error_time;
    end
    if (ring.first_error != "" && (reason == "" || ring.first_error_time < earliest)) begin
      reason = {"register ring: ", ring.first_error};
      earliest = ring.first_error_time;
    end
    if (link_driver.first_error != "" && (reason == "" || link_driver.first_error_time < earliest)) begin
      reason = {"input link: ", link_driver.first_error};
    end
    return reason;
  endfunction

  task automatic finish_run(input string reason);
    if (finished) return;
    finished = 1'b1;

    $display("FIGURE cycles %0d", cycle);
    $display("input words %0d of %0d sent, output words %0d received, %0d expected", link_driver.sent,
             link_driver.count, link_monitor.received, link_monitor.count);
    $display("AXI read bursts %0d (%0d with SLVERR), write bursts %0d (%0d with SLVERR), ring retries %0d",
             axi_memory.read_bursts, axi_memory.read_faults, axi_memory.write_bursts, axi_memory.write_faults,
             ring.retries);

    if (reason != "") begin
      $display("BENCH FAIL %s: %s", test, reason);
    end else if (total_errors() != 0) begin
      $display("BENCH FAIL %s: %0d errors, first: %s", test, total_errors(), first_reason());
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // WATCHDOG
  initial begin
    longint progress;
    longint last_progress;
    longint last_change;

    last_progress = -1;
    last_change = 0;

    forever begin
      @(posedge clk);

      progress = longint'(link_driver.sent) + longint'(link_monitor.received) + longint'(axi_memory.read_bursts)
               + longint'(axi_memory.write_bursts) + longint'(ring.exchanges);
      if (progress != last_progress) begin
        last_progress = progress;
        last_change = cycle;
      end

      if (total_errors() != 0 && first_error_cycle < 0) first_error_cycle = cycle;

      if (cycle - last_change > PROGRESS_LIMIT) begin
        finish_run($sformatf("watchdog, no transfer for %0d cycles (input word %0d, output word %0d)", PROGRESS_LIMIT,
                             link_driver.sent, link_monitor.index));
      end
      if (cycle > 200000 + 40 * longint'(link_driver.count)) begin
        finish_run($sformatf("watchdog, run longer than %0d cycles", cycle));
      end
      if (first_error_cycle >= 0 && (cycle - first_error_cycle > ERROR_GRACE || total_errors() >= 20)) begin
        finish_run("");
      end
    end
  end

  // CASE FILES
  function automatic bit exists(input string path);
    int file;

    file = $fopen(path, "r");
    if (file == 0) return 1'b0;
    $fclose(file);
    return 1'b1;
  endfunction

  task automatic load_case();
    string root;

    if (!$value$plusargs("cases=%s", root)) root = "tests/cases";
    folder = {root, "/", test, "/"};

    link_driver.load({folder, "input.hex"});
    link_monitor.load({folder, "output.hex"});
    axi_memory.load({folder, "memory.hex"}, {folder, "faults.hex"});

    ring_writes[0] = '0;
    if (!exists({folder, "ring.hex"})) report({"cannot open ", folder, "ring.hex"});
    else $readmemh({folder, "ring.hex"}, ring_writes);
    if (ring_writes[0] > RING_WRITES) begin
      report("ring.hex holds too many writes");
      ring_writes[0] = '0;
    end

    for (int i = 0; i < 4; i++) expected_counts[i] = '0;
    if (!exists({folder, "counts.hex"})) report({"cannot open ", folder, "counts.hex"});
    else $readmemh({folder, "counts.hex"}, expected_counts);

    if (!exists({folder, "expected.hex"})) report({"cannot open ", folder, "expected.hex"});
    else axi_memory.allow_writes({folder, "expected.hex"});

    two_parts = exists({folder, "marks.hex"});
    if (two_parts) begin
      $readmemh({folder, "marks.hex"}, marks);

      // Part one's writes are cut by the reset, so their beats are allowed but not compared.
      if (!exists({folder, "part_one.hex"})) report({"cannot open ", folder, "part_one.hex"});
      else axi_memory.allow_writes({folder, "part_one.hex"});

      ring_writes_second[0] = '0;
      if (!exists({folder, "ring2.hex"})) report({"cannot open ", folder, "ring2.hex"});
      else $readmemh({folder, "ring2.hex"}, ring_writes_second);
      if (ring_writes_second[0] > RING_WRITES) begin
        report("ring2.hex holds too many writes");
        ring_writes_second[0] = '0;
      end
      if (marks[0] > link_driver.count || marks[1] > link_monitor.count || marks[2] > marks[0]) begin
        report($sformatf("marks %0d %0d %0d do not fit the case", marks[0], marks[1], marks[2]));
        two_parts = 1'b0;
      end
    end
  endtask

  // RING SEQUENCES
  task automatic ring_write(input logic [11:0] address, input logic [15:0] data);
    ring.write(address, data);
    writes_done++;
    if (address == NON_INTRA_MATRIX) non_intra_first = data;
  endtask

  task automatic play_ring_writes(input bit second);
    int unsigned count;
    logic [31:0] entry;

    count = second ? ring_writes_second[0] : ring_writes[0];
    for (int unsigned i = 1; i <= count; i++) begin
      entry = second ? ring_writes_second[i] : ring_writes[i];
      ring_write(entry[27:16], entry[15:0]);
    end

    // Writes reach the core within 12 ring cycles of their acknowledge.
    repeat (16) @(posedge ring_clk);
  endtask

  // Rewrites a matrix entry with the value it already holds, so the result cannot depend on when it lands.
  task automatic neutral_write();
    ring_write(NON_INTRA_MATRIX, non_intra_first);
  endtask

  task automatic check_ring_node();
    ring.read_check(CONTROL, 16'h0000, "CONTROL after reset");
    ring.read_check(OUT_OF_WINDOW, 16'h0000, "OUT_OF_WINDOW after reset");
    ring.read_check(READ_ERRORS, 16'h0000, "READ_ERRORS after reset");
    ring.read_check(WRITE_ERRORS, 16'h0000, "WRITE_ERRORS after reset");
    ring.read_check(FORMAT_ERRORS, 16'h0000, "FORMAT_ERRORS after reset");
    ring.read_check(INTRA_MATRIX, 16'h0000, "INTRA_MATRIX");
    ring.read_check(UNLISTED, 16'h0000, "unlisted address");

    ring.pass_check({2'd0, OTHER_NODE, CONTROL, 16'h0000}, 4, "read request for another node");
    ring.pass_check({2'd1, OTHER_NODE, CONTROL, 16'h0001}, 4, "write request for another node");
    ring.pass_check({2'd2, NODE, FORMAT_ERRORS, 16'h1234}, 4, "read response");
    ring.pass_check({2'd3, NODE, CONTROL, 16'h0001}, 4, "write acknowledge");
    ring.pass_check({2'd1, OTHER_NODE, CONTROL, 16'hffff}, 3, "frame for another node cut short");
    ring.pass_check({2'd1, NODE, CONTROL, 16'hffff}, 3, "write frame cut short");
    ring.read_check(CONTROL, 16'h0000, "CONTROL after a frame cut short");
  endtask

  task automatic check_counts();
    logic [11:0] addresses [4];
    string names [4];

    addresses = '{OUT_OF_WINDOW, READ_ERRORS, WRITE_ERRORS, FORMAT_ERRORS};
    names = '{"OUT_OF_WINDOW", "READ_ERRORS", "WRITE_ERRORS", "FORMAT_ERRORS"};
    for (int i = 0; i < 4; i++) begin
      logic [15:0] value;

      ring.read(addresses[i], value);
      $display("%s %0d, expected %0d", names[i], value, expected_counts[i]);
      if (value !== expected_counts[i]) begin
        report($sformatf("%s read %0d, expected %0d", names[i], value, expected_counts[i]));
      end
    end
  endtask

  // Any write clears a count, which reads 0 once its copy has followed the core.
  task automatic clear_counts();
    ring_write(OUT_OF_WINDOW, 16'hffff);
    ring_write(READ_ERRORS, 16'hffff);
    ring_write(WRITE_ERRORS, 16'hffff);
    ring_write(FORMAT_ERRORS, 16'hffff);
    repeat (32) @(posedge ring_clk);
    check_counts_clear("after a clearing write");
  endtask

  task automatic check_counts_clear(input string moment);
    ring.read_check(OUT_OF_WINDOW, 16'h0000, {"OUT_OF_WINDOW ", moment});
    ring.read_check(READ_ERRORS, 16'h0000, {"READ_ERRORS ", moment});
    ring.read_check(WRITE_ERRORS, 16'h0000, {"WRITE_ERRORS ", moment});
    ring.read_check(FORMAT_ERRORS, 16'h0000, {"FORMAT_ERRORS ", moment});
  endtask

  // RESETS
  task automatic reset_both();
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (5) @(posedge ring_clk);
    #(7.3);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    #(11.1);
    rst_n = 1'b1;
    ports_judged = 1'b1;
    repeat (4) @(posedge ring_clk);
  endtask

  // The core reset lands mid-traffic. The word on the input link stays there across the reset, so it is
  // offered in the first cycle after the release, and the first ring write starts at the first ring edge.
  task automatic core_reset_run();
    int unsigned second_input;
    int unsigned second_output;
    int unsigned reset_input;

    second_input = marks[0];
    second_output = marks[1];
    reset_input = marks[2];

    link_monitor.hold_to(second_output);
    link_driver.start(0, second_input);
    link_driver.wait_sent(reset_input);

    // Look for a moment with a read and a write burst both part done.
    for (int i = 0; i < MID_BURST_WAIT && !(axi_memory.mid_read() && axi_memory.mid_write())
                    && link_driver.sent + 1 < second_input; i++) begin
      @(posedge clk);
    end

    #(clock_period * 0.37);
    $display("core reset at input word %0d, output word %0d, %0d write bursts outstanding, mid read %0d, mid write %0d",
             link_driver.sent, link_monitor.received, axi_memory.writes_outstanding, axi_memory.mid_read(),
             axi_memory.mid_write());
    rst_n = 1'b0;

    // Words can still move until the reset has passed the synchronizer.
    repeat (2) @(posedge clk);
    #(clock_period * 0.5);
    link_monitor.restart(second_output);

    // Only a word of part one may wait on the link across the reset.
    link_driver.force_valid = 1'b1;
    if (link_driver.next_index < second_input) link_driver.stop_index = link_driver.next_index + 1;
    else link_driver.stop_index = link_driver.next_index;

    // The node still forwards frames but answers none of its own.
    repeat (2) @(posedge ring_clk);
    ring.pass_check({2'd0, NODE, CONTROL, 16'h0000}, 4, "read request during core reset");
    repeat (2) @(posedge ring_clk);
    #(5.9);
    rst_n = 1'b1;
    writes_done = 0;
    non_intra_first = 16'd16;

    // Nothing has been counted since the reset, so the counts must read 0 before the first write.
    ring.fragments_allowed = 1'b1;
    check_counts_clear("after the core reset");
    play_ring_writes(1'b1);
    ring.fragments_allowed = 1'b0;

    link_driver.wait_idle();
    link_driver.force_valid = 1'b0;
    link_driver.start(second_input, link_driver.count);
  endtask

  // Two ring resets, the first after an odd and the second after an even number of writes.
  task automatic ring_reset_run();
    link_driver.start(0, link_driver.count);

    link_driver.wait_sent(link_driver.count / 3);
    neutral_write();
    if (writes_done % 2 == 0) neutral_write();
    ring_reset_pulse();

    link_driver.wait_sent(2 * link_driver.count / 3);
    neutral_write();
    ring_reset_pulse();
  endtask

  task automatic ring_reset_pulse();
    $display("ring reset after %0d writes, at input word %0d", writes_done, link_driver.sent);
    repeat (2) @(posedge ring_clk);
    #(13.7);
    ring_rst_n = 1'b0;
    repeat (5) @(posedge ring_clk);
    #(9.1);
    ring_rst_n = 1'b1;

    link_driver.force_valid = 1'b1;
    ring.fragments_allowed = 1'b1;
    ring.read_check(CONTROL, 16'h0001, "CONTROL after a ring reset");
    ring.fragments_allowed = 1'b0;
    link_driver.force_valid = 1'b0;
  endtask

  // Part two runs twice more, each after a core reset. The releases fall on clk edges of opposite parity, and
  // the link and AXI partners keep fixed timing. A core reset must leave nothing of the traffic before it, so
  // both repeats must show the same port outputs in every cycle from the release on.
  task automatic repeat_part_two(input int parity);
    longint release_cycle;

    link_driver.gaps = 1'b0;
    axi_memory.reorder = 1'b0;
    link_monitor.select("high");

    @(posedge clk);
    #(clock_period * 0.5);
    rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    @(posedge clk);
    if (cycle % 2 != longint'(parity)) @(posedge clk);
    #(clock_period * 0.5);
    rst_n = 1'b1;
    release_cycle = cycle;
    $display("repeat of part two, core reset released at cycle %0d", release_cycle);
    port_trace.delete();
    tracing = 1'b1;

    repeat (3) @(posedge ring_clk);
    writes_done = 0;
    non_intra_first = 16'd16;
    play_ring_writes(1'b1);
    if (cycle - release_cycle >= REPEAT_START) begin
      report($sformatf("ring writes of the repeat took %0d cycles", cycle - release_cycle));
    end

    while (cycle - release_cycle < REPEAT_START) @(posedge clk);
    #(clock_period * 0.25);
    link_monitor.restart(marks[1]);
    link_driver.start(marks[0], link_driver.count);

    while (!link_monitor.done()) @(posedge clk);
    link_driver.wait_idle();
    drain();
    tracing = 1'b0;

    check_counts();
  endtask

  task automatic compare_repeats();
    int length;

    length = first_trace.size() < port_trace.size() ? first_trace.size() : port_trace.size();
    $display("repeats traced for %0d and %0d cycles", first_trace.size(), port_trace.size());
    for (int i = 0; i < length; i++) begin
      if (port_trace[i] !== first_trace[i]) begin
        report($sformatf("repeats differ %0d cycles after the release, ports %064x, first repeat %064x", i + 1,
                         port_trace[i], first_trace[i]));
        return;
      end
    end
    if (first_trace.size() != port_trace.size()) begin
      report($sformatf("repeats took %0d and %0d cycles", first_trace.size(), port_trace.size()));
    end
  endtask

  task automatic drain();
    longint drain_start;

    drain_start = cycle;
    repeat (QUIET_CYCLES) @(posedge clk);
    while (!(axi_memory.idle() && longint'(axi_memory.quiet_cycles) >= QUIET_CYCLES)) begin
      @(posedge clk);
      if (cycle - drain_start > DRAIN_LIMIT) begin
        finish_run("AXI traffic did not end after the last output word");
      end
    end
  endtask

  // MAIN
  initial begin
    longint macroblock_cycles;
    int compared;
    int mismatches;

    if (!$value$plusargs("test=%s", test)) begin
      test = "none";
      #1;
      finish_run("no +test given");
    end

    seeded = $value$plusargs("seed=%d", seed);
    if (seeded) void'($urandom(seed));

    load_case();
    $display("run %s, seed %0d, %0d input words, %0d output words, %0d ring writes", test, seeded ? seed : 0,
             link_driver.count, link_monitor.count, ring_writes[0]);
    if (two_parts) $display("two parts, marks %0d %0d %0d", marks[0], marks[1], marks[2]);

    // PATTERNS
    link_driver.gaps = seeded;
    axi_memory.reorder = seeded;
    axi_memory.ready_drops = test == "ready_drops";
    if (test == "backpressure") link_monitor.select("stalls");
    else if (test == "ready_drops") link_monitor.select("holds");
    else if (seeded) link_monitor.select("drops");
    else link_monitor.select("high");

    reset_both();

    // Write responses are held back in this run, so that the write-back reaches its four outstanding
    // bursts and the next picture's words queue up at a picture change. +write_response_delay overrides it.
    if (test == "format_error" && axi_memory.write_response_delay == 0) begin
      axi_memory.write_response_delay = HELD_RESPONSE_CYCLES;
    end

    check_ring_node();
    writes_done = 0;
    play_ring_writes(1'b0);
    ring.read_check(CONTROL, 16'h0001, "CONTROL after the case's writes");

    // TRAFFIC
    if (two_parts) core_reset_run();
    else if (test == "ring_reset") ring_reset_run();
    else link_driver.start(0, link_driver.count);

    while (!link_monitor.done()) @(posedge clk);
    link_driver.wait_idle();

    // DRAIN
    drain();

    // CHECKS
    axi_memory.check_expected({folder, "expected.hex"}, compared, mismatches);
    $display("memory beats compared %0d, mismatches %0d", compared, mismatches);

    check_counts();
    clear_counts();

    macroblock_cycles = link_monitor.macroblock_cycles();
    if (test == "workload" || test == "alternate_scan") begin
      $display("macroblocks on the output %0d", link_monitor.macroblocks);
      if (macroblock_cycles < 0) report("fewer than two macroblocks, no throughput figure");
      else $display("FIGURE mb_cycles %0d", macroblock_cycles);
    end
    if (test == "alternate_scan" && macroblock_cycles > MACROBLOCK_BUDGET) begin
      report($sformatf("%0d cycles a macroblock, more than %0d", macroblock_cycles, MACROBLOCK_BUDGET));
    end

    // REPEATS
    if (two_parts) begin
      repeat_part_two(0);
      first_trace = port_trace;
      repeat_part_two(1);
      compare_repeats();

      axi_memory.check_expected({folder, "expected.hex"}, compared, mismatches);
      $display("memory beats compared after the repeats %0d, mismatches %0d", compared, mismatches);
    end

    finish_run("");
  end

endmodule
