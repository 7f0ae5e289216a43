// AXI4 slave memory of 2^18 beats with reordering, ready drops and error injection.
module axi_memory_model (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   axi_arid,
  input  logic [31:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic         axi_arvalid,
  output logic         axi_arready,

  output logic [3:0]   axi_rid,
  output logic [127:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  input  logic [3:0]   axi_awid,
  input  logic [31:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_awvalid,
  output logic         axi_awready,

  input  logic [127:0] axi_wdata,
  input  logic [15:0]  axi_wstrb,
  input  logic         axi_wlast,
  input  logic         axi_wvalid,
  output logic         axi_wready,

  output logic [3:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int BEATS = 1 << 18;
  localparam int LONGEST_BURST = 24;
  localparam int WRITES_OUTSTANDING = 4;
  localparam int WRITE_BUFFER = 64;
  localparam int FAULT_CAPACITY = 1024;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [3:0] FAULT_READ = 4'd1;
  localparam logic [3:0] FAULT_WRITE = 4'd2;
  localparam logic [127:0] ERROR_DATA = {8{16'ha55a}};

  // Channels for ready drops
  localparam int CHANNEL_AR = 0;
  localparam int CHANNEL_AW = 1;
  localparam int CHANNEL_W = 2;

  logic [127:0] memory [0:BEATS-1];
  bit writable [0:BEATS-1];         // beats listed as written by the case

  logic [31:0] faults [0:FAULT_CAPACITY];  // entry 0 is the count
  int unsigned fault_count;

  // MODES
  bit ready_drops;                  // single and long drops on AR, AW and W
  bit reorder;                      // bursts out of order and interleaved
  int read_latency;                 // AR handshake to the first R beat, when not reordering
  int write_response;               // last W beat to the B handshake, when not reordering
  int write_response_delay;         // cycles added to every write response
  bit bounded_reorder;              // out of order within read_latency and write_response
  int unsigned random_state;        // the bounded mode's own generator
  bit trace;                        // print every burst

  // READ BURSTS BY ID
  localparam int READS_PER_ID = 2;

  typedef struct packed {
    int unsigned beat;
    int unsigned left;
    int unsigned length;
    logic error;
    longint due;
    longint latest;                 // the first beat's due time at fixed timing
    longint requested;
    logic alone;                    // no earlier burst open on its ID
    logic held;                     // rready held a beat before its first beat was taken
  } read_burst_t;

  read_burst_t read_open [16][$];   // in AR order, the front one returns
  int read_order [$];               // one ID for each open burst, in AR order
  int read_current;
  int read_unfinished;              // ID of the last beat's burst while it has beats left, or -1

  // WRITE BURSTS
  typedef struct packed {
    logic [3:0] id;
    int unsigned beat;
    int unsigned length;
    int unsigned done;
    logic error;
  } write_burst_t;

  typedef struct packed {
    logic [3:0] id;
    logic [1:0] response;
    longint due;
    longint latest;
    longint finished;               // cycle of the last W beat
  } response_t;

  write_burst_t write_addresses [$];
  logic [128:0] write_beats [$];    // last flag, data
  response_t responses [$];
  int writes_outstanding;
  longint response_finished;        // last W beat of the response on the bus

  int stall [3];
  longint cycle;
  int quiet_cycles;
  int read_bursts;
  int write_bursts;
  int read_faults;
  int write_faults;

  // Figures of the bounded mode
  int overtaken;                    // read bursts begun ahead of an earlier burst of another ID
  int interleaved;                  // read beats taken while another burst had beats left
  int timed_reads;                  // bursts alone on their ID and never held, whose latency is measured
  int longest_read_latency;         // AR handshake to the first R beat of those bursts
  int longest_write_response;       // last W beat to the B handshake

  int errors;
  string first_error;
  realtime first_error_time;

  initial begin
    fault_count = 0;
    ready_drops = 1'b0;
    reorder = 1'b0;
    read_latency = 21;
    write_response = 21;
    if (!$value$plusargs("write_response_delay=%d", write_response_delay)) write_response_delay = 0;
    random_state = 0;
    bounded_reorder = $value$plusargs("bounded_reorder=%d", random_state);
    if (random_state == 0) random_state = 32'h2545f491;
    trace = $test$plusargs("axi_trace");
    read_current = -1;
    read_unfinished = -1;
    writes_outstanding = 0;
    cycle = 0;
    quiet_cycles = 0;
    read_bursts = 0;
    write_bursts = 0;
    read_faults = 0;
    write_faults = 0;
    overtaken = 0;
    interleaved = 0;
    longest_read_latency = 0;
    timed_reads = 0;
    longest_write_response = 0;
    errors = 0;
    first_error = "";
    first_error_time = 0.0;
    for (int i = 0; i < 3; i++) stall[i] = 0;
    for (int i = 0; i < 16; i++) read_open[i].delete();
    axi_arready = 1'b0;
    axi_awready = 1'b0;
    axi_wready = 1'b0;
    axi_rvalid = 1'b0;
    axi_bvalid = 1'b0;
    axi_rid = '0;
    axi_rdata = '0;
    axi_rresp = '0;
    axi_rlast = 1'b0;
    axi_bid = '0;
    axi_bresp = '0;
  end

  function automatic void report(input string message);
    errors++;
    if (first_error == "") begin
      first_error = message;
      first_error_time = $realtime;
    end
    if (errors <= 10) $display("ERROR AXI memory: %s at %0.1f ns", message, $realtime);
  endfunction

  // LOADING
  task automatic load(input string memory_path, input string faults_path);
    int file;

    for (int i = 0; i < BEATS; i++) begin
      memory[i] = '0;
      writable[i] = 1'b0;
    end

    file = $fopen(memory_path, "r");
    if (file == 0) begin
      report($sformatf("cannot open %s", memory_path));
    end else begin
      $fclose(file);
      $readmemh(memory_path, memory);
    end

    fault_count = 0;
    file = $fopen(faults_path, "r");
    if (file != 0) begin
      $fclose(file);
      $readmemh(faults_path, faults);
      fault_count = faults[0];
      if (fault_count > FAULT_CAPACITY) begin
        report($sformatf("%s holds %0d faults, the bench takes %0d", faults_path, fault_count, FAULT_CAPACITY));
        fault_count = 0;
      end
    end
  endtask

  // Beats listed in the file may be written, every other write is an error.
  task automatic allow_writes(input string path);
    int file;
    int status;
    string token;
    int unsigned beat;

    file = $fopen(path, "r");
    if (file == 0) begin
      report($sformatf("cannot open %s", path));
      return;
    end

    beat = 0;
    while (!$feof(file)) begin
      status = $fscanf(file, "%s", token);
      if (status != 1) break;

      if (token.substr(0, 0) == "@") begin
        status = $sscanf(token.substr(1, token.len() - 1), "%h", beat);
      end else begin
        if (beat < BEATS) writable[beat] = 1'b1;
        beat++;
      end
    end
    $fclose(file);
  endtask

  // Beats listed in the file are compared with the memory.
  task automatic check_expected(input string path, output int compared, output int mismatches);
    int file;
    int status;
    string token;
    int unsigned beat;
    logic [127:0] data;

    compared = 0;
    mismatches = 0;

    file = $fopen(path, "r");
    if (file == 0) begin
      report($sformatf("cannot open %s", path));
      return;
    end

    beat = 0;
    while (!$feof(file)) begin
      status = $fscanf(file, "%s", token);
      if (status != 1) break;

      if (token.substr(0, 0) == "@") begin
        status = $sscanf(token.substr(1, token.len() - 1), "%h", beat);
      end else begin
        status = $sscanf(token, "%h", data);
        if (beat >= BEATS) begin
          report($sformatf("expected beat %0x lies beyond the memory", beat));
        end else begin
          compared++;
          if (memory[beat] !== data) begin
            mismatches++;
            report($sformatf("beat %05x (byte %08x) expected %032x seen %032x", beat, beat * 16, data, memory[beat]));
          end
        end
        beat++;
      end
    end
    $fclose(file);
  endtask

  function automatic bit idle();
    for (int i = 0; i < 16; i++) begin
      if (read_open[i].size() != 0) return 1'b0;
    end
    return write_addresses.size() == 0 && write_beats.size() == 0 && responses.size() == 0 && !axi_bvalid;
  endfunction

  // A read burst with some of its beats returned
  function automatic bit mid_read();
    for (int i = 0; i < 16; i++) begin
      if (read_open[i].size() != 0 && read_open[i][0].left < read_open[i][0].length) return 1'b1;
    end
    return 1'b0;
  endfunction

  // A write burst whose address is taken and some but not all of whose beats are taken. Beats that
  // arrive ahead of any address belong to no burst yet, and count for none.
  function automatic bit mid_write();
    int left;
    left = write_beats.size();
    foreach (write_addresses[i]) begin
      int taken;
      taken = write_addresses[i].done + left;
      if (taken == 0) return 1'b0;
      if (taken < write_addresses[i].length) return 1'b1;
      left = taken - write_addresses[i].length;
    end
    return 1'b0;
  endfunction

  function automatic bit fault_in(input logic [3:0] kind, input int unsigned first, input int unsigned length);
    for (int unsigned i = 1; i <= fault_count; i++) begin
      if (faults[i][31:28] == kind && 32'(faults[i][27:0]) >= first && 32'(faults[i][27:0]) < first + length) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit next_ready(input int channel);
    if (!ready_drops) return 1'b1;

    if (stall[channel] > 0) begin
      stall[channel]--;
      return 1'b0;
    end

    if ($urandom_range(59) == 0) begin
      stall[channel] = $urandom_range(40, 4);
      return 1'b0;
    end

    return $urandom_range(4) != 0;
  endfunction

  // The bounded mode draws from a generator of its own, so that its seed gives the same bursts whatever
  // else the bench draws from $urandom.
  function automatic int unsigned random_range(input int unsigned high, input int unsigned low);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return low + random_state % (high - low + 1);
  endfunction

  // A beat or response goes on the bus at the edge where it is due and is taken at the next one, so
  // fixed timing makes it due one cycle before the figure. The bounded mode takes 2 cycles up to the
  // figure.
  function automatic longint due_time(input int fixed_cycles);
    if (bounded_reorder) return cycle + longint'(random_range(fixed_cycles, fixed_cycles < 2 ? fixed_cycles : 2)) - 1;
    if (reorder) return cycle + longint'($urandom_range(40, 2));
    return cycle + longint'(fixed_cycles) - 1;
  endfunction

  // Bursts are INCR of 16-byte beats, at most 24 beats, within one 4 KB page and the memory.
  function automatic bit legal_burst(input string channel, input logic [31:0] address, input logic [7:0] length_code,
                                     input logic [2:0] size, input logic [1:0] burst);
    bit legal;

    legal = 1'b1;
    if (size != 3'd4) begin
      report($sformatf("%s size %0d, not 16-byte beats", channel, size));
      legal = 1'b0;
    end
    if (burst != 2'b01) begin
      report($sformatf("%s burst type %0d, not INCR", channel, burst));
      legal = 1'b0;
    end
    if (address[3:0] != 4'd0) begin
      report($sformatf("%s address %08x not aligned to 16 bytes", channel, address));
      legal = 1'b0;
    end
    if (int'(length_code) + 1 > LONGEST_BURST) begin
      report($sformatf("%s burst of %0d beats, more than %0d", channel, int'(length_code) + 1, LONGEST_BURST));
      legal = 1'b0;
    end
    if (int'(address[11:0]) + 16 * (int'(length_code) + 1) > 4096) begin
      report($sformatf("%s burst at %08x of %0d beats crosses a 4 KB boundary", channel, address, int'(length_code) + 1));
      legal = 1'b0;
    end
    if (address[31:4] + 28'(length_code) >= 28'(BEATS)) begin
      report($sformatf("%s burst at %08x of %0d beats leaves the memory", channel, address, int'(length_code) + 1));
      legal = 1'b0;
    end
    return legal;
  endfunction

  // Picks the ID that sends the next beat, or -1. Only the front burst of an ID may send, so the bursts
  // of one ID return in AR order whatever their due times. In the bounded mode a burst whose first beat
  // has reached its latest cycle goes first, one alone on its ID ahead of one that followed its ID's
  // earlier burst. AR handshakes come one a cycle, so no two bursts reach it together, and the first beat
  // of a burst alone on its ID is never late while rready is high.
  function automatic int next_read();
    int due [$];
    bit seen [16];
    int late;
    int late_alone;

    for (int i = 0; i < 16; i++) seen[i] = 1'b0;
    late = -1;
    late_alone = -1;

    if (!reorder && !bounded_reorder) begin
      if (read_current >= 0) return read_current;
      if (read_order.size() != 0 && read_open[read_order[0]][0].due <= cycle) begin
        read_current = read_order[0];
        return read_current;
      end
      return -1;
    end

    if (!bounded_reorder && $urandom_range(4) == 0) return -1;
    foreach (read_order[i]) begin
      if (!seen[read_order[i]]) begin
        read_burst_t front;

        seen[read_order[i]] = 1'b1;
        front = read_open[read_order[i]][0];
        if (front.due <= cycle) due.push_back(read_order[i]);
        if (bounded_reorder && front.left == front.length && front.latest <= cycle) begin
          if (front.alone && late_alone < 0) late_alone = read_order[i];
          if (late < 0) late = read_order[i];
        end
      end
    end
    if (late_alone >= 0) return late_alone;
    if (late >= 0) return late;
    if (due.size() == 0) return -1;
    if (bounded_reorder) return due[random_range(due.size() - 1, 0)];
    return due[$urandom_range(due.size() - 1)];
  endfunction

  // Picks the next write response, keeping the order within an ID, or -1. The bounded mode sends a
  // response that has reached its latest cycle first, as for reads.
  function automatic int next_response();
    int candidates [$];
    bit seen [16];
    int late;

    for (int i = 0; i < 16; i++) seen[i] = 1'b0;
    late = -1;

    if (!reorder && !bounded_reorder) begin
      if (responses.size() != 0 && responses[0].due <= cycle) return 0;
      return -1;
    end

    if (!bounded_reorder && $urandom_range(3) == 0) return -1;
    foreach (responses[i]) begin
      if (!seen[responses[i].id]) begin
        seen[responses[i].id] = 1'b1;
        if (responses[i].due <= cycle) candidates.push_back(i);
        if (bounded_reorder && late < 0 && responses[i].latest <= cycle) late = i;
      end
    end
    if (late >= 0) return late;
    if (candidates.size() == 0) return -1;
    if (bounded_reorder) return candidates[random_range(candidates.size() - 1, 0)];
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  // Figures of a read beat in the bounded mode
  function automatic void count_read_beat(input int id);
    int position [16];
    int latency;

    if (read_unfinished >= 0 && read_unfinished != id) interleaved++;
    if (read_open[id][0].left != read_open[id][0].length) return;

    if (read_open[id][0].alone && !read_open[id][0].held) begin
      timed_reads++;
      latency = int'(cycle - read_open[id][0].requested);
      if (latency > longest_read_latency) longest_read_latency = latency;
    end

    for (int i = 0; i < 16; i++) position[i] = 0;
    foreach (read_order[i]) begin
      int other;

      other = read_order[i];
      if (other == id) break;
      if (read_open[other][position[other]].left == read_open[other][position[other]].length) begin
        overtaken++;
        break;
      end
      position[other]++;
    end
  endfunction

  // A beat held by rready low can delay every burst that has not begun, and those cycles are the master's.
  // The bounded mode's latency figure therefore leaves such bursts out.
  function automatic void mark_held();
    for (int id = 0; id < 16; id++) begin
      foreach (read_open[id][k]) begin
        if (read_open[id][k].left == read_open[id][k].length) read_open[id][k].held = 1'b1;
      end
    end
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      // The memory keeps its contents, every burst in flight is dropped.
      for (int i = 0; i < 16; i++) read_open[i].delete();
      read_order.delete();
      read_current = -1;
      read_unfinished = -1;
      write_addresses.delete();
      write_beats.delete();
      responses.delete();
      writes_outstanding = 0;
      for (int i = 0; i < 3; i++) stall[i] = 0;
      axi_arready <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rlast <= 1'b0;
      axi_bvalid <= 1'b0;
    end else begin
      int chosen;
      bit active;

      cycle++;
      active = axi_arvalid || axi_rvalid || axi_awvalid || axi_wvalid || axi_bvalid;
      quiet_cycles = active ? 0 : quiet_cycles + 1;
      if (bounded_reorder && axi_rvalid && !axi_rready) mark_held();

      // READ ADDRESS
      if (axi_arvalid && axi_arready) begin
        int id;

        id = int'(axi_arid);
        read_bursts++;
        if (trace) $display("AXI read ID %x address %08x beats %0d at %0.1f ns", axi_arid, axi_araddr, int'(axi_arlen) + 1, $realtime);
        if (axi_arid[3] != 1'b0) begin
          report($sformatf("read ID %x outside the read IDs", axi_arid));
        end
        if (read_open[id].size() >= READS_PER_ID) begin
          report($sformatf("third read burst on ID %x", axi_arid));
        end
        if (legal_burst("read", axi_araddr, axi_arlen, axi_arsize, axi_arburst) && read_open[id].size() < READS_PER_ID) begin
          read_burst_t burst;

          burst.beat = 32'(axi_araddr[31:4]);
          burst.left = int'(axi_arlen) + 1;
          burst.length = int'(axi_arlen) + 1;
          burst.error = fault_in(FAULT_READ, 32'(axi_araddr[31:4]), int'(axi_arlen) + 1);
          burst.due = due_time(read_latency);
          burst.latest = cycle + longint'(read_latency) - 1;
          burst.requested = cycle;
          burst.alone = read_open[id].size() == 0;
          burst.held = 1'b0;
          read_open[id].push_back(burst);
          read_order.push_back(id);
          if (burst.error) read_faults++;
        end
      end

      // READ DATA
      if (axi_rvalid && axi_rready) begin
        int id;

        id = int'(axi_rid);
        if (bounded_reorder) count_read_beat(id);
        read_open[id][0].beat++;
        read_open[id][0].left--;
        read_unfinished = read_open[id][0].left == 0 ? -1 : id;
        if (read_open[id][0].left == 0) begin
          void'(read_open[id].pop_front());
          foreach (read_order[i]) begin
            if (read_order[i] == id) begin
              read_order.delete(i);
              break;
            end
          end
          if (read_current == id) read_current = -1;
        end
      end

      if (!(axi_rvalid && !axi_rready)) begin
        chosen = next_read();
        if (chosen >= 0) begin
          axi_rvalid <= 1'b1;
          axi_rid <= 4'(chosen);
          axi_rdata <= read_open[chosen][0].error ? ERROR_DATA : memory[read_open[chosen][0].beat];
          axi_rresp <= read_open[chosen][0].error ? SLVERR : OKAY;
          axi_rlast <= read_open[chosen][0].left == 1;
        end else begin
          axi_rvalid <= 1'b0;
          axi_rlast <= 1'b0;
        end
      end

      // WRITE ADDRESS
      if (axi_awvalid && axi_awready) begin
        write_burst_t burst;

        write_bursts++;
        if (trace) $display("AXI write ID %x address %08x beats %0d at %0.1f ns", axi_awid, axi_awaddr, int'(axi_awlen) + 1, $realtime);
        if (axi_awid[3:2] != 2'b10) begin
          report($sformatf("write ID %x outside the write IDs", axi_awid));
        end
        if (writes_outstanding >= WRITES_OUTSTANDING) begin
          report($sformatf("write burst at %08x with %0d bursts outstanding", axi_awaddr, writes_outstanding));
        end
        writes_outstanding++;
        burst.id = axi_awid;
        burst.beat = 32'(axi_awaddr[31:4]);
        burst.length = int'(axi_awlen) + 1;
        burst.done = 0;
        burst.error = fault_in(FAULT_WRITE, 32'(axi_awaddr[31:4]), int'(axi_awlen) + 1);
        if (!legal_burst("write", axi_awaddr, axi_awlen, axi_awsize, axi_awburst)) burst.beat = BEATS;
        write_addresses.push_back(burst);
        if (burst.error) write_faults++;
      end

      // WRITE DATA
      if (axi_wvalid && axi_wready) begin
        if (axi_wstrb != 16'hffff) begin
          report($sformatf("write strobes %04x, not all ones", axi_wstrb));
        end
        write_beats.push_back({axi_wlast, axi_wdata});
      end

      if (write_addresses.size() != 0 && write_beats.size() != 0) begin
        logic [128:0] beat;
        bit last;

        beat = write_beats.pop_front();
        last = write_addresses[0].done + 1 == write_addresses[0].length;
        if (beat[128] != last) begin
          report($sformatf("write burst at beat %05x has wlast %0d on beat %0d of %0d", write_addresses[0].beat,
                           beat[128], write_addresses[0].done + 1, write_addresses[0].length));
        end
        if (write_addresses[0].beat < BEATS) begin
          int unsigned target;

          target = write_addresses[0].beat + write_addresses[0].done;
          if (!writable[target]) begin
            report($sformatf("write to beat %05x (byte %08x), which the case does not write", target, target * 16));
          end
          memory[target] = beat[127:0];
        end
        write_addresses[0].done++;
        if (last) begin
          response_t response;

          response.id = write_addresses[0].id;
          response.response = write_addresses[0].error ? SLVERR : OKAY;
          response.due = due_time(write_response) + longint'(write_response_delay);
          response.latest = cycle + longint'(write_response + write_response_delay) - 1;
          response.finished = cycle;
          responses.push_back(response);
          void'(write_addresses.pop_front());
        end
      end

      // WRITE RESPONSE
      if (axi_bvalid && axi_bready) begin
        writes_outstanding--;
        if (bounded_reorder && int'(cycle - response_finished) > longest_write_response) begin
          longest_write_response = int'(cycle - response_finished);
        end
      end

      if (!(axi_bvalid && !axi_bready)) begin
        chosen = next_response();
        if (chosen >= 0) begin
          axi_bvalid <= 1'b1;
          axi_bid <= responses[chosen].id;
          axi_bresp <= responses[chosen].response;
          response_finished = responses[chosen].finished;
          responses.delete(chosen);
        end else begin
          axi_bvalid <= 1'b0;
        end
      end

      // READY
      axi_arready <= next_ready(CHANNEL_AR);
      axi_awready <= next_ready(CHANNEL_AW);
      axi_wready <= next_ready(CHANNEL_W) && write_beats.size() < WRITE_BUFFER;
    end
  end

  // BOUNDED MODE FIGURES
  final begin
    if (bounded_reorder) begin
      $write("AXI memory bounded reorder: %0d read bursts begun out of AR order, %0d beats interleaved, ", overtaken,
             interleaved);
      $write("first beat after %0d cycles at most in %0d bursts that rready did not hold (bound %0d), ",
             longest_read_latency, timed_reads, read_latency);
      $display("write response after %0d cycles at most (bound %0d)", longest_write_response,
               write_response + write_response_delay);
    end
  end

endmodule
