// Cell input registers and the alpha * noise threshold for the four cell streams.
module cfar_threshold (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       alpha_search,
  input  logic [7:0]       alpha_verify,

  // configured alphas
  input  logic             alpha_load,  // the active alphas take them at this edge
  input  logic [7:0]       cfg_alpha_search,
  input  logic [7:0]       cfg_alpha_verify,

  // tile cell streams
  input  logic [3:0]       cell_valid,
  input  logic [3:0][7:0]  cell_phase,
  input  logic [3:0][31:0] cell_stat,
  input  logic [3:0][15:0] cell_noise,
  input  logic [3:0]       cell_mode,
  input  logic [3:0][4:0]  cell_group,
  input  logic [3:0]       cell_last,

  // cells with their thresholds, one cycle after the input registers
  output logic             input_valid,  // a cell in the input registers
  output logic [3:0]       valid,
  output logic [3:0][7:0]  phase,
  output logic [3:0][31:0] stat,
  output logic [3:0][15:0] noise,
  output logic [3:0]       mode,
  output logic [3:0][4:0]  group,
  output logic [3:0]       last,
  output logic [3:0][23:0] threshold
);

  // Keep this equal to the reset value of the engine control's active alpha_search, which
  // in_mode selects in reset.
  localparam logic [7:0] ALPHA_SEARCH_RESET = 8'h40;

  logic [3:0]       in_valid;
  logic [3:0][7:0]  in_phase;
  logic [3:0][31:0] in_stat;
  logic [3:0][15:0] in_noise;
  logic [3:0]       in_mode;
  logic [3:0][4:0]  in_group;
  logic [3:0]       in_last;
  logic [3:0][7:0]  in_alpha;  // active alpha of in_mode
  logic [7:0]       next_alpha_search;
  logic [7:0]       next_alpha_verify;

  // ALPHA SELECTION
  // Select the alpha a cycle early, so that the multiply starts from a register. Select it from
  // the next values of the active alphas, because these can change at any edge with alpha_load.
  assign next_alpha_search = alpha_load ? cfg_alpha_search : alpha_search;
  assign next_alpha_verify = alpha_load ? cfg_alpha_verify : alpha_verify;

  // CELL INPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= '0;
      in_last  <= '0;
      in_phase <= '0;
      in_mode  <= '0;
      in_group <= '0;
      in_alpha <= {4{ALPHA_SEARCH_RESET}};
    end else begin
      in_valid <= cell_valid;
      in_last  <= cell_valid & cell_last;
      in_phase <= cell_phase;
      in_mode  <= cell_mode;
      in_group <= cell_group;
      for (int t = 0; t < 4; t++) begin
        in_alpha[t] <= cell_mode[t] ? next_alpha_verify : next_alpha_search;
      end
    end
  end

  always_ff @(posedge clk) begin
    in_stat  <= cell_stat;
    in_noise <= cell_noise;
  end

  assign input_valid = |in_valid;

  // THRESHOLD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      last  <= '0;
      phase <= '0;
      mode  <= '0;
      group <= '0;
    end else begin
      valid <= in_valid;
      last  <= in_last;
      phase <= in_phase;
      mode  <= in_mode;
      group <= in_group;
    end
  end

  for (genvar t = 0; t < 4; t++) begin : g_stream
    always_ff @(posedge clk) begin
      stat[t]      <= in_stat[t];
      noise[t]     <= in_noise[t];
      threshold[t] <= 24'(in_alpha[t]) * 24'(in_noise[t]);
    end
  end

endmodule
