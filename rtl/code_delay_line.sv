// Code delay line with one tap per correlator, aligned to the accumulate stage.
module code_delay_line #(
  parameter int CORRELATORS = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   chip,
  input  logic                   chip_valid,
  output logic [CORRELATORS-1:0] taps
);

  // ALIGNMENT WITH THE MIXER
  logic [2:0] chip_delay;
  logic [2:0] valid_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[1:0], chip_valid};
    end
  end

  always_ff @(posedge clk) begin
    chip_delay <= {chip_delay[1:0], chip};
  end

  // SHIFT
  always_ff @(posedge clk) begin
    if (valid_delay[2]) begin
      taps <= {taps[CORRELATORS-2:0], chip_delay[2]};
    end
  end

endmodule
