// CRC-16/T10-DIF over one 64-bit beat, bytes 7:0 first
module rob_crc16 (
  input  logic [15:0] crc_in,
  input  logic [63:0] data,
  output logic [15:0] crc_out
);

  localparam logic [15:0] POLYNOMIAL = 16'h8BB7;

  function automatic logic [15:0] serial(input logic [15:0] state, input logic [63:0] beat);
    serial = state;
    for (int i = 0; i < 8; i++) begin
      serial = serial ^ {beat[8*i +: 8], 8'h00};
      for (int k = 0; k < 8; k++) begin
        serial = serial[15] ? {serial[14:0], 1'b0} ^ POLYNOMIAL : {serial[14:0], 1'b0};
      end
    end
  endfunction

  // Which of {crc_in, data} feed each output bit
  function automatic logic [15:0][79:0] taps();
    logic [15:0] column;
    taps = '0;
    for (int j = 0; j < 80; j++) begin
      column = j < 64 ? serial(16'h0000, 64'd1 << j) : serial(16'd1 << (j - 64), 64'd0);
      for (int i = 0; i < 16; i++) begin
        taps[i][j] = column[i];
      end
    end
  endfunction

  localparam logic [15:0][79:0] TAPS = taps();

  // The loop above unrolls into a chain that synthesis does not rebalance, so
  // each bit is written as one XOR reduction to get a tree of about six levels.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      crc_out[i] = ^({crc_in, data} & TAPS[i]);
    end
  end

endmodule
