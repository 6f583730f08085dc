// Shared types and sizes
package marsabit_pkg;

  localparam int STREAMS = 64;
  localparam int SUBCHANNELS = 16;
  localparam int CHAINS = 4;

  // Configuration as copied into the core domain
  typedef struct packed {
    logic        enable;
    logic        half;
    logic [3:0]  shift;
    logic [7:0]  threshold;
    logic [19:0] power_floor;
    logic [2:0]  min_chains;
    logic [3:0]  hold_frames;
    logic [3:0]  grow_frames;
    logic [15:0] puncture;
    logic [4:0]  estimate_frames;
    logic [7:0]  capture_delay;
    logic [25:0] quiet_floor;
    logic [7:0]  quiet_frames;
    logic [15:0] holdoff_frames;
  } config_t;

  // Written as a concatenation in field order, because Icarus does not read a
  // named assignment pattern of a packed struct
  localparam config_t CONFIG_RESET = {
    1'b1,
    1'b0,
    4'd8,
    8'd128,
    20'd256,
    3'd2,
    4'd4,
    4'd2,
    16'h0000,
    5'd8,
    8'd67,
    26'd4096,
    8'd20,
    16'hFFFF
  };

  // Burst states, as read in STATUS.STATE
  typedef enum logic [2:0] {
    STATE_ARMED     = 3'd0,
    STATE_GROW      = 3'd1,
    STATE_GUARD     = 3'd2,
    STATE_ESTIMATE  = 3'd3,
    STATE_DELAY     = 3'd4,
    STATE_CAPTURE   = 3'd5,
    STATE_CORRELATE = 3'd6,
    STATE_QUIET     = 3'd7
  } burst_state_t;

endpackage
