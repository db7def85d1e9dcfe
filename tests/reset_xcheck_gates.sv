// Four-state watch on the enable of every clock gate, bound into the gate wrapper.
package reset_xcheck_gates;

  bit watching = 1'b0;
  int samples [string];   // by the gate's instance path
  int unknown [string];
  int errors = 0;

endpackage

module tlc_gate_enable_check (
  input logic clk,
  input logic enable
);

  import reset_xcheck_gates::*;

  localparam int REPORTED = 3;

  initial begin
    samples[$sformatf("%m")] = 0;
    unknown[$sformatf("%m")] = 0;
  end

  // The gate's latch takes its enable while the clock is low, so the enable is sampled at the falling edge.
  always @(negedge clk) begin
    if (watching) begin
      samples[$sformatf("%m")]++;
      if ($isunknown(enable)) begin
        errors++;
        if (unknown[$sformatf("%m")]++ < REPORTED) begin
          $error("%t: clock gate enable %m is unknown (%b)", $realtime, enable);
        end
      end
    end
  end

endmodule

bind tlc_clock_gate tlc_gate_enable_check u_enable_check (
  .clk    (clk),
  .enable (enable)
);
