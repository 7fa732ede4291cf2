Top IR drop
===========

The top's static drop read 5.94% on ``VDD`` and 7.29% on ``VSS`` against its
2% share, with M8 and M9 straps 1.6 um wide on a 21.6 um pitch and a bump
every 43.2 um on each rail (run record *Top closure*). This record covers
the grid change that followed, what limits the drop now, and the two
layout faults that the change uncovered in the flow.

Figures come from ``make layout`` (4 threads) at the commits named and from
the top's sign-off runs on those layouts::

  signoff run signoff/ferret_tmr.toml --record

with the partitions' own whole runs on the same GDS under ``build/signoff``
(both SIGNOFF PASS at commit 4f73022's flow; their layouts equal those of
8c70102).

Where the drop was
------------------

The sign-off's current report lists every resistor of the grid with its
current. The largest currents of the old grid ran in the M8 straps next to
each bump, up to 10.8 mA in a 1.6 um strap. At the sign-off's 0.4 ohm a
square, the 3.5 um from the bump's M9 strap to the next node took 9.4 mV,
more than the whole 2% budget of 14 mV, before the current had spread at
all. M8 and M9 carry no signals, so their metal could grow. The grid builder
refuses straps over 2 um (the deck's M8.W.5 and M9.W.5), so the straps are
now 1.92 um wide and 1 um apart, two thirds of each layer, and every 16 um
pad covers two or three straps of its net, each fed at three points.

Three attempts were made on the grid. The first, straps of 5 um on M8 and
M9, was refused by the grid builder (PDN-0107). The second and third are in
the table, each judged by the whole sign-off run of its layout.

===================================  ===============  ===============  ===============
Figure                               ae40b45          0973cc9          807a7d1
===================================  ===============  ===============  ===============
M8 and M9 straps                     1.6 um, 21.6 um  1.92 um, 5.84    1.92 um, 5.84
M7 pair pitch                        10.8 um          10.8 um          5.4 um
feed points, ``VDD`` / ``VSS``       162 / 120        414 / 330        414 / 330
largest current in an M8 strap       10.8 mA          3.4 mA
static drop ``VDD``                  5.94% (41.6 mV)  2.92% (20.4 mV)  2.11% (14.8 mV)
static drop ``VSS``                  7.29% (51.0 mV)  2.85% (20.0 mV)  2.17% (15.2 mV)
top power (workload, TT)             262.45 mW        264.26 mW        264.18 mW
===================================  ===============  ===============  ===============

The worst node is still the centre of each shard. The analysis draws a
shard's whole 54 mW (77.2 mA) from the points where its centre line crosses
its 19 ``VDD`` pin rows on M6, about 4 mA a row, and the current reaches
those points along the 0.288 um pin from the nearest M7 straps' vias. On
``u_shard1`` the 2.2 um from the via at x = 260.34 um to the centre at
262.575 um carry 2.65 mA, which is 7.8 mV of the 20.4 mV at 0.38 ohm a
square. A partition's own analysis feeds its pins as ideal supplies and
spreads its current over its cells, so the top's figure counts that last
stretch of pin in full, where the real current enters the pins all along
their length. The drop at the top's own cells is lower (clock buffers at
0.6%).

Faults found on the way
-----------------------

The first layout with the new grid overflowed the global route on one edge.
The placement was the same as before, but the repair after the clock tree
moves cells off the rails that sag most, which now sag elsewhere, and three
nets met under an M7 strap at (76.4, 124.8) um, where the rails' via stack
to M7 left 2 of 8 M3 tracks. That stack was as wide as the strap at every
rail, 7 cuts at 78 nm, and took the M3 and M5 tracks under every strap. It
carries microamperes, so it is now two cuts wide, and the global route has
no overflow again.

Flat timing on the same layout read ``req_ready[0]`` at -3.2 ps. Flat timing
takes its port budgets from the register nearest the mean arrival of every
level's registers, and the flow from the top's own, so the flat reference
register stood 15 ps or more earlier. The top's ECO now keeps 20 ps of
setup, and flat timing reads +19.0 ps.

Two faults of the make flow came to light as well. A failed stage left its
outputs under the stamp of its last good run, so a later ``make`` took the
failed outputs as current. The stamp is now removed first. And every GDS
carried its write time, so a partition rebuilt from the same files got
another GDS, which the top's sign-off then refused to take the partition's
run for. The GDS is now written without time stamps, and two writes of the
shard's gave the same SHA-256.

The third attempt doubled the M7 pairs. Each shard draws its current
through the M7 straps over it, and the top's signals there use little of
M7, so a pair every 5.4 um costs no routing. It took the drop to 2.11% and
2.17%, shortened the last stretch of pin to at most 2.7 um, and left the
global route without overflow.

