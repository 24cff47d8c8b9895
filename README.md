# Antthrush-ACE

Antthrush-ACE is a dual-band GNSS snapshot correlator chip in IHP SG13G2.
It captures 2 ms of GPS L1 and L5 from an RF front end as 2-bit I/Q
samples, finds the L5 pilot code phase of each satellite and Doppler cell
by a 16,384-point FFT correlation, and refines the pseudorange in a bank of
time-domain lanes, each testing one ionospheric delay hypothesis. A host
MCU drives it over an SPI target. The core runs at 85 MHz with 11 kit
SRAMs inside a 56-pad ring.

![Routed chip, revision 1 (run T69)](runs/routed_small.png)
![Routed chip, revision 2 (run T69)](runs/eco_routed_small.png)

The specification is in `doc/`: `interface.rst` (ports, registers, SPI
frame, jobs), `plan.rst` (units, memories, clocking, floorplan, power,
derived sizes) and `design_review.rst` (review findings and the tests that
cover them).

## Status

The RTL was frozen at commit bc9a075 (`LANES` = 4): 42,361 standard cells
and 739,573 um2 at synthesis, which at 52% utilization with the 5.180 mm2
of SRAMs give a core of 3,386.88 um square (11.471 mm2), a spine channel
of 918.54 um, a top channel of 584.46 um and a die of 4,112.64 um square
(16.914 mm2), derived in `doc/plan.rst` section 8.1. After freeze an RTL
change needs a reason from a report, a review or a failing test. Commits
1823c32 and c5c2507 changed it for sign-off's `rtl` check
(`runs/r20_rtl_readings.rst`): no two flip-flops hold the same bit and
none holds a constant, and the peak unit's squares are a Dadda tree
written out bit by bit. The function, the testbench and the floorplan are
unchanged; synthesis gives 42,217 cells (7,163 flip-flops) and
736,976 um2.

The design has two databases. Revision 1 is the frozen chip. Revision 2
is the same routed chip with the second-peak search added by an
engineering change (ECO, `doc/interface.rst` section 6).

**Release 1.0.3** is commit bfb8768. Against release 1.0.2 (commit
b64058d) it changes:

- the RTL (commits 1823c32 and c5c2507, above);
- the blockages stage, which rounds the keep-out obstruction's edges
  outward onto the 5 nm manufacturing grid, so that the grid generator
  ends its rails on the grid (7b91d9c); release 1.0.2's final stage
  snapped the supply shapes instead, a step kept outside the build in
  `flow/retired/snap_supply_shapes.tcl`, which runs at b64058d;
- the clock tree stage, which gives each group of front-end sample
  registers far from the clock multiplexer a copy of it (e80655a);
- the ECO's patch stage, in which one full global route routes every net
  whose pins changed (490d548), and a last ECO stage, `eco_fix`, after
  the sizing stage, for drivers near their capacitance limit and for
  useful skew at the last setup misses (bfb8768;
  `runs/r21_eco_global_routes.rst`).

Its databases were built in run T69, in a fresh checkout beside the
project's lock: `make gds final THREADS=8` from an empty build folder at
commit 20d2e75, whose frozen stages have the same inputs as at bfb8768,
then `make signoff THREADS=8 ECO_THREADS=8 SIGNOFF_J=6 SIGNOFF_ECO_J=8`
at bfb8768 in the same folder, which found every frozen stage up to
date, signed off the frozen chip and built the ECO from its first stage
beside it, and then signed off the ECO.

- **Revision 1 (frozen):** SIGNOFF OPEN in T69: 28 checks passed, `lock`, `rtl` (every register, output, clock, reset and macro input proved), `clocks` (shift-mode port skew 1.094 ns against 1.2 ns), `drc` (no marker), `lvs`, `equiv`, `bench` and `mutants` among them, and only the `routing` item `top_layer` open, a `tool:` row in `signoff/pending` for which `make check-route` (item layers) stands in. The project's checks (`check-route`, `clock-report`, `four-state`, `scan-shift`, `current-density`) pass.
- **Revision 2 (ECO):** SIGNOFF OPEN in T69: 29 checks passed, `lock`, `frozen` (ports, pins, pin order and outline unchanged), `rtl` (every register, output, clock, reset and macro input proved), `slack`, `electrical`, `clocks`, `drc` (no marker), `lvs`, `equiv` and `goals` among them, and only the same tool row open. Sign-off counts 48 moved cells against its limit of 1,798, fewer than 3% of the frozen chip's 59,934 placed standard cells, which the ECO's patch stage derives from the frozen database it starts from (`eco/cells_moved_goal.toml` in the build folder). The project's ECO checks (`eco-check-route`, `eco-clock-report`, `eco-four-state`, `eco-scan-shift`, `eco-current-density`) pass.

