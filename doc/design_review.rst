Design review
=============

The plan was reviewed twice, first against the specification before design work and then on the plan alone.
Each finding below is a failing case worked through the plan, with its fix and the test or run that covers it.
Findings made later on the built design follow, each with the run that shows it.
Bench runs are named as in Verification, section Runs, and bank protocol properties as in the notes titled Bank
protocol: model checking notes.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Two integer adds to one address one cycle apart on an idle port. The drain takes the new entry from the
       pipeline while the second add hits it, so the second add lands in a freed row or the first is sent twice.
     - serious
     - L masks the drain-order head in every cycle in which the port can take a word, known early from
       registered state, so the second add allocates a new entry.
     - pipeline model property; bench run ``ordering`` (back-to-back pairs of every class on an idle port)
   * - 2
     - A new entry allocated while the egress is full becomes eligible before its operand reaches the RAM at W,
       and the drain reads a stale row.
     - serious
     - Entries are eligible only with no write in flight (a count since the second review). A new entry on an
       idle port leaves from the pipeline instead.
     - pipeline model property; bench run ``ordering`` (``l2_ready`` released one to four cycles after a miss)
   * - 3
     - Expander lanes tied to one request halve throughput: a 2x2 pixel at one sample puts two samples on each
       of two banks.
     - serious
     - A lane buffer of eight requests, each freed once every bank lane has finished it, in any order, and a
       queue of four requests' sample masks for each bank lane (D0; A0 to C1 hold four requests and free them
       in order, so requests whose samples fall in one bank run at 3.2 a cycle).
     - bench run ``workload`` (figure ``sample_ops_per_kcycle``); regression runs ``one_bank_requests``,
       ``one_bank_random_anchors`` and ``square_random_anchors``
   * - 4
     - One read port for hits and drains: after a long L2 stall a hot stream wins the port every cycle and
       nothing drains.
     - serious
     - A combine that must read the RAM takes the port from the drain only on the drain's credits, so a head
       waits at most 16 cycles with the port able; otherwise the drain has the port and the input stalls that
       cycle. While the port can take a word, the drain-order head takes no combine and, without waiters, leaves
       the match (finding F).
     - message model deadlock check; pipeline model property; bench run ``ordering`` (stall, then hot stream,
       drain bound); bank unit bench (head wait of at most 16 cycles with ``l2_ready`` high)
   * - 5
     - A registered ``l2_ready`` cannot move one operation a cycle without loss, duplication or reorder.
     - serious
     - ``l2_ready`` drives the egress output register's load enable directly. The ingress is a two-entry buffer
       so that ``req_ready`` comes from a flop.
     - bench runs ``random`` (random ready patterns); port timing at sign-off (run 030)
   * - 6
     - Four 128x64 footprint RAMs (134.4 um in a column) do not fit beside the banks above the AHB region.
     - serious
     - The expander runs the full height. The AHB slave, registers, crossings and reset synchronizers move to a
       south strip.
     - floorplan check script (macro heights against their banks); first placements (runs 001 and 007)
   * - 7
     - With a scan flop as the reset synchronizer's second stage, reset falls one edge late and requests taken
       meanwhile are dropped. Registers behind a write-enabled clock gate never clock in their reset values.
     - moderate
     - Both synchronizer stages are asynchronous-clear flops outside the chains, bypassed by ``test_mode``. The
       reset is ORed into every clock gate's enable. (Port gating was changed again by case D below.)
     - bench runs ``reset_*``; four-state reset simulation (``make xreset``, with its bad input in CI, and in
       ``make signoff``)
   * - 8
     - Back-to-back FP32 adds of 3.0e38, 3.0e38 and -3.0e38 give 3.0e38 from the unrounded loop, where serial
       order gives +inf.
     - moderate
     - Sticky overflow, infinity and NaN flags beside the unrounded sum, applied at rounding.
     - combine unit test; bench run ``fp``
   * - 9
     - With ``l2_ready`` low for 2,000 cycles and an add to one address every cycle, the combine count wraps.
     - moderate
     - A hit on an entry whose count is full is treated as a hit on an entry with waiters. The count has the
       same width in the RAM and at the port.
     - bench run ``ordering`` (count of 1,023)
   * - 10
     - The 28 um conflict RAM in a 32 um bank leaves 4 um, against the rule of an edge or a 10 um channel.
     - moderate
     - The RAM sits flush to the bank's south edge with a band of rows above it, so a bank is at least 36 um tall.
     - floorplan check script; first bank placement (run 002)
   * - 11
     - The short paths are flop-to-macro inputs (50 ps of macro hold against 25 to 35 ps of clock-to-output at
       FF), not macro-to-flop, and their hold cells were not counted.
     - moderate
     - The plan names the flop-to-macro inputs and counts their hold cells from the first routed run. Delay
       cells and the SRAMs' place on the clock tree keep the count down.
     - own target check of the hold-buffer share at each level, A0 (run 030) and B0 (runs 041, 042 and 044)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - A
     - With one write-pending bit, a second combine sets the bit again and the first write clears it while the
       second is still in C1. The drain then sends the first value and frees the entry, and the second write
       lands in a freed row. A write of an operation that left from the pipeline can also clear the bit of the
       entry's next owner.
     - serious
     - A count of writes in flight for each entry. An entry drains from the RAM, or is allocated again, only at
       a count of zero.
     - pipeline model property; bench run ``ordering`` (case A)
   * - B
     - The drain takes an entry that has a waiting STORE 5 while a new STORE 9 to the same address is in L.
       Masked, STORE 9 allocates a new entry and leaves before STORE 5, so memory ends at 5 and two entries
       carry one tag.
     - serious
     - The drain-order head is masked only when its waiter count is zero. Otherwise the sample counts as a hit
       on an entry with waiters and joins the conflict queue.
     - pipeline model property; bench run ``ordering`` (case B)
   * - C
     - After a core-only reset the core copy of the configuration returns to reset values while the AHB
       registers still read the programmed ones, and a write during the core reset is lost.
     - serious
     - When the core reset ends, the whole configuration is copied again from the registers, and ``req_ready``
       stays low until it has landed. Both handshakes idle while either side is in reset.
     - bench runs ``reset_core`` and ``reset_both``
   * - D
     - The asynchronous assertion of the synchronized reset reaches ``l2_valid``, ``req_ready`` and clock-gate
       enables anywhere in the cycle, so the running L2 slice can see a partial transfer and a gate can pass a
       runt pulse.
     - serious
     - Two plain flops follow the synchronizer in each domain. Only the second one's output gates ports and
       clock gates and drives synchronous resets and the partition reset pins.
     - bench runs ``reset_*``, whose port checker fails an output that changes between clock edges; crossing
       check at sign-off; four-state reset simulation (``make xreset``), where the egress without the reset
       of its output valid flop leaves ``l2_valid`` at X and fails

