.. ===========================================================================
.. 018-release-2.0-layouts.rst: the layout runs of release 2.0 at 800 ps
.. ===========================================================================

===============================================
018 Release 2.0: both levels laid out at 800 ps
===============================================

Release 2.0 lays out both levels again with the core clock at 800 ps and
signs the one layout off at 1.2 GHz and 1.25 GHz (the specification,
section 16). This record gives the runs that decided the layout, in the
order they were made, from the first build at 800 ps to the layout that
``make signoff`` rebuilds. Each level was built by the committed make
targets with the pinned thread counts (bank 8, top 6). Sign-off figures
come from ``signoff run ... --only slack,electrical`` (with ``clocks`` or
``placement`` where named) on the working build; the layout tool's figures
are marked as such. Run 019 gives the whole runs.

1. First build at 800 ps
========================

The RTL is release 1.2's, folded in, and the layout constraints set the core
period to 800 ps. Nothing else changed from release 1.2's scripts: the
trunks folded between buffers, and the top's hold stage loaded only the
fast corner with a 200 ps setup guard there. Both levels built in 8 minutes.

======================================  ==============  ==============
Figure                                  Bank            Top
======================================  ==============  ==============
setup at SS, 800 ps (sign-off)          +25.7 ps        -2.4 ps
setup at SS, 833 ps (sign-off)          +25.7 ps        +30.6 ps
hold at FF (sign-off)                   -1.9 ps         +4.2 ps
utilization                             54.69% to       (not a target)
                                        54.60% with a
                                        hold margin of
                                        18 or 15 ps
======================================  ==============  ==============

The top's worst path was release 1.2's, ``rd_req_addr[22]`` to
``u_read_dispatch.request_q[24]``, which again took 132 ps of hold cells at
SS, from the flow's repair and the hold stage together. The bank's miss was
an input port, ``wr_data[503]`` into its stash register. A hold margin of
18 ps and then 15 ps mended it but took the bank over its 54.5% ceiling.

2. Bank: port budgets and the scan enable
=========================================

The bank's repair after placement stopped at the scan enable of its
boundary clock gate, -139.9 ps at 800 ps, and then buffered 900 other paths
while it worked on the total negative slack: 1,555 ``rebuffer`` cells and
112 um2 against 794 and 72 um2 in release 1.2. The layout constraints gave
the scan enable tree 450 ps of the period as input delay, which left it
383 ps at 833 ps and 350 ps at 800 ps. The scan enable now keeps 383 ps
(an input delay of the period less 383 ps), and the functional port
budgets keep the bank's 283 ps, so that the top's share falls from 550 to
517 ps at 800 ps (the specification, section 16.2).

=====================================  ===========  ===========  ===========
Figure                                 Margin 12,   Budgets by   Scan enable
                                       budgets      period       by period
                                       550 ps
=====================================  ===========  ===========  ===========
cells, um2                             2,602.9 *    2,615.4      2,562.7
utilization                            54.60% *     54.67%       54.36%
setup at SS, both grades (sign-off)                              +25.6 ps
hold at FF (sign-off)                                            +0.0 ps
=====================================  ===========  ===========  ===========

\* with a hold margin of 15 ps. The bank's hold at FF is +0.02 ps at
sign-off, on its input ports, whose minimum input delay of 0 is counted
from the mean arrival. (This record first gave +4.3 ps for the bank's hold
inside at FF from ``make grade-paths``; +4.3 ps is the bank's hold at SS, and
at FF that report gives the same port path as sign-off, at -0.0 ps in the
layout tool, so the figure inside was not read. Corrected after run 019.)
Flat timing, in which these ports are driven by the top's registers, gives
+5.3 ps at FF for both levels together.

3. Top: trunk fold
==================

Each bank trunk now stands a buffer at its fold, with seven steps of at
most 80 um and no buffer at the bank's pin (the specification, section
10.2). On the base layout, before the hold stage, the spread of the four
banks' arrivals at their pins fell from 19.3 to 5.0 ps at SS with the
flow's parasitics, and is 3.1 ps with sign-off's on the final layout
(``make clock-split``). With release 1.1's hold stage the fold left the top
at -19.7 ps at SS at 800 ps, on ``rd_req_addr[33]`` into
``u_read_dispatch.request_skid_q[35]`` behind seven hold cells.

4. Top: hold stage at both corners
==================================

The hold stage now loads the slow and fast corners in all three modes,
with func at 833 ps as the setup floor, and also times func at 800 ps.
Each mode's constraints are read with its fast scene alone, since with both
corners loaded the port budgets count from a reference register that suits
neither, and hold on ``ing_tdata[12]`` read 7.4 ps too good at FF. A first
version put every input port's cell on the port register's D pin. Those
pins are fed by multiplexers whose select comes from ``tail_ready`` or
``rd_req_valid``, so the cells cost those paths their setup: 11 ends fell
under the 800 ps guard and sign-off missed the 1.25 GHz grade by 7.3 ps on
four ends (``rd_req_valid`` to ``u_read_dispatch.request_skid_q[38]``,
``tail_ready`` to ``u_ingress.r1_keep[9]`` and two more). The stage now
keeps the 800 ps guard at an end's own pin where it can, and otherwise
tries the first four pins of the end's worst hold path, the port's input
buffer left out, keeping the pin that leaves most setup in both grades. In
the final run 59 ends took their cell on the multiplexer input of the
port's own data, and no fix took either grade under its guard.

