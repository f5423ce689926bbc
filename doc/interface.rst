Nowra-DSS interface
===================

Nowra-DSS sits in one core cluster. It reads sixteen droop monitors, opens an issue gate that sends bursts of high-toggle operand pairs to the vector port, starts AXI4 write and read bursts with each burst edge, and logs the droop that follows. Software sets it up and reads the results over AHB-Lite. This note gives everything that is seen at the ports and registers. It describes release 1.7, at both of its levels, the mainline ``nowra_dss`` and the derivative ``nowra_dss_w256``, which behave alike at the ports except where section Tables names the derivative. Release 1.7 runs at either of two speed grades. It has the monitor mask (``MON_MASK``) that ECO 1 added in release 1.2, and the fields of ``DROPPED`` and ``ERRORS`` hold at 0xFFFF (ECO 2). Release 1.1 is the same without the mask, and answers an access to ``MON_MASK``'s address with ERROR. The parameter ``PHASE_BINS`` (even, 32 to 128) is read from the ``ID`` register, and ``BUCKETS`` is ``floor(512 / PHASE_BINS)``. The figures below are given by formula. At the released size they are:

.. list-table:: Figures at ``PHASE_BINS`` 102
   :header-rows: 1

   * - Figure
     - Value
   * - ``ID`` after reset
     - 0x4E44_0066
   * - ``BUCKETS``, ladder levels
     - 5, 4 (bytes 0 to 3 of ``LADDER0``)
   * - Bins per window
     - 102, bin ``b`` in cycle ``s + b`` after a burst edge in cycle ``s``
   * - Observation window after a burst edge
     - 102 ns at 1.0 GHz, 92.7 ns at 1.1 GHz
   * - ``BIN[b]``
     - 0x0200 to 0x0394
   * - Histogram entries
     - 510, at 0x8000 to 0x8FE8
   * - Highest histogram bank address
     - 254 of 0 to 255

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - 1.0 GHz, or 1.1 GHz in the faster speed grade. Monitors, vector port, memories and all core-domain registers.
   * - ``clk_mem``
     - in
     - Half of ``clk_core`` (500 or 550 MHz), from the same PLL, rising edges aligned. AXI4 port.
   * - ``hclk``
     - in
     - 200 MHz fabric clock, asynchronous to the other two. AHB-Lite port. It is timed at up to 219 MHz (4.562 ns) in the faster grade.
   * - ``core_rst_n``
     - in
     - Active low, asynchronous, synchronized by two plain flops on ``clk_core``. The core domain takes its reset values at every ``clk_core`` edge from the third after ``core_rst_n`` falls to the second after it rises, and runs normally from the third edge after the rise.
   * - ``mem_rst_n``
     - in
     - Active low, asynchronous, synchronized by two plain flops on ``clk_mem``. Resets the memory traffic generator and must also reset the AXI slave. The memory domain takes its reset values at every ``clk_mem`` edge from the third after ``mem_rst_n`` falls to the second after it rises, and runs normally from the third edge after the rise.
   * - ``ahb_hresetn``
     - in
     - Active low, synchronous to ``hclk``, as AHB-Lite's HRESETn.
   * - ``scan_clk``
     - in
     - 100 MHz scan shift clock.
   * - ``test_mode``
     - in
     - 1 selects ``scan_clk`` for all three clock trees. Held at 0 in functional mode.
   * - ``scan_en``
     - in
     - 1 shifts the scan chains and opens every clock gate. Held at 0 in functional mode.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - Sixteen scan chains. Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``.

One layout serves two speed grades. The port budgets of the integration notes are in picoseconds and hold at both.

.. list-table:: Speed grades
   :header-rows: 1

   * - Grade
     - ``clk_core``
     - ``clk_mem``
     - ``hclk`` timed at
     - Observation window (102 bins)
   * - 1.0 GHz
     - 1.000 ns
     - 2.000 ns
     - 5.000 ns
     - 102 ns
   * - 1.1 GHz
     - 0.909 ns
     - 1.818 ns
     - 4.562 ns
     - 92.7 ns

Every functional clock must run while its reset is asserted. A reset must be held for at least four cycles of its own clock.

