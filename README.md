# Onehunga-BF

**Release 1.3 is closed.** Figures below come from lane run r15 (flow of 96223db, signed off again on this build) and top run r72 (flow of d5c503a), and are recorded at 576d43a. Both levels give SIGNOFF PASS (30 checks at the top), and the project's own checks all pass on the same layouts. The RTL carries the DISCARD_COUNT register and the four repairs of release 1.3: STATUS shows BUSY with a new P1_BIN, the transpose checks hold off across a short core reset, the clock divider clears synchronously, and the top lays no supply strap on Metal5. The release bars (`signoff run --release`) pass at both levels, a clean-clone `make signoff` gives SIGNOFF PASS at both levels and 8 of 8 own checks with the same top figures, and `make handoff` collects the views (runs/release-1.3-status.rst, section 4). The kit's extra DRC rules and density rules were not run at the top. See runs/release-1.3-repairs.rst; signoff/pending lists no open item. Release 1.2 stays buildable at d98af31.

Onehunga-BF is the beamformer of a 3D imaging sonar. For each frequency bin
it turns a 32 x 32 plane of complex element samples into a 32 x 32 grid of
near-field focused beams, by Bluestein chirp-z transforms along the rows and
then the columns. Four hardened lane partitions do the arithmetic in
lockstep; the top level holds the 20 shared SRAMs, the crossbar, the element
loader, the beam output, the pass sequencer and the AXI4-Lite registers. It
is built in IHP SG13G2 at 160 MHz, with an internal I/Q width of 14 bits.

![Routed top of run r72: four lanes, the band of 20 SRAMs in five face pairs, the channels and the centre gap](runs/onehunga_bf-layout.png)

The picture shows the merged GDS of top run r72 one level deep: the four
lanes (879.36 x 1,058.40 um), the SRAM band between them with its five
channels, and the centre gap that carries the clock spine and the lane
streams.

**Both levels sign off.** The lane (run r15) and the top (run r72) each
give SIGNOFF PASS in sign-off, 30 checks each, recorded in
`runs/signoff.csv`. The own checks on the same layouts all pass: flat
setup and hold in both modes, the clock skew across both levels
(0.518 ns at slow against 0.6 ns), the lane port budget table with no
fault, scan shift through all chains, the four-state check, the flow
gate, the lanes' supply vias, one reset source at every asynchronous pin
and the supply layers of each level's grid. The release bars
(`signoff run --release`) pass on these layouts at both levels.

## Targets and results

Figures name the run that gave them; the runs are in `runs/runs.csv` and
their records in `runs/`. Lane figures are from sign-off of lane run r15
(flow of commit 96223db, judged again on this build) and top figures from
sign-off of top run r72 (flow of commit d5c503a), and from the project's
own checks on the same layouts (`make checks`).

| Target (slow corner, 1.08 V, 125 C, 5% OCV) | Specification | Lane | Top |
| --- | --- | --- | --- |
| setup slack at 6.25 ns | >= 0 | +0.072 ns | +0.056 ns |
| hold slack, slow and fast corners | >= 0 | +0.021 ns | +0.041 ns in function, +0.050 ns in scan shift (both at fast) |
| control clock 12.5 ns, scan shift 40 ns | met | shift setup +15.4 ns | shift setup +16.381 ns, hold +0.050 ns (flow) |
| element input 2.8 ns, beam output 3.1 ns, AXI 5.0 / 5.6 ns | in the SDC | - | met; port skew 0.301 ns (sign-off) |
| flat timing of both levels, both RC corners | >= 0 | - | setup +0.131 ns; hold +0.091 ns at slow, +0.035 ns at fast in function; shift hold +0.050 ns at fast (own flat check) |
| clock skew across both levels | <= 0.6 ns | 0.119 ns in the lane | 0.518 ns at slow, 0.292 ns at fast (own flat check) |
| insertion delay to any flop or SRAM | <= 5.1 ns | - | 3.800 ns at slow (own flat check) |
| lane port budgets (inputs 1.05 ns, outputs 1.00 ns of 6.06 ns), both corners | no fault | - | no fault over 1,216 lane pins |
| routing layers | lane Metal1-4; top signals up to Metal5 | met (sign-off routing) | met (sign-off routing) |
| grid layers | lane Metal5 and TopMetal1; top TopMetal1 and TopMetal2 | met (own grid-layer check; Metal1 rails) | met: no supply wire on Metal2 to Metal5, 4,481 via patches (own grid-layer check); every SRAM supply pin joined (flow gate) |
| router and antenna violations | 0 | 0 and 0 | 0 and 0 |
| DRC and LVS of the GDS | clean | clean | clean |
| static IR drop per rail | 3%, 1.5% a level | 0.102% (sign-off) | 0.131% (sign-off) |
| power at the workload | - | 44.0 mW | 218.0 mW (sign-off) |
| decoupling | decap cells in free sites before detailed routing | 10,694 cells, 121,028 um2, 331.7 pF | 16,775 cells, 197,298 um2, 544.3 pF |
| reset distribution | planned tree from each synchronizer | - | core 155 cells, depth 6 to 9; control 82 cells, depth 4 to 6; recovery +2.811 ns, removal +0.361 ns (worst of both, sign-off) |
| asynchronous set and clear | one reset source each (design rule) | 5,555 pins | 7,025 pins (own reset-source check) |
| die area | <= 7.0 mm2 (lane 935,000 um2) | 930,715 um2 per lane | 6.995 mm2 (1,819.68 x 3,844.26 um) |
| throughput | one bin per 2,600 cycles | - | 2,236 cycles (bench workload) |
| cells | lane about 28,000, top about 22,000 | 28,167 synthesized | 23,129 synthesized, 39,615 placed |
| coverage | 90% of lines and branches | met (sign-off coverage) | met (sign-off coverage) |

