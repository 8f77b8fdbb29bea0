eq_detector integration notes
=============================

eq_detector is the equalizer and Viterbi detector of the read channel. It is hardened as one flat sky130hd block with seven SRAM macros, and the chip holds one instance of it. The block sits in the row between the ADC and timing-recovery PLL to the west and the demodulator to the east. Samples enter on the west edge and decisions leave on the east edge. The AXI4-Lite port and the system clocks are on the south edge, and the test port is on the north edge. The specification gives the function, and the interface notes give the ports and registers.

Views
-----

These notes describe release 1.4: the channel reset ECO on design D's layout. Both of its layouts give SIGNOFF PASS in one make signoff on a clean checkout of commit 9fd430d (README, Status); release 1.3's notes are at commit 92bc237. Its hand-off set is written by ``make handoff`` on a clean checkout of commit 9fd430d (release 1.3's by the same target on commit e5333fc, release 1.2's on commit 130036f). ``make handoff`` writes the channel reset ECO's final database into build/views, one file per view: eq_detector.gds, .lef and .v, eq_detector_<mode>_<corner>.lib for the modes func, shift and capture at ss and ff, eq_detector_ss.spef, _tt.spef and _ff.spef, eq_detector_func.sdc, _shift.sdc and _capture.sdc, and eq_detector_scan_chains.json. Each timing model is written in a session of its own, with one corner and one mode's constraints loaded, at the input transitions that the constraints' buf_2 drivers give at each input port, which a session before it measures.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - layout of the routed block
   * - LEF
     - outline, signal pins on their edges and layers with antenna gate and diffusion areas, the VDD and VSS straps on met5 as supply pins, obstructions on li1 to met4
   * - Liberty
     - one model per mode and corner, ss 100 C 1.60 V and ff -40 C 1.95 V, written from the routed block without driving cells on the ports, at the input transitions that the SDC files' buf_2 drivers give at each input port (the arcs are scalar, so a driver that gives another transition moves them)
   * - Netlist
     - gate-level Verilog of the routed block, scan flops and chains included
   * - SPEF
     - parasitics of the routed block at ss, tt and ff (the kit's max, nom and min extraction rules)
   * - SDC
     - one file per mode: func, shift and capture
   * - Scan chain definition
     - JSON with the scan enable port (scan_en, active high, gated inside by each domain's clock select), the shift clock (scan_clk), and for each chain its scan_in and scan_out ports, its domain and its flops in shift order from scan_in. The DEF carries no SCANCHAINS section.

make signoff also writes the set of the base layout, design D's without the ECO, into build/views_1_1 (release 1.1's on commit fb267a5).

``make check-views`` reads each model into a one-instance wrapper with its mode's port constraints and compares the port-to-register slacks with the flat block's, within 0.05 ns; on release 1.4 every model agrees within 0.004 ns. The models carry no on-chip variation, so with the block's 5% derates on, their input setup and hold read up to 0.32 ns optimistic at ss on the first full pass's database, and the top should keep that margin on the block's inputs.

Timing figures that depend on the SRAM macros are estimates (see SRAM views).

Changes from release 1.3
------------------------

Release 1.4 has release 1.3's function and floorplan on a layout that the flow makes again with its corrected repair in the shift mode (the design review, Known weaknesses). An integrator of release 1.3 changes nothing at the pins: the outline, the pins, their order, layers and shapes, the obstructions, the scan chain definition and the budgets of every port but scan_en are release 1.3's. What changes:

- SDC files: in shift, scan_en is no longer held at 1 and has an input delay of 0.0 ns min and 20 ns max to scan_clk, as the scan ports have (see Port timing). The top times scan_en to scan_clk in shift.
- Liberty models: the shift models carry scan_en's setup and hold arcs to scan_clk, and every model has new latencies and arcs.
- Clock latency: new figures (tables below).
- LEF abstract: written again from this layout. Its antenna gate and diffusion areas were not compared with release 1.3's.
- GDS, netlist and SPEF: new files, since the repairs and the routing changed.

Changes from release 1.2
------------------------

Release 1.3 has release 1.2's function (the channel reset ECO, the specification, Changes against release 1.1) on a new layout, design D, whose scan_clk distribution meets the 3.5 ns insertion target (see Clock latency). An integrator of release 1.2 changes nothing at the pins: the outline, the pins, their order, layers and shapes, the obstructions, the scan chain definition and the port budgets of the SDC files are release 1.2's. What changes:

- Clock latency: every clock's latency is new, and scan_clk's about 1.1 ns shorter (tables below). The top balances its trees to the new figures.
- LEF abstract: the antenna gate area of two pins, scan_clk (0.852 to 1.917 um2, for the trunk drivers at the pin) and scan_in[1] (0.126 to 0.2475 um2).
- SDC files: the same budgets, counted from other reference registers, those nearest each clock's new mean.
- Liberty models: new latencies and arcs, written at the drivers' input transitions (see Views).
- GDS, netlist and SPEF: new files, since the clock trees and the routing changed.

Changes from release 1.1
------------------------

Release 1.2 is release 1.1 with the channel reset ECO (the specification, Changes against release 1.1). An integrator of release 1.1 changes nothing at the pins. The outline, the pins, their order and shapes, the LEF abstract, the scan chain definition, the SDC files and the clock trees are those of release 1.1. The timing models differ from release 1.1's in the cell area they state and, in the shift and capture models at ff, in rst_ch_n's setup to clk_ch, which is 12 ps shorter because the reset net lost the flop's set pin. The GDS, the netlist and the SPEF are new files, since one flop inside the block and the wires of 16 nets around it changed. Software sees the responses of the interface notes (Channel access and rst_ch_n) for a channel access in progress when rst_ch_n falls.

Outline and pins
----------------

The block is a rectangle of 3,162.56 um by 1,581.28 um (5.001 mm2). The specification, Floorplan, derives it from the frozen RTL's synthesized area at 45% starting utilization, and the outline is fixed with RTL freeze. The core is inset 10 um from the outline on each side, which keeps the block's cells clear of its pins.

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Position
   * - West
     - clk_ch, rst_ch_n, adc_sample[7:0], adc_gate, adc_frame
     - met3
     - clk_ch at the middle of the macro channel, and the rest within 80 um of it (the LEF gives each position)
   * - East
     - dec_bit, dec_gate, dec_frame
     - met3
     - within 80 um of the middle of the macro channel
   * - South
     - clk_sys, clk_axi, rst_sys_n, s_axi_*, irq
     - met2
     - clk_sys under u_occ_sys, clk_axi 20 um east of it, the rest under the two eastern macro columns
   * - North
     - scan_clk, test_mode, test_capture_ch, test_capture_sys, scan_en, scan_in[7:0], scan_out[7:0]
     - met2
     - scan_clk midway between the two controllers (x = 1,658.4 um), and each chain's pair above the area that the chain covers

Supplies
~~~~~~~~

The block has one supply pair, VDD and VSS, and the macros' vccd1 and vssd1 join it inside. The supply pins are the met5 straps, 1.6 um wide at a 27.2 um pitch. They run horizontally across the whole width of the block, over the macros too (the specification, Power).

What the top provides
~~~~~~~~~~~~~~~~~~~~~

- A feed at both the west and the east end of every met5 strap of both nets, where the chip grid meets the block. The block's IR drop is analysed with no other feed.
- Signal routing on met1 to met4, reaching the pins at the edges. Inside the block met1 to met4 carry its signals and met5 its straps, so the top routes nothing across it.
- A halo around the block. Its width is an open point.
- Input drivers at least as strong as sky130_fd_sc_hd__buf_2 and at most 20 fF on each output, as budgeted. A weaker driver or a larger load must be timed at the top against the Liberty view.
- clk_sys and clk_axi with their rising edges aligned at the block pins (see Clocks).
- test_mode held low in functional operation. scan_en may take either value there, since each domain's scan flops are enabled only while that domain's clock mux selects scan_clk.
- scan_out[7:0] left unused outside shift. In the other modes each follows the last flop of its chain and is not timed.

IR drop
~~~~~~~

The limit is 3% of the supply per rail. Drops add across the levels, so the chip grid up to the strap ends and the block below them share that 3%. The block is analysed with each macro at 5 mW at its clock, fed at the strap ends only (114 feed points a rail). Release 1.0 drops 0.50% (9.05 mV) at 124.6 mW on the workload, static, with ideal supplies at the feed points. The split of the 3% between chip and block is an open point.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source and pin edge
     - Relation
   * - clk_ch
     - 12.195 ns (82 MHz)
     - timing-recovery PLL, west
     - asynchronous to clk_sys and clk_axi
   * - clk_sys
     - 12.5 ns (80 MHz)
     - SoC fabric PLL, south
     - asynchronous to clk_ch
   * - clk_axi
     - 25 ns (40 MHz)
     - clk_sys divided by two in the SoC clock generator, south
     - synchronous to clk_sys, rising edges aligned
   * - scan_clk
     - 40 ns (25 MHz)
     - test controller, north
     - used in test mode only

The constraints create clk_axi on its pin with its first rising edge at 0, as for clk_sys, so the timer relates the two and times the paths between them with 12.5 ns in either direction. The top must therefore deliver both clocks with aligned rising edges at the block pins. Any offset there comes out of those paths, and the offset allowed is an open point. The AXI4-Lite ports and irq are timed to clk_axi.

Every path between clk_ch and the two system clocks crosses through the capture FIFO, the register bridge or a plain synchronizer. These paths are bounded at one clk_ch period with no hold check, so the top needs no phase or frequency relation between clk_ch and the system clocks. In capture mode clk_ch, clk_sys and scan_clk are treated as unrelated in the same way, because only one of them pulses in a pattern.

Each clock pin drives a clkbuf_16 placed beside it, then its controller (u_occ_ch, u_occ_sys, u_test_mux_axi) and the tree. The block is held to an insertion delay of at most 3.5 ns from pin to flop through the controller and a skew of at most 0.6 ns per domain in every mode. Inside the block the setup uncertainty is 3% of each period, the hold uncertainty 50 ps, and cells and nets carry 5% on-chip variation. The Liberty views carry the latency that the top balances its tree to, and the run record of the routed block gives the figures.

Clock latency for chip-level balancing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Measured on release 1.4's layouts (runs/release_1_4.rst): the base layout's sign-off and clock tree report, which the ECO layout's report repeats. Release 1.3's figures are in these notes at commit 92bc237, release 1.2's, which are release 1.1's, at commit 130036f. The mean arrival at the port registers, from the clock pin, is what the port budgets count from (sign-off clocks, func mode for the functional clocks, shift and capture modes for scan_clk):

.. list-table:: Mean clock arrival (ns), sign-off's clock_arrival figures
   :header-rows: 1

   * - Clock
     - Mode
     - ss 100 C 1.60 V
     - tt 25 C 1.80 V
     - ff -40 C 1.95 V
   * - clk_ch
     - func and capture
     - 2.957
     - 1.639
     - 1.087
   * - clk_sys
     - func and capture
     - 2.428
     - 1.341
     - 0.894
   * - clk_axi
     - func
     - 2.334
     - 1.276
     - 0.851
   * - scan_clk
     - shift
     - 2.905
     - 1.654
     - 1.106
   * - scan_clk
     - capture
     - 2.814
     - 1.586
     - 1.067

For clk_ch, clk_axi and scan_clk in shift the figure is the mean of the port registers that sign-off's clocks check gives, the point that the budgets count from. clk_sys, and scan_clk in capture, have no port budget; for them the figure is sign-off's clock_arrival figure alone, whose set of registers these notes do not give. For scan_clk in capture it lies below the range of the clk_axi registers in the table below, so it counts other registers too.

The earliest and latest register of each domain (clock tree report on the final layout, kit extraction):

.. list-table:: Insertion delay, earliest to latest register (ns)
   :header-rows: 1

   * - Clock
     - Mode
     - ss
     - ff
   * - clk_ch
     - func, capture
     - 2.854 to 3.312
     - 1.044 to 1.211
   * - clk_sys
     - func, capture
     - 2.299 to 2.730
     - 0.838 to 1.009
   * - clk_axi
     - func
     - 2.392 to 2.721
     - 0.862 to 0.994
   * - scan_clk
     - shift, to the clk_ch tree
     - 2.786 to 3.244
     - 1.061 to 1.228
   * - scan_clk
     - shift, to the clk_sys tree
     - 2.887 to 3.318
     - 1.077 to 1.247
   * - scan_clk
     - shift, to the clk_axi tree
     - 2.847 to 3.176
     - 1.072 to 1.204
   * - scan_clk
     - capture, clk_axi registers
     - 2.847 to 3.176
     - 1.072 to 1.204

Every clock meets the block's 3.5 ns insertion target and every domain the 0.6 ns skew target in every mode; in shift the three trees under scan_clk lie within 0.532 ns of each other at ss and 0.186 ns at ff. The scan_clk pin is on the north edge midway between the two controllers (x = 1,658.4 um).

Port timing
-----------

Budgets count from the mean clock arrival at the port registers, not from the clock pin. At each corner, sign-off references the input and output delays of a clock to its register whose arrival lies nearest the mean of that clock's registers, and it holds the registers on port paths close to that mean. An input delay of 4.4 ns therefore means that the data reaches the pin 4.4 ns after the clock edge reaches the port registers. An output delay of 5.0 ns means that the outside needs the data at the pin 5.0 ns before the next edge at the port registers. The top counts its side of each path from the same point, which is the clock at the block pin plus the block's mean port-register latency.

.. list-table:: Budgets by mode
   :header-rows: 1

   * - Ports
     - Clock
     - func
     - capture
     - shift
   * - adc_sample[7:0], adc_gate, adc_frame
     - clk_ch
     - input 0.4 ns min, 4.4 ns max
     - as func
     - held by the tester, no budget
   * - dec_bit, dec_gate, dec_frame
     - clk_ch
     - output 0.0 ns min, 5.0 ns max
     - as func
     - not strobed, no budget
   * - s_axi_*, irq
     - clk_axi
     - input and output 0.0 ns min, 12.5 ns max
     - held and not strobed, no budget
     - held and not strobed, no budget
   * - scan_in[7:0], scan_out[7:0]
     - scan_clk
     - not used
     - not used
     - input and output 0.0 ns min, 20 ns max
   * - rst_ch_n, rst_sys_n
     -
     - asynchronous
     - held high
     - held high
   * - test_capture_ch, test_capture_sys
     -
     - static
     - static during a pattern
     - static during a pattern
   * - scan_en
     - scan_clk
     - static
     - static, see Test mode
     - input 0.0 ns min, 20 ns max
   * - test_mode
     -
     - static low
     - static, see Test mode
     - static, see Test mode

Where the table says no budget, the constraints still bound the path inside the block (20 ns for held functional ports, one period of the domain's clock for the resets and the capture selects). These bounds ask nothing of the top. In shift scan_en also reaches the synchronizers of u_occ_ch and u_occ_sys on the raw clocks, and those paths are bounded at its 20 ns budget plus one period of that clock.

Resets
------

Each reset is asserted asynchronously and released synchronously in each clock that it feeds, through a two-stage synchronizer per domain. In functional mode the top may assert and release either reset at any time, alone or with the other, and the crossings stay consistent. A domain stays in reset one to two cycles of its clock longer than its port.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum low
     - After release
   * - rst_ch_n
     - the clk_ch control state, the pipeline's control and metric state (the interface notes, Resets), the FIFO write side and the bridge's channel side. The channel registers return to their reset values.
     - 37.5 ns (three clk_sys periods)
     - an init sweep of 520 clk_ch cycles (about 6.3 us) clears both tables and both accumulators, then CHANNEL_STATUS.READY rises
   * - rst_sys_n
     - the clk_sys and clk_axi domains, the FIFO read side and the bridge's host side. A request in flight in the bridge is dropped on the channel side.
     - 75 ns (three clk_axi periods)
     - the clk_sys side leaves reset up to two clk_sys cycles before the clk_axi side

The minimum lengths come from flushing the far side of the capture FIFO when one reset is applied alone (the specification, Resets).

The bus behaves as follows around the resets (the interface notes, Resets):

- While rst_sys_n is low, and until its release reaches clk_axi, AWREADY, WREADY, ARREADY, BVALID and RVALID are low and no transfer is accepted. The ready outputs stay low in the first clk_axi cycle after the release and are high from the second. An access presented from the first cycle is accepted then.
- An access to the channel regions (0x0100 to 0x0FFF) whose first cycle finds CHANNEL_STATUS.READY (0x014 bit 0) at 0 ends with SLVERR and read data 0, and writes nothing. READY falls at the second or third clk_axi edge after rst_ch_n falls and rises when the init sweep has ended. Software waits for READY before it programs the channel. The system registers, the capture buffer and the histogram answer as usual.
- A channel access in progress when rst_ch_n falls gets the channel side's answer if its BVALID or RVALID rises by the edge at which READY falls, and SLVERR one edge later otherwise (the interface notes, Channel access and rst_ch_n). Release 1.1 could give either response at that edge.
- A channel access in flight when rst_sys_n falls is not answered. If the channel side had already started it, it completes there.

Test mode
---------

Each functional clock enters through a controller (the specification, Clock control). In u_occ_ch, u_occ_sys and u_test_mux_axi the raw clock passes a clock gate and then a mux whose other input is scan_clk. Each controller synchronizes test_mode and scan_en on its raw clock and moves the mux only while the gate is closed. In at-speed capture, u_occ_ch or u_occ_sys issues one launch and capture pair of its functional clock. The clk_axi registers capture on scan_clk.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - u_occ_ch, u_occ_sys
     - u_test_mux_axi
   * - func
     - 0
     - 0
     - functional clock, gate open
     - clk_axi, gate open
   * - shift
     - 1
     - 1
     - scan_clk
     - scan_clk
   * - capture
     - 1
     - 0
     - functional clock, gate closed except for the pulse pair of the selected controller
     - scan_clk

The tester keeps these conditions for the whole test session:

- rst_ch_n and rst_sys_n are held high. A reset would return the controllers to the functional path while scan_clk may be high. In test mode the reset synchronizers are bypassed, so the ports reach the asynchronous clears directly.
- clk_ch, clk_sys and clk_axi are running, because the controllers move their selects on them. For at-speed capture they run at their functional periods.
- scan_clk is low whenever test_mode or scan_en changes.
- test_capture_ch and test_capture_sys change only while scan_en is high, and at most one of them is high.

Hold times
~~~~~~~~~~

The minimum times are counted in cycles of the controllers' clocks (the specification, Tester timing). The figures in ns hold at the functional periods and grow with slower clocks.

.. list-table::
   :header-rows: 1

   * - Rule
     - Minimum
     - At functional periods
   * - scan_clk low after a scan_en edge
     - 6 clk_sys cycles
     - 75 ns, 2 scan_clk periods
   * - scan_clk low after a test_mode edge
     - 6 clk_axi cycles
     - 150 ns, 4 scan_clk periods
   * - scan_en low in a capture
     - 8 clk_sys cycles
     - 100 ns, 3 scan_clk periods

The latest select move comes at the 5th edge after a test_mode edge, and one cycle is added for the select flop and the mux. clk_sys is the slower controller clock, and test_mode also moves the clk_axi mux.

Sequences
~~~~~~~~~

Edges are rising edges of the controller's clock, counted from the port edge. The later edge of each pair applies when the input changes too close to the first edge to be taken by it.

.. list-table:: Entry into shift
   :header-rows: 1

   * - Step
     - Tester
     - Block
   * - 1
     - scan_clk low, both capture selects low, resets high, functional clocks running
     - functional operation
   * - 2
     - scan_en high, then test_mode high, or both together
     - scan flops select their scan input. Each controller closes its gate, then moves its select to scan_clk at the 4th or 5th edge after test_mode rose.
   * - 3
     - hold scan_clk low for 6 clk_axi cycles after test_mode rose
     - no clock reaches the trees
   * - 4
     - pulse scan_clk
     - the chains shift, and no functional pulse reaches a tree

.. list-table:: At-speed capture, from shift and back
   :header-rows: 1

   * - Step
     - Tester
     - Block
   * - 1
     - with scan_en high, set test_capture_ch or test_capture_sys high, or neither for a clk_axi capture
     - nothing until scan_en falls
   * - 2
     - scan_en low, scan_clk low
     - the synchronized scan_en falls at edge E, the 2nd or 3rd edge
   * - 3
     - for a clk_ch or clk_sys capture, keep scan_clk low
     - launch at E+3 and capture at E+4 on the selected controller, none on the other
   * - 3a
     - for a clk_axi capture, one scan_clk pulse after 6 clk_sys cycles, ending before scan_en rises
     - the clk_axi registers capture, and no functional pulse reaches a tree
   * - 4
     - after at least 8 clk_sys cycles, scan_en high with scan_clk low
     - the selects move back to scan_clk at the 3rd or 4th edge
   * - 5
     - hold scan_clk low for 6 clk_sys cycles, then shift
     - the chains shift

.. list-table:: Exit from test mode
   :header-rows: 1

   * - Step
     - Tester
     - Block
   * - 1
     - with scan_en high, both capture selects low, then scan_clk low
     - the chains hold their last shift
   * - 2
     - test_mode low, with scan_en high or low
     - each controller closes its gate and moves its select back to its functional clock
   * - 3
     - rst_ch_n and rst_sys_n low for at least their minimum lengths, then high
     - every domain returns to its reset state. A reset clears the select at once, so each scan enable is low before the registers are released.

.. list-table:: Capture window of u_occ_ch or u_occ_sys
   :header-rows: 1

   * - Edge
     - clock_select
     - gate_enable
     - pulse_start
     - pulse_hold
     - Tree
   * - E
     - 1
     - 0
     - 0
     - 0
     - none
   * - E+1
     - 0
     - 0
     - capture select
     - 0
     - none, the select moves while the gate is closed
   * - E+2
     - 0
     - 1
     - 0
     - 1
     - none, the gate's latch takes the enable in the low phase
   * - E+3
     - 0
     - 1
     - 0
     - 0
     - launch pulse
   * - E+4
     - 0
     - 0
     - 0
     - 0
     - capture pulse
   * - later
     - 0
     - 0
     - 0
     - 0
     - none until the next shift or functional mode

Columns give each register's value after the edge when the controller's capture select, read at E+1, is high. With it low, gate_enable stays 0 and no pulse appears. The launch and capture pulses are one functional period apart, and each has the full high phase of the functional clock.

.. list-table:: Exit to functional mode
   :header-rows: 1

   * - Step
     - Tester
     - Block
   * - 1
     - end the last shift with scan_clk low and both capture selects low
     -
   * - 2
     - scan_en low, then test_mode low, or both together
     - a falling scan_en with test_mode still high starts a capture, which gives no pulse with both selects low. Each controller returns its select to the functional clock while its gate is closed and opens the gate one cycle later.
   * - 3
     - hold scan_clk low for 6 clk_axi cycles after test_mode fell, and 6 clk_sys cycles after scan_en fell
     - the functional clocks reach the trees
   * - 4
     - pulse rst_ch_n and rst_sys_n for at least their minimum lengths
     - the registers held scan data until now. The init sweep runs after rst_ch_n.
   * - 5
     - wait for CHANNEL_STATUS.READY
     - functional operation

Scan chains
~~~~~~~~~~~

There are eight chains, each within one clock domain, so no lock-up latch is needed. Chains 0 to 5 cover the clk_ch domain in strips from the west edge, chain 6 the clk_sys domain and chain 7 the clk_axi domain. In release 1.0 chains 0 to 4 hold 878 flops each, chain 5 holds 875, chain 6 649 and chain 7 155, 6,069 in all. Each chain's scan_in and scan_out pins are on the north edge above its area. All flops on the three trees are scan flops. The 20 flops of the controllers run on the raw clocks and are not scanned. The SRAMs are not scanned and are tested through the AXI4-Lite port. The chain definition lists the flops of each chain (the specification, Scan).

SRAM views
----------

The kit has only a typical Liberty view of sky130_sram_2kbyte_1rw1r_32x512_8 and sky130_sram_1kbyte_1rw1r_32x256_8. Static timing uses it at both corners with a 10% derate, early and late, where the cells carry 5%. Figures that depend on the macros are therefore estimates. This covers the slack of the paths to and from the macros, and the power and IR drop, which take 5 mW per macro at its clock.

The address and mask pins of the macros carry a 0.04 ns slew limit that no cell of the library meets. The flow reads a copy of the view without that limit, and the constraints hold all pins to 0.5 ns (the specification, Memories).

In simulation the kit's models of the macros print "WARNING: Writing and reading addr0=... and addr1=... simultaneously!" whenever the R port is given the row that the RW port writes in the same cycle. The macro returns undefined data for such a read, and the block is built never to use it. The warnings come from u_histogram and from u_error_acc_0 and u_error_acc_1. In each of them a read-modify-write pipeline reads a row on the R port while the RW port writes an earlier result for that row, and the pipeline takes the count or sum from its forwarding stages, not from the read (the specification, Memories). Their number therefore grows with the words counted and with how often a metric difference repeats. No testbench run shows such a read on the tables or the capture buffer. Release 1.2's testbench replaces the kit's models with ones that return the inverted word for such a read, and every run passes with them.

Open points
-----------

These are not settled yet. Each entry is replaced by its figure or decision when it is.

- **Open:** offset allowed between the rising edges of clk_sys and clk_axi at the block pins.
- **Open:** halo that the top keeps around the block.
- **Open:** share of the 3% IR-drop limit per rail between the chip grid and the block, with the block's power and drop from its run record.
- **Open:** form of the SDC handed over. The mode constraints find their reference register with a script of the sign-off installation and the built clock tree, which the top's tools may not have.
