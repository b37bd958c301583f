# Mirpur-JD

Mirpur-JD is the uplink joint-detection solver of a TD-SCDMA base-station
baseband chip, implemented as one flat block in IHP SG13G2 at 125 MHz. It forms
the block-Toeplitz correlation system of each burst from the combined code and
channel responses of eight antennas, loads its diagonal, and solves the 352
unknowns of each data field with four Gauss-Seidel sweeps. The soft symbols of
the final sweep leave on a 48-bit output link. The block also carries the
chip's 193-bit downlink bus through two register stages. It is built with two
sweep lanes (`LANES = 2`), so it serves four carrier-sectors with eight SRAM
macros. Two revisions are delivered: the base revision `jd_solver` and rev B
(`jd_solver_revb`), a change order applied as an ECO on the routed database.

![Placed layout of jd_solver](doc/layout.jpg)

The picture shows the placed cells and macros of the base revision (north:
response buffers; east and west edges: each lane's coefficient banks and, lower,
its iterate store; south band: output unit, register port and the pass-through).
It is made by `make picture` (`build/jd_solver/jd_solver.jpg`, copied here).

## Status

Release 1.1: the lane area recovery, at unchanged function. A lane's cell area
came down from 644,215 to 528,941 um2 (17.9%), so that the specification's
outline derivation gives a four-lane die of 6.795 mm2 (3,280.32 x 2,071.44 um)
against 7.548 mm2 before, under the 6.9 mm2 aimed at. The window holds three
symbols instead of four and the coefficient cache one row instead of two (run
record "Lane area recovery"; specification, section Schedules). The released
block keeps release 1.0's outline, bands and pins.

Both revisions are signed off at commit cef4823, from which release 1.1
builds. In a fresh clone of that commit with an empty build folder and the
locked limits beside it, `make signoff` rebuilt both revisions and their
hand-off views in 55 minutes and gave SIGNOFF PASS for the base revision
`jd_solver` (30 checks) and for rev B `jd_solver_revb` (31 checks), lock and
record included. Rev B's ECO added 74 cells and moved none, and its routed
netlist was proved equal to its patched RTL. The project's own checks in that
run passed: strict antennas and current density on both layouts, equivalence of
the base netlist, scan shift, reset from X, LANES = 3 and 4, floorplan,
utilization, clock skew and the worst paths by group. `make release` on the
same clone and commit then gave SIGNOFF PASS under the release bars for both
levels (30 and 31 checks) in 49 minutes, on a second run after the first was
stopped by the machine's memory limit while an extra DRC run shared it. The
run record is "Release 1.1 sign-off" in `runs/`, and the table below comes
from those runs unless it names another. CI (`.ci/run` in a fresh clone of cef4823, empty HOME, idle machine)
passed its 17 steps in 11 min 34 s.

Release 1.0 (two lanes of the first RTL) still builds from commit 13fba59,
where it was signed off with setup slack +0.808 ns, 86,504 synthesized cells
and 83.3 mW.

