Whitefish-VBC specification
===========================

Whitefish-VBC is an extent-map cache with snapshot versions. A request names a volume (12 bits), an extent (24 bits) and a snapshot generation (12 bits), and the cache returns a 36-bit physical block number (PBN). Each extent keeps a chain of versions from the newest to the oldest, and a lookup returns the newest version born at or before the requested generation. Fills, forks and invalidates build and remove these chains. The block also carries a node of the chip's register ring and passes a neighbour's 576-bit write-data bus through two register stages.

The behaviour at the ports is defined in the interface specification. This document plans its implementation in ASAP7 at 900 MHz (``clk``, 1.111 ns).

The top module is ``wfvbc``. It holds four copies of the hardened partition ``wfvbc_bank`` (``u_bank0`` to ``u_bank3``). The package ``wfvbc_pkg`` holds the shared widths and the sizing parameter ``IN_FLIGHT``, which may be set from 8 to 12 and is 12 (see Cell counts).

Block diagram
-------------

The banks stand in two columns with a vertical spine between them. The spine is the top level's own logic.

* Requests and responses enter and leave at the foot of the spine. The request passes a skid buffer, is checked and hashed, and is dispatched to one bank. Each bank answers into its own response FIFO at the foot, and a merge feeds the response port.
* Each bank holds one quarter of the extents. It contains four tag SRAMs (one per way) and four pool SRAMs (the version pool), with the tag and pool pipeline around them.
* The pass-through bus enters at the foot. Stage 1 is placed near the foot and stage 2 near the head, and ``dma_wd_out`` leaves at the head.
* The ring node sits at the foot in the ``ring_clk`` domain. A bridge carries each register access to the ``clk`` domain, where the registers and counters live.

Spine
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Contents
   * - Skid buffer
     - Two entries at the request port. ``req_ready`` is driven from a flop. A request whose bank has no credit waits at the head, and so do the requests behind it.
   * - Request check and hash
     - Reserved-bit and ``pbn`` check on the head entry, then the bank and set hash of the interface specification (section Placement). It is fixed and has no configuration.
   * - Dispatch register
     - One 102-bit register shared by the four banks, with a valid bit for each bank. It carries the request fields, the set and the error flag.
   * - Credits
     - ``IN_FLIGHT`` per bank. A credit is taken when a request is loaded into the dispatch register and returned when its response leaves the bank's response FIFO.
   * - Response FIFOs
     - One per bank, ``IN_FLIGHT`` entries of 70 bits, bypassed when empty. The credits bound the responses of a bank. Its FIFO always has room, and the bank needs no ready input.
   * - Merge
     - Round robin over the four FIFOs into the response port register. The register holds while ``resp_ready`` is low.
   * - Init gate
     - ``req_ready`` stays low until all four banks raise ``init_done``.
   * - Ring node and bridge
     - Ring node in ``ring_clk``, registers and counters in ``clk``, joined by a four-phase level handshake.
   * - Pass-through
     - Two stages of 576 flops with no reset and no enable.

A malformed request is not dropped at the spine. It travels to the bank that its hash selects, with the error flag set, and its ERROR response returns in order with that bank's other responses.

Bank ports
~~~~~~~~~~

Every bank port is on ``clk`` and is registered on both sides of the boundary.

.. list-table::
   :header-rows: 1
   :widths: 15 8 8 69

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     -
   * - ``rst_n``
     - in
     - 1
     - Synchronous active-low reset from the top's synchronizer, registered once inside the bank
   * - ``req_valid``
     - in
     - 1
     - One request from the dispatch register. There is no ready, because the credits stand in for it.
   * - ``req_data``
     - in
     - 102
     - op [1:0], tag [9:2], volume [21:10], extent [45:22], generation [57:46], pbn [93:58], set [100:94], error flag [101]
   * - ``resp_valid``
     - out
     - 1
     - From the bank response register
   * - ``resp_data``
     - out
     - 70
     - tag [7:0], status [11:8], pbn [47:12], birth [59:48], pool index [69:60]
   * - ``init_done``
     - out
     - 1
     - High once the 128 tag sets are cleared after reset
   * - ``free_count``
     - out
     - 11
     - Free pool entries (0 to 1,024), from a register
   * - ``scan_en``
     - in
     - 1
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6
     - Bank scan chains. ``scan_out`` is driven low until scan insertion.

The spine adds the bank number above the pool index to form the 12-bit ``version`` field of the response.

Bank
----

A bank serves its requests in acceptance order through two stages. The tag stage finds the extent's way and decides the operation. The pool stage reads and writes the version chain. Their SRAMs are single-port with a one-cycle read: ``rd_out`` is registered at the rising edge that samples the address.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Contents
   * - Input register and input FIFO
     - The input register takes every dispatched request. A FIFO of ``IN_FLIGHT`` entries, bypassed when empty, holds requests while the tag stage waits.
   * - Tag stage
     - Four ``fakeram7_128x64`` (128 sets, one SRAM per way). Read, compare with the tracker overlay, way compare, invalid-way search, victim choice, allocation and the operation's outcome, then the tag write.
   * - Ordering tracker
     - Set, way and whole new tag entry (or cleared) of the tag write that has not landed yet.
   * - Eviction counter
     - 2 bits, zero after reset, advanced after each evicting fill in acceptance order.
   * - Allocator
     - Free bitmap of 1,024 flops, a finder and a prefetch queue of free indices. ``free_count`` is the population count of the bitmap.
   * - Pool queue
     - ``IN_FLIGHT`` entries between the tag stage and the pool stage. Each holds the decided action, the head index, the allocated index and the request fields that the pool stage needs.
   * - Pool stage
     - Four ``fakeram_256x64`` (pool index [1:0] selects the SRAM, [9:2] the row). The chain walker follows links one hop per cycle. The fork engine writes new heads, rewrites a head's PBN, replaces an evicted head and appends at the tail.
   * - Free walker
     - A queue of ``IN_FLIGHT`` chain heads. It reads links in pool cycles that no request uses and frees each entry once its link is read.
   * - Response register
     - Drives ``resp_valid`` and ``resp_data``.
   * - Tag clear
     - After reset a counter clears the 128 tag sets, one per cycle, and then raises ``init_done``.

