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

Release 1.0. Both revisions are signed off at commit f6036d6, which adds the
supply grid's current-density check to `make signoff` and leaves the layouts
of commit 6499d44 unchanged (every final DEF equal byte for byte). In a fresh
clone with an empty build folder, `make signoff SIGNOFF_ARGS=--record` rebuilt
both revisions and their hand-off views and gave SIGNOFF PASS for the base
revision `jd_solver` (28 checks) and for rev B `jd_solver_revb` (29 checks,
frozen included). The lock check had nothing to compare in the clone, which
has no reference copy of the locked limits beside it. Rev B's routed netlist
was proved equal to its patched RTL, and the project's own checks in that run
passed: strict antennas and current density on both layouts, equivalence of
the base netlist, scan shift, reset from X, LANES = 3 and 4, floorplan,
utilization, clock skew and the worst paths by group. `make release` at
commit a589b1a (the same inputs) then gave SIGNOFF PASS under the release bars
for both levels (30 and 31 checks, lock and the record against
`runs/signoff.csv` included). The run record is "Current density of the supply
grid" in `runs/`, and the table below comes from those runs unless it names
another. The RTL is frozen at commit 5a7a0a3 (see "RTL freeze").

The signing runs use the kit's DRC deck without its extra rules
(`[decks] extra_rules = false`, as a release of this size does too). The extra
rules ran separately on the same layouts with `make drc-extra` and passed with
no marker (run record "Strict antennas and the extra DRC rules").

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock, slow corner, 5% OCV, 3% setup uncertainty | 8.0 ns | +0.808 ns setup slack (func, slow); +3.18 ns at fast | sign-off |
| hold, slow and fast corners, 50 ps uncertainty | >= 0 | +0.076 ns (func, fast); +0.116 ns at slow | sign-off |
| register port clock | 20.0 ns, asynchronous | met in both modes | sign-off |
| scan shift | 40 ns, 16 chains | +5.74 ns setup, +0.077 ns hold; all 16 chains flush | sign-off; `make scan-sim` |
| lane field | at most 34,500 cycles | 32,946 | bench workload run |
| correlator timeslot | at most 17,000 cycles | 16,632 | bench workload run |
| subframe, 4 carrier-sectors x 3 timeslots | at most 625,000 cycles | 429,110 | bench workload run |
| instances | about 100,000 | 86,504 synthesized, 104,159 placed (no fill) | sign-off size and routing |
| die | under 7 mm2, about 1.6:1 | 2686.08 x 1697.22 um, 4.559 mm2, 1.583:1 | sign-off |
| starting utilization | 60% | 60.1% | `make check-floorplan` |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 carry all signal wire | sign-off routing |
| static IR drop | 3% per rail | 0.44% (5.2 mV) on the workload's 83.3 mW | sign-off |
| full scan and clock gating | required | 20,273 scan flops in 16 chains, 365 clock gates | layout; `make scan-sim` |
| DRC and LVS | clean | 0 markers, LVS clean; extra rules 0 markers | sign-off; `make drc-extra` |
| antennas | clean | clean in sign-off and in the strict deck on both levels | sign-off; `make antenna-strict` |
| supply grid current density | within the kit's DC limits | worst layer Metal1 rails at 21% of the limit | `make current-density` |
| clock insertion and skew (slow) | for the chip | mean 1.935 ns, skew 0.195 ns | `make clock-skew` |
| bench | coverage and mutant bars | 99.1% lines, 97.9% branches; mutants 93% all, 85% control | sign-off |
| rev B equivalence with its RTL | proved | proved | `make revb-equiv` |

## Open items and what is not checked

- Nothing is pending in sign-off for either level.
- Rev B's 72 gates sit beside the write-back registers, not in the strip
  reserved at each store's pin edge, which the registers are 80 to 155 um from.
- Eleven mutants survive, five of the first draw and six of the second,
  because no port-level test that we could find reaches them (run records "Mutants and the bench runs that catch them" and "Set start
  after a break and a second mutant draw" give each and why). Both bars are met
  in both draws.
- The bench's twelve runs take 26 to 36 s against the 40 s declared, depending
  on the load, and could not be shortened without dropping stimulus, so both
  sign-off configurations set `patience = 2` (run record "Bench run time").
- The clock's mean insertion is 1.94 ns at the slow corner. Trees with
  inverters were up to 0.27 ns shorter but had more skew and less read margin,
  so the buffer tree stays (run record "Clock tree insertion").
- `scan_en` and `test_mode` have no buffer at their pins. `scan_en` drives the
  root of its buffer tree directly (0.47 pF at the typical corner).
- Not checked at all: crosstalk, dynamic drop, current density of signal
  wires, and metal density (the block has no metal fill, which is left to the
  chip).
- Lane size came out at about 28,700 instances against the plan's 17,000, so
  the block is built with two lanes (run record "First synthesis and the choice
  of LANES"). Four carrier-sectors are served, not eight, and the timeslot
  figure is the correlator's own busy time per carrier-sector (CORR_MAX).

## RTL freeze

The RTL was frozen at commit 5a7a0a3, with the outline 2686.08 x 1697.22 um.
No report of the runs since then called for an RTL change. A later RTL change
needs a reason from a report, a review or a failing test, and the change order
lives in `eco/` as a patch.

## Using the repository

The flow needs the installed tools named in `tools/` (synthesis, layout,
simulation and equivalence; versions in its README), OpenROAD and KLayout for
pictures and the GDS, the IHP SG13G2 kit under `$PDK_ROOT`, and the `signoff`
command, which is the project's sign-off and is not part of the repository.

| command | what it does |
| --- | --- |
| `make ci` | the test command: lint, model checks, sign-off's RTL, bench, coverage and mutant checks, the LANES = 3 and 4 test, the full flow through detailed routing with its checks, equivalence of the routed netlist, early sign-off, floorplan, scan and reset checks, the strict antenna check on a layout without its diode, the current-density check on bad inputs, the lane area and outline scripts on bad netlists, rev B's ECO and equivalence |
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
| `make outline-lanes4`, `make outline-lanes2` | the release synthesis at four or two lanes in a folder of its own, and the outline, lane areas and lane band that the floorplan derives from it (`build/jd_solver_lanes4/outline.txt`) |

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
