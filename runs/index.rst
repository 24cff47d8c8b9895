.. ===========================================================================
.. index.rst : table of implementation runs
.. ===========================================================================

=====================
Antthrush-ACE runs
=====================

Every run that decided something is listed below, failed ones too. Runs
T1 to T9 reached global placement with ideal clocks, so hold is shown
before any clock tree or hold repair and routing figures are global-route
estimates. Runs T10 to T14 reached the clock trees, with propagated clocks
and placement parasitics, in the functional mode's constraints. Setup is
at the slow corner (1.08 V, 125 C) with 5% OCV and 0.35 ns uncertainty,
hold at the fast corner. Runs T1 to T3 were made on the RTL of the trial
netlist while it was still changing, and their figures are no longer those
of the design.

=== ============================== ======= ========= ========= ========== ========= ========== ===== ============= =========
Run Change                         Stage   WNS (ns)  TNS (ns)  Hold (ns)  Overflow  Cells      DRC   Std area      Commit
                                                                                    (synth)          (um2, synth)
=== ============================== ======= ========= ========= ========== ========= ========== ===== ============= =========
T1  first run, LANES 8             place   -8.308    -222.8    -0.256     --        58,454     --    863,778       97d0373 [1]_
T2  timing-driven placement        place   -0.845    -7.850    -0.249     --        63,016     --    904,986       97d0373 [1]_
T3  RTL of 01:07, LANES 8          place   -0.892    -7.748    -0.248     0         63,071     --    909,263       35c19c9 [1]_
T4  LANES 4, flow ABC script       place   -1.154    -4.423    -0.254     --        49,185     --    734,406       34f9d0f
T5  Yosys ABC script (scratch)     place   -0.760    -0.760    -0.246     --        42,181     --    726,514       34f9d0f [2]_
T6  MOSI register at its pad       place   +0.071    0.000     -0.250     0 [3]_    42,181     --    726,514       d395a77
T7  north pads clear of keep-out   place   -0.873    -1.768    -0.248     0         42,181     --    726,514       5874ff2
T8  load terms registered          place   -0.558    -1.849    -0.242     0         41,886     --    731,278       5874ff2 [4]_
T9  peak squares registered        place   +0.094    0.000     -0.244     0         42,438     --    739,382       83d01df
T10 first clock trees              cts     --        --        -4.678     --        42,438     --    739,382       43fd9e6 [5]_
T11 pad delay chains, SCK delay    cts     -0.686    -1.049    -2.988     --        42,438     --    739,382       43fd9e6 [5]_
T12 balanced tree, MOSI cut        cts     +0.215    0.000     -0.302     --        42,361     --    739,573       bc9a075 [5]_
T13 delay chains kept in repair    cts     -0.745    -5.212    +0.075     --        42,361     --    739,573       bc9a075 [5]_
T14 chain on the spi_cs_n input    cts     -0.662    -18.54    +0.075     0         42,361     --    739,573       bc9a075
T15 routed, GDS, first sign-off    final   +0.574    0.000     -0.145     0         42,361     0     739,573       ad3dd42 [6]_
T16 closure stage                  final   -0.376    -8.199    -0.108     0         42,361     18    739,573       9683734 [6]_
T17 shift inputs at 16 ns, SPI blk cts     -2.912    --        --         --        42,361     --    739,573       59e4b70 [7]_
T18 scan leg of SPI mux cut        cts     -0.852    -9.742    +0.089     --        42,361     --    739,573       59e4b70 [7]_
T19 keep-out rounded up            cts     -2.701    -6.708    +0.087     --        42,361     --    739,573       59e4b70
T20 delay at the SPI tree root     cts     -2.701    -6.708    +0.087     --        42,361     --    739,573       e9464b3 [8]_
T21 delay on SPI rising branches   cts     --        --        --         --        42,361     --    739,573       e9464b3 [8]_
T22 no kept placement buffers      place   -8.512    -685.7    -0.273     --        42,361     --    739,573       e9464b3 [8]_
T23 improve_placement              grt     -2.690    -6.797    +0.088     failed    42,361     --    739,573       e9464b3 [8]_
T24 density 0.45, padding          final   -2.017    -23.67    +0.023     0         42,361     3     739,573       2096564 [6]_
T25 SPI fall branch at the root    final   -0.976    -6.916    +0.031     0         42,361     --    739,573       see [9]_
T26 corner RC, SPI clock cells     grt     -2.040    -21.41    -0.481     0         42,361     --    739,573       see [10]_
T27 SPI port regs, tap branch      final   -1.162    -13.37    +0.038     0         42,361     --    739,573       a85a330 [10]_
T28 skew first, 2nd repair_design  final   -1.011    -3.492    -0.028     0         42,361     --    739,573       see [10]_
T29 chain buffers, cap upsizing    signoff -1.223    -4.250    +0.033     0         42,361     0     739,573       23ca9cb [11]_
T30 skew cap, path sizing          final   -1.202    -4.049    +0.027     0         42,361     --    739,573       see [10]_
T31 sample regs, no buf_1          signoff -0.917    -2.349    +0.012     0         42,361     0     739,573       4a150c5 [12]_
T32 path sizing to 1.5 ns slack    signoff -0.627    -1.671    +0.032     0         42,361     0     739,573       d1afdd0 [12]_
T33 sizing stage, padding 1        sizing  -0.555    --        +0.053     0         42,361     --    739,573       see [13]_
T34 sizing, no padding             sizing  +0.031    --        +0.053     0         42,361     --    739,573       see [13]_
T35 antenna buffers                sizing  -0.334    --        +0.054     0         42,361     --    739,573       see [13]_
T36 sizing from an empty folder    final   -0.063    --        +0.052     0         42,361     --    739,573       9006b65 [14]_
T37 buffers behind weak drivers    sizing  +0.223    --        +0.052     0         42,361     --    739,573       see [13]_
T38 release run, cut in GDS        sizing  +0.268    --        +0.052     0         42,361     --    739,573       5c96dd0 [14]_
T39 release run from empty         signoff +0.247    0.000     +0.051     0         42,361     0     739,573       5c96dd0 [15]_
T40 buffers over cap limit sized   final   +0.244    0.000     +0.051     0         42,361     --    739,573       b58b21f [17]_
T41 buffers within cap margin      signoff +0.245    0.000     +0.051     0         42,361     0     739,573       088fd42 [17]_
T42 release run from empty         signoff +0.245    0.000     +0.051     0         42,361     0     739,573       088fd42 [18]_
E1  ECO routed on T39              final   -10.359   -2,479    -0.670     0         46,329     0     802,276       5f516aa [16]_
E2  ECO on T42, sizing stage       sizing  -1.470    -54.850   -0.046     0         46,329     --    802,276       6538892 [19]_
E3  ECO global placement, no fence patch   -4.008    --        -1.507     0         46,329     --    802,276       6538892 [20]_
E4  fence, taps, second repair     signoff +0.326    0.000     +0.044     0         46,329     0     802,276       a888402 [21]_
E5  E4 with slew repair            final   +0.324    0.000     +0.046     0         46,329     --    802,276       5560400 [22]_
E6  index-correlated patch words   patch   --        --        --         --        46,329     --    802,276       5560400 [23]_
E7  patch proven by SAT sweeping   final   +0.215    0.000     +0.050     0         46,329     --    802,276       c838e47 [24]_
E8  antenna rounds lock cells      signoff +0.455    0.000     +0.051     0         46,329     0     802,276       53e167d [26]_
E9  ECO sizing clock pin buffers   final   +0.078    0.000     -0.078     0         46,329     0     802,276       11672bc [29]_
E10 ECO clock pin stage            signoff +0.159    0.000     +0.045     0         46,329     1     802,276       b380508 [30]_
T43 release run from empty         signoff +0.245    0.000     +0.051     0         42,361     0     739,573       c838e47 [25]_
T44 release run from empty         signoff +0.249    0.000     +0.060     0         42,361     0     739,573       caa0900 [27]_
T45 clock pins of a whole leaf net signoff +0.231    0.000     +0.060     0         42,361     0     739,573       e837e31 [28]_
T46 release run from empty         signoff +0.214    0.000     +0.049     0         42,361     0     739,573       b380508 [31]_
T47 Metal5 fill, T46's databases   signoff +0.214    0.000     +0.049     0         42,361     0     739,573       79eef55 [32]_
T48 rebuild from empty             final   +0.231    --        +0.060     0         42,361     --    739,573       79eef55 [33]_
T49 release 1.0 from empty         signoff +0.195    0.000     +0.051     0         42,361     0     739,573       bc8364c [34]_
T50 stage digests, from empty      signoff +0.214    0.000     +0.049     0         42,361     --    739,573       f969040 [35]_
T51 second build, from empty       cts     --        --        --         --        42,361     --    739,573       f969040 [36]_
T52 mirror_cells, from empty       final   +0.231    0.000     +0.060     0         42,361     --    739,573       77d7e9a [37]_
T53 second build of T52            final   +0.231    0.000     +0.060     0         42,361     --    739,573       77d7e9a [38]_
T54 release 1.0.1 from empty       signoff +0.231    0.000     +0.060     0         42,361     0     739,573       7a94dbe [39]_
T55 second build of T54            final   +0.231    0.000     +0.060     0         42,361     --    739,573       7a94dbe [40]_
T56 rebuild of 1.0.1, keep-out     final   +0.231    0.000     +0.060     0         42,361     --    739,573       df4d674 [41]_
T57 keep-out square closed         signoff +0.369    0.000     +0.058     0         42,361     360   739,573       133f53d [42]_
T58 second build of T57            eco     +0.369    0.000     +0.058     0         42,361     --    739,573       133f53d [43]_
T59 release 1.0.2                  signoff +0.369    0.000     +0.058     0         42,361     0     739,573       b64058d [44]_
T60 T59's ECO, full sign-off       signoff +0.486    0.000     +0.052     0         42,361     0     739,573       b64058d [45]_
T61 T59's ECO, beside T63          signoff +0.486    0.000     +0.052     0         42,361     0     739,573       b64058d [45]_
T62 T59's ECO, beside T63          signoff +0.486    0.000     +0.052     0         42,361     0     739,573       b64058d [45]_
T63 registers, grid, from empty    signoff +0.144    0.000     +0.022     0         42,217     0     736,976       c5c2507 [46]_
T63 ECO on T63's frozen database   signoff -0.104    --        +0.026     0         42,217     --    736,976       bb9d1a3 [47]_
T64 T63's ECO, beside it           signoff --        --        --         --        42,217     --    736,976       bb9d1a3 [48]_
T65 sample mux copy, from cts      final   +0.011    0.000     +0.018     --        42,217     --    736,976       2f7d8ce [49]_
T66 T63's ECO, full sign-off       signoff -0.104    --        +0.026     --        42,217     --    736,976       bb9d1a3 [50]_
T67 ECO, full global routes        eco     -0.191    -0.191    +0.005     0         42,217     0     736,976       490d548 [51]_
T68 ECO fix stage on T67           eco     +0.042    0.000     +0.051     --        42,217     0     736,976       bfb8768 [52]_
T69 release 1.0.3                  signoff +0.011    0.000     +0.018     0         42,217     0     736,976       bfb8768 [53]_
T69 ECO of release 1.0.3           signoff +0.042    0.000     +0.051     --        42,217     0     736,976       bfb8768 [53]_
=== ============================== ======= ========= ========= ========== ========= ========== ===== ============= =========

