# Appended by tests/ring_reads/test_ring_reads.py to a copy of flow/constraints/seguidilla_attn.func.sdc:
# a setup false path through one read output of a V ring bank. The ring read report has to name
# this line as touching the ring read paths and miss the endpoint it removes.
set_false_path -setup -through [get_pins {u_v_ring/u_bank2/u_macro/rd_out[17]}]
