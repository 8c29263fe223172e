Repairs of release 1.4
======================

Release 1.4 repairs three faults of release 1.3's RTL that were found at the
ports of ``rrm``, and two sign-off checks that were weaker than the
requirements. All five change RTL, constraints or flow, so both levels were
laid out once more from the RTL, and signed off again. No ECO was made, and
no ECO or metal-change script of earlier releases is part of the build.

Class-table changes
-------------------

A class-table write dropped responses to live requests. The held-back part
of a class write was decided for the written entry alone, while each pipe
classes a port by the lowest entry that names it, so a write of one entry
could change the class of a port that another entry names. With entry 1 at
port 80 class 5 and entry 0 at port 81 class 3, a write of port 80 class 3
to entry 0 gave port 80 class 3 in the egress pipe at once and class 5 in
the ingress pipe until the change matured, and every response in class 5
missed. With entry 0 and entry 1 both at port 80 (classes 3 and 5), moving
entry 0 to port 81 or clearing its class gave port 80 class 5 in the
ingress pipe at once, and lookups of keys recorded in class 3 missed.

Every class change now takes a pending-change queue entry, and its old and
new ports have class 0 in the ingress pipe until it matures (interface
specification, Protection changes). The design review of the change (cases
F1 and F2) found that the init walk after BIST could leave an ingress entry
at class 0 for good, and that a change could mature one epoch early by a few
cycles. The walk now copies the egress class table into the ingress copy, and
a change counts its advances from 16 cycles after it is queued and matures 16
cycles after the seventh.

=========================================  ==================  ==================
bench run ``class_changes``                release 1.3 RTL     release 1.4 RTL
=========================================  ==================  ==================
entry 0 leaves port 80 (``0x00030051``)    10 of 20 dropped    none dropped
entry 0 takes port 80 (``0x00030050``)     10 of 20 dropped    none dropped
entry 0 clears its class (``0x00000050``)  10 of 20 dropped    none dropped
=========================================  ==================  ==================

On release 1.3's RTL the run stops at its error limit in the first case.
The three counts come from a copy of the run with the limit raised. The
``counters`` run also fails on release 1.3's RTL, because a class write at
class 0 now takes a queue entry and a fifth one is answered busy.

Verdict latency
---------------

A lookup alone on its bank takes 14 cycles, and 15 when a sweep write-back
takes its bank's first issue cycle. That one cycle let it meet the result of
another idle bank's lookup, accepted a cycle later, at the shard output, and
the round robin there served that one and then a newer result of a busy
bank first: 17 cycles. A bank now marks a result as prompt when its lookup
issued within two cycles of entering the queue, and the shard output serves
prompt results first (plan, Shard).

=====================================================  =============  =============
run                                                    release 1.3    release 1.4
=====================================================  =============  =============
``bank_latency``, worst key not behind a late packet   18 cycles      16 cycles
shard stress, 36 runs of 100,000 cycles, 111,995       14 over 16,    none over 16,
lookups of idle banks beside 3 to 8 busy banks         worst 17       worst 16
=====================================================  =============  =============

Both pipes keep 800 keys per 1,000 cycles (workload run). Verdicts leave in
packet order, so a key behind a packet that leaves late leaves after it. The
``bank_latency`` run judges 913 keys of idle banks, of which 199 come behind
such a packet, and prints them apart. The shard stress runs were simulations
outside the repository, and are not repeated by make.

BIST status after a core reset
------------------------------

With bank 3 of shard 1 failing BIST, a core reset that reached the BIST
logic 5 ns before the ``tck`` edge leaving Capture-DR of a BIST_STATUS read
gave done 1 with every fail bit 0. The fail bits were cleared on the same
core edge as done, while the TAP's copy of done stayed 1 for up to two more
``tck`` edges. The fail bits are now held until the core has counted four
``tck`` edges after done falls, and a run starts only after that.

========================================================  =============  =============
``make bist-status-bench`` (1,658 captures, 117 resets)   release 1.3    release 1.4
========================================================  =============  =============
captures with done 1 and the failing macro's bit clear    44             0
========================================================  =============  =============

The bad captures came from resets of ``rst_n`` from 42.8 ns to 4.1 ns before
the edge that leaves Capture-DR.

