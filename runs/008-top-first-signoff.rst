.. ===========================================================================
.. 008-top-first-signoff.rst: first whole sign-off run of the top
.. ===========================================================================

=====================================
008 First whole sign-off of the top
=====================================

1. First attempt
================

The first whole run of ``signoff/pbc_top.toml`` on the routed top of run 007
could not read the final netlist, so every check on it stopped:

.. code-block:: text

   ERROR: Cannot add cell `\clock_root' because a signal with the same name
   was already created at .../layout/final.v:18368.7-18368.17!
   fail SS: 140 of 54618 loaded nets have no or partial parasitics (unrouted
   or open?): clock_root, clock_trunk0_0, clock_trunk0_1, ...

The trunk script named each buffer after the net it drives. Cells now take
``_buffer`` (trunks) or ``_cell`` (scan-enable tree) after their net's name,
and the top was rebuilt from its clock tree (commit 9253afc).

2. Second attempt
=================

The second run read the netlist, and its parasitics cover every loaded net.
Its results are given below, leaving out the pending rows that no longer had
anything failing under them.

================  =================================================================
Check             Result
================  =================================================================
lock, design      pass
bench, coverage   pass, 16 and 3 items
mutants           pass
size, placement   pass
structure, equiv  pass
rtl, crossings    pass
macros, grid      pass
routing, lvs      pass
power             pass
electrical        pass
clocks            pass
sdc, exceptions   pass
constrained       pass
slack             six misses, listed below
ir                VDD passes, VSS 2.06% against 1.9%
drc               pass, on 267 of the die's 1,334 windows that the deck samples
levels            pass, on the bank's signed-off run
goals             pass
record            open, the top has no row in runs/signoff.csv yet
================  =================================================================

The run took 32 minutes, 21 of them in the DRC deck. Its verdict was FAIL
only because the pending list it read still held rows for checks that now
pass; those rows were removed.

The slack misses are given below.

.. code-block:: text

   fail setup/func/SS: -0.13455 ns, u_alloc.g_map[1].u_map.u_macro/rd_out[21]
        to u_alloc.release_count_q[1]/D; 64 of 13409 endpoints miss
   fail hold/func/FF: -0.002658 ns, u_write_bus.wr_data[56]/QN
        to u_ingress.skid_data[112]/SI; 1 of 13406 endpoints miss
   fail setup/shift/SS: -0.04139 ns, u_bank3/rd_rsp_valid
        to u_rsp_merge.last_q[1]/D; 20 of 13420 endpoints miss
   fail hold/shift/FF: -0.00579 ns, u_reset.cfg_stage_q[0]/QN
        to u_cfg.status_read_q[6]/SI; 2 of 13419 endpoints miss
   fail setup/capture/SS: -0.044875 ns, u_stagger.group_scan_en_q/QN
        to u_ingress.u_skid_gate.u_icg/SE; 31 of 18855 endpoints miss
   fail drop/VSS: 2.0647 % (at most 1.9), 14.5 mV at clkbuf_leaf_3__07665_
        (9.936, 12.96)

3. Diagnosis
============

- The func miss is in the RTL: the release stage uses a map macro's read
  data and updates its count in the same cycle. A register between them, or
  the count taken from the held entry, would remove it.
- The shift misses are functional paths between groups, timed at the 800 ps
  between group edges because the scan flop's D setup arc does not depend on
  SE. In shift every flop takes SI, so these paths carry nothing; a setup
  exception between the shift groups, with that reason, is the candidate.
- The capture miss is the group scan enable's spine tree, about 50 ps short
  at the top's own clock gates.
- The hold misses are scan hops into the configuration registers, which the
  flow's constraints time through the disabled test arc of the clock mux and
  so never repair.
- The VSS drop peaks at the clock root in the southwest corner, the farthest
  point from a VSS bump under the offset bump pattern.
