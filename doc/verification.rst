Verification
============

The top-level testbench (``cpa_tb``) drives ``cpa_top`` at its ports only and checks every L2 operation against
a transaction-level reference model written from the interface specification. The model is the package
``cpa_ref_pkg`` and holds the request decode, the tile index and rate table with its in-band writes, coverage
expansion and sample addresses, the fold rules of every opcode with an FP32 serial fold of its own, the FADD
bound, the L2 parity rule and the statistics. A port checker (``cpa_tb_protocol``) watches the handshakes and
the reset behaviour of the outputs. The bench is built with Verilator (``--binary --timing``) and runs from the
project root, one run a plusargs entry.

How the bench checks
--------------------

Each accepted request is expanded by the model into its sample operations, which are appended to one queue a
word address in arrival order. Each L2 operation taken by a slice pops ``count`` entries from the head of its
address's queue. The check fails unless all of them have the L2 word's opcode, the operand is the fold of
theirs, the address belongs to the slice and the parity is right. At the end of a run every queue must be
empty. Loss, duplication, reordering and combining across classes all show up as a mismatch at the head of a
queue.

We sample the ports 1 ps before each ``clk_core`` edge and drive the inputs 1 ps after it, so the bench sees the
handshakes exactly as the design does. The port checker also samples mid-cycle, which shows an output that
follows an input inside a cycle.

=============================== =================================================================================
check                           rule
=============================== =================================================================================
fold                            integer, logic, STORE, FMIN and FMAX folds are exact
FADD, count 1 or 2              bit-exact (the operand unchanged, or one combine rounded to nearest even)
FADD, count 3 or more           within 2c ulp of M, or 2c x 2^-126, of the serial fold; NaN, infinities and
                                their signs as the serial fold; never a denormal
FADD near overflow              a fold with an exact partial sum within the bound of 2^128 - 2^103 may end at
                                infinity or the largest finite value, so only its encoding is checked
port protocol                   offered words hold until taken, outputs change only at edges, ``req_ready`` and
                                ``l2_valid`` low once the second core edge of a core reset has passed,
                                ``ahb_hreadyout`` high at every edge but those of the first 8 ``clk_ahb``
                                cycles after ``rst_ahb_n`` rises, ``ahb_hresp`` OKAY at every edge
statistics                      read once the traffic has stopped: ``STAT_REQUESTS``, ``STAT_RATE_WRITES`` and
                                ``STAT_L2_OPS`` exact, ``STAT_COMBINES`` equal to the sum of count - 1 over the
                                L2 operations, ``STAT_CONFLICTS`` at least the number of operations that had to
                                wait (zero where no address is hit twice)
statistics during traffic       never decrease and never exceed the counts seen at the ports
registers                       ID, read-back of the configuration, narrow and read-only writes ignored,
                                unmapped reads 0, STATUS[1] set by a write and clear within 16 clk_ahb cycles
watchdog                        a run fails after 20,000 cycles without progress while work is outstanding, and
                                at a time limit
=============================== =================================================================================

Runs
----

=============================== =================================================================================
run                             what it covers
=============================== =================================================================================
``+test=workload +seed=1``      the sustained workload with ``l2_ready`` high and no address used twice. It prints
                                ``FIGURE sample_ops_per_kcycle`` and ``FIGURE latency_cycles``
``+test=random +seed=1``        random traffic over every opcode, RATE and reserved codes, anchors near the top of
                                the coordinate range, random configurations written while idle, random and bursty
                                ``l2_ready``, register traffic beside the requests
``+test=conflict +seed=2``      hot addresses with two or three classes, class conflicts and replays, full tables
                                and conflict queues under bursty ``l2_ready``
``+test=stall +seed=3``         as ``random`` with ``l2_ready`` stalls of 100 to 700 cycles
``+test=fp +seed=4``            directed FP32 cases, random FADD, FMIN and FMAX chains, blocked and free-running,
                                and integer MIN and MAX folds of close operands on every slice
``+test=ordering +seed=5``      the directed cases of the design review, the model counterexamples and a full
                                table on every slice (below)
``+test=reset_core +seed=6``    core reset alone: in traffic, at 40 ns from a random start, over each core
                                cycle of a configuration transfer, and with a waiter on every entry of every
                                slice, followed by the full-table case
``+test=reset_ahb +seed=7``     register reset alone, the same three parts
``+test=reset_both +seed=8``    both resets together, the same three parts
=============================== =================================================================================

Three of the twelve run slots are free. The nine runs take about 9 s together on the RTL at the default period,
measured one after the other on a local Verilator build of the bench.

Workload
~~~~~~~~

The workload uses ``SPP_LOG2`` = 2, a pitch of 4,096 words and a surface base that is a multiple of four, so
sample ``s`` of every pixel goes to slice ``s``. The tile rate is set by tile column, and each kind of coarse
pixel walks its own anchors, so no address is used twice and no class can conflict. One group of five requests
is:

- a 2x2 coarse pixel with full coverage (16 samples, four a slice);
- a 1x1 pixel with full coverage (four samples, one a slice);
- a 2x2 coarse pixel at one sample of each pixel (four samples on one slice);
- a 1x2 coarse pixel with full coverage (eight samples, two a slice);
- a 1x2 coarse pixel at one sample of each pixel (two samples on one slice).

The single-slice requests rotate over the slices from group to group, so the slices stay balanced over four
groups, and a group averages 6.8 samples a request. The throughput figure counts the L2 words' count fields
between the 10% and 90% points of 12,000 requests. The latency figure is the worst of eight single requests sent
into an idle unit, counted in edges from the accepting edge to the edge at which a slice takes the first sample
operation.

Ordering cases
~~~~~~~~~~~~~~

The ordering run covers these cases, all checked by the scoreboard and some by a memory image built from the L2
operations of one address.

- Back-to-back operations on one address on an idle port, for every pair of the twelve classes and gaps of zero
  to two cycles (design review finding 1).
- A miss while the slice is blocked, with the port opened 0 to 20 cycles after the request and a second
  operation 0 to 4 cycles behind the first, for ADD, FADD and STORE (finding 2).
- A 300-cycle stall that fills the table with 32 addresses of one slice, then 600 operations on ten of them with
  ``l2_ready`` high. Every address must reach L2 within 6 x ``PENDING_ENTRIES`` cycles of the release. The gap
  between two L2 operations of one hot address is held to that bound plus 64 cycles for a full conflict queue
  and 16 for the pipeline (finding 4). The interface specification states only the first bound.
