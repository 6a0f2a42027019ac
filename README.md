# Onehunga-BF

**Release 1.3 is open.** Figures below come from lane run r15 (flow of 96223db, signed off again on this build) and top run r64 (flow of e68d375), and are recorded at f41cea8. Both levels give SIGNOFF PASS with decap cells and the planned reset trees, and the own checks on top r64 all pass: the flat clock skew is 0.592 ns against 0.6 ns (r58: 0.804 ns). Open: the discard-counter ECO. Its latest layout (run e21, flow of d003852, on top r64) routes with no router or antenna violation, and sign-off passes its frozen, routing, antenna, electrical and clock checks, but it misses setup by 0.268 ns (see "Release 1.3" below); the rest of its sign-off was not run. The release bars and a clean-clone `make signoff` were not run. See runs/release-1.3-status.rst and signoff/pending. Release 1.2 stays buildable at d98af31.

Onehunga-BF is the beamformer of a 3D imaging sonar. For each frequency bin
it turns a 32 x 32 plane of complex element samples into a 32 x 32 grid of
near-field focused beams, by Bluestein chirp-z transforms along the rows and
then the columns. Four hardened lane partitions do the arithmetic in
lockstep; the top level holds the 20 shared SRAMs, the crossbar, the element
loader, the beam output, the pass sequencer and the AXI4-Lite registers. It
is built in IHP SG13G2 at 160 MHz, with an internal I/Q width of 14 bits.

![Routed top of run r64: four lanes, the band of 20 SRAMs in five face pairs, the channels and the centre gap](runs/onehunga_bf-layout.png)

The picture shows the merged GDS of top run r64 one level deep: the four
lanes (879.36 x 1,058.40 um), the SRAM band between them with its five
channels, and the centre gap that carries the clock spine and the lane
streams.

**Both levels sign off with decap cells and planned reset trees.** The
lane (run r15) and the top (run r64) each give SIGNOFF PASS in sign-off,
29 and 30 checks, recorded in `runs/signoff.csv`. The own checks on the
same layouts all pass: flat setup and hold in both modes, the clock skew
across both levels (0.592 ns at slow against 0.6 ns), the lane port
budget table with no fault, scan shift through all chains, the four-state
check, the flow gate and the lanes' supply vias. The release bars
(`signoff run --release`) were not run on these layouts.

## Targets and results

Figures name the run that gave them; the runs are in `runs/runs.csv` and
their records in `runs/`. Lane figures are from sign-off of lane run r15
(flow of commit 96223db, judged again on this build) and top figures from
sign-off of top run r64 (flow of commit e68d375), and from the project's
own checks on the same layouts (`make checks`).

| Target (slow corner, 1.08 V, 125 C, 5% OCV) | Specification | Lane | Top |
| --- | --- | --- | --- |
| setup slack at 6.25 ns | >= 0 | +0.072 ns | +0.038 ns |
| hold slack, slow and fast corners | >= 0 | +0.021 ns | +0.024 ns (scan shift, fast); +0.043 ns in function |
| control clock 12.5 ns, scan shift 40 ns | met | shift setup +15.4 ns | shift setup +15.9 ns |
| element input 2.8 ns, beam output 3.1 ns, AXI 5.0 / 5.6 ns | in the SDC | - | met; port skew 0.142 ns (sign-off) |
| flat timing of both levels, both RC corners | >= 0 | - | setup +0.018 ns; hold +0.169 ns at slow, +0.005 ns at fast in function, +0.003 ns in shift (own flat check) |
| clock skew across both levels | <= 0.6 ns | 0.119 ns in the lane | 0.592 ns at slow, 0.330 ns at fast (own flat check; r58: 0.804 ns) |
| insertion delay to any flop or SRAM | <= 5.1 ns | - | 3.934 ns at slow (own flat check) |
| lane port budgets (inputs 1.05 ns, outputs 1.00 ns of 6.06 ns), both corners | no fault | - | no fault over 1,216 lane pins |
| routing layers, grid | lane Metal1-4, grid Metal5 and TopMetal1; top up to Metal5, grid TopMetal1-2 | met (sign-off routing, grid) | met (sign-off routing, grid) |
| router and antenna violations | 0 | 0 and 0 | 0 and 0 |
| DRC and LVS of the GDS | clean | clean | clean |
| static IR drop per rail | 3%, 1.5% a level | 0.102% (sign-off) | 0.175% (sign-off) |
| power at the workload | - | 44.0 mW | 216.1 mW (sign-off) |
| decoupling | decap cells in free sites before detailed routing | 10,694 cells, 121,028 um2, 331.6 pF | 19,627 cells, 232,748 um2, 642.9 pF |
| reset distribution | planned tree from each synchronizer | - | core 156 cells, depth 5 to 8; control 75 cells, depth 4 to 6; recovery +2.595 ns, removal +0.217 ns (worst of both, sign-off of r64) |
| die area | <= 7.0 mm2 (lane 935,000 um2) | 930,715 um2 per lane | 6.995 mm2 (1,819.68 x 3,844.26 um) |
| throughput | one bin per 2,600 cycles | - | 2,236 cycles (bench workload) |
| cells | lane about 28,000, top about 22,000 | 28,167 synthesized | 22,634 synthesized, 38,817 placed |
| coverage | 90% of lines and branches | met (sign-off coverage) | met (sign-off coverage); patched RTL 100% of lines, 99.86% of branches |

