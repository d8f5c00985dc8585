.. ===========================================================================
.. 007-top-first-pass.rst: cluster top through clock tree, routing and GDS
.. ===========================================================================

============================================
007 Cluster top routed to GDS, first pass
============================================

1. Scope
========

The top was taken from placement through scan stitching, its own clock
trunks and tree, the group scan enable tree, global and detailed routing,
filler cells and GDS, on the bank's routed views (LEF and slow, typical and
fast Liberty) and with the bank's GDS merged. Every stage from synthesis to
GDS takes about 3 minutes of wall time on 8 threads. The figures of this
record come from layout sessions of one corner each on the final database,
with parasitics extracted by the platform's rules and the sign-off
constraints of each mode. No sign-off run was made.

2. Scan chains
==============

The stitch hook of the bank now also runs at the top, with the top's eight
chains on ``scan_in`` and ``scan_out`` bits 32 to 39. The banks' views come
from stitched banks, so the flow's checks no longer accept any output as
unconstrained, and they are clean at global placement. The report and the
shift simulation pass on the placed and on the final netlists, as below.

===========================  ===================================================
Check                        Result
===========================  ===================================================
top chains                   5,406 flops in 8 chains of 675 and 676 (0.15% apart)
stagger slot shares          18.7% for each bank, 25.0% for the top
``scan-report``              PASS at ``3_place``
``scan-sim-top``             40 chains pass at ``3_place`` and at ``6_final``
===========================  ===================================================

3. Stagger controller and test pins
===================================

With the chains stitched (run top-K), placement missed by 30.0 ps on a path
from ``test_mode``, whose pin stood at x = 216 um on the north edge, to the
controller's gate enables. The controller itself stood at x = 249 um, in a
row left over in the channel between banks 1 and 2.

.. code-block:: text

   u_stagger.gate_enable_q[3]$_DFF_P_/D (DFFHQNx2_ASAP7_75t_L)  785.39  815.42  -30.03 (VIOLATED)

``top_regions.tcl`` now holds the controller's 12 registers, its 5 root gates
and their ties in a square of 20 rows at the core's southwest corner, beside
the ``clk`` pin, and ``top_pins.tcl`` puts ``test_mode`` and ``scan_en`` within
12 um of the west end of the north edge. Placement then met by 20.5 ps (run
top-L). Once the tree stands, the flow constraints count the budget of both
inputs from the controller's clock pins, as the capture constraints do,
rather than from the mean arrival at the port registers, which lies 480 ps
later.

4. Clock trunks and tree
========================

``top_clock_trunks.tcl`` runs ahead of the tree builder. It puts one buffer
after the ``clk`` pin for the controller, and after each root gate a trunk of
``BUFx12_ASAP7_75t_L`` along a lane of its own in the south strip. The four
bank trunks are each 410 um long in five steps and end with a buffer under
their bank's clock pin; the nearer ones run east past their bank and fold
back, so the four match in wire and cells. Group 4's trunk runs 245 um in
three steps to a tap in the middle of the south strip, and every sink of the
top's group clock moves to the tap. Each of the top's 25 clock gates moves to
the median place of its registers, since placement had left the ingress and
tail gates up to 200 um east of their registers. The root and the trunks are
under ``dont_touch``, so the tree builder keeps them and builds the rest of
the top's tree behind the tap and the gates as one balanced tree.

The treatments below were built on one placement and compared by the top's
register clock arrival at the slow corner, with placement parasitics. Row 1
had trunks of four steps of 102 um; the others have bank trunks of 11 steps
and a top trunk of three.

=============================================================  ==============  ============
Treatment                                                      Top registers   Bank pins
=============================================================  ==============  ============
one call on the tap, the gates' outputs and the mux (top-M)    601 to 909 ps   268-299 ps
the gates' trees first, then the tree of the tap               mean 755 ps     447-450 ps
the same, with each gate moved to its registers                mean 707 ps     445-451 ps
one tree behind the kept trunks, gates moved                   mean 659 ps     468-474 ps
and ``BUFx24`` at the root, steps up to 150 um                 mean 544 ps     445 ps
=============================================================  ==============  ============

