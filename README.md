# Antthrush-ACE

Antthrush-ACE is a dual-band GNSS snapshot correlator chip in IHP SG13G2.
It captures 2 ms of GPS L1 and L5 from an RF front end as 2-bit I/Q
samples, finds the L5 pilot code phase of each satellite and Doppler cell
by a 16,384-point FFT correlation, and refines the pseudorange in a bank of
time-domain lanes, each testing one ionospheric delay hypothesis. A host
MCU drives it over an SPI target. The core runs at 85 MHz with 11 kit
SRAMs inside a 56-pad ring.

![Routed chip, revision 1 (run T42)](runs/routed_small.png)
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

**Revision 1 (frozen).** The last full sign-off run is T43
(`make signoff THREADS=8 ECO_THREADS=8 SIGNOFF_J=6 SIGNOFF_ECO_J=8` at
commit c838e47, from an empty build folder). Its frozen database is the
same as T42's (commit 088fd42), with the same figures. It ended SIGNOFF
OPEN with 27 checks passed:

- Setup is met at +0.245 ns and hold at +0.051 ns.
- The one open item is the `routing` item `top_layer`. It is a `tool:`
  row in `signoff/pending`, and `make check-route` (item layers) stands
  in for it.
- The project's own checks (`check-route`, `clock-report`, `four-state`,
  `scan-shift`, `current-density`) all pass.

`runs/t43_signoff.txt` holds the summary, `runs/t42_signoff.txt` the
worst setup and hold paths of the same database, and `runs/signoff.csv`
its figures. `doc/timing_frozen.rst` is the timing summary at every
corner, generated from T43's sign-off output. The hand-off views
(`make handoff`) and `doc/pinout.rst` were built from T42's database.

**Revision 2 (ECO) is not yet signed off in a release run.** The netlist patch is now proven
equal to the patched synthesis (`runs/r13_sat_patch.rst`):
`scripts/eco_netlist.py` proves wide cones by SAT sweeping in ABC, and
the patch is 4,098 cells. On the patch stage's database, sign-off's
`equiv`, `rtl` and `gatesim` pass (`--only` runs). Run E7 took the ECO
stages on a frozen database identical to T43's: setup +0.215 ns and hold
+0.050 ns on the flow's extraction, but 1,369 frozen cells moved by the
antenna rounds' diode placement, and its sign-off failed `electrical` on
one frozen SRAM input's slew that a reroute had lengthened. Run E8 took
E7's patch through the later stages with the antenna rounds locking the
placed cells: setup +0.455 ns and hold +0.051 ns on the flow's
extraction, no frozen cell moved. **E8's sign-off ended SIGNOFF OPEN
with 28 checks passed and only the tool row `top_layer` open**
(`runs/e8_signoff.txt`): setup +0.455 ns, hold +0.051 ns, DRC, LVS
(25 of 25), IR drop, the frozen check, equiv, rtl, gatesim, the bench
and mutants pass, and the goals (no frozen cell moved; second-peak cell
cycles 239,659 against 242,000) are met. The project's ECO checks
(`eco-check-route`, `eco-clock-report`, `eco-four-state`,
`eco-scan-shift`, `eco-current-density`) pass on it, its hand-off views
build, and its pinout is the same as revision 1's.
`doc/timing_eco.rst` is its timing summary. E8 ran outside
`make signoff`, with its last stages at 4 threads, so it is not yet a
release run.

T43's ECO half was stopped in its sizing stage, since its sign-off would
have ended after the session's time. No `make signoff` from an empty
folder has yet signed off both databases at commit 53e167d or later, so
release 1.0 is not yet named.