.. [1] RTL and flow scripts in the working tree between the commits named
   and the next one.
.. [2] Scratch build with the flow's settings overridden to Yosys's ABC
   script, the same change that T6 then made in the flow.
.. [3] Global-route estimate of ``make congestion``: 0 overflow, 8.5% of
   the routing resources, 5.17 m of wire. T9: 0 overflow, 8.35%, 5.09 m.
.. [4] Working tree between 5874ff2 and 83d01df, which holds the change.
.. [6] Sign-off figures of the full run: worst of setup and recovery at the
   slow corner, hold at the fast corner; DRC counts the sign-off deck's
   markers (T16 and T24: density only). T15's DRC run was cut off with its machine.
.. [7] Working tree between 71f3f72 and the commit named. T17 to T21
   were stopped at the stage that decided them (runs/r08_closure_pass.rst);
   their figures are the flow's, after the clock tree stage. T23 stopped
   in global routing on GRT-0232.
.. [8] Working tree between 59e4b70 and the commit named. T21 stopped in
   the clock tree stage on a script error; T22 was dropped at placement.
.. [9] Flow from the clock tree stage on T24's placement in a scratch
   build, to GDS, without a sign-off run; the flow's own timing on its
   extraction. The commit after 2096564 that holds the SPI root taps and
   the SRAM pin buffers.
