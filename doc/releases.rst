Release history
===============

Each release of Valdivia-RRM was built from one commit in a clean
checkout with an empty build folder, and its tag is at a later commit. The
commits between the two add the release's records, documents and reports,
and they change no RTL, testbench, constraint or layout setting. The README
(Status) gives the current release's targets and open items, and this
document gives those of the earlier releases.

.. list-table::
   :header-rows: 1
   :widths: 10 15 20 55

   * - release
     - built from
     - tag
     - content
   * - 1.5
     - ``bbb52cc``
     - ``v1.5``, on the commit that adds its records
     - release 1.4's RTL laid out again, with the shard's hold repaired by
       the kit's hold buffers, which brings the shard's utilization to its
       target
   * - 1.4
     - ``e472a2a``
     - ``v1.4`` at ``8de21ac``
     - repairs of class-table changes, verdict latency and the BIST status
       after a core reset, the BIST select timed and one bump array, built
       in full at both levels
   * - 1.3
     - ``5e2af6b``
     - ``v1.3`` at ``c425d7d``
     - the 1.6 GHz speed grade at 625 ps, with every clock cell SLVT,
       built in full at both levels
   * - 1.2
     - ``025c1f0``
     - ``v1.2`` at ``caf3f24``
     - power recovery with a clock gate on every SRAM macro, and release
       1.1's monitor mode folded into the RTL, built in full at both levels
   * - 1.1
     - ``02dad5f``
     - ``v1.1`` at ``bf4b248``
     - monitor mode, as a functional ECO on release 1.0's routed top
   * - 1.0
     - ``20c131b``
     - ``v1.0`` at ``2b339cd``
     - the first release, both levels built from the frozen RTL

Building a release
------------------

A clone of the repository may carry the branch without its tags, so a
release is checked out by the commit of its tag. Release 1.1, for example,
is checked out with ``git checkout bf4b248`` (or ``git checkout v1.1``
where the tags are present). In that checkout, with an empty build folder,
``make signoff SIGNOFF_ARGS=--record`` builds the release from the
committed files and runs its sign-off, and ``make release`` then applies
the release bars.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - release
     - checkout
     - what ``make signoff`` builds
   * - 1.5
     - ``git checkout v1.5``, the commit that adds its records (the README
       names it), since the build commit ``bbb52cc`` still has the flat
       check's former late-reference case
     - both levels from the RTL at 625 ps, with the shift configurations,
       the own checks, the gate-level runs and the views
   * - 1.4
     - ``git checkout 8de21ac`` (tag ``v1.4``), since the build commit
       ``e472a2a`` still has the flat check's former reference limit
     - both levels from the RTL at 625 ps, with the shift configurations,
       the own checks, the gate-level runs and the views
   * - 1.3
     - ``git checkout c425d7d`` (tag ``v1.3``)
     - both levels from the RTL at 625 ps, with the shift configurations,
       the own checks, the gate-level runs and the views
   * - 1.2
     - ``git checkout caf3f24`` (tag ``v1.2``)
     - both levels from the RTL, with the shift configurations, the own
       checks, the gate-level runs and the views
   * - 1.1
     - ``git checkout bf4b248`` (tag ``v1.1``)
     - release 1.0's layouts and the monitor-mode ECO on them, and
       ``make release`` also runs the ECO's release bars
   * - 1.0
     - ``git checkout 2b339cd`` (tag ``v1.0``)
     - both levels from the frozen RTL

The tag's commit is checked out rather than the commit that a release was
built from, because it holds the release's own README and records and the
make targets that its figures came from (``make release`` was added after
``20c131b`` and ``make port-margins`` after ``025c1f0``). Neither target
changes what ``make signoff`` builds.

Each earlier release is described below as it was stated. The make
targets, records, folders and configurations that it names (the ECO's
stages, ``eco/``, ``signoff/rrm_eco.toml``, ``make views-1.0``,
``runs/signoff.csv``) are those of its tag.

Release 1.4
-----------

Release 1.4 repairs three faults of release 1.3 and makes two sign-off
checks as strict as the requirements, in a new layout of both levels from
the RTL at 625 ps (the repairs record, ``runs/repairs.rst``, and the design
review, Release 1.4). A class-table write now holds every port whose class
it changes at class 0 in the ingress pipe until the change matures, so no
response to a live request is dropped. The shard output serves results of
lookups that met no wait first, so a key on an uncontended bank gets its
verdict by cycle 16. The BIST fail bits are held until the TAP can no longer
read done as set, so a core reset cannot turn a failed status into a pass.
The top's BIST select is timed in BIST mode, and the top is fed from one
50 um bump array with the rails alternating. Outline, pins, ports and
budgets are release 1.3's.

Release 1.4 is built from commit ``e472a2a`` in a clean checkout with an
empty build folder. One ``make signoff SIGNOFF_ARGS=--record`` built both
levels from the committed files and gave ``SIGNOFF PASS rrm_shard: 28
passed`` and ``SIGNOFF PASS rrm: 29 passed`` at 625 ps, with the shift
configurations and the views, in 1 h 35 min 53 s. Its own checks stopped at
the flat timing check's reference item for ``tck`` at FF, whose fixed 1 ps
limit the sign-off pin missed by 0.96 ps; that limit now follows each
clock's skew limit (30 ps for ``tck``, 1 ps for ``clk`` as before, commit
``38c8463``). The own checks and the gate-level runs with their bad inputs
were then run by hand on the same build: every one passes except the
shard's utilization in the cell-mix check, 64.16% against 63% within a
point, which stands open in ``signoff/pending``. So release 1.4 is signed
off by ``signoff`` at both levels and not by its own checks. The release
bars (``make release``) were not run. The figures below come from those runs
(``runs/signoff.csv``, ``runs/signoff/rrm.txt``, ``runs/signoff/rrm_shard.txt``)
and from ``make port-margins`` and the own checks on the same build.

.. list-table::
   :header-rows: 1
   :widths: 16 16 24 28 16

   * - target
     - limit
     - release 1.3
     - release 1.4
     - run
   * - setup and hold, every mode, SS, TT and FF
     - no negative slack
     - shard +16.3 ps and +6.5 ps; top +10.2 ps and +17.2 ps
     - shard +10.8 ps setup (``lkp_row``, SS), +4.9 ps hold (FF, ``ins_fp`` input); top +12.4 ps setup (func and BIST at SS, egress keys), +17.1 ps hold (FF); shift setup 0 from latch borrowing, as before
     - sign-off slack
   * - BIST select register in BIST mode
     - timed
     - held by case analysis, untimed
     - timed: every BIST-mode item passes at SS, TT and FF
     - sign-off slack
   * - input margins at SS
     - no negative slack
     - egress keys +10.2 ps, ingress keys +12.9 ps, handle +12.8 ps, ``vrd_ready`` +15.3 ps, scan inputs +40.5 ps
     - egress keys +12.4 ps (``egr_key[170]``), ingress keys +30.1 ps, handle +28.5 ps, ``vrd_ready`` +20.6 ps, scan inputs +30.7 ps
     - ``make port-margins``
   * - flat timing across the hierarchy
     - no negative slack
     - registers +28.1 ps (SS) and +6.5 ps hold (FF); ports +10.3 and +22.9 ps; shift ports +92.2 ps
     - registers +21.1 ps (SS) and +6.0 ps hold (FF); ports +12.5 ps setup and +19.9 ps hold; shift ports +129.0 ps (``scan_in[64]``); every mode
     - own flat timing check
   * - clock insertion at SS
     - none
     - top 421.9 ps, shard 234.4 ps
     - top 423.7 ps, shard 241.2 ps
     - sign-off clocks; own clock check
   * - clock skew at the registers
     - 5% of the period about the mean (31.25 ps)
     - shard 24.8 ps, top 24.4 ps, 37.6 ps over both levels (limit 62.5)
     - shard 24.6 ps, top 36.3 ps, 46.0 ps over both levels (limit 62.5)
     - own clock check
   * - shard registers against the top's mean
     - within 31.2 ps
     - +9.7 to +15.6 ps
     - +13.1 to +23.0 ps
     - own clock check
   * - power at TT on the workload
     - goals: shard at most 53.0 mW, block at most 248.7 mW
     - shard 51.863 mW, block 243.075 mW
     - shard 52.185 mW, block 244.181 mW with four shards at 52.185 mW (workload window 22,888 ns)
     - sign-off power and goals
   * - power in scan shift
     - none
     - shard 50.51 mW, block 231.12 mW
     - shard 50.73 mW, block 231.96 mW
     - sign-off power on the shift configurations
   * - egress and ingress keys accepted per 1000 cycles
     - at least 800 each
     - 800 and 800
     - 800 and 800
     - bench, workload
   * - verdict latency without contention
     - at most 16 cycles
     - 15 (9.4 ns) for single keys; 17 seen beside busy banks
     - 15 (9.4 ns) for single keys; 16 at most for keys of idle banks beside busy banks whose packet ahead left by ``t + 15``
     - bench, latency and bank_latency
   * - responses to live requests after a class-table write
     - none dropped
     - 10 of 20 dropped in each of three cases
     - none dropped
     - bench, class_changes
   * - BIST status read through a core reset
     - done 0, or done 1 with the run's fail bits
     - 44 of 1,658 captures done 1 with the fail bit clear
     - 0 of 1,658
     - ``make bist-status-bench``
   * - BIST from the TAP, update to done
     - within 30,000 core cycles
     - 21,693 (RTL); 22,061 at the TAP poll on the netlists
     - 21,693 (RTL); done seen at the TAP poll 22,061 cycles after the update on the final netlists, all 44 macros pass, also with SDF at SS and FF
     - bench, tap_reset; gate-level BIST runs
   * - scan shift on the final netlists
     - every chain, both configurations
     - all 96 pass
     - all 96 pass, untimed and with SDF at SS and FF
     - gate-level scan runs
   * - no control output unknown after reset
     - four-state run from unknown state
     - passed
     - passed
     - gate-level X-check
   * - static IR drop at the workload's power
     - shard 0.6%, top 1.8%
     - shard 0.31% and 0.28%; top 1.09% and 0.98% (two bump arrays)
     - shard 0.31% (VDD) and 0.30% (VSS); top 0.98% and 0.97% (one array)
     - sign-off ir
   * - static IR drop in shift
     - shard 0.6%, top 1.8%
     - shard 0.057% and 0.053%; top 0.67% and 0.62%
     - shard 0.073% and 0.062%; top 0.87% and 0.83%
     - sign-off ir on the shift configurations
   * - DRC of the GDS
     - no class of error beyond a stock block's
     - no violation
     - no violation at either level
     - sign-off drc
   * - outline
     - shard at most 34,410 um2, top at most 375,100 um2
     - shard 34,401 um2, top 375,060 um2
     - unchanged; the committed pin table matches the layouts
     - sign-off goals; pin-table check
   * - SLVT share
     - at most 32% of cells
     - shard 12.7%, top 13.3%
     - shard 12.7%, top 12.5%
     - own cell-mix check
   * - hold buffers
     - under 7% of cell area
     - shard 2.3%, top 4.5%
     - shard 2.8%, top 3.3%
     - own cell-mix check
   * - shard utilization
     - 63% within a point
     - 63.8%
     - 64.16% (missed, open)
     - own cell-mix check
   * - last netlist equal to the RTL
     - proved
     - proved
     - proved at both levels on the final netlists
     - sign-off equiv
   * - mutants caught (all, control)
     - 26 of 30, 14 of 20
     - top 27 and 18, shard 28 and 19
     - top 26 and 18, shard 29 and 19
     - sign-off mutants
   * - coverage, lines and branches
     - 90%
     - top 99.6%, shard 100%
     - top 99.7% and 99.6%, shard 100% and 100%
     - sign-off coverage
   * - bench run time
     - under 40 s
     - top 35.9 s, shard 45.3 s
     - top 25.2 s, shard 25.9 s in the whole runs
     - sign-off bench
   * - CI
     - near 30 minutes
     - 19 min 44 s
     - 17 min 30 s on a clean clone of ``38c8463`` with an empty HOME, passed
     - ``bash .ci/run``

Every figure that touches an SRAM rests on the kit's typical-only SRAM
views and is an estimate, and so are the power and IR figures, which
count each SRAM at its stated power on top of its view.

