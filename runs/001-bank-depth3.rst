.. ===========================================================================
.. 001-bank-depth3.rst: stash bank placed at RSP_QUEUE_DEPTH 3
.. ===========================================================================

=====================================
001 Stash bank at RSP_QUEUE_DEPTH 3
=====================================

1. Cause
========

``RSP_QUEUE_DEPTH`` was raised from 2 to 3, the accepted depth nearest the
planned 25,000 placed instances. The core had been sized at depth 2 for about
2,540 um2 of cells, and the placed design was 52.5% full. The flow also gained
a setup repair after detailed placement (``flow/scripts/place_repair.tcl``),
since the stock flow first repairs setup behind the clock tree.

2. Result
=========

The bank was synthesized, placed and repaired on the unchanged core of 78.462 x
217.89 um (run bank-1). The placed report gives the lines below.

.. code-block:: text

   instances         16552
   flop              4045
   cell_area_um2     2489.4
   macro_area_um2    6671.3
   utilization_pct   53.6
   worst_slack_ps    33.3

The setup repair started from 106 failing endpoints at -88 ps, all on the scan
enable tree, whose flow constraints leave it 383 ps, and ended with none. Timed
with the functional sign-off constraints (``pbc_bank_func.sdc``) on the placed
database, the bank has a worst setup slack of +38.4 ps and no failing endpoint.

Exactly 54% would need 16,964 um2 of core, a core 0.6 um narrower. That would
move the east macro column against the 5.4 um pitch of the M5 straps and the
banks off their 90 um pitch at the top, for 0.4 points, so the core is kept and
its derivation in ``flow/pbc_bank/config.mk`` now rests on the depth-3 area.

The figures before and after are compared below.

==============================  ===============  ===============
Figure                          Depth 2          Depth 3
==============================  ===============  ===============
placed instances                16,001           16,552
flops                           3,521            4,045
cell area, taps included        2,312 um2        2,489 um2
utilization                     52.5%            53.6%
worst setup slack, flow SDC     +9.1 ps          +33.3 ps
worst setup slack, func SDC     not measured     +38.4 ps
==============================  ===============  ===============

The bank reaches 16,552 instances, 34% under the plan's 25,000, at the largest
accepted depth. ``check-floorplan-bank`` passes, with the utilization at 53.6%
of the 50 to 55% it allows. The abstract views were written again from this
placement for the top.

3. Open
=======

Hold is not judged before the clock tree. The equivalence check of the
global placement netlist, which the repair step does not touch, ended
inconclusive (exit 2) after 6 minutes: 576 registers of the reference stayed
unknown, the tag macros' enables and addresses differed among the paired
points, and the checker asked for the reset to be named, which the job does
not do.