The signing runs use the kit's DRC deck without its extra rules
(`[decks] extra_rules = false`, as a release of this size does too). The extra
rules ran separately on the same layouts with `make drc-extra` and passed with
no marker on both levels (run record "Release 1.1 sign-off").

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock, slow corner, 5% OCV, 3% setup uncertainty | 8.0 ns | +0.415 ns setup slack (func, slow); +3.17 ns at fast | sign-off |
| hold, slow and fast corners, 50 ps uncertainty | >= 0 | +0.075 ns (func, fast); +0.178 ns at slow | sign-off |
| register port clock | 20.0 ns, asynchronous | met in both modes | sign-off |
| scan shift | 40 ns, 16 chains | +5.66 ns setup, +0.075 ns hold; all 16 chains flush | sign-off; `make scan-sim` |
| lane field | at most 34,500 cycles | 33,125 | bench workload run |
| correlator timeslot | at most 17,000 cycles | 16,632 | bench workload run |
| subframe, 4 carrier-sectors x 3 timeslots | at most 625,000 cycles | 431,258 | bench workload run |
| write-back | at most five cycles | five, asserted in every bench run | sign-off bench |
| instances | about 100,000 | 82,255 synthesized, 97,801 placed (no fill); rev B 82,426 and 97,875 | sign-off |
| die | under 7 mm2, about 1.6:1 | 2686.08 x 1697.22 um, 4.559 mm2, 1.583:1 (frozen) | sign-off |
| four-lane die, derived | at most 6.9 mm2 at 60%, about 1.6:1 | 3,280.32 x 2,071.44 um, 6.795 mm2, 1.584:1 | `make outline-lanes4` |
| starting utilization | 60% | 53.0% in the frozen outline (60.1% at release 1.0) | `make check-floorplan` |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 carry all signal wire | sign-off routing |
| static IR drop | 3% per rail | 0.40% (4.8 mV) on the workload's 81.1 mW | sign-off |
| full scan and clock gating | required | 16,861 scan flops in 16 chains, 325 clock gates | layout; `make scan-sim` |
| DRC and LVS | clean | 0 markers, LVS clean; extra rules 0 markers | sign-off; `make drc-extra` |
| antennas | clean | clean in sign-off and in the strict deck on both levels | sign-off; `make antenna-strict` |
| supply grid current density | within the kit's DC limits | worst layer Metal1 rails at 22% of the limit | `make current-density` |
| clock insertion and skew (slow) | for the chip | mean 1.797 ns, skew 0.282 ns | `make clock-skew` |
| bench | coverage and mutant bars | 98.9% lines, 97.6% branches; mutants 93% all, 85% control | sign-off |
| rev B equivalence with its RTL | proved | proved | `make revb-equiv` |

Against release 1.0 (its sign-off runs), both revisions now have:

| figure | release 1.0 base | release 1.0 rev B | release 1.1 base | release 1.1 rev B |
| --- | --- | --- | --- | --- |
| synthesized cells | 86,504 | 86,483 | 82,255 | 82,426 |
| flops | 20,273 | 20,273 | 16,861 | 16,861 |
| placed cells, no fill | 104,159 | 104,231 | 97,801 | 97,875 |
| standard-cell area (um2) | 2,110,920 | 2,111,580 | 1,863,723 | 1,864,394 |
| starting utilization | 60.1% | 60.1% | 53.0% | 53.0% |
| power on the workload (mW) | 83.3 | 83.3 | 81.1 | 81.1 |

## Open items and what is not checked

- Nothing is pending in sign-off for either level.
- Setup slack fell from +0.808 to +0.415 ns. The worst path is in the
  correlator's multiplier, whose logic did not change; the placement of the
  smaller netlist spread it differently and left two weak buffers on its first
  nets. No repair was tried, since no target asks for more.
- The starting utilization is 53.0%, because the outline stays the one frozen
  at 60% from release 1.0's netlist. The 60% start is met by the four-lane
  derivation.
- No four-lane layout has been made. In the derived outline the north band
  keeps only 21 um below the response macros, so the north logic would sit
  beside them rather than below, as it does at two lanes.
- Rev B's gates sit beside the write-back registers, not in the strip
  reserved at each store's pin edge.
