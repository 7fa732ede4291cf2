Release 1.2
===========

Release 1.2 is commit 4d0716b. It releases both configurations together:
the 12-way design of Release 1.1, whose RTL, constraints and layout settings
are unchanged and whose layouts rebuild byte for byte, and the 8-way
derivative (``wheel_shard_w8``, ``expiry_sequencer_w8``, ``ferret_tmr_w8``),
whose layouts are those of its first full pass (run record *The 8-way
derivative's first full pass*). Since Release 1.1 the derivative was added,
its frozen outline became a die-area goal in its top's limits, the
testbenches gained the checks of the design review's rows D5 to D8, and the
derivative's hold margins were measured (run record *Hold margins of the
derivative*).

The release run
---------------

Everything ran once, in a fresh clone of 4d0716b with an empty build folder
and nothing else on the machine, one configuration after the other::

  make -j3 signoff THREADS=4 SIGNOFF_FLAGS=--release
  make check-release-rebuild
  make hold-census
  make handoff handoff-view-check
  make CONFIG=w8 -j3 signoff THREADS=4 SIGNOFF_FLAGS=--release
  make CONFIG=w8 hold-census
  make CONFIG=w8 handoff handoff-view-check

Each ``make signoff`` synthesized and laid out its levels to GDS, ran the
partitions' sign-off side by side at the release bars, then the top's, then
the scan shift simulation, flat timing and the target checks. Every level
compared its figures with ``runs/signoff.csv`` (``record``), and the
derivative's top compared its die area with its goal.

The whole run took 107 minutes of wall time (6,420 s). The 12-way ``make
signoff`` took 54.5 minutes (4 of layout, 18 for the partitions side by side,
32 for the top and under one for the scan shift and target checks), the
rebuild check, hold census and hand-off 2.4 minutes, the derivative's ``make
signoff`` 47.7 minutes (3.4, 14.5, 29 and under one) and its hold census and
hand-off 2.4 minutes.

=======================  ======  =================  =========================
Level                    Checks  Setup / hold (ps)  ``signoff run --release``
=======================  ======  =================  =========================
``wheel_shard``          28      +15.7 / +7.2       SIGNOFF PASS
``expiry_sequencer``     28      +34.2 / +2.7       SIGNOFF PASS
``ferret_tmr``           30      +13.1 / +3.1       SIGNOFF PASS
``wheel_shard_w8``       28      +39.7 / +2.9       SIGNOFF PASS
``expiry_sequencer_w8``  28      +26.6 / +3.6       SIGNOFF PASS
``ferret_tmr_w8``        30      +7.1 / +1.1        SIGNOFF PASS
=======================  ======  =================  =========================

Each 12-way level's figures equal those of Release 1.1 to the last digit,
since its layouts are the same files: ``make check-release-rebuild`` matched
all 12 files of ``runs/release_1_1.sha256``.

From the reports
----------------

12 ways, the shard's report::

  PASS  bench        8 of 8 items passed, 187 s
  PASS  mutants      2 of 2 items passed, 349 s
          note: survivor 7 (all): rtl/shard_request_path.sv:135: u_request_path.rsp_valid stuck at 1 in 'rsp_valid & rsp_ready', in the logic of u_request_path.u_response_queue.pop
          note: survivor 92 (control): rtl/shard_status_pipeline.sv:177: u_status_pipeline.ring_take stuck at 1 in 'ring_take & (ring_kind != FLIT_MARKER)', in the logic of u_status_pipeline.ring_op
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS wheel_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

12 ways, the sequencer's report::

  PASS  mutants      2 of 2 items passed, 555 s
          note: survivor 17 (all): rtl/sequencer_merge_steer.sv:96: '~|lane_left[s*LANES +: LANES]' stuck at 0, in the logic of u_merge_steer.beat_done
          note: survivor 108 (control): rtl/sequencer_merge_steer.sv:113: 'occupied[~current[s]][s] | load[~current[s]][s]' stuck at 1 in [...], in the logic of u_merge_steer.current
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS expiry_sequencer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

12 ways, the top's report::

  PASS  slack        42 of 42 items passed, 176 s
    setup/func/SS  0.013138 ns (at least 0), exp_ready[5] to u_sequencer/exp_ready[5]
    hold/func/FF   0.003118 ns (at least 0), req_data[613] to g_ingress[6].u_ingress.pin_data[37]$_DFF_P_/D
  PASS  ir           2 of 2 items passed, 612 s
    drop/VDD       1.473 % (at most 2), 10.3 mV at u_shard3 (84.159, 52.563)
    drop/VSS       1.4267 % (at most 2), 9.99 mV at u_shard1 (262.575, 213.813)
  PASS  goals        3 of 3 items passed, 0 s
    die_area_um2   1.0746e+05 (at most 1.0746e+05)
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS ferret_tmr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

8 ways, the shard's report, with its own bench alone at the release::

  PASS  bench        8 of 8 items passed, 98 s
  PASS  mutants      2 of 2 items passed, 317 s
          note: survivor 7 (all): rtl/shard_request_path.sv:135: u_request_path.rsp_valid stuck at 1 in 'rsp_valid & rsp_ready', in the logic of u_request_path.u_response_queue.pop
          note: survivor 92 (control): rtl/shard_status_pipeline.sv:177: u_status_pipeline.ring_take stuck at 1 in 'ring_take & (ring_kind != FLIT_MARKER)', in the logic of u_status_pipeline.ring_op
          note: survivor 109 (control): rtl/shard_ring_station.sv:106: u_expiry_stage.u_late_queue.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of u_ring_station.gap
    all            96.667 % (at least 85), 29 of 30 caught
    control        90 % (at least 70), 18 of 20 caught
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS wheel_shard_w8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

