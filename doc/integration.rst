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

Hand-off
--------

The chip gets the same set of files for every level::

   make handoff

builds whatever stage of any level is out of date and gathers the files in
``build/handoff/LEVEL/``, with ``build/handoff/manifest.tsv`` listing each
file with its size in bytes and its SHA-256. The command checks that every
file is there before it copies anything, and fails otherwise. The stages are
stamped with the content of their inputs, so on finished layouts it only
writes the pin tables again and copies about 440 MB.

=========================  ======================================  ==============================================
File                       Use                                     What it leaves out
=========================  ======================================  ==============================================
``LEVEL.gds``              layout, for the chip's GDS merge        The SRAMs stay empty cells, because the
                                                                   platform has no layout for them. The chip's
                                                                   memory layouts must be merged in.
``LEVEL.lef``              abstract, for placement and routing     Whatever lies under the blockage, which is
                           over the block                          M1 to M6 over a partition and M1 to M8 over
                                                                   the top. No antenna figures.
``LEVEL_CORNER.lib``       timing view of one corner (slow,        Input drivers, and the top's exceptions
                           typical, fast)                          given with ``-to``. Figures through an SRAM
                                                                   are estimates.
``LEVEL.v``                final netlist, scan chains included     Supply connections. The top instantiates
                                                                   the partitions by module name.
``LEVEL.spef``             parasitics of the final layout          Any difference between corners, since one
                                                                   SPEF serves them all. The top's stops at the
                                                                   partitions' pins.
``LEVEL.MODE.CORNER.sdc``  constraints of ``func`` and ``shift``   Only the common clock credit that closure
                           with the port delays in numbers         gives the outputs (see below).
``pin_tables_LEVEL.rst``   pin order, supply pins, clock           
                           insertion of the timing views
=========================  ======================================  ==============================================

The GDS, netlist and SPEF come from each level's final stage, the LEF and
timing views from its abstract stage (``make abstract-LEVEL``), and the
constraints from ``make handoff-sdc-LEVEL``. ASAP7 has one set of extraction
rules, so there is one SPEF per level. In flat timing the top's SPEF is read
first and each partition's with ``read_spef -path`` on its instance. The
SRAMs have a typical view only, which every corner reads with a 10% derate,
so every figure that passes through an SRAM is an estimate, in the views and
in flat timing alike.

Abstracts
~~~~~~~~~

A partition's abstract blocks M1 to M6 over its whole outline, and its
``VDD`` and ``VSS`` pins are its horizontal M6 straps, so the top crosses a
partition on M7 only. The top's abstract blocks M1 to M8 over the whole die.
Its only supply pins are its vertical M9 straps, and M9 is free between them.
The M1, M2 and M8 shapes that the top's DEF also lists as supply pins are the
ends of rails and straps at the die edge, and the abstract leaves them out.
Every shape of every level's GDS lies inside its outline, which ``make
check-outline-LEVEL`` checks (run record *Shapes outside the outline*).

Timing views
~~~~~~~~~~~~

Each timing view is written in a session of its own corner (slow is SS,
0.63 V, 100 C, typical is TT, 0.70 V, 25 C, and fast is FF, 0.77 V, 0 C),
from the ``func`` constraints with the clock tree propagated and without the
``set_driving_cell`` lines, because the clock port's driver would otherwise
count into every arc. With several corners in one session the fast view would
get the slow clock to output. The top's view is written from its own SPEF
and its partitions' views of the same corner.

A view is used with its clock propagated, since its checks count from the
registers' own clock, which the view's clock tree arcs reach. Its delay arcs
are nominal and take the user's derates like any cell's, while its setup and
hold checks already carry the 5% derates of the block's own paths.

We compare the top's views with flat timing of every level's final netlist
and parasitics on four pins, a west and an east input and output, at each
corner. Both are timed from the clock edge at the ``clk`` pin, with no
driver, port delay or uncertainty and 5 fF on the outputs. A negative setup
figure means that the data may arrive after the edge at the pin, because
the capturing register's clock comes later through the top's tree. For
example, ``req_valid[0]`` may arrive up to 162.5 ps after the edge at the
slow corner. ``make handoff-view-check`` fails when a figure differs from
flat timing by more than 5 ps, and ``make check-view-case`` shows it failing
on the fast view held to the slow corner's flat figures.

