Release 1.1
===========

Release 1.1 is commit 73da158. Its RTL is that of Release 1.0 (9188fd3), and
the top testbench and SRAM models are those of 63425b6. The layouts changed
in their hold repair and port budgets (run record *Hold buffers and the
sequencer's area*), in the top's M9 straps (run record *Shapes outside the
outline*) and in the top's ECO, which sizes the shards' clock drivers (run
record *Port-register skew and hand-off pessimism*). The shard's own bench is
now its unit bench (run record *The shard's own testbench*).

The release run
---------------

``make signoff`` ran once whole, from a fresh clone of 73da158 with an empty
build folder and nothing else on the machine::

  make -j3 signoff THREADS=4

It synthesized and laid out every level to GDS (5 minutes), ran the
partitions' sign-off side by side (20 minutes), then the top's (26 minutes),
then the scan shift simulation and the target checks (under a minute). It
took 51 minutes of wall time (3,058 s) and exited with status 2, because the
sequencer's utilization check failed, as listed below. Every level compared
its figures with ``runs/signoff.csv`` and passed ``record``: the whole runs
with ``--record`` had been made on layouts whose DEF and GDS the release run
rebuilt byte for byte.

Last lines of the run::

  wheel_shard: SIGNOFF PASS wheel_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  expiry_sequencer: SIGNOFF PASS expiry_sequencer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  ferret_tmr: SIGNOFF PASS ferret_tmr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

From the top's report::

  PASS  slack        42 of 42 items passed, 205 s
  PASS  lvs          7 of 7 items passed, 532 s
  PASS  ir           2 of 2 items passed, 656 s
  PASS  mutants      2 of 2 items passed, 918 s
  PASS  drc          3 of 3 items passed, 979 s
  PASS  levels       2 of 2 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
    setup/func/SS  0.013138 ns (at least 0), exp_ready[5] to u_sequencer/exp_ready[5]
    hold/func/FF   0.003118 ns (at least 0), req_data[613] to g_ingress[6].u_ingress.pin_data[37]$_DFF_P_/D
    drop/VDD       1.473 % (at most 2), 10.3 mV at u_shard3 (84.159, 52.563)
    drop/VSS       1.4267 % (at most 2), 9.99 mV at u_shard1 (262.575, 213.813)

After the sign-off, from the same run::

  SCAN PASS: 7 chains, 512 bits each, 8622 cycles
  PASS slvt share 2.2% (limit 28%)          wheel_shard
  PASS slvt share 0.9% (limit 28%)          expiry_sequencer
  PASS slvt share 6.3% (limit 28%)          ferret_tmr
  utilization 70.1% (sized from 63%, limit 72%)   wheel_shard: PASS
  FAIL utilization 72.7% is over 72%              expiry_sequencer
  channel_widths: PASS (4 plain channels, limit 12 um)
  port_skew: PASS (limit 30 ps)
  PASS 4546227 shapes on 37 layers inside the outline 0 0 168.318 102.6 of wheel_shard
  PASS 9434089 shapes on 34 layers inside the outline 0 0 44.01 266.76 of expiry_sequencer
  PASS 47634222 shapes on 51 layers inside the outline 0 0 402.84 266.76 of ferret_tmr

Release bars
------------

Each level was run with ``signoff run signoff/LEVEL.toml --release --out
build/signoff_release/LEVEL`` in the release checkout after the release run,
the three side by side.

=====================  =================================================
Level                  Verdict
=====================  =================================================
``wheel_shard``        SIGNOFF PASS: 28 passed. Its own bench, the unit
                       bench, alone catches 29 of 30 and 19 of 20.
``expiry_sequencer``   SIGNOFF PASS: 28 passed.
``ferret_tmr``         SIGNOFF PASS: 30 passed (48 minutes beside the
                       partitions' runs).
=====================  =================================================

From the shard's report::

  PASS  coverage     3 of 3 items passed, 132 s
  PASS  mutants      2 of 2 items passed, 618 s
          note: survivor 7 (all): rtl/shard_request_path.sv:135: u_request_path.rsp_valid stuck at 1 in 'rsp_valid & rsp_ready', in the logic of u_request_path.u_response_queue.pop
          note: survivor 92 (control): rtl/shard_status_pipeline.sv:177: u_status_pipeline.ring_take stuck at 1 in 'ring_take & (ring_kind != FLIT_MARKER)', in the logic of u_status_pipeline.ring_op

Hold buffers, area and power
----------------------------

=====================  ==============  ==================  ==================================  =========================
Level                  Hold buffers    Cell area (um2)     Power (mW)                          Setup / hold (ps)
=====================  ==============  ==================  ==================================  =========================
``wheel_shard``        993 to 295      2,805.5 to 2,736.6  54.07 to 54.04 by the top bench,    +8.6 / +11.2 to
                                                           57.96 by its own                    +15.7 / +7.2
``expiry_sequencer``   4,113 to 600    6,278.3 to 5,939.3  35.23 to 35.21                      +27.7 / +11.5 to
                                                                                               +34.2 / +2.7
``ferret_tmr``         2,565 to 1,485  4,462.4 to 4,356.0  264.17 to 279.94                    +19.0 / +9.7 to
                                                                                               +13.1 / +3.1
=====================  ==============  ==================  ==================================  =========================

Hold buffers come from ``make hold-census``, the rest from the sign-off
(``runs/signoff.csv``). The shard's 54.04 mW is its Release 1.1 layout under
the top bench's workload, in a whole run of its former configuration. The
top takes each shard's power from the shard's own run, so its power follows
the shard's new bench.

Targets
-------

=============================  ===========================  ===========================================  ===========================
Target                         Specification                Release 1.1                                  Run
=============================  ===========================  ===========================================  ===========================
Request to status update       at most 11 cycles            7 direct arm and cancel, 9 migrated cancel,
                                                            9 third migrated cancel                                  ``make latency`` at 73da158
Slot read to expiry            at most 14 cycles            8 first event, 11 last event of a full slot                                  same
Requests sustained             1,000 per 1,000 cycles       1,618                                        top's sign-off bench
Expiries, every queue full     8,000 per 1,000 cycles       8,000                                        same
Setup, slow corner             slack at least 0             +15.7 shard, +34.2 sequencer, +13.1 top;     release run
                                                            flat +8.9 ps
Hold, fast corner              slack at least 0             +7.2 shard, +2.7 sequencer, +3.1 top;        release run
                                                            flat +4.9 ps
SLVT share                     at most 28%                  2.2%, 0.9%, 6.3%                             release run
Partition utilization          at most 72% (own limit)      shard 70.1%, sequencer 72.7% (open)          release run
Static IR drop                 3% per rail (2% top,         shard 0.70/0.70%, sequencer 0.50/0.42%,      release run
                               1% partition)                top 1.47/1.43%
Global route                   no overflow                  0 at every level                             release run
Coverage                       90% of lines and branches    100% at every level, the shard's own bench   release run
                                                            alone too
Mutants                        26 of 30, 14 of 20           shard 29/30, 19/20 by its own bench alone;   release run; release bars
                                                            sequencer 29/30, 19/20; top 27/30, 18/20
Port registers                 within 30 ps of the mean     15.6 ps                                      release run
Shapes inside the outline      every shape                  every shape at every level                   release run
Scan shift                     every bit right              512 bits on each of 7 chains                 release run
Sign-off                       SIGNOFF PASS at every level  PASS at every level, and at the release      release run; release bars
                                                            bars
=============================  ===========================  ===========================================  ===========================

``make latency`` at 73da158 printed the same six tables as run record
*Latency measurement* at 9188fd3, cell for cell.

What is closed and what is open
-------------------------------

Closed: every check of the sign-off at every level, in the ordinary run and
at the release bars, every timing, drop, coverage, throughput and latency
target, the shard's release bar (run record *The shard's own testbench*),
the shapes outside the top's outline, the thread count and common SDC in the
stage stamps, and the cause of the port-register skew.

Open: the sequencer's utilization is 72.7% of its free area against the
project's own 72% limit, after three attempts (run record *Hold buffers and
the sequencer's area*). It stands in ``signoff/pending`` with its figure.

Hand-off
--------

``make handoff handoff-view-check handoff-tables`` and ``make latency`` ran in
the release checkout after the release run, beside the release bars. The
hand-off gathered 42 files, 434.2 MB, into ``build/handoff`` with their
manifest. The top's timing views agree with flat timing within 2.9 ps at
every corner, and the hand-off constraints are pessimistic on the top's
outputs by at most 52.7, 37.4 and 24.5 ps at the slow, typical and fast
corners (60.5, 29.3 and 37.4 at Release 1.0), on ``req_ready`` as before.
The pin tables changed in the clock arrivals at the port registers and the
clock insertion. *Ferret-TMR integration notes* carry these figures.

Continuous integration
----------------------

``.ci/run`` in a fresh clone of 54bd991, on this machine before the release
run: 31 steps passed, 0 failed, in 26 minutes. The commits after it to the
release change the hold census script, the tools' notes, documents, records,
pictures and ``signoff/pending``, and the commits after the release change
documents, records, the pin tables and the congestion picture.
