Valdivia-RRM design review
==========================

The plan was reviewed before design work by readers who had no part in it
and who were given only the requirements and the plan. They worked concrete
cases through it and recomputed its budgets, and every fault was shown with
its failing case. Cases R1 to R9 come from that review. Cases C1 to C5 were
found on a second reading of the corrected plan, and cases D1 to D8 by runs
during design work and closure. The design plan contains every fix of
the R and C cases, and the D cases were fixed in the RTL, the flow or the
bench as named.

Severity is high where traffic gets wrong verdicts or loses keys, or where a
target cannot be met. It is medium where the fault is confined to the time
of a configuration change, to answers and counters, or to a margin, and low
where software that rereads would not notice it. Bench runs are named by the
option that selects them. The message model and the bank model are the two
Murphi models, and M1 to M4 are their counterexamples, as listed in the
design plan, section "Protocol models".

.. list-table::
   :header-rows: 1
   :widths: 5 47 8 25 15

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One 8-entry queue a bank shared by both pipes leaves each pipe four
       credits. Three to five keys are accepted before a bank is charged and
       a credit is held about six cycles, so at 0.8 keys a cycle some bank is
       nearly always short and a pipe takes only 0.3 to 0.7 keys a cycle. An
       uneven split overflows the queue when both pipes hit one bank.
     - high
     - 16 entries a bank, eight credits per pipe charged at the hash output,
       and ready only while every bank has four free credits of that pipe.
     - workload, latency (192 keys into one bank from both pipes), message
       model and its counterexample M1
   * - R2
     - Two policy macros stacked in a column are 333 um tall in a 200 um
       quadrant, and pins on the long side of a macro cannot face a pipe
       that runs along the south edge.
     - high
     - One row of four in the corner, the ingress pair R0 facing the
       ingress pipe, the egress pair MY facing east. The egress policy stage
       may take one more cycle.
     - floorplan check in CI, timing of the egress policy stage after top
       placement
   * - R3
     - Setting ``BANKS`` from the cell count changes the macro count, the
       BIST status width and the shard width. At ``BANKS`` = 10 a shard of
       34,200 um2 does not fit two to a quadrant.
     - high
     - ``BANKS`` even, 4 to 10, set at the first synthesis, which chose
       ``BANKS`` = 10 because no value in the range reaches the estimated
       60,000 cells a shard. The macro count 4 x ``BANKS`` + 4 = 44 is
       stated, the shard macros are placed by query from ``BANKS``, and the
       outline is derived from the shard.
     - first synthesis record, shard placement run 5, floorplan check in CI
   * - R4
     - Shards 190 um tall in a 200 um quadrant leave a 10 um channel for
       about 340 nets, 93% of its M4 and M6 tracks, with shard 3's corner
       registers in it.
     - medium
     - The outline is derived at run time from the shard abstract and the
       channel's M4 and M6 track count, for at most 65% of the tracks (at
       least 15.3 um). Corner registers are placed in the channel, and the
       scan ports of shards 2 and 3 are pinned straight below them.
     - congestion of the top global route, floorplan check in CI
   * - R5
     - A sweep step and an insert of one row overlap. The sweep clears an
       age-7 way, the insert writes back its older merge, and the way comes
       back to look live once the epoch wraps. Separately, a forced step every
       16 cycles makes a walk 4,096 cycles long, exactly the shortest epoch,
       and one lost slot lets a row miss its epoch.
     - high
     - The sweep step is a read-modify-write under rule 3, which the RTL
       meets by forwarding the merged row. A forced step comes at least
       every 8 cycles (a walk within 2,048 cycles), and an insert treats an
       age-7 way as free.
     - aging, shard unit bench, bank model and its counterexample M3
   * - R6
     - A class is enabled in cycle 0. The request accepted in cycle -1 used
       the old egress copy and was not recorded, and its response in cycle 1
       reads the new ingress copy and is dropped. A class-table remap makes
       every live way miss.
     - medium
     - A widening reaches the egress copy at once and the ingress copy seven
       epoch advances later, and a narrowing goes the other way round. A remap
       is a narrowing and a widening. Pending changes wait in a 4-entry
       queue, and a write that finds it full is answered busy.
     - protection
   * - R7
     - A counter read answered at decode misses the packets still in the
       banks. A 16-bit answer cannot hold a policy word or a class entry, and
       replacements have no path to the counters.
     - medium
     - Counters count at reorder-buffer retirement and are sampled at the
       head. An answer has a 2-bit kind and 30 data bits, and counters are
       read in halves. The shard has an ``evict`` output.
     - counters
   * - R8
     - Ready is still 1 in the cycle between the synchronizer's assertion and
       the clear of the flops, and a key is taken as the logic enters reset.
       Separate synchronizers in the shards can release a cycle apart from the
       top, and a shard in reset still receives keys.
     - high
     - One synchronizer at the top, the reset pipelined to the shards with a
       matched delay, and the ready registers cleared before the logic enters
       reset (the stage that clears them is C5).
     - core_reset, tap_reset, each with an access in the first cycle after
       the reset
   * - R9
     - A shard chain ends in a lockup latch that opens at the falling edge.
       With a 2.0 ns output delay, about 0.48 ns of the 5 ns shift cycle is
       left for insertion delay, the multiplexer and over 210 um of route to
       the pin.
     - medium
     - Every chain that reaches a top pin ends in a rising-edge top flop after
       the partition lockup latch.
     - shift-mode timing at sign-off, scan shift simulation of every chain in
       both configurations
   * - C1
     - The forced sweep step ranked below the queue head. A saturated bank
       never offers it a slot, an age-7 way is not cleared, and it wraps to
       age 0 after the epoch wraps, so stale entries look live.
     - high
     - Slot priority is write-back, forced sweep step, queue head, sweep step
       in a spare slot.
     - aging (shortest epoch, saturated bank across an epoch wrap), bank
       model and its counterexample M2
   * - C2
     - An insert refreshed a way on a fingerprint match alone. After a class
       remap the way keeps its old class, and lookups with the new class miss
       for as long as the client stays active.
     - high
     - A way is refreshed only when fingerprint and class both match.
       Otherwise the insert allocates a way.
     - protection (a remap with the same client keys)
   * - C3
     - A delayed widening could land after a later narrowing of the same
       entry, or after an init walk that follows BIST, and leave lookups on
       with recording off.
     - high
     - A new write cancels and restarts the pending change of its entry, and
       the init walk empties the queue.
     - protection (a widening, then a narrowing two advances later)
   * - C4
     - A 32-bit counter read as two halves could be torn by a carry between
       the two reads.
     - low
     - The low-half read saves the high half of the same sample, and the next
       high-half read returns it. Software reads the low half first.
     - protection (a counter read torn across a carry)
   * - C5
     - The ready outputs were cleared from the first stage of the reset
       synchronizer, which can be metastable, and could pass that state to
       the ports.
     - high
     - The ready registers are cleared from the second stage, and the first
       stage drives only the second.
     - crossings check at sign-off (the first stage drives only the second),
       core_reset
   * - D1
     - A lookup could wait behind up to three idle-slot sweep write-backs,
       and a hit took 17 cycles in the latency run, over the limit of 16.
     - high
     - Only one idle-slot sweep step is open at a time, so a key waits for
       at most one sweep write-back. The latency run measures 15 cycles.
     - latency
   * - D2
     - In functional mode the half-cycle paths through the lockup latches
       of the scan chains failed timing after placement by up to 268 ps.
     - high
     - Test mode gates every chain crossing, so outside test mode these
       paths carry a constant and need no timing exception.
     - functional-mode timing of the top placement
   * - D3
     - The top's grid had the density of its own logic over the shards,
       which draw about 121 mA a rail each along their centre lines. The
       drop reached 2.21% and 2.23% against the top's 1.8%.
     - high
     - A macro grid of M7 straps every 2.7 um over each shard, two of them
       beside its centre line and joined to M8, and M8 and M9 at 5.4 um.
     - sign-off IR drop at the top, at the workload's power and in shift
       (closure record)
   * - D4
     - The shard's M4 to M5 grid vias on the two unmirrored banks stood
       36 nm from the wires on the bank pins (40 nm needed). The shard's own
       DRC draws the banks as their LEF pins and could not see it.
     - medium
     - Supply vias within 40 nm of a macro's M4 signal pin are deleted
       after the grid is built.
     - sign-off DRC at the top, shard DRC over nine draws (closure record)
   * - D5
     - The tree builder balanced each shard pin to the earliest clock path
       of the shard's view, and the platform's clock wire values hid the
       deep register branches' delay, so the shards' registers stood 39 to
       50 ps after the top's mean, over the 33.6 ps limit.
     - high
     - The tree is built on the kit's extraction rules, and each shard gets
       a trunk of its own padded to the mean insertion of its view.
     - own clock check on the final layouts, sign-off clocks and slack
   * - D6
     - The route ECO undid a whole round when padding the input ports for
       hold cost another input its setup, so the top missed hold by 0.08 ps
       at one egress key port register at FF.
     - medium
     - A second ECO round aims at a third of the hold margin where the
       first leaves hold short of it.
     - sign-off slack at FF
   * - D7
     - The flat timing check's timer took the inputs of a gate that carry
       one signal as switching together and read the BIST march counter
       96 ps slower than sign-off (-29.4 ps). The top's view written the same
       way declared a minimum period of 711.6 ps.
     - medium
     - The check and the top's views time each arc on its own, as sign-off
       does. The shard's views keep the cautious default.
     - flat timing check and its bad case, the top's slow view
   * - D8
     - The scan run raised ``scan_en`` at the clock pin's edge, about
       560 ps before the registers' clock, outside the port budget. The
       untimed run could not show it.
     - low
     - ``scan_en`` changes on the falling edge, as ``scan_in`` does.
     - scan shift run with SDF at SS and FF

