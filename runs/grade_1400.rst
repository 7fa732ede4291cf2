The 1.4 GHz grade
=================

The grade runs the 8-way design at 0.714 ns (*Ferret-TMR plan*, The 1.4 GHz
speed grade). This record gives the timing of the Release 1.2 layouts at the
new period before any change, the trials that set the partitions' area
budgets, each change with its cause and what it gained, the sign-off of the
grade, and what failed or went unchecked. Slack is at the slow corner with
the 5% derates and the SRAMs' 10%, hold at the fast corner.

Before any change
-----------------

``make CONFIG=w8_1400 grade-baseline`` at commit dc9c3fd times the 8-way
netlists and layouts of Release 1.2 (``build/w8``) with the grade's
constraints at that commit: 714 ps, the partitions' budgets still the
released 450 ps in and 400 ps out. Each level is read with its own
parasitics, one session a corner, the top with its partitions' timing
views, and flat timing reads all three levels' netlists and parasitics.

====================  ============  ===========  ============  ==========
Run                   Setup (ps)    TNS (ps)     Failing ends  Hold (ps)
====================  ============  ===========  ============  ==========
``wheel_shard``       -85.0         -41,304      1,321         +3.3
``expiry_sequencer``  -98.8         -132,237     3,807         +3.6
``ferret_tmr``        -110.9        -38,486      1,575         +3.0
flat, three levels    -108.3        -179,257     5,904         +1.3
====================  ============  ===========  ============  ==========

The classes of failing ends, by start and end point (worst slack, ends):

- Shard: the status pipeline's tick arithmetic, ``tick_copy`` to
  ``s2_retry`` (-85.0, 7; 15 stages, mostly RVT, five ``FAx1``);
  ``req_valid`` into ``req_ready`` (-84.1, 75); ``rsp_ready`` into the
  response queue (-82.6, 110); ``ring_in_valid`` into the ring's input queue
  (-77.5, 269); the status pipeline's decode into the late queue (-68.1,
  645); paths into the SRAMs (-65.5); ``tick_now`` into the tick scan
  (-63.2); the response outputs (-24.1).
- Sequencer: ``exp_ready`` into the queues' output registers (-98.8, 559;
  pin buffer, a 35 ps hold cell, a select, an ``INVx8`` fanout stage);
  ``shard_exp_valid`` into the merge registers (-95.0, 2,314); the queues'
  skid counts into the SRAM write data (-91.0, 114); the merge logic
  (-81.3); the owed count (-68.3); the east outputs (-60.0, 388).
- Top, with the partitions' views: ``exp_ready`` into the sequencer
  (-110.9, 8); the scan outputs in ``func`` (-88.3 to -0.6); the east
  outputs, whose sequencer view gives 489 to 507 ps from its clock pin
  (-86.5, 441); the ingress queue (-64.9, 704) and the crossbar (-47.4); the
  tick broadcast (-42.1); the west outputs (-35.2, 177) and inputs (-28.7);
  the ring (-13.7); the expiry links (-2.9).
- Flat: the same classes inside each level. Of the links between levels
  only the tick broadcast (-40.3), the ring (-13.3) and one expiry-bus bit
  (-3.1) fail, since the real senders arrive earlier than the 450 ps budget
  assumes.

======================  ========================  ============================
Level                   RVT / LVT / SLVT (cells)  Register insertion (ps)
======================  ========================  ============================
``wheel_shard``         94.3 / 4.8 / 1.0%         232.1 to 249.4, mean 237.3
``expiry_sequencer``    99.0 / 0.8 / 0.2%         258.9 to 273.4, mean 265.6
``ferret_tmr`` own      88.7 / 6.7 / 4.6%         489.6 to 498.7, mean 493.9
======================  ========================  ============================

Insertion is the late arrival at the registers with the 5% derate. The
link delays that the budgets were derived from are in *Ferret-TMR plan*,
The 1.4 GHz speed grade.

Trials at 0.714 ns
------------------

