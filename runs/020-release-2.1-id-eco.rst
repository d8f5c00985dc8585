.. ===========================================================================
.. 020-release-2.1-id-eco.rst: the ID register ECO on release 2.0's top
.. ===========================================================================

============================================
020 Release 2.1: the ID register ECO
============================================

Release 2.1 adds the read-only ``ID`` register at 0x0024 as a metal-only
ECO on release 2.0's final top (the specification, section 17). This record
gives the ECO stage's trial and final runs on the working build, what failed
on the way, and the sign-off checks run on the ECO's layout before the
whole runs of run 021. The working build is release 2.0's build of run 019
made again by ``make eco-top`` (its top DEF hash ``728471dc3326fbc4``, as in
run 019), and ``make id-top`` then ran the ECO stage at the top's pinned
6 threads. Run 021 gives the whole runs from a clean clone.

1. Changed nets before the ECO
==============================

The stage reads the pin moves of ``flow/pbc_top/id_eco.txt`` and first
checks that each pin is on the net that the list names. Each changed net's
layers in release 2.0's DEF are below (``make check-eco-wiring``, and the
stage's own listing from the database, which agrees). No changed net has a
shape on V4 or above, so no held layer carries any of their wiring.

==================  =====================  ======================================
Net                 Layers in release 2.0  Change
==================  =====================  ======================================
``_04805_``         M1 to M4, V1 to V3     gains ``spare_g26_nor0/A``
``_04808_``         M1 to M3, V1, V2       gains ``spare_g26_nor0/B``
``_04806_``         M1 to M3, V1, V2       gains ``spare_g26_nand0/A``
``_04807_``         M1 to M3, V1, V2       gains ``spare_g26_nand0/B``
``_03783_``         M1 to M4, V1 to V3     gains ``spare_g26_oai0/A1``
``_03792_``         M1 to M3, V1, V2       gains ``spare_g26_aoi0/A1`` and ``/B1``
``net153``          M1 to M3, V1, V2       gains ``_32948_/C``
``net152``          M1 to M3, V1, V2       loses ``_32948_/C``
``_18196_``         M1 to M4, V1 to V3     loses ``_34471_/B2``
``_18229_``         M1, M2, V1             loses ``_34502_/A1``, its only load
``spare_g26_low``   M1 to M3, V1, V2       loses 12 spare inputs
5 new nets          none                   the outputs of the five gates
==================  =====================  ======================================

2. Trial and final runs
=======================

The trial routes the changed nets with the top's own layers, up to M7, and
the stage proper then routes them up to M5. Both gave the same counts:

::

    eco_id: 20 pin moves, 5 new nets, 7 nets gain pins, 4 nets lose pins, 16 nets with new wiring
    eco_id: 0 routing violations, 0 in the check of the layout, 0 shapes on held layers, 0 antenna violations
    eco_id: masks changed: M1 M2 M3 M4 M5 V1 V2 V3 V4

The trial's list of shapes on V5 to M9 that it would remove or add is
empty, so no held layer had to be freed. The removed stubs lie on M1 to M4
and V1 to V3, and the new wiring on M1 to M5 and V1 to V4, so the change
needs the masks of M1 to M5 and V1 to V4. The stubs removed were 3 pieces
of ``net152`` (an M2 segment and two vias), 12 vias of ``spare_g26_low``
(its M2 spine stays, between the tie and ``oai0/A2`` and ``buf0/A``), 8
pieces of ``_18196_`` and all 3 of ``_18229_``. Each gaining net's branch
starts at its remaining pin nearest the new ones. Each route took about 15
seconds, with 38,421 nets held and 1,270 segments under the clock tree's
non-default rule copied wide for the first pass.

``make check-eco-wiring`` compared the final DEF with release 2.0's:

::

    compare_wiring: changed net _04805_: 0 shapes removed, 20 added
    compare_wiring: changed net _18196_: 8 shapes removed, 0 added
    compare_wiring: changed net spare_g26_low: 12 shapes removed, 0 added
    compare_wiring: 38553 nets compared, 16 changed nets left out, 0 differ

Every gaining net kept all its shapes (7 to 20 added each) and every losing
net gained none. Its bad input, one M3 segment of ``_00001_`` moved by a
track, fails on that net alone (``make check-eco-wiring-negative``).

