ECO round on the second pass's routed database
==============================================

The ECO round (flow/eco.tcl of commit 5992328) was run on a copy of the second pass's routed database (variant eco2, four threads), to see whether it repairs what the partial sign-off of that pass found. It read the routing stage's extraction at the slow and fast corners.

Edits
-----

Before the round, with the flow's constraints: setup -0.119 ns, hold +0.038 ns, 2 antenna nets, 309 slew and capacitance misses. The round then did, in this order:

- repair_design at 10% margins: 158 slew misses found, 68 cells resized, 23 buffers on 116 nets;
- setup by sizing: 2 endpoints, 4 cells sized up, worst slack +0.019 ns after;
- hold with the flow's constraints: 2 endpoints, 2 buffers;
- with the shift constraints and the case analysis on scan_in lifted: a dlygate4sd3_1 ahead of the first flop of each of the 8 chains, then hold repair, 1 endpoint, 1 buffer;
- diodes against the global routes: 34 antenna violations found, 68 diodes.

That is 850 new or changed cells and 822 nets to route again. A first run of this round counted 3,886 changed cells, because the routing stage had left the supplies of its repair buffers and diodes unconnected and the round's global_connect changed them; both stages now connect supplies first (commit 5992328).

Routing attempts
----------------

Each attempt routes the edited database in a session of its own. All four stopped with DRT-1231, each time on a pin of a cell that the round had not edited:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Pin without access point
     - Where
   * - 1
     - u_corr_table_0/wire6528/X, wire764/X
     - under a met4 strap; moved east of it
   * - 2
     - load_slew5863/X, u_metric_histogram bin_valid[213] RESET_B
     - under a met4 strap; moved east of it
   * - 3
     - u_eq_adapt/load_slew3277/X, wire6236/X
     - the first not under a strap (nets around it routed again), the second moved
   * - 4
     - u_eq_adapt/load_slew3277/X
     - again; the round stopped

The round took 45 minutes 46 seconds. In each session the router assigned tracks to about 320,000 wire pieces and counted 20,000 to 76,000 violations within its first iteration, although only about 226 nets of 50,733 had lost their wires: in a session of its own it worked on every net that has a guide, and all nets keep their guides in the database. The pin access count was the same as in the routing stage (4 pins without access point), and which of them stopped the router changed with each attempt.

Result
------

The round does not route on this database, so its repairs (slew, setup, shift hold, antennas) do not reach the final layout. make signoff passes the routed database on when the round fails and then fails itself. The routing stage of the next run repairs hold in shift on the scan_in paths itself (review finding K10). The round was then taken apart on a further copy (variant eco3, four threads, run-time copies of the script outside the repository); the findings below are from those logs.

Causes found on the copy
------------------------

1. repair_antennas leaves wires in the database. After global_route -end_incremental 1,092 nets had no wires; after repair_antennas only 52 had none. The antenna checker draws a wire along the global route of each net without detailed wires (for example met2 pieces every 6.9 um on gcell centres, off the tracks) and leaves it marked ROUTED, so the router takes these as finished routes and keeps their shorts. The "226 nets without wires" above are the nets that had none even of these.
2. Every net keeps its guides, and the router assigns tracks on all of them on top of their wires. Clearing the guides of the nets that keep their wires cut the guides from 403,322 to 4,500 to 13,000 and track assignment from about 320,000 wire pieces to 2,000 to 6,000.
3. global_route -end_incremental strips the wires of 284 nets on no changed cell (net4004, for one, has the same six pins on the same cells in the same places). Of the nets without wires, 791 had pins unchanged against the routed database; putting their routed wires back left 301 nets to route.
4. One pin, u_metric_histogram bin_valid[213] RESET_B (net4004), had no access point whether its net was routed from guides or kept its wire. Removing the wires of that cell's nets and of every cell within 5 um, without moving any cell, let the router past it. Why that pin has no access point was not found; pin access reports 4 pins without one in every session, as in the routing stage.
5. Routing in the same session as the edits (as the flow's closing notes describe) changed nothing by itself: the same DRT-1231 on the same two pins as the first attempt here.

With causes 1 to 4 dealt with, the routing session got past pin access and its violations fell over iterations 0 to 5 from 4,965 to 1,967, 1,316, 626, 338 and 309. It was stopped there, 15 minutes into its session, so no routed result, antenna count or violation count was obtained. Pin access alone takes 7 to 8 minutes in each session. These changes are not yet in flow/eco.tcl.
