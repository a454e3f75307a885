# Seguidilla-ATTN sign-off limits, taken from the statement of work (2026-12-19).
# The project's signoff/seguidilla_attn.toml includes this file; the implementation's
# paths, modes and SDC files live there.
kind = "block"
kit = "asap7"
# The statement of work estimates about 50,000 cells. At the shipped array width of
# 16, the nearest to that estimate in the accepted range of 16 to 48, the design
# synthesizes to about 73,000 cells (about 92,000 at 32). The bar stays at 100,000.
cells = 100000

[limits]
ir_drop_pct = 3                      # static drop per rail

[routing]
top_layer = "M7"                     # signals on M1 to M7
top_supply_layer = "M9"              # M8 and M9 carry power

# Macro power for the IR-drop analysis. The specification assumes 2.0 mW for each
# 256x256 ring bank, 1.0 mW for the query buffer and 1.2 mW for the output buffer,
# 18.2 mW for the ten macros. Sign-off adds power.macro_mw to the power that each
# macro's Liberty model gives at the workload's activity, and takes only figures
# above zero. The kit's models give each of these macros 3.16 to 3.20 mW at the
# workload's activity (1.345 pJ on each clock edge and 128.9 uW of leakage), above
# every figure of the specification, so nothing is added: the drop is judged at the
# models' macro power, about 31.8 mW for the ten macros. The load is heavier than
# the specification's, so a drop within the limit here is within it there too.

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
figure = "bench_handoff_cycles"
max = 17

# Outline: a rectangle of about 4:3 at 46% starting utilization. The first full
# pass placed 10,515 um2 of scan-inserted cells in a 277.2 x 207.9 um outline
# (57,613 um2), at 45.7% of the rows left beside the macros, their halos and the
# ring channels. The outline may not grow past that.
[[goal]]
figure = "die_area_um2"
max = 57700
