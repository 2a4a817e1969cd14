// Slot counter and pause control.
// The registered adc_turn marker synchronizes a 512-slot counter, and every bunch leaves edge 0 with its slot,
// a run flag, and turn start and turn error flags. A marker at any count but 0 restarts the count and is a turn error.
// A pause request stops the run at the next turn boundary (at once while unsynchronized), paused follows 17 cycles
// later, and a resume returns the counter to waiting for a marker.
module bam_turn (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       adc_turn,
  input  logic       pause_request,
  input  logic       resume,
  output logic [8:0] slot0,
  output logic       run0,
  output logic       turn_start0,
  output logic       turn_error0,
  output logic       running,
  output logic       paused,
  output logic       waiting_marker,
  output logic       turn_error_event
);

  typedef enum logic [1:0] {
    WAITING,
    RUNNING,
    STOPPING,
    PAUSED
  } state_t;

  state_t     state;
  logic       marker;
  logic [8:0] count;
  logic [3:0] stop_count;
  logic       count_zero;
  logic       boundary;
  logic       stop_now;

  // Port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker <= 1'b0;
    end else begin
      marker <= adc_turn;
    end
  end

  // Tags of the bunch captured at the last edge
  assign count_zero = (count == 9'd0);
  assign boundary = marker | count_zero;
  assign stop_now = pause_request & ((state == WAITING) | ((state == RUNNING) & boundary));

  always_comb begin
    run0 = 1'b0;
    slot0 = 9'd0;
    turn_start0 = 1'b0;
    turn_error0 = 1'b0;
    case (state)
      WAITING: begin
        run0 = marker & !pause_request;
        turn_start0 = marker & !pause_request;
      end
      RUNNING: begin
        run0 = !stop_now;
        slot0 = marker ? 9'd0 : count;
        turn_start0 = boundary & !stop_now;
        turn_error0 = marker & !count_zero;
      end
      default: begin
      end
    endcase
  end

  // Counter and pause sequence
  // paused comes straight from a flop of its own, because the register port synchronizes it into clk_reg.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAITING;
      count <= 9'd0;
      stop_count <= 4'd0;
      paused <= 1'b0;
    end else begin
      case (state)
        WAITING: begin
          if (stop_now) begin
            state <= STOPPING;
          end else if (marker) begin
            state <= RUNNING;
            count <= 9'd1;
          end
        end
        RUNNING: begin
          count <= slot0 + 9'd1;
          if (stop_now) begin
            state <= STOPPING;
          end
        end
        STOPPING: begin
          stop_count <= stop_count + 4'd1;
          if (stop_count == 4'd15) begin
            state <= PAUSED;
            paused <= 1'b1;
          end
        end
        PAUSED: begin
          if (resume && !pause_request) begin
            state <= WAITING;
            paused <= 1'b0;
          end
        end
      endcase
    end
  end

  assign running = (state == RUNNING);
  assign waiting_marker = (state == WAITING);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_error_event <= 1'b0;
    end else begin
      turn_error_event <= turn_error0;
    end
  end

endmodule
