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

The cluster top after routing and its ECO stage, drawn by
`make layout-images` from the clean-clone build of commit 5d626c1 with the
power grid left out: the four banks (blue) in one row, the west column with
ingress, splitter and allocator and its two map macros, the buses of the
south and north strips, and the east column. The bank alone is drawn in
`doc/figures/pbc_bank_layout.png`.

## Release

Release 1.1 is commit fc32b30, and it supersedes release 1.0 (commit
9188d62). `make signoff` ran on it once from a clean clone with an empty
build folder (runs/015): the whole sign-off run of each level, the bank
first, gave **SIGNOFF PASS** (`pbc_bank` 29 checks, `pbc_top` 31 checks),
and every one of the project's own checks passed. On that build
`signoff run --release` gave **SIGNOFF PASS** at both levels, and
`make views` gives the hand-off set. `signoff/pending` is empty. The design,
flow and constraints are those of commit 5d626c1, whose clean-clone run
(runs/014) gave the figures below; the two runs' netlists and layouts are
identical and their sign-off figures equal. Later commits add only the
record of these runs.

## Status

Both levels are built from this checkout to GDS and signed off. In the
clean-clone run of the release commit (runs/015) both whole runs and both
release runs gave SIGNOFF PASS. The own checks all passed: flat timing in
every mode at SS and FF (insertion 519.5 ps, skew 57.3 ps with the stagger
controller's registers), the clock slew at every pin of both levels' trees
at SS, TT and FF, the SLVT share, the bank's utilization, the outline, the
scan report, the shift simulation of every chain, the four-state run, the
stagger bench, the SRAM enables in shift and every mutant proof. In the
earlier run of commit 5d626c1 (runs/014) the top's whole run had failed the
record check alone, on the setup slack recorded from release 1.0; commit
6ae9a00 set the record to that run's figures.

Against release 1.0, the top's clock trunks now take six steps at double
spacing (trunk slew from 87.2 ps to within 65 ps), the top's SLVT cells go
back to LVT after the hold ECO where their paths keep 60 ps of setup at SS
(34.7% to 3.3%), the in-flight count selects instead of adding the take
(review row R27), and the descriptor queue's mutant proof runs on the
ingress as it is. The top's setup margin fell from +37.8 to +20.1 ps
(Known weaknesses).

The table below gives each target of the specification, its limit, the
measured figure and the run that gave it. "runs/014" is the end-to-end
`make signoff` from a clean clone of commit 5d626c1 and the release runs on
its build; the same run of the release commit fc32b30 (runs/015) gave every
figure again.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Ingress rate, 65-byte packets | at least 983.4 lines per 1,000 cycles | 1000.0 | sign-off `bench`, runs/014, 5d626c1 |
| Read rate, one offered per cycle across the banks | one line per cycle | 1000.0 lines per 1,000 cycles without stash traffic; 981.4 with line-rate ingress | `+test=readrate` and `+test=workload`, runs/014 |
| Read request to response, idle | at most 13 cycles | 10 cycles | sign-off `bench`, runs/014 |
| Ingress line to data-macro write | at most 10 cycles | 5 cycles | bench `+test=idle` |
| Bank sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 29 checks (also with `--release`) | runs/014, 5d626c1; runs/015, fc32b30 |
| Top sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 31 checks (also with `--release`) | runs/015, fc32b30 |
| Top setup and hold, 3 modes, SS to FF | not negative | +20.1 ps and +8.9 ps | runs/014 |
| Bank setup and hold, 3 modes, SS to FF | not negative | +34.1 ps and +8.3 ps | runs/014 |
| Flat setup and hold, both levels | not negative | +42.9 ps and +8.3 ps (register paths) | `make flat-timing`, runs/014 |
| Insertion delay from `clk`, flat | at most 595 ps | 519.5 ps at SS (late, 5% derate), 413.8 ps at TT, 360.8 ps at FF | `make flat-timing`, runs/014 |
| Skew across the hierarchy, flat | at most 100 ps | 57.3 ps at SS, 44.6 ps at TT, 45.2 ps at FF, the controller's registers included | `make flat-timing`, runs/014 |
| Port registers from their mean arrival | within 42 ps | top 18.4 ps, bank 10.1 ps | sign-off `clocks`, runs/014 |
| Clock slew, every tree pin | at most 65 ps at SS (60 ps at TT at registers) | top 58.5 ps, bank 54.9 ps at SS; at registers at TT top 43.6 ps, bank 36.4 ps | `make check-clock-slew` and sign-off `clocks`, runs/014 |
| Top static IR drop, functional | at most 1.9% | 1.28% VDD, 1.66% VSS (SRAM power an estimate) | runs/014 |
| Bank static IR drop, functional | at most 0.5% | 0.26% VDD, 0.29% VSS (estimate) | runs/014 |
| Static IR drop, shift | top 1.9%, bank 0.5% | top 1.00% VDD, 1.02% VSS (61.8 mW); bank 0.19% VDD, 0.18% VSS (12.2 mW); estimates | `signoff/pbc_*_shift.toml`, runs/014 |
| SRAM enables in shift | idle (0.1 mW each) | 0 enables in the shift run | `make shift-macros`, runs/014 |
| Flops per stagger slot | at most 30% | banks 18.7% each, top 25.3% | `make scan-report`, runs/014 |
| Chain lengths in a group | within 5% | bank 505 to 506, top 686 to 687 | `make scan-report`, runs/014 |
| Shift simulation, every chain | passes on final netlists | 8 bank and 40 top chains pass | `make own-scan`, runs/014 |
| SLVT share per level | at most 28% | bank 5.1%, top 3.3% | `make check-vt-share`, runs/014 |
| Partition utilization | 54% | 54.25% | `make check-outline`, runs/014 |
| Top outline and channels | 1.6:1, at most 12 um | 1.6000:1, 9.378 um | `make check-outline`, runs/014 |
| Surviving mutants | each killed or proved | every proof passes, each bad input fails | `make mutant-proofs`, runs/014 |
| Placed instances | about 116,000 (25,000 a bank, 16,000 top) | 98,184 (15,746 a bank, 35,200 top) | sign-off `placement`, runs/014 |
| Synthesized cells | planned 25,000 and 16,000 instances | bank 12,529, top 21,646 | sign-off `size`, runs/014 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built from the final layouts and checked complete | `make views`, runs/014 |

## Known weaknesses

- The top's setup margin is small, +20.1 ps at SS, from `rd_req_addr[22]`
  to the read dispatcher's request register. The ECO stage's hold repair,
  which loads the fast corner alone and guards setup only by 200 ps of
  slack at FF, put two buffers on that path for 6.4 ps of hold at FF and
  took 76 ps of setup at SS; the paths from `tail_ready` to the ingress's
  first registers follow at +20.7 ps for the same cause (runs/014). Runs
  differing in one RTL change or one setting moved the worst path by up to
  200 ps before (runs/012).
- The top's hold at FF is +8.9 ps and the bank's +8.3 ps; the bank's reads
  4 to 6 ps worse in flat timing, and its margin of 12 ps costs 24 ps of
  setup on its input ports.
- The layout tool places *xp* cells that the top's list bars
  (tools/README.rst).
- The four bank trunks, built alike, still differ by 23 ps at SS at the
  banks' pins; the cause was not studied.
- SRAM timing and power rest on typical-only views, and the top on the
  bank's timing model; figures that use them are estimates.
- The sign-off's draws leave one surviving mutant at the top and two at the
  bank (runs/014); each is proved to change no port, in functional mode
  only, as is a survivor of an earlier draw at the descriptor queue's head.
- The layout repeats exactly only at the pinned thread counts (6 for the
  top, 8 for the bank).
- Not run: a capture workload for power and IR drop, and flat timing at TT
  in shift and capture. The 800 ps within which a scan output must reach its
  pin after a capture is not timed by sign-off (doc/integration.rst,
  section 8).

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
levels, the bank's flow through global placement with its equivalence
proof, floorplan check and scan report, `signoff run --early` on both
levels, and the stagger controller's bench on good and bad inputs. On a
clean clone of commit 8a8b950 it took 6 minutes 41 seconds, beside other
runs.

`make signoff` builds both levels to GDS, the bank's views between them and
the top's ECO stage after them, runs the whole sign-off of each level, the
bank first, and then the project's own checks (`make signoff-scripts`).
Other targets: `make views` (hand-off views and their completeness check),
`make layout-images`, `make bumps` (the top's bump feed points),
`make eco-top`, `make flat-timing`, `make clock-split`, `make shift-endpoints`,
`make stagger-check`, `make shift-macros`, `make mutant-proofs`,
`make model` (Murphi models, outside CI), `make place-bank`,
`make place-top`, `make scan`, `make count-flops`, and the negative targets
that show each own check failing once on the bad inputs kept in
`tests/cases/`. The shift workload's IR drop runs as
`signoff run signoff/pbc_top_shift.toml --only power,ir` (and the bank's).
