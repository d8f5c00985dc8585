.. ===========================================================================
.. 011-release-bench-and-mutants.rst: bench for dropped releases, read rate, mutants
.. ===========================================================================

===========================================================
011 Testbench for dropped releases, read rate and mutants
===========================================================

1. Bench changes
================

The release rule of the Flense-PBC interface datasheet, section 2.6, now
drops every release whose ID no core holds, where it used to hold back a
release whose descriptor had not been taken. The testbench gained a run for
that rule and one for the read rate of the Flense-PBC specification, section
4.6. Sign-off allows twelve runs, so two pairs were joined: the two seeds of
``+test=backpressure`` became two rounds of one run, and the ``INJECT``
program of the former ``+test=ecc`` now ends ``+test=cfg``. The races run
lost its two release cases, which assumed the earlier rule and are covered
by the new run. The runs that changed are listed below.

======================  ====================================================================
Run                     Checks
======================  ====================================================================
``+test=release``       512 IDs held, so that a wrongly freed ID admits the waiting packet.
                        Releases during reception, after the last line with the tail line
                        held, and with the descriptor held by ``desc_ready``, a second
                        release in progress, one of a free ID and one of a reused ID whose
                        descriptor waits. Eight stray releases ahead of a held packet's
                        release, releases at and in the cycle after the descriptor's take.
                        ``REL_DROP`` read after each step against the bench's own count.
``+test=readrate``      64 packets stashed, then 5,000 reads offered back to back, all hits,
                        banks in turn. Every response judged by the model, one line a cycle
                        required.
``+test=backpressure``  two rounds, stalls drawn from the seed and the seed after it
``+test=cfg``           ends with the ``INJECT`` modes and error counters
``+test=shift``         ``scan_en`` moved 400 ps after one of edges 1 to 4 of the frame, the
                        tester's window of the datasheet, section 7.2
======================  ====================================================================

Sign-off's design check forbids a bench that reaches inside the design, so
the check that no SRAM is enabled in shift stands outside the bench:
``tests/shift_macros/pbc_shift_macros_tb.sv`` wraps the bench's shift run,
takes the kind of each frame from ``test_mode`` and ``scan_en`` at the
ports, samples the chip enable of all 38 macros 100 ps after each falling
edge and counts those that are high at the next edge of their own clock in
a shift frame. ``make shift-macros`` runs it on the RTL and
``make shift-macros-negative`` on wrappers without the hold, from
``tests/cases/shift_macros/ungated_wrappers.patch``.

2. Results
==========

The bench was run through sign-off on the current RTL and on a worktree of
commit 190e972, the RTL before the release and shift changes, with the new
bench, design file and model copied in.

.. code-block:: text

   signoff run signoff/pbc_top.toml --only design,bench     PASS, 12 of 12 runs
   signoff run signoff/pbc_bank.toml --only design,bench    PASS, 12 of 12 runs
   signoff run signoff/pbc_top.toml --only bench (190e972)  FAIL, 11 of 12 runs

Only the release run fails on the earlier RTL. Its first failure is the
stopped channel:

.. code-block:: text

   BENCH FAIL test=release cycle=465: stray row: 3 releases not taken in 40 cycles, rd_rel_ready 0

A copy of the bench that starts the release run at a chosen step, not
committed, gave each step's first failure on the earlier RTL. They are
listed below.

==================================  ================================================================
Step                                First failures on commit 190e972
==================================  ================================================================
stray row                           channel stopped; held packet's lines hit 8 cycles after its
                                    release; six held packets' lines miss; ``REL_DROP`` 4, not 10
release while received              next packet admitted 9 cycles after the descriptor with every
                                    ID held; ``REL_DROP`` 2, not 3
release after the last line         the same, 9 cycles after the descriptor
release before the take             the same, 9 cycles after the descriptor
second and free-ID releases         pass, as before
release of a reused ID              next packet admitted 9 cycles after the descriptor
releases at and after the take      pass, as before
==================================  ================================================================

The shift check gives 0 on the current RTL and 576 on the earlier one, the
tag clear that runs through the first shift frames:

