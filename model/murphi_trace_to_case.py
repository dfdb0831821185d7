#!/usr/bin/env python3
"""Turn a rumur counterexample trace of a CPA bank model into a plain test case.

usage: murphi_trace_to_case.py MODEL SWITCH PROPERTY LOG OUT

MODEL is `pipeline` or `messages`, SWITCH the bug switch the run had on,
PROPERTY the property it was expected to break, LOG the verifier's output
(diff trace), OUT the text file to write (tests/cases/murphi_*.txt).
"""

import re
import sys

# What each switch restores and what a directed test should look for.
STORY = {
    "BUGGY_WRITE_PENDING_BIT": (
        "Second review, case A. Each entry keeps one write-pending bit instead "
        "of a count of writes in flight. The first op's write at W clears the "
        "bit while a second op combined into the same entry is still in the "
        "pipeline; the drain then reads a word that holds only the first op, "
        "sends it with combine count 1 and frees the entry. The second op is "
        "lost (its write later lands in a free entry).",
        "With the in-flight count the drain waits for the second op's write: "
        "L2 receives one ADD whose value is the sum of both operands with "
        "combine count 2 (or, if the drain is earlier, two contiguous runs)."),
    "PIPE_DRAIN_FREES_ENTRY": (
        "Second review, case A, second part. An entry whose content left "
        "through the pipeline drain is made free at once, although its op "
        "still travels to W. The write lands in a free entry (or, had a new "
        "sample allocated that entry meanwhile, in its next owner, and takes "
        "one off the next owner's in-flight count).",
        "With the in-flight count the entry stays out of the free list until "
        "its op passes W; a sample that misses in the meantime allocates "
        "another entry."),
    "BUGGY_MASK_WITH_WAITERS": (
        "Second review, case B. The drain-order head is masked out of the "
        "lookup while the port can take a word, even though a sample waits "
        "on it in the conflict queue. The sample in L misses and allocates "
        "a second entry "
        "with the same tag; it will leave to L2 before the older sample that "
        "waits in the conflict queue (for STOREs the memory ends with the "
        "older value).",
        "Masking only an entry with no waiters: the sample in L sees an entry "
        "with waiters and goes to the conflict queue behind the older sample; "
        "L2 receives the ops of the address in arrival order."),
    "NO_DRAIN_MASK": (
        "Design-review finding 1. The drain-order head e (no waiters) leaves "
        "the match, because the drain takes it or the port can take a word, "
        "while a sample for e's address is in L, and L does not mask e. The "
        "sample hits e, the head while the port can take it, so it goes to "
        "the conflict queue and e's waiter count becomes 1; e's tag is "
        "cleared on the registered waiter count 0. The waiting sample is "
        "stranded: its entry is no longer valid and it never replays.",
        "With the mask the sample misses, allocates a new entry behind e in "
        "the drain order and leaves after e's word."),
    "NO_WRITE_PENDING": (
        "Design-review finding 2. A new entry is eligible for the drain as "
        "soon as it is allocated, before its op has written the operand RAM "
        "at W. The drain reads a word that its owner has not written.",
        "The drain waits until the entry's in-flight count is zero (the "
        "allocating op has passed W)."),
    "HIT_WINS_READ_PORT": (
        "Design-review finding 4. A hit in R keeps the single operand RAM "
        "read port whatever the head's tenure and the credits, so the drain "
        "of an eligible head waits while hits to other entries pass through "
        "R. With enough hits the head (a hot entry's neighbour in the drain "
        "order) never drains.",
        "A combine in R that must read the RAM takes the port from an "
        "eligible head only while the head's tenure (its port-able cycles "
        "so far) is below the credit count. After that the drain reads the "
        "head, the combine is held one cycle in R and the input stalls."),
    "DRAIN_TAKES_PORT": (
        "The read-port rule before the credits. The drain always has the "
        "operand RAM's read port first, so a combine in R that must read "
        "the RAM is held whenever an eligible head drains, and the lookup "
        "stalls although the head has port-able cycles to spare.",
        "While the head's tenure is below the credit count, the combine "
        "reads the RAM and the head drains in a later port-able cycle. The "
        "lookup takes the sample."),
    "YIELD_KEEPS_TENURE": (
        "A port-able cycle in which the head gives the read port to a "
        "combine in R is not counted in the head's tenure. The head keeps "
        "yielding beyond its credits, for as long as combines need the RAM.",
        "Every port-able cycle of the head counts in its tenure, so it "
        "yields at most as many cycles as there are credits and drains "
        "within its bound."),
    "NO_CREDIT_CAP": (
        "The refund at a drain is not limited to CREDITS. A head that "
        "drains quickly returns more credits than the count may hold, and "
        "later heads may give up more port-able cycles than the drain bound "
        "allows.",
        "On a drain the credit count becomes the smaller of CREDITS and the "
        "count plus four less the head's tenure."),
    "HEAD_TAKES_COMBINES": (
        "Design-review finding 4 (hot entry). The drain-order head accepts "
        "combines while the L2 port can take it, so each new hit keeps its "
        "in-flight count above zero and the head cannot drain while the "
        "address stays hot.",
        "While the port can take a word, the head leaves the match and takes "
        "no combine; its in-flight count reaches zero within four cycles and "
        "it drains. A later sample of the address allocates a new entry "
        "behind it."),
    "HEAD_QUEUES_SAME_CLASS": (
        "The drain-order head leaves the match only in the cycle in which "
        "the drain takes it. While the port can take a word, a head whose "
        "operation is still in flight cannot drain yet and takes no "
        "combine, so a sample of its class waits in the conflict queue. The "
        "entry then has a waiter, every later sample of the address queues "
        "behind it, and waiting samples never combine with each other: "
        "combining stops while the slice is busy.",
        "In every cycle in which the port can take a word, a head without "
        "waiters leaves the match and keeps its content until the drain. "
        "The sample allocates a new entry behind it, and later samples "
        "combine there. A sample enters the conflict queue only when its "
        "entry holds another class, has waiters or a full count."),
    "SHORT_HOT_BOUND": (
        "The hot-entry bound one cycle shorter than the model's: the "
        "drain-order head may wait at most 3 port-able cycles. "
        "A head allocated in the cycle before the port opens waits 4, while "
        "its own operation passes R, C1, C2 and W.",
        "The head drains in its fifth port-able cycle at the latest, so the "
        "bound of 4 is tight."),
    "SHORT_DRAIN_BOUND": (
        "The drain bound one cycle shorter than the model's: with l2_ready "
        "high and no new sample, the bank must be idle within 19 cycles. "
        "From the state after these samples it needs 20, because two "
        "entries hold one address and the two samples that wait on a third "
        "entry replay one after the other, each behind its own write.",
        "The bank is idle within 20 cycles, so the bound of 20 is tight."),
    "REPLAY_NEVER_JOINS": (
        "The replay rule before the join. A conflict-queue head replays only "
        "once its entry has drained, and takes it anew with count 1. A head "
        "of the entry's class waits while the entry is live and not full, "
        "every later sample of the address meets an entry with waiters and "
        "queues, and the lookup goes on taking samples meanwhile. A hot "
        "address then leaves in operations of count 1 for as long as its "
        "samples keep coming.",
        "The head joins its live entry of the same class whose count is not "
        "full, as a sample would combine: count + 1, one more operation in "
        "flight, one waiter less, and no new place in the drain order. The "
        "lookup takes no sample in a cycle in which the head joins."),
    "JOIN_TAKES_HEAD": (
        "A join goes into the drain-order head, whatever the port does. "
        "Each join keeps the head's in-flight count above zero, so the "
        "head waits more than four port-able cycles (design-review finding "
        "4, hot entry), and a join in the cycle in which the drain takes the "
        "head reaches an entry whose word is already on its way to L2.",
        "While its entry is the drain-order head, the join waits. The lookup "
        "goes on taking samples, and one that hits the join's entry waits "
        "at the input. The head drains, and the replay then takes the "
        "entry anew."),
    "JOIN_ANY_CLASS": (
        "A join ignores the entry's class, so a replay of one class is "
        "folded into an entry of the other. The word that leaves mixes two "
        "classes and is not the fold of one run of its address.",
        "A head of another class waits until the entry has drained and then "
        "takes it anew with its own class."),
    "JOIN_FULL_ENTRY": (
        "A join ignores a full combine count. The count wraps, as the RTL's "
        "10-bit count would after 1,023, and the word that leaves does not "
        "carry the number of operations folded into it.",
        "A head that waits on a full entry waits until the entry has drained "
        "and takes it anew with count 1. The next head of the same class can "
        "then join it."),
    "JOIN_WAIT_HOLDS_ALL": (
        "The earlier lookup stall. The lookup takes no sample "
        "while the conflict-queue head could join its live entry, also in a "
        "cycle in which the join waits because that entry heads the drain "
        "order. The head drains only when the port can take a word, so the "
        "whole bank stops while its L2 slice is blocked, although the "
        "sample it holds back could combine, allocate or queue.",
        "A sample waits only while a replay can issue: a fresh replay into "
        "a drained entry, or a join into a live entry of its class that is "
        "not full and not the drain-order head. While the join waits for "
        "the head, samples are looked up as usual, and only one that hits "
        "the join's entry waits at the input."),
    "SAMPLE_PASSES_WAITER": (
        "While a join waits for the drain-order head, the lookup does not "
        "count the join's own waiter, so a sample of its address and class "
        "combines into the head while the port cannot take a word. The "
        "sample passes the older sample that waits in the conflict queue: "
        "the head's word skips the waiter's operation, which leaves later.",
        "The head has a waiter, so the sample never combines. It waits at "
        "the input until the join has gone, and the operations of the "
        "address leave in arrival order."),
    "FORWARD_CLAIMS_PORT": (
        "The earlier read-port stall. Every combine in R claims "
        "the operand RAM's read port, also one that takes its entry value "
        "from a write in flight in C1, C2 or W. The head then gives up the "
        "port for a read that the combine does not need, and once its "
        "credits are spent the combine is held in R and the lookup stalls.",
        "Only a combine with no write to its entry in flight needs the read "
        "port. A combine that forwards never takes the port from the head "
        "and moves on to C1 in the drain's cycle."),
    "FORWARD_READS_RAM": (
        "A combine in R that could take its entry value from a write in "
        "flight is not held in the drain's cycle, as the new rule allows, "
        "but it uses the RAM's read data instead of the forwarded value. "
        "The drain has the port in that cycle, so the data is the "
        "drain-order head's word, and the combine folds its operand into "
        "another entry's content.",
        "A combine that does not claim the port takes its entry value from "
        "the youngest write in flight to its entry (C1, C2 or W). In the "
        "drain's cycle the RAM's read data goes to L2 only."),
    "PIPE_ONLY_WHEN_EMPTY": (
        "The earlier pipeline path. A sample that misses leaves from the "
        "pipeline only while l2_ready is high and the drain order is empty. "
        "After a block the drain order keeps an entry for as long as traffic "
        "lasts, so every miss takes an entry, every sample of words hit in "
        "turn needs the operand RAM's read port as a combine or as a drain, "
        "and the bank loses input cycles once the read-port credits are "
        "spent.",
        "With l2_ready high a miss leaves from the pipeline unless the drain "
        "reads in that cycle or the drain-order head holds its address, so "
        "the drain order empties once the entries left from a block have "
        "drained."),
    "PIPE_NEVER_WAITS": (
        "A sample on the address of the drain-order head, which has left "
        "the match, takes a new entry behind the head also when the head "
        "has no write in flight after the cycle. The new entry is the next "
        "head, the next sample of its address takes an entry behind it "
        "again, and the drain order does not empty while the address is "
        "busy.",
        "The sample waits at the input until the head has drained and then "
        "leaves from the pipeline. It takes an entry behind the head only "
        "while the head still has a write in flight after the cycle, as on "
        "a hot address."),
    "PIPE_WAITS_ON_BUSY_HEAD": (
        "A sample on the address of the drain-order head also waits at the "
        "input while the head has writes in flight. On a hot address the "
        "input then stops at every head change until the head's last write "
        "has passed W.",
        "The sample takes a new entry behind a head that still has a write "
        "in flight after the cycle, and waits only for a head whose writes "
        "have all passed W."),
    "PIPE_PAST_HEAD": (
        "The pipeline path ignores the address of the drain-order head. A "
        "sample on the address of a head that has left the match, and still "
        "has a write in flight, leaves from the pipeline, and its operation "
        "reaches L2 before the older ones that the head holds.",
        "A sample on the head's address never leaves from the pipeline. It "
        "takes an entry behind a head that has a write in flight after the "
        "cycle, and otherwise waits for the head to drain."),
    "PIPE_WITH_DRAIN": (
        "The pipeline path ignores the drain. In a cycle in which the drain "
        "reads the head, a sample of another address that misses also "
        "leaves from the pipeline, and two words reach the L2 output "
        "register in one cycle. One of them is lost.",
        "In the drain's cycle a miss takes an entry and leaves through the "
        "drain order. The output register takes at most one word a cycle."),
}

