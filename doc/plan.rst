Dioptase-CPA design plan
========================

Dioptase-CPA is the variable-rate-shading coarse-pixel atomic unit of one GPU memory partition. It expands each
coarse-pixel atomic into sample operations, sorts them by address into four banks, combines operations that meet
on one word address while they wait for the L2 port, and keeps the order of those that cannot be combined. It
runs at 800 MHz in ASAP7 and is built as a top level over two hardened partitions, one expander and one bank
that is placed four times. What the ports and registers do is given in the interface specification.

Levels
------

=============== ================ ========= =================================================================
level           module           copies    contents
=============== ================ ========= =================================================================
top             ``cpa_top``      1         ingress, egress retiming, AHB-Lite slave and registers, crossings,
                                           reset synchronizers
expander        ``cpa_expander`` 1         rate lookup (2 x 256x32), coverage expansion, lane buffer,
                                           footprint queues (4 x 128x64 two-port), credit counters
bank            ``cpa_bank``     4         input FIFO, pending table, combine unit, operand RAM (32x46),
                                           conflict queue (64x64), drain
=============== ================ ========= =================================================================

Cell counts at the first synthesis
----------------------------------

We counted cells after the first Yosys synthesis of each level against the SS RVT libraries, with the SRAMs as
black boxes and before scan insertion and timing repair. That synthesis came before run 001 and was not kept as a
run record, so the figures of this section have no run behind them.

=============== ============ ================= ===================================================
level           planned      first synthesis   notes
=============== ============ ================= ===================================================
bank            22,000       22,355            ``PENDING_ENTRIES`` = 32 (16,252 at 16)
expander        20,000       18,721            2,850 flops
top (own)       9,000        8,098             1,956 flops, before fanout buffering
whole unit      117,000      116,239           four banks
=============== ============ ================= ===================================================

``PENDING_ENTRIES`` is set to 32, the value nearest the planned 22,000 cells a bank. In the bank, the lookup
takes 11,100 cells, the combine unit 4,545, the conflict queue 2,548, the input FIFO 1,423 and the drain order
1,318. Every level is within 10% of its estimate, so the planned sizes stand.

Cell counts in the final layout
-------------------------------

The specification's estimate of about 117,000 placed cells was met by the first synthesis (116,239, not kept as a
run record). The final layout holds more, for three reasons: the RTL grew after that count (clock-gate enables, run
015), the final synthesis maps with the LVT and RVT libraries and keeps its buffers, and the layout adds the clock
trees, timing repair and hold repair. Scan adds no cells, because each flop is swapped for its scan twin. The table
gives the census of each level's final database in run 030 (``flow/report_origin.tcl``, which sorts the cells by
the names that each step gives them). Standard cells leave out taps, fill and decap, which are counted apart.

=========== ========= ======= ========== ========== ====== ===== ==== ======== ======
level       synthesis logic   scan flops clock tree repair hold  ties standard taps
=========== ========= ======= ========== ========== ====== ===== ==== ======== ======
bank (each) 25,218    21,693  3,583      327        925    936   128  27,592   1,020
expander    21,634    18,402  2,850      234        1,196  358   256  23,296   2,884
top (own)   9,687     7,173   1,950      443        1,049  874   16   11,505   3,593
whole unit  132,193   112,347 19,132     1,985      5,945  4,976 784  145,169  10,557
=========== ========= ======= ========== ========== ====== ===== ==== ======== ======

"synthesis" is the level's standard cells after its final synthesis, flops included. "logic" is every cell of the
layout that synthesis made apart from the flops, resized or not, with the clock gates and the synthesis buffers.
"clock tree" holds the tree builder's buffers and the leaf splits, "repair" the buffers of timing repair and the
ECO's port repeaters, and "hold" the hold buffers and the ECO's delay buffers before partition pins and after
input ports. The measured 145,169 standard cells are the planned size of the unit from here on. Nothing was
padded or cut to reach it.

Partition interfaces
--------------------

The partitions take the synchronized core reset as a synchronous input and register it once inside. Every
partition output comes from a flop, except the scan outputs.

Expander (``cpa_expander``):

================================ ===== ===========================================================
port                             dir   function
================================ ===== ===========================================================
``clk_core``                     in    core clock
``rst_core_n``                   in    synchronous reset, active low, from the top
``req_valid``                    in    request from the ingress register
``req_ready``                    out   registered ready; the ingress holds its word while it is low
``req_data[127:0]``              in    request word
``cfg_surface_base[29:0]``       in    configuration, taken by each request at the input register
``cfg_surface_pitch[15:0]``      in    configuration, taken by each request at the input register
``cfg_spp_log2[1:0]``            in    configuration, as above, 3 acts as 2
``cfg_tile_shift[2:0]``          in    configuration, as above
``smp{k}_valid``                 out   sample word valid for bank k (k = 0 to 3)
``smp{k}_data[63:0]``            out   sample word for bank k
``smp{k}_credit``                in    one pulse a sample that bank k has taken from its input FIFO
``scan_en``, ``test_mode``       in    test controls
``scan_in[7:0]``                 in    scan chain inputs
``scan_out[7:0]``                out   scan chain outputs
================================ ===== ===========================================================

Bank (``cpa_bank``):

================================ ===== ===========================================================
port                             dir   function
================================ ===== ===========================================================
``clk_core``                     in    core clock
``rst_core_n``                   in    synchronous reset, active low, from the top
``bank_id[1:0]``                 in    bank index, tied at the top; forms address bits ``[1:0]``
``smp_valid``                    in    sample word valid
``smp_data[63:0]``               in    sample word
``smp_credit``                   out   one pulse a sample taken from the input FIFO
``l2_valid``                     out   L2 word offered to the egress
``l2_ready``                     in    registered ready of the egress skid buffer
``l2_data[79:0]``                out   L2 word
``stat_combine``                 out   one pulse a sample combined into an existing entry
``stat_conflict``                out   one pulse a sample written to the conflict queue
``scan_en``, ``test_mode``       in    test controls
``scan_in[7:0]``                 in    scan chain inputs
``scan_out[7:0]``                out   scan chain outputs
================================ ===== ===========================================================

The expander may send a sample to bank k in any cycle in which it holds a credit for k. It starts with 8 credits
a bank, which equals the depth of the bank's input FIFO. The bank's ``l2_valid`` and ``l2_data`` come from its
drain register, and a word is taken at an edge where ``l2_valid`` and ``l2_ready`` are both high.

Scan chains are numbered at the top as ``scan_in[8k+7:8k]`` for bank k, ``scan_in[39:32]`` for the expander,
``scan_in[43:40]`` for the top's core domain and ``scan_in[44]`` for its register domain.

FP32 add pipeline
-----------------

FADD is split over C1 and C2 of the bank pipeline. C1 aligns and adds into a held sum that is neither
normalized nor rounded. C2 normalizes, rounds to nearest even, flushes and applies the special flags. An
operation whose entry had an operation in C1 in the cycle before takes that operation's held sum instead of the
entry value, so the loop runs from the C2 register through exponent compare, alignment and addition back to the
C2 register. Rounding lies outside it, and the overflow test on the held sum feeds only the flags.

The C2 register holds the sum in this form:

=============== ===== =========================================================================================
field           bits  meaning
=============== ===== =========================================================================================
sum             38    two's complement, unit ``2^(E-153)``. An operand's significand 1.f sits at bits 26 to 3,
                      bits 2 to 0 lie below its last place and bits 36 to 27 are headroom
exponent E      8     the larger biased exponent of the two addends
negative zero   1     both addends were -0 (a denormal reads as a zero of its sign)
NaN             1     sticky
+inf, -inf      2     sticky, also set from a held sum that overflowed
=============== ===== =========================================================================================

Rules of the loop:

- The entry value, the held sum or, for the first operation of an entry, -0 is added to the sample's operand.
  Operands are read with denormals as zeros, and a zero has exponent 0.
- The addend with the smaller exponent is shifted right by the exponent difference, arithmetically for the held
  sum. Every bit shifted out below bit 0 is ORed into bit 0. This rounds the shifted addend to odd, so for one
  exact and one shifted addend the sum carries enough for C2 to round it correctly. A single combine is
  therefore exact, chained or not.
- The sum is never renormalized in the loop. It grows into the headroom instead, and the exponent stays the
  larger input exponent. 1,023 addends below ``2^27`` units stay below ``2^37``, so ten headroom bits cover a
  full combine count. The bank must never chain more operations on one entry than its count allows.
