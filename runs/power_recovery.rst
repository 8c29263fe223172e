Power recovery
==============

Release 1.2 is a new implementation from the RTL with monitor mode folded
in, and its aim is less power on the workload at both levels with every
other target of release 1.1 kept. The locked goals are 77.0 mW a shard and
353.9 mW for the block, 5% below release 1.1, and the aim is 10% below
(73.0 and 335.3 mW). Power is sign-off's power check at TT on the
workload run of the bench, with the settings of release 1.1: the same run
and window (24,565 ns), each 256x128 macro counted at 3.0 mW and each
2048x39 at 4.0 mW on top of its view, and each shard copy at the top at
the power of the shard's own run.

Baseline
--------

The baseline is the folded RTL (commit ``c0f61f3``) laid out with release
1.1's flow, without the scan enable branches, which do not touch the
functional mode. The shard's RTL is that of release 1.1, and its layout
came out as before, so its figures are release 1.1's. Sign-off ran
``power``, ``slack`` and ``goals`` on both levels.

=====================  ==========  ==========  ==============================
level                  power (mW)  setup (ps)  hold (ps)
=====================  ==========  ==========  ==============================
``rrm_shard``          81.115      +9.7        +9.1
``rrm``                372.447     -1.7        +17.2
=====================  ==========  ==========  ==============================

The top's figure is its own 47.987 mW and four times the shard's 81.115 mW.
A top run that does not include a whole shard run counts the shards at
0 mW (its power check says that the partitions carry only what their
Liberty states), so the baseline top figure was added by hand. The whole
runs of release 1.2 count each shard at its run's power. The baseline top
missed setup at ``egr_key[154]`` by 1.7 ps at SS, on the new synthesis of
the folded RTL.

Where the power goes
--------------------

The breakdown comes from the sign-off run itself (``make
power-breakdown-rrm_shard``, ``make power-breakdown-rrm``, written by
``flow/power/breakdown.py``). It reopens the power session of the run,
splits each register's internal power into its clock-pin part and the
rest, traces the clock network from ``clk`` through buffers and gates, and
checks that its rows add up to sign-off's ``power_mw``. All figures are
in mW at TT, leakage included in each row.

==================================  =============  =============
category                            ``rrm_shard``  ``rrm`` own
==================================  =============  =============
clock tree buffers and inverters    1.426          1.744
clock nets                          2.273          3.528
clock gates                         0.095          0.085
register clock pins                 4.473          8.545
registers, rest                     0.491          0.416
combinational logic                 0.826          1.037
hold buffers                        0.029          0.097
macros, view                        41.502         16.535
macros, counted (limits)            30.000         16.000
shards (4 x 81.115)                 -              324.460
total                               81.115         372.447
==================================  =============  =============

Of each macro's view power, 4.003 mW is its clock pin: the view charges
1.345 pJ on each clock edge whether or not the macro is enabled, and every
macro's clock ran free. The rest is 0.13 mW of leakage and the pins' own
power. The accesses are few:

==============================  ================  ========================
macro                           enabled           clock pin (mW)
==============================  ================  ========================
bank macros (10 a shard)        12.5 to 12.7%     4.003 each, 40.0 a shard
low policy macro of each pipe   17.6%             4.003 each
high policy macro of each pipe  5.6% (init walk)  4.003 each
==============================  ================  ========================

By unit, each of the shard's ten banks draws 7.7 mW, of which 7.15 mW is
its macro. The top's own units draw 0.2 to 2.2 mW each (``u_rob`` 2.2,
``u_ingress_dispatch`` 1.7, ``u_egress_dispatch`` 1.4), and 3.7 mW of its
clock tree feeds several units and is not attributed.

The large register groups that are clocked in every cycle load rarely.
Their rate of change (transitions per cycle, a lower bound of the enable
rate) and clock-pin power:

===============================================================  ====  ===========  ===============
group                                                            bits  changes      clock pins (mW)
===============================================================  ====  ===========  ===============
shard ``u_out.g_buffer[*].slots``                                280   0.0000       0.505
shard ``g_bank[*].u_bank.merge_fp``                              240   0.0043       0.492
shard ``g_bank[*].u_bank.read_fp``                               240   0.0043       0.423
shard ``g_bank[*].u_bank.order``                                 160   0.0001       0.289
shard ``read_row``, ``merge_row``, ``write_row``, ``sweep_row``  320   0.014-0.060  0.570
top ``u_rob.count``                                              256   0.0021       0.461
top ``port_key`` of both ports                                   352   0.053        0.626
top ``free`` and ``free_least`` of both dispatches               480   0.0055       0.861
top ``print_part_q`` and ``bucket_part_q`` of both hashes        504   0.060        0.879
top ``u_bist.rdata_q``                                           156   0.0000       0.281
===============================================================  ====  ===========  ===============

The register groups that already have gates (queue entries, reorder-buffer
slots, merge data) are clocked in under 7% of cycles.

Causes and expected savings
---------------------------

The causes, with the saving that each should give, were named from these
tables before anything was changed.

1. Macro clocks. Every macro is clocked in every cycle and enabled in 6 to
   18% of them. A clock gate in front of each macro, open only for its
   accesses, should save about 35 mW a shard (40.0 mW less 12.7%) and
   14 mW at the top's policy macros, about 154 mW for the block (41%).
2. Ungated register groups that load rarely. Gating the groups above
   would save most of their clock-pin power, about 2 mW a shard and 3 mW
   at the top, 11 mW for the block (3%). Each group needs an enable that
   meets its gate's latch setup, as case G1 of the design review shows for
   the macros, and the port key registers load from the ports' inputs,
   whose budget leaves no room for a gate.
3. The clock tree. Its buffers and nets take 3.7 mW a shard and 5.3 mW at
   the top. The shard's tree has 1,296 buffers for 11,636 sinks, because
   its leaves aim at a slew of 37.5 ps. A looser leaf slew and a shorter top
   insertion should save about a quarter of it, 5 mW for the block (1.5%),
   against a clock balance that already uses 58.5 of its 67.2 ps over both
   levels.
4. Leakage, hold buffers and logic. Leakage is 1.35 mW a shard, 1.29 mW of
   it in the macros' views, and 0.57 mW at the top; hold buffers draw
   0.03 and 0.1 mW and the top's hash and compare logic about 0.4 mW. None
   of these can give more than a few tenths of a percent.

Release 1.2 fixes cause 1, which alone is four times the aim. Causes 2 and
3 stay open for a later release, with the savings above as their estimate.

The fix
-------

Each memory wrapper holds an ``rrm_clock_gate`` in front of its macro's
clock pin, with the level's test enable, as every other gate has. The
design review of the change (design review, Release 1.2: macro clock
gates) found that the macro's own chip enable comes too late for the gate's
latch (case G1), that the init walk after a reset was timed in no mode
(G2), and that a gate with one sink might be left without a buffer (G3).
The gate therefore opens on registered terms that cover every access (in a
bank a pending write-back, a queued key or a due sweep step, at the policy
macros the init walk, a write of the pipe and a read of that macro) and
whenever the BIST side is selected, while the macro keeps its exact chip
enable. The shard's BIST mode now leaves the BIST sequencer free, so the
init walk is timed. The tree builder put a buffer of its own at every
macro clock pin behind its gate.

The gates grew the shard's netlist by 10 um2, and the floorplan, which
sized the core from the cells, grew it by a site column, while the pin
placer moved the shard's interfaces by up to 4.3 um. The outline and the
pin table are frozen, so the shard's core width and each interface's start
are now settings taken from release 1.0 (``SHARD_CORE_WIDTH``,
``SHARD_PIN_STARTS``), and the floorplan stops if the cells would need a
core wider than a point of utilization allows.

Results
-------

