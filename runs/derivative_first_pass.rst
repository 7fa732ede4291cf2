The 8-way derivative's first full pass
======================================

The derivative (``WAYS`` = 8, levels ``wheel_shard_w8``,
``expiry_sequencer_w8`` and ``ferret_tmr_w8``) was sized at its first
floorplans, its shard and sequencer were arranged again for the shorter
die, and its outline was frozen at commit e0dfecb. This record covers that
outline, the arrangements tried, the full layout from that commit and the
whole sign-off of every level. The plan's section *The 8-way derivative*
gives the design, and *Partition sizes of the derivative* the outline.

Outline
-------

Every partition takes 63% of its free area at its first floorplan. The shard
is 146.988 x 89.640 um (2,172.1 um2 of cells over 3,447.2 um2) and the
sequencer 51.300 x 245.160 um (5,473.1 over 8,692.5 um2). The shard's height
was chosen among whole rows half a pin pitch off the pitch, for a die
nearest 1.5:1:

=================  ===========  ================  =================================
Shard height (um)  Width (um)   Free area (um2)   Die at a 52 um east column (um)
=================  ===========  ================  =================================
87.480             150.498      3,446.4           373.4 x 236.5 (1.58:1)
**89.640**         **146.988**  **3,447.2**       **366.5 x 240.8 (1.52:1)**
91.800             143.532      3,450.0           359.6 x 245.2 (1.47:1)
=================  ===========  ================  =================================

The band first kept its released height of 61.56 um. Its links and the top's
cells are those of the release, over 304 um of band instead of 347, and the
top's global route overflowed on 9 edges in the band's top rows at the mouth
of the channel between the north shards, where the repeater chains of their
ring and request links run. At 65.88 um (eight rows more) no edge overflowed
and the tightest gcell used 96% of its tracks. The frozen die is 2 x 146.988
+ 2 x 10.260 + 53.298 = 367.794 um wide and 2 x 89.640 + 65.880 = 245.160 um
high, 1.50:1 and 90,168 um2, against 402.840 x 266.760 um (107,462 um2)
released.

Shard arrangements
------------------

Eleven macros in one row would make a shard of about 208 x 60 um and a die
near 2.8:1, so the shard takes two rows. Every arrangement was placed at its
own 63% outline, 89.640 um high, and taken through the clock tree and the
global route (``make CONFIG=w8 groute-wheel_shard``, each in its own build
folder, in the working tree of commit 836341c before it was committed). The
slack is the placed worst slack at the slow corner with ideal clocks.
Columns run west to east, each from the outer row inwards (W a way pair, T
the tombstone pair, S the status bank). The old pins are those of the
provisional settings, the new ones those of the plan.

==============  ============  ====  ========  ==========  ======  ==========  ========  ==========  =========
Run             Columns       Pins  Straps    Width (um)  Placed  Slack (ps)  Overflow  Above 100%  Wire (um)
==============  ============  ====  ========  ==========  ======  ==========  ========  ==========  =========
``a``           WW, TS, WW    old   left out  147.258     67.8%   +44.3       13        12.9%       235,718
``a2``          WW, WW, TS    old   left out  146.988     67.9%   +50.3       2         8.1%        224,233
``a_pins``      WW, TS, WW    new   left out  147.258     67.8%   +47.4       2         9.2%        220,068
``b``           WW, WW, T, S  old   left out  143.100     67.3%   +54.8       19        8.0%        199,919
``b_pins``      WW, WW, T, S  new   left out  143.100     67.2%   +64.2       1         4.3%        188,601
``b2``          WW, WT, W, S  new   left out  145.260     67.0%   +59.4       0         1.9%        177,091
``b2_flank``    WW, WT, W, S  new   beside    145.260     67.2%   +66.2       2         1.8%        172,463
``b2_blocked``  WW, WT, W, S  new   beside    146.988     67.4%   +50.7       0         1.2%        179,359
==============  ============  ====  ========  ==========  ======  ==========  ========  ==========  =========

With both rows full and the logic east of them (``a``, the released
arrangement), every channel's nets reached the logic over the easternmost
way column on M6, and the overflows lay in the strip under the macros and
along the block's east side::

  capacity:22 usage:24 congestion:2   (106.59, 0.57) - (107.16, 1.14)
  capacity:8 usage:9 congestion:1     (107.73, 36.48) - (108.30, 37.05)

