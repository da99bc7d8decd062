// 16-point complex Walsh-Hadamard bank

module wht_bank
  import vector_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // two carriers on alternate phases
  input  logic         take_a,
  input  vector_tag_t  tag_a,
  input  logic [255:0] vector_a,
  input  logic         take_b,
  input  vector_tag_t  tag_b,
  input  logic [255:0] vector_b,

  // X[b] at [24b+23:24b] as {Q, I}, 12 bits each
  output logic         out_valid,
  output vector_tag_t  out_tag,
  output logic [383:0] out_data
);

  // select the carrier whose vector is complete
  logic         take;
  vector_tag_t  in_tag;
  logic [255:0] in_vector;

  assign take = take_a || take_b;
  assign in_tag = take_b ? tag_b : tag_a;
  assign in_vector = take_b ? vector_b : vector_a;

  // split chips into I and Q
  logic signed [7:0] chip_i [16];
  logic signed [7:0] chip_q [16];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      chip_i[j] = in_vector[16*j +: 8];
      chip_q[j] = in_vector[16*j+8 +: 8];
    end
  end

  // butterflies on index bit 0
  logic signed [8:0] level1_i [16];
  logic signed [8:0] level1_q [16];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      if ((j & 1) == 0) begin
        level1_i[j] = 9'(chip_i[j]) + 9'(chip_i[j+1]);
        level1_q[j] = 9'(chip_q[j]) + 9'(chip_q[j+1]);
      end else begin
        level1_i[j] = 9'(chip_i[j-1]) - 9'(chip_i[j]);
        level1_q[j] = 9'(chip_q[j-1]) - 9'(chip_q[j]);
      end
    end
  end

  // butterflies on index bit 1
  logic signed [9:0] level2_i [16];
  logic signed [9:0] level2_q [16];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      if ((j & 2) == 0) begin
        level2_i[j] = 10'(level1_i[j]) + 10'(level1_i[j+2]);
        level2_q[j] = 10'(level1_q[j]) + 10'(level1_q[j+2]);
      end else begin
        level2_i[j] = 10'(level1_i[j-2]) - 10'(level1_i[j]);
        level2_q[j] = 10'(level1_q[j-2]) - 10'(level1_q[j]);
      end
    end
  end

  // register the first two levels
  logic              stage1_clk;
  logic              stage1_valid;
  vector_tag_t       stage1_tag;
  logic signed [9:0] stage1_i [16];
  logic signed [9:0] stage1_q [16];

  clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= take;
    end
  end

  always_ff @(posedge stage1_clk) begin
    stage1_tag <= in_tag;
    for (int j = 0; j < 16; j++) begin
      stage1_i[j] <= level2_i[j];
      stage1_q[j] <= level2_q[j];
    end
  end

  // butterflies on index bit 2
  logic signed [10:0] level3_i [16];
  logic signed [10:0] level3_q [16];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      if ((j & 4) == 0) begin
        level3_i[j] = 11'(stage1_i[j]) + 11'(stage1_i[j+4]);
        level3_q[j] = 11'(stage1_q[j]) + 11'(stage1_q[j+4]);
      end else begin
        level3_i[j] = 11'(stage1_i[j-4]) - 11'(stage1_i[j]);
        level3_q[j] = 11'(stage1_q[j-4]) - 11'(stage1_q[j]);
      end
    end
  end

  // butterflies on index bit 3
  logic signed [11:0] level4_i [16];
  logic signed [11:0] level4_q [16];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      if ((j & 8) == 0) begin
        level4_i[j] = 12'(level3_i[j]) + 12'(level3_i[j+8]);
        level4_q[j] = 12'(level3_q[j]) + 12'(level3_q[j+8]);
      end else begin
        level4_i[j] = 12'(level3_i[j-8]) - 12'(level3_i[j]);
        level4_q[j] = 12'(level3_q[j-8]) - 12'(level3_q[j]);
      end
    end
  end

  // register the last two levels
  logic stage2_clk;

  clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (stage1_valid),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage1_valid;
    end
  end

  always_ff @(posedge stage2_clk) begin
    out_tag <= stage1_tag;
    for (int b = 0; b < 16; b++) begin
      out_data[24*b +: 12] <= level4_i[b];
      out_data[24*b+12 +: 12] <= level4_q[b];
    end
  end

endmodule
