// Traceback through the path memory, one double step every three cycles:
// write the state's two decoded bits and read its decision word, wait for the
// capture register, then step to the predecessor. A continuous stream's first
// tracebacks also leave the traced start state in the bit buffer.
module vit_traceback (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [7:0]  start_state,
  input  logic [6:0]  start_step,
  input  logic [5:0]  length,
  input  logic        write_history,
  output logic        busy,

  // path memory
  output logic        read_en,
  output logic [8:0]  read_addr,
  input  logic [63:0] read_data,
  output logic [6:0]  read_step,

  // bit buffer
  output logic        pair_write,
  output logic [6:0]  pair_index,
  output logic [1:0]  pair_bits,
  output logic        history_write,
  output logic [7:0]  history_state
);

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT,
    SELECT
  } phase_t;

  phase_t     phase;
  logic [7:0] state;
  logic [6:0] step;
  logic [5:0] remaining;
  logic       history_pending;

  // decision of the current state: word bits 2 p + 1:2 p, p = 8 {s1, s0} + 4 s4 + {s7, s6}
  logic [4:0] decision_pair;
  logic [1:0] decision;
  logic [7:0] predecessor;

  assign decision_pair = {state[1:0], state[4], state[7:6]};

  always_comb begin
    decision = 2'd0;
    for (int p = 0; p < 32; p++) begin
      if (decision_pair == 5'(p)) begin
        decision = read_data[2 * p +: 2];
      end
    end
  end

  assign predecessor = {state[5:0], decision};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      state <= '0;
      step <= '0;
      remaining <= '0;
      history_pending <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= ISSUE;
            state <= start_state;
            step <= start_step;
            remaining <= length;
            history_pending <= write_history;
          end
        end
        ISSUE: begin
          phase <= WAIT;
        end
        WAIT: begin
          phase <= SELECT;
        end
        default: begin
          state <= predecessor;
          step <= step - 7'd1;
          remaining <= remaining - 6'd1;
          phase <= (remaining == 6'd1) ? IDLE : ISSUE;
        end
      endcase
    end
  end

  assign busy = (phase != IDLE);

  assign read_en = (phase == ISSUE);
  assign read_addr = {step[5:0], state[5], state[3], state[2]};
  assign read_step = step;

  // Bits of double step k are the trellis steps 2k-2 and 2k-1.
  assign pair_write = (phase == ISSUE);
  assign pair_index = step - 7'd1;
  assign pair_bits = state[7:6];

  assign history_write = (phase == SELECT) & (remaining == 6'd1) & history_pending;
  assign history_state = predecessor;

  a_length: assert property (@(posedge clk) disable iff (!rst_n)
      !(start && (length == 6'd0 || length > 6'd44)))
    else $error("vit_traceback: walk of %0d double steps", length);

  a_overlap: assert property (@(posedge clk) disable iff (!rst_n)
      !(start && phase != IDLE))
    else $error("vit_traceback: start while busy");

endmodule
