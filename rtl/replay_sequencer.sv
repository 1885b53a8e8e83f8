// Replay slots, pass and dwell plan, and the broadcast registers to the tiles.
module replay_sequencer #(
  parameter int CORRELATORS = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  // run state and dwell configuration
  input  logic        stopped,
  input  logic        running,
  input  logic        stopping,
  input  logic        start_pulse,
  input  logic [3:0]  search_passes_m1,
  input  logic [3:0]  verify_passes_m1,
  input  logic [4:0]  groups_m1,
  output logic        replay_halted,
  output logic        slot_ended,

  // sample buffer
  input  logic        block_ready,
  input  logic        next_block_ready,
  input  logic [15:0] read_sample,
  output logic        read_enable,
  output logic [7:0]  read_address,
  output logic        read_release,

  // Gold generator
  input  logic        chip,
  output logic        chip_step,
  output logic        chip_restart,

  // Tong state
  input  logic        tong_busy,
  input  logic [4:0]  candidate_group,
  input  logic        tong_cell_seen,
  input  logic        tong_last_seen,

  // next assignment
  output logic        next_mode,
  output logic [4:0]  next_group,
  output logic        next_first,
  output logic        next_last,
  output logic        next_cell_seen,
  output logic        next_last_seen,

  // tile broadcast
  output logic        bc_valid,
  output logic [7:0]  bc_i,
  output logic [7:0]  bc_q,
  output logic [7:0]  bc_addr,
  output logic        bc_chip,
  output logic        bc_chip_valid,
  output logic [3:0]  bc_slot,
  output logic        bc_slot_first,
  output logic        bc_slot_last,
  output logic        asg_mode,
  output logic [4:0]  asg_group,
  output logic        asg_first,
  output logic        asg_last,
  output logic        cfg_init
);

  localparam int ACTIVE_SLOTS = (256 + CORRELATORS - 1) / CORRELATORS;
  localparam int PASS_SLOTS   = ACTIVE_SLOTS > 8 ? ACTIVE_SLOTS : 8;

  // replay read, cycle e
  logic       read_active;
  logic [7:0] read_index;
  logic [3:0] read_slot;
  logic       read_pass_first;
  logic [3:0] upcoming_slot;     // pass slot of the next slot to start
  logic [7:0] upcoming_base;     // its code base, modulo 256
  logic [2:0] upcoming_block_slot;
  logic       preload_active;
  logic [7:0] preload_index;

  logic       slot_end;
  logic       block_end;
  logic       pass_open;
  logic       source_ready;
  logic       slot_allowed;
  logic       start_slot;
  logic       pass_start;

  // broadcast pipeline, cycles e+1 and e+2
  logic       stage1_valid;
  logic       stage1_chip_valid;
  logic       stage1_chip;
  logic [7:0] stage1_addr;
  logic [3:0] stage1_slot;
  logic       stage1_first;
  logic       stage1_last;
  logic       stage1_pass_first;
  logic       stage2_valid;
  logic       stage2_chip_valid;
  logic       stage2_chip;
  logic [7:0] stage2_addr;
  logic [3:0] stage2_slot;
  logic       stage2_first;
  logic       stage2_last;
  logic       stage2_pass_first;

  // search plan and pass assignment
  logic [4:0] search_group;
  logic [3:0] search_pass;
  logic [3:0] verify_pass;
  logic       pass_mode;
  logic [4:0] pass_group;
  logic       pass_first;
  logic       pass_last;

  // SLOT SCHEDULE
  assign slot_end     = read_active && read_index == 8'hFF;
  assign block_end    = slot_end && upcoming_block_slot == 3'd0;
  assign pass_open    = upcoming_slot != 4'd0;
  assign source_ready = block_end ? next_block_ready : block_ready;
  assign slot_allowed = pass_open ? (running || stopping) : running;
  assign start_slot   = (!read_active || slot_end) && source_ready && slot_allowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active         <= 1'b0;
      read_index          <= '0;
      read_address        <= '0;
      read_slot           <= '0;
      read_pass_first     <= 1'b0;
      upcoming_slot       <= '0;
      upcoming_base       <= '0;
      upcoming_block_slot <= '0;
    end else if (stopped) begin
      read_active         <= 1'b0;
      read_index          <= '0;
      read_address        <= '0;
      read_slot           <= '0;
      read_pass_first     <= 1'b0;
      upcoming_slot       <= '0;
      upcoming_base       <= '0;
      upcoming_block_slot <= '0;
    end else if (start_slot) begin
      read_active         <= 1'b1;
      read_index          <= '0;
      read_address        <= upcoming_base;
      read_slot           <= upcoming_slot;
      read_pass_first     <= !pass_open;
      upcoming_block_slot <= upcoming_block_slot + 3'd1;
      if (upcoming_slot == 4'(PASS_SLOTS - 1)) begin
        upcoming_slot <= '0;
        upcoming_base <= '0;
      end else begin
        upcoming_slot <= upcoming_slot + 4'd1;
        upcoming_base <= upcoming_base + 8'(CORRELATORS);
      end
    end else if (slot_end) begin
      read_active <= 1'b0;
    end else if (read_active) begin
      read_index   <= read_index + 8'd1;
      read_address <= read_address + 8'd1;
    end
  end

  assign read_enable  = read_active;
  assign read_release = block_end;
  assign slot_ended   = slot_end;
  assign pass_start   = read_active && read_pass_first && read_index == 8'd0;

  // A stop ends once no slot can follow: the pass is over, or its next block will never fill.
  assign replay_halted = !read_active && (!pass_open || !block_ready);

  // DELAY LINE PRELOAD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preload_active <= 1'b0;
      preload_index  <= '0;
    end else if (start_pulse) begin
      preload_active <= 1'b1;
      preload_index  <= '0;
    end else if (preload_active) begin
      preload_index <= preload_index + 8'd1;
      if (preload_index == 8'hFF) begin
        preload_active <= 1'b0;
      end
    end
  end

  assign chip_step    = read_active || preload_active;
  assign chip_restart = read_active ? read_index == 8'hFF : (!preload_active || preload_index == 8'hFF);

  // SEARCH PLAN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_group <= '0;
      search_pass  <= '0;
    end else if (stopped) begin
      search_group <= '0;
      search_pass  <= '0;
    end else if (tong_busy) begin
      search_group <= candidate_group;
      search_pass  <= '0;
    end else if (pass_start && !next_mode) begin
      if (search_pass == search_passes_m1) begin
        search_pass  <= '0;
        search_group <= search_group == groups_m1 ? 5'd0 : search_group + 5'd1;
      end else begin
        search_pass <= search_pass + 4'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verify_pass <= '0;
    end else if (!tong_busy) begin
      verify_pass <= '0;
    end else if (pass_start && next_mode) begin
      verify_pass <= verify_pass == verify_passes_m1 ? 4'd0 : verify_pass + 4'd1;
    end
  end

  // NEXT ASSIGNMENT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_mode      <= 1'b0;
      next_group     <= '0;
      next_first     <= 1'b1;
      next_last      <= 1'b0;
      next_cell_seen <= 1'b0;
      next_last_seen <= 1'b0;
    end else begin
      next_mode      <= tong_busy;
      next_group     <= tong_busy ? candidate_group : search_group;
      next_first     <= tong_busy ? verify_pass == 4'd0 : search_pass == 4'd0;
      next_last      <= tong_busy ? verify_pass == verify_passes_m1 : search_pass == search_passes_m1;
      next_cell_seen <= tong_cell_seen;
      next_last_seen <= tong_last_seen;
    end
  end

  // PASS ASSIGNMENT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_mode  <= 1'b0;
      pass_group <= '0;
      pass_first <= 1'b0;
      pass_last  <= 1'b0;
    end else if (pass_start) begin
      pass_mode  <= next_mode;
      pass_group <= next_group;
      pass_first <= next_first;
      pass_last  <= next_last;
    end
  end

  // BROADCAST PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid      <= 1'b0;
      stage1_chip_valid <= 1'b0;
      stage1_chip       <= 1'b0;
      stage1_addr       <= '0;
      stage1_slot       <= '0;
      stage1_first      <= 1'b0;
      stage1_last       <= 1'b0;
      stage1_pass_first <= 1'b0;
      stage2_valid      <= 1'b0;
      stage2_chip_valid <= 1'b0;
      stage2_chip       <= 1'b0;
      stage2_addr       <= '0;
      stage2_slot       <= '0;
      stage2_first      <= 1'b0;
      stage2_last       <= 1'b0;
      stage2_pass_first <= 1'b0;
    end else begin
      stage1_valid      <= read_active;
      stage1_chip_valid <= chip_step;
      stage1_chip       <= chip;
      stage1_addr       <= read_address;
      stage1_slot       <= read_slot;
      stage1_first      <= read_active && read_index == 8'd0;
      stage1_last       <= slot_end;
      stage1_pass_first <= pass_start;
      stage2_valid      <= stage1_valid;
      stage2_chip_valid <= stage1_chip_valid;
      stage2_chip       <= stage1_chip;
      stage2_addr       <= stage1_addr;
      stage2_slot       <= stage1_slot;
      stage2_first      <= stage1_first;
      stage2_last       <= stage1_last;
      stage2_pass_first <= stage1_pass_first;
    end
  end

  // TILE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_valid      <= 1'b0;
      bc_i          <= '0;
      bc_q          <= '0;
      bc_addr       <= '0;
      bc_chip       <= 1'b0;
      bc_chip_valid <= 1'b0;
      bc_slot       <= '0;
      bc_slot_first <= 1'b0;
      bc_slot_last  <= 1'b0;
      asg_mode      <= 1'b0;
      asg_group     <= '0;
      asg_first     <= 1'b0;
      asg_last      <= 1'b0;
      cfg_init      <= 1'b0;
    end else begin
      bc_valid      <= stage2_valid;
      bc_i          <= read_sample[15:8];
      bc_q          <= read_sample[7:0];
      bc_addr       <= stage2_addr;
      bc_chip       <= stage2_chip;
      bc_chip_valid <= stage2_chip_valid;
      bc_slot       <= stage2_slot;
      bc_slot_first <= stage2_first;
      bc_slot_last  <= stage2_last;
      if (stage2_pass_first) begin
        asg_mode  <= pass_mode;
        asg_group <= pass_group;
        asg_first <= pass_first;
        asg_last  <= pass_last;
      end
      cfg_init <= start_pulse;
    end
  end

endmodule
