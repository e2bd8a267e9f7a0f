Runs
====

One row per run that decided something. Timing is at SS (setup) and SS and FF
(hold) with scan flops, clock gates, 5% OCV and the specification's
uncertainty, from the stage's own report. Placement runs have ideal clocks and
estimated wires, so their figures are estimates.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - tile
     - d157da7
     - detailed place
     - -46.5
     - -8166
     - -40 SS, -60 FF
     - 0
     - n/a
     - 5,688
     - placement.rst (16 lanes, first budgets)
   * - tile
     - ccac96b
     - detailed place
     - -4.7
     - n/a
     - -28 SS, -51 FF
     - 0
     - n/a
     - 5,623
     - placement.rst (16 lanes, 775 ps channel outputs)
   * - tile
     - 1278f85
     - detailed place
     - +3.9
     - 0
     - -39 SS, -59 FF
     - 0
     - n/a
     - 5,165
     - placement.rst (8 lanes)
   * - top
     - 1278f85
     - detailed place
     - +16.0
     - 0
     - -10 SS, -11 FF
     - 0
     - n/a
     - 5,023
     - placement.rst
   * - tile
     - b10ab01
     - clock tree
     - +4.5
     - 0
     - +28.6 SS, +9.2 FF
     - n/a
     - n/a
     - 5,592
     - clock_trees.rst
   * - tile
     - b10ab01
     - global route
     - -84.8
     - -1366.5
     - +19.9 SS, +3.2 FF
     - 0
     - n/a
     - 5,579
     - clock_trees.rst
   * - tile
     - b10ab01
     - routed, GDS
     - +10.6
     - 0
     - +29.2 SS, -0.1 FF
     - 0
     - 0
     - 5,592
     - clock_trees.rst
   * - tile
     - 667aafe
     - sign-off run
     - +26.1
     - 0
     - +2.3 FF
     - 0
     - 0
     - 5,591
     - tile_signoff.rst
   * - top
     - b10ab01
     - clock tree
     - +20.4
     - n/a
     - +15.3 SS, +12.5 FF
     - n/a
     - n/a
     - n/a
     - clock_trees.rst
   * - tile
     - fb1553a
     - sign-off run
     - +11.6
     - 0
     - +6.8 FF
     - 0
     - 0
     - 5,590
     - tile_signoff.rst (second run)
   * - top
     - 0ac7672
     - sign-off run, no drc
     - -19.7
     - -52.2
     - -57.3 FF
     - 0
     - 0
     - 5,657
     - top_first_signoff.rst
   * - top
     - 433db74
     - sign-off run, full
     - +11.3
     - 0
     - -18.6 FF
     - 0
     - 3
     - 5,633
     - top_route.rst, top_signoff.rst (first run)
   * - top
     - eccf24b
     - sign-off run, full
     - +24.1
     - 0
     - -13.0 FF
     - 0
     - 3
     - 5,641
     - top_signoff.rst (second run)
   * - tile
     - 972f4b7
     - sign-off run, full (SIGNOFF PASS)
     - +12.2
     - 0
     - +7.3 FF
     - 0
     - 0
     - 5,590
     - tile_signoff.rst (ECO stage)
   * - top
     - 3379e43
     - sign-off run, full
     - -6.7
     - -13.2
     - -8.9 FF
     - 0
     - 0
     - 5,789
     - top_third.rst
   * - top
     - a00dd36
     - final, grid of 801c91e
     - +13.2
     - 0
     - -8.7 FF
     - 0
     - 2
     - 5,834
     - top_fourth.rst
   * - top
     - bf819c8
     - sign-off run, full
     - +20.7
     - 0
     - -9.1 FF, -4.0 TT
     - 0
     - 0
     - 6,380
     - top_fourth.rst
   * - top
     - bf819c8, trial ECO
     - ECO round 1, only the rewired nets routed
     - +78.9 (wires lost)
     - 0
     - -67.1 FF (wires lost)
     - 0
     - 266
     - 5,810
     - top_eco_routing.rst
   * - top
     - e7f8060
     - final, ECO in two rounds on the route of bf819c8
     - +34.6
     - 0
     - +6.7 FF
     - 0
     - 0
     - 5,814
     - top_eco_routing.rst
   * - top
     - e7f8060
     - sign-off run, full
     - +34.1
     - 0
     - +6.7 FF, +9.2 SS
     - 0
     - 0
     - 5,814
     - top_eco_routing.rst
   * - top
     - e7f8060, clean clone
     - sign-off run, full
     - +27.7
     - 0
     - +8.2 FF, +11.2 SS
     - 0
     - 0
     - 5,815
     - make_signoff.rst
   * - top
     - d24c099 less the lag step
     - final, ECO in two rounds on the route of bf819c8, clock pins moved
     - +29.5
     - 0
     - +8.1 FF, +11.1 SS
     - 0
     - 0
     - 5,813
     - top_clock_eco.rst (sixth build)
   * - top
     - d24c099
     - final, ECO in two rounds on the route of bf819c8, clock pins moved and tile lags set
     - +37.3
     - 0
     - +8.4 FF, +10.3 SS
     - 0
     - 0
     - 5,811
     - top_clock_eco.rst (seventh build)
   * - top
     - d24c099
     - sign-off run, full: SIGNOFF OPEN, goals only
     - +36.2
     - 0
     - +8.4 FF, +10.3 SS
     - 0
     - 0
     - 5,811
     - top_clock_eco.rst
   * - tile
     - b10428e, clean clone
     - one ``make signoff``: sign-off run, full, SIGNOFF PASS
     - +12.2
     - 0
     - +7.3 FF
     - 0
     - 0
     - 5,590
     - make_signoff.rst
   * - top
     - b10428e, clean clone
     - one ``make signoff``: sign-off run, full, SIGNOFF OPEN (goals only)
     - +36.2
     - 0
     - +8.4 FF, +10.3 SS
     - 0
     - 0
     - 5,811
     - make_signoff.rst
   * - top
     - scratch trial on b10428e
     - global route, tree step changes
     - +10.9
     - 0
     - +1.6 FF, +10.4 SS
     - 0
     - n/a
     - 5,770
     - top_clock_balance_trial.rst
   * - top
     - scratch trial on b10428e
     - ECO round 1 with branch moves, extracted
     - +21.7
     - 0
     - -10.1 FF, -11.6 SS
     - 0
     - 0
     - 5,793
     - top_clock_balance_trial.rst
   * - top
     - scratch trial on b10428e
     - ECO round 2 with branch moves, extracted
     - +23.7
     - 0
     - +3.0 FF, +11.1 SS
     - 0
     - 0
     - n/a
     - top_clock_balance_trial.rst
   * - tile
     - 2ba9843
     - tree step trials J (delay buffers), placement estimate
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - clock_closure.rst
   * - tile
     - 2ba9843
     - final, extracted; sign-off run, full, SIGNOFF PASS
     - +25.2
     - 0
     - +3.1 FF, +19.6 SS
     - 0
     - 0
     - 5,582
     - clock_closure.rst
   * - top
     - 13f2cb1
     - global route, stock router (stopped)
     - -132.6
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - clock_closure.rst
   * - top
     - ab964b1
     - global route, resistance-aware
     - +10.2
     - 0
     - +10.0 FF, +10.4 SS
     - 0
     - n/a
     - n/a
     - clock_closure.rst
   * - top
     - ab964b1
     - final, extracted; sign-off run fails electrical (slew), clocks (one pclk pin) and rtl
     - +2.6
     - 0
     - +2.6 FF, +3.6 SS
     - 0
     - 0
     - n/a
     - clock_closure.rst
   * - tile
     - b523bc7
     - final, clean clone; sign-off fails electrical (slew at FF, 23 pins up to 325.3 ps)
     - +25.2
     - 0
     - +2.8 FF, +21.4 SS
     - 0
     - 0
     - 5,582.9
     - make_signoff.rst
   * - tile
     - a4b6500
     - scratch ECO on the b523bc7 clone's routed tile, slew margin 20%, hold margin 5 ps (flow's timing)
     - +25.3
     - 0
     - +4.8 FF, +22.1 SS
     - 0
     - 0
     - n/a
     - make_signoff.rst
   * - tile
     - a4b6500
     - final from the b523bc7 clone's routed tile; SIGNOFF PASS
     - +25.0
     - 0
     - +3.9 FF, +21.9 SS
     - 0
     - 0
     - n/a
     - make_signoff.rst
   * - top
     - b523bc7
     - final, clean clone, flow's extraction
     - +15.4
     - 0
     - +0.5 FF, +6.0 SS
     - 0
     - 0
     - 6,518.3
     - make_signoff.rst
   * - top
     - c243306
     - global route of a clean clone, stopped: tiles 4 and 5 at 352 ps, the others 294 to 309 ps
     - -0.7
     - -0.7
     - -5.4 FF, +4.6 SS
     - 0
     - n/a
     - n/a
     - clock_closure.rst
   * - tile
     - 9fb4529
     - final, clean clone; SIGNOFF PASS
     - +25.0
     - 0
     - +3.9 FF, +21.9 SS
     - 0
     - 0
     - 5,583.5
     - make_signoff.rst
   * - top
     - 9fb4529
     - final, clean clone; sign-off fails one open clock net and hold at FF
     - +31.3
     - 0
     - -3.8 FF, +7.1 SS
     - 0
     - 0
     - 6,521.4
     - make_signoff.rst
   * - top
     - f700434
     - hold ECO stage and final from the 9fb4529 clone's second ECO round (second clone, not clean); sign-off checks pass
     - +31.7
     - 0
     - +4.9 FF, +6.7 SS
     - 0
     - 0
     - n/a
     - make_signoff.rst
   * - tile
     - c0c2e12
     - final, clean clone; SIGNOFF PASS
     - +25.0
     - 0
     - +3.9 FF, +21.9 SS
     - 0
     - 0
     - 5,583.5
     - make_signoff.rst
   * - top
     - c0c2e12
     - final, clean clone with the hold ECO stage; sign-off fails one pin's slew at SS (329.7 ps)
     - +21.2
     - 0
     - +2.9 FF, +4.3 SS
     - 0
     - 0
     - 6,521.4
     - make_signoff.rst
   * - top
     - 05f6c12
     - hold ECO stage with driver sizing and final from the c0c2e12 clone's second ECO round (second clone, not clean); slew passes
     - +21.4
     - 0
     - +3.0 FF, +4.5 SS
     - 0
     - 0
     - n/a
     - make_signoff.rst
   * - tile
     - 55f8512
     - final, clean clone; SIGNOFF PASS, and PASS with ``--release``
     - +25.0
     - 0
     - +3.9 FF, +21.9 SS
     - 0
     - 0
     - 5,583.5
     - make_signoff.rst
   * - top
     - 55f8512
     - final, clean clone with the hold ECO stage; SIGNOFF PASS
     - +13.0
     - 0
     - +5.1 FF, +7.5 SS
     - 0
     - 0
     - 6,525.6
     - make_signoff.rst
   * - tile
     - 9747cc1
     - final, clean clone at ``CPUS=0-13``; SIGNOFF PASS, the other mirroring outcome
     - +25.5
     - 0
     - +2.7 FF
     - 0
     - 0
     - 5,582.9
     - clean_rebuild.rst
   * - top
     - 9747cc1
     - first ECO round, stopped in the global router (same clone)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - clean_rebuild.rst
   * - top
     - 3df92d5 (ECO stage)
     - first ECO round on that clone's routed database, without the incremental mode
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - clean_rebuild.rst
   * - tile
     - 083b9c2
     - final, two clones at ``CPUS=0-11`` and ``2-13``, identical databases
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - clean_rebuild.rst
   * - tile
     - a493ddb
     - final, clean build of the repaired RTL; SIGNOFF PASS
     - +22.8
     - 0
     - +7.1 FF, +21.9 SS
     - 0
     - 0
     - 5,588.3
     - make_signoff.rst
   * - top
     - a493ddb
     - global route, stopped twice at the same repair line by GRT-0228
     - -18.2 (routed estimate before repair)
     - -35.3
     - -10.8 FF, -22.8 SS
     - 0
     - n/a
     - 6,663.3
     - make_signoff.rst
   * - top
     - 5fa3449
     - detailed route, on the global routing stage with its timing repair on placement estimates
     - -301.8 (extracted)
     - -13,645
     - -9.9 FF, -20.7 SS
     - 0
     - 0
     - n/a
     - make_signoff.rst
   * - top
     - 5fa3449
     - first ECO round
     - -74.2 (extracted)
     - -463.7
     - -11.8 FF, -11.0 SS
     - 0
     - 0
     - n/a
     - make_signoff.rst
   * - top
     - 5fa3449
     - second ECO round
     - +5.7 (extracted)
     - 0
     - +3.2 FF, +12.0 SS
     - 0
     - 0
     - n/a
     - make_signoff.rst
   * - top
     - 30cf9fc
     - hold stage, stopped by a second detailed route in the same session (297 violations kept)
     - +5.7 (extracted)
     - 0
     - +3.2 FF, +12.0 SS
     - 0
     - 297
     - n/a
     - make_signoff.rst
   * - top
     - 56e570c
     - global route of the clock tree database with no overflow iterations, 16 um strip gap (scratch)
     - n/a
     - n/a
     - n/a
     - 3,637
     - n/a
     - n/a
     - make_signoff.rst
   * - top
     - 05468d3
     - clock tree
     - +10.6
     - 0
     - +9.7 FF, +10.1 SS
     - 0
     - n/a
     - 6,868.0
     - make_signoff.rst
   * - top
     - 05468d3
     - detailed route (4 overflow iterations in global routing)
     - -87.2 (extracted)
     - -18,199
     - -15.9 FF, -38.1 SS
     - 0
     - 0
     - n/a
     - make_signoff.rst
   * - top
     - 05468d3
     - first ECO round
     - +14.3 (extracted)
     - 0
     - +5.9 FF, +16.2 SS
     - 0
     - 0
     - n/a
     - make_signoff.rst
   * - top
     - 05468d3
     - second ECO round
     - +0.4 (extracted)
     - 0
     - +1.3 FF, +3.7 SS
     - 0
     - 0
     - n/a
     - make_signoff.rst
   * - top
     - 05468d3
     - final; sign-off stopped on one open clock net and the register comparison
     - +3.7 (sign-off)
     - 0
     - +5.2 FF, +6.3 SS
     - 0
     - 1 open
     - 6,979.2
     - make_signoff.rst
   * - top
     - 9d000cc
     - detailed route, stopped at the session's end
     - -34.4 (global route)
     - -2740
     - -6.4 FF, -22.2 SS
     - 0
     - n/a
     - 6,900.4
     - make_signoff.rst
   * - top
     - f5141f6
     - final; ``SIGNOFF PASS`` at both levels
     - +3.9 (sign-off)
     - 0
     - +5.9 FF, +5.7 SS
     - 0
     - 0
     - 6,957.0
     - make_signoff.rst

Hold is not repaired before the clock tree, so the hold figures of placement
runs only show what the tree stage has to mend. DRC is counted after detailed
routing. The bench runs that decided the throughput work are in
throughput.rst.
