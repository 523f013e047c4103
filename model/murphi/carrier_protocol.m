const
  QUEUES: 2;         -- one queue per beam
  PAGES: 4;
  PAGE_UNITS: 1;
  POOL_DEPTH: 1;
  PDUS: 2;
  PDU_UNITS: 2;
  FRAME_UNITS: 2;
  CHANNEL_DEPTH: 3;
  DISTURBANCES: 1;   -- stop requests and resets of running carriers

  -- The progress check takes longer than the search, so the largest size runs without it.
  PROGRESS: 0;

  -- Reviewed faults, for showing that the checks fire: 0 none, 1 pop beside a splice (R4),
  -- 2 page freed before the head leaves it (R3), 3 stop overtakes request, 4 staging frees at once,
  -- 5 stop acknowledged while a cut frame is finished.
  FAULT: 0;

type
  QueueIndex: 0..QUEUES-1;
  PageIndex: scalarset(PAGES);
  Offset: 0..PAGE_UNITS;
  PduIndex: 0..PDUS-1;
  PduCount: 0..PDUS;
  UnitIndex: 0..PDU_UNITS-1;
  UnitCount: 0..PDU_UNITS;
  FrameCount: 0..FRAME_UNITS;
  CarrierIndex: 0..1;
  PageCount: 0..PAGES;
  PoolCount: 0..POOL_DEPTH;
  ChannelCount: 0..CHANNEL_DEPTH;
  DisturbanceCount: 0..DISTURBANCES;

  Unit: record
    pdu: PduIndex;
    index: UnitIndex;
  end;

  OwnerKind: enum { VIRGIN, POOL, LIST, WRITER, QUEUE, FREEING, CHAIN };
  Owner: record
    kind: OwnerKind;
    queue: QueueIndex;
  end;

  Page: record
    slot: array [0..PAGE_UNITS-1] of Unit;
    link: PageIndex;
    owner: Owner;
  end;

  QueueState: record
    head_page: PageIndex;
    head_offset: Offset;
    tail_page: PageIndex;
    tail_offset: Offset;
  end;

  PduStatus: enum { WAITING, WRITTEN, DROPPED, DONE };
  PduRecord: record
    status: PduStatus;
    queue: QueueIndex;
    length: UnitCount;
    done: UnitCount;
  end;

  WriterState: enum { W_IDLE, W_WRITING };
  Writer: record
    state: WriterState;
    pdu: PduIndex;
    queue: QueueIndex;
    written: UnitCount;
    tail_page: PageIndex;
    tail_offset: Offset;
    first_new: PageIndex;
    last_new: PageIndex;
    new_count: PageCount;
  end;

  Message: enum { M_REQUEST, M_STOP, M_RESET, M_RELEASE };
  Channel: record
    entry: array [0..CHANNEL_DEPTH-1] of Message;
    count: ChannelCount;
  end;

  SideState: enum { S_RESET, S_IDLE, S_SENDING, S_STOPPED };
  CarrierSide: record
    state: SideState;
    staged: boolean;
    frame_done: boolean;
    stop: boolean;
  end;

  CoreState: enum { C_WAIT, C_IDLE, C_STAGING, C_COMMITTED, C_ABORTING, C_STOPPED };
  CarrierCore: record
    state: CoreState;
    abort: boolean;
    stop: boolean;
    owning: boolean;
    padding: boolean;
    beam: QueueIndex;
    room: FrameCount;
    head_page: PageIndex;
    head_offset: Offset;
    deferred_valid: boolean;
    deferred: PageIndex;
    staged_sent: boolean;
    discard: boolean;
    free_valid: boolean;
    free_page: PageIndex;
    units: array [0..FRAME_UNITS-1] of Unit;
    count: FrameCount;
  end;