Droop monitors
--------------

``mon_code[127:0]`` carries sixteen 8-bit codes, monitor ``m`` on bits ``[8m+7:8m]``. A code is proportional to the local supply, so a lower code means a deeper droop. Every code is registered on every ``clk_core`` edge. The block subtracts the monitor's offset (saturating at 0), takes the minimum over the sixteen monitors, and works with the droop value ``droop = 255 - minimum``.

Monitor mask (added by ECO 1). Bit ``m`` of ``MON_MASK`` leaves monitor ``m`` out, so that a monitor that fails in the field (a stuck or noisy code) can no longer steer the phase or trip the gate. The minimum is taken over a compare key of 9 bits, the mask bit above the offset-removed code:

- A masked monitor never wins the minimum against an unmasked one, at any codes. Among the unmasked monitors the lowest offset-removed code wins, and a tie keeps the lower monitor, as without the mask. The sample's droop, its bucket and the monitor that ``STATUS.TRIP_MONITOR`` names therefore come from the unmasked monitors alone, and a masked monitor never causes a trip.
- With every monitor masked, a sample has droop 0 and no monitor. It belongs to its bin as every sample does: it adds 0 to the bin's accumulator, votes with weight 0 where its bin votes, and updates the histogram entry of its bin and of the bucket that droop 0 reaches, which is bucket 0 (a ladder level of 0 is reached by every sample, masked or not; the ladder is meant to start above 0). It never trips, whatever ``TRIP_LEVEL`` holds, and leaves ``STATUS.TRIP_MONITOR`` unchanged.
- With ``MON_MASK`` at 0, the block behaves exactly as release 1.1.

A write to ``MON_MASK`` is stored at the ``clk_core`` edge at which the core domain performs it, call it edge ``W``: the same edge at which a write to any other core configuration register, such as ``OFFSET0``, would be stored. A code whose port register is loaded at edge ``W`` or later (the code presented on ``mon_code`` in the cycle that ends with edge ``W``, and every code after it) is compared with the new mask. A code loaded at edge ``W - 1`` or earlier reaches edge 2 no later than edge ``W``, and keeps the old mask through edges 3 and 4. Edge ``W`` lies between the AHB write's address phase and its OKAY: every code presented after the write's OKAY uses the new mask, and every code presented before its address phase uses the old one. A core reset clears ``MON_MASK`` to 0, as it resets every core register.

Bins and the burst edge
~~~~~~~~~~~~~~~~~~~~~~~

The burst edge is the first cycle of a burst, in which ``vec_valid`` is high with the burst's first pair. If that is cycle ``s``, the code presented on ``mon_code`` in cycle ``s + b`` belongs to bin ``b``, for ``b`` from 0 to ``PHASE_BINS - 1``. Codes presented after bin ``PHASE_BINS - 1`` and before the next burst edge belong to no bin. A new burst edge restarts the count at bin 0, even inside a window. Codes before the first burst edge after reset belong to no bin. The bin is attached to each code at its port register and travels with it, so the phase detector and the sweep logger always agree on it.

Vector issue port
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``vec_valid``
     - out
     - A pair is presented.
   * - ``vec_op_a[511:0]``, ``vec_op_b[511:0]``
     - out
     - Operands A and B. Lane ``l`` (0 westmost, 3 eastmost) drives bits ``[128l+127:128l]`` of each.
   * - ``vec_ready``
     - in
     - The cluster takes the pair in a cycle where ``vec_valid`` and ``vec_ready`` are both high.

All outputs come from registers. The pair and ``vec_valid`` stay unchanged while ``vec_valid`` is high and ``vec_ready`` is low, with one exception: a droop trip withdraws ``vec_valid`` without a transfer, and that pair is not issued. Pairs of a burst are issued in order with none lost or repeated, whatever the pattern of ``vec_ready``. With ``vec_ready`` held high a burst of ``L`` pairs takes exactly ``L`` cycles. Between bursts ``vec_valid`` is low and the operands hold the last pair presented, which after a trip is the withdrawn pair. The operands are unknown until the first burst after reset. ``vec_valid`` is low while the core domain is in reset and in the first cycle after it.

