from collections import deque, namedtuple

MASK32 = (1 << 32) - 1

NO_REQUEST = 1
DUPLICATE_TAG = 2
LENGTH_MISMATCH = 3
OPCODE_MISMATCH = 4
TIMEOUT = 5

REQ0, REQ1, RSP0, RSP1 = range(4)

LINKS = 8
BANKS = 8
ROWS = 128
QUEUE_DEPTH = 4
FIFO_DEPTH = 64
CLEAR_CYCLES = 128
DEFAULT_LIMIT = 100000

Msg = namedtuple("Msg", "ts tag opcode length requester")
Entry = namedtuple("Entry", "valid expired ts opcode length requester")
Record = namedtuple("Record", "cls link source slot tag opcode value")

EMPTY = Entry(0, 0, 0, 0, 0, 0)


def msg_word(msg):
    return ((msg.ts & ((1 << 48) - 1)) << 48 | (msg.tag & 0x3FF) << 38
            | (msg.opcode & 0x3F) << 32 | (msg.length & 0xFF) << 24
            | (msg.requester & 0xFFFF) << 8)


def record_word(rec):
    return (1 << 63 | rec.cls << 60 | rec.link << 57 | rec.source << 56
            | rec.slot << 54 | rec.tag << 44 | rec.opcode << 38
            | (rec.value & MASK32))


def age(later, earlier):
    d = (later - earlier) & MASK32
    return 0 if d >> 31 else d


def hist_bin(latency, shift):
    return min(latency >> shift, 63)


class Link:
    def __init__(self, link_id, sweep_phase=0):
        self.link_id = link_id
        self.limit = DEFAULT_LIMIT
        self.hist_shift = 0
        self.sweep_enable = True
        self.table = [EMPTY] * (BANKS * ROWS)
        self.sweep_row = [sweep_phase % ROWS] * BANKS

        self.waiting = None
        self.queue = deque()
        self.stages = [[] for _ in range(3)]
        self.out = None
        self.fifo = deque()

        self.viol = [0] * 6
        self.drop = 0
        self.overflow = 0
        self.lost_full = 0
        self.retire = 0
        self.hist = [[0] * 64 for _ in range(2)]
        self.made = []
        self.made_cycle = []
        self.cycle = 0

    # table access, one per bank and cycle
    def access(self, slot, msg, req):
        entry = self.table[msg.tag]
        new = Entry(1, 0, msg.ts & MASK32, msg.opcode, msg.length, msg.requester)
        if req:
            self.table[msg.tag] = new
            if entry.valid and not entry.expired:
                return (DUPLICATE_TAG, msg.ts & MASK32), None
            return None, None

        if not entry.valid:
            return (NO_REQUEST, msg.ts & MASK32), None
        self.table[msg.tag] = EMPTY
        if entry.expired:
            return None, None
        latency = age(msg.ts, entry.ts)
        if msg.opcode != entry.opcode:
            return (OPCODE_MISMATCH, latency), None
        if msg.length != entry.length:
            return (LENGTH_MISMATCH, latency), None
        if latency > self.limit:
            return (TIMEOUT, latency), None
        return None, (slot - RSP0, hist_bin(latency, self.hist_shift))

    def sweep(self, bank, time_now):
        row = self.sweep_row[bank]
        self.sweep_row[bank] = (row + 1) % ROWS
        tag = row * BANKS + bank
        entry = self.table[tag]
        if entry.valid and not entry.expired:
            entry_age = age(time_now, entry.ts)
            if entry_age > self.limit:
                self.table[tag] = entry._replace(expired=1)
                return Record(TIMEOUT, self.link_id, 1, 0, tag, entry.opcode, entry_age)
        return None

    # one core cycle; arrivals are the messages at the pins in this cycle
    def step(self, arrivals, time_now, ready, hold=False):
        chosen = self.record_stage(self.stages[2])
        self.stages[2] = self.stages[1]
        self.stages[1] = self.stages[0]

        # an arrival finds the queue full and a group waiting in the input register
        blocked = len(self.queue) == QUEUE_DEPTH and self.waiting is not None

        from_queue = bool(self.queue)
        group = self.queue[0] if from_queue else self.waiting
        issued = []
        used = set()
        pending = []
        for slot, msg in group or []:
            bank = msg.tag % BANKS
            if bank in used:
                pending.append((slot, msg))
            else:
                issued.append((slot, msg))
            used.add(bank)

        candidates = []
        for slot, msg in issued:
            violation, update = self.access(slot, msg, slot < RSP0)
            if violation:
                cls, value = violation
                candidates.append(Record(cls, self.link_id, 0, slot, msg.tag, msg.opcode, value))
            if update:
                lane, bin_ = update
                self.hist[lane][bin_] += 1
                self.retire += 1
        read = {msg.tag % BANKS for _, msg in issued}
        if self.sweep_enable:
            for bank in range(BANKS):
                if bank not in read:
                    record = self.sweep(bank, time_now)
                    if record:
                        candidates.append(record)
        for record in candidates:
            self.viol[record.cls] += 1
        self.stages[0] = candidates

        self.output_stage(chosen, ready)

        # a group that needs more cycles holds a queue place until it ends
        if from_queue:
            if pending:
                self.queue[0] = pending
            else:
                self.queue.popleft()
        elif group is not None:
            self.waiting = None
            if pending:
                self.queue.append(pending)
        if self.waiting is not None and len(self.queue) < QUEUE_DEPTH:
            self.queue.append(self.waiting)
            self.waiting = None

        if arrivals and (hold or blocked):
            self.drop += len(arrivals)
        elif arrivals:
            assert self.waiting is None
            self.waiting = list(arrivals)
        self.cycle += 1

    def record_stage(self, candidates):
        if not candidates:
            return None
        self.overflow += len(candidates) - 1
        self.made.append(candidates[0])
        self.made_cycle.append(self.cycle)
        return candidates[0]

    def output_stage(self, chosen, ready):
        if self.out is not None and ready:
            self.out = None
        if chosen is not None:
            if self.out is None and not self.fifo:
                self.out = chosen
                chosen = None
            elif len(self.fifo) < FIFO_DEPTH:
                self.fifo.append(chosen)
            else:
                self.overflow += 1
                self.lost_full += 1
        if self.out is None and self.fifo:
            self.out = self.fifo.popleft()

    @property
    def pending(self):
        return bool(self.waiting or self.queue or any(self.stages) or self.out or self.fifo)


class Top:
    def __init__(self, sweep_phase=0):
        self.links = [Link(n, sweep_phase) for n in range(LINKS)]
        self.buffers = [deque() for _ in range(LINKS)]
        self.beats = deque()
        self.last = LINKS - 1
        self.cycle = 0
        self.time_in = [0, 0]
        self.sent = []

    # one core cycle at the top's pins
    def step(self, messages, rec_ready, time_in):
        time_now = self.time_in[0] & MASK32
        self.time_in = [self.time_in[1], time_in]

        if self.beats and rec_ready:
            self.sent.append((self.cycle, self.beats.popleft()))

        picked = []
        if len(self.beats) < 2:
            for offset in range(1, LINKS + 1):
                link = (self.last + offset) % LINKS
                if self.buffers[link] and len(picked) < 2:
                    picked.append((link, self.buffers[link].popleft()))
        if picked:
            self.last = picked[-1][0]
            picked.sort()
            self.beats.append([record for _, record in picked])

        for n, link in enumerate(self.links):
            ready = len(self.buffers[n]) < 2
            if link.out is not None and ready:
                self.buffers[n].append(link.out)
            link.step(messages.get(n, []), time_now, ready)

        self.cycle += 1

    @property
    def pending(self):
        return bool(self.beats or any(self.buffers) or any(link.pending for link in self.links))