Tag entries and pool entries are 64-bit SRAM words.

.. list-table::
   :header-rows: 1

   * - Word
     - Fields, LSB first
   * - Tag entry
     - valid, volume [11:0], extent [23:0], head index [9:0], head birth [11:0], the rest zero
   * - Pool entry
     - pbn [35:0], birth [11:0], link [9:0], link_valid, the rest zero

Tag stage
~~~~~~~~~

We name the cycles of a request relative to its tag read. In cycle R the set address is on the tag SRAMs. Cycle C follows, in which the read data, the tracker overlay, the compares, the allocation and the outcome are worked out, and the request enters the pool queue at its end. A request that changes the tag writes it in cycle W, the cycle after C. The tag SRAMs do no read in W, and the next request waits one cycle in the input register or at the head of the FIFO. The input FIFO absorbs dispatch during these waits. It needs no more than ``IN_FLIGHT`` entries because the credits bound the requests in the bank.

The requests that change the tag are a fill that returns FILLED on an absent extent, a fill that makes a new head, a fork that returns FORKED and an invalidate that hits. No other outcome writes the tag, and neither does a tail append.

The ordering tracker is the tag write register itself. Because of the one-cycle wait, only the request directly behind a tag write can read stale SRAM data. That request replaces the tracked way's read data with the tracker's entry before the way compare, the invalid-way search and the victim choice. The tracker is matched on the set alone, never on volume and extent, because two different extents in one set can race for the same invalid way.

Allocator
~~~~~~~~~

The finder takes the lowest free index of the bitmap, masked by the indices already in the prefetch queue and the one it found in the previous cycle, and pushes it into the prefetch queue. The index handed out in a cycle is still queued during that cycle. No index can therefore be found twice. Allocation happens only in cycle C, from the head of the prefetch queue. An empty queue in C means FULL for that request, even if the bitmap has just received a free. A queued index keeps its bitmap bit until it is handed out, and ``free_count`` counts it as free.

Frees from the pool stage (a returned reservation) and from the free walker set bits at the end of the cycle that frees them. A freed index can reach the prefetch queue two cycles later at the earliest.

Pool stage
~~~~~~~~~~

The pool stage serves one request at a time in pool queue order. Its first access comes in the cycle after the last access of the request before it, and every write of a request is issued before the next request's first read. A request's writes follow its reads without a gap: an UPDATED fork or an evicting fill writes in the cycle after its read, from the read data, and a tail append writes its new version in the cycle in which its walk ends. Only a cycle that the walker's turn or a full walker queue takes delays such a write, which then comes from a saved copy of the entry. A walk that writes nothing lets the next request start in the cycle in which it ends.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Request
     - Pool accesses
   * - Lookup
     - One read per hop
   * - Fill, extent absent, invalid way
     - One write at the allocated index
   * - Fill, extent absent, evicting
     - Read the victim's head and keep its link, then write the new version at the victim's head index
   * - Fill or fork, new head (FILLED, FORKED)
     - One write at the allocated index, linking to the old head
   * - Fork, UPDATED
     - Read the head, write it back with the new PBN
   * - Fill, generation below the head's birth
     - One read per hop to the tail, then when FILLED the new version and the rewritten tail link
   * - EXISTS at the head, STALE
     - One read of the head
   * - Invalidate (hit)
     - None. The head index is pushed onto the free walker's queue.
   * - MISS, FULL, ERROR
     - None

Two cases need care.

* An evicting fill needs no free entry because the new version takes the victim head's index. It hands the free walker only the victim head's saved link, and only if that link is valid. Handing over the head itself would free the entry that the fill has just written.
* A fill below the head's birth reserves a free entry in cycle C, in acceptance order, through the same path as any allocation. With none free the answer is FULL, even where the fill would have ended EXISTS. If the walk ends EXISTS, the reserved index goes back to the bitmap. Reserving late, at the tail, would let a younger fork take the last free entry first.

An invalidate or an evicting fill whose push finds the walker queue full holds the pool stage until there is room.

Free walker
~~~~~~~~~~~

The walker takes the pool port in every cycle that the pool stage leaves unused. It reads an entry, frees it at the end of that cycle and follows its link. At the end of a chain it takes the next head from its queue. While the bitmap is empty and the walker has work, a toggle gives the walker every other pool cycle. A bank short of entries thus recovers them even under full load. Because the walk runs in the background, a long chain never holds the pool stage, and the other banks never wait for it through the credits and the request port. The interface specification (section Freeing) leaves the timing of frees open.

Pipeline and latency
--------------------

A lookup that resolves at the head and meets no contention loads these registers. It is accepted at edge 0.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Edge
     - Register loaded
     - Where
   * - 0
     - Skid buffer
     - Spine
   * - 1
     - Dispatch register (credit taken)
     - Spine
   * - 2
     - Bank input register
     - Bank
   * - 3
     - Tag SRAM read data (end of R)
     - Bank
   * - 4
     - Pool queue (end of C)
     - Bank
   * - 5
     - Pool SRAM read data of the head
     - Bank
   * - 6
     - Bank response register
     - Bank
   * - 7
     - Response FIFO of the bank (an empty FIFO takes the response straight into its output stage)
     - Spine
   * - 8
     - Response port register, ``resp_valid`` high (credit returned)
     - Spine
   * - 9
     - The consumer samples ``resp_valid``
     - Outside

A head hit takes 9 cycles against the limit of 10. Each further hop adds one pool read between edges 5 and 6, and so one cycle, which the limit of 10 plus one per hop allows.

Credit round trip
~~~~~~~~~~~~~~~~~

A credit is taken at edge 1 and returned at edge 8. The returned credit can be used from the next cycle and next loads the dispatch register at edge 9. A credit is therefore busy for 8 edges, and a bank can accept at most ``IN_FLIGHT`` requests in 8 cycles. With 7 credits a stream to one bank reaches 7/8 of the clock rate, 875 accepts per 1,000 cycles, which misses the goal of 990. ``IN_FLIGHT`` of 8 or more gives one accept per cycle per bank while requests resolve at the head and ``resp_ready`` stays high.

