// Sample input and slot boundaries

module sample_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // ports
  input  logic        smp_valid,
  input  logic [31:0] smp_data,
  input  logic        slot_start,

  // ring state for the finger engine
  output logic [11:0] sample_count,
  output logic        ring_full,
  output logic        boundary_valid,
  output logic [11:0] boundary_sample,
  output logic        boundary_pn,
  input  logic        boundary_take,
  output logic        overrun,

  // sample buffer, shared with the engine's reads
  input  logic        read_enable,
  input  logic [8:0]  read_addr,
  output logic        ram_enable,
  output logic        ram_write,
  output logic [8:0]  ram_addr,
  output logic [31:0] ram_wdata
);

  // input registers
  logic        valid_q;
  logic [31:0] data_q;
  logic        start_q;
  logic        start_prev;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      data_q <= '0;
      start_q <= 1'b0;
      start_prev <= 1'b0;
    end else begin
      valid_q <= smp_valid;
      data_q <= smp_data;
      start_q <= slot_start;
      start_prev <= start_q;
    end
  end

  // number the accepted samples
  logic count_clk;

  clock_gate u_count_gate (
    .clk       (clk),
    .enable    (valid_q),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
      ring_full <= 1'b0;
    end else begin
      sample_count <= sample_count + 12'd1;
      ring_full <= ring_full || (sample_count[8:0] == 9'd511);
    end
  end

  // hold the sample until the engine leaves the port free
  logic        hold_clk;
  logic        hold_valid;
  logic [8:0]  hold_addr;
  logic [31:0] hold_data;
  logic        hold_write;

  assign hold_write = hold_valid && !read_enable;

  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (valid_q),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_addr <= '0;
      hold_data <= '0;
    end else begin
      hold_addr <= sample_count[8:0];
      hold_data <= data_q;
    end
  end

  // a new sample replaces one that is still waiting
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      overrun <= 1'b0;
    end else begin
      hold_valid <= valid_q || (hold_valid && read_enable);
      overrun <= valid_q && hold_valid && read_enable;
    end
  end

  assign ram_enable = read_enable || hold_valid;
  assign ram_write = hold_write;
  assign ram_addr = read_enable ? read_addr : hold_addr;
  assign ram_wdata = hold_data;

  // the boundary is the first sample after the strobe's first cycle
  logic strobe_rise;
  logic strobe_long;
  logic armed;
  logic armed_pn;
  logic boundary_seen;

  assign strobe_rise = start_q && !start_prev;
  assign strobe_long = start_q && start_prev;
  assign boundary_seen = armed && valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      armed_pn <= 1'b0;
    end else if (strobe_rise) begin
      armed <= 1'b1;
      armed_pn <= 1'b0;
    end else begin
      armed <= armed && !valid_q;
      armed_pn <= armed_pn || strobe_long;
    end
  end

  // a newer boundary replaces one that has not been reached
  logic boundary_clk;

  clock_gate u_boundary_gate (
    .clk       (clk),
    .enable    (boundary_seen),
    .scan_en   (scan_en),
    .gated_clk (boundary_clk)
  );

  always_ff @(posedge boundary_clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary_sample <= '0;
      boundary_pn <= 1'b0;
    end else begin
      boundary_sample <= sample_count;
      boundary_pn <= armed_pn || strobe_long;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary_valid <= 1'b0;
    end else begin
      boundary_valid <= boundary_seen || (boundary_valid && !boundary_take);
    end
  end

endmodule
