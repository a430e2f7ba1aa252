Whitefish-VBC interface
=======================

Whitefish-VBC is the extent-map cache of the storage DPU. It maps a volume, a 4 KiB-block extent and a snapshot generation to a 36-bit physical block number (PBN). Requests enter on a 112-bit valid/ready port and responses leave on a 72-bit valid/ready port, matched to requests by tag. A register node on the chip's 16-bit register ring gives status and statistics. A neighbour's 576-bit write-data bus passes through the block.

This document gives everything that can be seen at the ports and registers. The testbench and the reference model are written from it.

Ports
-----

Every port except the ring ports and the resets is sampled or launched on the rising edge of ``clk``. The ring ports use ``ring_clk``, which is asynchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Main clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Main reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - Register ring clock, 100 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low
   * - ``req_valid``
     - in
     - 1
     - clk
     - Request valid
   * - ``req_ready``
     - out
     - 1
     - clk
     - Request ready, driven by a flop
   * - ``req_data``
     - in
     - 112
     - clk
     - Request word
   * - ``resp_valid``
     - out
     - 1
     - clk
     - Response valid, driven by a flop
   * - ``resp_ready``
     - in
     - 1
     - clk
     - Response ready
   * - ``resp_data``
     - out
     - 72
     - clk
     - Response word, driven by flops
   * - ``dma_wd_in``
     - in
     - 576
     - clk
     - Pass-through bus in
   * - ``dma_wd_out``
     - out
     - 576
     - clk
     - Pass-through bus out
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - Ring flit valid in
   * - ``ring_in_data``
     - in
     - 16
     - ring_clk
     - Ring flit in
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - Ring flit valid out, driven by a flop
   * - ``ring_out_data``
     - out
     - 16
     - ring_clk
     - Ring flit out, driven by flops
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 32
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 32
     -
     - Scan chain outputs

``scan_en`` must be held low in functional operation. In the RTL ``scan_out`` is driven low and ``scan_in`` is not used, because scan chains are inserted in the layout. Chains 0 to 23 belong to the banks (bank *k* uses chains 6 *k* to 6 *k* + 5), chains 24 to 30 to the top's ``clk`` flops and chain 31 to the top's ``ring_clk`` flops.

Request and response handshakes
-------------------------------

A request is transferred on a rising edge of ``clk`` at which ``req_valid`` and ``req_ready`` are both high. A response is transferred on a rising edge at which ``resp_valid`` and ``resp_ready`` are both high. While ``resp_valid`` is high and ``resp_ready`` is low, ``resp_valid`` and ``resp_data`` hold their values. ``resp_data`` carries no meaning while ``resp_valid`` is low, and can be unknown until the first response after reset. ``req_ready`` may fall while ``req_valid`` is high, and the requester may change or withdraw a request that has not been transferred.

Request word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 1:0
     - ``op``
     - 0 lookup, 1 fill, 2 fork, 3 invalidate
   * - 9:2
     - ``tag``
     - Returned in the response, never interpreted
   * - 21:10
     - ``volume``
     - Volume number
   * - 45:22
     - ``extent``
     - Extent number, in 4 KiB blocks
   * - 57:46
     - ``generation``
     - Snapshot generation, unsigned
   * - 93:58
     - ``pbn``
     - Block number to install (fill and fork), zero otherwise
   * - 111:94
     - reserved
     - Zero

A request is malformed when a reserved bit is set, or when a lookup or an invalidate has a ``pbn`` field other than zero. A malformed request is answered with status ERROR and changes nothing. It still travels through the bank that its volume and extent select, so its response comes in order with that bank's other responses.

Response word
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 7:0
     - ``tag``
     - The request's tag
   * - 11:8
     - ``status``
     - See the status table
   * - 47:12
     - ``pbn``
     - Block number of the version returned
   * - 59:48
     - ``birth``
     - Birth generation of the version returned
   * - 71:60
     - ``version``
     - Bank number (bits 71:70) and pool index (bits 69:60) of the version returned

