# ARU: star-field attitude registration unit

The ARU takes the pixel stream of one optical head of a star tracker, finds the stars in
every frame, and measures the rotation between consecutive frames as a unit quaternion. It
is hardened as an IHP SG13G2 macro (level and top module `aru`) at 120 MHz, with eight SRAM
macros, and the chip places three instances side by side. Results leave on a record chain
that runs from the west edge to the east edge through every instance, and software
configures the unit over an AHB-Lite slave.

![Placed ARU macro](runs/layout_placed.png)

The L-shaped outline, the notch for the sensor receiver in the south-west corner, the two
SRAM rows of the cluster band east of the notch, the chain corridor, and the SP/UV and HT/CC
rows of the upper band are visible in the picture (run 09).

## Status

The design is **not signed off**. The RTL is complete at full size and passes its testbench
and the mutant and coverage bars. The flow runs through global placement on the designed
floorplan, where the placed setup WNS at the slow corner is -0.185 ns, within 5% of the
period (run 09). A first pass to GDS and a sign-off run were made on the RTL from before the
timing rework (run 12): routing, antennas, LVS, grid, macros and equivalence passed there, and
timing, electrical limits, the clock tree and DRC are open. The open items are listed in
`signoff/pending`. There is one hardened level, `aru`, so no flat timing across a hierarchy
is needed.

## Targets and measured results

The targets of the specification are listed below with the latest measured figure and the
run that gave it. Runs are recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 120 MHz (8.333 ns) at slow corner, 5% OCV, 250 ps setup uncertainty | placed setup WNS -0.185 ns, TNS -0.245 ns | run 09 |
| Fabric clock | 50 MHz, 600 ps setup uncertainty | met at placement | run 09 |
| Scan shift | 25 MHz on both clocks | setup met, hold -0.44 ns after routing (older RTL) | run 12 |
| Pixel rate | 2 pixels a cycle | 2.00 | bench `workload` |
| Registration | within 40,000 cycles at N = 32 | 17,906 in the workload, 37,226 worst case | bench `workload`, specification |
| Results | bit-exact to the reference model | 9 of 9 runs pass | bench |
| Standard cells | about 33,000 (estimate), 66,000 ceiling | 61,254 after synthesis (10,493 flops), without ABC's buffers | run 09 |
| Outline | L, 1.6:1 box, notch 30% x 40%, 53% utilization | 2564.64 x 1602.72 um box, 52.9% at the floorplan, 56.9% placed | run 09 |
| Clock insertion and skew | under 2.7 ns and 0.6 ns | 3.26 ns insertion, 1.13 ns skew after routing, own tree | run 12 |
| Pins | chain on Metal3 at equal west and east offsets | held by `scripts/check_floorplan.py` | run 09 |
| Static IR drop | under 2% per rail | not computed: no workload on run 12's older netlist | run 12 |
| DRC, LVS, antennas | clean | LVS and antennas pass, router DRC 0, kit DRC not finished | run 12 |
| Liberty and LEF views, 3% model match, abutted pair | | not built | |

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
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table and run records |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD,
OpenROAD-flow-scripts (in `$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout and Python 3 with NumPy, with the IHP SG13G2 kit in `$PDK_ROOT`.

## Commands

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/aru.toml --only lock,design,bench,coverage,mutants`, the unit
testbenches, the flow through global placement with the constraint checks, `signoff run --early` on the placed
database, and `scripts/check_floorplan.py`. Other targets:

| Target | Does |
|---|---|
| `make unit` | the unit testbenches |
| `make synth`, `floorplan`, `place` | the flow up to that stage, in `build/flow` |
| `make place-report` | placed timing at the slow corner |
| `make cts`, `route`, `gds` | the flow on to those stages |
| `make signoff` | the flow to GDS, `signoff run signoff/aru.toml` and the own checks |
| `make check-floorplan-bad` | shows the floorplan check failing on a damaged database |
| `make check-xprop`, `check-scan`, `check-clock`, `check-em`, `check-own-bad` | the own checks |
| `python3 -m model.cases` | rewrites `tests/cases/*.mem` from the model |
