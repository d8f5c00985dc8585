# Flense-PBC

Flense-PBC is the header-stash packet-buffer cache of one network processor
cluster, in ASAP7 at a 1.2 GHz core clock. Ingress lines of 64 bytes arrive at
one per cycle. A two-stage parser decides which lines of each packet hold
headers, those lines are stashed in four SEC-DED protected banks, and the rest
leave on the tail port to buffer memory. An allocator hands out packet IDs and
descriptors, and cores read stashed lines and release packets on the east edge.
The design has two levels: the bank partition `pbc_bank`, placed four times,
and the top `pbc_top`, with 38 SRAM macros in all and staggered-clock scan in
five groups.

The specification is in `doc/` (`spec.rst`, `interface.rst`,
`integration.rst`, `design_review.rst`), and the run records are in `runs/`.

<img src="doc/figures/pbc_top_layout.png" height="240" alt="pbc_top layout">

The cluster top of release 1.2, after routing, release 1.1's hold and VT
stage and the counter ECO, drawn by `make layout-images` from the
clean-clone build of commit 3aaf1d2 (runs/016) with the power grid left
out: the four banks (blue) in one row, the west column with ingress,
splitter and allocator and its two map macros, the buses of the south and
north strips, and the east column. The bank alone is drawn in
`doc/figures/pbc_bank_layout.png`.

## Release

Release 1.2 is release 1.1 (commit fc32b30) plus one change: the four
status counters `ERR_CORR`, `ERR_UNCORR`, `REL_DROP` and `TRUNC` clear when
the core domain takes a read of them (doc/interface.rst, sections 5 and
6.1). The change is a functional ECO on release 1.1's routed top: release
1.1's RTL, bench and layout scripts are unchanged, the RTL, model and bench
changes are patches in `eco/`, and a scripted stage adds 103 gates to
release 1.1's final top and routes only the 197 nets that they change
(doc/spec.rst, section 15). The bank is release 1.1's. The release commit
is 3aaf1d2. `make signoff` ran on a clean clone of it with an empty build
folder (runs/016, 106 minutes): the bank's whole sign-off and the ECO top's
(`signoff/pbc_top_eco.toml`) gave **SIGNOFF PASS** (29 and 31 checks), and
every own check passed on the ECO layout. `signoff run --release` gave
**SIGNOFF PASS** at both levels on the build of the same
commit. `make views` gives the 1.2 hand-off set: the top's views from
the ECO layout, the bank's unchanged. `signoff/pending` is empty. Later
commits add only the run record, this README, the layout picture and a CI
package check.

Release 1.1's own top configuration, `signoff/pbc_top.toml`, stays runnable
as `make signoff-top`, on the database that `make signoff` rebuilds; in
runs/016 its slack item ran on that database and gave release 1.1's figures
(its whole run was not repeated).

## Status

Closed in release 1.2, each in runs/016:

- The counter change: datasheet, reference model and bench patched; the
  bench's new cases pass on the patched RTL, and each case whose behaviour
  changed fails on release 1.1's RTL (`make eco-bench-base`).
- The ECO layout: 103 cells added, none removed or moved, 197 nets routed,
  0 routing violations; the wiring of every other net, clock and power
  included, equals release 1.1's (38,169 nets compared, 0 differ).
- The ECO's whole sign-off (`signoff/pbc_top_eco.toml`): frozen against
  release 1.1's final layout, its own goals, equivalence against the
  resynthesized patched RTL, the top's limits, modes, budgets, macros and
  crossings: SIGNOFF PASS. The bank's whole run: SIGNOFF PASS.
- The scan-out strobe after a capture, now constrained in the ECO's
  capture mode and met (group 0 +83.6 ps at SS; doc/integration.rst,
  section 5.5).
- The cause of the 23 ps spread of the bank trunks (doc/spec.rst,
  section 10.2), and the settled figures of doc/spec.rst, section 14.

Open: the items under Known weaknesses.

Setup and hold at SS and FF in every mode, before (release 1.1) and after
the ECO, in ps, from sign-off's slack item (runs/016):

| Mode | Setup SS | Setup FF | Hold SS | Hold FF |
|---|---|---|---|---|
| func | +20.1 / +20.0 | +170.1 / +170.1 | +21.6 / +21.6 | +8.9 / +8.9 |
| shift | +151.0 / +151.0 | +375.0 / +375.0 | +21.6 / +21.6 | +8.9 / +8.9 |
| capture | +59.8 / +59.8 | +324.8 / +324.8 | +21.6 / +21.6 | +8.9 / +8.9 |