.. table:: The top's timing views against flat timing (ps, view less flat)

   ================  =====================  ==========  ======  =======  =====
   Pin               Figure                 Flat, slow  Slow    Typical  Fast
   ================  =====================  ==========  ======  =======  =====
   ``req_valid[0]``  setup                  -162.4      0.0     0.0      0.0
   ``req_valid[0]``  hold                   390.8       0.0     0.0      0.0
   ``rsp_valid[0]``  clock to output, max   781.1       +0.7    +0.2     +0.4
   ``rsp_valid[0]``  clock to output, min   671.1       -0.3    -0.3     -0.2
   ``exp_ready[0]``  setup                  -131.0      -0.9    -1.1     -0.9
   ``exp_ready[0]``  hold                   387.7       +1.4    +1.4     +1.3
   ``exp_valid[0]``  clock to output, max   726.6       +2.9    +2.1     +1.9
   ``exp_valid[0]``  clock to output, min   621.5       +1.0    +1.2     +1.1
   ================  =====================  ==========  ======  =======  =====

The west pins meet the top's own registers, and the view matches flat timing
there. The east pins stand on the sequencer's pins, so their figures pass
through the sequencer's view inside the top's view and differ by up to
2.9 ps. The minimum clock to output of ``exp_valid[0]`` is up to 1.2 ps later
in the view than in flat timing, which is that much optimistic for the
chip's hold. The figures come from ``make handoff-view-check`` on the final
layouts of commit aae9ce9, whose partitions are those of Release 1.1.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The closure constraints in ``constraints/`` stay as they are. Their port
delays count from the mean clock arrival at the level's own registers, which
they get from ``at_mean_arrival``, a procedure of the sign-off's SDC library.
It returns ``-clock clk -reference_pin PIN`` for the register whose clock pin
is nearest that mean, so a timer with that library times each port from the
arrival at that register, the latest for an input's setup and the earliest
for its hold. A chip team's timer has no such procedure, so the hand-off files
carry numbers instead. ``scripts/handoff_constraints.py`` writes one file for
each level, mode and corner from the final layout. It inlines the common file
that each mode file sources, drops the library, and writes each port delay
against ``-clock`` alone, moved by the reference register's arrival at that
corner:

=================  =======================  ========================
Delay              ``-max``                 ``-min``
=================  =======================  ========================
input              plus the latest arrival  plus the earliest arrival
output             less the earliest        less the latest
=================  =======================  ========================

