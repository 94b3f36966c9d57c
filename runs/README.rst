.. ============================================================================
.. README.rst    table of layout and sign-off runs
.. ============================================================================

==================
fayette_lin runs
==================

1. Runs
=======

Each row is one run of the flow or of the sign-off command on the full-size
design (eight lanes, twelve SRAMs). Timing is at the slow corner for setup and
the fast corner for hold, in ps. Runs that decided something have a record
in this folder, named after the run.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - syn-01
     - 7024af4
     - synthesis
     - 1 (estimate)
     - 0
     - -
     - -
     - -
     - 15,827
     - syn-01.rst
   * - place-01
     - 27ba4ec + draft
     - placement
     - +14.04
     - 0
     - +0.28
     - 0
     - -
     - 17,380
     - place-01.rst
   * - place-02
     - 7024af4
     - placement
     - +17.65
     - 0
     - +0.21
     - 0
     - -
     - 17,370
     - place-01.rst
   * - fn-01
     - 7024af4
     - bench, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - fn-01.rst
   * - fn-02
     - 7024af4
     - bench, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - fn-02.rst
   * - route-01
     - 7024af4
     - detailed route
     - +7.85
     - 0
     - +5.61
     - 1
     - 4
     - -
     - route-02.rst
   * - route-02
     - 7024af4
     - detailed route
     - +4.41
     - 0
     - +4.95
     - 4
     - 0
     - -
     - route-02.rst
   * - full-01
     - 7024af4
     - sign-off of route-02
     - +11.26
     - 0
     - +4.79
     - -
     - 302 markers
     - 18,097
     - full-01.rst
   * - route-03
     - 7024af4
     - detailed route
     - +8.11
     - 0
     - +3.95
     - -
     - 0
     - -
     - route-04.rst
   * - route-04
     - 7024af4
     - detailed route
     - +5.83
     - 0
     - +5.49
     - -
     - 0
     - -
     - route-04.rst
   * - full-03
     - 7024af4
     - sign-off of route-04
     - +1.11
     - 0
     - +4.98
     - -
     - 0 (deck)
     - -
     - full-03.rst
   * - hold-01
     - 7024af4
     - rebuilds A to G
     - +13.3 (G)
     - 0
     - +3.3 (G)
     - -
     - -
     - -
     - hold-01.rst
   * - route-05
     - 7024af4
     - eco, final
     - +10.36
     - 0
     - +8.07
     - 0
     - 0
     - -
     - route-05.rst
   * - full-04
     - 9bf6df5 + bench checks
     - sign-off of route-05
     - +14.52
     - 0
     - +2.65
     - -
     - 0 (deck)
     - -
     - route-05.rst
   * - eco-01
     - 7024af4
     - eco, sign-off slack
     - +14.62
     - 0
     - +4.27
     - -
     - -
     - -
     - route-05.rst
   * - eco-02
     - 7024af4
     - eco, final
     - +10.43
     - 0
     - +15.05
     - -
     - -
     - -
     - route-05.rst
   * - eco-03
     - 7024af4
     - eco, sign-off slack
     - +14.52
     - 0
     - +4.77
     - -
     - -
     - -
     - route-05.rst
   * - route-06
     - bea1b8e (clean clone)
     - final, views
     - +10.36
     - 0
     - +8.07
     - 0
     - 0
     - -
     - full-05.rst
   * - full-05
     - bea1b8e (clean clone)
     - sign-off of route-06
     - +14.52
     - 0
     - +4.77
     - -
     - 0 (deck)
     - -
     - full-05.rst
   * - route-07
     - b60c894 (clean clone)
     - final, views
     - +10.36
     - 0
     - +8.07
     - 0
     - 0
     - -
     - full-06.rst
   * - full-06
     - b60c894 (clean clone)
     - release sign-off of route-07
     - +14.52
     - 0
     - +4.77
     - -
     - 0 (deck)
     - -
     - full-06.rst
   * - eco1-01
     - before c661132
     - ECO of release 1.1
     - -405.3
     - -
     - -39.3
     - -
     - 0
     - -
     - eco1-01.rst
   * - eco1-02
     - before c661132
     - ECO of release 1.1
     - +10.4
     - 0
     - -3.7
     - -
     - 0
     - -
     - eco1-01.rst
   * - eco1-03
     - c661132
     - ECO of release 1.1
     - +10.4
     - 0
     - +8.0
     - -
     - 0
     - -
     - eco1-01.rst
   * - eco1-04
     - before 4b4c75b
     - ECO of release 1.1
     - +10.8
     - 0
     - +8.1
     - -
     - 0
     - -
     - eco1-01.rst
   * - eco1-05
     - 4b4c75b
     - ECO of release 1.1
     - +10.8
     - 0
     - +8.1
     - -
     - 0
     - -
     - eco1-01.rst
   * - eco1-06
     - d25f5d7
     - ECO of release 1.1
     - +10.8
     - 0
     - +8.1
     - -
     - 0
     - -
     - eco1-01.rst
   * - full-07
     - a27335d (clean clone)
     - record sign-off of release 1.1 (eco1-06)
     - +14.27
     - 0
     - +4.77
     - -
     - 0 (deck)
     - -
     - full-07.rst
   * - full-08
     - fa7b4f1 (clean clone)
     - release sign-off of release 1.1 (eco1-06)
     - +14.27
     - 0
     - +4.77
     - -
     - 0 (deck)
     - -
     - full-08.rst
   * - rel11-625
     - fa7b4f1
     - release 1.1's final layout timed at 625 ps
     - -42.9
     - -11,354
     - -
     - -
     - -
     - -
     - gr-01.rst
   * - gr-01
     - c481cda
     - clock tree, global route
     - -22.85
     - -506
     - +2.25
     - -
     - -
     - -
     - gr-01.rst
   * - gr-02
     - c481cda + 10% derate
     - placement
     - +6.63
     - 0
     - -
     - -
     - -
     - 17,545
     - gr-01.rst
   * - gr-03
     - c481cda + 8% derate, leak price
     - placement
     - +6.15
     - 0
     - -
     - -
     - -
     - 17,490
     - gr-01.rst
   * - gr-04
     - c481cda + 15% derate
     - placement
     - +6.90
     - 0
     - -
     - -
     - -
     - 17,577
     - gr-01.rst
   * - gr-05
     - c481cda + maximum effort
     - placement
     - +11.09
     - 0
     - -
     - -
     - -
     - 17,565
     - gr-01.rst
   * - gr-06
     - a0efc44
     - final layout
     - +10.39
     - 0
     - +8.08
     - -
     - -
     - -
     - gr-01.rst
   * - gr-07
     - a0efc44 + maximum effort
     - clock tree
     - -31.41
     - -458
     - +0.82
     - -
     - -
     - -
     - gr-01.rst
   * - gr-08
     - 2dc7a61
     - clock tree
     - -32.44
     - -950
     - +3.13
     - -
     - -
     - -
     - gr-01.rst
   * - gr-09
     - f68fdbf
     - final layout
     - +12.80
     - 0
     - +8.05
     - -
     - -
     - -
     - gr-01.rst
   * - gr-10
     - f68fdbf + 5% derate
     - clock tree
     - -27.31
     - -
     - -
     - -
     - -
     - -
     - gr-01.rst
   * - gr-11
     - gr-10 + 15 ps placement margin
     - clock tree
     - -24.31
     - -
     - -
     - -
     - -
     - -
     - gr-01.rst
   * - so-1g6
     - 99b251f (working checkout)
     - sign-off of the grade (gr-09 settings, denser M8)
     - +18.27
     - 0
     - +3.24
     - -
     - 0 (deck)
     - -
     - gr-01.rst
   * - full-09
     - 99b251f (clean clone)
     - record sign-off of release 1.2
     - +18.27
     - 0
     - +3.24
     - -
     - 0 (deck)
     - -
     - full-09.rst
   * - full-10
     - 4fe6931 (clean clone)
     - release sign-off of release 1.2
     - +18.27
     - 0
     - +3.24
     - -
     - 0 (deck)
     - -
     - full-10.rst
   * - fp-01
     - 5baea4f (clean clone)
     - releases 1.0 and 1.2 rebuilt on the one flow
     - -
     - -
     - -
     - -
     - -
     - -
     - sp-01.rst
   * - sp-01
     - b474cc6
     - base, final (first kit)
     - +13.90
     - 0
     - +8.01
     - 8
     - 0
     - 18,693
     - sp-01.rst
   * - so-base-01
     - b474cc6 (working checkout)
     - sign-off of sp-01
     - +17.14
     - 0
     - +5.36
     - -
     - 0 (deck)
     - -
     - sp-01.rst
   * - sp-02
     - 0e0a1a8
     - base, final
     - +10.96
     - 0
     - +8.04
     - -
     - 0
     - 18,685
     - sp-01.rst
   * - full-11
     - 0e0a1a8 (clean clone)
     - record attempt, stopped at equiv
     - -
     - -
     - -
     - -
     - -
     - -
     - sp-01.rst
   * - sp-03
     - 3679f9f draft
     - base, final
     - +13.16
     - 0
     - +7.91
     - -
     - 0
     - -
     - sp-01.rst
   * - sp-04
     - 3679f9f
     - base, final
     - +15.16
     - 0
     - +8.07
     - -
     - 0
     - 18,693
     - sp-01.rst
   * - so-base-02
     - 3679f9f (working checkout)
     - sign-off of sp-04
     - +24.14
     - 0
     - +0.11
     - -
     - 0 (deck)
     - -
     - sp-01.rst
   * - sp-07
     - 2181326
     - base, final
     - +15.16
     - 0
     - +8.07
     - -
     - 0
     - 18,693
     - sp-01.rst
   * - full-12
     - 3679f9f (clean clone)
     - make signoff-1.1, release 1.1
     - +14.27
     - 0
     - +4.77
     - -
     - 0 (deck)
     - -
     - full-12.rst
   * - full-13
     - 596a4f6 (clean clone)
     - record sign-off of release 1.3
     - +24.14
     - 0
     - +5.14
     - -
     - 0 (deck)
     - -
     - full-13.rst
   * - full-14
     - 82cb35d (clean clone)
     - release sign-off of release 1.3
     - +24.14
     - 0
     - +5.14
     - -
     - 0 (deck)
     - -
     - full-14.rst
   * - full-15
     - 22d5403 (clean clone)
     - record sign-off of release 1.4
     - +24.14
     - 0
     - +5.26
     - -
     - 0 (deck)
     - -
     - full-15.rst
   * - full-16
     - f89b179 (clean clone)
     - release sign-off of release 1.4
     - +24.14
     - 0
     - +5.26
     - -
     - 0 (deck)
     - -
     - full-16.rst
   * - mo-01 to mo-06
     - base layouts
     - metal-only trials
     - -
     - -
     - -
     - -
     - 0
     - -
     - mo-01.rst
   * - eco2-01
     - 01573c7
     - release 1.4 ECO stage, stopped (DRT-0073)
     - -
     - -
     - -
     - -
     - -
     - -
     - eco2-01.rst
   * - eco2-02
     - 01573c7
     - release 1.4 ECO stage, routed
     - +15.25
     - 0
     - +8.07
     - -
     - 0
     - -
     - eco2-01.rst
   * - eco2-03
     - 01573c7
     - release 1.4 ECO stage, routed
     - +15.10
     - 0
     - +8.07
     - -
     - 0
     - -
     - eco2-01.rst
   * - so-eco2-01
     - 01573c7
     - sign-off of eco2-03, some checks, stopped before its report
     - -
     - -
     - -
     - -
     - -
     - -
     - eco2-01.rst
   * - eco2-04
     - f150a17
     - release 1.4 ECO stage, routed
     - +15.07
     - 0
     - +8.07
     - -
     - 0
     - -
     - eco2-01.rst
   * - so-eco2-02
     - f150a17
     - sign-off of eco2-04, every check, bench not yet patched
     - +24.14
     - 0
     - +5.26
     - -
     - 0 (deck)
     - -
     - eco2-01.rst
   * - so-eco2-03
     - eeac735
     - sign-off of eco2-04, function checks
     - -
     - -
     - -
     - -
     - -
     - -
     - eco2-01.rst
   * - pa-01
     - f89b179
     - power classes of release 1.4's layout
     - -
     - -
     - -
     - -
     - -
     - -
     - pa-01.rst
   * - pw-01
     - f89b179 (flow 35fc86a)
     - final, layout measures on release 1.4's netlist
     - +8.0
     - 0
     - +3.1
     - -
     - -
     - -
     - pw-01.rst
   * - pw-02
     - d991cf3
     - global route, whole gating patch
     - -26.0
     - -
     - +2.2
     - -
     - -
     - -
     - pw-02.rst
   * - pw-03
     - d991cf3
     - global route, coarse gates ICGx4
     - -34.5
     - -
     - +2.3
     - -
     - -
     - -
     - pw-02.rst
   * - pw-04
     - d991cf3, FIFO as 1.4
     - global route
     - -26.2
     - -
     - +2.4
     - -
     - -
     - -
     - pw-04.rst
   * - pw-05
     - d991cf3, no coarse gates
     - final
     - +11.2
     - 0
     - +3.2
     - -
     - -
     - -
     - pw-04.rst
   * - pw-06a
     - pw-05 with unit gates
     - final
     - +10.5
     - 0
     - +3.1
     - -
     - -
     - -
     - pw-06.rst
   * - pw-06b
     - pw-06a with input isolation
     - final
     - +11.1
     - 0
     - +3.2
     - -
     - -
     - -
     - pw-06.rst
   * - pw-06c
     - pw-06b with pair gate delays
     - global route
     - -33.4
     - -
     - +2.0
     - -
     - -
     - -
     - pw-06.rst
   * - pw-07
     - 2846a59
     - final and views, release 1.5 candidate
     - +11.1
     - 0
     - +3.2
     - -
     - -
     - -
     - pw-07.rst
   * - pw-08
     - 2846a59 with pair gate delays
     - global route
     - -33.4
     - -
     - +2.0
     - -
     - -
     - -
     - pw-07.rst
   * - so-power-01
     - 2846a59
     - sign-off of pw-07
     - +13.4
     - -
     - +2.0
     - -
     - 0
     - -
     - pw-07.rst
   * - ds-01
     - 550263f
     - recovery with downsizing on pw-07's routed layout
     - +10.5
     - 0
     - +3.0
     - -
     - 0
     - -
     - pw-09.rst
   * - pw-09
     - babd26d
     - final and views, downsizing, margins 16 / 18 ps
     - +16.7
     - 0
     - +3.2
     - -
     - 0
     - -
     - pw-09.rst
   * - so-power-02
     - babd26d
     - sign-off of pw-09, stopped after timing
     - +11.2
     - -
     - +2.3
     - -
     - -
     - -
     - pw-09.rst
   * - pw-10
     - ba4e91a
     - final and views, margins 21 / 23 ps, release 1.5 candidate
     - +21.6
     - 0
     - +3.2
     - -
     - 0
     - -
     - pw-10.rst
   * - so-power-03
     - ba4e91a
     - sign-off of pw-10, --record, SIGNOFF OPEN (goals)
     - +20.3
     - 0
     - +1.8
     - -
     - 0
     - -
     - pw-10.rst
   * - pw-11a
     - uncommitted
     - final, port buffers held, no setup from scan_en in hold repair; 47.09 mW
     - +17.1
     - 0
     - +3.2
     - -
     - 0
     - -
     - pw-11.rst
   * - pw-11b
     - uncommitted
     - pw-11a without held port buffers; stopped in the recovery (open nets)
     - -
     - -
     - -
     - -
     - -
     - -
     - pw-11.rst
   * - pw-11c
     - uncommitted
     - recovery fixed; 47.11 mW, cell leakage 0.101 mW
     - +17.3
     - 0
     - +3.1
     - -
     - 0
     - -
     - pw-11.rst
   * - pw-11
     - aa7c2d1
     - final and views, margins 17 ps, release 1.5
     - +16.2
     - 0
     - +3.1
     - -
     - 0
     - -
     - pw-11.rst
   * - so-power-04
     - aa7c2d1
     - sign-off --only timing of pw-11, SIGNOFF PARTIAL
     - +19.0
     - 0
     - +2.1
     - -
     - -
     - -
     - pw-11.rst
   * - so-power-05
     - 83fc136
     - release run, fresh clone, --record, SIGNOFF OPEN (full-load goals)
     - +19.0
     - 0
     - +2.1
     - -
     - 0
     - -
     - pw-11.rst
   * - m128-01
     - 0794515
     - final and views, no read buffers, release 1.6's layout
     - +17.3
     - 0
     - +3.1
     - 0
     - 0
     - 18,741
     - m128-01.rst
   * - so-m128-01
     - 0794515
     - sign-off of m128-01, SIGNOFF FAIL (macro power, record)
     - +20.7
     - 0
     - +1.9
     - -
     - 0
     - -
     - m128-01.rst
   * - m128-02
     - uncommitted, on 0794515
     - final and views, 768 read buffers
     - +17.2
     - 0
     - +3.2
     - 0
     - 0
     - -
     - m128-01.rst
   * - m128-03
     - uncommitted, as 28f7901
     - final and views, 525 read buffers beyond 6 um
     - +13.8
     - 0
     - +3.1
     - 0
     - 0
     - -
     - m128-01.rst
   * - so-m128-03
     - 8f611f6
     - sign-off of m128-03, SIGNOFF FAIL (power_mw, cell power, record)
     - +18.0
     - 0
     - +2.0
     - -
     - 0
     - -
     - m128-01.rst
   * - m128-04
     - uncommitted, on 8f611f6
     - final and views, 525 HB1xp67 read buffers
     - +17.4
     - 0
     - +3.1
     - 0
     - 0
     - -
     - m128-01.rst
   * - m128-05
     - 4420b6b
     - record layout rebuilt from the committed settings, equal to m128-01
     - +17.3
     - 0
     - +3.1
     - 0
     - 0
     - 18,741
     - m128-01.rst
   * - rel-16
     - 6398c3c
     - release run, fresh clone, --record, SIGNOFF OPEN (macro power goal)
     - +20.7
     - 0
     - +1.9
     - -
     - 0
     - -
     - m128-01.rst
   * - rp-01
     - work
     - 1.4.1 final, 1.5.1 final, 1.6.1 stopped at global route (form 2)
     - +10.3, +0.9, -24.2
     - -
     - -
     - -
     - 0
     - -
     - rp-01.rst
   * - rp-02
     - work
     - 1.5.1 and 1.6.1 stopped at global route (form 3, from scratch)
     - -46.4, -25.3
     - -
     - -
     - -
     - -
     - -
     - rp-01.rst
   * - rp-03
     - work
     - 1.5.1 and 1.6.1 final from the frozen registers (form 3)
     - +4.0, +17.6
     - 0
     - +3.2, +3.1
     - -
     - 0
     - -
     - rp-01.rst
   * - rp-04
     - 7eda823
     - 1.4.1 final (record); 1.6.1 final; 1.5.1 stopped at global route
     - +10.6, +16.9, -70.1
     - 0
     - +8.1, +3.2
     - 3 edges
     - 0
     - -
     - rp-01.rst
   * - rp-05
     - work
     - 1.5.1 final, chains ending east, chains unequal
     - +10.0
     - 0
     - +3.1
     - -
     - 0
     - -
     - rp-01.rst
   * - rp-06
     - work
     - 1.5.1 stopped at global route, chains equal
     - -69.4
     - -
     - -
     - 1 edge
     - -
     - -
     - rp-01.rst
   * - rp-07
     - 7eda823
     - 1.5.1 (record) and 1.6.1 final, equality registers apart; 1.6.1's pins moved
     - +1.9, +14.3
     - 0
     - +3.1, +3.1
     - 2 and 1 edges
     - 0
     - -
     - rp-01.rst
   * - so141-02
     - work
     - sign-off of 1.4.1 rp-04, stopped before DRC; bench read frozen cases
     - pass
     - 0
     - pass
     - -
     - -
     - -
     - rp-01.rst
   * - so161-02
     - work
     - sign-off of 1.6.1 rp-04, stopped before DRC; bench read frozen cases
     - pass
     - 0
     - pass
     - -
     - -
     - -
     - rp-01.rst
   * - ci-24
     - 7eda823
     - CI on a fresh clone, empty HOME, 20 minutes beside rel-17
     - pass
     - -
     - -
     - -
     - -
     - -
     - rp-01.rst
   * - rel-17
     - 7eda823
     - release run of 1.4.1, 1.5.1 and 1.6.1 on a fresh clone: fingerprints matched; 1.4.1 SIGNOFF PASS (29); 1.5.1 SIGNOFF FAIL on its two power goals alone; 1.6.1 frozen pins failed (311 moved), stopped
     - +15.0, +19.2
     - 0
     - +5.4, +2.1
     - -
     - 0
     - -
     - rp-01.rst
   * - tg-r141-01
     - 7eda823
     - target scripts of 1.4.1 on rp-04 in rel-17: all passed
     - -
     - -
     - -
     - -
     - -
     - -
     - rp-01.rst
   * - tg-r151-01
     - 7eda823
     - target scripts of 1.5.1 on rp-07 in rel-17: full-load cell power 46.57 mW against 46.26 failed; floorplan check passed on its own
     - -
     - -
     - -
     - -
     - -
     - -
     - rp-01.rst
   * - tg-r161-01
     - 7eda823
     - target scripts of 1.6.1 on rp-07 in rel-17: idle 10.9% against 10% failed
     - -
     - -
     - -
     - -
     - -
     - -
     - rp-01.rst
   * - rp-08
     - b0a5ea4
     - 1.6.1 final (record), release 1.6's 798 signal pins
     - +17.4
     - 0
     - +3.1
     - 4 edges
     - 0
     - -
     - rp-01.rst
   * - ci-25
     - b0a5ea4
     - CI on a fresh clone, empty HOME, 22 minutes beside rel-17 and rel-18
     - pass
     - -
     - -
     - -
     - -
     - -
     - rp-01.rst
   * - rel-18
     - b0a5ea4
     - release run of 1.6.1 on a fresh clone, tb/pending of 8f89044: fingerprints matched, frozen check passed, SIGNOFF OPEN (28) on three goals of tb/pending
     - +20.3
     - 0
     - +1.6
     - -
     - 0
     - -
     - rp-01.rst
   * - tg-r161-02
     - b0a5ea4
     - target scripts of 1.6.1 on rp-08 in the working checkout: idle 9.5% passed; leakage 0.110 mW and full-load cell power 47.06 mW failed; reach and floorplan check passed
     - -
     - -
     - -
     - -
     - -
     - -
     - rp-01.rst
   * - ci-26
     - e4750d9
     - CI on a fresh clone, empty HOME, 14 minutes alone
     - pass
     - -
     - -
     - -
     - -
     - -
     - rp-01.rst
   * - tg-r161-03
     - 8f89044
     - target scripts of 1.6.1 on rp-08 in rel-18: as tg-r161-02, stopped at the leakage (0.110 mW)
     - -
     - -
     - -
     - -
     - -
     - -
     - rp-01.rst
   * - so151-03
     - 75304e7
     - sign-off of 1.5.1 rp-07 in rel-17's clone with its goals pending: SIGNOFF OPEN (29, record check passed)
     - +19.2
     - 0
     - +2.1
     - -
     - 0
     - -
     - rp-01.rst
   * - rp-09
     - 3a2e5f1
     - 1.4.1 final (record), the read slot's step, placed from scratch: -1.73 ps at placement (ci-27), listed in tb/pending
     - +11.1
     - 0
     - +8.1
     - 6 edges
     - 0
     - -
     - rp-09.rst
   * - rp-10
     - 3a2e5f1
     - 1.5.1 final (record), the read slot's step
     - +13.3
     - 0
     - +3.2
     - 6 edges
     - 0
     - -
     - rp-09.rst
   * - rp-11
     - 3a2e5f1
     - 1.6.1 final (record), the read slot's step
     - +17.3
     - 0
     - +3.1
     - 33 edges
     - 0
     - -
     - rp-09.rst
   * - rp-09a
     - 3a2e5f1
     - 1.4.1 placement trial, setup margin 5 ps at placement: -1.44 ps
     - -1.4
     - -
     - +0.1
     - -
     - -
     - -
     - rp-09.rst
   * - rp-09b
     - 3a2e5f1
     - 1.4.1 placement trial, four rounds of end swaps: -1.73 ps
     - -1.7
     - -
     - +0.2
     - -
     - -
     - -
     - rp-09.rst
   * - rp-12
     - 3a2e5f1
     - 1.4.1 final, placed from release 1.3's registers: +11.0 ps at placement, idle 16.3% (tg-r141-02)
     - +10.8
     - 0
     - +8.1
     - 5 edges
     - 0
     - -
     - rp-09.rst
   * - ci-27
     - 40acf8f
     - CI on a fresh clone, empty HOME: failed on the burst tests' FIGURE lines (bench) and rp-09's placement slack; mutants passed with 3 survivors
     - -
     - -
     - -
     - -
     - -
     - -
     - rp-09.rst
   * - tg-r141-02
     - 86a7288
     - target scripts of 1.4.1 on rp-12 in the working checkout: idle 16.3% failed (limit 15%); one beat in four 38.8% of 49.01 mW, reach and floorplan check passed
     - -
     - -
     - -
     - -
     - -
     - -
     - rp-09.rst
   * - tg-r141-03
     - 86a7288
     - target scripts of 1.4.1 on rp-09 in the working checkout: every script passed; idle 14.2%, one beat in four 37.2% of 46.92 mW
     - -
     - -
     - -
     - -
     - -
     - -
     - rp-09.rst
   * - ci-28
     - 86a7288
     - CI on a fresh clone, empty HOME: passed in 20 minutes beside rel-20; mutants with 2 survivors
     - -
     - -
     - -
     - -
     - -
     - -
     - rp-09.rst
   * - rel-20
     - 86a7288
     - release run of 1.4.1, 1.5.1 and 1.6.1 on a fresh clone: fingerprints and frozen checks passed; 1.4.1 on rp-12 stopped; 1.5.1 SIGNOFF FAIL on its power goals and setup +14.1 ps (goal +15); 1.6.1 SIGNOFF FAIL on its macro goal and two met pending rows
     - +14.1, +20.2
     - 0
     - +2.1, +1.7
     - -
     - 0
     - -
     - rp-09.rst
   * - tg-r151-02
     - 86a7288
     - target scripts of 1.5.1 on rp-10 in rel-20: idle 9.8%, one beat in four 35.4%, reach and floorplan check passed; full-load cell power 46.53 mW and leakage 0.128 mW failed
     - -
     - -
     - -
     - -
     - -
     - -
     - rp-09.rst
   * - tg-r161-05
     - 86a7288
     - target scripts of 1.6.1 on rp-11 in rel-20: as tg-r161-04, leakage 0.107 mW failed
     - -
     - -
     - -
     - -
     - -
     - -
     - rp-09.rst
   * - ci-29
     - 7e703e5
     - CI on a fresh clone, empty HOME: check-slack-bad passed its negative report as open from tb/pending; stopped
     - -
     - -
     - -
     - -
     - -
     - -
     - rp-09.rst
   * - ci-30
     - c9ce49b
     - CI on a fresh clone, empty HOME: passed in 18 minutes beside rel-21 and two sign-offs
     - -
     - -
     - -
     - -
     - -
     - -
     - rp-09.rst
   * - rel-21
     - 7e703e5
     - release run of 1.4.1 on a fresh clone: fingerprints matched, SIGNOFF PASS (29)
     - +14.6
     - 0
     - +4.2
     - -
     - 0
     - -
     - rp-09.rst
   * - tg-r141-04
     - 7e703e5
     - target scripts of 1.4.1 on rp-09 in rel-21: every script passed, idle 14.2%, one beat in four 37.2% of 46.92 mW
     - -
     - -
     - -
     - -
     - -
     - -
     - rp-09.rst
   * - so151-04
     - c9ce49b
     - sign-off of 1.5.1 rp-10 in rel-20's clone with its goals pending: SIGNOFF OPEN (29, record check passed)
     - +14.1
     - 0
     - +2.1
     - -
     - 0
     - -
     - rp-09.rst
   * - so161-04
     - c9ce49b
     - sign-off of 1.6.1 rp-11 in rel-20's clone with its goal pending: SIGNOFF OPEN (29, record check passed)
     - +20.2
     - 0
     - +1.7
     - -
     - 0
     - -
     - rp-09.rst
   * - tg-r161-04
     - 3a2e5f1
     - target scripts of 1.6.1 on rp-11 in the working checkout, every script run: full-load cell power 45.83 mW, idle 9.8%, one beat in four 35.4%, reach and floorplan check passed; leakage 0.1065 mW failed
     - -
     - -
     - -
     - -
     - -
     - -
     - rp-09.rst
   * - rp-13
     - f9e1c6f, 9a1577e
     - the one-beat drop put into rp-09, rp-10 and rp-11 by a change of the routed layouts, and each tuned (1.4.1 and 1.6.1 tuned again at 9a1577e); flow setup/hold 1.4.1 +13.39/+7.98, 1.5.1 +15.78/+3.59, 1.6.1 +16.65/+3.56
     - +13.39
     - 0
     - +3.56
     - -
     - 0
     - -
     - rp-13.rst
   * - rp-14
     - f9e1c6f
     - release 1.5.1's mended RTL laid out anew from release 1.5's registers: stopped at global route on scan_out[6]
     - -28.6
     - -
     - -
     - -
     - -
     - -
     - rp-13.rst
   * - so141-05
     - f9e1c6f
     - sign-off of 1.4.1's changed layout before its tune stage, working checkout: SIGNOFF PASS (30)
     - +14.55
     - 0
     - +4.16
     - -
     - 0
     - -
     - rp-13.rst
   * - so151-05
     - f9e1c6f
     - sign-off of 1.5.1's changed and tuned layout, working checkout: goals only (setup row left in tb/pending)
     - +16.4
     - 0
     - +2.2
     - -
     - 0
     - -
     - rp-13.rst
   * - so161-05
     - f9e1c6f
     - sign-off of 1.6.1's changed and tuned layout, working checkout: goals only, setup +14.4 ps against +15
     - +14.4
     - 0
     - +1.8
     - -
     - 0
     - -
     - rp-13.rst
   * - rel-22
     - 47612c5, 0239669
     - release run of 1.4.1, 1.5.1 and 1.6.1 on a fresh clone: every sum matched; 1.4.1 SIGNOFF PASS (29), 1.5.1 and 1.6.1 SIGNOFF OPEN (28) on their listed goals
     - +14.55
     - 0
     - +1.8
     - -
     - 0
     - -
     - rp-13.rst
   * - tg-r141-05
     - 47612c5
     - target scripts of 1.4.1 in rel-22: every script passed, idle 14.1%, one beat in four 37.2% of 46.87 mW
     - -
     - -
     - -
     - -
     - -
     - -
     - rp-13.rst
   * - tg-r151-03
     - 0239669
     - target scripts of 1.5.1 in rel-22: leakage 0.090 mW, idle 9.8%, one beat in four 35.5% passed; full-load cell power 46.38 mW failed
     - -
     - -
     - -
     - -
     - -
     - -
     - rp-13.rst
   * - tg-r161-06
     - 0239669
     - target scripts of 1.6.1 in rel-22: leakage 0.107 mW failed; idle 9.8%, one beat in four 35.5%, 45.83 mW at full load passed
     - -
     - -
     - -
     - -
     - -
     - -
     - rp-13.rst
   * - ci-31
     - 47612c5
     - CI on a fresh clone, empty HOME: passed in 36 minutes beside rel-22
     - -
     - -
     - -
     - -
     - -
     - -
     - rp-13.rst
   * - ci-32
     - a89ac48
     - CI on a fresh clone, empty HOME: passed in 33 minutes, 5.3 GB in build/; the CI run on record before it had failed on a full disk
     - -
     - -
     - -
     - -
     - -
     - -
     - rp-13.rst
   * - so161-06
     - a89ac48
     - slack check of 1.6.1 tuned with SLVT twins on pix_tvalid paths below 20 ps and the recovery of before, trial folder
     - +15.95
     - 0
     - +1.83
     - -
     - -
     - -
     - rp-13.rst
   * - so161-07
     - a89ac48
     - slack check of 1.6.1 tuned with those twins and recovery down to 8 ps steps above 20 ps, trial folder (equal to 9a1577e's layout); own leakage 0.0947 mW on rel-22's activity
     - +16.01
     - 0
     - +1.83
     - -
     - -
     - -
     - rp-13.rst
   * - so141-06
     - a89ac48
     - slack check of 1.4.1 tuned with SLVT twins on paths below 12 ps, trial folder (equal to 9a1577e's layout)
     - +16.70
     - 0
     - +4.16
     - -
     - -
     - -
     - rp-13.rst
   * - rel-23
     - 77c5238
     - release run of 1.4.1, 1.5.1 and 1.6.1 on a fresh clone: every sum matched; 1.4.1 SIGNOFF PASS (29), 1.5.1 SIGNOFF OPEN (28) on its power goals, 1.6.1 SIGNOFF OPEN (28) on macro power
     - +16.0
     - 0
     - +1.8
     - -
     - 0
     - -
     - rp-13.rst
   * - tg-r141-06
     - 77c5238
     - target scripts of 1.4.1 in rel-23: every script passed, idle 14.1%, one beat in four 37.2% of 46.87 mW
     - -
     - -
     - -
     - -
     - -
     - -
     - rp-13.rst
   * - tg-r151-04
     - 77c5238
     - target scripts of 1.5.1 in rel-23: leakage 0.090 mW, idle 9.8%, one beat in four 35.5% passed; full-load cell power 46.38 mW failed
     - -
     - -
     - -
     - -
     - -
     - -
     - rp-13.rst
   * - tg-r161-07
     - 77c5238
     - target scripts of 1.6.1 in rel-23: every script passed, leakage 0.095 mW, idle 9.8%, one beat in four 35.5%, 45.76 mW at full load
     - -
     - -
     - -
     - -
     - -
     - -
     - rp-13.rst
   * - ci-33
     - 77c5238
     - CI on a fresh clone, empty HOME: passed in 26 minutes beside rel-23; flow setup of the changed main line +13.39 ps
     - -
     - -
     - -
     - -
     - -
     - -
     - rp-13.rst

WNS and hold are the flow's own reports for layout runs and sign-off's
figures (worst over both modes and corners) for sign-off runs. Area is the
standard-cell and macro area that the tool reports (the SRAMs are 8,256 um2
of it). Overflow is that of global routing after its extra iterations, in
gcell edges over the adjusted capacity (all with free physical tracks), and
DRC the router's markers or sign-off's deck. The project's own target
scripts ran as tg-01 on route-02, tg-02 on route-03 (idle power failed) and
tg-03 on route-04, tg-04 on route-06 and tg-05 on route-07; their figures
are in the records of those layouts. The eco1 runs are trials of the release
1.1 ECO stage on release 1.0's layout, with slacks on the router's
extraction; tg-06 and tg-07 ran on the ECO's layout in full-07 and full-08.
The gr runs are trials of the 1.6 GHz grade at 625 ps with the router's
estimates and extraction (runs/gr-01.rst); rel11-625 is release 1.1's routed
layout timed at 625 ps, with no layout change. tg-08 and tg-09 ran on the grade's
layout in full-09 and full-10.
The sp runs are layouts of the release 1.3 base with its spares, to the
final layout, with the flow's own slacks on the router's extraction;
so-base-01 and so-base-02 are sign-off runs on them in the working
checkout, and fp-01 the fingerprint check of releases 1.0 and 1.2 after the
flow was made one for every release (runs/sp-01.rst). The mo runs are the
metal-only trials on scratch copies of the base (runs/mo-01.rst).
tg-10 and tg-11 ran on the base's layout in full-13 and full-14.
The eco2 runs are trials of the release 1.4 ECO stage on release 1.3's
layout in the working checkout, with the flow's slacks on the router's
extraction, and so-eco2-01 to so-eco2-03 sign-off runs on them; tg-12 ran
the target scripts on eco2-04's layout (runs/eco2-01.rst). tg-13 and tg-14
ran on release 1.4's layout in full-15 and full-16.
The pw runs are trials of release 1.5 in the working checkout with the
flow's slacks on the router's extraction: pa-01 is the power analysis of
release 1.4, pw-01 the layout measures alone, pw-02 to pw-06c and pw-08 the
RTL patch in its forms, ds-01 a trial of downsizing, and pw-07, pw-09 and
pw-10 the candidate layouts in turn. tg-15, tg-16 and tg-17 ran the target
scripts on them, and so-power-01 to so-power-03 are their sign-off runs in
the working checkout (runs/pw-07.rst, pw-09.rst, pw-10.rst). ci-16 and
ci-17, and ci-18 and ci-19 after them, are CI runs on fresh clones. pw-11a to pw-11c and pw-11 are the
layouts that set the margins after routing at their cause, tg-18 and
so-power-04 ran on pw-11, gp-01 and gp-02 compare the flow's timing with
sign-off's by endpoint on pw-10 and pw-11, and so-power-05 is release 1.5's release run with `--record` on a fresh
clone of 83fc136, with tg-19 its target scripts (runs/gp-01.rst,
pw-11.rst). pw-11a to pw-11c ran flow edits that were not committed in
that form, on top of commits 8437315 to a51b622. Area is not given for them.
The m128 runs are the trials of release 1.6, the 256x128 derivative, each
from the floorplan of its frozen outline, and so-m128-01 and so-m128-03
sign-off runs on them in the working checkout; m128-02 to m128-04 ran
read-buffer code and settings before they were committed (m128-03's as in
28f7901), so-m128-02 was stopped, and m128-05 is the record layout, whose sums equal m128-01's.
tg-m128-01 to tg-m128-05 are their target scripts, and rel-16 is release
1.6's release run on a fresh clone of 6398c3c, with tg-m128-06 its target
scripts (runs/m128-01.rst). ci-20 (6f8ae81, beside rel-16, 51 minutes) and
ci-21 (dcae530, alone, 47 minutes) are CI runs on fresh clones.
The rp runs are the layouts of the repaired releases 1.4.1, 1.5.1 and
1.6.1 in the working checkout, with the flow's slacks on the router's
extraction (record rp-01): rp-01 to rp-03 ran earlier forms of the repair,
whose RTL was not committed in those forms, and rp-04, rp-07 (1.5.1) and
rp-08 are the record layouts, whose sums repair/release-1.4.1, -1.5.1 and
-1.6.1.sha256 hold. so141-02 and so161-02 are sign-off runs on earlier
layouts in the working checkout. ci-22 (882e9b5, failed: the frozen cases
and unequal chains), ci-23 (d60d7ce, 17 minutes beside two layouts), ci-24,
ci-25 and ci-26 are CI runs on fresh clones. rel-17 is the release run of the
three repaired releases, with tg-r141-01 to tg-r161-01 their target
scripts, and rel-18 that of release 1.6.1, with tg-r161-03 its target scripts
and tg-r161-02 the same scripts on the same layout in the working
checkout, after its pins were taken from
release 1.6; its clone was moved on to 8f89044, which changes tb/pending
alone, before its sign-off began. so151-03 ran release 1.5.1's sign-off
again on rel-17's layout with its two goals listed. rp-09 to rp-12 are the layouts with the read
slot's step (record rp-09): rp-09 (release 1.4.1), rp-10 and rp-11 are the
record layouts, rp-09a and rp-09b placement trials of release 1.4.1 in
folders of their own, and rp-12 its placement from release 1.3's
registers, set aside for its idle. ci-27 to ci-30 are CI runs on fresh
clones, rel-20 the release run of the three releases and rel-21 that of
release 1.4.1 on rp-09, with tg-r141-04, tg-r151-02 and tg-r161-05 their
target scripts; so151-04 and so161-04 ran the sign-offs of releases 1.5.1
and 1.6.1 again in rel-20's clone with the tb/pending that the next
commit holds, which lists what each misses.
rp-13 is the change of rp-09, rp-10 and rp-11 for the drop of one-beat
rows, with each release's tune stage, and rp-14 a new layout of release
1.5.1's mended RTL, set aside at global route. so141-05 to so161-05 ran in
the working checkout, rel-22 is the release run of the changed layouts,
with tg-r141-05, tg-r151-03 and tg-r161-06 its target scripts, and ci-31
a CI run on a fresh clone.
