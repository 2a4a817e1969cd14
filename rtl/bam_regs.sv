// Core side of the register port and the core registers.
// The request from clk_reg is synchronized, the held access is captured once, and the access is performed once per
// request before the acknowledge rises. Only the chip reset clears the acknowledge, and the read data has no reset,
// so both hold through a core reset until clk_reg has taken them, while a core reset before the acknowledge makes
// the core perform the access again. Counters saturate and sticky bits collect unit events.
module bam_regs
  import bam_pkg::*;
#(
  parameter int CAL_READ_LATENCY = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             chip_rst_n,
  input  logic             core_req,
  input  logic             core_we,
  input  logic [7:0]       core_addr,
  input  logic [15:0]      core_wdata,
  input  logic [8:0]       core_cal_addr,
  output logic             core_ack,
  output logic [15:0]      core_rdata,
  output logic [3:0]       channel_enable,
  output logic             avg_enable,
  output logic             track_enable,
  output logic             resume,
  output logic [3:0][3:0]  scale,
  output logic [3:0][1:0]  delay_minus_one,
  output logic [3:0][11:0] threshold,
  output logic [1:0]       track_ch,
  output logic [15:0]      track_setpoint,
  output logic [3:0]       track_gain,
  output logic [8:0]       track_slot,
  output logic [15:0]      avg_turns,
  output logic [3:0]       cal_write,
  output logic [3:0]       cal_read,
  output logic [6:0]       cal_entry,
  output logic [15:0]      cal_wdata,
  input  logic [3:0][15:0] cal_rdata,
  input  logic [15:0]      track_drift,
  input  logic [11:0]      track_corr,
  input  logic             turn_error_event,
  input  logic             corr_saturated,
  input  logic             drain_busy,
  input  logic             turn_skipped,
  input  logic             waiting_marker,
  input  logic             paused,
  input  logic [3:0]       missed,
  input  logic             frame_made
);

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    CAL_WAIT
  } state_t;

  // A CAL_DATA write enters the phase unit's write stage at the edge that ends EXECUTE and its entry one edge later,
  // so its acknowledge rises one edge after that.
  localparam int CAL_WRITE_LATENCY = 2;
  localparam int LONGEST_WAIT = (CAL_READ_LATENCY > CAL_WRITE_LATENCY) ? CAL_READ_LATENCY : CAL_WRITE_LATENCY;
  localparam int WAIT_BITS = $clog2(LONGEST_WAIT + 1);

  state_t state;
  logic req_sync;
  logic access_start;
  logic access_done;
  logic cmd_we;
  logic [7:0] cmd_addr;
  logic [15:0] cmd_wdata;
  logic [8:0] cmd_cal_addr;
  logic [1:0] cmd_channel;
  logic [WAIT_BITS-1:0] wait_count;
  logic write_strobe;
  logic cal_access;
  logic turn_error_sticky;
  logic overrun_sticky;
  logic saturated_sticky;
  logic status_write;
  logic [3:0][15:0] missed_count;
  logic [15:0] skipped_count;
  logic [15:0] frame_count;
  logic [15:0] read_value;

  bam_sync u_req_sync (
    .clk  (clk),
    .rst_n(chip_rst_n),
    .d    (core_req),
    .q    (req_sync)
  );

  // Handshake sequence
  assign cmd_channel = cmd_cal_addr[8:7];
  assign cal_access = (cmd_addr == ADDR_CAL_DATA);
  assign write_strobe = (state == EXECUTE) && cmd_we;
  assign access_start = (state == IDLE) && req_sync && !core_ack;
  assign access_done = ((state == EXECUTE) && !cal_access) || ((state == CAL_WAIT) && (wait_count == WAIT_BITS'(1)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (access_start) begin
            state <= EXECUTE;
          end
        end

        EXECUTE: begin
          if (cal_access) begin
            wait_count <= cmd_we ? WAIT_BITS'(CAL_WRITE_LATENCY) : WAIT_BITS'(CAL_READ_LATENCY);
            state <= CAL_WAIT;
          end else begin
            state <= IDLE;
          end
        end

        default: begin
          if (wait_count == WAIT_BITS'(1)) begin
            state <= IDLE;
          end else begin
            wait_count <= wait_count - WAIT_BITS'(1);
          end
        end
      endcase
    end
  end

  // The acknowledge stays up until the request falls, through a core reset.
  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      core_ack <= 1'b0;
    end else if (access_done) begin
      core_ack <= 1'b1;
    end else if (!req_sync) begin
      core_ack <= 1'b0;
    end
  end

  // Read data changes only as the acknowledge rises, and has no reset.
  always_ff @(posedge clk) begin
    if (access_done) begin
      if (cmd_we || (cal_access && channel_enable[cmd_channel])) begin
        core_rdata <= 16'd0;
      end else begin
        core_rdata <= cal_access ? cal_rdata[cmd_channel] : read_value;
      end
    end
  end

  // The held access is stable while the synchronized request is up, so it is taken once here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_we <= 1'b0;
      cmd_addr <= '0;
      cmd_wdata <= '0;
      cmd_cal_addr <= '0;
    end else if (access_start) begin
      cmd_we <= core_we;
      cmd_addr <= core_addr;
      cmd_wdata <= core_wdata;
      cmd_cal_addr <= core_cal_addr;
    end
  end

  // Calibration table access
  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      cal_write[channel] = write_strobe && cal_access && (cmd_channel == 2'(channel));
      cal_read[channel] = (state == EXECUTE) && !cmd_we && cal_access && (cmd_channel == 2'(channel))
                          && !channel_enable[channel];
    end
  end

  assign cal_entry = cmd_cal_addr[6:0];
  assign cal_wdata = cmd_wdata;

  // Configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_enable <= '0;
      avg_enable <= 1'b0;
      track_enable <= 1'b0;
      resume <= 1'b0;
      scale <= {CHANNELS{SCALE_RESET}};
      delay_minus_one <= {CHANNELS{DELAY_MINUS_ONE_RESET}};
      threshold <= {CHANNELS{THRESHOLD_RESET}};
      track_ch <= '0;
      track_setpoint <= '0;
      track_gain <= TRACK_GAIN_RESET;
      track_slot <= TRACK_SLOT_RESET;
      avg_turns <= AVG_TURNS_RESET;
    end else begin
      resume <= write_strobe && (cmd_addr == ADDR_CTRL) && cmd_wdata[8];

      if (write_strobe) begin
        case (cmd_addr)
          ADDR_CTRL: begin
            channel_enable <= cmd_wdata[3:0];
            avg_enable <= cmd_wdata[4];
            track_enable <= cmd_wdata[5];
          end
          ADDR_TRACK_CH: track_ch <= cmd_wdata[1:0];
          ADDR_TRACK_SETPOINT: track_setpoint <= cmd_wdata;
          ADDR_TRACK_GAIN: track_gain <= cmd_wdata[3:0];
          ADDR_TRACK_SLOT: track_slot <= cmd_wdata[8:0];
          ADDR_AVG_TURNS: avg_turns <= cmd_wdata;
          default: ;
        endcase

        for (int channel = 0; channel < CHANNELS; channel++) begin
          if (cmd_addr == ADDR_CFD_CFG0 + 8'(channel)) begin
            scale[channel] <= cmd_wdata[3:0];
            delay_minus_one[channel] <= cmd_wdata[5:4];
          end
          if (cmd_addr == ADDR_CFD_THRESH0 + 8'(channel)) begin
            threshold[channel] <= cmd_wdata[11:0];
          end
        end
      end
    end
  end

  // Sticky status, write one to clear, a new event wins over a clear
  assign status_write = write_strobe && (cmd_addr == ADDR_STATUS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_error_sticky <= 1'b0;
      overrun_sticky <= 1'b0;
      saturated_sticky <= 1'b0;
    end else begin
      if (turn_error_event) begin
        turn_error_sticky <= 1'b1;
      end else if (status_write && cmd_wdata[0]) begin
        turn_error_sticky <= 1'b0;
      end

      if (turn_skipped) begin
        overrun_sticky <= 1'b1;
      end else if (status_write && cmd_wdata[2]) begin
        overrun_sticky <= 1'b0;
      end

      if (corr_saturated) begin
        saturated_sticky <= 1'b1;
      end else if (status_write && cmd_wdata[5]) begin
        saturated_sticky <= 1'b0;
      end
    end
  end

  // Counters, a clear wins over an increment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      missed_count <= '0;
      skipped_count <= '0;
      frame_count <= '0;
    end else begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (write_strobe && (cmd_addr == ADDR_MISSED0 + 8'(channel))) begin
          missed_count[channel] <= '0;
        end else if (missed[channel] && (missed_count[channel] != 16'hFFFF)) begin
          missed_count[channel] <= missed_count[channel] + 16'd1;
        end
      end

      if (write_strobe && (cmd_addr == ADDR_SKIPPED)) begin
        skipped_count <= '0;
      end else if (turn_skipped && (skipped_count != 16'hFFFF)) begin
        skipped_count <= skipped_count + 16'd1;
      end

      if (write_strobe && (cmd_addr == ADDR_FRAMES)) begin
        frame_count <= '0;
      end else if (frame_made && (frame_count != 16'hFFFF)) begin
        frame_count <= frame_count + 16'd1;
      end
    end
  end

  // Read mux
  always_comb begin
    read_value = 16'd0;
    case (cmd_addr)
      ADDR_CTRL: read_value = {10'd0, track_enable, avg_enable, channel_enable};
      ADDR_TRACK_CH: read_value = {14'd0, track_ch};
      ADDR_TRACK_SETPOINT: read_value = track_setpoint;
      ADDR_TRACK_GAIN: read_value = {12'd0, track_gain};
      ADDR_TRACK_SLOT: read_value = {7'd0, track_slot};
      ADDR_TRACK_DRIFT: read_value = track_drift;
      ADDR_TRACK_CORR: read_value = {{4{track_corr[11]}}, track_corr};
      ADDR_AVG_TURNS: read_value = avg_turns;
      ADDR_STATUS: read_value = {10'd0, saturated_sticky, paused, waiting_marker, overrun_sticky, drain_busy, turn_error_sticky};
      ADDR_SKIPPED: read_value = skipped_count;
      ADDR_FRAMES: read_value = frame_count;
      default: ;
    endcase

    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (cmd_addr == ADDR_CFD_CFG0 + 8'(channel)) begin
        read_value = {10'd0, delay_minus_one[channel], scale[channel]};
      end
      if (cmd_addr == ADDR_CFD_THRESH0 + 8'(channel)) begin
        read_value = {4'd0, threshold[channel]};
      end
      if (cmd_addr == ADDR_MISSED0 + 8'(channel)) begin
        read_value = missed_count[channel];
      end
    end
  end

endmodule
