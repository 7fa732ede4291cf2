Placement at 12 ways
====================

With ``WAYS`` = 12 each shard holds 15 SRAMs, which no longer fit the single
macro row of the 8-way floorplan. We kept the shard outline of 180 x 106 um and
stacked two macro rows along its outer edge, then placed every level and ran
the top's global route. Everything was run from the working tree with
``make synth`` and ``make -j2 layout`` (4 threads each), with the RTL as it
stood at the end of the day, including the shard's fix of the path from
``exp_ready`` into the late-event queue.

Shard floorplan
---------------

The floorplan now counts the macros of each master in the netlist and builds
the rows from those counts, so any ``WAYS`` from 4 to 12 places without a
change of settings. Up to eight way banks stay in one row in the 8-way order,
and that layout comes out exactly as before. Above eight, way banks go in
pairs (MY, then R0) around a pin channel, two pairs to a column, one pair in
each row. The tombstone pair and the status macro share a column, with the
tombstones in the outer row. Each column has one pin channel that runs through
both rows, so the upper macros' pins reach the logic below on M3 and M5
without crossing a macro edge.

At 12 ways the geometry is as follows (``flow/floorplan.py --table --ways 12``).

================================  ===========================================
Item                              Size
================================  ===========================================
macro rows                        2 x 42 um, abutted, y = 21.264 and 63.264
columns                           3 x (2 x 16.72 + 4.0) + (2 x 8.93 + 4.0) = 136.2 um
pin channels                      4, each 4.0 um (the upper limit)
logic east of the macros          43 um x 84 um
logic below the macros            179.4 um x 18.7 um
empty place beside status         8.93 x 42 um, blocked
free area                         7,100 um2
================================  ===========================================

The place beside the status macro is blocked, because rows left there run
into the pin channel and the taps at their ends would stand under the
channel's blockage. The width that the four channels do not need goes to
logic east of the macros rather than into wider channels. That puts the
expiry stage beside the east-edge ``exp_`` pins and keeps the right-edge pins
clear of the lower row.

At synthesis the shard has 13,166 cells and about 1,800 um2 of logic. After
scan and repair it has 2,400 um2 of cells, which is 33.8% of the free area,
so the outline has ample room. At 10 ways the same rule gives 8,672 um2 free,
and at 4 ways one row with 13,906 um2.

The floorplan check now also requires every SRAM to be R0 or MY, the pin
channel that a macro faces to run the macro's full height, the channel width
to lie within 3.0 to 4.0 um, and no macro to overlap another or leave the
core. A second case, ``tests/cases/floorplan/bad_two_rows.def``, has four faults
at 12 ways, and ``make check-floorplan-case`` finds every one::

  FAIL macros: u_way6.u_macro is E, only N (R0) and FN (MY) are allowed
  FAIL macros: u_way11.u_macro is FN, planned N (R0)
  FAIL keep-outs: pin channel blockage [113.73, 21.264, 117.73, 105.3] is missing from the layout
  FAIL keep-outs: 1 cells inside macro halos or pin channels, first hole_flop

The 8-way case still fails as before. The scan_en check also follows clock
inverters now, because repair put a ``CKINVDCx16`` into the shard's scan_en
tree and the check had stopped there, reporting 892 SE pins as unfed.

Top global route
----------------

The 8-way run left 12 overflows and the first 12-way run 19. The congestion
report and the router's guides showed three causes:

- Under the APB pins, nets that come down on M7 over ``u_shard0`` stepped one
  routing cell sideways on M6, which the shard's abstract blocks. Their pins
  stood every other M7 track, next to the M7 straps, so the columns beside a
  strap had too few tracks. The north pins now take every fourth track and
  keep 1 um clear of the straps, and APB moved to 137 to 178 um, east of the
  scan pins.
- Nine overflows lay in one column at x = 89 um, between the shards'
  ``ring_in`` and ``ring_out`` groups. The links from ``u_shard3`` to
  ``u_shard0`` and from ``u_shard2`` to ``u_shard3`` both ran sideways across
  it. The shard's ring inputs and outputs now alternate bit by bit in one span
  (56 to 86 um), so the north-south links cross the band straight.
- The repeaters of the ``u_shard2`` expiry link stood in the band's south-east
  corner, because the channel before the sequencer had no rows, so each bit
  ran 20 um up and back down. The channel keeps its rows where the east links
  cross it.

After these changes no overflow remained at the north edge, at x = 89 um or in
the channel. What remained (30 at a layer adjustment of 0.25) lay only in the
routing cells under M7 strap pairs in the band (x = 34, 45, 196 and 207 um).
Their via stacks down to the rails take their tracks out of the capacity, and
the overflow moved from one strap column to another from run to run.
Adjustments of 0.20 on M4 and M6 alone, or 0.15, still left 5 to 7.
A placement blockage of reduced density under the straps was refused by the
placer's legality check, because the taps stand under it. We set the
adjustment to 0.20 on every layer, which gave 2.

Results
-------

The slack is the placed worst slack at the slow corner with ideal clocks.
Utilization is cell area over the free area, from the floorplan check.
Runtimes are those of the floorplan and placement stages, then of the
partition's views or the top's global route.

======================  ===========  ===========  ==============  ==============  ===========
Level and run           WNS (ps)     TNS (ps)     Utilization     Overflow        Runtime (s)
======================  ===========  ===========  ==============  ==============  ===========
``wheel_shard``, 8      +49.9        0            17.5%                           3, 14, 15
``wheel_shard``, 12     +72.5        0            33.8%                           3, 18, 16
``expiry_sequencer``    +55.7        0            52.1%                           4, 36, 35
``ferret_tmr``, 8       +77.3        0            16.7%           12              3, 19, 14
``ferret_tmr``, 12      +53.2        0            16.7%           19, then 2      3, 26, 15
======================  ===========  ===========  ==============  ==============  ===========

The whole of ``make -j2 layout`` took 2 min 8 s at 12 ways, against 2 min at 8.
``make check-floorplan-LEVEL`` passes at every level. The early sign-off
(``signoff run signoff/LEVEL.toml --early build/LEVEL/place/placed.def``) gives
SIGNOFF PARTIAL with placement, constrained, exceptions and sdc passed and
nothing failed at every level::

  PASS  placement    2 of 2 items passed, 5 s
  PASS  constrained  19 of 19 items passed, 72 s
  SIGNOFF PARTIAL wheel_shard (not signed off): 4 passed; not applicable: lock; ...

The figures come from ``make layout`` (``runs/wheel_shard_placed.png``,
``runs/expiry_sequencer_placed.png``, ``runs/ferret_tmr_placed.png`` and
``runs/ferret_tmr_small.png`` from ``picture-LEVEL``, and
``runs/ferret_tmr_congestion.png`` from ``groute-ferret_tmr``).

Open
----

- Two overflows remain in the band under M7 straps, against a target of none.
  The next step is the top's grid, for example joining the rails to M7 at every
  other strap in the band, and its drop must then be checked.
- The layer adjustment of 0.20 leaves less for detailed routing than before.
  No level has been routed in detail, so that margin is untested.
- Timing is with ideal clocks and placement parasitics. No tree, hold, flat
  timing or IR drop was run.
- The way banks of the upper row reach the logic over the lower row. Whether
  their read paths keep their slack after routing is not yet known.