BIST select timed at 625 ps
---------------------------

The top's BIST mode held the BIST select register at 1, so no mode timed its
one-cycle paths into the policy SRAM multiplexers and clock-gate enables.
It is now free in BIST mode. On release 1.3's layout, sign-off's slack check
passed every BIST-mode item with it free. The worst paths from the register
were +70 ps of setup at SS (to write data of an ingress policy SRAM) and
+40 ps of hold at FF (to write data of both policy pairs).

Bump map
--------

Each rail had its own 50 um bump array, 115 ``VDD`` and 110 ``VSS`` bumps with
neighbours 35.4 um apart. The top now has one 50 um array with the rails
alternating, 55 bumps a rail. Sign-off's ir check on release 1.3's layout,
with only the bumps changed:

==============================  ===============  ===============
top, at the workload            ``VDD``          ``VSS``
==============================  ===============  ===============
two arrays (release 1.3)        1.09%            0.98%
one array, rails alternating    1.20%            1.09%
==============================  ===============  ===============

Both peaks lie at clock buffers of the top's tree, and the share of the
top is 1.8%. The release run's figures at the workload and in shift are in
the table below.

Release run
-----------

A clean checkout of commit ``e472a2a`` built both levels in one ``make
signoff SIGNOFF_ARGS=--record`` (1 h 35 min 53 s) and gave ``SIGNOFF PASS
rrm_shard: 28 passed`` and ``SIGNOFF PASS rrm: 29 passed``, with the shift
configurations and the views. Its own checks stopped at the flat timing
check:

::

  FAIL reference/func/fast      tck u_tap.dr_shift[15]$_DFFE_PN0P_/CLK, arrival 175.32 ps,
       mean 177.28 ps over 56 registers of the top (0 in partitions), 1.96 ps apart

The limit was a fixed 1 ps, set as about 3% of the core clock's skew limit.
It now applies the same rule to each clock (30 ps for ``tck``), and the bad
case that moved the ``clk`` reference to an ingress key register, which
this layout puts 0.85 ps from the mean, now moves it to the latest port
register (10.6 ps). On the same build, run by hand, the flat check, the
clock check and their bad cases pass, the gate-level runs pass (X-check;
BIST done at the TAP poll 22,061 cycles after the update with all 44 macros
passing; 96 scan chains; BIST and scan with SDF at SS and FF; each bad input
failing), and the cell-mix check fails on the shard's utilization alone:

::

  FAIL utilization              64.16%: cells 7386.5, taps 129.0, macros 14044.8 of a
       33604.0 um2 core, target 63% within 1

Release 1.3 had 63.81% with 7,268.1 um2 of cells. Synthesis adds 76 um2 for
the prompt-result logic, and the layout's hold buffers grew from 167 to
209 um2. An area recovery after the clock tree (``repair_timing
-recover_power`` at 50% of paths with a 10 ps setup margin, on a copy of
the flow) resized 896 cells and swapped the threshold voltage of 4,426,
with no net change of area (64.3% after the tree, as without it), so it was
not kept. The miss is open in ``signoff/pending``.

========================================  ================  ================
figure                                    release 1.3       release 1.4
========================================  ================  ================
shard setup, hold (sign-off)              +16.3, +6.5 ps    +10.8, +4.9 ps
top setup, hold (sign-off)                +10.2, +17.2 ps   +12.4, +17.1 ps
flat check, registers setup, hold         +28.1, +6.5 ps    +21.1, +6.0 ps
top IR at the workload (VDD, VSS)         1.09%, 0.98%      0.98%, 0.97%
top IR in shift (VDD, VSS)                0.67%, 0.62%      0.87%, 0.83%
shard IR at the workload (VDD, VSS)       0.31%, 0.28%      0.31%, 0.30%
power, shard and block                    51.86, 243.08 mW  52.19, 244.18 mW
shard cells (synthesis)                   34,742            35,353
top cells (synthesis)                     25,287 [1]_       26,298
mutants caught, top and shard             27/18, 28/19      26/18, 29/19
========================================  ================  ================

.. [1] from a synthesis of release 1.3's RTL outside the release run

Not run: the release bars (``make release``), and a forced run of the race
that case F2 closes.
