.. ===========================================================================
.. 004-top-descriptor-floorplan.rst: descriptor output stage at the east edge
.. ===========================================================================

=============================================
004 Descriptor output stage at the east edge
=============================================

1. Cause
========

With the descriptor skid of run 003 in place (run top-B), the placer still
put the output register in the south strip at x = 136 to 182 um, about 300 um
from the descriptor pins, which it had spread over y = 8 to 163 um of the east
edge. ``desc_data`` met by only 17.7 ps, over an inverter and a chain of five
buffers.

2. Fix
======

``flow/scripts/top_regions.tcl`` (after macro placement) puts the output
register, its skid and their valid bits, 116 registers, in a region of the
east column beside the south strip, 22.6 x 30.2 um. ``top_pins.tcl`` puts the
descriptor pins on the east edge beside the same strip. The placed registers
stand at x = 428.7 to 435.6 um.

The region moved the rest of the placement. In run top-C the descriptor queue
and the allocator followed the output stage east, the ingress control moved to
x = 190 um, 190 um from ``ing_tvalid``, and the path from ``ing_tvalid`` to
``ing_tready``'s register failed by 80.9 ps. That path was rewritten (run 003),
after which it met by 53.5 ps with the region (run top-E).

A fence of the whole west column around ingress, splitter, allocator, tail and
descriptor queue was also tried (run top-D). Regions must not overlap, or
detailed placement fails (DPL-0036). Without the overlap, only registers carry
their unit's name in the flat netlist, so the fence held the registers while
their logic stayed outside it. The top then needed 7,400 more buffers and
failed by 339.5 ps, so the fence was dropped.

3. Figures
==========

The descriptor paths are compared below on the functional sign-off constraints.

=============================  =========  =========  =========  =========
Figure                         top-B      top-C      top-E      top-J
=============================  =========  =========  =========  =========
``desc_data``                  +17.7 ps   +74.4 ps   +72.1 ps   +166.4 ps
``u_desc.output_q`` inputs     +101.0 ps  +150.0 ps  +130.2 ps  +105.3 ps
``u_ingress.ready_q``          +32.3 ps   -80.9 ps   +53.5 ps   +79.1 ps
whole top, WNS                 +9.4 ps    -80.9 ps   +6.5 ps    +18.7 ps
=============================  =========  =========  =========  =========

4. Open
=======

The descriptor queue is not held anywhere and stands along the south strip at
x = 265 to 363 um. ``pbc_stagger`` is not held at the clock corner either; its
registers and root gates stand at x = 169 to 250 um and y = 28 to 128 um, which
the clock tree will have to face.
