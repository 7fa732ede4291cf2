Timing audit of the top
=======================

The top's last whole sign-off run left ``clocks``, ``sdc``, ``constrained``
and ``exceptions`` without a verdict, because the timing audit behind them had
not finished after 60 minutes on a machine that also ran a CI build. The
audit was run again on the same routed top (layouts of a7e6a9f's flow),
with layout runs beside it (load average 6 to 15 on 15 cores) and with ``patience = 4`` in the top's
sign-off configuration::

  signoff run signoff/ferret_tmr.toml --only clocks,sdc,constrained,exceptions --out ...

The audit opens one session for each mode and corner. Its log shows where
the time goes: each session searches the paths from every port of the top,
one port at a time, once before the constraints' exceptions are applied and
once after (1,587 ports, about 35 and 25 minutes at the slow corner), and
every search walks the flat netlist of about 270,000 cells. Nothing in the
constraints makes a search stall: the rate stayed near 30 to 35 ports a
minute throughout, with no port much slower than the rest. The time is
the size of the design and the number of its ports, so the fix is the
patience that the sign-off offers for a large top, not a change of the
constraints.

::

  FAIL  exceptions   3 of 4 items passed, 4242 s
          fail pending/*: nothing fails under the pending row ferret_tmr:exceptions: remove the row
  FAIL  clocks       16 of 17 items passed, 4243 s
  FAIL  constrained  19 of 20 items passed, 4243 s
          note: timed by set_max_delay alone, with no port budget: presetn, rst_n
  FAIL  sdc          23 of 24 items passed, 4244 s
  figures: timed_endpoints=27274 exceptions=8 excepted_endpoints=264 max_delays_ns=0.833
  real	70m46.543s

Each of the four checks passed every item of its own, and failed only
because its open-item row had nothing left under it. The rows were removed,
and the top's configuration now carries ``patience = 6``: the audit took 71
of the 80 minutes that a patience of 4 allows, too little headroom for a
busier machine. The whole sign-off run of the final top judges them again.
