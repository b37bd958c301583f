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
an ECO on the routed database. The same RTL built with two lanes
(`jd_solver`, `jd_solver_revb`, 4.559 mm2, eight macros, four
carrier-sectors) was released first and stays signed off.

![Placed layout of jd_solver_lanes4](doc/layout_lanes4.jpg)

The picture shows the placed four-lane block (north corners: response
buffers; between them the input unit, correlator and reciprocal unit; east and
west edges: each lane's coefficient banks and, lower in its band, its iterate
store, with lanes 0 and 1 in the upper band and 2 and 3 in the lower; south
band: output unit, register port and the pass-through). It is made by
`make picture LEVEL=jd_solver_lanes4`, and both pictures come from the
`make signoff` run of commit 7b9c8fd. The two-lane block's picture is
`doc/layout.jpg`.

## Status

Release 2.0 is the four-lane block, both revisions, beside the two-lane
block of releases 1.0 and 1.1, which stays signed off. The four levels are
`jd_solver_lanes4`, `jd_solver_lanes4_revb`, `jd_solver` and
`jd_solver_revb`; `make signoff` builds and judges all four, and `make
release` applies the release bars to all four.

Release 2.0 builds from commit 7b9c8fd. One `make signoff` of all four
levels ran from a fresh clone of it with an empty build folder (run record
"Release 2.0 sign-off", section "Commit 7b9c8fd"); the machine's disk ran
full during the last level, which was resumed in the same clone. `make
release` then ran in that clone on the same commit and passed the release
bars at all four levels in 7,984 s (same record, section "Release bars of
commit 7b9c8fd"):

| level | `make signoff` | `make release` |
| --- | --- | --- |
| `jd_solver` | SIGNOFF PASS, 30 checks, record included | SIGNOFF PASS, 30 checks |
| `jd_solver_revb` | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks |
| `jd_solver_lanes4` | SIGNOFF PASS, 30 checks, record included | SIGNOFF PASS, 30 checks |
| `jd_solver_lanes4_revb` | SIGNOFF PASS, 31 checks, in the resumed run | SIGNOFF PASS, 31 checks |

In the `make signoff` run every project check passed at both lane counts:
scan shift through all 16 chains of both revisions, the four-state reset
simulation, the LANES = 3 and 4 runs, eqcheck of the routed netlists and of
rev B against its patched RTL, the floorplan and starting utilization, clock
insertion and skew, the worst paths by group, current density, and the
strict antenna deck on the final GDS of both two-lane revisions and of the
four-lane base revision. The deck on four-lane rev B's GDS was stopped
before its end in that run and ran again in the same clone: no marker
(2,430 s). The kit's extra DRC rules, which sign-off leaves out of a release
of this size, then ran alone in that clone (`make drc-extra` at both lane
counts): 862 rules, no marker on the GDS of any of the four levels (5,872 s
at four lanes, 3,371 s at two).

Sign-off's equivalence of four-lane rev B, undecided on commit 433e5ae (134
product registers), passes since each lane MAC's products are built as a
module of their own, alike in both revisions (run record "Products built
apart"). CI (`.ci/run`, fresh clone of commit fd65bcb, which changes only
docs and run records from 7b9c8fd, empty HOME) passed both lane counts in
621 s alone on the machine (run record "CI run time").

The run records are "Four-lane floorplan", "Weak drivers after repair", "Bench
time at four lanes", "Four-lane sign-off", "Products built apart", "Release
2.0 sign-off" and "CI run time" in `runs/`, and the table below comes from
the sign-off run of commit 7b9c8fd; the release run gave the same figures.

The top's `LANES` comes from the define `JD_LANES`, which the four-lane
design files set to 4. The one RTL change of release 2.0 moves each lane
MAC's multiplications into `jd_lane_cmul`, for the equivalence proof (see
RTL freeze); it also moved setup slack from +0.219 to +0.719 ns at four lanes
and from +0.844 to +0.630 ns at two. What the four-lane layout asked for went
into the flow, at every level:

- The response macros move to the north corners at four lanes, so that the
  correlator sits above the spine, where the coefficient and matched-filter
  buses start; both buses keep one register at each end, since every lane,
  the lower ones too, had 1.1 ns or more on them at global routing (run
  record "Four-lane floorplan").
- Every net is held to 0.6 ns of slew in the flow, which removed the weak
  drivers that repair had left on long wires (release 1.1's worst path); the
  two-lane block's sign-off setup slack rose from +0.415 to +0.844 ns (run
  record "Weak drivers after repair").
- Each constant input gets a nearby tie cell before timing-driven placement.
  The one tie net that synthesis leaves had been buffered into a tree across
  the die that no timer saw, and sign-off found 2.9 ns of slew at its far end
  on the second four-lane layout. Global routing's overflow against the
  adjusted capacity fell from 1,536 to 104 gcell edges at four lanes.
- `scan_en` and `test_mode` each drive one buffer beside their pins.

| target | specification | four lanes (`jd_solver_lanes4`) | two lanes (`jd_solver`) |
| --- | --- | --- | --- |
| core clock, slow corner, 5% OCV, 3% setup uncertainty | 8.0 ns | +0.719 ns setup slack (func, slow); +3.11 ns at fast | +0.630 ns; +3.16 ns at fast |
| hold, slow and fast corners, 50 ps uncertainty | >= 0 | +0.073 ns (fast); +0.232 ns at slow | +0.074 ns (fast); +0.269 ns at slow |
| register port clock | 20.0 ns, asynchronous | met in both modes | met in both modes |
| scan shift | 40 ns, 16 chains | +5.64 ns setup, +0.073 ns hold; all 16 chains flush, rev B too | +5.12 ns, +0.074 ns; all 16 chains flush, rev B too |
| carrier-sectors served | 8 for the site | 8 | 4 |
| lane field | at most 34,500 cycles | 33,125 | 33,125 |
| correlator timeslot | at most 17,000 cycles | 16,632 | 16,632 |
| subframe (3 timeslots) | at most 625,000 cycles | 465,374 (24 carrier-sectors) | 431,258 (12) |
| instances | about 100,000 | 134,568 synthesized, 169,440 placed (no fill) | 81,714 synthesized, 103,662 placed |
| die | under 7 mm2, about 1.6:1 | 3,280.32 x 2,071.44 um, 6.795 mm2, 1.584:1 | 2,686.08 x 1,697.22 um, 4.559 mm2, 1.583:1 |
| starting utilization | 60% | 59.7% | 52.8% in release 1.0's frozen outline |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 | Metal2 to Metal5 |
| static IR drop | 3% per rail | 0.60% (7.25 mV) | 0.39% (4.73 mV) |
| power on the workload (typical) | for the chip | 140.3 mW | 82.4 mW |
| full scan and clock gating | required | 27,212 scan flops in 16 chains | 16,861 in 16 chains |
| DRC, LVS, antennas | clean | 0 markers (the kit's extra rules too), LVS clean, no antenna violation | 0 markers (extra rules too), LVS clean, no antenna violation |
| clock insertion and skew (slow) | for the chip | mean 2.560 ns, skew 0.324 ns | mean 2.388 ns, skew 0.288 ns |
| bench | coverage and mutant bars | 98.9% lines, 97.6% branches; mutants 93% all, 95% control | 98.9%, 97.6%; 93%, 85% |
| rev B | at most 300 cells added or moved, proved | 159 added, none moved; proved by sign-off and by eqcheck against the RTL | 76 added, none moved; proved |

Release 1.1 builds from commit cef4823 and release 1.0 from commit 13fba59;
their figures are in the run records "Release 1.1 sign-off" and "Release
sign-off".

## Open items and what is not checked

- The two-lane block's setup slack fell from +0.844 to +0.630 ns with the
  new synthesis. Its worst path, the correlator's multiplier again, has a
  data path 0.45 ns shorter than release 1.1's, but its launch clock arrives
  0.24 ns after its capture clock beyond their common part, and two size-1
  drivers (0.47 and 0.53 ns, within the 0.6 ns slew limit) left by the
  placement stage's setup repair, which never saw the path within its margin
  on the flow's lighter parasitics (run record "Weak drivers after repair",
  section "Two lanes at commit 7b9c8fd"). A flow change for it was not tried
  in release 2.0.