The worst path through the new gates has +25.3 ps of setup at SS in func,
from the core reset register `u_reset.core_stage_q[1]` through its reset
tree, the read decode and the clear to `u_cfg.err_corr_q[12]`, and the least
hold through them is +18.9 ps at FF in shift and capture, from `cfg_write`
to `u_cfg.snapshot_index_q[2]` (`make eco-paths`). Flat timing's worst
register path is that same path (+25.3 ps; +42.9 ps in release 1.1). In
capture mode the output setup item now times the strobe: +83.6 ps at SS on `scan_out[6]`,
against +2,280.7 ps under release 1.1's constraints.

The table below gives each target of the specification, its limit, the
measured figure and the run that gave it. "runs/016" is the end-to-end
`make signoff` from a clean clone of the release commit 3aaf1d2, whose
figures equal those of the working build of the same commit; the bank is
release 1.1's bank, rebuilt and signed off again there.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Ingress rate, 65-byte packets | at least 983.4 lines per 1,000 cycles | 1000.0 | ECO sign-off `bench`, runs/016 |
| Read rate, one offered per cycle across the banks | one line per cycle | 1000.0 lines per 1,000 cycles without stash traffic; 981.4 with line-rate ingress | ECO sign-off `bench`, runs/016 |
| Read request to response, idle | at most 13 cycles | 10 cycles | ECO sign-off `bench`, runs/016 |
| Ingress line to data-macro write | at most 10 cycles | 5 cycles | bench `+test=idle` |
| Counters clear on read, no event lost | each read returns the count before it; reads sum to the events | the bench's 16 cases pass on the patched RTL; 9 of the new cases fail on release 1.1's RTL as they must | ECO sign-off `bench`, `make eco-bench-base`, runs/016 |
| Bank sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 29 checks (also with `--release`) | runs/016 |
| ECO top sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 31 checks (also with `--release`) | runs/016 |
| Top setup and hold, 3 modes, SS to FF | not negative | +20.0 ps and +8.9 ps | runs/016 |
| Worst path through the ECO's gates | not negative | setup +25.3 ps at SS (core reset tap to `u_cfg.err_corr_q[12]`), hold +18.9 ps at FF | `make eco-paths`, runs/016 |
| Scan outputs after a capture | group g within 800 (g + 1) ps of the capture edge at the `clk` pin | group 0 +83.6 ps at SS, the others more | ECO sign-off `slack`, `make strobe-report`, runs/016 |
| Bank setup and hold, 3 modes, SS to FF | not negative | +34.1 ps and +8.3 ps | runs/016 |
| Flat setup and hold, both levels | not negative | +25.3 ps and +8.3 ps (register paths) | `make flat-timing`, runs/016 |
| Insertion delay from `clk`, flat | at most 595 ps | 519.5 ps at SS (late, 5% derate), 360.8 ps at FF (413.8 ps at TT in runs/014) | `make flat-timing`, runs/016 |
| Skew across the hierarchy, flat | at most 100 ps | 57.3 ps at SS, 45.2 ps at FF, the controller's registers included (44.6 ps at TT in runs/014) | `make flat-timing`, runs/016 |
| Port registers from their mean arrival | within 42 ps | top 18.4 ps, bank 10.1 ps | sign-off `clocks`, runs/016 |
| Clock slew, every tree pin | at most 65 ps at SS (60 ps at TT at registers) | top 58.5 ps, bank 54.9 ps at SS; at registers at TT top 43.6 ps, bank 36.4 ps | `make check-clock-slew` and sign-off `clocks`, runs/016 |
| Top static IR drop, functional | at most 1.9% | 1.28% VDD, 1.66% VSS (SRAM power an estimate) | runs/016 |
| Bank static IR drop, functional | at most 0.5% | 0.26% VDD, 0.29% VSS (estimate) | runs/016 |
| Static IR drop, shift | top 1.9%, bank 0.5% | top 1.00% VDD, 1.02% VSS (61.8 mW); bank 0.19% VDD, 0.18% VSS (12.2 mW); estimates, release 1.1's top | `signoff/pbc_*_shift.toml`, runs/014 |
| SRAM enables in shift | idle (0.1 mW each) | 0 enables in the shift run (release 1.1's RTL, which the patch leaves unchanged outside `pbc_cfg`) | `make shift-macros`, runs/016 |
| Flops per stagger slot | at most 30% | banks 18.7% each, top 25.3% | `make scan-report`, runs/016 |
| Chain lengths in a group | within 5% | bank 505 to 506, top 686 to 687 | `make scan-report`, runs/016 |
| Shift simulation, every chain | passes on final netlists | 8 bank and 40 top chains pass on the ECO netlist | `make own-scan`, runs/016 |
| SLVT share per level | at most 28% | bank 5.1%, top 3.3% | `make check-vt-share`, runs/016 |
| Partition utilization | 54% | 54.25% | `make check-outline`, runs/016 |
| Top outline and channels | 1.6:1, at most 12 um | 1.6000:1, 9.378 um | `make check-outline`, runs/016 |
| Surviving mutants | each killed or proved | every proof passes, each bad input fails | `make mutant-proofs`, runs/016 |
| Placed instances | about 116,000 (25,000 a bank, 16,000 top) | 98,287 (15,746 a bank, 35,303 top) | sign-off `placement`, runs/016 |
| Synthesized cells | planned 25,000 and 16,000 instances | bank 12,529, top 21,662 (patched RTL) | sign-off `size`, runs/016 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built from the bank's and the ECO's final layouts and checked complete | `make views`, runs/016 |

## Known weaknesses

- The top's setup margin is small, +20.0 ps at SS, from `rd_req_addr[22]`
  to the read dispatcher's request register, as in release 1.1 (+20.1 ps;
  the ECO's wires nearby cost 0.1 ps). Release 1.1's ECO stage put two hold
  buffers on that path (runs/014).
- The ECO's clear takes the core reset from a late net of the reset tree
  (860 ps at SS), so the clear path is the design's second-worst setup
  path, +25.3 ps at SS.
- The four-state run on RTL and the SRAM-enable run in shift read release
  1.1's RTL, not the patched copy; the four-state run on the netlist and
  the shift simulation read the ECO netlist.
- The top's hold at FF is +8.9 ps and the bank's +8.3 ps; the bank's reads
  4 to 6 ps worse in flat timing.
- The ECO's antenna check did not run: the kit's technology LEF has no
  antenna rules, so the ECO stage's repair has nothing to act on and
  sign-off's antenna item is not applicable.
- The bench checks one response a cycle, so a read and several events of
  one counter in one cycle (up to four corrected or uncorrectable reads)
  are covered only by the sustained case's sums, not case by case. Only
  `REL_DROP` is driven to saturation (three saturation branches of the
  patched RTL are not covered), the `cfg_rst_n` outcome before the read is
  taken never occurs in the bench, and the `rst_n` cases accept either
  outcome at every phase.
- The four bank trunks, built alike, differ by 23 ps at SS at the banks'
  pins. The cause is known (doc/spec.rst, section 10.2); the fix, a fold at
  a buffer, needs a new clock tree and so a new layout of the top.
- The layout tool places *xp* cells that the top's list bars
  (tools/README.rst).
- SRAM timing and power rest on typical-only views, and the top on the
  bank's timing model; figures that use them are estimates.
- The sign-off's draws leave one surviving mutant at the top (an
  invalidate of way 1 that writes bit 22 of the entry) and two at the bank;
  each is proved to change no port, in functional mode only
  (`make mutant-proofs`).
