// Searcher registers 0x10 to 0x1F on the free-running clock.
module search_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_wr_en,
  input  logic        reg_rd_en,
  input  logic [7:0]  reg_addr,
  input  logic [30:0] reg_wdata,
  output logic [30:0] reg_rdata,

  output logic        enable,
  output logic        continuous,
  output logic        start_request,
  output logic [14:0] window,
  output logic [8:0]  dwell1,
  output logic [8:0]  dwell2,
  output logic [15:0] threshold,
  output logic [15:0] frequency0,
  output logic [15:0] frequency1,

  input  logic        busy,
  input  logic        report_waiting,
  input  logic [12:0] sweep_count
);

  localparam logic [3:0] ADDR_CONTROL = 4'h0;
  localparam logic [3:0] ADDR_WINDOW = 4'h1;
  localparam logic [3:0] ADDR_DWELL1 = 4'h2;
  localparam logic [3:0] ADDR_DWELL2 = 4'h3;
  localparam logic [3:0] ADDR_THRESHOLD = 4'h4;
  localparam logic [3:0] ADDR_FREQ0 = 4'h5;
  localparam logic [3:0] ADDR_FREQ1 = 4'h6;
  localparam logic [3:0] ADDR_STATUS = 4'h7;

  logic        selected;
  logic        write;
  logic [30:0] read_value;

  assign selected = reg_addr[7:4] == demod_pkg::REG_BASE_SEARCHER[7:4];
  assign write = reg_wr_en & selected;

  // START acts on the write itself and is not stored
  assign start_request = write & (reg_addr[3:0] == ADDR_CONTROL) & reg_wdata[2] & reg_wdata[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      continuous <= 1'b0;
      window <= '0;
      dwell1 <= 9'd64;
      dwell2 <= 9'd256;
      threshold <= 16'd1024;
      frequency0 <= '0;
      frequency1 <= '0;
    end else if (write) begin
      case (reg_addr[3:0])
        ADDR_CONTROL: begin
          enable <= reg_wdata[0];
          continuous <= reg_wdata[1];
        end
        ADDR_WINDOW: window <= reg_wdata[14:0];
        ADDR_DWELL1: dwell1 <= reg_wdata[8:0];
        ADDR_DWELL2: dwell2 <= reg_wdata[8:0];
        ADDR_THRESHOLD: threshold <= reg_wdata[15:0];
        ADDR_FREQ0: frequency0 <= reg_wdata[15:0];
        ADDR_FREQ1: frequency1 <= reg_wdata[15:0];
        default: ;
      endcase
    end
  end

  // read back
  always_comb begin
    read_value = '0;
    case (reg_addr[3:0])
      ADDR_CONTROL: read_value[1:0] = {continuous, enable};
      ADDR_WINDOW: read_value[14:0] = window;
      ADDR_DWELL1: read_value[8:0] = dwell1;
      ADDR_DWELL2: read_value[8:0] = dwell2;
      ADDR_THRESHOLD: read_value[15:0] = threshold;
      ADDR_FREQ0: read_value[15:0] = frequency0;
      ADDR_FREQ1: read_value[15:0] = frequency1;
      ADDR_STATUS: read_value = {2'b00, sweep_count, 14'd0, report_waiting, busy};
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (reg_rd_en & selected) begin
      reg_rdata <= read_value;
    end else begin
      reg_rdata <= '0;
    end
  end

endmodule
