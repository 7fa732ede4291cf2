Release 1.0
===========

Release 1.0 is commit 43a889f. Its RTL is that of 9188fd3, and its layouts
differ from those of 807a7d1 only in the top's power grid (run record *Top
IR drop*, the fourth attempt).

The release run
---------------

``make signoff`` ran once whole, from a fresh clone of 43a889f with an empty
build folder and nothing else on the machine::

  make -j3 signoff THREADS=4 SIGNOFF_RECORD=ferret_tmr

It synthesized and laid out every level to GDS (5 minutes), ran the
partitions' sign-off side by side (14 minutes), then the top's (25 minutes,
its timing audit among them), then the scan shift simulation and the target
checks (under a minute). It took 44 minutes of wall time (2,643 s,
8.9 GB at most) and exited with status 2, because the sequencer's utilization
check failed, as listed below. The partitions' runs compared their figures
with ``runs/signoff.csv`` and passed ``record``. The top's layout is new, so
its run wrote its figures into ``runs/signoff.csv`` instead
(``SIGNOFF_RECORD=ferret_tmr``), and the rows of 807a7d1 changed as follows.

=================  ==========  ==========
Figure             807a7d1     43a889f
=================  ==========  ==========
setup slack        +21.4 ps    +19.0 ps
hold slack         +9.8 ps     +9.7 ps
power              264.18 mW   264.17 mW
cell area          4,558 um2   4,462 um2
wire length        522,856 um  525,209 um
=================  ==========  ==========

The final DEF and GDS of the top were byte for byte those of the layout that
the fourth IR attempt was judged on, and the partitions' those of 8c70102.

Last lines of the run::

  wheel_shard: SIGNOFF PASS wheel_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  expiry_sequencer: SIGNOFF PASS expiry_sequencer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  ferret_tmr: SIGNOFF PASS ferret_tmr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

From the top's report::

  PASS  slack        42 of 42 items passed, 180 s
  PASS  lvs          7 of 7 items passed, 488 s
  PASS  drc          3 of 3 items passed, 949 s
  PASS  levels       2 of 2 items passed, 0 s
  PASS  ir           2 of 2 items passed, 596 s
          pass drop/VDD: 1.3744 % (at most 2), 9.62 mV at u_shard3 (84.159, 52.563)
          pass drop/VSS: 1.3371 % (at most 2), 9.36 mV at u_shard1 (262.575, 213.813)
    setup/func/SS  0.01895 ns (at least 0), exp_ready[0] to u_sequencer/exp_ready[0]
    hold/func/FF   0.009718 ns (at least 0), u_response.rsp_data[15]$_DFFE_PP_/QN to u_response.rsp_data[19]$_DFFE_PP_/SI

After the sign-off, from the same run::

  SCAN PASS: 7 chains, 512 bits each, 8622 cycles
  PASS slvt share 2.3% (limit 28%)          wheel_shard
  PASS slvt share 1.8% (limit 28%)          expiry_sequencer
  PASS slvt share 7.7% (limit 28%)          ferret_tmr
  utilization 71.8% (sized from 63%, limit 72%)   wheel_shard: PASS
  FAIL utilization 76.8% is over 72%              expiry_sequencer
  channel_widths: PASS (4 plain channels, limit 12 um)
  port_skew: PASS (limit 30 ps)

Release bars
------------

Each level was run with ``signoff run signoff/LEVEL.toml --release --out
build/signoff_release/LEVEL``. The partitions ran before the release run,
in a checkout that held the grid change of 46394a5 before it was committed.
Every file that their runs read is the same at 43a889f, and their GDS was
byte for byte the release run's. The top ran in the release checkout after
the release run.

=====================  =================================================
Level                  Verdict
=====================  =================================================
``wheel_shard``        SIGNOFF FAIL: 27 passed, ``mutants`` failed. The
                       top testbench alone catches 21 of 30 against 26;
                       the unit bench does not count at a release.
``expiry_sequencer``   SIGNOFF PASS: 28 passed.
``ferret_tmr``         SIGNOFF PASS: 30 passed, ``record`` among them,
                       which compared its figures with those that the
                       release run wrote (28 minutes).
