// Elastic FIFO to the decoder

module elastic_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wr_valid,
  input  logic [31:0] wr_data,
  input  logic        wr_last,
  output logic [10:0] free,
  output logic [10:0] level,
  output logic        dec_valid,
  output logic        dec_last,
  output logic [31:0] dec_data,
  input  logic        dec_ready
);

  localparam logic [10:0] DEPTH = 11'd1024;

  // Reads run ahead of the decoder by the three pipeline stages and the output register, plus one so that a
  // word can leave every cycle. Whatever is in flight when dec_ready falls lands in the queue.
  localparam logic [2:0] AHEAD        = 3'd5;
  localparam int         QUEUE_WORDS  = 4;
  localparam int         LAST_ENTRIES = 16;

  // Write side
  logic [10:0] stored_ptr;
  logic [9:0]  incoming_ptr;
  logic        hold_valid;
  logic [31:0] hold_data;
  logic        hold_clk;
  logic        incoming_go;
  logic        incoming_hold;

  // Read side
  logic [10:0] read_ptr;
  logic        read_go;
  logic        read_last;
  logic [2:0]  ahead;
  logic [2:0]  pipe_valid;
  logic [2:0]  pipe_odd;
  logic [2:0]  pipe_last;
  logic [31:0] capture_even;
  logic [31:0] capture_odd;

  // SRAM ports
  logic [1:0]  bank_read;
  logic [1:0]  bank_hold;
  logic [1:0]  bank_incoming;
  logic        even_enable;
  logic        even_write;
  logic [8:0]  even_addr;
  logic [31:0] even_wdata;
  logic [31:0] even_rdata;
  logic        odd_enable;
  logic        odd_write;
  logic [8:0]  odd_addr;
  logic [31:0] odd_wdata;
  logic [31:0] odd_rdata;

  // Output queue
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic [32:0] queue_word;
  logic [32:0] queue_words [QUEUE_WORDS];
  logic [32:0] arrival;
  logic        out_open;
  logic        deliver;
  logic        take_queue;
  logic        take_arrival;
  logic        push;

  // Status word positions
  logic [3:0]  last_head;
  logic [3:0]  last_tail;
  logic [4:0]  last_count;
  logic [4:0]  last_count_next;
  logic [9:0]  last_position;
  logic [9:0]  last_positions [LAST_ENTRIES];
  logic        last_push;
  logic        last_pop;
  logic [10:0] space;
  logic [10:0] space_next;

  // Issue a read while stored words wait and the read-ahead has room
  assign read_go   = read_ptr != stored_ptr && ahead < AHEAD;
  assign read_last = last_count != 5'd0 && last_position == read_ptr[9:0];

  // Write the held word first, and hold the new word if the read takes its SRAM. The held word never meets the
  // read, because reads alternate between the SRAMs and the one that stopped it has moved on.
  assign incoming_ptr  = stored_ptr[9:0] + {9'd0, hold_valid};
  assign incoming_go   = wr_valid && !(read_go && read_ptr[0] == incoming_ptr[0]);
  assign incoming_hold = wr_valid && !incoming_go;

  for (genvar b = 0; b < 2; b++) begin : gen_bank
    assign bank_read[b]     = read_go && read_ptr[0] == 1'(b);
    assign bank_hold[b]     = hold_valid && stored_ptr[0] == 1'(b);
    assign bank_incoming[b] = incoming_go && incoming_ptr[0] == 1'(b);
  end

  // Register the SRAM ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_enable <= 1'b0;
      even_write  <= 1'b0;
      odd_enable  <= 1'b0;
      odd_write   <= 1'b0;
    end else begin
      even_enable <= bank_read[0] || bank_hold[0] || bank_incoming[0];
      even_write  <= !bank_read[0];
      odd_enable  <= bank_read[1] || bank_hold[1] || bank_incoming[1];
      odd_write   <= !bank_read[1];
    end
  end

  always_ff @(posedge clk) begin
    if (bank_read[0]) begin
      even_addr <= read_ptr[9:1];
    end else if (bank_hold[0]) begin
      even_addr <= stored_ptr[9:1];
    end else begin
      even_addr <= incoming_ptr[9:1];
    end
    if (bank_read[1]) begin
      odd_addr <= read_ptr[9:1];
    end else if (bank_hold[1]) begin
      odd_addr <= stored_ptr[9:1];
    end else begin
      odd_addr <= incoming_ptr[9:1];
    end
    even_wdata <= bank_hold[0] ? hold_data : wr_data;
    odd_wdata  <= bank_hold[1] ? hold_data : wr_data;
  end

  sram_512x32 u_ram_even (
    .clk    (clk),
    .enable (even_enable),
    .write  (even_write),
    .addr   (even_addr),
    .wdata  (even_wdata),
    .rdata  (even_rdata)
  );

  sram_512x32 u_ram_odd (
    .clk    (clk),
    .enable (odd_enable),
    .write  (odd_write),
    .addr   (odd_addr),
    .wdata  (odd_wdata),
    .rdata  (odd_rdata)
  );

  // Capture the SRAM outputs with no logic in front, since they settle late in the cycle
  always_ff @(posedge clk) begin
    capture_even <= even_rdata;
    capture_odd  <= odd_rdata;
  end

  // Hold a write that lost its SRAM to the read
  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (incoming_hold),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= wr_data;
  end

  // Advance the pointers and the read pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_ptr <= '0;
      hold_valid <= 1'b0;
      read_ptr   <= '0;
      ahead      <= '0;
      pipe_valid <= '0;
      pipe_odd   <= '0;
      pipe_last  <= '0;
    end else begin
      stored_ptr <= stored_ptr + {10'd0, hold_valid} + {10'd0, incoming_go};
      hold_valid <= incoming_hold;
      read_ptr   <= read_ptr + {10'd0, read_go};
      ahead      <= ahead + {2'd0, read_go} - {2'd0, deliver};
      pipe_valid <= {pipe_valid[1:0], read_go};
      pipe_odd   <= {pipe_odd[1:0], read_ptr[0]};
      pipe_last  <= {pipe_last[1:0], read_go && read_last};
    end
  end

  // Keep the positions of status words for dec_last
  assign last_push       = wr_valid && wr_last;
  assign last_pop        = read_go && read_last;
  assign last_count_next = last_count + {4'd0, last_push} - {4'd0, last_pop};

  for (genvar i = 0; i < LAST_ENTRIES; i++) begin : gen_last
    logic [9:0] position;
    logic       position_clk;

    clock_gate u_last_gate (
      .clk       (clk),
      .enable    (last_push && last_tail == 4'(i)),
      .scan_en   (scan_en),
      .gated_clk (position_clk)
    );

    always_ff @(posedge position_clk) begin
      position <= incoming_ptr[9:0];
    end

    assign last_positions[i] = position;
  end

  always_comb begin
    last_position = '0;
    for (int i = 0; i < LAST_ENTRIES; i++) begin
      if (last_head == 4'(i)) begin
        last_position = last_positions[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_head  <= '0;
      last_tail  <= '0;
      last_count <= '0;
    end else begin
      last_head  <= last_head + {3'd0, last_pop};
      last_tail  <= last_tail + {3'd0, last_push};
      last_count <= last_count_next;
    end
  end

  // Queue arrivals that the output register cannot take
  assign arrival      = {pipe_last[2], pipe_odd[2] ? capture_odd : capture_even};
  assign deliver      = dec_valid && dec_ready;
  assign out_open     = !dec_valid || dec_ready;
  assign take_queue   = out_open && queue_count != 3'd0;
  assign take_arrival = out_open && queue_count == 3'd0 && pipe_valid[2];
  assign push         = pipe_valid[2] && !take_arrival;

  for (genvar q = 0; q < QUEUE_WORDS; q++) begin : gen_queue
    logic [32:0] word;
    logic        word_clk;

    clock_gate u_queue_gate (
      .clk       (clk),
      .enable    (push && queue_tail == 2'(q)),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= arrival;
    end

    assign queue_words[q] = word;
  end

  always_comb begin
    queue_word = '0;
    for (int q = 0; q < QUEUE_WORDS; q++) begin
      if (queue_head == 2'(q)) begin
        queue_word = queue_words[q];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      queue_head  <= queue_head + {1'b0, take_queue};
      queue_tail  <= queue_tail + {1'b0, push};
      queue_count <= queue_count + {2'd0, push} - {2'd0, take_queue};
    end
  end

  // Drive the decoder stream from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_last  <= 1'b0;
      dec_data  <= '0;
    end else if (out_open) begin
      dec_valid <= take_queue || take_arrival;
      if (take_queue) begin
        {dec_last, dec_data} <= queue_word;
      end else if (take_arrival) begin
        {dec_last, dec_data} <= arrival;
      end
    end
  end

  // Report the fill; free reads 0 while every status position is taken
  assign space_next = space - {10'd0, wr_valid} + {10'd0, deliver};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
      space <= DEPTH;
      free  <= DEPTH;
    end else begin
      level <= level + {10'd0, wr_valid} - {10'd0, deliver};
      space <= space_next;
      free  <= last_count_next == 5'(LAST_ENTRIES) ? 11'd0 : space_next;
    end
  end

endmodule