- The only loss in the loop is the jammed shift, less than one unit of ``2^(E-153)`` per add, which is an eighth
  of the last place of E and at most a quarter of the last place of ``M``. A rounding or flush costs at most one
  last place of ``M`` (or ``2^-126``) in our fold and half of that in the serial one, so a fold of ``c``
  operands stays within ``1.5c`` of these units of the serial fold. That is inside the bound of the interface
  specification (FP32 rules).

Special values:

- The overflow flag of a chained operation comes from the held sum in C2. When no special flag is set and the
  held sum would round to ``2^128`` or more, the infinity of the sum's sign is ORed into the flags of the
  operation in C1, so a chained operation sees the same infinity that C2 writes for that sum. The threshold
  ``(2 - 2^-24) * 2^127`` is ``(2^25 - 1) * 2^(256-E)`` units. A magnitude reaches it when it has a bit set at
  ``281-E`` or above, or all of bits ``256-E`` to ``280-E`` set, which only E of 244 or more allows.
- A negative sum is tested through its ones' complement, which is one unit short. The test therefore also
  takes a complement of exactly one unit below the threshold when the sum is negative.
- The test reads only the C2 register and ends in the flags, so it adds nothing to the path through exponent
  compare, alignment and addition. It is two 37-input AND trees and one OR tree behind masks decoded from E.
- 3.0e38, 3.0e38 and -3.0e38 back to back give +inf, and so do the largest finite value, ``2^103`` and
  ``-2^127``.
- Once a special flag is set the sum no longer matters, and a later overflow of the other sign is ignored.
- The held sum is not flushed inside the loop. A chain whose serial partial sum flushes to -0 and then meets +0
  gives -0 where serial order gives +0. The two are equal in value, so this stays within the bound.

C2 negates a negative sum while it counts the leading sign bits of the sum itself. The count is one too high for
a negative power of two, whose leading one is then shifted out and restored through the exponent. The result
exponent is ``E + 10 - count``, plus one for that case or a carry out of rounding. Rounding uses bits 12 to 0
below the 24-bit significand. A result whose rounded exponent is 0 or less is flushed to a zero of the sum's
sign, and one of 255 or more becomes the infinity of that sign.

Clocks and resets
-----------------

=============== ========= ================================= ===============================================
clock           period    source                            loads
=============== ========= ================================= ===============================================
``clk_core``    1.25 ns   port, south edge                  every partition, ingress, egress, core side of
                                                            the crossings, the ten SRAMs of the core
``clk_ahb``     5.0 ns    port, south edge                  AHB-Lite slave, register file, AHB side of the
                                                            crossings
=============== ========= ================================= ===============================================

The two clocks are asynchronous. Everything that crosses between them is a toggle handshake: the data word is
held stable in a register of the sending domain and taken by the receiving domain when the synchronized toggle
changes. The configuration goes from the register file to the core (51 bits), and a snapshot of the five
statistic counters goes back (160 bits).

Each reset is synchronized at the top by ``cpa_reset_sync``: two asynchronous-clear flops out of the scan
chains, then two plain flops. Only the output of the last flop gates ports and clock gates, drives synchronous
resets and reaches the partition reset pins, so that a reset always asserts on a clock edge. In D0 the one
exception is the flop that drives ``ahb_hreadyout``, which ``rst_ahb_n`` sets at the port so that the port is
high for the whole reset. The partitions
register the reset once more. While either domain is in reset, both halves of both handshakes are held idle, and
the configuration is copied again when a reset ends. The minimum reset length of 40 ns is derived in the
interface specification, section Resets.

In ``shift`` both clock ports run at 10 ns, ``test_mode`` is 1, every clock gate is open and both synchronized
resets are held inactive.

At the top, each clock port feeds the south strip's registers and three root buffers at the foot of the ingress
strip, the spine and the egress strip, which drive that strip's clock gates and registers and, for the spine, the
banks' clock pins. The partitions block every horizontal layer up to M6 and the banks reach the north edge, so a
single tree over the whole die put buffers on the die edge or in the spine with their loads across the expander,
and that clock wire ran around the expander through the south strip.