.. [10] From empty build folders with the flow's corner capacitance scales
   (runs/r09_corner_parasitics.rst); figures are the flow's own timing on
   its extraction in the functional mode. T26 (working tree between
   672e701 and a85a330) stopped in closure on a script error, so its
   figures are global route's. T28 is T27's build from the closure stage
   on, with the working tree between a85a330 and 23ca9cb; T30 is a copy of
   T27's build from closure on, with the working tree after 23ca9cb. T27,
   T28 and T30 were stopped before GDS.
.. [11] make signoff at the commit named, in T27's build folder from the
   closure stage on (the stages before have the same inputs); sign-off
   figures as in [6]_, SIGNOFF FAIL with 24 checks passed
   (runs/t29_signoff.txt). DRC 0: every density window passes.
.. [12] make signoff at the commit named in a copy of T27's build folder
   from the closure stage on (runs/t31_signoff.txt): SIGNOFF FAIL with 26
   checks passed; hold is the worst of both modes (+0.012 ns in shift).
   T32 is another such copy at d1afdd0, with a full sign-off run
   (runs/t32_signoff.txt): 26 checks passed, setup -0.627 ns, and 2 nets
   over the antenna ratio after closure's two antenna rounds; its record
   was not kept, so runs/signoff.csv holds T31's figures.
