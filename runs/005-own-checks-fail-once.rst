.. ===========================================================================
.. 005-own-checks-fail-once.rst: the project's checks on bad inputs
.. ===========================================================================

=====================================
005 The project's checks on bad input
=====================================

1. Purpose
==========

Each check that the project writes was run once on an input made bad on
purpose, to show that it fails. The bad inputs of these runs were one-off
copies under ``build/``, and section 4 lists those that the tests now keep.
The runs were made on the trees of commits ceb9caa to 380ec4d.

2. Results
==========

The checks and the lines they printed are listed below.

=================================  ==================================================  =====================================================
Check                              Bad input                                           Result
=================================  ==================================================  =====================================================
``check-floorplan-bank``           data macro turned R180, one read pin moved south    exit 1, 4 targets missed
``flow_checks.tcl``, macros        the same R180 macro                                 exit 1, orientation, outside the core, VDD grid open
``flow_checks.tcl``, outputs       the bank SDC without its output delays              exit 1, 527 unconstrained endpoints
``flow_checks.tcl``, constraints   a false path naming ``wr_dta*``                     exit 1, port not found, empty false path
``flow_checks.tcl``, untimed list  the list without ``scan_out[5]``, with 33 added     exit 1 on both ports
``scan_report.py``                 bank netlist with chains of 446 and 565 flops       exit 1, chains differ by 26.68%
scan shift simulation              the same netlist                                    exit 1, chains 0 and 1 fail
scan shift simulation              a wrong group slot expected                         exit 1, 5,927 changes off their slot
``run_model.sh``                   each design rule removed from a model               each run ends on its counterexample
=================================  ==================================================  =====================================================

The lines below are from the floorplan check and the flow checks.

.. code-block:: text

   FAIL  ports on their edges (1 off: {rd_rsp_data[5] (south, not north)})
   FAIL  macro u_data2.u_macro R180, pins facing centre
   FAIL  no row inside the keep-outs of 2.0 x 1.08 um (5 found)
   FAIL  no cell inside the keep-outs (8 found)
   FAIL: macro u_data2.u_macro has orientation R180
   FAIL: power grid of VDD: PSM-0069
   FAIL: check_setup: Warning: There are 527 unconstrained endpoints.
   FAIL: constraints: [WARNING STA-0366] port 'wr_dta*' not found.

3. Not shown
============

The equivalence check was not run on a netlist with a planted fault. It ended
without an answer (exit 2) on the placed bank while the response queue's head
select could read past its array at a depth of three, and CI treats that as a
failure, as it does every exit other than 0.

4. Bad inputs kept in the tests
===============================

The bad inputs that a script or a patch can make from the design now stand
in ``tests/cases/``, one folder for each check, beside the benches in
``tests/``. For each one a make target builds the bad copy under ``build/``
and passes only when the check fails on exactly the expected items. The
layout and netlist targets ran on the routed bank and the top's ECO layout
that ``build/flow`` held from an earlier build, and the four-state check on
the committed RTL. The cases of the stagger controller's bench and of the
clock-slew check stand in the same folder and are not listed here.

The targets and what each check reported are listed below.

============================  ==================================  =================================================
Target                        Bad input in ``tests/cases/``       Result
============================  ==================================  =================================================
``scan-report-unbalanced``    ``scan/unbalance_chains.py``        chains of 446 and 565 flops, 26.68% apart
``scan-sim-negative``         the same netlist                    chains 0 and 1 fail, the other six pass
``xcheck-negative``           ``xcheck/no_response_reset.patch``  1,200 unknown samples in clk, 0 in cfg_clk
``check-vt-share-negative``   ``vt_share/slvt_every_third.tcl``   SLVT 33.3% of the bank's cells
``check-outline-negative``    ``outline/square_die.tcl``          die 1.0000:1, widest channel 14.378 um
``check-floorplan-negative``  ``floorplan/turned_macro.tcl``      ``rd_rsp_data[5]`` south, ``u_data2`` R180
``check-views-negative``      ``views/break_views.py``            5 missed, one for each damaged file and the sizes
============================  ==================================  =================================================

The four cases of ``flow_checks.tcl`` in section 2 (the turned macro, the
missing output delays, the false path that matches nothing and the wrong
untimed list) have no kept input and were not run again. That script
writes the netlist of its stage into the flow's results folder, so it
cannot run on a copy as it stands. The wrong group slot of the top's shift
simulation and the flat-timing check have no kept input either.