A clock gate sits about 110 ps ahead of its registers in the tree, so its enable has that much less time than
their data. The bank's gates whose registers wait for the lookup's decision (the pipeline, the input FIFO's head
and the conflict queue's two head slots) therefore open on early terms only: a waiting sample, a ready replay, a
RAM word arriving, or a stage holding an operation. The late issue, pop and push reach the registers' data
enables instead. In runs 006 and 010 these gates' enables missed by 12 to 30 ps. Simulation checks in the RTL
assert that every load falls inside its gate's open cycles.

Pipeline and latency
--------------------

The bound is 15 ``clk_core`` cycles from the edge that accepts a request to the edge at which an L2 slice takes
its first sample operation. We use 11.

===== ============ ===============================================================================
edge  unit         stage
===== ============ ===============================================================================
0     ingress      request register takes the accepted request
1     expander     input register, tile index formed, configuration taken
2     expander     rate RAM read, row offset multiply starts
3     expander     rate register, sample masks for each bank formed
4     expander     masks written into the lane buffer
5     expander     each lane picks its next sample, row and column offsets registered
6     expander     address added, output register at the east edge (footprint queue bypassed while empty)
7     bank         input FIFO head register at the west edge
8     bank         lookup and allocation (L)
9     bank         drain register, a new entry on an idle port leaves from the pipeline
10    egress       output register at the east edge
11    L2 slice     takes the operation
===== ============ ===============================================================================

The workload run of the testbench measures 11 cycles for every single request into an idle unit (run 030). The four
spare cycles are kept for a spine register, should placed timing between the expander and the banks need one (it
would be added for all four banks alike).

A configuration copy can land in any cycle, also while requests are in flight. Each request therefore takes the
whole configuration once, at edge 1, and the later stages read only the copy that travels with it:

- The row sum at edge 2 reads the base, pitch and ``SPP_LOG2`` held in the input register.
- The coverage expansion at edge 3 reads the two low bits of the pitch and ``SPP_LOG2`` held in the lookup stage.
- Each lane-buffer slot holds the request's pitch and three times the pitch, formed as the slot is written. The
  lane pick at edge 5 selects among them by row step.

This adds 354 flops to the expander (48 in the input register, 18 in the lookup stage, 16 in the rate register
and 34 in each of the eight lane-buffer slots) and removes the shared three-pitch register (18). The lane pick loop itself is
unchanged, and its row offset still selects among register outputs, now picked by the lane's own slot number.

Scan
----

Every functional flop is a scan flop except the first stage of each data synchronizer and both
asynchronous-clear stages of the reset synchronizers. Chains hold at most 512 flops and stay within one partition
and one clock.

=============== ======================== ============ ======================================
level           flops (first synthesis)  chains       scan ports at the top
=============== ======================== ============ ======================================
bank (each)     see below                8            ``scan_in[8k+7:8k]``
expander        2,850                    8            ``scan_in[39:32]``
top, core       1,956 in both domains    4            ``scan_in[43:40]``
top, AHB        (counted above)          1            ``scan_in[44]``
=============== ======================== ============ ======================================

Eight chains a partition keep each chain under 450 flops (448 in the bank, 357 in the expander after placement), so that the shift time stays the same for the bank and
the expander, and leave room for the flops that timing repair may add. The top's own 1,956 flops fit four core chains
and one AHB chain of at most 512. The split between the domains is counted when the chains are stitched.

Power
-----

The static drop limit of 3% of the supply is shared out between the levels, because their drops add: 2% for the
top's grid from the bumps to the partition pins and 1% inside each partition. Each SRAM is taken at 3 mW. The
expander holds six SRAMs, 18 mW on about 0.008 mm2, so its grid is checked first.

Timing budgets
--------------

Every path between two partitions, or between a partition and the top's own logic, starts and ends on a flop.
At 1,250 ps less 40 ps of setup uncertainty, 1,210 ps is shared between the driving partition (clock to pin),
the top (wire and logic between the pins) and the receiving side (pin to register setup). A partition's output
delay is the sum of the shares beyond its pin and its input delay the sum of those before it. Both count from
the mean clock arrival at the partition's registers, like the top's port budgets, and the uncertainty is taken
once in each partition, as it is in the flat path.

We give the spine 300 ps for its longest run, about 180 um of buffered wire between the expander's output
register and bank 3's input FIFO. A partition output that leaves a flop at the edge needs 250 to 350 ps for
its clock-to-output and the pin buffer. The rest goes to the side that has logic behind the pin.

Expander to bank (samples and credits):

=============================== ========== ======== ========== ==================== ===================
path                            driver     top      receiver   output delay         input delay
=============================== ========== ======== ========== ==================== ===================
lane output register to bank    300 ps     300 ps   610 ps     910 ps (expander)    600 ps (bank)
input FIFO (``smp*``)
bank credit register to credit  300 ps     300 ps   610 ps     910 ps (bank)        600 ps (expander)
counter (``smp*_credit``)
=============================== ========== ======== ========== ==================== ===================

Bank to egress:

=============================== ========== ======================= ==================== ===================
path                            bank       top                     output delay         input delay
=============================== ========== ======================= ==================== ===================
drain register to egress        350 ps     860 ps                  860 ps               --
register (``l2_valid``,
``l2_data``)
skid buffer ready register to   960 ps     250 ps                  --                   250 ps
the drain choice (``l2_ready``)
statistics pulses (``stat_*``)  350 ps     860 ps                  860 ps               --
=============================== ========== ======================= ==================== ===================

Ingress and the south strip to the expander:

=============================== ========== ======================= ==================== ===================
path                            expander   top                     output delay         input delay
=============================== ========== ======================= ==================== ===================
ingress register to input       960 ps     250 ps                  --                   250 ps
register (``req_valid``,
``req_data``)
ready register to ingress       300 ps     910 ps                  910 ps               --
buffer (``req_ready``)
configuration registers to      760 ps     450 ps                  --                   450 ps
input register (``cfg_*``)
=============================== ========== ======================= ==================== ===================

Both partitions take ``rst_core_n`` 600 ps after the clock, since the synchronized reset crosses the die from the
south strip, and register it at once (610 ps). The bank's ``bank_id`` comes from tie cells at the top and gets
the 450 ps of a configuration input.

The top's ports keep the specification's budgets: 560 ps on the request port, 500 ps on the L2 ports, 2.0 ns on
AHB-Lite against ``clk_ahb`` and 3.0 ns on the scan ports in ``shift``. ``l2_ready`` is the one port that is
not registered: it loads the egress output register and skid buffer directly, which leaves about 680 ps for that
enable to 81 flops. In ``func`` the scan ports carry no data, and they keep the shift budget's share of the
core period (30%, 375 ps, also on the ``clk_ahb`` chain) so that no endpoint is left unconstrained.

The flow reads one SDC for each level (``constraints/cpa_bank.sdc`` and its siblings) with ``scan_en`` and
``test_mode`` free, so that repair sees the shift paths too. The ``func`` and ``shift`` files set the mode and
read the same file.

``scan_en`` reaches the scan flops of both domains and has one budget, against ``clk_core``, in every mode. In
``shift`` both clocks have one waveform, so that budget also times ``scan_en`` into the ``clk_ahb`` chain as a
path between two synchronous clocks. A second budget against ``clk_ahb`` counted the same port edge from a
reference about 400 ps earlier than ``clk_core``'s (the top's ``clk_core`` tree is balanced to the partitions'
insertion delay, ``clk_ahb``'s is not) and asked ``clk_core``'s flops for 365 ps of hold that no tester edge
needs (run 016).

The last misses of each level are mended on its routed database by ``flow/common/eco.tcl``, a stage between routing
and finishing: timing on OpenRCX parasitics at SS and FF, repeaters on output wires over 80 um, the next drive
strength for each signal driver whose pin or loads read over 127.5 ps (the 150 ps limit less a 15% margin) on the
extracted wires, slew, setup (10 ps margin) and hold (8 ps) repair, at the top delay buffers in front of each
partition input pin whose hold slack is under 30 ps, and the edited database routed again. The drive-strength step
came in after runs 020 and 021, where repair_design, which judges an unchanged net by its placement estimate, had
left an expander wire at 134 ps that the new routing took to 158 ps, and a bank wire that came out at 150.9 ps. The
partition-pin margin answers flat timing (runs 025 and 026), which read the hold of a scan input into the expander
at FF 18.5 ps worse than the top's flow timing read it through the partition's Liberty view. A 20 ps hold margin on
every endpoint of the top (run 026) added 1,357 hold buffers and took the top's hold-buffer share to 8.34%, over
its 8%, so the wider margin stands on the partition pins alone.

After the tree is built, each sink that lies over 30 um from its leaf buffer moves, with its neighbours within
25 um, to a new buffer of the leaf buffer's master at their centre, fed from the leaf buffer's input. The tree
builder had closed a bank leaf over 89 um despite a 25 um cluster diameter, and its far flops saw 70.8 ps of
clock slew at TT (limit 60; run 017); with the split the bank's worst is 45.2 ps (run 024).

Floorplan
---------

Each partition's first outline came from its first synthesis at SS (not kept as a run record), with the scan swap
added (0.073 um2 a flop from DFFHQN to SDFH), at the starting utilization over the core area that the macros leave
free. The core is inset by one row at the south and north edges, so that the outermost followpins keep their vias
to the straps. The table gives that derivation at the first widths, beside the final outline.

========== ========= ===== ========= ========= =========== ================== ==================
partition  cell area flops scan swap macros    utilization first outline      final outline
========== ========= ===== ========= ========= =========== ================== ==================
bank       3,096 um2 3,585 261 um2   336 um2   54%         181.116 x 36.72 um 183.276 x 36.72 um
expander   2,705 um2 2,854 208 um2   1,826 um2 52%         50.598 x 146.88 um 49.734 x 146.88 um
========== ========= ===== ========= ========= =========== ================== ==================

On the final outlines, run 030's target check found 3,394.9 um2 of cells over the 6,294.7 um2 of free core in the
bank at the start of global placement (53.93%), and 2,821.4 um2 over 5,452.2 um2 in the expander (51.75%).

The bank height follows from the conflict RAM, 28 um tall and flush to the south edge with a band of rows above it.
36.72 um is the first height of at least 36 um that is a multiple of 2.16 um, the step on which macros keep both
the row grid (0.27 um) and the M4 track pitch (0.048 um). Banks stacked at that pitch then keep their macros' pins
on track in every copy. The expander is four bank pitches tall, 146.88 um. Its first outline, 50.598 um wide, gave
51.4% at the first placement (not kept as a run record), because the cell area of that run came out below the first
synthesis, so the width was cut to 50.166 um (52.0% in run 005). After the simulation-only RTL change of the
freeze, the same width gave 51.15% (run 008), so the expander lost 0.432 um, one step of the partition grid, to
49.734 um (51.7% by the same count), and the ingress strip gained it. The bank's first outline was 181.116 um wide.
The RTL of run 015 (clock-gate enables) brought its cells at the starting placement to 3,394.9 um2, 54.61% of the
6,216.6 um2 of free core, outside 54% +/- 0.5; the bank therefore gained 2.16 um (40 sites) to 183.276 um, which
leaves 6,294.7 um2 of free core (53.9% by the same count), and the top's outline grew with it.

The top's outline is 261.90 x 159.84 um (41,862 um2), which is 1.64:1. From west to east it holds the ingress strip
(6.48 um), the expander, the spine (11.61 um), the banks and the egress strip (10.8 um), and from south to north
the south strip (12.96 um) and the partitions. The egress strip is wider than the first estimate of 6 um, because
each slice's skid buffer and output register synthesized to 158 um2 (before scan), which needs about 9 um of rows
along its bank at 55%. Partition origins sit on 0.432 um in x and 2.16 um in y, which keeps their M4 and M5 pins
on the top's tracks and their rows on the top's row grid.

================== ================ =================== =====================================================
top region         size             contents            reason
================== ================ =================== =====================================================
ingress strip      6.48 um wide     two-entry ingress   between the west pins and the expander's request pins
expander           x 6.48           partition           request pins west, lane pins level with the banks
spine              11.61 um wide    wires and buffers   plain channel, lane k to bank k straight east
banks 0 to 3       x 67.824,        partitions          stacked at 36.72 um, abutting
                   y 12.96 + 36.72k
egress strip       10.8 um wide     four skid buffers   each slice level with its bank's L2 pins
south strip        12.96 um tall    AHB slave,          clock and reset entry, east-west wires under the
                                    registers,          partitions
                                    crossings, resets
================== ================ =================== =====================================================

The top's pins follow the same interfaces: the request port on the west edge level with the expander's request
pins, each L2 slice on the east edge level with its bank's L2 pins, and the AHB port, clocks, resets and test
ports on the south edge. The core clock enters at the foot of the spine, between the expander's and the banks'
clock pins. The strips' rows end 1 um from the partitions, and every row of the narrow strips gets a tap cell at
its end.

Macros keep R0 or MY and have their origins on the site grid in x and on 2.16 um in y. The footprint RAMs,
stacked in one column, sit on consecutive 2.16 um positions, 0.96 um apart. That gap lies inside
the 2 um row halo of both, holds no row, and counts as abutment.

================== ========================== ============= ========== ===================================
partition          macro                      position      orient     reason
================== ========================== ============= ========== ===================================
bank               conflict RAM 64x64         x 10.8, y 0   MY         behind the input FIFO channel, flush
                                                                       south, pins east toward the conflict
                                                                       queue and the lookup
bank               operand RAM 32x46          x 87.5, y 0   MY         middle, pins east toward the
                                                                       combine unit; 16.8 um is no whole
                                                                       number of rows, so it takes the
                                                                       south edge too
expander           rate RAMs 256x32 (2)       x 0, y        MY         flush west, below and above the
                                              32.4/90.72               request pins, pins east toward the
                                                                       rate stage
expander           footprint RAMs 128x64 (4)  x 31.43, y    R0         east column from the south edge,
                                              34.56 k                  queue k level with bank k, pins west
                                                                       toward the lanes, 10.8 um channel
                                                                       east for the output registers
================== ========================== ============= ========== ===================================

Footprint RAM k spans 34.56k to 34.56k + 33.6 um against bank k's 36.72k to 36.72k + 36.72 um, so at least
25 of its 33.6 um lie level with its bank. The column leaves 9.6 um above RAM 3. In the bank, the band above the
conflict RAM is 8.7 um, 6.7 um of rows inside the halo.

Two of the four single-cycle loops are kept compact by fences in global placement. We measure a loop's spread
as the box that holds 90% of its unit's cells (``loops.txt`` after placement) and fence it where that box is
much emptier than the partition.

========== ======================== ======================================================================
partition  loop unit                placement
========== ======================== ======================================================================
bank       lookup and allocation    not fenced; unfenced, its 90% box is filled at the bank's utilization
           (``u_lookup``)           (run 006's database, measured in run 010), and fenced at 60% its
                                    broadcast nets broke the slew limit after routing (run 010)
bank       drain (``u_drain``)      fenced, north half, against the lookup's planned east edge
bank       FP32 add                 fenced, south half, against the lookup's planned east edge
           (``u_accumulate``)
expander   lane pick (each lane)    not fenced; the loop closes through the shared lane buffer, and lanes
                                    fenced at their footprint RAMs pulled it across the expander (run 011)
========== ======================== ======================================================================

Each fence is sized in the placement script from its unit's cell area at 60% fill. The fences are lifted after
global placement, because timing repair and the clock tree add buffers that belong to no group and the
legalizer would have to carry each of them out of a fence.

Pins sit on M4 along the west and east edges and on M5 along the south edge, by interface. M6 is left out
because the bank pitch of 36.72 um is a multiple of the M4 pitch (0.048 um) but not of the M6 pitch (0.064 um),
so M6 pins would be off the top's tracks in some bank copies.

========== ================================================== ====== ========================================
partition  ports                                              edge   place
========== ================================================== ====== ========================================
bank       ``smp_valid``, ``smp_data``, ``smp_credit``        west   4 to 32 um, in bit order
bank       ``clk_core``                                       west   mid height
bank       ``rst_core_n``, ``bank_id``, ``stat_*``            west   32 um to the north edge
bank       ``scan_*``, ``test_mode``                          west   0.5 to 4 um
bank       ``l2_valid``, ``l2_ready``, ``l2_data``            east   2 to 34 um, in bit order
expander   ``req_valid``, ``req_ready``, ``req_data``         west   76 to 89 um, between the rate RAMs
expander   ``smp{k}_*``                                       east   4 to 32 um above bank k's south edge
expander   ``clk_core``                                       south  middle
expander   ``rst_core_n``, ``cfg_*``, ``stat_*``              south  west half
expander   ``scan_*``, ``test_mode``                          south  east half
========== ================================================== ====== ========================================

The expander's sample pins of lane k sit level with bank k's own sample pins.

The partition grid has M1 and M2 followpins and M5 (0.12 um) and M6 (0.288 um) VDD and VSS straps at 5.4 um,
with the supply pins on M6. Over each RAM a macro grid adds M5 straps every 1.08 um, joined to the RAM's M4
supply pins and to the M6 straps. With the core straps alone a RAM met one or two M5 straps of each net, and the
operand RAM, which draws 3 mW in the middle of the bank's south edge, dropped 3.19% (run 006, an estimate, as
every IR drop here rests on the SRAMs' typical-only views).

The top takes the same grid in its strips. M7 straps (0.544 um) every 5.4 um run north to south over the whole
die and join the partitions' M6 pins and the strips' M6 straps. M8 straps (1.6 um) every 10.8 um run east to west
and carry the top's supply pins, which the chip grid above feeds. Each partition draws its current through the
M7 straps over it down from the nearest M8 straps. With M7 every 10.8 um and M8 every 21.6 um the static drop at
sign-off was 2.15% on VDD and 2.21% on VSS (run 019, estimates), against 2%. Sign-off on the denser grid read
0.62% on VDD and 0.72% on VSS (run 027, estimates). The core straps stop at the partitions, whose abstracts block
M1 to M6.

Scan chains are cut after the first global placement from slices along the outline's long side, one slice a
chain, with a serpentine through bands of ten rows inside each slice. The bank's eight chains hold 447 or 448
flops and the expander's 356 or 357 (first placement).

RTL freeze and outline
----------------------

The RTL is frozen from the landing that carries this section. The testbench reaches 100% of the lines and 99.5% of
the branches of the whole RTL in sign-off's coverage check (run 027), and no failing test or review asks for a
change. Any later RTL change needs a reason from a report, a review or a failing test, given in its commit.

The one change since the freeze is the C0 stepping's fine clock gating (section "C0 stepping"), whose reason is
the B0 power breakdown of run 046. It sits behind the define ``CPA_FINE_CLOCK_GATES``, which sets the package
constant ``FINE_CLOCK_GATES``. Without the define every level synthesizes to the same files as before, byte for
byte, so A0 and B0 build from the same checkout as they did. The netlists carry each register's source line and
column, so the C0 code sits at the end of each module and the A0 code keeps its lines, inside
``if (!FINE_CLOCK_GATES)`` blocks that open and close on lines that were blank. The D0 mends (section "D0
stepping") change the RTL of both variants, so from their landing A0, B0 and C0 build as released only at
release 1.2's commit. Three modules that had no
``test_mode`` input take one behind the define. With the define, the register groups below get gates of their
own, on the core clock beside the unit's existing gate. A gate sits about 110 ps ahead of its registers in the
tree, so every enable comes from registered state or an early signal. Where the exact write waits for the
lookup's match, hit or combine, the gate opens on an early superset, the exact enable stays on the data, and a
check in the RTL asserts that every such write falls in an open cycle. Gates stay open in reset and in
``test_mode``, and nothing changes at the ports.

=========== ======================================= ======================================================= =====
unit        registers (flops)                       gate opens on                                           open
=========== ======================================= ======================================================= =====
lookup      tag, class, count of each entry (1,344) lowest free entry with a sample waiting, replay's        3%
                                                    entry, or an entry the sample could combine into
lookup      waiters, in flight of each entry (320)  as above, or an entry the sample could queue behind,    6%
                                                    or the retiring entry
conflict    entry numbers, 8 groups of 8 (320)      a sample waits, queue not full, group under the write   12%
                                                    pointer
drain       order, 8 groups of 4 slots (160)        order not full, group under the write pointer           13%
lane buffer masks, per slot and lane (1,024)        slot written and lane has samples                       10%
lane buffer operand, row, opcode, width (276,       slot written                                            14%
            412 with D0's pitches)
rate        rate register and lookup stage (399)    their loads                                             55%
egress      skid words, per slot (640)              a push to the slot under the write pointer              47%
ingress     head and spare words (256)              head load, or a push that the head can't take           57% / 28%
=========== ======================================= ======================================================= =====

The open shares are those of the ``workload`` run (21,940 core cycles, +test=workload +seed=1) in an RTL
simulation outside sign-off, averaged over gates and banks. They are low because the workload never repeats an
address, so nothing combines or queues, and each request writes one lane-buffer slot. The expander's lanes and
the egress output registers keep their gates alone, which the workload opens in over 90% of its cycles. The
locked testbench passes all nine runs on the C0 RTL, with 100% of lines and 99.5% of branches covered and 29 of
30 mutants (18 of 20 in control) caught (``signoff run signoff/cpa_top_c0.toml --only
design,bench,coverage,mutants``, run 050).

The outline follows from the starting utilizations and the conflict RAM's height (design review, finding 10):

- A bank is 36.72 um tall, the first multiple of 2.16 um that holds the 28 um conflict RAM flush to the south
  edge and a band of rows above it. At 54% of the free core its width is 183.276 um (it was 181.116 um until
  the clock-gate enables of run 015 added cells), so a bank is 6,730 um2.
- The expander is four bank pitches tall, 146.88 um, and 49.734 um wide at 52%, so it is 7,305 um2.
- The top adds the ingress strip (6.48 um), the spine (11.61 um), the egress strip (10.8 um) and the south strip
  (12.96 um).

The die is then 261.90 um wide and 159.84 um tall, 41,862 um2, which is 1.64:1. Finding 10 raised the bank from
the 32 um first planned to 36.72 um. A bank's area is set by its cells, so the taller bank is narrower, and the
die grows 18.9 um in height against a shorter width. The ratio still comes to about 1.6:1, because the banks'
cells came out larger than the first estimate and the egress strip grew to 10.8 um.

B0 stepping
-----------

B0 follows aging data from a sister part. The hold uncertainty rises from 5 to 10 ps and the transition limit of
signal nets falls from 150 to 110 ps. Setup uncertainty, the 80 ps limit on clock nets, clocks, modes, port
budgets, IR drop, layers and outline stay as they are. B0 is a timing ECO on each level's routed A0 database,
and its final netlist must be proved equal to the A0 final netlist. The clock tree, macros, pins and power grid
are frozen, and at most 3% of each level's A0 standard cells may be added, resized or moved.

The B0 constraints read the A0 constraints unchanged and then set those two figures. ``<level>_b0.sdc`` serves
the flow and the views, and ``<level>_b0_func.sdc`` and ``<level>_b0_shift.sdc`` set the mode and read it for
sign-off, as the A0 mode files do.

Budget
~~~~~~

``make b0-budget`` times each level's A0 database on the A0 flow's extraction under the B0 constraints, in one
session for each mode and corner. The top reads the partitions' A0 views. Slew is the same in both modes, and the
hold counts take the worse of the two. Standard cells are the instances with a signal pin that are no block,
which is what sign-off's ``cells_added``, ``cells_resized`` and ``cells_moved`` count. Tie cells are in (128 in
the bank, 256 in the expander, 16 in the top), while taps, fill and decap are out. A cell that is resized and
moved counts twice. The partitions' columns are the databases of runs 024 and 023, which run 030 rebuilt to the
same files. The top's column is run 030's database, which B0 starts from. Release 1.0 (run 032) ran ``make
b0-budget`` on the same databases from a clean checkout, and its report gives every figure of the table.

=============================================== ================ ================ ================
A0 database under the B0 constraints            bank             expander         top
=============================================== ================ ================ ================
standard cells                                  27,592           23,296           11,505
3% limit on added + resized + moved             827              698              345
signal nets over 110 ps, SS / TT / FF           71 / 4 / 4       33 / 2 / 0       26 / 0 / 1
worst signal slew at SS                         148.9 ps         137.3 ps         132.0 ps
signal nets over 100.1 ps at SS (ECO target)    209              104              82
hold endpoints failing, SS / TT / FF            0 / 0 / 0        0 / 0 / 0        0 / 0 / 0
hold endpoints under 5 ps, SS / TT / FF         0 / 0 / 34       0 / 0 / 12       0 / 0 / 26
worst hold, SS / TT / FF (estimate)             +15.6 / +8.3 /   +18.6 / +8.5 /   +10.2 / +6.1 /
                                                +1.9 ps          +2.2 ps          +0.7 ps
worst setup at SS (estimate)                    +16.0 ps         +77.7 ps         +200.4 ps
changes the ECO made (see below)                299              159              124
=============================================== ================ ================ ================

Five ps of B0 slack is 10 ps of slack under the A0 uncertainty. In the partitions every hold endpoint under it lies
at FF, on a scan input except two write-address pins of the bank's conflict RAM. At the top they are 25 scan
inputs, most of them of the egress slices' L2 data registers and the statistics counters, and the scan enable of
one configuration register. None fails, because run 030's ECO already padded the top's short paths (the worst is
``g_slice[2].u_egress/l2_data[9]`` at +0.7 ps). Run 027's top, on which the top's B0 was first tried (run 043),
read nine hold endpoints at FF under 3 ps over the B0 uncertainty, the worst at -3.2 ps, and a 334-cell limit of
its 11,140 cells. The top's sign-off goal is 345, 3% of the 11,505 standard cells of run 030's top, from which B0
starts. The slew misses are the A0 repair's margin: the A0 ECO raised drivers over 127.5 ps, so hundreds of nets lie
between 100 and 150 ps. In the partitions they are long nets inside the lookup, the lane buffer and the scan enable
leaves, a few driven by SRAM outputs, which have a typical view at every corner and so the same slew at FF as at
SS. At the top they are the L2 data ports (11 of the 26) and the configuration nets into the expander.

Plan of fixes
~~~~~~~~~~~~~

The ECO (``flow/b0/eco.tcl``, ``make b0-bank`` and its siblings) works on a copy of the A0 database, with the
A0 flow's SPEF for every wire it keeps:

- Slew. Every driver of a pin or output port that reads over 100.1 ps (9% under the limit) on the extracted
  wires is raised one drive strength. A driver already at its largest size moves to the next faster threshold
  voltage instead, which keeps its footprint and so its place. Then ``repair_design`` buffers the nets whose
  driver can't be raised, such as SRAM outputs and the top's partition pins, and long nets.
- Setup. Repaired only where the worst slack falls under 5 ps. No level needs it at the start. The repair removes
  no buffer: with incremental global routing on, the router rebuilds the kept nets' routes from the saved guides,
  and to remove a buffer it must join the routes of its two nets at the buffer's pins, which stops the session
  (GRT-0703) when no segment of either route ends at the pin's routing cell. Sizing, pin swaps, new buffers and
  clones change one driver each and leave the kept routes whole.
- Hold. ``repair_timing -hold`` with 3 ps over the B0 uncertainty, and without leave to break setup, so that
  delay buffers go only where setup allows.
- Frozen parts. Clock nets and the buffers and gates that drive them are held (dont_touch). Unchanged cells are
  locked while the new and resized cells are legalized, so that only those move.
- Routing. Only the nets whose pins or cells changed lose their wires. The global router routes them
  incrementally among the kept guides, and the detailed router routes them among the kept wires. Fill is
  placed again.

The ECO counted 29 added, 208 resized and 62 moved cells in the bank (run 042), 15, 103 and 41 in the expander (run
041), and 17, 77 and 30 in the top (run 044), before routing. These are the changes that it made. About a tenth of
the raised drivers change threshold voltage, and a move follows about every third resize, where the larger cell
meets a neighbour.

Two tool traps decided the ECO's shape. Extraction in the ECO session drops the router's patches (48,396 on the
bank) from the wires in memory, and the detailed router then took the kept wires for some 330,000 violations,
so the ECO reads the A0 SPEF and extracts nothing. The detailed router also stopped with DRT-1231 on a scan
enable pin of a flop whose net it had ripped up, although pin access before routing found an access point for
every standard-cell pin. ``flow/b0/route.tcl`` therefore runs in a session of its own, writes the pins that the
router names, and is run again with their nets routed afresh, at most three times.

Sign-off of B0 uses ``signoff/<level>_b0.toml`` with the level's locked limits. Its ``[frozen]`` table keeps
ports, pins, pin order, outline and clock tree against the A0 database, and a goal holds
``cells_added + cells_resized + cells_moved`` to the 3% limit. Equivalence is proved against the A0 final
netlist. The power grid and the SRAMs share their layers with signal wires, so ``make b0-bank-frozen`` and its
siblings compare every macro's place and every special net's shapes between the A0 and B0 databases instead.

Each B0 level reads SIGNOFF PASS with these items, and so does each A0 level, in release 1.0 (run 032), one
``make signoff`` of both revisions from a clean checkout.

C0 stepping
-----------

C0 is B0 with its power recovered, a base-layer stepping that takes B0's place in the chip. Each level keeps
B0's outline, ports, pins, pin order and supply pins, B0's constraints (10 ps of hold uncertainty, 110 ps on
signal nets, 80 ps on clock nets, 40 ps of setup uncertainty and every port budget) and every target of the
specification. The GPU carries sixteen units, so the aim is standard-cell power at TT on the ``workload`` run at
least a tenth under B0's at every level. A0 and B0 build as released from the same checkout.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``make power-breakdown`` sorts a level's power at TT, on sign-off's parasitics and workload activity, by group
and by RTL unit, and its totals equal sign-off's ``power_mw`` (run 046). In B0:

=========================== ========= ========= ==========
mW, workload at TT          bank      expander  top's own
=========================== ========= ========= ==========
clock tree                  1.904     1.963     1.835
clock gates                 0.010     0.005     0.023
register clock pins         2.902     2.757     1.211
registers (data)            0.201     0.280     0.228
combinational logic         1.196     1.964     0.701
standard cells              6.214     6.970     3.999
SRAMs (estimate)            14.866    40.301    --
=========================== ========= ========= ==========

Sign-off counts each SRAM at its Liberty power plus the specification's 3 mW, 7.43 mW for each of the bank's, and
the top counts each partition with its own run, 135.589 mW in all. The standard cells leak 0.03 mW in a bank at
TT, so threshold voltage alone can't take a tenth off. The flops' clock pins and the clock tree are 77% of a
bank's standard-cell power and 68% of the expander's, and the largest register groups (the lookup's tags, counts
and waiter counts, the conflict queue's entry numbers, the drain order, the lane buffer's masks) are clocked in
every cycle while the workload writes a few of them. C0 therefore gates them.

Idle power comes from a simulation of our own (``make power-sim RUN=idle``): clocks running, configuration
written, no requests. Its standard cells draw 1.91 mW in a bank, 3.55 mW in the expander and 0.98 mW in the top's
own cells, 12.16 mW in the whole unit (estimates, run 046). The SRAMs' clocks keep running, so their full 57.8 mW
of Liberty power stays, and with the specification's 3 mW each the unit draws 111.9 mW idle against 135.6 mW at
the workload.

Goals
~~~~~

The goal of each level is B0's ``power_mw`` less a tenth of what is not the SRAMs, as sign-off counts them:
bank 21.080 - 0.1 x 6.214 = 20.458 mW, expander 47.271 - 0.1 x 6.970 = 46.574 mW, top 135.589 - 0.1 x 35.825
= 132.006 mW, where the top's 35.825 mW are the standard cells of the whole unit. Each stands as a ``[[goal]]``
in ``signoff/<level>_c0.toml`` with its arithmetic.

From synthesis
~~~~~~~~~~~~~~

The gates change the netlist and the clock tree, which a metal or sizing ECO on B0's databases can't, so C0 is
built from synthesis. ``make c0-bank``, ``make c0-expander`` and ``make c0-top`` run the A0 rules with
``STEPPING=C0`` into ``build/c0`` (``flow/c0/settings.mk``):

- the RTL's fine clock gates (define ``CPA_FINE_CLOCK_GATES``, section "RTL freeze and outline");
- B0's constraints at every stage, read through ``constraints/<level>_c0.sdc``, and the ECO stage's slew
  target under B0's 110 ps limit;
- B0's signal pins. The pin placer spreads each group of pins by the cells that it sees, so C0's first
  expander had 264 pins away from B0's places. ``flow/c0/pins.tcl`` places and fixes every signal pin from the
  list that ``flow/c0/pin_list.tcl`` wrote from B0's final database (``flow/c0/<level>.pins``) ahead of the pin
  placer, which then has none left to place;
- spare cells after global placement (below);
- a balance of the gated clock branches after the tree (``flow/c0/clock_balance.tcl``). The tree builder
  balances about ninety gated branches against the free registers with chains of delay buffers, and in the first
  C0 bank it overshot by 60 to 80 ps, which stopped hold repair (run 051). The balance moves delay buffers on
  every chain and in front of every gate until the registers below each lie within half a buffer of their
  clock's mean arrival. The top has two clocks, and each is balanced on its own tree;
- at the top, two more steps between the tree and timing repair (``flow/c0/cts_top.tcl``). The C0 partitions
  take about 80 ps more clock latency than B0's (the bank's mean from its clock port: 241.9 ps at SS in A0,
  321.8 ps in C0), and the tree builder delays the top's registers to the latest partition register rather than
  to the mean, so the first C0 top put its registers at 690 ps against the hierarchy's 657 ps on placement
  estimates. The ECO's balance to the hierarchy's mean (``flow/common/clock_balance.tcl``) now runs here too, so
  that hold repair sees the tree that the ECO keeps. And the port budgets count from the top's mean register
  with the SDC's 5% derates on either side, so an input path needs about a tenth of the latency in hold; with
  BUFx2 at about 12 ps a cell at FF, repair after the tree inserted 1,604 buffers, 7.99% of the top's cell area.
  The hold pass now may use the RVT HB delay cells (35 to 42 ps at FF for 0.102 um2 in HB4xp67), which the
  platform's dont-use list bars otherwise: on the same placed top, 875 hold buffers and 6.09% of the area;
- a last ECO among the routed wires (the trim, ``flow/c0.mk``). The ECO stage routes every net afresh, and some
  new routes detour: in the first C0 bank a 45 um net from an INVx8 went 24 um north and back and read 148 ps at
  its far loads. The trim runs B0's ECO script on the routed database with B0's margins, after the edits of
  ``flow/c0/eco_edits.tcl``: a buffer halfway to the far loads of such a net, on a clock net only for register
  clock pins, and a buffer at a clock port whose wire to the first buffers is long (the bank's ``clk_core`` read
  134 ps from its BUFx2 driver). B0's script holds every cell that drives a clock net, and the edits release the
  clock gates, whose masters are all dont_use, so that their enables can be buffered. A clock net's far register
  pins get the tree's BUFx12 at their centre. Only the touched nets are routed again. At the top the trim also
  puts delay buffers in front of partition input pins that input ports reach (``flow/c0/eco_edits_top.tcl``):
  flat timing counts port budgets from the register nearest the whole hierarchy's mean, the top's own timing
  from the top's, and at FF the two parted by 20.6 ps on the expander's ``scan_en``, which read -1.7 ps flat
  (run 055). Each such pin now holds by 45 ps in the top's own timing, where its setup allows.

The floorplan and grid scripts are A0's, so the outline and the supply pins come out as B0's. Sign-off's
``[frozen]`` table holds ports, pins, pin order and outline against B0's final database, and
``flow/b0/compare_frozen.tcl`` compares macros, grid and supply pins. Detailed placement removes the grid's via
stacks and metal patches where a cell sits over them, so a level placed afresh keeps B0's straps and rails but
a few of those via stacks can stand elsewhere (six shapes of VDD in the first C0 top, none in the partitions). The compare runs with ``GRID=placed`` for C0 and lists such grid
differences, while macros and supply pins must match. The starting utilization follows from the outline: 55.3%
in the bank and 46.2% in the expander, against the 54% and 52% that the specification gives the first
implementation.

Spare cells
~~~~~~~~~~~

``flow/c0/spares.tcl`` places clusters of twelve spare cells with a TIELO and a TIEHI on a regular lattice over
the free rows, after global placement and ahead of the first repair: two INVx2, a BUFx2, two NAND2x1, two
NOR2x1, an AOI22x1, an OAI22x1, an XOR2x1, an AO22x1 as the 2:1 multiplexer (the library has no multiplexer
cell) and an SDFHx1, all RVT. Their number is 1% of the level's standard cells at that point, in whole
clusters. Every input, the flop's clock too, goes to its cluster's ties, outputs stay open, and the cells are
fixed and dont_touch, so no repair, tree or stitching step takes them. The census and the target check count
them apart, and ``make spares-list LEVEL=<level>`` writes the list of each spare's name, master and place from
the final database.

Results and release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 (commit fe1b10e, run 056) built A0, B0 and C0 from a clean checkout and signed off every level of
the three. A0's and B0's databases equal release 1.1's byte for byte. C0 against B0, at TT on the ``workload``
run, from sign-off's ``power`` check on the final databases (estimates, as every figure through the SRAMs):

=========================== ========= ========= =========== ============
level                       B0        C0        C0 goal     setup, hold
=========================== ========= ========= =========== ============
bank                        21.080    18.835    20.458      +14.7, +3.7
expander                    47.271    45.608    46.574      +66.4, +4.8
top (whole unit)            135.589   124.135   132.006     +178.7, +6.1
standard cells, whole unit  35.825    24.372    --          --
idle, whole unit            111.919   106.856   --          --
=========================== ========= ========= =========== ============

Power in mW, slack in ps at the worst corner and mode. B0's setup and hold are +14.2 and +2.7 ps in the bank,
+80.5 and +3.1 ps in the expander and +170.0 and +3.2 ps at the top, so C0 gives 14.1 ps of the expander's setup
margin and none elsewhere. The gain is the clock network's: over the unit, the flops' clock pins draw 6.04 mW
against 15.58 mW and the tree 9.24 mW against 11.42 mW. Run 056 gives every group by level, peak and idle.

C1 stepping
-----------

Flat timing of the released hierarchy reads transitions over the limit at top buffers fed from the banks'
``scan_out`` pins in every revision (C0: 132.0 ps at SS against 110), which no level's own sign-off sees (run
057). The scan chains end in buffers 46 to 64 um inside the bank, the bank is budgeted 10 fF at its pins, and
its Liberty view gives the top the transition at that buffer, not at the pin. C1 closes this as a metal-only ECO
on C0's routed databases, so that the chip keeps C0's base masks. Its function, RTL, testbench and targets are
C0's, the power goals included, and so are the outline, pins and grid.

Port budgets
~~~~~~~~~~~~

C1's partition constraints take their port budgets from the C0 top's context at SS, as run 057 derives them:
each output's load is the top's wire and the pins that it reaches, each output's transition is held to what
leaves the far load within 110 ps over the top's wire, and each input's driver is the weakest cell that drives
it in the top. Each budget is the harsher of the plan's (a BUFx2, 10 fF, 110 ps) and the context's.
``make c1-budgets`` writes them, and ``make c1-budgets-check`` checks that the committed files are the
generator's. Under these budgets the C0 bank fails at ``scan_out[2]`` and the C0 expander passes.

Where each fix goes
~~~~~~~~~~~~~~~~~~~

A fix goes where the cause is: a spare at a partition's pin where the partition misses its budget, a spare in
the top where the top's own wire beyond the pin takes the far load over the limit, and both where both hold.
``flow/c1/<level>.edits`` names each net by its driver and the spares that go after it:

============================= ================================== =======================================
net                           cause (run 057)                    spares
============================= ================================== =======================================
bank ``scan_out[2]``          pin 106.1 ps against 103.2         ``spare_000_inv_0``, ``spare_000_inv_1``
u_bank_1 ``scan_out[4]``      top's 68 um to ``place1759``       top ``spare_003_buf``, 6 um from the pin
u_bank_3 ``scan_out[2]``      top's 49 um to ``place2609``       top ``spare_005_buf``, 15 um from the pin
============================= ================================== =======================================

Only the edited nets and the spare clusters' tie nets are routed again, in a scratch design from the DEF in
which every other net is a special net of fixed shapes, and the new wires are copied back into the edited
database (``flow/c1/eco_route.tcl``). The stock incremental router, tried on the same bank edit, moved 255 other
nets, 111 of them clock nets. ``make c1-<level>-wires`` lists every net and layer that differs from C0.

Masks
~~~~~

Every layer that the ECO changes is a mask, so the routing keeps to the layers that change anyway where that
serves, and the rest stand in ``[frozen]``:

- bank: M1 to M6 and V1 to V5 change. The spares' pins are on M1 and the port's on M4, and held under M4 or M5
  the router took the new net to the pin a longer way, which then missed its budget (104.9 and 114.6 ps).
- top: M1 to M5 and V1 to V4 change, held under M5 since the old routes of the two edited nets reach M5 and V4
  (shapes removed only). M6 to M9 and V5 to V8, the power grid's among them, are held.
- expander: unchanged, every layer held.

Release plan
~~~~~~~~~~~~

C1 is built on C0's databases, so a release from a clean checkout builds C0 first. ``make signoff C1=1 KEEP=1``
compares each rebuilt A0, B0 and C0 level with release 1.2 (``runs/release-1.2.manifest``) and keeps run 056's
sign-off of a revision equal to it at every level, so that only C1 is signed off in the run. The critical chain
is the C0 bank's build, the C0 top's, the C1 top's and the C1 top's sign-off and release runs, 272 minutes by the
dry run.

D0 stepping
-----------

Six faults of the function were found on the built design, and the eased hold check of ``shift`` between the two
clocks with them (design review findings F to L). Each mend changes RTL or constraints, so D0 is a base-layer
stepping built from synthesis, and every level is laid out again. The released steppings keep these faults as
errata.

D0 is built by C0's rules: the fine clock gates, spare cells after global placement, the gated branches and the
top's registers balanced, delay cells for hold and the trim ECO before finishing, with B0's outline and C0's pin
lists. Its constraints are B0's, and each partition takes C1's port budgets from the top's context, so that the
flow sizes the drivers of the banks' ``scan_out`` pins for the top's wire from the start. The expander's two
statistics outputs are gone, and their places in the pin list stay empty. The targets, power goals included, are
C0's.

After the trim, D0 runs the trim's script once more on the trim's routed result, timed on that result's own
extraction (touch-up, ``flow/d0.mk``). The trim repairs hold and slew on estimates for the nets that it edits,
and its routing can lengthen them: the first D0 expander lost 6.5 ps of hold to it, on a scan path into a register
whose clock net the trim had buffered (+3.0 ps in the trim, -3.5 ps in sign-off at FF), and the first D0 bank's
trim routed a lookup net of 27 loads from a BUFx10 out to 144.4 ps at its far loads, over the 110 ps limit, which a
larger driver can't mend (run 060). The touch-up therefore gives the far loads of such a net a second driver
first (``flow/d0/touchup_edits.tcl``): a copy of a buffer or inverter driver fed from its own input, so that the
path gains no stage, since a buffer in series cost the lookup's tag compare 7.6 ps of setup (run 061).

The SDC holds every pin of a clock network to 80 ps, tree buffer inputs included. The timer's slew report judges
clock pins by the design limit of 110 ps instead, and the clock steps of the ECO and the trim read only register
clock pins, so neither the flow nor sign-off saw that two nets of the D0 bank's tree reached 85.4 ps at SS (run
063): a BUFx10 that drives 18 tree buffers, five of them wide-leaf buffers that the tree stage adds, and a
``pipe_clk`` net that runs 90 um to one wide-leaf buffer. The D0 bank's trim therefore traces the clock network from
its port after C0's edits and mends each net with a pin over 72.8 ps at SS, the limit less the 9% slew margin
(``flow/d0/trim_edits_bank.tcl``). A net whose far loads read more than 20 ps over its driver gets a copy of the
driver at their centre, as at the top, and any other has its driver raised, at most three sizes and up to
BUFx16f. The faster trunk moves the mean clock arrival of the port registers earlier, and with it alone the
drain's port registers on one leaf of the ungated tree read 62.9 ps after that mean in sign-off, over its 62.5 ps
port skew limit. The trim therefore also raises the leaf driver of any port register more than 58.5 ps after the
mean, at most twice. The edits belong in the trim, ahead of the touch-up's extraction: made in the touch-up they
cost 1.6 ps of hold at FF, because the ``pipe_clk`` branch that lost its far load came out faster when routed than
its estimate. On the bank of run 064 flat timing reads no clock pin at 72 ps or more at SS, and sign-off passes.
In flat timing of the whole D0 hierarchy the worst clock pin is 78.93 ps at SS, a leaf buffer input in the
expander, whose flow has no such step; no pin of a bank's or the top's clock network reaches 72 ps (run 065).

