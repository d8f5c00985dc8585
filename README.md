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

The cluster top after routing (runs/007): the four banks in one row, the west
column with ingress, splitter and allocator, the north and south strips and
the east column.

## Status

The bank partition `pbc_bank` is signed off: its whole sign-off run gives
SIGNOFF PASS (build of commit 95705ba, figures in `runs/signoff.csv`). The top
`pbc_top` is routed to GDS with the bank's views and GDS, but misses setup at
the slow corner in every mode, so the design as a whole is **not signed off**.
The rows below name the run and commit of each figure.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Ingress rate, 65-byte packets | at least 983.4 lines per 1,000 cycles | 1000.0 | bench `+test=workload`, ba28b8a |
| Read rate, one offered per cycle | one line per cycle across banks | 983.2 lines per 1,000 cycles | bench `+test=workload`, ba28b8a |
| Ingress line to data-macro write | at most 10 cycles | 5 cycles | bench `+test=idle`, ba28b8a |
| Read request to response, idle | at most 13 cycles | 10 cycles | bench `+test=idle`, ba28b8a |
| Bank sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 28 checks | runs/006, 95705ba |
| Bank setup and hold, 3 modes, SS/TT/FF | not negative | +10.8 ps and +9.1 ps at worst | runs/006 |
| Bank static IR drop | at most 0.5% | 0.25% (SRAM power from Liberty, an estimate) | runs/006 |
| Top setup, func, SS | not negative | -134.6 ps (allocator map read) | sign-off, runs/008, 9253afc |
| Top setup, shift and capture, SS | not negative | -41.4 ps and -44.9 ps | sign-off, runs/008, 9253afc |
| Top hold, FF | not negative | -5.8 ps in test modes, -2.7 ps in func (scan hops) | sign-off, runs/008, 9253afc |
| Top static IR drop, functional workload | at most 1.9% | VDD passes, VSS 2.06% (SRAM power an estimate) | sign-off, runs/008, 9253afc |
| Insertion delay from `clk`, across levels | at most 595 ps | 590 ps at SS | runs/007 |
| Skew across the hierarchy | at most 100 ps | 71 ps at SS (registers behind the root gates) | runs/007 |
| Port registers from their mean arrival | within 42 ps | bank 7.7 ps, top 29.5 ps | runs/006, runs/007 |
| Flops per stagger slot | at most 30% | banks 18.7% each, top 25.0% | `make scan-report`, 6_final |
| Chain lengths in a group | within 5% | bank 505 to 506, top 675 to 676 | `make scan-report`, 6_final |
| Shift simulation, every chain | passes on final netlists | 8 bank and 40 top chains pass | `make own-scan`, 9253afc |
| No control output unknown after reset | four-state run passes | passes on RTL and final netlists | `make xcheck`, 9253afc |
| SLVT share per level | at most 28% | 0% at both levels | `make check-vt-share` |
| Partition utilization | 54% | 56.0% final, 53.7% placed | `make check-outline`, runs/006 |
| Top outline and channels | 1.6:1, at most 12 um | 1.6000:1, 9.4 um | `make check-outline` |
| Placed instances, bank | planned 25,000 | 16,552 placed, 21,411 final | runs/001, runs/006 |
| Placed instances, top's own | planned 16,000 | 38,478 placed, 63,651 final | runs/007 |
| Mutants, top and bank | 26 of 30 and 14 of 20 | top 29/30, 19/20; bank 28/30, 20/20 | sign-off `mutants`, ba28b8a |
| Equivalence, bank netlist of CI | proved | proved | `make equiv-bank` |

Closed: specification, models, RTL, testbench, constraints by mode, the flow
through placement at both levels, scan stitching and its checks, and the
bank's whole sign-off. Open: setup closure of the top at SS in all three
modes, hold at FF, the VSS drop at the top's southwest corner, the shift
workload's IR drop, flat timing on the final parasitics, the hand-off views
target (`make views`) and RTL freeze. Every open sign-off item stands in
`signoff/pending` with its figure.

## Known weaknesses

- The size estimates of the plan are far from the synthesized design. A bank
  places at 16,552 instances against 25,000 even at the largest queue depth,
  and the top needs about 40,000 instances of its own against 16,000, mostly
  taps and repair buffers for its 512-bit buses.
- A release of an ID whose descriptor has not been taken waits, as the
  datasheet states. The lifecycle model shows that two such stray releases can
  fill the release queue and stop the channel for a core that waits on its own
  release (`doc/spec.rst`, section 13.1).
- Four mutants survive the final draws (a tag bit written while an entry is
  invalidated, a redundant term of the descriptor queue's head, the order of
  the tag clear, and the syndrome of a word that injection cannot reach). No
  port is believed to show them, but no proof was made.
- The bank's clock insertion is 236 ps at SS against the plan's first
  estimate of 150 ps, so the far bank's registers use 590 of the 595 ps.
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

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the
bank's flow through global placement with its equivalence proof, floorplan
check and scan report, and `signoff run --early` on both levels. Other
targets: `make model` (Murphi models, outside CI), `make place-bank`,
`make place-top`, `make scan`, `make count-flops`.
