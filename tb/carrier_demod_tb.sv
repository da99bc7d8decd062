// Carrier partition testbench

`timescale 1ns/1ps

module carrier_demod_tb;

  import demod_pkg::FINGERS;
  import demod_pkg::PILOT0_FIRST;
  import demod_pkg::PILOT0_LAST;
  import demod_pkg::PILOT1_LAST;
  import demod_pkg::COMBINE_LAG;

  // case file capacities
  localparam int MAX_SAMPLES      = 65536;
  localparam int MAX_STROBES      = 1024;
  localparam int MAX_WRITES       = 1024;
  localparam int MAX_SLOTS        = 64;
  localparam int MAX_CHECKS       = 1024;

  localparam int SLOT_WORDS       = 512;
  localparam int SLOT_SAMPLES     = 4096;
  localparam int DRAIN_CYCLES     = 60000;
  localparam int SHOWN_MISMATCHES = 8;
  localparam int SHOWN_ERRORS     = 60;

  // partition register words
  localparam logic [7:0] REG_CTRL           = 8'h00;
  localparam logic [7:0] REG_PN_INIT_I      = 8'h01;
  localparam logic [7:0] REG_PN_INIT_Q      = 8'h02;
  localparam logic [7:0] REG_FILTER         = 8'h03;
  localparam logic [7:0] REG_EL_THRESH      = 8'h04;
  localparam logic [7:0] REG_STATUS         = 8'h05;
  localparam logic [7:0] REG_SMP_OVERRUNS   = 8'h08;
  localparam logic [7:0] REG_LATE_RELEASES  = 8'h09;
  localparam logic [7:0] REG_STROBE_EARLY   = 8'h0A;
  localparam logic [7:0] REG_STROBE_MISSING = 8'h0B;
  localparam logic [7:0] REG_SLOTS_DONE     = 8'h0C;
  localparam logic [7:0] REG_FINGER         = 8'h10;
  localparam logic [7:0] REG_CHAN           = 8'h20;

  localparam logic [31:0] CTRL_ENABLE   = 32'h1;
  localparam logic [31:0] CTRL_TRACK_EN = 32'h2;

  // clock
  real    period_ns = 8.477;
  real    high_ns;
  logic   clk_demod = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      clk_demod = 1'b1;
      #(high_ns);
      clk_demod = 1'b0;
    end
  end

  always @(posedge clk_demod)
    cycle <= cycle + 1;

  // partition under test
  logic        rst_n = 1'b1;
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
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (2'b00),
    .scan_out      (scan_out)
  );

  // run state
  int     errors = 0;
  longint cycle_limit = 100000;
  int     reset_count = 0;
  int     events = 0;
  int     samples_sent = 0;
  int     shown = 0;

  function automatic void fail(input string message);
    errors++;
    shown++;
    if (shown <= SHOWN_ERRORS)
      $display("ERROR cycle %0d: %s", cycle, message);
    else if (shown == SHOWN_ERRORS + 1)
      $display("ERROR cycle %0d: further errors are counted but not shown", cycle);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic string reg_name(input logic [7:0] addr);
    case (addr)
      REG_CTRL:           return "CTRL";
      REG_PN_INIT_I:      return "PN_INIT_I";
      REG_PN_INIT_Q:      return "PN_INIT_Q";
      REG_FILTER:         return "FILTER";
      REG_EL_THRESH:      return "EL_THRESH";
      REG_STATUS:         return "STATUS";
      REG_SMP_OVERRUNS:   return "SMP_OVERRUNS";
      REG_LATE_RELEASES:  return "LATE_RELEASES";
      REG_STROBE_EARLY:   return "STROBE_EARLY";
      REG_STROBE_MISSING: return "STROBE_MISSING";
      REG_SLOTS_DONE:     return "SLOTS_DONE";
      default: ;
    endcase
    if (addr >= REG_FINGER && addr < REG_FINGER + 16)
      return $sformatf("FINGER%0d", addr - REG_FINGER);
    if (addr >= REG_CHAN && addr < REG_CHAN + 32)
      return $sformatf("CHAN%0d_%0d", (addr - REG_CHAN) / 2, (addr - REG_CHAN) % 2);
    return "unnamed";
  endfunction

  // input plans, keyed by the cycle in which the input is presented
  typedef struct {
    bit        write;
    bit [7:0]  addr;
    bit [31:0] data;
    bit        compare;
    bit [31:0] expected;
    bit [31:0] mask;
    bit        ownership;
    int        tag;
  } access_t;

  typedef struct {
    bit      valid;
    access_t access;
    int      reset_count;
  } presented_t;

  typedef struct {
    int     slot;
    bit     sram;
    longint start;
  } read_job_t;

  bit [31:0]  sample_plan [longint];
  bit         strobe_plan [longint];
  bit         release_plan [longint];
  access_t    cfg_plan [longint];
  longint     reset_release_at = -1;

  presented_t cfg_presented [4];
  bit [31:0]  read_result [int];
  bit         read_lost [int];
  int         next_tag = 0;

  // slot reads
  read_job_t  read_jobs [$];
  longint     last_read_cycle = 0;
  bit         word_check_valid [4];
  int         word_check_slot [4];
  int         word_check_index [4];
  int         word_check_reset [4];
  logic [63:0] word_returned = '0;
  int         slot_mismatches = 0;
  int         announced = 0;
  bit         sram_next = 1'b0;
  bit         slot_ready_last = 1'b0;
  bit         owned [$];
  longint     ownership_change = 0;

  // slot expectations of the run
  bit         compare_slots = 1'b0;
  bit         idle_reads = 1'b0;
  bit         slots_allowed = 1'b1;
  int         slots_expected = 0;
  int         read_delay = 0;
  int         release_hold = 0;

  // releases timed to meet the next announcement
  longint     meet_period = 0;
  longint     meet_expected = -1;
  int         meets = 0;

  // case data
  bit [31:0]  meta [16];
  bit [31:0]  samples [MAX_SAMPLES];
  bit [31:0]  strobes [MAX_STROBES];
  bit [63:0]  setup_writes [MAX_WRITES];
  bit [95:0]  mid_writes [MAX_WRITES];
  bit [63:0]  slot_words [MAX_SLOTS * SLOT_WORDS];
  bit [63:0]  checks [MAX_CHECKS];

  // check the cfg_ acknowledge of a request presented two cycles ago
  task automatic check_cfg_port();
    int         slot = int'((cycle + 2) % 4);
    presented_t entry = cfg_presented[slot];
    bit         expect_ack;

    expect_ack = entry.valid && rst_n && entry.reset_count == reset_count;
    if (cfg_ack && !expect_ack) begin
      if (!rst_n)
        fail("cfg_ack high during reset");
      else
        fail("cfg_ack without a request two cycles before");
    end else if (!cfg_ack && expect_ack) begin
      if (entry.access.write)
        fail($sformatf("no cfg_ack two cycles after the write of %s (0x%02h)", reg_name(entry.access.addr),
                       entry.access.addr));
      else
        fail($sformatf("no cfg_ack two cycles after the read of %s (0x%02h)", reg_name(entry.access.addr),
                       entry.access.addr));
    end

    if (!entry.valid)
      return;
    if (!(cfg_ack && expect_ack)) begin
      if (entry.access.tag >= 0)
        read_lost[entry.access.tag] = 1'b1;
      return;
    end
    if (entry.access.tag >= 0)
      read_result[entry.access.tag] = entry.access.write ? 32'h0 : cfg_rdata;
    if (entry.access.ownership)
      check_ownership();
    if (!entry.access.write && entry.access.compare &&
        ((cfg_rdata ^ entry.access.expected) & entry.access.mask) != 0)
      fail($sformatf("%s (0x%02h) read 0x%08h, expected 0x%08h (mask 0x%08h)", reg_name(entry.access.addr),
                     entry.access.addr, cfg_rdata, entry.access.expected, entry.access.mask));
  endtask

  // STATUS [3:1] from the announces and releases seen so far
  task automatic check_ownership();
    logic [2:0] expected;

    if (cycle - ownership_change <= 8)
      return;
    expected = {1'b0, 1'b0, sram_next};
    foreach (owned[i])
      expected[1 + int'(owned[i])] = 1'b1;
    if (cfg_rdata[3:1] != expected)
      fail($sformatf("STATUS [3:1] read %03b, expected %03b from %0d owned SRAMs", cfg_rdata[3:1], expected,
                     owned.size()));
  endtask

  function automatic void book_ownership_read(input longint at);
    access_t access;

    access.write = 1'b0;
    access.addr = REG_STATUS;
    access.data = '0;
    access.compare = 1'b0;
    access.expected = '0;
    access.mask = '0;
    access.ownership = 1'b1;
    access.tag = -1;
    void'(book_access(at, access));
  endfunction

  // compare the slot-buffer word of a read presented two cycles ago
  task automatic check_slot_port();
    int slot = int'((cycle + 2) % 4);
    int index;
    int word;
    bit returning;

    // sb_rd_data changes only when a read returns, and reset clears it
    returning = word_check_valid[slot] && word_check_reset[slot] == reset_count && rst_n;
    if (rst_n && !returning && sb_rd_data != word_returned)
      fail($sformatf("sb_rd_data changed from 0x%016h to 0x%016h with no read returning", word_returned,
                     sb_rd_data));
    if (returning)
      word_returned = sb_rd_data;

    if (!word_check_valid[slot] || word_check_index[slot] < 0)
      return;
    word = word_check_index[slot];
    index = word_check_slot[slot];
    if (compare_slots && index < slots_expected && sb_rd_data != slot_words[index * SLOT_WORDS + word]) begin
      slot_mismatches++;
      if (slot_mismatches <= SHOWN_MISMATCHES)
        fail($sformatf("slot %0d word %0d: read 0x%016h, expected 0x%016h", index, word, sb_rd_data,
                       slot_words[index * SLOT_WORDS + word]));
      else
        errors++;
    end
    if (word == SLOT_WORDS - 1) begin
      if (!compare_slots)
        $display("cycle %0d: slot %0d read, contents not compared in this run", cycle, index);
      else if (index < slots_expected)
        $display("cycle %0d: slot %0d read, %0d of %0d words differ", cycle, index, slot_mismatches, SLOT_WORDS);
      slot_mismatches = 0;
    end
  endtask

  // plan the reads and the release of an announced slot
  task automatic announce_slot();
    int        index = announced;
    bit        sram = sram_next;
    longint    start;
    longint    release_cycle;
    read_job_t job;

    announced++;
    sram_next = !sram_next;
    owned.push_back(sram);
    ownership_change = cycle;
    if (compare_slots)
      book_ownership_read(cycle + 10);
    $display("cycle %0d: slot %0d announced in SRAM %0d", cycle, index, sram);
    if (meet_expected >= 0) begin
      if (cycle != meet_expected)
        fail($sformatf("slot %0d announced in cycle %0d, but the release of slot %0d was timed to meet it in cycle %0d",
                       index, cycle, index - 1, meet_expected));
      else
        meets++;
      meet_expected = -1;
    end
    if (!slots_allowed)
      fail("slot announced where none may be");
    else if (compare_slots && index >= slots_expected)
      fail($sformatf("extra slot %0d, the case expects %0d", index, slots_expected));

    start = cycle + 1 + read_delay;
    if (start <= last_read_cycle) begin
      $display("cycle %0d: slot %0d waits for the reads of the previous slot", cycle, index);
      start = last_read_cycle + 1;
    end
    job.slot = index;
    job.sram = sram;
    job.start = start;
    read_jobs.push_back(job);
    last_read_cycle = start + SLOT_WORDS - 1;

    // Present the release two cycles before the next slot's pulse, so that the partition takes it in the cycle in
    // which it announces that slot. Slots of a regular stream are announced exactly one slot of samples apart.
    release_cycle = last_read_cycle + 3 + release_hold;
    if (meet_period != 0 && index + 1 < slots_expected) begin
      release_cycle = cycle + meet_period - 2;
      meet_expected = cycle + meet_period;
      if (release_plan.exists(release_cycle))
        fail($sformatf("cycle %0d already holds a release", release_cycle));
      $display("cycle %0d: release of slot %0d planned two cycles before the announcement of slot %0d in cycle %0d",
               cycle, index, index + 1, meet_expected);
    end
    while (release_plan.exists(release_cycle))
      release_cycle++;
    release_plan[release_cycle] = 1'b1;
  endtask

  // watch the partition's pulses
  task automatic watch_outputs();
    if (!rst_n) begin
      if (sb_slot_ready)
        fail("sb_slot_ready high during reset");
      if (stat_event)
        fail("stat_event high during reset");
      if (cfg_rdata != '0)
        fail($sformatf("cfg_rdata 0x%08h during reset", cfg_rdata));
      if (sb_rd_data != '0)
        fail($sformatf("sb_rd_data 0x%016h during reset", sb_rd_data));
      word_returned = '0;
      slot_ready_last = 1'b0;
      return;
    end
    if (stat_event)
      events++;
    if (sb_slot_ready) begin
      if (slot_ready_last)
        fail("sb_slot_ready high for more than one cycle");
      announce_slot();
    end
    slot_ready_last = sb_slot_ready;
  endtask

  // present this cycle's inputs
  task automatic drive_inputs();
    int        slot = int'(cycle % 4);
    access_t   access;
    read_job_t job;
    int        word;

    if (cycle == reset_release_at)
      rst_n = 1'b1;

    if (sample_plan.exists(cycle)) begin
      smp_valid = 1'b1;
      smp_data = sample_plan[cycle];
      sample_plan.delete(cycle);
      samples_sent++;
    end else begin
      smp_valid = 1'b0;
      smp_data = $urandom;
    end

    slot_start = strobe_plan.exists(cycle);
    if (slot_start)
      strobe_plan.delete(cycle);

    // a release frees the earliest announced SRAM still owned
    sb_release = release_plan.exists(cycle);
    if (sb_release) begin
      release_plan.delete(cycle);
      if (owned.size() != 0)
        void'(owned.pop_front());
      ownership_change = cycle;
      if (compare_slots)
        book_ownership_read(cycle + 10);
    end

    // address and data carry noise while no access is requested
    if (cfg_plan.exists(cycle)) begin
      access = cfg_plan[cycle];
      cfg_plan.delete(cycle);
      cfg_req = 1'b1;
      cfg_we = access.write;
      cfg_addr = access.addr;
      cfg_wdata = access.data;
      cfg_presented[slot].valid = 1'b1;
      cfg_presented[slot].access = access;
      cfg_presented[slot].reset_count = reset_count;
    end else begin
      cfg_req = 1'b0;
      cfg_we = 1'($urandom);
      cfg_addr = 8'($urandom);
      cfg_wdata = $urandom;
      cfg_presented[slot].valid = 1'b0;
    end

    word_check_valid[slot] = 1'b0;
    sb_rd_en = 1'b0;
    sb_rd_addr = 10'($urandom);
    if (read_jobs.size() != 0 && cycle >= read_jobs[0].start) begin
      job = read_jobs[0];
      word = int'(cycle - job.start);
      sb_rd_en = 1'b1;
      sb_rd_addr = {job.sram, 9'(word)};
      word_check_valid[slot] = 1'b1;
      word_check_slot[slot] = job.slot;
      word_check_index[slot] = word;
      word_check_reset[slot] = reset_count;
      if (word == SLOT_WORDS - 1)
        void'(read_jobs.pop_front());
    end else if (compare_slots && idle_reads) begin
      // Read the SRAM being written in each cycle of a case that has no slot read. The word is unspecified, and
      // the slots read later must match the model all the same. The workload run leaves these reads out, since
      // its activity stands for the top's reader, which reads a slot only once it is announced.
      sb_rd_en = 1'b1;
      sb_rd_addr = {sram_next, 9'($urandom)};
      word_check_valid[slot] = 1'b1;
      word_check_slot[slot] = -1;
      word_check_index[slot] = -1;
      word_check_reset[slot] = reset_count;
    end
  endtask

  // check this cycle's outputs, then present its inputs
  always @(negedge clk_demod) begin
    if (cycle >= cycle_limit) begin
      errors++;
      $display("ERROR cycle %0d: watchdog, the run did not end by cycle %0d", cycle, cycle_limit);
      finish_run();
    end
    check_cfg_port();
    check_slot_port();
    watch_outputs();
    drive_inputs();
  end

  // waiting and booking
  task automatic wait_cycle(input longint target);
    while (cycle < target)
      @(negedge clk_demod);
  endtask

  function automatic longint book_access(input longint earliest, input access_t access);
    longint at = earliest;

    if (at <= cycle)
      at = cycle + 1;
    while (cfg_plan.exists(at))
      at++;
    cfg_plan[at] = access;
    return at;
  endfunction

  function automatic longint book_write(input longint earliest, input logic [7:0] addr, input logic [31:0] data);
    access_t access;

    access.write = 1'b1;
    access.addr = addr;
    access.data = data;
    access.compare = 1'b0;
    access.expected = '0;
    access.mask = '0;
    access.ownership = 1'b0;
    access.tag = -1;
    return book_access(earliest, access);
  endfunction

  function automatic int book_read(input longint earliest, input logic [7:0] addr, input bit compare,
                                   input logic [31:0] expected, input logic [31:0] mask);
    access_t access;

    access.write = 1'b0;
    access.addr = addr;
    access.data = $urandom;
    access.compare = compare;
    access.expected = expected;
    access.mask = mask;
    access.ownership = 1'b0;
    access.tag = next_tag;
    next_tag++;
    void'(book_access(earliest, access));
    return access.tag;
  endfunction

  // book an access in exactly the given cycle
  function automatic void book_exact(input longint at, input access_t access);
    if (at <= cycle || cfg_plan.exists(at))
      fail($sformatf("cannot book an access in cycle %0d", at));
    else
      cfg_plan[at] = access;
  endfunction

  function automatic int book_read_at(input longint at, input logic [7:0] addr, input bit compare,
                                      input logic [31:0] expected);
    access_t access;

    access.write = 1'b0;
    access.addr = addr;
    access.data = $urandom;
    access.compare = compare;
    access.expected = expected;
    access.mask = 32'hFFFF_FFFF;
    access.ownership = 1'b0;
    access.tag = next_tag;
    next_tag++;
    book_exact(at, access);
    return access.tag;
  endfunction

  function automatic void book_write_at(input longint at, input logic [7:0] addr, input logic [31:0] data);
    access_t access;

    access.write = 1'b1;
    access.addr = addr;
    access.data = data;
    access.compare = 1'b0;
    access.expected = '0;
    access.mask = '0;
    access.ownership = 1'b0;
    access.tag = -1;
    book_exact(at, access);
  endfunction

  task automatic cfg_write(input logic [7:0] addr, input logic [31:0] data);
    void'(book_write(cycle + 1, addr, data));
  endtask

  task automatic cfg_expect(input logic [7:0] addr, input logic [31:0] expected, input logic [31:0] mask);
    void'(book_read(cycle + 1, addr, 1'b1, expected, mask));
  endtask

  task automatic wait_result(input int tag, output logic [31:0] data);
    while (!read_result.exists(tag) && !read_lost.exists(tag))
      @(negedge clk_demod);
    data = read_result.exists(tag) ? read_result[tag] : 32'h0;
  endtask

  task automatic cfg_read(input logic [7:0] addr, output logic [31:0] data);
    int tag = book_read(cycle + 1, addr, 1'b0, '0, '0);

    wait_result(tag, data);
  endtask

  task automatic wait_cfg_idle();
    while (cfg_plan.size() != 0)
      @(negedge clk_demod);
    repeat (3)
      @(negedge clk_demod);
  endtask

  task automatic wait_slots_idle();
    while (read_jobs.size() != 0 || release_plan.size() != 0)
      @(negedge clk_demod);
    repeat (3)
      @(negedge clk_demod);
  endtask

  // reset at the start of a test, released at a clock edge as the top's synchronizer does
  task automatic power_on_reset();
    // Assert after time 0 so that flops behind clock gates see a falling edge of rst_n.
    #1;
    rst_n = 1'b0;
    clear_run_state();
    reset_release_at = cycle + 8;
    wait_cycle(cycle + 12);
  endtask

  // assert rst_n in the low half of a cycle in which stat_event is high, with reads in flight
  task automatic assert_reset_at_event(input longint limit);
    do begin
      if (cfg_plan.size() == 0)
        void'(book_read(cycle + 1, REG_CTRL, 1'b0, '0, '0));
      @(negedge clk_demod);
    end while (!stat_event && cycle < limit);
    if (!stat_event)
      fail($sformatf("no stat_event by cycle %0d to assert rst_n in", limit));
    #(high_ns / 4.0);
    rst_n = 1'b0;
    clear_run_state();

    // Check the outputs before the next edge, since a flop that lost its reset would be cleared there.
    #(high_ns / 4.0);
    if (stat_event || cfg_ack || sb_slot_ready)
      fail($sformatf("pulses at rst_n: stat_event %b cfg_ack %b sb_slot_ready %b", stat_event, cfg_ack,
                     sb_slot_ready));
    if (cfg_rdata != '0 || sb_rd_data != '0)
      fail($sformatf("read data at rst_n: cfg_rdata 0x%08h sb_rd_data 0x%016h", cfg_rdata, sb_rd_data));
  endtask

  // forget the slots and accesses of the run before the reset
  task automatic clear_run_state();
    reset_count++;
    events = 0;
    announced = 0;
    sram_next = 1'b0;
    slot_ready_last = 1'b0;
    read_jobs.delete();
    release_plan.delete();
    owned.delete();
    last_read_cycle = 0;
  endtask

  // every error counter pulses stat_event once as it counts
  task automatic check_events();
    logic [31:0] value;
    int          sum = 0;
    int          largest = 0;
    int          counting = 0;
    int          counts [4];

    for (int i = 0; i < 4; i++) begin
      cfg_read(REG_SMP_OVERRUNS + 8'(i), value);
      counts[i] = int'(value[15:0]);
      sum += counts[i];
      if (counts[i] > largest)
        largest = counts[i];
      if (counts[i] != 0)
        counting++;
    end
    $display("stat_event pulses %0d, error counters %0d %0d %0d %0d", events, counts[0], counts[1], counts[2],
             counts[3]);

    // counters that count in one cycle share a pulse
    if (counting <= 1 && events != sum)
      fail($sformatf("%0d stat_event pulses for %0d counts", events, sum));
    if (counting > 1 && (events < largest || events > sum))
      fail($sformatf("%0d stat_event pulses for counts of %0d %0d %0d %0d", events, counts[0], counts[1],
                     counts[2], counts[3]));
  endtask

  task automatic report_overruns_figure(input int interval);
    logic [31:0] value;

    cfg_read(REG_SMP_OVERRUNS, value);
    $display("FIGURE sample_overruns %0d", value[15:0]);
    if (interval != 48)
      fail($sformatf("the overrun figure needs the nominal 48-cycle interval, the run has %0d", interval));
    if (value[15:0] != 0)
      fail($sformatf("%0d samples lost at the nominal interval", value[15:0]));
  endtask

  // case files
  function automatic int hex_lines(input string path);
    int    fd;
    int    count = 0;
    string line;

    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    while ($fgets(line, fd) > 0) begin
      for (int i = 0; i < line.len(); i++) begin
        if ((line[i] >= "0" && line[i] <= "9") || (line[i] >= "a" && line[i] <= "f") ||
            (line[i] >= "A" && line[i] <= "F")) begin
          count++;
          break;
        end
      end
    end
    $fclose(fd);
    return count;
  endfunction

  function automatic bit file_ready(input string path, input int expected, input int capacity);
    int lines = hex_lines(path);

    if (lines < 0) begin
      fail($sformatf("cannot open %s", path));
      return 1'b0;
    end
    if (lines != expected) begin
      fail($sformatf("%s holds %0d words, meta.hex gives %0d", path, lines, expected));
      return 1'b0;
    end
    if (expected > capacity) begin
      fail($sformatf("%s holds %0d words, the bench takes at most %0d", path, expected, capacity));
      return 1'b0;
    end
    return expected != 0;
  endfunction

  task automatic load_case(input string folder);
    string path;
    int    lines;

    path = {folder, "/meta.hex"};
    lines = hex_lines(path);
    if (lines < 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    if (lines < 9 || lines > 16) begin
      fail($sformatf("%s: %0d words, expected 9 to 16", path, lines));
      return;
    end
    $readmemh(path, meta, 0, lines - 1);

    path = {folder, "/samples.hex"};
    if (file_ready(path, int'(meta[0]), MAX_SAMPLES))
      $readmemh(path, samples, 0, int'(meta[0]) - 1);
    path = {folder, "/strobes.hex"};
    if (file_ready(path, int'(meta[2]), MAX_STROBES))
      $readmemh(path, strobes, 0, int'(meta[2]) - 1);
    path = {folder, "/regs.hex"};
    if (file_ready(path, int'(meta[3]), MAX_WRITES))
      $readmemh(path, setup_writes, 0, int'(meta[3]) - 1);
    path = {folder, "/slots.hex"};
    if (file_ready(path, int'(meta[4]) * SLOT_WORDS, MAX_SLOTS * SLOT_WORDS))
      $readmemh(path, slot_words, 0, int'(meta[4]) * SLOT_WORDS - 1);
    path = {folder, "/checks.hex"};
    if (file_ready(path, int'(meta[5]), MAX_CHECKS))
      $readmemh(path, checks, 0, int'(meta[5]) - 1);
    path = {folder, "/mid.hex"};
    if (file_ready(path, int'(meta[6]), MAX_WRITES))
      $readmemh(path, mid_writes, 0, int'(meta[6]) - 1);

    if (meta[1] < 2)
      fail($sformatf("sample interval %0d is too short for the strobe timing", meta[1]));
  endtask

  // run a case of the reference model
  task automatic run_case(input string name, input bit workload);
    string       folder;
    int          interval;
    int          nominal;
    int          count;
    longint      first;
    longint      last;
    longint      at;
    longint      drained;
    int          boundary;
    int          width;
    logic [63:0] write;
    logic [95:0] mid;

    if (!$value$plusargs("dir=%s", folder))
      folder = {"tests/cases/carrier/", name};
    load_case(folder);
    if (errors != 0)
      return;

    count = int'(meta[0]);
    interval = int'(meta[1]);

    // a case whose releases are timed in cycles keeps its own interval
    if ($value$plusargs("interval=%d", nominal)) begin
      if (meta[7] != 0 || meta[8] != 0)
        fail("the case times its releases in cycles, so its sample interval cannot change");
      if (nominal < 32)
        fail($sformatf("interval %0d is below the 32 cycles at which slots are specified", nominal));
      $display("case %s: sample interval changed from %0d to %0d cycles", name, interval, nominal);
      interval = nominal;
    end
    slots_expected = int'(meta[4]);
    read_delay = int'(meta[7]);
    release_hold = int'(meta[8]);
    compare_slots = 1'b1;
    idle_reads = !workload;

    // A case that releases at once and whose strobes are one slot apart, with no mid-run write, has its slots
    // announced a fixed number of cycles apart, so each release but the last is timed to meet an announcement.
    meet_period = 0;
    if (read_delay == 0 && release_hold == 0 && meta[6] == 0 && slots_expected >= 2 && meta[2] >= 2) begin
      meet_period = longint'(SLOT_SAMPLES) * interval;
      for (int s = 1; s < int'(meta[2]); s++)
        if (strobes[s][27:0] - strobes[s - 1][27:0] != SLOT_SAMPLES)
          meet_period = 0;
    end
    if (meet_period != 0)
      $display("case %s: each release but the last meets the next announcement", name);
    $display("case %s: %0d samples every %0d cycles, %0d strobes, %0d setup and %0d mid-run writes", name, count,
             interval, meta[2], meta[3], meta[6]);
    $display("case %s: %0d slots expected, read %0d cycles after announce, released %0d cycles after reading",
             name, slots_expected, read_delay, release_hold);

    power_on_reset();

    // apply setup writes
    for (int i = 0; i < int'(meta[3]); i++) begin
      write = setup_writes[i];
      if (write[63:32] > 255)
        fail($sformatf("setup write %0d: address 0x%0h beyond the cfg_ bus", i, write[63:32]));
      void'(book_write(cycle + 1, write[39:32], write[31:0]));
    end
    wait_cfg_idle();

    // plan samples, strobes and mid-run writes
    first = cycle + interval + 8;
    last = first + longint'(count - 1) * interval;
    for (int w = 0; w < count; w++)
      sample_plan[first + longint'(w) * interval] = samples[w];
    for (int s = 0; s < int'(meta[2]); s++) begin
      boundary = int'(strobes[s][27:0]);
      width = int'(strobes[s][31:28]);
      if (width < 1 || width > 2)
        fail($sformatf("strobe %0d: width %0d", s, width));
      at = first + longint'(boundary) * interval - interval / 2;
      for (int j = 0; j < width; j++)
        strobe_plan[at + j] = 1'b1;
    end
    for (int m = 0; m < int'(meta[6]); m++) begin
      mid = mid_writes[m];
      at = first + longint'(mid[95:64]) * interval + interval / 2;
      void'(book_write(at, mid[39:32], mid[31:0]));
    end
    cycle_limit = last + DRAIN_CYCLES + longint'(slots_expected + 2) * (read_delay + release_hold + 600) + 20000;

    // stream the case, then drain
    drained = last + DRAIN_CYCLES;
    while (cycle < drained) begin
      wait_cycle((cycle + 25000 < drained) ? cycle + 25000 : drained);
      $display("cycle %0d: %0d of %0d samples sent, %0d slots announced", cycle, samples_sent, count, announced);
    end

    // read back end registers
    $display("cycle %0d: reading %0d end registers", cycle, meta[5]);
    for (int c = 0; c < int'(meta[5]); c++)
      void'(book_read(cycle + 1, checks[c][39:32], 1'b1, checks[c][31:0], 32'hFFFF_FFFF));
    wait_cfg_idle();
    wait_slots_idle();

    if (announced < slots_expected)
      fail($sformatf("%0d slots announced, the case expects %0d", announced, slots_expected));
    if (meet_period != 0 && meets != slots_expected - 1)
      fail($sformatf("%0d releases met an announcement, expected %0d", meets, slots_expected - 1));
    check_events();
    if (workload)
      report_overruns_figure(interval);
  endtask

  // configure every finger of the partition at delays spread over the ring
  task automatic enable_fingers(input int first_delay);
    int step = (500 - first_delay) / FINGERS;

    for (int k = 0; k < FINGERS; k++)
      cfg_write(REG_FINGER + 8'(k), {7'd0, 9'(first_delay + k * step), 15'd0, 1'b1});
  endtask

  // samples back to back
  task automatic run_overrun();
    localparam int Interval = 32;
    localparam int Count = 1300;
    localparam int BurstFirst = 560;
    localparam int BurstLength = 64;
    localparam int EarlyBoundary = 700;
    localparam int QuietFirst = 1000;
    localparam int CatchUpCycles = 6000;
    longint      sample_at [Count];
    longint      at;
    logic [31:0] value;
    logic [31:0] previous = '0;
    int          tags [$];
    int          overruns;

    slots_allowed = 1'b0;
    power_on_reset();
    cfg_write(REG_CTRL, CTRL_ENABLE);
    enable_fingers(20);
    wait_cfg_idle();

    // plan a nominal stream with two bursts of back-to-back samples
    at = cycle + Interval + 8;
    for (int w = 0; w < Count; w++) begin
      sample_at[w] = at;
      sample_plan[at] = $urandom;
      if ((w >= BurstFirst && w < BurstFirst + BurstLength - 1) ||
          (w >= QuietFirst && w < QuietFirst + BurstLength - 1))
        at += 1;
      else
        at += Interval;
    end
    strobe_plan[sample_at[3] + Interval / 2] = 1'b1;
    strobe_plan[sample_at[3] + Interval / 2 + 1] = 1'b1;
    strobe_plan[sample_at[EarlyBoundary - 1] + Interval / 2] = 1'b1;
    cycle_limit = sample_at[Count - 1] + 20000;
    $display("overrun: %0d samples every %0d cycles, samples %0d to %0d and %0d to %0d back to back", Count, Interval,
             BurstFirst, BurstFirst + BurstLength - 1, QuietFirst, QuietFirst + BurstLength - 1);

    // poll the counter through the burst
    for (longint c = sample_at[BurstFirst] - 4; c < sample_at[BurstFirst + BurstLength - 1] + 8; c += 5)
      tags.push_back(book_read(c, REG_SMP_OVERRUNS, 1'b0, '0, '0));
    wait_cycle(sample_at[BurstFirst + BurstLength - 1] + 200);
    foreach (tags[i]) begin
      wait_result(tags[i], value);
      if (read_lost.exists(tags[i]))
        fail("SMP_OVERRUNS read during the burst was not served");
      if (value[15:0] < previous[15:0])
        fail($sformatf("SMP_OVERRUNS went back from %0d to %0d", previous[15:0], value[15:0]));
      previous = value;
    end

    // at least one cycle in four is free for a sample
    cfg_read(REG_SMP_OVERRUNS, value);
    overruns = int'(value[15:0]);
    $display("cycle %0d: %0d of %0d burst samples lost, %0d stat_event pulses", cycle, overruns, BurstLength, events);
    if (overruns == 0)
      fail("no sample lost in the burst");
    if (overruns > BurstLength - BurstLength / 4 + 1)
      fail($sformatf("%0d samples lost, more than the free buffer cycles allow", overruns));
    if (events != overruns)
      fail($sformatf("%0d stat_event pulses for %0d lost samples", events, overruns));

    // The engine runs passes back to back until it has caught up with the burst, so samples at the interval now
    // meet its reads. Each waits at most three cycles, so none may be lost.
    wait_cycle(sample_at[BurstFirst + BurstLength - 1] + CatchUpCycles);
    cfg_expect(REG_SMP_OVERRUNS, overruns, 32'hFFFF);
    wait_cfg_idle();
    $display("cycle %0d: no sample lost while the engine caught up", cycle);

    // disabled fingers leave the buffer port free, so the second burst loses nothing
    for (int k = 0; k < FINGERS; k++)
      cfg_write(REG_FINGER + 8'(k), 32'h0001_0000);
    wait_cfg_idle();
    if (cycle + 2000 > sample_at[QuietFirst])
      fail("the fingers were disabled too close to the second burst");
    wait_cycle(sample_at[QuietFirst + BurstLength - 1] + 200);
    cfg_expect(REG_SMP_OVERRUNS, overruns, 32'hFFFF);
    wait_cfg_idle();
    $display("cycle %0d: second burst sent with every finger disabled", cycle);

    // the engine must recover and meet the early strobe
    wait_cycle(sample_at[Count - 1] + 600);
    cfg_expect(REG_SMP_OVERRUNS, overruns, 32'hFFFF);
    cfg_expect(REG_STATUS, 32'h1, 32'h1);
    cfg_expect(REG_STROBE_EARLY, 1, 32'hFFFF);
    cfg_expect(REG_STROBE_MISSING, 0, 32'hFFFF);
    cfg_expect(REG_SLOTS_DONE, 0, 32'hFFFF);
    wait_cfg_idle();
    $display("cycle %0d: engine passed the early strobe after the burst", cycle);
    check_events();
  endtask

  // expect every register at its reset value
  task automatic expect_reset_values();
    for (int a = 0; a < 64; a++) begin
      if ((a >= 6 && a <= 7) || (a >= 13 && a <= 15))
        continue;
      if (a == REG_PN_INIT_I || a == REG_PN_INIT_Q)
        cfg_expect(8'(a), 32'h0000_0001, 32'hFFFF_FFFF);
      else if (a == REG_FILTER)
        cfg_expect(8'(a), 32'h0000_0802, 32'hFFFF_FFFF);
      else if (a == REG_EL_THRESH)
        cfg_expect(8'(a), 32'h0000_1000, 32'hFFFF_FFFF);
      else if (a >= REG_FINGER && a < REG_FINGER + FINGERS)
        cfg_expect(8'(a), 32'h0001_0000, 32'hFFFF_FFFF);
      else
        cfg_expect(8'(a), 32'h0000_0000, 32'hFFFF_FFFF);
    end
    wait_cfg_idle();
  endtask

  // Meet a tracking step of finger 4 with a write of its register. Fingers 4 and 5 share a delay, so they track
  // alike. The step cycle is found at the first pilot update by reading the register every cycle, and the second
  // update comes one half slot of samples later. Finger 5 is written earlier in that pass, and steps from the
  // written delay.
  task automatic meet_tracking_step(input longint first_update, input longint half_slot, input logic [8:0] delay);
    localparam int Before = 16;
    localparam int After = 4 * FINGERS + 80;
    int          tags [$];
    longint      step_cycle = -1;
    longint      second;
    logic [31:0] value;
    logic [8:0]  stepped;
    logic [8:0]  other;
    logic [8:0]  written4;
    logic [8:0]  written5;

    wait_cfg_idle();
    for (longint t = first_update - Before; t < first_update + After; t++)
      tags.push_back(book_read_at(t, REG_FINGER + 4, 1'b0, '0));
    foreach (tags[i]) begin
      wait_result(tags[i], value);
      if (read_lost.exists(tags[i]))
        fail("FINGER4 read at the first pilot update was not served");
      if (step_cycle < 0 && value[24:16] != delay) begin
        step_cycle = first_update - Before + i;
        stepped = value[24:16];
      end
    end
    if (step_cycle < 0) begin
      fail("finger 4 did not step at the first pilot update, so the write cannot meet a step");
      return;
    end
    cfg_read(REG_FINGER + 5, value);
    other = value[24:16];
    if (other != stepped)
      fail($sformatf("fingers 4 and 5 at one delay stepped to %0d and %0d", stepped, other));
    $display("cycle %0d: finger 4 stepped from %0d to %0d, seen from a read presented in cycle %0d", cycle, delay,
             stepped, step_cycle);

    // the write to finger 4 is taken in the step's cycle, the one to finger 5 twenty cycles earlier
    second = step_cycle + half_slot;
    written4 = stepped + 9'd40;
    written5 = stepped + 9'd20;
    book_write_at(second - 21, REG_FINGER + 5, {7'd0, written5, 15'd0, 1'b1});
    book_write_at(second - 1, REG_FINGER + 4, {7'd0, written4, 15'd0, 1'b1});
    wait_cycle(second + 4 * FINGERS + 40);
    cfg_read(REG_FINGER + 4, value);
    if (value != {7'd0, written4, 15'd0, 1'b1})
      fail($sformatf("FINGER4 reads 0x%08h after a write in the cycle of its tracking step, expected delay %0d",
                     value, written4));
    cfg_read(REG_FINGER + 5, value);
    if (value[24:16] != written5 + 9'd1 && value[24:16] != written5 - 9'd1)
      fail($sformatf("FINGER5 reads delay %0d after a write before its tracking step, expected %0d or %0d",
                     value[24:16], written5 - 9'd1, written5 + 9'd1));
    $display("cycle %0d: write met the step of finger 4 (delay %0d kept), finger 5 stepped from %0d to %0d", cycle,
             written4, written5, value[24:16]);
  endtask

  // reset in mid-traffic
  task automatic run_reset();
    localparam int Interval = 32;
    localparam int Count = 6800;
    localparam int BurstFirst = 4640;
    localparam int BurstLength = 40;
    localparam int Boundary = 6;
    longint      sample_at [Count];
    longint      at;
    longint      release_cycle;
    logic [31:0] value;
    int          restart;
    bit          estimate_seen;
    read_job_t   job;
    logic [8:0]  shared_delay;

    power_on_reset();
    expect_reset_values();
    $display("cycle %0d: registers at reset values after power-on", cycle);

    // read-only registers ignore writes
    for (int a = REG_STATUS; a <= REG_CHAN + 31; a++)
      if (a == REG_STATUS || (a >= REG_SMP_OVERRUNS && a <= REG_SLOTS_DONE) || a >= REG_CHAN)
        cfg_write(8'(a), 32'hFFFF_FFFF);
    cfg_write(REG_FINGER + 8'(FINGERS), 32'hFFFF_FFFF);
    wait_cfg_idle();
    expect_reset_values();

    // unnamed bits read 0 and delays are held to 1 to 506
    cfg_write(REG_CTRL, 32'hFFFF_FFFF);
    cfg_write(REG_PN_INIT_I, 32'hFFFF_FFFF);
    cfg_write(REG_PN_INIT_Q, 32'hFFFF_FFFF);
    cfg_write(REG_FILTER, 32'hFFFF_FFFF);
    cfg_write(REG_EL_THRESH, 32'hFFFF_FFFF);
    cfg_write(REG_FINGER, 32'hFFFF_FFFF);
    cfg_write(REG_FINGER + 1, 32'h0000_0001);
    cfg_write(REG_FINGER + 2, 32'h01FB_0000);
    cfg_write(REG_FINGER + 3, 32'h01FA_0001);
    wait_cfg_idle();
    cfg_expect(REG_CTRL, 32'h0000_0003, 32'hFFFF_FFFF);
    cfg_expect(REG_PN_INIT_I, 32'h0000_7FFF, 32'hFFFF_FFFF);
    cfg_expect(REG_PN_INIT_Q, 32'h0000_7FFF, 32'hFFFF_FFFF);
    cfg_expect(REG_FILTER, 32'h0000_1F07, 32'hFFFF_FFFF);
    cfg_expect(REG_EL_THRESH, 32'h000F_FFFF, 32'hFFFF_FFFF);
    cfg_expect(REG_FINGER, 32'h01FA_0001, 32'hFFFF_FFFF);
    cfg_expect(REG_FINGER + 1, 32'h0001_0001, 32'hFFFF_FFFF);
    cfg_expect(REG_FINGER + 2, 32'h01FA_0000, 32'hFFFF_FFFF);
    cfg_expect(REG_FINGER + 3, 32'h01FA_0001, 32'hFFFF_FFFF);
    wait_cfg_idle();
    $display("cycle %0d: register fields and delay limits checked", cycle);

    // run the engine with tracking
    cfg_write(REG_CTRL, CTRL_ENABLE | CTRL_TRACK_EN);
    cfg_write(REG_PN_INIT_I, 32'h1234);
    cfg_write(REG_PN_INIT_Q, 32'h0567);
    cfg_write(REG_FILTER, 32'h0703);
    cfg_write(REG_EL_THRESH, 32'h40);
    enable_fingers(24);
    wait_cfg_idle();
    cfg_read(REG_FINGER + 4, value);
    shared_delay = value[24:16];
    cfg_write(REG_FINGER + 5, value);
    wait_cfg_idle();

    at = cycle + Interval + 8;
    for (int w = 0; w < Count; w++) begin
      sample_at[w] = at;
      sample_plan[at] = $urandom;
      at += (w >= BurstFirst && w < BurstFirst + BurstLength - 1) ? 1 : Interval;
    end
    strobe_plan[sample_at[Boundary - 1] + Interval / 2] = 1'b1;
    strobe_plan[sample_at[Boundary - 1] + Interval / 2 + 1] = 1'b1;
    cycle_limit = sample_at[Count - 1] + 20000;
    $display("reset: %0d samples every %0d cycles, PN-period strobe before sample %0d", Count, Interval, Boundary);

    // keep the first slot's SRAM owned up to the reset
    release_hold = 1_000_000;

    // the pass of the last pilot chip starts once its position plus the combining lag has been accepted
    meet_tracking_step(sample_at[Boundary + 2 * PILOT0_LAST + COMBINE_LAG],
                       longint'(2 * (PILOT1_LAST - PILOT0_LAST)) * Interval, shared_delay);

    // expect one slot announced and a missing strobe before the reset
    wait_cycle(sample_at[4630]);
    if (announced != 1)
      fail($sformatf("%0d slots announced before the reset, expected 1", announced));
    cfg_expect(REG_CTRL, CTRL_ENABLE | CTRL_TRACK_EN, 32'hFFFF_FFFF);
    cfg_expect(REG_PN_INIT_I, 32'h1234, 32'hFFFF_FFFF);
    cfg_expect(REG_PN_INIT_Q, 32'h0567, 32'hFFFF_FFFF);
    cfg_expect(REG_FILTER, 32'h0703, 32'hFFFF_FFFF);
    cfg_expect(REG_EL_THRESH, 32'h40, 32'hFFFF_FFFF);
    cfg_expect(REG_STATUS, 32'h7, 32'hF);
    cfg_expect(REG_STROBE_EARLY, 0, 32'hFFFF);
    cfg_expect(REG_STROBE_MISSING, 1, 32'hFFFF);
    cfg_expect(REG_SLOTS_DONE, 1, 32'hFFFF);
    wait_cfg_idle();
    estimate_seen = 1'b0;
    for (int k = 0; k < 2 * FINGERS; k++) begin
      cfg_read(REG_CHAN + 8'(k), value);
      if (value != 0)
        estimate_seen = 1'b1;
    end
    if (!estimate_seen)
      fail("no channel estimate after the first pilot burst");
    wait_cycle(sample_at[BurstFirst + BurstLength / 4]);
    cfg_read(REG_SMP_OVERRUNS, value);
    if (value[15:0] == 0)
      fail("no sample lost in the burst before the reset");
    $display("cycle %0d: slot held, %0d samples lost in the burst so far", cycle, value[15:0]);

    // read the held slot again, so that slot-buffer reads are in flight at the reset
    job.slot = 0;
    job.sram = 1'b0;
    job.start = cycle + 1;
    read_jobs.push_back(job);

    // reset in the cycle of a lost sample's event, with reads in flight, and write and strobe during it
    assert_reset_at_event(sample_at[BurstFirst + BurstLength - 1]);
    $display("cycle %0d: rst_n asserted with stat_event high", cycle);
    slots_allowed = 1'b0;
    @(negedge clk_demod);
    void'(book_write(cycle + 2, REG_CTRL, CTRL_ENABLE));
    void'(book_write(cycle + 3, REG_FINGER, 32'h0005_0001));
    strobe_plan[cycle + 5] = 1'b1;
    strobe_plan[cycle + 6] = 1'b1;
    release_plan[cycle + 7] = 1'b1;

    // Serve accesses from the cycle in which rst_n rises, one a cycle. A release with no SRAM owned goes with the
    // first. The read of EL_THRESH in the cycle after its write returns the written value.
    release_cycle = cycle + 20;
    reset_release_at = release_cycle;
    void'(book_read_at(release_cycle, REG_CTRL, 1'b1, 32'h0));
    release_plan[release_cycle] = 1'b1;
    book_write_at(release_cycle + 1, REG_EL_THRESH, 32'h0000_0ABC);
    void'(book_read_at(release_cycle + 2, REG_EL_THRESH, 1'b1, 32'h0000_0ABC));
    book_write_at(release_cycle + 3, REG_EL_THRESH, 32'h0000_1000);
    wait_cycle(release_cycle + 6);
    $display("cycle %0d: rst_n released at cycle %0d", cycle, release_cycle);
    expect_reset_values();
    $display("cycle %0d: registers at reset values after the reset", cycle);

    // no slot and no strobe count before a new PN-period strobe
    restart = 0;
    while (restart < Count - 1 && sample_at[restart] < release_cycle)
      restart++;
    if (restart + 1950 >= Count) begin
      fail($sformatf("the stream ends %0d samples after the reset, too soon for the checks", Count - restart));
      return;
    end
    cfg_write(REG_CTRL, CTRL_ENABLE);
    enable_fingers(30);
    strobe_plan[sample_at[restart + 199] + Interval / 2] = 1'b1;
    wait_cycle(sample_at[restart + 800]);
    cfg_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF);
    cfg_expect(REG_SMP_OVERRUNS, 0, 32'hFFFF_FFFF);
    cfg_expect(REG_STROBE_EARLY, 0, 32'hFFFF_FFFF);
    cfg_expect(REG_STROBE_MISSING, 0, 32'hFFFF_FFFF);
    cfg_expect(REG_SLOTS_DONE, 0, 32'hFFFF_FFFF);
    wait_cfg_idle();
    $display("cycle %0d: idle after reset with %0d samples and a single strobe", cycle, 800);

    // a PN-period strobe starts the engine again
    // The single strobe must come after the first pass has started, or it would replace the PN-period boundary.
    strobe_plan[sample_at[restart + 849] + Interval / 2] = 1'b1;
    strobe_plan[sample_at[restart + 849] + Interval / 2 + 1] = 1'b1;
    strobe_plan[sample_at[restart + 1399] + Interval / 2] = 1'b1;
    wait_cycle(sample_at[restart + 1950]);
    cfg_expect(REG_STATUS, 32'h1, 32'h1);
    cfg_expect(REG_STROBE_EARLY, 1, 32'hFFFF_FFFF);
    cfg_expect(REG_STROBE_MISSING, 0, 32'hFFFF_FFFF);
    wait_cfg_idle();
    $display("cycle %0d: engine locked again after the PN-period strobe", cycle);
    check_events();
  endtask

  // Form a short PN of the air interface from its recurrence, x(n) the sum of x(n - lag) over the lags. The first
  // 15 values are the PN_INIT bits, and a zero is repeated after every run of 14 zeros.
  function automatic void short_pn(input logic [14:0] init, input int lags [$], ref bit chips [$], input int length);
    bit history [$];
    bit value;
    int zeros = 0;

    chips.delete();
    while (chips.size() < length) begin
      if (history.size() < 15) begin
        value = init[history.size()];
      end else begin
        value = 1'b0;
        foreach (lags[j])
          value ^= history[history.size() - lags[j]];
      end
      history.push_back(value);
      chips.push_back(value);
      zeros = value ? 0 : zeros + 1;
      if (zeros == 14)
        chips.push_back(1'b0);
    end
  endfunction

  // check that a short PN repeats after 32,768 chips and is balanced over that period
  function automatic void check_pn_period(input string name, ref bit chips [$]);
    localparam int Period = 32768;
    int ones = 0;

    for (int c = 0; c < Period; c++)
      ones += int'(chips[c]);
    for (int c = 0; c < 64; c++)
      if (chips[Period + c] != chips[c]) begin
        fail($sformatf("%s short PN chip %0d differs from chip %0d", name, Period + c, c));
        return;
      end
    if (ones != Period / 2)
      fail($sformatf("%s short PN has %0d ones in its period, expected %0d", name, ones, Period / 2));
  endfunction

  // pack chips 0 to 63 for a display, chip 0 first
  function automatic logic [63:0] first_chips(ref bit chips [$]);
    logic [63:0] bits;

    for (int c = 0; c < 64; c++)
      bits[63 - c] = chips[c];
    return bits;
  endfunction

  // read CHAN of finger 0 and compare both antennas
  task automatic expect_finger0_chan(input logic [31:0] expected, input string when);
    logic [31:0] value;

    for (int a = 0; a < 2; a++) begin
      cfg_read(REG_CHAN + 8'(a), value);
      $display("cycle %0d: CHAN0_%0d reads 0x%08h (h I %0d, h Q %0d) %s", cycle, a, value,
               $signed(value[15:0]), $signed(value[31:16]), when);
      if (value != expected)
        fail($sformatf("CHAN0_%0d read 0x%08h (h I %0d, h Q %0d) %s, expected 0x%08h (h I %0d, h Q %0d)", a,
                       value, $signed(value[15:0]), $signed(value[31:16]), when, expected,
                       $signed(expected[15:0]), $signed(expected[31:16])));
    end
  endtask

  // check the despreading of a noiseless pilot against the air interface's short PN
  task automatic run_short_pn();
    localparam int Interval = 32;
    localparam int Boundary = 600;
    localparam int Delay = 20;
    localparam int Amplitude = 30;
    localparam int Count = 2600;
    localparam int PilotChips = PILOT0_LAST - PILOT0_FIRST + 1;
    localparam int UpdateSample = Boundary + 2 * PILOT0_LAST + COMBINE_LAG;
    bit          pn_i [$];
    bit          pn_q [$];
    longint      sample_at [Count];
    longint      at;
    int          chip;
    logic [7:0]  chip_i;
    logic [7:0]  chip_q;
    logic [31:0] value;
    logic [31:0] expected;

    // sequences from the recurrences of P_I and P_Q, both from state 1
    short_pn(15'h0001, '{15, 10, 8, 7, 6, 2}, pn_i, 32768 + 64);
    short_pn(15'h0001, '{15, 12, 11, 10, 9, 5, 4, 3}, pn_q, 32768 + 64);
    check_pn_period("I", pn_i);
    check_pn_period("Q", pn_q);
    $display("short_pn: I chips 0 to 63 0x%016h, Q chips 0 to 63 0x%016h", first_chips(pn_i), first_chips(pn_q));

    slots_allowed = 1'b0;
    power_on_reset();
    cfg_write(REG_CTRL, CTRL_ENABLE);
    cfg_write(REG_PN_INIT_I, 32'h0001);
    cfg_write(REG_PN_INIT_Q, 32'h0001);
    cfg_write(REG_FILTER, 32'h0800);
    cfg_write(REG_FINGER, {7'd0, 9'(Delay), 15'd0, 1'b1});
    for (int k = 1; k < FINGERS; k++)
      cfg_write(REG_FINGER + 8'(k), 32'h0001_0000);
    wait_cfg_idle();

    // Chip c of the slot is in samples B + d + 2c and B + d + 2c + 1 on both antennas. Pilot chips carry the
    // short PN itself, and other chips random QPSK.
    at = cycle + Interval + 8;
    for (int w = 0; w < Count; w++) begin
      sample_at[w] = at;
      if (w < Boundary + Delay) begin
        sample_plan[at] = $urandom;
      end else begin
        chip = (w - Boundary - Delay) / 2;
        if ((w - Boundary - Delay) % 2 == 0) begin
          if (chip >= PILOT0_FIRST && chip <= PILOT0_LAST) begin
            chip_i = pn_i[chip] ? 8'(-Amplitude) : 8'(Amplitude);
            chip_q = pn_q[chip] ? 8'(-Amplitude) : 8'(Amplitude);
          end else begin
            chip_i = $urandom_range(1) ? 8'(-Amplitude) : 8'(Amplitude);
            chip_q = $urandom_range(1) ? 8'(-Amplitude) : 8'(Amplitude);
          end
        end
        sample_plan[at] = {chip_q, chip_i, chip_q, chip_i};
      end
      at += Interval;
    end
    strobe_plan[sample_at[Boundary - 1] + Interval / 2] = 1'b1;
    strobe_plan[sample_at[Boundary - 1] + Interval / 2 + 1] = 1'b1;
    cycle_limit = sample_at[Count - 1] + 20000;
    $display("short_pn: %0d samples every %0d cycles, PN-period boundary at sample %0d, finger 0 at delay %0d",
             Count, Interval, Boundary, Delay);

    // no estimate before the pass of the last pilot chip
    wait_cycle(sample_at[UpdateSample - 64]);
    expect_finger0_chan(32'h0, "inside the first pilot burst");

    // h is the pilot sum at CHAN_SHIFT 0, and each pilot chip gives 2 x Amplitude in I and 0 in Q
    wait_cycle(sample_at[UpdateSample + 64]);
    expected = {16'd0, 16'(PilotChips * 2 * Amplitude)};
    expect_finger0_chan(expected, "after the first pilot burst");
    cfg_expect(REG_STATUS, 32'h1, 32'h1);
    cfg_expect(REG_STROBE_EARLY, 0, 32'hFFFF);
    cfg_expect(REG_STROBE_MISSING, 0, 32'hFFFF);
    cfg_expect(REG_SMP_OVERRUNS, 0, 32'hFFFF);
    wait_cfg_idle();
    wait_cycle(sample_at[Count - 1] + 100);
    $display("cycle %0d: short_pn stream of %0d samples ended", cycle, Count);
    check_events();
  endtask

  // A long run of back-to-back samples, the first input of the lag case: the sample count advances every cycle, lost
  // samples included, while the engine advances two samples a pass, so the engine falls more than 2,048 samples
  // behind the newest sample. What the fingers combine then is not specified; every design assertion must hold, and
  // SMP_OVERRUNS counts the lost samples.
  task automatic run_long_burst();
    localparam int Interval = 32;
    localparam int Boundary = 100;
    localparam int NominalLast = 699;
    localparam int FirstBurstLast = 749;
    localparam int Gap = 67;
    localparam int Count = 2551;
    localparam int PassCycles = 4 * FINGERS + 15;
    longint      sample_at [Count];
    longint      at;
    logic [31:0] value;
    int          overruns;
    int          burst_samples = Count - 1 - NominalLast;

    slots_allowed = 1'b0;
    power_on_reset();
    cfg_write(REG_FILTER, 32'h0902);
    for (int k = 0; k < FINGERS; k++)
      cfg_write(REG_FINGER + 8'(k), {7'd0, 9'(10 + k), 15'd0, 1'b1});
    cfg_write(REG_CTRL, 32'h0);
    wait_cfg_idle();

    // samples 0 to 699 at the interval, 700 to 749 one cycle apart, 750 after 67 cycles, then 751 to 2,550 one
    // cycle apart
    at = cycle + Interval + 8;
    for (int w = 0; w < Count; w++) begin
      sample_at[w] = at;
      sample_plan[at] = $urandom;
      if (w < NominalLast)
        at += Interval;
      else if (w == FirstBurstLast)
        at += Gap;
      else
        at += 1;
    end
    strobe_plan[sample_at[Boundary - 1] + Interval / 2] = 1'b1;
    strobe_plan[sample_at[Boundary - 1] + Interval / 2 + 1] = 1'b1;
    cycle_limit = sample_at[Count - 1] + 20000;
    $display("long_burst: samples 0 to %0d every %0d cycles, %0d to %0d one cycle apart, %0d after %0d cycles, %0d to %0d one cycle apart",
             NominalLast, Interval, NominalLast + 1, FirstBurstLast, FirstBurstLast + 1, Gap, FirstBurstLast + 2,
             Count - 1);
    $display("long_burst: the sample count advances %0d in %0d cycles of the bursts, the engine at most %0d", burst_samples,
             int'(sample_at[Count - 1] - sample_at[NominalLast]),
             2 * (int'(sample_at[Count - 1] - sample_at[NominalLast]) / PassCycles + 1));

    // the bursts lose samples, at most three in four, and each loss is counted once
    wait_cycle(sample_at[Count - 1] + 4000);
    cfg_read(REG_SMP_OVERRUNS, value);
    overruns = int'(value[15:0]);
    $display("cycle %0d: %0d of %0d burst samples lost", cycle, overruns, burst_samples);
    if (overruns == 0)
      fail("no sample lost in the bursts");
    if (overruns > burst_samples - burst_samples / 4 + 2)
      fail($sformatf("%0d samples lost, more than the free buffer cycles allow", overruns));
    check_events();
  endtask

  // split a list of test names at its commas
  typedef string names_t [$];

  function automatic names_t test_names(input string list);
    names_t names;
    int     first = 0;

    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
    return names;
  endfunction

  // run one test by name
  task automatic run_test(input string name);
    if (name == "overrun")
      run_overrun();
    else if (name == "reset")
      run_reset();
    else if (name == "short_pn")
      run_short_pn();
    else if (name == "long_burst")
      run_long_burst();
    else
      fail($sformatf("unknown test %s", name));
  endtask

  initial begin
    string  name;
    names_t tests;

    for (int i = 0; i < 4; i++) begin
      cfg_presented[i].valid = 1'b0;
      word_check_valid[i] = 1'b0;
    end
    if ($value$plusargs("case=%s", name)) begin
      run_case(name, $test$plusargs("workload"));
    end else if ($value$plusargs("test=%s", name)) begin
      // run the listed tests one after another
      tests = test_names(name);
      foreach (tests[i]) begin
        if (i != 0) begin
          wait_cfg_idle();
          wait_slots_idle();
          $display("cycle %0d: test %s follows", cycle, tests[i]);
        end
        run_test(tests[i]);
      end
    end else begin
      fail("give +case=NAME or +test=NAME");
    end
    finish_run();
  end

endmodule