With the second row only in the west half (``b``) the wire fell by 15%, and
with the ring, status and tick pins under the logic (``b_pins``) one
overflow remained, on M6 over the second row's east edge, which carried the
nets of both west channels. Swapping that row's east way pair for the
tombstones (``b2``) took about 120 pin nets away from it and cleared the
global route. With the M5 pairs moved out of the pin channels
(``b2_flank``), cells in the 7.8 um gap west of the tombstones talked to the
logic over the tombstones and overflowed on 2 edges there, and blocking the
gap (``b2_blocked``) cleared them with the least area above 100% of all the
runs. That is the chosen arrangement. Its slot read (SRAM to ``s2_ways``,
+498 ps) and SRAM inputs (+77 ps) kept their margin.

Sequencer arrangements
----------------------

Two stacks of four queues in the 245.16 um strip leave the merge logic
63.8 um of height (3,189 um2, against 3,757 um2 released). We placed and
globally routed the released stacks and three arrangements with queues side
by side, each at its 63% width (``make CONFIG=w8 groute-expiry_sequencer``
and ``final-expiry_sequencer``, in the working tree of commit 1b97830
before it was committed).

=============================  ==============  ==============  ==============  ==============
Figure                         Stacks of four  Two by two,     Two by two,     Pair and two
                               (release)       8 um channel    6 um channel    stacked, 8 um
=============================  ==============  ==============  ==============  ==============
width (um)                     50.004          52.380          51.678          51.300
merge area (um2)               3,189           7,987           7,880           5,547
utilization, placed            66.8%           67.0%           67.0%           66.8%
setup, placed                  +50.9 ps        +60.5 ps        +37.0 ps        +54.3 ps
global route overflow (edges)  0               3               0               0
tightest gcell                 116%            115%            110%            107%
global route wire length       366,666 um      391,924 um      371,374 um      373,259 um
setup, slow, final             +19.0 ps        not routed      +38.0 ps        +50.7 ps
hold, fast, final              +7.2 ps         not routed      +3.9 ps         +2.0 ps
utilization, final             68.8%           not routed      68.3%           68.3%
=============================  ==============  ==============  ==============  ==============

The two by two arrangement with an 8 um channel overflowed at the east edge
beside each block, where the output buffers of four ports reached their pins
on M6 over the block::

  violation type: Vertical congestion
    comment: capacity:25 usage:27 congestion:2
    bbox = (51.3000, 200.0700) - (52.3800, 200.6400) on Layer -

With a 6 um channel it routed at 245.16 um but overflowed by one track at a
die 4.32 um higher. The pair and two stacked routed without overflow at
240.84, 245.16 and 249.48 um, so it was taken: queues 0 and 1 side by side
at the north end, 6 and 7 at the south end, and 2, 3, 5 and 4 stacked on the
east edge as released. The stacks of four needed 1,622 hold delay cells at
the same height, the chosen arrangement 474.

Full layout
-----------

``make CONFIG=w8 layout`` at commit bd56b02 (the frozen outline of e0dfecb
with a change to the design review only) built every level to GDS at four
threads in about 6 minutes. Slack is at the slow corner (setup) and the fast
corner (hold), from the flow's own timing after the ECO stage
(``make CONFIG=w8 check-route-LEVEL``) and from the sign-off.

=========================  ==================  =======================  =====================
Figure                     ``wheel_shard_w8``  ``expiry_sequencer_w8``  ``ferret_tmr_w8``
=========================  ==================  =======================  =====================
cells, synthesized         13,106              31,986                   20,201 own
SRAMs                      11                  8                        52 in all
utilization, floorplan     63.0%               63.0%                    15.2% own
utilization, placed        67.4%               66.7%                    18.9% own
utilization, routed        69.1%               68.7%
setup, placed              +50.7 ps            +49.7 ps                 +47.3 ps
global route overflow      0                   0                        0
router markers             0                   0                        0
setup, slow (flow)         +34.0 ps            +19.8 ps                 +8.4 ps
hold, fast (flow)          +3.2 ps             +3.4 ps                  +3.0 ps
setup, slow (sign-off)     +39.7 ps            +26.6 ps                 +7.1 ps
hold, fast (sign-off)      +2.9 ps             +3.6 ps                  +1.1 ps
static drop, VDD / VSS     0.62% / 0.68%       0.33% / 0.36%            1.44% / 1.36%
hold buffers               264                 527                      1,150
sign-off                   SIGNOFF PASS        SIGNOFF PASS             SIGNOFF PASS
=========================  ==================  =======================  =====================

The sequencer's setup slack fell from +50.7 ps in its trial to +19.8 ps in
the full layout, where its west pins follow the shards' moved expiry pins
and the frozen band. Its worst path at sign-off runs from
``shard_exp_valid[3]`` into the merge stage. Hold is repaired as at Release
1.1, at global route and after the ECO with 2 ps in hand, and the shard and
sequencer need fewer hold buffers than released (264 against 295, 527
against 600). ``make CONFIG=w8 hold-census`` sorts them:

=========================  =====  =====  ======
Level                      Ports  SRAMs  Others
=========================  =====  =====  ======
``wheel_shard_w8``         97     108    59
``expiry_sequencer_w8``    228    180    119
``ferret_tmr_w8``          1,028         122
=========================  =====  =====  ======

Sign-off
--------

Each level ran ``signoff run`` whole, the partitions side by side and then
the top, which takes the partitions' power and verdicts from their runs
(``make CONFIG=w8 -j2 signoff-partitions`` and ``make CONFIG=w8
signoff-ferret_tmr``, at commit 65c732a on the layouts above). The
partitions' first whole runs failed only ``record``, because
``runs/signoff.csv`` had no rows for them, so each level ran with
``SIGNOFF_RECORD`` and wrote its figures there. From the reports::

  wheel_shard_w8
  lines          100 % (at least 90), 417 of 417 covered
  branches       100 % (at least 90), 147 of 147 covered
  all            96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
  control        90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
  drop/VDD       0.61929 % (at most 1), 4.33 mV at rebuffer1104 (77.706, 41.31)
  drop/VSS       0.68486 % (at most 1), 4.79 mV at rebuffer2212 (105.543, 45.36)
  setup/func/SS  0.039734 ns (at least 0), req_valid to u_request_path.req_ready$_DFF_P_/D
  hold/func/FF   0.002886 ns (at least 0), tick_value[1] to u_tick_scan.value_q[1]$_DFF_P_/D
  SIGNOFF PASS wheel_shard_w8: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

  expiry_sequencer_w8
  lines          100 % (at least 90), 237 of 237 covered
  branches       100 % (at least 90), 96 of 96 covered
  all            96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent, 1 set aside)
  control        95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
  drop/VDD       0.33157 % (at most 1), 2.32 mV at clkbuf_5_4__f_clk (40.014, 137.97)
  drop/VSS       0.36029 % (at most 1), 2.52 mV at clkbuf_leaf_149_clk (24.192, 218.7)
  setup/func/SS  0.026564 ns (at least 0), shard_exp_valid[3] to u_merge_steer.slot_event[3][1][3][43]$_DFFE_PP_/D
  hold/func/FF   0.003576 ns (at least 0), shard_exp_data[424] to u_merge_steer.slot_event[1][0][2][40]$_DFFE_PP_/D
  SIGNOFF PASS expiry_sequencer_w8: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

  ferret_tmr_w8
  lines          100 % (at least 90), 988 of 988 covered
  branches       100 % (at least 90), 348 of 348 covered
  all            90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 2 set aside)
  control        90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
  drop/VDD       1.4429 % (at most 2), 10.1 mV at u_shard0 (73.494, 200.157)
  drop/VSS       1.362 % (at most 2), 9.53 mV at u_shard2 (230.742, 45.387)
  setup/func/SS  0.007146 ns (at least 0), exp_ready[0] to u_sequencer/exp_ready[0]
  hold/func/FF   0.001137 ns (at least 0), req_data[440] to g_ingress[4].u_ingress.pin_data[56]$_DFF_P_/D
  PASS  levels       2 of 2 items passed, 0 s
  SIGNOFF PASS ferret_tmr_w8: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's worst setup path is the ``exp_ready[0]`` input budget into the
sequencer, and its worst hold path a west request pin into its input
register, as in the release (+13.1 and +3.1 ps there). Its power, with each
shard's from the shard's own run, is 219.6 mW against 279.9 mW released.

The shard at 8 ways has one control survivor that the 12-way draw does not
hold, mutant 109, which loses the reset of the ring output's ``gap``
counter. It cannot be seen at the pins, because every reset is followed by
the 256-cycle status clear, in which no flit leaves and ``gap`` counts down
to zero. A copy of the RTL with that reset removed passed every run of the
unit bench. It stays listed as a survivor.

Targets that sign-off does not measure
--------------------------------------