Descriptors, bursts and pairs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A run starts when ``CTRL.RUN`` is set. The scheduler reads descriptor ``START`` and issues its bursts, then follows ``NEXT``. When a ``STOP`` descriptor's last burst ends, ``CTRL.RUN`` clears itself, and ``STATUS.BUSY`` with it, at the second ``clk_core`` edge after the edge at which ``vec_valid`` falls: the edge at which the run's last pair is taken or, when a trip ends that last burst, the edge at which the trip withdraws ``vec_valid`` (the edge after ``TRIPPED`` is set). Until then ``RUN`` is set, so ``MISSED`` counts every carry up to that edge. Clearing ``RUN`` lets the running burst finish and starts no other. If ``RUN`` is set again before that burst ends, a new run starts from ``START`` after it. A descriptor is 64 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``LENGTH``
     - pairs in each burst, minus 1
   * - 15:8
     - ``BASE``
     - pattern address of the first pair
   * - 23:16
     - ``STRIDE``
     - added to the pattern address after each pair, modulo 256
   * - 25:24
     - ``MODE``
     - expansion of a pattern word into a pair (below)
   * - 26
     - ``WRITE``
     - request one AXI write burst at each burst edge
   * - 27
     - ``READ``
     - request one AXI read burst at each burst edge
   * - 28
     - ``STOP``
     - the run ends after this descriptor's bursts
   * - 39:32
     - ``REPEAT``
     - bursts of this descriptor, minus 1
   * - 47:40
     - ``NEXT``
     - the following descriptor
   * - others
     - reserved
     - stored and read back, no effect

Pair ``i`` (from 0) of every burst of a descriptor reads pattern address ``(BASE + i * STRIDE) mod 256`` in all four pattern tables at once. Lane ``l`` expands its 128-bit word ``w`` into 128 bits of A and 128 bits of B:

.. list-table::
   :header-rows: 1

   * - ``MODE``
     - Name
     - A
     - B
   * - 0
     - copy
     - ``w``
     - ``w``
   * - 1
     - complement
     - ``w``
     - ``~w``
   * - 2
     - alternate
     - ``w`` for even ``i``, ``~w`` for odd ``i``
     - ``~w`` for even ``i``, ``w`` for odd ``i``
   * - 3
     - rotate
     - ``w``
     - ``w`` rotated left by one bit

The sequence of pairs is fixed by the descriptors alone. Timing decides only when each burst starts.

Issue gate
~~~~~~~~~~

The phase accumulator (24 bits) adds ``STEP`` on every ``clk_core`` edge. A carry out opens the issue gate, so bursts start every ``2^24 / STEP`` cycles on average. A carry starts the next burst (a burst edge) when all of these hold: ``CTRL.RUN`` is set, ``STATUS.TRIPPED`` is clear, the previous burst has ended or ends in the same cycle with its last pair taken, and the first pair of the next burst is ready. Otherwise it is counted in ``MISSED`` and lost. The first pair of a burst is ready (``STATUS.PRIMED``) at the latest at these times, counted at the vector port: for the next burst of the same descriptor, 4 cycles after the previous burst's last pair is first presented, or when that burst ends if that is later; for the first burst of another descriptor, the first burst after a trip and the first burst of a run, 8 cycles after the previous burst ends or the run starts.

The droop loop
~~~~~~~~~~~~~~

A code reaches the gate in at most 8 ``clk_core`` cycles. The monitor mask adds no stage. Counting the port register's edge as edge 1:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - 1
     - port register, with the bin attached
   * - 2
     - offset subtracted; mask bit registered beside the code
   * - 3
     - minimum of 16 down to 4, masked monitors losing
   * - 4
     - minimum of 4, with the monitor index; 255 if every monitor is masked
   * - 5
     - vote, bin accumulators, trip compare and ``STATUS.TRIP_MONITOR``, histogram bucket
   * - 6
     - step word updated; trip latched in ``STATUS.TRIPPED``
   * - 7
     - phase accumulator and carry; ``vec_valid`` low after a trip
   * - 8
     - issue gate: ``vec_valid`` high with the first pair of a burst

