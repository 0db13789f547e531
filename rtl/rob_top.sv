module rob_top
  import rob_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out,

  // Channel streams (south)
  input  logic [7:0]   ch_valid,
  output logic [7:0]   ch_ready,
  input  logic [511:0] ch_data,
  input  logic [63:0]  ch_tag,
  input  logic [55:0]  ch_offset,
  input  logic [7:0]   ch_last,
  input  logic [127:0] ch_guard,

  // Slot credits (south)
  output logic [7:0]   crd_valid,

  // Host stream (north)
  output logic         host_tvalid,
  input  logic         host_tready,
  output logic [63:0]  host_tdata,
  output logic         host_tlast,
  output logic [7:0]   host_tid,
  output logic [8:0]   host_tuser,

  // Completions (north)
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [15:0]  cpl_data,

  // APB3 on pclk (north)
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Passthrough bus (north in, south out)
  input  logic [143:0] pt_in,
  output logic [143:0] pt_out
);

  // Resets
  logic              core_rst_n;
  logic              apb_rst_n;
  logic              fifo_write_rst_n;
  logic              fifo_read_rst_n;
  logic [SLICES-1:0] slice_rst_n;

  rob_reset_ctrl u_reset_ctrl (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .test_mode(test_mode),
    .core_rst_n(core_rst_n),
    .apb_rst_n(apb_rst_n),
    .fifo_write_rst_n(fifo_write_rst_n),
    .fifo_read_rst_n(fifo_read_rst_n),
    .slice_rst_n(slice_rst_n)
  );

  // Channel registers and crossbar
  logic                      core_ready;
  logic [CHANNELS-1:0]       beat_valid;
  logic [CHANNELS-1:0]       beat_pop;
  logic [CHANNELS-1:0][63:0] beat_data;
  logic [CHANNELS-1:0][7:0]  beat_tag;
  logic [CHANNELS-1:0][6:0]  beat_offset;
  logic [CHANNELS-1:0]       beat_last;
  logic [CHANNELS-1:0][15:0] beat_guard;

  logic [2*SLICES-1:0]       lane_valid;
  logic [2*SLICES-1:0][1:0]  lane_channel;
  logic [2*SLICES-1:0][5:0]  lane_cmd;
  logic [2*SLICES-1:0][6:0]  lane_offset;
  logic [2*SLICES-1:0]       lane_last;
  logic [2*SLICES-1:0]       lane_error;
  logic [2*SLICES-1:0][15:0] lane_guard;
  logic [2*SLICES-1:0][63:0] lane_data;
  logic [2*SLICES-1:0]       free_valid;

  rob_channel_reg u_channel_reg (
    .clk(clk),
    .rst_n(core_rst_n),
    .enable(core_ready),
    .ch_valid(ch_valid),
    .ch_ready(ch_ready),
    .ch_data(ch_data),
    .ch_tag(ch_tag),
    .ch_offset(ch_offset),
    .ch_last(ch_last),
    .ch_guard(ch_guard),
    .beat_valid(beat_valid),
    .beat_pop(beat_pop),
    .beat_data(beat_data),
    .beat_tag(beat_tag),
    .beat_offset(beat_offset),
    .beat_last(beat_last),
    .beat_guard(beat_guard)
  );

  rob_crossbar u_crossbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .beat_valid(beat_valid),
    .beat_pop(beat_pop),
    .beat_data(beat_data),
    .beat_tag(beat_tag),
    .beat_offset(beat_offset),
    .beat_last(beat_last),
    .beat_guard(beat_guard),
    .lane_valid(lane_valid),
    .lane_channel(lane_channel),
    .lane_cmd(lane_cmd),
    .lane_offset(lane_offset),
    .lane_last(lane_last),
    .lane_error(lane_error),
    .lane_guard(lane_guard),
    .lane_data(lane_data),
    .free_valid(free_valid),
    .crd_valid(crd_valid)
  );

  // Slices
  logic [SLICES-1:0]       out_valid;
  logic [SLICES-1:0]       out_ready;
  logic [SLICES-1:0][63:0] out_data;
  logic [SLICES-1:0]       out_last;
  logic [SLICES-1:0][5:0]  out_cmd;
  logic [SLICES-1:0][6:0]  out_offset;
  logic [SLICES-1:0]       out_final;
  logic [SLICES-1:0]       out_error;
  logic [SLICES-1:0][7:0]  out_status;
  logic [SLICES-1:0]       cmd_valid;
  logic [5:0]              cmd_index;
  logic [7:0]              cmd_length;
  logic [SLICES-1:0]       stat_ready;
  logic [SLICES-1:0]       stat_drop;
  logic [SLICES-1:0]       stat_frame;
  logic [SLICES-1:0]       stat_crc;

  rob_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .lane0_valid(lane_valid[0]),
    .lane0_channel(lane_channel[0]),
    .lane0_cmd(lane_cmd[0]),
    .lane0_offset(lane_offset[0]),
    .lane0_last(lane_last[0]),
    .lane0_error(lane_error[0]),
    .lane0_guard(lane_guard[0]),
    .lane0_data(lane_data[0]),
    .lane1_valid(lane_valid[1]),
    .lane1_channel(lane_channel[1]),
    .lane1_cmd(lane_cmd[1]),
    .lane1_offset(lane_offset[1]),
    .lane1_last(lane_last[1]),
    .lane1_error(lane_error[1]),
    .lane1_guard(lane_guard[1]),
    .lane1_data(lane_data[1]),
    .out_valid(out_valid[0]),
    .out_ready(out_ready[0]),
    .out_data(out_data[0]),
    .out_last(out_last[0]),
    .out_cmd(out_cmd[0]),
    .out_offset(out_offset[0]),
    .out_final(out_final[0]),
    .out_error(out_error[0]),
    .out_status(out_status[0]),
    .free_valid(free_valid[1:0]),
    .cmd_valid(cmd_valid[0]),
    .cmd_index(cmd_index),
    .cmd_length(cmd_length),
    .stat_ready(stat_ready[0]),
    .stat_drop(stat_drop[0]),
    .stat_frame(stat_frame[0]),
    .stat_crc(stat_crc[0])
  );

  rob_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_rst_n[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .lane0_valid(lane_valid[2]),
    .lane0_channel(lane_channel[2]),
    .lane0_cmd(lane_cmd[2]),
    .lane0_offset(lane_offset[2]),
    .lane0_last(lane_last[2]),
    .lane0_error(lane_error[2]),
    .lane0_guard(lane_guard[2]),
    .lane0_data(lane_data[2]),
    .lane1_valid(lane_valid[3]),
    .lane1_channel(lane_channel[3]),
    .lane1_cmd(lane_cmd[3]),
    .lane1_offset(lane_offset[3]),
    .lane1_last(lane_last[3]),
    .lane1_error(lane_error[3]),
    .lane1_guard(lane_guard[3]),
    .lane1_data(lane_data[3]),
    .out_valid(out_valid[1]),
    .out_ready(out_ready[1]),
    .out_data(out_data[1]),
    .out_last(out_last[1]),
    .out_cmd(out_cmd[1]),
    .out_offset(out_offset[1]),
    .out_final(out_final[1]),
    .out_error(out_error[1]),
    .out_status(out_status[1]),
    .free_valid(free_valid[3:2]),
    .cmd_valid(cmd_valid[1]),
    .cmd_index(cmd_index),
    .cmd_length(cmd_length),
    .stat_ready(stat_ready[1]),
    .stat_drop(stat_drop[1]),
    .stat_frame(stat_frame[1]),
    .stat_crc(stat_crc[1])
  );

  rob_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_rst_n[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .lane0_valid(lane_valid[4]),
    .lane0_channel(lane_channel[4]),
    .lane0_cmd(lane_cmd[4]),
    .lane0_offset(lane_offset[4]),
    .lane0_last(lane_last[4]),
    .lane0_error(lane_error[4]),
    .lane0_guard(lane_guard[4]),
    .lane0_data(lane_data[4]),
    .lane1_valid(lane_valid[5]),
    .lane1_channel(lane_channel[5]),
    .lane1_cmd(lane_cmd[5]),
    .lane1_offset(lane_offset[5]),
    .lane1_last(lane_last[5]),
    .lane1_error(lane_error[5]),
    .lane1_guard(lane_guard[5]),
    .lane1_data(lane_data[5]),
    .out_valid(out_valid[2]),
    .out_ready(out_ready[2]),
    .out_data(out_data[2]),
    .out_last(out_last[2]),
    .out_cmd(out_cmd[2]),
    .out_offset(out_offset[2]),
    .out_final(out_final[2]),
    .out_error(out_error[2]),
    .out_status(out_status[2]),
    .free_valid(free_valid[5:4]),
    .cmd_valid(cmd_valid[2]),
    .cmd_index(cmd_index),
    .cmd_length(cmd_length),
    .stat_ready(stat_ready[2]),
    .stat_drop(stat_drop[2]),
    .stat_frame(stat_frame[2]),
    .stat_crc(stat_crc[2])
  );

  rob_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_rst_n[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .lane0_valid(lane_valid[6]),
    .lane0_channel(lane_channel[6]),
    .lane0_cmd(lane_cmd[6]),
    .lane0_offset(lane_offset[6]),
    .lane0_last(lane_last[6]),
    .lane0_error(lane_error[6]),
    .lane0_guard(lane_guard[6]),
    .lane0_data(lane_data[6]),
    .lane1_valid(lane_valid[7]),
    .lane1_channel(lane_channel[7]),
    .lane1_cmd(lane_cmd[7]),
    .lane1_offset(lane_offset[7]),
    .lane1_last(lane_last[7]),
    .lane1_error(lane_error[7]),
    .lane1_guard(lane_guard[7]),
    .lane1_data(lane_data[7]),
    .out_valid(out_valid[3]),
    .out_ready(out_ready[3]),
    .out_data(out_data[3]),
    .out_last(out_last[3]),
    .out_cmd(out_cmd[3]),
    .out_offset(out_offset[3]),
    .out_final(out_final[3]),
    .out_error(out_error[3]),
    .out_status(out_status[3]),
    .free_valid(free_valid[7:6]),
    .cmd_valid(cmd_valid[3]),
    .cmd_index(cmd_index),
    .cmd_length(cmd_length),
    .stat_ready(stat_ready[3]),
    .stat_drop(stat_drop[3]),
    .stat_frame(stat_frame[3]),
    .stat_crc(stat_crc[3])
  );

  // Host merge and completions
  logic        completion_valid;
  logic [15:0] completion_data;
  logic        completion_released;
  logic        sector_sent;

  rob_merge u_merge (
    .clk(clk),
    .rst_n(core_rst_n),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .out_cmd(out_cmd),
    .out_offset(out_offset),
    .out_final(out_final),
    .out_error(out_error),
    .out_status(out_status),
    .host_tvalid(host_tvalid),
    .host_tready(host_tready),
    .host_tdata(host_tdata),
    .host_tlast(host_tlast),
    .host_tid(host_tid),
    .host_tuser(host_tuser),
    .completion_valid(completion_valid),
    .completion_data(completion_data),
    .completion_released(completion_released),
    .sector_sent(sector_sent)
  );

  rob_completion_fifo u_completion_fifo (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .push(completion_valid),
    .push_data(completion_data),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .released(completion_released)
  );

  // Counters and status crossing
  logic        counter_request;
  logic [2:0]  counter_select;
  logic        counter_acknowledge;
  logic        core_ready_sync;
  logic [31:0] counter_data;

  rob_counter_cdc u_counter_cdc (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .stat_ready(stat_ready),
    .stat_drop(stat_drop),
    .stat_frame(stat_frame),
    .stat_crc(stat_crc),
    .sector_sent(sector_sent),
    .completion_pushed(completion_valid),
    .core_ready(core_ready),
    .pclk(pclk),
    .apb_rst_n(apb_rst_n),
    .request(counter_request),
    .select(counter_select),
    .acknowledge(counter_acknowledge),
    .ready(core_ready_sync),
    .read_data(counter_data)
  );

  // Register file and command queue
  logic        open_push;
  logic [15:0] open_data;
  logic        open_full;
  logic        open_ready;
  logic        command_valid;
  logic [15:0] command_data;
  logic        command_pop;

  rob_apb_regs u_apb_regs (
    .pclk(pclk),
    .rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .request(counter_request),
    .select(counter_select),
    .acknowledge(counter_acknowledge),
    .core_ready(core_ready_sync),
    .counter_data(counter_data),
    .open_push(open_push),
    .open_data(open_data),
    .open_full(open_full),
    .open_ready(open_ready)
  );

  rob_cmd_fifo u_cmd_fifo (
    .pclk(pclk),
    .write_rst_n(fifo_write_rst_n),
    .scan_en(scan_en),
    .push(open_push),
    .push_data(open_data),
    .full(open_full),
    .write_ready(open_ready),
    .clk(clk),
    .read_rst_n(fifo_read_rst_n),
    .read_valid(command_valid),
    .read_data(command_data),
    .pop(command_pop)
  );

  rob_dispatch u_dispatch (
    .clk(clk),
    .rst_n(core_rst_n),
    .command_valid(command_valid),
    .command_data(command_data),
    .command_pop(command_pop),
    .cmd_valid(cmd_valid),
    .cmd_index(cmd_index),
    .cmd_length(cmd_length)
  );

  // Passthrough
  rob_passthrough u_passthrough (
    .clk(clk),
    .pt_in(pt_in),
    .pt_out(pt_out)
  );

  // Top chains are stitched in after synthesis
  assign scan_out[20:16] = '0;

endmodule
