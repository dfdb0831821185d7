-- Dioptase-CPA bank: message-level model.
--
-- The pending table is a set of entry state machines.  Its neighbours talk
-- to it only through messages, and each message is handled in one atomic
-- step by the entry it names:
--
--   input FIFO  -> table   SAMPLE       (a sample; the lookup in L)
--   table       -> pipe    OP           (allocation, combine or replay op)
--   pipe        -> table   WRITE_DONE   (the op's write at W)
--   drain unit  -> table   DRAIN_REQ    (take the drain-order head)
--   drain unit  -> table   SEAL         (the head leaves the match while the port can take a word)
--   table       -> L2      WORD         (drained or pipeline-drained word)
--   L2          -> bank    L2_ACCEPT    (the word is taken; credit back)
--   conflict q. -> table   REPLAY       (the head's entry has drained, or the head joins it)
--
-- There are no cycles: any enabled step may come next, so every pipeline
-- latency, L2 latency and replay delay is covered.  A message that the
-- entry's state does not expect is an `error` whose text begins with the
-- property it breaks.  Operands are abstract as in cpa_bank_pipeline.m: the
-- operand of a sample is its rank among the samples of its address that have
-- not yet left, and a content is the run of ranks lo..hi that it folds.  The
-- fold itself (bypass, operand RAM read port) is the pipeline model's
-- business: here an op carries the content it will write.
--
-- Bug switches: set exactly one to true to restore a faulty rule.

const
  NE       : 3;    -- PENDING_ENTRIES
  CQD      : 2;    -- conflict queue depth
  MAXCOUNT : 2;    -- combine count at which an entry is full
  PD       : 3;    -- ops in flight in the combine pipeline (the RTL has 4: R, C1, C2, W)
  L2CAP    : 2;    -- the L2 slice's skid buffer: words sent, not yet accepted
  MAXIF    : 5;
  MAXSEQ   : 15;
  NGEN     : 4;

  BUGGY_WRITE_PENDING_BIT : false;  -- case A: one write-pending bit per entry
  PIPE_DRAIN_FREES_ENTRY  : false;  -- case A (2): a pipeline-drained entry is free at once
  BUGGY_MASK_WITH_WAITERS : false;  -- case B: mask the head even with waiters
  NO_DRAIN_MASK           : false;  -- finding 1: no mask at all
  NO_WRITE_PENDING        : false;  -- finding 2: the drain does not wait for writes in flight
  HEAD_QUEUES_SAME_CLASS  : false;  -- no SEAL, so a sample of the head's class queues behind it
  REPLAY_NEVER_JOINS      : false;  -- a replay waits for its entry to drain, as before the join
  JOIN_TAKES_HEAD         : false;  -- a join may go into the drain-order head
  JOIN_ANY_CLASS          : false;  -- a join ignores the entry's class
  JOIN_FULL_ENTRY         : false;  -- a join ignores a full count
  JOIN_WAIT_HOLDS_ALL     : false;  -- the earlier stall: no sample is taken while a join waits for the head
  SAMPLE_PASSES_WAITER    : false;  -- a sample that hits a waiting join's entry combines as if it had no waiter
  PIPE_PAST_HEAD          : false;  -- the pipeline drain ignores the head's address

type
  eid_t  : 0..NE-1;
  ecnt_t : 0..NE;
  addr_t : scalarset(2);
  cls_t  : enum { ADD, STORE };
  seq_t  : 0..MAXSEQ;
  narr_t : 0..MAXSEQ+1;
  cnt_t  : 0..MAXCOUNT;
  if_t   : 0..MAXIF;
  wt_t   : 0..CQD;
  cqn_t  : 0..CQD;
  pn_t   : 0..PD;
  ln_t   : 0..L2CAP;
  gen_t  : 0..NGEN-1;
  est_t  : enum { FREE,      -- free
                  LIVE,      -- tag valid, holds content (writes may be in flight)
                  SEALED,    -- out of the match, holds content (writes may be in flight)
                  DW,        -- drained, waiting: tag valid, content left, waiters > 0
                  FLUSH };   -- content left through the pipeline drain, writes in flight
  act_t  : enum { A_STALL, A_COMBINE, A_TO_CQ, A_ALLOC, A_PIPE_DRAIN };

  val_t : record
    addr : addr_t;
    cls  : cls_t;
    lo   : seq_t;
    hi   : seq_t;
  end;

  ent_t : record
    st       : est_t;
    tag      : addr_t;
    cls      : cls_t;
    waiters  : wt_t;
    inflight : if_t;    -- a bit under BUGGY_WRITE_PENDING_BIT
    lcount   : cnt_t;
    gen      : gen_t;   -- ghost owner id
    clo      : seq_t;   -- ghost: run committed to the content
    chi      : seq_t;
  end;

  ram_t : record
    opc   : cls_t;
    count : cnt_t;
    v     : val_t;
    gen   : gen_t;
  end;

  op_t : record       -- OP message in the combine pipeline
    e     : eid_t;
    gen   : gen_t;
    piped : boolean;  -- its content already left (pipeline drain): nothing to write
    opc   : cls_t;
    count : cnt_t;
    v     : val_t;
  end;

  word_t : record     -- WORD message to L2
    opc   : cls_t;
    count : cnt_t;
    v     : val_t;
  end;

  cq_t : record
    v : val_t;
    e : eid_t;
  end;

  st_t : record
    ent   : array [eid_t] of ent_t;
    ram   : array [eid_t] of ram_t;
    dord  : array [eid_t] of eid_t;
    dn    : ecnt_t;
    cq    : array [0..CQD-1] of cq_t;
    cqn   : cqn_t;
    pipe  : array [0..PD-1] of op_t;
    pn    : pn_t;
    l2    : array [0..L2CAP-1] of word_t;
    ln    : ln_t;
    -- DRAIN_REQ message in flight
    dv    : boolean;
    de    : eid_t;
    dfree : boolean;    -- the drain frees the entry (its waiter count was zero)
    -- REPLAY message in flight (for the conflict-queue head)
    rv    : boolean;
    narr  : array [addr_t] of narr_t;
  end;

var
  S : st_t;

------------------------------------------------------------------------------

function Credits(var s : st_t) : 0..L2CAP;
begin
  if s.dv then return L2CAP - s.ln - 1; endif;
  return L2CAP - s.ln;
end;

-- the entry holds a valid tag that a lookup may match
function TagValid(var s : st_t; e : eid_t) : boolean;
begin
  return s.ent[e].st = LIVE | s.ent[e].st = DW;
end;

-- holds content that has not drained
function Held(var s : st_t; e : eid_t) : boolean;
begin
  return s.ent[e].st = LIVE | s.ent[e].st = SEALED;
end;

-- Under BUGGY_MASK_WITH_WAITERS the head is masked whenever the port can
-- take a word, as the faulty head mask of the RTL would do. Masked only in
-- its drain, a head with waiters has no write in flight, and a sample of
-- its address waits for the drain (R4) and then queues behind the waiter.
function Masked(var s : st_t; e : eid_t) : boolean;
begin
  if BUGGY_MASK_WITH_WAITERS then
    return s.dn > 0 & s.dord[0] = e & (Credits(s) > 0 | (s.dv & s.de = e));
  endif;
  if !(s.dv & s.de = e) then return false; endif;
  if NO_DRAIN_MASK then return false; endif;
  return s.dfree;
end;

function Eligible(var s : st_t; e : eid_t) : boolean;
begin
  if NO_WRITE_PENDING then return Held(s, e); endif;
  return Held(s, e) & s.ent[e].inflight = 0;
end;

-- the port can take a word and the head has no waiters: the head is sealed
-- before the lookup handles another sample
function SealDue(var s : st_t) : boolean;
begin
  return !HEAD_QUEUES_SAME_CLASS & !s.dv & s.dn > 0 & Credits(s) > 0
       & s.ent[s.dord[0]].st = LIVE & s.ent[s.dord[0]].waiters = 0;
end;

function Idle(var s : st_t) : boolean;
begin
  return !s.dv & !s.rv & s.dn = 0 & s.cqn = 0 & s.pn = 0 & s.ln = 0
       & forall e : eid_t do s.ent[e].st = FREE endforall;
end;

function FreshGen(var s : st_t; e : eid_t) : gen_t;
var used : boolean;
begin
  for g : gen_t do
    used := false;
    for i : 0..PD-1 do
      if i < s.pn then
        if s.pipe[i].e = e & s.pipe[i].gen = g then used := true; endif;
      endif;
    endfor;
    if !used then return g; endif;
  endfor;
  return NGEN-1;
end;

procedure Arrive(var s : st_t; a : addr_t; var sq : seq_t);
begin
  if s.narr[a] > MAXSEQ then
    error "model_bounds: ranks";
  endif;
  sq := s.narr[a];
  s.narr[a] := s.narr[a] + 1;
end;

procedure PushPipe(var s : st_t; op : op_t);
begin
  s.pipe[s.pn] := op;
  s.pn := s.pn + 1;
end;

procedure IncInflight(var s : st_t; e : eid_t);
begin
  if BUGGY_WRITE_PENDING_BIT then
    s.ent[e].inflight := 1;
  elsif s.ent[e].inflight = MAXIF then
    error "model_bounds: in-flight count";
  else
    s.ent[e].inflight := s.ent[e].inflight + 1;
  endif;
end;

procedure ShiftVal(var v : val_t; a : addr_t; k : narr_t);
begin
  if v.addr = a then
    if v.lo < k then
      error "data_run: a run that holds a rank that already left";
    endif;
    v.lo := v.lo - k;
    v.hi := v.hi - k;
  endif;
end;

procedure Canon(var s : st_t);
begin
  for e : eid_t do
    if s.ent[e].st = FREE then
      undefine s.ent[e];
      s.ent[e].st := FREE;
      s.ent[e].waiters := 0;
      s.ent[e].inflight := 0;
    endif;
    if !Held(s, e) then
      undefine s.ent[e].cls;
      undefine s.ent[e].lcount;
      undefine s.ent[e].clo;
      undefine s.ent[e].chi;
      undefine s.ram[e];
    endif;
    if s.ent[e].st = FLUSH then
      undefine s.ent[e].tag;
    endif;
  endfor;
  for i : eid_t do
    if i >= s.dn then undefine s.dord[i]; endif;
  endfor;
  for i : 0..CQD-1 do
    if i >= s.cqn then undefine s.cq[i]; endif;
  endfor;
  for i : 0..PD-1 do
    if i >= s.pn then undefine s.pipe[i]; endif;
  endfor;
  for i : 0..L2CAP-1 do
    if i >= s.ln then undefine s.l2[i]; endif;
  endfor;
  if !s.dv then undefine s.de; undefine s.dfree; endif;
end;

-- the drain-order head while the port can take a word (a drain request in
-- flight for the head: the drain took the port for it)
function Headable(var s : st_t; e : eid_t) : boolean;
begin
  return s.dn > 0 & s.dord[0] = e & (Credits(s) > 0 | (s.dv & s.de = e));
end;

-- the drain-order head holds content of address a
function HeadSame(var s : st_t; a : addr_t) : boolean;
begin
  return s.dn > 0 & Held(s, s.dord[0]) & s.ent[s.dord[0]].tag = a;
end;

------------------------------------------------------------------------------
-- the conflict-queue head

-- the conflict-queue head can join its live entry
function JoinHeld(var s : st_t) : boolean;
var e : eid_t;
begin
  if REPLAY_NEVER_JOINS | s.cqn = 0 then return false; endif;
  e := s.cq[0].e;
  return s.ent[e].st = LIVE
       & (JOIN_ANY_CLASS | s.ent[e].cls = s.cq[0].v.cls)
       & (JOIN_FULL_ENTRY | s.ent[e].lcount < MAXCOUNT);
end;

-- a join never goes into the drain-order head, whether or not the port can
-- take a word
function InHead(var s : st_t; e : eid_t) : boolean;
begin
  return s.dn > 0 & s.dord[0] = e;
end;

function JoinGo(var s : st_t) : boolean;
begin
  return JoinHeld(s) & (JOIN_TAKES_HEAD | !InHead(s, s.cq[0].e));
end;

-- the adopted join, judged without the switches
function JoinDue(var s : st_t) : boolean;
var e : eid_t;
begin
  if s.cqn = 0 then return false; endif;
  e := s.cq[0].e;
  return s.ent[e].st = LIVE & s.ent[e].cls = s.cq[0].v.cls & s.ent[e].lcount < MAXCOUNT
       & !InHead(s, e);
end;

------------------------------------------------------------------------------
-- the lookup in L: what the table does with the SAMPLE at the input head

function LookupAct(var s : st_t; a : addr_t; c : cls_t; var m : eid_t) : act_t;
var found : boolean; headable : boolean; wseen : wt_t;
begin
  found := false;
  for k : eid_t do
    if !found & TagValid(s, k) & s.ent[k].tag = a & !Masked(s, k) then
      found := true; m := k;
    endif;
  endfor;
  if found then
    headable := Headable(s, m);
    wseen := s.ent[m].waiters;
    if SAMPLE_PASSES_WAITER & JoinHeld(s) & !JoinGo(s) & s.cq[0].e = m then
      wseen := wseen - 1;
    endif;
    if s.ent[m].st = LIVE & s.ent[m].cls = c & wseen = 0
       & s.ent[m].lcount < MAXCOUNT & !headable then
      if s.pn < PD then return A_COMBINE; endif;
      return A_STALL;
    endif;
    if JoinHeld(s) & !JoinGo(s) & s.cq[0].e = m then
      return A_STALL;   -- stays at the input while the join waits for the head
    endif;
    if s.cqn < CQD then return A_TO_CQ; endif;
    return A_STALL;
  endif;
  for k : eid_t do
    if !found & s.ent[k].st = FREE then found := true; m := k; endif;
  endfor;
  if !found | s.pn = PD then return A_STALL; endif;
  if HeadSame(s, a) & Headable(s, s.dord[0]) & s.ent[s.dord[0]].inflight = 0 then
    return A_STALL;   -- waits for the head of its address to drain
  endif;
  if Credits(s) > 0 & !s.dv & (PIPE_PAST_HEAD | !HeadSame(s, a)) then
    return A_PIPE_DRAIN;
  endif;
  return A_ALLOC;
end;

function SampleProceeds(var s : st_t; a : addr_t; c : cls_t) : boolean;
var m : eid_t;
begin
  return LookupAct(s, a, c, m) != A_STALL;
end;

-- a replay that can issue holds the lookup; a join that waits for the head
-- holds back only a sample that hits its entry (LookupAct)
function ReplayDue(var s : st_t) : boolean;
begin
  if JOIN_WAIT_HOLDS_ALL then
    return s.rv | (s.cqn > 0 & s.ent[s.cq[0].e].st = DW) | JoinHeld(s);
  endif;
  return s.rv | (s.cqn > 0 & s.ent[s.cq[0].e].st = DW) | JoinGo(s);
end;

-- the lookup handles the sample at the input head now
function LookupTakes(var s : st_t; a : addr_t; c : cls_t) : boolean;
begin
  return !ReplayDue(s) & !SealDue(s) & SampleProceeds(s, a, c);
end;

------------------------------------------------------------------------------

startstate "reset"
begin
  undefine S;
  for e : eid_t do
    S.ent[e].st := FREE;
    S.ent[e].waiters := 0;
    S.ent[e].inflight := 0;
  endfor;
  S.dn := 0;
  S.cqn := 0;
  S.pn := 0;
  S.ln := 0;
  S.dv := false;
  S.rv := false;
  for a : addr_t do S.narr[a] := 0; endfor;
  Canon(S);
end;

-- input FIFO -> table: SAMPLE, handled by the lookup in L.  A sample that
-- would stall stays in the input FIFO, which is the same as not being sent
-- yet, so the rule is enabled only when the lookup can proceed; replays and
-- a due SEAL go first.
ruleset a : addr_t; c : cls_t do
rule "table: SAMPLE"
  LookupTakes(S, a, c)
==>
var m : eid_t; act : act_t; sq : seq_t; g : gen_t; op : op_t;
begin
  if JoinDue(S) then
    error "join_progress: a sample is looked up while the conflict-queue head can join its entry";
  endif;
  act := LookupAct(S, a, c, m);
  Arrive(S, a, sq);
  switch act
  case A_STALL:
    error "fsm: a stalled sample was looked up";
  case A_COMBINE:
    if sq != S.ent[m].chi + 1 then
      error "order: a combine passes an older sample of its address";
    endif;
    IncInflight(S, m);
    S.ent[m].lcount := S.ent[m].lcount + 1;
    S.ent[m].chi := sq;
    op.e := m; op.gen := S.ent[m].gen; op.piped := false; op.opc := S.ent[m].cls;
    op.count := S.ent[m].lcount;
    op.v.addr := a; op.v.cls := c; op.v.lo := S.ent[m].clo; op.v.hi := sq;
    PushPipe(S, op);
  case A_TO_CQ:
    if S.dv & S.de = m & S.dfree then
      error "finding1_drain_lookup_race: a sample waits on an entry that the drain in flight frees";
    endif;
    if S.ent[m].st = LIVE & S.ent[m].cls = c & S.ent[m].waiters = 0
       & S.ent[m].lcount < MAXCOUNT then
      error "conflict_cause: a sample of the entry's class queues behind it";
    endif;
    S.cq[S.cqn].v.addr := a; S.cq[S.cqn].v.cls := c;
    S.cq[S.cqn].v.lo := sq; S.cq[S.cqn].v.hi := sq;
    S.cq[S.cqn].e := m;
    S.cqn := S.cqn + 1;
    S.ent[m].waiters := S.ent[m].waiters + 1;
  case A_ALLOC, A_PIPE_DRAIN:
    g := FreshGen(S, m);
    S.ent[m].st := LIVE;
    S.ent[m].tag := a;
    S.ent[m].cls := c;
    S.ent[m].waiters := 0;
    IncInflight(S, m);
    S.ent[m].lcount := 1;
    S.ent[m].gen := g;
    S.ent[m].clo := sq;
    S.ent[m].chi := sq;
    undefine S.ram[m];
    op.e := m; op.gen := g; op.piped := false; op.opc := c; op.count := 1;
    op.v.addr := a; op.v.cls := c; op.v.lo := sq; op.v.hi := sq;
    if act = A_PIPE_DRAIN then
      -- WORD to L2 straight from the pipeline
      S.l2[S.ln].opc := c;
      S.l2[S.ln].count := 1;
      S.l2[S.ln].v := op.v;
      S.ln := S.ln + 1;
      op.piped := true;
      undefine op.v;
      if PIPE_DRAIN_FREES_ENTRY then
        S.ent[m].st := FREE;
      else
        S.ent[m].st := FLUSH;
      endif;
    else
      S.dord[S.dn] := m;
      S.dn := S.dn + 1;
    endif;
    PushPipe(S, op);
  endswitch;
  Canon(S);
end;
end;

-- pipe -> table: WRITE_DONE for the oldest op (the pipeline is in order)
rule "pipe: WRITE_DONE"
  S.pn > 0
==>
var op : op_t; e : eid_t;
begin
  op := S.pipe[0];
  for i : 0..PD-2 do S.pipe[i] := S.pipe[i+1]; endfor;
  undefine S.pipe[PD-1];
  S.pn := S.pn - 1;
  e := op.e;
  if op.piped then
    if S.ent[e].st != FLUSH & !PIPE_DRAIN_FREES_ENTRY then
      error "ownership_write: WRITE_DONE of a pipeline-drained op at an entry that is not FLUSH";
    endif;
    if S.ent[e].st != FLUSH | S.ent[e].gen != op.gen then
      error "ownership_write: WRITE_DONE of a pipeline-drained op lands in another owner's entry";
    endif;
    if S.ent[e].inflight > 0 then
      S.ent[e].inflight := S.ent[e].inflight - 1;
    endif;
    if S.ent[e].inflight = 0 then S.ent[e].st := FREE; endif;
  else
    if !Held(S, e) then
      error "ownership_write: WRITE_DONE at an entry that holds no content";
    endif;
    if S.ent[e].gen != op.gen then
      error "ownership_write: WRITE_DONE lands in another owner's entry";
    endif;
    if !BUGGY_WRITE_PENDING_BIT & S.ent[e].inflight = 0 then
      error "ownership_write: WRITE_DONE at an entry with no write in flight";
    endif;
    S.ram[e].opc := op.opc;
    S.ram[e].count := op.count;
    S.ram[e].v := op.v;
    S.ram[e].gen := op.gen;
    if BUGGY_WRITE_PENDING_BIT then
      S.ent[e].inflight := 0;
    elsif S.ent[e].inflight > 0 then
      S.ent[e].inflight := S.ent[e].inflight - 1;
    endif;
  endif;
  Canon(S);
end;

-- drain unit -> table: SEAL; the head leaves the match and keeps its
-- content until the drain.  The RTL masks the head in the cycle that seals
-- it, so no lookup comes between the decision and the seal, and the step is
-- atomic.
rule "drain: SEAL"
  SealDue(S)
==>
begin
  S.ent[S.dord[0]].st := SEALED;
  Canon(S);
end;

-- drain unit -> table: DRAIN_REQ for the drain-order head (it takes a credit)
rule "drain: DRAIN_REQ"
  !S.dv & S.dn > 0 & Credits(S) > 0 & Eligible(S, S.dord[0])
==>
begin
  S.dv := true;
  S.de := S.dord[0];
  S.dfree := S.ent[S.dord[0]].waiters = 0;
  Canon(S);
end;

-- table: the entry handles DRAIN_REQ and sends its WORD to L2
rule "table: DRAIN_REQ"
  S.dv
==>
var e : eid_t;
begin
  e := S.de;
  if !Held(S, e) then
    error "fsm: DRAIN_REQ at an entry that holds no content";
  endif;
  if S.dord[0] != e then
    error "fsm: DRAIN_REQ for an entry that is not the drain-order head";
  endif;
  if isundefined(S.ram[e].gen) then
    error "finding2_operand_written_before_drain: the drain reads a word its owner has not written";
  endif;
  if S.ram[e].gen != S.ent[e].gen then
    error "finding2_operand_written_before_drain: the drain reads a previous owner's word";
  endif;
  if !BUGGY_WRITE_PENDING_BIT & !NO_WRITE_PENDING & S.ent[e].inflight != 0 then
    error "finding1_drain_lookup_race: a combine reached the entry after the drain took it";
  endif;
  if S.ram[e].opc != S.ent[e].cls | S.ram[e].count != S.ent[e].lcount
     | S.ram[e].v.lo != S.ent[e].clo | S.ram[e].v.hi != S.ent[e].chi then
    error "data_no_loss: the drained word misses ops combined into the entry";
  endif;
  S.l2[S.ln].opc := S.ram[e].opc;
  S.l2[S.ln].count := S.ram[e].count;
  S.l2[S.ln].v := S.ram[e].v;
  S.ln := S.ln + 1;
  for i : 0..NE-2 do
    if i + 1 < S.dn then S.dord[i] := S.dord[i+1]; else undefine S.dord[i]; endif;
  endfor;
  undefine S.dord[NE-1];
  S.dn := S.dn - 1;
  if S.dfree then
    if S.ent[e].waiters > 0 then
      error "finding1_drain_lookup_race: the drain frees an entry that has waiters";
    endif;
    S.ent[e].st := FREE;
  else
    S.ent[e].st := DW;
  endif;
  S.dv := false;
  Canon(S);
end;

-- L2 -> bank: L2_ACCEPT for the oldest word; check it, renumber the ranks
rule "L2: L2_ACCEPT"
  S.ln > 0
==>
var w : word_t; a : addr_t; k : narr_t;
begin
  w := S.l2[0];
  for i : 0..L2CAP-2 do S.l2[i] := S.l2[i+1]; endfor;
  undefine S.l2[L2CAP-1];
  S.ln := S.ln - 1;
  a := w.v.addr;
  if w.v.lo != 0 then
    error "order: an op leaves before an older op of its address";
  endif;
  if w.v.cls != w.opc | w.v.hi - w.v.lo + 1 != w.count then
    error "data_run: the word is not the fold of exactly its run";
  endif;
  k := w.v.hi + 1;
  S.narr[a] := S.narr[a] - k;
  for e : eid_t do
    if Held(S, e) & S.ent[e].tag = a then
      if S.ent[e].clo < k then
        error "data_run: an entry holds a rank that already left";
      endif;
      S.ent[e].clo := S.ent[e].clo - k;
      S.ent[e].chi := S.ent[e].chi - k;
    endif;
    if !isundefined(S.ram[e].gen) then ShiftVal(S.ram[e].v, a, k); endif;
  endfor;
  for i : 0..PD-1 do
    if i < S.pn then
      if !S.pipe[i].piped then ShiftVal(S.pipe[i].v, a, k); endif;
    endif;
  endfor;
  for i : 0..CQD-1 do
    if i < S.cqn then ShiftVal(S.cq[i].v, a, k); endif;
  endfor;
  for i : 0..L2CAP-1 do
    if i < S.ln then ShiftVal(S.l2[i].v, a, k); endif;
  endfor;
  Canon(S);
end;

-- conflict queue -> table: REPLAY when the head's entry has drained
rule "conflict queue: REPLAY"
  !S.rv & S.cqn > 0 & S.ent[S.cq[0].e].st = DW
==>
begin
  S.rv := true;
  Canon(S);
end;

-- table: the entry handles REPLAY; the sample takes it anew
rule "table: REPLAY"
  S.rv & S.pn < PD
==>
var e : eid_t; q : cq_t; g : gen_t; op : op_t;
begin
  q := S.cq[0];
  e := q.e;
  if S.ent[e].st != DW then
    error "fsm: REPLAY at an entry that is not drained-waiting";
  endif;
  g := FreshGen(S, e);
  S.ent[e].st := LIVE;
  S.ent[e].waiters := S.ent[e].waiters - 1;
  IncInflight(S, e);
  S.ent[e].cls := q.v.cls;
  S.ent[e].lcount := 1;
  S.ent[e].gen := g;
  S.ent[e].clo := q.v.lo;
  S.ent[e].chi := q.v.lo;
  undefine S.ram[e];
  for i : 0..CQD-2 do S.cq[i] := S.cq[i+1]; endfor;
  undefine S.cq[CQD-1];
  S.cqn := S.cqn - 1;
  S.dord[S.dn] := e;
  S.dn := S.dn + 1;
  op.e := e; op.gen := g; op.piped := false; op.opc := q.v.cls; op.count := 1;
  op.v := q.v;
  PushPipe(S, op);
  S.rv := false;
  Canon(S);
end;

-- conflict queue -> table: REPLAY into a live entry (join).  The lookup
-- decides a join from the drain-order head in the cycle that it issues it,
-- so the step is atomic.
rule "conflict queue: JOIN"
  JoinGo(S) & S.pn < PD
==>
var e : eid_t; q : cq_t; op : op_t;
begin
  q := S.cq[0];
  e := q.e;
  if q.v.lo != S.ent[e].chi + 1 then
    error "order: a join passes an older sample of its address";
  endif;
  S.ent[e].waiters := S.ent[e].waiters - 1;
  IncInflight(S, e);
  if S.ent[e].lcount = MAXCOUNT then
    S.ent[e].lcount := 0;   -- wraps, as the RTL's count does
  else
    S.ent[e].lcount := S.ent[e].lcount + 1;
  endif;
  S.ent[e].chi := q.v.lo;
  for i : 0..CQD-2 do S.cq[i] := S.cq[i+1]; endfor;
  undefine S.cq[CQD-1];
  S.cqn := S.cqn - 1;
  op.e := e; op.gen := S.ent[e].gen; op.piped := false; op.opc := S.ent[e].cls;
  op.count := S.ent[e].lcount;
  op.v.addr := q.v.addr; op.v.cls := q.v.cls; op.v.lo := S.ent[e].clo; op.v.hi := q.v.lo;
  PushPipe(S, op);
  Canon(S);
end;

------------------------------------------------------------------------------
-- properties (the event checks above are `error` statements named after
-- the property they break)

invariant "ownership_unique_tag"
  forall i : eid_t do forall j : eid_t do
    i >= j
    | !(TagValid(S, i) & !Masked(S, i) & TagValid(S, j) & !Masked(S, j)
        & S.ent[i].tag = S.ent[j].tag)
  endforall endforall;

invariant "finding1_drain_lookup_race"
  forall e : eid_t do
    (S.ent[e].waiters = 0 | TagValid(S, e))
    & (S.ent[e].st != DW | S.ent[e].waiters > 0)
  endforall;

-- a sample that the lookup could take waits only for a SEAL or for a
-- replay that can issue (a REPLAY in flight, a drained entry at the queue
-- head, or a join that goes now).  The lookup's own terms come first, so
-- that the sample's lookup is evaluated only in a state that holds it.
invariant "stall_cause"
  !ReplayDue(S) | SealDue(S) | S.rv | (S.cqn > 0 & S.ent[S.cq[0].e].st = DW) | JoinGo(S)
  | forall a : addr_t do forall c : cls_t do
      !SampleProceeds(S, a, c)
    endforall endforall;

liveness "deadlock_returns_to_idle"
  Idle(S);
