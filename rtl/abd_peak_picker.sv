// ============================================================================
// abd_peak_picker.sv  largest metric code and threshold compare
// ============================================================================

module abd_peak_picker
  import abd_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  input  logic [7:0]       threshold,

  output logic             read_enable,
  output logic [7:0]       read_row,
  input  logic [1:0][31:0] read_data,

  output logic             done,
  output logic [7:0]       peak_code,
  output logic [2:0]       peak_hypothesis,
  output logic             peak_parity,
  output logic [7:0]       peak_position,
  output logic             peak_detect
);

  localparam int PAIRS = LANE_PAIRS;

  // ==========================================================================
  // Row sequence
  // ==========================================================================

  // Rows run pair by pair, parity 0 before 1 and a ascending, which is the
  // order of the tie rules, so a later equal code only wins from a smaller
  // hypothesis.
  logic       running;
  logic [1:0] pair;
  logic       parity;
  logic [5:0] quad;
  logic       last_read;

  assign last_read = (pair == 2'(PAIRS - 1)) & parity & (quad == 6'(PARITY_ROWS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      pair        <= '0;
      parity      <= 1'b0;
      quad        <= '0;
      read_enable <= 1'b0;
      read_row    <= '0;
    end else if (start) begin
      running     <= 1'b1;
      pair        <= '0;
      parity      <= 1'b0;
      quad        <= '0;
      read_enable <= 1'b0;
      read_row    <= '0;
    end else if (running) begin
      read_enable <= 1'b1;
      read_row    <= read_enable ? read_row + 8'd1 : 8'd0;
      if (read_enable) begin
        if (last_read) begin
          running     <= 1'b0;
          read_enable <= 1'b0;
        end
        if (quad == 6'(PARITY_ROWS - 1)) begin
          quad   <= '0;
          parity <= ~parity;
          if (parity) begin
            pair <= pair + 2'd1;
          end
        end else begin
          quad <= quad + 6'd1;
        end
      end
    end else begin
      read_enable <= 1'b0;
    end
  end

  // ==========================================================================
  // Row tags, delayed to meet the captured data
  // ==========================================================================

  typedef struct packed {
    logic       valid;
    logic       last;
    logic [1:0] pair;
    logic       parity;
    logic [5:0] quad;
  } tag_t;

  tag_t read_tag;
  tag_t latched_tag;
  tag_t captured_tag;

  assign read_tag.valid  = read_enable;
  assign read_tag.last   = read_enable & last_read;
  assign read_tag.pair   = pair;
  assign read_tag.parity = parity;
  assign read_tag.quad   = quad;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latched_tag  <= '0;
      captured_tag <= '0;
    end else begin
      latched_tag  <= read_tag;
      captured_tag <= latched_tag;
    end
  end

  // ==========================================================================
  // Largest byte of each macro, smallest a on ties
  // ==========================================================================

  tag_t            word_tag;
  logic [1:0][7:0] word_code;
  logic [1:0][1:0] word_byte;

  for (genvar m = 0; m < 2; m++) begin : g_word
    logic [7:0] low_code;
    logic [7:0] high_code;
    logic       low_byte;
    logic       high_byte;
    logic       high_wins;

    assign low_byte  = read_data[m][15:8]  > read_data[m][7:0];
    assign high_byte = read_data[m][31:24] > read_data[m][23:16];
    assign low_code  = low_byte  ? read_data[m][15:8]  : read_data[m][7:0];
    assign high_code = high_byte ? read_data[m][31:24] : read_data[m][23:16];
    assign high_wins = high_code > low_code;

    always_ff @(posedge clk) begin
      word_code[m] <= high_wins ? high_code : low_code;
      word_byte[m] <= high_wins ? {1'b1, high_byte} : {1'b0, low_byte};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_tag <= '0;
    end else begin
      word_tag <= captured_tag;
    end
  end

  // ==========================================================================
  // Running peak
  // ==========================================================================

  logic       odd_present;
  logic       odd_wins;
  logic [7:0] candidate_code;
  logic [2:0] candidate_hypothesis;
  logic [7:0] candidate_position;
  logic       candidate_wins;

  // Odd lanes exist in every pair but the last one of an odd lane count.
  assign odd_present = (HYPOTHESES % 2 == 0) | (word_tag.pair != 2'(PAIRS - 1));
  assign odd_wins    = odd_present & (word_code[1] > word_code[0]);

  assign candidate_code       = odd_wins ? word_code[1] : word_code[0];
  assign candidate_hypothesis = {word_tag.pair, odd_wins};
  assign candidate_position   = {word_tag.quad, odd_wins ? word_byte[1] : word_byte[0]};
  assign candidate_wins       = (candidate_code > peak_code)
                              | ((candidate_code == peak_code) & (candidate_hypothesis < peak_hypothesis));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_code       <= '0;
      peak_hypothesis <= '0;
      peak_parity     <= 1'b0;
      peak_position   <= '0;
      done            <= 1'b0;
    end else begin
      done <= word_tag.last;
      if (start) begin
        peak_code       <= '0;
        peak_hypothesis <= '0;
        peak_parity     <= 1'b0;
        peak_position   <= '0;
      end else if (word_tag.valid && candidate_wins) begin
        peak_code       <= candidate_code;
        peak_hypothesis <= candidate_hypothesis;
        peak_parity     <= word_tag.parity;
        peak_position   <= candidate_position;
      end
    end
  end

  assign peak_detect = peak_code >= threshold;

endmodule
