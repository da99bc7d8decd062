// Maximal-ratio combiner

module combiner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // on-time chips and weights, one finger every four cycles
  input  logic        on_valid,
  input  logic        on_enable,
  input  logic        on_first,
  input  logic        on_last,
  input  logic [39:0] on_chip,
  input  logic [39:0] on_weight,
  input  logic [10:0] pass_chip,
  input  logic [4:0]  comb_shift,

  // packed slot words
  output logic        slot_begin,
  output logic        word_valid,
  output logic [8:0]  word_addr,
  output logic [63:0] word_data
);

  // sums of up to 12 fingers fit in 24 bits
  localparam int ZW = 24;

  // hold the finger's chips and weights for four multiply steps
  logic        hold_clk;
  logic [39:0] chip_hold;
  logic [39:0] weight_hold;
  logic        enable_hold;
  logic        first_hold;
  logic        last_hold;
  logic [10:0] chip_index;
  logic        step_run;
  logic [1:0]  step;

  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (on_valid),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_hold <= '0;
      weight_hold <= '0;
      enable_hold <= 1'b0;
      first_hold <= 1'b0;
      last_hold <= 1'b0;
      chip_index <= '0;
    end else begin
      chip_hold <= on_chip;
      weight_hold <= on_weight;
      enable_hold <= on_enable;
      first_hold <= on_first;
      last_hold <= on_last;
      chip_index <= pass_chip;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_run <= 1'b0;
      step <= '0;
    end else if (on_valid) begin
      step_run <= 1'b1;
      step <= 2'd0;
    end else if (step_run) begin
      step <= step + 2'd1;
      if (step == 2'd3) begin
        step_run <= 1'b0;
      end
    end
  end

  // pick the operands, I on even steps and Q on odd ones, antenna 0 first
  logic [9:0] chip_i;
  logic [9:0] chip_q;
  logic [9:0] weight_i;
  logic [9:0] weight_q;

  assign chip_i = step[1] ? chip_hold[29:20] : chip_hold[9:0];
  assign chip_q = step[1] ? chip_hold[39:30] : chip_hold[19:10];
  assign weight_i = step[1] ? weight_hold[29:20] : weight_hold[9:0];
  assign weight_q = step[1] ? weight_hold[39:30] : weight_hold[19:10];

  logic signed [9:0] operand_w1;
  logic signed [9:0] operand_y1;
  logic signed [9:0] operand_w2;
  logic signed [9:0] operand_y2;
  logic              operand_valid;
  logic              operand_odd;
  logic              operand_clear;
  logic              operand_enable;
  logic              operand_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_w1 <= '0;
      operand_y1 <= '0;
      operand_w2 <= '0;
      operand_y2 <= '0;
      operand_valid <= 1'b0;
      operand_odd <= 1'b0;
      operand_clear <= 1'b0;
      operand_enable <= 1'b0;
      operand_done <= 1'b0;
    end else begin
      operand_w1 <= weight_i;
      operand_y1 <= step[0] ? chip_q : chip_i;
      operand_w2 <= weight_q;
      operand_y2 <= step[0] ? chip_i : chip_q;
      operand_valid <= step_run;
      operand_odd <= step[0];
      operand_clear <= first_hold && !step[1];
      operand_enable <= enable_hold;
      operand_done <= last_hold && (step == 2'd3);
    end
  end

  // multiply by the conjugate weight
  logic signed [19:0] product1;
  logic signed [19:0] product2;
  logic               product_valid;
  logic               product_odd;
  logic               product_clear;
  logic               product_enable;
  logic               product_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product1 <= '0;
      product2 <= '0;
      product_valid <= 1'b0;
      product_odd <= 1'b0;
      product_clear <= 1'b0;
      product_enable <= 1'b0;
      product_done <= 1'b0;
    end else begin
      product1 <= operand_w1 * operand_y1;
      product2 <= operand_w2 * operand_y2;
      product_valid <= operand_valid;
      product_odd <= operand_odd;
      product_clear <= operand_clear;
      product_enable <= operand_enable;
      product_done <= operand_done;
    end
  end

  logic signed [20:0] term;
  logic               term_valid;
  logic               term_odd;
  logic               term_clear;
  logic               term_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term <= '0;
      term_valid <= 1'b0;
      term_odd <= 1'b0;
      term_clear <= 1'b0;
      term_done <= 1'b0;
    end else begin
      if (!product_enable) begin
        term <= '0;
      end else if (product_odd) begin
        term <= {product1[19], product1} - {product2[19], product2};
      end else begin
        term <= {product1[19], product1} + {product2[19], product2};
      end
      term_valid <= product_valid;
      term_odd <= product_odd;
      term_clear <= product_clear;
      term_done <= product_done;
    end
  end

  // accumulate over fingers and antennas
  logic                 sum_i_clk;
  logic                 sum_q_clk;
  logic signed [ZW-1:0] sum_i;
  logic signed [ZW-1:0] sum_q;
  logic                 sum_done;

  clock_gate u_sum_i_gate (
    .clk       (clk),
    .enable    (term_valid && !term_odd),
    .scan_en   (scan_en),
    .gated_clk (sum_i_clk)
  );

  clock_gate u_sum_q_gate (
    .clk       (clk),
    .enable    (term_valid && term_odd),
    .scan_en   (scan_en),
    .gated_clk (sum_q_clk)
  );

  always_ff @(posedge sum_i_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
    end else begin
      sum_i <= (term_clear ? '0 : sum_i) + {{(ZW-21){term[20]}}, term};
    end
  end

  always_ff @(posedge sum_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q <= '0;
    end else begin
      sum_q <= (term_clear ? '0 : sum_q) + {{(ZW-21){term[20]}}, term};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_done <= 1'b0;
    end else begin
      sum_done <= term_valid && term_done;
    end
  end

  // decode the shift ahead of time, since it is fixed for the pass
  logic [ZW:0] half_step;
  logic        shift_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_step <= '0;
      shift_zero <= 1'b0;
    end else begin
      half_step <= (comb_shift == 5'd0) ? '0 : (ZW+1)'(1) << (comb_shift - 5'd1);
      // a shift of 24 or more gives 0 for every sum, so the rounding add stays 25 bits wide
      shift_zero <= (comb_shift >= 5'(ZW));
    end
  end

  // round I, then Q, through one adder
  logic                 round_clk;
  logic                 round_q;
  logic                 round_valid;
  logic signed [ZW:0]   rounded;

  clock_gate u_round_gate (
    .clk       (clk),
    .enable    (sum_done || round_q),
    .scan_en   (scan_en),
    .gated_clk (round_clk)
  );

  always_ff @(posedge round_clk or negedge rst_n) begin
    if (!rst_n) begin
      rounded <= '0;
    end else if (round_q) begin
      rounded <= {sum_q[ZW-1], sum_q} + half_step;
    end else begin
      rounded <= {sum_i[ZW-1], sum_i} + half_step;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_q <= 1'b0;
      round_valid <= 1'b0;
    end else begin
      round_q <= sum_done;
      round_valid <= round_q;
    end
  end

  // shift and saturate to 8 bits
  logic [7:0] chip_byte;

  always_comb begin
    logic signed [ZW:0] shifted;
    shifted = rounded >>> comb_shift;
    if (shift_zero) begin
      chip_byte = 8'd0;
    end else if (shifted > 127) begin
      chip_byte = 8'h7F;
    end else if (shifted < -128) begin
      chip_byte = 8'h80;
    end else begin
      chip_byte = shifted[7:0];
    end
  end

  logic        byte_clk;
  logic [7:0]  byte_i;
  logic [15:0] chip_out;
  logic [1:0]  lane;

  clock_gate u_byte_gate (
    .clk       (clk),
    .enable    (round_q),
    .scan_en   (scan_en),
    .gated_clk (byte_clk)
  );

  always_ff @(posedge byte_clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_i <= '0;
    end else begin
      byte_i <= chip_byte;
    end
  end

  assign chip_out = {chip_byte, byte_i};
  assign lane = chip_index[1:0];

  // pack four chips a word, lane j in bits 16j and up
  logic [47:0] lanes;

  for (genvar j = 0; j < 3; j++) begin : g_lane
    logic        lane_clk;
    logic [15:0] lane_q;

    clock_gate u_lane_gate (
      .clk       (clk),
      .enable    (round_valid && (lane == 2'(j))),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_q <= '0;
      end else begin
        lane_q <= chip_out;
      end
    end

    assign lanes[16*j +: 16] = lane_q;
  end

  logic word_clk;

  clock_gate u_word_gate (
    .clk       (clk),
    .enable    (round_valid && (lane == 2'd3)),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_data <= '0;
      word_addr <= '0;
    end else begin
      word_data <= {chip_out, lanes};
      word_addr <= chip_index[10:2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      slot_begin <= 1'b0;
    end else begin
      word_valid <= round_valid && (lane == 2'd3);
      slot_begin <= round_valid && (chip_index == 11'd0);
    end
  end

endmodule
