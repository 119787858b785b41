// ============================================================================
// abd_ring.sv  register ring segment and configuration crossing
// ============================================================================

module abd_ring
  import abd_pkg::*;
(
  input  logic                             clk_ring,
  input  logic                             ring_rst_n,
  input  logic                             ring_in,
  input  logic                             ring_shift,
  input  logic                             ring_load,
  output logic                             ring_out,

  input  logic                             clk,
  input  logic                             rst_n,

  input  logic [15:0]                      detect_count,
  input  logic [7:0]                       drop_count,
  input  logic [7:0]                       stall_count,

  output logic                             config_echo,
  output logic [3:0]                       config_carrier_enable,
  output logic [3:0]                       config_kp_shift,
  output logic [3:0]                       config_ki_shift,
  output logic [3:0][7:0]                  config_threshold,
  output logic [3:0][7:0]                  config_slot_mask,
  output logic [HYPOTHESES-1:0][15:0]      config_frequency
);

  // ==========================================================================
  // Segment layout
  // ==========================================================================

  localparam int SEGMENT_BITS = 109 + 16 * HYPOTHESES;
  localparam int STATUS_BITS  = 32;

  // Step of (2h - H + 1) x 250 Hz in units of 2^-20 cycle per sample at
  // 13 MHz / 24, that is x 250 x 2^20 x 24 / 13e6, rounded half away from zero
  function automatic logic [15:0] default_frequency(int h);
    longint spacing;
    longint scaled;
    spacing = longint'(2 * h) - longint'(HYPOTHESES) + 64'sd1;
    scaled  = spacing * 64'sd6291456000;
    if (spacing < 0) begin
      return 16'((scaled - 64'sd6500000) / 64'sd13000000);
    end
    return 16'((scaled + 64'sd6500000) / 64'sd13000000);
  endfunction

  function automatic logic [SEGMENT_BITS-1:STATUS_BITS] configuration_default();
    logic [SEGMENT_BITS-1:STATUS_BITS] value;
    value        = '0;
    value[36:33] = 4'b1111;
    value[40:37] = 4'd4;
    value[44:41] = 4'd12;
    for (int c = 0; c < 4; c++) begin
      value[45 + 8 * c +: 8] = 8'd144;
      value[77 + 8 * c +: 8] = 8'b00000001;
    end
    for (int h = 0; h < HYPOTHESES; h++) begin
      value[109 + 16 * h +: 16] = default_frequency(h);
    end
    return value;
  endfunction

  localparam logic [SEGMENT_BITS-1:STATUS_BITS] CONFIGURATION_DEFAULT = configuration_default();

  // ==========================================================================
  // Ring domain
  // ==========================================================================

  logic [SEGMENT_BITS-1:0]            segment;
  logic [SEGMENT_BITS-1:STATUS_BITS]  configuration;
  logic                               load_toggle;
  logic                               first_edge;
  logic [STATUS_BITS-1:0]             status_snapshot;

  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      segment       <= {CONFIGURATION_DEFAULT, {STATUS_BITS{1'b0}}};
      configuration <= CONFIGURATION_DEFAULT;
    end else if (ring_load) begin
      segment[STATUS_BITS-1:0] <= status_snapshot;
      configuration            <= segment[SEGMENT_BITS-1:STATUS_BITS];
    end else if (ring_shift) begin
      segment <= {ring_in, segment[SEGMENT_BITS-1:1]};
    end
  end

  assign ring_out = segment[0];

  // The first edge after the ring reset signals one copy of the defaults
  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      load_toggle <= 1'b0;
      first_edge  <= 1'b1;
    end else begin
      load_toggle <= load_toggle ^ (ring_load | first_edge);
      first_edge  <= 1'b0;
    end
  end

  // ==========================================================================
  // Core domain
  // ==========================================================================

  logic                               toggle_synced;
  logic                               toggle_seen;
  logic                               ring_running;
  logic                               ring_running_last;
  logic [1:0]                         startup_count;
  logic                               copy_request;
  logic [1:0]                         sample_age;
  logic                               commit;
  logic [SEGMENT_BITS-1:STATUS_BITS]  configuration_sample;
  logic [SEGMENT_BITS-1:STATUS_BITS]  configuration_copy;

  abd_sync u_toggle_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (load_toggle),
    .data_out (toggle_synced)
  );

  abd_sync u_running_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (ring_rst_n),
    .data_out (ring_running)
  );

  // A ring in reset holds its toggle at 0, so the core expects 0 when the ring
  // returns, and the clear of a toggle at 1 is never taken for a load. After a
  // core reset the copy waits for both synchronizers to refill.
  assign copy_request = ring_running & ((toggle_synced != toggle_seen) | (startup_count == 2'd2));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen       <= 1'b0;
      ring_running_last <= 1'b0;
      startup_count     <= 2'd0;
    end else begin
      toggle_seen       <= ring_running & toggle_synced;
      ring_running_last <= ring_running;
      if (startup_count != 2'd3) begin
        startup_count <= startup_count + 2'd1;
      end
    end
  end

  // The ring's registers are sampled every cycle until a copy is due, so the
  // sample kept is the one taken as the synchronized toggle arrived, a clk
  // cycle or more after the load. A ring reset that could have met that
  // sample shows on ring_running within two more cycles, and the sample is
  // then dropped, so a copy never holds bits that the reset was clearing.
  always_ff @(posedge clk) begin
    if (!copy_request && sample_age == 2'd0) begin
      configuration_sample <= configuration;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_age <= 2'd0;
    end else if (!ring_running || sample_age == 2'd2) begin
      sample_age <= 2'd0;
    end else if (copy_request || sample_age != 2'd0) begin
      sample_age <= sample_age + 2'd1;
    end
  end

  assign commit = ring_running & (sample_age == 2'd2);

  // Copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      configuration_copy <= CONFIGURATION_DEFAULT;
    end else if (commit) begin
      configuration_copy <= configuration_sample;
    end
  end

  // Each copy captures the counters, and so does a ring reset, which may have
  // cleared the toggle of a load before the core saw it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_snapshot <= '0;
    end else if (commit || (ring_running_last && !ring_running)) begin
      status_snapshot <= {stall_count, drop_count, detect_count};
    end
  end

  // ==========================================================================
  // Fields
  // ==========================================================================

  assign config_echo           = configuration_copy[32];
  assign config_carrier_enable = configuration_copy[36:33];
  assign config_kp_shift       = configuration_copy[40:37];
  assign config_ki_shift       = configuration_copy[44:41];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      config_threshold[c] = configuration_copy[45 + 8 * c +: 8];
      config_slot_mask[c] = configuration_copy[77 + 8 * c +: 8];
    end
    for (int h = 0; h < HYPOTHESES; h++) begin
      config_frequency[h] = configuration_copy[109 + 16 * h +: 16];
    end
  end

endmodule
