// Finger engine

module finger_engine
  import demod_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // sample ring
  input  logic [11:0]           sample_count,
  input  logic                  ring_full,
  input  logic                  boundary_valid,
  input  logic [11:0]           boundary_sample,
  input  logic                  boundary_pn,
  output logic                  boundary_take,
  output logic                  read_enable,
  output logic [8:0]            read_addr,
  input  logic [31:0]           read_data,

  // settings
  input  logic [14:0]           pn_init_i,
  input  logic [14:0]           pn_init_q,
  input  logic [2:0]            chan_shift,
  input  logic [4:0]            comb_shift,
  input  logic [19:0]           el_thresh,
  input  logic                  track_enable,
  input  logic                  ctrl_enable,

  // finger registers
  input  logic                  finger_write,
  input  logic [3:0]            finger_index,
  input  logic                  finger_write_enable,
  input  logic [8:0]            finger_write_delay,
  output logic [FINGERS-1:0]    finger_enable,
  output logic [FINGERS*9-1:0]  finger_delay,
  output logic [FINGERS*64-1:0] finger_chan,

  // on-time chips to the combiner
  output logic                  on_valid,
  output logic                  on_enable,
  output logic                  on_first,
  output logic                  on_last,
  output logic [39:0]           on_chip,
  output logic [39:0]           on_weight,
  output logic [10:0]           pass_chip,
  output logic                  pass_enable,
  output logic [4:0]            pass_comb_shift,

  // status
  output logic                  pn_locked,
  output logic                  strobe_early,
  output logic                  strobe_missing
);

  localparam int KW = (FINGERS > 8) ? 4 : 3;
  localparam int CW = KW + 2;
  localparam logic [KW-1:0] LAST_FINGER = KW'(FINGERS - 1);
  localparam logic [CW-1:0] LAST_ISSUE = CW'(4 * FINGERS - 1);
  localparam logic [11:0] START_LEAD = 12'(COMBINE_LAG + 1);
  localparam logic [10:0] LAST_CHIP = 11'(SLOT_CHIPS - 1);
  localparam logic [8:0] MIN_DELAY = 9'(DELAY_MIN);
  localparam logic [8:0] MAX_DELAY = 9'(DELAY_MAX);

  // the last tracking write lands 13 cycles after the last issue
  localparam logic [3:0] DRAIN = 4'd14;

  // finger context
  logic                enable_word [FINGERS];
  logic [8:0]          delay_word [FINGERS];
  logic [63:0]         chan_word [FINGERS];
  logic [23:0]         loop_word [FINGERS];

  logic                chan_write;
  logic [KW-1:0]       chan_write_k;
  logic [63:0]         chan_next;
  logic                loop_write;
  logic [KW-1:0]       loop_write_k;
  logic [23:0]         loop_next;
  logic                step_write;
  logic [KW-1:0]       step_write_k;
  logic [8:0]          delay_stepped;

  for (genvar i = 0; i < FINGERS; i++) begin : g_finger
    logic       cfg_hit;
    logic       step_hit;
    logic [8:0] delay_next;
    logic       delay_clk;
    logic       chan_clk;
    logic       loop_clk;
    logic       enable_q;
    logic [8:0] delay_q;
    logic [63:0] chan_q;
    logic [23:0] loop_q;

    assign cfg_hit = finger_write && (finger_index == 4'(i));
    assign step_hit = step_write && (step_write_k == KW'(i));
    assign delay_next = cfg_hit ? finger_write_delay : delay_stepped;

    clock_gate u_delay_gate (
      .clk       (clk),
      .enable    (cfg_hit || step_hit),
      .scan_en   (scan_en),
      .gated_clk (delay_clk)
    );

    clock_gate u_chan_gate (
      .clk       (clk),
      .enable    (chan_write && (chan_write_k == KW'(i))),
      .scan_en   (scan_en),
      .gated_clk (chan_clk)
    );

    clock_gate u_loop_gate (
      .clk       (clk),
      .enable    (loop_write && (loop_write_k == KW'(i))),
      .scan_en   (scan_en),
      .gated_clk (loop_clk)
    );

    // a register write wins over a tracking step in the same cycle
    always_ff @(posedge delay_clk or negedge rst_n) begin
      if (!rst_n) begin
        enable_q <= 1'b0;
        delay_q <= MIN_DELAY;
      end else begin
        if (cfg_hit) begin
          enable_q <= finger_write_enable;
        end
        delay_q <= delay_next;
      end
    end

    always_ff @(posedge chan_clk or negedge rst_n) begin
      if (!rst_n) begin
        chan_q <= '0;
      end else begin
        chan_q <= chan_next;
      end
    end

    always_ff @(posedge loop_clk or negedge rst_n) begin
      if (!rst_n) begin
        loop_q <= '0;
      end else begin
        loop_q <= loop_next;
      end
    end

    assign enable_word[i] = enable_q;
    assign delay_word[i] = delay_q;
    assign chan_word[i] = chan_q;
    assign loop_word[i] = loop_q;
    assign finger_enable[i] = enable_q;
    assign finger_delay[9*i +: 9] = delay_q;
    assign finger_chan[64*i +: 64] = chan_q;

    // every write keeps the delay inside the ring window
    assert property (@(posedge clk) disable iff (!rst_n)
      !(cfg_hit || step_hit) || (delay_next >= MIN_DELAY && delay_next <= MAX_DELAY));
  end

  // pass sequencer
  logic          issuing;
  logic [CW-1:0] issue_count;
  logic [3:0]    drain_count;
  logic          busy;
  logic          locked;
  logic [11:0]   position;
  logic [11:0]   next_position;
  logic [10:0]   chip;
  logic [8:0]    position_m1;
  logic          setup;
  logic          pilot_pass;
  logic          update_pass;
  logic          clear_pending;
  logic          accumulate_clear;
  logic          pn_i;
  logic          pn_q;

  logic [11:0]   boundary_ahead;
  logic [11:0]   boundary_lead;
  logic [11:0]   next_lead;
  logic          boundary_ready;
  logic          next_ready;
  logic          jump;
  logic          start;
  logic          reload;
  logic [11:0]   start_position;

  assign busy = issuing || (drain_count != 4'd0);

  // compare the pending boundary and the next position with the newest sample
  assign boundary_ahead = boundary_sample - next_position;
  assign boundary_lead = sample_count - boundary_sample;
  assign next_lead = sample_count - next_position;
  assign boundary_ready = !boundary_lead[11] && (boundary_lead >= START_LEAD);
  assign next_ready = !next_lead[11] && (next_lead >= START_LEAD);

  // before lock only a PN-period boundary starts the engine
  assign jump = locked ? (boundary_valid && (boundary_ahead[11] || (boundary_ahead == 12'd0)))
                       : (boundary_valid && boundary_pn && ring_full);
  assign start = !busy && (jump ? boundary_ready : (locked && next_ready));
  assign reload = jump && boundary_pn;
  assign start_position = jump ? boundary_sample : next_position;
  assign boundary_take = start && jump;

  logic start_clk;

  clock_gate u_start_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      position <= '0;
      next_position <= '0;
      position_m1 <= '0;
      chip <= '0;
    end else begin
      locked <= 1'b1;
      position <= start_position;
      next_position <= start_position + 12'd2;
      position_m1 <= start_position[8:0] - 9'd1;
      chip <= jump ? 11'd0 : chip + 11'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_early <= 1'b0;
      strobe_missing <= 1'b0;
    end else begin
      strobe_early <= start && locked && jump && (chip != LAST_CHIP);
      strobe_missing <= start && locked && !jump && (chip == LAST_CHIP);
    end
  end

  // issue four cycles a finger, then drain the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_count <= '0;
      drain_count <= '0;
    end else begin
      if (start) begin
        issuing <= 1'b1;
        issue_count <= '0;
      end else if (issuing) begin
        issue_count <= issue_count + CW'(1);
        if (issue_count == LAST_ISSUE) begin
          issuing <= 1'b0;
        end
      end
      if (issuing && (issue_count == LAST_ISSUE)) begin
        drain_count <= DRAIN;
      end else if (drain_count != 4'd0) begin
        drain_count <= drain_count - 4'd1;
      end
    end
  end

  // classify the pass
  logic pilot_chip;
  logic update_chip;

  assign pilot_chip = ((chip >= 11'(PILOT0_FIRST)) && (chip <= 11'(PILOT0_LAST)))
                   || ((chip >= 11'(PILOT1_FIRST)) && (chip <= 11'(PILOT1_LAST)));
  assign update_chip = (chip == 11'(PILOT0_LAST)) || (chip == 11'(PILOT1_LAST));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup <= 1'b0;
      pilot_pass <= 1'b0;
      update_pass <= 1'b0;
      clear_pending <= 1'b1;
      accumulate_clear <= 1'b0;
    end else begin
      setup <= start;
      if (setup) begin
        pilot_pass <= pilot_chip;
        update_pass <= update_chip;
      end
      // Clear the sums at the first pilot pass after an update, by adding to zero there,
      // so that the update can still read them from the ring after its pass.
      if (setup && pilot_chip) begin
        accumulate_clear <= clear_pending;
        clear_pending <= update_chip;
      end
    end
  end

  assign pn_locked = locked;
  assign pass_chip = chip;

  // short-PN generators
  pn_generator #(
    .TAPS (15'h23A1)
  ) u_pn_i (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .step     (start),
    .load     (reload),
    .init     (pn_init_i),
    .chip_bit (pn_i)
  );

  pn_generator #(
    .TAPS (15'h1C79)
  ) u_pn_q (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .step     (start),
    .load     (reload),
    .init     (pn_init_q),
    .chip_bit (pn_q)
  );

  // copy the finger enables and delays and the settings at the start of a pass,
  // so that a register written during a pass takes effect from the next one
  logic        snap_clk;
  logic        snap_enable [FINGERS];
  logic [8:0]  snap_delay [FINGERS];
  logic [2:0]  pass_chan_shift;
  logic [19:0] pass_thresh;
  logic        pass_track;

  clock_gate u_snap_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (snap_clk)
  );

  always_ff @(posedge snap_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < FINGERS; i++) begin
        snap_enable[i] <= 1'b0;
        snap_delay[i] <= MIN_DELAY;
      end
      pass_enable <= 1'b0;
      pass_comb_shift <= '0;
      pass_chan_shift <= '0;
      pass_thresh <= '0;
      pass_track <= 1'b0;
    end else begin
      for (int i = 0; i < FINGERS; i++) begin
        snap_enable[i] <= enable_word[i];
        snap_delay[i] <= delay_word[i];
      end
      pass_enable <= ctrl_enable;
      pass_comb_shift <= comb_shift;
      pass_chan_shift <= chan_shift;
      pass_thresh <= el_thresh;
      pass_track <= track_enable;
    end
  end

  // tap pipeline
  logic [KW-1:0] issue_k;
  logic [1:0]    issue_phase;

  assign issue_k = issue_count[CW-1:2];
  assign issue_phase = issue_count[1:0];

  logic          valid1, valid2, valid3, valid4, valid5;
  logic [KW-1:0] k1, k2, k3, k4, k5;
  logic [1:0]    phase1, phase2, phase3, phase4, phase5;
  logic          en1, en2, en3, en4, en5;
  logic [8:0]    delay1;
  logic          read3;

  // select the finger's snapshot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      k1 <= '0;
      phase1 <= '0;
      en1 <= 1'b0;
      delay1 <= MIN_DELAY;
    end else begin
      valid1 <= issuing;
      k1 <= issue_k;
      phase1 <= issue_phase;
      en1 <= snap_enable[issue_k];
      delay1 <= snap_delay[issue_k];
    end
  end

  // form the early, on-time and late addresses half a chip apart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
      k2 <= '0;
      phase2 <= '0;
      en2 <= 1'b0;
      read_enable <= 1'b0;
      read_addr <= '0;
    end else begin
      valid2 <= valid1;
      k2 <= k1;
      phase2 <= phase1;
      en2 <= en1;
      read_enable <= valid1 && en1 && (phase1 != 2'd3);
      if (phase1 == 2'd0) begin
        read_addr <= position_m1 + delay1;
      end else begin
        read_addr <= read_addr + 9'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
      k3 <= '0;
      phase3 <= '0;
      en3 <= 1'b0;
      read3 <= 1'b0;
      valid4 <= 1'b0;
      k4 <= '0;
      phase4 <= '0;
      en4 <= 1'b0;
    end else begin
      valid3 <= valid2;
      k3 <= k2;
      phase3 <= phase2;
      en3 <= en2;
      read3 <= read_enable;
      valid4 <= valid3;
      k4 <= k3;
      phase4 <= phase3;
      en4 <= en3;
    end
  end

  // capture the macro output with no logic in front
  logic        sample_clk;
  logic [31:0] sample4;

  clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (read3),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample4 <= '0;
    end else begin
      sample4 <= read_data;
    end
  end

  // despread both antennas
  function automatic logic [19:0] despread(input logic [7:0] x_i, input logic [7:0] x_q,
                                           input logic flip_i, input logic flip_q);
    logic signed [9:0] wide_i;
    logic signed [9:0] wide_q;
    logic signed [9:0] i_by_i;
    logic signed [9:0] q_by_q;
    logic signed [9:0] q_by_i;
    logic signed [9:0] i_by_q;
    logic signed [9:0] out_i;
    logic signed [9:0] out_q;
    wide_i = {{2{x_i[7]}}, x_i};
    wide_q = {{2{x_q[7]}}, x_q};
    i_by_i = flip_i ? -wide_i : wide_i;
    q_by_q = flip_q ? -wide_q : wide_q;
    q_by_i = flip_i ? -wide_q : wide_q;
    i_by_q = flip_q ? -wide_i : wide_i;
    out_i = i_by_i + q_by_q;
    out_q = q_by_i - i_by_q;
    return {out_q, out_i};
  endfunction

  logic [39:0] chip5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid5 <= 1'b0;
      k5 <= '0;
      phase5 <= '0;
      en5 <= 1'b0;
      chip5 <= '0;
    end else begin
      valid5 <= valid4;
      k5 <= k4;
      phase5 <= phase4;
      en5 <= en4;
      chip5[19:0] <= despread(sample4[7:0], sample4[15:8], pn_i, pn_q);
      chip5[39:20] <= despread(sample4[23:16], sample4[31:24], pn_i, pn_q);
    end
  end

  // read the finger's channel estimate for combining and the update
  logic        chan_sel_clk;
  logic [63:0] chan_sel;

  clock_gate u_chan_sel_gate (
    .clk       (clk),
    .enable    (valid4 && (phase4 == 2'd1)),
    .scan_en   (scan_en),
    .gated_clk (chan_sel_clk)
  );

  always_ff @(posedge chan_sel_clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_sel <= '0;
    end else begin
      chan_sel <= chan_word[k4];
    end
  end

  assign on_valid = valid5 && (phase5 == 2'd1);
  assign on_enable = en5;
  assign on_first = (k5 == '0);
  assign on_last = (k5 == LAST_FINGER);
  assign on_chip = chip5;
  assign on_weight = {chan_sel[63:54], chan_sel[47:38], chan_sel[31:22], chan_sel[15:6]};

  // pilot, early and late sums rotate through the fingers in step with the pass
  logic         head_clk;
  logic         body_clk;
  logic [203:0] ring_head;
  logic [203:0] ring_body [FINGERS-1];
  logic [203:0] ring_tail;
  logic [67:0]  ring_sum;
  logic         ring_shift;

  assign ring_shift = (phase5 == 2'd3);
  assign ring_tail = ring_body[FINGERS-2];

  for (genvar l = 0; l < 4; l++) begin : g_ring_lane
    logic [16:0] addend;
    logic [16:0] prior;
    assign addend = en5 ? {{7{chip5[10*l+9]}}, chip5[10*l +: 10]} : 17'd0;
    assign prior = accumulate_clear ? 17'd0 : ring_head[17*l +: 17];
    assign ring_sum[17*l +: 17] = prior + addend;
  end

  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (pilot_pass && valid5),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  clock_gate u_body_gate (
    .clk       (clk),
    .enable    (pilot_pass && valid5 && ring_shift),
    .scan_en   (scan_en),
    .gated_clk (body_clk)
  );

  // the leading group takes the chip and moves to the back of the entry
  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_head <= '0;
    end else if (ring_shift) begin
      ring_head <= ring_body[0];
    end else begin
      ring_head <= {ring_sum, ring_head[203:136], ring_head[135:68]};
    end
  end

  always_ff @(posedge body_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < FINGERS - 1; i++) begin
        ring_body[i] <= '0;
      end
    end else begin
      for (int i = 0; i < FINGERS - 2; i++) begin
        ring_body[i] <= ring_body[i+1];
      end
      ring_body[FINGERS-2] <= ring_head;
    end
  end

  // channel estimate update
  function automatic logic [17:0] scale(input logic [16:0] pilot, input logic [15:0] estimate,
                                        input logic [2:0] shift);
    logic signed [17:0] diff;
    diff = {pilot[16], pilot} - {{2{estimate[15]}}, estimate};
    return diff >>> shift;
  endfunction

  logic        update_fire;
  logic        diff_clk;
  logic [71:0] chan_diff;

  assign update_fire = update_pass && valid5 && ring_shift;

  clock_gate u_diff_gate (
    .clk       (clk),
    .enable    (update_fire),
    .scan_en   (scan_en),
    .gated_clk (diff_clk)
  );

  // scaled difference of the pilot sum and the estimate, formed in 18 bits
  always_ff @(posedge diff_clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_diff <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        chan_diff[18*l +: 18] <= scale(ring_head[68+17*l +: 17], chan_sel[16*l +: 16], pass_chan_shift);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_write <= 1'b0;
      chan_write_k <= '0;
    end else begin
      chan_write <= update_fire && en5;
      chan_write_k <= k5;
    end
  end

  // step the estimate and saturate to 16 bits
  for (genvar l = 0; l < 4; l++) begin : g_chan_lane
    logic signed [17:0] scaled;
    logic signed [18:0] sum;
    assign scaled = chan_diff[18*l +: 18];
    assign sum = {{3{chan_sel[16*l+15]}}, chan_sel[16*l +: 16]} + {scaled[17], scaled};
    assign chan_next[16*l +: 16] = (sum > 19'sd32767) ? 16'h7FFF
                                 : (sum < -19'sd32768) ? 16'h8000
                                 : sum[15:0];
  end

  // early-late energy, one lane a cycle from the tail of the ring
  logic          lane_active;
  logic [1:0]    lane;
  logic [KW-1:0] lane_k;
  logic          lane_en;
  logic [18:0]   early_sum;
  logic [18:0]   late_sum;
  logic [16:0]   early_lane;
  logic [16:0]   late_lane;

  assign early_lane = ring_tail[17*lane +: 17];
  assign late_lane = ring_tail[136+17*lane +: 17];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_active <= 1'b0;
      lane <= '0;
      lane_k <= '0;
      lane_en <= 1'b0;
    end else begin
      if (update_fire) begin
        lane_active <= 1'b1;
        lane <= 2'd0;
        lane_k <= k5;
        lane_en <= en5;
      end else if (lane_active) begin
        lane <= lane + 2'd1;
        if (lane == 2'd3) begin
          lane_active <= 1'b0;
        end
      end
    end
  end

  // absolute value as ones' complement plus the sign as carry
  logic energy_clk;

  clock_gate u_energy_gate (
    .clk       (clk),
    .enable    (lane_active),
    .scan_en   (scan_en),
    .gated_clk (energy_clk)
  );

  always_ff @(posedge energy_clk or negedge rst_n) begin
    if (!rst_n) begin
      early_sum <= '0;
      late_sum <= '0;
    end else begin
      early_sum <= ((lane == 2'd0) ? 19'd0 : early_sum)
                 + {2'b00, early_lane ^ {17{early_lane[16]}}} + {18'd0, early_lane[16]};
      late_sum <= ((lane == 2'd0) ? 19'd0 : late_sum)
                + {2'b00, late_lane ^ {17{late_lane[16]}}} + {18'd0, late_lane[16]};
    end
  end

  // loop filter and threshold
  logic          energy_valid;
  logic [KW-1:0] energy_k;
  logic          error_valid;
  logic [KW-1:0] error_k;
  logic [19:0]   error;
  logic [23:0]   loop_sel;
  logic          filter_valid;
  logic [KW-1:0] filter_k;
  logic [23:0]   loop_filtered;
  logic [24:0]   loop_sum;
  logic          step_down;
  logic          step_up;
  logic          step_down_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_valid <= 1'b0;
      energy_k <= '0;
      error_valid <= 1'b0;
      error_k <= '0;
      error <= '0;
      loop_sel <= '0;
      filter_valid <= 1'b0;
      filter_k <= '0;
      loop_filtered <= '0;
    end else begin
      energy_valid <= lane_active && (lane == 2'd3) && lane_en;
      energy_k <= lane_k;
      error_valid <= energy_valid;
      error_k <= energy_k;
      error <= {1'b0, early_sum} - {1'b0, late_sum};
      loop_sel <= loop_word[energy_k];
      filter_valid <= error_valid;
      filter_k <= error_k;
      if (!pass_track) begin
        loop_filtered <= loop_sel;
      end else if (!loop_sum[24] && loop_sum[23]) begin
        loop_filtered <= 24'h7FFFFF;
      end else if (loop_sum[24] && !loop_sum[23]) begin
        loop_filtered <= 24'h800000;
      end else begin
        loop_filtered <= loop_sum[23:0];
      end
    end
  end

  assign loop_sum = {loop_sel[23], loop_sel} + {{5{error[19]}}, error};

  // a threshold of zero never steps
  logic signed [24:0] loop_wide;
  logic signed [24:0] threshold_wide;

  assign loop_wide = {loop_filtered[23], loop_filtered};
  assign threshold_wide = {5'd0, pass_thresh};
  assign step_down = (pass_thresh != 20'd0) && (loop_wide >= threshold_wide);
  assign step_up = (pass_thresh != 20'd0) && (loop_wide <= -threshold_wide);

  assign loop_write = filter_valid;
  assign loop_write_k = filter_k;
  assign loop_next = (step_down || step_up) ? 24'd0 : loop_filtered;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_write <= 1'b0;
      step_write_k <= '0;
      step_down_q <= 1'b0;
    end else begin
      step_write <= filter_valid && (step_down || step_up);
      step_write_k <= filter_k;
      step_down_q <= step_down;
    end
  end

  // step the delay as it stands now, so an earlier register write is kept
  logic [8:0] delay_current;

  assign delay_current = delay_word[step_write_k];
  assign delay_stepped = step_down_q ? ((delay_current <= MIN_DELAY) ? MIN_DELAY : delay_current - 9'd1)
                                     : ((delay_current >= MAX_DELAY) ? MAX_DELAY : delay_current + 9'd1);

  // Taps stay inside the pass window and were written after reset. Samples closer than 32 cycles, the overrun
  // case, advance the sample count faster than the engine, whose lag behind the newest sample then grows without a
  // bound that 12 bits hold. A pass starts at least START_LEAD samples behind, so a lag of 1,024 or more, twice the
  // ring, arises only in that case, where the taps may have been overwritten; such reads are not checked.
  localparam logic [11:0] CHECK_LAG = 12'd1024;

  logic [8:0]  tap_offset;
  logic [11:0] tap_lag;
  logic [11:0] tap_age;

  assign tap_offset = read_addr - position[8:0];
  assign tap_lag = sample_count - position;
  assign tap_age = tap_lag - {3'd0, tap_offset};

  assert property (@(posedge clk) disable iff (!rst_n)
    !read_enable || (tap_lag >= CHECK_LAG)
    || (ring_full && tap_offset <= 9'(DELAY_MAX + 1) && !tap_age[11] && tap_age >= 12'd2));

endmodule
