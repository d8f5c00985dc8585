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

The cluster top of release 2.1 (left) and one bank (right) after routing,
drawn by `make layout-images` with the power grid left out. The top: the
four banks (blue) in one row, the west column with ingress, splitter and
allocator and its two map macros, the buses of the south and north strips,
and the east column. The top was drawn from the working build of runs/020,
whose ECO layout has the DEF of runs/021; the bank is release 2.0's, whose
layout release 2.1 keeps.

<img src="doc/figures/pbc_top_id_area.png" width="640" alt="ID register ECO area">

The ID register's ECO in the north strip, 148 to 180 um by 262 to 282 um,
drawn from the ECO's final DEF by `make layout-image-eco`: the five used
gates of spare group 26 (orange), the cells of `u_cfg` whose pins moved
(blue), and only the wiring of the 16 changed nets.

## Release

**Release 2.1** adds a read-only `ID` register at 0x0024 of the
configuration port, which reads 0x0000_0201 (`MAJOR` 2, `MINOR` 1), so that
cluster software can tell one release or metal revision from another. It is
made in metal only on release 2.0's final top, from five spare gates of the
top, as a block owner makes a metal fix after tape-out: no cell is added,
removed, moved or resized, the masks from V5 up are release 2.0's, and the
change needs new masks of M1 to M5 and V1 to V4 only. The bank is not
changed. Release 2.0's RTL, bench and scripts stay as they are and rebuild
its layouts; the ECO's RTL, model and bench changes are patches in `eco/`
applied to copies. Release 2.1 also counts the SRAM power of the kit views
alone at both grades, where release 2.0 counted it about twice at 1.25 GHz,
and the bench now checks bursts of counter events against a read one by one,
saturates every counter and reaches the `cfg_rst_n` outcome before a read is
taken (the specification, section 17; the design review, section 4; the
interface datasheet, section 6).

Since release 2.1 was first signed off (runs/021), the testbench also
reaches the SEC-DED correction and detection of every data and check bit of
every word and the tag parity check. Under `+mem_faults`, which the cfg run
takes, the simulation models of the three macros store keyed words with one
or two bits inverted, as a soft error would leave them, and three cases
place every single error and 40 double errors in each word of each bank,
invert one bit of tag entries, and set the valid bit of invalid entries (the
specification, sections 5 and 13.2). The RTL, constraints and layouts are
unchanged. The datasheet's wording of the `BASE` wait, `CTRL` sampling, the
one-line packet rate, `HIT` data and the configuration fetched across
`cfg_rst_n` was corrected at the same time, with the design unchanged.

`make signoff` ran on a clean clone of commit 5ff9522 with an empty build
folder (runs/022, 89 minutes): it built release 2.0's two levels to
GDS, ran the ECO stage on release 2.0's final top, and gave **SIGNOFF PASS**
for the bank and `pbc_top_eco` at both grades, each a whole run with the
release bars (`--release`); the shift workload's power and drop passed at
both levels, and every own check passed. The clone had no lock folder beside
it, so the whole runs gave the lock check as not applicable; `--only lock`
then passed for all four in the same clone with the lock in place. The
figures below come from that run unless named, and equal run 021's but for
the mutant draws and the cfg run's length. Later commits add only the run
records, this README and the documents.

Release 2.0 is rebuilt from commit 1de1040 (the layouts of e1f7ef6). Its
top's own configuration, `signoff/pbc_top.toml`, stays on main and reads the
layout that `make eco-top` builds; it was validated (`signoff validate`) but
not run whole in this release.
Release 1.2 is rebuilt from its release commit, 3aaf1d2.

## Status

Closed in release 2.1, each in runs/021 unless named:

- The `ID` register: patched RTL, model and bench in `eco/`; the ID cases
  pass on the patched RTL, and each that reads `ID` fails on release 2.0's
  with its own message, as it must (`make eco-bench-base`, 14 results as
  expected).
- The metal-only ECO on release 2.0's final top (runs/020): five gates of
  spare group 26 used, 16 nets changed (5 new, 7 that gain a pin and keep
  their wiring, 4 that lose a pin and only its stub), no cell added,
  removed, moved or resized, no shape on V5 to M9 added or removed in the
  trial or the final route, masks M1 to M5 and V1 to V4; every other net's
  wiring equal to release 2.0's (`make check-eco-wiring`); the ECO's
  netlist proved equal to the patched RTL synthesized again.
