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

![routed top, release run](runs/pictures/rrm_final.png)

## Status

Release 1.1 adds monitor mode (the mode register, target 5) to release 1.0
as a functional ECO on release 1.0's routed top. It is in progress and not
signed off. The change is a patch in `eco/` that make applies to a copy of
the frozen RTL and bench, and the ECO runs as make stages on the routed top
(`make eco-final`), with its own sign-off configuration
(`signoff/rrm_eco.toml`). On the ECO built from commit `9c69dcb` the
sign-off `frozen` check passes (53 cells added, none removed or moved, 35
hold buffers given the low threshold voltage in place, 129 nets rerouted)
and the scan check passes. Open: the ECO's equivalence with the patched RTL
(the prover found no register relation in 30 minutes and gave no verdict),
the release 1.1 bench tests of monitor mode, the whole sign-off run of the
ECO, its own checks and gate-level runs, and the hand-off views of 1.1.
Release 1.0 below stays signed off, and `make views-1.0` writes its views.

### Release 1.0

Release 1.0 is built from commit `20c131b` and tagged `v1.0` at the commit
that states it. Its layouts were built from a clean checkout with an empty
build folder. The whole `signoff run` of each level on them gives
`SIGNOFF PASS` (28 checks for `rrm_shard`, 29 for `rrm`), with the figures
recorded in `runs/signoff.csv`, and nothing is in `signoff/pending`. The
release bars (`signoff run --release`, which also compares every figure
with the record) give `SIGNOFF PASS` at both levels: 29 checks for
`rrm_shard` and 30 for `rrm`. The design is signed off at both levels.
The figures below come from those runs, the shift
configurations, the own checks and the gate-level runs on the same
layouts (`runs/release.rst`, which also says which steps of `make signoff`
were run by hand). The closure record (`runs/closure.rst`) gives the cause
and fix of each class that the first full pass left open.

| target | limit | measured | run |
|---|---|---|---|
| egress keys accepted per 1000 cycles | at least 800 | 800 | bench, workload |
| ingress keys accepted per 1000 cycles | at least 800 | 800 | bench, workload |
| verdict latency without contention | at most 16 cycles | 15 | bench, latency |
| BIST from the TAP, update to done | within 30,000 core cycles | 21,577 (RTL); done seen at the TAP poll 21,979 cycles after the update on the final netlists, all 44 macros pass, also with SDF at SS and FF | bench, tap_reset; gate-level BIST runs |
| scan shift on the final netlists | every chain, both configurations | 80 parallel chains of 498 to 499 (top) and 715 to 716 (shard) cycles and 16 serial chains of 3,354 to 3,358, all 96 pass | gate-level scan runs, untimed and with SDF at SS and FF |
| no control output unknown after reset | four-state run from unknown state | passed (readies, verdict valid, scan outputs, TDO) | gate-level X-check |
| setup and hold, every mode, SS, TT and FF | no negative slack | shard: +9.7 ps setup, +9.1 ps hold; top: +3.1 ps setup (func and BIST at SS), +10.9 ps hold (FF) | sign-off slack |
| flat timing across the hierarchy | no negative slack between registers | setup +21.8 ps at SS, hold +9.1 ps at FF between registers, in every mode | own flat timing check |
| static IR drop at the workload's power | shard 0.6%, top 1.8% | shard 0.24%; top 1.07% (VDD) and 1.00% (VSS) | sign-off ir |
| static IR drop in shift | shard 0.6%, top 1.8% | shard 0.049% on both rails; top 0.66% (VDD) and 0.61% (VSS) | sign-off ir on the shift configurations |
| DRC of the GDS | no class of error beyond a stock block's | no violation at either level (shard 73 of 361 windows, top 776 of 3,876 windows) | sign-off drc |
| outline | shard at most 34,410 um2, top at most 375,100 um2 | shard 34,401 um2, top 375,060 um2 | sign-off goals |
| SLVT share | at most 32% of cells | shard 7.0%, top 11.6% | own cell-mix check |
| hold buffers | under 7% of cell area | shard 3.9%, top 3.7% | own cell-mix check |
| shard utilization | 63% within a point | 63.8% in the final layout | own cell-mix check |
| channels between partitions | at most 12 um | 5.4 um | top floorplan check |
| clock skew at the registers | 5% of the period (33.6 ps) about the mean | shard 25.0 ps, top 41.1 ps, 58.6 ps over both levels (limit 67.2) | own clock check |
| shard registers against the top's mean | within 33.6 ps | +15.9 to +27.3 ps | own clock check |
| scan chains | 16 a level within 3%, lockups at every branch change | shard 714 to 715, top 497 to 498 flops a chain; 196 and 238 lockup latches on the chains | scan check |
| last netlist equal to the RTL | proved | proved at both levels (final netlists) | equivalence in CI |
| mutants caught (all, control) | 26 of 30, 14 of 20 | top 27 and 18, shard 28 and 19 | sign-off mutants |
| coverage, lines and branches | 90% | top 99.6% and 99.6%, shard 100% | sign-off coverage |
| bench run time | under 40 s | top 27.2 s, shard 26.0 s | sign-off bench |
| CI | near 30 minutes | 15 min 14 s on commit `217f02b`, which changes only documents, records and the Makefile's sign-off targets after `20c131b` | `bash .ci/run` on a clean clone |

