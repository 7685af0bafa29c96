-- Maintenance engine, count stage and write queues of the flow table, cycle by cycle

const
  NSUB: 2;
  NBKT: 2;        -- bucket index equals its bank
  NSLOT: 2;
  NKEY: 2;
  CAMD: 1;
  QDEPTH: 2;      -- maintenance queue of a sub-table
  LQDEPTH: 2;     -- command queue of the learning front end
  RDEPTH: 4;      -- response queue of the engine
  FDEPTH: 8;      -- expectation queue of the checker

type
  sub_t: 0..NSUB-1;
  bkt_t: 0..NBKT-1;
  slot_t: 0..NSLOT-1;
  key_t: 0..NKEY-1;
  cam_t: 0..CAMD-1;
  qidx_t: 0..QDEPTH-1;
  qcnt_t: 0..QDEPTH;
  lqidx_t: 0..LQDEPTH-1;
  lqcnt_t: 0..LQDEPTH;
  fidx_t: 0..FDEPTH-1;
  fcnt_t: 0..FDEPTH;
  ridx_t: 0..RDEPTH-1;
  rcnt_t: 0..RDEPTH;
  occ_t: 0..NSLOT;

  op_t: enum { OP_INS, OP_DEL, OP_MOVE };
  status_t: enum { ST_INSERTED, ST_INSERTED_CAM, ST_FULL, ST_DELETED, ST_NOT_FOUND };

  entry_t: record
    valid: boolean;
    key: key_t;
  end;

  table_t: array [sub_t] of array [bkt_t] of array [slot_t] of entry_t;
  camarr_t: array [cam_t] of entry_t;
  bits_t: array [sub_t] of array [bkt_t] of array [slot_t] of boolean;
  cwop_t: enum { CW_KEEP, CW_SET, CW_CLR };
  cw_t: array [sub_t] of array [bkt_t] of array [slot_t] of cwop_t;

  cmd_t: record
    valid: boolean;
    op: op_t;
    key: key_t;
    fromcam: boolean;
    srcsub: sub_t;
    srcbkt: bkt_t;
    srccam: cam_t;
  end;

  reqkind_t: enum { RQ_INSERT, RQ_SEQ, RQ_READ };
  req_t: record
    kind: reqkind_t;
    bkt: bkt_t;
    slot: slot_t;
    entry: entry_t;
  end;

  dec_t: record
    valid: boolean;
    cw: cw_t;
    haswr: boolean;
    wsub: sub_t;
    wreq: req_t;
    hascam: boolean;
    camidx: cam_t;
    camkey: key_t;
    rsp: boolean;
    status: status_t;
    key: key_t;
    mvdone: boolean;
  end;

  rsp_t: record
    status: status_t;
    key: key_t;
    wr: boolean;
    wsub: sub_t;
  end;

  exp_t: record
    status: status_t;
    key: key_t;
  end;

  dphase_t: enum { D_WAIT, D_READ, D_LAND };
  mphase_t: enum { M_IDLE, M_COPY, M_INVAL };

var
  -- table state
  table: table_t;
  cam: camarr_t;
  count: bits_t;

  -- learning port and front end
  offer: boolean;
  offer_op: op_t;
  offer_key: key_t;
  hs: cmd_t;
  lq: array [lqidx_t] of cmd_t;
  lqcnt: lqcnt_t;

  -- engine pipeline
  rd: cmd_t;
  dphase: dphase_t;
  dpend: array [sub_t] of boolean;
  dmatch: array [sub_t] of array [slot_t] of boolean;
  dcam: array [cam_t] of boolean;
  cmp: cmd_t;
  cword: bits_t;
  dec: dec_t;
  last: cw_t;
  camshadow: array [cam_t] of boolean;
  mphase: mphase_t;
  mcmd: cmd_t;
  mtsub: sub_t;

  -- sub-table queues
  q: array [sub_t] of array [qidx_t] of req_t;
  qcnt: array [sub_t] of qcnt_t;
  landed: array [sub_t] of rcnt_t;

  -- responses
  rsp: array [ridx_t] of rsp_t;
  rspcnt: rcnt_t;

  -- rebalancer
  rbbusy: boolean;

  -- reference model and checker
  gtable: table_t;
  gcam: camarr_t;
  expq: array [fidx_t] of exp_t;
  expcnt: fcnt_t;
  outst: array [key_t] of 0..FDEPTH;

