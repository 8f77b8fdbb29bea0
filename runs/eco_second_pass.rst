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

The round does not route on this database, so its repairs (slew, setup, shift hold, antennas) do not reach the final layout. make signoff passes the routed database on when the round fails and then fails itself. The routing stage of the next run repairs hold in shift on the scan_in paths itself (review finding K10). The cause of the router's behaviour in its own session is being investigated on a further copy (variant eco3); the closing notes of the flow route an ECO in the same session as its edits.
