.. ===========================================================================
.. 002-top-scan-enable.rst: group scan enable before the clock tree
.. ===========================================================================

=========================================
002 Group scan enable before the tree
=========================================

1. Cause
========

The previous top placement reported a worst setup slack of -793 ps, on paths
from the group scan enable register of ``pbc_stagger`` to the scan enable pins
of the banks and of the top's scan registers.

.. code-block:: text

   u_bank3/scan_en (pbc_bank)                467.11 1260.10 -792.99 (VIOLATED)
   u_read_dispatch.request_q[19]/SE          751.92 1455.23 -703.31 (VIOLATED)

The register is launched on the falling edge of ``clk``, so with ideal clocks
the flow gave it half a period to reach every scan register on the die. With
the tree built, it also gets the groups' insertion delay, and in mode func it
is constant. The path was an artefact of ideal clocks, and placement and repair
spent their effort on it. The functional sign-off constraints did not hold it
either, because case analysis on ``scan_en`` does not pass the controller's
registers.

The top's flow checks also stopped at global placement, because check_setup
lists ``scan_out[31:0]`` as unconstrained. The banks tie their scan outputs low
until the chains are stitched, so their timing views have no arc to them.

2. Fix
======

The functional constraints (``pbc_top_func.sdc``) now hold the register's
inverted output high, as the logic does while ``test_mode`` is low. The flow's
constraints (``pbc_top.sdc``) hold it the same way until ``clock_tree_built``
is set, and leave it free afterwards, so the stage after the clock tree must
source the file again with that variable set. The flow's checks accept exactly
``scan_out[31:0]`` as unconstrained, by name and with the reason printed, and
fail on any other unconstrained endpoint and on a listed port that is no
longer unconstrained. Given a list without ``scan_out[5]`` and with
``scan_out[33]``, the check failed on both.

Three treatments of the flow constraints were placed, each with the placement
setup repair of run 001. The results below are timed with the functional
sign-off constraints on the placed database, and the tree is read with the
enable free (capture constraints). Runs top-F to top-H have the RTL before the
allocator change of run 003, runs top-I and top-J have it after.

=========================  =====  ==========  ======  ============  ============
Treatment                  Run    Func WNS    Levels  Tree delay    Slew over
=========================  =====  ==========  ======  ============  ============
case analysis before tree  top-F  +9.1 ps     17      not read      up to 586 ps
false path, setup only     top-G  +16.1 ps    33      2.6 ns        none
max delay 500 ps           top-H  -215.2 ps   11      under 0.5 ns  none
max delay 600 ps           top-I  -32.9 ps    14      not read      none
case analysis before tree  top-J  +18.7 ps    17      2.06 ns       62 pins
=========================  =====  ==========  ======  ============  ============

The false path lets the repair of slew build a chain of 33 buffers, 2.6 ns
deep, which capture mode could never meet. The delay bounds give a timed tree,
but the banks' scan enable pins carry the banks' own tree as setup time, so
their bound cannot be met before the top's tree exists, and the failing paths
pull placement away from the functional paths. Case analysis was kept, as in
functional mode. It leaves a tree of 392 buffers with at most 34 loads each,
sized for load and wire length only, so its slews are judged only once the
enable is free again after the tree.

3. Figures
==========

The top before and after the constraint fix and the placement repair, with the
RTL unchanged (run top-A), are compared below.

===============================  ==================  ==================
Figure                           Before              top-A
===============================  ==================  ==================
worst setup slack, flow SDC      -793.0 ps           -12.9 ps
total negative slack, flow SDC   -949,152 ps         -38.3 ps
worst setup slack, func SDC      not measured        -12.9 ps
failing endpoints, func SDC      not measured        7
placed instances                 41,322              38,391
buffers                          12,229              9,414
cell area, taps included         4,446 um2           4,086 um2
===============================  ==================  ==================

The seven failing endpoints of run top-A are the line map macros' inputs, which
run 003 deals with.

4. Open
=======

The scan enable tree is not yet fit for capture mode. Once the tree is built,
the constraints must be sourced again with ``clock_tree_built`` set, and the
repair must then rebuild the enable's tree against its real bound, half the
800 ps reference period plus the groups' insertion delay.
