Top closure: east strip, port buffers, grid vias and feed points
================================================================

The top's sign-off on the frozen outline failed on its expiry and scan ports,
which met partition pins with no buffer and, for the expiry ports, no wire; on
33,207 V6 spacing markers in its grid; and on an IR check that could not run.
This record covers the fixes. The sequencer is the one sized at 63% on branch
``seq`` (40.014 um, commit fb80b14), taken from that branch's routed build, so
the east column of 46.008 um leaves a strip of 5.994 um for the top.

Unless a section says otherwise, layout figures come from::

  make layout THREADS=4

at commit ae40b45, with the sequencer's stages taken as built (``make -o``
on its ``final``, ``abstract`` and ``gds`` targets) and the shard's from the
build of commit 87f09b8, whose final DEF equals the frozen outline's. The
congestion map comes from ``make congestion-map-ferret_tmr`` at 87f09b8,
whose stages up to global route are those of ae40b45.

Why the 2.16 um strip overflowed
--------------------------------

The earlier attempt widened the die to 405.0 um with a strip of 2.16 um east of the
sequencer and let ``buffer_ports`` and the legaliser place the 528 expiry
port buffers. Reading its placed database shows that the strip had no rows at
all. The tap step cuts the top's rows 2.052 um (the 2.0 um halo on the site
grid) from every partition, which left 0.108 um of the strip, and such a row
is dropped. The legaliser then put every expiry buffer in the nearest rows
west of the sequencer, at x = 353.4 to 354.4 um in the east channel's open
windows and the band's east end. Each port net and each buffer's net to the
sequencer's pin then crossed the sequencer's 46 um, twice per port, where the
top has only M7, which runs north to south. The router's report says so:

=========================  ======================================
Overflowing gcell edges    10,375
horizontal                 10,000, on M2, M4 and M6
over the sequencer         10,022 (x = 356.8 to 402.8 um)
tightest area              (400.1, 130.0) um, 429% of capacity
=========================  ======================================

The fix
-------

The strip keeps the outline. ``EAST_COLUMN`` stays 46.008 um and the strip is
whatever the sequencer leaves. The floorplan removes what the tap step left
there and gives the strip rows of its own, 0.54 um clear of the sequencer, to
the east edge and a row short of the north and south edges, with a tap at
each end. The strip's rails reach M7 only where an M7 strap crosses its rows.
At 5.994 um the regular pair at x = 400.1 and 400.74 um does. For a narrower
strip the geometry adds 0.288 um straps of its own for whichever net lacks
one, clear of the regular straps and 0.3 um off the east edge, where the
ports' M6 pins stand. A floorplan at 2.106 um got a VSS strap at 401.422 um
and a VDD strap at 402.394 um, each with its rails' vias, and the buffer
script found room there for all 528 buffers (a scratch session, not a full
placement). Below about 1.5 um the straps find no room and the floorplan stops.

``flow/port_buffers.tcl`` finds each expiry port's buffer by its net, places
it in the strip row at the height of the port and the sequencer's pin, and
fixes it. Each scan port's buffer goes to the first row straight below its
north pin, in the band or, for chain 4, in the east channel's north window.
The buffers are kept from resizing and their port nets from repair, since any
cell put elsewhere would be wired back across the sequencer or a shard.
``flow/strip_check.tcl`` runs after placement and at the end of the flow, and
stops when an expiry port's buffer stands outside the strip or a strip net
reaches west of it. On the 2.16 um database it stops with::

  strip_check: 528 faults, first: exp_data[0] meets output9008 west of the strip

exp_ready
~~~~~~~~~

The sequencer takes exp_ready at 450 ps, the top's 420 ps and 30 ps for the
offset of its port registers, and nothing for a buffer in between. The path
is combinational inside the sequencer, so its setup and hold at the top
leave a window 10 to 30 ps wide that the top can only share out. With
BUFx2 buffers exp_ready[1] read -48.6 ps of setup at global route. The
fastest buffer, BUFx6f in SLVT, left 17 to 44 ps of setup but seven ports
1.2 to 8.1 ps short of hold at the fast corner after the final stage. Hold
repair on those nets, which lay in the strip, padded them on the estimates
before extraction and ended at -11.7 ps of setup, and again at -14.0 ps when
it ran in the ECO only.

So the ECO stage now tries every buffer no wider than the placed one on each
exp_ready port and keeps the one whose worse slack is largest. The first
version judged the flow's own extraction. It ended at +9.1 ps of setup and
+8.4 ps of hold, but sign-off read exp_ready[1] at +0.55 ps::

  setup/func/SS  0.00055 ns (at least 0), exp_ready[1] to u_sequencer/exp_ready[1]

Timing the same layout on sign-off's parasitics (its ``SS.spef`` and
``FF.spef``) put every exp_ready path 8.7 ps lower in setup and 4.9 ps
higher in hold than the flow's. Sign-off's extraction adds more delay to the
top's clock tree, from which the port budget counts (a register at 503.7 ps
in the flow, 518.5 ps in sign-off), than to the short branch to the
sequencer (1052.6 against 1058.5 ps). The sizing now subtracts 9 ps of setup
and adds 5 ps of hold before it compares, and, since exp_ready[0] and [1]
lacked setup even with the fastest buffer, it also sizes down the
``clk`` pin driver of the sequencer (a BUFx12f on its own leaf) as far as
the other paths to and from the sequencer keep 20 ps of setup and its clock
slew stays under 40 ps. It took a BUFx4f, which moves the sequencer's port
registers from 15.7 ps before the top's mean to 1.8 ps before and 13.2 ps
after it at the slow corner. The ports took BUFx2 to BUFx6f in all three
flavours, with 11.4 to 16.4 ps on the worse side as sign-off reads it.

