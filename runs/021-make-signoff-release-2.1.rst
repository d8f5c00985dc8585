.. ===========================================================================
.. 021-make-signoff-release-2.1.rst: make signoff from a clean clone, the
.. bank and the ID register ECO at both grades, with the release bars
.. ===========================================================================

=====================================================
021 Release 2.1: make signoff from a clean clone
=====================================================

This record gives the run that signs release 2.1 off: ``make signoff`` on a
clean clone of commit 5c0cdf7, with an empty build folder, on the 15-core,
48 GB machine. It built release 2.0's two levels to GDS, ran the ECO stage of
the ``ID`` register on the top, ran the whole sign-off of the bank and of
``pbc_top_eco`` at both grades with the release bars, the shift workload's
power and drop at both levels, and every own check on the final layouts. The
figures of the README, of the documents' run 021 and of runs/signoff.csv
(written in run 020) agree with this run.

1. What was run
===============

::

    git clone <main at 5c0cdf7> main && cd main && ln -s <empty folder> build
    make signoff SIGNOFF_CORES=7

Each whole run was ``signoff run signoff/pbc_LEVEL.toml -D grade=GRADE
--release -j 7``, with ``pbc_bank`` and then ``pbc_top_eco``, the two grades
of a level side by side. The layout ran at its pinned thread counts (8 for
the bank, 6 for the top). The phases and their times are given below.

=============================================  ==========  ==========  =========
Phase                                          Start       End         Minutes
=============================================  ==========  ==========  =========
bank to GDS and its three timing views         17:26:56    17:29:00    2
top to GDS                                     17:29:00    17:33:17    4
top hold and VT stage, GDS                     17:33:17    17:53:49    21
ECO stage (trial and route), GDS; synthesis    17:53:49    17:55:48    2
of the patched RTL
bank, both grades, side by side                17:55:48    18:15:26    20
``pbc_top_eco``, both grades, side by side     18:15:26    19:31:06    76
shift workload, both levels                    19:31:06    19:45:04    14
own checks (``make signoff-scripts``)          19:45:04    20:00:27    15
=============================================  ==========  ==========  =========

The whole run took 153 minutes 31 seconds and ended with exit status 0. The
layout steps took their results from the layout tool's own store where
their inputs were unchanged. The final DEFs are those of run 019 and run 020
(SHA-256, first 16 digits): bank ``1991f55c1983200f`` and release 2.0's top
``728471dc3326fbc4``, as in run 019, and the ECO's top ``950a756a4f400b2b``,
as in run 020. The GDS files differ from run 019's in the stream's time stamps
only.

2. Whole runs
=============

All four runs gave **SIGNOFF PASS** with ``--release``:

::

    SIGNOFF PASS pbc_bank-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pbc_bank-1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pbc_top_eco-1200: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS pbc_top_eco-1250: 31 passed; not applicable: antenna, rebuilt, faults

The record item of each run passed against runs/signoff.csv, every figure to
its last digit. The ECO's ``frozen`` item compares its layout with release
2.0's final top:

::

    frozen pass ports 0 changes
    frozen pass base_layers 0 changes
    frozen pass clock_tree 0 changes
    frozen pass layer/V5 0 changes          (and M6, V6, M7, V7, M8, V8, M9)
    goals pass cells_added 0 (at most 0)    (removed, moved, resized 0)
    goals pass nets_rerouted 16 (at most 16)

``equiv`` proved the ECO's netlist equal to the patched RTL synthesized again,
``rtl`` matched it to the patched RTL, and ``levels`` read the bank run of the
same grade (``build/signoff/pbc_bank-GRADE/report.json says PASS``).

2.1 Slack
---------

Setup and hold in ps, from the ``slack`` item, against release 2.0's run 019.

==============================  ================  ================
Figure                          Release 2.0       Release 2.1
==============================  ================  ================
top setup, func, SS, 833 ps     +44.6             +44.6
top setup, func, SS, 800 ps     +11.6             +11.6
top setup, capture strobe, SS   +37.6             +37.6
top hold, func, FF              +6.0              +6.0
top hold, shift, FF             +6.8              +6.9
top hold, capture, FF           +6.1              +6.1
bank setup, SS / hold, FF       +25.6 / +0.02     +25.6 / +0.02
==============================  ================  ================

The shift hold moved by 0.03 ps, on ``u_cfg.rdata_q[5]`` to
``u_cfg.rel_drop_q[7]``'s scan input beside the ECO's wiring. ``make
eco-paths`` on this run's netlist and parasitics gave the paths into the
changed logic: 

====================================  =================  =================
Worst path, func, 800 ps              Release 2.0        Release 2.1
====================================  =================  =================
setup to ``rdata_q``, SS              +558.1 ps          +483.0 ps
hold to ``rdata_q``, FF               +44.5 ps           +44.5 ps
hold to ``snapshot_index_q``, FF      +27.4 ps           +24.2 ps
setup through the used gates, SS      none               +483.0 ps
hold through the used gates, FF       none               +69.4 ps
====================================  =================  =================