Findings on the built design
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - E
     - A partition output driven from far inside the partition. The bank's scan chains end in buffers 46 to 64
       um from their pins, and that wire and the top's 45 to 88 um beyond the pin take the far load over the
       transition limit in every revision (C0: ``u_bank_3/scan_out[2]`` at 132.0 ps against 110, run 057). The
       bank's budget of 10 fF at the pin and the view, which gives the top the transition at the driver rather
       than at the pin, hide it from every level's own sign-off.
     - serious
     - Port budgets from the top's context (load, and a pin transition that leaves room for the top's wire), and
       in C1 spare cells at the pins of the two nets over the limit.
     - flat timing with transitions judged in C1 (``--require-met``); sign-off electrical under the C1 budgets,
       which fails the C0 bank on ``scan_out[2]`` (run 057); ``make c1-budgets-check``
   * - F
     - Ten ADDs to one address, one a cycle, while ``l2_ready`` toggles every cycle. With the port able, the
       drain-order head takes no combine, and while its first operation is in flight it cannot drain and is
       not masked, so the next ADD waits in the conflict queue. The entry then has a waiter, every later ADD
       on the address queues behind it, and waiting samples never combine. In the bank unit bench 2,000 such
       ADDs with ``l2_ready`` high in a random half of the cycles put 1,998 in the conflict queue and took
       13,549 cycles.
     - serious
     - In every cycle in which the port can take a word, a head without waiters leaves the match and keeps its
       content until the drain. A sample of its address allocates a new entry behind it, where later samples
       combine, and the head still drains as finding 4 requires. A sample enters the conflict queue only for
       another class, waiting operations or a full count.
     - bank unit bench (toggling port, busy port stream, the head rule's model traces); lookup assertion on
       every conflict-queue entry; property ``conflict_cause`` of both models, which the earlier rule fails
   * - G
     - A word write of ``SAMPLE_CONFIG`` (``SPP_LOG2`` 1 to 2) while ADD requests at y = 9, x = 100, 101, ...
       are accepted one a cycle. Each expander stage read the core copy of the configuration live, so the
       request at x = 103 wrote four samples with the column shift of ``SPP_LOG2`` 1, two of them into the words
       of the pixel at x = 104. A pitch written mid-traffic mixed the old anchor row with the new row step.
     - serious
     - Each request takes the whole configuration at the expander's input register and carries it through the
       row sum, the coverage expansion and the lane-buffer slots (pitch and three times the pitch); the lane
       pick selects among the slot's copies. The expander gains 218 flops and loses 18, and no stage.
     - expander unit bench (copies landing with every stage occupied); regression runs ``config_spp``,
       ``config_pitch`` and ``config_reset``
   * - H
     - One-sample requests to a blocked bank until the request port stops. The two requests held in the top's
       ingress were counted only when the expander took them, so ``STAT_REQUESTS`` and ``STAT_RATE_WRITES``
       stayed 2 short of the requests accepted at the port for as long as the stall lasted.
     - minor
     - Both counts pulse at the ingress push, the request port's handshake.
     - statistics unit bench; regression runs ``statistics_stall`` and ``statistics_stall_rate``
   * - I
     - Three FADD samples chained into one entry: -FLT_MAX, -2^103, +2^127. The held sum rounds to -2^128, but
       the overflow test compared it with 2^128 and took a negative sum through its ones' complement, so the L2
       operand was 0xFEFFFFFF instead of -inf. -2^127, -2^127, +2^127 ended on -2^127.
     - serious
     - The test flags every held magnitude that rounds to 2^128, for both signs, on the C2 register beside the
       loop. The interface states the result where the held sum and the serial partial sums fall on different
       sides of the threshold.
     - combine unit bench (threshold cases of both signs, 4,000 random chains near the threshold); regression
       runs ``fadd_threshold`` and ``fadd_double``
   * - J
     - A word write to ``SURFACE_PITCH`` whose address phase ends at the second, third or fourth ``clk_ahb``
       edge after ``rst_ahb_n`` rises. The decode was gated by the retimed reset while ``ahb_hreadyout`` was
       tied high, so the write was answered OKAY and lost.
     - serious
     - ``ahb_hreadyout`` comes from a flop that ``rst_ahb_n`` sets, and falls for a transfer whose data phase
       meets the retimed reset; the transfer completes once the register domain is out of reset.
     - top units bench (writes ending at edges 2 to 5 after a 40 ns reset); regression run ``ahb_reset_write``
   * - K
     - Scan capture at the shift frequency with both clock ports on one shift clock. The cross-domain hold
       exceptions stood outside the mode branches, so shift timed no hold from ``clk_ahb`` registers into
       ``clk_core`` registers. ``u_config_xfer/shadow_q`` (``clk_ahb``, insertion at most 118.0 ps at FF) feeds
       ``config_q``, whose clock arrives no earlier than 298.5 ps (A0, run 032), so a short path between them
       misses hold at FF by most of the 180 ps between the trees.
     - serious
     - The hold exceptions apply in ``func`` alone; the flow keeps the same-edge check of shift, and D0 balances
       the top's ``clk_ahb`` registers to ``clk_core``'s mean so that repair meets it at FF.
     - sign-off timing in ``shift`` at FF and flat timing in ``shift`` of D0, both met on every path between the
       clocks (run 061); A0 to C1 keep it as an erratum

Review of the D0 changes
------------------------

The D0 changes to the expander's configuration, the bank's head rule, the statistics and the AHB-Lite slave
were reviewed as the plan was, from the requirements and the design documents alone, by reviewers who had no
part in them. Four faults were shown:

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - L
     - 2,000 ADDs to one address, one a cycle, ``l2_ready`` low until cycle 1,100. The entry's count fills at
       1,023 and the next ADD queues; from then on every ADD of the address meets an entry with waiters and
       queues, and replays, which never combine, leave one operation of count 1 every few cycles while the
       stream lasts. A STORE among ADDs starts the same. The interface's cost of one more cycle a replay does
       not hold on one address.
     - serious
     - In D0 a replay combines into its entry while the entry is live with its class and not full, never into
       the drain-order head (finding 4). While a replay waits for its entry to leave the head, only samples
       that hit that entry wait at the bank's input, and the bank takes every other sample as before. Later
       samples of the address therefore queue no longer than the samples already waiting, and combine again
       once those have left. On a hot address the entry heads the drain order, so each waiting operation
       still leaves on its own, about six cycles apart, as the interface states.
     - regression runs ``combine_store`` and ``combine_full_count``, which the earlier rule fails, and
       ``join_wait_other_address``, which a stall of every sample fails; property ``join_progress`` of both
       models, which the earlier rule fails (switch ``REPLAY_NEVER_JOINS``), and switches for a join into the
       drain-order head, of another class or into a full entry; bank unit bench (the switches' traces)
   * - M
     - A read of ``STAT_REQUESTS`` that completes at the sixth ``clk_ahb`` edge after a register reset returns 0
       while the core has counted 500, which "at most 16 cycles old" did not allow.
     - minor
     - The interface states that the statistic registers read 0 after a register reset until the first
       snapshot after it.
     - none
   * - N
     - The interface said that only word writes set ``STATUS[1]``, but the release of a register reset starts a
       copy of the reset values, which ``STATUS[1]`` also shows.
     - minor
     - The sentence names the register reset.
     - regression run ``config_reset`` waits on ``STATUS[1]`` after the release
   * - O
     - ``rst_ahb_n`` falls again while a transfer waits after a register reset. The flop that drives
       ``ahb_hreadyout`` is set at once, so the output rises between clock edges, where finding D had kept the
       other ports to clock edges.
     - minor
     - None. ``rst_ahb_n`` is the AHB-Lite bus reset, asserted asynchronously for every master and slave on the
       bus, so the transfer is abandoned by all of them, and HREADYOUT high is what AHB-Lite asks during reset.
     - top units bench (HREADYOUT high during the reset)