EVL = {
    "EV_NONE": "-",
    "EV_STALL_READ": "stall: R held, the drain has the read port",
    "EV_STALL_FULL": "stall: no free entry",
    "EV_STALL_CQ": "stall: conflict queue full",
    "EV_STALL_JOIN": "stall: the conflict-queue head waits to join e{le}, the drain-order head",
    "EV_STALL_HIT": "stall: hits e{le}, which the conflict-queue head waits to join",
    "EV_ALLOC": "miss, allocates e{le}",
    "EV_PIPE_DRAIN": "miss, allocates e{le}, leaves from the pipeline",
    "EV_COMBINE": "hit, combines into e{le}",
    "EV_TO_CQ": "conflict, waits on e{le} in the conflict queue",
    "EV_REPLAY": "replay of {rop} takes e{le} (new samples stall)",
    "EV_JOIN": "replay of {rop} joins e{le} (new samples stall)",
    "EV_STALL_HEAD": "stall: waits for e{le}, the drain-order head of its address, to drain",
}


def parse(log):
    lines = open(log).read().splitlines()
    start = None
    for i, l in enumerate(lines):
        if l.startswith("The following is the error trace for the error:"):
            start = i
            break
    if start is None:
        sys.exit("no counterexample trace in " + log)
    error = ""
    steps = []  # (rule line, {field: value})
    cur = None
    for l in lines[start + 1:]:
        if l.startswith("End of the error trace"):
            break
        if not error and l.strip():
            error = l.strip()
            continue
        if l.startswith("Startstate") or l.startswith("Rule"):
            cur = (l, {})
            steps.append(cur)
        elif cur is not None and ":" in l and l.startswith("S."):
            k, v = l.split(":", 1)
            cur[1][k] = v
    return error, steps


class Names:
    """addr_t_N -> A, B in order of first appearance."""

    def __init__(self):
        self.m = {}

    def __call__(self, a):
        if a not in self.m:
            self.m[a] = "AB"[len(self.m)]
        return self.m[a]


class Samples:
    def __init__(self):
        self.ops = []          # (addr, cls, value)
        self.outstanding = {}  # addr -> [op index]

    relabel = None  # class -> class, applied to every sample

    def arrive(self, addr, cls):
        if self.relabel:
            cls = self.relabel.get(cls, cls)
        self.ops.append((addr, cls, len(self.ops) + 1))
        self.outstanding.setdefault(addr, []).append(len(self.ops) - 1)
        return len(self.ops) - 1

    def name(self, i):
        a, c, v = self.ops[i]
        return "op%d(%s %s %d)" % (i + 1, a, c, v)

    def word(self, addr, opc, count, lo, hi):
        """a word leaves to L2: ranks lo..hi of the outstanding ops of addr"""
        if self.relabel:
            opc = self.relabel.get(opc, opc)
        if lo in ("Undefined", None) or hi in ("Undefined", None):
            return "%s %s count %s, corrupt (not the fold of one run)" % (addr, opc, count)
        lo, hi = int(lo), int(hi)
        outs = self.outstanding.get(addr, [])
        run = outs[lo:hi + 1]
        names = "+".join("op%d" % (i + 1) for i in run)
        if any(self.ops[i][1] != opc for i in run):
            self.outstanding[addr] = outs[hi + 1:]
            return "%s %s count %s = %s, mixes classes (not the fold of one run)" % (
                addr, opc, count, names)
        value = fold([self.ops[i] for i in run])
        text = "%s %s count %s = %s, value %s" % (addr, opc, count, names, value)
        if lo != 0:
            text += " (older ops of %s still pending: out of order)" % addr
        self.outstanding[addr] = outs[hi + 1:]
        return text

    def memory(self):
        mem = {}
        for a, c, v in self.ops:
            mem[a] = mem.get(a, 0) + v if c == "ADD" else v
        return mem


def fold(ops):
    if not ops:
        return "?"
    c = ops[0][1]
    if c == "ADD":
        return sum(v for _, _, v in ops)
    return ops[-1][2]


def params(rule):
    return dict(re.findall(r"(\w+): (\w+)", rule.split('"', 2)[2]))


def pipeline(steps, names, smp):
    st = {}
    cq = []
    rows = []
    cycle = 0
    for rule, diff in steps:
        prev = dict(st)
        st.update(diff)
        if rule.startswith("Startstate"):
            continue
        if "deadlock_bounded_drain" in rule:
            break
        p = params(rule)
        ready = "1" if p.get("l2_ready") == "true" else "0"
        sent = "-"
        if prev.get("S.out.valid") == "true":
            sent = smp.word(names(prev["S.out.v.addr"]), prev["S.out.opc"],
                            prev["S.out.count"], prev.get("S.out.v.lo"),
                            prev.get("S.out.v.hi"))
        w = "e" + prev["S.w.e"] if prev.get("S.w.valid") == "true" else "-"
        ev = st.get("S.ev.l", "EV_NONE")
        le = st.get("S.ev.le", "?")
        inp = "-"
        what = EVL.get(ev, ev)
        rop = ""
        if ev in ("EV_REPLAY", "EV_JOIN"):
            rop = smp.name(cq.pop(0)) if cq else "?"
        if "sample" in rule and "no sample" not in rule:
            addr, cls = names(p["a"]), p["c"]
            if ev in ("EV_ALLOC", "EV_PIPE_DRAIN", "EV_COMBINE", "EV_TO_CQ"):
                i = smp.arrive(addr, cls)
                inp = smp.name(i)
                if ev == "EV_TO_CQ":
                    cq.append(i)
            else:
                inp = "%s %s (offered, not popped)" % (addr, cls)
        what = what.format(le=le, rop=rop)
        drain = "-"
        if st.get("S.ev.d") == "true":
            drain = "reads e" + st["S.ev.de"]
        elif st.get("S.ev.y") == "true":
            drain = "e%s yields the read port to R (tenure %s, credit %s)" % (
                st["S.ev.de"], prev.get("S.tenure", "?"), prev.get("S.credit", "?"))
        elif st.get("S.ev.m") == "true":
            drain = "e%s leaves the match" % st["S.ev.de"]
        rows.append((str(cycle), inp, ready, what, w, drain, sent))
        cycle += 1
    if st.get("S.out.valid") == "true":
        rows.append((str(cycle), "(after the failure)", "", "", "", "",
                     smp.word(names(st["S.out.v.addr"]), st["S.out.opc"],
                              st["S.out.count"], st.get("S.out.v.lo"),
                              st.get("S.out.v.hi"))))
    head = ("cycle", "input sample", "l2_ready", "L stage", "W writes",
            "drain", "L2 receives (word sent this cycle)")
    return head, rows


