Runs
====

Each row is one run of the flow or of a sign-off group, with the commit it
ran on. Slack figures are at the slow corner (1.08 V, 125 C) with 5% OCV and
the SDC's uncertainty, on estimated wires and ideal clocks unless the stage
says otherwise. Runs that decided something have a record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - p0
     - before 4ac76c1
     - partition
     - detailed placement
     - -1.5 (first band split)
     - not kept
     - not run
     - not run
     - not run
     - not kept
     - placement
   * - r1
     - 1613a57
     - partition
     - detailed placement
     - +0.548
     - 0
     - not run
     - not run
     - not run
     - 597,936 um2 cells, 393,398 um2 memories, 53.8%
     - sizing, placement
   * - r1
     - 1613a57
     - top
     - detailed placement
     - +0.769
     - 0
     - not run
     - not run
     - not run
     - 318,529 um2 cells
     - placement
   * - r2
     - 6cdb66d, fda6c96
     - partition
     - GDS
     - +0.537
     - 0
     - +0.062 fast
     - none
     - 0
     - 622,230 um2 cells, 55% final
     - route
   * - r2
     - fda6c96
     - top
     - GDS (strip of 25 rows)
     - +0.460
     - 0
     - +0.084 fast
     - none
     - 0
     - strip 272 um, 40.3% at the floorplan
     - route
   * - s1
     - fda6c96
     - partition
     - whole sign-off
     - +0.522
     - 0
     - +0.058
     - none
     - 0
     - drc, lvs, ir clean; record missing
     - route
   * - r3
     - fda6c96 with a 460 um column
     - both
     - GDS (scratch worktree)
     - +0.288 / +0.845
     - 0
     - +0.072 / +0.079 fast
     - none
     - 0
     - die 4,771 x 1,894 um
     - route
   * - r4
     - 26d900c
     - both
     - GDS
     - +0.288 / +0.800
     - 0
     - +0.072 / +0.038 fast
     - none
     - 0
     - top 34.8% at the floorplan
     - route
   * - r5
     - 0da5c43
     - top
     - GDS
     - +0.595
     - 0
     - -0.025 fast
     - none
     - 0
     - input lead -0.30 ns
     - route
   * - r6
     - e4a5747
     - top
     - GDS after the routed hold ECO
     - +0.659
     - 0
     - +0.136 fast
     - none
     - 0
     - 520 cells added
     - route
   * - f6
     - e4a5747
     - flat chip
     - own flat timing
     - +0.288
     - 0
     - +0.050 fast
     - -
     - -
     - both modes, both corners
     - route
   * - k1
     - f3eb5b7 on fda6c96's partition
     - partition
     - kit-update trial
     - +0.415 (from +0.537)
     - 0
     - +0.079 fast
     - -
     - -
     - 4,952 banned flip-flops
     - kit_trial
   * - s2
     - e4a5747
     - partition
     - whole sign-off
     - +0.221
     - 0
     - +0.078
     - none
     - 0
     - SIGNOFF PASS
     - route
   * - s3
     - e0e5b2b (layout of e4a5747)
     - partition
     - whole sign-off, recorded
     - +0.221
     - 0
     - +0.078
     - none
     - 0
     - SIGNOFF PASS; runs/signoff.csv
     - route
   * - r8
     - d230258
     - top
     - GDS, reset inputs buffered
     - +0.509
     - 0
     - +0.137 fast
     - none
     - 0
     - 17,008 instances
     - route
   * - f8
     - d230258
     - flat chip
     - own flat timing
     - +0.288
     - 0
     - +0.039 fast
     - -
     - -
     - both modes, both corners
     - route
   * - t1
     - d230258
     - top
     - whole sign-off (LVS clean, DRC unfinished at landing)
     - -0.157
     - -0.221
     - met
     - none
     - 0
     - 24 passed, LVS clean; slack, electrical failed
     - route
   * - r10
     - 78b44b1 (layout unchanged at 63f4712)
     - top
     - GDS, routed repair on the sign-off's corners (three rounds)
     - +0.153
     - 0
     - +0.139 fast
     - none
     - 0
     - 17,731 cells without fill (16,598 before the repair)
     - signoff_corners
   * - t2
     - 78b44b1
     - top
     - whole sign-off, extra DRC rules included (48.8 min)
     - +0.214
     - 0
     - +0.139
     - none
     - 0
     - SIGNOFF PASS, 30 checks passed
     - signoff_corners
   * - f10
     - 63f4712 (layouts of e4a5747 and 78b44b1)
     - flat chip
     - own flat timing on the sign-off's corners
     - +0.195
     - 0
     - +0.082 fast
     - -
     - -
     - both modes, both corners
     - signoff_corners
   * - c1
     - 63f4712 (own checks at 9ff30b8 and 6b116da)
     - both
     - make signoff from a clean checkout (83.5 min to the top's verdict)
     - +0.221 / +0.214
     - 0
     - +0.078 / +0.139
     - none
     - 0
     - partition SIGNOFF PASS; top 29 checks passed, record failed (no top rows in that commit's runs/signoff.csv); figures equal to s3 and t2
     - signoff_corners
   * - k2
     - 9ff30b8 and 6b116da, layout of e4a5747
     - partition
     - kit-update trial, clean checkout
     - +0.165 (from +0.288)
     - 0
     - +0.084 fast
     - -
     - -
     - 5,020 banned flip-flops in the partition, 3,317 in the top
     - kit_trial
   * - s4
     - 286c95b, layout of e4a5747
     - partition
     - whole sign-off again (34.3 min), after a stray run emptied s3's report folder
     - +0.221
     - 0
     - +0.078
     - none
     - 0
     - SIGNOFF PASS, 29 checks, record 18 of 18 equal to s3
     - signoff_corners
   * - c2
     - adf5cd6
     - both
     - make signoff from a clean checkout, empty HOME (102.8 min)
     - +0.221 / +0.214
     - 0
     - +0.078 / +0.139
     - none
     - 0
     - SIGNOFF PASS at both levels; every own check ran; the target fails on the listed utilization miss alone
     - signoff_corners
   * - census
     - 3d6ea1f, strip of 181.44 um
     - top
     - global route with overflow kept, strip census
     - -1.829 at global route
     - -19.19
     - -
     - 122,892 tracks
     - -
     - 47 cuts, 340 to 389 nets forced over a FIFO memory with 311 tracks
     - strip_census
   * - A
     - 3d6ea1f with the memories at the strip's ends, u_tap0 mirrored
     - top
     - global route with overflow kept
     - +0.791 placed
     - 0
     - -
     - 61,503 tracks
     - -
     - strip 166.32 um, die 8.53 mm2; 686 nets at the worst middle cut against 486 tracks
     - strip_census
   * - B
     - A with split event pins, Metal3 adjustment 0.3
     - top
     - global route
     - -
     - -
     - -
     - GRT-0116
     - -
     - strip 170.10 um: 1,273 nets across x = 1,490 to 2,678 um against 1,161 tracks
     - strip_census
   * - C
     - B with a 189 um strip
     - top
     - global route
     - -0.714 after repair (old views)
     - -4.293
     - -
     - 10,052 tracks soft
     - -
     - the flow's global route passes; detailed route stopped, the same floorplan routed in r11 to r15
     - strip_census
   * - r11
     - 5eea5b1 (line-store change, sign-off extraction, views per corner)
     - partition
     - GDS and views
     - +0.400
     - 0
     - +0.132 fast
     - none
     - 0
     - routed repair: 1 round, 1,622 nets rerouted; flow time 2 min 40 s
     - partition_views
   * - r11-r13
     - 4d51430, 4b39226
     - top
     - GDS, floorplan C
     - +0.156 / +0.153
     - 0
     - +0.106 / +0.112 fast
     - 4,667 edges, 8,918 tracks soft
     - 0
     - r12 closes the keep-outs above the memories; r13 adds the view's symmetry; flat check: scan output path -0.086 ns
     - strip_census
   * - r14
     - r13 with scan chains out and back to the west edge
     - top
     - GDS
     - -0.176
     - -0.193
     - +0.096 fast
     - -
     - 0
     - evt_ready to u_fifo.held[8] behind five hold buffers; routed repair stopped after 3 rounds
     - partition_views
   * - r15
     - c74d83f
     - top
     - GDS
     - +0.090
     - 0
     - +0.088 fast
     - 3,909 edges, 7,392 tracks soft
     - 0
     - routed repair removed 11 hold buffers in 1 round; die 4,771.20 x 1,810.62 um
     - partition_views
   * - v1
     - adf5cd6 clean checkout (layouts of e4a5747 and 78b44b1)
     - top
     - timing through the views against flat timing
     - +0.436 / +0.466 across partitions
     - 0
     - +0.233 / +0.247 fast
     - -
     - -
     - views 30 to 45 ps worse for setup, 14 to 99 ps for hold
     - partition_views
   * - v2
     - d5e28ee (layouts r11 and r15)
     - top
     - timing through the views against flat timing
     - +0.216 / +0.215 across partitions
     - 0
     - +0.293 / +0.294 fast
     - -
     - -
     - within 1 ps at every corner and mode; flat check passes (+0.123 setup, +0.018 hold)
     - partition_views
   * - s6
     - 5c5471f, layout r11
     - partition
     - whole sign-off (32.5 min)
     - +0.503
     - 0
     - +0.127
     - none
     - 0
     - 29 checks passed; record failed (setup +0.503 against the recorded +0.221, wire length +3%)
     - partition_views
   * - s7
     - 1318d8f (figures of s6 recorded), layout r11
     - partition
     - whole sign-off (29.6 min)
     - +0.503
     - 0
     - +0.127
     - none
     - 0
     - SIGNOFF PASS; the saturate case changed while it ran, so s8 repeats it
     - partition_views
   * - t3
     - c74d83f, layouts r11 and r15
     - top
     - sign-off groups slack, power, routing, size, placement and others, for the record
     - +0.144
     - 0
     - +0.093
     - none
     - -
     - record failed on power (17.13 mW: the partition's report was being rewritten, so its power was left out) and wire length
     - partition_views
   * - s8
     - 16b350d, layout r11
     - partition
     - whole sign-off (22.7 min)
     - +0.503
     - 0
     - +0.127
     - none
     - 0
     - SIGNOFF PASS, 30 checks; mutants 27 of 30 and 19 of 20; IR drop 0.041% VDD
     - partition_views
   * - ci5
     - 965ad80
     - both
     - CI from a clean clone, empty HOME (13.2 min)
     - -
     - -
     - -
     - -
     - -
     - passed
     - -
   * - t4
     - 16b350d, layouts r11 and r15
     - top
     - whole sign-off (34.8 min)
     - +0.144
     - 0
     - +0.093 fast
     - none
     - 0
     - SIGNOFF OPEN: 30 checks passed, goal die_area_um2 8.6388e6 against at most 8.56e6 (listed); record 19 of 19; mutants 26/30 and 17/20; IR 0.054%
     - strip_census, partition_views
   * - k3
     - 16b350d, layout r11
     - partition
     - kit-update ECO on the derived kit (43 s)
     - +0.208
     - 0
     - +0.145 fast
     - none
     - 0
     - 4,974 banned flip-flops swapped, 11,903 nets routed again, 283 instances changed by the repair (0.8%); not signed off
     - -
   * - k4
     - 14226fe, layouts r15 and k3
     - top
     - kit-update ECO on the derived kit, stopped
     - -1.351 after the swap, +0.018 after two rounds
     - -57.308 after the swap, then 0
     - +0.099 fast
     - -
     - 0 after rounds 1 and 2; round 3 stopped at 362 to 792 violations
     - 3,328 flip-flops swapped, 9,795 nets routed again, 93 hold buffers removed in round 1; 2 electrical violations left
     - -
   * - ci6
     - 892528a
     - both
     - CI from a clean clone, empty HOME (10.4 min)
     - -
     - -
     - -
     - -
     - -
     - passed
     - -
   * - c3
     - 6ce66bb
     - both
     - make signoff from a clean clone, empty HOME (81.4 min)
     - +0.503 / +0.144
     - 0
     - +0.127 / +0.093
     - none
     - 0
     - layouts byte-identical to r11 and r15; partition SIGNOFF PASS, top SIGNOFF OPEN (die-area goal, listed); own checks ran, only the listed utilization fails
     - -
   * - k16
     - 7e7ddf9, layout r11
     - partition
     - kit-update ECO on the derived kit (about 1 min)
     - +0.138 (flow)
     - 0
     - +0.144 fast
     - none
     - 0
     - 4,974 twins (3,144 in place), 11 cells freed, 269 of 37,204 instances changed beyond the swaps (0.72%)
     - kit_eco
   * - e3
     - d29c905, layout k16
     - partition
     - whole ECO sign-off on the derived kit (22.9 min)
     - +0.246
     - 0
     - +0.144 fast
     - none
     - 0
     - SIGNOFF PASS: 30 checks passed; figures recorded
     - kit_eco
   * - k17
     - d29c905, layouts r15 and k16
     - top
     - kit-update ECO, stopped in round 1
     - -1.007 after the swap
     - -44.506
     - +0.103 fast
     - GRT-0232 in round 1
     - 0 after the swap
     - 272 cells freed; round 1 added 1,492 buffers and its reroute stopped on congestion
     - kit_eco
   * - k20
     - 4d79b95 less three rounds, layouts r15 and k16
     - top
     - kit-update ECO, two rounds, stopped
     - -0.131 after round 1
     - -0.437
     - +0.116 fast
     - none
     - 0 after round 1
     - 272 cells freed; round 1 added 92 buffers and 165 hold buffers, resized 244 cells, removed 73 hold buffers
     - kit_eco
   * - k21
     - as k20, every twin held
     - top
     - kit-update ECO, stopped after the swap
     - -1.372 after the swap
     - -60.868
     - +0.086 fast
     - none
     - 0 after the swap
     - 971 cells freed
     - kit_eco
   * - ci7
     - 1c1de6e
     - both
     - CI from a clean clone, empty HOME (11.8 min)
     - -
     - -
     - -
     - -
     - -
     - passed
     - -
   * - e4
     - 4d79b95, layout k16 with the GDS written without time stamps
     - partition
     - release run of the ECO configuration (about 10 min)
     - +0.246
     - 0
     - +0.144 fast
     - none
     - 0
     - SIGNOFF FAIL on record alone: the new goal figure had no row; 30 checks passed
     - kit_eco
   * - e5
     - d7ebdc0, layout k22 (DEF equal to k16)
     - partition
     - release run of the ECO configuration (9.7 min)
     - +0.246
     - 0
     - +0.144 fast
     - none
     - 0
     - SIGNOFF PASS: 31 checks passed, release bars included; IR 0.042%
     - kit_eco
   * - rel-tap
     - 7046f90, layout r11
     - partition
     - release run of the frozen configuration
     - +0.503
     - 0
     - +0.127 fast
     - none
     - 0
     - SIGNOFF PASS: 30 checks passed
     - -
   * - rel-top
     - 7046f90, layouts r11 and r15
     - top
     - release run of the frozen configuration
     - +0.144
     - 0
     - +0.093 fast
     - none
     - 0
     - SIGNOFF FAIL: 30 checks passed, goal die_area_um2 8.6388e6 against at most 8.56e6 (a release accepts no listed item)
     - -
   * - c4
     - 7046f90
     - both
     - make signoff from a clean clone, empty HOME, stopped in the top's ECO to free the machine
     - -
     - -
     - -
     - -
     - -
     - frozen DEF and GDS of both levels and the partition's ECO DEF byte-identical to the working build's; no sign-off ran
     - kit_eco
   * - k22
     - 4d79b95
     - partition
     - make kit-eco: the partition's ECO (about 1 min)
     - +0.138 (flow)
     - 0
     - +0.144 fast
     - none
     - 0
     - DEF byte-identical to k16; 269 of 37,204 changed beyond the swaps
     - kit_eco
   * - k23
     - 7046f90, layouts r15 and k22
     - top
     - make kit-eco-top: swap, three repair rounds, fill, GDS
     - +0.054 (flow)
     - 0
     - +0.094 fast
     - none
     - 0
     - 3,328 twins (1,420 in place), 272 cells freed; 983 of 17,530 changed beyond the swaps (5.61%, listed)
     - kit_eco
   * - rec-top
     - 7046f90, layout k23
     - top
     - ECO sign-off, figure groups only, --record
     - +0.053
     - 0
     - +0.097 fast
     - none
     - -
     - figures recorded; 382 cells added or removed by the sign-off's count
     - kit_eco
   * - f14
     - 7046f90, layouts k22 and k23
     - both
     - own checks of the ECO: census, equivalence, scan shift, flat timing on the derived kit
     - -0.255 flat
     - -0.444
     - -0.012 fast, flat
     - -
     - -
     - no banned instance; both levels proved equivalent to the frozen netlists; 24 chains shift with 0 wrong; flat timing misses (listed)
     - kit_eco
   * - e6
     - 7046f90, layouts k22 and k23
     - top
     - release run of the ECO configuration (9.9 min)
     - +0.053
     - 0
     - +0.097 fast
     - none
     - 0
     - SIGNOFF FAIL: 30 checks passed; goal die_area_um2 and clock slew at the typical corner (189.6 ps against 150 ps on 21 pins) failed, both listed; record 20 of 20; IR 0.067%
     - kit_eco
   * - ci8
     - 90aa206
     - both
     - CI from a clean clone, empty HOME (9.7 min)
     - -
     - -
     - -
     - -
     - -
     - passed
     - -
   * - r16
     - af07979
     - both
     - layout from the changed RTL (3.2 min)
     - +0.403 partition, +0.008 top (flow)
     - 0
     - +0.108 fast (flow)
     - none
     - 0
     - partition die 1.897 mm2 at 52%, over the goal of 1.88 mm2, so the outline was fixed (next row)
     - rtl_after_freeze
   * - r17
     - d526399
     - both
     - layout on the partition's frozen outline (3.1 min)
     - +0.402 partition, +0.008 top (flow)
     - 0
     - +0.108 fast (flow)
     - none
     - 0
     - partition 1,172.64 x 1,598.94 um at 52.5%; top 4,771.20 x 1,810.62 um at 48.6% (floorplan)
     - -
   * - s9
     - d526399, layout r17
     - partition
     - sign-off with --record, drc, lvs, mutants and gatesim left out
     - +0.501
     - 0
     - +0.115 fast
     - none
     - not run
     - SIGNOFF PARTIAL, 24 passed; 16 figures recorded
     - -
   * - t5
     - d526399, layout r17
     - top
     - sign-off with --record, drc, lvs, mutants and gatesim left out
     - +0.109
     - 0
     - +0.081 fast
     - none
     - not run
     - SIGNOFF PARTIAL, 24 passed, goal die_area_um2 open (listed); figures recorded
     - -
   * - k24
     - d526399
     - partition
     - make kit-eco: the partition's ECO
     - +0.252 (flow)
     - 0
     - +0.140 fast (flow)
     - none
     - 0
     - 5,005 swaps; 645 of 38,116 changed beyond them (1.69%); no clock pin over
     - kit_eco
   * - e7
     - d526399, layout k24
     - partition
     - ECO sign-off with --record, drc, lvs, mutants and gatesim left out
     - +0.343
     - 0
     - +0.139 fast
     - none
     - not run
     - SIGNOFF PARTIAL, 25 passed; 636 cells added or removed (goal 1,860)
     - -
   * - k25
     - b8d3013
     - top
     - make kit-eco: the top's ECO with the clock leaf step (17 min)
     - +0.137 (flow)
     - 0
     - +0.083 fast (flow)
     - none
     - 0
     - 3,330 swaps; 1,114 of 18,946 changed (5.88%, listed); clock slew 129 ps at sign-off; a split made one parent drive 9 clock buffers against the fanout limit of 8
     - kit_eco
   * - f15
     - b8d3013, layouts k24 and k25
     - both
     - flat timing and timing through the ECO views on the derived kit
     - +0.145 flat, +0.146 views
     - 0
     - +0.080 fast, both
     - -
     - -
     - views and flat agree within 1 ps at every corner and mode
     - partition_views
   * - k26
     - a2f878c
     - top
     - make kit-eco: the top's ECO, clock step with sibling nets for full parents (17 min)
     - +0.140 (flow)
     - 0
     - +0.083 fast (flow)
     - none
     - 0
     - 3,330 swaps; 1,139 of 18,946 changed (6.01%, listed); clock slew 129.9 ps and fanout within 8 at sign-off (clocks, electrical, slack passed)
     - kit_eco
   * - e8
     - a2f878c, layouts k24 and k26
     - top
     - ECO sign-off with --record, drc, lvs, mutants and gatesim left out
     - +0.161
     - 0
     - +0.081 fast
     - none
     - not run
     - SIGNOFF PARTIAL, 25 passed, goal die_area_um2 open (listed); 345 cells added or removed (goal 876); figures recorded
     - -
   * - ci9
     - e34c9de
     - both
     - CI from a clean clone, empty HOME (13.0 min)
     - -
     - -
     - -
     - -
     - -
     - passed
     - -
   * - c5
     - e34c9de
     - both
     - make signoff from a clean clone, empty HOME (135 min): both levels to GDS, the ECOs, sign-off of the four configurations and the own checks
     - +0.501 / +0.109 frozen, +0.343 / +0.161 ECO (partition / top)
     - 0
     - +0.115 / +0.081 frozen, +0.139 / +0.081 ECO, fast
     - none
     - 0
     - DEF, GDS and views byte-identical to r17, k24 and k26; wdet_tap and wdet_tap_eco SIGNOFF PASS; wdet_top and wdet_top_eco SIGNOFF FAIL on record (the tops' power rows from a partial record run) with the die-area goal open; own checks passed but the top's utilization and ECO change count (listed) and the frozen banned count against release 1.0's numbers (expectation updated, passed on the same build)
     - -
   * - rel11-tap
     - e34c9de, build of c5
     - partition
     - make release, frozen configuration
     - +0.501
     - 0
     - +0.115 fast
     - none
     - 0
     - SIGNOFF PASS, 29 checks
     - -
   * - rel11-tap-eco
     - e34c9de, build of c5
     - partition
     - make release, ECO configuration
     - +0.343
     - 0
     - +0.139 fast
     - none
     - 0
     - SIGNOFF PASS, 30 checks
     - -
   * - rel11-top
     - b5ae984 (record rows), build of c5
     - top
     - release run of the frozen configuration, with make release's command
     - +0.109
     - 0
     - +0.081 fast
     - none
     - 0
     - SIGNOFF FAIL: 29 checks passed, goal die_area_um2 8.6388e6 against at most 8.56e6 (listed)
     - -
   * - rel11-top-eco
     - b5ae984 (record rows), build of c5
     - top
     - release run of the ECO configuration, with make release's command
     - +0.161
     - 0
     - +0.081 fast
     - none
     - 0
     - SIGNOFF FAIL: 30 checks passed, goal die_area_um2 (listed); clock slew 129.9 ps; 345 cells added or removed
     - -
   * - ci10
     - 60f6fdf
     - both
     - CI from a clean clone, empty HOME (11.6 min)
     - -
     - -
     - -
     - -
     - -
     - passed
     - -
   * - dev_func4
     - 499d3ba
     - top
     - sign-off lock, design, bench, mutants, coverage on the configuration stations and the event output stage
     - -
     - -
     - -
     - -
     - -
     - all passed; the top's surviving mutant is bit 18 of FIFO_DROPS
     - rtl_after_freeze
   * - n1 census
     - 499d3ba
     - top
     - strip census of the new netlist in floorplan C (189.00 um), against the same census of release 1.1 (c5's build)
     - -
     - -
     - -
     - global route with overflow allowed
     - -
     - median 557 to 500 nets, configuration class 140 to 108
     - strip_census
   * - n3
     - 499d3ba
     - top
     - outline A (45 rows, 170.10 um), no padding: flow to detailed routing
     - +0.957 placed, +0.286 global route, +0.137 routed
     - 0
     - -0.008 fast (routed, before the routed repair)
     - 8,549 gcell edges over by 13,140 tracks, 70 with more wires than free tracks
     - 0 router violations (647 s)
     - die 8.549 mm2, 57.4%
     - strip_census
   * - n4
     - 2d4b69b
     - top
     - outline A with the padding and the clock margin
     - +0.947 placed
     - -
     - -
     - global route stopped: 278 nets against 201 tracks at the west end
     - -
     - -
     - strip_census
   * - n5
     - 2d4b69b
     - top
     - outline A, bus pins on the south edge: flow to GDS
     - +0.911 placed, +0.173 routed repair
     - 0
     - +0.107 fast
     - 8,332 gcell edges over by 15,673 tracks, all with free tracks
     - 0 (64 s)
     - rejected: AHB-Lite belongs on the west edge (review)
     - strip_census
   * - n7, n8
     - 2d4b69b and after
     - top
     - outline A, west pins beside the memory, rows above the memory's west 300 um, then all of it, free of cells
     - +0.702, +0.602 placed
     - -
     - -
     - global route stopped: 396 against 290, 976 against 881
     - -
     - -
     - strip_census
   * - n9, variants a to e
     - 833f46b before its commit
     - top
     - outline B (channels 10.08 um, 48 rows): padding; memory straps halved; pins beside the memory; both; no padding; no clock margin
     - +0.86 to +0.95 placed
     - -
     - -
     - stopped at the west end (336 to 380 nets against 265 to 275 tracks) but without the padding (5,578 edges over by 8,107 tracks)
     - -
     - the padding tips the west end
     - strip_census
   * - variants h, j
     - 833f46b before its commit
     - top
     - outline C: the west memory set 20.16, then 17.76 um in beside a cell-free column
     - +0.857, +0.908 placed; +0.688, +0.743 routed
     - 0
     - -
     - all gcell edges with free tracks (9,144 and 10,395 tracks over)
     - 1 and 0 router violations
     - j: die 8.559 mm2, 56.7%
     - strip_census
   * - n13
     - 9d2a37f, 03a2f37
     - top
     - outline C as built (inset 17.28 um, loader's answer registers): flow to GDS and the floorplan check
     - +0.983 placed, +0.703 global route, +0.317 routed repair (flow)
     - 0
     - +0.141 fast (flow)
     - 7,903 gcell edges over by 10,739 tracks, all with free tracks
     - 0 router, 0 antenna
     - 3,920 banned cells; a short reading of the final DEF finds no cell on the site right of any of them (keep-out edges not read); floorplan check passed
     - strip_census
   * - a5
     - 03a2f37
     - top
     - make kit-eco: the top's ECO on outline C
     - +0.073 (flow)
     - 0
     - +0.145 fast (flow)
     - none
     - 0
     - 3,920 swaps; 104 of 19,605 changed (0.53%); clock pins at most 74.5 ps at the typical corner, no clock step needed
     - kit_eco
   * - rec12-top
     - 9d2a37f
     - top
     - sign-off without drc, lvs, rtl, gatesim, mutants, with --record
     - +0.419
     - 0
     - +0.138
     - none
     - not run
     - levels failed (the partition's run predates the loader change), goals on the pending die-area row (removed); record rows written
     - -
   * - rec12-top-eco
     - 9d2a37f
     - top ECO
     - as rec12-top, on the derived kit
     - +0.053
     - 0
     - +0.143
     - none
     - not run
     - power, ir and levels without the partition's ECO run; record rows written but power (release 1.1's row kept)
     - -
   * - c6
     - 03a2f37
     - both
     - make signoff from a clean clone, empty HOME (114 min): both levels to GDS, the ECOs, sign-off of the four configurations and the own checks
     - +0.501 / +0.419 frozen, +0.343 / +0.053 ECO (partition / top)
     - 0
     - +0.115 / +0.138 frozen, +0.139 / +0.143 ECO, fast
     - none
     - 0
     - wdet_tap, wdet_top, wdet_tap_eco and wdet_top_eco SIGNOFF PASS (29, 30, 30 and 31 checks); every own check passed; top die 8.5595 mm2, 57.3% at the floorplan; top ECO 104 of 19,605 changed (0.53%)
     - -
   * - rel12
     - 03a2f37, build of c6
     - all four
     - make release (27 min)
     - as c6
     - 0
     - as c6
     - none
     - 0
     - four SIGNOFF PASS with the release bars
     - -
   * - ci11
     - b1f4e44
     - both
     - CI from a clean clone, empty HOME (20.0 min, beside c6)
     - -
     - -
     - -
     - -
     - -
     - passed
     - -
   * - ci12
     - c3a8c51
     - both
     - CI from a clean clone, empty HOME (10.9 min)
     - -
     - -
     - -
     - -
     - -
     - passed
     - -
   * - sp1
     - 6a44fc0
     - partition
     - spare stage, 32 groups, to final
     - +0.441 (flow)
     - 0
     - +0.128 (flow)
     - none
     - not run
     - 32 groups, 608 cells; spare census: classifier band 597 um from a spare flop
     - spare_cells
   * - sp2
     - 5e6c422
     - partition
     - spare stage, 40 groups, to the kit-update ECO
     - +0.438 (flow), ECO +0.266
     - 0
     - +0.308 slow (flow)
     - none
     - not run
     - 40 groups, 760 cells, 1.91% of the cell area; ECO 868 of 39,112 (2.22%)
     - spare_cells
   * - s3-tap
     - 5e6c422
     - partition
     - whole sign-off, frozen and ECO configurations (own --out)
     - +0.531 frozen, +0.370 ECO
     - 0
     - +0.115, +0.141
     - none
     - 0
     - every check passed but record (power 29.79 against 28.69 mW of release 1.2, 3.9%); record rows then written (rec13_tap, rec13_tap_eco)
     - spare_cells
   * - logic-top
     - 6a44fc0
     - top
     - sign-off structure with an allow entry for the spares
     - -
     - -
     - -
     - -
     - -
     - the entry matches no finding and fails; no entry kept
     - spare_cells
   * - t6
     - 5e6c422
     - top
     - spares on the 40-group partition, to the kit-update ECO
     - +0.389 frozen, +0.163 ECO (sign-off, rec13_top and rec13_top_eco)
     - 0
     - +0.128, +0.129
     - none
     - not run
     - the worst paths long strip nets (settings read, answer chain, distributor to u_tap3)
     - thin_paths
   * - t7
     - c35c482
     - top
     - the first layout constraints (output stages and answer registers)
     - +0.073 frozen (flow)
     - 0
     - +0.135 fast (flow)
     - none
     - not run
     - room check: 342 of 3,913 banned cells crowded, after repair mirrored 1,277 of them
     - thin_paths
   * - t8
     - 7bc3f89
     - top
     - padded cells turned back before legalization
     - +0.315 frozen, +0.066 ECO (sign-off, rec13b)
     - 0
     - +0.102, +0.117
     - none
     - not run
     - room check: 3,963 banned cells, none crowded; worst the distributor's previous-line data to u_tap3
     - thin_paths
   * - t9
     - 421abea
     - top
     - settings read, stations and partition pins in the layout constraints
     - +0.215 frozen, +0.109 ECO (sign-off)
     - 0
     - +0.135, +0.136
     - none
     - not run
     - room check: 3,915, none crowded; ECO 391 of 20,285 (1.93%); the same layouts as c7
     - thin_paths
   * - ke13
     - e898c1f, build of c6
     - both
     - kit-update ECO with the old and the one-tail script on release 1.2's base, and with forced sizing and clock rounds
     - as c6
     - 0
     - as c6
     - none
     - not run
     - byte-identical DEFs, netlists, databases, GDS, reports and figures
     - kit_eco
   * - c7
     - 8bbf3f1
     - both
     - make signoff from a clean clone, empty HOME (107 min): both levels with spare cells to GDS, the ECOs, sign-off of the four configurations and the own checks
     - +0.531 / +0.215 frozen, +0.370 / +0.109 ECO (partition / top)
     - 0
     - +0.115 / +0.135 frozen, +0.141 / +0.136 ECO
     - none
     - 0
     - four SIGNOFF PASS (29, 30, 30 and 31 checks); exit 2: the frozen banned-cell census against release 1.2's counts, which passed on the same build with the counts updated (027d67b); every other own check passed
     - spare_cells
   * - rel13
     - 8bbf3f1, build of c7
     - all four
     - make release (28.6 min)
     - as c7
     - 0
     - as c7
     - none
     - 0
     - four SIGNOFF PASS with the release bars
     - -
   * - ci13
     - 731695f
     - both
     - CI from a clean clone, empty HOME (27.9 min, beside c7)
     - -
     - -
     - -
     - -
     - -
     - passed
     - -
   * - ci14
     - e4e31ba
     - both
     - CI from a clean clone, empty HOME (12.8 min)
     - -
     - -
     - -
     - -
     - -
     - passed
     - -
   * - m1
     - 911dab3 (draft stage)
     - top ECO
     - metal-only ECO trial of the drop mark on c7's kit-updated top
     - +0.099 (own session, derived kit)
     - 0
     - +0.137 fast; +1.225 at B_DIN[5]
     - none
     - 0 (router)
     - 15 nets routed, 3,817 um, components and fill unchanged; not signed off
     - metal_only_eco
   * - ci15
     - 112adbc
     - both
     - CI from a clean clone, empty HOME (14.0 min)
     - -
     - -
     - -
     - -
     - -
     - passed; its log shows the model fault test unable to write its logs, which let it pass unread (fixed in ef9879c)
     - -
   * - ci16
     - ef9879c
     - both
     - CI from a clean clone, empty HOME (12.8 min)
     - -
     - -
     - -
     - -
     - -
     - passed
     - -
   * - mk1
     - 9447321
     - top ECO
     - ``make meco`` on the build of c7's sources: the change list on the
       kit-updated top, its GDS and the patched RTL's synthesis
     - +0.099 (own session, derived kit)
     - 0
     - +0.137 fast
     - none
     - 0 (router)
     - 0 instances changed, 23,079 fill cells kept, 15 nets routed, 3,817.3 um
     - metal_only_eco
   * - mk1-a, mk1-f, mk1-d
     - 9447321
     - top ECO
     - sign-off of ``wdet_top_meco`` in three parts: logic, layout and
       timing; function groups; DRC
     - +0.108
     - 0
     - +0.136 fast
     - -
     - 0 (mk1-d, 67 min)
     - every group passed but ``levels`` in mk1-a (the partition's ECO report
       was a partial run's; passed after a whole ``wdet_tap_eco`` run);
       mutants 90.0% and 90.0%
     - metal_only_eco
   * - ant1
     - 9447321
     - top ECO
     - the kit's antenna deck without its diode credit, by hand, on the
       metal-only ECO's GDS with the four partitions (45 min)
     - -
     - -
     - -
     - -
     - 0
     - no antenna violation at any layer
     - -
   * - c8
     - 7a8d882
     - both
     - ``make signoff`` from a clean clone, empty HOME (118 min), the
       metal-only ECO included
     - tap +0.531, ECO +0.370; top +0.215, ECO +0.109, metal-only +0.108
     - 0
     - tap +0.115, ECO +0.141; top +0.135, ECO +0.136, metal-only +0.136
     - none
     - 0
     - five SIGNOFF PASS (29, 30, 30, 31, 31 checks); every own check passed;
       exit 0; final DEF and GDS of both levels and both kits equal c7's
     - metal_only_eco
   * - rel14
     - 7a8d882 (clone fast-forwarded to 864ed26 while it ran)
     - both
     - ``make release`` on c8's build (34 min)
     - as c8
     - 0
     - as c8
     - none
     - 0
     - five SIGNOFF PASS with the release bars, exit 0
     - -
   * - ci17
     - 864ed26
     - both
     - CI from a clean clone, empty HOME (18.7 min, beside c8)
     - -
     - -
     - -
     - -
     - -
     - passed
     - -
   * - ci18
     - c3a0f7e
     - both
     - CI from a clean clone, empty HOME (12.8 min)
     - -
     - -
     - -
     - -
     - -
     - passed
     - -
   * - r12
     - 03a2f37
     - both
     - ``make layout`` of release 1.2 in a clean clone (5 min), for the margin record
     - -
     - -
     - -
     - -
     - -
     - -
     - margin_1p3
   * - mg1 to mg7
     - 03a2f37 and 4fc0101
     - top
     - release 1.2 (r12) against release 1.3 (c8): flat timing, the top's sign-off timing, worst paths in both timings, the two extractions, and trial layouts of the top without spares, without layout margins, with release 1.2's netlists and with a routed-repair margin of 0.3 ns
     - 1.2 +0.347 flat, +0.419 sign-off; 1.3 +0.098 flat, +0.215 sign-off
     - -
     - -
     - -
     - not run
     - -
     - margin_1p3
   * - cc1
     - 4fc0101 with the class-write case
     - top bench
     - the ``queues`` run on hand-planted copies of the RTL: the cancelling compare inverted at every stage and at stage 8, and bit 4 of tap 1's stage 10 stuck at 0
     - -
     - -
     - -
     - -
     - -
     - every planted copy fails, the RTL passes with seeds 1 to 7
     - class_cancel
   * - cc2
     - 4fc0101 with the class-write case
     - both
     - sign-off groups design, bench, coverage and mutants
     - -
     - -
     - -
     - -
     - -
     - partition 27 of 30 and 18 of 20, top 28 of 30 and 18 of 20; partition survivor 107 and top survivor 7 caught
     - class_cancel
   * - fd1
     - 4fc0101 with the long ``fifo_full``
     - top bench
     - ``fifo_full`` on copies of the RTL with bit 18 of ``FIFO_DROPS`` stuck at 0 and at 1
     - -
     - -
     - -
     - -
     - -
     - both copies fail, the RTL passes (265,615 drops at the full FIFO)
     - fifo_drops
   * - fd2
     - 4fc0101 with the long ``fifo_full``
     - both
     - sign-off groups design, bench and gatesim at both levels, and coverage and mutants at the top
     - -
     - -
     - -
     - -
     - -
     - all passed; gatesim 43 s longer at the top and 60 s at the partition
     - fifo_drops
   * - fd3
     - 1533a85
     - top, metal-only ECO
     - ``make meco-sources``, then the sign-off groups design and bench of ``wdet_top_meco`` (37 s)
     - -
     - -
     - -
     - -
     - -
     - twelve of twelve runs passed on the patched copy
     - fifo_drops
   * - pw0 to pw3
     - 4fc0101 with the power targets
     - both
     - power of the final netlists of c8's build at three corners, on the workload and on the densest case; pw0 by hand, pw1 the first ``make power-corners`` (31 min), pw2 the planted-input tests of its activity checks, pw3 a clean rerun (27 min) with the same tables
     - -
     - -
     - -
     - -
     - -
     - typical corner, workload, frozen chip 179.8 mW; highest 332.5 mW (kit-update ECO, densest case, fast corner)
     - power_corners
   * - ci19
     - 1533a85
     - both
     - CI from a clean clone, empty HOME (24 min, beside c9)
     - -
     - -
     - -
     - -
     - -
     - passed
     - -
   * - c9
     - 1533a85
     - both
     - ``make signoff`` from a clean clone, empty HOME (104 min); release 1.5
     - top +0.215 frozen, +0.109 kit-update ECO, +0.108 metal-only ECO; flat +0.098
     - 0
     - top +0.135 frozen, +0.136 after both ECOs; flat +0.121
     - -
     - 0
     - five SIGNOFF PASS (29, 30, 30, 31, 31 checks); every own check passed; final DEF and GDS of both levels and both ECOs equal c8's
     - -
   * - pw4
     - 76b9115
     - both
     - ``make power-corners`` on c8's build, whose layouts c9 rebuilt byte for byte (14 min at four jobs)
     - -
     - -
     - -
     - -
     - -
     - tables equal pw3's
     - power_corners
   * - rel15
     - 81d5a33
     - both
     - ``make release`` on c9's build (39 min)
     - as c9
     - 0
     - as c9
     - none
     - 0
     - five SIGNOFF PASS with the release bars, exit 0; ``make records`` after it at 88962c9 wrote the same records
     - -
   * - ci20
     - aa5290a
     - both
     - CI from a clean clone, empty HOME (19 min)
     - -
     - -
     - -
     - -
     - -
     - passed
     - -
   * - pr1
     - 96112a0
     - both
     - ``make signoff`` from a clean clone, drop mark in the sources (stopped after the sign-off's first results)
     - top kit-update ECO -0.233 (``u_merger`` queue word to ``out_event[30]``)
     - -
     - -
     - -
     - -
     - partitions SIGNOFF PASS; top ``gatesim`` failed on the shared-unit assertion from every start; record of the partition power 29.79 mW again
     - rtl_after_freeze
   * - ci21
     - c66f60d
     - both
     - CI from a clean clone, empty HOME
     - -
     - -
     - -
     - -
     - -
     - failed: the sign-off's ``design`` allows twelve bench runs, the bench listed sixteen
     - -
   * - c10
     - bb4f100
     - both
     - ``make signoff`` from a clean clone (stopped after the ECOs and the first sign-off results)
     - top kit-update ECO +0.028 (flow's own timing)
     - 0
     - -
     - -
     - 0
     - top kit-update ECO left 4 clock pins at 0.354 ns of slew (line number bits moved towards the merger); partition ``gatesim`` failed on the merger's assertion from start seed 2
     - rtl_after_freeze
   * - t1
     - d083bf6
     - both
     - ``make kit-eco`` in the working build
     - -
     - -
     - -
     - -
     - 1,010 (extraction faults)
     - partition ECO clean; top ECO route 5, 120, 806 and 3,068 violations on seeds 1 to 4, then extraction stopped
     - -
   * - c11
     - e68a140
     - both
     - ``make signoff`` from a clean clone (top ECO as t1)
     - partition +0.247, top frozen as t1
     - 0
     - -
     - -
     - 0
     - frozen partition 28 checks passed, record failed on the new figures; frozen top passed every group it ran before the ECO stopped
     - -
   * - ci22
     - e68a140
     - both
     - CI from a clean clone, empty HOME (11 min)
     - -
     - -
     - -
     - -
     - -
     - passed
     - -
   * - t2
     - 540b336
     - top
     - ``make kit-eco-top`` in the working build, on t1's frozen layouts
     - +0.021 (flow's own timing)
     - 0
     - -
     - -
     - 0
     - the router's second call closed the route; clock pins at most 0.078 ns of slew
     - -
   * - rec1
     - 0077bbb
     - both
     - ``signoff --record`` on the working build, whose final DEF and GDS equal c11's and, after the ECO, t2's: the partitions in full runs, the tops without drc, lvs, mutants and gatesim
     - partition +0.247 frozen, +0.210 ECO; top +0.354 frozen, +0.061 ECO
     - 0
     - +0.122, +0.137, +0.139, +0.136
     - -
     - 0
     - partitions SIGNOFF PASS (30 and 31 checks with the lock); 16, 17, 17 and 18 figures written to ``runs/signoff.csv``
     - kit_eco
   * - pw5
     - c5db157
     - both
     - ``make power-corners`` on the working build (layouts equal c12's)
     - -
     - -
     - -
     - -
     - -
     - typical corner, workload, frozen chip 177.5 mW; highest 329.8 mW (kit-update ECO, densest case, fast corner)
     - power_corners
   * - c12
     - 0077bbb
     - both
     - ``make signoff`` from a clean clone, empty HOME (70 min); release 1.6
     - partition +0.247 frozen, +0.210 ECO; top +0.354 frozen, +0.061 ECO; flat +0.234 frozen, +0.025 ECO
     - 0
     - partition +0.122, +0.137; top +0.139, +0.136; flat +0.126, +0.137
     - -
     - 0
     - four SIGNOFF PASS (29, 30, 30 and 31 checks); own checks passed except utilization (listed), the banned census's expected counts (then those of release 1.5) and the four-state run (manager's ``hready`` open), both of which pass on c12's build at 5d1bd14; final DEF and GDS equal the working build's
     - kit_eco
   * - rel16
     - 5d1bd14
     - both
     - ``make release`` on c12's build (19 min), then ``make records``
     - as c12
     - 0
     - as c12
     - none
     - 0
     - four SIGNOFF PASS with the release bars, exit 0; ``check-banned-frozen`` and ``xprop-top`` passed there before it
     - -
   * - ci23
     - b43c8d9
     - both
     - CI from a clean clone, empty HOME (15 min, beside rel16)
     - -
     - -
     - -
     - -
     - -
     - passed
     - -
   * - ci24
     - bcfaad9
     - both
     - CI from a clean clone, empty HOME (10 min)
     - -
     - -
     - -
     - -
     - -
     - passed
     - -
   * - pwtry32
     - 5d1bd14
     - partition
     - ``signoff run`` of the power group alone on c12's build, signoff 1.6d, to try the power tool row again (3 min)
     - -
     - -
     - -
     - -
     - -
     - power passed at 29.01 mW with 16.80 mW of registers, the double count again, so the tool row stays
     - -
   * - ci25
     - 054c51b
     - both
     - CI from a clean clone, empty HOME (10 min)
     - -
     - -
     - -
     - -
     - -
     - passed
     - -
   * - ci26
     - ff4d6ba
     - both
     - CI from a clean clone, empty HOME (10 min)
     - -
     - -
     - -
     - -
     - -
     - passed
     - -
   * - ci27
     - b9ffd30
     - both
     - CI from a clean clone, empty HOME (19 min); the top's mutants group
       catches 93.3% of all and 90.0% of control mutants, the bench group
       passes 16 of 16 with ``other_subordinates`` in ``config_traffic``
     - -
     - -
     - -
     - -
     - -
     - passed
     - -