A code presented in cycle ``c`` can therefore start a burst in cycle ``c + 8`` at the earliest, and a trip caused by it removes ``vec_valid`` from cycle ``c + 7``. ``TRIP_MONITOR`` changes one edge before ``TRIPPED`` is set, so a ``STATUS`` read can show the new monitor with ``TRIPPED`` still clear.

Steering. A sample votes when ``CTRL.STEER_EN`` is set, its bin ``b`` is within ``STEER.SPAN`` of ``STEER.TARGET`` and ``b`` is not ``TARGET`` itself. A bin before the target votes early, one after it votes late. The vote's weight is ``droop << STEER.GAIN``. An early vote adds the weight to ``STEP`` and a late one subtracts it. The result is held between ``STEP_MIN`` and ``STEP_MAX``, and ``STEP_MAX`` wins if the two limits cross. Every vote clamps, one of zero weight too, so a ``STEP`` written outside the limits is pulled inside by the first vote. Only bins within the span vote, so that equal numbers of bins lie on both sides of the target. Software must keep ``SPAN`` at most ``TARGET`` and at most ``P - 1 - TARGET``, where ``P`` is the burst period in cycles, or the nearer side has fewer voting bins and the step drifts. Software keeps ``STEP_MIN`` above 0, because a ``STEP`` of 0 makes no carry and so no vote that could raise it: the run then waits with ``RUN`` set until software writes ``STEP`` or clears ``RUN``. The span rule binds the period ``P``, which the loop shortens as it raises ``STEP``, so software keeps ``STEP_MAX`` at most ``2^24 / (TARGET + SPAN + 1)``, and the rule then holds at every period that the loop can reach. Past that bound late bins start to fall outside the period, early votes outweigh late ones, and ``STEP`` runs to ``STEP_MAX``.

Trip. When ``CTRL.TRIP_EN`` is set and a sample's droop is at least ``TRIP_LEVEL``, ``STATUS.TRIPPED`` is set. Every sample is compared, in a window or not, except a sample whose monitors are all masked, which never trips. ``TRIPPED`` closes the gate: the running burst ends at once (its remaining pairs are not issued) and no carry opens the gate until software clears ``TRIPPED``. A cleared trip lets the run go on with the next burst of the sequence.

Bin accumulators. Each bin has a 16-bit accumulator that adds the droop of every sample in that bin. When any accumulator reaches 32768, all of them are halved at the next edge, so their order is kept over a run of any length. A sample that arrives at that edge is added after the halving, at full weight. ``CLEAR`` bit 1 wins over a sample in the same cycle. ``DEEPEST`` gives the bin with the largest accumulator (the lower bin on a tie) and its value, updated every cycle with a latency of at most 10 cycles.

AXI4 master
-----------

.. list-table::
   :header-rows: 1

   * - Channel
     - Ports
   * - write address
     - ``axi_awaddr[31:0]``, ``axi_awlen[7:0]``, ``axi_awvalid``, ``axi_awready``
   * - write data
     - ``axi_wdata[255:0]``, ``axi_wlast``, ``axi_wvalid``, ``axi_wready``
   * - write response
     - ``axi_bresp[1:0]``, ``axi_bvalid``, ``axi_bready``
   * - read address
     - ``axi_araddr[31:0]``, ``axi_arlen[7:0]``, ``axi_arvalid``, ``axi_arready``
   * - read data
     - ``axi_rdata[255:0]``, ``axi_rresp[1:0]``, ``axi_rlast``, ``axi_rvalid``, ``axi_rready``

All channels are on ``clk_mem``. Signals that the port leaves out take AXI4's default values: IDs are 0, AxSIZE is 32 bytes, AxBURST is INCR, all write strobes are set, and AxLOCK, AxCACHE, AxPROT and AxQOS are 0. Bursts have ``TRAFFIC.LEN + 1`` beats and are aligned to their own size. Software must choose a power of two of beats, at most 128, so that no burst crosses 4 KB. Address bits 4:0 are always 0.

Each burst edge of a descriptor with ``WRITE`` set adds one write request (counted one cycle after the edge), and one with ``READ`` set adds one read request, while ``CTRL.TRAFFIC_EN`` is set. Up to 255 requests of each kind wait. A request that finds 255 waiting is dropped and counted in ``DROPPED``, whose two fields hold at 0xFFFF once they reach it, until a core reset. The generator keeps up to four bursts of each kind outstanding, so with a slave that keeps up it moves one W beat and one R beat every ``clk_mem`` cycle.