- ``l2_ready`` and ``req_valid`` at random over twelve hot addresses of every class (finding 5).
- 1,028 ADD operations, and then 1,028 FADD operations, on one address of a blocked slice. Exactly one L2
  operation with count 1,023 must appear, and the remaining operations must follow it (finding 9).
- Case A. With the port blocked, ADD 1 to an address and two cycles later ADD 2. The L2 must see ADD 3 with
  count 2, or ADD 1 then ADD 2. The opening of the port is swept over 24 cycles, so it meets the bank at every
  point of its pipeline.
- Case B. ADD 1 with STORE 5 waiting behind it, then STORE 9 as the drain takes the entry. The memory must end
  at 9. The port opening and the arrival of STORE 9 are swept.

- A full table on each slice in turn. With the port blocked, 32 addresses take every entry, and then each
  address gets two more ADD operations in turn with the others. Every address must reach L2 as exactly one
  operation with count 3.

Cases A and B are written as bank-level traces (one sample a cycle and an ``l2_ready`` pattern) and replayed by
the task ``replay_trace``. The task ``model_counterexamples`` holds them and the twelve counterexample traces
that the bank protocol models gave under the earlier head rule (Bank protocol: model checking notes, sections
Results and Decisions, R12). The traces of the later switches are replayed by the bank unit bench (Model
counterexamples, below).

Model counterexamples
~~~~~~~~~~~~~~~~~~~~~

Each trace is driven at the top ports as single-sample requests to two addresses A and B of one slice, with the
configuration of the ordering run (rate 1x4, pitch 0, coverage of one sample). The scoreboard checks every L2
operation, and the memory image of A and B must end at the value that the trace gives for a correct bank.

The timing comes from two fixed delays of the RTL:

- A request accepted at edge E reaches the bank's lookup in the cycle that starts at edge E + 7.
- The bank sees ``l2_ready`` one cycle after the slice drives it, and only once the egress is full. Three OR
  operations to other addresses of the slice are sent first to fill the egress, so the bank sees its port
  closed until the script opens it.

The pipeline traces then land on the bank in their own cycles. We checked this once with a copy of the bench
that printed the lookup, drain and stage W events of the bank (kept out of the repository, because the bench
must not reach inside the design). The allocations, combines, conflict-queue entries, drains and writes
matched every line of the six pipeline traces. The seventh, ``PIPE_DRAIN_FREES_ENTRY``, cannot be exact: after
the port opens for the cycle of the pipeline drain, the egress keeps it open for two more cycles. Its trace
ends with the stale write, which the ports never see, so we also replay it with a sample for B in cycle 1, 2
or 3, which takes the entry that the faulty rule frees early.

The message model has no clock, so its traces are laid out in cycles that keep the order of their messages.
Two fillers leave the port open for the first two samples, which leave through the pipeline, and their words
close it from cycle 3. The remaining samples follow in order, and the port opens in the cycle in which the
trace has its drain step, with the last sample of the trace in the lookup in that cycle where the trace needs
it.

Every trace is replayed three times, with the port opening at its cycle and one cycle either side, on rotating
slices.

The traces that the head rule added or changed, and those of the replay join and of the bank's input stalls, are
replayed by the bank's unit bench instead, at the bank's own ports, where a trace's cycles land exactly: a sample
is sent one cycle ahead of its lookup, and ``l2_ready`` follows the trace. These are:

- of the head rule, the pipeline traces of ``HEAD_QUEUES_SAME_CLASS`` (the same samples as ``NO_DRAIN_MASK``),
  ``SHORT_DRAIN_BOUND``, ``SHORT_HOT_BOUND``, ``BUGGY_MASK_WITH_WAITERS`` and ``HIT_WINS_READ_PORT``, and the
  message traces of ``HEAD_QUEUES_SAME_CLASS``, ``BUGGY_MASK_WITH_WAITERS`` and ``NO_DRAIN_MASK``;
- of the join, both models' traces of ``REPLAY_NEVER_JOINS``, ``JOIN_TAKES_HEAD``, ``JOIN_ANY_CLASS`` and
  ``JOIN_FULL_ENTRY``, the full-count traces stretched from the models' full count to 1,023;
- of the input stalls (run 063), both models' traces of ``JOIN_WAIT_HOLDS_ALL`` and ``SAMPLE_PASSES_WAITER``, the
  pipeline traces of ``FORWARD_CLAIMS_PORT`` and ``FORWARD_READS_RAM``, and the current pipeline trace of
  ``HIT_WINS_READ_PORT``;
- of the read-port credits, the pipeline traces of ``DRAIN_TAKES_PORT``, ``YIELD_KEEPS_TENURE`` and
  ``NO_CREDIT_CAP``, and the traces of ``HIT_WINS_READ_PORT``, ``SHORT_DRAIN_BOUND`` and ``FORWARD_CLAIMS_PORT``
  again from reset, so that they meet a full credit count, and the current traces of ``HIT_WINS_READ_PORT``,
  ``DRAIN_TAKES_PORT``, ``SHORT_DRAIN_BOUND`` and ``YIELD_KEEPS_TENURE``, which the kept writes changed;
- of the pipeline path, the pipeline traces of ``PIPE_ONLY_WHEN_EMPTY``, ``PIPE_WAITS_BEHIND_HEAD``,
  ``PIPE_PAST_HEAD`` and ``PIPE_WITH_DRAIN``, the message traces of ``PIPE_PAST_HEAD`` and of
  ``BUGGY_MASK_WITH_WAITERS`` with the head masked while its write is in flight, and the two samples of an earlier
  trace in which the second meets a head whose op is in R and takes an entry behind it;
- of the kept writes, the pipeline trace of ``NO_WRITE_HISTORY``.

The message traces are laid out in cycles as above but without fillers, since the bank sees ``l2_ready``
directly. Each replay checks every L2 word against the scoreboard, and the number of samples that entered the
conflict queue against the count that a correct bank gives for the trace (none for ``HEAD_QUEUES_SAME_CLASS``,
two for ``SHORT_DRAIN_BOUND``). The join and stall traces also check the number of L2 operations. The unit bench
also checks on all its traffic that the drain-order head waits at most 4 consecutive cycles with ``l2_ready``
high (``finding4_hot_entry_drains``).

