// Demod register bus

module config_bus (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         bus_req,
  input  logic         bus_we,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  bus_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  bus_wdata,
  output logic         bus_ack,
  output logic [31:0]  bus_rdata,
  output logic [3:0]   cfg_req,
  output logic         cfg_we,
  output logic [7:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_ack,
  input  logic [127:0] cfg_rdata,
  output logic         ctrl_run,
  output logic [63:0]  hyp_enable,
  output logic [383:0] hyp_mac,
  output logic [191:0] hyp_len,
  output logic [139:0] thresh,
  input  logic [63:0]  det_count,
  input  logic [63:0]  drop_count,
  input  logic [111:0] energy,
  input  logic [63:0]  hyp_count,
  input  logic [10:0]  fifo_level,
  input  logic [1:0]   bank_fire
);

  import demod_pkg::*;

  // Word indices below 0x080
  localparam logic [4:0] WORD_ID          = 5'd0;
  localparam logic [4:0] WORD_CTRL        = 5'd1;
  localparam logic [4:0] WORD_FIFO_LEVEL  = 5'd4;
  localparam logic [4:0] WORD_PERF_CYCLES = 5'd5;
  localparam logic [4:0] WORD_PERF_COUNT  = 5'd6;
  localparam logic [2:0] GROUP_DET        = 3'd2;
  localparam logic [2:0] GROUP_DROP       = 3'd3;
  localparam logic [2:0] GROUP_ENERGY     = 3'd6;
  localparam logic [2:0] GROUP_HYP_COUNT  = 3'd7;
  localparam logic [4:0] WORD_THRESH      = 5'd16;

  logic         low_hit;
  logic         hyp_hit;
  logic         car_hit;
  logic [4:0]   low_index;
  logic [5:0]   hyp_index;
  logic [1:0]   car_index;
  logic [1:0]   carrier;
  logic         low_write;
  logic         hyp_write;
  logic [31:0]  perf_cycles;
  logic [31:0]  perf_count;
  logic [1:0]   fires;
  logic [27:0]  thresh_level [LEN_CODES];
  logic [31:0]  low_word;
  logic [31:0]  hyp_word;
  logic [9:0]   hyp_entry [HYP_ENTRIES];
  logic [9:0]   hyp_selected;
  logic [31:0]  local_word;
  logic [3:0]   cfg_pending;
  logic [31:0]  cfg_word;
  logic         cfg_done;

  // Decode the held address
  assign low_hit   = bus_addr[11:7] == 5'd0;
  assign hyp_hit   = bus_addr[11:8] == 4'h2;
  assign car_hit   = bus_addr[11:10] == 2'b10;
  assign low_index = bus_addr[6:2];
  assign hyp_index = bus_addr[7:2];
  assign car_index = bus_addr[9:8];
  assign carrier   = low_index[1:0];
  assign low_write = bus_req && bus_we && low_hit;
  assign hyp_write = bus_req && bus_we && hyp_hit;

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_run <= 1'b0;
    end else if (low_write && low_index == WORD_CTRL) begin
      ctrl_run <= bus_wdata[0];
    end
  end

  // Thresholds
  for (genvar n = 0; n < LEN_CODES; n++) begin : gen_thresh
    logic        thresh_clk;
    logic [27:0] level;

    clock_gate u_thresh_gate (
      .clk       (clk),
      .enable    (low_write && low_index == WORD_THRESH + 5'(n)),
      .scan_en   (scan_en),
      .gated_clk (thresh_clk)
    );

    always_ff @(posedge thresh_clk or negedge rst_n) begin
      if (!rst_n) begin
        level <= '0;
      end else begin
        level <= bus_wdata[27:0];
      end
    end

    assign thresh_level[n] = level;
    assign thresh[28*n+:28] = level;
  end

  // Hypothesis table
  for (genvar i = 0; i < HYP_ENTRIES; i++) begin : gen_hyp
    logic       entry_clk;
    logic [9:0] entry;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (hyp_write && hyp_index == 6'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= {bus_wdata[31], bus_wdata[10:8], bus_wdata[5:0]};
      end
    end

    assign hyp_entry[i]     = entry;
    assign hyp_enable[i]    = entry[9];
    assign hyp_len[3*i+:3]  = entry[8:6];
    assign hyp_mac[6*i+:6]  = entry[5:0];
  end

  // Count transforms over the window
  assign fires = {1'b0, bank_fire[0]} + {1'b0, bank_fire[1]};

  logic perf_load;
  logic perf_clk;

  assign perf_load = low_write && low_index == WORD_PERF_CYCLES;

  clock_gate u_perf_gate (
    .clk       (clk),
    .enable    (perf_load || perf_cycles != 32'd0),
    .scan_en   (scan_en),
    .gated_clk (perf_clk)
  );

  always_ff @(posedge perf_clk or negedge rst_n) begin
    if (!rst_n) begin
      perf_cycles <= '0;
      perf_count  <= '0;
    end else if (perf_load) begin
      perf_cycles <= bus_wdata;
      perf_count  <= '0;
    end else begin
      perf_cycles <= perf_cycles - 32'd1;
      perf_count  <= perf_count + 32'(fires);
    end
  end

  // Select the read word
  always_comb begin
    low_word = '0;
    case (low_index[4:2])
      GROUP_DET: begin
        low_word[15:0] = det_count[16*carrier+:16];
      end
      GROUP_DROP: begin
        low_word[15:0] = drop_count[16*carrier+:16];
      end
      GROUP_ENERGY: begin
        low_word[27:0] = energy[28*carrier+:28];
      end
      GROUP_HYP_COUNT: begin
        low_word[15:0] = hyp_count[16*carrier+:16];
      end
      default: begin
        for (int n = 0; n < LEN_CODES; n++) begin
          if (low_index == WORD_THRESH + 5'(n)) begin
            low_word[27:0] = thresh_level[n];
          end
        end
        case (low_index)
          WORD_ID:          low_word = DEMOD_ID;
          WORD_CTRL:        low_word[0] = ctrl_run;
          WORD_FIFO_LEVEL:  low_word[10:0] = fifo_level;
          WORD_PERF_CYCLES: low_word = perf_cycles;
          WORD_PERF_COUNT:  low_word = perf_count;
          default:          ;
        endcase
      end
    endcase
  end

  assign hyp_selected = hyp_entry[hyp_index];
  assign hyp_word     = {hyp_selected[9], 20'd0, hyp_selected[8:6], 2'd0, hyp_selected[5:0]};

  assign local_word = low_hit ? low_word : hyp_hit ? hyp_word : 32'd0;

  // Forward partition accesses
  logic car_request;
  logic request_clk;

  assign car_request = bus_req && car_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_req     <= '0;
      cfg_pending <= '0;
    end else begin
      cfg_req <= '0;
      if (car_request) begin
        cfg_req[car_index]     <= 1'b1;
        cfg_pending[car_index] <= 1'b1;
      end else if (cfg_done) begin
        cfg_pending <= '0;
      end
    end
  end

  clock_gate u_request_gate (
    .clk       (clk),
    .enable    (car_request),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_we    <= 1'b0;
      cfg_addr  <= '0;
      cfg_wdata <= '0;
    end else begin
      cfg_we    <= bus_we;
      cfg_addr  <= {2'b00, bus_addr[7:2]};
      cfg_wdata <= bus_wdata;
    end
  end

  assign cfg_done = |(cfg_ack & cfg_pending);

  always_comb begin
    cfg_word = '0;
    for (int c = 0; c < 4; c++) begin
      cfg_word = cfg_word | (cfg_rdata[32*c+:32] & {32{cfg_pending[c]}});
    end
  end

  // Acknowledge local accesses after one cycle and partition accesses with their cfg_ack
  logic local_request;
  logic answer_clk;

  assign local_request = bus_req && !car_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_ack <= 1'b0;
    end else begin
      bus_ack <= local_request || cfg_done;
    end
  end

  clock_gate u_answer_gate (
    .clk       (clk),
    .enable    (local_request || cfg_done),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_rdata <= '0;
    end else begin
      bus_rdata <= local_request ? local_word : cfg_word;
    end
  end

endmodule
