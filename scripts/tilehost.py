#!/usr/bin/env python3

import os
import struct
import sys

MAGIC = 0x4C42
VERSION = 1
HEADER = 20
MAX_LENGTH = 1472
MAX_OPS = 121
MAX_BLOCK = (MAX_LENGTH - HEADER - 8) // 4

FLAG_OPEN = 0x01
FLAG_REPLY = 0x02
FLAG_REPLAY = 0x04

WRITE, READ, BLOCK = 1, 2, 3

OK, STALE, BUSY, MALFORMED = 0, 1, 2, 3
STATUS_NAMES = {OK: "ok", STALE: "stale", BUSY: "busy", MALFORMED: "malformed"}

OP_OK, OP_TIMEOUT, OP_IN_RESET, OP_NOT_FROZEN, OP_BAD_ADDRESS, OP_SKIPPED = range(6)


class ProtocolError(Exception):
    pass


def header(flags, nonce, count, seq, ops, status=0):
    return struct.pack(">HBBIIIHBB", MAGIC, VERSION, flags, nonce, count, seq, ops, status, 0)


def write(addr, data):
    return (WRITE, addr, 1, data)


def read(addr):
    return (READ, addr, 1, None)


def block_read(addr, words):
    return (BLOCK, addr, words, None)


def open_request(nonce):
    return header(FLAG_OPEN, nonce, 0, 0, 0)


def request(nonce, count, seq, ops):
    body = b""
    for code, addr, words, data in ops:
        body += struct.pack(">BBHI", code, 0, words, addr)
        if code == WRITE:
            body += struct.pack(">I", data)
    datagram = header(0, nonce, count, seq, len(ops)) + body
    if len(datagram) > MAX_LENGTH or len(ops) > MAX_OPS:
        raise ProtocolError("request exceeds the specification's limits")
    if reply_length(ops) > MAX_LENGTH:
        raise ProtocolError("reply would exceed the specification's limits")
    return datagram


def reply_length(ops):
    return HEADER + sum(8 + (0 if code == WRITE else 4 * words) for code, _, words, _ in ops)


def parse_header(datagram):
    if len(datagram) < HEADER:
        raise ProtocolError("datagram shorter than a header")
    magic, version, flags, nonce, count, seq, ops, status, _ = struct.unpack(">HBBIIIHBB", datagram[:HEADER])
    if magic != MAGIC or version != VERSION:
        raise ProtocolError("not a version 1 register protocol datagram")
    return {"flags": flags, "nonce": nonce, "count": count, "seq": seq, "ops": ops, "status": status}


def parse_reply(datagram):
    reply = parse_header(datagram)
    if not reply["flags"] & FLAG_REPLY:
        raise ProtocolError("datagram is not a reply")
    results = []
    pos = HEADER
    for _ in range(reply["ops"]):
        if pos + 8 > len(datagram):
            raise ProtocolError("reply ends inside an operation")
        code, status, words, addr = struct.unpack(">BBHI", datagram[pos:pos + 8])
        pos += 8
        count = 0 if code == WRITE else words
        if pos + 4 * count > len(datagram):
            raise ProtocolError("reply ends inside read data")
        data = list(struct.unpack(">%dI" % count, datagram[pos:pos + 4 * count]))
        pos += 4 * count
        results.append({"code": code, "status": status, "words": words, "addr": addr, "data": data})
    if pos != len(datagram):
        raise ProtocolError("reply is longer than its operations")
    reply["results"] = results
    return reply


class Session:
    """Host side of one session: open, then numbered requests."""

    def __init__(self, nonce=None):
        self.nonce = nonce if nonce is not None else int.from_bytes(os.urandom(4), "big")
        self.count = 0
        self.seq = 0

    def open(self):
        return open_request(self.nonce)

    def opened(self, datagram):
        reply = parse_header(datagram)
        if not reply["flags"] & FLAG_OPEN or reply["nonce"] != self.nonce:
            raise ProtocolError("not the reply to this open")
        if reply["status"] != OK:
            raise ProtocolError("open refused: " + STATUS_NAMES.get(reply["status"], "unknown"))
        self.count = reply["count"]

    def next(self, ops):
        self.seq += 1
        return request(self.nonce, self.count, self.seq, ops)

    def retry(self, ops):
        return request(self.nonce, self.count, self.seq, ops)

    def check(self, datagram):
        reply = parse_reply(datagram)
        if (reply["nonce"], reply["count"], reply["seq"]) != (self.nonce, self.count, self.seq):
            raise ProtocolError("reply belongs to another request")
        if reply["status"] == STALE:
            # an earlier copy of this request may still have run
            raise ProtocolError("session closed, outcome of the request unknown")
        return reply