Since run 063 a combine that takes its entry value from a write in flight no longer claims the operand RAM's
read port, so ``HIT_WINS_READ_PORT`` has a new trace whose combine reads the RAM. The unit bench replays both.
The earlier samples, whose combine now takes its value from stage C1, are also the start of the
``FORWARD_CLAIMS_PORT`` and ``FORWARD_READS_RAM`` traces. The locked top-level bench still replays the earlier
samples of ``HIT_WINS_READ_PORT`` (with the combine on B), so at the top ports that case is now a forwarded
combine, and the case of a combine that must read the RAM is covered by the unit bench alone.

The two ``JOIN_WAIT_HOLDS_ALL`` traces go on with six ADD operations to B while the port stays closed, so that
the two stall rules give different word counts. The ADDs combine into one entry, but under the earlier stall
they wait for the drain-order head, and the sixth meets its entry at the head with ``l2_ready`` high, which
splits B into two words. The message trace of ``REPLAY_NEVER_JOINS`` now expects three queued samples instead
of two. In cycle 10 of its layout the drain takes the B entry while the join is in stage R, taking its value
from C1. Under the earlier read-port stall the join was held there, so the last ADD waited a cycle and missed.
Now the lookup takes it in cycle 10, and it meets the STORE entry and queues.

The credit, pipeline-path and kept-write replays also count the samples that leave from the pipeline and the cycles
in which the lookup holds a sample. With the bank's current rule, which keeps the last two writes and has no wait
behind the head, the unit bench passes in both clock-gate variants (24,222 checks). Its
read-port check counts a combine's entry as written when the bench itself saw a write to it at W one or two cycles
back. On copies of that RTL made under ``build/bad_input`` the bench fails as follows:

================================================ ======================================================
copy                                             what fails
================================================ ======================================================
no kept writes (``r_same_d1``, ``r_same_d2`` 0)  the read-port check, 50 errors, among them the
                                                 ``NO_WRITE_HISTORY`` replay and six others
only the older kept write removed                the read-port check on random traffic, 21 errors; no
                                                 replay tells it
the lookup with the wait behind the head         ``PIPE_WAITS_BEHIND_HEAD``: 1 sample left from the
                                                 pipeline and 2 held cycles, where 0 and 0 are due
a drain that never yields the read port          the read-port check, 387 errors, among them the four
                                                 replays of the traces that the kept writes changed
================================================ ======================================================

On the RTL of run 063 the unit bench passed in both clock-gate variants (24,058 checks). The same bench was also
run on the RTL of run 062, before the mends, in both variants, and once on each of four scratch copies of the RTL
of run 063 with one wrong rule put back (the copies are not kept):

==================================== ====== ====== ============================ ===================================
trace                                queued L2 ops RTL of run 062               copy that fails it
==================================== ====== ====== ============================ ===================================
pipeline ``HIT_WINS_READ_PORT``, new 0      2      passes                       none was made
pipeline ``JOIN_WAIT_HOLDS_ALL``     2      4      fails, 5 L2 operations       earlier lookup stall: 5 operations
messages ``JOIN_WAIT_HOLDS_ALL``     2      6      fails, 7 L2 operations       earlier lookup stall: 7 operations
pipeline ``SAMPLE_PASSES_WAITER``    2      4      passes                       sample passes the waiter: 3
                                                                                operations, wrong operands
messages ``SAMPLE_PASSES_WAITER``    2      6      passes                       sample passes the waiter: 5
                                                                                operations, wrong operands
pipeline ``FORWARD_CLAIMS_PORT``     0      2      fails, 3 L2 operations       earlier read-port stall: 3
                                                                                operations
pipeline ``FORWARD_READS_RAM``       0      2      passes                       forwarding combine reads the RAM:
                                                                                operand 4 where 5 is expected
messages ``REPLAY_NEVER_JOINS``      3      6      fails, 2 queued              earlier read-port stall: 2 queued
==================================== ====== ====== ============================ ===================================

On the RTL of run 062 the bench fails these four checks and no other, in both variants. The copy in which a
sample passes the waiter also lacks the lookup's assertion that guards the rule. The copy in which a forwarding
combine reads the RAM also fails elsewhere in the bench (467 errors in all). The new ``HIT_WINS_READ_PORT``
trace was not seen to fail, since no copy gave the read port to the combine.

The join traces were checked in run 062, against the expected counts of that run. On the lookup from before the
join the two ``REPLAY_NEVER_JOINS`` traces failed (4 L2 operations instead of 3, and 7 instead of 6 with 3
conflicts instead of 2), and the other six passed, because that lookup never joins. In scratch copies of the
lookup of run 062 with one join hazard put back each (no head test, no class compare, no full-count test), both
traces of that hazard failed on their count of L2 operations (2 instead of 3 in the pipeline trace, 4 instead of
5 in the message trace), and the bench also failed on the head wait, on a word's opcode or on a word with count
0. Without the class compare the bench stopped before the message traces, so that message trace was run on its
own at the start of a scratch copy of the bench. These runs were not repeated in run 063, whose message trace
of ``REPLAY_NEVER_JOINS`` expects 3 queued samples.

Resets
~~~~~~

The reset runs check what the Resets section of the interface specification says each side sees:

- ``req_ready`` and ``l2_valid`` low once the second core edge of a core reset has passed. An L2 operation taken
  at the first or second edge is still checked, and a request taken there is discarded. The scoreboard clears its
  queues at the third edge.
- ``STATUS[0]`` set within four ``clk_ahb`` cycles of a core reset and clear within four of its release.
- Statistic registers held through a core reset, then counting from zero.
- ``req_ready`` rising within 8 ``clk_ahb`` plus 8 ``clk_core`` cycles of the fourth core edge after the release,
  and the requests after it using the register values, including a value written during the reset.
- During a register reset, every transfer answered OKAY with read data 0 and no write decoded. After it, the
  reset values in the registers and in the core once ``STATUS[1]`` clears, and the core's counts kept.
- A request offered from inside the reset onward, and back-to-back AHB reads whose first address phase falls in
  the first ``clk_ahb`` cycle after the release. A read after the release returns 0 (not yet decoded) or the ID,
  and once decoded it stays decoded.

Reset edges are placed at random picoseconds, never on a clock edge or a sampling point. The sweep asserts
each run's reset 0 to 71 core cycles after a configuration write, which covers the 16 ``clk_ahb`` cycles of the
transfer. Rate writes accepted shortly before a core reset may or may not have reached the RAM, so the bench
writes those tiles again before it uses them.

Reading of the specification
----------------------------

Where the interface specification leaves a choice, the bench takes this reading:

- A FADD with count 2 is one combine and must be rounded to nearest even, bit for bit. The 2c ulp bound is used
  from count 3.
- "2x2 and 1x2 coarse pixels at one sample" is read as coverage of one sample of each pixel at ``SPP_LOG2`` = 2.
  At ``SPP_LOG2`` = 0 a full-coverage 4x sample pixel cannot be expressed.
- ``STAT_CONFLICTS`` is checked only as a lower bound, except in the workload, where no address is hit twice and
  it must stay 0. The specification counts each queued sample once.
- The configuration registers are written only within their fields. The bits outside them read 0, which the
  bench does not check.
- After both resets together only the watchdog bounds ``req_ready``, not the bound that the specification
  gives from the later of the two releases.
- After a register reset, the configuration that the core uses is taken from the registers once ``STATUS[1]``
  reads 0, also when a write follows the release.

Results
-------

All nine runs pass on the RTL, and so do the same nine tests with seeds 21 to 23 (and with seeds 11 to 15 on an
earlier version of the bank). The figures come from the run
``+test=workload +seed=1``:

============================== ========= ===================
figure                         result    target
============================== ========= ===================
``sample_ops_per_kcycle``      4,000     at least 4,000
``latency_cycles``             11        at most 15
============================== ========= ===================

Four thousand is the most that four slices can take, so the workload leaves no idle slice cycle in its window.

The main checks were seen to fail once on a behavioural stand-in of ``cpa_top`` with a fault put in on purpose.
The stand-in is not kept. The faults were a wrong parity bit, a combine across classes, two operations of one
address swapped, ``STAT_REQUESTS`` one high, an integer add in place of FADD, ``l2_valid`` dropped before the
word was taken, no configuration copy after a core reset, ``STATUS[0]`` stuck at 0 and a rate write that took
effect one request late.

Three more checks were seen to fail on a copy of the RTL with one file changed on purpose. The copies were
built beside the repository and are not kept.

=========================================== ================================================ =========================
check                                       fault                                            result
=========================================== ================================================ =========================
drain bound of the hot-stream case          the egress offers ``bank_ready`` in one cycle    ``+test=ordering +seed=5``
                                            of eight, so the bank drains at an eighth of     fails: 8 addresses first
                                            the rate                                         reach L2 196 to 212
                                                                                             cycles after the release,
                                                                                             bound 192
``req_ready`` bound after a core reset      the ingress holds ``req_ready`` low for 64       ``+test=reset_core
                                            cycles after its reset                           +seed=6`` fails: ready at
                                                                                             2,596.875 ns, bound
                                                                                             2,565.625 ns, and at
                                                                                             every later reset
AHB response                                ``ahb_hresp`` high in the address phase of a     ``+test=random +seed=1``
                                            write to ``STATUS``                              fails: hresp=1 at
                                                                                             3,169.649 ns and later
=========================================== ================================================ =========================

A first attempt at the drain-bound fault slowed only the drain's choice in the bank. It broke case B with a
reordered STORE before the hot-stream case ran, because the lookup's mask still assumed a drain in every
eligible cycle. That copy did not keep the bank's own rule, so it says nothing about the RTL.

Mutants
-------

``signoff run signoff/cpa_top.toml --only mutants`` draws 30 mutants over all modules and 20 in control logic.

=================================== ================ ================
bench                               all modules      control logic
=================================== ================ ================
before the changes below            28 of 30         17 of 20
after                               29 of 30         18 of 20
bar                                 26 of 30         14 of 20
=================================== ================ ================

Two survivors were answered with tests:

- 17: bit 7 of the entry inverted in the signed compare of bank 1. Random operands differ in their top bits, so
  the low bits never decide a compare. The fp run now folds SMIN, SMAX, UMIN and UMAX on operands that agree
  above bit 3 to bit 13, on every slice. Caught by ``+test=fp +seed=4``.
- 91: entry 22 of bank 1 loses its combine count whenever another entry takes a sample. Only the hot-stream
  case filled a table, on slice 2. The full-table case does it on every slice with combines in turn. Caught by
  ``+test=ordering +seed=5``.

Three survivors cannot be caught by a test within the specification (run 019 numbers the same three mutants 20,
101 and 104):

- 20: a lost sticky bit in the alignment of the held FADD sum of bank 1, when that sum is exactly 2^34 units
  and the new operand is 64 or more binades above it. Only a chained fold of count 3 or more reaches it, and the
  held sum then moves by one unit, an eighth of an ulp of the new operand. The specification allows 2c ulp
  there, so no check of the stated rule can tell the two apart.
- 100: the output register clock gate of an egress slice not forced open during a core reset. The register then
  keeps its old word instead of taking the bank's, but ``l2_valid`` is low, and the first word after the reset
  loads it through the normal enable. Only ``l2_data`` while ``l2_valid`` is low differs, and the specification
  gives it no value.
- 103: the reset of stage W of bank 1 removed. Stage C2 is still reset, so W is empty from the second cycle of
  the bank's reset. The stale write in the first cycle lands in the operand RAM and in counts that the same
  reset clears, and every entry is written before it is read. The bank's reset lasts at least two cycles with
  ``test_mode`` low, because of the reset synchronizer, so the mutant changes nothing at the ports.

On the current RTL (``signoff run signoff/cpa_top_d0.toml --only lock,design,bench,coverage,mutants``, run 063)
the draw catches 29 of 30 over all modules and 17 of 20 in control logic, above the bar, as it did on the RTL of
run 062. Its survivors are the numbers 19, 103 and 107, which are the three above under the draw's new numbering,
and 105: the head test
of the join (``join_ready``) stuck at 1, so that a replay joins the drain-order head. The locked bench never makes such a join. The bank unit bench has a test for it in the two traces of the
models' ``JOIN_TAKES_HEAD`` switch: on a copy of the lookup without the head test and without the assertion that
guards it, their L2 operation counts differ from a correct bank's.

The partitions are drawn through the same bench, with the instance named. Each partition's sign-off
configuration lists the models of the other partition's SRAMs as well (``fakeram7_256x32`` and
``fakeregfile_128x64`` for the bank, ``fakeregfile_32x46`` and ``fakeregfile_64x64`` for the expander),
because the bench builds the whole unit. ``--only lock,design,bench,mutants`` gave 30 of 30 and 20 of 20 for
``cpa_expander``. For ``cpa_bank`` it was run before and after the change below:

