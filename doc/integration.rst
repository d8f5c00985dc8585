.. ===========================================================================
.. integration.rst: hand-off of Flense-PBC to cluster integration
.. ===========================================================================

============================
Flense-PBC integration notes
============================

Flense-PBC (``pbc_top``) is placed once in each of the chip's eight network
processor clusters, as a hard macro of 452.304 x 282.69 um. Four copies of the
bank partition (``pbc_bank``, 80.622 x 220.05 um) stand R0 in one row inside
it, on a 90 um pitch above the south strip. These notes give what cluster
integration needs beyond the Flense-PBC interface datasheet and the Flense-PBC
specification. Each measured figure names the run that gave it.

1. Views
========

1.1 Files
---------

``make views`` builds the views of both levels from a clean checkout into
``build/views/pbc_top`` and ``build/views/pbc_bank``. The views handed over
are those of release 2.1: one layout of each level, built for an 800 ps core
clock and signed off at two speed grades, 1.2 GHz (833 ps) and 1.25 GHz
(800 ps). The bank is release 2.0's (the Flense-PBC specification, section
16), and ``make views`` holds each of its files to release 2.0's checksums.
The top is release 2.0's top with the metal-only ECO of the ``ID`` register
(section 17 there), signed off in run 021. Figures below name the run that
gave them; those of earlier runs describe earlier layouts and are kept where
the method and the layout they describe are unchanged. The function is
release 1.2's with the ``ID`` register added, and what software sees of its
registers and counters is in the Flense-PBC interface datasheet, sections 5
and 6. The corners are given
below, and all three use the kit's one set of extraction rules.

======  ===========  =======  ===========
Corner  File name    Supply   Temperature
======  ===========  =======  ===========
SS      ``slow``     0.63 V   100 C
TT      ``typical``  0.70 V   25 C
FF      ``fast``     0.77 V   0 C
======  ===========  =======  ===========

Each level's folder holds the files below, where ``DESIGN`` is ``pbc_top`` or
``pbc_bank``, ``CORNER`` is a file name above and ``MODE`` is ``func``,
``shift`` or ``capture``.

===========  =======================  ================================================================
View         File                     Content
===========  =======================  ================================================================
layout       ``DESIGN.gds``           final layout. The top's includes the bank's layout.
abstract     ``DESIGN.lef``           outline, signal and power pins, blockages (section 1.2)
netlist      ``DESIGN.v``             final Verilog. The top's instantiates ``pbc_bank`` as a cell.
timing       ``DESIGN_CORNER.lib``    timing model at the corner (section 1.2)
parasitics   ``DESIGN_CORNER.spef``   parasitics of the level's nets at the corner
constraints  ``DESIGN_MODE.sdc``      constraints of the mode, beside the files that they source
manifest     ``manifest.txt``         size and SHA-256 of each file above
===========  =======================  ================================================================

The mode constraints source the files below from the folder that holds them,
and each level's views carry the ones that it uses.

============================  =====  ==============================================================
File                          Level  Content
============================  =====  ==============================================================
``pbc_environment.sdc``       both   clock uncertainty, 5% on-chip variation, 10% on the SRAMs,
                                     port drivers and loads
``pbc_clock_transition.sdc``  both   65 ps slew limit on every clock path
``pbc_top_ports.sdc``         top    functional port budgets (section 3.2)
``pbc_top_crossings.sdc``     top    bounds between ``cfg_clk`` and ``clk``
``pbc_top_test_ports.sdc``    top    port timing in shift and capture (section 3.3)
``pbc_bank_ports.sdc``        bank   bank port budgets (section 3.4)
============================  =====  ==============================================================

The port budget files also source the SDC helper of the sign-off installation
(``/opt/signoff/sdc.tcl``), which counts each budget from the mean clock
arrival at the port registers. It is not copied into the views, and the
manifest names it with its size and checksum.

1.2 Abstracts and timing models
-------------------------------

Each abstract blocks each layer that its level uses over the whole outline. The
bank uses M1 to M6 and has its power pins on M6, so the top crosses the banks
on M7 alone. The top routes signals up to M7 and has its power pins on the M9
straps that the bumps land on (section 7.1).

Each timing model is written at its corner in a session that loads only that
corner's libraries, from the level's layout constraints with the functional
clocks. The models leave out the ports' driving cells, so that the cluster's
drivers are timed, and give the clock no source latency, so the clock tree path
of a clock pin in the model is the insertion from that pin. The top is signed
off with the bank's models, and both levels are also timed flat with their
netlists and parasitics (``make flat-timing``). In shift and capture a bank's
``clk`` is its group's clock, with a period of 4 ns.

1.3 Completeness check
----------------------

``make views`` ends with a check of each level's folder, which can also be run
on a copy (``make check-views VIEWS_CHECK_ROOT=folder``). It confirms the
points below.

- Each view and each file that the constraints source is present and not
  empty, and the manifest lists each one at its present size.
- The netlist links against the LEFs of its cells, the top's against the
  bank's abstract beside it.
- The abstract and each timing model have a pin for each port of the netlist,
  with its direction, and no other pin. The abstract has power and ground
  pins.
- Each timing model states its corner's nominal supply, and the mean delay of
  the models falls from SS through TT to FF.
- Each SPEF names its design, and the GDS defines the level's structure (the
  top's also ``pbc_bank``).

``make check-views-negative`` runs the check on a copy of the bank's views
whose abstract, typical timing model and typical SPEF each lack one item and
whose capture constraints are empty. It passes only when the check fails on
those four and on the manifest's sizes.

2. Clock
========

2.1 Distribution
----------------

``clk`` enters on M5 at the southwest corner, 2 um from the corner along the
south edge, from the cluster spine. It is the core clock in func, 833 ps at
1.2 GHz and 800 ps at 1.25 GHz, and the 800 ps test reference in shift and
capture. The stagger controller stands at
the corner. A buffer beside the pin drives the controller's five root clock
gates and a branch for the controller's registers, and each root gate drives a
trunk along a lane of its own in the south strip. The parts of the distribution
are given below.

=================  =======================================  ===================================================
Part               Cells                                    Length
=================  =======================================  ===================================================
bank trunks (4)    SLVT ``BUFx16f_ASAP7_75t_SL``, at the    510 um in seven steps of at most 80 um, the nearer
                   root gate and at the end of each step,   trunks folded back on their lanes
                   one of them at the fold
top trunk          as a bank trunk                          170 um in two steps, to the tap at the root of
                                                            the top tree, its last buffer midway to the tap
top tree           LVT ``BUFx12``, ``BUFx16f`` and          built behind the tap and the clock gates as one
                   ``BUFx24``                               balanced tree
controller branch  as a bank trunk, then 16 buffers         510 um in six steps, on a separate lane
                   beside the controller's registers
bank tree          SLVT ``BUFx16f`` and ``BUFx24``, SLVT    from the bank's ``clk`` pin at the middle of its
                   clock gates                              south edge
=================  =======================================  ===================================================

The trunks run mostly on M6 and M7, at the least width under a non-default rule
of twice the spacing. The four bank trunks have the same length, cells and steps, and
the length of the top's trunk brings the top's registers level with the banks'.
The controller's registers are registers of ``clk`` like any other and fall
under the 100 ps skew target (Flense-PBC design review, R22). Their branch
repeats a bank trunk and adds a chain of buffers, which brings them level with
the middle of the leaves at SS. The root gates still take the clock at the
root, and their enables have a whole reference period from the controller's
registers. The slew at each pin of the clock trees is held to 65 ps (Flense-PBC
specification, section 10.1), which ``make check-clock-slew`` measures at each
level, mode and corner. In run 021, on the ECO's layout, every pin meets it
at both levels, the closest being a register clock pin of the top at 58.2 ps
at SS (the bank's closest is 47.5 ps), as in run 019.

``cfg_clk`` (10 ns, asynchronous to ``clk``) enters on the north edge. Its port
registers lie within 500 ps of their mean arrival.

2.2 Insertion and skew
----------------------

The figures below are those of mode func in run 019, from the flat timing of
both levels (``make flat-timing``; TT with ``OWN_CORNERS='slow typical
fast'`` on the same build) and the sign-off run of the top. Run 021, on the
ECO's layout, gave the same at SS and FF but for the skew at SS, 34.9 ps in
func and 39.2 ps in shift and capture, since the ECO's wiring lies beside
leaf clock nets of ``u_cfg``; TT was not run again. Insertion is the
latest arrival at a register or macro clock pin from the ``clk`` pin, with
the constraints' 5% late derate. The midpoint is the latest mean of the early
and late arrivals. Skew is the spread of that mean over all register and
macro clock pins of both levels, the stagger controller's registers
included. The last two rows give the mean arrival at the top's port
registers, from which the port budgets count, and the largest distance of
one of them from that mean. The cluster balances its neighbours against the
midpoint and that mean arrival. None of these depends on the grade; the
limit on the port registers is 5% of the period, 42 ps at 1.2 GHz and 40 ps
at 1.25 GHz.

==================================  =======================  =======================  =======================  ======
Figure                              SS                       TT                       FF                       Limit
==================================  =======================  =======================  =======================  ======
insertion, late                     513.0 ps                 409.5 ps                 356.5 ps                 595 ps
insertion, midpoint                 475.5 ps                 379.7 ps                 331.6 ps
skew across the hierarchy           35.6 ps                  38.5 ps                  47.1 ps                  100 ps
mean arrival at port registers      462.0 ps                 354.4 ps                 294.5 ps
port registers from that mean       22.1 ps                  11.4 ps                  7.1 ps                   40 ps
==================================  =======================  =======================  =======================  ======

In shift and capture the skew is 39.9 ps at SS and 51.4 ps at FF: there the
configuration registers, which ``cfg_clk`` clocks in func, take the group
clock, and one of them is the earliest pin (``u_cfg.base_q[4]``, 435.5 ps at
SS).

2.3 Trunk and bank tree
-----------------------

The path to a bank's registers splits at the bank's ``clk`` pin, as given below
for run 019; run 021 gave the same spreads (3.1, 2.7 and 2.4 ps). A trunk's figure is the mean of the early and late arrivals at the
bank's pin from the ``clk`` pin, timed on the top's final netlist and
parasitics with the bank's timing models (``make clock-split``). The bank's part is the mean latency
from its pin to its boundary registers, from the bank's sign-off run. The
bank's timing model carries that latency as the clock tree path of its ``clk``
pin.

=============================================  ======================  ======================  ======================
Segment                                        SS                      TT                      FF
=============================================  ======================  ======================  ======================
``clk`` pin to ``u_bank0/clk``                 282.4 ps                225.0 ps                195.2 ps
``clk`` pin to ``u_bank1/clk``                 282.7 ps                225.3 ps                195.4 ps
``clk`` pin to ``u_bank2/clk``                 285.5 ps                227.7 ps                197.6 ps
``clk`` pin to ``u_bank3/clk``                 283.1 ps                225.3 ps                195.2 ps
bank's ``clk`` pin to its boundary registers   189.1 ps                150.7 ps                131.0 ps
=============================================  ======================  ======================  ======================

Each trunk stands a buffer at its fold (Flense-PBC specification, sections
10.2 and 16.4). The four banks' pins take the clock within 3.1 ps of each
other at SS, 2.7 ps at TT and 2.4 ps at FF, bank 2 last; release 1.2's
trunks, without the fold buffer, spread 23.2 ps at SS (run 014). The skew of
section 2.2 includes that spread.

3. Ports
========

3.1 Pin sides
-------------

The top's pins stand on the edges below. Pins on the west and east edges are on
M4, and pins on the south and north edges on M5.

=====  ================================================  =============================================================
Edge   Ports                                             Place
=====  ================================================  =============================================================
west   ``ing_*``                                         along the whole edge
south  ``clk``, ``rst_n``                                2 and 3 um from the southwest corner
south  ``tail_*``                                        11 to 154 um from the southwest corner, below the west column
                                                         and bank 0
east   ``rd_*`` (read port and release channel)          along the whole edge
east   ``desc_*``                                        the southern 31.3 um of the edge, beside the south strip
north  ``test_mode``, ``scan_en``                        within 12 um of the northwest corner, nearest the stagger
                                                         controller
north  ``cfg_*`` (``cfg_clk`` included), ``scan_in``,    along the whole edge
       ``scan_out``
=====  ================================================  =============================================================

3.2 Functional port budgets
---------------------------

In func the cluster's logic on each port may take the budget below, counted
from the mean clock arrival at the port registers (section 2.2). The design
keeps the rest of the period, from which it also takes the 25 ps of setup
uncertainty. The minimum delays are 0, so the cluster adds no hold margin of
its own.

=========================  =====  ===========  =================  ============  ============
Ports                      Edge   Clock        Cluster, each way  Design, 1.2   Design, 1.25
                                                                  GHz           GHz
=========================  =====  ===========  =================  ============  ============
``ing_*``                  west   ``clk``      330 ps             503 ps        470 ps
``tail_*``                 south  ``clk``      375 ps             458 ps        425 ps
``rd_*``                   east   ``clk``      415 ps             418 ps        385 ps
``desc_*``                 east   ``clk``      330 ps             503 ps        470 ps
``cfg_*``                  north  ``cfg_clk``  4 ns               6 ns          6 ns
``scan_in``, ``scan_out``  north  ``clk``      200 ps             633 ps        600 ps
=========================  =====  ===========  =================  ============  ============

The budgets are the specification's, but for the scan chains, which are idle in
func and whose 200 ps is the design's own. ``rst_n`` comes from the cluster's
reset spine with no budget against this cluster's clock, and two registers of
the reset pipeline take it in. It is bounded to one period from its pin (833 or
800 ps in func by grade, 800 ps in the test modes), without a hold check. The
bounds between ``clk`` and ``cfg_clk`` are one core period of the grade too.
The functional constraints of a grade are ``pbc_top_func_1200.sdc`` and
``pbc_top_func_1250.sdc``, which set the period and read
``pbc_top_func.sdc``; the latter is not read on its own. ``test_mode`` and
``scan_en`` must be held low in func.

3.3 Port timing in shift and capture
------------------------------------

In shift and capture, sign-off times the ports against the group clocks as
given below. Group 4's times count from its mean arrival at its port registers.
A bank's group clock reaches no register of the top, so the times of its chains
count from the edge at the ``clk`` pin.

=========  ============================  ===================  ===========================================
Clock      Inputs change                 Outputs settle       Ports
=========  ============================  ===================  ===========================================
group 4    up to 1 ns after its edge     3 ns after its edge  ``ing_*``, ``tail_*``, ``rd_*``, ``desc_*``,
                                                              ``cfg_*`` but ``cfg_clk``
group g    1 to 3 ns after its edge      3 ns after its edge  ``scan_in`` and ``scan_out`` bits 8g to
                                                              8g + 7
``clk``    800 to 3,600 ps after the                          ``scan_en``, in capture
           last edge of a frame
``clk``    held still, bounded to                             ``rst_n``
           800 ps
=========  ============================  ===================  ===========================================

``test_mode`` is held high and ``cfg_clk`` low through a test (section 5.1).
After a capture the tester strobes group g's scan outputs 800 (g + 1) ps
after the capture edge at the ``clk`` pin, earlier than these 3 ns for groups
0 to 2. Section 5.5 gives that bound and the constraint that times it.

3.4 Bank pins and budgets
-------------------------

The bank's pins stand on the edges below, all on M5. Its power pins are its M6
straps.

=====  =========================  ========================================================================
Edge   Place                      Ports
=====  =========================  ========================================================================
south  along the core width       ``rst_n``, ``wr_*``, ``inv_*``
south  middle of the edge         ``clk``
north  along the core width       ``rd_*``, ``err_*``, ``init_done``, ``scan_en``, ``scan_in``,
                                  ``scan_out``
=====  =========================  ========================================================================

Every bank port is registered at the bank's edge. The budgets below split a
core cycle between the top's register and wires and the bank, counted from the
mean clock arrival at the bank's boundary registers. They are set by the
design, not by the specification. The bank keeps the same share at both
grades and the top takes the rest of the period (the Flense-PBC
specification, section 16.2). The bank's share also carries the 25 ps of
setup uncertainty.

=====  ============  ============  ======  ==================================================================
Edge   Top, 1.2 GHz  Top, 1.25     Bank    Ports
                     GHz
=====  ============  ============  ======  ==================================================================
south  550 ps        517 ps        283 ps  inputs ``rst_n``, ``wr_*``, ``inv_*``
north  450 ps        417 ps        383 ps  inputs ``rd_req_valid``, ``rd_req_set``, ``rd_req_tag``,
                                           ``rd_req_id``, ``rd_rsp_ready``, whose registers the top
                                           places beside each bank
north  550 ps        517 ps        283 ps  outputs ``rd_req_ready``, ``rd_rsp_*``, ``err_*``, ``init_done``
north  550 ps        517 ps        283 ps  ``scan_in`` and ``scan_out`` in func
=====  ============  ============  ======  ==================================================================

In shift and capture the bank's scan inputs change 0.5 to 3 ns after its
group's edge and its scan outputs settle 2.5 ns after it. In capture the group
scan enable reaches the bank's ``scan_en`` within 600 ps of a frame's last
edge, since the top takes 200 ps of the reference period for its path.

3.5 Drivers and loads
---------------------

Each port of both levels is timed in each mode with ``BUFx4_ASAP7_75t_L`` as
its driver and a load of 5 fF.

4. Stagger figures
==================

4.1 Slot shares
---------------

Each stagger slot clocks one group. The flops of each slot are given below,
from the scan report (``make scan-report``) on the final netlists of run 019,
which gives the figures of release 1.2 (run 016) to the flop.
The four banks are copies of one netlist, so they share one figure. The stagger
controller's 12 registers belong to no group and are left out of the shares.

====  ==========  ======================  ======================  =====
Slot  Group       Flops                   Share                   Limit
====  ==========  ======================  ======================  =====
0     g0, bank 0  4,045                   18.7%                   30%
1     g1, bank 1  4,045                   18.7%                   30%
2     g2, bank 2  4,045                   18.7%                   30%
3     g3, bank 3  4,045                   18.7%                   30%
4     g4, top     5,490                   25.3%                   30%
all               21,670                  100%
====  ==========  ======================  ======================  =====

4.2 Chain lengths
-----------------

Each group has eight chains. Chain i of bank k is on ``scan_in[8k + i]`` and
``scan_out[8k + i]``, and chain i of the top on bit 32 + i. Their lengths in
flops are given below, from the same report. The spread of a group is the
difference between its longest and shortest chain, as a share of the shortest.

======  =======================  ======================
Chain   Each bank, bit 8k + i    Top, bit 32 + i
======  =======================  ======================
0       506                      686
1       505                      686
2       506                      687
3       505                      686
4       506                      686
5       506                      686
6       505                      687
7       506                      686
spread  0.20%                    0.15%
limit   5%                       5%
======  =======================  ======================

The chains whose output reaches its pin inverted are those on bits 8k + 1,
8k + 3 and 8k + 6 of each bank k and on bits 34 and 38 of the top. The report
gives the polarity of each chain, and writes the bit, length and polarity of
all 40 chains to ``build/scan/pbc_top/chains.txt``, the list that the shift
simulation through every chain (``make own-scan``) checks the final netlists
against.

5. Test protocol
================

5.1 Test ports
--------------

The test ports and the inputs that the tester holds in test are given below.

==================  ===========================================================================
Port                In shift and capture
==================  ===========================================================================
``clk``             test reference, 800 ps
``test_mode``       high, held still through a test
``scan_en``         read by the stagger controller at frame ends (section 5.4)
``scan_in[39:0]``   chain inputs, eight for each group (section 4.2)
``scan_out[39:0]``  chain outputs
``cfg_clk``         held low, since the test clock mux puts the configuration registers on
                    group 4's clock
``rst_n``           held still, since the first register of its pipeline is a scan register
==================  ===========================================================================

5.2 Frames and slots
--------------------

The stagger controller numbers the reference edges from the first edge at which
it samples ``test_mode`` high (edge 0). Frame n covers edges 5n + 1 to 5n + 5,
one edge for each slot, so each group is clocked at 250 MHz. The pulses of each
slot are given below.

====  ======  ===========  =============
Slot  Edge    Shift frame  Capture frame
====  ======  ===========  =============
0     5n + 1  g0, bank 0   none
1     5n + 2  g1, bank 1   none
2     5n + 3  g2, bank 2   none
3     5n + 4  g3, bank 3   none
4     5n + 5  g4, top      g0 to g4
====  ======  ===========  =============

In a shift frame the groups are clocked 800 ps apart, group 0 first. Capture on
slot 4 puts every group's last shift edge at least 4.0 ns before the capture
edge. After a capture, group g is clocked again 800 (g + 1) ps after the
capture edge. Each chain shifts one bit in each shift frame, so a pattern takes
as many shift frames as the longest chain has flops.

5.3 Pattern
-----------

A pattern is applied in the steps below.

1. With ``test_mode`` high, the tester applies the first bit of every chain and
   holds ``scan_en`` high over edge 0, so the first frame shifts.
2. It shifts as many frames as the longest chain has flops. Between 1 and 3 ns
   after each shift pulse of group g, it applies the group's bits for the
   group's next shift pulse. It strobes group g's scan outputs at the
   reference edge that pulses the group next: 4 ns after a shift pulse, and
   800 (g + 1) ps after the capture edge (section 5.5).
3. During the last shift frame it lowers ``scan_en`` and holds it low over the
   frame's last edge, so the next frame captures. Within 1 ns after that edge,
   which is group 4's last shift pulse, it sets the functional inputs for the
   test. They stay unchanged through the capture edge, 4 ns later, and the
   functional outputs are strobed in the last nanosecond before it.
4. During the capture frame it raises ``scan_en`` again and holds it over that
   frame's last edge, which is the capture edge, so the next frame shifts.
   Shifting out the response then shifts in the next pattern.

Scan inputs are not sampled in a capture frame.

5.4 Scan enable
---------------

The controller reads ``scan_en`` only at edge 0 and at the last edge of every
frame, and its registers take the clock about one insertion delay behind the
``clk`` pin (section 2.2). The tester therefore changes ``scan_en``, against
the ``clk`` pin, only between the first edge of the frame before the one it
selects and 400 ps after that frame's fourth edge. For the frame after edge 5n
+ 5 this is from edge 5n + 1 to 400 ps after edge 5n + 4, which is 800 to 3,600
ps after edge 5n, and the tester holds the value over edge 5n + 5. A change in
the first period after edge 5n can still reach the controller's sample of that
edge and select a frame too early.

5.5 Scan output strobe
----------------------

The tester strobes each group's scan outputs at the ``clk`` pin, on the
reference edge that pulses the group next. In a shift frame that edge comes
4 ns after the group's pulse, later than the 3 ns by which section 3.3 has the
outputs settle. After a capture, group g is pulsed again 800 (g + 1) ps after
the capture edge (section 5.2), which gives each group the bound below. The
bound counts from the capture edge at the ``clk`` pin, so it includes the
clock's insertion delay to the chain's last register. An output keeps its value
past the strobe for that insertion delay and the register's clock-to-output
delay, which the hold check against the group clock (section 3.3) covers.

Group g's chains end on ``scan_out`` bits 8g to 8g + 7. A bank's chains end at
the bank's own ``scan_out`` pins, behind one output buffer each, and their last
registers take the bank's clock, which is its group's. The top's chains end at
registers of group 4. Sign-off (since release 1.2) times the bound in capture
mode from ``pbc_top_capture_strobe.sdc``, which it reads after the capture
constraints. There each scan output of group g also has a maximum output delay
of -800 g ps against ``clk``, whose next edge after the capture edge comes
800 ps later.

The bounds are given below with the latest arrival and the worst slack of each
group, from ``make strobe-report`` on the final layout of release 2.0 (run
019); run 021 gave the same figures on the ECO's layout. The report reads the netlist and parasitics of the top's 1.25 GHz
sign-off run with the capture constraints and the file above (capture mode
does not depend on the grade), takes each scan output's worst path that
``clk`` captures, and stops if any output has none or is launched by another
group's clock; every one of the 40 outputs is launched by its own group's
clock. The slack allows for the 25 ps setup uncertainty and the 5% derate.

=====  =============  ========  ============  ============  ============  ============  ==============
Group  ``scan_out``   Bound     Arrival, SS   Slack, SS     Arrival, FF   Slack, FF     Worst bit
=====  =============  ========  ============  ============  ============  ============  ==============
g0     bits 0 to 7    800 ps    737.5 ps      +37.5 ps      460.0 ps      +315.0 ps     4
g1     bits 8 to 15   1,600 ps  743.8 ps      +831.2 ps     462.9 ps      +1,112.1 ps   10
g2     bits 16 to 23  2,400 ps  801.5 ps      +1,573.5 ps   487.6 ps      +1,887.4 ps   22
g3     bits 24 to 31  3,200 ps  797.2 ps      +2,377.8 ps   483.4 ps      +2,691.6 ps   25
g4     bits 32 to 39  4,000 ps  795.6 ps      +3,179.4 ps   497.0 ps      +3,478.0 ps   34 SS, 35 FF
=====  =============  ========  ============  ============  ============  ============  ==============

The arrival is from the capture edge at the ``clk`` pin. Group 0 has the least
margin, at the end of bank 0's chain 4 (release 1.2: +83.6 ps, chain 6, run
016). Release 1.1's notes had every group strobed one reference period after
each of its pulses. Group 2's chains reach their pins up to 801.5 ps after
its edge at SS, in shift as after a capture, so a test program written to
those notes must move its strobes. With the capture
constraints alone, as release 1.1's sign-off read them, the report finds no
output timed against the strobe and fails on all 40
(``make strobe-report-negative``).

6. Resets
=========

Both resets are synchronous and active low, so their clocks must run while they
are asserted. Their minimum lengths, from the Flense-PBC interface datasheet,
section 5, are given below with what follows their release.

==============  ========================  ================================================
Reset           Minimum                   After it rises
==============  ========================  ================================================
``rst_n``       4 cycles of ``clk``,      every bank clears its tags in 64 cycles and the
                5 after power-up          core domain fetches the configuration. The ports
                                          stay not ready and ``STATUS.READY`` stays low
                                          until both are done.
``cfg_rst_n``   4 cycles of ``cfg_clk``   the configuration registers hold their reset
                                          values, which the core domain then applies, and
                                          the configuration port takes accesses again.
==============  ========================  ================================================

The reset pipeline of ``clk`` is three registers deep, and after power-up the
first edge only loads the enables of the group clock gates, hence the fifth
cycle. ``cfg_rst_n`` must last until the core domain has seen the configuration
request fall and dropped its acknowledge, about 3 cycles of ``clk``. A reset
shorter than its minimum has no defined effect.

The datasheet sets no order between the two resets. Either may be asserted
alone or together with the other, and at any cycle of a configuration transfer.
A transfer offered in the first cycle after a reset ends waits, since its port
is not ready, and completes once initialisation is done. ``rst_n`` is held
still in the test modes (section 5.1). The Flense-PBC interface datasheet,
section 5, gives what each reset clears.

7. Power and IR drop
====================

7.1 Grid and bumps
------------------

The design is fed by VDD and VSS bumps on its M9 straps. The M8 and M9 straps
repeat every 10 um, and M7 straps tie M8 down to the M6 straps of the banks and
of the top's regions. Each rail's bumps are on a 50 um pitch over the whole
top, VDD at (25.28 + 50i, 25.28 + 50j) um and VSS at (50.28 + 50i, 50.28 + 50j)
um for each such point inside the die, which gives 54 VDD and 45 VSS bumps.
Each bump stands on a crossing of its rail's M8 and M9 straps, and sign-off
takes it as a 16 um pad fed at points 2 um apart along the M9 strap under it.
``make bumps`` writes those points (``signoff/pbc_top.bumps.toml``). The
cluster's supply up to the bumps is outside the figures below.

7.2 Workloads and power
-----------------------

The drop is figured for the two workloads of the specification, at the typical
corner (0.70 V), where sign-off computes power. The functional workload is the
testbench's workload run (``+test=workload``) at the grade's period, with
65-byte packets offered every two cycles, a read offered every cycle and each
packet released once its descriptor is taken. The shift workload shifts 0011
through every chain at 250 MHz (``+test=shift +shift_only +frames=1600`` at
the 800 ps reference), with power averaged over its second half, once the
pattern fills the chains; it does not depend on the grade. Its drop is run as
``signoff run signoff/pbc_top_shift.toml --only power,ir``, and the bank's
with ``signoff/pbc_bank_shift.toml``. The power of each level is given below,
from run 021. The top's functional figure is that of the whole design, in
which each bank counts with the power of the bank's run of the same workload
and grade. The top's shift configuration names no bank run, so there each
bank counts with what its timing model's Liberty gives, as sign-off notes;
the bank's own shift run gives 12.1 mW. This was so in run 019 as well.

======================  =========================  =========================
Workload                Whole design, top run      One bank, bank run
======================  =========================  =========================
functional, 1.2 GHz     185.2 mW                   35.6 mW
functional, 1.25 GHz    192.3 mW                   36.9 mW
shift                   61.5 mW                    12.1 mW
======================  =========================  =========================

7.3 Static drop
---------------

The limit is a static drop of 3% on each rail at 1.25 times each workload's
power. Static drop scales with current, so the limit is 2.4% at the workload's
own power, shared as 1.9% for the top and 0.5% for a bank (Flense-PBC
specification, section 11.2). The top's figure covers the path from the bumps
through M9, M8 and M7 with the whole design's current, and the bank's covers
the bank's grid from its M6 pins down to M1. The sum adds the worst point of
each level, which need not lie one over the other, so it bounds the drop from
above. The last column is the sum scaled by 1.25. The figures below are those
of run 021, and they are estimates (section 7.4).

======================  ====  ==========  ==========  ==========  =====================
Workload                Rail  Top         Bank        Sum         Sum at 1.25 x power
======================  ====  ==========  ==========  ==========  =====================
functional, 1.2 GHz     VDD   1.16%       0.33%       1.49%       1.87%
functional, 1.2 GHz     VSS   1.50%       0.28%       1.78%       2.23%
functional, 1.25 GHz    VDD   1.21%       0.34%       1.55%       1.94%
functional, 1.25 GHz    VSS   1.56%       0.29%       1.85%       2.31%
shift                   VDD   0.85%       0.13%       0.98%       1.23%
shift                   VSS   0.94%       0.12%       1.06%       1.33%
limit                         1.9%        0.5%        2.4%        3.0%
======================  ====  ==========  ==========  ==========  =====================

7.4 SRAM power
--------------

The kit's SRAMs have typical views only, and the specification gives their
power as an estimate, listed below. Each wrapper holds its macro's chip enable
low while its group's scan enable is high, which is what the shift estimate
assumes. With every macro active the estimates come to 65 mW at 1.2 GHz, and
to 3.8 mW in shift. Both grades take each macro's functional power from its
kit view alone, and in shift add the specification's 0.1 mW to what that
view gives. Release 2.0's 1.25 GHz runs added the estimates scaled by
833/800 (67.7 mW in all) to the views, which counted the SRAM power about
twice (260.0 mW for the whole design and 53.1 mW for a bank); release 2.1
counts the views alone, which gives 192.3 mW and 36.9 mW. The last two columns
give the resulting power of one macro at 1.2 GHz in run 014, as a range
where the macros of a kind differ; the views and the function are unchanged
since. Each power and drop figure that rests on them is an estimate.

=====================  =====  ============  ===========  ========================  =========================
Macro                  Count  Estimate,     Estimate,    Run, functional           Run, shift
                              active        shift
=====================  =====  ============  ===========  ========================  =========================
``fakeram_256x128``    16     3.0 mW        0.1 mW       3.54 to 3.66 mW           0.80 mW
``fakeram_256x64``     6      1.5 mW        0.1 mW       3.38 to 3.42 mW           0.80 mW
``fakeram7_64x28``     16     0.5 mW        0.1 mW       3.36 to 3.37 mW           0.80 mW
=====================  =====  ============  ===========  ========================  =========================

The kit's views give each macro nearly the same power whatever its size, about
3.4 mW active and 0.8 mW in shift, so the run's figures lie above every
estimate.

7.5 Capture
-----------

No capture workload was run, so the drop in capture is not figured. The
testbench's shift run without ``+shift_only`` alternates blocks of 50 shift
frames and 50 capture frames to check the frame edges, but no sign-off
configuration takes its activity, and the specification names only the two
workloads above. Note that the macros read and write in capture as in function,
since the scan enable is low at the capture edge.

8. Known weaknesses
===================

The known weaknesses of release 2.1 are listed below, with the figures of run
021.

- Figures that rest on the SRAMs are estimates. The kit gives the macros
  typical views only, so their timing is derated by 10% at all corners, and
  their power is that of section 7.4. The top is signed off with the bank's
  timing model and counts each bank with the power of the bank's run of the
  same grade, so the top's figures through a bank are estimates as well.
  Flat timing of both levels covers the register paths across the banks'
  edges.
- The bank's hold at FF is +0.02 ps in every mode, on input ports such as
  ``wr_set[4]`` to ``stash_set[4]``, whose minimum input delay of 0 counts
  from the port registers' mean arrival. Flat timing, where the top's
  registers drive those ports, gives +5.3 ps at FF for every register path
  of both levels. Flat timing found hold inside a block 4 to 6 ps
  worse than the block alone on an earlier layout.
- The 1.25 GHz grade rests on +11.6 ps of setup at SS at the top, from
  ``tail_ready`` to the ingress's first registers, whose D pins also carry
  the hold delay of ``ing_tdata``. The 1.2 GHz grade has +37.6 ps, on the
  scan-out strobe in capture (section 5.5), and +44.6 ps in func.
- The layout repeats exactly only at the pinned thread counts of the layout
  flow (6 for the top, 8 for the bank).
- The size estimates of the specification are far from the design: the top
  places 35,724 cells of its own against 16,000 planned, mostly taps and
  repair and hold buffers for its 512-bit buses, and a bank 16,001 against
  25,000 (section 1.2).
- The highest static drop, 1.50% on VSS at 1.2 GHz and 1.56% at 1.25 GHz in
  the functional workload, lies at the stagger controller's clock buffers
  in the southwest corner, within the top's share of 1.9%.
- The sign-off draws of run 022 leave one surviving mutant, at the bank: the
  tag clear after reset visits the sets in another order. It is proved to
  change no port in func (``make mutant-proofs``), as is the survivor of an
  earlier draw at the descriptor queue's head, and neither proof takes
  anything from the macros' contents. The testbench reaches the SEC-DED
  correction and detection of every data and check bit of every word, and
  tag entries with bad parity, through fault injection in the macro models
  (Flense-PBC specification, section 13.2).
- A metal-only change is combinational only, since no spare register is
  placed (Flense-PBC specification, section 16.5).
- No capture workload was run for power and IR drop (section 7.5).
- The ingress-to-write bound is checked only without contention.