.. [13] Trials of the sizing stage at 4 threads on copies of a closure
   database: T33 to T35 on T32's, T37 on T36's, with the working tree
   between 55085c7 and 5c96dd0 (runs/r10_sizing_stage.rst). Figures are
   the flow's own timing after the stage's reroute and extraction.
.. [14] make signoff at the commit named. T36 was built from an empty
   folder and stopped after the flow's timing, when its placement check
   failed on the padding; T38 reused T36's stages through closure and was
   cut by a restart of the machine in its GDS stage; its figures are the
   sizing stage's own view.
.. [15] make signoff THREADS=8 SIGNOFF_J=8 from an empty build folder
   (runs/t39_signoff.txt): SIGNOFF FAIL with 25 checks passed, failed on
   one buffer at 625.5 fF against 600 fF and on the setup row left in
   signoff/pending, which no longer failed; routing open on its tool row.
   Setup and hold are sign-off's and equal the flow's.
.. [16] ECO stages on a copy of T39's final database (runs/r11_eco_first_route.rst);
   the flow's own timing on the ECO's extraction, func mode; cells and
   area are the patched netlist's synthesis. DRC counts the router's
   markers; no ECO sign-off was run.
.. [17] make signoff THREADS=8 SIGNOFF_J=8 at the commit named, in a copy
   of T39's build folder from the sizing stage on (the stages before have
   the same inputs). T40 failed electrical on one buffer at 601.1 fF and
   was stopped in its DRC run; T41 ended SIGNOFF OPEN, 27 checks passed,
   with only the routing tool row open.
.. [18] make signoff THREADS=8 SIGNOFF_J=8 from an empty build folder
   (runs/t42_signoff.txt): SIGNOFF OPEN, 27 checks passed, only the
   routing item top_layer open on its tool row; every project check
   passed. Closure repeated T39's figures; runs/signoff.csv holds T42's.
.. [19] ECO stages on a copy of T42's final database with E1's patch
   and placement, then the new ECO sizing stage (runs/r12_eco_closure.rst).
   The figures are the sizing stage's own view on the extraction of the
   routed ECO; its reroute was stopped with 4,304 violations left.
.. [20] Patch stage only, stopped after the global route of its first
   repair; the figures are on global-route parasitics.
.. [21] ECO stages on a copy of T42's final database, then signoff on
   signoff/antthrush_eco.toml (runs/e4_signoff.txt): SIGNOFF FAIL with 23
   checks passed. Timing, DRC, LVS, IR drop and the frozen check passed.
   equiv, rtl and gatesim failed on a fault of the netlist patch, and
   electrical failed on one frozen net's slew. The goal figure was
   missing, and there is no record row yet. Cells and area are the
   patched netlist's synthesis.
