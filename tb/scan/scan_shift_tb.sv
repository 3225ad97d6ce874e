`timescale 1ns/1ps

module scan_shift_tb;

  localparam real HALF_PERIOD_NS = 20.0;  // 25 MHz, both clocks
  localparam real RCLK_OFFSET_NS = 7.0;
  localparam int  RESET_CYCLES = 4;
  localparam int  UNLOAD = 64;            // bits checked at scan_out once a chain is full
  localparam int  REPORTED = 5;           // mismatches printed per chain

  // CLOCKS AND INPUTS
  logic        sclk = 1'b0;
  logic        rclk = 1'b0;
  logic        srst_n = 1'b1;
  logic        rrst_n = 1'b1;
  logic [23:0] rc_sample_a = 24'd0;
  logic [23:0] rc_sample_b = 24'd0;
  logic        rc_servo_gate = 1'b0;
  logic [3:0]  rc_head = 4'd0;
  logic [4:0]  rc_zone = 5'd0;
  logic [7:0]  ring_in_data = 8'd0;
  logic        ring_in_valid = 1'b0;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [8:0]  scan_in = 9'd0;

  wire  [31:0] sv_pos;
  wire         sv_pos_valid;
  wire         sv_pos_consistent;
  wire  [7:0]  ring_out_data;
  wire         ring_out_valid;
  wire  [8:0]  scan_out;

  always #(HALF_PERIOD_NS) sclk = ~sclk;
  initial begin
    #(RCLK_OFFSET_NS);
    forever #(HALF_PERIOD_NS) rclk = ~rclk;
  end

  creek dut (
    .sclk              (sclk),
    .srst_n            (srst_n),
    .rc_sample_a       (rc_sample_a),
    .rc_sample_b       (rc_sample_b),
    .rc_servo_gate     (rc_servo_gate),
    .rc_head           (rc_head),
    .rc_zone           (rc_zone),
    .sv_pos            (sv_pos),
    .sv_pos_valid      (sv_pos_valid),
    .sv_pos_consistent (sv_pos_consistent),
    .rclk              (rclk),
    .rrst_n            (rrst_n),
    .ring_in_data      (ring_in_data),
    .ring_in_valid     (ring_in_valid),
    .ring_out_data     (ring_out_data),
    .ring_out_valid    (ring_out_valid),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // CHAINS
  // Lengths, clocks, flop names, a peek at every listed flop's Q and the flop delays.
  `include "scan_chains.svh"

  localparam int CYCLES = LONGEST + UNLOAD;

  bit          sent [CHAINS][CYCLES];
  logic [31:0] state [CHAINS];
  int          outputs_checked [CHAINS];
  int          peeks_checked [CHAINS];
  int          output_errors [CHAINS];
  int          peek_errors [CHAINS];

  function automatic int max_int(int a, int b);
    return a > b ? a : b;
  endfunction

  // Pseudo-random bits, a xorshift of its own for each chain.
  function automatic bit next_bit(int chain);
    logic [31:0] value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  // A chain of length L holds after edge t the bits sent before edges t - L + 1 to t, the newest at
  // position 0, so scan_out shows the bit sent L edges earlier.
  task automatic check_chain(int chain, int cycle);
    int length = chain_length[chain];
    logic expected;
    logic actual;
    if (cycle < length) return;

    expected = sent[chain][cycle - length];
    actual = scan_out[chain];
    outputs_checked[chain]++;
    if (actual !== expected) begin
      output_errors[chain]++;
      if (output_errors[chain] + peek_errors[chain] <= REPORTED)
        $display("scan_shift_tb: chain %0d: scan_out is %b before edge %0d, expected %b (bit %0d)",
                 chain, actual, cycle, expected, cycle - length);
    end

    for (int position = 0; position < length; position++) begin
      expected = sent[chain][cycle - 1 - position];
      actual = peek[chain_first[chain] + position];
      peeks_checked[chain]++;
      if (actual !== expected) begin
        peek_errors[chain]++;
        if (output_errors[chain] + peek_errors[chain] <= REPORTED)
          $display("scan_shift_tb: chain %0d: position %0d (%s) holds %b before edge %0d, expected %b",
                   chain, position, flop_name[chain_first[chain] + position], actual, cycle, expected);
      end
    end
  endtask

  // Each clock shifts its own chains. Inputs change and outputs are checked at the falling edge.
  task automatic shift(bit on_rclk);
    int cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (chain_on_rclk[chain] == on_rclk) cycles = max_int(cycles, chain_length[chain] + UNLOAD);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (on_rclk) @(negedge rclk);
      else @(negedge sclk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_on_rclk[chain] != on_rclk || cycle >= chain_length[chain] + UNLOAD) continue;
        check_chain(chain, cycle);
        sent[chain][cycle] = next_bit(chain);
        scan_in[chain] = sent[chain][cycle];
      end
    end
  endtask

  // SEQUENCE
  // Scan mode takes the resets past their synchronizers, so the flops clear at once and the shift
  // starts with every reset released.
  initial begin
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));

    #(HALF_PERIOD_NS / 2.0);
    srst_n = 1'b0;
    rrst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge rclk);
    srst_n = 1'b1;
    rrst_n = 1'b1;
    repeat (RESET_CYCLES) @(negedge rclk);

    fork
      shift(1'b0);
      shift(1'b1);
    join

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (outputs_checked[chain] != UNLOAD || output_errors[chain] != 0 || peek_errors[chain] != 0) begin
        failed++;
        $display("scan_shift_tb: FAIL chain %0d %s, %0d flops: %0d of %0d bits out wrong, %0d of %0d peeks wrong",
                 chain, chain_on_rclk[chain] ? "rclk" : "sclk", chain_length[chain], output_errors[chain],
                 outputs_checked[chain], peek_errors[chain], peeks_checked[chain]);
      end else begin
        $display("scan_shift_tb: pass chain %0d %s, %0d flops: %0d bits out in order, %0d peeks",
                 chain, chain_on_rclk[chain] ? "rclk" : "sclk", chain_length[chain], outputs_checked[chain],
                 peeks_checked[chain]);
      end
    end
    if (failed != 0) begin
      $display("scan_shift_tb: FAIL, %0d of %0d chains broken", failed, CHAINS);
      $fatal(1);
    end
    $display("scan_shift_tb: PASS, %0d chains, %0d flops", CHAINS, FLOPS);
    $finish;
  end

endmodule