When a status returns no version, ``pbn``, ``birth`` and ``version`` are zero.

Status codes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Operation
     - Version returned
   * - 0
     - HIT
     - lookup
     - The version found
   * - 1
     - MISS
     - lookup, fork, invalidate
     - None
   * - 2
     - FILLED
     - fill
     - The version written
   * - 3
     - EXISTS
     - fill
     - The version that a lookup at the request's generation returns
   * - 4
     - FULL
     - fill, fork
     - None
   * - 5
     - UPDATED
     - fork
     - The head, with its new block number
   * - 6
     - FORKED
     - fork
     - The version written
   * - 7
     - STALE
     - fork
     - The head
   * - 8
     - INVALIDATED
     - invalidate
     - The former head's birth and version (bank and index), with ``pbn`` zero
   * - 9
     - ERROR
     - any
     - None

Codes 10 to 15 are never returned.

Function
--------

The cache holds, for each extent that it knows, a chain of versions ordered from the newest (the head) to the oldest (the tail). Each version has a block number, a birth generation and a pool index. Births strictly fall along a chain. A version is valid for every generation from its birth up to, but not including, the birth of the next newer version.

Placement
~~~~~~~~~

An extent lives in one bank and one set, found from the key ``{volume, extent}`` (36 bits, volume in the upper bits):

.. code-block:: text

   h    = key[8:0] ^ key[17:9] ^ key[26:18] ^ key[35:27]
   bank = h[1:0]
   set  = h[8:2]

Each bank has 128 sets of four ways and a pool of 1,024 versions. A way holds one extent, and the extent's versions are taken from its bank's pool. The response's ``version`` field names the bank and the pool index. Which free pool index an allocation takes is not specified. Two versions that are alive at the same time never share an index.

Lookup
~~~~~~

If the extent is present, the chain is searched from the head for the first version whose birth is at or below the request's generation. That version is returned with HIT. If the extent is absent, or every version is born after the request's generation, the status is MISS.

Fill
~~~~

A fill installs one version with birth equal to the request's generation and block number equal to the request's ``pbn``.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Extent absent, its set has an invalid way
     - The lowest-numbered invalid way gets the extent, with one version from the free pool. FILLED, or FULL with no change when no pool entry is free.
   * - Extent absent, all four ways valid
     - The way that the bank's eviction counter names is evicted. The new extent takes that way, and its version takes the pool index of the evicted extent's head. The rest of the evicted chain is freed. FILLED. No free entry is needed.
   * - Extent present, generation above the head's birth
     - New head from the free pool. FILLED, or FULL with no change.
   * - Extent present, generation equal to the head's birth
     - EXISTS.
   * - Extent present, generation below the head's birth
     - A free entry is reserved first. With none free the outcome is FULL and nothing changes, even where the fill would have ended EXISTS. If the generation is below the tail's birth, the version is appended after the tail (FILLED). Otherwise the outcome is EXISTS and the reserved entry is freed again, at a time that is not specified (see Freeing).

Each bank has a 2-bit eviction counter. It is zero after reset and advances by one after each evicting fill, in acceptance order. The counter is the bank's own, so a bank's evictions are predictable from the sequence of requests that it receives.

The cache cannot tell whether a fill skips a version that exists in the user's backing map. The user must fill an extent starting with its newest version, and add each next older version without a gap. To correct an extent, the user invalidates it and fills it again. Fills that break this rule are carried out as the table says, and later lookups can then return a version that the backing map would not.

Fork
~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Extent absent
     - MISS
   * - Generation equal to the head's birth
     - The head's block number is replaced. UPDATED.
   * - Generation above the head's birth
     - New head from the free pool, linked to the old head. FORKED, or FULL with no change.
   * - Generation below the head's birth
     - STALE, nothing changes.

Invalidate
~~~~~~~~~~

If the extent is present, its way becomes invalid and its whole chain is freed: INVALIDATED. Otherwise MISS. The generation of an invalidate is not used.

Freeing
~~~~~~~

