Speed grade at 1.6 GHz
======================

Release 1.3 is the block's 1.6 GHz part, a new implementation from the RTL
at a clock period of 625 ps in the functional and BIST modes. Outline,
pins, pin order, ports, function and test are those of release 1.2. The
locked limits keep each key and verdict budget at its share of the period
(ingress keys 251 ps, egress keys 312 ps, verdicts 279 ps), so every port
path loses 23 to 28 ps of its own time and every path between registers
loses 47 ps.

First layout at 625 ps
----------------------

Release 1.2's RTL and flow were laid out with the new constraints (commit
``e974058`` with release 1.2's flow settings), both levels to the final
layout, and timed at SS. The placed figures are the flow's timing of the
placed database with ideal clocks. Sign-off's slack check then ran on the
final layouts of both levels.

========================  ================  ================  =====================
level                     placed WNS (ps)   sign-off setup    sign-off hold
========================  ================  ================  =====================
``rrm_shard``             +30.9             +15.8 ps          +5.3 ps (FF)
``rrm``                   -25.6             -7.2 ps           -10.9 ps (FF)
========================  ================  ================  =====================

The flat check ran on the placed netlists of both levels in functional
mode at SS. At that stage it has no clock tree and no wires, so its figures
(+86.1 ps between registers, -3.3 ps of hold at ``ing_key[172]``) say
nothing about the layout and are kept only as the record of that run.

The table below gives the worst path of each class, placed (ideal clocks,
the placed database timed at SS) and at sign-off (final layout, func
mode, SS for setup).

====================================================  ============  ===============
class                                                 placed (ps)   sign-off (ps)
====================================================  ============  ===============
SRAM outputs: policy macros to dispatch               +40.5         +120.4
SRAM outputs and lookup compare: bank to bank         +36.1         +20.1
hash trees: inside the ingress hash                   +19.6         +100.5
hash trees: inside the egress hash                    +31.2         +67.4
hash to dispatch                                      +40.2         +65.0
dispatch across the corner to a shard                 +20.3         +70.2
return from a shard across the corner                 +42.3         +47.1
lookup compare and merge: bank to shard output        +44.0         +43.9
clock gate enables: shard macro gates                 -57.4 [1]_    +75.3
clock gate enables: top register gates                met           +25.5
BIST march address counter (top)                      -35.1         +62.0
the shard's port paths (``lkp_row``, ``lkp_fp``)      +50.4         +15.8
the top's port paths: ``scan_in`` (func mode)         -25.6         -7.2
the top's port paths: ingress keys                    +9.1          -3.1
the top's port paths: egress keys                     over +50      -1.8, hold -10.2 at FF
the top's port paths: ``vrd_ready``                   -9.3          +2.9
====================================================  ============  ===============

.. [1] after the shard's clock tree and before its repair

Every path between registers met at sign-off, and the top missed only on
its port paths. The clock enable of a bank macro's gate was the worst path
after the shard's tree (-57.4 ps before repair), and repair met it. The
top's BIST march address counter was deep logic at placement (13 gates,
536 ps) and met after repair.

Cause
-----

The top's port budgets count from a reference register at the mean clock
arrival, so an input path gets no credit for the clock path that it
shares with the capture register. It pays the 5% late derate on the
reference's insertion and the 5% early derate on the capture register's,
about a tenth of the insertion delay, at SS for setup and again at FF for
hold. The top's insertion at SS was 589.5 ps (flow estimate), the shard's
view insertion of 317.5 ps plus a trunk of 271 to 276 ps to the shard
pins, and the tree builder padded the top's own registers to it. On
``egr_key[160]`` at FF the reference was clocked at 323.4 ps and the
capture register at 387.3 ps, 64 ps apart: 35 ps of derate and 29 ps of
skew. At SS the same registers were clocked earlier than the reference,
because the clock trees mixed buffers of all three threshold voltages,
whose delays scale differently between corners. The egress keys then
had no window left between setup at SS and hold at FF, and the routed
repair ended with both missed.

