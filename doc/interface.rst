Valdivia-RRM interface
======================

Valdivia-RRM records every outgoing UDP request on the egress key port and
looks up every inbound UDP response on the ingress key port. For each
ingress packet it returns one word on the verdict port, in packet order. A
response whose server port is in a protected class of its customer, and
that matches no live request, gets the customer's miss action. Everything
in this document is seen at the ports of the top level ``rrm``, or at the
ports of the hardened partition ``rrm_shard`` where stated. All ports are
synchronous to ``clk`` except the TAP ports (``tck``) and the two resets.
``BANKS`` is the number of bucket banks in each shard and is a constant
of the package ``rrm_pkg``. It is 10 in this implementation, which gives
44 macros.

Ports of ``rrm``
----------------

=================  =====  =====  ==============================================
port               dir    width  function
=================  =====  =====  ==============================================
``clk``            in     1      core clock, up to 1.6 GHz (625 ps)
``rst_n``          in     1      core reset, active low, asynchronous
``egr_valid``      in     1      egress key valid
``egr_ready``      out    1      egress key ready, from a register
``egr_key``        in     192    egress key (layout below)
``ing_valid``      in     1      ingress packet valid
``ing_ready``      out    1      ingress packet ready, from a register
``ing_key``        in     192    ingress key or configuration packet
``ing_handle``     in     16     packet handle, returned in the verdict
``vrd_valid``      out    1      verdict valid
``vrd_ready``      in     1      verdict ready
``vrd_data``       out    32     verdict or configuration answer
``tck``            in     1      test clock, 50 MHz, asynchronous to ``clk``
``trst_n``         in     1      TAP reset, active low, asynchronous
``tms``            in     1      TAP mode select
``tdi``            in     1      TAP data in
``tdo``            out    1      TAP data out, changes on the falling edge
``scan_en``        in     1      scan shift enable
``scan_in``        in     80     scan chain inputs
``scan_out``       out    80     scan chain outputs
=================  =====  =====  ==============================================

A transfer takes place on a rising edge of ``clk`` where valid and ready are
both 1. ``egr_ready`` and ``ing_ready`` are register outputs and do not
depend on ``egr_valid`` or ``ing_valid`` in the same cycle. A source may
withdraw valid or change its data while ready is 0. ``vrd_valid`` and
``vrd_data`` hold while ``vrd_ready`` is 0.

Key layout
----------

Both key ports use one 192-bit layout.

==========  ====================================================
bits        field
==========  ====================================================
[127:0]     server address
[143:128]   server UDP port
[159:144]   client UDP port
[171:160]   customer
[175:172]   kind
[191:176]   reserved, ignored
==========  ====================================================

Kind 0 is a key. On the egress port a key of any other kind is accepted
and ignored. On the ingress port kinds 1 to 3 are configuration packets
(below), and kinds 4 to 15 are accepted and answered with an error word.

Hashes
~~~~~~

Both hashes are taken over the 172 bits ``key[171:0]``, fed most
significant bit first into a 32-bit shift register that starts at
``0xFFFFFFFF``. For each bit ``b``: ``f = r[31] ^ b``, then ``r = (r << 1)
^ (f ? P : 0)``. The result is ``r ^ 0xFFFFFFFF``. The bucket hash uses
the CRC-32 polynomial ``P = 0x04C11DB7``. The fingerprint hash uses the
CRC-32C polynomial ``P = 0x1EDC6F41``, and the fingerprint is its bits
[23:0].

==========  ==================================================
field       value
==========  ==================================================
shard       bucket[1:0]
bank        (bucket[9:2] * BANKS) >> 8
row         bucket[17:10]
==========  ==================================================

Port classes
~~~~~~~~~~~~

Each pipe holds a copy of a 16-entry class table. An entry holds a server
port (16 bits) and a class (4 bits). The class of a key is the class of the
lowest-numbered entry whose class is not 0 and whose port equals the key's
server port, else 0. Class 0 is not protected. In the ingress pipe a key
whose server port is held by a pending class change (see Protection
changes) has class 0, whatever the ingress copy holds.

