.. ===========================================================================
.. 003-top-long-paths.rst: long paths of the top's own units
.. ===========================================================================

==================================
003 Long paths of the top's units
==================================

1. Cause
========

Once the group scan enable was held (run 002), the remaining paths of the
previous placement were real. Each is listed below with its cause.

================================  ==========  ===================================================
Endpoint                          Previous    Cause
================================  ==========  ===================================================
``u_cfg`` core copies             -680 ps     the four banks' ``init_done`` flags, joined by an
                                              AND, gated the load enable of every core copy, and
                                              the copies sat near their loads across the die
``u_ingress.base_active_q``       -340 ps     the BASE compare with the distant core copy fed
                                              the register's enable and ``ing_tready``
``u_desc.output_q``               -323 ps     ``desc_ready`` at the east edge chose between
                                              holding and loading the output register, near
                                              the queue 300 um away
``u_cfg.core_inject_q``           -136 ps     the snapshot's crossing, bounded to 833 ps, met a
                                              weak multiplexer and a long wire
``desc_data``                     -85 ps      the output register stood 300 um from its pins
``u_bank3/rst_n``                 -71 ps      one buffered net from ``pbc_reset`` to every unit
``u_rsp_merge.last_q``            -44 ps      ``rd_rsp_ready`` to the round-robin state
``u_alloc`` map macros            not shown   a map read output decided, in the same cycle,
                                              the next read's enable and address
================================  ==========  ===================================================

2. Fixes
========

The fixes keep the behaviour of the Flense-PBC interface datasheet. Every bench
run listed in ``design.json`` passes after them, as it does on the RTL before
them, and the smoke test passes.

- ``pbc_cfg``: the banks' flags are joined in a register of their own
  (``banks_ready_q``), so the service enable comes from three local registers.
  ``STATUS.READY`` rises one cycle later.
- ``pbc_ingress``: the BASE compare is registered (``base_change_q``), and a
  first line taken in the same cycle no longer holds back the new value, since
  a packet's base is sampled only when its first line enters staging. The next
  ``ing_tready`` is formed for both outcomes of the cycle's transfer, and
  ``ing_tvalid`` and ``ing_tlast`` only choose between them. The last change
  was proved equivalent to the logic before it.
- ``pbc_desc``: the output register got a skid entry. The queue hands on its
  head whenever the skid is empty, so ``desc_ready`` reaches only the output
  stage, and the port still takes one descriptor every cycle. The skid's ID
  joins the busy list that holds releases back, which grows to six entries.
- ``pbc_alloc``: the release stage keeps the header line fields of its map
  entry in a register (``stage_entry_q``) instead of reading the macro again
  while an invalidate waits, and the head of the release queue is read whenever
  it is valid. The macros' enables and addresses now come from registers alone.
  The invalidates leave no later than before, and the read figure of the
  workload run rose from 982.0 to 983.9 lines per 1,000 cycles.

The crossing's bound of 833 ps is kept. The placement repair of run 001 and the
local service enable together leave it 240 ps of slack.

3. Figures
==========

The endpoints are compared below on the functional sign-off constraints, before
the fixes (run top-A, placement repair alone) and after them (run top-J).

================================  ==========  ==========  ==========
Endpoint                          Previous    top-A       top-J
================================  ==========  ==========  ==========
``u_cfg`` core copies             -680 ps     +71 ps      +568 ps
``u_ingress.base_active_q``       -340 ps     +21 ps      +129 ps
``u_ingress.ready_q``             not shown   +20 ps      +79 ps
``u_desc.output_q``               -323 ps     +26 ps      +105 ps
crossing into the core copies     -136 ps     +144 ps     +240 ps
``desc_data``                     -85 ps      +20 ps      +166 ps
bank ``rst_n``                    -71 ps      +155 ps     +45 ps
bank ``wr_data``                  -13 ps      +64 ps      +103 ps
``u_rsp_merge`` registers         -44 ps      +12 ps      +27 ps
``u_alloc`` map macros            not shown   -12.9 ps    +90 ps
whole top, WNS                    -793 ps     -12.9 ps    +18.7 ps
whole top, TNS                    -949 ns     -38.3 ps    0
================================  ==========  ==========  ==========

The top's flops rose from 5,336 to 5,418: 58 for the descriptor skid, 22 for
the stage entry and one each for ``banks_ready_q`` and ``base_change_q``. Group
g4 holds 5,406 of them, within the budget of 5,500.

4. Open
=======

The worst top path after the fixes runs from the free list's group register
through the lowest-free search to the prefetched IDs (+18.7 ps, about 20 gates
with no long wire). The response merge's round robin still takes
``rd_rsp_ready`` in the same cycle (+27 ps). Neither has been changed.