Fixes and their expected gains, named before the next run:

* Clock cells of one threshold voltage (SLVT) at both levels, trunks, pads
  and trim cells included. Expected: the skew between the port registers
  and the reference keeps its sign between corners, and the insertion
  falls by a quarter (about 100 ps in the shard, as a tree-only trial
  showed: 240 to 264 ps against 344 to 366 ps, at the same skew).
* The shard clock pins taken off the net before the top's tree is built,
  so the tree builder no longer pads the top's registers to the shards'
  insertion over a route of its own. Expected: the top's own tree at its
  own latency (282 to 308 ps with SLVT), the trunks padded to it.
* Each 100 ps of insertion is worth about 10 ps of setup at SS and 6 ps
  of hold at FF on every port path.

Attempts
--------

=========  =========================================================  ==============  ==============  ================
attempt    change                                                     shard (ps)      top (ps)        top insertion
=========  =========================================================  ==============  ==============  ================
1          release 1.2's flow at 625 ps                               +15.8 / +5.3    -7.2 / -10.9    589.5 ps
2a         1 with the shard pins off the net before the top's tree    as 1            -4.5 / +8.8     592.0 ps
2b         2a with trunks asked on M6 and M7                          as 1            as 2a           592.0 ps
2          2a with every clock cell in SLVT, at both levels           +16.3 / +6.5    +10.2 / +17.2   433.5 ps
=========  =========================================================  ==============  ==============  ================

Figures are sign-off's setup (SS) and hold (FF) slack in every mode, from
``signoff run --only slack`` on each final layout, and the flow's estimate
of the top registers' mean insertion at SS. In attempt 2 the shard's view
insertion is 227.3 ps and its tree 239.7 to 264.0 ps (skew 24.3 ps), the
trunks reach the shard pins at 205.5 to 209.0 ps, and the top's own tree
is 282.1 to 308.2 ps before the root is padded to the shards. Trial 2b
changed nothing, because the router had already put most of each trunk on
M5 to M7, and it was dropped. Two trials of the shard's tree alone with a
slew aim of 50 and 55 ps at the registers gave 309 to 352 ps at 41 ps of
skew and were not taken further.

Attempt 2 is release 1.3's flow (commit ``5e2af6b``). It closed at the
first try, so no third attempt was needed.

Release run
-----------

A clean checkout of ``5e2af6b`` with an empty build folder ran ``make
signoff SIGNOFF_ARGS=--record`` in one piece in 1 h 40 min 23 s, and gave
``SIGNOFF PASS rrm_shard: 28 passed`` and ``SIGNOFF PASS rrm: 29 passed``
at 625 ps, with the shift configurations, the own checks and the
gate-level runs passing and each failing on its bad inputs. The release
bars on that build give ``SIGNOFF PASS rrm_shard: 29 passed`` and
``SIGNOFF PASS rrm: 30 passed``. Its layouts repeat attempt 2's figures.

=====================================  ===================  ===================
figure                                 release 1.2          release 1.3
=====================================  ===================  ===================
period                                 672 ps               625 ps
top setup, hold                        +6.3 ps, +16.9 ps    +10.2 ps, +17.2 ps
shard setup, hold                      +5.1 ps, +6.8 ps     +16.3 ps, +6.5 ps
egress keys, setup at SS               +6.3 ps              +10.2 ps
ingress keys, handle, setup at SS      +24.2 ps, +35.3 ps   +12.9 ps, +12.8 ps
flat check, registers setup, hold      +19.0 ps, +6.8 ps    +28.1 ps, +6.5 ps
flat check, port paths setup, hold     +6.3 ps, +18.3 ps    +10.3 ps, +22.9 ps
top insertion at SS                    590.0 ps             421.9 ps
shard insertion at SS                  324.5 ps             234.4 ps
hold buffers, shard and top            2.8%, 5.8%           2.3%, 4.5%
SLVT share, shard and top              5.6%, 9.0%           12.7%, 13.3%
power, shard and block                 50.385, 235.808 mW   51.863, 243.075 mW
static IR drop, shard and top (VDD)    0.38%, 0.87%         0.31%, 1.09%
verdict latency                        15 cycles, 10.1 ns   15 cycles, 9.4 ns
=====================================  ===================  ===================

