// ============================================================================
// abd_report.sv  report words, report buffer and report stream
// ============================================================================

module abd_report (
  input  logic             clk,
  input  logic             rst_n,

  output logic             report_valid,
  input  logic             report_ready,
  output logic [31:0]      report_data,
  output logic             report_first,

  input  logic             format_start,
  input  logic             format_detect,
  input  logic [1:0]       format_carrier,
  input  logic [2:0]       format_slot,
  input  logic [1:0]       format_sequence,
  input  logic [2:0]       format_hypothesis,
  input  logic [8:0]       format_lag,
  input  logic [7:0]       format_metric,
  input  logic [15:0]      format_seed,
  input  logic [15:0]      format_frequency,
  input  logic [35:0][7:0] format_soft,
  output logic             format_done,

  input  logic             echo_valid,
  input  logic [31:0]      echo_data,

  output logic             report_empty,
  output logic [15:0]      detect_count
);

  // The output register is the last of the 22 words
  localparam int QUEUE_WORDS  = 21;
  localparam int BUFFER_WORDS = QUEUE_WORDS + 1;

  // ==========================================================================
  // Report words
  // ==========================================================================

  logic        formatting;
  logic        writing;
  logic [3:0]  word_index;
  logic [3:0]  report_words;
  logic [1:0]  header_sequence;
  logic [31:0] report_word;
  logic [4:0]  queue_count;
  logic [4:0]  words_used;
  logic        room;
  logic        word_push;
  logic        last_word;

  assign report_words    = format_detect ? 4'd11 : 4'd1;
  assign header_sequence = format_detect ? format_sequence : 2'd3;

  always_comb begin
    case (word_index)
      4'd0:    report_word = {format_detect, format_carrier, format_slot, header_sequence,
                              format_hypothesis, format_lag, format_metric, report_words};
      4'd1:    report_word = {format_seed, format_frequency};
      4'd2:    report_word = format_soft[3:0];
      4'd3:    report_word = format_soft[7:4];
      4'd4:    report_word = format_soft[11:8];
      4'd5:    report_word = format_soft[15:12];
      4'd6:    report_word = format_soft[19:16];
      4'd7:    report_word = format_soft[23:20];
      4'd8:    report_word = format_soft[27:24];
      4'd9:    report_word = format_soft[31:28];
      default: report_word = format_soft[35:32];
    endcase
  end

  // A report starts only when all its words fit
  assign words_used = queue_count + 5'(report_valid);
  assign room       = words_used <= 5'(BUFFER_WORDS) - 5'(report_words);
  assign word_push  = formatting & (writing | room);
  assign last_word  = word_index == report_words - 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      formatting   <= 1'b0;
      writing      <= 1'b0;
      word_index   <= '0;
      format_done  <= 1'b0;
      detect_count <= '0;
    end else begin
      format_done <= word_push & last_word;
      if (format_start) begin
        formatting <= 1'b1;
      end else if (word_push && last_word) begin
        formatting <= 1'b0;
      end
      if (word_push) begin
        writing    <= ~last_word;
        word_index <= last_word ? 4'd0 : word_index + 4'd1;
      end
      if (word_push && word_index == 4'd0 && format_detect && detect_count != 16'hFFFF) begin
        detect_count <= detect_count + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Buffer
  // ==========================================================================

  logic        push_valid;
  logic [31:0] push_data;
  logic        push_first;
  logic        take;
  logic        output_free;
  logic        bypass;
  logic        queue_write;
  logic        queue_read;

  logic [QUEUE_WORDS-1:0][31:0] queue_data;
  logic [QUEUE_WORDS-1:0]       queue_first;
  logic [4:0]                   write_pointer;
  logic [4:0]                   read_pointer;

  assign push_valid = word_push | echo_valid;
  assign push_data  = echo_valid ? echo_data : report_word;
  assign push_first = echo_valid | (word_index == 4'd0);

  assign take        = report_valid & report_ready;
  assign output_free = ~report_valid | take;
  assign queue_read  = output_free & (queue_count != 5'd0);
  assign bypass      = output_free & (queue_count == 5'd0) & push_valid;
  assign queue_write = push_valid & ~bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
    end else begin
      if (queue_write) begin
        write_pointer <= (write_pointer == 5'(QUEUE_WORDS - 1)) ? 5'd0 : write_pointer + 5'd1;
      end
      if (queue_read) begin
        read_pointer <= (read_pointer == 5'(QUEUE_WORDS - 1)) ? 5'd0 : read_pointer + 5'd1;
      end
      queue_count <= queue_count + 5'(queue_write) - 5'(queue_read);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_write) begin
      queue_data[write_pointer]  <= push_data;
      queue_first[write_pointer] <= push_first;
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
      report_data  <= '0;
      report_first <= 1'b0;
    end else if (output_free) begin
      report_valid <= queue_read | bypass;
      if (queue_read) begin
        report_data  <= queue_data[read_pointer];
        report_first <= queue_first[read_pointer];
      end else if (bypass) begin
        report_data  <= push_data;
        report_first <= push_first;
      end
    end
  end

  assign report_empty = (queue_count == 5'd0) & ~report_valid;

endmodule
