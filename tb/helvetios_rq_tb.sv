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
  localparam int CORE_RESETS = 16;
  localparam int MARKS_PER_RESET = 6;
  localparam logic [31:0] NO_MARK = 32'hffffffff;
  localparam int SETTLE_CYCLES = 8;         // input stopped to the core reset
  localparam int LONGEST_MEMORY_TIMING = 1000;

  // REGISTER ADDRESSES
  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] OUT_OF_WINDOW = 12'h004;
  localparam logic [11:0] READ_ERRORS = 12'h005;
  localparam logic [11:0] WRITE_ERRORS = 12'h006;
  localparam logic [11:0] FORMAT_ERRORS = 12'h007;
  localparam logic [11:0] FORMER_MATRIX = 12'h040;    // matrix registers of release 1.0, now unlisted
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
  logic [31:0] memory_timing [0:1];         // read latency, write response
  logic [31:0] marks [0:CORE_RESETS * MARKS_PER_RESET];   // entry 0 is the count
  int core_resets;
  bit two_parts;
  logic [31:0] ring_resets [0:RING_WRITES];
  logic [47:0] control_writes [0:RING_WRITES];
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

    // A run with +seed reorders bursts at random times, so it cannot keep the case's fixed timing.
    if (exists({folder, "memory_timing.hex"})) begin
      memory_timing[0] = '0;
      memory_timing[1] = '0;
      $readmemh({folder, "memory_timing.hex"}, memory_timing);
      if (seeded) begin
        report("memory_timing.hex asks for fixed memory timing, which +seed replaces with random timing");
      end else if (memory_timing[0] < 1 || memory_timing[0] > LONGEST_MEMORY_TIMING || memory_timing[1] < 1
                   || memory_timing[1] > LONGEST_MEMORY_TIMING) begin
        report($sformatf("memory_timing.hex holds %0d and %0d cycles, not 1 to %0d each", memory_timing[0],
                         memory_timing[1], LONGEST_MEMORY_TIMING));
      end else begin
        axi_memory.read_latency = int'(memory_timing[0]);
        axi_memory.write_response = int'(memory_timing[1]);
      end
    end

    if (!exists({folder, "expected.hex"})) report({"cannot open ", folder, "expected.hex"});
    else axi_memory.allow_writes({folder, "expected.hex"});

    ring_resets[0] = '0;
    if (exists({folder, "ring_resets.hex"})) $readmemh({folder, "ring_resets.hex"}, ring_resets);

    control_writes[0] = '0;
    if (exists({folder, "control_writes.hex"})) $readmemh({folder, "control_writes.hex"}, control_writes);
    if (exists({folder, "stalls.hex"})) link_monitor.load_stalls({folder, "stalls.hex"});

    two_parts = exists({folder, "marks.hex"});
    core_resets = 0;
    if (two_parts) begin
      marks[0] = '0;
      $readmemh({folder, "marks.hex"}, marks);
      core_resets = int'(marks[0]) / MARKS_PER_RESET;

      // The writes of every part but the last are cut by a reset, so their beats are allowed but not compared.
      if (!exists({folder, "cut_parts.hex"})) report({"cannot open ", folder, "cut_parts.hex"});
      else axi_memory.allow_writes({folder, "cut_parts.hex"});

      ring_writes_second[0] = '0;
      if (!exists({folder, "ring2.hex"})) report({"cannot open ", folder, "ring2.hex"});
      else $readmemh({folder, "ring2.hex"}, ring_writes_second);
      if (ring_writes_second[0] > RING_WRITES) begin
        report("ring2.hex holds too many writes");
        ring_writes_second[0] = '0;
      end
      if (core_resets == 0 || core_resets > CORE_RESETS || int'(marks[0]) != core_resets * MARKS_PER_RESET) begin
        report($sformatf("marks.hex holds %0d entries, not %0d for each of 1 to %0d resets", marks[0],
                         MARKS_PER_RESET, CORE_RESETS));
        two_parts = 1'b0;
      end
      for (int r = 0; r < core_resets && two_parts; r++) begin
        if (reset_mark(r, 0) > next_part_first(r) || next_part_first(r) > reset_mark(r, 2)
            || reset_mark(r, 2) > link_driver.count || reset_mark(r, 3) > link_monitor.count
            || reset_mark(r, 5) > 1 || (reset_mark(r, 5) == 1 && reset_mark(r, 1) != NO_MARK)) begin
          report($sformatf("marks of core reset %0d do not fit the case", r));
          two_parts = 1'b0;
        end
      end
    end
  endtask

  // RING SEQUENCES
  task automatic ring_write(input logic [11:0] address, input logic [15:0] data);
    ring.write(address, data);
    writes_done++;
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

  // Rewrites CONTROL with the value it already holds, so the result cannot depend on when it lands.
  task automatic neutral_write();
    ring_write(CONTROL, 16'h0001);
  endtask

  task automatic check_ring_node();
    ring.read_check(CONTROL, 16'h0000, "CONTROL after reset");
    ring.read_check(OUT_OF_WINDOW, 16'h0000, "OUT_OF_WINDOW after reset");
    ring.read_check(READ_ERRORS, 16'h0000, "READ_ERRORS after reset");
    ring.read_check(WRITE_ERRORS, 16'h0000, "WRITE_ERRORS after reset");
    ring.read_check(FORMAT_ERRORS, 16'h0000, "FORMAT_ERRORS after reset");
    ring.write(FORMER_MATRIX, 16'h00ff);
    ring.read_check(FORMER_MATRIX, 16'h0000, "former matrix address after a write");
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

  // MARKS OF A CORE RESET
  function automatic logic [31:0] reset_mark(input int reset, input int entry);
    return marks[1 + MARKS_PER_RESET * reset + entry];
  endfunction

  // The input word at which the part after a reset begins, the waiting picture header included
  function automatic int unsigned next_part_first(input int reset);
    return (reset_mark(reset, 1) == NO_MARK) ? reset_mark(reset, 2) : reset_mark(reset, 1);
  endfunction

  // Every part but the last ends with a core reset, and the output of each part is compared as far as it
  // arrives. The part after the reset starts once CONTROL is written again.
  task automatic core_reset_run();
    int unsigned first;

    first = 0;
    for (int r = 0; r < core_resets; r++) begin
      core_reset_part(r, first);
      first = reset_mark(r, 2);
    end
    link_driver.start(first, link_driver.count);
  endtask

  // A reset without a waiting header lands mid-traffic, and the word then on the input link stays there
  // across the reset. It falls at its word, or when marked, at the first moment from there with a read and a
  // write burst both part done. A reset with a waiting header lands with the input stopped at its word, and
  // the header is offered in the first cycle after the release, while CONTROL is still 0.
  task automatic core_reset_part(input int reset, input int unsigned first);
    int unsigned reset_input;
    int unsigned waiting_header;
    int unsigned part_end;
    int unsigned next_output;
    int unsigned owed_output;
    bit inside_bursts;
    longint search_start;

    reset_input = reset_mark(reset, 0);
    waiting_header = reset_mark(reset, 1);
    next_output = reset_mark(reset, 3);
    owed_output = reset_mark(reset, 4);
    inside_bursts = reset_mark(reset, 5) == 1;
    part_end = next_part_first(reset);

    link_monitor.hold_to(next_output);
    if (waiting_header == NO_MARK) begin
      // The input and the bursts are judged between edges, where rst_n falls, so that no update at the edge
      // is missed.
      link_driver.start(first, part_end);
      do begin
        @(posedge clk);
        #(clock_period * 0.37);
      end while (link_driver.next_index < reset_input);
      search_start = cycle;
      while (inside_bursts && !(axi_memory.mid_read() && axi_memory.mid_write())
             && cycle - search_start < MID_BURST_WAIT && link_driver.next_index + 1 < part_end) begin
        @(posedge clk);
        #(clock_period * 0.37);
      end
    end else begin
      link_driver.start(first, reset_input);
      link_driver.wait_idle();
      repeat (SETTLE_CYCLES) @(posedge clk);
      #(clock_period * 0.37);
    end

    $display("core reset %0d at cycle %0d, input word %0d, output word %0d, %0d write bursts outstanding, mid read %0d, mid write %0d",
             reset, cycle, link_driver.next_index, link_monitor.index, axi_memory.writes_outstanding,
             axi_memory.mid_read(), axi_memory.mid_write());
    if (inside_bursts && !(axi_memory.mid_read() && axi_memory.mid_write())) begin
      report($sformatf("core reset %0d found no read and write burst both part done from input word %0d to %0d",
                       reset, reset_input, link_driver.next_index));
    end
    if (owed_output != NO_MARK && link_monitor.index >= owed_output) begin
      report($sformatf("core reset %0d came after output word %0d, so the picture before had left the requantizer",
                       reset, owed_output));
    end
    rst_n = 1'b0;

    // Words can still move until the reset has passed the synchronizer.
    repeat (2) @(posedge clk);
    #(clock_period * 0.5);
    link_monitor.restart(next_output);

    // Only a word of the part before, or the waiting header, may be on the link across the reset.
    link_driver.force_valid = 1'b1;
    if (waiting_header != NO_MARK) link_driver.start(waiting_header, waiting_header + 1);
    else if (link_driver.next_index < part_end) link_driver.stop_index = link_driver.next_index + 1;
    else link_driver.stop_index = link_driver.next_index;

    // The node still forwards frames but answers none of its own.
    repeat (2) @(posedge ring_clk);
    ring.pass_check({2'd0, NODE, CONTROL, 16'h0000}, 4, "read request during core reset");
    repeat (2) @(posedge ring_clk);
    #(5.9);
    rst_n = 1'b1;
    writes_done = 0;

    // Nothing has been counted since the reset, so the counts must read 0.
    ring.fragments_allowed = 1'b1;
    if (waiting_header == NO_MARK) begin
      check_counts_clear("after the core reset");
      play_ring_writes(1'b1);
    end else begin
      play_ring_writes(1'b1);
      check_counts_clear("after the core reset");
    end
    ring.fragments_allowed = 1'b0;

    link_driver.wait_idle();
    link_driver.force_valid = 1'b0;
  endtask

  // The input stops before each listed word, CONTROL is written and reaches the core, and the input goes on.
  task automatic control_write_run();
    int unsigned first;
    int unsigned stop;

    first = 0;
    for (int unsigned i = 1; i <= control_writes[0]; i++) begin
      stop = control_writes[i][47:16];
      link_driver.start(first, stop);
      link_driver.wait_idle();
      $display("CONTROL written with %0d at input word %0d", control_writes[i][15:0], stop);
      ring_write(CONTROL, control_writes[i][15:0]);
      repeat (16) @(posedge ring_clk);
      first = stop;
    end
    link_driver.start(first, link_driver.count);
  endtask

  // The input stops at each listed word, in a matrix set, and goes on through the ring reset. The
  // resets follow an odd and then an even number of writes.
  task automatic ring_reset_run();
    int unsigned next_stop;

    link_driver.start(0, ring_resets[1]);
    for (int unsigned i = 1; i <= ring_resets[0]; i++) begin
      link_driver.wait_idle();
      neutral_write();
      if (writes_done % 2 == i % 2) neutral_write();
      next_stop = (i < ring_resets[0]) ? ring_resets[i + 1] : link_driver.count;
      ring_reset_pulse(ring_resets[i], next_stop);
    end
  endtask

  task automatic ring_reset_pulse(input int unsigned resume, input int unsigned stop);
    $display("ring reset after %0d writes, at input word %0d", writes_done, link_driver.sent);
    repeat (2) @(posedge ring_clk);
    #(13.7);
    ring_rst_n = 1'b0;
    link_driver.start(resume, stop);
    repeat (5) @(posedge ring_clk);
    #(9.1);
    ring_rst_n = 1'b1;

    link_driver.force_valid = 1'b1;
    ring.fragments_allowed = 1'b1;
    ring.read_check(CONTROL, 16'h0001, "CONTROL after a ring reset");
    ring.fragments_allowed = 1'b0;
    link_driver.force_valid = 1'b0;
  endtask

  // The last part runs twice more, each after a core reset. The releases fall on clk edges of opposite parity, and
  // the link and AXI partners keep fixed timing. A core reset must leave nothing of the traffic before it, so
  // both repeats must show the same port outputs in every cycle from the release on.
  task automatic repeat_last_part(input int parity);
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
    $display("repeat of the last part, core reset released at cycle %0d", release_cycle);
    port_trace.delete();
    tracing = 1'b1;

    repeat (3) @(posedge ring_clk);
    writes_done = 0;
    play_ring_writes(1'b1);
    if (cycle - release_cycle >= REPEAT_START) begin
      report($sformatf("ring writes of the repeat took %0d cycles", cycle - release_cycle));
    end

    while (cycle - release_cycle < REPEAT_START) @(posedge clk);
    #(clock_period * 0.25);
    link_monitor.restart(reset_mark(core_resets - 1, 3));
    link_driver.start(reset_mark(core_resets - 1, 2), link_driver.count);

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
    if (two_parts) $display("%0d parts, %0d core resets", core_resets + 1, core_resets);
    if (!seeded) begin
      $display("memory read latency %0d cycles, write response %0d cycles", axi_memory.read_latency,
               axi_memory.write_response);
    end

    // PATTERNS
    link_driver.gaps = seeded;
    axi_memory.reorder = seeded;
    axi_memory.ready_drops = test == "ready_drops";
    if (test == "backpressure" || test == "matrix_programs") link_monitor.select("stalls");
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
    else if (ring_resets[0] != 0) ring_reset_run();
    else if (control_writes[0] != 0) control_write_run();
    else link_driver.start(0, link_driver.count);

    while (!link_monitor.done()) @(posedge clk);
    link_driver.wait_idle();

    // DRAIN
    drain();

    // CHECKS
    link_monitor.check_stalls();
    axi_memory.check_expected({folder, "expected.hex"}, compared, mismatches);
    $display("memory beats compared %0d, mismatches %0d", compared, mismatches);

    check_counts();
    clear_counts();

    macroblock_cycles = link_monitor.macroblock_cycles();
    link_monitor.close_picture();
    if (test == "alternate_scan") begin
      $display("macroblocks on the output %0d", link_monitor.macroblocks);
      if (macroblock_cycles < 0) report("fewer than two macroblocks, no throughput figure");
      else $display("FIGURE mb_cycles %0d", macroblock_cycles);
    end
    if (test == "workload") begin
      string names [3];
      longint largest;

      names = '{"i", "p", "b"};
      largest = -1;
      $display("macroblocks on the output %0d", link_monitor.macroblocks);
      for (int type_index = 0; type_index < 3; type_index++) begin
        longint figure;

        figure = link_monitor.type_cycles(type_index + 1);
        if (figure < 0) report({"no throughput figure for picture type ", names[type_index]});
        else $display("FIGURE mb_cycles_%s %0d", names[type_index], figure);
        if (figure > largest) largest = figure;
      end

      // INNER ROWS
      if (link_monitor.inner_span < 0) begin
        report("no picture with inner rows, no sustained throughput figure");
      end else begin
        $display("inner rows 1 to %0d of picture %0d, %0d x %0d macroblocks, %0d.%0d cycles a macroblock",
                 link_monitor.inner_rows - 2, link_monitor.inner_picture, link_monitor.inner_width,
                 link_monitor.inner_rows, link_monitor.inner_tenths / 10, link_monitor.inner_tenths % 10);
        $display("FIGURE mb_cycles_inner %0d", link_monitor.inner_span);
      end
      if (link_monitor.inner_span > largest) largest = link_monitor.inner_span;
      $display("FIGURE mb_cycles %0d", largest);
      macroblock_cycles = largest;
    end
    if ((test == "alternate_scan" || test == "workload") && macroblock_cycles > MACROBLOCK_BUDGET) begin
      report($sformatf("%0d cycles a macroblock, more than %0d", macroblock_cycles, MACROBLOCK_BUDGET));
    end

    // REPEATS
    if (two_parts) begin
      repeat_last_part(0);
      first_trace = port_trace;
      repeat_last_part(1);
      compare_repeats();

      axi_memory.check_expected({folder, "expected.hex"}, compared, mismatches);
      $display("memory beats compared after the repeats %0d, mismatches %0d", compared, mismatches);
    end

    finish_run("");
  end

endmodule
