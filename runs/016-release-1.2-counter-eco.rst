.. ===========================================================================
.. 016-release-1.2-counter-eco.rst: the clear-on-read counters as an ECO on
.. release 1.1's routed top, and make signoff for release 1.2
.. ===========================================================================

===========================================================
016 Release 1.2: clear-on-read counters as a functional ECO
===========================================================

Release 1.2 makes ``ERR_CORR``, ``ERR_UNCORR``, ``REL_DROP`` and ``TRUNC``
clear when the core domain takes a read of them (doc/spec.rst, section 15).
This record gives the ECO stage on release 1.1's final top (commit fc32b30,
the layout of runs 014 and 015), its figures before and after, what failed
on the way, and ``make signoff`` from a clean clone of the release commit.

1. The ECO
==========

1.1 Patch and reference
-----------------------

Release 1.1's RTL, model and bench stay as locked. ``eco/pbc_cfg.patch``
changes ``pbc_cfg`` alone: the index register loads ``INDEX_NONE`` at the
start of a write, ``clear_X`` is ``service`` with the index of counter X,
and a clearing counter loads the events of its cycle in place of its
saturating sum. The patched top synthesizes to 21,662 cells (sign-off's
count; release 1.1's netlist has 21,646), and that netlist is the reference
of the ECO's equivalence check. Its gates are not copied into the layout:
the patch's cones would replace the saturating adders, which release 1.1's
layout keeps (review row E2).

1.2 Gates
---------

``flow/scripts/eco_counters.tcl`` reads release 1.1's final database after
its hold and VT stage and adds the next-state logic in front of the
existing D nets, by the registers' names. It adds 103 RVT cells and
removes none:

======================================  =====  ==============================================
Function                                Cells  Kinds
======================================  =====  ==============================================
counter bits, each keeping its sum or   64     56 ``AND2x2``, 8 ``AO22x1``
loading the cycle's events on a clear
read decode: ``service``, index 4 to    10     ``NOR3x1``, ``AND4x1``, 4 ``AND3x1``, 4
7, core reset                                  ``INVx1``
keep of each counter                    4      4 ``INVx2``
counts of four corrected and four       16     8 ``XOR2x2``, 2 ``MAJx2``, 2 ``NOR2x1``, 2
uncorrectable flags, three bits each           ``AND2x2``, 2 ``INVx1``
single events of ``REL_DROP`` and       2      2 ``INVx1``
``TRUNC``
write qualifier of the index register   7      ``NAND2x1``, ``NAND3x1``, ``AND5x1``, 4
                                               ``OR2x2``
======================================  =====  ==============================================

By kind: 58 ``AND2x2``, 8 ``XOR2x2``, 8 ``INVx1``, 8 ``AO22x1``,
4 ``OR2x2``, 4 ``INVx2``, 4 ``AND3x1``, 2 ``NOR2x1``, 2 ``MAJx2`` and one
each of ``NOR3x1``, ``NAND3x1``, ``NAND2x1``, ``AND5x1`` and ``AND4x1``.
The clear takes the core reset from the reset tree's net nearest the
counters (6.1 um away), so that no clear acts in the first cycle of
``rst_n``. Each cell goes on free filler sites within 3.1 um of the centre
of the pins that it joins, with a free site between two new cells; sites
under release 1.1's M1 wiring and under M2 wiring three deep are left out.

1.3 Routing
-----------

``flow/scripts/eco_route.tcl`` routes the 197 nets that the gates change
(their 103 outputs and 94 nets of release 1.1 that gain a pin) and no
other. Each of the other 38,035 nets is held: its wiring is taken off it and
attached again as special wiring, which the router treats as fixed metal,
and the 1,141 segments under the trunks' non-default rule get a wider copy
for the first pass. After routing each held net gets its own wiring back.
The stage stops on any violation. In this run the router left 0
violations, the layout check 0, new metal inside a non-default spacing 0,
and antenna violations 0, since the kit's technology LEF holds no antenna
rules; no antenna repair ran. The stage takes about one minute.

``make check-eco-wiring`` then compares every net's wiring, power included,
with release 1.1's final DEF: 38,169 nets compared, 197 changed nets left
out, 0 differ. Its bad copy, one M3 segment of a held net moved by a track,
fails on that net alone (``make check-eco-wiring-negative``). Since no
other wire moved, no hold repair was needed and the clock tree's wiring is
release 1.1's; the clock slew check still ran on the ECO layout
(section 5).

2. What failed on the way
=========================

=============================================  ==============================================================
Attempt                                        Result
=============================================  ==============================================================
new cells legalized by the placer onto any     19 to 22 shorts and spacing misses after routing, where a
free site                                      new cell's M1 pins lay under release 1.1's held M1 wiring;
                                               such sites are now left out
new cells under dense M2 wiring                the router found no access to some output pins; sites under
                                               M2 three deep are left out
``FAx1`` for the flag counts, ``XOR2x1``       no pin access (``FAx1``'s SN pin) and shorts beside held
                                               wiring; ``MAJx2`` and ``XOR2x2`` serve
nets-routed goal at 195                        the ECO's ``goals`` item failed on 197 nets; the goal was set
                                               from an early trial before the write qualifier was added,
                                               and is now the trial's 197
scan-out strobe in the views                   ``make views`` failed its completeness check on the strobe
                                               constraints as an unlisted file; the views' settings now
                                               name the file that capture mode adds
ECO stage run again under a sign-off run       a change to ``flow/counters.mk``, which the ECO stage's stamp
                                               covers, redid the stage while a sign-off run read its
                                               output; that run was stopped and started again, and the
                                               record targets moved to ``flow/counters_reports.mk``
top power without the bank's run               the first whole run of the ECO had no bank run beside it, so
                                               the banks counted no power (43.7 mW against 186.1) and
                                               ``levels`` failed; the power and IR figures were recorded
                                               again after the bank's whole run
=============================================  ==============================================================

3. Runs
=======

3.1 Runs on the working build
-----------------------------

The build of release 1.1 and of the ECO was made from an empty build folder
in about ten minutes (bank, top and ECO stage, each at its pinned thread
count), and the runs below read it. Release 1.1's figures come from its own
configuration on the same build; they equal run 014's.

=====================================================  ===========================================  ===========
Run                                                    Verdict                                      Time
=====================================================  ===========================================  ===========
``signoff/pbc_top.toml --only slack``, release 1.1     54 of 54 items pass; setup +20.1 ps at SS    about 6 min
ECO top, ``--only`` timing, frozen and goals           ``goals`` failed: 197 nets routed again,     about 25 min
                                                       goal 195; every other item passed
ECO top, whole run with ``--record``                   FAIL on ``levels`` alone (no bank run        about 66 min
                                                       beside it); 29 checks passed
bank, whole run                                        SIGNOFF PASS, 29 checks                      about 14 min
ECO top, ``--only power,ir,levels --record``           PASS; power 186.09 mW with the banks'        about 9 min
                                                       35.59 mW each
``make signoff-scripts`` on the ECO layout             every own check passes                       about 12 min
``make views``                                         both levels complete (18 top files)          about 2 min
=====================================================  ===========================================  ===========

3.2 make signoff from a clean clone
-----------------------------------

``make signoff`` ran on a clean clone of the release commit 3aaf1d2 with an
empty build folder and an empty home, from 02:57 UTC, and exited 0 after
105 minutes 50 seconds. Its release 1.1 databases, ECO database and patched
netlist are identical, byte for byte, to the working build's (release 1.1's
final and ECO-stage DEFs, the ECO's final DEF and the patched synthesis,
compared by checksum). ``make views layout-images`` then ran on that build.
The release runs ran on the working build of the same content: the bank's
beside the clean clone's build, the ECO top's beside its top run.

=====================================================  ===========================================  ============
Run                                                    Verdict                                      Time
=====================================================  ===========================================  ============
``make signoff``: release 1.1, ECO stage, synthesis    built to GDS                                 6.6 min
whole sign-off, ``pbc_bank``                           SIGNOFF PASS, 29 checks                      16.5 min
whole sign-off, ``pbc_top_eco``                        SIGNOFF PASS, 31 checks; record within 2%    73.6 min
``make signoff-scripts`` on the ECO layout             every own check passes                       9.5 min
``make views layout-images``                           both levels complete                         3 min
``--release``, ``pbc_bank``                            SIGNOFF PASS, 29 checks                      about 15 min
``--release``, ``pbc_top_eco``                         SIGNOFF PASS, 31 checks                      about 80 min
``make ci`` (``.ci/run``) on a clean clone of          ci: 9 passed, 0 failed                       11.1 min
commit a70a5e0, empty home
=====================================================  ===========================================  ============

Every figure of the clean clone's runs equals the working build's: the
ECO top's setup +20.0 ps and hold +8.9 ps, power 186.09 mW, IR drop 1.28%
and 1.66%, the goals (103 cells added, 0 removed, 0 moved, 197 nets routed
again), flat timing (setup +25.3 ps, hold +8.3 ps, insertion 519.5 ps, skew
57.3 ps at SS), the wiring comparison (0 of 38,169 nets differ) and the
strobe report (group 0 +83.6 ps at SS).

The verdict lines are given below.

::

    whole run, pbc_bank:      SIGNOFF PASS pbc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    whole run, pbc_top_eco:   SIGNOFF PASS pbc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    goals, pbc_top_eco:       cells_added 103 (at least 103, at most 103); cells_removed 0; cells_moved 0;
                              nets_rerouted 197 (at most 197)
    frozen, pbc_top_eco:      ports, clock_tree, placement, pins, pin_order, outline: 0 changes
    release run, pbc_bank:    SIGNOFF PASS pbc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    release run, pbc_top_eco: SIGNOFF PASS pbc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults


4. Timing before and after
==========================

Setup and hold from sign-off's slack item, in ps, for release 1.1's top
(``signoff/pbc_top.toml --only slack`` on the same build) and the ECO
(its whole run). The capture mode of the ECO adds the scan-out strobe
(doc/integration.rst, section 5.5).

=========  =======  ===================  ===================  ===================  ===================
Mode       Corner   Setup, 1.1           Setup, ECO           Hold, 1.1            Hold, ECO
=========  =======  ===================  ===================  ===================  ===================
func       SS       +20.1                +20.0                +21.6                +21.6
func       TT       +128.5               +128.2               +14.0                +14.0
func       FF       +170.1               +170.1               +8.9                 +8.9
shift      SS       +151.0               +151.0               +21.6                +21.6
shift      TT       +300.5               +300.5               +14.0                +14.0
shift      FF       +375.0               +375.0               +8.9                 +8.9
capture    SS       +59.8                +59.8                +21.6                +21.6
capture    TT       +232.2               +232.2               +14.0                +14.0
capture    FF       +324.8               +324.8               +8.9                 +8.9
=========  =======  ===================  ===================  ===================  ===================

The worst paths are release 1.1's: setup from ``rd_req_addr[22]`` to
``u_read_dispatch.request_q[24]`` (+20.0 ps; the ECO's new wires nearby
took 0.1 ps), hold at FF from ``u_alloc.g_free_group[7].word_q[14]`` to a
scan input (+8.9 ps). Output setup in capture at SS is now +83.6 ps at
``scan_out[6]``, the strobe of group 0, against +2,280.7 ps before.

The worst paths through the new gates (``make eco-paths``, on the ECO's
sign-off netlist and parasitics) are given below, in ps. A first version of
the report took the first path group's worst path for the worst of all, and
gave +354.1 ps at SS in func; it now takes the least of the groups.

=========  =======  ==========================================================  =========================================================
Mode       Corner   Setup                                                       Hold
=========  =======  ==========================================================  =========================================================
func       SS       +25.3, ``u_reset.core_stage_q[1]`` to                       +94.0, ``cfg_write`` to ``u_cfg.snapshot_index_q[3]``
                    ``u_cfg.err_corr_q[12]``
func       FF       +380.9, the same path                                       +36.2, ``cfg_write`` to ``u_cfg.snapshot_index_q[2]``
shift      SS       +2,306.6, ``cfg_req`` to ``u_cfg.snapshot_index_q[3]``      +67.0, ``cfg_write`` to ``u_cfg.snapshot_index_q[3]``
shift      FF       +2,638.1, the same path                                     +18.9, ``cfg_write`` to ``u_cfg.snapshot_index_q[2]``
capture    SS       +2,306.6, as in shift                                       +67.0, as in shift
capture    FF       +2,638.1, as in shift                                       +18.9, as in shift
=========  =======  ==========================================================  =========================================================

5. Main figures and own checks
==============================

The main figures of the ECO top against release 1.1's (run 014) are given
below; the bank is release 1.1's and its figures are unchanged.

=====================================  ====================  ====================
Figure                                 release 1.1           release 1.2
=====================================  ====================  ====================
top setup slack, worst of modes, SS    +20.1 ps              +20.0 ps
top hold slack, worst of modes, FF     +8.9 ps               +8.9 ps
flat setup and hold, register paths    +42.9, +8.3 ps        +25.3, +8.3 ps
flat insertion, late, SS / FF          519.5 / 360.8 ps      519.5 / 360.8 ps
flat skew, controller included, SS     57.3 ps               57.3 ps
worst clock-tree pin slew, top, SS     58.5 ps               58.5 ps
top clock slew at registers, TT        43.6 ps               43.6 ps
top port registers from their mean     18.4 ps               18.4 ps
SLVT share, top                        3.3%                  3.3% (1,157 of
                                                             35,303 cells)
top power, functional workload         186.1 mW              186.1 mW
top static IR drop, VDD / VSS          1.28% / 1.66%         1.28% / 1.66%
top placed cells, synthesized cells    35,200, 21,646        35,303, 21,662
top cell area                          5,665.7 um2           5,675.4 um2
wire length                            843,708 um            844,259 um
timed and excepted endpoints           49,799, 18,320        49,799, 18,448
coverage, lines and branches           ---                   100%, 99.1% (335 of
                                                             338; three
                                                             saturation branches
                                                             of ``pbc_cfg``)
mutants, all and control               ---                   29 of 30, 20 of 20
=====================================  ====================  ====================

The flat register-path setup fell because the new clear path is now the
design's worst register path: from ``u_reset.core_stage_q[1]`` through the
core reset's tree to its net nearest the counters (860 ps at SS), then the
read decode (``AND4``), the clear (``AND3``), the keep (``INV``) and the bit
gate (``AND2``) to ``u_cfg.err_corr_q[12]``, +25.3 ps at SS. The survivor of
the mutant draw is release 1.1's top survivor 6 (an invalidate of way 1 that
writes bit 22 of its entry), which ``make mutant-proofs`` proves to change
no port.

