Scan stitching and the scan_in setup check
==========================================

Scratch run ``scan_stitch_trial`` on the width-16 global placement, with the
stitch stage ``flow/tcl/scan_stitch.tcl`` ahead of repair.

After repair the functional mode read -211 ps worst setup slack and -840 ps
total, and only the seven clk chain heads failed. Every clk chain starts on a
falling-edge flip-flop (the SRAM input registers), so the path from
``scan_in`` to the first flop is half a cycle long, and the 400 ps input
budget left 44 ps for it. The kit's SI setup check does not depend on SE, so
holding ``scan_en`` at 0 does not remove it.

In functional mode no ``scan_in`` value is ever captured, so the functional
SDC now carries ``set_false_path -setup -from [get_ports {scan_in*}]`` with
its reason, and the hold check stays. Repair then ended at +50 ps with no
failing endpoint. In the flow run on commit b3c6d82 the placed design with
its chains read +15.4 ps.

The flush test (``make scan-flush``) read ``36 passed, 0 failed`` on the
stitched design. A broken SI link and a rising-edge flop ahead of a
falling-edge one were each seen to fail it in scratch copies.