-- HASH
-- Key 0 lies in bucket 0 of both sub-tables; key 1 shares bucket 0 of sub-table 0 and
-- lies in bucket 1 (the other bank, same count word) of sub-table 1.
function hash(k: key_t; s: sub_t): bkt_t;
begin
  if s = 0 then
    return 0;
  else
    return k;
  endif;
end;

function occupancy(w: bits_t; s: sub_t; b: bkt_t): occ_t;
var n: occ_t;
begin
  n := 0;
  for i: slot_t do
    if w[s][b][i] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function free_slot(w: bits_t; s: sub_t; b: bkt_t): slot_t;
begin
  if !w[s][b][0] then
    return 0;
  else
    return 1;
  endif;
end;

function valid_bits(t: table_t): bits_t;
var w: bits_t;
begin
  for s: sub_t do
    for b: bkt_t do
      for i: slot_t do
        w[s][b][i] := t[s][b][i].valid;
      endfor;
    endfor;
  endfor;
  return w;
end;

function merge(w: bits_t; c: cw_t): bits_t;
var r: bits_t;
begin
  r := w;
  for s: sub_t do
    for b: bkt_t do
      for i: slot_t do
        if c[s][b][i] = CW_SET then
          r[s][b][i] := true;
        elsif c[s][b][i] = CW_CLR then
          r[s][b][i] := false;
        endif;
      endfor;
    endfor;
  endfor;
  return r;
end;

procedure clear_cw(var c: cw_t);
begin
  for s: sub_t do
    for b: bkt_t do
      for i: slot_t do
        c[s][b][i] := CW_KEEP;
      endfor;
    endfor;
  endfor;
end;

-- Least-loaded candidate bucket with room, lowest sub-table on a tie. Returns NSUB for none.
function pick_bucket(w: bits_t; k: key_t): 0..NSUB;
var best: 0..NSUB;
var occ: occ_t;
var bestocc: occ_t;
begin
  best := NSUB;
  bestocc := NSLOT;
  for s: sub_t do
    occ := occupancy(w, s, hash(k, s));
    if occ < bestocc then
      best := s;
      bestocc := occ;
    endif;
  endfor;
  return best;
end;

-- Empty candidate bucket outside the source sub-table, lowest first. Returns NSUB for none.
function pick_empty(w: bits_t; k: key_t; src: sub_t): 0..NSUB;
var best: 0..NSUB;
begin
  best := NSUB;
  for s: sub_t do
    if best = NSUB & s != src & occupancy(w, s, hash(k, s)) = 0 then
      best := s;
    endif;
  endfor;
  return best;
end;

function free_cam(v: camarr_t): 0..CAMD;
var idx: 0..CAMD;
begin
  idx := CAMD;
  for c: cam_t do
    if idx = CAMD & !v[c].valid then
      idx := c;
    endif;
  endfor;
  return idx;
end;

function free_shadow(): 0..CAMD;
var idx: 0..CAMD;
begin
  idx := CAMD;
  for c: cam_t do
    if idx = CAMD & !camshadow[c] then
      idx := c;
    endif;
  endfor;
  return idx;
end;

function present(t: table_t; v: camarr_t; k: key_t): boolean;
begin
  for s: sub_t do
    for i: slot_t do
      if t[s][hash(k, s)][i].valid & t[s][hash(k, s)][i].key = k then
        return true;
      endif;
    endfor;
  endfor;
  for c: cam_t do
    if v[c].valid & v[c].key = k then
      return true;
    endif;
  endfor;
  return false;
end;

function entry_equal(a: entry_t; b: entry_t): boolean;
begin
  if a.valid != b.valid then
    return false;
  endif;
  if a.valid & a.key != b.key then
    return false;
  endif;
  return true;
end;

function queues_empty(): boolean;
begin
  for s: sub_t do
    if qcnt[s] != 0 then
      return false;
    endif;
  endfor;
  return true;
end;

function engine_idle(): boolean;
begin
  return !rd.valid & !cmp.valid & !dec.valid & mphase = M_IDLE & queues_empty() & rspcnt = 0;
end;

function front_empty(): boolean;
begin
  return !hs.valid & lqcnt = 0;
end;