After a write to ``REGION`` the generator recomputes the burst index, and new bursts wait up to 34 ``clk_mem`` cycles meanwhile. A ``REGION`` write during the recompute starts it again, so new bursts wait up to 34 cycles after the last such write. Write burst ``n`` (counted from 0 since the last memory reset) goes to ``WBASE + (n mod (WREGION + 1)) * (LEN + 1) * 32``, read burst ``n`` to ``RBASE + (n mod (RREGION + 1)) * (LEN + 1) * 32``. Addresses wrap modulo 2^32. A burst's ``AWVALID`` is presented at least one ``clk_mem`` cycle before its first ``WVALID``, and ``WVALID`` never waits for ``AWREADY``. W beats follow in order of AW, and a new AW never waits for a W beat. ``bready`` and ``rready`` are high except in reset.

Write data. The seed is the 256-bit pair ``{B, A}`` of lane 3 at the first burst edge of each run. The beat at byte address ``x`` carries ``seed ^ {8{x}}`` when bit 5 of ``x`` is 0 and ``~seed ^ {8{x}}`` when it is 1. Each write burst takes the seed when its AW is queued, so a request that is still waiting when a new run starts gets the new run's seed. Data is therefore a function of the seed and the address only. Stalls, responses and reset timing never change what lands at an address.

Read signatures. Each R beat folds into four 64-bit signature registers, ``SIG[k]`` taking bits ``[64k+63:64k]`` of ``rdata``: ``SIG[k] = ({SIG[k][62:0], 1'b0} ^ (SIG[k][63] ? 64'h1B : 0)) ^ rdata[64k+63:64k]``. Beats are folded in the order they arrive, whatever their response. ``ERRORS`` counts B and R responses other than OKAY. Each of its two fields holds at 0xFFFF once it reaches it, until a memory reset or ``SIG_CLEAR``.

Reads and writes are not ordered against each other. A read of an address that a write burst still in flight is changing returns either value, so software keeps the read and write regions apart when it wants a predictable signature.

AHB-Lite slave
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - AHB-Lite transfer
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - response, from registers

Only 32-bit accesses (``HSIZE`` 2) to word addresses are accepted. Any other size, an unmapped address, a write to a read-only register or a table access that is not allowed ends with the two-cycle ERROR response. IDLE and BUSY transfers get a zero-wait OKAY. Accesses to registers in the core or memory domain cross to that domain and back, and take wait states (typically 6 to 8 ``hclk`` cycles). An access that starts while its domain is in reset ends with ERROR (section Reset of one domain gives the first cycles after a reset). An access whose domain enters reset during the access ends with ERROR and has no effect that software can rely on, with one exception: it can still end with OKAY when its domain's reset pin falls less than 3 cycles of that domain's clock plus 4 ``hclk`` cycles before the transfer completes, or a cycle of either clock more when a synchronizer resolves late. The domain had performed it, and the reset then undoes a write that it made.

