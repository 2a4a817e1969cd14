// Ports, instance and register port host shared by the project's own benches

  logic         clk_a = 1'b0;
  logic         clk_b = 1'b0;
  logic         clk_reg = 1'b0;
  logic         clk_scan = 1'b0;
  logic         core_rst_n;
  logic         reg_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic [191:0] adc_data;
  logic         adc_turn;
  logic [511:0] tdc_code;
  logic [11:0]  tdc_corr;
  logic         tdc_corr_valid;
  logic [63:0]  at_time;
  logic [3:0]   at_valid;
  logic [8:0]   at_slot;
  logic [31:0]  rd_data;
  logic         rd_last;
  logic         rd_valid;
  logic         rd_ready;
  logic         reg_req;
  logic         reg_we;
  logic [7:0]   reg_addr;
  logic [15:0]  reg_wdata;
  logic         reg_ack;
  logic [15:0]  reg_rdata;

  isere_bam dut (
    .clk_a         (clk_a),
    .clk_b         (clk_b),
    .clk_reg       (clk_reg),
    .clk_scan      (clk_scan),
    .core_rst_n    (core_rst_n),
    .reg_rst_n     (reg_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .adc_data      (adc_data),
    .adc_turn      (adc_turn),
    .tdc_code      (tdc_code),
    .tdc_corr      (tdc_corr),
    .tdc_corr_valid(tdc_corr_valid),
    .at_time       (at_time),
    .at_valid      (at_valid),
    .at_slot       (at_slot),
    .rd_data       (rd_data),
    .rd_last       (rd_last),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata)
  );

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20)
      $display("FAIL %0t: %s", $realtime, message);
  endfunction

  // One four-phase access, driven on the falling edge of clk_reg
  task automatic reg_access(input bit write, input bit [7:0] addr, input bit [15:0] wdata, output bit [15:0] rdata);
    int cycles;
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = addr;
    reg_wdata = wdata;
    cycles = 0;
    do begin
      @(negedge clk_reg);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 400);
    if (reg_ack !== 1'b1)
      fail($sformatf("no acknowledge for register %h", addr));
    rdata = reg_rdata;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    cycles = 0;
    do begin
      @(negedge clk_reg);
      cycles++;
    end while (reg_ack !== 1'b0 && cycles < 400);
    if (reg_ack !== 1'b0)
      fail($sformatf("acknowledge of register %h never fell", addr));
  endtask

  task automatic reg_write(input bit [7:0] addr, input bit [15:0] wdata);
    bit [15:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_read(input bit [7:0] addr, output bit [15:0] rdata);
    reg_access(1'b0, addr, 16'd0, rdata);
  endtask
