.. ===========================================================================
.. r04_check_faults.rst : the project's checks on bad inputs
.. ===========================================================================

=====================================
R04 The project's checks on bad input
=====================================

Each check that the project writes was run once on a deliberately bad
input and failed. The bad copies were made in scratch folders outside the
repository and are not kept. Sign-off's own checks are not part of this.

The placement checks of ``make check-place`` (``flow/check_place.tcl`` with
each SDC, then ``scripts/check_floorplan.py``) were run on damaged copies of
the placed database of the RTL of 01:07 (run T3).

=============================================== ===================================================
Bad input                                       Check that failed
=============================================== ===================================================
run T6: scan_in[2] and [3] north of keep-out    check_floorplan pad sides ("faces the keep-out")
a macro moved and flipped                       check_place macros, check_floorplan macro rows
a cell moved into the keep-out                  check_floorplan keep-out
a cell moved into the ECO area                  check_floorplan ECO area
the fe_clk and spi_sck pads swapped             check_floorplan pad sides
one scan data pin cut                           check_floorplan scan chains
an SRAM VDDARRAY! pin cut                       check_place supplies
the Metal5 straps and vias over C2 removed      check_place power grid (PSM-0069)
an SDC naming objects that do not exist         check_place unmatched
an SDC without port delays                      check_place unconstrained
settings with a core side of 3,000 um           check_floorplan utilization
settings with TopMetal1 as top signal layer     check_floorplan layers
no build folder                                 every check, as "cannot run"
=============================================== ===================================================

``make check-cases`` compares the committed bench vectors with the
generator's output. With one twiddle value changed in
``tests/cases/twiddle.hex`` it printed ``CHECK FAIL tests/cases/twiddle.hex
differs from the generator's output`` and exited 1.

``model/check_spectrum.py`` and ``model/check_frontend.py`` run their own
bad inputs on every run (a bank map without parity, an 8-edge turnaround,
a late block-exponent decision, a wrong code polynomial and others) and
fail if any of them passes, so ``make model`` shows both sides each time.
``model/check_lanes.py --bad-inputs`` does the same for the lanes (wrong
taps, a missing XA restart, the old score metric and others); all nine
bad inputs were rejected.

``model/check_lag_grid.py --rate 8.192`` (the sampling rate before the fold)
fails with a worst loss of 8.51 dB against the 3.5 dB bound.

Checks of the routed chip
-------------------------

The checks that ``make signoff`` adds were each run on bad inputs, made in
scratch folders and not kept. The scan and four-state simulations were
developed on the stitched netlist of the placed database (run T9
placement, RTL of 21f4100), before the routed netlist existed.

================================================= ===================================================
Bad input                                         Check that failed, and how
================================================= ===================================================
scan: one flop's scan input taken from the flop    ``scripts/scan_shift.py``: the net reaches two scan
before its neighbour                               inputs, 1,300 flops on no chain, 232 of 1,799 flush
                                                   bits wrong
scan: lockup latch of chain 0 removed              the netlist rule ("no lockup latch between
                                                   u_fe_reset_sync.reset_stage2 and
                                                   u_bank_cap_l1.rdata[9]"); the zero-delay
                                                   simulation alone passed this one
scan: one flop's D input left undriven             1 unknown bit at the second capture (every clock
                                                   gate open), named; the first capture missed it
                                                   because that flop's gate was closed
scan: one scan enable tied low                     every chain (chain 2 flushed 0 of 1,800 bits)
scan: chain file one flop too long                 the count (7,191 against 7,190), the traced length
                                                   and 120 flush bits
scan: SRAMs not preset                             X bits in the named ``rdata`` read registers
four-state: reset of ``u_regs.fe_enable`` tied     ``scripts/four_state.py``: ``fe_en`` unknown, 4 of
inactive                                           6 checks failed with clocks running, 5 of 7 with
                                                   clocks stopped
four-state: reset of ``u_regs.host_irq`` tied      only the stopped-clock scenario, 3 of 7 checks
inactive                                           (with clocks running its D input clears it)
current density: one Metal5 segment raised to      ``scripts/current_density.py``: ``OVER 2.125`` of
8.5 mA                                             the 4 mA limit, ``CHECK current_density FAIL``
current density: a TopVia1 row raised to 3 mA      ``OVER 1.071``
current density: an unknown layer, a NaN, a        "cannot run" with the reason, exit 1
segment off the metal, missing, empty and
header-only files, a LEF without the TopVia1
limit
clock report on the placed database (no tree)      ``flow/clock_report.tcl``: 11 of 11 SRAM clock
                                                   leads out of range (-0.03 to 0.05 ns)
