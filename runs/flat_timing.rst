Flat timing on the final layouts
================================

Flat timing reads every level's final netlist and SPEF in one session, the
top's SPEF first and each partition's on its instance, and times the top's
constraints at one corner and mode a session, as sign-off does. It is the one
view that sees the partitions' clock trees and ports together, so it checks
the budgets that each level was closed to separately.

The figures come from the release run of ``make signoff`` at commit 73da158
(run record *Release 1.1*), which ran these two steps after the sign-off::

  make flat-timing
  make -k check-targets

Worst slack
-----------

======  ======  =============  =============
Mode    Corner  Setup (ps)     Hold (ps)
======  ======  =============  =============
func    slow    +8.9           +17.9
func    fast    +183.1         +4.9
shift   slow    +579.8         +17.9
shift   fast    +711.9         +4.9
======  ======  =============  =============

TNS is 0 in every run. The worst setup path at the slow corner starts at an
``exp_ready`` port and ends in the sequencer, whose queue takes ``exp_ready``
before a flop (see *Ferret-TMR integration notes*). Its budget in flat timing
counts from the register nearest the mean of every level's registers, which
the shards' clock drivers moved later (run record *Port-register skew and
hand-off pessimism*). The worst hold path at the fast corner lies inside the
sequencer, where the sequencer's own sign-off reads +2.7 ps. Excerpts from
``build/flat/func_slow.paths.txt`` and ``func_fast.paths.txt``::

  Startpoint: exp_ready[5] (input port clocked by clk)
  Endpoint: u_sequencer/g_queue[5].u_queue.exp_data[45]$_DFFE_PP_
  Path Type: max
                        420.0  952.1 ^ input external delay
                              1226.1   data arrival time
                        -32.5 1235.0   library setup time
                                 8.9   slack (MET)

  Startpoint: u_sequencer/u_merge_steer.select_slot[2]$_DFF_P_
  Endpoint: u_sequencer/u_merge_steer.slot_event[2][1][3][43]$_DFFE_PP_
  Path Type: min
                               279.1   data arrival time
                        -30.8  269.0   clock reconvergence pessimism
                          5.2  274.2   library hold time
                                 4.9   slack (MET)

On Release 1.0 flat timing read +24.9 ps of setup and +9.2 ps of hold, with
the hold limited by ``exp_ready[4]``. The sequencer's ``exp_ready`` paths now
keep 10 ps of hold inside, and the top sizes their buffers on the gaps that
sign-off showed after hold was repaired without padding (run record *Hold
buffers and the sequencer's area*).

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
``ferret_tmr``   985        494.5       -5.3, +3.8    270.2       -4.6, +2.6
``u_shard0``     943        502.4       +2.2, +15.6   275.6       +0.9, +12.4
``u_shard1``     943        493.9       -6.3, +7.2    271.7       -3.1, +8.5
``u_shard2``     943        493.6       -6.6, +6.8    271.3       -3.4, +8.1
``u_shard3``     943        500.0       -0.2, +13.3   273.2       -1.5, +10.0
``u_sequencer``  3002       496.0       -5.3, +6.8    273.2       -1.4, +7.0
===============  =========  ==========  ============  ==========  ============

The all-register mean is 494.8 ps at the slow corner and 270.3 ps at the
fast. ``make check-port-skew`` holds the port registers of every level, mode
and corner within 30 ps of the top's mean, and passes with 15.6 ps at most
(``u_shard0``, slow), against 20.0 ps at Release 1.0, when the eastern shards
came earliest. ``pclk`` reaches the top's 63 APB registers at 174.4 ps (slow)
within 1.6 ps.

Not covered
-----------

Flat timing reads the SRAMs' typical view at every corner with the 10%
derate, so paths through an SRAM are estimates here as in sign-off. It reads
one SPEF per level for both corners, since the kit has one set of
extraction rules.
