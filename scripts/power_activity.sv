// -----------------------------------------------------------------------------
// power_activity.sv: workload bench with its clock brought out
// -----------------------------------------------------------------------------
module power_activity (
  output logic clock
);

  hop_estimator_tb bench ();

  assign clock = bench.clk;

endmodule
