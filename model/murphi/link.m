-- Mesh link credit loop

const
  DEPTH : 2;
  LIMIT : 2;
  SEQ : 4;
  STUCK_MAX : 4;

  -- cycles up_out stays low once it falls
  UP_HOLD : 4;

  -- fewest clk edges that sample a reset pin low (the pin is held low for
  -- two axi_clk cycles, four clk cycles)
  RESET_MIN : 3;

  -- consecutive inactive cycles before the receiver drops its issued count
  FORGET : 4;

  -- true: the output register only drives tx_valid while the link is active
  TX_GATED : false;

  -- true: register tx_credit on entry and spend it a cycle later, the
  -- five-cycle loop that was rejected
  TX_CREDIT_REG : false;

  -- flits the link must carry in every four cycles after WARM cycles free of
  -- stalls and resets: 4, 3, or 0 for no rate check
  RATE : 0;
  WARM : 2;

type
  seq_t : 0..SEQ-1;

  flit_t : record
    valid : boolean;
    bad : boolean;
    seq : seq_t;
  end;

  end_t : record
    enable : boolean;
    sync1 : boolean;
    sync2 : boolean;
    unit : boolean;
    up : boolean;
    low : 0..UP_HOLD;
    up_in_q : boolean;
    rst_low : 0..RESET_MIN;
  end;

var
  a : end_t;
  b : end_t;

  -- stays low unless TX_CREDIT_REG
  tx_credit_q : boolean;
  count : 0..7;
  xbar : flit_t;
  outreg : flit_t;
  next_seq : seq_t;
  rewound : boolean;

  credit : boolean;
  issued : 0..LIMIT;
  occ : 0..DEPTH;
  fifo : array [0..DEPTH-1] of seq_t;
  inactive : 0..FORGET;

  expected : seq_t;
  stuck : 0..STUCK_MAX;
  moved : boolean;
  warm : 0..WARM;
  since_miss : 0..3;

-- credit the transmitter can spend this cycle
function offered() : boolean;
begin
  return TX_CREDIT_REG ? tx_credit_q : credit & b.sync2;
end;

procedure clear_flit(var f : flit_t);
begin
  f.valid := false;
  undefine f.bad;
  undefine f.seq;
end;

-- advance the reset synchronizer, up_out and up_in_q of one end
procedure step_end(var e : end_t; rst : boolean; toggle : boolean; pin : boolean; other : boolean);
var
  low : 0..UP_HOLD;
begin
  if pin then
    low := 0;
  elsif e.low < UP_HOLD then
    low := e.low + 1;
  else
    low := UP_HOLD;
  endif;

  if !e.unit then
    e.enable := true;
    e.up := false;
    e.low := 0;
    e.up_in_q := false;
  else
    e.up := e.enable & (pin | low = UP_HOLD);
    e.low := low;
    e.up_in_q := other;
    if toggle then
      e.enable := !e.enable;
    endif;
  endif;

  -- the synchronizer has no asynchronous clear
  e.unit := e.sync2;
  e.sync2 := e.sync1;
  e.sync1 := !rst;
  if !rst then
    e.rst_low := 0;
  elsif e.rst_low < RESET_MIN then
    e.rst_low := e.rst_low + 1;
  endif;
end;

startstate "after reset"
begin
  if RATE != 0 & RATE != 3 & RATE != 4 then
    error "rate setting not 0, 3 or 4 flits";
  endif;

  a.enable := true;
  a.sync1 := true;
  a.sync2 := true;
  a.unit := true;
  a.up := false;
  a.low := 0;
  a.up_in_q := false;
  a.rst_low := 0;
  b := a;

  tx_credit_q := false;
  count := 0;
  clear_flit(xbar);
  clear_flit(outreg);
  next_seq := 0;
  rewound := false;

  credit := false;
  issued := 0;
  occ := 0;
  undefine fifo;
  inactive := 0;

  expected := 0;
  stuck := 0;
  moved := false;
  warm := 0;
  since_miss := 3;
end;

ruleset send : 0..2; pop_req : boolean; a_rst : boolean; b_rst : boolean;
        a_toggle : boolean; b_toggle : boolean do
rule "cycle"
  (a_rst | a.rst_low = 0 | a.rst_low = RESET_MIN)
  & (b_rst | b.rst_low = 0 | b.rst_low = RESET_MIN)
==>
var
  a_sync : boolean;
  b_sync : boolean;
  a_pin : boolean;
  b_pin : boolean;
  a_active : boolean;
  b_active : boolean;
  credit_pin : boolean;
  spend : boolean;
  grant : boolean;
  tx : boolean;
  new_count : 0..8;
  lost : boolean;
  lost_seq : seq_t;
  pop : boolean;
  write : boolean;
  drop_bad : boolean;
  arrival_seq : seq_t;
  credit_next : boolean;
  s : 0..DEPTH+LIMIT;
  new_issued : 0..LIMIT+1;
  new_inactive : 0..FORGET;
