// Carrier NCO, sine table and complex mixer, four register stages from address to mixed sample.
module carrier_nco (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [1:0]        tile_id,
  input  logic [31:0]       freq_start,
  input  logic [31:0]       freq_step,
  input  logic              load_group,   // pass start
  input  logic [4:0]        group,
  input  logic [7:0]        address,
  input  logic signed [7:0] sample_i,
  input  logic signed [7:0] sample_q,
  output logic signed [9:0] mixed_i,
  output logic signed [9:0] mixed_q,
  output logic signed [9:0] negated_i,
  output logic signed [9:0] negated_q
);

  // QUARTER-WAVE TABLE
  function automatic logic [6:0] quarter(input logic [3:0] m);
    case (m)
      4'd0:    quarter = 7'd6;
      4'd1:    quarter = 7'd19;
      4'd2:    quarter = 7'd31;
      4'd3:    quarter = 7'd43;
      4'd4:    quarter = 7'd54;
      4'd5:    quarter = 7'd65;
      4'd6:    quarter = 7'd76;
      4'd7:    quarter = 7'd85;
      4'd8:    quarter = 7'd94;
      4'd9:    quarter = 7'd102;
      4'd10:   quarter = 7'd109;
      4'd11:   quarter = 7'd115;
      4'd12:   quarter = 7'd120;
      4'd13:   quarter = 7'd123;
      4'd14:   quarter = 7'd126;
      default: quarter = 7'd127;
    endcase
  endfunction

  function automatic logic signed [7:0] sine(input logic [5:0] k);
    logic [3:0] m;
    logic signed [7:0] magnitude;
    m = k[4] ? ~k[3:0] : k[3:0];
    magnitude = {1'b0, quarter(m)};
    sine = k[5] ? -magnitude : magnitude;
  endfunction

  // FREQUENCY WORD
  logic [31:0] step_triple;
  logic [31:0] tile_offset;
  logic [31:0] bin_base;

  always_comb begin
    case (tile_id)
      2'd0:    tile_offset = '0;
      2'd1:    tile_offset = freq_step;
      2'd2:    tile_offset = freq_step << 1;
      default: tile_offset = step_triple;
    endcase
  end

  // Configuration is static while a pass runs, so these settle long before use.
  always_ff @(posedge clk) begin
    step_triple <= freq_step + (freq_step << 1);
    bin_base <= freq_start + tile_offset;
  end

  function automatic logic [31:0] step_multiple(input logic [1:0] digit, input logic [31:0] step,
                                               input logic [31:0] triple);
    case (digit)
      2'd0:    step_multiple = '0;
      2'd1:    step_multiple = step;
      2'd2:    step_multiple = step << 1;
      default: step_multiple = triple;
    endcase
  endfunction

  // Bin 4g + t in radix-4 digits of g, four operands in one cycle.
  logic [31:0] group_offset_low;
  logic [31:0] group_offset_mid;
  logic [31:0] group_offset_high;
  logic [31:0] frequency;

  assign group_offset_low = step_multiple(group[1:0], freq_step, step_triple) << 2;
  assign group_offset_mid = step_multiple(group[3:2], freq_step, step_triple) << 4;
  assign group_offset_high = group[4] ? freq_step << 6 : '0;

  // The pass's first sample has address 0, so it needs no frequency word yet.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency <= '0;
    end else if (load_group) begin
      frequency <= bin_base + group_offset_low + group_offset_mid + group_offset_high;
    end
  end

  // PHASE, FIRST HALF
  logic [31:0] product_low;
  logic [31:0] product_high;
  logic [31:0] phase_low;
  logic [31:0] phase_high;
  logic signed [7:0] stage2_i;
  logic signed [7:0] stage2_q;

  always_comb begin
    product_low = '0;
    product_high = '0;
    for (int k = 0; k < 4; k++) begin
      product_low = product_low + ({32{address[k]}} & (frequency << k));
      product_high = product_high + ({32{address[k + 4]}} & (frequency << (k + 4)));
    end
  end

  always_ff @(posedge clk) begin
    phase_low <= product_low;
    phase_high <= product_high;
    stage2_i <= sample_i;
    stage2_q <= sample_q;
  end

  // PHASE, SECOND HALF AND TABLE
  logic [5:0] table_index;
  logic signed [7:0] sine_value;
  logic signed [7:0] cosine_value;
  logic signed [7:0] stage3_i;
  logic signed [7:0] stage3_q;

  assign table_index = 6'((phase_low + phase_high) >> 26);

  always_ff @(posedge clk) begin
    sine_value <= sine(table_index);
    cosine_value <= sine(table_index + 6'd16);
    stage3_i <= stage2_i;
    stage3_q <= stage2_q;
  end

  // MIXER PRODUCTS
  logic signed [15:0] i_cos;
  logic signed [15:0] q_sin;
  logic signed [15:0] q_cos;
  logic signed [15:0] i_sin;

  always_ff @(posedge clk) begin
    i_cos <= stage3_i * cosine_value;
    q_sin <= stage3_q * sine_value;
    q_cos <= stage3_q * cosine_value;
    i_sin <= stage3_i * sine_value;
  end

  // MIXER SUMS
  logic signed [9:0] sum_i;
  logic signed [9:0] sum_q;

  assign sum_i = 10'((17'(i_cos) + 17'(q_sin)) >>> 7);
  assign sum_q = 10'((17'(q_cos) - 17'(i_sin)) >>> 7);

  // Both signs are registered so that the correlators only select.
  always_ff @(posedge clk) begin
    mixed_i <= sum_i;
    mixed_q <= sum_q;
    negated_i <= -sum_i;
    negated_q <= -sum_q;
  end

endmodule
