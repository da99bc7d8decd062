// Event counter, 16 bits

module counter16 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        count,
  output logic [15:0] value
);

  logic gated_clk;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (count),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else begin
      value <= value + 16'd1;
    end
  end

endmodule
