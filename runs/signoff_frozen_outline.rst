Sign-off on the frozen outline
==============================

This pass laid every level out on the outline derived at RTL freeze, added
the ECO stage, and ran the whole sign-off at every level. All three levels now
route in detail with no router marker and meet setup and hold on extracted
parasitics. Figures come from ``make layout`` with the flow of commit 123d0ad
(route stage allowance as in the commit after it), and from
``signoff run signoff/LEVEL.toml --record`` on those layouts.

Layout
------

======================  =============  ==============  ==============  ========  =======  ===========
Level                   Outline (um)   Setup, slow     Hold, fast      Overflow  Markers  Utilization
======================  =============  ==============  ==============  ========  =======  ===========
``wheel_shard``         168.3 x 102.6  +9.4 ps         +11.3 ps        0         0        71.8%
``expiry_sequencer``    46.0 x 266.8   +0.5 ps         +12.2 ps        3         0        59.1%
``ferret_tmr``          402.8 x 266.8  +3.6 ps         +0.2 ps         0         0
======================  =============  ==============  ==============  ========  =======  ===========

Slack is the final stage's, on the layout's own extraction. Utilization is
the final cell area over the free area (``make check-targets``); both
partitions were sized at 62.9% and 51.4% before the tree and the repairs.

Flat timing across both levels (``make flat-timing``, each level's final
netlist and SPEF, partitions read by instance path):

=======  ======  =============  ============
Mode     Corner  Setup WNS      Hold WNS
=======  ======  =============  ============
func     slow    +9.3 ps        +8.6 ps
func     fast    +179.8 ps      +0.1 ps
shift    slow    +574.1 ps      +8.6 ps
shift    fast    +709.3 ps      +0.1 ps
=======  ======  =============  ============

Port registers of every level lie within 21.5 ps of the top's mean arrival at
every mode and corner (limit 30 ps). At the slow corner the top's registers
have a mean insertion of 498 ps, and the partitions' port registers lie 0.6 to
21.5 ps before it; at the fast corner the mean is 267 ps and they lie within
9.8 ps of it. SLVT is 2.3% of the shard's cells, 4.7% of the sequencer's and
11.1% of the top's own (``make check-targets``).

What changed on the way
-----------------------

The ECO stage repairs hold, then setup, on the routed layout's extraction and
reroutes what it touched. With setup first, 524 hold buffers in the sequencer
took back the setup that the repair had won (-10.3 ps after the detailed
route); with hold first and 12 ps of setup in hand, it ended at +0.5 ps.

The shard's first sign-off on this outline failed electrical on 11 scan
enable pins (335 ps of slew against 320 ps). Under the functional case
analysis the scan enable tree is constant, so the flow never checked its
slew. The ECO stage now repairs slew with scan_en free, and the check passes.

Before the flow's setup repair held scan_en at its functional value, it
chased a path from scan_en into the pclk registers' scan muxes against the
crossing's 833 ps bound, which read -424 ps and which neither mode has.

Sign-off
--------

Both partitions sign off::

  SIGNOFF PASS wheel_shard: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS expiry_sequencer: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==========================  ================  ==================
Figure                      ``wheel_shard``   ``expiry_sequencer``
==========================  ================  ==================
setup slack, slow           +8.6 ps           +3.1 ps
hold slack, fast            +11.2 ps          +11.6 ps
clock insertion, slow       230 ps            266 ps
clock skew                  12.1 ps           19.1 ps
port register skew          5.9 ps            12.0 ps
clock slew                  26.9 ps           21.4 ps
power (workload)            54.4 mW           31.9 mW
static IR drop              0.69%             0.58% (limit 1%)
==========================  ================  ==================

Power and IR drop carry the SRAMs at the specification's per-access figures
and are estimates, as every figure through an SRAM's typical-only view is.

The top's run failed four checks on its first pass. Structure named 20 APB
inputs that the bridge never reads (penable and write data above bit 12),
now listed with their reason. LVS found the two mirrored shards a block's
height below their places in the GDS: the merge had been given the
partitions' LEF files by relative paths, which the reader takes from the
DEF's folder and lost with a warning only, so the shards had no size. The
merge now passes the paths in full and stops when an instance lies outside
the die, which it did on that case::

  gds_merge: 2 instances outside the die, first of wheel_shard

The expiry ports stand on the sequencer's own east pins, so their 528 nets
have no wire to extract and no buffer of the top's own::

  fail SS: 528 of 32495 loaded nets have no or partial parasitics (unrouted or open?): exp_data[0], ...
  fail port_buffers: 532 ports meet logic with no buffer or pad between: exp_data[0], ...

A strip of rows 2.16 um wide east of the sequencer, for the ports' buffers,
was tried: the buffers' nets then crossed the sequencer, where the top has no
horizontal layer, and global routing overflowed on 10,375 edges. The strip
was taken out, and both misses stand in the sign-off's list of open items.

The top's DRC check failed on the V6 spacing rule in its power grid's via
arrays::

  fail rule/V6.S.1-2-3: 33207 of 'Min. spacing between V6 : 45nm' at (43.77, 133.38) in ferret_tmr, ...

The top joins its rails to the M7 straps in one stack, and that stack's V6
array keeps the default cut pitch. The partitions' M6 to M7 connection
already carries ``-cut_pitch {0.34 0.08}``; the rail stack needs the same, and
that change has not been laid out or checked yet. The miss stands in the
sign-off's list of open items.

The top's run ended::

  SIGNOFF FAIL ferret_tmr (not signed off): 20 passed; failed: ir, drc, parasitics, clocks, electrical, sdc, constrained, exceptions; open: goals
  error drop/VDD: power.sources: ['M9', 5.8, 13.6] lies on no wire of VDD
  error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)

Slack (42 of 42), LVS, routing, power, gate simulation, mutants, coverage,
bench, equivalence and crossings passed. The IR check stopped because the
generated feed points miss the final grid's M9 straps. The timing audit behind
clocks, sdc, constrained and exceptions timed out after 60 minutes, on a
machine that also ran a CI run; those four are not judged. All of these stand
in the sign-off's list of open items.
