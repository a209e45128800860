// Power-control decision of one group. At the start of the first PC symbol
// in system time the combined fingers become the participants; each adds its
// weighted soft values of both PC symbols, and the decision register loads
// in the cycle after the last participant ends its second symbol. That is
// five edges after the FIFO read of its last on-time sample, so this sum of
// up to four fingers and the running total is the last logic before the
// transport stages towards the east edge.
module combiner_pc (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    valid,
  input  logic                    snapshot,
  input  logic [10:0]             snapshot_symbol,

  input  logic [3:0]              finger_end,
  input  logic [3:0][19:0]        finger_data,
  input  logic [3:0][10:0]        finger_number,
  input  logic [3:0]              finger_combined,
  input  logic [3:0]              finger_present,

  output logic                    pc_valid,
  output logic                    pc_decision,
  output logic                    pc_by_leave,
  output logic [15:0]             decision_count
);

  logic [3:0]         participants;
  logic [10:0]        pc_symbol;
  logic signed [22:0] pc_sum;
  logic               pc_done;

  logic [3:0]         base;
  logic [10:0]        symbol_now;
  logic [10:0]        symbol_second;
  logic               had_participant;
  logic [3:0]         stay;
  logic [3:0]         contribute;
  logic [3:0]         finish;
  logic [3:0]         after;
  logic               done_now;
  logic               decide;
  logic signed [22:0] sum;

  assign base = snapshot ? finger_combined : participants;
  assign symbol_now = snapshot ? snapshot_symbol : pc_symbol;
  assign symbol_second = symbol_now + 11'd1;
  assign had_participant = (participants != '0) && !snapshot;

  // a participant that is disabled or slews leaves before it contributes
  always_comb begin
    for (int f = 0; f < 4; f++) begin
      stay[f] = base[f] && !(valid && !finger_present[f]);
      contribute[f] = stay[f] && finger_end[f] && (finger_number[f] == symbol_now || finger_number[f] == symbol_second);
      finish[f] = contribute[f] && (finger_number[f] == symbol_second);
    end
  end

  assign after = stay & ~finish;
  assign done_now = (finish != '0);
  assign decide = had_participant && (after == '0) && (pc_done || done_now);

  assign sum = (snapshot ? 23'sd0 : pc_sum)
             + (contribute[0] ? 23'(signed'(finger_data[0])) : 23'sd0)
             + (contribute[1] ? 23'(signed'(finger_data[1])) : 23'sd0)
             + (contribute[2] ? 23'(signed'(finger_data[2])) : 23'sd0)
             + (contribute[3] ? 23'(signed'(finger_data[3])) : 23'sd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      participants <= '0;
      pc_symbol <= 11'd1600;
      pc_sum <= '0;
      pc_done <= 1'b0;
    end else begin
      participants <= after;
      pc_symbol <= symbol_now;
      pc_sum <= sum;
      pc_done <= (pc_done && !snapshot) || done_now;
    end
  end

  // decision register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pc_valid <= 1'b0;
      pc_decision <= 1'b0;
      pc_by_leave <= 1'b0;
      decision_count <= '0;
    end else begin
      pc_valid <= decide;
      pc_by_leave <= decide && !done_now;
      if (decide) begin
        pc_decision <= sum[22];
        decision_count <= decision_count + 16'd1;
      end
    end
  end

endmodule