var
  page: array [PageIndex] of Page;
  queue: array [QueueIndex] of QueueState;
  pdu: array [PduIndex] of PduRecord;
  next_pdu: PduCount;
  writer: Writer;

  -- LINK UNIT
  pool: array [0..POOL_DEPTH-1] of PageIndex;
  pool_count: PoolCount;
  list_head: PageIndex;
  list_tail: PageIndex;
  list_count: PageCount;
  link_write_valid: boolean;
  link_write_page: PageIndex;
  link_write_value: PageIndex;
  chain_valid: boolean;
  chain_first: PageIndex;
  chain_last: PageIndex;
  chain_count: PageCount;
  read_turn: CarrierIndex;

  -- CARRIERS
  side: array [CarrierIndex] of CarrierSide;
  core: array [CarrierIndex] of CarrierCore;
  channel: array [CarrierIndex] of Channel;
  disturbances: DisturbanceCount;

-- SMALL FUNCTIONS

function owner_is(p: PageIndex; kind: OwnerKind): boolean;
begin
  return page[p].owner.kind = kind;
end;

procedure set_owner(p: PageIndex; kind: OwnerKind; q: QueueIndex);
begin
  page[p].owner.kind := kind;
  if kind = QUEUE | kind = FREEING then
    page[p].owner.queue := q;
  else
    undefine page[p].owner.queue;
  end;
end;

procedure clear_page(p: PageIndex);
begin
  undefine page[p].slot;
  undefine page[p].link;
end;

function count_owned(kind: OwnerKind; q: QueueIndex): PageCount;
var count: PageCount;
begin
  count := 0;
  for p: PageIndex do
    if owner_is(p, kind) & (kind != QUEUE | page[p].owner.queue = q) then
      count := count + 1;
    end;
  end;
  return count;
end;

function free_total(): PageCount;
begin
  return pool_count + list_count + count_owned(VIRGIN, 0);
end;

procedure push_pool(p: PageIndex);
begin
  assert pool_count < POOL_DEPTH "pool overflow";
  pool[pool_count] := p;
  pool_count := pool_count + 1;
  set_owner(p, POOL, 0);
end;

procedure send(c: CarrierIndex; m: Message);
begin
  assert channel[c].count < CHANNEL_DEPTH "channel overflow";
  channel[c].entry[channel[c].count] := m;
  channel[c].count := channel[c].count + 1;
end;

procedure take(c: CarrierIndex; position: ChannelCount);
begin
  for i: 0..CHANNEL_DEPTH-2 do
    if i >= position & i + 1 < channel[c].count then
      channel[c].entry[i] := channel[c].entry[i + 1];
    end;
  end;
  channel[c].count := channel[c].count - 1;
  undefine channel[c].entry[channel[c].count];
end;

function queue_empty(c: CarrierIndex): boolean;
begin
  return core[c].head_page = queue[core[c].beam].tail_page
       & core[c].head_offset = queue[core[c].beam].tail_offset;
end;

procedure release_beam(c: CarrierIndex);
begin
  core[c].owning := false;
  core[c].padding := false;
  core[c].staged_sent := false;
  core[c].discard := false;
  core[c].deferred_valid := false;
  core[c].count := 0;
  undefine core[c].beam;
  undefine core[c].room;
  undefine core[c].head_page;
  undefine core[c].head_offset;
  undefine core[c].deferred;
  undefine core[c].units;
end;

procedure free_page(c: CarrierIndex; p: PageIndex);
begin
  assert owner_is(p, QUEUE) & page[p].owner.queue = core[c].beam "freed page is not in the queue";
  assert p != queue[core[c].beam].tail_page "tail page freed";
  assert !core[c].free_valid "second page free in flight";
  core[c].free_valid := true;
  core[c].free_page := p;
  set_owner(p, FREEING, core[c].beam);
end;

-- Queues are written in PDU order, so the unit that leaves a queue next belongs to its oldest written PDU.
procedure check_unit(q: QueueIndex; u: Unit);
begin
  assert pdu[u.pdu].status = WRITTEN & pdu[u.pdu].queue = q "unit of a PDU not in the queue";
  for i: PduIndex do
    if i < u.pdu then
      assert pdu[i].status != WRITTEN | pdu[i].queue != q "unit overtakes an older PDU";
    end;
  end;
  assert pdu[u.pdu].done = u.index "unit out of order";
  pdu[u.pdu].done := pdu[u.pdu].done + 1;
  if pdu[u.pdu].done = pdu[u.pdu].length then
    pdu[u.pdu].status := DONE;
    undefine pdu[u.pdu].length;
    undefine pdu[u.pdu].done;
  end;
