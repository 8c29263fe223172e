Shard floorplan and placement
=============================

The shard was taken from the first synthesis of its RTL through floorplan,
scan swap, placement with timing repair, clock tree, routing and the final
report (``make final-rrm_shard check-floorplan equiv-rrm_shard``, 8
threads). Timing is at SS with the constraints' 5% derates (10% on the bank
macros), 20 ps setup and 8 ps hold uncertainty, and estimated wires up to
the tree. The bank macros have a typical view only, so every figure here is
an estimate.

Floorplan
---------

The core is sized from the synthesized cell area, the growth of the scan
swap and the taps, for 63% utilization of the placed shard. Its height is two
macro rows, a 1 um gap between them and a 16.5 um interface strip, so the
outline meets the plan's 146 x 188 um. The eight banks stand as four MY and
R0 pairs across 38.4 um logic strips, all 166 signal pins on the south edge.

=======================  =====================================
item                     value
=======================  =====================================
die                      145.80 x 187.92 um
core                     143.64 x 185.76 um
cells before placement   4,551 um2, plus 668 um2 of scan swap
scan flops               9,169 (every flop)
placed cells             29,897, and 3,420 taps
utilization              62.75% (floorplan check)
=======================  =====================================

Runs
----

The RTL changed between runs 1 and 2 (10,113 flops before, 9,169 after), so
only runs 2 to 4 compare the floorplan alone.

===  ====================================  =========  ======  ==========  ===========  =========
run  change                                WNS (ps)   TNS     hold (ps)   router DRC   stage
===  ====================================  =========  ======  ==========  ===========  =========
1    first placement, 20 um strip          +21.2      0       +5.8        not routed   placed
2    16.5 um strip, plan's 188 um height   +26.7      0       +5.8        4            routed
3    1 um gap between macro rows           +3.5       0       +5.8        0            final
4    hold at the fast corner as well       +22.4      0       -0.1        0            final
===  ====================================  =========  ======  ==========  ===========  =========

Hold before the tree is read with ideal clocks and is repaired after it. In
run 4 the tree has 321 to 342 ps of insertion delay and 21 ps of skew, and
after the tree and after global routing setup and hold meet at both
corners (hold +2.3 ps after the tree). The final report of run 4 has no
negative slack and no slew, capacitance or fanout violation. The cell mix of
run 4 at placement is RVT 74.4%, LVT 19.2% and SLVT 6.3%.

Run 2 left four router violations, one at each lower-row macro, where the
topmost pin lies at the top edge of the macro against the obstruction of the
macro above. A 1 um gap between the rows gives those pins room, and run 3
routed clean.

In run 3 the worst path was the result arbiter of ``rrm_shard_out``, from a
result buffer's count through the pick to ``res_tag`` (609 ps of 613). It
was 23 to 34 ps from the limit in the other runs, so it is the path to
watch. Run 4 is limited by the banks' SRAM address, from the queue head
through the issue choice to ``addr_in`` (573 ps of 602 ps).

=====================================================  ============  =================
path in run 4                                          slack (ps)    levels
=====================================================  ============  =================
``g_bank[2].u_bank.lookup_head[0]`` to ``addr_in[2]``  +28.8         10
``g_bank[7].u_bank.order[1]`` to ``addr_in``           +31.3
``g_bank[3].u_bank.order[0]`` to ``addr_in``           +31.5
=====================================================  ============  =================

Run 4 took 9 s to synthesize, 15 s for the floorplan, 30 s to place, 21 s
for the tree, 27 s to route and 20 s for fill, report and GDS, on 8 threads
(4 for synthesis).

Checks
------

The floorplan check passes on run 4. The placed and the routed netlists of
run 4 were each proved equal to the RTL with ``scan_en`` held at 0
(``make equiv-rrm_shard``, and again with ``EQ_STAGE=routed``, in 1 minute
and 14 s). ``signoff run --early`` on the placed DEF of run 4 passed lock,
placement (taps of all 29,897 cells), exceptions, constrained and sdc in
every mode, with port entries for the shard budgets that the sign-off
configuration of the shard must carry.

Not checked: shift-mode hold (the flow times functional mode only), IR drop
of the M5 and M6 mesh at 2.7 um pitch, the scan chains (not yet stitched),
and every sign-off check beyond the early ones.

BANKS = 10
----------

After the first synthesis ``BANKS`` was set to 10 (see the first synthesis
record), and the shard was taken to its final report and views again.

===  ========================================  =========  ======  ==========  =============
run  change                                    WNS (ps)   TNS     hold (ps)   utilization
===  ========================================  =========  ======  ==========  =============
5    BANKS = 10, same scripts                  +14.1      0       -0.1        63.0%
6    one idle-slot sweep step open at a time   +22.3      0       -0.2        63.0%
7    case analysis read again after the swap   +22.0      0       -0.1        62.8%
===  ========================================  =========  ======  ==========  =============

The ten banks stand as five facing pairs, three in the upper row and two
in the lower row beside the interface logic, across 26.4 um strips. The
core is 179.44 x 185.76 um. Run 7 has 41,487 standard cells with its taps
(6,874 um2) and synthesized to 34,362 cells. Before run 7 the placed
constraints had lost the case analysis on the BIST sequencer's state flops
(the scan swap replaces them), so placement also timed BIST paths in
functional mode. Run 7 times functional mode alone. Hold is read with ideal
clocks before the tree. The floorplan check passes on run 7.

.. image:: pictures/rrm_shard_placed.png
   :width: 300
