// ============================================================================
// select_duty.sv  SRAM port select counts around the top testbench
// ============================================================================

`timescale 1ns/1ps

module select_duty;

  import abd_pkg::*;

  localparam int MACROS = SAMPLE_MACROS + METRIC_MACROS;

  kottayam_abd_tb bench ();

  // ==========================================================================
  // Macro pins
  // ==========================================================================

  // Port 0 writes when csb0 and web0 are both low, and port 1 reads when
  // csb1 is low. The model's own registered decodes are also taken, at the
  // falling edge of each gated port clock, to check the counts at the pins.
  logic [MACROS-1:0] write_chip_select_n;
  logic [MACROS-1:0] write_enable_n;
  logic [MACROS-1:0] read_chip_select_n;
  logic [MACROS-1:0] write_clock;
  logic [MACROS-1:0] read_clock;
  logic [MACROS-1:0] model_write;
  logic [MACROS-1:0] model_read;

  for (genvar m = 0; m < SAMPLE_MACROS; m++) begin : g_sample
    assign write_chip_select_n[m] = bench.dut.u_sample_buffer.g_macro[m].u_sram.u_macro.csb0;
    assign write_enable_n[m]      = bench.dut.u_sample_buffer.g_macro[m].u_sram.u_macro.web0;
    assign read_chip_select_n[m]  = bench.dut.u_sample_buffer.g_macro[m].u_sram.u_macro.csb1;
    assign write_clock[m]         = bench.dut.u_sample_buffer.g_macro[m].u_sram.u_macro.clk0;
    assign read_clock[m]          = bench.dut.u_sample_buffer.g_macro[m].u_sram.u_macro.clk1;
    assign model_write[m]         = bench.dut.u_sample_buffer.g_macro[m].u_sram.u_macro.write0;
    assign model_read[m]          = bench.dut.u_sample_buffer.g_macro[m].u_sram.u_macro.read1;
  end

  for (genvar m = 0; m < METRIC_MACROS; m++) begin : g_metric
    assign write_chip_select_n[SAMPLE_MACROS + m] = bench.dut.u_metric_buffer.g_macro[m].u_sram.u_macro.csb0;
    assign write_enable_n[SAMPLE_MACROS + m]      = bench.dut.u_metric_buffer.g_macro[m].u_sram.u_macro.web0;
    assign read_chip_select_n[SAMPLE_MACROS + m]  = bench.dut.u_metric_buffer.g_macro[m].u_sram.u_macro.csb1;
    assign write_clock[SAMPLE_MACROS + m]         = bench.dut.u_metric_buffer.g_macro[m].u_sram.u_macro.clk0;
    assign read_clock[SAMPLE_MACROS + m]          = bench.dut.u_metric_buffer.g_macro[m].u_sram.u_macro.clk1;
    assign model_write[SAMPLE_MACROS + m]         = bench.dut.u_metric_buffer.g_macro[m].u_sram.u_macro.write0;
    assign model_read[SAMPLE_MACROS + m]          = bench.dut.u_metric_buffer.g_macro[m].u_sram.u_macro.read1;
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  // Counting starts at the first rising clk edge after the power-on reset
  // ends. Later core resets of the run stay inside the count.
  bit      counting = 1'b0;
  longint  cycles = 0;
  longint  reset_cycles = 0;
  longint  write_cycles   [MACROS];
  longint  read_cycles    [MACROS];
  longint  unknown_cycles [MACROS];
  longint  model_writes   [MACROS];
  longint  model_reads    [MACROS];

  initial begin
    for (int m = 0; m < MACROS; m++) begin
      write_cycles[m]   = 0;
      read_cycles[m]    = 0;
      unknown_cycles[m] = 0;
      model_writes[m]   = 0;
      model_reads[m]    = 0;
    end
  end

  initial begin
    @(negedge bench.rst_n);
    @(posedge bench.rst_n);
    counting = 1'b1;
  end

  always @(posedge bench.clk) begin
    if (counting) begin
      cycles++;
      if (!bench.rst_n) begin
        reset_cycles++;
      end
      for (int m = 0; m < MACROS; m++) begin
        if ($isunknown({write_chip_select_n[m], write_enable_n[m], read_chip_select_n[m]})) begin
          unknown_cycles[m]++;
        end
        if (write_chip_select_n[m] === 1'b0 && write_enable_n[m] === 1'b0) begin
          write_cycles[m]++;
        end
        if (read_chip_select_n[m] === 1'b0) begin
          read_cycles[m]++;
        end
      end
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_model
    always @(negedge write_clock[m]) begin
      if (counting && model_write[m] === 1'b1) begin
        model_writes[m]++;
      end
    end

    always @(negedge read_clock[m]) begin
      if (counting && model_read[m] === 1'b1) begin
        model_reads[m]++;
      end
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  function automatic real percent(longint count);
    return cycles == 0 ? 0.0 : 100.0 * real'(count) / real'(cycles);
  endfunction

  final begin
    real    write_sum;
    real    read_sum;
    longint mismatches = 0;

    $display("DUTY %-16s %9s %9s %10s %10s %10s", "macro", "write %", "read %", "writes", "reads",
             "cycles");

    write_sum = 0.0;
    read_sum  = 0.0;
    for (int m = 0; m < SAMPLE_MACROS; m++) begin
      $display("DUTY %-16s %9.3f %9.3f %10d %10d %10d", $sformatf("sample %0d", m),
               percent(write_cycles[m]), percent(read_cycles[m]), write_cycles[m], read_cycles[m],
               cycles);
      write_sum += percent(write_cycles[m]);
      read_sum  += percent(read_cycles[m]);
    end
    for (int m = SAMPLE_MACROS; m < MACROS; m++) begin
      $display("DUTY %-16s %9.3f %9.3f %10d %10d %10d", $sformatf("metric %0d", m - SAMPLE_MACROS),
               percent(write_cycles[m]), percent(read_cycles[m]), write_cycles[m], read_cycles[m],
               cycles);
    end
    $display("DUTY %-16s %9.3f %9.3f", "sample average", write_sum / SAMPLE_MACROS,
             read_sum / SAMPLE_MACROS);

    write_sum = 0.0;
    read_sum  = 0.0;
    for (int m = SAMPLE_MACROS; m < MACROS; m++) begin
      write_sum += percent(write_cycles[m]);
      read_sum  += percent(read_cycles[m]);
    end
    $display("DUTY %-16s %9.3f %9.3f", "metric average", write_sum / METRIC_MACROS,
             read_sum / METRIC_MACROS);
    $display("DUTY %0d cycles counted, %0d of them in a later core reset", cycles, reset_cycles);

    // Checks
    for (int m = 0; m < MACROS; m++) begin
      if (unknown_cycles[m] != 0 || model_writes[m] != write_cycles[m] || model_reads[m] != read_cycles[m]) begin
        mismatches++;
        $display("DUTY CHECK macro %0d: %0d unknown cycles, model %0d writes and %0d reads", m,
                 unknown_cycles[m], model_writes[m], model_reads[m]);
      end
    end
    if (cycles == 0 || mismatches != 0) begin
      $display("DUTY FAIL");
    end else begin
      $display("DUTY PASS");
    end
  end

endmodule
