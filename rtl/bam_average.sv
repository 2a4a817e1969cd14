// Slot sums of one channel in two banks of 512 x 32, one accumulating while the drain reads the other on its port 1.
// The old sum is read one cycle before the arrival time reaches stage D, the two meet in the add cycle after edge D,
// and port 0 writes the sum registered at edge D+1. A miss writes the marker 0x7FFFFFFF, which then stays, and a sum
// still on its way to the bank is forwarded from the write register or one of two history registers.
module bam_average (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read_request,
  input  logic [8:0]  read_slot,
  input  logic        read_bank,
  input  logic        accumulate,
  input  logic        first_turn,
  input  logic [8:0]  slot,
  input  logic        bank,
  input  logic [2:0]  forward,
  input  logic [15:0] at_time,
  input  logic        at_valid,
  input  logic        drain_read,
  input  logic [8:0]  drain_slot,
  input  logic        drain_bank,
  output logic [31:0] drain_data
);

  localparam logic [31:0] MARKER = 32'h7FFF_FFFF;

  // Read tags, stage D-2
  logic       read_q;
  logic [8:0] read_slot_q;
  logic       read_bank_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      read_slot_q <= 9'd0;
      read_bank_q <= 1'b0;
    end else begin
      read_q <= read_request;
      read_slot_q <= read_slot;
      read_bank_q <= read_bank;
    end
  end

  // Add tags, stage D
  logic       accumulate_q;
  logic       first_q;
  logic [8:0] slot_q;
  logic       bank_q;
  logic [2:0] forward_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_q <= 1'b0;
      first_q <= 1'b0;
      slot_q <= 9'd0;
      bank_q <= 1'b0;
      forward_q <= 3'd0;
    end else begin
      accumulate_q <= accumulate;
      first_q <= first_turn;
      slot_q <= slot;
      bank_q <= bank;
      forward_q <= forward;
    end
  end

  // Banks
  logic        write_q;
  logic [8:0]  write_slot_q;
  logic        write_bank_q;
  logic [31:0] sum_q;
  logic [31:0] bank0_data;
  logic [31:0] bank1_data;
  logic        accumulator_read0;
  logic        accumulator_read1;
  logic        drain_read0;
  logic        drain_read1;

  assign accumulator_read0 = read_q & !read_bank_q;
  assign accumulator_read1 = read_q & read_bank_q;
  assign drain_read0 = drain_read & !drain_bank;
  assign drain_read1 = drain_read & drain_bank;

  bam_sram u_bank0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .write_enable(write_q & !write_bank_q),
    .write_addr  (write_slot_q),
    .write_data  (sum_q),
    .read_enable (accumulator_read0 | drain_read0),
    .read_addr   (accumulator_read0 ? read_slot_q : drain_slot),
    .read_data   (bank0_data)
  );

  bam_sram u_bank1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .write_enable(write_q & write_bank_q),
    .write_addr  (write_slot_q),
    .write_data  (sum_q),
    .read_enable (accumulator_read1 | drain_read1),
    .read_addr   (accumulator_read1 ? read_slot_q : drain_slot),
    .read_data   (bank1_data)
  );

  assign drain_data = drain_bank ? bank1_data : bank0_data;

  // Old sum
  logic [31:0] history [2];
  logic [31:0] old_sum;

  always_comb begin
    if (forward_q[0]) begin
      old_sum = sum_q;
    end else if (forward_q[1]) begin
      old_sum = history[0];
    end else if (forward_q[2]) begin
      old_sum = history[1];
    end else begin
      old_sum = bank_q ? bank1_data : bank0_data;
    end
  end

  // Add or mark
  logic [31:0] arrival;
  logic [31:0] new_sum;

  assign arrival = {{16{at_time[15]}}, at_time};

  always_comb begin
    if (first_q) begin
      new_sum = at_valid ? arrival : MARKER;
    end else if (!at_valid || old_sum == MARKER) begin
      new_sum = MARKER;
    end else begin
      new_sum = old_sum + arrival;
    end
  end

  // Write register, stage D+1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      write_slot_q <= 9'd0;
      write_bank_q <= 1'b0;
    end else begin
      write_q <= accumulate_q;
      write_slot_q <= slot_q;
      write_bank_q <= bank_q;
    end
  end

  always_ff @(posedge clk) begin
    sum_q <= new_sum;
    history[0] <= sum_q;
    history[1] <= history[0];
  end

endmodule
