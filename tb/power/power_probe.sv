`timescale 1ns/1ps

module power_probe #(
  parameter int NETS = 64
) (
  input logic [NETS-1:0] nets
);

  localparam int WORDS = (NETS + 63) / 64;
  localparam int BITS = WORDS * 64;
  localparam int MARKS = 4;

  // WINDOWS
  string  out_file = "";
  real    window_ns [MARKS];
  longint mark_ps [MARKS];
  int     next_mark = 0;
  bit     enabled = 1'b0;

  initial begin
    real start_ns;
    real end_ns;
    string text;
    if ($value$plusargs("power_out=%s", out_file)) begin
      enabled = 1'b1;
      if (!$value$plusargs("power_load=%s", text) || $sscanf(text, "%f,%f", start_ns, end_ns) != 2) begin
        $display("ERROR power_probe: +power_load=START,END missing");
        enabled = 1'b0;
      end
      window_ns[0] = start_ns;
      window_ns[1] = end_ns;
      if (!$value$plusargs("power_idle=%s", text) || $sscanf(text, "%f,%f", start_ns, end_ns) != 2) begin
        $display("ERROR power_probe: +power_idle=START,END missing");
        enabled = 1'b0;
      end
      window_ns[2] = start_ns;
      window_ns[3] = end_ns;
      for (int mark = 0; mark < MARKS; mark++) begin
        mark_ps[mark] = longint'(window_ns[mark] * 1000.0);
      end
      // Marks are taken in time order.
      if (mark_ps[0] > mark_ps[1] || mark_ps[1] > mark_ps[2] || mark_ps[2] > mark_ps[3]) begin
        $display("ERROR power_probe: windows must be ordered load then idle");
        enabled = 1'b0;
      end
    end
  end

  // COUNTERS
  int unsigned toggles [NETS];
  longint      high_ps [NETS];
  longint      rose_ps [NETS];
  int unsigned mark_toggles [MARKS][NETS];
  longint      mark_high_ps [MARKS][NETS];

  logic [BITS-1:0] settled = '0;
  logic [BITS-1:0] latest = '0;
  longint step_ps = -1;

  function automatic void take_mark(int mark);
    longint at_ps = mark_ps[mark];
    for (int net = 0; net < NETS; net++) begin
      mark_toggles[mark][net] = toggles[net];
      mark_high_ps[mark][net] = high_ps[net] + (settled[net] ? at_ps - rose_ps[net] : 64'd0);
    end
  endfunction

  // The value seen last in a time step is the settled one, so zero-delay glitches between delta
  // cycles are not counted.
  function automatic void commit(longint at_ps);
    logic [BITS-1:0] changed;
    logic [63:0] word;
    int net;
    while (next_mark < MARKS && mark_ps[next_mark] <= at_ps) begin
      take_mark(next_mark);
      next_mark++;
    end
    changed = latest ^ settled;
    if (changed != '0) begin
      for (int index = 0; index < WORDS; index++) begin
        word = changed[index * 64 +: 64];
        if (word != 64'd0) begin
          for (int bit_index = 0; bit_index < 64; bit_index++) begin
            if (word[bit_index]) begin
              net = index * 64 + bit_index;
              toggles[net]++;
              if (latest[net]) begin
                rose_ps[net] = at_ps;
              end else begin
                high_ps[net] += at_ps - rose_ps[net];
              end
            end
          end
        end
      end
    end
    settled = latest;
  endfunction

  always @(nets) begin
    longint at_ps;
    if (enabled) begin
      at_ps = longint'($realtime * 1000.0);
      if (at_ps != step_ps) begin
        if (step_ps >= 0) begin
          commit(step_ps);
        end
        step_ps = at_ps;
      end
      latest = BITS'(nets);
    end
  end

  // REPORT
  final begin
    int file;
    longint end_ps;
    end_ps = longint'($realtime * 1000.0);
    if (enabled) begin
      if (step_ps >= 0) begin
        commit(step_ps);
      end
      while (next_mark < MARKS && mark_ps[next_mark] <= end_ps) begin
        take_mark(next_mark);
        next_mark++;
      end
      file = $fopen(out_file, "w");
      if (next_mark < MARKS) begin
        $fwrite(file, "incomplete %0d marks of %0d reached by %0d ps\n", next_mark, MARKS, end_ps);
      end else begin
        $fwrite(file, "window load %0d %0d\n", mark_ps[0], mark_ps[1]);
        $fwrite(file, "window idle %0d %0d\n", mark_ps[2], mark_ps[3]);
        for (int net = 0; net < NETS; net++) begin
          $fwrite(file, "%0d %0d %0d %0d %0d\n", net,
                  mark_toggles[1][net] - mark_toggles[0][net], mark_high_ps[1][net] - mark_high_ps[0][net],
                  mark_toggles[3][net] - mark_toggles[2][net], mark_high_ps[3][net] - mark_high_ps[2][net]);
        end
        $fwrite(file, "end %0d\n", NETS);
      end
      $fclose(file);
    end
  end

endmodule
