--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -256,13 +256,13 @@
 
 All channels are on ``clk_mem``. Signals that the port leaves out take AXI4's default values: IDs are 0, AxSIZE is 32 bytes, AxBURST is INCR, all write strobes are set, and AxLOCK, AxCACHE, AxPROT and AxQOS are 0. Bursts have ``TRAFFIC.LEN + 1`` beats and are aligned to their own size. Software must choose a power of two of beats, at most 128, so that no burst crosses 4 KB. Address bits 4:0 are always 0.
 
-Each burst edge of a descriptor with ``WRITE`` set adds one write request (counted one cycle after the edge), and one with ``READ`` set adds one read request, while ``CTRL.TRAFFIC_EN`` is set. Up to 255 requests of each kind wait. A request that finds 255 waiting is dropped and counted in ``DROPPED``. The generator keeps up to four bursts of each kind outstanding, so with a slave that keeps up it moves one W beat and one R beat every ``clk_mem`` cycle.
+Each burst edge of a descriptor with ``WRITE`` set adds one write request (counted one cycle after the edge), and one with ``READ`` set adds one read request, while ``CTRL.TRAFFIC_EN`` is set. Up to 255 requests of each kind wait. A request that finds 255 waiting is dropped and counted in ``DROPPED``, whose two fields hold at 0xFFFF once they reach it, until a core reset. The generator keeps up to four bursts of each kind outstanding, so with a slave that keeps up it moves one W beat and one R beat every ``clk_mem`` cycle.
 
 After a write to ``REGION`` the generator recomputes the burst index, and new bursts wait up to 34 ``clk_mem`` cycles meanwhile. Write burst ``n`` (counted from 0 since the last memory reset) goes to ``WBASE + (n mod (WREGION + 1)) * (LEN + 1) * 32``, read burst ``n`` to ``RBASE + (n mod (RREGION + 1)) * (LEN + 1) * 32``. AW is issued before its W beats, W beats follow in order of AW, and a new AW never waits for a W beat. ``bready`` and ``rready`` are high except in reset.
 
 Write data. The seed is the 256-bit pair ``{B, A}`` of lane 3 at the first burst edge of each run. The beat at byte address ``x`` carries ``seed ^ {8{x}}`` when bit 5 of ``x`` is 0 and ``~seed ^ {8{x}}`` when it is 1. Each write burst takes the seed when its AW is queued, so a request that is still waiting when a new run starts gets the new run's seed. Data is therefore a function of the seed and the address only. Stalls, responses and reset timing never change what lands at an address, and consecutive beats invert every bit.
 
-Read signatures. Each R beat folds into four 64-bit signature registers, ``SIG[k]`` taking bits ``[64k+63:64k]`` of ``rdata``: ``SIG[k] = ({SIG[k][62:0], 1'b0} ^ (SIG[k][63] ? 64'h1B : 0)) ^ rdata[64k+63:64k]``. Beats are folded in the order they arrive, whatever their response. ``ERRORS`` counts B and R responses other than OKAY.
+Read signatures. Each R beat folds into four 64-bit signature registers, ``SIG[k]`` taking bits ``[64k+63:64k]`` of ``rdata``: ``SIG[k] = ({SIG[k][62:0], 1'b0} ^ (SIG[k][63] ? 64'h1B : 0)) ^ rdata[64k+63:64k]``. Beats are folded in the order they arrive, whatever their response. ``ERRORS`` counts B and R responses other than OKAY. Each of its two fields holds at 0xFFFF once it reaches it, until a memory reset or ``SIG_CLEAR``.
 
 Reads and writes are not ordered against each other. A read of an address that a write burst still in flight is changing returns either value, so software keeps the read and write regions apart when it wants a predictable signature.
 
@@ -399,7 +399,7 @@
      - core
      - RO
      - 0
-     - [15:0] write requests dropped, [31:16] read requests dropped
+     - [15:0] write requests dropped, [31:16] read requests dropped; each field holds at 0xFFFF
    * - 0x0080 to 0x008C
      - ``OFFSET0`` to ``OFFSET3``
      - core
@@ -459,7 +459,7 @@
      - mem
      - RO
      - 0
-     - [15:0] B responses not OKAY, [31:16] R beats not OKAY
+     - [15:0] B responses not OKAY, [31:16] R beats not OKAY; each field holds at 0xFFFF
    * - 0x011C
      - ``PENDING``
      - mem