function quiescent(): boolean;
begin
  return !offer & front_empty() & engine_idle() & !rbbusy & expcnt = 0;
end;

-- REFERENCE MODEL
-- Commands are applied here in the order the port takes them, with the placement rule
-- of the specification, on the reference table's own valid bits.
procedure golden_command(op: op_t; k: key_t);
var w: bits_t;
var s: 0..NSUB;
var c: 0..CAMD;
var st: status_t;
var found: boolean;
begin
  if op = OP_INS then
    w := valid_bits(gtable);
    s := pick_bucket(w, k);
    if s != NSUB then
      gtable[s][hash(k, s)][free_slot(w, s, hash(k, s))].valid := true;
      gtable[s][hash(k, s)][free_slot(w, s, hash(k, s))].key := k;
      st := ST_INSERTED;
    else
      c := free_cam(gcam);
      if c != CAMD then
        gcam[c].valid := true;
        gcam[c].key := k;
        st := ST_INSERTED_CAM;
      else
        st := ST_FULL;
      endif;
    endif;
  else
    found := false;
    for t: sub_t do
      for i: slot_t do
        if gtable[t][hash(k, t)][i].valid & gtable[t][hash(k, t)][i].key = k then
          found := true;
          gtable[t][hash(k, t)][i].valid := false;
          undefine gtable[t][hash(k, t)][i].key;
        endif;
      endfor;
    endfor;
    for x: cam_t do
      if gcam[x].valid & gcam[x].key = k then
        found := true;
        gcam[x].valid := false;
        undefine gcam[x].key;
      endif;
    endfor;
    if found then
      st := ST_DELETED;
    else
      st := ST_NOT_FOUND;
    endif;
  endif;
  assert expcnt < FDEPTH "expectation queue overflow";
  expq[expcnt].status := st;
  expq[expcnt].key := k;
  expcnt := expcnt + 1;
  outst[k] := outst[k] + 1;
end;

procedure golden_move(m: cmd_t);
var w: bits_t;
var s: 0..NSUB;
begin
  w := valid_bits(gtable);
  if m.fromcam then
    s := pick_bucket(w, m.key);
  else
    s := pick_empty(w, m.key, m.srcsub);
  endif;
  if s != NSUB then
    gtable[s][hash(m.key, s)][free_slot(w, s, hash(m.key, s))].valid := true;
    gtable[s][hash(m.key, s)][free_slot(w, s, hash(m.key, s))].key := m.key;
    if m.fromcam then
      gcam[m.srccam].valid := false;
      undefine gcam[m.srccam].key;
    else
      gtable[m.srcsub][m.srcbkt][1].valid := false;
      undefine gtable[m.srcsub][m.srcbkt][1].key;
    endif;
  endif;
end;

procedure check_response(r: rsp_t);
begin
  assert expcnt > 0 "response without a command";
  assert expq[0].status = r.status "response status differs from the reference";
  assert expq[0].key = r.key "response out of command order";
  for i: fidx_t do
    if i < FDEPTH - 1 then
      expq[i] := expq[i + 1];
    endif;
  endfor;
  undefine expq[FDEPTH - 1];
  expcnt := expcnt - 1;
  outst[r.key] := outst[r.key] - 1;
end;

procedure push_req(s: sub_t; r: req_t);
begin
  assert qcnt[s] < QDEPTH "maintenance queue overflow";
  q[s][qcnt[s]] := r;
  qcnt[s] := qcnt[s] + 1;
end;

procedure clear_dec();
begin
  undefine dec;
  dec.valid := false;
  clear_cw(dec.cw);
end;

procedure clear_cmd(var c: cmd_t);
begin
  undefine c;
  c.valid := false;
end;

