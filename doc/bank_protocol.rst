Bank protocol: model checking notes
===================================

We model-checked the protocol between a bank's pending table, its combine
pipeline, its drain, its conflict queue and its L2 slice before any RTL
exists, with rumur (Debian package, v2025.02.02). There are two models:

* ``model/cpa_bank_messages.m``: message level, no clock. Entries are state
  machines; neighbours talk to them only through messages, in any order.
* ``model/cpa_bank_pipeline.m``: the bank pipeline cycle by cycle (L, R, C1,
  C2, W, the L2 output register) with all its tables and the drain's
  read-port credits.

Both pass. Every faulty rule named in the reviews, the rule that made the
drain-order head queue samples of its own class, the replay rule from
before the join (R10), the two input stalls that the bank had before
run 063 (R6, R10), the read-port rule without credits (R6) and the
pipeline path that waited for an empty drain order (R4) were put back
behind compile-time switches, and so were three hazards of the join, two
of the current input stalls, two faults of the read-port credits and four
of the current pipeline path.
Each switch fails with the property we expected. Two more switches shorten the
model's two timing bounds by one cycle, and both fail. The counterexamples
are in ``tests/cases/murphi_*.txt`` as directed tests. The rules we had to
add where the specification text left a choice open are in `Decisions`_.
They are part of the specification.

Running
-------

``make model`` (from ``model/model.mk``) generates each verifier into
``build/murphi/``, compiles it with ``cc -O2 -mcx16`` and runs it under
``timeout 300``. It fails if rumur is missing, if a correct model reports an
error, if a switch does not fail or fails with another property, or if any
run exceeds 300 s. ``make model-cases`` does the same and then rewrites the
case files from the switch runs' traces (``model/murphi_trace_to_case.py``).
rumur is run with ``--pack-state off``, which was about 15% faster on the
pipeline model. The correct models run on four threads and the switch runs
on one, so that the counterexample, and hence the case file, is the same
on every run. The pipeline runs of JOIN_TAKES_HEAD and JOIN_FULL_ENTRY are
the exceptions. On one thread they needed 2,211,797 states and 355 s
(before the credits) and 1,676,922 states and 297 s (with the current
pipeline path), so they run on four, and their traces may differ between
runs. Their case files keep the traces that were checked in with the join,
which a one-thread run of the current model gives again for
JOIN_FULL_ENTRY. The four-thread runs give other traces of the same
failures, one cycle longer for JOIN_FULL_ENTRY.

Measured with ``make model-cases`` on the development machine with the
current pipeline path (15 cores, shared with other jobs at a load of 5 to
10; the correct models use 4 threads):

=======================  ==========  ================  ===========  =========
model                    state bits  states            rules        time
=======================  ==========  ================  ===========  =========
cpa_bank_pipeline        419         3,150,959         31,509,590   224 s
cpa_bank_messages        321         3,363,715         11,114,148   199 s
each switch run          n/a         7 to 2,648,376    n/a          <= 122 s
=======================  ==========  ================  ===========  =========

The change of the pipeline path (R4) added 6% to the pipeline model's
states and 40% to the message model's, where a pipeline drain can now
meet entries in the drain order. On other runs of the same models the
correct pipeline model took 235 to 267 s and the message model 253 s at a
load of 10 to 13, so both are within 15% of the 300 s limit on a busy
machine. Most of the message model's time is rumur's liveness proof, which
runs on one thread. Twenty-six of the 39 switch runs stop within 5 s. The
search is breadth first, so a run whose counterexample is long visits
every state up to that depth. The slow ones are FORWARD_READS_RAM
(1,032,467 states, 122 s), JOIN_FULL_ENTRY (2,648,376 states, 106 s on four
threads), JOIN_TAKES_HEAD (1,592,519 states, 56 s on four threads) and
JOIN_ANY_CLASS (476,907 states, 38 s) in the pipeline model, and
JOIN_TAKES_HEAD (949,089 states, 28 s), JOIN_ANY_CLASS (1,903,569 states,
54 s) and JOIN_FULL_ENTRY (2,577,245 states, 80 s) in the message model.
The whole ``make model-cases``, with rumur and the C compiler for all 41
runs, took 43.4 minutes. Of the case files, the six of the new switches
are new and the message trace of BUGGY_MASK_WITH_WAITERS changed. The
others are as before.

Data abstraction
----------------

Operands are not numbers. The operand of a sample is its *rank*: its
position among the samples of its address that have accepted but not yet
left to L2 (0 is the oldest). A folded value is the run of ranks ``lo..hi``
that it covers, with its address and class. Folding an older value ``a``
with a newer one ``b`` gives ``a.lo..b.hi`` only if the two have the same
address and class and ``a.hi + 1 = b.lo``; anything else is marked bad. When
a word leaves to L2, every rank of its address is renumbered (the ranks of
the word are removed). This keeps the state space free of history: two
states that differ only in how many samples have already left are the same
state.

Since the bank only moves and folds values, a word whose run is right is
right for any operands and any fold (ADD sums, STORE keeps the last; order
matters for STORE and the adjacency test checks it). FP opcodes, RATE,
reserved opcodes and parity are not part of the protocol and are not
modelled. Classes are ADD and STORE.

Model sizes
-----------

=========================  ================  ================  ===========
parameter                  pipeline model    message model     RTL
=========================  ================  ================  ===========
addresses                  2 (symmetric)     2 (symmetric)     2^28
entries                    3                 3                 16 to 32
conflict queue             2                 2                 (per spec)
combine count full at      3                 2                 1023
read-port credits          2                 n/a               16
ops in flight              R, C1, C2, W      3 (any delay)     R, C1, C2, W
L2                         l2_ready/cycle    2 credits         skid buffer
=========================  ================  ================  ===========

Addresses are a ``scalarset`` and rumur's symmetry reduction folds A and B
together. In case files the first address seen is called A.

The pipeline model's combine count is full at 3. At 4 it passed with
3,044,321 states in 284 s on the same machine in run 062, with the join
rule of R10 but the input stalls from before run 063, too close to the
time limit. We have not run it at 4 since. The cut leaves out one case:
four operations of one entry in flight at once, in R, C1, C2 and W, with
the bypass from the youngest of three. The in-flight counter's width (R14)
and that bypass are left to the RTL's own assertions and to the bank
testbench's full-count and hot-entry streams, which keep four operations
of one entry in flight.

The pipeline model has 2 read-port credits (R6). A count of at most
``HEAD_CYCLES`` - 1 = 4 is never lowered by a drain, so the model's count
stays at 2. Its bound for one head stays at 4 port-able cycles and its
bound for a run of heads at 5 a head. What the model checks of the credits
is the yield, the tenure and its clearing, and the cap (switch
NO_CREDIT_CAP). It never lowers or refills the count, and no head in it
waits more than 4 port-able cycles. Those parts rest on the derivation in
R6 and on the drain's assertion that no refund is negative. With 5
credits the correct model had reached 4,070,000 states after 253 s on four
threads without finishing, and we stopped it.

A conflict queue of 2 lets at most one join follow a fresh replay into the
same entry, and no join fills a count while another sample waits behind
it. We ran both models once with a queue of 3, outside ``make model``
because the runs are longer. The message model passes (9,009,425 states,
647 s). The pipeline model fails only ``deadlock_bounded_drain``: after
ADD A, with STORE A, ADD A and ADD A waiting on its entry, the three
replays follow one another at the head and need more than 20 cycles. With
the bound raised to 40 it passes (2,804,543 states, 284 s). The drain bound
of 20 holds for a queue of 2 only. These runs predate the current join
rule and the input stalls of run 063. They were made while a join could
still go into the drain-order head with ``l2_ready`` low, and we have not
repeated them.

Pipeline model
--------------

One rule firing is one clock cycle. Its parameters are the inputs of the
cycle: the sample at the head of the input FIFO (address and class) or
none, and ``l2_ready``. All decisions of the cycle are taken from the state
at its start and all updates land at its end, in the order: the output
register's word is sent; drain decision (with the yield to R); credits and
tenure; L decision (fresh replay, join or sample); R's operand (bypass or
RAM) and fold; drain's RAM read; W's RAM write and in-flight decrement;
pipeline registers move; the head leaves the match and drain updates; L
updates.

It has every table of the design: per entry valid, tag, class, waiter count,
in-flight count (plus the two additions of R8), the operand RAM (opcode,
count, value), the drain-order FIFO, the conflict queue, the pipeline
registers and the L2 output register. Ghost state, not in the RTL: an owner
id per allocation (carried by each op and each RAM word), the run each
entry's content has committed to in L, the outstanding count per address,
a counter of the port-able cycles that the drain-order head has waited,
and the excess of the run of heads before it, the port-able cycles that
they took beyond ``HEAD_CYCLES`` a head (never below zero).

The operand RAM has one read port, and its address follows the drain, as
in the RTL. A combine in R that needs the RAM takes the port from an
eligible head while the head's tenure is below the credit count, and is
held otherwise (R6). In the drain's cycle the port returns the head's word
whatever R asked for, and the switch FORWARD_READS_RAM shows what a
combine that used that word would fold.

Idle fields are undefined (free entries, empty queue slots, bubbles), and a
new allocation takes the lowest owner id that no write in flight to that
entry carries, so owner ids add no states in the correct design but still
tell a stale write from a current one.

It leaves out: the input FIFO and credits (a sample is offered or not in
each cycle; a refused sample changes nothing, so "not offered" covers every
refusal pattern); the skid buffer itself (see R3); the split of the fold
over C1 and C2 (the model folds when the op enters C1, see R7); the
operand values (see `Data abstraction`_).

Message model
-------------

The messages are SAMPLE (input FIFO to table: the lookup), OP (table to
the combine pipeline), WRITE_DONE (pipeline to table: the op's write at W),
DRAIN_REQ (drain unit to table), WORD (table to L2), L2_ACCEPT (L2 back to
the bank: a credit), REPLAY (conflict queue to table, once the head's
entry has drained), JOIN (the conflict-queue head into its live entry,
R10) and SEAL (drain unit to the drain-order head while the port can take
a word). Each is handled in one atomic step by the entry it names. An
entry is FREE, LIVE (tag valid, content held, writes possibly in flight),
SEALED (out of the match, content held, writes possibly in flight), DW
(drained, waiting: tag valid, content gone, waiters) or FLUSH (content
left through the pipeline drain, write still in flight). A message that
the entry's state does not expect is an ``error`` whose text starts with
the property it breaks.

SEAL is sent and handled in one step, and the lookup takes no sample while
a SEAL is due (the port has a credit and the head is LIVE without
waiters). The RTL masks the head in the cycle that seals it (R2), so no
lookup falls between the two, and the message model need not split them.
The pipeline model checks that mask cycle by cycle.

JOIN is one step as well. The lookup decides a join from the drain-order
head in the cycle in which it issues it, so no drain request can fall
between the decision and the join. A fresh REPLAY stays two steps, because
nothing but the replay changes a drained, waiting entry.

The lookup takes no SAMPLE while a REPLAY is in flight, while the
conflict-queue head's entry has drained or while the head can join. While
the head waits to join the drain-order head, every SAMPLE is looked up
except one that hits the head's entry, which is not sent yet (R10).
Nor is a SAMPLE sent that misses on the address of the drain-order head
while the head has no write in flight and the port has a credit or the
head's DRAIN_REQ is in flight (R4).

There is no clock, so every interleaving is explored: any pipeline latency,
any L2 latency, any delay between the drain unit choosing an entry and the
entry handing out its word. The window between DRAIN_REQ being sent and
being handled is where the cycle model's "same cycle" races live: a SAMPLE
may be looked up inside it. The pipeline is one in-order channel of 3 ops.

It leaves out: the operand RAM's read port and the bypass (an op carries
the content it will write; the pipeline model checks how it gets it), and
therefore finding 4 and the read-port stall of R6. The switches
FORWARD_CLAIMS_PORT and FORWARD_READS_RAM exist in the pipeline model only,
and the message model's ``stall_cause`` covers the input stall of R10
alone. A sample that would stall is simply not sent yet.

Properties
----------

=========================================  ===========  =====  ======================================
property                                   kind         model  statement
=========================================  ===========  =====  ======================================
``ownership_unique_tag``                   invariant    both   no two valid entries carry the same
                                                               tag (message model: not counting an
                                                               entry masked by its pending drain)
``ownership_write``                        invariant /  both   a write at W lands in a non-free entry
                                           error               whose owner id is the op's and whose
                                                               content has not drained (or, for a
                                                               pipeline-drained op, is flushing)