At 833 ps the setup to ``rdata_q`` is +591.1 ps before and +516.0 ps after,
and the hold figures are the same. Release 2.0's column reads run 019's
netlist and parasitics.

2.2 Power and drop
------------------

==============================  ================================  ================================
Figure                          Release 2.0 (run 019)             Release 2.1
==============================  ================================  ================================
whole design, 1.2 GHz           185.2 mW                          185.2 mW
whole design, 1.25 GHz          260.0 mW, SRAM counted twice      192.3 mW
one bank, 1.2 / 1.25 GHz        35.6 / 53.1 mW                    35.6 / 36.9 mW
top drop, 1.2 GHz, VDD / VSS    1.16% / 1.50%                     1.16% / 1.50%
top drop, 1.25 GHz, VDD / VSS   1.23% / 1.58%                     1.21% / 1.56%
bank drop, 1.25 GHz             0.34% / 0.30%                     0.34% / 0.29%
shift, top / bank, power        61.5 / 12.1 mW                    61.5 / 12.1 mW
shift drop, top, VDD / VSS      0.85% / 0.94%                     0.85% / 0.94%
==============================  ================================  ================================

Both grades now count each SRAM's kit view alone; the figures are estimates.

3. Own checks
=============

``make signoff-scripts`` passed every check. The figures, each the same as run 019's
but where named:

- ``make own-scan``: 8 bank and 40 top chains shift on the final netlists.
- ``make flat-timing``: setup +42.6 ps (func, 800 ps) and +75.6 ps (func,
  833 ps) at SS, +71.6 ps in capture; hold +5.3 ps at FF; insertion 513.0 ps
  at SS and 356.5 ps at FF; skew 34.9 ps at SS (35.6 ps in run 019) and
  47.1 ps at FF in func, 39.2 ps (39.9 ps) and 51.4 ps in shift and capture.
- ``make clock-split``: the banks' pins within 3.1, 2.7 and 2.4 ps at SS,
  TT and FF.
- ``make check-clock-slew``: every pin of both levels' trees in every mode
  at SS, TT and FF within 65 ps, the closest the top's at 58.2 ps and the
  bank's at 47.5 ps at SS.
- ``make strobe-report``: group 0 +37.5 ps at SS, every scan output timed
  against its group's strobe.
- ``make check-vt-share``: SLVT bank 1.9%, top 8.9%; ``make check-outline``:
  1.6000:1, widest channel 9.378 um, bank utilization 54.36%.
- ``make own-spares``: bank 88 cells in 11 groups, all free, farthest
  register 27.4 um; top 256 in 32 groups, group 26 with 5 used and 3 free,
  every used spare on the list, farthest register 28.5 um.
  ``make check-spares-unlisted`` failed on its bad input, on the list and
  the untied input alone.
- ``make check-eco-wiring``: 38,553 nets compared, 16 changed nets left
  out, 0 differ; every gaining net kept all its shapes and every losing net
  gained none. Its bad input failed on the moved segment alone.
- ``make eco-bench-base``: the 14 ID case runs on release 2.0's RTL gave
  the results expected (13 fail with their own messages, the read of the
  addresses around ``ID`` passes).
- ``make rtl-proof``: bank 4,052 and top 21,733 registers paired by name
  with release 1.2's, none unmatched; ``make mutant-proofs``: every proof
  passed and every bad input failed; ``make shift-macros``: 0 enables;
  ``make xcheck`` and ``make stagger-check`` passed.

4. Views
========

``make views`` ran in the same clone after ``make signoff``: both levels'
folders were complete and checked (``check_views: pbc_bank: all met``,
``check_views: pbc_top: all met``, 17 bank and 20 top files), the top's from
the ECO's layout with both grades' functional constraints and the scan-out
strobe. ``make check-bank-views``, which ``make views`` runs, found every
file of the bank's views equal to release 2.0's checksums, and the bank's
final DEF equal to run 019's; its bad input fails on the LEF alone. The
bank's GDS is not held by bytes, since they carry the time of streaming:
KLayout's ``strmcmp`` found no difference between run 019's bank GDS and
the working build's of run 020 (``5ef321d6`` against ``50e297a7``), nor
between that and this run's (``67ac8063``). Run 019's file was later
streamed again in its build folder by a view target run with that folder
as its build, so it no longer stands there.

5. What went unchecked
======================

DRC ran on the 267 of the top's 1,334 windows that sign-off drew; whether they
hold the ECO's area is not known. The ECO's area had the layout tool's check
of the whole layout (0 violations) and sign-off's ``routing`` item (0 rule
violations, opens or shorts over the whole layout). The router's antenna
check finds nothing on this kit, whose technology LEF holds no antenna
rules. No capture workload was run for power and drop.
