# Valdivia-RRM

Valdivia-RRM is the reflection-amplification response matcher of a
DDoS-scrubbing line card. The egress pipe records every outgoing UDP request
in a table of four-way buckets, and the ingress pipe looks up every inbound
UDP response. A response of a reflection-prone port class that matches no
live request gets its customer's miss action on the verdict port. The block
is built in ASAP7 at 1.488 GHz (672 ps) as a top level `rrm` with four
hardened `rrm_shard` partitions, each holding ten 256x128 bank SRAMs, and
four 2048x39 policy SRAMs at the top (44 macros). It has full scan, March C-
BIST on every macro and an IEEE 1149.1 TAP.

![routed top, first full pass run 7](runs/pictures/rrm_final.png)

## Status

Both levels reach GDS at full size with scan stitched, clock trees built
and no router violation, and the whole `signoff run` has been run on each
level. RTL freeze is declared (see below). The figures come from the runs
named, on commit `4d8ae1c` (layout, first full pass run 7, and its
sign-off) and `5e683e2` (bench and mutants); `runs/` holds their records and
`runs/signoff/` short excerpts of the sign-off reports.

The shard passes the whole sign-off (`SIGNOFF PASS`, 26 checks; the rest
have nothing to judge at this level). The top's whole sign-off ends in
`SIGNOFF FAIL` with 25 checks passed: IR drop and DRC fail, and slack is
open for one hold endpoint; with the rows now in `signoff/pending` all
three are listed, so the verdict stands at open. Both runs' figures are
recorded in `runs/signoff.csv`.

| target | limit | measured | run |
|---|---|---|---|
| egress keys accepted per 1000 cycles | at least 800 | 800 | bench, workload |
| ingress keys accepted per 1000 cycles | at least 800 | 800 | bench, workload |
| verdict latency without contention | at most 16 cycles | 15 | bench, latency |
| BIST from the TAP, update to done | within 30,000 core cycles | 21,577 (RTL); seen done at the TAP poll 21,979 cycles after the update on the layout netlists, all 44 macros pass | bench, tap_reset; gate-level BIST run on run 7 |
| scan shift on the layout netlists | every chain, both configurations | 80 parallel chains of 498 (top) and 715 to 716 (shard) cycles, 16 serial of 3,354 to 3,358, all pass | gate-level scan run on run 7 |
| no control output unknown after reset | four-state run from unknown state | passed (readies, verdict valid, scan outputs, TDO) | gate-level X-check on run 7 |
| setup and hold, every mode, SS, TT and FF | no negative slack | shard: met (+9.7 ps setup, +9.1 ps hold); top: met but for hold at one egress key port register at FF, -0.08 ps, in each mode (listed) | sign-off slack, first full pass run 7 |
| flat timing across the hierarchy | no negative slack between registers | hold met; setup -29.4 ps between the top's BIST march registers at SS in functional mode, -4.9 ps in BIST (listed, not diagnosed) | own flat timing check, run 7 |
| static IR drop at the workload's power | shard 0.6%, top 1.8% | shard 0.24%; top 2.21% (VDD) and 2.23% (VSS), missed | sign-off ir, run 7 |
| DRC of the GDS | no class of error beyond a stock block's | shard: none in 73 of 361 windows; top: 54 markers of M4.S.2 in shard 3's outline, 776 of 3,876 windows | sign-off drc, run 7 |
| static IR drop in shift | shard 0.6%, top 1.8% | shard 0.066%, top 0.456%, with the extraction rules' M8 and M9 resistance, which reads far lower than sign-off's | own IR check, run 7 |
| SLVT share | at most 32% of cells | shard 7.0%, top 8.4% | own cell-mix check, run 7 |
| hold buffers | under 7% of cell area | shard 3.9%, top 5.7% | own cell-mix check, run 7 |
| shard utilization | 63% within a point | 62.4% placed, 63.8% final | floorplan and cell-mix checks, run 7 |
| channels between partitions | at most 12 um | 5.4 um | top floorplan check, run 7 |
| clock skew at the registers | 5% of the period (33.6 ps) about the mean | shard 23.4 ps, top 51.6 ps in all (within 67.2) | own clock check, run 7 |
| shard registers against the top's mean | within 33.6 ps | +38.5 to +49.8 ps (missed) | own clock check, run 7 |
| scan chains | 16 a level within 3%, lockups at every branch change | shard 714 to 715, top 497 to 498, 180 and 173 lockups | scan check, run 7 |
| last netlist equal to the RTL | proved | proved at both levels (final netlists) | CI flow, equivalence |
| mutants caught (all, control) | 26 of 30, 14 of 20 | top 27 and 18, shard 27 and 18 | sign-off mutants |
| coverage, lines and branches | 90% | top 99.6%, shard 100% | sign-off coverage |
| bench run time | under 40 s | 33.5 s alone, under 40 s in CI; 45 s beside other jobs | sign-off bench |