``data_run``                               invariant /  both   each L2 word is the fold of exactly a
                                           error               contiguous run of its address's
                                                               samples, of one class (that of its
                                                               opcode), with count = run length
``data_no_loss``                           invariant /  both   the word the drain reads holds every
                                           error               sample combined into the entry (run,
                                                               class and count committed in L)
``order``                                  invariant /  both   a word's run starts with the oldest
                                           error               sample of its address that has not
                                                               left, and a combine or join adds the
                                                               very next sample of its address to
                                                               the entry's run: ops leave in arrival
                                                               order
``finding1_drain_lookup_race``             invariant    both   waiter counts equal the conflict-queue
                                           (+ error)           samples naming the entry; an entry
                                                               with waiters is valid with their tag;
                                                               message model: a drain never frees an
                                                               entry with waiters, nor takes one that
                                                               received a combine after it chose it,
                                                               and no sample waits on an entry that a
                                                               drain in flight frees
``finding2_operand_written_before_drain``  invariant /  both   the drain reads a RAM word written by
                                           error               the entry's current owner (the
                                                               allocating op has passed W)
``finding4_read_port_priority``            invariant    pipe   an eligible drain head on an able port
                                                               is read in that cycle, unless R holds
                                                               a combine that needs the RAM and the
                                                               head has waited fewer port-able
                                                               cycles than ``CREDITS`` less the
                                                               run's excess (the read port)
``finding4_hot_entry_drains``              invariant    pipe   the drain head waits at most 4
                                                               port-able cycles, max(4, ``CREDITS``)
``credit_bound``                           invariant    pipe   the credit count is ``CREDITS`` less
                                                               the run's excess, the excess plus the
                                                               head's wait is at most max(4,
                                                               ``CREDITS``), and no refund is
                                                               negative
``conflict_cause``                         invariant /  both   a sample enters the conflict queue
                                           error               only when the entry it meets holds
                                                               another class, has waiters or a full
                                                               count
``join_progress``                          invariant /  both   a conflict-queue head whose entry is
                                           error               live with its class and a count that
                                                               is not full, and is not the
                                                               drain-order head, replays in that
                                                               cycle unless R is held (R6); message
                                                               model: no sample is looked up while
                                                               such a head waits
``stall_cause``                            invariant    both   an offered sample that the lookup
                                                               does not take waits for a replay
                                                               that issues, for a combine in R that
                                                               needs the RAM while the drain reads
                                                               after the head has used its credits
                                                               (pipe), for a free entry or queue
                                                               slot, because it hits the entry of
                                                               a join that waits for the
                                                               drain-order head, or, as a miss,
                                                               for a drain-order head of its
                                                               address without writes in flight
                                                               after the cycle (pipe); message
                                                               model: or for a due SEAL or a full
                                                               op channel
``pipe_path``                              invariant    pipe   with ``l2_ready`` high, a miss
                                                               takes an entry only in a cycle in
                                                               which the drain reads, or behind a
                                                               drain-order head of its address
                                                               that has a write in flight after
                                                               the cycle (R4)
``output_one_word``                        invariant    pipe   the L2 output register takes at
                                                               most one word a cycle (R3)
``deadlock_bounded_drain``                 rule guard   pipe   from every state, with l2_ready high
                                                               and no new sample, the bank is idle
                                                               within 20 cycles
``deadlock_returns_to_idle``               liveness     msgs   from every state the bank can return
                                                               to idle
rumur deadlock detection                   deadlock     both   no state without a successor other
                                                               than itself (default "stuttering")
``model_bounds``                           invariant /  both   the model's own ranges were enough
                                           error
=========================================  ===========  =====  ======================================

In the pipeline model the checks that belong to an event (W, drain read,
word sent, a combine or join in L) set a ghost flag and a top-level
invariant of the property's name tests it, so every property is an
invariant. In the message model they are ``error`` statements in the
handler.

``stall_cause`` restates the stall rules of R4, R6 and R10, so it holds by
construction on the adopted models and cannot fail there. It only tells the
earlier stalls from the current ones (the switches JOIN_WAIT_HOLDS_ALL and
DRAIN_TAKES_PORT fail it) and a wait behind a head that still has writes in
flight from the adopted one (PIPE_WAITS_ON_BUSY_HEAD). Since the pipeline
path changed it also allows the wait of R4, which it counted as a fault
before. ``pipe_path`` restates the rest of R4 in the same way and tells the
earlier pipeline path (PIPE_ONLY_WHEN_EMPTY) and an entry taken behind a
head without writes in flight (PIPE_NEVER_WAITS) from the adopted one.
Neither property is about correctness. Both guard the rate. The earlier
rules lose input cycles, but lose no operation and keep the order.
``finding4_read_port_priority`` and ``stall_cause`` judge the read port
from the ghost counters, not from the credit and tenure flops, so a fault
in those flops shows as a yield beyond the budget or as a stall within it.
Neither model measures what a stall costs. The rate that the current rules
keep is measured at the unit's ports by the regression runs
``join_wait_other_address``, ``hot_after_block`` and
``hot_after_block_turns`` (Verification, section D0 RTL).

``deadlock_bounded_drain`` runs the cycle function on a copy of the state
(port able, no input) for up to 20 cycles. It is evaluated in a rule guard
because rumur checks invariants on every successor before it looks the
state up, and a guard once per distinct state (in a smaller configuration,
17 s instead of 80 s). If
the copy breaks another property on its way, the check leaves it to that
property, which the search reaches on the same path. It implies that the
bank can return to idle from every state, so the pipeline model does not
also run rumur's liveness proof. Both bounds are tight. The switches
``SHORT_DRAIN_BOUND`` and ``SHORT_HOT_BOUND`` take one cycle off each (19
cycles and 3 waiting cycles), and both fail.