Runs are listed in `runs/index.rst`.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.35 ns uncertainty | 85 MHz (11.764 ns) | setup +0.245 ns (func, slow) | T43, c838e47 | met |
| Hold, every corner | 0 ns | +0.051 ns worst (shift, fast), +0.058 ns in func | T43, c838e47 | met |
| Port register skew | 1.5 ns func (`spi_sck`), 1.83 ns func (`fe_clk`), 1.2 ns shift | met in both modes at every corner | T43, c838e47 | met |
| Clock pin slew at typical | 150 ps | met | T43, c838e47 | met |
| SRAM read path, clock lead | registered at the pins, lead 0.3 to 0.8 ns | met at every corner (`make clock-report`) | T43, c838e47 | met |
| Scan shift at 25 MHz | 40% port budgets, 4 chains within 1% | `make scan-shift` passes, chains 1,797 to 1,798 | T43, c838e47 | met |
| Cell count | 33,000 estimated; 42,361 at synthesis of the frozen RTL (`doc/plan.rst` section 8.1) | 42,361 at synthesis, 58,716 in the routed database (1,077,373 um2) with scan, tree, repair, hold and tie cells | T43, c838e47 | 28% over the estimate at synthesis, see `runs/r08_closure_pass.rst` |
| Utilization | 52% at the start | 51.6% at synthesis, 54.6% placed (`make check-route`) | T43, c838e47 | met |
| Cycles of one satellite-Doppler cell | at most 242,000 | 239,659 | T43, c838e47 | met |
| Cycles of one lane hypothesis | at most 8,200 | 8,197 | T43, c838e47 | met |
| Die | square, seal ring, QFN-56; at most 16,913,808 um2 | 4,112.64 um square (16,913,808 um2), 56 pads, seal ring and fill in the GDS | T43, c838e47 | met |
| Routing | no overflow, clean | 0 overflow, 0 router markers, 0 antenna nets | T43, c838e47 | met |
| Keep-out | a fifth of the core side, empty | 677.4 um square, empty (`make check-route`) | T43, c838e47 | met |
| Static IR drop | 3% per rail | 1.21% worst (`ir` passes) | T43, c838e47 | met |
| Power-grid current density | LEF DC limits | worst 0.545 of the limit, VDD Metal1 | T43, c838e47 | met |
| Electrical | Liberty and SDC limits | met (19 of 19 items) | T43, c838e47 | met |
| LVS | clean | 25 of 25 items | T43, c838e47 | met |
| DRC | clean | met, every Metal2 to Metal4 window at 25% or more | T43, c838e47 | met |
| Power | estimate | 113.4 mW on the load-phase workload (an estimate) | T43, c838e47 | recorded |

The table is revision 1's, from run T43, whose database is T42's (commit
088fd42) rebuilt. Revision 2 has no signed-off database from a release
run yet, so its targets are not listed here; run E7's figures are in
`runs/r13_sat_patch.rst`.

## What is open

- The `routing` item `top_layer` counts the signal pads' TopMetal2 bond
  pads as wires: a `tool:` row, with `make check-route` (item layers)
  standing in. Tried again with signoff 1.6d on the databases of runs
  T42 and T43 and on the ECO databases of E4 and E7: it fails the same
  way on each. The row in `signoff/pending` covers both configurations.
- The cell count: tie cells for each tied SRAM pin, the tree's dummy
  loads and buffer chains listed by `make cell-audit` are still in.
- Second-peak ECO:
  - The specification (`doc/interface.rst` section 6), the model, and
    the RTL and bench patches in `eco/` are in. The bench passes,
    including the goal figure `second_cell_cycles`: 239,659 against
    242,000.
  - The netlist patch is proven equal to the patched synthesis, by
    exhaustive simulation on narrow cones and SAT sweeping on wide ones
    (`runs/r13_sat_patch.rst`).
  - Open: one `make signoff` from an empty folder at 53e167d or later
    that signs off the ECO database (E8 did, outside `make signoff`),
    then release 1.0. Run T43 signed off the frozen half; its ECO half
    was stopped for time.
  - The ECO stages of E8 ran at 4 threads on E7's patch; a release run
    repeats them at `ECO_THREADS=8`.
- Hand-off: the views of T42's database and of E8's ECO database were
  built by `make handoff`; both are to be built again from the release
  run.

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
`eco-current-density`. Once the frozen chip is streamed, its checks and
sign-off run beside the ECO's build. It ends with the verdicts of both
databases. Run T42 took 2 hours at `THREADS=8 SIGNOFF_J=8` without the
ECO, 40 minutes of it in `signoff`; in run T43 the frozen half took
2 hours 35 minutes, with its sign-off beside the ECO's build. It runs
outside CI. `make cell-audit` counts the cells by class and stage and by unit.
