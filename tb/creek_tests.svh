// BASIC
task automatic test_basic();
  begin_section("basic_reset_values");
  u_ring.read_expect(ADDR_ID, ID_VALUE, '1, "ID");
  u_ring.read_expect(ADDR_CONTROL, 32'h0, 32'h0000_0007, "CONTROL after reset");
  expect_status(32'h0000_0001, 32'h0000_3F0F, "STATUS after reset");
  check_counters("after reset");

  begin_section("basic_wedges");
  configure("basic");
  arm_capture(1'b0);
  enable_servo();
  send_set();
  drain();
  check_counters("basic");
  check_captures(0, capture_next);

  begin_section("basic_track_ends");
  disable_servo();
  configure("ends");
  clear_counters(1'b0);
  enable_servo();
  send_set();
  drain();
  check_counters("ends");
  expect_status(32'h0000_0004, 32'h0000_3F0E, "STATUS after the wedges");
endtask

// WORKLOAD
localparam int IDLE_CYCLES = 3000;

task automatic test_workload();
  real load_start_ns;
  real load_end_ns;
  real idle_start_ns;
  real idle_end_ns;
  int  matched_before;
  int  sent_before;
  longint first_cycle;

  begin_section("workload");
  configure("workload");
  arm_capture(1'b0);
  enable_servo();
  sclk_cycles(16);
  matched_before = u_board.matched;
  sent_before = sent_complete;

  // Back-to-back wedges at the minimum gap, with head and zone changes
  begin_section("dr3_zone_change");
  @(negedge sclk);
  load_start_ns = $realtime;
  first_cycle = sclk_cycle();
  repeat (2) begin
    send_set();
  end
  drain();
  load_end_ns = u_board.last_valid_ns + sclk_period_ns;

  // Servo gate low with servo enabled: only the always-on logic and the ring run.
  begin_section("workload_idle");
  sclk_cycles(64);
  idle_start_ns = $realtime;
  sclk_cycles(IDLE_CYCLES);
  idle_end_ns = $realtime;

  $display("FIGURE position_rate_pct %0d", (100 * (u_board.matched - matched_before)) / (sent_complete - sent_before));
  $display("FIGURE load_start_ns %0.1f", load_start_ns);
  $display("FIGURE load_end_ns %0.1f", load_end_ns);
  $display("FIGURE idle_start_ns %0.1f", idle_start_ns);
  $display("FIGURE idle_end_ns %0.1f", idle_end_ns);
  $display("FIGURE cycles %0d", int'((load_end_ns - load_start_ns) / sclk_period_ns));
  $display("NOTE %0d wedges sent, %0d positions, first rise near cycle %0d", sent_complete - sent_before,
           u_board.matched - matched_before, first_cycle);

  check_counters("workload");
  check_captures(0, 2);
  check_captures(capture_next - 2, 2);
endtask

// SEPARATIONS
task automatic test_separations();
  int six_order [6] = '{7, 8, 10, 2, 7, 4};

  begin_section("dr1_separation");
  configure("separations");
  enable_servo();
  send_set();
  drain();
  check_counters("separations");

  // Reversed, every wedge finds another separation's samples in the alignment buffer.
  begin_section("dr1_separation_reversed");
  for (int number = u_wedges.n_wedges - 1; number >= 0; number--) begin
    send_wedge(number);
  end
  drain();
  check_counters("separations reversed");

  // Separations that are not a multiple of four, one after another at the minimum gap
  begin_section("r2_1_separation_six");
  foreach (six_order[index]) begin
    send_wedge(six_order[index], u_wedges.wedges[six_order[index]].last + 1, 3);
  end
  drain();
  check_counters("separations six");

  // Field results chosen so that each held sum or carry bit of the CORDIC turns an angle
  begin_section("cordic_iterations");
  disable_servo();
  configure("cordic");
  clear_counters(1'b0);
  enable_servo();
  send_set();
  drain();
  check_counters("cordic");
endtask

// FRACTIONAL OFFSETS
task automatic test_fraction();
  begin_section("dr5_fraction");
  configure("fraction");
  arm_capture(1'b0);
  enable_servo();
  send_set();
  drain();
  check_counters("fraction");
  check_captures(0, capture_next);

  // Track-ID ties that one weight decides, for every fraction and both signs
  begin_section("tid_weight_ties");
  disable_servo();
  configure("weights");
  clear_counters(1'b0);
  enable_servo();
  send_set();
  drain();
  check_counters("weights");
endtask

// CLOCK GATING
task automatic test_gating();
  int number;

  begin_section("gating_gap_sweep");
  configure("capture");
  arm_capture(1'b0);
  enable_servo();
  for (int gap = 1; gap <= 32; gap++) begin
    number = gap % u_wedges.n_wedges;
    send_wedge(number, u_wedges.wedges[number].last + 1, gap);
  end
  drain();

  begin_section("dr4_valid_pulse");
  for (int sleep = 0; sleep < 4; sleep++) begin
    send_wedge(sleep, -1, 200 + 900 * sleep);
  end
  drain();

  // Aborted pulses sleep every region soon after its wake.
  begin_section("gating_short_wake");
  for (int high = 1; high <= 5; high++) begin
    send_wedge(0, high, 60);
  end
  send_wedge(1, -1, 40);
  drain();

  // Capture reads wake the capture region alone, at times set by the ring clock.
  begin_section("gating_capture_reads");
  for (int word = 0; word < 6; word++) begin
    check_capture_word(word);
    send_wedge(word % u_wedges.n_wedges, -1, 30 + 7 * word);
  end
  drain();

  begin_section("gating_state_hold");
  send_wedge(2, -1, 4000);
  send_wedge(3, -1, 50);
  drain();
  check_captures(0, 2);
  check_captures(capture_next - 8, 8);
  check_counters("gating");

  // A capture read wakes the capture region alone, and a gate pulse while servo is disabled wakes
  // nothing. The pulse rises 4 to 20 sclk cycles after the first sclk edge that samples the
  // read request, which the ring raises at the second rclk edge after the check byte.
  begin_section("gating_capture_read_wake");
  disable_servo();
  sclk_cycles(60);
  for (int offset = 4; offset <= 20; offset++) begin
    int reader = offset % 2;
    int word = (7 * offset) % capture_next;
    int half = (offset / 2) % 2;
    logic [63:0] expected = reader ? capture_b[word] : capture_a[word];
    fork
      u_ring.read_expect(capture_address(reader, word, half), half ? expected[63:32] : expected[31:0], '1,
                         $sformatf("capture read with a gate pulse %0d cycles after its request", offset));
      begin
        after_check_byte(2, 0.0);
        @(posedge sclk);
        repeat (offset - 1) @(negedge sclk);
        u_wedges.gate_pulse(3, 40);
      end
    join
  end
endtask

// RESETS
localparam int SRST_STEPS = 100;
localparam int SRST_NEXT_STEPS = 24;
localparam real SNAP_PULSE_NS [4] = '{240.0, 10.0, 30.0, 60.0};  // srst_n pulses around the first snapshot

task automatic test_resets();
  logic [31:0] data;
  logic [31:0] old_entry [4];
  bit          refused [4];
  bit          error;
  longint      start;
  logic [31:0] echo;
  int          refused_reads = 0;
  int          flag_edge_reads = 0;
  int          normal_reads = 0;

  // Replay slots, whole rclk cycles
  localparam real NEXT_SLOT_NS = 5200.0;
  localparam int  SHORT_STEPS = 32;
  localparam real SHORT_SLOT_NS = 1760.0;
  localparam int  SNAP_STEPS = 16;
  localparam real SNAP_SLOT_NS = 6000.0;

  real         origin_ns;
  real         slots_ns;
  bit          last_pass;
  bit          walking;
  bit          cut_errors [SRST_NEXT_STEPS];
  int          cut_latency [SRST_NEXT_STEPS];
  flag_walk_t  next_walks [SRST_NEXT_STEPS];
  flag_walk_t  short_walks [SHORT_STEPS];
  flag_walk_t  snap_walks [SNAP_STEPS];
  walk_tally_t tally;

  begin_section("resets_setup");
  configure("separations");
  arm_capture(1'b0);
  enable_servo();
  for (int number = 1; number < 4; number++) begin
    send_wedge(number);
  end
  drain();
  check_captures(0, 3);

  // srst_n while a wedge is open and a command waits for its end
  begin_section("srst_wedge_open");
  u_wedges.begin_wedge(0, start);
  fork
    u_wedges.end_wedge(280, 0);
    begin
      while (sclk_cycle() < start + 5) begin
        @(negedge sclk);
      end
      write_control(1'b1, 1'b1, 1'b0);
      u_ring.read_expect(ADDR_CONTROL, 32'h0000_0003, 32'h0000_0003, "CAPTURE_ARM pending in the open wedge");
    end
  join
  srst_assert();
  u_wedges.gate_low(8);
  u_wedges.gate_pulse(6, 8);
  rclk_cycles(4);
  expect_status(32'h0000_0802, 32'h0000_0802, "command ended by srst_n");
  u_ring.read_expect(ADDR_CONTROL, 32'h0000_0001, 32'h0000_0007, "CONTROL after srst_n");
  clear_sticky();

  // A rise in the first cycle after reset meets an unconfirmed copy.
  begin_section("srst_first_cycle");
  @(negedge sclk);
  srst_n = 1'b1;
  @(negedge sclk);
  u_wedges.begin_wedge(1, start);
  u_wedges.end_wedge(u_wedges.wedges[1].n_cycles, 30);
  servo_on = 1'b1;
  send_wedge(2);
  drain();
  check_counters("after srst_n");
  expect_status(32'h0, 32'h0000_000C, "capture idle after srst_n");

  // srst_n during table writes, with servo enabled
  begin_section("srst_ring_busy");
  for (int table_number = 0; table_number < 4; table_number++) begin
    u_ring.read(table_address(table_number, 9'h1FF), old_entry[table_number]);
  end
  fork
    u_ring.access(OP_WRITE, table_address(0, 9'h1FF), 32'hA0A0_0000, echo, refused[0], "table write as srst_n falls");
    begin
      rclk_cycles(5);
      srst_assert();
    end
  join
  if (refused[0]) begin
    $display("NOTE the table write under way as srst_n fell was refused");
  end else begin
    $display("NOTE the table write under way as srst_n fell was accepted");
  end
  rclk_cycles(4);
  expect_status(32'h0000_0002, 32'h0000_0002, "SCLK_RESET in reset");

  // SERVO_EN = 1 still refuses table and window writes in reset
  u_ring.write(table_address(1, 9'h1FF), 32'hA0A0_0001, 1'b1, "table write in reset, servo enabled");
  u_ring.write(ADDR_TID_WINDOW, u_wedges.config_of(ADDR_TID_WINDOW), 1'b1, "window write in reset, servo enabled");
  expect_status(32'h0000_0100, 32'h0000_0100, "WRITE_REFUSED in reset, servo enabled");
  u_ring.read(capture_address(0, 0, 0), data, 1'b1, "capture read in reset");
  u_ring.read_expect(ADDR_ID, ID_VALUE, '1, "ID in reset");
  u_ring.read_expect(ADDR_CONTROL, 32'h0000_0001, 32'h0000_0007, "CONTROL in reset");
  expect_status(32'h0000_0800, 32'h0000_0800, "COMMAND_ERROR after the capture read");
  clear_sticky();

  // With SERVO_EN = 0 the same writes are taken in reset
  u_ring.write(ADDR_CONTROL, 32'h0000_0000, 1'b0, "servo disable in reset");
  for (int table_number = 1; table_number < 4; table_number++) begin
    u_ring.write(table_address(table_number, 9'h1FF), 32'hA0A0_0000 + table_number, 1'b0, "table write in reset");
    refused[table_number] = 1'b0;
  end
  u_ring.write(ADDR_TID_WINDOW, u_wedges.config_of(ADDR_TID_WINDOW), 1'b0, "window write in reset");
  expect_status(32'h0, 32'h0000_0100, "no WRITE_REFUSED with servo disabled");
  u_ring.write(ADDR_CONTROL, 32'h0000_0001, 1'b0, "servo enable in reset");
  @(negedge sclk);
  srst_n = 1'b1;
  wait_status(SCLK_RESET, 1'b0, "SCLK_RESET after release");
  u_ring.write(table_address(0, 9'h1FF), 32'h5555_0000, 1'b1, "table write after srst_n, servo enabled");
  expect_status(32'h0000_0100, 32'h0000_0100, "WRITE_REFUSED");
  clear_sticky();
  for (int table_number = 0; table_number < 4; table_number++) begin
    u_ring.read_expect(table_address(table_number, 9'h1FF),
                       refused[table_number] ? old_entry[table_number] : 32'hA0A0_0000 + table_number, '1,
                       $sformatf("table %0d after srst_n", table_number));
  end
  sclk_cycles(16);
  servo_on = 1'b1;
  send_wedge(3);
  drain();

  // rrst_n while a wedge is open: it finishes, later rises are ignored
  begin_section("rrst_wedge_open");
  arm_capture(1'b1);
  clear_counters(1'b1);
  u_wedges.begin_wedge(1, start);
  judge_wedge(1, start, u_wedges.wedges[1].n_cycles, 1'b0, 1'b0, "wedge in flight at rrst_n");
  fork
    u_wedges.end_wedge(u_wedges.wedges[1].n_cycles, u_wedges.wedges[1].gap);
    begin
      while (sclk_cycle() < start + 20) begin
        @(negedge sclk);
      end
      #(13.0);
      rrst_n = 1'b0;
      servo_on = 1'b0;
      rclk_cycles(1);
      u_ring.send_bytes(make_frame(OP_READ, 3'd0, ADDR_ID, 32'h0));
      rclk_cycles(3);
    end
  join
  for (int number = 2; number < 4; number++) begin
    send_wedge(number);
  end
  drain();

  // The first byte taken is the one sampled at the third rclk edge after the release.
  begin_section("rrst_first_cycle");
  @(negedge rclk);
  rrst_n = 1'b1;
  @(negedge rclk);
  u_ring.read_expect(ADDR_ID, ID_VALUE, '1, "ID in the first cycle after rrst_n");
  u_ring.read_expect(ADDR_CONTROL, 32'h0, 32'h0000_0007, "CONTROL after rrst_n");
  expect_status(32'h0000_0001, 32'h0000_3F03, "STATUS after rrst_n");
  check_counters("after rrst_n");

  // The first snapshot after rrst_n is in before the earliest frame executes, so a counter read
  // in the first cycle after the reset already returns the kept count.
  if (u_board.valid_count == 0) begin
    fail("no position counted ahead of rrst_n, so a kept count cannot be told from a cleared one");
  end
  rrst_n = 1'b0;
  rclk_cycles(3);
  @(negedge rclk);
  rrst_n = 1'b1;
  @(negedge rclk);
  u_ring.read_expect(ADDR_COUNT_POS, 32'(u_board.valid_count), 32'h0000_FFFF, "COUNT_POS in the first cycle after rrst_n");
  rrst_n = 1'b0;
  rclk_cycles(3);
  @(negedge rclk);
  rrst_n = 1'b1;
  u_ring.send_bytes(make_frame(OP_READ, 3'd0, ADDR_ID, 32'h0));
  u_ring.expect_silence(40, "frame started one cycle early");
  expect_status(32'h0000_0200, 32'h0000_0200, "FRAME_ERROR from the early frame");
  clear_sticky();

  // rrst_n across a table write: the entry is old or new, and its neighbours keep their values
  begin_section("rrst_table_write");
  for (int step = 0; step < 12; step++) begin
    logic [8:0]  entry = 9'h100 + 9'(3 * step);
    logic [31:0] old_value = 32'h1111_0000 + step;
    logic [31:0] new_value = 32'h2222_0000 + step;
    wait_status(SERVO_IDLE, 1'b1, "SERVO_IDLE before the table write");
    for (int neighbour = -1; neighbour <= 1; neighbour++) begin
      u_ring.write(table_address(1, entry + 9'(neighbour)), old_value + 32'(neighbour << 8));
    end
    fork
      u_ring.send_bytes(make_frame(OP_WRITE, 3'd0, table_address(1, entry), new_value));
      begin
        @(negedge rclk);
        #(280.0 + 10.0 * step);
        rrst_n = 1'b0;
        rclk_cycles(3);
        @(negedge rclk);
        rrst_n = 1'b1;
      end
    join
    rclk_cycles(2);
    u_ring.responses.delete();
    u_ring.response_cycles.delete();
    u_ring.read(table_address(1, entry), data);
    if (data != old_value && data != new_value) begin
      fail($sformatf("step %0d: entry %03x reads %08x after rrst_n, neither %08x nor %08x", step, entry, data, old_value, new_value));
    end
    for (int neighbour = -1; neighbour <= 1; neighbour += 2) begin
      u_ring.read_expect(table_address(1, entry + 9'(neighbour)), old_value + 32'(neighbour << 8), '1,
                         $sformatf("neighbour %0d of entry %03x after rrst_n", neighbour, entry));
    end
  end

  // srst_n swept over rclk edges around the end of a capture read
  begin_section("dr6_srst_sweep");
  write_windows();
  enable_servo();
  arm_capture(1'b1);
  send_wedge(1);
  drain();
  // From 84 ns before the rclk edge that takes the last byte to 2 ns after it in 2 ns
  // steps, then on in 4 ns steps until the read completes ahead of the reset.
  for (int step = 0; step < SRST_STEPS; step++) begin
    real offset_ns = (step < 44) ? -84.0 + 2.0 * step : 2.0 + 4.0 * (step - 43);
    fork
      u_ring.access(OP_READ, capture_address(0, 0, 0), 32'h0, data, error, $sformatf("capture read, step %0d", step));
      begin
        @(negedge rclk);
        #(300.0 + offset_ns);
        srst_assert();
        rclk_cycles(6);
        @(negedge sclk);
        srst_n = 1'b1;
      end
    join
    refused_reads += error;
    if (error) begin
      expect_status(32'h0000_0800, 32'h0000_0800, $sformatf("COMMAND_ERROR with the refused read, step %0d", step));
    end else if (data != capture_a[0][31:0]) begin
      fail($sformatf("step %0d: capture read %08x, expected %08x", step, data, capture_a[0][31:0]));
    end
    wait_status(SCLK_RESET, 1'b0, "SCLK_RESET after the pulse");
    clear_sticky();
  end
  $display("NOTE %0d of %0d capture reads ended with COMMAND_ERROR", refused_reads, SRST_STEPS);
  srst_assert();
  rclk_cycles(4);
  @(negedge rclk);
  srst_n = 1'b1;
  u_ring.read_expect(capture_address(0, 0, 0), capture_a[0][31:0], '1, "capture read in the first cycle after srst_n");
  expect_status(32'h0, 32'h0000_0800, "no COMMAND_ERROR after release");

  // srst_n falls while a capture read is acknowledged or just answered, and stays low for about 55
  // rclk cycles. The cut read returns the stored word, or ERROR and data 0 with COMMAND_ERROR. Every
  // pass repeats the same pulses and reads STATUS one rclk edge further after srst_n rises, until
  // SCLK_RESET reads 0. The last pass places a capture read with its check byte one edge before the
  // edge at which the flag falls, where it ends with COMMAND_ERROR, or at that edge or one or two
  // after it, where it answers normally within the usual time.
  begin_section("srst_capture_read_next");
  origin_ns = $realtime;
  for (int step = 0; step < SRST_NEXT_STEPS; step++) begin
    next_walks[step] = new_walk(1'b1);
  end
  tally = new_tally();
  last_pass = 1'b0;
  for (int pass = 0; !last_pass; pass++) begin
    last_pass = 1'b1;
    for (int step = 0; step < SRST_NEXT_STEPS; step++) begin
      last_pass &= next_walks[step].done;
    end
    begin_replay_pass(origin_ns, slots_ns);
    for (int step = 0; step < SRST_NEXT_STEPS; step++) begin
      real         edge_ns = slots_ns + step * NEXT_SLOT_NS;
      real         fall_ns = edge_ns + 40.0 + 410.0 + 5.0 * step;
      real         rise_ns = edge_ns + 40.0 + 2640.0 + 1.5 + (7 * step) % 36;
      int          offset = step % 4 - 1;
      int          target = next_walks[step].fall_edge + offset;
      bit          judged = last_pass && next_walks[step].fall_edge != EDGE_NONE;
      longint      fall_cycle;
      longint      rise_cycle;
      longint      seen_cycle;
      logic [31:0] status;
      bit          flag;
      int          edge_number;
      int          latency;
      string       label = $sformatf("step %0d", step);

      wait_until(edge_ns + 1.0, label);
      fork
        u_ring.access(OP_READ, capture_address(0, 0, 0), 32'h0, data, error, $sformatf("capture read cut by srst_n, step %0d", step));
        begin
          #(fall_ns - $realtime);
          srst_assert();
          fall_cycle = u_ring.cycle;
        end
      join
      if (error && data != 32'h0) begin
        fail($sformatf("step %0d: capture read %08x with ERROR as srst_n fell, expected 0", step, data));
      end else if (!error && data != capture_a[0][31:0]) begin
        fail($sformatf("step %0d: capture read %08x as srst_n fell, expected %08x", step, data, capture_a[0][31:0]));
      end

      // The cut read is timed by both clocks, so it must answer alike in every pass.
      latency = int'(u_ring.response_start - u_ring.last_byte_cycle);
      if (pass == 0) begin
        cut_errors[step] = error;
        cut_latency[step] = latency;
      end else if (error != cut_errors[step] || latency != cut_latency[step]) begin
        fail($sformatf("step %0d: the cut capture read gave ERROR %0d after %0d rclk cycles, and %0d after %0d in the first pass",
                       step, error, latency, cut_errors[step], cut_latency[step]));
      end

      u_ring.read(ADDR_STATUS, status, 1'b0, $sformatf("STATUS in reset, step %0d", step));
      seen_cycle = u_ring.last_byte_cycle + 1;
      if (!status[SCLK_RESET] || status[COMMAND_ERROR] != error) begin
        fail($sformatf("step %0d: STATUS %08x in reset, expected SCLK_RESET and COMMAND_ERROR %0d", step, status, error));
      end
      clear_sticky();

      fork
        begin
          #(rise_ns - $realtime);
          srst_n = 1'b1;
          rise_cycle = u_ring.cycle;
        end
        if (judged) begin
          access_after_event(OP_READ, capture_address(0, 0, 0), 32'h0, rise_ns, target, data, edge_number,
                             $sformatf("capture read after srst_n, step %0d", step), offset < 0);
        end else if (!next_walks[step].done) begin
          probe_flag(next_walks[step], fall_ns, rise_ns, flag, edge_number, label);
        end
      join

      if (judged) begin
        if (edge_number != target) begin
          fail($sformatf("step %0d: capture read at rclk edge %0d after srst_n, meant for edge %0d", step, edge_number,
                         target));
        end else if (offset < 0 && data != 32'h0) begin
          fail($sformatf("step %0d: capture read %08x one edge before SCLK_RESET fell, expected 0", step, data));
        end else if (offset >= 0 && data != capture_a[0][31:0]) begin
          fail($sformatf("step %0d: capture read %08x after srst_n, expected %08x", step, data, capture_a[0][31:0]));
        end
        expect_status((offset < 0) ? 32'h0000_0800 : 32'h0, 32'h0000_0800,
                      $sformatf("COMMAND_ERROR from a capture read at rclk edge %0d from the fall of SCLK_RESET, step %0d",
                                offset, step));
        flag_edge_reads += (offset == 0);
      end else if (!next_walks[step].done) begin
        next_walks[step].pulse_edges = int'(rise_cycle - fall_cycle);
        next_walks[step].rise_edge = int'(seen_cycle - fall_cycle);
        next_walks[step] = advance_walk(next_walks[step], flag, edge_number, label);
        if (next_walks[step].done) begin
          tally = judge_walk(tally, next_walks[step], label);
        end
      end
      clear_sticky();
    end
  end
  report_tally(tally, "srst_capture_read_next");
  if (flag_edge_reads == 0) begin
    fail("no capture read had its check byte taken at the edge where SCLK_RESET falls");
  end
  $display("NOTE %0d of %0d capture reads after srst_n had their check byte taken at the edge at which SCLK_RESET fell",
           flag_edge_reads, SRST_NEXT_STEPS);

  // 8 ns srst_n pulses, each between two rclk edges, swept over a capture read from its request to
  // the ring taking the acknowledge. Each pulse raises SCLK_RESET. Passes without the read walk
  // STATUS over every pulse. The read returns the stored word only if its response starts at or
  // before the edge at which the flag rises, which depends on rclk alone, and otherwise ends with
  // ERROR, COMMAND_ERROR and data 0.
  begin_section("srst_capture_read_short");
  origin_ns = $realtime;
  for (int step = 0; step < SHORT_STEPS; step++) begin
    short_walks[step] = new_walk(1'b0);
  end
  tally = new_tally();
  walking = 1'b1;
  while (walking) begin
    walking = 1'b0;
    begin_replay_pass(origin_ns, slots_ns);
    for (int step = 0; step < SHORT_STEPS; step++) begin
      real    edge_ns = slots_ns + step * SHORT_SLOT_NS;
      real    fall_ns = edge_ns + 40.0 + 382.0 + 40.0 * (step / 8) + 4.0 * (step % 8);
      real    rise_ns = fall_ns + 8.0;
      longint fall_cycle;
      longint rise_cycle;
      bit     flag;
      int     edge_number;
      string  label = $sformatf("step %0d", step);

      wait_until(edge_ns + 1.0, label);
      fork
        begin
          #(fall_ns - $realtime);
          srst_assert();
          fall_cycle = u_ring.cycle;
          #(rise_ns - $realtime);
          srst_n = 1'b1;
          rise_cycle = u_ring.cycle;
        end
        if (!short_walks[step].done) begin
          probe_flag(short_walks[step], fall_ns, rise_ns, flag, edge_number, label);
        end
      join
      if (!short_walks[step].done) begin
        short_walks[step].pulse_edges = int'(rise_cycle - fall_cycle);
        short_walks[step] = advance_walk(short_walks[step], flag, edge_number, label);
        if (short_walks[step].done) begin
          tally = judge_walk(tally, short_walks[step], label);
        end
        walking |= !short_walks[step].done;
      end
    end
  end
  report_tally(tally, "srst_capture_read_short");

  for (int step = 0; step < SHORT_STEPS; step++) begin
    longint fall_cycle;
    longint check_cycle;
    longint flag_cycle;
    string  label = $sformatf("capture read met by a short srst_n pulse, step %0d", step);
    fork
      u_ring.access(OP_READ, capture_address(0, 0, 0), 32'h0, data, error, label);
      begin
        @(negedge rclk);
        #(382.0 + 40.0 * (step / 8) + 4.0 * (step % 8));
        srst_assert();
        fall_cycle = u_ring.cycle;
        #(8.0);
        srst_n = 1'b1;
      end
    join
    check_cycle = u_ring.last_byte_cycle + 1;
    flag_cycle = fall_cycle + short_walks[step].rise_edge;
    if (short_walks[step].rise_edge == EDGE_NONE) begin
      fail($sformatf("%s: no edge at which SCLK_RESET rises to judge it by", label));
    end else if (!error) begin
      normal_reads++;
      if (data != capture_a[0][31:0]) begin
        fail($sformatf("%s: %08x, expected %08x", label, data, capture_a[0][31:0]));
      end
      if (u_ring.response_start > flag_cycle) begin
        fail($sformatf("%s: response without ERROR from rclk edge %0d after the check byte, after SCLK_RESET rose at edge %0d",
                       label, u_ring.response_start - check_cycle, flag_cycle - check_cycle));
      end
    end else if (data != 32'h0) begin
      fail($sformatf("%s: %08x with ERROR, expected 0", label, data));
    end
    expect_status(error ? 32'h0000_0800 : 32'h0, 32'h0000_0802,
                  $sformatf("%s: COMMAND_ERROR as the response's ERROR, SCLK_RESET fallen", label));
    clear_sticky();
  end
  if (normal_reads == 0 || normal_reads == SHORT_STEPS) begin
    fail($sformatf("%0d of %0d capture reads met by a short srst_n pulse returned the stored word, so one outcome went untested",
                   normal_reads, SHORT_STEPS));
  end
  $display("NOTE %0d of %0d capture reads met by a short srst_n pulse returned the stored word, the others ended with COMMAND_ERROR",
           normal_reads, SHORT_STEPS);

  // The first snapshot with the cleared counts is in by the fourth rclk edge after SCLK_RESET
  // falls. Every pass repeats one wedge and one srst_n pulse per slot and walks STATUS over the
  // pulse. The last pass reads COUNT_POS with its check byte at that fourth edge.
  begin_section("srst_first_snapshot");
  origin_ns = $realtime;
  for (int step = 0; step < SNAP_STEPS; step++) begin
    snap_walks[step] = new_walk(1'b0);
  end
  tally = new_tally();
  last_pass = 1'b0;
  for (int pass = 0; !last_pass; pass++) begin
    last_pass = 1'b1;
    for (int step = 0; step < SNAP_STEPS; step++) begin
      last_pass &= snap_walks[step].done;
    end
    begin_replay_pass(origin_ns, slots_ns);
    for (int step = 0; step < SNAP_STEPS; step++) begin
      real    pulse_ns = SNAP_PULSE_NS[step % 4];
      real    fall_ns;
      real    rise_ns;
      int     target = snap_walks[step].fall_edge + 4;
      bit     judged = last_pass && snap_walks[step].fall_edge != EDGE_NONE;
      longint fall_cycle;
      longint rise_cycle;
      bit     flag;
      int     edge_number;
      string  label = $sformatf("COUNT_POS after a %0.0f ns srst_n pulse, step %0d", pulse_ns, step);
      string  walk_label = $sformatf("%0.0f ns srst_n pulse, step %0d", pulse_ns, step);

      wait_until(slots_ns + step * SNAP_SLOT_NS + 1.0, label);
      sclk_cycles(16);
      servo_on = 1'b1;
      send_wedge(3);
      drain();
      rclk_cycles(12);
      u_ring.read_expect(ADDR_COUNT_POS, 32'(u_board.valid_count), 32'h0000_FFFF, {label, ", before the pulse"});
      @(negedge rclk);
      rise_ns = $realtime + 600.0 + 1.5 + (7 * step) % 36;
      fall_ns = rise_ns - pulse_ns;
      fork
        begin
          #(fall_ns - $realtime);
          srst_assert();
          fall_cycle = u_ring.cycle;
          #(rise_ns - $realtime);
          srst_n = 1'b1;
          rise_cycle = u_ring.cycle;
        end
        if (judged) begin
          access_after_event(OP_READ, ADDR_COUNT_POS, 32'h0, rise_ns, target, data, edge_number, label);
        end else if (!snap_walks[step].done) begin
          probe_flag(snap_walks[step], fall_ns, rise_ns, flag, edge_number, walk_label);
        end
      join
      if (judged) begin
        if (edge_number != target) begin
          fail($sformatf("%s: read at rclk edge %0d after srst_n rose, meant for edge %0d", label, edge_number, target));
        end else if (data[15:0] != 16'd0) begin
          fail($sformatf("%s: %0d with the check byte at rclk edge %0d after srst_n rose, the fourth after SCLK_RESET fell, expected the cleared 0",
                         label, data[15:0], edge_number));
        end
      end else if (!snap_walks[step].done) begin
        snap_walks[step].pulse_edges = int'(rise_cycle - fall_cycle);
        snap_walks[step] = advance_walk(snap_walks[step], flag, edge_number, walk_label);
        if (snap_walks[step].done) begin
          tally = judge_walk(tally, snap_walks[step], walk_label);
        end
      end
      wait_status(SCLK_RESET, 1'b0, "SCLK_RESET after the pulse");
      clear_sticky();
    end
  end
  report_tally(tally, "srst_first_snapshot");

  // The sclk side leaves reset at the second edge after srst_n rises (at once with scan_mode
  // set), the synchronized enable is high two edges later in cycle k, and a rise at k + 4 is
  // the first that can start a wedge. Each mode is tried one cycle early and on time.
  begin_section("srst_first_rise");
  for (int bypass = 0; bypass < 2; bypass++) begin
    for (int early = 1; early >= 0; early--) begin
      first_rise_trial(bypass[0], (bypass ? 6 : 8) - early, !early);
    end
  end
endtask

task automatic first_rise_trial(bit bypass, int delay, bit accepted);
  longint released;
  longint start;
  string  label = $sformatf("rise %0d cycles after srst_n, scan_mode %0d", delay, bypass);
  wedge_t wedge = u_wedges.wedges[3];

  @(negedge sclk);
  scan_mode = bypass;
  srst_assert();
  sclk_cycles(4);
  srst_n = 1'b1;
  released = sclk_cycle();
  while (sclk_cycle() < released + delay - 1) begin
    @(negedge sclk);
  end
  u_wedges.begin_wedge(3, start);
  servo_on = accepted;
  judge_wedge(3, start, wedge.n_cycles, 1'b0, 1'b0, label);
  u_wedges.end_wedge(wedge.n_cycles, wedge.gap);
  drain();
  scan_mode = 1'b0;
  servo_on = 1'b1;
  check_counters(label);
endtask

// RING NODE
task automatic test_ring();
  logic [31:0] data;
  logic [31:0] window;
  frame_t      frame;
  frame_t      output_frame;
  longint      start;
  bit          found;
  logic [15:0] unmapped [6] = '{16'h000A, 16'h0FFF, 16'h1800, 16'h1FFF, 16'h2400, 16'hFFFF};
  logic [15:0] entries [4] = '{9'h000, 9'h0AA, 9'h155, 9'h1FF};
  logic [15:0] read_only [4] = '{ADDR_COUNT_POS, ADDR_COUNT_INCONSISTENT, 16'h000A, 16'h000F};
  logic [31:0] table_value;

  begin_section("ring_registers");
  u_ring.read_expect(ADDR_ID, ID_VALUE, '1, "ID");
  u_ring.write(ADDR_ID, 32'h1234_5678, 1'b1, "write to ID");
  u_ring.read_expect(ADDR_ID, ID_VALUE, '1, "ID after a write");
  expect_status(32'h0000_2000, 32'h0000_3F00, "ADDRESS_ERROR after a read-only write");
  clear_sticky();
  for (int counter = 0; counter < 4; counter++) begin
    u_ring.write(ADDR_COUNT_POS + 16'(counter), 32'hFFFF_FFFF, 1'b1, "write to a counter");
    u_ring.read_expect(ADDR_COUNT_POS + 16'(counter), 32'h0, '1, "counter after reset");
  end
  foreach (unmapped[index]) begin
    u_ring.read(unmapped[index], data, 1'b1, $sformatf("unmapped read %04x", unmapped[index]));
    if (data != 32'h0) begin
      fail($sformatf("unmapped read %04x returned %08x", unmapped[index], data));
    end
    expect_status(32'h0000_2000, 32'h0000_3F00, "ADDRESS_ERROR after an unmapped read");
    clear_sticky();
    u_ring.write(unmapped[index], 32'hFFFF_FFFF, 1'b1, $sformatf("unmapped write %04x", unmapped[index]));
    expect_status(32'h0000_2000, 32'h0000_3F00, "ADDRESS_ERROR after an unmapped write");
    clear_sticky();
  end
  expect_status(32'h0000_0001, 32'h0000_3F0F, "STATUS after clearing");

  u_ring.write(ADDR_TID_WINDOW, 32'hFFFF_FFFF);
  u_ring.write(ADDR_FIELD_WINDOW, 32'hFFFF_FFFF);
  u_ring.write(ADDR_FIELD_CONFIG, 32'hFFFF_FFFF);
  u_ring.read_expect(ADDR_TID_WINDOW, 32'h003F_1FFF, '1, "TID_WINDOW ones");
  u_ring.read_expect(ADDR_FIELD_WINDOW, 32'h01FF_01FF, '1, "FIELD_WINDOW ones");
  u_ring.read_expect(ADDR_FIELD_CONFIG, 32'hFFFF_077F, '1, "FIELD_CONFIG ones");
  u_ring.write(ADDR_CONTROL, 32'hFFFF_FFF8);
  u_ring.read_expect(ADDR_CONTROL, 32'h0, '1, "CONTROL unlisted bits");
  u_ring.write(ADDR_TID_WINDOW, 32'h0012_0C10);
  u_ring.write(ADDR_FIELD_WINDOW, 32'h0030_001E);
  u_ring.write(ADDR_FIELD_CONFIG, 32'h0100_0110);
  u_ring.read_expect(ADDR_TID_WINDOW, 32'h0012_0C10, 32'h003F_1FFF, "TID_WINDOW");
  u_ring.read_expect(ADDR_FIELD_WINDOW, 32'h0030_001E, 32'h01FF_01FF, "FIELD_WINDOW");
  u_ring.read_expect(ADDR_FIELD_CONFIG, 32'h0100_0110, 32'hFFFF_077F, "FIELD_CONFIG");

  begin_section("ring_tables");
  for (int table_number = 0; table_number < 4; table_number++) begin
    foreach (entries[index]) begin
      u_ring.write(table_address(table_number, entries[index][8:0]), {4'hC, 4'(table_number), 8'(index), 16'(entries[index] * 77)});
    end
  end
  for (int table_number = 0; table_number < 4; table_number++) begin
    foreach (entries[index]) begin
      u_ring.read_expect(table_address(table_number, entries[index][8:0]),
                         {4'hC, 4'(table_number), 8'(index), 16'(entries[index] * 77)}, '1,
                         $sformatf("table %0d entry %03x", table_number, entries[index]));
    end
  end

  // Writes are refused while servo is enabled; reads go on.
  begin_section("ring_write_refused");
  configure("basic");
  enable_servo();
  u_ring.write(table_address(1, 9'h1FF), 32'h0BAD_0BAD, 1'b1, "table write with servo enabled");
  expect_status(32'h0000_0100, 32'h0000_3F00, "WRITE_REFUSED after a table write");
  clear_sticky();
  u_ring.write(ADDR_FIELD_CONFIG, 32'h0100_0120, 1'b1, "window write with servo enabled");
  expect_status(32'h0000_0100, 32'h0000_3F00, "WRITE_REFUSED after a window write");
  clear_sticky();
  u_ring.read_expect(table_address(1, 9'h1FF), {4'hC, 4'd1, 8'd3, 16'(9'h1FF * 77)}, '1, "table read with servo enabled");
  u_ring.read_expect(ADDR_FIELD_CONFIG, u_wedges.config_of(ADDR_FIELD_CONFIG), 32'hFFFF_077F, "FIELD_CONFIG kept");

  // Read-only and unmapped registers give ADDRESS_ERROR alone, never WRITE_REFUSED.
  foreach (read_only[index]) begin
    u_ring.write(read_only[index], 32'hFFFF_FFFF, 1'b1, $sformatf("write to %04x with servo enabled", read_only[index]));
    expect_status(32'h0000_2000, 32'h0000_3F00, $sformatf("ADDRESS_ERROR alone after a write to %04x", read_only[index]));
    clear_sticky();
  end
  send_wedge(0);
  drain();
  disable_servo();
  u_ring.write(table_address(1, 9'h1FF), 32'h600D_600D, 1'b0, "table write after disable");
  u_ring.read_expect(table_address(1, 9'h1FF), 32'h600D_600D, '1, "table after disable");

  // Each window rule refuses SERVO_EN and sets CONFIG_ERROR.
  begin_section("ring_config_rules");
  check_window_rule(8'd15, 5'd12, 9'd30, 9'd48, 7'd16, 1'b1, "TID_START below 16");
  check_window_rule(8'd16, 5'd0, 9'd30, 9'd48, 7'd16, 1'b1, "TID_LEN 0");
  check_window_rule(8'd16, 5'd21, 9'd40, 9'd60, 7'd16, 1'b1, "TID_LEN 21");
  check_window_rule(8'd16, 5'd12, 9'd27, 9'd48, 7'd16, 1'b1, "F1_START inside the track ID");
  check_window_rule(8'd16, 5'd12, 9'd30, 9'd45, 7'd16, 1'b1, "F2_START inside field 1");
  check_window_rule(8'd16, 5'd12, 9'd30, 9'd48, 7'd3, 1'b1, "FIELD_LEN 3");
  check_window_rule(8'd16, 5'd12, 9'd30, 9'd100, 7'd65, 1'b1, "FIELD_LEN 65");
  check_window_rule(8'd16, 5'd12, 9'd30, 9'd448, 7'd64, 1'b1, "field 2 ends at 512");
  check_window_rule(8'd16, 5'd20, 9'd36, 9'd447, 7'd64, 1'b0, "every field at its limit");
  check_window_rule(8'd255, 5'd1, 9'd256, 9'd260, 7'd4, 1'b0, "late short windows");

  begin_section("ring_forwarding");
  u_ring.read(ADDR_TID_WINDOW, window);
  for (int hop = 1; hop < 8; hop++) begin
    frame = make_frame((hop % 2) ? OP_WRITE : OP_READ, 3'(hop), ADDR_TID_WINDOW, 32'h0000_0000 + hop);
    u_ring.send_bytes(frame);
    u_ring.wait_frame(output_frame, start, found, 40);
    frame[0][6:4] = 3'(hop - 1);
    frame[7] = check_byte(frame);
    if (!found) begin
      fail($sformatf("hop %0d: frame not forwarded", hop));
    end else begin
      if (output_frame != frame) begin
        fail($sformatf("hop %0d: forwarded %s, expected %s", hop, frame_text(output_frame), frame_text(frame)));
      end
      if (start != u_ring.last_byte_cycle + 1) begin
        fail($sformatf("hop %0d: forwarded frame starts %0d cycles after the last byte", hop, start - u_ring.last_byte_cycle));
      end
    end
  end
  u_ring.read_expect(ADDR_TID_WINDOW, window, '1, "TID_WINDOW after forwarded writes");
  expect_status(32'h0000_0000, 32'h0000_3F00, "no error after forwarding");

  begin_section("ring_malformed");
  frame = make_frame(OP_READ, 3'd0, ADDR_ID, 32'h0);
  for (int length = 1; length < 8; length++) begin
    u_ring.send_bytes(frame, length);
    check_discarded(FRAME_ERROR, $sformatf("frame cut after %0d bytes", length));
  end
  frame[0][7] = 1'b0;
  frame[7] = check_byte(frame);
  u_ring.send_bytes(frame);
  check_discarded(FRAME_ERROR, "no start bit");
  for (int op = 0; op < 4; op += 3) begin
    frame = make_frame(2'(op), 3'd0, ADDR_ID, 32'h0);
    u_ring.send_bytes(frame);
    check_discarded(FRAME_ERROR, $sformatf("OP %0d", op));
  end
  frame = make_frame(OP_WRITE, 3'd0, ADDR_TID_WINDOW, 32'h0000_0000);
  frame[7] = ~frame[7];
  u_ring.send_bytes(frame);
  check_discarded(FRAME_ERROR, "wrong check byte");
  u_ring.read_expect(ADDR_TID_WINDOW, window, '1, "TID_WINDOW after a bad write");

  // After a bad frame the node waits for ring_in_valid low, so a frame joined to it is lost.
  u_ring.send_joined(frame, make_frame(OP_READ, 3'd0, ADDR_ID, 32'h0));
  check_discarded(FRAME_ERROR, "frame joined to a bad one");
  u_ring.read_expect(ADDR_ID, ID_VALUE, '1, "ID after the bad frames");

  begin_section("ring_overrun");
  u_ring.send_joined(make_frame(OP_READ, 3'd0, ADDR_ID, 32'h0), make_frame(OP_READ, 3'd0, ADDR_STATUS, 32'h0));
  check_single_response(make_frame(OP_READ, 3'd0, ADDR_ID, 32'h0), "joined requests");
  u_ring.send_bytes(make_frame(OP_READ, 3'd0, ADDR_ID, 32'h0));
  u_ring.send_bytes(make_frame(OP_READ, 3'd0, ADDR_STATUS, 32'h0));
  check_single_response(make_frame(OP_READ, 3'd0, ADDR_ID, 32'h0), "request one cycle after another");
  frame = make_frame(OP_READ, 3'd1, ADDR_ID, 32'h0);
  u_ring.send_joined(frame, make_frame(OP_READ, 3'd0, ADDR_ID, 32'h0));
  frame[0][6:4] = 3'd0;
  frame[7] = check_byte(frame);
  u_ring.wait_frame(output_frame, start, found, 40);
  if (!found || output_frame != frame) begin
    fail($sformatf("forwarded frame ahead of an overrun: %s", found ? frame_text(output_frame) : "none"));
  end
  u_ring.expect_silence(40, "request joined to a forwarded frame");
  expect_status(32'h0000_0400, 32'h0000_3F00, "OVERRUN");
  clear_sticky();

  // A first byte that arrives while the node waits on a table read is an overrun as well.
  table_value = {4'hC, 4'd2, 8'd1, 16'(entries[1] * 77)};
  for (int idle = 0; idle < 3; idle++) begin
    frame = make_frame(OP_READ, 3'd0, table_address(2, entries[1][8:0]), 32'h0);
    u_ring.send_bytes(frame);
    u_ring.idle(idle);
    u_ring.send_bytes(make_frame(OP_READ, 3'd0, ADDR_ID, 32'h0), 1);
    u_ring.wait_frame(output_frame, start, found, 60);
    if (!found) begin
      fail($sformatf("table read with a byte %0d cycles behind: no response", idle + 1));
    end else if (u_ring.response_ok(frame, output_frame, "table read ahead of an overrun")
                 && (frame_data(output_frame) != table_value || output_frame[0][2])) begin
      fail($sformatf("table read ahead of an overrun: response %s", frame_text(output_frame)));
    end
    u_ring.expect_silence(30, "byte behind a table read");
    expect_status(32'h0000_0400, 32'h0000_3F00, $sformatf("OVERRUN from a byte %0d cycles behind a table read", idle + 1));
    clear_sticky();
  end

  begin_section("ring_sticky_clear");
  u_ring.send_bytes(frame, 3);
  u_ring.expect_silence(20, "cut frame");
  u_ring.read(16'h0010, data, 1'b1);
  expect_status(32'h0000_2200, 32'h0000_3F00, "FRAME_ERROR and ADDRESS_ERROR");
  u_ring.write(ADDR_STATUS, 32'h0000_0200);
  expect_status(32'h0000_2000, 32'h0000_3F00, "ADDRESS_ERROR left");
  u_ring.write(ADDR_STATUS, 32'h0000_00FF);
  expect_status(32'h0000_2000, 32'h0000_3F00, "ADDRESS_ERROR kept by a zero bit");
  u_ring.write(ADDR_STATUS, 32'h0000_2000);
  expect_status(32'h0000_0001, 32'h0000_3F0F, "STATUS clear");
endtask

task automatic check_discarded(int bit_index, string label);
  logic [31:0] status;
  u_ring.expect_silence(30, label);
  u_ring.read(ADDR_STATUS, status, 1'b0, label);
  if (!status[bit_index]) begin
    fail($sformatf("%s: STATUS %08x, bit %0d not set", label, status, bit_index));
  end
  clear_sticky();
endtask

task automatic check_single_response(frame_t request, string label);
  frame_t response;
  longint start;
  bit     found;
  u_ring.wait_frame(response, start, found, 60);
  if (!found) begin
    fail($sformatf("%s: no response", label));
  end else if (u_ring.response_ok(request, response, label) && frame_data(response) != ID_VALUE) begin
    fail($sformatf("%s: response %s", label, frame_text(response)));
  end
  u_ring.expect_silence(40, {label, ", second request"});
  expect_status(32'h0000_0400, 32'h0000_3F00, {label, ", OVERRUN"});
  clear_sticky();
endtask

task automatic check_window_rule(logic [7:0] tid_start, logic [4:0] tid_len, logic [8:0] f1_start, logic [8:0] f2_start,
                                 logic [6:0] field_len, bit refused, string label);
  u_ring.write(ADDR_TID_WINDOW, {10'd0, 6'd18, 3'd0, tid_len, tid_start}, 1'b0, label);
  u_ring.write(ADDR_FIELD_WINDOW, {7'd0, f2_start, 7'd0, f1_start}, 1'b0, label);
  u_ring.write(ADDR_FIELD_CONFIG, {16'd256, 5'd0, 3'd1, 1'b0, field_len}, 1'b0, label);
  write_control(1'b1, 1'b0, 1'b0, refused);
  u_ring.read_expect(ADDR_CONTROL, {31'd0, !refused}, 32'h0000_0001, {label, ", SERVO_EN"});
  expect_status({19'd0, refused, 12'd0}, 32'h0000_1000, {label, ", CONFIG_ERROR"});
  clear_sticky();
  if (!refused) begin
    disable_servo();
  end
endtask

// CAPTURE STORE
task automatic test_capture();
  real    target_ns;
  int     number;
  logic [31:0] data;

  begin_section("capture_words");
  configure("capture");
  arm_capture(1'b0);
  enable_servo();
  send_set();
  drain();

  begin_section("dr2_capture_wake");
  disable_servo();
  check_captures(0, capture_next);
  enable_servo();
  for (int word = 0; word < 3; word++) begin
    send_wedge(word, -1, 300);
    check_capture_word(word);
  end

  // Capture reads around the capture write and the sleep after it. A frame starts on an rclk
  // edge, so the wedge start is also moved by whole sclk cycles against rclk to reach every cycle.
  begin_section("dr2_capture_read_sweep");
  for (int step = 0; step < 35; step++) begin
    number = step % u_wedges.n_wedges;
    sclk_cycles(step % 7);
    fork
      send_wedge(number, u_wedges.wedges[number].last + 1, 60);
      begin
        @(negedge sclk);
        target_ns = $realtime + (u_wedges.wedges[number].last + 6 - 18) * sclk_period_ns
                    + (step / 7 - 2) * RCLK_PERIOD_NS - 8.0 * RCLK_PERIOD_NS;
        while ($realtime < target_ns) begin
          @(negedge sclk);
        end
        check_capture_word(1, $sformatf("capture read, step %0d", step));
      end
    join
  end
  drain();
  check_captures(0, capture_next);
  check_counters("capture");

  // 256 words, then BUSY falls and DONE rises; the next wedge writes nothing
  begin_section("capture_full");
  disable_servo();
  configure("basic");
  arm_capture(1'b0);
  enable_servo();
  for (int wedge = 0; wedge < 255; wedge++) begin
    number = wedge % u_wedges.n_wedges;
    send_wedge(number, u_wedges.wedges[number].last + 1, 3);
  end
  drain();
  expect_status(32'h0000_0004, 32'h0000_000C, "capture busy at 255 words");
  send_wedge(255 % u_wedges.n_wedges);
  drain();
  expect_status(32'h0000_0008, 32'h0000_000C, "capture done at 256 words");
  send_wedge(4);
  drain();
  for (int word = 0; word < 256; word += 17) begin
    check_capture_word(word);
  end
  check_captures(254, 2);
  u_ring.read(capture_address(1, 256, 0), data, 1'b1, "capture address past reader B");
  expect_status(32'h0000_2008, 32'h0000_200C, "ADDRESS_ERROR past the capture words");
  clear_sticky();

  begin_section("capture_rearm");
  arm_capture(1'b1);
  send_wedge(3);
  drain();
  check_capture_word(0, "word 0 after a new CAPTURE_ARM");
  check_capture_word(1, "word 1 kept from the first capture");
  check_counters("capture full");

  // Capture reads of the word that the running wedge writes at the end of cycle E + 6. The ring
  // takes the read data at least two rclk edges after the acknowledge, and the acknowledge follows
  // the macro read. A write with at most two rclk edges left before the response therefore comes
  // after the read and must not show in the returned word.
  begin_section("capture_read_same_word");
  for (int step = 0; step < 16; step++) begin
    int          word = capture_next;
    int          high;
    longint      start;
    longint      write_edges;
    logic [31:0] old_half;
    logic [31:0] new_half;
    bit          error;

    number = (word + 1) % u_wedges.n_wedges;
    high = u_wedges.wedges[number].last + 1;
    old_half = capture_a[word][31:0];
    new_half = u_wedges.wedges[number].capture_a[31:0];
    @(negedge rclk);
    sclk_cycles(step);
    fork
      begin
        u_wedges.begin_wedge(number, start);
        judge_wedge(number, start, high);
        fork
          u_wedges.end_wedge(high, 40);
          begin
            #((u_wedges.wedges[number].last + 6.5) * sclk_period_ns + 0.001);
            write_edges = u_ring.cycle;
          end
        join
      end
      begin
        rclk_cycles(4);
        u_ring.access(OP_READ, capture_address(0, word, 0), 32'h0, data, error, $sformatf("same word, step %0d", step));
      end
    join
    if (error) begin
      fail($sformatf("capture read of word %0d beside its write, step %0d: ERROR in the response", word, step));
    end else if (u_ring.response_start - write_edges <= 2 && data != old_half) begin
      fail($sformatf("capture read of word %0d, step %0d: %08x, written %0d rclk edges before the response, expected the old %08x",
                     word, step, data, u_ring.response_start - write_edges, old_half));
    end else if (data != old_half && data != new_half) begin
      fail($sformatf("capture read of word %0d, step %0d: %08x, neither the old %08x nor the new %08x", word, step, data,
                     old_half, new_half));
    end
  end
  drain();
  check_captures(1, 16);

  // CAPTURE_BUSY and CAPTURE_DONE change together at the 256th capture write and at every
  // CAPTURE_ARM. A STATUS read is placed at the first to sixth rclk edge after each change.
  begin_section("capture_busy_done_pairs");
  disable_servo();
  configure("separations");
  enable_servo();
  arm_capture(1'b1);
  for (int step = 0; step < 6; step++) begin
    fill_capture_pair(1 + step);
    arm_in_wedge_pair(6 - step);
  end
  drain();
  check_captures(0, 2);
endtask

function automatic void check_capture_pair(logic [31:0] status, int edge_number, string label);
  if (status[CAPTURE_BUSY] == status[CAPTURE_DONE]) begin
    fail($sformatf("%s: STATUS %08x with the check byte at rclk edge %0d, CAPTURE_BUSY %0d with CAPTURE_DONE %0d", label,
                   status, edge_number, status[CAPTURE_BUSY], status[CAPTURE_DONE]));
  end
endfunction

// Wedges at the minimum gap up to the 256th word, with a STATUS read near its write
task automatic fill_capture_pair(int target);
  logic [31:0] status;
  longint      start;
  real         write_ns;
  int          edge_number;
  int          number;
  wedge_t      wedge;
  string       label = $sformatf("STATUS at the 256th capture write, rclk edge %0d", target);

  while (capture_next < 255) begin
    number = 1 + capture_next % 5;
    send_wedge(number, u_wedges.wedges[number].last + 1, 3);
  end
  number = 1 + target % 5;
  wedge = u_wedges.wedges[number];
  u_wedges.begin_wedge(number, start);
  write_ns = $realtime + (wedge.last + 6.5) * sclk_period_ns;
  judge_wedge(number, start, wedge.last + 1);
  fork
    u_wedges.end_wedge(wedge.last + 1, 40);
    access_after_event(OP_READ, ADDR_STATUS, 32'h0, write_ns, target, status, edge_number, label);
  join
  check_capture_pair(status, edge_number, label);
  drain();
  expect_status(32'h0000_0008, 32'h0000_000C, {label, ", capture done"});
endtask

// CAPTURE_ARM written in the long wedge 0 acts at its end, ahead of its capture write.
task automatic arm_in_wedge_pair(int target);
  logic [31:0] status;
  longint      start;
  real         act_ns;
  int          edge_number;
  wedge_t      wedge = u_wedges.wedges[0];
  string       label = $sformatf("STATUS at CAPTURE_ARM after a full capture, rclk edge %0d", target);

  u_wedges.begin_wedge(0, start);
  act_ns = $realtime + (wedge.last + 5.5) * sclk_period_ns;
  judge_wedge(0, start, wedge.n_cycles, 1'b0, 1'b0, label);
  fork
    u_wedges.end_wedge(wedge.n_cycles, wedge.gap);
    begin
      sclk_cycles(20);
      write_control(1'b1, 1'b1, 1'b0);
      access_after_event(OP_READ, ADDR_STATUS, 32'h0, act_ns, target, status, edge_number, label);
    end
  join
  check_capture_pair(status, edge_number, label);
  wait_command_done(CAPTURE_ARM, label);
  capture_active = 1'b1;
  capture_next = 1;
  capture_known[0] = 1'b1;
  capture_a[0] = wedge.capture_a;
  capture_b[0] = wedge.capture_b;
endtask

// Each step sends wedge number (cut at cycle f = cut when cut is not 0), writes CAPTURE_ARM and
// STATUS_CLEAR early in it and reads CONTROL near the end of cycle E + 5 or f + 5. With
// second_arm set it writes CAPTURE_ARM again there instead, and the next wedge shows whether that
// write merged (word 1) or restarted the capture (word 0).
task automatic command_fall_sweep(int number, int steps, int cut, bit second_arm = 1'b0);
  wedge_t      wedge = u_wedges.wedges[number];
  int          high = (cut != 0) ? cut : wedge.n_cycles;
  int          acts = (cut != 0) ? cut + 6 : wedge.last + 6;
  int          edges = second_arm ? 3 : 4;
  bit          seen [5];
  longint      start;
  real         act_ns;
  logic [31:0] control;
  int          edge_number;
  int          word;
  string       label;

  foreach (seen[index]) begin
    seen[index] = 1'b0;
  end
  for (int step = 0; step < steps; step++) begin
    @(negedge rclk);
    sclk_cycles(step);
    capture_active = 1'b1;
    capture_next = 0;
    u_wedges.begin_wedge(number, start);
    act_ns = $realtime + (acts - 0.5) * sclk_period_ns;
    judge_wedge(number, start, high, 1'b0, 1'b0, $sformatf("wedge open across the commands, step %0d", step));
    if (second_arm) begin
      label = $sformatf("second CAPTURE_ARM at the wedge end, step %0d", step);
    end else if (cut != 0) begin
      label = $sformatf("CONTROL after an abort at %0d, step %0d", cut, step);
    end else begin
      label = $sformatf("CONTROL at the wedge end, step %0d", step);
    end
    fork
      u_wedges.end_wedge(high, 40);
      begin
        sclk_cycles(20);
        write_control(1'b1, 1'b1, 1'b1);
        access_after_event(second_arm ? OP_WRITE : OP_READ, ADDR_CONTROL, 32'h0000_0003, act_ns, 1 + step % edges,
                           control, edge_number, label);
      end
    join
    drain();
    if (edge_number < 1 || edge_number > edges) begin
      fail($sformatf("%s: check byte taken at rclk edge %0d after the act", label, edge_number));
      continue;
    end
    seen[edge_number] = 1'b1;
    if (second_arm) begin
      word = (edge_number == 1) ? 1 : 0;
      capture_next = word;
      send_wedge(1);
      drain();
      check_capture_word(word, $sformatf("%s, at rclk edge %0d after the act: next wedge in word %0d", label, edge_number,
                                         word));
    end else if (edge_number < 3 && control[2:1] != 2'b11) begin
      fail($sformatf("%s: CONTROL %08x with the check byte at rclk edge %0d after the act, expected both commands pending",
                     label, control, edge_number));
    end else if (edge_number >= 3 && control[2:1] != 2'b00) begin
      fail($sformatf("%s: CONTROL %08x with the check byte at rclk edge %0d after the act, expected both commands done",
                     label, control, edge_number));
    end
  end
  for (int edge_index = 1; edge_index <= edges; edge_index++) begin
    if (!seen[edge_index]) begin
      fail($sformatf("%s: no access at rclk edge %0d after the act", label, edge_index));
    end
  end
endtask

// A count at the end of the sv_pos_valid cycle E + 21 reaches COUNT_POS from the ninth rclk edge
// after it, and never before the third. The read is placed at the first to tenth edge, and the
// wedge start moves against the free-running snapshot loop by whole rclk cycles and sclk cycles.
task automatic counter_age_sweep(int number, int steps);
  wedge_t      wedge = u_wedges.wedges[number];
  bit          seen [11];
  longint      start;
  real         count_ns;
  logic [31:0] data;
  int          edge_number;
  int          count;
  string       label;

  foreach (seen[index]) begin
    seen[index] = 1'b0;
  end
  for (int step = 0; step < steps; step++) begin
    @(negedge rclk);
    rclk_cycles(step % 6);
    sclk_cycles(step % 5);
    u_wedges.begin_wedge(number, start);
    count_ns = $realtime + (wedge.last + 21.5) * sclk_period_ns;
    judge_wedge(number, start, wedge.n_cycles, 1'b0, 1'b0, $sformatf("wedge counted, step %0d", step));
    label = $sformatf("COUNT_POS near the count, step %0d", step);
    fork
      u_wedges.end_wedge(wedge.n_cycles, 40);
      access_after_event(OP_READ, ADDR_COUNT_POS, 32'h0, count_ns, 1 + step % 10, data, edge_number, label);
    join
    drain();
    count = u_board.valid_count;
    if (edge_number < 1 || edge_number > 10) begin
      fail($sformatf("%s: check byte taken at rclk edge %0d after the count", label, edge_number));
    end else begin
      seen[edge_number] = 1'b1;
      if (edge_number >= 9 && data[15:0] != 16'(count)) begin
        fail($sformatf("%s: %0d with the check byte at rclk edge %0d after the count, expected %0d", label, data[15:0],
                       edge_number, count));
      end else if (edge_number <= 2 && data[15:0] != 16'(count - 1)) begin
        fail($sformatf("%s: %0d with the check byte at rclk edge %0d after the count, expected the old %0d", label,
                       data[15:0], edge_number, count - 1));
      end else if (data[15:0] != 16'(count) && data[15:0] != 16'(count - 1)) begin
        fail($sformatf("%s: %0d, neither %0d nor %0d", label, data[15:0], count - 1, count));
      end
    end
  end
  for (int edge_index = 1; edge_index <= 10; edge_index++) begin
    if (!seen[edge_index]) begin
      fail($sformatf("counter age: no COUNT_POS read at rclk edge %0d after the count", edge_index));
    end
  end
  check_counters("counter age");
endtask

// CONSISTENCY LIMIT
// Every completed wedge of the loaded set is sent again with CONS_LIMIT at its own
// |V_A - V_B| and at one below, which puts both comparisons of the merge on their edge.
task automatic sweep_cons_limit();
  logic [31:0] field_config;
  logic [15:0] limit;
  wedge_t      wedge;
  int          sent = 0;

  field_config = u_wedges.config_of(ADDR_FIELD_CONFIG);
  for (int number = 0; number < u_wedges.n_wedges; number++) begin
    wedge = u_wedges.wedges[number];
    if (!wedge.flags[FLAG_POSITION] || wedge.spread > 22'(16'hFFFF)) begin
      continue;
    end
    for (int below = 0; below < 2; below++) begin
      if (below == 1 && wedge.spread == 0) begin
        continue;
      end
      limit = 16'(wedge.spread) - 16'(below);
      disable_servo();
      u_ring.write(ADDR_FIELD_CONFIG, {limit, field_config[15:0]}, 1'b0, $sformatf("CONS_LIMIT %0d", limit));
      enable_servo();
      send_wedge(number, -1, -1, $sformatf("%s wedge %0d at CONS_LIMIT %0d", u_wedges.set_name, number, limit),
                 (below == 0) ? 1 : 0);
      sent++;
    end
  end
  drain();
  disable_servo();
  u_ring.write(ADDR_FIELD_CONFIG, field_config);
  $display("NOTE %0d wedges of %s sent at their own consistency limit or one below", sent, u_wedges.set_name);
endtask

// DESIGN REVIEW CASES
task automatic test_review();
  longint start;
  int     order [12] = '{0, 8, 1, 9, 7, 5, 2, 17, 11, 3, 24, 4};
  int     positions_before;

  // Head and zone change on every wedge at the minimum gap.
  begin_section("dr3_zone_change_alternate");
  configure("workload");
  enable_servo();
  foreach (order[index]) begin
    send_wedge(order[index], u_wedges.wedges[order[index]].last + 1, 3);
  end
  drain();
  check_counters("dr3");

  begin_section("cons_limit_sweep_workload");
  sweep_cons_limit();
  check_counters("limit sweep, workload");

  begin_section("dr8_short_gate");
  configure("aborts");
  clear_counters(1'b0);
  enable_servo();
  send_set();
  drain();
  check_counters("aborts set");
  clear_counters(1'b1);
  send_wedge(0, u_wedges.wedges[0].last + 1, 1, "gate low for one cycle after E");
  send_wedge(4, -1, 20, "rise at E + 2");
  send_wedge(2, 60, 3, "gate falls at cycle 60");
  send_wedge(6, -1, 20, "rise at f + 3");
  send_wedge(2, 60, 4, "gate falls at cycle 60 again");
  send_wedge(6, -1, 20, "rise at f + 4");
  drain();
  check_counters("short gates");

  begin_section("cons_limit_sweep_aborts");
  sweep_cons_limit();
  check_counters("limit sweep, aborts");

  // Commands act at once while servo is disabled.
  begin_section("r2_4_commands_idle");
  clear_counters(1'b0);
  check_counters("cleared while disabled");
  arm_capture(1'b0);
  expect_status(32'h0000_0005, 32'h0000_000F, "armed while disabled");

  // A disable, a refused window write and a re-enable inside one long wedge
  begin_section("dr7_quick_reenable");
  configure("separations");
  enable_servo();
  clear_counters(1'b1);
  u_wedges.begin_wedge(0, start);
  judge_wedge(0, start, u_wedges.wedges[0].n_cycles, 1'b0, 1'b0, "wedge open across the re-enable");
  fork
    u_wedges.end_wedge(u_wedges.wedges[0].n_cycles, u_wedges.wedges[0].gap);
    begin
      while (sclk_cycle() < start + 50) begin
        @(negedge sclk);
      end
      write_control(1'b0, 1'b0, 1'b0);
      u_ring.write(ADDR_FIELD_CONFIG, 32'h0100_0114, 1'b1, "field length write inside the open wedge");
      write_control(1'b1, 1'b0, 1'b0);
      if (sclk_cycle() > start + u_wedges.wedges[0].last) begin
        fail("the re-enable came after the wedge closed");
      end
    end
  join
  expect_status(32'h0000_0100, 32'h0000_0100, "WRITE_REFUSED from the quick re-enable");
  clear_sticky();
  send_wedge(1);
  send_wedge(0);
  drain();
  u_ring.read_expect(ADDR_FIELD_CONFIG, u_wedges.config_of(ADDR_FIELD_CONFIG), 32'hFFFF_077F, "FIELD_CONFIG kept");
  disable_servo();
  configure("basic");
  enable_servo();
  send_set();
  drain();

  // Commands wait for the end of the open wedge.
  begin_section("commands_in_wedge");
  disable_servo();
  configure("separations");
  enable_servo();
  clear_counters(1'b1);
  send_wedge(1);
  u_wedges.begin_wedge(0, start);
  judge_wedge(0, start, u_wedges.wedges[0].n_cycles, 1'b0, 1'b0, "wedge open across STATUS_CLEAR");
  fork
    u_wedges.end_wedge(u_wedges.wedges[0].n_cycles, u_wedges.wedges[0].gap);
    begin
      while (sclk_cycle() < start + 20) begin
        @(negedge sclk);
      end
      write_control(1'b1, 1'b1, 1'b1);
      u_ring.read_expect(ADDR_CONTROL, 32'h0000_0007, 32'h0000_0007, "commands pending in the open wedge");
    end
  join
  wait_command_done(STATUS_CLEAR, "STATUS_CLEAR after the wedge");
  wait_command_done(CAPTURE_ARM, "CAPTURE_ARM after the wedge");
  drain();

  // The arm acts at E + 4, ahead of the wedge's own capture write at E + 6.
  capture_active = 1'b1;
  capture_known[0] = 1'b1;
  capture_a[0] = u_wedges.wedges[0].capture_a;
  capture_b[0] = u_wedges.wedges[0].capture_b;
  capture_next = 1;
  check_capture_word(0, "word 0 written by the wedge open at the arm");
  expect_status(32'h0000_0004, 32'h0000_000C, "capture busy after the arm in the open wedge");
  // The clear acts at E + 4, so only the open wedge's own position is counted.
  u_board.valid_count = 1;
  u_board.inconsistent_count = u_wedges.wedges[0].consistent ? 0 : 1;
  expected_aborts = 0;
  expected_ignored = 0;
  check_counters("clear at the end of the open wedge");

  // The arm acted once, so the next wedge takes word 1. Wedge 1 is already there from the
  // quick re-enable, so another wedge is sent.
  send_wedge(2);
  drain();
  check_capture_word(1, "word 1 after the arm in the open wedge");

  // A command that waited for the open wedge acts at the sclk edge that ends cycle E + 5 (f + 5
  // after an abort), and its CONTROL bit reads 0 from the third rclk edge after that edge. A second
  // CAPTURE_ARM merges only with its check byte at the first edge. The accesses are placed at the
  // first to fourth edge, the wedge moving by one sclk cycle against rclk from step to step.
  begin_section("commands_fall");
  command_fall_sweep(0, 9, 0, 1'b1);
  command_fall_sweep(0, 8, 200);
  command_fall_sweep(0, 16, 0);
  u_board.valid_count = 1;
  u_board.inconsistent_count = u_wedges.wedges[0].consistent ? 0 : 1;
  expected_aborts = 0;
  expected_ignored = 0;
  check_counters("clear at the end of the last open wedge");
  check_capture_word(0, "word 0 written by the last wedge open at the arm");

  begin_section("counter_age");
  counter_age_sweep(1, 60);

  // rrst_n swept across the copy of the configuration
  begin_section("r2_2_rrst_during_copy");
  disable_servo();
  positions_before = u_board.matched;
  for (int step = 0; step < 24; step++) begin
    wait_status(SERVO_IDLE, 1'b1, "SERVO_IDLE before the copy");
    write_windows();
    u_ring.send_bytes(make_frame(OP_WRITE, 3'd0, ADDR_CONTROL, 32'h0000_0001));
    fork
      begin
        #(5.0 * step);
        rrst_n = 1'b0;
        rclk_cycles(3);
        @(negedge rclk);
        rrst_n = 1'b1;
      end
      begin
        #(5.0 * step);
        u_wedges.begin_wedge(1, start);
        servo_on = 1'b1;
        judge_wedge(1, start, u_wedges.wedges[1].n_cycles, 1'b0, 1'b1, $sformatf("wedge at rrst_n step %0d", step));
        servo_on = 1'b0;
        u_wedges.end_wedge(u_wedges.wedges[1].n_cycles, 8);
      end
    join
    drain();
    rclk_cycles(2);
    u_ring.responses.delete();
    u_ring.response_cycles.delete();
    u_ring.read_expect(ADDR_CONTROL, 32'h0, 32'h0000_0001, "SERVO_EN after rrst_n");
  end
  $display("NOTE %0d of 24 wedges started at rrst_n returned a position", u_board.matched - positions_before);
  open_until = -1;
  write_windows();
  enable_servo();
  clear_counters(1'b1);
  send_wedge(3);
  drain();
  check_counters("after the copy sweep");

  // Scan shift opens every gate. In the netlist every flop shifts meanwhile, so both domains are
  // held in reset around the pulse and the design is set up again after it.
  begin_section("scan_gates_open");
  disable_servo();
  srst_assert();
  rrst_n = 1'b0;
  @(negedge sclk);
  scan_en = 1'b1;
  sclk_cycles(12);
  scan_en = 1'b0;
  sclk_cycles(4);
  reset_both();
  configure(u_wedges.set_name);
  enable_servo();
  send_wedge(2);
  drain();
endtask

// SCLK AND RCLK RESETS AGAINST THE HANDSHAKES
localparam real SHORT_PULSE_NS [6] = '{3.0, 6.0, 10.0, 15.0, 20.0, 25.0};
localparam real ONE_EDGE_FALL_NS [6] = '{2.0, 7.6, 15.0, 25.0, 33.0, 38.0};   // after the check byte edge
localparam real ONE_EDGE_RISE_NS [6] = '{78.0, 47.6, 45.0, 65.0, 73.0, 42.0};
localparam real PENDING_FALL_NS [3] = '{3.0, 12.0, 24.0};                    // after the request rises
localparam int  READ_ISSUE_EDGE [6] = '{3, 3, 3, 4, 4, 4};          // sclk edges after the one that samples the request
localparam real READ_ISSUE_NS [6] = '{-1.0, 0.5, 2.0, -1.0, 0.5, 2.0};  // from that edge
localparam real SECOND_PULSE_NS [6] = '{0.2, 0.6, 1.5, 3.0, 4.5, 6.0};
localparam int  SECOND_PULSE_EDGES = 5;          // rclk edges after the long pulse rises
localparam real SECOND_PULSE_DELAY_NS = 1.0;     // after its rclk edge
localparam real LONG_PULSE_FALL_NS = 31.9;       // after the anchor edge
localparam real LONG_PULSE_RISE_NS = 351.9;
localparam int  STREAM_WEDGES = 12;
localparam int  SNAPSHOT_LOOP_CYCLES = 6;

real count_ns [$];     // sclk edges that made the COUNT_INCONSISTENT counts since srst_n
bit  stream_done = 1'b0;

// Waits for the next frame, then until offset_ns after the rclk edge that takes its check byte
// or the given number of edges after that edge.
task automatic after_check_byte(int edges, real offset_ns);
  @(posedge ring_in_valid);
  repeat (8) @(posedge rclk);
  #(edges * RCLK_PERIOD_NS + offset_ns);
endtask

task automatic srst_pulse(real width_ns);
  srst_assert();
  #(width_ns);
  srst_n = 1'b1;
endtask

// Four rclk cycles of srst_n, which the ring shows as SCLK_RESET, clear the capture state and
// restart the counter snapshot loop.
task automatic srst_long_pulse();
  srst_assert();
  rclk_cycles(4);
  @(negedge sclk);
  srst_n = 1'b1;
  wait_status(SCLK_RESET, 1'b0, "SCLK_RESET after a long srst_n pulse");
  clear_sticky();
  expect_status(32'h0000_0000, 32'h0000_3F0E, "STATUS after a long srst_n pulse");
endtask

task automatic test_handshakes();
  logic [31:0] status;
  longint      start;
  string       label;

  // The arm acts between the second and third rclk edges after the check byte. Each pulse starts
  // 2 ns after the third, just after the ring has taken the acknowledge into its synchronizer.
  begin_section("srst_arm_acts_once");
  foreach (SHORT_PULSE_NS[index]) begin
    label = $sformatf("CAPTURE_ARM met by a %0.0f ns srst_n pulse", SHORT_PULSE_NS[index]);
    srst_long_pulse();
    fork
      write_control(1'b0, 1'b1, 1'b0);
      begin
        after_check_byte(3, 2.0);
        srst_pulse(SHORT_PULSE_NS[index]);
      end
    join
    wait_status(SCLK_RESET, 1'b0, label);
    wait_command_done(CAPTURE_ARM, label);
    expect_status(32'h0000_0001, 32'h0000_370F, {label, ", no capture after the pulse"});
    clear_sticky();
  end

  begin_section("srst_clear_acts_once");
  configure("separations");
  enable_servo();
  foreach (SHORT_PULSE_NS[index]) begin
    label = $sformatf("STATUS_CLEAR met by a %0.0f ns srst_n pulse", SHORT_PULSE_NS[index]);
    send_wedge(1);
    drain();
    fork
      write_control(1'b1, 1'b0, 1'b1);
      begin
        after_check_byte(3, 2.0);
        srst_pulse(SHORT_PULSE_NS[index]);
      end
    join
    wait_status(SCLK_RESET, 1'b0, label);
    wait_command_done(STATUS_CLEAR, label);
    servo_on = 1'b1;
    send_wedge(2);
    send_wedge(3);
    drain();
    check_counters({label, ", wedges after the pulse"});
    clear_sticky();
  end
  disable_servo();

  // srst_n low across the first and second rclk edges after the check byte, before the request rises
  begin_section("srst_refused_arm_no_effect");
  srst_long_pulse();
  fork
    write_control(1'b0, 1'b1, 1'b0);
    begin
      after_check_byte(0, 7.6);
      srst_pulse(76.8);
    end
  join
  wait_status(SCLK_RESET, 1'b0, "CAPTURE_ARM refused by srst_n");
  wait_command_done(CAPTURE_ARM, "CAPTURE_ARM refused by srst_n");
  expect_status(32'h0000_0801, 32'h0000_3F0F, "CAPTURE_ARM ended with COMMAND_ERROR, no capture");
  clear_sticky();

  // srst_n low across the first rclk edge after the check byte alone, and high again before the
  // request rises at the second
  begin_section("srst_one_edge_arm_error_or_once");
  foreach (ONE_EDGE_FALL_NS[index]) begin
    label = $sformatf("CAPTURE_ARM with srst_n low from %0.1f to %0.1f ns after the check byte", ONE_EDGE_FALL_NS[index],
                      ONE_EDGE_RISE_NS[index]);
    srst_long_pulse();
    fork
      write_control(1'b0, 1'b1, 1'b0);
      begin
        after_check_byte(0, ONE_EDGE_FALL_NS[index]);
        srst_pulse(ONE_EDGE_RISE_NS[index] - ONE_EDGE_FALL_NS[index]);
      end
    join
    wait_status(SCLK_RESET, 1'b0, label);
    wait_command_done(CAPTURE_ARM, label);
    u_ring.read(ADDR_STATUS, status, 1'b0, label);
    if (status[COMMAND_ERROR] && status[CAPTURE_DONE:CAPTURE_BUSY] != 2'b00) begin
      fail($sformatf("%s: STATUS %08x, COMMAND_ERROR with a capture running", label, status));
    end else if (!status[COMMAND_ERROR] && status[CAPTURE_DONE:CAPTURE_BUSY] != 2'b01) begin
      fail($sformatf("%s: STATUS %08x, completed without a capture running", label, status));
    end
    clear_sticky();
  end

  // A short srst_n pulse soon after a long one still shows as SCLK_RESET, and an arm taken just
  // after it ends with COMMAND_ERROR and starts no capture.
  begin_section("srst_second_pulse_arm_refused");
  foreach (SECOND_PULSE_NS[index]) begin
    for (int edge_number = 1; edge_number <= SECOND_PULSE_EDGES; edge_number++) begin
      label = $sformatf("%0.1f ns srst_n pulse after rclk edge %0d of a long one", SECOND_PULSE_NS[index], edge_number);
      second_pulse_pass(edge_number, SECOND_PULSE_NS[index], 1'b1, {label, ", CAPTURE_ARM"});
      second_pulse_pass(edge_number, SECOND_PULSE_NS[index], 1'b0, {label, ", STATUS read"});
    end
  end

  // STATUS_CLEAR waits for the open wedge, and srst_n pulses after its request has risen.
  begin_section("srst_command_not_left_pending");
  enable_servo();
  foreach (PENDING_FALL_NS[index]) begin
    label = $sformatf("STATUS_CLEAR in an open wedge, srst_n low %0.1f ns after the request", PENDING_FALL_NS[index]);
    u_wedges.begin_wedge(0, start);
    judge_wedge(0, start, u_wedges.wedges[0].n_cycles, 1'b0, 1'b0, label);
    fork
      u_wedges.end_wedge(u_wedges.wedges[0].n_cycles, u_wedges.wedges[0].gap);
      begin
        sclk_cycles(8);
        fork
          write_control(1'b1, 1'b0, 1'b1);
          begin
            after_check_byte(2, PENDING_FALL_NS[index]);
            srst_pulse(14.5);
          end
        join
      end
    join
    wait_status(SCLK_RESET, 1'b0, label);
    wait_command_done(STATUS_CLEAR, label);
    expect_status(32'h0000_0800, 32'h0000_0800, {label, ", COMMAND_ERROR"});
    clear_sticky();
    servo_on = 1'b1;
  end

  begin_section("srst_counter_window");
  counter_window_trials();

  begin_section("rrst_capture_read_address");
  rrst_capture_read_trials();
endtask

// A 320 ns srst_n pulse that rises 8.1 ns before an rclk edge, then a short one that starts 1 ns
// after the given rclk edge after that rise. The arm or the STATUS read has its check byte at the
// second rclk edge after the short pulse began, where SCLK_RESET reads 1, so the arm ends at once
// with ERROR and COMMAND_ERROR.
task automatic second_pulse_pass(int edge_number, real width_ns, bit arm, string label);
  real         anchor_ns;
  real         pulse_ns;
  real         lead_ns;
  int          check_edge;
  logic [31:0] data;

  srst_long_pulse();

  // The sclk side leaves reset soonest when srst_n rises just before an sclk edge. The pass
  // starts at the rclk edge that puts an sclk edge 0.2 to 1.2 ns after the end of the short pulse.
  for (int attempt = 0; attempt < 16; attempt++) begin
    @(posedge rclk);
    anchor_ns = $realtime;
    pulse_ns = anchor_ns + (8 + edge_number) * RCLK_PERIOD_NS + SECOND_PULSE_DELAY_NS;
    @(posedge sclk);
    lead_ns = $realtime - pulse_ns - width_ns;
    lead_ns -= sclk_period_ns * $floor(lead_ns / sclk_period_ns);
    if (lead_ns >= 0.2 && lead_ns <= 1.2) begin
      break;
    end
  end

  fork
    begin
      wait_until(anchor_ns + LONG_PULSE_FALL_NS, label);
      srst_assert();
      wait_until(anchor_ns + LONG_PULSE_RISE_NS, label);
      srst_n = 1'b1;
      wait_until(pulse_ns, label);
      srst_pulse(width_ns);
    end
    access_after_event(arm ? OP_WRITE : OP_READ, arm ? ADDR_CONTROL : ADDR_STATUS, 32'h0000_0002, pulse_ns, 2, data,
                       check_edge, label, arm);
  join

  if (check_edge != 2) begin
    fail($sformatf("%s: check byte at rclk edge %0d after the pulse began, meant for edge 2", label, check_edge));
  end
  if (!arm && !data[SCLK_RESET]) begin
    fail($sformatf("%s: STATUS %08x at the second rclk edge after the pulse began, SCLK_RESET 0", label, data));
  end
  wait_status(SCLK_RESET, 1'b0, label);
  if (arm) begin
    wait_command_done(CAPTURE_ARM, label);
    expect_status(32'h0000_0801, 32'h0000_3F0F, {label, ", COMMAND_ERROR and no capture"});
  end
endtask

// Wedges 1 to 5 at the minimum gap, each inconsistent at CONS_LIMIT 0
task automatic send_counted_stream();
  longint start;
  real    start_ns;
  int     number;
  wedge_t wedge;
  for (int k = 0; k < STREAM_WEDGES; k++) begin
    number = 1 + k % 5;
    wedge = u_wedges.wedges[number];
    u_wedges.begin_wedge(number, start);
    start_ns = $realtime;
    judge_wedge(number, start, wedge.last + 1, 1'b0, 1'b0, $sformatf("stream wedge %0d", k), (wedge.spread == 0) ? 1 : 0);
    if (wedge.spread != 0) begin
      count_ns.push_back(start_ns + (wedge.last + u_board.position_latency + 0.5) * sclk_period_ns);
    end
    u_wedges.end_wedge(wedge.last + 1, 3);
  end
  stream_done = 1'b1;
endtask

// A count never shows in a read whose check byte is taken at the first or second rclk edge after
// the sclk edge that made it, and always shows from the ninth.
function automatic void check_count_window(logic [15:0] value, real check_ns, string label);
  int most = 0;
  int least = 0;
  foreach (count_ns[k]) begin
    most += int'(count_ns[k] < check_ns - 2.0 * RCLK_PERIOD_NS);
    least += int'(count_ns[k] < check_ns - 8.0 * RCLK_PERIOD_NS);
  end
  if (value > 16'(most)) begin
    fail($sformatf("%s: COUNT_INCONSISTENT %0d, but only %0d counts were made over two rclk cycles before the check byte",
                   label, value, most));
  end else if (value < 16'(least)) begin
    fail($sformatf("%s: COUNT_INCONSISTENT %0d, but %0d counts were made over eight rclk cycles before the check byte",
                   label, value, least));
  end
endfunction

// Reads at the first and second rclk edge after a count, for as long as the stream runs
task automatic read_counts_in_window(string label);
  int          next = 0;
  int          reads = 0;
  int          edge_number;
  logic [31:0] data;
  while (!stream_done || next < count_ns.size()) begin
    if (next < count_ns.size() && count_ns[next] - $realtime < 8.0 * RCLK_PERIOD_NS) begin
      next++;
    end else if (next < count_ns.size()) begin
      access_after_event(OP_READ, ADDR_COUNT_INCONSISTENT, 32'h0, count_ns[next], 1 + reads % 2, data, edge_number,
                         $sformatf("%s, read %0d", label, reads));
      check_count_window(data[15:0], u_ring.last_byte_ns + RCLK_PERIOD_NS / 2.0,
                         $sformatf("%s, read %0d at rclk edge %0d after count %0d", label, reads, edge_number, next + 1));
      reads++;
      next++;
    end else begin
      @(negedge sclk);
    end
  end
endtask

// srst_n pulses of 8.1 ns that start 2 ns after an rclk edge, so that no rclk edge samples them,
// each followed by a stream of counted wedges and counter reads. A long pulse first restarts the
// snapshot loop at a known rclk edge, and each trial moves the short pulse one rclk cycle further
// into the loop.
task automatic counter_window_trials();
  logic [31:0] field_config = u_wedges.config_of(ADDR_FIELD_CONFIG);
  string       label;

  disable_servo();
  u_ring.write(ADDR_FIELD_CONFIG, {16'd0, field_config[15:0]}, 1'b0, "CONS_LIMIT 0");
  enable_servo();
  for (int trial = 0; trial < SNAPSHOT_LOOP_CYCLES; trial++) begin
    label = $sformatf("counter read after an 8.1 ns srst_n pulse, trial %0d", trial);
    srst_long_pulse();
    rclk_cycles(trial);
    @(posedge rclk);
    #(2.0);
    srst_pulse(8.1);
    count_ns.delete();
    stream_done = 1'b0;
    rclk_cycles(8);
    servo_on = 1'b1;
    fork
      send_counted_stream();
      read_counts_in_window(label);
    join
    drain();
    check_counters(label);
  end
  disable_servo();
  u_ring.write(ADDR_FIELD_CONFIG, field_config);
endtask

// rrst_n falls near the gclk_cap edge that issues a capture read of reader B, word 2, upper half,
// so that a cleared reader and word would reach the macro pins inside their setup or hold window.
// The ring raises the request at the second rclk edge after the check byte. The read is issued at
// the third sclk edge after the first one that samples the request, and the fourth is tried too.
task automatic rrst_capture_read_trials();
  logic [15:0] address = capture_address(1, 2, 1);
  string       label;

  write_windows();
  enable_servo();
  arm_capture(1'b1);
  for (int number = 1; number < 4; number++) begin
    send_wedge(number);
  end
  drain();
  check_capture_word(2, "capture word 2 before the ring resets");
  foreach (READ_ISSUE_NS[index]) begin
    label = $sformatf("capture read with rrst_n %0.1f ns from sclk edge %0d after the request", READ_ISSUE_NS[index],
                      READ_ISSUE_EDGE[index]);
    fork
      u_ring.send_bytes(make_frame(OP_READ, 3'd0, address, 32'h0));
      begin
        after_check_byte(2, 0.0);
        @(posedge sclk);
        #(READ_ISSUE_EDGE[index] * sclk_period_ns + READ_ISSUE_NS[index]);
        rrst_n = 1'b0;
        servo_on = 1'b0;
      end
    join
    rclk_cycles(3);
    @(negedge rclk);
    rrst_n = 1'b1;
    @(negedge rclk);
    u_ring.expect_silence(12, label);
    u_ring.read_expect(ADDR_CONTROL, 32'h0, 32'h0000_0007, {label, ", CONTROL after rrst_n"});
    write_windows();
    enable_servo();
    u_ring.read_expect(address, capture_b[2][63:32], '1, {label, ", the same read after rrst_n"});
    check_capture_word(2, {label, ", word 2 after rrst_n"});
    expect_status(32'h0000_0000, 32'h0000_3F00, {label, ", no sticky bit"});
  end
  send_wedge(4);
  drain();
  disable_servo();
endtask
