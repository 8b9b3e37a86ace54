# ARU: star-field attitude registration unit

The ARU takes the pixel stream of one optical head of a star tracker, finds the stars in
every frame, and measures the rotation between consecutive frames as a unit quaternion. It
is hardened as an IHP SG13G2 macro (level and top module `aru`) at 120 MHz, with eight SRAM
macros, and the chip places three instances side by side. Results leave on a record chain
that runs from the west edge to the east edge through every instance, and software
configures the unit over an AHB-Lite slave.

![Routed ARU macro, clock nets](runs/layout_routed.png)

The picture shows the clock nets of run 36, the signed-off build of release 1.3, over its
clock buffers, gate copies and registers, without fill: the L-shaped outline with the notch
for the sensor receiver in the south-west corner, the CM0/RL0 and CM1/RL1 rows of the
cluster band east of the notch, the SP/UV row above the chain corridor, and the HT and CC
macros on the north edge. The clock enters at the notch's inner corner, and the trunk runs
east from there along the corridor. `runs/layout_placed.png` shows run 36's placement with
the cells coloured by unit.

## Status

Release 1.3 is **signed off** at commit bf0b936 (tag `v1.3`): the RTL of release 1.1 with
the spot-count change and five repairs (`doc/release.rst`), laid out anew from synthesis in
run 36. Run 37, `make signoff` on run 36's database, gave SIGNOFF PASS at level `aru` (30
checks). Every own check passed in it except two, which passed on the same outputs after a
fix: `check-em` had run before the sign-off command wrote its currents, and the bad twin
model of `check-views-bad` raised a load point that the new twin load no longer reaches. Two items of the repairs stay open
and are listed in `doc/release.rst`: the input queue loses runs on some input that meets
the two conditions of the throughput rule but not its third, and long forward chains at a
frame's end can take registration past 40,000 cycles.

The RTL of this commit differs from release 1.3 in its cluster merge, and its layout has not
been signed off. Records hold the moments about the frame's origin and combine by addition,
merges follow union by rank, a run's walk passes a run of the previous line in one cycle and
reads the record of a touching one in one, a line end's sweep decides on a run a cycle and
follows no forward pointer, and the labels merged away return to the pool in one cycle. The
`frames` bench run holds the frames that release 1.3 lost runs on or registered too slowly:
a 2048 x 3 frame whose full middle row covers 250 single pixels, followed by 160 runs at the
limit of the run-density condition (99 runs lost on the RTL before), a 688 x 9 frame whose
last row builds a forward chain of 85 steps, and a 1040 x 9 frame of 127 merging runs in its
last row, and every bench run passes (runs 41 and 43). With the new merge the queue model
loses no run on the other frames of the front-end specification, nor on 1,579 random frames that
meet the throughput rule's first two conditions (run 43), and the registration worst case is
37,547 cycles at `STARS` = 32 for every frame within the specification's limits. The two
conditions alone still do not keep every input within the queue: lookups through merged
labels at a line's end cost two cycles a forward step, and a 2048 x 7 frame that meets both
conditions and ends a line with 236 such steps loses 2 runs in the queue model. Synthesis
gives 65,130 standard cells of the 66,000 allowed. Run 44 took this RTL from synthesis
through detailed routing without overflow or routing violation, and its repair ECO began at
-3.182 ns of setup slack; the ECO's first start stopped in an OpenROAD routing error, which
the ECO stage now avoids, and its second start had not ended when this commit was made. No
sign-off has run on the new layout.
`make signoff` on this commit builds the changed RTL from synthesis.

Releases 1.1 (commit f403b09, tag `v1.1`) and 1.3 (commit bf0b936, tag `v1.3`) stay signed
off and buildable, and `make signoff` signs each off from its own commit after the current
design. Release 1.2, the spot-count ECO, was not signed off
(6 DRC markers, run 34); its files stay in `eco/` outside the build and CI and run at commit
86d3727.

## RTL freeze

