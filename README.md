# Ferret-TMR

Ferret-TMR is the timer wheel subsystem of an eight-pipeline DPU. It holds every
timer due within the next 256 ticks. Eight request ports on the west edge arm and
cancel timers, four wheel shards keep them in SRAM (256 slots of 12 ways each), a
one-way ring between the shards takes timers that overflow a full slot, and an
expiry sequencer on the east edge delivers each timer to one of eight expiry ports
in the tick of its deadline. It is built in ASAP7 for 1.2 GHz at the slow corner,
as a top (`ferret_tmr`) with two hardened partitions: `wheel_shard`, placed four
times, and `expiry_sequencer`.

![Placed top: four shards around the band, the sequencer on the east edge](runs/ferret_tmr_small.png)

**Status: not signed off.** Both partitions are routed to GDS with clean router
checks, meet setup and hold on extracted parasitics and pass nearly every
sign-off check. The top reaches global routing only: the detailed router cannot
reach its partition pins yet, and its timing after the clock tree misses (see
`signoff/pending`). The RTL is not frozen yet, and the die outline from 63%
partition utilization is still to be laid out.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Request accepted to status update, uncontended | at most 11 cycles | 7 direct, 9 migrated cancel, 9 third migrated cancel | `make latency`, commit 958a47a, run record *Latency measurement* |
| Slot read to expiry on the east pins | at most 14 cycles | 8 first event, 11 last event of a full slot | same |
| Requests sustained | 1,000 per 1,000 cycles | 1,618 | `make bench`, run `test=workload,seed=1`, commit 188e66e |
| Expiries with every queue backlogged | 8,000 per 1,000 cycles | 5,093, **open** | same |
| Main clock, slow corner, 5% OCV | 0.833 ns, slack at least 0 | routed, extracted: +18.2 ps shard (sign-off +20.0), +13.5 ps sequencer; top after global route -391.2 ps, **open** | `make layout`, commit 63cd197, run record *First routing and sign-off at 12 ways* |
| Hold at the fast corner | slack at least 0 | +7.8 ps shard (sign-off +9.4), +7.7 ps sequencer; top -13.6 ps after global route, **open** | same |
| SLVT share at each level | at most 28% | 8.2% shard, 3.8% sequencer, 2.3% top, placed | `make layout` and `scripts/slvt_share.py`, commit 8339afa |
| Static IR drop | 3% per rail (2% top, 1% partition) | shard and sequencer pass sign-off's IR check at 1%; top not run | `signoff run`, commit 63cd197 |
| Global route | no overflow | shard 0, sequencer 34, top 7, **open** | `make layout`, `make groute-ferret_tmr`, commit 63cd197 |
| Size | about 270,000 cells, 52 SRAMs | 98,931 synthesized cells, 68 SRAMs at 12 ways | run record *First synthesis and the choice of WAYS* |
| Coverage of all runs | 90% of lines and branches at each level | 100% of lines and branches at every level | `signoff run --only coverage`, bench of 55aad3c |
| Sign-off (`signoff run`) | SIGNOFF PASS at every level | shard: every check passes but structure, whose unread and constant bits are listed since (`--only structure` passes); sequencer: every check run passes; top: function checks pass (mutants 27/30), layout checks not run, **open** | `signoff run`, commit 63cd197 (partitions); `--only lock,design,bench,coverage,mutants` with the bench of 55aad3c (top) |

What is still open stands in the sign-off's list of open items (`signoff/pending`) with its figure.

## RTL freeze

The RTL is frozen at commit 15e4113, with `WAYS` = 12. The partitions are
sized from it and the die outline is derived in *Ferret-TMR plan*, Floorplan,
Partition sizes: 402.840 x 266.760 um (1.51:1, 107,462 um2), shards of
168.318 x 102.600 um at 62.9% utilization, and the sequencer at 46.008 x
266.760 um, which misses the 63% rule (51.4%, see the plan). A later change to
the RTL needs a reason from a report, the design review's table or a failing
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
