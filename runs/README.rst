Runs
====

The table has one row for each run that decided something. Timing is at SS
(0.63 V, 100 C) with 5% derates and 20 ps setup and 8 ps hold uncertainty,
at 672 ps, and from run S 1 on at 625 ps. Before the clock tree the clocks are ideal. Every figure rests on
the typical-only SRAM views and is an estimate. The record named in the last
column gives the paths and the diagnosis.

=========  =========  ========  =========  ========  ========  ========  ===========  ===================
level      run        stage     WNS (ps)   TNS (ps)  hold      overflow  router DRC   record
=========  =========  ========  =========  ========  ========  ========  ===========  ===================
shard      1          placed    +21.2      0         +5.8      n/a       n/a          shard placement
shard      2          routed    +26.7      0         +5.8      0         4            shard placement
shard      3          final     +3.5       0         +5.8      0         0            shard placement
shard      4          final     +22.4      0         -0.1      0         0            shard placement
shard      5          placed    +14.1      0         -0.1      n/a       n/a          shard placement
shard      6          placed    +22.3      0         -0.2      n/a       n/a          shard placement
shard      7          placed    +22.0      0         -0.1      n/a       n/a          shard placement
top        1          placed    -268.3     -45,720   n/a       n/a       n/a          top placement
top        2          placed    -56.1      -12,340   +20.7     n/a       n/a          top placement
top        3          placed    +41.1      0         +16.0     n/a       n/a          top placement
top        FP 1       routed    -308.3     n/a       n/a       0         34           first full pass
top        FP 2       final     -3.3       -3.3      n/a       0         0            first full pass
shard      FP 3       final     0.0        0         +6.7      0         0            first full pass
top        FP 4       final     -0.7       -0.9      -2.7      0         0            first full pass
top        FP 5       final     -13.5      -223.3    -4.9      0         0            first full pass
top        FP 6       final     +3.7       0         +16.2     0         0            first full pass
shard      FP 7       final     +7.1       0         +9.3      0         0            first full pass
top        FP 7       final     +10.6      0         +0.6      0         0            first full pass
shard      trial D    final     +7.1       0         +9.3      0         0            closure
top        trial E    final     +2.9       0         +5.2      0         0            closure
top        trial K    final     +5.4       0         +15.3     0         0            closure
shard      C 1        final     +7.1       0         +9.3      0         0            closure, release
top        C 1        final     +0.6       0         +7.5      0         0            closure, release
top        ECO 1      final     +0.2       0         n/a       0         0            monitor-mode ECO
top        ECO 2      final     +6.8       0         +10.9     0         0            monitor-mode ECO
shard      P base     final     +9.7       0         +9.1      0         0            power recovery
top        P base     final     -1.7       -1.8      +17.2     0         0            power recovery
top        P 1        final     -3.8       -3.8      n/a       0         0            power recovery
shard      P 2        final     +5.1       0         +6.8      0         0            power recovery
top        P 2        final     +6.3       0         +16.9     0         0            power recovery
shard      S 1        final     +15.8      0         +5.3      0         0            speed grade
top        S 1        final     -7.2       -29.3     -10.9     0         0            speed grade
top        S 2a       final     -4.5       -4.5      +8.8      0         0            speed grade
shard      S 2        final     +16.3      0         +6.5      0         0            speed grade
top        S 2        final     +10.2      0         +17.2     0         0            speed grade
shard      R 1        final     +10.8      0         +4.9      0         0            repairs
top        R 1        final     +12.4      0         +17.1     0         0            repairs
shard      H a        final     -104.6     -986.4    +6.7      0         0            hold buffers
shard      H b        final     +9.4       0         +7.7      0         0            hold buffers
shard      H c        final     +7.5       0         +8.3      0         0            hold buffers
shard      H 1        final     +13.6      0         +2.0      0         0            hold buffers, release
top        H 1        final     +11.1      0         +14.7     0         0            hold buffers, release
=========  =========  ========  =========  ========  ========  ========  ===========  ===================

Shard runs 1 to 4 at BANKS = 8 had 29,897 placed cells at 62.75%
utilization, and runs 5 to 7 at BANKS = 10 have 41,487 at 62.8 to 63.0%. Top
run 3 has 45,443 standard cells, 5,641 um2. Shard runs 5 to 7 reached the
final report for the views, which was not read for these rows.

FP n is run n of the first full pass, with scan stitched from run 4 on. Its
figures are taken from the final report of the flow, and the slack check of
sign-off judged runs 3 to 7 as well. The whole sign-off of FP 7 is in the
record.

Closure trials started from run 7's databases at 4 threads, one class
each: D removes the shard's grid vias beside bank pins (nets and timing
unchanged), E adds the second hold round of the route ECO, and K builds
the top's trunks to the shards. The grid trial went to sign-off's IR
check alone. C 1 joins every fix at 8 threads. Its layouts are those of
release 1.0, and its top reads +3.1 ps of setup and +10.9 ps of hold at
sign-off (+11.3 ps in the functional mode).

ECO 1 and ECO 2 are the monitor-mode ECO of release 1.1 on C 1's routed
top, with the figures of sign-off's slack check. ECO 1 reconnected moved
pins by name and had no port stage, and its hold was not read. ECO 2 finds
moved pins by their signal and gives the key inputs' hold buffers the low
threshold voltage. Its layout is release 1.1's.

P base, P 1 and P 2 are the runs of release 1.2's power recovery, with
the figures of sign-off's slack check. P base is the folded RTL on release
1.1's flow. P 1 adds the macro clock gates with the shard's frozen outline
and pins, and its top misses a scan input path in functional mode. P 2
keeps 10 ps of setup in the top's routed repair. The shard of P 1 and P 2
is the same layout, and P 2 is release 1.2: the clean-checkout release run
of commit ``025c1f0`` rebuilt it with the same figures in its whole
sign-off runs.

S 1, S 2a and S 2 are the runs of release 1.3's speed grade at 625 ps,
with the figures of sign-off's slack check; their TNS is the sum of the
negative setup slacks at SS in functional mode. S 1 is release 1.2's flow
with the new constraints, S 2a takes the shard pins off the net before the
top's tree, and S 2 also builds every clock cell in SLVT. The layouts of
S 2 are release 1.3's, which its clean-checkout release run rebuilt.

R 1 is release 1.4, the RTL of the repairs (class-table changes, verdict
latency, BIST status) with the BIST select timed and one bump array, with
the figures of sign-off's slack check in the clean-checkout release run of
commit ``e472a2a``. A trial layout of the same RTL gave the same figures at
the top.

H a to H c are shard trials of the hold repair on release 1.4's netlist,
with the flow's own figures after the routed ECO. H 1 is release 1.5, with
the figures of sign-off's slack check in the clean-checkout release run of
commit ``bbb52cc``.

The records are First synthesis, Shard floorplan and placement, Top
floorplan and placement, Floorplan check on a bad layout, First full
pass, Closure, Release 1.0, Monitor-mode ECO, Power recovery, Speed grade at 1.6 GHz,
Repairs of release 1.4 and Shard hold buffers.
``runs/signoff/`` holds excerpts of the release run of release 1.5
(``rrm.txt``, ``rrm_shard.txt``) and of the ECO of release 1.1
(``rrm_eco.txt``); the excerpts that earlier records name are in the
history at their commits and tags.
``runs/signoff.csv`` holds the recorded figures, and ``runs/power/`` the
power breakdowns of release 1.2.