Policy words
~~~~~~~~~~~~

Each pipe holds a copy of one 32-bit policy word per customer (4,096
words), stored with 7 SECDED check bits.

=========  ==================================================
bits       field
=========  ==================================================
[15:0]     class mask (bit c set protects class c, bit 0 has no effect)
[18:16]    aging window in epochs, 0 to 6 (7 acts as 6)
[20:19]    miss action: 0 pass, 1 drop, 2 count, 3 pass-and-mark
[31:21]    reserved and stored (a read returns bits [29:0] only)
=========  ==================================================

A key is protected in a pipe when its class ``c`` is not 0 and bit ``c`` of
its customer's class mask in that pipe's copy is set. A policy word whose
check bits show one flipped bit is corrected. One that shows two flipped
bits is taken as zero (nothing protected), and a configuration read of it
answers with an error word. Both events count in the ECC counter.

Egress keys (inserts)
---------------------

An egress key of kind 0 whose class is protected in the egress copy is
recorded in its bucket. Any other egress key is dropped without trace. A
bucket is one row of one bank and holds four ways. A way holds a
fingerprint (24 bits), a class (4 bits), an epoch (3 bits) and a valid bit.
The age of a way is the bank's current epoch less the way's epoch, modulo
8. The insert reads the row, and in the row as merged with every earlier
insert and sweep of that row:

1. if a valid way has the key's fingerprint and class, its epoch is set to
   the current epoch (the lowest such way);
2. else the lowest way that is free (not valid, or of age 7) is written;
3. else the way of greatest age (the lowest of equals) is replaced, and the
   replacement counter counts it.

A written way holds the key's fingerprint and class, the current epoch,
and valid set.

Ingress keys (lookups) and verdicts
-----------------------------------

An ingress key of kind 0 whose class is not protected in the ingress copy
gets a verdict at once, without a lookup (a bypass). Otherwise the bucket
is looked up. The lookup hits if a valid way has the key's fingerprint and
class, and an age at most the customer's window. A hit or a bypass passes
the packet. A miss gets the customer's miss action.

Verdict word (``vrd_data[31:30]`` = 0):

=========  ======================================================
bits       field
=========  ======================================================
[15:0]     the packet's ``ing_handle``
[17:16]    action: 0 pass, 1 drop, 2 count, 3 pass-and-mark
[21:18]    class of the key (ingress copy)
[22]       hit
[23]       checked (1 if the bucket was looked up, 0 for a bypass)
[29:24]    0
[31:30]    0
=========  ======================================================

The action is 0 for a hit or a bypass, and the customer's miss action for
a miss. Action 2 passes the packet and tells the traffic manager to count
it.

Monitor mode
~~~~~~~~~~~~

While the ``monitor`` bit of the mode register (target 5) is set, a miss
whose miss action is 1 (drop) gets action 3 (pass-and-mark) in its verdict
word. The miss action is taken from the customer's policy word after
SECDED correction, so a word with one flipped bit is converted like a clean
one, and a word with two flipped bits is zero and gives a bypass. Hits,
bypasses, misses of action 0, 2 or 3, the hit, checked and class fields and
the verdict latency are the same as with ``monitor`` clear. The egress pipe
does not use the bit. Which setting a key gets is stated under Ordering.

Epochs and aging
----------------

The 3-bit epoch counter advances by one every epoch length (at least
4,096 cycles). The counter and its cycle count start at 0 when the core
reset ends, and run on through the init walk and BIST. Each shard sees the
counter through a fixed delay, chosen so that an uncontended insert is
stamped, and an uncontended lookup aged, with the counter value of the
cycle in which the key was accepted, except that within 4 cycles of an
advance either value may be used. A key that waits in
a bank queue is stamped or aged with the epoch of the cycle in which the
bank serves it.