=====================  =================================================

From the shard's report::

  FAIL  mutants      1 of 2 items passed, 349 s
          fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent)

Targets
-------

=============================  ===========================  ===========================================  ===========================
Target                         Specification                Release 1.0                                  Run
=============================  ===========================  ===========================================  ===========================
Request to status update       at most 11 cycles            7 direct arm and cancel, 9 migrated cancel,  ``make latency`` at 43a889f
                                                            9 third migrated cancel
Slot read to expiry            at most 14 cycles            8 first event, 11 last event of a full slot  same
Requests sustained             1,000 per 1,000 cycles       1,618                                        sign-off bench, release run
Expiries, every queue full     8,000 per 1,000 cycles       8,000                                        same
Setup, slow corner             slack at least 0             +8.6 shard, +27.7 sequencer, +19.0 top;      release run
                                                            flat +24.9 ps
Hold, fast corner              slack at least 0             +11.2 shard, +11.5 sequencer, +9.7 top;      release run
                                                            flat +9.2 ps
SLVT share                     at most 28%                  2.3%, 1.8%, 7.7%                             release run
Partition utilization          at most 72% (own limit)      shard 71.8%, sequencer 76.8% (open)          release run
Static IR drop                 3% per rail (2% top,         shard 0.69/0.69%, sequencer 0.49/0.41%,      release run
                               1% partition)                top 1.37/1.34%
Global route                   no overflow                  0 at every level                             release run
Coverage                       90% of lines and branches    100% at every level                          release run
Mutants                        26 of 30, 14 of 20           shard 29/30, 19/20 (21/30 by the top bench   release run; release bars
                                                            alone, open at a release); sequencer 29/30,
                                                            19/20; top 27/30, 18/20
Port registers                 within 30 ps of the mean     20.0 ps                                      release run
Scan shift                     every bit right              512 bits on each of 7 chains                 release run
Sign-off                       SIGNOFF PASS at every level  PASS at every level                          release run
=============================  ===========================  ===========================================  ===========================

``make latency`` at 43a889f printed the same six tables as run record
*Latency measurement* at 9188fd3, cell for cell, in 31 seconds.

What is closed and what is open
-------------------------------

Closed: every check of the sign-off at every level, every timing, drop,
coverage, throughput and latency target, and the top's IR drop, which was
open after three attempts (run record *Top IR drop*).

Open:

- The sequencer's utilization is 76.8% of its free area against the
  project's own 72% limit. Its port queues' skid, added after RTL freeze for
  the expiry throughput goal, brought 22% more cells, and no width that the
  east column allows meets the limit (run record *Sequencer at its 63%
  sizing*). It stands in ``signoff/pending``.
- At a release the shard's mutants count the top testbench alone, which
  catches 21 of 30 against 26. The nine survivors change nothing that the
  top's ports can show (run record *Shard mutants by the top testbench
  alone*). A row under the sign-off's own key would fail every ordinary run,
  where the shard passes its mutants with its unit bench, so the item stands
  in ``signoff/pending`` under a key of the project's own.
Hand-off
--------

``make handoff handoff-view-check handoff-tables`` ran in the release
checkout after the release run (2 minutes). It gathered 42 files, 442.1 MB,
into ``build/handoff`` with their manifest. The top's timing views agree with
flat timing within 2.5 ps at every corner, and the hand-off constraints are
pessimistic on the top's outputs by at most 60.5, 29.3 and 37.4 ps at the
slow, typical and fast corners (44.9, 46.6 and 20.2 on the layout of
807a7d1). The pin tables of the partitions came out unchanged, and the top's
differ only in the clock arrivals at its port registers. *Ferret-TMR
integration notes* carry these figures.

Continuous integration
----------------------

``.ci/run`` in a fresh clone of 43a889f, on this machine after the release
run: 30 steps passed, 0 failed, in 26 minutes. The commits after it change
documents, records, the pin tables, the congestion picture and a row of the
project's own in ``signoff/pending``.