The D0 expander's trim judges register clock pins at 60 ps at SS, the sign-off limit at TT, in place of the ECO
stage's 70 ps (``flow/d0/trim_edits_expander.tcl``), and C0's long-wire step then gives the far registers of a leaf
over it a BUFx12 at their centre. The 70 ps stands for about 55 ps at TT only where a driver's own delay sets the
slew. On run 068's layout the leaf of lane-buffer slot 1 stood 40 um from its 17 registers, and sign-off read 12
of them at up to 64.3 ps at TT and 67.9 ps at SS, since a wire's slew hardly falls from SS to TT. A copy of the
leaf driver made in the touch-up instead, as at the top, mended the slew but was timed on estimates and left hold
at -7.6 ps at FF in sign-off (run 069), so the edit is made in the trim, as the bank's are.

Hold between the clocks in shift
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``shift`` both clock ports take one shift clock in phase, so a capture pulse times a path from a ``clk_ahb``
register into a ``clk_core`` register as a path within one clock. The top's ``clk_ahb`` tree is short and its
``clk_core`` registers sit at the hierarchy's mean: at FF the ``clk_ahb`` registers arrive at 105.3 to 118.0 ps
and the ``clk_core`` registers at 298.5 to 331.4 ps (A0, run 032). Each of these paths would need some 190 ps of
hold delay, which the top's hold-buffer share cannot carry (7.23% in C0 against the limit of 8%). D0 instead
balances the ``clk_ahb`` registers to ``clk_core``'s mean as the top's clock tree is built and again in its ECO
stage (``BALANCE_FOLLOW``), which adds a chain of clock buffers ahead of the ``clk_ahb`` tree. The tree builder
hangs two cells on the ``clk_ahb`` port, and the balance gains delay at a root only below a single cell, so the
flow first puts one buffer at the port's pin (``flow/c0/cts_top.tcl``). The port budgets of the AHB-Lite port count from the mean arrival of its
own registers, so they do not move. Repair then meets the remaining hold across the two clocks like any other,
since the flow's constraints keep those checks and waive them only in ``func``. In the D0 top the ``clk_ahb``
registers arrive at a mean of 568.1 ps at SS against 592.9 ps for ``clk_core`` (run 065), and hold in ``shift`` is met. The
paths from ``clk_core`` registers into the ``clk_ahb`` registers, which the early ``clk_ahb`` tree held for free,
then need hold buffers too (about 150), and the top's hold-buffer share rose to 8.21%, over the 8% target
(run 061). With the top's scan chains ordered by leaf net (below) it is 4.98% (run 065), and the hold between the clocks in
``shift`` is still kept and met (run 065).

