# Antthrush-ACE

Antthrush-ACE is a dual-band GNSS snapshot correlator chip in IHP SG13G2.
It captures 2 ms of GPS L1 and L5 from an RF front end as 2-bit I/Q
samples, finds the L5 pilot code phase of each satellite and Doppler cell
by a 16,384-point FFT correlation, and refines the pseudorange in a bank of
time-domain lanes, each testing one ionospheric delay hypothesis. A host
MCU drives it over an SPI target. The core runs at 85 MHz with 11 kit
SRAMs inside a 56-pad ring.

![Routed chip, revision 1 (run T54)](runs/routed_small.png)
![Routed chip, revision 2 (run T54)](runs/eco_routed_small.png)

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

**Release 1.0.1** is commit 7a94dbe. Both databases were built and
signed off by release run T54, `make signoff THREADS=8 ECO_THREADS=8
SIGNOFF_J=6 SIGNOFF_ECO_J=8` from an empty build folder at that commit,
in a fresh checkout beside the project's lock, so both sign-offs
compared it. It took 4 hours 11 minutes. Run T55, `make eco THREADS=8
ECO_THREADS=8` from another empty folder at the same commit, gave the
same database digest at every stage, frozen and ECO
(`runs/release_1_0_1.digests`, `runs/r17_reproducible_builds.rst`).

- **Revision 1 (frozen):** SIGNOFF OPEN in T54: 28 checks passed, `lock`, `rtl`, `drc` and `lvs` among them, and only the `routing` item `top_layer` open, a `tool:` row in `signoff/pending` for which `make check-route` (item layers) stands in. The project's checks (`check-route`, `clock-report`, `four-state`, `scan-shift`, `current-density`) pass.
- **Revision 2 (ECO):** SIGNOFF OPEN in T54: 29 checks passed, `lock`, `frozen` (ports, pins, pin order and outline unchanged), `rtl`, `drc`, `lvs` and `goals` among them, and only the same tool row open. Sign-off counts 39 moved cells against its limit of 1,761 (3% of the frozen chip's 58,689 placed cells); a comparison of the two final DEF files shows that all 39 are cells that the ECO resized and legalised anew, the farthest 102 um away. The project's ECO checks (`eco-check-route`, `eco-clock-report`, `eco-four-state`, `eco-scan-shift`, `eco-current-density`) pass.

`runs/t54_signoff.txt` holds the sign-off summaries, `runs/signoff.csv`
T54's figures, and `doc/timing_frozen.rst` and `doc/timing_eco.rst` the
timing summaries at every corner with the worst paths, generated from
T54's sign-off output. The hand-off views (`make handoff`) of both
databases were built from T54's databases, and `make pinout` gave the
committed `doc/pinout.rst` again for both.

**Checking a rebuild.** Every flow stage records the MD5 digest of its
database's DEF, and synthesis and the final stages that of their
netlists, in the build folder's figures. After a build from an empty
folder at commit 7a94dbe with `THREADS=8` and `ECO_THREADS=8` (`make
signoff`, or `make eco` for the databases alone, then `make
eco-check-route` for the ECO netlist's figures), `make check-digests`
compares them with `runs/release_1_0_1.digests` (committed after the
release, with the records of T54 and T55) and names the first stage
that differs; `make digests` prints them. Digests at other thread
counts were not compared. At commit 7a94dbe itself, `make ci` fails its
digest case, whose folder the checkout's ignore list left out; commit
f9c74bc moves it and changes nothing else of the flow. Release 1.0 (commit bc8364c, run T49,
`runs/r16_release_1_0.rst`) signed off OPEN with the same tool row, but
its flow gave another frozen database on each rebuild: the clock tree
stage's `optimize_mirroring` took nets of equal length in an order that
followed their addresses in memory. The flow now mirrors cells by its
own `mirror_cells`, which makes the same choices in a fixed order.

Runs are listed in `runs/index.rst`.

Databases, GDS and sign-off of run T54 (commit 7a94dbe). Timing is
sign-off's, on its own extraction, at 5% OCV and 0.35 ns uncertainty.

| Target | Specification | Revision 1 (frozen) | Revision 2 (ECO) | State |
|---|---|---|---|---|
| Core clock, slow corner | 85 MHz (11.764 ns) | setup +0.231 ns (func, slow) | setup +0.159 ns (func, slow) | met |
| Hold, every corner | 0 ns | +0.060 ns worst (func and shift, fast) | +0.045 ns worst (fast) | met |
| Port register skew | 1.5 ns func (`spi_sck`), 1.83 ns func (`fe_clk`), 1.2 ns shift | 1.26, 1.54, 0.95 ns (slow) | 1.24, 1.54, 0.98 ns (slow) | met |
| Clock pin slew at typical | 150 ps | 119.0 ps worst, 7,193 pins | 108.7 ps worst, 7,791 pins | met |
| SRAM read path, clock lead | registered at the pins, lead 0.3 to 0.8 ns | met at every corner (`make clock-report`) | met (`make eco-clock-report`) | met |
| Scan shift at 25 MHz | 40% port budgets, 4 chains within 1% | `make scan-shift` passes, chains 1,797 to 1,798 | `make eco-scan-shift` passes, chains 1,945 to 1,948 | met |
| Second peak | no cycle added to a cell; moved cells under 3% | -- | 239,659 cycles a cell with the search; 39 cells moved by sign-off's count (limit 1,761), all of them resized | met |
| Cell count | 33,000 estimated (`doc/plan.rst` section 8.1) | 42,361 at synthesis, 58,689 placed (1,077,452 um2) with scan, tree, repair, hold and tie cells | 63,968 placed (1,165,913 um2) | 28% over the estimate at synthesis, see `runs/r08_closure_pass.rst` |
| Utilization | 52% at the start | 51.6% at synthesis, 54.6% placed | 52.2% at synthesis, 55.3% placed | met |
| Cycles of one satellite-Doppler cell | at most 242,000 | 239,659 | 239,659 | met |
| Cycles of one lane hypothesis | at most 8,200 | 8,197 | 8,197 | met |
| Die | square, seal ring, QFN-56; at most 16,913,808 um2 | 4,112.64 um square, 56 pads, seal ring and fill in the GDS | the same; ports, pins, pin order and outline unchanged (`frozen`) | met |
| Routing | no overflow, clean | 0 overflow, 0 router markers, 0 antenna nets | 0 router markers, 0 antenna nets | met |
| Keep-out | a fifth of the core side, empty | 677.4 um square, empty | 677.4 um square, empty | met |
| Static IR drop | 3% per rail | 1.21% worst | 1.21% worst | met |
| Power-grid current density | LEF DC limits | worst 0.545 of the limit, VDD Metal1 | worst 0.546, VDD Metal1 | met |
| Electrical | Liberty and SDC limits | 19 of 19 items | 19 of 19 items | met |
| LVS | clean | 25 of 25 items | 25 of 25 items | met |
| DRC | clean | KLayout rules and density, 0 markers; the GDS equal to the database | the same, 0 markers | met |
| Power | estimate | 113.4 mW on the load-phase workload (an estimate) | 113.7 mW (an estimate) | recorded |

## What is open

- The `routing` item `top_layer` counts the signal pads' TopMetal2 bond
  pads as wires: a `tool:` row, with `make check-route` (item layers)
  standing in. Tried again with signoff 1.6d on both databases of T54:
  it fails the same way, as on every database since T24. The row in
  `signoff/pending` covers both configurations. Nothing else is open in
  either sign-off of release 1.0.1.
- The `rtl` check's verdict: on the databases of T16, E4 and E10 and on
  a rebuild of release 1.0, the check left its second reading of the
  RTL (as written) for a third, optimised one, whose merged and narrowed
  registers have no partner in the netlist, and failed, each time after
  37 minutes or more. Thirteen `--only rtl` runs on T50's and T52's
  frozen databases, two on T55's ECO database and the sign-offs of T50
  and T54 passed on the second reading, at patience 1, 4 and 12, alone,
  beside builds and starved of processor time, so the failure was not
  reproduced and its cause is not known
  (`runs/r18_rtl_check.rst`). `patience` is 12 in both configurations
  as a margin whose effect no run has shown. It has no row in
  `signoff/pending`, since the check passes.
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
`eco-current-density`. Once the frozen chip is streamed and its final
timing made, its checks and sign-off run beside the ECO's build. It ends
with the verdicts of both databases. In run T54 (`THREADS=8
ECO_THREADS=8 SIGNOFF_J=6 SIGNOFF_ECO_J=8`, beside the second build T55)
the frozen chip took 1 hour 42 minutes to its GDS and final timing, its checks and sign-off 68 minutes beside the ECO's build (73 minutes), and the ECO's checks and sign-off 74 minutes after that: 4 hours 11 minutes in all. It runs outside CI. `make cell-audit` counts the cells by class and stage and by unit.