At every advance each bank starts a walk over its 256 rows, and clears
every way of age 7. The walk uses cycles in which the bank has no queued
request, one row at a time. It takes at least one step in every 8 cycles,
ahead of the queue when the bank is busy, and a walk ends within 2,048
cycles of its start however busy the bank. The sweep interval register sets
the least spacing of walk steps in idle cycles. A way therefore never
reaches age 8, and it cannot look young again.

Configuration packets
---------------------

A configuration packet is an ingress packet of kind 1 (write), 2 (read) or
3 (counter read). Its handle is ignored. Its fields:

============  =============================================================
bits          field
============  =============================================================
[31:0]        write data
[95:64]       data-bit flip mask, policy writes only (ECC test)
[102:96]      check-bit flip mask, policy writes only (ECC test)
[143:128]     target: 0 policy word, 1 class entry, 2 epoch length,
              3 sweep interval, 4 pending-change count, 5 mode
[171:160]     index: customer, class entry (0 to 15), or counter
              ``{counter[2:0], half}`` with bits [11:4] zero
[175:172]     kind
============  =============================================================

Every configuration packet is answered on the verdict port in its slot of
the packet order. Fields that the packet's kind does not use, and bits that
no field names, are ignored (for example the target of a counter read). The
target of a write or read is compared on all 16 bits, and the index on all
12 bits, so a target above 5, or an index outside the range given above or
in the Registers table, answers error and changes nothing (for example
target ``0x0105``, target 5 with index ``0x010``, or a counter read with
index ``0x010``).

==========  =======================================================
[31:30]     answer
==========  =======================================================
1           done; [29:0] holds read data, 0 after a write
2           busy, [29:0] = 0 (a write that needs a new
            pending-change queue entry while the queue holds four,
            see Protection changes, and changed nothing)
3           error, [29:0] = 0 (an unknown kind, target or index, a
            write to a read-only target, or a read of a word with
            two flipped bits)
==========  =======================================================

Registers
~~~~~~~~~

=============  ======  ======  ===========  ==================================
target         index   access  reset        content
=============  ======  ======  ===========  ==================================
0 policy       0-4095  RW      0            policy word, read from the
                                            ingress copy as [29:0]
1 class entry  0-15    RW      0            [15:0] server port, [19:16] class,
                                            read from the ingress copy
2 epoch        0       RW      0x0100000    [27:0] epoch length in cycles
                                            (below 4,096 acts as 4,096,
                                            and reads back as written)
3 sweep        0       RW      0            [2:0] sweep interval (walk steps
                                            in idle cycles at most every
                                            value + 1 cycles)
4 pending      0       RO      0            [2:0] entries in the
                                            pending-change queue
5 mode         0       RW      0            [0] ``monitor``, [29:1] read 0
=============  ======  ======  ===========  ==================================

A policy write with flip masks stores the word's codeword with those bits
inverted, in both copies. The flip masks of writes to other targets are
ignored. A write of the epoch length restarts the current epoch's cycle
count. A write of the mode register sets ``monitor`` to data bit 0 and
ignores data bits [31:1]. Reset clears the class tables, epoch length,
sweep interval, mode register and counters. The init walk clears the policy
words. The init walk, BIST and a TAP reset leave the class tables, epoch
length, sweep interval and mode register unchanged.

Counters
~~~~~~~~

Eight 32-bit counters wrap and are cleared only by the core reset. A counter
read packet answers one half in [15:0]. Its sample is taken when the packet
retires at the head of the reorder buffer. It therefore counts every verdict
of an earlier packet and none of a later one. A low-half read also saves the
high half of the same sample, and the next high-half read of the same
counter answers the saved half. Software reads the low half first.

