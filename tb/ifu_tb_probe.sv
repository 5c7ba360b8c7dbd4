// Idle probes on internal RTL names, built only by tb/run_probes.sh and never by sign-off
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

endmodule

bind ifu_tb ifu_tb_probe u_probe ();
