Runs
====

One row a run that decided something. Slack is setup at the slow corner (SS, 0.63 V, 100 C) and
hold at the fast corner, in the ``func`` mode, from the run's own report; the record named in the
first column gives the lines it comes from. Area is the die.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow (gcell edges)
     - DRC
     - Area (um2)
   * - r01 first synthesis
     - both
     - synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not placed
   * - p01 run 1 (depth 8)
     - partition
     - GDS, sign-off
     - +19.1
     - 0
     - +8.1
     - 0 after detailed route
     - 0
     - 13,731 (149.58 x 91.80)
   * - p01 run 2 (depth 4)
     - partition
     - GDS, sign-off
     - +16.9
     - 0
     - +4.7
     - 4 at global route, 0 after detailed route
     - 0
     - 11,508 (137.05 x 83.97)
   * - t00 placeholder abstract, placement
     - top
     - detailed placement
     - -7.0 (ideal clocks)
     - -7.0
     - not timed
     - 57 at a trial global route
     - not run
     - 98,978 (309.10 x 320.22)
   * - t00 placeholder abstract, clock tree
     - top
     - clock tree, global route
     - 0
     - 0
     - +6.3
     - 71
     - not run
     - 98,978 (309.10 x 320.22)
   * - p02 whole sign-off
     - partition
     - GDS, SIGNOFF PASS
     - +16.9
     - 0
     - +4.7
     - 4 at global route, 0 after detailed route
     - 0
     - 11,508 (137.05 x 83.97)
   * - t01 r7 real partition views
     - top
     - GDS, timing and layout sign-off
     - +27
     - 0
     - -4.9 (15 endpoints)
     - 73 at global route, 0 after detailed route
     - 0 router markers, deck not run
     - 86,507 (284.04 x 304.56)
   * - t02 hold ECO on t01 r7
     - top
     - GDS, timing sign-off
     - +27
     - 0
     - +5.2
     - incremental, 0 after detailed route
     - 0 router markers, deck not run
     - 86,507 (284.04 x 304.56)
   * - t03 whole sign-off, current RTL
     - top
     - GDS, whole sign-off (FAIL)
     - +10.6
     - 0
     - +2.8
     - 73 at global route, 0 after detailed route
     - 0
     - 86,507 (284.04 x 304.56)
   * - t04b port buffers by the ECO
     - top
     - GDS, slack and electrical
     - +8.4
     - 0
     - +2.9
     - incremental, 0 after detailed route
     - not run
     - 86,507 (284.04 x 304.56)
   * - t05 grid over the partitions, registered retirement
     - top
     - GDS, whole sign-off (FAIL on levels only)
     - +35.4
     - 0
     - +3.8
     - 500 at global route, 0 after detailed route
     - 0
     - 86,507 (284.04 x 304.56)
   * - t06 hold ECO sized for flat timing
     - top
     - GDS, SIGNOFF PASS
     - +37.2
     - 0
     - +11.9
     - 500 at global route, 0 after detailed route
     - 0
     - 86,507 (284.04 x 304.56)
   * - s01 make signoff from a clean checkout
     - both
     - GDS, SIGNOFF PASS at both levels, every own check
     - +16.9; +37.2
     - 0
     - +4.7; +11.9
     - as p02 and t06
     - 0
     - as p02 and t06
   * - t07 top global route trials (t1gap to t7dens)
     - top
     - global route
     - -46.9 to +6.1 after the tree
     - not read
     - +7.2 to +8.4 after the tree
     - 500 (t06) down to 74
     - not routed
     - 86,507 (284.04 x 304.56)
   * - p03 partition rebuilt (M5 straps every 2.7 um), SIGNOFF PASS
     - partition
     - GDS, whole sign-off with ``--record``
     - +39.4
     - 0
     - +7.9
     - 19 at global route, 0 after detailed route
     - 0
     - 11,508 (137.052 x 83.97)
   * - t07 top rebuilt (centre gap, keep-outs, buffer spacing), SIGNOFF PASS
     - top
     - GDS and hold ECO, whole sign-off with ``--record``
     - +65.3
     - 0
     - +9.0
     - 154 at global route, 0 after detailed route
     - 0
     - 86,507 (284.04 x 304.56)
   * - release 1.0 (clean checkout, ``make signoff``, ``--release`` at both levels)
     - both
     - GDS, SIGNOFF PASS at the release bars, every own check
     - +39.4; +65.3
     - 0
     - +7.9; +9.0
     - as p03 and t07
     - 0
     - as p03 and t07
   * - t08 global route trials at both levels (``runs/t08-global-route-trials.rst``)
     - both
     - global route (one partition trial and one top trial to the end of the flow)
     - top -13.6 to +29.1, partition +2.5 to +35.4 after the tree
     - not read
     - not read
     - top 95 to 12,476 (t07: 154); partition 19 down to 0 at density 0.52, not adopted
     - not routed
     - as p03 and t07
   * - p04 partition, layout of p03 recorded again (clean checkout of ``f9d0262``), SIGNOFF PASS
     - partition
     - GDS, whole sign-off with ``--record``
     - +39.4
     - 0
     - +7.9
     - 19 at global route, 0 after detailed route
     - 0
     - 11,508 (137.052 x 83.97)
   * - t09 top hold ECO margins 16 and 20 ps (``runs/t09-top-hold-margins.rst``), SIGNOFF PASS
     - top
     - GDS and hold ECO, whole sign-off with ``--record`` (clean checkout of ``f9d0262``)
     - +65.4
     - 0
     - +13.3
     - 154 at global route, 0 after detailed route
     - 0
     - 86,507 (284.04 x 304.56)
   * - release 1.1 (clean checkout, ``make signoff``, ``--release`` at both levels)
     - both
     - GDS, SIGNOFF PASS at the release bars, every own check
     - +39.4; +65.4
     - 0
     - +7.9; +13.3
     - as p04 and t09
     - 0
     - as p04 and t09
   * - t10 global route trials at both levels (``runs/t10-global-route-without-overflow.rst``)
     - both
     - global route (trials f1 and f2 to the end of the flow and the sign-off's slack check)
     - top -16.3 to +33.6, partition +26.6 to +42.7 after the tree
     - not read
     - not read
     - top 0 to 14,953 (t07: 154); partition 0 to 2 (p03: 19)
     - not routed
     - as p04 and t09
   * - p05 partition at density 0.58 with stronger routability spreading, SIGNOFF PASS
     - partition
     - GDS, whole sign-off with ``--record`` (clean checkout of ``342ba0b``)
     - +34.8
     - 0
     - +6.1
     - 0 at global route, 0 after detailed route
     - 0
     - 11,508 (137.052 x 83.97)
   * - t10 queue SRAMs as slice pairs, pin strips, row offset, thin band M6 straps, SIGNOFF PASS
     - top
     - GDS and ECO, whole sign-off with ``--record`` (clean checkout of ``342ba0b``); own IR
       hot-spot check fails (3 spots)
     - +20.0
     - 0
     - +14.2
     - 0 at global route, 0 after detailed route
     - 0
     - 86,507 (284.04 x 304.56)
   * - t11 trials e1 to e6: supply straps at the SRAM edges (``runs/t11-sram-edge-straps.rst``)
     - top
     - GDS and ECO (the sign-off's IR check alone on e6)
     - ECO's own: +19.9 (e6) to +41.7 (e2)
     - not read
     - ECO's own: +15.3 to +15.8
     - 0 (e1, e6) to 4 (e4)
     - e1 1,943 router violations, e2 and e6 0
     - as t10
   * - t11 supply straps at the SRAM edges before the detailed route, SIGNOFF PASS (partition p05
       rebuilt), no IR hot spot
     - top
     - GDS and ECO, whole sign-off with ``--record`` (clean checkout of ``80debef``); every own
       check passes
     - +21.6
     - 0
     - +13.6
     - 0 at global route (t10's route), 0 after detailed route
     - 0
     - 86,507 (284.04 x 304.56)
   * - release 1.2 (clean checkout, ``make signoff``, ``--release`` at both levels)
     - both
     - GDS, SIGNOFF PASS at the release bars, every own check
     - +34.8; +21.6
     - 0
     - +6.1; +13.6
     - as p05 and t11
     - 0
     - as p05 and t11
   * - x01 ECO 1, saturating counters, on t11's final database, trials 1 to 6
       (``runs/x01-eco1-saturating-counters.rst``)
     - top
     - GDS of the flow variant ``eco1``; whole sign-off of ``sgu_top_eco1``, every check passing
       but ``frozen`` (start given as a database) and ``goals``, then ``frozen`` and ``goals``
       alone with the DEF start, passing
     - +22.6 (trials: ECO's own -228.7 to +19.7)
     - 0
     - +13.6
     - incremental, no congestion report
     - 0
     - as t11
   * - x02 ECO 1 in a clean clone (trial 7's layout, 27 SLVT ORs), SIGNOFF PASS
     - top
     - GDS of ``eco1``, whole sign-off of ``sgu_top_eco1`` with ``--record``; every own check of
       the ECO passes
     - +20.6
     - 0
     - +13.6
     - incremental, no congestion report
     - 0
     - as t11
   * - h01 respin of the top with ECO 1 in the RTL, trials 0 to 11 (``runs/h01-top-respin.rst``)
     - top
     - GDS; trial 6 with sign-off's slack check; the others with the flow's own timing
     - +76.3 (trial 6)
     - 0
     - +3.6 (trial 6)
     - 18, 22, 12, 9, 16, 9, 7
     - not run
     - as t11
   * - t12 Release 1.4's top (trial 10 of h01), SIGNOFF PASS (partition p05 rebuilt bit for bit)
     - top
     - GDS, whole sign-off with ``--record`` in a clean clone, every own check; 3,042 hold-fix cells
     - +67.3
     - 0
     - +2.7
     - 9 (final netlist routed again: 8)
     - 0
     - as t11
   * - p06 partition with spares (``runs/h02-spare-cells.rst``), sign-off FAIL
     - partition
     - GDS, whole sign-off
     - +43.4
     - 0
     - -0.15 (TT, a scan input)
     - 0
     - 0
     - 11,508
   * - p08 partition, port hold checked against three references a corner, not adopted
     - partition
     - GDS, sign-off's slack check
     - +25.9
     - 0
     - +4.2
     - not read
     - not run
     - 11,508
   * - p10 Release 1.5's partition (p06 with its scan inputs delayed after routing), SIGNOFF PASS
     - partition
     - GDS, whole sign-off with ``--record`` in a clean clone
     - +30.3
     - 0
     - +1.3
     - 0
     - 0
     - 11,508
   * - h02 spares at the top, trials A to E (``runs/h02-spare-cells.rst``)
     - top
     - GDS with the flow's own timing; B and D with sign-off
     - +28.5 to +49.1 (flow)
     - 0
     - not read
     - 9, 9, 12, 1, 1, 2
     - not run
     - as t11
   * - t13 Release 1.5's base top (partition p10)
     - top
     - GDS, whole sign-off with ``--record`` in a clean clone; 2,533 hold-fix cells
     - +44.4
     - 0
     - +2.2
     - 3 (final netlist routed again: 1)
     - 0
     - as t11
   * - x02 first layout of ECO 2 on t13, metal only (``runs/x02-eco2-overflow-flag.rst``)
     - top
     - GDS, whole sign-off in the working build on t13's databases
     - -21.4 (not adopted)
     - 0
     - +2.2
     - 1 (patched netlist routed again)
     - 0
     - as t11
   * - t14 Release 1.5's base top (t13 with the revision partners' nets and 21 top scan inputs
       delayed after routing), SIGNOFF PASS
     - top
     - GDS, whole sign-off with ``--record`` in a clean clone; 2,526 hold-fix cells
     - +44.4
     - 0
     - +2.2
     - 3 (final netlist routed again: 4)
     - 0
     - as t11
   * - x02 ECO 2 on t14 with four group registers, metal only, SIGNOFF PASS
     - top
     - GDS, whole sign-off with ``--record`` in a clean clone
     - +44.4 (new paths +95.9 and more)
     - 0
     - +2.2
     - 1 (patched netlist routed again)
     - 0
     - as t11
   * - t15 first layout of the top with ``ret_valid`` low in the core reset
       (``runs/t15-return-valid-reset.rst``)
     - top
     - GDS in the working build; sign-off ``--only slack,electrical``; 3,068 hold-fix cells
     - +35.2 (goal +40, not adopted)
     - 0
     - +4.2
     - 4
     - 0
     - as t11
   * - t15 the same with setup swaps to a faster threshold voltage in the ECO stage (18 cells),
       SIGNOFF PASS
     - top
     - GDS, whole sign-off with ``--record`` in a clean clone; 3,068 hold-fix cells
     - +45.9
     - 0
     - +4.2
     - 4 (final netlist routed again: 2)
     - 0
     - as t11
   * - x02 ECO 2 on t15, metal only, SIGNOFF PASS
     - top
     - GDS, whole sign-off with ``--record`` in a clean clone
     - +43.6 (the base's path from ``req_valid``)
     - 0
     - +4.2
     - 2 (patched netlist routed again)
     - 0
     - as t11
