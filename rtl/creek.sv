// Creek-PSD two-reader phase-pattern servo demodulator, flat top level.
module creek #(
  parameter int CORDIC_ITERATIONS = 10
) (
  input  logic        sclk,
  input  logic        srst_n,
  input  logic [23:0] rc_sample_a,
  input  logic [23:0] rc_sample_b,
  input  logic        rc_servo_gate,
  input  logic [3:0]  rc_head,
  input  logic [4:0]  rc_zone,
  output logic [31:0] sv_pos,
  output logic        sv_pos_valid,
  output logic        sv_pos_consistent,
  input  logic        rclk,
  input  logic        rrst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // RESETS
  logic srst_sync_n;
  logic rrst_sync_n;

  reset_sync u_srst_sync (
    .clk       (sclk),
    .rst_in_n  (srst_n),
    .scan_mode (scan_mode),
    .rst_out_n (srst_sync_n)
  );

  reset_sync u_rrst_sync (
    .clk       (rclk),
    .rst_in_n  (rrst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rrst_sync_n)
  );

  // CLOCK GATES
  logic en_fe_a;
  logic en_fe_b;
  logic en_be;
  logic en_cap;
  logic gclk_fe_a;
  logic gclk_fe_b;
  logic gclk_be;
  logic gclk_cap;

  clock_gate u_gate_fe_a (.clk(sclk), .enable(en_fe_a), .scan_en(scan_en), .gclk(gclk_fe_a));
  clock_gate u_gate_fe_b (.clk(sclk), .enable(en_fe_b), .scan_en(scan_en), .gclk(gclk_fe_b));
  clock_gate u_gate_be   (.clk(sclk), .enable(en_be),   .scan_en(scan_en), .gclk(gclk_be));
  clock_gate u_gate_cap  (.clk(sclk), .enable(en_cap),  .scan_en(scan_en), .gclk(gclk_cap));

  // INPUT REGISTERS
  logic        gate_q;
  logic [3:0]  head_q;
  logic [4:0]  zone_q;
  logic [23:0] sample_a_q;
  logic [23:0] b_aligned;
  logic [1:0]  b_shift;

  rc_input u_rc_input (
    .clk           (sclk),
    .clk_fe_a      (gclk_fe_a),
    .clk_fe_b      (gclk_fe_b),
    .rst_n         (srst_sync_n),
    .rc_sample_a   (rc_sample_a),
    .rc_sample_b   (rc_sample_b),
    .rc_servo_gate (rc_servo_gate),
    .rc_head       (rc_head),
    .rc_zone       (rc_zone),
    .b_shift       (b_shift),
    .gate_q        (gate_q),
    .head_q        (head_q),
    .zone_q        (zone_q),
    .sample_a_q    (sample_a_q),
    .b_aligned     (b_aligned)
  );

  // RING NODE TO SCLK
  logic        servo_enable;
  logic [7:0]  ring_tid_start;
  logic [4:0]  ring_tid_len;
  logic [5:0]  ring_tid_level;
  logic [8:0]  ring_f1_start;
  logic [8:0]  ring_f2_start;
  logic [6:0]  ring_field_len;
  logic [2:0]  ring_chevron_k;
  logic [15:0] ring_cons_limit;
  logic        clear_req;
  logic        clear_ack;
  logic        arm_req;
  logic        arm_ack;
  logic        cap_req;
  logic        cap_reader;
  logic [7:0]  cap_word;
  logic        cap_req_sync;
  logic        cap_ack;
  logic [63:0] cap_data;
  logic        servo_idle;
  logic        capture_busy;
  logic        capture_done;
  logic        snap_req;
  logic        snap_ack;
  logic [63:0] snap_counts;
  logic        sclk_up;
  logic        reset_ack;
  logic        tab_req;
  logic        tab_write;
  logic [1:0]  tab_table;
  logic [8:0]  tab_addr;
  logic [31:0] tab_wdata;
  logic        tab_done;
  logic [31:0] tab_rdata;

  // SEQUENCER
  logic        lookup;
  logic [8:0]  lookup_addr;
  logic        entry_valid;
  logic [31:0] slope_entry;
  logic [31:0] offset_entry;
  logic [31:0] nco_entry;
  logic [31:0] align_entry;
  logic [7:0]  delay_words;
  logic [3:0]  frac;
  logic [5:0]  tid_level;
  logic [2:0]  chevron_k;
  logic [15:0] cons_limit;
  logic        nco_start;
  logic        tid_first;
  logic        tid_active;
  logic        tid_last;
  logic        field_first;
  logic        field_active;
  logic        field_last;
  logic        field_two;
  logic        wedge_close;
  logic        capture_write;
  logic [7:0]  capture_addr;

  logic        corr_a_valid;
  logic        corr_a_field;
  logic [15:0] corr_a_i;
  logic [15:0] corr_a_q;
  logic        corr_b_valid;
  logic        corr_b_field;
  logic [15:0] corr_b_i;
  logic [15:0] corr_b_q;

  logic [31:0] pos;
  logic        pos_valid;
  logic        pos_consistent;

  wedge_seq #(
    .ITERATIONS (CORDIC_ITERATIONS)
  ) u_wedge_seq (
    .clk               (sclk),
    .rst_n             (srst_sync_n),
    .gate_q            (gate_q),
    .head_q            (head_q),
    .zone_q            (zone_q),
    .servo_enable      (servo_enable),
    .ring_tid_start    (ring_tid_start),
    .ring_tid_len      (ring_tid_len),
    .ring_tid_level    (ring_tid_level),
    .ring_f1_start     (ring_f1_start),
    .ring_f2_start     (ring_f2_start),
    .ring_field_len    (ring_field_len),
    .ring_chevron_k    (ring_chevron_k),
    .ring_cons_limit   (ring_cons_limit),
    .clear_req         (clear_req),
    .clear_ack         (clear_ack),
    .arm_req           (arm_req),
    .arm_ack           (arm_ack),
    .cap_req           (cap_req),
    .cap_req_sync      (cap_req_sync),
    .cap_ack           (cap_ack),
    .servo_idle        (servo_idle),
    .capture_busy      (capture_busy),
    .capture_done      (capture_done),
    .snap_req          (snap_req),
    .snap_ack          (snap_ack),
    .snap_counts       (snap_counts),
    .sclk_up           (sclk_up),
    .reset_ack         (reset_ack),
    .en_fe_a           (en_fe_a),
    .en_fe_b           (en_fe_b),
    .en_be             (en_be),
    .en_cap            (en_cap),
    .lookup            (lookup),
    .lookup_addr       (lookup_addr),
    .entry_valid       (entry_valid),
    .align_entry       (align_entry),
    .delay_words       (delay_words),
    .b_shift           (b_shift),
    .frac              (frac),
    .tid_level         (tid_level),
    .chevron_k         (chevron_k),
    .cons_limit        (cons_limit),
    .nco_start         (nco_start),
    .tid_first         (tid_first),
    .tid_active        (tid_active),
    .tid_last          (tid_last),
    .field_first       (field_first),
    .field_active      (field_active),
    .field_last        (field_last),
    .field_two         (field_two),
    .wedge_close       (wedge_close),
    .corr_valid        (corr_a_valid),
    .corr_field        (corr_a_field),
    .capture_write     (capture_write),
    .capture_addr      (capture_addr),
    .pos_valid         (pos_valid),
    .pos_consistent    (pos_consistent)
  );

  // FRONT END A
  logic [23:0] a_aligned;
  logic [63:0] phase;

  align_buffer u_align_buffer (
    .clk         (gclk_fe_a),
    .rst_n       (srst_sync_n),
    .sample_a_q  (sample_a_q),
    .delay_words (delay_words),
    .a_aligned   (a_aligned)
  );

  nco u_nco (
    .clk   (gclk_fe_a),
    .rst_n (srst_sync_n),
    .step  (nco_entry[15:0]),
    .start (nco_start),
    .phase (phase)
  );

  correlator u_correlator_a (
    .clk          (gclk_fe_a),
    .rst_n        (srst_sync_n),
    .samples      (a_aligned),
    .phase        (phase),
    .phase_offset (nco_entry[31:16]),
    .field_first  (field_first),
    .field_active (field_active),
    .field_last   (field_last),
    .field_two    (field_two),
    .result_valid (corr_a_valid),
    .result_field (corr_a_field),
    .result_i     (corr_a_i),
    .result_q     (corr_a_q)
  );

  // FRONT END B
  correlator #(.OFFSET_INPUT(1'b0)) u_correlator_b (
    .clk          (gclk_fe_b),
    .rst_n        (srst_sync_n),
    .samples      (b_aligned),
    .phase        (phase),
    .phase_offset (16'h0000),
    .field_first  (field_first),
    .field_active (field_active),
    .field_last   (field_last),
    .field_two    (field_two),
    .result_valid (corr_b_valid),
    .result_field (corr_b_field),
    .result_i     (corr_b_i),
    .result_q     (corr_b_q)
  );

  // BACK END
  logic        angle_valid;
  logic [1:0]  angle_tag;
  logic [15:0] angle;
  logic        track_valid;
  logic [19:0] track;

  table_store u_table_store (
    .clk_b        (gclk_be),
    .rst_b_n      (srst_sync_n),
    .lookup       (lookup),
    .lookup_addr  (lookup_addr),
    .entry_valid  (entry_valid),
    .slope_entry  (slope_entry),
    .offset_entry (offset_entry),
    .nco_entry    (nco_entry),
    .align_entry  (align_entry),
    .clk_a        (rclk),
    .rst_a_n      (rrst_sync_n),
    .a_req        (tab_req),
    .a_write      (tab_write),
    .a_table      (tab_table),
    .a_addr       (tab_addr),
    .a_wdata      (tab_wdata),
    .a_done       (tab_done),
    .a_rdata      (tab_rdata)
  );

  tid_viterbi u_tid_viterbi (
    .clk         (gclk_be),
    .rst_n       (srst_sync_n),
    .a_aligned   (a_aligned),
    .b_aligned   (b_aligned),
    .tid_first   (tid_first),
    .tid_active  (tid_active),
    .tid_last    (tid_last),
    .frac        (frac),
    .level       (tid_level),
    .track_valid (track_valid),
    .track       (track)
  );

  cordic #(
    .ITERATIONS (CORDIC_ITERATIONS)
  ) u_cordic (
    .clk         (gclk_be),
    .rst_n       (srst_sync_n),
    .pair_valid  (corr_a_valid),
    .pair_field  (corr_a_field),
    .a_i         (corr_a_i),
    .a_q         (corr_a_q),
    .b_i         (corr_b_i),
    .b_q         (corr_b_q),
    .angle_valid (angle_valid),
    .angle_tag   (angle_tag),
    .angle       (angle)
  );

  position_calc u_position_calc (
    .clk            (gclk_be),
    .rst_n          (srst_sync_n),
    .angle_valid    (angle_valid),
    .angle_tag      (angle_tag),
    .angle          (angle),
    .track          (track),
    .wedge_close    (wedge_close),
    .slope          (slope_entry[15:0]),
    .offset         (offset_entry),
    .chevron_k      (chevron_k),
    .cons_limit     (cons_limit),
    .pos            (pos),
    .pos_valid      (pos_valid),
    .pos_consistent (pos_consistent)
  );

  assign sv_pos            = pos;
  assign sv_pos_valid      = pos_valid;
  assign sv_pos_consistent = pos_consistent;

  // CAPTURE
  capture_store u_capture_store (
    .clk           (gclk_cap),
    .rst_n         (srst_sync_n),
    .a_valid       (corr_a_valid),
    .a_field       (corr_a_field),
    .a_i           (corr_a_i),
    .a_q           (corr_a_q),
    .b_i           (corr_b_i),
    .b_q           (corr_b_q),
    .write         (capture_write),
    .write_addr    (capture_addr),
    .read_req      (cap_req_sync),
    .read_reader   (cap_reader),
    .read_word     (cap_word),
    .read_ack      (cap_ack),
    .read_data     (cap_data)
  );

  // RING NODE
  ring_node u_ring_node (
    .clk             (rclk),
    .rst_n           (rrst_sync_n),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .servo_enable    (servo_enable),
    .tid_start       (ring_tid_start),
    .tid_len         (ring_tid_len),
    .tid_level       (ring_tid_level),
    .f1_start        (ring_f1_start),
    .f2_start        (ring_f2_start),
    .field_len       (ring_field_len),
    .chevron_k       (ring_chevron_k),
    .cons_limit      (ring_cons_limit),
    .clear_req       (clear_req),
    .clear_ack       (clear_ack),
    .arm_req         (arm_req),
    .arm_ack         (arm_ack),
    .cap_req         (cap_req),
    .cap_reader      (cap_reader),
    .cap_word        (cap_word),
    .cap_ack         (cap_ack),
    .cap_data        (cap_data),
    .servo_idle      (servo_idle),
    .capture_busy    (capture_busy),
    .capture_done    (capture_done),
    .sclk_up         (sclk_up),
    .sclk_rst_n      (srst_sync_n),
    .reset_ack       (reset_ack),
    .snap_req        (snap_req),
    .snap_ack        (snap_ack),
    .snap_counts     (snap_counts),
    .tab_req         (tab_req),
    .tab_write       (tab_write),
    .tab_table       (tab_table),
    .tab_addr        (tab_addr),
    .tab_wdata       (tab_wdata),
    .tab_done        (tab_done),
    .tab_rdata       (tab_rdata)
  );

  // SCAN
  // Chains are stitched after placement, so the outputs stay low here.
  assign scan_out = 9'd0;

  // SIMULATION CHECKS
`ifndef SYNTHESIS
  gate_monitor u_gate_monitor (
    .sclk          (sclk),
    .rst_n         (srst_sync_n),
    .scan_en       (scan_en),
    .rc_servo_gate (rc_servo_gate),
    .en_fe_a       (en_fe_a),
    .en_fe_b       (en_fe_b),
    .en_be         (en_be),
    .en_cap        (en_cap),
    .gclk_fe_a     (gclk_fe_a),
    .gclk_fe_b     (gclk_fe_b),
    .gclk_be       (gclk_be),
    .gclk_cap      (gclk_cap),
    .cap_req_sync  (cap_req_sync),
    .cap_ack       (cap_ack),
    .rise_accepted (lookup)
  );

  always @(posedge sclk) begin
    if (!srst_sync_n) begin
      assert (!sv_pos_valid) else $error("sv_pos_valid high while sclk logic is in reset");
    end
  end

  // The capture macros take reader and word without a register, so both must hold while
  // the synchronized request is high, whatever either reset does.
  always @(cap_reader or cap_word) begin
    assert (!(srst_sync_n && cap_req_sync))
      else $error("capture read address changed while the synchronized read request is high");
  end
`endif

endmodule
