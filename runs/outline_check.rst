Shapes outside the outline
==========================

Every shape of a level's GDS must lie inside that level's die, or its metal
lands on a neighbour's area when the chip is assembled. The top of Release
1.0 broke this with its M9 straps, by 9 nm. This record covers the fault,
its cause in the power grid script, the fix, and the outline check that
``make check-targets`` now runs on the final GDS of every level.

The check
---------

``scripts/outline_check.py`` reads a level's final GDS, takes the die from
the DIEAREA of the level's final DEF, and walks the flattened layout on
every layer, labels and pins included. It fails on any shape that reaches
past the die, and also on a GDS that it cannot read, that has no shapes, or
that has more than one top cell. Shapes flush with the die's edge pass. Only
instances that touch the frame around the die are opened, so the top's 48
million flattened shapes take about ten seconds::

  make check-outline-wheel_shard check-outline-expiry_sequencer check-outline-ferret_tmr THREADS=4

The SRAMs have no layout in the platform and stay empty cells in the GDS, so
the check has nothing of theirs to judge and says so in a note. Their
placement inside the die is checked when the GDS is merged and by the
sign-off's macros check.

``make check-outline-case`` (part of ``check-targets-cases``) writes small
GDS files from the text descriptions in ``tests/cases/outline_check`` and
runs the check on each. The clean layout, with shapes and labels on every
edge and a mirrored block placed as the floorplan places the south shards,
must pass. Straps 9 nm past the edges (as in the 1.0 top), a south block
placed a block height too low, an empty top cell, a file that is not GDS
and a DEF without a DIEAREA must each fail with the lines in their
``.expected`` files.

What was outside
----------------

On the Release 1.0 top (``build/ferret_tmr/final/ferret_tmr.gds`` of
43a889f), the check reports::

  FAIL M9 90/0: 136 shapes outside the outline by up to 0.009 um (south 0.009, north 0.009)
    ferret_tmr (398.240 -0.009 400.160 266.769)
  FAIL M9.PIN 90/251: 136 shapes outside the outline by up to 0.009 um (south 0.009, north 0.009)
    ferret_tmr (398.240 -0.009 400.160 266.769)
  FAIL 272 of 47977463 shapes on 2 layers lie outside the outline 0 0 402.84 266.76 of ferret_tmr

These are all 68 ``VDD`` and 68 ``VSS`` straps on M9, and the supply pin
shape on each, running from y = -0.009 to 266.769 um on a die 266.760 um
tall. The routed DEF gives the same ends (``( 399200 -9 ) ( 399200 266769
)``). Every other layer of the top lies inside, M8 included, whose straps
end flush with the west and east edges.

Both partitions passed as released: the shard's GDS with 4,572,659 shapes
and the sequencer's with 9,606,146. Their final DEFs, read with the LEF
views of the cells and SRAMs, so that the SRAMs' pins and obstructions
count, passed as well, and every rectangle of their abstracts lies within
the abstract's size. The sign-off had passed the 1.0 top. Its routing check
judges signal wires and signal pins against the die, and its DRC deck did
not flag the straps either.

Cause and fix
-------------

The grid builder spans a core grid over the core grown by half a rail, so
that rails on the core's edge fall inside the grid. The top's core is the
die, and its rails are 18 nm wide, so the top's grid reached 9 nm past the
die's south and north edges. The rails run east to west, so the grid did not
grow in x. The builder trims the straps of the lower layers back to their
last vias, but keeps the pin layer's straps at full length as the supply
pins. At the top that is M9, so the M9 straps ran out to the grid's south
and north ends. A trial floorplan with 90 nm rails moved those ends to
-0.045 and 266.805 um, which confirmed the cause. The partitions' pin layer
is M6 and their cores stand 0.27 and 0.54 um inside their outlines, so their
grids never reach the edge.

The top's M9 straps are now laid with ``-extend_to_boundary`` in
``flow/pdn.tcl``, so that they run exactly to the die's south and north
edges (commit 39f1415). The grid builder then draws each supply pin as the
whole strap and a 40 nm piece at each end, three shapes where there was one.
Nothing else in the top moved. Its final DEF differs from the release's
only in the M9 straps and the two supply pins, its netlist is the same, and
its parasitics differ in one coupling capacitance of ``apb_prdata[12]``, by
0.02%. The flow's final slack is unchanged. The grid script is an input of
every level's floorplan, so the partitions were laid out again, and their
final DEF, GDS, abstracts and timing views came out byte for byte as
released.

Results
-------

Figures from ``make layout THREADS=4`` at 39f1415, the outline check, and the
sign-off run on the rebuilt top::

  signoff run signoff/ferret_tmr.toml --only grid,ir,drc -j 4 --out build/so_top_check

with the partitions' whole runs of Release 1.0 (both SIGNOFF PASS) under
``build/signoff``, which hold for their unchanged layouts. The 1.0 column
counts shapes with the outline check on the release's GDS, and takes the
drop and DRC figures from the release run (run record *Release 1.0*).

==================================  ======================  ======================
Figure                              Release 1.0 (43a889f)   fixed (39f1415)
==================================  ======================  ======================
M9 strap ends, y                    -0.009 to 266.769 um    0 to 266.760 um
top, shapes outside the outline     272 (M9 and its pins)   0 of 47,977,735
shard, shapes outside the outline   0 of 4,572,659          0 (same GDS)
sequencer, shapes outside           0 of 9,606,146          0 (same GDS)
top static drop ``VDD``             1.3744% (9.62 mV)       1.3741% (9.62 mV)
top static drop ``VSS``             1.3371% (9.36 mV)       1.3309% (9.32 mV)
shard static drop ``VDD``/``VSS``   0.69% / 0.69%           same layout
sequencer drop ``VDD``/``VSS``      0.49% / 0.41%           same layout
top grid                            PASS, 7 items           PASS, 7 items
top DRC violations                  0                       0
top DRC stock markers, not judged   371,817                 371,824
==================================  ======================  ======================

From the sign-off run on the fixed top::

  PASS  grid         7 of 7 items passed, 108 s
  PASS  ir           2 of 2 items passed, 488 s
          pass drop/VDD: 1.3741 % (at most 2), 9.62 mV at u_shard3 (84.159, 52.563)
          pass drop/VSS: 1.3309 % (at most 2), 9.32 mV at u_shard1 (262.575, 213.813)
  PASS  drc          3 of 3 items passed, 1666 s
          note: the deck ran on 222 of the die's 1107 windows; --seed draws others
          note: 371824 markers lie in 17 rules that stock blocks break too, and are not judged
  SIGNOFF PARTIAL ferret_tmr (not signed off): 3 passed

The worst nodes are where they were, and the drop fell slightly on ``VSS``.
The DRC deck judged no violation, as before. Of its unjudged markers, 82
of the release's are gone and 89 are new, all in spacing and via rules of
M1 to M8 (V7.M8.AUX.2 the most) and none on M9 or V8, at places where the
layout did not change. The layout's extent shrank by 18 nm in y, which
probably shifted the deck's windows. We did not confirm that.

Not run
-------

Only the grid, IR and DRC checks of the sign-off ran on the fixed top. The
top's other checks (LVS, routing, timing among them) were not run on it
again, since its DEF differs from the release's only on M9, which carries no
signal. The next whole sign-off run of the top covers them.
