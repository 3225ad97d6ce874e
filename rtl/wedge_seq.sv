// Wedge sequencer for servo gate timing, field strobes, clock enables, commands and counters.
module wedge_seq #(
  parameter int ITERATIONS = 12
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        gate_q,
  input  logic [3:0]  head_q,
  input  logic [4:0]  zone_q,

  input  logic        servo_enable,
  input  logic [7:0]  ring_tid_start,
  input  logic [4:0]  ring_tid_len,
  input  logic [5:0]  ring_tid_level,
  input  logic [8:0]  ring_f1_start,
  input  logic [8:0]  ring_f2_start,
  input  logic [6:0]  ring_field_len,
  input  logic [2:0]  ring_chevron_k,
  input  logic [15:0] ring_cons_limit,
  input  logic        clear_req,
  output logic        clear_ack,
  input  logic        arm_req,
  output logic        arm_ack,
  input  logic        cap_req,
  output logic        cap_req_sync,
  input  logic        cap_ack,
  output logic        servo_idle,
  output logic        capture_busy,
  output logic        capture_done,
  input  logic        snap_req,
  output logic        snap_ack,
  output logic [63:0] snap_counts,
  output logic        sclk_up,
  input  logic        reset_ack,

  output logic        en_fe_a,
  output logic        en_fe_b,
  output logic        en_be,
  output logic        en_cap,

  output logic        lookup,
  output logic [8:0]  lookup_addr,
  input  logic        entry_valid,
  input  logic [31:0] align_entry,
  output logic [7:0]  delay_words,
  output logic [1:0]  b_shift,
  output logic [3:0]  frac,
  output logic [5:0]  tid_level,
  output logic [2:0]  chevron_k,
  output logic [15:0] cons_limit,

  output logic        nco_start,
  output logic        tid_first,
  output logic        tid_active,
  output logic        tid_last,
  output logic        field_first,
  output logic        field_active,
  output logic        field_last,
  output logic        field_two,
  output logic        wedge_close,

  input  logic        corr_valid,
  input  logic        corr_field,
  output logic        capture_write,
  output logic [7:0]  capture_addr,

  input  logic        pos_valid,
  input  logic        pos_consistent
);

  // Cycles that a region stays busy after a wedge stops running (edge E+2,
  // or f+2 after an abort). Every wedge drains a region alike and wedges end
  // in order, so one count of the cycles since the last end stands in for a
  // count of wedges in flight per region. Capture is done with the front ends,
  // because its macro write is on the edge after the field-2 results.
  localparam int OPEN_CYCLES = 3;
  localparam int FE_CYCLES = 5;
  localparam int BE_CYCLES = 15 + (ITERATIONS + 1) / 2;
  localparam int DRAIN_BITS = $clog2(BE_CYCLES + 1);
  localparam logic [2:0] CONFIRMED = 3'd5;

  // SYNCHRONIZERS
  logic enable_sync;
  logic clear_req_sync;
  logic arm_req_sync;
  logic cap_req_seen;
  logic snap_req_sync;
  logic reset_ack_sync;

  sync_bit u_enable_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (servo_enable),
    .q     (enable_sync)
  );

  sync_bit u_clear_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (clear_req),
    .q     (clear_req_sync)
  );

  sync_bit u_arm_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (arm_req),
    .q     (arm_req_sync)
  );

  sync_bit u_cap_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cap_req),
    .q     (cap_req_seen)
  );

  sync_bit u_snap_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snap_req),
    .q     (snap_req_sync)
  );

  sync_bit u_reset_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reset_ack),
    .q     (reset_ack_sync)
  );

  // SCLK RESET HANDSHAKE
  // Every sclk reset drops sclk_up until the ring node has acknowledged it. The ring node clears
  // its acknowledge with this reset and raises it again only after it has seen sclk_up low, an
  // rclk cycle after its requests are low, so the acknowledge taken here was given for this
  // reset and no request from before the reset is taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sclk_up <= 1'b0;
    end else if (reset_ack_sync) begin
      sclk_up <= 1'b1;
    end
  end

  assign cap_req_sync = cap_req_seen && sclk_up;

  // WEDGE STATE
  logic                  gate_prev_q;
  logic                  running_q;
  logic [DRAIN_BITS-1:0] drain_q;
  logic [9:0]            cycle_q;
  logic [2:0]            confirm_q;
  logic                  rise;
  logic                  open;
  logic                  accepting;
  logic                  accept;
  logic                  ignored;
  logic                  abort;
  logic                  live;
  logic                  close_next;
  logic                  running_next;
  logic [DRAIN_BITS-1:0] drain_next;

  // The registered gate lags the pins by one cycle, so the open window ends
  // here at E+4 (f+4) for E+3 (f+3) at the pins.
  assign rise = gate_q && !gate_prev_q;
  assign open = running_q || (drain_q > DRAIN_BITS'(BE_CYCLES - OPEN_CYCLES));
  assign accepting = enable_sync && (confirm_q == CONFIRMED);
  assign accept = rise && !open && accepting;
  assign ignored = rise && open && accepting;
  assign abort = running_q && !gate_q;
  assign live = running_q && gate_q;
  assign running_next = accept || (live && !close_next);

  always_comb begin
    if (running_q && !running_next) begin
      drain_next = DRAIN_BITS'(BE_CYCLES);
    end else if (drain_q != '0) begin
      drain_next = drain_q - 1'b1;
    end else begin
      drain_next = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_prev_q <= 1'b0;
      running_q <= 1'b0;
      drain_q <= '0;
      cycle_q <= '0;
    end else begin
      gate_prev_q <= gate_q;
      running_q <= running_next;
      drain_q <= drain_next;
      if (accept) begin
        cycle_q <= 10'd2;
      end else if (running_q) begin
        cycle_q <= cycle_q + 1'b1;
      end
    end
  end

  // CONFIGURATION COPY
  // The copy is confirmed only if the enable stays high for four more cycles,
  // so a copy taken while a ring reset was clearing the registers never starts a wedge.
  logic [7:0] tid_start_q;
  logic [4:0] tid_len_q;
  logic [8:0] f1_start_q;
  logic [8:0] f2_start_q;
  logic [5:0] field_len_q;  // FIELD_LEN of 64 is held as 0
  logic       copy_take;

  assign copy_take = enable_sync && (confirm_q == 3'd0) && !running_q && (drain_q == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      confirm_q <= 3'd0;
    end else if (!enable_sync) begin
      confirm_q <= 3'd0;
    end else if (copy_take || ((confirm_q != 3'd0) && (confirm_q != CONFIRMED))) begin
      confirm_q <= confirm_q + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tid_start_q <= '0;
      tid_len_q <= '0;
      tid_level <= '0;
      f1_start_q <= '0;
      f2_start_q <= '0;
      field_len_q <= '0;
      chevron_k <= '0;
      cons_limit <= '0;
    end else if (copy_take) begin
      tid_start_q <= ring_tid_start;
      tid_len_q <= ring_tid_len;
      tid_level <= ring_tid_level;
      f1_start_q <= ring_f1_start;
      f2_start_q <= ring_f2_start;
      field_len_q <= ring_field_len[5:0];
      chevron_k <= ring_chevron_k;
      cons_limit <= ring_cons_limit;
    end
  end

  // LOOKUP AND ALIGNMENT
  logic [9:0] separation;
  logic [9:0] separation_up;

  assign separation = (align_entry[9:0] > 10'd1000) ? 10'd1000 : align_entry[9:0];
  assign separation_up = separation + 10'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup <= 1'b0;
      lookup_addr <= '0;
      delay_words <= '0;
      b_shift <= '0;
      frac <= '0;
    end else begin
      lookup <= accept;
      if (accept) begin
        lookup_addr <= {head_q, zone_q};
      end
      if (entry_valid) begin
        delay_words <= separation_up[9:2];
        b_shift <= 2'd0 - separation[1:0];
        frac <= align_entry[13:10];
      end
    end
  end

  // STAGE-D STROBES
  // Each strobe is computed one cycle ahead from the registered gate, which
  // lags the pins by one cycle, so a fall at the pins in cycle f removes the
  // strobe for aligned cycle f and every later one.
  logic [9:0] ahead;
  logic       tid_hit_q;
  logic       f2_hit_q;
  logic [5:0] left_q;
  logic       field_start;
  logic [5:0] left_next;
  logic       tid_active_next;
  logic       field_active_next;
  logic       field_two_next;
  logic       tid_last_next;
  logic       field_last_next;

  assign ahead = cycle_q - {2'b00, delay_words};
  assign field_start = nco_start || f2_hit_q;

  always_comb begin
    if (tid_hit_q) begin
      left_next = {1'b0, tid_len_q} - 1'b1;
    end else if (field_start) begin
      left_next = field_len_q - 1'b1;
    end else begin
      left_next = left_q - 1'b1;
    end
  end

  assign tid_active_next = live && (tid_hit_q || (tid_active && !tid_last));
  assign field_active_next = live && (field_start || (field_active && !field_last));
  assign field_two_next = live && (f2_hit_q || (field_two && !field_last));
  assign tid_last_next = tid_active_next && (left_next == '0);
  assign field_last_next = field_active_next && (left_next == '0);
  assign close_next = field_two_next && field_last_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tid_hit_q <= 1'b0;
      f2_hit_q <= 1'b0;
      left_q <= '0;
      nco_start <= 1'b0;
      tid_first <= 1'b0;
      tid_active <= 1'b0;
      tid_last <= 1'b0;
      field_first <= 1'b0;
      field_active <= 1'b0;
      field_last <= 1'b0;
      field_two <= 1'b0;
      wedge_close <= 1'b0;
    end else begin
      tid_hit_q <= live && (ahead == {2'b00, tid_start_q});
      f2_hit_q <= live && (ahead == {1'b0, f2_start_q});
      left_q <= left_next;
      nco_start <= live && (ahead == {1'b0, f1_start_q});
      tid_first <= live && tid_hit_q;
      tid_active <= tid_active_next;
      tid_last <= tid_last_next;
      field_first <= live && field_start;
      field_active <= field_active_next;
      field_last <= field_last_next;
      field_two <= field_two_next;
      wedge_close <= close_next;
    end
  end

  // CLOCK ENABLES
  // One register per gate, kept apart so that each can sit beside its own gate.
  logic fe_busy_next;

  assign fe_busy_next = running_next || (drain_next > DRAIN_BITS'(BE_CYCLES - FE_CYCLES));

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_fe_a <= 1'b0;
    end else begin
      en_fe_a <= fe_busy_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_fe_b <= 1'b0;
    end else begin
      en_fe_b <= fe_busy_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_be <= 1'b0;
    end else begin
      en_be <= running_next || (drain_next != '0);
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_cap <= 1'b0;
    end else begin
      en_cap <= fe_busy_next || (cap_req_sync != cap_ack);
    end
  end

  // SERVO IDLE
  // Set in reset as well, so the ring never sees a false busy just after an sclk reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      servo_idle <= 1'b1;
    end else begin
      servo_idle <= !enable_sync && !running_next && (drain_next == '0);
    end
  end

  // COMMANDS
  // A command waits for the open wedge to end, and acts ahead of a wedge whose
  // rise is seen in the same cycle.
  logic clear_act;
  logic arm_act;

  assign clear_act = clear_req_sync && sclk_up && !clear_ack && !open;
  assign arm_act = arm_req_sync && sclk_up && !arm_ack && !open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_ack <= 1'b0;
      arm_ack <= 1'b0;
    end else begin
      clear_ack <= clear_act || (clear_ack && clear_req_sync);
      arm_ack <= arm_act || (arm_ack && arm_req_sync);
    end
  end

  // CAPTURE CONTROL
  // Results are written when they arrive while capture is busy, so an arm that
  // waited for the end of a wedge also captures that wedge.
  assign capture_write = corr_valid && corr_field && capture_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_busy <= 1'b0;
      capture_done <= 1'b0;
      capture_addr <= '0;
    end else if (arm_act) begin
      capture_busy <= 1'b1;
      capture_done <= 1'b0;
      capture_addr <= '0;
    end else if (capture_write) begin
      capture_addr <= capture_addr + 1'b1;
      if (capture_addr == 8'hFF) begin
        capture_busy <= 1'b0;
        capture_done <= 1'b1;
      end
    end
  end

  // COUNTERS
  // An event in the cycle of a status clear is counted after the clear.
  logic [15:0] count_pos_q;
  logic [15:0] count_abort_q;
  logic [15:0] count_ignored_q;
  logic [15:0] count_inconsistent_q;

  function automatic logic [15:0] count_next(logic [15:0] count, logic clear, logic event_seen);
    logic [15:0] base;
    base = clear ? 16'd0 : count;
    if (event_seen && (base != 16'hFFFF)) begin
      base = base + 1'b1;
    end
    return base;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_pos_q <= '0;
      count_abort_q <= '0;
      count_ignored_q <= '0;
      count_inconsistent_q <= '0;
    end else begin
      count_pos_q <= count_next(count_pos_q, clear_act, pos_valid);
      count_abort_q <= count_next(count_abort_q, clear_act, abort);
      count_ignored_q <= count_next(count_ignored_q, clear_act, ignored);
      count_inconsistent_q <= count_next(count_inconsistent_q, clear_act, pos_valid && !pos_consistent);
    end
  end

  // COUNTER SNAPSHOT
  logic snap_act;

  assign snap_act = snap_req_sync && sclk_up && !snap_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_ack <= 1'b0;
    end else begin
      snap_ack <= snap_act || (snap_ack && snap_req_sync);
    end
  end

  // No reset, so the word that the ring may still copy after an sclk reset
  // stays as it was until the next handshake.
  always_ff @(posedge clk) begin
    if (snap_act) begin
      snap_counts <= {count_inconsistent_q, count_ignored_q, count_abort_q, count_pos_q};
    end
  end

endmodule
