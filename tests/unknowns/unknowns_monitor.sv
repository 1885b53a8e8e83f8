// Counts unknown control outputs of the top after reset, beside the top-level bench.
module unknowns_monitor (
  input logic        clk,
  input logic        hclk,
  input logic        rst_n,
  input logic        hresetn,
  input logic        det_valid,
  input logic [63:0] det_data,
  input logic        ahb_hreadyout,
  input logic        ahb_hresp,
  input logic [19:0] scan_out
);

  localparam int SETTLE = 4;  // edges after release, beyond the rst_n synchronizer

  int clk_after_reset = 0;
  int hclk_after_reset = 0;
  int clk_edges = 0;
  int hclk_edges = 0;
  int records = 0;
  int unknown_valid = 0;
  int unknown_data = 0;
  int unknown_scan = 0;
  int unknown_ready = 0;
  int unknown_response = 0;
  int failures = 0;
  real first_unknown_ns = -1.0;
  string first_unknown = "";

  function automatic void note(input string name, input int count);
    if (count == 1 && first_unknown_ns < 0.0) begin
      first_unknown_ns = $realtime;
      first_unknown = name;
    end
  endfunction

  // CLK OUTPUTS
  always @(posedge clk) begin
    if (clk_after_reset < SETTLE) begin
      clk_after_reset <= rst_n === 1'b1 ? clk_after_reset + 1 : 0;
    end else begin
      clk_edges++;
      if ($isunknown(det_valid)) begin
        unknown_valid++;
        note("det_valid", unknown_valid);
      end
      if (det_valid === 1'b1) begin
        records++;
        if ($isunknown(det_data)) begin
          unknown_data++;
          note("det_data", unknown_data);
        end
      end
      if ($isunknown(scan_out)) begin
        unknown_scan++;
        note("scan_out", unknown_scan);
      end
    end
  end

  // HCLK OUTPUTS
  always @(posedge hclk) begin
    if (hclk_after_reset < SETTLE) begin
      hclk_after_reset <= hresetn === 1'b1 ? hclk_after_reset + 1 : 0;
    end else begin
      hclk_edges++;
      if ($isunknown(ahb_hreadyout)) begin
        unknown_ready++;
        note("ahb_hreadyout", unknown_ready);
      end
      if ($isunknown(ahb_hresp)) begin
        unknown_response++;
        note("ahb_hresp", unknown_response);
      end
    end
  end

  function automatic void judge(input string name, input int unknown, input int edges, input string clock);
    if (unknown == 0 && edges > 0) begin
      $display("PASS %s known at all %0d %s edges after reset", name, edges, clock);
    end else begin
      $display("FAIL %s unknown at %0d of %0d %s edges after reset", name, unknown, edges, clock);
      failures++;
    end
  endfunction

  // RESULTS
  // A run with no record leaves det_data unjudged, which fails.
  final begin
    judge("det_valid", unknown_valid, clk_edges, "clk");
    judge("det_data while det_valid", unknown_data, records, "clk");
    judge("scan_out", unknown_scan, clk_edges, "clk");
    judge("ahb_hreadyout", unknown_ready, hclk_edges, "hclk");
    judge("ahb_hresp", unknown_response, hclk_edges, "hclk");
    if (first_unknown_ns >= 0.0) begin
      $display("first unknown: %s at %0.1f ns", first_unknown, first_unknown_ns);
    end
    $display("UNKNOWNS %s %0d of 5 outputs failed", failures == 0 ? "PASS" : "FAIL", failures);
  end

endmodule

bind acq_tb unknowns_monitor u_unknowns (.*);
