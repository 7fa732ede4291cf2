Ferret-TMR verification
=======================

Ferret-TMR is checked against *Ferret-TMR interface* in simulation by
self-checking testbenches, at the top and at each partition. A Python
reference model pins down the transaction-level rules, and two Murphi models
cover the ring and the status pipeline, where the hard cases are races that
random traffic seldom reaches. Netlists are then proved equal to the RTL. All
targets run from the repository root, and tools/ says which tool runs each
step.

Reference model
---------------

``model/ferret_model.py`` is a transaction-level model of the whole
subsystem: the wheel, migration, forwarded cancels and tombstones, owed ticks,
the port queues, the registers and the resets. ``model/ferret_check.py``
replays the requests of an observed trace into the model and reports every
event, response or counter that differs. ``make model-test`` runs the 95 tests
of ``tests/test_model.py`` with pytest. They take the design review's cases
that apply at transaction level, and they check that the trace checker accepts
``tests/cases/trace_migrated_cancel.txt`` and rejects
``tests/cases/trace_cancelled_but_delivered.txt``, which
``model/make_trace_cases.py`` generates.

The model runs at 12 ways by default, as the design does, and a test holds that
default to the RTL's package. Seven tests run at 8 and 4 ways as well. The
top-level testbench keeps its own scoreboard, written from the
specification, and does not call the model.

Protocol models
---------------

``make model`` checks ``ring_protocol`` and ``status_pipeline`` with Rumur and
then runs three variants that must fail, as *Protocol models* describes. It
runs outside CI. Each counterexample that changed the design is written up in
``tests/cases/`` as a directed case (``model_*.txt``).

Unit testbenches
----------------

``make unit-shard`` runs two shards in a ring with a small sequencer model
and a scoreboard, with assertions on. The bench stands the two shards in a
pair as ``dut`` (``tests/unit/wheel_shard_pair.sv``), so that it can be the
shard's own bench in the sign-off. It has two runs. ``test=directed`` steps
through arms, cancels, migrations, tombstones, late events, owed ticks, held
ports and resets, each with its expected counts. ``test=workload`` offers both
shards a request in most cycles for 12,288 cycles with a tick due every 64
cycles, overfills a slot in turn in each shard so that migrants and their
cancels cross the ring, and then lets every timer expire.

``make unit-seq`` drives the expiry sequencer from four behavioural shards and
checks each east port against a scoreboard, also with assertions on. It holds
one port until its queue stops the buses, then checks cycle by cycle that the
port sends in each of the 144 cycles that its queue and the rest of the open
tick cover. It then fills every
queue with ticks still owed and checks that all eight ports send in each of
the 128 cycles after the release. Both benches take ``WAYS`` from the common
package and end in ``BENCH PASS``. The shard's workload gives one deadline at
most 2 x ``WAYS`` - 4 random arms, which two shards always hold.

