First full pass
===============

Both levels were taken from synthesis to GDS at full size and judged by
the whole sign-off, first on the layouts of the trial netlist and then on
the layouts that the changes below produced. Timing is at SS with 5%
derates, 10% on the macros that have a typical view only, and 20 ps setup
and 8 ps hold uncertainty, at 672 ps. Every run used 8 threads.

Routing the top
---------------

The first routed top (commit ``08d7332`` with the shard of shard placement
run 7) missed in three places. The reset input's delay was counted from
the tree's mean arrival, while its bound ignores clock latency, so the
tree's 620 ps were charged twice::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_reset.u_sync.stage1$_DFF_P_
   -308.3   slack (VIOLATED)

Its delay now counts from the source edge of the clock. The router left 34
spacing violations between the verdict pins on the notch edge and the notch
blockage, which the router treats as wide metal. The pins now stand three
minimum spacings (72 nm) clear of it. The GDS merge stopped on the
shard, whose layout was not among the flow's GDS files. With these fixed
the top reached GDS with a WNS of -3.3 ps on one scan output and no router
violation.

First sign-off of both levels
-----------------------------

The whole ``signoff run`` on that shard and top failed these checks:

==========  ===============================================================
check       cause
==========  ===============================================================
slack       BIST setup inside the shard (-424 ps from ``test_mode`` into
            the clock gates, -343 ps between BIST registers in flat
            timing), shift hold at the top's chain crossings (-47 ps),
            BIST setup into the policy SRAMs (-189 ps), the shard's
            minimum period (689 ps, read from placement estimates)
electrical  ``scan_en`` and ``test_mode`` without a port buffer or tree
            (18 pins over the slew limit)
structure   lockup latches and the reserved key bits not listed
crossings   the TAP crossings not listed
equiv, rtl  scan that the RTL lacks, not listed as inserted
ir          two of the bumps' feed points off their strap
gatesim     the bench judged ``vrd_valid`` in the first cycle of a run
            that starts from all ones
mutants     25 of 30 at each level
record      no record yet
==========  ===============================================================

Placement, size, design, grid, macros, parasitics, corners, routing, DRC,
LVS, power, exceptions, clocks, constrained, sdc, bench and coverage
passed at both levels.

Every mode in layout
--------------------

The flow had timed the functional constraints only, so shift and BIST paths
were neither repaired for hold nor for setup. The layout now reads
``constraints/L_layout.sdc``, which holds the functional constraints with
the mode selects free. Setup from ``scan_en`` and test mode into the clock
gates, and into the chain crossings between the top and the shards, is left
to the shift mode's 5 ns period, where sign-off times it. BIST is timed with
test mode clear, as the interface now states. Hold is repaired with a 6 ps
margin in the shard and 15 ps at the top, where sign-off read the port
registers' hold 6 ps worse than the flow. The shard's views are written from
the routed SPEF (minimum period 689 ps before, 658 ps after).

Scan stitching
--------------

After the first global placement the flops are walked clock-gate branch
by branch in a serpentine and cut into 16 chains at each level, with a
DLLx1 lockup latch at every branch change. The TAP, the test-mode and
serial synchronizers and the scan output registers stay out of the
chains with SE tied low.

================================  ==============  ==============
figure                            shard           top
================================  ==============  ==============
scan flops on chains              11,430          7,953
chain length                      714 to 715      497 to 498
lockups added at branch changes   180             173
serial chain (top and shards)     n/a             3,353 to 3,357
================================  ==============  ==============