- Five mutants of the draw survive. Two are in the changed cache and window,
  where the locked bench can't take a better test, and stand in `tb/pending`
  with their reasons. Three (the correlator's `chip_time`, and
  `product_last` without reset in each lane's MACs) are in unchanged modules
  and were survivors before (run records "Mutants and the bench runs that
  catch them" and "Set start after a break and a second mutant draw"). Both
  bars are met. The second draw of release 1.0 was not run again.
- The bench's twelve runs take about 28 to 36 s against the 40 s declared, so
  both sign-off configurations keep `patience = 2` (run record "Bench run
  time").
- `scan_en` and `test_mode` have no buffer at their pins. `scan_en` drives the
  root of its buffer tree directly (0.47 pF at the typical corner).
- Not checked at all: crosstalk, dynamic drop, current density of signal
  wires, and metal density (the block has no metal fill, which is left to the
  chip).
- Lane size is about 26,600 instances against the plan's 17,000, and the block
  is built with two lanes. Four carrier-sectors are served, not eight, and the
  timeslot figure is the correlator's own busy time per carrier-sector
  (CORR_MAX). The four-lane block is a later job.

## RTL freeze

The RTL was first frozen at commit 5a7a0a3, with the outline 2686.08 x
1697.22 um. It was changed once since, for the lane area recovery (commit
d5813e9), because at release 1.0's lane area four lanes did not fit the chip's
7 mm2. It is frozen again at that commit: the four-lane derivation meets its
6.9 mm2, the unchanged bench and both sign-offs pass, and a review of the
changed specification found no wrong result. A later RTL change needs a reason
from a report, a review or a failing test, and the change order lives in
`eco/` as a patch.

## Using the repository

The flow needs the installed tools named in `tools/` (synthesis, layout,
simulation and equivalence; versions in its README), OpenROAD and KLayout for
pictures and the GDS, the IHP SG13G2 kit under `$PDK_ROOT`, and the `signoff`
command, which is the project's sign-off and is not part of the repository.

| command | what it does |
| --- | --- |
| `make ci` | the test command: lint, model checks, sign-off's RTL, bench, coverage and mutant checks, the LANES = 3 and 4 test, the full flow through detailed routing with its checks, equivalence of the routed netlist, early sign-off, floorplan, scan and reset checks, the strict antenna check on the nets of one antenna diode with and without it, the current-density check on bad inputs, the lane area and outline scripts on bad netlists, rev B's ECO and equivalence |
| `make flow finish gds` | the base revision from RTL to GDS under `build/jd_solver/` |
| `make revb` | rev B: patched RTL, synthesis, ECO on the routed database, GDS |
| `make handoff`, `make handoff-revb` | hand-off views of the base revision and of rev B, each in its level's `handoff/` folder: GDS, LEF, Liberty per corner, SPEF, SDC and netlist |
| `make pin-table` | the pin and supply tables of the integration notes, from the hand-off LEF |
| `make signoff` | rebuilds every level with its hand-off views, runs sign-off on both revisions, the strict antenna check and the project's own checks, and puts each revision's sign-off report beside its views |
| `make release` | sign-off's release bars on both levels, after `make signoff` |
| `make drc-extra` | the kit's extra DRC rules on the final GDS of both levels (over an hour each) |
| `make antenna-strict` | the stricter antenna deck on the final GDS of both levels (about 25 minutes) |
| `make clock-skew`, `make worst-paths`, `make utilization` | clock insertion and skew, the worst path of each group, utilization as specified |
| `make current-density` | the supply grid's segment currents from each level's last sign-off run, against the kit's DC limits |
| `make lane-area` | cells, flops and area of each module of lane 0, every flop counted as its scan twin, from a synthesis that keeps the lane modules apart (`build/lane_area/lane_area.txt`) |
| `make outline-lanes4`, `make outline-lanes2` | the release synthesis at four or two lanes in a folder of its own, and the outline, lane areas and lane band that the specification's derivation gives for it (`build/jd_solver_lanes4/outline.txt`) |

`build/` is a link to a cache folder on the machine where the work is done; a
fresh checkout makes it as a plain folder.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | the specification with floorplan and clocking, the interface, the design review, integration notes, the reference model |
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | the self-checking testbench and the LANES test |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | the layout stages and the project's own layout checks |
| `eco/` | rev B's RTL and testbench patches |
| `signoff/` | sign-off configurations, the specification's locked limits, pending items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools |
