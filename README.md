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

![placed top](runs/pictures/rrm_placed.png)

## Status

The design is not signed off. It is synthesized and placed at full size
at both levels, and placed timing meets 672 ps at SS. Clock trees, scan
stitching, routing of the top, GDS and the full sign-off have not been run.
The figures below come from the runs named, on commit `ca1324e` (layout)
and `8f20b0e` (bench and mutants); `runs/` holds their records.

| target | limit | measured | run |
|---|---|---|---|
| egress keys accepted per 1000 cycles | at least 800 | 800 | bench, workload |
| ingress keys accepted per 1000 cycles | at least 800 | 800 | bench, workload |
| verdict latency without contention | at most 16 cycles | 15 | bench, latency |
| BIST from the TAP, update to done | within 30,000 core cycles | 21,578 (RTL, not yet the final netlist) | bench, tap_reset |
| placed WNS at SS, shard | no worse than -34 ps (5% of 672) | +22.0 ps, TNS 0 | shard placement run 7 |
| placed WNS at SS, top | no worse than -34 ps | +41.1 ps, TNS 0 | top placement run 3 |
| shard utilization | 63% | 62.8% | shard placement run 7 |
| channels between partitions | at most 12 um | 5.4 um | top placement run 3 |
| last netlist equal to the RTL | proved | proved: shard final, top placed | CI flow |
| mutants caught (all, control) | 26 of 30, 14 of 20 | top 25 of 30, shard 25 of 30; control draws passed | sign-off mutants, listed in `signoff/pending` |
| SLVT share | at most 32% | not measured at BANKS = 10 (6.3% at 8) | shard placement run 4 |
| hold buffers, IR drop, coverage, gate-level runs, sign-off | see the plan | not run | |

Open: clock trees at both levels and the top's routing, scan stitching and
the scan shift simulation, GDS, hand-off views from extracted parasitics,
IR drop, coverage, the whole `signoff run` at each level, the bench's
mutant survivors (one short at each level), the ingress ready rule (with
`vrd_ready` held low the reorder buffer fills to all 64 slots plus the
verdict port, where the interface says ready falls with fewer than four
slots free; nothing overflows, and the RTL or the wording must change), the
bench's run time (45 s in the sign-off run against 40 s), and the BIST run on the final netlist. The statement's
size estimates (275,000 cells, 36 macros) assumed 8 banks of larger
shards; at the chosen `BANKS` = 10 the design has 44 macros and about
160,000 synthesized cells (see the plan, Sizes and margins).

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
| `make ci` | the test command: bench and mutants through `signoff`, the flow at full size as far as each level goes, equivalence, early sign-off and the floorplan checks |
| `make` | every result from the committed files |
| `make sim` | the bench runs on the simulator |
| `make model` | the Murphi models (outside CI) |
| `make place-rrm_shard`, `make place-rrm` | one level up to placement; other stages in `tools/README.rst` |

`build/` is the output folder. Continuous integration runs `bash .ci/run`,
which installs what it uses and calls `make ci`.
