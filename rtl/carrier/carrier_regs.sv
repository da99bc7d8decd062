// Carrier partition registers

module carrier_regs
  import demod_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // register port
  input  logic                  cfg_req,
  input  logic                  cfg_we,
  input  logic [7:0]            cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  cfg_ack,
  output logic [31:0]           cfg_rdata,

  // settings
  output logic                  ctrl_enable,
  output logic                  track_enable,
  output logic [14:0]           pn_init_i,
  output logic [14:0]           pn_init_q,
  output logic [2:0]            chan_shift,
  output logic [4:0]            comb_shift,
  output logic [19:0]           el_thresh,

  // finger registers live in the engine
  output logic                  finger_write,
  output logic [3:0]            finger_index,
  output logic                  finger_write_enable,
  output logic [8:0]            finger_write_delay,
  input  logic [FINGERS-1:0]    finger_enable,
  input  logic [FINGERS*9-1:0]  finger_delay,
  input  logic [FINGERS*64-1:0] finger_chan,

  // status and events
  input  logic                  pn_locked,
  input  logic                  write_next,
  input  logic                  owned0,
  input  logic                  owned1,
  input  logic                  event_overrun,
  input  logic                  event_late_release,
  input  logic                  event_strobe_early,
  input  logic                  event_strobe_missing,
  input  logic                  event_slot_done,
  output logic                  stat_event
);

  localparam int KW = (FINGERS > 8) ? 4 : 3;
  localparam logic [8:0] MIN_DELAY = 9'(DELAY_MIN);
  localparam logic [8:0] MAX_DELAY = 9'(DELAY_MAX);

  // request registers
  logic        req_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [24:0] wdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= 1'b0;
      we_q <= 1'b0;
      addr_q <= '0;
      wdata_q <= '0;
    end else begin
      req_q <= cfg_req;
      we_q <= cfg_we;
      addr_q <= cfg_addr;
      wdata_q <= cfg_wdata[24:0];
    end
  end

  logic write;

  assign write = req_q && we_q;

  // settings registers
  logic ctrl_clk;
  logic pn_i_clk;
  logic pn_q_clk;
  logic filter_clk;
  logic thresh_clk;

  clock_gate u_ctrl_gate (
    .clk       (clk),
    .enable    (write && (addr_q == 8'h00)),
    .scan_en   (scan_en),
    .gated_clk (ctrl_clk)
  );

  clock_gate u_pn_i_gate (
    .clk       (clk),
    .enable    (write && (addr_q == 8'h01)),
    .scan_en   (scan_en),
    .gated_clk (pn_i_clk)
  );

  clock_gate u_pn_q_gate (
    .clk       (clk),
    .enable    (write && (addr_q == 8'h02)),
    .scan_en   (scan_en),
    .gated_clk (pn_q_clk)
  );

  clock_gate u_filter_gate (
    .clk       (clk),
    .enable    (write && (addr_q == 8'h03)),
    .scan_en   (scan_en),
    .gated_clk (filter_clk)
  );

  clock_gate u_thresh_gate (
    .clk       (clk),
    .enable    (write && (addr_q == 8'h04)),
    .scan_en   (scan_en),
    .gated_clk (thresh_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      track_enable <= 1'b0;
    end else begin
      ctrl_enable <= wdata_q[0];
      track_enable <= wdata_q[1];
    end
  end

  always_ff @(posedge pn_i_clk or negedge rst_n) begin
    if (!rst_n) begin
      pn_init_i <= 15'h0001;
    end else begin
      pn_init_i <= wdata_q[14:0];
    end
  end

  always_ff @(posedge pn_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      pn_init_q <= 15'h0001;
    end else begin
      pn_init_q <= wdata_q[14:0];
    end
  end

  always_ff @(posedge filter_clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_shift <= 3'd2;
      comb_shift <= 5'd8;
    end else begin
      chan_shift <= wdata_q[2:0];
      comb_shift <= wdata_q[12:8];
    end
  end

  always_ff @(posedge thresh_clk or negedge rst_n) begin
    if (!rst_n) begin
      el_thresh <= 20'h01000;
    end else begin
      el_thresh <= wdata_q[19:0];
    end
  end

  // finger writes hold the delay to its range
  logic [8:0] delay_written;

  assign delay_written = wdata_q[24:16];
  assign finger_write = write && (addr_q[7:4] == 4'h1) && (addr_q[3:0] < 4'(FINGERS));
  assign finger_index = addr_q[3:0];
  assign finger_write_enable = wdata_q[0];
  assign finger_write_delay = (delay_written < MIN_DELAY) ? MIN_DELAY
                            : (delay_written > MAX_DELAY) ? MAX_DELAY
                            : delay_written;

  // error and slot counters, wrapping at 65,536
  logic [15:0] overruns;
  logic [15:0] late_releases;
  logic [15:0] strobes_early;
  logic [15:0] strobes_missing;
  logic [15:0] slots_done;

  counter16 u_overruns (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .count   (event_overrun),
    .value   (overruns)
  );

  counter16 u_late_releases (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .count   (event_late_release),
    .value   (late_releases)
  );

  counter16 u_strobes_early (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .count   (event_strobe_early),
    .value   (strobes_early)
  );

  counter16 u_strobes_missing (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .count   (event_strobe_missing),
    .value   (strobes_missing)
  );

  counter16 u_slots_done (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .count   (event_slot_done),
    .value   (slots_done)
  );

  // read multiplexer
  logic [31:0] chan_read [2*FINGERS];
  logic [31:0] finger_read [FINGERS];
  logic [31:0] read_value;

  for (genvar k = 0; k < FINGERS; k++) begin : g_read
    assign finger_read[k] = {7'd0, finger_delay[9*k +: 9], 15'd0, finger_enable[k]};
    assign chan_read[2*k] = finger_chan[64*k +: 32];
    assign chan_read[2*k+1] = finger_chan[64*k+32 +: 32];
  end

  always_comb begin
    read_value = '0;
    case (addr_q[7:4])
      4'h0: begin
        case (addr_q[3:0])
          4'h0: read_value = {30'd0, track_enable, ctrl_enable};
          4'h1: read_value = {17'd0, pn_init_i};
          4'h2: read_value = {17'd0, pn_init_q};
          4'h3: read_value = {19'd0, comb_shift, 5'd0, chan_shift};
          4'h4: read_value = {12'd0, el_thresh};
          4'h5: read_value = {28'd0, owned1, owned0, write_next, pn_locked};
          4'h8: read_value = {16'd0, overruns};
          4'h9: read_value = {16'd0, late_releases};
          4'hA: read_value = {16'd0, strobes_early};
          4'hB: read_value = {16'd0, strobes_missing};
          4'hC: read_value = {16'd0, slots_done};
          default: read_value = '0;
        endcase
      end
      4'h1: begin
        if (addr_q[3:0] < 4'(FINGERS)) begin
          read_value = finger_read[addr_q[KW-1:0]];
        end
      end
      4'h2, 4'h3: begin
        if (addr_q[4:0] < 5'(2 * FINGERS)) begin
          read_value = chan_read[addr_q[KW:0]];
        end
      end
      default: read_value = '0;
    endcase
  end

  // acknowledge two cycles after the request
  logic rdata_clk;

  clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (req_q && !we_q),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= read_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      stat_event <= 1'b0;
    end else begin
      cfg_ack <= req_q;
      stat_event <= event_overrun || event_late_release || event_strobe_early || event_strobe_missing;
    end
  end

endmodule