The RTL was frozen at commit 9cbc16f (the files under `rtl/`), synthesized with the settings
of commit 76e73ec, with `MAX_STARS` = 32. At 53% utilization the outline is an L with a
bounding box of 2558.40 x 1598.94 um (4.091 mm2), a notch of 767.52 x 642.60 um, and a die
area of 3.598 mm2 (run 15), and this bounding box is a limit of the specification from then
on. One change followed, with a reason from a report: commit 28ea1b1 gives every unit a
release stage behind the core reset synchronizer, because run 15 missed recovery by
0.464 ns on the single synchronizer output that fanned out over the die. Synthesis of the
changed RTL gives 59,694 standard cells, of them 10,502 flip-flops, and eight SRAMs, and the
outline is unchanged (run 17). A second change, commit 44bf8fd, registers the decode of
the fit's start value one stage earlier, because run 22's worst setup path ran through it,
and synthesis then gives 60,177 standard cells with 10,504 flip-flops (run 24). Later RTL
changes need a reason from a report, a review or a failing test. Release 1.3 changes the
RTL for the spot-count change and the repairs listed in `doc/release.rst`, each with the
bench run that fails before it (commits 4271bf7, a5a875f and 0b7cb25), and synthesis then
gives 63,662 standard cells with 15,182 flip-flops, in the same bounding box (run 36).

## Targets and measured results

The targets of the specification are listed below with the measured figure and the run
that gave it. Runs are recorded in `runs/`. Run 36 built release 1.3 with `make eco` from
synthesis, and run 37 is `make signoff` of commit 316b5c4 on run 36's database.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 120 MHz (8.333 ns) at the slow corner, 5% OCV, 250 ps setup uncertainty | met at +0.109 ns, with recovery (+5.184 ns) and the gating checks | run 37 |
| Hold | 50 ps uncertainty, also at the fast corner | met at every corner, +0.072 ns at the fast corner | run 37 |
| Fabric clock | 50 MHz, 600 ps setup uncertainty | met | run 37 |
| Scan shift | 25 MHz on both clocks | setup and hold met (+26.382 ns and +0.072 ns) | run 37 |
| Pixel rate | 2 pixels a cycle | 2.00 | bench `workload`, run 37 |
| Registration | within 40,000 cycles at `MAX_STARS` = 32, scaled by its square | 17,970 in the workload; worst case 37,547 at `STARS` = 32 and 23,199 at `STARS` = 24 for every frame within the limits of the front-end specification; frames that meet only the first two conditions of its throughput rule are not shown to stay within it | bench `workload`, run 43; model runs `python3 -m model.aru` and `python3 -m model.frontend` on the RTL of run 43 |
| Input throughput | nothing dropped under the front-end specification's throughput rule | no run dropped in the bench runs, among them a 2048 x 3 frame that meets only the rule's first two conditions; the queue model loses no run on the specification's frames or on 1,579 random frames that meet the first two conditions, but **not met** for every input of the two conditions alone: a 2048 x 7 frame with 236 forward steps at a line's end loses 2 runs | bench `frames`, run 43; `python3 -m model.frontend`, `python3 -m model.queue_search` |
| Results | bit-exact to the reference model | every bench run passes on the RTL, and `gatesim` passes on both netlists | run 37 |
| Standard cells | about 33,000 (estimate), 66,000 ceiling | 63,662 after synthesis for release 1.3 (15,182 flops); 65,130 for the RTL of this commit | runs 37 and 43 |
| Outline | L, 1.6:1 box, notch 30% x 40%, 53% utilization | 2558.40 x 1598.94 um, notch 767.52 x 642.60 um, the box of RTL freeze; the current netlist fills it to 60.9% at the floorplan and 71.1% placed | run 36 |
| Clock insertion and skew | under 2.7 ns and 0.6 ns at every corner | `core_clk` slow 2.083 ns and 0.312 ns; typical 1.391 ns and 0.272 ns; fast 0.984 ns and 0.231 ns; the trunk's 10 nets routed on their double-width rule | run 37 |
| Electrical | slew, capacitance and fanout within limits, port buffers | met at every corner in both modes, every port buffered; largest SRAM output load 62.1 fF against 64 fF | run 37 |
| Pins | chain on Metal3 at equal west and east offsets | held by `scripts/check_floorplan.py` on the placed and routed database | run 37 |
| Static IR drop | under 2% per rail | 0.058% on VDD, 0.044% on VSS | run 37 |
| Power | no target; workload activity at the signed-off period | 48.51 mW | run 37 |
| DRC, LVS, antennas | clean | the kit's DRC deck finds no marker (862 rules, 12,860 s; density not checked, the SRAMs are the kit's black boxes); LVS and antennas pass | run 37 |
| Liberty and LEF views | three corners, abstract with the notch | written by `make views` for modes `func` and `shift`, ports equal to the RTL top's | run 37 |
| Models within 3% | boundary timing at each corner | every arc in both modes at three corners: worst 0.02% at the SDC's loads, 0.03% at the twin's pin capacitance, 0.09% at 0.035 pF, 0.92% at 0.05 ns input slew | run 37 |
| Abutted pair | west-east hop closes from the models | setup 4.789 ns (slow), hold 0.278 ns (fast) | run 37 |

## Density

The macro is delivered without metal or active density fill. The flow's filler cells draw
no fill shapes and its density fill step is not enabled, because the chip's fill covers the
block together with the rest of the die and a fill of the block would be redone there. The
kit's density rules are therefore checked on the chip after its fill, not on the macro.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with wrappers for SRAMs, clock gates and synchronizers |
| `tb/` | self-checking testbench, and unit testbenches in `tb/unit/` |
| `model/` | bit-exact reference model in Python, scene generator and case writer |
| `tests/cases/` | testbench scripts written by `model/cases.py`, and bad inputs for the own checks |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts configuration and the project's hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, its common settings, the locked limits and open items |
| `eco/` | the functional ECO of release 1.2, kept outside the build and CI; it runs at commit 86d3727 |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table and run records |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD,
OpenROAD-flow-scripts (in `$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout and Python 3 with NumPy, with the IHP SG13G2 kit in `$PDK_ROOT`.

## Commands

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on `signoff/aru.toml`, the
unit testbenches, the bench runs with the bound assertions, the flow through global placement
with the constraint checks, the release edges of the core reset stages with their bad input,
`signoff run --early` on the placed database, and `scripts/check_floorplan.py`. Other
targets:

| Target | Does |
|---|---|
| `make unit` | the unit testbenches |
| `make assertions` | the 12 bench runs with the assertions of `tb/aru_assertions.sv` bound into the RTL |
| `make assertions-bad` | shows each assertion failing once on a copy of the RTL with a fault |
| `make synth`, `floorplan`, `place` | the flow up to that stage, in `build/flow` |
| `make place-report` | placed timing at the slow corner |
| `make cts`, `route`, `gds` | the flow on to those stages, with eight threads |
| `make eco` | the repair ECO on the routed database in five rounds, in `build/flow/results/ihp-sg13g2/aru/eco` |
| `make pictures` | the placement coloured by unit and the routed clock nets, reduced into `runs/` (needs ImageMagick) |
| `make signoff` | the flow to the repair ECO, then `signoff run` on `signoff/aru.toml` with the own checks and views, then the same for release 1.1 from commit f403b09 in `build/released/`; `RELEASED=` leaves release 1.1 out, and `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make views` | the hand-off views in `build/views` (LEF, Liberty of both modes at three corners, netlist, SPEF, SDC, pin order) |
| `make check-views`, `check-pair` | the models against the routed macro, and two abutted instances from the models |
| `make check-floorplan-bad` | shows the floorplan check failing on a damaged database |
| `make check-reset`, `check-reset-bad` | the release edge of the core reset synchronizer and of every release stage, on the RTL and the synthesized netlist, and the same check failing on a gate that closes too early |
| `make check-xprop`, `check-scan`, `check-clock`, `check-em`, `check-floorplan-final` | the own checks on the final database |
| `make check-own-bad`, `check-views-bad` | shows each own check failing once on a bad input |
| `python3 -m model.cases` | rewrites `tests/cases/*.mem` from the model |
| `python3 -m model.aru` | prints the worst case of registration at several N |
