The shard's own testbench
=========================

The wheel shard is a hardened block, placed four times at the top. Until now
its design file named the top-level testbench as the shard's bench, with the
shard under test as ``dut.u_shard0``, and the unit bench
(``tests/unit/wheel_shard_tb.sv``, two shards in a ring with a model of the
sequencer) was an extra bench. At a release an extra bench does not count, and
the top bench alone caught 21 of the 30 mutants drawn over all modules against
the 26 needed (run record *Shard mutants by the top testbench alone*). Seven of
its nine survivors change nothing that the top's ports can show, so no better
test at the top could have reached 26.

A block team verifies a partition at its own pins, so the unit bench is now the
shard's own bench. It sees the shard's strobes, beats, ring flits and counter
pulses cycle by cycle, it can hold the ring link and each expiry port, and it
runs in well under a second. The top bench stays on as an extra bench with all
twelve of its runs, so every check that it makes of the shard still counts for
coverage and mutants in an ordinary run.

Bench
-----

The two shards now stand in a pair (``tests/unit/wheel_shard_pair.sv``) that
the bench instantiates as ``dut``, because the sign-off looks for the block
below ``dut``. Power is taken from ``dut.u_shard0``. The clock now takes
``+period_ns`` and runs at 0.834 ns, where it used to run at 1 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
   * - ``test=directed``, seeds 1 to 4
     - The directed steps that the bench had, followed by the new steps below,
       each with its expected counts and a scoreboard of every event
   * - ``test=workload``, seed 5
     - For 12,288 cycles, each shard is offered a request in three of four
       cycles while its queue is empty, with a tick due every 64 cycles. 28%
       of them are cancels, and arms come only from 8 to 47 cycles after a
       tick falls due, so the deadline that the bench aims at is the shard's.
       Each shard in turn overfills one slot with 16 arms, so that migrants and
       their cancels cross the ring both ways. Random arms stay out of those
       slots and stop at 20 per deadline, so no migrant is dropped. Then every
       timer expires.

The new directed steps, each written from *Ferret-TMR interface* (Storage and
migration, Cancels) and the shard's ports in *Ferret-TMR plan*:

* a full slot in shard 0 and its twelve migrants in every way of the same slot
  in shard 1. Each native gets a cancel with one context bit changed and one
  with the lap changed, and each migrated-in way gets a direct cancel that
  names it with its own timer's context. All 36 must miss and all 24 timers
  must expire.
* the scan of that slot in shard 1 with the ring held, so the tick cannot
  drain. Cancels of all twelve delivered migrants then arrive one after another
  and each must count a miss without taking a tombstone.
* beats held at shard 0's pins, one beat and then a full slot. The scan must
  stay undone and the tick open until the last beat is taken.
* fourteen rounds in which slot A holds tombstones in both entries for two
  held migrants and a third cancel fills entry 1 of slot B just as the link is
  let go. The tick of A opens one cycle later in each round, so that the scan
  of A, and in one round the first migrant's read of A, falls in the cycle of
  the tombstone write. Every migrant must meet its tombstone.
* four rounds in which a held migrant reads its slot in the cycle after its
  overtaking cancel wrote the tombstone, so it meets the tombstone on the
  write's bypass.

Mutants and coverage
--------------------

The unit bench alone was measured with a copy of ``signoff/wheel_shard.toml``
without the top bench's ``[[extra_bench]]`` table, kept outside the
repository::

  signoff run build/scratch/wheel_shard_unit.toml -j 4 --only mutants,coverage --out build/so_unit

and both benches with the committed configuration::

  signoff run signoff/wheel_shard.toml -j 4 --only mutants,coverage --out build/so_both

.. list-table::
   :header-rows: 1

   * - Bench
     - Commit
     - All modules (26 needed)
     - Control logic (14 needed)
     - Lines
     - Branches
   * - top bench alone, at a release
     - 43a889f
     - 21 of 30
     - 19 of 20
     - 417 of 417
     - 147 of 147
   * - unit bench alone, old steps
     - 70c0317
     - 25 of 30
     - 19 of 20
     - 417 of 417
     - 146 of 147
   * - unit bench alone
     - d6de976
     - 29 of 30
     - 19 of 20
     - 417 of 417
     - 147 of 147
   * - both benches
     - 7509844
     - 29 of 30
     - 19 of 20
     - 417 of 417
     - 147 of 147

Release run
-----------

The release bars were run on the shard's release layout (a copy of the
release build's ``wheel_shard`` folder) with the bench of 96d844b::

  signoff run signoff/wheel_shard.toml -j 4 --release --out build/so_release

It gave ``SIGNOFF PASS wheel_shard: 28 passed``, with these lines among
them::

  PASS  bench        8 of 8 items passed, 256 s
  PASS  coverage     3 of 3 items passed, 283 s
  PASS  power        3 of 3 items passed, 330 s
  PASS  gatesim      10 of 10 items passed, 380 s
  PASS  ir           2 of 2 items passed, 412 s
  PASS  mutants      2 of 2 items passed, 504 s
  PASS  record       16 of 16 items passed, 0 s
  all: 96.667 % (at least 85), 29 of 30 caught; control: 95 % (at least 70), 19 of 20 caught

Gate simulation ran the five runs of the unit bench on the synthesized and the
final netlist from three random starts and from all ones. The release run of
Release 1.0 had failed here on ``mutants`` alone (21 of 30).

The own bench moves two figures that ``runs/signoff.csv`` records for the
shard, the workload's request rate and the power. They were written anew in
runs of their own (``--only bench,power --record``, then ``--only bench
--record``), since a release run compares them and cannot write them. A first
release run on d6de976 failed only ``record``, with ``1 recorded figures were
not measured: bench_expiries_per_kcycle``, so the workload now prints the
shard's expiries per 1,000 cycles beside its requests.

