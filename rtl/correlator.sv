// Quadrature correlator of one reader over the two chevron fields.
module correlator #(
  parameter bit OFFSET_INPUT = 1'b1   // reader B is the phase reference and has no offset
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] samples,
  input  logic [63:0] phase,
  input  logic [15:0] phase_offset,
  input  logic        field_first,
  input  logic        field_active,
  input  logic        field_last,
  input  logic        field_two,
  output logic        result_valid,
  output logic        result_field,
  output logic [15:0] result_i,
  output logic [15:0] result_q
);

  // SINE TABLES
  // Entries are round(127 * cos(2*pi*u/64)) and round(127 * sin(2*pi*u/64)),
  // rounded half away from zero.
  function automatic logic signed [7:0] cos_entry(input logic [5:0] index);
    case (index)
      6'd0:    cos_entry = 8'sd127;
      6'd1:    cos_entry = 8'sd126;
      6'd2:    cos_entry = 8'sd125;
      6'd3:    cos_entry = 8'sd122;
      6'd4:    cos_entry = 8'sd117;
      6'd5:    cos_entry = 8'sd112;
      6'd6:    cos_entry = 8'sd106;
      6'd7:    cos_entry = 8'sd98;
      6'd8:    cos_entry = 8'sd90;
      6'd9:    cos_entry = 8'sd81;
      6'd10:   cos_entry = 8'sd71;
      6'd11:   cos_entry = 8'sd60;
      6'd12:   cos_entry = 8'sd49;
      6'd13:   cos_entry = 8'sd37;
      6'd14:   cos_entry = 8'sd25;
      6'd15:   cos_entry = 8'sd12;
      6'd16:   cos_entry = 8'sd0;
      6'd17:   cos_entry = -8'sd12;
      6'd18:   cos_entry = -8'sd25;
      6'd19:   cos_entry = -8'sd37;
      6'd20:   cos_entry = -8'sd49;
      6'd21:   cos_entry = -8'sd60;
      6'd22:   cos_entry = -8'sd71;
      6'd23:   cos_entry = -8'sd81;
      6'd24:   cos_entry = -8'sd90;
      6'd25:   cos_entry = -8'sd98;
      6'd26:   cos_entry = -8'sd106;
      6'd27:   cos_entry = -8'sd112;
      6'd28:   cos_entry = -8'sd117;
      6'd29:   cos_entry = -8'sd122;
      6'd30:   cos_entry = -8'sd125;
      6'd31:   cos_entry = -8'sd126;
      6'd32:   cos_entry = -8'sd127;
      6'd33:   cos_entry = -8'sd126;
      6'd34:   cos_entry = -8'sd125;
      6'd35:   cos_entry = -8'sd122;
      6'd36:   cos_entry = -8'sd117;
      6'd37:   cos_entry = -8'sd112;
      6'd38:   cos_entry = -8'sd106;
      6'd39:   cos_entry = -8'sd98;
      6'd40:   cos_entry = -8'sd90;
      6'd41:   cos_entry = -8'sd81;
      6'd42:   cos_entry = -8'sd71;
      6'd43:   cos_entry = -8'sd60;
      6'd44:   cos_entry = -8'sd49;
      6'd45:   cos_entry = -8'sd37;
      6'd46:   cos_entry = -8'sd25;
      6'd47:   cos_entry = -8'sd12;
      6'd48:   cos_entry = 8'sd0;
      6'd49:   cos_entry = 8'sd12;
      6'd50:   cos_entry = 8'sd25;
      6'd51:   cos_entry = 8'sd37;
      6'd52:   cos_entry = 8'sd49;
      6'd53:   cos_entry = 8'sd60;
      6'd54:   cos_entry = 8'sd71;
      6'd55:   cos_entry = 8'sd81;
      6'd56:   cos_entry = 8'sd90;
      6'd57:   cos_entry = 8'sd98;
      6'd58:   cos_entry = 8'sd106;
      6'd59:   cos_entry = 8'sd112;
      6'd60:   cos_entry = 8'sd117;
      6'd61:   cos_entry = 8'sd122;
      6'd62:   cos_entry = 8'sd125;
      6'd63:   cos_entry = 8'sd126;
    endcase
  endfunction

  function automatic logic signed [7:0] sin_entry(input logic [5:0] index);
    case (index)
      6'd0:    sin_entry = 8'sd0;
      6'd1:    sin_entry = 8'sd12;
      6'd2:    sin_entry = 8'sd25;
      6'd3:    sin_entry = 8'sd37;
      6'd4:    sin_entry = 8'sd49;
      6'd5:    sin_entry = 8'sd60;
      6'd6:    sin_entry = 8'sd71;
      6'd7:    sin_entry = 8'sd81;
      6'd8:    sin_entry = 8'sd90;
      6'd9:    sin_entry = 8'sd98;
      6'd10:   sin_entry = 8'sd106;
      6'd11:   sin_entry = 8'sd112;
      6'd12:   sin_entry = 8'sd117;
      6'd13:   sin_entry = 8'sd122;
      6'd14:   sin_entry = 8'sd125;
      6'd15:   sin_entry = 8'sd126;
      6'd16:   sin_entry = 8'sd127;
      6'd17:   sin_entry = 8'sd126;
      6'd18:   sin_entry = 8'sd125;
      6'd19:   sin_entry = 8'sd122;
      6'd20:   sin_entry = 8'sd117;
      6'd21:   sin_entry = 8'sd112;
      6'd22:   sin_entry = 8'sd106;
      6'd23:   sin_entry = 8'sd98;
      6'd24:   sin_entry = 8'sd90;
      6'd25:   sin_entry = 8'sd81;
      6'd26:   sin_entry = 8'sd71;
      6'd27:   sin_entry = 8'sd60;
      6'd28:   sin_entry = 8'sd49;
      6'd29:   sin_entry = 8'sd37;
      6'd30:   sin_entry = 8'sd25;
      6'd31:   sin_entry = 8'sd12;
      6'd32:   sin_entry = 8'sd0;
      6'd33:   sin_entry = -8'sd12;
      6'd34:   sin_entry = -8'sd25;
      6'd35:   sin_entry = -8'sd37;
      6'd36:   sin_entry = -8'sd49;
      6'd37:   sin_entry = -8'sd60;
      6'd38:   sin_entry = -8'sd71;
      6'd39:   sin_entry = -8'sd81;
      6'd40:   sin_entry = -8'sd90;
      6'd41:   sin_entry = -8'sd98;
      6'd42:   sin_entry = -8'sd106;
      6'd43:   sin_entry = -8'sd112;
      6'd44:   sin_entry = -8'sd117;
      6'd45:   sin_entry = -8'sd122;
      6'd46:   sin_entry = -8'sd125;
      6'd47:   sin_entry = -8'sd126;
      6'd48:   sin_entry = -8'sd127;
      6'd49:   sin_entry = -8'sd126;
      6'd50:   sin_entry = -8'sd125;
      6'd51:   sin_entry = -8'sd122;
      6'd52:   sin_entry = -8'sd117;
      6'd53:   sin_entry = -8'sd112;
      6'd54:   sin_entry = -8'sd106;
      6'd55:   sin_entry = -8'sd98;
      6'd56:   sin_entry = -8'sd90;
      6'd57:   sin_entry = -8'sd81;
      6'd58:   sin_entry = -8'sd71;
      6'd59:   sin_entry = -8'sd60;
      6'd60:   sin_entry = -8'sd49;
      6'd61:   sin_entry = -8'sd37;
      6'd62:   sin_entry = -8'sd25;
      6'd63:   sin_entry = -8'sd12;
    endcase
  endfunction

  // PHASE OFFSET
  // The offset is held for the wedge. It is registered here with the rounding
  // half step added, so the wire from the table store stays out of the index path.
  logic [15:0] offset_q;

  if (OFFSET_INPUT) begin : g_offset
    always_ff @(posedge clk) begin
      offset_q <= phase_offset + 16'd512;
    end
  end else begin : g_no_offset
    assign offset_q = 16'd512;
  end

  // STROBE PIPELINE
  logic [1:0] first_q;   // with table entries, sums
  logic [2:0] last_q;    // with table entries, sums, accumulators
  logic [2:0] two_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q      <= 2'd0;
      last_q       <= 3'd0;
      two_q        <= 3'd0;
      result_valid <= 1'b0;
      result_field <= 1'b0;
    end else begin
      first_q      <= {first_q[0], field_first};
      last_q       <= {last_q[1:0], field_last};
      two_q        <= {two_q[1:0], field_two};
      result_valid <= last_q[2];
      if (last_q[2]) begin
        result_field <= two_q[2];
      end
    end
  end

  // TABLE ENTRIES
  // Samples outside the fields are forced to zero, so the multipliers and the
  // accumulators stay quiet between the fields.
  logic [15:0]       sample_phase [4];
  logic [5:0]        table_index [4];
  logic signed [5:0] sample_q [4];
  logic signed [7:0] cos_value_q [4];
  logic signed [7:0] sin_value_q [4];

  for (genvar i = 0; i < 4; i++) begin : g_index
    assign sample_phase[i] = phase[16*i +: 16] + offset_q;
    assign table_index[i]  = sample_phase[i][15:10];
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      sample_q[i]    <= field_active ? samples[6*i +: 6] : 6'd0;
      cos_value_q[i] <= cos_entry(table_index[i]);
      sin_value_q[i] <= sin_entry(table_index[i]);
    end
  end

  // PRODUCTS AND FOUR-SAMPLE SUMS
  // The multiplies are placed with the sums rather than after the table, so the
  // first stage holds only the index add and the lookup.
  logic signed [14:0] cos_sum;
  logic signed [14:0] sin_sum;
  logic signed [14:0] cos_sum_q;
  logic signed [14:0] sin_sum_q;

  always_comb begin
    cos_sum = '0;
    sin_sum = '0;
    for (int i = 0; i < 4; i++) begin
      cos_sum = cos_sum + sample_q[i] * cos_value_q[i];
      sin_sum = sin_sum + sample_q[i] * sin_value_q[i];
    end
  end

  always_ff @(posedge clk) begin
    cos_sum_q <= cos_sum;
    sin_sum_q <= sin_sum;
  end

  // FIELD ACCUMULATORS
  // Q is the negated sine correlation, so the sine sum is subtracted.
  logic signed [21:0] acc_i_q;
  logic signed [21:0] acc_q_q;
  logic signed [21:0] acc_i_base;
  logic signed [21:0] acc_q_base;

  assign acc_i_base = first_q[1] ? 22'sd0 : acc_i_q;
  assign acc_q_base = first_q[1] ? 22'sd0 : acc_q_q;

  always_ff @(posedge clk) begin
    acc_i_q <= acc_i_base + 22'(cos_sum_q);
    acc_q_q <= acc_q_base - 22'(sin_sum_q);
  end

  // ROUND AND SATURATE
  logic signed [22:0] round_i;
  logic signed [22:0] round_q;
  logic signed [15:0] saturated_i;
  logic signed [15:0] saturated_q;

  assign round_i = (acc_i_q + 23'sd8) >>> 4;
  assign round_q = (acc_q_q + 23'sd8) >>> 4;

  assign saturated_i = (round_i > 23'sd32767)  ? 16'sh7fff :
                       (round_i < -23'sd32768) ? 16'sh8000 : round_i[15:0];
  assign saturated_q = (round_q > 23'sd32767)  ? 16'sh7fff :
                       (round_q < -23'sd32768) ? 16'sh8000 : round_q[15:0];

  always_ff @(posedge clk) begin
    if (last_q[2]) begin
      result_i <= saturated_i;
      result_q <= saturated_q;
    end
  end

endmodule