8 ways, the sequencer's report::

  PASS  slack        36 of 36 items passed, 191 s
    setup/func/SS  0.026564 ns (at least 0), shard_exp_valid[3] to u_merge_steer.slot_event[3][1][3][43]$_DFFE_PP_/D
    hold/func/FF   0.003576 ns (at least 0), shard_exp_data[424] to u_merge_steer.slot_event[1][0][2][40]$_DFFE_PP_/D
  PASS  mutants      2 of 2 items passed, 491 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS expiry_sequencer_w8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

8 ways, the top's report::

  PASS  slack        42 of 42 items passed, 195 s
    setup/func/SS  0.007146 ns (at least 0), exp_ready[0] to u_sequencer/exp_ready[0]
    hold/func/FF   0.001137 ns (at least 0), req_data[440] to g_ingress[4].u_ingress.pin_data[56]$_DFF_P_/D
  PASS  ir           2 of 2 items passed, 604 s
    drop/VDD       1.4429 % (at most 2), 10.1 mV at u_shard0 (73.494, 200.157)
    drop/VSS       1.362 % (at most 2), 9.53 mV at u_shard2 (230.742, 45.387)
  PASS  mutants      2 of 2 items passed, 827 s
    all            90 % (at least 85), 27 of 30 caught
    control        90 % (at least 70), 18 of 20 caught
  PASS  goals        3 of 3 items passed, 0 s
    die_area_um2   90168 (at most 90169)
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS ferret_tmr_w8: 30 passed; not applicable: frozen, antenna, rebuilt, faults

After the sign-off
------------------

================================  ==========================================  ==========================================
Check                             12 ways                                     8 ways
================================  ==========================================  ==========================================
Scan shift                        7 chains, 512 bits each, 8,622 cycles       7 chains, 512 bits each, 8,622 cycles
Flat timing, setup / hold         +8.9 / +4.9 ps                              +10.7 / +1.3 ps
Port registers to the top's mean  within 15.6 ps                              within 16.0 ps
SLVT share                        2.2%, 0.9%, 6.3%                            1.0%, 0.2%, 4.6%
Partition utilization             shard 70.1%, sequencer 72.7% (**fails**)    shard 69.1%, sequencer 68.7%
Channels                          4 plain channels of 10.098 um               4 plain channels of 10.260 um
Shapes inside the outline         every shape at every level                  every shape at every level
Hold buffers                      295, 600 and 1,485                          264, 527 and 1,150
Hand-off                          42 files, 434.2 MB                          42 files, 414.2 MB
Top views against flat timing     within 2.9 ps                               within 2.6 ps
================================  ==========================================  ==========================================

The 12-way ``make signoff`` exited with status 2 for the sequencer's
utilization alone, which stays open as at Release 1.1 (run record *Hold
buffers and the sequencer's area*) and stands in ``signoff/pending``.
The derivative's ``make signoff`` exited with status 0.

What is closed and what is open
-------------------------------

Closed: every level of both configurations gives SIGNOFF PASS at the release
bars from one clean checkout, with ``record`` and, at the derivative's top,
its die-area goal. Both configurations pass the scan shift, flat timing,
port-register skew, SLVT share, channel and outline checks, the hold census
and the hand-off view check. The derivative's hold gaps fit the release's
margins (run record *Hold margins of the derivative*). The testbench checks
of the design review's rows D5 to D8 are in, and the workload passes at five
more seeds in each configuration.

Open:

- The 12-way sequencer fills 72.7% of its free area against the project's
  own 72% limit, as at Release 1.1.
- Shard mutant 109 survives at 8 ways. It takes the reset from the ring
  output's ``gap`` counter alone, which the 256-cycle status clear after every
  reset hides from every pin (*Ferret-TMR verification*, Mutants).
- The drop checks derive their expected figure from the migrants that the
  scoreboard put at risk, so only ``DROPS`` is an independent comparison, and
  the queues run drops over 200 timers at both widths for reasons not traced
  (*Ferret-TMR verification*, Drops and slot capacity).
- Figures that pass through an SRAM rest on its typical-only view and are
  estimates.

Continuous integration
----------------------

``.ci/run`` in a fresh clone of 4d0716b, on this machine after the release
run: the released chain's 33 steps and the derivative's 21 passed, side by
side, in 1,490 s. The commits after the release change documents and
records only.

The testbench lock
------------------

From this release on, the testbenches and SRAM models of 4d0716b are locked
for the jobs that push speed, power or area, so that a changed design passes
the same benches: ``tb/ferret_tmr_tb.sv``, the four SRAM models in
``tb/sram/``, the unit benches ``tests/unit/wheel_shard_tb.sv``,
``tests/unit/wheel_shard_pair.sv`` and ``tests/unit/expiry_sequencer_tb.sv``
with the clock gate model ``tests/unit/ICGx1_ASAP7_75t_R.sv``, and the bench
entries (files and runs) of ``design.json`` and ``designs/*.json``.