The last row also holds the net of the ``clk`` pin, where the tree builder
had put a buffer of its own ahead of the root buffer. That treatment was
kept, and its bank trunks were cut to five steps,
which brings the banks' registers level with the top's (run top-P).

In run top-M the gated branches were not balanced against the tap's tree, the
bank pins saw a slew of 106 to 115 ps at the end of a 102 um step, and hold
repair stopped at the buffer cap (RSZ-0060, after 15,414 hold buffers).
Two further changes were tried on the final treatment and rejected.

=================================================  ====================  ==================  ======
Change                                             Flow WNS after tree   Result              Run
=================================================  ====================  ==================  ======
final treatment                                    -142.5 ps             kept                top-P
a gate copy for every 80 um of a gate's registers  -178.4 ps             gate enables worse  top-Q
``-useful_skew 60``                                -142.5 ps             no change           top-R
=================================================  ====================  ==================  ======

Copies of a gate brought its clock 58 ps later, but its enable, which comes
from ``ing_tvalid``, then had to reach three gates 200 um apart, and arrived
95 ps later.

5. Group scan enable
====================

The first routed pass (run top-S) missed capture mode at the slow corner by
2,170 ps, on the enable's path to ``u_bank0/scan_en``:

.. code-block:: text

   u_bank0/scan_en (pbc_bank)           3367.8 5538.0 -2170.2 (VIOLATED)

The enable's tree was the one that the repair of load and wire length built
during placement, 377 buffers and inverters in 22 levels. The flow did not
repair it after the tree either. Its session had read the constraints before
the tree, with the enable held, and sourcing them again with
``clock_tree_built`` set did not remove that case analysis. The constraints
now remove it explicitly.

``top_scan_enable.tcl`` runs after the tree, ahead of the repair. It removes
the old tree, puts an inverter beside the controller's register, and builds
two spines of ``BUFx12_ASAP7_75t_L`` at most 100 um apart, one up the middle
of the west column and east along the north strip, one east along the south
strip and up the east column. Each bank's enable pin and each group of at
most 64 of the top's sinks in a square of 40 um gets a chain from the nearest
spine buffer, 17 spine buffers and 98 groups in all. Steps of 70 um were also
tried and gave a flow WNS of -176.5 ps after the tree against -92.4 ps (run
top-V). The enable's worst setup slack in capture mode at the slow corner
went from -2,170.2 ps to -51.7 ps, at ``u_ingress.u_skid_gate.u_icg/SE``, with
the banks' enable pins at -15.4 to -23.6 ps.

6. Routing and GDS
==================

The top routes on M2 to M7, with M7 alone over the banks, and M8 and M9 carry
the grid of ``top_pdn.tcl``. After its repair, global routing left 1,841
gcell edges over the adjusted capacity, by 1,893 tracks, every one with free
tracks, and detailed routing ended with 0 violations. The final report stopped at the power grid analysis
(PSM-0021), because the platform gives M8 and M9 no resistance, so
``top_final_report.tcl`` sets the extraction rules' values. The GDS merge
then stopped because the bank had no GDS cell; the top's settings now name
the bank's routed GDS, and the merged GDS holds it.

7. Figures
==========

The worst setup and hold slack of the final run (top-W) after each stage is
given below. Placement is timed with ideal clocks, the tree with propagated
clocks and placement parasitics, and the routed layout with extracted
parasitics. The capture figure at placement is that of the enable's old tree.

=======  ======  =====================  =====================  =====================
Mode     Corner  Placed                 After the tree         Routed
=======  ======  =====================  =====================  =====================
func     SS      -34.8 / +17.9 ps       -92.3 / +15.0 ps       -132.6 / +5.6 ps
func     FF      +170.8 / +2.7 ps       +115.1 / +2.5 ps       +141.0 / -2.0 ps
capture  SS      -1,898.1 / +21.9 ps    -60.9 / -17.6 ps       -51.7 / +5.6 ps
capture  FF      -909.6 / +8.7 ps       +79.8 / -38.5 ps       +137.3 / -4.7 ps
shift    SS      +39.7 / +23.7 ps       -20.7 / -17.6 ps       -52.5 / +5.6 ps
shift    FF      +313.8 / +8.7 ps       +315.9 / -38.5 ps      +314.8 / -4.7 ps
=======  ======  =====================  =====================  =====================

