module creek_tb;
  import creek_tb_pkg::*;

  // CLOCKS
  localparam real RCLK_PERIOD_NS = 40.0;

  real  sclk_period_ns = 8.51;
  logic sclk = 1'b0;
  logic rclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", sclk_period_ns));
    forever begin
      #(sclk_period_ns / 2.0) sclk = ~sclk;
    end
  end

  // rclk starts out of phase with sclk; the two are asynchronous.
  initial begin
    #3.0;
    forever begin
      #(RCLK_PERIOD_NS / 2.0) rclk = ~rclk;
    end
  end

  // DESIGN
  logic        srst_n = 1'b0;
  logic        rrst_n = 1'b0;
  logic [23:0] rc_sample_a;
  logic [23:0] rc_sample_b;
  logic        rc_servo_gate;
  logic [3:0]  rc_head;
  logic [4:0]  rc_zone;
  logic [31:0] sv_pos;
  logic        sv_pos_valid;
  logic        sv_pos_consistent;
  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [8:0]  scan_in = 9'd0;
  logic [8:0]  scan_out;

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

  // BENCH PARTS
  wedge_driver u_wedges (
    .sclk          (sclk),
    .rc_sample_a   (rc_sample_a),
    .rc_sample_b   (rc_sample_b),
    .rc_servo_gate (rc_servo_gate),
    .rc_head       (rc_head),
    .rc_zone       (rc_zone)
  );

  ring_agent u_ring (
    .rclk           (rclk),
    .rrst_n         (rrst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  position_scoreboard u_board (
    .sclk              (sclk),
    .srst_n            (srst_n),
    .sv_pos            (sv_pos),
    .sv_pos_valid      (sv_pos_valid),
    .sv_pos_consistent (sv_pos_consistent)
  );

  // BOOKKEEPING
  int     errors = 0;
  string  test = "basic";
  string  section = "";
  bit     servo_on = 1'b0;       // rises are accepted once the copy is confirmed
  longint open_until = -1;       // last cycle of the open wedge
  int     expected_aborts = 0;
  int     expected_ignored = 0;
  int     sent_complete = 0;     // completed wedges sent, over the run

  bit          capture_active = 1'b0;
  int          capture_next = 0;
  bit          capture_known [256];
  logic [63:0] capture_a [256];
  logic [63:0] capture_b [256];

  initial begin
    for (int word = 0; word < 256; word++) begin
      capture_known[word] = 1'b0;
      capture_a[word] = '0;
      capture_b[word] = '0;
    end
  end

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0.1f ns %s: %s", $realtime, section, text);
  endfunction

  task automatic begin_section(string name);
    section = name;
    $display("TEST %s at %0.1f ns", name, $realtime);
  endtask

  function automatic longint sclk_cycle();
    return u_wedges.cycle;
  endfunction

  task automatic sclk_cycles(int cycles);
    repeat (cycles) @(negedge sclk);
  endtask

  task automatic rclk_cycles(int cycles);
    repeat (cycles) @(negedge rclk);
  endtask

  // RESETS
  task automatic srst_assert();
    srst_n = 1'b0;
    servo_on = 1'b0;
    open_until = -1;
    capture_active = 1'b0;
    expected_aborts = 0;
    expected_ignored = 0;
    u_board.flush();
    u_board.clear_counts();
  endtask

  task automatic reset_both();
    srst_assert();
    rrst_n = 1'b0;
    rclk_cycles(4);
    @(negedge rclk);
    rrst_n = 1'b1;
    @(negedge sclk);
    srst_n = 1'b1;
    rclk_cycles(1);
    wait_status(SCLK_RESET, 1'b0, "sclk reset flag after reset");
    wait_status(SERVO_IDLE, 1'b1, "SERVO_IDLE after reset");
  endtask

  // RING HELPERS
  task automatic wait_status(int bit_index, bit value, string label, int tries = 40);
    logic [31:0] status;
    for (int attempt = 0; attempt < tries; attempt++) begin
      u_ring.read(ADDR_STATUS, status);
      if (status[bit_index] == value) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS bit %0d did not read %0d after %0d reads", label, bit_index, value, tries));
  endtask

  // A register access with its check byte taken at about the chosen rclk edge after event_ns. It
  // returns the edge that took the check byte, counted from the first rclk edge after the event.
  // At 8.51 ns no sclk edge meets an rclk edge, so the count is never off by a shared edge.
  task automatic access_after_event(input logic [1:0] op, input logic [15:0] address, input logic [31:0] write_data,
                                    input real event_ns, input int target, output logic [31:0] data,
                                    output int edge_number, input string label, input bit expect_error = 1'b0);
    real    start_ns = event_ns + (target - 8.5) * RCLK_PERIOD_NS + 0.001;
    longint event_cycle = 0;
    if (start_ns < $realtime || event_ns < $realtime) begin
      fail($sformatf("%s: the access or its event is already past", label));
      start_ns = $realtime;
      event_ns = $realtime;
    end
    fork
      begin
        #(start_ns - $realtime);
        if (op == OP_WRITE) begin
          u_ring.write(address, write_data, expect_error, label);
          data = write_data;
        end else begin
          u_ring.read(address, data, expect_error, label);
        end
      end
      begin
        #(event_ns - $realtime);
        event_cycle = u_ring.cycle;
      end
    join
    edge_number = int'(u_ring.last_byte_cycle + 1 - event_cycle);
  endtask

  // REPLAYS
  // sclk and rclk repeat their joint pattern every replay_period_ns. A pass of srst_n pulses that
  // starts a whole number of periods after another, from the same state, meets every clock edge at
  // the same place, so one ring access per pulse and pass can probe a different rclk edge.
  real replay_period_ns = 0.0;

  task automatic find_replay_period();
    real    first_ns;
    longint sclk_ps;
    longint rclk_ps = longint'(RCLK_PERIOD_NS * 1000.0);
    longint divisor;
    longint other;
    longint rest;
    @(posedge sclk);
    first_ns = $realtime;
    @(posedge sclk);
    sclk_ps = longint'(($realtime - first_ns) * 1000.0);
    divisor = sclk_ps;
    other = rclk_ps;
    while (other != 0) begin
      rest = divisor % other;
      divisor = other;
      other = rest;
    end
    replay_period_ns = real'(sclk_ps / divisor * rclk_ps) / 1000.0;
  endtask

  // A long srst_n pulse opens every pass, so that the ring node's handshakes start it from the same
  // state. slots_ns is the rclk falling edge from which the pass's slots are counted.
  task automatic begin_replay_pass(real origin_ns, output real slots_ns);
    real pass_ns;
    if (replay_period_ns == 0.0) begin
      find_replay_period();
    end
    pass_ns = origin_ns + replay_period_ns * $ceil(($realtime - origin_ns) / replay_period_ns);
    #(pass_ns - $realtime);
    srst_assert();
    rclk_cycles(8);
    srst_n = 1'b1;
    rclk_cycles(16);
    slots_ns = $realtime;
  endtask

  task automatic wait_until(real time_ns, string label);
    if ($realtime > time_ns) begin
      fail($sformatf("%s: due at %0.1f ns, the pass runs late", label, time_ns));
    end else begin
      #(time_ns - $realtime);
    end
  endtask

  // SCLK_RESET WALKS
  // A walk reads STATUS at one rclk edge per pass. It takes every edge after srst_n falls until
  // SCLK_RESET reads 1, and then every edge after srst_n rises until the flag reads 0 again.
  localparam int EDGE_NONE = -1000;
  localparam int RISE_WALK_LIMIT = 8;
  localparam int FALL_WALK_LIMIT = 16;

  typedef struct {
    bit after_rise;   // probing the edges after srst_n rises
    int edge_number;  // next edge to probe
    bit rise_exact;   // rise_edge walked, not taken from a later read of the set flag
    int rise_edge;    // flag first 1, in edges after srst_n falls
    int fall_edge;    // flag first 0 again, in edges after srst_n rises
    int pulse_edges;  // rclk edges from srst_n falling to srst_n rising
    bit done;
  } flag_walk_t;

  typedef struct {
    int rise_low;
    int rise_high;
    int fall_low;
    int fall_high;
    int late_low;     // fall in edges after the flag rose
    int late_high;
  } walk_tally_t;

  function automatic flag_walk_t new_walk(bit after_rise);
    flag_walk_t walk;
    walk.after_rise = after_rise;
    walk.edge_number = 1;
    walk.rise_exact = !after_rise;
    walk.rise_edge = EDGE_NONE;
    walk.fall_edge = EDGE_NONE;
    walk.pulse_edges = 0;
    walk.done = 1'b0;
    return walk;
  endfunction

  function automatic walk_tally_t new_tally();
    walk_tally_t tally;
    tally.rise_low = 1000;
    tally.rise_high = EDGE_NONE;
    tally.fall_low = 1000;
    tally.fall_high = EDGE_NONE;
    tally.late_low = 1000;
    tally.late_high = EDGE_NONE;
    return tally;
  endfunction

  task automatic probe_flag(flag_walk_t walk, real fall_ns, real rise_ns, output bit flag, output int edge_number,
                            input string label);
    logic [31:0] status;
    access_after_event(OP_READ, ADDR_STATUS, 32'h0, walk.after_rise ? rise_ns : fall_ns, walk.edge_number, status,
                       edge_number, label);
    if (edge_number != walk.edge_number) begin
      fail($sformatf("%s: STATUS read at rclk edge %0d, meant for edge %0d", label, edge_number, walk.edge_number));
    end
    flag = status[SCLK_RESET];
  endtask

  function automatic flag_walk_t advance_walk(flag_walk_t walk, bit flag, int edge_number, string label);
    int first_after_rise;
    if (!walk.after_rise) begin
      if (flag) begin
        walk.rise_edge = edge_number;
        walk.after_rise = 1'b1;
        first_after_rise = edge_number - walk.pulse_edges + 1;
        walk.edge_number = (first_after_rise > 1) ? first_after_rise : 1;
      end else if (edge_number >= RISE_WALK_LIMIT) begin
        fail($sformatf("%s: SCLK_RESET still 0 at rclk edge %0d after srst_n fell", label, edge_number));
        walk.done = 1'b1;
      end else begin
        walk.edge_number = edge_number + 1;
      end
    end else if (!flag) begin
      walk.fall_edge = edge_number;
      walk.done = 1'b1;
    end else if (edge_number >= FALL_WALK_LIMIT) begin
      fail($sformatf("%s: SCLK_RESET still 1 at rclk edge %0d after srst_n rose", label, edge_number));
      walk.done = 1'b1;
    end else begin
      walk.edge_number = edge_number + 1;
    end
    return walk;
  endfunction

  // The flag rises 2 to 3 rclk edges after srst_n falls. It falls at the third to fifth edge after
  // srst_n rises, or at the fourth or fifth after it rose if that is later.
  function automatic walk_tally_t judge_walk(walk_tally_t tally, flag_walk_t walk, string label);
    int rise_after = walk.rise_edge - walk.pulse_edges;
    int earliest = (rise_after + 4 > 3) ? rise_after + 4 : 3;
    int latest = (rise_after + 5 > 5) ? rise_after + 5 : 5;
    if (walk.fall_edge == EDGE_NONE || walk.rise_edge == EDGE_NONE) begin
      return tally;
    end
    if (walk.rise_exact && (walk.rise_edge < 2 || walk.rise_edge > 3)) begin
      fail($sformatf("%s: SCLK_RESET rose at rclk edge %0d after srst_n fell, expected 2 to 3", label,
                     walk.rise_edge));
    end
    if (!walk.rise_exact && rise_after > -2) begin
      fail($sformatf("%s: SCLK_RESET seen set only from rclk edge %0d after srst_n rose, too late to judge its fall",
                     label, rise_after));
    end
    if (walk.rise_exact && (walk.fall_edge < earliest || walk.fall_edge > latest)) begin
      fail($sformatf("%s: SCLK_RESET fell at rclk edge %0d after srst_n rose and %0d after the flag rose, expected %0d to %0d after srst_n rose",
                     label, walk.fall_edge, walk.fall_edge - rise_after, earliest, latest));
    end else if (walk.fall_edge < earliest || walk.fall_edge > latest) begin
      fail($sformatf("%s: SCLK_RESET fell at rclk edge %0d after srst_n rose, expected %0d to %0d, the flag read 1 already %0d edges before srst_n rose",
                     label, walk.fall_edge, earliest, latest, -rise_after));
    end
    if (walk.rise_exact) begin
      tally.rise_low = (walk.rise_edge < tally.rise_low) ? walk.rise_edge : tally.rise_low;
      tally.rise_high = (walk.rise_edge > tally.rise_high) ? walk.rise_edge : tally.rise_high;
      tally.late_low = (walk.fall_edge - rise_after < tally.late_low) ? walk.fall_edge - rise_after : tally.late_low;
      tally.late_high = (walk.fall_edge - rise_after > tally.late_high) ? walk.fall_edge - rise_after : tally.late_high;
    end
    tally.fall_low = (walk.fall_edge < tally.fall_low) ? walk.fall_edge : tally.fall_low;
    tally.fall_high = (walk.fall_edge > tally.fall_high) ? walk.fall_edge : tally.fall_high;
    return tally;
  endfunction

  function automatic void report_tally(walk_tally_t tally, string label);
    if (tally.rise_high != EDGE_NONE) begin
      $display("NOTE %s: SCLK_RESET rose at rclk edge %0d to %0d after srst_n fell, and fell at edge %0d to %0d after srst_n rose and %0d to %0d after the flag rose",
               label, tally.rise_low, tally.rise_high, tally.fall_low, tally.fall_high, tally.late_low, tally.late_high);
    end else if (tally.fall_high != EDGE_NONE) begin
      $display("NOTE %s: SCLK_RESET fell at rclk edge %0d to %0d after srst_n rose", label, tally.fall_low,
               tally.fall_high);
    end
  endfunction

  task automatic expect_status(logic [31:0] expected, logic [31:0] mask, string label);
    u_ring.read_expect(ADDR_STATUS, expected, mask, label);
  endtask

  task automatic clear_sticky();
    u_ring.write(ADDR_STATUS, STICKY_BITS);
  endtask

  task automatic write_control(bit servo, bit arm, bit clear, bit expect_error = 1'b0);
    u_ring.write(ADDR_CONTROL, {29'd0, clear, arm, servo}, expect_error);
  endtask

  task automatic wait_command_done(int bit_index, string label);
    logic [31:0] control;
    for (int attempt = 0; attempt < 40; attempt++) begin
      u_ring.read(ADDR_CONTROL, control);
      if (!control[bit_index]) begin
        return;
      end
    end
    fail($sformatf("%s: CONTROL bit %0d still pending", label, bit_index));
  endtask

  // CONFIGURATION
  task automatic write_windows();
    for (int k = 0; k < u_wedges.n_config; k++) begin
      u_ring.write(u_wedges.config_address(k), u_wedges.config_value(k), 1'b0,
                   $sformatf("%s register %04x", u_wedges.set_name, u_wedges.config_address(k)));
    end
  endtask

  task automatic write_tables();
    for (int k = 0; k < u_wedges.n_tables; k++) begin
      u_ring.write(u_wedges.table_write_address(k), u_wedges.table_value(k), 1'b0,
                   $sformatf("%s table %04x", u_wedges.set_name, u_wedges.table_write_address(k)));
    end
  endtask

  task automatic configure(string name);
    u_wedges.load(name);
    write_windows();
    write_tables();
  endtask

  // The response of the enable write comes long after the copy is confirmed.
  task automatic enable_servo();
    write_control(1'b1, 1'b0, 1'b0);
    sclk_cycles(4);
    servo_on = 1'b1;
  endtask

  task automatic disable_servo();
    write_control(1'b0, 1'b0, 1'b0);
    servo_on = 1'b0;
    wait_status(SERVO_IDLE, 1'b1, "SERVO_IDLE after disable");
  endtask

  task automatic arm_capture(bit servo);
    write_control(servo, 1'b1, 1'b0);
    wait_command_done(CAPTURE_ARM, "CAPTURE_ARM");
    capture_active = 1'b1;
    capture_next = 0;
    expect_status(32'h0000_0004, 32'h0000_000C, "capture busy after arm");
  endtask

  task automatic clear_counters(bit servo);
    write_control(servo, 1'b0, 1'b1);
    wait_command_done(STATUS_CLEAR, "STATUS_CLEAR");
    expected_aborts = 0;
    expected_ignored = 0;
    u_board.clear_counts();
  endtask

  // The counters are read from a snapshot that is refreshed every few rclk cycles.
  task automatic check_counters(string label);
    rclk_cycles(24);
    u_ring.read_expect(ADDR_COUNT_POS, 32'(u_board.valid_count), 32'h0000_FFFF, {label, " COUNT_POS"});
    u_ring.read_expect(ADDR_COUNT_ABORT, 32'(expected_aborts), 32'h0000_FFFF, {label, " COUNT_ABORT"});
    u_ring.read_expect(ADDR_COUNT_RISE_IGNORED, 32'(expected_ignored), 32'h0000_FFFF, {label, " COUNT_RISE_IGNORED"});
    u_ring.read_expect(ADDR_COUNT_INCONSISTENT, 32'(u_board.inconsistent_count), 32'h0000_FFFF,
                       {label, " COUNT_INCONSISTENT"});
  endtask

  // WEDGES
  // The outcome follows the wedge rules from the gate alone, so a pulse can be cut or moved
  // and still be judged.
  task automatic judge_wedge(int number, longint start, int high, bit as_file = 1'b0, bit optional = 1'b0,
                             string label = "", int consistent = -1);
    wedge_t wedge = u_wedges.wedges[number];
    if (consistent >= 0) begin
      wedge.consistent = consistent[0];
    end
    if (label == "") begin
      label = $sformatf("%s wedge %0d", u_wedges.set_name, number);
    end
    if (!servo_on) begin
      // Rises while disabled are ignored and not counted.
    end else if (start <= open_until) begin
      expected_ignored++;
    end else if (high <= wedge.last) begin
      expected_aborts++;
      open_until = start + high + 3;
    end else begin
      open_until = start + wedge.last + 3;
      if (as_file && !wedge.flags[FLAG_POSITION]) begin
        fail($sformatf("%s completes, but the case file expects no position", label));
      end
      u_board.expect_position(wedge.position, wedge.consistent, start + wedge.last,
                              $sformatf("%s (cycle %0d)", label, start), optional);
      if (!optional) begin
        sent_complete++;
      end
      if (capture_active && !optional) begin
        capture_known[capture_next] = 1'b1;
        capture_a[capture_next] = wedge.capture_a;
        capture_b[capture_next] = wedge.capture_b;
        capture_next++;
        if (capture_next == 256) begin
          capture_active = 1'b0;
        end
      end
    end
  endtask

  task automatic send_wedge(int number, int high = -1, int low = -1, string label = "", int consistent = -1);
    longint start;
    bit as_file = (high < 0 && low < 0);
    if (high < 0) begin
      high = u_wedges.wedges[number].n_cycles;
    end
    if (low < 0) begin
      low = u_wedges.wedges[number].gap;
    end
    u_wedges.begin_wedge(number, start);
    judge_wedge(number, start, high, as_file, 1'b0, label, consistent);
    u_wedges.end_wedge(high, low);
  endtask

  task automatic send_set();
    for (int number = 0; number < u_wedges.n_wedges; number++) begin
      send_wedge(number);
    end
  endtask

  // Wait until every expected position has come or is overdue.
  task automatic drain();
    int waited = 0;
    while (u_board.outstanding() != 0 && waited < 400) begin
      @(negedge sclk);
      waited++;
    end
    sclk_cycles(8);
  endtask

  // CAPTURE WORDS
  task automatic check_capture_word(int word, string label = "");
    logic [31:0] data [4];
    logic [63:0] words [2];
    if (label == "") begin
      label = $sformatf("capture word %0d", word);
    end
    if (!capture_known[word]) begin
      fail($sformatf("%s: the bench holds no expected value", label));
      return;
    end
    for (int reader = 0; reader < 2; reader++) begin
      for (int half = 0; half < 2; half++) begin
        u_ring.read(capture_address(reader, word, half), data[2 * reader + half], 1'b0, label);
      end
    end
    words[0] = {data[1], data[0]};
    words[1] = {data[3], data[2]};
    if (words[0] != capture_a[word] || words[1] != capture_b[word]) begin
      fail($sformatf("%s: reader A %016x B %016x, expected A %016x B %016x", label, words[0], words[1],
                     capture_a[word], capture_b[word]));
    end
  endtask

  task automatic check_captures(int first, int count);
    for (int word = first; word < first + count; word++) begin
      check_capture_word(word);
    end
  endtask

  task automatic report_latency();
    if (u_board.matched != 0) begin
      $display("FIGURE position_latency_cycles %0d", u_board.largest_latency);
    end
  endtask

  // TESTS
  `include "creek_tests.svh"

  // RUN
  real watchdog_ns = 5.0e6;

  initial begin
    void'($value$plusargs("test=%s", test));
    #(watchdog_ns);
    $display("ERROR watchdog: test %s still running after %0.0f ns in %s", test, watchdog_ns, section);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int total;
    void'($value$plusargs("test=%s", test));
    $display("TEST run %s, sclk period %0.3f ns", test, sclk_period_ns);
    reset_both();
    case (test)
      "basic":       test_basic();
      "workload":    test_workload();
      "separations": test_separations();
      "fraction":    test_fraction();
      "gating":      test_gating();
      "resets":      test_resets();
      "ring":        test_ring();
      "capture":     test_capture();
      "review":      test_review();
      "handshakes":  test_handshakes();
      default:       fail($sformatf("unknown test %s", test));
    endcase
    drain();
    if (u_board.outstanding() != 0) begin
      fail($sformatf("%0d positions still expected at the end", u_board.outstanding()));
    end
    report_latency();
    total = errors + u_ring.errors + u_wedges.errors + u_board.errors;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", total);
    end
    $finish;
  end

endmodule
