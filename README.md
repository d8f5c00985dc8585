# Flense-PBC

Flense-PBC is the header-stash packet-buffer cache of one network processor
cluster, in ASAP7. Ingress lines of 64 bytes arrive at one per cycle. A
two-stage parser decides which lines of each packet hold headers, those
lines are stashed in four SEC-DED protected banks, and the rest leave on the
tail port to buffer memory. An allocator hands out packet IDs and
descriptors, and cores read stashed lines and release packets on the east
edge. The design has two levels: the bank partition `pbc_bank`, placed four
times, and the top `pbc_top`, with 38 SRAM macros in all and staggered-clock
scan in five groups.

The specification is in `doc/` (`spec.rst`, `interface.rst`,
`integration.rst`, `design_review.rst`), and the run records are in `runs/`.

<img src="doc/figures/pbc_top_layout.png" height="240" alt="pbc_top layout">
<img src="doc/figures/pbc_bank_layout.png" height="240" alt="pbc_bank layout">

The cluster top (left) and one bank (right) of release 2.0 after routing
and, at the top, the hold and threshold stage, drawn by
`make layout-images` with the power grid left out. The top: the four banks
(blue) in one row, the west column with ingress, splitter and allocator and
its two map macros, the buses of the south and north strips, and the east
column. Both pictures were drawn from the build of run 018; the same
command on the build of runs/019 gives both files byte for byte.

## Release

**Release 2.0** lays both levels out again for an 800 ps core clock and
signs the one layout of each level off at two speed grades: **1.2 GHz**
(833 ps, the specification's limits, the default) and **1.25 GHz** (800 ps,
`-D grade=1250`, with a period goal of at most 0.800 ns). The function is
release 1.2's cycle for cycle: the RTL is release 1.1's with release 1.2's
counter change folded in, and the bench and reference model are release
1.2's. What changed is the layout: the top's hold stage now works at the
slow and fast corners in all three modes against the 1.2 GHz setup floor,
a threshold stage puts SLVT on the worst paths by slack, each bank trunk is
folded at a buffer, the bank keeps its share of each port path at either
period, and both levels carry spare gates for a metal-only change
(doc/spec.rst, section 16; doc/design_review.rst, section 3).

`make signoff` ran on a clean clone of commit e1f7ef6 with an empty
build folder (runs/019, 203 minutes): it built both levels to GDS
and gave **SIGNOFF PASS** for the bank and the top at both grades, each a
whole run with the release bars (`--release`), and every own check passed.
The figures below come from that run. Later commits add only the run
record, this README and the documents' figures.

Release 1.2 is rebuilt from its release commit, 3aaf1d2 (`make signoff`
there). Its ECO stage, patches and configuration are not on main.

## Status

Closed in release 2.0, each in runs/019 unless named:

- Function: the RTL equals release 1.2's register by register at both
  levels (`make rtl-proof`: 4,052 bank and 21,733 top registers paired by
  name, none added or removed); the bench and model equal the locked ones;
  every bench run passes at both grades, with the idle read latency of 10
  cycles and tail latency of 3 cycles held as goals.
- Analysis at 800 ps of release 1.2's layouts, by unit, with one cause and
  one planned fix for each group (runs/017).
- The 1.25 GHz grade: the top meets 800 ps with +11.6 ps at SS, and the
  bank with +25.6 ps.
- Hold at both corners in all three modes, each fix placed where it costs
  least setup; `rd_req_addr[22]` to `u_read_dispatch.request_q[24]` now has
  +73.1 ps at 833 ps and +40.1 ps at 800 ps at SS, against +19.6 and
  -13.4 ps in release 1.2 (runs/017 and 018, layout tool).
- The bank trunks folded at a buffer: the banks' clock arrivals at their
  pins spread 3.1 ps at SS (23.2 ps in release 1.2).
- SLVT by slack within the 28% share (bank 1.9%, top 8.9%), with the hold
  check after it.
- Spare gates at both levels: 88 cells in 11 groups in each bank and 256 in
  32 groups at the top, every register within 27.4 and
  28.5 um of a group on the final layouts.