=================================== ================ ================ =================================
``cpa_bank``                        all modules      control logic    survivors
=================================== ================ ================ =================================
before                              28 of 30         19 of 20         8, 16, 90
after                               29 of 30         19 of 20         8, 90
bar                                 26 of 30         14 of 20
=================================== ================ ================ =================================

After the change the nine runs of the bank's bench took 6.2 s together in that sign-off run, and ``signoff run signoff/cpa_top.toml
--only lock,design,bench`` passes with ``sample_ops_per_kcycle`` 4,000 and ``latency_cycles`` 11.

One survivor was answered with a test:

- 16: the waiter counts of the lookup not cleared by a core reset. A count left from before the reset is
  still there when the entry next takes a waiter, so the count never returns to zero and the entry is never
  freed. The reset_core run now ends with a case that blocks every slice, gives each of 32 addresses an ADD
  and an OR that waits on it, and resets the core. After the reset it does the same on new addresses, opens
  the ports, checks that everything drains and that ``STAT_CONFLICTS`` is at least 128, and then runs the
  full-table case on every slice. With the fault no entry is free for the full table and the run stops on
  its drain timeout. Caught by ``+test=reset_core +seed=6``.

Two survivors cannot be caught at the ports of ``cpa_top``. Both findings come from reading the RTL, and
neither mutant was simulated apart from the sign-off runs, in which every run passed with it:

- 8: the reset of the registered conflict pulse of the bank removed. The pulse can then stay high for the
  first cycle of the bank's reset. The bank's reset is the core reset retimed by one more flop, so the
  statistic event registers of the top are already in reset in that cycle and the pulse is never counted.
  From the second cycle the lookup is empty and the pulse is low, as in the RTL. A difference shows only on
  the bank's own ``stat_conflict`` output.
- 90: the conflict queue never loads a head register directly, so every waiting sample passes through the
  conflict RAM. The queue keeps its order and contents, and a replay can only start later, by at most two
  cycles after the push, and only when the entry drains within that time. This changes when some L2
  operations leave and which later operations combine, both of which the specification leaves free, and
  it stays within the drain bound of ``6 * PENDING_ENTRIES`` cycles. No rule of the specification tells the
  two apart, so we add no cycle-exact check for it.

C0 stepping
-----------

The C0 stepping's fine clock gates are RTL behind the define ``CPA_FINE_CLOCK_GATES`` (the plan, "RTL freeze and
outline"), and ``designs/cpa_*_c0.json`` give it to the design and the bench. The locked bench, unchanged, was
run on that RTL with ``signoff run signoff/cpa_top_c0.toml --only design,bench,coverage,mutants`` (run 050):

=================================== ==========================================================================
check                               C0 RTL
=================================== ==========================================================================
bench                               nine runs of nine pass; 4,000 sample operations a kilocycle, latency 11
coverage                            100% of 825 lines, 99.5% of 394 branches (the same two ``else`` arms as A0)
mutants, all modules                29 of 30 (at least 26)
mutants, control logic              18 of 20 (at least 14)
=================================== ==========================================================================

The draw put six mutants in the new code (gates, their enables and the registers behind them), and all six were
caught. The three survivors are the three of A0 above, under other numbers: 19 is A0's 20 (the sticky bit), 104
is A0's 103 (the reset of stage W), and 108 is A0's 100 (the reset that forces a clock gate open, which shows only
at the egress output gate).
``make unit`` runs every unit bench a second time with the define set. Each gate whose enable is a superset of
its registers' writes has a check in the RTL that every write falls in an open cycle. Each such check fired when
its enable was spoiled in a scratch copy of the RTL, which is not kept.

``make xreset-c0`` runs the X-after-reset simulation of the top on the C0 RTL (the same bench and cases as
``make xreset``, with the define given to the elaboration). All three cases pass; the bad input of
``make xreset-fails`` is the A0 RTL's.

D0 RTL
------

D0 mends six faults of the function found on the built design (design review findings F to J and L) in both variants
of the RTL. Each mend has a test that failed on the RTL of A0 to C1 and passes now, in the unit benches and in
the regression bench ``tb/unit/cpa_top_regress_tb.sv``, which drives the unit at its ports from the inputs that
showed the faults and was written from the specification without reading the RTL. ``make regress`` runs them in
both variants:

``make regress`` also holds ``hot_random_after_block`` (16 words of one slice hit in random order after a 200-cycle
block; 4,000 samples must take 4,000 cycles, 2 cycles of margin at the port and 4 at the slice), which came with the
read-port credits, and the throughput runs from ``hot_random_classes_after_block`` on in the table, which are
described under Throughput runs. A run that fails on the current RTL would be a listed miss, which the target
runs and expects to fail; none is listed now.

================================== ============================================================================
run                                what it checks
================================== ============================================================================
``config_spp``                     a ``SPP_LOG2`` copy landing while requests are accepted; each request's words
                                   are exactly those of the old or the new configuration
``config_pitch``                   the same for ``SURFACE_PITCH`` 4096 to 12288 with 4x4 tiles
``config_reset``                   a register reset released while idle, requests from its release on
``combine_ten``                    ten ADDs to one word with ``l2_ready[0]`` toggling; no conflict
``combine_stream``                 2,000 such ADDs with ``l2_ready[0]`` high in a random half of the cycles; no
                                   conflict, and the stream within 2,000 + H + 15 + 6 x 32 cycles, H being the
                                   cycles with the port able
``combine_store``                  the same stream with its 21st request a STORE, against the stream without it on
                                   the same ``l2_ready[0]`` pattern; at most 4% more cycles and L2 operations, no
                                   more conflicts than the STORE and the requests accepted before the slice took it,
                                   and the word ends at the serial fold
``combine_full_count``             4,000 ADDs to one word with ``l2_ready[0]`` low for 1,100 cycles; one L2
                                   operation of count 1,023, at most 66 conflicts, and one sample a cycle once the
                                   queue has emptied (at most 2 cycles over the window)
``join_wait_other_address``        slice 3 blocked while a queued ADD on word X waits to join X's entry at the
                                   head of the drain order; ten ADDs on word Y give exactly 9 combines, and 300 more
                                   are all taken while the slice stays blocked
``hot_after_block``                3,000 one-sample requests on one word with ``l2_ready[0]`` low for 40 cycles,
                                   ADD, FADD, STORE and XOR; 2,000 samples from the 500th after the rise within 2
                                   cycles of 2,000 at the port and 4 at the slice, and each word's result