begin
  -- pins and link state this cycle
  a_sync := a.sync2;
  b_sync := b.sync2;
  a_pin := a.up & a_sync;
  b_pin := b.up & b_sync;
  a_active := a.up & a.up_in_q;
  b_active := b.up & b.up_in_q;

  -- transmitter allocation
  credit_pin := credit & b_sync;
  spend := offered();
  grant := a.unit & a_active & send != 0 & (count != 0 | spend);
  tx := outreg.valid & a_sync & (!TX_GATED | a_active);

  if a.unit & a_active then
    new_count := count + (spend ? 1 : 0) - (grant ? 1 : 0);
    if new_count > LIMIT then
      error "credit beyond the limit";
    endif;
  else
    new_count := 0;
  endif;

  -- flits the sending end loses
  lost := false;
  if outreg.valid & !tx then
    if a_sync & a.unit & b.unit then
      error "flit lost with both ends out of reset";
    endif;
    if !outreg.bad then
      lost := true;
      lost_seq := outreg.seq;
    endif;
  endif;
  if !a.unit & xbar.valid & !lost then
    if !xbar.bad then
      lost := true;
      lost_seq := xbar.seq;
    endif;
  endif;

  -- receiver grant toward the next hop
  pop := pop_req & occ > 0 & b.unit;
  moved := pop;
  if pop then
    if fifo[0] != expected then
      error "flit out of order or lost";
    endif;
    expected := (expected + 1) % SEQ;
  endif;

  -- arrival on the rx pins
  write := false;
  drop_bad := false;
  new_issued := issued;
  if tx & b.unit then
    if issued = 0 then
      error "flit arrived with no credit outstanding";
    endif;
    if occ = DEPTH then
      error "flit arrived at a full buffer";
    endif;
    new_issued := issued - 1;
    if outreg.bad then
      drop_bad := true;
    else
      write := true;
      arrival_seq := outreg.seq;
    endif;
  endif;

  -- receiver credit issue
  s := occ + issued;
  credit_next := b.unit & b_active & (s < LIMIT | pop | drop_bad);
  if credit_next then
    new_issued := new_issued + 1;
  endif;
  if b_active then
    new_inactive := 0;
  elsif inactive < FORGET then
    new_inactive := inactive + 1;
  else
    new_inactive := FORGET;
  endif;
  if new_inactive = FORGET then
    new_issued := 0;
  endif;
  if new_issued > LIMIT then
    error "issued credits beyond the limit";
  endif;

  -- deadlock watch
  if a.unit & a_sync & b.unit & b_sync & a_active & b_active & send != 0 & occ = 0 & !grant then
    if stuck < STUCK_MAX then
      stuck := stuck + 1;
    endif;
  else
    stuck := 0;
  endif;

  -- rate watch
  -- A cycle without a grant breaks three in four when another one came in
  -- the three warm cycles before it (since_miss below 3).
  if RATE != 0 then
    if a.unit & a_sync & b.unit & b_sync & a_active & b_active & send != 0 & pop_req then
      if warm < WARM then
        warm := warm + 1;
      elsif grant then
        if since_miss < 3 then
          since_miss := since_miss + 1;
        endif;
      else
        if RATE = 4 then
          error "link carries a flit every cycle once warm";
        endif;
        if since_miss < 3 then
          error "link carries three flits in every four cycles once warm";
        endif;
        since_miss := 0;
      endif;
    else
      warm := 0;
      since_miss := 3;
    endif;
  endif;

  -- edge: transmitter
  if a.unit then
    tx_credit_q := TX_CREDIT_REG & credit_pin;
    count := new_count;
    outreg := xbar;
    if grant then
      xbar.valid := true;
      xbar.bad := send = 2;
      if send = 2 then
        undefine xbar.seq;
      else
        xbar.seq := next_seq;
        next_seq := (next_seq + 1) % SEQ;
      endif;
    else
      clear_flit(xbar);
    endif;
  else
    tx_credit_q := false;
    count := 0;
    clear_flit(xbar);
    clear_flit(outreg);
  endif;

  -- restart numbering at the first flit a reset lost
  if lost & !rewound then
    next_seq := lost_seq;
    rewound := true;
  endif;
  if a_sync & a.unit then
    rewound := false;
  endif;

  -- edge: receiver
  if b.unit then
    if pop then
      for j : 0..DEPTH-2 do
        if j + 1 < occ then
          fifo[j] := fifo[j + 1];
        endif;
      end;
      undefine fifo[occ - 1];
      occ := occ - 1;
    endif;
    if write then
      fifo[occ] := arrival_seq;
      occ := occ + 1;
    endif;
    credit := credit_next;
    issued := new_issued;
    inactive := new_inactive;
  else
    undefine fifo;
    occ := 0;
    credit := false;
    issued := 0;
    inactive := 0;
    expected := next_seq;
  endif;

  step_end(a, a_rst, a_toggle, a_pin, b_pin);
  step_end(b, b_rst, b_toggle, b_pin, a_pin);
end;
end;

invariant "receiver never promises more than its limit"
  occ + issued <= LIMIT;

invariant "every credit and flit in flight is covered by an issued credit"
  (b.unit & b.sync2)
  -> issued >= (credit ? 1 : 0) + (tx_credit_q ? 1 : 0) + (xbar.valid ? 1 : 0)
                + (outreg.valid ? 1 : 0);

invariant "credits conserved while the link is active"
  (a.unit & a.sync2 & b.unit & b.sync2 & a.up & a.up_in_q & b.up & b.up_in_q)
  -> issued = count + (credit ? 1 : 0) + (tx_credit_q ? 1 : 0) + (xbar.valid ? 1 : 0)
              + (outreg.valid ? 1 : 0);

invariant "link never stalls while active with an empty buffer"
  stuck < STUCK_MAX;

liveness "a flit can always still move"
  moved;

cover "credit reaches an inactive transmitter"
  credit & b.sync2 & !(a.up & a.up_in_q);

cover "credit dropped by an inactive transmitter out of reset"
  offered() & a.unit & a.sync2 & !(a.up & a.up_in_q);

cover "flit reaches an inactive receiver"
  outreg.valid & a.sync2 & b.unit & !(b.up & b.up_in_q);

cover "receiver buffer full"
  occ = DEPTH;

cover "transmitter holds every credit"
  count = LIMIT;
