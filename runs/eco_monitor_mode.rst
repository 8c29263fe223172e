Monitor-mode ECO
================

Release 1.1 adds monitor mode (Valdivia-RRM interface, Monitor mode) as a
functional ECO on the routed top of release 1.0. The frozen RTL, bench,
constraints and flow scripts are unchanged, so ``make`` still rebuilds
release 1.0 byte for byte. The RTL and bench changes are the patches in
``eco/``, which make applies to a copy under ``build/rrm_eco/src``. The
ECO's stages (``make eco-final``) start from ``build/rrm/final.odb`` and
save a database after each step. The shard is untouched, and the top's ECO
reads its release 1.0 views. The stages took under a minute at 8 threads.

Netlist difference
------------------

The patched RTL was synthesized with release 1.0's synthesis settings and
compared with release 1.0's synthesized netlist by the place-and-route
tool's netlist update, which keeps every cell that still serves. Of
25,309 cells, 33 come, 3 lose their last load and 30 pins of kept cells
change nets.

=====================================  ====================================================================
part                                   cells
=====================================  ====================================================================
registers                              ``u_config.monitor`` (the mode bit) and ``u_config.stage5_mode``
                                       (target 5 and index 0 compared a stage early)
tie cells                              one high, one low
gates                                  29, on the configuration decode, the answer mux, the read data
                                       mux and the action of ``u_ingress_dispatch.decide_action``
left without use                       ``_31962_`` (OR4), ``_31963_`` (OR3), ``_32008_`` (INV): they keep
                                       their place and inputs and lose their output
=====================================  ====================================================================

The goal on added cells in the ECO's sign-off configuration is twice the
change's synthesized size, 66 cells, to leave room for repair on the
changed nets and for the scan enable's repeaters. No start cell may move
or be removed.

New cells are named for the change (``eco_monitor_<function>_<n>``,
``eco_scan_enable_shard<s>_<n>``), and registers keep the names of the
synthesized netlist, so that equivalence pairs them with the RTL.

Pin swaps in the layout
~~~~~~~~~~~~~~~~~~~~~~~

The first build reconnected each moved pin by its name in the synthesized
netlist. The equivalence check of that layout against the patched RTL
gave no answer (exit 2, "no relation between the registers was found")
after its 25-minute budget, while the patched synthesized netlist proved
equal in under a minute. The cells stage was the first to fail, so the
fault lay in applying the difference. Release 1.0's timing repair had
swapped like pins of gates: ``_32099_`` (AND3) carries ``_13684_`` on
``C`` in the layout and on ``A`` in the synthesized netlist, so the first
build moved the wrong signal. The difference now names the net that each
moved pin leaves, with its driver, and the ECO finds the pin that carries
that signal, traced back through the layout's buffers, among the named
pin, its group and the other inputs. One of the 30 pins was swapped:

::

    [INFO FLW-0963] ECO: _32099_/A of the netlist is _32099_/C in the layout
    [INFO FLW-0961] ECO: 33 cells added (2 flops), 3 cells left without use, 30 pins moved, 31 nets added

The cells stage and the final netlist then proved equal to the patched
RTL (``make equiv-eco``, EQUIVALENT, scan_en held at 0, the chain lockups
into the shards tied as for release 1.0), in 9 s for the final netlist.

Placement and scan
------------------

Each new cell starts at the mean place of the cells that it connects to,
found over eight rounds because new cells also connect to each other, and
is then legalized into the nearest free sites with every start cell
locked. Filler and decap cells give way (74) and are laid again after
repair. The 33 cells of the change landed 0.31 um (median) and at most
1.47 um from their start, beside the configuration decode's stage 4 and 5
registers, in the south of the top (x 115 to 175 um, y 16 to 39 um).
``runs/pictures/rrm_eco_final.png`` shows them in green on the routed top
(``make picture-eco``).

Both new flops joined the nearest chain link whose two flops are on their
own clock branch, so no lockup latch was needed, and take their clock from
the nearest flop of that branch:

::

    [INFO FLW-0957] ECO: u_config.monitor$_SDFFE_PP0P_ on branch clk joins the chain ahead of u_config.mature_state\[0\]$_SDFFE_PP0P_ (links 1.5 um), clock from u_config.mature_state\[0\]$_SDFFE_PP0P_ (0.7 um)
    [INFO FLW-0957] ECO: u_config.stage5_mode$_DFF_P_ on branch clk joins the chain ahead of u_config.stage5_target\[8\]$_DFF_P_ (links 1.6 um), clock from u_config.stage5_target\[8\]$_DFF_P_ (0.7 um)

Both joined top chain 3, which grows from 497 to 499 flops. The chains
stay within 0.40% of their mean (limit 3%), and the scan check traces
8,102 flops, 7,955 of them on chains, with 238 lockup latches
(``make check-scan-eco``).

Scan enable branches
~~~~~~~~~~~~~~~~~~~~

The flat timing check on release 1.0 fails ``scan_en`` into the shards'
scan-enable pins by 310.8 ps in shift at SS, a path that the shards'
Liberty models do not carry (Valdivia-RRM integration, Port budgets). The
ECO gives each shard its own branch from the port, with BUFx8 repeaters
at most 150 um apart along the straight line to the shard's pin, each at
the nearest free site:

::

    [INFO FLW-0991] ECO scan enable: u_shard0 on 4 repeaters over 453 um
    [INFO FLW-0991] ECO scan enable: u_shard1 on 5 repeaters over 642 um
    [INFO FLW-0991] ECO scan enable: u_shard2 on 4 repeaters over 577 um
    [INFO FLW-0991] ECO scan enable: u_shard3 on 6 repeaters over 766 um

Three repeaters whose line crossed a macro or shard landed 45 to 67 um
from it. On the ECO's layout the flat check passes every port path in
shift, and its worst input there at SS is ``scan_in[52]`` at +8.9 ps, so
``scan_en`` has at least that.

Routing and repair
------------------

Only the changed nets were routed: 96 nets of the change and 24 of the
scan enable branches, 19 of them long ones on M5 to M7. Sign-off counts
128 nets rerouted, which includes the nets of the repair and of the
resized hold buffers. The router reported no overflow and no violation,
and the wiring check no fault.

The worst paths through the new cells, in the flow's timing at SS:

=====================  ============================================================  ========
stage                  path                                                          slack
=====================  ============================================================  ========
placed, before route   ``u_config.stage5_kind[1]`` to ``u_config.answer_word[8]``    +19.0 ps
                       through ``eco_monitor_ao221_8``
routed                 ``u_config.stage5_kind[0]`` to ``u_config.answer_word[14]``   -3.1 ps
                       through ``eco_monitor_ao21_21``, ``eco_monitor_ao221_8``
repaired               ``u_config.stage5_index[9]`` to ``u_config.answer_word[10]``  +18.0 ps
=====================  ============================================================  ========

The routed miss comes from a select of the answer word, which
``eco_monitor_ao221_8`` drives into 17 pins of 16 answer-bit gates
(11.7 fF, 183 ps slew). The repair, with only the 52 new cells and 120
changed nets free, gave that gate the low threshold voltage and added one
hold buffer, and left the whole top at
+0.48 ps setup and +7.7 ps hold in the flow's timing. No long path needed
an RTL change.

Port inputs
~~~~~~~~~~~

The first sign-off slack run on the ECO's layout, before this stage,
read +0.2 ps of setup at SS, against +3.1 ps on release 1.0. The two new
flops move the mean clock arrival over the top's registers, and sign-off
took a new reference pin for the port delays, ``u_rob.g_slot[24].low_q[11]``
in place of ``u_egress_dispatch.free[87]``, whose late arrival is 3.4 ps
later (594.7 against 591.3 ps). Every input budget moved by as much. A
last stage therefore gives the hold buffers on every key and valid input
whose setup in the flow's timing is under 8 ps the low threshold voltage,
one buffer at a time while the register's hold stays at 15 ps or more,
in place and without new wires. Inputs at 8 ps or more in the flow's
timing are left alone, so the ingress handle, which sign-off reads at
+12.6 ps in release 1.0, ends at +9.7 ps. It changed 35 inputs, 35
buffers:

::

    egr_key[133]     setup    0.5 ->   11.2 ps, hold   22.2 ps
    [INFO FLW-0995] ECO ports: 35 inputs under 8 ps, 35 hold buffers given the low threshold voltage

Make-up of the worst egress key path
------------------------------------

``egr_key[133]`` into ``u_egress_port.port_key[133]`` was the top's worst
setup path of release 1.0, +3.1 ps at SS. Sign-off's timer, with its
constraints and parasitics of each run, gives it this make-up:

================================================  ============  ============
part                                              release 1.0   release 1.1
================================================  ============  ============
reference pin, late arrival (launch)              591.3 ps      594.7 ps
input delay (the parser's budget)                 335.0 ps      335.0 ps
port drive (BUFx2 model)                          6.0 ps        6.0 ps
input buffer ``input63`` and its wire             44.6 ps       44.7 ps
four hold buffers and their wires                 164.6 ps      153.8 ps
data arrival                                      1,141.4 ps    1,134.2 ps
capture clock, early, after 672 ps                508.2 ps      508.8 ps
uncertainty and setup time                        -35.7 ps      -35.7 ps
slack                                             +3.1 ps       +10.9 ps
================================================  ============  ============

The on-chip part of the input is 215.1 ps in release 1.0. The four hold
buffers that the flow's hold repair put on the input take 164.6 ps of it,
and the wire from the south pin 0.6 ps. The 5% derates take about 54.9 ps
from the clock: the launch reference arrives about 28.2 ps late and the
capture clock about 26.7 ps early. Launch and capture share the trunk up to ``clkbuf_5_0_0_clk``, on
which late and early arrivals already differ by 47.4 ps. A path between
registers gets that back as reconvergence pessimism, but a port path does
not, because its launch is the reference pin. The data's own derate is
10.2 ps. In release 1.1 the first hold buffer (``hold7489``) has the low
threshold voltage, which takes 10.8 ps off the path and leaves its hold
at +72.1 ps at SS.

Bench of release 1.1
--------------------

The bench patch adds the monitor test (``+test=monitor``) and sets the
reference model to release 1.1 for every run, since the frozen latency
and counters tests read target 5 and expect an error from release 1.0.
The test offers packets in consecutive slots of the ingress queue, with
60% random traffic on both pipes, and checks each verdict and answer both
against the model and against the value of ``monitor`` in force when the
packet was accepted. It covers writes that set and clear ``monitor`` in
mid-traffic with drop misses, other misses, hits and bypasses on both
sides in the neighbouring cycles (50 of 65 writes accepted exactly one
cycle after the packet before them), a write between two drop misses of
one bucket with that bank's queue loaded, reads with the upper data bits
set in the writes, back-to-back writes, counters 4 and 5 (exact increases
in a quiet port: 5 and 3 with ``monitor`` clear, 0 and 8 with it set),
index 0x010, 0x001 and others of target 5 and targets above 5 answering
error, egress keys around a write, equal verdict latency (14 cycles for
lookups) with ``monitor`` clear and set, and two core resets with
``monitor`` set, after which the first read of target 5 answers 0 and the
first drop misses after protection get action 1.

The test fails on the frozen RTL (25 errors, the first a read of target 5
answering error), and on four wrong versions of the patched RTL: the
dispatch tied to ``monitor`` = 0, the register written two stages early,
its reset removed, and ``monitor`` seen by the dispatch 12 cycles late.
Sign-off's mutant draw on the patched RTL put none in the changed logic
and left the five survivors of release 1.0 (runs, Closure), so six mutants
of the changed logic were made by hand, and the monitor test fails on each
(index compared on four bits, mode reads answering error, two wrong action
conversions, and counters 4 and 5 counting the wrong action bit).

Weaknesses of the test: a mode write stalls the port for 9 cycles, so a
design that applies ``monitor`` up to that late cannot be told from a
correct one. Two keys of one bucket share a bank queue and are always
served in order, so the other order is exercised only by a key in an idle
bank overtaking. The init walk after a core reset clears the policy words,
so the first key after a reset is a bypass, and the cleared register is
checked by the first read and by the first drop misses after the policy is
written again. The first core reset carries bypass traffic only.

Sign-off
--------

``signoff/rrm_eco.toml`` holds the same locked limits as ``rrm``, a
``[frozen]`` table that compares the ECO's final layout with release
1.0's final DEF (ports, pins, pin order, outline, placement), and the
goals above. A first whole run on the ECO's layout, before the bench of
release 1.1 was in, passed every check but the bench runs, coverage,
mutants and gate simulation, which failed because the frozen bench's
latency and counters tests expect target 5 to answer error, and levels,
goals and record, which need the shard's run, the bench's latency figure
and a recorded run. With the bench patch, one ``make signoff
SIGNOFF_ARGS=--record`` in a clean checkout of commit ``02dad5f`` built
release 1.0 and the ECO and gave ``SIGNOFF PASS rrm_eco: 30 passed``
(after ``rrm_shard`` with 28 and ``rrm`` with 29). Release 1.0's final
DEFs came out byte for byte as before, and the ECO's as in the first run.
The release bars on the ECO (``--release``) gave ``SIGNOFF PASS rrm_eco: 31 passed``, the record check included.
``runs/signoff/rrm_eco.txt`` holds an excerpt.

::

    PASS  frozen       5 of 5 items passed, 191 s
    PASS  slack        63 of 63 items passed, 265 s
    PASS  bench        13 of 13 items passed, 524 s
    PASS  equiv        6 of 6 items passed, 755 s
    PASS  rtl          7 of 7 items passed, 788 s
    PASS  ir           2 of 2 items passed, 1439 s
    PASS  mutants      2 of 2 items passed, 1588 s
    PASS  routing      6 of 6 items passed, 2186 s
    SIGNOFF PASS rrm_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

========================  ==============
frozen figure             value
========================  ==============
cells added               53
cells removed             0
cells resized             35
cells moved               0
nets rerouted             128
========================  ==============

===================================  ==================  ==================
figure (sign-off, SS unless named)   release 1.0         release 1.1
===================================  ==================  ==================
setup, func                          +3.1 ps             +6.8 ps
worst setup endpoint, func           ``egr_key[133]``    ``scan_in[13]``
hold, func at FF                     +11.3 ps            +10.9 ps
hold, shift at FF                    +10.9 ps            +11.9 ps
setup at ``egr_key[133]``            +3.1 ps             +10.9 ps
setup at the egress keys             +3.1 ps             +8.2 ps (``[8]``)
setup at the ingress keys, handle    +12.6 ps            +9.7 ps (``ing_handle[15]``)
output setup (``vrd_valid``)         +94.9 ps            +97.7 ps
===================================  ==================  ==================

Release 1.0's column is ``signoff run signoff/rrm.toml --only slack`` on
the rebuilt release 1.0 layout, and release 1.1's is the recorded whole
run above. The first sign-off run, on the first layout, counted 129 nets
rerouted, one more than on the final layout.

The own checks on the ECO's netlist passed: the flat timing check in every
mode at SS and FF with the sign-off run's reference pins, the cell mix
(SLVT 11.6%, hold buffers 3.7%) and the clock check (41.3 ps at the top's
registers, 58.5 ps over both levels), each with its bad inputs failing.
The gate-level runs on the ECO's netlist passed: the four-state check,
BIST from the TAP on all 44 macros (done seen 21,979 cycles after the
update) and the scan shift of every chain in both configurations (top
chain 3 now 500 cycles pin to pin, serial chain 3 3,360), untimed and with
SDF at SS and FF, and each failed on its bad input.
