-- Rename, free list and checkpoints

const
  ARCH_REGS: 2;
  PHYS_REGS: 5;
  LIST_LENGTH: 3;
  GROUP_WIDTH: 2;
  CHECKPOINTS: 2;

  -- branch slots of a group that are given a checkpoint
  CKPT_SLOTS: 2;

  -- slots offered: a branch and a destination, and with 3 also a branch
  -- with a destination
  SLOT_CLASSES: 3;

  -- operations the back end holds between rn_out and retire
  QUEUE_DEPTH: 4;

  -- cycles after a restore or flush request in which the back end may
  -- still name a squashed branch, 0 for no limit
  STALE_WINDOW: 4;

  -- 0 design as specified, 1 flush leaves the checkpoint pointers alone,
  -- 2 flush does not cancel a restore in progress, 3 retire frees a
  -- checkpoint for every branch, 4 retire ignores rt_dst_valid, 5 a push
  -- does not write the prefetch register that mirrors its slot, 6 restore
  -- tests the checkpoint in the request cycle, 7 head and tail share one
  -- wrap bit, which a checkpoint saves, 8 the free-checkpoint test is one
  -- short
  FAULT: 0;

type
  Arch: scalarset(ARCH_REGS);
  Preg: scalarset(PHYS_REGS);
  ListIndex: 0..LIST_LENGTH-1;
  ListPtr: 0..2*LIST_LENGTH-1;
  ListCount: 0..2*LIST_LENGTH-1;
  CkptId: 0..CHECKPOINTS-1;
  CkptPtr: 0..2*CHECKPOINTS-1;
  CkptCount: 0..2*CHECKPOINTS-1;
  Slot: 0..GROUP_WIDTH-1;
  SlotCount: 0..GROUP_WIDTH;
  QueueIndex: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;
  Map: array [Arch] of Preg;

  SlotIn: record
    dst_valid: boolean;
    dst: Arch;
    branch: boolean;
  end;

  GroupIn: record
    valid: boolean;
    known: boolean;
    slot: array [Slot] of SlotIn;
  end;

  Op: record
    valid: boolean;
    dst_valid: boolean;
    dst: Arch;
    pdst: Preg;
    old_pdst: Preg;
    branch: boolean;
    ckpt_valid: boolean;
    ckpt: CkptId;
  end;

  GroupOut: record
    valid: boolean;
    slot: array [Slot] of Op;
  end;

  Checkpoint: record
    map: Map;
    head: ListPtr;
    lap: boolean;
  end;

  Request: enum { NO_REQUEST, RESTORE, FLUSH };

  -- 0 branch, 1 destination, 2 branch with a destination
  SlotClass: 0..SLOT_CLASSES-1;
  RetireChoice: 0..GROUP_WIDTH;

  -- 0 none, 1 to QUEUE_DEPTH restore of that queue entry, then restore of
  -- a squashed checkpoint identifier, last flush
  RequestChoice: 0..QUEUE_DEPTH+CHECKPOINTS+1;
  StaleAge: 0..STALE_WINDOW;
  OwnerCount: 0..PHYS_REGS+QUEUE_DEPTH+2*GROUP_WIDTH+1;

var
  spec_map: Map;
  committed_map: Map;
  free_list: array [ListIndex] of Preg;
  head: ListPtr;
  tail: ListPtr;
  committed_head: ListPtr;
  prefetch: array [Slot] of Preg;
  ckpt_head: CkptPtr;
  ckpt_tail: CkptPtr;
  ckpt_store: array [CkptId] of Checkpoint;

  r0: GroupIn;
  skid_valid: boolean;
  r2: GroupOut;
  ready_hold: 0..2;
  retiring: array [Slot] of Op;
  request: Request;
  request_ckpt: CkptId;
  request_in_use: boolean;
  restoring: boolean;
  restore_data: Checkpoint;

  queue: array [QueueIndex] of Op;
  queue_count: QueueCount;
  squash_next: boolean;
  stale: array [CkptId] of boolean;
  stale_age: StaleAge;
  limbo: array [Preg] of boolean;

-- pointer arithmetic

function ListStep(p: ListPtr; n: SlotCount): ListPtr;
begin
  return (p + n) % (2*LIST_LENGTH);
end;

function FreeCount(): ListCount;
begin
  return (tail + 2*LIST_LENGTH - head) % (2*LIST_LENGTH);
end;

function CkptsInUse(): CkptCount;
begin
  return (ckpt_head + 2*CHECKPOINTS - ckpt_tail) % (2*CHECKPOINTS);
end;

function CkptInUse(id: CkptId): boolean;
begin
  return (id + CHECKPOINTS - ckpt_tail % CHECKPOINTS) % CHECKPOINTS < CkptsInUse();
end;

-- group needs

function Destinations(g: GroupIn): SlotCount;
var n: SlotCount;
begin
  n := 0;
  for i: Slot do
    if g.slot[i].dst_valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function CkptsNeeded(g: GroupIn): SlotCount;
var n: SlotCount;
begin
  n := 0;
  for i: Slot do
    if g.slot[i].branch & n < CKPT_SLOTS then
      n := n + 1;
    end;
  end;
  return n;
end;

function Operations(g: GroupOut): SlotCount;
var n: SlotCount;
begin
  n := 0;
  for i: Slot do
    if g.valid & g.slot[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function Ready(): boolean;
begin
  return !skid_valid & ready_hold = 0;
end;

function Stalled(out_ready: boolean): boolean;
var spare: 0..CHECKPOINTS;
begin
  spare := 0;
  if FAULT = 8 then
    spare := 1;
  end;
  return (r2.valid & !out_ready)
       | FreeCount() < Destinations(r0)
       | CHECKPOINTS - CkptsInUse() < CkptsNeeded(r0) + spare;
end;

function Accepting(): boolean;
begin
  if request != RESTORE then
    return false;
  elsif FAULT = 6 then
    return request_in_use;
  else
    return CkptInUse(request_ckpt);
  end;
end;

function Retiring(): boolean;
begin
  return exists i: Slot do retiring[i].valid end;
end;

function InLimbo(): boolean;
begin
  return exists p: Preg do limbo[p] end;
end;

function Settled(): boolean;
begin
  return request = NO_REQUEST & !restoring & !InLimbo();
end;

function Idle(): boolean;
begin
  return Settled() & queue_count = 0 & !Retiring() & !r2.valid;
end;

-- ownership

procedure Own(var count: array [Preg] of OwnerCount; op: Op);
begin
  if op.valid & op.dst_valid then
    count[op.pdst] := count[op.pdst] + 1;
  end;
end;

function OwnedOnce(): boolean;
var
  count: array [Preg] of OwnerCount;
  free: ListCount;
begin
  for p: Preg do
    count[p] := 0;
    if limbo[p] then count[p] := 1; end;
  end;
  for a: Arch do
    count[committed_map[a]] := count[committed_map[a]] + 1;
  end;
  free := FreeCount();
  for i: ListIndex do
    if i < free then
      count[free_list[(head + i) % LIST_LENGTH]] :=
        count[free_list[(head + i) % LIST_LENGTH]] + 1;
    end;
  end;
  for i: Slot do
    Own(count, retiring[i]);
    if r2.valid then Own(count, r2.slot[i]); end;
  end;
  for j: QueueIndex do
    if j < queue_count then Own(count, queue[j]); end;
  end;
  return forall p: Preg do count[p] = 1 end;
end;

function MappedNotFree(): boolean;
var free: ListCount;
begin
  free := FreeCount();
  for i: ListIndex do
    if i < free then
      for a: Arch do
        if free_list[(head + i) % LIST_LENGTH] = spec_map[a] then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- in-order walk of the operations in flight

function Visit(var m: Map; var h: ListPtr; var c: CkptPtr; op: Op): boolean;
begin
  if !op.valid then
    return true;
  end;
  if op.dst_valid then
    if op.old_pdst != m[op.dst] then return false; end;
    m[op.dst] := op.pdst;
    h := ListStep(h, 1);
  end;
  if op.ckpt_valid then
    if op.ckpt != c % CHECKPOINTS then return false; end;
    for a: Arch do
      if ckpt_store[op.ckpt].map[a] != m[a] then return false; end;
    end;
    if ckpt_store[op.ckpt].head != h then return false; end;
    c := (c + 1) % (2*CHECKPOINTS);
  end;
  return true;
end;

function Consistent(): boolean;
var
  m: Map;
  h: ListPtr;
  c: CkptPtr;
begin
  m := committed_map;
  h := committed_head;
  c := ckpt_tail;
  for i: Slot do
    if !Visit(m, h, c, retiring[i]) then return false; end;
  end;
  for j: QueueIndex do
    if j < queue_count then
      if !Visit(m, h, c, queue[j]) then return false; end;
    end;
  end;
  if r2.valid then
    for i: Slot do
      if !Visit(m, h, c, r2.slot[i]) then return false; end;
    end;
  end;
  for a: Arch do
    if spec_map[a] != m[a] then return false; end;
  end;
  return h = head & c = ckpt_head;
end;

-- back end bookkeeping

procedure Squash(op: Op);
begin
  if op.dst_valid then
    limbo[op.pdst] := true;
  end;
  if op.ckpt_valid then
    stale[op.ckpt] := true;
  end;
end;

procedure DecodeSlot(var s: SlotIn; class: SlotClass; dst: Arch);
begin
  undefine s;
  s.branch := class != 1;
  s.dst_valid := class != 0;
  if s.dst_valid | FAULT = 4 then
    s.dst := dst;
  end;
end;

startstate "reset"
var
  n: 0..PHYS_REGS;
  k: 0..ARCH_REGS;
begin
  n := 0;
  for p: Preg do
    k := 0;
    for a: Arch do
      if k = n then
        spec_map[a] := p;
        committed_map[a] := p;
      end;
      k := k + 1;
    end;
    if n >= ARCH_REGS then
      free_list[n - ARCH_REGS] := p;
    end;
    limbo[p] := false;
    n := n + 1;
  end;
  head := 0;
  tail := LIST_LENGTH;
  committed_head := 0;
  for k: Slot do
    prefetch[k] := free_list[k];
  end;
  ckpt_head := 0;
  ckpt_tail := 0;
  undefine ckpt_store;

  undefine r0;
  r0.valid := false;
  skid_valid := false;
  undefine r2;
  r2.valid := false;
  ready_hold := 0;
  undefine retiring;
  for i: Slot do
    retiring[i].valid := false;
  end;
  request := NO_REQUEST;
  undefine request_ckpt;
  undefine request_in_use;
  restoring := false;
  undefine restore_data;

  undefine queue;
  queue_count := 0;
  squash_next := false;
  for id: CkptId do
    stale[id] := false;
  end;
  undefine stale_age;
end;

-- The kind of a group is chosen once it stands in R0, since nothing reads
-- it before then.
ruleset class0: SlotClass; dst0: Arch; class1: SlotClass; dst1: Arch do
rule "group kind"
  r0.valid & !r0.known
==>
begin
  r0.known := true;
  DecodeSlot(r0.slot[0], class0, dst0);
  DecodeSlot(r0.slot[1], class1, dst1);
end;
end;

ruleset offer: boolean; out_ready: boolean; retire: RetireChoice;
        choice: RequestChoice do
rule "clock"
  (!r0.valid | r0.known)
  & retire <= queue_count
  & (choice = 0
     | (choice <= QUEUE_DEPTH & retire <= choice
        & choice - 1 < queue_count & queue[choice - 1].ckpt_valid)
     | (choice > QUEUE_DEPTH & choice <= QUEUE_DEPTH + CHECKPOINTS
        & stale[choice - QUEUE_DEPTH - 1]
        & (STALE_WINDOW = 0 | !isundefined(stale_age)))
     | choice = QUEUE_DEPTH + CHECKPOINTS + 1)
  & (!out_ready | (r2.valid
                   & queue_count + Operations(r2) <= QUEUE_DEPTH + retire))
  & (!offer | Ready())
==>
var
  renamed: GroupOut;
  delivered: GroupOut;
  accept: boolean;
  flush: boolean;
  apply: boolean;
  transfer: boolean;
  rename: boolean;
  held: boolean;
  m: Map;
  pops: SlotCount;
  ckpts: SlotCount;
  id: CkptId;
  old_list: array [ListIndex] of Preg;
  old_head: ListPtr;
  old_ckpt_tail: CkptPtr;
  pushed: array [ListIndex] of boolean;
  asked: Request;
  asked_ckpt: CkptId;
  asked_in_use: boolean;
  squashing: boolean;
  keep: QueueCount;
begin
  -- decode the restore or flush asked for in this cycle
  asked := NO_REQUEST;
  undefine asked_ckpt;
  keep := queue_count;
  squashing := false;
  if choice = QUEUE_DEPTH + CHECKPOINTS + 1 then
    asked := FLUSH;
    keep := 0;
    squashing := true;
  elsif choice > QUEUE_DEPTH then
    asked := RESTORE;
    asked_ckpt := choice - QUEUE_DEPTH - 1;
  elsif choice > 0 then
    asked := RESTORE;
    asked_ckpt := queue[choice - 1].ckpt;
    squashing := true;
    keep := choice - retire;
  end;
  asked_in_use := false;
  if asked = RESTORE then
    asked_in_use := CkptInUse(asked_ckpt);
  end;

  -- decide what acts at this edge
  accept := Accepting();
  flush := request = FLUSH;
  held := accept | flush;
  if FAULT = 2 then
    apply := restoring & !accept;
  else
    apply := restoring & !accept & !flush;
  end;
  transfer := r2.valid & out_ready;
  rename := r0.valid & !held & !Stalled(out_ready);
  assert !(rename & apply) "rename meets a restore";

  old_list := free_list;
  old_head := head;
  old_ckpt_tail := ckpt_tail;
  for s: ListIndex do
    pushed[s] := false;
  end;

  -- hand the group at rn_out to the back end
  undefine delivered;
  delivered.valid := false;
  if transfer then
    delivered := r2;
  end;

  -- rename the group in R0
  undefine renamed;
  renamed.valid := false;
  if rename then
    renamed.valid := true;
    m := spec_map;
    pops := 0;
    ckpts := 0;
    for i: Slot do
      renamed.slot[i].valid := true;
      renamed.slot[i].dst_valid := r0.slot[i].dst_valid;
      renamed.slot[i].branch := r0.slot[i].branch;
      if r0.slot[i].dst_valid then
        renamed.slot[i].dst := r0.slot[i].dst;
        renamed.slot[i].old_pdst := m[r0.slot[i].dst];
        assert prefetch[pops] = free_list[(head + pops) % LIST_LENGTH]
          "pop does not take the free-list entry at the head";
        renamed.slot[i].pdst := prefetch[pops];
        m[r0.slot[i].dst] := prefetch[pops];
        pops := pops + 1;
      elsif FAULT = 4 then
        renamed.slot[i].dst := r0.slot[i].dst;
        renamed.slot[i].old_pdst := m[r0.slot[i].dst];
      end;
      renamed.slot[i].ckpt_valid := r0.slot[i].branch & ckpts < CKPT_SLOTS;
      if renamed.slot[i].ckpt_valid then
        id := (ckpt_head + ckpts) % CHECKPOINTS;
        renamed.slot[i].ckpt := id;
        ckpt_store[id].map := m;
        ckpt_store[id].head := ListStep(head, pops);
        if FAULT = 7 then
          ckpt_store[id].lap :=
            (tail >= LIST_LENGTH) != (ListStep(head, pops) >= LIST_LENGTH);
        end;
        ckpts := ckpts + 1;
      end;
    end;
    spec_map := m;
    head := ListStep(head, pops);
    ckpt_head := (ckpt_head + ckpts) % (2*CHECKPOINTS);
  end;

  -- act on the retire of the last cycle
  for i: Slot do
    if retiring[i].valid then
      if retiring[i].dst_valid | FAULT = 4 then
        if retiring[i].dst_valid then
          committed_map[retiring[i].dst] := retiring[i].pdst;
        end;
        free_list[tail % LIST_LENGTH] := retiring[i].old_pdst;
        pushed[tail % LIST_LENGTH] := true;
        tail := ListStep(tail, 1);
        committed_head := ListStep(committed_head, 1);
      end;
      if retiring[i].ckpt_valid | (FAULT = 3 & retiring[i].branch) then
        ckpt_tail := (ckpt_tail + 1) % (2*CHECKPOINTS);
      end;
    end;
  end;

  -- accept a restore
  if accept then
    ckpt_head := (old_ckpt_tail
                  + (request_ckpt + CHECKPOINTS - old_ckpt_tail % CHECKPOINTS)
                    % CHECKPOINTS
                  + 1) % (2*CHECKPOINTS);
  end;

  -- act on a flush
  if flush then
    spec_map := committed_map;
    head := committed_head;
    if FAULT != 1 then
      ckpt_tail := ckpt_head;
    end;
  end;

  -- apply the data of the restore accepted in the last cycle
  if apply then
    spec_map := restore_data.map;
    head := restore_data.head;
    if FAULT = 7 then
      head := head % LIST_LENGTH;
      if (tail >= LIST_LENGTH) != restore_data.lap then
        head := head + LIST_LENGTH;
      end;
    end;
  end;
  restoring := accept;
  if accept then
    restore_data := ckpt_store[request_ckpt];
  else
    undefine restore_data;
  end;

  -- refill the prefetch registers
  for k: Slot do
    if pushed[(head + k) % LIST_LENGTH] & FAULT != 5 then
      prefetch[k] := free_list[(head + k) % LIST_LENGTH];
    elsif head != old_head then
      prefetch[k] := old_list[(head + k) % LIST_LENGTH];
    end;
  end;

  -- advance R2, R0 and the skid buffer
  if held then
    if accept & r2.valid & !transfer then
      for i: Slot do
        if r2.slot[i].valid & r2.slot[i].dst_valid then
          limbo[r2.slot[i].pdst] := true;
        end;
      end;
    end;
    undefine r2;
    r2.valid := false;
    undefine r0;
    r0.valid := false;
    skid_valid := false;
    ready_hold := 2;
  else
    if rename then
      r2 := renamed;
    elsif transfer then
      undefine r2;
      r2.valid := false;
    end;
    if rename | !r0.valid then
      undefine r0;
      r0.valid := skid_valid | offer;
      if r0.valid then
        r0.known := false;
      end;
      skid_valid := false;
    elsif offer then
      skid_valid := true;
    end;
    if ready_hold > 0 then
      ready_hold := ready_hold - 1;
    end;
  end;

  -- retire the oldest operations
  undefine retiring;
  for i: Slot do
    retiring[i].valid := false;
    if i < retire then
      retiring[i] := queue[i];
    end;
  end;
  for j: QueueIndex do
    if j + retire < queue_count then
      queue[j] := queue[j + retire];
    end;
  end;
  queue_count := queue_count - retire;

  -- take the delivered group into the back end, or squash it
  if delivered.valid then
    for i: Slot do
      if delivered.slot[i].valid then
        if squash_next then
          Squash(delivered.slot[i]);
        else
          queue[queue_count] := delivered.slot[i];
          queue_count := queue_count + 1;
        end;
      end;
    end;
  end;
  squash_next := false;
  if flush | apply then
    for p: Preg do
      limbo[p] := false;
    end;
  end;

  -- close the window for restores of squashed branches
  if STALE_WINDOW != 0 & !isundefined(stale_age) then
    if stale_age + 1 = STALE_WINDOW then
      undefine stale_age;
      for c: CkptId do
        stale[c] := false;
      end;
    else
      stale_age := stale_age + 1;
    end;
  end;

  -- register the request and squash the work younger than its branch
  request := asked;
  undefine request_ckpt;
  undefine request_in_use;
  if asked = RESTORE then
    request_ckpt := asked_ckpt;
    if FAULT = 6 then
      request_in_use := asked_in_use;
    end;
  end;
  if squashing then
    for j: QueueIndex do
      if j >= keep & j < queue_count then
        Squash(queue[j]);
      end;
    end;
    queue_count := keep;
    squash_next := true;
    if STALE_WINDOW != 0 then
      stale_age := 0;
    end;
  end;
  for j: QueueIndex do
    if j >= queue_count then
      undefine queue[j];
    end;
  end;

  -- Forget checkpoints that are free. With FAULT 6 they are kept, as in the
  -- SRAM, so that a restore of a freed checkpoint shows its effect.
  for c: CkptId do
    if !CkptInUse(c) & FAULT != 6 then
      undefine ckpt_store[c];
    end;
  end;
end;
end;

invariant "no register is both free and in the speculative map"
  MappedNotFree();

invariant "each physical register has exactly one owner"
  OwnedOnce();

invariant "maps, pointers and checkpoints follow the operations in flight"
  Settled() -> Consistent();

invariant "an idle back end leaves rename free to proceed"
  Idle() -> (FreeCount() = LIST_LENGTH & CkptsInUse() = 0
             & ((r0.valid & r0.known) -> !Stalled(true)));
