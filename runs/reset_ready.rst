Main reset at the request ports
===============================

Two faults were found after Release 1.2. A port took a request one edge
after the main reset had reached the logic behind it, and flat timing across
the levels computed its slack without ever failing on it. This record gives
the cause and fix of each, the new run of both released configurations, and
what was not run. The partitions did not change, and only the tops were laid
out again.

The request taken in reset
--------------------------

``rst_n`` falls between two edges of ``clk``, E0 and E1. The synchroniser
asserts at once, and the top's reset register ``rst`` rises at E1. The ready
flop of each port ingress loads at the same edge from ``enable`` and the
queue's room, because ``rst`` was still low before it, so ``req_ready`` stays
high until E2. At E2 a port with ``req_valid`` high takes a request, and the
same edge clears the pin register, so the request is lost and an arm never
gets its response. Since the logic behind the port is in reset from E1, no
request may be taken from E2 on (*Ferret-TMR interface*, Resets).

The fix drives ``req_ready`` as the flop AND NOT ``rst`` (commit ae10101),
so the port is closed from the edge at which ``rst`` rises, and the reset
table now says that ``req_ready`` is low from the second rising edge of
``clk`` after ``rst_n`` falls. A request taken at E1 is in flight when the
reset arrives and is lost with it, as the specification allows. The other
ports of the block were read for the same pattern, and ``apb_pready``
completes only accesses that the main domain has finished. Inside the block
the ready registers between levels have the same pattern: the top's
``shard_rsp_ready`` to the shards and the sequencer's ``shard_exp_ready`` are
loaded at the edge where their own reset register rises, so a response or an
expiry can still be taken at the next edge and is then cleared with the rest.
Such a transfer never reaches a port of the block, because all that lies
behind it is in reset, and the partitions' pin timing is held by the locked
unit benches, so these were left as they are.

The top testbench gained ``test=reset_ready`` (*Ferret-TMR verification*).
Every port keeps offering arms through 12 main resets whose ``rst_n`` falls
at a random point of the cycle, and a request taken at E2 or later fails the
run. The counts, from Verilator builds of the bench with each version of
``top_port_ingress.sv`` outside the repository, with errors allowed to go on:

==================  ========================  ===========================
Ways, period        Before: E1 / E2 or later  After: E1 / E2 or later
==================  ========================  ===========================
12, 0.833 ns        18 / 19                   18 / 0, ``BENCH PASS``
12, 0.714 ns        19 / 16                   ``BENCH PASS``
8, 0.833 ns         22 / 13                   13 / 0, ``BENCH PASS``
8, 0.714 ns         14 / 18                   ``BENCH PASS``
==================  ========================  ===========================

That is seed 8, the design files' seed. Seeds 1 to 5 gave 15 to 22 requests
at E2 before the fix at either width and period, and none after. The
existing runs could not see the fault, because ``main_reset`` drops
``req_valid`` from E1 and the check that outputs are low in reset starts 8
cycles after the fall.

Flat timing that never failed
-----------------------------

``flow/flat_timing.tcl`` wrote setup and hold WNS and TNS into its reports
and stopped only on a missing file, an unlinked partition or a net without
parasitics. The reports fed only the port-skew check, which reads the clock
offsets and not the slack, so reports set to -25 ps of setup and -12 ps of
hold passed ``make signoff``. Now ``scripts/flat_slack.py`` reads the four
reports and fails on negative WNS in any mode and corner, or on a report or
figure that is missing. It ends ``make flat-timing`` and runs in
``check-targets`` as ``check-flat-slack``, and ``check-flat-slack-case``
shows it failing on hand-written reports with -25.0 ps of setup at
``func``/slow and -12.0 ps of hold at ``func``/fast::

  FAIL func/fast: hold WNS -12.0 ps, TNS -57.3 ps, below 0
  FAIL func/slow: setup WNS -25.0 ps, TNS -310.4 ps, below 0
  flat_slack: FAIL (setup and hold WNS at least 0)

The plan's Port budgets section gave the 10 ps minimum of inputs that
another level launches with one port-register offset only, and said a few
lines later that the partitions' minimum was 0. It now gives the minimum
once: 10 ps is a budget for each partition's own hold repair, and with the
sender's and the receiver's port registers 30 ps from the top's mean on
opposite sides such an input can arrive 43.6 - 60 = -16.4 ps from the
receiver's reference. Those paths are judged at the top, by its sign-off
through the partitions' timing views (each view carries a hold arc at every
such input) and by flat timing. The SDC figures did not change.

The new run
-----------

The layouts were built from committed files in an empty build folder at four
threads: ``make layout``, ``make CONFIG=w8 layout``, ``make flat-timing``,
``make hold-census`` and the target checks of each configuration. The
partitions' netlists, DEFs and GDS equal those of Release 1.2 byte for byte
(all 8 partition files of each configuration matched the release hashes),
so their sign-off figures hold as released. The tops were synthesized and
laid out again. Synthesis mapped the top's logic afresh around the eight new
gates: 20,206 cells before, 20,401 after, and 5.7 um2 more area.

Sign-off ran at commit aae9ce9, on the layouts that its files build (``make
-j2 signoff-partitions SIGNOFF_FLAGS=--release`` for each configuration, the
two side by side, then ``make signoff-ferret_tmr SIGNOFF_RECORD=ferret_tmr``
and the same for ``ferret_tmr_w8``). The partitions ran at the release bars
and compared their figures with ``runs/signoff.csv``, which they met. The
tops' figures had changed, and the sign-off takes no record in a release
run, so each top ran once at the ordinary bars and wrote its figures
(``record``). The tops were not run again at the release bars.

