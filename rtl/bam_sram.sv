// One 512 x 32 bank: writes on port 0, reads on port 1, each port clocked only in cycles that select it
module bam_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        write_enable,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_data
);

  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;
  logic        write_clk;
  logic        read_clk;

  // Port clock gates
  // The macro draws the same energy on every clock edge, selected or not, so a port is clocked only while it is
  // selected and in the cycle after. That last edge latches the deselect, which ends the macro's access: without
  // it, port 0 would stay in its last write, and the bench's model of the macro would then count any later read of
  // that word as a collision. A reset sets the last-cycle flops, since it may cut a port's last edge: the ports
  // are clocked while it lasts and for one cycle after. Nothing reads port 1 while its clock is stopped.
  logic write_last_q;
  logic read_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_last_q <= 1'b1;
      read_last_q <= 1'b1;
    end else begin
      write_last_q <= write_enable;
      read_last_q <= read_enable;
    end
  end

  bam_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write_enable | write_last_q),
    .test_enable(test_enable),
    .gated_clk  (write_clk)
  );

  bam_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_enable | read_last_q),
    .test_enable(test_enable),
    .gated_clk  (read_clk)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0  (write_clk),
    .csb0  (~write_enable),
    .web0  (1'b0),
    .wmask0(4'hF),
    .addr0 (write_addr),
    .din0  (write_data),
    .dout0 (macro_dout0),
    .clk1  (read_clk),
    .csb1  (~read_enable),
    .addr1 (read_addr),
    .dout1 (macro_dout1)
  );

  // Port 1 data arrives after the falling edge, so it is registered at the next rising edge.
  always_ff @(posedge clk) begin
    read_data <= macro_dout1;
  end

endmodule