.. code-block:: text

   NOTE 401 of 801 frames in shift, 576 macro enables requested at their edges there, 16 enables in capture
   FIGURE shift_macro_enables 0          (current RTL)
   FIGURE shift_macro_enables 576        (commit 190e972, and the negative case)

The uncontended read rate is 1,000.0 lines per 1,000 cycles on both RTLs:
4,000 reads taken and 4,000 responses in the 4,000-cycle window, 1,000 in
each bank.

3. Mutants
==========

The mutant checks were run at both levels on the current RTL, one after the
other, and coverage at the top with them.

=========  ==============================  ==============================
Draw       Before (runs of run 010)        After
=========  ==============================  ==============================
bank, all  93.3% (28 of 30)                93.3% (28 of 30), 1 set aside
bank, ctl  100% (20 of 20)                 100% (20 of 20), 1 set aside
top, all   96.7% (29 of 30)                96.7% (29 of 30)
top, ctl   100% (20 of 20)                 100% (20 of 20)
=========  ==============================  ==============================

The draw moved with the RTL. Bank survivors 17 and 27 and top survivor 6
remain. The earlier draw's top survivor (the used bit in the ready term of
the descriptor queue's head) is no longer drawn. The bank's new set-aside
mutant (a wrapper's scan enable stuck at 0) shows only in scan mode; wrappers
with that fault are the shift check's negative case, which fails. No port can show any of the four, since
each changes what the design writes into a macro or computes from a value
that never occurs, so each was proved instead, by ``tests/mutants/prove.sh``:

======================================  ======================================================  ======
Proof                                   Statement                                               Result
======================================  ======================================================  ======
``write_invalidate_entry`` (6)          stash write module and mutant: all other outputs        PASS
                                        equal, tag entries equal wherever either is valid
``tag_macro_invalid_bits`` (6)          two tag macros so written return the same valid         PASS
                                        entries
``lookup_invalid_entries`` (6, 17)      tag compare: outputs equal whatever the invalid         PASS
                                        entries hold, and whatever the macros deliver in a
                                        cycle after no tag read
``write_clear_order_way0..3`` (17)      all other outputs equal; while clearing, every way is   PASS
                                        written invalid, and each copy has written every set
                                        by ``init_done``
``read_syndrome_bit`` (27)              correction stage and mutant equal when a hit's words    PASS
                                        1 to 7 carry fitting check bits
stash write module (27)                 every stash write's words 1 to 7 carry fitting check     PASS
                                        bits, in each write proof
``desc_head_used`` (earlier draw)       descriptor queue and mutant equal, fed by the ingress   PASS
======================================  ======================================================  ======

Each proof is a miter of the module and its mutant on the same inputs,
proved by yosys-abc ``dprove`` on an AIG written by Yosys with the
yosys-slang reader. Both copies start from zeros with ``rst_n`` low in the
first cycle, and ``scan_en`` is 0, as sign-off holds it. The one clock-gated
register block of each module is read as a block with the gate's enable,
which is what the gate does at ``scan_en`` 0 (the ``*_gate_enable.patch``
files). Each proof was also run on a mutant that a port can show, from
``tests/cases/mutants``, and failed there as it must.

The rest of each argument follows from the bank's wiring, by reading
``pbc_bank.sv``: the tag macros take their enables and addresses only from
the write module's ``tag_write`` and ``tag_write_set`` and from the read
request, their outputs go to the tag compare alone, no tag read is issued
while ``init_done`` is low, and a hit reads a line that a stash write put in
the data macros together with its check bits at the same set and way. For
mutant 17, a memory whose every word was written with zero holds zeros, so
both copies' tag macros are equal when ``init_done`` rises.

4. Not run
==========

- gatesim was not run. The netlists in the build predate the release
  change, and the release run fails on them as on the earlier RTL until they
  are rebuilt.
- The proofs cover functional mode. With ``scan_en`` high during the tag
  clear the wrappers hold the writes off, and mutant 17 could then show on a
  read after leaving test mode without a reset, which the datasheet does not
  define.
- The datasheet gives no bound for ``rd_rel_ready``. The release run allows a
  release 4 cycles on the port while only stray releases are queued; the
  runs saw 0.
- Coverage was run at the top only: 100% of lines, 98.8% of branches, as
  before.
