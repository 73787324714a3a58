-- Merced-HN message-level protocol, one line

const
  REQUESTERS: 3;
  TIMEOUT_ENABLED: true;
  MEMORY_RESET_ENABLED: true;

  -- fix switches, true in the design
  FIX_R3: true;
  FIX_R4: true;
  FIX_R6: true;
  FIX_R7: true;
  FIX_C1: true;
  FIX_C2: true;

type
  -- One transaction per requester, so entry e belongs to requester e
  Requester: scalarset(REQUESTERS);

  -- Two beats a line, the smallest split that shows a partial write
  Half: 0..1;
  Position: 0..REQUESTERS - 1;
  Count: 0..REQUESTERS;

  -- True while a copy holds the latest write of that half
  Bits: array [Half] of boolean;

  CacheState: enum {STATE_I, STATE_SC, STATE_UC, STATE_UD};

  Opcode: enum {READ_SHARED, READ_UNIQUE, CLEAN_UNIQUE, EVICT,
                WRITE_UNIQUE_FULL, WRITE_UNIQUE_PTL, WRITE_BACK_FULL};

  Cache: record
    state: CacheState;
    data: Bits;
    pending: boolean;
    opcode: Opcode;
    lost: boolean;
    failed: boolean;
  end;

  ResponseKind: enum {COMP_DATA, COMP, DBID_RESP, COMP_DBID_RESP};

  Response: record
    valid: boolean;
    kind: ResponseKind;
    state: CacheState;
    resp_err: boolean;
    data: Bits;
  end;

  WriteData: record
    valid: boolean;
    enables: Bits;
    dirty: boolean;
    data: Bits;
  end;

  Beat: record
    valid: boolean;
    data: boolean;
  end;

  -- A requester left out may still answer once, while the entry lives
  SnoopState: enum {SNOOP_IDLE, SNOOP_LEFT_OUT, SNOOP_LEFT_OUT_DONE, SNOOP_SENT,
                    SNOOP_ANSWERED, SNOOP_ANSWERED_DIRTY, SNOOP_DONE};

  StraySnoop: enum {STRAY_NONE, STRAY_SHARED, STRAY_UNIQUE};

  Phase: enum {WAITING, SNOOPING, READING, WRITE_DATA, WRITE_READY, WRITING,
               FINISHING};

  Entry: record
    valid: boolean;
    released: boolean;
    opcode: Opcode;
    phase: Phase;
    timed_out: boolean;
    left_out: boolean;
    dirty_expected: boolean;
    beat_arrived: Bits;
    buffer_valid: Bits;
    buffer_data: Bits;
    full_line: boolean;
    read_pending: boolean;
    write_pending: boolean;
    write_strobes: Bits;
    write_data: Bits;
    ack_pending: boolean;
  end;

  MemoryWrite: record
    valid: boolean;
    strobes: Bits;
    data: Bits;
  end;

var
  cache: array [Requester] of Cache;
  response: array [Requester] of Response;
  comp_ack: array [Requester] of boolean;
  write_data: array [Requester] of WriteData;

  entry: array [Requester] of Entry;
  line_queue: array [Position] of Requester;
  queued: Count;

  snoop: array [Requester] of array [Requester] of SnoopState;
  stray: array [Requester] of array [Requester] of StraySnoop;
  forward: array [Requester] of array [Half] of Beat;
  stray_write: array [Requester] of MemoryWrite;

  memory: Bits;


-- Helpers

function is_read(op: Opcode): boolean;
begin
  return op = READ_SHARED | op = READ_UNIQUE;
end;

function is_write_unique(op: Opcode): boolean;
begin
  return op = WRITE_UNIQUE_FULL | op = WRITE_UNIQUE_PTL;
end;

function is_snooped(op: Opcode): boolean;
begin
  return op != EVICT & op != WRITE_BACK_FULL;
end;