For example, in ``ferret_tmr.func.slow.sdc`` the reference register of
``clk`` is reached at 466.9 ps earliest and 537.1 ps latest (the mean of the
top's own registers is 502.0 ps), so the west inputs' 375 ps becomes
``-max [expr {375 + 537.1}]`` and their minimum ``-min [expr {0 + 466.9}]``.
Arrivals are rounded to 0.1 ps away from the optimistic side. They differ by
corner but not by mode, since scan shift only changes the clocks' periods
and the case analysis.

.. table:: Arrivals at the reference registers (ps, earliest to latest, ``clk`` unless named)

   ======================  ==============  ==============  ==============
   Level                   Slow            Typical         Fast
   ======================  ==============  ==============  ==============
   ``wheel_shard``         210.5 to 247.2  148.2 to 173.6  113.6 to 132.1
   ``expiry_sequencer``    225.6 to 265.6  158.6 to 188.1  122.7 to 144.6
   ``ferret_tmr``          466.9 to 537.1  333.2 to 382.7  257.8 to 295.1
   ``ferret_tmr``, pclk    163.9 to 188.5  115.8 to 133.0  89.3 to 102.3
   ======================  ==============  ==============  ==============

``make handoff-sdc-LEVEL`` times the final layout under the closure file and
under the written one at the same corner, and fails unless every port has at
most the slack that it had at closure. Inputs agree within 0.05 ps. Outputs
lose the credit that closure gave for the clock path shared by the reference
register and the launching register, which a number cannot carry, so the
written files are pessimistic on outputs by at most this much:

.. table:: Largest loss of output slack against closure (ps)

   ====================  ====  =======  ====  ===========
   Level                 Slow  Typical  Fast  Port checks
   ====================  ====  =======  ====  ===========
   ``wheel_shard``       18.6  19.5     8.9   1,134
   ``expiry_sequencer``  26.1  29.2     21.7  3,320
   ``ferret_tmr``        54.6  43.2     33.1  3,176
   ====================  ====  =======  ====  ===========

The figures are those of ``make handoff`` on the final layouts of commit
aae9ce9, whose partitions are those of Release 1.1, in both modes alike. At
the slow corner the top's reference register of ``clk`` is
``g_ingress[5].u_ingress.entry_data[2][80]``, and the largest losses fall on
``req_ready`` (54.6 ps), the responses (44.4 ps), ``scan_out`` (29.6 ps), the
APB outputs (24.7 ps) and the east outputs (21.7 ps).

The loss falls on the outputs whose launching registers share most of the
reference register's clock path, and it moves with the tree, since the
reference is whichever register lies nearest the mean. At the slow corner of
Release 1.0 the reference register of ``clk`` was
``g_ingress[6].u_ingress.entry_data[3][58]``, and the ``req_ready`` registers
of ingress 4 to 7 hang below the buffer just above its leaf
(``clkbuf_8_14__f_clk``). Closure credits those four outputs 60.4 ps of
common path, which a number cannot carry. ``req_ready[0]`` to
``req_ready[3]`` lose 52.5 ps, the responses 40.3 ps and the east outputs
21.0 ps. On the layout of 807a7d1 the reference was a register of ingress 2,
and the largest loss, 44.9 ps, was that of ``scan_out[5]``, launched in
ingress 7. Flat timing has its reference register in ``u_shard3``, which
shares only the trunk with the ingress. It reads ``req_ready[5]`` at +121.8 ps
of setup under the closure constraints and +99.8 ps under the hand-off file,
so against the whole block the file is 22.0 ps pessimistic on that port
(32.6 ps in hold). These figures come from port timing and flat timing on the
same layouts (run record *Port-register skew and hand-off pessimism*).

``make check-handoff-cases`` shows the writer
refusing each SDC of ``tests/cases/handoff_constraints`` that it cannot
resolve, the comparison refusing slack better than closure, and the gathering
refusing a missing file.

Partition inputs ahead of a flop
--------------------------------

Every partition port is registered, but a few inputs pass through logic on
the way to their first flop, so their budget covers that logic as well as
the wire. The first four are ready and valid inputs that steer a queue or a
register in the same cycle. The other four push a queue, count or decode.
We found them by tracing every input of the final netlists to its first flop
and reading the RTL behind each that meets other logic. Inputs that only meet
an enabled register's hold multiplexer or the synchronous reset are left
out. Setup is the worst over the copies and bits at the slow corner and hold
the worst at the fast corner, in flat timing with the closure constraints.

.. table:: Partition inputs that reach logic before a flop

   ====================  ======================  ================================================  ======  ==========  =========
   Level                 Input                   Drives before a flop                              Budget  Setup (ps)  Hold (ps)
   ====================  ======================  ================================================  ======  ==========  =========
   ``wheel_shard``       ``rsp_ready``           the response queue's pop, which shifts all four   450 ps  +173.0      +83.0
                                                 entries and their occupancy flags
   ``wheel_shard``       ``exp_ready``           the load enable of the expiry output register     450 ps  +100.6      +103.4
                                                 (valid, mask, data, late flag) and the skid
                                                 register's valid flag
   ``expiry_sequencer``  ``exp_ready[q]``        the port queue's head pop (read pointer, count),  450 ps  +8.9        +8.0
                                                 the east output register's choice between its
                                                 ready and stalled next state, the expiry count
   ``expiry_sequencer``  ``shard_exp_valid[s]``  the take of a beat, which loads a beat slot       450 ps  +132.9      +100.1
                                                 (events, port decode, pending lanes) and sets
                                                 the slot choice and the next ready
   ``wheel_shard``       ``req_valid``           the request input queue's push (count, write      450 ps  +223.9      +72.5
                                                 pointer, entry enables)
   ``wheel_shard``       ``ring_in_valid``       the ring station's input queue push, as above     450 ps  +137.2      +94.0
   ``wheel_shard``       ``tick_now``            an incrementer into the tick scan's next time     450 ps  +131.3      +90.4
   ``expiry_sequencer``  ``shard_exp_data``      the one-hot decode of each event's port field     450 ps  +110.7      +74.4
                                                 (bits 37 to 39 of each lane) into the beat slot
   ====================  ======================  ================================================  ======  ==========  =========

The budgets are the partitions' input delays in ``wheel_shard.common.sdc``
and ``expiry_sequencer.common.sdc``, the east ports' included. In the top
``rsp_ready`` comes from a register of the response return, ``req_valid``
from the crossbar's output register, a shard's ``exp_ready`` and ``tick_now``
from registers of the sequencer, ``ring_in_valid`` from the preceding shard's
ring output register, and ``shard_exp_valid`` and ``shard_exp_data`` from the
shard's expiry output register. ``exp_ready[q]`` is the top's own east pin,
so its figure includes the top's 420 ps budget. Its setup slack of 8.9 ps
at ``exp_ready[5]`` is also the worst of flat timing as a whole (``make
flat-timing``, run record *Flat timing on the final layouts*), and its hold
slack is 8.0 ps at ``exp_ready[7]``. The figures come from the flat part of
``make handoff-view-check`` on the layouts of Release 1.1 (commit 73da158),
which reads every level as ``make flat-timing`` does.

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

The budgets count from the mean clock arrival at the level's own registers.
Minimum delays are 0, except at the partitions' inputs that another level's
register launches, which take 10 ps as a budget for the partition's own hold
repair, and at the sequencer's ``exp_ready``, whose -10 ps keeps 10 ps of hold
inside the sequencer for the top's window around its buffer (see below). At each level the inputs are driven by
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
The 10 ps minimum of the inputs from other levels is a budget for each
partition's own hold repair. Such an input can arrive earlier, since the
sender's and the receiver's port registers may each lie 30 ps from the top's
mean (*Ferret-TMR plan*, section Port budgets), so these paths are judged at
the top, by its sign-off through the partitions' timing views and by flat
timing, which fails on negative hold (``make check-flat-slack``). Inputs from
the top's own pins, and the scan inputs, keep 0.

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
and the driver of the sequencer's ``clk`` pin in its ECO stage, and the
sequencer keeps 10 ps of hold on its ``exp_ready`` paths by a minimum budget
of -10 ps. Sign-off reads +13.1 ps of setup and +5.5 ps of hold on the worst
of them at Release 1.1. A sequencer with its ``exp_ready`` budget raised by
the buffer's 17 to 37 ps would give the top that much more.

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

The tables below are generated by ``scripts/pin_tables.py`` from each level's
abstract and timing views, and for the partitions' places from the top's
final DEF. The layout stages may move a pin by a track or two from where the
settings put it, so the tables are read from the layout and not typed in.
They are regenerated from the current build with::

   make handoff-tables

which reads ``build/`` (or the folder given as ``BUILD=``) and rewrites
``doc/pin_tables_LEVEL.rst``. ``make handoff`` writes the same tables into
the hand-off folder. The command fails if a view is missing or a pin lies on
no edge. Each generated file names the views that it was read from, with the
start of their SHA-256. Positions are pin centres in um along the edge, in
the level's own frame, and each row is one run of a port's bits in the order
in which they lie. A row marked interleaved holds ports whose bits alternate.
The top's tables below were still read from its final DEF, before the top
had views of its own, so they list the M1, M2 and M8 ends of its supply
straps and no clock insertion.

.. include:: pin_tables_wheel_shard.rst

.. include:: pin_tables_expiry_sequencer.rst

.. include:: pin_tables_ferret_tmr.rst

Supply
------

Each partition's grid ends on M6, and its ``VDD`` and ``VSS`` pins are the
horizontal M6 straps across its whole width (see the supply tables above).
The top's rails join straight to its vertical M7 straps (0.544 um wide, a
pair every 5.4 um, and one more pair over each shard's centre line), which
cross the partitions and meet their M6 pins. M8
and M9 carry no signals and are two thirds metal: straps 1.92 um wide, 1 um
apart, one of each net every 5.84 um. The top's supply pins are its vertical
M9 straps.

For IR analysis we feed the top at points that stand for the chip's bumps.
``scripts/bump_sources.py`` reads the M9 straps of the top's routed DEF and
writes the points into the top's sign-off configuration::

   python3 scripts/bump_sources.py build/ferret_tmr/final/ferret_tmr.def --update signoff/ferret_tmr.toml

Each net has a bump every 43.2 um in x and in y, and every 16 um pad lies
inside the die. The ``VDD`` array starts on the westmost ``VDD`` strap that a
pad can cover and half a pitch north of the south edge, and the ``VSS``
array stands half a pitch east and north of it, which gives 54 ``VDD`` and 45
``VSS`` bumps. Each pad feeds every strap of its own net that lies wholly
under it at three points 8 um apart (414 ``VDD`` and 330 ``VSS`` points).
The chip's bump map must be at least that dense over the block, or the drop
will be larger than analysed. ``make layout`` runs ``make
check-bump-sources`` after the final stage, which fails when the committed
points differ from the routed straps, and the script stops on a point that
lies on no strap.