The worst drain, 20 cycles, follows six samples. ADD A arrives with
l2_ready low and a second ADD A with l2_ready high, which finds A's entry
out of the match at the head and allocates a second entry. Then come ADD B,
STORE B (which waits on B's entry for its class), ADD B (which waits behind
it, with l2_ready high) and ADD A (combined into A's second entry), the
others with l2_ready low. From there l2_ready stays high. The two samples
that wait on one entry replay one after the other, and each replay needs
its own write to pass W before it can drain. The ADD cannot join the entry
that the STORE has taken, so the join does not shorten this drain. With 2
read-port credits both bounds are the same as without them.

Measured bounds in the pipeline model: the in-flight count reaches 3, the
most that a combine count full at 3 allows.

Results
-------

The correct models pass. Each switch restores one faulty rule; each fails
with the expected property, at the shortest depth, in both models where it
applies:

=========================  ==========================================  ========
switch                     property that fails                         models
=========================  ==========================================  ========
BUGGY_WRITE_PENDING_BIT    ``data_no_loss``                            both
PIPE_DRAIN_FREES_ENTRY     ``ownership_write``                         both
BUGGY_MASK_WITH_WAITERS    ``ownership_unique_tag``                    both
NO_DRAIN_MASK              ``finding1_drain_lookup_race``              both
NO_WRITE_PENDING           ``finding2_operand_written_before_drain``   both
HIT_WINS_READ_PORT         ``finding4_read_port_priority``             pipeline
DRAIN_TAKES_PORT           ``stall_cause``                             pipeline
YIELD_KEEPS_TENURE         ``finding4_read_port_priority``             pipeline
NO_CREDIT_CAP              ``credit_bound``                            pipeline
HEAD_TAKES_COMBINES        ``finding4_hot_entry_drains``               pipeline
HEAD_QUEUES_SAME_CLASS     ``conflict_cause``                          both
SHORT_HOT_BOUND            ``finding4_hot_entry_drains``               pipeline
SHORT_DRAIN_BOUND          ``deadlock_bounded_drain``                  pipeline
REPLAY_NEVER_JOINS         ``join_progress``                           both
JOIN_TAKES_HEAD            ``finding4_hot_entry_drains`` (pipeline),   both
                           ``finding1_drain_lookup_race`` (messages)
JOIN_ANY_CLASS             ``data_no_loss`` (pipeline),                both
                           ``data_run`` (messages)
JOIN_FULL_ENTRY            ``data_no_loss`` (pipeline),                both
                           ``data_run`` (messages)
JOIN_WAIT_HOLDS_ALL        ``stall_cause``                             both
SAMPLE_PASSES_WAITER       ``order``                                   both
FORWARD_CLAIMS_PORT        ``finding4_read_port_priority``             pipeline
FORWARD_READS_RAM          ``data_no_loss``                            pipeline
PIPE_ONLY_WHEN_EMPTY       ``pipe_path``                               pipeline
PIPE_NEVER_WAITS           ``pipe_path``                               pipeline
PIPE_WAITS_ON_BUSY_HEAD    ``stall_cause``                             pipeline
PIPE_PAST_HEAD             ``order``                                   both
PIPE_WITH_DRAIN            ``output_one_word``                         pipeline
=========================  ==========================================  ========

These are 26 switch runs of the pipeline model and 13 of the message
model, 39 in all.

The case files are ``tests/cases/murphi_<model>_<switch>.txt`` (for example
``murphi_pipeline_buggy_write_pending_bit.txt``). The pipeline traces, and
the failing rule in each:

BUGGY_WRITE_PENDING_BIT (case A)
    Cycle 0 ADD A allocates e0 (``l2_ready`` low); cycle 3 ADD A combines
    into e0; cycle 4 the first op's W clears the bit; cycle 5 ``l2_ready``
    is high and the drain reads e0 while the second op is in C1. L2 gets
    ADD 1 with count 1 in cycle 6. Failing rule: eligibility from a bit
    that any write clears.

PIPE_DRAIN_FREES_ENTRY (case A, second part)
    Cycle 0 ADD A misses with ``l2_ready`` high and leaves from the
    pipeline; e0 is freed at once; in cycle 4 its op's write lands in the
    free e0 (a sample allocating e0 in cycles 1 to 3 would have been its
    next owner). Failing rule: a pipeline-drained entry not held by its
    in-flight count.

BUGGY_MASK_WITH_WAITERS (case B)
    Cycle 0 ADD A allocates e0; cycle 1 STORE A waits on e0 for its class;
    cycle 2 ``l2_ready`` is high and the faulty mask hides the head e0, so
    ADD A allocates e1 with tag A while e0 keeps its tag for its waiter,
    and e1 would leave before the waiter. Failing rule: masking an entry
    that has waiters.

NO_DRAIN_MASK (finding 1)
    Cycle 0 A allocates e0; cycle 1 ``l2_ready`` is high, so the head e0
    leaves the match, but L does not mask it. An A sample hits e0, which
    as the head takes no combine, and joins its conflict queue, and e0's tag
    is cleared on the registered waiter count 0. The waiter is stranded.
    Failing rule: no mask.

NO_WRITE_PENDING (finding 2)
    Cycle 0 A allocates e0 with ``l2_ready`` low; cycle 1 the drain reads
    e0, whose op is in C1. Failing rule: eligibility without in-flight
    count.

HIT_WINS_READ_PORT (finding 4)
    Cycle 0 A allocates e0; cycle 1 ``l2_ready`` is high, e0 leaves the
    match and A allocates e1. The writes of e0 and e1 pass W in cycles 4
    and 5, and in cycle 5 A combines into e1. In cycle 6 the combine is in
    R with no write to e1 in flight, so it must read the RAM, while e0 is
    eligible and ``l2_ready`` is high. e0's tenure (cycles 1 and 4) has
    reached the 2 credits, but the combine keeps the read port and e0 does
    not drain. Failing rule: the hit wins the port without credit.

DRAIN_TAKES_PORT (the read-port rule without credits)
    The same samples, with ``l2_ready`` low in cycle 4. In cycle 6 e0's
    tenure is 1, below the 2 credits, so the combine in R should take the
    port. The faulty rule drains e0 and holds the combine, and the next
    sample (ADD A) is not taken. Failing rule: the drain always has the
    port.

YIELD_KEEPS_TENURE
    Cycle 0 A allocates e0; cycle 1 ``l2_ready`` is high, e0 leaves the
    match and A allocates e1; cycle 2 B allocates e2. In cycles 5 and 6 A
    and B combine into e1 and e2, whose writes have passed W, so each
    combine needs the RAM in R in the next cycle. e0 gives up the port in
    cycles 6 and 7, with ``l2_ready`` high. Cycle 6 is not counted in its
    tenure, so in cycle 7 it yields once more after 2 port-able cycles
    with 2 credits. Failing rule: a yield that does not count in the
    tenure.

NO_CREDIT_CAP
    Cycle 0 A allocates e0, and its write passes W in cycle 4. In cycle 5
    ``l2_ready`` is high and the drain reads e0 with tenure 0. The refund of
    6 is not cut to the 2 credits, and the count becomes 6. Failing rule: no
    cap on the refund.

HEAD_TAKES_COMBINES (finding 4, hot entry)
    Cycle 0 A allocates e0; ``l2_ready`` high from cycle 1; cycle 4 A
    combines into e0, the head, which then cannot drain before its fifth
    port-able cycle. Failing rule: the head takes combines while the port
    can take it.

HEAD_QUEUES_SAME_CLASS (samples of one class queue while the port is busy)
    Cycle 0 ADD A allocates e0 with ``l2_ready`` low; cycle 1 ``l2_ready``
    is high and ADD A hits e0, the head, whose op is still in R. The head
    cannot drain yet, so it is not masked, and it takes no combine, so the
    sample waits in the conflict queue. Every later A sample then queues
    behind it. Failing rule: the head leaves the match only in the cycle in
    which the drain takes it.

SHORT_HOT_BOUND and SHORT_DRAIN_BOUND
    The first is the worst head wait: A allocates e0 in the cycle before
    ``l2_ready`` rises, and e0 drains in the fifth port-able cycle, after
    its op's W. The second is the six samples of the worst drain above.

REPLAY_NEVER_JOINS (the replay rule before the join)
    Cycle 0 ADD A allocates e0 with ``l2_ready`` low. In cycles 3 and 4 two
    STOREs to A wait on e0 for its class. In cycle 5 ``l2_ready`` is high,
    the drain reads e0, and ADD B allocates e1 behind it in the drain order.
    In cycle 6 the first STORE takes e0 anew, behind e1. In cycle 7 e0
    holds a STORE with count 1 and is not the drain-order head, but the
    second STORE waits for e0 to drain. Failing rule: a replay only into a
    drained entry.

JOIN_TAKES_HEAD (finding 4, hot entry)
    Cycle 0 ADD A allocates e0, and in cycles 4 and 5 two STOREs to A wait
    on it. In cycle 6 the first STORE takes the drained e0 anew, which is
    then the only entry in the drain order. With ``l2_ready`` high from
    cycle 7, the second STORE joins e0, the drain-order head, while the
    first STORE's op is in R. The join's op reaches W in cycle 11, so e0
    waits five port-able cycles. Failing rule: a join that ignores the
    head.

JOIN_ANY_CLASS
    Cycle 0 ADD A allocates e0, and in cycle 1 ``l2_ready`` is high, so e0
    leaves the match and ADD A allocates e1 behind it. In cycle 2 STORE A
    waits on e1 for its class, and in cycle 3 it joins e1. The drain reads
    a word that folds a STORE into an ADD in cycle 8. Failing rule: no
    class compare.

JOIN_FULL_ENTRY
    ADD A allocates e0 in cycle 0, and a second ADD A allocates e1 behind
    it in cycle 1, while e0 is out of the match. The ADDs of cycles 2 and 3
    fill e1's count (3). The ADD of cycle 4 waits on the full entry and
    joins it in cycle 5. The count wraps, and the word read from e1 in
    cycle 10 does not hold the count of its run. Failing rule: no
    full-count test.

JOIN_WAIT_HOLDS_ALL (the input stall before run 063)
    The first cycles are those of JOIN_TAKES_HEAD: ADD A allocates e0, two
    STOREs to A wait on it in cycles 4 and 5, the drain reads e0 in cycle
    5, and in cycle 6 the first STORE takes e0 anew, which is then the only
    entry in the drain order. The second STORE waits to join e0 at the
    head. In cycle 7 ``l2_ready`` is low and ADD B is offered. It could
    allocate a free entry, but the lookup holds it. Failing rule: a join
    that waits for the head holds every sample.

SAMPLE_PASSES_WAITER
    The same cycles 0 to 6. In cycle 7 STORE A hits e0, whose waiter is the
    second STORE, and combines into it as if e0 had no waiter. Its sample
    passes the waiting STORE. Failing rule: the waiter of a waiting join
    not counted.

FORWARD_CLAIMS_PORT (the read-port stall before run 063)
    Cycle 0 A allocates e0; cycle 3 ``l2_ready`` is high, e0 leaves the
    match and A allocates e1; cycle 4 A combines into e1. In cycle 5
    ``l2_ready`` is high and e0 is eligible, while the combine in R can take
    e1's value from e1's op in C1. The faulty rule lets it claim the port,
    and e0, with tenure 1 and 2 credits, gives up its drain for a read that
    is not needed. Failing rule: a combine that forwards claims the read
    port.

FORWARD_READS_RAM
    The same samples. In cycle 5 the combine is not held, but it folds the
    RAM's read data, which in the drain's cycle is e0's word, instead of
    the value forwarded from C1. The word read from e1 in cycle 9 is not
    the fold of one run. Failing rule: a combine that could forward reads
    the RAM.

PIPE_ONLY_WHEN_EMPTY (the pipeline path before the change of R4)
    Cycle 0 ADD A allocates e0 with ``l2_ready`` low. In cycle 1
    ``l2_ready`` is high and ADD B misses while e0 is in the drain order.
    The drain does not read and e0 holds A, so B must leave from the
    pipeline, but the earlier rule allocates e1 behind e0. Failing rule:
    the pipeline path only with an empty drain order.

PIPE_NEVER_WAITS
    Cycle 0 ADD A allocates e0 with ``l2_ready`` low, and its write passes
    W in cycle 4. In that cycle ``l2_ready`` is high and a second ADD A
    misses on e0, which has left the match and has no write in flight after
    the cycle. The faulty rule allocates e1 behind e0. The adopted rule
    holds the sample in cycles 4 and 5, the drain reads e0 in cycle 5, and
    the sample leaves from the pipeline in cycle 6. Failing rule: an entry
    taken behind a head without writes in flight.

PIPE_WAITS_ON_BUSY_HEAD
    Cycle 0 ADD A allocates e0 with ``l2_ready`` low. In cycle 1
    ``l2_ready`` is high and a second ADD A misses on e0, whose op is in R.
    The faulty rule holds the sample until e0 has drained, where the
    adopted rule allocates e1 behind e0. Failing rule: a wait behind a head
    with writes in flight.

PIPE_PAST_HEAD
    The same two samples. The faulty rule lets the second ADD A leave from
    the pipeline, and L2 gets it in cycle 2, while the first is still in
    e0. Failing rule: the pipeline path ignores the head's address.

PIPE_WITH_DRAIN
    Cycle 0 ADD A allocates e0 with ``l2_ready`` low, and its write passes
    W in cycle 4. In cycle 5 ``l2_ready`` is high and the drain reads e0,
    and ADD B misses and leaves from the pipeline in the same cycle. Both
    words are loaded into the output register. Failing rule: the pipeline
    path ignores the drain.

The message-model traces show the same failures as sequences of messages.
For NO_DRAIN_MASK the drain's DRAIN_REQ is in flight while the SAMPLE is
looked up. The faulty mask of BUGGY_MASK_WITH_WAITERS hides the head
whenever the port has a credit, as the RTL's head mask would without its
waiter term. Masked only while its DRAIN_REQ was in flight, a head with
waiters has no write in flight, so since the pipeline path changed (R4) a
sample of its address waits for the drain and then queues behind the
waiter, and the run found no error. In the trace the head is masked while
its write is in flight, the ADD to A allocates a second entry with its tag,
and the tag is seen twice once L2 is full. For HEAD_QUEUES_SAME_CLASS two
words wait in L2, so the third sample allocates the head, and after one
L2_ACCEPT the next sample of its class meets that head while the port has a
credit. For JOIN_TAKES_HEAD the join arrives while the DRAIN_REQ for its
entry is in flight, so the drain finds a write in flight
(``finding1_drain_lookup_race``). The message model has no clock and checks
no hot-entry bound. For REPLAY_NEVER_JOINS a sample of another class is
looked up while the second STORE could join, because a B entry is the
drain-order head. The JOIN_ANY_CLASS and JOIN_FULL_ENTRY traces join the B
entry while an A entry is the head. In the JOIN_WAIT_HOLDS_ALL and
SAMPLE_PASSES_WAITER traces the first STORE's REPLAY takes the drained A
entry anew, so the second STORE waits to join the drain-order head. Then
the lookup holds the input although a sample of another address would
allocate a free entry, or the next STORE to A combines into the head past
the waiting STORE. For PIPE_PAST_HEAD two ADDs to A leave from the pipeline
while L2 has room for them, and a third allocates e2 while L2 holds both
words. After one L2_ACCEPT the port has a credit, the head e2 is sealed
with its write still in flight, and a fourth ADD to A leaves from the
pipeline ahead of it. The message model has no cycle, so PIPE_WITH_DRAIN
has no counterpart there. The L2 credits already keep a slot for a drain in
flight.

The bank unit testbench replays the join, stall, credit and pipeline-path
traces at the bank's ports and checks every L2 word, the number of samples
that enter the conflict queue and the number of L2 operations. The credit
and pipeline-path replays also count the samples that leave from the
pipeline and the cycles in which the lookup holds a sample. The traces of
DRAIN_TAKES_PORT, YIELD_KEEPS_TENURE and NO_CREDIT_CAP start from reset, as
in the models, so that they meet a full credit count. The models have 2
credits and the RTL 16, so no trace spends them, and the bench checks the
tenure, the refund and the drain decision of R6 in every cycle of all its
traffic instead. Which traces fail on the RTL before each change, and on
copies of the RTL with one faulty rule put back, is in Verification,
section Model counterexamples.

Notes on the results:

* Case A as written in the second review combines the second op in cycle 2;
  then it is in C2, not C1, in cycle 5. The shortest trace the verifier found
  combines in cycle 3, which puts it in C1 in cycle 5. Both fail the same
  way.
* With the bit, the second op's write later lands in the freed entry (an
  ``ownership_write`` failure one cycle after the ``data_no_loss`` one).
