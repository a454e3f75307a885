// Open duty of every clock gate, on its free clock

bind clock_gate probe #(
  .N(1),
  .NAMES("gate_open")
) u_duty_probe (
  .clk     (clk),
  .enables (enable | test_enable)
);
