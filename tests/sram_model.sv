// Four-state model of the 512 x 32 macro for the project's own netlist simulations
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

  localparam realtime HOLD_NS = 1.0;
  localparam realtime ACCESS_NS = 3.0;

  // Every word starts unknown, and outputs go unknown between the hold time and the read.
  logic [31:0] memory [512];

  // Inputs as they stood before the current time step
  // In a zero-delay netlist the flops that drive the pins may change in the same time step as the clock edge, in
  // either order, so each edge takes the value held before that step.
  logic [46:0] port0_now;
  logic [46:0] port0_before;
  realtime     port0_changed = -1.0;
  logic [9:0]  port1_now;
  logic [9:0]  port1_before;
  realtime     port1_changed = -1.0;

  always @(csb0 or web0 or wmask0 or addr0 or din0) begin
    if ($realtime != port0_changed)
      port0_before = port0_now;
    port0_changed = $realtime;
    port0_now = {csb0, web0, wmask0, addr0, din0};
  end

  always @(csb1 or addr1) begin
    if ($realtime != port1_changed)
      port1_before = port1_now;
    port1_changed = $realtime;
    port1_now = {csb1, addr1};
  end

  // Registered inputs
  logic        select0;
  logic        write0;
  logic [3:0]  mask0;
  logic [8:0]  address0;
  logic [31:0] data0;
  logic        select1;
  logic [8:0]  address1;

  always @(posedge clk0) begin
    logic [46:0] sampled;
    sampled = ($realtime == port0_changed) ? port0_before : port0_now;
    select0 = !sampled[46];
    write0 = !sampled[45];
    mask0 = sampled[44:41];
    address0 = sampled[40:32];
    data0 = sampled[31:0];
    #(HOLD_NS) dout0 = 'x;
  end

  always @(posedge clk1) begin
    logic [9:0] sampled;
    sampled = ($realtime == port1_changed) ? port1_before : port1_now;
    select1 = !sampled[9];
    address1 = sampled[8:0];
    #(HOLD_NS) dout1 = 'x;
  end

  // A write that may or may not happen leaves its word unknown, and an unknown address spoils every word.
  always @(negedge clk0) begin
    if (select0 !== 1'b0 && write0 !== 1'b0) begin
      if ($isunknown(address0)) begin
        foreach (memory[word])
          memory[word] = 'x;
      end else begin
        for (int lane = 0; lane < 4; lane++)
          if (mask0[lane] !== 1'b0)
            memory[address0][8*lane +: 8] = (mask0[lane] === 1'b1 && select0 === 1'b1 && write0 === 1'b1)
                                            ? data0[8*lane +: 8] : 8'hxx;
      end
    end
    if (select0 === 1'b1 && write0 === 1'b0)
      dout0 <= #(ACCESS_NS) ($isunknown(address0) ? 32'hxxxx_xxxx : memory[address0]);
  end

  // A read of the word that port 0 writes in the same cycle is unknown.
  always @(negedge clk1) begin
    if (select1 !== 1'b0) begin
      if (select1 !== 1'b1 || $isunknown(address1) || (select0 !== 1'b0 && write0 !== 1'b0 && address0 === address1))
        dout1 <= #(ACCESS_NS) 32'hxxxx_xxxx;
      else
        dout1 <= #(ACCESS_NS) memory[address1];
    end
  end

endmodule
