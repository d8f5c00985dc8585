.. ===========================================================================
.. 017-analysis-at-800ps.rst: release 1.2's layouts timed at 800 ps, worst
.. paths by unit, with one cause and one fix each
.. ===========================================================================

=====================================================
017 Release 1.2 at 800 ps: worst paths by unit
=====================================================

Release 2.0 builds both levels again for an 800 ps core clock (the
specification, section 16). Before anything changes, release 1.2's final
layouts were timed with the func constraints at 833 ps and at 800 ps, and
the worst setup paths at SS were grouped by start and end unit. This
record gives the figures, one cause and one planned fix for each group, and
the hold delay on the read request path ``rd_req_addr[22]`` to
``u_read_dispatch.request_q[24]``. Nothing in the layouts was changed.

1. What was run
===============

The layouts are release 1.2's (commit 3aaf1d2), from the clean-clone build
of run 016: the netlists and SPEF that its sign-off runs left for
``pbc_bank`` and ``pbc_top_eco``, the bank's Liberty views, and the
constraints of that checkout. ``make grade-paths`` (``flow/grade_paths.mk``)
runs ``scripts/grade_paths.tcl`` in the layout tool once for each level,
mode and corner, each session on one thread, four at a time. The top is
timed with the banks as their Liberty views, and the bank alone. In func
the script copies the constraint folder and writes the grade's period for
every ``833`` in it: the clock in ``pbc_top_func.sdc`` and
``pbc_bank_func.sdc``, the ``rst_n`` bound in ``pbc_top_func.sdc`` and the
two crossing bounds in ``pbc_top_crossings.sdc``. The run checks that every
file the constraints source came from the copy and that ``clk`` has the
grade's period. Shift and capture were run once, since their 800 ps
reference and 4 ns groups do not change with the grade.

The command line below was used. The 16 sessions took 20 s in all.

::

    make grade-paths GRADE_BANK_SIGNOFF=/var/cache/clean16/build/signoff/pbc_bank \
      GRADE_TOP_SIGNOFF=/var/cache/clean16/build/signoff/pbc_top_eco \
      GRADE_BANK_ABSTRACT=/var/cache/clean16/build/flow/pbc_bank/abstract \
      GRADE_SDC_DIR=/var/cache/clean16/main/constraints

At 833 ps the runs give sign-off's figures of run 016 within 0.1 ps in
every mode and corner but one: the top's func setup at SS reads +19.6 ps
against sign-off's +20.0 ps. The worst path is the
same, so the grouping below is taken as sign-off would see it.

2. Results by mode and corner
=============================

The figures of every run are given below, in ps. Hold does not depend on
the period, and neither level misses hold anywhere.

=====  =======  ======  ======  =========  =======  ========  ========
Level  Mode     Corner  Period  Setup WNS  TNS      Failing   Hold WNS
=====  =======  ======  ======  =========  =======  ========  ========
top    func     SS      833     +19.6      0.0      0         +21.6
top    func     SS      800     -13.4      -95.8    16        +21.6
top    func     FF      833     +170.2     0.0      0         +8.9
top    func     FF      800     +137.2     0.0      0         +8.9
top    shift    SS      n/a     +151.0     0.0      0         +21.6
top    shift    FF      n/a     +375.0     0.0      0         +8.9
top    capture  SS      n/a     +59.8      0.0      0         +21.6
top    capture  FF      n/a     +324.8     0.0      0         +8.9
bank   func     SS      833     +34.2      0.0      0         +20.6
bank   func     SS      800     +1.2       0.0      0         +20.6
bank   func     FF      833     +120.3     0.0      0         +8.2
bank   func     FF      800     +87.3      0.0      0         +8.2
bank   shift    SS      n/a     +764.6     0.0      0         +20.6
bank   shift    FF      n/a     +871.1     0.0      0         +8.2
bank   capture  SS      n/a     +233.6     0.0      0         +20.6
bank   capture  FF      n/a     +369.5     0.0      0         +8.2
=====  =======  ======  ======  =========  =======  ========  ========

At 800 ps only the top's func setup at SS fails, on 16 endpoints. The bank
passes with +1.2 ps. Every slack in the worst 500 moves by exactly 33 ps,
and the groups and their counts are the same at both periods.

::

    grade  top func slow 800: setup WNS -13.4 ps, TNS -95.8 ps, 16 failing endpoints
    grade  top func slow 800: worst 500 setup endpoints, from -13.4 to 26.4 ps, in 10 groups
    grade  bank func slow 800: setup WNS 1.2 ps, TNS 0.0 ps, 0 failing endpoints
    grade  bank func slow 800: worst 500 setup endpoints, from 1.2 to 43.4 ps, in 11 groups

