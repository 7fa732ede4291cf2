Port-register skew and hand-off pessimism
=========================================

Two figures moved between the layout of 807a7d1 and Release 1.0 (43a889f),
whose only flow change is the M7 pair over each shard's centre line
(46394a5, run record *Top IR drop*). Flat timing put the port registers of
every level within 13.5 ps of the top's mean arrival before and within
20.0 ps after, with the eastern shards earliest. The hand-off constraints
lost up to 44.9 ps of output slack against closure at the slow corner before
and 60.5 ps after. Note that the 13.5 ps was already measured with the M7
pairs every 5.4 um; the change came with the centre pairs.

The figures of 807a7d1 come from its top rebuilt in a checkout of that
commit, with the partitions' stages rerun byte for byte as in Release 1.0::

  make layout THREADS=4
  make flat-timing check-port-skew handoff-sdc-ferret_tmr

The rebuild gave the recorded figures exactly (13.5 ps, 44.9, 46.6 and
20.2 ps). The figures of Release 1.0 are those of its release run (run record
*Release 1.0*). We read the clock trees in sessions of our own on each
layout's tree database (``cts.odb``, placement estimates) and final database
(its SPEF), at each corner, with the top's ``func`` constraints.

Why the eastern shards are early
--------------------------------

The partitions are the same on both layouts, and the top's placement is the
same but for 137 of 32,154 cells (renamed repair cells, and 11 registers moved
by 0.27 um at most). The tree builder nevertheless built a different tree, 331
buffers against 300. In the old tree each eastern shard had a BUFx4 of its own
at level 3 and a BUFx6f leaf 15 um from its ``clk`` pin, wired on M5. In the
new one a single BUFx12f (``clkbuf_3_1__f_clk`` at x = 288.6 um) drives both
eastern shards' leaves and the sequencer's, and the leaves stand in the middle
of the band, 26 um from the pins:

==================================  ===========================  ===========================
Net to the ``clk`` pin              807a7d1                      Release 1.0
==================================  ===========================  ===========================
``u_shard0``                        17.1 um, M3 to M5            15.5 um, M3 to M5
``u_shard3``                        17.6 um, M5 and M6           21.8 um, 20.6 on M7
``u_shard1``                        15.7 um, M5                  26.6 um, 25.5 on M7
``u_shard2``                        15.7 um, M5                  27.4 um, 26.9 on M7
==================================  ===========================  ===========================

The builder balanced the partitions' pins on its placement estimates, with
each pin early by the partition's insertion delay. There the eastern pins
stood within 1 ps of ``u_shard0``. Those estimates price clock wire below the
trunk at the RC of M5, and the router took the eastern branch's long runs
onto M6 (151 and 87 um) and its leaf wires onto M7, which have about a third
less resistance and less capacitance in the extraction. From
``clkbuf_2_0_0_clk``, where the branches part, the extracted layout is faster
than the estimate by 20.2 ps to the eastern pins, by 10.7 ps to ``u_shard0``
and by 17.1 ps on average to the top's own registers. The old tree's branches
lost 15.2 to 19.5 ps and its registers 23.7 ps, so there every partition came
out a little late and the shards evenly so. Pins against the mean of the top's
5,449 ``clk`` registers (ps):

=====================  ===========  ===========  ===========  ===========
Pin                    807a7d1      807a7d1      Release 1.0  Release 1.0
                       estimate     extracted    estimate     extracted
=====================  ===========  ===========  ===========  ===========
``u_shard0/clk``       -234.0       -225.5       -231.7       -225.2
``u_shard1/clk``       -230.7       -225.4       -232.7       -235.8
``u_shard2/clk``       -231.9       -227.8       -232.8       -236.0
``u_shard3/clk``       -234.2       -226.1       -235.4       -229.8
``u_sequencer/clk``    -237.2       -226.0       -241.0       -229.6
top's mean, slow       510.3        472.9        518.3        488.5
=====================  ===========  ===========  ===========  ===========

At the fast corner the eastern pins stand 10.2 and 10.5 ps before
``u_shard0``'s on the extracted layout of Release 1.0, and within 3 ps of it
on 807a7d1.

