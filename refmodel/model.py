# Reference model of the multicast replication engine

import heapq

from . import formats as f
from .stimulus import parse_stimulus


class ScenarioError(Exception):
    pass


# Timing bounds in ns.  The model never knows the exact time of an internal event.
# It knows a lower bound of the simulation time (frames take exactly their words,
# an SPI transaction at least its bits at 10 MHz, a drain at least 5 us) and it
# treats every outcome that could fall either side of one of these bounds as open.
WORD_NS = 10
SPI_WRITE_NS = 5600
SPI_READ_NS = 6400
INJECT_CLEAR_NS = 1000       # ECC_INJECT reads disarmed this long after the write that took the flip
BACKGROUND_LANDED_NS = 20000  # a background write has landed this long after it starts (one before it too)
DRAIN_QUIET_NS = 5000
CELL_NS = 256
CREDIT_MESSAGE_NS = 120
CREDIT_LOSS_NS = 3000        # loss declared 2 us after the last good message
CREDIT_REFRESH_NS = 17000    # a new window reaches the engine within one refresh
CREDIT_RECOVERY_NS = 40000   # clock check, alignment, refresh and resync guard
WINDOW_CLOSE_NS = 20000      # a window of zero stops a queue within one refresh
INGRESS_RECOVERY_NS = 60000  # clock check and training after the clock returns
INGRESS_TRAIN_NS = 40000     # shortest training sequence that aligns the receiver
SLIP_RECOVERY_NS = 92300     # frames whose delimiter ends this soon after a slip may be lost
SLIP_MARGIN_NS = 1000        # a frame that ends this soon before a slip is still in the receiver
SLIP_LIMIT = 8               # bits a lane may slip in all
FABRIC_RECOVERY_NS = 40000   # 64 training slots, then resync of the link's queues
CORE_RECOVERY_NS = 40000     # SRAM flush, then resync of every queue
CORE_ACCEPT_NS = 10000       # frames this soon after a core reset may be dropped
FLIP_SETTLE_NS = 3000        # a frame's last SRAM write is done this long after it
LINK_SETTLE_NS = 2000        # a fanout-zero frame's pages are back on the free list
DRAIN_WINDOW = 128           # smallest window with which a drain empties a queue
REALIGN_MAX = 3              # realign counts that one loss event may add
DEPARTURE_MARGIN_NS = 5000   # last-cell pick to its log line, plus commit and split after a frame
DEPARTURE_DRIFT = 1e-4       # the frame-time lower bound may fall behind by this fraction
SYNC_NS = 1000               # and by this much more, where a stream follows the model's time
PAYLOAD_KEY = 64             # leading payload bytes that tell copies of one queue apart
REUSE_PAGES = 1024           # freed pages are handed out again only while the FIFO holds this many
FLUSH_SETTLE_NS = 10000      # a queue flush has ended this long after the write that started it
POP_SETTLE_NS = 1000         # counts of a flipped free-structure word are in the registers this long after its pop
CORE_CYCLE_NS = 1000 / 90
SPLIT_COPY_CYCLES = 1.1      # the splitter's cycles per copy, stalls included
SPLIT_PACKET_CYCLES = 12     # and per packet: its INIT, the last answers and the SUBTRACT
SPLIT_SKEW_NS = 300          # spread of the time from a frame's end to the splitter's decision on it
SPLIT_HELD = 13              # packets the splitter holds that a frame cannot pass: one split, twelve waiting
SPLIT_WAIT_SCALE = 3         # a packet's wait in the splitter, as a multiple of its wait in the model's splitter
THRESHOLD_SETTLE_NS = 1000   # a posted write has taken effect this long after its transaction (350 ns and four core cycles)
ADMISSION_LATE_NS = 20000    # a frame's copies are decided by this long after its end, twelve packets of fanout 32 ahead
THRESHOLD_RESET = 0x7FFF
CLASSES = 4

REGISTERS = {
    "ID": 0x0000, "VERSION": 0x0001, "STATUS": 0x0002, "CONTROL": 0x0003,
    "INTERRUPT_STATUS": 0x0004, "INTERRUPT_ENABLE": 0x0005, "ECC_INJECT": 0x0008,
    "GROUP_INDEX": 0x0100, "GROUP_BITMAP": 0x0101, "GROUP_COMMAND": 0x0102,
    "WEIGHTS": 0x0104, "QUEUE_RESERVE": 0x0105, "QUEUE_LIMIT": 0x0106,
    "FREE_PAGES": 0x0108, "FREE_DESCRIPTORS": 0x0109, "QUARANTINED": 0x010A,
    "POOL_FREE": 0x010B, "QUEUE_FLUSH": 0x0107,
    "FROZEN_QUEUES_0": 0x010C, "FROZEN_QUEUES_1": 0x010D, "FROZEN_QUEUES_2": 0x010E, "FROZEN_QUEUES_3": 0x010F,
    "FRAMES_GOOD": 0x0110, "DROP_CRC": 0x0111, "DROP_LENGTH": 0x0112,
    "DROP_TRUNCATED": 0x0113, "DROP_PARITY": 0x0114, "DROP_NO_PAGE": 0x0115,
    "DROP_NO_DESCRIPTOR": 0x0116, "DROP_FANOUT_ZERO": 0x0117, "COPIES_ENQUEUED": 0x0118,
    "COPIES_REFUSED": 0x0119, "COPIES_COMPLETED": 0x011A, "CELLS_PICKED": 0x011B,
    "ECC_CORRECTED": 0x011C, "ECC_UNCORRECTABLE": 0x011D, "CREDIT_GOOD": 0x011E,
    "CREDIT_BAD": 0x011F, "RESYNCS": 0x0120, "STALE_COMPLETIONS": 0x0121,
    "COUNT_UNDERFLOWS": 0x0122, "LOST_PAGES": 0x0123, "QUEUES_FROZEN": 0x0124, "COPIES_SKIPPED": 0x0125,
    "COPIES_FLUSHED": 0x0126, "COPIES_UNREACHED": 0x0127, "LOST_POOL_ENTRIES": 0x0128,
    "COPIES_TRUNCATED": 0x0129, "DROP_BACKLOG": 0x012A,
    "DROP_THRESHOLD_0": 0x0130, "DROP_THRESHOLD_1": 0x0131, "DROP_THRESHOLD_2": 0x0132,
    "DROP_THRESHOLD_3": 0x0133, "THRESHOLD_DROPS_0": 0x0134, "THRESHOLD_DROPS_1": 0x0135,
    "THRESHOLD_DROPS_2": 0x0136, "THRESHOLD_DROPS_3": 0x0137,
    "SRAM_CORRECTED": 0x0200, "SRAM_UNCORRECTABLE": 0x0201, "SRAM_WORDS_WRITTEN": 0x0202,
    "SRAM_WORDS_READ": 0x0203, "SRAM_TURNAROUNDS": 0x0204, "SRAM_CYCLES_BUSY": 0x0205,
    "LINK_CELLS_SENT0": 0x0300, "LINK_CELLS_SENT1": 0x0301, "LINK_CELLS_SENT2": 0x0302,
    "LINK_CELLS_SENT3": 0x0303, "INGRESS_REALIGNS": 0x0308, "CREDIT_REALIGNS": 0x0309,
    "INGRESS_RETRAINS": 0x030A,
}
NAMES = {address: name for name, address in REGISTERS.items()}
QUEUE_COUNTERS = 0x0400
for _queue in range(f.QUEUE_COUNT):
    for _k, _suffix in enumerate(("ENQUEUED", "REFUSED", "PICKED")):
        NAMES[QUEUE_COUNTERS + 4 * _queue + _k] = "QUEUE%d_%s" % (_queue, _suffix)

R = REGISTERS
ID_VALUE = 0x4D435245
VERSION_VALUE = 0x00010000
UNMAPPED = 0xDEADBEEF
COUNTERS = {address for address in NAMES if 0x0110 <= address <= 0x012A or 0x0134 <= address <= 0x0137
            or 0x0200 <= address <= 0x0205 or 0x0300 <= address <= 0x030A
            or address >= QUEUE_COUNTERS}
# counters that free-running traffic outside the scenario's control moves
STREAMING = {R["CREDIT_GOOD"], R["RESYNCS"], R["SRAM_TURNAROUNDS"], R["SRAM_CYCLES_BUSY"]}
SRAM_COUNTERS = {R["SRAM_CORRECTED"], R["SRAM_UNCORRECTABLE"], R["SRAM_WORDS_WRITTEN"],
                 R["SRAM_WORDS_READ"], R["SRAM_TURNAROUNDS"], R["SRAM_CYCLES_BUSY"]}
CONTROL_BITS = {"core": 0, "sram": 1, "ingress": 2, "credit": 3,
                "fabric0": 4, "fabric1": 5, "fabric2": 6, "fabric3": 7}

# copy states
UNTOUCHED = "untouched"   # no cell picked yet, and none can be until the queue opens
ACTIVE = "active"         # any number of its cells may have left
DELIVERED = "delivered"   # every cell has left
DROPPED = "dropped"       # dropped by a core reset before any cell left
MAYBE = "maybe"           # dropped by a core reset or a flush after an unknown number of cells
STUCK = "stuck"           # at or behind the bad entry of a frozen queue: never leaves
OPEN = "open"             # enqueued behind the bad entry of a frozen queue, or refused by it
FLUSHED = "flushed"       # dropped by a queue flush before any cell left, its reference released
UNREACHED = "unreached"   # in a flushed queue behind a bad entry: never leaves, its packet held
INTERRUPT_BITS = 6
# codeword bits that ECC_INJECT may name, by memory (memory 9 flips the same bits in the pool word
# and its mirror, so it takes the mirror's width)
CODEWORD_BITS = {0: 72, 1: f.GROUP_CODEWORD_BITS, 2: f.BODY_CODEWORD_BITS, 3: f.COUNT_CODEWORD_BITS,
                 4: f.LINK_CODEWORD_BITS, 5: f.POOL_CODEWORD_BITS, 6: f.PAGE_FIFO_CODEWORD_BITS,
                 7: f.DESCRIPTOR_FIFO_CODEWORD_BITS, 8: f.MIRROR_CODEWORD_BITS, 9: f.MIRROR_CODEWORD_BITS}


class Packet:
    def __init__(self, serial, group, klass, length, payload, start, end):
        self.serial = serial
        self.group = group
        self.klass = klass
        self.length = length
        self.payload = bytes(payload)
        self.start = start
        self.end = end
        self.alternatives = ["only"]
        self.fates = {}
        self.refused = {}
        # copies refused in a queue at or above its reserve and its class's threshold: (queue, lo, hi)
        self.drops = {}
        # every admission as it was judged, for a later threshold write to look back on
        self.decisions = []
        self.elapsed_end = 0
        self.copies = []
        self.pages = None
        self.first_take = None
        self.page_count = 0
        self.held = False
        self.transient = 0
        self.flips = {}
        self.quarantined = False
        self.table_errors = {}
        self.window = None
        self.cut_words = 0
        self.released = False
        self.terms = None

    @property
    def cells(self):
        return f.cells_per_packet(self.length)


class Copy:
    def __init__(self, ident, packet, queue, state, alternatives):
        self.ident = ident
        self.packet = packet
        self.queue = queue
        self.state = state
        self.alternatives = alternatives
        self.damage = False
        self.deadline = None
        self.departure = None
        self.departed = False
        self.skipped = False
        self.cut_cells = None
        self.drained = False
        self.unsure_flush = False
        self.terms = None


class Queue:
    def __init__(self, number):
        self.number = number
        self.link = (number >> 2) & 3
        self.window = 0
        self.window_time = 0
        self.ever_open = False
        self.wide_time = None
        self.pending = []
        self.untouched = False


