Valdivia-RRM integration
========================

Valdivia-RRM is delivered to the chip as one hard block, ``rrm``, built in
ASAP7. Its outline is an L, a box of 750.06 x 500.04 um less its north-east
quadrant, the notch from (375.03, 250.02) to (750.06, 500.04), which holds
the traffic manager. The block contains four copies of the hardened
partition ``rrm_shard`` (183.06 x 187.92 um, all R0), four 2048x39 policy
SRAMs and the top's own logic. It runs on one core clock and one test clock
and has one supply pair. What is seen at the ports and registers is
specified in the interface specification (Valdivia-RRM interface), and the
structure and budgets are derived in the plan (Valdivia-RRM design plan).

Figures come from the layouts of release 1.0 (runs, Release 1.0) unless
another run is named. The limits that the chip must keep, and what is
left open, are listed at the end of this document.

Release 1.5
-----------

Release 1.5 is release 1.4's RTL laid out again at both levels, with the
shard's hold repaired by the kit's hold buffers (runs, Shard hold buffers).
RTL, function, outline, pins, pin order, ports, registers, modes, test and
budgets are release 1.4's. Its figures come from the whole sign-off runs of
its release run and, where named, the own checks on the same layouts.
Everything else in this document holds for release 1.5 unless a figure is
marked as an earlier release's. For the chip the changes are these:

=================================  ================================  ==========================================
item                               release 1.4                       release 1.5
=================================  ================================  ==========================================
shard Liberty views                hold buffers BUFx2 and BUFx4      new timing, the same pins and outline
power at TT on the workload,       244.2 mW                          244.4 mW
one block
power of one shard (included)      52.2 mW                           52.2 mW
power in scan shift, one block     232.0 mW                          231.3 mW
mean clock insertion at SS         top 423.7 ps, shard 241.2 ps      top 419.6 ps, shard 239.2 ps
shard registers against the top's  +13.1 to +23.0 ps                 +12.5 to +25.5 ps
mean at SS
static IR drop at the workload     top 0.98% and 0.97%; shard 0.31%  top 1.14% (VDD) and 0.85% (VSS); shard
                                   and 0.30%                         0.35% and 0.30%
=================================  ================================  ==========================================

Release 1.4
-----------

Release 1.4 is a new full implementation of both levels from the RTL at
625 ps, with repairs of three faults of release 1.3 and two sign-off checks
made as strict as the requirements (runs, Repairs of release 1.4; design
review, Release 1.4). Outline, pins, pin order, ports, registers, modes,
test and budgets are release 1.3's. For the chip the changes of release 1.4
were these:

=================================  ================================  ==========================================
item                               release 1.3                       release 1.4
=================================  ================================  ==========================================
class-table writes                 the written entry alone held      every class change holds its old and new
                                   back                              port at class 0 in the ingress pipe until
                                                                     it matures, takes a pending-change queue
                                                                     entry and is answered busy when the queue
                                                                     is full (interface, Protection changes)
BIST_STATUS after a core reset     could read done 1 with the fail   done 0, or done 1 with the finished run's
                                   bits cleared                      fail bits; a restart waits up to 131 core
                                                                     cycles for four ``tck`` edges
verdict latency, uncontended bank  17 cycles seen beside busy banks  16 cycles at most when the packet ahead
                                                                     leaves by ``t + 15``
bumps                              one 50 um array a rail, 115       one 50 um array, rails alternating, 55
                                   ``VDD`` and 110 ``VSS``           each (see Supply)
power at TT on the workload,       243.1 mW                          244.2 mW
one block
power, four blocks                 972.3 mW                          976.7 mW
power of one shard (included)      51.9 mW                           52.2 mW
power in scan shift, one block     231.1 mW (924.5 mW for four)      232.0 mW (927.8 mW for four)
mean clock insertion at SS         top 421.9 ps, shard 234.4 ps      top 423.7 ps, shard 241.2 ps
shard registers against the top's  +9.7 to +15.6 ps                  +13.1 to +23.0 ps
mean at SS
static IR drop at the workload     top 1.09% (VDD) and 0.98% (VSS)   top 0.98% and 0.97%; shard 0.31% and
                                                                     0.30%
=================================  ================================  ==========================================

Port reference pins
~~~~~~~~~~~~~~~~~~~

The port delays of every mode are tied to the register nearest the mean
clock arrival over the top's own registers at each corner, as sign-off
picks it on the final layout of release 1.5. The chip balances its
parsers' and traffic manager's clocks to these pins. The arrival is
sign-off's mean arrival, and the flat timing check reads the pins within
0.5 ps of its own mean for ``clk`` and within 0.1 ps for ``tck`` (limit
30 ps), over 8,200 registers on ``clk`` and 56 on ``tck``.