Costs of the change. The SLVT share rose by 7.1 points in the shard and
4.3 at the top, against a limit of 32%. Power rose by 2.9% a shard and
3.1% for the block, from the shorter period and the SLVT clock cells, and
both stay under the goals of 53.0 and 248.7 mW. The latency in cycles and
the pipeline are unchanged, so a verdict takes 0.7 ns less. The shard's
utilization is 63.8% and its cell area within the frozen outline, and the
hold buffers fell at both levels, by 1.3 points at the top.

Static IR drop. The shard's peak of 0.31% (VDD) and 0.28% (VSS) lies at
the supply pins of the leaf clock buffers, first ``clkbuf_leaf_13_clk`` at
(151.1, 104.5) um, whose M1 rail segment carries a large buffer that
switches every cycle. The mean drop over any 20 um tile of the shard stays
under 0.14 mV (0.02%), so the peak is local to the rail beside such a
buffer and not a weakness of the grid. The headroom to the shard's 0.6%
share is 0.29 points. Release 1.2's shard peak of 0.38% was of the same
kind, a tree buffer (``clkbuf_2_3__f_clk``) at a row end beside a bank
macro. The top's peak rose from 0.87% to 1.09% at a tree buffer of its
SLVT clock tree (``clkbuf_4_1__f_clk``), inside its 1.8% share.

Mutant survivors of the locked bench, with the reason that none is caught:

* top, an inverted clock on the gate of one lookup queue entry (shard 2,
  bank 9, entry 5): the entry takes the same data half a cycle early, and
  no entry is read in the cycle it is written, so no port sees it;
* top, ``shard_bist_done_q[2]`` stuck at 1: every shard starts its march
  from one registered ``bist_run`` and ends about 18,000 cycles before the
  policy march, and a bench may not reach inside the design to delay one
  shard;
* top, a constant bit of the ingress dispatch's credit threshold: an
  exhaustive search of one bank's credit counter found no sequence that
  overflows it, and the change moves only the cycle in which ``ing_ready``
  falls, which the interface does not fix;
* top, two inverted chain heads (shard 3 chain 12, shard 1 chain 2): the
  interface allows either polarity of a chain, and both configurations
  show the same inversion;
* shard, bank 4's ``sweep_gap[2]`` stuck at 1 in the term that opens the
  macro's clock gate for a sweep step: it changes power alone;
* shard, the sweep-slot condition of bank 5 inverted: it moves an idle
  walk step by one cycle, inside the 16-cycle verdict bound;
* shard, bank 8's result buffer count: the locked bench's pile-up runs
  overlap an aging walk, which spreads the results. A bench beside the
  locked one, ``tests/bench/rrm_pileup_tb.sv`` (added after ``5e2af6b``,
  as an extra bench that the release bars do not count), fills two banks'
  result buffers at once between walks and catches it: sign-off's shard
  mutant run with it marks the mutant caught, and the bench fails on a
  copy of the RTL with that count stuck.

Unchecked or weak. The trunks are padded on the slow view and slow
arrivals alone (design review, case S2), and the clock gates stay RVT in
SLVT trees (case S3). Both are covered by sign-off hold at FF and the flat
check at FF, which pass, but the hold between registers in the flat check
(+6.5 ps at FF) is 0.3 ps under release 1.2's. The placed figures of the
first layout come from the flow's own timing with ideal clocks, and the
flat check of the placed netlists ran without wires. The top's mutant
check was not rerun with the new bench.