The routed layout is timed in full below, in each mode and corner.

=======  ======  ==============  ==============  =============  =============
Mode     Corner  Setup WNS       Setup TNS       Hold WNS       Hold TNS
=======  ======  ==============  ==============  =============  =============
func     SS      -132.6 ps       -2,279.0 ps     +5.6 ps        0.0 ps
func     TT      +47.1 ps        0.0 ps          +2.4 ps        0.0 ps
func     FF      +141.0 ps       0.0 ps          -2.0 ps        -2.0 ps
capture  SS      -51.7 ps        -764.6 ps       +5.6 ps        0.0 ps
capture  FF      +137.3 ps       0.0 ps          -4.7 ps        -25.9 ps
shift    SS      -52.5 ps        -568.4 ps       +5.6 ps        0.0 ps
shift    FF      +314.8 ps       0.0 ps          -4.7 ps        -25.9 ps
=======  ======  ==============  ==============  =============  =============

The clock arrivals across the hierarchy are given below, as late arrivals
from the ``clk`` port. A bank's registers are its clock pin's arrival plus
the bank's view's ``min_clock_tree_path`` to ``max_clock_tree_path`` (215 to
241 ps at SS, 160 to 182 ps at TT, 127 to 149 ps at FF, for the rising
edge). These rest on the bank's abstract and are estimates.

=====================================  ============  ============  ============
Figure                                 SS            TT            FF
=====================================  ============  ============  ============
bank clock pins                        304-349 ps    229-264 ps    186-215 ps
bank registers (from the view)         519-590 ps    389-446 ps    313-364 ps
top registers                          523-571 ps    397-439 ps    324-363 ps
line map macros' clock pins            545-546 ps    420-421 ps    348-349 ps
largest insertion                      590 ps        446 ps        364 ps
spread across the hierarchy            71 ps         57 ps         51 ps
port registers (2,470), off mean       29.5 ps       27.8 ps       26.4 ps
=====================================  ============  ============  ============

At TT the slew at register and macro clock pins is at most 47.1 ps, at
``u_rsp_merge.u_output_gate.u_icg/CLK``. The inputs of the tree's own buffers
reach 85.1 ps (``clkbuf_4_0__f_clock_tap/A``).

The size of the top is compared below at placement and at the end.

==============================  =============  =============
Figure                          Placed         Final
==============================  =============  =============
instances, fill left out        38,478         63,651
hold buffers inserted           none           8,831
cell area, taps in, fill out    4,128.7 um2    6,902.4 um2
==============================  =============  =============

8. Open
=======

- Func setup at SS misses by 132.6 ps on the allocator's release state
  (``u_alloc.release_count_q``, ``release_ready``, ``release_read_q``), whose
  paths start at a line map macro's read data. The same registers missed by
  34.8 ps at placement, after the synthesis that followed the new bank views.
  The macro's read data reaches ``release_read_q`` with -123.9 ps, that
  register reaches ``release_count_q`` with -70.9 ps, and ``release_count_q``
  reaches the macro's ``ce_in`` with +141.1 ps, so the three cycles together
  lack 53.7 ps and no clock skew can close them.
- Shift setup at SS misses by 52.5 ps, on functional paths that the shift
  constraints time at 800 ps between groups: bank 3 into ``u_rsp_merge`` and
  group 4 into bank 0's read request.
- Capture setup at SS misses by 51.7 ps on the enable of the top's clock
  gates and by up to 23.6 ps at the banks' enable pins.
- Hold at FF misses by 4.7 ps in shift and capture, at the configuration
  registers (``u_cfg.base_q``, ``u_cfg.snapshot_q``, ``u_reset.cfg_stage_q``).
  In test modes they take group 4's clock through the test clock mux, which
  the flow's constraints leave out, so the flow never repairs these paths.
  Func hold at FF misses by 2.0 ps at one scan input.
- The largest insertion, 590 ps at SS, leaves 5 ps to the limit of 595 ps,
  and it rests on the bank's view. After routing the bank trunks arrive 45 ps
  apart (bank 0 at 304 ps, bank 3 at 349 ps), where placement estimates put
  them within 15 ps.
- No sign-off run, flat timing across the hierarchy or IR analysis was made
  on this layout.
