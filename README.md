# Onehunga-BF

**Release 1.3 is open.** Figures below come from the runs of commit 043e407 (lane run r15, top run r58) and are recorded at e839518. Both levels give SIGNOFF PASS with decap cells and the planned reset trees, and the router now keeps every port buffer. Open: the flat clock skew of top r58 (0.804 ns against 0.6 ns, own flat check) and the discard-counter ECO, whose latest layout (run e11) passes sign-off's frozen and equivalence checks but fails routing, antenna, electrical, clock and slack checks. See "Release 1.3" below, runs/release-1.3-status.rst and signoff/pending. Release 1.2 stays buildable at d98af31.

Onehunga-BF is the beamformer of a 3D imaging sonar. For each frequency bin
it turns a 32 x 32 plane of complex element samples into a 32 x 32 grid of
near-field focused beams, by Bluestein chirp-z transforms along the rows and
then the columns. Four hardened lane partitions do the arithmetic in
lockstep; the top level holds the 20 shared SRAMs, the crossbar, the element
loader, the beam output, the pass sequencer and the AXI4-Lite registers. It
is built in IHP SG13G2 at 160 MHz, with an internal I/Q width of 14 bits.

![Routed top of run r58: four lanes, the band of 20 SRAMs in five face pairs, the channels and the centre gap](runs/onehunga_bf-layout.png)

The picture shows the merged GDS of top run r58 one level deep: the four
lanes (879.36 x 1,058.40 um), the SRAM band between them with its five
channels, and the centre gap that carries the clock spine and the lane
streams.

**Both levels sign off with decap cells and planned reset trees.** The
lane (run r15) and the top (run r58) each give SIGNOFF PASS in sign-off,
30 checks each, recorded in `runs/signoff.csv`. The own checks on the same
layouts pass except the flat clock skew: flat setup and hold in both
modes, the lane port budget table with no fault, scan shift through all
chains, the four-state check, the flow gate and the lanes' supply vias
pass, while the skew across both levels is 0.804 ns at the slow corner
against 0.6 ns (`signoff/pending`, row flat-timing). The release bars
(`signoff run --release`) were not run on these layouts.

## Targets and results

Figures name the run that gave them; the runs are in `runs/runs.csv` and
their records in `runs/`. Lane figures are from sign-off of lane run r15
and top figures from sign-off of top run r58, both built by the flow of
commit 043e407, and from the project's own checks on the same layouts
(`make checks`).

| Target (slow corner, 1.08 V, 125 C, 5% OCV) | Specification | Lane | Top |
| --- | --- | --- | --- |
| setup slack at 6.25 ns | >= 0 | +0.072 ns | +0.039 ns |
| hold slack, slow and fast corners | >= 0 | +0.021 ns | +0.011 ns (scan shift, fast); +0.044 ns in function |
| control clock 12.5 ns, scan shift 40 ns | met | shift setup +15.4 ns | shift setup +15.9 ns |
| element input 2.8 ns, beam output 3.1 ns, AXI 5.0 / 5.6 ns | in the SDC | - | met; port skew 0.173 ns (sign-off) |
| flat timing of both levels, both RC corners | >= 0 | - | setup +0.057 ns; hold +0.107 ns at slow, +0.044 ns at fast in function, +0.018 ns in shift (own flat check) |
| clock skew across both levels | <= 0.6 ns | 0.119 ns in the lane | **0.804 ns at slow** (open), 0.505 ns at fast (own flat check) |
| insertion delay to any flop or SRAM | <= 5.1 ns | - | 4.156 ns at slow (own flat check) |
| lane port budgets (inputs 1.05 ns, outputs 1.00 ns of 6.06 ns), both corners | no fault | - | no fault over 1,216 lane pins |
| routing layers, grid | lane Metal1-4, grid Metal5 and TopMetal1; top up to Metal5, grid TopMetal1-2 | met (sign-off routing, grid) | met (sign-off routing, grid) |
| router and antenna violations | 0 | 0 and 0 | 0 and 0 |
| DRC and LVS of the GDS | clean | clean | clean |
| static IR drop per rail | 3%, 1.5% a level | 0.102% (sign-off) | 0.174% (sign-off) |
| power at the workload | - | 44.0 mW | 215.9 mW (sign-off) |
| decoupling | decap cells in free sites before detailed routing | 10,694 cells, 121,028 um2, 331.6 pF | 19,627 cells, 232,748 um2, 642.9 pF |
| reset distribution | planned tree from each synchronizer | - | core 156 cells, depth 5 to 8; control 75 cells, depth 4 to 6; recovery +2.604 ns, removal +0.216 ns (worst of both) |
| die area | <= 7.0 mm2 (lane 935,000 um2) | 930,715 um2 per lane | 6.995 mm2 (1,819.68 x 3,844.26 um) |
| throughput | one bin per 2,600 cycles | - | 2,236 cycles (bench workload) |
| cells | lane about 28,000, top about 22,000 | 28,167 synthesized | 22,634 synthesized, 38,761 placed |
| coverage | 90% of lines and branches | met (sign-off coverage) | met (sign-off coverage); patched RTL 100% of lines, 99.86% of branches |

