// Correlator tile: one Doppler bin of the search over a window of code phases per slot.
module acq_tile #(
  parameter int CORRELATORS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,

  input  logic [1:0]  tile_id,
  input  logic        bc_valid,
  input  logic [7:0]  bc_i,
  input  logic [7:0]  bc_q,
  input  logic [7:0]  bc_addr,
  input  logic        bc_chip,
  input  logic        bc_chip_valid,
  input  logic [3:0]  bc_slot,
  input  logic        bc_slot_first,
  input  logic        bc_slot_last,
  input  logic        asg_mode,
  input  logic [4:0]  asg_group,
  input  logic        asg_first,
  input  logic        asg_last,
  input  logic [31:0] cfg_freq_start,
  input  logic [31:0] cfg_freq_step,
  input  logic [15:0] cfg_noise_init,
  input  logic        cfg_init,

  output logic        cell_valid,
  output logic [7:0]  cell_phase,
  output logic [31:0] cell_stat,
  output logic [15:0] cell_noise,
  output logic        cell_mode,
  output logic [4:0]  cell_group,
  output logic        cell_last,
  output logic        cell_update
);

  localparam int ACTIVE_SLOTS = (256 + CORRELATORS - 1) / CORRELATORS;

  // Scan ports are connected when the chains are stitched.
  assign scan_out = '0;

  // INPUT REGISTERS
  logic        in_valid;
  logic        in_chip_valid;
  logic        in_slot_first;
  logic        in_slot_last;
  logic        in_init;
  logic [1:0]  in_tile_id;
  logic [7:0]  in_i;
  logic [7:0]  in_q;
  logic [7:0]  in_addr;
  logic        in_chip;
  logic [3:0]  in_slot;
  logic        in_mode;
  logic [4:0]  in_group;
  logic        in_first;
  logic        in_last;
  logic [31:0] in_freq_start;
  logic [31:0] in_freq_step;
  logic [15:0] in_noise_init;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_chip_valid <= 1'b0;
      in_slot_first <= 1'b0;
      in_slot_last <= 1'b0;
      in_init <= 1'b0;
    end else begin
      in_valid <= bc_valid;
      in_chip_valid <= bc_chip_valid;
      in_slot_first <= bc_slot_first;
      in_slot_last <= bc_slot_last;
      in_init <= cfg_init;
    end
  end

  always_ff @(posedge clk) begin
    in_tile_id <= tile_id;
    in_i <= bc_i;
    in_q <= bc_q;
    in_addr <= bc_addr;
    in_chip <= bc_chip;
    in_slot <= bc_slot;
    in_mode <= asg_mode;
    in_group <= asg_group;
    in_first <= asg_first;
    in_last <= asg_last;
    in_freq_start <= cfg_freq_start;
    in_freq_step <= cfg_freq_step;
    in_noise_init <= cfg_noise_init;
  end

  // PASS ASSIGNMENT
  logic       pass_start;
  logic       bank_next;
  logic       pass_bank;
  logic       pass_mode;
  logic [4:0] pass_group;
  logic       pass_first;
  logic       pass_last;

  assign pass_start = in_valid & in_slot_first & (in_slot == 4'd0);

  // A search dwell's last pass hands its bank to the noise pass, so later passes take the other bank.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_next <= 1'b0;
      pass_bank <= 1'b0;
      pass_mode <= 1'b0;
      pass_group <= '0;
      pass_first <= 1'b0;
      pass_last <= 1'b0;
    end else if (pass_start) begin
      bank_next <= bank_next ^ (~in_mode & in_last);
      pass_bank <= bank_next;
      pass_mode <= in_mode;
      pass_group <= in_group;
      pass_first <= in_first;
      pass_last <= in_last;
    end
  end

  // SLOT
  logic       slot_active;
  logic [7:0] slot_base;
  logic [5:0] slot_last_index;
  logic       active_now;
  logic [7:0] base_now;
  logic [8:0] span_now;

  assign base_now = 8'(in_slot * CORRELATORS);
  assign span_now = 9'd255 - 9'(base_now);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_active <= 1'b0;
      slot_base <= '0;
      slot_last_index <= '0;
    end else if (in_valid & in_slot_first) begin
      slot_active <= (in_slot < 4'(ACTIVE_SLOTS));
      slot_base <= base_now;
      slot_last_index <= (span_now < 9'(CORRELATORS - 1)) ? span_now[5:0] : 6'(CORRELATORS - 1);
    end
  end

  assign active_now = in_slot_first ? (in_slot < 4'(ACTIVE_SLOTS)) : slot_active;

  // SAMPLE FLAGS, ALIGNED WITH THE MIXER
  logic [4:2] accumulate_pipe;
  logic [4:2] first_pipe;
  logic [4:2] last_pipe;
  logic       accumulate;
  logic       restart;
  logic       slot_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_pipe <= '0;
      first_pipe <= '0;
      last_pipe <= '0;
      accumulate <= 1'b0;
      restart <= 1'b0;
      slot_end <= 1'b0;
    end else begin
      accumulate_pipe <= {accumulate_pipe[3:2], in_valid & active_now};
      first_pipe <= {first_pipe[3:2], in_slot_first};
      last_pipe <= {last_pipe[3:2], in_slot_last};
      accumulate <= accumulate_pipe[4];
      restart <= first_pipe[4];
      slot_end <= last_pipe[4];
    end
  end

  // CARRIER AND CODE
  logic signed [9:0]     mixed_i;
  logic signed [9:0]     mixed_q;
  logic signed [9:0]     negated_i;
  logic signed [9:0]     negated_q;
  logic [CORRELATORS-1:0] taps;

  carrier_nco u_nco (
    .clk        (clk),
    .rst_n      (rst_n),
    .tile_id    (in_tile_id),
    .freq_start (in_freq_start),
    .freq_step  (in_freq_step),
    .load_group (pass_start),
    .group      (in_group),
    .address    (in_addr),
    .sample_i   (in_i),
    .sample_q   (in_q),
    .mixed_i    (mixed_i),
    .mixed_q    (mixed_q),
    .negated_i  (negated_i),
    .negated_q  (negated_q)
  );

  code_delay_line #(.CORRELATORS(CORRELATORS)) u_code (
    .clk        (clk),
    .rst_n      (rst_n),
    .chip       (in_chip),
    .chip_valid (in_chip_valid),
    .taps       (taps)
  );

  // DUMP CONTEXT
  // Taken at the slot's last sample, so the next pass can start while this slot drains.
  logic       dump_bank;
  logic [4:0] dump_group;
  logic       dump_mode;
  logic       dump_first;
  logic       dump_last;
  logic [7:0] dump_base;
  logic [5:0] dump_last_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_bank <= 1'b0;
      dump_group <= '0;
      dump_mode <= 1'b0;
      dump_first <= 1'b0;
      dump_last <= 1'b0;
      dump_base <= '0;
      dump_last_index <= '0;
    end else if (in_valid & in_slot_last) begin
      dump_bank <= pass_bank;
      dump_group <= pass_group;
      dump_mode <= pass_mode;
      dump_first <= pass_first;
      dump_last <= pass_last;
      dump_base <= slot_base;
      dump_last_index <= slot_last_index;
    end
  end

  // DUMP SEQUENCER
  logic       dump_running;
  logic       dump_wait;
  logic [5:0] dump_index;
  logic       dump_issue;
  logic       dump_cell_last;
  logic [7:0] dump_phase;

  assign dump_issue = dump_running & ~dump_wait;
  assign dump_cell_last = (dump_index == dump_last_index);
  assign dump_phase = dump_base + 8'(dump_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_running <= 1'b0;
      dump_wait <= 1'b0;
      dump_index <= '0;
    end else if (accumulate & slot_end) begin
      dump_running <= 1'b1;
      dump_wait <= 1'b0;
      dump_index <= '0;
    end else if (dump_issue) begin
      dump_wait <= 1'b1;
      dump_index <= dump_index + 6'd1;
      if (dump_cell_last) begin
        dump_running <= 1'b0;
      end
    end else begin
      dump_wait <= 1'b0;
    end
  end

  // CORRELATORS
  logic signed [17:0] dump_i;
  logic signed [17:0] dump_q;

  correlator_bank #(.CORRELATORS(CORRELATORS)) u_bank (
    .clk        (clk),
    .scan_en    (scan_en),
    .accumulate (accumulate),
    .restart    (restart),
    .dump       (slot_end),
    .taps       (taps),
    .mixed_i    (mixed_i),
    .mixed_q    (mixed_q),
    .negated_i  (negated_i),
    .negated_q  (negated_q),
    .select     (dump_index),
    .dump_i     (dump_i),
    .dump_q     (dump_q)
  );

  // ENERGY, STATISTICS AND NOISE
  logic        noise_request;
  logic [7:0]  noise_address;
  logic        held_read;
  logic [7:0]  held_address;
  logic [31:0] held_data;
  logic        dwell_done;
  logic [4:0]  dwell_group;

  energy_stats u_energy (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .dump_issue     (dump_issue),
    .dump_i         (dump_i),
    .dump_q         (dump_q),
    .dump_phase     (dump_phase),
    .dump_cell_last (dump_cell_last),
    .dump_bank      (dump_bank),
    .dump_group     (dump_group),
    .dump_mode      (dump_mode),
    .dump_first     (dump_first),
    .dump_last      (dump_last),
    .noise_request  (noise_request),
    .noise_address  (noise_address),
    .held_read      (held_read),
    .held_address   (held_address),
    .held_data      (held_data),
    .dwell_done     (dwell_done),
    .dwell_group    (dwell_group),
    .cell_valid     (cell_valid),
    .cell_phase     (cell_phase),
    .cell_stat      (cell_stat),
    .cell_mode      (cell_mode),
    .cell_group     (cell_group),
    .cell_last      (cell_last),
    .cell_update    (cell_update)
  );

  noise_floor u_noise (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .init         (in_init),
    .init_value   (in_noise_init),
    .cell_request (noise_request),
    .cell_address (noise_address),
    .dwell_done   (dwell_done),
    .dwell_group  (dwell_group),
    .held_read    (held_read),
    .held_address (held_address),
    .held_data    (held_data),
    .cell_noise   (cell_noise)
  );

endmodule
