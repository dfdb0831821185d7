Dioptase-CPA interface specification
=====================================

Dioptase-CPA takes non-returning atomic operations from the pixel shaders, one coarse pixel per request, and
delivers per-sample operations to the four L2 slices of one memory partition. Operations of one class that meet on
one word address while they wait for the L2 port are combined. This document gives everything that is
seen at the ports and registers. The microarchitecture, floorplan and budgets are in the design plan.

Ports
-----

All ports are synchronous to ``clk_core`` unless the table says otherwise. Outputs come from flops.

============================ ===== ========= ==========================================================
port                         dir   clock     function
============================ ===== ========= ==========================================================
``clk_core``                 in    --        core clock, 800 MHz
``clk_ahb``                  in    --        register fabric clock, 200 MHz, asynchronous to ``clk_core``
``rst_core_n``               in    async     core domain reset, active low
``rst_ahb_n``                in    async     register domain reset, active low
``req_valid``                in    core      request offered
``req_ready``                out   core      request taken at a rising edge with ``req_valid`` high
``req_data[127:0]``          in    core      request word
``l2_valid[3:0]``            out   core      operation offered to L2 slice k (bit k)
``l2_ready[3:0]``            in    core      slice k takes the operation at a rising edge with both high
``l2_data[319:0]``           out   core      L2 word of slice k in bits ``[80k+79:80k]``
``ahb_hsel``                 in    ahb       AHB-Lite slave select
``ahb_haddr[11:0]``          in    ahb       byte address
``ahb_htrans[1:0]``          in    ahb       transfer type
``ahb_hwrite``               in    ahb       write
``ahb_hsize[2:0]``           in    ahb       transfer size
``ahb_hburst[2:0]``          in    ahb       burst type, not used
``ahb_hprot[3:0]``           in    ahb       protection, not used
``ahb_hwdata[31:0]``         in    ahb       write data
``ahb_hready``               in    ahb       previous transfer complete
``ahb_hreadyout``            out   ahb       high, low only in wait states after a register reset
``ahb_hrdata[31:0]``         out   ahb       read data
``ahb_hresp``                out   ahb       always OKAY (0), during and after a reset too
``scan_en``                  in    test      scan shift enable
``test_mode``                in    test      test mode: clock gates open, resets held inactive
``scan_in[44:0]``            in    test      scan chain inputs
``scan_out[44:0]``           out   test      scan chain outputs
============================ ===== ========= ==========================================================

Both handshakes are plain valid/ready. ``req_valid`` and ``l2_valid`` must not depend on the ready they meet in
the same cycle, and an offered word holds until it is taken. ``req_ready`` may fall without a transfer.
``l2_ready`` may change in any cycle. In functional operation ``scan_en`` and ``test_mode`` are low.

Requests
--------

Request word
~~~~~~~~~~~~

============== =========== ================================================================
bits           field       meaning
============== =========== ================================================================
``[63:0]``     coverage    one bit a sample of the coarse pixel
``[95:64]``    operand     32-bit operand
``[109:96]``   x           pixel column of the coarse pixel's anchor (its top-left pixel)
``[123:110]``  y           pixel row of the anchor
``[127:124]``  opcode      operation, see below
============== =========== ================================================================

Opcodes
~~~~~~~

====== ========= ===========================================================================
code   name      combine of the entry value ``e`` with a later operand ``b``
====== ========= ===========================================================================
0      ADD       ``e + b`` modulo 2^32
1      AND       ``e & b``
2      OR        ``e | b``
3      XOR       ``e ^ b``
4      SMIN      the smaller as two's complement integers
5      SMAX      the larger as two's complement integers
6      UMIN      the smaller as unsigned integers
7      UMAX      the larger as unsigned integers
8      STORE     ``b`` (the later operand)
9      FADD      FP32 sum, see `FP32 rules`_
10     FMIN      FP32 minimum, see `FP32 rules`_
11     FMAX      FP32 maximum, see `FP32 rules`_
12     RATE      rate write, see `Rate writes`_; produces no sample
13-15  reserved  accepted and discarded; no sample, no rate write
====== ========= ===========================================================================

Every opcode is its own class. Only operations of one class combine.

