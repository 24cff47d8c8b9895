# Antthrush-ACE

Antthrush-ACE is a dual-band GNSS snapshot correlator chip in IHP SG13G2.
It captures 2 ms of GPS L1 and L5 from an RF front end as 2-bit I/Q
samples, finds the L5 pilot code phase of each satellite and Doppler cell
by a 16,384-point FFT correlation, and refines the pseudorange in a bank of
time-domain lanes, each testing one ionospheric delay hypothesis. A host
MCU drives it over an SPI target. The core runs at 85 MHz with 11 kit
SRAMs inside a 56-pad ring.

![Routed chip (run T42)](runs/routed_small.png)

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

The last full sign-off run is T42 (`make signoff THREADS=8 SIGNOFF_J=8`
at commit 088fd42 from an empty build folder): SIGNOFF OPEN with 27
checks passed. Setup is met at +0.245 ns and hold at +0.051 ns, and the
one open item is the `routing` item `top_layer`, a `tool:` row in
`signoff/pending` for which `make check-route` (item layers) stands in.
The project's own checks (`check-route`, `clock-report`, `four-state`,
`scan-shift`, `current-density`) all pass. `runs/t42_signoff.txt` holds
the summary and the worst setup and hold paths, and `runs/signoff.csv`
its figures. Runs are listed in `runs/index.rst`, and
`runs/r10_sizing_stage.rst` gives the causes and fixes of this pass.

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

## What is open

- The `routing` item `top_layer` counts the signal pads' TopMetal2 bond
  pads as wires: a `tool:` row, with `make check-route` (item layers)
  standing in; it fails the same way with signoff 1.6d.
- The cell count: tie cells for each tied SRAM pin, the tree's dummy
  loads and buffer chains listed by `make cell-audit` are still in.
- Second-peak ECO: specification (`doc/interface.rst` section 6), model,
  RTL and bench patches are in `eco/` and pass the bench. The ECO stages
  (`flow/eco_*.tcl`) reach a routed ECO database on T39's frozen
  database with 0 router markers and 0 antenna nets (run E1,
  `runs/r11_eco_first_route.rst`), but its timing misses by far (setup
  -10.359 ns, hold -0.670 ns after extraction): routed detours in the
  ECO area and the skew of the ECO's clock trees. No ECO database has
  been signed off, and `make signoff` builds the frozen chip only.
- Hand-off: `make handoff` builds the views of a routed database and
  `make pinout` writes `doc/pinout.rst`; the views were built on T24's
  database only. `make pinout` on T39's database left `doc/pinout.rst`
  unchanged.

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
power-grid current density check on its IR-drop solution. Run T42 took
2 hours at `THREADS=8 SIGNOFF_J=8`, 40 minutes of it in `signoff`. It runs
outside CI. `make cell-audit` counts the cells by class and stage and by unit.
