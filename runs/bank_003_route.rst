Bank routing and SRAM pin access
================================

This run took the bank from the tree of bank_002 through post-CTS repair and global route to detailed route with ``make LEVEL=wfvbc_bank route`` on 4 threads. Post-CTS repair took about 3 minutes and global route with its repair about 5. Detailed route did not finish, so fill, the final database, the GDS, the hand-off views and the sign-off run are still to come.

Repair and global route
-----------------------

After the tree, both corners (SS and FF Liberty, the SRAMs' typical view in both) were loaded and the SDC read again with the tree marked as built. Setup repair came first, then hold repair with a 10 ps margin and the scan enable free, so that the shift paths from QN to SI were repaired with the functional ones.

.. code-block:: text

   [INFO RSZ-0046] Found 2422 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2842 hold buffers.
   hold buffers 2842, 207.2 um2 of 3496.2 um2 standard cells, 5.9%

Most of the hold buffers sit on scan connections between flops on different leaves of the tree. Global route needed extra iterations and then ended without overflow, with M3 the fullest layer:

.. code-block:: text

   M2              239375         84963           35.49%             0 /  0 /  0
   M3              329348        142501           43.27%             0 /  0 /  0
   Total          1333944        311327           23.34%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Point
     - SS setup WNS (ps)
     - SS setup TNS (ps)
     - FF hold WNS (ps)
   * - After the tree, before repair
     - -139.9
     - -2,834
     - -24.2
   * - After setup and hold repair
     - +5.0
     - 0
     - +3.2
   * - Global route, before repair
     - -15.3
     - -58.7
     - -3.7
   * - Global route, after repair
     - -0.6
     - -0.7
     - +5.8

The SRAM pins
-------------

The first two detailed routes stopped in the first pass:

.. code-block:: text

   Failed to find a path between pin u_pool/g_ram\[2\].u_ram/u_sram/rd_out[1] and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net u_pool/ram_rdata\[65\] in worker of routeBox ( 43890 0 ) ( 47880 3990 ).

All 13 failing pins belonged to the east column (pool 2, tag 2, tag 3). A fakeram pin is a 24 nm square on M4 at the macro's edge, and the LEF obstructs M1 to M4 over the whole macro, so the router can only come at a pin in M4 from outside. The east pins' lower edges lie 24 nm past an M5 track and 27 nm past an M3 track, and the west column's 4 nm and 19 nm. We first took the failing tiles' east edge, 36 nm past the pins, for the cause and moved the router's tiles by half a cell. The same pins failed again, so that was not it.

Both columns are placed with ``place_macro -exact``, which keeps them off the track grid. We then moved the east column 28 nm east at the start of global route, which gives its pins the west column's offsets to both grids. With the move, the first pass finished with no DRT-0255. The route did not converge, though:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13021.
   [INFO DRT-0199]   Number of violations = 5482.
   [INFO DRT-0199]   Number of violations = 5110.

After the third pass most of the remaining violations were M4 rect-only (1,524) and shorts on M4, V4 and M5 (441, 381 and 419). The grid's M4 to M5 vias onto the SRAMs were made before the move, so they probably no longer sit where the moved SRAMs' supply pins are. We did not confirm this marker by marker. We stopped the run during the fourth pass, at about 13 minutes a pass.

The move is out of the flow again. Global route now checks the east column's pins against the west column's track offsets and stops with a message that names the floorplan. The fix belongs in the floorplan, ahead of the grid, where the east column should be placed on track (28 nm further east, or by ``place_macro`` without ``-exact``). No DRC count, routed slack or runtime to GDS exists yet.

Scan shift
----------

The netlist after global route (tree and hold buffers in) was shifted with ``tests/scan/run_scan_shift.sh`` through all six chains (690, 690, 690, 690, 690 and 685 flops), and it passed. For the opposite case, the SI of ``u_pool_queue/entry[817]$_DFF_P_``, the 345th flop of chain 3, was tied to ``1'b0`` in a copy of the netlist. The run then failed on chain 3 alone:

.. code-block:: text

   chain 3 cycle 695: scan_out 0, expected 1
   SCAN SHIFT FAIL: 72 of 773 bits wrong

Not yet run or checked
----------------------

* Detailed route to completion, antenna check, fill, final database, GDS, ``6_final.png`` and the views. Their stage scripts are written but have never run.
* The full sign-off run on the routed bank, so no check results are recorded here.
* Shift-mode slack on routed parasitics. OpenSTA leaves the gated flops' scan inputs untimed when ``scan_en`` is held at 1, so the flow's own shift report covers only the free flops.
