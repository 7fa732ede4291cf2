# Ferret-TMR

Ferret-TMR is the timer wheel subsystem of an eight-pipeline DPU. It holds every
timer due within the next 256 ticks. Eight request ports on the west edge arm and
cancel timers, four wheel shards keep them in SRAM (256 slots of 12 ways each), a
one-way ring between the shards takes timers that overflow a full slot, and an
expiry sequencer on the east edge delivers each timer to one of eight expiry ports
in the tick of its deadline. It is built in ASAP7 for 1.2 GHz at the slow corner,
as a top (`ferret_tmr`) with two hardened partitions: `wheel_shard`, placed four
times, and `expiry_sequencer`.

![Routed top: four shards around the band, the sequencer on the east edge](runs/ferret_tmr_small.png)

**Status: not signed off.** Both partitions give SIGNOFF PASS on the final
layouts. The top routes to GDS with no router marker and meets setup and hold
on extracted parasitics, in flat timing across both levels too, and its
port buffer, parasitics, slack, DRC and timing audit checks pass in runs of
those checks alone. Its static IR drop is three times its share of the limit,
and the top's whole sign-off run on the final layout has not been made yet
(see `signoff/pending` and the list below).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Request accepted to status update, uncontended | at most 11 cycles | 7 direct, 7 and 9 migrated cancel, 9 third migrated cancel | `make latency`, commit 9188fd3, run record *Latency measurement* |
| Slot read to expiry on the east pins | at most 14 cycles | 8 first event, 11 last event of a full slot | same |
| Requests sustained | 1,000 per 1,000 cycles | 1,618 | `make bench`, run `test=workload,seed=1`, commit 9188fd3 |
| Expiries with every queue full, over 128 cycles | 8,000 per 1,000 cycles | 8,000 | same, and the sign-off's bench at 8c70102 |
| Main clock, slow corner, 5% OCV | 0.833 ns, slack at least 0 | final layouts: +9.4 ps shard (sign-off +8.6), +24.8 ps sequencer (sign-off +27.7), +22.0 ps top; flat +18.4 ps | `make layout`, `make flat-timing`, build of cdb6500; sign-off: `signoff run --record`, commit 8c70102 |
| Hold at the fast corner | slack at least 0 | +11.3 ps shard (sign-off +11.2), +11.5 ps sequencer (sign-off +11.5), +11.3 ps top; flat +11.3 ps | same |
| SLVT share at each level | at most 28% | 2.3% shard, 1.8% sequencer, 5.1% top, routed | `make check-targets`, build of cdb6500 |
| Partition utilization after routing | at most 72% (the project's own limit) | shard passes; sequencer 76.8%, **open** | same |
| Static IR drop | 3% per rail (2% top, 1% partition) | 0.69% shard, 0.49% sequencer; top 5.94% VDD, 7.29% VSS, **open** | `signoff run --record`, commit 8c70102; top: `signoff run --only power,ir`, layout of ae40b45, run record *Top closure* |
| Global route | no overflow | 0 at every level | `make layout`, build of cdb6500 |
| Size | about 270,000 cells, 52 SRAMs | 103,388 synthesized cells (shard 12,797 each, sequencer 31,994, top 20,206), 68 SRAMs at 12 ways | `make synth`, commit 9188fd3; run record *First synthesis and the choice of WAYS* |
| Coverage of all runs | 90% of lines and branches at each level | 100% of lines and branches at every level | `signoff run --only coverage`, commit e99974a |
| Sign-off (`signoff run`) | SIGNOFF PASS at every level | shard and sequencer: SIGNOFF PASS (27 checks passed each). Top: clocks, sdc, constrained and exceptions pass (layout of a7e6a9f's flow); port buffers, parasitics, slack, routing, placement, grid and DRC pass and IR fails (layout of ae40b45); no whole run on the final layout, **open** | `signoff run --record`, commit 8c70102; run records *Timing audit of the top* and *Top closure* |
| Port registers against the top's mean arrival | within 30 ps | within 14.3 ps at every level, mode and corner | `make check-port-skew`, build of cdb6500 |
| Scan shift through every chain | every bit right | 512 bits on each chain, final netlists | `make scan-shift`, in CI |

What is still open stands in the sign-off's list of open items (`signoff/pending`) with its figure.

## RTL freeze

The RTL was frozen at commit 15e4113, with `WAYS` = 12. The partitions are
sized from it and the die outline is derived in *Ferret-TMR plan*, Floorplan,
Partition sizes: 402.840 x 266.760 um (1.51:1, 107,462 um2), shards of
168.318 x 102.600 um at 62.9% utilization, and an east column of 46.008 um.
With its queues in two stacks the sequencer of the frozen RTL routes at its
63% width of 40.014 um with no overflow (run record *Sequencer sizing*).

The one change since the freeze is in the port queue (commit 9188fd3), for
the failing expiry throughput goal: reads take precedence over writes, so a
backlogged port sends an event every cycle. Its skid added 22% to the
sequencer's cells, and the sequencer is now 44.010 um wide, which leaves the
top a strip of 1.998 um for the expiry ports' buffers. A later change to the
RTL needs a reason from a report, the design review's table or a failing
test.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | top-level testbench, SRAM models, unit benches, latency and four-state checks, test inputs in `tests/cases/` |
| `model/`, `murphi/` | transaction-level reference model, protocol models |
| `constraints/` | SDC of each level by mode (`func`, `shift`) |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, route, ECO, extraction, GDS and flat timing stages |
| `signoff/` | sign-off configuration and locked limits of each level, open items |
| `doc/` | *Ferret-TMR plan*, *Ferret-TMR interface*, *Ferret-TMR verification*, *Protocol models*, *Ferret-TMR design review*, *Ferret-TMR integration notes* (budgets, pin orders, hand-off views) |
| `runs/` | run records, layout pictures |
| `tools/` | tool commands and scripts, with their versions and the step each one runs |

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, the ASAP7
platform under `$FLOW_HOME`, Verilator, OpenROAD and Yosys, and the synthesis,
layout, simulation and equivalence tools named in `tools/` (see its README).
Make `build/` a link to a folder with room (it is not committed).

The test command, which CI runs, is:

    make ci

It runs the model tests, the unit benches, the latency and four-state checks, the
sign-off checks `lock`, `design`, `bench` and `mutants` at every level, synthesis
and its equivalence proof, the layout to placement and the top's global route,
the floorplan checks, the early sign-off of every placed level, and the
equivalence proof of every placed netlist. `make model` runs the protocol models
(outside CI).
