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

Release 1.2 is a power recovery, built in full from the RTL. Release 1.1's
monitor mode is folded into the RTL and bench, so the ECO's make stages,
`eco/` and its sign-off configuration are retired, and the scan enable
branches that the ECO added for the shards are part of the top's own
flow. Every SRAM macro has a clock gate that opens only for its accesses
(the power recovery record, `runs/power_recovery.rst`, and the design
review, Release 1.2: macro clock gates). Power on the workload fell by
37.9% a shard and 36.7% for the block, against locked goals of 5% and an
aim of 10%.

Release 1.2 is built from commit `025c1f0` in a clean checkout with an
empty build folder. One `make signoff SIGNOFF_ARGS=--record`, run in one
piece, built both levels from the committed files and gave `SIGNOFF PASS`
on `rrm_shard` (28 checks) and `rrm` (29), with the shift configurations,
the own checks, the gate-level runs with their bad inputs and the views,
in 1 h 52 min 47 s. The release bars (`make release`'s two runs, run side
by side on that build) give `SIGNOFF PASS rrm_shard: 29 passed` and
`SIGNOFF PASS rrm: 30 passed`, the record check included. Nothing is in
`signoff/pending`. Release 1.2 is signed off at both levels. The
figures below come from those runs (`runs/signoff.csv`,
`runs/signoff/rrm.txt`, `runs/signoff/rrm_shard.txt`) and from `make
check-scan`, `make check-top-floorplan`, the power breakdowns and `make
port-margins` (added after `025c1f0`, a report that reads the run) on the
same build.

