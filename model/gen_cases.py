#!/usr/bin/env python3
import argparse
import glob
import os
import re
from collections import defaultdict

from mtr_model import (Top, Msg, record_word, msg_word, LINKS, BANKS, TIMEOUT,
                       REQ0, REQ1, RSP0, RSP1)

SCRIPT = "model/gen_cases.py"
WORDS = (2, 8, 2, 2, 32)

MSG, READY, TIME, REGW, STIM_END = 0x01, 0x02, 0x03, 0x04, 0x0F
REC, REGR, LOSSY, EXPECT_END = 0x11, 0x12, 0x13, 0x1F

SWEEP_FLAG = 1

# idle sweep of one bank takes 128 cycles, plus the read pipeline
SWEEP_BOUND_IDLE = 140
SWEEP_PHASES = (0, 17, 64, 101, 127)


def viol_addr(link, cls):
    return 0x0100 + 8 * link + cls - 1


def link_addr(link, offset):
    return 0x1000 + 0x200 * link + offset


LINK_CTRL, TIMEOUT_LIMIT, DROP_COUNT, OVERFLOW_COUNT = 0, 1, 3, 4
HIST_LOST0, HIST_LOST1, RETIRE_COUNT = 5, 6, 7


def hist_addr(link, lane, bin_, word):
    return link_addr(link, 0x100 | lane << 7 | bin_ << 1 | word)


def line(kind, cycle, link, flags, data):
    fields = (kind, cycle, link, flags, data)
    return "_".join("%0*x" % (width, value) for width, value in zip(WORDS, fields))