.. [22] E4's sizing and final stages again on E4's routed database,
   with the slew repair; the flow's own timing on its extraction. Not
   signed off, since E4's patch is wrong.
.. [23] Working tree between 5560400 and 1c5421b. The patch stage alone,
   then signoff --only equiv on its database: 460 registers differ.
.. [24] ECO stages at c838e47 on a copy of the final database of a frozen
   build of b01b07b, byte for byte T43's (runs/r13_sat_patch.rst). The
   patch stage's database passed signoff --only equiv, rtl and gatesim.
   The figures are the flow's own on its final extraction; 1,369 frozen
   cells moved. Its sign-off was stopped after 27 checks with electrical
   failed (one frozen SRAM input's slew). Cells and area are the patched
   netlist's synthesis.
.. [25] make signoff from an empty build folder (runs/t43_signoff.txt).
   The frozen half ended SIGNOFF OPEN with only the tool row open; its
   database is T42's. The ECO half was stopped in its sizing stage.
.. [26] E7's patch stage database, then the route, sizing and final
   stages at 53e167d and 4 threads, with the antenna rounds locking the
   placed cells; no frozen cell moved. Sign-off (runs/e8_signoff.txt):
   SIGNOFF OPEN with 28 checks passed and only the tool row open.
.. [27] make signoff from an empty build folder (runs/t44_signoff.txt).
   The frozen half ended SIGNOFF FAIL on clocks: two SPI register clock
   pins at 173 ps against 150 at the typical corner. Its database
   differs from T43's from the clock tree stage on. The ECO half was
   stopped in its sizing stage (runs/r14_clock_pin_nets.rst).
.. [28] make signoff on a build folder holding T44's stages up to
   routing; closure and everything after it ran anew. Frozen half
   SIGNOFF OPEN with only the tool row open (runs/t45_signoff.txt). Its
   ECO half failed clocks on three new registers' clock pins.
.. [29] T45's ECO route database through the ECO's sizing and final
   stages at 11672bc; the flow's own figures on its final extraction.
   Sign-off (runs/e9_signoff.txt) stopped after 24 checks with slack
   failed on hold (4 endpoints, -0.078 ns); clocks passed.
.. [30] T45's ECO route database through the ECO's clock pin, sizing
   and final stages at b380508. Sign-off (runs/e10_signoff.txt): SIGNOFF
   FAIL, 26 checks passed; slack and clocks passed, drc failed Metal5
   coverage (M5Fil.h, 24.83%) and rtl failed (runs/r14_clock_pin_nets.rst).
.. [31] make signoff from an empty build folder, with the checkout
   beside the lock (runs/t46_signoff.txt, runs/r15_release.rst). The
   frozen half ended SIGNOFF OPEN with only the tool row open. The ECO
   half (setup +0.329 ns, hold +0.050 ns, 0 frozen cells moved) failed
   drc on Metal5 coverage (M5Fil.h, 24.87%).
.. [32] make signoff on T46's build folder at 79eef55: only the two GDS
   stages ran again. Frozen and ECO halves SIGNOFF OPEN with only the tool
   row open (runs/t47_signoff.txt). ECO: setup +0.329 ns, hold +0.050 ns,
   42 cells moved by sign-off's count against 1,761.
.. [33] The ECO's final database built from an empty folder at 79eef55.
   Its frozen final DEF is T45's byte for byte (T45's figures shown), its
   ECO final DEF E10's; not signed off (runs/r15_release.rst).
.. [34] make signoff from an empty build folder on a fresh machine, with
   the checkout beside the lock (runs/t49_signoff.txt,
   runs/r16_release_1_0.rst): release 1.0. Both halves SIGNOFF OPEN with
   only the tool row open. ECO: setup +0.450 ns,
   hold +0.044 ns, 31 cells moved by sign-off's count against 1,761.
.. [35] make signoff from an empty folder with FLOW_STEP_DIGESTS=1, the
   flow's figures (flow setup and hold shown). Its frozen sign-off passed
   rtl (1,918 s) and was stopped before drc and lvs; runs/r17 and r18.
