// Per-lag energy of the cross-correlation
//
// The lane results arrive one entry a cycle from the result chain, in entry
// order. Each is rounded to 12 bits per component, squared and, when its
// subchannel is in the mask, added into ETOT of its lag in two 15-bit halves.
// Each half is read one stage ahead of its add, which is safe because
// consecutive entries never share a lag. Because ETOT only grows, EMAX is the
// running maximum of the written totals. After the last entry the totals are
// scanned from lag 0 through the same read registers for the peak search.
module lag_energy (
  input  logic              clock,
  input  logic              reset_n,
  input  logic              clear,
  input  logic              unload,
  input  logic [10:0]       entry_count,
  input  logic [15:0]       mask,
  input  logic [35:0]       result,

  output logic              scanning,
  output logic              scan_valid,
  output logic [3:0]        scan_lag,
  output logic [29:0]       scan_total,
  output logic [29:0]       energy_max
);

  function automatic logic signed [11:0] round_result(input logic signed [17:0] sum);
    logic signed [12:0] rounded;
    rounded = 13'((19'(sum) + 19'sd32) >>> 6);
    if (rounded > 13'sd2047) begin
      return 12'sd2047;
    end
    if (rounded < -13'sd2048) begin
      return -12'sd2048;
    end
    return rounded[11:0];
  endfunction

  // Entry number
  logic [10:0] entry;
  logic        entry_valid;
  logic        entry_last;

  always_ff @(posedge clock) begin
    if (clear) begin
      entry <= '0;
    end else if (unload) begin
      entry <= entry + 11'd1;
    end
  end

  assign entry_valid = unload && entry < entry_count;
  assign entry_last = entry_valid && entry == entry_count - 11'd1;

  // Rounding to 12 bits
  logic signed [11:0] round_real;
  logic signed [11:0] round_imag;
  logic [3:0]         round_lag;
  logic               round_add;
  logic               round_last;

  always_ff @(posedge clock) begin
    round_real <= round_result(result[17:0]);
    round_imag <= round_result(result[35:18]);
    round_lag <= entry[3:0];
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      round_add <= 1'b0;
      round_last <= 1'b0;
    end else begin
      round_add <= entry_valid && mask[entry[9:6]];
      round_last <= entry_last;
    end
  end

  // Squares in partial products on 6-bit halves
  logic [10:0]        real_high_square;
  logic signed [11:0] real_cross;
  logic [11:0]        real_low_square;
  logic [10:0]        imag_high_square;
  logic signed [11:0] imag_cross;
  logic [11:0]        imag_low_square;
  logic [3:0]         square_lag;
  logic               square_add;
  logic               square_last;

  always_ff @(posedge clock) begin
    real_high_square <= $signed(round_real[11:6]) * $signed(round_real[11:6]);
    real_cross <= $signed(round_real[11:6]) * $signed({1'b0, round_real[5:0]});
    real_low_square <= round_real[5:0] * round_real[5:0];
    imag_high_square <= $signed(round_imag[11:6]) * $signed(round_imag[11:6]);
    imag_cross <= $signed(round_imag[11:6]) * $signed({1'b0, round_imag[5:0]});
    imag_low_square <= round_imag[5:0] * round_imag[5:0];
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      square_add <= 1'b0;
      square_last <= 1'b0;
    end else begin
      square_add <= round_add;
      square_last <= round_last;
    end
  end

  // Entry energy
  logic [23:0]        energy_sum;
  logic [23:0]        energy;
  logic [3:0]         energy_lag;
  logic               energy_add;
  logic               energy_last;

  always_comb begin
    energy_sum = 24'({real_high_square, 12'd0}) + (24'(real_cross) << 7) + 24'(real_low_square)
               + 24'({imag_high_square, 12'd0}) + (24'(imag_cross) << 7) + 24'(imag_low_square);
  end

  always_ff @(posedge clock) begin
    energy <= energy_sum;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      energy_add <= 1'b0;
      energy_last <= 1'b0;
    end else begin
      energy_add <= square_add;
      energy_last <= square_last;
    end
  end

  // Lags of the reads; the scan drives both read stages with the same lag
  logic       written_last;
  logic [3:0] scan_next;

  assign scan_next = written_last ? 4'd0 : square_lag + 4'd1;

  always_ff @(posedge clock) begin
    if (written_last || scanning) begin
      square_lag <= scan_next;
      energy_lag <= scan_next;
    end else begin
      square_lag <= round_lag;
      energy_lag <= square_lag;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      scanning <= 1'b0;
      scan_valid <= 1'b0;
    end else begin
      scan_valid <= scanning;
      if (written_last) begin
        scanning <= 1'b1;
      end else if (square_lag == 4'd15) begin
        scanning <= 1'b0;
      end
    end
  end

  // Totals per lag, low half then high half
  logic [15:0][14:0] total_low;
  logic [15:0][14:0] total_high;
  logic [14:0]       low_read;
  logic [14:0]       high_read;
  logic [15:0]       low_sum;

  always_ff @(posedge clock) begin
    low_read <= total_low[square_lag];
    high_read <= total_high[energy_lag];
    scan_lag <= square_lag;
  end

  assign scan_total = {high_read, low_read};
  assign low_sum = low_read + energy[14:0];

  always_ff @(posedge clock) begin
    if (clear) begin
      total_low <= '0;
    end else if (energy_add) begin
      total_low[energy_lag] <= low_sum[14:0];
    end
  end

  logic [14:0] low_written;
  logic        low_carry;
  logic [8:0]  high_energy;
  logic [3:0]  high_lag;
  logic        high_add;
  logic        high_last;

  always_ff @(posedge clock) begin
    low_written <= low_sum[14:0];
    low_carry <= low_sum[15];
    high_energy <= energy[23:15];
    high_lag <= energy_lag;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      high_add <= 1'b0;
      high_last <= 1'b0;
    end else begin
      high_add <= energy_add;
      high_last <= energy_last;
    end
  end

  logic [14:0] high_sum;
  logic [29:0] written;
  logic        written_add;

  assign high_sum = high_read + 15'(high_energy) + 15'(low_carry);

  always_ff @(posedge clock) begin
    if (clear) begin
      total_high <= '0;
    end else if (high_add) begin
      total_high[high_lag] <= high_sum;
    end
  end

  always_ff @(posedge clock) begin
    written <= {high_sum, low_written};
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      written_add <= 1'b0;
      written_last <= 1'b0;
    end else begin
      written_add <= high_add;
      written_last <= high_last;
    end
  end

  // Running maximum
  always_ff @(posedge clock) begin
    if (clear) begin
      energy_max <= '0;
    end else if (written_add && written > energy_max) begin
      energy_max <= written;
    end
  end

endmodule