=====  ======  =====  =============================================================  ============
clock  corner  modes  reference pin                                                  arrival
=====  ======  =====  =============================================================  ============
clk    SS      all    ``u_config.g_queue[2].old_port_q[6]$_DFF_P_/CLK``              419.6 ps
clk    TT      all    ``u_rob.g_slot[50].low_q[7]$_DFF_P_/CLK``                      319.4 ps
clk    FF      all    ``u_rob.g_slot[26].high_q[2]$_DFF_P_/CLK``                     265.7 ps
tck    SS      all    ``u_tap.dr_shift[22]$_DFFE_PN0P_/CLK``                         231.6 ps
tck    TT      all    ``u_tap.dr_shift[15]$_DFFE_PN0P_/CLK``                         184.4 ps
tck    FF      all    ``u_tap.tck_phase$_DFF_P_/CLK``                                160.1 ps
=====  ======  =====  =============================================================  ============

With these pins the flat check passes every port path in every mode at SS
and FF: +11.1 ps of setup at SS (``egr_key[175]``), +14.7 ps of hold at FF
(``egr_key[110]``), and +134.2 ps at the worst input in shift at SS
(``scan_in[50]`` through a shard's lockup latch).

Release 1.3
-----------

Release 1.3 is the block's 1.6 GHz speed grade, a new full implementation
of both levels from the RTL at 625 ps (runs, Speed grade at 1.6 GHz;
design review, Release 1.3: clock structure at 625 ps). It is a drop-in
faster part: outline, pins, pin order, ports, function, registers, modes
and test are release 1.2's, and a block that closes at 625 ps also serves
at 672 ps. Its figures come from the whole sign-off runs of its release
run and, where named, the own checks on the same layouts. For the chip the changes of release 1.3 were these:

=================================  ================================  ==========================================
item                               release 1.2                       release 1.3
=================================  ================================  ==========================================
core clock in func and BIST        672 ps (1.488 GHz)                625 ps (1.6 GHz)
ingress, egress and verdict        270, 335 and 300 ps               251, 312 and 279 ps (the same shares of
budgets outside the block                                            the period)
scan and ``rst_n`` budgets in      268.8 ps (40%)                    250 ps (40%)
func and BIST
verdict latency without            15 cycles, 10.1 ns                15 cycles, 9.4 ns
contention
power at TT on the workload,       235.8 mW                          243.1 mW
one block
power, four blocks                 943.2 mW                          972.3 mW
power of one shard (included)      50.4 mW                           51.9 mW
power in scan shift, one block     227.3 mW (909.0 mW for four)      231.1 mW (924.5 mW for four)
mean clock insertion at SS         top 590.0 ps, shard 324.5 ps      top 421.9 ps, shard 234.4 ps
shard registers against the top's  -1.2 to +10.2 ps                  +9.7 to +15.6 ps
mean at SS
static IR drop at the workload     top 0.87% and 0.85%; shard 0.38%  top 1.09% (VDD) and 0.98% (VSS); shard
                                   and 0.35%                         0.31% and 0.28%
BIST, update to done on the        21,979 core cycles                22,061 core cycles at 625 ps
netlists
=================================  ================================  ==========================================

Power is sign-off's power check at TT on the bench's workload over the
same cycles as before (22,888 ns at 625 ps), with each 256x128 macro
counted at 3.0 mW and each 2048x39 at 4.0 mW on top of its view, and the
four shards included in the block's figure. The shorter insertion delay
changes the clock arrivals that the chip balances to (below).

Port reference pins
~~~~~~~~~~~~~~~~~~~

The port delays of every mode are tied to the register nearest the mean
clock arrival over the top's own registers at each corner, as sign-off
picks it on the final layout of release 1.3. The chip balances its
parsers' and traffic manager's clocks to these pins. The arrival is
sign-off's mean arrival at the pin, and the flat timing check reads the
same pins within 0.9 ps at SS and FF, over 8,043 registers on ``clk`` and
55 on ``tck``.

=====  ======  =====  =============================================================  ============
clock  corner  modes  reference pin                                                  arrival
=====  ======  =====  =============================================================  ============
clk    SS      all    ``u_rob.tail[3]$_SDFF_PP0_/CLK``                               421.9 ps
clk    TT      all    ``u_egress_hash.bucket_part_q[64]$_DFF_P_/CLK``                321.8 ps
clk    FF      all    ``u_rob.slot_done[12]$_SDFFE_PP0P_/CLK``                       267.8 ps
tck    SS      all    ``u_tap.u_sync_done.q$_DFF_P_/CLK``                            268.8 ps
tck    TT      all    ``u_tap.ir_shift[3]$_DFFE_PN0P_/CLK``                          219.8 ps
tck    FF      all    ``u_tap.ir_shift[3]$_DFFE_PN0P_/CLK``                          195.2 ps
=====  ======  =====  =============================================================  ============

In shift mode at FF the flat check picks ``u_epoch.cycle[16]$_SDFF_PP0_/CLK``
(267.8 ps), which arrives within 0.1 ps of the functional pin. With these
pins the flat check passes every port path in every mode at SS and FF:
+10.3 ps of setup at SS (``egr_key[110]``), +22.9 ps of hold at FF
(``scan_out[8]``), and +92.2 ps at the worst input in shift at SS
(``scan_in[71]`` through a shard's lockup latch).

Release 1.2
-----------

Release 1.2 is a new full implementation of both levels from the RTL,
with release 1.1's monitor mode folded into the RTL and a clock gate in
front of every SRAM macro (runs, Power recovery; design review, Release
1.2: macro clock gates). Its figures come from the whole sign-off runs of
its release run and, where named, the own checks on the same layouts.
Its changes against release 1.1 are kept here for reference. For the chip the changes are these:

=================================  ================================  ==========================================
item                               release 1.1                       release 1.2
=================================  ================================  ==========================================
power at TT on the workload,       372.6 mW                          235.8 mW (-36.7%)
one block
power, four blocks                 1,490.4 mW                        943.2 mW
power of one shard (included)      81.1 mW                           50.4 mW
power in scan shift, one block     228.3 mW                          227.3 mW (909.0 mW for four)
interface, registers, modes        as specified                      unchanged (the RTL now carries monitor
                                                                     mode; no ECO)
outline, pins, pin order, macros   as built in release 1.0           unchanged; the committed pin table is
                                                                     checked against the new layouts
top scan chains                    497 to 499 flops, 238 lockups     497 to 498 flops, 237 lockups; chain
                                                                     lengths of the shift runs 498 to 499
                                                                     cycles (top), 715 to 716 (shard)
``scan_en`` branches into the      19 ECO repeaters                  the same branches, built by the top's
shards                                                               own flow
mean clock insertion at SS         top 550.5 ps, shard 306 ps        top 590.0 ps, shard 324.5 ps
shard registers against the top's  +15.2 to +27.2 ps                 -1.2 to +10.2 ps; skew 46.5 ps over
mean at SS                                                           both levels (58.5 ps in release 1.1)
static IR drop at the workload     top 1.07% and 1.00%               top 0.87% (VDD) and 0.85% (VSS); shard
                                                                     0.38% and 0.35%
top hand-off views                 ``build/rrm_eco/views/``          ``build/rrm/views/``
=================================  ================================  ==========================================

Power is sign-off's power check at TT on the bench's workload, with
each 256x128 macro counted at 3.0 mW and each 2048x39 at 4.0 mW on top of
its view, and the four shards included in the block's figure. In shift and capture the gates' test enable clocks every macro, so shift
power is almost unchanged.

Release 1.2's reference pins stood at 590.5 ps (SS) and 340.5 ps (FF) on
``clk``, the SS pin ``u_egress_dispatch.unsent_select[10]$_SDFF_PP0_/CLK``.

Release 1.1
-----------

Release 1.1 adds monitor mode (Valdivia-RRM interface, Monitor mode and
Mode writes) as a functional ECO on the routed top of release 1.0 (runs,
Monitor-mode ECO). The shard is release 1.0's, with the same views. For
the chip the changes are those below. Everything else in this document
holds for both releases, and figures from the ECO's layout are marked.

=================================  ================================  ==========================================
item                               release 1.0                       release 1.1
=================================  ================================  ==========================================
configuration targets              0 to 4                            0 to 5, with target 5 (mode) at index 0,
                                                                     bit 0 ``monitor``, cleared by ``rst_n``
outline, pins, pin order, macros   as built                          unchanged, proved by sign-off's
                                                                     ``frozen`` check against release 1.0
top scan chain 3                   497 flops                         499 flops (``u_config.monitor`` and
                                                                     ``u_config.stage5_mode`` added), so
                                                                     chain 3 shifts two cycles longer in
                                                                     both configurations
``scan_en`` to the shards' scan    -310.8 ps at SS in shift          met, with 19 repeaters on four new
enable pins                        (flat timing check)               branches from the port, one a shard
setup at ``egr_key`` inputs, SS    +3.1 ps (``egr_key[133]``)        +8.2 ps (``egr_key[8]``), +10.9 ps
                                                                     at ``egr_key[133]``
top hand-off views                 ``build/rrm/views/``              ``build/rrm_eco/views/``
=================================  ================================  ==========================================

The two new flops move the mean clock arrival over the top's registers,
so the ECO's sign-off run picks new reference pins for the port delays.
The chip balances its parsers' and traffic manager's clocks to these pins
in release 1.1. The figures are from the flat timing check on the ECO's
layout with the reference pins of its sign-off run, over 8,043 registers
on ``clk`` and 55 on ``tck``.

=====  ======  ==========  ========================================================  ===========  ============
clock  corner  modes       reference pin                                             pin arrival  mean arrival
=====  ======  ==========  ========================================================  ===========  ============
clk    SS      all         ``u_rob.g_slot[24].low_q[11]$_DFF_P_/CLK``                550.8 ps     550.5 ps
clk    TT      all         ``u_rob.g_slot[52].low_q[5]$_DFF_P_/CLK``                 400.5 ps     400.4 ps
clk    FF      func, bist  ``u_ingress_hash.g_entry[10].entry_port[5]$_SDFF_PP0_``   316.0 ps     315.8 ps
clk    FF      shift       ``u_ingress_dispatch.g_ahead.free_least[13]$_SDFF_PP1_``  316.0 ps     315.8 ps
tck    all     all         as in release 1.0
=====  ======  ==========  ========================================================  ===========  ============

The FF pins are the registers' ``CLK`` pins. At SS the reference stands
0.6 ps later than in release 1.0. With these pins the flat check passes
every port path of the ECO's layout in every mode at SS, TT and FF. The
smallest input margins are +6.8 ps of setup at SS (``scan_in[13]``) and
+10.9 ps of hold at FF (``scan_in[0]``), and the worst input in shift at
SS is ``scan_in[52]`` at +8.9 ps, so ``scan_en`` now has more.

Outline and pins
----------------

Every signal port has one pin on the outline, and every port is registered
inside the block. The notch carries a placement blockage and an
obstruction on every layer in the layout, and the abstract leaves it free,
so the chip may place and route there. The verdict pins face the notch
from its west edge and stand 72 nm clear of it (three minimum spacings),
because the router treats the notch's obstruction as wide metal.

The tables below are generated by ``flow/common/pin_table.py`` from the
final DEF of each level (``make pin-table``) and are committed with it.
Positions are pin centres in micrometres from the block's lower-left
corner in R0. A row is a run of consecutive pins along the edge, listed
west to east on a south edge and south to north on the others. Top pins
are 0.5 um long, and shard pins 84 nm.

.. include:: integration_pins.inc

The chip instantiates ``rrm`` alone. The shards' pins lie inside the
top's layout and are listed for timing and debug at the partition
boundary.

Clocks and modes
----------------

==========  =======  ==============  =================================  ===============================
clock       port     modes           period                             drives
==========  =======  ==============  =================================  ===============================
core        ``clk``  func, bist      625 ps (1.6 GHz)                   every core register, both levels
core        ``clk``  shift           5.0 ns (200 MHz)                   every core register, both levels
test        ``tck``  all             20 ns (50 MHz), asynchronous to    the TAP only
                                     ``clk``
==========  =======  ==============  =================================  ===============================

Clock uncertainty is 20 ps for setup and 8 ps for hold on both clocks in
every mode. ``clk`` enters on the south edge at the inner corner and
drives one tree at the top, which also feeds the four shards' own trees.
At the slow corner the top's registers see a mean insertion delay of
421.9 ps from the ``clk`` pin with 24.4 ps of skew, and each shard's
registers 234.4 ps from the shard's own pin with 24.8 ps (release 1.3).
Each shard pin is fed by a trunk of its own, so that the shards' registers
stand 9.7 to 15.6 ps after the top's mean (plan, section Clocking). Every
clock cell is SLVT. The Liberty models carry these delays as their clock
tree paths, with no source latency.

===========  ==============================================  =============================================
mode         entered by                                      timed
===========  ==============================================  =============================================
func         SCAN_CFG and BIST_CTRL clear (after ``trst_n``  traffic at 625 ps
             or in Test-Logic-Reset), ``scan_en`` low
shift        SCAN_CFG test mode set through the TAP,          scan shift (``scan_en`` high) and capture
             ``clk`` at 5 ns                                  (``scan_en`` low) at 5 ns
bist         BIST_CTRL run set through the TAP, with test     the March C- engines into every SRAM at
             mode clear                                       625 ps
===========  ==============================================  =============================================

Test mode and the chain selection reach the core through two-flop
synchronizers on ``clk``, so ``clk`` must run for a few cycles after the
Update-DR of SCAN_CFG before the first shift. The scan shift run on the
layout netlists waits eight. A scan test leaves the core registers holding
scan data, so ``rst_n`` is applied before traffic is sent again. Leaving
BIST starts the init walk by itself.

Resets
------

Both resets are asynchronous inputs, active low, and act on their own
domain alone. Both must be asserted at power-up.

==========  ==========  =====================================================================
reset       domain      rule
==========  ==========  =====================================================================
``rst_n``   core        Held low for at least four ``clk`` cycles with ``clk`` running. It
                        enters one two-flop synchronizer, so ``egr_ready`` and ``ing_ready``
                        fall before any logic enters reset, and packets without a verdict by
                        the sixth edge are dropped. After release the init walk clears every
                        bank row (256 cycles) and every policy word (2,048 cycles), and the
                        ready outputs rise when it ends, egress one cycle before ingress
                        (edges in the interface specification, section "Resets"). The TAP
                        keeps its state, and BIST restarts first if BIST_CTRL still requests
                        it, once four ``tck`` edges have passed since a finished run's done
                        fell.
``trst_n``  test (TAP)  May fall at any time, and must rise with ``tms`` held at 1. It puts the
                        TAP in Test-Logic-Reset with IDCODE selected and clears SCAN_CFG and
                        BIST_CTRL, so the core leaves test mode or stops BIST (which starts the
                        init walk). Traffic that runs with BIST off is not disturbed.
==========  ==========  =====================================================================

The shards' ``rst_n`` is the synchronized core reset from the top, which
reaches every level on the same edge. The chip does not drive it. The
interface specification, section "Resets", states what each reset does at
the ports.

Port budgets
------------

Port delays count from one reference pin per clock, mode and corner. It is
the clock pin of the register of ``rrm`` whose arrival is nearest the mean
clock arrival over the top's own registers, those outside the four shard
instances. The top's sign-off run picks it, with the shards timed by their
models, and writes it into its constraints as read
(``OUT/timing/MODE/CORNER/effective.sdc``, ``-reference_pin``). The flat
timing check (``make check-flat-timing``) takes the same pin from those
constraints of the same mode and corner instead of picking its own, so that
both report port slacks against one edge. It fails where that file is
missing or holds a reference it cannot read, where a clock has other than
exactly one reference pin in it or the pin is not in the flat netlist, and
where the pin stands more than 1 ps from the mean over the top's own
registers in its flat timing. An offset of the reference moves every port
budget of its clock by as much, and 1 ps is 3% of the 33.6 ps skew limit.

A budget is the time outside the block: an input may arrive that long
after the reference edge, and an output leaves the block that long before
the next edge. Every minimum delay is 0, so an input may change no earlier
than the reference edge. Every input is driven by BUFx2_ASAP7_75t_R and
every output sees 5 fF. These values come from the sign-off limits of
``rrm`` and ``rrm_shard`` and from the constraints of each mode. The chip
must balance the clocks of its parsers and traffic manager to the
reference.

The reference pins below are those of the sign-off slack run of the top on
release 1.0's layout (``signoff run signoff/rrm.toml --only slack``). The
arrivals are from the ``clk`` or ``tck`` pin, midway between the early and
late analysis, as the flat timing check prints them on the netlists and
parasitics of that run and of the shard's. The check runs the slow and fast
corners, and the typical row comes from the same check run once at that
corner (``make check-flat-timing FLAT_CORNERS=typical``). The means are
taken over 8,041 registers on ``clk`` and 55 on ``tck``. A later layout,
such as the ECO of release 1.1, has its own sign-off run, which picks its
own reference pins, and the flat check of that layout reads them from it.

=====  ======  ===========  ==============================================  ===========  ============
clock  corner  modes        reference pin                                   pin arrival  mean arrival
=====  ======  ===========  ==============================================  ===========  ============
clk    SS      all          ``u_egress_dispatch.free[87]$_SDFF_PP1_/CLK``   550.2 ps     549.8 ps
clk    TT      all          ``u_rob.g_slot[36].low_q[13]$_DFF_P_/CLK``      400.2 ps     399.9 ps
clk    FF      func, bist   ``u_config.stage4_target[0]$_DFF_P_/CLK``       315.6 ps     315.5 ps
clk    FF      shift        ``u_rob.g_slot[43].low_q[14]$_DFF_P_/CLK``      315.6 ps     315.5 ps
tck    SS      all          ``u_tap.dr_shift[36]$_DFFE_PN0P_/CLK``          320.5 ps     320.7 ps
tck    TT      all          ``u_tap.dr_shift[38]$_DFFE_PN0P_/CLK``          238.5 ps     238.6 ps
tck    FF      all          ``u_tap.dr_shift[31]$_DFFE_PN0P_/CLK``          190.9 ps     191.3 ps
=====  ======  ===========  ==============================================  ===========  ============

With these pins the flat check and the sign-off run agree on input port
slacks within 0.2 ps at every corner (``egr_key[133]`` at SS, +3.1 ps in
both), apart from the ``scan_en`` path below. Output port slacks read lower
in the flat check, by 34.6 ps at SS (``vrd_valid`` setup +60.5 ps against
+94.9 ps, ``scan_out[10]`` hold +43.4 ps against +78.1 ps), by up to
29.8 ps at TT and by up to 21.1 ps at FF, although the reference pin and
its arrival are the same. The two timers apply the derates to a reference
pin on an output delay differently, and the flat figure is the stricter
one.

In shift mode at SS the flat check fails ``scan_en`` by 310.8 ps into the
shards' scan-enable pins (``u_shard0``, bank 1). The shards' Liberty models
carry no timing from ``scan_en``, so the top's sign-off run does not see
this path, and the miss is open.

====================================  =====  ============  ================  ===========================
ports                                 clock  func, bist    shift             note
====================================  =====  ============  ================  ===========================
``ing_valid``, ``ing_key``,           clk    251 ps        251 ps
``ing_handle`` in, ``ing_ready`` out
``egr_valid``, ``egr_key`` in,        clk    312 ps        312 ps            farther parser
``egr_ready`` out
``vrd_ready`` in, ``vrd_valid``,      clk    279 ps        279 ps
``vrd_data`` out
``scan_en``, ``scan_in`` in,          clk    250 ps        2.0 ns            40% of the period
``scan_out`` out
``rst_n`` in                          clk    250 ps        2.0 ns            from the clock's source
                                                                             edge, bounded by one
                                                                             period, no hold check
``tms``, ``tdi`` in, ``tdo`` out      tck    8.0 ns        8.0 ns            40% of 20 ns
``trst_n`` in                         tck    8.0 ns        8.0 ns            bounded by 10 ns, no
                                                                             removal check
====================================  =====  ============  ================  ===========================

Between ``tck`` and ``clk`` every path is bounded by one core period and
has no hold check, because each crossing goes through a synchronizer or is
read only while a synchronized qualifier is set.

The shards' ports are budgeted at 60% of the period outside the shard,
which the top's corner registers and wires use.

====================================================  ============  =============
shard ports                                           func, bist    shift
====================================================  ============  =============
``rst_n``, ``ins_*``, ``lkp_*``, ``epoch``,           375 ps        3.0 ns
``sweep_interval``, ``bist_run`` in
``res_*``, ``ins_credit``, ``lkp_credit``,            375 ps        3.0 ns
``evict``, ``bist_done``, ``bist_fail`` out
``scan_in``, ``scan_en``, ``test_mode`` in            250 ps        2.0 ns
``scan_out`` out, from lockup latches                 156.25 ps     2.0 ns
====================================================  ============  =============

Supply
------

The block has one supply domain, ``VDD`` and ``VSS``, at 0.63 V (SS,
100 C), 0.70 V (TT, 25 C) and 0.77 V (FF, 0 C). The top's grid is a mesh of
rails and M5 to M9 straps, and its supply pins are the pieces of its M9
straps under the bump pads. The bumps form one array of 16 um pads at
50 um pitch over the L only, centred 25 um in from the outline's south and
west edges, with ``VDD`` and ``VSS`` alternating along every row and
column, 55 for each rail. Neighbouring bumps of one rail stand 70.7 um
apart on the diagonal. A shard's supply pins are its M6 straps, which the
top joins from M7.

The static drop limit is 3% of the supply at 1.25 times full-rate power,
which is 2.4% at full-rate power because static drop scales with current
(plan, section Power). The block takes the whole 2.4%, measured from its
bumps, and splits it between its levels because their drops add. Nothing
of the 3% is left for the chip's package and bumps, whose drop must be
budgeted apart from it.

=====================  ===================  =============================  =====================================
grid                   share at full rate   share at 1.25 times full rate  measured (sign-off, release run)
=====================  ===================  =============================  =====================================
top, bumps to shards   1.8%                 2.25%                          1.14% (VDD), 0.85% (VSS)
each shard             0.6%                 0.75%                          0.35% (VDD), 0.30% (VSS)
=====================  ===================  =============================  =====================================

The drops are taken at the power of the testbench workload, 244.4 mW for
the whole block at TT (sign-off power, release run of release 1.5), with
each 256x128 SRAM counted at 3.0 mW and each 2048x39 at 4.0 mW. The same
shares hold in scan shift, where sign-off's shift configurations read
0.066% (VDD) and 0.074% (VSS) in a shard and 0.86% and 0.82% at the top, at
50.5 mW a shard and 231.3 mW for the block with every chain toggling at
5 ns.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which
captures ``0001``, and no boundary register. Registers load at Update-DR
and capture at Capture-DR, and bits shift least significant first. TDO
changes on the falling edge of ``tck``.

===========  =====  =====  ========================================================
instruction  code   bits   data register
===========  =====  =====  ========================================================
IDCODE       0001   32     ``0x1A5A1001``, selected in Test-Logic-Reset
SCAN_CFG     0010   2      [0] test mode, [1] serial chains
BIST_CTRL    0011   1      [0] run BIST
BIST_STATUS  0100   45     [0] done, [44:1] fail per macro (read only)
BYPASS       1111   1      bypass, also selected by every other code
===========  =====  =====  ========================================================

Scan
----

Scan is full, with clock gating, and runs at 5 ns on ``clk``. The chains
are stitched by placement, 16 in each shard and 16 at the top, with a
lockup latch wherever consecutive cells are clocked through different
clock gates, at every shard ``scan_out`` and at every crossing from the
top into a shard. A chain may invert data, because the scan flops have
only an inverted output. Every chain that reaches a ``scan_out`` pin ends
in a rising-edge register of the top, which adds one shift cycle between
the pins. The TAP, the 80 ``scan_out`` registers and the synchronizers of
test mode and of the chain selection are not on the chains.

=============  ======  ======================================  ===============  ==========================
SCAN_CFG[1]    chains  ports                                   flops a chain    shift cycles, pin to pin
=============  ======  ======================================  ===============  ==========================
0 (parallel)   16      top chain ``i`` on ``scan_in[i]`` and   497 to 498       498 to 499
                       ``scan_out[i]``, ``i`` 0 to 15
0 (parallel)   64      chain ``j`` of shard ``s`` on port      714 to 715       715 to 716
                       ``16 + 16 s + j``
1 (serial)     16      top chain ``i``, then chain ``i`` of    3,353 to 3,357   3,354 to 3,358
                       shards 0 to 3, on port ``i``
=============  ======  ======================================  ===============  ==========================

Flop counts come from the scan check, and cycle counts from the scan shift
run on the final netlists, which passed every chain in both
configurations, untimed and with SDF at SS and FF. The top's chains hold 7,953 flops and 238 lockup
latches, and each shard's 11,430 flops and 196 lockup latches. The length
and polarity of every chain are listed in ``build/gate/scan_chains.txt``,
which the scan shift run derives from the layout netlists.

BIST
----

BIST runs March C- on all 44 SRAMs at once, on ``clk`` at 625 ps, and the
2048-word policy SRAMs set its length. The chip's test controller runs it
from the TAP:

1. Apply both resets and wait until ``egr_ready`` and ``ing_ready`` rise
   after the init walk.
2. With both key ports idle, every verdict taken and SCAN_CFG test mode
   clear, load BIST_CTRL with run set. BIST starts at the Update-DR.
3. Load BIST_STATUS and read its 45 bits until done (bit 0) is 1. A read
   gives either done 0, or done 1 with the fail bits of the run that
   finished, also when a core reset clears done. Fail bits 1 to 4 are the policy
   SRAMs (ingress low and high customers, egress low and high), and bit
   ``5 + 10 s + b`` is bank ``b`` of shard ``s``.
4. Load BIST_CTRL with run clear. Done falls by the third rising edge of
   ``clk`` after that Update-DR, the init walk clears the tables, and the
   ready outputs rise when it ends.

==============================================  ===========  ======================================
figure                                          core cycles  run
==============================================  ===========  ======================================
BIST_CTRL update to done, RTL                   21,693       bench, tap_reset
done first seen at a BIST_STATUS capture on     22,061       gate-level BIST, untimed and with SDF
the final netlists, all 44 SRAMs passing                     at SS and FF
limit from the update                           30,000
==============================================  ===========  ======================================

On the final netlists of release 1.3 done was not yet set at the capture
20,464 cycles after the update.

One ``tck`` period is 32 core cycles, so the whole sequence from TAP
reset to the status read takes about 23,200 core cycles (plan, section
BIST time).

Hand-off views
--------------

``make views`` writes the views of release 1.2 from each level's final
routed database: the shard's into ``build/rrm_shard/views/`` and the
top's into ``build/rrm/views/``. Release 1.1's top views came from the
ECO's database (``build/rrm_eco/views/`` at tag ``v1.1``). None is
committed. The top's sign-off configuration reads the shard's LEF and
Liberty from ``build/rrm_shard/views/``.

====================  =====================================================================================
file                  content and how it is made
====================  =====================================================================================
``L.gds``             The final layout. The top's holds the four shards' layouts. The SRAMs are empty
                      cells, because the kit's fakeram macros have no layout.
``L.lef``             Abstract from the final database: pins, and an obstruction over the outline on
                      every layer in use. The top's leaves the notch free.
``L_slow.lib``,       Timing model of the final database in functional mode, one session for each
``L_typical.lib``,    corner: the flow's final parasitics, propagated clocks, no source latency, and
``L_fast.lib``        the functional constraints without ``set_driving_cell``, which would count the
                      port's driver into every arc. The top's reads the shard's model of the same
                      corner.
``L.v``               The final netlist. The top's instantiates ``rrm_shard`` four times as a box.
``L_slow.spef``,      The final stage's extraction with the kit's RC rules. Those rules hold one
``L_typical.spef``,   model, so the three corners share one extraction and the three files are the
``L_fast.spef``       same.
``L_func.sdc``,       The constraints of each mode read on the final database and written back with
``L_shift.sdc``,      clocks propagated and each port delay tied to the register nearest the mean
``L_bist.sdc``        clock arrival at the slow corner.
====================  =====================================================================================

``L`` stands for ``rrm`` or ``rrm_shard``. On run 7's databases ``make
views`` took 73 s with two threads (25 s for the shard's Liberty and LEF,
48 s for the rest). The top's written constraints, netlist and SPEF were
read back in OpenSTA with the slow Liberty of every cell and of the shard.
In functional and BIST modes the top then shows +10.9 ps of setup and
+16.6 ps of hold slack at SS, near the flow's final report of +10.6 ps
setup.

Each Liberty file names its library after the level at every corner, so
a tool that loads several corners in one session reads each file into its
own corner.

Sign-off extracts the layouts again with the same rules, so it too has one
extraction for SS, TT and FF. It also picks the reference register for the
port delays afresh at each corner. On run 7 at SS its choice stands 1.2 ps
from the one in the written constraints.

The Liberty models are written in functional mode, so they do not
describe the ports' timing in shift or BIST. They also leave out the
exceptions between ``tck`` and ``clk``, which name a clock with ``-to``, so
their arcs across that crossing are tighter than the constraints.

In shift mode a clock gate whose test enable is held at 1 passes no clock
in a plain OpenSTA session, which then leaves 3,642 endpoints of the top
untimed with the written constraints. Sign-off times them.

Estimates
---------

The fakeram Liberty of both SRAMs has one typical view, which every corner
reads with a 10% derate on the SRAM cells. Every figure that rests on an
SRAM's timing is therefore an estimate: the slack of every mode at every
corner, the minimum periods and arcs of both levels' Liberty models, the
SRAM read and write paths in BIST, and the clock insertion at the SRAMs.
The power and IR drop count each SRAM at its stated power rather than from
its view, and are estimates as well.

Margins at hand-off
-------------------

No release has anything open in its sign-off configuration. The smallest
margins that the chip should know are these (SS for setup and FF for
hold). Release 1.1's come from the ECO's whole sign-off run, and releases
1.2's and 1.3's from their whole sign-off runs, with the input buses read
by ``make port-margins`` on that run and the ``scan_en`` line from the
flat check. Release 1.0's are in the release history.

=====================================================  ==================  ===================  ===================
item                                                   release 1.1         release 1.2          release 1.3
                                                       (672 ps)            (672 ps)             (625 ps)
=====================================================  ==================  ===================  ===================
setup at the egress key inputs (``egr_key``)           +8.2 ps             +6.3 ps (``[62]``)   +10.2 ps (``[95]``)
setup at any input                                     +6.8 ps             +6.3 ps              +10.2 ps
setup at the ingress key inputs                        not read            +24.2 ps             +12.9 ps
setup at the ingress handle inputs                     +9.7 ps             +35.3 ps             +12.8 ps
hold, every mode                                       +10.9 ps            +16.9 ps             +17.2 ps
hold at any input                                      +10.9 ps            +18.3 ps             +23.9 ps
``scan_en`` into the shards in shift (flat check)      met                 met (+30.0 ps at     met (+92.2 ps at
                                                                           the worst input)     the worst input)
top static IR drop at the workload's power             1.07% and 1.00%     0.87% and 0.85%      1.09% and 0.98%
minimum period in the top's slow Liberty               659.4 ps            653.2 ps             not read
=====================================================  ==================  ===================  ===================

IR drop is given for VDD and VSS against the top's share of 1.8%.
``scan_en`` is met in release 1.1 by at least the +8.9 ps of the worst
shift input, in release 1.2 by at least +30.0 ps and in release 1.3 by at
least +92.2 ps. The minimum period of release 1.3's top Liberty was not
read; the top's sign-off run gives 605.8 ps at the shard clock pins at SS.

The top's Liberty models are timed per arc, as sign-off does. The shard's
models keep the place-and-route tool's default of taking the inputs of a
gate that carry one signal as switching together, which reads reconvergent
logic slower, and the top was built and signed off on them, so the top's
view of the shards is the more cautious one.
