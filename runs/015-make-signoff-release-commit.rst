.. ===========================================================================
.. 015-make-signoff-release-commit.rst: make signoff on release 1.1's commit
.. ===========================================================================

=========================================
015 make signoff on the release commit
=========================================

Run 014 ran ``make signoff`` on commit 5d626c1, and the top's whole run
there failed the record check alone; the release runs then read the record
of commit 6ae9a00. ``make signoff`` ran once more, end to end, on a clean
clone of commit fc32b30 with an empty build folder, so that the whole runs,
the own checks and the release runs all come from the commit that is
released. Commit fc32b30 holds the design, flow and constraints of 5d626c1,
the record of 6ae9a00, and after them only documents, the run record of run
014, the tools' step table and ``make clock-split``.

1. Runs
=======

The runs are listed below. ``make signoff`` took 86 minutes 28 seconds of
wall time and exited 0, with the release runs beside it for part of that
time.

===============================  ========  ===========================  ===================
Run                              Commit    Verdict                      Time
===============================  ========  ===========================  ===================
``make signoff``, both flows     fc32b30   built to GDS, ECO stage      about 11 min
whole sign-off, ``pbc_bank``     fc32b30   SIGNOFF PASS, 29 checks      about 16 min
whole sign-off, ``pbc_top``      fc32b30   SIGNOFF PASS, 31 checks      about 60 min
``make signoff-scripts``         fc32b30   every own check passes       about 6 min
``--release``, ``pbc_bank``      fc32b30   SIGNOFF PASS, 29 checks      about 12 min
``--release``, ``pbc_top``       fc32b30   SIGNOFF PASS, 31 checks      about 60 min
shift workload, ``pbc_bank``     fc32b30   power and IR pass            about 4 min
shift workload, ``pbc_top``      fc32b30   power and IR pass            about 7 min
``make views layout-images``     fc32b30   views complete               under 1 min
===============================  ========  ===========================  ===================

2. Against run 014
==================

The final netlists of both levels and the top's final DEF are identical,
byte for byte, to run 014's (compared with ``cmp``), and so is the top's
layout picture. The hand-off views are equal to run 014's but for the time
stamps of the GDS files, the only GDS records that differ (the library's and
each structure's), and the manifests, which list the GDS files' checksums. Of
the sign-off figures of each whole run (113 of the
bank, 130 of the top) only the simulation time of the RTL differs. The own
checks printed the same 283 passing lines, and run 014's one failure, the
top's record check, is gone. The figures of run 014 therefore stand for this
commit, and the README's table gives them.

3. Excerpts
===========

The verdict lines of the runs are given below.

::

    whole run, pbc_bank:    SIGNOFF PASS pbc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    whole run, pbc_top:     SIGNOFF PASS pbc_top: 31 passed; not applicable: antenna, rebuilt, faults
    release run, pbc_bank:  SIGNOFF PASS pbc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    release run, pbc_top:   SIGNOFF PASS pbc_top: 31 passed; not applicable: antenna, rebuilt, faults
    shift, pbc_bank:        figures: power_mw=12.2 (ir: drop/VDD 0.19114 %, drop/VSS 0.175 %, at most 0.5)
    shift, pbc_top:         figures: power_mw=61.77 (ir: drop/VDD 0.99586 %, drop/VSS 1.019 %, at most 1.9)

4. Not run
==========

As in run 014, the typical corner of flat timing in shift and capture and
the capture workload's power were not run.