3. Worst setup paths by unit
============================

3.1 Figures
-----------

The 500 worst setup endpoints of func at SS fall into the groups below.
"Failing" counts every failing endpoint at 800 ps, "listed" those among the
500. The example is each group's worst path at 800 ps: its data path from
the launching clock pin (or the input port), its clock skew (capture less
launch latency, with the reconvergence pessimism given back) and its cells.
A port path launches at the register nearest the mean clock arrival
(``u_alloc.prefetch_q[2]``, 507.0 ps late at SS in the top), as the port
budgets are written.

=====  ========================================  =======  ======  =======  =======  ======  ======  =====
Group  Start unit to end unit                    Failing  Listed  833 ps   800 ps   Data    Skew    Cells
=====  ========================================  =======  ======  =======  =======  ======  ======  =====
T1     ``rd_req_*`` to ``u_read_dispatch``       3        25      +19.6    -13.4    291.9   -66.2   8
T2     ``tail_*`` to ``u_ingress``               10       180     +20.5    -12.5    318.6   -73.5   10
T3     ``u_reset`` to ``u_cfg``                  1        19      +25.3    -7.7     695.7   -56.0   12
T4     ``rd_rel_*`` to ``u_read_dispatch``       2        4       +28.0    -5.0     253.6   -69.7   7
T5     ``rd_rsp_*`` to ``u_rsp_merge``           0        253     +45.0    +12.0    244.4   -67.0   8
T6     ``u_rsp_merge`` to ``u_cfg``              0        4       +48.1    +15.1    680.9   -49.8   16
T7     ``tail_*`` to ``u_desc``                  0        3       +53.2    +20.2    275.9   -72.6   9
T8     ``tail_*`` to ``u_alloc``                 0        7       +54.0    +21.0    279.0   -69.2   9
T9     ``tail_*`` to ``u_tail``                  0        4       +57.7    +24.7    266.2   -74.1   8
T10    ``tail_*`` to ``u_splitter``              0        1       +58.8    +25.8    147.7   -140.0  4
B1     ``rd_rsp_*`` to ``u_queue``               0        6       +34.2    +1.2     254.4   -33.4   8
B2     ``rd_rsp_*`` to ``pbc_bank``              0        2       +36.6    +3.6     251.9   -33.7   7
B3     ``u_data1`` to ``u_read``                 0        2       +42.9    +9.9     736.0   +8.6    8
B4     ``wr_*`` to ``u_boundary_gate``           0        1       +45.1    +12.1    30.8    -138.6  1
B5     ``scan_in*`` to ``pbc_bank``              0        5       +47.6    +14.6    166.9   -29.2   3
B6     ``pbc_bank`` to ``rd_rsp_*``              0        207     +49.8    +16.8    187.1   -21.1   2
B7     ``wr_*`` to ``pbc_bank``                  0        271     +52.0    +19.0    127.2   -37.0   3
B8     ``rd_rsp_*`` to ``u_output_gate``         0        1       +52.8    +19.8    153.6   -113.8  5
B9     ``inv_*`` to ``pbc_bank``                 0        3       +65.7    +32.7    94.7    -34.4   1
B10    ``scan_in*`` to ``u_queue``               0        1       +66.1    +33.1    140.9   -29.6   2
B11    ``u_write`` to ``init_done``              0        1       +66.6    +33.6    176.4   -14.9   2
=====  ========================================  =======  ======  =======  =======  ======  ======  =====

``pbc_bank`` stands for the bank's own registers and gates (the boundary
registers and the port arbitration). Every top group but T3 and T6 starts
at an input port. Their skew of -56 to -74 ps is mostly on-chip variation:
the launch takes the reference register's late arrival (507.0 ps) and the
capture the port register's early one (about 440 ps), and no reconvergence
pessimism is given back between them.

3.2 Causes and fixes
--------------------

Each group's cause was read from ``report_checks -path_delay max -format
full_clock_expanded`` on the worst paths of the group (``GRADE_REPORTS=3``).
The hold figures at FF come from the same sessions at 833 ps.