=======  ==================================================================
counter  counts
=======  ==================================================================
0        verdicts of ingress keys
1        bypass verdicts
2        hits
3        misses
4        misses whose verdict has action 1 (drop)
5        misses whose verdict has action 3 (pass-and-mark)
6        bucket replacements reported by the shards
7        policy words with one or two flipped bits read by keys of
         kind 0 in either pipe, whatever their class, and by reads of
         target 0
=======  ==================================================================

Counters 4 and 5 count by the action field of the verdict word as it
leaves the port. With ``monitor`` set a drop miss is reported as action 3,
so it counts in counter 5, and counter 4 counts nothing. Counter 6 counts a
replacement within 32 cycles of the insert's acceptance, with no order
against verdicts. Counter 7 counts a key's policy read in every counter read
accepted in or after the key's cycle, on either port, and a counter read
accepted before the key can count it too.

Protection changes
~~~~~~~~~~~~~~~~~~

A change that widens protection (a class-mask bit set, a port given a
class) takes effect in the egress pipe at once and in the ingress pipe
after seven epoch advances. A change that narrows protection takes effect
in the ingress pipe first and in the egress pipe after it. Changes that
wait for their advances are kept in a pending-change queue of four entries.
A queued change counts the advances that come 16 or more cycles after it
was queued, by when every later egress key uses the new egress copy. It
matures 16 cycles after the seventh of them, by when every shard ages
lookups with the new epoch, and then leaves the queue.

A write of value ``V`` to the policy word of a customer:

* sets the ingress copy at once to ``V`` with only the class-mask bits that
  were already set there;
* then sets the egress copy to ``V``;
* if some class-mask bit of ``V`` is still held back from the ingress copy,
  places ``(customer, V)`` in the queue, replacing and restarting any
  queued change of that customer, and the ingress copy is set to ``V``
  when the change matures;
* otherwise removes any queued change of that customer.

Window, action and reserved bits are not held back.

The class tables follow a stricter rule, because a write of one entry can
change the class of a port that another entry names. Apart from the init
walk's copy of the class table (below), a key can have a class other than 0
in the ingress pipe only where the egress pipe has given its server port
that same class for at least the last seven advances. A write of value
``V`` (port ``V[15:0]``, class ``V[19:16]``) to class entry ``e`` is
compared on all 20 bits with both copies of entry ``e``. If it equals both,
the write changes nothing. Otherwise it is a class change, which:

* sets the ingress copy of entry ``e`` at once to port ``V[15:0]`` with
  class 0;
* then sets the egress copy of entry ``e`` to ``V``;
* places ``(e, V)`` in the queue as a new entry, together with the value
  ``O`` that the egress copy of entry ``e`` held before the write. Any
  earlier queued change of entry ``e`` stays in the queue and is marked
  superseded.

A queued class change holds port ``O[15:0]`` if ``O[19:16]`` is not 0, and
port ``V[15:0]`` if ``V[19:16]`` is not 0. A change holds its ports until it
matures, whether or not it has been superseded. Any write that changes the
class that the egress pipe gives a port names that port with a class other
than 0, before or after the write, so the port has class 0 in the ingress
pipe until the write's change matures. When a class change matures it
releases its ports, and unless it is superseded the ingress copy of entry
``e`` is set to ``V`` in the same cycle. A superseded change writes nothing.
A read of a class entry returns the ingress copy, so it returns port
``V[15:0]`` with class 0 from a class change until the newest queued change
of that entry matures.

For example, with entry 0 at port 80 class 3 and entry 1 at port 80 class
5, a write of port 81 class 3 to entry 0 gives port 80 class 5 and port 81
class 3 in the egress pipe at once. In the ingress pipe both ports have
class 0, so their keys get bypass verdicts, until the change matures. From
then on they have classes 5 and 3 there too.

A write that needs a new queue entry while the queue holds four entries is
answered busy and changes nothing. A policy write needs one when it holds
something back and no change of its customer is queued, and every class
change needs one. No other write answers busy, and writes of targets 2, 3
and 5 never do. The init walk empties the queue, which releases every held
port, and copies the egress class table into the ingress copy. The walk
also clears every policy word, so no class is protected in either pipe
until a new class-mask bit has waited its seven advances.