``make signoff-scripts`` on the ECO layout gave the results below.

=====================================  ==========================================
Own check                              Result
=====================================  ==========================================
flat timing, 3 modes at SS and FF      pass: insertion 519.5 ps (SS), 360.8 ps
                                       (FF); skew 57.3 and 45.2 ps with the
                                       controller; setup +25.3, hold +8.3 ps
scan report                            pass: 18.7% a bank, 25.3% the top;
                                       chains 505 to 506 and 686 to 687
shift simulation, every chain          pass: 8 bank and 40 top chains, on the
                                       ECO netlist
four-state run                         pass: release 1.1's RTL and the ECO
                                       netlist
stagger bench, 24 runs                 pass
SRAM enables in shift                  pass: 0 (release 1.1's RTL and bench)
mutant proofs                          pass: every proof, each bad input fails
SLVT share                             pass: top 3.3%, bank 5.1%
outline and bank utilization           pass: 1.6000:1, 9.378 um; 54.25%
clock slew, every tree pin             pass: each level, mode and corner; least
                                       margin 6.5 ps (top, SS)
unchanged wiring                       pass: 38,169 nets, 0 differ
scan-out strobe                        pass: every output launched by its own
                                       group; group 0 +83.6 ps at SS
=====================================  ==========================================

6. Not run
==========

No antenna check ran on the ECO's nets (the kit has no antenna rules). The
capture workload's power and flat timing at TT in shift and capture were
not run, as in release 1.1.
