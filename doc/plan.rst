Valdivia-RRM design plan
========================

Valdivia-RRM is the reflection-amplification response matcher of the
scrubbing line card. The egress pipe records every outgoing UDP request in a
hashed table of four-way buckets, and the ingress pipe looks up every inbound
UDP response in the same table. A response whose port class is protected for
its customer and that matches no live request gets the customer's miss
action. The behaviour at the ports and registers is specified in the
interface specification (Valdivia-RRM interface) and is not repeated here.

The design is built in ASAP7 at 1.6 GHz (625 ps) as a top level ``rrm``
holding four copies of one hardened partition ``rrm_shard``. It has 44 SRAM
macros and, at the first synthesis, about 159,000 cells.

Levels
------

=============  ===============  ==================  =====================================  =================
level          module           cells               macros                                 signal layers
=============  ===============  ==================  =====================================  =================
top            ``rrm``          21,440 top logic    4 x fakeram7_2048x39, 4 x shard        M1-M7
partition      ``rrm_shard``    34,392 each         ``BANKS`` x fakeram_256x128            M1-M6
=============  ===============  ==================  =====================================  =================

The cell counts are those of the first synthesis. ``BANKS`` is 10 in this
implementation and comes from the package ``rrm_pkg``. The top does not
override it. M8 and M9 carry power only.

Clocks and modes
----------------

=========  ======  ==========================================  ===============
clock      port    period                                      level
=========  ======  ==========================================  ===============
core       clk     625 ps in functional and BIST modes         top and shard
core       clk     5.0 ns in shift mode                        top and shard
test       tck     20 ns, asynchronous to clk                  top (TAP only)
=========  ======  ==========================================  ===============

Each mode is timed separately. The values below are held by case analysis.

=======  =================================================  ==========================
mode     case analysis                                      timed at
=======  =================================================  ==========================
func     scan_en = 0, test mode = 0, BIST active = 0        625 ps, traffic paths
shift    test mode = 1, scan_en timed as a port             5.0 ns, chains and capture
bist     scan_en = 0, test mode = 0; BIST select free       625 ps, BIST into every SRAM
=======  =================================================  ==========================

Every mode is closed for setup at SS (0.63 V, 100 C) and for hold at SS and
FF. Clock uncertainty is 20 ps for setup and 8 ps for hold in every mode. The
SRAM views are typical only. Their instances carry a 10% derate, and every
figure that rests on them is an estimate.

Pipeline
--------

Top
~~~

The stages of the top are listed below in the order in which an ingress key
passes them, and the RTL sets the cycles that each stage takes.

=====================  =====================================  =============================================
stage                  unit                                   work ending in the stage register
=====================  =====================================  =============================================
port                   ``rrm_ingress_port``, ``rrm_hash``     key, handle and kind registered, reorder slot
                                                              taken, first hash stage, class-table match,
                                                              policy SRAM address
hash                   ``rrm_hash``, ``rrm_policy``           shard, bank, row and fingerprint, credit
                                                              charged, policy SRAM output registered
decode                 ``rrm_policy``, ``rrm_dispatch``       SECDED correction, protection test, bypass
                                                              verdicts and configuration answers written to
                                                              their reorder slots
hub                    ``rrm_dispatch``                       request launched toward its shard
corner                 corner register                        request at the shard pins
shard                  ``rrm_shard``                          see the shard table
return corner          corner register                        result on its way to the hub
reorder                ``rrm_rob``                            slot written, head retired
verdict                ``rrm_verdict_port``                   verdict register
=====================  =====================================  =============================================

The egress pipe has one more register after its policy SRAM, because the
egress pair is the far end of the policy row (see Floorplan). An egress key
therefore reaches its shard one cycle after an ingress key accepted in the
same cycle, which the ordering rule allows.

A credit is charged when the bank is known, at the hash stage, because the
ready decision must see every key that is on its way to a bank.
Configuration packets and keys of other kinds are not charged, and a key
that the decode stage finds unprotected returns its credit in the same
cycle.

A lookup alone on its bank gives its verdict 14 cycles after acceptance,
hit or miss, and 15 when a sweep write-back or a forced sweep step takes
the bank's first issue cycle. A bypass takes 8. The shard output can add
one more cycle (see Shard), so a key on an uncontended bank is answered by
cycle 16, the limit. The latency run measures 14 to 15 cycles for single
hits and misses and 8 for bypasses, and the bank-latency run 16 at most for
keys on idle banks beside busy banks of the same shard.

Shard
~~~~~

Edge ``E0`` is the edge that captures a request at the shard pins. The
stages of the shard are fixed and were measured in the shard unit bench.

==========  =====================  ==============================================
edge        unit                   register loaded
==========  =====================  ==============================================
E0          ``rrm_shard_in``       request from the shard pins
E0 + 1      ``rrm_bank``           queue entry
E0 + 2      ``rrm_bank``           SRAM read of the row (issue), credit pulse
E0 + 3      ``rrm_bank``           row register, with forwarded merges
E0 + 4      ``rrm_bank``           merged row and compare result
E0 + 5      ``rrm_bank``           ``res_valid``, write-back of an insert or
                                   sweep step
E0 + 6      ``rrm_shard_out``      ``evict``
==========  =====================  ==============================================

The row is written back three cycles after its read. The write data come
from a register, because the merge fills one stage and the write pins of the
macro need about 50 ps of setup.

A read at edge ``R`` sees every write made at ``R - 1`` or earlier. The
merged rows of the accesses read at ``R - 1`` and ``R - 2`` are forwarded
into the row register, the nearer one first. The access read at ``R - 3``
owns slot ``R`` for its write-back, so no read falls there. Forwarding
serves lookups, inserts and sweep steps alike, so no access to an open row
waits.

