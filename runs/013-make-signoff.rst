.. ===========================================================================
.. 013-make-signoff.rst: make signoff from a clean clone, and the release
.. ===========================================================================

=======================================
013 make signoff from a clean clone
=======================================

``make signoff`` ran once, end to end, on a clean clone of commit 5546066
with an empty build folder: both levels to GDS, the bank's views between
them, the top's ECO stage, the whole sign-off of each level (the bank
first) and the project's own checks. The release runs
(``signoff run --release``) followed on the same build.

1. Runs
=======

The runs and their verdicts are listed below.

===============================  ========  ===========================  ===================
Run                              Commit    Verdict                      Time
===============================  ========  ===========================  ===================
``make signoff``, both flows     5546066   built to GDS, ECO stage      about 12 min
whole sign-off, ``pbc_bank``     5546066   SIGNOFF PASS, 29 checks      about 20 min
whole sign-off, ``pbc_top``      5546066   SIGNOFF FAIL: sdc, record    about 55 min
``make signoff-scripts``         5546066   3 of 9 own checks fail       about 15 min
``--release``, ``pbc_bank``      5546066   SIGNOFF PASS, 29 checks      about 17 min
``--release``, ``pbc_top``       9188d62   SIGNOFF PASS, 31 checks      about 56 min
shift workload, ``pbc_bank``     5546066   power and IR pass            about 8 min
shift workload, ``pbc_top``      b768bf5   power and IR pass            about 12 min
===============================  ========  ===========================  ===================

``make signoff`` took 78 minutes 58 seconds of wall time, with CI and the
bank's release run beside it for part of that time.

2. Main figures
===============

The main figures of the runs are given below, against the README's.

=====================================  ==============  ==================
Figure                                 ``pbc_bank``    ``pbc_top``
=====================================  ==============  ==================
setup slack, worst of modes at SS      +34.1 ps        +37.8 ps
hold slack, worst of modes at FF       +8.3 ps         +0.6 ps
mean clock arrival, SS                 190.9 ps        492.9 ps
port registers from their mean         10.1 ps         23.9 ps
clock slew at registers, TT            36.4 ps         39.9 ps
power, functional workload             35.6 mW         188.8 mW (banks in)
static IR drop, VDD and VSS            0.26%, 0.29%    1.22%, 1.61%
placed cells                           15,746          35,199
utilization                            54.25%          62.0%
synthesized cells, registers           12,529, 4,045   21,607, 5,502
mutants caught, all and control        93.3%, 100%     96.7%, 100%
lines and branches covered             100%, 100%      100%, 98.8%
ingress and read rate, lines per kcyc  1000.0, 979.4   1000.0, 981.4
read rate without stash traffic        1000.0          1000.0
=====================================  ==============  ==================

Every figure equals the README's. The own checks gave the figures below.

=====================================  ==========================================
Own check                              Result
=====================================  ==========================================
flat timing, 3 modes at SS and FF      pass: insertion 556.9 ps (SS), 384.2 ps
                                       (FF); skew 94.3 and 57.4 ps with the
                                       controller; setup +42.9, hold +7.0 ps
scan report                            pass: 18.7% a bank, 25.3% the top;
                                       chains 505 to 506 and 686 to 687
shift simulation, every chain          pass: 8 bank and 40 top chains
four-state run                         pass
stagger bench, 24 runs                 pass
SRAM enables in shift                  pass: 0
outline and bank utilization           pass: 1.6000:1, 9.378 um; 54.25%
SLVT share                             **fail**: top 34.7%, bank 5.1%
clock slew, every tree pin             **fail**: top 7 pins at 66 to 87 ps at SS;
                                       bank 64.2 ps
mutant proofs                          **fail**: a patch no longer applied
=====================================  ==========================================

3. What failed and what followed
================================

The top's whole run failed two checks on settings, not on the design.
``sdc`` read the port entry of ``scan_en`` in capture against the
registers' mean arrival (0.36 to 3.16 ns at SS), while the entry gave the
constraints' window from the ``clk`` pin (0.8 to 3.6 ns); the entry now
ends at 3.1 ns (commit 7453bb9). ``record`` found the top's power at
188.78 mW against 46.43 mW recorded from a run of some checks alone, which
left the banks' power out; the record now holds the whole run's figure
(commit 9188d62). The top's release run then ran on the same build with
those two files.

The mutant proofs failed at once: the descriptor queue's proof patched the
ingress's packet clock gate into an enable, and the RTL had made that same
change, so the patch no longer applied. The proof now takes the RTL as it
is (commit 4d2985c), and then both the descriptor head's proof and that of
its bad input end undecided within their bound, while every other proof
passes. The SLVT share, the clock slew and that proof stand in
``signoff/pending``.

4. Not run
==========

The typical corner of flat timing and the capture workload's power were
not run. The top's release run used commit 9188d62's sign-off settings on
the build of commit 5546066; no build was made of 9188d62 itself, since it
changes no input of the flow.