Every figure that touches an SRAM rests on the kit's typical-only SRAM
views and is an estimate, and so are the power and IR figures, which take
the SRAMs at their stated power.

Closed in this release: the top's IR drop (a grid sized for the shards'
current), the M4 spacing markers inside the shards (grid vias beside bank
pins), the clock balance over both levels (a trunk to each shard), the
flat timing miss (a timer setting of the check, not the layout), the hold
miss at one input port (a second ECO round), and IR drop in shift, now
judged by sign-off. The top's `setup_slack_ns` of exactly 0 comes from
latch time borrowing between lockup latches in shift mode, not from a
constraint.

Open and known weaknesses: the top's setup margin is thin at the egress key
inputs (+3.1 ps), where the balanced tree's larger insertion widened the derate
against the reference register. Surviving mutants stay within the bars,
each with a reason in the closure record: at the top an inverted clock-gate
clock on one lookup queue entry (the entry takes the same data half a
cycle early, and no queue reads an entry in the cycle it is written),
shard 2's BIST done stuck at 1 (a shard's BIST ends 18,000 cycles before
the policy SRAMs', and the bench may not reach inside the design), one
bank's ready threshold bit (only the timing of ready changes) and two scan
inversions in the control draw (the interface allows either polarity of a
chain); in the shard one bank's result buffer count, issue without result
room, and a sweep-slot condition in the control draw. The decks run on
sampled windows: 19 draws of the shard's DRC on the release layout passed
on 222 of its 361 windows between them (most of the rest lie over banks),
and three draws of the top's passed on 776 of 3,876 windows each. Equivalence of the stitched top leaves out the data
pins of the 64 lockup latches between the top chains and the shards, so the
shift paths rest on the gate-level scan runs. The timed gate-level runs
carry no OCV derate and no timed X-check. The statement's size estimates
(275,000 cells, 36 macros) assumed 8 banks of larger shards; at the chosen
`BANKS` = 10 the design has 44 macros and about 160,000 synthesized cells
(see the plan, Sizes and margins).

## RTL freeze

RTL freeze is declared with the RTL of commit `af927ce`, unchanged since,
and the bench of `5e683e2`. The frozen set is the interface
specification, the plan, the models, `rtl/`, `tb/`, the outline (shard
core 180.9 x 185.8 um; top die 750.06 x 500.04 um with the notch in its
north-east quadrant and the four shards R0, as `flow/rrm/outline.tcl` and
`flow/rrm/floorplan.tcl` derive them) and the pin order of
`flow/rrm_shard/pins.tcl` and `flow/rrm/pins.tcl`. After freeze an RTL
change needs a reason from a report, a review or a failing test, written in
its commit. The RTL has not changed since freeze. The bench gained tests
after it, each with its reason in its commit: checks against surviving
mutants (refresh forwarding on idle banks, the oldest-way choice, a result
pile-up in one shard), the shift workload run for IR drop in shift, and a
`scan_en` edge moved to the falling clock edge in the gate-level scan run.

## Documents

| document | content |
|---|---|
| `doc/interface.rst` | ports, registers, configuration packets, ordering, resets, TAP, BIST and scan |
| `doc/plan.rst` | the specification's plan: pipeline, memories, floorplan, clocking, sizes and margins |
| `doc/design_review.rst` | the review of the plan: failing cases, fixes and the runs that cover them |
| `doc/integration.rst` | the reference for chip integration: pins, clocks and modes, resets, budgets, supplies, test access and the hand-off views |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/README.rst` | the tools, their versions and which one runs each step |

## Building and testing

The project needs the installed `signoff` command, which is its sign-off;
only a `SIGNOFF PASS` from it counts as signed off. The synthesis, layout,
simulation and equivalence tools, and how the flow calls them, are
described in `tools/README.rst`.

| command | does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants of each level through `signoff`, both levels at full size through routing to GDS, equivalence of both final netlists, the floorplan, scan, feed-point and pin-table checks with their bad inputs, and early sign-off of each level |
| `make signoff` | every level from the committed files to GDS, the whole `signoff run` on each, the shift configurations, the own layout checks and gate-level runs with their bad inputs, and the hand-off views; `SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv` |
| `make release` | the release bars at each level, after `make signoff` |
| `make views` | the hand-off views of both levels under `build/L/views/` (GDS, LEF, Liberty and SPEF at three corners, netlist, each mode's SDC) |
| `make` | every result from the committed files |
| `make sim` | the bench runs on the simulator |
| `make model` | the Murphi models (outside CI) |
| `make place-rrm_shard`, `make place-rrm` | one level up to placement; other stages in `tools/README.rst` |
| `make checks`, `make check-cases` | flat timing, cell mix and clock tree, and their bad inputs |
| `make check-scan` | the scan chains of each level in both configurations, and the bad netlists |
| `make gate`, `make gate-sdf`, `make gate-bad`, `make gate-sdf-bad` | the gate-level runs on the final netlists, untimed and with SDF at SS and FF, and their bad inputs |
| `make signoff-shift` | power and IR drop in scan shift at each level |
| `make pin-table`, `make power-sources` | the generated pin table of the integration notes and the top's feed points for sign-off, from the layouts |

`build/` is the output folder. Continuous integration runs `bash .ci/run`,
which installs what it uses and calls `make ci`.
