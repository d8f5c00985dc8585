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

The cluster top after routing and its ECO stage (runs/009, build of commit
dde715b): the four banks in one row, the west column with ingress, splitter
and allocator, the north and south strips and the east column.

## Status

Both levels are built from this checkout to GDS. The bank partition
`pbc_bank` gives SIGNOFF PASS in a whole sign-off run on the frozen RTL. The
top `pbc_top`, built on the bank's views and GDS, also gives SIGNOFF PASS in
a whole run: timing in func, shift and capture at SS, TT and FF, IR drop,
DRC, LVS, equivalence, crossings, the levels check on the bank's run and the
record (runs/010). The project's own checks pass except three targets that
stand open in `signoff/pending`: the bank's utilization (56.0% against 54%),
the clock insertion read flat with the clock derate (611.2 ps against
595 ps at SS), and the skew between the stagger controller's root registers
and the far bank's registers. The design is therefore **not signed off
against every target** of the specification. The rows below name the run
and commit of each figure.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Ingress rate, 65-byte packets | at least 983.4 lines per 1,000 cycles | 1000.0 | sign-off `bench`, runs/010, dde715b |
| Read rate, one offered per cycle | one line per cycle across banks | 978.7 lines per 1,000 cycles | sign-off `bench`, runs/010, dde715b |
| Ingress line to data-macro write | at most 10 cycles | 5 cycles | bench `+test=idle`, ba28b8a |
| Read request to response, idle | at most 13 cycles | 10 cycles | sign-off `bench`, runs/010 |
| Bank sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 27 checks | runs/010, dde715b |
| Top sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 31 checks | runs/010, dde715b |
| Top setup, worst of 3 modes, SS | not negative | +4.8 ps (func) | runs/010 |
| Top hold, worst of 3 modes, FF | not negative | +2.8 ps (func) | runs/010 |
| Top static IR drop, functional | at most 1.9% | 1.25% (8.75 mV), SRAM power an estimate | runs/010 |
| Top static IR drop, shift | at most 1.9% | 0.34% VDD, 0.41% VSS (estimate) | `signoff/pbc_top_shift.toml`, dde715b |
| Bank setup and hold, 3 modes, SS/TT/FF | not negative | +10.8 ps and +9.1 ps at worst | runs/010 |
| Bank static IR drop, functional | at most 0.5% | 0.25% (estimate) | runs/010 |
| Bank static IR drop, shift | at most 0.5% | 0.14% VDD, 0.12% VSS (estimate) | `signoff/pbc_bank_shift.toml`, b05f9c9 |
| Insertion delay from `clk`, flat | at most 595 ps | **611.2 ps** late at SS (571.2 ps mid), 382.9 ps at FF | `make flat-timing`, dde715b |
| Skew across the hierarchy, flat | at most 100 ps | 69.9 ps at SS behind the root gates; **537 ps** with the controller's registers | `make flat-timing` |
| Flat setup and hold, both levels | not negative | +11.9 ps and +9.1 ps | `make flat-timing` |
| Port registers from their mean arrival | within 42 ps | top 19.5 ps, bank 7.7 ps | runs/010 |
| Flops per stagger slot | at most 30% | banks 18.7% each, top 25.3% | `make scan-report`, final netlists |
| Chain lengths in a group | within 5% | bank 505 to 506, top 686 to 687 | `make scan-report` |
| Shift simulation, every chain | passes on final netlists | 8 bank and 40 top chains pass | `make own-scan`, dde715b |
| No control output unknown after reset | four-state run passes | passes on RTL and final netlists | `make xcheck`, dde715b |
| SLVT share per level | at most 28% | 0% at both levels | `make check-vt-share` |
| Partition utilization | 54% | **56.0%** final, 53.7% placed | `make check-outline`, runs/006 |
| Top outline and channels | 1.6:1, at most 12 um | 1.6000:1, 9.378 um | `make check-outline` |
| Placed cells, top's own | planned 16,000 | 34,565 | runs/010 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built and checked | `make views`, dde715b |

RTL is frozen at commit 047d325. A later RTL change needs a reason from a
report, a review or a failing test.

Closed: specification, models, RTL, testbench, constraints by mode, the
flow of both levels to GDS with scan stitching, clock trunks and an ECO
stage for hold, the bank's and the top's whole sign-off runs, the shift
workload's IR drop, flat timing and the hand-off views. Open: the three
targets above, each in `signoff/pending` with its figure.

## Known weaknesses

- The size estimates of the plan are far from the synthesized design. A bank
  places at 16,552 instances against 25,000 even at the largest queue depth,
  and the top needs 34,565 placed cells of its own against 16,000, mostly
  taps and repair buffers for its 512-bit buses.
- A release of an ID whose descriptor has not been taken waits, as the
  datasheet states. The lifecycle model shows that such stray releases can
  fill the release queue (now four entries) and stop the channel for a core
  that waits on its own release (`doc/spec.rst`, section 13.1).
- Mutants survive the final draws without a proof that no port shows them:
  at the top a constant bit of the tag write data and a redundant term of the
  descriptor queue's head; at the bank two of 30.
- The top's timing closes with little margin: +4.8 ps of setup at SS on the
  write bus's branch to bank 3, whose registers drive the south pins of all
  four banks across 300 um. Placement moved that path by up to 280 ps
  between netlists that differed in a few registers (runs/009).
- The layout repeats exactly only at the pinned thread counts (6 for the
  top, 8 for the bank).
- Utilization of the bank rises from 53.7% after placement to 56.0% with the
  hold buffers of the scan hops.
- The ingress-to-write bound is checked only without contention.

## Tools

The project needs the installed sign-off command `signoff` (the project's
sign-off: only SIGNOFF PASS is signed off), OpenROAD-flow-scripts at
`$FLOW_HOME` with the ASAP7 platform, Verilator, Python 3 and rumur for the
models. The synthesis, place-and-route, simulation and equivalence tools and
the step each one runs are listed in `tools/README.rst`.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the bank's flow through global placement with its equivalence
proof, floorplan check and scan report, `signoff run --early` on both
levels, and the stagger controller's bench on good and bad inputs. On a
clean clone it took 5 minutes 39 seconds (commit dde715b).

`make signoff` builds both levels to GDS, the bank's views between them and
the top's ECO stage after them, runs the whole sign-off of each level, the
bank first, and then the project's own checks (`make signoff-scripts`). In
this pass the levels were built and run stage by stage from the same
targets, as runs/009 and runs/010 tell; the one command has not been run end
to end from a clean checkout. Other targets: `make views` (hand-off views),
`make layout-images`, `make bumps` (the top's bump feed points),
`make eco-top`, `make flat-timing`, `make stagger-check`, `make model`
(Murphi models, outside CI), `make place-bank`, `make place-top`,
`make scan`, `make count-flops`. The shift workload's IR drop runs as
`signoff run signoff/pbc_top_shift.toml --only power,ir` (and the bank's).
