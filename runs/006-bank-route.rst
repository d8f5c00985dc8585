.. ===========================================================================
.. 006-bank-route.rst: stash bank through clock tree, routing and GDS
.. ===========================================================================

==========================================
006 Stash bank routed and signed off whole
==========================================

1. Scope
========

The bank was taken from placement through clock tree synthesis, global and
detailed routing, filler cells and GDS (``cts-bank``, ``route-bank`` and
``finish-bank``), and its LEF abstract and slow, typical and fast timing views
were written from the final layout (``abstract-bank``). The scan chains are now
stitched after the first global placement, in eight chains of 505 and 506
flops (0.20% apart). Every stage from the floorplan to the views took 53 s of
wall time on 8 threads, and a whole sign-off run took 7 minutes.

2. Clock tree
=============

The tree is built of ``BUFx12_ASAP7_75t_L`` cells, with clock wires estimated
on M5 and the port budgets set again against the tree before timing repair.
The settings tried on the same placement are compared below, with the tree
builder's own latency at the slow corner.

==========================================  ================  =========
Setting                                     Latency           Tree skew
==========================================  ================  =========
skew bound 25 ps                            308 to 322 ps     14 ps
skew bound 40 ps, buffers 100 um apart      247 to 262 ps     15 ps
the same with the clock gates free to size  245 to 259 ps     15 ps
==========================================  ================  =========

The tighter bound cost 60 ps of insertion for no gain in skew, so the bound
is 40 ps, and the clock gates keep their size. The path to the registers
behind a clock gate has six cells, three buffers ahead of the gate, the gate
and two buffers behind it, at 34 to 61 ps each at the slow corner.

In run bank-3 the SRAM clock pins were taken off the clock net before the tree
was built and each was then given a buffer beside its pin, fed from the input
of the nearest leaf buffer of the ungated tree. That tree has only eight
leaves, up to 106 um from a macro, and the long wire left ``u_data0`` clocked
about 75 ps after the latest register. Hold repair then added 6,384 buffers,
most of them on the SRAM inputs. With the SRAM pins left on the clock net the
tree builder balances them with the registers. On the final layout they are
clocked 2 to 11 ps after the registers' mean arrival at the slow corner, and
hold repair added 3,541 buffers after the tree and 884 after global routing,
most of them on the scan hops.

3. IR drop
==========

The first whole run (bank-4) failed only the drop, at the tag macros:

.. code-block:: text

   fail drop/VDD: 1.0241 % (at most 0.5), 7.17 mV at u_tag1.u_macro (72.227, 184.704)
   fail drop/VSS: 0.98171 % (at most 0.5), 6.87 mV at u_tag1.u_macro (72.227, 184.32)

Liberty gives each ``fakeram7_64x28`` 3.4 mW, the same as a data macro, in a
macro 6 um tall. Its supply pins are thin M4 bars, which the core grid's M5
straps at 5.4 um took up in three places. The other macros stayed under
1.3 mV, and no standard cell reached 2.1 mV. The tag macros got a grid of
their own, with M5 straps every 0.54 um over them, and the bank's M6 straps,
which are its supply pins, now repeat every 2.7 um. Straps every 1.08 um alone
gave 4.0 mV (0.57%), and wider straps at that pitch gained nothing in the
flow's own drop analysis.

4. Figures
==========

The two whole runs are compared below. Slacks and clock figures are
sign-off's, on extracted parasitics.

==============================  ===============  ===============
Figure                          bank-4           bank-5
==============================  ===============  ===============
worst setup slack               +8.0 ps          +10.8 ps
worst hold slack                +10.7 ps         +9.1 ps
static drop, VDD                1.02%            0.25%
mean clock arrival, SS          230 ps           236 ps
register skew                   14.7 ps          14.7 ps
port register spread            8.4 ps           7.7 ps
clock pin slew, typical         40.0 ps          41.3 ps
router violations, DRC          0, 0             0, 0
cell area, taps included        2,863 um2        2,908 um2
instances, fill left out        20,990           21,411
utilization                     55.8%            56.0%
==============================  ===============  ===============

The slacks of run bank-5 by mode and corner are given below. No endpoint
fails, so every total negative slack is 0.

=======  ======  ===========  ==========
Mode     Corner  Setup        Hold
=======  ======  ===========  ==========
func     SS      +10.8 ps     +14.3 ps
func     TT      +82.3 ps     +11.9 ps
func     FF      +122.4 ps    +9.1 ps
shift    SS      +756.8 ps    +14.3 ps
shift    TT      +828.9 ps    +11.9 ps
shift    FF      +869.4 ps    +9.1 ps
capture  SS      +42.5 ps     +14.3 ps
capture  TT      +131.5 ps    +11.9 ps
capture  FF      +181.6 ps    +9.1 ps
=======  ======  ===========  ==========

Run bank-5 passes every check of the whole run but ``record``, which waits
for the first run with ``--record``.

5. Open
=======

- The mean clock arrival inside the bank is 236 ps at the slow corner, 175 ps
  at typical and 140 ps at fast, against the specification's first estimate
  of 150 ps. With its root and trunk estimates the far bank's registers come
  to about 460 ps of the 595 ps limit.
- The worst setup path runs from ``wr_valid`` to the enable of
  ``u_boundary_gate``, whose clock arrives about 125 ps before the registers'.
- Hold repair aimed 15 ps over the limit and sign-off found 9.1 ps at the
  fast corner; flat timing at the top reads 4 to 6 ps less.
- The final global route leaves one gcell edge one track over its adjusted
  capacity, with free tracks, and detailed routing ends with no violation.
- The drop rests on Liberty's SRAM power (31.3 mW for the nine macros), twice
  the specification's estimate, and is an estimate.
- The repair steps place ``*xp*`` cells, which the flow's list of barred
  cells names (4,538 in the final netlist, among them ``HB1xp67`` port
  buffers). Every sign-off check passes with them.