Replay join
~~~~~~~~~~~

D0 also mends design review finding L. A waiting operation that reaches the head of its bank's conflict queue
combines into its entry (a join) while the entry is live with its class and not full, and otherwise replays into
the entry once it has drained, as before. A join never goes into the drain-order head, so a hot head still drains
(finding 4). While a join waits for its entry to leave the head, a sample that hits the entry waits at the
bank's input, so that no later sample of the address can queue behind the waiting ones, and every other sample is
taken as usual. The hold needs the sample's match, which comes late in the lookup, and it gates only the conflict
push, beside the hit that the push already waits for. A fresh replay or a join that can issue takes the cycle from
the sample, as any replay did before. The join reads the entry's count through the combine's count select, which
takes the replay's entry while a replay can issue.

With ``l2_ready`` high a sample that misses leaves from the pipeline, as it does on an idle bank, unless the
drain sends a word in that cycle, which the output register can't take beside it, or the drain-order head holds
the sample's address, which the sample must not overtake; then it takes an entry behind the head. After a block
the drain order therefore empties once the entries left from the block have drained. Before this rule a sample
took an entry whenever the order was not empty, so the order never emptied while traffic lasted, and with words
hit in turn every sample needed the read port, as a combine or as a drain, and none was spare. The head's tag
compare is one more AND-OR beside the match.