- The four-lane block's worst setup path is the reciprocal unit's
  denominator (+0.719 ns); hold is met by 0.073 ns at the fast corner.
- CI's strict antenna check on a bad input uses a drawn gate on a long net
  since commit b8c2e18; the new layouts hold no router diode whose net breaks
  the rule without it, so the earlier bad input, cut from the layout, no
  longer failed (run record "CI run time").
- Rev B of releases 1.0 and 1.1 cut its scan chains in shift mode while
  `wb_active` was 0 (hold buffers in front of a chain's next flop went behind
  the ECO's gate). The fixed ECO is in this release; the hand-off views of
  those releases carry the fault.
- The bench's mutant survivors (five at two lanes, three at four) are listed
  in `signoff/pending` (the project's own rows, without a colon) with the reason why no run at the ports can show them.
- The two-lane block keeps release 1.0's outline, so it starts at 52.8%
  utilization.
- Not checked at all: crosstalk, dynamic drop, current density of signal
  wires, and metal density (the blocks have no metal fill, which is left to
  the chip).

## RTL freeze

The RTL was first frozen at commit 5a7a0a3, with the outline 2686.08 x
1697.22 um. It was changed for the lane area recovery (commit d5813e9),
because at release 1.0's lane area four lanes did not fit the chip's 7 mm2,
and since then only so that the top's `LANES` default comes from the define
`JD_LANES` (commit b950fcd), which builds the same RTL at four lanes. The
four-lane outline, 3,280.32 x 2,071.44 um, was fixed from that RTL at 60%.
The last change (commit fb17c0a) moves each lane MAC's four multiplications
into a module of their own, `jd_lane_cmul`, with the product registers left
in the MAC under their names. Its reason is sign-off's equivalence report of
four-lane rev B, which left 134 product registers undecided because rev B's
synthesis built six product arrays unlike the base revision's; synthesis now
builds that module apart and alike in both revisions (run record "Products
built apart"). A later RTL change needs a reason from a report, a review or a
failing test, and the change order lives in `eco/` as a patch.

## Using the repository

The flow needs the installed tools named in `tools/` (synthesis, layout,
simulation and equivalence; versions in its README), OpenROAD and KLayout for
pictures and the GDS, the IHP SG13G2 kit under `$PDK_ROOT`, and the `signoff`
command, which is the project's sign-off and is not part of the repository.

Most targets take `LEVEL=jd_solver_lanes4` for the four-lane block; without
it they build the two-lane block. Rev B's targets follow the level.

| command | what it does |
| --- | --- |
| `make ci` | the test command: at two lanes the lint, model checks, sign-off's RTL, bench, coverage and mutant checks, the LANES = 3 and 4 test, the full flow through detailed routing with its checks, equivalence of the routed netlist, early sign-off, floorplan, scan and reset checks, the current-density check on bad inputs, the lane area and outline scripts on bad netlists, rev B's ECO, equivalence and scan shift; beside them at four lanes sign-off's bench, the flow through detailed routing with its checks, equivalence, early sign-off, the floorplan check, scan shift on both revisions, the strict antenna check on a drawn gate with and without a diode, and rev B's ECO |
| `make flow finish gds` | the base revision from RTL to GDS under `build/LEVEL/` |
| `make revb` | rev B: patched RTL, synthesis, ECO on the routed database, GDS |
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
