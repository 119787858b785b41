// ============================================================================
// abd_search_ctrl.sv  request service and search sequencing
// ============================================================================

module abd_search_ctrl
  import abd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         request_valid,
  input  logic [1:0]                   request_carrier,
  input  logic [8:0]                   request_start,
  input  logic [2:0]                   request_slot,
  output logic                         request_take,
  output logic                         request_retire,
  output logic                         engine_idle,

  input  logic                         echo_read,
  input  logic [1:0]                   echo_carrier,
  input  logic [8:0]                   echo_index,
  input  logic [17:0]                  echo_sample,
  output logic                         echo_valid,
  output logic [31:0]                  echo_data,

  input  logic [3:0][7:0]              config_threshold,
  input  logic [HYPOTHESES-1:0][15:0]  config_frequency,
  input  logic [3:0]                   config_kp_shift,
  input  logic [3:0]                   config_ki_shift,

  output logic [7:0]                   read_select,
  output logic [7:0]                   read_row,
  output logic                         read_half,

  output logic [1:0]                   rom_sequence,
  output logic [5:0]                   rom_index,
  input  logic                         rom_bit,

  output logic [HYPOTHESES-1:0]        lane_clock_enable,
  output logic [HYPOTHESES-1:0][15:0]  lane_frequency,
  output logic [1:0]                   phase_command,
  output logic [2:0]                   block_command,
  output logic                         sample_swap,
  output logic [1:0]                   sample_negate,
  output logic                         coefficient_bit,
  output logic                         coefficient_start,
  output logic                         coefficient_end,
  output logic                         result_enable,
  output logic [1:0]                   pass_sequence,
  output logic                         pass_estimation,
  output logic                         pass_short,
  output logic                         pass_write,

  output logic                         metric_clear,
  input  logic                         metric_written,

  output logic                         pick_start,
  output logic [7:0]                   pick_threshold,
  input  logic                         pick_done,
  input  logic [7:0]                   peak_code,
  input  logic [2:0]                   peak_hypothesis,
  input  logic                         peak_parity,
  input  logic [7:0]                   peak_position,
  input  logic                         peak_detect,

  output logic                         estimation_start,
  input  logic                         choice_valid,
  input  logic [2:0]                   choice_hypothesis,
  input  logic [1:0]                   choice_sequence,

  output logic                         equalizer_start,
  output logic [8:0]                   start_lag,
  output logic [15:0]                  start_seed,
  output logic [1:0]                   start_sequence,
  output logic [3:0]                   start_kp_shift,
  output logic [3:0]                   start_ki_shift,
  input  logic                         sample_request,
  input  logic [6:0]                   sample_number,
  output logic                         sample_strobe,
  input  logic                         equalizer_done,

  output logic                         format_start,
  output logic                         format_detect,
  output logic [1:0]                   format_carrier,
  output logic [2:0]                   format_slot,
  output logic [1:0]                   format_sequence,
  output logic [2:0]                   format_hypothesis,
  output logic [8:0]                   format_lag,
  output logic [7:0]                   format_metric,
  output logic [15:0]                  format_seed,
  input  logic                         format_done
);

  localparam int H = HYPOTHESES;

  // Cycles that the lanes keep their clock after the last read: five to the
  // correlator input, one to the last sum, five more to the packed word, and
  // the write queue reads the held words after that.
  localparam int LANE_DRAIN = 16;

  typedef enum logic [3:0] {
    IDLE,
    SETUP,
    CORRELATE,
    METRIC_DRAIN,
    PICK,
    PICK_WAIT,
    PRODUCT,
    ESTIMATE,
    CHOICE_WAIT,
    EQUALIZE,
    FORMAT,
    FORMAT_WAIT
  } state_t;

  state_t state;

  // ==========================================================================
  // Request and configuration
  // ==========================================================================

  logic [1:0]         carrier;
  logic [2:0]         slot;
  logic [8:0]         window_base;
  logic [7:0]         threshold;
  logic [H-1:0][15:0] frequency;
  logic [3:0]         kp_shift;
  logic [3:0]         ki_shift;

  assign request_take = (state == IDLE) & request_valid;
  assign engine_idle  = (state == IDLE);

  // A search keeps the configuration in force when it starts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier     <= '0;
      slot        <= '0;
      window_base <= '0;
      threshold   <= '0;
      frequency   <= '0;
      kp_shift    <= '0;
      ki_shift    <= '0;
    end else if (request_take) begin
      carrier     <= request_carrier;
      slot        <= request_slot;
      window_base <= request_start + 9'(WINDOW_OFFSET);
      threshold   <= config_threshold[request_carrier];
      frequency   <= config_frequency;
      kp_shift    <= config_kp_shift;
      ki_shift    <= config_ki_shift;
    end
  end

  assign lane_frequency = frequency;
  assign pick_threshold = threshold;

  // ==========================================================================
  // Pass counters
  // ==========================================================================

  logic [5:0] pass_cycle;
  logic [5:0] pass_last_cycle;
  logic [3:0] block;
  logic       parity;
  logic [1:0] sequence_number;
  logic       estimation;
  logic       pass_end;
  logic       block_end;
  logic       correlation_end;
  logic       estimation_end;
  logic [3:0] product_step;
  logic [9:0] product_shift;

  logic       peak_found;
  logic [7:0] peak_code_held;
  logic [2:0] peak_hypothesis_held;
  logic [8:0] peak_lag;

  always_comb begin
    if (estimation) begin
      pass_last_cycle = 6'(ESTIMATION_CYCLES - 1);
    end else if (block == 4'(BLOCKS - 1)) begin
      pass_last_cycle = 6'(SHORT_PASS_CYCLES - 1);
    end else begin
      pass_last_cycle = 6'(PASS_CYCLES - 1);
    end
  end

  assign pass_end        = (pass_cycle == pass_last_cycle);
  assign block_end       = pass_end & (sequence_number == 2'd2);
  assign correlation_end = block_end & (block == 4'(BLOCKS - 1)) & parity;
  assign estimation_end  = block_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_cycle      <= '0;
      block           <= '0;
      parity          <= 1'b0;
      sequence_number <= '0;
      estimation      <= 1'b0;
    end else if (state == SETUP) begin
      pass_cycle      <= '0;
      block           <= '0;
      parity          <= 1'b0;
      sequence_number <= '0;
      estimation      <= 1'b0;
    end else if (state == PRODUCT) begin
      pass_cycle      <= '0;
      sequence_number <= '0;
      estimation      <= 1'b1;
    end else if (state == CORRELATE || state == ESTIMATE) begin
      pass_cycle <= pass_end ? 6'd0 : pass_cycle + 6'd1;
      if (pass_end) begin
        sequence_number <= (sequence_number == 2'd2) ? 2'd0 : sequence_number + 2'd1;
      end
      if (block_end && !estimation) begin
        block <= (block == 4'(BLOCKS - 1)) ? 4'd0 : block + 4'd1;
        if (block == 4'(BLOCKS - 1)) begin
          parity <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Search sequence
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (request_valid) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          state <= CORRELATE;
        end
        CORRELATE: begin
          if (correlation_end) begin
            state <= METRIC_DRAIN;
          end
        end
        METRIC_DRAIN: begin
          if (metric_written) begin
            state <= PICK;
          end
        end
        PICK: begin
          state <= PICK_WAIT;
        end
        PICK_WAIT: begin
          if (pick_done && peak_detect) begin
            state <= PRODUCT;
          end else if (pick_done) begin
            state <= FORMAT;
          end
        end
        PRODUCT: begin
          if (product_step == 4'd10) begin
            state <= ESTIMATE;
          end
        end
        ESTIMATE: begin
          if (estimation_end) begin
            state <= CHOICE_WAIT;
          end
        end
        CHOICE_WAIT: begin
          if (choice_valid) begin
            state <= EQUALIZE;
          end
        end
        EQUALIZE: begin
          if (equalizer_done) begin
            state <= FORMAT;
          end
        end
        FORMAT: begin
          state <= FORMAT_WAIT;
        end
        FORMAT_WAIT: begin
          if (format_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign metric_clear     = (state == SETUP);
  assign pick_start       = (state == PICK);
  assign request_retire   = (state == FORMAT_WAIT) & format_done;

  // ==========================================================================
  // Peak and estimation start
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_found           <= 1'b0;
      peak_code_held       <= '0;
      peak_hypothesis_held <= '0;
      peak_lag             <= '0;
    end else if (state == PICK_WAIT && pick_done) begin
      peak_found           <= peak_detect;
      peak_code_held       <= peak_code;
      peak_hypothesis_held <= peak_hypothesis;
      peak_lag             <= {peak_position, peak_parity};
    end
  end

  // The estimation passes start at sample L - 4. Its product with each
  // frequency word is built in the lanes most significant bit first, the
  // sign bit with weight -512.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_step  <= '0;
      product_shift <= '0;
    end else if (state == PRODUCT) begin
      product_step  <= product_step + 4'd1;
      product_shift <= (product_step == 4'd0) ? 10'(peak_lag) - 10'd4 : {product_shift[8:0], 1'b0};
    end else begin
      product_step  <= '0;
    end
  end

  assign estimation_start = (state == PRODUCT) & (product_step == 4'd0);

  // ==========================================================================
  // Read address, edge 0
  // ==========================================================================

  logic       streaming;
  logic [8:0] pass_base;
  logic [8:0] stream_index;
  logic       echo_second;
  logic [8:0] equalizer_base;
  logic       read_valid_next;
  logic [1:0] read_carrier_next;
  logic [8:0] read_index_next;
  logic       read_half_next;
  logic [7:0] select_next;
  logic [8:0] read_index;
  logic [1:0] read_carrier;

  assign streaming = (state == CORRELATE) | (state == ESTIMATE);

  // Estimation blocks start at word B + a - 2.
  assign pass_base      = estimation ? window_base + 9'(peak_lag[8:1]) - 9'd2
                                     : window_base + {block, 4'b0};
  assign stream_index   = pass_base + 9'(pass_cycle);
  assign equalizer_base = window_base + 9'(peak_lag[8:1]);

  always_comb begin
    read_valid_next   = 1'b0;
    read_carrier_next = carrier;
    read_index_next   = stream_index;
    read_half_next    = parity;
    if (streaming) begin
      read_valid_next = 1'b1;
      read_half_next  = estimation ? peak_lag[0] : parity;
    end else if (echo_read) begin
      read_valid_next   = 1'b1;
      read_carrier_next = echo_carrier;
      read_index_next   = echo_index;
      read_half_next    = 1'b0;
    end else if (echo_second) begin
      read_valid_next   = 1'b1;
      read_carrier_next = read_carrier;
      read_index_next   = read_index;
      read_half_next    = 1'b1;
    end else if (sample_request) begin
      read_valid_next   = 1'b1;
      read_index_next   = equalizer_base + 9'(sample_number);
      read_half_next    = peak_lag[0];
    end
  end

  always_comb begin
    select_next = '0;
    select_next[{read_carrier_next, read_index_next[8]}] = read_valid_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select  <= '0;
      read_half    <= 1'b0;
      read_carrier <= '0;
      read_index   <= '0;
      echo_second  <= 1'b0;
    end else begin
      read_select  <= select_next;
      read_half    <= read_half_next;
      read_carrier <= read_carrier_next;
      read_index   <= read_index_next;
      echo_second  <= echo_read;
    end
  end

  assign read_row = read_index[7:0];

  // ==========================================================================
  // Lane control, edge 0
  // ==========================================================================

  logic [1:0] phase_command_next;
  logic [2:0] block_command_next;
  logic       product_bit;

  assign product_bit = product_shift[9];

  always_comb begin
    phase_command_next = PHASE_HOLD;
    block_command_next = BLOCK_HOLD;
    if (state == SETUP) begin
      block_command_next = BLOCK_CLEAR;
    end else if (state == PRODUCT) begin
      if (product_step == 4'd0) begin
        block_command_next = BLOCK_CLEAR;
      end else if (product_step == 4'd1) begin
        block_command_next = product_bit ? BLOCK_DOUBLE_SUBTRACT : BLOCK_DOUBLE;
      end else begin
        block_command_next = product_bit ? BLOCK_DOUBLE_ADD : BLOCK_DOUBLE;
      end
    end else if (streaming) begin
      phase_command_next = (pass_cycle == 6'd0) ? PHASE_START : PHASE_STEP;
      // The next block's start phase is formed while the last sequence of
      // this block starts, after the lanes took this block's phase.
      if (pass_cycle == 6'd0 && sequence_number == 2'd2 && !estimation) begin
        if (block != 4'(BLOCKS - 1)) begin
          block_command_next = BLOCK_ADVANCE;
        end else if (!parity) begin
          block_command_next = BLOCK_LOAD;
        end
      end
    end else if (echo_read || echo_second) begin
      phase_command_next = PHASE_CLEAR;
    end
  end

  // Pass control as it leaves the address register
  logic [1:0] address_phase_command;
  logic [2:0] address_block_command;
  logic       address_start;
  logic       address_end;
  logic       address_result;
  logic [1:0] address_sequence;
  logic       address_estimation;
  logic       address_short;
  logic       address_write;
  logic [5:0] address_cycle;
  logic       address_swap;
  logic [1:0] address_negate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_phase_command <= PHASE_HOLD;
      address_block_command <= BLOCK_HOLD;
      address_start         <= 1'b0;
      address_end           <= 1'b0;
      address_result        <= 1'b0;
      address_sequence      <= '0;
      address_estimation    <= 1'b0;
      address_short         <= 1'b0;
      address_write         <= 1'b0;
      address_cycle         <= '0;
      address_swap          <= 1'b0;
      address_negate        <= '0;
    end else begin
      address_phase_command <= phase_command_next;
      address_block_command <= block_command_next;
      address_start         <= streaming & (pass_cycle == 6'd0);
      address_end           <= streaming & (pass_cycle == 6'(SYNC_BITS - 1));
      address_result        <= streaming & (pass_cycle >= 6'(SYNC_BITS - 1))
                             & (pass_cycle < 6'(SYNC_BITS - 1) + (estimation ? 6'(ESTIMATION_LAGS)
                                                          : (block == 4'(BLOCKS - 1)) ? 6'(ACCUMULATORS / 2)
                                                          : 6'(ACCUMULATORS)));
      address_sequence      <= sequence_number;
      address_estimation    <= streaming & estimation;
      address_short         <= (block == 4'(BLOCKS - 1));
      address_write         <= streaming & ~estimation & (sequence_number == 2'd2);
      address_cycle         <= pass_cycle;
      address_swap          <= streaming & pass_cycle[0];
      address_negate        <= {pass_cycle[1] ^ pass_cycle[0], pass_cycle[1]} & {2{streaming}};
    end
  end

  assign rom_sequence = address_sequence;
  assign rom_index    = address_cycle;

  // ==========================================================================
  // Oscillator commands, edge 1
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_command <= PHASE_HOLD;
      block_command <= BLOCK_HOLD;
    end else begin
      phase_command <= address_phase_command;
      block_command <= address_block_command;
    end
  end

  // ==========================================================================
  // Correlator control, edges 1 to 5
  // ==========================================================================

  typedef struct packed {
    logic       sync_bit;
    logic       swap;
    logic [1:0] negate;
    logic       start;
    logic       last;
    logic       result;
    logic [1:0] sequence_number;
    logic       estimation;
    logic       short_block;
    logic       write;
  } pass_control_t;

  pass_control_t             address_control;
  pass_control_t [5:1]       control_line;

  assign address_control.sync_bit        = rom_bit;
  assign address_control.swap            = address_swap;
  assign address_control.negate          = address_negate;
  assign address_control.start           = address_start;
  assign address_control.last            = address_end;
  assign address_control.result          = address_result;
  assign address_control.sequence_number = address_sequence;
  assign address_control.estimation      = address_estimation;
  assign address_control.short_block     = address_short;
  assign address_control.write           = address_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_line <= '0;
    end else begin
      control_line <= {control_line[4:1], address_control};
    end
  end

  assign sample_swap       = control_line[4].swap;
  assign sample_negate     = control_line[5].negate;
  assign coefficient_bit   = control_line[5].sync_bit;
  assign coefficient_start = control_line[5].start;
  assign coefficient_end   = control_line[5].last;
  assign result_enable     = control_line[5].result;
  assign pass_sequence     = control_line[5].sequence_number;
  assign pass_estimation   = control_line[5].estimation;
  assign pass_short        = control_line[5].short_block;
  assign pass_write        = control_line[5].write;

  // ==========================================================================
  // Lane clocks
  // ==========================================================================

  logic [4:0] lane_drain;
  logic       lanes_running;
  logic [6:0] echo_line;

  assign lanes_running = (state == SETUP) | streaming | (state == PRODUCT) | (lane_drain != 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_drain <= '0;
    end else if (streaming || state == SETUP || state == PRODUCT) begin
      lane_drain <= 5'(LANE_DRAIN);
    end else if (lane_drain != 5'd0) begin
      lane_drain <= lane_drain - 5'd1;
    end
  end

  // Lane 0 also runs while an echo word passes through it.
  always_comb begin
    lane_clock_enable    = {H{lanes_running}};
    lane_clock_enable[0] = lanes_running | (|echo_line[5:0]);
  end

  // ==========================================================================
  // Echo
  // ==========================================================================

  // Half 0 reaches the correlator input at edge A + 6 and half 1 at A + 7,
  // so half 0 is held for one cycle and both leave together.
  logic [15:0] echo_first_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      echo_line <= '0;
    end else begin
      echo_line <= {echo_line[5:0], echo_read};
    end
  end

  always_ff @(posedge clk) begin
    if (echo_line[5]) begin
      echo_first_half <= {echo_sample[16:9], echo_sample[7:0]};
    end
  end

  assign echo_valid = echo_line[6];
  assign echo_data  = {echo_sample[16:9], echo_sample[7:0], echo_first_half};

  // ==========================================================================
  // Equalizer
  // ==========================================================================

  logic [2:0] strobe_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_line <= '0;
    end else begin
      strobe_line <= {strobe_line[1:0], sample_request & (state == EQUALIZE)};
    end
  end

  assign sample_strobe   = strobe_line[2];
  assign equalizer_start = (state == CHOICE_WAIT) & choice_valid;
  assign start_lag       = peak_lag;
  assign start_seed      = frequency[choice_hypothesis];
  assign start_sequence  = choice_sequence;
  assign start_kp_shift  = kp_shift;
  assign start_ki_shift  = ki_shift;

  // ==========================================================================
  // Report
  // ==========================================================================

  assign format_start      = (state == FORMAT);
  assign format_detect     = peak_found;
  assign format_carrier    = carrier;
  assign format_slot       = slot;
  assign format_sequence   = peak_found ? choice_sequence : 2'd3;
  assign format_hypothesis = peak_found ? choice_hypothesis : peak_hypothesis_held;
  assign format_lag        = peak_lag;
  assign format_metric     = peak_code_held;
  assign format_seed       = frequency[choice_hypothesis];

endmodule