Results
-------

=========================================  ====================  ====================
Figure                                     Frozen outline        This record
=========================================  ====================  ====================
global route overflow                      0 (10,375 with the    0
                                           2.16 um strip)
placement WNS / TNS (ideal clocks)         +65.5 / 0 ps          +49.5 / 0 ps
after the tree: WNS / TNS / hold            -1.0 / -1.6 / -2.2    -3.8 / -6.6 / +5.7 ps
global route estimate: WNS / TNS / hold     -16.7 / -48.1 / +5.1  -41.0 / -198.6 / +8.5 ps
final: WNS / TNS / hold                     +3.6 / 0 / +0.2       +21.3 / 0 / +4.4 ps
router markers                             0                     0
flat timing, setup slow / hold fast        +9.3 / +0.1 ps        +20.3 / +4.2 ps
port registers from the top's mean         within 21.5 ps        within 18.4 ps
design area, partitions included           85,756 um2            84,508 um2
=========================================  ====================  ====================

The frozen outline's run had the 46 um sequencer. The global route estimate
is the route stage's after its repair. Its negative slack is all on
exp_ready, whose buffers are then still the placed BUFx6f, and which no
stage before the ECO repairs. The worst paths at the end are exp_ready[4]
for hold and the sequencer's scan_out[4] for setup, with exp_ready[0] to [7]
at +22.1 to +34.4 ps of setup and +4.4 to +11.1 ps of hold. Flat timing is
``make flat-timing FINAL_STAGE=`` on the same layouts.

Grid vias
---------

The top's rails join the M7 straps in one via stack, whose default V6 array
stood 34 nm apart against the deck's 45 nm. ``add_pdn_connect`` now gives the
stack and the M7 to M8 arrays a cut pitch of 78 nm: every V6 array of the
stack has 7 cuts at 78 nm, the strip's narrow straps take one bar cut, and V7
stands at 78 nm as before. The partition grids keep their 340 by 80 nm V6
pitch and V8 its 114 nm.

IR feed points
--------------

``scripts/bump_sources.py`` now reads the routed DEF's M9 straps. Each rail
has a bump every 43.2 um, two M9 pitches, with every 16 um pad inside the
die: 54 VDD bumps from the westmost VDD strap a pad can cover
(x = 29.2 um) and 40 VSS bumps half a pitch east and north of them. Each pad
feeds the strap of its own net under it at three points 8 um apart. The old
points stood where the VDD strap would be if the offset were its edge, but
the grid centres the VSS strap on the offset, so they missed. ``make
check-bump-sources`` runs after the final stage and fails when the committed
rows differ. Both cases in ``tests/cases/bump_sources`` stop the script, as
``make check-bump-sources-case`` shows.

Sign-off
--------

Each check below ran on the layout of ae40b45, with the shard's own sign-off
(``signoff run signoff/wheel_shard.toml``, SIGNOFF PASS) and the
sequencer's (power 31.78 mW) under ``build/signoff``::

  signoff run signoff/ferret_tmr.toml --only parasitics,electrical,slack,routing,placement,grid --out OUT
  signoff run signoff/ferret_tmr.toml --only drc --out OUT
  signoff run signoff/ferret_tmr.toml --only power,ir --out OUT

=================  ==========================================================
Check              Verdict
=================  ==========================================================
parasitics         pass: every loaded net annotated (528 were not)
electrical         pass: port buffers at all ports (532 were missing)
slack              pass, 42 of 42: setup +13.6 ps (exp_ready[1], SS), hold
                   +9.3 ps (exp_ready[4], FF)
routing            pass, 0 router markers
placement, grid    pass; the strip's rails reach both nets' straps
drc                no marker of V6.S.1-2-3 (33,207 before) and none of any
                   other rule beyond those that stock blocks break, on 222 of
                   the die's 1,107 windows
power              262.45 mW, the shards at 54.37 mW each with their SRAMs
ir                 fail: VDD 5.94% (41.6 mV), VSS 7.29% (51.0 mV), limit 2%
=================  ==========================================================

The first three checks failed only on their rows in the list of open items,
which are now gone, and so is the V6 row. The sign-off's lines were::

  fail pending/port_buffers: nothing fails under the pending row ferret_tmr:electrical:port_buffers: remove the row
  fail pending/*: nothing fails under the pending row ferret_tmr:parasitics: remove the row
  fail pending/rule/V6.S.1-2-3: nothing fails under the pending row ferret_tmr:drc:rule/V6.S.1-2-3: remove the row
  fail drop/VDD: 5.939 % (at most 2), 41.6 mV at u_shard1 (262.575, 214.197)
  fail drop/VSS: 7.2914 % (at most 2), 51 mV at u_shard3 (84.159, 52.947)

The IR check now runs, and fails. Its worst nodes are the points at which
each shard's 54 mW enters the top's grid (40 to 42 mV on VDD, 45 to 51 mV on
VSS). The top's own cells see at most 19.4 mV on VDD, in the band, and
28.4 mV on VSS, at the south end of the east strip, where the nearest VSS
bump is 45 um away. Meeting 2% needs more of the grid or more bumps, and
that was not tried. The miss stays listed with these figures.

Not run, or run elsewhere: the timing audit (clocks, sdc, constrained,
exceptions), which stays with its own rows; lvs, function, equivalence and
the rest of a whole run of the top. The sequencer's sign-off in this build
failed on size, equivalence and gate simulation, whose synthesized netlist
was missing from the copied build at first, and on the record of its figures
in ``runs/signoff.csv``, which still hold the 46 um sequencer's. Its
checks of timing, layout, DRC, power and IR passed.
