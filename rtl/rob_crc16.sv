// CRC-16/T10-DIF over one 64-bit beat, bytes 7:0 first
module rob_crc16 (
  input  logic [15:0] crc_in,
  input  logic [63:0] data,
  output logic [15:0] crc_out
);

  localparam logic [15:0] POLYNOMIAL = 16'h8BB7;

  always_comb begin
    crc_out = crc_in;
    for (int i = 0; i < 8; i++) begin
      crc_out = crc_out ^ {data[8*i +: 8], 8'h00};
      for (int k = 0; k < 8; k++) begin
        crc_out = crc_out[15] ? {crc_out[14:0], 1'b0} ^ POLYNOMIAL : {crc_out[14:0], 1'b0};
      end
    end
  end

endmodule