After ``ahb_hresetn`` rises, the slave inserts wait states on any transfer until the rest of its logic is out of reset (2 ``hclk`` cycles), then completes it normally. A transfer in the first cycle after release is therefore not lost.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Domain
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - hclk
     - RO
     - 0x4E44_00xx
     - [15:0] ``PHASE_BINS``, [31:16] 0x4E44
   * - 0x0004
     - ``DOMAINS``
     - hclk
     - RO
     - 0
     - [0] core domain out of reset, [1] memory domain out of reset
   * - 0x0040
     - ``CTRL``
     - core
     - RW
     - 0
     - [0] ``RUN``, [1] ``STEER_EN``, [2] ``LOG_EN``, [3] ``TRIP_EN``, [4] ``TRAFFIC_EN``
   * - 0x0044
     - ``STATUS``
     - core
     - RO, W1C
     - 0
     - [0] ``BUSY`` (run in progress), [1] ``TRIPPED`` (write 1 to clear), [2] ``LOG_BUSY`` (logger running or updates in flight), [3] ``CLEARING``, [4] ``PRIMED`` (first pair of the next burst ready; reads 0 while ``BUSY`` is clear), [11:8] ``TRIP_MONITOR`` (monitor of the last sample at or past the trip level while ``TRIP_EN`` is set, the lower index on a tie)
   * - 0x0048
     - ``START``
     - core
     - RW
     - 0
     - [7:0] first descriptor of a run
   * - 0x004C
     - ``STEP``
     - core
     - RW
     - 0
     - [23:0] step word; a read returns the live value
   * - 0x0050
     - ``PHASE``
     - core
     - RW
     - 0
     - [23:0] phase accumulator; a read returns the live value
   * - 0x0054
     - ``STEP_MIN``
     - core
     - RW
     - 0
     - [23:0]
   * - 0x0058
     - ``STEP_MAX``
     - core
     - RW
     - 0xFF_FFFF
     - [23:0]
   * - 0x005C
     - ``STEER``
     - core
     - RW
     - 0
     - [7:0] ``TARGET``, [15:8] ``SPAN``, [19:16] ``GAIN``
   * - 0x0060
     - ``TRIP_LEVEL``
     - core
     - RW
     - 0xFF
     - [7:0]
   * - 0x0064
     - ``DEEPEST``
     - core
     - RO
     - 0
     - [7:0] bin, [31:16] its accumulator
   * - 0x0068
     - ``CLEAR``
     - core
     - WO
     - 0
     - [0] clear the histogram (only while the logger is stopped), [1] clear the bin accumulators
   * - 0x006C
     - ``BURSTS``
     - core
     - RO
     - 0
     - burst edges since reset
   * - 0x0070
     - ``MISSED``
     - core
     - RO
     - 0
     - carries that did not open the gate while ``RUN`` was set
   * - 0x0074
     - ``PAIRS``
     - core
     - RO
     - 0
     - pairs issued since reset
   * - 0x0078
     - ``DROPPED``
     - core
     - RO
     - 0
     - [15:0] write requests dropped, [31:16] read requests dropped; each field holds at 0xFFFF
   * - 0x0080 to 0x008C
     - ``OFFSET0`` to ``OFFSET3``
     - core
     - RW
     - 0
     - offset of monitor ``4r + j`` in bits ``[8j+7:8j]`` of ``OFFSETr``
   * - 0x0090 to 0x009C
     - ``LADDER0`` to ``LADDER3``
     - core
     - RW
     - 0
     - level ``k`` (0 to ``BUCKETS - 2``) in bits ``[8(k mod 4)+7:8(k mod 4)]`` of ``LADDER(k/4)``; other bytes read 0
   * - 0x00A0
     - ``MON_MASK``
     - core
     - RW
     - 0
     - [15:0] bit ``m`` masks monitor ``m``; [31:16] read 0. Added by ECO 1 (release 1.2); release 1.1 answers ERROR here
   * - 0x0100
     - ``TRAFFIC``
     - mem
     - RW
     - 0
     - [7:0] ``LEN`` (beats minus 1)
   * - 0x0104
     - ``WBASE``
     - mem
     - RW
     - 0
     - [31:12] write region base, 4 KB aligned
   * - 0x0108
     - ``RBASE``
     - mem
     - RW
     - 0
     - [31:12] read region base
   * - 0x010C
     - ``REGION``
     - mem
     - RW
     - 0
     - [15:0] ``WREGION``, [31:16] ``RREGION`` (bursts per region, minus 1)
   * - 0x0110
     - ``WRITES``
     - mem
     - RO
     - 0
     - write bursts completed (B received)
   * - 0x0114
     - ``READS``
     - mem
     - RO
     - 0
     - read bursts completed (last R received)
   * - 0x0118
     - ``ERRORS``
     - mem
     - RO
     - 0
     - [15:0] B responses not OKAY, [31:16] R beats not OKAY; each field holds at 0xFFFF
   * - 0x011C
     - ``PENDING``
     - mem
     - RO
     - 0
     - [7:0] write requests waiting, [15:8] read requests waiting, [19:16] write bursts outstanding, [23:20] read bursts outstanding. A request waits until its AW or AR is presented, and its burst is outstanding from then until its B response or last R beat
   * - 0x0120 to 0x013C
     - ``SIG0_LO`` to ``SIG3_HI``
     - mem
     - RO
     - 0
     - ``SIGk`` at 0x0120 + 8k (low half) and + 4 (high half); reading the low half captures all 64 bits for the high-half read
   * - 0x0140
     - ``SIG_CLEAR``
     - mem
     - WO
     - 0
     - [0] clear the signatures, ``WRITES``, ``READS`` and ``ERRORS``
   * - 0x0200 + 4b
     - ``BIN[b]``
     - core
     - RO
     - 0
     - [15:0] accumulator of bin ``b``, for ``b < PHASE_BINS``
   * - 0x1000 + 8e
     - descriptor ``e``
     - core
     - RW
     - none
     - +0 bits 31:0, +4 bits 63:32
   * - 0x4000 + 0x1000 l + 16 e
     - pattern word ``e`` of lane ``l``
     - core
     - RW
     - none
     - +4w gives bits ``[32w+31:32w]``
   * - 0x8000 + 8 (b * BUCKETS + k)
     - histogram entry, bin ``b``, bucket ``k``
     - core
     - RO
     - none
     - +0 bits 31:0, +4 bits 63:32

