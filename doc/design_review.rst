Ferret-TMR design review
========================

The plan was read against the requirements by working concrete cases through
it: area and pin counts against the floorplan, budgets across the levels and
corners, and the design's own hazards. Each row gives a case that failed on
the plan as it then stood, its severity, the fix now in the plan and in
*Ferret-TMR interface*, and the test or run that covers it. R1 to R11 came
from the first reading, R12 to R17 from a second reading of the revised
plan, R18 to R26 from a reading of the first routed layouts, their
reports and run records, and R33 to R40 from the readings of Release 1.0.
D1 to D4 come from the reading of the plan's section on the 8-way
derivative against the requirements and the released design, and D5 to D9
from a reading of its first full pass. The checks at 12 ways were kept as
they stood, and D5 to D8 only add checks to them. S1 to S5 come from the
reading of the plan's section on the 1.4 GHz grade against the requirements,
the locked limits and benches and the 8-way layouts' reports.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An arm with delay 1 took deadline T from the tick copy T-1, the scan of T read the slot first, and the arm wrote after it. The timer never expired and held its way. With delay 256 the arm and the scan wrote the same slot and one of the writes was lost.
     - serious
     - Scan, ring flits and requests share one status pipeline that bypasses pending writes, and an arm takes its deadline at its read phase, above the scan's tick copy.
     - ``status_pipeline``, ``laps`` (delay 1 and 256 on every cycle around a tick)
   * - R2
     - Cancels matched on the deadline, which the response does not carry and which lags while ticks are owed, so ordinary cancels missed and their timers expired.
     - serious
     - A cancel matches on its handle, lap and context. The slot and the lap fix the deadline.
     - ``owed``
   * - R3
     - A timer that migrated three hops had its tombstone written about 22 cycles after acceptance, and a station without the migrated flag stopped the cancel short.
     - serious
     - Migration is one hop. The home shard forwards the cancel from its input register, and the next station resolves it by cycle 10.
     - ``tests/latency``, ``migration`` (cancels just before the tick)
   * - R4
     - With a slot full in all four shards, every station injected while its input was empty, and the eight link registers filled with flits that each had to move on.
     - serious
     - With one hop a station consumes every flit it receives, and flits do not wait on the station's ring output.
     - ``ring_protocol``, ``migration`` (one slot full in every shard)
   * - R5
     - After a main reset alone the status SRAM still marked ways valid, so timers armed before the reset expired later, and after power-up random ways expired.
     - serious
     - Each shard clears its 256 status words after reset, with ``req_ready`` low.
     - ``reset_*``
   * - R6
     - Two migrated timers of one deadline, with contexts that differed outside the tombstone's bits, were both dropped by one cancel.
     - serious
     - Each migrated timer gets a migration number unique in its home slot, returned in the handle and matched by the tombstone.
     - ``migration`` (one of several migrated timers of a slot)
   * - R7
     - At the band's middle two 512-bit expiry buses and the links came to about 1,510 nets on 2,187 tracks, and a western bus turning in a 10 um channel beside the north-edge nets filled 95% of it.
     - serious
     - Expiry buses are 256 bits, four events a beat, and north-edge nets cross the north shards on M7. The band carries 1,074 nets (49%) and a channel 264 (41%).
     - the top's global route record
   * - R8
     - A response launched inside an east shard reached the west pins 460 to 565 ps after the top's mean clock arrival, against 433 ps.
     - serious
     - West ports are registered in the top at the west edge, and each partition's clock is fed early by its insertion delay, so port registers sit within 30 ps of the top's mean.
     - the top's port budgets at sign-off, the flat timing run
   * - R9
     - ``WAYS`` = 10 makes the macro row 193 um in a 180 um shard.
     - serious
     - Taken at ``WAYS`` = 12. The way banks stand in two macro rows, because the shard's logic is about 13,000 cells; the shard was then sized from 63% utilization at RTL freeze (168.3 x 102.6 um). No level passes 110,000 cells.
     - *First synthesis and the choice of WAYS*
   * - R10
     - A request behind one scan and one ring access reads its status at cycle 8 or 9, which the stated request headroom left out.
     - minor
     - The plan states the priority (scan, ring, requests) and the rate, one request per shard every 2 cycles with the ring idle and every 4 with it busy.
     - ``requests_per_kcycle`` of ``workload``
   * - R11
     - With 100 events queued for one port and 32 arriving, one event leaves every two cycles, since a single-port queue cannot read while it is written.
     - minor
     - The plan states the drain rate. Superseded by R20: reads now take precedence, and the workload gives 8,000 per 1,000 cycles.
     - ``expiries_per_kcycle`` of ``workload`` (``make bench``)
   * - R12
     - A migrated cancel reached the next shard after the scan had expired its timer and still wrote a tombstone. A timer of the next lap with the same home slot and number was then dropped at its insert, although it was not cancelled.
     - serious
     - Superseded by the rule of *Ferret-TMR plan*, Operation (Cancels). The station reads the whole slot with the status and clears a live migrated-in way with the same number, lap and context. A cancel whose timer the station's scan has already delivered counts a miss, and a tombstone is kept only for a timer neither found nor delivered by the scan, until the station has drained the ring for its tick.
     - ``migration``
   * - R13
     - With tick 100 held open by a full queue and 50 ticks owed, an arm with delay 10 took deadline 110 from the shard's copy and expired a few hundred cycles later instead of about 40,960.
     - serious
     - The sequencer broadcasts ``tick_now`` and an arm takes *now* + *d*. An arm whose owed ticks plus delay pass 256 is answered retry.
     - ``owed``
   * - R14
     - In one slot a native timer (low byte 0) and a migrated timer with number 0 both matched the tombstone of the migrated timer's cancel, so the native timer never expired.
     - serious
     - A migrated-in bit per way. Tombstones, slot searches and forwarded cancels match only those ways, and direct cancels only the others.
     - ``migration`` (slot index equal to a cancelled number)
   * - R15
     - The home shard kept only a count of migrations. After arm and cancel pairs the count wrapped, and the next timer got number 0 again and met an old tombstone, or shared a handle with a live timer.
     - serious
     - A counter per slot (0 to 15) hands out numbers in order and is reset only by the scan of the slot. An arm that finds it exhausted is answered full.
     - ``migration`` (more than sixteen migrations into one slot in a lap)
   * - R16
     - A third migrated cancel found both tombstone entries in use at cycle 8 and only then read the whole slot, writing at cycle 12 against the bound of 11. A cancel sent in time lost to the scan.
     - serious
     - Every forwarded cancel issues the full slot read with its status read, and resolves by cycle 10.
     - ``tests/latency`` (third migrated cancel with both entries in use)
   * - R17
     - Timer A expired from slot 0, way 0. Its flow armed B with delay 256 and the same context, which took way 0, then cancelled A, and the cancel cleared B.
     - serious
     - The handle carries the lap (deadline bits 9:8), and a direct cancel must match it as well as the context.
     - ``laps`` (late cancel of the first lap)
   * - R18
     - The sequencer abutted the die's east edge, so the 528 expiry ports stood on its pins with no buffer or wire of the top's own, and the scan ports met shard pins straight under the north edge. Sign-off failed port buffers (532 ports) and parasitics (528 nets).
     - serious
     - An east strip of the top's own rows between the sequencer and the die edge, inside the outline. Each expiry port's buffer is placed by script level with its port and the sequencer's pin and routed inside the strip. Each scan port is buffered in the row below its north pin. An earlier 2.16 um strip had no rows once taps were cut, so its buffers were legalized west of the sequencer and their nets crossed it; the buffers are now fixed and kept from repair.
     - the top's global route and sign-off (``electrical``, ``parasitics``), run record *Top closure*
   * - R19
     - At its 63% width (40 um) the sequencer's global route overflowed on 4,523 edges, because the steering of 16 lanes to eight ports spread along the 267 um queue column.
     - serious
     - The queues stand in a north and a south stack, so the merge and steer logic takes the full width between them, where the links enter, and only each port's own stream runs to its queue. At RTL freeze the sequencer then routed at 40.014 um with no overflow. The port queue's skid (R20) added 22% of cells, and the sequencer is now 44.010 um wide.
     - run record *Sequencer sizing*
   * - R20
     - The throughput window of 256 cycles outlasted a 128-event queue, and a backlogged port that kept receiving events sent about two events in three cycles, because each write took a read cycle of the single-port SRAM (5,093 per 1,000 cycles against 8,000).
     - serious
     - Reads take precedence while a port's SRAM holds events. Arrivals wait in a three-entry skid and in the merge stage, and the tick stays open. The figure is taken over the 128 cycles after release, with every queue full and ticks owed, and the run fails if a port goes idle inside the window.
     - ``expiries_per_kcycle`` of ``workload``, ``owed`` (a backlogged port with arrivals, cycle by cycle), the sequencer's unit bench
   * - R21
     - The top's timing audit had not finished after 60 minutes, so ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` had no verdict.
     - minor
     - The audit searches the paths from each of the top's 1,587 ports before and after the exceptions. It took 71 minutes alone and passed all four. The top's sign-off runs with a patience of 6.
     - run record *Timing audit of the top*
   * - R22
     - The top's grid joined its rails to the M7 straps in one via stack on the default cut pitch, and 33,207 V6 cuts stood 34 nm apart against the 45 nm rule.
     - serious
     - The rail stack and the M7 to M8 arrays take a 78 nm cut pitch, and the partitions' M6 to M7 arrays keep theirs.
     - the sign-off's ``drc`` at every level
   * - R23
     - The top's feed points lay on no M9 strap of the final grid, so its IR drop was never measured.
     - serious
     - The feed points are taken from the routed layout's M9 straps, a bump every 43.2 um on each rail with three points on the strap under its 16 um pad, and the generator stops on a point that lies on no strap.
     - the sign-off's ``ir`` at every level, the generator's failing cases. The top's drop was then too high, see R27 and R32
   * - R24
     - The sequencer started detailed routing from 3 overflowing edges, which the route stage allowed.
     - minor
     - No level is allowed any overflow before detailed routing.
     - the route stage of every level, in CI
   * - R25
     - The APB bridge starts an access on ``apb_psel`` alone and never reads ``apb_penable``, which no test had tried with ``apb_psel`` held between transfers.
     - minor
     - Back-to-back transfers with ``apb_psel`` held, a wait state in each, a write then a read of one register, and transfers during a main reset were added to the bench. *Ferret-TMR interface* states what the bridge relies on.
     - ``smoke``, ``reset_main``
   * - R26
     - Hold at the top was +0.2 ps after the flow and +0.1 ps in flat timing, and setup in the sequencer +0.5 ps, too close for a rebuild to sign off.
     - minor
     - Each level's ECO keeps its own setup and hold margins, set from the gap between the flow's and sign-off's figures that the run records give.
     - the sign-off's ``slack`` at every level, ``make flat-timing``
   * - R27
     - The top dropped 5.94% on ``VDD`` and 7.29% on ``VSS`` against its 2%. Its M8 straps carried up to 10.8 mA next to each bump in 1.6 um of metal at 0.4 ohm a square, 9.4 mV in the first 3.5 um.
     - serious
     - M8 and M9 carry no signals, so they are now two thirds metal (1.92 um straps on a 5.84 um pitch), and the M7 pairs stand every 5.4 um over the whole die. The drop fell to 2.92% and 2.85%, then 2.11% and 2.17%, still over 2% at the shards' centres, where the analysis draws each shard's 54 mW from one point on each pin row. See R32.
     - the sign-off's ``ir`` at the top, run record *Top IR drop*
   * - R28
     - The rails' via stack to each M7 strap was as wide as the strap at every rail, and left 2 of 8 M3 tracks under it. With the new grid the repair moved cells under a strap and the top's global route overflowed on one edge.
     - minor
     - The stack is two cuts wide, since it carries microamperes.
     - the route stage of the top, in CI, and the top's ``drc``
   * - R29
     - A failed stage left its outputs under its last good stamp, so the next ``make`` took them as current. Every GDS carried its write time, so a partition rebuilt from the same files got a GDS that the top's sign-off would not take the partition's run for.
     - minor
     - A stage removes its stamp before it runs, and the GDS is written without time stamps.
     - two writes of the shard's GDS with one SHA-256; the partitions' whole runs taken by the top's ``levels``
   * - R30
     - Flat timing read ``req_ready[0]`` at -3.2 ps on a layout whose flow had no path under +12.5 ps, because flat timing takes its port reference from every level's registers.
     - minor
     - The top's ECO keeps 20 ps of setup.
     - ``make flat-timing``, run record *Flat timing on the final layouts*
   * - R31
     - At a release the unit bench of the shard does not count, and the top bench alone caught 15 of the shard's 30 mutants against 26.
     - serious
     - The top bench now checks wrong-way and wrong-context cancels, tombstone overflow and cancels delayed behind a scan, and catches 21 of 30. The other survivors change nothing at the top's ports that the bench can reach. The unit bench became the shard's own bench (R35).
     - the sign-off's ``mutants`` of the shard, run record *Shard mutants by the top testbench alone*
   * - R32
     - With M7 pairs every 5.4 um the top still dropped 2.11% on ``VDD`` and 2.17% on ``VSS``. The analysis draws each shard's current where the shard's centre line crosses its M6 pin rows, and the nearest M7 vias stood 2.0 to 3.4 um of 0.288 um pin away, about 7 mV at 4 mA a row.
     - serious
     - One more M7 pair stands over each shard's centre line, a single stripe command a pair so that it keeps the regular spacing, and the north pins keep clear of it. The drop fell to 1.37% and 1.34%.
     - the sign-off's ``ir`` at the top, run record *Top IR drop*
   * - R33
     - The sequencer carried 4,113 hold buffers and the shard 993 while sign-off kept +11.5 and +11.2 ps of hold. Of 1,010 buffered scan hops 3 needed a buffer, of 168 register paths 13 and of the partitions' 2,222 port endpoints 569, and the buffered endpoints ended 26 to 50 ps above zero. Hold was repaired three times, first on placement estimates that read the shard's SRAM pins 16 ps low, the repair padded ends that already met its margin, and inputs from other levels had a minimum budget of 0.
     - serious
     - Hold is repaired at global route and after the ECO only, each time with 2 ps in hand held as extra uncertainty and the margin just under zero, so that no met end is padded. The delay cells serve hold alone. Inputs launched by another level's register have a minimum budget of 10 ps, and the sequencer's ``exp_ready`` keeps 10 ps for the top's window. Hold buffers fell to 600, 295 and 1,485.
     - ``make hold-census``, the sign-off's ``slack`` at every level, ``make flat-timing``, run record *Hold buffers and the sequencer's area*
   * - R34
     - The sequencer filled 76.8% of its free area after routing against the project's 72%.
     - minor
     - Three attempts (R33, then the placer's buffering and the tree's leaves) brought it to 72.7% on the layouts kept (72.4% on one whose top missed setup). Its own cells take 66.5% and the port buffers and the tree 2.8%, so the item stays open in ``signoff/pending``.
     - ``make check-utilization-expiry_sequencer``, run record *Hold buffers and the sequencer's area*
   * - R35
     - At a release the top bench alone caught 21 of the shard's 30 mutants against 26 (R31).
     - serious
     - The unit bench, two shards at their pins with a sequencer model, is the shard's own bench. Alone it catches 29 of 30 and 19 of 20 and reaches every line and branch, and its workload drives the shard harder than the top's (3,098 arms against 1,583, 141 migrations against none), so the shard's power, which the top takes from the shard's run, rose from 54.1 to 58.0 mW. The top bench stays on as an extra bench.
     - the sign-off's ``mutants`` and ``coverage`` of the shard and ``signoff run --release``, run record *The shard's own testbench*
   * - R36
     - The top's 136 M9 straps and their pins ran 9 nm past the die's north and south edges, onto a neighbour's area at integration. Sign-off did not see it, since its routing check judges signal wires alone.
     - minor
     - The M9 straps stop at the die's edge, and ``make check-outline-LEVEL`` fails on any shape of a level's GDS outside its outline.
     - ``make check-targets`` and its cases, run record *Shapes outside the outline*
   * - R37
     - A rebuild at another thread count reused stages that the router would have built otherwise, and a change to a level's common SDC, which every mode file sources, redid no layout stage.
     - minor
     - Stage stamps record ``THREADS`` and the common SDC of the level.
     - ``make check-stage-hash-case`` in CI
   * - R38
     - Port registers stood up to 20.0 ps from the top's mean, the eastern shards earliest. The tree is balanced on estimates that price the clock wire at M5, and the router put the eastern branch on M6 and M7, 10 ps faster.
     - minor
     - The top's ECO sizes each shard's clock driver on the extracted wires so that the shard's registers come nearest the top's mean, from the shard's mean latency that its slow view's session writes. The port registers now lie within 15.6 ps.
     - ``make check-port-skew``, run record *Port-register skew and hand-off pessimism*
   * - R39
     - The hand-off constraints' output loss against closure grew from 44.9 to 60.5 ps at the slow corner, with no change to the script.
     - minor
     - None needed. The loss is the common clock path that closure credits to the outputs beside the reference register, which moved with the tree. *Ferret-TMR integration notes* name the outputs that carry it.
     - ``make handoff-view-check``, run record *Port-register skew and hand-off pessimism*
   * - R40
     - The top's ``exp_ready`` sizing took sign-off to read hold 4.9 ps higher than the flow, a gap of the older layouts. After R33 sign-off read it 0.3 ps lower, and the top's hold was +1.4 ps against +15.5 ps of setup on the same ports.
     - minor
     - The sizing takes the gaps measured after R33 (0.5 ps each way), which centres the window.
     - the sign-off's ``slack`` at the top, ``make flat-timing``
   * - D1
     - The top testbench's held-queue case armed S x W, S x W and 129 - 2 x S x W events for port 0 over three ticks, which at 8 ways is 32, 32 and 65. A tick holds at most 32 timers for one port, so 33 arms migrated into full slots and were dropped, port 0 got 97 events, its queue never filled and the tick that had to stay open closed. The same bench is the sequencer's and the top's, so both derivative levels failed ``bench`` and ``mutants``.
     - serious
     - The case fills as many ticks as the slot capacity needs, whole ticks first and the rest in the last (48, 48 and 33 at 12 ways as before, four ticks of 32 and one of 1 at 8), and checks that port 0 sends all 131 of its events. The port queue case and the shard's unit workload size their timers a tick from ``WAYS``. Every count at 12 ways is unchanged.
     - ``owed`` at 8 and 12 ways (``make bench``, ``make CONFIG=w8 bench``), run record *The 8-way derivative's first full pass*
   * - D2
     - Eleven macros in one row with 8 um pin channels make a row of 208 um. At 63% the shard is about 208 x 60 um and the die about 502 x 182 um (2.8:1), and a 1.5:1 die would leave the shards near 12%.
     - serious
     - Two macro rows. Six way banks and the status bank stand in the outer row, the last way pair and the tombstones in a second row at the west end, and the logic takes the quarter beside the band and the east edge. The shard is 146.988 x 89.640 um at 63% and the die 367.794 x 245.160 um (1.50:1).
     - Eight arrangements placed and globally routed, ``make CONFIG=w8 check-floorplan-wheel_shard`` and ``check-channels``, run record *The 8-way derivative's first full pass*
   * - D3
     - The sequencer's 27,537 cells do not shrink with the ways. In a 242 um strip at 63% it is about 50 um wide, its two stacks of four queues take about 180 um of height, and the merge and steer logic is left about 3,060 um2, against 3,760 um2 in the release, where that gap already reached 116% of its tracks.
     - serious
     - At each end two queues stand side by side over two stacked ones, the west queue of each pair facing an 8 um pin channel. The merge logic has 5,547 um2 at the derivative's 63% width of 51.300 um.
     - The sequencer's global route (0 overflow, highest use 109% of the tracks at the frozen outline and 114% in its trial, against 116% with stacks of four) and its routed utilization (68.7%), run record *The 8-way derivative's first full pass*
   * - D4
     - At Release 1.1 CI ran 26 minutes for three levels. Three more levels in every function, mutant, synthesis, equivalence, placement and early step would take it to about 45 to 50 minutes in sequence.
     - serious
     - CI runs the two configurations as two chains side by side, and the derivative's chain leaves out the cases of the project's own checks, which do not depend on the configuration.
     - The CI time of the landing commit, run record *The 8-way derivative's first full pass*
   * - D5
     - Shard mutant 109 (the ring output's ``gap`` counter loses its reset) survived the shard's own bench at 8 ways, while the bench reset the shard only once in a stream of migrations.
     - minor
     - The shard bench checks on every edge that the shard's valid, ready and pulse outputs are low under its registered reset (now stated in *Ferret-TMR plan*, Partition ports), and resets it at each of the four offsets to a ring send, in migrations and in forwarded cancels. A ring station that loses the reset of both ``gap`` and ``ring_out_valid`` fails every directed run at 8 and 12 ways. Mutant 109 itself stays a survivor, since every reset is followed by the 256-cycle status clear, in which ``gap`` counts down to zero before any flit can leave, so no pin shows it. The design and the draw were not changed.
     - ``make unit-shard`` at 8 and 12 ways, the shard's ``mutants`` at the release bars, run record *Release 1.2*
   * - D6
     - The queues, smoke, laps and reset runs tolerated dropped timers, and checked ``DROPS`` only against a range. At 8 ways smoke and laps drop timers where they drop none at 12 ways, so a dropped timer could have passed unseen.
     - minor
     - Each of those runs ends, once every timer has fallen due, by holding its own count of dropped timers, ``DROPS`` and the events that never left to the scoreboard's figure, zero where no migrant was at risk. The queues run's drops, over 200 at both widths, were traced to the bench: it takes each arm's delay when it queues the arm, up to 106 cycles before the arm reaches its pin, so most arms fall due a tick or two later than planned and overfill the slots of the next ticks. The bench is locked, so this stays a known weakness of the run (*Ferret-TMR verification*, Drops and slot capacity).
     - ``make bench`` and ``make CONFIG=w8 bench``, *Ferret-TMR verification*, Drops and slot capacity
   * - D7
     - The late and workload cases fill a slot exactly at 8 ways, and the owed case leaves 3 timers to spare, so a smaller ``WAYS`` would drop timers and the runs would measure something else without failing.
     - minor
     - The cases check their load against ``WAYS`` before they arm, and fail with a message that names it. The workload and owed checks were seen to fail with a scratch package at 4 and 2 ways, the late run's were not.
     - ``make bench`` and ``make CONFIG=w8 bench``
   * - D8
     - The throughput figures rested on one seed of the workload at each configuration.
     - minor
     - ``make workload-seeds`` runs seeds 2 to 6 with each run's result and figures. Every seed passes at both configurations, with 1,575 to 1,614 requests and 8,000 expiries per 1,000 cycles.
     - ``make workload-seeds`` and ``make CONFIG=w8 workload-seeds``, *Ferret-TMR verification*
   * - D9
     - The derivative's hold at sign-off (+1.1 ps at the top, +1.3 ps flat) rested on repair margins taken from the release's flow-to-sign-off gaps, never measured for the derivative.
     - minor
     - Its gaps are 0.3, -0.2 and 1.9 ps at the shard, sequencer and top, all within the 2 ps kept in hand, so the derivative keeps the release's margins and nothing is padded. Both figures fall on one west input register, whose clock arrives 37 ps after the reference register's.
     - Run record *Hold margins of the derivative*
   * - S1
     - The locked unit benches fix the partitions' cycle counts (the shard's first expiry beat six cycles after ``tick_open``, its cancel-against-scan races, the sequencer's east latency of six), so spare latency cannot be spent inside a partition, and the shard's worst path, the tick arithmetic of the read-phase decision, missed 0.714 ns by 85 ps where a stage would reopen R1.
     - serious
     - Changes inside a partition keep its pin timing cycle for cycle, and any added cycle goes into the top. None was needed: the tick arithmetic closed within its cycle with LVT and SLVT cells, and the grade's RTL is the derivative's.
     - The locked benches in the grade's sign-off (``bench``, ``mutants``, ``coverage`` at every level), ``make CONFIG=w8_1400 latency``, run record *The 1.4 GHz grade*
   * - S2
     - ``exp_ready`` already only selects between the output register's two next states, and its 275 ps inside the sequencer had about 165 ps left at 0.714 ns. A skid entry would hold a 130th event.
     - serious
     - The path is budgeted cell by cell: the pin buffer and the fanout buffers in SLVT cells, the port's registers SLVT, hold delay only where the fast corner needs it (one buffer of 19 ps at the pin), and a budget of 480 ps derived from the top's stub and the sequencer's register offset. The sequencer's clock driver at the top is sized for ``exp_ready`` and the east outputs together. No skid entry was used, so the queue's full point is unchanged.
     - The placed sequencer timed at 0.714 ns (run record *The 1.4 GHz grade*), the sequencer's and the top's sign-off, flat timing at both corners
   * - S3
     - The partitions' 450 and 400 ps budgets, the 833 ps period and the 833 ps bounds on the resets and APB crossings were literals in the shared constraint files, and at 0.714 ns a shard input and a sequencer input missed by about 85 and 95 ps.
     - serious
     - The period, the budgets and the bounds are figures of each configuration (``constraints/clock_figures.tcl``), with the released values for the 12-way design and the derivative. The budgets were derived again from the 8-way flat timing's link delays (*Ferret-TMR plan*, The 1.4 GHz speed grade).
     - ``make CONFIG=w8_1400 grade-baseline`` (every class of failing end at 0.714 ns before any change), ``make check-release-rebuild`` on both released configurations
   * - S4
     - LVT or SLVT port registers and buffers would take several ps off a shard's earliest output at the fast corner, on which the partitions' 10 ps minimum input budget rests, with the 8-way flat hold at +1.3 ps.
     - serious
     - Registers and port buffers stay RVT at every level, chosen by query in every stage. The die's east ports, whose senders and receivers lie outside the block, are the one exception, with hold repaired by delay cells.
     - Flat hold at the fast corner in every whole run of the grade, the hold census, run record *The 1.4 GHz grade*
   * - S5
     - The fixed, full die left the shard about 100 um2 and the sequencer about 290 um2 under the 72% ceiling, which more hold repair, upsizing or a skid would take.
     - serious
     - The threshold-voltage swap, which keeps each footprint, was the first lever, and each partition was placed and globally routed at 0.714 ns before the full layout to give its area budget. No outline moved.
     - The trials' utilization, slack and overflow, and ``check-utilization`` after routing, run record *The 1.4 GHz grade*
