# catalpa

`catalpa` is the packet-program engine of a DPU: four dual-issue eBPF
interpreter cores that share one hash-map lookup engine, built as one flat
ASAP7 block with 24 SRAM macros. It was first signed off for 833 ps
(1.2 GHz) at SS, 0.63 V, 100 C, and its current release is a 1.25 GHz
grade (800 ps) in the same outline, pins and grid, which serves both
slots of the chip.
It takes one 120-byte header every 16 cycles on a 512-bit west stream, runs
the program that the header names, and sends the rewritten header with its
verdict out of the east stream exactly 80 cycles after it entered.

![placed block](doc/catalpa_1250_placed.png)

The picture shows the placed block of release 1.2.1 (run `mend-layout`):
from west to east the ingress, cores 0 and 2 with their memory columns,
the map engine's four key-over-value columns, cores 1 and 3, and the
egress. `doc/catalpa_1250_routed.png` shows it routed, and
`doc/catalpa_placed.png` and `doc/catalpa_routed.png` show release 1.0
(run `route-7`), whose memories and pins stand in the same places.

## Status

| Release | Commit | Sign-off run | What changed |
|---|---|---|---|
| 1.0 | `14929be` | `signoff-5`; repeated in `signoff-7` and `signoff-8` | first release |
| 1.1 | `9840512` | `signoff-7`; repeated in `signoff-8` | the 64-bit immediate load (opcode 0x18) as a functional ECO on the routed database of 1.0 |
| 1.2 | `e2392cf` | `signoff-8` | the 1.25 GHz grade: 1.1's RTL synthesized, placed and routed anew at 800 ps in 1.0's outline, pins, macro places and grid |
| 1.2.1 | `80f2558` | `signoff-9`: SIGNOFF PASS under the release bars, every own check passed | the grade with two mends of its RTL, laid out anew |

Release 1.2.1 is signed off and is the release to use. Releases 1.0, 1.1
and 1.2 were signed off (last in `signoff-8`, at commit `e2392cf`) but
carry two defects that 1.2.1 mends:

- A lookup result of an ended packet held back a lane 1 ALU instruction,
  a call of `ktime` among them, of the next packet on its core, so under
  load a program could lose issue cycles, and one planned to its last
  issue cycle could overrun, depending on the packet before it.
- Two latency assertions of the map engine fired after a reset low at one
  to three clock edges with lookups in flight, and stopped a simulation.
  The logic was right.

`make signoff`, run once from a clean checkout of commit `80f2558` with an
empty build folder and an empty HOME (run `signoff-9`,
`runs/signoff-9.rst`), rebuilt release 1.0's layout, from which the grade
takes its floorplan, and release 1.2.1 from the committed files and ended

    PASS release 1.0 routed DEF: MD5 93a62ac236751af7c7587611cc1260b7
    own checks of release 1.2: every check passed
    SIGNOFF PASS catalpa_1250: 31 passed; not applicable: antenna, rebuilt, levels
    make signoff: every step passed

