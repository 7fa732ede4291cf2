Sequencer at its 63% sizing
===========================

The sequencer was sized at RTL freeze for 63% of its free area, which makes it
40.014 um wide (741 sites). At that width its global route overflowed on 4,523
edges, and it went back to the 46 um of its first floorplan (run record
*Outline at RTL freeze*). We found the cause in the placed database and moved
the queues so that the merge logic and the queues' own logic each have room
of their own. On the frozen RTL the sequencer then routed at 40.014 um with
no overflow and no marker. The port queue change that followed (reads take
precedence over writes, with a three-entry skid per port) added 23% to its
cell area, and the sequencer now stands at 44.010 um, the narrowest width that
keeps placement within the 72% limit. Every layout run used 4 threads.

Cause
-----

We laid the sequencer out at 40.014 um with the floorplan of commit f826592
(one column of queues on the east edge, centred on the band) through the
clock tree, routed it globally with the route stage's settings, and timed it
on the global route's estimates. The overflow was nearly all vertical, and
3,444 of the 4,523 edges lay between y = 40 and 100 um, at the south end of
the queue column::

  Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Congestion
  M3      313216     228518   72.96%      0 /  2 / 1924
  M5      292342     234419   80.19%      0 /  2 / 3574

The global router also judged 60.9% of the die to lie above what detailed
routing can fill, against 35.8% at 46 um.

To see where the placer had put the merge and steer unit, we grouped every
placed cell by the register whose data pin it feeds, tracing back through
logic to the registers and ports before it. The table gives each group's span
in y, from its 5th to its 95th percentile cell, on the frozen RTL. The links
enter the west edge between y = 70.6 and 196.2 um.

=====================================  ======  =========  ============  ============
Group (registers and the logic to      Cells   Area       Centred       Split
their data pins)                               (um2)      column (um)   stacks (um)
=====================================  ======  =========  ============  ============
beat slots (``slot_event`` and peers)  6,832   1,281      22 to 259     79 to 188
grants (``select``)                    1,035   132        165 to 261    94 to 173
steer muxes into ``steer_event``       7,903   849        28 to 238     83 to 181
steer registers                        520     191        29 to 234     70 to 193
=====================================  ======  =========  ============  ============

Cells and area are those of the centred column's placement.

With the column centred, the merge logic ran the whole 267 um of the strip,
and the grant logic sat at its north end. The queues' own logic had been
pushed off the strip beside the column to the strip's ends. The head, read
data and output registers of each queue lay 23 to 69 um on average from their
SRAM, and queue 5's head stood at y = 0 to 40 um while its SRAM and pins lie
at y = 89 to 111 um. The worst path at global route ran through the steer
muxes over their detoured wires::

  Startpoint: u_merge_steer.select_slot[2]$_DFF_P_
  Endpoint: u_merge_steer.steer_event[495]$_DFF_P_
     1   22.7  291.6  144.6  750.7 ^ _39360_/Y (AO32x1_ASAP7_75t_L)
                            -310.5   slack (VIOLATED)

The reason is area. West of a centred column the core is 20.8 um wide, and
that strip holds 3,750 um2. The merge and steer logic is 2,450 um2 of cells
and the queues' logic 2,200 um2, and at the placer's density of 0.80 either
would take most of the strip alone. Holding the steering beside the links
with a placement region would not help, because a region there (y = 70 to
196 um, 2,610 um2) cannot take 2,450 um2 of cells at that density, and a
larger one only pushes the queues' logic further away.

Change
------

The queues now stand in two stacks of four on the east edge, flush with the
core's north and south ends (queues 0 to 3 from the top down, 4 to 7 from the
bottom up, ``NORTH_QUEUES`` in the sequencer's settings). The 85.4 um between
the stacks is free over the whole width of the core, and that is where the
links enter. The merge logic took it without a region or any other guide, as
the table shows, and each queue's logic now lies 5 to 12 um on average from
its SRAM. Only each port's steer register and the queue behind it reach along
the strip, 64 bits a port. The west pins did not move. The east ports move
with their queues, so ports 0 to 3 now lie at y = 178 to 266 um and ports 4 to
7 at y = 0.6 to 89 um.

