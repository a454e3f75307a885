include = "signoff/seguidilla_attn.limits.toml"
design = "design.json"
patience = 4

[vars]
flow = "build/flow"

[files]
synth = "$flow/results/asap7/seguidilla_attn/base/1_synth.v"
odb = "$flow/final/seguidilla_attn.odb"
gds = "$flow/final/seguidilla_attn.gds"

# Power recovery of release 1.1: the standard cells' power on the workload run (mode func,
# TT), the total less the macros', at most 40.0 mW, against 46.60 mW at release 1.0.
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 40.0

# Macros: kit views, own simulation models
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/seguidilla_attn.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/seguidilla_attn.shift.sdc"]

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset inputs, each into its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.start_req", "u_apb_regs.abort_req", "u_apb_regs.rst_flag_ack"]
reason = "four-phase level handshakes from pclk, each held until its acknowledge returns, into two-flop synchronizers in core_cdc"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_cdc.start_ack", "u_core_cdc.abort_ack", "u_core_cdc.core_rst_flag", "u_core_cdc.busy_out", "u_core_cdc.aborting_out"]
reason = "acknowledge and status levels from clk, registered in core_cdc, into two-flop synchronizers in apb_regs"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_cdc.done_count_gray"]
reason = "Gray-coded completed-cube count, registered in clk, one bit changes per increment; the bench checks every read"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.cfg_extent"]
to = ["u_core_cdc.walk_extent"]
reason = "EXTENT is written only while idle and is stable while start_req is pending; core_cdc samples it once, after the synchronized start request"

# Structure
[[allow]]
what = "constant_output"
names = ["apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "no register has bits above 23, and unlisted bits read 0"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned and at most 24 bits wide"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains stitched after global placement; functional mode holds scan_en and test_mode at 0"

# Hand-off views: the committed abstract and timing models equal the ones that make views builds
[[rebuilt]]
committed = "views/seguidilla_attn.lef"
built = "build/views/seguidilla_attn.lef"

[[rebuilt]]
committed = "views/seguidilla_attn_SS.lib"
built = "build/views/seguidilla_attn_SS.lib"

[[rebuilt]]
committed = "views/seguidilla_attn_FF.lib"
built = "build/views/seguidilla_attn_FF.lib"
