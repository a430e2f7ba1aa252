Bank clock tree and SRAM clock pins
===================================

The bank's tree was built five times from the same placed database (``IN_FLIGHT`` 12, 4,135 scan flops, 58 clock gates, eight SRAMs) with ``make LEVEL=wfvbc_bank cts`` on 4 threads. Clock wires were estimated on M5 (``set_wire_rc -clock -layer M5``) in every run. Insertion is given late derated at SS from the ``clk`` port with its ``BUFx2_ASAP7_75t_R`` driver, so the plan's 265 ps nominal reads about 278 ps here and its 50 ps window about 52 ps.

Tree cells
----------

The first tree used ``BUFx12_ASAP7_75t_L`` throughout and came out slow and wide:

.. code-block:: text

   flops                                       269.5    301.0    331.8   4135
   flop window                                  62.3

The tree builder gives the 58 clock gates a tree of their own (``Clock net "clk" for macros has 58 sinks``) and then delays the register tree to match the gated branches (``CTS-0036 inserted 12 delay buffers``). Each gated branch is three buffer levels deep below its gate, so every sink carries the gate, its tree and three levels. We changed the tree cells to ``BUFx12_ASAP7_75t_SL`` and added ``-balance_levels``. That gave 244 to 285 ps with a window of 41 ps, about 25 ps under the plan. A small LVT buffer (``BUFx2_ASAP7_75t_L``) was then put beside the clock port. We tried four port buffers on the same tree before choosing it:

.. list-table::
   :header-rows: 1

   * - Port buffer
     - Flops min / mean / max (ps)
   * - ``BUFx12_ASAP7_75t_SL``
     - 234.7 / 253.9 / 275.5
   * - ``BUFx12_ASAP7_75t_L``
     - 239.2 / 258.4 / 280.0
   * - ``BUFx4_ASAP7_75t_L``
     - 249.0 / 268.3 / 289.8
   * - ``BUFx2_ASAP7_75t_L``
     - 256.1 / 275.3 / 296.9

SRAM clock pins
---------------

The SRAM clock pins are taken off the clock net before the tree is built and hung on the register tree afterwards. Hung straight on a leaf, they came 14 to 43 ps late, because the leaves beside the SRAM columns are late already. Hung straight on nets a level or two up, they broke the tree:

.. code-block:: text

   flops                                       234.7    257.0    335.0   4135
   flop window                                 100.3
   wns max -136.98

The cause is the pin itself. A fakeram clock pin is 25 fF (``Pin capacitance: 25.00`` in ``report_net``), as much as a dozen flops, and three SRAMs had landed on one net. Each SRAM now gets its own buffer, placed beside the driver of the tree net that feeds it, so the pin and the wire to it load only that buffer. With ``BUFx4_ASAP7_75t_SL`` the buffer itself took 50 ps into the pin and four SRAMs were still about 38 ps late. ``BUFx12_ASAP7_75t_SL``, taps up to 60 um away and a ranking that corrects itself after each trial brought six of the eight within 8 ps of the flops' mean.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Flops min / mean / max (ps)
     - Flop window (ps)
     - SRAM offsets (ps)
   * - LVT tree, SRAMs on leaves
     - 269.5 / 301.0 / 331.8
     - 62.3
     - +20 to +32
   * - SLVT tree, SRAMs on leaves
     - 244.2 / 263.6 / 285.0
     - 40.9
     - +14 to +43
   * - SLVT tree and port buffer, SRAMs on upper nets
     - 234.7 / 257.0 / 335.0
     - 100.3
     - -9 to +52
   * - SRAM buffers ``BUFx12``, chosen tree
     - 256.1 / 275.6 / 296.9
     - 40.8
     - -3.8 to +29.0

In nominal terms the chosen tree puts the flops at 244 to 283 ps, mean 262 ps. Tag SRAM 1 (+29 ps) and tag SRAM 2 (+16 ps) stay outside the 5 ps offset. Tag 1 sits at the top of the west column, where no tree net within 60 um switches early enough. A second buffer stage or a tap from the gate tree was not tried.

The tree moves the clock gates about 150 ps ahead of the flops, because the gated branches are deeper than the free ones. After the tree, before repair, the gating checks on the pool queue's gate enables were the worst paths:

.. code-block:: text

   -139.9   13     u_pool/g_ram[0].u_ram/u_sram/clk                   u_pool_queue/g_entry[9].u_gate/u_icg/ENA

Setup repair after the tree recovered them with 58 resized cells and 5 buffers, to +6 ps at SS. A shallower gated branch would give that margin back and was not tried.
