# Antthrush-ACE

Antthrush-ACE is a dual-band GNSS snapshot correlator chip in IHP SG13G2.
It captures 2 ms of GPS L1 and L5 from an RF front end as 2-bit I/Q
samples, finds the L5 pilot code phase of each satellite and Doppler cell
by a 16,384-point FFT correlation, and refines the pseudorange in a bank of
time-domain lanes, each testing one ionospheric delay hypothesis. A host
MCU drives it over an SPI target. The core runs at 85 MHz with 11 kit
SRAMs inside a 56-pad ring.

![Routed chip, revision 1 (run T59)](runs/routed_small.png)
![Routed chip, revision 2 (run T59)](runs/eco_routed_small.png)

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

**Release 1.0.2** is commit b64058d. Its flow closes the whole keep-out
square, 677.376 um on a side, to signal wires on Metal1 to Metal5, and
its floorplan check reads every routed signal wire and via against the
square (`runs/r19_keepout_wiring.rst`). Its databases were built in two
runs, in a fresh checkout beside the project's lock: run T57, `make
signoff THREADS=8 ECO_THREADS=8 SIGNOFF_J=6 SIGNOFF_ECO_J=8` from an
empty build folder at commit 133f53d, whose flow differs from b64058d's
only in the final stage, and run T59, the same steps at b64058d in T57's
folder, which redid the final stage and everything after it, frozen and
ECO. Run T58, `make eco` from another empty folder at 133f53d, gave
T57's digest at every stage through sizing and at every ECO stage.

- **Revision 1 (frozen):** SIGNOFF OPEN in T59: 28 checks passed, `lock`, `rtl`, `drc` and `lvs` among them, and only the `routing` item `top_layer` open, a `tool:` row in `signoff/pending` for which `make check-route` (item layers) stands in. The project's checks (`check-route`, `clock-report`, `four-state`, `scan-shift`, `current-density`) pass.
- **Revision 2 (ECO):** SIGNOFF FAIL in T59: 28 checks passed, `lock`, `frozen` (ports, pins, pin order and outline unchanged), `drc`, `lvs`, `equiv` and `goals` among them, the same tool row open, and `rtl` failed (see What is open); a second `--only rtl` run on the same database passed. Sign-off counts 38 moved cells against its limit of 1,759, fewer than 3% of the frozen chip's 58,663 placed standard cells, which the ECO's patch stage derives from the frozen database it starts from (`eco/cells_moved_goal.toml` in the build folder). The project's ECO checks (`eco-check-route`, `eco-clock-report`, `eco-four-state`, `eco-scan-shift`, `eco-current-density`) pass.

`runs/t59_signoff.txt` holds the sign-off summaries, `runs/signoff.csv`
T59's figures, and `doc/timing_frozen.rst` and `doc/timing_eco.rst` the
timing summaries at every corner with the worst paths, generated from
T59's sign-off output. The hand-off views (`make handoff`) of both
databases were built from T59's databases, and `make pinout` gave the
committed `doc/pinout.rst` again for both.

**Checking a rebuild.** Every flow stage records the MD5 digest of its
database's DEF, and synthesis and the final stages that of their
netlists, in the build folder's figures. After a build at commit b64058d
with `THREADS=8` and `ECO_THREADS=8` (`make signoff`, or `make eco` for
the databases alone, then `make eco-check-route` for the ECO netlist's
figures), `make check-digests` compares them with
`runs/release_1_0_2.digests`, T59's, and names the first stage that
differs; `make digests` prints them. No second build of b64058d itself
was compared: T58 repeats T57 at 133f53d, where every stage but the
final one is the same as at b64058d. Digests at other thread counts were not compared. Release
1.0.1 (commit 7a94dbe, `runs/release_1_0_1.digests`) left a band 1.616 um
wide along the square's west and south edges open to signal wires.

**Since release 1.0.2.** Commits 1823c32 and c5c2507 (the RTL above),
7b91d9c (the keep-out obstruction's edges rounded outward onto the 5 nm
manufacturing grid in the blockages stage, so that the grid generator
ends its rails on the grid; the final stage's snap of supply shapes is
gone, kept in `flow/retired/snap_supply_shapes.tcl` as release 1.0.2's
final stage ran it at b64058d), bb9d1a3 (the ECO patch stage's second
repair round) and e80655a (a clock multiplexer copy for far sample
registers, below) are not a release: no database of them is signed off.
Run T63, `make signoff` with the settings above from an empty folder at
c5c2507 (`runs/r20_rtl_readings.rst`):

- **Revision 1 (frozen):** SIGNOFF FAIL on `clocks` alone, with the tool
  row open and 27 checks passed, among them `rtl` (every point proved in
  1,286 s, no random runs), `drc` (no marker: no supply shape off the
  grid), `lvs`, `equiv`, `bench` and `mutants`. Setup +0.144 ns (slow),
  hold +0.022 ns (fast), 59,645 placed cells, IR 1.22%, 115.3 mW (an
  estimate). The failed item: the shift-mode port skew at the slow corner
  is 1.803 ns against 1.2 ns, from the four sample registers
  `u_capture.sample[0]` to `[3]`, which the clock tree gives no branch
  of their own. The project's checks of the routed chip pass.
- **Revision 2 (ECO):** the build stopped in the patch stage (RSZ-0074),
  which commit bb9d1a3 mends; `make eco` at bb9d1a3 in T63's folder then
  built it (setup -0.104 ns, 64,910 cells, 0 cells moved). Its sign-off
  (`make signoff-eco`) passed `rtl` with every point proved in 1,648 s,
  and `lock`, `frozen`, `equiv`, `bench`, `mutants`, `gatesim`, `ir`
  among the 23 that passed; it fails `slack` (-0.104 ns at one endpoint),
  `electrical` (two pins over their capacitance limit) and `clocks` (the
  frozen database's shift-mode port skew), with the tool row open. It
  was stopped before `drc` and `lvs` ended, to free memory for run T66
  (`runs/t63_eco_signoff.txt`). The project's ECO checks pass.

Runs are listed in `runs/index.rst`.

Databases, GDS and sign-off of run T59 (commit b64058d). Timing is
sign-off's, on its own extraction, at 5% OCV and 0.35 ns uncertainty.

| Target | Specification | Revision 1 (frozen) | Revision 2 (ECO) | State |
|---|---|---|---|---|
| Core clock, slow corner | 85 MHz (11.764 ns) | setup +0.369 ns (func, slow) | setup +0.486 ns (func, slow) | met |
| Hold, every corner | 0 ns | +0.058 ns worst (shift, fast) | +0.052 ns worst (fast) | met |
| Port register skew | 1.5 ns func (`spi_sck`), 1.83 ns func (`fe_clk`), 1.2 ns shift | 1.19, 1.43, 1.03 ns (slow) | 1.19, 1.43, 1.09 ns (slow) | met |
| Clock pin slew at typical | 150 ps | 107.5 ps worst, 7,193 pins | 107.5 ps worst, 7,791 pins | met |
| SRAM read path, clock lead | registered at the pins, lead 0.3 to 0.8 ns at the slow corner | met at the slow corner, where the plan sets it: 0.390 to 0.587 ns (`make clock-report`; typical 0.250 to 0.374 ns and fast 0.174 to 0.258 ns reported) | the same at the slow corner, 0.390 to 0.587 ns (`make eco-clock-report`) | met |
| Scan shift at 25 MHz | 40% port budgets, 4 chains within 1% | `make scan-shift` passes, chains 1,797 to 1,798 | `make eco-scan-shift` passes, chains 1,945 to 1,948 | met |
| Second peak | no cycle added to a cell; moved cells under 3% | -- | 239,659 cycles a cell with the search; 38 cells moved by sign-off's count, against its limit of 1,759 | met |
| Cell count | 33,000 estimated (`doc/plan.rst` section 8.1) | 42,361 at synthesis, 58,663 placed (1,077,191 um2) with scan, tree, repair, hold and tie cells | 63,904 placed (1,165,117 um2) | 28% over the estimate at synthesis, see `runs/r08_closure_pass.rst` |
| Utilization | 52% at the start | 51.6% at synthesis, 54.6% placed | 52.2% at synthesis, 55.3% placed | met |
| Cycles of one satellite-Doppler cell | at most 242,000 | 239,659 | 239,659 | met |
| Cycles of one lane hypothesis | at most 8,200 | 8,197 | 8,197 | met |
| Die | square, seal ring, QFN-56; at most 16,913,808 um2 | 4,112.64 um square, 56 pads, seal ring and fill in the GDS | the same; ports, pins, pin order and outline unchanged (`frozen`) | met |
| Routing | no overflow, clean | 0 overflow, 0 router markers, 0 antenna nets | 0 router markers, 0 antenna nets | met |
| Keep-out | a fifth of the core side, no cells and no signal wires; power straps may cross | 677.376 um square: no cell, Metal1 to Metal5 obstructed over all of it, none of 1,810,225 wire and via shapes of 58,418 routed signal nets in it; only TopMetal1 and TopMetal2 straps cross it (`make check-route`, items keep-out and keep-out wiring) | the same square: none of 2,071,041 shapes of 63,597 routed signal nets in it (`make eco-check-route`) | met |
| Static IR drop | 3% per rail | 1.21% worst | 1.21% worst | met |
| Power-grid current density | LEF DC limits | worst 0.545 of the limit, VDD Metal1 | worst 0.546, VDD Metal1 | met |
| Electrical | Liberty and SDC limits | 19 of 19 items | 19 of 19 items | met |
| LVS | clean | 25 of 25 items | 25 of 25 items | met |
| DRC | clean | KLayout rules and density, 0 markers; the GDS equal to the database | the same, 0 markers | met |
| Power | estimate | 113.4 mW on the load-phase workload (an estimate) | 113.8 mW (an estimate) | recorded |

## What is open

- The `routing` item `top_layer` counts the signal pads' TopMetal2 bond
  pads as wires: a `tool:` row, with `make check-route` (item layers)
  standing in. Tried again with signoff 1.6d on T59's ECO database in
  T60 to T62 and on T63's frozen database: it fails the same way, as on
  every database since T24. The row in `signoff/pending` covers both
  configurations.
- Release 1.0.2's revision 2 failed `rtl` in its release run T59 (its
  optimised reading of the RTL found registers without partners). Three
  full ECO sign-offs of the same database beside other work (T60 to T62)
  passed it on the reading as written, in 38.8 to 39.7 minutes of that
  reading; the failure was not reproduced and the check's files do not
  say why T59 left that reading. The RTL of c5c2507 gives both readings
  the same registers and no undecided point (`runs/r20_rtl_readings.rst`);
  the check proved every point on T63's frozen database in 1,286 s and
  on its ECO database in 1,648 s, each time on the reading as written.
  A second full sign-off of that ECO database started beside it (T64)
  was killed before its check ended (exit status 137); another (T66)
  passed the check with every point proved in 2,437 s. Both passing runs
  kept the reading as written; the optimised reading's verdict on the
  mended RTL rests on the diagnostic comparison, not on the check.
- The ECO database of bb9d1a3 misses setup by 0.104 ns and two pins'
  capacitance limits: its patch stage's second repair round fell back to
  placement estimates (RSZ-0074) and left -1.593 ns on the global
  routes, against -0.481 ns in T59.
- T63's frozen database fails the shift-mode port skew (above). In
  release 1.0.2 the four sample registers hung on a tree below a clone of
  the front-end clock multiplexer's driver, made by placement's repair,
  and passed; T63's placement made no such clone. Commit e80655a gives
  them a copy of the multiplexer in the clock tree stage. Run T65 built
  the frozen database with it from the clock tree stage on, at 2f7d8ce,
  on T63's placed database: sign-off's `clocks`, `slack` and
  `electrical` checks alone pass on it (shift port skew 1.094 ns, setup
  +0.011 ns, hold +0.018 ns); its full sign-off and its ECO were not run.
  Both databases must be built from empty at the current commit and
  signed off; the committed stage digests stay those of release 1.0.2
  (`runs/release_1_0_2.digests`) until then.
- The Dadda reduction loop is written twice, in the butterfly's
  multiplier and in the peak unit's squares; one shared function would
  change the multiplier's netlist, and was not tried.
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
with the verdicts of both databases. In run T54 (`THREADS=8
ECO_THREADS=8 SIGNOFF_J=6 SIGNOFF_ECO_J=8`, beside the second build T55)
the frozen chip took 1 hour 42 minutes to its GDS and final timing, its checks and sign-off 68 minutes beside the ECO's build (73 minutes), and the ECO's checks and sign-off 74 minutes after that: 4 hours 11 minutes in all. It runs outside CI. `make cell-audit` counts the cells by class and stage and by unit.