- The shift workload's power and IR drop at both levels, on the new layout.

Open: the items under Known weaknesses. `tb/pending` is empty.

## Targets

Each target of the specification at both grades, from runs/019 (the clean
clone of commit e1f7ef6) unless named. One layout serves both grades;
figures that do not depend on the period are given once.

| Target | Specification | 1.2 GHz (833 ps) | 1.25 GHz (800 ps) | Source |
|---|---|---|---|---|
| Bank sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 29 checks, release bars | SIGNOFF PASS, 29 checks, release bars | `make signoff` |
| Top sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 31 checks, release bars | SIGNOFF PASS, 31 checks, release bars | `make signoff` |
| Ingress rate, 65-byte packets | at least 983.4 lines per 1,000 cycles | 1000.0 | 1000.0 | sign-off `bench` |
| Read rate, one offered per cycle | one line per cycle | 1000.0 uncontended, 981.4 with line-rate ingress | 1000.0 uncontended, 981.9 with line-rate ingress | sign-off `bench` |
| Read request to response, idle | at most 13 cycles (goal 10) | 10 cycles | 10 cycles | sign-off `bench` |
| Tail latency, idle | goal 3 cycles | 3 cycles | 3 cycles | sign-off `bench` |
| Period | goal at most 0.800 ns at 1.25 GHz | 0.833 ns | 0.800 ns | sign-off `design` |
| Top setup, 3 modes, SS to FF | not negative | +37.6 ps (capture, scan-out strobe, SS); func +44.6 ps | +11.6 ps (func, SS) | sign-off `slack` |
| Top hold, 3 modes, SS to FF | not negative | +6.0 ps (FF) | +6.0 ps (FF) | sign-off `slack` |
| Bank setup, 3 modes, SS to FF | not negative | +25.6 ps | +25.6 ps | sign-off `slack` |
| Bank hold, 3 modes, SS to FF | not negative | +0.02 ps at FF, on input ports | +0.02 ps | sign-off `slack` |
| Flat setup and hold, both levels | not negative | setup +71.6 ps (capture, SS; func +75.6 ps), hold +5.3 ps at FF | setup +42.6 ps (func, SS) | `make flat-timing` |
| Insertion delay from `clk`, flat | at most 595 ps | 513.0 ps at SS (late, 5% derate), 409.5 ps at TT, 356.5 ps at FF | the same | `make flat-timing` |
| Skew across the hierarchy, flat | at most 100 ps | 35.6 ps at SS and 47.1 ps at FF in func (39.9 and 51.4 ps in shift and capture), the controller's registers included | the same | `make flat-timing` |
| Bank clock arrival at their pins | within 5 ps at SS | 3.1 ps at SS | the same | `make clock-split` |
| Port registers from their mean arrival | within 42 ps (40 ps at 800 ps) | top 22.1 ps, bank 5.7 ps at SS | the same | sign-off `clocks` |
| Clock slew, every tree pin | at most 65 ps at SS | top 58.2 ps, bank 47.5 ps at SS; at registers at TT top 44.7 ps, bank 32.7 ps | the same | `make check-clock-slew` |
| Top static IR drop, functional | at most 1.9% | 1.16% VDD, 1.50% VSS (185.2 mW) | 1.23% VDD, 1.58% VSS (260.0 mW) | sign-off `ir`, estimates |
| Bank static IR drop, functional | at most 0.5% | 0.33% VDD, 0.28% VSS (35.6 mW) | 0.34% VDD, 0.30% VSS (53.1 mW) | sign-off `ir`, estimates |
| Static IR drop, shift | top 1.9%, bank 0.5% | top 0.85% VDD, 0.94% VSS (61.5 mW); bank 0.13% VDD, 0.12% VSS (12.1 mW); estimates | the same workload | `signoff/pbc_*_shift.toml` |
| SRAM enables in shift | idle | 0 enables in the 401 shift frames, where the RTL asks for 576 | the same | `make shift-macros` |
| Flops per stagger slot | at most 30% | banks 18.7% each, top 25.3% | the same | `make scan-report` |
| Chain lengths in a group | within 5% | bank 505 to 506, top 686 to 687 | the same | `make scan-report` |
| Shift simulation, every chain | passes on final netlists | 8 bank and 40 top chains pass | the same | `make own-scan` |
| Scan outputs after a capture | group g within 800 (g + 1) ps of the capture edge | group 0 +37.5 ps at SS | the same | `make strobe-report` |
| SLVT share per level | at most 28% | bank 1.9%, top 8.9% | the same | `make check-vt-share` |
| Partition utilization | 54% | 54.36% | the same | `make check-outline` |
| Top outline and channels | 1.6:1, at most 12 um | 1.6000:1, widest channel 9.378 um | the same | `make check-outline` |
| Spare cells, largest register distance | about 30 um | bank 88 cells in 11 groups, farthest register 27.4 um; top 256 in 32 groups, 28.5 um | the same | `make own-spares` |
| Surviving mutants | each killed or proved | bank 93.3% (28 of 30), top 96.7% (29 of 30), control 100%; each survivor proved to change no port in func | | sign-off `mutants`, `make mutant-proofs` |
| Placed instances | about 116,000 | 99,728: 16,001 a bank and 35,724 at the top, spare cells included (608) | the same | sign-off `placement` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of both grades | built from both levels' final layouts, with both grades' func constraints, and checked complete: all met (17 bank and 20 top files) | | `make views` |

