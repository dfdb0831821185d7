-- Dioptase-CPA bank: the bank pipeline cycle by cycle.
--
-- One firing of the rule "cycle, sample" or "cycle, no sample" is one clock
-- cycle.  Its parameters are the inputs of that cycle: the sample at the
-- head of the input FIFO (or none) and
-- l2_ready, the registered "the L2 skid buffer can take a word" signal.
-- Every decision in a cycle is made from the registered state at the start
-- of the cycle and every update lands at its end (Cycle takes all decisions
-- first, then applies the updates).
--
-- Stages: L (lookup), R (operand RAM read), C1, C2 (combine), W (RAM write),
-- and the L2 output register.  Operands are abstract: the operand of a
-- sample is its rank among the samples of its address that have not yet
-- left to L2, and a folded value is the run of ranks lo..hi that it covers
-- (see the bank protocol's model checking notes, section Data abstraction).
--
-- Bug switches: set exactly one to true to restore a faulty rule; the make
-- target model/model.mk does this with sed and expects the named property
-- to fail.

const
  NE          : 3;    -- PENDING_ENTRIES
  CQD         : 2;    -- conflict queue depth
  MAXCOUNT    : 3;    -- combine count at which an entry is full (at 4 the run takes over four minutes)
  MAXIF       : 5;    -- range of the in-flight count (3 is reached; a 5th increment is flagged)
  MAXSEQ      : 15;   -- ranks of outstanding samples of one address
  NGEN        : 4;    -- owner ids (ghost)
  CREDITS     : 2;    -- read-port credits (16 in the RTL; at 5 the run did not end within four minutes)
  HEAD_CYCLES : 5;    -- port-able cycles of a head's own share
  CREDIT_TOP  : 6;    -- range of the credit register, CREDITS + HEAD_CYCLES - 1 (reached only without the cap)
  HOT_BOUND   : 4;    -- finding 4: most port-able cycles a drain head waits, max(4, CREDITS)
  RUN_BOUND   : 4;    -- credit: excess of a run of heads plus the head's wait, max(4, CREDITS)
  DRAIN_BOUND : 20;   -- deadlock: cycles to drain everything, port able

  TRACE_EVENTS : false;   -- record what L and the drain did (for traces)

  BUGGY_WRITE_PENDING_BIT : false;  -- case A: one write-pending bit per entry
  PIPE_DRAIN_FREES_ENTRY  : false;  -- case A (2): a pipeline-drained entry is free at once
  BUGGY_MASK_WITH_WAITERS : false;  -- case B: mask the drained entry even with waiters
  NO_DRAIN_MASK           : false;  -- finding 1: no mask at all
  NO_WRITE_PENDING        : false;  -- finding 2: the drain does not wait for writes in flight
  HIT_WINS_READ_PORT      : false;  -- finding 4: a hit in R keeps the read port, credit or not
  DRAIN_TAKES_PORT        : false;  -- the read-port rule before the credits: the drain always has the port
  YIELD_KEEPS_TENURE      : false;  -- a cycle given up to R does not count in the head's tenure
  NO_CREDIT_CAP           : false;  -- the refund is not limited to CREDITS
  HEAD_TAKES_COMBINES     : false;  -- finding 4: the head takes combines while the port can take it
  HEAD_QUEUES_SAME_CLASS  : false;  -- the head leaves the match only when it drains, so a sample of its
                                    -- class queues behind a head that cannot drain yet
  SHORT_HOT_BOUND         : false;  -- the two bounds one cycle shorter, which must fail
  SHORT_DRAIN_BOUND       : false;
  REPLAY_NEVER_JOINS      : false;  -- a replay waits for its entry to drain, as before the join
  JOIN_TAKES_HEAD         : false;  -- a join may go into the drain-order head
  JOIN_ANY_CLASS          : false;  -- a join ignores the entry's class
  JOIN_FULL_ENTRY         : false;  -- a join ignores a full count
  JOIN_WAIT_HOLDS_ALL     : false;  -- the earlier stall: no sample is taken while a join waits for the head
  SAMPLE_PASSES_WAITER    : false;  -- a sample that hits a waiting join's entry combines as if it had no waiter
  FORWARD_CLAIMS_PORT     : false;  -- the earlier stall: a combine in R that forwards also claims the read port
  FORWARD_READS_RAM       : false;  -- a combine that could forward reads the RAM while the drain has the port
  PIPE_ONLY_WHEN_EMPTY    : false;  -- the earlier pipeline path: only with the drain order empty, and no wait
  PIPE_NEVER_WAITS        : false;  -- a sample on a settled head's address takes an entry behind it
  PIPE_WAITS_ON_BUSY_HEAD : false;  -- it also waits while the head has writes in flight
  PIPE_PAST_HEAD          : false;  -- the pipeline path ignores the head's address
  PIPE_WITH_DRAIN         : false;  -- the pipeline path also in a cycle in which the drain reads

type
  eid_t  : 0..NE-1;
  ecnt_t : 0..NE;
  addr_t : scalarset(2);   -- two addresses, symmetric
  cls_t  : enum { ADD, STORE };
  seq_t  : 0..MAXSEQ;
  narr_t : 0..MAXSEQ+1;
  cnt_t  : 0..MAXCOUNT;
  if_t   : 0..MAXIF;
  wt_t   : 0..CQD;
  cqn_t  : 0..CQD;
  gen_t  : 0..NGEN-1;
  kind_t : enum { K_NEW, K_COMB };
  evl_t  : enum { EV_NONE, EV_STALL_READ, EV_STALL_FULL, EV_STALL_CQ, EV_STALL_JOIN,
                  EV_STALL_HIT, EV_ALLOC, EV_PIPE_DRAIN, EV_COMBINE, EV_TO_CQ, EV_REPLAY,
                  EV_JOIN, EV_STALL_HEAD };   -- EV_STALL_JOIN only under JOIN_WAIT_HOLDS_ALL

  -- abstract operand / folded value: ranks lo..hi of one address, one class
  val_t : record
    addr : addr_t;
    cls  : cls_t;
    bad  : boolean;   -- not a fold of one contiguous run (lo, hi undefined)
    lo   : seq_t;
    hi   : seq_t;
  end;

  -- per-entry flops (gen, clo, chi are ghost)
  ent_t : record
    valid    : boolean;  -- tag valid
    tag      : addr_t;
    cls      : cls_t;
    waiters  : wt_t;
    inflight : if_t;     -- writes in flight (a bit under BUGGY_WRITE_PENDING_BIT)
    live     : boolean;  -- holds content that has not drained
    lcount   : cnt_t;    -- L-side copy of the combine count
    gen      : gen_t;    -- ghost: owner id of this allocation
    clo      : seq_t;    -- ghost: run committed to the content in L
    chi      : seq_t;
  end;

  -- operand RAM word (undefined: not written since the entry was allocated)
  ram_t : record
    opc   : cls_t;
    count : cnt_t;
    v     : val_t;
    gen   : gen_t;    -- ghost: owner that wrote it
  end;

  -- pipeline register R, C1, C2, W
  op_t : record
    valid : boolean;
    kind  : kind_t;   -- K_NEW: allocation or fresh replay; K_COMB: combine or join (reads)
    e     : eid_t;
    gen   : gen_t;    -- ghost: owner id of the entry at L
    piped : boolean;  -- ghost: its content left through the pipeline drain
    opc   : cls_t;    -- the entry's opcode
    count : cnt_t;    -- R: unused; C1..W: combine count of the new content
    v     : val_t;    -- R: the sample's own operand; C1..W: the new content
  end;

  cq_t : record
    v : val_t;        -- the sample (lo = hi = its rank)
    e : eid_t;        -- the entry it waits on
  end;

  out_t : record
    valid : boolean;
    opc   : cls_t;
    count : cnt_t;
    v     : val_t;
  end;

  ev_t : record
    l  : evl_t;
    le : eid_t;
    d  : boolean;     -- the drain reads the head
    y  : boolean;     -- the eligible head yields the read port to R
    m  : boolean;     -- the head leaves the match without a drain
    de : eid_t;
  end;

  st_t : record
    ent  : array [eid_t] of ent_t;
    ram  : array [eid_t] of ram_t;
    dord : array [eid_t] of eid_t;     -- drain-order FIFO, head at 0
    dn   : ecnt_t;
    cq   : array [0..CQD-1] of cq_t;   -- conflict queue, head at 0
    cqn  : cqn_t;
    r    : op_t;
    c1   : op_t;
    c2   : op_t;
    w    : op_t;
    out  : out_t;                      -- L2 output register
    narr : array [addr_t] of narr_t;   -- ghost: outstanding samples per address
    credit : 0..CREDIT_TOP;            -- read-port credits
    tenure : 0..HOT_BOUND+1;           -- port-able cycles of the head so far (saturates)
    hot  : 0..HOT_BOUND+1;             -- ghost: port-able cycles the head waited
    excess : 0..RUN_BOUND+1;           -- ghost: cycles the heads of the run before it took beyond their share
    -- violations seen by event checks (ghost)
    x_own_write : boolean;
    x_data_run  : boolean;
    x_no_loss   : boolean;
    x_order     : boolean;
    x_f2        : boolean;
    x_f4_prio   : boolean;
    x_refund    : boolean;
    x_bound     : boolean;
    x_cause     : boolean;
    x_join      : boolean;
    x_stall     : boolean;
    x_pipe      : boolean;
    x_out       : boolean;
    ev   : ev_t;
  end;

var
  S : st_t;

------------------------------------------------------------------------------
-- entry predicates (the design's view)

function Free(var s : st_t; e : eid_t) : boolean;
begin
  return !s.ent[e].valid & !s.ent[e].live & s.ent[e].inflight = 0 & s.ent[e].waiters = 0;
end;

function Eligible(var s : st_t; e : eid_t) : boolean;
begin
  if NO_WRITE_PENDING then
    return s.ent[e].live;
  endif;
  return s.ent[e].live & s.ent[e].inflight = 0;
end;

-- the head is masked out of the match in L in a cycle in which it leaves
-- the match (its waiter count is the registered one)
function Masked(var s : st_t; e : eid_t) : boolean;
begin
  if NO_DRAIN_MASK then return false; endif;
  if BUGGY_MASK_WITH_WAITERS then return true; endif;
  return s.ent[e].waiters = 0;
end;

function Idle(var s : st_t) : boolean;
begin
  return s.dn = 0 & s.cqn = 0 & !s.r.valid & !s.c1.valid & !s.c2.valid
       & !s.w.valid & !s.out.valid
       & forall k : eid_t do
           !s.ent[k].valid & !s.ent[k].live & s.ent[k].inflight = 0
           & s.ent[k].waiters = 0
         endforall;
end;

------------------------------------------------------------------------------
-- ghost helpers

procedure Bubble(var p : op_t);
begin
  undefine p;
  p.valid := false;
end;

-- owner id for a new allocation of entry e: the lowest id that no write in
-- flight to e carries, so that a stale write is always caught at W
function FreshGen(var s : st_t; e : eid_t) : gen_t;
begin
  for g : gen_t do
    if !(s.r.valid  & s.r.e  = e & s.r.gen  = g)
     & !(s.c1.valid & s.c1.e = e & s.c1.gen = g)
     & !(s.c2.valid & s.c2.e = e & s.c2.gen = g)
     & !(s.w.valid  & s.w.e  = e & s.w.gen  = g) then
      return g;
    endif;
  endfor;
  return NGEN-1;
end;

-- rank of a newly accepted sample of address a
procedure Arrive(var s : st_t; a : addr_t; var sq : seq_t);
begin
  if s.narr[a] > MAXSEQ then
    s.x_bound := true;
    sq := MAXSEQ;
  else
    sq := s.narr[a];
    s.narr[a] := s.narr[a] + 1;
  endif;
end;

function Fold(a : val_t; b : val_t) : val_t;
var r : val_t;
begin
  r := b;
  if a.bad | b.bad | a.addr != b.addr | a.cls != b.cls | a.hi + 1 != b.lo then
    r.bad := true;
    undefine r.lo;
    undefine r.hi;
  else
    r.lo := a.lo;
  endif;
  return r;
end;

procedure ShiftVal(var s : st_t; var v : val_t; a : addr_t; k : narr_t);
begin
  if v.addr = a & !v.bad then
    if v.lo < k then
      s.x_data_run := true;   -- a run holding a rank that already left
    else
      v.lo := v.lo - k;
      v.hi := v.hi - k;
    endif;
  endif;
end;

-- the word in the L2 output register is sent: check it against the arrival
-- order of its address, then renumber the ranks of that address
procedure Emit(var s : st_t);
var v : val_t; a : addr_t; k : narr_t;
begin
  v := s.out.v;
  if v.bad | v.cls != s.out.opc then
    s.x_data_run := true;
    return;
  endif;
  a := v.addr;
  if v.lo != 0 then
    s.x_order := true;
    return;
  endif;
  if v.hi - v.lo + 1 != s.out.count then
    s.x_data_run := true;
    return;
  endif;
  k := v.hi + 1;
  if s.narr[a] < k then s.x_data_run := true; return; endif;
  s.narr[a] := s.narr[a] - k;
  for e : eid_t do
    if s.ent[e].live & s.ent[e].tag = a then
      if s.ent[e].clo < k then
        s.x_data_run := true;
      else
        s.ent[e].clo := s.ent[e].clo - k;
        s.ent[e].chi := s.ent[e].chi - k;
      endif;
    endif;
    if !isundefined(s.ram[e].gen) then ShiftVal(s, s.ram[e].v, a, k); endif;
  endfor;
  if s.r.valid  then ShiftVal(s, s.r.v,  a, k); endif;
  if s.c1.valid then ShiftVal(s, s.c1.v, a, k); endif;
  if s.c2.valid then ShiftVal(s, s.c2.v, a, k); endif;
  if s.w.valid  then ShiftVal(s, s.w.v,  a, k); endif;
  for i : 0..CQD-1 do
    if i < s.cqn then ShiftVal(s, s.cq[i].v, a, k); endif;
  endfor;
end;

-- undefine everything that an idle field holds
procedure Canon(var s : st_t);
begin
  for e : eid_t do
    if !s.ent[e].valid & !s.ent[e].live then
      undefine s.ent[e].tag;
      if s.ent[e].inflight = 0 & s.ent[e].waiters = 0 then
        undefine s.ent[e].gen;
      endif;
    endif;
    if !s.ent[e].live then
      undefine s.ent[e].cls;
      undefine s.ent[e].lcount;
      undefine s.ent[e].clo;
      undefine s.ent[e].chi;
    endif;
    if !s.ent[e].valid & !s.ent[e].live & s.ent[e].inflight = 0 then
      undefine s.ram[e];
    endif;
  endfor;
  for i : eid_t do
    if i >= s.dn then undefine s.dord[i]; endif;
  endfor;
  for i : 0..CQD-1 do
    if i >= s.cqn then undefine s.cq[i]; endif;
  endfor;
  if !s.r.valid  then Bubble(s.r);  endif;
  if !s.c1.valid then Bubble(s.c1); endif;
  if !s.c2.valid then Bubble(s.c2); endif;
  if !s.w.valid  then Bubble(s.w);  endif;
  if !s.out.valid then undefine s.out; s.out.valid := false; endif;
  if !TRACE_EVENTS then undefine s.ev; endif;
end;

procedure IncInflight(var s : st_t; e : eid_t);
begin
  if BUGGY_WRITE_PENDING_BIT then
    s.ent[e].inflight := 1;
  elsif s.ent[e].inflight = MAXIF then
    s.x_bound := true;
  else
    s.ent[e].inflight := s.ent[e].inflight + 1;
  endif;
end;

------------------------------------------------------------------------------
-- one clock cycle

procedure Cycle(var s : st_t; iv : boolean; ia : addr_t; ic : cls_t;
                l2_ready : boolean);
-- Decisions are taken first, all from the registered state; the updates
-- follow, in an order in which no update is read by a later decision.
var
  dgo   : boolean;  -- the drain takes the head this cycle
  elig  : boolean;
  dh    : eid_t;
  dw0   : boolean;  -- registered: the head has no waiters
  hmask : boolean;  -- the head leaves the match this cycle (if it has no waiters)
  left  : boolean;  -- it does so now without a drain (for traces)
  rfwd  : boolean;  -- a write to R's entry is in flight in C1, C2 or W
  rneed : boolean;  -- R holds a combine that needs the read port
  rhold : boolean;  -- R keeps its op (the drain took the read port)
  yield : boolean;  -- R takes the read port from the head
  share : boolean;  -- the ghost budget lets R take it
  refund: -HOT_BOUND-2..CREDIT_TOP+HEAD_CYCLES;
  act   : evl_t;    -- what L does this cycle
  found : boolean;
  m     : eid_t;    -- entry that L works on
  h     : eid_t;    -- entry of the conflict-queue head
  fresh : boolean;  -- the head's entry has drained: a fresh replay
  jheld : boolean;  -- the head can join its live entry
  jgo   : boolean;  -- and does so this cycle
  jdue  : boolean;  -- the adopted join, judged without the switches
  hsame : boolean;  -- the drain-order head is live on the sample's address
  hdone : boolean;  -- the head has no write in flight after this cycle
  hmiss : boolean;  -- the adopted lookup finds no entry for the sample
  pipe  : boolean;  -- a miss leaves from the pipeline
  pwait : boolean;  -- a miss waits for the head to drain
  wseen : wt_t;     -- the waiter count that the sample's combine test sees
  re    : eid_t;    -- the entry the read port returns
  e     : eid_t;
  sq    : seq_t;
  g     : gen_t;
  q     : cq_t;
  op    : op_t;     -- op that enters C1
  acc   : val_t;
  accn  : cnt_t;
  hasacc: boolean;
begin
  -- the word loaded into the L2 output register last cycle is sent now
  -- (the skid buffer had room: l2_ready was high when it was loaded)
  if s.out.valid then
    Emit(s);
    undefine s.out;
    s.out.valid := false;
  endif;

  ---- decision: drain ------------------------------------------------------
  -- A combine that takes its entry value from a write in flight does not
  -- need the read port (matched on the entry number as in the RTL, where a
  -- pipeline-drained op in W writes nothing).
  rfwd := false;
  if s.r.valid then
    if s.c1.valid then rfwd := s.c1.e = s.r.e; endif;
    if s.c2.valid then rfwd := rfwd | s.c2.e = s.r.e; endif;
    if s.w.valid & !s.w.piped then rfwd := rfwd | s.w.e = s.r.e; endif;
  endif;
  rneed := s.r.valid & s.r.kind = K_COMB & (FORWARD_CLAIMS_PORT | !rfwd);
  -- R takes the port from an eligible head while the head's tenure is below
  -- the credit count
  if HIT_WINS_READ_PORT then
    yield := rneed;
  elsif DRAIN_TAKES_PORT then
    yield := false;
  else
    yield := rneed & s.tenure < s.credit;
  endif;
  dgo := false;
  elig := false;
  dw0 := false;
  if s.dn > 0 then
    dh := s.dord[0];
    dw0 := s.ent[dh].waiters = 0;
    elig := Eligible(s, dh);
    dgo := elig & l2_ready & !yield;
  endif;

  -- the ghost budget: the head may give up the port while it has waited
  -- fewer port-able cycles than CREDITS less the excess of the heads before
  -- it (the true need of R, whatever the switches say)
  share := s.r.valid & s.r.kind = K_COMB & !rfwd & s.hot + s.excess < CREDITS;
  if s.dn > 0 & elig & l2_ready & !dgo & !share then
    s.x_f4_prio := true;
  endif;

  ---- drain: credits and tenure --------------------------------------------
  if dgo then
    refund := s.credit + HEAD_CYCLES - 1 - s.tenure;
    if refund < 0 then
      s.x_refund := true;
      refund := 0;
    endif;
    if refund > CREDITS & !NO_CREDIT_CAP then
      refund := CREDITS;
    endif;
    if refund > CREDIT_TOP then
      refund := CREDIT_TOP;
    endif;
    s.credit := refund;
  endif;
  if s.dn = 0 | dgo then
    s.tenure := 0;
  elsif l2_ready & !(YIELD_KEEPS_TENURE & elig & yield) & s.tenure <= HOT_BOUND then
    s.tenure := s.tenure + 1;
  endif;

  -- ghost: the head's port-able cycles, and the run's excess over
  -- HEAD_CYCLES a head
  if dgo then
    if s.excess + s.hot > HEAD_CYCLES - 1 then
      s.excess := s.excess + s.hot - (HEAD_CYCLES - 1);
      if s.excess > RUN_BOUND then s.excess := RUN_BOUND + 1; endif;
    else
      s.excess := 0;
    endif;
  endif;
  if s.dn = 0 | dgo then
    s.hot := 0;
  elsif l2_ready & s.hot <= HOT_BOUND then
    s.hot := s.hot + 1;
  endif;
  rhold := dgo & rneed;
  if HEAD_TAKES_COMBINES | HEAD_QUEUES_SAME_CLASS then
    hmask := dgo;
  else
    hmask := s.dn > 0 & l2_ready;
  endif;

  ---- decision: L (replay first, then the input sample) --------------------
  -- A join never goes into the drain-order head, whatever l2_ready does.
  -- While it waits there, the input sample is looked up as usual, but one
  -- that hits the join's entry stays at the input instead of queueing
  -- behind the join, so that one address does not fill the queue.
  fresh := false;
  jheld := false;
  jgo := false;
  jdue := false;
  if s.cqn > 0 then
    h := s.cq[0].e;
    fresh := s.ent[h].valid & !s.ent[h].live;
    jheld := !REPLAY_NEVER_JOINS & s.ent[h].live
           & (JOIN_ANY_CLASS | s.ent[h].cls = s.cq[0].v.cls)
           & (JOIN_FULL_ENTRY | s.ent[h].lcount < MAXCOUNT);
    jgo := jheld & (JOIN_TAKES_HEAD | !(s.dn > 0 & s.dord[0] = h));
    jdue := s.ent[h].live & s.ent[h].cls = s.cq[0].v.cls & s.ent[h].lcount < MAXCOUNT
          & !(s.dn > 0 & s.dord[0] = h) & !rhold;
  endif;
  -- pipeline path: with l2_ready high a miss leaves from the pipeline
  -- unless the drain reads or the head holds its address; on the address of
  -- a head whose writes have all passed W by the end of the cycle it waits
  hsame := false;
  hdone := false;
  if s.dn > 0 then
    hsame := iv & s.ent[dh].live & s.ent[dh].tag = ia;
    hdone := s.ent[dh].inflight = 0
           | (s.w.valid & s.w.e = dh & s.ent[dh].inflight = 1);
  endif;
  hmiss := iv;
  for k : eid_t do
    if s.ent[k].valid & s.ent[k].tag = ia
       & !(l2_ready & s.dn > 0 & k = dh & s.ent[k].waiters = 0) then
      hmiss := false;
    endif;
  endfor;
  if PIPE_ONLY_WHEN_EMPTY then
    pipe := l2_ready & s.dn = 0;
    pwait := false;
  else
    pipe := l2_ready & (PIPE_WITH_DRAIN | !dgo) & (PIPE_PAST_HEAD | !hsame);
    pwait := l2_ready & hsame & (PIPE_WAITS_ON_BUSY_HEAD | hdone) & !PIPE_NEVER_WAITS;
  endif;

  act := EV_NONE;
  if rhold then
    if iv then act := EV_STALL_READ; endif;
  elsif fresh then
    act := EV_REPLAY;
    m := h;
  elsif jgo then
    act := EV_JOIN;
    m := h;
  elsif jheld & JOIN_WAIT_HOLDS_ALL then
    act := EV_STALL_JOIN;
    m := h;
  elsif iv then
    found := false;
    for k : eid_t do
      if !found & s.ent[k].valid & s.ent[k].tag = ia
         & !(hmask & k = dh & Masked(s, dh)) then
        found := true; m := k;
      endif;
    endfor;
    if found then
      wseen := s.ent[m].waiters;
      if SAMPLE_PASSES_WAITER & jheld & !jgo & m = h then
        wseen := wseen - 1;
      endif;
      if s.ent[m].live & s.ent[m].cls = ic & wseen = 0
         & s.ent[m].lcount < MAXCOUNT
         & (HEAD_TAKES_COMBINES | !(s.dn > 0 & s.dord[0] = m & l2_ready)) then
        act := EV_COMBINE;
      elsif jheld & m = h then
        act := EV_STALL_HIT;
      elsif s.cqn < CQD then
        act := EV_TO_CQ;
        if s.ent[m].live & s.ent[m].cls = ic & s.ent[m].waiters = 0
           & s.ent[m].lcount < MAXCOUNT then
          s.x_cause := true;
        endif;
      else
        act := EV_STALL_CQ;
      endif;
    else
      for k : eid_t do
        if !found & Free(s, k) then found := true; m := k; endif;
      endfor;
      if !found then
        act := EV_STALL_FULL;
      elsif pwait then
        act := EV_STALL_HEAD;
        m := dh;
      elsif pipe then
        act := EV_PIPE_DRAIN;
      else
        act := EV_ALLOC;
      endif;
    endif;
  endif;
  if act = EV_REPLAY | act = EV_ALLOC | act = EV_PIPE_DRAIN then
    g := FreshGen(s, m);
  endif;
  if jdue & act != EV_JOIN then
    s.x_join := true;
  endif;

  -- the adopted pipeline path, judged without the switches: with l2_ready
  -- high a miss takes an entry only in the drain's cycle or behind a head of
  -- its address that still has a write in flight
  if act = EV_ALLOC & l2_ready & ((!dgo & !hsame) | (hsame & hdone)) then
    s.x_pipe := true;
  endif;

  -- an offered sample waits only for a replay that issues, for the read
  -- port that a combine needing the RAM lost to a head without credit, for
  -- its own lack of an entry or a queue slot, because it hits the entry of a join
  -- that waits for the drain-order head (judged apart from act, which the
  -- old stall never sets to EV_STALL_HIT), or for a head of its address
  -- whose writes have passed W
  if iv & !(act = EV_COMBINE | act = EV_TO_CQ | act = EV_ALLOC | act = EV_PIPE_DRAIN
            | act = EV_REPLAY | act = EV_JOIN | act = EV_STALL_FULL | act = EV_STALL_CQ)
     & !(dgo & s.r.valid & s.r.kind = K_COMB & !rfwd & !share)
     & !(jheld & !jgo & s.ent[h].valid & s.ent[h].tag = ia)
     & !(l2_ready & hmiss & hsame & hdone) then
    s.x_stall := true;
  endif;

  ---- R: operand read or bypass, fold into C1 ------------------------------
  if s.r.valid & !rhold then
    op := s.r;
    if op.kind = K_COMB then
      -- the operand: the youngest write in flight to the entry, else the RAM
      hasacc := true;
      if rfwd & !(FORWARD_READS_RAM & dgo) then
        if s.c1.valid & s.c1.e = op.e then
          acc := s.c1.v; accn := s.c1.count;
        elsif s.c2.valid & s.c2.e = op.e then
          acc := s.c2.v; accn := s.c2.count;
        else
          acc := s.w.v; accn := s.w.count;
        endif;
      else
        -- the drain has the port first, so in its cycle the RAM returns the
        -- head's word
        if dgo then re := dh; else re := op.e; endif;
        if !isundefined(s.ram[re].gen) then
          acc := s.ram[re].v; accn := s.ram[re].count;
        else
          hasacc := false;
        endif;
      endif;
      if hasacc & accn < MAXCOUNT then
        op.v := Fold(acc, op.v);
        op.count := accn + 1;
      else
        op.v.bad := true; undefine op.v.lo; undefine op.v.hi;
        op.count := MAXCOUNT;
      endif;
    endif;
  else
    Bubble(op);
  endif;

  ---- drain: read the head's word (before this cycle's write) --------------
  if dgo then
    if isundefined(s.ram[dh].gen) then
      s.x_f2 := true;
      s.out.v.addr := s.ent[dh].tag; s.out.v.cls := s.ent[dh].cls;
      s.out.v.bad := true; s.out.opc := s.ent[dh].cls; s.out.count := 1;
    else
      if s.ram[dh].gen != s.ent[dh].gen then
        s.x_f2 := true;
      elsif s.ram[dh].v.bad | s.ram[dh].opc != s.ent[dh].cls
          | s.ram[dh].count != s.ent[dh].lcount
          | s.ram[dh].v.lo != s.ent[dh].clo | s.ram[dh].v.hi != s.ent[dh].chi then
        s.x_no_loss := true;
      endif;
      s.out.opc := s.ram[dh].opc;
      s.out.count := s.ram[dh].count;
      s.out.v := s.ram[dh].v;
    endif;
    s.out.valid := true;   -- sent to L2 next cycle
  endif;

  ---- W: write back, in-flight count -1 ------------------------------------
  if s.w.valid then
    e := s.w.e;
    if Free(s, e) then
      s.x_own_write := true;
    elsif s.ent[e].gen != s.w.gen | !(s.ent[e].live | s.w.piped) then
      s.x_own_write := true;
    endif;
    if !s.w.piped then
      s.ram[e].opc := s.w.opc;
      s.ram[e].count := s.w.count;
      s.ram[e].v := s.w.v;
      s.ram[e].gen := s.w.gen;
    endif;
    if BUGGY_WRITE_PENDING_BIT then
      s.ent[e].inflight := 0;
    elsif s.ent[e].inflight > 0 then
      s.ent[e].inflight := s.ent[e].inflight - 1;
    endif;
  endif;

  ---- pipeline registers ---------------------------------------------------
  s.w := s.c2;
  s.c2 := s.c1;
  s.c1 := op;
  if !rhold then Bubble(s.r); endif;

  ---- the head leaves the match; the drain: its content has left -----------
  left := false;
  if hmask & dw0 then
    left := !dgo & s.ent[dh].valid;
    s.ent[dh].valid := false;
  endif;
  if dgo then
    s.ent[dh].live := false;
    undefine s.ram[dh];
    for i : 0..NE-2 do
      if i + 1 < s.dn then s.dord[i] := s.dord[i+1]; else undefine s.dord[i]; endif;
    endfor;
    undefine s.dord[NE-1];
    s.dn := s.dn - 1;
  endif;

  ---- L: updates ------------------------------------------------------------
  switch act
  case EV_REPLAY:
    -- the conflict-queue head takes its drained entry anew
    q := s.cq[0];
    s.ent[m].waiters := s.ent[m].waiters - 1;
    IncInflight(s, m);
    s.ent[m].live := true;
    s.ent[m].cls := q.v.cls;
    s.ent[m].lcount := 1;
    s.ent[m].gen := g;
    s.ent[m].clo := q.v.lo;
    s.ent[m].chi := q.v.lo;
    undefine s.ram[m];
    for i : 0..CQD-2 do s.cq[i] := s.cq[i+1]; endfor;
    undefine s.cq[CQD-1];
    s.cqn := s.cqn - 1;
    s.dord[s.dn] := m;
    s.dn := s.dn + 1;
    s.r.valid := true; s.r.kind := K_NEW; s.r.e := m; s.r.gen := g;
    s.r.piped := false; s.r.opc := q.v.cls; s.r.count := 1; s.r.v := q.v;
  case EV_JOIN:
    -- the conflict-queue head combines into its live entry; the RTL's
    -- count wraps at full, and the dequeue sets live as for a fresh replay
    q := s.cq[0];
    if q.v.lo != s.ent[m].chi + 1 then
      s.x_order := true;   -- it passes an older sample of its address
    endif;
    s.ent[m].waiters := s.ent[m].waiters - 1;
    IncInflight(s, m);
    s.ent[m].live := true;
    if s.ent[m].lcount = MAXCOUNT then
      s.ent[m].lcount := 0;
    else
      s.ent[m].lcount := s.ent[m].lcount + 1;
    endif;
    s.ent[m].chi := q.v.lo;
    for i : 0..CQD-2 do s.cq[i] := s.cq[i+1]; endfor;
    undefine s.cq[CQD-1];
    s.cqn := s.cqn - 1;
    s.r.valid := true; s.r.kind := K_COMB; s.r.e := m; s.r.gen := s.ent[m].gen;
    s.r.piped := false; s.r.opc := s.ent[m].cls; undefine s.r.count;
    s.r.v := q.v;
  case EV_COMBINE:
    Arrive(s, ia, sq);
    if sq != s.ent[m].chi + 1 then
      s.x_order := true;   -- it passes an older sample of its address
    endif;
    IncInflight(s, m);
    s.ent[m].lcount := s.ent[m].lcount + 1;
    s.ent[m].chi := sq;
    s.r.valid := true; s.r.kind := K_COMB; s.r.e := m; s.r.gen := s.ent[m].gen;
    s.r.piped := false; s.r.opc := s.ent[m].cls; undefine s.r.count;
    s.r.v.addr := ia; s.r.v.cls := ic; s.r.v.bad := false;
    s.r.v.lo := sq; s.r.v.hi := sq;
  case EV_TO_CQ:
    -- conflict: the sample waits on entry m
    Arrive(s, ia, sq);
    s.cq[s.cqn].v.addr := ia; s.cq[s.cqn].v.cls := ic; s.cq[s.cqn].v.bad := false;
    s.cq[s.cqn].v.lo := sq; s.cq[s.cqn].v.hi := sq;
    s.cq[s.cqn].e := m;
    s.cqn := s.cqn + 1;
    s.ent[m].waiters := s.ent[m].waiters + 1;
  case EV_ALLOC, EV_PIPE_DRAIN:
    Arrive(s, ia, sq);
    s.ent[m].valid := true;
    s.ent[m].tag := ia;
    s.ent[m].cls := ic;
    s.ent[m].waiters := 0;
    IncInflight(s, m);
    s.ent[m].live := true;
    s.ent[m].lcount := 1;
    s.ent[m].gen := g;
    s.ent[m].clo := sq;
    s.ent[m].chi := sq;
    undefine s.ram[m];
    s.r.valid := true; s.r.kind := K_NEW; s.r.e := m; s.r.gen := g;
    s.r.opc := ic; s.r.count := 1;
    s.r.v.addr := ia; s.r.v.cls := ic; s.r.v.bad := false;
    s.r.v.lo := sq; s.r.v.hi := sq;
    if act = EV_PIPE_DRAIN then
      -- the word leaves from the pipeline: sent to L2 next cycle
      if s.out.valid then
        s.x_out := true;   -- the drain loaded a word in this cycle too
      endif;
      s.out.valid := true;
      s.out.opc := ic;
      s.out.count := 1;
      s.out.v := s.r.v;
      s.ent[m].live := false;
      s.ent[m].valid := false;
      if PIPE_DRAIN_FREES_ENTRY then
        s.ent[m].inflight := s.ent[m].inflight - 1;
      endif;
      s.r.piped := true;
      s.r.v.bad := true; undefine s.r.v.lo; undefine s.r.v.hi;
    else
      s.r.piped := false;
      s.dord[s.dn] := m;
      s.dn := s.dn + 1;
    endif;
  else
  endswitch;

  if TRACE_EVENTS then
    s.ev.l := act;
    if act = EV_NONE | act = EV_STALL_READ | act = EV_STALL_FULL then
      undefine s.ev.le;
    else
      s.ev.le := m;
    endif;
    s.ev.d := dgo;
    s.ev.y := s.dn > 0 & elig & l2_ready & yield;
    s.ev.m := left;
    if dgo | s.ev.m | s.ev.y then s.ev.de := dh; else undefine s.ev.de; endif;
  endif;

  Canon(s);
end;

------------------------------------------------------------------------------
-- deadlock: with the port able and no new samples, the bank is idle within
-- DRAIN_BOUND cycles (simulated on a copy; event checks there are ignored)

-- a cycle in which the input FIFO offers no sample (the address and class
-- passed are not looked at)
procedure NoSampleCycle(var s : st_t; l2_ready : boolean);
var a : addr_t;
begin
  for b : addr_t do a := b; endfor;
  Cycle(s, false, a, ADD, l2_ready);
end;

function DrainsWithin(var s : st_t) : boolean;
var t : st_t;
begin
  t := s;
  for i := 1 to DRAIN_BOUND do
    if Idle(t) then return true; endif;
    if SHORT_DRAIN_BOUND & i = DRAIN_BOUND then return false; endif;
    NoSampleCycle(t, true);
    if t.x_own_write | t.x_data_run | t.x_no_loss | t.x_order | t.x_f2
       | t.x_bound then
      return true;   -- another property fails on this path: left to it
    endif;
  endfor;
  return Idle(t);
end;

function WaitersConsistent(var s : st_t) : boolean;
var n : 0..CQD;
begin
  for e : eid_t do
    n := 0;
    for i : 0..CQD-1 do
      if i < s.cqn then
        if s.cq[i].e = e then n := n + 1; endif;
      endif;
    endfor;
    if s.ent[e].waiters != n then return false; endif;
    if n > 0 & !s.ent[e].valid then return false; endif;
  endfor;
  for i : 0..CQD-1 do
    if i < s.cqn then
      if !(s.ent[s.cq[i].e].valid & s.ent[s.cq[i].e].tag = s.cq[i].v.addr) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

------------------------------------------------------------------------------

startstate "reset"
begin
  undefine S;
  for e : eid_t do
    S.ent[e].valid := false;
    S.ent[e].live := false;
    S.ent[e].waiters := 0;
    S.ent[e].inflight := 0;
  endfor;
  S.dn := 0;
  S.cqn := 0;
  S.r.valid := false;
  S.c1.valid := false;
  S.c2.valid := false;
  S.w.valid := false;
  S.out.valid := false;
  for a : addr_t do S.narr[a] := 0; endfor;
  S.credit := CREDITS;
  S.tenure := 0;
  S.hot := 0;
  S.excess := 0;
  S.x_own_write := false;
  S.x_data_run := false;
  S.x_no_loss := false;
  S.x_order := false;
  S.x_f2 := false;
  S.x_f4_prio := false;
  S.x_refund := false;
  S.x_bound := false;
  S.x_cause := false;
  S.x_join := false;
  S.x_stall := false;
  S.x_pipe := false;
  S.x_out := false;
  Canon(S);
end;

-- one rule firing is one clock cycle; its parameters are the inputs
ruleset l2_ready : boolean do
  rule "cycle, no sample"
  begin
    NoSampleCycle(S, l2_ready);
  end;
end;

ruleset a : addr_t; c : cls_t; l2_ready : boolean do
  rule "cycle, sample"
  begin
    Cycle(S, true, a, c, l2_ready);
  end;
end;

------------------------------------------------------------------------------
-- properties

invariant "model_bounds"
  !S.x_bound;

invariant "ownership_unique_tag"
  forall i : eid_t do forall j : eid_t do
    i >= j | !(S.ent[i].valid & S.ent[j].valid & S.ent[i].tag = S.ent[j].tag)
  endforall endforall;

invariant "ownership_write"
  !S.x_own_write;

invariant "order"
  !S.x_order;

invariant "data_run"
  !S.x_data_run;

invariant "data_no_loss"
  !S.x_no_loss;

invariant "finding1_drain_lookup_race"
  WaitersConsistent(S);

invariant "finding2_operand_written_before_drain"
  !S.x_f2;

invariant "finding4_read_port_priority"
  !S.x_f4_prio;

invariant "finding4_hot_entry_drains"
  S.hot <= HOT_BOUND & !(SHORT_HOT_BOUND & S.hot = HOT_BOUND);

invariant "credit_bound"
  !S.x_refund & S.credit + S.excess = CREDITS & S.excess + S.hot <= RUN_BOUND;

invariant "conflict_cause"
  !S.x_cause;

invariant "join_progress"
  !S.x_join;

invariant "stall_cause"
  !S.x_stall;

invariant "pipe_path"
  !S.x_pipe;

invariant "output_one_word"
  !S.x_out;

-- deadlock_bounded_drain is checked in a rule guard, not as an invariant:
-- rumur evaluates invariants on every successor before it looks the state
-- up in the seen set, and a guard once per distinct state.
rule "deadlock_bounded_drain"
  !DrainsWithin(S) ==>
begin
  error "deadlock_bounded_drain";
end;

