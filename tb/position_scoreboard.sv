module position_scoreboard
  import creek_tb_pkg::*;
(
  input logic        sclk,
  input logic        srst_n,
  input logic [31:0] sv_pos,
  input logic        sv_pos_valid,
  input logic        sv_pos_consistent
);

  typedef struct {
    logic [31:0] position;
    logic        consistent;
    longint      last_cycle;  // cycle E of the wedge
    bit          optional;    // a position may or may not come
    string       label;
  } expectation_t;

  expectation_t pending[$];

  int     errors = 0;
  longint cycle = 0;
  int     valid_count = 0;         // pulses since the last clear
  int     inconsistent_count = 0;  // pulses with sv_pos_consistent low since the last clear
  int     matched = 0;             // pulses that met an expectation, over the run
  int     largest_latency = 0;
  real    last_valid_ns = 0.0;

  // sv_pos_valid comes in cycle E + 16 + ceil(N/2), N = CORDIC_ITERATIONS.
  int iterations = 10;
  int position_latency;

  initial begin
    void'($value$plusargs("cordic_iterations=%d", iterations));
    position_latency = 16 + (iterations + 1) / 2;
  end

  logic [31:0] held_position = '0;
  logic        held_consistent = 1'b0;
  bit          armed = 1'b0;
  bit          valid_before = 1'b0;

  always @(posedge sclk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0.1f ns position: %s", $realtime, text);
  endfunction

  function automatic void expect_position(logic [31:0] position, logic consistent, longint last_cycle, string label,
                                          bit optional = 1'b0);
    expectation_t entry;
    entry.position   = position;
    entry.consistent = consistent;
    entry.last_cycle = last_cycle;
    entry.optional   = optional;
    entry.label      = label;
    pending.push_back(entry);
  endfunction

  function automatic void flush();
    pending.delete();
  endfunction

  function automatic void clear_counts();
    valid_count = 0;
    inconsistent_count = 0;
  endfunction

  function automatic int outstanding();
    return pending.size();
  endfunction

  task automatic match_pulse();
    expectation_t entry;
    longint latency;
    if (pending.size() == 0) begin
      fail($sformatf("sv_pos_valid in cycle %0d with no wedge expecting it (sv_pos %08x)", cycle, sv_pos));
      return;
    end
    entry = pending.pop_front();
    latency = cycle - entry.last_cycle;
    if (latency != position_latency) begin
      fail($sformatf("%s: sv_pos_valid %0d cycles after E, expected %0d", entry.label, latency, position_latency));
    end
    if (sv_pos != entry.position || sv_pos_consistent != entry.consistent) begin
      fail($sformatf("%s: sv_pos %08x consistent %0d, expected %08x consistent %0d", entry.label, sv_pos,
                     sv_pos_consistent, entry.position, entry.consistent));
    end
    if (latency > largest_latency) begin
      largest_latency = int'(latency);
    end
    matched++;
  endtask

  // OUTPUT CHECKS
  // Sampled in the middle of the cycle, where the registered outputs are stable.
  // srst_n can fall at this very edge, so the outputs are judged from the next sample on.
  bit in_reset = 1'b0;

  always @(negedge sclk) begin
    if (!srst_n) begin
      armed = 1'b1;
      valid_before = 1'b0;
      held_position = '0;
      held_consistent = 1'b0;
      if (in_reset && (sv_pos_valid || sv_pos != 32'h0 || sv_pos_consistent)) begin
        fail($sformatf("outputs %08x valid %0d consistent %0d while srst_n is asserted", sv_pos, sv_pos_valid,
                       sv_pos_consistent));
      end
      in_reset = 1'b1;
    end else if (armed) begin
      in_reset = 1'b0;
      if (sv_pos_valid) begin
        if (valid_before) begin
          fail("valid_one_cycle: sv_pos_valid high for more than one cycle");
        end
        valid_count++;
        if (!sv_pos_consistent) begin
          inconsistent_count++;
        end
        last_valid_ns = $realtime;
        match_pulse();
        held_position = sv_pos;
        held_consistent = sv_pos_consistent;
      end else if (sv_pos != held_position || sv_pos_consistent != held_consistent) begin
        fail($sformatf("sv_pos or sv_pos_consistent changed without sv_pos_valid: %08x/%0d after %08x/%0d", sv_pos,
                       sv_pos_consistent, held_position, held_consistent));
        held_position = sv_pos;
        held_consistent = sv_pos_consistent;
      end
      valid_before = sv_pos_valid;
      while (pending.size() != 0 && cycle >= pending[0].last_cycle + LATENCY_LIMIT) begin
        if (!pending[0].optional) begin
          fail($sformatf("%s: no sv_pos_valid by E + %0d", pending[0].label, LATENCY_LIMIT));
        end
        void'(pending.pop_front());
      end
    end
  end

endmodule
