Ferret-TMR integration notes
============================

Ferret-TMR reaches the chip as one hard block, ``ferret_tmr``, built from two
hardened partitions: ``wheel_shard``, placed four times as ``u_shard0`` to
``u_shard3``, and ``expiry_sequencer``, placed once as ``u_sequencer``. The
request ports use the west edge, the expiry ports the east edge, and APB,
clocks, resets and scan the north edge. The top routes signals on M1 to M7
and leaves M8 and M9 to its power grid, whose M9 straps are the supply pins
that the chip's bumps meet. Ports, formats, registers and resets are
specified in *Ferret-TMR interface*, and the budgets and sizes are derived in
*Ferret-TMR plan*.

Hand-off views
--------------

All views but the constraints are written by ``make`` into the build
folder, one subfolder for each level. ``make layout`` builds all of them for
both partitions and then takes the top as far as it goes. A single level
can be built with ``make gds-LEVEL`` or ``make abstract-LEVEL``, which run
each earlier stage of that level whose inputs have changed.

==============================  =====================================================  ===================
View                            File                                                   Target
==============================  =====================================================  ===================
layout                          ``build/LEVEL/final/LEVEL.gds``                        ``gds-LEVEL``
placed and routed design        ``build/LEVEL/final/LEVEL.def``                        ``final-LEVEL``
netlist, with scan chains       ``build/LEVEL/final/LEVEL.v``                          ``final-LEVEL``
parasitics                      ``build/LEVEL/final/LEVEL.spef``                       ``final-LEVEL``
abstract (partitions)           ``build/LEVEL/abstract/LEVEL.lef``                     ``abstract-LEVEL``
timing views (partitions)       ``build/LEVEL/abstract/LEVEL_slow.lib``, ``_typical``  ``abstract-LEVEL``
                                and ``_fast``
constraints, one file per mode  ``constraints/LEVEL.func.sdc``, ``LEVEL.shift.sdc``    in the repository
==============================  =====================================================  ===================

A few properties of these files matter when they are used outside this
repository:

- The platform has no layout for the four SRAM macros, so they stay empty
  cells in every GDS. The chip's memory layouts must be merged in for them.
- There is one SPEF per level, because ASAP7 has one set of extraction rules
  and every corner reads it.
- The partition abstracts block M1 to M6 over the whole outline, so the top
  crosses a partition on M7 only.
- Each timing view is written in a session of its own corner (slow is SS,
  0.63 V, 100 C, typical is TT and fast is FF), from the ``func`` constraints
  with the partition's clock tree propagated. The SRAMs have a typical view
  only, which every corner reads with a 10% derate, so every figure that
  passes through an SRAM is an estimate.
- The SDC files take their port delays from the mean clock arrival at the
  level's registers through ``at_mean_arrival``, a procedure of the sign-off
  that each file sources. Another timer needs that procedure or its own
  replacement. Each mode file sources the level's common file by a path
  relative to the repository root.
- The top has no abstract or timing view yet. ``make abstract-ferret_tmr``
  would write them in the same way, but it is not part of ``make layout`` and
  has not been run.

Placement of the partitions
---------------------------

The north shards (``u_shard0`` and ``u_shard1``) are placed R0 and the south
shards (``u_shard2`` and ``u_shard3``) MX, so all four present the same edges
to the band in the middle of the die and to the sequencer in the east. A
shard's south edge in its own frame therefore faces the band in every
instance. The sequencer is placed R0 along the east edge. The table of
partition origins at the end of the top's pin tables is read from the top's
DEF.

Port budgets
------------

The budgets count from the mean clock arrival at the level's own registers,
and all minimum delays are 0. At each level the inputs are driven by
``BUFx4_ASAP7_75t_R`` and the outputs are loaded with 5 fF. Timing uses a
derate of 0.95 early and 1.05 late, and inside the partitions the SRAM cells
take 0.90 and 1.10 because their view is typical only.

=========  ==========  ===========  ===========  ===========  ================
Level      Clock       ``func``     ``shift``    Setup unc.   Hold unc.
=========  ==========  ===========  ===========  ===========  ================
all        ``clk``     833 ps       10 ns        25 ps        8 ps
top        ``pclk``    10 ns        10 ns        300 ps       8 ps
=========  ==========  ===========  ===========  ===========  ================

``scan_en`` is held low by case analysis in ``func`` and high in ``shift``.
The budgets below are the same in both modes, and the sign-off
configurations repeat them as port entries.

.. table:: ``ferret_tmr`` ports (maximum delay outside the block)

   ================================================  =====  ============  ====================
   Ports                                             Edge   Delay         Clock
   ================================================  =====  ============  ====================
   ``req_valid``, ``req_data`` (in)                  west   375 ps        ``clk``
   ``req_ready``, ``rsp_valid``, ``rsp_data`` (out)  west   375 ps        ``clk``
   ``exp_ready`` (in)                                east   420 ps        ``clk``
   ``exp_valid``, ``exp_data`` (out)                 east   420 ps        ``clk``
   ``apb_*`` (in and out)                            north  4 ns          ``pclk``
   ``scan_in[5:0]``, ``scan_out[5:0]``               north  375 ps        ``clk``
   ``scan_in[6]``, ``scan_out[6]``                   north  375 ps        ``pclk``
   ``scan_en``                                       north  375 ps        ``clk`` and ``pclk``
   ``rst_n``, ``presetn``                            north  833 ps bound  none
   ================================================  =====  ============  ====================

The two resets are asynchronous at the pins and reach only their two-stage
synchronisers. They are bounded to one main-clock period of wire with the
clock latency ignored, and their hold is not checked. Each must be held for
at least 40 ns (*Ferret-TMR interface*, section Resets). Inside the top the APB
bridge crosses between ``clk`` and ``pclk`` in both directions under the
same 833 ps bound without hold, because its handshake holds the data still
while the request and acknowledge pass their synchronisers.

Inside a partition every port is registered. An input budget covers the
sender's clock to output, the top's wire and the offset of the port register
from the top's mean arrival, and an output budget covers the wire, that
offset and the receiver's setup (*Ferret-TMR plan*, section Port budgets).

.. table:: Partition ports (maximum delay outside the partition, all on ``clk``)

   ====================  =================================================================  ======  ======
   Level                 Interface                                                          Input   Output
   ====================  =================================================================  ======  ======
   ``wheel_shard``       requests and responses (``req_*``, ``rsp_*``)                      450 ps  400 ps
   ``wheel_shard``       ring (``ring_in_*``, ``ring_out_*``)                               450 ps  400 ps
   ``wheel_shard``       ticks in, expiry beats and tick reports out                        450 ps  400 ps
   ``wheel_shard``       ``rst`` and ``shard_id`` in, ``ready_out`` and event pulses out    450 ps  400 ps
   ``wheel_shard``       scan                                                               450 ps  400 ps
   ``expiry_sequencer``  expiry links and tick reports from the shards, ready back          450 ps  400 ps
   ``expiry_sequencer``  tick broadcast out                                                         400 ps
   ``expiry_sequencer``  ``rst``, ``tick_due`` and ``shards_ready`` in, counters out        450 ps  400 ps
   ``expiry_sequencer``  east ports (``exp_ready`` in, ``exp_valid`` and ``exp_data`` out)  450 ps  450 ps
   ``expiry_sequencer``  scan                                                               450 ps  400 ps
   ====================  =================================================================  ======  ======

The sequencer's east ports are the die's own expiry ports. The top's pins
stand level with the sequencer's pins, across a strip of the top's own rows
that holds one buffer for each port, so the sequencer takes the top's 420 ps
and adds 30 ps for the offset of its port registers from the top's mean
arrival. That leaves nothing for the buffer itself. On ``exp_ready``, whose
path into the sequencer is combinational, the top therefore sizes each buffer
and the driver of the sequencer's ``clk`` pin in its ECO stage, and sign-off
reads +13.6 ps of setup and +9.3 ps of hold on the worst of them (run record
*Top closure*). A sequencer with its ``exp_ready`` budget raised by the
buffer's 17 to 37 ps would give the top that much more.

Pin orders
----------

Pins are placed by the floorplan stage from each level's layout settings, a
group of ports to a span of one edge, on every other routing track of the
edge's layers (every fourth on the top's north edge). The main rules are
these:

- A shard has its requests and responses at the west end of its south edge,
  the ring in the middle of that edge and the tick broadcast toward its east
  end, all on M5. Its expiry link leaves the east edge on M4 within 30 um of the
  band. Ring input and output bits alternate, so that a link between a north
  shard and the south shard below it crosses the band straight.
- The sequencer takes the four expiry links and its control pins on its west
  edge, on M4 and M6, each link where its shard leaves it. Its east edge
  carries the eight expiry ports on M6, port *q* beside queue *q* and port 0
  at the north.
- The top has its eight request ports on the west edge on M4 and M6, port 0
  at the north, each port's request, ready and response together. Its
  expiry ports lie on the east edge on M6, each level with the sequencer's
  pin of the same name. APB, clocks, resets and scan enter on the north edge
  on M7, each scan chain above the partition pins that it meets, and each
  scan port's buffer stands in the first row below its pin.

Generated tables
~~~~~~~~~~~~~~~~

The tables below are generated by ``scripts/pin_tables.py`` from each
partition's abstract and timing views and from the top's final DEF (its
placed DEF when no final one exists). The layout stages may move a pin
by a track or two from where the settings put it, so the tables are read
from the layout and not typed in. They are regenerated from the current
build with::

   make handoff-tables

