# Antthrush-ACE

Antthrush-ACE is a dual-band GNSS snapshot correlator chip in IHP SG13G2.
It captures 2 ms of GPS L1 and L5 from an RF front end as 2-bit I/Q
samples, finds the L5 pilot code phase of each satellite and Doppler cell
by a 16,384-point FFT correlation, and refines the pseudorange in a bank of
time-domain lanes, each testing one ionospheric delay hypothesis. A host
MCU drives it over an SPI target. The core runs at 85 MHz with 11 kit
SRAMs inside a 56-pad ring.

![Routed chip, revision 1 (run T42)](runs/routed_small.png)

The specification is in `doc/`: `interface.rst` (ports, registers, SPI
frame, jobs), `plan.rst` (units, memories, clocking, floorplan, power,
derived sizes) and `design_review.rst` (review findings and the tests that
cover them).

## Status

The RTL is frozen (commit bc9a075, `LANES` = 4): 42,361 standard cells and
739,573 um2 at synthesis, which at 52% utilization with the 5.180 mm2 of
SRAMs give a core of 3,386.88 um square (11.471 mm2), a spine channel of
918.54 um, a top channel of 584.46 um and a die of 4,112.64 um square
(16.914 mm2), derived in `doc/plan.rst` section 8.1. After freeze an RTL
change needs a reason from a report, a review or a failing test.

The design has two databases. Revision 1 is the frozen chip. Revision 2
is the same routed chip with the second-peak search added by an
engineering change (ECO, `doc/interface.rst` section 6).

**Revision 1 (frozen).** The last full sign-off run is T42
(`make signoff THREADS=8 SIGNOFF_J=8` at commit 088fd42, from an empty
build folder). It ended SIGNOFF OPEN with 27 checks passed:

- Setup is met at +0.245 ns and hold at +0.051 ns.
- The one open item is the `routing` item `top_layer`. It is a `tool:`
  row in `signoff/pending`, and `make check-route` (item layers) stands
  in for it.
- The project's own checks (`check-route`, `clock-report`, `four-state`,
  `scan-shift`, `current-density`) all pass.

`runs/t42_signoff.txt` holds the summary and the worst setup and hold
paths, and `runs/signoff.csv` holds its figures. `doc/timing_frozen.rst`
is the timing summary at every corner, generated from T42's sign-off
output. The hand-off views (`make handoff`) and `doc/pinout.rst` were
built from T42's database, and the pinout came out unchanged.

**Revision 2 (ECO) is not signed off.** Run E4 took the ECO stages on a
copy of T42's database, at commit a888402 (`runs/r12_eco_closure.rst`).

- Timing closed: setup +0.326 ns and hold +0.044 ns at sign-off.
- 34 frozen cells moved, well under the 1,761 allowed.
- These passed: DRC, LVS, IR drop, the frozen-floorplan check and the
  project's four ECO checks.
- Sign-off then found a fault in the netlist patch (`runs/e4_signoff.txt`).
  198 registers of the peak search differ from the patched synthesis,
  and the gate-level bench fails its equal-power test.
- The cause: `scripts/eco_netlist.py` reused frozen nets whose random
  simulation words matched. Some of those nets differ only where two
  powers are equal.

The committed script now takes such a match only if exhaustive
simulation over at most 16 inputs proves it. The patch is then correct,
but it grows to 19,230 cells, too many for the ECO fence. No ECO
database of this script has been built or signed off. Release 1.0 is
therefore not yet named.

Runs are listed in `runs/index.rst`.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.35 ns uncertainty | 85 MHz (11.764 ns) | setup +0.245 ns (func, slow) | T42, 088fd42 | met |
| Hold, every corner | 0 ns | +0.051 ns worst (shift, fast), +0.058 ns in func | T42, 088fd42 | met |
| Port register skew | 1.5 ns func (`spi_sck`), 1.83 ns func (`fe_clk`), 1.2 ns shift | met in both modes at every corner | T42, 088fd42 | met |
| Clock pin slew at typical | 150 ps | met | T42, 088fd42 | met |
| SRAM read path, clock lead | registered at the pins, lead 0.3 to 0.8 ns | met at every corner (`make clock-report`) | T42, 088fd42 | met |
| Scan shift at 25 MHz | 40% port budgets, 4 chains within 1% | `make scan-shift` passes, chains 1,797 to 1,798 | T42, 088fd42 | met |
| Cell count | 33,000 estimated; 42,361 at synthesis of the frozen RTL (`doc/plan.rst` section 8.1) | 42,361 at synthesis, 58,716 in the routed database (1,077,373 um2) with scan, tree, repair, hold and tie cells | T42, 088fd42 | 28% over the estimate at synthesis, see `runs/r08_closure_pass.rst` |
| Utilization | 52% at the start | 51.6% at synthesis, 54.6% placed (`make check-route`) | T42, 088fd42 | met |
| Cycles of one satellite-Doppler cell | at most 242,000 | 239,659 | T42, 088fd42 | met |
| Cycles of one lane hypothesis | at most 8,200 | 8,197 | T42, 088fd42 | met |
| Die | square, seal ring, QFN-56; at most 16,913,808 um2 | 4,112.64 um square (16,913,808 um2), 56 pads, seal ring and fill in the GDS | T42, 088fd42 | met |
| Routing | no overflow, clean | 0 overflow, 0 router markers, 0 antenna nets | T42, 088fd42 | met |
| Keep-out | a fifth of the core side, empty | 677.4 um square, empty (`make check-route`) | T42, 088fd42 | met |
| Static IR drop | 3% per rail | 1.21% worst (`ir` passes) | T42, 088fd42 | met |
| Power-grid current density | LEF DC limits | worst 0.545 of the limit, VDD Metal1 | T42, 088fd42 | met |
| Electrical | Liberty and SDC limits | met (19 of 19 items) | T42, 088fd42 | met |
| LVS | clean | 25 of 25 items | T42, 088fd42 | met |
| DRC | clean | met, every Metal2 to Metal4 window at 25% or more | T42, 088fd42 | met |
| Power | estimate | 113.4 mW on the load-phase workload (an estimate) | T42, 088fd42 | recorded |

The table is revision 1's. Revision 2 has no signed-off database yet, so
its targets are not listed. Run E4's figures are in
`runs/r12_eco_closure.rst`, and they stand on a patch now known to be
wrong.

## What is open

- The `routing` item `top_layer` counts the signal pads' TopMetal2 bond
  pads as wires: a `tool:` row, with `make check-route` (item layers)
  standing in. Tried again with signoff 1.6d on T42's database and on
  E4's ECO database: it fails the same way on both. The row in
  `signoff/pending` now covers both configurations.
- The cell count: tie cells for each tied SRAM pin, the tree's dummy
  loads and buffer chains listed by `make cell-audit` are still in.
- Second-peak ECO:
  - The specification (`doc/interface.rst` section 6), the model, and
    the RTL and bench patches in `eco/` are in. The bench passes,
    including the goal figure `second_cell_cycles`: 239,659 against
    242,000.
  - The ECO stages (`flow/eco_patch.tcl`, `eco_route.tcl`,
    `eco_sizing.tcl`, `eco_final.tcl`) close timing on T42's database
    (run E4), but with a wrong patch (see above).
  - Open next: a SAT proof of the wide cones that exhaustive simulation
    can't cover, which should bring the patch back near E4's 3,485
    cells. Then the whole ECO again, its sign-off, and
    `runs/signoff.csv` rows for it.
  - `make signoff` now builds and signs off the ECO database after the
    frozen one and prints both verdicts. No run of it from an empty
    folder has yet been made with the ECO.
- Hand-off: the views of T42's database were built by `make handoff`.
  The ECO's views were built only from E4's database, which is wrong.
  No ECO timing summary is committed for the same reason.

## Tools

The project needs the machine's sign-off command `signoff` (the project's
sign-off: only its SIGNOFF PASS counts as signed off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog 13, KLayout with its
Python module (`$PYTHON_EXE`), Python 3 with NumPy, and the IHP SG13G2
kit in `$PDK_ROOT` with the flow platform files in
`$FLOW_HOME/platforms/ihp-sg13g2`.

## Test command

    make ci

This runs the model self-checks, compares the committed bench vectors with
their generator, runs `signoff` on the sources and the bench (with
mutants and coverage), runs the flow through global placement with its
checks, and runs `signoff --early` on the placed database. `.ci/run` calls
it. `make help` lists the single steps.

`make signoff` rebuilds the chip from a clean checkout to GDS, runs the
project's own checks of the
routed chip (`check-route`, `clock-report`, `four-state`, `scan-shift`),
then `signoff` in full with `--record` (about an hour at `-j 8`) and the
power-grid current density check on its IR-drop solution. It then builds
the ECO database from the frozen one (`make eco`), runs the same checks
on it (`eco-check-route`, `eco-clock-report`, `eco-four-state`,
`eco-scan-shift`), `signoff` on `signoff/antthrush_eco.toml` and
`eco-current-density`. It ends with the verdicts of both databases. Run T42 took
2 hours at `THREADS=8 SIGNOFF_J=8`, 40 minutes of it in `signoff`. It runs
outside CI. `make cell-audit` counts the cells by class and stage and by unit.
