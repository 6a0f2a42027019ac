# Onehunga-BF

Onehunga-BF is the beamformer of a 3D imaging sonar. For each frequency bin
it turns a 32 x 32 plane of complex element samples into a 32 x 32 grid of
near-field focused beams, by Bluestein chirp-z transforms along the rows and
then the columns. Four hardened lane partitions do the arithmetic in
lockstep; the top level holds the 20 shared SRAMs, the crossbar, the element
loader, the beam output, the pass sequencer and the AXI4-Lite registers. It
is built in IHP SG13G2 at 160 MHz, with an internal I/Q width of 14 bits.

![Top level as routed in run r12, lanes as abstracts](runs/onehunga_bf-layout.png)

**The design is not signed off.** The lane partition passes every sign-off
check (run lane-r9). The top level is routed but not yet signed off, and its
die is over the specification's area; the open items stand in
`signoff/pending`.

## Targets and results

Figures name the run that gave them; the runs are in `runs/runs.csv` and
their records in `runs/`. Lane figures are from the full sign-off run
lane-r9 (commit 904790b). Top figures are from sign-off's layout checks
on the top as CI builds it at commit d227058 (flow run r12), and the
bench figures from the bench on the same commit.

| Target (slow corner, 1.08 V, 125 C, 5% OCV) | Specification | Lane | Top |
| --- | --- | --- | --- |
| setup slack at 6.25 ns | >= 0 | +0.037 ns | -0.730 ns, 31 ends: open |
| hold slack, slow and fast corners | >= 0 | +0.052 ns | -0.120 ns at fast, 22 ends: open |
| recovery and removal | >= 0 | met | -0.092 ns recovery, 12 ends: open |
| control clock 12.5 ns, scan shift 40 ns | met | shift setup +16.4 ns | shift setup met, shift hold as func hold |
| element input 2.8 ns, beam output 3.1 ns, AXI 5.0 / 5.6 ns | in the SDC | - | in the SDC; SDC and constraint checks pass (CI early run) |
| clock skew across both levels | <= 0.6 ns | 0.095 ns in the lane | 1.58 ns on an earlier layout (own flat check): open |
| insertion delay to any flop or SRAM | <= 5.1 ns | 2.21 ns | 4.66 ns latest register (flow, r12) |
| lane starting utilization | 66% | 66.7% at the floorplan | - |
| routing layers, grid | lane Metal1-4, grid Metal5 and TopMetal1; top up to Metal5, grid TopMetal1-2 | met (sign-off routing, grid) | met (sign-off routing, grid; floorplan check) |
| router and antenna violations | 0 | 0 and 0 | 0 and 0 |
| channel between lanes | <= 25 um | - | 24.96 um |
| static IR drop per rail | 3%, 1.5% a level | 0.079% (sign-off) | 0.51% VDD, 0.33% VSS, own cells (flow, r12) |
| die area | <= 7.0 mm2 | 0.927 mm2 per lane | 7.46 mm2: open |
| throughput | one bin per 2,600 cycles | - | 2,236 cycles (bench workload) |
| cells | lane about 28,000, top about 22,000 | 28,157 synthesized | 22,838 synthesized |

## Status

Closed: the datasheet, interface description, integration notes and design
review; the bit-accurate model and its cases; the whole RTL at full size;
the self-checking bench (twelve runs, 100% line and branch coverage with
the listed exclusions, 28 of 30 and 15 of 20 mutants caught); constraints by
mode at both levels; the Tcl flow of both levels to GDS; the lane's full
sign-off (SIGNOFF PASS); the project's own checks (flat timing, lane port
budgets, scan shift through all 20 chains, four-state reset check,
floorplan and scan targets).

Open, each with its figure in `signoff/pending`: the top's die area and
its setup, hold and recovery misses; the flat timing, clock skew and lane
port budgets across both levels, which were last run on an earlier
layout; and the flow reports that the CI gate would need. The top's full
sign-off run (gate-level simulation, power, IR, DRC and LVS of the merged
GDS) has not been run. The seven surviving mutants are listed in
`tb/README.rst`. The RTL is not frozen yet.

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
