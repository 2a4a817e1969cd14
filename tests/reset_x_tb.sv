// Four-state reset: no control output of isere_bam is unknown after the chip reset or after either reset alone
`timescale 1ns/1ps
module reset_x_tb;

  `include "bam_dut.svh"

  localparam bit [7:0] ADDR_ID = 8'h00;
  localparam bit [7:0] ADDR_CAL_ADDR = 8'h03;
  localparam bit [7:0] ADDR_CTRL = 8'h10;
  localparam bit [7:0] ADDR_CAL_DATA = 8'h19;
  localparam bit [7:0] ADDR_TRACK_SETPOINT = 8'h1B;
  localparam bit [7:0] ADDR_TRACK_GAIN = 8'h1C;
  localparam bit [7:0] ADDR_AVG_TURNS = 8'h20;
  localparam bit [7:0] ADDR_STATUS = 8'h21;
  localparam int ENTRY_LOW = 56;
  localparam int ENTRY_COUNT = 16;

  // Clocks
  initial forever #6.66665 clk_a = !clk_a;

  initial begin
    #2.9;
    forever #10.0 clk_b = !clk_b;
  end

  initial begin
    #5.3;
    forever #25.0 clk_reg = !clk_reg;
  end

  // Sample bus and TDC codes on clk_a, which drives clk_core after the chip reset
  // Codes stay inside the loaded table entries once the tables are loaded, so that every phase is known.
  int stimulus_slot = 0;
  bit markers_on = 1'b0;
  bit tables_loaded = 1'b0;

  always @(negedge clk_a) begin
    int amplitude;
    int entry;
    for (int channel = 0; channel < 4; channel++) begin
      amplitude = 700 + $urandom_range(500);
      adc_data[48*channel +: 48] = {12'd2, 12'(-amplitude), 12'(amplitude), 12'd0};
      entry = tables_loaded ? ENTRY_LOW + $urandom_range(ENTRY_COUNT - 1) : $urandom_range(127);
      tdc_code[128*channel +: 128] = (128'd1 << entry) - 1;
    end
    adc_turn = markers_on && stimulus_slot == 0;
    stimulus_slot = (stimulus_slot + 1) % 512;
    rd_ready = ($urandom_range(3) != 0);
  end

  // Output checks
  bit checking = 1'b0;
  bit core_reset_on = 1'b0;
  bit reg_reset_on = 1'b0;
  longint samples = 0;

  // A stitched netlist drives each scan_out from the last flop of its chain, which may have no reset, so scan_out
  // is left out there (+scan_stitched), as the interface defines it only in test mode.
  bit scan_stitched = 1'b0;

  function automatic void check_outputs(string where);
    logic [15:0] scan_checked;
    samples++;
    scan_checked = scan_stitched ? 16'd0 : scan_out;
    if ($isunknown({reg_ack, at_valid, rd_valid, rd_last, tdc_corr_valid, scan_checked, at_slot, tdc_corr}))
      fail($sformatf({"%s: unknown control output: reg_ack %b at_valid %b rd_valid %b rd_last %b",
                      " tdc_corr_valid %b scan_out %h at_slot %h tdc_corr %h"},
                     where, reg_ack, at_valid, rd_valid, rd_last, tdc_corr_valid, scan_out, at_slot, tdc_corr));
    if ($isunknown({at_time, rd_data, reg_rdata}))
      fail($sformatf("%s: unknown data output: at_time %h rd_data %h reg_rdata %h", where, at_time, rd_data,
                     reg_rdata));
    for (int channel = 0; channel < 4; channel++)
      if (at_valid[channel] === 1'b0 && at_time[16*channel +: 16] !== 16'd0)
        fail($sformatf("%s: at_time of channel %0d is %h while its valid is low", where, channel,
                       at_time[16*channel +: 16]));
    if (at_valid === 4'd0 && at_slot !== 9'd0)
      fail($sformatf("%s: at_slot %h while every valid is low", where, at_slot));
    if (rd_valid === 1'b0 && (rd_data !== 32'd0 || rd_last !== 1'b0))
      fail($sformatf("%s: rd_data %h rd_last %b while rd_valid is low", where, rd_data, rd_last));
    if (reg_ack === 1'b0 && reg_rdata !== 16'd0)
      fail($sformatf("%s: reg_rdata %h while reg_ack is low", where, reg_rdata));
    if (core_reset_on && (at_valid !== 4'd0 || rd_valid !== 1'b0 || tdc_corr_valid !== 1'b0 || tdc_corr !== 12'd0))
      fail($sformatf("%s: a valid or tdc_corr is not low during the core reset", where));
    if (reg_reset_on && reg_ack !== 1'b0)
      fail($sformatf("%s: reg_ack high during the register port reset", where));
  endfunction

  always @(negedge clk_a)
    if (checking)
      check_outputs("clk_a");

  always @(negedge clk_b)
    if (checking)
      check_outputs("clk_b");

  always @(negedge clk_reg)
    if (checking)
      check_outputs("clk_reg");

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_a);
  endtask

  task automatic expect_read(input bit [7:0] addr, input bit [15:0] mask, input bit [15:0] value, input string what);
    bit [15:0] data;
    reg_read(addr, data);
    if ((data & mask) !== value)
      fail($sformatf("%s: register %h read %h, expected %h under mask %h", what, addr, data, value, mask));
  endtask

  // Read data as the port gave it with the acknowledge, unknown bits included
  logic [15:0] acknowledged_rdata;

  always @(negedge clk_reg)
    if (reg_ack === 1'b1)
      acknowledged_rdata = reg_rdata;

  task automatic expect_status(input bit [15:0] mask, input bit [15:0] value, input string what);
    acknowledged_rdata = 'x;
    expect_read(ADDR_STATUS, mask, value, what);
    if ($isunknown(acknowledged_rdata))
      fail($sformatf("%s: STATUS read %b", what, acknowledged_rdata));
  endtask

  // Sequence
  initial begin
    longint phase_start;
    int timeout;
    bit [15:0] status;
    $timeformat(-9, 1, " ns", 12);
    scan_stitched = $test$plusargs("scan_stitched");
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    rd_ready = 1'b0;
    adc_data = '0;
    adc_turn = 1'b0;
    tdc_code = '0;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // Chip reset from an unknown start, with every clock running
    repeat (3) @(negedge clk_reg);
    if (!$isunknown({reg_ack, at_valid, rd_valid, tdc_corr_valid}))
      fail("outputs known before any reset, so the run did not start from unknown");
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_reset_on = 1'b1;
    reg_reset_on = 1'b1;
    #1.0;
    checking = 1'b1;
    repeat (8) @(negedge clk_reg);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    core_reset_on = 1'b0;
    reg_reset_on = 1'b0;
    markers_on = 1'b1;
    wait_core(600);
    expect_read(ADDR_ID, 16'hFFFF, 16'hBA30, "ID after the chip reset");
    expect_status(16'h003F, 16'h0000, "STATUS after the chip reset and a marker");
    $display("chip reset: %0d samples of every output, %0d failures", samples, failures);

    // Traffic through every unit, with one-turn periods and the tracking loop on. The setpoint lies about 32,000
    // below the phases at gain 0, so the correction saturates at the second update.
    phase_start = samples;
    for (int channel = 0; channel < 4; channel++) begin
      reg_write(ADDR_CAL_ADDR, 16'(128 * channel + ENTRY_LOW));
      for (int entry = 0; entry < ENTRY_COUNT; entry++)
        reg_write(ADDR_CAL_DATA, 16'(1000 * channel + 37 * entry - 300));
    end
    tables_loaded = 1'b1;

    // The drift of a turn that looked up entries never loaded is unknown, so channels start two turns later.
    wait_core(1100);
    reg_write(ADDR_AVG_TURNS, 16'd0);
    reg_write(ADDR_TRACK_GAIN, 16'd0);
    reg_write(ADDR_TRACK_SETPOINT, 16'h8AD0);
    reg_write(ADDR_CTRL, 16'h001F);
    wait_core(1100);
    reg_write(ADDR_CTRL, 16'h003F);
    timeout = 0;
    while (rd_valid !== 1'b1 && timeout < 4000) begin
      wait_core(1);
      timeout++;
    end
    if (rd_valid !== 1'b1)
      fail("no frame was drained under traffic");
    wait_core(300);
    timeout = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      wait_core(256);
      timeout++;
    end while (!status[5] && timeout < 16);
    if (!status[5])
      fail("the correction never saturated before the core reset");

    // Core reset alone, in mid-frame and mid-turn, then a core access at once
    core_rst_n = 1'b0;
    #1.0;
    core_reset_on = 1'b1;
    wait_core(20);
    core_rst_n = 1'b1;
    core_reset_on = 1'b0;
    expect_status(16'h0028, 16'h0008, "STATUS waiting for a marker after the core reset");
    reg_write(ADDR_CTRL, 16'h001F);
    wait_core(1200);
    $display("core reset alone: %0d samples, %0d failures", samples - phase_start, failures);

    // Register port reset alone, during a core register access
    phase_start = samples;
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = ADDR_STATUS;
    repeat (2) @(negedge clk_reg);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    #1.0;
    reg_reset_on = 1'b1;
    reg_addr = '0;
    repeat (4) @(negedge clk_reg);
    reg_rst_n = 1'b1;
    reg_reset_on = 1'b0;
    expect_read(ADDR_ID, 16'hFFFF, 16'hBA30, "ID after the register port reset");
    expect_read(ADDR_CAL_ADDR, 16'hFFFF, 16'h0000, "CAL_ADDR after the register port reset");
    expect_status(16'h0020, 16'h0000, "STATUS after the register port reset");
    wait_core(300);
    $display("register port reset alone: %0d samples, %0d failures", samples - phase_start, failures);

    checking = 1'b0;
    if (failures == 0) begin
      $display("RESET_X PASS: %0d samples of every output after three resets, none unknown", samples);
    end else begin
      $display("RESET_X FAIL: %0d failures", failures);
      $error("unknown or wrong outputs after reset");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #3ms;
    $error("watchdog: the sequence did not finish");
    $finish;
  end

endmodule
