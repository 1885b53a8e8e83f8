// Four-entry detection queue with sequence numbers and a loss counter.
module detection_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  // accepted record
  input  logic        record_valid,
  input  logic [6:0]  record_bin,
  input  logic [7:0]  record_phase,
  input  logic [24:0] record_stat,
  input  logic [15:0] record_noise,

  // detection port
  output logic        det_valid,
  output logic [63:0] det_data,
  input  logic        det_ready,

  output logic [31:0] cnt_lost
);

  logic [7:0]            sequence_number;
  logic [3:0]            entry_valid;
  logic [3:0][63:0]      entry_data;
  logic                  pop;
  logic [1:0][3:0]       kept_valid;  // by det_ready
  logic [1:0][3:0][63:0] kept_data;   // by det_ready
  logic [1:0]            store;       // by det_ready
  logic [1:0]            loss;        // by det_ready
  logic [1:0][3:0]       next_valid;  // by det_ready
  logic [1:0][3:0][63:0] next_data;   // by det_ready
  logic                  lost;
  logic                  lost_seen;
  logic [63:0]           record;

  // ENTRIES KEPT
  // The head entry is the port register, so the queue shifts towards it on a pop.
  // Build the next state for both values of det_ready from the registers and the record, and let
  // det_ready pick one just before the flops, because it arrives late from outside the chip.
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int i = 0; i < 4; i++) begin
        if (r == 1 && entry_valid[0]) begin
          kept_valid[r][i] = i < 3 ? entry_valid[(i + 1) % 4] : 1'b0;
          kept_data[r][i]  = entry_data[(i + 1) % 4];
        end else begin
          kept_valid[r][i] = entry_valid[i];
          kept_data[r][i]  = entry_data[i];
        end
      end
    end
  end

  assign record = {sequence_number, record_bin, record_phase, record_stat, record_noise};

  // NEXT ENTRIES
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      loss[r]  = record_valid && kept_valid[r][3];
      store[r] = record_valid && !kept_valid[r][3];
      for (int i = 0; i < 4; i++) begin
        next_valid[r][i] = kept_valid[r][i] || (store[r] && (i == 0 || kept_valid[r][(i + 3) % 4]));
        if (store[r] && !kept_valid[r][i] && (i == 0 || kept_valid[r][(i + 3) % 4])) begin
          next_data[r][i] = record;
        end else begin
          next_data[r][i] = kept_data[r][i];
        end
      end
    end
  end

  assign lost = loss[det_ready];

  // ENTRIES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= next_valid[det_ready];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_data <= '0;
    end else begin
      entry_data <= next_data[det_ready];
    end
  end

  assign det_valid = entry_valid[0];
  assign det_data  = entry_data[0];

  // SEQUENCE AND LOSS
  // A loss is counted a cycle late to keep det_ready off the counter's carry chain.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_number <= '0;
      lost_seen       <= 1'b0;
      cnt_lost        <= '0;
    end else begin
      lost_seen <= lost;
      if (record_valid) begin
        sequence_number <= sequence_number + 8'd1;
      end
      if (clear) begin
        cnt_lost <= '0;
      end else if (lost_seen) begin
        cnt_lost <= cnt_lost + 32'd1;
      end
    end
  end

  // QUEUE CHECKS
  assign pop = entry_valid[0] && det_ready;

  /* verilator lint_off SYNCASYNCNET */
  entries_packed : assert property (@(posedge clk) disable iff (!rst_n) entry_valid inside {4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111});
  no_overflow    : assert property (@(posedge clk) disable iff (!rst_n) !(record_valid && entry_valid == 4'b1111 && !pop && !lost));
  /* verilator lint_on SYNCASYNCNET */

endmodule