.. [36] make eco beside T50 from an empty folder; parted from T50 at the
   clock tree stage's optimize_mirroring on an equal input, then stopped
   (runs/r17_reproducible_builds.rst).
.. [37] make signoff from an empty folder; every frozen digest equal to
   T53's. Its ECO build stopped on a SPEF copy that the frozen checks
   were writing, and the run was stopped (fixed in 7a94dbe).
.. [38] make eco beside T52 from an empty folder; stopped in the ECO's
   clock pin stage to free the machine, its digests until then equal to
   T54's.
.. [39] make signoff from an empty build folder, with the checkout beside
   the lock (runs/t54_signoff.txt): release 1.0.1. Both halves SIGNOFF
   OPEN with only the tool row open.
.. [40] make eco from an empty folder beside T54: the same 23 stage
   digests as T54 (runs/release_1_0_1.digests).
.. [41] make final from an empty folder at df4d674, whose flow is
   7a94dbe's: the same 16 frozen digests as T54. Its final database has
   two signal nets with Metal2 wires in the keep-out's band, which the
   keep-out wiring check finds (runs/r19_keepout_wiring.rst).
.. [42] make signoff from an empty folder, the checkout beside the lock.
   The frozen sign-off's DRC found 360 metal1_drw_Offgrid markers, the
   corners of 180 Metal1 rails that the grid ended at 3,072.164 um, short
   of the new obstruction; the run was stopped during the ECO's GDS.
.. [43] make eco from an empty folder beside T57, at lower priority: the
   same digest as T57 at every stage up to sizing and at every ECO stage,
   and the same final netlist; T57's final DEF digest was not kept.
.. [44] make signoff's steps on T57's folder at b64058d (the frozen GDS
   beside the ECO's build): make redid the final stage, whose script
   alone had changed, and everything after it. Frozen: SIGNOFF OPEN with only
   the tool row open (runs/t59_signoff.txt). ECO: setup +0.486 ns, hold
   +0.052 ns, 38 cells moved against 1,759; SIGNOFF FAIL on rtl alone,
   whose third reading failed after 2,861 s; an --only rtl run on the
   same database passed.
.. [45] signoff run signoff/antthrush_eco.toml -j 8 on T59's ECO
   database, as make signoff-eco runs it (figures of that database): T60
   beside a CI run at nice 19, T61 beside T63's first stages and a CI
   run, T62 beside T63's routing and closure. All three passed rtl on the
   reading as written (2,391 s, 2,446 s, 2,486 s) and ended SIGNOFF OPEN
   with only the tool row open: T59's rtl failure was not reproduced
   (runs/r20_rtl_readings.rst).
.. [46] make signoff THREADS=8 ECO_THREADS=8 SIGNOFF_J=6 SIGNOFF_ECO_J=8
   from an empty folder. Frozen: SIGNOFF FAIL on clocks (shift-mode port
   skew 1.803 ns against 1.2 ns at the sample registers), rtl passed with
   every point proved in 1,286 s, DRC without a marker. The ECO's build
   stopped in the patch stage (RSZ-0074), which bb9d1a3 mends. An earlier
   start at 7b91d9c was stopped at the clock tree stage when make unit
   failed on that commit's RTL.
.. [47] make eco at bb9d1a3 in T63's folder (the ECO stages redone), then
   make signoff-eco: rtl passed with every point proved in 1,648 s;
   slack (-0.104 ns), electrical (two capacitance pins) and clocks (the
   shift-mode port skew) failed; stopped before drc and lvs ended
   (runs/t63_eco_signoff.txt). Figures of the ECO's final stage.
.. [48] A second full ECO sign-off started a minute after T63's; killed
   (exit status 137) before its rtl check ended. No verdict.
.. [49] T63's stages through placement copied into a new folder (their
   inputs unchanged at 2f7d8ce), make gds final from the clock tree stage
   on at 8 threads, then signoff --only clocks,slack,electrical -j 4:
   all three passed (shift-mode port skew 1.094 ns). Not signed off in
   full; no ECO.