Reserved bits read 0 and ignore writes. The write-only registers ``CLEAR`` and ``SIG_CLEAR`` read 0 with OKAY.

Tables
~~~~~~

Pattern and descriptor tables can be read and written only while no run is in progress (``STATUS.BUSY`` clear); an access during a run ends with ERROR and changes nothing. A memory has no byte or word enable, so the lower words of an entry are collected first: writes to words 0 to 2 of a pattern entry (word 0 of a descriptor) are held, and the write of the last word writes the whole entry. The held words are shared by all entries and lanes of a table, so a last-word write stores whatever lower words were written last. The held words are not reset. Reading any word reads the entry from the memory.

The derivative ``nowra_dss_w256`` keeps each lane's pattern words in half of a 256-bit entry shared with the neighbouring lane, and writes a lane's entry by reading the whole entry and writing it back one ``clk_core`` cycle later with the lane's half replaced. The write is acknowledged only after the write-back, so its outcomes at the ports are those above: a write that ends OKAY is in the table, and one cut by a core reset ends with ERROR. Two table accesses are always at least seven ``clk_core`` cycles apart, because each passes the request and acknowledge synchronizers between hclk and ``clk_core`` both ways, so no access can meet a pending write-back.

Histogram entries can be read only while the logger is stopped (``CTRL.LOG_EN`` clear and ``STATUS.LOG_BUSY`` clear); otherwise the read ends with ERROR. Reading the low half captures all 64 bits of the entry, and the high half then comes from that capture, so a count that carries between the halves reads consistently. There is one capture for all entries: a high-half read returns the high half captured by the last low-half read, whatever entry it names. ``CLEAR`` bit 0 writes zero to every entry in 256 ``clk_core`` cycles, with ``STATUS.CLEARING`` set for exactly those 256 cycles. A core reset stops a clear where it is: the bin 0 row, which is in registers, is reset, but the entries in the memories that the clear has not reached keep their counts, so software clears again. A histogram read during the clear ends with ERROR, and samples that arrive during the clear are not logged. Entries are not cleared by reset.

Sweep logger
------------