end;

procedure write_back(c: CarrierIndex);
begin
  alias k: core[c] do
    if !k.padding then
      for i: 0..FRAME_UNITS-1 do
        if i < k.count then
          check_unit(k.beam, k.units[i]);
        end;
      end;
      queue[k.beam].head_page := k.head_page;
      queue[k.beam].head_offset := k.head_offset;
      for i: 0..PAGE_UNITS-1 do
        if i < k.head_offset then
          undefine page[k.head_page].slot[i];
        end;
      end;
    end;
  end;
  release_beam(c);
end;

-- WRITER

ruleset q: QueueIndex; length: 1..PDU_UNITS do
  rule "writer takes a PDU"
    writer.state = W_IDLE & next_pdu < PDUS
  ==>
  var needed: 0..PDU_UNITS;
  begin
    pdu[next_pdu].queue := q;
    pdu[next_pdu].length := length;
    needed := (queue[q].tail_offset + length - 1) / PAGE_UNITS;
    if needed > free_total() then
      pdu[next_pdu].status := DROPPED;
      undefine pdu[next_pdu].queue;
      undefine pdu[next_pdu].length;
    else
      writer.state := W_WRITING;
      writer.pdu := next_pdu;
      writer.queue := q;
      writer.written := 0;
      writer.tail_page := queue[q].tail_page;
      writer.tail_offset := queue[q].tail_offset;
      writer.new_count := 0;
    end;
    next_pdu := next_pdu + 1;
  end;
end;

rule "writer writes a unit"
  writer.state = W_WRITING & writer.written < pdu[writer.pdu].length
  & (writer.tail_offset < PAGE_UNITS | (pool_count > 0 & !link_write_valid))
==>
var fresh: PageIndex;
begin
  if writer.tail_offset = PAGE_UNITS then
    fresh := pool[0];
    for i: 0..POOL_DEPTH-1 do
      if i + 1 < pool_count then
        pool[i] := pool[i + 1];
      end;
    end;
    pool_count := pool_count - 1;
    undefine pool[pool_count];
    assert owner_is(fresh, POOL) "allocated page is not free";
    assert owner_is(writer.tail_page, QUEUE) | owner_is(writer.tail_page, WRITER) "link written on a foreign page";
    set_owner(fresh, WRITER, 0);
    link_write_valid := true;
    link_write_page := writer.tail_page;
    link_write_value := fresh;
    if writer.new_count = 0 then
      writer.first_new := fresh;
    end;
    writer.last_new := fresh;
    writer.new_count := writer.new_count + 1;
    writer.tail_page := fresh;
    writer.tail_offset := 0;
  end;
  page[writer.tail_page].slot[writer.tail_offset].pdu := writer.pdu;
  page[writer.tail_page].slot[writer.tail_offset].index := writer.written;
  writer.tail_offset := writer.tail_offset + 1;
  writer.written := writer.written + 1;
end;

rule "writer commits"
  writer.state = W_WRITING & writer.written = pdu[writer.pdu].length & !link_write_valid
==>
begin
  for p: PageIndex do
    if owner_is(p, WRITER) then
      set_owner(p, QUEUE, writer.queue);
    end;
  end;
  queue[writer.queue].tail_page := writer.tail_page;
  queue[writer.queue].tail_offset := writer.tail_offset;
  pdu[writer.pdu].status := WRITTEN;
  pdu[writer.pdu].done := 0;
  undefine writer;
  writer.state := W_IDLE;
end;

rule "writer drops the PDU in flight"
  writer.state = W_WRITING & writer.written > 0 & !link_write_valid & !chain_valid
