Multicast replication engine: specification
============================================

The engine takes packets from one 1.6 Gb/s ingress link, writes each packet once into external SRAM, and
sends one copy of it to every destination in its multicast group over four 2 Gb/s fabric links. A group ID
in the packet header selects a 32-bit destination bitmap. Each destination has four classes of queue, so the
engine keeps 128 queues (queue number q = 4 × destination + class). Copies leave as 64-byte cells, one cell
per queue at a time, under credits that the fabric returns on its own link. A host programs the groups and
reads the counters over SPI.

The image targets the Lattice LFE5U-85F, speed grade 8, in the CABGA381 package. Pins, banks and clocks are
in the pin and bank plan and in the clock and reset plan. Every port, register and collision outcome is in
the interfaces document.

Data path
---------

A packet arrives as a frame on the ingress link. The ingress receiver checks the frame, packs its payload into
64-bit words and passes them to the core through a dual-clock FIFO. The packet writer takes a free page for
every 63 words, chains the pages, and sends every word to the SRAM controller as a write request. When the
frame ends with a good CRC and the SRAM has executed the packet's last write, the writer takes a descriptor,
writes its body (first page, last page, length, class) and commits the packet to the splitter.

The splitter reads the group's bitmap, sets the descriptor's reference count to the fanout, and enqueues one
copy per set bit on the queue of that destination and the packet's class. A packet with an empty bitmap is
dropped and counted at commit, and its pages and descriptor go straight back.

The scheduler picks one queue per core cycle and the queue manager turns the pick into a read request for one
cell of the copy at the head of that queue. The SRAM controller reads the cell, corrects it, builds the cell
header and puts the cell into its link's cell buffer, from which the fabric transmitter sends it. When the
last cell of a copy has been read, the controller reports a completion and the core decrements the
descriptor's count. The count reaching zero frees the descriptor and hands its page chain to the page
allocator, which walks the chain and puts its pages back on the free-page FIFO one at a time.

Store-and-forward is deliberate: no copy exists before the CRC has passed, and a frame cut off by a lost clock
never reaches a queue. Cells of different queues interleave on a link and the fabric reassembles per queue, so
a 9,216-byte copy (165 cells, 42 µs) never blocks control traffic on its link.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Notes
   * - Packet length
     - 40 to 9,216 bytes
     - other lengths are dropped and counted (DROP_LENGTH)
   * - Descriptors
     - 8,192
     - four banks on the two low index bits
   * - Pages
     - 16,384 of 512 bytes
     - 64 SRAM words each, nine cell slots of seven words; word 63 unused
   * - Queue pool
     - 16,384 entries
     - one tail sentinel per queue, so 16,256 hold copies: a per-queue reserve (default 32) plus a
       shared part
   * - Queues
     - 128
     - q = 4 × destination + class; destination d uses fabric link d mod 4
   * - Groups
     - 4,096
     - 32-bit destination bitmap each
   * - Credit and sequence counters
     - modulo 4,096
     -
   * - Reference count
     - 0 to 32
     - six bits

Cell c of a packet (from 0) lives in element c div 9 of the packet's page chain, in slot s = c mod 9, SRAM
words 7s to 7s+6 of that page. The SRAM address is {page[13:0], word[5:0]}. Packet byte b is in cell b div 56,
word (b mod 56) div 8 of the cell, bits [8k+7:8k] with k = b mod 8. A packet needs ceil(length/56) cells and
ceil(cells/9) pages, so a 64-byte packet takes two cells in one page and a 9,216-byte packet takes 165 cells in
19 pages. The usable buffer is 16,384 × 504 bytes = 8.26 MB, or 41 ms of ingress at 1.6 Gb/s.

Only the words that hold packet bytes are read: a cell of b bytes takes ceil(b/8) SRAM reads.

Data formats
------------

All three LVDS links move one word per word-clock cycle. Lane L carries bits [K·L+K−1 : K·L] of the word,
lowest bit first on the wire, with K = 4 on the ingress and fabric links and K = 2 on the credit link. In a
16-bit word, byte 2k is in bits [7:0] and byte 2k+1 in bits [15:8].

Ingress frame
~~~~~~~~~~~~~

The ingress link runs 16-bit words at 100 MHz over four lanes (400 Mb/s a lane, 200 MHz forwarded clock,
both edges). Between frames the packet processor sends IDLE words. A frame is:

.. list-table::
   :header-rows: 1

   * - Words
     - Contents
   * - 1
     - SOF0 = 0xFB5A
   * - 1
     - SOF1 = 0xC33C
   * - 1
     - header word 0 = {class[1:0], 2'b00, group[11:0]}
   * - 1
     - header word 1 = {2'b00, length[13:0]}
   * - ceil(length/2)
     - payload, with a 0x00 pad byte after an odd length
   * - 2
     - CRC-32, low half first
   * - at least 2
     - IDLE = 0xCCCC before the next frame

The CRC is the IEEE 802.3 CRC-32 (reflected polynomial 0xEDB88320, initial value and final XOR 0xFFFFFFFF)
over the four header bytes and the payload bytes including the pad. The overhead is 16 bytes a frame, plus the
pad byte.

The training sequence is eight words, four of 0x0000 and four of 0xFFFF, so each lane carries 16 zeros and
16 ones. The packet processor sends it for at least 40 µs whenever its link starts or restarts, followed by
at least two IDLE words before the first frame. The receiver uses it for eye training (one DELAYF per lane).
Training takes about 1,560 word cycles (15.6 µs), counted from the states of the training state machine at
its default parameters rather than measured.

The last two IDLE words of a gap and the SOF pair form the frame's delimiter. Every frame has one, because
the gap is never shorter than two words. Each lane carries 16 known bits of it (lane 0, lowest bit first:
0011 0011 0101 0011). The receiver finds the word boundary of each lane, and the skew between the lanes, on
the delimiter alone. The delimiter uses words the format already had, so it costs no link bandwidth and the
rates below need no allowance for it.

Each lane keeps its last 40 raw bits. Every word cycle it compares its 16 delimiter bits with the newest bits
at each of the four bit phases, and keeps the results of the last six word cycles, so it knows whether its
delimiter ended 0 to 23 bits ago. A delimiter is found in a word cycle in which one lane's delimiter has just
ended (0 to 3 bits ago) and every lane's ended at most 23 bits ago. Each lane then takes the age of its
delimiter as its delay (the oldest, if it has more than one), and the word after SOF1 reaches the deframer as
header word 0. The match results are cleared when a frame starts, so a delimiter found later lies wholly
inside or after that frame. The lane whose delimiter ends last always gets a delay of 0 to 3 bits, so the
delays are worked out afresh at every delimiter and never drift out of range. Lanes whose delimiters end up to
20 bits apart are always found, and training leaves them at most 15 bits apart (three words of skew and the
bit offset). For example, a receiver on delays 0, 4, 8 and 12 bits whose lane 2 drops a bit finds the next
delimiter with delays 0, 4, 9 and 12. If lane 0 gains a bit instead, lane 0's delimiter ends one bit after the
word boundary, and the next delimiter is found one word cycle later with delays 3, 8, 12 and 16.

The receiver is either locked, on delays that training or a good frame has confirmed, or searching. Training
checks its delays on the training sequence itself, so the receiver is locked when training finishes.

* Locked, it starts a frame only when every lane's delimiter is found at that lane's current delay. It
  checks every word outside a frame at those delays, and a word other than IDLE, SOF0, SOF1 or a training
  word (0x0000 or 0xFFFF) is a framing error. A framing error is counted in INGRESS_REALIGNS and leaves the
  receiver searching. Inside the frame the search is ignored, because payload can hold any bit pattern.
* Searching, it starts a trial frame on any delimiter found, with that delimiter's delays. A trial frame is
  written to the ingress FIFO as usual, but its END is held for two words. It is good only if its CRC is
  good and the two words after it are IDLE at its delays, and then the receiver locks on those delays.
  Otherwise its END carries the CRC error flag. The search goes on inside a trial frame, and a delimiter
  found there ends the trial frame with END truncated (with the CRC error flag once its CRC has passed)
  and starts a new one.

A frame whose length is outside 40 to 9,216 bytes ends at header word 1 with END length error, and the words
after it are words outside a frame. A delimiter counts when the frame before it has ended by the word before
SOF1, so a frame that was counted out one or two words long does not hide the delimiter behind it.

IDLE was 0x5555 in earlier versions of this format. Its lane pattern 0101 repeats every two bits, so a lane
that had slipped by two bits still read as IDLE. With 0xCCCC each lane carries 0011 (lowest bit first), which
repeats only every four bits, and each lane's delimiter differs from itself shifted by one to four bits either
way in at least four of the bits they share (at least five for one to three), whatever CRC precedes it and
whatever header follows. A slip of one to three bits in a lane therefore turns the next IDLE word at the old
delays into a framing error. A slip of four bits leaves IDLE words whole, but then the word that holds the
first bits of SOF0 or SOF1 at the old delays mixes the nibbles of two words, and no such mix equals IDLE,
SOF0, SOF1 or a training word. Either way the framing error comes no later than the word cycle in which the
delimiter is found at the new delays, so the receiver is already searching when it is found.

Credit message
~~~~~~~~~~~~~~

The credit link runs 4-bit words at 100 MHz over two lanes (200 Mb/s a lane, 100 MHz forwarded clock, both
edges, centred in the data eye). A word may begin on either clock edge, and the receiver finds which. A
message is 48 bits, M[47:0], sent as twelve words with word k = M[4k+3:4k].

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0]
     - sync, 0xD5
   * - [14:8]
     - queue
   * - [15]
     - zero
   * - [27:16]
     - grant, cumulative cells the fabric allows the queue, modulo 4,096
   * - [39:28]
     - received, cumulative cells of the queue the fabric has received, modulo 4,096
   * - [47:40]
     - CRC-8 over bytes 0 to 4 (polynomial 0x07, initial 0x00, not reflected, byte 0 first)

Messages follow each other with no gap, 120 ns each, so the fabric refreshes all 128 queues in 15.4 µs. The
fabric must count in `received` every cell whose last bit reached it at least 1 µs before the first bit of
the message (assumed fabric counting delay).

Fabric cell
~~~~~~~~~~~

Each fabric link runs 16-bit words at 125 MHz over four lanes (500 Mb/s a lane, 250 MHz forwarded clock sent
through an ODDRX2F with a 1010 pattern, so edge aligned). Time on the link is cut into slots of 32 words
(64 bytes, 256 ns). A slot is a cell, an idle slot (64 zero bytes) or, after a link start, a training slot
(16 words of 0x0000, then 16 of 0xFFFF; 64 of them, 16.4 µs).

.. list-table::
   :header-rows: 1

   * - Byte
     - Contents
   * - 0
     - {valid = 1, first, last, data_error, 4'b0000}
   * - 1
     - {1'b0, queue[6:0]}
   * - 2, 3
     - sequence[7:0], then {4'b0000, sequence[11:8]}
   * - 4
     - bytes of payload in this cell, 1 to 56
   * - 5
     - zero
   * - 6, 7
     - CRC-16 (polynomial 0x1021, initial 0xFFFF, not reflected) over bytes 0 to 5 and 8 to 63, high byte first
   * - 8 to 63
     - payload; unused bytes of a last cell are zero

The sequence number is the queue's sent count at the pick of the cell, so the cells of one queue carry
consecutive numbers and the fabric can see a lost cell. data_error is set when an SRAM word of the cell had an
uncorrectable error; the payload is then sent as it was read.

Internal formats
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Crossing
     - Width
     - Contents
   * - Ingress FIFO (ingress to core)
     - 72
     - [71] even parity, [70:69] kind (0 DATA, 1 HEAD, 2 END), [63:0] payload. HEAD: group [11:0], class
       [13:12], length [29:16]. DATA: eight packet bytes. END: [0] good, [1] CRC error, [2] length error,
       [3] truncated.
   * - SRAM write request (core to SRAM)
     - 84
     - {address[19:0], data[63:0]}
   * - Cell read request (core to SRAM, ordinary and expedited FIFOs)
     - 68
     - {expedite, link[1:0], queue[6:0], sequence[11:0], address[19:0], words[2:0], bytes[5:0], first, last,
       descriptor[12:0], epoch[1:0]}
   * - Completion (SRAM to core)
     - 16
     - {epoch[1:0], descriptor[12:0], data_error}, one per copy
   * - Credit update (credit to core)
     - 31
     - {queue[6:0], grant[11:0], received[11:0]}
   * - Cell buffer (SRAM to fabric, per link)
     - 64
     - eight ordinary slots (0 to 7) and four expedite slots (8 to 11), each kind taken in ring order. Payload word k (0 to
       6) of a cell is written at address {slot[3:0], k[2:0]}. The header goes into a memory of its own
       with the cell's word count, which commits the cell, and the fabric sends it as cell word 0 ahead of
       the payload.
   * - Expedite barriers (core to fabric, per link)
     - 48
     - entry e at [12e+11:12e] is {base[7:0], mask[3:0]} for the expedited cell that starts when the link's
       expedite started count is e modulo 4 (Expedited first cells). Mask bit k names the ordinary cell that
       starts at ordinary started count base + k. An entry is written at the pick, long before its cell is
       committed, and read only while that cell is the oldest committed one.

Memories and error protection
-----------------------------

Every memory that holds a pointer, a count or packet data carries SECDED. A single-bit error is corrected and
counted. A double-bit error is counted and raises the interrupt.

.. list-table::
   :header-rows: 1

   * - Memory
     - Words × bits
     - Action on an uncorrectable error
   * - Packet buffer (external SRAM)
     - 1M × (64 + 8)
     - the cell is sent with data_error set, counted in SRAM_UNCORRECTABLE
   * - Group table
     - 4K × (32 + 7)
     - the packet is treated as fanout zero and dropped
   * - Descriptor body
     - 8K × (44 + 7): first page, last page, length, class
     - the descriptor is quarantined: never freed, counted in QUARANTINED, its pages held
   * - Free-descriptor FIFO
     - 8K × (13 + 6)
     - that one descriptor is lost: counted in QUARANTINED and not handed out until a core reset
   * - Reference count
     - 8K × (6 + 5)
     - the descriptor is quarantined
   * - Page link
     - 16K × (14 + 6)
     - a free walk that reads it ends there and the pages of that chain after it are written off
       (LOST_PAGES)
   * - Free-page FIFO
     - 16K × (14 + 6)
     - the one page the word names is written off (LOST_PAGES + 1, FREE_PAGES − 1)
   * - Queue pool
     - 16K × (29 + 7): shared tag, expedite mark, next entry, descriptor of the next copy
     - the copy the word describes is skipped, and the list goes on through the mirror
   * - Queue pool mirror
     - 16K × (15 + 6): shared tag, next entry
     - nothing is lost while the pool word is good; with both words bad the queue freezes at the
       entry, or the free list is cut

A flipped pointer would corrupt the buffer silently, which is why the quarantine rule never frees a chain read
from a bad word. The host can flip one or two chosen bits of the next word written to any of these memories
through ECC_INJECT.

Every read of a bad on-chip word is counted, in ECC_CORRECTED or ECC_UNCORRECTABLE, so one error counts as
often as its word is read before it is rewritten: a group entry at each lookup and each host read-back, a
packet's body once for each copy's load and once at its free, a reference count at the next request that takes
it from the RAM, a chain link once for each copy that walks it, a pool entry and its mirror at each read (its
copy's load, a free-list pop, a flush). A copy's load reads its pool entry, its body and, for a packet of more
than one page, the link of its first page; the link of each later page but the last is read when the copy's
first cell in that page is picked. A copy whose body is uncorrectable is skipped at its load and sends
nothing. Its descriptor is quarantined by the body error, so the skip sends no decrement.

Every write of a pool word also writes its next entry and shared tag, with their own check bits, into a
mirror RAM at the same address, and every read of a pool word reads the mirror too. We take the next entry
and the shared tag from the pool word when it decodes and from the mirror otherwise, so one bad word never
costs a list:

.. list-table::
   :header-rows: 1

   * - Pool word
     - Mirror
     - Queued copy
     - Free list
   * - good
     - bad
     - nothing lost
     - nothing lost
   * - bad
     - good
     - that copy is skipped at its load, sends nothing and is counted in COPIES_SKIPPED; its descriptor
       and pages stay held until a core reset, and the queue goes on
     - nothing lost
   * - bad
     - bad
     - the queue freezes at the entry
     - the list is cut, and its rest is written off into LOST_POOL_ENTRIES

A copy that meets an uncorrectable link of its chain sends the cells before that link and ends there. The
queue manager returns the copy's reference on its release port, frees its entry, moves the head on and counts
COPIES_TRUNCATED, and the queue goes on with its next copy. The descriptor's free later meets the same link
and adds the rest of that chain to LOST_PAGES. The far end sees the copy without its last cell, and the next
copy of the queue starts with a cell whose first flag is set, which tells it that the cut copy has ended.

A frozen queue refuses every new copy, as a flushing queue does. Each refusal is counted in COPIES_REFUSED
and the queue's statistics, and the splitter's SUBTRACT after the packet's enqueues returns its reference as
for any refused copy. The queue is named in FROZEN_QUEUES, counted once in QUEUES_FROZEN and raises interrupt
bit 5. It stays frozen, holding the descriptors and pages of its copies, until the host flushes it or a core
reset clears the queue manager.

The host flushes queue q by writing QUEUE_FLUSH, for a frozen queue or for a destination that has gone away:

1. From the cycle the flush is taken, q is not offered to the scheduler and every copy whose admission comes
   in that cycle or later is refused.
2. The flush waits 8 core cycles, then until queue_clear[q] is high and no pick, load, link read or cut of
   q is in flight. Copies admitted before the flush cycle are in the queue by then, and every pick the
   scheduler committed while q was still ready has run to its cell.
3. The walk drops q's copies from the head. Each copy it reaches returns its reference on the release port
   as if its last cell had been sent (COPIES_FLUSHED), and its entry is freed. A copy whose last cell was
   already requested has left the queue and is released by its own completion, so no copy is released
   twice. The head copy may have sent some of its cells, and the far end sees it as a cut copy.
4. A copy whose pool word is bad while its mirror is good is counted in COPIES_UNREACHED, keeps its
   descriptor and pages until a core reset, and its entry is freed; the walk goes on. An entry bad in both
   words ends the walk: that copy and those behind it are counted in COPIES_UNREACHED and their entries in
   LOST_POOL_ENTRIES, one count per cycle. Such a flush does not freeze the queue.
5. q's head moves to its tail entry and q returns to service, empty. The busy bit of QUEUE_FLUSH and q's
   bit in FROZEN_QUEUES clear in the same core cycle.

COPIES_FLUSHED + COPIES_UNREACHED equals the copies q holds when the walk starts. A flush changes no credit
state, because every pick that spent a credit has sent its cell. A write of QUEUE_FLUSH while a flush runs
is ignored, and a core reset ends a flush along with everything else in the queue manager.

The copy-lifecycle model takes the flush as a disruptive event at any point of a copy's life (queued,
loaded, with some cells sent, with its last cell requested, or with its completion on the way). In every
case the copy's reference is returned exactly once, by the flush or by the copy's own completion, and the
queue takes new copies afterwards. A variant that also releases a copy whose last cell was requested is
found at once. The model also shows what the flush does not wait for: an earlier cell of the head copy can
still wait for its SRAM read when the release frees the descriptor and pages, because a cell other than the
last has no completion. The reuse distance of the free-page FIFO (next section) covers this.

Free pages
----------

The page allocator hands out pages through a prefetch of four, so page_number is valid whenever a page is
free. After a core reset the pages come from a high-water index (0, 1, 2 and so on up to 16,383). A freed page
goes into the free-page FIFO, which holds page numbers as SECDED words in block RAM and has a place for every
page, so it never overflows. A page comes from the FIFO only while the FIFO holds at least 1,024 pages or
once the high-water index is used up. A flush or a truncated copy can release a copy while its earlier cells
are still waiting in the SRAM read queue, and this rule keeps such a page unused until 1,023 pages freed after
it have gone in ahead of it. Once the index is used up and fewer than 1,024 pages are free, a page can be
reused sooner. This is a known limit of a nearly full buffer.

Chain frees come from the packet writer (a dropped frame) and the descriptor manager (a count that reached
zero). Each is a first page and a page count (five bits, at most 19 pages for a 9,216-byte packet). They wait
in a 32-entry request queue in distributed RAM, which takes the two sources in turn, one request a cycle. The
queue is not protected, like the core's other small queues in flip-flops and LUT RAM. A full queue holds off
both sources, so the descriptor manager's free engine waits and can hold decrements behind it.

A free walker takes one request at a time. For every page but the last it reads the page's link and then
pushes the page, so a page is never free before its link has been read. The last page is pushed without a
read, because its link is stale. A 19-page chain therefore costs 18 link reads. The walker shares the link
RAM's read port with the queue manager, and the two take turns when both want it. A page takes four core
cycles when the walker has the port and five when a queue-manager read comes first, so a 19-page chain takes
at most about 95 core cycles (1.1 µs). When the request queue is full, the descriptor manager's free engine
therefore waits at most that long for a place, on top of anything ahead of it in its own pipeline. The ingress
brings at most 3.1M one-page packets or 400K pages of long packets a second, well within the walker's 18M
pages a second.

The link RAM is written only by the packet writer, once for each page but the last of a packet. A single-bit
error in a link or a FIFO word is corrected and counted. An uncorrectable link met by the walker ends the
walk: the page whose link it is goes back, and the pages of the chain after it are written off into
LOST_PAGES. An uncorrectable FIFO word is dropped when it reaches the head, and the page it named is written
off (LOST_PAGES + 1). The host can flip bits of the next FIFO push through ECC_INJECT.

FREE_PAGES counts the pages that are free and can be reached: what is left of the high-water index, the FIFO
and the prefetch. A walk loss was never pushed, so it raises LOST_PAGES alone, and a bad FIFO word lowers
FREE_PAGES by one as it raises LOST_PAGES by one. At every moment the allocator keeps

   FREE_PAGES + LOST_PAGES + pages in use = 16,384,

where a page is in use from its take until the walker pushes it (so this includes a page waiting in the
request queue). The terms of both counts are registered before they are added, so the counts follow a take,
a push or a loss two core cycles later.

Reference counts
----------------

Count requests come from two sources: the splitter (INIT to the fanout, and one SUBTRACT of the refused
copies) and the completion FIFO (one decrement per copy). An arbiter passes one request per core cycle into a
pipeline of arbitration, EBR read with the output register, SECDED correction, update, and SECDED encode with
write.

A request's RAM word is stale if any result for the same descriptor was written after its read was issued,
which covers every gap up to the read-to-write distance of the pipeline, not only back-to-back requests. The
update therefore takes its operand from the youngest matching result still in the pipeline, else from the
youngest matching entry of a history of recently written results, else from the corrected RAM word. The
history holds one entry per cycle of that distance. Index comparisons are made as a request moves down the
pipeline, so the only one-cycle loop is the six-bit subtract and a select.

The splitter's INIT is accepted before its first enqueue, and the count starts at the fanout, so early
completions can never take it to zero before the SUBTRACT. The splitter keeps its own copy of the
descriptor index and bitmap while it enqueues, because a fanout-one copy can leave and free its
descriptor before the splitter has finished.

The history must cover every cycle in which a read can miss a written result. The count RAM samples its
address at the end of the read stage and the write lands four stages later, so three history entries are
needed and enough: with two, a request four cycles behind another reads the RAM at the edge that writes it.
The reference-count model (model/refcount_pipeline.m) shows both. A packet whose copies are all refused is freed by
the SUBTRACT itself, and a fanout-zero packet by INIT 0.

Free descriptors
----------------

The packet writer takes its descriptors from a two-entry prefetch. After a core reset the prefetch is
filled from a high-water index that counts from 0 to 8,191. Descriptors that are freed later go into the
free-descriptor FIFO, and the prefetch takes from the FIFO whenever it holds a word, so the high-water index
is used only while the FIFO is empty. The FIFO keeps 13-bit descriptor numbers with SECDED in 10 EBR and
its pointers in fabric. It has a place for every descriptor, so it cannot overflow. For example, if
descriptors 0 to 9 have been taken, 10 and 11 wait in the prefetch, and 3, 7 and 5 are then freed in that
order, the writer gets 10, 11, 3, 7, 5, 12 and 13.

When a count reaches zero, the descriptor waits in a small queue for the free engine. The engine reads the
body, sends the page chain (first page and a page count of 1 to 19, worked out from the length) to the page
allocator and pushes the descriptor into the FIFO. One free takes nine core cycles, which is 10M frees/s
against at most 3.1M packets/s from the ingress. When the page allocator does not take a chain, the engine
waits, its queue fills and the count pipeline stops accepting requests until there is room again.

Every FIFO word is read once, when the prefetch takes it, so a bad word is counted once in ECC_CORRECTED or
ECC_UNCORRECTABLE. A single-bit error is corrected. A word with an uncorrectable error loses that one
descriptor, which is counted in QUARANTINED and is never handed out before a core reset. A free whose body
read is uncorrectable has no chain to return, so that descriptor is quarantined as well and its pages stay
held. They are not counted in LOST_PAGES, because their number is in the bad word. QUARANTINED counts every
descriptor once. ECC_INJECT memory 7 flips bits of the next word pushed into the FIFO.

FREE_DESCRIPTORS counts the descriptors that are free and can still be reached, which are those left to the
high-water index, in the FIFO and in the prefetch. A bad word therefore counts as free until it is read.
FREE_DESCRIPTORS + QUARANTINED + the descriptors in use = 8,192, where a descriptor is in use from the cycle
the writer takes it until the free engine pushes it. Both counts lag their events by one core cycle.

Queues, scheduling and credits
------------------------------

Queue state is split by owner so that an enqueue and the last dequeue of one queue can meet in one cycle. The
enqueue side owns the tail and an enqueue count, the dequeue side owns the head, the cursor and a dequeue
count, and occupancy is their difference. An enqueue writes the old tail entry's next pointer before its count
advances, and the dequeue side follows a next pointer only when the counts show a successor.

A copy holds one pool entry from its admission until it leaves its queue, once its last cell has been picked
or when it is skipped at its load. It is admitted while its queue holds fewer copies than QUEUE_RESERVE. A
copy is also refused when no pool entry is free, whatever its queue's reserve. Above the reserve it is
admitted only while the queue holds fewer copies than QUEUE_LIMIT and fewer than the drop threshold of its
class (DROP_THRESHOLD_c for queue 4d + c), and the shared part of the pool has a free entry. A limit or
threshold below the reserve therefore does not bind, and a queue can always fill its reserve, because no
other queue can use those entries. A frozen queue refuses every copy. A refused copy is counted in
COPIES_REFUSED and in its queue's statistics, and also in THRESHOLD_DROPS_c if its queue was neither frozen
nor being flushed and held at least QUEUE_RESERVE copies and at least DROP_THRESHOLD_c copies.

The thresholds let the host keep room in the shared part for the classes that matter most. A threshold
bounds each queue, not a class, so the shared entries left to class c are at least the shared part less
32 × (DROP_THRESHOLD − QUEUE_RESERVE) summed over the other three classes. For example, with a reserve of
32 and thresholds of 4,096, 128, 96 and 64 for classes 0 to 3, classes 1 to 3 can take at most 3,072,
2,048 and 1,024 shared entries, so class 0 keeps at least 6,016 of the 12,160 when the fabric stops
returning credits. Queues of one class are not protected from each other. The thresholds reset to 32,767,
which is above the pool, so they bind only once the host writes them. The compares use all 15 bits.

A threshold can be written at any time. A copy already queued stays queued when its queue is above a new
threshold, so the queue refuses copies until it has drained below it. The queue manager reloads its
own copies of the thresholds and of the lower of each threshold and QUEUE_LIMIT from the configuration
registers every cycle, with no reset of their own, and reads QUEUE_RESERVE directly. It compares all of
them with the same forwarded occupancy, so two copies for one queue in consecutive cycles see each other. Each copy's admission, shared tag and THRESHOLD_DROPS_c
count come from one set of values. The refusal events reach their counters by one registered path, which
the core reset does not step.

The shared part holds 16,256 − 128 × QUEUE_RESERVE entries (12,160 at the default reserve of 32), and none
when the reserves take the whole pool. An entry is tagged shared when it is taken by a copy whose queue
already holds QUEUE_RESERVE copies or more, and it counts against the shared part until that copy leaves,
whatever leaves the queue in the meantime. For example, with a reserve of 1, a queue holding copy A (taken
into the reserve) and copy B (shared) still holds one shared entry after A leaves, so a full shared part
stays full, and the queue's next copy is refused although the queue holds only its reserve. A queue never
holds more than QUEUE_RESERVE entries that are not tagged shared, so the shared part can never take the
reserve of another queue. The shared count takes a departure one core cycle after the copy leaves.
POOL_FREE is 16,256 less the copies held in all queues, whatever their tags, and less the entries written
off since the last core reset.

The size of the shared part follows QUEUE_RESERVE at once, while the tags of queued copies stay as they
were taken. These guarantees therefore hold only if QUEUE_RESERVE is written while no copy is queued.
After a write with copies queued, a copy can be refused for want of a free entry until the queues have
drained.

A queue is eligible when it has a cell ready, holds a credit, is not held, is not masked and its link has
room. Per link, expedited first cells go first, then class 0 by strict priority, then classes 1 to 3 by
weighted round robin (weights 4, 2 and 1 by default), round robin among the queues of a class. The four links
take turns. A queue just picked is masked until its cursor is written back, which costs nothing because a
queue never needs more than one cell per 23 core cycles.

Link room is four ordinary cells per link, counted from the pick until the cell starts to serialize. The loop
from a freed place through the pick, the SRAM read and the crossings back to the cell buffer takes about
0.4 µs, and four cells (1.02 µs of link time) cover it, where two would cap a link near 80%. A link also
has no room while it is paused for a fanout-one packet (Runs of fanout-one packets).

Credits
~~~~~~~

The engine keeps, per queue, the last grant received and a sent count that advances at every pick. The credit
in hand is (grant − sent) mod 4,096 when that is between 1 and 2,047, and zero otherwise. A lost or corrupt
message only delays a grant.

Some events leave the sent count out of step with the fabric: a core reset clears it, and a link reset, a
credit-link loss or a fabric retrain can lose cells that were counted as sent. After any of them the queue
resynchronizes:

1. The queue holds (it is not picked).
2. It waits until none of its cells has been between the pick and the start of serialization for four core
   cycles in a row, with its link settled.
3. A guard starts and ends at the fourth tick of a free-running 1 µs timer, so it lasts 3 to 4 µs. It covers
   the last cell's serialization (0.26 µs) and flight, the fabric's 1 µs counting delay and one message time.
4. The first good message for the queue that ends after the guard sets sent = received and grant = grant, and
   the queue is released.

The events are a core reset (all queues), a loss of the credit link (all queues), a reset of fabric link n
(its 32 queues), and a starved queue. A queue starves when it has had no credit in hand and no cell between
the pick and the start of serialization over six ticks of a free-running 10 µs timer in a row, so 50 to
60 µs after both became true. This recovers a queue whose credits were used by cells the fabric never
received, when the fabric has no reason to raise its grant. A starved queue is therefore picked again 53 to
64 µs after it ran dry, plus the wait for its next message. The coarse timer keeps the per-queue state at
three bits.

Taking the received count only after the guard matters. A message that the fabric started before the last
cell arrived would miss that cell, and the queue would then hold one credit too many for good. After a core
reset the core no longer knows which queue each cell in flight belongs to, so a link settles only when its
started counters have been still for 64 core cycles with the link up. A link reset leaves the link settled,
because the cell buffer counts every cell it flushes as started. The queues of a link in reset therefore
drain and resynchronize while the link is down, and they are picked again once the link has trained.

Expedited first cells
~~~~~~~~~~~~~~~~~~~~~

The customer's control traffic is fanout one, and its first cell must leave within 2 µs of the packet's
last byte under any load. A copy is marked expedited when it is enqueued if all of these hold:

* the packet's fanout is one,
* the queue is empty,
* the queue has a credit in hand.

Its first cell is picked ahead of every other cell of its link. Its read goes ahead of queued ordinary reads
and writes, and the transmitter sends it from one of the link's four expedite slots at the next slot boundary.
The rules that keep a queue's cells in order are these:

* An expedited first cell may be picked while ordinary cells of its queue are between their pick and the
  start of their serialization. It then carries a barrier that names those cells, and the transmitter sends
  them before it. It may also be picked while an expedited cell of its queue is in flight, because expedited
  cells go through the scheduler, the SRAM controller's expedite FIFO, the expedite slots and the transmitter
  in pick order.
* No ordinary cell of a queue is picked while an expedited cell of that queue is between its pick and its
  start. The two reads travel in separate FIFOs, so the second cell could otherwise be read, sent and even
  retire the copy before the first.

A queue is empty as soon as its last copy's last cell has been picked, while that cell may still wait for the
wire. A copy of an earlier packet that is still in the group splitter counts as in the queue. The barrier keeps an expedited first cell from overtaking that cell, which would corrupt both packets
at the fabric, without holding the pick back until the cell has started.

The scheduler lists each link's ordinary cells between pick and start in pick order, at most four, and the
n-th cell of a link to start in ring order is the n-th it picked. When it commits an expedited pick it
writes the barrier: the link's ordinary started count at which the oldest listed cell starts (base, 8 bits,
the count before that start) and a mask of the listed cells, oldest first, that belong to the pick's queue
(4 bits). Base and mask come from the list of one cycle. The four entries of a link are indexed by the
link's expedite started count modulo 4 at which the expedited cell starts, and a mask of zero is no barrier.
An entry is rewritten only after its cell has started, because at most three expedited cells are in flight,
and it has no reset, because cells committed before a core reset still leave after it.

The cell buffer keeps the ring position of its ordinary cells as an 8-bit count, the one it reports as
ordinary_started, and a sent flag per ordinary slot. A barrier cell has started once ring order has passed
it or it has been sent out of ring order. Positions are compared modulo 256 and only within the eight
slots ahead of ring order. While the oldest committed expedited cell has a barrier cell that has not
started, that expedited cell is not offered to the transmitter, and the oldest such barrier cell is offered
as the next ordinary cell as soon as it is committed, out of ring order if need be. Until it is committed,
the ring's next ordinary cell is offered, which costs the run nothing, because the held expedited cell
could not use the slot either. Otherwise the ordinary ring is sent in order. Every barrier cell of one queue
leaves in order, since the oldest goes first, and cells of other queues keep their ring order. When ring
order reaches a cell that was sent out of order it steps over it, one cell per fabric cycle, and only then
counts it in ordinary_started and releases its slot, so the started count and the scheduler's list stay in
step. The step takes no slot. The link's room, and the queue's in-flight flag that a flush walk, a link
reset cut and a resynchronization drain wait for, therefore come back only when ring order catches up,
which under a run can take microseconds.

A core reset's SRAM flush can drop the read of a barrier cell, whose position then never fills with the
cell named. The SRAM controller therefore toggles a flag once the flush has drained, after the last commit
of the old epoch, and the flag reaches each cell buffer through two flip-flops and two more, behind that
commit's pointer. For the expedited cells committed by then, positions that were not committed are taken as
started. Those cells leave before the link settles again, so the scheduler, which follows the started
counts until it settles, has seen them when it picks again. The reads that an SRAM reset loses, and reads
of picks that the core made in the few cycles before its own reset follows, shift the ring against the
scheduler's list until that flush, and a barrier can name the wrong cell in that time.

The copy-lifecycle model checks these rules. Its barrier travels with the expedited cell, and a cell sent
out of ring order stays in the scheduler's list, where a later barrier can name it, until ring order reaches
it. No cell reaches the fabric ahead of an older cell of its queue and no run deadlocks, and the runs reach
an expedited pick with a barrier, a barrier of two cells of one queue, a barrier that names a cell already
sent, and a barrier cell sent out of ring order. The model fails at once if the barrier is left out, if the
youngest barrier cell goes first, if the barrier names only the newest listed cell of its queue, or if the
list drops a cell at its read. Its core reset lets the reads already in the SRAM pipeline commit, drops the
others and takes the uncommitted positions as started once the pipeline has drained, and the runs reach an
expedited cell whose barrier cell commits after the reset. It fails if the barriers clear at the reset, if
they are never voided, if the flush also voids committed positions, or if the void is taken before the
pipeline has drained. The model has no time, and its link settles after a core reset once the flush has
drained and nothing is left to send. It has no link pause either (Runs of fanout-one packets): its links
may pick ordinary cells at any time, so its runs include every order that the pause allows.

Up to three expedited cells per link may be between their pick and their start. A place frees when the
scheduler sees a start, and the next expedited cell then reaches the buffer about 0.51 µs later at most (the
start seen after 0.11 µs, the pick after up to 0.16 µs, the read request 0.04 µs later and the expedited read
with its crossings about 0.2 µs). The two cells already in flight fill the next two slots (0.51 µs), so three
places keep the link sending one expedited cell every slot. The fourth slot holds the cell on the wire.

Expedited heads of a link are picked in the order in which their queues' head copies were loaded, which is
the order in which the packets were enqueued. The scheduler keeps that order in a FIFO of queue numbers per
link and picks the oldest head whenever it can be picked. While the oldest waits for its credit or a
hold, the other expedited heads are picked in round-robin order. An entry whose queue is
no longer expedited is dropped when it reaches the front. A head picked in round-robin order leaves its entry
behind, and if its queue is loaded again before that entry reaches the front, the entry stands for the new
head, which can then be picked ahead of heads loaded before it. A FIFO holds 32 entries besides the front
one, and an arrival that finds it full is picked in round-robin order only. The queue manager loads at most
one head per cycle, and the FIFO takes at most one arrival per link and cycle.

A run of 40-byte expedited packets can take 91% of a link's slots. The link picks no ordinary cell while
the run lasts (Runs of fanout-one packets), and the cells it had listed share the free slots. No expedited
cell waits for them at the pick, so this slows the ordinary cells and nothing else.

The queue manager must not hold an expedited copy behind the wake-ups of other queues. A copy enqueued into an
empty queue wakes the dequeue side, which loads the copy's cursor (a pool read and a descriptor body read,
and the first page's link for a longer packet),
and picks normally wait while any load result or wake-up waits. A 40-byte packet to 22 empty queues thus kept
an expedited pick waiting 0.67 µs in the full_latency run (95160ed, run record full-latency). The wake-up of
an expedited copy therefore goes into a queue of its own that is served before the ordinary wake-ups, and
picks are not held while an expedited head copy can be picked, that is while its queue has a credit in hand
and its link is up. A head that still waits for a credit or for its link leaves the loads and wake-ups their
turn, because that wait can last a microsecond and more. The ordinary wake-up queue holds 64, so the wake-ups of a large fanout do not hold back the
enqueues behind them either, and ordinary wake-ups stop at 7 outstanding loads, which leaves the load room
that a pick needs.

The splitter must not hold an expedited copy behind the copies of a large fanout either. It enqueues one
copy per core cycle, and a packet of fanout 32 keeps it busy for 41 cycles or more (its INIT, 32 enqueues,
the last answers and, if any copy was refused, the SUBTRACT), while a 64-byte frame takes only 36 cycles on
the ingress link. A run of such packets used to fill the packet writer's commit queue (8 packets) and then
the ingress FIFO, which cut frames, and a probe waited behind the copies of up to 11 packets. In the first
full_latency_backlog run only 224 of 1,109 probes arrived within the 5 µs probe period, none of them within
2 µs (run record full-latency-backlog).

The splitter therefore looks each committed packet up in a front stage of its own, in commit order, and
decides on it in the last of the six cycles that the lookup takes:

* A packet of one copy passes when neither the packet being split nor any packet waiting behind it still
  has a copy for its queue. An issue stage sends its INIT, which goes first on the count port, and then its
  enqueue, which goes first on the enqueue port. The packet being split pauses while that INIT is on its
  way, so that the queue manager's request FIFO drains ahead of the copy.
* A packet with an empty or unreadable bitmap gets INIT 0 and is counted in DROP_FANOUT_ZERO, as before.
* Any other packet waits behind the packet being split, in commit order. If twelve are already waiting, it
  is refused whole: the splitter sends INIT 0, which frees its pages and descriptor at once, and reports the
  refusal on its event_backlog_refused output. FRAMES_GOOD counts the packet, DROP_BACKLOG counts the
  refusal, and neither COPIES_ENQUEUED nor COPIES_REFUSED counts its copies.

The splitter thus holds at most 13 packets (416 copies) besides the one in its front stage, and the
writer and the ingress FIFO never back up behind it. The number of places is set by the traffic of the
rate target, which must lose nothing. A packet's time in the splitter is its INIT (2 cycles), one cycle
per copy and about 5 cycles for the last answers while the queue manager keeps up. After a large fanout
into empty queues the queue manager's request FIFO fills, and then a packet takes longer: in the release
full_rate run a packet of fanout 31 took 84 cycles to enqueue its copies and 43 more for their answers
(run record full-rate-backlog). With three places that run refused 6 of its 102,796 packets whole.
``scripts/splitter_backlog.py`` replays the full_rate mix through a splitter that always takes that long
for a fanout of 16 or more (2.7 cycles a copy and 47 a packet) and one cycle a copy and 8 a packet below
that. Over 3 million packets it refuses 2,831 with three places, 13 with six and none with eight, and
with any number of places at most eight wait. We give it twelve places, half as many again as that
pessimistic replay needs, for about 640 flip-flops. The refusal stays for traffic that overloads the
splitter for longer, such as back-to-back 64-byte packets of fanout 32.

Passing keeps every queue in order, because a copy never
passes a packet that still has a copy for its queue. The front stage finds that conflict a cycle before it
decides, and since the held packets' copies can only leave meanwhile, it errs only towards holding a copy
back. A single copy that finds its queue in a held packet waits like a large fanout, and since its queue is
then not empty it is enqueued as an ordinary copy. Answers from the queue manager come back in enqueue
order, so the splitter tells a passing copy's answer from those of the packet being split by the number of
enqueues ahead of it. Two passing copies can be in flight, each with its own SUBTRACT 1 if its queue
refuses it, so a passing copy never waits for the answer to the one before it.

Under load, the following can still stand in front of an expedited copy in the splitter, the queue manager
and the scheduler. A core cycle is 11.1 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - In front of the expedited copy
     - At most
     - Cost
   * - lookup of the packet committed before it
     - 1, because the writer offers the next commit at least 3 cycles after the splitter takes one
     - 6 cycles less those 3: 3 cycles
   * - requests on the count port ahead of its INIT
     - 1, and one decrement that the count pipeline prefers
     - 3 cycles
   * - copies of the packet being split in the queue manager's request FIFO and its head register
     - 3, of 5 places, because the packet paused for at least two cycles before the copy's enqueue
     - 3 cycles
   * - ordinary wake-up already taken from its queue
     - 1
     - one cycle of the dequeue engine
   * - loads ahead of its own, up to its body read
     - 15 (11 counted, 4 chosen before it and not yet counted)
     - one body read each, and the descriptor manager takes one at least every second cycle: 30 cycles
   * - load results ahead of its own
     - 15
     - one cycle each, overlapped with the body reads but for the last: 1 cycle
   * - ordinary picks committed ahead of it in the scheduler
     - 5 (the pick offered, the one behind it, its link's candidate, one candidate of each other link)
     - one cycle each, plus up to 4 cycles before its link can load a new candidate: 9 cycles

The splitter's part is 9 cycles (0.10 µs) and the rest 41 cycles (0.46 µs), whatever the fanout and rate
of the traffic ahead. The splitter's unit test measures the first item: a copy offered one cycle after
another packet was taken is enqueued 11 cycles after its offer, whatever that packet's outcome, against 7
cycles on an idle splitter, so one offered three cycles after waits 2 cycles, one less than the table
allows. The count pipeline alternates between count requests and decrements, so a request waits at most one
cycle there, and the request ahead of the INIT fires within two. A passing copy waits for neither the issue
stage nor a free record of copies in flight. The issue stage is done with the packet before within 5 cycles
of that packet's decision, which came at least 6 cycles earlier. Two records cover any two packets committed
in a row, because frames end at least 27 cycles apart (a 40-byte frame and its gap) and the time from a
frame's end to its commit varies by at most the 23 cycles allowed for the last SRAM write and its count, so
the packet before those two was committed at least 31 cycles earlier and its answer is back.

The budget runs from the packet's last payload byte to the first bit of its first cell. The frame's CRC
follows that byte, so the frame ends two word cycles (0.02 µs) after it. Into a queue that has none of its
cells between pick and start when the copy is loaded, the worst case adds up as follows.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step, idle queue
     - Time
   * - CRC words after the last payload byte
     - 0.02 µs
   * - CRC check and ingress FIFO
     - 0.15 µs
   * - last SRAM write and its count
     - 0.25 µs
   * - commit, split, enqueue, body read and read request
     - 0.44 µs
   * - expedited read
     - 0.15 µs
   * - wait for the slot boundary (one cell time, the seven words from the choice at word 25 to the slot,
       and the crossing of the commit)
     - up to 0.34 µs
   * - serializer
     - 0.05 µs
   * - on an idle engine
     - 1.40 µs
   * - waits under load in the splitter, and in the queue manager and scheduler (table above)
     - 0.10 and 0.46 µs
   * - worst case
     - 1.96 µs

When the previous copy's last cell (the previous cell) was picked before the packet's last byte and still
waits for the wire, the copy is picked with a barrier as soon as its own steps end, and its read overlaps the
previous cell's wait. With no other expedited cell on the link, the previous cell starts in ring order within
1.02 µs of its pick (three ordinary cells listed ahead of it and the cell on the wire, which is what link room
is sized for), so within 1.02 µs of the packet's last byte. If the previous cell has not started when the
copy's cell is the oldest expedited cell at a choice, the barrier sends the previous cell at that choice and
the copy's cell at the next. That choice came before the previous cell's start in ring order, so the copy is
chosen within 1.28 µs of the byte, or at its own choice if the previous cell had started, and either way
leaves within the 1.40 µs and 1.96 µs of the table above.

A previous cell picked after the packet's last byte leaves the queue not empty at that byte, and the budget
does not apply. The copy is then ordinary if its enqueue still finds the queue holding the previous copy.

Runs of fanout-one packets
~~~~~~~~~~~~~~~~~~~~~~~~~~

Back-to-back fanout-one packets into empty queues of one link give that link a run of expedited cells. A
frame takes at least 0.28 µs on the ingress link (a 40-byte frame of 26 words and two IDLE words), more than
the 0.256 µs of a slot, so the link can send such a run as fast as it arrives. Let packet i of the run end at
t(i) and let its cell be ready for the transmitter's choice at most R after that, where R is 1.57 µs (the
worst case above less the wait for the slot boundary and the serializer). The link sends expedited cells in
pick order, one per slot, and picks them in arrival order, so cell i is chosen at c(i) ≤ max(t(i) + R +
0.256 µs, c(i − 1) + 0.256 µs). Since t(i − 1) ≤ t(i) − 0.28 µs, induction gives c(i) ≤ t(i) + R + 0.256 µs,
the bound of a single packet, and every packet of a run meets the same 1.96 µs. The three places do not
bind either, because a cell waiting for a place reaches the buffer at most 0.51 µs after the start that
frees it, while the two cells ahead of it take the next two slots.

A run can come back to a queue whose previous cell, an expedited cell of the same run, still waits. The copy
is then picked at once and follows that cell through the expedite path, so it is a packet of the run like any
other.

The run starves the link's ordinary cells, so a previous cell that is ordinary (a copy of a larger fanout,
say) can wait behind the run for as long as the run lasts. A copy into such a queue is a packet of the run
with a barrier. When it is the oldest expedited cell, the previous cell goes in the slot that the copy would
have taken, and the copy goes in the next. If the previous cell started earlier, in a slot that the run
left free, nothing is added. The link's other ordinary cells are never sent ahead of the run, however many
are listed.

Each barrier cell sent in place of a cell of the run adds 0.256 µs to that cell and to the cells behind it,
and the run wins back only 0.024 µs with every packet after it (0.28 µs a frame against 0.256 µs a slot).
If the link went on picking ordinary cells during a run, every barrier cell sent would free a place for
another, and a run whose packets each found one ordinary cell of their queue listed would need two slots a
packet. So the link is paused for its fanout-one packets. From the group splitter's decision to pass a
fanout-one packet, its link picks no ordinary cell until the queue manager has answered that the copy is
ordinary or refused, or, for an expedited copy, until its cell has started. The link's expedited cells
between pick and start hold the pause as well. If the answer or the pick has not come 192 core cycles
(2.13 µs) after the link's last decision or expedited answer, the pause ends anyway, so that a copy which
cannot be picked soon (its queue flushed or held, or its link down or not settled) cannot stop the link for
long. The budget does not apply to such a copy, and the waits measured below are shorter.

The ordinary cells listed when a pause begins go in the slots that the run leaves free, or as barrier cells.
A copy of a larger fanout enqueued during the pause is picked after it, so a fanout-one copy into the same
queue that follows it finds the queue not empty and is ordinary. It then waits for the run behind that copy,
as the budget allows (Expedited first cells). A fanout-one packet whose copy is ordinary pauses the link
only until the queue manager's answer, 6 core cycles later on an idle engine (fanout_one_latency) and up to
56 in full_rate (commit 858c031). A stream of such packets into one queue therefore still leaves the link
most cycles to pick its cells (fanout_one_stream).

The bound follows by counting choices. Let a pause stop ordinary picks from cycle S, without a break until
the cell of run packet i is chosen at c(i), and let f be the first packet of the run decided in that pause.
Every choice from S on sends one of at most four ordinary cells listed at S, a cell of a packet decided at or
after S, or nothing. If every choice up to c(i) sends a cell, cell i goes at the latest at choice 5 + i − f
after S, so c(i) ≤ S + 0.256 µs × (5 + i − f), and with t(i) ≥ t(f) + 0.28 µs × (i − f) this gives c(i) ≤
t(i) + D + 1.28 µs, where D is the time from t(f) to S. If some choice sends nothing, the listed cells have all
been sent by then (the reads below), and no new one can be picked, so after the last such choice only cells
of the run go, and the induction above gives c(i) ≤ t(i) + R + 0.256 µs. D is at most 0.54 µs: the CRC words,
the CRC check and ingress FIFO, and the last SRAM write and its count (0.42 µs, budget table above), then
2 cycles to the commit, 3 for the lookup of the packet committed before, 5 for the splitter's lookup and
decision and one to the scheduler, which stops the candidate's load in the cycle the decision arrives. A cell
of the run is therefore chosen within 1.82 µs of its last byte and leaves within 1.93 µs, under any load and
however many barrier cells go ahead of it, and the single packet's 1.96 µs stays the larger bound. On an
idle engine the decision reached the scheduler 0.32 to 0.33 µs after the last byte (fanout_one_latency).

The 192 cycles must cover the way from the decision to the answer, and from an expedited answer to the
pick. On an idle engine the answer came 6 core cycles after the decision and the expedited pick 34 to 35
cycles after it (fanout_one_latency, fanout_one_run and fanout_one_ordinary_ahead). The waits of the table
above add at most 6 cycles to the answer (the count port and the queue manager's request FIFO) and 41 more
to the pick, 82 cycles from the decision in all. In full_rate on commit 858c031 the answer took up to 56
cycles and the pick up to 84, so the table misses a wait before the answer, and the limit is set at more
than twice the largest wait seen. The top-level testbench checks at every expedited pick of every case and
full-length run that the link has been paused without a break since the copy's decision, unless the link was
down, not settled or held, or the queue held or without a credit in hand, in that time.

The derivation leaves out these things:

* The reads of the link's ordinary cells. The previous cell's 1.02 µs and the count above assume that the
  SRAM controller reads a listed cell before ring order or a barrier offers it, as link room is sized for.
  A barrier cell that is not yet in the buffer when its copy is the oldest expedited cell holds the copy
  until it is.
* The 0.44 µs and 0.34 µs steps come from earlier measurements, not from a count of cycles.
* The wait before the queue manager's answer that full_rate showed (up to 56 core cycles where the table of
  waits gives 6) is not traced. R, which the single packet's bound and the second case of the count use,
  rests on the table. In that run the expedited pick came up to 84 cycles after the decision, 2 more than
  the table's 82, which would take the single packet's worst case from 1.96 to 1.98 µs if both met.

SRAM controller
---------------

The packet buffer is two 1M × 36 pipelined ZBT SRAMs on a shared address, giving 72 bits a word (64 data, 8
check) at 150 MHz. A ZBT part has no dead cycles of its own between reads and writes. The controller leaves
one idle bus cycle at each turn between reads and writes, in both directions, so that the FPGA and the SRAM
never drive the data pins together. It serves reads a whole cell
at a time and writes in batches, and an expedited read goes ahead at the next batch boundary. Writes are
counted, and the packet writer commits a packet only when the count has passed its last write, so a read can
never overtake the writes of its packet.

Rates
-----

The ingress link carries 1.6 Gb/s, each copy costs whole 64-byte cells on the fabric, and each packet costs
its writes plus one read per word of every copy in the SRAM. At a mean fanout of three with destinations
spread evenly over the links, the table gives the load.

.. include:: rates_table.rst

The requirement's 5.5 Gb/s on the fabric (69%) assumes full cells. At 1,500 bytes the frame format gives
5.47 Gb/s (68.4%), and at 9,216 bytes 5.49 Gb/s. Its 6.4 Gb/s of memory traffic matches 99 M words/s at
1,500 bytes, 66.1% of the SRAM's 150 M words/s, so the controller needs at least 66.1% efficiency there and
is built for 70%.

Packets of 57 to 60 bytes need two cells each, and at fanout three they need more than the fabric's 8 Gb/s
(8.30 Gb/s at 57 and 58 bytes, 8.08 at 59 and 60). Those lengths cannot be sustained at 1.6 Gb/s and fanout
three. The queues then fill, copies are refused and counted (COPIES_REFUSED), and once pages or descriptors
run out the packet writer drops whole packets at the ingress and counts them (DROP_NO_PAGE,
DROP_NO_DESCRIPTOR). At 61 bytes the fabric runs at 98.5%, which link room of four cells can carry.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Budget
     - Limit
     - How it is met
   * - Fanout-one first cell, empty queue, credit in hand, any class, any load
     - 2 µs from the packet's last byte (its last payload byte) to the cell's first bit
     - 1.40 µs at worst on an idle engine and 1.96 µs under load, the same when the queue's previous cell
       still waits for the wire (Expedited first cells), and the same 1.96 µs for every packet of a run into
       empty queues of one link, under any load and whatever barrier cells go ahead of it, because the link
       picks no ordinary cell while it is paused for the run (Runs of fanout-one packets)
   * - Resume after the ingress or credit clock returns
     - 100 µs
     - 10 µs of clock check, then training (ingress) or alignment and a full refresh (credit), within 60 µs
   * - Resume after an ingress lane slip, clock running
     - 100 µs
     - the first delimiter found after the frame in flight, or after the false frame that a slipped length
       field makes, at most 92.3 µs after the last slip (Resets and loss of a clock)
   * - SRAM efficiency on the mix
     - at least 70%
     - cell reads and write batches, one idle cycle per turnaround
   * - Link room
     - four cells
     - covers the 0.4 µs pick-to-buffer loop

Resets and loss of a clock
--------------------------

Each clock domain has its own reset, asserted asynchronously and released synchronously. The host holds any
domain in reset through the CONTROL register, and the clock monitors hold the ingress and credit domains in
reset while their clocks are absent. No port accepts a transfer while the logic behind it is in reset.

A reset of one domain never clears state of a crossing that another domain still uses. The FIFOs keep both
pointers through a reset. A reader in reset flushes by taking the writer's pointer, and the writer holds off
meanwhile. A writer in reset stops the reader, which takes the writer's pointer and confirms, and the writer
runs again only on that confirmation, so no entry written before the reset is ever presented again. Register
and control handshakes take the other side's level when their own side leaves reset, so a reset neither makes
nor loses a transfer. A pointer, count or handshake level that lives through a reset takes its own domain's
reset through two flip-flops of its clock, so a reset that asserts between two edges never steps part of it.

.. list-table::
   :header-rows: 1

   * - Domain reset alone
     - Effect
   * - Management
     - SPI and the register bridges restart; configuration held in the core is kept
   * - Core
     - every queued copy is dropped, the free lists restart, the SRAM controller is flushed, every queue
       resynchronizes its credits; the group table and configuration registers are kept
   * - SRAM
     - requests in flight are lost, so the controller asks for a core reset, which follows
   * - Ingress
     - the partial frame is dropped and its pages are returned
   * - Credit
     - every queue holds and resynchronizes
   * - Fabric link n
     - cells in its buffer are lost, each of its queues whose head copy has had cells picked ends that copy
       (below), its room comes back, its queues resynchronize and they are picked again once the link has
       trained

A fabric link reset flushes the link's cell buffer, and a flushed cell can belong to a copy that is still
queued, not only to one whose last cell was picked. That copy cannot go on from its next cell, because the far
end would join the cells of two copies into one packet, and the sequence numbers would show no gap, since the
resynchronization takes the sent count from the fabric's received count. The queue manager therefore ends
every head copy of the link's 32 queues whose cursor has passed its first cell (an expedited first cell
included), as it ends a copy cut at a bad page link: it returns the copy's reference on its release port,
frees its entry, moves the head on and counts COPIES_TRUNCATED. The queue's next cell is then a first cell,
which tells the far end that the cut copy has ended. A copy all of whose cells were picked before the reset
has left its queue and may be lost whole. From the core cycle in which the queue manager sees the link go
down, its queues are not offered to the scheduler until their cuts are done. Each cut waits 8 core cycles for
the picks that the scheduler had chosen, then until queue_clear is high and no pick or page-link read of the
queue is in flight, so no cell of the cut copy starts after the cut. This relies on the reset outlasting the
reads of the cells picked before it. A reset through CONTROL lasts at least one SPI write (5.6 µs), against
about 0.4 µs from a pick to the cell buffer (Link room), and the link then trains for 16.4 µs before it takes
a cell. The copy-lifecycle model checks that the fabric never receives a cell of a copy after cells of it were
lost in a link reset. It fails at once if the cut is left out or if the queue can be picked before its cut,
and with an early free, as for the flush, if the cut does not wait for the reads of its queue.

After a core reset the core asks the SRAM controller to flush. The controller discards every queued request,
lets its pipeline empty, moves to the next of four epochs and acknowledges. The core allocates nothing before
the acknowledge and discards every completion that carries an older epoch, so an old read can never free pages
that are being allocated again.

The management domain watches the ingress and credit word clocks. A clock absent for 1 µs is a loss. The
domain is then held in reset until its clock has run for 10 µs within 90 to 110 MHz. The core aborts a frame
in progress when the ingress FIFO's writer enters reset and returns the frame's pages.

A link can also lose its framing while its clock runs. The credit receiver realigns after eight bad
messages in a row or 2 µs without a good one, and that counts as a credit-link loss.

On the ingress link the usual cause is a slip, in which one lane or all four gain or lose a bit or two (a
sample point that crosses a bit edge, or a gearbox that loses an edge-clock cycle). The receiver follows any
slip that leaves the lanes' delimiters within 20 bits of each other, with no training and no help from the
packet processor (Ingress frame). The frame in flight is lost. The deframer counts it out by its length and
ends it with a bad CRC, or at header word 1 with a length error, so the core drops it, returns its pages and
counts it in DROP_CRC or DROP_LENGTH. The first word after it at the old delays is a framing error, and the
next delimiter starts a trial frame on the new delays. Every frame whose delimiter ends after the deframer
has left the frame in flight is received, provided its payload holds no delimiter.

.. list-table::
   :header-rows: 1

   * - Where the last slip falls
     - Frames lost
     - Traffic resumes, at most
   * - A gap, before its delimiter begins
     - none
     - at that delimiter
   * - The delimiter or any later part of a frame, the length field left unchanged or made illegal
     - that frame
     - 46.2 µs after the slip
   * - Header word 1, leaving a wrong length of 40 to 9,216 bytes
     - that frame and every frame whose delimiter ends before the deframer leaves the false frame
     - 92.3 µs after the slip

The longest frame is 4,614 words (SOF pair, header, 4,608 payload words, CRC), 46.14 µs at 10 ns a word. A
slip in the payload leaves at most 4,610 words of the frame, and the delimiter behind it ends four words
later, so the next frame's HEAD entry is written about 4,616 words (46.2 µs) after the slip. A slip in header
word 1 can make the length anything, 9,216 bytes included. The deframer may then spend 4,610 words in a false
frame, and a real frame of the longest length can have started just before it leaves. The next delimiter then
ends 4,616 words after that frame's own, and the HEAD entry of the frame behind it is written 9,228 words
(92.3 µs) after the slip, inside the 100 µs budget with 7.7 µs to spare. That frame is a trial frame, so its
END follows two words after its CRC. A second slip before the receiver has locked again starts the count
afresh, because the frame it hits may be the one the receiver would have locked on. With the shortest frames
(40 bytes, 28 words with the gap) a slip outside header word 1 loses one or two frames and traffic resumes
within 0.6 µs. A false length can still hold the deframer for up to 4,610 words, which at 40 bytes is about
165 frames lost, and traffic then resumes within 46.5 µs.

While searching, the receiver looks through payload, which can hold anything. Random payload gives a false
delimiter with a chance of about 4 × 4 × 2^-16 × (24 × 2^-16)^3 = 1.2 × 10^-14 a word. A false delimiter
starts a trial frame, which the next real delimiter ends and which is never delivered, because it would need
a good CRC and two IDLE words after it. Payload that carries a delimiter does the same on purpose, so after a
loss of framing the first frame without a delimiter in its payload locks the receiver. A stream in which every
payload carries one keeps a searching receiver from locking, and a payload that carries a whole frame of
this format, CRC and two IDLE words included, is delivered as a packet if the search meets it. The format
cannot rule either out without scrambling or escaping the payload, which the packet processor does not do.
Neither can happen while the receiver is locked, because the search is then ignored inside frames.

A bad CRC in a frame started while locked means bit errors, which new delays cannot mend, so the frame is
dropped and counted in DROP_CRC and the receiver stays locked. A bit error in a word outside a frame is a
framing error. It counts in INGRESS_REALIGNS and makes the next frame a trial frame, which is still received.
A frame that the packet processor sends with an illegal length does the same, because the deframer reads its
payload as words outside a frame.

STATUS bit 0 shows the receiver locked. It falls on a framing error or a retrain, which raises interrupt bit
1. Lanes that a slip leaves more than 20 bits apart never give a delimiter, so the receiver stays searching
with STATUS bit 0 low until the packet processor restarts its link.

When the packet processor restarts its link with the clock running, the receiver sees the training sequence,
in which each lane's nibble is the complement of its nibble four words earlier, whatever the bit offset and
delay of the lane. A lane whose sample point sits on the edge of its eye can break that pattern, but only in
one word in four, because only the bits at the two transitions of each 32-bit period are in doubt. After 64
words in a row in which no lane has broken the pattern in two words running (0.64 µs), the receiver ends any
frame in progress with END truncated (DROP_TRUNCATED), saves its DELAYF taps, counts the event in
INGRESS_RETRAINS and trains. When training has finished the receiver is locked on the delays training found.
Training is given up as soon as the sequence stops, which is when some lane has broken the pattern in eight
words in a row. On giving up, the receiver loads the saved taps again, which takes at most 270 word cycles,
and searches. A new retrain can start only after the sequence has stopped, so a sequence that outlasts
training does not start another, while a restart that follows soon after is seen.

Payload that mimics the training sequence for 64 words or more therefore costs its own frame, the frames whose
delimiters pass during the eight words and the reload that follow it (2.8 µs), and at worst one longest frame
whose delimiter passed in that time. Traffic resumes within 2.8 + 46.2 = 49 µs of the end of the mimicking
payload, and no such payload can stop the link for longer.

An ingress reset, or a loss and return of the ingress clock, clears neither the DELAYF taps nor the lane
delays. The receiver then searches with the taps it had, and trains when the packet processor sends its
training sequence. A host ingress reset in mid-traffic therefore recovers at the next delimiter without the
packet processor. At configuration the taps are zero, and the first training sequence sets them.