Entries are freed in the background by the bank's free walker, which reads each chain link by link. The entries of an invalidated or evicted chain, and an entry reserved by a fill that ended EXISTS, come back to the free pool at times that are not specified, within 4,096 cycles when the bank is otherwise idle. An allocation that finds no free entry meanwhile answers FULL. Once every extent of a bank is invalidated and the walker has finished, the bank's free count (register FREE_COUNT) is 1,024.

Ordering
~~~~~~~~

Requests to one extent always reach the same bank, and each bank serves its requests in acceptance order. A request sees the effect of every request to its extent that was accepted before it, and of none accepted after it. This holds for requests to different extents of one set as well: the way that a fill chooses, the victim and the outcome depend only on the requests accepted earlier. Two requests that race for the last free entry of a bank are served in acceptance order, whatever their operations.

Responses of one bank leave in acceptance order. Responses of different banks can leave in any order. The cache never interprets tags, so the user should keep the tags of outstanding requests distinct.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

A lookup that is transferred at edge 0 and resolves at its chain's head without contention has ``resp_valid`` high after edge 8. The consumer samples it at edge 9. Each further version read on the chain adds one cycle. For a lookup the limit is 10 cycles plus one cycle per hop. A fill below the head walks to the tail and writes twice, so fills, forks and invalidates have a looser limit without contention: 14 cycles plus one cycle per version in the extent's chain.

With ``resp_ready`` held high, the cache accepts one request per cycle while requests resolve at the head, whether they spread over all banks or all go to one extent. A request that writes the tag (a fill that returns FILLED, except a tail append, a fork that returns FORKED, and an invalidate that returns INVALIDATED) holds its bank's tag stage for one extra cycle, a fork that returns UPDATED holds its bank's pool for two cycles, and a walk holds the bank's pool for one cycle per version read. Each bank can hold 12 requests in flight (``IN_FLIGHT``), and a request for a bank with none left waits at the port (``req_ready`` low), which also holds back requests for other banks.

Pass-through bus
~~~~~~~~~~~~~~~~

``dma_wd_out`` equals ``dma_wd_in`` delayed by exactly two ``clk`` cycles. The two stages have no reset and no enable, so ``dma_wd_out`` is unknown until two cycles of known input have passed.

Register ring
-------------

The ring carries packets of 16-bit flits. A packet is one unbroken run of cycles with ``ring_in_valid`` high, and packets are separated by at least one idle cycle. A packet has exactly two flits: a header and a data flit.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
     - Description
   * - 15:14
     - ``kind``
     - 0 read request, 1 write request, 2 response, 3 reserved
   * - 13:10
     - ``hops``
     - Nodes still to pass before the target
   * - 9:8
     - ``status``
     - In a response: 0 OK, 1 ERROR, 2 BAD_ADDRESS; zero in a request
   * - 7:0
     - ``address``
     - Register address

The data flit of a write request carries the value to write, and that of a read request is zero. ``ring_out_data`` carries no meaning while ``ring_out_valid`` is low. The node takes a request packet whose ``hops`` is zero. It forwards every other packet flit by flit, whatever its length, one ``ring_clk`` cycle later, with ``hops`` decremented by one in the header of a request. Responses and reserved kinds are forwarded unchanged. A request with ``hops`` zero that is not exactly two flits long is dropped without a response, and so is a request that arrives while the node is still serving an earlier one. The ``status`` field of a request and the data flit of a read request are not used.

For each request that it takes, the node sends one response packet: a header with kind 2, ``hops`` zero, the status and the request's address, then a data flit with the register's value (zero for a write or an error). The ring carries one transaction at a time, so the response never meets another packet. A flit that arrives while the node sends its response, or in the idle cycle after it, is dropped.

Status ERROR means that the main clock domain was in reset when the access reached it. BAD_ADDRESS means an address that holds no register, or a write to a read-only register. Neither changes anything.

Registers
~~~~~~~~~