Timing
------

The slow corner is judged with a 5% late derate on cells and nets and 30 ps of setup uncertainty. The SRAMs have only a typical view and take a 10% derate.

Hop loop
~~~~~~~~

The chain walk makes one hop per cycle. The loop starts at one pool SRAM's clock and ends at the address pins of another, through the bank mux, the birth compare and the next-address select. The cycle gives 1,111 - 30 = 1,081 ps.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Planned (ps)
   * - SRAM clock to ``rd_out`` (218 ps typical, plus 10%)
     - 240
   * - Wire from the pool pins into the channel
     - 30
   * - Bank mux, 4:1 over the pool SRAMs
     - 60
   * - Birth compare, 12 bits
     - 100
   * - Next-address select and fanout to four SRAMs
     - 70
   * - Wire back to ``addr_in`` and ``ce_in``
     - 50
   * - SRAM setup
     - 50
   * - Total
     - 600

The logic and wire figures are slow-corner estimates with the 5% derate included. Because the loop is the bank's longest path, the chain walker is placed in the channel between the SRAM columns (see Floorplan).

We timed the loop of the routed bank (bank_004) at SS on the sign-off parasitics (``make hop-loop``). It takes 968 ps from the launching clock pin to the setup point, not 600 ps, which leaves 113 ps for skew where the plan left 480 ps.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step, worst hop path
     - Measured (ps)
     - Planned (ps)
   * - SRAM clock to ``rd_out``
     - 240
     - 240
   * - Pool read mux and wire into the channel
     - 145
     - 90
   * - Chain walker, birth compare and next-address select
     - 247
     - 100
   * - Pool address select and wire back, two hold buffers included
     - 287
     - 120
   * - SRAM setup
     - 50
     - 50

The worst hop path runs from the clock of ``u_pool/g_ram[0]`` to ``ce_in`` of ``u_pool/g_ram[2]`` with 39.0 ps of slack. Its launch clock arrives at 278.1 ps nominal and its capture clock at 231.4 ps, while the bank's flops average 247.6 ps. With both SRAM clock pins moved to the flops' mean arrival this path would have 82.3 ps and the worst pair of pools 81.3 ps, so the SRAM clock offset costs the loop about 42 ps. The loop meets timing with the offset in place. Finer delay steps at the SRAM clock pins should move these two SRAMs toward the flops' mean first. Hold repair left two buffers on this path's address select (``hold4313`` and ``hold4314``, 110 ps together), which the loop can afford. The tag SRAMs form no loop.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The bank's ports are registered on both sides. Each crossing is one register-to-register path, split between the two levels. Both budgets count from the mean clock arrival at the registers, which the clock plan keeps within the window given under Clocking. A minimum below zero makes the bank hold its output that much past the reference, and gives the top's segment that much less to provide.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 30 22

   * - Bank ports
     - Outside, max (ps)
     - Outside, min (ps)
     - Covers
     - Left inside, setup (ps)
   * - Request (``req_valid``, ``req_data``) and ``rst_n``
     - 550
     - 0
     - Dispatch register and the wire up the spine
     - 1,081 - 550 = 531
   * - Response (``resp_valid``, ``resp_data``)
     - 500
     - -15
     - Wire and the response FIFO write at the foot
     - 1,081 - 500 = 581
   * - Status (``init_done``, ``free_count``)
     - 640
     - 0
     - Wire to the register bridge at the foot
     - 1,081 - 640 = 441
   * - ``scan_in``, mode ``func``
     - 880
     - 0
     - The chip's scan budget of 500 ps at the top's port and the spine's wire
     - 1,081 - 880 = 201
   * - ``scan_out``, mode ``func``
     - 790
     - 0
     - The spine's wire and the chip's scan budget of 500 ps at the top's port
     - 1,081 - 790 = 291
   * - ``scan_en``, ``scan_in`` and ``scan_out``, mode ``shift`` (10 ns)
     - 3,000
     - 0
     - The chip's shift budget of 2 ns at the top's port and the spine's wire
     - 9,970 - 3,000 = 6,970

The outside figures are large because the upper banks sit more than 140 um above the foot. Inside, each path is a short wire from the east edge to a register.

Release 1.0 gave every output 500 ps and every input 550 ps in both modes and a minimum of zero, and the top's segment overran four of them, each covered by the bank's own margin (section Partition budgets as delivered). Release 1.1 splits those four again so that each side meets its share with margin, from release 1.0's figures. The top's scan segment takes up to 859 ps in and 749 ps out against the bank's 184 and 247 ps inside, so ``scan_in`` gets 880 ps outside and ``scan_out`` 790 ps, which leaves each side 17 to 21 ps on ``scan_in`` and 41 to 44 ps on ``scan_out``. The status outputs cross the spine to the register bridge, with 535 ps used outside against 325 ps inside, so they get 640 ps, which leaves 105 and 116 ps. The response reached the top's FIFOs 5.3 ps sooner than a minimum of zero allows, with the bank 30.4 ps past its own, so the minimum becomes -15 ps. The shift budgets grow from 2 ns to 3 ns, since the top carries its own 2 ns budget to the banks over the same wire.

Top port budgets
~~~~~~~~~~~~~~~~

These budgets are the specification's assumption about the chip around the block. They count from the mean clock arrival at the registers, with a minimum of zero.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Ports
     - Clock
     - Outside, each way
     - Left inside
   * - ``req_*``
     - ``clk``
     - 500 ps
     - 581 ps
   * - ``resp_*``
     - ``clk``
     - 445 ps
     - 636 ps
   * - ``dma_wd_in``, ``dma_wd_out``
     - ``clk``
     - 555 ps
     - 526 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4 ns
     - 5.97 ns

Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output carries 4 fF. The resets pass synchronizers and get a bounded delay in the SDC. The scan ports are timed in mode ``shift``, in which both clocks run at 100 MHz.