* Finding 1 is not fixed by the head taking no combine alone. Without the
  mask, the sample goes to the conflict queue of an entry whose tag clears
  in the same cycle. The mask, with the waiter-count condition, is needed.
* Case B needs a waiter of another class, because a sample of the head's
  own class never waits on it (R12). The STORE waiter makes the reordering
  visible in memory.
* The head rule of R12 replaced an earlier one, under which the head left
  the match only in the cycle of its drain. That rule passed every property
  of the time. ``conflict_cause`` was added with the change, and the old
  rule is kept as the switch HEAD_QUEUES_SAME_CLASS.
* The message model found nothing beyond the switches: no interleaving of
  write completions, drain requests, L2 accepts, replays and joins breaks
  the adopted rules, with a pipeline of 3 ops in flight and any latency.
* The join left every earlier counterexample as it was. ``make
  model-cases`` rewrote the 16 earlier case files with the same traces.
* Keeping every join out of the drain-order head changed three join
  traces in each model. REPLAY_NEVER_JOINS, JOIN_ANY_CLASS and
  JOIN_FULL_ENTRY now put a second entry at the head of the drain order,
  so that the join's entry is not the head. The JOIN_TAKES_HEAD variant
  of each model is the same as before, so its trace is too, and only the
  text of its case file changed.
