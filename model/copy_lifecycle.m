-- Copy lifecycle from commit to page free, as messages between the core units, the SRAM side, one
-- fabric link and the fabric, at two or three destinations and two or three packets, with a host flush
-- of a queue as one of the disruptive events.
-- Left out: core cycle timing (a unit step is atomic, except the two writes of an enqueue), the
-- scheduler's priorities and the arrival order of expedited heads (any eligible pick may fire), the
-- scheduler's four barrier entries per link and their index (a barrier travels with its expedited cell),
-- the crossing delay of the started counts (a cell started in ring order is seen at once, one started
-- out of ring order when ring order reaches it), the 64 still cycles that settle a link after a core
-- reset (it settles once it has nothing to send), the SRAM pipeline except the reads a core reset
-- finds in it, ECC errors
-- (so every copy is within a flush's reach and none is truncated at a page link), ingress and SRAM
-- resets, classes and the other three links, descriptor and page exhaustion, admission by reserve and
-- limit (only a full pool or a flush refuses), and partial forwarding by the fabric (it empties a
-- queue's buffer just before a message for it). Each run has at most one disruptive event, of one kind, and an outage ends in the
-- step that starts it, because an outage only delays actions that may be late anyway. A link reset is
-- the exception: it lasts until the reads of the cells picked before it are done. The runs with an
-- event cut the later packets to one cell, and only the core-reset and flush runs delay completions.
-- Time appears once: the credit guard may expire only after the fabric has counted every cell that
-- started before the guard did.

const
  QUEUES: 2;               -- destinations 0, 4 and 8, all on fabric link 0
  PACKETS: 2;
  CELLS_MAX: 2;
  LATER_CELLS_MAX: 2;      -- cells of the packets after the first
  FANOUT_MAX: 2;           -- fanout of every packet
  LATER_FANOUT_MAX: 2;     -- fanout of the packets after the first
  DESCRIPTORS: 2;
  PAGES: 2;
  ENTRIES: 4;              -- queue pool, one entry parked per queue
  ROOM: 2;                 -- ordinary cells of the link between pick and start of serialization
  EXPEDITE_PLACES: 2;      -- expedited cells of the link between pick and start of serialization
  WIRE: 2;                 -- cells started on the link and not yet counted by the fabric
  WINDOW: 2;               -- fabric buffer per queue, in cells
  MODULUS: 8;              -- credit counters and sequence numbers
  COUNT_START: 6;          -- counters start two below the wrap
  EPOCHS: 4;
  -- disruptive events, one kind per run (set by the Makefile)
  FAULTS: 1;
  CORE_RESET: false;
  CREDIT_LOSS: false;
  FABRIC_RESTART: false;
  WIRE_LOSS: false;
  LINK_RESET: false;
  FLUSH: false;            -- the host flushes one queue
  IDLE_RESYNC: true;       -- the 50 us resynchronization of a queue with no credit and no cell
  DELAYED_COMPLETIONS: false;
  COMPLETIONS: 4;

  -- protocol choices
  NEXT_BEFORE_COUNT: true; -- an enqueue links the old tail before its count advances
  BARRIER: true;           -- an expedited first cell names the listed ordinary cells of its queue
  BARRIER_CLEARED_BY_RESET: false; -- a core reset clears every barrier
  FLUSH_VOIDS_BARRIERS: true; -- positions not committed when the SRAM flush drains count as started
  VOID_AFTER_DRAIN: true;  -- that void waits until the SRAM pipeline has drained
  VOID_COMMITTED: false;   -- the void also takes committed positions as started
  HOLD_AFTER_EXPEDITE: true; -- no ordinary pick of a queue while an expedited cell of it waits to start
  GUARD: true;             -- resynchronization waits out the fabric counting delay
  FLUSH_WAITS_FOR_READS: true; -- a flush drops copies only once every picked cell of its queue is read
  FLUSH_RELEASES_REQUESTED: false; -- a flush also releases a copy whose last cell was requested
  LINK_RESET_CUTS: true;   -- a link reset ends each head copy of the link that has had cells picked
  RESET_CUT_AFTER_READS: true; -- that cut waits until no cell of its queue waits to start
  RESET_CUT_HOLDS_PICKS: true; -- the queue is not picked until its cut is done
  RELEASES: 2;
  FLUSH_QUEUE_MAX: 1;      -- queues that a flush may take

type
  queue_t: 0 .. QUEUES - 1;
  packet_t: 0 .. PACKETS - 1;
  cell_t: 0 .. CELLS_MAX - 1;
  cells_t: 1 .. CELLS_MAX;
  descriptor_t: scalarset(DESCRIPTORS);
  page_t: scalarset(PAGES);
  entry_t: scalarset(ENTRIES);
  sequence_t: 0 .. MODULUS - 1;
  epoch_t: 0 .. EPOCHS - 1;
  fanout_t: 0 .. QUEUES;
  bitmap_t: 0 .. (1 << QUEUES) - 1;
  occupancy_t: 0 .. WINDOW;
  queue_count_t: 0 .. 3;   -- enqueue and dequeue counts, modulo 4

  -- a cell between pick and the fabric
  flight_t: record
    queue: queue_t;
    packet: packet_t;        -- the copy's own packet
    index: cell_t;
    last: boolean;
    sequence: sequence_t;
    descriptor: descriptor_t;
    page: page_t;
    epoch: epoch_t;
    read: boolean;
    data: packet_t;          -- packet found in the page at the read
  end;

  slot_t: record
    valid: boolean;
    cell: flight_t;
  end;

  -- An ordinary cell keeps its place in the ring until ring order reaches it, so one started out of
  -- ring order is still listed by the scheduler and counts against link room.
  ordinary_slot_t: record
    valid: boolean;
    started: boolean;
    cell: flight_t;
  end;

  -- ring places named by an expedited cell, oldest first, moving with the ring
  barrier_t: array [0 .. ROOM - 1] of boolean;

  expedited_slot_t: record
    valid: boolean;
    barrier: barrier_t;
    cell: flight_t;
  end;

  completion_t: record
    descriptor: descriptor_t;
    epoch: epoch_t;
  end;

  descriptor_state_t: record
    used: boolean;
    count: fanout_t;
    page: page_t;
    cells: cells_t;
    packet: packet_t;
  end;

  page_state_t: record
    used: boolean;
    owner: descriptor_t;
    data: packet_t;
  end;

  entry_state_t: record
    used: boolean;
    descriptor: descriptor_t;
    expedite: boolean;
    has_next: boolean;
    next: entry_t;
  end;

  -- enqueue side owns tail and enqueued, dequeue side owns the rest
  queue_state_t: record
    tail: entry_t;
    enqueued: queue_count_t;
    parked: entry_t;
    dequeued: queue_count_t;
    loaded: boolean;
    head: entry_t;
    cursor: cell_t;
  end;

  credit_phase_t: enum { RUN, DRAIN, GUARD_RUNNING, WAIT_MESSAGE };

  credit_state_t: record
    phase: credit_phase_t;
    grant: sequence_t;
    sent: sequence_t;
  end;

  message_t: record
    valid: boolean;
    queue: queue_t;
    grant: sequence_t;
    received: sequence_t;
    fresh: boolean;          -- started after the guard started, with every cell of the queue counted
  end;

  packet_phase_t: enum { WAITING, WRITTEN, SPLITTING, QUEUED, FINISHED, DROPPED };

  -- the copy that the fabric is reassembling on a queue
  assembly_t: record
    open: boolean;
    packet: packet_t;
    next: cell_t;
  end;

  -- a flush refuses copies and stops picks from the cycle it is taken, waits for its enqueue and its
  -- reads in flight, drops the copies from the head and returns the queue to service
  flush_phase_t: enum { FLUSH_IDLE, FLUSH_WAIT, FLUSH_WALK };

  flush_t: record
    phase: flush_phase_t;
    queue: queue_t;
  end;

  packet_state_t: record
    phase: packet_phase_t;
    descriptor: descriptor_t;
  end;

  splitter_t: record
    busy: boolean;
    packet: packet_t;
    descriptor: descriptor_t;
    bitmap: bitmap_t;
    refused: fanout_t;
    destination: 0 .. QUEUES;
    linking: boolean;        -- between the two steps of one enqueue
    entry: entry_t;
    previous: entry_t;       -- tail before this enqueue
  end;

var
  packets: array [packet_t] of packet_state_t;
  splitter: splitter_t;
  descriptors: array [descriptor_t] of descriptor_state_t;
  pages: array [page_t] of page_state_t;
  entries: array [entry_t] of entry_state_t;
  queues: array [queue_t] of queue_state_t;
  expected: array [queue_t] of array [0 .. PACKETS - 1] of packet_t;   -- copies in arrival order
  expected_count: array [queue_t] of 0 .. PACKETS;
  credits: array [queue_t] of credit_state_t;
  epoch: epoch_t;

  ordinary: array [0 .. ROOM - 1] of ordinary_slot_t;   -- ring order, read requests then cells in the buffer
  expedited: array [0 .. EXPEDITE_PLACES - 1] of expedited_slot_t;   -- in pick order
  wire: array [0 .. WIRE - 1] of slot_t;
  completions: array [0 .. COMPLETIONS - 1] of completion_t;
  completion_count: 0 .. COMPLETIONS;

  received: array [queue_t] of sequence_t;
  occupancy: array [queue_t] of occupancy_t;
  assembly: array [queue_t] of assembly_t;
  link_down: boolean;
  settling: boolean;       -- the link has not settled since a core reset
  sram_flush: boolean;     -- the SRAM flush after a core reset has not drained
  reset_cut: array [queue_t] of boolean;   -- head copy to be ended after a link reset
  message: message_t;
  faults: 0 .. FAULTS;
  flush: flush_t;
  releases: array [0 .. RELEASES - 1] of descriptor_t;   -- flush releases on their way to the count
  release_count: 0 .. RELEASES;

-- helpers

function in_bitmap(bitmap: bitmap_t; q: queue_t): boolean;
begin
  return (bitmap / (1 << q)) % 2 = 1;
end;

function fanout_of(bitmap: bitmap_t): fanout_t;
var
  n: fanout_t;
begin
  n := 0;
  for q: queue_t do
    if in_bitmap(bitmap, q) then n := n + 1; end;
  end;
  return n;
end;

function earlier_waiting(p: packet_t): boolean;
begin
  if p = 0 then
    return false;
  else
    return packets[p - 1].phase = WAITING;
  end;
end;

function earlier_written(p: packet_t): boolean;
begin
  if p = 0 then
    return false;
  else
    return packets[p - 1].phase = WRITTEN;
  end;
end;

function in_hand(q: queue_t): boolean;
var
  difference: sequence_t;
begin
  if credits[q].phase != RUN then
    return false;
  end;
  difference := (credits[q].grant + MODULUS - credits[q].sent) % MODULUS;
  return difference >= 1 & difference < MODULUS / 2;
end;

function older(a: sequence_t; b: sequence_t): boolean;
var
  difference: sequence_t;
begin
  difference := (b + MODULUS - a) % MODULUS;
  return difference >= 1 & difference < MODULUS / 2;
end;

function ordinary_count(): 0 .. ROOM;
var
  n: 0 .. ROOM;
begin
  n := 0;
  for i: 0 .. ROOM - 1 do
    if ordinary[i].valid then n := n + 1; end;
  end;
  return n;
end;

function expedited_count(): 0 .. EXPEDITE_PLACES;
var
  n: 0 .. EXPEDITE_PLACES;
begin
  n := 0;
  for i: 0 .. EXPEDITE_PLACES - 1 do
    if expedited[i].valid then n := n + 1; end;
  end;
  return n;
end;

function wire_count(): 0 .. WIRE;
var
  n: 0 .. WIRE;
begin
  n := 0;
  for i: 0 .. WIRE - 1 do
    if wire[i].valid then n := n + 1; end;
  end;
  return n;
end;

-- cells of q between pick and the start of serialization
function ordinary_waiting(q: queue_t): boolean;
begin
  return exists i: 0 .. ROOM - 1 do ordinary[i].valid & ordinary[i].cell.queue = q end;
end;

function expedited_waiting(q: queue_t): boolean;
begin
  return exists i: 0 .. EXPEDITE_PLACES - 1 do expedited[i].valid & expedited[i].cell.queue = q end;
end;

function waiting_to_start(q: queue_t): boolean;
begin
  return ordinary_waiting(q) | expedited_waiting(q);
end;

function uncounted(q: queue_t): boolean;
begin
  return exists i: 0 .. WIRE - 1 do wire[i].valid & wire[i].cell.queue = q end;
end;

function queue_empty(q: queue_t): boolean;
begin
  return queues[q].enqueued = queues[q].dequeued & !queues[q].loaded;
end;

function flushing(q: queue_t): boolean;
begin
  return flush.phase != FLUSH_IDLE & flush.queue = q;
end;

-- a cell of q picked and not yet read from the SRAM
function unread(q: queue_t): boolean;
begin
  return (exists i: 0 .. ROOM - 1 do
            ordinary[i].valid & ordinary[i].cell.queue = q & !ordinary[i].cell.read end)
       | (exists i: 0 .. EXPEDITE_PLACES - 1 do
            expedited[i].valid & expedited[i].cell.queue = q & !expedited[i].cell.read end);
end;

-- a cell of q older than sequence s anywhere between pick and the fabric
function older_in_flight(q: queue_t; s: sequence_t): boolean;
begin
  return (exists i: 0 .. ROOM - 1 do
            ordinary[i].valid & !ordinary[i].started & ordinary[i].cell.queue = q
            & older(ordinary[i].cell.sequence, s) end)
       | (exists i: 0 .. EXPEDITE_PLACES - 1 do
            expedited[i].valid & expedited[i].cell.queue = q & older(expedited[i].cell.sequence, s) end)
       | (exists i: 0 .. WIRE - 1 do
            wire[i].valid & wire[i].cell.queue = q & older(wire[i].cell.sequence, s) end);
end;

-- Ring place of the oldest unstarted cell named by the oldest expedited cell in the buffer, or ROOM.
-- A named place may hold a cell that started out of ring order, or after a core reset none at all.
function barrier_place(): 0 .. ROOM;
var
  place: 0 .. ROOM;
begin
  place := ROOM;
  if expedited[0].valid & expedited[0].cell.read then
    for i: 0 .. ROOM - 1 do
      if place = ROOM & expedited[0].barrier[i] & !(ordinary[i].valid & ordinary[i].started) then
        place := i;
      end;
    end;
  end;
  return place;
end;

function expedite_ready(): boolean;
begin
  return expedited[0].valid & expedited[0].cell.read & barrier_place() = ROOM;
end;

-- The buffer offers the oldest unstarted barrier cell once it is in the buffer, else the ring's next
-- cell, which is always at place 0 because ring order passes every started cell at once.
function offered_place(): 0 .. ROOM;
var
  place: 0 .. ROOM;
begin
  place := barrier_place();
  if place < ROOM then
    if ordinary[place].valid & ordinary[place].cell.read then
      return place;
    end;
  end;
  if ordinary[0].valid & ordinary[0].cell.read then
    return 0;
  end;
  return ROOM;
end;

-- any reference that must be gone before d is freed
function referenced(d: descriptor_t): boolean;
begin
  return (exists e: entry_t do entries[e].used & !isundefined(entries[e].descriptor)
                               & entries[e].descriptor = d end)
       | (exists i: 0 .. ROOM - 1 do
            ordinary[i].valid & !ordinary[i].cell.read & ordinary[i].cell.descriptor = d end)
       | (exists i: 0 .. EXPEDITE_PLACES - 1 do
            expedited[i].valid & !expedited[i].cell.read & expedited[i].cell.descriptor = d end);
end;

-- everything that still holds one count of d: queued copies, last cells not yet read, completions of
-- this epoch, flush releases, and the copies the splitter has still to enqueue or to SUBTRACT
function holders(d: descriptor_t): 0 .. 16;
var
  n: 0 .. 16;
begin
  n := 0;
  for e: entry_t do
    if entries[e].used & !isundefined(entries[e].descriptor) & entries[e].descriptor = d then n := n + 1; end;
  end;
  for i: 0 .. ROOM - 1 do
    if ordinary[i].valid & ordinary[i].cell.last & !ordinary[i].cell.read & ordinary[i].cell.descriptor = d
    then n := n + 1; end;
  end;
  for i: 0 .. EXPEDITE_PLACES - 1 do
    if expedited[i].valid & expedited[i].cell.last & !expedited[i].cell.read
       & expedited[i].cell.descriptor = d then n := n + 1; end;
  end;
  for i: 0 .. COMPLETIONS - 1 do
    if i < completion_count & completions[i].descriptor = d & completions[i].epoch = epoch then n := n + 1; end;
  end;
  for i: 0 .. RELEASES - 1 do
    if i < release_count & releases[i] = d then n := n + 1; end;
  end;
  if splitter.busy & splitter.descriptor = d then
    n := n + splitter.refused;
    for q: queue_t do
      if in_bitmap(splitter.bitmap, q)
         & (q > splitter.destination | (q = splitter.destination & !splitter.linking)) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function quiescent(): boolean;
begin
  return (forall p: packet_t do packets[p].phase = FINISHED | packets[p].phase = DROPPED end)
       & !splitter.busy
       & flush.phase = FLUSH_IDLE & release_count = 0
       & (forall d: descriptor_t do !descriptors[d].used end)
       & (forall g: page_t do !pages[g].used end)
       & ordinary_count() = 0 & expedited_count() = 0 & wire_count() = 0
       & completion_count = 0 & !link_down & !settling & !sram_flush & (forall q: queue_t do !reset_cut[q] end)
       & (forall q: queue_t do credits[q].phase = RUN & queue_empty(q) end);
end;

-- state changes

procedure clear_slot(var s: slot_t);
begin
  s.valid := false;
  undefine s.cell;
end;

procedure clear_ordinary(i: 0 .. ROOM - 1);
begin
  ordinary[i].valid := false;
  ordinary[i].started := false;
  undefine ordinary[i].cell;
end;

procedure clear_expedited(i: 0 .. EXPEDITE_PLACES - 1);
begin
  expedited[i].valid := false;
  undefine expedited[i].barrier;
  undefine expedited[i].cell;
end;

-- the expedited cell at place i leaves, and the younger ones move up
procedure remove_expedited(i: 0 .. EXPEDITE_PLACES - 1);
begin
  for k: 0 .. EXPEDITE_PLACES - 1 do
    if k >= i & k + 1 < EXPEDITE_PLACES then
      expedited[k] := expedited[k + 1];
    end;
  end;
  clear_expedited(EXPEDITE_PLACES - 1);
end;

procedure clear_barriers();
begin
  for e: 0 .. EXPEDITE_PLACES - 1 do
    if expedited[e].valid then
      for i: 0 .. ROOM - 1 do expedited[e].barrier[i] := false; end;
    end;
  end;
end;

-- flush toggle: every committed expedited cell takes the positions not committed as started
procedure void_barriers();
begin
  for e: 0 .. EXPEDITE_PLACES - 1 do
    if expedited[e].valid & expedited[e].cell.read then
      for i: 0 .. ROOM - 1 do
        if expedited[e].barrier[i] & !(ordinary[i].valid & ordinary[i].cell.read) then
          expedited[e].barrier[i] := false;
        end;
      end;
    end;
  end;
end;

function unread_ordinary(): 0 .. ROOM;
var
  n: 0 .. ROOM;
begin
  n := 0;
  for i: 0 .. ROOM - 1 do
    if ordinary[i].valid & !ordinary[i].cell.read then n := n + 1; end;
  end;
  return n;
end;

function unread_expedited(): 0 .. EXPEDITE_PLACES;
var
  n: 0 .. EXPEDITE_PLACES;
begin
  n := 0;
  for i: 0 .. EXPEDITE_PLACES - 1 do
    if expedited[i].valid & !expedited[i].cell.read then n := n + 1; end;
  end;
  return n;
end;

-- ring order passes the cell at place 0, which counts as started from here on; the ring and every
-- barrier move up one place
procedure pass_ring_head();
begin
  for i: 0 .. ROOM - 1 do
    if i + 1 < ROOM then
      ordinary[i] := ordinary[i + 1];
    end;
  end;
  clear_ordinary(ROOM - 1);
  for e: 0 .. EXPEDITE_PLACES - 1 do
    if expedited[e].valid then
      for i: 0 .. ROOM - 1 do
        if i + 1 < ROOM then
          expedited[e].barrier[i] := expedited[e].barrier[i + 1];
        else
          expedited[e].barrier[i] := false;
        end;
      end;
    end;
  end;
end;

procedure pass_started_cells();
begin
  for k: 0 .. ROOM - 1 do
    if ordinary[0].valid & ordinary[0].started then
      pass_ring_head();
    end;
  end;
end;

-- expedited cells with the given read flag keep their order, the others are dropped
procedure keep_expedited(read: boolean);
var
  kept: 0 .. EXPEDITE_PLACES;
begin
  kept := 0;
  for i: 0 .. EXPEDITE_PLACES - 1 do
    if expedited[i].valid & expedited[i].cell.read = read then
      expedited[kept] := expedited[i];
      kept := kept + 1;
    end;
  end;
  for i: 0 .. EXPEDITE_PLACES - 1 do
    if i >= kept then clear_expedited(i); end;
  end;
end;

procedure free_entry(e: entry_t);
begin
  assert "queue entry freed twice" entries[e].used;
  entries[e].used := false;
  undefine entries[e].descriptor;
  undefine entries[e].expedite;
  undefine entries[e].has_next;
  undefine entries[e].next;
end;

procedure free_descriptor(d: descriptor_t);
var
  g: page_t;
  p: packet_t;
begin
  assert "descriptor freed twice" descriptors[d].used;
  assert "descriptor freed while a copy still needs it" !referenced(d);
  g := descriptors[d].page;
  assert "page freed twice or by another packet" pages[g].used & pages[g].owner = d;
  p := descriptors[d].packet;
  packets[p].phase := FINISHED;
  undefine packets[p].descriptor;
  pages[g].used := false;
  undefine pages[g].owner;
  undefine pages[g].data;
  descriptors[d].used := false;
  undefine descriptors[d].count;
  undefine descriptors[d].page;
  undefine descriptors[d].cells;
  undefine descriptors[d].packet;
end;

procedure hold(q: queue_t);
begin
  credits[q].phase := DRAIN;
  undefine credits[q].grant;
  undefine credits[q].sent;
end;

-- two entries become the parked heads of the two empty queues
procedure restart_queues();
var
  q: 0 .. QUEUES;
begin
  for e: entry_t do
    entries[e].used := false;
    undefine entries[e].descriptor;
    undefine entries[e].expedite;
    undefine entries[e].has_next;
    undefine entries[e].next;
  end;
  q := 0;
  for e: entry_t do
    if q < QUEUES then
      entries[e].used := true;
      entries[e].has_next := false;
      queues[q].tail := e;
      queues[q].parked := e;
      queues[q].enqueued := 0;
      queues[q].dequeued := 0;
      queues[q].loaded := false;
      undefine queues[q].head;
      undefine queues[q].cursor;
      expected_count[q] := 0;
      undefine expected[q];
      q := q + 1;
    end;
  end;
end;

procedure retire(d: descriptor_t);
begin
  assert "completion for a descriptor with no copy left"
    descriptors[d].used & descriptors[d].count > 0;
  descriptors[d].count := descriptors[d].count - 1;
  if descriptors[d].count = 0 then
    free_descriptor(d);
  end;
end;

-- Without a core reset a completion only ever frees later than at its read, which cannot hide an
-- early free, so those runs retire the copy at once.
procedure push_completion(c: flight_t);
begin
  if DELAYED_COMPLETIONS then
    assert "completion FIFO overflow" completion_count < COMPLETIONS;
    completions[completion_count].descriptor := c.descriptor;
    completions[completion_count].epoch := c.epoch;
    completion_count := completion_count + 1;
  else
    retire(c.descriptor);
  end;
end;

-- A read of the old epoch still in the SRAM pipeline at a core reset took its data before the reset
-- freed the page. Its completion is discarded for its epoch.
procedure read_cell(var c: flight_t);
begin
  if c.epoch != epoch then
    assert "read of an old epoch outside the SRAM flush" sram_flush & !isundefined(c.data);
    c.read := true;
    return;
  end;
  assert "cell read from a page that its packet no longer owns"
    descriptors[c.descriptor].used & pages[c.page].used & pages[c.page].owner = c.descriptor;
  c.read := true;
  c.data := pages[c.page].data;
  if c.last then
    push_completion(c);
  end;
end;

-- the fabric takes the oldest cell on the wire
procedure count_cell(c: flight_t);
begin
  assert "cell beyond the fabric buffer of its queue" occupancy[c.queue] < WINDOW;
  assert "cell overtook an older cell of its queue" !older_in_flight(c.queue, c.sequence);
  assert "copy carries data of another packet" c.data = c.packet;
  occupancy[c.queue] := occupancy[c.queue] + 1;
  received[c.queue] := (received[c.queue] + 1) % MODULUS;

  -- A copy that lost cells must end before its queue sends another of its cells, so the fabric
  -- can tell it from the next copy. A cell lost on the wire or a fabric restart breaks this.
  if c.index != 0 then
    assert "copy goes on after cells it lost"
      WIRE_LOSS | FABRIC_RESTART
      | (assembly[c.queue].open & assembly[c.queue].packet = c.packet & assembly[c.queue].next = c.index);
  end;
  if c.last then
    assembly[c.queue].open := false;
    undefine assembly[c.queue].packet;
    undefine assembly[c.queue].next;
  else
    assembly[c.queue].open := true;
    assembly[c.queue].packet := c.packet;
    assembly[c.queue].next := c.index + 1;
  end;
end;

procedure shift_wire();
begin
  for i: 0 .. WIRE - 1 do
    if i + 1 < WIRE then
      wire[i] := wire[i + 1];
    end;
  end;
  clear_slot(wire[WIRE - 1]);
end;

procedure take_fault();
begin
  assert "fault budget" faults < FAULTS;
  faults := faults + 1;
end;

-- Cells already read leave the link buffer and unread requests keep their order. The link comes back
-- once nothing picked before the reset is left.
procedure flush_link_buffer();
begin
  keep_expedited(false);
  for k: 0 .. ROOM - 1 do
    if ordinary[0].valid & ordinary[0].cell.read then
      pass_ring_head();
    end;
  end;
  assert "ordinary cell read behind an unread one"
    forall i: 0 .. ROOM - 1 do !(ordinary[i].valid & ordinary[i].cell.read) end;
  link_down := ordinary_count() > 0 | expedited_count() > 0;
end;

startstate
begin
  for p: packet_t do
    packets[p].phase := WAITING;
    undefine packets[p].descriptor;
  end;
  undefine splitter;
  splitter.busy := false;
  for d: descriptor_t do
    descriptors[d].used := false;
    undefine descriptors[d].count;
    undefine descriptors[d].page;
    undefine descriptors[d].cells;
    undefine descriptors[d].packet;
  end;
  for g: page_t do
    pages[g].used := false;
    undefine pages[g].owner;
    undefine pages[g].data;
  end;
  restart_queues();
  for q: queue_t do
    credits[q].phase := RUN;
    credits[q].sent := COUNT_START;
    credits[q].grant := (COUNT_START + WINDOW) % MODULUS;
    received[q] := COUNT_START;
    occupancy[q] := 0;
    assembly[q].open := false;
    undefine assembly[q].packet;
    undefine assembly[q].next;
    reset_cut[q] := false;
  end;
  link_down := false;
  settling := false;
  sram_flush := false;
  epoch := 0;
  for i: 0 .. ROOM - 1 do clear_ordinary(i); end;
  for i: 0 .. EXPEDITE_PLACES - 1 do clear_expedited(i); end;
  for i: 0 .. WIRE - 1 do clear_slot(wire[i]); end;
  undefine completions;
  completion_count := 0;
  message.valid := false;
  undefine message.queue;
  undefine message.grant;
  undefine message.received;
  undefine message.fresh;
  faults := 0;
  flush.phase := FLUSH_IDLE;
  undefine flush.queue;
  undefine releases;
  release_count := 0;
end;

-- packet writer: packets arrive in order, each needs a descriptor and a page
ruleset p: packet_t; d: descriptor_t; g: page_t; cells: cells_t do
  rule "frame written"
    packets[p].phase = WAITING & !earlier_waiting(p) & !descriptors[d].used & !pages[g].used
    & !sram_flush
    & (p = 0 | cells <= LATER_CELLS_MAX)
  ==>
  begin
    pages[g].used := true;
    pages[g].owner := d;
    pages[g].data := p;
    descriptors[d].used := true;
    descriptors[d].page := g;
    descriptors[d].cells := cells;
    descriptors[d].packet := p;
    packets[p].descriptor := d;
    packets[p].phase := WRITTEN;
  end;
end;

-- fanout zero only for the last packet, because the others add nothing to that case
ruleset p: packet_t; bitmap: bitmap_t do
  rule "commit and INIT"
    !splitter.busy & packets[p].phase = WRITTEN & !earlier_written(p)
    & (bitmap = 0 -> p = PACKETS - 1) & fanout_of(bitmap) <= FANOUT_MAX
    & (p > 0 -> fanout_of(bitmap) <= LATER_FANOUT_MAX)
  ==>
  var
    fanout: fanout_t;
    d: descriptor_t;
  begin
    d := packets[p].descriptor;
    fanout := fanout_of(bitmap);
    descriptors[d].count := fanout;
    if fanout = 0 then
      cover "fanout zero freed at commit" true;
      free_descriptor(d);
    else
      packets[p].phase := SPLITTING;
      splitter.busy := true;
      splitter.packet := p;
      splitter.descriptor := d;
      splitter.bitmap := bitmap;
      splitter.refused := 0;
      splitter.destination := 0;
      splitter.linking := false;
      undefine splitter.entry;
      undefine splitter.previous;
    end;
  end;
end;

rule "destination not in the bitmap"
  splitter.busy & !splitter.linking & splitter.destination < QUEUES
  & !in_bitmap(splitter.bitmap, splitter.destination)
==>
begin
  splitter.destination := splitter.destination + 1;
end;

rule "enqueue refused"
  splitter.busy & !splitter.linking & splitter.destination < QUEUES
  & in_bitmap(splitter.bitmap, splitter.destination)
  & ((forall e: entry_t do entries[e].used end) | flushing(splitter.destination))
==>
begin
  cover "copy refused" true;
  splitter.refused := splitter.refused + 1;
  splitter.destination := splitter.destination + 1;
end;

-- first step of an enqueue: write the new entry, and either link it or advance the count
ruleset n: entry_t do
  rule "enqueue accepted"
    splitter.busy & !splitter.linking & splitter.destination < QUEUES
    & in_bitmap(splitter.bitmap, splitter.destination)
    & !entries[n].used & !flushing(splitter.destination)
  ==>
  var
    q: queue_t;
    d: descriptor_t;
  begin
    q := splitter.destination;
    d := splitter.descriptor;
    entries[n].used := true;
    entries[n].descriptor := d;
    entries[n].has_next := false;
    undefine entries[n].next;
    entries[n].expedite := fanout_of(splitter.bitmap) = 1 & queue_empty(q) & in_hand(q);
    if entries[n].expedite then
      cover "copy marked expedited" true;
      if waiting_to_start(q) then
        cover "copy marked expedited while a cell of its queue waits to start" true;
      end;
    end;
    splitter.previous := queues[q].tail;
    if NEXT_BEFORE_COUNT then
      assert "old tail freed before it was linked" entries[queues[q].tail].used;
      entries[queues[q].tail].has_next := true;
      entries[queues[q].tail].next := n;
    else
      queues[q].tail := n;
      queues[q].enqueued := (queues[q].enqueued + 1) % 4;
      expected[q][expected_count[q]] := splitter.packet;
      expected_count[q] := expected_count[q] + 1;
    end;
    splitter.linking := true;
    splitter.entry := n;
  end;
end;

rule "enqueue completed"
  splitter.busy & splitter.linking
==>
var
  q: queue_t;
  t: entry_t;
begin
  q := splitter.destination;
  if NEXT_BEFORE_COUNT then
    if queues[q].loaded | queues[q].enqueued != queues[q].dequeued then
      cover "enqueue behind a copy in service" true;
    end;
    queues[q].tail := splitter.entry;
    queues[q].enqueued := (queues[q].enqueued + 1) % 4;
    expected[q][expected_count[q]] := splitter.packet;
    expected_count[q] := expected_count[q] + 1;
  else
    t := splitter.previous;
    assert "old tail freed before it was linked" entries[t].used;
    entries[t].has_next := true;
    entries[t].next := splitter.entry;
  end;
  splitter.linking := false;
  undefine splitter.entry;
  undefine splitter.previous;
  splitter.destination := splitter.destination + 1;
end;

rule "split finished"
  splitter.busy & !splitter.linking & splitter.destination = QUEUES
==>
var
  p: packet_t;
  d: descriptor_t;
  refused: fanout_t;
begin
  p := splitter.packet;
  d := splitter.descriptor;
  refused := splitter.refused;
  if packets[p].phase = SPLITTING then
    packets[p].phase := QUEUED;
  end;
  undefine splitter;
  splitter.busy := false;
  if refused > 0 then
    assert "SUBTRACT for a free descriptor" descriptors[d].used;
    assert "SUBTRACT below zero" descriptors[d].count >= refused;
    descriptors[d].count := descriptors[d].count - refused;
    if descriptors[d].count = 0 then
      cover "every copy refused, freed by SUBTRACT" true;
      free_descriptor(d);
    end;
  end;
end;

-- dequeue side: follow the parked entry's next pointer once the counts show a successor
ruleset q: queue_t do
  rule "head loaded"
    !queues[q].loaded & queues[q].enqueued != queues[q].dequeued
  ==>
  var
    old: entry_t;
  begin
    old := queues[q].parked;
    assert "next pointer followed before it was written" entries[old].has_next;
    queues[q].head := entries[old].next;
    queues[q].loaded := true;
    queues[q].cursor := 0;
    undefine queues[q].parked;
    free_entry(old);
  end;
end;

-- the head copy leaves: its entry is parked until the next copy is loaded
procedure leave(q: queue_t);
var
  h: entry_t;
begin
  h := queues[q].head;
  undefine entries[h].descriptor;
  undefine entries[h].expedite;
  queues[q].parked := h;
  queues[q].loaded := false;
  undefine queues[q].head;
  undefine queues[q].cursor;
  queues[q].dequeued := (queues[q].dequeued + 1) % 4;
  for i: 0 .. PACKETS - 2 do
    if isundefined(expected[q][i + 1]) then
      undefine expected[q][i];
    else
      expected[q][i] := expected[q][i + 1];
    end;
  end;
  undefine expected[q][PACKETS - 1];
  expected_count[q] := expected_count[q] - 1;
end;

procedure push_release(d: descriptor_t);
begin
  assert "release FIFO overflow" release_count < RELEASES;
  releases[release_count] := d;
  release_count := release_count + 1;
end;

-- picks
procedure pick(q: queue_t; expedite: boolean);
var
  h: entry_t;
  d: descriptor_t;
  c: flight_t;
  place: 0 .. EXPEDITE_PLACES - 1;
  n: 0 .. ROOM - 1;
begin
  h := queues[q].head;
  d := entries[h].descriptor;
  assert "pick of a copy whose descriptor is free" descriptors[d].used;
  assert "copies leave out of arrival order"
    expected_count[q] > 0 & expected[q][0] = descriptors[d].packet;
  c.queue := q;
  c.packet := descriptors[d].packet;
  c.index := queues[q].cursor;
  c.last := queues[q].cursor + 1 = descriptors[d].cells;
  c.sequence := credits[q].sent;
  c.descriptor := d;
  c.page := descriptors[d].page;
  c.epoch := epoch;
  c.read := false;
  undefine c.data;
  credits[q].sent := (credits[q].sent + 1) % MODULUS;
  if expedite then
    place := expedited_count();
    expedited[place].valid := true;
    expedited[place].cell := c;
    for i: 0 .. ROOM - 1 do
      expedited[place].barrier[i] := BARRIER & ordinary[i].valid & ordinary[i].cell.queue = q;
    end;
  else
    n := ordinary_count();
    ordinary[n].valid := true;
    ordinary[n].started := false;
    ordinary[n].cell := c;
  end;

  if c.last then
    if queues[q].enqueued != (queues[q].dequeued + 1) % 4 then
      cover "last cell picked with the next copy already counted" true;
    end;
    if splitter.busy & splitter.linking & splitter.destination = q then
      cover "last cell picked between the two steps of an enqueue" true;
    end;
    leave(q);
  else
    queues[q].cursor := queues[q].cursor + 1;
  end;
end;

ruleset q: queue_t do
  rule "expedited first cell picked"
    queues[q].loaded & entries[queues[q].head].expedite & queues[q].cursor = 0
    & in_hand(q) & expedited_count() < EXPEDITE_PLACES & !flushing(q) & !link_down
    & !(RESET_CUT_HOLDS_PICKS & reset_cut[q])
  ==>
  var
    named: 0 .. ROOM;
  begin
    cover "expedited first cell picked" true;
    named := 0;
    for i: 0 .. ROOM - 1 do
      if ordinary[i].valid & ordinary[i].cell.queue = q then named := named + 1; end;
    end;
    if named > 0 then
      cover "expedited first cell picked with a barrier" true;
    end;
    -- a queue with two cells listed has a credit left only with a window of three
    cover "expedited first cell picked with a barrier of two cells of its queue" WINDOW < 3 | named > 1;
    if named > 0 then
      cover "expedited first cell picked with a barrier naming a cell started out of ring order"
        PACKETS < 3 | exists i: 0 .. ROOM - 1 do
          ordinary[i].valid & ordinary[i].started & ordinary[i].cell.queue = q end;
    end;
    if uncounted(q) then
      cover "expedited first cell picked behind a cell of its queue on the wire" true;
    end;
    if expedited_waiting(q) then
      cover "expedited first cell picked behind an expedited cell of its queue" true;
    end;
    pick(q, true);
  end;

  rule "ordinary cell picked"
    queues[q].loaded & !(entries[queues[q].head].expedite & queues[q].cursor = 0)
    & in_hand(q) & ordinary_count() < ROOM & !flushing(q) & !link_down
    & !(RESET_CUT_HOLDS_PICKS & reset_cut[q])
    & !(HOLD_AFTER_EXPEDITE & expedited_waiting(q))
  ==>
  begin
    pick(q, false);
  end;
end;

-- SRAM side: reads come from two FIFOs that cross separately, so either may go first
rule "ordinary cell read"
  exists i: 0 .. ROOM - 1 do ordinary[i].valid & !ordinary[i].cell.read end
==>
var
  done: boolean;
begin
  done := false;
  for i: 0 .. ROOM - 1 do
    if !done & ordinary[i].valid & !ordinary[i].cell.read then
      read_cell(ordinary[i].cell);
      done := true;
    end;
  end;
  if link_down then
    flush_link_buffer();
  end;
end;

-- the expedite FIFO is read in pick order
rule "expedited cell read"
  exists i: 0 .. EXPEDITE_PLACES - 1 do expedited[i].valid & !expedited[i].cell.read end
==>
var
  done: boolean;
begin
  if exists i: 0 .. ROOM - 1 do ordinary[i].valid & !ordinary[i].cell.read end then
    cover "expedited read passes an ordinary read" true;
  end;
  done := false;
  for i: 0 .. EXPEDITE_PLACES - 1 do
    if !done & expedited[i].valid & !expedited[i].cell.read then
      read_cell(expedited[i].cell);
      done := true;
    end;
  end;
  if link_down then
    flush_link_buffer();
  end;
end;

-- Transmitter: a started cell is on the wire until the fabric counts it. The oldest expedited cell
-- goes first once its barrier has started, else the cell that the buffer offers.
rule "expedited cell starts"
  !link_down & wire_count() < WIRE & expedite_ready()
==>
var
  w: 0 .. WIRE - 1;
begin
  if ordinary[0].valid & ordinary[0].cell.read then
    cover "expedited cell started ahead of a read ordinary cell" true;
  end;
  w := wire_count();
  wire[w].valid := true;
  wire[w].cell := expedited[0].cell;
  remove_expedited(0);
end;

rule "ordinary cell starts"
  !link_down & wire_count() < WIRE & !expedite_ready() & offered_place() < ROOM
==>
var
  place: 0 .. ROOM - 1;
  w: 0 .. WIRE - 1;
begin
  place := offered_place();
  if expedited[0].valid & expedited[0].cell.read then
    cover "ordinary cell started ahead of a read expedited cell" true;
  end;
  if place > 0 then
    cover "barrier cell started out of ring order" true;
    cover "CORE_RESET: barrier cell started out of ring order before the link settles" !CORE_RESET | settling;
  end;
  w := wire_count();
  wire[w].valid := true;
  wire[w].cell := ordinary[place].cell;
  ordinary[place].started := true;
  pass_started_cells();
end;

-- fabric
rule "fabric counts a cell"
  wire[0].valid
==>
begin
  count_cell(wire[0].cell);
  shift_wire();
end;

-- The fabric empties the buffer of a queue just before it sends a message for it, the only time
-- that the engine can see the buffer. A message that would leave a running queue as it is only
-- delays others, so it is not sent.
ruleset q: queue_t do
  rule "credit message starts"
    !message.valid
    & (credits[q].phase != RUN | credits[q].grant != (received[q] + WINDOW) % MODULUS)
  ==>
  begin
    occupancy[q] := 0;
    message.valid := true;
    message.queue := q;
    message.received := received[q];
    message.grant := (received[q] + WINDOW) % MODULUS;
    message.fresh := (credits[q].phase = GUARD_RUNNING | credits[q].phase = WAIT_MESSAGE)
                     & !uncounted(q);
  end;
end;

-- credit receiver
rule "credit message ends"
  message.valid
==>
var
  q: queue_t;
begin
  q := message.queue;
  switch credits[q].phase
  case RUN:
    credits[q].grant := message.grant;
  case WAIT_MESSAGE:
    credits[q].sent := message.received;
    credits[q].grant := message.grant;
    credits[q].phase := RUN;
  else
  end;
  message.valid := false;
  undefine message.queue;
  undefine message.grant;
  undefine message.received;
  undefine message.fresh;
end;

-- resynchronization: drain, guard, first message that ends after the guard
ruleset q: queue_t do
  rule "queue drained, guard starts"
    credits[q].phase = DRAIN & !waiting_to_start(q) & !settling
  ==>
  begin
    if GUARD then
      credits[q].phase := GUARD_RUNNING;
    else
      credits[q].phase := WAIT_MESSAGE;
    end;
  end;

  -- 2 us is longer than the fabric counting delay (1 us) plus one message (120 ns), so a message
  -- that ends after the guard started after the guard did and counts every cell sent before it
  rule "guard expires"
    credits[q].phase = GUARD_RUNNING & !uncounted(q)
    & !(message.valid & message.queue = q & !message.fresh)
  ==>
  begin
    credits[q].phase := WAIT_MESSAGE;
  end;

  rule "no credit and nothing in flight for 50 us"
    IDLE_RESYNC & credits[q].phase = RUN & !in_hand(q) & !waiting_to_start(q)
  ==>
  begin
    hold(q);
  end;
end;

-- completions
rule "completion"
  completion_count > 0
==>
var
  d: descriptor_t;
begin
  d := completions[0].descriptor;
  if completions[0].epoch = epoch then
    retire(d);
  end;
  for i: 0 .. COMPLETIONS - 2 do
    completions[i] := completions[i + 1];
  end;
  undefine completions[COMPLETIONS - 1];
  completion_count := completion_count - 1;
end;

-- faults and recovery

-- The SRAM flush drops the queued reads and lets its pipeline commit the reads already in it, the
-- oldest ordinary and the oldest expedited requests (any number of each that the pipeline can hold).
ruleset pipelined_ordinary: 0 .. ROOM; pipelined_expedited: 0 .. EXPEDITE_PLACES do
rule "core reset"
  CORE_RESET & faults < FAULTS
  & pipelined_ordinary <= unread_ordinary() & pipelined_expedited <= unread_expedited()
==>
var
  kept: 0 .. EXPEDITE_PLACES;
  n: 0 .. ROOM;
begin
  take_fault();

  n := 0;
  for i: 0 .. ROOM - 1 do
    if ordinary[i].valid & !ordinary[i].cell.read then
      if n < pipelined_ordinary then
        ordinary[i].cell.data := pages[ordinary[i].cell.page].data;
        n := n + 1;
      else
        clear_ordinary(i);
      end;
    end;
  end;
  kept := 0;
  n := 0;
  for i: 0 .. EXPEDITE_PLACES - 1 do
    if expedited[i].valid & (expedited[i].cell.read | n < pipelined_expedited) then
      if !expedited[i].cell.read then
        expedited[i].cell.data := pages[expedited[i].cell.page].data;
        n := n + 1;
      end;
      expedited[kept] := expedited[i];
      kept := kept + 1;
    end;
  end;
  for i: 0 .. EXPEDITE_PLACES - 1 do
    if i >= kept then clear_expedited(i); end;
  end;
  if BARRIER_CLEARED_BY_RESET then
    clear_barriers();
  end;
  if FLUSH_VOIDS_BARRIERS & !VOID_AFTER_DRAIN then
    void_barriers();
  end;
  sram_flush := true;
  settling := true;
  epoch := (epoch + 1) % EPOCHS;

  for p: packet_t do
    if packets[p].phase = WRITTEN | packets[p].phase = SPLITTING | packets[p].phase = QUEUED then
      packets[p].phase := DROPPED;
      undefine packets[p].descriptor;
    end;
  end;
  undefine splitter;
  splitter.busy := false;
  for d: descriptor_t do
    descriptors[d].used := false;
    undefine descriptors[d].count;
    undefine descriptors[d].page;
    undefine descriptors[d].cells;
    undefine descriptors[d].packet;
  end;
  for g: page_t do
    pages[g].used := false;
    undefine pages[g].owner;
    undefine pages[g].data;
  end;
  restart_queues();
  for q: queue_t do hold(q); end;
end;
end;

-- The flush toggle follows the last commit of the old epoch.
rule "SRAM flush drained"
  sram_flush & unread_ordinary() = 0 & unread_expedited() = 0
==>
begin
  if FLUSH_VOIDS_BARRIERS & VOID_AFTER_DRAIN then
    void_barriers();
  end;
  if VOID_COMMITTED then
    clear_barriers();
  end;
  sram_flush := false;
end;

-- After a core reset the scheduler trusts nothing that it picked before, so the link settles once it
-- has nothing to send. The SRAM flush drains well within the 64 still cycles.
rule "link settles after a core reset"
  settling & !sram_flush & !expedite_ready() & offered_place() = ROOM
==>
begin
  settling := false;
end;

-- A link that goes down only stops actions that may be late anyway, so each loss or reset below
-- recovers in the same step and keeps just its lasting effects.
rule "credit link lost"
  CREDIT_LOSS & faults < FAULTS
==>
begin
  take_fault();
  message.valid := false;
  undefine message.queue;
  undefine message.grant;
  undefine message.received;
  undefine message.fresh;
  for q: queue_t do hold(q); end;
end;

-- the fabric restarts: the cells on the wire and in its buffers are lost, its counters start again
rule "fabric restarts"
  FABRIC_RESTART & faults < FAULTS
==>
begin
  take_fault();
  message.valid := false;
  undefine message.queue;
  undefine message.grant;
  undefine message.received;
  undefine message.fresh;
  for i: 0 .. WIRE - 1 do clear_slot(wire[i]); end;
  for q: queue_t do
    hold(q);
    received[q] := 0;
    occupancy[q] := 0;
    assembly[q].open := false;
    undefine assembly[q].packet;
    undefine assembly[q].next;
  end;
end;

rule "cell lost on the wire"
  WIRE_LOSS & faults < FAULTS & wire[0].valid
==>
begin
  take_fault();
  shift_wire();
end;

-- The link buffer is flushed, the cell in serialization may be cut and queued read requests
-- survive. The link stays in reset until every cell picked before it has been read and flushed,
-- because a reset lasts microseconds and a read well under one; a longer outage only delays picks.
-- Each flushed cell counts as started.
ruleset cut: boolean do
  rule "fabric link reset"
    LINK_RESET & faults < FAULTS & (cut -> wire_count() > 0)
  ==>
  begin
    take_fault();
    if cut then
      clear_slot(wire[wire_count() - 1]);
    end;
    flush_link_buffer();
    -- The RTL flags every queue of the link, and the cut changes nothing where no cell of the head
    -- copy was picked, which no pick can change before the cut; so only the others are flagged.
    for q: queue_t do
      hold(q);
      reset_cut[q] := LINK_RESET_CUTS & queues[q].loaded & queues[q].cursor > 0;
    end;
  end;
end;

-- After a link reset the head copy of each queue ends if it has had cells picked, as a copy cut at a
-- bad page link does: its reference is released and the queue goes on with its next copy.
ruleset q: queue_t do
  rule "head copy cut after a link reset"
    reset_cut[q] & (RESET_CUT_AFTER_READS -> !waiting_to_start(q))
  ==>
  begin
    assert "the copy to cut has left its queue" queues[q].loaded & queues[q].cursor > 0;
    push_release(entries[queues[q].head].descriptor);
    leave(q);
    reset_cut[q] := false;
  end;
end;

-- Host flush of queue q. From the step that takes it, q refuses copies and is not picked; cells
-- already picked are read and sent. Loads go on, so the walk below drops loaded heads one by one.
ruleset q: queue_t do
  rule "flush taken"
    FLUSH & faults < FAULTS & q <= FLUSH_QUEUE_MAX
  ==>
  begin
    take_fault();
    flush.phase := FLUSH_WAIT;
    flush.queue := q;
    if FLUSH_RELEASES_REQUESTED then
      for i: 0 .. ROOM - 1 do
        if ordinary[i].valid & ordinary[i].cell.queue = q & ordinary[i].cell.last then
          push_release(ordinary[i].cell.descriptor);
        end;
      end;
      for i: 0 .. EXPEDITE_PLACES - 1 do
        if expedited[i].valid & expedited[i].cell.queue = q & expedited[i].cell.last then
          push_release(expedited[i].cell.descriptor);
        end;
      end;
    end;
  end;
end;

-- the enqueue accepted before the flush has advanced the tail and count, and the reads are back
rule "flush starts its walk"
  flush.phase = FLUSH_WAIT
  & !(splitter.busy & splitter.linking & splitter.destination = flush.queue)
  & (FLUSH_WAITS_FOR_READS -> !unread(flush.queue))
==>
begin
  flush.phase := FLUSH_WALK;
end;

-- Each reachable copy is released once, as if its last cell had been sent. A copy whose last cell
-- was picked has already left the queue and is released by its own completion.
rule "flush drops the head copy"
  flush.phase = FLUSH_WALK & queues[flush.queue].loaded
==>
var
  q: queue_t;
  d: descriptor_t;
begin
  q := flush.queue;
  d := entries[queues[q].head].descriptor;
  push_release(d);
  leave(q);
end;

rule "flush ends, queue back in service"
  flush.phase = FLUSH_WALK & queue_empty(flush.queue)
==>
begin
  flush.phase := FLUSH_IDLE;
end;

-- releases reach the count on the completion path
rule "release"
  release_count > 0
==>
begin
  retire(releases[0]);
  for i: 0 .. RELEASES - 2 do
    if i + 1 < release_count then
      releases[i] := releases[i + 1];
    else
      undefine releases[i];
    end;
  end;
  undefine releases[RELEASES - 1];
  release_count := release_count - 1;
end;

-- the end of a run is the only state without a successor, so the checker runs with stuck detection
rule "all traffic finished"
  quiescent()
==>
begin
end;

-- properties
invariant "no descriptor owned by two packets"
  forall p: packet_t do forall k: packet_t do
    (p != k & !isundefined(packets[p].descriptor) & !isundefined(packets[k].descriptor))
    -> packets[p].descriptor != packets[k].descriptor
  end end;

invariant "no page owned by two descriptors"
  forall d: descriptor_t do forall k: descriptor_t do
    (d != k & descriptors[d].used & descriptors[k].used) -> descriptors[d].page != descriptors[k].page
  end end;

invariant "no queue entry held by two queues"
  forall q: queue_t do forall k: queue_t do
    q != k -> (queues[q].tail != queues[k].tail
               & (queues[q].loaded -> queues[q].head != queues[k].tail)
               & (!queues[q].loaded -> queues[q].parked != queues[k].tail))
  end end;

invariant "every page owned by a live descriptor"
  forall g: page_t do
    pages[g].used -> (descriptors[pages[g].owner].used & descriptors[pages[g].owner].page = g)
  end;

invariant "sent count within the grant"
  forall q: queue_t do
    credits[q].phase = RUN
    -> (credits[q].grant + MODULUS - credits[q].sent) % MODULUS < MODULUS / 2
  end;

invariant "reference count equals the copies that hold it"
  forall d: descriptor_t do
    (descriptors[d].used & !isundefined(descriptors[d].count)) -> descriptors[d].count = holders(d)
  end;

liveness "every copy leaves and every page returns" quiescent();

-- A queue waiting for its first message with that message in transit is resynchronized when the
-- message ends. Only the idle timer and the events other than a flush start a resynchronization.
cover "queue resynchronized"
  !(IDLE_RESYNC | CORE_RESET | CREDIT_LOSS | FABRIC_RESTART | LINK_RESET)
  | exists q: queue_t do credits[q].phase = WAIT_MESSAGE & message.valid & message.queue = q end;

-- The limit of expedited places binds only with more packets than places, and an expedited copy can
-- wait for an ordinary cell of its queue beside a ready expedited cell only with three packets.
cover "an expedited head waits for a free place"
  PACKETS <= EXPEDITE_PLACES | exists q: queue_t do
    queues[q].loaded & entries[queues[q].head].expedite & queues[q].cursor = 0 & in_hand(q)
    & !flushing(q) & !link_down & !reset_cut[q]
    & expedited_count() = EXPEDITE_PLACES end;
cover "an expedited cell held by its barrier with a younger expedited cell read behind it"
  PACKETS < 3 | (barrier_place() < ROOM
                 & exists i: 1 .. EXPEDITE_PLACES - 1 do expedited[i].valid & expedited[i].cell.read end);

-- each disruptive event in a state where it matters
cover "CORE_RESET: completion of an old epoch waiting"
  !CORE_RESET | (completion_count > 0 & completions[0].epoch != epoch);
cover "CORE_RESET: an expedited cell held by a barrier place whose read the reset dropped"
  !CORE_RESET | (settling & exists i: 0 .. ROOM - 1 do
                   barrier_place() = i & !ordinary[i].valid end);
cover "CORE_RESET: a read of the old epoch in the SRAM pipeline"
  !CORE_RESET | (sram_flush & unread_ordinary() + unread_expedited() > 0);
cover "CORE_RESET: a barrier cell in the SRAM pipeline behind its committed expedited cell"
  !CORE_RESET | (sram_flush & exists e: 0 .. EXPEDITE_PLACES - 1 do exists i: 0 .. ROOM - 1 do
                   expedited[e].valid & expedited[e].cell.read & expedited[e].barrier[i]
                   & ordinary[i].valid & !ordinary[i].cell.read end end);
cover "CORE_RESET: the drained flush is about to take a barrier position as started"
  !CORE_RESET | (sram_flush & unread_ordinary() = 0 & unread_expedited() = 0
                 & exists e: 0 .. EXPEDITE_PLACES - 1 do exists i: 0 .. ROOM - 1 do
                     expedited[e].valid & expedited[e].cell.read & expedited[e].barrier[i]
                     & !ordinary[i].valid end end);
cover "CORE_RESET: a committed barrier cell holds its expedited cell after the flush"
  !CORE_RESET | (settling & !sram_flush & barrier_place() < ROOM);
cover "CORE_RESET: cells of the old epoch on the wire while queues hold"
  !CORE_RESET | ((exists i: 0 .. WIRE - 1 do wire[i].valid & wire[i].cell.epoch != epoch end)
                 & exists q: queue_t do credits[q].phase != RUN end);
cover "CREDIT_LOSS: queues held with cells of theirs on the wire"
  !CREDIT_LOSS | (faults = 1 & exists q: queue_t do credits[q].phase = DRAIN & uncounted(q) end);
cover "FABRIC_RESTART: fabric restarted below the sent count of a held queue"
  !FABRIC_RESTART | (faults = 1 & exists q: queue_t do
                       credits[q].phase = DRAIN & waiting_to_start(q) & received[q] = 0 end);
cover "WIRE_LOSS: a queue running short of a lost cell"
  !WIRE_LOSS | exists q: queue_t do
    credits[q].phase = RUN & !waiting_to_start(q) & !uncounted(q) & credits[q].sent != received[q] end;
cover "FLUSH: flush taken with a copy queued behind the head"
  !FLUSH | (flush.phase = FLUSH_WAIT
            & ((queues[flush.queue].enqueued + 4 - queues[flush.queue].dequeued) % 4 >= 2
               | (queues[flush.queue].enqueued != queues[flush.queue].dequeued & !queues[flush.queue].loaded)));
cover "FLUSH: flush taken with the head copy loaded and no cell sent"
  !FLUSH | (flush.phase = FLUSH_WAIT & queues[flush.queue].loaded & queues[flush.queue].cursor = 0
            & !unread(flush.queue));
cover "FLUSH: flush taken with the last cell of a copy requested and not read"
  !FLUSH | (flush.phase = FLUSH_WAIT
            & ((exists i: 0 .. ROOM - 1 do ordinary[i].valid & ordinary[i].cell.queue = flush.queue
                  & ordinary[i].cell.last & !ordinary[i].cell.read end)
               | (exists i: 0 .. EXPEDITE_PLACES - 1 do expedited[i].valid
                  & expedited[i].cell.queue = flush.queue & expedited[i].cell.last
                  & !expedited[i].cell.read end)));
cover "FLUSH: flush waits for an enqueue of its queue between its two steps"
  !FLUSH | (flush.phase = FLUSH_WAIT & splitter.busy & splitter.linking
            & splitter.destination = flush.queue);
cover "FLUSH: flush walking with a completion waiting"
  !FLUSH | (flush.phase = FLUSH_WALK & completion_count > 0);
cover "FLUSH: a copy refused by the flushing queue"
  !FLUSH | (splitter.busy & !splitter.linking & splitter.destination < QUEUES
            & in_bitmap(splitter.bitmap, splitter.destination) & flushing(splitter.destination));
cover "FLUSH: flush drops a copy with some of its cells sent"
  !FLUSH | (flush.phase = FLUSH_WALK & queues[flush.queue].loaded & queues[flush.queue].cursor > 0);
cover "FLUSH: a flush release and a completion of one descriptor both waiting"
  !FLUSH | exists i: 0 .. RELEASES - 1 do exists j: 0 .. COMPLETIONS - 1 do
             i < release_count & j < completion_count & releases[i] = completions[j].descriptor end end;
cover "FLUSH: a flushed queue takes a new copy"
  !FLUSH | (faults = 1 & flush.phase = FLUSH_IDLE & splitter.busy & splitter.linking
            & splitter.destination = flush.queue);
cover "LINK_RESET: a head copy with cells picked about to be cut, its first cell at the fabric"
  !LINK_RESET | exists q: queue_t do
    reset_cut[q] & queues[q].loaded & queues[q].cursor > 0 & !waiting_to_start(q) & assembly[q].open end;
cover "LINK_RESET: a cut waits for a read of its own queue"
  !LINK_RESET | exists q: queue_t do
    reset_cut[q] & queues[q].loaded & queues[q].cursor > 0 & unread(q) end;
cover "LINK_RESET: queues held with a read request of theirs waiting"
  !LINK_RESET | (faults = 1 & exists q: queue_t do credits[q].phase = DRAIN
                   & exists i: 0 .. ROOM - 1 do
                       ordinary[i].valid & !ordinary[i].cell.read & ordinary[i].cell.queue = q end end);