| target | limit | release 1.1 | release 1.2 | run |
|---|---|---|---|---|
| power at TT on the workload | goals: shard at most 77.0 mW, block at most 353.9 mW; aim 73.0 and 335.3 mW | shard 81.1 mW, block 372.6 mW | shard 50.385 mW (-37.9%), block 235.808 mW (-36.7%) with four shards at 50.385 mW | sign-off power and goals |
| power in scan shift | none (release 1.1's for comparison) | shard 49.9 mW, block 228.3 mW | shard 49.60 mW, block 227.25 mW | sign-off power on the shift configurations |
| egress keys accepted per 1000 cycles | at least 800 | 800 | 800 | bench, workload |
| ingress keys accepted per 1000 cycles | at least 800 | 800 | 800 | bench, workload |
| verdict latency without contention | at most 16 cycles | 15 | 15 | bench, latency and monitor |
| monitor mode | as the interface specification states | every check of the monitor test passes | every check of the monitor test passes, at both levels' bench runs | bench, monitor |
| BIST from the TAP, update to done | within 30,000 core cycles | 21,577 (RTL); 21,979 at the TAP poll on the netlist | 21,577 (RTL); done seen at the TAP poll 21,979 cycles after the update on the final netlists, all 44 macros pass, also with SDF at SS and FF | bench, tap_reset; gate-level BIST runs |
| scan shift on the final netlists | every chain, both configurations | 80 parallel chains of 498 to 500 (top) and 715 to 716 (shard) cycles and 16 serial chains of 3,354 to 3,360, all 96 pass | 80 parallel chains of 498 to 499 (top) and 715 to 716 (shard) cycles and 16 serial chains of 3,354 to 3,358, all 96 pass | gate-level scan runs, untimed and with SDF at SS and FF |
| no control output unknown after reset | four-state run from unknown state | passed | passed (readies, verdict valid, scan outputs, TDO) | gate-level X-check |
| setup and hold, every mode, SS, TT and FF | no negative slack | shard +9.7 ps and +9.1 ps; top +6.8 ps and +10.9 ps | shard +5.1 ps setup (`lkp_fp[1]`), +6.8 ps hold; top +6.3 ps setup (func and BIST at SS, `egr_key[62]`), +16.9 ps hold (FF); shift setup 0 from latch borrowing, as before | sign-off slack |
| input margins at SS | no negative slack | egress keys +8.2 ps, ingress handle +9.7 ps | egress keys +6.3 ps (`egr_key[62]`), ingress keys +24.2 ps, ingress handle +35.3 ps, scan inputs +15.8 ps | `make port-margins` on sign-off's timing inputs |
| flat timing across the hierarchy | no negative slack | setup +13.2 ps at SS and hold +9.1 ps at FF between registers; port paths +6.8 and +10.9 ps | setup +19.0 ps at SS and hold +6.8 ps at FF between registers; port paths +6.3 ps setup and +18.3 ps hold; shift port paths +30.0 ps (`scan_in[53]` through a shard's lockup); every mode | own flat timing check |
| static IR drop at the workload's power | shard 0.6%, top 1.8% | shard 0.24%; top 1.07% and 1.00% | shard 0.38% (VDD) and 0.35% (VSS); top 0.87% and 0.85% | sign-off ir |
| static IR drop in shift | shard 0.6%, top 1.8% | shard 0.049%; top 0.66% and 0.61% | shard 0.060% and 0.052%; top 0.66% and 0.61% | sign-off ir on the shift configurations |
| DRC of the GDS | no class of error beyond a stock block's | no violation | no violation at either level (shard 73 of 361 windows, top 776 of 3,876 windows) | sign-off drc |
| outline | shard at most 34,410 um2, top at most 375,100 um2 | shard 34,401 um2, top 375,060 um2 | shard 34,401 um2, top 375,060 um2; pins, pin order and shard places unchanged (the committed pin table matches the layouts) | sign-off goals; pin-table check |
| SLVT share | at most 32% of cells | shard 7.0%, top 11.6% | shard 5.6%, top 9.0% | own cell-mix check |
| hold buffers | under 7% of cell area | shard 3.9%, top 3.7% | shard 2.8%, top 5.8% | own cell-mix check |
| shard utilization | 63% within a point | 63.8% | 63.6% | own cell-mix check |
| channels between partitions | at most 12 um | 5.4 um | 5.4 um; shards R0 at release 1.0's places | top floorplan check on the release build |
| clock skew at the registers | 5% of the period (33.6 ps) about the mean | shard 25.0 ps, top 41.3 ps, 58.5 ps over both levels (limit 67.2) | shard 29.2 ps, top 46.5 ps, 46.5 ps over both levels (limit 67.2) | own clock check |
| shard registers against the top's mean | within 33.6 ps | +15.2 to +27.2 ps | -1.2 to +10.2 ps | own clock check |
| scan chains | 16 a level within 3%, lockups at every branch change | shard 714 to 715, top 497 to 499 flops a chain | shard 714 to 715, top 497 to 498 flops a chain; 196 and 237 lockup latches on the chains | scan check |
| last netlist equal to the RTL | proved | proved | proved at both levels on the final netlists | sign-off equiv at both levels; equivalence of both final netlists in CI |
| mutants caught (all, control) | 26 of 30, 14 of 20 | 27 and 18 | top 27 and 18, shard 28 and 19 | sign-off mutants |
| coverage, lines and branches | 90% | 99.6% and 99.6% | top 99.6% and 99.6%, shard 100% and 100% | sign-off coverage |
| bench run time | under 40 s | 41.1 s in the whole run (32.0 s alone) | top 44.6 s, shard 39.6 s in the whole runs, beside the other runs of `make signoff` (top 35.5 s and shard 38.8 s in the release runs, which ran side by side) | sign-off bench |
| CI | near 30 minutes | not measured | 17 min 20 s (1,040 s), passed, on commit `413bfe1` with an empty HOME; the landing after it changes only documents | `bash .ci/run` on a clean clone |

Every figure that touches an SRAM rests on the kit's typical-only SRAM
views and is an estimate, and so are the power and IR figures, which
count each SRAM at its stated power on top of its view.

Closed in release 1.2: the power recovery at both levels, past the aim;
the fold of monitor mode into the RTL and bench, with the monitor test in
both levels' bench runs; the retirement of the ECO from make, CI and
sign-off; the scan enable branches in the top's own flow, with which the
flat check passes every port path in shift (+30.0 ps at SS); the design
review of the macro clock gates before their RTL (cases G1 to G3), and
the init walk after a reset, now timed in BIST mode; the review of
release 1.1's findings 1 (CI is timed above, both final netlists proved
equivalent in it), 2 (the branches) and 5 (the bench's time is recorded
above).

Open and known weaknesses of release 1.2:

- The bench's runs took 44.6 s in the top's whole run, over the 40 s
  aim, and 39.6 s in the shard's. The bench is locked for this release.
- Sign-off's `rtl` check at the top (the synthesized netlist against the
  RTL) proves 24,961 of its 25,009 compare points and rests 48, bits of
  `u_egress_hash.bucket_part_q`, on 20,000 random cycles; it passes, and
  its note says it is not a full proof. The final netlists' `equiv` check
  carries no such note.
- The top's insertion grew from 550.5 to 590.0 ps at SS, since the
  shards' insertion grew by 18.5 ps behind the macro gates and the top
  balances to them. With it the top's hold buffers grew from 3.7% to 5.8%
  of its cell area and the egress keys' setup margin fell from +8.2 to
  +6.3 ps. Finding 3 of the review of release 1.1 (the key inputs' hold
  buffering) is therefore not closed; the shorter top insertion that would
  close it is listed in the power record as cause 3 and was not tried.