The spare report (``make own-spares`` on the ECO's layout) reads group 26
with 5 used gates and 3 free (the tie-low, the tie-high and the buffer), every
other group with 8 free, every used gate on the list and every listed gate
used. Its bad input, the group's buffer moved onto ``_04805_`` off the list,
fails on the list and on its untied input alone
(``make check-spares-unlisted``).

3. What failed on the way
=========================

=============================================  ==============================================================
Attempt                                        Result
=============================================  ==============================================================
stubs found by shapes that touch, leaf by      ``spare_g26_low`` lost none of its 33 pieces: a via on a bus
leaf                                           touches the bus on both sides, so no via was ever a leaf. The
                                               wire is now a graph of points on a layer, with segments cut
                                               at every point on them.
a pin taken as its bounding box                ``oai0/A2`` is an L-shaped pin whose box covers ``A1``, so the
                                               tie's via on ``A1`` stayed and shorted with ``_03783_`` on M1
                                               in the check of the layout. Pins are now their placed shapes.
the router's own count as the stage's bar      62 violations in the last pass, each between a branch net's
                                               held wiring and its own pins that were parked off it for the
                                               route, or pieces of that wiring under the minimum area. They
                                               are counted apart; the check of the whole layout, with the
                                               pins joined again, reads 0.
branch appended to the old wire in the         the 7 gaining nets read as not routed; each now gets one new
database                                       wire of its old pieces and the branch's
=============================================  ==============================================================

4. Sign-off checks on the ECO's layout
======================================

``signoff run signoff/pbc_top_eco.toml -D grade=1250`` with ``--only
logic,goals,routing`` and then ``--only timing``, on the working build:

::

    PASS  equiv        6 of 6 items passed, 144 s
    PASS  frozen       14 of 14 items passed, 235 s
    PASS  routing      6 of 6 items passed, 786 s

``size``, ``structure``, ``crossings`` and ``rtl`` passed too. The figures
were ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` 0, ``nets_rerouted`` 16 and ``router_violations`` 0. The
``goals`` item failed there only on the figures that a run of those checks
does not measure (the bench's latencies, the period and the die area).
``equiv`` proves the ECO's netlist equal to the patched RTL synthesized again.
``--only timing`` passed all eight items at 1.25 GHz, with the worst setup
+11.6 ps at SS and the worst hold +6.0 ps at FF, release 2.0's own worst
paths and figures. ``make eco-paths`` on the netlist and parasitics of that
run, and on run 019's release 2.0 top, gave the paths into the changed
logic in func at 1.25 GHz:

====================================  =================  =================
Worst path, func, 800 ps              Release 2.0        ECO
====================================  =================  =================
setup to ``rdata_q`` at SS            +558.1 ps          +483.0 ps
hold to ``rdata_q`` at FF             +44.5 ps           +44.5 ps
hold to ``snapshot_index_q`` at FF    +27.4 ps           +24.2 ps
setup through the used gates, SS      none               +483.0 ps
hold through the used gates, FF       none               +69.4 ps
====================================  =================  =================

The setup figures are those of the bound of one core period on the path
from ``status_read_q`` (``clk``) to ``rdata_q`` (``cfg_clk``), which now
runs through ``spare_g26_aoi0`` and its 20 um of wire. The index register's
hold fell by 3.2 ps at FF, from ``cfg_addr[2]``, whose net lost the OR3's
input and its stub.

``signoff run ... --only bench,coverage,mutants`` at 1.25 GHz on the patched
RTL and bench gave bench 16 of 16, lines 100% and branches 99.7% (the one
branch uncovered is ``TRUNC``'s saturation, whose case runs only when named),
and mutants above both bars with one survivor, release 2.0's survivor 6 in
``pbc_bank_write.sv``, which ``make mutant-proofs`` proved to change no port
while the macros return what was written. The bank's bench with the stronger
base cases gave the same two survivors as in run 019 (17 and 27), both proved
under the same condition. Survivors 6 and 27 change the ports once a stored
bit is in error, and the memory fault cases of run 022 kill them.

5. Not checked here
===================

DRC, LVS, power and IR drop of the ECO's layout, the whole runs with the
release bars and the own checks on the final netlists ran in run 021, not
here. The router's antenna check finds nothing on this kit, whose technology
LEF holds no antenna rules. The trial's database is not kept.
