// Probes on internal RTL names, built only by tb/run_probes.sh and never by sign-off
module ifu_tb_probe;
  import ifu_tb_pkg::*;

  localparam int LEAST_IDLE_CYCLES = 500;

  logic [7:0] candidate_before;
  bit         compared;
  int         idle_cycles;
  int         gate_open_cycles;
  int         candidate_changes;

  initial begin
    compared = 0;
    idle_cycles = 0;
    gate_open_cycles = 0;
    candidate_changes = 0;
  end

  // in idle the prefetch unit's gate stays closed and the issue picker holds its candidate
  always @(negedge ifu_tb.clk) begin
    if (idle_window) begin
      idle_cycles++;
      if (ifu_tb.dut.u_gate_dpf.clock_on !== 1'b0) begin
        gate_open_cycles++;
        if (gate_open_cycles == 1) fail("probe: the dpf unit gate is open in the idle window");
      end
      if (compared && ifu_tb.dut.u_drf.candidate !== candidate_before) begin
        candidate_changes++;
        if (candidate_changes == 1) begin
          fail($sformatf("probe: the register file candidate changed from %08b to %08b in the idle window",
                         candidate_before, ifu_tb.dut.u_drf.candidate));
        end
      end
      candidate_before = ifu_tb.dut.u_drf.candidate;
      compared = 1;
    end else if (compared) begin
      $display("PROBE idle_cycles %0d dpf_gate_open_cycles %0d candidate_changes %0d", idle_cycles, gate_open_cycles,
               candidate_changes);
      if (idle_cycles < LEAST_IDLE_CYCLES) begin
        fail($sformatf("probe: only %0d idle cycles were probed", idle_cycles));
      end
      compared = 0;
    end
  end

  // Every internal read return must answer a read issued since the memory unit last left reset,
  // since a reset drops every read in flight. Returns before the first reset are not judged.
  bit lm_reset_seen;
  int lm_cycles_out_of_reset;
  int reads_out;
  int internal_returns;
  int unrequested_returns;
  int unrequested_at_open_gate;

  initial begin
    lm_reset_seen = 0;
    lm_cycles_out_of_reset = 0;
    reads_out = 0;
    internal_returns = 0;
    unrequested_returns = 0;
    unrequested_at_open_gate = 0;
  end

  always @(negedge ifu_tb.clk) begin
    if (ifu_tb.dut.u_lm.rst_n !== 1'b1) begin
      lm_reset_seen = 1;
      lm_cycles_out_of_reset = 0;
      reads_out = 0;
    end else if (lm_reset_seen) begin
      lm_cycles_out_of_reset++;
      if (ifu_tb.dut.u_lm.int_rvalid === 1'b1) begin
        internal_returns++;
        if (reads_out > 0) begin
          reads_out--;
        end else begin
          unrequested_returns++;
          if (ifu_tb.dut.u_gate_dpf.clock_on !== 1'b0) unrequested_at_open_gate++;
          fail($sformatf("probe: internal read return with no read issued, in cycle %0d out of reset (source %0d, tag %0d, dpf gate %0d)",
                         lm_cycles_out_of_reset, ifu_tb.dut.u_lm.int_rsource, ifu_tb.dut.u_lm.int_rtag,
                         ifu_tb.dut.u_gate_dpf.clock_on));
        end
      end
      if (ifu_tb.dut.u_lm.fill_issue === 1'b1 || ifu_tb.dut.u_lm.prefetch_issue === 1'b1) reads_out++;
    end
  end

  final begin
    $display("PROBE internal_returns %0d unrequested_returns %0d at_open_dpf_gate %0d", internal_returns,
             unrequested_returns, unrequested_at_open_gate);
  end

endmodule

bind ifu_tb ifu_tb_probe u_probe ();