Tiles and shading rate
~~~~~~~~~~~~~~~~~~~~~~

The screen is divided into square tiles of ``2^TILE_SHIFT`` pixels on a side, 64 by 64 of them (4,096 tiles).
The tile index of a request is formed from its anchor::

    tile_x = (x >> TILE_SHIFT) mod 64
    tile_y = (y >> TILE_SHIFT) mod 64
    tile   = tile_y * 64 + tile_x

Each tile has a 4-bit rate, which gives the size of a coarse pixel in pixels:

========== ===============================================
rate bits  meaning
========== ===============================================
``[1:0]``  log2 of the width (0 to 2; the value 3 reads as 2)
``[3:2]``  log2 of the height (0 to 2; the value 3 reads as 2)
========== ===============================================

So rate 0x0 is 1x1, 0x1 is 2x1 (two pixels wide), 0x4 is 1x2 (two pixels tall), 0x5 is 2x2 and 0xA is 4x4.
The rate of a request is that of the tile that holds its anchor. The anchor need not be aligned to the coarse
pixel size.

Rate writes
~~~~~~~~~~~

A RATE request writes the rates of eight tiles at once, ``8k`` to ``8k+7`` with ``k = tile >> 3``. The rate of
tile ``8k+i`` is operand bits ``[4i+3:4i]``. Coverage is ignored. A rate write takes effect for every request
accepted after it, including the very next one. Rates are undefined after power-up and keep their values
across a reset of either domain. Software writes the rate of every tile before it sends atomics there.

Samples
~~~~~~~

The width ``w = 2^wlog``, the height ``h = 2^hlog`` and the samples per pixel ``s = 2^SPP_LOG2`` give
``n = w*h*s`` samples (at most 64). Coverage bit ``j`` for ``j < n`` stands for the sample::

    s_index = j mod s
    px      = (j >> SPP_LOG2) mod w
    py      = j >> (SPP_LOG2 + wlog)

Coverage bits ``n`` and above are ignored. Each covered sample becomes one sample operation on the 30-bit word
address::

    address = (SURFACE_BASE + (y + py) * SURFACE_PITCH + ((x + px) << SPP_LOG2) + s_index) mod 2^30

The two low bits of the address select the bank and the L2 slice (``l2_*`` bit or field k). A request whose
coverage holds no sample produces nothing beyond its count in ``STAT_REQUESTS``.

L2 operations
-------------

L2 word
~~~~~~~

============= ========= ===================================================================
bits          field     meaning
============= ========= ===================================================================
``[31:0]``    operand   combined operand
``[35:32]``   opcode    operation (0 to 11)
``[65:36]``   address   30-bit word address; its two low bits equal the slice number k
``[75:66]``   count     number of sample operations combined into this one, 1 to 1,023
``[79:76]``   parity    bit i is the XOR of bits ``[19i+18:19i]``
============= ========= ===================================================================

The slice applies the operation once: for example an ADD with count 3 adds the sum of three operands.

Internal words
~~~~~~~~~~~~~~

These words are not seen at the ports, but the testbench and the partition views use them.

==================== ============= ==============================================================
word                 bits          fields
==================== ============= ==============================================================
sample (64)          ``[31:0]``    operand
                     ``[59:32]``   bank-local word address (address bits ``[29:2]``)
                     ``[63:60]``   opcode
operand RAM (46)     ``[31:0]``    entry operand
                     ``[35:32]``   opcode
                     ``[45:36]``   combine count
conflict queue (64)  ``[63:0]``    the waiting sample word, as above
==================== ============= ==============================================================

Combining and order
~~~~~~~~~~~~~~~~~~~

The arrival order of sample operations is the order in which their requests were accepted and, within one
request, increasing coverage bit order. Where sample operations meet on one word address, the outcome is:

- L2 operations on one address leave in arrival order.
- An L2 operation with count ``c`` stands for ``c`` sample operations that are consecutive in the arrival order of
  that address and all of its class. Its operand is the fold of theirs in arrival order: the first operand,
  combined with each later one by the opcode table.
- Which consecutive operations of one class are combined depends on timing and is free. A sample operation is
  never combined with one of another class, nor across one of another class.
- Integer, logic, STORE, FMIN and FMAX folds are exact. FADD folds are within the bound given below.

