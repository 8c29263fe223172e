Closure
=======

The first full pass left the shard signed off and the top with two
failing checks, one open slack row and three own checks missed. Each class
was traced to its cause and fixed there, with no target eased. The trial
layouts were built from run 7's databases at 4 threads and judged by the
sign-off command's checks of the class; the fixes then went together into
one layout, closure run 1 (layout commit ``2ca2060``, 8 threads), which is
the layout of the release run. Timing is at SS with 5% derates, 10% on the
macros that have a typical view only, and 20 ps setup and 8 ps hold
uncertainty, at 672 ps.

Top IR drop
-----------

Run 7's whole sign-off read 2.21% (VDD) and 2.23% (VSS) against the top's
1.8%. Every worst node lay on a shard: sign-off feeds each shard's current
(about 121 mA a rail) in at the middle of its 69 M6 pin stripes, so it
arrives along the shard's vertical centre line. The two M7 straps nearest
that line carried 55 to 75% of it, and the rest of the drop came from
carrying it sideways to the bump columns, where only M8 and the shard's
own M6 conduct in x. The worst drop at each shard followed that distance
(20 um for VDD at shard 1, 15.4 mV). The V6 arrays (about 0.3 ohm) and the
bump feed (11.9 mA on the busiest M9 piece) were small terms::

   fail drop/VDD: 2.2057 % (at most 1.8), 15.4 mV at u_shard1 (282.426, 403.737)
   fail drop/VSS: 2.2254 % (at most 1.8), 15.6 mV at u_shard3 (655.05, 154.413)

The grid over the shards is now sized for their current: a macro grid of
M7 straps every 2.7 um of each net, with a VSS and a VDD strap 0.675 um
either side of the shard's centre line, joined up to M8; and M8 and M9 at
5.4 um pitch (1.6 um wide, 1.1 um apart, as tight as the deck's wide-metal
spacing allows), which halves both layers' resistance and gives each bump
about three strap pieces to feed. M7 outside the shards is unchanged, and
no top signal runs on M7 over a shard in either layout.

DRC in the shards
-----------------

The 54 markers of M4.S.2 inside shard 3's outline stood in shards 1, 2
and 3 alike, at shard-local x = 44.68 to 44.72 um, along the west pin
edge of banks 1 and 7, the two banks placed unmirrored there. A core M5
strap crosses that edge, and its M4 to M5 via onto the bank's own M4
strap put M4 36 nm from the wire on each 24 nm signal pin, where the deck
wants 40 nm. The shard's own DRC had drawn that column and passed, because
it draws a bank without layout as its LEF pins, straps included, so the
via merges into the drawn strap; at the top the banks are empty cells
inside the shard's GDS and the via's edge counts. The shard's and the
top's GDS hold the same cells (259 cells, identical contents).

A step after the shard's grid now deletes every supply via whose M4 comes
within 40 nm of a macro's M4 signal pin (66 vias, of 1,423 on each of the
two banks). Nets and placement are unchanged, and so are the shard's
timing views. The shard's DRC passed on seeds 0 to 8, which drew 194
distinct windows of 361 between them, 16 of the 19 along that pin column;
40 of the 167 never drawn lie wholly over a bank. The top's policy SRAMs
have the same pin arrangement, but the nearest grid via stands 238 nm
from their pins.

Clock balance over the hierarchy
--------------------------------

