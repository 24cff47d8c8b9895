# Antthrush-ACE

Antthrush-ACE is a dual-band GNSS snapshot correlator chip in IHP SG13G2.
It captures 2 ms of GPS L1 and L5 from an RF front end as 2-bit I/Q
samples, finds the L5 pilot code phase of each satellite and Doppler cell
by a 16,384-point FFT correlation, and refines the pseudorange in a bank of
time-domain lanes, each testing one ionospheric delay hypothesis. A host
MCU drives it over an SPI target. The core runs at 85 MHz with 11 kit
SRAMs inside a 56-pad ring.

![Routed chip, revision 1 (run T45)](runs/routed_small.png)
![Routed chip, revision 2 (run E8)](runs/eco_routed_small.png)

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

**Revision 1 (frozen).** The last full sign-off run is T45 (commit
e837e31; `runs/r14_clock_pin_nets.rst`). It ended SIGNOFF OPEN with 27
checks passed:

- Setup is met at +0.231 ns and hold at +0.060 ns.
- The one open item is the `routing` item `top_layer`. It is a `tool:`
  row in `signoff/pending`, and `make check-route` (item layers) stands
  in for it.
- The project's own checks (`check-route`, `clock-report`, `four-state`,
  `scan-shift`, `current-density`) all pass.

T45 is `make signoff THREADS=8 ECO_THREADS=8 SIGNOFF_J=6
SIGNOFF_ECO_J=8` on a build folder that held the stages of run T44 up to
routing; the closure stage and all after it ran anew. T44 was the
release run from an empty folder at commit caa0900. Its database
differed from T43's from the clock tree stage on (one cell mirrored
otherwise, cause not found), and its frozen sign-off failed `clocks`:
two SPI register clock pins had 173 ps of slew at the typical corner,
against 150, because the closure stage had buffered only the two other
pins of their leaf net. The closure stage now buffers every register
clock pin of such a net (commit e837e31), and T45 passes.