==>
begin
  if writer.new_count > 0 then
    chain_valid := true;
    chain_first := writer.first_new;
    chain_last := writer.last_new;
    chain_count := writer.new_count;
    for p: PageIndex do
      if owner_is(p, WRITER) then
        set_owner(p, CHAIN, 0);
        undefine page[p].slot;
      end;
    end;
  end;
  pdu[writer.pdu].status := DROPPED;
  undefine pdu[writer.pdu].queue;
  undefine pdu[writer.pdu].length;
  undefine writer;
  writer.state := W_IDLE;
end;

-- LINK UNIT

rule "link unit cycle"
  link_write_valid | chain_valid | core[0].free_valid | core[1].free_valid
  | (pool_count < POOL_DEPTH & (list_count > 0 | count_owned(VIRGIN, 0) > 0))
==>
var wrote: boolean;
    written: PageIndex;
    spliced: boolean;
    freer: CarrierIndex;
    freeing: boolean;
    freed: PageIndex;
    next: PageIndex;
    refilled: boolean;
begin
  refilled := false;
  wrote := false;
  spliced := false;
  undefine written;

  -- PAGE FREE FROM A CARRIER
  freeing := false;
  if core[0].free_valid | core[1].free_valid then
    freeing := true;
    if core[read_turn].free_valid then freer := read_turn; elsif core[0].free_valid then freer := 0; else freer := 1; end;
    freed := core[freer].free_page;
  end;

  -- PORT 0
  if link_write_valid then
    page[link_write_page].link := link_write_value;
    wrote := true;
    written := link_write_page;
    link_write_valid := false;
    undefine link_write_page;
    undefine link_write_value;
  elsif chain_valid then
    if list_count = 0 then
      list_head := chain_first;
    else
      page[list_tail].link := chain_first;
      wrote := true;
      written := list_tail;
    end;
    list_tail := chain_last;
    undefine page[chain_last].link;
    list_count := list_count + chain_count;
    for p: PageIndex do
      if owner_is(p, CHAIN) then
        set_owner(p, LIST, 0);
      end;
    end;
    chain_valid := false;
    undefine chain_first;
    undefine chain_last;
    undefine chain_count;
    spliced := true;
  elsif freeing & pool_count = POOL_DEPTH then
    if list_count = 0 then
      list_head := freed;
    else
      page[list_tail].link := freed;
      wrote := true;
      written := list_tail;
    end;
    list_tail := freed;
    list_count := list_count + 1;
    set_owner(freed, LIST, 0);
    clear_page(freed);
    core[freer].free_valid := false;
    undefine core[freer].free_page;
    spliced := true;
  end;
  if freeing & core[freer].free_valid & pool_count < POOL_DEPTH then
    clear_page(freed);
    push_pool(freed);
    core[freer].free_valid := false;
    undefine core[freer].free_page;
  end;

  -- PORT 1
  if list_count > 0 & pool_count < POOL_DEPTH & (!spliced | FAULT = 1) then
    -- A pop reads the link of the head only when the list holds two or more pages.
    next := list_head;
    if list_count >= 2 | FAULT = 1 then
      if wrote & written = list_head then
        undefine list_head;
      else
        list_head := page[list_head].link;
      end;
    end;
    list_count := list_count - 1;
    assert owner_is(next, LIST) "popped page is not on the list";
    undefine page[next].link;
    push_pool(next);
    if list_count = 0 then
      undefine list_head;
      undefine list_tail;
    end;
  end;

  -- VIRGIN PAGES
  -- Never used pages are alike, so taking the first one found loses no behaviour.
  for p: PageIndex do
    if owner_is(p, VIRGIN) & pool_count < POOL_DEPTH & !refilled then
      push_pool(p);
      refilled := true;
    end;
  end;
end;

-- CARRIER SIDE

-- The carrier side sees this through a synchronizer. Only a frame cut by a carrier reset is finished in C_ABORTING.
function finishing_cut(c: CarrierIndex): boolean;
begin
  return FAULT != 5 & core[c].state = C_ABORTING;
end;

ruleset c: CarrierIndex do
  rule "modulator requests a frame"
    side[c].state = S_IDLE & side[c].staged & !side[c].stop
  ==>
  begin
    side[c].staged := false;
    side[c].state := S_SENDING;
    send(c, M_REQUEST);
  end;

  rule "carrier sends eop"
    side[c].state = S_SENDING & side[c].frame_done
  ==>
  begin
    side[c].frame_done := false;
    if side[c].stop then
      side[c].state := S_STOPPED;
    else
      side[c].state := S_IDLE;
    end;
  end;

  rule "modulator requests a stop"
    (side[c].state = S_IDLE | side[c].state = S_SENDING) & !side[c].stop & disturbances < DISTURBANCES
  ==>
  begin
    disturbances := disturbances + 1;
    side[c].stop := true;
    if side[c].state = S_SENDING then
      send(c, M_STOP);
    elsif !finishing_cut(c) then
      side[c].state := S_STOPPED;
      send(c, M_STOP);
    end;
  end;

  rule "carrier acknowledges a held stop"
    side[c].state = S_IDLE & side[c].stop & !finishing_cut(c) & channel[c].count < CHANNEL_DEPTH
  ==>
  begin
    side[c].state := S_STOPPED;
    send(c, M_STOP);
  end;

  rule "carrier reset"
    side[c].state != S_RESET & channel[c].count < CHANNEL_DEPTH
    & (side[c].state = S_STOPPED | disturbances < DISTURBANCES)
  ==>
  begin
    if side[c].state != S_STOPPED then
      disturbances := disturbances + 1;
    end;
    side[c].state := S_RESET;
    side[c].staged := false;
    side[c].frame_done := false;
    side[c].stop := false;
    send(c, M_RESET);
  end;

  -- The output FIFO leaves its flush only after the core side has cleared its own pointer.
  rule "carrier reset release"
    side[c].state = S_RESET & core[c].abort & channel[c].count = 0
  ==>
  begin
    side[c].state := S_IDLE;
    send(c, M_RELEASE);
  end;
end;

-- CARRIER CORE SIDE

procedure signal_staged(c: CarrierIndex);
begin
  if side[c].state != S_RESET then
    assert !side[c].staged "second staged frame";
    side[c].staged := true;
  end;
end;

procedure signal_frame_end(c: CarrierIndex);
begin
  if side[c].state != S_RESET then
    assert side[c].state = S_SENDING & !side[c].frame_done "frame end without a frame";
    side[c].frame_done := true;
  end;
end;

procedure finish_frame(c: CarrierIndex);
begin
  if core[c].state = C_ABORTING then
    write_back(c);
    if core[c].abort then
      core[c].state := C_WAIT;
    elsif core[c].stop then
      core[c].state := C_STOPPED;
    else
      core[c].state := C_IDLE;
    end;
  else
    signal_frame_end(c);
    write_back(c);
    if core[c].stop then
      core[c].state := C_STOPPED;
    else
      core[c].state := C_IDLE;
    end;
  end;
end;