This one change met the aim on the frozen RTL, so we made no second attempt.

=======================  ============  ============  ============
Frozen RTL               46 um         40.014 um,    40.014 um,
                         (signed off)  centred       split stacks
=======================  ============  ============  ============
utilization, floorplan   51.4%         62.9%         62.8%
global route overflow    3             4,523         0
die above fill           35.8%         60.9%         15.5%
global route wire        429,118 um    549,732 um    351,088 um
setup at global route                  -310.5 ps     -2.5 ps
TNS at global route                    -59,423 ps    -5.4 ps
hold at global route                   -12.2 ps      +5.1 ps
router markers           0             not run       0
detailed route time      76 s                        25 s
setup, slow, final       +0.5 ps                     +25.2 ps
hold, fast, final        +12.2 ps                    +6.8 ps
utilization, final       59.1%                       71.3%
=======================  ============  ============  ============

Figures at global route are before the route stage's repair. "Die above
fill" is the global router's estimate of the share of the die above what
detailed routing can fill. The centred column's figures were timed on its
overflowing route in a session of our own, and the split stacks' come from
the route stage's log. Final figures are the final stage's, on the layout's
own extraction. The 46 um column is the layout that was signed off before
(run record *Sign-off on the frozen outline*). The split stacks' run is
commit fb80b14, with the same ``make`` command as below. The sign-off run on
it passed every check except the record, whose figures were still those of
the 46 um layout, and read setup +28.9 ps and hold +6.0 ps.

Width on the merged RTL
-----------------------

The port queue change holds arrivals that would cost a read in a three-entry
skid of 64-bit events per port. At commit 59a742e it took the sequencer from
27,512 to 31,867 cells and from 4,466 to 5,467 um2 at the floorplan, 1,608
more registers in all. We laid that RTL out at three widths with the split
stacks:

================================  ==============  ==============  ==============
RTL of 59a742e                    40.014 um       44.010 um       45.900 um
================================  ==============  ==============  ==============
utilization, floorplan            76.9%           66.9%           63.0%
utilization, placed (limit 72%)   81.7%, fails    70.8%           67.2%
global route overflow             0               0               0
die above fill                    9.3%            4.2%            3.2%
setup at global route             -20.8 ps        +12.8 ps        +1.9 ps
router markers                    0               0               0
hold buffers                      4,516           3,596           4,271
setup, slow, final                +14.9 ps        +23.5 ps        +16.1 ps
hold, fast, final                 +9.9 ps         +10.3 ps        +10.1 ps
utilization, final (limit 72%)    88.1%           76.0%           72.3%
top's strip east of it            5.994 um        1.998 um        0.108 um
================================  ==============  ==============  ==============

At 40.014 um the sequencer still routes with no overflow and no marker, but
placement fills 81.7% of the free area, and the floorplan check fails. The
narrowest width that keeps placement under the 72% limit with about a point
to spare is 44.010 um (``SEQUENCER_WIDTH = 44.0``), and that is the one we
took (commit a673bcf). The 40.014 um run is the merge commit 0a2c37d, and the
45.900 um run the same with ``SEQUENCER_WIDTH = 45.9`` in the working tree.

The final utilization is over 72% at every width that the east column allows.
The skid adds 1,000 um2 of cells at the floorplan and 1,100 to 1,200 um2 by
the final stage, with 1,100 to 1,600 hold buffers more than the frozen RTL
needed at 40.014 um. At 45.900 um, 63% of the merged RTL, the final
utilization is 72.3%, and at the column's full 46.008 um the same cells would
give 72.1% (not run). The miss stands in the sign-off's list of open items.
Cutting it needs a smaller skid or fewer registers in the queue, not a wider
sequencer.

Results
-------

