// Power-control output. The combiner's decision crosses the outline through
// two transport stages, placed along the path, to the output register at the
// east edge, so pc_strobe rises three edges after the decision register.
// pc_bit changes only with a strobe.
module pc_port (
  input  logic clk,
  input  logic rst_n,
  input  logic pc_valid,
  input  logic pc_decision,
  output logic pc_strobe,
  output logic pc_bit
);

  logic stage1_strobe;
  logic stage1_bit;
  logic stage2_strobe;
  logic stage2_bit;

  // transport stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_strobe <= 1'b0;
      stage1_bit <= 1'b0;
      stage2_strobe <= 1'b0;
      stage2_bit <= 1'b0;
    end else begin
      stage1_strobe <= pc_valid;
      stage1_bit <= pc_decision;
      stage2_strobe <= stage1_strobe;
      stage2_bit <= stage1_bit;
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pc_strobe <= 1'b0;
      pc_bit <= 1'b0;
    end else begin
      pc_strobe <= stage2_strobe;
      if (stage2_strobe) begin
        pc_bit <= stage2_bit;
      end
    end
  end

  // latency of three edges from the decision register
  assert property (@(posedge clk) disable iff (!rst_n) pc_strobe == $past(pc_valid, 3))
    else $error("pc_port: strobe latency");

endmodule
