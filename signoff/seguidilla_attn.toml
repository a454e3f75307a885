include = "signoff/seguidilla_attn.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/seguidilla_attn/base/1_synth.v"
odb = "build/flow/final/seguidilla_attn.odb"
gds = "build/flow/final/seguidilla_attn.gds"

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