The last RTL (9188fd3, the skid's read mux without unknown values) adds 119
cells. The final layout is commit e23768e at 44.010 um. Its figures come from
these commands, the congestion picture (``expiry_sequencer_congestion.png``)
from the route stage's guides::

  make synth-expiry_sequencer abstract-expiry_sequencer gds-expiry_sequencer \
    check-route-expiry_sequencer check-floorplan-expiry_sequencer \
    check-slvt-final-expiry_sequencer THREADS=4
  python3 scripts/utilization.py expiry_sequencer build/expiry_sequencer/final/expiry_sequencer.def \
    build/expiry_sequencer/floorplan/geometry.json --lef-dir $FLOW_HOME/platforms/asap7/lef
  python3 flow/congestion_map.py build/expiry_sequencer/route/routed.def \
    build/expiry_sequencer/route/groute.guide build/expiry_sequencer/floorplan/geometry.json \
    runs/expiry_sequencer_congestion.png --scale 2

==================================  ==================
Final layout, 44.010 um (e23768e)
==================================  ==================
cells, cell area at the floorplan   31,986, 5,473 um2
utilization, floorplan              67.0%
utilization, placed (limit 72%)     70.9%
global route overflow               0
die above fill                      3.8%
setup, hold at global route         -11.4 ps, -3.1 ps
router markers                      0
hold buffers                        4,114
setup, slow, final                  +24.8 ps
hold, fast, final                   +11.5 ps
utilization, final (limit 72%)      76.8%
design area                         9,230 um2
==================================  ==================

The worst setup path at the slow corner runs from ``shard_exp_valid[0]`` into
a beat slot's pending bits (+24.8 ps), and the worst hold path at the fast
corner from a ``shard_exp_data`` input into a beat slot (+11.5 ps), whose
clock arrives after the mean that the input budget counts from. The ECO stage
now keeps 20 ps of setup margin and 10 ps of hold margin in the sequencer,
against 12 and 5 before. At 12 ps the 46 um layout ended at +0.5 ps after
the detailed route, which the sign-off read as +3.1.

The picture is hottest (up to 116% of the tracks that it counts, pin access
included) at the west edge where the links of ``u_shard3`` and ``u_shard0``
and the control pins enter, and in a ring in the middle of the merge logic,
where the steer muxes gather the 16 lanes. Nothing runs hot along the strip.
The merge logic stays between the stacks on this RTL too: its groups span
y = 79 to 188 um, and each queue's logic lies 5 to 11 um on average from its
SRAM.

Sign-off
--------

``signoff run signoff/expiry_sequencer.toml -j 8 --record --out
/var/cache/ferret/seq_signoff`` on the layout of commit e23768e passed, and
wrote its figures to ``signoff.csv``::

  SIGNOFF PASS expiry_sequencer: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==========================  ================  ================
Figure                      46 um, frozen     44.010 um,
                            RTL (a7e6a9f)     merged (e23768e)
==========================  ================  ================
setup slack, slow           +3.1 ps           +27.7 ps
hold slack, fast            +11.6 ps          +11.5 ps
clock insertion, slow       266 ps            246 ps
clock skew                  19.1 ps           14.4 ps
port register skew          12.0 ps           8.1 ps
clock slew                  21.4 ps           27.3 ps
wire length                 335,277 um        282,593 um
power (workload)            31.9 mW           35.2 mW
static IR drop              0.58%             0.49% (limit 1%)
expiries per 1,000 cycles   5,093             8,000
==========================  ================  ================

Sign-off read setup 2.9 ps above the flow's final figure and hold the same.
On the frozen RTL at 40.014 um the gaps were +3.7 and -0.8 ps, and at 46 um
+2.6 and -0.6 ps, so the ECO margins leave a rebuild a few ps at sign-off.
Power and IR drop carry the SRAMs at the specification's per-access figures
and are estimates. The merged RTL at commit a673bcf, before its last change,
also signed off (setup +26.1 ps, hold +10.5 ps).

Open
----

- The top has not been laid out with this sequencer. Its expiry ports follow
  the sequencer's east pins, which moved to the strip's ends, and its strip
  east of the sequencer is 1.998 um wide.
- Flat timing across the levels was not run.
- The final utilization is 76.8% against the limit of 72% (see above).