.. list-table::
   :header-rows: 1

   * - Figure
     - Recorded before
     - Now
   * - ``bench_requests_per_kcycle``
     - 1,618 (top's workload, all ports)
     - 351 (``dut.u_shard0``)
   * - ``bench_expiries_per_kcycle``
     - 8,000 (top's backlog window)
     - 72 (``dut.u_shard0``, over the traffic)
   * - ``power_mw``
     - 54.065
     - 58.038

Former survivors
----------------

The first nine survived the top bench at Release 1.0. The other four survived
the unit bench's old steps and were caught only by the top bench. The step
named is the first one that fails.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Caught by the unit bench in
   * - 1, 19
     - the station's ``scan_seen`` stays set after a drain
     - every tick: the sequencer model fails a ``ring_drained`` before the
       shard's ``scan_done`` in the same tick
   * - 3, 17, 23
     - late queue entries 13, 12 and 3 corrupted
     - late events queued behind a held expiry port, with every migration
       number of the slot spent, so the late queue takes sixteen
   * - 15
     - ``skid_late`` stuck at 0
     - the same step: a late beat taken for a scan beat lets the tick close
       with the late event still to leave
   * - 27
     - ``scan_done`` with a scan beat still at the output
     - beats held at shard 0's pins (new), one beat held
   * - 18
     - response queue entry 1 never marked used
     - arms with delay 1 and 256 around ticks with random readies, where a
       second response waits and comes back with the wrong tag
   * - 7
     - response queue popped while empty
     - survives, see below
   * - 4
     - tombstone bank 1 clocked on the falling edge
     - the tombstone rounds (new): the first migrant reads entry 1 of slot A in
       the cycle of the write to slot B, misses its tombstone and leaves as a
       late event
   * - 21
     - a direct cancel may clear migrated-in way 10
     - direct cancels of every migrated-in way (new)
   * - 25
     - way 7's read compare always equal
     - cancels with one context bit or the lap changed in every way (new)
   * - 28
     - ``scan_expired[4]`` lost on the next access to the scanned slot
     - cancels of every delivered migrant before the drain (new)

Mutant 4 was first caught only from SRAMs that start at zero, by the scan of
A reading a void lap from entry 1 of B. The sign-off's mutant runs start the
SRAMs at all ones, where it survived (27 of 30). An arm ahead of the cancel
now times each round from one request earlier, and the round where the
migrant's own read meets the write catches it from any start.

Survivors
---------

* Mutant 7 pops the response queue while it is empty. The queue then shifts
  old entries to its head, so ``rsp_data`` and ``rsp_port`` change while
  ``rsp_valid`` is low. Neither the specification nor the shard's port table
  says what these hold between responses, so no test checks it.
* Mutant 92 lets the status pipeline read the SRAMs whenever the ring head is
  not a marker, also in cycles where it issues nothing. The extra read falls
  in the cycle after a real one, after its data has been taken, and only
  changes what the banks show until the next read. No decision uses a bank
  that its own operation did not read, so no output changes. The sign-off's
  proof did not settle it.

Workload and power
------------------

The top's power and IR drop take each shard's power from the shard's own run,
so the own bench's workload must drive the shard at least as hard as the
top's. The counts below are of ``u_shard0`` in each workload run, taken with a
monitor bound into the shard in a copy of each bench outside the repository
(accepted requests, expiry lanes taken, flits by kind on the ring links).

.. list-table::
   :header-rows: 1

   * - At ``u_shard0``
     - Top bench, ``test=workload,seed=1``
     - Unit bench, ``test=workload,verilator+seed+5``
   * - Run length
     - 25,669 cycles (21.41 us)
     - 16,186 cycles (13.50 us)
   * - Arms taken
     - 1,583
     - 3,098
   * - Cancels taken (forwarded)
     - 531 (0)
     - 1,220 (51)
   * - Migrations out, in
     - 0, 0
     - 141, 118
   * - Forwarded cancels in
     - 0
     - 41
   * - Ticks opened
     - 392
     - 454
   * - Expiries at the tick
     - 1,052
     - 1,865
   * - Late expiries, drops
     - 0, 0
     - 0, 0

The top's workload never fills a slot, so it has no migrations at all. Per
1,000 cycles the unit workload brings 191 arms against 62, 75 cancels against
21 and 115 expiries against 41.

Power is the sign-off's power check on the shard's release layout, with the
bench of 63622d2, once with the committed configuration and once with a copy
whose design file names the top bench as before::

  signoff run signoff/wheel_shard.toml -j 4 --only power --out build/so_power_unit
  signoff run build/scratch/wheel_shard_top.toml -j 4 --only power --out build/so_power_top

.. list-table::
   :header-rows: 1

   * - Own bench
     - Total (mW)
     - Internal
     - Switching
     - Clock
     - Macros
     - Window (ns)
   * - top bench
     - 54.07
     - 8.55
     - 2.17
     - 2.66
     - 45.03
     - 21,408
   * - unit bench
     - 58.04
     - 11.62
     - 3.08
     - 2.68
     - 47.82
     - 13,499

The own bench's figure is 3.97 mW (7.3%) higher. The SRAMs' figures of
``power.macro_mw`` (41.4 mW) are in both totals. The shard's static drop at
the new power is 0.691% on ``VDD`` and 0.701% on ``VSS`` against 1% (was
0.686% and 0.689%), from ``signoff run signoff/wheel_shard.toml --only
power,ir``.

Not run
-------

The top was not run again. Its power and IR drop take the shard's power from
the shard's run, so both will rise at its next run, by about 4 x 3.97 mW on
264.2 mW, and its recorded ``power_mw`` will move with them. Figures of the
shard that rest on the SRAMs' typical view are estimates, as before.