``make check-scan`` traces every chain in both configurations and fails
on six bad netlists. Equivalence of the stitched top needed the data pins
of the 64 lockup latches between the top chains and the shards left out
of the comparison (the RTL joins each top chain's head to its tail), which
sign-off does by holding them at 0, as test mode clear does.

Routed ECO
----------

With every mode repaired the routed top missed by -13.5 ps of setup in
the egress credit counters and -4.9 ps of hold at its input ports. The
route stage now ends with an ECO on extracted wires (setup and hold
repair, routed and extracted again). After it both levels meet setup and
hold in the flow's final report and have no router violation.

Runs
----

===  =====  =========================================  ========  ========  ======  ============
run  level  change                                     WNS (ps)  TNS (ps)  hold    router DRC
===  =====  =========================================  ========  ========  ======  ============
1    top    first route (08d7332 RTL)                  -308.3    n/a       n/a     34
2    top    reset delay, pin setback, both corners     -3.3      -3.3      n/a     0
3    shard  every mode in layout, views from SPEF      0.0       0         +6.7    0
4    both   scan stitched                              -0.7      -0.9      -2.7    0
5    both   scan inputs timed, top hold margin 15      -13.5     -223.3    -4.9    0
6    both   routed ECO                                 +3.7      0         +16.2   0
7    both   shard core sized for growth to the final   +10.6     0         +0.6    0
            layout; top rebuilt on the larger shard
===  =====  =========================================  ========  ========  ======  ============

WNS, TNS and hold come from the final report of the flow for the level
named (the top for "both"). In run 7 the shard has +7.1 ps setup and
+9.3 ps hold. Runs 3 to 7 were also judged by the slack check of the
sign-off command, and after run 6 every mode passes at every corner at both
levels.

Shard utilization
-----------------

The shard's core was sized for 2% growth of the cells from synthesis. The
final layout of run 6 stood at 64.1%, over the target of 63% within a
point, because repair, the tree and hold buffers add about 8%. The core now
allows 5%, and run 7 is at 62.4% placed and 63.8% final. The top's outline
follows the shard's abstract (die 750.06 x 500.04 um). The top had kept its
old outline at first, because its synthesis did not depend on the shard's
view, and shard 1 overlapped the notch by 0.4 um. The top floorplan check
failed on it, and the top now rebuilds when the views of the shard change.

Whole sign-off of run 7
-----------------------

The shard passes every check (``SIGNOFF PASS``, 26 checks, of which lock,
frozen, antenna, rebuilt, levels, goals and faults have nothing to judge),
with setup slack +9.7 ps and hold slack +9.1 ps over all modes and corners,
and the figures were recorded in ``runs/signoff.csv``. The excerpt is in
``runs/signoff/rrm_shard.txt``. The top's whole sign-off passes 25 checks
and ends in ``SIGNOFF FAIL`` on two, with slack open for the hold row that
was listed then::

   FAIL  ir     drop/VDD: 2.2057 % (at most 1.8), 15.4 mV at u_shard1
                drop/VSS: 2.2254 % (at most 1.8), 15.6 mV at u_shard3
   FAIL  drc    rule/M4.S.2: 54 of 'Min. horizontal spacing between M4 : 40nm'
                at (608.24, 93.86) in rrm and 53 more
   OPEN  slack  hold/func/FF: -7.6e-05 ns, egr_key[152] to u_egress_port.port_key[152]

The IR drop is taken at the power of the workload (375 mW) with the M9
resistance of sign-off. The drop is worst at the supply pins of the shards,
so the feed from the bumps needs more points or wider straps. The DRC
markers lie inside the outline of shard 3, in windows that the sampled DRC
of the shard itself (73 of 361) did not draw, so the shard layout is suspect
there. Both are now listed in ``signoff/pending``, and the levels, goals,
LVS, routing, crossings, equivalence, gate-level and power checks pass. The
excerpt is in ``runs/signoff/rrm.txt``, and both levels' figures are in
``runs/signoff.csv``.

The project's checks gave these figures on run 7, with the project's
extraction.

=================================  ==========  ==========
check                              shard       top
=================================  ==========  ==========
IR drop in shift                   0.066%      0.456%
SLVT, share of cells               7.0%        8.4%
hold buffers, share of cell area   3.9%        5.7%
register skew                      23.4 ps     51.6 ps
=================================  ==========  ==========

The IR figures use the M8 and M9 resistance of the extraction rules, which
reads far lower than that of sign-off, so the shift figure at the top is not
trusted yet. Two misses stay open in ``signoff/pending``. The shard
registers stand 39 to 50 ps after the mean clock arrival of the top (limit
33.6 ps), and flat timing finds -29.4 ps between the BIST march registers of
the top at the slow corner in functional mode (-4.9 ps in BIST), which the
sign-off of the top does not show. The bench took 45 s in the full shard
run, which ran beside other jobs, and under 40 s in CI.