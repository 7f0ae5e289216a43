// Register ring controller that sends frames to the node and checks what comes back.
module ring_controller (
  input  logic       ring_clk,
  input  logic       judged,       // low until the first reset has acted
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data,
  input  logic [1:0] node
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] READ_REQUEST = 2'd0;
  localparam logic [1:0] WRITE_REQUEST = 2'd1;
  localparam logic [1:0] READ_RESPONSE = 2'd2;
  localparam logic [1:0] WRITE_ACKNOWLEDGE = 2'd3;
  localparam int ATTEMPTS = 64;
  localparam int ANSWER_TIMEOUT = 16;

  // RECEIVED FRAMES
  logic [31:0] frame_bytes [$];     // first byte in bits 31 to 24
  int frame_lengths [$];
  longint frame_starts [$];
  logic [31:0] receive_bytes;
  int receive_length;
  longint receive_start;

  longint cycle;
  longint sent_start;               // cycle in which the node took the last frame's first byte
  bit previous_valid;
  int retries;
  int exchanges;
  bit fragments_allowed;            // a frame may be cut by a reset release

  int errors;
  string first_error;
  realtime first_error_time;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    receive_bytes = '0;
    receive_length = 0;
    receive_start = 0;
    cycle = 0;
    sent_start = 0;
    previous_valid = 1'b0;
    retries = 0;
    exchanges = 0;
    fragments_allowed = 1'b0;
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
    if (errors <= 10) $display("ERROR register ring: %s at %0.1f ns", message, $realtime);
  endfunction

  // RECEIVER
  always @(posedge ring_clk) begin
    cycle++;

    if (ring_in_valid && !previous_valid) sent_start = cycle;
    previous_valid = ring_in_valid;

    if (judged && ring_out_valid) begin
      if (receive_length == 0) begin
        receive_start = cycle;
        receive_bytes = '0;
      end
      if (receive_length < 4) receive_bytes[31 - 8 * receive_length -: 8] = ring_out_data;
      receive_length++;
    end else if (receive_length != 0) begin
      frame_bytes.push_back(receive_bytes);
      frame_lengths.push_back(receive_length);
      frame_starts.push_back(receive_start);
      receive_length = 0;
    end
  end

  // Bytes change on the falling edge, because a task in an initial block has no nonblocking assignment.
  task automatic transmit(input logic [31:0] frame, input int length);
    for (int i = 0; i < length; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frame[31 - 8 * i -: 8];
    end

    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'($urandom);
  endtask

  // Sends one frame and waits for whatever comes back.
  task automatic exchange(input logic [31:0] request, input int length, output logic [31:0] answer,
                          output int answer_length, output bit answered);
    longint start;

    while (frame_bytes.size() != 0) begin
      report($sformatf("frame %08x of %0d bytes that answers nothing", frame_bytes[0], frame_lengths[0]));
      void'(frame_bytes.pop_front());
      void'(frame_lengths.pop_front());
      void'(frame_starts.pop_front());
    end

    transmit(request, length);
    exchanges++;

    for (int i = 0; i < ANSWER_TIMEOUT && frame_bytes.size() == 0; i++) @(posedge ring_clk);

    answered = frame_bytes.size() != 0;
    answer = '0;
    answer_length = 0;
    if (answered) begin
      answer = frame_bytes.pop_front();
      answer_length = frame_lengths.pop_front();
      start = frame_starts.pop_front();

      // A fragment after a reset release counts as lost.
      if (fragments_allowed && answer_length < length) begin
        answered = 1'b0;
      end else if (start != sent_start + 1) begin
        report($sformatf("frame %08x came back %0d cycles after it was sent, not 1", request, start - sent_start));
      end
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [15:0] data);
    logic [31:0] request;
    logic [31:0] answer;
    int answer_length;
    bit answered;

    request = {WRITE_REQUEST, node, address, data};

    for (int attempt = 0; attempt < ATTEMPTS; attempt++) begin
      exchange(request, 4, answer, answer_length, answered);

      if (answered && answer_length == 4 && answer == {WRITE_ACKNOWLEDGE, node, address, data}) return;

      if (answered && !(answer_length == 4 && answer == request)) begin
        report($sformatf("write %03x = %04x answered by %08x of %0d bytes", address, data, answer, answer_length));
        return;
      end

      // Unchanged or lost, so send it again.
      retries++;
      @(posedge ring_clk);
    end

    report($sformatf("write %03x = %04x never acknowledged", address, data));
  endtask

  task automatic read(input logic [11:0] address, output logic [15:0] data);
    logic [31:0] request;
    logic [31:0] answer;
    int answer_length;
    bit answered;

    request = {READ_REQUEST, node, address, 16'h0000};
    data = '0;

    for (int attempt = 0; attempt < ATTEMPTS; attempt++) begin
      exchange(request, 4, answer, answer_length, answered);

      if (answered && answer_length == 4 && answer[31:16] == {READ_RESPONSE, node, address}) begin
        data = answer[15:0];
        return;
      end

      if (answered && !(answer_length == 4 && answer == request)) begin
        report($sformatf("read %03x answered by %08x of %0d bytes", address, answer, answer_length));
        return;
      end

      retries++;
      @(posedge ring_clk);
    end

    report($sformatf("read %03x never answered", address));
  endtask

  task automatic read_check(input logic [11:0] address, input logic [15:0] expected, input string name);
    logic [15:0] data;

    read(address, data);
    if (data !== expected) begin
      report($sformatf("%s (%03x) read %04x, expected %04x", name, address, data, expected));
    end
  endtask

  // A frame that the node must pass on unchanged. Byte 0 of a request for this node leaves before the
  // node can see that the frame is cut short, so its command may already be the answer's.
  task automatic pass_check(input logic [31:0] frame, input int length, input string name);
    logic [31:0] answer;
    int answer_length;
    bit answered;
    logic [31:0] mask;
    logic [31:0] answered_frame;

    exchange(frame, length, answer, answer_length, answered);

    mask = ~(32'hffffffff >> (8 * length));
    answered_frame = frame & mask;
    answered_frame[31:30] = frame[31:30] + 2'd2;
    if (!answered) begin
      report($sformatf("%s %08x was not passed on", name, frame));
    end else if (answer_length != length) begin
      report($sformatf("%s %08x of %0d bytes came back with %0d bytes", name, frame, length, answer_length));
    end else if (answer != (frame & mask)
                 && !(length < 4 && frame[29:28] == node && frame[31] == 1'b0 && answer == answered_frame)) begin
      report($sformatf("%s %08x of %0d bytes came back as %08x", name, frame, length, answer));
    end
  endtask

  // Waits until frames in flight have come back and been dropped.
  task automatic drain();
    repeat (ANSWER_TIMEOUT) @(posedge ring_clk);
    frame_bytes.delete();
    frame_lengths.delete();
    frame_starts.delete();
  endtask

endmodule