The first layout of the grade, at 5d17ab0, ran the derivative's flow
unchanged at 0.714 ns, to placement, the clock tree and a global route,
and gave each partition its area budget under the 72% ceiling (the
project's utilization, cell area over the free area). The flow's repair
swaps cells between threshold flavours within their footprints, so its
first lever, the mix, costs no area.

======================  ==========  ===========  ===========  =========  ========
Partition               Placement   Clock tree   Utilization  Overflow   Budget
                        slack (ps)  slack (ps)   after tree   (global)   (um2)
======================  ==========  ===========  ===========  =========  ========
``wheel_shard``         +34.2       +26.1        69.4%        1          90
``expiry_sequencer``    not kept    +17.1        69.3%        0          235
======================  ==========  ===========  ===========  =========  ========

The budget is 72% of the free area (3,447.2 and 8,692.5 um2) less the cells
after the tree. The derivative had 68.5% and 68.0% at the same stage. The
sequencer's first routed layout of that flow ended at +5.0 ps setup and
+1.9 ps hold in the flow, and its global route at +0.2 ps after repair.

Changes
-------

Each change below is in the commit named, with the figures of the flow's
own timing after the final stage unless the sign-off is named.

1. Configuration (5d17ab0). The grade's package, design files, settings and
   sign-off configurations; the period, budgets and crossing bounds as
   figures of each configuration. The released netlists synthesize byte for
   byte, and ``make check-release-rebuild`` now also compares the
   derivative with hashes of the Release 1.2 build.

2. The threshold-voltage mix (5d17ab0, the flow unchanged). The repair's
   swaps brought the shard to +26.1 ps after its clock tree and the
   sequencer to +5.0 ps after its last stage: the shard then held about
   2,200 LVT and 1,200 SLVT cells, where the derivative had 970 and 390 at
   the same stage. The tick arithmetic closed within its cycle, so no RTL
   changed.

3. RVT registers and port buffers (207307f, review S4). The placement's
   ``buffer_ports`` inserts SLVT buffers, and after the first layout's clock
   tree 64% of the shard's and 59% of the sequencer's port buffers were LVT
   or SLVT, and so were about 180 of the shard's and 730 of the sequencer's
   flops. Every flop and clock gate is now held RVT, and every
   buffer on a port's net is swapped to the RVT cell of its footprint and
   kept from repair. This cost the sequencer's clock-tree stage 20 ps
   (+17.1 to -2.5 ps), which the later stages won back.

4. The shard's clock-tree margin (207307f). The shard's first global route
   overflowed by one track at the tombstone bank's north-east corner, a
   gcell with a single track, through which two buffers of the clock-tree
   stage's repair drove way bank pins in the pin channel west of the bank.
   The stage keeps 5 ps of setup margin instead of 10 (the route stage
   repairs on global routes in any case): no overflow, and +10.3 ps after
   the route stage's repair.

5. The scan ports in ``func`` (2726b60, f859fe2, b14973e). With the
   partitions closed, the top's first full layout, routed in a scratch build
   that let its first global route overflow, read -45.8 ps, the scan
   outputs of the south shards and the sequencer in ``func`` worst (-46.0 to
   -4.6 ps): a south shard's ``scan_out`` crosses the band and a north shard
   to the north edge, and the chain's last flop takes 142 ps from clock to
   output with its functional loads. In ``func`` the scan ports carry no
   data. A budget of 0 closed the top, but sign-off takes no zero budget; at
   the release's share of the period, 320 ps, the repair put buffers for the
   scan paths into the band and its first global route overflowed by one to
   three tracks (and by three at 100 ps), and at 200 ps the paths leave the
   repair alone and the top routes clean, at +10.9 / +7.5 ps in the flow.
   ``shift`` keeps 375 ps.

6. The sequencer's ``exp_ready`` budget (2726b60). The top read ``exp_ready``
   at -21.0 ps and flat timing at -16.6 ps. The top adds its pin buffer and
   wire (about 32 ps) and the sequencer's registers stood up to 18 ps early,
   50 ps beyond the top's 420 ps, so the sequencer takes 470 ps. A later
   sequencer clock moves slack between ``exp_ready`` and the east outputs,
   and at every size of its clock driver the two together were 3 to 5 ps
   short (+11.4 / -14.4 ps at ``BUFx12f``, -4.3 / -0.1 at ``BUFx5``), so
   ``exp_ready`` takes 480 ps. An east output budget of 470 ps was tried
   too, and the sequencer then missed its own outputs by 5 to 9 ps with RVT
   registers, so the outputs keep 450 ps.

7. The east ports' cells (207307f). At 480 ps the sequencer still missed
   ``exp_ready`` by 9 to 10 ps with every cell of the path SLVT but its RVT
   pin buffer and registers, and its east outputs by 9 ps. The die's east
   ports are the exception to the RVT rule, since their senders and
   receivers lie outside the block: their buffers keep the repair's choice,
   and the registers that drive the east outputs or that ``exp_ready``
   reaches (576) are SLVT. The sequencer closed at +2.2 ps.

8. The sequencer's clock driver at the top (207307f). The ECO sized the
   driver for the ``exp_ready`` window only while the other paths of the
   sequencer kept 20 ps, which none did at 0.714 ns, so it stayed
   ``BUFx12f``. It now takes the size that keeps the larger of the window
   and the other paths' setup (``BUFx4f``), and the ``exp_ready`` window is
   +5.3 to +8.4 ps.

9. Response registers at their pins (207307f, 5079da0). The response
   return's registers stood in the middle of the band, up to 165 um from
   their west pins, and flat timing read the responses at -26.1 ps. They
   are moved to the edge level with their pins, with the inverters and
   buffers between, after the first global placement. Moving the
   ``req_ready`` registers too cost them 8.5 ps on the ``req_valid`` side,
   so they stay (5079da0).

10. The top's routing reserve (207307f). The top's first global route
    overflowed by one track at one to four gcells at the mouths of the
    channel between the west and east shards, where the western expiry buses
    turn into the band and the ring links' repeaters run along its edges,
    with the band's M6 at 40% on average. A placement aimed at 90% of the
    routing capacity still left four; keeping 5% of the tracks in reserve
    for the detailed router instead of 10% left none, and the detailed
    route is clean.

11. The scan stitch (207307f). With the new placement two synchroniser first
    stages came last on the ``pclk`` chain, and moving one back at a time
    only swapped them over until the stitch gave up. The last flop that is
    no first stage now moves to the end, which gives the released chains
    unchanged.

After change 11 the top read +6.0 ps setup and +6.7 ps hold in the flow,
and flat timing across the grade's levels +5.3 ps and +5.3 ps, with every
port register within 24.8 ps of the top's mean.

No level needed a second or third attempt at 0.714 ns, and no RTL changed.
The trees were not rebuilt for less insertion: the partitions' own trees
are 220 to 230 ps deep, and the top's registers must come that much after
the partitions' clock pins, which the trunk from the north pin reaches at
about 190 to 260 ps, so by this reckoning a shallower top tree would save
little. The insertions after the changes are in the table below.

The owed run at 0.714 ns
------------------------

The top's sign-off failed ``mutants`` and ``gatesim`` on one run of the
locked top testbench, ``+test=owed +period_ns=0.714``: "port 0 sent nothing
in cycle 157 of 160 while backlogged". The run passes on the RTL as written
in the bench check, and fails, at the same cycle, on the RTL as the mutant
flow reads it with no mutant on (so no mutant is judged at the top) and on
the synthesized and the final netlist from every start. It is not the
grade's doing: the mutant model of the Release 1.2 derivative fails it alike
at 0.714 ns and passes it at 0.833 ns.

A scratch copy of the bench outside the repository, which logs every APB
transfer, shows the difference. The first access completes in the same
cycle in both models, and each later one takes one ``pclk`` cycle (14 cycles
of ``clk``) more in the model that fails, so the bring-up ends 70 cycles
later and the ticks fall 70 cycles later against the run's arms. The run
then releases port 0 and expects it to send the 160 events of its five
ticks in consecutive cycles, and the last three come late. A crossing may
take one sampling edge more or less, so both orders are legal at the pins.
Whether the design's drain of a released port or the locked bench's timing
of that case is at fault was not established in this job; it stands in
``signoff/pending`` for the top's ``mutants`` and ``gatesim``. The other 11
runs pass on both netlists, and the sequencer's own sign-off, with the same
bench and its netlist inside the top's RTL, passes ``mutants`` and
``gatesim``.

Before and after
----------------

Before: the Release 1.2 layouts at 0.714 ns (``make CONFIG=w8_1400
grade-baseline`` at dc9c3fd) and their sign-off at 0.833 ns (power, drop,
utilization, from the Release 1.2 run). After: the grade's layouts of commit
b14973e, timed by the same target (``BASELINE_BUILD=build/w8_1400``), and
their sign-off at 0.714 ns (``make CONFIG=w8_1400 signoff-LEVEL`` with
``SIGNOFF_RECORD``, the partitions at f859fe2 on the same layouts, the top
at b14973e).

=====================================  ======================  ======================
Figure                                 Before                  After
=====================================  ======================  ======================
shard setup / hold, level run (ps)     -85.0 / +3.3            +10.0 / +2.0
shard sign-off setup / hold (ps)       +39.7 / +2.9 at 0.833   +8.8 / +1.7
shard failing ends at 0.714 ns         1,321                   0
shard RVT / LVT / SLVT                 94.3 / 4.8 / 1.0%       78.1 / 8.2 / 13.7%
shard register insertion (ps)          232.1 to 249.4          218.9 to 228.9
shard utilization after routing        69.1%                   70.6%
shard power (mW)                       42.98 at 1.2 GHz        50.01 at 1.4 GHz
shard drop VDD / VSS                   0.62 / 0.68%            0.66 / 0.71%
sequencer setup / hold, level run      -98.8 / +3.6            +2.0 / +5.5
sequencer sign-off setup / hold        +26.6 / +3.6 at 0.833   +2.9 / +6.0
sequencer failing ends at 0.714 ns     3,807                   0
sequencer RVT / LVT / SLVT             99.0 / 0.8 / 0.2%       78.8 / 11.0 / 10.2%
sequencer register insertion (ps)      258.9 to 273.4          223.9 to 235.9
sequencer utilization after routing    68.7%                   70.8%
sequencer power (mW)                   35.12 at 1.2 GHz        41.07 at 1.4 GHz
sequencer drop VDD / VSS               0.33 / 0.36%            0.41 / 0.39%
top setup / hold, level run            -110.9 / +3.0           +11.1 / +7.5
top sign-off setup / hold              +7.1 / +1.1 at 0.833    +11.4 / +7.0
top failing ends at 0.714 ns           1,575                   0
top RVT / LVT / SLVT (own cells)       88.7 / 6.7 / 4.6%       78.2 / 9.9 / 12.0%
top register insertion (ps)            489.6 to 498.7          465.7 to 476.8
top power (mW)                         219.60 at 1.2 GHz       256.18 at 1.4 GHz
top drop VDD / VSS                     1.44 / 1.36%            1.68 / 1.59%
flat setup / hold at the fast corner   -108.3 / +1.3           +14.3 / +6.6
flat hold at the slow corner           not taken               +11.8
hold buffers (shard / seq. / top)      264 / 527 / 1,150       339 / 1,957 / 1,246
=====================================  ======================  ======================

Power is the sign-off's, at the typical corner on each level's own workload
at 0.714 ns, with the SRAMs at the scaled per-access figures (3.5, 2.1 and
2.33 mW). Of the shard's 50.01 mW (42.98 at 1.2 GHz) the SRAMs take 39.99
(34.48); its logic takes 11.51 internal, 2.76 switching and 1.45 leakage
(9.80, 2.35, 1.42). The sequencer takes 41.07 mW (35.12): SRAMs 19.97
(17.29), internal 16.86 (14.21), switching 4.47 (3.87), leakage 1.09 (1.04).
The top's 256.18 mW (219.60) carries the partitions' own runs and its own
logic: internal 11.21 (9.38), switching 3.79 (3.17), leakage 0.06 (0.02).
Leakage rose by 2 to 5% at the partitions, since sign-off reads power at the
typical corner where the LVT and SLVT cells leak little, and the rest rose
with the clock.

The sequencer's hold buffers almost quadrupled, 1,270 of them at ports and
477 at its SRAM pins (``make CONFIG=w8_1400 hold-census``): with most of its
logic now LVT or SLVT its minimum paths are shorter, and its inputs keep the
10 ps minimum. They fit under the 72% ceiling.

The port registers of every level lie within 23.2 ps of the top's mean
arrival in flat timing (``make CONFIG=w8_1400 check-targets``, limit 30 ps),
the east shards' the earliest. Channels stay 10.260 um, every shape lies
inside its outline, and the scan shift passes through all 7 chains (512
bits each, ``make CONFIG=w8_1400 scan-shift``). The latency is that of the
derivative (``make CONFIG=w8_1400 latency``): 7 cycles to the status update
for direct arms and cancels, 9 for migrated cancels, 8 from slot read to the
first event on the east pins and 9 to the last event of a full slot.

Hold gaps between the flow and sign-off
---------------------------------------

=============================  =======================  ===================  ========
Level                          Flow after the ECO (ps)  Sign-off, fast (ps)  Gap (ps)
=============================  =======================  ===================  ========
``wheel_shard_w8_1400``        +2.4                     +1.7                 0.7
``expiry_sequencer_w8_1400``   +5.4                     +6.0                 -0.6
``ferret_tmr_w8_1400``         +7.5                     +7.0                 0.5
=============================  =======================  ===================  ========

Every gap is within the 2 ps kept in hand, so the grade keeps the release's
hold margins.

The flow's figure is the worst hold over both corners in ``final.log``.

Sign-off
--------

``make CONFIG=w8_1400 -j2 signoff-partitions`` with ``SIGNOFF_RECORD`` on
the partitions' layouts (commit f859fe2, the layouts that b14973e rebuilds
byte for byte) and ``make CONFIG=w8_1400 signoff-ferret_tmr`` with
``SIGNOFF_RECORD`` at b14973e. From the reports::

  wheel_shard_w8_1400
    PASS  slack        36 of 36 items passed, 101 s
    PASS  bench        8 of 8 items passed, 481 s
    PASS  gatesim      10 of 10 items passed, 514 s
    PASS  ir           2 of 2 items passed, 630 s
    PASS  mutants      2 of 2 items passed, 670 s
    SIGNOFF PASS wheel_shard_w8_1400: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  expiry_sequencer_w8_1400
    PASS  slack        36 of 36 items passed, 317 s
    PASS  bench        15 of 15 items passed, 359 s
    PASS  gatesim      24 of 24 items passed, 818 s
    PASS  mutants      2 of 2 items passed, 900 s
    PASS  ir           2 of 2 items passed, 969 s
    SIGNOFF PASS expiry_sequencer_w8_1400: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, r
  ferret_tmr_w8_1400
    PASS  bench        16 of 16 items passed, 258 s
    PASS  slack        42 of 42 items passed, 295 s
    OPEN  mutants      0 of 1 items passed, 519 s
    OPEN  gatesim      22 of 24 items passed, 546 s
    PASS  ir           2 of 2 items passed, 1139 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN ferret_tmr_w8_1400 (not signed off): 27 passed; open: mutants, gatesim; not applicable: frozen, antenna
  setup/func/SS: shard 0.008789 ns (rsp_ready), sequencer 0.002854 ns (exp_ready[0]),
    top 0.011435 ns (exp_ready[0])
  hold/func/FF: shard 0.001712 ns (tick_now[0]), sequencer 0.005978 ns (exp_ready[7]),
    top 0.007019 ns (exp_ready[7])
  top ir: drop/VDD 1.6789 % (at most 2), drop/VSS 1.5853 % (at most 2)
  top goals: bench_requests_per_kcycle 1621, bench_expiries_per_kcycle 8000, die_area_um2 90168

What failed or went unchecked
-----------------------------

- The top's owed run, above, stands open; the top is not signed off.
- Several layouts on the way overflowed the first global route by one to
  four tracks at a gcell, and at the top each change of the constraints
  moved the overflow to another place (the channel mouths, the band's west
  part). The 5% routing reserve and the 200 ps scan budget route clean, but
  the margin is thin, and a further change to the top may need the rule of
  no overflow met again.
- The first full layout of the top was timed in a scratch build that let
  its global route overflow; its figures are the flow's, not sign-off's.
- The grade's hand-off views, constraints and pin tables were not built.
- The shard's hold at sign-off is +1.7 ps, and the sequencer's setup
  +2.9 ps.
- The trees were not rebuilt, so their insertion before and after differs
  only by the faster cells and the top's sizing of the partitions' drivers.