Decap figures are from `runs/decap-capacitance.txt` (typical corner),
written again from the layouts of lane r15 and top r64; the reset trees'
cells and depths from `runs/onehunga_bf-reset-tree.rst`, section 5 (r64's
placement stage is byte for byte that of r58, where the trees are built).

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
  sequencer. Copies there cost the tree builder's skew on purpose
  (runs/onehunga_bf-gate-split.rst, section 4). From r64 on, the ECO
  rounds also move the late leaves inside such a gate's own tree
  (section 7 there). The flat skew is 0.592 ns against 0.6 ns, a margin
  of 8 ps, set by `u_control_regs.g_bin_word[0]` at 3.746 ns.
- The discard-counter ECO (below) is open.
- The flow gate (`make check-flow-gate`) orders a level's stage databases
  by their dates, while make redoes a stage by content. A stage that is
  rerun with equal content therefore reads as out of order. On this
  build, runs that were stopped had rewritten the top's floorplan, place
  and cts databases, byte for byte equal (cmp), and the lane's stages.
  The top's earlier copies of those three files were put back, and the
  lane's gate reports were written again, before the flow gate passed
  on r64. A gate that reads the stage stamps is not written.
- Not run: the kit's extra DRC rules and density rules at the top, the
  release bars (`signoff run --release`) and a clean-clone `make signoff`
  on the layouts of release 1.3.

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
sign-off PASS of lane r15 and top r64, whose flat clock skew across both
levels meets 0.6 ns now that the ECO rounds move the late leaves inside a
gate's own tree (`runs/onehunga_bf-gate-split.rst`, section 7); the patch,
bench runs and model of
the discard counters (`eco/discard_counters/`), reviewed in the design
review (DR-38 to DR-47, with the bench's open weaknesses in its section 3).

The ECO stage (`make onehunga_bf-discard`, `flow/eco.mk`,
`flow/onehunga_bf/functional_eco.tcl`) synthesizes the patched copy,
finds the changed cones (`scripts/eco_cones.py`), takes nets that the
routed base already computes, patches 36 of the 40 changed pins as a
select in front of their base net, places the new cells alone with every
start cell locked, joins the new registers to the clock, reset and scan
nets, repairs, routes the changed nets, and repairs again on its own
extraction (plan, section 12.1). The two synthesized netlists differ by
1,461 cells (937 added, 524 gone, buffers not counted), so the ECO's
sign-off bounds cells added and removed at 2,922. Runs e1 to e19 are
recorded in `runs/onehunga_bf-discard-eco.rst`.
Open: the ECO is not signed off. Sign-off last judged run e11 (commit
32d4ba9, on top r58). In that run the frozen check, equivalence with the
resynthesized patched RTL, placement, DRC, mutants, coverage and the goals
passed: 549 cells added, 25 removed, 0 resized, 0 moved, 4,852 nets
rerouted, and eco_cells 574 against 2,922. It failed routing, LVS,
antenna, electrical, clocks and slack. Runs e12 to e19 (e19 at commit
1d2e76f, on top r64) remove those causes one by one
(`runs/onehunga_bf-discard-eco.rst`, section 4):

- the new registers' clock, reset and scan pins are joined from their
  legal places, with new reset leaves where every leaf is full;
- base nets whose pins changed are timed on estimates, not on their old
  parasitics;
- the stage extracts its own routing and repairs on that extraction;
- macro pin nets are kept out of the scan stitches and tapped.

e12, e13, e19 and e21 route with no router or antenna violation. From
e20 on (`runs/onehunga_bf-discard-eco.rst`, section 5) a locked start
cell that reaches new cells far away drives them through a tap buffer
beside it, each new cell keeps to the channel between the SRAM rows of
the registers it feeds, start cells on late paths are sized where the
wider cell fits in place, the router is called without rip-up, and the
stage runs in two steps: edits to the first route, then the timing
rounds from the saved routed database. e21 reads -1.692 ns on its first
extraction and -0.254 ns after three timing rounds. Its worst path runs
from the core reset through the new gate eco_3 (sg13g2_o21ai_1, which has
no larger size), with 1.48 ns of delay into 0.116 pF. Three SRAM
byte-mask pins of u_kernel_store.g_bank[2] read 0.78 ns of slew against
0.6 ns, from a start buffer beside the new wires. e21 added 649 cells,
removed 25, resized 6 start cells in place and moved none, and rerouted
887 nets. A buffer after such gates (trial e21t) read -0.299 ns after one
round; its run through make (e22) was stopped. Sign-off judged e21 only
in part (runs/onehunga_bf-discard-eco.rst, section 6): lock, placement,
frozen, routing, antenna, electrical and clocks pass, and setup misses by
0.268 ns at 16 endpoints (hold +0.018 ns). DRC, LVS, the goals and the
rest were not run on it, nor the ECO's own checks and own equivalence
job. `signoff/pending`
gives each open check with the latest cause.

The rest of the ECO's work is in place:

- `make signoff-checks-eco` now writes its budget table beside its logs;
- `make handoff` takes the ECO'd top by default, and its manifest names
  the top it took, but it stops while the ECO has no sign-off run;
- `make onehunga_bf-discard-equiv` was last run on e11.

CI runs the patched bench (`make bench-discard`) but not the ECO stage or
its equivalence proof. The base top's build and checks alone took 50
minutes in the last CI run (3,022 s), against the 30-minute aim,
and the ECO stage takes about 110 minutes at eight threads with its
timing rounds (e21). Both are left to `make signoff`.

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
| discard-counter ECO on the routed base top | `make onehunga_bf-discard` (after `make onehunga_bf`); `make onehunga_bf-discard-routed` runs its first step alone |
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
