-- Merced-HN tracker pipeline, one rule firing per clk_core cycle

const
  ENTRIES: 3;
  REQUESTERS: 2;
  LINES: 1;
  MAX_RETRIED: 2;
  NONE: ENTRIES;

  -- fix switches, true in the design
  FIX_R1: true;
  FIX_R2A: true;
  FIX_R2B: true;
  FIX_R8: true;
  FIX_C3: true;

type
  EntryIndex: 0..ENTRIES - 1;
  Slot: 0..ENTRIES;
  Requester: 0..REQUESTERS - 1;
  LineAddress: 0..LINES - 1;
  Step: 0..2;
  RetryCount: 0..MAX_RETRIED;
  WaitCount: 0..REQUESTERS;

  -- 0 idle, 1..LINES a first try, LINES+1..2*LINES with a protocol credit
  Arrival: 0..2 * LINES;
  CompletionSet: 0..7;

  Request: record
    valid: boolean;
    requester: Requester;
    address: LineAddress;
    credited: boolean;
  end;

  TableEntry: record
    valid: boolean;
    requester: Requester;
    address: LineAddress;
    link: Slot;
    reserved: boolean;
    owner: Requester;
  end;

var
  -- tracker table
  table: array [EntryIndex] of TableEntry;

  -- retry and grant state
  retried: array [Requester] of RetryCount;
  credits: array [Requester] of RetryCount;
  grant_pointer: Requester;
  grant_wait: array [Requester] of WaitCount;

  -- pipeline registers
  port_head: array [Requester] of Request;
  pick_pointer: Requester;
  p2: Request;

  -- precomputed in the previous cycle
  free_list: array [EntryIndex] of Slot;
  quota_ok: array [Requester] of array [Step] of boolean;

  -- previous cycle's decisions
  last_alloc: Slot;
  last_alloc_requester: Requester;
  last_grant: Slot;
  last_grant_requester: Requester;

  -- no new first tries once set
  draining: boolean;


function quota(r: Requester): 1..ENTRIES;
begin
  if r = 0 then
    return 1;
  else
    return 2;
  endif;
end;

function in_set(s: CompletionSet; e: EntryIndex): boolean;
var
  v: CompletionSet;
begin
  v := s;
  for i: EntryIndex do
    if i < e then
      v := v / 2;
    endif;
  endfor;
  return v % 2 = 1;
end;

function used(r: Requester): 0..ENTRIES;
var
  n: 0..ENTRIES;
begin
  n := 0;
  for e: EntryIndex do
    if (table[e].valid & table[e].requester = r)
       | (FIX_R2B & table[e].reserved & table[e].owner = r) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function held(r: Requester): 0..ENTRIES;
var
  n: 0..ENTRIES;
begin
  n := 0;
  for e: EntryIndex do
    if (table[e].valid & table[e].requester = r)
       | (table[e].reserved & table[e].owner = r) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function in_flight(r: Requester): 0..2;
var
  n: 0..2;
begin
  n := 0;
  if port_head[r].valid then
    n := n + 1;
  endif;
  if p2.valid & p2.requester = r then
    n := n + 1;
  endif;
  return n;
end;

function credited_in_flight(r: Requester): 0..2;
var
  n: 0..2;
begin
  n := 0;
  if port_head[r].valid & port_head[r].credited then
    n := n + 1;
  endif;
  if p2.valid & p2.requester = r & p2.credited then
    n := n + 1;
  endif;
  return n;
end;

-- The queue head is free or leaves for P2 in this cycle
function head_free(r: Requester): boolean;
var
  q: Requester;
begin
  if !port_head[r].valid then
    return true;
  endif;
  for i: Requester do
    q := (pick_pointer + i) % REQUESTERS;
    if port_head[q].valid then
      return q = r;
    endif;
  endfor;
  return false;
end;

function may_arrive(r: Requester; a: Arrival): boolean;
begin
  if a = 0 then
    return true;
  elsif !head_free(r) then
    return false;
  elsif a <= LINES then
    return !draining & retried[r] + in_flight(r) < MAX_RETRIED;
  else
    return credits[r] > credited_in_flight(r);
  endif;
end;

-- Free unreserved entries and quota flags from the table as it stands
procedure precompute();
var
  n: 0..ENTRIES;
begin
  n := 0;
  for i: EntryIndex do
    free_list[i] := NONE;
  endfor;
  for e: EntryIndex do
    if !table[e].valid & !table[e].reserved then
      free_list[n] := e;
      n := n + 1;
    endif;
  endfor;
  for r: Requester do
    for k: Step do
      quota_ok[r][k] := used(r) + k < quota(r);
    endfor;
  endfor;
end;

procedure clear_entry(e: EntryIndex);
begin
  undefine table[e];
  table[e].valid := false;
  table[e].reserved := false;
end;


-- Arrivals and completions are free inputs of every cycle
ruleset arrive0: Arrival; arrive1: Arrival; done: CompletionSet do
  rule "clock"
    may_arrive(0, arrive0) & may_arrive(1, arrive1)
    & forall e: EntryIndex do
        in_set(done, e) -> (table[e].valid & table[e].link = NONE)
      endforall
  ==>
  var
    completing: array [EntryIndex] of boolean;
    available: array [EntryIndex] of Slot;
    count: 0..ENTRIES;
    step: Step;
    grant: Slot;
    grant_to: Requester;
    grant_eligible: array [Requester] of boolean;
    any_completing: boolean;
    alloc: Slot;
    linked: Slot;
    credited_alloc: boolean;
    r: Requester;
    q: Requester;
    arrival: array [Requester] of Arrival;
    picked: boolean;
  begin
    arrival[0] := arrive0;
    arrival[1] := arrive1;
    any_completing := false;
    for e: EntryIndex do
      completing[e] := in_set(done, e);
      if completing[e] then
        any_completing := true;
      endif;
    endfor;

    -- registered free list, corrected by the previous decisions
    count := 0;
    for i: EntryIndex do
      available[i] := NONE;
    endfor;
    for i: EntryIndex do
      if free_list[i] != NONE
         & !(FIX_R1 & free_list[i] = last_alloc)
         & !(FIX_C3 & free_list[i] = last_grant) then
        available[count] := free_list[i];
        count := count + 1;
      endif;
    endfor;

    -- grant eligibility, before this cycle's retries count
    for k: Requester do
      step := 0;
      if FIX_R1 & last_alloc != NONE & last_alloc_requester = k then
        step := step + 1;
      endif;
      if FIX_C3 & last_grant != NONE & last_grant_requester = k then
        step := step + 1;
      endif;
      if !FIX_R2B then
        grant_eligible[k] := retried[k] > 0;
      elsif FIX_C3 then
        grant_eligible[k] := retried[k] > 0 & quota_ok[k][step];
      else
        grant_eligible[k] := retried[k] > 0 & used(k) < quota(k);
      endif;
    endfor;

    -- grant: an allocation ahead of P2
    grant := NONE;
    if FIX_R2A | any_completing then
      for i: Requester do
        q := (grant_pointer + i) % REQUESTERS;
        if grant = NONE & grant_eligible[q] then
          if FIX_C3 then
            grant := available[0];
          else
            for e: EntryIndex do
              if grant = NONE & !table[e].valid & !table[e].reserved then
                grant := e;
              endif;
            endfor;
          endif;
          if grant != NONE then
            grant_to := q;
          endif;
        endif;
      endfor;
    endif;

    -- P2: compare, decide, allocate
    alloc := NONE;
    credited_alloc := false;
    if p2.valid then
      r := p2.requester;
      linked := NONE;
      for e: EntryIndex do
        if table[e].valid & table[e].address = p2.address
           & !(FIX_R8 & completing[e]) then
          if forall f: EntryIndex do
               !(table[f].valid & table[f].address = p2.address
                 & !(FIX_R8 & completing[f]) & table[f].link = e)
             endforall then
            linked := e;
          endif;
        endif;
      endfor;

      if p2.credited then
        for e: EntryIndex do
          if alloc = NONE & table[e].reserved & table[e].owner = r then
            alloc := e;
          endif;
        endfor;
        if alloc = NONE then
          error "a request sent with a protocol credit found no reserved entry";
        endif;
        credited_alloc := true;
      else
        step := 0;
        if FIX_R1 & last_alloc != NONE & last_alloc_requester = r then
          step := step + 1;
        endif;
        if FIX_C3 & FIX_R2B & last_grant != NONE & last_grant_requester = r then
          step := step + 1;
        endif;
        -- A grant to the same requester in this cycle would be a third decision
        -- for it, beyond the flags at count + 2, so the request is retried.
        if quota_ok[r][step]
           & !(FIX_C3 & grant != NONE & grant_to = r) then
          if FIX_C3 & grant != NONE then
            if count > 1 then
              alloc := available[1];
            endif;
          else
            alloc := available[0];
          endif;
        endif;
        if alloc != NONE then
          if table[alloc].valid | table[alloc].reserved
             | (grant != NONE & grant = alloc) then
            error "an entry was taken twice";
          endif;
        endif;
      endif;

      if alloc = NONE then
        if retried[r] = MAX_RETRIED then
          error "retry count out of the model's range";
        endif;
        retried[r] := retried[r] + 1;
      endif;
    endif;

    -- round-robin bound on waiting for a grant
    if grant != NONE then
      for k: Requester do
        if k = grant_to | retried[k] = 0 then
          grant_wait[k] := 0;
        elsif grant_eligible[k] then
          grant_wait[k] := grant_wait[k] + 1;
        endif;
      endfor;
    endif;

    -- registered for the next cycle
    precompute();
    if alloc != NONE & !credited_alloc then
      last_alloc := alloc;
      last_alloc_requester := r;
    else
      last_alloc := NONE;
      undefine last_alloc_requester;
    endif;
    last_grant := grant;
    if grant != NONE then
      last_grant_requester := grant_to;
    else
      undefine last_grant_requester;
    endif;

    -- table writes at the edge
    for e: EntryIndex do
      if completing[e] then
        clear_entry(e);
        for f: EntryIndex do
          if table[f].valid & table[f].link = e then
            table[f].link := NONE;
          endif;
        endfor;
      endif;
    endfor;
    if alloc != NONE then
      table[alloc].valid := true;
      table[alloc].requester := r;
      table[alloc].address := p2.address;
      table[alloc].link := linked;
      table[alloc].reserved := false;
      undefine table[alloc].owner;
    endif;
    if grant != NONE then
      table[grant].reserved := true;
      table[grant].owner := grant_to;
      retried[grant_to] := retried[grant_to] - 1;
      credits[grant_to] := credits[grant_to] + 1;
      grant_pointer := (grant_to + 1) % REQUESTERS;
    endif;
    if p2.valid & p2.credited then
      credits[r] := credits[r] - 1;
    endif;

    -- P1: round-robin pick of a queue head
    undefine p2;
    p2.valid := false;
    picked := false;
    for i: Requester do
      q := (pick_pointer + i) % REQUESTERS;
      if !picked & port_head[q].valid then
        p2 := port_head[q];
        undefine port_head[q];
        port_head[q].valid := false;
        pick_pointer := (q + 1) % REQUESTERS;
        picked := true;
      endif;
    endfor;

    -- P0: new flits at the pins
    for k: Requester do
      if arrival[k] != 0 then
        if port_head[k].valid then
          error "queue head overrun in the model";
        endif;
        port_head[k].valid := true;
        port_head[k].requester := k;
        port_head[k].credited := arrival[k] > LINES;
        port_head[k].address := (arrival[k] - 1) % LINES;
      endif;
    endfor;
  end;
endruleset;

rule "stop new first tries"
  !draining
==>
begin
  draining := true;
end;


startstate "reset"
begin
  for e: EntryIndex do
    clear_entry(e);
  endfor;
  for r: Requester do
    retried[r] := 0;
    credits[r] := 0;
    grant_wait[r] := 0;
    undefine port_head[r];
    port_head[r].valid := false;
  endfor;
  grant_pointer := 0;
  pick_pointer := 0;
  undefine p2;
  p2.valid := false;
  precompute();
  last_alloc := NONE;
  undefine last_alloc_requester;
  last_grant := NONE;
  undefine last_grant_requester;
  draining := false;
end;


-- Properties

invariant "quota holds, reservations included"
  forall r: Requester do
    held(r) <= quota(r)
  endforall;

invariant "no request links behind a completed entry"
  forall e: EntryIndex do
    (table[e].valid & table[e].link != NONE)
    -> (table[table[e].link].valid
        & table[table[e].link].address = table[e].address)
  endforall;

invariant "a valid entry is never reserved"
  forall e: EntryIndex do
    !(table[e].valid & table[e].reserved)
  endforall;

invariant "a waiting requester sees at most one grant to each other requester"
  forall r: Requester do
    grant_wait[r] < REQUESTERS
  endforall;

liveness "the tracker drains once new requests stop"
  forall e: EntryIndex do !table[e].valid & !table[e].reserved endforall
  & forall r: Requester do retried[r] = 0 & credits[r] = 0 endforall;