The ECO stage adds 1.5 ps to the eastern shards' lead. It sizes the driver
of the sequencer's ``clk`` pin for the ``exp_ready`` windows, and in the new tree that driver
(``clkbuf_leaf_2_clk``, BUFx12f to BUFx5) is a sibling of the eastern
shards' leaves, so its smaller input speeds up their common parent. With the
BUFx12f swapped back the eastern pins come 1.5 ps later at the slow corner.

The grid itself is not on the clock's way. The eastern leaf wires run
straight on M7 at x = 267.98 and 268.05 um, between the regular ``VDD`` strap
at 265.74 um and the ``VSS`` strap at 270.5 um, and the centre pair stands
5 um west of them. No clock net detours. With the 3,318 shapes of the centre
pairs (straps and their via stacks) deleted from the placed database of
Release 1.0, the tree stage built the same tree again, 331 buffers with the
same masters. The grid changed the tree only through the few cells that the
placement moved, and the builder's choice between the two trees is not a
property of the grid.

The fix
-------

No setting of the top's grid, pins or floorplan removes the cause, which is
that the tree is balanced on estimates and never checked against the routed
wires. The ECO stage already sizes one clock driver on the extracted layout,
the sequencer's, and it now sizes the shards' too. We first tried evening the
shards out among themselves: each shard's ``clk`` driver took the size, no
wider than its place, that brought its pin nearest the latest shard pin at the
slow corner, with the pin's slew at most 40 ps. On a copy of the layout of
63425b6 (whose top equals that of 43a889f up to its route stage) that gave::

  make final-ferret_tmr THREADS=4
  make flat-timing check-port-skew
  signoff run signoff/ferret_tmr.toml --only parasitics,slack,clocks,electrical

=====================================  ==============  ==============  ==============
Figure                                 807a7d1         43a889f         shards evened
=====================================  ==============  ==============  ==============
port registers from the mean, slow     13.5 ps         20.0 ps         10.3 ps
port registers from the mean, fast     11.8 ps         14.6 ps         9.8 ps
farthest level                         ``u_shard2``    ``u_shard2``    ``u_shard0``
flow: setup / hold (ps)                +25.1 / +10.0   +20.5 / +10.0   +20.4 / +10.0
flat timing: setup slow / hold fast    +24.6 / +9.8    +24.9 / +9.2    +19.5 / +10.0
sign-off: setup / hold (ps)            +21.4 / +9.8    +19.0 / +9.7    +18.8 / +9.7
=====================================  ==============  ==============  ==============

The sign-off's ``parasitics``, ``slack``, ``clocks`` and ``electrical``
checks passed on that layout. On the layouts with hold repaired without
padding (run record *Hold buffers and the sequencer's area*), whose top tree
came out otherwise, the same step left every shard 12 ps early and the port
registers within 19.4 ps: evening the shards out removes their spread, not
their common lead. The step therefore aims each shard at the top's own mean.
The slow view's session of each partition writes the mean latency from the
partition's clock pin to its registers (``wheel_shard_slow.latency``, 231.1 ps
on the final shard), and each shard's driver takes the size that brings the
pin nearest the top's mean arrival less that latency. On the layouts of
Release 1.1 every shard's driver came to BUFx4, the smallest that keeps the
pin's slew within 40 ps::

  eco: top registers' mean arrival 532.9 ps, shard latency 231.1 ps
  eco: u_shard1/clk is driven by BUFx4_ASAP7_75t_R, its registers -10.5 ps from the top's mean
  eco: u_shard2/clk is driven by BUFx4_ASAP7_75t_R, its registers -11.8 ps from the top's mean

The estimate in the ECO uses the shard's latency from an ideal clock edge,
where the top drives the pin with 40 ps of slew, so flat timing puts the
shards 5 to 10 ps later than the ECO's figure. On the final layouts
(``make flat-timing check-port-skew``) the port registers of every level lie
within 15.6 ps of the top's mean at the slow corner and 12.4 ps at the fast,
``u_shard0`` farthest and late, against 26.0 ps on the same layouts with the
drivers as the tree left them. Flat setup fell to +8.9 ps on ``exp_ready[5]``,
whose budget in flat timing counts from the register nearest the mean of
every level's registers, which moved later with the shards.

