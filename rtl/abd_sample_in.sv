// ============================================================================
// abd_sample_in.sv  input register, timeslots, search requests, guard
// ============================================================================

module abd_sample_in (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            sample_valid,
  output logic            sample_ready,
  input  logic [35:0]     sample_data,

  input  logic            config_echo,
  input  logic [3:0]      config_carrier_enable,
  input  logic [3:0][7:0] config_slot_mask,

  input  logic            request_take,
  input  logic            request_retire,
  input  logic            engine_idle,
  input  logic            report_empty,
  input  logic            echo_word_taken,

  output logic            write_enable,
  output logic [1:0]      write_carrier,
  output logic [8:0]      write_index,
  output logic [31:0]     write_data,

  output logic            request_valid,
  output logic [1:0]      request_carrier,
  output logic [8:0]      request_start,
  output logic [2:0]      request_slot,

  output logic            echo_active,
  output logic            echo_read,
  output logic [1:0]      echo_carrier,
  output logic [8:0]      echo_index,

  output logic [7:0]      drop_count,
  output logic [7:0]      stall_count
);

  // ==========================================================================
  // Incoming word
  // ==========================================================================

  logic       accept;
  logic [1:0] carrier;
  logic       slot_start;
  logic       frame_start;
  logic [3:0] carrier_word;
  logic [3:0] strobe;

  assign accept      = sample_valid & sample_ready;
  assign carrier     = sample_data[33:32];
  assign slot_start  = sample_data[34];
  assign frame_start = sample_data[35];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      carrier_word[c] = accept & (carrier == 2'(c));
      strobe[c]       = carrier_word[c] & slot_start;
    end
  end

  // ==========================================================================
  // Per-carrier state
  // ==========================================================================

  logic [3:0][8:0] carrier_index;
  logic [3:0][2:0] slot_number;
  logic [3:0]      numbered;

  // Last two timeslots of each carrier
  logic [3:0][8:0] recent_start;
  logic [3:0][2:0] recent_slot;
  logic [3:0]      recent_numbered;
  logic [3:0][8:0] older_start;
  logic [3:0][2:0] older_slot;
  logic [3:0]      older_numbered;

  // Requests of each carrier, entry 0 oldest, including the one in service
  logic [3:0][1:0][8:0] queued_start;
  logic [3:0][1:0][2:0] queued_slot;
  logic [3:0][1:0]      queued_count;

  // Next state
  logic [3:0][8:0]      carrier_index_next;
  logic [3:0][2:0]      slot_number_next;
  logic [3:0]           numbered_next;
  logic [3:0][1:0][8:0] queued_start_next;
  logic [3:0][1:0][2:0] queued_slot_next;
  logic [3:0][1:0]      queued_count_next;

  logic [3:0]      eligible;
  logic [3:0]      retire_carrier;
  logic [3:0][1:0] remaining;
  logic [3:0]      full;
  logic [3:0]      push_ready;
  logic            request_push;
  logic [3:0]      push;
  logic            drop;

  logic       service_valid;
  logic [1:0] service_carrier;

  // Request rule, evaluated on the timeslot two strobe words back
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      eligible[c]       = older_numbered[c]
                        & config_slot_mask[c][older_slot[c]]
                        & config_carrier_enable[c]
                        & ~config_echo;
      retire_carrier[c] = request_retire & (service_carrier == 2'(c));
      remaining[c]      = queued_count[c] - 2'(retire_carrier[c]);
      full[c]           = remaining[c] == 2'd2;
      push_ready[c]     = eligible[c] & ~full[c];
    end
  end

  // One select by the incoming carrier, to keep the input path short
  assign request_push = accept & slot_start & push_ready[carrier];
  assign drop         = accept & slot_start & eligible[carrier] & full[carrier];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      push[c] = request_push & (carrier == 2'(c));
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      // Write index and timeslot number
      carrier_index_next[c] = carrier_index[c] + 9'(carrier_word[c]);
      slot_number_next[c]   = slot_number[c];
      numbered_next[c]      = numbered[c];
      if (strobe[c]) begin
        slot_number_next[c] = frame_start ? 3'd0 : slot_number[c] + 3'd1;
        numbered_next[c]    = numbered[c] | frame_start;
      end

      // Retire pops entry 0. Free entries always take the candidate request,
      // so a push only has to count it, which keeps the input path short.
      queued_start_next[c] = queued_start[c];
      queued_slot_next[c]  = queued_slot[c];
      if (remaining[c] == 2'd0) begin
        queued_start_next[c][0] = older_start[c];
        queued_slot_next[c][0]  = older_slot[c];
      end else if (retire_carrier[c]) begin
        queued_start_next[c][0] = queued_start[c][1];
        queued_slot_next[c][0]  = queued_slot[c][1];
      end
      if (remaining[c] != 2'd2) begin
        queued_start_next[c][1] = older_start[c];
        queued_slot_next[c][1]  = older_slot[c];
      end
      queued_count_next[c] = remaining[c] + 2'(push[c]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_index   <= '0;
      slot_number     <= '0;
      numbered        <= '0;
      recent_start    <= '0;
      recent_slot     <= '0;
      recent_numbered <= '0;
      older_start     <= '0;
      older_slot      <= '0;
      older_numbered  <= '0;
      queued_count    <= '0;
    end else begin
      carrier_index <= carrier_index_next;
      slot_number   <= slot_number_next;
      numbered      <= numbered_next;
      queued_count  <= queued_count_next;
      for (int c = 0; c < 4; c++) begin
        if (strobe[c]) begin
          older_start[c]     <= recent_start[c];
          older_slot[c]      <= recent_slot[c];
          older_numbered[c]  <= recent_numbered[c];
          recent_start[c]    <= carrier_index[c];
          recent_slot[c]     <= slot_number_next[c];
          recent_numbered[c] <= numbered_next[c];
        end
      end
    end
  end

  // Entries are only read while counted
  always_ff @(posedge clk) begin
    queued_start <= queued_start_next;
    queued_slot  <= queued_slot_next;
  end

  // ==========================================================================
  // Arrival order and service
  // ==========================================================================

  logic [7:0][1:0] order_carrier;
  logic [3:0]      order_read;
  logic [3:0]      order_write;
  logic [1:0]      head_carrier;
  logic            head_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_read      <= '0;
      order_write     <= '0;
      service_valid   <= 1'b0;
      service_carrier <= '0;
    end else begin
      if (request_push) begin
        order_write <= order_write + 4'd1;
      end
      if (request_take) begin
        order_read      <= order_read + 4'd1;
        service_valid   <= 1'b1;
        service_carrier <= head_carrier;
      end else if (request_retire) begin
        service_valid <= 1'b0;
      end
    end
  end

  // The free slot follows the incoming carrier, and a push keeps it
  always_ff @(posedge clk) begin
    if (order_write != {~order_read[3], order_read[2:0]}) begin
      order_carrier[order_write[2:0]] <= carrier;
    end
  end

  // The carrier in service keeps its request in entry 0 until the retire
  assign head_carrier = order_carrier[order_read[2:0]];
  assign head_second  = service_valid & (service_carrier == head_carrier);

  assign request_valid   = order_read != order_write;
  assign request_carrier = head_carrier;
  assign request_start   = queued_start[head_carrier][head_second];
  assign request_slot    = queued_slot[head_carrier][head_second];

  // ==========================================================================
  // Echo mode
  // ==========================================================================

  logic in_flight;
  logic in_flight_next;
  logic queue_empty;

  assign queue_empty    = queued_count == '0;
  assign in_flight_next = (in_flight & ~echo_word_taken) | (accept & echo_active);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight   <= 1'b0;
      echo_active <= 1'b0;
    end else begin
      in_flight <= in_flight_next;
      if (echo_active) begin
        echo_active <= config_echo | in_flight_next;
      end else begin
        echo_active <= config_echo & queue_empty & engine_idle & report_empty;
      end
    end
  end

  // ==========================================================================
  // Overwrite guard and ready
  // ==========================================================================

  logic [3:0] hold_if_idle;
  logic [3:0] hold_if_write;
  logic [3:0] hold_if_strobe;
  logic [3:0] guard_if_word;
  logic [3:0] guard_if_strobe;
  logic       guard_next;
  logic       guard_hold;
  logic       guard_previous;

  // The guard is worked out on registered state for every kind of incoming
  // word, which then only selects, to keep the input path short
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [8:0] oldest_start;
      oldest_start      = retire_carrier[c] ? queued_start[c][1] : queued_start[c][0];
      hold_if_idle[c]   = (remaining[c] != 2'd0) & (carrier_index[c] == oldest_start);
      hold_if_write[c]  = (remaining[c] != 2'd0) & (carrier_index[c] + 9'd1 == oldest_start);
      hold_if_strobe[c] = hold_if_write[c]
                        | ((remaining[c] == 2'd0) & eligible[c] & (carrier_index[c] + 9'd1 == older_start[c]));
    end
    for (int c = 0; c < 4; c++) begin
      logic others;
      others             = |(hold_if_idle & ~(4'b0001 << c));
      guard_if_word[c]   = hold_if_write[c] | others;
      guard_if_strobe[c] = hold_if_strobe[c] | others;
    end
  end

  always_comb begin
    if (!accept) begin
      guard_next = |hold_if_idle;
    end else if (slot_start) begin
      guard_next = guard_if_strobe[carrier];
    end else begin
      guard_next = guard_if_word[carrier];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard_hold     <= 1'b0;
      guard_previous <= 1'b0;
      sample_ready   <= 1'b0;
    end else begin
      guard_hold     <= guard_next;
      guard_previous <= guard_hold;
      sample_ready   <= ~guard_next & ~in_flight_next;
    end
  end

  // ==========================================================================
  // Input register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable  <= 1'b0;
      echo_read     <= 1'b0;
      write_carrier <= '0;
      write_index   <= '0;
    end else begin
      write_enable <= accept;
      echo_read    <= accept & echo_active;
      if (accept) begin
        write_carrier <= carrier;
        write_index   <= carrier_index[carrier];
      end
    end
  end

  // Loaded whenever ready rather than on accept, to spare sample_valid the
  // fanout. The data is only used with write_enable.
  always_ff @(posedge clk) begin
    if (sample_ready) begin
      write_data <= sample_data[31:0];
    end
  end

  assign echo_carrier = write_carrier;
  assign echo_index   = write_index;

  // ==========================================================================
  // Status counters
  // ==========================================================================

  logic dropped;

  // Both counters follow their event by one cycle, off the input path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped     <= 1'b0;
      drop_count  <= '0;
      stall_count <= '0;
    end else begin
      dropped <= drop;
      if (dropped && drop_count != 8'hFF) begin
        drop_count <= drop_count + 8'd1;
      end
      if (guard_hold && !guard_previous && stall_count != 8'hFF) begin
        stall_count <= stall_count + 8'd1;
      end
    end
  end

endmodule