On the same layouts, ``make CONFIG=w8 flat-timing check-targets hold-census
scan-shift``::

  func_slow: setup        10.7          0.0
  func_fast: hold          1.3          0.0
  shift_slow: setup      586.9          0.0
  shift_fast: hold         1.3          0.0
  PASS slvt share 1.0% (limit 28%)          wheel_shard_w8
  PASS slvt share 0.2% (limit 28%)          expiry_sequencer_w8
  PASS slvt share 4.6% (limit 28%)          ferret_tmr_w8
  utilization 69.1% (sized from 63%, limit 72%)   wheel_shard: PASS
  utilization 68.7% (sized from 63%, limit 72%)   expiry_sequencer: PASS
  channel_widths: PASS (4 plain channels, limit 12 um)
  port_skew: PASS (limit 30 ps)
  PASS 3933236 shapes on 37 layers inside the outline 0 0 146.988 89.64 of wheel_shard
  PASS 9882435 shapes on 35 layers inside the outline 0 0 51.3 245.16 of expiry_sequencer
  PASS 44526816 shapes on 51 layers inside the outline 0 0 367.794 245.16 of ferret_tmr
  SCAN PASS: 7 chains, 512 bits each, 8622 cycles

The flat slack is the worst over both levels, +10.7 ps for setup and +1.3 ps
for hold. The port registers of every level lie within 16.0 ps of the top's
mean clock arrival (``u_shard0`` at the slow corner, 16.0 ps early). The
channels are 10.260 um wide.

The released configuration
--------------------------

In a clean checkout of e0dfecb with an empty build folder, ``make
check-release-rebuild`` built the released levels and compared the
synthesized and final netlists, the final DEF and the GDS of each with the
SHA-256 sums of Release 1.1's build::

  build/wheel_shard/final/wheel_shard.gds: OK
  build/expiry_sequencer/final/expiry_sequencer.gds: OK
  build/ferret_tmr/final/ferret_tmr.def: OK
  build/ferret_tmr/final/ferret_tmr.gds: OK

All twelve files matched. ``make -j2 signoff-partitions`` and ``make
signoff-ferret_tmr`` then signed off those layouts with the testbench of
this job, and every level compared its figures with the released rows of
``runs/signoff.csv``::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS wheel_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS expiry_sequencer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS ferret_tmr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Continuous integration
----------------------

CI runs the released configuration and the derivative as two chains side by
side (``make ci``). ``.ci/run`` on a fresh clone of commit 4b31256 took
1,340 s and failed in the derivative's chain at its last step,
``ci-scan-case``::

  break_chain: \u_status_pipeline.dec_entry[48]$_DFFE_PP_ .SE net7 -> 1'b0
  scan shift check missed on shard_se_low: ^chain 0: .*, 512 bits checked, 0 wrong, 512 unknown$

The case ties low the scan enable of the 2,500th flop of the shard's chain,
which at 12 ways loads unknown data. At 8 ways that flop loads a constant,
so the check failed the chain with 251 wrong bits and none unknown, and the
case missed its expected line. The case now takes a slot read register
(``s2_ways``), whose data comes from an SRAM and is unknown in both
configurations, and every scan case fails as expected in both chains.
The released chain passed all 33 steps in that run, the derivative's first
20 of 21.

``.ci/run`` on a fresh clone of commit 2c1b5d3, which differs from the
landing commit only in this paragraph, then passed in 1,219 s (20.3
minutes), both chains in 1,216 s::

  Released configuration: 33 passed, 0 failed
  8-way derivative: 21 passed, 0 failed
  both chains in 1216 s

The time of the landing commit's own CI run is the one that CI reports.

What failed or was not run
--------------------------

- Six of the eight shard arrangements and one of the sequencer's stopped at
  the global route with overflow, as the tables show, and were judged there.
  Each trial ran once.
- A check of the targets was first started at two threads by mistake. The
  stage stamps record the thread count, so it laid out every derivative level
  again at two threads while two sign-off runs read the layouts. Those runs
  were discarded and the layouts rebuilt at four threads. The rebuilt
  partitions gave the sign-off the same figures as their first runs, and the
  top's final layout matched the first build (its GDS stage found its inputs
  unchanged). The sign-off and target runs above were made on them.
- The limits of ``ferret_tmr_w8`` carry no goal on the die area, which the
  released top's limits carry for its outline. The frozen outline is held by
  the plan and by ``flow/ferret_tmr_w8/plan.py`` alone.
- ``make CONFIG=w8 check-floorplan-case`` stops, because its cases are the
  released 12-way layouts. It runs in the released configuration only.
- The sequencer's hold slack (+3.6 ps at sign-off) rests on the released
  ECO margins, which were set from the release's flow-to-sign-off gap. The
  derivative's own gap was not measured apart.
- The queues' registers lie farther from their SRAMs than with stacks of
  four (33 to 57 um on average against 26 to 33 um). Timing meets, so they
  were left.
- The top testbench's runs with other seeds, and gate simulation beyond what
  sign-off runs, were not run.
