// Slot strobe timing

module slot_timing (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] slot_strobe,
  output logic [3:0] slot_start
);

  logic [3:0] strobe_in;

  // Register the strobes beside their port, then again beside the partitions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_in  <= '0;
      slot_start <= '0;
    end else begin
      strobe_in  <= slot_strobe;
      slot_start <= strobe_in;
    end
  end

endmodule
