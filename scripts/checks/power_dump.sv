`timescale 1ns/1ps

module power_dump;

  string file;
  real   from_ns = 0.0;

  // Activity of the netlist's whole run from the given time on; the power scripts cut their windows from it
  initial begin
    if ($value$plusargs("dump_file=%s", file)) begin
      void'($value$plusargs("dump_from_ns=%f", from_ns));
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, wallaby_tlb_tb.dut);
    end
  end

endmodule