``rrm_epoch`` counts cycles to the epoch length and sends the 3-bit epoch to
the shards. The shard registers its ``epoch`` pin twice, so an uncontended
key that is on the shard pins in cycle ``c`` is stamped or aged with the pin
value of cycle ``c + 2``. The top's delay of the epoch is chosen so that
this is the epoch of the key's acceptance cycle.

Other units
~~~~~~~~~~~

``rrm_config`` decodes configuration packets at the decode stage and holds
the class tables, counters, epoch length, sweep interval and the
pending-change queue. ``rrm_rob`` has 64 slots, one for every accepted
ingress packet in order. Lookups fill their slots from shard results, and
bypass verdicts and configuration answers fill theirs directly. Counters
count at retirement, and a counter read samples at the head. ``rrm_tap``,
``rrm_bist`` and ``rrm_scan_cfg`` are described under Test.

Each shard contains ``rrm_shard_in`` (input registers and routing into the
bank queues), ``BANKS`` copies of ``rrm_bank``, ``rrm_shard_out`` and
``rrm_shard_bist``. A bank holds one ordered queue of 16 entries, of which
each pipe may fill eight, an issue stage, the read-modify-write insert, the
lookup compare and the aging sweep. ``rrm_shard_out`` sends one result a
cycle to the top. It holds four result slots for each bank, and a bank
issues a lookup only while one of its slots is free. A bank marks a result
as prompt when its lookup issued in the first or second cycle after it
entered the queue. A prompt result that finds its bank's slots empty goes
ahead of the round robin, and one that lost its first cycle to another
prompt result goes first in the next cycle. The other results take turns.
Lookups enter a shard at most one a cycle at a fixed delay after
acceptance and wait at most one cycle in the queue to be prompt, so at most
two prompt results arrive in one cycle and at most ``n + 1`` in ``n``
cycles. A prompt result therefore waits at most one cycle at the output,
whatever the other banks hold, and a lookup alone on its bank, which waits
at most one cycle in its queue, reaches the top two cycles late at most. A slot is always freed,
because the top takes a result in every cycle. The same unit returns credit
pulses and counts pending replacements, which leave as one ``evict`` pulse a
cycle.

Memories
--------

=============  ==================  =====  ==================  ===========  ============================
memory         macro               count  size (um)           place        access
=============  ==================  =====  ==================  ===========  ============================
bucket bank    fakeram_256x128     40     16.72 x 84.0        shard        1RW, full-row write
policy         fakeram7_2048x39    4      20.33 x 166.6       top corner   1RW, two per pipe
=============  ==================  =====  ==================  ===========  ============================

A bucket row holds four 32-bit ways. A policy word is 32 data bits and 7
SECDED check bits, and each pipe keeps its copy of the 4,096 customers in a
low and a high macro. Every macro sits behind a wrapper (``rrm_bank_ram``,
``rrm_policy_ram``) that holds the BIST multiplexer. The read data leave the
macro 218 ps after the clock in the typical view (240 ps with the derate),
and they are registered before any decode or compare. The wrapper also holds
a clock gate in front of the macro's clock pin (release 1.2), because each
edge at that pin costs 1.345 pJ in the macro's view whether or not the macro
is enabled. The gate opens on registered terms that cover every access: in
a bank a pending write-back, a queued key or a due sweep step, at a policy
macro the init walk, a write of the pipe or a read of that macro. The
macro's own chip enable stays exact, and the gate is also open whenever the
BIST side of the wrapper is selected. Every signal pin of both
macros is on one long side, on M4, which faces west in R0. Clock gates and
synchronizers have wrappers too (``rrm_clock_gate`` on ICGx1, ``rrm_sync``
with two plain flops, ``rrm_lockup`` on DLLx1).

Ordering
--------

The visible rule is in the interface specification, section "Ordering". A
lookup must see every insert of its key accepted two or more cycles earlier.
Three rules hold it.

1. No key stalls after it is accepted. Each pipe owns eight entries of every
   bank queue and is ready only while every bank has at least K = 4 of its
   credits free, so the latency from port to queue is fixed for each pipe.
   The egress latency is the ingress latency or one more, and an insert that
   reaches a queue in the same cycle as a lookup is queued ahead of it.
2. Each bank serves one access a cycle, its queue in order. The priority of a
   slot is the write-back of an open read-modify-write, then a forced sweep
   step, then the queue head, then a sweep step in an idle slot.
3. While a row is between the read and the write-back of an insert or a sweep
   step, a later read of that row takes the merged row in place of the SRAM
   data.

With insert latency ``Le`` and lookup latency ``Li``, and ``Li <= Le <= Li +
1``, an insert accepted at ``te`` reaches the queue at ``te + Le``, and a
lookup accepted at ``ti >= te + 2`` reaches it at ``ti + Li >= te + Le + 1``.
The insert is therefore ahead in the queue, is read first, and the lookup
finds either the written row or, through rule 3, the merged one. For ``ti <=
te - 2`` the lookup is read before the insert and does not see it. A
lookup takes the merged row only from a read-modify-write whose read came
before the read of the lookup. Forwarding from a later insert would let it
see an insert accepted after it.

The architecture first stated rule 3 as an interlock, in which another
insert or sweep step of an open row waits for the write-back. The RTL
forwards to them instead. A waiting insert holds the queue head, and a
waiting forced step can slip by two cycles (see Protocol models), while
forwarding keeps both on fixed slots. Apart from write-back slots, forced
sweep steps and the one-slot hold of an insert before a forced slot (see
Aging sweep), nothing in a bank delays the queue head. A bank that receives
more keys than it serves fills a pipe's eight entries, and that pipe's ready
stays low until credits return. No key is lost.

Aging sweep
-----------