``hot_after_block_turns``          the same ADD stream on two and on four words in turn
``statistics_stall``               ``STAT_REQUESTS`` equal to the requests accepted while a slice is blocked
``statistics_stall_rate``          the same with RATE requests held in the ingress
``fadd_threshold``                 -FLT_MAX, -2^103, +2^127 chained; -inf or -FLT_MAX, and the mirror
``fadd_double``                    -2^127, -2^127, +2^127 chained; -inf, and the mirror
``ahb_reset_write``                a write whose address phase ends 2 to 5 ``clk_ahb`` edges after a register
                                   reset reads back; ``ahb_hreadyout`` high during the reset
``hot_random_classes_after_block`` eight words of one slice at random, each of its own class, from rest and after a
                                   40-cycle block; at least 19,980 requests and samples in cycles 2,200 to 22,199
``hot_random_four_banks``          one sample in each bank a request over 6 to 16 anchors, from rest and with one
                                   or all slices blocked 65 to 258 cycles; the same window at every slice
``hot_turns_new_words``            n words of one bank in turn and a new word every m-th sample, ADD 1, after a
                                   200-cycle block, for the seven pairs (n, m) below; the same window
``hot_turns_new_words_more``       the same for twelve more pairs over 3 to 24 words and periods of 6 to 24
``hot_random_new_words``           the seven pairs with the n words drawn at random, two draws
``hot_three_words_new_words``      (3, 13) in turn, after the block and from rest
``one_bank_requests``              1x4 tiles at pitch 4096, anchors x = 0 to 1,199 in turn; the 1,000 requests from
                                   the 100th in 1,000 cycles, 2 cycles of margin at the port and 4 at each slice
``one_bank_random_anchors``        the same tiles at three draws of random anchors; each stream within the
                                   four-request schedule plus 15 cycles
``square_random_anchors``          the same for 2x2 tiles
================================== ============================================================================

``statistics_stall`` uses the literal input of the finding, where the port stops on a one-sample request, so the
RATE requests behind it are never offered; ``statistics_stall_rate`` holds a RATE request in the ingress instead.
``fadd_double`` asks for -inf, which the rewritten FP32 rules give. The top-level bench (locked) still accepts
either result near overflow and a read of 0 early after a register reset, so the sign-off mutants, which run only
that bench, do not see the new overflow test or the wait states.

``combine_store`` and ``combine_full_count`` were added with the bank lookup's replay join, by which a replay
combines into a live entry of its class. Both stream one-sample ADD requests to word 8 of slice 0 and measure a
reference stream in the same run. ``combine_store`` draws its ``l2_ready[0]`` pattern from a generator of its own,
seeded by ``+seed``, so that both streams meet the same port. In ``combine_full_count`` every sample behind a
queued one queues too, so the queued samples are the ``STAT_CONFLICTS`` samples that follow the operation of
count 1,023. The queue has emptied at the edge at which the slice has taken the last of them, and the rate is
counted at the request port from the first request accepted after that edge to the last. The input buffers are
full at that edge, so the port runs at the bank's rate. A window of fewer than 1,000 requests fails.

We ran both on the current lookup (``make regress``, both variants) and on the lookup before the join, built with
the same bench in a scratch folder that is not kept. The figures are the same in both variants:

=================================== ============================== ==============================
figure (``+seed=1``)                lookup before the join         current lookup
=================================== ============================== ==============================
``combine_store`` cycles            2,512 without, 11,918 with     2,020 without, 2,065 with
``combine_store`` L2 operations     510 without, 1,995 with        411 without, 419 with
``combine_store`` conflicts         1,980 (bound 24)               10 (bound 24)
``combine_full_count`` cycles       18,936                         4,396
``combine_full_count`` operations   2,978                          652
``combine_full_count`` conflicts    2,972 (bound 66)               64 (bound 66)
queue empty at cycle                18,936, after the last request 1,488
rate once the queue has emptied     not measured, no window        1.000 (2,760 cycles, bound 2,762)
verdict                             both runs fail                 both runs pass
=================================== ============================== ==============================

``combine_store`` also passes with seeds 1 to 40 in both variants. There the STORE costs 18 to 54 cycles and 3
to 9 L2 operations, with 5 to 10 conflicts against bounds of 19 to 29. The checks that the old lookup does not
trip were seen to fail on scratch copies of the bench, which are not kept: a wrong expected fold, the STORE in
the reference stream, no STORE at all, a 200-cycle stall for the full-count stream, a 1,100-cycle stall for the
reference, and the rate window started at the rise of ``l2_ready[0]`` (0.755 against 0.800).

``join_wait_other_address``, ``hot_after_block`` and ``hot_after_block_turns`` were added with the two mends of
the bank's input stalls, and ``combine_full_count`` then changed from a comparison with its 200-cycle reference
stream, which ran at 0.800 samples a cycle as well, to one sample a cycle. Before the mends a join that waited for
the drain-order head stopped every sample of the bank, and a combine in stage R lost the operand RAM's read port to
every drain, also when it took its entry value from a write in flight. The input of
``join_wait_other_address`` comes from the fault report word for word. A check that slice 3 queued exactly 9
samples on word X shows that the path to the port was full, and a mode of the bench's slice model holds
``l2_ready[3]`` high until the slice has taken exactly three words. The hot streams are measured at the request
port (2 cycles of margin) and at the slice, counting the samples in the words it takes (4 cycles, about one
operation of five samples). All four runs fail on the RTL before the mends and pass now, in both variants, with
the same figures in each:

==================================== =========================================== ==============================
figure (``+seed=1``)                 RTL before the mends                        current RTL
==================================== =========================================== ==============================
``join_wait_other_address``          0 combines on Y; 136 of 300 taken in 1,000  9 combines; 300 of 300 in 301
                                     cycles                                      cycles
``hot_after_block``, each class      2,458 cycles at the port, 2,500 at the      2,000 and 2,000
                                     slice (from rest 2,000)
``hot_after_block_turns``, two words 2,654 and 2,664                             2,000 and 2,000
``hot_after_block_turns``, four      2,000 and 2,000                             2,000 and 2,000
``combine_full_count`` window        3,450 cycles (0.800 a cycle)                2,760 cycles (1.000)
==================================== =========================================== ==============================

