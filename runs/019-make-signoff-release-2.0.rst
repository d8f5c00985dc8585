.. ===========================================================================
.. 019-make-signoff-release-2.0.rst: make signoff from a clean clone, both
.. levels at both grades, with the release bars
.. ===========================================================================

=====================================================
019 Release 2.0: make signoff from a clean clone
=====================================================

This record gives the run that signs release 2.0 off: ``make signoff`` on a
clean clone of commit e1f7ef6, with an empty build folder, on the 15-core,
48 GB machine. It built both levels to GDS, ran the whole sign-off of the
bank and the top at both grades with the release bars, the shift workload's
power and drop at both levels, and every own check on the final layouts.
The figures of the README, of runs/signoff.csv and of the documents' run 019
come from here.

1. What was run
===============

::

    git clone <main at e1f7ef6> main && cd main && ln -s <empty folder> build
    make signoff

Each whole run was ``signoff run signoff/pbc_LEVEL.toml -D grade=GRADE
--release -j 4``, the two bank runs side by side and then the two top runs
side by side. The layout ran at its pinned thread counts (8 for the bank,
6 for the top). The phases and their times are given below.

========================================  ==========  ==========  =========
Phase                                     Start       End         Minutes
========================================  ==========  ==========  =========
bank to GDS and its three timing views    10:33:35    10:35:30    2
top to GDS                                10:35:30    10:39:52    4
top hold and VT stage, GDS                10:39:52    11:01:55    22
bank, both grades, side by side           11:01:55    11:30:51    29
top, both grades, side by side            11:30:51    13:30:13    119
shift workload, both levels               13:30:21    13:43:42    13
own checks (``make signoff-scripts``)     13:43:42    13:56:50    13
========================================  ==========  ==========  =========

The layout steps took their results from the layout tool's own store where
their inputs were unchanged, so the build took minutes. The final
GDS files are the same, byte for byte, as those of the build from which run
018's figures and the committed layout pictures came: ``make
layout-images`` on this build, written outside the checkout, gave both
PNG files byte for byte as committed. SHA-256 of the final files (first 16
digits): bank GDS ``5ef321d623320c1a``, top GDS ``e672335234578ce1``, bank
DEF ``1991f55c1983200f``, top DEF ``728471dc3326fbc4``.

2. Whole runs
=============

All four runs gave **SIGNOFF PASS** with ``--release``: the bank 29 checks at
each grade (not applicable: frozen, antenna, rebuilt, levels, faults), the
top 31 (not applicable: antenna, rebuilt, faults). Each run's last line:

::

    SIGNOFF PASS pbc_bank-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pbc_bank-1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pbc_top-1200: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS pbc_top-1250: 31 passed; not applicable: antenna, rebuilt, faults

Each run's figures equal runs/signoff.csv within the record check's
tolerance (every figure the same to its last digit but the top's wire
length, 832,585.5 against 832,585 um). The top's ``levels`` item read the
bank run of its own grade (``build/signoff/pbc_bank-GRADE/report.json says
PASS``). The top's ``frozen`` item compares the hold and VT stage's layout
with the flow's final one: 1,640 cells added, 7,261 resized, none moved or
removed, no change to ports, logic, clock tree, placement, pins or outline.

2.1 Slack
---------

Setup and hold in ps, from the ``slack`` item. The bank's figures are the
same at both grades (its port budgets follow the period) and the top's
differ only in func setup.

=======  =======  ======================  ======================  ======================
Level    Mode     Setup SS / TT / FF      Hold SS / TT / FF       Worst path (setup at SS)
=======  =======  ======================  ======================  ======================
top      func     +44.6 / +130.1 / +178.4  +19.1 / +10.6 / +6.0   ``tail_ready`` to
         1.2 GHz                                                   ``u_ingress.r1_keep[21]``
top      func     +11.6 / +97.1 / +145.4   the same                the same
         1.25 GHz
top      shift    +155.0 / +298.7 / +375.9 +19.1 / +13.2 / +6.8   stagger gate enable
top      capture  +37.6 / +218.1 / +315.1  +19.1 / +13.2 / +6.1   ``u_bank0/scan_out[4]``
                                                                   to ``scan_out[4]``
                                                                   (the strobe)
