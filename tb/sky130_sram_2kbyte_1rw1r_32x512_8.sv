// Behavioural 512 x 32 SRAM with one read-write and one read port, for simulation only
`timescale 1ns/1ps
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  localparam realtime HOLD_NS = 0.5;
  localparam realtime ACCESS_NS = 1.0;

  logic [31:0] memory [512];

  logic        select0;
  logic        write0;
  logic [3:0]  mask0;
  logic [8:0]  address0;
  logic [31:0] data0;
  logic        select1;
  logic [8:0]  address1;
  logic        write_hit;

  // Inputs registered at the rising edge, outputs unknown until the falling-edge access
  always @(posedge clk0) begin
    select0 <= !csb0;
    write0 <= !web0;
    mask0 <= wmask0;
    address0 <= addr0;
    data0 <= din0;
    #(HOLD_NS) dout0 = $urandom;
  end

  always @(posedge clk1) begin
    select1 <= !csb1;
    address1 <= addr1;
    #(HOLD_NS) dout1 = $urandom;
  end

  // Port 0 writes and reads at the falling edge
  always @(negedge clk0) begin
    write_hit = select0 && write0;
    if (select0 && write0) begin
      for (int b = 0; b < 4; b++)
        if (mask0[b])
          memory[address0][8*b +: 8] = data0[8*b +: 8];
    end
    if (select0 && !write0)
      #(ACCESS_NS) dout0 = memory[address0];
  end

  // A read of the word that port 0 writes in the same cycle gives unknown data.
  always @(negedge clk1) begin
    if (select1) begin
      #(ACCESS_NS);
      if (write_hit && address0 == address1)
        dout1 = $urandom;
      else
        dout1 = memory[address1];
    end
  end

endmodule
