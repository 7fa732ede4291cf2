Flat timing on the final layouts
================================

Flat timing reads every level's final netlist and SPEF in one session, the
top's SPEF first and each partition's on its instance, and times the top's
constraints at one corner and mode a session, as sign-off does. It is the one
view that sees the partitions' clock trees and ports together, so it checks
the budgets that each level was closed to separately.

The figures come from the layouts of commit 807a7d1 (the partitions' layouts
equal those of 8c70102)::

  make flat-timing FINAL_STAGE=
  make -k check-targets FINAL_STAGE=

Worst slack
-----------

======  ======  =============  =============
Mode    Corner  Setup (ps)     Hold (ps)
======  ======  =============  =============
func    slow    +24.6          +21.1
func    fast    +199.4         +9.8
shift   slow    +553.3         +21.1
shift   fast    +691.3         +9.8
======  ======  =============  =============

TNS is 0 in every run. The worst paths of both corners start at an
``exp_ready`` port and end in the sequencer, whose queue takes ``exp_ready``
before a flop (see *Ferret-TMR integration notes*). Excerpts from
``build/flat/func_slow.paths.txt`` and ``func_fast.paths.txt``::

  Startpoint: exp_ready[4] (input port clocked by clk)
  Endpoint: u_sequencer/g_queue[4].u_queue.exp_data[50]$_DFFE_PP_
                        420.0  925.9 v input external delay
                              1202.4   data arrival time
                        -23.7 1227.0   library setup time
                                24.6   slack (MET)

  Startpoint: exp_ready[4] (input port clocked by clk)
  Endpoint: u_sequencer/expired[4]$_DFF_P_
                          0.0  240.5 v input external delay
                               301.6   data arrival time
                          4.1  291.8   library hold time
                                 9.8   slack (MET)

The worst hold path at the slow corner runs from ``req_data[142]`` to the
port register of ingress 1 (+21.1 ps), and the worst setup path at the fast
corner from ``exp_ready[1]`` into queue 1 (+199.4 ps).

Clock arrival at the port registers
-----------------------------------

Every level's registers against the mean arrival of all 5,449 ``clk``
registers, ``func`` mode (``build/flat/func_*.txt``). Insertion is the mean
arrival from the ``clk`` port, skew the earliest and latest register against
the mean.

===============  =========  ==========  ============  ==========  ============
Level            Registers  Slow mean   Slow skew     Fast mean   Fast skew
                            (ps)        (ps)          (ps)        (ps)
===============  =========  ==========  ============  ==========  ============
``ferret_tmr``   985        473.2       -2.5, +3.4    260.6       -3.8, +5.5
``u_shard0``     943        467.9       -10.3, +2.4   256.2       -8.2, +3.1
``u_shard1``     943        467.0       -11.1, +1.5   253.5       -10.8, +0.5
``u_shard2``     943        464.7       -13.5, -0.8   252.5       -11.8, -0.5
``u_shard3``     943        467.0       -11.1, +1.5   255.3       -9.1, +2.2
``u_sequencer``  3002       477.6       -2.2, +12.8   263.0       -1.4, +7.7
===============  =========  ==========  ============  ==========  ============

The all-register mean is 472.9 ps at the slow corner and 259.9 ps at the
fast. ``make check-port-skew`` holds the port registers of every level, mode
and corner within 30 ps of the top's mean, and passes with 13.5 ps at most
(``u_shard2``, slow). ``pclk`` reaches the top's 63 APB registers at
175.7 ps (slow) within 1 ps.

Not covered
-----------

Flat timing reads the SRAMs' typical view at every corner with the 10%
derate, so paths through an SRAM are estimates here as in sign-off. It reads
one SPEF per level for both corners, since the kit has one set of
extraction rules.