`runs/t69_signoff.txt` holds the sign-off excerpts, `runs/signoff.csv`
T69's figures, and `doc/timing_frozen.rst` and `doc/timing_eco.rst` the
timing summaries at every corner with the worst paths, generated from
T69's sign-off output. The hand-off views (`make handoff`) and
`doc/pinout.rst` were last built from release 1.0.2's databases (run
T59), and not again for release 1.0.3; the pads, the die and the ports
are the same in both.

**Checking a rebuild.** Every flow stage records the MD5 digest of its
database's DEF, and synthesis and the final stages that of their
netlists, in the build folder's figures. After a build at commit bfb8768
with `THREADS=8` and `ECO_THREADS=8` (`make signoff`, or `make eco` for
the databases alone, then `make eco-check-route` for the ECO netlist's
figures), `make check-digests` compares them with
`runs/release_1_0_3.digests`, T69's, and names the first stage that
differs; `make digests` prints them. T69 repeated at every stage the digests of earlier builds of the same
inputs: through placement those of T63 (from empty at c5c2507), from the
clock tree stage to the final one those of T65, and at every ECO stage
those of T67 and T68, which ran the ECO's stages by hand on T65's
frozen database. Digests at other thread
counts were not compared. Release 1.0.2 (commit b64058d) has
`runs/release_1_0_2.digests` and release 1.0.1 (commit 7a94dbe)
`runs/release_1_0_1.digests`.

Runs are listed in `runs/index.rst`.

Databases, GDS and sign-off of run T69 (commit bfb8768). Timing is
sign-off's, on its own extraction, at 5% OCV and 0.35 ns uncertainty.

| Target | Specification | Revision 1 (frozen) | Revision 2 (ECO) | State |
|---|---|---|---|---|
| Core clock, slow corner | 85 MHz (11.764 ns) | setup +0.011 ns (func, slow) | setup +0.042 ns (func, slow) | met |
| Hold, every corner | 0 ns | +0.018 ns worst (fast) | +0.051 ns worst (fast) | met |
| Port register skew | 1.5 ns func (`spi_sck`), 1.83 ns func (`fe_clk`), 1.2 ns shift | 1.27, 1.59, 1.09 ns (slow) | 1.27, 1.59, 1.14 ns (slow) | met |
| Clock pin slew at typical | 150 ps | 115.5 ps worst, 7,166 pins | 104.1 ps worst, 7,764 pins | met |
| SRAM read path, clock lead | registered at the pins, lead 0.3 to 0.8 ns at the slow corner | met at the slow corner, where the plan sets it: 0.390 to 0.635 ns (`make clock-report`; typical 0.251 to 0.403 ns and fast 0.175 to 0.276 ns reported) | the same at the slow corner, 0.390 to 0.635 ns (`make eco-clock-report`) | met |
| Scan shift at 25 MHz | 40% port budgets, 4 chains within 1% | `make scan-shift` passes, chains 1,790 to 1,791 | `make eco-scan-shift` passes, chains 1,938 to 1,941 | met |
| Second peak | no cycle added to a cell; moved cells under 3% | -- | 239,659 cycles a cell with the search; 48 cells moved by sign-off's count, against its limit of 1,798 | met |
| Cell count | 33,000 estimated (`doc/plan.rst` section 8.1) | 42,217 at synthesis, 59,934 placed (1,090,413 um2) with scan, tree, repair, hold and tie cells | 46,404 at synthesis, 65,353 placed (1,179,498 um2) | 28% over the estimate at synthesis, see `runs/r08_closure_pass.rst` |
| Utilization | 52% at the start | 51.6% at synthesis, 54.7% placed | 52.1% at synthesis, 55.4% placed | met |
| Cycles of one satellite-Doppler cell | at most 242,000 | 239,659 | 239,659 | met |
| Cycles of one lane hypothesis | at most 8,200 | 8,197 | 8,197 | met |
| Die | square, seal ring, QFN-56; at most 16,913,808 um2 | 4,112.64 um square, 56 pads, seal ring and fill in the GDS | the same; ports, pins, pin order and outline unchanged (`frozen`) | met |
| Routing | no overflow, clean | 0 overflow, 0 router markers, 0 antenna nets | 0 router markers, 0 antenna nets | met |
| Keep-out | a fifth of the core side, no cells and no signal wires; power straps may cross | 677.376 um square: no cell, Metal1 to Metal5 obstructed over all of it, none of 1,827,777 wire and via shapes of 59,500 routed signal nets in it; only TopMetal1 and TopMetal2 straps cross it (`make check-route`, items keep-out and keep-out wiring) | the same square: none of 2,090,902 shapes of 64,824 routed signal nets in it (`make eco-check-route`) | met |
| Static IR drop | 3% per rail | 1.25% worst | 1.26% worst | met |
| Power-grid current density | LEF DC limits | worst 0.616 of the limit, VSS Metal1 | worst 0.617, VSS Metal1 | met |
| Electrical | Liberty and SDC limits | 19 of 19 items | 19 of 19 items | met |
| LVS | clean | 25 of 25 items | 25 of 25 items | met |
| DRC | clean | KLayout rules and density, 0 markers; the GDS equal to the database | the same, 0 markers | met |
| Power | estimate | 115.9 mW on the load-phase workload (an estimate) | 116.4 mW (an estimate) | recorded |

