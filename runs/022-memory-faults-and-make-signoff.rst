.. ===========================================================================
.. 022-memory-faults-and-make-signoff.rst: memory fault cases, the mutant
.. draws, and make signoff from a clean clone
.. ===========================================================================

====================================================
022 Memory faults in the bench, and make signoff
====================================================

Until this run no test reached the SEC-DED correction of words 1 to 7, any
check bit, a double error outside word 0, or a tag entry with bad parity:
``INJECT`` flips only data bits 0 and 1 of word 0. Two surviving mutants
rested on that gap. Bank survivor 27 inverts syndrome bit 5 of word 3 in the
correction, and top survivor 6 makes an invalidate of way 1 write bit 22.
Their proofs took the macros as returning what was written (the read lemma
assumed check bits that fit words 1 to 7 of every hit), which is the very
fault that SEC-DED and the tag parity are there for.

1. Cause and fix
================

The bench cannot reach inside the design, so the faults come from the macro
models. The project's models of ``fakeram_256x128`` and ``fakeram_256x64``
now replace the kit's in sign-off's simulations, as the tag macro's did
already. Without ``+mem_faults`` they behave as the kit's, unknown read data
while disabled included. With it, each stores a written word with one or two
bits inverted when the word carries a key in its own bits (the
specification, section 13.2), and the model applies the same rules with the
Hsiao code that the specification now defines in section 5. The cfg run takes
``+mem_faults`` and ends with three new cases:

- ``memory_words``: every single error of the 64 data and 8 check bits and
  40 double errors in each of the eight words, in each bank, one fault a
  line; 3,584 one-line packets over seven core resets, so that IDs go in
  order and each line's bank is known.
- ``memory_tags``: 64 packets under ``BASE`` 0x6ECC, whose tag entries have
  bit (ID modulo 28) inverted; reads of each line and of the tag its entry
  now holds must miss.
- ``memory_invalid``: every invalid entry is stored with its valid bit set;
  reads of tag 0 at the 256 cleared sets, and of tags 0 and 26'h0400000 at
  the entries freed by 16 released two-line packets, must miss.

The cases passed at the first run on the RTL (``memory_words``: 2,304 reads
corrected and 1,280 uncorrected, 16,682 cycles, 0.6 s). The proofs of
survivors 6 and 27, with their lemmas and bad inputs, were dropped. The
proofs of bank survivor 17 (the tag clear's set order) and of the descriptor
queue's head take nothing from a macro's contents and stay.

``make mem-fault-cases`` (``tests/cases/mem_faults``) gave:

::

    rtl, memory_words +mem_faults: as expected: BENCH PASS
    rtl, memory_tags +mem_faults: as expected: BENCH PASS
    rtl, memory_invalid +mem_faults: as expected: BENCH PASS
    rtl, memory_words : as expected: BENCH FAIL ... memory_words needs +mem_faults
    syndrome_bit_word3, memory_words: as expected: BENCH FAIL ... status 2, expected 1
    check_bit_word5, memory_words: as expected: BENCH FAIL ... status 2, expected 1
    invalidate_entry_way1, memory_invalid: as expected: BENCH FAIL ... status 0, allowed miss
    tag_parity_ignored, memory_tags: as expected: BENCH FAIL ... status 0, allowed miss

2. What was run
===============

::

    git clone <main at 5ff9522> main && cd main && ln -s <empty folder> build
    make signoff SIGNOFF_CORES=7

The layout ran at its pinned thread counts (8 for the bank, 6 for the top)
and took its results from the layout tool's own store where the inputs were
unchanged.

=============================================  ==========  ==========  =========
Phase                                          Start       End         Minutes
=============================================  ==========  ==========  =========
layouts, bank views, top's hold and VT stage,  03:33:53    03:50:52    17
ECO stage, synthesis of the patched RTL
bank, both grades, side by side                03:50:52    04:04:11    13
``pbc_top_eco``, both grades, side by side     04:04:11    04:48:08    44
shift workload, both levels                    04:48:08    04:57:31    9
own checks (``make signoff-scripts``)          04:57:31    05:02:27    5
=============================================  ==========  ==========  =========

The whole run took 88 minutes 34 seconds and ended with exit status 0. The
final DEFs are those of runs 019 to 021 (SHA-256, first 16 digits): bank
``1991f55c1983200f``, release 2.0's top ``728471dc3326fbc4`` and the ECO's top
``950a756a4f400b2b``.

3. Results
==========

All four whole runs gave **SIGNOFF PASS** with ``--release``:

::

    SIGNOFF PASS pbc_bank-1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pbc_bank-1250: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pbc_top_eco-1200: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS pbc_top_eco-1250: 30 passed; not applicable: lock, antenna, rebuilt, faults

The clone had no lock folder beside it, so ``lock`` was not applicable in
the whole runs. With the lock linked in beside the clone, ``signoff run ...
--only lock`` then passed (2 of 2 items) for all four configurations.
``record`` passed in every run, and every figure of runs/signoff.csv came out
as in run 021. The function checks changed as below.

==================================  ====================  ====================
Figure                              Run 021               Run 022
==================================  ====================  ====================
bank mutants, all / control         93.3% / 100%          96.7% / 100%
bank survivors                      17, 27                17
top mutants, all / control          96.7% / 100%          100% / 100%
top survivors                       6                     none
top lines / branches                100% / 99.7%          100% / 99.7%
cfg run at the bank, 833 ps         276,330 cycles        294,917 cycles
==================================  ====================  ====================

The bank's lines and branches were 100% in this run. The run 021 column's
cfg run length comes from sign-off's bench check on commit 985056e, before
the change. Both grades gave the same mutant figures. Survivor 27 and survivor 6 were
each caught by the ``test=cfg,mem_faults`` run. ``gatesim`` passed all 12
runs on the synthesized and the final netlists of both levels (24 of 24
items). The power figures were those of run 021 (bank 35.55 and 36.93 mW,
top 185.17 and 192.28 mW), so the project's data and check-bit models give
the kit's activity. The shift workload gave 12.1 mW at the bank and 61.5 mW
at the top, as before.

``make signoff-scripts`` passed every check, with run 021's figures:
eight bank and 40 top chains shifted, the four-state run passed on the RTL
and the top's final netlist with the new models, flat timing with insertion
513.0 ps at SS and 356.5 ps at FF, every clock slew met, ``make
mutant-proofs`` with 5 proofs passed and 2 bad inputs failed,
``make check-eco-wiring`` with 38,553 nets equal, ``make eco-bench-base``
with its 14 results as expected, and ``make mem-fault-cases`` as above.

CI (``.ci/run``, empty HOME, clean clone of 5ff9522) passed in 10 minutes
25 seconds, with ``mem-fault-cases`` as its tenth target.

4. What went unchecked
======================

The faults are placed only where the bench keys a written word, and only at
the write. No upset lands at a random time, during the tag clear, or in the
line map's macros. ``memory_words`` faults line 0 of one-line packets, so
ways 0 and 2 of each set only. DRC ran on sign-off's drawn windows as in run
021, and no capture workload was run.
