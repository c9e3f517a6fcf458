-- Staging store and release

const
  TXNS : 2;
  CHUNKS : 4;
  SKID : 4;
  WAIT_MAX : 5;

  -- arbiter pipeline stages ahead of the pick register
  ARB_STAGES : 2;

  -- the pick checks the candidate against the bitmap of its own cycle
  PICK_RECHECK : false;

  -- flush clears the whole port (every entry, pick, reads and skid buffer)
  FLUSH_CLEARS_ALL : true;

  -- the device issues no read while an abandoned TxnID awaits the flush
  RECOVERY_HOLDS_READS : true;

  -- the mesh delivers the chunks of a line in DataID order
  IN_ORDER : false;

  -- break: the arbiter takes an entry with all but the last chunk
  BREAK_PICK_INCOMPLETE : false;

type
  txn_t : 0..TXNS-1;
  chunk_t : 0..CHUNKS-1;

  -- word of the TxnID's current use, of an earlier use, or of no meaning
  word_t : enum { GARBAGE, OLD, CURRENT };

  state_t : enum { FREE, OUTSTANDING, DOUBTFUL, ABANDONED };

  beat_t : record
    txn : txn_t;
    beat : chunk_t;
    data : word_t;
    meta : word_t;
  end;

var
  -- device output register
  eject_valid : boolean;
  eject_txn : txn_t;
  eject_chunk : chunk_t;
  eject_word : word_t;

  -- store
  up : boolean;
  bitmap : array [txn_t] of array [chunk_t] of boolean;
  bank : array [txn_t] of array [chunk_t] of word_t;
  meta_line : array [txn_t] of word_t;
  last : txn_t;
  cand_valid : boolean;
  cand : txn_t;
  line_valid : boolean;
  line : txn_t;
  next_read : chunk_t;
  read_valid : boolean;
  read : beat_t;
  skid : array [0..SKID-1] of beat_t;
  skid_count : 0..SKID;

  -- device and mesh
  txn_state : array [txn_t] of state_t;
  pending : array [txn_t] of array [chunk_t] of boolean;
  disturbed : boolean;

  -- checks
  picked : array [txn_t] of boolean;
  rel_txn : txn_t;
  rel_next : chunk_t;
  mid_line : boolean;
  wait : 0..WAIT_MAX;
  delivered : boolean;

function complete(t : txn_t) : boolean;
begin
  for k : chunk_t do
    if !bitmap[t][k] & !(BREAK_PICK_INCOMPLETE & k = CHUNKS-1) then
      return false;
    endif;
  end;
  return true;
end;

function all_set(t : txn_t) : boolean;
begin
  for k : chunk_t do
    if !bitmap[t][k] then
      return false;
    endif;
  end;
  return true;
end;

function any_bit(t : txn_t) : boolean;
begin
  for k : chunk_t do
    if bitmap[t][k] then
      return true;
    endif;
  end;
  return false;
end;

function holds_line(t : txn_t) : boolean;
begin
  if any_bit(t) then
    return true;
  endif;
  if line_valid then
    if line = t then
      return true;
    endif;
  endif;
  if read_valid then
    if read.txn = t then
      return true;
    endif;
  endif;
  for i : 0..SKID-1 do
    if i < skid_count then
      if skid[i].txn = t then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function mesh_idle() : boolean;
begin
  if eject_valid then
    return false;
  endif;
  for t : txn_t do
    for k : chunk_t do
      if pending[t][k] then
        return false;
      endif;
    end;
  end;
  return true;
end;

function any_lost() : boolean;
begin
  for t : txn_t do
    if txn_state[t] = DOUBTFUL | txn_state[t] = ABANDONED then
      return true;
    endif;
  end;
  return false;
end;

-- rotating priority after the last pick
function arbitrate(var found : boolean) : txn_t;
var
  t : txn_t;
begin
  found := false;
  for i : 1..TXNS do
    t := (last + i) % TXNS;
    if complete(t) then
      found := true;
      return t;
    endif;
  end;
  return 0;
end;

procedure clear_port();
begin
  for t : txn_t do
    for k : chunk_t do
      bitmap[t][k] := false;
    end;
  end;
  cand_valid := false;
  undefine cand;
  line_valid := false;
  undefine line;
  undefine next_read;
  read_valid := false;
  undefine read;
  undefine skid;
  skid_count := 0;
end;

-- a new use of a TxnID turns every word of the last use old
procedure age(t : txn_t);
begin
  for k : chunk_t do
    if bank[t][k] = CURRENT then
      bank[t][k] := OLD;
    endif;
  end;
  if meta_line[t] = CURRENT then
    meta_line[t] := OLD;
  endif;
  if eject_valid then
    if eject_txn = t then
      eject_word := OLD;
    endif;
  endif;
  if read_valid then
    if read.txn = t then
      read.data := OLD;
      read.meta := OLD;
    endif;
  endif;
  for i : 0..SKID-1 do
    if i < skid_count then
      if skid[i].txn = t then
        skid[i].data := OLD;
        skid[i].meta := OLD;
      endif;
    endif;
  end;