Words hit four or five apart keep an entry each behind the head, since each head's word comes back before the
head drains. Their combines would read the RAM in every cycle, so stage W's last two writes are kept after it
with their entry numbers (two 32-bit values and 12 flops), and a combine that finds its entry among the five
writes in flight or kept takes the youngest value and leaves the port to the drain. A wait of such a sample for
the head, tried first, broke three words in turn with a new word every 13th sample after a 40-cycle block
(17,332 samples in 20,000 cycles), since entries taken in drain cycles then renewed the waits.

The operand RAM has one read port. A combine in stage R whose entry value comes from a write in flight (stages C1,
C2 or W) or from one of the two kept after W does not read the RAM. One that does read it takes the port from an eligible drain-order head while the
head has spent fewer port-able cycles than the drain holds credits, and otherwise holds the lookup while the drain
reads. The drain holds up to 16 credits, and each drain adds four less the port-able cycles its head waited, so a
head that never yields uses at most its own five cycles and returns the rest. A head therefore waits at most 16
port-able cycles, and a run of n heads spends at most 5n + 12, which keeps every entry within its drain bound of
6 x ``PENDING_ENTRIES`` cycles. The credit and tenure counters are 10 flops beside the drain order, and the yield
adds one gate to the drain decision on its early side, since the combine's need of the RAM comes from registers.