WINDOWS = ((0x0104_0000, 0x0105_FFFF), (0x0280_0000, 0x02FF_FFFF))
IDENTITY = 0x4C42_0001


class Bridge:
    """Reference behaviour of the bridge for the testbench cases.

    Domain registers alias the way the development testbench stores them
    (word index from address bits 9:2).
    """

    def __init__(self):
        self.targets = {}
        self.scratch = 0
        self.domains = {1: "running", 2: "running"}
        self.frozen = [False, False]
        self.open_count = 0
        self.reset(quiet=False)

    def reset(self, quiet=True):
        self.active = False
        self.quiet = quiet
        self.saved = None
        self.last = 0
        self.scratch = 0
        self.open_count = 0

    def quiet_end(self):
        self.quiet = False

    def access(self, addr, value=None):
        if addr & 3:
            return OP_BAD_ADDRESS, 0
        top = addr >> 24
        if top == 0:
            if addr >= 0x1000:
                return OP_OK, 0 if value is not None else 0xE700_0000 | addr
            if addr == SCRATCH:
                if value is not None:
                    self.scratch = value
                return OP_OK, self.scratch
            if value is not None:
                raise ProtocolError("case writes a global the reference does not model")
            return OP_OK, IDENTITY if addr == 0 else 0
        if top not in self.domains:
            return OP_BAD_ADDRESS, 0
        if self.domains[top] == "reset":
            return OP_IN_RESET, 0
        if self.domains[top] != "running":
            return OP_TIMEOUT, 0
        key = (top, (addr >> 2) & 0xFF)
        if value is not None:
            self.targets[key] = value
        return OP_OK, self.targets.get(key, 0)

    def receive(self, source, datagram):
        magic, version, flags, nonce, count, seq, nops, _, _ = struct.unpack(">HBBIIIHBB", datagram[:HEADER])
        if version != VERSION:
            return header(FLAG_REPLY | (flags & FLAG_OPEN), nonce, count, seq, 0, MALFORMED)
        if flags & FLAG_OPEN:
            if self.quiet:
                return header(FLAG_OPEN | FLAG_REPLY, nonce, 0, seq, 0, BUSY)
            if not (self.active and self.nonce == nonce and self.source == source):
                self.open_count = self.open_count % 0xFFFFFFFF + 1
                self.active, self.nonce, self.count, self.source = True, nonce, self.open_count, source
                self.last, self.saved = 0, None
            return header(FLAG_OPEN | FLAG_REPLY, nonce, self.count, seq, 0)
        if not self.well_formed(datagram[HEADER:], nops):
            return header(FLAG_REPLY, nonce, count, seq, 0, MALFORMED)
        if not (self.active and nonce == self.nonce and count == self.count):
            return header(FLAG_REPLY, nonce, count, seq, 0, STALE)
        if seq == self.last + 1:
            body = self.execute(datagram[HEADER:], nops)
            self.last = seq
            self.saved = (nops, body)
            return header(FLAG_REPLY, nonce, count, seq, nops) + body
        if seq == self.last and self.saved is not None:
            nops, body = self.saved
            return header(FLAG_REPLY | FLAG_REPLAY, nonce, count, seq, nops) + body
        return None

    @staticmethod
    def well_formed(body, nops):
        pos, seen, length = 0, 0, HEADER
        while pos < len(body):
            if pos + 8 > len(body):
                return False
            code, _, words, _ = struct.unpack(">BBHI", body[pos:pos + 8])
            if code not in (WRITE, READ, BLOCK) or (code != BLOCK and words != 1) or words == 0:
                return False
            pos += 12 if code == WRITE else 8
            length += 8 if code == WRITE else 8 + 4 * words
            seen += 1
        return pos == len(body) and seen == nops and nops <= MAX_OPS and length <= MAX_LENGTH

    def execute(self, body, nops):
        out = b""
        pos = 0
        failed = False
        for _ in range(nops):
            code, _, words, addr = struct.unpack(">BBHI", body[pos:pos + 8])
            pos += 8
            data = []
            status = OP_SKIPPED if failed else OP_OK
            if code == WRITE:
                value = struct.unpack(">I", body[pos:pos + 4])[0]
                pos += 4
                if not failed:
                    status, _ = self.access(addr, value)
            elif code == READ:
                if not failed:
                    status, word = self.access(addr)
                data = [word if not failed and status == OP_OK else 0]
            else:
                window = [i for i, (base, last) in enumerate(WINDOWS)
                          if addr >= base and addr + 4 * words - 1 <= last]
                if not failed and (addr % 4 or not window):
                    status = OP_BAD_ADDRESS
                elif not failed and not self.frozen[window[0]]:
                    status = OP_NOT_FROZEN
                for i in range(words):
                    word = 0
                    if status == OP_OK:
                        status, word = self.access(addr + 4 * i)
                    data.append(word if status == OP_OK else 0)

                # a block that did not complete carries no data
                if status != OP_OK:
                    data = [0] * words
            failed = failed or status != OP_OK
            out += struct.pack(">BBHI", code, status, words, addr)
            out += b"".join(struct.pack(">I", d) for d in data)
        return out


