// Joint two-reader Viterbi detector for the Gray-coded track ID.
module tid_viterbi (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] a_aligned,
  input  logic [23:0] b_aligned,
  input  logic        tid_first,
  input  logic        tid_active,
  input  logic        tid_last,
  input  logic [3:0]  frac,
  input  logic [5:0]  level,
  output logic        track_valid,
  output logic [19:0] track
);

  // WEIGHTS
  // WS = round(64 sin) and WQ = round(32 sin + 45 degrees) at (sample + fraction / 16) quarter
  // turns. Every row has WS[i+2] = -WS[i] and WQ[i+2] = -WQ[i], so samples 2 and 3 are
  // subtracted from samples 0 and 1 ahead of the products and only weights 0 and 1 are
  // stored. Reader B is the phase reference and uses row 0.
  function automatic logic signed [7:0] weight(input logic [3:0] fraction, input int index,
                                               input logic quadrature);
    logic signed [7:0] ws [2];
    logic signed [7:0] wq [2];
    case (fraction)
      4'd0:     begin ws = '{  8'sd0,  8'sd64}; wq = '{ 8'sd23,  8'sd23}; end
      4'd1:     begin ws = '{  8'sd6,  8'sd64}; wq = '{ 8'sd25,  8'sd20}; end
      4'd2:     begin ws = '{ 8'sd12,  8'sd63}; wq = '{ 8'sd27,  8'sd18}; end
      4'd3:     begin ws = '{ 8'sd19,  8'sd61}; wq = '{ 8'sd28,  8'sd15}; end
      4'd4:     begin ws = '{ 8'sd24,  8'sd59}; wq = '{ 8'sd30,  8'sd12}; end
      4'd5:     begin ws = '{ 8'sd30,  8'sd56}; wq = '{ 8'sd31,   8'sd9}; end
      4'd6:     begin ws = '{ 8'sd36,  8'sd53}; wq = '{ 8'sd31,   8'sd6}; end
      4'd7:     begin ws = '{ 8'sd41,  8'sd49}; wq = '{ 8'sd32,   8'sd3}; end
      4'd8:     begin ws = '{ 8'sd45,  8'sd45}; wq = '{ 8'sd32,   8'sd0}; end
      4'd9:     begin ws = '{ 8'sd49,  8'sd41}; wq = '{ 8'sd32,  -8'sd3}; end
      4'd10:    begin ws = '{ 8'sd53,  8'sd36}; wq = '{ 8'sd31,  -8'sd6}; end
      4'd11:    begin ws = '{ 8'sd56,  8'sd30}; wq = '{ 8'sd31,  -8'sd9}; end
      4'd12:    begin ws = '{ 8'sd59,  8'sd24}; wq = '{ 8'sd30, -8'sd12}; end
      4'd13:    begin ws = '{ 8'sd61,  8'sd19}; wq = '{ 8'sd28, -8'sd15}; end
      4'd14:    begin ws = '{ 8'sd63,  8'sd12}; wq = '{ 8'sd27, -8'sd18}; end
      default:  begin ws = '{ 8'sd64,   8'sd6}; wq = '{ 8'sd25, -8'sd20}; end
    endcase
    return quadrature ? wq[index] : ws[index];
  endfunction

  // WINDOW PIPELINE
  logic first_1;
  logic first_2;
  logic active_1;
  logic active_2;
  logic active_3;
  logic last_1;
  logic last_2;
  logic last_3;
  logic decide;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_1     <= 1'b0;
      first_2     <= 1'b0;
      active_1    <= 1'b0;
      active_2    <= 1'b0;
      active_3    <= 1'b0;
      last_1      <= 1'b0;
      last_2      <= 1'b0;
      last_3      <= 1'b0;
      decide      <= 1'b0;
      track_valid <= 1'b0;
    end else begin
      first_1     <= tid_first;
      first_2     <= first_1;
      active_1    <= tid_active;
      active_2    <= active_1;
      active_3    <= active_2;
      last_1      <= tid_last;
      last_2      <= last_1;
      last_3      <= last_2;
      decide      <= last_3;
      track_valid <= decide;
    end
  end

  // SAMPLE DIFFERENCES
  // Differences are forced to zero outside the window, so the metric pipeline stays still
  // for the rest of the wedge.
  logic signed [6:0] difference_a [2];
  logic signed [6:0] difference_b [2];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      difference_a[i] = '0;
      difference_b[i] = '0;
      if (tid_active) begin
        difference_a[i] = $signed(a_aligned[6*i +: 6]) - $signed(a_aligned[6*i+12 +: 6]);
        difference_b[i] = $signed(b_aligned[6*i +: 6]) - $signed(b_aligned[6*i+12 +: 6]);
      end
    end
  end

  // PRODUCTS
  logic signed [12:0] product_s_a [2];
  logic signed [11:0] product_q_a [2];
  logic signed [12:0] product_s_b;      // row 0 has WS[0] = 0
  logic signed [11:0] product_q_b [2];
  logic        [12:0] metric_k;      // K = 92 L

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      product_s_a[i] <= difference_a[i] * weight(frac, i, 1'b0);
      product_q_a[i] <= difference_a[i] * weight(frac, i, 1'b1);
      product_q_b[i] <= difference_b[i] * weight(4'd0, i, 1'b1);
    end
    product_s_b <= difference_b[1] * weight(4'd0, 1, 1'b0);
    metric_k <= level * 7'd92;
  end

  // P AND Q
  // Q - K and Q + K are formed here, so each branch metric below is a two-operand sum.
  logic signed [14:0] sum_p;
  logic signed [14:0] sum_q_less_k;
  logic signed [14:0] sum_q_plus_k;
  logic signed [13:0] sum_q;

  assign sum_q = product_q_a[0] + product_q_a[1] + product_q_b[0] + product_q_b[1];

  always_ff @(posedge clk) begin
    sum_p        <= product_s_a[0] + product_s_a[1] + product_s_b;
    sum_q_less_k <= sum_q - $signed({1'b0, metric_k});
    sum_q_plus_k <= sum_q + $signed({1'b0, metric_k});
  end

  // BRANCH METRICS
  logic signed [15:0] branch_one_one;     // BM(1,1) = P + Q - K
  logic signed [15:0] branch_zero_one;    // BM(0,1) = P - Q + K
  logic signed [15:0] branch_one_zero;    // BM(1,0) = -P + Q + K
  logic signed [15:0] branch_zero_zero;   // BM(0,0) = -P - Q - K

  always_ff @(posedge clk) begin
    branch_one_one   <= sum_p + sum_q_less_k;
    branch_zero_one  <= sum_p - sum_q_less_k;
    branch_one_zero  <= sum_q_plus_k - sum_p;
    branch_zero_zero <= -sum_p - sum_q_plus_k;
  end

  // ADD COMPARE SELECT
  logic [17:0] metric_one;                // PM[1]
  logic [17:0] metric_zero;               // PM[0]
  logic [19:0] survivor_one;
  logic [19:0] survivor_zero;
  logic [17:0] candidate_one_one;
  logic [17:0] candidate_zero_one;
  logic [17:0] candidate_one_zero;
  logic [17:0] candidate_zero_zero;
  logic [17:0] compare_one;
  logic [17:0] compare_zero;
  logic        decision_one;
  logic        decision_zero;
  logic [19:0] path_one;
  logic [19:0] path_zero;

  prefix_adder #(.WIDTH(18)) u_candidate_one_one (
    .a(metric_one), .b({{2{branch_one_one[15]}}, branch_one_one}), .subtract(1'b0),
    .sum(candidate_one_one)
  );
  prefix_adder #(.WIDTH(18)) u_candidate_zero_one (
    .a(metric_zero), .b({{2{branch_zero_one[15]}}, branch_zero_one}), .subtract(1'b0),
    .sum(candidate_zero_one)
  );
  prefix_adder #(.WIDTH(18)) u_candidate_one_zero (
    .a(metric_one), .b({{2{branch_one_zero[15]}}, branch_one_zero}), .subtract(1'b0),
    .sum(candidate_one_zero)
  );
  prefix_adder #(.WIDTH(18)) u_candidate_zero_zero (
    .a(metric_zero), .b({{2{branch_zero_zero[15]}}, branch_zero_zero}), .subtract(1'b0),
    .sum(candidate_zero_zero)
  );

  prefix_adder #(.WIDTH(18)) u_compare_one (
    .a(candidate_one_one), .b(candidate_zero_one), .subtract(1'b1), .sum(compare_one)
  );
  prefix_adder #(.WIDTH(18)) u_compare_zero (
    .a(candidate_one_zero), .b(candidate_zero_zero), .subtract(1'b1), .sum(compare_zero)
  );

  // Decisions are the predecessor's bit, with a tie going to predecessor 1.
  assign decision_one  = ~compare_one[17];
  assign decision_zero = ~compare_zero[17];
  assign path_one      = decision_one  ? survivor_one : survivor_zero;
  assign path_zero     = decision_zero ? survivor_one : survivor_zero;

  // The survivors hold binary track bits rather than Gray bits. Each new bit is the
  // predecessor's last binary bit xor the state bit, so the track is ready as soon as the
  // final state is known. Clearing the survivors leaves zeros above the TID_LEN bits.
  always_ff @(posedge clk) begin
    if (first_2) begin
      metric_one    <= 18'h00000;
      metric_zero   <= 18'h38000;         // -32768, the lead symbol is 1
      survivor_one  <= 20'd0;
      survivor_zero <= 20'd0;
    end else if (active_3) begin
      metric_one    <= decision_one  ? candidate_one_one  : candidate_zero_one;
      metric_zero   <= decision_zero ? candidate_one_zero : candidate_zero_zero;
      survivor_one  <= {path_one[18:0], ~path_one[0]};
      survivor_zero <= {path_zero[18:0], path_zero[0]};
    end
  end

  // TRACK
  logic [17:0] final_compare;

  prefix_adder #(.WIDTH(18)) u_final_compare (
    .a(metric_one), .b(metric_zero), .subtract(1'b1), .sum(final_compare)
  );

  always_ff @(posedge clk) begin
    if (decide) begin
      track <= final_compare[17] ? survivor_zero : survivor_one;
    end
  end

endmodule