The four-word stream ran at full rate before the mends as well, so it only guards against a regression. The
set-up check of ``join_wait_other_address`` and a wrong XOR operand in the expected result were seen to fail on
scratch copies of the bench. The checks for no conflicts on Y, for exactly three words taken and for the final
sample count were not seen to fail. The 300 combines on Y are printed and not asserted, because the interface
also allows a sample to take a new entry, and the 1,000-cycle window is loose, because the specification gives
no rate while ``l2_ready`` is low. The runs use one bench seed, and the figures above are from the all-zero
power-up state.

Note that no replay was seen to combine. A scratch copy of the bench printed the L2 operations of both ``+seed=1``
runs in the coarse variant, and every queued ADD left as an operation of count 1, 4 to 8 cycles after the one
before. Counted from the first accepted request of ``combine_full_count``, the 64 queued samples leave every 6
cycles from cycle 1,110 to 1,488, and the request port takes nothing from cycle 1,238 to 1,487. The word then
leaves in operations of count 4, five cycles apart, which is the 0.8 samples a cycle of any one-word stream with
``l2_ready`` high. On one hot address the entry heads the drain order, where a replay never combines. Replays
do combine where the entry is not the head: in the bank unit bench's random traffic 602 of 10,372 replays
combined under the join's first form, which could also take the head while the port was blocked (counted on a
scratch copy of the lookup with counters, not kept).

Throughput runs
~~~~~~~~~~~~~~~

These runs test the rates of the interface specification (Throughput and latency) at the ports. The bank must take
one sample a cycle with ``l2_ready`` high and no class conflict, also after ``l2_ready`` has been low once the
entries left from that time have drained, and four a cycle needs the banks' loads to even out over a few requests.

The long streams (``hot_random_classes_after_block``, ``hot_random_four_banks`` and the new-word runs) offer one
request a cycle from cycle 0 and count the requests that the port accepts and the samples that each timed slice
takes (the sum of the count fields) in cycles 2,200 to 22,199. Each must be at least 19,980. The window starts 2,000
cycles after the longest block, far beyond the 6 x ``PENDING_ENTRIES`` cycles in which its entries must drain. A
loss of 1% is 200 samples over the window. At full rate the slice count differs from the bank's intake only by the
samples that its entries hold at the two ends, which with ``l2_ready`` high is a few operations of a few samples,
so an allowance of 20 covers both ends and is a tenth of a 1% loss. The two runs of several classes and four
banks were first timed over 2,000 requests with 4 cycles of margin at the slice, and they ended 6 cycles over it,
which is the size of that window's ends and not a loss of rate. They now pass and are no longer listed misses.

The new-word runs set ``SURFACE_PITCH`` 0, ``SPP_LOG2`` 0 and 1x1 tiles, so a request (x, 0) with coverage 1 is one
sample at ``SURFACE_BASE`` + x. Sample i goes to a word of bank k that is used only once when i mod m = m - 1, and
otherwise to the next of n words of bank k, in turn or at random. ``l2_ready[k]`` is low in cycles 0 to 199, and
every other slice is always ready. Each stream has its own ``SURFACE_BASE`` and moves to the next bank. The pairs
(n, m) are:

- ``hot_turns_new_words``: (6, 16), (8, 24), (4, 12), (12, 12), (10, 12), (16, 12) and (8, 12), the pairs first
  seen to lose rate;
- ``hot_turns_new_words_more``: the corners (3, 6), (3, 24), (24, 6) and (24, 24), and (5, 18), (7, 8), (9, 20),
  (13, 15), (15, 10), (18, 9), (20, 21) and (22, 13) between them;
- ``hot_random_new_words``: the seven pairs of the first run with the n words drawn at random, from two draws;
- ``hot_three_words_new_words``: (3, 13) in turn, after the block and from rest, the one pair of the sweep below
  that ran short on 80b95b3.

The random-anchor runs give each bank an uneven load, for which the specification gives no rate, so the busiest
bank at one sample a cycle bounds the stream from below. Four a cycle on the anchors in turn needs lanes that can
run four requests apart, because each request keeps its bank busy for four cycles while the port takes the next
three. A unit that meets that rule must do as well at random anchors as a schedule in which the port takes a
request a cycle while fewer than four requests wait for some lane, and each lane takes one sample a cycle in
request order. The bench computes that schedule for each stream, and the stream from its first request to its
last L2 operation must take at most the schedule's cycles plus the latency bound of 15, which covers the path from
the port to the slice that the schedule leaves out. Each run draws three streams of 1,200 requests at x from 0 to
4,095 and y from 0 to 1,023, and also prints the 1,000 requests from the 100th at the port against the busiest
bank's samples of those requests.

We ran the runs on four RTLs: commit 6746819 (before the read-port credits, only the two re-timed runs), commit
0a9f4dd (with the credits), commit 80b95b3, which adds the bank's pipeline path past other addresses' entries, and
commit f192e1f, in which a sample no longer waits behind the head and a combine also takes the values of the last
two writes. None has the deeper lane buffer of the current RTL. The figures are the samples at the slice in the window, with
the requests at the port where those fall short (zero state, bench seed 1). Figures without "fails" pass. On
80b95b3 and on f192e1f ``make regress`` gave the same figures in both variants and from the four drawn
power-up states.

=================================== ==================== ==================== ==================== ================
run                                 6746819              0a9f4dd              80b95b3              f192e1f
=================================== ==================== ==================== ==================== ================
``hot_random_classes_after_block``  17,736 (port         20,000 to 20,001     20,000               20,000
                                    17,735), fails
``hot_random_four_banks``           16,931 to 16,968     19,997 to 20,010     20,000               19,998 to 20,000
                                    (port 16,932 and
                                    16,968), fails
``hot_turns_new_words``             not run              19,561 to 19,915     20,000               20,000
                                                         (port 19,656 to
                                                         20,000), fails
``hot_turns_new_words_more``        not run              19,055 to 20,003,    20,000               20,000 to 20,001
                                                         five pairs short,
                                                         fails
``hot_random_new_words``            not run              19,995 to 20,014     20,000               19,997 to 20,002
``hot_three_words_new_words``       not run              19,998, and 20,000   18,141 (port         20,002, and
                                                         from rest            18,140), and 20,000  20,000 from rest
                                                                              from rest, fails
=================================== ==================== ==================== ==================== ================

The current RTL, which adds the lane buffer below to f192e1f, gives f192e1f's figures on these runs.