Release 1.2 is the macro clock gates on the frozen outline and pins (runs
P 1 and P 2 of the runs table). The figures below are from the whole
sign-off runs of the release run, ``make signoff SIGNOFF_ARGS=--record``
on a clean checkout of commit ``025c1f0`` (the README's status), and the
breakdowns were made from those runs with ``make power-breakdown-rrm_shard``
and ``make power-breakdown-rrm``. Their full output is committed beside
this record as ``runs/power/rrm_shard_breakdown.rst`` and
``runs/power/rrm_breakdown.rst``. The baseline's breakdown was made in the
same way from the baseline runs, and its figures are those of the tables
above; its output was not kept.

======================  ============  ============  ============  =============
level                   release 1.1   baseline      release 1.2   change
======================  ============  ============  ============  =============
``rrm_shard``           81.1 mW       81.115 mW     50.385 mW     -37.9%
``rrm``                 372.6 mW      372.447 mW    235.808 mW    -36.7%
``rrm`` own, no shards  -             47.987 mW     34.268 mW     -28.6%
======================  ============  ============  ============  =============

Both levels are well under the locked goals (77.0 and 353.9 mW) and the
aim (73.0 and 335.3 mW). The first attempt reached the aim, so no second
or third attempt was made. The figure for the block includes the four
shards at 50.385 mW each.

By category, in mW at TT on the workload:

==================================  ===========  ===========  ===========  ===========
category                            shard base   shard 1.2    top base     top 1.2
==================================  ===========  ===========  ===========  ===========
clock tree buffers and inverters    1.426        1.401        1.744        1.971
clock nets                          2.273        2.087        3.528        3.699
clock gates                         0.095        0.105        0.085        0.088
register clock pins                 4.473        4.461        8.545        8.596
registers, rest                     0.491        0.471        0.416        0.422
combinational logic                 0.826        0.814        1.037        0.996
hold buffers                        0.029        0.037        0.097        0.115
macros, view                        41.502       11.008       16.535       2.383
macros, counted (limits)            30.000       30.000       16.000       16.000
shards                              -            -            324.460      201.539
total                               81.115       50.385       372.447      235.808
==================================  ===========  ===========  ===========  ===========

The whole saving is in the macros' view power: 30.49 mW a shard and
14.15 mW at the top, 136.1 mW for the block against the 154 mW that
cause 1 estimated. The rest of the shard fell by 0.24 mW, and the rest of
the top rose by 0.43 mW, 0.40 mW of it in its clock tree, gates and clock
nets, whose insertion grew (see below).

By unit, each bank of the shard draws 4.65 to 4.76 mW (7.7 mW before), of
which 4.10 mW is its macro. The top's policy units draw 9.19 mW each
(about 16.3 mW before). The next units are ``u_rob`` at 2.6 mW (2.2
before), ``u_ingress_dispatch`` at 1.8 mW (1.7) and ``u_egress_dispatch``
at 1.4 mW (1.4), and 3.65 mW of the top's clock tree feeds several units
and is not attributed (3.7 mW before).

The macros after the change:

====================================  ==========  ==========  ================  ================
macro                                 ce_in duty  clock rate  clock pin before  clock pin after
====================================  ==========  ==========  ================  ================
bank macros (10 a shard)              12.5-12.7%  23.7-24.0%  4.003 mW each     0.950-0.960 mW
low policy macro of each pipe         17.6-17.7%  17.6-17.7%  4.003 mW each     0.706-0.707 mW
high policy macro of each pipe        5.6%        5.6%        4.003 mW each     0.224-0.225 mW
====================================  ==========  ==========  ================  ================

The clock rate is the share of cycles in which the gated clock pulses. At
the policy macros the gate opens in exactly the cycles that the macro is
accessed. At the banks it opens about twice as often as the macro is
accessed, because the enable is a registered superset (design review,
case G1): a queued key or a due sweep step opens it for each cycle that
the bank waits, not only for the access. An exact enable would save
about 0.45 mW a bank more, 4.5 mW a shard and 18 mW for the block; it
was not attempted, since the release is far past its aim and the exact
enable is the macro's own chip enable, which comes too late for the
gate's latch.

The register groups of the tables above are unchanged (the top's largest
are still ``u_rob.count`` at 0.46 mW, the port keys at 0.32 mW each and
the dispatches' ``free`` and ``free_least`` at 0.29 mW each), since
causes 2 and 3 were not taken up.

Cost in timing and area
~~~~~~~~~~~~~~~~~~~~~~~

====================================================  ================  ================  ================
figure (sign-off, SS setup and FF hold)               release 1.1       baseline          release 1.2
====================================================  ================  ================  ================
shard setup                                           +9.7 ps           +9.7 ps           +5.1 ps (``lkp_fp[1]``)
shard hold                                            +9.1 ps           +9.1 ps           +6.8 ps
top setup, functional and BIST                        +6.8 ps           -1.7 ps           +6.3 ps (``egr_key[62]``)
top hold                                              +10.9 ps          +17.2 ps          +16.9 ps
egress key inputs, setup                              +8.2 ps           -1.7 ps           +6.3 ps
ingress key inputs, setup                             -                 -                 +24.2 ps
ingress handle inputs, setup                          +9.7 ps           -                 +35.3 ps
shard cell area                                       7,275.6 um2       7,275.6 um2       7,203.1 um2
top cell area                                         5,574.7 um2       -                 5,670.0 um2
shard hold buffers (share of cell area)               3.9%              -                 2.8%
top hold buffers (share of cell area)                 3.7%              -                 5.8%
shard insertion, mean at SS                           306 ps            -                 324.5 ps
top insertion, mean at SS                             550.5 ps          -                 590.0 ps
====================================================  ================  ================  ================

The input figures of release 1.2 come from ``make port-margins``, which
reads sign-off's own timing session inputs and written constraints for
each input bus, and agrees with sign-off's slack check at the worst path
(+6.3 ps at ``egr_key[62]``). The baseline's top was not closed, so its
other input figures were not read.

The gates cost the shard 4.6 ps of setup and 2.3 ps of hold, both still
positive. The ten gates add about 10 um2 to the shard's netlist, and its
cell area after layout fell by 72 um2, with fewer hold buffers (2.8% of
cell area against 3.9%). The
shard's clock now passes a gate and a buffer to each macro, and its mean
insertion rose by 18.5 ps. The top balances every shard's registers
against its own, so its tree grew by 39.5 ps of insertion, and the
shards' registers now stand -1.2 to +10.2 ps from the top's mean (+15.2
to +27.2 ps in release 1.1). The longer insertion widens the derate that
the key inputs pay, so the top's hold buffers rose from 3.7% to 5.8% of
its cell area (4,306 cells), under the 7% limit, and the egress keys'
setup margin fell from +8.2 to +6.3 ps. The ingress side reads more
margin than in release 1.1 (+24.2 ps at the keys and +35.3 ps at the
handle); the reason was not analysed. Cause 3 of the table above (a shorter top insertion) is the
fix for this cost and stays open.

Shift and IR drop
~~~~~~~~~~~~~~~~~

====================================  ================  ================
figure                                release 1.1       release 1.2
====================================  ================  ================
shift power, shard                    49.9 mW           49.60 mW
shift power, block                    228.3 mW          227.25 mW
IR drop at the workload, shard        0.24%             0.38% (VDD), 0.35% (VSS)
IR drop at the workload, top          1.07% and 1.00%   0.87% and 0.85%
IR drop in shift, shard               0.049%            0.060% and 0.052%
IR drop in shift, top                 0.66% and 0.61%   0.66% and 0.61%
====================================  ================  ================

Shift power is almost unchanged, since the gates' test enable clocks every
macro in every cycle of shift, as in release 1.1. The shard's static drop
at the workload rose from 0.24% to 0.38% although its power fell. Its
worst point is a clock buffer (``clkbuf_2_3__f_clk`` at (124.4, 59.1)),
and the cause was not analysed. It stays under the shard's share of
0.6%.

What failed or was not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Run P 1 missed setup at a scan input into the egress hash in functional
  mode at SS (-3.8 ps) while the flow's own worst path read +2.7 ps; run
  P 2 keeps 10 ps of setup in the top's routed repair in place of 2 ps.
- The shard's mutant draw has one new survivor, ``sweep_gap[2]`` of bank 4
  stuck at 1 in the term that opens the macro's gate for a due sweep step.
  It only opens the gate more often, which changes power and nothing that
  the bench sees. The bench is locked, so it gets no better test in this
  release.
- The enable rate of an ungated register group is read from the changes
  of its outputs, a lower bound of how often its enable is asserted.
- Causes 2 (ungated register groups, about 11 mW for the block) and 3
  (the clock tree and the top's insertion, about 5 mW) were not tried, nor
  an exact bank gate enable (about 18 mW).
- The baseline's breakdown output and its top input margins were not
  kept; its figures are those quoted above.
- A top run that does not include the shard's whole run counts the shards
  at 0 mW, so a top figure from a partial run must add the shards by hand.
