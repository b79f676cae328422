// Activity dump of the top-level bench

module activity_top;
  timeunit 1ns;
  timeprecision 1fs;

  hogfish_cmr_tb bench ();

  // Dump the design under test from time zero
  // The window is cut afterwards from the figures that the run prints, since
  // the bench knows them only as it reaches them. Depth 1 takes every net of
  // the flat netlist and leaves out the cell models' inner wires.
  initial begin
    string path;
    if (!$value$plusargs("dump=%s", path))
      path = "activity.vcd";
    $dumpfile(path);
    $dumpvars(1, bench.dut);
  end
endmodule
