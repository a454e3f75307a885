# Appended by tests/ring_reads/test_ring_reads.py to a copy of flow/constraints/seguidilla_attn.func.sdc:
# exceptions issued from a loop, on ports away from the ring read paths. The ring read report
# cannot match these calls to lines of the file, so it has to fail on them.
foreach port [get_ports {scan_in[0] scan_in[1]}] {
  set_false_path -hold -from $port
}
