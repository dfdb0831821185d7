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
``cfg_surface_base[29:0]``       in    static configuration
``cfg_surface_pitch[15:0]``      in    static configuration
``cfg_spp_log2[1:0]``            in    static configuration, 3 acts as 2
``cfg_tile_shift[2:0]``          in    static configuration
``smp0_valid`` .. ``smp3_valid`` out   sample word valid for bank k
``smp0_data[63:0]`` ..           out   sample word for bank k
``smp0_credit`` .. ``smp3_credit`` in  one pulse a sample that bank k has taken from its input FIFO
``stat_request``                 out   one pulse a request accepted
``stat_rate_write``              out   one pulse a RATE request accepted
``scan_en``, ``test_mode``       in    test controls
``scan_in[7:0]``, ``scan_out[7:0]`` in, out scan chains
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
``scan_in[7:0]``, ``scan_out[7:0]`` in, out scan chains
================================ ===== ===========================================================

The expander may send a sample to bank k in any cycle in which it holds a credit for k. It starts with 8 credits
a bank, which equals the depth of the bank's input FIFO. The bank's ``l2_valid`` and ``l2_data`` come from its
drain register, and a word is taken at an edge where ``l2_valid`` and ``l2_ready`` are both high.

Scan chains are numbered at the top as ``scan_in[8k+7:8k]`` for bank k, ``scan_in[39:32]`` for the expander,
``scan_in[43:40]`` for the top's core domain and ``scan_in[44]`` for its register domain.
