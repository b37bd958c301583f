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
It is made by `make picture`.

## Status

Both revisions are signed off. In one run of `make signoff` on the layout
built at commit a85b011, the base revision `jd_solver` gave SIGNOFF PASS (29
checks) and rev B `jd_solver_revb` gave SIGNOFF PASS (30 checks, frozen
included), and rev B's routed netlist was proved equal to its patched RTL. The
project's own checks in that run passed too (scan shift, reset from X,
LANES = 3 and 4, floorplan, utilization, clock skew). The run records in
`runs/` are "Sign-off of the base revision" and "Sign-off of rev B".
The figures below come from that run unless the table names another. The RTL
is frozen at commit 5a7a0a3 (see "RTL freeze").

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock, slow corner, 5% OCV, 3% setup uncertainty | 8.0 ns | +0.808 ns setup slack (func, slow); +3.18 ns at fast | sign-off, whole run |
| hold, slow and fast corners, 50 ps uncertainty | >= 0 | +0.076 ns (func, fast); +0.116 ns at slow | sign-off, whole run |
| register port clock | 20.0 ns, asynchronous | met (slack in both modes) | sign-off, whole run |
| scan shift | 40 ns, 16 chains | met; flush of all 16 chains passes | sign-off; `make scan-sim` |
| lane field | at most 34,500 cycles | 32,946 | bench workload run (sign-off) |
| correlator timeslot | at most 17,000 cycles | 16,632 | bench workload run |
| subframe, 4 carrier-sectors x 3 timeslots | at most 625,000 cycles | 429,110 | bench workload run |
| instances | about 100,000 | 86,512 synthesized, 104,159 routed (no fill) | first synthesis; `make utilization` |
| die | under 7 mm2, about 1.6:1 | 2686.08 x 1697.22 um, 4.559 mm2, 1.583:1 | layout |
| starting utilization | 60% | 60.1% | `make check-floorplan` |
| signal layers | Metal1 to Metal5 | Metal1 to Metal5 | sign-off routing |
| static IR drop | 3% per rail | 0.44% (5.2 mV) on the workload's 83.3 mW | sign-off, whole run |
| full scan and clock gating | required | 20,273 scan flops in 16 chains, 365 clock gates | layout; `make scan-sim` |
| DRC and LVS | clean | 0 markers (kit deck without its extra rules), LVS clean | sign-off, whole run |
| rev B equivalence with its RTL | proved | proved | `make revb-equiv` |

## Open items

- Rev B's 72 gates sit beside the write-back registers, not in the strip
  reserved at each store's pin edge, which the registers are 80 to 155 um from.
- The kit's extra DRC rules were left out of the signing run (`[decks] extra_rules
  = false`); they passed on the first full run, on an earlier outline of the same
  design, and were not run on the final one.
- Five mutants survive the bench (run record "Mutants and the bench runs that catch
  them" gives each and why no port-level test reaches it). The bars are met.
- The bench's twelve runs take 30 to 38 s against sign-off's 40 s when the machine
  is loaded.
- Lane size came out at about 28,700 instances against the plan's 17,000, so the
  block was built with two lanes (run record "First synthesis and the choice of
  LANES"). Four carrier-sectors are served, not eight.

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
| `make ci` | the test command: lint, model checks, sign-off's RTL and bench checks, the LANES = 3 and 4 test, the full flow through detailed routing with its checks, equivalence of the routed netlist, early sign-off, floorplan and scan checks, rev B's ECO and equivalence |
| `make flow finish gds` | the base revision from RTL to GDS under `build/jd_solver/` |
| `make revb` | rev B: patched RTL, synthesis, ECO on the routed database, GDS |
| `make handoff`, `make handoff-revb` | hand-off views of the base revision and of rev B, each in its level's `handoff/` folder: GDS, LEF, Liberty per corner, SPEF, SDC and netlist |
| `make pin-table` | the pin and supply tables of the integration notes, from the hand-off LEF |
| `make signoff` | rebuilds every level with its hand-off views, runs sign-off on both revisions and the project's own checks, and puts each revision's sign-off report beside its views |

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