The lane buffer of the current RTL holds eight requests, freed in any order, with a queue of four requests'
sample masks for each lane. The runs that failed before it pass now (zero state, bench seed 1; ``make regress``
gave the same figures from the four drawn power-up states). The bench also prints the schedule of the
interface's lane buffer with no cycle of its own (eight requests, four not begun in any lane), which bounds
nothing:

=========================== ====================== ======================= ===================== ====================
run                         0a9f4dd to f192e1f:    current RTL: stream     busiest bank, stream  1,000 requests from
                            stream cycles (bound)  cycles (lane-buffer                           the 100th, now
                                                   schedule)                                     (busiest bank)
=========================== ====================== ======================= ===================== ====================
``one_bank_requests``       port and each slice    port and each slice     --                    1,000 (1,000)
                            1,250 (1,002 and        1,000
                            1,004), fails
``one_bank_random_anchors`` 2,193 to 2,246 (2,056  1,550 to 1,598 (1,478   1,212 to 1,240        1,292 to 1,336
                            to 2,117), fails       to 1,528)                                     (1,012 to 1,028)
``square_random_anchors``   1,589 to 1,602 (1,517  1,373 to 1,400 (1,359   1,202 to 1,210        1,133 to 1,166
                            to 1,532), fails       to 1,387)                                     (1,006 to 1,010)
=========================== ====================== ======================= ===================== ====================

The four-request schedule loses 816 to 905 cycles against the busiest bank for the 1x4 streams and 307 to 330 for
the 2x2 streams, so the bound of the random-anchor runs is loose. The current RTL runs 57 to 72 cycles over the
lane-buffer schedule on the 1x4 streams and 11 to 14 on the 2x2 streams. From the retire rule, not from a trace,
we put this down to a request also holding its place in the cycle of its write and until its last pick has left
the pick register. Its 1x4 streams stay 310 to 386
cycles over the busiest bank, whose samples come in runs of four that the other banks cannot even out within
eight requests.

Before choosing the pairs of ``hot_turns_new_words_more`` we swept all 418 pairs of 3 to 24 words and periods of 6
to 24 in turn after the block, with a scratch copy of the bench that runs one pair, which is not kept. We also ran
the random-order form of ten pairs with bench seeds 1 to 20. The results:

============== ============================================ ===============================================
RTL            418 pairs in turn                            200 random-order streams
============== ============================================ ===============================================
0a9f4dd        143 fail, the slice by up to 945 samples     all pass, slice 19,982 to 20,015
80b95b3        417 at exactly 20,000, (3, 13) at 18,141     all at exactly 20,000
current        all pass, slice 19,994 to 20,007, port       all pass, slice 19,994 to 20,005, port 20,000
               20,000
============== ============================================ ===============================================

On 80b95b3 the stream (3, 13) also ran short from the four drawn power-up states, but not from rest, and (3, 26),
(3, 39) and (3, 52) ran at 20,000. ``hot_three_words_new_words`` keeps that stream. The random-order form did not
show the fault of 0a9f4dd, so it guards only against a later one.

The checks were seen to fail: the port and slice counts on 0a9f4dd (``hot_turns_new_words``) and 80b95b3
(``hot_three_words_new_words``), the schedule bound on every RTL, and the busiest-bank bound on a scratch copy of the bench that counts each bank's samples twice
(``square_random_anchors`` fails with 1,602 cycles against 2,404 samples).

Power-up state
~~~~~~~~~~~~~~

Verilator starts every flop and memory word at zero unless told otherwise, and a register that is never loaded
then reads as a steady zero. ``make regress`` therefore builds the regression bench with ``--x-initial unique``
and runs each of its 25 runs five times in each variant: from the all-zero state, and from the four states
that ``+verilator+rand+reset+2`` draws with ``+verilator+seed+1`` to ``+verilator+seed+4``. The bench seed stays
at 1. All 250 runs pass on the current RTL (``make unit``, which runs the unit benches and both variants), and no
run is a listed miss.

``make regress-fails`` builds the bench in the fine-gate variant with a copy of the bank whose stage C1 never
loads its pipe bit (``c1_pipe_q``). From zero the bit only lets a pipe operation, one that leaves for L2 from
stage R, write the operand RAM row of its free entry, and the entry's next allocation writes that row again before
any read, so nothing changes at the ports. From a state that sets the bit, no write reaches the operand RAM and the
drains carry its power-up words. The target requires ``combine_ten`` to pass from zero and to fail from a drawn
state, and it fails from states 2 and 4. We also ran all fifteen runs on that copy in both variants, in a scratch
folder that is not kept. Every run from zero passed, and in each variant 19 of the 60 drawn-state runs failed, from
states 1, 2 and 4. The unit benches and the top-level bench still start from zero only.

The locked bench, coverage and mutants on the D0 RTL (``signoff run signoff/cpa_top_d0.toml --only
lock,design,bench,coverage,mutants``, run 059):

=================================== ==========================================================================
check                               D0 RTL
=================================== ==========================================================================
bench                               nine runs of nine pass; 4,000 sample operations a kilocycle, latency 11
coverage                            100% of 841 lines, 99.5% of 402 branches (the same two ``else`` arms)
mutants, all modules                29 of 30 (at least 26)
mutants, control logic              18 of 20 (at least 14)
=================================== ==========================================================================

The three survivors are the three of A0 above, under other numbers: 19 is A0's 20 (the sticky bit), 103 is A0's
103 (the reset of stage W) and 106 is A0's 100 (the reset that forces an egress clock gate open).

Both Murphi models were run again with the bank's new head rule (``make model``, 13.4 minutes): the correct
models pass, and each of the 16 faulty rules fails with its property, including the old head rule, which fails
the new property ``conflict_cause`` in both. The pipeline model now fills a combine count at 3 instead of 4 to
stay under five minutes (131 s). Its counterexamples are kept in ``tests/cases/`` and replayed by the bank unit
bench. With the mends of the bank's input stalls, ``make model`` passes again in run 063 (31.5 minutes), and
each of its 30 switch runs fails with its property (Bank protocol: model checking notes, section Results).

Not covered
-----------

- The bench cannot see inside the banks, so it does not show that a table or a conflict queue was ever full.
  The conflict and stall runs drive hot addresses against long stalls to reach those states, and the
  statistics show thousands of conflicts, but no check fails if a run never fills them.
- Scan shift, ``test_mode`` and ``scan_en`` are held low.
- The 32-bit wrap of the statistic counters is not reached.
- The clock ratio is fixed at 4:1 in every run, with a random phase.