At every epoch advance each bank starts a walk over its 256 rows. A step
reads a row, clears every way of age 7 and writes the row back. It is a
read-modify-write like an insert, and rule 3 forwards its merged row.

A step is forced in the eighth cycle after the walk's last step, and then
takes the slot ahead of the queue head. An insert read three slots before a
forced slot would write back in that slot, so such an insert is held for one
slot and the forced step keeps its place. A walk therefore ends within 256 x
8 = 2,048 cycles. The longest walk measured in the shard unit bench is 2,048
cycles, and no gap between steps exceeded 8 cycles. The forced rank must be
above the queue head, because a bank whose queue does not empty would
otherwise not be swept, and a way of age 7 would wrap to age 0 after the
epoch wraps and look live.

In idle slots, steps come no more often than the sweep interval allows, and
only one idle-slot step is open at a time, from its read to its write-back.
A key that arrives at an idle bank therefore waits for at most one sweep
write-back, and an idle walk takes about 256 x 4 = 1,024 cycles. When
several idle-slot steps could be open at once, a hit could wait behind three
of their write-backs and took 17 cycles (latency run), one over the limit.

An insert also treats an age-7 way as free, and because no window reaches
7, a way of age 7 cannot hit.

Configuration changes
---------------------

The decoder in ``rrm_config`` takes configuration packets at the decode
stage, and each packet keeps its reorder-buffer slot for its answer. A write
holds ``ing_ready`` low from the next cycle and writes the ingress copy in a
stolen ingress slot, then the egress copy in a stolen egress slot, in which
``egr_ready`` is low for one cycle. The class tables are flops in each pipe,
and the policy copies are the SRAMs.

The order of the copies, the part held back from the ingress copy and the
busy answer follow the interface specification, section "Protection
changes". A held-back change waits in a 4-entry queue as its entry number,
its value and a 3-bit count of epoch advances. After seven advances the
ingress copy is written in a stolen slot and the queue entry is freed. A new
write of a policy word that has a pending change replaces that queue entry
and restarts its count if it holds something back, and removes the entry if
it holds nothing back. A delayed widening then cannot land after a later
narrowing of the same word. A class write is compared with both copies of
its entry, and every class change takes a new queue entry, which also
keeps the port that the entry had and a flag for each of the two ports that
the change holds. Earlier changes of the same entry are marked superseded,
and they leave the queue at their own maturity without a write. Except after
an init walk, a port that no queued change holds has had the same egress
class for seven advances, and both copies agree on every entry that names it
with a class other than 0, so the lowest-entry rule gives it the same class
in both pipes. The ingress hash compares the key's server port with the
eight held ports in its first stage, beside the 16 table entries, and
registers one held bit with the matched classes, which sets the key's class
to 0 in the second stage. A maturing change writes the table and releases
its ports on the same clock edge, so a key sees both or neither. The egress
entry is read one stage before the decision, which keeps the egress table
off the decision path. The init walk clears the whole queue, because it also
clears the words that the queued changes were computed from, and in its
first 16 cycles it copies the egress class table into the ingress copy
through the egress read port and the ingress write port. Without the copy,
an entry that a removed change had left at class 0 in the ingress copy would
uncover a higher entry of its port there for good. No class is protected
after the walk until a new mask bit has matured, so the copy widens nothing
early.

A change counts only the advances that come 16 or more cycles after it is
queued, by when every egress key accepted later uses the new egress copy,
and it matures 16 cycles after its seventh advance, by when every shard
ages lookups with the new epoch (the shards see the counter within 4 cycles
of the acceptance cycle). A request that passed the egress pipe before the
widening, and so was not recorded, is then at least seven epochs old when
lookups of its class start, older than any window, which is six at most.

Resets
------

The reset behaviour at the ports is in the interface specification, section
"Resets". ``rst_n`` enters one two-flop synchronizer (``rrm_sync``) at the
top. Its second stage clears the ready registers and feeds a pipeline of
reset registers. The first stage drives only the second, because its output
may be metastable. The pipeline reaches each shard through as many registers
as the dispatch path, and the top logic takes a copy delayed to match,
so every level enters and leaves reset on the same edge, one or more cycles
after the ready outputs have fallen. Every core flop resets synchronously
(ASAP7 scan flops have no reset pin). Because the synchronizer has no
reset, ``rst_n`` acts only while ``clk`` runs, and a pulse shorter than two
clock cycles may be missed.

When the reset ends, every bank clears its 256 rows and the policy walk
clears 2,048 words in each of the four macros. The ready outputs rise when
the policy walk ends. ``trst_n`` clears the TAP flops asynchronously. The
test-mode and BIST requests then fall, reach the core through their
synchronizers, and end test mode or BIST in the core. Leaving BIST always
starts the init walk, because BIST overwrites the tables.

Protocol models
---------------

The ordering rule was checked with two Murphi models before the bank RTL was
written. They run with ``make model``, outside CI, and a model that runs
past five minutes fails.

The message model covers the exchange between the top and one shard. It
holds both pipes from acceptance to the hash output with a registered ready,
per-bank credits of each pipe charged at the hash output, ready only while
every bank has K free credits of that pipe (and, for ingress, K free reorder
slots), one ordered queue per bank for both pipes, credit pulses and results
returned after any delay, the shard's result buffer, the reorder buffer
retiring in order, bypass verdicts, and a ``vrd_ready`` that may be 0 in any
cycle. A request at a full share, a key at the hash output without a
credit, a missing reorder slot, a credit returned to a full counter or with
no entry, a result for a slot with no lookup in flight and a full result
buffer are errors. It checks that credits are conserved, that every lookup
in flight exists exactly once, and that everything can drain.