- Hold at FF in all three modes and the clock slew at every tree pin
  measured again on the ECO's layout.
- Stronger base tests: bursts of counter events checked against a read one
  by one, every counter saturated, and the `cfg_rst_n` outcome before a
  read is taken reached; no fault found in release 2.0's RTL.
- SRAM power counted from the kit views alone at both grades and levels;
  the bank's 1.25 GHz run was made again on its unchanged layout.
- The spare report gives used and free spares by group against the ECO's
  list, and fails on its bad input (`make check-spares-unlisted`).
- `make views` gives the top's views from the ECO's layout with both
  grades' constraints, and the bank's, equal to release 2.0's
  (`make check-bank-views`).

Closed since, in runs/022:

- SEC-DED and tag parity tested through fault injection in the macro
  models: 3,584 faulted lines in `memory_words` (2,304 reads corrected and
  1,280 uncorrected, with the line as received or the word as stored, and
  the error counters exact), and every tag and invalid-entry read that must
  miss in `memory_tags` and `memory_invalid`. `make mem-fault-cases` shows
  each case passing on the RTL, failing without `+mem_faults`, and failing
  on its defective RTL copy (a syndrome bit of word 3, a check-bit error of
  word 5, an invalidate of way 1 writing bit 22, a tag compare without
  parity).
- The mutant draws: the two survivors whose proofs took the macros as
  returning what was written (the top's 6, the bank's 27) are now caught
  by the cfg run, and their proofs are dropped. Top 100% (30 of 30) on the
  patched RTL, bank 96.7% (29 of 30), control 100% at both.
- The datasheet and specification state the `BASE` wait (only a write that
  changes the value), when `CTRL` is sampled, two one-line packets in
  consecutive cycles, `HIT` data with disabled bytes as received, the read
  rate under line-rate ingress, and the configuration fetched across
  `cfg_rst_n`.

Open: the items under Known weaknesses. `tb/pending` is empty.

## Targets

Each target of the specification at both grades, from runs/022 (the clean
clone of commit 5ff9522) unless named. One layout of each level serves both
grades; figures that do not depend on the period are given once.