end;

-- forget words no entry or read can reach
procedure canonicalize();
var
  live : boolean;
begin
  for t : txn_t do
    live := false;
    for k : chunk_t do
      if bitmap[t][k] then
        live := true;
      elsif line_valid then
        if line = t & k >= next_read then
          live := true;
        else
          bank[t][k] := GARBAGE;
        endif;
      else
        bank[t][k] := GARBAGE;
      endif;
    end;
    if line_valid then
      if line = t then
        live := true;
      endif;
    endif;
    if !live then
      meta_line[t] := GARBAGE;
    endif;
  end;
end;

procedure abandon_all();
begin
  for t : txn_t do
    if txn_state[t] != FREE then
      txn_state[t] := ABANDONED;
    endif;
  end;
end;

startstate "after reset"
begin
  eject_valid := false;
  undefine eject_txn;
  undefine eject_chunk;
  undefine eject_word;
  up := true;
  for t : txn_t do
    for k : chunk_t do
      bank[t][k] := GARBAGE;
      pending[t][k] := false;
    end;
    meta_line[t] := GARBAGE;
    txn_state[t] := FREE;
    picked[t] := false;
  end;
  last := TXNS-1;
  clear_port();
  disturbed := false;
  undefine rel_txn;
  rel_next := 0;
  mid_line := false;
  wait := 0;
  delivered := false;
end;

-- action: 0 none, 1 issue a read, 2 mesh loses the chunks of reads in doubt,
-- 3 flush, 4 device link toggles, 5 store reset
ruleset inject : 0..TXNS*CHUNKS; ready : boolean; action : 0..5; who : txn_t do
rule "cycle"
  (inject = 0 | (pending[(inject-1) / CHUNKS][(inject-1) % CHUNKS]
                 & (!IN_ORDER | (inject-1) % CHUNKS = 0
                    | !pending[(inject-1) / CHUNKS][((inject-1) % CHUNKS + CHUNKS - 1) % CHUNKS])))
  & (action = 1 | who = 0)
  & (action != 1 | (up & txn_state[who] = FREE & !(RECOVERY_HOLDS_READS & disturbed)))
  & (action != 2 | any_lost())
  & (action != 3 | (disturbed & mesh_idle()))
==>
var
  rel_valid : boolean;
  pop : boolean;
  head : beat_t;
  issue : boolean;
  last_read : boolean;
  pick : boolean;
  pick_txn : txn_t;
  found : boolean;
  winner : txn_t;
  write : boolean;
  flush : boolean;
  wipe : boolean;
  work : boolean;
  t : txn_t;
  k : chunk_t;
