// Top-level four-state check

`timescale 1ns/1ps

module demod_top_x;

  localparam real DEMOD_PERIOD_NS = 8.477;
  localparam real FAB_PERIOD_NS   = 13.333;
  localparam real FAB_OFFSET_NS   = 1.3;
  localparam int  RESET_CYCLES    = 16;
  localparam int  IDLE_CYCLES     = 400;
  localparam int  STROBE_LEAD     = 8;
  localparam int  SAMPLE_SPACING  = 32;
  localparam int  SLOT_SAMPLES    = 4700;
  localparam int  WAIT_LIMIT      = 64;
  localparam int  SHOWN_FAULTS    = 8;
  localparam int  CYCLE_LIMIT     = 400000;

  // AHB-Lite encodings
  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_WORD    = 3'b010;

  // register byte addresses
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] ADDR_FIFO_LEVEL = 12'h010;
  localparam logic [11:0] ADDR_THRESH     = 12'h040;
  localparam logic [11:0] ADDR_HYP        = 12'h200;
  localparam logic [11:0] ADDR_CARRIER    = 12'h800;
  localparam logic [11:0] CAR_CTRL        = 12'h000;
  localparam logic [11:0] CAR_STATUS      = 12'h014;
  localparam logic [11:0] CAR_FINGER      = 12'h040;

  localparam logic [31:0] DEMOD_ID       = 32'h4445_4D01;
  localparam logic [31:0] THRESH_VALUE   = 32'h0123_4567;
  localparam logic [31:0] ENABLE_VALUE   = 32'h0000_0FFF;
  localparam logic [31:0] CAR_CTRL_VALUE = 32'h0000_0003;
  localparam logic [31:0] FINGER_VALUE   = 32'h000A_0001;
  localparam logic [31:0] HYP_VALUE      = 32'h8000_0000;

  // clocks, asynchronous to each other
  logic   clk_demod = 1'b0;
  logic   clk_fab = 1'b0;
  longint cycle = 0;
  longint fab_cycle = 0;

  always #(DEMOD_PERIOD_NS / 2.0) clk_demod = !clk_demod;

  initial begin
    #(FAB_OFFSET_NS);
    forever #(FAB_PERIOD_NS / 2.0) clk_fab = !clk_fab;
  end

  always @(posedge clk_demod)
    cycle <= cycle + 1;

  always @(posedge clk_fab)
    fab_cycle <= fab_cycle + 1;

  // top under test, every input idle from time 0
  logic        rst_demod_n = 1'b0;
  logic        rst_fab_n = 1'b0;
  logic [3:0]  smp_valid = '0;
  logic [3:0][31:0] smp_data = '0;
  logic [3:0]  slot_strobe = '0;
  logic        dec_valid;
  logic        dec_last;
  logic [31:0] dec_data;
  logic        dec_ready = 1'b1;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = HTRANS_IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = HSIZE_WORD;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        ahb_irq;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [9:0]  scan_in = '0;
  logic [9:0]  scan_out;

  // Return this slave's ready only during its own data phase, as the bus multiplexer does; otherwise the
  // bus is idle and ready.
  logic data_phase = 1'b0;
  logic read_phase = 1'b0;

  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  demod_top dut (
    .clk_demod     (clk_demod),
    .clk_fab       (clk_fab),
    .rst_demod_n   (rst_demod_n),
    .rst_fab_n     (rst_fab_n),
    .smp0_valid    (smp_valid[0]),
    .smp0_data     (smp_data[0]),
    .smp1_valid    (smp_valid[1]),
    .smp1_data     (smp_data[1]),
    .smp2_valid    (smp_valid[2]),
    .smp2_data     (smp_data[2]),
    .smp3_valid    (smp_valid[3]),
    .smp3_data     (smp_data[3]),
    .slot_strobe   (slot_strobe),
    .dec_valid     (dec_valid),
    .dec_last      (dec_last),
    .dec_data      (dec_data),
    .dec_ready     (dec_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // fault bookkeeping
  localparam int PORTS = 8;

  string       stage = "reset";
  bit          monitor_on = 1'b0;
  string       names [PORTS];
  int unsigned faults [PORTS];
  int unsigned loose [PORTS];
  int unsigned qualified [PORTS];
  int unsigned fault_total = 0;
  int unsigned bench_errors = 0;
  int unsigned demod_checked = 0;
  int unsigned fab_checked = 0;

  function automatic void check_port(int index, string name, bit unknown, string value, bit control, bit valid);
    names[index] = name;
    if (!control && valid) begin
      qualified[index]++;
    end
    if (!unknown) begin
      return;
    end
    if (control || valid) begin
      faults[index]++;
      fault_total++;
      if (faults[index] <= SHOWN_FAULTS) begin
        $display("four-state: FAULT cycle %0d, fabric cycle %0d (%s) %s = %s", cycle, fab_cycle, stage, name, value);
      end
    end else begin
      loose[index]++;
    end
  endfunction

  function automatic void bench_error(string text);
    bench_errors++;
    $display("four-state: ERROR fabric cycle %0d (%s) %s", fab_cycle, stage, text);
  endfunction

  // check the demod outputs in the middle of each clk_demod cycle
  always @(negedge clk_demod) begin
    if (monitor_on) begin
      demod_checked++;
      check_port(0, "dec_valid", $isunknown(dec_valid), $sformatf("%b", dec_valid), 1'b1, 1'b0);
      check_port(1, "dec_last", $isunknown(dec_last), $sformatf("%b", dec_last), 1'b1, 1'b0);
      check_port(2, "scan_out", $isunknown(scan_out), $sformatf("%b", scan_out), 1'b1, 1'b0);
      check_port(3, "dec_data", $isunknown(dec_data), $sformatf("%h", dec_data), 1'b0, dec_valid === 1'b1);
    end
  end

  // check the fabric outputs in the middle of each clk_fab cycle
  always @(negedge clk_fab) begin
    if (monitor_on) begin
      fab_checked++;
      check_port(4, "ahb_hreadyout", $isunknown(ahb_hreadyout), $sformatf("%b", ahb_hreadyout), 1'b1, 1'b0);
      check_port(5, "ahb_hresp", $isunknown(ahb_hresp), $sformatf("%b", ahb_hresp), 1'b1, 1'b0);
      check_port(6, "ahb_irq", $isunknown(ahb_irq), $sformatf("%b", ahb_irq), 1'b1, 1'b0);
      check_port(7, "ahb_hrdata", $isunknown(ahb_hrdata), $sformatf("%h", ahb_hrdata), 1'b0,
                 read_phase && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0);
    end
  end

  // count the words and packets that leave on the decoder stream
  int unsigned words_out = 0;
  int unsigned packets_out = 0;

  always @(posedge clk_demod) begin
    if (dec_valid === 1'b1 && dec_ready === 1'b1) begin
      words_out++;
      if (dec_last === 1'b1) begin
        packets_out++;
        $display("four-state demod_top: cycle %0d packet %0d ends, %0d words so far, status 0x%08h",
                 cycle, packets_out, words_out, dec_data);
      end
    end
  end

  // single AHB-Lite transfer, address phase then data phase
  task automatic ahb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic resp);
    int waits;

    @(posedge clk_fab);
    ahb_hsel <= 1'b1;
    ahb_haddr <= addr;
    ahb_htrans <= HTRANS_NONSEQ;
    ahb_hwrite <= write;
    ahb_hsize <= HSIZE_WORD;
    @(posedge clk_fab);
    ahb_hsel <= 1'b0;
    ahb_haddr <= '0;
    ahb_htrans <= HTRANS_IDLE;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= write ? wdata : '0;
    data_phase <= 1'b1;
    read_phase <= !write;
    waits = 0;
    do begin
      @(posedge clk_fab);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < WAIT_LIMIT);
    rdata = ahb_hrdata;
    resp = ahb_hresp;
    data_phase <= 1'b0;
    read_phase <= 1'b0;
    ahb_hwdata <= '0;
    if (ahb_hreadyout !== 1'b1) begin
      bench_error($sformatf("%s of 0x%03h did not end in %0d cycles", write ? "write" : "read", addr, WAIT_LIMIT));
    end else if (resp !== 1'b0) begin
      bench_error($sformatf("%s of 0x%03h answered ERROR", write ? "write" : "read", addr));
    end
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    logic        resp;

    ahb_transfer(1'b1, addr, wdata, unused, resp);
    $display("four-state: fabric cycle %0d write 0x%03h = 0x%08h", fab_cycle, addr, wdata);
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] rdata);
    logic resp;

    ahb_transfer(1'b0, addr, '0, rdata, resp);
    $display("four-state: fabric cycle %0d read 0x%03h = 0x%08h", fab_cycle, addr, rdata);
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] value;

    ahb_read(addr, value);
    if ((value & mask) !== (expected & mask)) begin
      bench_error($sformatf("0x%03h read 0x%08h, expected 0x%08h under mask 0x%08h", addr, value, expected, mask));
    end
  endtask

  // stop a run that hangs
  initial begin
    wait (cycle == CYCLE_LIMIT);
    $display("four-state demod_top: FAIL (no end after %0d cycles)", CYCLE_LIMIT);
    $fatal(1, "four-state demod_top: time-out");
  end

  // stimulus
  int          samples = 4800;
  int          seed = 1;
  logic [31:0] value;

  initial begin
    void'($value$plusargs("samples=%d", samples));

    // hold both resets with the clocks running
    $display("four-state demod_top: both resets for %0d cycles", RESET_CYCLES);
    @(negedge clk_demod);
    monitor_on = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk_demod);
    rst_demod_n <= 1'b1;

    // release rst_fab_n on a clk_fab edge
    @(posedge clk_fab);
    rst_fab_n <= 1'b1;

    // run idle
    stage = "idle";
    $display("four-state demod_top: cycle %0d, fabric cycle %0d resets released, idle for %0d cycles",
             cycle, fab_cycle, IDLE_CYCLES);
    repeat (IDLE_CYCLES) @(posedge clk_demod);

    // write and read registers of the top, the fabric side and the partitions
    stage = "registers";
    $display("four-state demod_top: cycle %0d register access", cycle);
    expect_read(ADDR_ID, 32'hFFFF_FFFF, DEMOD_ID);
    ahb_write(ADDR_THRESH + 12'h004, THRESH_VALUE);
    expect_read(ADDR_THRESH + 12'h004, 32'hFFFF_FFFF, THRESH_VALUE);
    ahb_write(ADDR_HYP, HYP_VALUE);
    expect_read(ADDR_HYP, 32'hFFFF_FFFF, HYP_VALUE);
    ahb_write(ADDR_IRQ_ENABLE, ENABLE_VALUE);
    expect_read(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, ENABLE_VALUE);
    for (int c = 0; c < 4; c++) begin
      ahb_write(ADDR_CARRIER + 12'h100 * c + CAR_FINGER, FINGER_VALUE);
      ahb_write(ADDR_CARRIER + 12'h100 * c + CAR_CTRL, CAR_CTRL_VALUE);
    end
    expect_read(ADDR_CARRIER + CAR_FINGER, 32'hFFFF_FFFF, FINGER_VALUE);
    expect_read(ADDR_CARRIER + 12'h300 + CAR_CTRL, 32'hFFFF_FFFF, CAR_CTRL_VALUE);
    ahb_write(ADDR_CTRL, 32'h1);
    expect_read(ADDR_CTRL, 32'hFFFF_FFFF, 32'h1);

    // give one PN-period strobe on every carrier, then samples for the rings and one slot
    stage = "samples";
    $display("four-state demod_top: cycle %0d PN-period strobes and %0d samples a carrier every %0d cycles",
             cycle, samples, SAMPLE_SPACING);
    @(posedge clk_demod);
    slot_strobe <= 4'hF;
    repeat (2) @(posedge clk_demod);
    slot_strobe <= 4'h0;
    repeat (STROBE_LEAD) @(posedge clk_demod);
    for (int n = 0; n < samples; n++) begin
      smp_valid <= 4'hF;
      for (int c = 0; c < 4; c++) begin
        smp_data[c] <= $random(seed);
      end
      @(posedge clk_demod);
      smp_valid <= 4'h0;
      smp_data <= '0;
      repeat (SAMPLE_SPACING - 1) @(posedge clk_demod);
      if ((n + 1) % 500 == 0) begin
        $display("four-state demod_top: cycle %0d, %0d samples in", cycle, n + 1);
      end
    end

    // read the state that the burst left
    stage = "readback";
    for (int c = 0; c < 4; c++) begin
      expect_read(ADDR_CARRIER + 12'h100 * c + CAR_STATUS, 32'h0000_0001, 32'h0000_0001);
    end
    expect_read(ADDR_FIFO_LEVEL, 32'hFFFF_FFFF, 32'h0);
    ahb_read(ADDR_IRQ_STATUS, value);

    // run idle again
    stage = "final";
    repeat (IDLE_CYCLES) @(posedge clk_demod);

    // entry 0 against the zero threshold of LEN 0 detects, so a full slot must reach the decoder
    $display("four-state demod_top: %0d words in %0d packets on the decoder stream", words_out, packets_out);
    if (samples >= SLOT_SAMPLES && packets_out == 0) begin
      bench_error("no packet reached the decoder stream after a full slot");
    end

    $display("four-state demod_top: %0d clk_demod and %0d clk_fab cycles checked", demod_checked, fab_checked);
    for (int i = 0; i < PORTS; i++) begin
      if (qualified[i] != 0) begin
        $display("four-state demod_top: %s qualified in %0d cycles", names[i], qualified[i]);
      end
      if (loose[i] != 0) begin
        $display("four-state demod_top: note %s unknown in %0d cycles without its qualifier", names[i], loose[i]);
      end
      if (faults[i] != 0) begin
        $display("four-state demod_top: %s unknown in %0d checked cycles", names[i], faults[i]);
      end
    end
    if (fault_total == 0 && bench_errors == 0) begin
      $display("four-state demod_top: PASS");
      $finish;
    end
    $display("four-state demod_top: FAIL (%0d unknown outputs, %0d bench errors)", fault_total, bench_errors);
    $fatal(1, "four-state demod_top: failed");
  end

endmodule
