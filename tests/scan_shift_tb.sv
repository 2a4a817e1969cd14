// Scan shift through every chain of the stitched netlist
`timescale 1ns/1ps
module scan_shift_tb;
  import scan_chains_pkg::*;

  `include "bam_dut.svh"

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 64;
  localparam int WALKING_BIT = 40;

  // Pattern: 0011 eight times, zeros, one walking one, zeros
  function automatic bit pattern_bit(int index);
    if (index < 32)
      return index % 4 >= 2;
    return index == WALKING_BIT;
  endfunction

  int max_length;
  int measured [CHAINS];
  logic [8:0] history [CHAINS];
  int cycle = 0;

  initial begin
    max_length = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      measured[chain] = -1;
      if (CHAIN_LENGTH[chain] > max_length)
        max_length = CHAIN_LENGTH[chain];
    end
  end

  initial forever #20.0 clk_scan = !clk_scan;

  // After the k-th rising edge scan_out holds the bit driven before edge k - length + 1, and every earlier bit is
  // unknown, because no flop of a chain is reset while the reset pins are high.
  always @(negedge clk_scan) begin
    logic expected;
    if (cycle > 0) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < CHAIN_LENGTH[chain]) begin
          if (!$isunknown(scan_out[chain]))
            fail($sformatf("chain %0d: scan_out known (%b) after %0d shifts, before its length", chain,
                           scan_out[chain], cycle));
        end else if (cycle < CHAIN_LENGTH[chain] + PATTERN_BITS) begin
          expected = pattern_bit(cycle - CHAIN_LENGTH[chain]) ^ CHAIN_INVERTED[chain];
          if (scan_out[chain] !== expected)
            fail($sformatf("chain %0d: scan_out %b after %0d shifts, expected %b", chain, scan_out[chain], cycle,
                           expected));
        end
        // The walking one is the only one that follows eight zeros.
        history[chain] = {history[chain][7:0], scan_out[chain] ^ CHAIN_INVERTED[chain]};
        if (history[chain] === 9'b0_0000_0001 && measured[chain] < 0)
          measured[chain] = cycle - WALKING_BIT;
      end
    end
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = (cycle < PATTERN_BITS) ? pattern_bit(cycle) : 1'b0;
    cycle++;
  end

  initial begin
    // The first rising edge comes before the first bit is driven, so every chain takes an unknown bit there.
    $timeformat(-9, 1, " ns", 12);
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = 'x;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    adc_data = '0;
    adc_turn = 1'b0;
    tdc_code = '0;
    rd_ready = 1'b0;

    wait (cycle == max_length + PATTERN_BITS + 2);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan chain %0d: %0d flops, walking one out after %0d shifts", chain, CHAIN_LENGTH[chain],
               measured[chain]);
      if (measured[chain] != CHAIN_LENGTH[chain])
        fail($sformatf("chain %0d: walking one out after %0d shifts, expected %0d", chain, measured[chain],
                       CHAIN_LENGTH[chain]));
    end
    if (failures == 0) begin
      $display("SCAN_SHIFT PASS: %0d chains, %0d to %0d flops, pattern out after exactly each length", CHAINS,
               CHAIN_LENGTH.min()[0], max_length);
    end else begin
      $display("SCAN_SHIFT FAIL: %0d failures", failures);
      $error("scan shift failed");
    end
    $finish;
  end

  initial begin
    #1ms;
    $error("watchdog: the shift did not finish");
    $finish;
  end

endmodule