# testbench case files: one 16-bit hex word per line
MARK_FIRST, MARK_LAST = 0x100, 0x200
SOURCE, BRIDGE_RESET, QUIET_WAIT, SLOW_TX, FAST_TX = 0x1000, 0x2001, 0x2002, 0x2003, 0x2004
DP_RESET_ON, DP_RESET_OFF, DP_CLOCK_OFF, DP_CLOCK_ON = 0x2010, 0x2011, 0x2012, 0x2013
FROZEN_ON, FROZEN_OFF = 0x2020, 0x2030
IDLE, REPLIES, WRITES_EXACTLY, DP_RESET_PULSE, WRITES_AT_MOST = 0x3000, 0x4000, 0x5000, 0x6000, 0x7000
ANY_BYTE = 0x8000


def datagram_words(datagram):
    words = []
    for i, byte in enumerate(datagram):
        mark = (MARK_FIRST if i == 0 else 0) | (MARK_LAST if i == len(datagram) - 1 else 0)
        words.append(mark | byte)
    return words


class Case:
    def __init__(self, name):
        self.name = name
        self.bridge = Bridge()
        self.stimulus = []
        self.expected = []
        self.replies = 0

    def send(self, source, datagram, drain=True, any_bytes=()):
        self.stimulus.append(SOURCE | source)
        self.stimulus += datagram_words(datagram)
        reply = self.bridge.receive(source, datagram)
        if reply is not None:
            self.expected.append(SOURCE | source)
            words = datagram_words(reply)
            for position in any_bytes:
                words[position] |= ANY_BYTE
            self.expected += words
            self.replies += 1
        if drain:
            self.drain()
        return reply

    def drain(self):
        self.stimulus.append(REPLIES | self.replies)
        self.stimulus.append(IDLE | 200)

    def control(self, word):
        self.stimulus.append(word)
        if word == BRIDGE_RESET:
            self.bridge.reset()
        elif word == QUIET_WAIT:
            self.bridge.quiet_end()
        elif word in (DP_RESET_ON, DP_RESET_OFF, DP_CLOCK_OFF, DP_CLOCK_ON):
            self.bridge.domains[1] = {DP_RESET_ON: "reset", DP_CLOCK_OFF: "stopped"}.get(word, "running")
        elif word & 0xFFF0 in (FROZEN_ON, FROZEN_OFF):
            self.bridge.frozen[word & 1] = word & 0xFFF0 == FROZEN_ON

    def write_files(self, directory, description):
        for suffix, words in ((".in.hex", self.stimulus), (".out.hex", self.expected)):
            with open(os.path.join(directory, self.name + suffix), "w") as f:
                f.write("// generated by scripts/tilehost.py cases: %s\n" % description)
                for word in words:
                    f.write("%04x\n" % word)