-- STARTSTATE
startstate
begin
  for s: sub_t do
    for b: bkt_t do
      for i: slot_t do
        table[s][b][i].valid := false;
        undefine table[s][b][i].key;
        count[s][b][i] := false;
      endfor;
    endfor;
    undefine q[s];
    qcnt[s] := 0;
    landed[s] := 0;
    dpend[s] := false;
    for i: slot_t do
      dmatch[s][i] := false;
    endfor;
  endfor;
  for c: cam_t do
    cam[c].valid := false;
    undefine cam[c].key;
    camshadow[c] := false;
    dcam[c] := false;
  endfor;
  gtable := table;
  gcam := cam;
  offer := false;
  undefine offer_op;
  undefine offer_key;
  clear_cmd(hs);
  for i: lqidx_t do
    clear_cmd(lq[i]);
  endfor;
  lqcnt := 0;
  clear_cmd(rd);
  undefine dphase;
  clear_cmd(cmp);
  undefine cword;
  clear_dec();
  clear_cw(last);
  mphase := M_IDLE;
  clear_cmd(mcmd);
  undefine mtsub;
  undefine rsp;
  rspcnt := 0;
  rbbusy := false;
  undefine expq;
  expcnt := 0;
  for k: key_t do
    outst[k] := 0;
  endfor;
end;

-- CLOCK EDGE
-- busy0, busy1: the lookup of this cycle reads the bank of the request at the head of the
-- sub-table's queue. Only that bank matters, so a sub-table with an empty queue has one case.
-- ev: 0 none, 1 and 2 insert key 0 or 1, 3 and 4 delete key 0 or 1 (offered from the next cycle).
-- rb: 0 none, 1 move the CAM entry, 2 to 5 move slot 1 of bucket (rb-2)/2 in sub-table (rb-2)%2.
ruleset busy0: boolean; busy1: boolean; ev: 0..4; rb: 0..5 do
rule "clock"
  (qcnt[0] > 0 | !busy0) & (qcnt[1] > 0 | !busy1) &
  (ev = 0 | !offer) &
  (rb = 0 |
    (ev = 0 & !offer & !rbbusy & front_empty() & engine_idle() & expcnt = 0 &
      ((rb = 1 & cam[0].valid) |
       (rb >= 2 & count[(rb - 2) % 2][(rb - 2) / 2][0] & count[(rb - 2) % 2][(rb - 2) / 2][1] &
        table[(rb - 2) % 2][(rb - 2) / 2][1].valid))))