* Until run 063 the lookup took no sample while a join waited for the
  drain-order head, so a blocked slice stopped its whole bank. No
  correctness property needs that stall. It is now the switch
  JOIN_WAIT_HOLDS_ALL, which fails only ``stall_cause``.
* While a join waits, its entry is the head with waiters, so it keeps its
  tag and is not masked, and a sample that hits it cannot combine. We hold
  that sample at the input (R10). The other choice, a sample that enters
  the conflict queue behind the join, was run once in both models in run
  063 and passed (pipeline 1,584,993 states, messages 2,416,261 states).
  It fails no property, so it is not a switch. The RTL does not use it,
  because a hot address then fills the conflict queue one sample at a
  time: with it the regression runs ``combine_store`` and
  ``combine_full_count`` queued 1,980 and 2,972 samples, against bounds of
  24 and 66. The models do not bound how many samples of one address
  queue. Only those regression runs check it, at the unit's ports.
* The read-port stall before run 063 held every combine in R in the
  drain's cycle, also one that takes its entry value from a write in
  flight. It is the switch FORWARD_CLAIMS_PORT. A combine that claims
  the port also takes it from a head that has credits, so the switch fails
  ``finding4_read_port_priority``. The read-port rule (R6) is checked in
  the pipeline model alone.
* ``order`` checks each combine and join since run 063. Before, the
  pipeline run of SAMPLE_PASSES_WAITER failed only at cycle 13, on
  ``data_no_loss``, after 1,671,888 states and 233 s, and the message run
  on ``data_run`` after 1,442,121 states. With the check the pipeline run
  fails ``order`` at cycle 7 in 9 s. No earlier switch changed the
  property that it fails.
