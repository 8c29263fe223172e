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

### Building earlier releases

Release 1.1 is built from tag `v1.1`: `git checkout v1.1`, then `make
signoff SIGNOFF_ARGS=--record` with an empty build folder builds release
1.0's layouts and the monitor-mode ECO on them, as its README says.
Release 1.0 is built from tag `v1.0` in the same way.

## History

Each earlier release is described as it was stated. The make targets,
folders and configurations that it names (the ECO's stages, `eco/`,
`signoff/rrm_eco.toml`, `make views-1.0`) are those of its tag.

### Release 1.1

Release 1.1 is release 1.0 with monitor mode (configuration target 5,
which turns every drop miss into pass-and-mark), built as a functional ECO
on release 1.0's routed top. The frozen RTL, bench, constraints and flow
scripts are unchanged, so `make` rebuilds release 1.0 byte for byte. The
change is a patch in `eco/` that make applies to a copy of the RTL and
bench, and the ECO runs as make stages on the routed top (`make
eco-final`, `runs/eco_monitor_mode.rst`), with its own sign-off
configuration (`signoff/rrm_eco.toml`). The shard is release 1.0's.

Release 1.1 is built from commit `02dad5f` in a clean checkout with an
empty build folder. One `make signoff SIGNOFF_ARGS=--record` built release
1.0 (both levels) and the ECO from the committed files and gave `SIGNOFF
PASS` on `rrm_shard` (28 checks), `rrm` (29) and `rrm_eco` (30), with the
shift configurations, the ECO's scan check, the own checks and gate-level
runs on the ECO's netlist, and the views, in 2 h 46 min. Release 1.0's final
layouts came out byte for byte as before. The release bars on the ECO's
configuration (`signoff run signoff/rrm_eco.toml --release`) give
`SIGNOFF PASS rrm_eco: 31 passed` (the record check too). Nothing is in `signoff/pending`. Release 1.1 is signed
off. The figures below come from that run (`runs/eco_monitor_mode.rst`,
`runs/signoff/rrm_eco.txt`). The ECO's sign-off `frozen` check counts 53
cells added (at most 66, twice the change's 33 synthesized cells), none
removed or moved, 35 hold buffers given the low threshold voltage in place,
and 128 nets rerouted.

| target | limit | release 1.1 | run |
|---|---|---|---|
| egress keys accepted per 1000 cycles | at least 800 | 800 | bench, workload |
| ingress keys accepted per 1000 cycles | at least 800 | 800 | bench, workload |
| verdict latency without contention | at most 16 cycles | 15; 14 with and without `monitor` in the monitor test | bench, latency and monitor |
| monitor mode | as the interface specification states | every check of the monitor test passes; it fails on the frozen RTL and on four wrong designs | bench, monitor |
| BIST from the TAP, update to done | within 30,000 core cycles | 21,577 (RTL); done seen at the TAP poll 21,979 cycles after the update on the ECO's netlist, all 44 macros pass, also with SDF at SS and FF | bench, tap_reset; gate-level BIST runs |
| scan shift on the final netlists | every chain, both configurations | 80 parallel chains of 498 to 500 (top) and 715 to 716 (shard) cycles and 16 serial chains of 3,354 to 3,360, all 96 pass | gate-level scan runs, untimed and with SDF at SS and FF |
| no control output unknown after reset | four-state run from unknown state | passed (readies, verdict valid, scan outputs, TDO) | gate-level X-check |
| setup and hold, every mode, SS, TT and FF | no negative slack | shard: +9.7 ps setup, +9.1 ps hold; top: +6.8 ps setup (func and BIST at SS, `scan_in[13]`), +10.9 ps hold (FF); egress keys +8.2 ps, `egr_key[133]` +10.9 ps | sign-off slack |
| flat timing across the hierarchy | no negative slack | setup +13.2 ps at SS and hold +9.1 ps at FF between registers; port paths +6.8 ps setup and +10.9 ps hold; every mode | own flat timing check |
| static IR drop at the workload's power | shard 0.6%, top 1.8% | shard 0.24%; top 1.07% (VDD) and 1.00% (VSS) | sign-off ir |
| static IR drop in shift | shard 0.6%, top 1.8% | shard 0.049% on both rails; top 0.66% (VDD) and 0.61% (VSS) | sign-off ir on the shift configurations |
| DRC of the GDS | no class of error beyond a stock block's | no violation at either level (shard 73 of 361 windows, top 776 of 3,876 windows) | sign-off drc |
| outline, pins, placement | unchanged from release 1.0 | 0 changes to ports, pins, pin order, outline and placement | sign-off frozen |
| cells added, removed, moved | at most 66, 0, 0 | 53, 0, 0 | sign-off goals |
| outline | shard at most 34,410 um2, top at most 375,100 um2 | shard 34,401 um2, top 375,060 um2 | sign-off goals |
| SLVT share | at most 32% of cells | shard 7.0%, top 11.6% | own cell-mix check |
| hold buffers | under 7% of cell area | shard 3.9%, top 3.7% | own cell-mix check |
| shard utilization | 63% within a point | 63.8% | own cell-mix check |
| channels between partitions | at most 12 um | 5.4 um | top floorplan check (release 1.0; unchanged by the ECO) |
| clock skew at the registers | 5% of the period (33.6 ps) about the mean | shard 25.0 ps, top 41.3 ps, 58.5 ps over both levels (limit 67.2) | own clock check |
| shard registers against the top's mean | within 33.6 ps | +15.2 to +27.2 ps | own clock check |
| scan chains | 16 a level within 3%, lockups at every branch change | shard 714 to 715, top 497 to 499 flops a chain; 196 and 238 lockup latches on the chains | scan check |
| last netlist equal to the RTL | proved | the ECO's final netlist proved equal to the patched RTL; release 1.0's levels as before | equivalence in CI |
| mutants caught (all, control) | 26 of 30, 14 of 20 | 27 and 18 on the patched RTL; six hand-made mutants of the changed logic all caught | sign-off mutants; monitor test |
| coverage, lines and branches | 90% | 99.6% and 99.6% on the patched RTL | sign-off coverage |
| bench run time | under 40 s | 41.1 s in the whole run, beside the other runs of `make signoff` (32.0 s alone) | sign-off bench |
| CI | near 30 minutes | not yet measured with the ECO's bench and equivalence, which this release adds beside the other jobs; the landing before them took 1,376 s | `bash .ci/run` on a clean clone |

Every figure that touches an SRAM rests on the kit's typical-only SRAM
views and is an estimate, and so are the power and IR figures.

Closed in release 1.1: monitor mode with its specification, model, bench
test and review; the ECO's equivalence with the patched RTL (the first
layout reconnected a pin that release 1.0's repair had swapped, which the
proof found); the `scan_en` miss into the shards in shift that the flat
timing check showed on release 1.0 (-310.8 ps at SS, now met through
branches of its own); and both findings of the review of release 1.0: one
port reference for the chip, the top's sign-off and the flat check, and
the make-up of the `egr_key[133]` path. The egress keys' setup margin
rose from +3.1 ps to +8.2 ps (+10.9 ps at `egr_key[133]`), while the
ingress handle's fell from +12.6 ps to +9.7 ps, since the ECO's new
registers moved the port reference later (3.4 ps in its late arrival at
SS).