## What is open

- The `routing` item `top_layer` counts the signal pads' TopMetal2 bond
  pads as wires: a `tool:` row, with `make check-route` (item layers)
  standing in. Tried again with signoff 1.6d on both databases of T69:
  it fails the same way, as on every database since T24. The row in
  `signoff/pending` covers both configurations.
- The `rtl` check: it passed on both databases of T69, each time on the reading of the RTL as written (no optimised reading was made), with every register, output, clock, reset and macro input proved and no point left to the random runs. Release 1.0.2's revision 2 failed the check in
  its release run T59 after the check had left its reading of the RTL as
  written for an optimised one; three later sign-offs of that database
  passed it on the reading as written (T60 to T62). What makes the check
  take the optimised reading is not known, and the RTL of c5c2507 was
  read by the optimised reading in the project's diagnostic comparison
  only (`runs/r20_rtl_readings.rst`).
- The router's incremental mode removes the detailed wires of every net
  that an edit touched but routes again only the nets whose pins moved
  to other routing cells (`runs/r21_eco_global_routes.rst`). The ECO's
  patch stage therefore routes every changed net with a full global
  route; its second repair round still runs within an incremental
  session, which left 12 nets without wire or route in T69 before the
  full route that follows it.
- The frozen chip's setup margin is small: sign-off reads +0.011 ns of setup at the slow corner on revision 1 in T69, on the path from `u_core.u_spectrum.u_control.product_running` to `u_core.u_spectrum.u_scale.stage_shift[0]`. The ECO meets setup
  only after its last stage delays one register's clock
  (`u_core.u_spectrum.u_scale.stage_shift[0]`, a frozen path along the
  ECO area's edge that the ECO slows by 0.26 ns).
- Code written twice: the Dadda reduction loop, in the butterfly's
  multiplier and in the peak unit's squares (one shared function would
  change the multiplier's netlist, and was not tried); and the ECO fix
  stage's parsing of the capacitance report and choice of the next drive
  size, which repeat the sizing stage's for slews (`flow/eco_fix.tcl`
  and `flow/sizing.tcl`; sharing them changes the frozen sizing stage's
  script).
- The cell count: tie cells for each tied SRAM pin, the tree's dummy
  loads and buffer chains listed by `make cell-audit` are still in.
- Mutants: of the survivors of sign-off's draw, three change no output
  for any input that the interface specification allows, by reading
  of the RTL (`doc/verification.rst` section 1.4); the fourth
  (`antthrush_fft_scale.sv:41`) is caught by the spectrum unit test's
  `sparse` case, which the chip's bench has no time for.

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
(`make unit`), runs the keep-out wiring check on small blocks with a
signal shape of each kind in the square (`make check-keepout-cases`),
runs the flow through global placement with its checks,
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
`eco-current-density`. Once the frozen chip is streamed and its final
timing made, its checks and sign-off run beside the ECO's build. It ends
with the verdicts of both databases. In run T69 (`THREADS=8
ECO_THREADS=8 SIGNOFF_J=6 SIGNOFF_ECO_J=8`) the frozen chip took 2 hours
36 minutes from an empty folder to its GDS and final timing, with the
ECO's stages of run T67 beside part of it; its checks and sign-off took
96 minutes beside the ECO's build (1 hour 51 minutes), and the ECO's
checks and sign-off 110 minutes after that. It runs outside CI. `make cell-audit` counts the cells by class and stage and by unit.