## Release 1.2 and release 2.0

Each level of release 1.2 (runs/016, and runs/017 for 800 ps) against
release 2.0 (runs/019). Setup and hold are sign-off's figures unless
marked.

| Figure | Release 1.2 | Release 2.0 |
|---|---|---|
| Top setup at SS, func, 833 ps | +20.0 ps | +44.6 ps |
| Top setup at SS, func, 800 ps | -13.4 ps, 16 ends failing (layout tool, runs/017) | +11.6 ps |
| `rd_req_addr[22]` to `request_q[24]`, SS, 833 / 800 ps | +19.6 / -13.4 ps behind 161.3 ps of hold cells | +73.1 / +40.1 ps behind 57.9 ps (layout tool, runs/018) |
| Bank setup at SS, 833 / 800 ps | +34.1 / +1.2 ps (800 ps: layout tool, runs/017) | +25.6 / +25.6 ps |
| Top hold at FF | +8.9 ps | +6.0 ps |
| Bank hold at FF | +8.3 ps | +0.02 ps, on input ports (flat timing of both levels: +5.3 ps) |
| Bank trunk spread at the banks' pins, SS | 23.2 ps | 3.1 ps |
| Insertion, latest register, SS | 519.5 ps | 513.0 ps |
| Skew across the hierarchy, SS / FF | 57.3 / 45.2 ps | 35.6 / 47.1 ps |
| SLVT share, bank / top | 5.1% / 3.3% | 1.9% / 8.9% |
| Power, functional, whole design / one bank | 186.1 / 35.6 mW | 185.2 / 35.6 mW at 1.2 GHz; 260.0 / 53.1 mW at 1.25 GHz (with the SRAM estimates added) |
| Top IR drop, functional, VDD / VSS | 1.28% / 1.66% | 1.16% / 1.50% at 1.2 GHz; 1.23% / 1.58% at 1.25 GHz |
| Bank IR drop, functional, VDD / VSS | 0.26% / 0.29% | 0.33% / 0.28% at 1.2 GHz; 0.34% / 0.30% at 1.25 GHz |
| Spare cells | none | 88 a bank, 256 at the top |
| Placed instances, all levels | 98,287 | 99,728 (608 of them spare cells) |

## Known weaknesses

