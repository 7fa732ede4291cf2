Outline at RTL freeze
=====================

With the RTL frozen at ``WAYS`` = 12, we sized each partition for 63% of its
free area and derived the die from the partitions, as the plan's section
Floorplan, Partition sizes gives it. This record first covers the placement
runs on that outline, which was then changed twice once the layout was routed
(last section): the partition origins and heights moved onto the pin tracks,
and the sequencer went back to its first width. The shard went from 180 x 106 um to
169.668 x 101.790 um, the sequencer from 46 x 272 um to 40.446 x 263.790 um,
and the die from 426 x 272 um to 399.762 x 263.790 um (1.52:1). The shard is
sized with 8 um pin channels and its macro rows 0.576 um apart, and the
sequencer with its queues 0.576 um apart, as the layout now needs them. A
first sizing with 4 um channels and abutted macros gave 161.892 x 97.740 um
shards, and an intermediate one with 8 um channels and abutted macros
168.804 x 101.790 um.

Every figure comes from this command, with 4 threads, run on the old outline
and on the new one with the same netlists::

  make place-wheel_shard place-expiry_sequencer abstract-wheel_shard \
    abstract-expiry_sequencer place-ferret_tmr groute-ferret_tmr \
    check-floorplan-wheel_shard check-floorplan-expiry_sequencer \
    check-floorplan-ferret_tmr check-floorplan-case

Placement density
-----------------

At 63% the placer no longer met the partitions' target density of 0.72,
because it pads each cell by a site on either side::

  [INFO GPL-0019] Utilization:                    74.775 %
  [WARNING GPL-0302] Target density 0.7200 is too low for the available free area.

It raised the target to 0.75 by itself. Both partitions now set 0.80, so the
setting is the one that the placer uses.

North pins
----------

The first top floorplan stopped in the pin step::

  pins: 2 pins but 1 tracks on the top edge 302.882-305.882

The scan pins of ``u_shard1`` had a 3 um span, and with the shard moved west
an M7 strap and its clearance covered most of it. Every small group on the
north edge now has 6 um, which leaves tracks wherever a strap falls. APB did
not fit east of the north-west shard's scan pins on the first outline (69
tracks for 81 pins), so its outputs now lie west of them and its inputs east
of them.

Overflow at the channel mouth
-----------------------------

On the first outline the global route left 53 overflows, nearly all in the
band where the channel between the west and east shards opens into it::

  H 163.5900 141.9300 capacity:16 usage:18 congestion:2
  V 161.8800 157.3200 capacity:27 usage:30 congestion:3   (u_shard0/exp_data nets)
  V 164.1600 155.6100 capacity:6 usage:9 congestion:3

The ``u_shard0`` and ``u_shard3`` expiry links turn into the band along the
channel's west side. The top's M7 offset of 2 um had put a strap pair 2.4 um
inside the channel, and the pair's via stacks down to the band's rails cut the
vertical capacity there to 6 tracks a routing cell. On the old outline the
same offset put the pair 5.6 um inside, and moving it there again left 2
overflows. On the outline of these runs the offset of 2 um put the pair 5.1 um inside
the channel, and the settings say why a pair must stand there.

The 2 overflows that remain are one track each, under strap pairs in the band
(x = 34.2 and 185.3 um), as the 8 on the old outline were. On the
intermediate outline the offset of 2 um left 11 such overflows, and offsets
that put the pair 5.6 um inside or at the channel's east edge left 50 and 17,
always under pairs over the crossbar or east of the channel. The band's
horizontal use where the top's logic stands is close to the capacity of a
routing cell, so wherever a pair falls its via stacks can tip a cell over.
The cure lies in the top's grid in the band and is left open.

Results
-------

Utilization is cell area over free area, at the floorplan stage and then
placed, from the floorplan check. Slack is the placed worst slack at the slow
corner with ideal clocks, and the top's second figure is after global route.