==>
var busy: array [sub_t] of boolean;
var rword: bits_t;
var fw: bits_t;
var lrn_ready: boolean;
var lrn_pending: boolean;
var cmd_ready: boolean;
var take: cmd_t;
var nd: dec_t;
var s: 0..NSUB;
var ts: sub_t;
var c: 0..CAMD;
var r: req_t;
var rs: rsp_t;
var inflight: 0..2;
var creditok: boolean;
var anymatch: boolean;
var mph: mphase_t;
var rsproom: boolean;
var plast: cw_t;
var k: key_t;
var head: req_t;
begin
  busy[0] := busy0;
  busy[1] := busy1;
  rword := count;
  mph := mphase;
  plast := last;

  -- room in the response queue for every command in the engine and one more
  rsproom := rspcnt + (rd.valid ? 1 : 0) + (cmp.valid ? 1 : 0) + (dec.valid ? 1 : 0) < RDEPTH;

  -- write credit of the read stage, from the state before this edge
  inflight := 0;
  if cmp.valid & cmp.op != OP_DEL then
    inflight := 1;
  endif;
  creditok := true;
  for t: sub_t do
    if qcnt[t] + inflight + ((dec.valid & dec.haswr & dec.wsub = t) ? 1 : 0) > QDEPTH - 1 then
      creditok := false;
    endif;
  endfor;

  -- learning front end signals
  lrn_ready := (lqcnt + (hs.valid ? 1 : 0)) < LQDEPTH;
  lrn_pending := offer | (hs.valid & hs.op != OP_MOVE);
  for i: lqidx_t do
    if i < lqcnt & lq[i].op != OP_MOVE then
      lrn_pending := true;
    endif;
  endfor;

  -- RESPONSES
  if rspcnt > 0 then
    if !rsp[0].wr | landed[rsp[0].wsub] > 0 then
      rs := rsp[0];
      if rs.wr then
        landed[rs.wsub] := landed[rs.wsub] - 1;
      endif;
      check_response(rs);
      for i: ridx_t do
        if i < RDEPTH - 1 then
          rsp[i] := rsp[i + 1];
        endif;
      endfor;
      undefine rsp[RDEPTH - 1];
      rspcnt := rspcnt - 1;
    endif;
  endif;

  -- SUB-TABLES
  -- A request is performed when the lookup of the cycle leaves its bank idle.
  for t: sub_t do
    if qcnt[t] > 0 then
      head := q[t][0];
      if !busy[t] then
        if head.kind = RQ_READ then
          assert rd.valid & rd.op = OP_DEL & dphase = D_READ & dpend[t] "unexpected read result";
          for i: slot_t do
            dmatch[t][i] := table[t][head.bkt][i].valid & table[t][head.bkt][i].key = rd.key;
          endfor;
          dpend[t] := false;
        else
          assert !(head.entry.valid & table[t][head.bkt][head.slot].valid) "write overwrites a valid entry";
          table[t][head.bkt][head.slot] := head.entry;
          if head.kind = RQ_INSERT then
            assert mphase = M_IDLE & !(rd.valid & rd.op = OP_DEL & dphase != D_WAIT) "insert write done during a sequence";
            landed[t] := landed[t] + 1;
          else
            assert mphase != M_IDLE | (rd.valid & rd.op = OP_DEL & dphase = D_LAND) "sequence write done outside a sequence";
          endif;
        endif;
        for i: qidx_t do
          if i < QDEPTH - 1 then
            q[t][i] := q[t][i + 1];
          endif;
        endfor;
        undefine q[t][QDEPTH - 1];
        qcnt[t] := qcnt[t] - 1;
      endif;
    endif;
  endfor;

  -- DECISION RETIRES
  -- The count write lands at this edge and is kept one more cycle for forwarding.
  if dec.valid then
    count := merge(count, dec.cw);
    if dec.haswr then
      push_req(dec.wsub, dec.wreq);
    endif;
    if dec.hascam then
      assert !cam[dec.camidx].valid "CAM write overwrites a valid entry";
      cam[dec.camidx].valid := true;
      cam[dec.camidx].key := dec.camkey;
    endif;
    if dec.rsp then
      assert rspcnt < RDEPTH "response queue overflow";
      rsp[rspcnt].status := dec.status;
      rsp[rspcnt].key := dec.key;
      rsp[rspcnt].wr := dec.haswr;
      if dec.haswr then
        rsp[rspcnt].wsub := dec.wsub;
      endif;
      rspcnt := rspcnt + 1;
    endif;
    if dec.mvdone then
      assert rbbusy "move done without a move";
      rbbusy := false;
    endif;
  endif;
  last := dec.cw;

  -- COUNT STAGE
  -- Compare and choose on the word read at the previous edge, merged with the write that
  -- landed at that edge and the write landing at this one.
  undefine nd;
  nd.valid := false;
  clear_cw(nd.cw);
  nd.haswr := false;
  nd.hascam := false;
  nd.rsp := false;
  nd.mvdone := false;
  if cmp.valid then
    fw := merge(merge(cword, plast), dec.cw);
    nd.valid := true;
    nd.key := cmp.key;
    if cmp.op = OP_INS then
      nd.rsp := true;
      s := pick_bucket(fw, cmp.key);
      if s != NSUB then
        ts := s;
        nd.cw[ts][hash(cmp.key, ts)][free_slot(fw, ts, hash(cmp.key, ts))] := CW_SET;
        nd.haswr := true;
        nd.wsub := ts;
        nd.wreq.kind := RQ_INSERT;
        nd.wreq.bkt := hash(cmp.key, ts);
        nd.wreq.slot := free_slot(fw, ts, hash(cmp.key, ts));
        nd.wreq.entry.valid := true;
        nd.wreq.entry.key := cmp.key;
        nd.status := ST_INSERTED;
      else
        c := free_shadow();
        if c != CAMD then
          camshadow[c] := true;
          nd.hascam := true;
          nd.camidx := c;
          nd.camkey := cmp.key;
          nd.status := ST_INSERTED_CAM;
        else
          nd.status := ST_FULL;
        endif;
      endif;
    else
      -- move
      if cmp.fromcam then
        s := pick_bucket(fw, cmp.key);
      else
        s := pick_empty(fw, cmp.key, cmp.srcsub);
      endif;
      if lrn_pending | s = NSUB then
        nd.mvdone := true;
      else
        ts := s;
        nd.cw[ts][hash(cmp.key, ts)][free_slot(fw, ts, hash(cmp.key, ts))] := CW_SET;
        nd.haswr := true;
        nd.wsub := ts;
        nd.wreq.kind := RQ_SEQ;
        nd.wreq.bkt := hash(cmp.key, ts);
        nd.wreq.slot := free_slot(fw, ts, hash(cmp.key, ts));
        nd.wreq.entry.valid := true;
        nd.wreq.entry.key := cmp.key;
        mphase := M_COPY;
        mcmd := cmp;
        mtsub := ts;
        golden_move(cmp);
      endif;
    endif;
  endif;

  -- MOVE SEQUENCE
  -- The original is invalidated only after the copy has landed, and its count bit is
  -- cleared only after the invalidate has landed.
  if mph = M_COPY & !dec.valid & qcnt[mtsub] = 0 then
    if mcmd.fromcam then
      cam[mcmd.srccam].valid := false;
      undefine cam[mcmd.srccam].key;
      camshadow[mcmd.srccam] := false;
      nd.valid := true;
      nd.mvdone := true;
      mphase := M_IDLE;
      clear_cmd(mcmd);
      undefine mtsub;
    else
      r.kind := RQ_SEQ;
      r.bkt := mcmd.srcbkt;
      r.slot := 1;
      r.entry.valid := false;
      undefine r.entry.key;
      push_req(mcmd.srcsub, r);
      mphase := M_INVAL;
    endif;
  elsif mph = M_INVAL & qcnt[mcmd.srcsub] = 0 then
    nd.valid := true;
    nd.cw[mcmd.srcsub][mcmd.srcbkt][1] := CW_CLR;
    nd.mvdone := true;
    mphase := M_IDLE;
    clear_cmd(mcmd);
    undefine mtsub;
  endif;

  -- DELETE SEQUENCE
  -- A delete waits in the read stage for every earlier write to land, then owns the
  -- pipeline until its own invalidations and count writes have landed.
  if rd.valid & rd.op = OP_DEL then
    if dphase = D_WAIT then
      if !cmp.valid & !dec.valid & queues_empty() then
        for t: sub_t do
          r.kind := RQ_READ;
          r.bkt := hash(rd.key, t);
          undefine r.slot;
          undefine r.entry;
          push_req(t, r);
          dpend[t] := true;
        endfor;
        for x: cam_t do
          dcam[x] := cam[x].valid & cam[x].key = rd.key;
        endfor;
        dphase := D_READ;
      endif;
    elsif dphase = D_READ then
      if !dpend[0] & !dpend[1] then
        for t: sub_t do
          for i: slot_t do
            if dmatch[t][i] then
              r.kind := RQ_SEQ;
              r.bkt := hash(rd.key, t);
              r.slot := i;
              r.entry.valid := false;
              undefine r.entry.key;
              push_req(t, r);
            endif;
          endfor;
        endfor;
        for x: cam_t do
          if dcam[x] then
            cam[x].valid := false;
            undefine cam[x].key;
            camshadow[x] := false;
          endif;
        endfor;
        dphase := D_LAND;
      endif;
    else
      if queues_empty() then
        anymatch := false;
        nd.valid := true;
        for t: sub_t do
          for i: slot_t do
            if dmatch[t][i] then
              anymatch := true;
              nd.cw[t][hash(rd.key, t)][i] := CW_CLR;
            endif;
            dmatch[t][i] := false;
          endfor;
        endfor;
        for x: cam_t do
          if dcam[x] then
            anymatch := true;
          endif;
          dcam[x] := false;
        endfor;
        nd.rsp := true;
        nd.key := rd.key;
        if anymatch then
          nd.status := ST_DELETED;
        else
          nd.status := ST_NOT_FOUND;
        endif;
        clear_cmd(rd);
        undefine dphase;
      endif;
    endif;
  endif;

  -- READ STAGE
  -- The macro registers the read address at this edge, so a write landing at this edge
  -- is missing from the word it returns.
  if rd.valid & rd.op != OP_DEL & mph = M_IDLE & !(cmp.valid & cmp.op = OP_MOVE) & creditok then
    cmp := rd;
    cword := rword;
    clear_cmd(rd);
  else
    clear_cmd(cmp);
    undefine cword;
  endif;

  dec := nd;
  if !dec.valid then
    clear_dec();
  endif;

  -- ENGINE TAKES A COMMAND
  -- No command is taken while a move is in the engine, so that a learning command stays
  -- visible as pending to the move's decision.
  cmd_ready := !rd.valid & rsproom & mphase = M_IDLE & !(cmp.valid & cmp.op = OP_MOVE);
  if cmd_ready & lqcnt > 0 then
    rd := lq[0];
    if rd.op = OP_DEL then
      dphase := D_WAIT;
    endif;
    for i: lqidx_t do
      if i < LQDEPTH - 1 then
        lq[i] := lq[i + 1];
      endif;
    endfor;
    clear_cmd(lq[LQDEPTH - 1]);
    lqcnt := lqcnt - 1;
  endif;

  -- HASH STAGE TO QUEUE
  if hs.valid then
    assert lqcnt < LQDEPTH "command queue overflow";
    lq[lqcnt] := hs;
    lqcnt := lqcnt + 1;
    clear_cmd(hs);
  endif;

  -- LEARNING PORT
  if offer & lrn_ready then
    clear_cmd(take);
    take.valid := true;
    take.op := offer_op;
    take.key := offer_key;
    take.fromcam := false;
    hs := take;
    golden_command(offer_op, offer_key);
    offer := false;
    undefine offer_op;
    undefine offer_key;
  endif;

  -- REBALANCER SENDS A MOVE
  if rb != 0 then
    clear_cmd(take);
    take.valid := true;
    take.op := OP_MOVE;
    if rb = 1 then
      take.fromcam := true;
      take.srccam := 0;
      take.key := cam[0].key;
    else
      take.fromcam := false;
      take.srcsub := (rb - 2) % 2;
      take.srcbkt := (rb - 2) / 2;
      take.key := table[(rb - 2) % 2][(rb - 2) / 2][1].key;
    endif;
    hs := take;
    rbbusy := true;
  endif;

  -- LEARNING UNIT OFFERS
  if ev != 0 then
    offer := true;
    if ev <= 2 then
      offer_op := OP_INS;
      offer_key := ev - 1;
    else
      offer_op := OP_DEL;
      offer_key := ev - 3;
    endif;
  endif;
