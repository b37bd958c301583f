Mirpur-JD
=========

Mirpur-JD is the uplink joint-detection solver of a TD-SCDMA base-station
baseband chip, built as one flat block in IHP SG13G2 at 125 MHz. It serves up to
eight carrier-sectors of an eight-antenna site and carries the chip's downlink
bus across.

=================================  ===================================================
document                           contents
=================================  ===================================================
Mirpur-JD joint-detection solver:  formats, memory maps, schedules, budgets, clocking,
specification                      floorplan and power grid
Mirpur-JD interface                ports, links, registers, contention and resets
Mirpur-JD design review            faults found in the specification, their fixes and
                                   the tests that cover them
Mirpur-JD integration notes        what the chip team needs to place and connect the
                                   block
=================================  ===================================================
