// Complex correlators with hold registers and the dump multiplexer.
module correlator_bank #(
  parameter int CORRELATORS = 32
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   accumulate,   // a sample of an active slot
  input  logic                   restart,      // first sample of the slot
  input  logic                   dump,         // last sample of the slot
  input  logic [CORRELATORS-1:0] taps,
  input  logic signed [9:0]      mixed_i,
  input  logic signed [9:0]      mixed_q,
  input  logic signed [9:0]      negated_i,
  input  logic signed [9:0]      negated_q,
  input  logic [5:0]             select,
  output logic signed [17:0]     dump_i,
  output logic signed [17:0]     dump_q
);

  // CLOCK GATES
  logic accumulate_clk;
  logic hold_clk;

  clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (accumulate),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (accumulate & dump),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  // ADDENDS
  logic signed [17:0] plus_i;
  logic signed [17:0] plus_q;
  logic signed [17:0] minus_i;
  logic signed [17:0] minus_q;

  assign plus_i = 18'(mixed_i);
  assign plus_q = 18'(mixed_q);
  assign minus_i = 18'(negated_i);
  assign minus_q = 18'(negated_q);

  // ACCUMULATORS
  logic [CORRELATORS-1:0][17:0] sum_i;
  logic [CORRELATORS-1:0][17:0] sum_q;
  logic [CORRELATORS-1:0][17:0] next_i;
  logic [CORRELATORS-1:0][17:0] next_q;
  logic [CORRELATORS-1:0][17:0] hold_i;
  logic [CORRELATORS-1:0][17:0] hold_q;

  always_comb begin
    for (int j = 0; j < CORRELATORS; j++) begin
      next_i[j] = (restart ? 18'd0 : sum_i[j]) + (taps[j] ? minus_i : plus_i);
      next_q[j] = (restart ? 18'd0 : sum_q[j]) + (taps[j] ? minus_q : plus_q);
    end
  end

  always_ff @(posedge accumulate_clk) begin
    sum_i <= next_i;
    sum_q <= next_q;
  end

  always_ff @(posedge hold_clk) begin
    hold_i <= next_i;
    hold_q <= next_q;
  end

  // DUMP MULTIPLEXER
  always_comb begin
    dump_i = '0;
    dump_q = '0;
    for (int j = 0; j < CORRELATORS; j++) begin
      if (select == 6'(j)) begin
        dump_i = hold_i[j];
        dump_q = hold_q[j];
      end
    end
  end

endmodule