After release 1.4 the interface specification and the plan were corrected
where they misstated the design or left a reader of the ports to guess:
verdict latency by kind, the edges of a core reset, the epoch count after
reset, counter 7, ignored fields and the answers' data bits. These are
changes to documents, and the RTL and layouts are release 1.4's. The
latency run now reports each verdict kind's range on an idle block: hits
and misses 14 to 15 cycles (15 behind a sweep write-back) and bypasses 8
(bench on commit ``6b77cfe``, signoff ``--only design,bench``, passed). The
reset edges and the other port figures were measured with a port-level
probe outside the bench on the same RTL. The bench checks the reset edges
only within looser bounds (no ready from the fourth edge, no verdict after
the twelfth, no ready before the init walk's length has passed).

Open items and weaknesses:

- The shard's utilization is 64.16% against the target of 63% within a
  point (``signoff/pending``). The prompt-result logic of the shard output
  (about 140 flops in ten banks) and 42 um2 more hold buffers than in
  release 1.3 add 118 um2 of cells. Area recovery after the clock tree
  (``repair_timing -recover_power`` at 50% of paths with a 10 ps margin) only
  swapped threshold voltages and left the area unchanged, so it is not in
  the flow. The next attempts are a smaller prompt flag, taken from the
  queue's tail pointer instead of two stored slot numbers, and giving the
  shard's inputs a hold budget from the top's launch, which moves input
  hold buffers out of the shard.
- The flat timing check's reference limit was changed after the release
  run to follow each clock's period; the own checks were run again by hand
  on the release build, not inside ``make signoff``.
- A pending change's 16-cycle margins at both ends (design review, case F2)
  are shown by reasoning and by the bench against the model's windows; no
  run forces the race.
- Every class change takes a queue entry, so a narrowing of a class entry
  can be answered busy while four changes are queued (case F3).
- Verdicts leave in packet order, so a key on an uncontended bank behind a
  late packet leaves after it; the bound holds when the packet ahead leaves
  by ``t + 15``. Of the 913 keys of idle banks that the bank_latency run
  checks, 199 come behind such a packet and are judged by that rule.
- A BIST restart after a core reset, and the release of the fail bits,
  wait for four ``tck`` edges, so they wait while ``tck`` is stopped.
- Hold margins: the shard's own hold is +4.9 ps at FF and the flat check
  between registers +6.0 ps. The shards' registers stand +13.1 to +23.0 ps
  after the top's mean at SS, and the skew over both levels rose to 46.0 ps
  (limit 62.5 ps).
- Mutant survivors: at the top four of the draw over all modules (the
  shard output's arrival priority stuck off, which delays a prompt result
  by one cycle only when it meets another; a bit of a bank's recent-slot
  register, which loses some prompt flags; an inverted clock-gate clock on
  one lookup queue entry; shard 2's BIST done stuck at 1) and two scan
  inversions; in the shard one sweep-gap bit and one sweep-open inversion.
  The shard's bank 8 result buffer count is caught by the bench beside the
  locked one, ``tests/bench/rrm_pileup_tb.sv``. The two prompt-logic
  survivors show only when a sweep write-back delays a lookup of an idle
  bank while results of other banks arrive in the same cycle; lookups of
  every bank of every shard beside busy banks were tried in the
  bank_latency run and did not reach that case, so they have no test yet.
- The top's sign-off rtl check rests 53 of 25,484 compare points of
  ``u_egress_hash.bucket_part_q`` on random cycles.
- A partial top sign-off run counts the shards at 0 mW; only whole runs
  give the block's power.

Release 1.3's open items that release 1.4 did not change stood for it.

Release 1.3
-----------

Release 1.3 is the block's 1.6 GHz speed grade, built in full from the RTL
at 625 ps in the functional and BIST modes, as a drop-in faster part: the
outline, pins, pin order, ports, function, test and bench are release 1.2's,
and a part that closes at 625 ps also serves at 1.488 GHz. The RTL is
unchanged. Release 1.2's flow at 625 ps missed only on the top's port paths,
because each pays about a tenth of the clock insertion delay to the derates
at SS and again at FF, and the top's insertion was 590 ps. Every clock cell
of both levels is now SLVT and the shard clock pins are taken off the net
before the top's tree is built, which brings the top's insertion to 421.9 ps
and the shard's to 234.4 ps (the speed grade record,
``runs/speed_grade.rst``, and the design review, Release 1.3: clock
structure at 625 ps).

Release 1.3 was built from commit ``5e2af6b`` in a clean checkout with an
empty build folder. One ``make signoff SIGNOFF_ARGS=--record``, run in one
piece, built both levels from the committed files and gave ``SIGNOFF PASS
rrm_shard: 28 passed`` and ``SIGNOFF PASS rrm: 29 passed`` at 625 ps, with
the shift configurations, the own checks and the gate-level runs with their
bad inputs, in 1 h 40 min 23 s. The release bars (``signoff run --release``
at each level on that build, the shard's by ``make release`` and the top's
with its own output folder) give ``SIGNOFF PASS rrm_shard: 29 passed`` and
``SIGNOFF PASS rrm: 30 passed``, the record check included, and release 1.3
is signed off at both levels. Nothing is in ``signoff/pending``. The figures
below come from those runs (``runs/signoff.csv``, ``runs/signoff/rrm.txt``,
``runs/signoff/rrm_shard.txt``) and from ``make port-margins``, ``make
check-scan`` and ``make check-top-floorplan`` on the same build.

.. list-table::
   :header-rows: 1
   :widths: 16 16 24 28 16

   * - target
     - limit
     - release 1.2 (672 ps)
     - release 1.3 (625 ps)
     - run
   * - setup and hold, every mode, SS, TT and FF
     - no negative slack
     - shard +5.1 ps and +6.8 ps; top +6.3 ps and +16.9 ps
     - shard +16.3 ps setup (``lkp_fp``), +6.5 ps hold; top +10.2 ps setup
       (func and BIST at SS, egress keys), +17.2 ps hold (FF); shift setup 0
       from latch borrowing, as before
     - sign-off slack
   * - input margins at SS
     - no negative slack
     - egress keys +6.3 ps, ingress keys +24.2 ps, ingress handle +35.3 ps,
       scan inputs +15.8 ps
     - egress keys +10.2 ps (``egr_key[95]``), ingress keys +12.9 ps, ingress
       handle +12.8 ps, ``vrd_ready`` +15.3 ps, scan inputs +40.5 ps; hold at
       FF from the egress keys +23.9 ps
     - ``make port-margins`` on sign-off's timing inputs
   * - flat timing across the hierarchy
     - no negative slack
     - setup +19.0 ps at SS and hold +6.8 ps at FF between registers; port
       paths +6.3 and +18.3 ps; shift port paths +30.0 ps
     - setup +28.1 ps at SS and hold +6.5 ps at FF between registers; port
       paths +10.3 ps setup and +22.9 ps hold; shift port paths +92.2 ps
       (``scan_in[71]``); every mode
     - own flat timing check
   * - clock insertion at SS
     - none (release 1.2's for comparison)
     - top 590.0 ps, shard 324.5 ps
     - top 421.9 ps, shard 234.4 ps (planned 300 ps)
     - sign-off clocks; own clock check
   * - clock skew at the registers
     - 5% of the period about the mean (31.25 ps at 625 ps)
     - shard 29.2 ps, top 46.5 ps, 46.5 ps over both levels (limit 67.2)
     - shard 24.8 ps, top 24.4 ps, 37.6 ps over both levels (limit 62.5)
     - own clock check
   * - shard registers against the top's mean
     - within 5% of the period
     - -1.2 to +10.2 ps
     - +9.7 to +15.6 ps (limit 31.2)
     - own clock check
   * - power at TT on the workload
     - goals: shard at most 53.0 mW, block at most 248.7 mW
     - shard 50.385 mW, block 235.808 mW
     - shard 51.863 mW, block 243.075 mW with four shards at 51.863 mW
       (workload window 22,888 ns)
     - sign-off power and goals
   * - power in scan shift
     - none (release 1.2's for comparison)
     - shard 49.60 mW, block 227.25 mW
     - shard 50.51 mW, block 231.12 mW
     - sign-off power on the shift configurations
   * - egress and ingress keys accepted per 1000 cycles
     - at least 800 each
     - 800 and 800
     - 800 and 800
     - bench, workload
   * - verdict latency without contention
     - at most 16 cycles
     - 15 (10.1 ns)
     - 15 (9.4 ns)
     - bench, latency and monitor
   * - BIST from the TAP, update to done
     - within 30,000 core cycles
     - 21,577 (RTL); 21,979 at the TAP poll on the netlist
     - 21,693 (RTL); done seen at the TAP poll 22,061 cycles after the update
       on the final netlists at 625 ps, all 44 macros pass, also with SDF at
       SS and FF
     - bench, tap_reset; gate-level BIST runs
   * - scan shift on the final netlists
     - every chain, both configurations
     - all 96 pass
     - 80 parallel chains of 498 to 499 (top) and 715 to 716 (shard) cycles
       and 16 serial chains of 3,354 to 3,358, all 96 pass, untimed and with
       SDF at SS and FF
     - gate-level scan runs
   * - no control output unknown after reset
     - four-state run from unknown state
     - passed
     - passed
     - gate-level X-check
   * - static IR drop at the workload's power
     - shard 0.6%, top 1.8%
     - shard 0.38% and 0.35%; top 0.87% and 0.85%
     - shard 0.31% (VDD) and 0.28% (VSS); top 1.09% and 0.98%
     - sign-off ir
   * - static IR drop in shift
     - shard 0.6%, top 1.8%
     - shard 0.060% and 0.052%; top 0.66% and 0.61%
     - shard 0.057% and 0.053%; top 0.67% and 0.62%
     - sign-off ir on the shift configurations
   * - DRC of the GDS
     - no class of error beyond a stock block's
     - no violation
     - no violation at either level (shard 73 of 361 windows, top 776 of
       3,876 windows)
     - sign-off drc
   * - outline
     - shard at most 34,410 um2, top at most 375,100 um2
     - shard 34,401 um2, top 375,060 um2
     - shard 34,401 um2, top 375,060 um2; pins, pin order and shard places
       unchanged (the committed pin table matches the layouts)
     - sign-off goals; pin-table check; top floorplan check
   * - SLVT share
     - at most 32% of cells
     - shard 5.6%, top 9.0%
     - shard 12.7%, top 13.3%
     - own cell-mix check
   * - hold buffers
     - under 7% of cell area
     - shard 2.8%, top 5.8%
     - shard 2.3%, top 4.5%
     - own cell-mix check
   * - shard utilization
     - 63% within a point
     - 63.6%
     - 63.8%
     - own cell-mix check
   * - scan chains
     - 16 a level within 3%, lockups at every branch change
     - shard 714 to 715, top 497 to 498 flops a chain
     - shard 714 to 715, top 497 to 498 flops a chain; 196 and 238 lockup
       latches
     - scan check
   * - last netlist equal to the RTL
     - proved
     - proved
     - proved at both levels on the final netlists
     - sign-off equiv; equivalence in CI
   * - mutants caught (all, control)
     - 26 of 30, 14 of 20
     - top 27 and 18, shard 28 and 19
     - top 27 and 18, shard 28 and 19
     - sign-off mutants
   * - coverage, lines and branches
     - 90%
     - top 99.6%, shard 100%
     - top 99.6% and 99.6%, shard 100% and 100%
     - sign-off coverage
   * - bench run time
     - under 40 s
     - top 44.6 s, shard 39.6 s
     - top 35.9 s, shard 45.3 s in the whole runs
     - sign-off bench
   * - CI
     - near 30 minutes
     - 17 min 20 s
     - 19 min 44 s on a clean clone of ``5e2af6b`` and 20 min 50 s on
       ``5134b14`` with the extra bench, both passed with an empty HOME,
       beside the release runs
     - ``bash .ci/run``

Every figure that touches an SRAM rests on the kit's typical-only SRAM views
and is an estimate, and so are the power and IR figures, which count each
SRAM at its stated power on top of its view.

Open items and weaknesses:

* The shard's bench run took 45.3 s in the whole run, over the 40 s aim (the
  top's 35.9 s). The bench is locked.
* Hold between registers in the flat check is +6.5 ps at FF (inside shard
  1's bank 6), under release 1.2's +6.8 ps, and the shard's own hold is +6.5
  ps. The clock gates stay RVT ``ICGx1`` in SLVT trees, so gated branches
  track the tree less well between corners (design review, case S3).
* The ingress key and handle inputs have less setup margin than in release
  1.2 (+12.9 and +12.8 ps against +24.2 and +35.3 ps), since every input
  budget is 7% shorter.
* The trunks are padded at SS alone, and the shards' registers stand +9.7 to
  +15.6 ps from the top's mean at SS (design review, case S2).
* The top's static IR drop at the workload rose from 0.87% to 1.09% (limit
  1.8%), with its peak at a tree buffer of the SLVT clock tree
  (``clkbuf_4_1__f_clk``). The shard's peak is 0.31% at the supply pins of
  its leaf clock buffers (``clkbuf_leaf_13_clk`` at 151.1, 104.5 um), whose
  rail segments carry a buffer that switches every cycle. The mean drop over
  any 20 um tile of the shard stays under 0.14 mV (0.02%), and the headroom
  to the shard's 0.6% share is 0.29 points. Release 1.2's shard peak (0.38%)
  was a tree buffer at a row end beside a bank macro.
* Mutant survivors of the locked bench: at the top the five of release 1.2
  (an inverted clock-gate clock on one lookup queue entry, shard 2's BIST
  done stuck at 1, a credit threshold bit, two scan inversions), in the
  shard bank 8's result buffer count and two power-only or one-cycle changes
  of the sweep. A bench beside the locked one
  (``tests/bench/rrm_pileup_tb.sv``, added after ``5e2af6b`` and not in the
  release bars) catches the result buffer count. Each of the others is
  listed with its reason in the speed grade record.
* The top's sign-off rtl check rests 53 of 25,010 compare points of
  ``u_egress_hash.bucket_part_q`` on random cycles (48 in release 1.2).
* A partial top sign-off run counts the shards at 0 mW; only whole runs give
  the block's power.

Release 1.2's other open items (below) stood for 1.3.


Release 1.2
-----------

Release 1.2 is a power recovery, built in full from the RTL. Release 1.1's
monitor mode is folded into the RTL and bench, so the ECO's make stages,
``eco/`` and its sign-off configuration are retired, and the scan enable
branches that the ECO added for the shards are part of the top's own flow.
Every SRAM macro has a clock gate that opens only for its accesses (the
power recovery record, ``runs/power_recovery.rst``, and the design review,
Release 1.2: macro clock gates). Power on the workload fell by 37.9% a
shard and 36.7% for the block, against locked goals of 5% and an aim of
10%.

Release 1.2 was built from commit ``025c1f0`` in a clean checkout with an
empty build folder, and its tag ``v1.2`` is at commit ``caf3f24``. One
``make signoff SIGNOFF_ARGS=--record``, run in one piece, built both
levels from the committed files and gave ``SIGNOFF PASS`` on ``rrm_shard``
(28 checks) and ``rrm`` (29), with the shift configurations, the own
checks, the gate-level runs with their bad inputs and the views, in
1 h 52 min 47 s. The release bars (``make release``'s two runs, run side
by side on that build) give ``SIGNOFF PASS rrm_shard: 29 passed`` and
``SIGNOFF PASS rrm: 30 passed``, the record check included. Nothing is in
``signoff/pending``. Release 1.2 is signed off at both levels. The figures
below come from those runs (``runs/signoff.csv``,
``runs/signoff/rrm.txt``, ``runs/signoff/rrm_shard.txt``) and from
``make check-scan``, ``make check-top-floorplan``, the power breakdowns
and ``make port-margins`` (added after ``025c1f0``, a report that reads
the run) on the same build.

.. list-table::
   :header-rows: 1
   :widths: 16 16 24 28 16

   * - target
     - limit
     - release 1.1
     - release 1.2
     - run
   * - power at TT on the workload
     - goals: shard at most 77.0 mW, block at most 353.9 mW; aim 73.0 and 335.3 mW
     - shard 81.1 mW, block 372.6 mW
     - shard 50.385 mW (-37.9%), block 235.808 mW (-36.7%) with four shards at 50.385 mW
     - sign-off power and goals
   * - power in scan shift
     - none (release 1.1's for comparison)
     - shard 49.9 mW, block 228.3 mW
     - shard 49.60 mW, block 227.25 mW
     - sign-off power on the shift configurations
   * - egress keys accepted per 1000 cycles
     - at least 800
     - 800
     - 800
     - bench, workload
   * - ingress keys accepted per 1000 cycles
     - at least 800
     - 800
     - 800
     - bench, workload
   * - verdict latency without contention
     - at most 16 cycles
     - 15
     - 15
     - bench, latency and monitor
   * - monitor mode
     - as the interface specification states
     - every check of the monitor test passes
     - every check of the monitor test passes, at both levels' bench runs
     - bench, monitor
   * - BIST from the TAP, update to done
     - within 30,000 core cycles
     - 21,577 (RTL); 21,979 at the TAP poll on the netlist
     - 21,577 (RTL); done seen at the TAP poll 21,979 cycles after the update on the final netlists, all 44 macros pass, also with SDF at SS and FF
     - bench, tap_reset; gate-level BIST runs
   * - scan shift on the final netlists
     - every chain, both configurations
     - 80 parallel chains of 498 to 500 (top) and 715 to 716 (shard) cycles and 16 serial chains of 3,354 to 3,360, all 96 pass
     - 80 parallel chains of 498 to 499 (top) and 715 to 716 (shard) cycles and 16 serial chains of 3,354 to 3,358, all 96 pass
     - gate-level scan runs, untimed and with SDF at SS and FF
   * - no control output unknown after reset
     - four-state run from unknown state
     - passed
     - passed (readies, verdict valid, scan outputs, TDO)
     - gate-level X-check
   * - setup and hold, every mode, SS, TT and FF
     - no negative slack
     - shard +9.7 ps and +9.1 ps; top +6.8 ps and +10.9 ps
     - shard +5.1 ps setup (``lkp_fp[1]``), +6.8 ps hold; top +6.3 ps setup (func and BIST at SS, ``egr_key[62]``), +16.9 ps hold (FF); shift setup 0 from latch borrowing, as before
     - sign-off slack
   * - input margins at SS
     - no negative slack
     - egress keys +8.2 ps, ingress handle +9.7 ps
     - egress keys +6.3 ps (``egr_key[62]``), ingress keys +24.2 ps, ingress handle +35.3 ps, scan inputs +15.8 ps
     - ``make port-margins`` on sign-off's timing inputs
   * - flat timing across the hierarchy
     - no negative slack
     - setup +13.2 ps at SS and hold +9.1 ps at FF between registers; port paths +6.8 and +10.9 ps
     - setup +19.0 ps at SS and hold +6.8 ps at FF between registers; port paths +6.3 ps setup and +18.3 ps hold; shift port paths +30.0 ps (``scan_in[53]`` through a shard's lockup); every mode
     - own flat timing check
   * - static IR drop at the workload's power
     - shard 0.6%, top 1.8%
     - shard 0.24%; top 1.07% and 1.00%
     - shard 0.38% (VDD) and 0.35% (VSS); top 0.87% and 0.85%
     - sign-off ir
   * - static IR drop in shift
     - shard 0.6%, top 1.8%
     - shard 0.049%; top 0.66% and 0.61%
     - shard 0.060% and 0.052%; top 0.66% and 0.61%
     - sign-off ir on the shift configurations
   * - DRC of the GDS
     - no class of error beyond a stock block's
     - no violation
     - no violation at either level (shard 73 of 361 windows, top 776 of 3,876 windows)
     - sign-off drc
   * - outline
     - shard at most 34,410 um2, top at most 375,100 um2
     - shard 34,401 um2, top 375,060 um2
     - shard 34,401 um2, top 375,060 um2; pins, pin order and shard places unchanged (the committed pin table matches the layouts)
     - sign-off goals; pin-table check
   * - SLVT share
     - at most 32% of cells
     - shard 7.0%, top 11.6%
     - shard 5.6%, top 9.0%
     - own cell-mix check
   * - hold buffers
     - under 7% of cell area
     - shard 3.9%, top 3.7%
     - shard 2.8%, top 5.8%
     - own cell-mix check
   * - shard utilization
     - 63% within a point
     - 63.8%
     - 63.6%
     - own cell-mix check
   * - channels between partitions
     - at most 12 um
     - 5.4 um
     - 5.4 um; shards R0 at release 1.0's places
     - top floorplan check on the release build
   * - clock skew at the registers
     - 5% of the period (33.6 ps) about the mean
     - shard 25.0 ps, top 41.3 ps, 58.5 ps over both levels (limit 67.2)
     - shard 29.2 ps, top 46.5 ps, 46.5 ps over both levels (limit 67.2)
     - own clock check
   * - shard registers against the top's mean
     - within 33.6 ps
     - +15.2 to +27.2 ps
     - -1.2 to +10.2 ps
     - own clock check
   * - scan chains
     - 16 a level within 3%, lockups at every branch change
     - shard 714 to 715, top 497 to 499 flops a chain
     - shard 714 to 715, top 497 to 498 flops a chain; 196 and 237 lockup latches on the chains
     - scan check
   * - last netlist equal to the RTL
     - proved
     - proved
     - proved at both levels on the final netlists
     - sign-off equiv at both levels; equivalence of both final netlists in CI
   * - mutants caught (all, control)
     - 26 of 30, 14 of 20
     - 27 and 18
     - top 27 and 18, shard 28 and 19
     - sign-off mutants
   * - coverage, lines and branches
     - 90%
     - 99.6% and 99.6%
     - top 99.6% and 99.6%, shard 100% and 100%
     - sign-off coverage
   * - bench run time
     - under 40 s
     - 41.1 s in the whole run (32.0 s alone)
     - top 44.6 s, shard 39.6 s in the whole runs, beside the other runs of ``make signoff`` (top 35.5 s and shard 38.8 s in the release runs, which ran side by side)
     - sign-off bench
   * - CI
     - near 30 minutes
     - not measured
     - 17 min 20 s (1,040 s), passed, on commit ``413bfe1`` with an empty HOME; the landing after it changes only documents
     - ``bash .ci/run`` on a clean clone

Every figure that touches an SRAM rests on the kit's typical-only SRAM
views and is an estimate, and so are the power and IR figures, which count
each SRAM at its stated power on top of its view.

Closed in release 1.2: the power recovery at both levels, past the aim;
the fold of monitor mode into the RTL and bench, with the monitor test in
both levels' bench runs; the retirement of the ECO from make, CI and
sign-off; the scan enable branches in the top's own flow, with which the
flat check passes every port path in shift (+30.0 ps at SS); the design
review of the macro clock gates before their RTL (cases G1 to G3), and the
init walk after a reset, now timed in BIST mode; the review of release
1.1's findings 1 (CI is timed above, both final netlists proved equivalent
in it), 2 (the branches) and 5 (the bench's time is recorded above).

Open and known weaknesses of release 1.2:

- The bench's runs took 44.6 s in the top's whole run, over the 40 s aim,
  and 39.6 s in the shard's. The bench is locked for this release.
- Sign-off's ``rtl`` check at the top (the synthesized netlist against the
  RTL) proves 24,961 of its 25,009 compare points and rests 48, bits of
  ``u_egress_hash.bucket_part_q``, on 20,000 random cycles; it passes, and
  its note says it is not a full proof. The final netlists' ``equiv``
  check carries no such note.
- The top's insertion grew from 550.5 to 590.0 ps at SS, since the shards'
  insertion grew by 18.5 ps behind the macro gates and the top balances to
  them. With it the top's hold buffers grew from 3.7% to 5.8% of its cell
  area and the egress keys' setup margin fell from +8.2 to +6.3 ps.
  Finding 3 of the review of release 1.1 (the key inputs' hold buffering)
  is therefore not closed; the shorter top insertion that would close it
  is listed in the power record as cause 3 and was not tried.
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
  in the control draw, as before, and a new one, bank 4's ``sweep_gap[2]``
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

Release 1.1
-----------

Release 1.1 is release 1.0 with monitor mode (configuration target 5,
which turns every drop miss into pass-and-mark), built as a functional ECO
on release 1.0's routed top. The frozen RTL, bench, constraints and flow
scripts are unchanged, so ``make`` rebuilds release 1.0 byte for byte. The
change is a patch in ``eco/`` that make applies to a copy of the RTL and
bench, and the ECO runs as make stages on the routed top (``make
eco-final``, ``runs/eco_monitor_mode.rst``), with its own sign-off
configuration (``signoff/rrm_eco.toml``). The shard is release 1.0's.

At the ports, release 1.1 differs from release 1.0 in three points. A read
of target 5 answers done with ``monitor`` in bit 0, and a write of target 5
with index 0 answers done, where release 1.0 answered both with error. With
``monitor`` set, a drop miss is reported as action 3 and counts in counter
5, not counter 4. The busy answer is defined by the pending-change queue
rule alone, which states release 1.0's behaviour more exactly, so no write
answers busy in release 1.1 that did not in release 1.0.

Release 1.1 was built from commit ``02dad5f`` in a clean checkout with an
empty build folder, and its tag ``v1.1`` is at commit ``bf4b248``. One
``make signoff SIGNOFF_ARGS=--record`` built release 1.0 (both levels) and
the ECO from the committed files and gave ``SIGNOFF PASS`` on
``rrm_shard`` (28 checks), ``rrm`` (29) and ``rrm_eco`` (30), with the
shift configurations, the ECO's scan check, the own checks and gate-level
runs on the ECO's netlist, and the views, in 2 h 46 min. Release 1.0's
final layouts came out byte for byte as before. The release bars on the
ECO's configuration (``signoff run signoff/rrm_eco.toml --release``) give
``SIGNOFF PASS rrm_eco: 31 passed`` (the record check too). Nothing is in
``signoff/pending``. Release 1.1 is signed off. The figures below come
from that run (``runs/eco_monitor_mode.rst``,
``runs/signoff/rrm_eco.txt``). The ECO's sign-off ``frozen`` check counts
53 cells added (at most 66, twice the change's 33 synthesized cells), none
removed or moved, 35 hold buffers given the low threshold voltage in
place, and 128 nets rerouted.

.. list-table::
   :header-rows: 1
   :widths: 20 20 40 20

   * - target
     - limit
     - release 1.1
     - run
   * - egress keys accepted per 1000 cycles
     - at least 800
     - 800
     - bench, workload
   * - ingress keys accepted per 1000 cycles
     - at least 800
     - 800
     - bench, workload
   * - verdict latency without contention
     - at most 16 cycles
     - 15; 14 with and without ``monitor`` in the monitor test
     - bench, latency and monitor
   * - monitor mode
     - as the interface specification states
     - every check of the monitor test passes; it fails on the frozen RTL and on four wrong designs
     - bench, monitor
   * - BIST from the TAP, update to done
     - within 30,000 core cycles
     - 21,577 (RTL); done seen at the TAP poll 21,979 cycles after the update on the ECO's netlist, all 44 macros pass, also with SDF at SS and FF
     - bench, tap_reset; gate-level BIST runs
   * - scan shift on the final netlists
     - every chain, both configurations
     - 80 parallel chains of 498 to 500 (top) and 715 to 716 (shard) cycles and 16 serial chains of 3,354 to 3,360, all 96 pass
     - gate-level scan runs, untimed and with SDF at SS and FF
   * - no control output unknown after reset
     - four-state run from unknown state
     - passed (readies, verdict valid, scan outputs, TDO)
     - gate-level X-check
   * - setup and hold, every mode, SS, TT and FF
     - no negative slack
     - shard: +9.7 ps setup, +9.1 ps hold; top: +6.8 ps setup (func and BIST at SS, ``scan_in[13]``), +10.9 ps hold (FF); egress keys +8.2 ps, ``egr_key[133]`` +10.9 ps
     - sign-off slack
   * - flat timing across the hierarchy
     - no negative slack
     - setup +13.2 ps at SS and hold +9.1 ps at FF between registers; port paths +6.8 ps setup and +10.9 ps hold; every mode
     - own flat timing check
   * - static IR drop at the workload's power
     - shard 0.6%, top 1.8%
     - shard 0.24%; top 1.07% (VDD) and 1.00% (VSS)
     - sign-off ir
   * - static IR drop in shift
     - shard 0.6%, top 1.8%
     - shard 0.049% on both rails; top 0.66% (VDD) and 0.61% (VSS)
     - sign-off ir on the shift configurations
   * - DRC of the GDS
     - no class of error beyond a stock block's
     - no violation at either level (shard 73 of 361 windows, top 776 of 3,876 windows)
     - sign-off drc
   * - outline, pins, placement
     - unchanged from release 1.0
     - 0 changes to ports, pins, pin order, outline and placement
     - sign-off frozen
   * - cells added, removed, moved
     - at most 66, 0, 0
     - 53, 0, 0
     - sign-off goals
   * - outline
     - shard at most 34,410 um2, top at most 375,100 um2
     - shard 34,401 um2, top 375,060 um2
     - sign-off goals
   * - SLVT share
     - at most 32% of cells
     - shard 7.0%, top 11.6%
     - own cell-mix check
   * - hold buffers
     - under 7% of cell area
     - shard 3.9%, top 3.7%
     - own cell-mix check
   * - shard utilization
     - 63% within a point
     - 63.8%
     - own cell-mix check
   * - channels between partitions
     - at most 12 um
     - 5.4 um
     - top floorplan check (release 1.0; unchanged by the ECO)
   * - clock skew at the registers
     - 5% of the period (33.6 ps) about the mean
     - shard 25.0 ps, top 41.3 ps, 58.5 ps over both levels (limit 67.2)
     - own clock check
   * - shard registers against the top's mean
     - within 33.6 ps
     - +15.2 to +27.2 ps
     - own clock check
   * - scan chains
     - 16 a level within 3%, lockups at every branch change
     - shard 714 to 715, top 497 to 499 flops a chain; 196 and 238 lockup latches on the chains
     - scan check
   * - last netlist equal to the RTL
     - proved
     - the ECO's final netlist proved equal to the patched RTL; release 1.0's levels as before
     - equivalence in CI
   * - mutants caught (all, control)
     - 26 of 30, 14 of 20
     - 27 and 18 on the patched RTL; six hand-made mutants of the changed logic all caught
     - sign-off mutants; monitor test
   * - coverage, lines and branches
     - 90%
     - 99.6% and 99.6% on the patched RTL
     - sign-off coverage
   * - bench run time
     - under 40 s
     - 41.1 s in the whole run, beside the other runs of ``make signoff`` (32.0 s alone)
     - sign-off bench
   * - CI
     - near 30 minutes
     - not yet measured with the ECO's bench and equivalence, which this release adds beside the other jobs; the landing before them took 1,376 s
     - ``bash .ci/run`` on a clean clone

Every figure that touches an SRAM rests on the kit's typical-only SRAM
views and is an estimate, and so are the power and IR figures.

Closed in release 1.1: monitor mode with its specification, model, bench
test and review; the ECO's equivalence with the patched RTL (the first
layout reconnected a pin that release 1.0's repair had swapped, which the
proof found); the ``scan_en`` miss into the shards in shift that the flat
timing check showed on release 1.0 (-310.8 ps at SS, now met through
branches of its own); and both findings of the review of release 1.0: one
port reference for the chip, the top's sign-off and the flat check, and
the make-up of the ``egr_key[133]`` path. The egress keys' setup margin
rose from +3.1 ps to +8.2 ps (+10.9 ps at ``egr_key[133]``), while the
ingress handle's fell from +12.6 ps to +9.7 ps, since the ECO's new
registers moved the port reference later (3.4 ps in its late arrival at
SS).

Open and known weaknesses of release 1.1: a mode write stalls the ingress
port for 9 cycles, so the bench cannot tell a design that applies
``monitor`` a few cycles late from a correct one; two keys of one bucket
are always served in order, so the other order is exercised only by a key
in an idle bank overtaking; the first key after a core reset is a bypass
(the init walk clears the policy words), so the cleared register is seen
through a read and later drop misses; sign-off's mutant draw put no mutant
in the changed logic, which six hand-made mutants cover instead; the ECO's
three unused gates stay in place without an output; the bench's runs took
41.1 s in the ECO's whole run beside the other runs of ``make signoff``,
over the 40 s aim (32.0 s alone); CI with the ECO's bench and equivalence
has not yet been timed. Release 1.0's open items below stand for 1.1,
except its thin egress key margin.

Release 1.0
-----------

Release 1.0 was built from commit ``20c131b``, and its tag ``v1.0`` is at
commit ``2b339cd``, the last of the commits that state it. Its layouts
were built from a clean checkout with an empty build folder. The whole
``signoff run`` of each level on them gives ``SIGNOFF PASS`` (28 checks
for ``rrm_shard``, 29 for ``rrm``), with the figures recorded in
``runs/signoff.csv``, and nothing is in ``signoff/pending``. The release
bars (``signoff run --release``, which also compares every figure with the
record) give ``SIGNOFF PASS`` at both levels: 29 checks for ``rrm_shard``
and 30 for ``rrm``. The design is signed off at both levels. The figures
below come from those runs, the shift configurations, the own checks and
the gate-level runs on the same layouts (``runs/release.rst``, which also
says which steps of ``make signoff`` were run by hand). The closure record
(``runs/closure.rst``) gives the cause and fix of each class that the
first full pass left open.

.. list-table::
   :header-rows: 1
   :widths: 20 20 40 20

   * - target
     - limit
     - measured
     - run
   * - egress keys accepted per 1000 cycles
     - at least 800
     - 800
     - bench, workload
   * - ingress keys accepted per 1000 cycles
     - at least 800
     - 800
     - bench, workload
   * - verdict latency without contention
     - at most 16 cycles
     - 15
     - bench, latency
   * - BIST from the TAP, update to done
     - within 30,000 core cycles
     - 21,577 (RTL); done seen at the TAP poll 21,979 cycles after the update on the final netlists, all 44 macros pass, also with SDF at SS and FF
     - bench, tap_reset; gate-level BIST runs
   * - scan shift on the final netlists
     - every chain, both configurations
     - 80 parallel chains of 498 to 499 (top) and 715 to 716 (shard) cycles and 16 serial chains of 3,354 to 3,358, all 96 pass
     - gate-level scan runs, untimed and with SDF at SS and FF
   * - no control output unknown after reset
     - four-state run from unknown state
     - passed (readies, verdict valid, scan outputs, TDO)
     - gate-level X-check
   * - setup and hold, every mode, SS, TT and FF
     - no negative slack
     - shard: +9.7 ps setup, +9.1 ps hold; top: +3.1 ps setup (func and BIST at SS), +10.9 ps hold (FF)
     - sign-off slack
   * - flat timing across the hierarchy
     - no negative slack between registers
     - setup +21.8 ps at SS, hold +9.1 ps at FF between registers, in every mode
     - own flat timing check
   * - static IR drop at the workload's power
     - shard 0.6%, top 1.8%
     - shard 0.24%; top 1.07% (VDD) and 1.00% (VSS)
     - sign-off ir
   * - static IR drop in shift
     - shard 0.6%, top 1.8%
     - shard 0.049% on both rails; top 0.66% (VDD) and 0.61% (VSS)
     - sign-off ir on the shift configurations
   * - DRC of the GDS
     - no class of error beyond a stock block's
     - no violation at either level (shard 73 of 361 windows, top 776 of 3,876 windows)
     - sign-off drc
   * - outline
     - shard at most 34,410 um2, top at most 375,100 um2
     - shard 34,401 um2, top 375,060 um2
     - sign-off goals
   * - SLVT share
     - at most 32% of cells
     - shard 7.0%, top 11.6%
     - own cell-mix check
   * - hold buffers
     - under 7% of cell area
     - shard 3.9%, top 3.7%
     - own cell-mix check
   * - shard utilization
     - 63% within a point
     - 63.8% in the final layout
     - own cell-mix check
   * - channels between partitions
     - at most 12 um
     - 5.4 um
     - top floorplan check
   * - clock skew at the registers
     - 5% of the period (33.6 ps) about the mean
     - shard 25.0 ps, top 41.1 ps, 58.6 ps over both levels (limit 67.2)
     - own clock check
   * - shard registers against the top's mean
     - within 33.6 ps
     - +15.9 to +27.3 ps
     - own clock check
   * - scan chains
     - 16 a level within 3%, lockups at every branch change
     - shard 714 to 715, top 497 to 498 flops a chain; 196 and 238 lockup latches on the chains
     - scan check
   * - last netlist equal to the RTL
     - proved
     - proved at both levels (final netlists)
     - equivalence in CI
   * - mutants caught (all, control)
     - 26 of 30, 14 of 20
     - top 27 and 18, shard 28 and 19
     - sign-off mutants
   * - coverage, lines and branches
     - 90%
     - top 99.6% and 99.6%, shard 100%
     - sign-off coverage
   * - bench run time
     - under 40 s
     - top 27.2 s, shard 26.0 s
     - sign-off bench
   * - CI
     - near 30 minutes
     - 15 min 14 s on commit ``217f02b``, which changes only documents, records and the Makefile's sign-off targets after ``20c131b``
     - ``bash .ci/run`` on a clean clone

Every figure that touches an SRAM rests on the kit's typical-only SRAM
views and is an estimate, and so are the power and IR figures, which take
the SRAMs at their stated power.

Closed in this release: the top's IR drop (a grid sized for the shards'
current), the M4 spacing markers inside the shards (grid vias beside bank
pins), the clock balance over both levels (a trunk to each shard), the
flat timing miss (a timer setting of the check, not the layout), the hold
miss at one input port (a second ECO round), and IR drop in shift, now
judged by sign-off. The top's ``setup_slack_ns`` of exactly 0 comes from
latch time borrowing between lockup latches in shift mode, not from a
constraint.

Open and known weaknesses: the top's setup margin is thin at the egress
key inputs (+3.1 ps), where the balanced tree's larger insertion widened
the derate against the reference register. Surviving mutants stay within
the bars, each with a reason in the closure record: at the top an inverted
clock-gate clock on one lookup queue entry (the entry takes the same data
half a cycle early, and no queue reads an entry in the cycle it is
written), shard 2's BIST done stuck at 1 (a shard's BIST ends 18,000
cycles before the policy SRAMs', and the bench may not reach inside the
design), one bank's ready threshold bit (only the timing of ready changes)
and two scan inversions in the control draw (the interface allows either
polarity of a chain); in the shard one bank's result buffer count, issue
without result room, and a sweep-slot condition in the control draw. The
decks run on sampled windows: 19 draws of the shard's DRC on the release
layout passed on 222 of its 361 windows between them (most of the rest lie
over banks), and three draws of the top's passed on 776 of 3,876 windows
each. Equivalence of the stitched top leaves out the data pins of the 64
lockup latches between the top chains and the shards, so the shift paths
rest on the gate-level scan runs. The timed gate-level runs carry no OCV
derate and no timed X-check. The statement's size estimates (275,000
cells, 36 macros) assumed 8 banks of larger shards; at the chosen
``BANKS`` = 10 the design has 44 macros and about 160,000 synthesized
cells (see the plan, Sizes and margins).

RTL freeze
----------

RTL freeze was declared for release 1.0 with the RTL of commit ``af927ce``
and the bench of ``5e683e2``. The frozen set is the interface
specification, the plan, the models, ``rtl/``, ``tb/``, the outline
(shard core 180.9 x 185.8 um; top die 750.06 x 500.04 um with the notch in
its north-east quadrant and the four shards R0, as
``flow/rrm/outline.tcl`` and ``flow/rrm/floorplan.tcl`` derive them) and
the pin order of ``flow/rrm_shard/pins.tcl`` and ``flow/rrm/pins.tcl``.
After freeze an RTL change needs a reason from a report, a review or a
failing test, written in its commit. Release 1.1 left the frozen RTL,
bench, constraints and flow scripts unchanged and carried monitor mode as
a patch. Release 1.2 changed the RTL twice: the monitor-mode patch of
release 1.1, applied unchanged with its bench patch, and the macro clock
gates, whose reason is the power breakdown and whose review came first.
The bench is release 1.1's and is locked for release 1.2. The outline and
pin places are held by settings since release 1.2 (``SHARD_CORE_WIDTH``,
``SHARD_PIN_STARTS``, ``SHARD_PIN_PITCH``), since the gates' cells would
otherwise have widened the shard's core by a site column and moved its
pins.