Ordering
--------

Egress key ``E`` accepted in cycle ``te`` and ingress key ``I`` of the same
key accepted in cycle ``ti``:

==================  =====================================================
case                outcome
==================  =====================================================
``ti >= te + 2``    ``I`` sees ``E``'s insert
``|ti - te| <= 1``  free (``I`` may or may not see it)
``ti <= te - 2``    ``I`` does not see it
==================  =====================================================

Inserts to one bucket are applied in acceptance order, which is also the
replacement order. Other requests of one bank are served in the order in
which they reach its queue, which has no visible effect beyond the table
above. Verdicts and answers leave in ingress acceptance order.

A configuration write accepted in cycle ``tw`` drops ``ing_ready`` from the
next cycle until both copies are written (at most 16 cycles), so every
later ingress packet sees the ingress copy as written. Egress keys accepted
in or before ``tw`` use the old egress copy, those accepted at ``tw + 16``
or later the new one, and between the two the order is free. Reads and
counter reads do not stall the port.

Mode writes
~~~~~~~~~~~

A write of target 5 takes effect in ingress packet order. Like every
configuration write it drops ``ing_ready`` from the next cycle (see Ready
rules), but it takes no slot of the egress pipe, leaves ``egr_ready`` as it
would be without it and never answers busy. Every ingress packet accepted
after the write sees the new ``monitor`` value, and every packet accepted
before it sees the old one, whatever the bank queues, the sweep and the
reorder buffer do. A key's action is fixed before the key reaches its bank.
For a write ``W`` of target 5 accepted in cycle ``tw``:

======================================  =====================================
case                                    outcome
======================================  =====================================
key accepted in or before ``tw - 1``    old setting, even if its lookup
                                        waits in a bank queue or its verdict
                                        leaves after ``W``'s answer
first key accepted after ``W``, when    new setting
``ing_ready`` rises again
any later key                           new setting, until the next mode
                                        write
two keys of one bucket, one before      the earlier key gets the old
``W`` and one after, both missing       setting, the later key the new one,
                                        in either order of their bank service
read of target 5 accepted after ``W``   done, data ``monitor`` as set by
                                        ``W`` or by a later mode write
                                        accepted before the read
read of target 5 accepted before ``W``  the value from before ``W``
two mode writes, each accepted when     a key after the second gets the
``ing_ready`` rises again               second write's value, a key
                                        between them the first's
counter read accepted after ``W``       every earlier verdict counted by
                                        the action in its word, so with
                                        ``W`` setting ``monitor`` the drop
                                        misses of keys before ``W`` are in
                                        counter 4 and those after it in
                                        counter 5
write of target 5 answering error       ``monitor`` unchanged
(index not 0)
``W`` accepted in the last ready cycle  ``W`` gets no answer, and
before a core reset                     ``monitor`` is 0 in the first ready
                                        cycle after the init walk, whether
                                        ``W`` was applied or not
BIST run, TAP reset, init walk          ``monitor`` unchanged
======================================  =====================================

A mode write answers done with data 0 in its own slot of the packet order.

Ready rules
-----------

``egr_ready`` and ``ing_ready`` are 0 during a core reset, the init walk
and BIST. ``ing_ready`` is also 0 while a configuration write is applied
(every write packet, whatever its target and index), in the cycle that a
maturing pending change steals to write the ingress copy (a superseded
change takes it too, and writes nothing),
two cycles after the reorder buffer holds more than 60 of its 64 slots,
and while some bank of some shard has fewer than five of the ingress
pipe's eight queue credits free. Because ``ing_ready`` follows the
reorder buffer's level two cycles late, up to three more packets can be
accepted after the level passes 60, so with ``vrd_ready`` held at 0
exactly 66 packets are accepted: 64 fill the reorder buffer and two wait
in the verdict port. ``egr_ready`` is also 0 in a cycle that a policy write
steals, and while some bank has fewer than four of the egress pipe's
credits free. No accepted key waits at the port, and its latency to the
bank queue is fixed.

With ``vrd_ready`` held at 1, both pipes sustain four keys in every five
cycles with uniform keys and the sweep running. An ingress key accepted in
cycle ``t`` gives its verdict by cycle ``t + 16`` when its bank is
uncontended and the packet ahead of it has its verdict by cycle ``t + 15``,
whatever the other banks of its shard hold. Its bank is uncontended when no
other request of that bank is queued ahead of the key, in the bank's
pipeline or in its result buffer as the key reaches the bank. An insert
that reaches the bank's queue in the same cycle counts, since it is queued
ahead. Verdicts leave in packet order,
so a key behind a later verdict leaves in the cycle after it.

Resets
------

``rst_n`` resets the core domain alone. It must stay low for at least four
``clk`` cycles with the clock running, and it is sampled by a two-flop
synchronizer. Below, edge 1 is the first rising edge of ``clk`` that
samples ``rst_n`` low, or high after the reset.

==============================  ==============================================
edge after ``rst_n`` falls      ports
==============================  ==============================================
1 to 3                          key and packet transfers can still be taken
4 and later                     no transfer on ``egr_*`` or ``ing_*``
up to 6                         verdicts can still be taken
7 and later                     ``vrd_valid`` is 0 until the next verdict
==============================  ==============================================

A packet that has no verdict by edge 6 is dropped, with no verdict. The mode
register is cleared, so ``monitor`` is 0 from the first ready cycle. The TAP
keeps its state, including SCAN_CFG and BIST_CTRL. When the reset ends, the
init walk clears every bank row (256 cycles) and every policy word (2,048
cycles) and empties the pending-change queue. Then ``egr_ready`` rises, so
that the first egress transfer can be taken at edge 2,055 after ``rst_n``
rises, and ``ing_ready`` one cycle later, for edge 2,056. If BIST_CTRL
still requests BIST, BIST restarts first. If a run had finished before the
reset, its fail bits are kept and the restart waits until four ``tck``
edges have passed after the reset (see BIST), with both ready outputs
still 0.

``trst_n`` resets the TAP alone. The controller goes to Test-Logic-Reset,
the instruction becomes IDCODE, and SCAN_CFG and BIST_CTRL clear. The core
then leaves test mode, and a BIST run stops. Leaving BIST starts the init
walk. Traffic that is running with BIST off is not disturbed, and the
mode register keeps its value through ``trst_n``, BIST and the init walk
that follows BIST. Rising edges of ``tck`` in Test-Logic-Reset do not
count toward the four edges that release the fail bits. ``trst_n`` may
fall at any time, and must rise with ``tms`` held at 1, so that the
controller stays in Test-Logic-Reset at the first ``tck`` edge after it.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register (captures
``0001``) and no boundary register. TDO changes on the falling edge of
``tck`` and is 0 outside the shift states.

===========  =======  =====  ===============================================
instruction  code     bits   data register
===========  =======  =====  ===============================================
IDCODE       0001     32     ``0x1A5A1001``, selected at reset
SCAN_CFG     0010     2      [0] test mode, [1] serial chains
BIST_CTRL    0011     1      [0] run BIST
BIST_STATUS  0100     45     [0] done, [44:1] fail per macro (read only)
BYPASS       1111     1      bypass; every other code also selects it
===========  =======  =====  ===============================================

Registers load at Update-DR and capture their value at Capture-DR.
Bits are shifted least significant first.

BIST
~~~~