which reads ``build/`` (or the folder given as ``BUILD=``) and rewrites
``doc/pin_tables_LEVEL.rst``. The command fails if a view is missing or a pin
lies on no edge. Each generated file names the views that it was read from,
with the start of their SHA-256. Positions are pin centres in um along the
edge, in the level's own frame, and each row is one run of a port's bits in
the order in which they lie. A row marked interleaved holds ports whose bits
alternate.

.. include:: pin_tables_wheel_shard.rst

.. include:: pin_tables_expiry_sequencer.rst

.. include:: pin_tables_ferret_tmr.rst

Supply
------

Each partition's grid ends on M6, and its ``VDD`` and ``VSS`` pins are the
horizontal M6 straps across its whole width (see the supply tables above).
The top's rails join straight to its vertical M7 straps (0.544 um wide,
10.8 um pitch), which cross the partitions and meet their M6 pins. M8 and
M9 carry the current to the bumps. The top's supply pins are its vertical M9
straps, 1.6 um wide, with one strap of each net every 21.6 um. The M1, M2 and
M8 shapes that its DEF also lists are the ends of rails and straps at the die
edge, and the chip need not connect to them.

For IR analysis we feed the top at points that stand for the chip's bumps.
``scripts/bump_sources.py`` reads the M9 straps of the top's routed DEF and
writes the points into the top's sign-off configuration::

   python3 scripts/bump_sources.py build/ferret_tmr/final/ferret_tmr.def --update signoff/ferret_tmr.toml

Each net has a bump every 43.2 um in x and in y, two M9 pitches, and every
16 um pad lies inside the die. The ``VDD`` array starts on the westmost
``VDD`` strap that a pad can cover (x = 29.2 um) and half a pitch north of
the south edge, and the ``VSS`` array stands half a pitch east and north of
it, which gives 54 ``VDD`` and 40 ``VSS`` bumps. Each pad feeds the strap of
its own net under it at three points 8 um apart. The chip's bump map must be
at least that dense over the block, or the drop will be larger than analysed.
``make layout`` runs ``make check-bump-sources`` after the final stage, which
fails when the committed points differ from the routed straps, and the
script stops on a point that lies on no strap.

The specification allows a static drop of 3% per rail. A cell in a partition
sees the drop of its own grid on top of the drop of the top's grid, so we
share the limit out: 2% for the top and 1% for each partition, each held in
its own sign-off limits. Every SRAM is carried at the specification's power
for one access per cycle (*Ferret-TMR plan*, section Power). Both partitions
passed the sign-off's IR check at 1% (run record *First routing and sign-off
at 12 ways*). The top's check fails: it reads 5.94% on ``VDD`` and 7.29% on
``VSS`` against its 2%, at the points where the shards' current enters the
top's grid, and up to 2.8% and 4.1% at the top's own cells (run record *Top
closure*). Until the grid or the bump map changes, the chip must not count
on the split of 2% and 1%.

Clocking at the boundary
------------------------

``clk`` and ``pclk`` enter on the north edge. ``pclk`` serves only the top's
APB bridge and registers, and ``clk`` feeds the top's own registers and the
``clk`` pin of each partition. A partition has its own clock tree, and its
timing view gives the delay of that tree from the ``clk`` pin as two arcs on
that pin, ``min_clock_tree_path`` and ``max_clock_tree_path``. The tables
above list both at each corner, read at a 40 ps clock transition, the most
that the top's tree is built to deliver.

The top's tree must feed each partition's ``clk`` pin early by that
partition's insertion delay. Then the port registers of every level lie
within 30 ps of the top's mean clock arrival, which is what the port budgets
above assume (*Ferret-TMR plan*, section Clock arrival between levels). For
example, with the top's registers at a mean of 400 ps from the clock root and
a shard whose latest insertion is 260 ps, the top must deliver the edge to
that shard's ``clk`` pin at about 140 ps. The tree is to be balanced on the
latest insertion at the slow corner, and hold across the boundary is then
timed with the earliest at the fast corner.

The chip times its own paths to the top's ports from the top's mean clock
arrival, so it needs the top's insertion delay from its ``clk`` pin. That
figure will come from the top's timing view, which does not exist yet.

The sign-off checks the skew of the port registers at each level. Flat timing
of the top with every partition's netlist and parasitics (``make
flat-timing``) checks the 30 ps rule across both levels.

Open items
----------

- The top has no LEF or Liberty view of its own yet.
- The top's static IR drop is 5.94% on ``VDD`` and 7.29% on ``VSS``, against
  its share of 2% (see Supply above).
- Port registers of every level lie within 18.4 ps of the top's mean arrival
  at both corners in flat timing (run record *Top closure*).
