# Mirpur-JD

Mirpur-JD is the uplink joint-detection solver of a TD-SCDMA base-station
baseband chip, implemented as one flat block in IHP SG13G2 at 125 MHz. The
chip uses it with four sweep lanes (`jd_solver_lanes4`): one block of
3,280.32 x 2,071.44 um (6.795 mm2) with 14 SRAM macros that serves the eight
carrier-sectors of the site. For each burst it forms the block-Toeplitz
correlation system from the combined code and channel responses of eight
antennas, loads its diagonal, and solves the 352 unknowns of each data field
with four Gauss-Seidel sweeps. The soft symbols of the final sweep leave on a
48-bit output link. The block also carries the chip's 193-bit downlink bus
through two register stages. Each block is delivered in two revisions: the
base revision and rev B (`jd_solver_lanes4_revb`), a change order applied as
an ECO on the routed database. The base revision carries spare cells, and
rev B is made on them in metal alone, so a chip can cut its base masks before
the change is approved. The same RTL built with two lanes
(`jd_solver`, `jd_solver_revb`, 4.559 mm2, eight macros, four
carrier-sectors) was released first and stays signed off.

![Placed layout of jd_solver_lanes4](doc/layout_lanes4.jpg)

The picture shows the placed four-lane block (north corners: response
buffers; between them the input unit, correlator and reciprocal unit; east and
west edges: each lane's coefficient banks and, lower in its band, its iterate
store, with lanes 0 and 1 in the upper band and 2 and 3 in the lower; south
band: output unit, register port and the pass-through). It is made by
`make picture LEVEL=jd_solver_lanes4`, and both pictures come from the
`make signoff` run of commit f443689. The two-lane block's picture is
`doc/layout.jpg`.

## Status