function all_answered(e: Requester): boolean;
begin
  return forall r: Requester do
           snoop[e][r] = SNOOP_DONE | snoop[e][r] = SNOOP_LEFT_OUT
           | snoop[e][r] = SNOOP_LEFT_OUT_DONE
         endforall;
end;

function data_in(e: Requester): boolean;
begin
  return !entry[e].dirty_expected
         | (entry[e].beat_arrived[0] & entry[e].beat_arrived[1]);
end;

function line_busy(e: Requester): boolean;
begin
  return entry[e].valid
         & ((!entry[e].released & entry[e].phase != WAITING)
            | entry[e].write_pending
            | forward[e][0].valid | forward[e][1].valid
            | exists r: Requester do
                snoop[e][r] = SNOOP_SENT | snoop[e][r] = SNOOP_ANSWERED
                | snoop[e][r] = SNOOP_ANSWERED_DIRTY
              endexists);
end;

function stray_busy(e: Requester): boolean;
begin
  return stray_write[e].valid
         | exists r: Requester do stray[e][r] != STRAY_NONE endexists;
end;

function quiet(): boolean;
begin
  return queued = 0
         & forall r: Requester do
             !entry[r].valid & !response[r].valid & !comp_ack[r]
             & !write_data[r].valid & !stray_busy(r)
             & !forward[r][0].valid & !forward[r][1].valid
           endforall;
end;

-- A new value of half h: every other copy becomes stale
procedure new_value(h: Half);
begin
  memory[h] := false;
  for r: Requester do
    if cache[r].state != STATE_I then
      cache[r].data[h] := false;
    endif;
    if response[r].valid & response[r].kind = COMP_DATA & !response[r].resp_err then
      response[r].data[h] := false;
    endif;
    if write_data[r].valid & !isundefined(write_data[r].dirty) then
      if write_data[r].dirty then
        write_data[r].data[h] := false;
      endif;
    endif;
    if forward[r][h].valid then
      forward[r][h].data := false;
    endif;
    if stray_write[r].valid then
      stray_write[r].data[h] := false;
    endif;
    if entry[r].valid then
      if entry[r].buffer_valid[h] then
        entry[r].buffer_data[h] := false;
      endif;
      if entry[r].write_pending then
        entry[r].write_data[h] := false;
      endif;
    endif;
  endfor;
end;

procedure send(r: Requester; kind: ResponseKind; state: CacheState;
               resp_err: boolean);
begin
  if response[r].valid then
    error "second response to one transaction in flight";
  endif;
  response[r].valid := true;
  response[r].kind := kind;
  response[r].state := state;
  response[r].resp_err := resp_err;
  if kind = COMP_DATA & !resp_err then
    response[r].data := entry[r].buffer_data;
  endif;
end;

procedure issue_write(e: Requester; strobes: Bits);
begin
  if entry[e].write_pending then
    error "second memory write for one entry";
  endif;
  entry[e].write_pending := true;
  entry[e].write_strobes := strobes;
  for h: Half do
    if strobes[h] then
      -- a half never written holds an old line
      entry[e].write_data[h] := entry[e].buffer_valid[h]
                                & entry[e].buffer_data[h];
    endif;
  endfor;
end;

procedure release_line(e: Requester);
begin
  if queued = 0 | line_queue[0] != e then
    error "line released by an entry that is not the oldest";
  endif;
  for i: Position do
    if i < queued - 1 then
      line_queue[i] := line_queue[i + 1];
    endif;
  endfor;
  undefine line_queue[queued - 1];
  queued := queued - 1;
  entry[e].released := true;
end;

procedure retire(e: Requester);
begin
  undefine entry[e];
  entry[e].valid := false;
  for r: Requester do
    snoop[e][r] := SNOOP_IDLE;
  endfor;
end;

-- Entry done once the requester acknowledged and memory answered
procedure try_finish(e: Requester);
begin
  if entry[e].phase = FINISHING & !entry[e].ack_pending then
    if entry[e].write_pending & !FIX_R7 then
      stray_write[e].valid := true;
      stray_write[e].strobes := entry[e].write_strobes;
      stray_write[e].data := entry[e].write_data;
      entry[e].write_pending := false;
    endif;
    if !entry[e].write_pending then
      if !entry[e].released then
        release_line(e);
      endif;
      retire(e);
    endif;
  endif;
end;

procedure start_snoop(e: Requester);
begin
  alias n: entry[e] do
    n.phase := SNOOPING;
    n.left_out := false;
    n.dirty_expected := false;
    n.full_line := false;
    for h: Half do
      n.beat_arrived[h] := false;
      n.buffer_valid[h] := false;
    endfor;
    for r: Requester do
      if cache[r].failed then
        snoop[e][r] := SNOOP_LEFT_OUT;
        n.left_out := true;
      else
        snoop[e][r] := SNOOP_SENT;
      endif;
    endfor;
  endalias;
end;

procedure allocate(r: Requester; op: Opcode);
begin
  cache[r].pending := true;
  cache[r].opcode := op;
  cache[r].lost := false;
  undefine entry[r];
  entry[r].valid := true;
  entry[r].released := false;
  entry[r].opcode := op;
  entry[r].phase := WAITING;
  entry[r].timed_out := false;
  entry[r].read_pending := false;
  entry[r].write_pending := false;
  entry[r].ack_pending := false;
  entry[r].buffer_valid[0] := false;
  entry[r].buffer_valid[1] := false;
  line_queue[queued] := r;
  queued := queued + 1;
end;

-- Snooper r gives up or shares its copy, and forwards it when dirty
function snooped_dirty(e: Requester; r: Requester): boolean;
var dirty: boolean;
begin
  dirty := cache[r].state = STATE_UD;
  if dirty then
    for h: Half do
      forward[e][h].valid := true;
      forward[e][h].data := cache[r].data[h];
    endfor;
  endif;
  if entry[e].opcode != READ_SHARED then
    if cache[r].pending & cache[r].opcode = CLEAN_UNIQUE
       & cache[r].state = STATE_SC then
      cache[r].lost := true;
    endif;
    cache[r].state := STATE_I;
    undefine cache[r].data;
  elsif cache[r].state != STATE_I then
    cache[r].state := STATE_SC;
  endif;
  return dirty;
end;

-- A dirty line that comes after the decision is collected again, as after a
-- timeout, and goes to memory
procedure take_dirty(e: Requester);
begin
  alias n: entry[e] do
    if n.dirty_expected then
      error "second dirty line for one entry";
    endif;
    n.dirty_expected := true;
    if n.phase != SNOOPING then
      if n.phase != FINISHING | n.write_pending then
        error "late dirty line for an entry that cannot take it";
      endif;
      n.timed_out := true;
      n.phase := SNOOPING;
    endif;
  endalias;
end;


-- Requesters

ruleset r: Requester do

  rule "store"
    !cache[r].pending
    & (cache[r].state = STATE_UC | cache[r].state = STATE_UD)
  ==>
  begin
    for h: Half do
      new_value(h);
    endfor;
    cache[r].state := STATE_UD;
    cache[r].data[0] := true;
    cache[r].data[1] := true;
  end;

  -- A snoop of another line times out before r answers it
  rule "marked failed elsewhere"
    TIMEOUT_ENABLED & !cache[r].failed
  ==>
  begin
    cache[r].failed := true;
  end;

  ruleset op: Opcode do
    rule "send a request"
      !cache[r].pending & !entry[r].valid
      & ((cache[r].state = STATE_I
          & (is_read(op) | is_write_unique(op)))
         | (cache[r].state = STATE_SC & op = CLEAN_UNIQUE)
         | ((cache[r].state = STATE_SC | cache[r].state = STATE_UC)
            & op = EVICT)
         | (cache[r].state = STATE_UD & op = WRITE_BACK_FULL))
    ==>
    begin
      if op = EVICT then
        cache[r].state := STATE_I;
        undefine cache[r].data;
      endif;
      allocate(r, op);
    end;
  endruleset;

  rule "take a response"
    response[r].valid
  ==>
  begin
    alias c: cache[r]; m: response[r] do
      if !c.pending then
        error "response without a request";
      endif;
      switch m.kind
      case COMP_DATA:
        if !is_read(c.opcode) then
          error "CompData for a request that is not a read";
        endif;
        if m.resp_err then
          c.state := STATE_I;
          undefine c.data;
        else
          c.state := m.state;
          c.data := m.data;
        endif;
        comp_ack[r] := true;
        c.pending := false;
        undefine c.opcode;
      case COMP:
        if c.opcode = CLEAN_UNIQUE then
          if m.resp_err | c.lost then
            c.state := STATE_I;
            undefine c.data;
          elsif c.state = STATE_SC then
            c.state := STATE_UC;
          else
            error "Comp for CleanUnique to a requester that holds no SC copy";
          endif;
          comp_ack[r] := true;
        elsif !(c.opcode = EVICT | is_write_unique(c.opcode)) then
          error "Comp for a request that does not expect it";
        endif;
        c.pending := false;
        undefine c.opcode;
        c.lost := false;
      case DBID_RESP:
        if !is_write_unique(c.opcode) then
          error "DBIDResp for a request that is not WriteUnique";
        endif;
        write_data[r].valid := true;
        write_data[r].enables[0] := true;
        write_data[r].enables[1] := c.opcode = WRITE_UNIQUE_FULL;
      case COMP_DBID_RESP:
        if c.opcode != WRITE_BACK_FULL then
          error "CompDBIDResp for a request that is not WriteBackFull";
        endif;
        write_data[r].valid := true;
        write_data[r].enables[0] := true;
        write_data[r].enables[1] := true;
        write_data[r].dirty := c.state = STATE_UD;
        if c.state = STATE_UD then
          write_data[r].data := c.data;
        endif;
        c.state := STATE_I;
        undefine c.data;
        c.pending := false;
        undefine c.opcode;
      endswitch;
      undefine m;
      m.valid := false;
    endalias;
  end;

  -- Snoop of entry e arrives at requester r
  ruleset e: Requester do
    rule "answer a snoop"
      snoop[e][r] = SNOOP_SENT
    ==>
    begin
      if e = r then
        snoop[e][r] := SNOOP_ANSWERED;
      elsif snooped_dirty(e, r) then
        snoop[e][r] := SNOOP_ANSWERED_DIRTY;
      else
        snoop[e][r] := SNOOP_ANSWERED;
      endif;
    end;

    -- The answer reaches the home node at once, because a failed requester
    -- must answer before the entry that sent the snoop completes
    rule "answer a snoop that leaves it out"
      snoop[e][r] = SNOOP_LEFT_OUT & e != r & entry[e].valid
    ==>
    begin
      snoop[e][r] := SNOOP_LEFT_OUT_DONE;
      if snooped_dirty(e, r) then
        take_dirty(e);
      endif;
    end;

    -- A snoop of a released entry: the answer and any line are dropped
    rule "answer a stray snoop"
      stray[e][r] != STRAY_NONE
    ==>
    begin
      if e != r then
        if stray[e][r] = STRAY_UNIQUE then
          if cache[r].pending & cache[r].opcode = CLEAN_UNIQUE
             & cache[r].state = STATE_SC then
            cache[r].lost := true;
          endif;
          cache[r].state := STATE_I;
          undefine cache[r].data;
        elsif cache[r].state != STATE_I then
          cache[r].state := STATE_SC;
        endif;
      endif;
      stray[e][r] := STRAY_NONE;
    end;
  endruleset;

endruleset;


-- Home node

ruleset e: Requester do

  rule "start the oldest request on the line"
    queued > 0 & line_queue[0] = e & entry[e].phase = WAITING
  ==>
  begin
    alias n: entry[e] do
      switch n.opcode
      case EVICT:
        send(e, COMP, STATE_I, false);
        release_line(e);
        retire(e);
      case WRITE_BACK_FULL:
        send(e, COMP_DBID_RESP, STATE_I, false);
        n.phase := WRITE_DATA;
        n.buffer_valid[0] := false;
        n.buffer_valid[1] := false;
      case READ_SHARED, READ_UNIQUE, CLEAN_UNIQUE:
        if cache[e].failed then
          -- refused: a failed requester gets no copy
          n.timed_out := true;
          n.dirty_expected := false;
          if n.opcode = CLEAN_UNIQUE then
            send(e, COMP, STATE_I, true);
          else
            send(e, COMP_DATA, STATE_I, true);
          endif;
          n.ack_pending := true;
          n.phase := FINISHING;
        else
          start_snoop(e);
        endif;
      else
        start_snoop(e);
      endswitch;
    endalias;
  end;

  ruleset r: Requester do
    rule "take a snoop response"
      snoop[e][r] = SNOOP_ANSWERED | snoop[e][r] = SNOOP_ANSWERED_DIRTY
    ==>
    begin
      if !entry[e].valid | entry[e].phase != SNOOPING then
        error "snoop response for an entry that is not snooping";
      endif;
      if snoop[e][r] = SNOOP_ANSWERED_DIRTY then
        entry[e].dirty_expected := true;
      endif;
      snoop[e][r] := SNOOP_DONE;
    end;
  endruleset;

  ruleset h: Half do
    rule "take a forwarded beat"
      forward[e][h].valid
    ==>
    begin
      if !entry[e].valid
         | !(entry[e].phase = SNOOPING
             | (is_write_unique(entry[e].opcode)
                & (entry[e].phase = WRITE_DATA | entry[e].phase = WRITE_READY
                   | entry[e].phase = WRITING))) then
        error "forwarded beat for an entry that does not expect it";
      endif;
      entry[e].beat_arrived[h] := true;
      entry[e].buffer_valid[h] := true;
      entry[e].buffer_data[h] := forward[e][h].data;
      undefine forward[e][h];
      forward[e][h].valid := false;
    end;
  endruleset;

  rule "snoop timeout"
    TIMEOUT_ENABLED & entry[e].valid & entry[e].phase = SNOOPING
    & !entry[e].timed_out & !(all_answered(e) & data_in(e))
  ==>
  begin
    alias n: entry[e] do
      n.timed_out := true;
      for r: Requester do
        if snoop[e][r] = SNOOP_SENT | snoop[e][r] = SNOOP_ANSWERED
           | snoop[e][r] = SNOOP_ANSWERED_DIRTY then
          cache[r].failed := true;
        endif;
      endfor;
      if is_read(n.opcode) then
        send(e, COMP_DATA, STATE_I, true);
        n.ack_pending := true;
      elsif n.opcode = CLEAN_UNIQUE then
        send(e, COMP, STATE_I, true);
        n.ack_pending := true;
      else
        send(e, COMP, STATE_I, true);
      endif;
      if !FIX_R3 then
        for r: Requester do
          if snoop[e][r] = SNOOP_SENT then
            if n.opcode = READ_SHARED then
              stray[e][r] := STRAY_SHARED;
            else
              stray[e][r] := STRAY_UNIQUE;
            endif;
          endif;
          snoop[e][r] := SNOOP_IDLE;
        endfor;
        for h: Half do
          undefine forward[e][h];
          forward[e][h].valid := false;
        endfor;
        release_line(e);
        if n.ack_pending then
          n.phase := FINISHING;
        else
          retire(e);
        endif;
      endif;
    endalias;
  end;

  rule "end the snoop"
    entry[e].valid & entry[e].phase = SNOOPING & all_answered(e)
    & (data_in(e)
       | (!FIX_R6 & is_write_unique(entry[e].opcode) & !entry[e].timed_out))
  ==>
  var full: Bits;
  begin
    alias n: entry[e] do
      full[0] := true;
      full[1] := true;
      if n.timed_out then
        -- late dirty line goes to memory
        n.phase := FINISHING;
        if n.dirty_expected then
          issue_write(e, full);
        endif;
        try_finish(e);
      else
        switch n.opcode
        case READ_SHARED, READ_UNIQUE:
          if n.dirty_expected then
            if n.opcode = READ_SHARED then
              send(e, COMP_DATA, STATE_SC, false);
              issue_write(e, full);
            else
              send(e, COMP_DATA, STATE_UD, false);
            endif;
            n.ack_pending := true;
            n.phase := FINISHING;
          elsif n.left_out then
            send(e, COMP_DATA, STATE_I, true);
            n.ack_pending := true;
            n.phase := FINISHING;
          else
            n.read_pending := true;
            n.phase := READING;
          endif;
        case CLEAN_UNIQUE:
          if n.dirty_expected & FIX_C1 then
            issue_write(e, full);
          endif;
          send(e, COMP, STATE_UC, false);
          n.ack_pending := true;
          n.phase := FINISHING;
        case WRITE_UNIQUE_FULL, WRITE_UNIQUE_PTL:
          if n.left_out & !n.dirty_expected then
            -- a failed requester may hold the only dirty copy
            send(e, COMP, STATE_I, true);
            n.phase := FINISHING;
            try_finish(e);
          else
            n.full_line := n.dirty_expected;
            send(e, DBID_RESP, STATE_I, false);
            n.phase := WRITE_DATA;
          endif;
        else
          error "snoop for a request that is not snooped";
        endswitch;
      endif;
    endalias;
  end;

  rule "take write data"
    write_data[e].valid
  ==>
  begin
    alias n: entry[e]; d: write_data[e] do
      if !n.valid | n.phase != WRITE_DATA then
        error "write data for an entry that does not expect it";
      endif;
      if n.opcode = WRITE_BACK_FULL then
        if d.dirty then
          for h: Half do
            n.buffer_valid[h] := true;
            n.buffer_data[h] := d.data[h];
          endfor;
          issue_write(e, d.enables);
          n.phase := WRITING;
        else
          release_line(e);
          retire(e);
        endif;
      else
        for h: Half do
          if d.enables[h] then
            new_value(h);
            n.buffer_valid[h] := true;
            n.buffer_data[h] := true;
          endif;
        endfor;
        n.phase := WRITE_READY;
      endif;
      undefine d;
      d.valid := false;
    endalias;
  end;

  -- W beats leave the buffer later than the merge
  rule "issue the merged write"
    entry[e].valid & entry[e].phase = WRITE_READY
  ==>
  var strobes: Bits;
  begin
    alias n: entry[e] do
      for h: Half do
        strobes[h] := n.opcode = WRITE_UNIQUE_FULL
                      | (h = 0)
                      | (FIX_C2 & n.full_line);
      endfor;
      issue_write(e, strobes);
      n.phase := WRITING;
    endalias;
  end;

  rule "memory read returns"
    entry[e].valid & entry[e].read_pending
  ==>
  begin
    alias n: entry[e] do
      n.read_pending := false;
      n.buffer_valid[0] := true;
      n.buffer_valid[1] := true;
      n.buffer_data := memory;
      if n.opcode = READ_SHARED then
        send(e, COMP_DATA, STATE_SC, false);
      else
        send(e, COMP_DATA, STATE_UC, false);
      endif;
      n.ack_pending := true;
      n.phase := FINISHING;
    endalias;
  end;

  rule "memory write returns"
    entry[e].valid & entry[e].write_pending
  ==>
  begin
    alias n: entry[e] do
      for h: Half do
        if n.write_strobes[h] then
          memory[h] := n.write_data[h];
        endif;
      endfor;
      n.write_pending := false;
      undefine n.write_strobes;
      undefine n.write_data;
      if n.phase = WRITING then
        if is_write_unique(n.opcode) then
          send(e, COMP, STATE_I, false);
        endif;
        release_line(e);
        retire(e);
      else
        try_finish(e);
      endif;
    endalias;
  end;

  rule "stray memory write returns"
    stray_write[e].valid
  ==>
  begin
    for h: Half do
      if stray_write[e].strobes[h] then
        memory[h] := stray_write[e].data[h];
      endif;
    endfor;
    undefine stray_write[e];
    stray_write[e].valid := false;
  end;

  rule "take CompAck"
    comp_ack[e]
  ==>
  begin
    if !entry[e].valid | !entry[e].ack_pending then
      error "CompAck for an entry that does not wait for it";
    endif;
    comp_ack[e] := false;
    entry[e].ack_pending := false;
    try_finish(e);
  end;