def messages(steps, names, smp, stopped, prop):
    st = {}
    cq = []
    rows = []
    n = 0
    l2 = []  # words in the L2 channel, described when sent
    for index, (rule, diff) in enumerate(steps):
        prev = dict(st)
        st.update(diff)
        if rule.startswith("Startstate"):
            continue
        n += 1
        name = rule.split('"')[1]
        p = params(rule)
        text = ""
        if name == "table: SAMPLE":
            addr, cls = names(p["a"]), p["c"]
            i = smp.arrive(addr, cls)
            text = smp.name(i) + ": "
            if stopped and index == len(steps) - 1:
                # an error statement stopped the step, so its outcome is not in the trace
                text += "the lookup stops on the check that the verifier names"
            elif int(st.get("S.cqn", 0)) > int(prev.get("S.cqn", 0)):
                cq.append(i)
                k = st.get("S.cq[%d].e" % (int(st["S.cqn"]) - 1), "?")
                text += "conflict, waits on e%s in the conflict queue" % k
            elif int(st.get("S.ln", 0)) > int(prev.get("S.ln", 0)) and not [
                    k for k in range(8) if prev.get("S.ent[%d].st" % k) == "FREE"
                    and st.get("S.ent[%d].st" % k) in ("LIVE", "FLUSH")]:
                k = min(k for k in range(8) if prev.get("S.ent[%d].st" % k) == "FREE")
                text += ("miss, allocates e%d, leaves from the pipeline (WORD to L2);"
                         " e%d is free again at once" % (k, k))
            else:
                alloc = [k for k in range(8)
                         if prev.get("S.ent[%d].st" % k) == "FREE"
                         and st.get("S.ent[%d].st" % k) in ("LIVE", "FLUSH")]
                if alloc and st.get("S.ent[%d].st" % alloc[0]) == "FLUSH":
                    text += "miss, allocates e%d, leaves from the pipeline (WORD to L2)" % alloc[0]
                elif alloc:
                    text += "miss, allocates e%d" % alloc[0]
                else:
                    comb = [k for k in range(8)
                            if "S.ent[%d].lcount" % k in diff]
                    text += "hit, combines into e%s" % (comb[0] if comb else "?")
        elif name == "pipe: WRITE_DONE":
            text = "write of the oldest op in flight lands in e%s%s" % (
                prev.get("S.pipe[0].e"),
                " (its content already left through the pipeline drain)"
                if prev.get("S.pipe[0].piped") == "true" else "")
        elif name == "drain: DRAIN_REQ":
            text = "drain unit takes the drain-order head e%s (%s)" % (
                st.get("S.de"), "frees it" if st.get("S.dfree") == "true"
                else "it has waiters: keeps its tag")
        elif name == "drain: SEAL":
            head = [k for k in range(8) if prev.get("S.ent[%d].st" % k) == "LIVE"
                    and st.get("S.ent[%d].st" % k) == "SEALED"]
            text = "the port can take a word: the head e%s leaves the match and keeps its content" % (
                head[0] if head else "?")
        elif name == "table: DRAIN_REQ":
            text = "e%s reads its word and sends it to L2" % prev.get("S.de")
        elif name == "L2: L2_ACCEPT":
            text = "L2 takes " + smp.word(
                names(prev["S.l2[0].v.addr"]), prev["S.l2[0].opc"],
                prev["S.l2[0].count"], prev.get("S.l2[0].v.lo"),
                prev.get("S.l2[0].v.hi"))
        elif name == "conflict queue: REPLAY":
            text = "the conflict-queue head's entry has drained: REPLAY sent"
        elif name == "table: REPLAY":
            text = "replay of %s takes e%s anew" % (
                smp.name(cq.pop(0)) if cq else "?", prev.get("S.cq[0].e"))
        elif name == "conflict queue: JOIN":
            text = "replay of %s joins e%s, which is live" % (
                smp.name(cq.pop(0)) if cq else "?", prev.get("S.cq[0].e"))
        rows.append((str(n), name, text))
    if prop == "stall_cause" and cq:
        free = [k for k in range(8) if st.get("S.ent[%d].st" % k) == "FREE"]
        rows.append((str(n + 1), "(no SAMPLE)", (
            "%s waits to join e%s, the drain-order head, and the lookup holds "
            "the input%s" % (smp.name(cq[0]), st.get("S.cq[0].e", "?"),
                             ", although a sample of another address would "
                             "allocate e%d" % free[0] if free else ""))))
    return ("step", "message", "what the bank does"), rows


