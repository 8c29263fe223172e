Shard hold buffers
==================

Release 1.4's shard missed its utilization target: 64.16% of the core
against 63% within a point (own cell-mix check), after the prompt-result
logic of the shard output and more hold buffers added 118 um2 of cells. Two
attempts had failed (release 1.4's layout, and area recovery after the clock
tree, which swapped threshold voltages and left the area unchanged). This
record is the third attempt, which closes it. The RTL and netlist are
release 1.4's. Only the hold repair of the shard's layout changes.

Cause
-----

The routed shard of release 1.4 held 2,508 hold buffers (1,603 BUFx2 and
904 BUFx4, 2.8% of the cell area). Tracing each chain of hold buffers from
its driver to its load gave these groups:

=====================================================  =======  =======
driver to load                                         chains   buffers
=====================================================  =======  =======
inverter to ``AO21x1`` (bank write data to the macro)  985      1,578
scan flop to inverter                                   248      342
buffer to flop ``D``                                    89       237
scan flop to scan input ``SI``                          122      144
others                                                  below 20 each
=====================================================  =======  =======

The write data of a bank reaches its macro through the BIST multiplexer,
and the macro's view asks for 50 ps of hold at every data pin. With the
8 ps uncertainty and the 6 ps repair margin, about 1,280 data pins need
more delay than a flop, an inverter and an ``AO21`` give at FF. The macro
clock pins stand within 7.5 ps of the registers' mean, so the clock tree is
not the cause. The kit's hold buffers (``HB1xp67`` to ``HB4xp67``) give about
twice the delay of a BUF for the same area (33.8 ps against 17.9 ps for
0.102 um2 at FF), but the weak-cell rule of the flow kept every ``xp`` cell out.

Trials
------

Every trial started from release 1.4's shard netlist. The figures are the
flow's own, at 8 threads except where stated.

=====  ==================================================  =========  ========  =======  ===========
trial  change                                              setup ps   hold ps   area     utilization
=====  ==================================================  =========  ========  =======  ===========
R 1    release 1.4                                         +7.7       +6.2      21,560   64.16%
H a    hold buffers allowed in every repair (4 threads)    -104.6     +6.7      21,455   63.85%
H b    hold buffers in the hold repair after the tree      +9.4       +7.7      21,495   63.97%
H c    as H b, with 4 ps more hold margin there            +7.5       +8.3      21,490   63.95%
H 1    as H b, in the routed ECO too, and no repair on     +10.1      +6.1      21,455   63.85%
       global routes
=====  ==================================================  =========  ========  =======  ===========

In H a the port buffers of placement became ``HB1xp67``, and the scan output
paths from the lockup latches lost up to 104 ps, so the cells are allowed
only while hold is repaired. In H b the repair on global routes still fixed
387 hold paths with BUFx2 and BUFx4, and H c showed that more margin after
the tree does not avoid them. H 1 leaves that repair out, and the routed ECO,
which repairs setup and hold on extracted wires, fixes the remaining 292 paths
with the hold buffers. H 1 went to sign-off's layout and timing checks on
the shard alone before the release run, and all passed.

Result
------

Release 1.5 was built with H 1 (commit ``bbb52cc``) in a clean checkout by
one ``make signoff SIGNOFF_ARGS=--record``, which gave ``SIGNOFF PASS`` at
both levels.

========================================  ====================  ====================
shard                                     release 1.4           release 1.5
========================================  ====================  ====================
utilization (own cell-mix check)          64.16%                63.85%
cell area                                 7,386.5 um2           7,281.3 um2
hold buffers                              2,508, 2.8%           1,707, 1.6%
SLVT share                                12.7%                 16.0%
setup at SS (sign-off slack)              +10.8 ps              +13.6 ps
hold at FF (sign-off slack)               +4.9 ps               +2.0 ps
power at TT on the workload               52.185 mW             52.181 mW
========================================  ====================  ====================

The shard's hold margin at sign-off fell to +2.0 ps, on input ports whose
hold is timed from a launch at the mean clock arrival with no delay outside
the shard. In the flat check of both levels the same paths have +8.5 ps or
more at FF, since the top's corner registers launch them. The share of
SLVT cells rose, because setup is now repaired before the hold buffers
are placed.

What did not go through
-----------------------

The own checks inside that ``make signoff`` stopped at one bad case of the
flat timing check, whose late reference register stood 0.31 ps from the
mean in the new top layout. The case now names the top's latest register
(commit ``a16bbfe``), and ``make own-checks`` on the same build passed,
with every bad case failing as expected. The bad case depends on the
layout, and another layout can put its register near the mean again.