.. list-table:: Cause and planned fix of each group
   :header-rows: 1
   :widths: 6 47 47

   * - Group
     - Cause
     - Planned fix
   * - T1
     - Five hold cells on the port's own path: 161.3 ps at SS, of which
       release 1.1's hold ECO put 75.4 ps (section 4). The path keeps
       35.0 ps of hold at FF, 25 ps more than the margin.
     - Cell choice: hold repair with SS and FF loaded, on the register's own
       D pin, with the cell that costs least setup at SS for the FF margin.
   * - T2
     - Release 1.1's hold ECO padded the hold of ``ing_tdata`` (minimum input
       delay 0) at the D pins of ``r1_data`` and ``skid_data``, which
       ``tail_ready``'s hold select shares: 53 to 72 ps at SS on 10 of the 16
       failing ends, which keep 20 to 32 ps of hold at FF.
     - Cell choice: the hold delay goes on the ``ing_tdata`` input of each
       D mux, not on the D pin that ``tail_ready`` reaches.
   * - T3
     - Release 1.2's clear takes the core reset from the far end of its
       tree (an inverter and seven buffers, 292 ps at SS after
       ``core_stage_q[1]``), then
       four gates (``AND4x1``, ``AND3x1``, ``INVx2`` driving 16 loads,
       ``AND2x2``).
     - RTL: a duplicate of ``u_reset.core_stage_q[1]`` for ``pbc_cfg``,
       kept through synthesis and placed beside the counters.
   * - T4
     - One ECO hold cell (``hold50021``, 49.3 ps at SS) sits on the
       ``rd_rel_valid`` net that feeds both skid registers; the hold need
       is ``rd_rel_id[6]``'s.
     - Cell choice: hold delay on each skid register's own D pin, never on
       a shared port net.
   * - T5
     - ``rd_rsp_ready`` holds the 512-bit output register through five
       buffers and a ``NOR2`` (185 ps of the 244 ps path).
     - Placement: the output register rows in the east column beside
       ``rd_rsp_ready``, so that the ready's tree is built from the pin.
   * - T6
     - The count of four uncorrectable flags (three ``FAx1``) and the
       16-bit saturation test run in series ahead of the counter (16 cells).
     - RTL: the saturation test is decoded from the registered counter, in
       parallel with the flag count.
   * - T7
     - ``tail_ready``'s hold decode (input buffer, ``OR2x6``, ``AND2x6``,
       ``INVx4``, two ``BUFx12f``) also reaches the descriptor queue.
     - Placement: ``tail_ready``'s decode and the stages that it holds
       placed along the south strip by the tail pins.
   * - T8
     - The same decode tree reaches the allocator's in-flight count.
     - Placement: as T7.
   * - T9
     - The same decode tree reaches the tail port's data register.
     - Placement: as T7.
   * - T10
     - The splitter's stage clock gate is clocked 140 ps before the
       reference register (367 ps against 507 ps), so its enable check loses
       that much.
     - Clock: the gate takes its clock from a later tap, nearer its
       registers' arrival.
   * - B1
     - ``rd_rsp_ready`` enters through a 31.3 ps hold cell and a decode, then
       the queue count's adder (two ``FAx1``).
     - RTL: the count's next values are formed from the registered count,
       and ``rd_rsp_ready`` only selects among them.
   * - B2
     - The same adder structure on the outstanding count.
     - RTL: as B1.
   * - B3
     - The data macro's read (239.8 ps at SS, with the SRAM derate) feeds a
       syndrome tree mapped to ``FAx1`` and ``XOR2xp5`` cells (140 ps in one
       ``FAx1``).
     - Cell choice: ``FAx1`` and the xp5 XOR cells barred in the read
       stage's synthesis, so that the tree maps to ``XOR2x2``.
   * - B4
     - The boundary clock gate is clocked 69 ps after the pin, against the
       reference's 207 ps, so its enable check loses 139 ps.
     - Clock: the gate takes its clock from a later tap.
   * - B5
     - The chain's first register (``rd_rsp_data[509]``) lies 167 ps from
       ``scan_in[6]``, which has 550 ps of the period in func.
     - Placement: each chain starts at a register next to its scan input.
   * - B6
     - The response outputs leave through ``HB1xp67`` delay cells used as
       output buffers (58.1 ps), after a 102 ps clock-to-output.
     - Cell choice: ``BUFx4`` output buffers, with ``HB*`` kept for hold
       repair alone.
   * - B7
     - Two hold cells and an ``HB1xp67`` input buffer on each stash-write
       input (127 ps at SS), against a minimum input delay of 0.
     - Cell choice: hold repair with both corners loaded, as T1.
   * - B8
     - The output clock gate is clocked early in the tree, as B4 (skew
       -113.8 ps).
     - Clock: as B4.
   * - B9
     - One input buffer to the invalidate register; the 550 ps budget is
       the limit.
     - Placement: kept, registers at their south pins (+32.7 ps).
   * - B10
     - A chain head inside the queue, 141 ps from its scan input.
     - Placement: as B5.
   * - B11
     - ``init_done`` leaves from ``u_write`` through two cells.
     - Placement: kept (+33.6 ps).

