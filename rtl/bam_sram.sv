// One 512 x 32 bank: writes on port 0, reads on port 1
module bam_sram (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_data
);

  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0  (clk),
    .csb0  (~write_enable),
    .web0  (1'b0),
    .wmask0(4'hF),
    .addr0 (write_addr),
    .din0  (write_data),
    .dout0 (macro_dout0),
    .clk1  (clk),
    .csb1  (~read_enable),
    .addr1 (read_addr),
    .dout1 (macro_dout1)
  );

  // Port 1 data arrives after the falling edge, so it is registered at the next rising edge.
  always_ff @(posedge clk) begin
    read_data <= macro_dout1;
  end

endmodule
