# Onehunga-BF

Onehunga-BF is the beamformer of a 3D imaging sonar. For each frequency bin
it turns a 32 x 32 plane of complex element samples into a 32 x 32 grid of
near-field focused beams, by Bluestein chirp-z transforms along the rows and
then the columns. Four hardened lane partitions do the arithmetic in
lockstep; the top level holds the 20 shared SRAMs, the crossbar, the element
loader, the beam output, the pass sequencer and the AXI4-Lite registers. It
is built in IHP SG13G2 at 160 MHz, with an internal I/Q width of 14 bits.

![Routed top of run r42: four lanes, the band of 20 SRAMs in five face pairs, the channels and the centre gap](runs/onehunga_bf-layout.png)

The picture shows the merged GDS of top run r42 one level deep: the four
lanes (879.36 x 1,054.62 um), the SRAM band between them with its five
channels, and the centre gap that carries the clock spine and the lane
streams.

**Both levels are signed off.** The lane and the top each give SIGNOFF PASS
in sign-off (runs lane-full3 and top-full7, recorded in
`runs/signoff.csv`), with the release bars too (lane-release,
top-release2). Release 1.1 is commit d144331, whose `make signoff` from a
clean clone gives these figures (runs/release-1.1.rst). The
project's own checks pass on the same layouts, the clock skew across both
levels (0.542 ns against 0.6 ns) and the flat timing included, except the
lane port budgets, which stand in `signoff/pending` with 60 faults at the
slow corner.

## Targets and results

Figures name the run that gave them; the runs are in `runs/runs.csv` and
their records in `runs/`. Lane figures are from sign-off run lane-full3 on
lane run lane-r10 (lane RTL and flow unchanged since commit 904790b; the
abstract's supply pins since commit f63eb2a). Top figures are from sign-off
run top-full7 on top run r42 (flow of commit 44f20fd), and from the
project's own checks on the same layouts (`make checks`).

| Target (slow corner, 1.08 V, 125 C, 5% OCV) | Specification | Lane | Top |
| --- | --- | --- | --- |
| setup slack at 6.25 ns | >= 0 | +0.037 ns | +0.010 ns |
| hold slack, slow and fast corners | >= 0 | +0.052 ns | +0.038 ns |
| control clock 12.5 ns, scan shift 40 ns | met | shift setup +16.3 ns | met in sign-off slack |
| element input 2.8 ns, beam output 3.1 ns, AXI 5.0 / 5.6 ns | in the SDC | - | met; port registers within sign-off's port skew |
| flat timing of both levels, both RC corners | >= 0 | - | setup +0.054 ns; hold +0.082 ns at slow, +0.028 ns at fast (own flat check) |
| clock skew across both levels | <= 0.6 ns | 0.095 ns in the lane | 0.542 ns at slow, 0.320 ns at fast (own flat check) |
| insertion delay to any flop or SRAM | <= 5.1 ns | 2.21 ns | 3.758 ns (own flat check) |
| lane port budgets (lane part 1.0 ns, sum 6.06 ns), both corners | no fault | - | 60 faults at slow, worst lane part 1.111 ns; none at fast: open |
| routing layers, grid | lane Metal1-4, grid Metal5 and TopMetal1; top up to Metal5, grid TopMetal1-2 | met (sign-off routing, grid) | met (sign-off routing, grid) |
| router and antenna violations | 0 | 0 and 0 | 0 and 0 |
| DRC and LVS of the GDS | clean | clean | clean |
| channel between lanes | <= 25 um | - | 4.80 um |
| static IR drop per rail | 3%, 1.5% a level | 0.079% (sign-off) | 0.156% VSS, 0.136% VDD (sign-off) |
| power at the workload | - | 44.0 mW | 222.7 mW (sign-off) |
| die area | <= 7.0 mm2 (lane 935,000 um2) | 927,395 um2 per lane | 6.988 mm2 (1,819.68 x 3,840.48 um) |
| throughput | one bin per 2,600 cycles | - | 2,236 cycles (bench workload) |
| cells | lane about 28,000, top about 22,000 | 28,157 synthesized | 22,672 synthesized, 39,974 routed |
| coverage | 90% of lines and branches | 100%, 100% | 100%, 99.9% |

## Status

Closed: the datasheet, interface description, integration notes and design
review, the latter with reviews of the floorplan and clock plan and of the
ECO's clock gate moves; the bit-accurate model and its cases; the whole
RTL at full size, frozen at commit bd58ab4; the self-checking bench, with
coverage and mutants checked in CI and an assertion that no beam buffer
read past entry 8 reaches the outputs; constraints by mode at both levels;
the Tcl flow of both levels to GDS in about 10 minutes; full sign-off at
both levels (SIGNOFF PASS); the top's die inside 7.0 mm2 and its DRC
clean, by a planned clock tree whose nets do not cross the SRAM rows and by
channels whose edge rows turn their P-well to the SRAMs
(runs/onehunga_bf-clock-plan.rst); the clock skew and flat timing across
both levels, by ECO rounds that hang the clock gates whose trees cross an
SRAM row higher in their branch (runs/onehunga_bf-clock-gates.rst);
buffers on the top's side of every lane pin (runs/lane-boundary.rst); the
lane budget table at both corners; a count of the nets across each SRAM
row against its tracks (runs/onehunga_bf-row-crossings.rst); scan shift
through all 20 chains, the four-state reset check, the flow gate and the
lanes' supply vias; the hand-off views (`make handoff`).

Open:

- Lane port budgets, 60 faults at the slow corner and none at the fast,
  the worst lane part 1.111 ns against 1.0 ns (`signoff/pending`). The
  lane part takes the early-to-late spread of the top's tree to the lane
  pin, 0.10 ns at the slow corner, and four attempts are recorded in
  runs/lane-boundary.rst.
- The lanes' timing views take the router's own nominal extraction at all
  three corners. Views per RC corner from sign-off's extractor moved the
  lane's clock tree paths by about 5 ps, and the top's flow on them gave
  top run r38, whose gated trees spread too far for the skew (0.822 ns).
  The top's result is that sensitive to small changes upstream, since the
  tree builder draws the gated trees across an SRAM row on an estimate
  that does not see the detour.
- Not run: the kit's extra DRC rules and density rules at the top.

The four mutants that survive sign-off's mutation check change nothing at
the ports, and `tb/README.rst` gives the reason for each. The case
high_exponents of test=corners kills the one survivor that did show at
the ports.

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
| every level from nothing, and sign-off | `make signoff` |
| hand-off views and manifest | `make handoff` |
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
