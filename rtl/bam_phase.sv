// Phase unit of one channel. The thermometer code is bubble-corrected by a majority of three neighbours, its ones
// are counted in 16-bit groups and then summed and clamped to 127, and that index reads the channel's calibration
// table. Each of the 128 table entries has its own clock gate instead of a load-enable mux, and register reads
// borrow the lookup mux for one cycle, which is only allowed while the channel is disabled.
module bam_phase (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [127:0] tdc_code,
  input  logic         enable,
  input  logic         cal_write,
  input  logic         cal_read,
  input  logic [6:0]   cal_entry,
  input  logic [15:0]  cal_wdata,
  output logic [15:0]  phase,
  output logic [15:0]  cal_rdata
);

  logic [127:0] code;
  logic [129:0] padded;
  logic [127:0] corrected;
  logic [1:0]   pair_count [64];
  logic [2:0]   quad_count [32];
  logic [3:0]   octet_count [16];
  logic [4:0]   group_count_next [8];
  logic [4:0]   group_count [8];
  logic [5:0]   sum_level1 [4];
  logic [6:0]   sum_level2 [2];
  logic [7:0]   total;
  logic [6:0]   clamped;
  logic [6:0]   index;

  logic         write_pending;
  logic         read_pending;
  logic [6:0]   access_entry;
  logic [15:0]  write_data;
  logic         borrow;
  logic         read_lookup;
  logic         read_allowed;
  logic [15:0]  table_entry [128];
  logic [15:0]  lookup;

  // Code register, edge 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code <= '0;
    end else begin
      code <= tdc_code;
    end
  end

  // Bubble filter, b(-1) = 1 and b(128) = 0
  assign padded = {1'b0, code, 1'b1};

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      corrected[i] = (padded[i] & padded[i+1]) | (padded[i] & padded[i+2]) | (padded[i+1] & padded[i+2]);
    end
  end

  // Ones count per 16-bit group
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      pair_count[i] = 2'(corrected[2*i]) + 2'(corrected[2*i+1]);
    end
    for (int i = 0; i < 32; i++) begin
      quad_count[i] = 3'(pair_count[2*i]) + 3'(pair_count[2*i+1]);
    end
    for (int i = 0; i < 16; i++) begin
      octet_count[i] = 4'(quad_count[2*i]) + 4'(quad_count[2*i+1]);
    end
    for (int i = 0; i < 8; i++) begin
      group_count_next[i] = 5'(octet_count[2*i]) + 5'(octet_count[2*i+1]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        group_count[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 8; i++) begin
        group_count[i] <= group_count_next[i];
      end
    end
  end

  // Total and clamp
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      sum_level1[i] = 6'(group_count[2*i]) + 6'(group_count[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      sum_level2[i] = 7'(sum_level1[2*i]) + 7'(sum_level1[2*i+1]);
    end
    total = 8'(sum_level2[0]) + 8'(sum_level2[1]);
    clamped = total[7] ? 7'd127 : total[6:0];
  end

  // Register access
  // The entry and data of a write have no reset, so a core reset can take a write away but never put zero into an
  // entry in its place.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      write_pending <= cal_write;
      read_pending <= cal_read;
    end
  end

  always_ff @(posedge clk) begin
    access_entry <= cal_entry;
    write_data <= cal_wdata;
  end

  assign borrow = read_pending && !enable;

  // Table index, edge 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
      read_lookup <= 1'b0;
      read_allowed <= 1'b0;
    end else begin
      index <= borrow ? access_entry : clamped;
      read_lookup <= read_pending;
      read_allowed <= borrow;
    end
  end

  // Table entries
  for (genvar e = 0; e < 128; e++) begin : g_entry
    logic entry_clock;
    logic [15:0] value;

    bam_clock_gate u_gate (
      .clk        (clk),
      .enable     (write_pending && (access_entry == 7'(e))),
      .test_enable(scan_en),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= write_data;
    end

    assign table_entry[e] = value;
  end

  // Table read, edge 3
  assign lookup = table_entry[index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      cal_rdata <= '0;
    end else begin
      phase <= lookup;
      if (read_lookup) begin
        cal_rdata <= read_allowed ? lookup : '0;
      end
    end
  end

endmodule