class Case:
    def __init__(self, name, base_time=0):
        self.name = name
        self.base_time = base_time
        self.messages = defaultdict(lambda: defaultdict(list))
        self.ready = {}
        self.setup = []
        self.lossy = {}
        self.length = 0

    def now(self, cycle):
        return self.base_time + cycle

    def put(self, cycle, link, slot, tag, opcode, length, ts=None, requester=0x1234):
        ts = self.now(cycle) if ts is None else ts
        msg = Msg(ts, tag, opcode, length, requester ^ link)
        slots = self.messages[cycle][link]
        assert all(s != slot for s, _ in slots), (cycle, link, slot)
        slots.append((slot, msg))
        slots.sort()
        self.length = max(self.length, cycle + 1)
        return msg

    def write(self, addr, value):
        self.setup.append((addr, value))

    def run(self, sweep_phase):
        top = Top(sweep_phase)
        for addr, value in self.setup:
            if addr >= 0x1000:
                link = top.links[(addr - 0x1000) >> 9]
                offset = addr & 0x1FF
                if offset == LINK_CTRL:
                    link.sweep_enable = bool(value & 1)
                    link.hist_shift = (value >> 4) & 0xF
                elif offset == TIMEOUT_LIMIT:
                    link.limit = value & 0x3FFFFFFF
        ready = 1
        cycle = 0
        while cycle < self.length or top.pending:
            ready = self.ready.get(cycle, ready)
            messages = {link: list(slots) for link, slots in self.messages[cycle].items()}
            top.step(messages, ready, self.now(cycle))
            cycle += 1
            assert cycle < self.length + 5000, "case does not drain"
        return top

    def generate(self, directory):
        runs = [self.run(phase) for phase in SWEEP_PHASES]
        first = runs[0]
        expect = []
        for n in range(LINKS):
            outcomes = []
            for top in runs:
                link = top.links[n]
                records = [(r.cls, r.source, r.slot, r.tag, r.opcode,
                            None if r.source else r.value) for r in link.made]
                message_records = [r for r in records if not r[1]]
                sweep_records = sorted(r for r in records if r[1])
                outcomes.append((message_records, sweep_records, link.viol, link.drop,
                                 link.overflow, link.retire, link.hist))
            assert all(o == outcomes[0] for o in outcomes), \
                "%s: link %d depends on the sweep phase" % (self.name, n)

            link = first.links[n]
            for record in link.made:
                low = high = record.value
                flags = 0
                if record.source:
                    flags = SWEEP_FLAG
                    low = link.limit + 1
                    high = link.limit + SWEEP_BOUND_IDLE
                data = low << 96 | high << 64 | record_word(record)
                expect.append(line(REC, 0, n, flags, data))

            if n in self.lossy:
                start, low, high = self.lossy[n]
                earlier = sum(1 for cycle in link.made_cycle if cycle < start)
                low += earlier
                high += earlier
                choice = link.overflow - link.lost_full
                expect.append(line(LOSSY, 0, n, 0, choice << 32 | high << 16 | low))
            else:
                expect.append(line(REGR, 0, n, 0, link_addr(n, OVERFLOW_COUNT) << 32 | link.overflow))
            for cls in range(1, 6):
                expect.append(line(REGR, 0, n, 0, viol_addr(n, cls) << 32 | link.viol[cls]))
            expect.append(line(REGR, 0, n, 0, link_addr(n, DROP_COUNT) << 32 | link.drop))
            expect.append(line(REGR, 0, n, 0, link_addr(n, RETIRE_COUNT) << 32 | link.retire))
            for lane in range(2):
                bins = {b for b in range(64) if link.hist[lane][b]} | {0, 63}
                for bin_ in sorted(bins):
                    value = link.hist[lane][bin_]
                    expect.append(line(REGR, 0, n, 0, hist_addr(n, lane, bin_, 0) << 32 | value & 0xFFFFFFFF))
                    expect.append(line(REGR, 0, n, 0, hist_addr(n, lane, bin_, 1) << 32 | value >> 32))
                expect.append(line(REGR, 0, n, 0, link_addr(n, HIST_LOST0 + lane) << 32))
        expect.append(line(EXPECT_END, 0, 0, 0, 0))

        stim = [line(TIME, 0, 0, 0, self.base_time)]
        for addr, value in self.setup:
            stim.append(line(REGW, 0, 0, 0, addr << 32 | value))
        for cycle in sorted(set(self.messages) | set(self.ready)):
            if cycle in self.ready:
                stim.append(line(READY, cycle, 0, 0, self.ready[cycle]))
            for link, slots in sorted(self.messages[cycle].items()):
                for slot, msg in slots:
                    stim.append(line(MSG, cycle, link, slot, msg_word(msg)))
        stim.append(line(STIM_END, self.length, 0, 0, 0))

        for suffix, lines in (("stim", stim), ("expect", expect)):
            path = os.path.join(directory, "%s.%s.hex" % (self.name, suffix))
            with open(path, "w") as handle:
                handle.write("// made by %s from the reference model, do not edit\n" % SCRIPT)
                handle.write("\n".join(lines) + "\n")


def tag_of(bank, row):
    return row % 128 * BANKS + bank % BANKS