begin
  flush := action = 3;
  wipe := !up | action = 5 | (flush & FLUSH_CLEARS_ALL);

  -- release port
  rel_valid := up & skid_count > 0;
  pop := rel_valid & ready;
  if mid_line & ready & up & !rel_valid then
    error "gap inside a line while rel_ready is high";
  endif;
  mid_line := false;
  delivered := pop;
  if pop then
    head := skid[0];
    if head.beat != rel_next then
      error "beats out of order";
    endif;
    if rel_next != 0 then
      if head.txn != rel_txn then
        error "lines interleaved";
      endif;
    endif;
    if txn_state[head.txn] = FREE then
      error "line delivered for a TxnID with no read";
    endif;
    if head.data != CURRENT | head.meta != CURRENT then
      error "beat carries data of another use";
    endif;
    rel_txn := head.txn;
    rel_next := (head.beat + 1) % CHUNKS;
    mid_line := head.beat != CHUNKS-1;
    if head.beat = CHUNKS-1 & txn_state[head.txn] != ABANDONED then
      txn_state[head.txn] := FREE;
    endif;
  endif;

  -- read issue into a free skid slot
  issue := up & line_valid & skid_count + (read_valid ? 1 : 0) < SKID;
  last_read := issue & next_read = CHUNKS-1;

  -- arbiter and pick
  winner := arbitrate(found);
  pick := false;
  if ARB_STAGES = 1 then
    pick := found & (!line_valid | last_read);
    pick_txn := winner;
  elsif cand_valid & (!line_valid | last_read) & (!PICK_RECHECK | complete(cand)) then
    pick := true;
    pick_txn := cand;
  endif;
  if pick & !all_set(pick_txn) then
    error "picked an incomplete line";
  endif;
  if pick & picked[pick_txn] then
    error "line picked twice";
  endif;

  -- chunk arrival from the device output register
  write := eject_valid & up;
  if write then
    if bitmap[eject_txn][eject_chunk] | (line_valid & line = eject_txn) then
      write := false;
    endif;
  endif;
  if write & issue & line = eject_txn & next_read = eject_chunk then
    error "read and write of one word in one cycle";
  endif;

  -- progress watch
  work := line_valid | read_valid | skid_count > 0;
  for u : txn_t do
    if complete(u) then
      work := true;
    endif;
  end;
  if up & ready & work & !pop & action != 3 & action != 4 & action != 5 then
    if wait < WAIT_MAX then
      wait := wait + 1;
    endif;
  else
    wait := 0;
  endif;

  -- edge: skid buffer
  if pop then
    for i : 0..SKID-2 do
      if i + 1 < skid_count then
        skid[i] := skid[i + 1];
      endif;
    end;
    undefine skid[skid_count - 1];
    skid_count := skid_count - 1;
  endif;
  if read_valid then
    skid[skid_count] := read;
    skid_count := skid_count + 1;
  endif;

  -- edge: bank read
  if issue then
    read_valid := true;
    read.txn := line;
    read.beat := next_read;
    read.data := bank[line][next_read];
    read.meta := meta_line[line];
    if last_read then
      line_valid := false;
      undefine line;
      undefine next_read;
    else
      next_read := next_read + 1;
    endif;
  else
    read_valid := false;
    undefine read;
  endif;

  -- edge: pick clears the entry
  if pick then
    line_valid := true;
    line := pick_txn;
    next_read := 0;
    last := pick_txn;
    picked[pick_txn] := true;
    for c : chunk_t do
      bitmap[pick_txn][c] := false;
    end;
  endif;
  if ARB_STAGES = 2 then
    cand_valid := found;
    if found then
      cand := winner;
    else
      undefine cand;
    endif;
  endif;

  -- edge: flush of incomplete entries, ahead of this cycle's write
  if flush then
    for u : txn_t do
      if any_bit(u) & !complete(u) then
        if txn_state[u] = OUTSTANDING then
          error "flush cleared a line of an outstanding read";
        endif;
        for c : chunk_t do
          bitmap[u][c] := false;
        end;
      endif;
    end;
  endif;

  -- edge: bank and meta write
  if write then
    bank[eject_txn][eject_chunk] := eject_word;
    meta_line[eject_txn] := eject_word;
    bitmap[eject_txn][eject_chunk] := true;
    picked[eject_txn] := false;
  endif;

  if wipe then
    if flush & FLUSH_CLEARS_ALL then
      for u : txn_t do
        if txn_state[u] = OUTSTANDING & holds_line(u) then
          error "flush cleared a line of an outstanding read";
        endif;
      end;
    endif;
    clear_port();
    mid_line := false;
    rel_next := 0;
    undefine rel_txn;
  endif;

  -- edge: next chunk out of the mesh
  if action = 5 | inject = 0 then
    eject_valid := false;
    undefine eject_txn;
    undefine eject_chunk;
    undefine eject_word;
  else
    t := (inject-1) / CHUNKS;
    k := (inject-1) % CHUNKS;
    pending[t][k] := false;
    eject_valid := true;
    eject_txn := t;
    eject_chunk := k;
    eject_word := CURRENT;
  endif;

  -- device and mesh actions
  switch action
  case 1:
    txn_state[who] := OUTSTANDING;
    age(who);
    for c : chunk_t do
      pending[who][c] := true;
    end;
  case 2:
    for u : txn_t do
      if txn_state[u] = DOUBTFUL | txn_state[u] = ABANDONED then
        for c : chunk_t do
          pending[u][c] := false;
        end;
      endif;
    end;
  case 3:
    for u : txn_t do
      if txn_state[u] = DOUBTFUL | txn_state[u] = ABANDONED then
        txn_state[u] := FREE;
      endif;
    end;
    disturbed := false;
  case 4:
    if up then
      abandon_all();
      disturbed := true;
    endif;
    up := !up;
  case 5:
    for u : txn_t do
      if txn_state[u] = OUTSTANDING then
        txn_state[u] := DOUBTFUL;
      endif;
    end;
    disturbed := true;
  endswitch;

  canonicalize();
end;
end;

invariant "skid buffer holds every read it was given"
  skid_count + (read_valid ? 1 : 0) <= SKID;

invariant "a complete line leaves while rel_ready is high"
  wait < WAIT_MAX;

liveness "a beat can always still be delivered"
  delivered;

cover "skid buffer full"
  skid_count = SKID;

cover "line in doubt complete in the store"
  exists t : txn_t do txn_state[t] = DOUBTFUL & complete(t) endexists;

cover "abandoned line complete in the store"
  exists t : txn_t do txn_state[t] = ABANDONED & complete(t) endexists;
