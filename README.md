# Valdivia-RRM

Valdivia-RRM is the reflection-amplification response matcher of a
DDoS-scrubbing line card. The egress pipe records every outgoing UDP request
in a table of four-way buckets, and the ingress pipe looks up every inbound
UDP response. A response of a reflection-prone port class that matches no
live request gets its customer's miss action on the verdict port. The block
is built in ASAP7 at 1.6 GHz (625 ps) as a top level `rrm` with four
hardened `rrm_shard` partitions, each holding ten 256x128 bank SRAMs, and
four 2048x39 policy SRAMs at the top (44 macros). It has full scan, March C-
BIST on every macro and an IEEE 1149.1 TAP.

![routed top, release 1.5](runs/pictures/rrm_final.png)

## Status

Release 1.5 is release 1.4's RTL laid out again at both levels, with the
shard's hold repaired by the kit's hold buffers (`HB1xp67` to `HB4xp67`),
which give hold repair about twice the delay of a BUF for the area. The
shard's utilization falls from 64.16% to 63.85%, within its target, and
its hold buffers from 2.8% to 1.6% of the cell area (the record of shard
hold buffers, `runs/hold_buffers.rst`). RTL, function, outline, pins, ports
and budgets are release 1.4's. After release 1.4 the interface
specification and the plan were also corrected where they misstated the
design or left a reader of the ports to guess (verdict latency by kind,
the edges of a core reset, the epoch count after reset, counter 7, ignored
fields and the answers' data bits), with figures from a port-level probe
outside the bench. The latency run now reports each verdict kind's range.

Release 1.5 is built from commit `bbb52cc` in a clean checkout with an
empty build folder. One `make signoff SIGNOFF_ARGS=--record` built both
levels from the committed files and gave `SIGNOFF PASS rrm_shard: 28
passed` and `SIGNOFF PASS rrm: 29 passed` at 625 ps, with the shift
configurations and the views, in 1 h 32 min 26 s. Its own checks stopped at
one bad case of the flat timing check, whose named late register stood
0.31 ps from the mean clock arrival in the new top layout, so the case
passed. The case now names the top's latest register (commit `a16bbfe`),
and `make own-checks` on the same build then passed in full: every check,
every gate-level run and every bad input failing as expected. So release
1.5 is signed off by `signoff` at both levels and by its own checks, but
the own checks did not pass inside the one `make signoff`.
The release bars on that build (`signoff run --release` at each level, the
record comparison included) give `SIGNOFF PASS rrm_shard: 29 passed` and
`SIGNOFF PASS rrm: 30 passed`, with DRC on 73 of the shard's 361 windows
and 776 of the top's 3,876.
Nothing is in `signoff/pending`. The figures below come from those runs
(`runs/signoff.csv`, `runs/signoff/rrm.txt`, `runs/signoff/rrm_shard.txt`)
and from `make port-margins` and the own checks on the same build.

| target | limit | release 1.4 | release 1.5 | run |
|---|---|---|---|---|
| setup and hold, every mode, SS, TT and FF | no negative slack | shard +10.8 ps setup, +4.9 ps hold; top +12.4 ps setup, +17.1 ps hold | shard +13.6 ps setup (`ins_bank` input, SS), +2.0 ps hold (FF, `sweep_interval` and `ins_fp` inputs); top +11.1 ps setup (func and BIST at SS, egress keys), +14.7 ps hold (FF); shift setup 0 from latch borrowing, as before | sign-off slack |
| input margins at SS | no negative slack | egress keys +12.4 ps, ingress keys +30.1 ps, handle +28.5 ps, `vrd_ready` +20.6 ps, scan inputs +30.7 ps | egress keys +11.1 ps (`egr_key[172]`), ingress keys +23.0 ps, handle +29.1 ps, `vrd_ready` +25.9 ps, scan inputs +31.1 ps | `make port-margins` |
| flat timing across the hierarchy | no negative slack | registers +21.1 ps (SS) and +6.0 ps hold (FF); ports +12.5 and +19.9 ps; shift ports +129.0 ps | registers +18.6 ps (SS) and +8.5 ps hold (FF); ports +11.1 ps setup and +14.7 ps hold; shift ports +134.2 ps (`scan_in[50]`); every mode | own flat timing check |
| clock insertion at SS | none | top 423.7 ps, shard 241.2 ps | top 419.6 ps, shard 239.2 ps | sign-off clocks; own clock check |
| clock skew at the registers | 5% of the period about the mean (31.25 ps) | shard 24.6 ps, top 36.3 ps, 46.0 ps over both levels (limit 62.5) | shard 22.3 ps, top 22.1 ps, 42.5 ps over both levels (limit 62.5) | own clock check |
| shard registers against the top's mean | within 31.2 ps | +13.1 to +23.0 ps | +12.5 to +25.5 ps | own clock check |
| power at TT on the workload | goals: shard at most 53.0 mW, block at most 248.7 mW | shard 52.185 mW, block 244.181 mW | shard 52.181 mW, block 244.432 mW with four shards at 52.181 mW (workload window 22,888 ns) | sign-off power and goals |
| power in scan shift | none | shard 50.73 mW, block 231.96 mW | shard 50.48 mW, block 231.30 mW | sign-off power on the shift configurations |
| egress and ingress keys accepted per 1000 cycles | at least 800 each | 800 and 800 | 800 and 800 | bench, workload |
| verdict latency without contention | at most 16 cycles | 15 (9.4 ns) for single keys; 16 at most beside busy banks | the same; by kind, hits and misses 14 to 15 cycles (15 behind a sweep write-back), bypasses 8 | bench, latency and bank_latency |
| responses to live requests after a class-table write | none dropped | none dropped | none dropped | bench, class_changes |
| BIST status read through a core reset | done 0, or done 1 with the run's fail bits | 0 of 1,658 captures bad | 0 of 1,658 (CI of `ab625ca`, same RTL) | `make bist-status-bench` |
| BIST from the TAP, update to done | within 30,000 core cycles | 21,693 (RTL); 22,061 on the final netlists | 21,693 (RTL); done seen at the TAP poll 22,061 cycles after the update on the final netlists, all 44 macros pass, also with SDF at SS and FF | bench, tap_reset; gate-level BIST runs |
| scan shift on the final netlists | every chain, both configurations | all 96 pass | all 96 pass, untimed and with SDF at SS and FF | gate-level scan runs |
| no control output unknown after reset | four-state run from unknown state | passed | passed | gate-level X-check |
| static IR drop at the workload's power | shard 0.6%, top 1.8% | shard 0.31% and 0.30%; top 0.98% and 0.97% | shard 0.35% (VDD) and 0.30% (VSS); top 1.14% and 0.85% | sign-off ir |
| static IR drop in shift | shard 0.6%, top 1.8% | shard 0.073% and 0.062%; top 0.87% and 0.83% | shard 0.066% and 0.074%; top 0.86% and 0.82% | sign-off ir on the shift configurations |
| DRC of the GDS | no class of error beyond a stock block's | no violation | no violation at either level | sign-off drc |
| outline | shard at most 34,410 um2, top at most 375,100 um2 | shard 34,401 um2, top 375,060 um2 | unchanged; the committed pin table matches the layouts | sign-off goals; pin-table check |
| SLVT share | at most 32% of cells | shard 12.7%, top 12.5% | shard 16.0%, top 11.0% | own cell-mix check |
| hold buffers | under 7% of cell area | shard 2.8%, top 3.3% | shard 1.6%, top 3.4% | own cell-mix check |
| shard utilization | 63% within a point | 64.16% (missed) | 63.85% | own cell-mix check |
| last netlist equal to the RTL | proved | proved | proved at both levels on the final netlists | sign-off equiv |
| mutants caught (all, control) | 26 of 30, 14 of 20 | top 26 and 18, shard 29 and 19 | top 26 and 18; shard 28 and 19 by its own bench, 29 with the pileup bench | sign-off mutants |
| coverage, lines and branches | 90% | top 99.7% and 99.6%, shard 100% | top 99.7% and 99.6%, shard 100% and 100% | sign-off coverage |
| bench run time | under 40 s | top 25.2 s, shard 25.9 s | top 23.4 s, shard 25.7 s in the whole runs | sign-off bench |
| CI | near 30 minutes | 17 min 30 s | 15 min 41 s on a clean clone of `ba60127` (release 1.5's records) with an empty HOME, passed | `bash .ci/run` |

Every figure that touches an SRAM rests on the kit's typical-only SRAM
views and is an estimate, and so are the power and IR figures, which
count each SRAM at its stated power on top of its view.

Open items and weaknesses:

- The shard's hold margin at sign-off is +2.0 ps at FF, on input ports
  timed from a launch at the mean clock arrival with no outside delay; in
  the flat check of both levels these paths have at least +8.5 ps.
- The flat check's late-reference bad case names a register of the
  current layout; another layout can put it near the mean again, as
  happened in this release run.
- The reset edges, counter 7's rules and the other port figures that the
  specification now states were measured with a port-level probe outside
  the bench. The bench checks the reset edges only within looser bounds
  (no ready from the fourth edge, no verdict after the twelfth, no ready
  before the init walk's length has passed).
- A pending change's 16-cycle margins at both ends (design review, case F2)
  are shown by reasoning and by the bench against the model's windows; no
  run forces the race.
- Every class change takes a queue entry, so a narrowing of a class entry
  can be answered busy while four changes are queued (case F3).
- Verdicts leave in packet order, so a key on an uncontended bank behind a
  late packet leaves after it; the bound holds when the packet ahead leaves
  by `t + 15`.
- A BIST restart after a core reset, and the release of the fail bits,
  wait for four `tck` edges, so they wait while `tck` is stopped.
- Mutant survivors: at the top four of the draw over all modules (the
  shard output's arrival priority stuck off, a bit of a bank's recent-slot
  register, an inverted clock-gate clock on one lookup queue entry, shard
  2's BIST done stuck at 1) and two scan inversions; in the shard one
  sweep-gap bit and one sweep-open inversion. The two prompt-logic
  survivors show only when a sweep write-back delays a lookup of an idle
  bank while results of other banks arrive in the same cycle, and have no
  test yet.
- The top's sign-off rtl check rests 50 of 25,484 compare points of
  `u_egress_hash.bucket_part_q` on random cycles.
- A partial top sign-off run counts the shards at 0 mW; only whole runs
  give the block's power.

Release 1.4's and 1.3's open items that this release does not change
stand (`doc/releases.rst`).

## Releases

Release 1.5 is built from commit `bbb52cc`, and its tag `v1.5` is on the
later commit that adds its records and documents. Release 1.4 was built
from commit `e472a2a`, and its tag `v1.4` is at commit `8de21ac`. Release 1.3 was built
from commit `5e2af6b`, and its tag `v1.3` is at commit `c425d7d`. Release 1.2 was built
from commit `025c1f0`, and its tag `v1.2` is at commit `caf3f24`, which
adds only records, documents and the input margins report. Release 1.1
was built from commit `02dad5f` (tag `v1.1` at `bf4b248`) and release 1.0
from commit `20c131b` (tag `v1.0` at `2b339cd`). A clone may carry the
branch without its tags, so a release is checked out by its commit, for
example `git checkout 8de21ac` for release 1.4 or `git checkout bf4b248`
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
