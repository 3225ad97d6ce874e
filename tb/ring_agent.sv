module ring_agent
  import creek_tb_pkg::*;
(
  input  logic       rclk,
  input  logic       rrst_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_valid,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_valid
);

  int     errors = 0;
  int     timeout_cycles = 600;
  int     capture_read_longest = 7;  // latest capture read response, in rclk cycles after the check byte
  longint cycle = 0;
  longint last_byte_cycle = 0;   // cycle in which the last sent byte was on the pins
  real    last_byte_ns = 0.0;    // time at which the last sent byte was put on the pins
  longint response_start = 0;    // cycle in which the first byte of the last access's response was on the pins
  bit     armed = 1'b0;          // outputs are judged only after the first reset

  frame_t responses[$];
  longint response_cycles[$];

  initial begin
    ring_in_data  = 8'h00;
    ring_in_valid = 1'b0;
  end

  always @(posedge rclk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0.1f ns ring: %s", $realtime, text);
  endfunction

  // OUTPUT MONITOR
  // Sampled in the middle of the rclk cycle, where the registered outputs are stable.
  frame_t collecting = '0;
  int     collected = 0;
  longint collect_start = 0;

  // rrst_n can fall at this very edge, so ring_out_valid is judged from the next sample on.
  bit in_reset = 1'b0;

  always @(negedge rclk) begin
    if (!rrst_n) begin
      armed = 1'b1;
      collected = 0;
      if (in_reset && ring_out_valid) begin
        fail("ring_out_valid high while rrst_n is asserted");
      end
      in_reset = 1'b1;
    end else if (armed) begin
      in_reset = 1'b0;
      if (ring_out_valid) begin
        if (collected == 0) begin
          collect_start = cycle;
        end
        collecting[collected] = ring_out_data;
        collected++;
        if (collected == 8) begin
          responses.push_back(collecting);
          response_cycles.push_back(collect_start);
          collected = 0;
        end
      end else if (collected != 0) begin
        fail($sformatf("ring_out_valid fell after %0d bytes of a frame", collected));
        collected = 0;
      end
    end
  end

  // SENDING
  task automatic send_bytes(frame_t frame, int length = 8);
    for (int k = 0; k < length; k++) begin
      @(negedge rclk);
      ring_in_data  = frame[k];
      ring_in_valid = 1'b1;
      last_byte_cycle = cycle;
      last_byte_ns = $realtime;
    end
    @(negedge rclk);
    ring_in_data  = 8'h00;
    ring_in_valid = 1'b0;
  endtask

  // Frames with ring_in_valid held high from the first byte of one to the last byte of the next
  task automatic send_joined(frame_t first, frame_t second);
    for (int k = 0; k < 16; k++) begin
      @(negedge rclk);
      ring_in_data  = (k < 8) ? first[k] : second[k - 8];
      ring_in_valid = 1'b1;
      last_byte_cycle = cycle;
    end
    @(negedge rclk);
    ring_in_data  = 8'h00;
    ring_in_valid = 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge rclk);
  endtask

  // RECEIVING
  task automatic wait_frame(output frame_t frame, output longint start, output bit found, input int limit = -1);
    int waited = 0;
    if (limit < 0) begin
      limit = timeout_cycles;
    end
    while (responses.size() == 0 && waited < limit) begin
      @(posedge rclk);
      waited++;
    end
    found = responses.size() != 0;
    frame = '0;
    start = 0;
    if (found) begin
      frame = responses.pop_front();
      start = response_cycles.pop_front();
    end
  endtask

  task automatic expect_silence(int cycles, string label);
    frame_t frame;
    longint start;
    bit     found;
    wait_frame(frame, start, found, cycles);
    if (found) begin
      fail($sformatf("%s: unexpected frame %s", label, frame_text(frame)));
    end
  endtask

  function automatic bit response_ok(frame_t request, frame_t response, string label);
    bit good = 1'b1;
    if (response[7] != check_byte(response)) begin
      fail($sformatf("%s: response check byte %02x, expected %02x", label, response[7], check_byte(response)));
      good = 1'b0;
    end
    if (response[0][7] != 1'b1 || response[0][6:4] != 3'd0 || response[0][3] != 1'b1 || response[0][1:0] != request[0][1:0]) begin
      fail($sformatf("%s: response first byte %02x for request %02x", label, response[0], request[0]));
      good = 1'b0;
    end
    if (frame_address(response) != frame_address(request)) begin
      fail($sformatf("%s: response address %04x, expected %04x", label, frame_address(response), frame_address(request)));
      good = 1'b0;
    end
    return good;
  endfunction

  // RESPONSE TIMING
  // rclk cycles from the check byte of the request to the first response byte. A refused
  // table write has no table access, and an error ends a capture read early.
  function automatic void check_latency(logic [1:0] op, logic [15:0] address, bit error, longint latency,
                                        string label);
    int shortest = 2;
    int longest = 2;
    if (address[15:10] == 6'b001000 && op == OP_READ) begin
      shortest = error ? 2 : 6;
      longest = capture_read_longest;
    end else if (address[15:11] == 5'b00010) begin
      shortest = (op == OP_WRITE) ? (error ? 2 : 5) : 6;
      longest = (op == OP_WRITE) ? 5 : 6;
    end
    if (latency < shortest || latency > longest) begin
      fail($sformatf("%s: response %0d rclk cycles after the check byte, expected %0d to %0d", label, latency,
                     shortest, longest));
    end
  endfunction

  // ACCESS
  task automatic access(input logic [1:0] op, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error, input string label = "");
    frame_t request = make_frame(op, 3'd0, address, data);
    frame_t response;
    longint start;
    bit     found;
    if (label == "") begin
      label = $sformatf("%s %04x", (op == OP_WRITE) ? "write" : "read", address);
    end
    if (responses.size() != 0) begin
      fail($sformatf("%s: %0d stray frames before the request", label, responses.size()));
      responses.delete();
      response_cycles.delete();
    end
    send_bytes(request);
    wait_frame(response, start, found);
    response_start = start;
    read_data = 32'h0;
    error = 1'b1;
    if (!found) begin
      fail($sformatf("%s: no response within %0d rclk cycles", label, timeout_cycles));
    end else if (response_ok(request, response, label)) begin
      read_data = frame_data(response);
      error = response[0][2];
      check_latency(op, address, error, start - last_byte_cycle, label);
      if (op == OP_WRITE && read_data != data) begin
        fail($sformatf("%s: write data echoed as %08x, sent %08x", label, read_data, data));
      end
    end
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data, input bit expect_error = 1'b0,
                       input string label = "");
    logic [31:0] echo;
    bit error;
    if (label == "") begin
      label = $sformatf("write %04x", address);
    end
    access(OP_WRITE, address, data, echo, error, label);
    if (error != expect_error) begin
      fail($sformatf("%s: response ERROR %0d, expected %0d", label, error, expect_error));
    end
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data, input bit expect_error = 1'b0,
                      input string label = "");
    bit error;
    if (label == "") begin
      label = $sformatf("read %04x", address);
    end
    access(OP_READ, address, 32'h0, data, error, label);
    if (error != expect_error) begin
      fail($sformatf("%s: response ERROR %0d, expected %0d", label, error, expect_error));
    end
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask = '1,
                             input string label = "");
    logic [31:0] data;
    if (label == "") begin
      label = $sformatf("read %04x", address);
    end
    read(address, data, 1'b0, label);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s: read %08x, expected %08x (mask %08x)", label, data, expected, mask));
    end
  endtask

endmodule
