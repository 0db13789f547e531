// Channel crossbar. Each slice lane (index 2s+L) has a round-robin over the four channels of
// parity L whose current beat targets slice s, and takes one beat a cycle into its lane register.
// We count the beats of every channel, so a sector ends at beat 63 whatever ch_last says, and we
// steer the rest of a sector by the slice latched at its first beat. A first beat is granted only
// while the lane's free-slot count, fed by the registered credit pulses, is nonzero.
module rob_crossbar
  import rob_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Beats from the channel registers
  input  logic [CHANNELS-1:0]           beat_valid,
  output logic [CHANNELS-1:0]           beat_pop,
  input  logic [CHANNELS-1:0][63:0]     beat_data,
  input  logic [CHANNELS-1:0][7:0]      beat_tag,
  input  logic [CHANNELS-1:0][6:0]      beat_offset,
  input  logic [CHANNELS-1:0]           beat_last,
  input  logic [CHANNELS-1:0][15:0]     beat_guard,

  // Slice lanes
  output logic [2*SLICES-1:0]           lane_valid,
  output logic [2*SLICES-1:0][1:0]      lane_channel,
  output logic [2*SLICES-1:0][5:0]      lane_cmd,
  output logic [2*SLICES-1:0][6:0]      lane_offset,
  output logic [2*SLICES-1:0]           lane_last,
  output logic [2*SLICES-1:0]           lane_error,
  output logic [2*SLICES-1:0][15:0]     lane_guard,
  output logic [2*SLICES-1:0][63:0]     lane_data,

  // Slot credits
  input  logic [2*SLICES-1:0]           free_valid,
  output logic [2*SLICES-1:0]           crd_valid
);

  localparam int LANES = 2 * SLICES;

  // Sector state of each channel
  logic [CHANNELS-1:0][5:0] beat_count;
  logic [CHANNELS-1:0]      first;
  logic [CHANNELS-1:0]      framing;
  logic [CHANNELS-1:0][1:0] sector_slice;
  logic [CHANNELS-1:0][5:0] sector_cmd;
  logic [CHANNELS-1:0][6:0] sector_offset;

  // Fields of the current beat of each channel
  logic [CHANNELS-1:0][1:0] target;
  logic [CHANNELS-1:0][5:0] current_cmd;
  logic [CHANNELS-1:0][6:0] current_offset;
  logic [CHANNELS-1:0]      current_last;
  logic [CHANNELS-1:0]      current_error;

  // Arbitration and credits
  logic [LANES-1:0][3:0]    request;
  logic [LANES-1:0][3:0]    grant;
  logic [LANES-1:0]         granted;
  logic [LANES-1:0]         first_granted;
  logic [LANES-1:0][3:0]    free_count;
  logic [LANES-1:0]         crd_q;

  // Lane register inputs
  logic [LANES-1:0][1:0]    next_channel;
  logic [LANES-1:0][5:0]    next_cmd;
  logic [LANES-1:0][6:0]    next_offset;
  logic [LANES-1:0]         next_last;
  logic [LANES-1:0]         next_error;
  logic [LANES-1:0][15:0]   next_guard;
  logic [LANES-1:0][63:0]   next_data;

  // Current beat
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      target[c] = first[c] ? beat_tag[c][1:0] : sector_slice[c];
      current_cmd[c] = first[c] ? beat_tag[c][7:2] : sector_cmd[c];
      current_offset[c] = first[c] ? beat_offset[c] : sector_offset[c];
      current_last[c] = &beat_count[c];
      current_error[c] = current_last[c] && (framing[c] || !beat_last[c]);
    end
  end

  // Requests of each lane
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int l = 0; l < 2; l++) begin
        for (int k = 0; k < 4; k++) begin
          request[2*s+l][k] = beat_valid[2*k+l] && target[2*k+l] == 2'(s) && (!first[2*k+l] || free_count[2*s+l] != '0);
        end
      end
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_arbiter
    rob_round_robin u_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .request(request[i]),
      .advance(1'b1),
      .grant(grant[i])
    );
  end

  // Channel pops
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      beat_pop[c] = 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        beat_pop[c] = beat_pop[c] | grant[2*s+c%2][c/2];
      end
    end
  end

  // Lane register inputs from the granted channel
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      granted[i] = |grant[i];
      first_granted[i] = 1'b0;
      next_channel[i] = '0;
      next_cmd[i] = '0;
      next_offset[i] = '0;
      next_last[i] = 1'b0;
      next_error[i] = 1'b0;
      next_guard[i] = '0;
      next_data[i] = '0;
      for (int k = 0; k < 4; k++) begin
        first_granted[i] = first_granted[i] | grant[i][k] & first[2*k+i%2];
        next_channel[i] = next_channel[i] | {2{grant[i][k]}} & 2'(k);
        next_cmd[i] = next_cmd[i] | {6{grant[i][k]}} & current_cmd[2*k+i%2];
        next_offset[i] = next_offset[i] | {7{grant[i][k]}} & current_offset[2*k+i%2];
        next_last[i] = next_last[i] | grant[i][k] & current_last[2*k+i%2];
        next_error[i] = next_error[i] | grant[i][k] & current_error[2*k+i%2];
        next_guard[i] = next_guard[i] | {16{grant[i][k]}} & beat_guard[2*k+i%2];
        next_data[i] = next_data[i] | {64{grant[i][k]}} & beat_data[2*k+i%2];
      end
    end
  end

  // Channel sector state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
      first <= '1;
      framing <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (beat_pop[c]) begin
          beat_count[c] <= beat_count[c] + 6'd1;
          first[c] <= current_last[c];
          framing[c] <= !current_last[c] && (framing[c] || beat_last[c]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (beat_pop[c] && first[c]) begin
        sector_slice[c] <= beat_tag[c][1:0];
        sector_cmd[c] <= beat_tag[c][7:2];
        sector_offset[c] <= beat_offset[c];
      end
    end
  end

  // Free-slot counts and credit outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_count <= '0;
      crd_q <= '0;
    end else begin
      crd_q <= free_valid;
      for (int i = 0; i < LANES; i++) begin
        free_count[i] <= free_count[i] + 4'(crd_q[i]) - 4'(first_granted[i]);
      end
    end
  end

  assign crd_valid = crd_q;

  // Lane registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= '0;
      lane_channel <= '0;
      lane_cmd <= '0;
      lane_offset <= '0;
      lane_last <= '0;
      lane_error <= '0;
      lane_guard <= '0;
      lane_data <= '0;
    end else begin
      lane_valid <= granted;
      for (int i = 0; i < LANES; i++) begin
        if (granted[i]) begin
          lane_channel[i] <= next_channel[i];
          lane_cmd[i] <= next_cmd[i];
          lane_offset[i] <= next_offset[i];
          lane_last[i] <= next_last[i];
          lane_error[i] <= next_error[i];
          lane_guard[i] <= next_guard[i];
          lane_data[i] <= next_data[i];
        end
      end
    end
  end

endmodule
