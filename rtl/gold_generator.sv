// Gold code chips from two programmable 18-bit LFSRs, reloaded every code period.
module gold_generator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [17:0] taps_a,
  input  logic [17:0] taps_b,
  input  logic [17:0] init_a,
  input  logic [17:0] init_b,
  input  logic        step,      // a chip is used this cycle
  input  logic        restart,   // the next chip is c(0)
  output logic        chip
);

  logic [17:0] state_a;
  logic [17:0] state_b;

  // LFSR pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_a <= 18'h3FFFF;
      state_b <= 18'h3FFFF;
    end else if (restart) begin
      state_a <= init_a;
      state_b <= init_b;
    end else if (step) begin
      state_a <= {^(state_a & taps_a), state_a[17:1]};
      state_b <= {^(state_b & taps_b), state_b[17:1]};
    end
  end

  assign chip = state_a[0] ^ state_b[0];

endmodule