====================  =======  ==================  =============  ==============  ===  ========
Level                 Outline  Size (um)           Utilization    WNS (ps)        TNS  Overflow
====================  =======  ==================  =============  ==============  ===  ========
``wheel_shard``       old      179.982 x 105.840   34.6%, 36.5%   +44.8           0
``wheel_shard``       new      169.668 x 101.790   62.9%, 67.0%   +36.5           0
``expiry_sequencer``  old      46.008 x 271.890    49.6%, 52.1%   +55.7           0
``expiry_sequencer``  new      40.446 x 263.790    62.9%, 67.0%   +40.5           0
``ferret_tmr``        old      425.952 x 271.890   13.9%, 16.6%   +55.4, +29.5    0    8
``ferret_tmr``        new      399.762 x 263.790   14.7%, 17.6%   +78.5, +49.2    0    2
====================  =======  ==================  =============  ==============  ===  ========

The floorplan check passes at every level, and ``check-floorplan-case`` finds
every planted fault in both cases, which now lie on the new outline at 12
ways. The early sign-off (``make ci-early-LEVEL``) gave SIGNOFF PARTIAL on
that outline, with placement, exceptions, constrained and sdc passed and
nothing failed at every level::

  PASS  placement    2 of 2 items passed, 6 s
  PASS  constrained  19 of 19 items passed, 98 s
  SIGNOFF PARTIAL wheel_shard (not signed off): 4 passed; not applicable: lock; ...

Open
----

- Two one-track overflows remain under strap pairs in the band, against a
  target of none.
- No clock tree, hold repair or detailed routing has been run on the new
  outline. Repair and the tree will raise the partitions above the 67% seen
  after placement, and the outline will not grow to make room.
- The shard's logic below the macros is now a 14.1 um strip. Whether the read
  paths of the upper macro row keep their slack after routing is not known.
- The top's IR drop has not been run on the smaller die.

Routing on the outline
----------------------

The first routed pass on this outline (``make layout``) showed two faults of
the outline itself.

The sequencer at 40.4 um did not route. Its global route overflowed on 4,523
edges, 4,042 of them vertical, in the logic west of the queue column, where
the four 512-bit expiry links run along the column to the queues::

  route: 4523 global route overflows, 34 allowed

At its first width of 46 um the same netlist left 3 overflows and routed in
detail with no marker, so the sequencer keeps 46 um and misses the 63% rule
(51.4%). The miss stands in the sign-off's list of open items.

The top's detailed route stopped before it began::

  [ERROR DRT-0073] No access point for u_shard1/exp_ready (wheel_shard). 1830 pins have none

The partitions' pins lie on their own M4 and M5 tracks, which start 0.012 um
from the partition's origin at a 0.048 um pitch. Placed at y = 166.05 um, a
north shard's tracks fell 0.018 um off the top's, and a south shard, mirrored
at y = 0, put them 0.012 um off. The plan now puts the east column on a
multiple of both the site and the pin pitch (0.432 um), and makes the shard
and band heights whole rows that lie half a pitch off the pin pitch, so that
both orientations land on the top's tracks. The shard is then 102.6 um high,
and its width went down to 168.318 um to keep 63%. After that the top routed
in detail for the first time.

The top's M8 and M9 straps, 1.6 um wide, stood 0.4 um apart, and the router's
check marked all 31 pairs (the LEF asks for 1 um beside wires of 1 um or more
over a long run). They now stand 1 um apart, and the bump feed points moved
with them. The M7 offset went from 2 um to 0.5 um, which keeps a strap pair
5 um inside the channel between the west and east shards at the new width.

====================  ===================  ===========  ==============  ===========  ========  =======
Level                 Size (um)            Utilization  Setup, slow     Hold, fast   Overflow  Markers
====================  ===================  ===========  ==============  ===========  ========  =======
``wheel_shard``       168.318 x 102.600    62.9%        +9.4 ps         +11.3 ps     0         0
``expiry_sequencer``  46.008 x 266.760     51.4%        +0.6 ps         +12.2 ps     3         0
====================  ===================  ===========  ==============  ===========  ========  =======

Slack is from the final stage on extracted parasitics, after the ECO stage's
repair. The top's figures are in the run table.
