Release 1.3: make signoff on a clean checkout of commit e5333fc
==============================================================

`make signoff THREADS=8 SIGNOFF_ARGS=--record` ran on a clean clone of commit e5333fc with build/ empty from 13:58 UTC on 27 December. It built the flow's layout (design D routed in one session, the ECO round in edit sessions, the touch-up stage; runs/trials_1_3.rst), signed it off, ran the project's scripts on it, then built the channel reset ECO on it and signed that off with its own configuration. At 15:59 UTC, after the base layout's sign-off had given its verdict, the machine's disk filled with trial builds kept outside the checkout, and the scan shift simulation and every step after it failed on writes; the base layout's release run, started beside it, stopped on the same fault. Once those builds were removed, make signoff was started again at 16:29 UTC in the same checkout and build. Every stage's stamp matched, so no stage was rebuilt, and it ran the base layout's sign-off again and every step after it. The resumed run gave the ECO layout's verdict at 17:28 UTC, and make signoff exited 0 at 17:32 UTC (63 minutes).

Commit e5333fc is commit 28f2108's flow with the timing views written at the input transitions of the ports' drivers (scripts/write_views.tcl); nothing before the views changed, and every stage database from 4_place.odb to 6_final.odb has the checksum of run 28f2108's (runs/run_28f2108.rst). The layout picture is runs/layout_release_1_3.png.

Release 1.3 is the channel reset ECO's layout on this base: the hand-off set that ``make handoff`` writes into build/views. The base layout's set is in build/views_1_1.

Sign-off of the base layout
---------------------------

``SIGNOFF PASS eq_detector: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record``, at 15:56 UTC and again at 16:50 UTC in the resumed run. Every figure of report.json equals run 28f2108's but the bench's RTL simulation time.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (the base of release 1.2)
     - Release 1.3's base
   * - setup at ss (func, capture)
     - +0.0164 ns
     - +0.043 ns (u_corr_table_1/rw_rdata[2] to u_table_adapt/corr_rw_wdata[0])
   * - setup at tt, ff (func)
     - +2.77, +3.73 ns
     - +2.924, +3.822 ns
   * - hold at ff (func)
     - +0.0053 ns
     - +0.0232 ns (s_axi_awaddr[15] to u_host_interface.u_axi_slave/aw_address[13])
   * - hold at ff (shift, capture)
     - +0.0654 ns
     - +0.0515 ns (u_table_adapt/read_error[4] to wait_error[4])
   * - hold at ss
     - +0.289 ns
     - +0.335 ns (func), +0.383 ns (shift, capture)
   * - setup at ss (shift)
     - +1.15 ns
     - +1.097 ns (recovery, rst_ch_n to u_eq_adapt/g_coef[3].acc[8])
   * - slew and capacitance
     - none over
     - none over (electrical 28 of 28)
   * - routing, DRC, LVS, antennas
     - clean
     - routing 6 of 6 (0 router violations), DRC 3 of 3, LVS 11 of 11, 0 antenna nets
   * - cell area
     - 502,403 um2
     - 501,761 um2 (52,034 placed cells; 42,989 synthesized)
   * - power on the workload
     - 124.3 mW
     - 124.3 mW
   * - IR drop
     - 0.498%
     - 0.498% (8.97 mV)

Design 14 of 14, bench 18 of 18, coverage 3 of 3, mutants 2 of 2, gatesim 24 of 24, equivalence 6 of 6, RTL 6 of 6, structure 7 of 7, crossings 16 of 16, placement 4 of 4, macros 11 of 11, grid 7 of 7, corners 15 of 15, parasitics 3 of 3, slack 66 of 66, clocks 18 of 18 (clock edges at tt 124.5 ps at worst), sdc 32 of 32, constrained 26 of 26, exceptions 3 of 3, goals 5 of 5. Global routing ended with no overflow on any layer. runs/signoff.csv holds the run's figures (--record).

