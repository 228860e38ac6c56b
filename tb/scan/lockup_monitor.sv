// Lockup latch monitor

module lockup_monitor #(
  parameter string NAME = ""
) (
  input logic clock,
  input logic d,
  input logic q
);

  int held = 0;
  int faults = 0;
  realtime last_rise = -1.0;
  realtime last_change = -1.0;

  // Count the input changes that the latch holds off while its clock is high
  always @(d) begin
    if ($realtime > 0 && clock === 1'b1 && d !== q)
      held++;
  end

  // Flag an output change in the high phase or in the time step of the rising edge
  // In zero-delay simulation the previous stage updates in the same time step as the rising edge,
  // so a latch that is still open at that instant passes the new bit and the chain loses a stage.
  always @(posedge clock) begin
    last_rise = $realtime;
    if ($realtime > 0 && last_change == last_rise) begin
      faults++;
      $display("FAIL lockup %s: output changed at the rising edge of its clock, time %0t", NAME, $realtime);
    end
  end

  always @(q) begin
    last_change = $realtime;
    if ($realtime > 0 && (clock !== 1'b0 || last_change == last_rise)) begin
      faults++;
      $display("FAIL lockup %s: output changed while its clock was high, time %0t", NAME, $realtime);
    end
  end

endmodule
