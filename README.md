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

![routed top, release 1.3](runs/pictures/rrm_final.png)

## Status

Release 1.3 is the block's 1.6 GHz speed grade, built in full from the
RTL at 625 ps in the functional and BIST modes, as a drop-in faster part:
the outline, pins, pin order, ports, function, test and bench are release
1.2's, and a part that closes at 625 ps also serves at 1.488 GHz. The RTL
is unchanged. Release 1.2's flow at 625 ps missed only on the top's port
paths, because each pays about a tenth of the clock insertion delay to the
derates at SS and again at FF, and the top's insertion was 590 ps. Every
clock cell of both levels is now SLVT and the shard clock pins are taken
off the net before the top's tree is built, which brings the top's
insertion to 421.9 ps and the shard's to 234.4 ps (the speed grade
record, `runs/speed_grade.rst`, and the design review, Release 1.3: clock
structure at 625 ps).

Release 1.3 is built from commit `5e2af6b` in a clean checkout with an
empty build folder. One `make signoff SIGNOFF_ARGS=--record`, run in one
piece, built both levels from the committed files and gave `SIGNOFF PASS
rrm_shard: 28 passed` and `SIGNOFF PASS rrm: 29 passed` at 625 ps, with the
shift configurations, the own checks and the gate-level runs with their
bad inputs, in 1 h 40 min 23 s. The release bars (`signoff run --release` at each level on that build, the shard's by `make release` and the top's with its own output folder) give `SIGNOFF PASS rrm_shard: 29 passed` and `SIGNOFF PASS rrm: 30 passed`, the record check included, and release 1.3 is signed off at both levels. Nothing is in `signoff/pending`.
The figures below come from those runs (`runs/signoff.csv`,
`runs/signoff/rrm.txt`, `runs/signoff/rrm_shard.txt`) and from `make
port-margins`, `make check-scan` and `make check-top-floorplan` on the same
build.