| Target | Specification | 1.2 GHz (833 ps) | 1.25 GHz (800 ps) | Source |
|---|---|---|---|---|
| Bank sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, release bars, 28 checks and `lock` in a run of its own | the same | `make signoff` |
| Top (`pbc_top_eco`) sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, release bars, 30 checks and `lock` in a run of its own | the same | `make signoff` |
| `ID` at 0x0024 | 0x0000_0201, read-only, in reset after initialisation | every ID case passes on the patched RTL; each that reads `ID` fails on release 2.0's | the same | sign-off `bench`, `make eco-bench-base` |
| Cells added, removed, moved, resized by the ECO | 0 | 0, 0, 0, 0 | the same | sign-off `frozen`, `goals` |
| Nets routed again | at most the trial's 16 | 16 | the same | sign-off `goals` |
| Masks changed | M1 to M5 and V1 to V4 at most | M1 to M5, V1 to V4; no shape on V5 to M9 | the same | ECO stage, sign-off `frozen` |
| Ingress rate, 65-byte packets | at least 983.4 lines per 1,000 cycles | 1000.0 | 1000.0 | sign-off `bench` |
| Read rate, one offered per cycle | one line per cycle | 1000.0 uncontended, 981.4 with line-rate ingress | 1000.0 uncontended, 981.9 with line-rate ingress | sign-off `bench` |
| Read request to response, idle | at most 13 cycles (goal 10) | 10 cycles | 10 cycles | sign-off `bench` |
| Tail latency, idle | goal 3 cycles | 3 cycles | 3 cycles | sign-off `bench` |
| Period | goal at most 0.800 ns at 1.25 GHz | 0.833 ns | 0.800 ns | sign-off `design` |
| Top setup, 3 modes, SS to FF | not negative | +37.6 ps (capture, scan-out strobe, SS); func +44.6 ps | +11.6 ps (func, SS) | sign-off `slack` |
| Top hold, 3 modes, SS to FF | not negative | +6.0 ps (FF; shift +6.9, capture +6.1) | +6.0 ps (FF; shift +6.9, capture +6.1) | sign-off `slack` |
| Bank setup, 3 modes, SS to FF | not negative | +25.6 ps | +25.6 ps | sign-off `slack` |
| Bank hold, 3 modes, SS to FF | not negative | +0.02 ps at FF, on input ports | +0.02 ps | sign-off `slack` |
| Flat setup and hold, both levels | not negative | setup +71.6 ps (capture, SS; func +75.6 ps), hold +5.3 ps at FF | setup +42.6 ps (func, SS) | `make flat-timing` |
| Insertion delay from `clk`, flat | at most 595 ps | 513.0 ps at SS (late, 5% derate), 356.5 ps at FF | the same | `make flat-timing` |
| Skew across the hierarchy, flat | at most 100 ps | 34.9 ps at SS and 47.1 ps at FF in func (39.2 and 51.4 ps in shift and capture), the controller's registers included | the same | `make flat-timing` |
| Bank clock arrival at their pins | within 5 ps at SS | 3.1 ps at SS | the same | `make clock-split` |
| Port registers from their mean arrival | within 42 ps (40 ps at 800 ps) | top 22.1 ps, bank 5.7 ps at SS | the same | sign-off `clocks` |
| Clock slew, every tree pin | at most 65 ps at SS | top 58.2 ps, bank 47.5 ps at SS; at registers at TT top 44.7 ps, bank 32.7 ps | the same | `make check-clock-slew` |
| Top static IR drop, functional | at most 1.9% | 1.16% VDD, 1.50% VSS (185.2 mW) | 1.21% VDD, 1.56% VSS (192.3 mW) | sign-off `ir`, estimates |
| Bank static IR drop, functional | at most 0.5% | 0.33% VDD, 0.28% VSS (35.6 mW) | 0.34% VDD, 0.29% VSS (36.9 mW) | sign-off `ir`, estimates |
| Static IR drop, shift | top 1.9%, bank 0.5% | top 0.85% VDD, 0.94% VSS (61.5 mW); bank 0.13% VDD, 0.12% VSS (12.1 mW); estimates | the same workload | `signoff/pbc_*_shift.toml` |
| SRAM enables in shift | idle | 0 enables in the 401 shift frames, where the RTL asks for 576 | the same | `make shift-macros` |
| Flops per stagger slot | at most 30% | banks 18.7% each, top 25.3% | the same | `make scan-report` |
| Chain lengths in a group | within 5% | bank 505 to 506, top 686 to 687 | the same | `make scan-report` |
| Shift simulation, every chain | passes on final netlists | 8 bank and 40 top chains pass | the same | `make own-scan` |
| Scan outputs after a capture | group g within 800 (g + 1) ps of the capture edge | group 0 +37.5 ps at SS | the same | `make strobe-report` |
| SLVT share per level | at most 28% | bank 1.9%, top 8.9% | the same | `make check-vt-share` |
| Partition utilization | 54% | 54.36% | the same | `make check-outline` |
| Top outline and channels | 1.6:1, at most 12 um | 1.6000:1, widest channel 9.378 um | the same | `make check-outline` |
| Spare cells, used and free | about 30 um from every register | bank 88 cells in 11 groups, all free, farthest register 27.4 um; top 256 in 32 groups, 5 used (group 26) and 251 free, 28.5 um | the same | `make own-spares` |
| Surviving mutants | each killed or proved | top, on the patched RTL, 100% (30 of 30), control 100%; bank 96.7% (29 of 30), control 100%; the survivor (the tag clear's set order) proved to change no port in func, with nothing taken from the macros' contents | the same | sign-off `mutants`, `make mutant-proofs` |
| SEC-DED and tag parity under injected faults | single errors corrected, double errors detected | every data and check bit of every word in each bank, 40 double errors a word: 2,304 reads corrected, 1,280 uncorrected, counters exact; faulted and invalid tag entries miss | the same | sign-off `bench` (`memory_*` cases), `make mem-fault-cases` |
| Placed instances | about 116,000 | 99,728: 16,001 a bank and 35,724 at the top, spare cells included (608) | the same | sign-off `placement` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of both grades | the top's from the ECO's layout and the bank's, with both grades' func constraints, checked complete: all met (17 bank and 20 top files); every bank file equal to release 2.0's checksums, the GDS by its DEF | | `make views` |

## Release 2.0 and release 2.1

The top of release 2.0 (runs/019) against release 2.1's ECO (runs/021), and
the bank, whose layout is unchanged, at both grades. Setup and hold are
sign-off's figures unless marked. Release 2.0's 1.25 GHz power added scaled
SRAM estimates to the kit views; release 2.1 counts the views alone.

| Figure | Release 2.0 | Release 2.1 |
|---|---|---|
| Top setup at SS, func, 1.2 / 1.25 GHz | +44.6 / +11.6 ps | +44.6 / +11.6 ps |
| Top setup at SS, capture (scan-out strobe) | +37.6 ps | +37.6 ps |
| Top hold at FF, func / shift / capture | +6.0 / +6.8 / +6.1 ps | +6.0 / +6.9 / +6.1 ps |
| Bank setup at SS / hold at FF, both grades | +25.6 / +0.02 ps | +25.6 / +0.02 ps (layout unchanged) |
| Configuration domain, setup at SS into `rdata_q`, 1.2 / 1.25 GHz | +591.1 / +558.1 ps | +516.0 / +483.0 ps, through `spare_g26_aoi0` (bound of one core period from `status_read_q`) |
| Configuration domain, hold at FF into `rdata_q` / `snapshot_index_q` | +44.5 / +27.4 ps | +44.5 / +24.2 ps; through the used gates +69.4 ps |
| Clock slew, worst tree pin at SS, top / bank | 58.2 / 47.5 ps | 58.2 / 47.5 ps |
| Skew across the hierarchy, func, SS / FF | 35.6 / 47.1 ps | 34.9 / 47.1 ps |
| Power, whole design, 1.2 / 1.25 GHz | 185.2 / 260.0 mW (1.25 GHz with the SRAM estimates added to the views) | 185.2 / 192.3 mW (kit views alone at both grades) |
| Power, one bank, 1.2 / 1.25 GHz | 35.6 / 53.1 mW | 35.6 / 36.9 mW |
| Top IR drop, functional, VDD / VSS, 1.25 GHz | 1.23% / 1.58% | 1.21% / 1.56% |
| Bank IR drop, functional, VDD / VSS, 1.25 GHz | 0.34% / 0.30% | 0.34% / 0.29% |
| Top IR drop at 1.2 GHz, and shift at both levels | 1.16% / 1.50%; shift top 0.85% / 0.94%, bank 0.13% / 0.12% | the same |
| Spare cells, used / free | 0 / 608 (88 in each bank, 256 at the top) | 5 / 603 (group 26 at the top: 5 used, 3 free) |
| Cells added, removed, moved, resized | | 0, 0, 0, 0 |
| Nets routed again | | 16 (5 new, 7 gain a pin, 4 lose one) |
| Masks changed | | M1 to M5, V1 to V4; none from V5 up |
| Wire length, top | 832,585 um | 832,791 um |
| Top branch coverage | 99.1% (three branches of `pbc_cfg`) | 99.7% (one: `TRUNC`'s saturation) |

## Known weaknesses

- The bank's hold at FF is +0.02 ps, on input ports such as `wr_set[4]`
  to `stash_set[4]`, whose minimum input delay of 0 counts from the mean
  arrival of the port registers; the layout tool's own timer reads that
  path at -0.0 ps, so the margin is nil. Flat timing, where the top's
  registers drive those ports, gives +5.3 ps at FF for every register path
  of both levels. Release 2.1 does not change the bank.
- The 1.25 GHz grade rests on +11.6 ps of setup at SS at the top (`tail_*`
  to `u_ingress`), as in release 2.0; the planned RTL, placement and clock
  fixes of runs/017 were not made (runs/018, section 7).
- An `ID` read completes only while `clk` runs and `rst_n` is released,
  since it crosses to the core domain like every access; a read made in
  reset is acknowledged after initialisation (the interface datasheet,
  section 6).
- Each branch of a net that gains a pin is routed from the net's remaining
  pin nearest the new ones, not from the nearest point of its wiring, so
  some branches run further than they need (20 shapes on `_04805_`). While
  a branch is routed, the net's other pins are parked off it, so the
  router reports 62 violations between the net's held wiring and its own
  pins; the stage counts them apart, and the check of the whole layout,
  with every pin joined again, reads 0 (runs/020).
- The bank's GDS differs from release 2.0's in the stream's time stamps
  only, so `make check-bank-views` holds it by the final DEF that it is
  streamed from; KLayout's `strmcmp` found no other difference (runs/021).
- Four error events of one counter in one cycle cannot be driven from the
  ports, since responses leave one a cycle; the bench's bursts in
  consecutive cycles against a read are the closest. `TRUNC`'s saturation
  takes 16.8 million cycles, so its case runs only when named, and the
  sign-off's branch coverage leaves that branch of `pbc_cfg` uncovered
  (99.7%).
- Sign-off's DRC ran on the 267 of the top's 1,334 windows that it drew,
  and whether they hold the ECO's area is not known; there the layout
  tool's check of the whole layout and sign-off's `routing` item found no
  violation, open or short.
- The top's shift configuration names no bank run, so its power and drop
  count each bank by its timing model's Liberty power (as in release 2.0);
  the bank's own shift run gives 12.1 mW.
- The bank's sign-off draw leaves one surviving mutant, the tag clear's
  set order after reset, proved to change no port in functional mode only
  (`make mutant-proofs`); the proof takes nothing from the macros'
  contents, since both orders write every entry before any read.
- Memory faults are injected only where the testbench keys a written word,
  and only at the write: an upset that lands between a write and a read is
  modelled by the fault stored with the write, and none lands at a random
  time, during the tag clear or in the line map's macros. `memory_words`
  faults line 0 of one-line packets, so ways 0 and 2 of each set; the
  correction does not depend on the way. The check-bit faults need the
  check bits of words 0, 1 and 4 to 7 to carry the key, which the
  testbench reaches by choosing those words' top bytes. The injection
  rests on the project's models of the data and check-bit macros, which
  replace the kit's in sign-off's simulations and behave as the kit's
  without `+mem_faults`.
- A metal-only change is combinational only: no spare register is placed
  (the specification, section 16.5).
- The layout tool places *xp* cells that the top's list bars
  (tools/README.rst).
- SRAM timing and power rest on typical-only views, and the top on the
  bank's timing model; figures that use them are estimates.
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
levels at 1.25 GHz and `--only lock,design,bench` at 1.2 GHz, the same of
release 2.1's ECO at 1.2 GHz on the patched sources, the bank's flow through
global placement with its equivalence proof, floorplan check, spare check
and scan report, `signoff run --early` on both levels at both grades, the
stagger controller's bench on good and bad inputs, and the memory fault
cases on the RTL and its defective copies (`make mem-fault-cases`). On a
clean clone with an empty HOME it took 10 minutes 25 seconds on commit
5ff9522.

`make signoff` builds release 2.0's two levels to GDS (the bank's views
between them and the top's hold and VT stage after them), runs release
2.1's ECO stage on the top (`make id-top`) and synthesizes the patched RTL,
then runs the whole sign-off of the bank and of the ECO at both grades with
the release bars (`signoff/pbc_bank.toml` and `signoff/pbc_top_eco.toml`,
with `-D grade=1250` for 1.25 GHz), the shift workload's power and drop at
both levels (`signoff/pbc_*_shift.toml`), and the project's own checks on
the final layouts (`make signoff-scripts`). Release 2.0's own top sign-off,
`signoff/pbc_top.toml`, runs on the same build. Other targets:
`make views` (hand-off views of both grades, their completeness check and
the bank's checksums against release 2.0's), `make layout-images` (both
levels and the ECO's area), `make eco-paths` (paths into the changed logic),
`make check-eco-wiring`, `make eco-bench-base`, `make mem-fault-cases`, `make bumps`,
`make grade-paths`, `make rtl-proof`, `make check-spares`,
`make strobe-report`, `make trunk-report`, `make flat-timing`,
`make clock-split`, `make shift-endpoints`, `make stagger-check`,
`make shift-macros`, `make mutant-proofs`, `make model` (Murphi models,
outside CI), `make place-bank`, `make place-top`, `make scan`,
`make count-flops`, and the negative targets that show each own check
failing once on the bad inputs kept in `tests/cases/`.
