.. ===========================================================================
.. integration.rst: hand-off of Flense-PBC to cluster integration
.. ===========================================================================

============================
Flense-PBC integration notes
============================

Flense-PBC (``pbc_top``) is placed once in each of the chip's eight network
processor clusters, as a hard macro of 460 x 288 um with four copies of the
bank partition (``pbc_bank``) inside it. These notes give what cluster
integration needs beyond the Flense-PBC interface datasheet and the Flense-PBC
specification.

1. Views
========

The Makefile builds every view below from a clean checkout (``make views``,
into ``build/views``, with a manifest of sizes and checksums). The corners are
SS (0.63 V, 100 C), TT and FF (0.77 V, 0 C), all with the kit's one set of
extraction rules, and the modes are func, shift and capture.

=================  ==========================================================
View               Content
=================  ==========================================================
GDS                the top with the four banks merged in
LEF                abstract of the top, with signal pins on their edges and
                   the power pins for the bumps
Liberty            timing model of the top, one for each corner, from the
                   functional constraints
netlist            final Verilog of the top and of the bank
SPEF               parasitics of each level at each corner
SDC                constraints of the top for each mode
=================  ==========================================================

Timing figures that rest on the SRAMs are estimates, because the kit gives the
SRAMs a typical view only.

2. Clocks
=========

``clk`` enters at the southwest corner from the cluster spine. It is the
833 ps core clock in func and the 800 ps test reference in shift and capture.
No register's insertion delay from the ``clk`` pin exceeds 595 ps at any
corner, every register sees the clock within 100 ps of every other, and the
registers on port paths lie within 42 ps of their mean arrival (500 ps for
``cfg_clk``). The cluster
balances its neighbours against these figures, and the mean arrival at the
port registers of each corner is reported with the views. ``cfg_clk``
(10 ns, asynchronous to ``clk``) enters on the north edge.

3. Port budgets
===============

The cluster's logic on each port may take the budget below, counted from the
mean clock arrival at the port registers. The design keeps the rest of the
period. Minimum delays are 0, so the cluster adds no hold margin of its own.

==========  ============  ==================  ==============
Ports       Clock         Cluster, each way   Design
==========  ============  ==================  ==============
``ing_*``   ``clk``       330 ps              503 ps
``tail_*``  ``clk``       375 ps              458 ps
``rd_*``    ``clk``       415 ps              418 ps
``desc_*``  ``clk``       330 ps              503 ps
``cfg_*``   ``cfg_clk``   4 ns                6 ns
==========  ============  ==================  ==============

The views assume that each input is driven by ``BUFx4_ASAP7_75t_L`` and each
output loaded with 5 fF.

4. Scan chains
==============

The design has 40 scan chains, eight in each of its five shift groups, on
``scan_in[39:0]`` and ``scan_out[39:0]`` on the north edge. The groups and
their bits are given below, with the planned chain lengths.

===========  ==========  =====================  ================
Bits         Group       Flops                  Planned length
===========  ==========  =====================  ================
7 to 0       g0          bank 0                 about 438
15 to 8      g1          bank 1                 about 438
23 to 16     g2          bank 2                 about 438
31 to 24     g3          bank 3                 about 438
39 to 32     g4          top                    at most 688
===========  ==========  =====================  ================

Chains of one group differ in length by at most 5%. The measured lengths are
handed over with the views. The stagger controller's registers are the only
flops outside the chains.

5. Shift and capture
====================

In the test modes ``test_mode`` is held high and ``clk`` runs at 800 ps. The
stagger controller numbers the reference edges from the first edge at which it
samples ``test_mode`` high (edge 0), and each frame covers five edges (5n + 1
to 5n + 5). In a shift frame group g is clocked at edge 5n + g + 1, and in a
capture frame every group is clocked at edge 5n + 5. A pattern is applied in
the steps below.

1. The tester applies the first bit of every chain and holds ``scan_en`` high
   over edge 0, so the first frame shifts.
