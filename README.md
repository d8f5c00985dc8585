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

<img src="doc/figures/pbc_bank_layout.png" height="300" alt="pbc_bank layout">

The bank partition, with its data macros in the west (MY) and east (R0)
columns, from the bank's first clock-tree and routing run.

## Status

The figures below come from commit 3914ec5 (placement) and 380ec4d (bench,
mutants, scan, equivalence) as each row says. The
trial netlist is placed at both levels and meets its placed timing. Clock
trees, routing, GDS and the whole sign-off are open, so the design is not
signed off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Ingress rate, 65-byte packets | at least 983.4 lines per 1,000 cycles | 1000.0 | bench `+test=workload` |
| Read rate, one offered per cycle | one line per cycle across banks | 983.2 lines per 1,000 cycles | bench `+test=workload` |
| Ingress line to data-macro write | at most 10 cycles | 5 cycles | bench `+test=idle`, `doc/interface.rst` 3.3 |
| Read request to response, idle | at most 13 cycles | 10 cycles | bench `+test=idle` |
| Placed setup slack, func, SS, bank | WNS no worse than -42 ps | +38.4 ps, TNS 0 | runs/001, commit 3914ec5 |
| Placed setup slack, func, SS, top | WNS no worse than -42 ps | +18.7 ps, TNS 0 | runs/003, runs/004, commit 3914ec5 |
| Placed instances, bank | planned 25,000 | 16,552 at `RSP_QUEUE_DEPTH` 3 | runs/001 |
| Placed instances, top's own | planned 16,000 | 39,500 (11,959 taps, 10,386 buffers) | runs/004 |
| Bank utilization | 54% | 53.6% | runs/001 |
| Flops per stagger slot | at most 30% | banks 18.7% each, top 25.0% | `make count-flops` |
| Chain lengths in a group | within 5% | bank 505 to 506, top 673 | `make scan-report` (placed netlists) |
| Equivalence, bank at global placement | proved | proved | `make eqcheck-bank` |
| Mutants, top | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | sign-off `mutants` |
| Mutants, bank | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 | sign-off `mutants` |
| Early sign-off, both levels | PARTIAL with nothing failing | PARTIAL | `make early` |
| Timing in shift and capture, hold, clocks, IR, DRC, LVS | sign-off | not run yet | open |

Closed: specification, models, RTL, testbench, constraints by mode, the flow
through placement at both levels, scan stitching and its checks.
Open: clock trees, routing and GDS at both levels, the whole sign-off in every
mode, IR drop for both workloads, the hand-off views and RTL freeze. Every
open sign-off item stands in `signoff/pending` with its reason.

## Known weaknesses

- The size estimates of the plan are far from the synthesized design. A bank
  places at 16,552 instances against 25,000 even at the largest queue depth,
  and the top needs about 40,000 instances of its own against 16,000, mostly
  taps and repair buffers for its 512-bit buses.
- A release of an ID whose descriptor has not been taken waits, as the
  datasheet states. The lifecycle model shows that two such stray releases can
  fill the release queue and stop the channel for a core that waits on its own
  release (`doc/spec.rst`, section 13.1).
- Four mutants survive the final draws; the bench authors believe none can be
  seen at the ports, but no proof was made (`runs/` holds none yet).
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

It runs `signoff run --only lock,design,bench,mutants` at both levels, the
bank's flow through global placement with its equivalence proof, floorplan
check and scan report, and `signoff run --early` on both levels. Other
targets: `make model` (Murphi models, outside CI), `make place-bank`,
`make place-top`, `make scan`, `make count-flops`.