supply feed points on the floorplan database       ``scripts/power_sources.py``: "no grid wire of VDD
(no grid)                                          within 60 um" of the first pad
missing netlist, no simulator, Icarus 12,          each of the scripts above stops with "cannot run"
``PDK_ROOT`` unset, a time-out                     and exit 1
GDS: the placed DEF of run T16 in place of the     ``scripts/gds.py``: "GDS-ERROR: the DEF has no vias
routed one                                         on signal nets; is it routed?", exit 1
GDS: a DEF that does not exist                     "GDS-ERROR: DEF ... is missing", exit 1
================================================= ===================================================

The scan simulation's capture check shows that ``scan_en`` low reaches every
flop, that no flop captures an unknown value once every flop is loaded and
the SRAMs are preset, and that the chains still shift exactly after two
captures. It has no expected response, so it does not show that the
captured values are right, and it runs without delays.

Floorplan of the ECO database
-----------------------------

With ``--frozen`` the floorplan check compares the ECO database with the
frozen one. Every macro and every instance of the pad ring (pads, corners,
ring fillers and bond pads) must keep its master, place and orientation,
and the die, the core and every port's pin boxes must stay as they were.
The ECO area must then hold standard cells and no longer carry its
placement blockage, and ``eco.chains`` must list the traced chain lengths.
The routed ECO database was not yet written, so the check was run on
copies of the patched database ``eco_patch.odb`` in a scratch folder,
against ``frozen.odb``:

.. code-block:: sh

   openroad -python -no_init -exit scripts/check_floorplan.py ECO_COPY eco_patch --frozen frozen.odb

On the unchanged copy every check passed:

.. code-block:: text

   CHECK ECO area                 PASS 500 by 200 um, 4406 standard cells, no blockage, beside .u_peak.
   CHECK scan chains              PASS lengths [1948, 1948, 1947, 1945], as in eco.chains
   CHECK frozen floorplan         PASS 11 macros, 520 ring instances, 32 ports, die and core as in frozen.odb

The bad copies were written by a few lines of OpenROAD Python. An
instance was set to ``PLACED``, moved with ``setLocation`` or turned with
``setOrient``, and set back to ``FIRM``. A ring filler got another master
with ``swapMaster``, and the port's pin was replaced by one shifted east.
Each bad input and the check that failed are listed below.

================================================= ===================================================
Bad input                                         Check that failed, and how
================================================= ===================================================
SRAM S2 moved east by one site (0.48 um)          frozen floorplan ("macro
                                                  u_core.u_spectrum.g_bank[2].u_signal_bank.g_2048.
                                                  u_sram.u_macro moved by (0.48, 0) um"), and macro
                                                  rows ("C2 is not above S2")
the ``fe_clk`` pad moved north by 0.48 um         frozen floorplan alone ("ring u_pad_fe_clk moved
                                                  by (0, 0.48) um")
SRAM CAP_L5 turned from MX to R0, and one south   frozen floorplan ("ring IO_FILL_IO_SOUTH_0_70 is
ring filler changed from ``sg13g2_Filler2000`` to sg13g2_Filler1000, frozen sg13g2_Filler2000; macro
``sg13g2_Filler1000``                             ... is R0, frozen MX"), and macro rows
the ``core_clk`` pin moved east by 0.48 um        frozen floorplan ("port core_clk pins changed")
``eco.chains`` with chain 3 one flop longer       scan chains ("eco.chains lengths [1948, 1948, 1947,
                                                  1946], traced [1948, 1948, 1947, 1945]")
frozen database missing, not an OpenDB file, or   frozen floorplan and ECO area, "no frozen database"
cut to its first megabyte                         or "cannot be read (reader exit -6)"
the frozen database checked against itself        ECO area ("1 placement blockages of 500 by 200 um
                                                  left; no standard cells in the ECO area") and scan
                                                  chains (no ``eco.chains``), while frozen floorplan
                                                  passed
================================================= ===================================================

Each failing run exited 1. ``make eco-check-route`` itself was run only on
a scratch folder in which the patched database stood in for
``eco_final.odb``.

Changed nets without a route in the ECO's patch stage
------------------------------------------------------

The patch stage fails when a net whose pins changed has neither a
detailed wire nor a segment of global route after the stage's global
route (``unrouted_nets`` and ``route_changed`` in ``flow/eco_patch.tcl``,
``runs/r21_eco_global_routes.rst``). Its count was run in a scratch
session on the patched database of run T67, with the procedure read from
the committed script: in a new session the router holds no route, so
every net that the stage left without wires stands for a changed net that
the router did not route.

================================================= ===================================================
Input                                             Count of nets without wire or route
================================================= ===================================================
T67's ``eco_patch.odb``, 8,833 signal nets        8,833, all of them (the stage would fail)
without wires, before any global route
the same after one full ``global_route``          25: the pad nets from each bond pad to its pad
                                                  cell, which have no wire below TopMetal2 and which
                                                  the router never routes; the patch changes none
================================================= ===================================================

In the stage itself the count ran on the state that the second round's
incremental session left (figure ``incremental_unrouted_nets``: 12 in
T67), and found none after each full route.