The sign-off command ran under its release bars, in both modes at SS, TT
and FF, with nothing pending (`signoff/pending` is empty). The project's
own checks (the flow's rules on the routed database, floorplan and scan
rules, layout targets, the shift through every chain, the four-state
check, the equivalence of the routed netlist, the tree report, the check
of the timing models and the check of the special wiring against 1.0's)
passed. The repository holds no tag; releases are named by commit in the
table above. `make signoff` no longer rebuilds releases 1.1 and 1.2: the
ECO stage of 1.1 (`flow/catalpa/eco.tcl`, configuration
`signoff/catalpa_eco.toml`) stays in the tree and still builds with
`make RELEASE=1.1`, outside `make signoff` and CI, and all three earlier
releases build and sign off at commit `e2392cf`.

Release 1.2.1 is built by `make RELEASE=1.2 gds views` in `build/grade`.
Its sources are the frozen RTL, model, bench and cases with the patches of
release 1.1 in `eco/` and those of the grade in `grade/`, among them
`grade/rtl.patch` with the two mends; its constraints at 800 ps are its own
(`constraints/catalpa_1250_*`), and so are its stage scripts
(`flow/catalpa_1250`), whose settings are those of 1.0. Its floorplan reads
the outline, the 24 macro places, the pin channels and the 1,065 pins from
release 1.0's routed DEF and builds 1.0's grid and bumps with 1.0's
scripts. Its sign-off configuration `signoff/catalpa_1250.toml` includes
the grade's locked limits and holds ports, pins, pin order, outline and
the M8, M9 and V8 layers equal to 1.0, and `make RELEASE=1.2 special`
holds every other special wire and via equal to 1.0's. Its whole sign-off
run `grade-3`, with `--record`, wrote the record row that the release run
compared against. Seventeen planted faults (nine of 1.1, six for the
grade's bench and two of the mends) are each caught.

The RTL of 1.0 is frozen at commit `1385f88`. The outline for the frozen
netlist (commit `a37ac07`) is a core of 324.00 x 162.00 um in a die of
328.32 x 166.32 um, 2:1 west to east, which the scanned netlist fills to
62.1% (cells, taps and macros over the core).

| Target | Limit | 1.2.1 (`signoff-9`) |
|---|---|---|
| clock at SS, 0.63 V, 100 C | 800 ps for the grade (833 ps for the block), setup uncertainty 25 ps, hold 10 ps | func: setup +45.2 ps at SS, hold +0.44 ps at FF; shift: setup +2,678 ps, hold +0.44 ps at FF |
| latency west to east | exactly 80 cycles | 80 to 80 |
| header interval | 16 cycles | 16 |
| first-bucket hit | within 10 cycles of leaving the core | 6 cycles by the map's latency assertion; 8 cycles from lookup to dependent issue, bound 12 (bench `test=lookup`) |
| static IR drop | 3% per rail at 1.25 times the peak-workload power, 2.4% at the measured power | 2.06% VDD, 2.27% VSS at 205.4 mW over the steady stream of the heaviest-draw workload, with the memory power at 800 ps |
| port registers | within 5% of the period (40 ps) of the mean arrival | 14.2 ps at SS, 15.0 at TT, 15.4 at FF |
| port buffers | a buffer at each port that switches | 0 ports without |
| SLVT share | at most 35% of cells | 25.8% of routed cells |
| utilization at RTL freeze | 62% | 62.1% on the floorplan of 1.0; 64.6% placed, 66.0% routed |
| outline | 2:1, west to east | core 324.00 x 162.00 um, die 328.32 x 166.32 um (54,606 um2), frozen to 1.0's |
| signal layers | M1 to M7; M8 and M9 for power | signals on M2 to M7; M8, M9 and V8 unchanged (frozen), every other special wire equal to 1.0's |
| router and DRC violations | none | 0 and 0 (DRC on 113 of 561 windows in the run, and four more draws of 113 on the same layout, `drc-4`) |
| LVS, equivalence | clean | pass (the kit has no LVS deck, so wiring was traced to the cells' pins); routed netlist equal to the RTL with the mends |
| scan | full scan, 16 chains | 22,474 scan flops in 16 chains of 1,404 or 1,405; shift simulation passes |
| size | about 80,000 placed cells | 95,164 synthesized cells, 114,965 routed, and 24 macros |
| coverage | 90% of lines and branches | 100% (970 of 970) and 99.5% (388 of 390) |
| mutants | caught, with survivors explained | 90% over all modules and 90% in control (seed 1); 17 of 17 planted faults caught |

The figures of releases 1.0 to 1.2 are in `runs/signoff-5.rst`,
`runs/signoff-7.rst` and `runs/signoff-8.rst`. The memories' Liberty has a
typical view only, and their power is the specification's figure on top
of Liberty's, so the memory paths, the power and the IR drop are
estimates. Four cores give about 95,000 synthesized cells against the
planned 80,000, because each core needs about 21,500 rather than 15,000
(two full ALUs, a multiply-divide and a four-port register file); four
cores are kept because the locked header interval of 16 cycles needs
them. `signoff/catalpa2.limits.toml` holds the locked limits of a two-core
derivative, `catalpa2`, which is not built.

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
`coverage`, `mutants`) of release 1.0, the flow of 1.0 at full size
through detailed routing, the check of the placed and routed databases
against the flow's rules (unmatched constraints, unconstrained points,
negative slack, illegal macros, unconnected supplies, unrouted nets,
router violations), the floorplan and scan check, the layout targets, a
shift through every scan chain, the equivalence proof of the routed
netlist against the RTL and the sign-off command's early check on the
placed DEF. For release 1.2.1 it then runs the grade's bench and coverage
at 800 ps, the grade's flow through detailed routing, the flow's rules on
its placed and routed databases, the check of its special wiring against
1.0's, the equivalence proof of its routed netlist against the mended RTL
and the early check on its placed DEF. `.ci/run` took 2,991 s (50 minutes) from a fresh clone of commit
`6af2363` with an empty HOME and an empty build folder (run `ci-5`), while
a whole sign-off run shared the machine, and rebuilt the routed DEFs of
1.0 and 1.2.1 byte for byte. It has not been timed alone; the aim is 30
minutes.

`make signoff` builds release 1.0's layout and release 1.2.1 from the
committed files to the GDS and the hand-off views, checks that the routed
DEF of 1.0 keeps its MD5 (93a62ac236751af7c7587611cc1260b7), runs the
whole sign-off of 1.2.1 under the release bars
(`signoff/catalpa_1250.toml` with `--release`, which fails on any pending
item), with the project's own checks on its routed block (`make
RELEASE=1.2 own-checks`) beside it, and fails unless the sign-off run ends
SIGNOFF PASS and every check passes. For release 1.2.1 it took 93 minutes from a clean
checkout (`signoff-9`): both builds and the views 9 minutes and the
sign-off 84, with the own checks inside it, beside four DRC draws. A sign-off run holds up
to about 20 GB, so two side by side with the own checks ran out of the
machine's 48 GB (`signoff-6`).

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `gds`,
`views` (timing models of both modes at SS, TT and FF, abstract, netlists
for timing and LVS, constraints, parasitics of each corner and GDS under
`build/grade/flow/results/views` for the grade), `check-views`, `check`,
`check-stage`, `targets`, `equiv`, `xcheck`, `scanshift`, `tree`, `image`,
and for the grade `special`. `RELEASE=1.2` gives the targets of release
1.2.1, in `build/grade`; without it they act on release 1.0 in
`build/flow`, and `RELEASE=1.1` on the ECO in `build/eco`. Every result
goes under `build/`, which may be a link to a cache folder. A stage is
redone when the content of its inputs changes; at a fixed thread count the
flow gives the same DEF from a fresh checkout.

The project needs the sign-off command `signoff` (configured in `signoff/`),
the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD with its timer `sta`, Verilator, KLayout and
Python 3, with the ASAP7 kit of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Open items

Nothing is pending against the limits, and `signoff/pending` is empty.

What the bench does not yet test is listed in `doc/verification.rst`:

- A program write over a load's word (the rewritten load) has never been
  seen to fail: the patched logic of 1.1 keeps no state across packets,
  and no fault of it was found that this test alone catches.
- Reset while every core runs loads fails only through the first program
  after it; the patched logic keeps nothing across reset.
- A reader of R10 after a lookup into R10 is checked only against the
  lookup bound of the specification, and the model makes only stores, not
  loads, to the stack wait for the header copy after a write of R10.
- The case of late lookup results has a leader that exits 2 cycles inside
  the model's late bound, so a design that stalls lookups longer under
  load would fail it for that reason; only 4 of the 60 short resets of
  its companion case were seen to fire the unmended assertion.
- The sign-off command's bench takes twelve runs at most, all used by 1.0,
  so three cases play after another in one run (`+then=`), and a second
  case is skipped when the first stops after ten errors. The bench keeps
  at most 512 labels and 64 windows that it does not judge, and the case
  generator does not check either limit.
- The seed-1 draw of mutants holds none on a line of the mends or of 1.1's
  patch; the planted faults (seventeen in the grade's configuration) stand
  in for mutants of the patched logic.

What is left unchecked or rests on estimates:

- The DRC deck of the sign-off command ran on 113 of the die's 561
  windows in the release run, and on four more draws of 113 on the same
  layout (`drc-4`), all clean. How many windows the five share was not
  counted, and the windows that no draw reached were not checked. The
  windows over the memories hold only the wires above them.
- The memories' Liberty views carry internal power, and sign-off adds the
  specification's access power to it, so the memories draw 155.5 mW of
  the grade's 205.4 mW. The specification says that the memory models
  carry no power; the grid was sized for the sum, and the drop figures are
  estimates.
- The timing models cannot carry the bound on `rst_n`, which ignores clock
  latency, so `make check-views` shows its setup without judging it, and
  the integration notes give its own delay.
- Hold at FF has +0.44 ps of margin, on a scan path from core 1 into
  core 3.
- The surviving mutants and the known gaps of the bench are listed in
  `doc/verification.rst`.
