// Register map, reset values and shared sizes
package bam_pkg;

  localparam int CHANNELS = 4;

  // Divider stages for a given fraction width
  function automatic int divider_stages(input int frac_bits);
    return (frac_bits + 1) / 2;
  endfunction

  // Register addresses
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_RATE = 8'h01;
  localparam logic [7:0] ADDR_CLK_STATUS = 8'h02;
  localparam logic [7:0] ADDR_CAL_ADDR = 8'h03;
  localparam logic [7:0] ADDR_CTRL = 8'h10;
  localparam logic [7:0] ADDR_CFD_CFG0 = 8'h11;
  localparam logic [7:0] ADDR_CFD_THRESH0 = 8'h15;
  localparam logic [7:0] ADDR_CAL_DATA = 8'h19;
  localparam logic [7:0] ADDR_TRACK_CH = 8'h1A;
  localparam logic [7:0] ADDR_TRACK_SETPOINT = 8'h1B;
  localparam logic [7:0] ADDR_TRACK_GAIN = 8'h1C;
  localparam logic [7:0] ADDR_TRACK_SLOT = 8'h1D;
  localparam logic [7:0] ADDR_TRACK_DRIFT = 8'h1E;
  localparam logic [7:0] ADDR_TRACK_CORR = 8'h1F;
  localparam logic [7:0] ADDR_AVG_TURNS = 8'h20;
  localparam logic [7:0] ADDR_STATUS = 8'h21;
  localparam logic [7:0] ADDR_MISSED0 = 8'h22;
  localparam logic [7:0] ADDR_SKIPPED = 8'h26;
  localparam logic [7:0] ADDR_FRAMES = 8'h27;

  // Core registers span this range, everything else is answered on clk_reg
  localparam logic [7:0] CORE_ADDR_FIRST = 8'h10;
  localparam logic [7:0] CORE_ADDR_LAST = 8'h27;

  // Fixed values and reset values
  localparam logic [15:0] ID_VALUE = 16'hBA30;
  localparam logic [3:0] SCALE_RESET = 4'd8;
  localparam logic [1:0] DELAY_MINUS_ONE_RESET = 2'd0;
  localparam logic [11:0] THRESHOLD_RESET = 12'h100;
  localparam logic [3:0] TRACK_GAIN_RESET = 4'd2;
  localparam logic [8:0] TRACK_SLOT_RESET = 9'd8;
  localparam logic [15:0] AVG_TURNS_RESET = 16'd7;

  function automatic logic is_core_addr(input logic [7:0] addr);
    return (addr >= CORE_ADDR_FIRST) && (addr <= CORE_ADDR_LAST);
  endfunction

endpackage
