// APB3 register file. We decode each transfer at the edge that ends its setup phase and load the
// response registers then, so ID, STATUS and CMD_OPEN answer without a wait state. A counter read
// holds pready low through the whole request and acknowledge handshake, so the crossing is idle
// again when the read ends, and it ends with an error when the core drops out of ready meanwhile.
module rob_apb_regs
  import rob_pkg::*;
(
  input  logic        pclk,
  input  logic        rst_n,

  // APB3
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Counter crossing
  output logic        request,
  output logic [2:0]  select,
  input  logic        acknowledge,
  input  logic        core_ready,
  input  logic [31:0] counter_data,

  // Command queue
  output logic        open_push,
  output logic [15:0] open_data,
  input  logic        open_full,
  input  logic        open_ready
);

  localparam logic [31:0] ID_VALUE = 32'h524F_4201;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_CMD_OPEN = 12'h008;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h010;
  localparam logic [11:0] ADDR_COMPLETION_COUNT = 12'h020;

  logic        busy;
  logic        decode;
  logic        draining;
  logic        ready_bit;
  logic [31:0] status_word;
  logic        counter_address;
  logic        open_valid;
  logic [7:0]  open_tag;
  logic [7:0]  open_length;
  logic        open_error;

  // A setup phase in the last cycles of the reset synchronizer is missed, so we also take a
  // transfer that we first see in its access phase. It then answers after one wait state.
  assign decode = apb_psel && !busy;

  // Decode
  assign ready_bit = core_ready && open_ready && !acknowledge;
  assign status_word = {16'd0, 8'(COMMANDS), 6'd0, open_full, ready_bit};
  assign counter_address = apb_paddr >= ADDR_DROP_COUNT && apb_paddr <= ADDR_COMPLETION_COUNT && apb_paddr[1:0] == 2'd0;

  assign open_tag = apb_pwdata[7:0];
  assign open_length = apb_pwdata[15:8];
  assign open_valid = open_length != 8'd0 && open_length <= 8'(MAX_LENGTH) && 32'(open_tag[7:2]) < COMMANDS;
  assign open_error = !ready_bit || open_full || !open_valid;

  assign open_push = decode && apb_pwrite && apb_paddr == ADDR_CMD_OPEN && !open_error;
  assign open_data = {open_length, open_tag};

  // Response and counter request
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      apb_prdata <= '0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      request <= 1'b0;
      select <= '0;
      busy <= 1'b0;
      draining <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      if (apb_pready && apb_penable) begin
        busy <= 1'b0;
      end else if (decode) begin
        busy <= 1'b1;
      end
      if (request) begin
        if (acknowledge) begin
          request <= 1'b0;
          draining <= 1'b1;
          apb_prdata <= counter_data;
        end else if (!core_ready) begin
          request <= 1'b0;
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata <= '0;
        end
      end else if (draining) begin
        if (!acknowledge) begin
          draining <= 1'b0;
          apb_pready <= 1'b1;
        end
      end else if (decode) begin
        apb_prdata <= '0;
        if (apb_pwrite) begin
          apb_pready <= 1'b1;
          apb_pslverr <= apb_paddr != ADDR_CMD_OPEN || open_error;
        end else if (apb_paddr == ADDR_ID) begin
          apb_pready <= 1'b1;
          apb_prdata <= ID_VALUE;
        end else if (apb_paddr == ADDR_STATUS) begin
          apb_pready <= 1'b1;
          apb_prdata <= status_word;
        end else if (apb_paddr == ADDR_CMD_OPEN) begin
          apb_pready <= 1'b1;
        end else if (counter_address && ready_bit) begin
          request <= 1'b1;
          select <= 3'(apb_paddr[11:2] - ADDR_DROP_COUNT[11:2]);
        end else begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
        end
      end
    end
  end

endmodule
