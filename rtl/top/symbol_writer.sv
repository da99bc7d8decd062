// Decover symbol writer

module symbol_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pkt_open,
  input  logic [31:0]  pkt_header,
  input  logic         vec_valid,
  input  logic [255:0] vec_symbols,
  input  logic         vec_last,
  input  logic         pkt_abort,
  output logic         credit,
  output logic         pkt_idle,
  output logic         fifo_wr,
  output logic [31:0]  fifo_wdata,
  output logic         fifo_wlast,
  input  logic [10:0]  fifo_free
);

  // Two staged vectors let one drain while the next is delivered
  localparam int ENTRIES = 2;

  logic [31:0]  header;
  logic         header_due;
  logic         last_seen;
  logic         aborted;
  logic [15:0]  data_words;
  logic [1:0]   tokens;
  logic [1:0]   staged;
  logic         head;
  logic         tail;
  logic [2:0]   word_index;
  logic [255:0] head_vector;
  logic [255:0] vectors [ENTRIES];
  logic         header_clk;
  logic         open;
  logic         accept;
  logic         pop;
  logic         grant;
  logic         data_room;
  logic         status_room;
  logic         credit_room;
  logic         status_due;
  logic         write_header;
  logic         write_data;
  logic         write_status;
  logic [11:0]  committed;
  logic [31:0]  data_word;
  logic [31:0]  status_word;

  assign open = !pkt_idle;

  // Count places against the write now on the FIFO port, which fifo_free does not show yet
  assign committed   = {11'd0, header_due} + {7'd0, tokens, 3'd0} + {7'd0, staged, 3'd0} - {9'd0, word_index};
  assign data_room   = fifo_free > {10'd0, fifo_wr} + 11'd1;
  assign status_room = fifo_free > {10'd0, fifo_wr};

  // Grant a vector only if it, the words already promised and the status word all fit
  assign credit_room = {1'b0, fifo_free} >= committed + {11'd0, fifo_wr} + 12'd9;
  assign grant       = open && !aborted && !pkt_abort && !last_seen && !(accept && vec_last)
                       && {1'b0, tokens} + {1'b0, staged} < 3'(ENTRIES) && credit_room;

  // Choose this cycle's FIFO write
  assign status_due   = aborted || (last_seen && staged == 2'd0 && !header_due);
  assign write_header = open && !pkt_abort && header_due && data_room;
  assign write_data   = open && !pkt_abort && !aborted && !header_due && staged != 2'd0 && data_room;
  assign write_status = open && !pkt_abort && status_due && status_room;
  assign accept       = open && !pkt_abort && !aborted && vec_valid;
  assign pop          = write_data && word_index == 3'd7;
  assign head_vector  = vectors[head];
  assign data_word    = head_vector[32*word_index+:32];
  assign status_word  = {aborted, 13'd0, header[1:0], data_words};

  // Stage delivered vectors
  for (genvar e = 0; e < ENTRIES; e++) begin : gen_stage
    logic [255:0] vector;
    logic         vector_clk;

    clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (accept && tail == 1'(e)),
      .scan_en   (scan_en),
      .gated_clk (vector_clk)
    );

    always_ff @(posedge vector_clk) begin
      vector <= vec_symbols;
    end

    assign vectors[e] = vector;
  end

  clock_gate u_header_gate (
    .clk       (clk),
    .enable    (pkt_open && pkt_idle),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header <= pkt_header;
  end

  // Track the packet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_idle   <= 1'b1;
      header_due <= 1'b0;
      last_seen  <= 1'b0;
      aborted    <= 1'b0;
      data_words <= '0;
      tokens     <= '0;
      staged     <= '0;
      head       <= 1'b0;
      tail       <= 1'b0;
      word_index <= '0;
      credit     <= 1'b0;
    end else begin
      credit <= grant;
      if (pkt_open && pkt_idle) begin
        pkt_idle   <= 1'b0;
        header_due <= 1'b1;
        last_seen  <= 1'b0;
        aborted    <= 1'b0;
        data_words <= '0;
        tokens     <= '0;
      end else if (open && pkt_abort) begin
        pkt_idle   <= header_due;
        header_due <= 1'b0;
        aborted    <= !header_due;
        staged     <= '0;
        head       <= tail;
        word_index <= '0;
      end else begin
        if (write_status) begin
          pkt_idle <= 1'b1;
        end
        if (write_header) begin
          header_due <= 1'b0;
        end
        if (accept && vec_last) begin
          last_seen <= 1'b1;
        end
        if (write_data) begin
          data_words <= data_words + 16'd1;
          word_index <= word_index + 3'd1;
        end
        tokens <= tokens + 2'(grant) - 2'(accept);
        staged <= staged + 2'(accept) - 2'(pop);
        head   <= head ^ pop;
        tail   <= tail ^ accept;
      end
    end
  end

  // Register the FIFO write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_wr    <= 1'b0;
      fifo_wlast <= 1'b0;
      fifo_wdata <= '0;
    end else begin
      fifo_wr    <= write_header || write_data || write_status;
      fifo_wlast <= write_status;
      if (write_header) begin
        fifo_wdata <= header;
      end else if (write_data) begin
        fifo_wdata <= data_word;
      end else if (write_status) begin
        fifo_wdata <= status_word;
      end
    end
  end

endmodule