Registers are 16 bits wide. Unused bits read as zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x00
     - ID
     - RO
     - 0x5646
   * - 0x01
     - CONFIG
     - RO
     - Bits 3:0: ``IN_FLIGHT``. Bits 7:4: number of banks (4)
   * - 0x02
     - STATUS
     - RO
     - Bit *k*: bank *k* has finished clearing its tags
   * - 0x04 to 0x07
     - FREE_COUNT0 to 3
     - RO
     - Bits 10:0: free pool entries of bank 0 to 3
   * - 0x08
     - ACCEPTED
     - W1C
     - Requests transferred on the request port
   * - 0x09
     - HITS
     - W1C
     - Responses with status HIT transferred
   * - 0x0A
     - MISSES
     - W1C
     - Responses with status MISS transferred
   * - 0x0B
     - FULLS
     - W1C
     - Responses with status FULL transferred
   * - 0x0C
     - ERRORS
     - W1C
     - Responses with status ERROR transferred

The counters are 16 bits wide and wrap. A write to a counter clears it when bit 0 of the written value is one, and leaves it unchanged otherwise, with status OK in both cases. A clear wins over an event counted in the same cycle. A read returns the value held in the cycle in which the main clock domain takes the access. FREE_COUNT counts entries that are neither in a chain, reserved, nor waiting for the free walker.

The node moves each access to the main clock domain over a four-phase handshake with two-flop synchronizers each way. An access takes about 4 ``clk`` cycles in the main domain. With ``clk`` at 900 MHz the main domain takes the access (reads the register or clears the counter) within two ``ring_clk`` cycles after the request's data flit, and the response header leaves 6 ``ring_clk`` cycles after that flit.

Resets
------

Both resets are asynchronous at the pins and pass a two-flop synchronizer in their own clock domain, so each acts two to three cycles of its own clock after the pin changes. Every clock must run while a reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_n``
     - 4 cycles of ``clk``; no ``ring_clk`` cycles are needed
     - Every request and response in flight (dropped without a response), the tag arrays, the pools (all entries free), the eviction counters, the counters and the main half of the ring bridge
   * - ``ring_rst_n``
     - 4 cycles of ``ring_clk``; no ``clk`` cycles are needed
     - The ring node and the ring half of the bridge (an access in progress gets a whole response or none)

The two resets are independent. Either can be asserted alone or together with the other, at any time.

Main reset
~~~~~~~~~~

Until the first main reset has acted, the outputs hold whatever the flops powered up with, and ``resp_valid`` can be high. A request transferred before ``req_ready`` falls, which is up to the third rising edge of ``clk`` after ``rst_n`` falls (the fourth where the synchronizer resolves late), is discarded with the rest. Once the synchronized reset acts, ``req_ready`` and ``resp_valid`` are low. After ``rst_n`` rises, each bank clears its 128 tag sets, which takes 128 cycles, and ``req_ready`` rises when all four banks are done, at most 140 cycles after ``rst_n`` rises. The first request is accepted in that cycle. The pass-through bus is not reset.

While the main domain is in reset, the ring node still answers every access, with status ERROR. An access that the main domain had already answered before the reset keeps its answer.

Ring reset
~~~~~~~~~~

From the edge at which the synchronized reset acts until the third rising edge of ``ring_clk`` after ``ring_rst_n`` rises, every flit on ``ring_in`` is dropped and ``ring_out_valid`` is low, except that a header that left at the edge before the one at which the reset acts is followed at that edge by one more flit: the node's own response header by its data flit, and a passing header by the flit that comes in on ``ring_in`` at that edge, if one does. A two-flit packet is therefore never cut and a passing one-flit packet stays one flit long, while a longer passing packet ends with the flits that have left by then. After that the node drops flits until it has seen one idle cycle, so that it starts again on a packet boundary. The idle cycle can be the one at the third edge. A packet whose first flit comes after that idle cycle is handled normally. An access in progress when ``ring_rst_n`` falls gets a whole response or none. The next access waits inside the node until the main half of the bridge has finished the old one, and is then answered normally.

Register values and the cache's content are not affected by ``ring_rst_n``.
