Runs
====

One row for each run that decided something. Slack is at the slow corner with
the 5% derates, the setup uncertainty and the SRAMs' 10% derate; up to
placement with ideal clocks, from the first routing on with the built tree and
extracted parasitics. Hold is at the fast corner. Area is the design area that
the placer reports, SRAMs included; at the top it includes the partitions.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - First synthesis, 8 ways
     - b2e0137
     - shard / sequencer / top
     - synthesis
     - +3 / +7 / +22 (estimate)
     - 
     - not run
     - 
     - 
     - 8,203 / 6,743 / 3,118
   * - First synthesis, 12 ways
     - b2e0137
     - shard / sequencer / top
     - synthesis
     - -6 / +7 / +22 (estimate)
     - 
     - not run
     - 
     - 
     - 11,231 / 6,743 / 3,118
   * - Placement, 8 ways
     - dee3597
     - shard / sequencer / top
     - placement, top global route
     - +49.9 / +55.7 / +77.3
     - 0 / 0 / 0
     - not run
     - 12 (top)
     - not run
     - 
   * - Placement, 12 ways
     - 8339afa
     - shard / sequencer / top
     - placement, top global route
     - +72.5 / +55.7 / +53.2 (top after global route +25.7)
     - 0 / 0 / 0
     - not run
     - 2 (top)
     - not run
     - 11,963 / 7,656 / 93,005
   * - First routing, 12 ways (*First routing and sign-off at 12 ways*)
     - 63cd197
     - shard / sequencer / top
     - GDS / GDS / global route
     - +18.2 / +13.5 / -391.2 (global-route estimate)
     - 0 / 0 / -344,000
     - +7.8 / +7.7 / -13.6
     - 0 / 34 / 7
     - 0 / 0 / not routed
     - 12,335 / 8,080 / not routed
   * - Frozen outline, sign-off (*Sign-off on the frozen outline*)
     - a7e6a9f
     - shard / sequencer / top
     - GDS, sign-off / GDS, sign-off / GDS, sign-off
     - +9.4 / +0.5 / +3.6
     - 0 / 0 / 0
     - +11.3 / +12.2 / +0.2
     - 0 / 3 / 0
     - 0 / 0 / 0
     - 12,362 / 8,101 / 85,756
   * - Sequencer at 40.014 um, queues in two stacks, frozen RTL (*Sequencer at its 63% sizing*)
     - fb80b14
     - sequencer
     - GDS, sign-off (record check against the 46 um figures failed)
     - +25.2 (sign-off +28.9)
     - 0
     - +6.8 (sign-off +6.0)
     - 0
     - 0
     - 8,024
   * - Sequencer at 44.010 um on the merged RTL (*Sequencer at its 63% sizing*)
     - e23768e
     - sequencer
     - GDS, sign-off PASS
     - +24.8 (sign-off +27.7)
     - 0
     - +11.5 (sign-off +11.5)
     - 0
     - 0
     - 9,230
   * - Top closure, east strip (*Top closure*)
     - ae40b45
     - top
     - GDS, sign-off checks
     - +21.3 (sign-off +13.6)
     - 0
     - +4.4 (sign-off +9.3)
     - 0
     - 0
     - 84,508
   * - Top IR drop, M7 pairs every 5.4 um (*Top IR drop*)
     - 807a7d1
     - top
     - GDS, whole sign-off
     - +25.1 (sign-off +21.4)
     - 0
     - +10.0 (sign-off +9.8)
     - 0
     - 0
     - 
   * - Release 1.0, M7 pair over each shard's centre (*Top IR drop*, *Release 1.0*)
     - 43a889f
     - shard / sequencer / top
     - GDS, whole sign-off, SIGNOFF PASS at every level
     - +9.4 / +24.8 / +20.5 (sign-off +8.6 / +27.7 / +19.0)
     - 0 / 0 / 0
     - +11.3 / +11.5 / +10.0 (sign-off +11.2 / +11.5 / +9.7)
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 
   * - Shard clock pins sized in the ECO stage, trial on a copy of the release layout (*Port-register skew and hand-off pessimism*)
     - 63425b6 with the ECO change
     - top
     - final, sign-off timing checks
     - +20.4 (sign-off +18.8, flat +19.5)
     - 0
     - +10.0 (sign-off +9.7, flat +10.0)
     - 0 (route stage unchanged)
     - 0
     - 
   * - M9 straps stop at the die's edge (*Shapes outside the outline*)
     - 39f1415
     - top
     - GDS, sign-off grid, ir and drc only
     - +20.5 (unchanged, sign-off not run)
     - 0
     - +10.0 (unchanged, sign-off not run)
     - 0
     - 0
     - 

   * - Hold attempt 1: margins from the recorded gaps, 10 ps minimum budgets (*Hold buffers and the sequencer's area*)
     - a7a51d1 with the flow change
     - shard / sequencer / top
     - GDS, not signed off
     - +12.8 / +23.1 / +15.2
     - 0 / 0 / 0
     - +10.7 / +2.8 / -3.9
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 12,331 / 9,018 / 85,512
   * - Hold attempt 2: no padding, delay cells for hold (*Hold buffers and the sequencer's area*)
     - 57901af
     - shard / sequencer / top
     - GDS, whole sign-off of each level (PASS)
     - +14.8 / +25.6 / +15.2 (sign-off +15.7 / +34.2 / +15.5)
     - 0 / 0 / 0
     - +9.1 / +2.5 / +1.8 (sign-off +7.2 / +2.7 / +1.4)
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 12,293 / 8,891 / 85,303
   * - Hold attempt 3: placer's buffering dropped, BUFx8 leaves (*Hold buffers and the sequencer's area*)
     - 57901af with the flow change
     - shard / sequencer / top
     - GDS, not signed off
     - +13.4 / +20.0 / -6.8
     - 0 / 0 / 
     - +6.7 / +6.0 / +5.0
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 12,267 / 8,869 / 85,332
   * - Final layouts of Release 1.1, whole sign-off with record
     - 54bd991
     - shard / sequencer / top
     - GDS, whole sign-off of each level
     - +14.8 / +25.6 / +12.7 (sign-off +15.7 / +34.2 / +13.1)
     - 0 / 0 / 0
     - +9.1 / +2.5 / +5.4 (sign-off +7.2 / +2.7 / +3.1)
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 12,293 / 8,891 / 85,302
   * - Release 1.1: make signoff from a clean checkout, then the release bars (*Release 1.1*)
     - 73da158
     - shard / sequencer / top
     - GDS, whole sign-off and release bars, SIGNOFF PASS at every level in both
     - +14.8 / +25.6 / +12.7 (sign-off +15.7 / +34.2 / +13.1, flat +8.9)
     - 0 / 0 / 0
     - +9.1 / +2.5 / +5.4 (sign-off +7.2 / +2.7 / +3.1, flat +4.9)
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 12,293 / 8,891 / 85,302
   * - 8-way shard arrangements (*The 8-way derivative's first full pass*)
     - 836341c
     - shard, eight arrangements
     - global route
     - +44.3 to +66.2 (placed)
     - 0
     - not run
     - 0 to 19 (chosen 0)
     - not run
     - 13,176 (die)
   * - 8-way sequencer arrangements (*The 8-way derivative's first full pass*)
     - 1b97830
     - sequencer, four arrangements
     - global route, final for three
     - +19.0 / +38.0 / +50.7 (final), chosen +50.7
     - 0
     - +7.2 / +3.9 / +2.0
     - 0 or 3 (chosen 0)
     - 0
     - 12,577 (die)
   * - 8-way first full pass (*The 8-way derivative's first full pass*)
     - 65c732a
     - shard / sequencer / top at 8 ways
     - GDS, whole sign-off, target checks
     - +34.0 / +19.8 / +8.4 (sign-off +39.7 / +26.6 / +7.1, flat +10.7)
     - 0 / 0 / 0
     - +3.2 / +3.4 / +3.0 (sign-off +2.9 / +3.6 / +1.1, flat +1.3)
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 13,176 / 12,577 / 90,168 (die)
   * - Released rebuild after the derivative (*The 8-way derivative's first full pass*)
     - e0dfecb
     - shard / sequencer / top at 12 ways
     - GDS, whole sign-off
     - sign-off +15.7 / +34.2 / +13.1
     - 0 / 0 / 0
     - sign-off +7.2 / +2.7 / +3.1
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 12 files as Release 1.1, byte for byte
   * - Release 1.2, 12 ways (*Release 1.2*)
     - 4d0716b
     - shard / sequencer / top at 12 ways
     - GDS, whole sign-off at the release bars, target checks, hand-off
     - sign-off +15.7 / +34.2 / +13.1, flat +8.9
     - 0 / 0 / 0
     - sign-off +7.2 / +2.7 / +3.1, flat +4.9
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 12 files as Release 1.1, byte for byte
   * - Release 1.2, 8 ways (*Release 1.2*)
     - 4d0716b
     - shard / sequencer / top at 8 ways
     - GDS, whole sign-off at the release bars, target checks, hand-off
     - sign-off +39.7 / +26.6 / +7.1, flat +10.7
     - 0 / 0 / 0
     - sign-off +2.9 / +3.6 / +1.1, flat +1.3
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 13,176 / 12,577 / 90,168 (die)
   * - 1.4 GHz grade, before any change (*The 1.4 GHz grade*)
     - dc9c3fd
     - Release 1.2 8-way layouts at 0.714 ns
     - timing only
     - -85.0 / -98.8 / -110.9, flat -108.3
     - -41,304 / -132,237 / -38,486
     - +3.3 / +3.6 / +3.0, flat +1.3
     - 
     - 
     - 
   * - 1.4 GHz grade, trial (*The 1.4 GHz grade*)
     - 5d17ab0
     - shard / sequencer
     - clock tree, global route (shard), GDS (sequencer)
     - +26.1 / +5.0 (flow)
     - 0 / 0
     - not run
     - 1 / 0
     - not run
     - 69.4% / 69.3% utilization after the tree
   * - 1.4 GHz grade, sign-off (*The 1.4 GHz grade*)
     - f859fe2, b14973e
     - shard / sequencer / top at 0.714 ns
     - GDS, whole sign-off, target checks
     - sign-off +8.8 / +2.9 / +11.4, flat +14.3
     - 0 / 0 / 0
     - sign-off +1.7 / +6.0 / +7.0, flat +6.6
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 13,176 / 12,577 / 90,168 (die)
   * - Main reset at the request ports, 12 ways (*Main reset at the request ports*)
     - aae9ce9
     - shard / sequencer / top at 12 ways
     - GDS, sign-off (partitions at the release bars, top recording its figures), target checks, hand-off
     - sign-off +15.7 / +34.2 / +6.8, flat +8.6
     - 0 / 0 / 0
     - sign-off +7.2 / +2.7 / +6.5, flat +4.9
     - 0 / 0 / 0
     - 0 / 0 / 0
     - partitions as Release 1.1, byte for byte; 107,462 (die)
   * - Main reset at the request ports, 8 ways (*Main reset at the request ports*)
     - aae9ce9
     - shard / sequencer / top at 8 ways
     - GDS, sign-off (partitions at the release bars, top recording its figures), target checks, hand-off
     - sign-off +39.7 / +26.6 / +10.0, flat +8.6
     - 0 / 0 / 0
     - sign-off +2.9 / +3.6 / +4.2, flat +4.6
     - 0 / 0 / 0
     - 0 / 0 / 0
     - partitions as Release 1.2, byte for byte; 90,168 (die)

Records:

- *First synthesis and the choice of WAYS*
- *Placement at 12 ways*
- *Latency measurement*
- *First routing and sign-off at 12 ways*
- *Outline at RTL freeze*
- *Sign-off on the frozen outline*
- *Sequencer at its 63% sizing*
- *Top closure*
- *Top IR drop*
- *Flat timing on the final layouts*
- *Shard mutants by the top testbench alone*
- *Sign-off on the final layouts*
- *Release 1.0*
- *Port-register skew and hand-off pessimism*
- *Shapes outside the outline*
- *Hold buffers and the sequencer's area*
- *The shard's own testbench*
- *Release 1.1*
- *The 8-way derivative's first full pass*
- *Hold margins of the derivative*
- *Release 1.2*
- *The 1.4 GHz grade*
- *Main reset at the request ports*

Pictures of the placed levels are ``wheel_shard_placed.png``,
``expiry_sequencer_placed.png`` and ``ferret_tmr_placed.png``, of the routed
levels ``wheel_shard_routed.png``, ``expiry_sequencer_routed.png`` and
``ferret_tmr_routed.png``, the partitions' of the layouts of Release 1.1
(commit 73da158) and the top's of commit aae9ce9, whose partitions are the
same. ``ferret_tmr_congestion.png`` is the top's congestion after global
route at aae9ce9, and ``expiry_sequencer_congestion.png`` the sequencer's at
44.010 um (commit e23768e), both drawn by ``flow/congestion_map.py``.

The derivative's pictures carry its level names: ``wheel_shard_w8_placed.png``,
``expiry_sequencer_w8_placed.png`` and ``ferret_tmr_w8_placed.png``,
``wheel_shard_w8_routed.png``, ``expiry_sequencer_w8_routed.png`` and
``ferret_tmr_w8_routed.png``, and the congestion maps
``ferret_tmr_w8_congestion.png``, ``expiry_sequencer_w8_congestion.png`` and
``wheel_shard_w8_congestion.png``, all of the first full pass (the layouts
of commit bd56b02, drawn at 65c732a) but for the top's routed picture and
congestion map, which are of commit aae9ce9.

The grade's pictures carry its level names: ``wheel_shard_w8_1400_placed.png``,
``expiry_sequencer_w8_1400_placed.png`` and ``ferret_tmr_w8_1400_placed.png``,
``wheel_shard_w8_1400_routed.png``, ``expiry_sequencer_w8_1400_routed.png``
and ``ferret_tmr_w8_1400_routed.png``, and the congestion maps
``ferret_tmr_w8_1400_congestion.png``, ``expiry_sequencer_w8_1400_congestion.png``
and ``wheel_shard_w8_1400_congestion.png``, all of the layouts of commit
b14973e.
