# catalpa

`catalpa` is the packet-program engine of a DPU: four dual-issue eBPF
interpreter cores that share one hash-map lookup engine, built as one flat
ASAP7 block with 24 SRAM macros for 833 ps (1.2 GHz) at SS, 0.63 V, 100 C.
It takes one 120-byte header every 16 cycles on a 512-bit west stream, runs
the program that the header names, and sends the rewritten header with its
verdict out of the east stream exactly 80 cycles after it entered.

![placed block](doc/catalpa_placed.png)

The picture shows the placed block of run `route-7`: from west to east the
ingress, cores 0 and 2 with their memory columns, the map engine's four
key-over-value columns, cores 1 and 3, and the egress. `doc/catalpa_routed.png`
shows the routed block.

## Status

| Release | Commit | Sign-off run | What changed |
|---|---|---|---|
| 1.0 | `14929be` | `signoff-5`: SIGNOFF PASS under the release bars, every own check passed | first release |
| 1.1 | not released | none yet: see below | the 64-bit immediate load (opcode 0x18) as a functional ECO on the routed database of 1.0 |

Release 1.0 is signed off. `make signoff`, run once from a clean checkout of
commit `14929be` with an empty build folder (run `signoff-5`), ended

    SIGNOFF PASS catalpa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make signoff: every step passed

The sign-off command ran under its release bars, in both modes at SS, TT
and FF, with nothing pending (`signoff/pending` is empty), and the
project's own checks (the flow's rules on the routed database, floorplan
and scan rules, layout targets, the shift through every chain, the
four-state check, the equivalence of the routed netlist, the tree report
and the check of the timing models) passed on the same layout. The figures
below come from that run. The flow is that of run `route-7`; the routed DEF
of `signoff-5` is byte-identical to that of `signoff-4` (the same run from
commit `62ec6dd`, without the release bars), and every sign-off figure of
the two equals those of `signoff-3`. The repository holds no tag; releases
are named by commit in the table above.

Release 1.1 is open. Its sources are patches in `eco/` to a copy of the
frozen RTL, model, bench and cases; its layout is the stage
`flow/catalpa/eco.tcl` on the routed database of 1.0, built by
`make RELEASE=1.1 gds views`; its sign-off configuration is
`signoff/catalpa_eco.toml` (see `runs/eco-1.rst`). The frozen sources and
flow of 1.0 are unchanged, and `make` still rebuilds the routed DEF of 1.0
byte for byte (MD5 93a62ac236751af7c7587611cc1260b7, checked by
`make signoff`). What has been run on 1.1 and what has not is listed under
"Open items". The whole sign-off of the ECO under the release bars (run
`eco-1`, on the build of commit `5206c41`) passed every check but the
record, which had no row for `catalpa-eco` yet:

    SIGNOFF FAIL catalpa-eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

