// Two-flop synchronizer for one level signal.
module sync_bit #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  // Kept so that the two flops take these names in the netlist, where the
  // crossings check looks for them, instead of the name of the net they drive.
  // The kit has no flop with an asynchronous set, so a synchronizer that resets
  // to 1 holds the inverted level and both flops reset to 0.
  (* keep *) logic stage1_q;
  (* keep *) logic stage2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= d ^ RESET_VALUE;
      stage2_q <= stage1_q;
    end
  end

  assign q = stage2_q ^ RESET_VALUE;

endmodule
