// Acerola-DEMOD top level

module demod_top
  import vector_pkg::*;
(
  // clocks and resets
  input  logic        clk_demod,
  input  logic        clk_fab,
  input  logic        rst_demod_n,
  input  logic        rst_fab_n,

  // sample streams
  input  logic        smp0_valid,
  input  logic [31:0] smp0_data,
  input  logic        smp1_valid,
  input  logic [31:0] smp1_data,
  input  logic        smp2_valid,
  input  logic [31:0] smp2_data,
  input  logic        smp3_valid,
  input  logic [31:0] smp3_data,

  // slot timing
  input  logic [3:0]  slot_strobe,

  // decoder stream
  output logic        dec_valid,
  output logic        dec_last,
  output logic [31:0] dec_data,
  input  logic        dec_ready,

  // AHB-Lite register port
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]  scan_out
);

  // synchronize the demod reset
  logic rst_n;

  reset_sync u_rst_demod (
    .clk         (clk_demod),
    .async_rst_n (rst_demod_n),
    .test_mode   (test_mode),
    .sync_rst_n  (rst_n)
  );

  // register port and register bus
  logic         bus_req;
  logic         bus_we;
  logic [11:0]  bus_addr;
  logic [31:0]  bus_wdata;
  logic         bus_ack;
  logic [31:0]  bus_rdata;
  logic [11:0]  event_pulse;
  logic [3:0]   cfg_req;
  logic         cfg_we;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_ack;
  logic [127:0] cfg_rdata;
  logic         ctrl_run;
  logic [63:0]  hyp_enable;
  logic [383:0] hyp_mac;
  logic [191:0] hyp_len;
  logic [139:0] thresh;
  logic [63:0]  det_count;
  logic [63:0]  drop_count;
  logic [111:0] final_energy;
  logic [63:0]  hyp_count;
  logic [10:0]  fifo_level;
  logic [1:0]   bank_fire;

  ahb_slave u_ahb (
    .clk_fab     (clk_fab),
    .rst_fab_n   (rst_fab_n),
    .clk_demod   (clk_demod),
    .rst_demod_n (rst_n),
    .test_mode   (test_mode),
    .hsel        (ahb_hsel),
    .haddr       (ahb_haddr),
    .htrans      (ahb_htrans),
    .hwrite      (ahb_hwrite),
    .hsize       (ahb_hsize),
    .hwdata      (ahb_hwdata),
    .hready      (ahb_hready),
    .hrdata      (ahb_hrdata),
    .hreadyout   (ahb_hreadyout),
    .hresp       (ahb_hresp),
    .irq         (ahb_irq),
    .bus_req     (bus_req),
    .bus_we      (bus_we),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .bus_ack     (bus_ack),
    .bus_rdata   (bus_rdata),
    .event_pulse (event_pulse)
  );

  config_bus u_cfg (
    .clk        (clk_demod),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .bus_req    (bus_req),
    .bus_we     (bus_we),
    .bus_addr   (bus_addr),
    .bus_wdata  (bus_wdata),
    .bus_ack    (bus_ack),
    .bus_rdata  (bus_rdata),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .ctrl_run   (ctrl_run),
    .hyp_enable (hyp_enable),
    .hyp_mac    (hyp_mac),
    .hyp_len    (hyp_len),
    .thresh     (thresh),
    .det_count  (det_count),
    .drop_count (drop_count),
    .energy     (final_energy),
    .hyp_count  (hyp_count),
    .fifo_level (fifo_level),
    .bank_fire  (bank_fire)
  );

  // slot strobes
  logic [3:0] slot_start;

  slot_timing u_slot_timing (
    .clk         (clk_demod),
    .rst_n       (rst_n),
    .slot_strobe (slot_strobe),
    .slot_start  (slot_start)
  );

  // carrier partitions
  logic [31:0]  smp_data [4];
  logic [3:0]   smp_valid;
  logic [3:0]   sb_rd_en;
  logic [9:0]   sb_rd_addr [4];
  logic [63:0]  sb_rd_data [4];
  logic [3:0]   sb_slot_ready;
  logic [3:0]   sb_release;
  logic [3:0]   stat_event;

  assign smp_valid = {smp3_valid, smp2_valid, smp1_valid, smp0_valid};
  assign smp_data[0] = smp0_data;
  assign smp_data[1] = smp1_data;
  assign smp_data[2] = smp2_data;
  assign smp_data[3] = smp3_data;

  carrier_demod u_car0 (
    .clk_demod     (clk_demod),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid[0]),
    .smp_data      (smp_data[0]),
    .slot_start    (slot_start[0]),
    .cfg_req       (cfg_req[0]),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[0]),
    .cfg_rdata     (cfg_rdata[31:0]),
    .sb_rd_en      (sb_rd_en[0]),
    .sb_rd_addr    (sb_rd_addr[0]),
    .sb_rd_data    (sb_rd_data[0]),
    .sb_slot_ready (sb_slot_ready[0]),
    .sb_release    (sb_release[0]),
    .stat_event    (stat_event[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0])
  );

  carrier_demod u_car1 (
    .clk_demod     (clk_demod),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid[1]),
    .smp_data      (smp_data[1]),
    .slot_start    (slot_start[1]),
    .cfg_req       (cfg_req[1]),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[1]),
    .cfg_rdata     (cfg_rdata[63:32]),
    .sb_rd_en      (sb_rd_en[1]),
    .sb_rd_addr    (sb_rd_addr[1]),
    .sb_rd_data    (sb_rd_data[1]),
    .sb_slot_ready (sb_slot_ready[1]),
    .sb_release    (sb_release[1]),
    .stat_event    (stat_event[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2])
  );

  carrier_demod u_car2 (
    .clk_demod     (clk_demod),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid[2]),
    .smp_data      (smp_data[2]),
    .slot_start    (slot_start[2]),
    .cfg_req       (cfg_req[2]),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[2]),
    .cfg_rdata     (cfg_rdata[95:64]),
    .sb_rd_en      (sb_rd_en[2]),
    .sb_rd_addr    (sb_rd_addr[2]),
    .sb_rd_data    (sb_rd_data[2]),
    .sb_slot_ready (sb_slot_ready[2]),
    .sb_release    (sb_release[2]),
    .stat_event    (stat_event[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4])
  );

  carrier_demod u_car3 (
    .clk_demod     (clk_demod),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid[3]),
    .smp_data      (smp_data[3]),
    .slot_start    (slot_start[3]),
    .cfg_req       (cfg_req[3]),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[3]),
    .cfg_rdata     (cfg_rdata[127:96]),
    .sb_rd_en      (sb_rd_en[3]),
    .sb_rd_addr    (sb_rd_addr[3]),
    .sb_rd_data    (sb_rd_data[3]),
    .sb_slot_ready (sb_slot_ready[3]),
    .sb_release    (sb_release[3]),
    .stat_event    (stat_event[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6])
  );

  // the top's own chains are stitched at scan insertion
  assign scan_out[9:8] = 2'b00;

  // scheduler outputs towards the readers
  logic [1:0]   frame;
  logic         pair_valid;
  logic [1:0]   pair_carrier;
  logic         pair_decover;
  logic [5:0]   pair_entry;
  logic [5:0]   pair_mac;
  logic [2:0]   pair_len;
  logic [3:0]   test_go;
  logic [3:0]   decover_go;
  logic         token_ok;
  logic [3:0]   slot_bank;
  logic [7:0]   generation;
  logic [3:0]   take;
  logic [3:0]   spend;
  logic [3:0]   busy;

  // gathered vectors
  vector_tag_t  issue_tag [4];
  logic [3:0]   vector_next;
  logic [3:0]   vector_valid;
  vector_tag_t  vector_tag [4];
  logic [255:0] vector_data [4];

  // one read sequencer and gather register for each carrier
  for (genvar c = 0; c < 4; c++) begin : g_reader
    slot_reader #(
      .CARRIER (2'(c))
    ) u_reader (
      .clk          (clk_demod),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .frame        (frame),
      .pair_valid   (pair_valid),
      .pair_carrier (pair_carrier),
      .pair_decover (pair_decover),
      .pair_entry   (pair_entry),
      .pair_mac     (pair_mac),
      .pair_len     (pair_len),
      .test_go      (test_go[c]),
      .decover_go   (decover_go[c]),
      .token_ok     (token_ok),
      .slot_bank    (slot_bank[c]),
      .generation   (generation[2*c +: 2]),
      .take         (take[c]),
      .spend        (spend[c]),
      .busy         (busy[c]),
      .sb_rd_en     (sb_rd_en[c]),
      .sb_rd_addr   (sb_rd_addr[c]),
      .sb_rd_data   (sb_rd_data[c]),
      .issue_tag    (issue_tag[c]),
      .vector_next  (vector_next[c]),
      .vector_valid (vector_valid[c]),
      .vector_tag   (vector_tag[c]),
      .vector_data  (vector_data[c])
    );
  end

  // bank 0 takes carriers 0 and 2, bank 1 carriers 1 and 3
  logic         bank_valid [2];
  vector_tag_t  bank_tag [2];
  logic [383:0] bank_data [2];

  wht_bank u_wht0 (
    .clk       (clk_demod),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .take_a    (vector_valid[0]),
    .tag_a     (vector_tag[0]),
    .vector_a  (vector_data[0]),
    .next_b    (vector_next[2]),
    .take_b    (vector_valid[2]),
    .tag_b     (vector_tag[2]),
    .vector_b  (vector_data[2]),
    .out_valid (bank_valid[0]),
    .out_tag   (bank_tag[0]),
    .out_data  (bank_data[0])
  );

  wht_bank u_wht1 (
    .clk       (clk_demod),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .take_a    (vector_valid[1]),
    .tag_a     (vector_tag[1]),
    .vector_a  (vector_data[1]),
    .next_b    (vector_next[3]),
    .take_b    (vector_valid[3]),
    .tag_b     (vector_tag[3]),
    .vector_b  (vector_data[3]),
    .out_valid (bank_valid[1]),
    .out_tag   (bank_tag[1]),
    .out_data  (bank_data[1])
  );

  assign bank_fire = {bank_valid[1], bank_valid[0]};

  // cover pass and energy
  logic         decover_valid;
  logic         decover_last;
  logic [1:0]   decover_carrier;
  logic [255:0] decover_symbols;
  logic         energy_valid;
  vector_tag_t  energy_tag;
  logic [27:0]  energy;

  preamble_cover u_cover (
    .clk             (clk_demod),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .generation      (generation),
    .valid0          (bank_valid[0]),
    .tag0            (bank_tag[0]),
    .data0           (bank_data[0]),
    .valid1          (bank_valid[1]),
    .tag1            (bank_tag[1]),
    .data1           (bank_data[1]),
    .decover_valid   (decover_valid),
    .decover_last    (decover_last),
    .decover_carrier (decover_carrier),
    .decover_symbols (decover_symbols),
    .energy_valid    (energy_valid),
    .energy_tag      (energy_tag),
    .energy          (energy)
  );

  // hypothesis scheduler
  logic         pkt_open;
  logic [31:0]  pkt_header;
  logic         pkt_abort;
  logic         credit;
  logic         pkt_idle;
  logic [3:0]   detect_event;
  logic [3:0]   drop_event;

  hyp_scheduler u_scheduler (
    .clk             (clk_demod),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .ctrl_run        (ctrl_run),
    .hyp_enable      (hyp_enable),
    .hyp_mac         (hyp_mac),
    .hyp_len         (hyp_len),
    .thresh          (thresh),
    .slot_ready      (sb_slot_ready),
    .slot_release    (sb_release),
    .frame           (frame),
    .pair_valid      (pair_valid),
    .pair_carrier    (pair_carrier),
    .pair_decover    (pair_decover),
    .pair_entry      (pair_entry),
    .pair_mac        (pair_mac),
    .pair_len        (pair_len),
    .test_go         (test_go),
    .decover_go      (decover_go),
    .token_ok        (token_ok),
    .slot_bank       (slot_bank),
    .generation      (generation),
    .take            (take),
    .spend           (spend),
    .busy            (busy),
    .energy_valid    (energy_valid),
    .energy_tag      (energy_tag),
    .energy          (energy),
    .decover_valid   (decover_valid),
    .decover_last    (decover_last),
    .decover_carrier (decover_carrier),
    .pkt_open        (pkt_open),
    .pkt_header      (pkt_header),
    .pkt_abort       (pkt_abort),
    .credit          (credit),
    .pkt_idle        (pkt_idle),
    .det_count       (det_count),
    .drop_count      (drop_count),
    .final_energy    (final_energy),
    .hyp_count       (hyp_count),
    .detect_event    (detect_event),
    .drop_event      (drop_event)
  );

  assign event_pulse = {drop_event, detect_event, stat_event};

  // symbol writer and elastic FIFO
  logic        fifo_wr;
  logic [31:0] fifo_wdata;
  logic        fifo_wlast;
  logic [10:0] fifo_free;

  symbol_writer u_symbol_writer (
    .clk         (clk_demod),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .pkt_open    (pkt_open),
    .pkt_header  (pkt_header),
    .vec_valid   (decover_valid),
    .vec_symbols (decover_symbols),
    .vec_last    (decover_last),
    .pkt_abort   (pkt_abort),
    .credit      (credit),
    .pkt_idle    (pkt_idle),
    .fifo_wr     (fifo_wr),
    .fifo_wdata  (fifo_wdata),
    .fifo_wlast  (fifo_wlast),
    .fifo_free   (fifo_free)
  );

  elastic_fifo u_fifo (
    .clk       (clk_demod),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .wr_valid  (fifo_wr),
    .wr_data   (fifo_wdata),
    .wr_last   (fifo_wlast),
    .free      (fifo_free),
    .level     (fifo_level),
    .dec_valid (dec_valid),
    .dec_last  (dec_last),
    .dec_data  (dec_data),
    .dec_ready (dec_ready)
  );

  // Every hypothesis read reaches the energy register exactly 10 - w cycles after its issue (w the word in the
  // vector), within the bound of 12, unless a detection or a drop has flushed its carrier in the meantime.
  localparam int FIRST_WORD_LATENCY = 10;

  // count the cycles since reset, so that reads issued before it are left out
  // A reset can be shorter than the look-back, and it flushes the reads in flight.
  logic [3:0] cycles_since_reset;

  always_ff @(posedge clk_demod or negedge rst_n) begin
    if (!rst_n) begin
      cycles_since_reset <= 4'd0;
    end else if (cycles_since_reset != 4'd15) begin
      cycles_since_reset <= cycles_since_reset + 4'd1;
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  for (genvar c = 0; c < 4; c++) begin : g_read_bound
    for (genvar w = 0; w < 4; w++) begin : g_word
      a_read_to_energy_within_12: assert property (@(posedge clk_demod) disable iff (!rst_n)
        (cycles_since_reset < 4'(FIRST_WORD_LATENCY - w))
        || !$past(sb_rd_en[c] && !issue_tag[c].decover && (sb_rd_addr[c][1:0] == 2'(w)), FIRST_WORD_LATENCY - w)
        || (energy_valid && (energy_tag.carrier == 2'(c))
             && (energy_tag.entry == $past(issue_tag[c].entry, FIRST_WORD_LATENCY - w))
             && (energy_tag.vector == $past(issue_tag[c].vector, FIRST_WORD_LATENCY - w)))
            || (generation[2*c +: 2] != $past(issue_tag[c].generation, FIRST_WORD_LATENCY - w)));
    end
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
