Top floorplan and placement
===========================

The top was taken from synthesis through floorplan, scan swap and
placement with timing repair at full size (``make place-rrm
check-top-floorplan``, 8 threads), with the BANKS = 10 shard's abstract and
slow view (shard placement run 7). Timing is at SS with 5% derates, 10% on
the policy macros, and 20 ps setup and 8 ps hold uncertainty, with ideal
clocks. The macro views are typical only, so the figures are estimates.

Outline
-------

``flow/rrm/outline.tcl`` sizes the outline from the shard's abstract. The
south-east channel must carry 340 nets on no more than 65% of the free M4
and M6 tracks, 34.24 tracks per um of height, so it is at least 15.39 um
tall. With the 181.6 x 187.92 um shard the die is 745.20 x 496.80 um (3:2),
the notch is its north-east quadrant, and the four shards stand R0 with
5.4 um between neighbours.

Runs
----

===  ============================================  =========  ==========  =========  ===========
run  change                                        WNS (ps)   TNS (ps)    hold (ps)  std cells
===  ============================================  =========  ==========  =========  ===========
1    first top placement, first RTL                -268.3     -45,720     n/a        n/a
2    scan crossings gated by test mode, case       -56.1      -12,340     +20.7      n/a
     analysis read again after the scan swap
3    top pipelined for 672 ps                      +41.1      0           +16.0      45,443
===  ============================================  =========  ==========  =========  ===========

Run 1 failed on the half-cycle paths through the lockup latches between the
top and the shards (worst ``u_shard1/scan_in`` at -268 ps, the lockup
latches of ``u_scan_cfg`` at -251 ps and its ``scan_out`` flops at
-225 ps). Functional paths followed, with the class match of the hash at
-114 ps and the credit counters of both dispatch units at about -110 ps.
The repair gave up early because it judged the scan paths out of reach.

Two faults explained the scan paths. The half-cycle paths exist in every
mode, and the floorplan's constraints had lost the case analysis on the
test-mode and BIST-select flops, because the scan swap replaces the flops
whose pins it names. Test mode now gates every chain crossing, and the swap
reads the constraints again, so those paths carry a constant outside test
mode. Run 2 (a clean checkout of that commit) was then limited by the
functional paths alone::

   Endpoint: u_ingress_dispatch.free[91]$_SDFF_PP1_
   worst slack max -56.12
   tns max -12340.17

The RTL was then pipelined. The hash registers a one-hot shard and bank,
each credit counter takes one registered increment and decrement, the
policy check corrects only the key's class bit after a syndrome register,
the ingress ready takes its hub conditions a cycle early (which raises the
ingress credit threshold to five), and the reorder buffer keeps a one-hot
head. Run 3 meets 672 ps with 41 ps to spare. Its tightest paths end at
the reorder buffer's counters, the ingress ready register and the egress
hash's class register.

Run 3 has 45,443 standard cells (5,641 um2, taps included) and 8 macros,
and the top floorplan check passes all 35 items. Each of its seven bad
cases fails on the item that it breaks. The top's synthesis gave 25,038
cells.

Not checked at the top: clock tree, routing, shift and BIST modes at
placement (the flow repairs functional mode), IR drop, and every sign-off
check beyond the early ones.

.. image:: pictures/rrm_placed.png
   :width: 600

Early sign-off
--------------

``make early`` on the placed DEFs of shard run 7 and top run 3 (commit
``efbe20e``, in a clean checkout with the locked limits beside it)::

   rrm_shard: PASS lock, placement (taps of 37,063 cells), exceptions, constrained, sdc
   figures: timed_endpoints=85060 exceptions=7 excepted_endpoints=0
   rrm:       PASS lock, placement (taps of 28,742 cells), exceptions, constrained, sdc
   figures: timed_endpoints=58254 exceptions=30 excepted_endpoints=664 max_delays_ns=15.672
   note: timed by set_max_delay alone, with no port budget: rst_n, trst_n

The same run proved the final shard netlist and the placed top netlist
equal to the RTL with ``scan_en`` held at 0, and both floorplan checks
passed. Slack, clocks, electrical, layout, power and the decks were not run.
