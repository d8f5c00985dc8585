.. ===========================================================================
.. 012-clock-and-closure.rst: clock distribution, repair and closure runs
.. ===========================================================================

=======================================
012 Clock distribution and closure runs
=======================================

Run 010 signed off both levels but left three targets open: the bank's
utilization (56.03%), the insertion delay read flat (611.2 ps late at SS)
and the skew between the stagger controller's registers and the leaves
(537 ps). The top also passed with +4.8 ps of setup only because the
repair after global routing was skipped. The runs below changed the clock
distribution of both levels, the repair steps and the hold margins. Each
top run took six to seven minutes to the ECO stage's GDS, and a sign-off
of timing about eight; a bank run took two minutes. Runs ``top-1`` to
``top-8`` used the bank's views of run 010, later runs the new bank's.

1. Bank: scan hops, tree and hold margin
========================================

A fresh build on the changed RTL read 55.12% utilization with 3,994 hold
buffers: 2,216 on scan hops, 1,273 functional (about 1,100 on input-port
paths) and 505 on SRAM inputs. Half the hops launched and captured on
different leaf buffers of the tree, so each carried the skew of two
leaves. A step after the tree (``flow/scripts/bank_scan_reorder.tcl``) now
stitches each chain again leaf by leaf, nearest flop next, keeping each
chain's flops and its first and last flop, so lengths and pin sides stay.
Hops on one leaf rose from 2,009 to 3,777 of 4,037, and the hold buffers
after the tree fell from 2,945 to 1,390 on the old tree.

The tree is now built of SLVT ``BUFx16f`` and ``BUFx24`` with the clock
gates swapped for their SLVT twin, which took the mean arrival at SS from
236 to 180 ps. Hold repair pads only the ends that miss the margin; the
layout tool otherwise padded ends that met it too (about 500 buffers at
global routing). The hold margin was taken from the measured gaps, as
below.

=================  ==================  ==================  =====================
Margin             Hold at FF          Setup at SS         Reason
=================  ==================  ==================  =====================
15 ps (run 010)    +9.1 ps             +10.8 ps            first pass
6 ps               -0.7 ps             +28.4 ps            flat gap of 4 to 6 ps
10 ps              +4.8 ps             +16.0 ps            scratch run
12 ps (chosen)     +7.0 ps             +4.0 ps             flat gap plus the
                                                           flow's 6 ps estimate
=================  ==================  ==================  =====================

The hold buffers by cause, before and after, are given below (final counts
at 6 ps; 12 ps adds about 150 on input-port paths).

================  ==========  =========
Cause             Before      After
================  ==========  =========
scan hop          2,216       31
functional        1,273       798
SRAM input        505         125
total             3,994       954
================  ==========  =========

2. The top's trunks and the controller's branch
================================================

The stagger controller's registers hung on the root beside the ``clk``
pin. They now take a branch of their own: a trunk of the banks' cell,
length and steps on a lane of its own, folded back to them, and a chain of
15 buffers beside them. The trunks are SLVT ``BUFx16f`` on doubled wires,
which the router lays on M6 and M7. At the placement estimate the banks'
pins moved from about 375 to 232 to 250 ps at SS (``top-2``).

The first layouts showed the cost of a fast trunk with a slow tree: the
top's registers sat behind a tree whose first level ran 140 um of wire to
the north and east, so the read request registers arrived 40 ps after the
port registers' mean at FF and 27 ps after it at SS (SPEF of ``top-5``).
Their inputs then needed delay cells for hold at FF that broke setup at
SS. The east column now has a trunk and tap of its own, and the bank
trunks took a fifth step (510 um), which brought the banks' registers
level with the top's once the bank's own tree had become 55 ps faster.

3. Repair after global routing
==============================

The stock repair after global routing starts with a repair of slew, load
and wire length. On ``top-2``'s tree it re-buffered 28,635 nets with
34,218 buffers:

.. code-block:: text

   [INFO RSZ-9914] 7650 nets meet their limits too narrowly for what routing may add.
   [INFO RSZ-0037] Found 5627 long wires.
   [INFO RSZ-9972] Found 17124 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 34218 buffers in 28635 nets.

