// Event counters in the core domain and their read path to pclk. A read raises request, which we
// synchronize into clk. In the first cycle it is seen we copy the chosen counter into a holding
// register and raise acknowledge. The holding register changes only on that copy, so pclk can
// take it as soon as acknowledge arrives. The core's ready state crosses through its own synchronizer.
module rob_counter_cdc
  import rob_pkg::*;
(
  // Core side
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [SLICES-1:0] stat_ready,
  input  logic [SLICES-1:0] stat_drop,
  input  logic [SLICES-1:0] stat_frame,
  input  logic [SLICES-1:0] stat_crc,
  input  logic              sector_sent,
  input  logic              completion_pushed,
  output logic              core_ready,

  // APB side
  input  logic              pclk,
  input  logic              apb_rst_n,
  input  logic              request,
  input  logic [2:0]        select,
  output logic              acknowledge,
  output logic              ready,
  output logic [31:0]       read_data
);

  localparam int COUNTERS = 5;

  logic [SLICES-1:0]         drop_q;
  logic [SLICES-1:0]         frame_q;
  logic [SLICES-1:0]         crc_q;
  logic [COUNTERS-1:0][2:0]  increment;
  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0]       counter_clk;
  logic                      request_sync;
  logic                      acknowledge_q;
  logic                      capture;
  logic                      holding_clk;
  logic [31:0]               holding;
  logic [31:0]               selected;

  // Slice status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      drop_q <= '0;
      frame_q <= '0;
      crc_q <= '0;
    end else begin
      core_ready <= &stat_ready;
      drop_q <= stat_drop;
      frame_q <= stat_frame;
      crc_q <= stat_crc;
    end
  end

  // Counters in register-map order
  always_comb begin
    increment[0] = 3'(drop_q[0]) + 3'(drop_q[1]) + 3'(drop_q[2]) + 3'(drop_q[3]);
    increment[1] = 3'(frame_q[0]) + 3'(frame_q[1]) + 3'(frame_q[2]) + 3'(frame_q[3]);
    increment[2] = 3'(crc_q[0]) + 3'(crc_q[1]) + 3'(crc_q[2]) + 3'(crc_q[3]);
    increment[3] = 3'(sector_sent);
    increment[4] = 3'(completion_pushed);
  end

  // The gates also open during reset. A simulation that starts with the reset already low has no
  // reset edge, and a closed gate would then leave the counters at their random start values.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    rob_clock_gate u_gate (
      .clk(clk),
      .enable(increment[i] != '0 || !rst_n),
      .test_enable(scan_en),
      .gated_clk(counter_clk[i])
    );

    always_ff @(posedge counter_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        counter[i] <= '0;
      end else begin
        counter[i] <= counter[i] + 32'(increment[i]);
      end
    end
  end

  // Read handshake, core side
  rob_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_q <= 1'b0;
    end else begin
      acknowledge_q <= request_sync;
    end
  end

  assign capture = request_sync && !acknowledge_q;

  always_comb begin
    case (select)
      3'd0: selected = counter[0];
      3'd1: selected = counter[1];
      3'd2: selected = counter[2];
      3'd3: selected = counter[3];
      default: selected = counter[4];
    endcase
  end

  rob_clock_gate u_holding_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(holding_clk)
  );

  // No reset, so a core reset can never change the word while pclk takes it
  always_ff @(posedge holding_clk) begin
    holding <= selected;
  end

  // APB side
  rob_sync u_acknowledge_sync (
    .clk(pclk),
    .rst_n(apb_rst_n),
    .d(acknowledge_q),
    .q(acknowledge)
  );

  rob_sync u_ready_sync (
    .clk(pclk),
    .rst_n(apb_rst_n),
    .d(core_ready),
    .q(ready)
  );

  assign read_data = holding;

endmodule