class Model:
    """With departures (copy_key to the time of its packet line in the log) the model takes
    every copy whose line came before a moment as gone by then, which a run without drains
    needs.  Admissions that the timing bounds leave open then take the outcome the log
    shows.  With open_admission and no log every such admission is taken as accepted, for
    generating long stimuli whose predictions are made later from the log."""

    def __init__(self, page_count=f.PAGE_COUNT, descriptor_count=f.DESCRIPTOR_COUNT,
                 pool_entries=f.POOL_ENTRIES, departures=None, open_admission=False, injections=None):
        self.page_count = page_count
        self.descriptor_count = descriptor_count
        # one entry per queue is its tail sentinel, so it never shows as free
        self.pool_entries = pool_entries
        self.usable_entries = pool_entries - f.QUEUE_COUNT
        self.now = 0
        self.behind = True
        self.at_lead = 0
        self.unsynchronized = 0
        self.packets = []
        self.live = {}
        self.copies = []
        self.queues = [Queue(q) for q in range(f.QUEUE_COUNT)]
        self.departures = departures
        self.open_admission = open_admission
        self.departing = []
        self.resolved = {"admitted": 0, "refused": 0, "busy_probes": 0, "backlog": 0}
        self.split_recent = []
        self.window_set = False

        # registers
        self.table = {}
        self.group_index = 0
        self.group_bitmap = 0
        self.weights = 0x124
        self.reserve = 32
        self.limit = 4096
        self.thresholds = [THRESHOLD_RESET] * CLASSES
        # per class the value before the last write, and the elapsed time at the end of that write
        self.threshold_writes = [None] * CLASSES
        # lower bound of the testbench time since the start, which unlike `now` an `at` never moves
        self.elapsed = 0
        self.step_start = 0
        self.step_name = None
        self.control = 0
        self.interrupt_enable = 0
        self.interrupts = {bit: "unknown" for bit in range(INTERRUPT_BITS)}
        self.interrupts[0] = self.interrupts[3] = self.interrupts[5] = "clear"

        # domains
        self.core_reset = False
        self.core_ready = 0
        self.core_accept = 0
        self.credit_causes = set()
        self.credit_stop = 0
        self.credit_ready = 0
        self.credit_clock_time = 0
        self.ingress_state = "up"
        self.ingress_ready = 0
        self.ingress_relock = 0
        self.slips = []
        self.slip_total = [0] * 4
        self.window_key = None
        self.outage_events = {"credit": [], "ingress": [], "core": [],
                              "link0": [], "link1": [], "link2": [], "link3": []}
        self.ingress_clock_time = 0
        self.link_reset = [False] * f.LINKS
        self.link_ready = [0] * f.LINKS
        self.background = None

        # allocator: the writer's page takes are counted while every take since the core reset
        # had a known size, and page numbers are known while the allocator certainly still takes
        # them from its high-water index (fewer than REUSE_PAGES pages can have been freed)
        self.exact = True
        self.counted = True
        self.pages_taken = 0
        # pages, descriptors and pool entries written off, each {"kind", "lo", "hi"}
        self.losses = []

        # ECC_INJECT under load: the log's inject lines by memory, the armed injections whose
        # victim frame has not come yet, and the counts that are known only after a drain
        self.injections = injections
        self.injections_used = 0
        self.pops = {} if injections is None else injections.get("pops", {})
        self.pops_used = 0
        self.pending_injections = []
        self.ecc_waiting = []
        # counts of flipped free-structure words that settle once the log's pop time has passed
        self.timed = []
        self.held_effects = []
        self.quarantined = [0, 0]
        self.frozen = {}
        # QUEUE_FLUSH as last written, the time by which its flush has ended, and a frozen queue
        # that it clears
        self.flush_queue = 0
        self.flush_start = 0
        self.flush_done = 0
        self.unfrozen = None
        # group table entries written with an injected error, and the kind armed for the next write
        self.table_flips = {}
        self.table_masks = {}
        self.group_injection = None
        self.group_injection_mask = 0
        # ECC_INJECT as last written, and when its arm is known to have cleared (never: not known)
        self.inject_register = 0
        self.inject_cleared = 0

        # expectation
        self.reads = []
        self.snapshots = {}
        self.latencies = []
        self.latency_next = None
        self.latency_queue = None
        self.latency_probe = False
        self.latency_waits = False
        self.marks = []
        self.mark_times = []
        self.deadline = None
        self.tolerances = []
        self.open_tolerance = None
        self.windows = []
        self.events = []

        # link bring-up before the scenario starts may count realigns and bad messages
        for name in ("INGRESS_REALIGNS", "INGRESS_RETRAINS", "CREDIT_REALIGNS", "CREDIT_BAD"):
            self._event(name, 0, None)

    # commands

    def run(self, commands):
        for command in commands:
            self.step(command)
        return self

    def step(self, command):
        handler = getattr(self, "_do_" + command.name)
        self.step_name = command.name
        if command.name.startswith("spi_") or command.name == "drain":
            self.behind = True
        self._advance_departures(self.now)
        self._advance_timed(self.now)
        self.step_start = self.now
        try:
            handler(*command.args)
        except ScenarioError as error:
            raise ScenarioError("line %d (%s): %s" % (command.line, command.name, error)) from None
        self.elapsed = self._elapsed_now()
        self.step_start = self.now
        self._open_queues()

    def _elapsed_now(self):
        if self.step_name == "at":
            return self.elapsed
        return self.elapsed + max(0, self.now - self.step_start)

    # An `at` well past the model's time puts the two clocks in step again: the testbench's
    # SPI commands and drains take longer than the model's lower bounds, its frames do not.
    # The testbench starts the first frame after such an `at` as soon as it is queued, and the model
    # only after its gap, so from then on the model's frame times may lead by that gap.
    def _do_at(self, time):
        if time >= self.now * 1.1:
            self.behind = False
            self.at_lead = None
        self.now = max(self.now, time)

    def _do_wait(self, ns):
        self.now += ns

    def _do_mark(self, name, deadline=None):
        self.marks.append(name)
        self.mark_times.append(self.now)
        index = len(self.marks) - 1
        # cell errors stay accepted until the copies the link reset damaged have left
        tolerance = self.open_tolerance
        if tolerance is not None and not any(copy.damage for queue in self.queues
                                             if queue.link == tolerance["link"]
                                             for copy in queue.pending):
            tolerance["to"] = index
            self.open_tolerance = None
        if deadline is not None:
            backlog = [0] * f.LINKS
            self.deadline = (index, deadline, backlog)
            for queue in self.queues:
                for copy in queue.pending:
                    self._give_deadline(copy)

    def _give_deadline(self, copy):
        index, deadline, backlog = self.deadline
        link = self.queues[copy.queue].link
        backlog[link] += copy.packet.cells
        copy.deadline = {"mark": index, "ns": deadline + backlog[link] * CELL_NS}

    def _do_drain(self, max_ns):
        self._settle_background()
        for queue in self.queues:
            if queue.pending and self._deliverable(queue):
                frozen = self.frozen.get(queue.number)
                if frozen is not None:
                    # what is ahead of the victim leaves, and the victim's first cells
                    index = queue.pending.index(frozen["victim"])
                    for copy in queue.pending[:index]:
                        if copy.state != DROPPED:
                            self._set_state(copy, DELIVERED)
                    queue.pending = queue.pending[index:]
                    frozen["victim"].drained = True
                    frozen["victim"].terms = None
                    # once the drain is over, the freeze has certainly happened
                    frozen["frozen_by"] = min(frozen.get("frozen_by", float("inf")),
                                              self.now + DRAIN_QUIET_NS)
                    continue
                for copy in queue.pending:
                    if copy.state != DROPPED:
                        self._set_state(copy, DELIVERED)
                queue.pending = []
                queue.untouched = False
        self._release_packets()
        self.deadline = None
        self.now += DRAIN_QUIET_NS
        # every victim has been read once nothing but frozen queues' victims is left queued
        if all(not queue.pending or (queue.number in self.frozen
                                     and queue.pending[0] is self.frozen[queue.number]["victim"])
               for queue in self.queues):
            self._resolve_ecc()

    def _do_end(self):
        self._settle_background()
        if self.injections is None:
            self.pending_injections = [pending for pending in self.pending_injections
                                       if pending["record"] is not None]
        if self.pending_injections:
            raise ScenarioError("ECC_INJECT of memory %d: no frame after the arm met its logged write"
                                % self.pending_injections[0]["memory"])
        self.ended = True

    # SPI

    def _do_spi_write(self, address, data):
        self._settle_background()
        self._write(address, data)
        self.now += SPI_WRITE_NS

    def _do_spi_write_background(self, address, data):
        self._settle_background()
        if address == R["GROUP_COMMAND"] and data == 1:
            self.windows.append([])
            self.background = {"kind": "group", "start": self.now, "group": self.group_index,
                               "old": self.table.get(self.group_index, 0),
                               "new": self.group_bitmap, "window": len(self.windows) - 1,
                               "flip": self.group_injection, "mask": self.group_injection_mask}
            self.group_injection = None
            if self.background["flip"] == "double" and self.group_bitmap != self.background["old"]:
                raise ScenarioError("a background group write with a double error must keep the bitmap")
        elif address in (R["GROUP_INDEX"], R["GROUP_BITMAP"]):
            self.background = {"kind": "register", "start": self.now}
            self._write(address, data, background=True)
        elif address == R["CONTROL"]:
            released = self.control & ~data
            if data & ~self.control:
                raise ScenarioError("a background write may only release resets")
            if released & (1 << CONTROL_BITS["ingress"]):
                raise ScenarioError("an ingress reset released in the background is not modelled")
            self.background = {"kind": "control", "start": self.now, "released": released}
            self._write(address, data, background=True)
        elif address == R["ECC_INJECT"]:
            self.background = {"kind": "inject", "start": self.now}
            self._write(address, data, background=True)
        else:
            raise ScenarioError("background writes are modelled for the group registers, CONTROL "
                                "releases and ECC_INJECT only")

    def _settle_background(self):
        pending = self.background
        if pending is None:
            return
        self.background = None
        self.now = max(self.now, pending["start"] + SPI_WRITE_NS)
        if pending["kind"] == "group":
            self.table[pending["group"]] = pending["new"]
            self._table_flip(pending["group"], pending["flip"], pending["mask"])
        elif pending["kind"] in ("inject", "register"):
            pass
        else:
            released = pending["released"]
            if released & 3:
                self.core_ready = self.now + CORE_RECOVERY_NS
                self.core_accept = self.now + CORE_ACCEPT_NS
                self._outage_over("core", self.core_ready)
            if released & (1 << CONTROL_BITS["credit"]):
                self.credit_ready = self.now + CREDIT_RECOVERY_NS
                self._outage_over("credit", self.credit_ready)
            for link in range(f.LINKS):
                if released & (1 << (4 + link)):
                    self.link_ready[link] = self.now + FABRIC_RECOVERY_NS
                    self._outage_over("link%d" % link, self.link_ready[link])

    def _do_spi_read(self, address, expect, mask):
        self._settle_background()
        self._expect("spi_read", address, expect, mask, self._predict(address))
        self.now += SPI_READ_NS

    # A poll reads until the register matches, and a read that starts after the limit must match,
    # so the value is predicted at the limit. A counter's prediction keeps a snapshot for the next
    # read, which a look ahead must not take, so counters are not polled.
    def _do_spi_poll(self, address, expect, mask, limit):
        self._settle_background()
        if address in COUNTERS:
            raise ScenarioError("spi_poll of the counter %s is not modelled" % NAMES[address])
        now = self.now
        self.now += limit
        prediction = self._predict(address)
        self.now = now
        self._expect("spi_poll", address, expect, mask, prediction)
        self.now += SPI_READ_NS

    def _expect(self, command, address, expect, mask, prediction):
        name = NAMES.get(address, "%04x" % address)
        if prediction["lo"] is None or prediction["hi"] is None \
                or prediction["lo"] != prediction["hi"] or mask & ~prediction["mask"]:
            raise ScenarioError("%s of %s checks bits the model cannot predict" % (command, name))
        if (expect ^ prediction["lo"]) & mask:
            raise ScenarioError("%s of %s expects %08x, the model predicts %08x"
                                % (command, name, expect, prediction["lo"]))

    def _do_spi_read_log(self, address):
        self._settle_background()
        self.reads.append(self._predict(address))
        self.now += SPI_READ_NS

    def _write(self, address, data, background=False):
        if address == R["GROUP_INDEX"]:
            self.group_index = data & 0xFFF
        elif address == R["GROUP_BITMAP"]:
            self.group_bitmap = data
        elif address == R["GROUP_COMMAND"]:
            if data == 1:
                self.table[self.group_index] = self.group_bitmap
                self._table_flip(self.group_index, self.group_injection, self.group_injection_mask)
                self.group_injection = None
            elif data == 2:
                self.group_bitmap = self._group_readback(self.group_index)
        elif address == R["WEIGHTS"]:
            self.weights = data & 0xFFF
        elif address in (R["QUEUE_RESERVE"], R["QUEUE_LIMIT"]):
            if any(queue.pending for queue in self.queues):
                raise ScenarioError("queue reserve and limit may change only with every queue empty")
            if address == R["QUEUE_RESERVE"]:
                self.reserve = data
            else:
                self.limit = data
        elif R["DROP_THRESHOLD_0"] <= address <= R["DROP_THRESHOLD_3"]:
            self._threshold_write(address - R["DROP_THRESHOLD_0"], data & 0x7FFF)
        elif address == R["CONTROL"]:
            self._control(data & 0xFF, background)
        elif address == R["INTERRUPT_STATUS"]:
            for bit in range(INTERRUPT_BITS):
                if data >> bit & 1:
                    self.interrupts[bit] = "clear" if self._cause_gone(bit) else "unknown"
        elif address == R["INTERRUPT_ENABLE"]:
            self.interrupt_enable = data & 0x3F
        elif address == R["ECC_INJECT"]:
            self._inject(data, background)
        elif address == R["QUEUE_FLUSH"] and data >> 31 & 1:
            if background:
                raise ScenarioError("a QUEUE_FLUSH write in the background is not modelled")
            self._flush(data & 0x7F)

    # A threshold can be written with copies queued. It removes none of them, and the admissions that
    # may meet it are judged by both values: those of frames that end within the settle time after
    # the write, and those of earlier frames that may still be decided once it has taken effect. An
    # earlier frame was already judged by the old value alone, so the write must not change its result.
    def _threshold_write(self, klass, value):
        if self.core_reset:
            raise ScenarioError("a DROP_THRESHOLD write during a core reset is not modelled")
        old = self.thresholds[klass]
        self.thresholds[klass] = value
        effect = self._elapsed_now() + SPI_WRITE_NS
        self.threshold_writes[klass] = (old, effect)
        if old == value or self.open_admission:
            return
        for packet in reversed(self.packets):
            if packet.elapsed_end + ADMISSION_LATE_NS <= effect:
                break
            if packet.klass != klass:
                continue
            for number, low, high, shared_low, shared_high, values, outcome, drop in packet.decisions:
                both = values | {value}
                if self._judge(number, low, high, shared_low, shared_high, both) != outcome \
                        or self._drop_range(low, high, both) != drop:
                    raise ScenarioError("the write of DROP_THRESHOLD_%d may meet the admission of frame %d "
                                        "to queue %d" % (klass, packet.serial, number))

    # thresholds by which a copy of this class may be judged now
    def _threshold_values(self, klass):
        values = {self.thresholds[klass]}
        last = self.threshold_writes[klass]
        if last is not None and self._elapsed_now() < last[1] + THRESHOLD_SETTLE_NS:
            values.add(last[0])
        return values

    # A flush of queue q drops its copies from the head. The model takes it only where the outcome
    # is certain: every copy of q is held without credit (none can be on the wire) or by its link's
    # reset, or q is frozen and a drain has let the copies ahead of its victim go. The write is taken when it ends, and
    # the flush has ended FLUSH_SETTLE_NS later. A frozen queue's walk reads the bad entry again,
    # so every copy from the victim on is unreached and its entry written off.
    def _flush(self, number):
        if self.core_reset:
            raise ScenarioError("a QUEUE_FLUSH write during a core reset is not modelled")
        if self.now < self.flush_done:
            raise ScenarioError("a QUEUE_FLUSH write while the last flush may still run")
        queue = self.queues[number]
        self.flush_queue = number
        taken = self.now + SPI_WRITE_NS
        self.flush_done = taken + FLUSH_SETTLE_NS
        self.flush_start = self.now
        frozen = self.frozen.pop(number, None)
        effects = []
        if frozen is not None:
            if not queue.pending or queue.pending[0] is not frozen["victim"]:
                raise ScenarioError("flush of frozen queue %d before a drain has let the copies ahead of "
                                    "its victim go" % number)
            stuck = [copy for copy in queue.pending if copy.state == STUCK]
            unsure = [copy for copy in queue.pending if copy.state == OPEN]
            for copy in stuck:
                self._set_state(copy, UNREACHED)
            effects += [("event", "COPIES_UNREACHED", len(stuck)), ("event", "LOST_POOL_ENTRIES", len(stuck)),
                        ("loss", "entries", len(stuck)), ("event", "ECC_UNCORRECTABLE", 2)]
            if unsure:
                # each may be stuck behind the victim or refused by the frozen queue
                self._event("COPIES_UNREACHED", 0, len(unsure))
                self._event("LOST_POOL_ENTRIES", 0, len(unsure))
                self.losses.append({"kind": "entries", "lo": 0, "hi": len(unsure)})
                for copy in unsure:
                    copy.terms = None
                    copy.unsure_flush = True
        else:
            flushed = 0
            started = 0
            for copy in queue.pending:
                if copy.alternatives is not None or copy.skipped or copy.cut_cells is not None \
                        or not self._blocked(queue):
                    raise ScenarioError("flush of queue %d, whose copy %d may be on the wire or has an "
                                        "injected error" % (number, copy.ident))
                if copy.state == ACTIVE and self.link_reset[queue.link]:
                    # its link is held in reset, so it left before the reset or the flush drops it
                    self._set_state(copy, MAYBE)
                    started += 1
                elif copy.state == UNTOUCHED:
                    self._set_state(copy, FLUSHED)
                    flushed += 1
                else:
                    raise ScenarioError("flush of queue %d, whose copy %d may be on the wire"
                                        % (number, copy.ident))
            effects.append(("event", "COPIES_FLUSHED", flushed))
            if started:
                self._event("COPIES_FLUSHED", 0, started)
        queue.pending = []
        queue.untouched = False
        self.unfrozen = {"queue": number, "at": self.flush_done} if frozen is not None else None
        self._timed(self.flush_done - POP_SETTLE_NS, [effect for effect in effects if effect[2]])
        self._release_packets()

    # A write of ECC_INJECT. Group table injections may be written in the foreground, since the host's
    # own group write takes them; every other memory is flipped under load, written in the background.
    def _inject(self, data, background=False):
        self.inject_register = data
        # the arm stays set for memory values 10 to 15, and clears once the flip is applied
        self.inject_cleared = 0 if not data >> 31 & 1 or data & 0xF > 9 else None
        if not data >> 31 & 1:
            if self.pending_injections:
                raise ScenarioError("a disarmed injection under load is not modelled")
            return
        memory, double = data & 0xF, data >> 4 & 1
        bits = (data >> 5 & 0x7F, data >> 12 & 0x7F)
        if background or memory == 1:
            self._inject_under_load(memory, double, bits)
            return
        raise ScenarioError("in the foreground only group table injections are modelled; an injection "
                            "under load is written in the background")

    # The log's next inject line of a memory, or None when there is no log (stimulus generation)
    def _take_injection(self, memory, optional=False):
        if self.injections is None:
            return None
        records = self.injections.get(memory, [])
        if not records and optional:
            return None
        if not records:
            raise ScenarioError("ECC_INJECT of memory %d armed, but the log shows no write that took it"
                                % memory)
        self.injections_used += 1
        record = records.pop(0)
        self.inject_cleared = record["time"] + INJECT_CLEAR_NS
        return record

    # An injection under load flips the next write of its memory, whose owner the model takes from
    # the log's inject line: the SRAM word, or the packet whose page take the on-chip write names.
    # The victim must be a good frame that comes after the arm, with counted page takes. A write
    # into a free structure (a FIFO push, a push onto the pool's free list) has no victim frame and
    # takes effect when the log shows the word popped.
    def _inject_under_load(self, memory, double, bits):
        if memory not in CODEWORD_BITS:
            raise ScenarioError("an injection under load into memory %d is not modelled" % memory)
        if double and bits[0] == bits[1] or max(bits[:1 + double]) >= CODEWORD_BITS[memory]:
            raise ScenarioError("memory %d takes %s of its %d codeword bits"
                                % (memory, "two different bits" if double else "one", CODEWORD_BITS[memory]))
        if any(pending["memory"] == memory for pending in self.pending_injections):
            raise ScenarioError("a second injection into memory %d before the first met its frame"
                                % memory)
        if memory == 1:
            # the next write of the group table is the host's own GROUP_COMMAND 1
            if self.group_injection is not None:
                raise ScenarioError("a second group table injection before a group write took the first")
            self.group_injection = "double" if double else "single"
            self.group_injection_mask = 1 << bits[0] | (1 << bits[1] if double else 0)
            return
        mask = 1 << bits[0] | (1 << bits[1] if double else 0)
        record = self._take_injection(memory, optional=memory == 0)
        if record is None:
            # an SRAM injection may still be pending when the SRAM domain resets, which drops it
            if memory == 0:
                self.pending_injections.append({"memory": 0, "double": bool(double), "mask": mask,
                                                "record": None})
            return
        if memory in (6, 7) or record.get("push"):
            self._free_structure_injection(memory, bool(double), record)
            return
        self.pending_injections.append({"memory": memory, "double": bool(double), "mask": mask,
                                        "record": record})

    # A word pushed into a free structure is read when it is popped, which the log shows: a freed page
    # (6) or descriptor (7) at its FIFO pop, a pool entry on the free list (5, 8, 9) at its list pop. A
    # single error is corrected and counted (twice for memory 9, whose pool word and mirror both
    # carry it). A double error costs the page or descriptor, or nothing for a pool entry while one of
    # its two words is readable; with both bad the list is cut and the entries below it written off.
    def _free_structure_injection(self, memory, double, record):
        if memory == 2:
            raise ScenarioError("the descriptor body holds no free list")
        item = record["page"] if memory == 6 else record["index"] if memory == 7 else record["entry"]
        pops = self.pops.get(memory, [])
        popped = None
        for pop in pops:
            if pop.get("item", item) == item and pop["time"] >= record["time"]:
                pops.remove(pop)
                popped = pop["time"]
                self.pops_used += 1
                break
        words = 2 if memory == 9 else 1
        if not double:
            self._timed(popped, [("event", "ECC_CORRECTED", words)])
            return
        effects = [("event", "ECC_UNCORRECTABLE", words), ("interrupt", 0)]
        if memory == 6:
            effects += [("event", "LOST_PAGES", 1), ("loss", "pages", 1)]
        elif memory == 7:
            effects += [("event", "QUARANTINED_FIFO", 1), ("loss", "descriptors", 1), ("interrupt", 3)]
        elif memory == 9 and record["ahead"]:
            effects += [("event", "LOST_POOL_ENTRIES", record["ahead"]), ("loss", "entries", record["ahead"])]
            # the written-off entries are counted one per core cycle
            if popped is not None:
                popped += record["ahead"] * CORE_CYCLE_NS
        self._timed(popped, effects)

    # Effects that have certainly happened once the model's time passes `when` (never when None)
    def _timed(self, when, effects):
        item = {"when": when, "parts": []}
        for effect in effects:
            if when is None:
                continue
            if effect[0] == "event":
                if effect[1] == "QUARANTINED_FIFO":
                    self.quarantined[1] += 1
                    item["parts"].append(("quarantined", None))
                    continue
                item["parts"].append(("event", self._event(effect[1], 0, effect[2], settle=float("inf"))))
            elif effect[0] == "loss":
                loss = {"kind": effect[1], "lo": 0, "hi": effect[2]}
                self.losses.append(loss)
                item["parts"].append(("loss", loss))
            else:
                if self.interrupts[effect[1]] != "set":
                    self.interrupts[effect[1]] = "unknown"
                item["parts"].append(("interrupt", effect[1]))
        if item["parts"]:
            self.timed.append(item)

    def _advance_timed(self, now):
        for item in list(self.timed):
            if item["when"] + POP_SETTLE_NS > now:
                continue
            self.timed.remove(item)
            for kind, part in item["parts"]:
                if kind == "event":
                    part["lo"] = part["hi"]
                    part["final"] = now
                elif kind == "loss":
                    part["lo"] = part["hi"]
                elif kind == "quarantined":
                    self.quarantined[0] += 1
                    self.interrupts[3] = "set"
                else:
                    self.interrupts[part] = "set"

    def _match_injections(self, packet):
        for pending in list(self.pending_injections):
            if pending["record"] is None:
                # without a log the write that takes it is not known
                if self.injections is None:
                    self.pending_injections.remove(pending)
                continue
            take = pending["record"]["take"]
            memory = pending["memory"]
            if packet.first_take is None or not packet.first_take <= take < packet.first_take + packet.transient:
                continue
            self.pending_injections.remove(pending)
            if packet.alternatives != ["only"] or packet.fates["only"] != "committed":
                raise ScenarioError("ECC_INJECT of memory %d hit frame %d, which is not a good frame "
                                    "with copies" % (memory, packet.serial))
            self._apply_injection(packet, pending, take - packet.first_take)
        if self.pending_injections and not self.counted:
            raise ScenarioError("ECC_INJECT pending while the page takes are not counted")

    def _apply_injection(self, packet, pending, index):
        memory, record, double = pending["memory"], pending["record"], pending["double"]
        copies = len(packet.copies)
        if memory == 0:
            # the word's place in the packet from the page's place in its chain
            address = index << 6 | record["address"] & 63
            location = f.word_location(list(range(packet.transient)), address)
            if location is None or location[0] >= packet.cells \
                    or location[1] >= f.words_in_cell(packet.length, location[0]):
                raise ScenarioError("SRAM injection at %05x is no word of frame %d"
                                    % (record["address"], packet.serial))
            packet.flips[location] = packet.flips.get(location, 0) ^ pending["mask"]
            packet.terms = None
            for copy in packet.copies:
                copy.terms = None
            self._read_errors(packet)
            return
        if memory in (2, 3, 5, 8, 9) and index != 0:
            raise ScenarioError("memory %d injection names page take %d, not the first page of frame %d"
                                % (memory, record["take"], packet.serial))
        if memory == 2:
            now, held, other = self._victim_loads(packet.copies)
            if not double:
                # each copy's load reads the body, and so does the free, which waits for every copy
                blocked = [copy for copy in packet.copies if copy.state == UNTOUCHED]
                self._load_events("ECC_CORRECTED", now, held, other)
                if blocked:
                    self._when_open(blocked, lambda: self._ecc_event("ECC_CORRECTED", 1))
                else:
                    self._ecc_event("ECC_CORRECTED", 1)
                return
            # every copy is skipped at its load, and the first load quarantines the descriptor
            self._load_events("ECC_UNCORRECTABLE", now, held, other)
            self._load_events("COPIES_SKIPPED", now, held, other)
            packet.quarantined = True
            if now:
                self.quarantined = [self.quarantined[0] + 1, self.quarantined[1] + 1]
                self.interrupts[0] = self.interrupts[3] = "set"
            elif other:
                self._quarantine(packet)
            else:
                self._when_open(held, lambda: self._quarantine(packet))
            # a skipped copy keeps its pool entry until it reaches the head of its queue
            for copy in packet.copies:
                self._set_state(copy, DROPPED)
                copy.skipped = True
            return
        if memory == 3:
            fanout = copies + len(packet.refused["only"])
            if record["count"] != fanout or packet.refused["only"]:
                raise ScenarioError("reference-count injection hit a write other than the INIT of frame "
                                    "%d without refused copies" % packet.serial)
            if any(not self._blocked(self.queues[copy.queue]) for copy in packet.copies):
                raise ScenarioError("reference-count injection into frame %d, whose queues are not all "
                                    "held" % packet.serial)
            # the first decrement reads the word from the RAM, long after the INIT, and none comes
            # before a queue of the packet opens
            if not double:
                self._when_open(packet.copies, lambda: self._ecc_event("ECC_CORRECTED", 1))
            else:
                packet.quarantined = True
                self._when_open(packet.copies, lambda: (self._ecc_event("ECC_UNCORRECTABLE", 1),
                                                        self._quarantine(packet)))
            return
        if memory == 4:
            if index + 1 >= packet.transient or record["next_take"] != record["take"] + 1:
                raise ScenarioError("page-link injection hit a write other than a link of the chain of "
                                    "frame %d" % packet.serial)
            # the first page's link is read at a copy's load, a later one at a pick, and the free
            # walk reads it once more after every copy has left
            if index == 0:
                now, held, other = self._victim_loads(packet.copies)
            else:
                now = []
                held = [copy for copy in packet.copies if copy.state == UNTOUCHED]
                other = [copy for copy in packet.copies if copy.state != UNTOUCHED]
            blocked = [copy for copy in packet.copies if copy.state == UNTOUCHED]
            if not double:
                self._load_events("ECC_CORRECTED", now, held, other)
                self._after_copies(blocked, lambda: self._ecc_event("ECC_CORRECTED", 1))
                return
            # every copy ends after the cells of the pages before the bad link and releases its
            # reference; the free walk then meets the link and writes off the pages behind it
            self._load_events("ECC_UNCORRECTABLE", now, held, other, interrupt=True)
            lost = packet.transient - index - 1

            def walk():
                self._ecc_event("ECC_UNCORRECTABLE", 1)
                self._ecc_event("LOST_PAGES", lost)
                self._ecc_loss("pages", lost)
            self._after_copies(blocked, walk)
            for copy in packet.copies:
                copy.cut_cells = (index + 1) * f.CELLS_PER_PAGE
                copy.terms = None
            return
        queues = [copy.queue for copy in packet.copies]
        if record["queue"] not in queues:
            raise ScenarioError("queue pool injection hit a write other than the enqueue of a copy of "
                                "frame %d" % packet.serial)
        victim = packet.copies[queues.index(record["queue"])]
        now, held, other = self._victim_loads([victim])
        words = 2 if memory == 9 else 1
        if not double:
            self._load_events("ECC_CORRECTED", now, held, other, weight=words)
            return
        self._load_events("ECC_UNCORRECTABLE", now, held, other, interrupt=True, weight=words)
        if memory == 8:
            # the pool word still holds the next entry
            return
        if memory == 5:
            # the mirror keeps the list, the copy is skipped at its load and its packet held for good
            self._load_events("COPIES_SKIPPED", now, held, other)
            packet.held = True
            self._set_state(victim, DROPPED)
            victim.skipped = True
            return
        # with both words bad the queue freezes in front of the copy
        self._freeze(victim, STUCK)

    # A victim copy enqueued into an empty queue is loaded at once, with or without credit. One behind
    # a copy that its queue holds without credit is loaded only once that queue opens. Any other may
    # or may not have been loaded until a drain.
    def _victim_loads(self, copies):
        now, held, other = [], [], []
        for copy in copies:
            queue = self.queues[copy.queue]
            ahead = queue.pending[:queue.pending.index(copy)]
            if not ahead:
                now.append(copy)
            elif copy.state == UNTOUCHED and any(earlier.state == UNTOUCHED for earlier in ahead):
                held.append(copy)
            else:
                other.append(copy)
        return now, held, other

    # One count per load (weight for a word read twice): certain for the loads made now, open until
    # a drain for the others, and only once their queue opens for the held ones. With interrupt, the
    # first load raises bit 0.
    def _load_events(self, name, now, held, other, interrupt=False, weight=1):
        if now:
            self._event(name, weight * len(now), weight * len(now))
            if interrupt:
                self.interrupts[0] = "set"
        if other:
            self._ecc_event(name, weight * len(other))
            if interrupt and not now:
                self._uncorrectable()
        if held:
            def effect():
                self._ecc_event(name, weight * len(held))
                if interrupt:
                    self._uncorrectable()
            self._when_open(held, effect)

    def _when_open(self, copies, effect):
        self.held_effects.append(({copy.queue for copy in copies}, effect))

    # An effect of the packet's free, which waits for every copy: open until a drain, and not before
    # a queue of the packet opens while one is held
    def _after_copies(self, blocked, effect):
        if blocked:
            self._when_open(blocked, effect)
        else:
            effect()

    # A frozen queue sends nothing from its victim on and refuses every later copy. The victim's
    # load, which freezes it, comes after the victim's enqueue, after the queue's credit returns
    # when a held copy is ahead of it, and before the packet line of the last copy ahead of it.
    def _freeze(self, copy, state):
        queue = self.queues[copy.queue]
        if queue.number in self.frozen:
            raise ScenarioError("queue %d frozen twice" % queue.number)
        if queue.pending[-1] is not copy or copy.alternatives is not None:
            raise ScenarioError("the victim of a frozen queue must be its last copy, with one outcome")
        ahead = queue.pending[:-1]
        held = queue.window == 0 and any(other.state == UNTOUCHED and other.alternatives is None
                                         for other in ahead)
        self._set_state(copy, state)
        self.frozen[queue.number] = {"victim": copy, "ahead": ahead, "held": held,
                                     "enqueued": copy.packet.end, "certain": False}
        self._ecc_event("QUEUES_FROZEN", 1)
        if self.interrupts[5] != "set":
            self.interrupts[5] = "unknown"
        self.ecc_waiting.append(("frozen", queue.number))

    def _frozen_admission(self, number, packet):
        info = self.frozen[number]
        if info["held"]:
            earliest = info.get("reopened", float("inf"))
        else:
            earliest = info["enqueued"]
        times = [copy.departure for copy in info["ahead"]]
        if not times:
            latest = info["enqueued"] + DEPARTURE_MARGIN_NS
        elif None in times:
            latest = float("inf")
        else:
            latest = max(times) + DEPARTURE_MARGIN_NS
        # a drain that let every copy ahead of the victim go has made the freeze certain
        latest = min(latest, info.get("frozen_by", latest))
        if packet.end * (1 + DEPARTURE_DRIFT) + SYNC_NS + DEPARTURE_MARGIN_NS < earliest:
            return STUCK
        if packet.end > latest:
            return "refused"
        return OPEN

    def _uncorrectable(self):
        if self.interrupts[0] != "set":
            self.interrupts[0] = "unknown"
        self.ecc_waiting.append(("interrupt", 0))

    # Every lookup of a group entry with an injected error counts it, and a double error drops the
    # frame as fanout zero, until the host writes the entry again.
    def _table_flip(self, group, flip, mask=0):
        if flip is not None and self.inject_cleared is None:
            self.inject_cleared = self.now + INJECT_CLEAR_NS
        if flip is None:
            self.table_flips.pop(group, None)
            self.table_masks.pop(group, None)
        else:
            self.table_flips[group] = flip
            self.table_masks[group] = mask

    # A read-back reads the entry as a lookup does, and every read of a bad on-chip word is counted
    # (specification, Memories and error protection): a single error is corrected, a double one is
    # returned as read and raises interrupt bit 0. The bitmap is the codeword's low 32 bits.
    def _group_readback(self, group):
        bitmap = self.table.get(group, 0)
        flip = self.table_flips.get(group)
        if flip == "single":
            self._event("ECC_CORRECTED", 1, 1)
        elif flip == "double":
            self._event("ECC_UNCORRECTABLE", 1, 1)
            self.interrupts[0] = "set"
            bitmap ^= self.table_masks[group] & 0xFFFFFFFF
        return bitmap

    def _quarantine(self, packet):
        packet.quarantined = True
        self.quarantined[1] += 1
        for bit in (0, 3):
            if self.interrupts[bit] != "set":
                self.interrupts[bit] = "unknown"
        self.ecc_waiting.append(("quarantine", packet))

    # A count that an injection adds when the victim's copies load or leave, which only a drain
    # makes certain
    def _ecc_event(self, name, count):
        self.ecc_waiting.append(("event", self._event(name, 0, count, settle=float("inf"))))

    # Pages, descriptors or pool entries that an injection writes off once its victim is read
    def _ecc_loss(self, kind, count):
        loss = {"kind": kind, "lo": 0, "hi": count}
        self.losses.append(loss)
        self.ecc_waiting.append(("loss", loss))

    def _lost(self, kind):
        return (sum(loss["lo"] for loss in self.losses if loss["kind"] == kind),
                sum(loss["hi"] for loss in self.losses if loss["kind"] == kind))

    def _resolve_ecc(self):
        for kind, item in self.ecc_waiting:
            if kind == "event":
                item["lo"] = item["hi"]
                item["final"] = self.now
            elif kind == "interrupt":
                self.interrupts[item] = "set"
            elif kind == "loss":
                item["lo"] = item["hi"]
            elif kind == "frozen":
                if item in self.frozen:
                    self.frozen[item]["certain"] = True
                    self.interrupts[5] = "set"
            else:
                self.quarantined[0] += 1
                self.interrupts[0] = self.interrupts[3] = "set"
        self.ecc_waiting = []

    def _cause_gone(self, bit):
        if bit == 1:
            return self.ingress_state == "up"
        if bit == 2:
            return not self.credit_causes
        if bit == 4:
            return not any(copy.state == ACTIVE and self._read_errors(copy.packet)[2]
                           for copy in self.copies)
        return True

    # domain resets

    def _control(self, value, background):
        before = self.control
        self.control = value
        asserted = value & ~before
        released = before & ~value
        end = self.now + SPI_WRITE_NS

        # links first, so cells they lose are known before a core reset clears the queues
        for link in range(f.LINKS):
            if asserted & (1 << (4 + link)):
                self._reset_link(link)
            if released & (1 << (4 + link)):
                self.link_reset[link] = False
                self.link_ready[link] = end + FABRIC_RECOVERY_NS
                self._outage_over("link%d" % link, self.link_ready[link])
        if asserted & 2:
            self._drop_sram_injection(end)
        if asserted & 3:
            self._reset_core(sram=bool(asserted & 2))
        if released & 3 and not value & 3:
            self.core_reset = False
            self.core_ready = end + CORE_RECOVERY_NS
            self.core_accept = end + CORE_ACCEPT_NS
            self._outage_over("core", self.core_ready)
        if asserted & 4:
            self.ingress_state = "reset"
            self.interrupts[1] = "unknown"
            self._event("INGRESS_REALIGNS", 0, REALIGN_MAX, outage="ingress")
            self._event("INGRESS_RETRAINS", 0, REALIGN_MAX, outage="ingress")
        if released & 4:
            self.ingress_state = "untrained"
        if asserted & 8:
            self._credit_stop("reset")
            self.interrupts[2] = "unknown"
            self._event("CREDIT_REALIGNS", 0, REALIGN_MAX, outage="credit")
            self._event("CREDIT_BAD", 0, None, outage="credit")
        if released & 8:
            self._credit_resume("reset", end)

    # An SRAM injection still pending when the SRAM domain resets is acknowledged unused, and its
    # arm bit clears (interfaces document, Where requests meet). A write that the log shows taking
    # it after all is then explained by no injection.
    def _drop_sram_injection(self, end):
        for pending in [pending for pending in self.pending_injections if pending["memory"] == 0]:
            self.pending_injections.remove(pending)
            if pending["record"] is not None:
                self.injections_used -= 1
            if self.inject_register & 0xF == 0:
                self.inject_cleared = end + INJECT_CLEAR_NS

    # Copies that cannot have started are dropped for certain.  Copies that may have
    # cells on the wire can arrive whole, cut or not at all, and the checker accepts each.
    def _reset_core(self, sram):
        self.core_reset = True
        for queue in self.queues:
            for copy in queue.pending:
                self._set_state(copy, DROPPED if copy.state in (UNTOUCHED, STUCK, OPEN) else MAYBE)
            queue.pending = []
            queue.untouched = False
        for packet in self.packets:
            packet.released = True
        self.live = {}
        self.exact = True
        self.counted = True
        self.pages_taken = 0
        if self.pending_injections or self.timed:
            raise ScenarioError("a core reset with an ECC injection under load pending")
        # the reset clears the queue manager, the free structures and every write-off; counts that
        # the victims' loads would have made stay open
        self.frozen = {}
        self.losses = []
        self.flush_done = 0
        self.quarantined = [0, 0]
        self.ecc_waiting = [item for item in self.ecc_waiting if item[0] == "interrupt"]
        self.held_effects = []
        self._event("STALE_COMPLETIONS", 0, None, outage="core")
        if sram:
            for address in SRAM_COUNTERS:
                self._unknown(address, "core")

    # Cells in the link's buffer are lost, so a copy of the link that may be on the wire
    # can arrive cut after any of its cells, or not at all, and cell errors on the link are
    # accepted until the next mark.  Queued copies only wait.
    def _reset_link(self, link):
        self.link_reset[link] = True
        busy = False
        for queue in self.queues:
            if queue.link != link:
                continue
            for copy in queue.pending:
                if copy.state == ACTIVE:
                    copy.damage = True
                    busy = True
        if busy:
            if not self.marks:
                raise ScenarioError("a fabric reset with cells in flight needs a mark before it")
            self.open_tolerance = {"link": link, "from": len(self.marks) - 1, "to": None}
            self.tolerances.append(self.open_tolerance)
        self._unknown(R["LINK_CELLS_SENT0"] + link, "link%d" % link)

    def _credit_stop(self, cause):
        if not self.credit_causes:
            self.credit_stop = self.now
        self.credit_causes.add(cause)

    def _credit_resume(self, cause, when):
        self.credit_causes.discard(cause)
        if not self.credit_causes:
            self.credit_ready = when + CREDIT_RECOVERY_NS
            self._outage_over("credit", self.credit_ready)

    # An event of an outage settles only once the link is back, so until then a read
    # must allow it to grow.
    def _event(self, name, lo, hi, settle=0, outage=None):
        event = {"address": R[name], "lo": lo, "hi": hi, "final": self.now + settle,
                 "key": ("event", len(self.events))}
        if outage is not None:
            event["final"] = float("inf")
            self.outage_events[outage].append(event)
        self.events.append(event)
        return event

    def _outage_over(self, outage, ready):
        if self.background is not None:
            return
        for event in self.outage_events[outage]:
            event["final"] = ready
        self.outage_events[outage] = []

    # A counter that a domain reset may clear is unknown from then on, so only
    # differences between later reads are checked.
    def _unknown(self, address, outage):
        event = {"address": address, "lo": None, "hi": None, "final": float("inf"),
                 "key": ("unknown", len(self.events))}
        self.outage_events[outage].append(event)
        self.events.append(event)

    # credit and clock commands

    def _do_credit_window(self, queues, cells):
        targets = self.queues if queues == "all" else [self.queues[queues]]
        for queue in targets:
            if cells == 0 and queue.window != 0:
                queue.window_time = self.now
            if cells > 0 and not queue.ever_open:
                queue.ever_open = True
            if cells >= DRAIN_WINDOW and (queue.wide_time is None or queue.window < DRAIN_WINDOW):
                queue.wide_time = self.now + CREDIT_REFRESH_NS
            if cells < DRAIN_WINDOW:
                queue.wide_time = None
            frozen = self.frozen.get(queue.number)
            if frozen is not None and cells > 0 and queue.window == 0 and "reopened" not in frozen:
                frozen["reopened"] = self.now
            queue.window = cells
        self.window_set = True

    def _do_credit_pause(self, value):
        if value:
            self._credit_stop("pause")
            self.interrupts[2] = "set"
            self._event("CREDIT_REALIGNS", 1, REALIGN_MAX, outage="credit")
            self._event("CREDIT_BAD", 0, None, outage="credit")
        else:
            self._credit_resume("pause", self.now)

    def _do_credit_clock(self, value):
        self.credit_clock_time = self.now
        if not value:
            self._credit_stop("clock")
            self.interrupts[2] = "set"
            self._event("CREDIT_REALIGNS", 1, REALIGN_MAX, outage="credit")
            self._event("CREDIT_BAD", 0, None, outage="credit")
        else:
            self._credit_resume("clock", self.now)

    def _do_credit_corrupt(self, count):
        # fewer than 8 bad messages in a row cost only delay; 8 or more lose the link
        if count >= 8:
            self._credit_stop("corrupt")
            self.interrupts[2] = "set"
            self._event("CREDIT_REALIGNS", 1, REALIGN_MAX, outage="credit")
            self._event("CREDIT_BAD", 8, None, outage="credit")
            self._credit_resume("corrupt", self.now + count * CREDIT_MESSAGE_NS)
        elif count > 0:
            self._event("CREDIT_BAD", count, count, count * CREDIT_MESSAGE_NS)

    def _do_credit_ppm(self, ppm):
        if abs(ppm) > 1000:
            raise ScenarioError("credit drift beyond 1000 ppm")

    def _do_ingress_ppm(self, ppm):
        if abs(ppm) > 1000:
            raise ScenarioError("ingress drift beyond 1000 ppm")

    def _do_ingress_clock(self, value):
        self.ingress_clock_time = self.now
        if not value:
            if self.ingress_state != "up":
                raise ScenarioError("ingress clock stopped while the link is not up")
            self._ingress_loss()
        else:
            if self.ingress_state != "clock":
                raise ScenarioError("ingress clock started while it runs")
            self.ingress_state = "up"
            self.ingress_ready = self.now + INGRESS_RECOVERY_NS
            self._outage_over("ingress", self.ingress_ready)

    def _ingress_loss(self):
        self.ingress_state = "clock"
        self.interrupts[1] = "set"
        self._event("INGRESS_REALIGNS", 1, REALIGN_MAX, outage="ingress")
        self._event("INGRESS_RETRAINS", 0, REALIGN_MAX, outage="ingress")

    # A slip costs the frames whose delimiter ends within the recovery after it, the
    # frame still in the receiver included, and unlocks the receiver until a good frame.
    def _do_ingress_slip(self, lane, bits, ns):
        if self.ingress_state != "up" or self.now < self.ingress_ready:
            raise ScenarioError("ingress slip while the link is not up")
        if bits == 0 or abs(bits) > SLIP_LIMIT or ns < 0:
            raise ScenarioError("ingress slip of %d bits" % bits)
        lanes = range(4) if lane == "all" else [lane]
        for each in lanes:
            self.slip_total[each] += bits
            if abs(self.slip_total[each]) > SLIP_LIMIT:
                raise ScenarioError("lane %d slipped by more than %d bits in all" % (each, SLIP_LIMIT))
        when = self.now + ns
        close = any(when - earlier < SLIP_RECOVERY_NS + SLIP_MARGIN_NS for earlier in self.slips)
        certain = bits % 4 != 0 and not close
        self.slips.append(when)
        self._event("INGRESS_REALIGNS", 1 if certain else 0, 1)
        if certain:
            self.interrupts[1] = "set"
        elif self.interrupts[1] != "set":
            self.interrupts[1] = "unknown"
        self.ingress_relock = float("inf")
        for packet in self.packets:
            self._slip_loss(packet)

    def _slip_loss(self, packet):
        if not self.slips:
            return
        when = self.slips[-1]
        if packet.end > when - SLIP_MARGIN_NS and packet.start + 2 * WORD_NS < when + SLIP_RECOVERY_NS:
            if "slip" not in packet.alternatives:
                self._make_optional(packet, "slip", ("slip", len(self.slips)))

    def _do_ingress_train(self, ns):
        self._event("INGRESS_RETRAINS", 1, 1)
        self.now += ns
        if self.ingress_state == "untrained":
            if ns < INGRESS_TRAIN_NS:
                raise ScenarioError("training shorter than %d ns" % INGRESS_TRAIN_NS)
            self.ingress_state = "up"
            self.ingress_ready = self.now
            self._outage_over("ingress", self.now)
        elif self.ingress_state != "up":
            raise ScenarioError("training while the ingress link is down")

    def _do_expect_latency(self, bound, queue):
        self._arm_latency(bound, queue, False)

    # A probe with waits set follows a copy that was enqueued while its link was paused for a run, so
    # that copy must not be read by the probe's last byte.
    def _do_probe(self, bound, queue, waits=0):
        self._arm_latency(bound, queue, True)
        self.latency_waits = bool(waits)

    def _arm_latency(self, bound, queue, probe):
        if self.latency_next is not None:
            raise ScenarioError("a latency measurement without its frame")
        if not 0 <= queue < f.QUEUE_COUNT:
            raise ScenarioError("latency measurement of queue %d" % queue)
        self.latency_next = bound
        self.latency_queue = queue
        self.latency_probe = probe
        self.latency_waits = False

    # background sampling reads over SPI and moves no counter the model predicts
    def _do_sample(self, period, *addresses):
        pass

    def _do_sample_stop(self):
        pass

    # queues

    def _blocked(self, queue):
        if self.core_reset or self.link_reset[queue.link]:
            return True
        if self.credit_causes and self.now - self.credit_stop >= CREDIT_LOSS_NS:
            return True
        return queue.window == 0 and (not queue.ever_open
                                      or self.now - queue.window_time >= WINDOW_CLOSE_NS)

    def _deliverable(self, queue):
        return (not self.core_reset and not self.link_reset[queue.link]
                and not self.credit_causes and self.background is None
                and queue.wide_time is not None and self.now >= queue.wide_time
                and self.now >= max(self.core_ready, self.credit_ready,
                                    self.link_ready[queue.link]))

    def _open_queues(self):
        for queue in self.queues:
            if queue.untouched and not self._blocked(queue):
                for copy in queue.pending:
                    if copy.state == UNTOUCHED:
                        self._set_state(copy, ACTIVE)
                queue.untouched = False
                for entry in [entry for entry in self.held_effects if queue.number in entry[0]]:
                    self.held_effects.remove(entry)
                    entry[1]()

    # Copies whose packet line the log shows at or before `now` have left their queue by then.
    # Departures of one queue come in its order, so only the heads are taken off.
    def _advance_departures(self, now):
        if self.departures is None:
            return
        while self.departing and self.departing[0][0] <= now:
            _, _, copy = heapq.heappop(self.departing)
            copy.departed = True
            queue = self.queues[copy.queue]
            while queue.pending and (queue.pending[0].departed or queue.pending[0].skipped):
                gone = queue.pending.pop(0)
                if gone.state == ACTIVE:
                    self._set_state(gone, DELIVERED)
                packet = gone.packet
                if not packet.released and self._live(packet) == "free":
                    packet.released = True
                    self.live.pop(packet.serial, None)

    def _set_state(self, copy, state):
        copy.state = state
        copy.terms = None
        if state in (ACTIVE, DELIVERED, MAYBE):
            self.exact = False
        if self._read_errors(copy.packet)[2]:
            if state == DELIVERED:
                self.interrupts[4] = "set"
            elif state in (ACTIVE, MAYBE) and self.interrupts[4] != "set":
                self.interrupts[4] = "unknown"

    def _occupancy(self, wait=0.0):
        certain = [0] * f.QUEUE_COUNT
        possible = [0] * f.QUEUE_COUNT
        if self.departures is not None:
            return self._occupancy_from_log(certain, possible, wait)
        for queue in self.queues:
            for copy in queue.pending:
                possible[queue.number] += 1
                if copy.state == UNTOUCHED and copy.alternatives is None:
                    certain[queue.number] += 1
        return certain, possible

    # A copy still certainly queued has its packet line later than the margin after now, or none at
    # all; a frame that waits in the splitter behind others is enqueued later by up to that wait.  The
    # heads that may have gone form a prefix of the queue.
    def _occupancy_from_log(self, certain, possible, wait):
        horizon = self.now * (1 + DEPARTURE_DRIFT) + DEPARTURE_MARGIN_NS + SPLIT_WAIT_SCALE * wait
        for queue in self.queues:
            pending = queue.pending
            possible[queue.number] = len(pending)
            gone = 0
            for copy in pending:
                if copy.skipped:
                    gone += 1
                    continue
                if copy.departure is None or copy.departure > horizon or copy.alternatives is not None:
                    break
                gone += 1
            certain[queue.number] = len(pending) - gone
        return certain, possible

    # Only copies that cannot have left count as certainly queued, so an admission that
    # is neither sure nor impossible is timing the scenario must avoid.
    def _admit(self, number, certain, possible, packet=None):
        shared_possible = sum(max(0, count - self.reserve) for count in possible)
        shared_certain = sum(max(0, count - self.reserve) for count in certain)
        low, high = certain[number], possible[number]
        values = self._threshold_values(number & 3)
        outcome = self._judge(number, low, high, shared_certain, shared_possible, values)
        if packet is not None:
            packet.decisions.append((number, low, high, shared_certain, shared_possible, values, outcome,
                                     self._drop_range(low, high, values)))
        if outcome is not None:
            return outcome
        if self.open_admission:
            return True
        if self.departures is not None:
            return None
        raise ScenarioError("admission to queue %d depends on timing (between %d and %d "
                            "copies queued)" % (number, low, high))

    # Above the reserve a copy needs room under QUEUE_LIMIT and under its class's threshold, which may
    # take any of `values`.
    def _judge(self, number, low, high, shared_certain, shared_possible, values):
        shared = self.usable_entries - f.QUEUE_COUNT * self.reserve
        tightest = min(self.limit, min(values))
        loosest = min(self.limit, max(values))
        if high < self.reserve or (high < tightest and shared_possible < shared):
            return True
        if low >= self.reserve and (low >= loosest or shared_certain >= shared):
            return False
        return None

    # A refused copy counts as a threshold drop when its queue held at least the reserve and at least
    # the threshold, so the count is open while the occupancy or the threshold is.
    def _drop_range(self, low, high, values):
        certain = low >= max(self.reserve, max(values))
        possible = high >= max(self.reserve, min(values))
        return (1 if certain else 0, 1 if possible else 0)

    def _refuse(self, packet, alternative, number, certain, possible):
        packet.refused[alternative].append(number)
        values = self._threshold_values(number & 3)
        lo, hi = self._drop_range(certain[number], possible[number], values)
        if hi:
            packet.drops.setdefault(alternative, []).append((number, lo, hi))

    # pages and descriptors

    def _live(self, packet):
        if packet.released:
            return "free"
        if packet.quarantined or packet.held or any(copy.state in (STUCK, UNREACHED)
                                                    for copy in packet.copies):
            return "held"
        states = {copy.state for copy in packet.copies}
        if not states or states <= {DELIVERED, DROPPED, MAYBE, FLUSHED}:
            return "free"
        if any(copy.state == UNTOUCHED and copy.alternatives is None for copy in packet.copies):
            return "held"
        return "maybe"

    def _release_packets(self):
        for packet in list(self.live.values()):
            if not packet.released and self._live(packet) == "free":
                packet.released = True
                del self.live[packet.serial]

    def _resources(self):
        pages = [0, 0]
        descriptors = [0, 0]
        entries = [0, 0]
        for packet in self.live.values():
            live = self._live(packet)
            if live == "free":
                continue
            pages[1] += packet.page_count
            descriptors[1] += 1
            if live == "held":
                pages[0] += packet.page_count
                descriptors[0] += 1
        for queue in self.queues:
            for copy in queue.pending:
                entries[1] += 1
                if copy.state in (UNTOUCHED, STUCK) and copy.alternatives is None:
                    entries[0] += 1
        return pages, descriptors, entries

    # frames

    def _do_frame(self, group, klass, length, bad_crc, gap, payload):
        self._frame(group, klass, length, bad_crc, gap, payload, None)

    def _do_frame_repeat(self, count, group, klass, length, bad_crc, gap, payload):
        for _ in range(count):
            self._frame(group, klass, length, bad_crc, gap, payload, None)

    def _do_frame_cut(self, group, klass, length, words, gap, payload):
        if not 5 <= words < 6 + (length + 1) // 2:
            raise ScenarioError("a cut frame stops after 5 words and before its last word")
        self._frame(group, klass, length, 0, gap, payload, words)
        self._ingress_loss()

    def _frame(self, group, klass, length, bad_crc, gap, payload, cut):
        words = cut if cut is not None else 6 + (length + 1) // 2
        start = self.now + gap * WORD_NS
        if self.at_lead is None:
            self.at_lead = gap * WORD_NS
        self.now = start + words * WORD_NS * (1 - 1e-4)
        packet = Packet(len(self.packets), group, klass, length, payload, start, self.now)
        packet.elapsed_end = self._elapsed_now()
        self.packets.append(packet)
        if self.behind:
            self.unsynchronized += 1
        self.live[packet.serial] = packet
        self._advance_departures(self.now)
        latency, self.latency_next = self.latency_next, None

        if self.ingress_state == "clock":
            raise ScenarioError("frame while the ingress clock is stopped")
        if self.ingress_state == "untrained":
            raise ScenarioError("frame after an ingress reset before ingress_train")
        if not f.MIN_LENGTH <= length <= f.MAX_LENGTH:
            self._check_hunt(f.frame_words(group, klass, payload, bad_crc)[4:])
            self._event("INGRESS_REALIGNS", 0, 1)
            if self.interrupts[1] != "set":
                self.interrupts[1] = "unknown"
            self.ingress_relock = float("inf")
        elif not bad_crc and cut is None and self.ingress_relock == float("inf") \
                and (not self.slips or start + 2 * WORD_NS >= self.slips[-1] + SLIP_RECOVERY_NS):
            self.ingress_relock = self.now + SLIP_MARGIN_NS
        if self.ingress_state == "reset" or self.core_reset:
            self._fate(packet, "lost")
        elif not f.MIN_LENGTH <= length <= f.MAX_LENGTH:
            self._fate(packet, "length")
        elif cut is not None:
            packet.cut_words = cut
            self._fate(packet, "truncated")
            self.exact = False
            self.counted = False
        elif bad_crc:
            self._take_pages(packet, keep=False)
            self._fate(packet, "crc")
        else:
            self._good_frame(packet)

        if start < self.ingress_ready:
            self._make_optional(packet, "lost")
        self._slip_loss(packet)
        if latency is not None:
            self._check_latency(packet, latency, self.latency_queue, self.latency_probe, self.latency_waits)
        if self.pending_injections:
            self._match_injections(packet)

    # After a length error the receiver reads the rest of the frame as gap words, so a
    # delimiter in it would start a frame.  Any other word unlocks the receiver.
    def _check_hunt(self, words):
        delimiter = [f.IDLE, f.IDLE, f.SOF0, f.SOF1]
        for index in range(len(words) - 3):
            if words[index:index + 4] == delimiter:
                raise ScenarioError("the payload of a frame with a length error holds a delimiter")

    def _fate(self, packet, fate):
        packet.fates = {alternative: fate for alternative in packet.alternatives}
        packet.refused = {alternative: [] for alternative in packet.alternatives}

    # Exhaustion must be certain or impossible; the scenario must avoid the rest.
    def _take_pages(self, packet, keep):
        needed = f.pages_per_packet(packet.length)
        pages, _, _ = self._resources() if not self.open_admission else ([0, 0], None, None)
        lost = self._lost("pages")
        if self.page_count - lost[1] - pages[1] < needed:
            usable = self.page_count - lost[0]
            if usable - pages[0] >= needed:
                raise ScenarioError("whether the buffer has %d free pages depends on timing" % needed)
            # the frame holds what is left until it is dropped
            packet.transient = max(0, usable - pages[0])
            self.counted = False
            return False
        start = self.pages_taken
        self.pages_taken += needed
        packet.transient = needed
        if self.counted:
            packet.first_take = start
            # fewer than REUSE_PAGES pages freed so far: the FIFO is too shallow, so these pages
            # come from the high-water index, whose count is the number of takes
            if self.exact or (self.pages_taken <= self.page_count and start - pages[0] < REUSE_PAGES):
                packet.pages = list(range(start, start + needed))
        packet.page_count = needed if keep else 0
        if not keep:
            self.exact = False
        return True

    def _good_frame(self, packet):
        if not self._take_pages(packet, keep=True):
            self._fate(packet, "no_page")
            self.exact = False
            return
        _, descriptors, _ = self._resources() if not self.open_admission else (None, [0, 0], None)
        if self.descriptor_count - descriptors[1] < 1:
            if self.descriptor_count - descriptors[0] >= 1:
                raise ScenarioError("whether a descriptor is free depends on timing")
            packet.page_count = 0
            self._fate(packet, "no_descriptor")
            self.exact = False
            return

        # bitmaps by alternative; a frame that starts well after a background group write sees it
        pending = self.background
        if pending is not None and pending["kind"] == "group" \
                and packet.start > pending["start"] + BACKGROUND_LANDED_NS:
            self._settle_background()
            pending = None
        if pending is not None and pending["kind"] == "group" and pending["group"] == packet.group:
            bitmaps = {"old": pending["old"], "new": pending["new"]}
            packet.window = pending["window"]
            # a lookup in the cycle of the write is forwarded the new bitmap as written, unflipped
            flips = {"old": (self.table_flips.get(packet.group), 1), "new": (pending["flip"], 0)}
        else:
            bitmaps = {"only": self.table.get(packet.group, 0)}
            flips = {"only": (self.table_flips.get(packet.group), 1)}
        packet.table_errors = {alternative: flip for alternative, flip in flips.items() if flip[0]}
        for alternative, (flip, _) in packet.table_errors.items():
            if flip == "double":
                bitmaps[alternative] = 0
                if len(bitmaps) == 1:
                    self.interrupts[0] = "set"
                elif self.interrupts[0] != "set":
                    self.interrupts[0] = "unknown"
        packet.alternatives = list(bitmaps)
        if packet.window is not None:
            self.windows[packet.window].append(packet.serial)

        refusable, wait = self._splitter_backlog(packet, bitmaps)
        certain, possible = self._occupancy(wait) if not self.open_admission else ([0] * f.QUEUE_COUNT,
                                                                                    [0] * f.QUEUE_COUNT)
        if refusable and self._refused_whole(packet, bitmaps, certain, possible):
            return
        queued = {}
        frozen_states = {}
        for alternative, bitmap in bitmaps.items():
            packet.refused[alternative] = []
            if bitmap == 0:
                packet.fates[alternative] = "fanout_zero"
                continue
            packet.fates[alternative] = "committed"
            for destination in range(f.DESTINATIONS):
                if not bitmap >> destination & 1:
                    continue
                number = 4 * destination + packet.klass
                if number in queued:
                    queued[number].add(alternative)
                    continue
                if number == self.flush_queue and packet.end >= self.flush_start \
                        and packet.start <= self.flush_done and self.flush_done:
                    raise ScenarioError("a copy for queue %d while its flush may run" % number)
                if number in self.frozen:
                    if len(bitmaps) > 1:
                        raise ScenarioError("a frame with two bitmaps meets frozen queue %d" % number)
                    state = self._frozen_admission(number, packet)
                    if state == "refused":
                        packet.refused[alternative].append(number)
                    else:
                        queued[number] = {alternative}
                        frozen_states[number] = state
                        possible[number] += 1
                    continue
                admit = self._admit(number, certain, possible, packet)
                if admit is None:
                    admit = self._departure_of(number, packet) is not None
                    self.resolved["admitted" if admit else "refused"] += 1
                if admit:
                    queued[number] = {alternative}
                    possible[number] += 1
                    # a copy of this packet stays queued while the rest are split
                    if len(bitmaps) == 1:
                        certain[number] += 1
                else:
                    self._refuse(packet, alternative, number, certain, possible)
        for number, alternatives in sorted(queued.items()):
            copy = self._enqueue(packet, number, alternatives)
            if number in frozen_states:
                self._set_state(copy, frozen_states[number])

        if all(fate == "fanout_zero" for fate in packet.fates.values()):
            packet.page_count = 0
            self.exact = False
        elif any(fate == "fanout_zero" for fate in packet.fates.values()) or not packet.copies:
            self.exact = False

        background = self.background
        if packet.start < self.core_accept or (background is not None and background["kind"] == "control"
                                               and background["released"] & 3):
            self._make_optional(packet, "drop")
        if refusable and self.departures is None and not self.open_admission:
            if len(packet.alternatives) > 1:
                raise ScenarioError("a frame with two outcomes may also be refused by the splitter's backlog")
            self._make_optional(packet, "backlog", key=("backlog", packet.serial))

    # The splitter holds the packet it is splitting and up to twelve waiting behind it, and refuses one
    # more that cannot pass them (specification, Expedited first cells). The model runs the packets
    # that cannot pass through a splitter that starts each at its frame's end and takes its bound
    # time on it. A frame may be refused only if the thirteenth last of them would not have finished
    # within the skew of its end. Returns that and the frame's wait in this splitter before its split.
    def _splitter_backlog(self, packet, bitmaps):
        union = 0
        for bitmap in bitmaps.values():
            union |= bitmap
        if union == 0:
            return False, 0.0
        recent = [entry for entry in self.split_recent if entry[0] > packet.end - SPLIT_SKEW_NS]
        held = 0
        for _, klass, bitmap in recent:
            if klass == packet.klass:
                held |= bitmap
        single = all(bin(bitmap).count("1") == 1 for bitmap in bitmaps.values())
        if single and not held & union:
            return False, 0.0
        start = max(packet.end, self.split_recent[-1][0] if self.split_recent else 0)
        work = (SPLIT_COPY_CYCLES * bin(union).count("1") + SPLIT_PACKET_CYCLES) * CORE_CYCLE_NS
        self.split_recent = recent + [(start + work, packet.klass, union)]
        return len(recent) >= SPLIT_HELD and not self.open_admission, start - packet.end

    # With a log, a frame that may have been refused and shows no copy was either refused whole or
    # had every copy refused by its queue, and leaves nothing queued either way. A queue that must
    # have admitted its copy rules out the second.
    def _refused_whole(self, packet, bitmaps, certain, possible):
        if self.departures is None:
            return False
        union = sum(bitmaps.values()) if len(bitmaps) == 1 else 0
        numbers = [4 * destination + packet.klass for destination in range(f.DESTINATIONS)
                   if union >> destination & 1]
        if any(self._departure_of(number, packet) is not None for number in numbers):
            return False
        background = self.background
        if len(bitmaps) > 1 or packet.start < self.core_accept or any(number in self.frozen for number in numbers) \
                or (background is not None and background["kind"] == "control" and background["released"] & 3):
            raise ScenarioError("a frame with another uncertainty may also be refused by the splitter's backlog")
        self.resolved["backlog"] += 1
        packet.fates["only"] = "backlog"
        if any(self._admit(number, certain, possible) is True for number in numbers):
            return True
        packet.fates["only"] = "committed"
        packet.refused["only"] = []
        for number in numbers:
            self._refuse(packet, "only", number, certain, possible)
        self._make_optional(packet, "backlog", key=("backlog", packet.serial))
        return True

    def _departure_of(self, number, packet):
        return self.departures.get((number, packet.payload[:PAYLOAD_KEY]))

    def _enqueue(self, packet, number, alternatives):
        queue = self.queues[number]
        every = set(packet.alternatives)
        copy = Copy(len(self.copies), packet, number,
                    UNTOUCHED if self._blocked(queue) else ACTIVE,
                    None if alternatives == every else alternatives)
        if copy.state == ACTIVE:
            self.exact = False
        else:
            queue.untouched = True
        packet.terms = None
        if self.departures is not None:
            copy.departure = self._departure_of(number, packet)
            if copy.departure is not None:
                heapq.heappush(self.departing, (copy.departure, copy.ident, copy))
        self.copies.append(copy)
        packet.copies.append(copy)
        queue.pending.append(copy)
        if self.deadline is not None:
            self._give_deadline(copy)
        return copy

    # A frame that may be dropped as a whole gets a second alternative in which it is.
    # Frames of one reset or clock return share a window, so the checker can ask that
    # the dropped ones come before the delivered ones.
    def _make_optional(self, packet, fate, key=None):
        if len(packet.alternatives) > 1:
            raise ScenarioError("frame with two independent uncertainties")
        if key is not None:
            pass
        elif fate == "drop":
            key = ("core", self.core_accept)
        else:
            key = ("ingress", self.ingress_ready)
        if self.window_key != key:
            self.windows.append([])
            self.window_key = key
        packet.window = len(self.windows) - 1
        self.windows[packet.window].append(packet.serial)
        old = packet.alternatives[0]
        packet.terms = None
        packet.alternatives = [fate, old]
        packet.fates = {fate: fate, old: packet.fates[old]}
        packet.refused = {fate: [], old: packet.refused[old]}
        packet.drops = {old: packet.drops[old]} if old in packet.drops else {}
        for copy in packet.copies:
            copy.alternatives = {old}
        if packet.page_count:
            self.exact = False
        self.counted = False

    # Each measurement gives the checker its queue, its frame and the bound that applies, None where the
    # queue was not known to be empty
    def _check_latency(self, packet, bound, number, probe=False, waits=False):
        if packet.alternatives != ["only"] or packet.fates["only"] != "committed" \
                or len(packet.copies) != 1:
            raise ScenarioError("expect_latency must precede a good fanout-one frame")
        queue = self.queues[packet.copies[0].queue]
        if number != queue.number:
            raise ScenarioError("the measurement names queue %d, its frame's copy goes to queue %d"
                                % (number, queue.number))
        entry = {"bound": bound, "queue": queue.number, "frame": packet.serial}
        self.latencies.append(entry)
        if self.open_admission:
            return
        # Under traffic without drains a probe may find a copy of another packet in its queue,
        # or one whose line the log shows only later; its latency is then not bounded.
        if self.departures is not None and len(queue.pending) != 1:
            entry["bound"] = None
            self.resolved["busy_probes"] += 1
            return
        if not self._deliverable(queue) or queue.window < 1:
            raise ScenarioError("expect_latency needs an empty queue with credit (queue %d)"
                                % queue.number)
        if len(queue.pending) != 1 and probe:
            entry.update(self._read_condition(packet, queue.pending[:-1]))
            if waits:
                entry["unread"] = True
            return
        if waits:
            raise ScenarioError("a probe that waits needs a copy ahead of it in queue %d" % queue.number)
        if len(queue.pending) != 1:
            raise ScenarioError("expect_latency needs an empty queue with credit (queue %d)"
                                % queue.number)

    # A copy has left its queue once its last cell has been picked (specification, Queues, scheduling
    # and credits), and a word is read only after its cell's pick. A packet's words are read once for
    # each of its copies, so a probe behind copies of its queue meets an empty queue if the log shows
    # every word of those packets read at the SRAM as often as the packet has copies, since its frame
    # began and by the probe's last payload byte; the checker bounds its latency only then. The model's
    # frame times must be the testbench's here, less the lead after the `at`, and they are lower bounds,
    # so the comparison errs towards leaving a probe unbounded.
    def _read_condition(self, packet, ahead):
        if self.behind:
            raise ScenarioError("a probe behind copies of its queue needs the testbench's time, so an "
                                "at that catches up with it must come first")
        copies = []
        for copy in ahead:
            earlier = copy.packet
            if earlier.pages is None or any(other.state != ACTIVE or other.alternatives is not None
                                            or other.cut_cells is not None for other in earlier.copies):
                raise ScenarioError("a probe may wait only behind copies with known pages of packets "
                                    "whose every copy is sure to be sent whole")
            words = [f.cell_address(earlier.pages, cell) + word for cell in range(earlier.cells)
                     for word in range(f.words_in_cell(earlier.length, cell))]
            copies.append([earlier.start, words, len(earlier.copies)])
        return {"read_by": packet.end - 2 * WORD_NS - self.at_lead, "copies": copies}

    # SRAM errors

    # The owner of a page is known only while nothing has been freed since the last
    # core reset, and the flip must land between the packet's last write and its first
    # read, so the scenario must hold the packet's queues without credit.
    def _do_sram_flip(self, address, bit, bit2=None):
        mask = 1 << bit
        if bit2 is not None:
            mask ^= 1 << bit2
        owner = None
        for packet in self.packets:
            if self._live(packet) == "free" or packet.page_count == 0:
                continue
            if packet.pages is None:
                raise ScenarioError("page of SRAM address %05x not predictable (packet %d "
                                    "took pages after a free)" % (address, packet.serial))
            if address >> 6 in packet.pages:
                owner = packet
        if owner is None:
            return
        if any(copy.state != UNTOUCHED for copy in owner.copies) or len(owner.alternatives) > 1:
            raise ScenarioError("SRAM flip into packet %d that may be read already" % owner.serial)
        if self.now - owner.end < FLIP_SETTLE_NS:
            raise ScenarioError("SRAM flip into packet %d before its writes are done" % owner.serial)
        location = f.word_location(owner.pages, address)
        if location is None:
            return
        cell, word = location
        if cell >= owner.cells or word >= f.words_in_cell(owner.length, cell):
            return
        owner.flips[location] = owner.flips.get(location, 0) ^ mask
        self._read_errors(owner)

    # payload as read, error flag, corrected and uncorrectable words per copy read
    def _read_errors(self, packet):
        payload = bytearray(packet.payload)
        corrected = uncorrectable = 0
        for (cell, word), mask in packet.flips.items():
            count = bin(mask).count("1")
            if count == 1:
                corrected += 1
            elif count == 2:
                uncorrectable += 1
                for bit in range(64):
                    if mask >> bit & 1:
                        index = cell * f.CELL_PAYLOAD + word * 8 + bit // 8
                        if index >= packet.length:
                            raise ScenarioError("double flip in the unused bytes of a last cell")
                        payload[index] ^= 1 << (bit % 8)
            elif count > 2:
                raise ScenarioError("more than two flipped bits in one SRAM word")
        return bytes(payload), int(uncorrectable > 0), uncorrectable, corrected

    # counters

    def _copy_terms(self, copy):
        packet = copy.packet
        cells = packet.cells
        words = f.words_per_packet(packet.length)
        _, _, uncorrectable, corrected = self._read_errors(packet)
        full = {
            R["COPIES_COMPLETED"]: 1, R["CELLS_PICKED"]: cells, R["SRAM_WORDS_READ"]: words,
            R["SRAM_CORRECTED"]: corrected, R["SRAM_UNCORRECTABLE"]: uncorrectable,
            R["LINK_CELLS_SENT0"] + self.queues[copy.queue].link: cells,
            QUEUE_COUNTERS + 4 * copy.queue + 2: cells,
        }
        if copy.state in (UNTOUCHED, DROPPED, STUCK, OPEN, FLUSHED, UNREACHED):
            return {address: (0, 0) for address in full}, copy.state not in (UNTOUCHED,)
        if copy.cut_cells is not None:
            # the cells of the pages before the bad link, all of them whole, then the release
            cells = copy.cut_cells
            if any(cell < cells for cell, _ in packet.flips):
                raise ScenarioError("SRAM flips in a copy cut by a bad link are not modelled")
            full = {R["CELLS_PICKED"]: cells, R["SRAM_WORDS_READ"]: cells * f.WORDS_PER_CELL,
                    R["LINK_CELLS_SENT0"] + self.queues[copy.queue].link: cells,
                    QUEUE_COUNTERS + 4 * copy.queue + 2: cells, R["COPIES_TRUNCATED"]: 1,
                    R["COPIES_COMPLETED"]: 0, R["SRAM_CORRECTED"]: 0, R["SRAM_UNCORRECTABLE"]: 0}
        elif copy.damage:
            # A link reset ends a head copy with cells picked after any of them, so the copy is
            # completed or truncated, with at least one cell picked and read.
            full[R["COPIES_TRUNCATED"]] = 1
            lowest = {R["CELLS_PICKED"]: 1, R["SRAM_WORDS_READ"]: 1, QUEUE_COUNTERS + 4 * copy.queue + 2: 1}
            if copy.state == DELIVERED and copy.alternatives is None:
                return {address: (lowest.get(address, 0), value) for address, value in full.items()}, True
        if copy.state == DELIVERED and copy.alternatives is None:
            return {address: (value, value) for address, value in full.items()}, True
        final = copy.state in (DELIVERED, MAYBE)
        return {address: (0, value) for address, value in full.items()}, final

    def _packet_terms(self, packet):
        options = []
        for alternative in packet.alternatives:
            fate = packet.fates[alternative]
            terms = {}

            def add(address, lo, hi=None):
                old = terms.get(address, (0, 0))
                terms[address] = (old[0] + lo, old[1] + (lo if hi is None else hi))

            words = f.words_per_packet(packet.length)
            if fate in ("committed", "fanout_zero", "backlog"):
                add(R["FRAMES_GOOD"], 1)
                add(R["SRAM_WORDS_WRITTEN"], words)
            if fate == "fanout_zero":
                add(R["DROP_FANOUT_ZERO"], 1)
            if fate == "backlog":
                add(R["DROP_BACKLOG"], 1)
            flip = packet.table_errors.get(alternative)
            if flip is not None:
                add(R["ECC_CORRECTED" if flip[0] == "single" else "ECC_UNCORRECTABLE"], flip[1], 1)
            if fate == "crc":
                add(R["DROP_CRC"], 1)
                add(R["SRAM_WORDS_WRITTEN"], words)
            if fate == "length":
                add(R["DROP_LENGTH"], 1)
            if fate == "truncated":
                add(R["DROP_TRUNCATED"], 1)
                add(R["SRAM_WORDS_WRITTEN"], 0, max(0, 2 * (packet.cut_words - 4)) // 8)
            if fate == "no_page":
                add(R["DROP_NO_PAGE"], 1)
                add(R["SRAM_WORDS_WRITTEN"], 0, words)
            if fate == "no_descriptor":
                add(R["DROP_NO_DESCRIPTOR"], 1)
                add(R["SRAM_WORDS_WRITTEN"], words)
            if fate == "slip":
                # the frame in flight may be counted, with a false length its words written
                add(R["DROP_CRC"], 0, 1)
                add(R["DROP_LENGTH"], 0, 1)
                add(R["DROP_TRUNCATED"], 0, 1)
                add(R["SRAM_WORDS_WRITTEN"], 0, f.words_per_packet(f.MAX_LENGTH))
            if fate == "drop":
                # a frame that meets a core still waiting for its SRAM flush is drained
                # and dropped; the counter that records it is not specified
                add(R["DROP_TRUNCATED"], 0, 1)
                add(R["SRAM_WORDS_WRITTEN"], 0, words)
            if fate == "committed":
                for copy in packet.copies:
                    if copy.state == OPEN:
                        # enqueued behind a frozen queue's victim, or refused by it
                        add(R["COPIES_ENQUEUED"], 0, 1)
                        add(QUEUE_COUNTERS + 4 * copy.queue, 0, 1)
                        add(R["COPIES_REFUSED"], 0, 1)
                        add(QUEUE_COUNTERS + 4 * copy.queue + 1, 0, 1)
                    elif copy.alternatives is None or alternative in copy.alternatives:
                        add(R["COPIES_ENQUEUED"], 1)
                        add(QUEUE_COUNTERS + 4 * copy.queue, 1)
                for number in packet.refused[alternative]:
                    add(R["COPIES_REFUSED"], 1)
                    add(QUEUE_COUNTERS + 4 * number + 1, 1)
                for number, lo, hi in packet.drops.get(alternative, []):
                    add(R["THRESHOLD_DROPS_0"] + (number & 3), lo, hi)
            options.append(terms)
        keys = set().union(*options)
        return {key: (min(option.get(key, (0, 0))[0] for option in options),
                      max(option.get(key, (0, 0))[1] for option in options)) for key in keys}

    # A packet's terms are fixed once its frame is processed; a copy's once it has left or
    # been dropped.
    def _terms(self, address):
        terms = {}
        for packet in self.packets:
            if packet.terms is None:
                packet.terms = self._packet_terms(packet)
            value = packet.terms.get(address)
            if value is not None and value != (0, 0):
                terms[("packet", packet.serial)] = (value[0], value[1], True, True)
        for copy in self.copies:
            if copy.terms is not None:
                values, final = copy.terms
            else:
                values, final = self._copy_terms(copy)
                if copy.state in (DELIVERED, DROPPED, MAYBE):
                    copy.terms = values, final
            value = values.get(address)
            if value is not None:
                terms[("copy", copy.ident)] = (value[0], value[1], final, True)
        for event in self.events:
            if event["address"] == address:
                monotone = event["lo"] is not None
                terms[event["key"]] = (event["lo"], event["hi"], self.now >= event["final"],
                                       monotone)
        if address in STREAMING:
            terms[("stream",)] = (0, None, False, True)
        return terms

    # predictions

    def _predict(self, address):
        name = NAMES.get(address, "%04x" % address)
        entry = {"address": address, "name": name, "mask": 0xFFFFFFFF, "lo": 0, "hi": 0,
                 "delta_from": None, "delta_lo": None, "delta_hi": None}
        if address in COUNTERS:
            terms = self._terms(address)
            lo = hi = 0
            for term in terms.values():
                lo = None if lo is None or term[0] is None else lo + term[0]
                hi = None if hi is None or term[1] is None else hi + term[1]
            entry["lo"], entry["hi"] = lo, hi
            previous = self.snapshots.get(address)
            if previous is not None:
                index, old = previous
                delta_lo = delta_hi = 0
                for key in set(terms) | set(old):
                    before = old.get(key, (0, 0, False, True))
                    after = terms.get(key, (0, 0, False, True))
                    if before[2]:
                        continue
                    if not (before[3] and after[3]):
                        delta_lo = delta_hi = None
                        break
                    low = 0 if after[0] is None or before[1] is None else max(0, after[0] - before[1])
                    high = None if after[1] is None or before[0] is None else after[1] - before[0]
                    delta_lo += low
                    delta_hi = None if delta_hi is None or high is None else delta_hi + high
                entry["delta_from"] = index
                entry["delta_lo"], entry["delta_hi"] = delta_lo, delta_hi
            self.snapshots[address] = (len(self.reads), terms)
            if lo is not None and hi is not None and (lo > 0xFFFFFFFF):
                entry["lo"] = entry["hi"] = None
            return entry
        value = self._level(address)
        if value is None:
            entry["mask"] = 0
        elif isinstance(value, tuple) and value[0] == "masked":
            entry["mask"], entry["lo"] = value[1]
            entry["hi"] = entry["lo"]
        elif isinstance(value, tuple):
            entry["lo"], entry["hi"] = value
        else:
            entry["lo"] = entry["hi"] = value
        return entry

    def _level(self, address):
        pages, descriptors, entries = self._resources()
        if address == R["ID"]:
            return ID_VALUE
        if address == R["VERSION"]:
            return VERSION_VALUE
        if address == R["CONTROL"]:
            return self.control
        if address == R["INTERRUPT_ENABLE"]:
            return self.interrupt_enable
        if address == R["GROUP_INDEX"]:
            return self.group_index
        if address == R["GROUP_BITMAP"]:
            return self.group_bitmap
        if address == R["WEIGHTS"]:
            return self.weights
        if address == R["QUEUE_RESERVE"]:
            return self.reserve
        if address == R["QUEUE_LIMIT"]:
            return self.limit
        if R["DROP_THRESHOLD_0"] <= address <= R["DROP_THRESHOLD_3"]:
            return self.thresholds[address - R["DROP_THRESHOLD_0"]]
        if address == R["FREE_PAGES"]:
            lost = self._lost("pages")
            return (self.page_count - lost[1] - pages[1], self.page_count - lost[0] - pages[0])
        if address == R["FREE_DESCRIPTORS"]:
            lost = self._lost("descriptors")
            return (self.descriptor_count - lost[1] - descriptors[1],
                    self.descriptor_count - lost[0] - descriptors[0])
        if address == R["POOL_FREE"]:
            lost = self._lost("entries")
            return (self.usable_entries - lost[1] - entries[1], self.usable_entries - lost[0] - entries[0])
        if address == R["QUARANTINED"]:
            return tuple(self.quarantined)
        if address == R["QUEUE_FLUSH"]:
            if self.now >= self.flush_done:
                return self.flush_queue
            return ("masked", (0x7FFFFFFF, self.flush_queue))
        if R["FROZEN_QUEUES_0"] <= address <= R["FROZEN_QUEUES_3"]:
            base = 32 * (address - R["FROZEN_QUEUES_0"])
            mask, value = 0xFFFFFFFF, 0
            for number, info in self.frozen.items():
                if base <= number < base + 32:
                    if info["certain"]:
                        value |= 1 << (number - base)
                    else:
                        mask &= ~(1 << (number - base))
            flushed = self.unfrozen
            if flushed is not None and base <= flushed["queue"] < base + 32 and self.now < flushed["at"]:
                mask &= ~(1 << (flushed["queue"] - base))
            return ("masked", (mask, value))
        if address == R["INTERRUPT_STATUS"]:
            mask = 0xFFFFFFFF & ~((1 << INTERRUPT_BITS) - 1)
            value = 0
            for bit, state in self.interrupts.items():
                if state != "unknown":
                    mask |= 1 << bit
                if state == "set":
                    value |= 1 << bit
            return ("masked", (mask, value))
        if address == R["STATUS"]:
            return ("masked", self._status())
        if address == R["ECC_INJECT"]:
            # bits 31 and 18 to 0 as written, bit 31 clear once the flip is known to be applied
            value = self.inject_register & 0x8007FFFF
            if self.inject_cleared is not None and self.now >= self.inject_cleared:
                return value & 0x7FFFFFFF if self.inject_register & 0xF <= 9 else value
            return ("masked", (0x7FFFFFFF if value >> 31 else 0x8007FFFF, value & 0x7FFFFFFF))
        if address == R["GROUP_COMMAND"]:
            return None
        if address in NAMES:
            return None
        return UNMAPPED

    def _status(self):
        known = {}
        now = self.now
        if self.ingress_state == "up" and now >= self.ingress_ready and now >= self.ingress_relock:
            known[0] = 1
        elif self.ingress_state in ("clock", "reset"):
            known[0] = 0
        if not self.credit_causes and now >= self.credit_ready:
            known[1] = 1
        elif self.credit_causes and now - self.credit_stop >= CREDIT_LOSS_NS:
            known[1] = 0
        for link in range(f.LINKS):
            if self.link_reset[link]:
                known[2 + link] = 0
            elif now >= self.link_ready[link]:
                known[2 + link] = 1
        if self.core_reset:
            known[6] = 0
        elif now >= self.core_ready:
            known[6] = 1
        if self.ingress_state == "clock":
            known[7] = 0 if now - self.ingress_clock_time >= 2000 else None
        elif now - self.ingress_clock_time >= 20000 or self.ingress_clock_time == 0:
            known[7] = 1
        if "clock" in self.credit_causes:
            known[8] = 0 if now - self.credit_clock_time >= 2000 else None
        elif now - self.credit_clock_time >= 20000 or self.credit_clock_time == 0:
            known[8] = 1
        mask = 0xFFFFFE00
        value = 0
        for bit, state in known.items():
            if state is None:
                continue
            mask |= 1 << bit
            value |= state << bit
        return mask, value

    # expectation

    # With departures from the log, each packet's pages and descriptor and each copy's pool
    # entry are held over a known stretch: from the frame to the packet line of its last copy
    # (its own line for an entry). The checker compares sampled free counts with that.
    def holdings(self):
        if self.departures is None or self.core_ready or any(self.outage_events.values()) \
                or any(self.link_ready) or self.unsynchronized or self.losses or self.pops_used:
            return None
        packets, entries = [], []
        for packet in self.packets:
            # a frame the splitter may have refused holds the same pages and nothing else either way
            if len(packet.alternatives) > 1 and (packet.alternatives[0] != "backlog" or packet.copies):
                return None
            times = [copy.departure for copy in packet.copies]
            last = None if not times or None in times else max(times)
            if packet.copies:
                packets.append([packet.start, packet.end, packet.page_count, last])
            elif packet.page_count:
                packets.append([packet.start, packet.end, packet.page_count,
                                packet.end + DEPARTURE_MARGIN_NS])
            elif packet.transient:
                # a dropped frame holds pages but no descriptor until it is freed
                packets.append([packet.start, packet.end, packet.transient,
                                packet.end + DEPARTURE_MARGIN_NS, 0])
            for copy in packet.copies:
                entries.append([packet.end, copy.departure])
        return {"packets": packets, "entries": entries, "pages": self.page_count,
                "descriptors": self.descriptor_count, "pool": self.usable_entries,
                "margin": DEPARTURE_MARGIN_NS}

    def expectation(self):
        queues = {}
        for copy in self.copies:
            if copy.state in (DROPPED, UNTOUCHED, STUCK, OPEN, FLUSHED, UNREACHED):
                continue
            payload, error, _, _ = self._read_errors(copy.packet)
            required = (copy.state == DELIVERED and copy.alternatives is None
                        and not copy.damage)
            # a copy cut by a bad link sends the cells of the pages before it and no more
            cut = copy.cut_cells
            entry = {
                "copy": copy.ident, "frame": copy.packet.serial, "length": copy.packet.length,
                "payload": payload.hex(), "error": error, "required": required,
                "damage": copy.damage or copy.state == MAYBE or cut is not None,
                "prefix": copy.damage and copy.state != MAYBE,
                "alternatives": sorted(copy.alternatives) if copy.alternatives else None,
                "deadline": copy.deadline,
            }
            if cut is not None:
                entry["cut"] = cut
            queues.setdefault(str(copy.queue), []).append(entry)
        frames = {}
        for packet in self.packets:
            if len(packet.alternatives) > 1:
                frames[str(packet.serial)] = {
                    "alternatives": packet.alternatives,
                    "copies": {alternative: [copy.ident for copy in packet.copies
                                             if copy.alternatives is None
                                             or alternative in copy.alternatives]
                               for alternative in packet.alternatives},
                }
        return {
            "queues": queues,
            "frames": frames,
            "windows": [window for window in self.windows if window],
            "reads": self.reads,
            "latencies": self.latencies,
            "resolved": self.resolved,
            "mark_times": self.mark_times,
            "holdings": self.holdings(),
            "marks": self.marks,
            "tolerances": self.tolerances,
            "injections_used": self.injections_used,
            "pops_used": self.pops_used,
        }


def predict(text):
    return Model().run(parse_stimulus(text)).expectation()