The review also recomputed the pin counts and pitch on each edge, the widths
of the key and way fields, the 13-stage latency against 16, the shard area at
63%, the split of the IR limit and the BIST time from the TAP, and found no
fault in them. The bench runs, sign-off checks and layout simulations named
above ran in the release run (runs, Release 1.0); the Murphi models run
apart from it (make model).

Release 1.1: monitor mode
-------------------------

The monitor-mode change was reviewed before its design work by a reader
who had no part in it and who was given only the interface specification
and the plan of release 1.0 and the text of the change, with its intended
realization (mode register at the configuration decode, applied by the
ingress dispatch, no stall of the ingress port) and the ECO method. Cases
E1 to E8 come from that review. The monitor test is the bench run selected
by ``+test=monitor`` of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 47 8 25 15

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A mode write that does not stall the ingress port needs a 16-bit
       compare of ``ing_key[143:128]`` from the pins in front of the
       ``ing_ready`` register, on inputs with 270 ps outside and little
       inner margin, and the ECO may not move or resize the cells on that
       path. The first ECO trial placed that compare and missed by 231 ps
       at the ``ing_ready`` register and by 43 ps at ``port_key`` registers
       that share the pins.
     - high
     - The port is left as in release 1.0: a mode write drops ``ing_ready``
       like every configuration write. The target and index of a mode
       packet are compared from the configuration pipeline's registers one
       stage before the decode.
     - sign-off slack of the ECO, every mode and corner; monitor test
       (``ing_ready`` around mode writes)
   * - E2
     - Without the stall, a mode write at ``tw`` and a policy write at
       ``tw + 1`` are in flight together, a state that release 1.0 never
       had, and the release of the first write's stall could end the
       second's early, so a key would read the old policy word.
     - high
     - Removed by the fix of E1. Every write packet stalls the port, and
       the set and clear of the stall are those of release 1.0.
     - monitor test (mode write followed by other writes); bench runs of
       release 1.0 on the patched RTL
   * - E3
     - The change placed the mode register five registers after the port
       register. The order rule holds only if the register is written in
       the same cycle of the packet pipeline as the one in which the
       dispatch registers a key's action. An offset gives keys next to the
       write the wrong setting.
     - medium
     - The mode register loads at the configuration decode, in the cycle in
       which the decode decides the answer, and the dispatch registers the
       converted action of a key in the same cycle of the key's pipeline,
       as the interface specification's Mode writes table states.
     - monitor test (keys of one bucket before and after the write, with
       the bank queue loaded)
   * - E4
     - A netlist difference between a new synthesis and the routed layout
       lists every scan, tree and repair cell as removed, and nothing ties
       the patched layout to the patched RTL.
     - high
     - The difference is taken between the synthesized netlists of release
       1.0 and of the patched RTL by the router's netlist update, which
       keeps every matching cell: 33 cells and 30 reconnected pins. Gates
       that the layout of release 1.0 had restructured are laid again from
       release 1.0's netlist. The ECO's netlist is proved equal to the
       patched RTL and goes through the whole sign-off run and the
       gate-level runs. That proof failed on the first layout, where
       release 1.0's repair had swapped two like pins of a gate that the
       change reconnects, so each moved pin is now found by the signal
       that it carried (runs, Monitor-mode ECO).
     - equivalence of the ECO's netlist; sign-off ``frozen``, ``equiv``,
       ``drc``, ``lvs``, ``antenna`` of the ECO
   * - E5
     - Repair limited to the changed nets misses unchanged paths slowed by
       new loads, such as the key pins or a clock leaf with one more flop.
     - medium
     - The repair is limited to new cells and changed nets, and the check
       is the whole sign-off timing of the ECO in every mode and corner.
     - sign-off slack and clocks of the ECO
   * - E6
     - A new flop stitched across a clock branch without the lockup and
       test-mode gating, or at a chain end or partition crossing, breaks
       shift hold or functional timing, and one more inverting flop changes
       the length and inversion of its chain.
     - medium
     - A new flop joins a chain between two flops of its own clock branch,
       next to the nearest chain link, and takes its clock and scan enable
       from that branch. The chains are traced again from the ECO's netlist
       for the scan check and the gate-level scan runs.
     - scan check of the ECO's netlist; gate-level scan runs in both
       configurations
   * - E7
     - With ``monitor`` set, the action, counter and register text of
       release 1.0 no longer holds, and the reset, BIST and TAP behaviour
       of the new register is unstated.
     - medium
     - The interface specification describes release 1.1: the mode register,
       monitor mode, counters 4 and 5 by the verdict's action, the ordering
       table and the reset rule, and lists the changes from release 1.0.
     - monitor test against the reference model of release 1.1
   * - E8
     - With ``monitor`` set, counter 4 stays still and converted drops look
       like true pass-and-mark misses, so software cannot count the drops
       that the new policy words would have made.
     - low
     - None. The change counts a converted drop in counter 5, as asked.
       Counter 3 still counts every miss, and software can read the miss
       actions from its own policy words.
     - none

