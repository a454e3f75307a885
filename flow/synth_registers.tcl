# Yosys hook after reading the RTL: registers keep the form and the names of the RTL

# Register arrays
# As memories, the small arrays are widened to words of several elements and give their
# address registers to the read ports, so that flip-flops carry the RTL's element names
# with other contents. Mapped here, each element bit is a flip-flop array[element][bit].
memory_collect
memory_map

# State registers keep their encoding
# A one-hot recoding names its bits after the binary state register of the RTL.
setattr -set fsm_encoding {"none"} {t:$*dff*} {%co:+[Q]} {w:*} {%i}

# Registers written as copies
source [file join [file dirname [info script]] synth_keep_copies.tcl]
