Sign-off on the final layouts
=============================

Each level's whole sign-off run on its final layout, with the figures that
``runs/signoff.csv`` holds. The partitions' layouts are those of 8c70102,
built again with the flow of 4f73022, whose GDS carries no time stamps, so
that the top's sign-off could take their runs on the same GDS. The two
partitions ran side by side (34 minutes), then the top alone on the layout of
807a7d1 (69 minutes; a CI run shared the machine for its first 39)::

  signoff run signoff/wheel_shard.toml --out build/signoff/wheel_shard
  signoff run signoff/expiry_sequencer.toml --out build/signoff/expiry_sequencer
  signoff run signoff/ferret_tmr.toml --record --out build/signoff/ferret_tmr

The partitions' runs compared their figures with those that 8c70102
recorded, and passed ``record``. All three runs used the testbench of
8d7ec06, before the checks that the shard's mutants asked for (run record
*Shard mutants by the top testbench alone*).

=====================  =============  =========  =========  ==========  =============
Level                  Verdict        Setup      Hold       Power       Static drop
                                      (ps)       (ps)       (mW)        VDD / VSS
=====================  =============  =========  =========  ==========  =============
``wheel_shard``        SIGNOFF PASS   +8.6       +11.2      54.07       0.69% / 0.69%
``expiry_sequencer``   SIGNOFF PASS   +27.7      +11.5      35.23       0.49% / 0.41%
``ferret_tmr``         SIGNOFF OPEN   +21.4      +9.8       264.18      2.11% / 2.17%
=====================  =============  =========  =========  ==========  =============

Last lines of each run::

  SIGNOFF PASS wheel_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS expiry_sequencer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF OPEN ferret_tmr (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

From the top's report::

  PASS  drc          3 of 3 items passed, 2450 s
  PASS  lvs          7 of 7 items passed, 1305 s
  PASS  clocks       16 of 16 items passed, 4103 s
  PASS  sdc          23 of 23 items passed, 4106 s
  PASS  levels       2 of 2 items passed, 0 s
  OPEN  ir           0 of 2 items passed, 1474 s
          fail drop/VDD: 2.1109 % (at most 2), 14.8 mV at u_shard3 (84.159, 52.563)
          fail drop/VSS: 2.167 % (at most 2), 15.2 mV at u_shard1 (262.575, 213.813)
    setup/func/SS  0.021394 ns (at least 0), exp_ready[4] to u_sequencer/exp_ready[4]
    hold/func/SS   0.018145 ns (at least 0), req_data[142] to g_ingress[1].u_ingress.pin_data[46]$_DFF_P_/D

The top's mutants caught 27 of 30 and 18 of 20, its coverage was 100% of
lines and branches, and its timing audit passed with a patience of 6.

An earlier whole run of the top on the layout of 0973cc9 (M7 pairs every
10.8 um) passed the same 28 checks in 72 minutes and failed ``ir`` alone at
2.92% and 2.85%, as the run record *Top IR drop* shows.

Release bars
------------

The same layouts were run with the release bars at commit b33aaef (the
testbench of 1cc7aa9), the three levels side by side::

  signoff run signoff/LEVEL.toml --release --out build/signoff_release/LEVEL

=====================  ====================================================
Level                  Verdict
=====================  ====================================================
``wheel_shard``        SIGNOFF FAIL: 27 passed, ``mutants`` failed. The top
                       testbench alone catches 21 of 30 against 26; the
                       unit bench does not count at a release.
``expiry_sequencer``   SIGNOFF PASS: 28 passed.
``ferret_tmr``         no verdict: ``ir`` failed (nothing may be open at a
                       release) and 22 checks had passed, DRC and LVS among
                       them, when the run was stopped 80 minutes in, before
                       its timing audit ended.
=====================  ====================================================

From the shard's report::

  FAIL  mutants      1 of 2 items passed, 1271 s
          fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent)
  SIGNOFF FAIL wheel_shard (not signed off): 27 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults

  SIGNOFF PASS expiry_sequencer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Not run: ``make signoff`` from a clean checkout. Each level's layout was
built again from commit f86d74c in an empty build folder (``make
gds-ferret_tmr``, 4 threads), and the final DEF and GDS of all three levels
came out byte for byte equal to those signed off here.
