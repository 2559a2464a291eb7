# catalpa

`catalpa` is the packet-program engine of a DPU: four dual-issue eBPF
interpreter cores that share one hash-map lookup engine, built as one flat
ASAP7 block with 24 SRAM macros for 833 ps (1.2 GHz) at SS, 0.63 V, 100 C,
and as a 1.25 GHz grade (800 ps) in the same outline, pins and grid.
It takes one 120-byte header every 16 cycles on a 512-bit west stream, runs
the program that the header names, and sends the rewritten header with its
verdict out of the east stream exactly 80 cycles after it entered.

![placed block](doc/catalpa_placed.png)

The picture shows the placed block of run `route-7`: from west to east the
ingress, cores 0 and 2 with their memory columns, the map engine's four
key-over-value columns, cores 1 and 3, and the egress. `doc/catalpa_routed.png`
shows the routed block, and `doc/catalpa_1250_placed.png` and
`doc/catalpa_1250_routed.png` the grade's (run `grade-1`), whose memories
and pins stand where 1.0's do.

## Status

| Release | Commit | Sign-off run | What changed |
|---|---|---|---|
| 1.0 | `14929be` | `signoff-5`: SIGNOFF PASS under the release bars, every own check passed; repeated in `signoff-7` | first release |
| 1.1 | `9840512` | `signoff-7`: SIGNOFF PASS under the release bars for both releases, every own check passed | the 64-bit immediate load (opcode 0x18) as a functional ECO on the routed database of 1.0 |
| 1.2 | `e2392cf` | `signoff-8`: SIGNOFF PASS under the release bars for all three releases, every own check passed | the 1.25 GHz grade: 1.1's RTL synthesized, placed and routed anew at 800 ps in 1.0's outline, pins, macro places and grid |

All three releases are signed off. `make signoff`, run once from a clean
checkout of commit `e2392cf` with an empty build folder and an empty HOME
(run `signoff-8`, `runs/signoff-8.rst`), rebuilt release 1.0, the ECO of
release 1.1 and the grade from the committed files and ended

    PASS release 1.0 routed DEF: MD5 93a62ac236751af7c7587611cc1260b7
    PASS release 1.1 routed DEF: MD5 d1e4e5842bee197adc6c9f41d7d408d9
    own checks of release 1.0: every check passed
    own checks of release 1.1: every check passed
    own checks of release 1.2: every check passed
    SIGNOFF PASS catalpa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS catalpa-eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS catalpa_1250: 31 passed; not applicable: antenna, rebuilt, levels
    make signoff: every step passed