=======================================  =========  =========  =========
Figure (sign-off unless marked)          Release    D pin      Own
                                         1.1 stage  only       branch
=======================================  =========  =========  =========
setup at SS, 800 ps                      -19.7 ps   -7.3 ps    +11.6 ps
setup at SS, 833 ps                                 +25.7 ps   +44.6 ps
hold at FF, func                         +6.2 ps    +5.4 ps    +6.0 ps
hold at FF, shift                                   +6.4 ps    +6.8 ps
hold at FF, capture                                 +6.4 ps    +6.1 ps
delay cells added                        1,482 *    1,515      1,640
=======================================  =========  =========  =========

The D-pin column is from an earlier base (before the fold), and the cell
count marked \* is that of the first build. On the final
layout ``rd_req_addr[22]`` to ``u_read_dispatch.request_q[24]`` has
+73.1 ps of setup at SS at 833 ps and +40.1 ps at 800 ps behind 57.9 ps of
hold cells (``make grade-paths``), against +19.6 and -13.4 ps behind
161.3 ps in release 1.2 (run 017).

5. Top: threshold stage
=======================

The threshold stage follows the hold stage. The layout tool's figures
before and after it are given below; the hold check after it took back 6
swaps and found no end newly under the 10 ps margin. Its SLVT search found
the worst paths' cells SLVT already and refused 44 swaps for hold and 152
for setup lost elsewhere; 9,005 repair-chosen SLVT cells went back to LVT.

=========================================  ============  ============
Figure (layout tool)                       After hold    After VT
=========================================  ============  ============
setup at SS, 800 ps                        +10.5 ps      +13.6 ps
hold at FF, shift and capture              +9.4 ps       +10.0 ps
hold at FF, func                           +10.0 ps      +10.0 ps
SLVT share of the top's cells                            8.9%
=========================================  ============  ============

6. Own checks on the final layout
=================================

On the final layouts, with the sign-off runs' netlists and parasitics, the
own checks gave the figures below. ``make signoff`` repeats them in run 019.

=======================================  ===========================================
Check                                    Figure
=======================================  ===========================================
flat timing, setup at SS                 +42.6 ps at 800 ps, +75.6 ps at 833 ps
flat timing, hold at FF                  +5.3 ps
insertion, latest register at SS         513.0 ps (late, with the derate)
skew with the controller's registers     35.6 ps at SS, 51.4 ps at FF
banks' clock arrival at their pins       3.1 ps spread at SS, 2.7 at TT, 2.4 at FF
clock slew, every tree pin               within 65 ps, least margin 6.8 ps (top, SS)
SLVT share                               bank 1.9%, top 8.9%
bank utilization                         54.36%
spare cells                              bank 88 in 11 groups, top 256 in 32;
                                         farthest register 27.4 and 28.5 um
scan-out strobe, group 0                 +37.5 ps at SS
=======================================  ===========================================

7. The planned fixes of run 017
===============================

Run 017 gave each group of release 1.2's worst paths at 800 ps one planned
fix. What became of each is given below. The new layout closed both grades
with the hold stage, the trunk fold and the bank's budgets alone, so the RTL,
placement and clock fixes were not made, and the RTL is release 1.2's. On the
final layout the worst groups at 800 ps (``make grade-paths``, layout tool)
are ``tail_*`` to ``u_ingress`` (+7.2 ps), ``rd_rsp_*`` to ``u_rsp_merge``
(+9.4 ps) and ``tail_*`` to ``u_desc`` (+19.1 ps) at the top, and
``rd_rsp_*`` to the queue's count (+25.8 ps) in the bank; sign-off gives the
top +11.6 ps.

==========  =========================================  ==========================================
Group       Planned fix                                Outcome
==========  =========================================  ==========================================
T1, T4      hold cells with both corners loaded, on    made (section 4); ``rd_req_addr[22]``
            the register's own D pin                   +40.1 ps at 800 ps
T2          hold delay on the ``ing_tdata`` input of   made: 59 ends took it on the port's own
            each D multiplexer                         multiplexer input (section 4)
T3, T6      RTL: a copy of the reset register for      not made; the counters are synthesized
            ``pbc_cfg``; saturation decoded from the   from the RTL now, and no path of
            registered count                           ``u_cfg`` is among the worst 500
T5, T7-T9   placement of the output and hold           not made; the groups keep +9.4 to
            registers along the strips                 +19.1 ps (layout tool)
T10, B4,    a later clock tap for the clock gates      not made; the gates keep their slack
B8
B1, B2      RTL: next counts from registered state     not made; +25.8 ps, as the bank's
                                                       other port paths, by its budget
B3, B6      cell bars on the syndrome tree and the     not made; +44 ps and +26.5 ps
            output buffers
B5          placement of each chain's first register   not made; not among the worst groups
B7          hold repair at both corners                the bank's in-flow repair is unchanged
                                                       (section 2)
==========  =========================================  ==========================================

8. Not run here
===============

The whole sign-off runs, the shift workload's power and drop, the shift
simulation, the four-state run and the mutant proofs ran in ``make
signoff`` only (run 019).
