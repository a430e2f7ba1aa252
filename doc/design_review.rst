Whitefish-VBC design review
===========================

The plan was reviewed by working concrete request sequences, floorplan figures and clock numbers through it. Each row gives the failing case, the fix now in the specification, and the bench test or run that covers it. Test names are the bench's run names.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - Two fills to different extents of one set arrive in back-to-back cycles. The tracker matched extents, so the second fill missed the first's pending tag write and both took the same invalid way.
     - serious
     - The tracker holds set, way and the whole new tag entry. A younger request to the same set uses it in place of the SRAM data before the way compare, the invalid-way search and the victim choice.
     - ``same_set``, Murphi pipeline model
   * - R2
     - The finder found an index one cycle ahead and still saw it free while the first fork was taking it, so a second fork got the same pool index.
     - serious
     - A prefetch queue whose finder masks the queued indices and the index handed out in the same cycle.
     - ``alloc``
   * - R3
     - A fork's tag write held a lookup in the bank input register, and the next dispatch overwrote it, because the bank has no ready.
     - serious
     - A bank input FIFO of ``IN_FLIGHT`` entries, bypassed when empty.
     - ``fork_then_lookups``
   * - R4
     - With the pool full every evicting fill failed because it asked for a free entry, and fills that ended EXISTS leaked entries.
     - serious
     - An evicting fill writes the new version at the victim's head index and frees the rest of the chain. A fill that ends EXISTS keeps no entry (see S3), and FULL changes nothing.
     - ``full_pool``
   * - R5
     - The credit round trip is 8 edges, not 7. With ``IN_FLIGHT`` of 7 a stream to one bank gets 875 accepts per 1,000 cycles.
     - serious
     - ``IN_FLIGHT`` from 8 to 12.
     - ``single_extent``, ``workload``
   * - R6
     - Resetting one side of the ring bridge gave false answers or lost them.
     - serious
     - Each half is reset by its own domain's reset, the halves use a four-phase level handshake, and the main half answers ERROR while in reset.
     - ``resets``
   * - R7
     - Invalidating a long chain held its bank's pool stage for the whole walk. The credits and the head-of-line wait at the request port then stopped all four banks.
     - serious
     - A background free walker with a queue of ``IN_FLIGHT`` heads. It uses idle pool cycles, and every other pool cycle while the bitmap is empty.
     - ``long_invalidate``
   * - R8
     - The clock targets left no room for on-chip variation. Sinks at 480 to 580 ps nominal land at 504 to 609 ps with the 5% derate, past the 595 ps limit.
     - serious
     - Targets are judged on late derated arrivals. Each level is held to a nominal budget for its share, and the budgets add up to 450 to 535 ps, 562 ps derated (specification, section Clocking).
     - Clock report at every flop and SRAM clock pin, flat and for each level (closure_001 and release_001, the same figures): flat 476.9 to 538.3 ps late derated at SS and a window of 61.4 ps, both met. Each level within its budget: bank 226.8 to 278.1 ps, SRAM pins 5.5 ps before and 15.0 ps after the flops, top tree 230.0 to 238.2 ps, top flops 454.7 to 507.8 ps. Earlier runs missed the window (top_002, 115.2 ps, and top_003, 128.6 ps) until the top's tree buffers were fixed in place after balancing
   * - R9
     - The bottom and top edge pins did not fit the spine. The bottom edge's 867 pins need 83 um on M5 alone.
     - serious
     - Pins on M5 and M7 at two tracks, about 18 pins per um, with a spine about 60 um wide.
     - Floorplan check (``scripts/check_floorplan.py``), 12 of 12 items pass on the bank of run bank_004; in release_001 the design figures measure a spine of 59.51 um and channels of 5.04 um, and the top's 867 bottom pins route with no violation (sign-off routing and DRC pass)
   * - R10
     - The cell estimates did not match a count of the units.
     - minor
     - Sizes corrected in the specification. ``IN_FLIGHT`` is set from the first synthesis.
     - First synthesis cell count (bank_001); placed counts of release_001 (specification, section Cell counts)
   * - S1
     - Fills can leave a gap in a version chain. If the backing map holds generations 2, 5 and 9 and the user fills 9 and then 2, a lookup at 6 returns generation 2's block.
     - serious
     - The cache cannot see the gap. The interface specification requires fills from the newest version down without gaps, and otherwise an invalidate first.
     - ``random`` keeps the rule, ``full_pool`` checks the documented outcome when it is broken
   * - S2
     - An evicting fill handed its victim's head to the free walker, which freed the entry that the fill had just written.
     - serious
     - The fill reads the victim's head first and keeps its link, writes the new version at that index, and hands the walker only the saved link when it is valid.
     - ``same_set``, ``full_pool``, Murphi pipeline model
   * - S3
     - A fill below the head's birth took its entry only at the tail, so a younger fork could take the last free entry first.
     - serious
     - The fill reserves a free entry at the tag stage in acceptance order and returns it if it ends EXISTS. An EXISTS with nothing free therefore answers FULL.
     - ``alloc``, Murphi pipeline model
   * - S4
     - The plan gave the top's IR-drop check no figure for the banks' current, and the top's locked limits carry no power table.
     - minor
     - None. The sign-off tool adds each hardened block's own workload power to the top by default.
     - The top's IR-drop sign-off run (closure_001 and release_001): 1.78% (12.5 mV) with each bank's own 35.9 mW, against 2.0%
   * - S5
     - After its reset the ring node could take a data flit in the middle of a packet as a header.
     - serious
     - A packet is one unbroken run of valid cycles, and packets are separated by idle cycles. After reset the node drops flits until it has seen an idle cycle.
     - ``resets``, ``ring``
   * - L1
     - A fill below the head walks to the tail and writes two entries, so it answered in 14 cycles where the specification held every request to 10 plus one per hop. Found by the ``latency`` run.
     - minor
     - The interface specification keeps that limit for lookups, which the requirement covers, and gives fills, forks and invalidates 14 cycles plus one per version in the chain.
     - ``latency``
   * - L2
     - ``resp_data`` was unknown in the first cycle after reset, with ``resp_valid`` low. Found by the four-state simulation.
     - minor
     - None in the design. The interface specification now says that data outputs carry no meaning while their valid is low, and the simulation checks them only while valid is high.
     - Four-state simulation (``tests/fourstate``)
   * - L3
     - The entry reserved by a fill that ends EXISTS comes back to the pool 60 to 200 cycles later, so a fork accepted next can see FULL although the older fill used no entry.
     - minor
     - None. The interface specification counts that entry with the background frees, whose timing is not specified.
     - ``alloc``