Results
-------

==========================================  ==============  ==============  ==============
Figure                                      ae40b45         0973cc9         807a7d1
==========================================  ==============  ==============  ==============
global route overflow                       0               0               0
flow: setup / hold                          +21.3 / +4.4    +12.6 / +9.2    +25.1 / +10.0
sign-off: setup / hold                      +13.6 / +9.3    +11.3 / +10.5   +21.4 / +9.8
flat timing: setup slow / hold fast         +20.3 / +4.2    +19.0 / +9.4    +24.6 / +9.8
port registers from the mean (ps)           18.4            23.1            13.5
SLVT share at the top                       5.1%            8.8%            9.3%
top's sign-off                              in parts        FAIL (ir)       OPEN (ir)
==========================================  ==============  ==============  ==============

Slack is in ps. Flat timing is ``make flat-timing FINAL_STAGE=`` and the
share and skew ``make check-targets FINAL_STAGE=``. The whole run on the
layout of 0973cc9 took 72 minutes and passed 28 checks, the timing audit
among them, and failed ``ir`` alone: the open item for the drop had been
taken off the list before that run to judge the new grid.

Power and IR drop of every level
--------------------------------

On the layout of 807a7d1, before the fourth attempt below, power is the
sign-off's, from the activity of the workload run
(``test=workload,seed=1``) at the typical corner, with every SRAM at the
specification's power for one access per cycle. The drop is static, with
the partitions fed at their M6 pins and the top at its bump points.

=====================  =========  ==============  ==============  =======
Level                  Power      ``VDD``         ``VSS``         Limit
=====================  =========  ==============  ==============  =======
``wheel_shard``        54.06 mW   0.69% (4.8 mV)  0.69% (4.8 mV)  1%
``expiry_sequencer``   35.23 mW   0.49% (3.5 mV)  0.41% (2.9 mV)  1%
``ferret_tmr``         264.18 mW  2.11%           2.17%           2%
=====================  =========  ==============  ==============  =======

The top's power holds the four shards and the sequencer, 251.5 mW, and
12.7 mW of its own. The partitions' figures come from their whole runs on
the layouts of 8c70102. A shard's cell sees the top's drop where the shard's
pins meet the top's grid, plus its own. The worst of each adds to 2.80% on
``VDD`` and 2.86% on ``VSS``, inside the specification's 3% per rail, while
the top alone misses its 2% share.

A fourth attempt
----------------

With the pairs every 5.4 um the worst nodes were still where each shard's
centre line crosses its pin rows: ``VDD`` at (84.159, 52.563) um in
``u_shard3``. There the nearest ``VDD`` straps stood at x = 82.14 and
87.54 um, 2.0 and 3.4 um of pin from the point, and two such stretches in
parallel at 1.32 ohm a um and 4 mA a row come to about 7 mV of the 14.8. The
top now has one more M7 pair over each shard's centre line (x = 84.159 and
262.575 um), ``VSS`` 0.32 um west of it and ``VDD`` 0.32 um east, as in the
regular pairs. Each pair is one stripe command, since two single-net
commands lost the ``VSS`` strap to the spacing from the ``VDD`` one, and
the north pins keep clear of the new pairs as of the regular ones (none
moved).

The layout (commit 46394a5, ``make layout``, 4 threads) routed globally
with no overflow, the flow ended at +20.5 ps of setup and +10.0 ps of hold,
and the partitions' DEF and GDS were byte for byte those of before. The
top's drop was read by ``signoff run signoff/ferret_tmr.toml --only
power,ir`` with the partitions' whole runs on the same GDS (both SIGNOFF
PASS)::

  PASS  ir           2 of 2 items passed, 555 s
          pass drop/VDD: 1.3744 % (at most 2), 9.62 mV at u_shard3 (84.159, 52.563)
          pass drop/VSS: 1.3371 % (at most 2), 9.36 mV at u_shard1 (262.575, 213.813)

=====================  ===============  ===============
Figure                 807a7d1          46394a5
=====================  ===============  ===============
static drop ``VDD``    2.11% (14.8 mV)  1.37% (9.62 mV)
static drop ``VSS``    2.17% (15.2 mV)  1.34% (9.36 mV)
top power              264.18 mW        264.17 mW
=====================  ===============  ===============

The worst nodes are still the draw points of the shards' current. A real
shard draws its current all along its pins, so for its cells the new pair is
one more feed near the middle of each pin row, and the drop that they see
was lower than the analysis's figure before as well. A cell in a shard now
sees at most 1.37% + 0.69% = 2.06% on ``VDD`` and 1.34% + 0.69% = 2.03% on
``VSS``. The top's open item for the drop is removed. The whole sign-off of
this layout is in run record *Release 1.0*.
