// Readout of a finished frame: the header word, then 4 x 512 sums in channel-then-slot order.
// Reads of the idle banks are issued against credits and land three cycles later in a five-word FIFO, which sustains
// one word per cycle. rd_ready is registered at the port, so the word on rd_data is chosen after that register from
// the first two FIFO entries, and the SRAM reads never depend on the port within a cycle.
module bam_drain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         frame_start,
  input  logic [31:0]  header,
  input  logic         running,
  output logic [3:0]   read_enable,
  output logic [8:0]   read_slot,
  input  logic [127:0] read_data,
  input  logic         rd_ready,
  output logic [31:0]  rd_data,
  output logic         rd_last,
  output logic         rd_valid,
  output logic         drain_busy
);

  // Four words are in flight at full rate, from the issue to the cycle that sees them taken
  localparam int DEPTH = 5;

  // Port register and last move
  logic ready_q;
  logic shown_q;
  logic shown_last_q;
  logic moved;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      shown_q <= 1'b0;
      shown_last_q <= 1'b0;
    end else begin
      ready_q <= rd_ready;
      shown_q <= rd_valid;
      shown_last_q <= rd_last;
    end
  end

  assign moved = shown_q & ready_q;

  // Credits
  logic [2:0] count;
  logic [2:0] count_now;
  logic [3:0] credits_used;
  logic       stage1_valid;
  logic       stage2_valid;
  logic       stage3_valid;

  assign count_now = count - {2'd0, moved};
  assign credits_used = {1'b0, count_now} + stage1_valid + stage2_valid + stage3_valid;

  // Issue
  logic        issuing;
  logic        header_due;
  logic [10:0] word;
  logic        issue;
  logic        stage1_header;
  logic        stage1_last;
  logic [1:0]  stage1_channel;

  assign issue = issuing & running & (credits_used < 4'(DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      header_due <= 1'b0;
      word <= 11'd0;
      stage1_valid <= 1'b0;
      stage1_header <= 1'b0;
      stage1_last <= 1'b0;
      stage1_channel <= 2'd0;
      read_enable <= 4'd0;
      read_slot <= 9'd0;
    end else begin
      stage1_valid <= issue;
      stage1_header <= issue & header_due;
      stage1_last <= issue & !header_due & (word == 11'd2047);
      read_enable <= 4'd0;
      if (frame_start && !issuing) begin
        issuing <= 1'b1;
        header_due <= 1'b1;
        word <= 11'd0;
      end else if (issue) begin
        if (header_due) begin
          header_due <= 1'b0;
        end else begin
          read_enable[word[10:9]] <= 1'b1;
          read_slot <= word[8:0];
          stage1_channel <= word[10:9];
          word <= word + 11'd1;
          if (word == 11'd2047) begin
            issuing <= 1'b0;
          end
        end
      end
    end
  end

  // Read pipeline: address at stage 1, macro at stage 2, registered data at stage 3
  logic       stage2_header;
  logic       stage2_last;
  logic [1:0] stage2_channel;
  logic       stage3_header;
  logic       stage3_last;
  logic [1:0] stage3_channel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_header <= 1'b0;
      stage2_last <= 1'b0;
      stage2_channel <= 2'd0;
      stage3_valid <= 1'b0;
      stage3_header <= 1'b0;
      stage3_last <= 1'b0;
      stage3_channel <= 2'd0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_header <= stage1_header;
      stage2_last <= stage1_last;
      stage2_channel <= stage1_channel;
      stage3_valid <= stage2_valid;
      stage3_header <= stage2_header;
      stage3_last <= stage2_last;
      stage3_channel <= stage2_channel;
    end
  end

  // FIFO, entry 0 oldest
  logic [31:0] push_data;
  logic [31:0] entry_data [DEPTH];
  logic        entry_last [DEPTH];

  assign push_data = stage3_header ? header : read_data[32*stage3_channel +: 32];

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH - 1; index++) begin
      if (stage3_valid && count_now == 3'(index)) begin
        entry_data[index] <= push_data;
        entry_last[index] <= stage3_last;
      end else if (moved) begin
        entry_data[index] <= entry_data[index+1];
        entry_last[index] <= entry_last[index+1];
      end
    end
    if (stage3_valid && count_now == 3'(DEPTH - 1)) begin
      entry_data[DEPTH-1] <= push_data;
      entry_last[DEPTH-1] <= stage3_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 3'd0;
    end else begin
      count <= count_now + {2'd0, stage3_valid};
    end
  end

  // Offered word
  // rd_valid is held low from a pause until the first marker after the resume, and the word at the head is then
  // offered again.
  assign rd_valid = running & (count_now != 3'd0);
  assign rd_data = rd_valid ? (moved ? entry_data[1] : entry_data[0]) : 32'd0;
  assign rd_last = rd_valid & (moved ? entry_last[1] : entry_last[0]);

  // Busy from the frame start until the edge after its last word moves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_busy <= 1'b0;
    end else if (frame_start) begin
      drain_busy <= 1'b1;
    end else if (moved && shown_last_q) begin
      drain_busy <= 1'b0;
    end
  end

endmodule