bank     func     +25.6 / +100.3 / +126.8  +4.3 / +1.2 / +0.02    ``rd_rsp_ready`` to
                                                                   ``u_queue.count[1]``
bank     shift    +775.8 / +842.2 / +877.8 the same                ``scan_in[5]``
bank     capture  +264.3 / +336.4 / +375.4 the same                ``scan_en`` to the
                                                                   output clock gate
=======  =======  ======================  ======================  ======================

The bank's least hold, +0.02 ps at FF in every mode, is ``wr_set[4]`` to
``stash_set[4]``, an input port counted from the port registers' mean
arrival with a minimum input delay of 0; ``make grade-paths`` on this build,
after the run, reads it at -0.0 ps in the layout tool's timer, so the margin
is nil. The top's is ``rd_rel_id[6]`` to
``u_read_dispatch.release_skid_q[6]`` (+6.0 ps at FF in func).

2.2 Other figures
-----------------

=======================================  ====================  ====================
Figure                                   Bank                  Top
=======================================  ====================  ====================
placed cells (fillers, taps, decaps      16,001                35,724
out; spares in)
synthesized cells                        12,552                21,809
cell area                                2,562.7 um2           5,506.9 um2
utilization                              54.36%                61.95%
registers                                4,045                 5,502
wire length                              222,439 um            832,585 um
clock latency at SS, latest              189.1 ps (to the      475.4 ps
                                         bank's registers)
port registers from their mean, SS       5.7 ps (limit 40)     22.1 ps (limit 40)
clock slew at registers, TT              32.7 ps               44.7 ps
power, 1.2 GHz                           35.55 mW              185.17 mW
power, 1.25 GHz                          53.07 mW              259.97 mW
SRAM power in it, 1.2 / 1.25 GHz         31.3 / 48.7 mW        149.0 / 222.5 mW
IR drop VDD / VSS, 1.2 GHz               0.331% / 0.282%       1.164% / 1.500%
IR drop VDD / VSS, 1.25 GHz              0.344% / 0.299%       1.228% / 1.577%
mutants, all / control                   93.3% (28 of 30) /    96.7% (29 of 30) /
                                         100% (20 of 20)       100% (20 of 20)
line and branch coverage                 100% / 100%           100% / 99.1%
DRC windows drawn by the deck            42 of 207             267 of 1,334
=======================================  ====================  ====================

The top's power counts each bank at its own run's power of the same grade.
At 1.25 GHz sign-off adds the scaled SRAM estimates to each macro's kit-view
power (67.7 mW over the 38 macros, 14.6 mW in a bank), which the 1.2 GHz
runs do not, so the 1.25 GHz power and drop are high (doc/design_review.rst,
G8). The top's highest drop lies at the stagger controller's clock buffers in
the southwest corner, on both rails and at both grades.

The surviving mutants: at the top, an inverted bit 22 of a constant in the
bank's tag write (``rtl/pbc_bank_write.sv``, line 129); at the bank,
``u_write.clear_set[1]`` inverted (line 126 of the same file) and
``u_read.syndrome[29]`` inverted in the SEC-DED column match
(``rtl/pbc_bank_read.sv``, line 108). The top's three uncovered branches
are in ``rtl/pbc_cfg.sv`` (lines 327, 332 and 342). The bench is locked,
so none of them got a better test; the surviving mutants lie in code that
release 2.0 did not change, and ``make mutant-proofs`` proves each of them
to change no port in func while the macros return what was written. A
stored bit in error breaks that for the top's survivor and the bank's
survivor 27, which the memory fault cases of run 022 kill.

3. Shift workload
=================

``signoff run signoff/pbc_LEVEL_shift.toml --only power,ir`` on the same
layouts, the two levels side by side (13:30:21 to 13:43:42). Both runs passed
power and ir and nothing failed; a run of two checks ends PARTIAL by design.
The top counts each bank at 12.15 mW, the bank run's figure.

=======  ========  ==========  ==========  ==================================
Level    Power     Drop VDD    Drop VSS    Worst point
=======  ========  ==========  ==========  ==================================
bank     12.14 mW  0.131%      0.125%      a clock buffer and a hold cell
top      61.51 mW  0.853%      0.937%      the stagger controller's clock
                                           buffers
=======  ========  ==========  ==========  ==================================

4. Own checks
=============

``make signoff-scripts`` ran every own check on the final layouts, with the
netlists and parasitics of the 1.25 GHz whole runs; every check passed and
``make signoff`` ended with status 0 after 3 hours 23 minutes, at a peak of
12.4 GB for one process. The figures:

=======================================  ===================================================
Check                                    Figure
=======================================  ===================================================
scan report (``make scan-report``)       PASS, 0 misses; slots 18.7% a bank, 25.3% top;
                                         chains 505 to 506 (bank), 686 to 687 (top); every
                                         flop in a chain
shift simulation (``make own-scan``)     8 bank chains and 40 top chains pass on the final
                                         netlists
four-state run (``make xcheck``)         PASS on the RTL and on the top's final netlist
stagger controller's bench               PASS on every case
SRAM enables in shift                    0 in 401 shift frames, where the RTL asks for 576
mutant proofs                            each survivor proved to change no port in func
                                         with fault-free macros, each bad copy fails
RTL proof (``make rtl-proof``)           bank 4,052 and top 21,733 registers paired by name
                                         with release 1.2's, none unmatched
SLVT share                               bank 303 of 16,001 cells (1.9%), top 3,190 of
                                         35,724 (8.9%)
outline                                  bank 54.36% utilization; top 1.6000:1, widest
                                         channel 9.378 um
flat timing, setup at SS                 func +75.6 ps (1.2 GHz), +42.6 ps (1.25 GHz);
                                         shift +155.1 ps; capture +71.6 ps
flat timing, hold                        +19.1 ps at SS; +5.3 ps at FF in func and
                                         capture, +6.9 ps in shift
insertion, latest register               513.0 ps at SS (late, with the derate), 356.5 ps
                                         at FF
skew with the controller's registers     func 35.6 ps at SS, 47.1 ps at FF; shift and
                                         capture 39.9 and 51.4 ps
banks' clock arrival at their pins       spread 3.1 ps at SS (282.4 to 285.5 ps), 2.7 ps
                                         at TT, 2.4 ps at FF
clock slew, every tree pin               at most 65 ps: least margin 6.8 ps (top, func,
                                         SS, 58.2 ps), bank 17.5 ps (47.5 ps)
scan-out strobe after a capture          group 0 +37.5 ps at SS (``scan_out[4]``, 737.5 ps),
                                         +315.0 ps at FF; the others +831.2 ps or more
spare report, final layouts              bank 88 cells in 11 groups, farthest register
                                         27.4 um; top 256 in 32 groups, 28.5 um; no spare
                                         register, outputs open, inputs tied
=======================================  ===================================================

After the run, ``make flat-timing OWN_CORNERS='slow typical fast'`` on the
same build (its SS and FF figures the same as above) added TT: setup +218.3 ps
in func at 1.2 GHz, +185.3 ps at 1.25 GHz, +298.8 ps in shift and +240.5 ps in
capture; hold +13.3 ps; insertion 409.5 ps; skew 38.5 ps in func and 44.1 ps
in shift and capture; all met.

``make views`` then built both levels' hand-off views from this build, with
both grades' func constraints (17 bank files, 20 top files), and its
completeness check gave ``all met`` at both levels.

5. CI
=====

``.ci/run`` on a clean clone of e1f7ef6 with an empty HOME passed
(``ci: 8 targets passed``) in 16 minutes 44 seconds, beside the bank runs of
this record. Later commits change only records and documents.

6. Not run
==========

- A capture workload for power and IR drop.
- The DRC deck on the windows that sign-off did not draw (165 of the bank's
  207, 1,067 of the top's 1,334), and the markers of the rules that sign-off
  does not judge because stock blocks break them too (15,954 in the bank,
  237,529 at the top).