Release 1.2: macro clock gates
------------------------------

The power recovery of release 1.2 puts a clock gate in front of every
SRAM macro (runs, Power recovery). The change was reviewed before its RTL
was written by a reader who had no part in it and who was given the
requirements, the plan, the interface specification, the RTL of release
1.1 and the proposal. The proposal gated each macro with its own chip
enable after the BIST multiplexer, with the level's test enable on the
gate, as on every other clock gate. Cases G1 to G3 come from that review,
and the design takes the fixes named.

.. list-table::
   :header-rows: 1
   :widths: 5 47 8 25 15

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The chip enable of a bank macro is the latest signal of the bank's
       issue logic (+53.2 ps at ``ce_in`` of bank 6 at SS in release 1.1).
       On the gate it meets the latch's setup of 69 ps in place of the
       macro's 50 ps, at a clock pin that leads the macro's by the gate
       and the buffer after it (about 63 ps), so it misses by about 29 ps,
       and by 83 ps with the clock of the bank's other gates. The policy
       macros' enables lose their margin the same way.
     - high
     - The macro keeps its exact chip enable on ``ce_in``. The gate opens
       on registered terms that cover every access: in the bank a pending
       write-back, a queued key or a due sweep step, at the policy macros
       the init walk, any write of the pipe and a read of that macro.
     - sign-off slack at SS in every mode at both levels, with each gate's
       enable an endpoint; workload power for the cost of the wider
       enable
   * - G2
     - After a core reset the shard's BIST sequencer writes row 0 of every
       bank in the first cycle after ``rst`` falls, through an enable made
       from ``rst`` itself. Functional mode holds the sequencer idle and
       BIST mode holds it past the init walk, so that path is timed in no
       mode (+110.3 ps by hand in release 1.1). On the gate it would lose
       the margin of G1, and a missed first write leaves row 0 holding
       ways from before the reset.
     - medium
     - The gate is open whenever the test side of the wrapper is selected,
       so ``rst`` no longer reaches it. BIST mode no longer holds the
       sequencer's state, so the init walk and the hand-over between the
       test and functional sides are timed at 672 ps.
     - sign-off slack in BIST mode at both corners; ``core_reset`` bench
       run
   * - G3
     - Every existing gate drives at least 17 registers through a buffer,
       but a macro gate drives one clock pin of 25 fF. Left unbuffered by
       the tree builder, an ICGx1 gives about 246 ps of slew at TT, over
       the 60 ps clock-pin limit, and a delay that undoes the timing of G1.
     - medium
     - None in the flow. The tree builder drives every macro clock pin
       from a buffer of its own behind the gate (BUFx16f or BUFx24 in the
       layouts of release 1.2), as it does below the other gates.
     - sign-off clocks and electrical checks at both levels

