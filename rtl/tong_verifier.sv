// Crossing compare, candidate selection and the Tong counter, all in one cycle.
module tong_verifier (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             running,
  input  logic             stopped,
  input  logic             clear,
  input  logic [3:0]       tong_a,
  input  logic [3:0]       tong_b,

  // cells with their thresholds
  input  logic             cell_seen,   // a cell in the threshold registers
  input  logic [3:0]       valid,
  input  logic [3:0][7:0]  phase,
  input  logic [3:0][31:0] stat,
  input  logic [3:0][15:0] noise,
  input  logic [3:0]       mode,
  input  logic [3:0][4:0]  group,
  input  logic [3:0]       last,
  input  logic [3:0][23:0] threshold,

  // Tong state
  output logic             busy,
  output logic [4:0]       candidate_group,
  output logic             tong_cell_seen,
  output logic             tong_last_seen,

  // accepted record
  output logic             record_valid,
  output logic [6:0]       record_bin,
  output logic [7:0]       record_phase,
  output logic [24:0]      record_stat,
  output logic [15:0]      record_noise,

  // counters
  output logic [31:0]      cnt_crossings,
  output logic [31:0]      cnt_dropped,
  output logic [31:0]      cnt_candidates,
  output logic [31:0]      cnt_accepts,
  output logic [31:0]      cnt_dismisses
);

  logic [1:0]       candidate_tile;
  logic [7:0]       candidate_phase;
  logic signed [5:0] counter;
  logic             bar_valid;
  logic [4:0]       bar_group;
  logic [9:0]       bar_key;

  logic [3:0]       crossing;
  logic [3:0]       search_crossing;
  logic [3:0]       barred;
  logic [3:0]       eligible;
  logic             raise;
  logic [1:0]       winner;
  logic [2:0]       crossing_count;
  logic [2:0]       eligible_count;
  logic [2:0]       dropped_count;
  logic             verify_hit;
  logic             verify_crossing;
  logic signed [5:0] counter_next;
  logic             accept;
  logic             dismiss;
  logic             dwell_end;
  logic             bar_release;
  logic [2:0]       crossings_seen;
  logic [2:0]       dropped_seen;
  logic             raise_seen;
  logic             accept_seen;
  logic             dismiss_seen;

  // CROSSINGS
  for (genvar t = 0; t < 4; t++) begin : g_stream
    assign crossing[t]        = valid[t] && (stat[t] > {8'd0, threshold[t]});
    assign search_crossing[t] = running && crossing[t] && !mode[t];
    assign barred[t]          = bar_valid && group[t] == bar_group && {phase[t], 2'(t)} <= bar_key;
    assign eligible[t]        = search_crossing[t] && !barred[t];
  end

  always_comb begin
    winner = 2'd3;
    for (int t = 3; t >= 0; t--) begin
      if (eligible[t]) begin
        winner = 2'(t);
      end
    end
  end

  assign raise          = !busy && |eligible;
  assign crossing_count = 3'(search_crossing[0]) + 3'(search_crossing[1]) + 3'(search_crossing[2]) + 3'(search_crossing[3]);
  assign eligible_count = 3'(eligible[0]) + 3'(eligible[1]) + 3'(eligible[2]) + 3'(eligible[3]);
  assign dropped_count  = raise ? eligible_count - 3'd1 : eligible_count;

  // VERIFICATION
  assign verify_hit   = running && busy && valid[candidate_tile] && mode[candidate_tile]
                        && phase[candidate_tile] == candidate_phase && group[candidate_tile] == candidate_group;
  assign verify_crossing = crossing[candidate_tile];
  assign counter_next = verify_crossing ? counter + 6'sd1 : counter - 6'sd1;
  assign accept       = verify_hit && counter_next >= $signed({2'b00, tong_a});
  assign dismiss      = verify_hit && !accept && counter_next <= 6'sd0;

  // A search dwell of the barred group that ends without a candidate lifts the bar.
  assign dwell_end   = running && valid[0] && !mode[0] && phase[0] == 8'hFF;
  assign bar_release = bar_valid && dwell_end && group[0] == bar_group && !busy && !raise;

  // TONG STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy            <= 1'b0;
      candidate_tile  <= '0;
      candidate_phase <= '0;
      candidate_group <= '0;
      counter         <= '0;
      bar_valid       <= 1'b0;
      bar_group       <= '0;
      bar_key         <= '0;
    end else if (!running) begin
      busy <= 1'b0;
      if (stopped) begin
        bar_valid <= 1'b0;
      end
    end else if (raise) begin
      busy            <= 1'b1;
      candidate_tile  <= winner;
      candidate_phase <= phase[winner];
      candidate_group <= group[winner];
      counter         <= $signed({2'b00, tong_b});
    end else if (accept || dismiss) begin
      busy      <= 1'b0;
      bar_valid <= 1'b1;
      bar_group <= candidate_group;
      bar_key   <= {candidate_phase, candidate_tile};
    end else if (verify_hit) begin
      counter <= counter_next;
    end else if (bar_release) begin
      bar_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tong_cell_seen <= 1'b0;
      tong_last_seen <= 1'b0;
    end else begin
      tong_cell_seen <= cell_seen;
      tong_last_seen <= |last;
    end
  end

  // RECORD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (verify_hit) begin
      record_bin   <= {candidate_group, candidate_tile};
      record_phase <= candidate_phase;
      record_stat  <= stat[candidate_tile][31:7];
      record_noise <= noise[candidate_tile];
    end
  end

  // COUNTERS
  // Events are counted a cycle late to keep the counters' carry chains off the compare.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossings_seen <= '0;
      dropped_seen   <= '0;
      raise_seen     <= 1'b0;
      accept_seen    <= 1'b0;
      dismiss_seen   <= 1'b0;
    end else begin
      crossings_seen <= crossing_count;
      dropped_seen   <= dropped_count;
      raise_seen     <= raise;
      accept_seen    <= accept;
      dismiss_seen   <= dismiss;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_crossings  <= '0;
      cnt_dropped    <= '0;
      cnt_candidates <= '0;
      cnt_accepts    <= '0;
      cnt_dismisses  <= '0;
    end else if (clear) begin
      cnt_crossings  <= '0;
      cnt_dropped    <= '0;
      cnt_candidates <= '0;
      cnt_accepts    <= '0;
      cnt_dismisses  <= '0;
    end else begin
      cnt_crossings  <= cnt_crossings + 32'(crossings_seen);
      cnt_dropped    <= cnt_dropped + 32'(dropped_seen);
      cnt_candidates <= cnt_candidates + 32'(raise_seen);
      cnt_accepts    <= cnt_accepts + 32'(accept_seen);
      cnt_dismisses  <= cnt_dismisses + 32'(dismiss_seen);
    end
  end

endmodule