Release 2.0 (commit 7b9c8fd) is the released block. Since then the base
revision carries spare cells at both lane counts and rev B is made on them in
metal alone (specification, sections "Spare cells" and "Rev B in metal").
The register port ignores address bits [1:0], and the input unit counts a run
of payload beats outside a record once in DROPS (run record "Port mends and new
layouts"); that RTL has one flop more than release 2.0's, so every level is
laid out again from the same floorplan, grid and flow (the two-lane pins
frozen, the four-lane pins placed again), and rev B is made on the new base
in metal alone. The release bars have not run on this state.

`make signoff SIGNOFF_ARGS=--record` ran on commit f443689 from a fresh
clone with an empty build folder (10,086 s, the last fifteen minutes beside a CI run), which also renewed
sign-off's record of figures (`runs/signoff.csv`), since new layouts move
area, power and slack at every level. Sign-off passed at all four levels:

| level | `make signoff` of commit f443689 |
| --- | --- |
| `jd_solver` | SIGNOFF PASS, 29 checks (record written) |
| `jd_solver_revb` | SIGNOFF PASS, 30 checks (record written) |
| `jd_solver_lanes4` | SIGNOFF PASS, 29 checks (record written) |
| `jd_solver_lanes4_revb` | SIGNOFF PASS, 30 checks (record written) |

Every own check of the run passed at both lane counts: the worst-path
summary against sign-off's slack, the spare check on both revisions, the mask
XOR, scan shift through all 16 chains of both revisions with a cut chain
caught, the reset simulation, the LANES = 3 and 4 runs, the equivalence
check of the routed netlists and of rev B against its patched RTL, the
floorplan and utilization, clock skew, current density, and the strict
antenna deck on the GDS of all four levels (run record "Port mends and new
layouts").

CI (`.ci/run`, fresh clone of commit a9a879e, empty HOME, alone on the
machine) passed both lane counts in 1,034 s.

Rev B adds, removes, moves and resizes no cell at either lane count
(sign-off's frozen figures and goals), keeps `base_layers` and `placement`,
and changes only Metal2 to Metal5 and Via1 to Via4 (`make mask-xor`). The
table below comes from that run and from `make clock-skew`, `make
utilization` and `make check-spares` in it.

| target | specification | four lanes (`jd_solver_lanes4`) | two lanes (`jd_solver`) |
| --- | --- | --- | --- |
| core clock, slow corner, 5% OCV, 3% setup uncertainty | 8.0 ns | +0.561 ns setup slack (func, slow); +3.22 ns at fast | +0.691 ns setup slack (func, slow); +3.20 ns at fast |
| hold, slow and fast corners, 50 ps uncertainty | >= 0 | +0.054 ns (fast); +0.125 ns at slow | +0.080 ns (fast); +0.142 ns at slow |
| register port clock | 20.0 ns, asynchronous | met in both modes | met in both modes |
| scan shift | 40 ns, 16 chains | +5.68 ns setup, +0.054 ns hold; all 16 chains flush, rev B too | +5.48 ns, +0.080 ns; all 16 chains flush, rev B too |
| carrier-sectors served | 8 for the site | 8 | 4 |
| lane field | at most 34,500 cycles | 33,125 | 33,125 |
| correlator timeslot | at most 17,000 cycles | 16,632 | 16,632 |
| subframe (3 timeslots) | at most 625,000 cycles | 465,374 (24 carrier-sectors) | 431,258 (12) |
| instances | about 100,000 | 134,866 synthesized, 175,134 placed (no fill) | 81,752 synthesized, 103,548 placed |
| die | under 7 mm2, about 1.6:1 | 3,280.32 x 2,071.44 um, 6.795 mm2, 1.584:1 | 2,686.08 x 1,697.22 um, 4.559 mm2, 1.583:1 |
| starting utilization | 60% | 59.8% | 52.8% in release 1.0's frozen outline |
| spare cells (with ties) | for a metal-only change | 2,323: 4 write-back groups of 138, 161 reserve groups of 11; 21,468 um2, 0.31 uW typical leakage | 1,596: 2 groups of 138, 120 of 11; 14,747 um2, 0.21 uW |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 | Metal2 to Metal5 |
| static IR drop | 3% per rail | 0.57% (6.80 mV) | 0.38% (4.59 mV) |
| power on the workload (typical) | for the chip | 140.0 mW | 81.7 mW |
| full scan and clock gating | required | 27,213 scan flops in 16 chains | 16,862 in 16 chains |
| DRC, LVS, antennas | clean | 0 markers, LVS clean, no antenna violation, strict deck clean; the kit's extra rules not run on this layout | 0 markers (the kit's extra rules too), LVS clean, no antenna violation, strict deck clean |
| clock insertion and skew (slow) | for the chip | mean 1.938 ns, skew 0.298 ns | mean 1.919 ns, skew 0.273 ns |
| bench | coverage and mutant bars | 98.8% lines, 97.4% branches; mutants 93% all, 95% control | 98.8% lines, 97.4% branches; mutants 93% all, 85% control |
| rev B | in metal, proved | 0 cells added, removed, moved or resized; 161 spares used; masks Metal2 to Metal5, Via1 to Via4; proved by sign-off and by the equivalence check against the RTL | 0 cells added, removed, moved or resized; 93 spares used; masks Metal2 to Metal5, Via1 to Via4; proved by sign-off and by the equivalence check against the RTL |

Release 2.0 builds from commit 7b9c8fd, release 1.1 from commit cef4823 and
release 1.0 from commit 13fba59; their figures are in the run records
"Release 2.0 sign-off", "Release 1.1 sign-off" and "Release sign-off".

## Open items and what is not checked

- `make release` has not run on these layouts, nor the kit's extra DRC rules
  (`make drc-extra`) at four lanes. At two lanes they passed on both
  revisions of the run's layouts (4,483 s, alone). The strict antenna deck ran
  inside `make signoff` at all four levels.
- The plan's fix for ties left the tie cell of a tie net that rev B empties
  unconnected. Sign-off counts such a cell as removed (8 at two lanes in the
  first trial), against rev B's target of none, so the ECO keeps the emptied
  net on its tie cell, with no load (design review R41).
- Spare-cell review items left open: no bad case of the spare check for a tie
  net that drives a cell of another group, no measure of the density around a
  group, a thin mix for a wide later fix (a 32-bit MUX2 a lane), and no rule
  for a spare used with fewer inputs (design review R52, R54, R56, R57).
- CI's strict antenna check on a bad input uses a drawn gate on a long net
  (run record "CI run time").
- The malformed case sends no out-of-range field record followed by stray
  beats, so a skip of a dropped record that ran too long on that path alone
  would not be seen by the bench.
- The bench's mutant survivors (five or six at two lanes, three at four) are listed
  in `signoff/pending` (the project's own rows, without a colon) with the
  reason why no run at the ports can show them.
- The four-lane pins are placed by the layout within a stretch of each edge,
  not from a frozen list, so they moved against release 2.0's pin table with
  the new layout (integration notes, section Four-lane block, has the present
  table). A chip that has placed the four-lane block needs them frozen first.
  The two-lane pins are frozen.
- The two-lane block keeps release 1.0's outline, so it starts at 52.8%
  utilization.
- Not checked at all: crosstalk, dynamic drop, current density of signal
  wires, and metal density (the blocks have no metal fill, which is left to
  the chip).

## RTL freeze

The RTL was first frozen at commit 5a7a0a3, with the outline 2686.08 x
1697.22 um. It has changed four times since, each for a reason:

- commit d5813e9, the lane area recovery, because at release 1.0's lane area
  four lanes did not fit the chip's 7 mm2;
- commit b950fcd, so that the top's `LANES` default comes from the define
  `JD_LANES`, which builds the same RTL at four lanes; the four-lane outline,
  3,280.32 x 2,071.44 um, was fixed from that RTL at 60%;
- commit fb17c0a, which moves each lane MAC's four multiplications into a
  module of their own, `jd_lane_cmul`, with the product registers left in the
  MAC under their names, because sign-off's equivalence report of four-lane
  rev B left 134 product registers undecided when rev B's synthesis built six
  product arrays unlike the base revision's; synthesis builds that module
  apart and alike in both revisions (run record "Products built apart");
- commit a0d990e, which mends two faults at the ports: the register port
  ignores address bits [1:0], and the input unit counts a run of payload
  beats outside a record once and ends a record dropped at its header after
  its payload (run record "Port mends and new layouts").

A later RTL change needs a reason from a report, a review or a failing test,
and the change order lives in `eco/` as a patch.

## Using the repository

The flow needs the installed tools named in `tools/` (synthesis, layout,
simulation and equivalence; versions in its README), OpenROAD and KLayout for
pictures and the GDS, the IHP SG13G2 kit under `$PDK_ROOT`, and the `signoff`
command, which is the project's sign-off and is not part of the repository.

Most targets take `LEVEL=jd_solver_lanes4` for the four-lane block; without
it they build the two-lane block. Rev B's targets follow the level.

| command | what it does |
| --- | --- |
| `make ci` | the test command: at two lanes the lint, model checks, sign-off's RTL, bench, coverage and mutant checks, the LANES = 3 and 4 test, the full flow through detailed routing with its checks, equivalence of the routed netlist, early sign-off, floorplan, scan and reset checks, the spare check and its bad cases, the ECO's idle-cell rule on bad cases, the current-density check on bad inputs, the lane area and outline scripts on bad netlists, rev B's ECO, equivalence, scan shift, spare check and mask XOR, and the mask XOR on drawn bad cases; beside them at four lanes sign-off's bench, the flow through detailed routing with its checks, equivalence, early sign-off, the floorplan and spare checks, scan shift on both revisions, the strict antenna check on a drawn gate with and without a diode, and rev B's ECO with its spare check and mask XOR |
| `make flow finish gds` | the base revision from RTL to GDS under `build/LEVEL/` |
| `make revb` | rev B: patched RTL, synthesis, the metal-only ECO on the routed database, GDS |
| `make check-spares`, `make check-spares-revb` | the spare cells of the base revision (kinds, counts, ties, outputs, fixed status, area, leakage), and on rev B the spares used and left and the supply wiring against the base |
| `make mask-xor` | the two revisions' GDS compared layer by layer: the masks that rev B changes, failing if a layer below Metal1 differs |
| `make handoff`, `make handoff-revb` | hand-off views of the base revision and of rev B, each in its level's `handoff/` folder: GDS, LEF, Liberty per corner, SPEF, SDC and netlist |
| `make pin-table` | the pin and supply tables of the integration notes, from the hand-off LEF |
| `make signoff` | for both lane counts in turn: rebuilds the level and its rev B with their hand-off views, runs sign-off on both revisions, the strict antenna check and the project's own checks, and puts each revision's sign-off report beside its views |
| `make release` | sign-off's release bars on all four levels, after `make signoff` |
| `make drc-extra` | the kit's extra DRC rules on the final GDS of both revisions, side by side: about an hour at two lanes, 100 minutes and about 43 GB at four, so run it alone |
| `make antenna-strict` | the stricter antenna deck on the final GDS of both revisions, one after the other |
| `make clock-skew`, `make worst-paths`, `make utilization` | clock insertion and skew, the worst path of each group (the buses to the lanes among them), utilization as specified |
| `make congestion-map`, `make picture` | the global router's congestion over the die, and the placed layout |
| `make current-density` | the supply grid's segment currents from each revision's last sign-off run, against the kit's DC limits |
| `make lane-area` | cells, flops and area of each module of lane 0, every flop counted as its scan twin, from a synthesis that keeps the lane modules apart (`build/lane_area/lane_area.txt`) |
| `make outline-lanes4`, `make outline-lanes2` | the release synthesis at four or two lanes in a folder of its own, and the outline, lane areas and lane band that the specification's derivation gives for it |

`build/` is a link to a cache folder on the machine where the work is done; a
fresh checkout makes it as a plain folder.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | the specification with floorplan and clocking, the interface, the design review, integration notes, the reference model |
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | the self-checking testbench, which reads the four-lane cases at four lanes, and the LANES test |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | the layout stages and the project's own layout checks |
| `eco/` | rev B's RTL and testbench patches |
| `designs/` | the design files of rev B and of the four-lane levels |
| `signoff/` | sign-off configurations of the four levels, the specification's locked limits, pending items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools |
