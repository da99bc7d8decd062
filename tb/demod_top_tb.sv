// Demodulator top testbench

`timescale 1ns/1ps

module demod_top_tb;

  import demod_pkg::*;

  // AHB-Lite encodings
  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_WORD    = 3'b010;

  // top registers
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS  = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h00C;
  localparam logic [11:0] REG_FIFO_LEVEL  = 12'h010;
  localparam logic [11:0] REG_PERF_CYCLES = 12'h014;
  localparam logic [11:0] REG_PERF_COUNT  = 12'h018;
  localparam logic [11:0] REG_DET_COUNT   = 12'h020;
  localparam logic [11:0] REG_DROP_COUNT  = 12'h030;
  localparam logic [11:0] REG_THRESH      = 12'h040;
  localparam logic [11:0] REG_ENERGY      = 12'h060;
  localparam logic [11:0] REG_HYP_COUNT   = 12'h070;
  localparam logic [11:0] REG_HYP         = 12'h200;

  // partition registers, word addresses
  localparam int CAR_CTRL           = 'h00;
  localparam int CAR_PN_INIT_I      = 'h01;
  localparam int CAR_PN_INIT_Q      = 'h02;
  localparam int CAR_FILTER         = 'h03;
  localparam int CAR_EL_THRESH      = 'h04;
  localparam int CAR_STATUS         = 'h05;
  localparam int CAR_SMP_OVERRUNS   = 'h08;
  localparam int CAR_LATE_RELEASES  = 'h09;
  localparam int CAR_STROBE_EARLY   = 'h0A;
  localparam int CAR_STROBE_MISSING = 'h0B;
  localparam int CAR_SLOTS_DONE     = 'h0C;
  localparam int CAR_FINGER         = 'h10;
  localparam int CAR_CHAN           = 'h20;

  // case file capacities
  localparam int SAMPLE_MAX      = 32768;
  localparam int STROBE_MAX      = 256;
  localparam int WRITE_MAX       = 1024;
  localparam int CHECK_MAX       = 1024;
  localparam int PACKET_WORD_MAX = 65536;
  localparam int PACKET_MAX      = 1024;
  localparam int RECEIVE_MAX     = 4096;

  localparam int  DRAIN_CYCLES = 60000;
  localparam real FAB_PERIOD   = 13.333;
  localparam int  AHB_TIMEOUT  = 200;
  localparam int  ERROR_LIMIT  = 20;
  localparam real FAB_HIGH     = 6.666;
  localparam real FAB_LOW      = 6.667;

  // ports
  logic        clk_demod;
  logic        clk_fab;
  logic        rst_demod_n;
  logic        rst_fab_n;
  logic [3:0]  smp_valid;
  logic [31:0] smp_data [4];
  logic [3:0]  slot_strobe;
  logic        dec_valid;
  logic        dec_last;
  logic [31:0] dec_data;
  logic        dec_ready;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        ahb_irq;
  logic        scan_en;
  logic        test_mode;
  logic [9:0]  scan_in;
  logic [9:0]  scan_out;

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

  // Failures and the end of a run

  int error_count = 0;
  bit finished = 1'b0;

  // Stop the calling process after the verdict, since $finish lets the current time step run on and
  // nothing may print after the last line.
  task automatic finish_bench();
    if (!finished) begin
      finished = 1'b1;
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d failures", error_count);
        $display("BENCH FAIL");
      end
      $finish;
    end
    forever @(posedge clk_demod);
  endtask

  task automatic fail(input string message);
    if (finished) return;
    error_count++;
    $display("[%0.3f ns] FAIL: %s", $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("stopping after %0d failures", error_count);
      finish_bench();
    end
  endtask

  // Clocks

  real demod_period = 8.477;
  real demod_high;

  initial begin
    if (!$value$plusargs("period_ns=%f", demod_period)) demod_period = 8.477;
    demod_high = $floor(demod_period * 500.0 + 0.5) / 1000.0;
    clk_demod = 1'b0;
    forever begin
      #(demod_period - demod_high) clk_demod = 1'b1;
      #(demod_high) clk_demod = 1'b0;
    end
  end

  // Start clk_fab at a phase that is no whole number of demod periods, and alternate its half periods
  // so that the period averages exactly 13.333 ns.
  initial begin
    clk_fab = 1'b0;
    #3.917;
    forever begin
      #(FAB_LOW) clk_fab = 1'b1;
      #(FAB_HIGH) clk_fab = 1'b0;
    end
  end

  // Watchdog

  longint demod_cycle = 0;
  longint watchdog_limit = 64'd4_000_000;

  task automatic check_watchdog();
    demod_cycle = demod_cycle + 1;
    if (demod_cycle > watchdog_limit && !finished) begin
      $display("[%0.3f ns] FAIL: watchdog expired after %0d clk_demod cycles", $realtime, demod_cycle);
      error_count++;
      finish_bench();
    end
  endtask

  // Reset bookkeeping

  int      demod_reset_count = 0;
  realtime demod_release_time = 0.0;
  int      fab_reset_count = 0;

  always @(negedge rst_demod_n) demod_reset_count = demod_reset_count + 1;

  always @(posedge rst_demod_n) demod_release_time = $realtime;

  // Fabric-side steps
  //
  // The bench works at the falling edges of the clocks: what it drives and what it reads there are what
  // the next rising edge samples.

  task automatic fab_step();
    @(negedge clk_fab);
  endtask

  // The interconnect holds HREADY high while the bus is in reset and in the first cycle after it, so an
  // address phase driven with the release completes at the next edge whatever the slave drives.
  logic fab_first_cycle = 1'b1;
  logic error_first_cycle = 1'b0;
  bit   irq_watch = 1'b0;
  bit   irq_reported = 1'b0;
  bit   outputs_checked = 1'b0;   // no output is judged before the first reset

  always @(negedge rst_fab_n) fab_reset_count = fab_reset_count + 1;

  always @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      fab_first_cycle <= 1'b1;
    end else begin
      fab_first_cycle <= 1'b0;
    end
  end

  assign ahb_hready = fab_first_cycle ? 1'b1 : ahb_hreadyout;

  task automatic monitor_fab();
    if (!outputs_checked) return;
    if (!rst_fab_n) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_irq !== 1'b0) begin
        fail($sformatf("fabric outputs not at reset values while rst_fab_n is low (hreadyout %b hresp %b irq %b)",
                       ahb_hreadyout, ahb_hresp, ahb_irq));
      end
      error_first_cycle = 1'b0;
    end else begin
      if (error_first_cycle && !(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1)) begin
        fail("ERROR response does not complete in its second cycle");
      end
      if (!error_first_cycle && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1) begin
        fail("one-cycle ERROR response");
      end
      error_first_cycle = (ahb_hresp === 1'b1) && (ahb_hreadyout === 1'b0);
    end
    if (irq_watch && ahb_irq !== 1'b0 && !irq_reported) begin
      fail("ahb_irq rose with no event");
      irq_reported = 1'b1;
    end
  endtask

  always @(negedge clk_fab) monitor_fab();

  // AHB-Lite master
  //
  // Transfers are queued in the arrays below and run by ahb_run with pipelined address and data phases.
  // The master works at the fab steps. A fabric reset ends the run, as it would reset a real master.

  localparam int QUEUE_MAX = 32;

  logic [11:0] queue_addr  [QUEUE_MAX];
  logic        queue_write [QUEUE_MAX];
  logic [31:0] queue_wdata [QUEUE_MAX];
  logic [2:0]  queue_size  [QUEUE_MAX];
  logic [1:0]  queue_trans [QUEUE_MAX];
  logic        queue_sel   [QUEUE_MAX];
  logic [31:0] result_rdata [QUEUE_MAX];
  logic        result_resp  [QUEUE_MAX];
  logic        result_done  [QUEUE_MAX];
  int          result_waits [QUEUE_MAX];

  task automatic queue_set(input int index, input logic [11:0] addr, input logic write, input logic [31:0] wdata,
                           input logic [2:0] size = SIZE_WORD, input logic [1:0] trans = TRANS_NONSEQ,
                           input logic sel = 1'b1);
    queue_addr[index]  = addr;
    queue_write[index] = write;
    queue_wdata[index] = wdata;
    queue_size[index]  = size;
    queue_trans[index] = trans;
    queue_sel[index]   = sel;
  endtask

  task automatic drive_address(input int index);
    ahb_hsel   = queue_sel[index];
    ahb_haddr  = queue_addr[index];
    ahb_htrans = queue_trans[index];
    ahb_hwrite = queue_write[index];
    ahb_hsize  = queue_size[index];
  endtask

  task automatic drive_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize  = SIZE_WORD;
  endtask

  // at_step tells that the caller is at a fab step already
  task automatic ahb_run(input int count, input bit at_step = 1'b0);
    int          address_index;
    int          data_index;
    int          edges;
    int          resets;
    logic        ready;
    logic        resp;
    logic [31:0] rdata;
    for (int i = 0; i < count; i++) begin
      result_rdata[i] = 32'h0;
      result_resp[i]  = 1'b0;
      result_done[i]  = 1'b0;
      result_waits[i] = 0;
    end
    if (!at_step) fab_step();
    address_index = 0;
    data_index = -1;
    edges = 0;
    resets = fab_reset_count;
    drive_address(0);
    while (address_index >= 0 || data_index >= 0) begin

      // what the coming edge samples
      ready = ahb_hready;
      resp = ahb_hresp;
      rdata = ahb_hrdata;
      fab_step();
      edges++;
      if (!rst_fab_n || fab_reset_count != resets) begin
        drive_idle();
        return;
      end
      if (ready) begin
        if (data_index >= 0) begin
          result_done[data_index]  = 1'b1;
          result_resp[data_index]  = resp;
          result_rdata[data_index] = rdata;
        end
        data_index = address_index;
        if (address_index >= 0 && address_index + 1 < count) begin
          address_index++;
          drive_address(address_index);
        end else begin
          address_index = -1;
          drive_idle();
        end
        if (data_index >= 0) ahb_hwdata = queue_wdata[data_index];
      end else if (data_index >= 0) begin
        result_waits[data_index]++;
      end
      if (edges > AHB_TIMEOUT) begin
        fail($sformatf("AHB transfer to 0x%03x hung for %0d clk_fab cycles",
                       queue_addr[data_index >= 0 ? data_index : 0], edges));
        drive_idle();
        return;
      end
    end
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    queue_set(0, addr, 1'b1, data);
    ahb_run(1);
    if (!result_done[0] || result_resp[0]) begin
      fail($sformatf("write of 0x%08x to 0x%03x: %s", data, addr, result_done[0] ? "ERROR" : "not completed"));
    end
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    queue_set(0, addr, 1'b0, $urandom);
    ahb_run(1);
    data = result_rdata[0];
    if (!result_done[0] || result_resp[0]) begin
      fail($sformatf("read of 0x%03x: %s", addr, result_done[0] ? "ERROR" : "not completed"));
    end
  endtask

  task automatic ahb_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    ahb_read(addr, value);
    if (value !== expected) begin
      fail($sformatf("%s (0x%03x) reads 0x%08x, expected 0x%08x", what, addr, value, expected));
    end
  endtask

  function automatic logic [11:0] car_addr(input int carrier, input int word);
    return 12'h800 + 12'(carrier * 'h100) + 12'(word * 4);
  endfunction

  function automatic logic [11:0] thresh_addr(input int index);
    return REG_THRESH + 12'(index * 4);
  endfunction

  // Read ID until the slave serves the access; it answers ERROR until it has seen the demod reset end.
  task automatic wait_demod_access(input string what);
    int attempts;
    attempts = 0;
    do begin
      queue_set(0, REG_ID, 1'b0, $urandom);
      ahb_run(1);
      attempts++;
    end while (result_done[0] && result_resp[0] && attempts < 40);
    if (!result_done[0] || result_resp[0]) begin
      fail($sformatf("%s: slave still answers ERROR after %0d accesses", what, attempts));
    end else if (result_rdata[0] !== DEMOD_ID) begin
      fail($sformatf("%s: ID reads 0x%08x", what, result_rdata[0]));
    end
  endtask

  // Run both clocks for a few cycles before the resets assert. The reset synchronizers' outputs then rise
  // first, so the assertion reaches every flop as an edge even where the simulator starts them at 0 and
  // a gated clock does not run during reset.
  task automatic reset_both();
    repeat (4) @(posedge clk_fab);
    #1.3;
    rst_demod_n = 1'b0;
    rst_fab_n = 1'b0;
    outputs_checked = 1'b1;
    repeat (6) @(posedge clk_fab);
    #2.9;
    rst_demod_n = 1'b1;
    repeat (2) fab_step();
    rst_fab_n = 1'b1;
    wait_demod_access("after power-on reset");
    $display("both domains out of reset at %0.1f ns", $realtime);
  endtask

  // Sample streams and slot strobes
  //
  // Sample k of carrier C is driven in stream cycle carrier_start[C] + k * sample_interval, with random data
  // between samples, except that the burst_length samples from burst_first[C] follow each other cycle by cycle.
  // A strobe for boundary B rises half a sample interval before sample B.

  logic [31:0] sample_mem [4][SAMPLE_MAX];
  int          sample_count = 0;
  int          sample_interval = 48;
  int          strobe_count [4];
  int          strobe_boundary [4][STROBE_MAX];
  int          strobe_width [4][STROBE_MAX];
  longint      carrier_start [4];
  bit          stream_on = 1'b0;
  longint      stream_cycle = 0;
  longint      stream_base = 0;
  int          next_sample [4];
  longint      next_sample_at [4];
  int          next_strobe [4];
  longint      next_strobe_at [4];
  int          strobe_left [4];
  int          burst_first [4] = '{-1, -1, -1, -1};
  int          burst_length [4] = '{0, 0, 0, 0};

  function automatic longint strobe_time(input int carrier, input int index);
    return carrier_start[carrier] + longint'(strobe_boundary[carrier][index]) * sample_interval - sample_interval / 2;
  endfunction

  task automatic start_stream();
    stream_cycle = 0;
    for (int c = 0; c < 4; c++) begin
      next_sample[c] = 0;
      next_sample_at[c] = carrier_start[c];
      next_strobe[c] = 0;
      next_strobe_at[c] = strobe_count[c] > 0 ? strobe_time(c, 0) : -1;
      strobe_left[c] = 0;
    end
    stream_on = 1'b1;
  endtask

  function automatic bit stream_finished();
    for (int c = 0; c < 4; c++) begin
      if (next_sample[c] < sample_count) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic stream_step();
    for (int c = 0; c < 4; c++) begin
      if (stream_on && next_sample[c] < sample_count && stream_cycle == next_sample_at[c]) begin
        smp_valid[c] = 1'b1;
        smp_data[c] = sample_mem[c][next_sample[c]];
        if (next_sample[c] >= burst_first[c] && next_sample[c] < burst_first[c] + burst_length[c] - 1) begin
          next_sample_at[c] = next_sample_at[c] + 1;
        end else begin
          next_sample_at[c] = next_sample_at[c] + sample_interval;
        end
        next_sample[c] = next_sample[c] + 1;
      end else if (smp_valid[c]) begin
        smp_valid[c] = 1'b0;
        smp_data[c] = $urandom;
      end
      if (strobe_left[c] > 0) strobe_left[c] = strobe_left[c] - 1;
      if (stream_on && next_strobe[c] < strobe_count[c] && stream_cycle == next_strobe_at[c]) begin
        strobe_left[c] = strobe_width[c][next_strobe[c]];
        next_strobe[c] = next_strobe[c] + 1;
        if (next_strobe[c] < strobe_count[c]) next_strobe_at[c] = strobe_time(c, next_strobe[c]);
      end
      slot_strobe[c] = (strobe_left[c] > 0);
    end
    if (stream_on) stream_cycle = stream_cycle + 1;
  endtask

  // Decoder readiness
  //
  // Mode 0 is always ready, mode 1 repeats ready for three cycles of four, and mode 2 stalls for
  // stall_length cycles from stall_start (stream cycles counted from carrier 0's first sample).
  // toggle_after_stall replaces the ready time after a stall by the mode 1 pattern.

  int     ready_mode = 0;
  longint stall_start = 0;
  longint stall_length = 0;
  bit     toggle_after_stall = 1'b0;
  bit     decoder_held = 1'b0;
  bit     decoder_paced = 1'b0;

  task automatic ready_step();
    longint position;
    position = stream_cycle - stream_base;
    if (decoder_held) begin
      dec_ready = 1'b0;
      return;
    end
    if (decoder_paced) begin
      dec_ready = (stream_cycle % 4) != 3;
      return;
    end
    case (ready_mode)
      1: dec_ready = (stream_cycle % 4) != 3;
      2: begin
        if (stream_on && position >= stall_start && position < stall_start + stall_length) begin
          dec_ready = 1'b0;
        end else if (stream_on && toggle_after_stall && position >= stall_start + stall_length) begin
          dec_ready = (stream_cycle % 4) != 3;
        end else begin
          dec_ready = 1'b1;
        end
      end
      default: dec_ready = 1'b1;
    endcase
  endtask

  // Expected packets

  logic [35:0] packet_mem [PACKET_WORD_MAX];
  int          packet_total = 0;
  int          packet_first [PACKET_MAX];
  int          packet_length [PACKET_MAX];
  bit          packet_seen [PACKET_MAX];
  bit          packet_was_aborted [PACKET_MAX];
  bit          packet_dropped [PACKET_MAX];
  bit          packet_aborted [PACKET_MAX];
  bit          packet_unstarted [PACKET_MAX];
  bit          packets_expected = 1'b0;
  bit          packets_ordered = 1'b0;
  int          last_match = -1;
  int          packets_received = 0;
  int          packets_aborted = 0;
  int          words_received = 0;
  int          hold_after = -1;        // hold the decoder once this many packets have arrived
  bit          cut_allowed = 1'b0;     // a demod reset may cut the packet in delivery
  int          packets_cut = 0;
  bit          words_forbidden = 1'b0;
  int          stalled_level = 0;      // highest FIFO_LEVEL read in a stall

  // Decoder stream sink

  logic [31:0] receive_buffer [RECEIVE_MAX];
  int          receive_length = 0;
  bit          held_valid = 1'b0;
  logic [31:0] held_data;
  logic        held_last;

  task automatic close_packet();
    int match;
    int count;
    logic [31:0] header;
    logic [31:0] status;
    header = receive_buffer[0];
    status = receive_buffer[receive_length - 1];
    match = -1;
    for (int p = 0; p < packet_total; p++) begin
      if (packet_mem[packet_first[p]][31:0] == header) begin
        match = p;
        break;
      end
    end
    packets_received++;
    if (match < 0) begin
      fail($sformatf("packet with unexpected header 0x%08x (%0d words)", header, receive_length));
      return;
    end
    if (packet_seen[match]) begin
      fail($sformatf("packet with header 0x%08x received twice", header));
      return;
    end
    packet_seen[match] = 1'b1;
    if (packet_unstarted[match]) begin
      fail($sformatf("packet 0x%08x arrived, but the case drops it before it starts", header));
      return;
    end

    // packets detected far apart leave in detection order
    if (packets_ordered && match < last_match) begin
      fail($sformatf("packet 0x%08x arrived after 0x%08x, which was detected later", header,
                     packet_mem[packet_first[last_match]][31:0]));
    end
    if (match > last_match) last_match = match;

    // whole packet
    if (receive_length == packet_length[match]) begin
      if (packet_dropped[match]) begin
        fail($sformatf("packet 0x%08x arrived whole, but the case drops it", header));
        return;
      end
      for (int i = 0; i < receive_length; i++) begin
        if (receive_buffer[i] !== packet_mem[packet_first[match] + i][31:0]) begin
          fail($sformatf("packet 0x%08x word %0d is 0x%08x, expected 0x%08x", header, i, receive_buffer[i],
                         packet_mem[packet_first[match] + i][31:0]));
          return;
        end
      end
      $display("[%0.1f ns] packet 0x%08x: carrier %0d entry %0d, %0d words as expected", $realtime, header,
               header[1:0], header[7:2], receive_length);
      return;
    end

    // aborted packet, a prefix of the expected one
    count = receive_length - 2;
    if (!status[31] || !packet_dropped[match]) begin
      fail($sformatf("packet 0x%08x has %0d words, expected %0d (status 0x%08x)", header, receive_length,
                     packet_length[match], status));
      return;
    end
    if (count > packet_length[match] - 2) begin
      fail($sformatf("aborted packet 0x%08x is longer than the expected packet", header));
      return;
    end
    for (int i = 0; i <= count; i++) begin
      if (receive_buffer[i] !== packet_mem[packet_first[match] + i][31:0]) begin
        fail($sformatf("aborted packet 0x%08x word %0d is 0x%08x, expected 0x%08x", header, i, receive_buffer[i],
                       packet_mem[packet_first[match] + i][31:0]));
        return;
      end
    end
    if (status !== {1'b1, 13'b0, header[1:0], 16'(count)}) begin
      fail($sformatf("aborted packet 0x%08x has status 0x%08x after %0d data words", header, status, count));
      return;
    end
    packets_aborted++;
    packet_was_aborted[match] = 1'b1;
    $display("[%0.1f ns] packet 0x%08x: carrier %0d aborted after %0d of %0d data words", $realtime, header,
             header[1:0], count, packet_length[match] - 2);
  endtask

  task automatic take_word(input logic [31:0] data, input logic last);
    words_received++;
    if (words_forbidden) begin
      fail($sformatf("decoder word 0x%08x after the demod reset emptied the FIFO", data));
      return;
    end
    if (!packets_expected) begin
      fail($sformatf("decoder word 0x%08x with no packet expected", data));
      return;
    end
    if (receive_length == 0 && last) begin
      fail($sformatf("dec_last on a packet's first word 0x%08x", data));
      return;
    end
    if (receive_length >= RECEIVE_MAX) begin
      fail("packet longer than any expected one, no dec_last");
      receive_length = 0;
      return;
    end
    receive_buffer[receive_length] = data;
    receive_length++;
    if (last) begin
      close_packet();
      receive_length = 0;
      if (packets_received == hold_after) begin
        decoder_held = 1'b1;
        $display("[%0.1f ns] decoder held after %0d packets", $realtime, packets_received);
      end
    end
  endtask

  // A demod reset has cut the packet in delivery: what arrived must begin the expected packet
  task automatic cut_packet();
    int match;
    match = -1;
    for (int p = 0; p < packet_total; p++) begin
      if (packet_mem[packet_first[p]][31:0] == receive_buffer[0]) match = p;
    end
    if (!cut_allowed) begin
      fail($sformatf("packet 0x%08x cut by a demod reset after %0d words", receive_buffer[0], receive_length));
      return;
    end
    if (match < 0 || packet_seen[match]) begin
      fail($sformatf("cut packet with unexpected header 0x%08x", receive_buffer[0]));
      return;
    end
    packet_seen[match] = 1'b1;
    packets_cut++;
    for (int i = 0; i < receive_length; i++) begin
      if (i >= packet_length[match] || receive_buffer[i] !== packet_mem[packet_first[match] + i][31:0]) begin
        fail($sformatf("cut packet 0x%08x word %0d is 0x%08x, expected 0x%08x", receive_buffer[0], i,
                       receive_buffer[i], packet_mem[packet_first[match] + i][31:0]));
        return;
      end
    end
    $display("[%0.1f ns] packet 0x%08x: cut by the demod reset after %0d of %0d words, all as expected", $realtime,
             receive_buffer[0], receive_length, packet_length[match]);
  endtask

  // A word moves at the coming edge when dec_valid, as read now, and dec_ready, as just driven, are high.
  task automatic sink_step();
    if (!outputs_checked) return;
    if (!rst_demod_n) begin
      if (dec_valid !== 1'b0) fail("dec_valid high while rst_demod_n is low");
      if (receive_length != 0) cut_packet();
      held_valid = 1'b0;
      receive_length = 0;
    end else begin
      if (held_valid && (dec_valid !== 1'b1 || dec_data !== held_data || dec_last !== held_last)) begin
        fail($sformatf("decoder word changed before it moved: valid %b data 0x%08x last %b, held 0x%08x last %b",
                       dec_valid, dec_data, dec_last, held_data, held_last));
      end
      if (dec_valid === 1'b1 && dec_ready) take_word(dec_data, dec_last);
      held_valid = (dec_valid === 1'b1) && !dec_ready;
      held_data = dec_data;
      held_last = dec_last;
    end
  endtask

  // Drive the demod-side inputs and watch the decoder stream at each falling edge of clk_demod
  always @(negedge clk_demod) begin
    check_watchdog();
    stream_step();
    ready_step();
    sink_step();
  end

  // Case files

  logic [31:0] meta_mem [16];
  logic [31:0] load_words [SAMPLE_MAX];
  logic [63:0] write_mem [WRITE_MAX];
  logic [63:0] check_mem [CHECK_MAX];

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic need_file(input string path);
    if (!file_exists(path)) begin
      fail($sformatf("missing case file %s", path));
      finish_bench();
    end
  endtask

  task automatic need_size(input string what, input longint count, input longint limit);
    if (count > limit) begin
      fail($sformatf("%s: %0d entries, the bench holds %0d", what, count, limit));
      finish_bench();
    end
  endtask

  task automatic load_case(input string directory, output int write_count, output int check_count,
                           output longint perf_start, output longint perf_length);
    string path;
    int    packet_words;
    int    start;

    // meta
    path = {directory, "/meta.hex"};
    need_file(path);
    for (int i = 0; i < 16; i++) meta_mem[i] = 32'h0;
    $readmemh(path, meta_mem);
    sample_count    = int'(meta_mem[0]);
    sample_interval = int'(meta_mem[1]);
    write_count     = int'(meta_mem[3]);
    packet_words    = int'(meta_mem[4]);
    check_count     = int'(meta_mem[5]);
    ready_mode      = int'(meta_mem[6]);
    stall_start     = longint'(meta_mem[7]);
    stall_length    = longint'(meta_mem[8]);
    perf_start      = longint'(meta_mem[9]);
    perf_length     = longint'(meta_mem[10]);
    $display("case %s: %0d samples a carrier every %0d cycles, %0d strobes, %0d writes, %0d packet words, %0d checks",
             directory, sample_count, sample_interval, meta_mem[2], write_count, packet_words, check_count);
    $display("case %s: dec_ready mode %0d (stall at %0d for %0d), perf window at sample %0d for %0d cycles, offset %0d",
             directory, ready_mode, stall_start, stall_length, perf_start, perf_length, meta_mem[11]);
    need_size("samples", sample_count, SAMPLE_MAX);
    need_size("strobes", meta_mem[2], STROBE_MAX);
    need_size("writes", write_count, WRITE_MAX);
    need_size("packet words", packet_words, PACKET_WORD_MAX);
    need_size("checks", check_count, CHECK_MAX);
    if (sample_interval < 2 || ready_mode > 2) begin
      fail("meta.hex holds an unusable sample interval or dec_ready mode");
      finish_bench();
    end

    // samples and strobes
    stream_base = sample_interval;
    for (int c = 0; c < 4; c++) begin
      carrier_start[c] = stream_base + longint'(c) * longint'(meta_mem[11]);
      if (sample_count > 0) begin
        path = $sformatf("%s/samples_%0d.hex", directory, c);
        need_file(path);
        $readmemh(path, load_words);
        for (int k = 0; k < sample_count; k++) sample_mem[c][k] = load_words[k];
      end
      strobe_count[c] = int'(meta_mem[2]);
      if (strobe_count[c] > 0) begin
        path = $sformatf("%s/strobes_%0d.hex", directory, c);
        need_file(path);
        $readmemh(path, load_words);
        for (int i = 0; i < strobe_count[c]; i++) begin
          strobe_boundary[c][i] = int'(load_words[i][27:0]);
          strobe_width[c][i] = int'(load_words[i][31:28]);
          if (strobe_width[c][i] < 1 || (i > 0 && strobe_boundary[c][i] <= strobe_boundary[c][i - 1])) begin
            fail($sformatf("strobes_%0d.hex entry %0d: width 0 or boundaries out of order", c, i));
            finish_bench();
          end
        end
      end
    end

    // register writes and end checks
    if (write_count > 0) begin
      path = {directory, "/regs.hex"};
      need_file(path);
      $readmemh(path, write_mem);
    end
    if (check_count > 0) begin
      path = {directory, "/checks.hex"};
      need_file(path);
      $readmemh(path, check_mem);
    end

    // packets, split at the last flag
    packet_total = 0;
    if (packet_words > 0) begin
      path = {directory, "/packets.hex"};
      need_file(path);
      $readmemh(path, packet_mem);
      start = 0;
      for (int i = 0; i < packet_words; i++) begin
        if (packet_mem[i][32]) begin
          need_size("packets", packet_total + 1, PACKET_MAX);
          packet_first[packet_total] = start;
          packet_length[packet_total] = i - start + 1;
          packet_seen[packet_total] = 1'b0;
          packet_was_aborted[packet_total] = 1'b0;
          packet_dropped[packet_total] = packet_mem[start][33];
          packet_aborted[packet_total] = packet_mem[start][34];
          packet_unstarted[packet_total] = packet_mem[start][35];
          if (packet_length[packet_total] < 2 || packet_length[packet_total] > RECEIVE_MAX) begin
            fail($sformatf("packets.hex: packet at line %0d has %0d words", start, packet_length[packet_total]));
            finish_bench();
          end
          packet_total++;
          start = i + 1;
        end
      end
      if (start != packet_words) begin
        fail("packets.hex ends inside a packet");
        finish_bench();
      end
    end
    packets_ordered = meta_mem[12][0];
    $display("case %s: %0d expected packets%s", directory, packet_total,
             packets_ordered ? ", to arrive in the order of packets.hex" : "");
  endtask

  // Drain for DRAIN_CYCLES, or less once the design is idle: no slot announced, no hypothesis completed,
  // no decoder word and an empty FIFO for IDLE_CYCLES, the stall over, and at least DRAIN_MIN cycles gone.
  // While the decoder is held, a FIFO level that stays the same counts as idle.
  localparam int DRAIN_MIN   = 2048;
  localparam int IDLE_CYCLES = 2048;
  localparam int IDLE_POLL   = 1024;

  task automatic drain();
    longint      start;
    longint      quiet_since;
    longint      activity;
    longint      last_activity;
    int          last_words;
    logic [31:0] value;
    logic [31:0] last_level;
    bit          busy;
    start = demod_cycle;
    quiet_since = demod_cycle;
    last_activity = -1;
    last_words = words_received;
    last_level = 32'hFFFF_FFFF;
    while (demod_cycle - start < DRAIN_CYCLES) begin
      repeat (IDLE_POLL) @(posedge clk_demod);
      activity = 0;
      for (int c = 0; c < 4; c++) begin
        ahb_read(REG_HYP_COUNT + 12'(4 * c), value);
        activity += value[15:0];
        ahb_read(car_addr(c, CAR_SLOTS_DONE), value);
        activity += longint'(value[15:0]) << 20;
      end
      ahb_read(REG_FIFO_LEVEL, value);
      busy = activity != last_activity || words_received != last_words
             || (decoder_held ? value != last_level : (value != 0 || dec_valid !== 1'b0))
             || (ready_mode == 2 && stream_cycle - stream_base < stall_start + stall_length);
      last_activity = activity;
      last_words = words_received;
      last_level = value;
      if (busy) quiet_since = demod_cycle;
      if (demod_cycle - quiet_since >= IDLE_CYCLES && demod_cycle - start >= DRAIN_MIN) break;
    end
    $display("[%0.1f ns] drained after %0d cycles: %0d packets, %0d words received", $realtime, demod_cycle - start,
             packets_received, words_received);
  endtask

  // Traffic around the resets of a case run

  // Reset the fabric domain alone while the demod domain tests hypotheses, with a partition read in flight and
  // NONSEQ writes of random data to the thresholds shown in reset. The first access, in the first cycle after the
  // release, reads the window's countdown, which must go on.
  task automatic fabric_reset_in_traffic(input longint window);
    logic [31:0] value;
    $display("[%0.1f ns] rst_fab_n alone in the perf window, with a partition read in flight", $realtime);
    ahb_write(REG_IRQ_ENABLE, 32'h0000_0FFF);
    fab_step();
    queue_set(0, car_addr(1, CAR_STATUS), 1'b0, 32'h0);
    fork
      ahb_run(1, 1'b1);
      begin
        repeat (4) fab_step();
        #2.0 rst_fab_n = 1'b0;
      end
    join
    if (result_done[0]) fail("the partition read ended before rst_fab_n, so the reset met no access");
    repeat (3) begin
      ahb_hsel   = 1'b1;
      ahb_htrans = TRANS_NONSEQ;
      ahb_hwrite = 1'b1;
      ahb_hsize  = SIZE_WORD;
      ahb_haddr  = thresh_addr($urandom_range(4, 0));
      ahb_hwdata = $urandom;
      fab_step();
    end
    rst_fab_n = 1'b1;
    queue_set(0, REG_PERF_CYCLES, 1'b0, 32'h0);
    ahb_run(1, 1'b1);
    if (!result_done[0] || result_resp[0]) begin
      fail("first access after rst_fab_n in the perf window not served");
    end else if (result_rdata[0] == 0 || result_rdata[0] >= window) begin
      fail($sformatf("PERF_CYCLES reads %0d after rst_fab_n in a window of %0d", result_rdata[0], window));
    end
    ahb_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after rst_fab_n in the perf window");
    ahb_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after rst_fab_n in the perf window");
  endtask

  // Write PERF_CYCLES while the window counts transforms: both the window and the count start again
  task automatic restart_perf_window();
    logic [31:0] counted;
    logic [31:0] value;
    longint      written_at;
    ahb_write(REG_PERF_CYCLES, 32'd100000);
    repeat (1000) @(posedge clk_demod);
    ahb_read(REG_PERF_COUNT, counted);
    if (counted == 0) fail("no transform counted after the perf window, so a restart shows nothing");
    written_at = demod_cycle;
    ahb_write(REG_PERF_CYCLES, 32'd2000);
    ahb_read(REG_PERF_COUNT, value);
    if (value >= counted || value > demod_cycle - written_at + 1) begin
      fail($sformatf("PERF_COUNT reads %0d %0d cycles after a restart, %0d before it", value,
                     demod_cycle - written_at, counted));
    end
    ahb_read(REG_PERF_CYCLES, value);
    if (value == 0 || value >= 2000) fail($sformatf("PERF_CYCLES reads %0d after a restart at 2000", value));
    repeat (2000) @(posedge clk_demod);
    ahb_expect(REG_PERF_CYCLES, 32'h0, "PERF_CYCLES after the restarted window");
    ahb_read(REG_PERF_COUNT, value);
    if (value > 2001) fail($sformatf("PERF_COUNT %0d in a restarted window of 2000 cycles", value));
    $display("[%0.1f ns] perf window restarted after %0d transforms, %0d in the new window", $realtime, counted, value);
  endtask

  // Clear RUN and disable entry 0, which every carrier has compared, while every carrier's slot is under test.
  // The tests go on and the entry is not tested again, so the case's results stand.
  task automatic change_settings_in_slot();
    logic [31:0] value;
    for (int c = 0; c < 4; c++) begin
      ahb_read(REG_HYP_COUNT + 12'(4 * c), value);
      if (value == 0 || value >= HYP_ENTRIES) fail($sformatf("carrier %0d has compared %0d entries", c, value));
      ahb_read(REG_DET_COUNT + 12'(4 * c), value);
      if (value != 0) fail($sformatf("carrier %0d has detected before the settings change", c));
    end
    ahb_write(REG_CTRL, 32'h0);
    ahb_write(REG_HYP, 32'h0);
    $display("[%0.1f ns] RUN cleared and entry 0 disabled with every carrier's slot under test", $realtime);
  endtask

  // Read the FIFO's level while the decoder stalls
  task automatic poll_stalled_fifo();
    logic [31:0] value;
    ahb_read(REG_FIFO_LEVEL, value);
    if (value > 1024) fail($sformatf("FIFO_LEVEL reads %0d in the stall", value));
    if (int'(value) > stalled_level) stalled_level = int'(value);
  endtask

  // Reset the demod domain alone in mid-delivery of the held packet, with the streams running and a partition
  // read in flight. The first access, in the first fabric cycle after the release, must end in ERROR at once.
  task automatic demod_reset_in_delivery(input int held);
    logic [31:0] status;
    logic [31:0] value;
    int          extra;

    // resume the streams with random samples
    extra = 2000;
    for (int c = 0; c < 4; c++) begin
      for (int k = sample_count; k < sample_count + extra; k++) sample_mem[c][k] = $urandom;
      next_sample_at[c] = stream_cycle + 2 + 7 * c;
    end
    sample_count = sample_count + extra;

    ahb_write(REG_IRQ_ENABLE, 32'h0000_0A5A);
    ahb_read(REG_IRQ_STATUS, status);
    cut_allowed = 1'b1;
    decoder_held = 1'b0;
    decoder_paced = 1'b1;
    while (receive_length < packet_length[held] / 2) @(posedge clk_demod);
    $display("[%0.1f ns] rst_demod_n alone after %0d words of packet 0x%08x, with a partition read in flight",
             $realtime, receive_length, receive_buffer[0]);
    fab_step();
    queue_set(0, car_addr(2, CAR_STATUS), 1'b0, 32'h0);
    fork
      ahb_run(1, 1'b1);
      begin
        repeat (3) fab_step();
        #1.1 rst_demod_n = 1'b0;
      end
    join
    if (!result_done[0] || !result_resp[0]) fail("partition read in flight at the demod reset did not end with ERROR");
    repeat (30) @(posedge clk_demod);
    #2.7 rst_demod_n = 1'b1;
    cut_allowed = 1'b0;
    words_forbidden = 1'b1;
    queue_set(0, REG_FIFO_LEVEL, 1'b0, 32'h0);
    ahb_run(1);
    if (!result_done[0] || !result_resp[0] || result_waits[0] != 1) begin
      fail("first access after the demod reset did not end in ERROR at once");
    end
    wait_demod_access("after the demod reset in mid-delivery");

    // demod registers at reset values, fabric registers kept
    ahb_expect(REG_FIFO_LEVEL, 32'h0, "FIFO_LEVEL after the demod reset in mid-delivery");
    if (dec_valid !== 1'b0) fail("dec_valid high after the demod reset in mid-delivery");
    ahb_expect(REG_CTRL, 32'h0, "CTRL after the demod reset");
    for (int n = 0; n < 5; n++) ahb_expect(thresh_addr(n), 32'h0, "THRESH after the demod reset");
    ahb_expect(REG_HYP, 32'h0, "HYP0 after the demod reset");
    for (int c = 0; c < 4; c++) begin
      ahb_expect(REG_DET_COUNT + 12'(4 * c), 32'h0, "DET_COUNT after the demod reset");
      ahb_expect(REG_DROP_COUNT + 12'(4 * c), 32'h0, "DROP_COUNT after the demod reset");
      ahb_expect(REG_HYP_COUNT + 12'(4 * c), 32'h0, "HYP_COUNT after the demod reset");
      ahb_expect(REG_ENERGY + 12'(4 * c), 32'h0, "ENERGY after the demod reset");
      ahb_expect(car_addr(c, CAR_CTRL), 32'h0, "partition CTRL after the demod reset");
      ahb_expect(car_addr(c, CAR_STATUS), 32'h0, "partition STATUS after the demod reset");
      ahb_expect(car_addr(c, CAR_SLOTS_DONE), 32'h0, "SLOTS_DONE after the demod reset");
    end
    ahb_expect(REG_IRQ_STATUS, status, "IRQ_STATUS, kept through the demod reset");
    ahb_expect(REG_IRQ_ENABLE, 32'h0000_0A5A, "IRQ_ENABLE, kept through the demod reset");
    fab_step();
    if (ahb_irq !== |(status[11:0] & 12'hA5A)) fail("ahb_irq does not follow the kept status after the demod reset");
    repeat (2000) @(posedge clk_demod);
    decoder_paced = 1'b0;
    words_forbidden = 1'b0;
  endtask

  // Case run
  //
  // Loads <case root>/<name>, writes the setup registers, streams the four carriers, measures the
  // perf window if there is one, drains, then checks registers, packets and drops. A run with a perf
  // window also resets the fabric domain alone inside it, and restarts the window, clears RUN and
  // disables entry 0 after it. A run with a stall reads the FIFO's level in the stall, holds its last
  // packet in the FIFO and ends with a demod reset in mid-delivery.

  task automatic run_case(input string root, input string name);
    string       directory;
    int          write_count;
    int          check_count;
    longint      perf_start;
    longint      perf_length;
    longint      last_report;
    logic [31:0] value;
    logic [31:0] perf_count;
    int          drops;
    int          overruns;
    int          missing;
    real         rate;
    logic [11:0] events;
    int          kept;
    int          held;
    logic [31:0] expected;

    directory = {root, "/", name};
    load_case(directory, write_count, check_count, perf_start, perf_length);
    watchdog_limit = stream_base + longint'(sample_count) * sample_interval + 3 * longint'(meta_mem[11])
                     + stall_length + DRAIN_CYCLES + 100000;
    packets_expected = 1'b1;

    // a run with a stall holds its last packet in the FIFO for a demod reset in mid-delivery
    kept = 0;
    for (int p = 0; p < packet_total; p++) kept += packet_unstarted[p] ? 0 : 1;
    if (ready_mode == 2) hold_after = kept - 1;

    reset_both();

    // setup writes
    for (int i = 0; i < write_count; i++) ahb_write(write_mem[i][43:32], write_mem[i][31:0]);
    $display("case %s: %0d setup writes done", name, write_count);

    // stream, with the perf window on the way
    @(posedge clk_demod);
    start_stream();
    last_report = 0;
    if (perf_length > 0) begin
      while (next_sample[0] <= perf_start) @(posedge clk_demod);
      ahb_write(REG_PERF_CYCLES, 32'(perf_length));
      $display("[%0.1f ns] perf window of %0d cycles started at carrier 0 sample %0d", $realtime, perf_length,
               next_sample[0]);
      repeat (perf_length / 2) @(posedge clk_demod);
      fabric_reset_in_traffic(perf_length);
      do begin
        repeat (100) @(posedge clk_demod);
        ahb_read(REG_PERF_CYCLES, value);
      end while (value != 0);
      ahb_read(REG_PERF_COUNT, perf_count);
      rate = real'(perf_count) * 1000.0 / real'(perf_length);
      $display("perf window: %0d transforms in %0d cycles", perf_count, perf_length);
      $display("FIGURE wht_per_kcycle %0.1f", rate);
      if (perf_count > perf_length + 1) begin
        fail($sformatf("PERF_COUNT %0d exceeds two banks at one transform every other cycle", perf_count));
      end
      if (rate < 1000.0) $display("note: wht_per_kcycle %0.1f is below the goal of 1,000", rate);
      restart_perf_window();
      change_settings_in_slot();
    end
    while (!stream_finished()) begin
      @(posedge clk_demod);
      if (ready_mode == 2 && (stream_cycle - stream_base - stall_start) % 4096 == 4095
          && stream_cycle - stream_base < stall_start + stall_length) begin
        poll_stalled_fifo();
      end
      if (stream_cycle - last_report >= 50000) begin
        last_report = stream_cycle;
        $display("[%0.1f ns] stream cycle %0d: carrier 0 sample %0d of %0d, %0d packets, %0d words received",
                 $realtime, stream_cycle, next_sample[0], sample_count, packets_received, words_received);
      end
    end
    $display("[%0.1f ns] all samples sent, draining", $realtime);

    // decover credits stop once a vector's eight words and the status word no longer fit
    if (ready_mode == 2) begin
      $display("case %s: FIFO_LEVEL reached %0d in the stall", name, stalled_level);
      if (stalled_level < 1024 - 8) fail($sformatf("FIFO_LEVEL reached only %0d in the stall", stalled_level));
    end
    drain();

    // settings changed in mid-slot go back to the case's values
    if (perf_length > 0) begin
      for (int i = 0; i < write_count; i++) begin
        if (write_mem[i][43:32] == REG_CTRL || write_mem[i][43:32] == REG_HYP) begin
          ahb_write(write_mem[i][43:32], write_mem[i][31:0]);
        end
      end
    end

    // the held packet waits whole in the FIFO
    held = -1;
    if (decoder_held) begin
      for (int p = 0; p < packet_total; p++) begin
        if (!packet_seen[p] && !packet_unstarted[p]) held = p;
      end
      if (held < 0) begin
        fail("decoder held with no packet left");
        decoder_held = 1'b0;
      end
    end

    // end checks from the model
    for (int i = 0; i < check_count; i++) begin
      expected = check_mem[i][31:0];
      if (check_mem[i][43:32] == REG_FIFO_LEVEL && held >= 0) expected = 32'(packet_length[held]);
      ahb_expect(check_mem[i][43:32], expected, "end check");
    end
    $display("case %s: %0d end checks read", name, check_count);

    // drops, overruns and the events that the counters imply
    drops = 0;
    overruns = 0;
    events = '0;
    for (int c = 0; c < 4; c++) begin
      ahb_read(REG_DROP_COUNT + 12'(4 * c), value);
      drops += int'(value[15:0]);
      events[8 + c] = value[15:0] != 0;
      ahb_read(REG_DET_COUNT + 12'(4 * c), value);
      events[4 + c] = value[15:0] != 0;
      ahb_read(car_addr(c, CAR_SMP_OVERRUNS), value);
      overruns += int'(value[15:0]);
      for (int r = CAR_SMP_OVERRUNS; r <= CAR_STROBE_MISSING; r++) begin
        ahb_read(car_addr(c, r), value);
        if (value[15:0] != 0) events[c] = 1'b1;
      end
    end
    $display("case: events 0x%03x from the counters", events);
    ahb_expect(REG_IRQ_STATUS, {20'h0, events}, "IRQ_STATUS against the event counters");
    ahb_read(REG_IRQ_ENABLE, value);
    fab_step();
    if (ahb_irq !== |(events & value[11:0])) fail($sformatf("ahb_irq is %b with IRQ_ENABLE 0x%03x", ahb_irq, value));
    if (held >= 0) demod_reset_in_delivery(held);
    ahb_expect(REG_FIFO_LEVEL, 32'h0, "FIFO_LEVEL after the drain");
    if (dec_valid !== 1'b0) fail("dec_valid high after the drain");
    if (receive_length != 0) fail($sformatf("packet left open after %0d words", receive_length));
    missing = 0;
    for (int p = 0; p < packet_total; p++) begin
      if (!packet_seen[p]) begin
        missing++;
        $display("packet 0x%08x not received", packet_mem[packet_first[p]][31:0]);
      end
      if (!packet_seen[p] && !packet_dropped[p]) begin
        fail($sformatf("packet 0x%08x, which the case keeps, was not received", packet_mem[packet_first[p]][31:0]));
      end
      if (packet_aborted[p] && !packet_was_aborted[p]) begin
        fail($sformatf("packet 0x%08x was not aborted after its header", packet_mem[packet_first[p]][31:0]));
      end
    end
    $display("case %s: %0d of %0d packets received, %0d aborted, %0d cut, %0d missing, DROP_COUNT total %0d",
             name, packets_received, packet_total, packets_aborted, packets_cut, missing, drops);
    if (held >= 0 && packets_cut != 1) fail("the held packet was not cut by the demod reset");
    if (missing + packets_aborted != drops) begin
      fail($sformatf("%0d missing and %0d aborted packets against DROP_COUNT total %0d", missing, packets_aborted,
                     drops));
    end
    if (ready_mode == 0 && drops != 0) fail("decover dropped with the decoder always ready");
    if (perf_length > 0) $display("FIGURE sample_overruns %0d", overruns);
    if (sample_interval >= 32 && overruns != 0) fail($sformatf("%0d samples lost at interval %0d", overruns,
                                                                 sample_interval));
    $display("FIGURE cycles %0d", demod_cycle);
  endtask

  // AHB reset behaviour

  logic [31:0] thresh_shadow [5];
  bit          thresh_either [5];
  logic [31:0] thresh_other [5];

  always @(negedge rst_demod_n) begin
    for (int n = 0; n < 5; n++) begin
      thresh_shadow[n] = 32'h0;
      thresh_either[n] = 1'b0;
    end
  end

  task automatic check_thresholds(input string what);
    logic [31:0] value;
    for (int n = 0; n < 5; n++) begin
      ahb_read(thresh_addr(n), value);
      if (thresh_either[n] && (value === thresh_shadow[n] || value === thresh_other[n])) begin
        thresh_shadow[n] = value;
        thresh_either[n] = 1'b0;
      end else if (value !== thresh_shadow[n]) begin
        fail($sformatf("%s: THRESH%0d reads 0x%08x, expected 0x%08x", what, n, value, thresh_shadow[n]));
        thresh_shadow[n] = value;
        thresh_either[n] = 1'b0;
      end
    end
  endtask

  task automatic demod_reset_during_access(input bit write_access, input int delay);
    int attempts;
    $display("ahb_reset: rst_demod_n during a %s, %0d cycles into its data phase", write_access ? "write" : "read",
             delay);
    fab_step();
    if (write_access) begin
      queue_set(0, thresh_addr(2), 1'b1, 32'h0ABC_0000 + 32'(delay));
    end else begin
      queue_set(0, REG_ID, 1'b0, 32'h0);
    end
    fork
      ahb_run(1, 1'b1);
      begin
        fab_step();
        repeat (delay) fab_step();
        #1.1 rst_demod_n = 1'b0;
      end
    join
    if (!result_done[0] || !result_resp[0]) begin
      fail("access pending at the demod reset did not end with ERROR");
    end else if (result_waits[0] <= delay) begin
      fail("access completed before the demod reset, so the trial tested nothing");
    end else if (result_waits[0] > delay + 8) begin
      fail($sformatf("ERROR came %0d cycles after the demod reset", result_waits[0] - delay));
    end

    // hold the reset, then access at once after it ends
    repeat (25) @(posedge clk_demod);
    #3.3 rst_demod_n = 1'b1;
    attempts = 0;
    do begin
      queue_set(0, thresh_addr(2), 1'b0, 32'h0);
      ahb_run(1);
      attempts++;
      if (result_resp[0] && result_waits[0] != 1) fail("ERROR after the demod reset is not immediate");
    end while (result_done[0] && result_resp[0] && attempts < 30);
    if (!result_done[0] || result_resp[0]) begin
      fail("slave still answers ERROR 30 accesses after the demod reset ended");
    end else if (result_rdata[0] !== 32'h0) begin
      fail($sformatf("THRESH2 reads 0x%08x after the demod reset, expected its reset value", result_rdata[0]));
    end else begin
      $display("ahb_reset: first access served %0d clk_fab cycles after the release, %0d ERRORs before it",
               int'(($realtime - demod_release_time) / FAB_PERIOD), attempts - 1);
    end
  endtask

  task automatic errors_in_demod_reset();
    int count;
    $display("ahb_reset: accesses while the demod domain is in reset");
    ahb_write(REG_IRQ_ENABLE, 32'h0000_05A5);
    ahb_write(thresh_addr(1), 32'h0123_4567);
    #1.7 rst_demod_n = 1'b0;
    for (int round = 0; round < 3; round++) begin
      repeat (3 + 20 * round) @(posedge clk_fab);
      queue_set(0, REG_ID, 1'b0, 32'h0);
      queue_set(1, thresh_addr(1), 1'b1, 32'h0FED_CBA9);
      queue_set(2, REG_IRQ_STATUS, 1'b0, 32'h0);
      queue_set(3, REG_IRQ_ENABLE, 1'b1, 32'h0000_0F0F);
      queue_set(4, car_addr(1, CAR_CTRL), 1'b0, 32'h0);
      queue_set(5, car_addr(2, CAR_EL_THRESH), 1'b1, 32'h0000_0777);
      queue_set(6, 12'h100, 1'b0, 32'h0);
      queue_set(7, thresh_addr(0), 1'b1, 32'h0000_0055, 3'b000);
      queue_set(8, REG_HYP + 12'd12, 1'b0, 32'h0, SIZE_WORD, TRANS_IDLE);
      queue_set(9, REG_HYP + 12'd12, 1'b1, 32'h8000_0123);
      count = 10;
      ahb_run(count);
      for (int i = 0; i < count; i++) begin
        if (queue_trans[i] == TRANS_IDLE) begin
          if (!result_done[i] || result_resp[i] || result_waits[i] != 0) begin
            fail("IDLE transfer during the demod reset is not a zero-wait OKAY");
          end
        end else if (!result_done[i] || !result_resp[i] || result_waits[i] != 1) begin
          fail($sformatf("transfer %0d to 0x%03x during the demod reset: %s after %0d wait cycles", i, queue_addr[i],
                         result_resp[i] ? "ERROR" : "OKAY", result_waits[i]));
        end
      end
    end
    #2.6 rst_demod_n = 1'b1;
    wait_demod_access("after a demod reset with accesses");
    ahb_expect(REG_IRQ_ENABLE, 32'h0000_05A5, "IRQ_ENABLE, kept through a demod reset and not written in it");
    ahb_expect(thresh_addr(1), 32'h0, "THRESH1, reset by the demod reset and not written in it");
    ahb_expect(car_addr(2, CAR_EL_THRESH), 32'h0000_1000, "carrier 2 EL_THRESH after the demod reset");
    ahb_expect(REG_HYP + 12'd12, 32'h0, "HYP3 after the demod reset");
  endtask

  // Pairs of a write and a read-back with an ID read run while rst_demod_n falls twice. An OKAY read must
  // show the last value that the slave accepted since the last reset, or the reset value.
  task automatic demod_reset_in_traffic();
    bit traffic_done;
    $display("ahb_reset: rst_demod_n in mid-traffic");
    traffic_done = 1'b0;
    fork
      begin
        int          start_resets;
        realtime     start_time;
        int          n;
        logic [31:0] data;
        bit          error_allowed;
        for (int pair = 0; pair < 60; pair++) begin
          n = pair % 5;
          data = {4'h0, 8'(pair), 8'(n), 12'hA5C};
          queue_set(0, thresh_addr(n), 1'b1, data);
          queue_set(1, thresh_addr(n), 1'b0, 32'h0);
          queue_set(2, REG_ID, 1'b0, 32'h0);
          start_resets = demod_reset_count;
          start_time = $realtime;
          ahb_run(3);
          error_allowed = (demod_reset_count != start_resets) || !rst_demod_n
                          || (start_time - demod_release_time < 40 * FAB_PERIOD);
          for (int i = 0; i < 3; i++) begin
            if (!result_done[i]) fail("transfer not completed in mid-traffic");
            if (result_resp[i] && !error_allowed) begin
              fail($sformatf("ERROR for transfer %0d of pair %0d with the demod domain running", i, pair));
            end
          end
          if (!result_resp[0]) begin
            if (demod_reset_count != start_resets) begin
              thresh_other[n] = data;
              thresh_either[n] = 1'b1;
            end else begin
              thresh_shadow[n] = data;
              thresh_either[n] = 1'b0;
            end
          end
          if (!result_resp[1]) begin
            if (thresh_either[n] && (result_rdata[1] === thresh_shadow[n] || result_rdata[1] === thresh_other[n])) begin
              thresh_shadow[n] = result_rdata[1];
              thresh_either[n] = 1'b0;
            end else if (result_rdata[1] !== thresh_shadow[n]) begin
              fail($sformatf("pair %0d: THRESH%0d reads 0x%08x, expected 0x%08x", pair, n, result_rdata[1],
                             thresh_shadow[n]));
              thresh_shadow[n] = result_rdata[1];
            end
          end
          if (!result_resp[2] && result_rdata[2] !== DEMOD_ID) begin
            fail($sformatf("pair %0d: ID reads 0x%08x", pair, result_rdata[2]));
          end
        end
        traffic_done = 1'b1;
      end
      begin
        repeat (150) @(posedge clk_fab);
        #4.4 rst_demod_n = 1'b0;
        repeat (40) @(posedge clk_demod);
        #1.1 rst_demod_n = 1'b1;
        repeat (260) @(posedge clk_fab);
        #9.2 rst_demod_n = 1'b0;
        repeat (2) @(posedge clk_demod);
        #0.8 rst_demod_n = 1'b1;
      end
    join
    if (!traffic_done) fail("mid-traffic run did not finish");
    wait_demod_access("after the mid-traffic resets");
    check_thresholds("after the mid-traffic resets");
  endtask

  // Fabric reset trials. Pulse kinds: 0 from 1 ns before an edge to the next step, 1 one cycle, 2 about
  // two cycles, 3 about four cycles. During the reset the bus shows NONSEQ writes of random data to the
  // thresholds, which the slave must not take.
  task automatic fab_reset_trial(input bit write_access, input int delay, input int kind, input int target);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] first_value;
    int          edges_left;
    int          probe;
    bit          completed;
    bit          completed_ok;

    old_value = {4'h0, 8'(delay), 8'(kind), 12'h111};
    new_value = {4'h0, 8'(delay), 8'(kind), 12'h999};
    probe = (target + 1) % 5;
    ahb_write(thresh_addr(target), old_value);
    thresh_shadow[target] = old_value;

    fab_step();
    if (write_access) begin
      queue_set(0, thresh_addr(target), 1'b1, new_value);
    end else begin
      queue_set(0, REG_ID, 1'b0, 32'h0);
    end
    fork
      ahb_run(1, 1'b1);
      begin
        fab_step();
        repeat (delay) fab_step();
        case (kind)
          0: #(FAB_LOW - 1.0);
          1: #0.5;
          default: #2.0;
        endcase
        rst_fab_n = 1'b0;
        ahb_hwdata = $urandom;
      end
    join
    completed = result_done[0];
    completed_ok = result_done[0] && !result_resp[0];
    if (completed && result_resp[0]) fail("access ended with ERROR before the fabric reset");

    // reach the first step in reset (where an aborted run has returned), show random writes, release
    if (completed) fab_step();
    edges_left = (kind <= 1) ? 0 : ((kind == 2) ? 1 : 3);
    while (edges_left > 0) begin
      ahb_hsel   = 1'b1;
      ahb_htrans = TRANS_NONSEQ;
      ahb_hwrite = 1'b1;
      ahb_hsize  = SIZE_WORD;
      ahb_haddr  = thresh_addr($urandom_range(4, 0));
      ahb_hwdata = $urandom;
      fab_step();
      edges_left--;
    end
    rst_fab_n = 1'b1;

    // first access at once after the release
    if (write_access) begin
      queue_set(0, thresh_addr(target), 1'b0, 32'h0);
    end else begin
      queue_set(0, thresh_addr(probe), 1'b0, 32'h0);
    end
    ahb_run(1, 1'b1);
    first_value = result_rdata[0];
    if (!result_done[0] || result_resp[0]) begin
      fail("first access after rst_fab_n not served");
    end else if (write_access) begin
      if (completed_ok ? (first_value !== new_value) : (first_value !== old_value && first_value !== new_value)) begin
        fail($sformatf("THRESH%0d reads 0x%08x after a write in flight at rst_fab_n (old 0x%08x, written 0x%08x)",
                       target, first_value, old_value, new_value));
      end
      thresh_shadow[target] = first_value;
      ahb_expect(thresh_addr(target), first_value, "written threshold, read again");
    end else if (first_value !== thresh_shadow[probe]) begin
      fail($sformatf("first read after rst_fab_n returns 0x%08x, THRESH%0d holds 0x%08x", first_value, probe,
                     thresh_shadow[probe]));
    end
    if (write_access && first_value === new_value && !completed_ok) $display("  write completed across the reset");
    check_thresholds("after a fabric reset");
  endtask

  task automatic fab_reset_then_write(input int delay, input int kind);
    logic [31:0] data;
    data = {4'h0, 8'(delay), 8'(kind), 12'h5E7};
    fab_step();
    queue_set(0, REG_ID, 1'b0, 32'h0);
    fork
      ahb_run(1, 1'b1);
      begin
        fab_step();
        repeat (delay) fab_step();
        #(kind == 0 ? FAB_LOW - 1.0 : 0.5) rst_fab_n = 1'b0;
      end
    join
    if (result_done[0]) fab_step();
    rst_fab_n = 1'b1;
    queue_set(0, thresh_addr(3), 1'b1, data);
    queue_set(1, thresh_addr(3), 1'b0, 32'h0);
    ahb_run(2, 1'b1);
    if (!result_done[0] || result_resp[0] || !result_done[1] || result_resp[1]) begin
      fail("write and read at once after a short rst_fab_n not served");
    end else if (result_rdata[1] !== data) begin
      fail($sformatf("THRESH3 reads 0x%08x after a write at once after rst_fab_n, expected 0x%08x",
                     result_rdata[1], data));
    end
    thresh_shadow[3] = data;
  endtask

  task automatic test_ahb_reset();
    watchdog_limit = 400000;
    reset_both();

    // baseline
    for (int n = 0; n < 5; n++) begin
      thresh_shadow[n] = {4'h0, 4'(n), 24'h12_3450};
      ahb_write(thresh_addr(n), thresh_shadow[n]);
    end
    check_thresholds("baseline");

    // demod reset alone
    demod_reset_during_access(1'b1, 0);
    demod_reset_during_access(1'b0, 1);
    demod_reset_during_access(1'b1, 3);
    errors_in_demod_reset();
    for (int n = 0; n < 5; n++) begin
      thresh_shadow[n] = {4'h0, 4'(n), 24'h65_4320};
      ahb_write(thresh_addr(n), thresh_shadow[n]);
    end
    demod_reset_in_traffic();

    // fabric reset alone: writes and reads in flight, short pulses, first access after each
    $display("ahb_reset: rst_fab_n during writes, with HWDATA changing in reset");
    for (int n = 0; n < 5; n++) begin
      thresh_shadow[n] = {4'h0, 4'(n), 24'h00_0FAB};
      ahb_write(thresh_addr(n), thresh_shadow[n]);
    end
    ahb_write(REG_HYP + 12'd20, 32'h8000_0215);
    ahb_write(REG_IRQ_ENABLE, 32'h0000_0FFF);
    for (int delay = 0; delay < 14; delay++) fab_reset_trial(1'b1, delay, delay % 4, delay % 5);
    $display("ahb_reset: rst_fab_n during reads, first access after it");
    for (int delay = 0; delay < 14; delay += 3) fab_reset_trial(1'b0, delay, (delay + 1) % 4, delay % 5);
    $display("ahb_reset: short rst_fab_n pulse with a write and read-back at once after it");
    fab_reset_then_write(2, 0);
    fab_reset_then_write(6, 1);
    ahb_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after rst_fab_n");
    ahb_expect(REG_HYP + 12'd20, 32'h8000_0215, "HYP5, kept through fabric resets");
    check_thresholds("at the end");
    $display("FIGURE cycles %0d", demod_cycle);
  endtask

  // Write 1 to one IRQ_STATUS bit in each of a run of fabric cycles. A flag that arrives in a clearing cycle must
  // win, so ahb_irq, which follows the status one cycle later, is high for single cycles. Events of one kind are
  // flagged at least two fabric cycles apart, so two high cycles in a row mean a clear was lost.
  task automatic clear_status_every_cycle(input int bit_index, input int cycles, output int pulses,
                                          output int doubles);
    logic previous;
    pulses = 0;
    doubles = 0;
    previous = 1'b0;
    fab_step();
    ahb_hsel   = 1'b1;
    ahb_haddr  = REG_IRQ_STATUS;
    ahb_htrans = TRANS_NONSEQ;
    ahb_hwrite = 1'b1;
    ahb_hsize  = SIZE_WORD;
    fab_step();
    ahb_hwdata = 32'(1) << bit_index;
    for (int i = 0; i < cycles; i++) begin
      if (i == cycles - 1) drive_idle();
      fab_step();
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) fail("IRQ_STATUS write not served without wait states");
      if (ahb_irq === 1'b1) begin
        pulses++;
        if (previous) doubles++;
      end
      previous = (ahb_irq === 1'b1);
    end
  endtask

  // Interrupts across resets
  //
  // Carriers 0 to 2 each get one early strobe (STROBE_EARLY counts one, an odd number of events) and
  // carrier 3 none. Each domain is then reset alone; no status bit may set. Before that, carrier 3 loses
  // samples in a burst while its status bit is cleared in every fabric cycle.

  localparam int IRQ_SAMPLES  = 1100;
  localparam int IRQ_BOUNDARY = 560;
  localparam int IRQ_BURST    = 700;
  localparam int IRQ_CLEARS   = 64;

  task automatic test_irq_reset();
    logic [31:0] value;
    int          overruns;
    int          pulses;
    int          doubles;
    watchdog_limit = 200000;
    reset_both();
    ahb_write(REG_IRQ_ENABLE, 32'h0000_0FFF);
    ahb_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after reset");
    for (int k = 0; k < FINGERS; k++) ahb_write(car_addr(3, CAR_FINGER + k), {7'h0, 9'(40 + 70 * k), 15'h0, 1'b1});

    // early strobes
    $display("irq_reset: PN-period strobe at sample 0, an early strobe at sample %0d on carriers 0 to 2",
             IRQ_BOUNDARY);
    sample_count = IRQ_SAMPLES;
    sample_interval = 32;
    stream_base = sample_interval;
    for (int c = 0; c < 4; c++) begin
      carrier_start[c] = stream_base + 7 * c;
      for (int k = 0; k < IRQ_SAMPLES; k++) sample_mem[c][k] = $urandom;
      strobe_boundary[c][0] = 0;
      strobe_width[c][0] = 2;
      strobe_boundary[c][1] = IRQ_BOUNDARY;
      strobe_width[c][1] = 1;
      strobe_count[c] = (c == 3) ? 1 : 2;
    end
    burst_first[3] = IRQ_BURST;
    burst_length[3] = 16;
    @(posedge clk_demod);
    start_stream();

    // clear carrier 3's bit in every fabric cycle from just before its burst until its events have arrived
    while (next_sample[3] < IRQ_BURST) @(posedge clk_demod);
    repeat (sample_interval - 8) @(posedge clk_demod);
    $display("irq_reset: carrier 3 burst of back-to-back samples with IRQ_STATUS[3] cleared in every fabric cycle");
    clear_status_every_cycle(3, IRQ_CLEARS, pulses, doubles);
    repeat (40) fab_step();
    ahb_read(car_addr(3, CAR_SMP_OVERRUNS), value);
    overruns = int'(value[15:0]);
    $display("irq_reset: %0d samples lost, ahb_irq high in %0d single cycles of %0d clearing cycles", overruns, pulses,
             IRQ_CLEARS);
    if (overruns == 0) fail("the burst lost no sample, so no event met a clear");
    if (pulses == 0) fail($sformatf("%0d samples lost, but no event was flagged while the bit was cleared", overruns));
    if (pulses > overruns) fail($sformatf("%0d flags for %0d lost samples", pulses, overruns));
    if (doubles != 0) fail($sformatf("ahb_irq high in %0d pairs of clearing cycles", doubles));
    ahb_write(REG_IRQ_STATUS, 32'h0000_0008);
    ahb_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after the burst");

    while (!stream_finished()) @(posedge clk_demod);
    repeat (200) @(posedge clk_demod);
    for (int c = 0; c < 4; c++) begin
      ahb_expect(car_addr(c, CAR_STROBE_EARLY), (c == 3) ? 32'h0 : 32'h1, $sformatf("carrier %0d STROBE_EARLY", c));
      ahb_expect(car_addr(c, CAR_SMP_OVERRUNS), (c == 3) ? 32'(overruns) : 32'h0,
                 $sformatf("carrier %0d SMP_OVERRUNS", c));
      ahb_expect(car_addr(c, CAR_STROBE_MISSING), 32'h0, $sformatf("carrier %0d STROBE_MISSING", c));
      ahb_expect(car_addr(c, CAR_LATE_RELEASES), 32'h0, $sformatf("carrier %0d LATE_RELEASES", c));
      ahb_read(car_addr(c, CAR_STATUS), value);
      if (!value[0]) fail($sformatf("carrier %0d not pn_locked after its PN-period strobe", c));
    end
    ahb_expect(REG_IRQ_STATUS, 32'h0000_0007, "IRQ_STATUS after the early strobes");
    fab_step();
    if (ahb_irq !== 1'b1) fail("ahb_irq low with enabled status bits set");
    ahb_write(REG_IRQ_ENABLE, 32'h0000_0FF8);
    repeat (2) fab_step();
    if (ahb_irq !== 1'b0) fail("ahb_irq high with the set status bits masked");
    ahb_write(REG_IRQ_ENABLE, 32'h0000_0FFF);
    ahb_write(REG_IRQ_STATUS, 32'h0000_0002);
    ahb_expect(REG_IRQ_STATUS, 32'h0000_0005, "IRQ_STATUS after clearing bit 1");
    ahb_write(REG_IRQ_STATUS, 32'h0000_0005);
    ahb_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing all");
    repeat (2) fab_step();
    if (ahb_irq !== 1'b0) fail("ahb_irq high after IRQ_STATUS was cleared");
    irq_watch = 1'b1;

    // fabric reset alone, then a pulse shorter than a cycle
    $display("irq_reset: rst_fab_n alone with odd event counts");
    fab_step();
    #3.1 rst_fab_n = 1'b0;
    repeat (3) fab_step();
    rst_fab_n = 1'b1;
    queue_set(0, REG_IRQ_STATUS, 1'b0, 32'h0);
    ahb_run(1, 1'b1);
    if (!result_done[0] || result_resp[0] || result_rdata[0] !== 32'h0) begin
      fail($sformatf("IRQ_STATUS read at once after rst_fab_n: done %b resp %b data 0x%08x", result_done[0],
                     result_resp[0], result_rdata[0]));
    end
    ahb_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after rst_fab_n");
    ahb_write(REG_IRQ_ENABLE, 32'h0000_0FFF);
    repeat (30) @(posedge clk_fab);
    ahb_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after rst_fab_n");
    fab_step();
    #(FAB_LOW - 1.0) rst_fab_n = 1'b0;
    fab_step();
    rst_fab_n = 1'b1;
    repeat (4) @(posedge clk_fab);
    ahb_write(REG_IRQ_ENABLE, 32'h0000_0FFF);
    repeat (30) @(posedge clk_fab);
    ahb_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after a short rst_fab_n");

    // demod reset alone
    $display("irq_reset: rst_demod_n alone with odd event counts");
    #2.2 rst_demod_n = 1'b0;
    repeat (40) @(posedge clk_demod);
    #1.3 rst_demod_n = 1'b1;
    wait_demod_access("after the demod reset");
    repeat (30) @(posedge clk_fab);
    ahb_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after rst_demod_n");
    ahb_expect(REG_IRQ_ENABLE, 32'h0000_0FFF, "IRQ_ENABLE, kept through rst_demod_n");
    for (int c = 0; c < 4; c++) begin
      ahb_expect(car_addr(c, CAR_STROBE_EARLY), 32'h0, $sformatf("carrier %0d STROBE_EARLY after rst_demod_n", c));
    end
    fab_step();
    if (ahb_irq !== 1'b0) fail("ahb_irq high at the end");
    $display("FIGURE cycles %0d", demod_cycle);
  endtask

  // Short demod reset with hypothesis reads in flight
  //
  // Every carrier streams random samples from a PN-period strobe, with 64 entries of LEN 4 enabled, RUN set and no
  // threshold that an energy can reach. Once every carrier tests hypotheses, rst_demod_n is low for 1 to 3 clk_demod
  // cycles, fewer than the read-to-energy assertion looks back. The domain must come out at its reset values, take
  // its setup again and lock every carrier at the next PN-period strobe.

  localparam int SHORT_SAMPLES  = 5000;
  localparam int SHORT_BOUNDARY = 2;
  localparam int SHORT_LOCKED   = 560;   // the engine locks once the ring holds 512 samples

  task automatic setup_hypothesis_tests();
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < FINGERS; k++) ahb_write(car_addr(c, CAR_FINGER + k), {7'h0, 9'(40 + 70 * k), 15'h0, 1'b1});
      ahb_write(car_addr(c, CAR_CTRL), 32'h1);
    end
    for (int n = 0; n < 5; n++) ahb_write(thresh_addr(n), 32'h0FFF_FFFF);
    for (int i = 0; i < HYP_ENTRIES; i++) ahb_write(REG_HYP + 12'(4 * i), {1'b1, 20'h0, 3'd4, 2'b0, 6'(i)});
    ahb_write(REG_CTRL, 32'h1);
  endtask

  task automatic test_demod_reset_short();
    logic [31:0] value;
    logic [31:0] first_count;
    logic [31:0] last_count;
    int          width;
    int          testing;
    watchdog_limit = 250000;
    if (!$value$plusargs("reset_cycles=%d", width)) width = $urandom_range(3, 1);
    if (width < 1) begin
      fail("+reset_cycles must be at least 1");
      finish_bench();
    end
    $display("demod_reset_short: rst_demod_n to be low for %0d clk_demod cycles", width);
    reset_both();
    setup_hypothesis_tests();

    // random samples at the shortest interval served, a PN-period strobe and the next slot's strobe on time
    sample_count = SHORT_SAMPLES;
    sample_interval = 32;
    stream_base = sample_interval;
    for (int c = 0; c < 4; c++) begin
      carrier_start[c] = stream_base + 7 * c;
      for (int k = 0; k < SHORT_SAMPLES; k++) sample_mem[c][k] = $urandom;
      strobe_boundary[c][0] = SHORT_BOUNDARY;
      strobe_width[c][0] = 2;
      strobe_boundary[c][1] = SHORT_BOUNDARY + 4096;
      strobe_width[c][1] = 1;
      strobe_count[c] = 2;
    end
    @(posedge clk_demod);
    start_stream();

    // wait until every carrier has compared some of its entries and not all
    do begin
      repeat (1000) @(posedge clk_demod);
      testing = 0;
      for (int c = 0; c < 4; c++) begin
        ahb_read(REG_HYP_COUNT + 12'(4 * c), value);
        if (value != 0 && value < HYP_ENTRIES) testing++;
      end
    end while (testing < 4 && !stream_finished());
    if (testing < 4) begin
      fail("the stream ended before every carrier tested hypotheses");
      finish_bench();
    end
    $display("[%0.1f ns] every carrier tests hypotheses, carrier 3 has compared %0d entries", $realtime, value);

    // transforms counted up to the reset
    ahb_write(REG_PERF_CYCLES, 32'd100000);
    ahb_read(REG_PERF_COUNT, first_count);
    ahb_read(REG_PERF_COUNT, last_count);
    if (last_count <= first_count) fail("no transform just before the short demod reset, so no read was in flight");

    // pulse rst_demod_n and stop the streams
    @(posedge clk_demod);
    #1.9 rst_demod_n = 1'b0;
    stream_on = 1'b0;
    repeat (width) @(posedge clk_demod);
    #1.9 rst_demod_n = 1'b1;
    $display("[%0.1f ns] rst_demod_n low for %0d clk_demod cycles, PERF_COUNT %0d then %0d just before", $realtime,
             width, first_count, last_count);

    // demod registers at reset values, no event flagged
    wait_demod_access("after the short demod reset");
    if (dec_valid !== 1'b0) fail("dec_valid high after the short demod reset");
    ahb_expect(REG_CTRL, 32'h0, "CTRL after the short demod reset");
    ahb_expect(REG_FIFO_LEVEL, 32'h0, "FIFO_LEVEL after the short demod reset");
    ahb_expect(REG_PERF_CYCLES, 32'h0, "PERF_CYCLES after the short demod reset");
    ahb_expect(REG_PERF_COUNT, 32'h0, "PERF_COUNT after the short demod reset");
    for (int n = 0; n < 5; n++) ahb_expect(thresh_addr(n), 32'h0, "THRESH after the short demod reset");
    ahb_expect(REG_HYP, 32'h0, "HYP0 after the short demod reset");
    ahb_expect(REG_HYP + 12'd252, 32'h0, "HYP63 after the short demod reset");
    for (int c = 0; c < 4; c++) begin
      ahb_expect(REG_HYP_COUNT + 12'(4 * c), 32'h0, "HYP_COUNT after the short demod reset");
      ahb_expect(REG_DET_COUNT + 12'(4 * c), 32'h0, "DET_COUNT after the short demod reset");
      ahb_expect(REG_DROP_COUNT + 12'(4 * c), 32'h0, "DROP_COUNT after the short demod reset");
      ahb_expect(REG_ENERGY + 12'(4 * c), 32'h0, "ENERGY after the short demod reset");
      ahb_expect(car_addr(c, CAR_CTRL), 32'h0, "partition CTRL after the short demod reset");
      ahb_expect(car_addr(c, CAR_STATUS), 32'h0, "partition STATUS after the short demod reset");
      ahb_expect(car_addr(c, CAR_SLOTS_DONE), 32'h0, "SLOTS_DONE after the short demod reset");
      ahb_expect(car_addr(c, CAR_FINGER), 32'h0001_0000, "FINGER0 after the short demod reset");
    end
    ahb_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after the short demod reset");

    // set up again and restart the streams, every carrier must lock at the PN-period strobe
    $display("[%0.1f ns] demod_reset_short: setup again and streams restarted", $realtime);
    setup_hypothesis_tests();
    ahb_expect(REG_CTRL, 32'h1, "CTRL written after the short demod reset");
    ahb_expect(REG_HYP + 12'd252, {1'b1, 20'h0, 3'd4, 2'b0, 6'd63}, "HYP63 written after the short demod reset");
    ahb_expect(thresh_addr(4), 32'h0FFF_FFFF, "THRESH4 written after the short demod reset");
    @(posedge clk_demod);
    start_stream();
    while (next_sample[3] < SHORT_LOCKED) @(posedge clk_demod);
    for (int c = 0; c < 4; c++) begin
      ahb_read(car_addr(c, CAR_STATUS), value);
      if (value[0] !== 1'b1) fail($sformatf("carrier %0d not pn_locked after the short demod reset", c));
      ahb_expect(car_addr(c, CAR_FINGER + 1), {7'h0, 9'd110, 15'h0, 1'b1}, "FINGER1 after the short demod reset");
      for (int r = CAR_SMP_OVERRUNS; r <= CAR_SLOTS_DONE; r++) begin
        ahb_expect(car_addr(c, r), 32'h0, "partition counter after the short demod reset");
      end
    end
    ahb_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after the restart");
    stream_on = 1'b0;
    $display("[%0.1f ns] demod_reset_short: every carrier locked again, %0d decoder words in the run", $realtime,
             words_received);
    $display("FIGURE cycles %0d", demod_cycle);
  endtask

  // Register map, unmapped addresses and transfer sizes

  function automatic logic [31:0] finger_reset(input int finger);
    return finger < FINGERS ? 32'h0001_0000 : 32'h0;
  endfunction

  task automatic test_ahb_map();
    logic [31:0] value;
    logic [11:0] unmapped_top [12];
    int          unmapped_car [4];
    watchdog_limit = 300000;
    reset_both();

    // top reset values
    $display("ahb_map: reset values");
    ahb_expect(REG_ID, DEMOD_ID, "ID");
    ahb_expect(REG_CTRL, 32'h0, "CTRL");
    ahb_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS");
    ahb_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    ahb_expect(REG_FIFO_LEVEL, 32'h0, "FIFO_LEVEL");
    ahb_expect(REG_PERF_CYCLES, 32'h0, "PERF_CYCLES");
    ahb_expect(REG_PERF_COUNT, 32'h0, "PERF_COUNT");
    for (int c = 0; c < 4; c++) begin
      ahb_expect(REG_DET_COUNT + 12'(4 * c), 32'h0, "DET_COUNT");
      ahb_expect(REG_DROP_COUNT + 12'(4 * c), 32'h0, "DROP_COUNT");
      ahb_expect(REG_ENERGY + 12'(4 * c), 32'h0, "ENERGY");
      ahb_expect(REG_HYP_COUNT + 12'(4 * c), 32'h0, "HYP_COUNT");
    end
    for (int n = 0; n < 5; n++) ahb_expect(thresh_addr(n), 32'h0, "THRESH");
    for (int i = 0; i < HYP_ENTRIES; i++) ahb_expect(REG_HYP + 12'(4 * i), 32'h0, "HYP");

    // partition reset values
    for (int c = 0; c < 4; c++) begin
      ahb_expect(car_addr(c, CAR_CTRL), 32'h0, "partition CTRL");
      ahb_expect(car_addr(c, CAR_PN_INIT_I), 32'h1, "PN_INIT_I");
      ahb_expect(car_addr(c, CAR_PN_INIT_Q), 32'h1, "PN_INIT_Q");
      ahb_expect(car_addr(c, CAR_FILTER), 32'h0802, "FILTER");
      ahb_expect(car_addr(c, CAR_EL_THRESH), 32'h0_1000, "EL_THRESH");
      ahb_expect(car_addr(c, CAR_STATUS), 32'h0, "STATUS");
      for (int r = CAR_SMP_OVERRUNS; r <= CAR_SLOTS_DONE; r++) ahb_expect(car_addr(c, r), 32'h0, "partition counter");
      for (int k = 0; k < 16; k++) ahb_expect(car_addr(c, CAR_FINGER + k), finger_reset(k), "FINGER");
      for (int r = CAR_CHAN; r < CAR_CHAN + 32; r++) ahb_expect(car_addr(c, r), 32'h0, "CHAN");
    end

    // widths of read-write registers
    $display("ahb_map: register widths and read-only registers");
    ahb_write(REG_CTRL, 32'hFFFF_FFFF);
    ahb_expect(REG_CTRL, 32'h1, "CTRL written with ones");
    ahb_write(REG_CTRL, 32'h0);
    ahb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    ahb_expect(REG_IRQ_ENABLE, 32'h0000_0FFF, "IRQ_ENABLE written with ones");
    fab_step();
    if (ahb_irq !== 1'b0) fail("ahb_irq high with IRQ_STATUS clear");
    for (int n = 0; n < 5; n++) begin
      ahb_write(thresh_addr(n), 32'hFFFF_FFFF);
      ahb_expect(thresh_addr(n), 32'h0FFF_FFFF, "THRESH written with ones");
    end
    ahb_write(REG_HYP + 12'd252, 32'hFFFF_FFFF);
    ahb_expect(REG_HYP + 12'd252, 32'h8000_073F, "HYP63 written with ones");
    for (int i = 0; i < HYP_ENTRIES; i++) ahb_write(REG_HYP + 12'(4 * i), {i[0], 20'h0, 3'(i % 5), 2'b0, 6'(63 - i)});
    for (int i = 0; i < HYP_ENTRIES; i++) begin
      ahb_expect(REG_HYP + 12'(4 * i), {i[0], 20'h0, 3'(i % 5), 2'b0, 6'(63 - i)}, "HYP pattern");
    end
    for (int n = 0; n < 5; n++) ahb_write(thresh_addr(n), {4'h0, 4'(n), 24'h3C_5AA5});
    ahb_write(REG_ID, 32'h0);
    ahb_write(REG_FIFO_LEVEL, 32'hFFFF_FFFF);
    ahb_write(REG_PERF_COUNT, 32'hFFFF_FFFF);
    ahb_write(REG_DET_COUNT + 12'd4, 32'hFFFF_FFFF);
    ahb_write(REG_DROP_COUNT + 12'd8, 32'hFFFF_FFFF);
    ahb_write(REG_ENERGY + 12'd12, 32'hFFFF_FFFF);
    ahb_write(REG_HYP_COUNT, 32'hFFFF_FFFF);
    ahb_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    ahb_expect(REG_ID, DEMOD_ID, "ID after a write");
    ahb_expect(REG_FIFO_LEVEL, 32'h0, "FIFO_LEVEL after a write");
    ahb_expect(REG_PERF_COUNT, 32'h0, "PERF_COUNT after a write");
    ahb_expect(REG_DET_COUNT + 12'd4, 32'h0, "DET_COUNT after a write");
    ahb_expect(REG_DROP_COUNT + 12'd8, 32'h0, "DROP_COUNT after a write");
    ahb_expect(REG_ENERGY + 12'd12, 32'h0, "ENERGY after a write");
    ahb_expect(REG_HYP_COUNT, 32'h0, "HYP_COUNT after a write");
    ahb_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after a write of ones");

    // partition widths and the finger delay limits
    ahb_write(car_addr(1, CAR_CTRL), 32'hFFFF_FFFF);
    ahb_expect(car_addr(1, CAR_CTRL), 32'h3, "partition CTRL written with ones");
    ahb_write(car_addr(1, CAR_CTRL), 32'h0);
    ahb_write(car_addr(2, CAR_PN_INIT_I), 32'hFFFF_FFFF);
    ahb_expect(car_addr(2, CAR_PN_INIT_I), 32'h7FFF, "PN_INIT_I written with ones");
    ahb_write(car_addr(2, CAR_PN_INIT_Q), 32'h1234_5678);
    ahb_expect(car_addr(2, CAR_PN_INIT_Q), 32'h5678, "PN_INIT_Q pattern");
    ahb_write(car_addr(3, CAR_FILTER), 32'hFFFF_FFFF);
    ahb_expect(car_addr(3, CAR_FILTER), 32'h1F07, "FILTER written with ones");
    ahb_write(car_addr(0, CAR_EL_THRESH), 32'hFFFF_FFFF);
    ahb_expect(car_addr(0, CAR_EL_THRESH), 32'hF_FFFF, "EL_THRESH written with ones");
    ahb_write(car_addr(0, CAR_FINGER), 32'hFFFF_FFFF);
    ahb_expect(car_addr(0, CAR_FINGER), {7'h0, 9'd506, 15'h0, 1'b1}, "FINGER0 with delay 511");
    ahb_write(car_addr(0, CAR_FINGER + 1), 32'h0);
    ahb_expect(car_addr(0, CAR_FINGER + 1), {7'h0, 9'd1, 16'h0}, "FINGER1 with delay 0");
    ahb_write(car_addr(0, CAR_FINGER + 2), {7'h0, 9'd300, 15'h0, 1'b1});
    ahb_expect(car_addr(0, CAR_FINGER + 2), {7'h0, 9'd300, 15'h0, 1'b1}, "FINGER2 with delay 300");
    ahb_write(car_addr(0, CAR_FINGER + 3), {7'h0, 9'd507, 15'h0, 1'b0});
    ahb_expect(car_addr(0, CAR_FINGER + 3), {7'h0, 9'd506, 16'h0}, "FINGER3 with delay 507");
    ahb_write(car_addr(0, CAR_FINGER + FINGERS), 32'hFFFF_FFFF);
    ahb_expect(car_addr(0, CAR_FINGER + FINGERS), 32'h0, "FINGER beyond FINGERS");
    ahb_write(car_addr(0, CAR_STATUS), 32'hFFFF_FFFF);
    ahb_expect(car_addr(0, CAR_STATUS), 32'h0, "STATUS after a write");
    ahb_write(car_addr(0, CAR_SLOTS_DONE), 32'hFFFF_FFFF);
    ahb_expect(car_addr(0, CAR_SLOTS_DONE), 32'h0, "SLOTS_DONE after a write");
    ahb_write(car_addr(0, CAR_CHAN), 32'hFFFF_FFFF);
    ahb_expect(car_addr(0, CAR_CHAN), 32'h0, "CHAN after a write");
    ahb_write(car_addr(0, CAR_FINGER), 32'h0001_0000);

    // performance window without slots, written again while it counts down
    ahb_write(REG_PERF_CYCLES, 32'd3000);
    ahb_read(REG_PERF_CYCLES, value);
    if (value == 0 || value >= 3000) fail($sformatf("PERF_CYCLES reads %0d soon after a write of 3000", value));
    ahb_write(REG_PERF_CYCLES, 32'd200);
    ahb_read(REG_PERF_CYCLES, value);
    if (value == 0 || value >= 200) begin
      fail($sformatf("PERF_CYCLES reads %0d after a write of 200 into a running window", value));
    end
    repeat (250) @(posedge clk_demod);
    ahb_expect(REG_PERF_CYCLES, 32'h0, "PERF_CYCLES after the restarted window");
    ahb_expect(REG_PERF_COUNT, 32'h0, "PERF_COUNT with no slots");

    // unmapped addresses
    $display("ahb_map: unmapped addresses");
    unmapped_top = '{12'h01C, 12'h054, 12'h058, 12'h05C, 12'h080, 12'h0FC, 12'h100, 12'h1FC, 12'h300, 12'h400,
                     12'h6A0, 12'h7FC};
    unmapped_car = '{'h06, 'h07, 'h0D, 'h3F};
    foreach (unmapped_top[i]) begin
      ahb_write(unmapped_top[i], 32'hFFFF_FFFF);
      ahb_expect(unmapped_top[i], 32'h0, "unmapped top address");
    end
    for (int c = 0; c < 4; c++) begin
      foreach (unmapped_car[i]) begin
        ahb_write(car_addr(c, unmapped_car[i]), 32'hFFFF_FFFF);
        ahb_expect(car_addr(c, unmapped_car[i]), 32'h0, "unmapped partition word");
      end
    end
    ahb_expect(REG_CTRL, 32'h0, "CTRL after unmapped writes");
    ahb_expect(REG_IRQ_ENABLE, 32'h0000_0FFF, "IRQ_ENABLE after unmapped writes");
    for (int n = 0; n < 5; n++) ahb_expect(thresh_addr(n), {4'h0, 4'(n), 24'h3C_5AA5}, "THRESH after unmapped writes");
    for (int i = 0; i < HYP_ENTRIES; i++) begin
      ahb_expect(REG_HYP + 12'(4 * i), {i[0], 20'h0, 3'(i % 5), 2'b0, 6'(63 - i)}, "HYP after unmapped writes");
    end
    for (int c = 0; c < 4; c++) begin
      ahb_expect(car_addr(c, CAR_CTRL), 32'h0, "partition CTRL after unmapped writes");
      ahb_expect(car_addr(c, CAR_PN_INIT_I), c == 2 ? 32'h7FFF : 32'h1, "PN_INIT_I after unmapped writes");
      ahb_expect(car_addr(c, CAR_FILTER), c == 3 ? 32'h1F07 : 32'h0802, "FILTER after unmapped writes");
      ahb_expect(car_addr(c, CAR_EL_THRESH), c == 0 ? 32'hF_FFFF : 32'h0_1000, "EL_THRESH after unmapped writes");
    end

    // transfer sizes other than word
    $display("ahb_map: transfer sizes other than word");
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      queue_set(0, thresh_addr(0), 1'b1, 32'h0000_00AA, 3'(size));
      queue_set(1, thresh_addr(0), 1'b0, 32'h0, 3'(size));
      queue_set(2, REG_IRQ_ENABLE, 1'b1, 32'h0, 3'(size));
      queue_set(3, car_addr(1, CAR_FILTER), 1'b1, 32'h0, 3'(size));
      ahb_run(4);
      for (int i = 0; i < 4; i++) begin
        if (!result_done[i] || !result_resp[i] || result_waits[i] != 1) begin
          fail($sformatf("hsize %0d transfer to 0x%03x: %s after %0d wait cycles", size, queue_addr[i],
                         result_resp[i] ? "ERROR" : "OKAY", result_waits[i]));
        end
      end
    end
    ahb_expect(thresh_addr(0), {4'h0, 4'h0, 24'h3C_5AA5}, "THRESH0 after wrong sizes");
    ahb_expect(REG_IRQ_ENABLE, 32'h0000_0FFF, "IRQ_ENABLE after wrong sizes");
    ahb_expect(car_addr(1, CAR_FILTER), 32'h0802, "FILTER after wrong sizes");

    // idle, busy and unselected transfers
    $display("ahb_map: IDLE, BUSY and unselected transfers");
    queue_set(0, thresh_addr(1), 1'b1, 32'h0000_0011, SIZE_WORD, TRANS_IDLE);
    queue_set(1, thresh_addr(1), 1'b1, 32'h0000_0022, SIZE_WORD, TRANS_BUSY);
    queue_set(2, thresh_addr(1), 1'b1, 32'h0000_0033, SIZE_WORD, TRANS_NONSEQ, 1'b0);
    queue_set(3, thresh_addr(1), 1'b1, 32'h0000_0044, 3'b000, TRANS_IDLE);
    ahb_run(4);
    for (int i = 0; i < 4; i++) begin
      if (!result_done[i] || result_resp[i] || result_waits[i] != 0) begin
        fail($sformatf("transfer %0d of the IDLE set: %s after %0d wait cycles", i, result_resp[i] ? "ERROR" : "OKAY",
                       result_waits[i]));
      end
    end
    ahb_expect(thresh_addr(1), {4'h0, 4'h1, 24'h3C_5AA5}, "THRESH1 after IDLE, BUSY and unselected writes");

    // pipelined transfers
    $display("ahb_map: back-to-back transfers");
    queue_set(0, thresh_addr(2), 1'b1, 32'h0246_8ACE);
    queue_set(1, thresh_addr(2), 1'b0, 32'h0);
    queue_set(2, thresh_addr(3), 1'b1, 32'h0135_79BD);
    queue_set(3, thresh_addr(2), 1'b0, 32'h0);
    queue_set(4, thresh_addr(3), 1'b0, 32'h0);
    queue_set(5, thresh_addr(4), 1'b1, 32'h0000_0000, 3'b001);
    queue_set(6, REG_ID, 1'b0, 32'h0);
    queue_set(7, thresh_addr(4), 1'b0, 32'h0);
    queue_set(8, REG_IRQ_ENABLE, 1'b1, 32'h0000_0123);
    queue_set(9, REG_IRQ_ENABLE, 1'b0, 32'h0);
    ahb_run(10);
    for (int i = 0; i < 10; i++) begin
      if (!result_done[i] || result_resp[i] != (i == 5)) begin
        fail($sformatf("back-to-back transfer %0d: %s", i, result_resp[i] ? "ERROR" : "OKAY"));
      end
    end
    if (result_rdata[1] !== 32'h0246_8ACE) fail("back-to-back read of THRESH2 after its write");
    if (result_rdata[3] !== 32'h0246_8ACE) fail("back-to-back read of THRESH2 after a write of THRESH3");
    if (result_rdata[4] !== 32'h0135_79BD) fail("back-to-back read of THRESH3");
    if (result_rdata[6] !== DEMOD_ID) fail("back-to-back read of ID after an ERROR");
    if (result_rdata[7] !== {4'h0, 4'h4, 24'h3C_5AA5}) fail("THRESH4 written by a halfword transfer");
    if (result_rdata[9] !== 32'h0000_0123) fail("back-to-back read of IRQ_ENABLE after its write");
    $display("FIGURE cycles %0d", demod_cycle);
  endtask

  // Run selection

  initial begin
    string test;
    string case_root;
    rst_demod_n = 1'b1;
    rst_fab_n = 1'b1;
    smp_valid = 4'h0;
    for (int c = 0; c < 4; c++) smp_data[c] = 32'h0;
    slot_strobe = 4'h0;
    dec_ready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = 12'h0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = SIZE_WORD;
    ahb_hwdata = 32'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 10'h0;
    for (int c = 0; c < 4; c++) begin
      strobe_count[c] = 0;
      strobe_left[c] = 0;
      next_sample[c] = 0;
      next_strobe[c] = 0;
    end
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases/top";
    toggle_after_stall = $test$plusargs("toggle_after_stall");

    // Assert both resets before the first clock edge through the synchronizer bypass, so that every flop, clock
    // gated or not, sees a falling reset edge whatever its start value, and no register runs from a random state
    test_mode = 1'b1;
    #0.02;
    rst_demod_n = 1'b0;
    rst_fab_n = 1'b0;
    #0.02;
    test_mode = 1'b0;
    #0.06;
    $display("demod_top_tb: run %s, clk_demod %0.3f ns, clk_fab %0.3f ns, FINGERS %0d", test, demod_period,
             FAB_PERIOD, FINGERS);
    case (test)
      "ahb_reset": test_ahb_reset();
      "irq_reset": test_irq_reset();
      "ahb_map":   test_ahb_map();
      "demod_reset_short": test_demod_reset_short();
      default:     run_case(case_root, test);
    endcase
    finish_bench();
  end

endmodule