The bank model covers one bank cycle by cycle. It holds the ordered queue
(an insert ahead of a lookup of the same cycle), the slot priority, the SRAM
read, the read register, a write-back two cycles after the read, forwarding
from the write-back register to a lookup of the same row, the interlock of
the architecture's rule 3, the walk with its forced step, epoch advances and
the merge rules. A reference bucket applies each access in queue order at
its issue cycle. The model checks that every written row, and every row with
nothing in flight, equals the reference, that every hit and replacement
equals the reference's, that no valid way of the oldest age survives an
advance, that the walk ends within its limit, that the queue stays within
the credits, and that the bank drains and every walk ends.

=======  =========================================  ==================  ==========
model    sizes (design values in parentheses)       states              time
=======  =========================================  ==================  ==========
message  1 shard, 2 banks, 3 credits (8), K = 2     506,313             50 s
         (4), 1 uncharged key (3), queue of 6
         split 3 and 3 (16, 8 and 8), 3 reorder
         slots with threshold 2 (64, 4), result
         buffer of 3
bank     2 rows (256), 2 ways (4), 4 keys (three    997,195             95 to 103 s
         in row 0, two of them differing only in
         class), 2-bit epoch, oldest age 3 (7),
         largest window 2 (6), forced step every
         4 cycles (8), one queue entry per pipe
         (8 per pipe)
=======  =========================================  ==================  ==========

The message model keeps K at the number of uncharged keys plus one, as in
the design, but not the design's eight credits as 2K (four credits with four
reorder slots did not finish in two minutes). It leaves out rows, keys and
data, the order of the two pipes at a queue (the bank model assumes the
fixed latencies of rule 1), the fixed latency to the shard (zero in the
model, because nothing on it can stall), configuration packets and stolen
slots, resets, BIST, and more than one shard.

The bank model stores ages rather than epochs, lets an epoch have any length
that a walk fits in, and may leave an idle slot unused, which covers every
sweep interval. With a 3-bit epoch it passed 6 million states in 227 s
without finishing, and with two queue entries per pipe 4.4 million in 216 s.
It therefore leaves out windows other than the largest, the full wrap of an
8-epoch counter (the same mechanism at width 2), more than one insert or
lookup waiting at once, three and four ways, other banks, the shard's epoch
delay, the result, credit and ``evict`` outputs, the init walk and BIST. The
model and its reference share the merge function, so a wrong merge cannot be
caught there. The refresh rule has a separate bench test (the remap with
the same client keys in the protection run).

The bank model checks the architecture's interlock with a write-back two
cycles after the read. The RTL forwards merged rows to inserts and sweep
steps as well and writes back three cycles after the read. That variant is
not model-checked. The shard unit bench and the top testbench (latency and
aging runs) cover it.

The models required these decisions, which the interface specification and
this plan now state. Decisions 3 to 5 concern the interlock, which the RTL
replaces with forwarding (see Ordering).

1. A key is served in its issue (SRAM read) cycle, and the epoch sampled
   then travels with the access.
2. A walk step is forced in the eighth cycle after the last step, so a walk
   takes at most 2,048 cycles.
3. A forced step whose row is interlocked keeps the slot, and the queue head
   does not take it.
4. The interlock compares only the read-register stage, because the access
   read two cycles earlier owns the port for its write-back.
5. Forwarding goes from the write-back register to a lookup of the same row
   in its read-register stage.
6. A queue entry and its credit are freed at issue, and a key can issue at
   the earliest in the cycle after it arrives.
7. The reorder slot is taken at the hash output like the credit, so its
   threshold follows the same K rule.
8. The model's result buffer holds one entry for each lookup credit, so a
   bank never waits for result space. The RTL holds four result slots per
   bank instead, and a bank issues a lookup only with room for its result.
9. A valid way of the oldest age whose fingerprint and class match is
   refreshed, and refresh comes before the free-way rule.

The bank model found one real fault. With the interlock, a forced step can
slip by two cycles. An insert of the walk's row in the read register
interlocks the step, the next cycle is that insert's write-back, and the
step reads after it, so a walk could take 256 x 10 = 2,560 cycles rather
than 2,048, still under the shortest epoch of 4,096. The RTL does not have
it, because it forwards instead of interlocking and holds an insert whose
write-back would fall in the forced slot.

Each model was also run with a deliberately wrong rule, and each
counterexample became a bench test.

====  =======  ============================  ==========================================  ================================
case  model    wrong rule                    counterexample                              bench test
====  =======  ============================  ==========================================  ================================
M1    message  credit threshold 1, not K     the ready set at the end of cycle 3 sees    192 keys into one bank from both
                                             one free credit while the key accepted in   pipes (latency run): both readies
                                             cycle 3 is uncharged, and a fourth key      fall and no key is lost
                                             reaches the hash output with none
M2    bank     forced step below the queue   a key reaches the oldest age, the bank      aging run: shortest epoch, one
               head                          repeats insert, lookup and write-back with  bank saturated, probes older than
                                             its head always ready for 12 cycles, the    eight epochs must miss
                                             walk never steps, and the way wraps to
                                             age 0 at the advance
M3    bank     interlock removed             an insert of row 0 reads in the cycle of    same-row inserts at an advance
                                             an advance, the first walk step reads row   (shard unit bench, aging run)
                                             0 before the insert's write-back and
                                             writes back the empty row after it,
                                             erasing the key
M4    bank     forwarding removed            an insert and a lookup of one key in one    ordering gaps in the latency run
                                             cycle, the lookup reads the old row and     (``ti - te >= 2`` must hit)
                                             misses
====  =======  ============================  ==========================================  ================================

Floorplan
---------

