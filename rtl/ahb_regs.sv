// AHB-Lite slave with the hclk register file, staging and held configuration sets.
module ahb_regs #(
  parameter int CORRELATORS = 32
) (
  input  logic              hclk,
  input  logic              hresetn,

  input  logic              ahb_hsel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]       ahb_haddr,        // byte lanes are not decoded
  input  logic [1:0]        ahb_htrans,       // BUSY is taken as IDLE
  // verilator lint_on UNUSEDSIGNAL
  input  logic              ahb_hwrite,
  input  logic [2:0]        ahb_hsize,
  input  logic [31:0]       ahb_hwdata,
  input  logic              ahb_hready,
  output logic              ahb_hreadyout,
  output logic              ahb_hresp,
  output logic [31:0]       ahb_hrdata,

  output logic              command_valid,    // non-zero COMMAND write completes this cycle
  output logic [191:0]      transfer_next,    // commands and the held set after this cycle's COMMIT
  input  logic              transfer_busy,    // configuration and COMMAND writes wait
  input  logic              in_flight,
  input  logic              engine_ready,

  input  logic [5:0]        engine_status,    // STATUS bits 7:5 and 2:0
  input  logic [9:0][31:0]  counters,         // BLOCKS to OVERRUNS
  input  logic [7:0]        latency
);

  // WORD ADDRESSES
  localparam logic [9:0] ADDRESS_ID          = 10'h000;
  localparam logic [9:0] ADDRESS_COMMAND     = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS      = 10'h002;
  localparam logic [9:0] ADDRESS_FREQ_START  = 10'h004;
  localparam logic [9:0] ADDRESS_FREQ_STEP   = 10'h005;
  localparam logic [9:0] ADDRESS_GOLD_TAPS_A = 10'h006;
  localparam logic [9:0] ADDRESS_GOLD_TAPS_B = 10'h007;
  localparam logic [9:0] ADDRESS_GOLD_INIT_A = 10'h008;
  localparam logic [9:0] ADDRESS_GOLD_INIT_B = 10'h009;
  localparam logic [9:0] ADDRESS_DWELL       = 10'h00A;
  localparam logic [9:0] ADDRESS_ALPHA       = 10'h00B;
  localparam logic [9:0] ADDRESS_NOISE_INIT  = 10'h00C;
  localparam logic [9:0] ADDRESS_BLOCKS      = 10'h010;
  localparam logic [9:0] ADDRESS_REPLAYS     = 10'h011;
  localparam logic [9:0] ADDRESS_UPDATES     = 10'h012;
  localparam logic [9:0] ADDRESS_CROSSINGS   = 10'h013;
  localparam logic [9:0] ADDRESS_DROPPED     = 10'h014;
  localparam logic [9:0] ADDRESS_CANDIDATES  = 10'h015;
  localparam logic [9:0] ADDRESS_ACCEPTS     = 10'h016;
  localparam logic [9:0] ADDRESS_DISMISSES   = 10'h017;
  localparam logic [9:0] ADDRESS_LOST        = 10'h018;
  localparam logic [9:0] ADDRESS_OVERRUNS    = 10'h019;
  localparam logic [9:0] ADDRESS_LATENCY     = 10'h01A;

  // RESET VALUES
  localparam logic [31:0] ID_VALUE            = {24'h414351, 8'(CORRELATORS)};
  localparam logic [17:0] GOLD_TAPS_A_RESET   = 18'h00081;
  localparam logic [17:0] GOLD_TAPS_B_RESET   = 18'h000A1;
  localparam logic [17:0] GOLD_INIT_RESET     = 18'h3FFFF;
  localparam logic [20:0] DWELL_RESET         = {4'h2, 4'h4, 5'h1F, 4'h3, 4'h3};
  localparam logic [15:0] ALPHA_RESET         = 16'h4040;
  localparam logic [15:0] NOISE_INIT_RESET    = 16'h0100;

  // ADDRESS PHASE
  logic       phase_valid;
  logic       phase_write;
  logic       phase_word;
  logic       phase_hold;                      // a write that waits while a transfer is busy
  logic [9:0] phase_address;
  logic       write_error;                     // a write other than a held word write
  logic       address_high;                    // above the 32 words of the map
  logic       address_gap;                     // a gap among the 32 words
  logic [9:0] address_word;
  logic       address_held;

  assign address_word = ahb_haddr[11:2];
  assign address_held = (address_word == ADDRESS_COMMAND) || ((address_word >= ADDRESS_FREQ_START) && (address_word <= ADDRESS_NOISE_INIT));

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      phase_valid <= 1'b0;
      phase_write <= 1'b0;
      phase_word <= 1'b0;
      phase_hold <= 1'b0;
      phase_address <= '0;
      write_error <= 1'b0;
      address_high <= 1'b0;
      address_gap <= 1'b0;
    end else if (ahb_hready) begin
      phase_valid <= ahb_hsel && ahb_htrans[1];
      phase_write <= ahb_hwrite;
      phase_word <= (ahb_hsize == 3'd2);
      phase_hold <= ahb_hsel && ahb_htrans[1] && ahb_hwrite && address_held;
      phase_address <= address_word;
      write_error <= ahb_hsel && ahb_htrans[1] && ahb_hwrite && !(address_held && (ahb_hsize == 3'd2));
      address_high <= address_word[9:5] != 5'd0;
      if (address_word[4])
        address_gap <= address_word[3:0] > ADDRESS_LATENCY[3:0];
      else
        address_gap <= (address_word[3:0] == 4'h3) || (address_word[3:0] > ADDRESS_NOISE_INIT[3:0]);
    end
  end

  // DATA PHASE
  logic stall;
  logic write_enable;

  assign stall = phase_hold && transfer_busy;
  assign write_enable = phase_valid && phase_write && phase_word && !stall;

  // BUS ERRORS
  // The decision is taken in the address phase, so the data phase answers through a few gates.
  logic error_now;
  logic error_second;

  assign error_now = write_error || (phase_valid && !phase_write && (address_high || address_gap));

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn)
      error_second <= 1'b0;
    else
      error_second <= error_now && !error_second;
  end

  assign ahb_hreadyout = error_second || (!error_now && !stall);
  assign ahb_hresp = error_now || error_second;

  // STAGING SET
  logic [31:0] staging_freq_start;
  logic [31:0] staging_freq_step;
  logic [17:0] staging_taps_a;
  logic [17:0] staging_taps_b;
  logic [17:0] staging_init_a;
  logic [17:0] staging_init_b;
  logic [20:0] staging_dwell;                  // B, A, GROUPS - 1, N_v - 1, N_nc - 1
  logic [15:0] staging_alpha;
  logic [15:0] staging_noise_init;
  logic [20:0] write_dwell;

  assign write_dwell = {ahb_hwdata[23:16], ahb_hwdata[12:0]};

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      staging_freq_start <= '0;
      staging_freq_step <= '0;
      staging_taps_a <= GOLD_TAPS_A_RESET;
      staging_taps_b <= GOLD_TAPS_B_RESET;
      staging_init_a <= GOLD_INIT_RESET;
      staging_init_b <= GOLD_INIT_RESET;
      staging_dwell <= DWELL_RESET;
      staging_alpha <= ALPHA_RESET;
      staging_noise_init <= NOISE_INIT_RESET;
    end else if (write_enable) begin
      if (phase_address == ADDRESS_FREQ_START) staging_freq_start <= ahb_hwdata;
      if (phase_address == ADDRESS_FREQ_STEP) staging_freq_step <= ahb_hwdata;
      if (phase_address == ADDRESS_GOLD_TAPS_A) staging_taps_a <= ahb_hwdata[17:0];
      if (phase_address == ADDRESS_GOLD_TAPS_B) staging_taps_b <= ahb_hwdata[17:0];
      if (phase_address == ADDRESS_GOLD_INIT_A) staging_init_a <= ahb_hwdata[17:0];
      if (phase_address == ADDRESS_GOLD_INIT_B) staging_init_b <= ahb_hwdata[17:0];
      if (phase_address == ADDRESS_DWELL) staging_dwell <= write_dwell;
      if (phase_address == ADDRESS_ALPHA) staging_alpha <= ahb_hwdata[15:0];
      if (phase_address == ADDRESS_NOISE_INIT) staging_noise_init <= ahb_hwdata[15:0];
    end
  end

  // COMMAND
  logic         command_write;
  logic         commit;
  logic [188:0] staging_set;
  logic [188:0] held_set;
  logic [188:0] held_next;

  assign command_write = write_enable && (phase_address == ADDRESS_COMMAND);
  assign commit = command_write && ahb_hwdata[3];
  assign command_valid = command_write && (ahb_hwdata[3:0] != 4'd0);

  assign staging_set = {staging_freq_start, staging_freq_step, staging_taps_a, staging_taps_b, staging_init_a, staging_init_b, staging_dwell, staging_alpha, staging_noise_init};
  assign held_next = commit ? staging_set : held_set;

  // HELD SET
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      held_set <= {32'd0, 32'd0, GOLD_TAPS_A_RESET, GOLD_TAPS_B_RESET, GOLD_INIT_RESET, GOLD_INIT_RESET, DWELL_RESET, ALPHA_RESET, NOISE_INIT_RESET};
    end else if (commit) begin
      held_set <= staging_set;
    end
  end

  // The START, STOP and CLEAR bits go out only with a command write
  assign transfer_next = {command_valid && ahb_hwdata[0], command_valid && ahb_hwdata[1], command_valid && ahb_hwdata[2], held_next};

  // READ DATA
  logic [31:0] status_word;
  logic [31:0] read_data;

  assign status_word = {24'd0, engine_status[5:3], in_flight, !engine_ready, engine_status[2:0]};

  always_comb begin
    case (phase_address)
      ADDRESS_ID:          read_data = ID_VALUE;
      ADDRESS_STATUS:      read_data = status_word;
      ADDRESS_FREQ_START:  read_data = staging_freq_start;
      ADDRESS_FREQ_STEP:   read_data = staging_freq_step;
      ADDRESS_GOLD_TAPS_A: read_data = {14'd0, staging_taps_a};
      ADDRESS_GOLD_TAPS_B: read_data = {14'd0, staging_taps_b};
      ADDRESS_GOLD_INIT_A: read_data = {14'd0, staging_init_a};
      ADDRESS_GOLD_INIT_B: read_data = {14'd0, staging_init_b};
      ADDRESS_DWELL:       read_data = {8'd0, staging_dwell[20:13], 3'd0, staging_dwell[12:0]};
      ADDRESS_ALPHA:       read_data = {16'd0, staging_alpha};
      ADDRESS_NOISE_INIT:  read_data = {16'd0, staging_noise_init};
      ADDRESS_BLOCKS:      read_data = counters[0];
      ADDRESS_REPLAYS:     read_data = counters[1];
      ADDRESS_UPDATES:     read_data = counters[2];
      ADDRESS_CROSSINGS:   read_data = counters[3];
      ADDRESS_DROPPED:     read_data = counters[4];
      ADDRESS_CANDIDATES:  read_data = counters[5];
      ADDRESS_ACCEPTS:     read_data = counters[6];
      ADDRESS_DISMISSES:   read_data = counters[7];
      ADDRESS_LOST:        read_data = counters[8];
      ADDRESS_OVERRUNS:    read_data = counters[9];
      ADDRESS_LATENCY:     read_data = {24'd0, latency};
      default:             read_data = 32'd0;
    endcase
  end

  assign ahb_hrdata = (phase_valid && !phase_write) ? read_data : 32'd0;

  // CHECKS
  command_accepted : assert property (@(posedge hclk) command_valid && engine_ready |-> !transfer_busy);

endmodule