Decap figures are from the route stage's reports and the capacitance from
`runs/decap-capacitance.txt` (typical corner); reset tree figures from
`runs/onehunga_bf-reset-tree.rst`, section 5.

## Status

Closed: the datasheet, interface description, integration notes and design
review, the latter with reviews of the floorplan and clock plan, of the
ECO's clock gate moves and of the clock gate copies and lane budgets; the
bit-accurate model and its cases; the whole RTL at full size, frozen at
commit bd58ab4; the self-checking bench, with coverage and mutants checked
in CI and an assertion that no beam buffer read past entry 8 reaches the
outputs; constraints by mode at both levels; the Tcl flow of both levels to
GDS in about 10 minutes; full sign-off at both levels (SIGNOFF PASS); the
top's die inside 7.0 mm2 and its DRC clean, by a planned clock tree whose
nets do not cross the SRAM rows (runs/onehunga_bf-clock-plan.rst); gated
trees of the beam output and the transpose buffer kept inside one channel
by copies of their clock gates, so that the ECO rounds move no gate, and
the lanes' clock pins brought to the top's mean in the ECO rounds
(runs/onehunga_bf-gate-split.rst); the lane port budgets, written from the
path structure and met with the lane's spare port padding removed
(runs/lane-boundary.rst, section 11); lane timing views from the
extraction of each view's own RC corner; the lane's equivalence proof
register by register, the 548 multiplier registers that sign-off's RTL
check leaves to random cycles included (runs/lane-equivalence.rst); scan
shift through all 20 chains, the four-state reset check, the flow gate and
the lanes' supply vias; `make signoff` with one verdict line a level and
one for the own checks; the hand-off views (`make handoff`, no arguments
needed after `make signoff`).

Open:

- Sign-off's RTL check of the lane still leaves 547 compare points (the
  multipliers' product and result registers) to 20,000 random cycles. The
  project's own equivalence proof covers them (runs/lane-equivalence.rst),
  so they rest on that proof and not on sign-off's.
- The copies of clock gates leave 16 of the 133 gates with registers on
  both sides of an SRAM row: the clock divider's gate, the twelve `ctl_clk`
  gates, the element feed's unpack gate and two gates of the pass
  sequencer. Copies there
  cost the tree builder's skew on purpose (runs/onehunga_bf-gate-split.rst,
  section 4). In r58 one of them, the data path gate of
  `u_pass_sequencer.u_coefficients`, reaches its registers between 3.296
  and 3.958 ns at the slow corner, which takes the flat skew to 0.804 ns
  against 0.6 ns. The ECO rounds already hang it from its channel's node,
  the highest level of its branch; a copy per channel or a rebalance of
  its own subtree is the next step. Open in `signoff/pending`.
- The discard-counter ECO (below) is open.
- `make signoff-checks-eco` writes the ECO top's budget table over
  `doc/lane_budgets.rst`, which holds the base top's (r58); the check
  needs an output path of its own.
- Not run: the kit's extra DRC rules and density rules at the top, and the
  release bars (`signoff run --release`) on the layouts of release 1.3.

The four mutants that survive the top's mutation check and five that
survive the lane's change nothing at the ports, and `tb/README.rst` gives
the reason for each. Bins in test mode kill the lane's reset bypass
mutant, and the case high_exponents of test=corners the one survivor of
the top that showed at the ports.

## Release 1.3