endruleset;

-- Reads toward memory end with an error, writes wait and go again
rule "memory side reset"
  MEMORY_RESET_ENABLED
  & exists e: Requester do
      (entry[e].valid
       & (entry[e].read_pending | (!FIX_R4 & entry[e].write_pending)))
      | stray_write[e].valid
    endexists
==>
begin
  for e: Requester do
    if entry[e].valid & entry[e].read_pending then
      entry[e].read_pending := false;
      send(e, COMP_DATA, STATE_I, true);
      entry[e].ack_pending := true;
      entry[e].phase := FINISHING;
    endif;
    if entry[e].valid & entry[e].write_pending & !FIX_R4 then
      entry[e].write_pending := false;
      undefine entry[e].write_strobes;
      undefine entry[e].write_data;
      if entry[e].phase = WRITING then
        if is_write_unique(entry[e].opcode) then
          send(e, COMP, STATE_I, true);
        endif;
        release_line(e);
        retire(e);
      else
        try_finish(e);
      endif;
    endif;
    if stray_write[e].valid then
      undefine stray_write[e];
      stray_write[e].valid := false;
    endif;
  endfor;
end;


startstate "reset"
begin
  for r: Requester do
    undefine cache[r];
    cache[r].state := STATE_I;
    cache[r].pending := false;
    cache[r].lost := false;
    cache[r].failed := false;
    undefine response[r];
    response[r].valid := false;
    comp_ack[r] := false;
    undefine write_data[r];
    write_data[r].valid := false;
    undefine entry[r];
    entry[r].valid := false;
    undefine stray_write[r];
    stray_write[r].valid := false;
    for s: Requester do
      snoop[r][s] := SNOOP_IDLE;
      stray[r][s] := STRAY_NONE;
    endfor;
    for h: Half do
      undefine forward[r][h];
      forward[r][h].valid := false;
    endfor;
  endfor;
  undefine line_queue;
  queued := 0;
  memory[0] := true;
  memory[1] := true;
end;


-- Properties

-- A failed requester's SC copy is no longer invalidated, so it may be stale
-- beside another's UC or UD copy. It can only be dropped.
invariant "single owner"
  forall r: Requester do
    (cache[r].state = STATE_UC | cache[r].state = STATE_UD)
    -> forall s: Requester do
         s = r | cache[s].state = STATE_I
         | (cache[s].failed & cache[s].state = STATE_SC)
       endforall
  endforall;

invariant "every valid copy holds the latest write"
  forall r: Requester do
    (cache[r].state != STATE_I
     & !(cache[r].failed & cache[r].state = STATE_SC))
    -> (cache[r].data[0] & cache[r].data[1])
  endforall;

invariant "memory is right when no cache holds the line dirty"
  (quiet() & forall r: Requester do cache[r].state != STATE_UD endforall)
  -> (memory[0] & memory[1]);

invariant "same-line requests run one at a time, oldest first"
  forall e: Requester do
    !(line_busy(e) & stray_busy(e))
    & forall f: Requester do
        f = e | !((line_busy(e) | stray_busy(e)) & (line_busy(f) | stray_busy(f)))
      endforall
  endforall;

liveness "the home node can always drain"
  quiet();