def rules_case():
    case = Case("rules", base_time=0x0001FFFFFF80)
    for n in range(LINKS):
        case.write(link_addr(n, TIMEOUT_LIMIT), 600 + 10 * n)
        case.write(link_addr(n, LINK_CTRL), 1 | (n % 4) << 4)
    script = [
        # plain request and response on both lanes
        [(0, REQ0, 1, 5, 16), (20, RSP0, 1, 5, 16)],
        [(0, REQ1, 2, 6, 32), (33, RSP1, 2, 6, 32)],
        # response without request
        [(0, RSP0, 3, 7, 1)],
        [(0, RSP1, 4, 7, 1)],
        # duplicate, then the response matches the second request
        [(0, REQ0, 5, 9, 4), (6, REQ1, 5, 10, 5), (15, RSP1, 5, 10, 5)],
        # opcode takes priority over length
        [(0, REQ0, 6, 3, 8), (9, RSP0, 6, 4, 9)],
        [(0, REQ1, 7, 3, 8), (9, RSP1, 7, 3, 9)],
        # request over an invalid entry after a retire is no duplicate
        [(0, REQ0, 9, 11, 2), (2, RSP0, 9, 11, 2), (4, REQ0, 9, 12, 3), (40, RSP0, 9, 12, 3)],
        # same index in one cycle
        [(0, REQ0, 10, 1, 1), (0, RSP0, 10, 1, 1)],
        [(0, REQ0, 11, 1, 1), (0, REQ1, 11, 2, 2), (8, RSP1, 11, 2, 2)],
        [(0, REQ1, 12, 1, 1), (5, RSP0, 12, 1, 1), (5, RSP1, 12, 1, 1)],
        [(0, REQ0, 13, 1, 1), (0, REQ1, 13, 1, 1), (0, RSP0, 13, 1, 1), (0, RSP1, 13, 1, 1)],
        # same index back to back
        [(0, REQ0, 14, 2, 7), (1, RSP0, 14, 2, 7), (2, REQ1, 14, 3, 7), (3, RSP1, 14, 3, 7)],
        [(0, REQ0, 15, 2, 7), (1, REQ0, 15, 2, 7), (2, RSP1, 15, 2, 7), (3, RSP0, 15, 2, 7)],
        [(0, REQ0, 16, 2, 7), (1, RSP1, 16, 4, 7), (2, REQ0, 16, 2, 7), (3, RSP1, 16, 2, 8)],
        # two violations issued together: one record, one overflow
        [(0, RSP0, 17, 1, 1), (0, RSP1, 18, 1, 1)],
    ]
    cycle = 0
    for n in range(LINKS):
        cycle = 4 * n
        for k, scenario in enumerate(script):
            row = 3 + 6 * k
            for offset, slot, tag_index, opcode, length in scenario:
                tag = tag_of(tag_index + n, row + tag_index // BANKS)
                case.put(cycle + offset, n, slot, tag, opcode + n, length)
            cycle += max(offset for offset, *_ in scenario) + 3

    # latency limits and stamp rules on a fresh row
    for n in range(LINKS):
        limit = 600 + 10 * n
        start = 400
        row = 100 + n
        pairs = [
            (0, limit), (1, limit + 1), (2, 0x7FFFFFFF), (3, (1 << 32) - 5),
            (4, (63 << (n % 4)) - 1), (5, (64 << (n % 4)) - 1), (6, 64 << (n % 4)),
        ]
        for bank, latency in pairs:
            tag = tag_of(bank, row)
            ts = case.now(start + bank)
            case.put(start + bank, n, REQ0 if bank % 2 else REQ1, tag, 20, 4, ts=ts)
            case.put(start + bank + 3, n, RSP1 if bank % 2 else RSP0, tag, 20, 4,
                     ts=ts + latency)
    return case


def conflict_case():
    case = Case("conflict", base_time=0x000012340000)
    for n in range(LINKS):
        row = 10 + 5 * n
        cycles = 20 + n

        # both requests in one bank, on odd links a response there too
        for cycle in range(cycles):
            bank = (3 * cycle + n) % BANKS
            case.put(cycle, n, REQ0, tag_of(bank, row + cycle), 2, 16)
            case.put(cycle, n, REQ1, tag_of(bank, row + cycle + 40), 2, 16)
            if n % 2:
                case.put(cycle, n, RSP0, tag_of(bank, row + cycle + 80), 2, 16)

        # responses for every request, a dropped one shows as no request
        for cycle in range(cycles):
            bank = (3 * cycle + n) % BANKS
            case.put(200 + 2 * cycle, n, RSP0, tag_of(bank, row + cycle), 2, 16)
            case.put(201 + 2 * cycle, n, RSP1, tag_of(bank, row + cycle + 40), 2, 16)

        # all four slots in one bank
        bank = n % BANKS
        for k, slot in enumerate((REQ0, REQ1, RSP0, RSP1)):
            case.put(300, n, slot, tag_of(bank, 120 + k), 3, 1)
    return case


def overflow_case():
    case = Case("overflow", base_time=0x0000FFFF0000)

    # merge contention: every link makes a record in every cycle
    for n in range(LINKS):
        for cycle in range(24):
            tag = tag_of(cycle % BANKS, (4 * n + cycle // BANKS) % 128)
            case.put(cycle, n, RSP0, tag, 1 + n, 2)

    # record stream stalled while links 2 and 5 make 100 records each
    case.ready[200] = 0
    case.ready[600] = 1
    for n in (2, 5):
        for k in range(100):
            tag = tag_of(k % BANKS, (40 + k // BANKS) % 128)
            case.put(220 + k, n, RSP1, tag, 9, 3)
        case.lossy[n] = (200, 65, 71)
    return case


def timeout_case():
    case = Case("timeout", base_time=0x00000000F000)
    limit = 300
    for n in range(LINKS):
        case.write(link_addr(n, TIMEOUT_LIMIT), limit)
    case.write(link_addr(7, LINK_CTRL), 0)
    for n in range(LINKS):
        row = 5 + n
        # lost response found by the sweep, late response retires silently
        case.put(0, n, REQ0, tag_of(1, row), 21, 4)
        case.put(800, n, RSP0, tag_of(1, row), 21, 4)
        # response over the limit before the sweep sees the entry
        case.put(0, n, REQ1, tag_of(2, row), 22, 4)
        case.put(10, n, RSP1, tag_of(2, row), 22, 4, ts=case.now(0) + limit + 1)
        # request replaces an expired entry without a duplicate
        case.put(1, n, REQ0, tag_of(3, row + 40), 23, 4)
        case.put(900, n, REQ1, tag_of(3, row + 40), 24, 5)
        case.put(910, n, RSP0, tag_of(3, row + 40), 24, 5)
        # latency exactly at the limit
        case.put(2, n, REQ0, tag_of(4, row), 25, 4)
        case.put(5, n, RSP1, tag_of(4, row), 25, 4, ts=case.now(2) + limit)
    return case


SLOTS = {"req0": REQ0, "req1": REQ1, "rsp0": RSP0, "rsp1": RSP1}
FIELD = re.compile(r"(tag|opcode|length|requester) (0x[0-9a-fA-F]+|\d+)")
STAMP = re.compile(r"time stamp T(?: \+ (0x[0-9a-fA-F]+|\d+))?")


# stimulus lines of a counterexample note, such as
#   cycle 20  rsp0 tag 0x010 opcode 0x01 length 0x04, time stamp T + 0x80000005
# with T the time_in of the note's first cycle
def read_note(case, path, start):
    link = 0
    last = start
    in_stimulus = False
    for text in open(path):
        text = text.strip()
        if text.startswith("Stimulus"):
            in_stimulus = True
            found = re.search(r"link (\d)", text)
            link = int(found.group(1)) if found else 0
            continue
        if text.startswith("Expected"):
            break
        if not in_stimulus or not text.startswith("cycle"):
            continue
        cycle = start + int(text.split()[1])
        rest = text.split(None, 2)[2]
        for part in re.split(r",\s*(?=req|rsp)", rest):
            slot = SLOTS[part.split()[0]]
            fields = {name: int(value, 0) for name, value in FIELD.findall(part)}
            stamp = STAMP.search(part)
            ts = None
            if stamp:
                ts = case.now(start) + (int(stamp.group(1), 0) if stamp.group(1) else 0)
            case.put(cycle, link, slot, fields["tag"], fields["opcode"], fields["length"],
                     ts=ts, requester=fields.get("requester", 0) ^ link)
            last = max(last, cycle)
    return last


def counterexample_case(directory):
    case = Case("counterexamples", base_time=0x000055550000)
    notes = sorted(glob.glob(os.path.join(directory, "murphi_*.txt")))
    assert notes, "no counterexample notes in " + directory
    start = 0
    for path in notes:
        start = read_note(case, path, start) + 200
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    args = parser.parse_args()
    cases = (rules_case(), conflict_case(), overflow_case(), timeout_case(),
             counterexample_case(args.out))
    for case in cases:
        case.generate(args.out)


if __name__ == "__main__":
    main()