Setup at ss through the flow, on the corr_table read-modify-write path (u_corr_table_1/rw_rdata to u_table_adapt/corr_rw_wdata[0], the worst path at every step): -0.020 ns on the routing stage's extraction, +0.045 ns after the ECO round (268 new or changed cells and 4 diodes, 732 nets routed in edit sessions, three attempts), +0.043 ns on the final base layout by sign-off and +0.046 ns on the ECO layout. The path's parts before and after its fix (a clock buffer of their own for the corr_rw_wdata registers in the tree stage, and the ECO round's sizing on extracted wires with only its edits routed after it) are in runs/trials_1_3.rst: on trial D1's final layout the launch came 0.43 ns after the capture (3.103 against 2.670 ns) and the path missed by 0.031 ns; on trial E's and this run's layout the capture is 0.26 ns later (2.928 ns) and the path meets with the margin above.

Routing check by sign-off on each stage that holds nets: the routing stage holds none (router 0 violations); the ECO round's database 6 of 6 on trial E (not run here); the touch-up stage's final layout 6 of 6 (this run's routing check); the channel reset ECO's layout 6 of 6 (this run's ECO sign-off).

Clock latency from sign-off clocks (mean port-register arrival, which the port budgets count from), in ns at ss, tt and ff: clk_ch 2.954, 1.637, 1.086 (func and capture); clk_axi 2.333, 1.276, 0.850 (func); scan_clk 2.907, 1.655, 1.106 (shift). Sign-off's clock_arrival figures give clk_sys 2.428, 1.341, 0.894 and scan_clk in capture 2.812, 1.584, 1.066.

Project checks on the base layout
---------------------------------

- Clock tree report: CLOCK TREE PASS. At ss: clk_ch 2.855 to 3.311 ns (skew 0.456), clk_sys 2.299 to 2.728 ns (0.429), clk_axi 2.388 to 2.723 ns (0.335), clk_sys with clk_axi 0.429 ns; scan_clk in shift to the clk_ch tree 2.792 to 3.248, to the clk_sys tree 2.883 to 3.312, to the clk_axi tree 2.842 to 3.177 ns, the three 0.520 ns apart; scan_clk in capture to the clk_axi registers 2.842 to 3.177 ns. At ff every insertion is 1.244 ns or less and every skew 0.182 ns or less. Tree slew 0.476 ns at worst over 7,391 tree pins. The same figures as run 28f2108's.
- Controllers' simulation (RTL instances): CONTROLLERS PASS, its five negatives fail. Timed on the routed controllers at ss and ff: CONTROLLERS TIMED PASS, its four negatives fail.
- Four-state reset simulation: RESET_X PASS, both negatives fail.
- Scan shift through every chain: SCAN_SHIFT PASS (8 chains), both negatives fail (a shortened chain, swapped flops).
- Hand-off views: VIEWS CHECK PASS. Each of the six models (func, shift and capture at ss and ff) agrees with the flat block within 0.004 ns at ss and 0.001 ns at ff, where run 28f2108's models, written at ideal port slews, were up to 0.066 ns off. The view check's negative passes (the capture model fails in functional mode).

The channel reset ECO on the base layout
----------------------------------------

The ECO (eco/eco.mk) synthesized the patched RTL (42,984 cells), proved its channel_registers against the released one with the set tied off (614 of 614 equivalence points), swapped the error flop in place for a sdfxtp_4 (same place and name), routed its 9 nets in one edit session with every other net held (1 attempt, 0 violations, no diode) and ran the final stage. The ECO layout's databases have the checksums of run 28f2108's.

``SIGNOFF PASS eq_detector_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record``, at 17:28 UTC. Every figure equals the ECO layout's of run 28f2108 but the bench's RTL simulation time.

- frozen 12 of 12 against this run's base database with the committed [frozen] table (the flop and the three fill cells beside it); goals 9 of 9: cells added 0, removed 0, resized 1, moved 0; 9 nets rerouted.
- Setup at ss +0.046 ns (u_corr_table_1/rw_rdata[2] to u_table_adapt/corr_rw_wdata[0]), +2.924 tt, +3.822 ff; hold at ff +0.0232 ns (func) and +0.0515 ns (shift, capture); shift setup at ss +1.097 ns.
- Electrical 28 of 28, routing 6 of 6 (0 router violations), antenna 0 nets, DRC 3 of 3, LVS 11 of 11, gatesim 24 of 24 on the ECO netlist with the channel reset cases, bench 18 of 18, coverage and mutants 100%.
- Cell area 501,754 um2, power 124.1 mW, IR drop 0.497% (8.95 mV).

Project checks on the ECO layout and the patched RTL: RESET_X PASS with both negatives failing, SCAN_SHIFT PASS with both negatives failing, CLOCK TREE PASS with the base layout's figures to the picosecond, VIEWS CHECK PASS (every model within 0.004 ns; the negative fails), CONTROLLERS TIMED PASS with its four negatives failing, and the DEF comparison against the base layout (eco/flow/compare_routes.py): 0 logic cells added or removed, 1 changed, 2 fill cells added and 1 removed, 9 nets with other wiring.

Release run
-----------

`signoff run signoff/eq_detector.toml --release -j 7 --out <folder>` on the run's build, from 16:51 UTC: ``SIGNOFF PASS eq_detector: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults`` (the run record, 18 of 18 figures within 2% of runs/signoff.csv, among them). `signoff run signoff/eq_detector_eco.toml --release -j 7 --out <folder>` from 17:28 UTC: ``SIGNOFF PASS eq_detector_eco: 30 passed; not applicable: lock, rebuilt, levels, faults``. lock is not applicable in the clean clone, which has no copy of the locked limits beside it to compare with; the limits file that both configurations include is the committed one.

`make handoff THREADS=6` on the same build at 17:37 UTC wrote the layout views of the ECO layout again (the other views were up to date), and the ECO layout's view check (VIEWS CHECK PASS, every model within 0.004 ns) and controllers' timed simulation (CONTROLLERS TIMED PASS at ss and ff, 96 sessions, 288 captures, 0 errors) ran on them and passed.

Both configurations and every project check pass, so release 1.3 is signed off: the channel reset ECO's layout, with its views in build/views. runs/signoff.csv holds this run's figures for both configurations. The layout picture runs/layout_release_1_3.png is drawn from the ECO layout's DEF (scripts/layout_picture.py).