The outline is an L, a 3:2 box less its northeast quadrant (the notch, held
by the traffic manager). The notch gets placement and routing blockages on
every layer, and the integration LEF marks it free. The top floorplan script
sizes the box at run time from the shard abstract and the track count of the
south-east channel (see Area and outline). From the ``BANKS`` = 8 shard of
145.8 x 187.92 um it derived the first outline, 620.46 x 413.64 um, with the
notch from (310.23, 206.82) to (620.46, 413.64). The ``BANKS`` = 10 shard is
about 182 um wide, and the same method gives a wider box (see the top
placement record).

==============  ======================  ===================================================
quadrant        holds                   placement
==============  ======================  ===================================================
northwest       shards 0 and 1          side by side against the north edge
southeast       shards 2 and 3          side by side against the notch, above the channel
southwest       top (the corner)        ingress and egress pipes, policy row, hub
northeast       notch                   nothing
==============  ======================  ===================================================

All four shards are placed R0 with their pins facing south. The gap between
the two shards of a quadrant is 12 um, the most that a channel between
partitions may be. The northwest shards reach the hub down through the
corner, across the strip of top logic under them. The southeast shards reach
it through the channel between their south edges and the die edge, which
holds their corner registers. Shard 3's farthest pins have the longest route
to the hub, and the corner register halves it.

The corner holds the ingress pipe along the west edge. The four policy SRAMs
form one row west of the corner's centre, 102.9 x 166.6 um. The ingress pair
is R0 with its pins facing west toward the ingress pipe, and the egress pair
is MY with its pins facing east. Because every pin is on one side, each
inner macro, whose pins face its outer neighbour, needs a 10.8 um pin
channel, and the two inner macros stand back to back. The egress pipe lies
between the row and the hub, with its pins on the south edge east of the
row. The hub (dispatch and reorder buffer) is at the inner corner, next to
the verdict pins.

=========================  ===========================================================
edge                       pins
=========================  ===========================================================
west, corner               ingress keys and handle, ``ing_valid``, ``ing_ready``
south, east of the row     egress keys, ``egr_valid``, ``egr_ready``, ``clk`` and
                           ``rst_n`` near the inner corner
south, west of the row     TAP, ``scan_en``, scan ports of the top and of shards 0
                           and 1
south, southeast quadrant  scan ports of shards 2 and 3, straight below them
notch, east-facing         verdicts, in the strip below shard 1 beside the hub
=========================  ===========================================================

Inside a shard the SRAMs stand in five pairs that face each other across a
shared logic strip of 26.4 um, one MY and one R0. Three pairs fill the upper
row, and two pairs fill the lower row beside the interface logic, which
runs along the south edge. The floorplan script finds the macros by query and
places them from ``BANKS``. The core is 179.44 x 185.76 um at 63%
utilization, and the die about 181.6 x 187.9 um. Placed, the shard meets
timing with a WNS of +22.0 ps and no negative TNS, and the floorplan check
passes (shard placement run 5). Shards route on M1 to M6 and the top on M1
to M7, with M8 and M9 for the top's power.

Clocking
--------

``clk`` enters on the south edge near the inner corner. In functional and
BIST modes it runs at 625 ps, and scan shift runs on the same port at 5.0 ns.
``tck`` runs at 20 ns, asynchronous to ``clk``, and clocks only the TAP.

Each shard builds a clock tree from its ``clk`` pin, and its insertion
delay is budgeted. The top builds one tree for its own sinks, with the
shard pins taken off the net so that the tree builder does not balance the
top's registers to the shards over a route of its own. Each shard pin then
gets a trunk of its own from behind the tree's root, and the top's root or
each trunk's head is padded until the pin's arrival plus the shard's mean
insertion delay (the mean of the minimum and maximum clock tree paths of its
view) meets the mean arrival at the top's registers. Port registers on both
sides of a shard boundary then see the same latency, and the top's insertion
delay is that of the slowest trunk plus the shard's.

Every clock cell of both levels is SLVT: the trees' buffers, the trunks'
inverters, and the pads and trim cells. With one threshold voltage the
branches of a tree scale alike between corners, and the insertion delay is
about a quarter shorter than with the mixed cells of release 1.2. This
matters at the top, because each port path pays about a tenth of the
insertion delay to the derates at SS and again at FF (Port budgets). The
clock gates stay RVT ``ICGx1``, as the wrapper names them.

=======  ==================================  ==============================  ==========================
level    root                                insertion delay at SS           measured (release run,
                                                                             slow corner)
=======  ==================================  ==============================  ==========================
shard    ``clk`` pin, south edge             300 ps budget                   mean 234.4 ps, skew 24.8 ps
top      ``clk`` pin, south edge, inner      shard pin delay + shard         mean 421.9 ps, skew
         corner                              insertion delay                 24.4 ps, shard registers
                                                                             +9.7 to +15.6 ps after
                                                                             the top's mean
=======  ==================================  ==============================  ==========================

The shard budget was 150 ps until the first shard tree, which needed
300 ps for 11,600 sinks. The top takes the shard insertion delay from the
shard timing view, so the budget moves the insertion delay of the top
rather than a margin. The stock tree balanced each shard pin to the
earliest path of the view and left the shards' registers 39 to 50 ps after
the top's mean (first full pass run 7), so the trunks were added. At
625 ps the top's insertion of 590 ps (release 1.2) left the egress keys no
window between setup at SS and hold at FF, and the SLVT clock cells of
release 1.3 shortened it (runs, Speed grade at 1.6 GHz). The tree is built
on the kit's extraction rules, because the platform's clock wire values
misjudge deep and shallow branches by different amounts.

Clock gates (``rrm_clock_gate``) serve large register groups with a common
enable, such as queue entries, reorder-buffer slots and row registers, and
every SRAM macro. Their test enable is ``scan_en`` or test mode. The tree
treats them as nodes and places them near their sinks, and below a macro's
gate it puts a buffer of its own at the macro's clock pin.

