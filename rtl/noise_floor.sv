// Noise entries: censored mean of a completed search dwell, initialisation sweep and the noise SRAM.
module noise_floor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        init,          // write every entry
  input  logic [15:0] init_value,
  input  logic        cell_request,  // read for a last-pass cell
  input  logic [7:0]  cell_address,
  input  logic        dwell_done,
  input  logic [4:0]  dwell_group,
  output logic        held_read,
  output logic [7:0]  held_address,
  input  logic [31:0] held_data,
  output logic [15:0] cell_noise
);

  typedef enum logic [2:0] {
    UPDATE_IDLE,
    UPDATE_READ,
    UPDATE_FETCH,
    UPDATE_COMPUTE,
    UPDATE_WRITE
  } update_state_t;

  // INITIALISATION SWEEP
  logic       init_busy;
  logic [7:0] init_address;
  logic       init_grant;

  assign init_grant = init_busy & ~cell_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy <= 1'b0;
      init_address <= '0;
    end else if (init) begin
      init_busy <= 1'b1;
      init_address <= '0;
    end else if (init_grant) begin
      init_address <= init_address + 8'd1;
      if (init_address == 8'hFF) begin
        init_busy <= 1'b0;
      end
    end
  end

  // PASS CONTROL
  logic          pass_busy;
  logic          pass_reading;
  logic [7:0]    pass_address;
  logic [4:0]    pass_group;
  logic          pass_start;
  update_state_t update_state;
  logic [2:0]    update_region;
  logic          update_grant;
  logic          m_load;

  // A dwell that completes during the sweep is dropped, because every entry is being reset.
  assign pass_start = dwell_done & ~init_busy & ~init;
  assign held_read = pass_reading;
  assign held_address = pass_address;
  assign update_grant = ~cell_request & ~init_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_busy <= 1'b0;
      pass_reading <= 1'b0;
      pass_address <= '0;
      pass_group <= '0;
    end else if (init) begin
      pass_busy <= 1'b0;
      pass_reading <= 1'b0;
    end else if (pass_start) begin
      pass_busy <= 1'b1;
      pass_reading <= 1'b1;
      pass_address <= '0;
      pass_group <= dwell_group;
    end else begin
      if (pass_reading) begin
        pass_address <= pass_address + 8'd1;
        if (pass_address == 8'hFF) begin
          pass_reading <= 1'b0;
        end
      end
      if (update_state == UPDATE_WRITE && update_grant && update_region == 3'd7) begin
        pass_busy <= 1'b0;
      end
    end
  end

  // READ PIPELINE FLAGS
  logic       s1_valid;
  logic       s2_valid;
  logic       s3_valid;
  logic       s4_valid;
  logic       s5_valid;
  logic [7:0] s1_address;
  logic [7:0] s2_address;
  logic [7:0] s3_address;
  logic [7:0] s4_address;
  logic [2:0] s5_region;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s1_address <= '0;
      s2_address <= '0;
      s3_address <= '0;
      s4_address <= '0;
      s5_region <= '0;
    end else if (init) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
    end else begin
      s1_valid <= pass_reading;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid & (s4_address[4:0] == 5'd31);
      s1_address <= pass_address;
      s2_address <= s1_address;
      s3_address <= s2_address;
      s4_address <= s3_address;
      s5_region <= s4_address[7:5];
    end
  end

  assign m_load = s5_valid;

  // DATAPATH CLOCK
  logic pass_clk;

  clock_gate u_pass_gate (.clk(clk), .enable(pass_busy), .test_enable(scan_en), .gated_clk(pass_clk));

  // FOUR LARGEST OF THE REGION
  logic [31:0] largest [4];
  logic [31:0] current [4];
  logic [3:0]  above;
  logic [31:0] evicted;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      current[n] = (s2_address[4:0] == 5'd0) ? 32'd0 : largest[n];
      above[n] = held_data > current[n];
    end
  end

  always_ff @(posedge pass_clk) begin
    largest[0] <= above[0] ? held_data : current[0];
    largest[1] <= above[0] ? current[0] : (above[1] ? held_data : current[1]);
    largest[2] <= above[1] ? current[1] : (above[2] ? held_data : current[2]);
    largest[3] <= above[2] ? current[2] : (above[3] ? held_data : current[3]);
    evicted <= above[3] ? current[3] : held_data;
  end

  // SUM OF THE OTHER 28
  logic [36:0] censored_sum;

  always_ff @(posedge pass_clk) begin
    censored_sum <= ((s3_address[4:0] == 5'd0) ? 37'd0 : censored_sum) + {5'd0, evicted};
  end

  // SCALING BY 2341 / 2^20
  logic [47:0] scaled_high;
  logic [47:0] scaled_low;
  logic [28:0] scaled;
  logic [15:0] region_mean;

  always_ff @(posedge pass_clk) begin
    scaled_high <= {censored_sum, 11'd0} + {3'd0, censored_sum, 8'd0};
    scaled_low <= {6'd0, censored_sum, 5'd0} + {9'd0, censored_sum, 2'd0} + {11'd0, censored_sum};
  end

  assign scaled = 29'(({1'b0, scaled_high} + {1'b0, scaled_low}) >> 20);

  always_ff @(posedge pass_clk) begin
    if (m_load) begin
      region_mean <= (scaled[28:16] != '0) ? 16'hFFFF : scaled[15:0];
    end
  end

  // ENTRY UPDATE
  logic [15:0] noise_data;
  logic        read_done;
  logic signed [16:0] mean_wide;
  logic signed [16:0] entry_wide;
  logic signed [16:0] difference;
  logic [15:0] updated;
  logic [15:0] new_entry;

  assign mean_wide = {1'b0, region_mean};
  assign entry_wide = {1'b0, noise_data};
  assign difference = mean_wide - entry_wide;
  assign updated = 16'(entry_wide + (difference >>> 2));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_state <= UPDATE_IDLE;
      update_region <= '0;
    end else if (init) begin
      update_state <= UPDATE_IDLE;
    end else begin
      case (update_state)
        UPDATE_IDLE: begin
          if (m_load) begin
            update_state <= UPDATE_READ;
            update_region <= s5_region;
          end
        end
        UPDATE_READ: begin
          if (update_grant) begin
            update_state <= UPDATE_FETCH;
          end
        end
        UPDATE_FETCH: begin
          update_state <= UPDATE_COMPUTE;
        end
        UPDATE_COMPUTE: begin
          update_state <= UPDATE_WRITE;
        end
        UPDATE_WRITE: begin
          if (update_grant) begin
            update_state <= UPDATE_IDLE;
          end
        end
        default: begin
          update_state <= UPDATE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge pass_clk) begin
    if (update_state == UPDATE_COMPUTE) begin
      new_entry <= updated;
    end
  end

  // NOISE SRAM
  logic        noise_enable;
  logic        noise_write;
  logic [7:0]  noise_address;
  logic [15:0] noise_write_data;
  logic [15:0] noise_output;
  logic        update_access;
  logic        noise_clk;

  assign update_access = update_grant & ((update_state == UPDATE_READ) | (update_state == UPDATE_WRITE));
  assign noise_enable = cell_request | init_busy | update_access;
  assign noise_write = ~cell_request & (init_busy | (update_state == UPDATE_WRITE));
  assign noise_write_data = init_busy ? init_value : new_entry;

  always_comb begin
    if (cell_request) begin
      noise_address = cell_address;
    end else if (init_busy) begin
      noise_address = init_address;
    end else begin
      noise_address = {pass_group, update_region};
    end
  end

  sram_256x16 u_noise (
    .clk        (clk),
    .enable     (noise_enable),
    .write      (noise_write),
    .address    (noise_address),
    .write_data (noise_write_data),
    .read_data  (noise_output)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= noise_enable & ~noise_write;
    end
  end

  clock_gate u_noise_gate (.clk(clk), .enable(read_done), .test_enable(scan_en), .gated_clk(noise_clk));

  // Macro output is registered before any logic, and this register is also the cell's noise output.
  always_ff @(posedge noise_clk) begin
    noise_data <= noise_output;
  end

  assign cell_noise = noise_data;

  pass_done_before_swap: assert property (@(posedge clk) disable iff (!rst_n)
    !(dwell_done && pass_busy));

endmodule
