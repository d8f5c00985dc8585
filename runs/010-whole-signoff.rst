.. ===========================================================================
.. 010-whole-signoff.rst: whole sign-off runs of both levels on frozen RTL
.. ===========================================================================

===========================================
010 Whole sign-off of both levels, frozen RTL
===========================================

1. Runs
=======

Both levels were run whole on the build of commit dde715b, whose RTL is
that of commit 047d325 (RTL freeze). The bank's layout is that of run 006;
the bank was run again because the levels check compares the bank's run
with the RTL it was made on, and the top's RTL had changed since. The top
was run with ``--record`` first, then again without, so that its record
check compares.

.. code-block:: text

   signoff run signoff/pbc_bank.toml --record -j 8 --out build/signoff/pbc_bank
   signoff run signoff/pbc_top.toml --record -j 8 --out build/signoff/pbc_top
   signoff run signoff/pbc_top.toml -j 8 --out build/signoff/pbc_top

2. Results
==========

The verdicts and main figures are given below.

========================  ==========================  ==========================
Figure                    pbc_bank                    pbc_top
========================  ==========================  ==========================
verdict                   SIGNOFF PASS, 27 checks     SIGNOFF PASS, 31 checks
setup, worst mode, SS     +10.8 ps                    +4.8 ps (func)
hold, worst mode, FF      +9.1 ps                     +2.8 ps (func)
port registers' spread    7.7 ps                      19.5 ps
static IR drop            0.25%                       1.25% (8.75 mV)
power, functional         35.8 mW                     181.1 mW
placed cells              19,350                      34,565 and 4 banks
DRC                       pass                        pass, 267 of 1,334 windows
========================  ==========================  ==========================

The top's first run failed only the levels check, on the bank's run of
the earlier RTL:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
         fail pbc_bank: build/signoff/pbc_bank/report.json says PASS, but
         changed since: rtl/pbc_alloc.sv, rtl/pbc_ingress.sv, ...

3. Own checks
=============

``make signoff-scripts`` ran on the same layouts. The scan report, the
shift simulation through all 48 chains (8 bank, 40 top), the four-state
reset check on RTL and netlists, the stagger controller's bench, the SLVT
share and the outline pass. Three targets miss:

.. code-block:: text

   FAIL  bank: utilization 56.03%, 54.0% within 0.5 points
   FAIL  func slow: insertion 611.2 ps at most 595 ps
         (u_bank3/u_write.write_data[143]$_DFF_P_/CLK)
   FAIL  func slow: skew with the stagger controller's 536.9 ps at most 100 ps
   pass  func slow: skew behind the root gates 69.9 ps at most 100 ps
   pass  func slow: setup register paths WNS 11.94 ps, TNS 0.00 ps
   pass  func fast: hold register paths WNS 9.09 ps, TNS 0.00 ps

The insertion takes the late arrival with the 5% clock derate; the
midpoint of early and late is 571.2 ps. The clock-slew script measured
nothing, since the constraints set no slew limit on clock paths. The
shift workload's variants gave 0.34% (VDD) and 0.41% (VSS) at the top,
61.5 mW, and 0.14% and 0.12% at the bank (run of the bank's layout of run
006, 12.6 mW).