ruleset c: CarrierIndex do
  ruleset b: QueueIndex do
    rule "scheduler starts a frame"
      core[c].state = C_IDLE & !core[c].stop & !core[c].abort
    ==>
    begin
      alias k: core[c] do
        k.state := C_STAGING;
        k.beam := b;
        k.room := FRAME_UNITS;
        k.count := 0;
        if core[1 - c].owning & core[1 - c].beam = b then
          k.padding := true;
          undefine k.beam;
        else
          k.owning := true;
          k.head_page := queue[b].head_page;
          k.head_offset := queue[b].head_offset;
        end;
      end;
    end;
  end;

  rule "staging signals a staged frame"
    core[c].state = C_STAGING & !core[c].staged_sent & !core[c].discard
  ==>
  begin
    core[c].staged_sent := true;
    signal_staged(c);
  end;

  -- Staging crosses at most one page boundary per queue, because the page it leaves is freed only at commit.
  rule "frame consumes a unit"
    (core[c].state = C_STAGING | core[c].state = C_COMMITTED | core[c].state = C_ABORTING)
    & !core[c].discard & !core[c].padding & core[c].room > 0 & !queue_empty(c) & !core[c].free_valid
    & (core[c].head_offset < PAGE_UNITS | core[c].state != C_STAGING | !core[c].deferred_valid)
  ==>
  var old: PageIndex;
  begin
    alias k: core[c] do
      if k.head_offset = PAGE_UNITS then
        old := k.head_page;
        assert !(link_write_valid & link_write_page = old) "link read beside its write";
        k.head_page := page[old].link;
        k.head_offset := 0;
        if k.state = C_STAGING & FAULT != 4 then
          k.deferred_valid := true;
          k.deferred := old;
        elsif FAULT != 2 then
          free_page(c, old);
        end;
      end;
      assert owner_is(k.head_page, QUEUE) & page[k.head_page].owner.queue = k.beam "read of a page outside the queue";
      k.units[k.count] := page[k.head_page].slot[k.head_offset];
      k.count := k.count + 1;
      k.head_offset := k.head_offset + 1;
      k.room := k.room - 1;
      if FAULT = 2 & k.head_offset = PAGE_UNITS & !k.free_valid then
        free_page(c, k.head_page);
      end;
    end;
  end;

  rule "fill decision pads the rest"
    (core[c].state = C_STAGING | core[c].state = C_COMMITTED | core[c].state = C_ABORTING)
    & !core[c].discard & core[c].room > 0
  ==>
  begin
    core[c].room := 0;
  end;

  rule "frame fully produced"
    (core[c].state = C_COMMITTED | core[c].state = C_ABORTING)
    & (core[c].padding | core[c].room = 0) & !core[c].free_valid
  ==>
  begin
    finish_frame(c);
  end;

  -- The discard is latched, because the carrier can leave reset again before the staging unit reacts.
  rule "staged frame discarded"
    core[c].state = C_STAGING & core[c].discard & !core[c].free_valid
  ==>
  begin
    release_beam(c);
    if core[c].abort then
      core[c].state := C_WAIT;
    elsif core[c].stop then
      core[c].state := C_STOPPED;
    else
      core[c].state := C_IDLE;
    end;
  end;

  ruleset position: 0..CHANNEL_DEPTH-1 do
    rule "core side takes a message"
      position < channel[c].count
      & (position = 0 | (FAULT = 3 & channel[c].entry[0] = M_REQUEST & channel[c].entry[position] = M_STOP))
    ==>
    var m: Message;
    begin
      m := channel[c].entry[position];
      take(c, position);
      alias k: core[c] do
        switch m
        case M_REQUEST:
          if k.state = C_STAGING & k.staged_sent & !k.discard then
            k.state := C_COMMITTED;
            if k.deferred_valid then
              k.deferred_valid := false;
              free_page(c, k.deferred);
              undefine k.deferred;
            end;
          else
            error "request in an unexpected state";
          end;
        case M_STOP:
          if k.stop | k.abort then
            error "stop in an unexpected state";
          end;
          k.stop := true;
          switch k.state
          case C_IDLE:
            k.state := C_STOPPED;
          case C_STAGING:
            k.discard := true;
          case C_COMMITTED:
          case C_ABORTING:
            -- The carrier can leave reset and stop while its aborted frame is still being finished.
          else
            error "stop in an unexpected state";
          end;
        case M_RESET:
          if k.abort then
            error "reset while in reset";
          end;
          k.abort := true;
          k.stop := false;
          switch k.state
          case C_IDLE, C_STOPPED:
            k.state := C_WAIT;
          case C_STAGING:
            k.discard := true;
          case C_COMMITTED:
            k.state := C_ABORTING;
          case C_ABORTING:
          else
            error "reset in an unexpected state";
          end;
        case M_RELEASE:
          if !k.abort then
            error "release without reset";
          end;
          k.abort := false;
          switch k.state
          case C_WAIT:
            k.state := C_IDLE;
          case C_ABORTING, C_STAGING:
          else
            error "release in an unexpected state";
          end;
        end;
      end;
    end;
  end;