The sign-off command ran under its release bars, in both modes at SS, TT
and FF, with nothing pending (`signoff/pending` is empty). The project's
own checks (the flow's rules on the routed database, floorplan and scan
rules, layout targets, the shift through every chain, the four-state
check, the equivalence of the routed netlist, the tree report and the
check of the timing models, and for the grade the check of its special
wiring against 1.0's) passed on the three layouts. Release 1.0 was first
signed off in `signoff-5` from commit `14929be` and release 1.1 in
`signoff-7` from `9840512`; the record checks of both passed in
`signoff-8` (20 of 20 each), and the figures in the table below are those
of their first release runs, which `signoff-8` repeated. The repository holds no
tag; releases are named by commit in the table above.

Release 1.1 is built from patches in `eco/` to a copy of the frozen RTL,
model, bench and cases, and its layout is the stage
`flow/catalpa/eco.tcl` on the routed database of 1.0
(`make RELEASE=1.1 gds views`). Its sign-off configuration,
`signoff/catalpa_eco.toml`, holds the ports, pins, pin order, outline,
clock tree, the placement of every old cell and the M8, M9 and V8 layers
of 1.0, and `signoff-7` found no change in any of them. The ECO adds 501
cells and reroutes 1,477 nets (goals: at most 1,002 and 2,954), and
removes, resizes or moves none. The bench's immediate case and the twelve
runs of 1.0 pass on the patched RTL and on both netlists, and nine faults
planted in the patched logic are each caught.

Release 1.2 is the 1.25 GHz grade of the same block: release 1.1's RTL,
unchanged, with its own constraints at 800 ps (`constraints/catalpa_1250_*`)
and its own stage scripts (`flow/catalpa_1250`), built by
`make RELEASE=1.2 gds views` in `build/grade` from the patched sources of
1.1. Its floorplan reads the outline, the 24 macro places, the pin channels
and the 1,065 pins from release 1.0's routed DEF and builds 1.0's grid and
bumps with 1.0's scripts. Its stage settings are those of 1.0 (`runs/grade-1.rst`):
synthesis and repair at the new period met every path group. Its sign-off
configuration `signoff/catalpa_1250.toml` includes the grade's locked
limits and holds ports, pins, pin order, outline and the M8, M9 and V8
layers equal to 1.0, and `make RELEASE=1.2 special` holds every other
special wire and via equal to 1.0's. Its first whole sign-off run (`grade-2`, with `--record`) wrote the
record row, and the release run `signoff-8` rebuilt the same routed DEF
(MD5 23c9469269694bde59b7d30cc391771f), and its record check passed (20 of 20).
Fifteen planted faults (nine of 1.1 and six for the grade's bench) are each
caught.

The RTL of 1.0 is frozen at commit `1385f88`. The outline for the frozen
netlist (commit `a37ac07`) is a core of 324.00 x 162.00 um in a die of
328.32 x 166.32 um, 2:1 west to east, which the scanned netlist fills to
62.1% (cells, taps and macros over the core).

| Target | Limit | 1.0 (`signoff-5`) | 1.1 (`signoff-7`) | 1.2 (`signoff-8`) |
|---|---|---|---|---|
| clock at SS, 0.63 V, 100 C | 833 ps (1.2 at 800 ps), setup uncertainty 25 ps, hold 10 ps | func: setup +29.3 ps at SS, hold +1.7 ps at FF; shift: setup +2,884 ps, hold +1.7 ps at FF | func: setup +28.9 ps at SS, hold +1.5 ps at FF; shift: setup +2,882 ps, hold +1.5 ps at FF | at 800 ps, func: setup +18.5 ps at SS, hold +1.3 ps at FF; shift: setup +2,900 ps, hold +1.3 ps at FF |
| latency west to east | exactly 80 cycles | 80 to 80 | 80 to 80 | 80 to 80, at 800 ps |
| header interval | 16 cycles | 16 | 16 | 16 |
| first-bucket hit | within 10 cycles of leaving the core | 6 cycles by the map's latency assertion; 8 cycles from lookup to dependent issue, bound 12 (bench `test=lookup`) | the same bench run passes; the map is not changed | the same bench run passes at 800 ps |
| static IR drop | 3% per rail at 1.25 times the peak-workload power, 2.4% at the measured power | 1.98% VDD, 2.21% VSS at 196.2 mW over the steady stream of the heaviest-draw workload (2.48% and 2.76% scaled to 1.25 times; `power-1`) | 1.98% VDD, 2.21% VSS at 196.5 mW over the same window | 2.10% VDD, 2.30% VSS at 205.4 mW over the same window at 800 ps, with the memory power at 800 ps |
| port registers | within 5% of the period (41.7 ps; 40 ps at 800 ps) of the mean arrival | 10.6 ps at SS | 10.6 ps at SS | 23.5 ps at SS, 20.4 at TT, 18.8 at FF |
| port buffers | a buffer at each port that switches | 0 ports without | 0 ports without | 0 ports without |
| SLVT share | at most 35% of cells | 18.5% of routed cells | 18.6% of routed cells | 22.7% of routed cells |
| utilization at RTL freeze | 62% | 62.1% on the floorplan, 65.0% routed | 62.1% on the floorplan of 1.0, 65.1% routed | the outline of 1.0; 64.3% placed, 66% routed |
| outline | 2:1, west to east | core 324.00 x 162.00 um, die 328.32 x 166.32 um (54,606 um2, goal 54,600 to 54,610) | unchanged (frozen) | unchanged (frozen) |
| signal layers | M1 to M7; M8 and M9 for power | signals on M2 to M7, none on M8 or M9 | the same; M8, M9 and V8 unchanged (frozen) | the same; M8, M9 and V8 unchanged (frozen), every other special wire equal to 1.0's |
| router and DRC violations | none | 0 and 0 (DRC on 113 of 561 windows in the run; about 393 with twelve more draws, `drc-2`) | 0 and 0 (DRC on the same 113 windows) | 0 and 0 (DRC on 113 windows in the run; about 351 with six more draws, `drc-3`) |
| LVS, equivalence | clean | pass (the kit has no LVS deck, so wiring was traced to the cells' pins); routed netlist equal to the RTL | pass; routed ECO netlist equal to the patched RTL and to its resynthesized netlist | pass; routed netlist equal to 1.1's RTL |
| scan | full scan, 16 chains | 22,346 scan flops in 16 chains of 1,396 or 1,397; shift simulation passes | the same chains; shift simulation passes | 22,346 scan flops in 16 chains of 1,396 or 1,397, stitched anew; shift simulation passes |
| size | about 80,000 placed cells | 93,759 synthesized cells, 111,663 placed, and 24 macros | 94,388 synthesized (patched RTL), 112,164 routed | 94,532 synthesized, 114,038 routed |
| coverage | 90% of lines and branches | 100% and 99.5% | 100% and 99.5% | 100% and 99.5% |
| mutants | caught, with survivors explained | 90% over all modules and in control (seed 1) | 90% and 90% (seed 1, no mutant drawn in the patched logic); 9 of 9 planted faults caught | 90% and 90% (seed 1); 15 of 15 planted faults caught |
| ECO goals | cells added at most 1,002, nets rerouted at most 2,954 | not an ECO | 501 and 1,477; none removed, resized or moved | not an ECO |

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
chain, the equivalence proof of the routed netlist against the RTL and the
sign-off command's early check on the placed DEF. For release 1.1 it then
runs the bench on the patched sources, the ECO stage through detailed
routing, and the equivalence proof of the routed ECO netlist against the
patched RTL. For release 1.2 it runs the grade's bench and coverage at 800
ps, the grade's flow through detailed routing, the flow's rules on its
placed and routed databases, the check of its special wiring against 1.0's,
the equivalence proof of its routed netlist against 1.1's RTL and the early
check on its placed DEF. `.ci/run` took 2,468 s (41 minutes) from a fresh
clone of commit `4ccb176` with an empty HOME and an empty build folder
(run `ci-4`), while a whole sign-off run and two DRC draws shared the
machine, and the flow's stages ran about twice as long as alone; the run
before the grade was added took 1,239 s alone (`ci-3`). Its routed DEFs of
1.0 and 1.1 kept their MD5s, and the grade's equalled that of the build
that `grade-2` signed off. On a machine with nothing else running it
is expected near the aim of 30 minutes, which has not been measured.

`make signoff` builds the three releases from the committed files to the
GDS and the hand-off views, checks that the routed DEFs of 1.0 and 1.1
keep their MD5s (93a62ac236751af7c7587611cc1260b7 and
d1e4e5842bee197adc6c9f41d7d408d9), runs the whole sign-off of each under
the release bars (`signoff/catalpa.toml`, `signoff/catalpa_eco.toml` and
`signoff/catalpa_1250.toml` with `--release`, which fails on any pending
item) one after the other, with the project's own checks on each routed
block (`make RELEASE=... own-checks`) beside them, and fails unless every
sign-off run ends SIGNOFF PASS and every check passes. `RELEASES=...` picks
some of the releases. For the two releases before the grade it took 125
minutes from a clean checkout on a machine with nothing else running
(`signoff-7`): both builds 5 minutes, the sign-off of 1.0 55 and that of
1.1 64, with the own checks inside the first. For the three releases it
took 213 minutes (`signoff-8`): the three builds 14 minutes, the sign-off
of 1.0 69 (beside four DRC draws), of 1.1 64 and of 1.2 65, with the own
checks of all three inside the first two. Each sign-off run holds up
to about 20 GB, so two side by side with the own checks ran out of the
machine's 48 GB (`signoff-6`).

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `gds`,
`views` (timing models of both modes at SS, TT and FF, abstract, netlists
for timing and LVS, constraints, parasitics of each corner and GDS under
`build/flow/results/views`), `check-views`, `check`, `check-stage`,
`targets`, `equiv`, `xcheck`, `scanshift`, `tree`, `image`, and for the
grade `special`. `RELEASE=1.1` or `RELEASE=1.2` gives the targets of those
releases, in `build/eco` and `build/grade`. Every result goes
under `build/`, which may be a link to a cache folder. A stage is redone
when the content of its inputs changes; at a fixed thread count the flow
gives the same DEF from a fresh checkout.

The project needs the sign-off command `signoff` (configured in `signoff/`),
the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD with its timer `sta`, Verilator, KLayout and
Python 3, with the ASAP7 kit of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Open items

Nothing is pending against the limits for any release, and
`signoff/pending` is empty.

What the bench of releases 1.1 and 1.2 does not yet test is listed in
`doc/verification.rst`:

- A program write over a load's word (the rewritten load) has never been
  seen to fail: the patched logic keeps no state across packets, and no
  fault of it was found that this test alone catches.
- Reset while every core runs loads fails only through the first program
  after it; the patched logic keeps nothing across reset.
- A reader of R10 after a lookup into R10 is checked only against the
  lookup bound of the specification, and the model makes only stores, not
  loads, to the stack wait for the header copy after a write of R10.
- The seed-1 draw of mutants holds none on a patched line; the planted
  faults (nine of 1.1, fifteen in the grade's configuration) stand in for
  mutants of the patched logic.
- The sign-off command's bench takes twelve runs at most, all used by 1.0,
  so the immediate case plays after the instruction case in one run
  (`+test=instructions +then=immediate`), and in the grade the cases of
  late lookup results and short resets after the overrun and reset cases.

What is left unchecked or rests on estimates:

- The DRC deck of the sign-off command ran on 113 of the die's 561 windows
  in each release run. On 1.0's layout twelve more draws brought it to
  about 393 (`drc-2`); on the grade's, six more draws brought it to about
  351 (`drc-3`); on 1.1's only the release run's 113 were checked. The
  draws favour windows with cells, and the windows over the memories hold
  only the wires above them.
- The memories' Liberty views carry internal power, and sign-off adds the
  specification's access power to it, so the memories draw 149.9 mW of the
  block's 196.2 mW at 833 ps and 155.7 mW of 205.4 mW in the grade. The
  specification says that the memory models carry no power; the grid was
  sized for the sum, and the drop figures are estimates.
- The timing models cannot carry the bound on `rst_n`, which ignores clock
  latency, so `make check-views` shows its setup without judging it, and
  the integration notes give its own delay.
- The grade's clock tree is about 39 ps longer than 1.0's at SS with the
  same tree settings, two levels deeper with more balancing buffers
  (`grade-1`); why its placement needs them was not traced, since no path
  group bound on it.
- The surviving mutants and the known gaps of the bench are listed in
  `doc/verification.rst`.