Clock and scan plan, release 1.1
--------------------------------

The clock and scan plan of release 1.1 (specification, sections Clocking and Resets and scan) was read on its own against the statement of work, working the hold of a port register at FF, the bank pins' arrival, the 595 ps limit and the 100 ps window, the port-skew bar and chain steps across a clock gate through it. The first draft moved the port registers 40 ps ahead of the reference at FF. Rows C1 to C17 give what that read found and what the plan now says. Rows C18 and C19 were found later, by the project's clock report on run release_002, and row C20 by flat timing on run release_003.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - C1
     - 40 ps ahead of the reference at FF is about 70 ps at SS, past sign-off's port-skew bar of 55.6 ps at SS.
     - serious
     - The aim is set once, at SS late derated: stage 1's middle 35 ps ahead of the middle of the top's ungated flops.
     - Sign-off's clock check (port skew) and ``make clock-report``, release_002
   * - C2
     - The same move put stage 1 near 430 ps derated at SS, which opened the window across both levels to 103 to 111 ps.
     - serious
     - With the aim at SS, stage 1 lands near 470 ps and the window near 68 ps. The clock report gives the port registers as a sink group of their own.
     - ``make clock-report``, release_002
   * - C3
     - The port registers would fall under the top flops' budget of 452 to 520 ps, so the budget sums no longer held.
     - serious
     - The clock budget table gives the port registers a line of their own, 440 to 480 ps nominal, which keeps the budgeted window at 99.8 ps derated.
     - Specification, section Clocking
   * - C4
     - The plan did not say where the port registers join the tree, nor how they reach their aim.
     - minor
     - They hang on the ``clk`` port's net through a tree of their own, with a chain of delay steps ahead of its root, stepped to the aim as the bank pins are.
     - Tree step report, tree_trial_001
   * - C5
     - The hold formula mixed nominal and derated arrivals, left out the library hold, and applied the derate to a figure that was already derated.
     - minor
     - The formula is written on nominal FF arrivals with both derates, the uncertainty and the library hold. Stage 1's need falls from about 42 ps at the mean to about 21 ps at the aim.
     - Specification, section Clocking
   * - C6
     - An earlier stage 1 takes as much from the hold of stage 1 to stage 2.
     - minor
     - Stage 2 stands at the head of the spine, so the path carries the spine's wire. Hold repair after the tree checks it, and the hold-class report counts its cells.
     - ``make hold-classes``, release_002
   * - C7
     - Moving the request port's register would move its hold cells to the dispatch register a short wire away.
     - minor
     - The request port's register stays on the register tree.
     - Specification, section Clocking
   * - C8
     - "Flops that an input port reaches with no flop between" also takes the flops behind ``resp_ready`` and the ring inputs.
     - minor
     - The group is the flops whose D input ``dma_wd_in`` reaches through buffers and inverters only, 576 flops.
     - Tree step report, tree_trial_001
   * - C9
     - The setup cost of the move on ``dma_wd_in`` was not given.
     - minor
     - About 35 ps at SS against the 555 ps budget. The top's setup slack on the group must stay at 30 ps or more.
     - Sign-off's setup check, release_002
   * - C10
     - A step between leaves within the 5 ps tier also carries the derate on the tree that the two leaves do not share, so it can miss hold.
     - minor
     - Such steps are left to hold repair. The ordering stage reports every step up, before and after, chain by chain.
     - Scan order report, scan_trial_001 and release_002
   * - C11
     - With the first flop on the latest leaf, the path from ``scan_in`` could cross the bank. The first bank trial showed it: 2.9 ps of setup short from ``scan_in[1]`` at global route.
     - serious
     - The first flop is the one nearest ``scan_in`` and the last the one nearest ``scan_out``.
     - scan_trial_001
   * - C12
     - A synchronizer's first stage moves with its second stage, so the step into it may go up.
     - minor
     - None. There are four such pairs in the top (the two reset synchronizers and the ring bridge's two handshake synchronizers) and none in the bank, and hold repair covers them.
     - Scan order report
   * - C13
     - The bank is rebuilt without restating the margins that it must keep for the top's overruns.
     - serious
     - The bank's port budgets are split again so that each side meets its share (section Partition budgets as delivered), and the port-budget report covers both modes.
     - ``make port-budgets``, release_002
   * - C14
     - Balancing the FIFO's gated flops against its ungated ones would delay the flops that catch the banks' response, whose flat hold is the thinnest crossing.
     - minor
     - The gated flops stay where the builder puts them. Only a leaf far slower than its siblings is split.
     - tree_trial_001
   * - C15
     - The first draft aimed the SRAM clock pins within 20 ps of the flop mean, which release 1.0's SRAM pins did not meet.
     - minor
     - The SRAM pins keep the budget of 20 ps beyond the flops' range.
     - ``make clock-report``, release_002
   * - C16
     - Nothing checked the bank pins after the tree change.
     - minor
     - The port registers' tree joins the port's net after the bank trunks are balanced, and the clock report gives each bank pin against 228 to 250 ps.
     - ``make clock-report``, release_002
   * - C17
     - The plan did not say how many hold cells it would save.
     - minor
     - The plan gives the expected hold cells by group.
     - ``make hold-classes``, release_002
   * - C18
     - Found by the clock report of release_002, not by the read: the global-route stage's SRAM clock balance judged only the SRAMs stepped in the round before, and an incremental route moved ``u_tag/g_way[2]`` from 273.5 to 244.0 ps, where it stayed, 212.6 ps nominal at sign-off against the bank budget's floor of 222 ps.
     - major
     - Every SRAM is judged in every round, and the balance ends only after a round that steps none.
     - ``make clock-report``, release_003
   * - C19
     - Found by the clock report of release_002: the plan set the top's register chain and the port registers' chain on the tree step's placement estimate, and on extracted wires the top's flops came out 14.3 ps before the banks' middle (445.5 ps nominal at the earliest, under 452 ps) and the port registers at 423.9 ps nominal, under their 440 ps.
     - major
     - The ECO stage trims both chains on the extracted wires by threshold-voltage swaps of their delay steps (specification, section Clock plan by sink group), and the clock report judges the port registers against their own budget.
     - ``make clock-report``, release_003
   * - C20
     - Found by flat timing on release_003, not by the read: the bank's Liberty views have scalar arcs, computed at an ideal edge on the bank's inputs, and the top's wire reached ``u_bank2``'s ``scan_in[3]`` with a 110 ps edge at SS, which slowed the bank's first buffer from 25 to 52 ps. The top's own timing read the path from ``scan_in[15]`` 41 ps better than flat timing did (+37.9 ps against -2.7 ps), while both sides met the bank's budget for the port.
     - minor
     - None in the views. Flat timing, which reads both netlists and their parasitics, is the check that covers it, and a top that reads the SDC after its wires are estimated keeps that path at +19.5 ps flat (slew_trial_001). A global-route margin at the banks' clock pins was tried and repaired no path (slew_trial_001). The integration notes name the ideal input edge as a weakness of the views.
     - ``make flat-timing``, slew_trial_001, release_004
   * - C21
     - Found at the ports after release 1.1, not by the read: the pool stage spent a cycle without an access between an UPDATED fork's or an evicting fill's read and its write, a FILLED tail append spent one between the end of its walk and its first write, and a tail walk that ended EXISTS did not let the next request start in its last cycle. Runs of 200 such requests to one bank were accepted over 567 to 568 cycles instead of about 400.
     - major
     - A write that follows a read is made in the next cycle from the read data, the new version of a tail append in the cycle in which its walk ends, and the next request starts in the cycle in which a walk that writes nothing ends. The saved entry serves only a cycle that the walker's turn or a full walker queue takes (specification, section Pool stage).
     - ``fork_then_lookups`` (382 cycles for each run of 200), ``full_pool`` (the saved-entry writes)
   * - C22
     - Found at the ports after release 1.1: the ring node cleared its output register at the edge at which the synchronized ring reset acted, so a header launched at the edge before lost its data flit, both the node's own response and a passing packet.
     - major
     - A header that left on ``ring_out`` at the edge before is followed at that edge by one more flit: the node's own response header by its data flit from the bridge, and a passing header by the flit that comes in on ``ring_in`` at that edge, if one does (row C25). The node then stops on a packet boundary (interface specification, section Ring reset).
     - ``ring`` (ring reset swept over 130 ``clk`` offsets of a register access and 60 of passing packets)
   * - C23
     - Found by the bank's sign-off record run of release_005, not by the read: one allocator net, a BUFx10 with 66 OR3 loads over a column of about 40 um, read 0.39 ns at SS and 0.41 ns at FF at its far loads on extracted wires (limit 0.32 ns), while global route had seen no miss. The wire's resistance sets the far slew: an SLVT BUFx16f in the driver's place still gave 0.37 ns.
     - major
     - The bank limits fan-out to 32 in placement's repair and repairs slew at global route with a 20% margin, as the top does, so that the buffers are sized on their own wires. A slew ECO on the routed bank stalled in its incremental route (eco_slew_trial_001) and is not in the flow.
     - ``signoff run`` (electrical), release_005's trial bank, release_006
   * - C24
     - Found by the clock report of release_005, not by the read: every sink of the top came out 7 to 22 ps earlier on extracted wires than the tree step's placement estimate, which left ``u_bank0``'s clock pin at 224.7 ps nominal against the floor of 228 ps and the earliest port register at 436.0 ps against 440 ps. The ECO's trim could not raise them: their delay steps were already at the slowest threshold flavour.
     - major
     - The tree step aims the bank pins 12 ps above the plan's 257 ps late derated, and the top's flops and port registers follow the pins. On the extracted wires the ECO's trim brings each bank pin into its range by the threshold flavours of its own chain (specification, section Clock plan by sink group).
     - ``make clock-report``, release_006
   * - C25
     - Found after release 1.2, not by the read: row C22's repair completed a forwarded header with ``ring_in_data`` at the edge at which the synchronized ring reset acts, also when ``ring_in_valid`` was low there. A passing one-flit packet then left the node two flits long, with a data flit that was never on the ring, and its target could carry out a request that it should have dropped for its length.
     - major
     - At that edge a forwarded header is followed only by a flit that comes in on ``ring_in`` at the same edge, and the node's own response by its data flit from the bridge, so that the node launches no flit that neither came in on ``ring_in`` nor belongs to its own response (interface specification, sections Register ring and Ring reset).
     - ``ring`` (ring reset swept over 60 ``clk`` offsets of passing one-flit packets, with every flit after a forwarded header checked against ``ring_in`` one cycle before; fails on release 1.2's RTL)
