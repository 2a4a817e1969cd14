// Pipelined restoring divider giving q = floor(numerator * 2^FRAC_BITS / denominator) for numerator < denominator.
// Each stage finds two quotient bits by comparing four times the remainder with one, two and three denominators in
// parallel, so a stage is one subtractor deep. An odd FRAC_BITS runs one bit more and drops it, which leaves the
// floor unchanged. The quotient and the tag are zero for a slot whose valid is low.
module bam_divider #(
  parameter int FRAC_BITS = 10,
  parameter int WIDTH = 13,
  parameter int TAG_WIDTH = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 valid_in,
  input  logic [WIDTH-1:0]     numerator,
  input  logic [WIDTH-1:0]     denominator,
  input  logic [TAG_WIDTH-1:0] tag_in,
  output logic [FRAC_BITS-1:0] quotient,
  output logic [TAG_WIDTH-1:0] tag_out
);

  localparam int STAGES = (FRAC_BITS + 1) / 2;
  localparam int QUOTIENT_WIDTH = 2 * STAGES;
  localparam int DIFF_WIDTH = WIDTH + 3;

  logic [WIDTH-1:0]          remainder [STAGES];
  logic [WIDTH-1:0]          divisor [STAGES];
  logic [WIDTH+1:0]          triple [STAGES];
  logic                      valid [STAGES];
  logic [QUOTIENT_WIDTH-1:0] partial [STAGES + 1];
  logic [TAG_WIDTH-1:0]      tag [STAGES + 1];

  assign remainder[0] = numerator;
  assign divisor[0] = denominator;
  assign partial[0] = '0;
  assign valid[0] = valid_in;
  assign tag[0] = tag_in;

  for (genvar j = 1; j <= STAGES; j++) begin : g_stage
    logic [DIFF_WIDTH-1:0] shifted;
    logic [DIFF_WIDTH-1:0] double_divisor;
    logic [DIFF_WIDTH-1:0] minus_one;
    logic [DIFF_WIDTH-1:0] minus_two;
    logic [DIFF_WIDTH-1:0] minus_three;
    logic [1:0]            digit;
    logic [QUOTIENT_WIDTH-1:0] partial_next;

    assign shifted = DIFF_WIDTH'({remainder[j-1], 2'b00});
    assign double_divisor = DIFF_WIDTH'({divisor[j-1], 1'b0});

    // Candidate remainders
    assign minus_one = shifted - DIFF_WIDTH'(divisor[j-1]);
    assign minus_two = shifted - double_divisor;
    if (j == 1) begin : g_first
      // Three denominators are not yet registered here, so this one candidate takes a three-input adder.
      assign minus_three = shifted - DIFF_WIDTH'(divisor[j-1]) - double_divisor;
    end else begin : g_later
      assign minus_three = shifted - DIFF_WIDTH'(triple[j-1]);
    end

    // Digit select
    always_comb begin
      if (!minus_three[DIFF_WIDTH-1]) begin
        digit = 2'd3;
      end else if (!minus_two[DIFF_WIDTH-1]) begin
        digit = 2'd2;
      end else if (!minus_one[DIFF_WIDTH-1]) begin
        digit = 2'd1;
      end else begin
        digit = 2'd0;
      end
    end

    if (QUOTIENT_WIDTH > 2) begin : g_append
      assign partial_next = {partial[j-1][QUOTIENT_WIDTH-3:0], digit};
    end else begin : g_only
      assign partial_next = digit;
    end

    if (j < STAGES) begin : g_carry
      logic [WIDTH-1:0] remainder_next;
      logic [WIDTH+1:0] triple_next;

      always_comb begin
        case (digit)
          2'd3: remainder_next = minus_three[WIDTH-1:0];
          2'd2: remainder_next = minus_two[WIDTH-1:0];
          2'd1: remainder_next = minus_one[WIDTH-1:0];
          default: remainder_next = shifted[WIDTH-1:0];
        endcase
      end

      if (j == 1) begin : g_triple
        assign triple_next = (WIDTH+2)'(divisor[j-1]) + (WIDTH+2)'({divisor[j-1], 1'b0});
      end else begin : g_pass
        assign triple_next = triple[j-1];
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          remainder[j] <= '0;
          divisor[j] <= '0;
          triple[j] <= '0;
          partial[j] <= '0;
          valid[j] <= 1'b0;
          tag[j] <= '0;
        end else begin
          remainder[j] <= remainder_next;
          divisor[j] <= divisor[j-1];
          triple[j] <= triple_next;
          partial[j] <= partial_next;
          valid[j] <= valid[j-1];
          tag[j] <= tag[j-1];
        end
      end
    end else begin : g_last
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          partial[j] <= '0;
          tag[j] <= '0;
        end else begin
          partial[j] <= valid[j-1] ? partial_next : '0;
          tag[j] <= valid[j-1] ? tag[j-1] : '0;
        end
      end
    end
  end

  assign quotient = partial[STAGES][QUOTIENT_WIDTH-1 -: FRAC_BITS];
  assign tag_out = tag[STAGES];

endmodule