The first form of the join, which could take the drain-order head while the port was blocked, added 1,427 cells
to the lookup in synthesis (12,643 to 14,070), about 500 of them for ``l2_ready`` in its select, which the join
now leaves out. With it the bank's global route overflowed by 339, all on the horizontal layers, in one band across
the lookup over the operand RAM, where the 64 entry gates sit and their gated trees cross (run 062). The bank's
tree therefore takes no non-default rule, and its global route keeps no tracks of M4 to M6 back and 45% of M2
(``flow/cpa_bank/route_pre.tcl``), against 15% and 50% in the flow. On the current RTL the bank's global route
then clears in 2 extra iterations, and its routing, the ECO stage's fresh routing included, ends without
violations (run 063).

Lane buffer and rate RAM write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

D0's lane buffer holds eight requests (``LANE_REQUESTS``) and frees each, in any order, once every bank lane has
taken its samples and no lane still picks from it. Each lane keeps a queue of up to four sample masks
(``LANE_QUEUE``) with their slot numbers in request order, so the samples of one bank keep their order. A request
leaves the rate register when a slot is free and no lane's queue is full, also when it has no samples for the full
lane, so that the leave does not wait for the masks. A lane with an empty queue takes a new request's mask as the
slot is written, so an idle unit's latency stays at 11 cycles. With four requests freed in order, a request whose
four samples fall in one bank held the head for its four picks while the three behind it filled the other slots,
and 1x4 pixels with anchors in turn ran at 3.2 samples a cycle (1,250 cycles for 1,000 requests). In C0's fine
clock gates each of the eight slots and each queue entry has its own gate, which opens only on its write.