2. It shifts as many frames as the longest chain has flops. One reference edge
   after each shift pulse of group g, it applies the group's bits for its next
   shift pulse. One reference edge after each pulse of group g, capture
   included, it strobes the group's scan outputs.
3. During the last shift frame it sets the functional inputs for the test,
   lowers ``scan_en`` and holds it low over that frame's last edge, so the next
   frame captures. The functional inputs stay unchanged through the capture
   edge, and the functional outputs are strobed before it.
4. During the capture frame it raises ``scan_en`` again and holds it over that
   frame's last edge, which is the capture edge, so the next frame shifts.
   Shifting out the response then shifts in the next pattern.

The controller reads ``scan_en`` only at edge 0 and at the last edge of every
frame, so ``scan_en`` may change anywhere in the frame before the one it
selects. Scan inputs are not sampled in a capture frame. Group 0 shifts one
reference edge after the capture edge, which is why the scan outputs are
strobed one reference edge after each pulse. A chain's output must therefore
reach its pin within 800 ps of its group's pulse.

6. Resets
=========

Both resets are synchronous and active low, so their clocks must run while
they are asserted. Their minimum lengths and effects are given below.

==============  ========================  ================================================
Reset           Minimum                   After it rises
==============  ========================  ================================================
``rst_n``       4 cycles of ``clk``,      every bank clears its tags in 64 cycles and the
                5 after power-up          core domain fetches the configuration. The ports
                                          stay not ready and ``STATUS.READY`` stays low
                                          until both are done.
``cfg_rst_n``   4 cycles of ``cfg_clk``   the configuration registers hold their reset
                                          values, and the configuration port takes
                                          accesses again.
==============  ========================  ================================================

Either reset may be asserted alone. The Flense-PBC interface datasheet,
section 5, gives what each reset clears.

7. Power
========

The design is fed by VDD and VSS bumps on its M9 straps. Each rail's bumps are
on a 50 um pitch over the whole top, and the VSS bumps are offset from the VDD
bumps by 25 um in both directions. The positions are given with the views.
Each bump is taken as a 16 um pad centred on a crossing of its rail's M8 and
M9 straps, and sign-off feeds the rail at points 2 um apart along the M9
strap under the pad.

The static drop of each rail stays within 3% at 1.25 times the power of each
workload, which is 2.4% at the workload's own power. The design shares it as
1.9% for the top and 0.5% for a bank, counted from the design's own bumps. The
cluster's supply up to the bumps is outside this share. The two workloads are
line-rate 65-byte traffic with a read every cycle, and the shift of a 0011
pattern through every chain at 250 MHz. Their drops are estimates, because the
SRAMs' power is estimated.

8. Bank partition
=================

The top is built from the bank's own views, which the same Makefile builds.
They are given below.

=================  ==========================================================
View               Content
=================  ==========================================================
GDS                one bank, 92 x 228 um
LEF                abstract with stash-write pins on the south edge, read,
                   status and scan pins on the north edge, the clock pin at the
                   middle of the south edge, and power pins on M6. The bank
                   uses M1 to M6 only.
Liberty            timing model at each corner, from the functional
                   constraints
netlist            final Verilog
SPEF               parasitics at each corner
SDC                constraints of the bank for each mode
=================  ==========================================================

All four copies are placed R0 in one row. In shift and capture a bank's clock
is its group's clock, with a period of 4 ns. The top is timed with these views,
and both levels are also timed flat.

9. Figures handed over
======================

Each hand-off carries the per-mode IR and stagger figures below, with their
limits. The planned values are in the Flense-PBC specification, sections 8 and
11, and the measured values come from the run records.

=======================================  ==============================
Figure                                   Limit
=======================================  ==============================
IR drop, func, top and bank              1.9% and 0.5% at each rail
IR drop, shift, top and bank             1.9% and 0.5% at each rail
flop share of each stagger slot          30% at most
chain lengths within each group          5% apart at most
insertion delay from ``clk``             595 ps at most
=======================================  ==============================
