// Averaging period and bank control, shared by the four channels.
// Each bunch gets its accumulate, first-turn and bank flags at stage 1 from a period state that changes only at turn
// boundaries, where a period opens, restarts after a turn error in its first turn, or ends after AVG_TURNS+1 turns.
// At the end the banks swap if the drain is idle, and otherwise turns are skipped until it is. The flags travel down
// a delay line to the read and add stages of the averaging units, and the same line picks each add's forwarding source.
module bam_period #(
  parameter int FRAC_BITS = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [8:0]  slot0,
  input  logic        run0,
  input  logic        turn_start0,
  input  logic        turn_error0,
  input  logic        avg_enable,
  input  logic [15:0] avg_turns,
  input  logic        drain_busy,
  output logic        read_request,
  output logic [8:0]  read_slot,
  output logic        read_bank,
  output logic        accumulate,
  output logic        first_turn,
  output logic [8:0]  slot,
  output logic        bank,
  output logic [2:0]  forward,
  output logic        drain_bank,
  output logic        frame_start,
  output logic [31:0] header,
  output logic        skipped_event,
  output logic        frame_event
);

  // Stage D registers the arrival time, so the read goes out at D-1 and the sum is written at D+2
  localparam int OUTPUT_STAGE = 3 + (FRAC_BITS + 1) / 2;
  localparam int READ_STAGE = OUTPUT_STAGE - 3;
  localparam int ADD_STAGE = OUTPUT_STAGE - 1;
  localparam int LAST_STAGE = OUTPUT_STAGE + 1;

  // Stage 1 tags
  logic [8:0] slot1;
  logic       run1;
  logic       start1;
  logic       error1;
  logic       run2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot1 <= 9'd0;
      run1 <= 1'b0;
      start1 <= 1'b0;
      error1 <= 1'b0;
      run2 <= 1'b0;
    end else begin
      slot1 <= slot0;
      run1 <= run0;
      start1 <= turn_start0;
      error1 <= turn_error0;
      run2 <= run1;
    end
  end

  // Period state
  logic        open;
  logic        full;
  logic        in_first_turn;
  logic [15:0] turn_count;
  logic [15:0] period_turns;
  logic        error_flag;
  logic        skip_flag;
  logic        rate_flag;
  logic [7:0]  sequence_number;
  logic        accumulate_bank;

  // Turn boundary decisions
  logic turn_end;
  logic pause_boundary;
  logic close;
  logic restart;
  logic done;
  logic complete;
  logic swap;
  logic skip;
  logic start;
  logic open_next;
  logic first_next;
  logic error_seen;

  assign pause_boundary = run2 & !run1;
  assign turn_end = run2 & (!run1 | start1);
  assign close = open & turn_end;
  assign restart = close & in_first_turn & error1;
  assign done = close & !restart & (turn_count == period_turns);
  assign complete = avg_enable & (full | done);
  assign swap = complete & (done | start1 | pause_boundary) & !drain_busy;
  assign skip = complete & start1 & drain_busy;
  assign start = swap | (avg_enable & !open & !full & start1);
  assign open_next = avg_enable & (start | (open & !done));
  assign first_next = (start | restart) | (in_first_turn & !close);
  assign error_seen = close & !in_first_turn & error1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      full <= 1'b0;
      in_first_turn <= 1'b0;
      turn_count <= 16'd0;
      period_turns <= 16'd0;
      error_flag <= 1'b0;
      skip_flag <= 1'b0;
      rate_flag <= 1'b0;
      accumulate_bank <= 1'b0;
      sequence_number <= 8'd0;
      header <= 32'd0;
      skipped_event <= 1'b0;
      frame_event <= 1'b0;
    end else begin
      open <= open_next;
      full <= complete & !swap;
      in_first_turn <= first_next;
      skipped_event <= skip;
      frame_event <= swap;

      if (start || restart) begin
        turn_count <= 16'd0;
        period_turns <= avg_turns;
        error_flag <= 1'b0;
        rate_flag <= 1'b0;
      end else begin
        if (close) begin
          turn_count <= turn_count + 16'd1;
        end
        error_flag <= error_flag | error_seen;
        rate_flag <= rate_flag | (open_next & pause_boundary);
      end

      if (start) begin
        skip_flag <= 1'b0;
      end else begin
        skip_flag <= skip_flag | skip;
      end

      if (swap) begin
        accumulate_bank <= !accumulate_bank;
        sequence_number <= sequence_number + 8'd1;
        header <= {5'd0, rate_flag, skip_flag, error_flag | error_seen, sequence_number, period_turns};
      end
    end
  end

  assign drain_bank = !accumulate_bank;

  // Delay line from stage 2
  logic       accumulate_line [2:LAST_STAGE];
  logic       first_line [2:LAST_STAGE];
  logic       bank_line [2:LAST_STAGE];
  logic [8:0] slot_line [2:LAST_STAGE];
  logic       swap_line [2:LAST_STAGE];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 2; stage <= LAST_STAGE; stage++) begin
        accumulate_line[stage] <= 1'b0;
        first_line[stage] <= 1'b0;
        bank_line[stage] <= 1'b0;
        slot_line[stage] <= 9'd0;
        swap_line[stage] <= 1'b0;
      end
    end else begin
      accumulate_line[2] <= open_next & run1;
      first_line[2] <= first_next;
      bank_line[2] <= accumulate_bank ^ swap;
      slot_line[2] <= slot1;
      swap_line[2] <= swap;
      for (int stage = 3; stage <= LAST_STAGE; stage++) begin
        accumulate_line[stage] <= accumulate_line[stage-1];
        first_line[stage] <= first_line[stage-1];
        bank_line[stage] <= bank_line[stage-1];
        slot_line[stage] <= slot_line[stage-1];
        swap_line[stage] <= swap_line[stage-1];
      end
    end
  end

  // Read and add tags
  assign read_request = accumulate_line[READ_STAGE] & !first_line[READ_STAGE];
  assign read_slot = slot_line[READ_STAGE];
  assign read_bank = bank_line[READ_STAGE];
  assign accumulate = accumulate_line[ADD_STAGE];
  assign first_turn = first_line[ADD_STAGE];
  assign slot = slot_line[ADD_STAGE];
  assign bank = bank_line[ADD_STAGE];

  // Bunches of the old period write its bank until their swap flag passes the write stage, so the drain starts
  // only then.
  assign frame_start = swap_line[LAST_STAGE];

  // Forwarding source
  // A bunch at stage D-2 whose slot is still in flight one, two or three bunches ahead would read a stale sum, since
  // those writes land at or after its read. Its add then takes the newest of those sums from the averaging unit's
  // write register or its two history registers.
  logic       reads_old;
  logic [2:0] slot_match;

  assign reads_old = accumulate_line[ADD_STAGE-1] & !first_line[ADD_STAGE-1];

  always_comb begin
    for (int distance = 1; distance <= 3; distance++) begin
      slot_match[distance-1] = accumulate_line[ADD_STAGE-1+distance]
                             & (slot_line[ADD_STAGE-1+distance] == slot_line[ADD_STAGE-1])
                             & (bank_line[ADD_STAGE-1+distance] == bank_line[ADD_STAGE-1]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward <= 3'd0;
    end else begin
      forward[0] <= reads_old & slot_match[0];
      forward[1] <= reads_old & !slot_match[0] & slot_match[1];
      forward[2] <= reads_old & !slot_match[0] & !slot_match[1] & slot_match[2];
    end
  end

endmodule
