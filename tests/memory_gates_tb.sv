// Memory bank port gates: pulses at both macro clock pins, and words read back through port 1
`timescale 1ns/1ps
module memory_gates_tb;

  localparam realtime HALF_PERIOD = 6.667;
  localparam realtime DRIVE_DELAY = 2.0;
  localparam int WRITE_PORT = 0;
  localparam int READ_PORT = 1;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_enable = 1'b0;
  logic        write_enable = 1'b0;
  logic [8:0]  write_addr = '0;
  logic [31:0] write_data = '0;
  logic        read_enable = 1'b0;
  logic [8:0]  read_addr = '0;
  logic [31:0] read_data;

  bam_sram dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .write_enable(write_enable),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .read_enable (read_enable),
    .read_addr   (read_addr),
    .read_data   (read_data)
  );

  int failures = 0;
  int edge_failures = 0;
  int pulse_failures = 0;
  int data_failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20)
      $display("FAIL %0t: %s", $realtime, message);
  endfunction

  // Clock
  // Each edge time is noted before clk moves, so that the pin monitor can tell a pin edge that comes with its clk
  // edge from one that comes later in the same phase.
  realtime clock_rose = -1.0;
  realtime clock_fell = -1.0;

  initial forever begin
    #(HALF_PERIOD);
    clock_rose = $realtime;
    clk = 1'b1;
    #(HALF_PERIOD);
    clock_fell = $realtime;
    clk = 1'b0;
  end

  // Macro clock pins
  string port_name [2] = '{"write port (clk0)", "read port (clk1)"};
  bit monitoring = 1'b0;
  int rises [2];

  function automatic void pin_changed(int port, logic level);
    if (!monitoring)
      return;
    if (level === 1'b1) begin
      rises[port]++;
      if (clk !== 1'b1 || $realtime != clock_rose) begin
        pulse_failures++;
        fail($sformatf("%s rose without a rising edge of clk", port_name[port]));
      end
    end else if (level === 1'b0) begin
      if (clk !== 1'b0 || $realtime != clock_fell) begin
        pulse_failures++;
        fail($sformatf("%s fell inside the high phase of clk, a partial pulse", port_name[port]));
      end
    end else begin
      pulse_failures++;
      fail($sformatf("%s is %b", port_name[port], level));
    end
  endfunction

  always @(dut.u_macro.clk0)
    pin_changed(WRITE_PORT, dut.u_macro.clk0);

  always @(dut.u_macro.clk1)
    pin_changed(READ_PORT, dut.u_macro.clk1);

  // Reference memory
  logic [31:0] reference [512];
  bit          known [512];
  logic [8:0]  written [$];
  logic [8:0]  last_written = '0;

  function automatic logic [8:0] pick_read_address();
    if (written.size() == 0)
      return 9'($urandom);
    if ($urandom_range(3) == 0)
      return last_written;
    return written[$urandom_range(written.size() - 1)];
  endfunction

  // Expected port clocks
  // A port owes one edge after every edge at which it was selected, and a reset owes one to each port.
  bit      owed [2];
  longint  edge_count = 0;
  longint  port_edges [2];
  longint  extra_edges [2];

  // Port 0 stays in the access that its last edge latched, and the macro model reads that word as unknown until
  // port 0 is clocked again. A write left open so is a failure.
  bit          write_left_open = 1'b0;
  logic [8:0]  open_address = '0;

  typedef struct {
    bit          valid;
    bit          checked;
    bit          late;
    longint      issued_at;
    logic [8:0]  address;
    logic [31:0] value;
  } read_access_t;

  read_access_t issued = '{default: '0};
  read_access_t due = '{default: '0};
  bit           reading_late = 1'b0;
  longint       words_read = 0;
  longint       late_words = 0;
  longint       unknown_words = 0;
  longint       open_write_reads = 0;

  // Reset
  int  low_phase_reset = -1;
  int  resets = 0;
  int  low_phase_resets = 0;
  int  owed_edges_cut = 0;

  function automatic void set_reset(logic level);
    rst_n = level;
    if (!level) begin
      resets++;
      if (owed[WRITE_PORT] || owed[READ_PORT])
        owed_edges_cut++;
      owed = '{1'b1, 1'b1};
    end
  endfunction

  // One clock edge and its checks
  // Inputs change DRIVE_DELAY after each rising edge, as a register would drive them. A reset may instead change
  // in the low phase, where the gate latches are open.
  task automatic clock_edge();
    bit select [2];
    bit expected [2];
    bit owed_before [2];

    if (low_phase_reset >= 0) begin
      #(HALF_PERIOD);
      if (low_phase_reset == 0)
        low_phase_resets++;
      set_reset(1'(low_phase_reset));
      low_phase_reset = -1;
    end

    @(posedge clk);
    edge_count++;
    select = '{write_enable, read_enable};
    for (int port = 0; port < 2; port++) begin
      owed_before[port] = owed[port];
      expected[port] = test_enable || select[port] || owed[port];
      if (expected[port] && !test_enable && !select[port])
        extra_edges[port]++;
      owed[port] = !rst_n || select[port];
      port_edges[port] += expected[port];
    end

    if (expected[WRITE_PORT]) begin
      write_left_open = write_enable;
      open_address = write_addr;
    end

    due = issued;
    issued.valid = read_enable;
    issued.late = reading_late;
    issued.issued_at = edge_count;
    issued.address = read_addr;
    issued.value = reference[read_addr];
    issued.checked = read_enable && known[read_addr] && !(write_left_open && open_address == read_addr);
    if (read_enable && !known[read_addr])
      unknown_words++;
    else if (read_enable && !issued.checked)
      open_write_reads++;
    reading_late = 1'b0;

    if (write_enable) begin
      reference[write_addr] = write_data;
      if (!known[write_addr])
        written.push_back(write_addr);
      known[write_addr] = 1'b1;
      last_written = write_addr;
    end

    #(DRIVE_DELAY);
    for (int port = 0; port < 2; port++) begin
      if (rises[port] != int'(expected[port])) begin
        edge_failures++;
        fail($sformatf("%s: %0d rising edges at edge %0d, expected %0d (select %b, owed %b, test_enable %b)",
                       port_name[port], rises[port], edge_count, expected[port], select[port], owed_before[port],
                       test_enable));
      end
      rises[port] = 0;
    end

    if (due.valid && due.checked) begin
      words_read++;
      if (due.late)
        late_words++;
      if (read_data !== due.value) begin
        data_failures++;
        fail($sformatf("word %h read at edge %0d gave %h, expected %h%s", due.address, due.issued_at, read_data,
                       due.value, due.late ? " (read long after its write)" : ""));
      end
    end
  endtask

  // Random selects
  // Runs and gaps are mostly short, so that single-cycle selects and one-cycle gaps between runs are common.
  bit run_on [2];
  int run_left [2];
  int single_selects [2];
  int short_gaps [2];
  int test_left = 200;
  int test_runs = 0;
  int reset_left = 0;
  bit selects_in_reset = 1'b0;

  function automatic int run_length();
    int pick = $urandom_range(99);
    if (pick < 30)
      return 1;
    if (pick < 45)
      return 2;
    if (pick < 70)
      return $urandom_range(8, 3);
    if (pick < 92)
      return $urandom_range(60, 9);
    return $urandom_range(400, 61);
  endfunction

  task automatic random_cycle();
    for (int port = 0; port < 2; port++) begin
      if (run_left[port] == 0) begin
        run_on[port] = !run_on[port];
        run_left[port] = run_length();
        if (run_left[port] == 1) begin
          if (run_on[port])
            single_selects[port]++;
          else
            short_gaps[port]++;
        end
      end
      run_left[port]--;
    end

    // Test enable in short bursts
    test_left--;
    if (test_left <= 0) begin
      test_enable = !test_enable;
      if (test_enable) begin
        test_runs++;
        test_left = $urandom_range(20, 1);
      end else begin
        test_left = $urandom_range(600, 50);
      end
    end

    // Resets of one to four cycles, entered and left in either phase
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        if ($urandom_range(1))
          low_phase_reset = 1;
        else
          set_reset(1'b1);
        run_on = '{1'b1, 1'b1};
        run_left[WRITE_PORT] = run_length();
        run_left[READ_PORT] = run_length();
      end
    end else if ($urandom_range(499) == 0) begin
      reset_left = $urandom_range(4, 1);
      selects_in_reset = ($urandom_range(3) == 0);
      if ($urandom_range(1))
        low_phase_reset = 0;
      else
        set_reset(1'b0);
    end

    write_enable = run_on[WRITE_PORT];
    read_enable = run_on[READ_PORT];
    if (reset_left > 0 && !selects_in_reset) begin
      write_enable = 1'b0;
      read_enable = 1'b0;
    end
    write_addr = 9'($urandom);
    write_data = $urandom;
    read_addr = pick_read_address();
    if (write_enable && read_enable && read_addr == write_addr)
      read_addr = read_addr + 9'd1;

    clock_edge();
  endtask

  // Late read
  // A short write run, both ports idle for a long time, then one read of the last word written. Port 0 must have
  // latched its deselect in the meantime, or the macro still holds the write.
  task automatic late_read();
    logic [8:0] address;
    write_enable = 1'b0;
    read_enable = 1'b0;
    test_enable = 1'b0;
    repeat (2)
      clock_edge();

    repeat ($urandom_range(5, 1)) begin
      write_enable = 1'b1;
      write_addr = 9'($urandom);
      write_data = $urandom;
      clock_edge();
    end
    address = write_addr;

    write_enable = 1'b0;
    repeat ($urandom_range(200, 30))
      clock_edge();

    read_enable = 1'b1;
    read_addr = address;
    reading_late = 1'b1;
    clock_edge();

    read_enable = 1'b0;
    repeat (2)
      clock_edge();
  endtask

  // Sequence
  initial begin
    int cycles;
    int late_reads;
    $timeformat(-9, 3, " ns", 12);
    cycles = 200000;
    late_reads = 0;
    void'($value$plusargs("cycles=%d", cycles));
    foreach (known[word])
      known[word] = 1'b0;

    #1;
    set_reset(1'b0);
    #1;
    monitoring = 1'b1;
    repeat (4)
      clock_edge();
    set_reset(1'b1);

    late_read();
    late_reads++;
    while (edge_count < cycles) begin
      repeat (1000)
        random_cycle();
      while (reset_left > 0 || low_phase_reset >= 0)
        random_cycle();
      late_read();
      late_reads++;
    end

    // Every case must have come up at least once.
    if (single_selects[WRITE_PORT] == 0 || single_selects[READ_PORT] == 0)
      fail("no single-cycle select on one of the ports");
    if (short_gaps[WRITE_PORT] == 0 || short_gaps[READ_PORT] == 0)
      fail("no back-to-back runs on one of the ports");
    if (extra_edges[WRITE_PORT] == 0 || extra_edges[READ_PORT] == 0)
      fail("no extra edge expected on one of the ports");
    if (owed_edges_cut == 0 || low_phase_resets == 0 || low_phase_resets == resets)
      fail("no reset came in an owed edge's cycle, or resets did not come in both phases");
    if (open_write_reads != 0)
      fail($sformatf("%0d reads of a word whose write a reset left open", open_write_reads));
    if (test_runs == 0)
      fail("test_enable never rose");
    if (late_words != late_reads)
      fail($sformatf("%0d of %0d late reads were checked", late_words, late_reads));

    $display("edges: %0d, write port clocked at %0d (%0d extra), read port at %0d (%0d extra)", edge_count,
             port_edges[WRITE_PORT], extra_edges[WRITE_PORT], port_edges[READ_PORT], extra_edges[READ_PORT]);
    $display("single-cycle selects %0d and %0d, one-cycle gaps %0d and %0d, test_enable bursts %0d",
             single_selects[WRITE_PORT], single_selects[READ_PORT], short_gaps[WRITE_PORT], short_gaps[READ_PORT],
             test_runs);
    $display("resets: %0d, %0d entered in the low phase, %0d in an owed edge's cycle", resets, low_phase_resets,
             owed_edges_cut);
    $display("reads: %0d words checked, %0d of them long after their write", words_read, late_words);
    $display("reads left unchecked: %0d of words never written", unknown_words);
    if (failures == 0) begin
      $display("MEMORY_GATES PASS: %0d edges checked per port, %0d words read back", edge_count, words_read);
    end else begin
      $error("memory port gates failed");
      $display("MEMORY_GATES FAIL: %0d failures (%0d edge counts, %0d pulse shapes, %0d read data)", failures,
               edge_failures, pulse_failures, data_failures);
    end
    $finish;
  end

endmodule