* The HIT_WINS_READ_PORT and DRAIN_TAKES_PORT traces have the same
  samples. Whether the combine in cycle 6 may take the port depends only
  on e0's tenure, which ``l2_ready`` in cycle 4 sets. In the
  FORWARD_CLAIMS_PORT and FORWARD_READS_RAM traces the combine takes its
  value from C1 and needs no port.
* The current pipeline path (R4) left every earlier switch failing with
  the same property, and every earlier pipeline trace as it was. Only the
  message trace of BUGGY_MASK_WITH_WAITERS changed, with the switch's mask
  (see above).
* In the PIPE_NEVER_WAITS trace the sample meets the head in the cycle in
  which the head's last write passes W. The same trace therefore also tells
  a rule that judges the head by its registered in-flight count alone,
  which would take the entry in that cycle.
* The traces of PIPE_PAST_HEAD and PIPE_WAITS_ON_BUSY_HEAD have the same
  two samples. Whether the second ADD may leave, wait or take an entry
  depends only on e0's op, which is in R in cycle 1.

Decisions
---------

The specification text left these open. We chose the following, the models
check them, and they are now rules of the specification.

R1. Registered decisions.
    Every decision of a cycle (drain, replay, lookup result, stalls,
    pipeline drain, bypass source) is taken from the state registered at
    the start of the cycle, and every table, queue and RAM update lands at
    its end. The only same-cycle path between units is the drain-order head,
    with ``l2_ready``, into L's match, for the mask.

R2. Mask and tag clear use the same registered waiter count.
    In a cycle t with ``l2_ready`` high, the drain-order head is masked out
    of L's match iff its waiter count registered at the start of t is zero,
    and its valid bit clears at the end of t iff that same count is zero,
    whether or not the drain takes it in t. A masked entry gains no waiter
    in t, so the two never disagree.

R3. ``l2_ready``, "the port can take it".
    It is the registered ready of the two-entry skid buffer. When it is high
    in cycle t, a word loaded into the L2 output register at the end of t is
    sent in t+1 and is taken; the output register never holds a word for
    longer. At most one word is loaded in a cycle (R4 makes the RAM drain and
    the pipeline drain exclusive, ``output_one_word``). The drain, the
    pipeline drain and the head rule (R12) all use the same ``l2_ready`` of
    the cycle.

R4. The pipeline path.
    A sample from the input FIFO that misses leaves from the pipeline iff
    ``l2_ready`` is high in its L cycle, the drain does not read in that
    cycle, and the drain-order head at the start of the cycle does not hold
    live content of the sample's address. Entries of other addresses may
    still be in the drain order. None of them holds an operation of the
    sample's address, because the sample finds no valid tag of it and only
    the head can be live without one, so the word leaves in order. The
    output register is loaded with the sample's word (count 1) at the end
    of the L cycle. The new entry's valid bit is clear from the end of the L
    cycle, its in-flight count is 1; its op still goes to W, may write its
    (dead) word to the RAM, and decrements the count. The entry is free the
    cycle after that W.

    With ``l2_ready`` high, a miss on the head's address waits at the input
    while the head has no write in flight after the cycle: none at the start
    of the cycle, or only the one that passes W in it. While the head still
    has a write in flight after the cycle, the sample takes a new entry
    behind the head. So does a miss in the drain's cycle on another address,
    and every miss with ``l2_ready`` low. The wait ends when the head drains
    or ``l2_ready`` falls. It lets the drain order empty once the entries
    left from a block have drained. An entry taken behind a head without
    writes in flight would be the next head, and every sample of words hit
    in turn would then need the read port, as a combine or as a drain,
    until the credits ran out (R6). Behind a head with writes in flight, as
    on a hot address, waiting would stop the input for those writes at
    every head change.

    A replay never leaves through the pipeline drain. A fresh replay is
    appended to the drain order, and a join stays in its entry's place
    there (R10).

R5. Drain timing.
    The head is eligible iff it holds live content and its registered
    in-flight count is zero. The drain's RAM read sees the RAM before the
    same cycle's W write. A drain is thus at least one cycle after the last
    write to its entry.

R6. The read port.
    A combine in R claims the operand RAM read port only when no write to
    its entry is in flight in C1, C2 or W, so that it must read its entry
    value from the RAM (R7). A join claims it as a combine does. An
    allocation or a fresh replay in R does not use the port and is never
    held. The drain and R share the port by credits:

    * The drain keeps a credit count, reset to ``CREDITS`` (16), and the
      head's tenure, the number of cycles with ``l2_ready`` high that the
      current drain-order head has spent without draining. The tenure is
      cleared when the head changes and while the order is empty.
    * In a cycle t in which R holds a combine that claims the port and the
      tenure is below the credit count, the combine reads the RAM and the
      head does not drain in t. Otherwise an eligible head drains when
      ``l2_ready`` is high, and the combine stays in R and reads in t+1, C1
      gets a bubble, and L does not advance in t (the input sample is not
      popped, a replay does not enter).
    * On a drain the credit count becomes the smaller of ``CREDITS`` and
      the count plus ``HEAD_CYCLES`` - 1 less the tenure, with
      ``HEAD_CYCLES`` = 5, a head's own share of four cycles waiting for
      its writes and one for the drain.

    A combine that takes its value from C1, C2 or W leaves R as usual and
    never uses the RAM's read data, which in the drain's cycle is the
    head's word.

    From its first port-able cycle a head takes no new operation (R10,
    R12), so a head that never gives up the port drains within 5
    port-able cycles, with a tenure of at most 4. A head that gives it up
    drains with a tenure of at most the credit count. So no refund is
    negative, the count never falls below min(``CREDITS``, 4), one head
    waits at most max(4, ``CREDITS``) port-able cycles, and a run of n
    heads spends at most 5n + ``CREDITS`` - min(``CREDITS``, 4) of them. In
    the RTL that is 16 cycles for one head, and the wait of an entry behind
    a run of heads grows by at most 12 port-able cycles over the rule
    without credits.