Decap figures are from `runs/decap-capacitance.txt` (typical corner),
written again from the layouts of lane r15 and top r72; the reset trees'
cells and depths from the placement log of top r72 (its placement is
that of r67, where the trees are built).

## Status

Closed: the datasheet, interface description, integration notes and design
review, the latter with reviews of the floorplan and clock plan, of the
ECO's clock gate moves and of the clock gate copies and lane budgets; the
bit-accurate model and its cases; the whole RTL at full size, with the
DISCARD_COUNT register and the repairs of release 1.3 (last RTL change at
commit 97add1e); the self-checking bench, with coverage and mutants
checked in CI and an assertion that no beam buffer read past entry 8
reaches the outputs; constraints by mode at both levels; the Tcl flow of
both levels to GDS; full sign-off at both levels (SIGNOFF PASS); the
top's die inside 7.0 mm2 and its DRC clean, by a planned clock tree whose
nets do not cross the SRAM rows (runs/onehunga_bf-clock-plan.rst); gated
trees of the beam output and the transpose buffer kept inside one channel
by copies of their clock gates (runs/onehunga_bf-gate-split.rst); the lane
port budgets, written from the path structure (runs/lane-boundary.rst,
section 11); lane timing views from the extraction of each view's own RC
corner, each written in a session of its own; the lane's equivalence
proof register by register (runs/lane-equivalence.rst); scan shift
through all 20 chains, the four-state reset check, the flow gate, the
lanes' supply vias, the reset sources of asynchronous pins and the grid
layers; `make signoff` with one verdict line a level and one for the own
checks; the hand-off views (`make handoff`, no arguments needed after
`make signoff`).

Release 1.3 (runs/release-1.3-repairs.rst): decap cells before detailed
routing at both levels; planned trees for both synchronized resets
(runs/onehunga_bf-reset-tree.rst); the DISCARD_COUNT register (interface,
sections 3 and 8) in the RTL and bench; and four repairs, each with a
case or check that failed before it and passes after it:

- STATUS: `status_busy` rises at the launch of P1 with P1_BIN (bench
  test=status_start, behind test=table_writes);
- checks of the transpose buffer and its slices that look back with
  `$past` wait until their whole window lies after a core reset (bench
  test=short_resets, behind test=registers);
- the clock divider's phase register has no asynchronous clear from the
  two resets; it clears synchronously, with `ctl_phase` and the gate
  enable masked from the first cycle of the hold (`make
  check-reset-clears`, and test=registers for the mask);
- the top lays no supply strap on Metal5: the SRAMs' Metal4 supply pins
  are joined by stacked vias to the TopMetal2 straps, with six more VDD
  straps along the SRAM periphery bands that the pitch misses (`make
  check-grid-layers`, and the flow gate for the joined pins).

The discard-counter ECO of the routed top is no longer needed, since the
RTL carries the counters. Its stage, patch, scripts and sign-off
configuration (`flow/eco.mk`, `eco/discard_counters/`,
`signoff/onehunga_bf-discard.toml`) stay in the tree, outside the build
and CI, and run at commit 8ec6b06; its runs e1 to e22 are recorded in
`runs/onehunga_bf-discard-eco.rst`.

Open:

- Sign-off's RTL check of the lane still leaves 547 compare points (the
  multipliers' product and result registers) to 20,000 random cycles. The
  project's own equivalence proof covers them (runs/lane-equivalence.rst),
  so they rest on that proof and not on sign-off's.
- The copies of clock gates leave 16 of the 133 gates with registers on
  both sides of an SRAM row: the clock divider's gate, the twelve `ctl_clk`
  gates, the element feed's unpack gate and two gates of the pass
  sequencer (runs/onehunga_bf-gate-split.rst, section 4).
- The six VDD straps along the SRAM periphery bands are added when the
  grid is built again ahead of global routing, so the placer and the
  tree builder do not see the Metal5 pads of their vias over the SRAMs.
  Laid on the floorplan, such a change moved the placement and gave a
  tree 0.9 ns deeper (trial r69, runs/release-1.3-repairs.rst, section 5).
- The flow gate orders a level's stage databases by their dates, while
  make redoes a stage by content, so a stage rerun with equal content
  reads as out of order. On this build it passed as built. A gate that
  reads the stage stamps is not written.
- Not run: the kit's extra DRC rules and density rules at the top
  (sign-off leaves them out of a release over 10,000 cells).

The four mutants that survive the top's mutation check and five that
survive the lane's change nothing at the ports, and `tb/README.rst` gives
the reason for each. Bins in test mode kill the lane's reset bypass
mutant, and the case high_exponents of test=corners the one survivor of
the top that showed at the ports.

## Using the repository

| What | Command |
| --- | --- |
| test command (CI) | `make ci` (run by `.ci/run`) |
| bench on the RTL through sign-off | `make bench` |
| lane to GDS and views | `make lane` |
| top to GDS | `make onehunga_bf` |
| picture of the top | `make onehunga_bf-picture` |
| the project's own checks | `make checks` |
| one reset source at each asynchronous set and clear; supply layers of each level's grid | `make check-reset-clears`, `make check-grid-layers` (both in `make checks`) |
| nets across each SRAM row against its tracks | `make row-crossings` |
| every level from nothing, sign-off and the own checks, one verdict line each | `make signoff` (`make signoff-summary` prints the lines again) |
| the clock tree ahead of routing: gates across SRAM rows, flat skew at the tree and global route | `make onehunga_bf-tree` |
| hand-off views and manifest, after `make signoff` | `make handoff` |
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
| `eco/` | the discard-counter ECO's patches and cases, which run at commit 8ec6b06 |
