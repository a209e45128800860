// Core side of a clock-source switch. On a synchronised change of pll_sel it
// stops popping the FIFO, lets the sample pipeline drain, holds the command
// and result ports, and only then moves the mux request. Once the mux
// reports the new source it waits a guard time and resumes, and it takes the
// next request only after the FIFO has had time to empty. While the core is
// in reset, and for a few cycles after, the request follows pll_sel directly.
module clock_switch (
  input  logic clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic pll_sel,
  input  logic pll_ack,
  output logic mux_sel_pll,
  output logic pop_enable,
  output logic port_hold,
  output logic pll_active
);

  localparam int SETTLE_CYCLES = 3;

  // The power-control path from the FIFO read to pc_strobe is 8 cycles, and
  // the drain adds 4 of margin so that the strobe is low again at the port
  // well before the clock stops.
  localparam int DRAIN_CYCLES = 12;
  localparam int HOLD_CYCLES = 2;
  localparam int GUARD_PLL_CYCLES = 32;
  localparam int GUARD_REF_CYCLES = 6;

  // The FIFO drains by half a word per cycle on clk_ref, so 40 cycles clear
  // the worst backlog of a switch before the next one can start.
  localparam int DWELL_CYCLES = 40;

  typedef enum logic [2:0] {
    INIT,
    RUN,
    DRAIN,
    HOLD,
    SWITCH,
    GUARD,
    DWELL
  } state_t;

  state_t     state;
  logic [5:0] count;
  logic       sel_seen;
  logic       ack_seen;
  logic       bypass;
  logic       sel_request;
  logic       hold;

  sync_cell u_sel_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pll_sel),
    .q     (sel_seen)
  );

  sync_cell u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pll_ack),
    .q     (ack_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= INIT;
      count <= '0;
      bypass <= 1'b1;
      sel_request <= 1'b0;
      hold <= 1'b0;
      pop_enable <= 1'b0;
    end else begin
      case (state)
        INIT: begin
          pop_enable <= 1'b1;
          count <= count + 6'd1;
          if (count == 6'(SETTLE_CYCLES - 1)) begin
            state <= RUN;
            bypass <= 1'b0;
            sel_request <= sel_seen;
          end
        end
        RUN: begin
          count <= '0;
          if (sel_seen != sel_request) begin
            state <= DRAIN;
            pop_enable <= 1'b0;
          end
        end
        DRAIN: begin
          count <= count + 6'd1;
          if (count == 6'(DRAIN_CYCLES - 1)) begin
            state <= HOLD;
            hold <= 1'b1;
            count <= '0;
          end
        end
        HOLD: begin
          count <= count + 6'd1;
          if (count == 6'(HOLD_CYCLES - 1)) begin
            state <= SWITCH;
            sel_request <= sel_seen;
            count <= '0;
          end
        end
        SWITCH: begin
          if (ack_seen == sel_request) begin
            state <= GUARD;
          end
        end
        GUARD: begin
          count <= count + 6'd1;
          if (count == 6'(sel_request ? GUARD_PLL_CYCLES - 1 : GUARD_REF_CYCLES - 1)) begin
            state <= DWELL;
            hold <= 1'b0;
            pop_enable <= 1'b1;
            count <= '0;
          end
        end
        DWELL: begin
          count <= count + 6'd1;
          if (count == 6'(DWELL_CYCLES - 1)) begin
            state <= RUN;
          end
        end
        default: begin
          state <= RUN;
        end
      endcase
    end
  end

  // In reset the request bypasses the drain: the running source then turns
  // itself off on its own falling edge instead of being cut.
  assign mux_sel_pll = bypass ? pll_sel : sel_request;

  // Held in reset, and free from the first edge after the synchronised
  // release, so a command word offered in the first cycle is taken.
  assign port_hold = hold | ~rst_n;
  assign pll_active = ack_seen;

  // the mux moves only with the ports held and the pipeline empty
  a_switch_held : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(bypass) && $changed(sel_request) |-> hold && !pop_enable && state == SWITCH);

  // traffic resumes only on the requested source
  a_resume_on_source : assert property (@(posedge clk) disable iff (!rst_n)
    $rose(pop_enable) && state == DWELL |-> ack_seen == sel_request);

endmodule