Open and known weaknesses of release 1.1: a mode write stalls the ingress
port for 9 cycles, so the bench cannot tell a design that applies
`monitor` a few cycles late from a correct one; two keys of one bucket are
always served in order, so the other order is exercised only by a key in
an idle bank overtaking; the first key after a core reset is a bypass
(the init walk clears the policy words), so the cleared register is seen
through a read and later drop misses; sign-off's mutant draw put no mutant
in the changed logic, which six hand-made mutants cover instead; the ECO's
three unused gates stay in place without an output; the bench's runs took 41.1 s in the ECO's whole run beside the other runs of `make signoff`, over the 40 s aim (32.0 s alone); CI with the ECO's bench and equivalence has not yet been timed. Release 1.0's open
items below stand for 1.1, except its thin egress key margin.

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

RTL freeze was declared for release 1.0 with the RTL of commit `af927ce`
and the bench of `5e683e2`. The frozen set is the interface
specification, the plan, the models, `rtl/`, `tb/`, the outline (shard
core 180.9 x 185.8 um; top die 750.06 x 500.04 um with the notch in its
north-east quadrant and the four shards R0, as `flow/rrm/outline.tcl` and
`flow/rrm/floorplan.tcl` derive them) and the pin order of
`flow/rrm_shard/pins.tcl` and `flow/rrm/pins.tcl`. After freeze an RTL
change needs a reason from a report, a review or a failing test, written in
its commit. Release 1.2 changed the RTL twice: the monitor-mode patch of
release 1.1, applied unchanged with its bench patch, and the macro clock
gates, whose reason is the power breakdown and whose review came first.
The bench is release 1.1's and is locked for release 1.2. The outline and
pin places are held by settings since release 1.2 (`SHARD_CORE_WIDTH`,
`SHARD_PIN_STARTS`, `SHARD_PIN_PITCH`), since the gates' cells would
otherwise have widened the shard's core by a site column and moved its
pins.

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