Hand-off output pessimism
-------------------------

The hand-off constraints write each output's delay against the reference
register's earliest arrival (``-max``) or latest (``-min``). Closure times the
same check against that register's clock pin, and the timer then gives back
the clock reconvergence pessimism of the path that the launching register
and the reference register share. A number carries no path, so each output
loses exactly that credit (*Ferret-TMR integration notes*, section Hand-off
constraints). The loss is largest for the outputs launched by registers on
the reference register's own branch of the tree.

The reference is the register nearest the mean arrival, so it moved with the
tree:

=======  ==============================================  =============================================
Corner   807a7d1                                         Release 1.0
=======  ==============================================  =============================================
slow     ``g_ingress[2]`` ``entry_data[3][17]``, 44.9    ``g_ingress[6]`` ``entry_data[3][58]``, 60.5
typical  ``g_ingress[2]`` ``entry_data[3][58]``, 46.6    ``g_ingress[6]`` ``entry_data[2][49]``, 29.3
fast     ``g_ingress[6]`` ``entry_data[0][65]``, 20.2    ``u_response.head_data[0][8]``, 37.4
=======  ==============================================  =============================================

At the slow corner of Release 1.0 the ``req_ready`` registers of ingress 4 to
7 hang below ``clkbuf_8_14__f_clk``, the buffer just above the reference
register's leaf, so they share 472 ps of its 523 ps path, and closure credits
60.4 ps on ``req_ready[4]`` to ``req_ready[7]``::

  Startpoint: g_ingress[5].u_ingress.req_ready$_DFF_P_
  Endpoint: req_ready[5] (output port clocked by clk)
   37.1 1244.9 ^ clkbuf_8_14__f_clk/Y (BUFx12f_ASAP7_75t_R)
   38.2 1285.8 ^ clkbuf_leaf_183_clk/Y (BUFx6f_ASAP7_75t_R)
    0.8 1286.6 ^ g_ingress[6].u_ingress.entry_data[3][58]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   60.4 1322.0   clock reconvergence pessimism
        160.3   slack (MET)

``req_ready[0]`` to ``req_ready[3]`` part from it at ``clkbuf_7_3_0_clk``
(52.5 ps), and ``rsp_valid`` and ``rsp_data`` at ``clkbuf_5_1_0_clk``
(40.3 ps). On 807a7d1 the deepest shared path at the
slow corner was that of ``scan_out[5]``, whose last register in ingress 7
shared the reference's path to ``clkbuf_6_0_0_clk`` (44.8 ps), and
``req_ready`` parted at ``clkbuf_5_0_0_clk`` (38.0 ps). Neither the script
nor the constraints changed between the two layouts.

Flat timing on the same layouts shows how much of this the chip would see.
Its own reference register lies in ``u_shard3``
(``u_status_pipeline.s2_ways[693]``), which shares only the trunk down to
``clkbuf_3_0__f_clk`` with the ingress. ``req_ready[5]`` at the slow corner:

==========================  ====================  ====================
Constraints                 Top alone             Flat
==========================  ====================  ====================
closure (``func``)          +160.3 ps             +121.8 ps
hand-off (``func``, slow)   +99.8 ps              +99.8 ps
==========================  ====================  ====================

The hand-off file gives the same slack in both, since its numbers do not
depend on any register. Against flat timing it is 22.0 ps pessimistic on
``req_ready[5]`` (setup) and 32.6 ps (hold), and on 807a7d1 18.3 and 21.5 ps.
The 60.5 ps is mostly the credit that the top's own closure gives the
outputs that happen to sit beside its reference register. No fix is needed:
the hand-off files are pessimistic by design, and the loss is stated with the
outputs that carry it in the integration notes.

Not checked
-----------

The first form of the step, which evened the shards out, went through the
final stage, flat timing and the sign-off's timing checks on the copy of the
release layout only. The form in the flow went through the whole sign-off and
the hand-off of Release 1.1 (run record *Release 1.1*). The ``shift`` mode
gave the same port-register figures as ``func`` in each flat run.
