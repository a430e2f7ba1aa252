Bank routed to GDS
==================

This run took the bank from synthesis to GDS and its hand-off views with ``make LEVEL=wfvbc_bank gds views`` on 8 threads, and then through a full sign-off run. Detailed routing, which stalled in bank_003, now ends with no violation in about 25 minutes.

SRAM pins and the grid
----------------------

Moving the east column onto the M3 and M5 tracks (bank_003) removed the 13 pins without access, but the first pass still ended with about 9,500 violations and the third with 5,400:

.. code-block:: text

   Viol/Layer          M1     M2     M3     V3     M4     V4     M5
   Rect Only            0      0      0      0   1524      0      0
   Short                0     70     28      0    451    381    422

Two causes were found in the floorplan and the grid.

* M4 is rect-only, and a fakeram pin is a 24 nm square. With the SRAMs on row boundaries, the pin centres lay 6 nm off the M4 tracks, so every wire that ended on a pin made an L with it. Each SRAM is now placed at the height that puts its pin centres on the tracks, up to 47 nm above the row.
* A VDD strap of the M5 grid ran over the west column's pin edge for the whole height, where the router needs its V4 cuts. The strap offset is now chosen as far as it can be from both pin columns (1.38 um), and the grid stage stops if a strap comes within 0.25 um of one.

.. list-table::
   :header-rows: 1

   * - Detailed-route pass
     - 0
     - 1
     - 2
     - 3
     - last
   * - bank_003 (column moved at global route)
     - 13,021
     - 5,482
     - 5,110
     - stopped
     -
   * - This run
     - 9,690
     - 1,675
     - 1,143
     - 54
     - 0

SRAM clocks
-----------

The SRAM clock taps are picked on placement estimates. Routed, two SRAMs came 36 and 54 ps before the flops' mean, and global-route parasitics showed the same two at 34 and 49 ps. Global route now adds ``BUFx4_ASAP7_75t_L`` steps at early SRAM clock pins, one a round. A step is about 40 ps at an SRAM pin, which is coarse. The result is in the table below, and finer steps are left for a later run.

ECO
---

The ECO stage times the routed database on extracted parasitics and swaps Vt flavours only, so no wire moves. Its first version extracted in the same session that wrote the database, which dropped the router's patches. Sign-off then found 7,931 M2 min-area markers and several thousand corner-spacing and via-enclosure markers in the GDS. The swaps are now applied to a fresh copy of the input in a session of its own.

Results
-------

The figures below are from ``make LEVEL=wfvbc_bank gds views`` at commit b310154 and the sign-off run on it (``signoff run signoff/wfvbc_bank.toml -j 6 --record``), whose figures are now in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells, without taps and fill
     - 24,903 (2,472 taps), 3,500.8 um2
   * - Hold buffers after the tree
     - 2,843, 5.9% of the cell area
   * - SLVT share
     - 27.2% of the cells without taps, fill and ties
   * - Detailed route
     - 0 violations after 5 passes, 25 minutes on 8 threads
   * - ECO
     - 1 cell one flavour slower (``input2542``, ``scan_in[1]`` hold -1.6 to +10.8 ps)
   * - Setup slack, SS / TT / FF
     - +15.1 / +243.0 / +342.1 ps
   * - Hold slack, SS / TT / FF
     - +11.1 / +7.5 / +4.2 ps
   * - Clock at the flops, late derated at SS from the clk pin
     - 243.9 to 276.3 ps, mean 260.0 ps, window 32.4 ps
   * - SRAM clock pins, same measure
     - 238.1 to 292.0 ps, 21.8 ps early to 32.0 ps late of the flop mean
   * - Power (sign-off workload) and static IR drop
     - 35.9 mW, 32.4 mW of it in the SRAMs; 3.4 mV (0.49%)

The SRAM clock pins miss the plan's offset of 5 ps, and with them the bank's sinks span 54 ps against the plan's 50 ps. The top balances against the whole span (see top_002), and the project's clock report lists the miss.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  structure    6 of 6 items passed, 22 s
   PASS  equiv        6 of 6 items passed, 41 s
   N/A   antenna      the kit has no antenna rules
   PASS  lvs          7 of 7 items passed, 85 s
   PASS  bench        15 of 15 items passed, 91 s
   PASS  crossings    2 of 2 items passed, 91 s
   PASS  electrical   13 of 13 items passed, 134 s
   PASS  parasitics   3 of 3 items passed, 134 s
   PASS  corners      11 of 11 items passed, 134 s
   PASS  slack        36 of 36 items passed, 135 s
   PASS  grid         7 of 7 items passed, 201 s
   PASS  placement    4 of 4 items passed, 244 s
   PASS  exceptions   3 of 3 items passed, 244 s
   PASS  clocks       10 of 10 items passed, 244 s
   PASS  constrained  19 of 19 items passed, 244 s
   PASS  sdc          20 of 20 items passed, 245 s
   PASS  routing      6 of 6 items passed, 284 s
   PASS  coverage     3 of 3 items passed, 287 s
   PASS  power        3 of 3 items passed, 315 s
   PASS  macros       11 of 11 items passed, 355 s
   PASS  gatesim      24 of 24 items passed, 431 s
   PASS  drc          3 of 3 items passed, 450 s
   PASS  ir           2 of 2 items passed, 454 s
   PASS  rtl          7 of 7 items passed, 458 s
   PASS  mutants      2 of 2 items passed, 499 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   PASS  faults       3 of 3 items passed, 90 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wfvbc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, record
