Flat timing on the final layouts
================================

Flat timing reads every level's final netlist and SPEF in one session, the
top's SPEF first and each partition's on its instance, and times the top's
constraints at one corner and mode a session, as sign-off does. It is the one
view that sees the partitions' clock trees and ports together, so it checks
the budgets that each level was closed to separately.

The figures come from the release run of ``make signoff`` at commit 43a889f
(run record *Release 1.0*), which ran these two steps after the sign-off::

  make flat-timing
  make -k check-targets

Worst slack
-----------

======  ======  =============  =============
Mode    Corner  Setup (ps)     Hold (ps)
======  ======  =============  =============
func    slow    +24.9          +20.5
func    fast    +198.9         +9.2
shift   slow    +583.1         +20.5
shift   fast    +711.8         +9.2
======  ======  =============  =============

TNS is 0 in every run. The worst setup path at the slow corner and the worst
hold path at the fast corner start at an ``exp_ready`` port and end in the
sequencer, whose queue takes ``exp_ready`` before a flop (see *Ferret-TMR
integration notes*). Excerpts from ``build/flat/func_slow.paths.txt`` and
``func_fast.paths.txt``::

  Startpoint: exp_ready[0] (input port clocked by clk)
  Endpoint: u_sequencer/g_queue[0].u_queue.exp_data[0]$_DFFE_PP_
  Path Type: max
                        420.0  938.0 v input external delay
                              1207.7   data arrival time
                        -24.2 1232.7   library setup time
                                24.9   slack (MET)

  Startpoint: exp_ready[4] (input port clocked by clk)
  Endpoint: u_sequencer/expired[4]$_DFF_P_
  Path Type: min
                          0.0  247.7 v input external delay
                               307.5   data arrival time
                          4.1  298.4   library hold time
                                 9.2   slack (MET)

The worst hold path at the slow corner runs from ``req_data[664]`` to the
port register of ingress 6 (+20.5 ps), and the worst setup path at the fast
corner from ``exp_ready[3]`` into queue 3 (+198.9 ps).

Clock arrival at the port registers
-----------------------------------

Every level's registers against the mean arrival of all 5,449 ``clk``
registers, ``func`` mode (``build/flat/func_*.txt``). Insertion is the mean
arrival from the ``clk`` port, skew the earliest and latest register against
the all-register mean.

===============  =========  ==========  ============  ==========  ============
Level            Registers  Slow mean   Slow skew     Fast mean   Fast skew
                            (ps)        (ps)          (ps)        (ps)
===============  =========  ==========  ============  ==========  ============
``ferret_tmr``   985        488.6       -4.9, +4.6    268.7       -3.5, +5.0
``u_shard0``     943        483.4       -10.4, +2.3   268.3       -4.6, +6.8
``u_shard1``     943        473.9       -19.9, -7.2   258.5       -14.4, -3.1
``u_shard2``     943        473.8       -20.0, -7.4   258.3       -14.6, -3.3
``u_shard3``     943        479.5       -14.3, -1.6   266.2       -6.7, +4.6
``u_sequencer``  3002       488.8       -6.6, +8.3    269.4       -3.6, +5.5
===============  =========  ==========  ============  ==========  ============

The all-register mean is 488.5 ps at the slow corner and 268.4 ps at the
fast. ``make check-port-skew`` holds the port registers of every level, mode
and corner within 30 ps of the top's mean, and passes with 20.0 ps at most
(``u_shard2``, slow), against 13.5 ps on the layout of 807a7d1. The eastern
shards' registers now arrive earliest, because the tree built on this
layout feeds the eastern shards through a branch that comes out faster once
routed than its estimate (run record *Port-register skew and hand-off
pessimism*). ``pclk`` reaches the top's 63 APB registers at 174.7 ps
(slow) within 1.1 ps.

Not covered
-----------

Flat timing reads the SRAMs' typical view at every corner with the 10%
derate, so paths through an SRAM are estimates here as in sign-off. It reads
one SPEF per level for both corners, since the kit has one set of
extraction rules.