==============  ======  ======  ===================================  ===================
signal          from    to      synchronizer                         in
==============  ======  ======  ===================================  ===================
``rst_n``       async   clk     ``rrm_sync``, second stage used       ``rrm``
``trst_n``      async   tck     none, asynchronous clear of TAP      ``rrm_tap``
test mode       tck     clk     ``rrm_sync``                         ``rrm_scan_cfg``
serial chains   tck     clk     ``rrm_sync``                         ``rrm_scan_cfg``
BIST run        tck     clk     ``rrm_sync``                         ``rrm_bist``
BIST done       clk     tck     ``rrm_sync``                         ``rrm_tap``
BIST fail       clk     tck     none, held while reads see done      ``rrm_tap``
tck phase       tck     clk     ``rrm_sync``                         ``rrm_bist``
==============  ======  ======  ===================================  ===================

The two clocks are asynchronous groups. The TAP's copy of done lags the
core's by up to three ``tck`` edges, and a core reset can clear done at any
time. The fail bits are therefore held from the rise of done until the core
has counted four ``tck`` edges after its fall, through a flop of the TAP
that toggles at every ``tck`` edge outside Test-Logic-Reset. Every capture
that the synchronized done lets through sees the finished run's bits, and
a BIST start waits for the count. The test-mode and serial-chain
synchronizer flops are plain flops outside the scan chains, so the chain
configuration holds while the chains shift.

Test
----

The design has full scan with clock gating. Chains are stitched by placement
after a first global placement, 16 in each shard and 16 at the top, with
lengths within 3% at each level. A chain may invert, because SDFHx1 has
only an inverted output. A lockup latch (``rrm_lockup``, transparent while
``clk`` is low) is placed wherever consecutive scan cells are clocked through
different clock gates, at every shard ``scan_out``, and at every top-to-shard
crossing. Shift hold across partitions rests on these latches. Every path to
a top ``scan_out`` pin ends in a rising-edge flop of the top after the last
lockup latch, in both configurations, so the pin has the whole shift cycle
less its output delay. The chain configurations are in the interface
specification, section "Scan". TAP flops are not scanned.

Because test mode gates every chain crossing, the half-cycle paths through
the lockup latches carry a constant outside test mode. Functional and BIST
modes then need no timing exception on them. Without the gating these paths
failed functional timing after placement by up to 268 ps (top placement
record).

===============================  ======  =======================  ===========================
chains                           count   length                   measured
===============================  ======  =======================  ===========================
shard                            16      within 3% of each other  714 to 715 flops (release
                                                                  run)
top                              16      within 3% of each other  497 to 498 flops (release
                                                                  run)
serial (top chain + 4 shards)    16      sum of five chains       3,354 to 3,358 cycles
===============================  ======  =======================  ===========================

Each shard has one March C- sequencer (``rrm_shard_bist``) with a comparator
per bank, and ``rrm_bist`` at the top runs the four policy macros and
collects the shards' results. All 44 macros start at once, and the 2,048-word
macros set the run time. The TAP follows IEEE 1149.1 with a 4-bit
instruction register, and its instructions are in the interface
specification, section "Test access port".

Power
-----

Each shard has M1 and M2 rails and an M5 and M6 mesh, with its supply pins on
M6. The top has the same up to M6, M7 straps that also land on the shard
pins, and an M8 and M9 mesh fed by bumps at 50 um pitch over the L only. The
first strap pitches are set in the grid scripts and adjusted to the IR shares
below.

The static drop limit is 3% per rail at 1.25 times full-rate power, with
both pipes and the sweep running, and in shift. Because static drop is
proportional to current, the limit at full-rate power is 3% / 1.25 = 2.4%.
It is split between the levels, because their drops add.

Sizes and margins
-----------------

Figures marked "to be measured" come from the run named with them.

Latency
~~~~~~~

=================================================  =======  =================
item                                               cycles   source
=================================================  =======  =================
ingress accept to verdict, hit or miss, alone       14       latency run
behind one sweep write-back in its bank            15       latency run
and one cycle at the shard output                  16       bank-latency run
bypass                                             8        latency run
limit                                              16
=================================================  =======  =================

At 625 ps the 16 cycles of the bound take 10.0 ns, and the 15 cycles that
the latency run measures take 9.4 ns.

Timing per cycle
~~~~~~~~~~~~~~~~

=========================================  ======
item                                       ps
=========================================  ======
period                                     625
setup uncertainty                          -20
clock to Q                                 -50
setup                                      -25
scan multiplexer                           -18
remaining                                  512
OCV derate, 5% of 512                      -26
logic and wire                             486
=========================================  ======

After an SRAM the clock-to-output of 240 ps replaces clock to Q, which leaves
625 - 20 - 240 - 25 - 18 = 322 ps, or 306 ps after the derate. That is why
SRAM data is registered before decode and compare.

Port budgets
~~~~~~~~~~~~

===============================  =========  =================  ===================
ports                            outside    inside             measured slack
===============================  =========  =================  ===================
ingress inputs, ``ing_ready``    251 ps     625 - 251 - 20     +12.9 ps inputs
                                            = 354 ps
egress inputs, ``egr_ready``     312 ps     293 ps             +10.2 ps inputs
verdict outputs, ``vrd_ready``   279 ps     326 ps             +15.3 ps ``vrd_ready``
TAP ports (tck)                  8.0 ns     11.98 ns           +11.31 ns inputs
scan ports (shift)               2.0 ns     2.98 ns            +0.09 ns inputs
===============================  =========  =================  ===================