- The bank's hold at FF is +0.02 ps, on input ports such as `wr_set[4]`
  to `stash_set[4]`, whose minimum input delay of 0 counts from the mean
  arrival of the port registers; the layout tool's own timer reads that
  path at -0.0 ps (`make grade-paths` on the run 019 build), so the margin
  is nil. Flat timing, where the top's registers
  drive those ports, gives +5.3 ps at FF for every register path of both
  levels. Run 018 named +4.3 ps as the bank's hold inside at FF; that is its
  hold at SS, and the record now says so.
- The 1.25 GHz grade rests on +11.6 ps of setup at SS at the top (`tail_*`
  to `u_ingress`, `rd_rsp_*` to `u_rsp_merge`); the planned RTL, placement
  and clock fixes of runs/017 were not made, since the hold stage, the
  trunk fold and the bank's budgets closed both grades without them
  (runs/018, section 7). The RTL is release 1.2's; no register was copied
  or moved.
- At 1.25 GHz sign-off adds the specification's scaled SRAM estimates
  (3.125, 1.5625 and 0.52 mW) to what each macro's kit view gives, as the
  configuration's `macro_mw` entries do, so the SRAM power is counted
  about twice there (the estimates add 67.7 mW to the design's 260.0 mW
  and 14.6 mW to a bank's 53.1 mW); at 1.2 GHz the views alone count, as
  in release 1.2. The 1.25 GHz power and drop are therefore
  high, and both grades' SRAM figures are estimates.
- A metal-only change is combinational only: no spare register is placed
  (doc/spec.rst, section 16.5).
- The layout tool places *xp* cells that the top's list bars
  (tools/README.rst).
- SRAM timing and power rest on typical-only views, and the top on the
  bank's timing model; figures that use them are estimates.
- The sign-off's draws leave surviving mutants: one at the top, an
  inverted constant bit of the bank's tag write, and two at the bank, in
  its write and SEC-DED read logic, all in code that release 2.0 did not
  change. Each is proved to change no port, in functional mode only
  (`make mutant-proofs`); the bench is locked, so none got a better test.
  The top's branch coverage is 99.1% (three branches of `pbc_cfg`
  uncovered).
- The layout repeats exactly only at the pinned thread counts (6 for the
  top, 8 for the bank).
- Not run: a capture workload for power and IR drop.

## Tools

The project needs the installed sign-off command `signoff` (the project's
sign-off: only SIGNOFF PASS is signed off), OpenROAD-flow-scripts at
`$FLOW_HOME` with the ASAP7 platform, Verilator, Yosys with ABC for the
mutant and RTL proofs, Python 3, rumur for the models and ImageMagick
(`magick`) for the layout pictures. The synthesis, place-and-route,
simulation and equivalence tools and the step each one runs are listed in
`tools/README.rst`.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both
levels at 1.25 GHz and `--only lock,design,bench` at 1.2 GHz, the bank's
flow through global placement with its equivalence proof, floorplan check,
spare check and scan report, `signoff run --early` on both levels at both
grades, and the stagger controller's bench on good and bad inputs. On a
clean clone of commit e1f7ef6 it took 16 minutes 44 seconds, beside the
bank sign-off runs of runs/019.

`make signoff` builds both levels to GDS (the bank's views between them and
the top's hold and VT stage after them), runs the whole sign-off of each
level at both grades with the release bars (`signoff/pbc_bank.toml` and
`signoff/pbc_top.toml`, with `-D grade=1250` for 1.25 GHz), the shift
workload's power and drop at both levels (`signoff/pbc_*_shift.toml`), and
then the project's own checks on the final layouts (`make signoff-scripts`).
Other targets: `make views` (hand-off views of both grades and their
completeness check), `make layout-images`, `make bumps` (the top's bump
feed points), `make grade-paths` (worst paths by unit at either grade),
`make rtl-proof`, `make check-spares`, `make strobe-report`,
`make trunk-report`, `make flat-timing`, `make clock-split`,
`make shift-endpoints`, `make stagger-check`, `make shift-macros`,
`make mutant-proofs`, `make model` (Murphi models, outside CI),
`make place-bank`, `make place-top`, `make scan`, `make count-flops`, and
the negative targets that show each own check failing once on the bad
inputs kept in `tests/cases/`.