L2 operations on different addresses leave in any order, also within one slice. The four slices are
independent of each other. No sample operation is lost, duplicated or changed beyond this.

FP32 rules
~~~~~~~~~~

The operand of an L2 operation with count 1 is the sample's operand unchanged, whatever its value. The rules
below apply to each combine.

FMIN and FMAX:

- Numbers are ordered by value, with -0 below +0. Denormal numbers keep their value and bits.
- If one operand is a NaN, the result is the other operand. If both are NaN, the result is the quiet NaN
  0x7FC00000.
- The result is one of the two operands, bit for bit, except for two NaNs.

FADD:

- A denormal operand is read as a zero of its sign. A result below the smallest normal magnitude is flushed to a
  zero of the sign of the exact sum.
- A NaN operand, or the sum of +inf and -inf, gives the quiet NaN 0x7FC00000. An infinity plus a number is that
  infinity. A magnitude that rounds to 2^128 or more gives the infinity of its sign.
- The sum of two numbers of opposite sign and equal magnitude is +0. The sum of -0 and -0 is -0.
- A single combine rounds to nearest, ties to even.
- When samples combine into an entry faster than its previous sum is written back, the bank adds each to the
  running sum before that sum is rounded, and rounds once at the end. The result of a fold of ``c`` operands
  then differs from the serial fold (one rounding after each add) by at most ``2c`` units in the last place of
  ``M``, or ``2c * 2^-126`` if that is larger, where ``M`` is the largest magnitude among the operands and the
  serial partial sums.
- The bound is numeric. Where a chained fold ends on zero, the zero may carry either sign.
- Infinities and NaN are tracked beside the running sum, and overflow is decided on the running sum. Once its
  magnitude is (2 - 2^-24) x 2^127 or more, the running sum stands for the infinity of its sign for the rest of
  the fold, also when later operands would bring it back. After ``k`` adds the running sum differs from the
  exact sum of its addends by less than ``k/8`` units in the last place of the largest addend.
- The special results are therefore those of the serial fold, except where the running sum and a serial partial
  sum fall on different sides of that threshold. Where only the running sum reaches it, the result is its
  infinity, or the NaN if an infinity of the other sign follows. Where only a serial partial sum reaches it and
  the fold has no infinity or NaN operand, the result is finite. It is then within ``2c`` units in the last
  place of ``M``, or ``2c * 2^-126`` if that is larger, of the exact sum of the operands, with ``M`` taken over
  the operands and their exact partial sums.

Throughput and latency
----------------------

The request port takes one request a cycle. Each bank takes one sample operation a cycle, four in all, for
traffic with ``l2_ready`` high and without class conflicts on one address. At least four samples a request are
needed on average to reach four a cycle, and each bank must receive a quarter of the samples of every four
consecutive requests. Where the banks' loads even out only over longer runs of requests, the rate falls below four
a cycle, and can fall well below what the busiest bank allows. The expander's lane buffer holds eight requests and frees each, in any order, once every bank lane has
finished it; each lane queues the samples of up to four requests in request order.

From the edge at which a request is accepted at ``req_ready`` to the edge at which an L2 slice takes its first
sample operation, at most 15 ``clk_core`` cycles pass when the unit is idle and ``l2_ready`` is high.

What conflicts and back-pressure cost:

- A sample operation enters its bank's conflict queue (64 deep) only when the pending entry of its address holds
  another class, already has waiting operations, or has combined 1,023 operations. Otherwise it is combined into
  that entry or takes a new one, whatever ``l2_ready`` does. A queued operation costs its bank one more cycle when
  it is replayed. It combines into its entry while the entry is live with its class and not full, but never into
  the head of the drain order, and otherwise takes the entry anew once the entry has drained. While the queue's
  first operation waits for its entry to leave the head of the drain order, a sample that hits the entry waits
  at the bank's input, and samples of other addresses ahead of it are taken as usual. Later samples of an
  address therefore queue behind its waiting operations and combine again once the queue holds none of the
  address. On an address whose entry heads the drain order, as a hot address does with ``l2_ready`` high, each
  queued operation leaves on its own, about six cycles apart, and the address's samples wait meanwhile.
- With ``l2_ready`` high, a sample that finds no entry of its address leaves for L2 without taking one, unless
  the head of the drain order leaves in the same cycle or holds the sample's address; then it takes a new entry.
  After ``l2_ready`` has been low, the rate of one sample a cycle therefore holds again once the
  entries left from that time have drained.
- A combine reads its entry from the operand RAM when no other operation of the entry entered the bank's
  pipeline in the five cycles before it. When the head of the drain order could leave from the RAM in the same
  cycle, the combine takes the RAM and the head waits, as long as the head has spent fewer cycles with
  ``l2_ready`` high than the bank holds credits. Otherwise the head leaves and the combine costs its bank one input
  cycle. The bank holds up to 16 credits, and each drain leaves it with four more than it held, less the cycles
  with ``l2_ready`` high that its head waited.
- While ``l2_ready[k]`` is low, bank k combines or holds up to ``PENDING_ENTRIES`` (32) addresses. A sample that
  needs a new entry while the table is full, or a place in the conflict queue while it is full, waits at the
  bank's input, and the samples behind it wait too. Its lane in the expander then stops, and ``req_ready`` falls
  once the lane holds four requests' samples that it has not begun, or once all eight requests of the lane buffer
  wait for some lane.
- With ``l2_ready[k]`` held high, every entry of bank k reaches the L2 port within ``6 * PENDING_ENTRIES`` cycles
  of its allocation, or of the rise of ``l2_ready[k]`` for an entry allocated while it was low.

Registers
---------

The registers are reached over AHB-Lite in the ``clk_ahb`` domain. The slave always answers OKAY, and inserts
wait states only in the first cycles after a register reset (see Resets). A transfer is decoded when
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. Only word transfers (``ahb_hsize`` = 2) write;
other sizes are ignored as writes and read the whole word. Address bits ``[1:0]`` are ignored. Unmapped
addresses read 0 and ignore writes, as do the read-only registers.

======= ==================== ===== ========== ====================================================================
offset  name                 type  reset      fields
======= ==================== ===== ========== ====================================================================
0x000   ``ID``               RO    0x43504101 unit identifier and revision
0x004   ``SURFACE_BASE``     RW    0          ``[29:0]`` word address of the surface
0x008   ``SURFACE_PITCH``    RW    0          ``[15:0]`` words from one pixel row to the next
0x00C   ``SAMPLE_CONFIG``    RW    0x40       ``[1:0]`` SPP_LOG2 (3 acts as 2), ``[6:4]`` TILE_SHIFT
0x010   ``STATUS``           RO    --         ``[0]`` core domain in reset, ``[1]`` configuration transfer pending
0x020   ``STAT_REQUESTS``    RO    0          requests accepted
0x024   ``STAT_RATE_WRITES`` RO    0          RATE requests accepted
0x028   ``STAT_L2_OPS``      RO    0          L2 operations taken by the four slices
0x02C   ``STAT_COMBINES``    RO    0          sample operations combined into an existing entry, also on replay
0x030   ``STAT_CONFLICTS``   RO    0          sample operations that entered a conflict queue, each counted once
======= ==================== ===== ========== ====================================================================

Bits outside the listed fields read 0 and ignore writes. The read-back of a configuration register is the value
written to its fields. ``SPP_LOG2`` reads back as written; the value 3 acts as 2.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

``SURFACE_BASE``, ``SURFACE_PITCH`` and ``SAMPLE_CONFIG`` are copied to the core domain by a handshake. Only a
word write to ``SURFACE_BASE``, ``SURFACE_PITCH`` or ``SAMPLE_CONFIG``, a register reset or a core reset sets
``STATUS[1]``,
and the copy has landed when it reads 0 again, within 16 ``clk_ahb`` cycles when the core domain is out of
reset. All three registers land together. Each request uses one whole configuration, never a
mixture of two. It is the configuration in place when the request is accepted, or a later one that lands while
the request still waits in the unit's input buffers, and a later request never uses an older configuration than
an earlier one. A request offered after ``STATUS[1]`` has read 0, following the last write or the release of a
register reset, uses the new configuration.

Statistics
~~~~~~~~~~