The key and verdict budgets keep the shares of the period that the
statement of work gives at 672 ps (270, 335 and 300 ps), so each is 7% less
at 625 ps. An input path pays about a tenth of the clock insertion delay to
the derates, since its delay counts from a reference register at the mean
arrival and the clock path to the capture register gets no credit for the
part that the two share. The insertion delay is therefore a budget item of
every port path (Clocking).

Every top port is registered at the edge. The measured slack is the
setup slack at SS of release 1.3's release run from ``make port-margins``,
which reads sign-off's timing, in functional mode for the core ports and
the TAP inputs, and in shift for the scan inputs.

Partition ports take about 60% of the period outside the shard on each side,
because the top side carries the wire between a corner register and the
shard pin, and the shard side only reaches its edge register.

==================================  ===============================  ===============================
path                                outside the shard                inside the shard
==================================  ===============================  ===============================
shard input                         0.6 x 625 = 375 ps for clock to  625 - 375 - 20 = 230 ps to the
                                    Q, wire and buffers on the top   input register
shard output                        375 ps for wire, buffers and     230 ps from the output register
                                    setup on the top                 clock to the pin
longest top wire per stage          half the route from the hub to   to be measured (top
                                    shard 3's farthest pin           placement)
==================================  ===============================  ===============================

Cells and banks
~~~~~~~~~~~~~~~

===========  ==================  ============================  =============================
item         statement of work   first synthesis               note
===========  ==================  ============================  =============================
shard        60,000              27,509 at ``BANKS`` = 8,      about 3,050 cells a bank
                                 34,392 at ``BANKS`` = 10
top          35,000              21,440                        top logic only
design       275,000             about 159,000                 4 x 34,400 + 21,400
macros       36                  44                            4 x ``BANKS`` + 4
===========  ==================  ============================  =============================

The estimates in the statement of work, 60,000 cells a shard, 35,000 at the
top and 275,000 in all, were high. Each bank adds about 3,050 cells, and no
value of ``BANKS`` in the accepted range of 4 to 10 brings a shard to
60,000.
``BANKS`` moves capacity, not throughput, and was set to 10, the value
nearest 60,000. The macro count is then 44, and the BIST status has 45
bits (done and one fail bit per macro). The shard floorplan and the outline
follow from ``BANKS``.

Area and outline
~~~~~~~~~~~~~~~~

=====================================  ===================================  ===========  ==========================
item                                   arithmetic                           um2          source
=====================================  ===================================  ===========  ==========================
bank macros, one shard                 10 x 1,376 (Liberty area)            13,760
shard cells                            19,433 - 13,760                      about 5,670  first synthesis
shard, synthesized                                                          19,433       first synthesis
shard core at 63%                      179.44 x 185.76                      33,333       shard placement run 5
shard die                              about 181.6 x 187.9                  34,120       shard placement run 5
policy row                             102.9 x 166.6                        17,143
first derived box (``BANKS`` = 8)      620.46 x 413.64                      256,647
L of that box                          0.75 x box                           192,485
box at ``BANKS`` = 10                                                                    see the top placement
                                                                                         record
=====================================  ===================================  ===========  ==========================

The shard core holds the synthesized area at 58%, and the rest of its 63%
is the growth of the scan swap and the tap cells.

The south-east channel runs east and west along the south edge, and its
nets use the horizontal layers M4 and M6. It carries the signals of shards
2 and 3 to the hub, taken as 340 nets. At ``BANKS`` = 10 each shard has 174
pins, of which the 32 scan pins leave straight south, so the channel carries
2 x 142 = 284 nets, within the 340.

==========================================  ===================================  ===============
quantity                                    arithmetic                           value
==========================================  ===================================  ===============
tracks per um of channel height             M4 20.83 + M6 13.40                  34.24
tracks for 340 nets at 65%                  340 / 0.65                           523
least channel height                        523 / 34.24                          15.3 um
channel in the first derived outline                                             15.39 um
==========================================  ===================================  ===============

Utilization
~~~~~~~~~~~

=================  ==============================================  ======  ======================
level              arithmetic                                      value   source
=================  ==============================================  ======  ======================
shard              synthesized area, scan swap and taps, with 5%   62.4%   first full pass run 7
                   growth, divided by the core, as placed                  (63.85% final)
top                follows from the outline                                see the top placement
                                                                           record
=================  ==============================================  ======  ======================

Pins
~~~~

========================  ==================================  =====  =====
edge                      count                               pins   layer
========================  ==================================  =====  =====
west, corner              1 + 1 + 192 + 16                    210    M4
south, east of the row    1 + 1 + 192 egress, 2 clock/reset   196    M5
south, west of the row    5 TAP, 1 + 32 + 64 scan             102    M5
south, southeast          64 scan of shards 2 and 3           64     M5
notch, east-facing        1 + 1 + 32                          34     M4
top total                                                     606
shard south edge          see below                           174    M5
========================  ==================================  =====  =====

The west pins stand at 0.48 um pitch. The shard has 2 + 41 + 50 + 20 + 8 +
1 + 6 + 12 + 34 = 174 pins at ``BANKS`` = 10, for clock and reset, inserts,
lookups, credits, results, ``evict``, epoch and sweep interval, BIST and
scan.

IR drop
~~~~~~~

=================  =============  ===============  ==============  ===============
level              full rate      1.25 times       limit           measured
=================  =============  ===============  ==============  ===============
shard              0.6%           0.75%                            0.35%
top                1.8%           2.25%                            1.14%
sum                2.4%           3.0%             3.0%
=================  =============  ===============  ==============  ===============

The same shares hold in shift. Macros are counted at 3.0 mW for each
256x128 (30 mW a shard at ``BANKS`` = 10) and 4.0 mW for each 2048x39 (16 mW
at the top). Cell power comes from the activity of the testbench workload
run. The bumps form one array at 50 um pitch over the L only, with ``VDD``
and ``VSS`` alternating along every row and column. Measured in shift,
the drop is 0.074% in a shard and 0.86% (VDD) and 0.82% (VSS) at the top
(release run of release 1.5), and at the workload the table gives the
higher rail of each level. Over each shard the top's grid has M7 straps every 2.7 um,
two of them beside the shard's centre line where its current enters, and
M8 and M9 run at 5.4 um pitch.

Credits and throughput
~~~~~~~~~~~~~~~~~~~~~~

The ready register for a cycle is set from the credit counts of the cycle
before. When it is set, three accepted keys may be missing from the counts
(the key in the hash register, the key in the port register and the key
accepted at the edge that loads the ready register), and the new ready value
admits one more. These four can all go to one bank, and K = 4 free credits
of eight keep every queue within its pipe's share.

======================================  ============================================  ===============
quantity                                arithmetic                                    value
======================================  ============================================  ===============
keys per pipe                           four in every five cycles                     0.8 a cycle
banks                                   4 shards x 10                                 40
bank load from keys                     (0.8 x 2 for inserts + 0.8 for lookups) / 40  0.06 a cycle
bank load from the sweep, forced        one step in 8 cycles                          up to 0.125
sweep write-backs, forced               one in 8 cycles                               up to 0.125
worst total                                                                           0.31 a cycle
credit held, uncontended                charge to credit back at the hub              about 8 cycles
keys of a pipe in 8 cycles              0.8 x 8                                       6.4, over 40
                                                                                      banks
stall condition                         5 keys of a pipe outstanding on one bank
chance in an 8-cycle window             40 x C(7,5) / 40^5                            8e-6
egress keys per 1,000 cycles            goal 800                                      800 (workload
                                                                                      run)
ingress keys per 1,000 cycles           goal 800                                      800 (workload
                                                                                      run)
======================================  ============================================  ===============

An insert takes two slots of its bank (read and write-back) and a lookup one.
The reorder buffer has 64 slots against about 0.8 x 15 = 12 in flight
uncontended, and ``ing_ready`` falls when fewer than four are free, by the
same argument as for K.

Epochs and sweep
~~~~~~~~~~~~~~~~

=========================================  ==========================  ==========================
quantity                                   arithmetic                  value
=========================================  ==========================  ==========================
rows per walk                                                          256
longest walk                               256 x 8                     2,048 cycles
longest walk, measured                                                 2,048 cycles (shard unit
                                                                       bench)
longest walk with the interlock            256 x 10                    2,560 cycles (bank model)
idle walk, one step open at a time         256 x 4                     about 1,024 cycles
shortest epoch                                                         4,096 cycles
margin                                     4,096 - 2,048               2,048 cycles
way stamped in epoch e                     age 7 at advance e + 7,     does not reach age 8
                                           cleared before e + 8
pending-change delay                       7 x 4,096 at least          28,672 cycles
largest window                                                         6 epochs
=========================================  ==========================  ==========================

BIST time
~~~~~~~~~

One ``tck`` period is 20 / 0.625 = 32 core cycles.

=========================================================  ======  ==================
step                                                       tck     core cycles
=========================================================  ======  ==================
TAP reset and Run-Test-Idle                                6       192
instruction BIST_CTRL                                      10      320
data register, run = 1                                     6       192
request into ``clk`` and to the shards                             about 10
March C- on 2,048 words, 10 x 2,048                                20,480
done back through registers and its synchronizer           3       96
instruction BIST_STATUS                                    10      320
data register, 45 bits                                     50      1,600
total                                                      85      about 23,200
limit                                                              30,000
done after the BIST_CTRL update, RTL                               21,577 (tap_reset
                                                                   run)
on the final netlist, seen at the TAP poll                         21,979 (release
                                                                   run, also with
                                                                   SDF at SS and FF)
=========================================================  ======  ==================

The 256-word banks finish after 2,560 cycles. The margin of about 7,000 core
cycles (235 ``tck``) leaves room to poll the done bit.

Power
-----

Power is judged at TT on the workload run of the bench (sign-off's power
check), with each 256x128 macro counted at 3.0 mW and each 2048x39 at
4.0 mW on top of its view, and each shard copy at the top at the power of
the shard's own run. In release 1.1 the macros' clock pins drew 4.0 mW each,
40.0 mW of a shard's 81.1 mW and 16.0 mW at the top, while the workload
enables a bank in 12.7% of cycles and the high policy macro of each pipe
only during the init walk. Release 1.2 gates each macro's clock (see
Memories), and its release run reads 50.4 mW a shard and 235.8 mW for the
block, four shards included, against limits of 77.0 and 353.9 mW. At
625 ps (release 1.3) the goals are 53.0 and 248.7 mW, and the release run
reads 51.9 mW a shard and 243.1 mW for the block on the same workload
cycles (22,888 ns). The
breakdown by category, unit and register group, and the
causes left for later, are in the power recovery record (runs, Power
recovery).

RTL freeze
----------

The RTL is frozen from the commit that the release history names. The
frozen set is this plan, the interface specification, the protocol and reference models,
``rtl/``, the testbench, the outline (shard core 180.9 x 185.8 um, top die
750.06 x 500.04 um with the notch as its north-east quadrant, shards 0 and
1 under the north edge and 2 and 3 under the notch, all R0) and the pin
order that the pin scripts of both levels give. A later RTL change needs a
reason from a report, a review or a failing test, written in its commit.

Release 1.1 added monitor mode (interface specification, Monitor mode) as a
functional ECO on the routed top of release 1.0. Release 1.2 is a new
implementation from the RTL, and the RTL and the bench now carry monitor
mode. Its other RTL change is the macro clock gates (see Memories and Power).