The specification allows a static drop of 3% per rail. A cell in a partition
sees the drop of its own grid on top of the drop of the top's grid, so we
share the limit out: 2% for the top and 1% for each partition, each held in
its own sign-off limits. Every SRAM is carried at the specification's power
for one access per cycle (*Ferret-TMR plan*, section Power).

=====================  =========  ============  ============
Level                  Power      Drop ``VDD``  Drop ``VSS``
=====================  =========  ============  ============
``wheel_shard``        58.0 mW    0.70%         0.70%
``expiry_sequencer``   35.2 mW    0.50%         0.42%
``ferret_tmr``         279.7 mW   1.47%         1.43%
=====================  =========  ============  ============

The figures are those of the levels' sign-off runs at commit aae9ce9, whose
partitions are the layouts of Release 1.1. A shard's power is that of its own testbench's workload, which
drives it harder than the top's (run record *The shard's own testbench*), and
the top takes each shard's power from that run. The top's worst nodes are
the centres of the shards, where the analysis draws each shard's whole
current from one point on each pin row, so the top has an M7 pair over each
of those lines (run record *Top IR drop*). A cell in a shard sees at most the
sum, 1.47% + 0.70% = 2.17% on ``VDD`` and 1.43% + 0.70% = 2.13% on ``VSS``,
within the specification's 3% and within the split.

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

The chip sees the top in the same way. The top's own timing view carries its
insertion delay on ``clk`` and ``pclk``, read at a 40 ps clock transition as
above:

.. table:: The top's clock insertion at a 40 ps clock transition (ps, earliest to latest)

   =======  ==============  ==============
   Corner   ``clk``         ``pclk``
   =======  ==============  ==============
   slow     434.0 to 502.4  142.8 to 151.3
   typical  325.2 to 368.3  107.6 to 113.8
   fast     255.6 to 289.2  85.4 to 90.5
   =======  ==============  ==============

These come from the top's pin tables of ``make handoff`` at commit aae9ce9. The
chip's own paths to the top's ports can be timed with the view, or budgeted
against the hand-off constraints, whose numbers give the arrival at the top's
reference registers directly.

The sign-off checks the skew of the port registers at each level. Flat timing
of the top with every partition's netlist and parasitics (``make
flat-timing``) checks the 30 ps rule across both levels.

The 8-way derivative
--------------------

The derivative is the same block at ``WAYS`` = 8 (*Ferret-TMR plan*, section
The 8-way derivative). Its ports, their formats and order, its registers,
resets, clocks, modes, budgets and supply scheme are those of the 12-way
release, so a chip that takes either block connects the same pins. What
differs is the outline, the shards inside it, and the figures read from its
own layout:

- The die is 367.794 x 245.160 um (90,168 um2), against 402.840 x 266.760 um.
  The west edge carries the request ports over a shorter span and the east
  edge the expiry ports level with the derivative's sequencer (see its pin
  tables below).
- A shard holds 11 SRAMs (eight way banks, the status bank and two tombstone
  banks) in two rows, and is 146.988 x 89.640 um. The sequencer is
  51.300 x 245.160 um, with its queues in pairs at both ends.
- A tick delivers at most 32 expiries, eight a shard in two beats, and the
  wheel holds 8,192 timers.

It is built and handed off like the released block, into ``build/w8``::

   make CONFIG=w8 handoff handoff-view-check

The hand-off holds the same 42 files with their manifest, named by module as
in the release (``wheel_shard.gds`` and so on), 415.1 MB in all. A chip that
takes the derivative must take all three levels' files from the one folder,
because the derivative's partitions keep the released module names. Every
file leaves out what the table under Hand-off says.

.. table:: The derivative's top views against flat timing (ps, view less flat)

   ================  =====================  ==========  ======  =======  =====
   Pin               Figure                 Flat, slow  Slow    Typical  Fast
   ================  =====================  ==========  ======  =======  =====
   ``req_valid[0]``  setup                  -116.1      0.0     0.0      0.0
   ``req_valid[0]``  hold                   338.9       0.0     0.0      0.0
   ``rsp_valid[0]``  clock to output, max   702.6       +0.6    +0.7     +0.5
   ``rsp_valid[0]``  clock to output, min   610.2       -0.1    -0.4     -0.2
   ``exp_ready[0]``  setup                  -83.2       -0.2    -0.3     -0.1
   ``exp_ready[0]``  hold                   359.9       +0.6    +0.7     +0.5
   ``exp_valid[0]``  clock to output, max   744.3       +2.6    +2.5     +1.8
   ``exp_valid[0]``  clock to output, min   621.5       +1.0    +1.0     +0.8
   ================  =====================  ==========  ======  =======  =====

