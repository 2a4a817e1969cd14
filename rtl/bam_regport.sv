// Register port on clk_reg: the four-phase handshake, the clk_reg registers and the rate switch.
// Local registers answer within a few cycles. A core register access is held here (address, data, direction and
// CAL_ADDR) and crosses as a level request and acknowledge, each through a synchronizer in the receiving domain.
// A rate switch asks the core to pause and hands the new select to the clock mux once the core shows paused, or at
// once with the force bit.
module bam_regport
  import bam_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        chip_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,
  output logic        core_req,
  output logic        core_we,
  output logic [7:0]  core_addr,
  output logic [15:0] core_wdata,
  output logic [8:0]  core_cal_addr,
  input  logic        core_ack,
  input  logic [15:0] core_rdata,
  output logic        mux_select,
  output logic        force_recover,
  output logic        pause_request,
  input  logic        core_paused,
  input  logic        gate_on_a,
  input  logic        gate_on_b,
  input  logic        running_a,
  input  logic        running_b
);

  typedef enum logic [1:0] {
    IDLE,
    CORE_WAIT,
    ACK
  } state_t;

  state_t state;
  logic req_q;
  logic we_q;
  logic [7:0] addr_q;
  logic [15:0] wdata_q;
  logic ack_sync;
  logic paused_sync;
  logic [8:0] cal_addr;
  logic rate_select;
  logic switch_pending;
  logic local_access;
  logic core_start;
  logic rate_write;
  logic [15:0] local_rdata;

  // Port input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    we_q <= reg_we;
    addr_q <= reg_addr;
    wdata_q <= reg_wdata;
  end

  // The acknowledge synchronizer resets high, so that after our own reset a new core access waits until the core's
  // acknowledge has been seen low.
  bam_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_ack_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (core_ack),
    .q    (ack_sync)
  );

  bam_sync u_paused_sync (
    .clk  (clk),
    .rst_n(chip_rst_n),
    .d    (core_paused),
    .q    (paused_sync)
  );

  // Access decode
  assign local_access = (state == IDLE) && req_q && !is_core_addr(addr_q);
  assign core_start = (state == IDLE) && req_q && is_core_addr(addr_q) && !core_req && !ack_sync;
  assign rate_write = local_access && we_q && (addr_q == ADDR_RATE);

  always_comb begin
    case (addr_q)
      ADDR_ID: local_rdata = ID_VALUE;
      ADDR_RATE: local_rdata = {15'd0, rate_select};
      ADDR_CLK_STATUS: local_rdata = {10'd0, running_b, running_a, paused_sync, switch_pending, gate_on_b, gate_on_a};
      ADDR_CAL_ADDR: local_rdata = {7'd0, cal_addr};
      default: local_rdata = 16'd0;
    endcase
  end

  // Handshake sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      core_req <= 1'b0;
      cal_addr <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (local_access) begin
            reg_ack <= 1'b1;
            reg_rdata <= we_q ? 16'd0 : local_rdata;
            if (we_q && (addr_q == ADDR_CAL_ADDR)) begin
              cal_addr <= wdata_q[8:0];
            end
            state <= ACK;
          end else if (core_start) begin
            core_req <= 1'b1;
            state <= CORE_WAIT;
          end
        end

        CORE_WAIT: begin
          if (ack_sync) begin
            core_req <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= core_we ? 16'd0 : core_rdata;
            if (core_addr == ADDR_CAL_DATA) begin
              cal_addr <= cal_addr + 9'd1;
            end
            state <= ACK;
          end
        end

        default: begin
          if (!req_q) begin
            reg_ack <= 1'b0;
            reg_rdata <= '0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // The held access has no reset, because the core may still be reading it after a reset of this port.
  always_ff @(posedge clk) begin
    if (core_start) begin
      core_we <= we_q;
      core_addr <= addr_q;
      core_wdata <= wdata_q;
      core_cal_addr <= cal_addr;
    end
  end

  // Rate switch, cleared by the chip reset only
  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      rate_select <= 1'b0;
      mux_select <= 1'b0;
      force_recover <= 1'b0;
      pause_request <= 1'b0;
    end else begin
      if (rate_write) begin
        rate_select <= wdata_q[0];
        force_recover <= wdata_q[1];
        if (wdata_q[1]) begin
          mux_select <= wdata_q[0];
        end
      end else if (pause_request && paused_sync && (rate_select != mux_select)) begin
        mux_select <= rate_select;
      end

      pause_request <= (rate_select != mux_select) && !force_recover && !(rate_write && wdata_q[1]);
    end
  end

  assign switch_pending = (rate_select != mux_select) || pause_request;

endmodule