The review found the rest of the proposal sound. Every capture of a
macro's read data follows a clocked access, and the macro models hold their
output while the clock is stopped. The gates clock no scan cell, so no chain
crosses them, and their test enable clocks the macros in every cycle of
shift and of capture, as in release 1.1. BIST, a TAP reset in mid-BIST and
a core reset all restart the init walk with the gates open. The change adds
no clock-domain crossing. A fault that only opens a gate more often clocks
an idle macro and changes power alone, so the bench cannot see it: in the
release run one such mutant survived in the shard (bank 4's ``sweep_gap[2]``
stuck at 1 in the sweep term of the enable), and the bench is locked for
this release. The bench runs, sign-off checks and gate-level runs named
above ran in the release run of release 1.2 and passed.

Release 1.3: clock structure at 625 ps
--------------------------------------

The 1.6 GHz speed grade changes the clock structure of both levels (runs,
Speed grade at 1.6 GHz). The proposal was reviewed by one reader who had no
part in it and who was given the requirements, the plan, the failing
figures of the first layout at 625 ps and the proposal: every clock cell of
both levels in SLVT (the shard's tree, the top's tree, trunks, pads and
trim cells), the shard clock pins taken off the net before the top's tree
is built, the clock gates kept as RVT ``ICGx1`` behind ``rrm_clock_gate``,
and the shard's partition budgets kept at 60% of the period. The reader
timed the first 625 ps layout with estimated wires to check the cases. S1
to S4 come from that review, and the covering runs are those of the
release run of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 47 8 25 15

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A port path's hold at FF pays a tenth of the FF insertion. SLVT
       speeds a buffer by about a third at SS but only by about a quarter
       at FF, and about 85 ps of the top's clock path at FF is wire, so a
       cut of 100 to 180 ps at SS was expected to give only 2 to 7 ps of
       hold at FF. The egress keys (-10.2 ps at FF) would then still miss.
     - high
     - None needed. The trial layout of the proposal measured +17.2 ps of
       hold and +10.2 ps of setup at the top at sign-off, because the
       egress port registers no longer sit 29 ps after the reference at
       FF and the routed repair then had a window for both.
     - sign-off slack at SS, TT and FF in every mode at the top;
       ``make port-margins``
   * - S2
     - The trunks are padded against the shard's slow view and the slow
       arrivals alone. A short trunk is mostly pads and a long one mostly
       wire, and wire keeps its delay at FF while cells speed up, so at
       FF the shards' registers come up to 31 ps before the top's mean
       (shard 2 on the first 625 ps layout), and the south-east corner
       registers 31 ps early. Hold on the return paths loses that much.
     - medium
     - None in the trunk script. Cross-level hold is judged at FF on the
       flat layout of both levels, with the shard's own netlist and
       parasitics.
     - own flat timing check at FF in every mode; sign-off hold at FF
   * - S3
     - An RVT ``ICGx1`` takes 62.2 ps at SS and 28.5 ps at FF, a ratio of
       2.18, where SLVT buffers have 1.6. With the tree balanced at SS,
       the gated registers come about 10 ps early at FF, against 2 ps in
       the mixed tree, and paths from gated to ungated registers lose hold
       at FF (the shard had +5.3 ps).
     - medium
     - None in this release. The gates stay RVT, since the wrapper names
       its cell in the RTL. Hold is repaired at FF with its margin, and an
       SLVT gate cell is listed as the next step if the margin goes.
     - sign-off hold at FF at both levels; own flat timing check at FF
   * - S4
     - The proposal expected the sign change of the port registers' skew
       between corners to vanish with one threshold voltage. The derates
       alone turn it round: in the FF hold check the port register is
       late-derated and the reference early-derated (34 ps at 340 ps of
       insertion). Taking the shard pins off the net cuts no insertion by
       itself, because the trunk script pads the top's root to the
       slowest shard's trunk plus view.
     - low
     - The expected insertion is stated as trunk plus view insertion. The
       plan and the record give it so (433.5 ps on the trial layout, of
       which 206 ps trunk and 227 ps view).
     - the clock check's insertion figures; flat timing pin arrivals

