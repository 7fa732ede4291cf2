First routing and sign-off at 12 ways
=====================================

This pass took every level from placement through the clock tree, repair at
both corners, routing and extraction, and ran the whole sign-off on the two
partitions. The partitions route clean and meet setup and hold on extracted
parasitics. The top reaches global route, but the detailed router cannot reach
its partition pins, and its timing after the tree misses by far. Figures come
from ``make layout`` at commit 63cd197 with the flow of that commit, on
netlists synthesized from the RTL of 15e4113.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Stage reached
     - Setup slow (ps)
     - Hold fast (ps)
     - Global-route overflow
     - Router markers
     - Sign-off
   * - ``wheel_shard``
     - GDS, views
     - +18.2 (sign-off +20.0)
     - +7.8 (sign-off +9.4)
     - 0
     - 0
     - 26 checks pass, structure failed on unlisted bits (listed since, and ``--only structure`` passes)
   * - ``expiry_sequencer``
     - GDS, views
     - +13.5
     - +7.7
     - 34 (allowed, one or two tracks each)
     - 0
     - every check run so far passes (see below)
   * - ``ferret_tmr``
     - global route and repair
     - -391.2 (global-route estimate)
     - -13.6
     - 7 (allowed)
     - not routed
     - not run; function checks pass

The shard's sign-off run (``signoff run signoff/wheel_shard.toml --record``)
ended with::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    FAIL  structure    4 of 6 items passed
    figures: ... power_mw=54.322 setup_slack_ns=0.019956 hold_slack_ns=0.009401

The sequencer's run passed placement, grid, structure, crossings, equivalence,
LVS, parasitics, electrical, slack, corners, coverage, RTL, routing, bench,
gate simulation, power, DRC, mutants and IR. Its last checks were still
running when this record was written.

What the runs found
-------------------

The first sign-off run of the shard failed its RTL check on 41 registers of
the late-event queue. The layout had read a netlist synthesized before the
queue was resized, because the layout stages did not depend on synthesis.
The floorplan stage now waits for synthesis, so a changed RTL reaches the
layout.

In the shard, global routing overflowed 28 edges along the east side of the
macro block. Each pin channel serves about 280 pins of two facing SRAMs, and at
3 to 4 um its vertical tracks fell short, so nets to the SRAMs' control pins
ran over the macros on M6. At 8 um no edge overflowed. The stacked SRAMs
abutted, and the wire to the lowest read-data pin of each upper macro broke
the M4 spacing to the macro below (7 markers in the shard, 7 in the
sequencer). A 0.576 um gap between stacked SRAMs removed all of them.

Each SRAM sits behind a clock gate of its own, and the placer left those gates
up to 90 um from their SRAMs, which gave 175 ps of slew at the SRAM clock pins.
The clock tree stage now sizes each gate up and moves it to the mouth of its
pin channel, and the tree balances the gated branches against the flops, so
the SRAM clock pins are sinks of the register tree. The sign-off's clock checks
pass at both partitions.

At the top, repair after global routing buffered 8,862 nets into or over the
partitions against crosstalk, which no limit asks for, and the incremental
global route overflowed on 1,724 edges. Hold buffers on ``exp_ready`` had
earlier drawn those nets across the sequencer, where the top has no horizontal
layer (800 overflowing edges). The route stage now repairs timing only, and
nets from a top pin straight to a partition pin get no buffers.

Sign-off's electrical check found 69 shard ports that met logic with no buffer.
Placement now buffers every port.

Open
----

- The top's detailed route stops with DRT-0073: 1,830 partition pins have no
  access point. The partition pins are not on the top's routing tracks, or
  fixed metal shuts them in. Nothing was tried yet.
- The top's timing after the tree: the tree balances the partitions' insertion
  delays, and the top's own registers end up 281 to 540 ps from the clock root
  against 56 to 264 ps at the partition clock pins. The paths have not been
  read one by one.
- Detailed routing started from global routes with overflow: 34 edges in the
  sequencer and 7 at the top, each short of one or two tracks. The partitions
  routed without a marker.
- The partitions keep 4 to 6 ps of hold margin in hand for flat timing, which
  has not been run.
