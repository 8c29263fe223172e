Release 1.0
===========

Release 1.0 is built from commit ``20c131b``. The commit was cloned into
a fresh folder with an empty build folder, next to the locked limits, and
``make signoff SIGNOFF_ARGS="--release --record"`` built both levels from
the committed files to GDS (synthesis, floorplan, placement, tree, routing
with the ECO, GDS and views) in 97 s for the shard and 2 min 18 s for the
top at 8 threads. The feed-point and pin-table checks passed on the new
layouts, and the shift configurations of both levels ran beside them.

The whole sign-off runs then stopped at once with ``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``,
because the release bars cannot be applied in the run that writes the
record. The target was stopped there, and the remaining steps were run by
hand in the same checkout with the target's commands: the whole ``signoff
run`` of each level with ``--record``, then each with ``--release`` and
an ``--out`` of its own, then the own checks and the gate-level runs.
``make signoff`` now takes ``SIGNOFF_ARGS=--record``, and ``make release``
runs the release bars after it. The top's first recorded run was killed by
the kernel for want of memory while two whole top runs and gate-level runs
shared the machine, and was run again alone. The top's release run started
beside that second recorded run and was killed for memory too, and a third
release run, started alone after the own checks, had passed every check
but DRC and the record when the session stopped in its DRC (471 of 776
windows drawn, none failing so far). A fourth, run alone later in the same
checkout on the same layouts, passed every check,
DRC on all 776 windows and the record's comparison included, in 50
minutes at 12 cores.

The layouts are identical to those of closure run 1 (the same final DEF of
each level, byte for byte), which the flow gives at a fixed thread count.
The top's recorded run counted each shard at the power of the shard's whole
sign-off on that identical layout in closure run 1 (81.1 mW, the same as
this release's shard run), because the shard's recorded run was still
going when the top's first began.

Verdicts
--------

=========================================  ==========================================================
run                                        verdict
=========================================  ==========================================================
``rrm_shard``, ``--record``                SIGNOFF PASS, 28 checks passed
``rrm_shard``, ``--release``               SIGNOFF PASS, 29 checks passed (the record check too)
``rrm``, ``--record``                      SIGNOFF PASS, 29 checks passed
``rrm``, ``--release``                     SIGNOFF PASS, 30 checks passed (the record check too)
``rrm_shard`` shift configuration          power and ir pass (``--only``, so PARTIAL by design)
``rrm`` shift configuration                power and ir pass (``--only``, so PARTIAL by design)
=========================================  ==========================================================

The lock check compared the project's limits with the locked copies and
passed at both levels. ``runs/signoff/`` holds excerpts of both release
runs, and ``runs/signoff.csv`` the recorded figures.

Figures
-------

==================================  ==================  ========================
figure                              rrm_shard           rrm
==================================  ==================  ========================
setup slack, worst mode and corner  +9.7 ps             +3.1 ps
hold slack, worst mode and corner   +9.1 ps             +10.9 ps
static IR drop, workload            0.24%               1.07% (VDD), 1.00% (VSS)
static IR drop, shift               0.049%              0.66% (VDD), 0.61% (VSS)
power at TT, workload               81.1 mW             372.5 mW
power at TT, shift                  49.9 mW             228.3 mW
die area                            34,401 um2          375,060 um2
DRC windows drawn, violations       73 of 361, none     776 of 3,876, none
mutants caught, all and control     28 of 30, 19 of 20  27 of 30, 18 of 20
lines and branches covered          100%, 100%          99.6%, 99.6%
bench run time                      26.0 s              27.2 s
==================================  ==================  ========================

The top's setup slack of the sign-off summary is 0 in shift mode, where
lockup latches of one phase pass data by time borrowing (closure record);
the figure above is the worst of the functional and BIST modes.

Own checks and gate-level runs
------------------------------

``make checks check-cases`` and ``make gate gate-bad gate-sdf gate-sdf-bad``
ran on the release layouts with the parasitics and netlists of the
recorded sign-off runs. Every check passed, and every bad input failed on
the item it breaks.

=========================================  ===============================================
check                                      result
=========================================  ===============================================
flat timing between registers, setup SS    +21.8 ps (func and BIST), 0.0 ps in shift
                                           (latch borrowing)
flat timing between registers, hold FF     +9.1 ps in every mode
SLVT share                                 shard 7.0%, top 11.6%
hold buffers                               shard 3.9%, top 3.7% of cell area
shard utilization                          63.8%
register skew                              shard 25.0 ps, top 41.1 ps, both levels 58.6 ps
shards from the top's mean                 +15.9, +27.3, +26.4 and +27.0 ps (shards 1, 0,
                                           2 and 3)
SRAM clock pins from the registers' mean   shard 13.1 ps, top 16.2 ps
four-state check after reset               pass
BIST from the TAP                          done seen 21,979 cycles after the update, 44 of
                                           44 pass, untimed and with SDF at SS and FF
scan shift                                 96 chains in both configurations, untimed and
                                           with SDF at SS and FF
timing checks after the resets (SDF)       none at SS or FF, in BIST and in scan
=========================================  ===============================================

The bad inputs: a register-to-register path with 395.6 ps too much delay,
hold buffers at 15.2%, SLVT at 46.9%, utilization at 61.7%, register skew of
213 ps, an unknown ``ing_ready``, a failing bank (shard 2 bank 7), a chain
one flop longer than its list, and an SDF with one march register's setup
limit at 600 ps (597 violations).

Further DRC draws
-----------------

Sign-off's DRC runs the deck on a drawn sample of windows, and ``--seed``
draws others. On the release layouts, ``signoff run --only drc`` ran with
further seeds, each with an ``--out`` of its own. Every draw passed.

=====  ==============  ======================  ============================
level  seeds           windows a draw          result
=====  ==============  ======================  ============================
shard  0 to 18         73 of 361               no violation in any draw
top    0 to 2          776 of 3,876            no violation in any draw
=====  ==============  ======================  ============================

Seed 0 is the draw of the whole runs. The shard's 19 draws reach 222
distinct windows between them, counted by the position of each window's
clipped shapes, and the count grew by two or three a draw from the tenth
on. Of the 139 windows never drawn, 107 lie at least half over a bank,
where the shard's GDS holds only the banks' LEF pins and the wiring above
them, and 27 lie clear of the banks, mostly in the logic of the shard's
south-east corner. The top's draws hold the shards' contents as well,
with the banks as empty cells, as in the top's GDS. Their distinct count
is not given, because windows over the policy SRAMs hold too few shapes to
place them.

What was not run
----------------

The release bars were not applied in the same run as the record, for the
reason above. ``make signoff`` as a whole was not run to its end in one
piece; every step of it was run, by hand where it stopped. ``make
release`` was not run as a target; its two commands were run by hand, the
top's at 12 cores where the target gives 10. CI ran on
commit ``217f02b`` (15 min 14 s), whose changes after ``20c131b`` are in
documents, records and the Makefile's sign-off targets; it runs no layout
deck and no gate-level run (README, Building and testing).