`runs/t45_signoff.txt` holds T45's summary and `runs/signoff.csv` its
figures. `doc/timing_frozen.rst` is the timing summary at every corner,
generated from T45's sign-off output. The hand-off views (`make
handoff`) were built from T45's database, and `make pinout` gave the
committed `doc/pinout.rst` again.

**Revision 2 (ECO) is not yet signed off in a release run.** The netlist
patch is proven equal to the patched synthesis
(`runs/r13_sat_patch.rst`): 4,098 cells, 611 of them registers. Run E8
(4 threads, outside `make signoff`) signed it off OPEN with only the
tool row. In T45 the ECO half ran in `make signoff` at 8 threads: setup
+0.253 ns and hold +0.049 ns on the flow's extraction, no frozen cell
moved, the project's ECO checks passed, and its sign-off failed `clocks`:
three new second-peak registers on one 730 um leaf net had 153 to
214 ps of clock slew at the typical corner. The ECO's sizing stage now
buffers such pins as closure does (commit 11672bc).

Run E9 took T45's ECO route database through the fixed sizing stage:
28 clock pins got buffers and sign-off's `clocks` passed, but `slack`
failed hold on 4 endpoints at the fast corner, the worst -0.078 ns into
a new register's scan data input (`runs/e9_signoff.txt`). Hold repair
after the clock pin buffers is open.

No `make signoff` from an empty folder has yet signed off both
databases, so release 1.0 is not yet named.

Runs are listed in `runs/index.rst`.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.35 ns uncertainty | 85 MHz (11.764 ns) | setup +0.231 ns (func, slow) | T45, e837e31 | met |
| Hold, every corner | 0 ns | +0.060 ns worst (func and shift, fast) | T45, e837e31 | met |
| Port register skew | 1.5 ns func (`spi_sck`), 1.83 ns func (`fe_clk`), 1.2 ns shift | met in both modes at every corner | T45, e837e31 | met |
| Clock pin slew at typical | 150 ps | met | T45, e837e31 | met |
| SRAM read path, clock lead | registered at the pins, lead 0.3 to 0.8 ns | met at every corner (`make clock-report`) | T45, e837e31 | met |
| Scan shift at 25 MHz | 40% port budgets, 4 chains within 1% | `make scan-shift` passes, chains 1,797 to 1,798 | T45, e837e31 | met |
| Cell count | 33,000 estimated; 42,361 at synthesis of the frozen RTL (`doc/plan.rst` section 8.1) | 42,361 at synthesis, 58,689 in the routed database (1,077,452 um2) with scan, tree, repair, hold and tie cells | T45, e837e31 | 28% over the estimate at synthesis, see `runs/r08_closure_pass.rst` |
| Utilization | 52% at the start | 51.6% at synthesis, 54.6% placed (`make check-route`) | T45, e837e31 | met |
| Cycles of one satellite-Doppler cell | at most 242,000 | 239,659 | T45, e837e31 | met |
| Cycles of one lane hypothesis | at most 8,200 | 8,197 | T45, e837e31 | met |
| Die | square, seal ring, QFN-56; at most 16,913,808 um2 | 4,112.64 um square (16,913,808 um2), 56 pads, seal ring and fill in the GDS | T45, e837e31 | met |
| Routing | no overflow, clean | 0 overflow, 0 router markers, 0 antenna nets | T45, e837e31 | met |
| Keep-out | a fifth of the core side, empty | 677.4 um square, empty (`make check-route`) | T45, e837e31 | met |
| Static IR drop | 3% per rail | 1.21% worst (`ir` passes) | T45, e837e31 | met |
| Power-grid current density | LEF DC limits | worst 0.545 of the limit, VDD Metal1 | T45, e837e31 | met |
| Electrical | Liberty and SDC limits | met (19 of 19 items) | T45, e837e31 | met |
| LVS | clean | 25 of 25 items | T45, e837e31 | met |
| DRC | clean | met: 591 KLayout rules and density, the GDS equal to the database | T45, e837e31 | met |
| Power | estimate | 113.4 mW on the load-phase workload (an estimate) | T45, e837e31 | recorded |

The table is revision 1's, from run T45. Revision 2 has no database signed off in a release run, so its targets
are not listed here; T45's ECO figures are in `runs/r14_clock_pin_nets.rst`.

## What is open

- The `routing` item `top_layer` counts the signal pads' TopMetal2 bond
  pads as wires: a `tool:` row, with `make check-route` (item layers)
  standing in. Tried again with signoff 1.6d on the databases of runs
  T42 to T45 and on the ECO databases of E4, E7, E8 and T45: it fails
  the same way on each. The row in `signoff/pending` covers both
  configurations.
- Release 1.0: one `make signoff` from an empty folder that signs off
  both databases, after the ECO's hold repair with its clock pin buffers
  (run E9: -0.078 ns) is fixed. T44 was one at caa0900 and
  failed `clocks` on the frozen half; the fixes are in, and T45
  ran its stages from closure on only.
- Repeatability: T44's clock tree stage mirrored one cell fewer than
  T43's with the same inputs and threads, and its database differed from
  there on. The cause was not found, so a rebuild may give another
  database than the one signed off.
- The cell count: tie cells for each tied SRAM pin, the tree's dummy
  loads and buffer chains listed by `make cell-audit` are still in.
- Mutants: of the survivors of sign-off's draw, three change no output
  for any input that the interface specification allows, by reading
  of the RTL (`doc/verification.rst` section 1.4); the fourth
  (`antthrush_fft_scale.sv:41`) is caught by the spectrum unit test's
  `sparse` case, which the chip's bench has no time for.
- The filler removal around the keep-out is written twice, in
  `flow/repair.tcl` and `flow/eco_route.tcl`.
- Hand-off: the views of T45's frozen database were built by `make
  handoff`; the ECO database's views were last built from E8's database.

## Tools

The project needs the machine's sign-off command `signoff` (the project's
sign-off: only its SIGNOFF PASS counts as signed off), Yosys with
`read_slang` and its ABC (`yosys-abc`, for the ECO patch's proof),
OpenROAD, Verilator, Icarus Verilog 13, KLayout with its Python module
(`$PYTHON_EXE`), Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT` with the flow platform files in
`$FLOW_HOME/platforms/ihp-sg13g2`.

## Test command

    make ci

This runs the model self-checks, compares the committed bench vectors with
their generator, runs `signoff` on the sources and the bench (with
mutants and coverage), runs the spectrum unit test with its check that
the `sparse` case catches a width mutant of the block exponent logic
(`make unit`), runs the flow through global placement with its checks,
and runs `signoff --early` on the placed database. `.ci/run` calls
it. `make help` lists the single steps.

`make signoff` rebuilds the chip from a clean checkout to GDS, runs the
project's own checks of the
routed chip (`check-route`, `clock-report`, `four-state`, `scan-shift`),
then `signoff` in full with `--record` (about an hour at `-j 8`) and the
power-grid current density check on its IR-drop solution. It then builds
the ECO database from the frozen one (`make eco`), runs the same checks
on it (`eco-check-route`, `eco-clock-report`, `eco-four-state`,
`eco-scan-shift`), `signoff` on `signoff/antthrush_eco.toml` and
`eco-current-density`. Once the frozen chip is streamed, its checks and
sign-off run beside the ECO's build. It ends with the verdicts of both
databases. Run T42 took 2 hours at `THREADS=8 SIGNOFF_J=8` without the
ECO, 40 minutes of it in `signoff`; in run T43 the frozen half took
2 hours 35 minutes, with its sign-off beside the ECO's build. It runs
outside CI. `make cell-audit` counts the cells by class and stage and by unit.
