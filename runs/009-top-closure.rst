.. ===========================================================================
.. 009-top-closure.rst: timing, hold and drop closure of the top
.. ===========================================================================

==================================
009 Closure of the top's misses
==================================

Run 008 left the top with setup misses at SS in all three modes, hold
misses at FF and a VSS drop of 2.06%. The runs below took the top from
there to sign-off's slack, electrical and IR checks passing. Each top run
took three to four minutes to GDS, and a sign-off of timing about eight.
The runs named ``expN`` were made in folders of their own beside the
build, from the same commits with one setting changed on make's command
line; the chosen settings were then committed.

1. Shift and capture
====================

Both misses were constraints, not logic. In shift every scan register takes
its scan input and no chain leaves its group, so the functional paths from
group 4 to bank 0 and from bank 3 to group 4 carry nothing that shift uses;
they are now held to one 4 ns frame, with hold still timed. In capture the
group scan enable changes only at the falling edge after a frame's last
edge, so group g next rises 400 + 800g ps later; groups 1 to 4 take that
spacing by multicycle paths. Both rest on the stagger controller's bench
(``make stagger-check``), which asserts the spacing and the enable's value
at every group edge and fails on a controller with the enable on the
rising edge and on a tester that breaks its rule. On the layout of run 008
the timer then read +40.4 ps (capture, bank 0's enable at the half period)
and +578 ps (shift) at SS.

2. Functional setup
===================

The allocator's map read now goes through a capture register (commit
68c5d28). The next layout missed at SS by 100 ps elsewhere, on port inputs
that reach clock-gate enables (``ing_tvalid``, ``tail_ready``,
``rd_rsp_ready``: a gate's clock leads the port registers' mean arrival by
about 200 ps), on the write bus's branch to bank 3, and on the release
queue's count through the free list. The ingress, staging, tail and
response output registers now hold by register enables, and the release
queue follows each ID's free state from registers (commit 047d325).

Placement then moved between runs by up to 280 ps on the write bus, whose
registers drive the south pins of all four banks. Fencing them between the
banks' middles overflowed global routing at the channels beside the fence
(950 to 1,175 nets against 808 tracks), and was dropped. The layout tool's
report of failing paths showed where the time went:

.. code-block:: text

   register         slack   buffer  best_wire  buffers  distance
   u_bank3/wr_data  -197.4  683.6   106.8      29       290.85
   u_bank0/rd_req_set -211.6 637.8  99.5       29       269.97

The chains came from the repair after global routing, which buffered
23,186 nets again (27,732 buffers) and took the worst slack from -37.5 ps
after the clock tree to -368 ps. With that repair skipped
(``SKIP_INCREMENTAL_REPAIR``) and the repair after the tree working to a
setup margin, the routed results were as below (flow report, then
sign-off's slack at SS in func).

=====================  ===============  =====================================
Setup margin           Flow report      Sign-off, func SS
=====================  ===============  =====================================
0 (exp15)              -50.0 ps         -51.1 ps, 41 ends
60 ps (exp20)          -36.7 ps         -29.1 ps, 13 ends (bank 3's write bus)
100 ps (exp21)         +2.2 ps          pass, every mode and corner
=====================  ===============  =====================================

A registered head of the release queue, tried on top of exp21, placed the
die anew and read -160 ps in the flow report; it was taken back. The top's
layout runs at 6 threads, the count that exp21 used, and the committed build
gave a DEF equal to exp21's.

3. Hold
=======

The ECO stage on the routed top (``flow/eco.mk``) buffers every input port
whose buffer a repair took out, then repairs hold in each mode at the fast
corner with buffers only, every other cell kept in size and place. With a
setup margin of 400 ps at the fast corner for its buffers, 188 ends stayed
under its 10 ps hold margin; at 200 ps none did. On the final layout it
added 182 cells (four of them delay cells at ends the repair left) and
routed 341 nets again, and sign-off's hold passes in
every mode and corner. Its ``frozen`` check against the routed database
passes all seven items.

4. Supply drop
==============

Each bump is now fed at points along its M9 strap under a 16 um pad
(``make bumps``), in place of one point. The VSS drop of run 008's layout
fell from 2.06% to 1.94%. Straps edited in a copy of that DEF showed where
the rest lay: M8 and M9 at twice the metal read 1.16%, M7 at twice the
width 1.74%. The layers' widest strap is 2.0 um, and at that width the
drop of exp15 was 1.185% (8.3 mV) against the top's share of 1.9%.
