// Ping-pong sample banks: block writer, replay read port and overrun accounting.
module sample_buffer (
  input  logic        clk,
  input  logic        rst_n,

  // sample port
  input  logic        smp_valid,
  input  logic [15:0] smp_data,

  // run state
  input  logic        accepting,
  input  logic        stopped,
  input  logic        clear,

  // replay port
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  input  logic        read_release,      // last read of the block's replay
  output logic        block_ready,       // the bank being replayed holds a block
  output logic        next_block_ready,  // the other bank holds a block
  output logic [15:0] read_sample,       // two cycles after its read

  // events and counters
  output logic        block_written,
  output logic        overrun_flag,
  output logic [31:0] cnt_overruns
);

  logic        sample_valid;
  logic [15:0] sample_data;
  logic        write_bank;
  logic [7:0]  write_address;
  logic        read_bank;
  logic [1:0]  bank_full;
  logic        write_enable;
  logic        overrun;
  logic [1:0]  read_bank_pipe;

  logic [1:0]  bank_enable;
  logic [1:0]  bank_write;
  logic [1:0]  bank_read;
  logic [7:0]  bank_address [2];
  logic [15:0] bank_read_data [2];
  logic [15:0] bank_sample [2];

  // PORT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_data <= smp_data;
  end

  // WRITER
  assign write_enable = sample_valid && accepting && !bank_full[write_bank];
  assign overrun      = sample_valid && accepting && bank_full[write_bank];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank    <= 1'b0;
      write_address <= '0;
      read_bank     <= 1'b0;
      bank_full     <= '0;
      block_written <= 1'b0;
    end else if (stopped) begin
      write_bank    <= 1'b0;
      write_address <= '0;
      read_bank     <= 1'b0;
      bank_full     <= '0;
      block_written <= 1'b0;
    end else begin
      block_written <= write_enable && write_address == 8'hFF;
      if (write_enable) begin
        write_address <= write_address + 8'd1;
        if (write_address == 8'hFF) begin
          bank_full[write_bank] <= 1'b1;
          write_bank            <= !write_bank;
        end
      end
      if (read_release) begin
        bank_full[read_bank] <= 1'b0;
        read_bank            <= !read_bank;
      end
    end
  end

  assign block_ready      = bank_full[read_bank];
  assign next_block_ready = bank_full[!read_bank];

  // OVERRUNS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_flag <= 1'b0;
      cnt_overruns <= '0;
    end else if (clear) begin
      overrun_flag <= 1'b0;
      cnt_overruns <= '0;
    end else if (overrun) begin
      overrun_flag <= 1'b1;
      cnt_overruns <= cnt_overruns + 32'd1;
    end
  end

  // SAMPLE BANKS
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_write[b]   = write_enable && write_bank == 1'(b);
    assign bank_read[b]    = read_enable && read_bank == 1'(b);
    assign bank_enable[b]  = bank_write[b] || bank_read[b];
    assign bank_address[b] = bank_write[b] ? write_address : read_address;

    sram_256x16 u_bank (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (sample_data),
      .read_data  (bank_read_data[b])
    );

    // The macro's clock to output leaves no time for the bank select, so each bank has its own register.
    always_ff @(posedge clk) begin
      bank_sample[b] <= bank_read_data[b];
    end

    bank_access : assert property (@(posedge clk) disable iff (!rst_n) !(bank_write[b] && bank_read[b]));
  end

  // READ PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank_pipe <= '0;
    end else begin
      read_bank_pipe <= {read_bank_pipe[0], read_bank};
    end
  end

  assign read_sample = read_bank_pipe[1] ? bank_sample[1] : bank_sample[0];

  read_full : assert property (@(posedge clk) disable iff (!rst_n) read_enable |-> bank_full[read_bank]);

endmodule
