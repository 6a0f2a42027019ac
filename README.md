# Onehunga-BF

**Release 1.3 is open.** At commit 9886955 the lane signs off with decap cells (lane run r14); top run r53, with decap cells and planned reset trees, meets timing but fails sign-off on beam_ready's port buffer; the discard-counter ECO does not close. See runs/release-1.3-status.rst and signoff/pending. Release 1.2 (below) stays buildable at d98af31.


Onehunga-BF is the beamformer of a 3D imaging sonar. For each frequency bin
it turns a 32 x 32 plane of complex element samples into a 32 x 32 grid of
near-field focused beams, by Bluestein chirp-z transforms along the rows and
then the columns. Four hardened lane partitions do the arithmetic in
lockstep; the top level holds the 20 shared SRAMs, the crossbar, the element
loader, the beam output, the pass sequencer and the AXI4-Lite registers. It
is built in IHP SG13G2 at 160 MHz, with an internal I/Q width of 14 bits.

![Routed top of run r51: four lanes, the band of 20 SRAMs in five face pairs, the channels and the centre gap](runs/onehunga_bf-layout.png)

The picture shows the merged GDS of top run r51 one level deep: the four
lanes (879.36 x 1,058.40 um), the SRAM band between them with its five
channels, and the centre gap that carries the clock spine and the lane
streams.

**Both levels are signed off, and the project's own checks pass.** The
lane and the top each give SIGNOFF PASS in sign-off (runs lane-full4 and
top-full8, recorded in `runs/signoff.csv`), with the release bars too
(lane-release2, top-release3). The own checks pass on the same layouts:
flat timing of both levels, the clock skew across both levels (0.369 ns
against 0.6 ns), the lane port budget table with no fault at either
corner, scan shift, the four-state check, the flow gate and the lanes'
supply vias. Nothing stands in `signoff/pending`. Release 1.2 is commit
d98af31; one `make signoff` from a clean clone gives these results and
`make handoff` then needs no arguments (runs/release-1.2.rst).

## Targets and results

Figures name the run that gave them; the runs are in `runs/runs.csv` and
their records in `runs/`. Lane figures are from sign-off run lane-full4 on
lane run r13, and top figures from sign-off run top-full8 on top run r51,
both built by the flow of commit d43f6cf, and from the project's own
checks on the same layouts (`make checks`).

| Target (slow corner, 1.08 V, 125 C, 5% OCV) | Specification | Lane | Top |
| --- | --- | --- | --- |
| setup slack at 6.25 ns | >= 0 | +0.074 ns | +0.018 ns |
| hold slack, slow and fast corners | >= 0 | +0.024 ns | +0.041 ns |
| control clock 12.5 ns, scan shift 40 ns | met | shift setup +15.4 ns | met in sign-off slack |
| element input 2.8 ns, beam output 3.1 ns, AXI 5.0 / 5.6 ns | in the SDC | - | met; port registers within sign-off's port skew |
| flat timing of both levels, both RC corners | >= 0 | - | setup +0.016 ns; hold +0.166 ns at slow, +0.072 ns at fast (own flat check) |
| clock skew across both levels | <= 0.6 ns | 0.124 ns in the lane | 0.369 ns at slow, 0.227 ns at fast (own flat check) |
| insertion delay to any flop or SRAM | <= 5.1 ns | 2.15 ns | 3.601 ns (own flat check) |
| lane port budgets (inputs 1.05 ns, outputs 1.00 ns of 6.06 ns), both corners | no fault | - | no fault; worst lane part 0.972 ns (`out_data`), worst top part 5.006 ns of 5.01 (`in_data`) |
| routing layers, grid | lane Metal1-4, grid Metal5 and TopMetal1; top up to Metal5, grid TopMetal1-2 | met (sign-off routing, grid) | met (sign-off routing, grid) |
| router and antenna violations | 0 | 0 and 0 | 0 and 0 |
| DRC and LVS of the GDS | clean | clean | clean |
| channel between lanes | <= 25 um | - | 4.80 um |
| static IR drop per rail | 3%, 1.5% a level | 0.077% (sign-off) | 0.122% (sign-off) |
| power at the workload | - | 44.0 mW | 217.0 mW (sign-off) |
| die area | <= 7.0 mm2 (lane 935,000 um2) | 930,715 um2 per lane | 6.995 mm2 (1,819.68 x 3,844.26 um) |
| throughput | one bin per 2,600 cycles | - | 2,236 cycles (bench workload) |
| cells | lane about 28,000, top about 22,000 | 28,167 synthesized | 22,699 synthesized, 39,244 routed |
| coverage | 90% of lines and branches | 100%, 100% | 100%, 99.9% |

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
  section 4). None of them lies late in r51.
- The `axi_rst_n` path to its synchronizer has a window of about 0.06 ns
  between setup at the slow corner (+0.016 ns flat, +0.018 ns in sign-off)
  and hold at the fast corner.
- The `in_data` top part is 5.006 ns of its 5.01 ns budget in r51.
- Not run: the kit's extra DRC rules and density rules at the top.

The four mutants that survive the top's mutation check and five that
survive the lane's change nothing at the ports, and `tb/README.rst` gives
the reason for each. Bins in test mode kill the lane's reset bypass
mutant, and the case high_exponents of test=corners the one survivor of
the top that showed at the ports.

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