The expander then holds 20,260 cells in synthesis, and its placed cells fill 60.8% of B0's free core. The rate
RAMs stand flush with its west edge with their pins east, so that the rate stage sends the lane masks and the
slot fields east to the lane buffer and the lanes without passing a RAM. The global route holds back 45% of M2
and none of M4 to M6 (``flow/cpa_expander/route_pre.tcl``), and the detailed route ends clean after nine
iterations (run 068).

The rate RAMs' write is gated by the expander's ``rst_core_n`` pin, not by its registered reset. The ingress can
take a request at the first edge after the reset falls, and that request reaches the rate register an edge before
the registered reset, so a RATE request taken then wrote its word, although the interface discards it.

Top flow
~~~~~~~~

Run 061's top missed three targets, and the top's flow takes three changes for them:

- Partition views. ``write_timing_model`` gives each output the late clock-to-output, from the pins' largest
  capacitances and slews, while the top reads the fast view for hold. At ``l2_data[7]`` the late arrival at FF is
  269.4 ps and the early one 260.2 ps without derates, and flat timing read hold into the top register behind it
  7.0 ps worse than the top's sign-off through the view (-0.8 against +6.2 ps). The fast view's clock-to-output
  tables now drop by each output's late-to-early gap, 7 to 11 ps (``flow/common/views.tcl``).
- Partition outputs. The placer buffered ``u_bank_3``'s ``scan_out[7]`` toward its far load, and the top's first
  buffer on it stood 70 um from the pin, where flat timing read 117.4 ps at SS. After the tree, every partition
  output with a load 30 um or more from its pin gets a BUFx4 just outside the partition that takes all its loads
  (32 outputs on run 061's placement).
- Scan order. The chains are cut by placement before the tree exists, so consecutive flops often sit on different
  leaf nets, and 436 of the top's 1,314 hold buffers sat on egress scan inputs. After the tree each top chain
  keeps its flops and its ends and takes its inner flops leaf net by leaf net. On run 061's placement the leaf
  changes along the five chains fell from 987 to 302, and the tree stage's hold repair inserted 531 buffers
  (57.2 um2) instead of 980 (103.0 um2), or 558 with the new fast views.

On the top of run 065 the hold buffers cover 4.98% of the top's cell area (8.21% in run 061), and flat timing
reads the bank outputs' hold and the transitions within their limits. The top of run 063 also needed two edits in
its touch-up (``flow/d0/touchup_edits_top.tcl``), which stay in the flow; in run 065 the first copied no driver
and the second delayed one port, ``ahb_haddr[10]``:

- Clock leaves. The placer left the leaf driver of the reset synchronizers and the statistics take registers
  80 um from eight of its nine sinks, and at the largest size that the ECO stage raises it to it still gave them
  63.8 ps at TT (limit 60). The wire sets that slew, and it hardly falls from SS to TT, so the ECO's 70 ps at SS
  lets it pass. The touch-up gives such sinks a copy of their driver at their centre.
- Input ports. Flat timing read the hold of ``req_valid`` into the ingress 3.8 ps worse at FF than the top's
  sign-off (-1.0 against +2.8 ps), and each input port whose paths hold by less than 10 ps now gets a delay
  buffer after its pin in the touch-up, as in the ECO stage.