=======================  ======  ==================  ==========================
Level                    Checks  Setup / hold (ps)   ``signoff run``
=======================  ======  ==================  ==========================
``wheel_shard``          28      +15.7 / +7.2        SIGNOFF PASS, ``--release``
``expiry_sequencer``     28      +34.2 / +2.7        SIGNOFF PASS, ``--release``
``ferret_tmr``           29      +6.8 / +6.5         SIGNOFF PASS, ``--record``
``wheel_shard_w8``       28      +39.7 / +2.9        SIGNOFF PASS, ``--release``
``expiry_sequencer_w8``  28      +26.6 / +3.6        SIGNOFF PASS, ``--release``
``ferret_tmr_w8``        29      +10.0 / +4.2        SIGNOFF PASS, ``--record``
=======================  ======  ==================  ==========================

The last lines of the six logs (``build/signoff/LEVEL.log``)::

  SIGNOFF PASS wheel_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS expiry_sequencer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS ferret_tmr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS wheel_shard_w8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS expiry_sequencer_w8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS ferret_tmr_w8: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The 12-way top's worst setup path is the known one, ``exp_ready[7]`` into
the sequencer, and its worst hold path ``req_data[677]`` into the pin
register of ingress 7::

  Startpoint: exp_ready[7] (input port clocked by clk)
  Endpoint: u_sequencer (rising edge-triggered flip-flop clocked by clk)
                                          0.0068   slack (MET)

  Startpoint: req_data[677] (input port clocked by clk)
  Endpoint: g_ingress[7].u_ingress.pin_data[5]$_DFF_P_
                                          0.0065   slack (MET)

A first attempt failed. With ``test=reset_ready`` as a thirteenth run of the
design files, both sequencers failed the ``design`` check ("bench/runs: 13
runs (at most 12)"), since the sequencer's design file runs the top
testbench. The run now follows ``test=reset_min`` seed 6 in the same run
(``+then=reset_ready +then_seed=8``), from its own seed and power-on, and
the shards' extra bench lists the same 12 runs.


=================================  ============  ============  ============  ============
Top                                12 ways, 1.2  12 ways, now  8 ways, 1.2   8 ways, now
=================================  ============  ============  ============  ============
Sign-off setup / hold (ps)         +13.1 / +3.1  +6.8 / +6.5   +7.1 / +1.1   +10.0 / +4.2
Flow, final stage (ps)                           +10.7 / +5.9                +11.3 / +5.8
Flat setup slow / hold fast (ps)   +8.9 / +4.9   +8.6 / +4.9   +10.7 / +1.3  +8.6 / +4.6
Port registers from the mean (ps)  15.6          17.2          16.0          15.8
Hold buffers                       1,485         1,499         1,150         1,223
SLVT share                         6.3%          4.9%          4.6%          4.4%
Cell area (um2)                    4,356.0       4,240.2       4,287.5       4,491.2
Power (mW)                         279.94        279.73        219.60        219.80
Drop ``VDD`` / ``VSS``             1.47 / 1.43%  1.47 / 1.43%  1.44 / 1.36%  1.44 / 1.36%
Global route overflow              0             0             0             0
=================================  ============  ============  ============  ============

The flow's figures come from the final stage's log, flat timing from ``make
flat-timing``, the port registers from ``check-port-skew``, the hold
buffers from ``make hold-census`` and the SLVT share from
``check-slvt-final-ferret_tmr``, each at aae9ce9; the Release 1.2 figures
from its run record.

The ``req_ready`` outputs keep 98 to 110 ps of setup at the slow corner at
12 ways and 88 to 148 ps at 8 ways (``flow/port_timing.tcl`` on the final
layouts), so the gate behind the flop costs the west edge nothing that
matters. At 0.714 ns the grade's flow closes the same RTL at +6.8 ps of setup
and +6.7 ps of hold (final stage), but the grade's layouts of record stay
those of commit b14973e, which predate the fix.

What was not run
----------------

- The tops were not run at the release bars, because their figures had to
  be recorded first (see above). Both passed the same mutant and coverage
  checks at the ordinary bars: 27 of 30 and 18 of 20 mutants at 12 ways
  (27/30 and 18/20 at 8 ways), 100% of lines and branches.
- The 1.4 GHz grade was not signed off again. Its layouts of record stay
  those of commit b14973e, whose RTL has no gate on ``req_ready``. It shares
  the RTL, so its CI chain now builds the gate. In the CI run below the
  grade's top closed at +6.8 ps of setup and +6.7 ps of hold in the flow's
  final stage, with no global-route overflow, and the grade's chain passed.
- The testbench does not judge ``rsp_valid``, ``exp_valid`` and
  ``apb_pready`` at the first edges of a reset (*Ferret-TMR verification*),
  so the edges that the reset table now gives for them rest on reading the
  RTL and on a scratch copy of the bench.
- ``.ci/run`` on a fresh clone of aae9ce9 passed in 3,527 s (33, 21 and 21
  steps), while the partitions' and the top's sign-off runs shared the
  machine, against 2,022 s at b14973e and the 30-minute aim. Its build of
  both released configurations equals the one signed off here in all 24
  files of the two hash files below.
- The old hash files of Releases 1.1 and 1.2 no longer match the tops. ``make
  check-release-rebuild`` now compares with ``runs/rebuild.sha256`` and
  ``runs/rebuild_w8.sha256``, written from this build.