Open, each listed in `signoff/pending`: the top's static IR drop at the
workload's power (2.21% and 2.23% against 1.8%, worst at the shards'
supply pins), so the bumps' M9 feed needs more points or wider straps; 54
DRC markers of M4 spacing (M4.S.2) inside shard 3's outline in the top's
GDS, in windows that the shard's own sampled DRC did not draw; the top's
hold at one input port (-0.08 ps at FF); the shards' registers stand 39 to
50 ps after the top's mean clock arrival, against 33.6 ps, so the top's
tree is not yet balanced to the shard's insertion, and the spread over
both levels is 79.3 ps against 67.2 ps; and flat timing finds -29.4 ps
between two of the top's BIST march registers, which the top's own sign-
off does not show. The bench takes under 40 s in CI but 45 s when run
beside other jobs. Equivalence of the stitched top leaves out the data
pins of the 64 lockup latches between the top chains and the shards, and
both equivalence and sign-off compare scan in functional mode only, so the
scan shift run on the layout netlists is the only check of the shift
paths. The statement's size estimates (275,000 cells, 36 macros) assumed 8
banks of larger shards; at the chosen `BANKS` = 10 the design has 44
macros and about 160,000 synthesized cells (see the plan, Sizes and
margins).

## RTL freeze

RTL freeze is declared with the RTL of commit `af927ce`, unchanged since,
and the bench of `5e683e2`. The frozen set is the interface
specification, the plan, the models, `rtl/`, `tb/`, the outline (shard
core 180.9 x 185.8 um; top die 750.06 x 500.04 um with the notch in its
north-east quadrant and the four shards R0, as `flow/rrm/outline.tcl` and
`flow/rrm/floorplan.tcl` derive them) and the pin order of
`flow/rrm_shard/pins.tcl` and `flow/rrm/pins.tcl`. After freeze an RTL
change needs a reason from a report, a review or a failing test, written in
its commit.

## Documents

| document | content |
|---|---|
| `doc/interface.rst` | ports, registers, configuration packets, ordering, resets, TAP, BIST and scan |
| `doc/plan.rst` | the specification's plan: pipeline, memories, floorplan, clocking, sizes and margins |
| `doc/design_review.rst` | the review of the plan: failing cases, fixes and the runs that cover them |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/README.rst` | the tools, their versions and which one runs each step |

## Building and testing

The project needs the installed `signoff` command, which is its sign-off;
only a `SIGNOFF PASS` from it counts as signed off. The synthesis, layout,
simulation and equivalence tools, and how the flow calls them, are
described in `tools/README.rst`.

| command | does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants of each level through `signoff`, both levels at full size through routing to GDS, equivalence of both final netlists, the floorplan, scan and feed-point checks with their bad inputs, and early sign-off of each level |
| `make signoff` | every level from the committed files to GDS, the whole `signoff run` on each, then the own layout checks and the gate-level runs with their bad inputs |
| `make` | every result from the committed files |
| `make sim` | the bench runs on the simulator |
| `make model` | the Murphi models (outside CI) |
| `make place-rrm_shard`, `make place-rrm` | one level up to placement; other stages in `tools/README.rst` |
| `make checks`, `make check-cases` | flat timing, IR drop in shift, cell mix and clock tree, and their bad inputs |
| `make check-scan` | the scan chains of each level in both configurations, and the bad netlists |
| `make gate`, `make gate-bad` | the gate-level runs on the layout netlists, and their bad inputs |

`build/` is the output folder. Continuous integration runs `bash .ci/run`,
which installs what it uses and calls `make ci`.