- The layout repeats exactly only at the pinned thread counts (6 for the
  top, 8 for the bank).
- Not run: a capture workload for power and IR drop, and flat timing at TT
  in shift and capture.

## Tools

The project needs the installed sign-off command `signoff` (the project's
sign-off: only SIGNOFF PASS is signed off), OpenROAD-flow-scripts at
`$FLOW_HOME` with the ASAP7 platform, Verilator, Yosys with ABC for the
mutant proofs, Python 3, rumur for the models and ImageMagick (`magick`) for
the layout pictures. The synthesis, place-and-route, simulation and
equivalence tools and the step each one runs are listed in `tools/README.rst`.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels and on the ECO top (on the patched sources), the bank's flow through
global placement with its equivalence proof, floorplan check and scan
report, `signoff run --early` on both levels and the ECO top, the stagger
controller's bench on good and bad inputs, and the patched bench on
release 1.1's RTL, where each new case whose behaviour changed must fail
(`make eco-bench-base`). On a clean clone of commit a70a5e0 it took 11
minutes 6 seconds, beside other runs (runs/016).

`make signoff` builds release 1.1's levels to GDS (the bank's views between
them and the top's hold and VT stage after them), then the release 1.2 ECO
on the top (`make counters-top`) and the patched RTL's synthesis, runs the
bank's whole sign-off and the ECO top's (`signoff/pbc_top_eco.toml`), and
then the project's own checks on the ECO layout (`make signoff-scripts`).
`make signoff-top` runs release 1.1's own top configuration on the same
build. Other targets: `make views` (hand-off views and their completeness
check), `make layout-images`, `make bumps` (the top's bump feed points),
`make eco-top`, `make counters-top`, `make check-eco-wiring`,
`make eco-bench-base`, `make eco-paths`, `make strobe-report`,
`make trunk-report`, `make flat-timing`, `make clock-split`,
`make shift-endpoints`, `make stagger-check`, `make shift-macros`,
`make mutant-proofs`, `make model` (Murphi models, outside CI),
`make place-bank`, `make place-top`, `make scan`, `make count-flops`, and
the negative targets that show each own check failing once on the bad
inputs kept in `tests/cases/` (with `check-eco-wiring-negative` and
`strobe-report-negative`). The shift workload's IR drop runs as
`signoff run signoff/pbc_top_shift.toml --only power,ir` (and the bank's).