.. [50] signoff run signoff/antthrush_eco.toml -j 8 on T63's ECO
   database, after T63's ECO sign-off was stopped, beside the end of
   T65: rtl passed with every point proved in 2,437 s; slack, electrical
   and clocks failed as in T63's. Stopped at 20:30 before drc, lvs and
   mutants ended.
.. [51] The ECO's stages by hand at 8 threads, each as make runs it, on
   T65's frozen database, with the patch stage of 490d548: the second
   repair round on global routes (-0.069 ns after it); the final
   database misses setup at one endpoint, u_scale.stage_shift[0], a
   frozen path that the ECO slowed by 0.26 ns (runs/r21_eco_global_routes.rst).
.. [52] The stages eco_fix and eco_final of bfb8768 by hand at 8 threads
   on T67's sized database: three drivers sized up and one buffered for
   capacitance, one register's clock delayed; 0 cells moved.
.. [53] make gds final THREADS=8 from an empty folder at 20d2e75, then
   make signoff THREADS=8 ECO_THREADS=8 SIGNOFF_J=6 SIGNOFF_ECO_J=8 at
   bfb8768 in the same folder (the frozen stages up to date). Both
   databases SIGNOFF OPEN with only the tool row open; rtl passed on
   both with every point proved (runs/t69_signoff.txt). Digests equal to
   T65's from the clock tree stage on and to T67's and T68's at every
   ECO stage.
.. [5] Working tree between the commit named and bc9a075, which holds the
   clock tree stage as T14 ran it. T10's hold is the flow's merged
   constraints before repair, which was stopped.

The records below give the cause and the fix of each decision.

- `r01_trial_synthesis.rst`: cell count and the choice of ``LANES`` (T1, T3, T4, T5).
- `r02_timing_driven_placement.rst`: timing-driven global placement and read registers at the SRAM pins (T2).
- `r03_spi_input_timing.rst`: SPI frame reset and MOSI sampled 3 ns after they may change (T3, T4, T6).
- `r04_check_faults.rst`: the project's own checks, each on a bad input.
- `r05_core_paths.rst`: the load and peak-search paths that placement varied across zero (T6 to T9).
- `r06_clock_trees.rst`: clock tree balancing, SRAM clock taps and the delay chains at the pads (T10 to T14).
- `r07_first_full_pass.rst`: routing, GDS, the closure stage and the full sign-off runs (T15, T16).
- `r08_closure_pass.rst`: shift input delays, the SPI block and tree, placement density and the full sign-off run T24 (T17 to T24).
- `r09_corner_parasitics.rst`: corner parasitics in the flow, SPI clocking, useful skew and closure repairs, and the full sign-off run T29 (T26 to T29).
- `r10_sizing_stage.rst`: sizing on the closure database's own extraction, and the release runs (T33 to T42).
- `r11_eco_first_route.rst`: the second-peak ECO routed on T39's database (E1).
- `r12_eco_closure.rst`: placement, clock taps, repair on global routes and the ECO sizing stage; sign-off of the ECO and the fault in its netlist patch (E2 to E6).
- `r13_sat_patch.rst`: the ECO netlist patch proven by SAT sweeping, the ECO on it and the release run T43 (E7, E8, T43).
- `r14_clock_pin_nets.rst`: the release run T44, clock pins of partly buffered leaf nets in closure and in the ECO's sizing stage and its own clock pin stage (T44, T45, E9, E10).
- `r15_release.rst`: the release runs T46 and T47, and the Metal5 fill.
- `r16_release_1_0.rst`: the release run T49, release 1.0.
- `r17_reproducible_builds.rst`: stage digests, the mirroring tie-break that made builds from empty differ, and its fix (T50 to T55).
- `r18_rtl_check.rst`: the rtl check's readings and its verdict under load (T50, T52).
- `r19_keepout_wiring.rst`: the keep-out closed to signal wires, its check, and the ECO's moved-cell goal (T56 to T59).
- `r20_rtl_readings.rst`: the rtl check's readings under load, the registers that synthesis and its optimised reading treated differently, the mend in the RTL, and the keep-out obstruction on the grid (T60 to T63).
- `r21_eco_global_routes.rst`: the nets that the ECO's incremental global route left without wire or route, the full route that mends it, the ECO's last repair stage, and the release run of release 1.0.3 (T67 to T69).
