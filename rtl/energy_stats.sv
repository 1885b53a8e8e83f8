// Dump energy and the read-modify-write of the two statistics banks, with the cell stream.
module energy_stats (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // dumps
  input  logic               dump_issue,
  input  logic signed [17:0] dump_i,
  input  logic signed [17:0] dump_q,
  input  logic [7:0]         dump_phase,
  input  logic               dump_cell_last,
  input  logic               dump_bank,
  input  logic [4:0]         dump_group,
  input  logic               dump_mode,
  input  logic               dump_first,
  input  logic               dump_last,

  // noise entry of a last-pass cell
  output logic               noise_request,
  output logic [7:0]         noise_address,

  // held bank for the noise pass
  input  logic               held_read,
  input  logic [7:0]         held_address,
  output logic [31:0]        held_data,
  output logic               dwell_done,    // last write-back of a search dwell
  output logic [4:0]         dwell_group,

  // cell stream
  output logic               cell_valid,
  output logic [7:0]         cell_phase,
  output logic [31:0]        cell_stat,
  output logic               cell_mode,
  output logic [4:0]         cell_group,
  output logic               cell_last,
  output logic               cell_update
);

  // STAGE CLOCKS
  logic e1_valid;
  logic e2_valid;
  logic e3_valid;
  logic e1_clk;
  logic e2_clk;
  logic e3_clk;
  logic e4_clk;

  clock_gate u_e1_gate (.clk(clk), .enable(dump_issue), .test_enable(scan_en), .gated_clk(e1_clk));
  clock_gate u_e2_gate (.clk(clk), .enable(e1_valid), .test_enable(scan_en), .gated_clk(e2_clk));
  clock_gate u_e3_gate (.clk(clk), .enable(e2_valid), .test_enable(scan_en), .gated_clk(e3_clk));
  clock_gate u_e4_gate (.clk(clk), .enable(e3_valid), .test_enable(scan_en), .gated_clk(e4_clk));

  // VALID PIPELINE
  logic        wb_valid;
  logic        wb_dwell_end;
  logic [29:0] e3_energy;
  logic [7:0]  e3_phase;
  logic        e3_cell_last;
  logic        e3_bank;
  logic [4:0]  e3_group;
  logic        e3_mode;
  logic        e3_first;
  logic        e3_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
      wb_valid <= 1'b0;
      wb_dwell_end <= 1'b0;
      cell_valid <= 1'b0;
      cell_last <= 1'b0;
      cell_update <= 1'b0;
    end else begin
      e1_valid <= dump_issue;
      e2_valid <= e1_valid;
      e3_valid <= e2_valid;
      wb_valid <= e3_valid;
      wb_dwell_end <= e3_valid & ~e3_mode & e3_last & (e3_phase == 8'hFF);
      cell_valid <= e3_valid & e3_last;
      cell_last <= e3_valid & e3_last & e3_cell_last;
      cell_update <= e3_valid;
    end
  end

  // LOOP CYCLE 0: DUMP REGISTER
  logic [17:0] e1_magnitude_i;
  logic [17:0] e1_magnitude_q;
  logic [7:0]  e1_phase;
  logic        e1_cell_last;
  logic        e1_bank;
  logic [4:0]  e1_group;
  logic        e1_mode;
  logic        e1_first;
  logic        e1_last;

  always_ff @(posedge e1_clk) begin
    e1_magnitude_i <= dump_i[17] ? 18'(-dump_i) : 18'(dump_i);
    e1_magnitude_q <= dump_q[17] ? 18'(-dump_q) : 18'(dump_q);
    e1_phase <= dump_phase;
    e1_cell_last <= dump_cell_last;
    e1_bank <= dump_bank;
    e1_group <= dump_group;
    e1_mode <= dump_mode;
    e1_first <= dump_first;
    e1_last <= dump_last;
  end

  // LOOP CYCLE 1: SQUARES, FIRST HALF
  logic [17:0] e2_high_i;
  logic [17:0] e2_cross_i;
  logic [17:0] e2_low_i;
  logic [17:0] e2_high_q;
  logic [17:0] e2_cross_q;
  logic [17:0] e2_low_q;
  logic [7:0]  e2_phase;
  logic        e2_cell_last;
  logic        e2_bank;
  logic [4:0]  e2_group;
  logic        e2_mode;
  logic        e2_first;
  logic        e2_last;

  always_ff @(posedge e2_clk) begin
    e2_high_i <= e1_magnitude_i[17:9] * e1_magnitude_i[17:9];
    e2_cross_i <= e1_magnitude_i[17:9] * e1_magnitude_i[8:0];
    e2_low_i <= e1_magnitude_i[8:0] * e1_magnitude_i[8:0];
    e2_high_q <= e1_magnitude_q[17:9] * e1_magnitude_q[17:9];
    e2_cross_q <= e1_magnitude_q[17:9] * e1_magnitude_q[8:0];
    e2_low_q <= e1_magnitude_q[8:0] * e1_magnitude_q[8:0];
    e2_phase <= e1_phase;
    e2_cell_last <= e1_cell_last;
    e2_bank <= e1_bank;
    e2_group <= e1_group;
    e2_mode <= e1_mode;
    e2_first <= e1_first;
    e2_last <= e1_last;
  end

  // LOOP CYCLE 2: SQUARES, SECOND HALF
  logic [35:0] sum_of_squares;

  assign sum_of_squares = ({e2_high_i, 18'd0} + {7'd0, e2_cross_i, 10'd0} + {18'd0, e2_low_i})
                        + ({e2_high_q, 18'd0} + {7'd0, e2_cross_q, 10'd0} + {18'd0, e2_low_q});

  always_ff @(posedge e3_clk) begin
    e3_energy <= 30'(sum_of_squares >> 6);
    e3_phase <= e2_phase;
    e3_cell_last <= e2_cell_last;
    e3_bank <= e2_bank;
    e3_group <= e2_group;
    e3_mode <= e2_mode;
    e3_first <= e2_first;
    e3_last <= e2_last;
  end

  assign noise_request = e2_valid & e2_last;
  assign noise_address = {e2_group, e2_phase[7:5]};

  // LOOP CYCLE 3: STATISTIC
  logic [31:0] bank_data_0;
  logic [31:0] bank_data_1;
  logic [31:0] old_stat;
  logic [32:0] stat_total;
  logic [31:0] new_stat;

  assign old_stat = e3_bank ? bank_data_1 : bank_data_0;
  assign stat_total = {1'b0, old_stat} + {3'd0, e3_energy};

  always_comb begin
    if (e3_first) begin
      new_stat = {2'd0, e3_energy};
    end else if (stat_total[32]) begin
      new_stat = '1;
    end else begin
      new_stat = stat_total[31:0];
    end
  end

  // LOOP CYCLE 4: WRITE-BACK AND CELL OUTPUT
  logic [7:0]  wb_phase;
  logic        wb_bank;
  logic [4:0]  wb_group;
  logic [31:0] wb_stat;

  always_ff @(posedge e4_clk) begin
    wb_phase <= e3_phase;
    wb_bank <= e3_bank;
    wb_group <= e3_group;
    wb_stat <= new_stat;
    cell_phase <= e3_phase;
    cell_stat <= new_stat;
    cell_mode <= e3_mode;
    cell_group <= e3_group;
  end

  // BANK SWAP
  logic held_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_bank <= 1'b0;
    end else if (wb_dwell_end) begin
      held_bank <= wb_bank;
    end
  end

  assign dwell_done = wb_dwell_end;
  assign dwell_group = wb_group;

  // STATISTICS BANKS
  logic [1:0] rmw_read;
  logic [1:0] rmw_write;
  logic [1:0] pass_read;
  logic [1:0] bank_enable;
  logic [1:0] bank_read_done;
  logic [7:0] bank_address [2];
  logic [31:0] bank_output [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read_done <= '0;
    end else begin
      bank_read_done <= (rmw_read | pass_read);
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic output_clk;
    logic [31:0] data;

    assign rmw_read[b] = e1_valid & (e1_bank == 1'(b));
    assign rmw_write[b] = wb_valid & (wb_bank == 1'(b));
    assign pass_read[b] = held_read & (held_bank == 1'(b));
    assign bank_enable[b] = rmw_read[b] | rmw_write[b] | pass_read[b];

    always_comb begin
      if (rmw_write[b]) begin
        bank_address[b] = wb_phase;
      end else if (rmw_read[b]) begin
        bank_address[b] = e1_phase;
      end else begin
        bank_address[b] = held_address;
      end
    end

    sram_256x32 u_stat (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (rmw_write[b]),
      .address    (bank_address[b]),
      .write_data (wb_stat),
      .read_data  (bank_output[b])
    );

    // Macro output is registered before any logic because its clock to output takes most of the cycle.
    clock_gate u_output_gate (.clk(clk), .enable(bank_read_done[b]), .test_enable(scan_en), .gated_clk(output_clk));

    always_ff @(posedge output_clk) begin
      data <= bank_output[b];
    end

    no_shared_access: assert property (@(posedge clk) disable iff (!rst_n)
      !(pass_read[b] && (rmw_read[b] || rmw_write[b])));
  end

  assign bank_data_0 = g_bank[0].data;
  assign bank_data_1 = g_bank[1].data;
  assign held_data = held_bank ? bank_data_1 : bank_data_0;

  // DEPTH CHECKS
  // Judged only from the edge after 4 edges out of reset, since clk may stop across a reset and
  // leave the cycles before it in the history. The edge count is for the checks alone, so
  // synthesis leaves it out.
`ifndef SYNTHESIS
  logic [2:0] edges_out_of_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edges_out_of_reset <= 3'd0;
    end else if (edges_out_of_reset != 3'd7) begin
      edges_out_of_reset <= edges_out_of_reset + 3'd1;
    end
  end

  dump_to_cell_depth: assert property (@(posedge clk) disable iff (!rst_n)
    edges_out_of_reset >= 3'd4 && $past(dump_issue, 4) |-> cell_update);

  cell_from_dump: assert property (@(posedge clk) disable iff (!rst_n)
    edges_out_of_reset >= 3'd4 && cell_update |-> $past(dump_issue, 4));
`endif

endmodule