def table(head, rows):
    w = [max(len(r[i]) for r in [head] + rows) for i in range(len(head))]
    out = []
    for r in [head] + rows:
        out.append("  ".join(c.ljust(w[i]) for i, c in enumerate(r)).rstrip())
    return out


def main():
    model, switch, prop, log, outp = sys.argv[1:6]
    error, steps = parse(log)
    names = Names()
    smp = Samples()
    note = None
    if switch == "BUGGY_MASK_WITH_WAITERS":
        classes = set(re.findall(r"\bc: (ADD|STORE)\b",
                                 "\n".join(r for r, _ in steps)))
        if classes == {"ADD"}:
            # The protocol only compares classes, so reading every ADD of the
            # trace as STORE gives the same trace; with STOREs the reordering
            # shows in memory.
            smp.relabel = {"ADD": "STORE"}
            note = ("The verifier's trace has every sample ADD; the protocol "
                    "only compares classes, so the same trace with every "
                    "sample STORE is shown (with ADDs the reordering shows in "
                    "the L2 order but not in memory).")
    if model == "pipeline":
        head, rows = pipeline(steps, names, smp)
    else:
        head, rows = messages(steps, names, smp, not error.startswith("invariant"), prop)
    story, fix = STORY[switch]
    out = []
    out.append("murphi counterexample: model/cpa_bank_%s.m with %s = true" % (model, switch))
    out.append("property broken: %s" % prop)
    out.append("verifier said: %s" % error)
    out.append("")
    out.append("what went wrong:")
    out += wrap(story)
    out.append("")
    out.append("what the adopted protocol does instead:")
    out += wrap(fix)
    out.append("")
    if note:
        out += wrap(note)
        out.append("")
    if model == "pipeline":
        out += wrap(
            "How to drive it: one line per clock cycle from reset. 'input "
            "sample' is the sample at the head of the bank input FIFO in "
            "that cycle (opN = the N-th sample the bank accepts; use the "
            "operand value given); '-' means the FIFO is empty. l2_ready is "
            "the port-able signal the bank sees in that cycle (the "
            "registered skid-buffer ready). Entries eN are numbered from 0; "
            "a new entry is the lowest free one.")
    else:
        out += wrap(
            "How to drive it: the message model has no cycles; each line is "
            "one message handled by the bank, in this order. Drive the "
            "samples (opN = the N-th sample the bank accepts, with the "
            "operand value given) and hold l2_ready low until the L2_ACCEPT "
            "and DRAIN_REQ steps need the port; any timing that keeps this "
            "order reproduces the case.")
    out.append("")
    out += table(head, rows)
    out.append("")
    out.append("a correct bank, given these samples:")
    out += wrap(
        "every L2 word of an address is the fold of a contiguous run of its "
        "samples of one class, in arrival order, with combine count = run "
        "length; after all words have left, memory holds " + ", ".join(
            "%s = %s" % kv for kv in sorted(smp.memory().items()))
        + " (memory starting at 0; ADD adds, STORE sets).")
    open(outp, "w").write("\n".join(out) + "\n")


def wrap(text, width=78):
    words = text.split()
    lines, cur = [], ""
    for w in words:
        if cur and len(cur) + 1 + len(w) > width:
            lines.append(cur)
            cur = w
        else:
            cur = cur + " " + w if cur else w
    if cur:
        lines.append(cur)
    return ["  " + l for l in lines]


if __name__ == "__main__":
    main()