Release 1.3 adds decoupling capacitance at both levels, planned trees for
both synchronized resets, and the DISCARD_COUNT register (interface,
sections 3 and 8) as a functional ECO on the routed top (plan, section
12). Closed: decap cells before detailed routing at both levels, DRC clean
in sign-off (`runs/decap-capacitance.txt`); the reset trees
(`runs/onehunga_bf-reset-tree.rst`); the port buffers, which the router
keeps by its own setting (`tools/README.rst`); the last ECO round's
repair in scan shift, which mends the control interface's input hold;
sign-off PASS of lane r15 and top r58; the patch, bench runs and model of
the discard counters (`eco/discard_counters/`), reviewed in the design
review (DR-38 to DR-47, with the bench's open weaknesses in its section 3).

The ECO stage (`make onehunga_bf-discard`, `flow/eco.mk`,
`flow/onehunga_bf/functional_eco.tcl`) synthesizes the patched copy,
finds the changed cones (`scripts/eco_cones.py`), takes nets that the
routed base already computes, patches 36 of the 40 changed pins as a
select in front of their base net, places the new cells alone with every
start cell locked, repairs, and routes the changed nets. The two
synthesized netlists differ by 1,461 cells (937 added, 524 gone, buffers
not counted), so the ECO's sign-off bounds cells added and removed at
2,922. Runs e1 to e10 are recorded in `runs/onehunga_bf-discard-eco.rst`.
Open: the ECO is not signed off. Its latest layout, run e11 at commit
32d4ba9, adds 549 cells and removes 25 (25 in the frozen exceptions,
written by `make onehunga_bf-discard-except`), moves no start cell, and
loses 638 decap cells (21.2 pF). In sign-off with
`signoff/onehunga_bf-discard.toml`, the frozen check, equivalence with the
resynthesized patched RTL, placement, the bench, crossings, power and
constraints, DRC, mutants on the patched RTL and the goals pass (frozen
figures: 549 cells added, 25 removed, 0 resized, 0 moved, 4,852 nets
rerouted; eco_cells 574 against 2,922), and the project's own equivalence job proves the ECO
netlist equal to the patched RTL (`make onehunga_bf-discard-equiv`, 18 s).
It fails routing and LVS (4 router shorts on one net; DRC passes), antennas (2 nets),
electrical and clock slew (new registers on clock and reset leaves chosen
before the placer moved them up to 400 um), and slack (setup -3.113 ns,
scan hold -0.471 ns on sign-off's extraction, where the stage's own report
on the base's parasitics read +0.04 ns). Each stands in `signoff/pending`
with its cause and next step. The own checks on the ECO's top (`make
signoff-checks-eco`) pass scan shift through all 20 chains, the
four-state check, the budget table, the flow gate and the supply vias,
and fail flat timing (setup -3.100 ns, hold -0.472 ns, skew 1.500 ns at
slow). `make handoff` still hands off the base top.

CI runs the patched bench (`make bench-discard`) but not the ECO stage or
its equivalence proof: the base top's build and checks already take about
29 minutes of CI's 30-minute aim, so both are left to `make signoff`.

RTL freeze: the RTL is frozen at commit bd58ab4. A later RTL change needs
a reason from a report, a review or a failing test.

## Using the repository

| What | Command |
| --- | --- |
| test command (CI) | `make ci` (run by `.ci/run`) |
| bench on the RTL through sign-off | `make bench` |
| lane to GDS and views | `make lane` |
| top to GDS | `make onehunga_bf` |
| picture of the top | `make onehunga_bf-picture` |
| the project's own checks | `make checks` |
| nets across each SRAM row against its tracks | `make row-crossings` |
| every level from nothing, sign-off and the own checks, one verdict line each | `make signoff` (`make signoff-summary` prints the lines again) |
| the clock tree ahead of routing: gates across SRAM rows, flat skew at the tree and global route | `make onehunga_bf-tree` |
| hand-off views and manifest, after `make signoff` | `make handoff` |
| patched bench of the discard counters | `make bench-discard` |
| discard-counter ECO on the routed base top | `make onehunga_bf-discard` (after `make onehunga_bf`) |
| the ECO's removed cells against its frozen exceptions | `make check-eco-except` (`make onehunga_bf-discard-except` writes them) |
| reference model check and cases | `python3 model/check_model.py`, `python3 model/make_cases.py --check` |

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, and the synthesis, place-and-route, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), with the
IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD's platform files in `$FLOW_HOME`
and KLayout's Python module in `$PYTHON_EXE` for the picture. `build/`
holds every result and is never committed.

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
