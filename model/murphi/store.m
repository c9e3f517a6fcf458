-- Staging store and release

const
  TXNS : 2;
  CHUNKS : 4;
  SKID : 4;
  WAIT_MAX : 6;

  -- registered arbiter stages between the bitmap and the pick register (1 or 2)
  ARB_STAGES : 2;

  -- the pick checks the winner against the bitmap of its own cycle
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

  -- write register
  write_valid : boolean;
  write_txn : txn_t;
  write_chunk : chunk_t;
  write_word : word_t;

  -- store
  up : boolean;
  bitmap : array [txn_t] of array [chunk_t] of boolean;
  bank : array [txn_t] of array [chunk_t] of word_t;
  meta_line : array [txn_t] of word_t;

  -- arbiter
  last : txn_t;
  recompute : boolean;
  refresh : boolean;
  stage_valid : boolean;
  stage : txn_t;
  winner_valid : boolean;
  winner : txn_t;

  -- read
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
  last := TXNS-1;
  recompute := false;
  refresh := false;
  stage_valid := false;
  undefine stage;
  winner_valid := false;
  undefine winner;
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
  if write_valid then
    if write_txn = t then
      write_word := OLD;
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
  write_valid := false;
  undefine write_txn;
  undefine write_chunk;
  undefine write_word;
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
  flush : boolean;
  link_up : boolean;
  wipe : boolean;
  take_valid : boolean;
  take_txn : txn_t;
  take : boolean;
  found : boolean;
  next_winner : txn_t;
  arrival : boolean;
  accept : boolean;
  changed : boolean;
  flushed : array [txn_t] of boolean;
  work : boolean;
  t : txn_t;
  k : chunk_t;
begin
  flush := action = 3;
  link_up := up & action != 5 & !(flush & FLUSH_CLEARS_ALL);
  wipe := !link_up;

  -- release port, forced low in the reset cycle
  rel_valid := up & action != 5 & skid_count > 0;
  pop := rel_valid & ready;
  if mid_line & ready & up & action != 5 & !rel_valid then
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
  issue := line_valid & skid_count + (read_valid ? 1 : 0) < SKID;
  last_read := issue & next_read = CHUNKS-1;

  -- pick from the last arbiter register
  if ARB_STAGES = 1 then
    take_valid := stage_valid;
    if stage_valid then
      take_txn := stage;
    endif;
  else
    take_valid := winner_valid;
    if winner_valid then
      take_txn := winner;
    endif;
  endif;
  take := false;
  if take_valid & link_up & (!line_valid | last_read) then
    take := !PICK_RECHECK | complete(take_txn);
  endif;
  if take then
    if !all_set(take_txn) then
      error "picked an incomplete line";
    endif;
    if picked[take_txn] then
      error "line picked twice";
    endif;
  endif;

  -- first arbiter stage, on the bitmap and priority of this cycle
  next_winner := arbitrate(found);

  -- chunk judged in cycle E
  arrival := eject_valid & link_up;
  if arrival & line_valid then
    if line = eject_txn then
      arrival := false;
    endif;
  endif;
  accept := false;
  if arrival then
    accept := !bitmap[eject_txn][eject_chunk];
  endif;
  changed := arrival | take | wipe | flush;

  -- the meta word is written by every chunk and read by every beat of its line
  if write_valid & issue then
    if line = write_txn then
      error "read and write of one word in one cycle";
    endif;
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

  -- entries a flush of incomplete entries would clear
  for u : txn_t do
    flushed[u] := flush & !FLUSH_CLEARS_ALL & any_bit(u) & !complete(u);
  end;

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

  -- edge: pick register and priority
  if take then
    line_valid := true;
    line := take_txn;
    next_read := 0;
    last := take_txn;
    picked[take_txn] := true;
  endif;

  -- edge: arbiter registers, each loaded only after a change
  if ARB_STAGES = 2 & refresh then
    winner_valid := stage_valid;
    if stage_valid then
      winner := stage;
    else
      undefine winner;
    endif;
  endif;
  if recompute then
    stage_valid := found;
    if found then
      stage := next_winner;
    else
      undefine stage;
    endif;
  endif;
  refresh := ARB_STAGES = 2 & recompute;
  recompute := changed;

  -- edge: macro write from the write register
  if write_valid then
    bank[write_txn][write_chunk] := write_word;
    meta_line[write_txn] := write_word;
  endif;

  -- edge: flush of incomplete entries, ahead of this cycle's bit
  for u : txn_t do
    if flushed[u] then
      if txn_state[u] = OUTSTANDING then
        error "flush cleared a line of an outstanding read";
      endif;
      for c : chunk_t do
        bitmap[u][c] := false;
      end;
    endif;
  end;

  -- edge: bitmap bit and write register
  if accept then
    bitmap[eject_txn][eject_chunk] := true;
    picked[eject_txn] := false;
    write_valid := true;
    write_txn := eject_txn;
    write_chunk := eject_chunk;
    write_word := eject_word;
  else
    write_valid := false;
    undefine write_txn;
    undefine write_chunk;
    undefine write_word;
  endif;

  -- edge: the pick clears its entry
  if take then
    for c : chunk_t do
      bitmap[take_txn][c] := false;
    end;
  endif;

  -- edge: port cleared by a reset, a link drop or the flush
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