.. table:: The derivative's reference registers and output loss of the hand-off constraints (ps)

   ======================  ==============  ==============  ==============  ==================
   Level                   Slow            Typical         Fast            Largest loss, slow
                                                                           / typical / fast
   ======================  ==============  ==============  ==============  ==================
   ``wheel_shard``         201.4 to 237.0  141.2 to 165.7  108.2 to 125.7  20.4 / 13.8 / 17.5
   ``expiry_sequencer``    224.9 to 265.4  157.9 to 185.0  121.0 to 140.9  23.8 / 21.7 / 15.9
   ``ferret_tmr``          426.7 to 489.8  301.9 to 346.7  231.6 to 265.6  46.5 / 28.8 / 22.1
   ``ferret_tmr``, pclk    159.3 to 183.5  112.6 to 129.6  86.8 to 99.6
   ======================  ==============  ==============  ==============  ==================

The top's largest loss falls on ``req_ready`` (46.5 ps at the slow corner),
whose launching registers share most of the reference register's clock
path, and the next on ``scan_out`` (41.2 ps) and the responses (30.6 ps).

.. table:: The derivative's top clock insertion at a 40 ps clock transition (ps, earliest to latest)

   =======  ==============  ==============
   Corner   ``clk``         ``pclk``
   =======  ==============  ==============
   slow     396.0 to 459.0  141.3 to 149.5
   typical  295.1 to 331.4  105.5 to 112.2
   fast     229.2 to 265.1  83.3 to 89.1
   =======  ==============  ==============

The sign-off at commit aae9ce9 gave 43.0 mW for a shard, 35.1 mW for the
sequencer and 219.80 mW for the top, with a static drop of 0.62% and 0.68%
in a shard, 0.33% and 0.36% in the sequencer and 1.44% and 1.36% in the top
(``VDD`` and ``VSS``). The top is fed from 45 ``VDD`` and
40 ``VSS`` bumps on the same 43.2 um pitch as the release.

The figures in this section come from ``make CONFIG=w8 handoff
handoff-view-check`` and the sign-off on the derivative's layouts of commit
aae9ce9, whose partitions are those of the first full pass (commit 65c732a).

.. include:: pin_tables_wheel_shard_w8.rst

.. include:: pin_tables_expiry_sequencer_w8.rst

.. include:: pin_tables_ferret_tmr_w8.rst

The 1.4 GHz grade
-----------------

The grade is the 8-way block clocked at 1.4 GHz (0.714 ns) at the slow
corner (*Ferret-TMR plan*, section The 1.4 GHz speed grade). Its ports, their
formats and order, registers, resets, modes, budgets at the pins and supply
scheme are those of the 8-way derivative, and so are its outline and its pin
and supply positions: a chip that takes the derivative connects the grade at
the same pins. It is built into ``build/w8_1400`` with ``make
CONFIG=w8_1400``.

Time at the grade
~~~~~~~~~~~~~~~~~

The prescaler keeps its range of 64 to 4,096 cycles of ``clk`` a tick, so the
tick and the wheel's window shrink with the period. Firmware that keeps
longer timers in DRAM must hand them over by this window.

=====================  =================  =================
Figure                 1.2 GHz            1.4 GHz
=====================  =================  =================
shortest tick          53.3 ns            45.7 ns
longest tick           3.41 us            2.93 us
256-tick window        874 us             749 us
=====================  =================  =================

What differs at the pins
~~~~~~~~~~~~~~~~~~~~~~~~

- The registers of the east ports are SLVT, and their buffers are whatever
  the repair chose (the top's ``exp_ready`` buffers are SLVT), where the
  derivative's are mostly RVT, so their minimum delays at the fast corner
  are shorter. Every other port's register and buffer is RVT at every level.
- In ``func`` the scan ports keep 200 ps outside at the grade, against 375 ps
  in the release. They carry no data in functional mode. In ``shift`` they
  keep 375 ps, as released.
- The grade's hand-off views, constraints and pin tables have not been built
  or checked yet (``make CONFIG=w8_1400 handoff handoff-view-check`` was not
  run).

Open items
----------

- The sequencer fills 72.7% of its free area against the project's own 72%
  limit, after three attempts (run record *Hold buffers and the sequencer's
  area*).