SCRATCH = 0x0000_0004
DP_REGISTER = 0x0100_0100


def case_restart(directory):
    case = Case("restart_same_sequence")
    first = Session(0x1111_0001)
    case.send(0, first.open())
    first.count = 1
    case.send(0, first.next([write(SCRATCH, 0xAAAA_0001)]))
    case.drain()
    second = Session(0x1111_0002)
    case.send(0, second.open())
    second.count = 2
    case.send(0, second.next([write(SCRATCH, 0xBBBB_0002)]))
    case.send(0, second.next([read(SCRATCH)]))
    case.drain()
    case.write_files(directory, "a restarted script reuses sequence number 1 in a new session")


def case_delayed(directory):
    case = Case("delayed_copy")
    host = Session(0x2222_0001)
    case.send(0, host.open())
    host.count = 1
    first = host.next([write(SCRATCH, 0xAAAA_0005)])
    case.send(0, first)
    case.send(0, first)
    case.send(0, host.next([write(SCRATCH, 0xBBBB_0006)]))
    case.send(0, first)
    case.send(0, host.next([read(SCRATCH)]))
    case.drain()
    case.write_files(directory, "a delayed copy of request 1 arrives after request 2 has run")


def case_reset(directory):
    case = Case("reset_open_copy")
    old = Session(0x3333_0001)
    case.send(0, old.open())
    old.count = 1
    old_write = old.next([write(DP_REGISTER, 0xAAAA_0001)])
    case.send(0, old_write)
    case.drain()
    case.control(BRIDGE_RESET)
    case.send(0, old.open())
    case.send(0, old_write)
    case.drain()
    case.control(QUIET_WAIT)
    new = Session(0x3333_0002)
    case.send(0, new.open())
    new.count = 1
    case.send(0, new.next([write(DP_REGISTER, 0xBBBB_0002)]))
    case.send(0, old_write)
    case.send(0, old.next([write(DP_REGISTER, 0xCCCC_0003)]))
    case.send(0, new.next([read(DP_REGISTER)]))
    case.drain()
    case.write_files(directory, "copies of an open and a write from before a bridge reset")


def case_takeover(directory):
    case = Case("takeover")
    first = Session(0x4444_0001)
    case.send(0, first.open())
    first.count = 1
    case.send(0, first.next([write(SCRATCH, 0xAAAA_0001)]))
    case.drain()
    second = Session(0x4444_0002)
    case.send(1, second.open())
    second.count = 2
    case.send(0, first.next([read(SCRATCH)]))
    case.send(1, second.next([write(SCRATCH, 0xBBBB_0002), read(SCRATCH)]))
    case.drain()
    case.write_files(directory, "a second host opens a session while the first is active")


def case_back_to_back(directory):
    case = Case("back_to_back_copy")
    host = Session(0x5555_0001)
    case.send(0, host.open())
    host.count = 1
    case.drain()
    first = host.next([write(DP_REGISTER, 0xAAAA_0001), write(DP_REGISTER + 4, 0xAAAA_0002),
                       read(DP_REGISTER)])
    case.send(0, first, drain=False)
    case.send(0, first)
    case.send(0, host.next([read(DP_REGISTER + 4)]))
    case.drain()
    case.write_files(directory, "a copy of a request arrives while the request runs")


def case_replay_backpressure(directory):
    case = Case("replay_backpressure")
    host = Session(0x6666_0001)
    case.send(0, host.open())
    host.count = 1
    first = host.next([write(DP_REGISTER, 0xAAAA_0001), read(DP_REGISTER), read(SCRATCH),
                       read(DP_REGISTER + 4)])
    case.send(0, first)
    case.drain()
    case.control(SLOW_TX)
    case.send(0, first, drain=False)
    case.send(0, host.next([write(DP_REGISTER, 0xBBBB_0002), read(DP_REGISTER)]))
    case.drain()
    case.control(FAST_TX)
    case.write_files(directory, "a new request arrives while a replay waits on the stack")


def dp_index(addr):
    return (addr >> 2) & 0xFF


