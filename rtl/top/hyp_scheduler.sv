// Hypothesis scheduler

module hyp_scheduler
  import vector_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // configuration
  input  logic          ctrl_run,
  input  logic [63:0]   hyp_enable,
  input  logic [383:0]  hyp_mac,
  input  logic [191:0]  hyp_len,
  input  logic [139:0]  thresh,

  // slot ownership
  input  logic [3:0]    slot_ready,
  output logic [3:0]    slot_release,

  // slot readers
  output logic [1:0]    frame,
  output logic          pair_valid,
  output logic [1:0]    pair_carrier,
  output logic          pair_decover,
  output logic [5:0]    pair_entry,
  output logic [5:0]    pair_mac,
  output logic [2:0]    pair_len,
  output logic [3:0]    test_go,
  output logic [3:0]    decover_go,
  output logic          token_ok,
  output logic [3:0]    slot_bank,
  output logic [7:0]    generation,
  input  logic [3:0]    take,
  input  logic [3:0]    spend,
  input  logic [3:0]    busy,

  // energy register and decover vectors
  input  logic          energy_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  vector_tag_t   energy_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [27:0]   energy,
  input  logic          decover_valid,
  input  logic          decover_last,
  input  logic [1:0]    decover_carrier,

  // symbol writer
  output logic          pkt_open,
  output logic [31:0]   pkt_header,
  output logic          pkt_abort,
  input  logic          credit,
  input  logic          pkt_idle,

  // status registers and events
  output logic [63:0]   det_count,
  output logic [63:0]   drop_count,
  output logic [111:0]  final_energy,
  output logic [63:0]   hyp_count,
  output logic [3:0]    detect_event,
  output logic [3:0]    drop_event
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] TEST = 3'd1;
  localparam logic [2:0] QUEUED = 3'd2;
  localparam logic [2:0] DECOVER = 3'd3;
  localparam logic [2:0] DRAIN = 3'd4;

  // count the four-cycle frame of the fixed carrier phases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= 2'd0;
    end else begin
      frame <= frame + 2'd1;
    end
  end

  // the energy register holds this carrier, and its next pair is chosen now
  logic [1:0] chosen;

  assign chosen = frame + 2'd2;

  // per-carrier state seen across carriers
  logic [2:0]  carrier_state [4];
  logic [1:0]  carrier_waiting [4];
  logic [63:0] carrier_pending [4];
  logic        carrier_decover_taken [4];
  logic [31:0] carrier_header [4];
  logic [5:0]  carrier_entry [4];
  logic [5:0]  carrier_mac [4];
  logic [2:0]  carrier_len [4];

  // mark entries that may be tested
  logic [63:0] usable;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      usable[i] = hyp_enable[i] && (hyp_len[3*i +: 3] <= 3'd4);
    end
  end

  // find the lowest pending entry of the chosen carrier, carrying its fields up the tree
  function automatic logic [15:0] lower(input logic [15:0] low, input logic [15:0] high);
    lower = low[15] ? low : high;
  endfunction

  logic [63:0] candidates;
  logic [15:0] level0 [64];
  logic [15:0] level1 [32];
  logic [15:0] level2 [16];
  logic [15:0] level3 [8];
  logic [15:0] level4 [4];
  logic [15:0] level5 [2];
  logic [15:0] level6;

  assign candidates = carrier_pending[chosen] & usable;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      level0[i] = {candidates[i], 6'(i), hyp_mac[6*i +: 6], hyp_len[3*i +: 3]};
    end
    for (int i = 0; i < 32; i++) begin
      level1[i] = lower(level0[2*i], level0[2*i+1]);
    end
    for (int i = 0; i < 16; i++) begin
      level2[i] = lower(level1[2*i], level1[2*i+1]);
    end
    for (int i = 0; i < 8; i++) begin
      level3[i] = lower(level2[2*i], level2[2*i+1]);
    end
    for (int i = 0; i < 4; i++) begin
      level4[i] = lower(level3[2*i], level3[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      level5[i] = lower(level4[2*i], level4[2*i+1]);
    end
    level6 = lower(level5[0], level5[1]);
  end

  logic       candidate_any;
  logic [5:0] candidate_entry;
  logic [5:0] candidate_mac;
  logic [2:0] candidate_len;

  assign candidate_any = level6[15];
  assign candidate_entry = level6[14:9];
  assign candidate_mac = level6[8:3];
  assign candidate_len = level6[2:0];

  // compare the final energy of an entry with the threshold of its length
  logic        compare;
  logic [27:0] threshold;
  logic        detect;

  assign compare = energy_valid && energy_tag.last;

  always_comb begin
    case (energy_tag.len)
      3'd0: threshold = thresh[27:0];
      3'd1: threshold = thresh[55:28];
      3'd2: threshold = thresh[83:56];
      3'd3: threshold = thresh[111:84];
      default: threshold = thresh[139:112];
    endcase
  end

  assign detect = compare && (energy >= threshold);

  // offer the chosen carrier its next entry, or its decover once the packet is open
  logic offer_test;
  logic offer_decover;

  assign offer_test = (carrier_state[chosen] == TEST) && (carrier_waiting[chosen] == 2'd0) && candidate_any;
  assign offer_decover = (carrier_state[chosen] == DECOVER) && !carrier_decover_taken[chosen];

  // register the next pair in the cycle of the compare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_carrier <= 2'd0;
      pair_decover <= 1'b0;
      pair_entry <= 6'd0;
      pair_mac <= 6'd0;
      pair_len <= 3'd0;
    end else begin
      pair_valid <= !detect && (offer_test || offer_decover);
      pair_carrier <= chosen;
      pair_decover <= offer_decover;
      pair_entry <= offer_decover ? carrier_entry[chosen] : candidate_entry;
      pair_mac <= offer_decover ? carrier_mac[chosen] : candidate_mac;
      pair_len <= offer_decover ? carrier_len[chosen] : candidate_len;
    end
  end

  // carrier queue for packets, in detection order
  logic [3:0] queued;
  logic [3:0] enqueue;
  logic [3:0] open;
  logic [3:0] abort;
  logic [3:0] older [4];
  logic       packet_busy;

  assign packet_busy = |decover_go;

  // keep for each pair of queued carriers which one was detected first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        older[i] <= 4'd0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          if (enqueue[j]) begin
            older[i][j] <= queued[i];
          end else if (enqueue[i]) begin
            older[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  // per-carrier slot, test and decover control
  for (genvar c = 0; c < 4; c++) begin : g_carrier
    logic [2:0]  state;
    logic [1:0]  waiting;
    logic [1:0]  inflight;
    logic [1:0]  gen;
    logic        decover_taken;
    logic [7:0]  sequence_number;
    logic [63:0] pending;
    logic [5:0]  found_entry;
    logic [5:0]  found_mac;
    logic [2:0]  found_len;
    logic        release_slot;
    logic [27:0] last_energy;
    logic [15:0] compared;
    logic [15:0] detections;
    logic [15:0] drops;
    logic        detected;
    logic        dropped;

    logic mine;
    logic detect_here;
    logic compare_here;
    logic take_slot;
    logic take_hypothesis;
    logic tests_done;
    logic delivered_last;
    logic drop;
    logic head;
    logic [3:0] detected_before;

    assign mine = (chosen == 2'(c));
    assign detect_here = detect && mine;
    assign compare_here = compare && mine;
    assign take_slot = (state == IDLE) && (waiting != 2'd0);
    assign take_hypothesis = take[c] && !pair_decover;
    assign delivered_last = decover_valid && decover_last && (decover_carrier == 2'(c));

    // end the tests when no entry is left, or finish the pass in progress when a new slot waits
    assign tests_done = (state == TEST) && mine && (inflight == 2'd0) && !busy[c] && ((waiting != 2'd0) || !candidate_any);

    assign enqueue[c] = (state == TEST) && detect_here && (waiting == 2'd0);
    assign abort[c] = (state == DECOVER) && !delivered_last && (waiting != 2'd0);
    assign drop = ((state == TEST) && detect_here && (waiting != 2'd0)) || ((state == QUEUED) && (waiting != 2'd0)) || abort[c];
    assign queued[c] = (state == QUEUED);

    // open the packet of the earliest detected carrier when the writer is free
    always_comb begin
      for (int j = 0; j < 4; j++) begin
        detected_before[j] = queued[j] && older[j][c];
      end
    end

    assign head = queued[c] && !(|detected_before);
    assign open[c] = head && (waiting == 2'd0) && !packet_busy && pkt_idle;

    // step the carrier state
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state <= IDLE;
        release_slot <= 1'b0;
      end else begin
        release_slot <= 1'b0;
        case (state)
          IDLE: begin
            if (take_slot) begin
              if (ctrl_run) begin
                state <= TEST;
              end else begin
                release_slot <= 1'b1;
              end
            end
          end
          TEST: begin
            if (detect_here) begin
              state <= (waiting != 2'd0) ? DRAIN : QUEUED;
            end else if (tests_done) begin
              state <= IDLE;
              release_slot <= 1'b1;
            end
          end
          QUEUED: begin
            if (waiting != 2'd0) begin
              state <= DRAIN;
            end else if (open[c]) begin
              state <= DECOVER;
            end
          end
          DECOVER: begin
            if (delivered_last) begin
              state <= IDLE;
              release_slot <= 1'b1;
            end else if (waiting != 2'd0) begin
              state <= DRAIN;
            end
          end
          DRAIN: begin
            if (!busy[c]) begin
              state <= IDLE;
              release_slot <= 1'b1;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end

    // count announced slots not yet taken
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        waiting <= 2'd0;
      end else if (slot_ready[c] && !take_slot && (waiting != 2'd3)) begin
        waiting <= waiting + 2'd1;
      end else if (!slot_ready[c] && take_slot) begin
        waiting <= waiting - 2'd1;
      end
    end

    // count entries taken by the reader and not yet compared
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        inflight <= 2'd0;
      end else if (take_slot) begin
        inflight <= 2'd0;
      end else if (take_hypothesis && !compare_here) begin
        inflight <= inflight + 2'd1;
      end else if (compare_here && !take_hypothesis) begin
        inflight <= inflight - 2'd1;
      end
    end

    // Advance the generation so that vectors in flight are dropped. Two bits suffice because a drop can follow a
    // detection within the pipeline depth, while a third change needs a new slot and a whole pass.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        gen <= 2'd0;
      end else if (detect_here || abort[c]) begin
        gen <= gen + 2'd1;
      end
    end

    // note the decover job once its reader has it
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        decover_taken <= 1'b0;
      end else if (open[c]) begin
        decover_taken <= 1'b0;
      end else if (take[c] && pair_decover) begin
        decover_taken <= 1'b1;
      end
    end

    // number the slots, the first after reset as 0
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sequence_number <= 8'hFF;
      end else if (take_slot) begin
        sequence_number <= sequence_number + 8'd1;
      end
    end

    // fill the pending list at a slot and clear each entry as its reads start
    logic pending_clk;

    clock_gate u_pending_gate (
      .clk       (clk),
      .enable    (take_slot || take_hypothesis),
      .scan_en   (scan_en),
      .gated_clk (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      if (take_slot) begin
        pending <= {64{1'b1}};
      end else begin
        pending <= pending & ~(64'd1 << pair_entry);
      end
    end

    // record every compared entry
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        last_energy <= 28'd0;
        compared <= 16'd0;
      end else if (compare_here) begin
        last_energy <= energy;
        compared <= compared + 16'd1;
      end
    end

    // keep the entry that a detection will decover
    logic result_clk;

    clock_gate u_result_gate (
      .clk       (clk),
      .enable    (compare_here),
      .scan_en   (scan_en),
      .gated_clk (result_clk)
    );

    always_ff @(posedge result_clk) begin
      found_entry <= energy_tag.entry;
      found_mac <= energy_tag.mac;
      found_len <= energy_tag.len;
    end

    // raise the interrupt events
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        detected <= 1'b0;
        dropped <= 1'b0;
      end else begin
        detected <= detect_here;
        dropped <= drop;
      end
    end

    // count detections and drops
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        detections <= 16'd0;
      end else if (detected) begin
        detections <= detections + 16'd1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        drops <= 16'd0;
      end else if (dropped) begin
        drops <= drops + 16'd1;
      end
    end

    // share the state with the choice and the packet control
    assign carrier_state[c] = state;
    assign carrier_waiting[c] = waiting;
    assign carrier_pending[c] = pending;
    assign carrier_decover_taken[c] = decover_taken;
    assign carrier_entry[c] = found_entry;
    assign carrier_mac[c] = found_mac;
    assign carrier_len[c] = found_len;
    assign carrier_header[c] = {sequence_number, 7'd0, found_len, found_mac, found_entry, 2'(c)};

    assign slot_release[c] = release_slot;
    assign final_energy[28*c +: 28] = last_energy;
    assign hyp_count[16*c +: 16] = compared;
    assign det_count[16*c +: 16] = detections;
    assign drop_count[16*c +: 16] = drops;
    assign detect_event[c] = detected;
    assign drop_event[c] = dropped;
    assign test_go[c] = (state == TEST);
    assign decover_go[c] = (state == DECOVER);
    assign slot_bank[c] = sequence_number[0];
    assign generation[2*c +: 2] = gen;

    // a compared entry was taken in this slot
    /* verilator lint_off SYNCASYNCNET */
    a_compare_taken: assert property (@(posedge clk) disable iff (!rst_n) !compare_here || (inflight != 2'd0));
    /* verilator lint_on SYNCASYNCNET */
  end

  // open, abort and credit the single packet in progress
  logic [31:0] open_header;
  logic [2:0]  tokens;

  always_comb begin
    open_header = 32'd0;
    for (int c = 0; c < 4; c++) begin
      if (open[c]) begin
        open_header = carrier_header[c];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_open <= 1'b0;
      pkt_abort <= 1'b0;
    end else begin
      pkt_open <= |open;
      pkt_abort <= |abort;
    end
  end

  logic header_clk;

  clock_gate u_header_gate (
    .clk       (clk),
    .enable    (|open),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    pkt_header <= open_header;
  end

  // clear the tokens at an open, add one per credit and spend one per decover vector
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tokens <= 3'd0;
    end else if (|open) begin
      tokens <= 3'd0;
    end else begin
      tokens <= tokens + 3'(credit) - 3'(|spend);
    end
  end

  assign token_ok = (tokens != 3'd0);

  // energies arrive on their carrier's fixed phase
  /* verilator lint_off SYNCASYNCNET */
  a_energy_phase: assert property (@(posedge clk) disable iff (!rst_n) !energy_valid || (energy_tag.carrier == chosen));

  // the next pair of the compared carrier is registered in the cycle after its energy
  a_compare_choice_one_cycle: assert property (@(posedge clk) disable iff (!rst_n)
    !$past(compare) || (pair_carrier == $past(energy_tag.carrier)));

  // a detection withdraws the carrier's next pair and stops its tests in the same cycle
  a_detect_redirects: assert property (@(posedge clk) disable iff (!rst_n)
    !$past(detect) || (!pair_valid && !test_go[pair_carrier]));
  /* verilator lint_on SYNCASYNCNET */

endmodule