The reader found the rest sound. Every port register stays within 10 ps of
the mean arrival at SS and FF, inside the 30 ps window. SLVT adds about
1,300 cells a level, under 3 points of the 32% share. The extra leakage
and internal power of SLVT clock cells were estimated at under 0.6 mW a
shard, inside the 53.0 mW goal. Clock slew can only fall with stronger
cells. Shift and BIST keep their lockup latches and bounded crossings, and
the shard's partition budgets leave the shard view's minimum period at
611.7 ps, so they stay at 60% of the period.

Release 1.4: repairs of protection changes, latency and BIST status
-------------------------------------------------------------------

Release 1.4 changes the rule for class-table writes, the shard output's
arbitration, the hold of the BIST fail bits, the timing of the top's BIST
select and the top's bump map (runs, Repairs of release 1.4). The changed
plan and interface specification were reviewed by one reader who had no
part in them and who was given only the requirements, the plan and the
interface specification. F1 to F7 come from that review. The plan and the
RTL were fixed where a fix is named, before the release run.

.. list-table::
   :header-rows: 1
   :widths: 5 47 8 25 15

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Entry 0 at port 80 class 0 and entry 1 at port 80 class 5. A write
       of port 80 class 3 to entry 0 leaves the ingress entry at class 0
       while its change is queued. BIST then runs, and the init walk
       empties the queue, so the ingress entry stays at class 0 for good
       and the ingress pipe gives port 80 class 5 from entry 1 while the
       egress pipe records class 3. Every response of port 80 misses.
     - high
     - The init walk copies the egress class table into the ingress copy
       in its first 16 cycles. Every policy word is cleared by the same
       walk, so nothing is protected early.
     - tap_reset (class entries read back after the walk)
   * - F2
     - A change counted an advance that fell between its queueing and the
       cycle from which every egress key uses the new egress copy, and it
       matured at the advance itself, while the shards may age a lookup
       accepted up to 4 cycles later with the old epoch. An unrecorded
       request could then be six epochs old, inside a window of 6, when
       lookups of its class start, and its response was dropped.
     - high
     - A change counts only advances from 16 cycles after it is queued,
       and matures 16 cycles after its seventh advance. The same holds
       for policy words.
     - protection and class_changes against the model's windows; the
       race itself has no directed run
   * - F3
     - Every class change needs a queue entry, so a pure narrowing (a
       class set to 0) is answered busy while four changes are queued,
       where a policy narrowing never is.
     - medium
     - None. A narrowing of one entry can change the class of a port that
       another entry names, which the held ports must cover. The busy
       answer is stated in the interface specification, and nothing
       changes, so the write can be sent again.
     - counters (busy answers)
   * - F4
     - An insert and a lookup of one bank accepted a cycle apart reach the
       queue together, with the insert ahead. The lookup then issues in
       its third cycle, is not prompt, and can leave the shard late,
       although its bank looked idle.
     - medium
     - The interface specification counts an insert that reaches the
       queue in the same cycle as contention.
     - bank_latency (judges only keys with no other key of their bank
       from 24 cycles before to 16 after)
   * - F5
     - If the core reset cleared the hold of the fail bits, a restarted
       run could rewrite them while the TAP's copy of done is still 1.
     - medium
     - None needed. The hold register has no reset. A core reset leaves
       it set and it drains on ``tck`` edges. At power-up it is unknown
       until four ``tck`` edges outside Test-Logic-Reset, and no start
       depends on it while run is 0.
     - bist-status bench (117 reset offsets); gate-level X-check
   * - F6
     - The plan's mode table held the BIST select at 1 in BIST mode at
       both levels, so the select's paths into the 40 bank macros looked
       untimed.
     - medium
     - The shard's BIST mode already leaves its sequencer free. The table
       now says so for both levels.
     - sign-off slack in BIST mode at both levels
   * - F7
     - One bump array with alternating rails halves each rail's bumps (55
       against 115 and 110), and nothing measured the top's drop on it.
     - medium
     - Measured. On release 1.3's layout the new map gives 1.20% (VDD)
       and 1.09% (VSS) at the workload, against 1.09% and 0.98% on the old
       one. The integration notes give the map as built.
     - sign-off ir at both levels, at the workload and in shift

The reader found the rest sound: the held ports for two entries of one
port, chains of writes to one entry, uncovering a higher entry, a moved
port and a cleared class; the one-edge release of a maturing change; the
bound of one cycle at the shard output for prompt results, the throughput
and the absence of starvation; the fail-bit hold for core resets at any
phase, ``trst_n``, run cleared and set again and a stopped ``tck``; and
single-cycle timing of the top's BIST select.
