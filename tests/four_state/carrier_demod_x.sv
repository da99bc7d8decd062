// Partition four-state check

`timescale 1ns/1ps

module carrier_demod_x;

  localparam real PERIOD_NS      = 8.477;
  localparam int  RESET_CYCLES   = 16;
  localparam int  IDLE_CYCLES    = 400;
  localparam int  STROBE_LEAD    = 8;
  localparam int  SAMPLE_SPACING = 32;
  localparam int  ACK_LIMIT      = 4;
  localparam int  SHOWN_FAULTS   = 8;
  localparam int  SLOT_WORDS     = 512;
  localparam int  SLOT_SAMPLES   = 4700;
  localparam int  CYCLE_LIMIT    = 400000;

  // partition register words
  localparam logic [7:0] REG_CTRL         = 8'h00;
  localparam logic [7:0] REG_STATUS       = 8'h05;
  localparam logic [7:0] REG_SMP_OVERRUNS = 8'h08;
  localparam logic [7:0] REG_LATE_RELEASES = 8'h09;
  localparam logic [7:0] REG_SLOTS_DONE   = 8'h0C;
  localparam logic [7:0] REG_FINGER       = 8'h10;
  localparam logic [7:0] REG_CHAN         = 8'h20;

  localparam logic [31:0] CTRL_VALUE   = 32'h0000_0003;
  localparam logic [31:0] FINGER_VALUE = 32'h000A_0001;

  // clock
  logic   clk_demod = 1'b0;
  longint cycle = 0;

  always #(PERIOD_NS / 2.0) clk_demod = !clk_demod;

  always @(posedge clk_demod)
    cycle <= cycle + 1;

  // partition under test, every input idle from time 0
  logic        rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic [31:0] smp_data = '0;
  logic        slot_start = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        sb_rd_en = 1'b0;
  logic [9:0]  sb_rd_addr = '0;
  logic [63:0] sb_rd_data;
  logic        sb_slot_ready;
  logic        sb_release = 1'b0;
  logic        stat_event;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [1:0]  scan_in = '0;
  logic [1:0]  scan_out;

  carrier_demod dut (
    .clk_demod     (clk_demod),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .slot_start    (slot_start),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .sb_rd_en      (sb_rd_en),
    .sb_rd_addr    (sb_rd_addr),
    .sb_rd_data    (sb_rd_data),
    .sb_slot_ready (sb_slot_ready),
    .sb_release    (sb_release),
    .stat_event    (stat_event),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // fault bookkeeping
  localparam int PORTS = 6;

  string       stage = "reset";
  bit          monitor_on = 1'b0;
  string       names [PORTS];
  int unsigned faults [PORTS];
  int unsigned loose [PORTS];
  int unsigned qualified [PORTS];
  int unsigned fault_total = 0;
  int unsigned bench_errors = 0;
  int unsigned cycles_checked = 0;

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
        $display("four-state: FAULT cycle %0d (%s) %s = %s", cycle, stage, name, value);
      end
    end else begin
      loose[index]++;
    end
  endfunction

  function automatic void bench_error(string text);
    bench_errors++;
    $display("four-state: ERROR cycle %0d (%s) %s", cycle, stage, text);
  endfunction

  // track reads for the slot-buffer data qualifier
  logic [1:0] read_shift = '0;

  always @(posedge clk_demod)
    read_shift <= {read_shift[0], sb_rd_en};

  // check every output in the middle of each cycle
  always @(negedge clk_demod) begin
    if (monitor_on) begin
      cycles_checked++;
      check_port(0, "cfg_ack", $isunknown(cfg_ack), $sformatf("%b", cfg_ack), 1'b1, 1'b0);
      check_port(1, "sb_slot_ready", $isunknown(sb_slot_ready), $sformatf("%b", sb_slot_ready), 1'b1, 1'b0);
      check_port(2, "stat_event", $isunknown(stat_event), $sformatf("%b", stat_event), 1'b1, 1'b0);
      check_port(3, "scan_out", $isunknown(scan_out), $sformatf("%b", scan_out), 1'b1, 1'b0);
      check_port(4, "cfg_rdata", $isunknown(cfg_rdata), $sformatf("%h", cfg_rdata), 1'b0, cfg_ack === 1'b1);
      check_port(5, "sb_rd_data", $isunknown(sb_rd_data), $sformatf("%h", sb_rd_data), 1'b0, read_shift[1]);
    end
  end

  // register access, one at a time
  task automatic cfg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    bit acked;

    @(posedge clk_demod);
    cfg_req <= 1'b1;
    cfg_we <= write;
    cfg_addr <= addr;
    cfg_wdata <= wdata;
    @(posedge clk_demod);
    cfg_req <= 1'b0;
    cfg_we <= 1'b0;
    acked = 1'b0;
    rdata = 'x;
    for (int i = 0; i < ACK_LIMIT && !acked; i++) begin
      @(posedge clk_demod);
      if (cfg_ack === 1'b1) begin
        acked = 1'b1;
        rdata = cfg_rdata;
      end
    end
    if (!acked) begin
      bench_error($sformatf("no cfg_ack for %s of word 0x%02h", write ? "write" : "read", addr));
    end
  endtask

  task automatic cfg_write(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;

    cfg_access(1'b1, addr, wdata, unused);
    $display("four-state: cycle %0d write word 0x%02h = 0x%08h", cycle, addr, wdata);
  endtask

  task automatic cfg_read(input logic [7:0] addr, output logic [31:0] rdata);
    cfg_access(1'b0, addr, '0, rdata);
    $display("four-state: cycle %0d read word 0x%02h = 0x%08h", cycle, addr, rdata);
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] value;

    cfg_read(addr, value);
    if ((value & mask) !== (expected & mask)) begin
      bench_error($sformatf("word 0x%02h read 0x%08h, expected 0x%08h under mask 0x%08h", addr, value, expected, mask));
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk_demod);
  endtask

  // read back every announced slot, then release its SRAM
  int unsigned slots_read = 0;
  logic        announced_sram = 1'b0;

  initial begin
    forever begin
      @(posedge clk_demod);
      if (sb_slot_ready === 1'b1) begin
        $display("four-state carrier_demod: cycle %0d slot announced in SRAM %0d, reading it", cycle, announced_sram);
        for (int word = 0; word < SLOT_WORDS; word++) begin
          sb_rd_en <= 1'b1;
          sb_rd_addr <= {announced_sram, 9'(word)};
          @(posedge clk_demod);
        end
        sb_rd_en <= 1'b0;
        sb_rd_addr <= '0;
        sb_release <= 1'b1;
        @(posedge clk_demod);
        sb_release <= 1'b0;
        announced_sram = !announced_sram;
        slots_read++;
      end
    end
  end

  // stop a run that hangs
  initial begin
    wait (cycle == CYCLE_LIMIT);
    $display("four-state carrier_demod: FAIL (no end after %0d cycles)", CYCLE_LIMIT);
    $fatal(1, "four-state carrier_demod: time-out");
  end

  // stimulus
  int          samples = 4800;
  int          seed = 1;
  logic [31:0] value;

  initial begin
    void'($value$plusargs("samples=%d", samples));

    // hold the reset with the clock running, release it after an edge
    $display("four-state carrier_demod: reset for %0d cycles", RESET_CYCLES);
    @(negedge clk_demod);
    monitor_on = 1'b1;
    idle(RESET_CYCLES);
    rst_n <= 1'b1;

    // run idle
    stage = "idle";
    $display("four-state carrier_demod: cycle %0d reset released, idle for %0d cycles", cycle, IDLE_CYCLES);
    idle(IDLE_CYCLES);

    // write and read back the settings
    stage = "config";
    $display("four-state carrier_demod: cycle %0d register access", cycle);
    cfg_write(REG_FINGER, FINGER_VALUE);
    expect_read(REG_FINGER, 32'hFFFF_FFFF, FINGER_VALUE);
    cfg_write(REG_CTRL, CTRL_VALUE);
    expect_read(REG_CTRL, 32'hFFFF_FFFF, CTRL_VALUE);

    // give one PN-period strobe, then samples for the ring and one slot
    stage = "samples";
    $display("four-state carrier_demod: cycle %0d PN-period strobe and %0d samples every %0d cycles",
             cycle, samples, SAMPLE_SPACING);
    @(posedge clk_demod);
    slot_start <= 1'b1;
    idle(2);
    slot_start <= 1'b0;
    idle(STROBE_LEAD);
    for (int n = 0; n < samples; n++) begin
      smp_valid <= 1'b1;
      smp_data <= $random(seed);
      @(posedge clk_demod);
      smp_valid <= 1'b0;
      smp_data <= '0;
      idle(SAMPLE_SPACING - 1);
      if ((n + 1) % 500 == 0) begin
        $display("four-state carrier_demod: cycle %0d, %0d samples in", cycle, n + 1);
      end
    end

    // read the state that the burst left
    stage = "readback";
    expect_read(REG_STATUS, 32'h0000_0001, 32'h0000_0001);
    expect_read(REG_SMP_OVERRUNS, 32'hFFFF_FFFF, 32'h0);
    expect_read(REG_LATE_RELEASES, 32'hFFFF_FFFF, 32'h0);
    cfg_read(REG_SLOTS_DONE, value);
    if (value !== 32'(slots_read)) begin
      bench_error($sformatf("SLOTS_DONE is %0d, %0d slots were announced and read", value, slots_read));
    end
    cfg_read(REG_FINGER, value);
    cfg_read(REG_CHAN, value);
    cfg_read(REG_CHAN + 8'd1, value);

    // run idle again
    stage = "final";
    idle(IDLE_CYCLES);

    // enough samples for a slot must announce one
    $display("four-state carrier_demod: slots read back: %0d", slots_read);
    if (samples >= SLOT_SAMPLES && slots_read == 0) begin
      bench_error("no slot announced after a full slot of samples");
    end

    $display("four-state carrier_demod: %0d cycles checked", cycles_checked);
    for (int i = 0; i < PORTS; i++) begin
      if (qualified[i] != 0) begin
        $display("four-state carrier_demod: %s qualified in %0d cycles", names[i], qualified[i]);
      end
      if (loose[i] != 0) begin
        $display("four-state carrier_demod: note %s unknown in %0d cycles without its qualifier", names[i], loose[i]);
      end
      if (faults[i] != 0) begin
        $display("four-state carrier_demod: %s unknown in %0d checked cycles", names[i], faults[i]);
      end
    end
    if (fault_total == 0 && bench_errors == 0) begin
      $display("four-state carrier_demod: PASS");
      $finish;
    end
    $display("four-state carrier_demod: FAIL (%0d unknown outputs, %0d bench errors)", fault_total, bench_errors);
    $fatal(1, "four-state carrier_demod: failed");
  end

endmodule