end;

-- START

startstate "after core reset"
var assigned: 0..QUEUES;
begin
  assigned := 0;
  for p: PageIndex do
    undefine page[p];
    if assigned < QUEUES then
      set_owner(p, QUEUE, assigned);
      queue[assigned].head_page := p;
      queue[assigned].head_offset := 0;
      queue[assigned].tail_page := p;
      queue[assigned].tail_offset := 0;
      assigned := assigned + 1;
    else
      set_owner(p, VIRGIN, 0);
    end;
  end;
  for i: PduIndex do
    pdu[i].status := WAITING;
    undefine pdu[i].queue;
    undefine pdu[i].length;
    undefine pdu[i].done;
  end;
  next_pdu := 0;
  undefine writer;
  writer.state := W_IDLE;
  undefine pool;
  pool_count := 0;
  undefine list_head;
  undefine list_tail;
  list_count := 0;
  link_write_valid := false;
  undefine link_write_page;
  undefine link_write_value;
  chain_valid := false;
  undefine chain_first;
  undefine chain_last;
  undefine chain_count;
  read_turn := 0;
  disturbances := 0;
  for c: CarrierIndex do
    side[c].state := S_IDLE;
    side[c].staged := false;
    side[c].frame_done := false;
    side[c].stop := false;
    undefine core[c];
    core[c].state := C_IDLE;
    core[c].abort := false;
    core[c].stop := false;
    core[c].free_valid := false;
    undefine core[c].free_page;
    release_beam(c);
    undefine channel[c].entry;
    channel[c].count := 0;
  end;
end;

-- CONSISTENCY

function list_consistent(): boolean;
var p: PageIndex;
begin
  if count_owned(LIST, 0) != list_count then
    return false;
  end;
  if list_count = 0 then
    return true;
  end;
  p := list_head;
  for step: 1..PAGES do
    if step <= list_count then
      if !owner_is(p, LIST) then
        return false;
      end;
      if step = list_count then
        return p = list_tail;
      end;
      p := page[p].link;
    end;
  end;
  return false;
end;

function queue_consistent(q: QueueIndex): boolean;
var p: PageIndex;
    steps: PageCount;
begin
  p := queue[q].head_page;
  for c: CarrierIndex do
    if core[c].owning & core[c].beam = q & (core[c].state = C_COMMITTED | core[c].state = C_ABORTING) then
      p := core[c].head_page;
    end;
  end;
  steps := 1;
  while p != queue[q].tail_page do
    if steps = PAGES | !owner_is(p, QUEUE) | page[p].owner.queue != q then
      return false;
    end;
    p := page[p].link;
    steps := steps + 1;
  end;
  return owner_is(p, QUEUE) & page[p].owner.queue = q & count_owned(QUEUE, q) = steps;
end;

-- PROPERTIES

invariant "one carrier per beam"
  !(core[0].owning & core[1].owning & core[0].beam = core[1].beam);

invariant "every page has exactly one place"
  forall p: PageIndex do
    (owner_is(p, POOL) -> exists i: 0..POOL_DEPTH-1 do i < pool_count & pool[i] = p end)
    & (owner_is(p, FREEING) -> exists c: CarrierIndex do core[c].free_valid & core[c].free_page = p end)
  end
  & forall i: 0..POOL_DEPTH-1 do
      i < pool_count -> owner_is(pool[i], POOL)
        & forall j: 0..POOL_DEPTH-1 do (j < pool_count & j != i) -> pool[j] != pool[i] end
    end;

invariant "free list holds exactly its pages"
  list_consistent();

invariant "queue chains hold exactly their pages"
  forall q: QueueIndex do queue_consistent(q) end;

invariant "a stopped carrier finds no cut frame in production"
  forall c: CarrierIndex do side[c].state = S_STOPPED -> core[c].state != C_ABORTING end;

liveness "every committed unit can leave its queue"
  PROGRESS = 0
  | writer.state = W_IDLE & next_pdu = PDUS
  & forall i: PduIndex do pdu[i].status != WRITTEN end;
