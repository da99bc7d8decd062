// Short-PN generator

module pn_generator #(
  parameter logic [14:0] TAPS = 15'h0001
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        step,
  input  logic        load,
  input  logic [14:0] init,
  output logic        chip_bit
);

  // the state stays one chip longer at 15'h4000 for the fifteenth zero
  function automatic logic [15:0] advance(input logic [14:0] state_in, input logic hold_in);
    logic insert_zero;
    insert_zero = (state_in == 15'h4000) && !hold_in;
    if (insert_zero) begin
      return {1'b1, state_in};
    end else begin
      return {1'b0, ^(state_in & TAPS), state_in[14:1]};
    end
  endfunction

  logic        gated_clk;
  logic [14:0] state;
  logic        hold;
  logic [15:0] from_state;
  logic [15:0] from_init;

  // form both successors, so that the late load only selects
  assign from_state = advance(state, hold);
  assign from_init = advance(init, 1'b0);

  clock_gate u_gate (
    .clk       (clk),
    .enable    (step),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= 15'h0001;
      hold <= 1'b0;
      chip_bit <= 1'b0;
    end else if (load) begin
      chip_bit <= init[0];
      {hold, state} <= from_init;
    end else begin
      chip_bit <= state[0];
      {hold, state} <= from_state;
    end
  end

endmodule