The shard bench checks on every edge that each shard keeps its valid, ready
and pulse outputs low under its registered reset (*Ferret-TMR plan*,
Partition ports). The directed run ends by resetting the shards eight times
while shard 0 sends a flit every fourth edge, at each of the four offsets to
a send, first in a stream of migrations from its injection queue and then in
a stream of cancels forwarded from its input register. At offset 1 the
registered reset reaches the ring output on the edge of the next send. A copy
of the ring station whose ``if (rst)`` around ``gap`` and ``ring_out_valid``
reads ``if (1'b0)`` fails all four directed runs at 8 and at 12 ways, with
the flit seen on ``ring_out_valid``.

``make CONFIG=w8 bench`` (and ``unit-shard``, ``unit-seq``, ``latency``) runs
the same benches at ``WAYS`` = 8 from the derivative's package.

Top-level testbench
-------------------

``tb/ferret_tmr_tb.sv`` drives the pins only and never reaches inside the
design. It is built with Verilator (``--binary --timing``), and every run has a
watchdog and ends in ``BENCH PASS``. The thirteen runs of ``design.json`` take
under 40 s together, and ``make bench`` runs them as the sign-off does.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - What it covers
   * - ``test=smoke``
     - Register values after reset, unlisted addresses and out-of-range writes (``pslverr``), seven APB transfers back to back with ``apb_psel`` held high (a write and a read of ``PRESCALE``, two refused writes), arms of several delays from every port to every shard and expiry port, direct cancels, misses on a wrong context or lap, ``REQ_EN`` and ``TICK_EN`` cleared, a ``PRESCALE`` write inside a tick
   * - ``test=workload,seed=1``
     - All eight ports offer a request every cycle for 4,096 cycles. Then every port is held while ticks bring four events per port each, until every queue is full and ticks are owed, and all eight ports must send in each of the 128 cycles after the release. Prints both workload figures and gives the activity for power.
   * - ``test=owed``
     - A held port keeps a tick open while later ticks fall due, cancels of timers in owed ticks, arms while ticks are owed (newest tick or retry), the released port sending in each of 144 cycles while the rest of its open tick waits (R11), owed ticks opened back to back (R2, R13), then a held port taking exactly 129 events while the next tick's event keeps its tick open. The 129 events fill as many ticks as the slot capacity needs, whole ticks first (48, 48 and 33 at 12 ways, four ticks of 32 and one of 1 at 8), and the port must send all 131 events of those ticks after its release
   * - ``test=migration``
     - A full slot, sixteen migrants and a refusal (R15), a migration number equal to the slot (R14), both tombstone entries in use and a third cancel, one slot full in every shard (R4), one of several migrants cancelled (R6), cancels just before their tick (R3)
   * - ``test=laps``
     - Arms with delay 1 and 256 in every cycle around three ticks (R1), late cancels of migrants and of a native timer, the next lap of the same slot, numbers and way (R12, R17), and timers of ticks 512 to 515, where deadline bit 9 is set
   * - ``test=reset_main,seed=3``
     - Main reset in mid-traffic with APB transfers during it (three back to back in the first round, each ending with ``pslverr``), from a random start state, and a request offered in the first cycle after reset held (R5)
   * - ``test=reset_apb,seed=4``
     - APB reset alone in mid-traffic and in the middle of an access, then an access in the first ``pclk`` cycle after it
   * - ``test=reset_min,seed=5`` and ``seed=6``
     - Both resets at their 40 ns minimum, alone and together, at every offset of an APB access, from a random start state, and the wheel working afterwards
   * - ``test=fairness``
     - Seven ports keep one shard saturated while the eighth is idle, and the counts of requests taken per port stay within 2 of each other
   * - ``test=queues,seed=2``
     - Every port held through two ticks, then released at a different offset in each round with a slow ready, so that queue writes and reads meet
   * - ``test=late,seed=7``
     - First, migrants of one tick held in shard 2 behind a stream of forwarded cancels, one of them overtaken by its own cancel, with ``TICK`` and ``OWED`` read to show that the tick stays open after the next one falls due. Then full slots in two home shards and arms of delay 1 sent just before their tick is due, so that they migrate and reach the next shard after its scan, with random contexts and one port held across the tick; every late event once, on its port, with its deadline, and ``LATE`` above zero
   * - ``test=reset_ready,seed=8``
     - Every port keeps offering arms through 12 main resets, whose ``rst_n`` falls at a random point of the ``clk`` cycle, and no request may be taken from the second edge after the fall. The run counts the requests taken at the first edge, which are in flight and lost with the reset, and fails if none was, since then the resets tested nothing

The workload run at ``WAYS`` = 12 prints ``requests_per_kcycle`` 1,618 and
``expiries_per_kcycle`` 8,000 (``make bench`` at 9188fd3), and at ``WAYS`` = 8
1,605 and 8,000 (the sequencer's sign-off at 65c732a). Both meet their goals. The expiry figure is taken over the window that *Ferret-TMR plan*,
section Operation (Throughput), defines. Before it opens, the bench reads
``TICK``, ``OWED`` and ``STATUS`` to check that tick 33 of the backlog is
open with ticks owed, which shows that every queue holds the 128 events of
ticks 1 to 32. Run with the port queue as it was before reads took
precedence, the workload gives 6,000 in the same window and fails, and so
does the 144-cycle check of the owed run (both in the four-state simulator),
as do both checks of the sequencer's unit bench.

The APB monitor judges every ``pclk`` cycle in its middle, where the bench's
own drives and the bridge's outputs are both settled, and fails when
``apb_pready`` is high in a setup phase or outside a transfer. The transfers
back to back also fail without a wait state. Three broken copies of the bridge
were run against ``test=smoke`` in the four-state simulator, and each failed:
one that needs ``apb_psel`` low between transfers, one that holds
``apb_pready`` for a second cycle, and one that starts a second access from
the access phase. The last two also fail ``test=reset_main``. The bridge
itself needed no change.

A monitor counts the ``clk`` edges after ``rst_n`` falls and fails every run
in which a port takes a request at the second edge or later while ``rst_n``
is low. Only ``test=reset_ready`` keeps ``req_valid`` high through a reset,
because ``main_reset`` drops it from the first edge in the other runs. On the
RTL before ``req_ready`` was gated by the top's reset register the run fails
at its first reset, and with errors allowed to go on it counts 15 to 22
requests at the second edge in 12 resets, at 12 and 8 ways and at 0.833 and
0.714 ns (seeds 1 to 5 and 8, Verilator, in a scratch build outside the
repository). Note what the bench does not check. It ignores ``rsp_valid``,
``exp_valid`` and ``apb_pready`` for the first 8 cycles of a main reset
(``RESET_GRACE``) and for two ``pclk`` edges of an APB reset, so the edges
from which the reset table has them low are not judged. A scratch copy of
the bench saw ``rsp_valid`` high at the first two edges only and expiry
transfers at the first three only, which agrees with the table. With
``+verilator+rand+reset+2 +verilator+seed+9`` every run fails in its
power-on with "apb_pready high during the APB reset", because ``presetn``
starts low, the simulation has no falling edge, and the synchroniser asserts
only at the first ``pclk`` edge, one edge after the bench's grace. The
design files use other seeds, which pass.

Drops and slot capacity
~~~~~~~~~~~~~~~~~~~~~~~

``test=smoke``, ``test=laps``, ``test=queues`` and the three reset runs end
with a drop check. Once every timer armed has fallen due, the bench's own
count of dropped timers, ``DROPS`` and the number of events that never left
must each equal what the scoreboard expects. That is zero when the scoreboard
put no migrant at risk of a full slot, and otherwise the number of migrants at
risk that never left. A migrant at risk that was then cancelled may or may not
have been dropped, and nothing at the pins tells which, so each of those lets
``DROPS`` read one more. ``+expected_drops=N`` replaces the expected figure,
and a wrong one fails the run (for example ``+expected_drops=205`` in
``test=queues,seed=2`` at 8 ways fails all three comparisons). The runs give:

.. list-table::
   :header-rows: 1

   * - Run
     - 12 ways: at risk, dropped, ``DROPS``
     - 8 ways: at risk, dropped, ``DROPS``
   * - ``test=smoke``
     - 1, 0, 0
     - 53, 47, 47
   * - ``test=laps``
     - 0, 0, 0
     - 17, 11, 11
   * - ``test=queues,seed=2``
     - 228, 222, 222
     - 214, 206, 206
   * - ``test=reset_main,seed=3``
     - 0, 0, 0
     - 0, 0, 0
   * - ``test=reset_apb,seed=4``
     - 258 (3 cancelled), 132, 132
     - 802 (42 cancelled), 522, 535
   * - ``test=reset_min``, seeds 5 and 6
     - 0, 0, 0
     - 0, 0, 0

Note that the dropped timers are never checked for their events. At 8 ways
``test=smoke`` and ``test=laps`` drop timers where they drop none at 12 ways,
and ``test=reset_apb`` drops four times as many. A main reset clears
``DROPS`` and the scoreboard, so ``test=reset_main`` and ``test=reset_min``
check the drops since their last main reset only.

``test=queues`` plans 9 to 11 arms for each shard and tick at 12 ways (5 to 7
at 8 ways), so no timer should migrate, yet it drops over 200 timers at both
widths. The cause lies in the bench. The run works out each arm's delay from
the tick in progress when it puts the arm in its own port queue, and keeps
clear of a tick boundary only at that moment. Nothing paces the run but the
depth of port 0's queue, so each arm then waits behind up to 23 earlier arms
of its port and reaches the west pin up to 106 cycles later, while a tick
lasts 64 cycles. The design adds the delay to the tick in which the arm is
accepted, as *Ferret-TMR interface* (Time and deadlines) specifies, so most
arms fall due one or two ticks after the tick that the run planned. In 106 of
the 120 planned ticks at 12 ways (100 at 8 ways) the arms are split over two
or three deadlines, and one slot can get the arms of two planned ticks. Each
planned tick is spread evenly over the four shards, so the next shard's slot
is about as full as the home slot and nearly every migrant is dropped. The
first planned tick (tick 10) also meets the eight probes of delay 8 that the
calibration sends to shard 3, which gives that slot 18 arms at 12 ways and
accounts for 3 of the drops at each width.

We traced it in a scratch copy of the bench outside the repository, which
also logs each arm as it is queued and each shard's arm decisions, ring
drops and scans, and gives the same drops as the bench (``make bench`` and
``make CONFIG=w8 bench`` at 5d17ab0, run ``test=queues,seed=2``). The counts
per shard and deadline include the 118 calibration probes.

.. list-table::
   :header-rows: 1

   * - Figure
     - 12 ways
     - 8 ways
   * - arms of the run
     - 4,800
     - 2,880
   * - cycles from the bench's queue to the west pin, median and most
     - 55 and 106
     - 36 and 100
   * - deadline as planned, one tick later, two ticks later
     - 1,234, 3,329, 237
     - 1,522, 1,350, 8
   * - most arms planned for one shard and tick
     - 11
     - 7
   * - most arms in one shard and deadline
     - 19
     - 14
   * - shard and deadline pairs above ``WAYS``, arms above ``WAYS``
     - 69 and 227
     - 91 and 211
   * - migrations and ``DROPS``
     - 228 and 222
     - 214 and 206

The same logs clear the design. Every arm migrated only from a full slot,
every drop was an insert into a full slot, no slot held more than ``WAYS``
timers, every scan found as many valid ways as had been stored, and every
handle named the shard of its flow hash (which the bench checks). So the
routing, the way choice, the scan and the ring are not the cause. The run
still passes, because its drop check expects the migrants that the
scoreboard put at risk, but it no longer tests a wheel that holds every timer,
and 222 of its timers (206 at 8 ways) are never checked for their events. The
bench is locked, so this stays as a known weakness of the run. A run that
takes each delay as its arm is presented at the pin, clear of the next tick by
more than the wait on ``req_ready``, and starts after the probes have expired
would keep every timer in the tick that it planned.

The cases that fill slots to the capacity check their load against
``WAYS`` before they arm, and fail with a message that names it. The
workload's backlog puts 8 timers of a tick in each shard. In the owed run the
closed ticks must fit the 129 events that a held port takes while the next
tick does not, and an owed tick takes at most three timers a shard. The late
run checks that its three natives leave room for a migrant in the next shard
and that the three migrants of its held tick fit. Built with a scratch
package, the workload fails at ``WAYS`` = 4 with ``bench: the backlog's
timers of one tick in one shard come to 8, but only 4 fit at WAYS = 4``, and
the owed run at ``WAYS`` = 2 with ``bench: timers of one owed tick in one
shard come to 3, but only 2 fit at WAYS = 2``. The late run's checks and the
owed run's check of its closed ticks were not seen to fail, because at 4 and
2 ways the late run stops earlier on a calibration arm and the closed ticks
still fit.

``make workload-seeds`` runs the workload at seeds 2 to 6 (seed 1 is the
sign-off's), prints each run's result and both figures, and fails if a run
fails or prints no figure. ``make workload-seeds-case`` feeds it
``tests/cases/workload_seed_no_figure.txt``, a passing log without the expiry
figure, which it must reject. Every seed passes at both widths (71c78f8):

.. list-table::
   :header-rows: 1

   * - Seed
     - 12 ways: ``requests_per_kcycle``, ``expiries_per_kcycle``
     - 8 ways: ``requests_per_kcycle``, ``expiries_per_kcycle``
   * - 2
     - 1,583 and 8,000
     - 1,582 and 8,000
   * - 3
     - 1,575 and 8,000
     - 1,601 and 8,000
   * - 4
     - 1,600 and 8,000
     - 1,588 and 8,000
   * - 5
     - 1,612 and 8,000
     - 1,604 and 8,000
   * - 6
     - 1,614 and 8,000
     - 1,609 and 8,000

Latency and four-state check
----------------------------

``make latency`` builds a probe bench around the top, measures both bounds
from every port to every shard, prints a table and fails above 11 or 14
cycles. At 12 ways it gives 7 cycles for direct arms and cancels, 9 for
migrated cancels and for a third migrated cancel with both tombstone entries
in use, 8 from the slot read to the first event on the east pins and 11 to the
last event of a full slot.

``make xprop`` runs a short simulation of the top in the four-state simulator
and fails if any control output is unknown once the resets have acted.

Equivalence
-----------

``make equiv`` proves each level's synthesized netlist equal to its RTL.
``make equiv-placed`` does the same for the placed netlists, which carry the
scan chains, with ``scan_en`` held low and ``scan_out`` taken off both sides.
``make equiv-placed-case`` changes one gate in a copy of a placed netlist and
fails unless the proof finds the difference.

Sign-off checks and CI
----------------------

For each level, ``signoff run signoff/LEVEL.toml --only
lock,design,bench,coverage,mutants`` runs the lock, design, bench, coverage and
mutant checks of the sign-off. The sequencer's design file runs the thirteen
runs of the top-level testbench with the sequencer as the instance under test
(``dut.u_sequencer``). The shard's design file names its unit bench as the
shard's own bench, with ``dut.u_shard0`` of the pair as the copy whose power
counts, four directed runs with different seeds and the workload run. The
top-level testbench is an extra bench of the shard with all thirteen of its
runs, so it counts for coverage and mutants. Note that an extra bench does not
count at a release, so there the unit bench alone must meet the bars (run
record *The shard's own testbench*).

``.ci/run`` installs what the checks use and runs ``make ci``, which stops at
the first failure. Its steps, in order:

- ``model-test``, ``unit-shard``, ``unit-seq``, ``latency``, ``xprop``
- the cases that the SLVT and floorplan checks must fail on
- the sign-off function checks above, at every level
- ``synth``, ``equiv``, ``layout`` up to placement, the floorplan check of
  every placed level, and ``signoff run --early`` on each placed DEF
- ``equiv-placed`` and ``equiv-placed-case``

Coverage
~~~~~~~~

All runs together must reach 90% of the RTL's lines and of its branches at
every level. No line or branch is excluded. The sequencer's and the top's
figures below come from ``signoff run signoff/LEVEL.toml --only
lock,design,bench,coverage,mutants -j 8`` at e99974a, each with an output
folder of its own. The whole command took 320 s at the sequencer and 559 s at
the top, where the mutant check takes most of it. The shard's figures are
those of its own bench alone, from a copy of its configuration without the top
bench's extra bench at d6de976 (run record *The shard's own testbench*). The
times are those of the coverage check, and most of each is the coverage
build.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Time
   * - ``wheel_shard``
     - 417 of 417
     - 147 of 147
     - 38 s
   * - ``expiry_sequencer``
     - 237 of 237
     - 96 of 96
     - 127 s
   * - ``ferret_tmr``
     - 988 of 988
     - 348 of 348
     - 122 s

At the shard the top-level testbench alone also reaches every line and branch.
The last branch to be reached was a migrant that meets its own tombstone on
the bypass of its write. At the top it needs a cancel that overtakes its timer
on the ring, which the held-migrant phase of the late run makes, and the unit
bench reaches it by holding its link.

Mutants
~~~~~~~

Caught of the 30 mutants drawn over all modules and of the 20 in control
logic, from the same runs:

.. list-table::
   :header-rows: 1

   * - Level
     - All modules (26 needed)
     - Control logic (14 needed)
   * - ``wheel_shard``
     - 29
     - 19
   * - ``expiry_sequencer``
     - 29
     - 19
   * - ``ferret_tmr``
     - 27
     - 18

Every mutant drawn in the port queues is caught, 28 at the sequencer and 10
at the top, most of them by the owed run. Two earlier
survivors now fail. The tick value with bit 9 stuck at 0 fails the laps run,
which goes past tick 512. The top's busy flag that ignores shard 0's beat
slots and shard 1's first slot fails the owed run, where the held tick would
close while its event still waits in shard 0's slot. Two survivors remain at the
sequencer, both in the slot control of the merge stage:

- Shard 3's beat counted as done while lanes of it still wait. The merge
  stage then turns to the other slot and serves the next beat of the same
  tick first. The tick still closes only once both slots are empty, so the
  ports see another order within a tick, which the specification leaves free.
- The slot turn taken when the current slot empties with the other one empty
  too. The next beat then loads into the other slot instead, which no port can
  see. The proof did not settle it within its time.

Five survivors remain at the top, the first three as before:

- A stuck data bit in an entry of shard 1's late-event queue. Only a tick
  with many late migrants fills the deep entries. At the top every late
  migrant of a tick was armed before the tick fell due, so it is still in the
  home shard's four-entry injection queue, the ring output register or the
  next station's input queue when the tick opens, and a tick gets far fewer
  than sixteen. The shard's unit bench fills the queue by holding its link.
- A scan beat taken for a late one in the skid register of the expiry stage.
  It moves ``scan_done`` a cycle or two earlier, but ``ring_drained`` still
  waits for the beat, so the ports see nothing.
- A term of the ready of the merge and steer. It stops a shard bus a cycle
  earlier when its second beat slot is in use, which costs throughput and
  changes no event or order.
- The reset value of ``dec_valid`` in shard 1's status pipeline, and a term of
  ``late_idle`` in shard 1's expiry stage, both in control logic. The shard's
  RTL is unchanged, and these two were not looked into.

The shard's own bench leaves two survivors, a response queue popped while
empty, which changes ``rsp_data`` only while ``rsp_valid`` is low, and SRAM
reads in cycles where the status pipeline issues nothing, which no decision
uses. Run record *The shard's own testbench* gives both.

At 8 ways the shard's own bench also leaves mutant 109, which takes the reset
away from the ring output's ``gap`` counter alone. No pin can show it, because
every reset is followed by the 256-cycle status clear, in which no flit
leaves and ``gap`` counts down to zero. A copy of the ring station with only
that reset removed passes every run of the unit bench at 8 and at 12 ways,
before and after the reset checks above were added.

Scan shift
----------

``make scan-shift`` traces every chain of each level's final netlist from
``scan_out`` back to ``scan_in`` (at the top through the partitions' own
netlists), then shifts 384 pseudo-random bits, a walking one and a walking
zero through all chains at once and checks every bit at the outputs, allowing
for each chain's inversions. An unknown or wrong bit, or a chain that cannot
be traced, fails. ``make scan-shift-case`` breaks chains in five ways (a scan
input tied, two swapped, a scan enable tied low in the shard and at the top)
and passes only if every case fails. Both run in CI.

Locked benches
--------------

From Release 1.2 (commit 4d0716b) on, the benches and SRAM models stand as
they were released, so that a design changed for speed, power or area passes
the same checks: ``tb/ferret_tmr_tb.sv``, the four models in ``tb/sram/``,
the unit benches and the clock gate model in ``tests/unit/``, and the bench
entries of ``design.json`` and ``designs/*.json``. A change to any of them
needs a failing case that the released bench gets wrong.

The 1.4 GHz grade
-----------------

The grade's levels run the locked benches with ``+period_ns=0.714`` on
every run, so that the workload that gives the power activity runs at the
grade's clock, and the top bench's ``pclk`` stays at 10 ns. The shard and
the sequencer pass ``bench``, ``mutants``, ``coverage`` and ``gatesim`` in
their sign-off. The top passes ``bench`` and ``coverage``, and its workload
gives 1,621 requests and 8,000 expiries per 1,000 cycles. Its ``test=owed``
fails on the synthesized and final netlists and on the mutant flow's model
of the RTL, where each APB transfer after the first takes one ``pclk`` cycle
more than on the RTL in the bench, which moves the run's ticks by 70 cycles,
and port 0 then misses 3 of the 160 consecutive sends that the run expects
after its release (run record *The 1.4 GHz grade*). The derivative's model
fails it alike at 0.714 ns.

Not yet done
------------

- ``make model`` runs outside CI only.
- The top-level testbench is run in Verilator only. In the four-state
  simulator ``test=laps`` and ``test=migration`` stop at their 400 us
  watchdog soon after the first calibration, with the port queue as it is and
  as it was before reads took precedence, so the cause lies elsewhere and has
  not been looked into. The other runs tried there pass.
- The drop checks take their expected figure from the migrants that the
  scoreboard put at risk, so only ``DROPS`` is compared independently.
- ``test=queues`` drops 222 timers at 12 ways and 206 at 8 ways because the
  locked bench sets each delay before the arm waits in its port queue (see
  Drops and slot capacity). The run cannot be changed while the bench is
  locked, so its dropped timers go unchecked.
- Shard mutant 109 survives at 8 ways (see Mutants).
- At the 1.4 GHz grade ``test=owed`` fails on the top's netlists and its
  mutant model, so no mutant of the top is judged there (see The 1.4 GHz
  grade). Whether the design's drain of a released port or the bench's
  timing of that case is at fault has not been established.