While ``CTRL.LOG_EN`` is set, every sample in a bin updates one histogram entry, one per ``clk_core`` cycle. The sample's bucket is the number of ladder levels that its droop reaches (``droop >= level``), 0 to ``BUCKETS - 1``. Each entry is a 64-bit count. Bin 0 lives in registers; bins 1 and up live in the even or odd memory bank by the bin's parity. Clearing ``LOG_EN`` stops the logger after the updates in flight, at most 4 cycles later.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AHB access to the pattern or descriptor table during a run
     - ERROR, table unchanged
   * - AHB histogram read while the logger runs or clears
     - ERROR
   * - ``CLEAR`` bit 0 while the logger runs
     - ERROR, nothing cleared
   * - ``CLEAR`` bit 0 while a clear runs
     - ERROR, nothing cleared (bit 1 of the same write included); the running clear goes on
   * - Histogram update against the same entry in consecutive updates
     - each update counts; a bank alternates read and write, so no update sees a stale count
   * - Burst edge inside a window
     - the count restarts at bin 0; the old window ends
   * - AHB write to ``STEP`` in the cycle of a vote
     - the AHB write wins
   * - AHB write to ``PHASE`` in the cycle of an add
     - the AHB write wins, and that edge makes no carry, so it opens no gate and counts nothing in ``MISSED``
   * - Write of 1 to ``STATUS.TRIPPED`` at the edge where a new trip latches
     - the trip wins, and ``TRIPPED`` stays set
   * - ``CTRL`` write at the edge where ``RUN`` clears itself after a ``STOP`` run
     - the write wins, so a write with ``RUN`` set starts a new run from ``START``
   * - Carry while a burst runs
     - counted in ``MISSED``, no effect on the burst
   * - Trip during a burst
     - ``vec_valid`` falls without a transfer, the burst ends
   * - ``vec_ready`` low for any number of cycles
     - the presented pair holds; no pair is lost or repeated
   * - AXI read and write to the same address
     - not ordered; either value may be read
   * - Requests over 255 waiting
     - dropped and counted in ``DROPPED``
   * - R beat or B response at the edge of ``SIG_CLEAR``
     - a response counts at the ``clk_mem`` edge after its handshake; one whose count falls at the edge at which ``SIG_CLEAR`` takes effect counts before the clear and is cleared with the rest, in the signatures and all the counters alike
   * - AHB write to ``MON_MASK`` while codes arrive
     - codes loaded into the port register at the edge that stores the write or later use the new mask; codes already at or past edge 2 keep the old one, through the trip compare
   * - Masked and unmasked monitors with equal codes
     - the lowest unmasked monitor wins; a masked monitor wins only when every monitor is masked, and then the sample has droop 0, no monitor and no trip

Reset of one domain
-------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - During
     - First cycle after
   * - ``core_rst_n``
     - ``vec_valid`` low, all core registers and the bin 0 row reset (``MON_MASK`` back to 0), bins and counters cleared. Waiting AXI requests are dropped; the traffic generator finishes the bursts it has already started, with its own copy of the seed, and starts no new one. AHB access to core registers and tables ends with ERROR. The memories keep their contents. A core reset can cut a histogram update in flight: a sample whose edge 5 (section The droop loop) is the last ``clk_core`` edge before the domain takes its reset values is not counted, and one whose edge 5 is earlier is counted in its memory entry.
     - ``vec_valid`` stays low; nothing runs until software sets ``RUN``. ``DOMAINS`` bit 0 reads 1 at most 4 ``hclk`` cycles after the core domain leaves reset. An AHB access to the core domain that starts while ``DOMAINS`` bit 0 reads 0 ends with ERROR. ``DOMAINS`` is the ``hclk`` side's synchronized view of the domain, so after a short reset it can still show the domain up from before the reset in the first three ``hclk`` cycles after ``core_rst_n`` rises. An access that starts then can end either way: with ERROR when the ``hclk`` side sees the reset, or with OKAY when the core domain has already left reset and served it. An OKAY comes only from a domain that has left reset.
   * - ``mem_rst_n``
     - All AXI valids and readies low, the generator's counters and signatures reset, waiting requests dropped. The slave must be reset by the same signal. Requests made by the core domain while the memory domain is in reset are dropped without counting. AHB access to memory registers ends with ERROR.
     - No AXI transfer is open. ``TRAFFIC``, ``WBASE``, ``RBASE`` and ``REGION`` are back at their reset values and must be written again. The first request after release starts its burst as quickly as in normal operation. AHB accesses to memory registers follow the rule of the row above, with ``DOMAINS`` bit 1 and ``mem_rst_n``.
   * - ``ahb_hresetn``
     - ``ahb_hreadyout`` high, ``ahb_hresp`` OKAY. A domain crossing in progress is abandoned; a write it carried may or may not have taken effect. The core and memory domains go on running.
     - A transfer is held with wait states for 2 cycles and then completes normally.
