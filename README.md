# catalpa

`catalpa` is the packet-program engine of a DPU: four dual-issue eBPF
interpreter cores that share one hash-map lookup engine, built as one flat
ASAP7 block with 24 SRAM macros for 833 ps (1.2 GHz) at SS, 0.63 V, 100 C.
It takes one 120-byte header every 16 cycles on a 512-bit west stream, runs
the program that the header names, and sends the rewritten header with its
verdict out of the east stream exactly 80 cycles after it entered.

![routed block](doc/catalpa_routed.png)

The picture shows the routed block (run `route-1`): from west to east the
ingress, cores 0 and 2 with their memory columns, the map engine's four
key-over-value columns, cores 1 and 3, and the egress. `doc/catalpa_placed.png`
shows the placement with the memories marked.

## Status

The block is **not signed off**. The RTL, the testbench and the flow through
scan insertion, the clock tree, routing and the GDS merge are in place, and
the routed block has no router violation. The sign-off command's timing
checks pass in mode func at every corner; a whole sign-off run has not been
done, so DRC, LVS, power and IR drop are not measured by it yet. The RTL is
not frozen.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clock at SS, 0.63 V, 100 C | 833 ps, setup uncertainty 25 ps, hold 10 ps | mode func: +32.5 ps setup at SS, +1.2 ps hold at FF, extracted by sign-off; mode shift misses removal on rst_n by 107.5 ps | run `timing-1` on `route-1` |
| latency west to east | exactly 80 cycles | 80 to 80 | sign-off bench, `test=workload` |
| header interval | 16 cycles | 16 | sign-off bench, `test=workload` |
| first-bucket hit | within 10 cycles of leaving the core | 6 cycles by the map's latency assertion; 8 cycles from lookup to dependent issue, bound 12 | bench `test=lookup` |
| SLVT share | at most 35% of cells | 16.9% of placed cells after the tree | run `cts-1` |
| utilization at RTL freeze | 62% | 61.9% before scan insertion, 68.3% routed | runs `place-1`, `route-1` |
| outline | 2:1, west to east | core 315.90 x 158.22 um | run `place-1` |
| router violations | none | 0 | run `route-1` |
| static IR drop | 2.4% per rail at the measured power | not measured by sign-off; 1.05% VDD and 1.21% VSS at placement with the specification's SRAM powers (estimate) | run `place-1` |
| size | about 80,000 placed cells | 93,953 synthesized cells and 24 macros | run `place-1` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30 and 18 of 20 (seed 1) | sign-off, commit `bdc2f68` |
| coverage | 90% of lines and branches | 99.8% and 99.2% | sign-off, commit `bdc2f68` |

The flow's figures come from commit `feec899` (timing checked at
`58785cb`, the same layout) and the bench's from `bdc2f68`. Four cores give about 94,000 cells, against the planned 80,000,
because each core needs about 21,500 cells rather than 15,000 (two full
ALUs, a multiply-divide and a four-port register file); four cores are kept
because the locked header interval of 16 cycles needs them.

## Documents

- `doc/interface.rst`: the specification of everything seen at the ports.
- `doc/plan.rst`: the block plan with floorplan, clocking and budgets.
- `doc/units.rst`: the interfaces between the units.
- `doc/design_review.rst`: the review table.
- `doc/verification.rst`: the bench, mutants and known gaps.
- `runs/`: the run table and a record of each run that decided something.
- `tools/README.rst`: which tool runs each step, and their versions.

## Use

The test command, which `.ci/run` calls:

    make ci

It runs the sign-off command on function (`lock`, `design`, `bench`,
`coverage`, `mutants`), the flow at full size through detailed routing, the
check of the placed and routed databases against the flow's
rules (unmatched constraints, unconstrained points, negative slack, illegal
macros, unconnected supplies, unrouted nets, router violations), the
floorplan and scan check, the layout targets, a shift through every scan
chain, the equivalence proof of the routed netlist against the RTL, and the
sign-off command's early check on the placed DEF.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `gds`,
`check`, `check-stage`, `targets`, `equiv`, `xcheck`, `scanshift`, `tree`, `image`. Every result goes under
`build/`, which may be a link to a cache folder. A stage is redone when the
content of its inputs changes.

The project needs the sign-off command `signoff` (configured in `signoff/`),
the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, Verilator, KLayout and Python 3, with the
ASAP7 kit of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Open items

Each miss of the checks that CI runs stands in `signoff/pending` with its
figure. Not done yet:

- a whole sign-off run on the routed block, with DRC, LVS, power and the IR
  drop at the workload's power;
- RTL freeze, and the final outline: scan flops raise utilization to 65% at
  the floorplan, so the outline must grow to hold 62%;
- `scan_out` is unknown after reset on three chains that end on flops
  without a reset, which the four-state check on the layout's netlist shows;
- in mode shift, removal and hold on `rst_n`, which bypasses the reset
  synchronizer there, and buffers at `rst_n`, `scan_clk` and the scan
  outputs (both in `signoff/pending`).
