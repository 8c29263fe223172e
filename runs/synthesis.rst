First synthesis
===============

Both levels were synthesized at the slow corner (SS, 0.63 V, 100 C) with
RVT, LVT and SLVT cells, every register of the RTL kept, and flops limited to
those with a scan twin (``make synth-rrm_shard synth-rrm``). The count by
unit comes from a second build that keeps the modules
(``make units-rrm_shard units-rrm``). The top reads the shard as a black box,
so its count covers the top cells alone. Clock gates, synchronizers and lockup
latches are counted with the unit that holds them, and the shard's
``rrm_bank`` includes its ``rrm_bank_ram`` wrapper.

Cells by level
--------------

=============  ============  ========  ===========  =========================
level          cells         flops     cell area    plan
=============  ============  ========  ===========  =========================
``rrm_shard``  27,509        9,185     4,551 um2    60,000
``rrm``        21,440        6,567     see below    35,000
=============  ============  ========  ===========  =========================

The shard's area excludes its eight bank macros (11,008 um2 by their
Liberty). Its cells average 0.165 um2, against the plan's 0.10, so the shard
is 42% of the planned count but 76% of the planned cell area. SLVT cells are
8.5% of the shard's cells after synthesis, against a limit of 32%.

Cells by unit, ``rrm_shard``
----------------------------

===============================  ========  ===================================
unit                             cells     note
===============================  ========  ===================================
``rrm_bank`` (8)                 24,438    3,055 each, queue entries, row
                                           registers, merge and compare
``rrm_shard_out``                1,099
``rrm_shard_bist``               728
``rrm_shard_in``                 100
``rrm_shard`` glue and lockups   769
total, units build               27,134    the flat build has 27,509
===============================  ========  ===================================

Cells by unit, ``rrm``
----------------------

===============================  ========  ===================================
unit                             cells     note
===============================  ========  ===================================
``rrm_rob``                      6,430
``rrm_hash`` (2)                 4,262     both pipes
``rrm_dispatch`` (2)             2,626     both pipes
``rrm`` glue, corner registers   2,571
``rrm_config``                   1,532
``rrm_verdict_port``             1,234
``rrm_bist`` with ``rrm_march``  788
``rrm_policy`` (2)               434       both pipes, without the macros
``rrm_epoch``                    377
``rrm_ingress_port``             217
``rrm_tap``                      204
``rrm_egress_port``              197
``rrm_scan_cfg``                 114
wrappers and ``rrm_reset``       480       clock gates, synchronizers,
                                           lockups, policy macro wrappers
total, units build               21,471    the flat build has 21,440
===============================  ========  ===================================

With ``BANKS`` = 8 each bank adds about 3,050 cells, so the shard would reach
about 33,600 cells at ``BANKS`` = 10, the largest value of the plan's range.
No value of ``BANKS`` brings the shard near 60,000 cells. ``BANKS`` was
therefore set to 10, and the synthesis of that shard gave 34,392 cells
(19,433 um2 with its ten macros). The estimate of 60,000 cells a shard was
high by about 40%, and the plan now carries the measured count.

Timing at synthesis
-------------------

The shard's estimate misses 672 ps by 81 ps on a path from the bank's
reorder head through the queue select to the macro's address. Placement and
repair close it (see the shard placement record). The top's estimate misses
by 769 ps on the egress pipe, from the policy decode register through the
credit check to the free-credit registers of the dispatch. That is about
1.5 ns of logic in one stage, which needs a pipeline register in
``rrm_dispatch`` or ``rrm_policy`` before the top can be placed.