On the same routes the timer found 26 pins over a limit, all in the clock
tree, so these buffers answer the layout tool's own rules for nets into and
over the banks, not any limit of the design. The layout tool's aim setting
changed the count by 0.4%. Setup repair alone on the routes' parasitics took
the worst slack from -102 to +51 ps with no buffer added. The flow
therefore skips the stock repair (``SKIP_INCREMENTAL_REPAIR``) and a hook
(``flow/scripts/grt_repair.tcl``) repairs setup alone. The tool's setup
repair also pads hold; the routes' parasitics read hold at FF up to 70 ps
worse than placement did on the read request inputs (-73 against -4 ps),
and the padding then missed setup at SS by 50 to 68 ps at sign-off
(``top-4``, ``top-5``). The hook lowers the session's hold uncertainty by
1 ns for the repair, and the ECO stage repairs hold on the routed layout.

==================================  =========  ==========  ==================
Run                                 Setup      Hold        Note
==================================  =========  ==========  ==================
top-3, setup and hold at grt        -32.9 ps   +6.8 ps     7,621 hold cells
top-5, setup at grt, hold margin 5  -50.1 ps   pass        hold padded anyway
top-7, hold left to the ECO         -1.3 ps    -3.1 ps     1,279 ECO cells
==================================  =========  ==========  ==================

The ECO stage loads the fast corner alone and keeps its cells off paths
with less than 200 ps of setup slack there. Loaded with the slow corner as
well and a 20 ps margin there, the repair still took setup at SS from
+14.5 to -40.9 ps, so the session stays at the fast corner. Its new cells
leave the region groups that the repair puts them in.

4. Barred cells
===============

The flow barred the platform's ``*xp*`` cells while repair placed 4,538 of
them (run 006). The floorplan step's repair never read the list; its hook
now does. Layout no longer bars the ``*xp*`` cells, which serve as hold
cells and for sizing down, and synthesis keeps the bar. The flow checks in
CI fail on any barred cell but those that the RTL instantiates and the
bank's SLVT clock gates.

5. Endpoints of the shift bound
===============================

In shift mode, paths between different group clocks are held to one 4 ns
frame (run 009). ``make shift-endpoints`` lists the endpoints of those
paths after the mode's case analysis on the scan enables. On the routed top
of ``top-10`` it found 7,164, in two classes, listed below.

==============================  =====  =====================================================
Endpoint class                  Count  Why it carries nothing in shift
==============================  =====  =====================================================
top scan registers, D pin       4,760  from the banks' outputs; the scan enable is held at
                                       1, so every scan register takes SI
bank input pins                 2,404  from the top's registers to the banks' boundary
                                       registers (D, scan enable at 1) and to one clock
                                       gate's enable (``wr_valid``), whose test enable is
                                       the same scan enable, so the gate passes the clock
                                       whatever its enable
memory pins                     0      no path between groups reaches a macro; inside a
                                       group every macro's chip enable is held low by its
                                       wrapper while the group's scan enable is high
top clock gate enables          0      none
==============================  =====  =====================================================

6. Final figures
================

The chosen layouts are those of commit 5546066, built again from a clean
clone in runs/013, which gives every figure below. The figures before are
run 010's.

======================================  ==================  ==================
Figure                                  Run 010             Runs 012 and 013
======================================  ==================  ==================
insertion, flat, late at SS             611.2 ps            556.9 ps
skew with the controller, SS            536.9 ps            94.3 ps
skew with the controller, FF            340 ps              57.4 ps
bank's own insertion, mean at SS        236 ps              190.9 ps
bank utilization                        56.03%              54.25%
bank hold buffers                       about 4,400         954 at 6 ps
top setup at SS                         +4.8 ps             +37.8 ps
top hold at FF                          +2.8 ps             +0.6 ps
bank setup at SS, hold at FF            +10.8, +9.1 ps      +34.1, +8.3 ps
top port skew                           19.5 ps             23.9 ps
top VSS drop                            1.25%               1.61%
top SLVT share                          0%                  34.7%
======================================  ==================  ==================

The top's VSS drop rose with the controller's branch: its 15 buffers and
the root stand in the southwest corner, where the worst point now lies
(clock_controller_tail2_buffer, 11.3 mV).

7. Not run or left open
=======================

- The top's SLVT share (34.7%) is over the specification's 28%: the setup
  repair after global routing swaps cells to SLVT on the long bus paths.
  No run limited the swaps.
- Seven input pins of the top's trunk buffers read 66 to 87 ps of slew at
  SS against the 65 ps clock-path limit; steps of about 100 um on M6 and M7
  are too long for it. No run shortened them.
- Every top run differed from the last by up to 200 ps on its worst path,
  so the closure above rests on one layout; the settings were not tried on
  other seeds.
- The east column's own trunk and hold repair on the global routes were
  tried and dropped, as the sections above tell.
