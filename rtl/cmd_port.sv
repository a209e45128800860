// Command port at the west edge. Words pass a port register and a two-word
// skid buffer, so cmd_ready can be a register, and the parser checks each
// header and runs writes and reads in stream order on the register bus and
// the DI and SE ports. Read replies collect in a four-word queue in which
// every fetch first reserves a place, and dropped words are reported on
// drop_event when the next header is taken.
module cmd_port
  import demod_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        port_hold,

  // command stream
  input  logic        cmd_valid,
  input  logic [31:0] cmd_data,
  output logic        cmd_ready,

  // register bus
  output logic        reg_wr_en,
  output logic        reg_rd_en,
  output logic [7:0]  reg_addr,
  output logic [30:0] reg_wdata,
  input  logic [30:0] reg_rdata,

  // deinterleaver window
  output logic        di_req,
  output logic        di_we,
  output logic [8:0]  di_addr,
  output logic [15:0] di_wdata,
  input  logic        di_gnt,
  input  logic        di_rvalid,
  input  logic [15:0] di_rdata,

  // searcher energy window
  output logic        se_req,
  output logic [8:0]  se_addr,
  input  logic        se_gnt,
  input  logic        se_rvalid,
  input  logic [31:0] se_rdata,

  // replies to the result port
  output logic        rpl_valid,
  input  logic        rpl_ready,
  output logic [31:0] rpl_data,
  output logic        rpl_last,

  // drop reports
  output logic        drop_event,
  output logic [9:0]  drop_words,
  output logic [1:0]  drop_reason
);

  localparam int REPLY_DEPTH = 4;

  // drop reasons, shared with reg_file
  localparam logic [1:0] DROP_BAD_HEADER = 2'd1;
  localparam logic [1:0] DROP_STRAY = 2'd2;
  localparam logic [1:0] DROP_CUT = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    CHECK,
    WRITE,
    READ
  } parser_state_t;

  // port registers
  logic        in_valid;
  logic [31:0] in_data;
  logic        in_ready;
  logic        in_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_data <= '0;
      in_ready <= 1'b0;
    end else begin
      in_valid <= cmd_valid;
      in_data <= cmd_data;
      in_ready <= cmd_ready;
    end
  end

  assign in_word = in_valid & in_ready;

  // skid buffer
  logic [31:0] skid_data [2];
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        skid_rd;
  logic        skid_wr;
  logic        skid_empty;
  logic        skid_push;
  logic        skid_pop;
  logic        head_valid;
  logic [31:0] head;
  logic        pop;

  assign skid_empty = (skid_count == 2'd0);
  assign head_valid = ~skid_empty | in_word;
  assign head = skid_empty ? in_data : skid_data[skid_rd];
  assign skid_push = in_word & ~(pop & skid_empty);
  assign skid_pop = pop & ~skid_empty;
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  // A word can still arrive at the edge that lowers cmd_ready, so ready is
  // raised only while the skid buffer keeps a place for it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_rd <= 1'b0;
      skid_wr <= 1'b0;
      cmd_ready <= 1'b0;
    end else begin
      if (skid_push) begin
        skid_wr <= ~skid_wr;
      end
      if (skid_pop) begin
        skid_rd <= ~skid_rd;
      end
      skid_count <= skid_count_next;
      cmd_ready <= ~port_hold & ((skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & ~cmd_ready));
    end
  end

  // parser state
  parser_state_t state;
  logic [3:0]  hdr_opcode;
  logic [9:0]  hdr_length;
  logic [12:0] hdr_addr;
  logic        hdr_ok;
  logic        kind_reg;
  logic        kind_di;
  logic        kind_se;
  logic [8:0]  addr;
  logic [9:0]  remain;
  logic [9:0]  fetch_left;
  logic        run_active;
  logic [1:0]  run_reason;
  logic [9:0]  run_count;
  logic [2:0]  credits;

  // word selection
  logic mem_wait;
  logic pop_header;
  logic pop_data;
  logic write_data;
  logic stray_data;

  assign mem_wait = di_req & ~di_gnt;
  assign pop = head_valid & ~mem_wait & ((state == IDLE) | (state == WRITE));
  assign pop_header = pop & head[31];
  assign pop_data = pop & ~head[31];
  assign write_data = pop_data & (state == WRITE);
  assign stray_data = pop_data & (state == IDLE);

  // header check, on the word as it is taken
  logic [3:0]  head_opcode;
  logic [9:0]  head_length;
  logic [12:0] head_addr;
  logic        head_reg_op;
  logic        head_mem_op;
  logic [10:0] head_span_end;
  logic        head_ok;

  assign head_opcode = head[27:24];
  assign head_length = head[23:14];
  assign head_addr = head[13:1];
  assign head_reg_op = (head_opcode == OP_REG_WRITE) | (head_opcode == OP_REG_READ);
  assign head_mem_op = (head_opcode == OP_DI_WRITE) | (head_opcode == OP_DI_READ) | (head_opcode == OP_SE_READ);

  // The sum is formed on the low nine address bits, so the upper bits are
  // checked for zero on their own.
  assign head_span_end = {2'b00, head_addr[8:0]} + {1'b0, head_length};
  assign head_ok = (head[30:28] == CMD_SYNC)
                 & (^head)
                 & (head_length != 10'd0)
                 & ((head_reg_op & (head_addr[12:7] == 6'd0) & (head_span_end <= 11'd128))
                  | (head_mem_op & (head_addr[12:9] == 4'd0) & (head_span_end <= 11'd512)));

  // header verdict
  logic        op_reg_read;
  logic        op_di_write;
  logic        op_di_read;
  logic        op_se_read;
  logic        op_reg;
  logic        op_read;
  logic        accept;
  logic        check_done;
  logic [3:0]  reply_type;
  logic [31:0] reply_header;

  assign op_reg_read = (hdr_opcode == OP_REG_READ);
  assign op_di_write = (hdr_opcode == OP_DI_WRITE);
  assign op_di_read = (hdr_opcode == OP_DI_READ);
  assign op_se_read = (hdr_opcode == OP_SE_READ);
  assign op_reg = (hdr_opcode == OP_REG_WRITE) | op_reg_read;
  assign op_read = op_reg_read | op_di_read | op_se_read;
  assign accept = hdr_ok;
  assign check_done = (state == CHECK) & (~accept | ~op_read | (credits != 3'd0));

  assign reply_type = op_reg_read ? TYPE_REG_REPLY : (op_di_read ? TYPE_DI_REPLY : TYPE_SE_REPLY);
  assign reply_header = result_header(reply_type, hdr_length, hdr_addr);

  // fetch issue
  logic can_issue;
  logic issue_reg;
  logic issue_di;
  logic issue_se;
  logic issue;
  logic write_reg;
  logic write_di;
  logic hdr_push;
  logic step;

  assign can_issue = (state == READ) & (remain != 10'd0) & (credits != 3'd0);
  assign issue_reg = can_issue & kind_reg;
  assign issue_di = can_issue & kind_di & (~di_req | di_gnt);
  assign issue_se = can_issue & kind_se & (~se_req | se_gnt);
  assign issue = issue_reg | issue_di | issue_se;
  assign write_reg = write_data & kind_reg;
  assign write_di = write_data & kind_di;
  assign hdr_push = check_done & accept & op_read;
  assign step = write_data | issue;

  // read returns
  logic        reg_rd_pending;
  logic        ret_valid;
  logic [31:0] ret_word;
  logic        ret_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rd_pending <= 1'b0;
    end else begin
      reg_rd_pending <= reg_rd_en;
    end
  end

  // The OR of every unit's reg_rdata arrives from across the outline, so it
  // goes into the reply queue with only the entry select in front.
  assign ret_valid = reg_rd_pending | di_rvalid | se_rvalid;
  assign ret_word = ({1'b0, reg_rdata} & {32{reg_rd_pending}})
                  | ({16'h0000, di_rdata} & {32{di_rvalid}})
                  | (se_rdata & {32{se_rvalid}});
  assign ret_last = (fetch_left == 10'd1);

  // reply queue
  logic [32:0] reply_mem [REPLY_DEPTH];
  logic [1:0]  reply_wr;
  logic [1:0]  reply_rd;
  logic [2:0]  reply_count;
  logic        reply_push;
  logic        reply_pop;
  logic [32:0] reply_entry;
  logic        take;

  assign reply_push = hdr_push | ret_valid;
  assign reply_pop = rpl_valid & rpl_ready;
  assign reply_entry = hdr_push ? {1'b0, reply_header} : {ret_last, ret_word};
  assign take = hdr_push | issue;
  assign rpl_valid = (reply_count != 3'd0);
  assign rpl_last = reply_mem[reply_rd][32];
  assign rpl_data = reply_mem[reply_rd][31:0];

  // reply queue clock
  logic clk_reply;

  clock_gate u_reply_gate (
    .clk       (clk),
    .enable    (~rst_n | reply_push),
    .test_en   (test_en),
    .clk_gated (clk_reply)
  );

  always_ff @(posedge clk_reply or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < REPLY_DEPTH; i++) begin
        reply_mem[i] <= '0;
      end
    end else begin
      reply_mem[reply_wr] <= reply_entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_wr <= 2'd0;
      reply_rd <= 2'd0;
      reply_count <= 3'd0;
      credits <= 3'(REPLY_DEPTH);
    end else begin
      if (reply_push) begin
        reply_wr <= reply_wr + 2'd1;
      end
      if (reply_pop) begin
        reply_rd <= reply_rd + 2'd1;
      end
      reply_count <= reply_count + {2'b00, reply_push} - {2'b00, reply_pop};
      credits <= credits - {2'b00, take} + {2'b00, reply_pop};
    end
  end

  // parser
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      hdr_opcode <= 4'd0;
      hdr_length <= 10'd0;
      hdr_addr <= 13'd0;
      hdr_ok <= 1'b0;
      kind_reg <= 1'b0;
      kind_di <= 1'b0;
      kind_se <= 1'b0;
      addr <= 9'd0;
      remain <= 10'd0;
      fetch_left <= 10'd0;
    end else begin
      if (pop_header) begin
        hdr_opcode <= head_opcode;
        hdr_length <= head_length;
        hdr_addr <= head_addr;
        hdr_ok <= head_ok;
      end

      if (check_done & accept) begin
        kind_reg <= op_reg;
        kind_di <= op_di_write | op_di_read;
        kind_se <= op_se_read;
        addr <= hdr_addr[8:0];
        remain <= hdr_length;
        fetch_left <= hdr_length;
      end else if (step) begin
        addr <= addr + 9'd1;
        remain <= remain - 10'd1;
      end

      if (ret_valid) begin
        fetch_left <= fetch_left - 10'd1;
      end

      case (state)
        IDLE: begin
          if (pop_header) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          if (check_done) begin
            if (!accept) begin
              state <= IDLE;
            end else if (op_read) begin
              state <= READ;
            end else begin
              state <= WRITE;
            end
          end
        end
        WRITE: begin
          if (pop_header) begin
            state <= CHECK;
          end else if (write_data & (remain == 10'd1)) begin
            state <= IDLE;
          end
        end
        READ: begin
          if (fetch_left == 10'd0) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // skid and register bus data clock
  logic clk_skid;

  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (~rst_n | skid_push | write_reg | issue_reg),
    .test_en   (test_en),
    .clk_gated (clk_skid)
  );

  always_ff @(posedge clk_skid or negedge rst_n) begin
    if (!rst_n) begin
      skid_data[0] <= '0;
      skid_data[1] <= '0;
    end else if (skid_push) begin
      skid_data[skid_wr] <= in_data;
    end
  end

  // register bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_wr_en <= 1'b0;
      reg_rd_en <= 1'b0;
    end else begin
      reg_wr_en <= write_reg;
      reg_rd_en <= issue_reg;
    end
  end

  always_ff @(posedge clk_skid or negedge rst_n) begin
    if (!rst_n) begin
      reg_addr <= 8'd0;
      reg_wdata <= '0;
    end else begin
      if (write_reg | issue_reg) begin
        reg_addr <= addr[7:0];
      end
      if (write_reg) begin
        reg_wdata <= head[30:0];
      end
    end
  end

  // memory requests, held until granted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      di_req <= 1'b0;
      di_we <= 1'b0;
      di_addr <= 9'd0;
      di_wdata <= 16'd0;
      se_req <= 1'b0;
      se_addr <= 9'd0;
    end else begin
      if (write_di | issue_di) begin
        di_req <= 1'b1;
        di_we <= write_di;
        di_addr <= addr;
      end else if (di_gnt) begin
        di_req <= 1'b0;
      end
      if (write_di) begin
        di_wdata <= head[15:0];
      end
      if (issue_se) begin
        se_req <= 1'b1;
        se_addr <= addr;
      end else if (se_gnt) begin
        se_req <= 1'b0;
      end
    end
  end

  // drop runs
  logic report;

  assign report = pop_header & (run_active | (state == WRITE));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_active <= 1'b0;
      run_reason <= DROP_STRAY;
      run_count <= 10'd0;
      drop_event <= 1'b0;
      drop_words <= 10'd0;
      drop_reason <= DROP_STRAY;
    end else begin
      drop_event <= report;
      if (report) begin
        if (state == WRITE) begin
          drop_reason <= DROP_CUT;
          drop_words <= 10'd0;
        end else begin
          drop_reason <= run_reason;
          drop_words <= run_count;
        end
      end

      if (pop_header) begin
        run_active <= 1'b0;
      end else if (check_done & ~accept) begin
        run_active <= 1'b1;
        run_reason <= DROP_BAD_HEADER;
        run_count <= 10'd1;
      end else if (stray_data) begin
        if (!run_active) begin
          run_active <= 1'b1;
          run_reason <= DROP_STRAY;
          run_count <= 10'd1;
        end else if (run_count != 10'h3FF) begin
          run_count <= run_count + 10'd1;
        end
      end
    end
  end

  // hazards
  assert property (@(posedge clk) disable iff (!rst_n) !(skid_push & ~skid_pop & (skid_count == 2'd2)))
    else $error("cmd_port: skid buffer overrun");
  assert property (@(posedge clk) disable iff (!rst_n) !(reply_push & ~reply_pop & (reply_count == 3'(REPLY_DEPTH))))
    else $error("cmd_port: reply queue overrun");
  assert property (@(posedge clk) disable iff (!rst_n) !(hdr_push & ret_valid))
    else $error("cmd_port: reply header and data in one cycle");
  assert property (@(posedge clk) disable iff (!rst_n) ret_valid |-> ((state == READ) & (fetch_left != 10'd0)))
    else $error("cmd_port: read data with no read open");

endmodule
