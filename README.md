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
`make layout-images` from the clean-clone build of commit 5546066 with the
power grid left out: the four banks (blue) in one row, the west column with
ingress, splitter and allocator and its two map macros, the buses of the
south and north strips, and the east column. The bank alone is drawn in
`doc/figures/pbc_bank_layout.png`.

## Release

Release 1.0 is commit 9188d62. Its design, flow and constraints are those of
commit 5546066, on which `make signoff` ran once from a clean clone with an
empty build folder (runs/013); the two later commits change only sign-off
settings that the first top run found wrong (the capture budget of `scan_en`
and the top's recorded power). On that build `signoff run --release` gave
**SIGNOFF PASS** for `pbc_bank` (commit 5546066) and SIGNOFF PASS (31 checks) for
`pbc_top` (commit 9188d62). Later commits add the documents and records of
these runs, the banks' shift power in the top's shift workload and the
mutant proof script, and list the open own checks in `signoff/pending`;
none changes the design, the flow or either level's sign-off configuration.
`make views` on the same build gives the hand-off set.

The design is **not signed off against every target**: three of the
project's own checks fail on the same build and stand in `signoff/pending`
with their figures and causes. The top's SLVT share is 34.7% against 28%,
seven pins of the top's clock trunks read 66 to 87 ps of slew at SS against
the 65 ps clock-path limit (every register's clock pin is within it), and
the proof for a mutant that survived an earlier draw is undecided since the
ingress RTL changed (the proofs of the current draws' survivors pass). None
of these was attempted three times.

## Status

Both levels are built from this checkout to GDS. In the clean-clone run
(runs/013) the bank `pbc_bank` gave SIGNOFF PASS (29 checks), and so did its
release run. The top's whole run there failed two checks that were settings,
not the design: `sdc`, because the port entry for `scan_en` in capture was
written against the `clk` pin while sign-off counts it against the
registers' mean arrival, and `record`, because the top's power had been
recorded from a run that left the banks' power out. Both were corrected
(commits 7453bb9 and 9188d62) and the top's release run on the same build
gave SIGNOFF PASS (31 checks). The own checks passed but for the three named above:
flat timing in every mode at SS and FF (insertion 556.9 ps, skew 94.3 ps with
the stagger controller's registers), the bank's utilization (54.25%), the
outline, the scan report, the shift simulation of every chain, the
four-state run, the stagger bench and the SRAM enables in shift.

The table below gives each target of the specification, its limit, the
measured figure and the run that gave it. "runs/013" is the end-to-end
`make signoff` from a clean clone of commit 5546066.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Ingress rate, 65-byte packets | at least 983.4 lines per 1,000 cycles | 1000.0 | sign-off `bench`, runs/013, 5546066 |
| Read rate, one offered per cycle across the banks | one line per cycle | 1000.0 lines per 1,000 cycles without stash traffic; 981.4 with line-rate ingress | `+test=readrate` and `+test=workload`, runs/013 |
| Read request to response, idle | at most 13 cycles | 10 cycles | sign-off `bench`, runs/013 |
| Ingress line to data-macro write | at most 10 cycles | 5 cycles | bench `+test=idle` |
| Bank sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 29 checks (also with `--release`) | runs/013, 5546066 |
| Top sign-off, every check | SIGNOFF PASS | SIGNOFF PASS (31 checks) with `--release`; FAIL in `make signoff` on two settings | runs/013, 9188d62 |
| Top setup and hold, 3 modes, SS to FF | not negative | +37.8 ps and +0.6 ps | runs/013 |
| Bank setup and hold, 3 modes, SS to FF | not negative | +34.1 ps and +8.3 ps | runs/013 |
| Flat setup and hold, both levels | not negative | +42.9 ps and +7.0 ps (register paths) | `make flat-timing`, runs/013 |
| Insertion delay from `clk`, flat | at most 595 ps | 556.9 ps at SS (late, 5% derate), 384.2 ps at FF | `make flat-timing`, runs/013 |
| Skew across the hierarchy, flat | at most 100 ps | 94.3 ps at SS, 57.4 ps at FF, the controller's registers included | `make flat-timing`, runs/013 |
| Port registers from their mean arrival | within 42 ps | top 23.9 ps, bank 10.1 ps | sign-off `clocks`, runs/013 |
| Clock slew, every tree pin | at most 65 ps at SS (60 ps at TT at registers) | bank 64.2 ps at worst; **top 87.2 ps** on 7 trunk pins, registers 53.8 ps | `make check-clock-slew`, runs/013 |
| Top static IR drop, functional | at most 1.9% | 1.22% VDD, 1.61% VSS (SRAM power an estimate) | runs/013 |
| Bank static IR drop, functional | at most 0.5% | 0.26% VDD, 0.29% VSS (estimate) | runs/013 |
| Static IR drop, shift | top 1.9%, bank 0.5% | top 1.00% VDD, 0.99% VSS (63.0 mW); bank 0.19% VDD, 0.18% VSS (12.2 mW); estimates | `signoff/pbc_*_shift.toml`, runs/013 |
| SRAM enables in shift | idle (0.1 mW each) | 0 enables in the shift run | `make shift-macros`, runs/013 |
| Flops per stagger slot | at most 30% | banks 18.7% each, top 25.3% | `make scan-report`, runs/013 |
| Chain lengths in a group | within 5% | bank 505 to 506, top 686 to 687 | `make scan-report`, runs/013 |
| Shift simulation, every chain | passes on final netlists | 8 bank and 40 top chains pass | `make own-scan`, runs/013 |
| SLVT share per level | at most 28% | bank 5.1%, **top 34.7%** | `make check-vt-share`, runs/013 |
| Partition utilization | 54% | 54.25% | `make check-outline`, runs/013 |
| Top outline and channels | 1.6:1, at most 12 um | 1.6000:1, 9.378 um | `make check-outline`, runs/013 |
| Placed instances | about 116,000 (25,000 a bank, 16,000 top) | 98,183 (15,746 a bank, 35,199 top) | sign-off `placement`, runs/013 |
| Synthesized cells | planned 25,000 and 16,000 instances | bank 12,529, top 21,607 | sign-off `size`, runs/013 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built from the final layouts and checked complete | `make views`, runs/013 |

## Known weaknesses

- The top's setup margin is small (+37.8 ps at SS) and its hold at FF smaller
  (+0.6 ps). Runs differing in one RTL change or one setting moved the worst
  path by up to 200 ps, most on input ports that reach clock-gate enables or
  carry delay cells for hold (runs/012).
- The top's repair swaps cells to SLVT for setup past the 28% share, and the
  layout tool places *xp* cells that the top's list bars (tools/README.rst).
- The top's clock trunks take steps of about 100 um, which leave 66 to
  87 ps of slew at SS at seven buffer inputs.
- The bank's hold at FF is +8.3 ps alone and reads 4 to 6 ps worse in flat
  timing; its margin of 12 ps costs 24 ps of setup on its input ports.
- The skew across the hierarchy uses 94.3 of its 100 ps at SS, and the
  controller's chain of 15 buffers is sized for SS.
- SRAM timing and power rest on typical-only views, and the top on the
  bank's timing model; figures that use them are estimates.
- Two top mutants and two bank mutants survive the sign-off's draws; each is
  proved equal to the original at its ports (runs/011), in functional mode
  only.
- The layout repeats exactly only at the pinned thread counts (6 for the
  top, 8 for the bank).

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
clean clone of commit b4d7df7 it took 5 minutes 53 seconds.

`make signoff` builds both levels to GDS, the bank's views between them and
the top's ECO stage after them, runs the whole sign-off of each level, the
bank first, and then the project's own checks (`make signoff-scripts`).
Other targets: `make views` (hand-off views and their completeness check),
`make layout-images`, `make bumps` (the top's bump feed points),
`make eco-top`, `make flat-timing`, `make shift-endpoints`,
`make stagger-check`, `make shift-macros`, `make mutant-proofs`,
`make model` (Murphi models, outside CI), `make place-bank`,
`make place-top`, `make scan`, `make count-flops`, and the negative targets
that show each own check failing once on the bad inputs kept in
`tests/cases/`. The shift workload's IR drop runs as
`signoff run signoff/pbc_top_shift.toml --only power,ir` (and the bank's).
