Floorplan check on a bad layout
===============================

The floorplan check (``flow/check_floorplan.tcl``) was run once on the
layout and settings in ``tests/cases/check_floorplan``, which break each of
its targets, to see it fail::

   CHECK_DEF=tests/cases/check_floorplan/bad_shard.def \
   CHECK_CONFIG=tests/cases/check_floorplan/bad_config.mk \
   KIT_LEFS="..." openroad -exit -no_init flow/check_floorplan.tcl

It reported nine failures and exited with 1::

   FAIL layers: MAX_ROUTING_LAYER is M7, the plan gives M6
   FAIL wires: 1 nets above M6 VSS
   FAIL pin_layers: 1 pins above M6
   FAIL supply_pins: VDD and VSS pin shapes on M6: 0 and 1
   FAIL pin_edge: 2 pins on the south edge, 1 elsewhere or unplaced res_valid
   FAIL utilization: 43.19% of a 138.2 x 188.2 um core, target 63% within 1
   PASS taps: 1 tap cells
   FAIL scan: 1 scan flops, 1 plain flops, 1 scan flops with SE off scan_en
   FAIL macros: 8 bank macros, 2 rows pair 1: orientations R0 R0, the plan gives MY R0;
        pair 3: not facing across a strip of 20 um or more; bank_7 outside the core above
        the interface strip
   FAIL keepouts: 2 um halo: 1 macros without it, 1 cells inside inside_halo
   floorplan check: 9 failed

The tap item only counts tap cells. Their spacing is left to the placement
check of sign-off. A DEF that cannot be read also ends the check with 1. On the
placed shard of the placement record (run 4) every item passes.
