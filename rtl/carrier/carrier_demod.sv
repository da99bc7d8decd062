// Carrier demodulator partition

module carrier_demod
  import demod_pkg::*;
(
  input  logic        clk_demod,
  input  logic        rst_n,

  // samples
  input  logic        smp_valid,
  input  logic [31:0] smp_data,
  input  logic        slot_start,

  // register port
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // slot buffer read side
  input  logic        sb_rd_en,
  input  logic [9:0]  sb_rd_addr,
  output logic [63:0] sb_rd_data,
  output logic        sb_slot_ready,
  input  logic        sb_release,
  output logic        stat_event,

  // test ports, used once scan is inserted
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out
);

  // settings
  logic        ctrl_enable;
  logic        track_enable;
  logic [14:0] pn_init_i;
  logic [14:0] pn_init_q;
  logic [2:0]  chan_shift;
  logic [4:0]  comb_shift;
  logic [19:0] el_thresh;

  // sample ring
  logic [11:0] sample_count;
  logic        ring_full;
  logic        boundary_valid;
  logic [11:0] boundary_sample;
  logic        boundary_pn;
  logic        boundary_take;
  logic        overrun;
  logic        read_enable;
  logic [8:0]  read_addr;
  logic        ram_enable;
  logic        ram_write;
  logic [8:0]  ram_addr;
  logic [31:0] ram_wdata;
  logic [31:0] ram_rdata;

  // fingers
  logic                  finger_write;
  logic [3:0]            finger_index;
  logic                  finger_write_enable;
  logic [8:0]            finger_write_delay;
  logic [FINGERS-1:0]    finger_enable;
  logic [FINGERS*9-1:0]  finger_delay;
  logic [FINGERS*64-1:0] finger_chan;
  logic                  on_valid;
  logic                  on_enable;
  logic                  on_first;
  logic                  on_last;
  logic [39:0]           on_chip;
  logic [39:0]           on_weight;
  logic [10:0]           pass_chip;
  logic                  pass_enable;
  logic [4:0]            pass_comb_shift;
  logic                  pn_locked;
  logic                  strobe_early;
  logic                  strobe_missing;

  // slot words
  logic        slot_begin;
  logic        word_valid;
  logic [8:0]  word_addr;
  logic [63:0] word_data;
  logic        write_next;
  logic        owned0;
  logic        owned1;
  logic        late_release;
  logic        slot_done;

  sample_in u_sample_in (
    .clk             (clk_demod),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .smp_valid       (smp_valid),
    .smp_data        (smp_data),
    .slot_start      (slot_start),
    .sample_count    (sample_count),
    .ring_full       (ring_full),
    .boundary_valid  (boundary_valid),
    .boundary_sample (boundary_sample),
    .boundary_pn     (boundary_pn),
    .boundary_take   (boundary_take),
    .overrun         (overrun),
    .read_enable     (read_enable),
    .read_addr       (read_addr),
    .ram_enable      (ram_enable),
    .ram_write       (ram_write),
    .ram_addr        (ram_addr),
    .ram_wdata       (ram_wdata)
  );

  sram_512x32 u_sample_buffer (
    .clk    (clk_demod),
    .enable (ram_enable),
    .write  (ram_write),
    .addr   (ram_addr),
    .wdata  (ram_wdata),
    .rdata  (ram_rdata)
  );

  finger_engine u_finger_engine (
    .clk                 (clk_demod),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .sample_count        (sample_count),
    .ring_full           (ring_full),
    .boundary_valid      (boundary_valid),
    .boundary_sample     (boundary_sample),
    .boundary_pn         (boundary_pn),
    .boundary_take       (boundary_take),
    .read_enable         (read_enable),
    .read_addr           (read_addr),
    .read_data           (ram_rdata),
    .pn_init_i           (pn_init_i),
    .pn_init_q           (pn_init_q),
    .chan_shift          (chan_shift),
    .comb_shift          (comb_shift),
    .el_thresh           (el_thresh),
    .track_enable        (track_enable),
    .ctrl_enable         (ctrl_enable),
    .finger_write        (finger_write),
    .finger_index        (finger_index),
    .finger_write_enable (finger_write_enable),
    .finger_write_delay  (finger_write_delay),
    .finger_enable       (finger_enable),
    .finger_delay        (finger_delay),
    .finger_chan         (finger_chan),
    .on_valid            (on_valid),
    .on_enable           (on_enable),
    .on_first            (on_first),
    .on_last             (on_last),
    .on_chip             (on_chip),
    .on_weight           (on_weight),
    .pass_chip           (pass_chip),
    .pass_enable         (pass_enable),
    .pass_comb_shift     (pass_comb_shift),
    .pn_locked           (pn_locked),
    .strobe_early        (strobe_early),
    .strobe_missing      (strobe_missing)
  );

  combiner u_combiner (
    .clk         (clk_demod),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .on_valid    (on_valid),
    .on_enable   (on_enable),
    .on_first    (on_first),
    .on_last     (on_last),
    .on_chip     (on_chip),
    .on_weight   (on_weight),
    .pass_chip   (pass_chip),
    .comb_shift  (pass_comb_shift),
    .slot_begin  (slot_begin),
    .word_valid  (word_valid),
    .word_addr   (word_addr),
    .word_data   (word_data)
  );

  slot_buffer u_slot_buffer (
    .clk           (clk_demod),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .slot_begin    (slot_begin),
    .slot_enable   (pass_enable),
    .word_valid    (word_valid),
    .word_addr     (word_addr),
    .word_data     (word_data),
    .sb_rd_en      (sb_rd_en),
    .sb_rd_addr    (sb_rd_addr),
    .sb_rd_data    (sb_rd_data),
    .sb_slot_ready (sb_slot_ready),
    .sb_release    (sb_release),
    .write_next    (write_next),
    .owned0        (owned0),
    .owned1        (owned1),
    .late_release  (late_release),
    .slot_done     (slot_done)
  );

  carrier_regs u_carrier_regs (
    .clk                  (clk_demod),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .cfg_req              (cfg_req),
    .cfg_we               (cfg_we),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_ack              (cfg_ack),
    .cfg_rdata            (cfg_rdata),
    .ctrl_enable          (ctrl_enable),
    .track_enable         (track_enable),
    .pn_init_i            (pn_init_i),
    .pn_init_q            (pn_init_q),
    .chan_shift           (chan_shift),
    .comb_shift           (comb_shift),
    .el_thresh            (el_thresh),
    .finger_write         (finger_write),
    .finger_index         (finger_index),
    .finger_write_enable  (finger_write_enable),
    .finger_write_delay   (finger_write_delay),
    .finger_enable        (finger_enable),
    .finger_delay         (finger_delay),
    .finger_chan          (finger_chan),
    .pn_locked            (pn_locked),
    .write_next           (write_next),
    .owned0               (owned0),
    .owned1               (owned1),
    .event_overrun        (overrun),
    .event_late_release   (late_release),
    .event_strobe_early   (strobe_early),
    .event_strobe_missing (strobe_missing),
    .event_slot_done      (slot_done),
    .stat_event           (stat_event)
  );

  // chains are stitched at scan insertion
  assign scan_out = 2'b00;

endmodule