The statistic counters count in the core domain, are 32 bits wide and wrap. The registers read a snapshot that
is renewed continuously. A read returns counts at most 16 ``clk_ahb`` cycles old. After a register reset the
registers read 0 until the first snapshot after it has landed.
``STAT_REQUESTS`` and ``STAT_RATE_WRITES`` count a request when the request port accepts it, also while it
still waits inside the unit.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released synchronously inside the unit.
Both clocks run throughout a reset. A reset of one domain alone leaves the other running.

``rst_core_n`` low:

- Every request, sample and pending operation in the core domain is discarded, the statistic counters clear,
  and the core copy of the configuration returns to its reset value. The rate RAMs keep their contents. A RATE
  request accepted after ``rst_core_n`` falls is discarded like any other request. One accepted before it may still
  write its RAM word, up to the second ``clk_core`` edge after the fall.
  Requests pass the rate RAMs in order, so after a core reset software writes again every rate that it sent after
  its last request known to have reached L2.
- ``req_ready`` and every ``l2_valid`` bit are low from the second ``clk_core`` edge after ``rst_core_n`` falls
  until after it rises.
- ``req_ready`` stays low after the reset until the configuration has been copied again from the registers. With
  ``rst_ahb_n`` high this takes at most 8 ``clk_ahb`` plus 8 ``clk_core`` cycles after the fourth ``clk_core``
  edge that follows the release. With both domains reset, it counts from the later of that edge and the fourth
  ``clk_ahb`` edge after ``rst_ahb_n`` rises.
- The register domain keeps running. A read whose address phase begins 5 or more ``clk_ahb`` cycles after
  ``rst_core_n`` falls reads ``STATUS[0]`` and ``STATUS[1]`` as 1, and one that begins 5 or more cycles after the
  fourth ``clk_core`` edge after the release reads ``STATUS[0]`` as 0. ``STATUS[1]`` reads 0 again within 16
  ``clk_ahb`` cycles of that edge, once the copy above has landed. Register writes during the reset are kept and
  reach the core domain by that copy. The statistic registers hold their last snapshot until the first one after the reset.

``rst_ahb_n`` low:

- ``ahb_hreadyout`` is high while ``rst_ahb_n`` is low. A transfer whose address phase ends from the second
  ``clk_ahb`` edge after ``rst_ahb_n`` falls until it rises is answered OKAY with read data 0 and decodes
  nothing. All registers return to their reset values.
- The register domain leaves its reset at the fourth ``clk_ahb`` edge after the release. A transfer whose address
  phase ends at the second, third or fourth edge gets wait states. ``ahb_hreadyout`` is low from the end of its
  address phase until the fifth edge, and the transfer completes at the sixth edge with OKAY and takes effect as
  any other does. If the release comes too close to the first edge for the synchronizer to take it there, each
  of these edges is one later.
- The same holds for an address phase that ends at the first edge, but there the release meets that edge in the
  flop that drives ``ahb_hreadyout``, so a system must not rely on it. An AHB-Lite master that is reset by
  ``rst_ahb_n`` ends its first address phase at the second edge at the earliest.
- After the release the reset values are copied to the core domain as for any write. Requests in flight when
  they land use the old or the reset configuration, never a mixture.
- The core domain keeps running and counting.

Minimum length. Each reset must be held low for at least 40 ns, which is 8 ``clk_ahb`` and 32 ``clk_core``
cycles. A reset must clear its own side of both crossings and be seen by the other domain, which idles its side.
That idle state must then come back through this side's synchronizer before this side leaves reset.

============================================ ======================== ========================
step                                         core reset               register reset
============================================ ======================== ========================
retiming flops of the reset                  2 x 1.25 ns              2 x 5 ns
phase between the clocks                     5 ns                     1.25 ns
other side's synchronizer, one metastable    3 x 5 ns                 3 x 1.25 ns
edge to idle the handshake                   5 ns                     1.25 ns
phase of the return                          1.25 ns                  5 ns
this side's synchronizer, one metastable     3 x 1.25 ns              3 x 5 ns
total                                        32.5 ns                  36.25 ns
============================================ ======================== ========================

Each side also stays in reset for 4 edges of its own clock after the release. On the register side a transfer
that arrives in those edges waits, as described above. A reset of 40 ns covers either, and both together.