In that run the ECO adds 501 cells and reroutes 1,477 nets, and removes,
resizes or moves none; func setup at SS is +28.9 ps (1.0: +29.3 ps), hold
at FF +1.5 ps (1.0: +1.7 ps), latency 80 cycles, power 196.5 mW and the
drop 1.98% VDD and 2.21% VSS at the window of 1.0 (`runs/eco-1.rst`). The
project's own checks passed on the ECO layout (`make RELEASE=1.1
own-checks`, same build).

The RTL is frozen at commit `1385f88`. The outline for the frozen netlist
(commit `a37ac07`) is a core of 324.00 x 162.00 um in a die of
328.32 x 166.32 um, 2:1 west to east, which the scanned netlist fills to
62.1% (cells, taps and macros over the core).

| Target | Limit | Measured | Source |
|---|---|---|---|
| clock at SS, 0.63 V, 100 C | 833 ps, setup uncertainty 25 ps, hold 10 ps | mode func: setup +29.3 ps at SS, hold +1.7 ps at FF; mode shift: setup +2,884 ps, hold +1.7 ps at FF | `signoff-5` |
| latency west to east | exactly 80 cycles | 80 to 80 | `signoff-5`, bench `test=workload` |
| header interval | 16 cycles | 16 | `signoff-5`, bench `test=workload` |
| first-bucket hit | within 10 cycles of leaving the core | 6 cycles by the map's latency assertion; 8 cycles from lookup to dependent issue, bound 12 | bench `test=lookup` |
| static IR drop | 3% per rail at 1.25 times the peak-workload power, 2.4% at the measured power | 1.98% VDD, 2.21% VSS at 196.2 mW over the steady stream of the heaviest-draw workload (2.48% and 2.76% scaled to 1.25 times); estimate, resting on the memories' power | `signoff-5`, `power-1` |
| port registers | within 5% of the period (41.7 ps) of the mean arrival | 10.6 ps at SS | `signoff-5` |
| port buffers | a buffer at each port that switches | 1,048 kept buffers, 0 ports without | `signoff-5` |
| SLVT share | at most 35% of cells | 18.5% of routed cells | `make targets` in `signoff-5` |
| utilization at RTL freeze | 62% | 62.1% on the floorplan, 65.0% routed | `make targets` in `signoff-5` |
| outline | 2:1, west to east | core 324.00 x 162.00 um, die 328.32 x 166.32 um (54,606 um2, goal 54,600 to 54,610) | `signoff-5` |
| signal layers | M1 to M7; M8 and M9 for power | signals on M2 to M7, none on M8 or M9 | `signoff-5` |
| router and DRC violations | none | 0 and 0 (DRC on 113 of 561 windows in the run; about 393 with twelve more draws) | `signoff-5`, `drc-2` |
| LVS, equivalence | clean | pass (the kit has no LVS deck, so wiring was traced to the cells' pins); routed netlist equal to the RTL | `signoff-5` with `make equiv` |
| scan | full scan, 16 chains | 22,346 scan flops in 16 chains of 1,396 or 1,397; shift simulation passes | `make scanshift` in `signoff-5` |
| size | about 80,000 placed cells | 93,759 synthesized cells, 111,663 placed, and 24 macros | `signoff-5` with `make targets` |
| coverage | 90% of lines and branches | 100% and 99.5% | `signoff-5` |
| mutants | caught, with survivors explained | 90% over all modules and in control (seed 1) | `signoff-5` |

The memories' Liberty has a typical view only, and their power is the
specification's figure on top of Liberty's, so the memory paths, the power
and the IR drop are estimates. Four cores give about 94,000 synthesized
cells against the planned 80,000, because each core needs about 21,500
rather than 15,000 (two full ALUs, a multiply-divide and a four-port
register file); four cores are kept because the locked header interval of
16 cycles needs them.

## Documents

- `doc/interface.rst`: the specification of everything seen at the ports.
- `doc/plan.rst`: the block plan with floorplan, power grid, clocking and
  budgets.
- `doc/units.rst`: the interfaces between the units.
- `doc/integration.rst`: the hand-off views, pins, clocks, reset, scan and
  power for chip integration.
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
sign-off command's early check on the placed DEF. `.ci/run` took 1,333 s
(22 minutes) from a fresh clone of the release commit `14929be` with an
empty HOME and an empty build folder (run `ci-2`), within the aim of 30
minutes; its routed DEF was byte-identical to that of the release run.
`make ci` now also routes the ECO of release 1.1 and proves its routed
netlist equivalent to the patched RTL; `.ci/run` has not been timed with
these two steps (the ECO stage took 26 s and its equivalence about a minute
on an idle machine in `eco-1`'s build).

`make signoff` builds both releases from the committed files to the GDS
and the hand-off views, checks that the routed DEF of 1.0 keeps its MD5,
runs the whole sign-off of each under the release bars side by side
(`signoff/catalpa.toml` and `signoff/catalpa_eco.toml` with `--release`,
which fails on any pending item) and the project's own checks on each
routed block (`make RELEASE=... own-checks`), and fails unless both
sign-off runs end SIGNOFF PASS and every check passes. In this form it has
not yet been run from a clean checkout. The form for 1.0 alone took 89
minutes alone on the machine (`signoff-4`): the flow to the GDS about 3
minutes, the views 1, the sign-off run at four jobs 61 and the own checks
25; the release run `signoff-5` took 96 minutes while other runs shared
the machine.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `gds`,
`views` (timing models of both modes at SS, TT and FF, abstract, netlists
for timing and LVS, constraints, parasitics of each corner and GDS under
`build/flow/results/views`), `check-views`, `check`, `check-stage`,
`targets`, `equiv`, `xcheck`, `scanshift`, `tree`, `image`. Every result goes
under `build/`, which may be a link to a cache folder. A stage is redone
when the content of its inputs changes; at a fixed thread count the flow
gives the same DEF from a fresh checkout.

The project needs the sign-off command `signoff` (configured in `signoff/`),
the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD with its timer `sta`, Verilator, KLayout and
Python 3, with the ASAP7 kit of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Open items

Release 1.1 is not signed off:

- The record row of `catalpa-eco` in `runs/signoff.csv` was written by run
  `eco-2` (`--record`, SIGNOFF PASS without the release bars); no run under
  the release bars has compared with it yet.
- The clean-checkout `make signoff` of both releases, which is to be the
  release record of 1.1, has not been run, and `.ci/run` has not been timed
  with the ECO steps.
- The bench's immediate case does not check the load's own offset field, a
  jump onto the loader's no-op, a load at slot 511, reset or a program
  write around a load, and checks the no-op's cost only as an upper bound
  (`doc/verification.rst`).
- The sign-off command's bench takes twelve runs at most, all used by 1.0,
  so the immediate case plays after the instruction case in one run
  (`+test=instructions +then=immediate`).

Nothing is pending against the limits for release 1.0. What is left
unchecked or rests on estimates:

- The DRC deck of the sign-off command ran on 113 of the die's 561 windows
  in the release run, and on about 393 with twelve more draws, all clean
  (`drc-2`). The draws favour windows with cells: of the 168 windows never
  drawn, 142 lie wholly or mostly over the memories, where only the wires
  above them are drawn, and 26 mostly outside them. The deck has not
  checked those 168 windows.
- The memories' Liberty views carry internal power, and sign-off adds the
  specification's access power to it, so the memories draw 149.9 mW of the
  block's 196.2 mW. The specification says that the memory models carry no
  power; the grid was sized for the sum.
- The timing models cannot carry the bound on `rst_n`, which ignores clock
  latency, so `make check-views` shows its setup without judging it, and
  the integration notes give its own delay.
- The surviving mutants and the known gaps of the bench are listed in
  `doc/verification.rst`.