- Margins are smaller than release 1.1's at the shard (setup +5.1 ps
  against +9.7, hold +6.8 against +9.1) and at the egress keys; hold
  between registers in the flat check is +6.8 ps at FF (+9.1 in release
  1.1).
- The bank gates open in 24% of cycles where the macros are accessed in
  12.6%, since the enable is a registered superset; an exact enable would
  save about 18 mW for the block. Ungated register groups (about 11 mW)
  and the clock tree (about 5 mW) stay as they were.
- The shard's static IR drop at the workload rose from 0.24% to 0.38%,
  under its 0.6% share; its cause was not analysed.
- Mutant survivors: at the top the five of release 1.1 (finding 4 of its
  review: an inverted clock-gate clock on one lookup queue entry, shard
  2's BIST done stuck at 1, a credit threshold bit, two scan inversions);
  in the shard one bank's result buffer count and a sweep-slot condition
  in the control draw, as before, and a new one, bank 4's `sweep_gap[2]`
  stuck at 1 in the term that opens the macro's gate for a sweep step,
  which changes only power. The bench is locked, so none gets a better
  test in this release.
- The enable rates of ungated register groups in the breakdown are read
  from their outputs' changes, a lower bound of the enable rate.
- A top sign-off run that leaves out the shard's whole run counts the
  shards at 0 mW; only whole runs give the block's power.

Release 1.1's other open items (a mode write's 9-cycle stall of the
ingress port, the order of two keys of one bucket, the bypass after a core
reset) and release 1.0's (sampled DRC windows, the lockup latches' data
pins left out of the top's equivalence, no OCV derate in the timed
gate-level runs, the statement's size estimates) stand for 1.2.

## Releases

Release 1.2 was built from commit `025c1f0`, and its tag `v1.2` is at
commit `caf3f24`, which adds only records, documents and the input margins
report. Release 1.1 was built from commit `02dad5f` (tag `v1.1` at
`bf4b248`) and release 1.0 from commit `20c131b` (tag `v1.0` at
`2b339cd`). A clone may carry the branch without its tags, so a release is
checked out by the commit of its tag, for example `git checkout bf4b248`
for release 1.1. In that checkout, `make signoff SIGNOFF_ARGS=--record`
with an empty build folder builds the release, as its README says. The
release history (`doc/releases.rst`) gives the earlier releases' targets
and open items, how each is built, and the RTL freeze.

## Documents

| document | content |
|---|---|
| `doc/interface.rst` | ports, registers, configuration packets, ordering, resets, TAP, BIST and scan |
| `doc/plan.rst` | the specification's plan: pipeline, memories, floorplan, clocking, sizes and margins |
| `doc/design_review.rst` | the review of the plan: failing cases, fixes and the runs that cover them |
| `doc/integration.rst` | the reference for chip integration: pins, clocks and modes, resets, budgets, supplies, test access and the hand-off views |
| `doc/releases.rst` | the release history: each release's commit and tag, how to build it, the targets and open items of earlier releases, and the RTL freeze |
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
| `make signoff` | both levels from the committed files to GDS, the whole `signoff run` on each, the shift configurations, own checks and gate-level runs with their bad inputs, and the hand-off views; `SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv` |
| `make release` | the release bars at each level, after `make signoff` |
| `make views` | the hand-off views of both levels, under `build/rrm_shard/views/` and `build/rrm/views/` (GDS, LEF, Liberty and SPEF at three corners, netlist, each mode's SDC) |
| `make` | every result from the committed files |
| `make sim` | the bench runs on the simulator |
| `make model` | the Murphi models (outside CI) |
| `make place-rrm_shard`, `make place-rrm` | one level up to placement; other stages in `tools/README.rst` |
| `make checks`, `make check-cases` | flat timing, cell mix and clock tree, and their bad inputs |
| `make check-scan` | the scan chains of each level in both configurations, and the bad netlists |
| `make check-top-floorplan` | the top's outline, notch, shard places, channels and policy SRAM row, and its bad cases |
| `make gate`, `make gate-sdf`, `make gate-bad`, `make gate-sdf-bad` | the gate-level runs on the final netlists, untimed and with SDF at SS and FF, and their bad inputs |
| `make signoff-shift` | power and IR drop in scan shift at each level |
| `make power-breakdown-rrm_shard`, `make power-breakdown-rrm` | power at TT on the workload by category, unit, register group and macro, from the level's sign-off run, into `build/power/` |
| `make port-margins` | the top's worst setup and hold slack from each input bus, read on the top's sign-off run |
| `make pin-table`, `make power-sources` | the generated pin table of the integration notes and the top's feed points for sign-off, from the layouts |

`build/` is the output folder. Continuous integration runs `bash .ci/run`,
which installs what it uses and calls `make ci`.