def case_domain_reset(directory):
    case = Case("domain_reset")
    host = Session(0x7777_0001)
    case.send(0, host.open())
    host.count = 1
    case.send(0, host.next([write(0x0100_0040, 0x0A0A_0001)]))

    # a domain held in reset answers at once and runs nothing
    case.control(DP_RESET_ON)
    case.control(IDLE | 10)
    case.send(0, host.next([write(0x0100_0044, 0x0B0B_0002), read(0x0100_0040)]))
    case.control(DP_RESET_OFF)
    case.send(0, host.next([write(0x0100_0048, 0x0C0C_0003), read(0x0100_0040)]))
    case.stimulus.append(WRITES_EXACTLY | 0x000 | dp_index(0x0100_0044))
    case.stimulus.append(WRITES_EXACTLY | 0x100 | dp_index(0x0100_0048))

    # a reset that lands somewhere inside an access, then an access right after it
    for step in range(36):
        addr = 0x0100_0080 + 8 * step
        case.control(DP_RESET_PULSE | (30 + 2 * step))
        reply = case.send(0, host.next([write(addr, 0xD000_0000 + step)]), any_bytes=(HEADER + 1,))
        case.bridge.targets[(1, dp_index(addr))] = None
        case.stimulus.append(WRITES_AT_MOST | 0x100 | dp_index(addr))
        case.send(0, host.next([write(addr + 4, 0xE000_0000 + step)]))
        case.stimulus.append(WRITES_EXACTLY | 0x100 | dp_index(addr + 4))
    case.write_files(directory, "clk_dp reset before, during and after register accesses")


def case_errors(directory):
    case = Case("errors")
    host = Session(0x8888_0001)
    case.send(0, host.open())
    host.count = 1
    case.send(0, host.next([write(0x0100_0000 + 0x40000, 0x1111_0000), write(0x0100_0000 + 0x40004, 0x1111_0001),
                            read(0x0000_0000), read(0x0000_1010)]))

    # block reads need a frozen window
    case.send(0, host.next([block_read(0x0104_0000, 2), read(SCRATCH)]))
    case.control(FROZEN_ON | 0)
    case.send(0, host.next([block_read(0x0104_0000, 2), block_read(0x0280_0000, 1)]))
    case.control(FROZEN_ON | 1)
    case.send(0, host.next([block_read(0x0280_0000, 3), block_read(0x0105_FFFC, 2), read(SCRATCH)]))
    case.control(FROZEN_OFF | 0)
    case.control(FROZEN_OFF | 1)

    # addresses outside the map, unaligned addresses
    case.send(0, host.next([write(SCRATCH, 0x5555_0001), write(0x0300_0000, 1), write(SCRATCH, 2)]))
    case.send(0, host.next([read(0x0100_0002), read(SCRATCH)]))

    # malformed requests change nothing
    bad = bytearray(host.retry([read(SCRATCH)]))
    bad[2] = 2
    case.send(0, bytes(bad))
    case.send(0, host.retry([read(SCRATCH)])[:-1])
    case.send(0, header(0, host.nonce, host.count, host.seq + 1, 2) + struct.pack(">BBHI", READ, 0, 1, SCRATCH))
    case.send(0, header(0, host.nonce, host.count, host.seq + 1, 1) + struct.pack(">BBHI", BLOCK, 0, 0x8000, 0x0104_0000))

    # a stopped clock times out, and the channel stays shut until it returns
    case.control(DP_CLOCK_OFF)
    case.send(0, host.next([read(0x0100_0040), read(0x0100_0040)]))
    case.send(0, host.next([read(0x0100_0044), read(SCRATCH)]))
    case.control(DP_CLOCK_ON)
    case.control(IDLE | 200)
    case.send(0, host.next([read(0x0100_0040), write(0x0100_0044, 0x4444_0004), read(0x0100_0044)]))
    case.write_files(directory, "operation errors, frozen windows, malformed requests and a stopped clock")


CASES = (case_restart, case_delayed, case_reset, case_takeover, case_back_to_back,
         case_replay_backpressure, case_domain_reset, case_errors)


def main(argv):
    if len(argv) == 3 and argv[1] == "cases":
        os.makedirs(argv[2], exist_ok=True)
        for make_case in CASES:
            make_case(argv[2])
        return 0
    sys.stderr.write("usage: tilehost.py cases DIRECTORY\n")
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