The four failing top groups (T1 to T4) come from two causes. Three are hold
delay from release 1.1's hold ECO, which saw only the fast corner and padded
shared nets and D pins with whole buffers. The fourth is release 1.2's clear
path through the reset tree. The release 2.0 hold stage (section 16.2 of
the specification) removes the first cause. The port groups also share the
-56 to -74 ps skew of section 3.1. A port register clocked later on its
trunk would gain on every one of them, but only within the 40 ps that the
1.25 GHz grade allows around the mean arrival, so it is no group's fix.

4. Hold delay on the read request path
======================================

The path ``rd_req_addr[22]`` to ``u_read_dispatch.request_q[24]`` has
-13.4 ps of setup at SS at 800 ps (+19.6 ps at 833 ps) and +35.0 ps of
hold at FF. It holds five hold cells of the layout tool's repair, given
below with their delays in ps. ``hold50017`` and ``hold50018`` are release
1.1's hold ECO (names above ``hold20001`` are the ECO's, below it the
flow's own hold repair).

=============  ======================  =======  =======  =======  ============
Cell           Kind                    SS max   FF max   FF min   Added by
=============  ======================  =======  =======  =======  ============
``hold17987``  ``BUFx2_ASAP7_75t_R``   29.6     13.6     12.0     flow repair
``hold19979``  ``BUFx2_ASAP7_75t_R``   28.2     12.8     11.3     flow repair
``hold19980``  ``BUFx2_ASAP7_75t_R``   28.1     12.8     11.3     flow repair
``input1154``  ``BUFx2_ASAP7_75t_L``   21.4     10.7     9.5      input buffer
``hold50017``  ``BUFx4_ASAP7_75t_R``   38.3     17.7     15.8     hold ECO
``hold50018``  ``BUFx2_ASAP7_75t_R``   37.1     16.6     14.6     hold ECO
=============  ======================  =======  =======  =======  ============

The ECO's two cells cost 75.4 ps at SS for 30.4 ps of hold at FF. Without
them the path would keep about 4.6 ps of hold at FF, under the ECO's 10 ps
margin, so about 5 ps of delay at FF was needed. Two whole buffers left
25 ps more than that, which is worth about 60 ps of setup at SS, since
these buffers are about 2.5 times slower at SS (late) than at FF (early).
The report lines of the setup path at 800 ps are given below.

::

    watch  top func slow 800: setup rd_req_addr[22] to u_read_dispatch.request_q[24]$_DFFE_PP_/D,
           slack -13.4 ps, data 291.9 ps, skew -66.2 ps, 8 cells
    watch  top func slow 800: setup hold repair cells 161.3 ps in all
    watch  top func fast 833: hold rd_req_addr[22] to u_read_dispatch.request_q[24]$_DFFE_PP_/D,
           slack 35.0 ps, data 102.1 ps, skew 7.3 ps, 8 cells

                      415.0  922.0 v input external delay
     1    1.5   14.4    2.4  924.4 v rd_req_addr[22] (in)
     1    0.6   10.7   29.6  954.2 v hold17987/Y (BUFx2_ASAP7_75t_R)
     1    0.6   10.7   28.2  982.5 v hold19979/Y (BUFx2_ASAP7_75t_R)
     1    0.6   10.5   28.1 1010.6 v hold19980/Y (BUFx2_ASAP7_75t_R)
     1    0.6    8.9   21.4 1032.1 v input1154/Y (BUFx2_ASAP7_75t_L)
     1    0.6   14.9   38.3 1070.4 v hold50017/Y (BUFx4_ASAP7_75t_R)
     2    2.9   22.7   37.1 1107.6 v hold50018/Y (BUFx2_ASAP7_75t_R)
     2    1.5   27.3   55.5 1164.2 v _29569_/Y (AO32x1_ASAP7_75t_R)
     1    0.5   16.4   51.7 1216.3 v _29570_/Y (AO32x1_ASAP7_75t_R)
                            1216.3   data arrival time

The same ECO put its cells on 15 of the 16 failing ends at 800 ps (49 to
98 ps at SS each). Only T3's path carries none.

5. Not checked
==============

The figures are the layout tool's, not sign-off's, and no sign-off run was
made at 800 ps. The top was timed with the banks' Liberty views, so paths
inside a bank are judged by the bank's own run, and no flat run was made at
800 ps. The typical corner was not run. The savings in section 4 are
estimates from the cells' delays, not a repaired layout. The port budgets
count from the register nearest the mean arrival, which a new layout will
choose again.
