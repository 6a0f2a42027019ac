# Onehunga-BF

Onehunga-BF is the beamformer of a 3D imaging sonar. For each frequency bin
it turns a 32 x 32 plane of complex element samples into a 32 x 32 grid of
near-field focused beams, by Bluestein chirp-z transforms along the rows and
then the columns. Four hardened lane partitions do the arithmetic in
lockstep; the top level holds the 20 shared SRAMs, the crossbar, the element
loader, the beam output, the pass sequencer and the AXI4-Lite registers. It
is built in IHP SG13G2 at 160 MHz, with an internal I/Q width of 14 bits.

![Top level as routed in run r22, lanes as abstracts](runs/onehunga_bf-layout.png)

**The design is not signed off.** The lane partition passes every sign-off
check (SIGNOFF PASS, run lane-r10). The top level passes 28 of sign-off's
checks, timing and clocks in both modes at every corner among them, and
stands at SIGNOFF OPEN (run top-full3): its DRC fails one N-well spacing
rule at the 20 SRAM edges and its die is over the specification's area.
These and the own checks' misses stand in `signoff/pending`.

## Targets and results

Figures name the run that gave them; the runs are in `runs/runs.csv` and
their records in `runs/`. Lane figures are from the full sign-off run
lane-r10, on the lane RTL and flow of commit 904790b, which are unchanged
at the commit below. Top figures are from the full sign-off run of top run
r22 (commit eb6d368; sign-off run top-full3 at commit 7b5e484, recorded in
`runs/signoff.csv`) and the project's own checks on the same layout.

| Target (slow corner, 1.08 V, 125 C, 5% OCV) | Specification | Lane | Top |
| --- | --- | --- | --- |
| setup slack at 6.25 ns | >= 0 | +0.037 ns | +0.046 ns |
| hold slack, slow and fast corners | >= 0 | +0.052 ns | +0.055 ns |
| recovery and removal | >= 0 | met | met |
| control clock 12.5 ns, scan shift 40 ns | met | shift setup +16.3 ns | shift setup +16.3 ns, hold +0.055 ns |
| element input 2.8 ns, beam output 3.1 ns, AXI 5.0 / 5.6 ns | in the SDC | - | met; port registers within 0.34 ns of the mean clock |
| flat timing of both levels | >= 0 | - | setup +0.054 ns; hold -0.050 ns at slow on axi_rst_n: open |
| clock skew across both levels | <= 0.6 ns | 0.095 ns in the lane | 1.918 ns (own flat check): open |
| insertion delay to any flop or SRAM | <= 5.1 ns | 2.21 ns | 5.209 ns late (own flat check): open |
| lane starting utilization | 66% | 66.7% at the floorplan | - |
| routing layers, grid | lane Metal1-4, grid Metal5 and TopMetal1; top up to Metal5, grid TopMetal1-2 | met (sign-off routing, grid) | met (sign-off routing, grid) |
| router and antenna violations | 0 | 0 and 0 | 0 and 0 |
| DRC and LVS of the GDS | clean | clean | LVS clean; DRC 20 NW.b1 markers: open |
| channel between lanes | <= 25 um | - | 24.96 um |
| static IR drop per rail | 3%, 1.5% a level | 0.079% (sign-off) | 0.098% (sign-off) |
| die area | <= 7.0 mm2 | 0.927 mm2 per lane | 7.46 mm2: open |
| throughput | one bin per 2,600 cycles | - | 2,236 cycles (bench workload) |
| cells | lane about 28,000, top about 22,000 | 28,157 synthesized | 22,672 synthesized, 42,855 placed |
| coverage | 90% of lines and branches | 100%, 100% | 100%, 99.9% |

## Status

Closed: the datasheet, interface description, integration notes and design
review; the bit-accurate model and its cases; the whole RTL at full size,
frozen at commit bd58ab4 (below); the self-checking bench, with coverage
and mutants checked in CI; constraints by mode at both levels; the Tcl
flow of both levels to GDS, with the top repaired on sign-off's own
extraction; the lane's full sign-off (SIGNOFF PASS); the top's timing,
clocks, power, IR, LVS, gate-level simulation and equivalence in sign-off;
the routed top's proof against the RTL (12 s); scan shift through all 20
chains and the four-state reset check.

Open, each with its figure in `signoff/pending`: the top's die area
(7.46 mm2; a 6.996 mm2 floorplan routes but does not close timing, run
r23); the N-well spacing at the SRAM edges (a larger SRAM clearance clears
it, run r24, but that run's tree failed port skew); the flat hold of the
control reset input, the clock skew and insertion across both levels, the
lane port budgets, and the flow reports that the CI gate needs. The
surviving mutants are listed in `tb/README.rst`.

RTL freeze: the RTL is frozen at commit bd58ab4. Its last changes came
from sign-off's reports (the transpose hold registers, for the RTL check)
and are in runs/onehunga_bf-eco.rst. A later RTL change needs a reason from
a report, a review or a failing test.

## Using the repository

| What | Command |
| --- | --- |
| test command (CI) | `make ci` (run by `.ci/run`) |
| bench on the RTL through sign-off | `make bench` |
| lane to GDS and views | `make lane` |
| top to GDS | `make onehunga_bf` |
| the project's own checks | `make checks` |
| every level from nothing, and sign-off | `make signoff` |
| reference model check and cases | `python3 model/check_model.py`, `python3 model/make_cases.py --check` |

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, and the synthesis, place-and-route, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), with the
IHP SG13G2 kit in `$PDK_ROOT` and OpenROAD's platform files in `$FLOW_HOME`.
`build/` holds every result and is never committed.

| Folder | Content |
| --- | --- |
| `doc/` | datasheet (`plan.rst`), interface, integration notes, design review, lane port budgets |
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tests/cases/` | bit-accurate reference model and the cases it writes |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/`, `Makefile` | Tcl layout flow and the project's own checks |
| `tools/` | everything specific to the four tools |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `runs/` | run table and records |
