Hold buffers and the sequencer's area
=====================================

Release 1.0 carried 4,113 hold buffers in the sequencer, 993 in each shard
and 2,565 in the top, while sign-off kept +11.5, +11.2 and +9.7 ps of hold.
The sequencer then filled 76.8% of its free area against the project's own
72%. We counted the buffers by what they fix, found that most of them bought
hold that no check asks for, and changed the flow in three attempts. Every
layout run used 4 threads.

Census on the Release 1.0 layouts
---------------------------------

``make hold-census`` (``flow/hold_census.tcl``, ``scripts/hold_census.py``)
loads a level's final database with its SPEF and the ``func`` constraints at
the fast corner, and follows each chain of hold buffers from its driver to its
loads. A chain is a port chain when a port (or a port's buffer) drives it or
its worst hold path starts at an input port, an SRAM chain when it ends on an
SRAM pin, a scan hop when it ends on a scan input, and a register chain
otherwise, inside one unit or across two. For every endpoint it reads hold at
sign-off's setting, again with the derate taken off the clock paths, and on
placement estimates. The delay that the chain adds ("bought") is the earliest
arrival at the endpoint less that at the chain's first input, on the routed
parasitics, and sign-off's slack less that delay is the slack without the
buffers. The scan enable is held low, as in ``func``, and the shift mode reads
the same hold slacks, because the scan flop's checks do not depend on it. The
Release 1.0 figures below come from its layouts timed with the constraints of
its commit (43a889f).

===============  ====================  =======  =========  ====  ===========  =============  ======  ======  ========
Level            Class                 Buffers  Endpoints  Need  With (ps)    Without (ps)   Bought  Derate  Estimate
===============  ====================  =======  =========  ====  ===========  =============  ======  ======  ========
sequencer        ports                 2,341    1,799      489   26.2 (11.4)  7.8 (-12.1)    18.4    13.4    -1.7
sequencer        SRAM pins             1,106    519        428   34.2 (24.8)  -4.8 (-20.3)   39.0    5.4     1.5
sequencer        scan hops             574      510        0     27.6 (17.6)  9.7 (0.1)      18.0    7.3     0.4
sequencer        registers, one unit   84       80         8     27.3 (18.0)  10.7 (-2.6)    16.6    3.4     0.5
shard            ports                 525      423        80    32.8 (17.7)  11.1 (-14.6)   21.7    12.2    1.1
shard            SRAM pins             159      126        64    50.0 (28.7)  2.4 (-29.3)    47.6    7.1     16.1
shard            scan hops             202      191        0     27.5 (19.3)  10.1 (0.1)     17.4    8.2     0.7
shard            registers, two units  95       64         5     42.3 (20.8)  15.7 (-13.8)   26.6    6.5     11.6
top              ports                 2,165    722        575   26.4 (13.1)  -19.1 (-40.5)  45.4    26.9    0.7
top              scan hops             332      309        3     29.3 (15.5)  10.8 (-0.8)    18.5    9.5     0.2
top              registers             35       20         0     63.6 (32.2)  42.5 (19.8)    20.5    1.8     0.1
===============  ====================  =======  =========  ====  ===========  =============  ======  ======  ========

Slacks are means over the class's endpoints, with the worst in brackets.
"Need" counts the endpoints whose hold would fail sign-off without the buffers,
"Derate" is the slack that the 5% derate takes on the clock paths that the
launch and capture do not share, and "Estimate" is sign-off's slack less the
placement estimate's on the same netlist. Every slack already carries the
specification's 8 ps of hold uncertainty. Left out of the table are a few
chains that feed unconstrained pins (8, 8 and 30 buffers), four shard chains
inside one unit and three top chains into partition pins, none of which
needs its buffer.

The figures say where the buffers went:

- Of 1,010 scan hops 3 needed a buffer, and of 168 register paths 13. The
  other hops and paths met hold by about 10 ps without their buffers, and got
  12 to 27 ps more.
- SRAM pins need their buffers (the SRAMs' views ask for about 50 ps of hold),
  but the shard's read 16 ps lower on placement estimates than at sign-off,
  and the tree stage repaired them on those estimates at a margin of 10 ps.
- Of the partitions' 2,222 buffered port endpoints 569 needed a buffer. The
  partitions' inputs from other levels had a minimum budget of 0, while a
  shard's earliest output leaves 43.6 ps after its latest reference register
  at the fast corner (its fast timing view). The derate on the capture clock
  costs such a path 12 to 13 ps in the partitions and 27 ps at the top,
  because a port path shares no clock path with the register nearest the
  mean.
- The buffered endpoints end 26 to 50 ps above zero on average, against
  margins of 10, 8 and 5 to 10 ps. The repair pads ends that already meet its
  margin, and each of the three stages padded again.

Attempts
--------

All three were judged at global route and after the ECO, with the hold-buffer
count, the worst paths and the global router's congestion report read. None
overflowed.

1. Margins from the recorded gaps, and budgets at the ports (commit of this
   record's first run). Hold repair left the tree stage, the route stage kept
   4 ps and the ECO 2 ps, from the flow-to-sign-off gaps of the run records
   (sign-off read hold 0.6 ps below the flow in the sequencer, 0.1 ps in the
   shard and 0.3 ps at the top). Inputs that another level's register
   launches got a minimum budget of 10 ps in both partitions. The sequencer
   fell to 2,147 hold buffers and 74.2%, the shard to 680. The top rose to
   3,034 and missed hold by 3.9 ps on ``exp_ready[7]``: the sequencer's ECO no
   longer kept 10 ps on its ``exp_ready`` paths, and the top's window around
   the port buffer closed. The ECO of the sequencer still inserted 712
   buffers with its worst hold at +1.2 ps against a margin of 2 ps.
2. No padding, delay cells for hold. In trial sessions at the sequencer's
   global route, the same repair with the margin just under zero and the 2 ps
   held as extra hold uncertainty instead bought 1,239 buffers, and 633 with
   the HB delay cells freed for hold alone (820 at the margin alone). On the
   routed layout of attempt 1 the same ECO added 18 buffers where the old one
   added 712. The route stage and the ECO now both repair so
   (``repair_hold`` in ``flow/common.tcl``), and the sequencer's ``exp_ready``
   input keeps 10 ps of hold by a minimum budget of -10 ps. Hold buffers fell
   to 600, 295 and 1,485, the sequencer to 72.7% and the shard to 70.1%.
3. Buffering of the first placement, and the tree's leaves. The timing-driven
   placement keeps the buffers of its own repair, 259 um2 at the sequencer,
   and the sequencer's tree used BUFx12f leaves where BUFx8 gave the same
   slew for 37 um2 less (trial tree sessions on its placement: 65.6 against
   102.3 um2, 40.9 against 41.5 ps of slew). Without the placer's buffers the
   placement stage's repair inserted 1,039 buffers on 688 nets for 343 slew
   misses, 114 um2, and the BUFx8 leaves raised the sequencer's skew from 11
   to 27 ps, which doubled its hold buffers (1,115). The sequencer reached
   72.4% and the shard 69.4%, but the top missed setup by 6.8 ps on
   ``exp_ready[5]``. With the placer's buffers dropped alone the sequencer
   came to 73.1% (1,377 hold buffers, another placement). Neither change was
   kept.

========================  ==========  ==========  ==========  ==========  ==========
Flow figures              Release     Attempt 1   Attempt 2   Attempt 3   3, placer
                          1.0                                             alone
========================  ==========  ==========  ==========  ==========  ==========
sequencer hold buffers    4,113       2,147       600         1,115       1,377
sequencer utilization     76.8%       74.2%       72.7%       72.4%       73.1%
sequencer setup / hold    +24.8/11.5  +23.1/2.8   +25.6/2.5   +20.0/6.0   +15.6/9.9
shard hold buffers        993         680         295         339         254
shard utilization         71.8%       71.0%       70.1%       69.4%       69.1%
shard setup / hold        +9.4/11.3   +12.8/10.7  +14.8/9.1   +13.4/6.7   +13.1/4.6
top hold buffers          2,565       3,034       1,485       1,364
top setup / hold          +20.5/10.0  +15.2/-3.9  +15.2/1.8   -6.8/5.0
========================  ==========  ==========  ==========  ==========  ==========

Setup and hold are the final stage's worst slacks in ps. Utilization is
``make check-utilization-*`` on the final DEF.

Result
------

The layouts kept are those of attempt 2, with the top's ECO also sizing the
shards' clock drivers (run record *Port-register skew and hand-off
pessimism*) and centring the ``exp_ready`` windows on the gaps measured here
(sign-off read those paths 0.4 ps lower in setup and 0.3 ps lower in hold
than the flow). The figures are those of each level's whole sign-off run with
``--record`` on the final layouts, which are the layouts of Release 1.1.

=========================  ===============  ===============  ===============
Figure                     ``wheel_shard``  ``expiry_         ``ferret_tmr``
                                            sequencer``
=========================  ===============  ===============  ===============
hold buffers, 1.0          993              4,113            2,565
hold buffers, 1.1          295              600              1,485
cell area, 1.0 (um2)       2,805.5          6,278.3          4,462.4
cell area, 1.1 (um2)       2,736.6          5,939.3          4,356.0
utilization, 1.0           71.8%            76.8%
utilization, 1.1           70.1%            72.7%
power, 1.0 (mW)            54.07            35.23            264.17
power, 1.1 (mW)            54.04 (57.96)    35.21            279.94
setup, 1.0 (ps)            +8.6             +27.7            +19.0
setup, 1.1 (ps)            +15.7            +34.2            +13.1
hold, 1.0 (ps)             +11.2            +11.5            +9.7
hold, 1.1 (ps)             +7.2             +2.7             +3.1
=========================  ===============  ===============  ===============

Cell area, power and slacks are sign-off's figures (``runs/signoff.csv``).
The shard's power in Release 1.0 came from the top testbench's workload. Its
own bench is now the unit bench (run record *The shard's own testbench*),
whose workload drives it harder, and its run reads 57.96 mW. The 54.04 mW is
the same layout under the top bench's workload, in a whole run of the
shard's old configuration. The top takes each shard's power from the shard's
own run, so its power rises with that bench and not with the layout: it reads
279.94 mW, and its drop 1.47% on ``VDD`` and 1.43% on ``VSS`` (1.37% and
1.33% with the shards' power from the top bench).

The census of the final layouts (``make hold-census``):

===============  ==========  =======  =========  ====  ===========  ======
Level            Class       Buffers  Endpoints  Need  With (ps)    Bought
===============  ==========  =======  =========  ====  ===========  ======
sequencer        ports       158      166        35    17.0 (8.3)   14.5
sequencer        SRAM pins   400      373        371   35.0 (26.0)  42.5
sequencer        scan hops   42       42         2     22.2 (14.2)  18.5
shard            ports       95       122        3     22.1 (13.5)  15.3
shard            SRAM pins   101      95         63    46.4 (16.1)  48.4
shard            scan hops   74       74         0     23.8 (16.8)  16.4
shard            registers   22       22         1     33.7 (22.1)  21.2
top              ports       1,157    680        546   37.2 (10.5)  50.1
top              scan hops   328      328        18    24.6 (12.2)  17.6
===============  ==========  =======  =========  ====  ===========  ======

Most endpoints that still get a buffer without needing one read less than
5 ps without it, and the global route reads ports and scan hops 1 to 5 ps
lower than sign-off (a session of ours on the final databases), so the 2 ps
kept in hand buys them one delay cell, the smallest step. The top's ports
need their buffers: the specification's limits hold the minimum delay at
the top's pins to 0.

The sequencer's utilization stays over the limit by 0.7 points, about
55 um2, and stays listed in ``signoff/pending``. Its own cells, upsized and
with scan flops, take 5,432.8 um2 or 66.5% of its 8,173.8 um2 of free area,
its 1,660 port buffers 121.0 um2 and its clock tree 107.3 um2. The setup and
slew repair adds 237.4 um2 and hold 40.7 um2. The BUFx8 leaves of attempt 3
would save 37 um2 but cost the top its ``exp_ready`` window.

Not checked: the census reads hold in ``func`` alone, since ``shift`` gave
the same slacks on Release 1.0. The trial sessions of attempts 2 and 3 ran on
the global route or the tree stage of the sequencer alone, and their figures
are the flow's estimates. Attempts 1 and 3 and the placement-only run were
laid out but not signed off.
