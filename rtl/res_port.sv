// Result port at the east edge. One source at a time is granted, by priority
// at packet boundaries, and its words pass a three-word queue to the output
// registers. Source ready signals are registers that keep a place for a word
// in flight, while res_ready acts on the output registers directly.
module res_port
  import demod_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        port_hold,

  // read replies
  input  logic        rpl_valid,
  output logic        rpl_ready,
  input  logic [31:0] rpl_data,
  input  logic        rpl_last,

  // events
  input  logic        evt_valid,
  output logic        evt_ready,
  input  logic [31:0] evt_data,
  input  logic        evt_last,

  // search reports
  input  logic        rpt_valid,
  output logic        rpt_ready,
  input  logic [31:0] rpt_data,
  input  logic        rpt_last,

  // frames
  input  logic        frm_valid,
  output logic        frm_ready,
  input  logic [31:0] frm_data,
  input  logic        frm_last,

  // result stream
  output logic        res_valid,
  output logic [31:0] res_data,
  input  logic        res_ready
);

  localparam int QUEUE_DEPTH = 3;

  // sources in priority order
  logic [3:0]  src_valid;
  logic [3:0]  src_ready;
  logic [3:0]  src_last;
  logic [31:0] src_data [4];

  assign src_valid = {frm_valid, rpt_valid, evt_valid, rpl_valid};
  assign src_last = {frm_last, rpt_last, evt_last, rpl_last};
  assign src_data[0] = rpl_data;
  assign src_data[1] = evt_data;
  assign src_data[2] = rpt_data;
  assign src_data[3] = frm_data;
  assign rpl_ready = src_ready[0];
  assign evt_ready = src_ready[1];
  assign rpt_ready = src_ready[2];
  assign frm_ready = src_ready[3];

  // intake from the granted source
  logic [3:0]  take;
  logic        push;
  logic        push_last;
  logic [31:0] push_data;
  logic        end_packet;

  assign take = src_valid & src_ready;
  assign push = |take;
  assign push_last = |(take & src_last);
  assign end_packet = push & push_last;

  always_comb begin
    push_data = '0;
    for (int i = 0; i < 4; i++) begin
      push_data = push_data | (src_data[i] & {32{src_ready[i]}});
    end
  end

  // arbitration
  logic [3:0] grant;
  logic       open;
  logic       open_next;
  logic [3:0] candidates;
  logic [3:0] choice;
  logic [3:0] grant_next;
  logic [1:0] queue_count;
  logic       room;

  // At the end of a packet the granted source's valid still belongs to the
  // word just taken, so only the other sources can win that edge.
  assign open_next = (open | push) & ~end_packet;
  assign candidates = src_valid & ~(end_packet ? grant : 4'b0000);

  always_comb begin
    choice = 4'b0000;
    for (int i = 3; i >= 0; i--) begin
      if (candidates[i]) begin
        choice = 4'b0000;
        choice[i] = 1'b1;
      end
    end
  end

  assign grant_next = open_next ? grant : choice;

  // Ready looks at the queue without this edge's unload, which keeps
  // res_ready out of it. Three places give one word per cycle.
  assign room = ({1'b0, queue_count} + {2'b00, push}) <= 3'(QUEUE_DEPTH - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant <= 4'b0000;
      open <= 1'b0;
      src_ready <= 4'b0000;
    end else begin
      grant <= grant_next;
      open <= open_next;
      src_ready <= grant_next & {4{room}};
    end
  end

  // queue
  logic [31:0] queue_data [QUEUE_DEPTH];

  // The pointers count 0 to 2, and the unused code 3 selects the last entry
  // as the bit pattern does. Every code then reaches an entry, and the
  // logic needs no unreachable state to be as small as synthesis makes it.
  function automatic logic [1:0] queue_entry(input logic [1:0] pointer);
    return pointer[1] ? 2'd2 : {1'b0, pointer[0]};
  endfunction
  logic [1:0]  queue_wr;
  logic [1:0]  queue_rd;
  logic        load;
  logic        out_full;
  logic        res_take;

  assign res_take = res_valid & res_ready;
  assign load = ~port_hold & (queue_count != 2'd0) & (~out_full | res_take);

  // queue and output data clock
  logic clk_data;

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (~rst_n | push | load),
    .test_en   (test_en),
    .clk_gated (clk_data)
  );

  always_ff @(posedge clk_data or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_data[i] <= '0;
      end
    end else if (push) begin
      queue_data[queue_entry(queue_wr)] <= push_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_wr <= 2'd0;
      queue_rd <= 2'd0;
      queue_count <= 2'd0;
    end else begin
      if (push) begin
        queue_wr <= (queue_wr == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_wr + 2'd1;
      end
      if (load) begin
        queue_rd <= (queue_rd == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_rd + 2'd1;
      end
      queue_count <= queue_count + {1'b0, push} - {1'b0, load};
    end
  end


  // output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_full <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      out_full <= load | (out_full & ~res_take);
      res_valid <= ~port_hold & (load | (out_full & ~res_take));
    end
  end

  always_ff @(posedge clk_data or negedge rst_n) begin
    if (!rst_n) begin
      res_data <= '0;
    end else if (load) begin
      res_data <= queue_data[queue_entry(queue_rd)];
    end
  end

  // hazards
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(src_ready))
    else $error("res_port: more than one source ready");
  assert property (@(posedge clk) disable iff (!rst_n) !(push & ~load & (queue_count == 2'(QUEUE_DEPTH))))
    else $error("res_port: queue overrun");
  assert property (@(posedge clk) disable iff (!rst_n) (res_valid & ~res_ready & ~port_hold) |=> (res_data == $past(res_data)))
    else $error("res_port: res_data changed while waiting");

endmodule
