# catalpa

`catalpa` is the packet-program engine of a DPU: four dual-issue eBPF
interpreter cores that share one hash-map lookup engine, built as one flat
ASAP7 block with 24 SRAM macros for 833 ps (1.2 GHz) at SS, 0.63 V, 100 C.
It takes one 120-byte header every 16 cycles on a 512-bit west stream, runs
the program that the header names, and sends the rewritten header with its
verdict out of the east stream exactly 80 cycles after it entered.

![placed block](doc/catalpa_placed.png)

The picture shows the placed block of run `route-6`: from west to east the
ingress, cores 0 and 2 with their memory columns, the map engine's four
key-over-value columns, cores 1 and 3, and the egress. `doc/catalpa_routed.png`
shows the routed block.

## Status

The block is **not signed off**. The whole sign-off run `signoff-2` ends
SIGNOFF OPEN: 27 checks pass, in both modes at SS, TT and FF, and the one
open item is listed in `signoff/pending` (an input port without a buffer).
The project's own checks (floorplan and scan rules, layout targets, the
flow's rules on the routed database, the shift through every chain, the
four-state check and the equivalence of the routed netlist) pass on the same
layout.

The RTL is frozen at commit `1385f88`. The outline for the frozen netlist
(commit `a37ac07`) is a core of 324.00 x 162.00 um in a die of
328.32 x 166.32 um, 2:1 west to east, which the scanned netlist fills to
62.1% (cells, taps and macros over the core). Later RTL changes need a
reason from a report, a review or a failing test.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clock at SS, 0.63 V, 100 C | 833 ps, setup uncertainty 25 ps, hold 10 ps | mode func: setup +20.8 ps at SS, hold +1.6 ps at FF; mode shift: setup +3,032 ps, hold +2.6 ps at FF | `signoff-2` |
| latency west to east | exactly 80 cycles | 80 to 80 | `signoff-2`, bench `test=workload` |
| header interval | 16 cycles | 16 | `signoff-2`, bench `test=workload` |
| first-bucket hit | within 10 cycles of leaving the core | 6 cycles by the map's latency assertion; 8 cycles from lookup to dependent issue, bound 12 | bench `test=lookup` |
| static IR drop | 2.4% per rail at the measured power | 1.96% VDD, 2.16% VSS at 180.8 mW (estimate: memory power) | `signoff-2` |
| port registers | within 5% of the period (41.7 ps) of the mean arrival | 24.2 ps; 12.7 ps by the project's tree report | `signoff-2`, `make tree` on `route-6` |
| SLVT share | at most 35% of cells | 18.4% of routed cells | `make targets` on `route-6` |
| utilization at RTL freeze | 62% | 62.1% on the floorplan, 65.2% routed | `make targets` on `route-6` |
| outline | 2:1, west to east | core 324.00 x 162.00 um, die 328.32 x 166.32 um | `route-6` |
| signal layers | M1 to M7; M8 and M9 for power | signals on M2 to M7, none on M8 or M9 | `signoff-2` |
| router and DRC violations | none | 0 and 0 (DRC on 113 of 561 windows) | `signoff-2` |
| LVS, equivalence | clean | pass (the kit has no LVS deck, so wiring was traced to the cells' pins); routed netlist equal to the RTL | `signoff-2`, `make equiv` |
| scan | full scan, 16 chains | 22,346 scan flops in 16 chains of 1,396 or 1,397; shift simulation passes | `make scanshift` on `route-6` |
| size | about 80,000 placed cells | 93,759 synthesized cells, 111,924 placed, and 24 macros | `signoff-2` |
| coverage | 90% of lines and branches | 99.8% and 99.2% | `signoff-2` |
| mutants | caught, with survivors explained | 90% over all modules and in control | `signoff-2` |

The layout figures come from the flow of commit `2c71f54` (run `route-6`,
the project's checks on it, and the sign-off run `signoff-2` at `53eeaaf`,
which changed only `signoff/pending`); the flow of `a74cd90` rebuilds the
same routed DEF. The memories' Liberty has a typical view
only and their power is the specification's figure on top of Liberty's, so
the memory paths, the power and the IR drop are estimates. Four cores give
about 94,000 synthesized cells against the planned 80,000, because each
core needs about 21,500 rather than 15,000 (two full ALUs, a multiply-divide
and a four-port register file); four cores are kept because the locked
header interval of 16 cycles needs them.

## Documents

- `doc/interface.rst`: the specification of everything seen at the ports.
- `doc/plan.rst`: the block plan with floorplan, power grid, clocking and
  budgets.
- `doc/units.rst`: the interfaces between the units.
- `doc/integration.rst`: the hand-off views, pins, clocks, scan and power
  for chip integration.
- `doc/design_review.rst`: the review table.
- `doc/verification.rst`: the bench, mutants, the project's own checks and
  known gaps.
- `runs/`: the run table and a record of each run that decided something.
- `tools/README.rst`: which tool runs each step, and their versions.

## Use

The test command, which `.ci/run` calls:

    make ci

It runs the sign-off command on function (`lock`, `design`, `bench`,
`coverage`, `mutants`), the flow at full size through detailed routing, the
check of the placed and routed databases against the flow's rules
(unmatched constraints, unconstrained points, negative slack, illegal
macros, unconnected supplies, unrouted nets, router violations), the
floorplan and scan check, the layout targets, a shift through every scan
chain, the equivalence proof of the routed netlist against the RTL, and the
sign-off command's early check on the placed DEF.

`make signoff` builds from the committed files to the GDS and the hand-off
views, runs the whole sign-off (`signoff run signoff/catalpa.toml`) and
then the project's own checks on the routed block, and fails if any of them
fails. The sign-off run took 141 minutes at four jobs (`signoff-2`).

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `gds`,
`views` (timing models at SS, TT and FF, abstract, netlist, constraints,
parasitics and GDS under `build/flow/results/views`), `check`,
`check-stage`, `targets`, `equiv`, `xcheck`, `scanshift`, `tree`, `image`.
Every result goes under `build/`, which may be a link to a cache folder. A
stage is redone when the content of its inputs changes; at a fixed thread
count the flow gives the same DEF from a fresh checkout.

The project needs the sign-off command `signoff` (configured in `signoff/`),
the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, Verilator, KLayout and Python 3, with the
ASAP7 kit of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Open items

Each miss stands in `signoff/pending` with its figure.

- `s_axis_tvalid` meets logic behind its pin with no buffer (sign-off's
  port buffer item, listed in `signoff/pending`). The flow buffers `rst_n`
  and `scan_clk` this way but not this input; adding it to that list needs
  a new build and sign-off run.
- The DRC deck of the sign-off command ran on 113 of the die's 561 windows,
  as it draws them; the rest of the die has not been checked by it.
- The memories' Liberty views carry internal power, and sign-off adds the
  specification's access power to it, so the memories draw 149 mW of the
  block's 181 mW. The grid was sized for that, which is more than the
  specification's figures alone give.
- The surviving mutants and the known gaps of the bench are listed in
  `doc/verification.rst`.
- The whole `.ci/run` was not rerun from a fresh clone after the last
  changes; its flow steps (routing, the checks of the placed and routed
  databases, the floorplan and target checks, the scan shift, the
  equivalence proof and the early sign-off) were, and passed.