| target | limit | release 1.2 (672 ps) | release 1.3 (625 ps) | run |
|---|---|---|---|---|
| setup and hold, every mode, SS, TT and FF | no negative slack | shard +5.1 ps and +6.8 ps; top +6.3 ps and +16.9 ps | shard +16.3 ps setup (`lkp_fp`), +6.5 ps hold; top +10.2 ps setup (func and BIST at SS, egress keys), +17.2 ps hold (FF); shift setup 0 from latch borrowing, as before | sign-off slack |
| input margins at SS | no negative slack | egress keys +6.3 ps, ingress keys +24.2 ps, ingress handle +35.3 ps, scan inputs +15.8 ps | egress keys +10.2 ps (`egr_key[95]`), ingress keys +12.9 ps, ingress handle +12.8 ps, `vrd_ready` +15.3 ps, scan inputs +40.5 ps; hold at FF from the egress keys +23.9 ps | `make port-margins` on sign-off's timing inputs |
| flat timing across the hierarchy | no negative slack | setup +19.0 ps at SS and hold +6.8 ps at FF between registers; port paths +6.3 and +18.3 ps; shift port paths +30.0 ps | setup +28.1 ps at SS and hold +6.5 ps at FF between registers; port paths +10.3 ps setup and +22.9 ps hold; shift port paths +92.2 ps (`scan_in[71]`); every mode | own flat timing check |
| clock insertion at SS | none (release 1.2's for comparison) | top 590.0 ps, shard 324.5 ps | top 421.9 ps, shard 234.4 ps (planned 300 ps) | sign-off clocks; own clock check |
| clock skew at the registers | 5% of the period about the mean (31.25 ps at 625 ps) | shard 29.2 ps, top 46.5 ps, 46.5 ps over both levels (limit 67.2) | shard 24.8 ps, top 24.4 ps, 37.6 ps over both levels (limit 62.5) | own clock check |
| shard registers against the top's mean | within 5% of the period | -1.2 to +10.2 ps | +9.7 to +15.6 ps (limit 31.2) | own clock check |
| power at TT on the workload | goals: shard at most 53.0 mW, block at most 248.7 mW | shard 50.385 mW, block 235.808 mW | shard 51.863 mW, block 243.075 mW with four shards at 51.863 mW (workload window 22,888 ns) | sign-off power and goals |
| power in scan shift | none (release 1.2's for comparison) | shard 49.60 mW, block 227.25 mW | shard 50.51 mW, block 231.12 mW | sign-off power on the shift configurations |
| egress and ingress keys accepted per 1000 cycles | at least 800 each | 800 and 800 | 800 and 800 | bench, workload |
| verdict latency without contention | at most 16 cycles | 15 (10.1 ns) | 15 (9.4 ns) | bench, latency and monitor |
| BIST from the TAP, update to done | within 30,000 core cycles | 21,577 (RTL); 21,979 at the TAP poll on the netlist | 21,693 (RTL); done seen at the TAP poll 22,061 cycles after the update on the final netlists at 625 ps, all 44 macros pass, also with SDF at SS and FF | bench, tap_reset; gate-level BIST runs |
| scan shift on the final netlists | every chain, both configurations | all 96 pass | 80 parallel chains of 498 to 499 (top) and 715 to 716 (shard) cycles and 16 serial chains of 3,354 to 3,358, all 96 pass, untimed and with SDF at SS and FF | gate-level scan runs |
| no control output unknown after reset | four-state run from unknown state | passed | passed | gate-level X-check |
| static IR drop at the workload's power | shard 0.6%, top 1.8% | shard 0.38% and 0.35%; top 0.87% and 0.85% | shard 0.31% (VDD) and 0.28% (VSS); top 1.09% and 0.98% | sign-off ir |
| static IR drop in shift | shard 0.6%, top 1.8% | shard 0.060% and 0.052%; top 0.66% and 0.61% | shard 0.057% and 0.053%; top 0.67% and 0.62% | sign-off ir on the shift configurations |
| DRC of the GDS | no class of error beyond a stock block's | no violation | no violation at either level (shard 73 of 361 windows, top 776 of 3,876 windows) | sign-off drc |
| outline | shard at most 34,410 um2, top at most 375,100 um2 | shard 34,401 um2, top 375,060 um2 | shard 34,401 um2, top 375,060 um2; pins, pin order and shard places unchanged (the committed pin table matches the layouts) | sign-off goals; pin-table check; top floorplan check |
| SLVT share | at most 32% of cells | shard 5.6%, top 9.0% | shard 12.7%, top 13.3% | own cell-mix check |
| hold buffers | under 7% of cell area | shard 2.8%, top 5.8% | shard 2.3%, top 4.5% | own cell-mix check |
| shard utilization | 63% within a point | 63.6% | 63.8% | own cell-mix check |
| scan chains | 16 a level within 3%, lockups at every branch change | shard 714 to 715, top 497 to 498 flops a chain | shard 714 to 715, top 497 to 498 flops a chain; 196 and 238 lockup latches | scan check |
| last netlist equal to the RTL | proved | proved | proved at both levels on the final netlists | sign-off equiv; equivalence in CI |
| mutants caught (all, control) | 26 of 30, 14 of 20 | top 27 and 18, shard 28 and 19 | top 27 and 18, shard 28 and 19 | sign-off mutants |
| coverage, lines and branches | 90% | top 99.6%, shard 100% | top 99.6% and 99.6%, shard 100% and 100% | sign-off coverage |
| bench run time | under 40 s | top 44.6 s, shard 39.6 s | top 35.9 s, shard 45.3 s in the whole runs | sign-off bench |
| CI | near 30 minutes | 17 min 20 s | 19 min 44 s on a clean clone of `5e2af6b` and 20 min 50 s on `5134b14` with the extra bench, both passed with an empty HOME, beside the release runs | `bash .ci/run` |

Every figure that touches an SRAM rests on the kit's typical-only SRAM
views and is an estimate, and so are the power and IR figures, which
count each SRAM at its stated power on top of its view.

Open items and weaknesses:

- The shard's bench run took 45.3 s in the whole run, over the 40 s aim
  (the top's 35.9 s). The bench is locked.
- Hold between registers in the flat check is +6.5 ps at FF (inside
  shard 1's bank 6), under release 1.2's +6.8 ps, and the shard's own hold
  is +6.5 ps. The clock gates stay RVT `ICGx1` in SLVT trees, so gated
  branches track the tree less well between corners (design review, case
  S3).
- The ingress key and handle inputs have less setup margin than in
  release 1.2 (+12.9 and +12.8 ps against +24.2 and +35.3 ps), since
  every input budget is 7% shorter.
- The trunks are padded at SS alone, and the shards' registers stand
  +9.7 to +15.6 ps from the top's mean at SS (design review, case S2).
- The top's static IR drop at the workload rose from 0.87% to 1.09%
  (limit 1.8%), with its peak at a tree buffer of the SLVT clock tree
  (`clkbuf_4_1__f_clk`). The shard's peak is 0.31% at the supply pins of
  its leaf clock buffers (`clkbuf_leaf_13_clk` at 151.1, 104.5 um), whose
  rail segments carry a buffer that switches every cycle. The mean drop
  over any 20 um tile of the shard stays under 0.14 mV (0.02%), and the
  headroom to the shard's 0.6% share is 0.29 points. Release 1.2's shard
  peak (0.38%) was a tree buffer at a row end beside a bank macro.
- Mutant survivors of the locked bench: at the top the five of release 1.2
  (an inverted clock-gate clock on one lookup queue entry, shard 2's BIST
  done stuck at 1, a credit threshold bit, two scan inversions), in the
  shard bank 8's result buffer count and two power-only or one-cycle
  changes of the sweep. A bench beside the locked one
  (`tests/bench/rrm_pileup_tb.sv`, added after `5e2af6b` and not in the
  release bars) catches the result buffer count. Each of the others is
  listed with its reason in the speed grade record.
- The top's sign-off rtl check rests 53 of 25,010 compare points of
  `u_egress_hash.bucket_part_q` on random cycles (48 in release 1.2).
- A partial top sign-off run counts the shards at 0 mW; only whole runs
  give the block's power.

Release 1.2's other open items (doc/releases.rst) stand for 1.3.

## Releases

Release 1.3 is built from commit `5e2af6b`, and its tag `v1.3` is on the
later commit that adds its records and documents. Release 1.2 was built
from commit `025c1f0`, and its tag `v1.2` is at commit `caf3f24`, which
adds only records, documents and the input margins report. Release 1.1
was built from commit `02dad5f` (tag `v1.1` at `bf4b248`) and release 1.0
from commit `20c131b` (tag `v1.0` at `2b339cd`). A clone may carry the
branch without its tags, so a release is checked out by its commit, for
example `git checkout 5e2af6b` for release 1.3 or `git checkout bf4b248`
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
