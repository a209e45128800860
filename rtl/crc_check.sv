// Serial frame CRC check: CRC-12 for full rate, CRC-8 for half rate, both
// preset to all ones. Information bits run through the register, and each
// following CRC bit is compared with the register's top bit as it shifts out.
module crc_check (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic full_rate,
  input  logic bit_valid,
  input  logic bit_value,
  input  logic check_phase,
  output logic pass
);

  localparam logic [11:0] POLY_12 = 12'hF13;
  localparam logic [11:0] POLY_8 = 12'h09B;

  logic [11:0] remainder;
  logic        mismatch;
  logic        top;
  logic [11:0] shifted;

  assign top = full_rate ? remainder[11] : remainder[7];
  assign shifted = full_rate ? {remainder[10:0], 1'b0} : {4'd0, remainder[6:0], 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      mismatch <= 1'b0;
    end else if (start) begin
      remainder <= '1;
      mismatch <= 1'b0;
    end else if (bit_valid) begin
      if (!check_phase) begin
        remainder <= shifted ^ ((bit_value ^ top) ? (full_rate ? POLY_12 : POLY_8) : 12'd0);
      end else begin
        remainder <= shifted;
        mismatch <= mismatch | (bit_value ^ top);
      end
    end
  end

  assign pass = ~mismatch;

endmodule
