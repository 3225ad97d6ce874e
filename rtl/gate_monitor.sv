// Simulation checks of the four regional clock gates, their wake-up and their gate-off intervals.
module gate_monitor (
  input logic sclk,
  input logic rst_n,
  input logic scan_en,
  input logic rc_servo_gate,
  input logic en_fe_a,
  input logic en_fe_b,
  input logic en_be,
  input logic en_cap,
  input logic gclk_fe_a,
  input logic gclk_fe_b,
  input logic gclk_be,
  input logic gclk_cap,
  input logic cap_req_sync,
  input logic cap_ack,
  input logic rise_accepted
);

`ifndef SYNTHESIS

  localparam int REGIONS = 4;
  localparam int CAP = 3;
  localparam int WAKE_CYCLES = 4;
  localparam int SHORT_ON_CYCLES = 24;  // a completed wedge keeps every region on longer, since E is at least 24
  localparam int BINS = 5;
  localparam real SETTLE_NS = 0.001;

  logic [REGIONS-1:0] enable;
  logic [REGIONS-1:0] gclk;
  logic [REGIONS-1:0] latch_q;

  assign enable = {en_cap, en_be, en_fe_b, en_fe_a};
  assign gclk   = {gclk_cap, gclk_be, gclk_fe_b, gclk_fe_a};

  function automatic string region_name(int region);
    case (region)
      0:       return "FE-A";
      1:       return "FE-B";
      2:       return "BE";
      default: return "CAP";
    endcase
  endfunction

  // GATE LATCH MODEL
  always_latch begin
    if (!sclk) begin
      latch_q <= enable | {REGIONS{scan_en}};
    end
  end

  always @(latch_q) begin
    assert (!sclk) else $error("gate latch output changed while sclk is high: %b", latch_q);
  end

  // GATED PULSES
  // Every gated edge is counted with its time. Just after each sclk edge the edges since the
  // previous check must match the latch, which rules out extra, missing and cut pulses.
  int  rises [REGIONS];
  int  falls [REGIONS];
  int  rises_checked [REGIONS];
  int  falls_checked [REGIONS];
  real rise_time_ns [REGIONS];
  real fall_time_ns [REGIONS];
  real sclk_rise_ns;
  real sclk_high_ns;
  logic [REGIONS-1:0] latch_at_rise;

  initial begin
    for (int region = 0; region < REGIONS; region++) begin
      rises[region] = 0;
      falls[region] = 0;
      rises_checked[region] = 0;
      falls_checked[region] = 0;
      rise_time_ns[region] = 0.0;
      fall_time_ns[region] = 0.0;
    end
    sclk_rise_ns = 0.0;
    sclk_high_ns = 0.0;
    latch_at_rise = '0;
  end

  for (genvar region = 0; region < REGIONS; region++) begin : g_edges
    always @(posedge gclk[region]) begin
      rises[region]++;
      rise_time_ns[region] = $realtime;
    end
    always @(negedge gclk[region]) begin
      falls[region]++;
      fall_time_ns[region] = $realtime;
    end
  end

  always @(posedge sclk) begin
    sclk_rise_ns = $realtime;
    latch_at_rise = latch_q;
    #(SETTLE_NS);
    for (int region = 0; region < REGIONS; region++) begin
      assert (gclk[region] == latch_at_rise[region] && falls[region] == falls_checked[region]
              && rises[region] - rises_checked[region] == int'(latch_at_rise[region]))
        else $error("%s gated clock %b after the sclk rise, latch %b, %0d rises and %0d falls in the low phase",
                    region_name(region), gclk[region], latch_at_rise[region], rises[region] - rises_checked[region],
                    falls[region] - falls_checked[region]);
      if (latch_at_rise[region]) begin
        assert (rise_time_ns[region] == sclk_rise_ns)
          else $error("%s gated clock rose at %0.3f ns, sclk at %0.3f ns", region_name(region), rise_time_ns[region],
                      sclk_rise_ns);
      end
      rises_checked[region] = rises[region];
      falls_checked[region] = falls[region];
    end
  end

  always @(negedge sclk) begin
    sclk_high_ns = $realtime - sclk_rise_ns;
    #(SETTLE_NS);
    for (int region = 0; region < REGIONS; region++) begin
      assert (gclk[region] == 1'b0 && rises[region] == rises_checked[region]
              && falls[region] - falls_checked[region] == int'(latch_at_rise[region]))
        else $error("%s gated clock %b after the sclk fall, latch %b, %0d rises and %0d falls in the high phase",
                    region_name(region), gclk[region], latch_at_rise[region], rises[region] - rises_checked[region],
                    falls[region] - falls_checked[region]);
      if (latch_at_rise[region]) begin
        assert (fall_time_ns[region] - rise_time_ns[region] > sclk_high_ns - SETTLE_NS
                && fall_time_ns[region] - rise_time_ns[region] < sclk_high_ns + SETTLE_NS)
          else $error("%s gated pulse %0.4f ns wide, sclk high for %0.4f ns", region_name(region),
                      fall_time_ns[region] - rise_time_ns[region], sclk_high_ns);
      end
      rises_checked[region] = rises[region];
      falls_checked[region] = falls[region];
    end
  end

  // WAKE-UP AFTER A SERVO GATE RISE
  // Edge 1 registers the rise. A region that is clocked at edge k had its latch open before it.
  // A pending capture read wakes the capture region on its own, so that wake is left out, and
  // an accepted rise must clock all four regions.
  logic               gate_before;
  logic               read_before;
  logic [REGIONS-1:0] clocked_before;
  logic [REGIONS-1:0] window_clocked;
  logic [REGIONS-1:0] window_woke;
  logic [REGIONS-1:0] woke;
  logic               window_accepted;
  int                 window_edge;
  real                rise_seen_ns;

  assign woke = latch_q & ~clocked_before & ~(read_before ? (REGIONS'(1) << CAP) : '0);

  always @(posedge sclk or negedge rst_n) begin
    if (!rst_n) begin
      gate_before     <= 1'b0;
      read_before     <= 1'b0;
      clocked_before  <= '0;
      window_clocked  <= '0;
      window_woke     <= '0;
      window_accepted <= 1'b0;
      window_edge     <= 0;
    end else begin
      clocked_before <= latch_q;
      gate_before    <= rc_servo_gate;
      read_before    <= cap_req_sync != cap_ack;
      if (window_edge == 0 && rc_servo_gate && !gate_before) begin
        window_edge     <= 1;
        window_clocked  <= latch_q;
        window_woke     <= woke;
        window_accepted <= 1'b0;
        rise_seen_ns    <= $realtime;
      end else if (window_edge != 0) begin
        if (window_edge + 1 == WAKE_CYCLES) begin
          assert (((window_woke | woke) == '0 && !window_accepted) || (window_clocked | latch_q) == '1)
            else $error("servo gate rise registered at %0.3f ns woke regions %b (CAP, BE, FE-B, FE-A), accepted %b, but only %b were clocked within %0d cycles",
                        rise_seen_ns, window_woke | woke, window_accepted,
                        window_clocked | latch_q, WAKE_CYCLES);
          window_edge <= 0;
        end else begin
          window_edge <= window_edge + 1;
        end
        window_clocked  <= window_clocked | latch_q;
        window_woke     <= window_woke | woke;
        window_accepted <= window_accepted || (window_edge >= 2 && rise_accepted);
      end
    end
  end

  // CAPTURE READ WAKE-UP
  // The synchronized request raises en_cap at the next edge and clocks the region at the one after.
  int read_waiting;
  int ack_waiting;

  always @(posedge sclk or negedge rst_n) begin
    if (!rst_n) begin
      read_waiting <= 0;
      ack_waiting  <= 0;
    end else begin
      read_waiting <= (cap_req_sync && !cap_ack) ? read_waiting + 1 : 0;
      ack_waiting  <= (!cap_req_sync && cap_ack) ? ack_waiting + 1 : 0;
      assert (!(read_waiting >= 1 && cap_req_sync && !cap_ack) || latch_q[CAP])
        else $error("capture read pending for %0d cycles with the capture region asleep", read_waiting + 1);
      assert (!(ack_waiting >= 1 && !cap_req_sync && cap_ack) || latch_q[CAP])
        else $error("capture read ack waiting to fall for %0d cycles with the capture region asleep", ack_waiting + 1);
    end
  end

  // ENABLES IN RESET
  always @(posedge sclk) begin
    assert (rst_n || enable == '0) else $error("clock enables %b while the sclk side is in reset", enable);
  end

  // GATE-OFF INTERVALS
  // Bins per region: off for 1, 2, 3 to 10 and over 10 cycles, and a sleep within
  // SHORT_ON_CYCLES of a wake. Intervals that start at reset are not counted.
  int hits [REGIONS][BINS];
  int off_run [REGIONS];
  int on_run [REGIONS];
  bit slept [REGIONS];
  bit after_wake [REGIONS];
  bit check_bins;

  initial begin
    check_bins = $test$plusargs("gate_bins");
    for (int region = 0; region < REGIONS; region++) begin
      for (int kind = 0; kind < BINS; kind++) begin
        hits[region][kind] = 0;
      end
    end
  end

  function automatic int off_bin(int cycles);
    if (cycles == 1) begin
      return 0;
    end else if (cycles == 2) begin
      return 1;
    end else if (cycles <= 10) begin
      return 2;
    end
    return 3;
  endfunction

  always @(posedge sclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int region = 0; region < REGIONS; region++) begin
        off_run[region]    = 0;
        on_run[region]     = 0;
        slept[region]      = 1'b0;
        after_wake[region] = 1'b0;
      end
    end else begin
      for (int region = 0; region < REGIONS; region++) begin
        if (latch_q[region]) begin
          if (off_run[region] != 0) begin
            if (slept[region]) begin
              hits[region][off_bin(off_run[region])]++;
            end
            after_wake[region] = 1'b1;
            on_run[region] = 0;
          end
          off_run[region] = 0;
          on_run[region]++;
        end else begin
          if (on_run[region] != 0) begin
            if (after_wake[region] && on_run[region] <= SHORT_ON_CYCLES) begin
              hits[region][4]++;
            end
            slept[region] = 1'b1;
            on_run[region] = 0;
          end
          off_run[region]++;
        end
      end
    end
  end

  // Share of sclk edges that reached each region, printed as a figure of the run
  longint sclk_edges = 0;
  longint clocked_edges [REGIONS];

  initial begin
    for (int region = 0; region < REGIONS; region++) begin
      clocked_edges[region] = 0;
    end
  end

  always @(posedge sclk) begin
    if (rst_n) begin
      sclk_edges++;
      for (int region = 0; region < REGIONS; region++) begin
        clocked_edges[region] += longint'(latch_q[region]);
      end
    end
  end

  function automatic string figure_name(int region);
    case (region)
      0:       return "fe_a";
      1:       return "fe_b";
      2:       return "be";
      default: return "cap";
    endcase
  endfunction

  final begin
    if (sclk_edges != 0) begin
      for (int region = 0; region < REGIONS; region++) begin
        $display("FIGURE clock_share_%s_pct %0.2f", figure_name(region), 100.0 * real'(clocked_edges[region]) / real'(sclk_edges));
      end
    end
    if (check_bins) begin
      for (int region = 0; region < REGIONS; region++) begin
        assert (hits[region][0] != 0 && hits[region][1] != 0 && hits[region][2] != 0 && hits[region][3] != 0
                && hits[region][4] != 0)
          else $error("%s gate-off bins not all hit: off 1: %0d, off 2: %0d, off 3-10: %0d, off >10: %0d, sleep after wake: %0d",
                      region_name(region), hits[region][0], hits[region][1], hits[region][2], hits[region][3],
                      hits[region][4]);
      end
    end
  end

`endif

endmodule