end;
end;

-- PROPERTIES

invariant "a key without a command in flight is found exactly when the reference holds it"
  forall k: key_t do
    outst[k] = 0 -> present(table, cam, k) = present(gtable, gcam, k)
  endforall;

invariant "every valid entry has its count bit"
  forall s: sub_t do forall b: bkt_t do forall i: slot_t do
    table[s][b][i].valid -> count[s][b][i]
  endforall endforall endforall;

invariant "at rest the counts equal the valid entries"
  quiescent() ->
    forall s: sub_t do forall b: bkt_t do forall i: slot_t do
      count[s][b][i] = table[s][b][i].valid
    endforall endforall endforall;

invariant "at rest the table equals the reference"
  quiescent() ->
    (forall s: sub_t do forall b: bkt_t do forall i: slot_t do
      entry_equal(table[s][b][i], gtable[s][b][i])
    endforall endforall endforall) &
    (forall c: cam_t do
      entry_equal(cam[c], gcam[c]) & camshadow[c] = cam[c].valid
    endforall);

-- REACHED OUTCOMES
cover "FULL response" rspcnt > 0 & rsp[0].status = ST_FULL;
cover "INSERTED_CAM response" rspcnt > 0 & rsp[0].status = ST_INSERTED_CAM;
cover "DELETED response" rspcnt > 0 & rsp[0].status = ST_DELETED;
cover "NOT_FOUND response" rspcnt > 0 & rsp[0].status = ST_NOT_FOUND;
cover "CAM entry move waits for its copy" mphase = M_COPY & mcmd.fromcam & qcnt[mtsub] > 0;
cover "bucket move invalidates" mphase = M_INVAL;
cover "move abandoned by a command" dec.valid & dec.mvdone & !dec.haswr & mphase = M_IDLE & lqcnt > 0;
cover "delete waits behind an insert write" rd.valid & rd.op = OP_DEL & dphase = D_WAIT & qcnt[0] > 0;
cover "an insert decides on the write that landed at its read"
  cmp.valid & cmp.op = OP_INS &
  (exists t: sub_t do exists b: bkt_t do exists i: slot_t do last[t][b][i] = CW_SET endexists endexists endexists);
cover "FULL behind a delayed insert"
  rspcnt > 1 & rsp[0].wr & landed[rsp[0].wsub] = 0 & rsp[1].status = ST_FULL;
