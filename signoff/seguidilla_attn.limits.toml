# Seguidilla-ATTN sign-off limits, taken from the statement of work (2026-12-19).
# The project's signoff/seguidilla_attn.toml includes this file; the implementation's
# paths, modes and SDC files live there.
kind = "block"
kit = "asap7"
# Planned size about 50,000 cells; the bar is twice that, since synthesis settings
# alone move the count by half.
cells = 100000

[limits]
ir_drop_pct = 3                      # static drop per rail

[routing]
top_layer = "M7"                     # signals on M1 to M7
top_supply_layer = "M9"              # M8 and M9 carry power

[power.macro_mw]                     # assumed macro power for the IR-drop analysis
fakeram7_256x256 = 2.0               # K and transposed-V ring banks
fakeram7_64x256 = 1.0                # query buffer
fakeram_256x128 = 1.2                # output buffer

# Clocks. Core clock 1.125 GHz (889 ps) at SS, 0.63 V, 100 C; APB 100 MHz;
# scan shift at 200 MHz. Uncertainty 25 ps setup, 8 ps hold.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# Ports. Fill and request face the NoC stop across a channel (400 ps); results
# face the abutting output-projection engine (355 ps); APB 5 ns.
[[timing.port]]
name = ["fill_*", "req_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Clock, reset and test ports in functional mode.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Every port in scan shift at 200 MHz.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Throughput: an interior query cube (16 rows against 432 keys) takes at most
# 14,500 cycles at 32 products per cycle; throughput scales with the array width.
# The bench prints 'FIGURE cube_cycles N' and 'FIGURE array_width W'.
[[goal]]
figure = "cube_cycles_at_width_32"
value = "bench_cube_cycles * bench_array_width / 32"
max = 14500

# Latency: from the read of a key cube's last K word to its first P value at the
# PV array, at most 17 cycles. The bench prints 'FIGURE handoff_cycles N', the
# largest value seen in the run.
[[goal]]
figure = "bench_max_handoff_cycles"
max = 17