Run 7's shards stood 38.5 to 49.8 ps after the top's mean register clock
arrival (limit 33.6 ps). Two causes added up. The tree builder balanced
each shard pin to the earliest clock path of the shard's view
(``min_clock_tree_path``, 272 to 279 ps at the pin's slew) where the
shard's registers sit at 299 ps on average; and the platform's clock wire
values (51 ohm/um) read the top's deep register branches (15 to 17 stages)
79 ps late and the short shard branches only 39 to 61 ps late, so a tree
that looked balanced after CTS was not after routing.

The tree is now built on the kit's extraction rules, which brought the
estimate within about 20 ps of extraction on registers. After the builder,
each shard pin is taken off the tree and gets a trunk of its own from
behind the root buffer: INVx11 repeaters every 150 um along one bend,
padded until the pin's arrival plus the mean of the view's minimum and
maximum clock tree paths meets the top's mean, and one delay cell on the
top's own branch lets the farthest shard (577 um away) keep up. The trunk,
pad and delay cells are named ``clk_trunk_*``, ``clk_pad_*`` and
``clk_core_*`` and held dont_touch. Judging this after CTS would have
misled, so each trial was routed and extracted.

Flat timing
-----------

The flat check read -29.4 ps between ``u_bist.u_march.addr[2]`` and
``addr[9]`` at SS in functional mode, where sign-off timed the same pair
at +66.6 ps with the same clock arrivals. The whole difference was in the
data path (622 ps against 526 ps): the check's timer takes the inputs of a
gate that carry one signal as switching together, which made the
reconvergent AO331, AO221 and OR3 stages 11 to 21 ps slower each. Case
analysis matched sign-off's. The check now times each arc on its own, as
sign-off does, and on run 7's layout read +9.0 ps (func) and +18.4 ps
(BIST); its bad case still fails (-395.6 ps).

Hold at the input ports
-----------------------

Run 7 missed hold by 0.08 ps at FF from ``egr_key[152]`` into its port
register. The route ECO had repaired it, but padding the egress key inputs
to the 15 ps margin took another of them below the ECO's setup margin, and
a round that costs setup is undone whole, so no hold repair survived. The
ECO now runs a second round at a third of the hold margin where the first
leaves hold short of it. On run 7's tree that took hold at FF to +4.1 ps at
sign-off; with the balanced tree the first round already reaches the
margin.

Setup slack of exactly 0
------------------------

The top's ``setup_slack_ns`` of 0 comes from shift mode at every corner.
56 endpoints read exactly 0, each a lockup latch fed by another lockup
latch of the same phase: 8 top chain-tail lockups ahead of the crossing
lockups into the shards, and the shards' ``scan_out`` latches in the
serial chains. Both latches are transparent while the clock is low, the
data arrives after the capturing latch has opened, and the timer borrows
the time and reports 0 (``u_shard1/scan_out[12]`` borrows 1.0 ns). The
margin moves to the next stage, which has at least +1.20 ns at SS; the
worst shift path that does not borrow has +0.106 ns. No max-delay
exception sets it (``max_delays_ns`` = 15.672 is the sum of the 0.672, 5
and 10 ns bounds), and no constraint changed.

IR drop in shift
----------------

The own script's shift figure used the extraction rules' M8 and M9
resistance, which is not the kit's. Each level now has a shift
configuration for sign-off (``signoff/L_shift.toml``) that includes the
level's own and sets the power mode to shift, with a workload run of the
bench (``+test=shift`` at 5 ns) that fills every chain in parallel mode
and toggles every scan input each cycle for 1,000 measured cycles, failing
if any scan output misses a toggle. The top counts each shard at the
shard's own shift power. The own script and its bad case were removed.

Surviving mutants
-----------------

The bench gained a check of the oldest-way choice over three epochs
(each bucket holds ways of ages 1, 2 and 0, and a fifth key must replace
the age-2 way), which catches the shard's oldest-way mutant. It first made
the refresh check start while the banks ran the aging walk after the new
steps, so its lookups no longer met the refresh in the forwarding window
and the top's age-forwarding mutant survived. The refresh check now runs
first in epoch 7 on drained banks, with lookup lags of 5, 6 and 7 cycles in
every bank. A pile-up of inserts and lookups on three banks of one shard
was added for the result-room mutants and catches neither.

The survivors and why no short test reaches them:

=======  ============================================  ==========================================
level    mutant                                        reason
=======  ============================================  ==========================================
top      inverted clock-gate clock of one lookup       the entry takes the same data half a
         queue entry                                   cycle early, and no queue reads an entry
                                                       in the cycle it is written
top      shard 2's BIST done stuck at 1                a shard's BIST ends 18,000 cycles before
                                                       the policy SRAMs', and the bench may not
                                                       reach inside the design
top      bit 2 of one bank's ready threshold           only the cycles in which ready falls
                                                       change, which needs a cycle-exact credit
                                                       model that the interface does not give
top      two scan inversions (control draw)            the interface allows either polarity of
                                                       a chain
shard    one bank's result buffer count                results drain before the buffer fills
shard    issue without result room                     the same
shard    sweep-slot condition (control draw)           a second sweep step may open one cycle
                                                       early, within the verdict bound
=======  ============================================  ==========================================

CI time
-------

CI held both levels' layout checks of the sign-off command (20 minutes at
the top), the gate-level runs and the own checks, and ran the two levels'
bench checks one after the other. The layout's decks, power, IR and
gate-level runs now belong to ``make signoff``; CI runs the bench,
coverage and mutants of each level side by side with the flow, and the
shard's equivalence, scan and early checks beside the top's layout.

Before and after
----------------

==========================================  =========================  ==========================
figure                                      first full pass run 7      closure run 1 (release)
==========================================  =========================  ==========================
top IR drop, VDD and VSS (limit 1.8%)       2.21%, 2.23%               1.07%, 1.00%
top IR drop in shift, VDD and VSS           not judged by sign-off     0.66%, 0.61%
shard IR drop in shift (limit 0.6%)         not judged by sign-off     0.049%
M4.S.2 markers in the top's GDS             54                         0
shards from the top's mean (limit 33.6 ps)  +38.5 to +49.8 ps          +15.9 to +27.3 ps
spread over both levels (limit 67.2 ps)     79.3 ps                    58.6 ps
top register skew                           51.6 ps                    41.1 ps
flat timing between registers, setup SS     -29.4 ps                   +21.8 ps
flat timing between registers, hold FF      +9.1 ps                    +9.1 ps
top setup at sign-off, SS                   +8.8 ps                    +3.1 ps
top hold at sign-off, FF                    -0.08 ps                   +11.3 ps
top hold buffers (limit 7%)                 5.7%                       3.7%
top SLVT share (limit 32%)                  8.4%                       11.6%
mutants, top (all, control)                 27, 18                     27, 18
mutants, shard (all, control)               27, 18                     28, 19
==========================================  =========================  ==========================

The top's setup slack fell by 5.7 ps, to +3.1 ps at the egress key
inputs. The balanced tree raised the top's mean insertion, and with it the
5% derate between a port register and the reference register near the
mean. It is met, and no margin was eased for it.

In the trial of the trunks the shards came to -1.8 to -8.1 ps from the
top's mean, and in closure run 1 to +15.9 to +27.3 ps. The denser grid
over the shards moved the routing of the top's register branches, which
came out faster than the tree's estimate, while the trunks, padded at CTS,
kept their delay. The result is within the limit.

A run of ``make ci`` from an empty build folder took 16 min 22 s on commit
``6919321``, while a whole sign-off of the top ran beside it on the same
machine, so it stands for an upper bound of CI's time on this machine.
