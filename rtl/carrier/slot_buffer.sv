// Ping-pong slot buffer

module slot_buffer
  import demod_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // combined words
  input  logic        slot_begin,
  input  logic        slot_enable,
  input  logic        word_valid,
  input  logic [8:0]  word_addr,
  input  logic [63:0] word_data,

  // top read side
  input  logic        sb_rd_en,
  input  logic [9:0]  sb_rd_addr,
  output logic [63:0] sb_rd_data,
  output logic        sb_slot_ready,
  input  logic        sb_release,

  // status and events
  output logic        write_next,
  output logic        owned0,
  output logic        owned1,
  output logic        late_release,
  output logic        slot_done
);

  localparam logic [8:0] LAST_WORD = 9'(SLOT_WORDS - 1);
  localparam logic [3:0] MAX_OWNED = 4'd15;

  // release input register
  logic release_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_q <= 1'b0;
    end else begin
      release_q <= sb_release;
    end
  end

  // announced SRAMs alternate, so a count and the earliest one describe the queue
  logic [3:0] owned_count;
  logic       earliest;
  logic       target;
  logic       owned_target;

  assign owned0 = (owned_count >= 4'd2) || ((owned_count == 4'd1) && !earliest);
  assign owned1 = (owned_count >= 4'd2) || ((owned_count == 4'd1) && earliest);
  assign owned_target = target ? owned1 : owned0;
  assign write_next = target;

  // write side state
  logic        slot_active;
  logic        forced;
  logic        word_pending;
  logic        held0;
  logic        held1;
  logic [63:0] hold0;
  logic [63:0] hold1;
  logic        free;
  logic        hold_now;
  logic        late_now;
  logic        write_held0;
  logic        write_held1;
  logic        write_word;
  logic        write_any;
  logic        announce;

  assign free = !owned_target || forced;
  assign hold_now = word_pending && !free && (word_addr < 9'd2);
  assign late_now = word_pending && !free && (word_addr >= 9'd2);
  assign write_held0 = held0 && free;
  assign write_held1 = held1 && free && !held0;
  assign write_word = word_pending && free && !held0 && !held1;
  assign write_any = write_held0 || write_held1 || write_word;
  assign announce = write_word && (word_addr == LAST_WORD);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_active <= 1'b0;
      forced <= 1'b0;
      word_pending <= 1'b0;
      held0 <= 1'b0;
      held1 <= 1'b0;
      late_release <= 1'b0;
    end else begin
      late_release <= late_now;
      if (slot_begin) begin
        slot_active <= slot_enable;
        forced <= 1'b0;
        word_pending <= 1'b0;
        held0 <= 1'b0;
        held1 <= 1'b0;
      end else begin
        if (late_now) begin
          forced <= 1'b1;
        end
        if (word_valid && slot_active) begin
          word_pending <= 1'b1;
        end else if (write_word || hold_now) begin
          word_pending <= 1'b0;
        end
        if (hold_now && !word_addr[0]) begin
          held0 <= 1'b1;
        end else if (write_held0) begin
          held0 <= 1'b0;
        end
        if (hold_now && word_addr[0]) begin
          held1 <= 1'b1;
        end else if (write_held1) begin
          held1 <= 1'b0;
        end
        if (announce) begin
          slot_active <= 1'b0;
        end
      end
    end
  end

  // the first two words of a slot wait while the top still owns the SRAM
  logic hold0_clk;
  logic hold1_clk;

  clock_gate u_hold0_gate (
    .clk       (clk),
    .enable    (hold_now && !word_addr[0]),
    .scan_en   (scan_en),
    .gated_clk (hold0_clk)
  );

  clock_gate u_hold1_gate (
    .clk       (clk),
    .enable    (hold_now && word_addr[0]),
    .scan_en   (scan_en),
    .gated_clk (hold1_clk)
  );

  always_ff @(posedge hold0_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold0 <= '0;
    end else begin
      hold0 <= word_data;
    end
  end

  always_ff @(posedge hold1_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold1 <= '0;
    end else begin
      hold1 <= word_data;
    end
  end

  // announce a slot once word 511 is written, and take back released SRAMs
  logic [3:0] count_released;
  logic       earliest_released;
  logic       release_taken;

  assign release_taken = release_q && (owned_count != 4'd0);
  assign count_released = owned_count - {3'd0, release_taken};
  assign earliest_released = release_taken ? !earliest : earliest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owned_count <= '0;
      earliest <= 1'b0;
      target <= 1'b0;
      sb_slot_ready <= 1'b0;
      slot_done <= 1'b0;
    end else begin
      sb_slot_ready <= announce;
      slot_done <= announce;
      if (announce) begin
        target <= !target;
        earliest <= (count_released == 4'd0) ? target : earliest_released;
        owned_count <= (count_released == MAX_OWNED) ? MAX_OWNED : count_released + 4'd1;
      end else begin
        earliest <= earliest_released;
        owned_count <= count_released;
      end
    end
  end

  // the write side takes a macro only in a cycle in which it writes
  logic [8:0]  write_addr;
  logic [63:0] write_data;
  logic        write0;
  logic        write1;
  logic        read0;
  logic        read1;
  logic [63:0] ram0_rdata;
  logic [63:0] ram1_rdata;

  assign write_addr = write_held0 ? 9'd0 : (write_held1 ? 9'd1 : word_addr);
  assign write_data = write_held0 ? hold0 : (write_held1 ? hold1 : word_data);
  assign write0 = write_any && !target;
  assign write1 = write_any && target;
  assign read0 = sb_rd_en && !sb_rd_addr[9];
  assign read1 = sb_rd_en && sb_rd_addr[9];

  sram_512x64 u_ram0 (
    .clk    (clk),
    .enable (write0 || read0),
    .write  (write0),
    .addr   (write0 ? write_addr : sb_rd_addr[8:0]),
    .wdata  (write_data),
    .rdata  (ram0_rdata)
  );

  sram_512x64 u_ram1 (
    .clk    (clk),
    .enable (write1 || read1),
    .write  (write1),
    .addr   (write1 ? write_addr : sb_rd_addr[8:0]),
    .wdata  (write_data),
    .rdata  (ram1_rdata)
  );

  // capture each macro's output beside it, then select
  logic        read0_q;
  logic        read1_q;
  logic        select_q;
  logic        select_out;
  logic        capture0_clk;
  logic        capture1_clk;
  logic [63:0] capture0;
  logic [63:0] capture1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read0_q <= 1'b0;
      read1_q <= 1'b0;
      select_q <= 1'b0;
      select_out <= 1'b0;
    end else begin
      read0_q <= read0;
      read1_q <= read1;
      select_q <= sb_rd_addr[9];
      if (read0_q || read1_q) begin
        select_out <= select_q;
      end
    end
  end

  clock_gate u_capture0_gate (
    .clk       (clk),
    .enable    (read0_q),
    .scan_en   (scan_en),
    .gated_clk (capture0_clk)
  );

  clock_gate u_capture1_gate (
    .clk       (clk),
    .enable    (read1_q),
    .scan_en   (scan_en),
    .gated_clk (capture1_clk)
  );

  always_ff @(posedge capture0_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture0 <= '0;
    end else begin
      capture0 <= ram0_rdata;
    end
  end

  always_ff @(posedge capture1_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture1 <= '0;
    end else begin
      capture1 <= ram1_rdata;
    end
  end

  assign sb_rd_data = select_out ? capture1 : capture0;

endmodule