R7. Bypass.
    The op leaving R for C1 takes as its operand the value of the youngest
    of C1, C2 and W that writes the same entry number, else the RAM word read
    in R. Matching on the entry number alone is enough because an entry is
    never re-allocated while a write to it is in flight. The model folds as
    the op enters C1; the RTL may split the fold over C1 and C2 as it likes
    as long as the result equals that.

R8. Two more per-entry flops.
    A ``live`` bit: the entry holds content that has not drained. Valid and
    not live is the drained, waiting state. Live and not valid is a head that
    has left the match (R12) and still holds its content. An entry is free
    only when it is neither valid nor live and has no write in flight and no
    waiter. And an L-side copy of the
    combine count (``COUNT_W`` bits), from which L decides "full", since the
    RAM's count cannot be read in L. The RAM count written at W equals it
    when the drain reads (``data_no_loss`` checks this).

R9. The conflict queue carries the entry number.
    Each conflict-queue slot holds the sample word and the number of the
    entry it waits on (``ENTRY_W`` flops beside the 64-bit sample RAM). A
    replay uses that number; there is no second lookup. An entry's waiter
    count is the number of slots naming it, and an entry with waiters keeps
    its tag valid.

R10. Replay timing.
    The conflict-queue head replays into the entry it waits on in one of two
    ways, decided from the state at the start of cycle t. Neither enters in
    a cycle in which R is held (R6).

    * Fresh. If the entry is valid and not live (drained), the replay takes
      it anew in t: class of the sample, waiters -1, in-flight count 1,
      combine count 1, new owner, appended at the tail of the drain order.
      A fresh replay comes no earlier than the cycle after the drain that
      emptied its entry.
    * Join. If the entry is live with the replay's class and a combine count
      that is not full, the replay combines into it as a sample would:
      combine count +1, in-flight count +1, waiters -1, and no new place in
      the drain order. A join never goes into the drain-order head, whether
      ``l2_ready`` is high or low. It waits there, and takes the entry
      fresh once the head has drained. This is stricter than the combine
      rule (R12), which lets a sample into the head while ``l2_ready`` is
      low. It keeps ``l2_ready`` out of the replay decision, and a head
      with waiters then takes no further operation, so it drains once its
      writes have passed W.

    In every other case the head waits. While the head can take its
    drained entry anew or join, the lookup takes no input sample, so no
    later sample of the address passes the replay. While a join waits for
    its entry to leave the drain-order head, the lookup takes samples as
    usual, except one that hits the join's entry. That sample stays at the
    bank's input until the join has gone, so that it neither passes the
    waiting sample nor queues behind it. Waiting samples of one class
    therefore combine with each other once the entry before them holds
    their class: after a STORE or a full entry has drained, the first
    replay takes the entry anew and the next ones join it.

R11. Stalls are per sample.
    "No free entry" stalls only a sample that misses; "conflict queue full"
    stalls only a sample that would go to the conflict queue; a sample that
    can combine proceeds in both cases. An RTL that stalls in more cycles
    (for example on registered "table full" alone) is also covered by the
    other properties, since the models always include the cycle in which no
    sample is offered; an RTL that stalls in fewer is not. The only stalls
    that the rules allow are those of R6, R10 and this rule
    (``stall_cause``).

R12. The drain-order head while the port can take a word.
    In a cycle with ``l2_ready`` high, the drain-order FIFO's head at the
    start of the cycle takes no combine, whether or not it is eligible. If it
    has no waiters it leaves the match (R2) and keeps its content until the
    drain reads it. A sample of its address then misses. While the head has
    a write in flight after the cycle, the sample allocates a new entry
    behind it, where later samples combine. Otherwise it waits for the head
    to drain (R4). If the head has waiters it keeps its tag, and a hit on it
    goes to the conflict queue because it has waiters. A hit on a drained,
    waiting entry goes there for the same reason. So a sample enters the
    conflict queue only when the entry it meets holds another class, has
    waiters or has a full count (``conflict_cause``). In the message model,
    SEAL stands for the first cycle with the port able, and a head whose
    DRAIN_REQ is in flight counts as having the port.

R13. Allocation.
    A miss takes the lowest entry that is free in the registered state. An
    entry freed in cycle t (by the drain, or by its last write at W) can be
    allocated from t+1. The drain-order FIFO has ``PENDING_ENTRIES`` slots;
    an entry is in it at most once.

R14. Widths.
    The in-flight count needs 3 bits, because R, C1, C2 and W can hold four
    operations of one entry (the pipeline model, cut down, reaches 3). The
    waiter count needs to count to the conflict-queue depth.

R15. Hot entries on a toggling port.
    ``finding4_hot_entry_drains`` counts every ``l2_ready`` cycle of the
    head, consecutive or not. A head without waiters takes combines only in
    cycles with ``l2_ready`` low before its first cycle with the port able.
    From then on it is out of the match, so while ``l2_ready`` toggles its
    drain waits only for the operations already in flight to it and for
    the cycles it gives up to R (R6), and the address goes on combining in
    the entry behind it. A head with waiters keeps its tag, and the waiting
    samples never join it (R10). Its waiters are in the conflict queue, so
    no sample combines into it either, and it drains in the same way.

Suggested RTL assertions
------------------------

The properties map onto RTL assertions without ghost state: no two valid
tags equal; a write at W hits an entry that is not free; the drain reads
only an entry whose in-flight count is zero and whose combine count in RAM
equals the L-side count; an entry with a non-zero waiter count is valid and
equals the number of conflict-queue slots naming it; an eligible head with
``l2_ready`` high is read in that cycle unless R claims the port and the
tenure is below the credit count; no refund of credits is negative; the
head waits at most max(4, ``CREDITS``) ``l2_ready`` cycles; the L2 output
register takes at most one word a cycle; an offered sample waits only for
the causes of ``stall_cause``; a sample that enters the conflict queue meets
no entry that could take it as a combine; a join never goes into the
drain-order head; no sample is taken in a cycle in which a replay can
issue; no sample combines into the entry that the conflict-queue head
waits on. The lookup asserts the last four, the drain asserts the refund,
the bank asserts the output register's single word, and the bank testbench
checks the head wait and the read-port decision. No RTL assertion checks
``stall_cause`` or ``pipe_path``.