Setting BIST_CTRL run starts March C- on all ``4 * BANKS + 4`` macros at
once: ``up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)`` with
whole-word backgrounds of all zeros and all ones. A 2048-word macro takes
20,480 cycles, and BIST ends within 30,000 core cycles of the update. Done
rises when every engine has finished, stays while run is set, and falls
by the third rising edge of ``clk`` after the Update-DR that clears run, or
at the first rising edge of ``clk`` at which a core reset reaches the
logic. Fail bit ``i`` is set if macro ``i`` returned a wrong word. The fail
bits keep the finished run's values from the rise of done until the core
has seen four rising edges of ``tck`` outside Test-Logic-Reset after done
falls. BIST_STATUS takes done through a two-flop synchronizer on ``tck``,
so a read can give done 1 up to three ``tck`` edges after done fell, and
every read gives either done 0 or done 1 with the fail bits of the run
that finished. A run starts when run is set, or after a core reset while
run is still set, once the fail bits of an earlier run are no longer
held. It can wait up to four ``tck`` periods and three ``clk`` cycles
after done fell (131 core cycles at a 20 ns ``tck``), and it waits while
``tck`` is stopped. Fail bits 0 to 3 are the policy macros (ingress low and
high customers, egress low and high), and bit ``4 + BANKS * s + b`` is bank
``b`` of shard ``s``. BIST is started with both key ports idle, every
verdict taken and SCAN_CFG test mode clear, and test mode stays clear
while run is set. Packets in flight are otherwise lost, and the queues,
credits and reorder buffer are cleared when BIST ends. Clearing run ends
BIST and starts the init walk.

Scan
~~~~

SCAN_CFG test mode enables every clock gate and selects scan chains.
``scan_en`` shifts them. With serial chains clear, the 80 chains are
separate. Top chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``
(``i`` 0 to 15), and chain ``j`` of shard ``s`` from ``scan_in[16 + 16 s +
j]`` to ``scan_out[16 + 16 s + j]``. With serial chains set, chain ``i``
runs from ``scan_in[i]`` through top chain ``i`` and chain ``i`` of shards
0 to 3 to ``scan_out[i]``. Every chain that reaches a ``scan_out`` pin
ends in a rising-edge flop of the top. A chain may invert data, because
SDFH cells have only an inverted output. The TAP flops are not scanned.

Ports of ``rrm_shard``
----------------------

Every port is on the shard's south edge and registered inside the shard.
``BB`` is the number of bank-index bits (4 for 10 banks).

===================  =====  ==========  ==========================================
port                 dir    width       function
===================  =====  ==========  ==========================================
``clk``              in     1           core clock
``rst_n``            in     1           synchronized core reset, active low
``ins_valid``        in     1           insert valid
``ins_bank``         in     BB          bank
``ins_row``          in     8           row
``ins_fp``           in     24          fingerprint
``ins_class``        in     4           class
``lkp_valid``        in     1           lookup valid
``lkp_bank``         in     BB          bank
``lkp_row``          in     8           row
``lkp_fp``           in     24          fingerprint
``lkp_class``        in     4           class
``lkp_window``       in     3           aging window
``lkp_tag``          in     6           reorder-buffer slot
``ins_credit``       out    BANKS       a freed egress queue entry, per bank
``lkp_credit``       out    BANKS       a freed ingress queue entry, per bank
``res_valid``        out    1           lookup result valid
``res_tag``          out    6           its reorder-buffer slot
``res_hit``          out    1           hit
``evict``            out    1           one replacement
``epoch``            in     3           epoch, delayed
``sweep_interval``   in     3           sweep interval register
``bist_run``         in     1           run BIST (level)
``bist_done``        out    1           BIST finished
``bist_fail``        out    BANKS       BIST failure per bank
``scan_en``          in     1           scan shift enable
``test_mode``        in     1           scan test mode
``scan_in``          in     16          shard chain inputs
``scan_out``         out    16          shard chain outputs, from lockup latches
===================  =====  ==========  ==========================================

A shard accepts one insert and one lookup per cycle. The top does not send
a bank more requests of one pipe than the eight credits of that pipe allow. A
credit pulse returns one entry. The shard returns at most one result and
one replacement per cycle, and holds the rest.
