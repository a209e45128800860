// Search report packet: a result header and five payload words, offered from
// the end of a sweep until the last word is taken. Its fields stay frozen
// meanwhile because no sweep starts while a report waits.
module search_report (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             load,
  input  logic [12:0]      sweep_count,
  input  logic [19:0]      start_time,
  input  logic [9:0]       pass_count,
  input  logic [3:0][15:0] best_energy,
  input  logic [3:0]       best_bin,
  input  logic [3:0][8:0]  best_offset,
  output logic             rpt_valid,
  input  logic             rpt_ready,
  output logic [31:0]      rpt_data,
  output logic             rpt_last,
  output logic             taken
);

  localparam logic [9:0] PAYLOAD_WORDS = 10'd5;

  logic [2:0] word;
  logic [1:0] rank;

  assign rank = 2'(word - 3'd2);
  assign rpt_last = word == 3'd5;
  assign taken = rpt_valid & rpt_ready & rpt_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
      word <= '0;
    end else if (load) begin
      rpt_valid <= 1'b1;
      word <= '0;
    end else if (rpt_valid & rpt_ready) begin
      if (rpt_last) begin
        rpt_valid <= 1'b0;
      end
      word <= word + 3'd1;
    end
  end

  always_comb begin
    case (word)
      3'd0: rpt_data = demod_pkg::result_header(demod_pkg::TYPE_SEARCH, PAYLOAD_WORDS, sweep_count);
      3'd1: rpt_data = {2'b00, pass_count, start_time};
      default: rpt_data = {6'd0, best_offset[rank], best_bin[rank], best_energy[rank]};
    endcase
  end

endmodule