Partition budgets as delivered
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each level was signed off against its own budgets: the bank against the port budgets above in its SDC, the top on the bank's timing views. The tables set every budget of a bank beside what each level delivered in release 1.3's run (release_007, records at commit 8030ea4, on release_006's bank). The sign-off figures come from that run; the port and clock figures by bank and group come from ``make port-budgets`` and ``make clock-report`` on its build, on the parasitics of its sign-off record runs. All are in ps unless marked.

Port budgets. *Inside* is the bank's own worst slack from or to the group on its SDC, the same for every bank. *Outside* is what the top leaves on its segment against the budget, from the flat netlist of both levels: for an input, the reference plus the budget less the data's arrival at the bank's edge; for an output, the latest time at which the bank may hand the data over for the top's capture to be met, less the time that the budget gives the bank. For hold, the same against the budget's minimum. *Flat* is the worst flat slack through the group's pins of any bank. The reference is the mean clock arrival at the bank's registers: 474.2 to 481.9 ps at SS and 282.8 to 293.3 ps at FF for the four banks. The tables are generated from the run's ``budgets.tsv`` by ``scripts/budget_tables.py``.

.. include:: generated/partition_budgets.rst

Every group of every bank is met by both sides in both modes, and every flat slack is positive. The thinnest figures:

* ``scan_in`` of u_bank2, setup in mode ``func``: 21.1 ps inside and 26.6 ps outside, 35.1 ps flat. In release_003 the top's side kept only 0.8 ps and flat timing failed by 2.7 ps; the top's inputs are now repaired against a reference register that the SDC picks once the wires are estimated (section Clocking).
* The response of u_bank1, hold: 12.9 ps outside against its minimum of -15 ps, 18.5 ps inside, 14.6 ps flat.
* ``scan_in``, hold: 5.8 ps inside, the bank's own worst hold; 35.6 ps or more outside.

The outside figures read the data's arrival at the cells on the bank's side of its edge, so the few ps of wire inside the bank between its edge and those cells count against the outside.

Release 1.0 (release_001) gave every output 500 ps and every input 550 ps, and the top's segment overran four of them, each covered by the bank's margin inside: ``scan_in`` and ``scan_out`` in mode ``func`` by up to 309 ps, ``init_done`` and ``free_count`` of u_bank2 by 35.0 ps at setup, and the response of u_bank1 by 5.3 ps at hold. The split above (section Partition port budgets) removed those overruns.

.. list-table:: Clock, late at SS unless marked (release_007)
   :header-rows: 1
   :widths: 40 25 35

   * - Share
     - Budget
     - Delivered
   * - Bank clock pin, from the ``clk`` port (nominal)
     - 228 to 250
     - 240.5 to 248.4
   * - Bank sinks, from the bank's clock pin (nominal)
     - 222 to 285
     - 226.8 to 268.6 (flops 226.8 to 265.4, SRAM pins 229.7 to 268.6)
   * - Top's own flops (nominal)
     - 452 to 520
     - 469.7 to 507.3
   * - Top port registers, pass-through stage 1 (nominal)
     - 440 to 480
     - 456.9 to 461.8
   * - Every sink, flat, derated
     - at most 595, window at most 100
     - 479.7 to 539.3, window 59.6; late derated at FF 254.5 to 347.0
   * - ``ring_clk`` sinks, flat, derated
     - none set
     - 65.3 to 66.7

.. list-table:: Other budgets (release_007; the bank's column is its layout of release_006)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Budget
     - Bank, each
     - Top
   * - Static IR drop, own share (sign-off)
     - bank 1.0%, top 2.0%
     - 0.47% (3.3 mV)
     - 1.82% (12.8 mV), with each bank's 35.95 mW
   * - Hold cells, share of standard-cell area
     - under 10%
     - 1.75% (812 cells)
     - 3.34% (1,177 cells)
   * - SLVT share of standard cells
     - at most 32%
     - 25.4%
     - 20.7%; 24.6% of the whole block
   * - Placed standard cells, without taps and fill
     - 25,000 and 13,000 planned; 23,000 and 16,000 corrected
     - 23,057
     - 18,608; 110,836 in the whole block
   * - Standard-cell area, die
     - none set; outlines frozen
     - 3,373.6 um², die 102.33 x 136.08 um
     - 3,594.5 um², die 268.272 x 281.34 um
   * - Utilization at the floorplan
     - 53% (bank)
     - 53.2%
     - none set

Release 1.2's figures (release_006) for the top were: IR drop 1.81%; hold cells 3.53% (1,247); 18,690 placed cells. Release 1.1's figures (release_004) were: IR drop 0.52% in the bank and 1.80% in the top; hold cells 1.76% (807) and 3.43% (1,217); SLVT 29.8% and 20.8%; 22,810 and 18,674 placed cells. Release 1.0's figures (release_001) were: bank clock pins 230.0 to 238.2 ps, bank sinks 226.8 to 278.1 ps, top flops 454.7 to 507.8 ps, flat 476.9 to 538.3 ps with a window of 61.4 ps; hold cells 6.08% (2,921) in the bank and 8.85% (3,231) in the top; SLVT 27.2% and 19.0%; 24,903 and 20,343 placed cells.

Two budgets were moved, each with its reason in its own section: the clock shares (section Clocking), set around what the bank's tree delivers, since the bank was not built to the plan's aims; and the planned cell counts (section Cell counts), corrected after the first synthesis. Release 1.1 split four port budgets again (section Partition port budgets). The IR shares, the hold-cell and SLVT limits and the outlines are as planned.

Clocking
--------

``clk`` enters at the foot of the spine. A trunk runs up the spine to the four partition clock pins and to the top's flops. Inside each bank the tree starts at its clock pin, at mid-height of the east edge. The SRAM clock pins hang on the register tree after clock tree synthesis, with no separate macro tree.

The targets hold at every flop and every SRAM clock pin, across both levels, on late derated arrivals at the slow corner, from the ``clk`` port with its driver. The insertion delay is at most 595 ps and the window across both levels at most 100 ps.

Each level is given a budget for its own share, nominal at the slow corner, which chip integration can hold a bank or the top to on its own. The plan aimed the bank tree at 265 ± 25 ps and the top tree at 245 ± 15 ps, with the SRAM clock pins within 5 ps of the flops. The delivered bank was not built to those aims. Its tree lands its sinks a little earlier and hangs the SRAM pins on its register tree in steps of about 40 ps, so the budgets below are set around what the bank and the top deliver, and the flat figures are judged against the targets themselves.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Share, late nominal at SS
     - Plan's aim (ps)
     - Budget (ps)
     - Delivered, release 1.3 (ps)
   * - Top tree, ``clk`` port to the partition clock pins
     - 230 to 260
     - 228 to 250
     - 240.5 to 248.4
   * - Bank tree, clock pin to every sink
     - 240 to 290
     - 222 to 285
     - 226.8 to 268.6
   * - Bank SRAM clock pins beyond the flops' range
     - 5
     - 20
     - none early, 3.2 late
   * - Top's own flops
     - 470 to 555
     - 452 to 520
     - 469.7 to 507.3
   * - Top port registers (pass-through stage 1), from release 1.1
     - none
     - 440 to 480
     - 456.9 to 461.8

The delivered figures are those of release 1.3's run, release_007 (``make clock-report``); the bank's are those of its layout, built in release_006. Release 1.2's run release_006 gave 236.2 to 247.7 ps at the partition pins, 474.1 to 508.2 ps at the top's flops and 455.6 to 461.8 ps at the port registers. Release 1.1's run release_004 gave 231.2 to 235.9 ps at the partition pins, 230.0 to 270.8 ps in the bank with its SRAM pins up to 9.3 ps late, 474.6 to 499.0 ps at the top's flops and 451.5 to 457.2 ps at the port registers. Release 1.0's runs closure_001 and release_001 gave 230.0 to 238.2 ps at the partition pins, 226.8 to 278.1 ps in the bank with its SRAM pins 5.5 ps early to 15.0 ps late, and 454.7 to 507.8 ps at the top's flops.

The budgets add as follows.

* Earliest sink: 228 + 222 = 450 ps. Latest: 250 + 285 = 535 ps. The top's own flops lie inside that range. The window before derate is 85 ps.
* With the 5% late derate the latest sink lands at 535 x 1.05 = 562 ps, 33 ps under the limit of 595 ps, and the window at 89 ps, 11 ps under the limit of 100 ps.
* Measured flat in release_007, late derated at SS: 479.7 to 539.3 ps, a window of 59.6 ps, which leaves 55.7 ps and 40.4 ps (release_006: 478.3 to 538.4 ps, a window of 60.1 ps; release_004: 474.1 to 528.3 ps, a window of 54.2 ps).

A plan that aimed at 480 to 580 ps nominal would land at 504 to 609 ps derated and miss the limit. The targets are therefore set on derated arrivals.

``ring_clk`` has its own small tree at the foot of the spine, reaching only the ring node and the ring half of the bridge.

Clock gates are ``wfvbc_clock_gate`` cells, which synthesis maps onto ``ICGx1_ASAP7_75t_R``. Their ``test_enable`` is ``scan_en``, which keeps every gated flop clocked during shift.

Clock plan by sink group (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 met every clock target, but its hold repair paid for skew between neighbouring flops: 3,231 hold cells in the top (8.85% of its cell area) and 2,921 in a bank (6.08%). This plan sets which sinks share which subtree, so that a hold path's launch and capture share a leaf, or the capture side is the earlier one, wherever the design lets them. Hold is judged at FF with 8 ps of uncertainty and a 5% derate each way on cells and wires. Common-path pessimism is removed up to the last buffer that both clocks pass, so two flops on one leaf net differ only by their leaf wire, and two flops on different leaves carry the derate on every stage after their branch point, about 1 ps for each 10 ps of tree that they do not share.

Every arrival below is late derated at SS unless marked, as the clock targets are.

.. list-table:: Sink groups and their subtrees
   :header-rows: 1
   :widths: 20 34 46

   * - Group
     - Subtree
     - Aim
   * - Bank flops, ungated and gated
     - The builder's register tree from the bank's clock pin, with each clock gate's subtree on it
     - As in release 1.0 (budget table above). The bank's hold cells are taken back by the chain order (section Resets and scan), which its tree already allows.
   * - Bank SRAM clock pins
     - One buffer each, on an ungated register-tree net
     - Within the budget of 20 ps beyond the flops' range, as in release 1.0.
   * - Top flops, ungated
     - The builder's register tree behind the register chain (``clk_balance_registers_*``) at the foot
     - The middle of the top's flop range at the middle of the banks' sink range, as in release 1.0.
   * - Top flops behind a clock gate (response FIFO entries, registers)
     - The gate's subtree, on the register tree
     - Left where the builder puts them. The FIFO entry flops capture the banks' response, whose flat hold is the thinnest of the bank crossings (14.1 ps in release 1.0), so they are not delayed. A leaf that takes more than 15 ps longer than the median leaf, from its buffer's input to its latest sink, is split in two, each buffer taking the half of the sinks nearest it. In release 1.0 one leaf under a FIFO (``clkbuf_leaf_80_clk_regs``) took 76.7 ps where its siblings took 16 to 20 ps.
   * - Top port registers
     - Leaf buffers of their own on the ``clk`` port's net, with a chain of delay steps ahead of their root
     - Pass-through stage 1 (576 flops), found as the flops whose D input ``dma_wd_in`` reaches through buffers and inverters only. Their middle arrival is aimed 35 ps ahead of the middle of the top's ungated flops.
   * - Pass-through stage 2 and the other port registers
     - The register tree
     - Unchanged. Stage 2 launches ``dma_wd_out`` at the head of the spine, where a later launch only helps the outputs' hold. The request port's register stays too, since its fan-out, the dispatch register, sits a short wire away and would take the hold cells instead.
   * - Bank clock pins
     - Trunks of their own from the port, as in release 1.0, each with a chain of delay steps (``clk_balance_u_bankN_*``) at its end
     - 228 to 250 ps nominal at SS (budget table above). The tree step aims them at 269 ps late derated, 12 ps above the plan's 257 ps, since the extracted wires read them 6.6 to 20.4 ps earlier than its estimate in release_005.
   * - ``ring_clk`` sinks
     - The builder's small tree at the foot
     - Unchanged.

The top's inputs are timed from its reference, the ``clk`` pin of the register nearest the mean arrival, with a minimum input delay of zero. A port register captures on its own clock, so its hold slack at FF is

  R x 0.95 + (input path, early derated) - C x 1.05 - (library hold) - 8 ps,

where R and C are the nominal FF arrivals at the reference and at the port register, and the two share only the port's buffer. With the reference at the top's mean (about 288 ps nominal at FF in release 1.0) and the port register at the same arrival, the derates take 29 ps, the uncertainty 8 ps and the library hold about 5 ps, so a short input path needs about 42 ps of delay, which hold cells give. Release 1.0 clocked stage 1 about 28 ps after the mean at FF and gave it two hold cells a bit. Stage 1 aimed 35 ps ahead of the top's middle at SS lands about 20 ps ahead at FF, and then needs about 21 ps, which the port's buffer and wire mostly give.

Three bounds keep that move small.

* The port-skew bar of sign-off: every register on a port path within 55.6 ps (5% of the period) of the mean, at every corner. Release 1.0 stood at 25.8 ps at SS and 28.3 ps at FF. Stage 1 at 35 ps ahead of the top's middle, which lies within a few ps of the mean, stays inside it.
* The window across both levels, at most 100 ps. Release 1.0's sinks lay at 476.9 to 538.3 ps. Stage 1 at 35 ps ahead of the top's middle (about 505 ps) lands near 470 ps, which leaves the window near 68 ps.
* The clock budgets: the port registers get a line of their own, 440 to 480 ps nominal. With the bank sinks' ceiling of 535 ps the window before derate is then 95 ps, 99.8 ps derated.

Moving stage 1 earlier costs its input's setup as much, about 35 ps at SS, against the 555 ps budget of ``dma_wd_in``; the top's setup slack on that group must stay at 30 ps or more. It also takes as much from the hold of stage 1 to stage 2, whose path carries the spine's wire from the foot to the head and is checked by the hold repair after the tree.

The tree is balanced on placement estimates, and extraction after the route reads its wires faster. In release_002 the top's flops came out with their middle 14.3 ps before the middle of the banks' sinks, where the tree step had left them 0.9 ps from it, and the port registers at 423.9 to 428.8 ps nominal, under their budget. The ECO stage therefore trims the top's clock on the extracted wires before its timing repair: each delay step ahead of the register tree (``clk_balance_registers_*``) is tried at each threshold voltage of its own size, and keeps the one that brings the top flops' middle nearest the banks' middle; the port registers' own steps then bring their middle to 35 ps ahead of the top flops' middle, but no earlier than keeps their earliest flop 3 ps above 440 ps nominal (462 ps derated). Ahead of both, each bank pin outside 242.4 to 259.5 ps derated (its nominal range with 3 ps kept from each end) has the steps of its own chain tried in the same way, towards the nearer end; a pin inside the range keeps its steps. A swap keeps the cell's size and footprint, so every wire stays as routed. Tried on release_002's routed top before the release run, it took the flops' middle from 482.4 to 498.2 ps (target 496.4) with three swaps and the port registers' from 447.2 to 472.0 ps (earliest 470.2 ps derated) with one; the worst setup slack at SS went from +71.4 to +69.2 ps and hold at FF stayed at +3.7 ps (run record release_003).

.. list-table:: Expected hold cells by group, against release 1.0
   :header-rows: 1
   :widths: 40 20 40

   * - Group
     - Release 1.0
     - Expected
   * - Bank, shift paths
     - 2,412
     - A few hundred, at steps between tiers and at the chain ends
   * - Top, shift paths
     - 1,841
     - As for the bank
   * - Top, ``dma_wd_in`` into stage 1
     - 1,152
     - Up to one small cell a bit, fewer where the port's wire is long
   * - Everything else
     - 509 bank, 238 top
     - Unchanged

Resets and scan
---------------

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins. Each feeds a ``wfvbc_sync`` in its own domain. Every flop has a synchronous reset or none, because the ASAP7 scan flops have no asynchronous reset. The synchronized ``rst_n`` goes to the banks, which register it once more inside.

The ring bridge has one half in each domain, each reset by its own domain's reset. The two halves exchange a four-phase level handshake through ``wfvbc_sync`` pairs, so either half can be reset alone without a false or lost answer. While the main half is in reset it answers every access with ERROR. After its reset the ring node drops flits until it has seen an idle cycle, so it never takes a data flit for a header. The interface specification (section Resets) gives the minimum lengths and what each reset clears.

The design is full scan. A chain stays inside one clock domain and one level and holds at most 1,000 flops.

Chain order against the tree (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Chains are first stitched by position after global placement, one horizontal band of flops a chain, walked as a serpentine, so that placement and global routing see short scan wires. That order knows nothing of the tree, which does not exist yet, and a chain so stitched steps between subtrees of different arrival: in release 1.0 hold repair put 2,412 cells on the bank's shift paths and 1,841 on the top's.

Once the tree stands, each chain is put in a new order, in a stage of its own ahead of hold repair:

* A chain keeps its members, its ports and its length; only their order changes. So the chain limits (one clock domain, one level, at most 1,000 flops) hold as stitched, and no lockup latch is needed, since no chain crosses a domain.
* The flops of one leaf net stand together, walked nearest first. A step between two flops of one leaf has the same clock at both ends, less the leaf wire, and its hold is met by the flop's clock-to-output (about 34 ps at FF) against its hold time (about 5 ps) and the uncertainty (8 ps).
* Leaves follow one another from the latest clock arrival at FF to the earliest, so that each step between leaves goes to an earlier clock. Leaves whose arrivals lie within 5 ps of the latest one left form a tier, and a tier's leaves are taken nearest first, each leaf's flops together. A step through a clock gate is no different: the gate's leaves take their place in the order by their arrival.
* A step between leaves also carries the derate on the part of the tree that the two leaves do not share, about 1 ps for each 10 ps. A step up by 5 ps between leaves that part near the root of the top's tree can therefore still miss hold by a few ps. Such steps are left to hold repair, and the stage reports the steps up, before and after, chain by chain.
* The chain's ends stay at its ports: the first flop is the one nearest ``scan_in`` and the last the one nearest ``scan_out``, so that the ports' paths inside the level stay short for their budgets. The step after the first flop and the step before the last one may go up, and hold repair gives them a cell where they need it.
* A synchronizer's first stage stays right ahead of the flop that it feeds and moves with it, and no chain ends on one. The pair takes its place by the second flop's leaf, so the step into the first stage can go up; there are few such pairs.
* Buffers that served only the old scan wires go, and the new wires get buffers only where slew or load needs them.

The shift simulations of the bank and of the whole block run on the reordered chains, read from the layout's chain list.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Chains
     - Owner
     - Flops (estimate)
     - Capacity
   * - 0 to 23
     - Banks, 6 each, on the bank boundary (bank *k* uses 6 *k* to 6 *k* + 5)
     - About 3,300 a bank at ``IN_FLIGHT`` 8, 4,200 at 12
     - 6,000 a bank
   * - 24 to 30
     - Top, ``clk``
     - About 4,400 at 8, 5,500 at 12
     - 7,000
   * - 31
     - Top, ``ring_clk``
     - About 100
     - 1,000

The free bitmap (1,024), the input FIFO and the pool queue (about 200 flops per ``IN_FLIGHT`` step together) dominate a bank. The pass-through stages (1,152) and the response FIFOs (280 flops per step) dominate the top.

Floorplan
---------

Bank floorplan
~~~~~~~~~~~~~~

The bank is about 100 um wide and 136 um tall. We draw it as placed on the left of the spine, in R0.

* Two facing columns of SRAMs stand on the west side. The west column (pool 0, pool 1, tag 0, tag 1, from the bottom) sits at the west edge in MY with its pins facing east. The east column (pool 2, pool 3, tag 2, tag 3) stands about 30 um further east in R0 with its pins facing west. Pools are at the bottom and tags at the top.
* A column is 2 x 42.0 + 2 x 21.6 = 127.2 um of SRAM, plus three gaps of about 2 um, 133.2 um in all. That leaves about 1.4 um at each end of the 136 um height.
* A fakeram pin is a 24 nm square on M4 at the macro's edge, and the router can reach it only along M4. M4 is rect-only, so each SRAM is placed at a height that puts its pin centres on the M4 tracks, rather than on a row boundary. The east column stands a multiple of 144 nm (the least common multiple of the M3 and M5 pitches) from the west column's pin edge, so that both columns meet the vertical tracks alike. The M5 straps are offset to stay at least 1 um clear of both pin columns.
* The 30 um channel between the columns holds the tag compare and the chain walker. The four pools fill the lowest 86 um. A walker at mid-height in the channel is at most 43 um along and 15 um across from any pool pin, about 45 um in a straight line.
* The east region, from about 63 um to the east edge (37 um wide), holds the input register and FIFO, the pool queue, the tracker, the bitmap and the response register.
* The ports are on the east edge with ``clk`` at mid-height. Their 201 pins need about 26 um of the 136 um edge on M6 at two tracks (128 nm).
* Signals route on M1 to M6. The grid uses M1 and M2 rails and M5 and M6 straps, with its pins on M6.

The bank's area is 13,600 um². The eight SRAMs take 4 x 16.72 x 21.6 + 4 x 16.72 x 42.0 = 4,254 um², which leaves about 9,350 um² for cells. At the starting utilization of 53% that is about 4,950 um² of cells, or about 0.2 um² a cell for 25,000 placed cells. The 2 um gaps between SRAMs are covered by placement blockage, and no plain channel is wider than 10 um.

The outline is frozen at 102.33 x 136.08 um (13,925 um²). The height is the SRAM column, a core of 133.38 um (494 rows of 270 nm) with five rows at each end. The width is the core that gave 53.0% utilization to the netlist at RTL freeze (2,826 um² of cells and 4,254 um² of SRAMs in 100.17 x 133.38 um), with 20 sites at each side. The floorplan keeps these figures for any later netlist and reports the utilization that it gives.

Top floorplan
~~~~~~~~~~~~~

The top is about 262 um wide and 280 um tall.

* ``u_bank0`` (bottom) and ``u_bank2`` (top) are on the left in R0. ``u_bank1`` and ``u_bank3`` are on the right in MY. Every bank thus has its ports on the edge that faces the spine.
* The two partitions of each column are 5 um apart. Height: 136 + 5 + 136 = 277 um plus margins. Width: 100 + 60 + 100 = 260 um plus margins.
* The spine is about 60 um wide. The port logic, the response FIFOs and the ring node are at its foot, pass-through stage 1 near the foot and stage 2 near the head.
* The top routes signals on M1 to M7. M8 and M9 carry its grid, which joins the partitions' M6 pins.

The outline is frozen at 268.272 x 281.34 um (75,476 um²). Across, it holds a 2 um edge, a bank, the 59.508 um spine, the other bank and a 2 um edge, on the 54 nm site grid. Up, it holds a 2.112 um edge, a bank, the 5 um channel rounded up to the 192 nm track period, the upper bank and a 2 um edge, on the 270 nm rows. The floorplan stops if the banks or the pin count would move it.

Every top port lies on the bottom or the top edge, within the spine's width, on M5 and M7 at two tracks or more apart.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Edge
     - Pins
   * - Bottom
     - ``dma_wd_in`` 576, request 114, response 74, ring 34, scan 65, clocks 2, resets 2, in all 867
   * - Top
     - ``dma_wd_out`` 576

At two tracks a pin takes 96 nm on M5 (pitch 48 nm) and 128 nm on M7 (pitch 64 nm). That gives 1/0.096 + 1/0.128 = 10.4 + 7.8 = about 18 pins per um. The bottom edge needs 867 / 18.2 = 48 um and the top edge 576 / 18.2 = 32 um. On M5 alone the bottom edge would need 867 x 0.096 = 83 um, wider than the spine. With a 60 um spine the bottom edge has 1,090 places, 79% used.

About 970 wires run the height of the spine: the 576 pass-through bits between the stages, and the upper banks' request, response, status and scan wires (2 x 103 + 2 x 71 + 2 x 12 + 2 x 12 = 396). The spine has 60 / 0.048 = 1,250 M5 tracks and 60 / 0.064 = 937 M7 tracks, 2,187 in all. The long wires use a little under half of them.

Power
-----

The static IR drop is limited to 3% of the supply per rail in total (21 mV at 0.7 V). A bank's grid hangs from the top's grid, so the drops of the two levels add. We give 1.0% (7 mV) to each bank and 2.0% (14 mV) to the top. The drop is figured with 1.5 mW for each SRAM, 12 mW for the eight SRAMs of a bank.

The top's IR-drop run counts each bank with the power of that bank's own run. The top's limits need no figure for the banks.

Cells and libraries
-------------------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Rule
     - Limit
   * - Starting utilization of a bank
     - 53%
   * - Plain channel width
     - at most 10 um
   * - SLVT cells
     - at most 32% of cells
   * - Hold buffers
     - under 10% of standard-cell area

Cell counts
~~~~~~~~~~~

The plan asks for about 25,000 placed cells in each bank and 13,000 in the top, 4 x 25,000 + 13,000 = 113,000 in all. Counting the units, a bank synthesizes to about 14,000 cells at ``IN_FLIGHT`` 8 and 16,000 at 12, 500 a step. The top synthesizes to about 13,000 at 8 and grows by about 700 a step.

.. list-table::
   :header-rows: 1

   * - Part
     - Placed, planned
     - Synthesized, from the units, ``IN_FLIGHT`` 8
     - Synthesized, from the units, ``IN_FLIGHT`` 12
   * - Bank, each
     - 25,000
     - 14,000
     - 16,000
   * - Top
     - 13,000
     - 13,000
     - 15,800
   * - Whole block
     - 113,000
     - 69,000
     - 79,800

Placement adds tap cells, buffers, the clock tree and hold buffers to the synthesized count. ``IN_FLIGHT`` is set after the first synthesis, within 8 to 12, to the value whose expected placed total comes nearest 113,000. The measured counts go here.

.. list-table:: Measured cell counts (run bank_001)
   :header-rows: 1

   * - Part
     - Synthesized, ``IN_FLIGHT`` 8
     - Synthesized, ``IN_FLIGHT`` 12
     - Placed, ``IN_FLIGHT`` 12, before the clock tree
   * - Bank, each
     - 18,957
     - 21,664
     - 21,095
   * - Top
     - not synthesized at 8
     - see the run table
     - see the run table

The allocator alone takes about 9,600 cells, so the unit count of 14,000 a bank was low. With the top at about 16,000 cells at 12, the block places at about 100,000 cells before the clock tree and hold buffers, against 113,000 at 8 (about 87,000). ``IN_FLIGHT`` is therefore 12. The planned sizes become about 23,000 placed cells a bank and 16,000 in the top, with the hold buffers and the clock tree still to come.

The routed levels (bank_004, top_004) place 24,903 standard cells in each bank and 20,348 in the top, 119,960 in all, without taps and fill. The release run (release_001) places 24,903 in each bank and 20,343 in the top, 119,955 in all (``make design-figures``); the split by origin below was counted on bank_004 and top_004 and has not been counted again on the release run. The top exceeds the planned 13,000 (and the corrected 16,000) mostly through cells that synthesis does not count.

.. list-table:: Placed cells by origin, without taps and fill (bank_004, top_004)
   :header-rows: 1

   * - Origin
     - Bank, each
     - Top
   * - Synthesized logic, as resized
     - 19,541
     - 11,098
   * - Hold cells
     - 2,921
     - 3,236
   * - Buffers of timing and slew repair
     - 1,377
     - 3,238
   * - Port buffers
     - 200
     - 1,423
   * - Clock tree
     - 839
     - 1,057
   * - Buffers at the banks' outputs
     -
     - 296
   * - Tie cells
     - 25
     -
   * - In all
     - 24,903
     - 20,348

Almost every one of the top's 1,443 signal ports takes a buffer, its 576-bit bus takes two hold cells a bit at its input, and its long spine wires take repair buffers. The counts come from the instance names that each step gives its cells.

RTL freeze
----------

The RTL is frozen at commit 3d60d26, the last change to ``rtl/``. The bench covers 99.9% of lines and 98.9% of branches of the whole block (function check on 3d60d26) and 99.8% and 98.5% of the bank (on 54125fc, the last change to the bank's RTL), which CI checks against the 90% limit. An RTL change needs a reason from a report, a review finding or a failing test, and its commit names it.

Protocol model check
--------------------

Two Murphi models in ``model/murphi/`` check the design before the RTL is complete. One covers the messages between the spine and one bank: credits, response FIFOs, backpressure and errored requests. The other covers the bank pipeline: the tag stage with its tracker, the allocator, the pool stage and the free walker. Their findings and the rules that the RTL must follow are recorded beside them. Both pass: the messages model explores about 195,000 states in 12 s and the pipeline model about 18.7 million states in 210 s. Each of the four fixes of the design review, removed in turn, gives a counterexample. The pipeline model has one set of two ways, three pool entries and two requests in flight, so it leaves out set compares across sets and deeper queues.

The rules fixed so far are these.

* The tracker is a single entry, the tag write register, because the tag read waits one cycle after every tag write. It is loaded at the end of C and retires at the end of W, at the edge at which the SRAM write lands. It is matched on the set alone.
* The eviction counter advances only at the end of C of an evicting fill.
* Allocation and reservation are taken only in C from the prefetch queue. An empty queue answers FULL at once, with no retry.
* A tail append writes the new version first and rewrites the tail link in the next cycle. A reservation that ends EXISTS is freed at the edge that loads the response register, and a reservation is never handed to the walker.
* An evicting fill reads the victim head in its first pool cycle and, in the second, writes the new version and pushes the saved link. It holds without using the pool port while the walker queue is full.
* A credit returned in a cycle can be used from the next cycle. The counter update is count minus take plus return. Errored requests take and return a credit like any other.
