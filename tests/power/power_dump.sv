`timescale 1ns/1ps
// Value change dump of the bench's dut over one window, for the idle power check
module power_dump;
  string file;
  real   start_ns;
  real   end_ns;
  logic  clock_mirror;

  // The trace never sees the bench's clock change, because the clock is written only in a forever
  // loop. Its value is mirrored here, and idle_power.py gives the mirror's trace to every variable
  // of the clock.
  always @(posedge ifu_tb.clk) begin
    clock_mirror = 1'b1;
  end

  always @(negedge ifu_tb.clk) begin
    clock_mirror = 1'b0;
  end

  initial begin
    if ($value$plusargs("dump_file=%s", file)) begin
      if (!$value$plusargs("dump_start_ns=%f", start_ns) || !$value$plusargs("dump_end_ns=%f", end_ns)) begin
        $display("DUMP ERROR +dump_start_ns and +dump_end_ns are needed");
        $finish;
      end
      #(start_ns);
      $dumpfile(file);
      $dumpvars(0, ifu_tb.dut);
      #(end_ns - start_ns);
      $dumpflush;
      $display("DUMP DONE %0.3f ns", $realtime);
      $finish;
    end
  end
endmodule
