// Earliest lag within half the peak magnitude
//
// The lag energy scans its totals from lag 0 once EMAX is final, and the
// first lag whose energy is at least a quarter of EMAX is the fine timing.
// The lag of EMAX always qualifies, so the search ends within the scan.
module peak_search (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_valid,
  input  logic [3:0]  scan_lag,
  input  logic [29:0] scan_total,
  input  logic [29:0] energy_max,

  output logic        done,
  output logic [3:0]  fine_timing,
  output logic [15:0] peak_energy
);

  logic hit;
  logic found;
  logic first_hit;

  assign hit = scan_valid && {scan_total, 2'b00} >= {2'b00, energy_max};
  assign first_hit = hit && (scan_lag == 4'd0 || !found);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      found <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= first_hit;
      if (scan_valid && scan_lag == 4'd0) begin
        found <= hit;
      end else if (hit) begin
        found <= 1'b1;
      end
    end
  end

  // EMAX is below 2^30, so the limit at 65535 never acts
  always_ff @(posedge clock) begin
    if (first_hit) begin
      fine_timing <= scan_lag;
      peak_energy <= energy_max[29:14];
    end
  end

endmodule
