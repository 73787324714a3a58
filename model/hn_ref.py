#!/usr/bin/env python3
"""Transaction-level reference model of the Merced-HN home node."""

import argparse
import pathlib
import sys
from dataclasses import dataclass, field

LINE_BYTES = 64
BEAT_BYTES = 16
REQUESTERS = 4

OPCODES = {
    0x01: "ReadNoSnp",
    0x02: "ReadShared",
    0x03: "ReadUnique",
    0x04: "CleanUnique",
    0x05: "Evict",
    0x06: "WriteNoSnpFull",
    0x07: "WriteNoSnpPtl",
    0x08: "WriteUniqueFull",
    0x09: "WriteUniquePtl",
    0x0A: "WriteBackFull",
    0x3F: "CfgWrite",
}
OPCODE_VALUES = {name: value for value, name in OPCODES.items()}

SNOOPED = {"ReadShared", "ReadUnique", "CleanUnique", "WriteUniqueFull", "WriteUniquePtl"}
READS = {"ReadShared", "ReadUnique"}
REFUSED_WHEN_FAILED = {"ReadShared", "ReadUnique", "CleanUnique"}
WRITE_UNIQUE = {"WriteUniqueFull", "WriteUniquePtl"}
WRITE_NO_SNOOP = {"WriteNoSnpFull", "WriteNoSnpPtl"}

TIMEOUT_RESET = 1024


# Line data, byte enables and their text form

def parse_line(text):
    """'aa' fills every byte, '/lo-hi=bb' overrides a byte range."""
    parts = text.split("/")
    data = [int(parts[0], 16)] * LINE_BYTES
    for part in parts[1:]:
        span, value = part.split("=")
        low, high = parse_span(span)
        for index in range(low, high + 1):
            data[index] = int(value, 16)
    return data


def format_line(data):
    base = max(set(data), key=data.count)
    text = f"{base:02x}"
    index = 0
    while index < LINE_BYTES:
        if data[index] == base:
            index += 1
            continue
        start = index
        while index + 1 < LINE_BYTES and data[index + 1] == data[start]:
            index += 1
        span = f"{start}" if start == index else f"{start}-{index}"
        text += f"/{span}={data[start]:02x}"
        index += 1
    return text


def parse_span(text):
    if "-" in text:
        low, high = text.split("-")
        return int(low), int(high)
    return int(text), int(text)


def parse_bytes(text):
    """Byte set: 'all', 'none' or ranges such as '0-3,8'."""
    if text == "all":
        return set(range(LINE_BYTES))
    if text == "none":
        return set()
    chosen = set()
    for part in text.split(","):
        low, high = parse_span(part)
        chosen.update(range(low, high + 1))
    return chosen


def format_bytes(chosen):
    if len(chosen) == LINE_BYTES:
        return "all"
    if not chosen:
        return "none"
    ordered = sorted(chosen)
    spans = []
    start = previous = ordered[0]
    for index in ordered[1:]:
        if index != previous + 1:
            spans.append((start, previous))
            start = index
        previous = index
    spans.append((start, previous))
    return ",".join(f"{a}" if a == b else f"{a}-{b}" for a, b in spans)


def parity(byte):
    return bin(byte).count("1") & 1


# Home node state

@dataclass
class Entry:
    index: int
    port: int
    opcode: str
    txnid: int
    line: int
    attributes: int = 0
    protection: int = 0
    order: int = 0
    started: bool = False
    ahead: int | None = None
    snooped: bool = False
    snoop_sent_at: int = 0
    awaited: set = field(default_factory=set)
    left_out: set = field(default_factory=set)
    failed_wait: set = field(default_factory=set)
    failed_passed: set = field(default_factory=set)
    dirty_expected: bool = False
    beats_in: set = field(default_factory=set)
    beats_sent: int = 0
    passed_expected: bool = False
    passed_in: set = field(default_factory=set)
    passed_data: list = field(default_factory=lambda: [0] * LINE_BYTES)
    passed_parity: list = field(default_factory=lambda: [True] * LINE_BYTES)
    decided: bool = False
    flushed: bool = False
    timed_out: bool = False
    counts_quota: bool = True
    data: list = field(default_factory=lambda: [0] * LINE_BYTES)
    parity_ok: list = field(default_factory=lambda: [True] * LINE_BYTES)
    full_line: bool = False
    beats_expected: bool = False
    ack_pending: bool = False
    read_pending: bool = False
    read_issued: bool = False
    write_pending: bool = False
    write_issued: bool = False
    issue_order: int = 0
    write_strobes: set = field(default_factory=set)


class HomeNode:
    def __init__(self, depth=32):
        self.depth = depth
        self.outputs = []
        self.time = 0
        self.mem_up = True
        self.core_reset()

    def core_reset(self):
        self.entries = {}
        self.reserved = {}
        self.retried = [0] * REQUESTERS
        self.grant_pointer = 0
        self.quota = [self.depth // 4] * REQUESTERS
        self.timeout = TIMEOUT_RESET
        self.failed = set()
        self.lapsed = set()
        self.flags = set()
        self.memory_queue = []
        self.order_count = 0
        self.issue_count = 0
        self.outputs.clear()

    # Outputs

    def emit(self, channel, **fields):
        self.outputs.append((channel, fields))

    def flag(self, name):
        if name not in self.flags:
            self.flags.add(name)
            self.emit("flag", name=name)

    def respond(self, entry_or_port, opcode, txnid=0, dbid=0, resp="I", err="OK"):
        port = entry_or_port.port if isinstance(entry_or_port, Entry) else entry_or_port
        self.emit("txrsp", port=port, op=opcode, txnid=txnid, dbid=dbid, resp=resp, err=err)

    def send_data(self, entry, resp, err=None, zero=True, beats=range(4)):
        """CompData beats from the entry's buffer, or with err on every beat."""
        beat_errors = []
        line = [0] * LINE_BYTES
        for beat in beats:
            span = range(beat * BEAT_BYTES, (beat + 1) * BEAT_BYTES)
            if err is None or not zero:
                for index in span:
                    line[index] = entry.data[index]
            if err is not None:
                beat_errors.append(err)
            elif all(entry.parity_ok[index] for index in span):
                beat_errors.append("OK")
            else:
                beat_errors.append("DERR")
                self.flag("err_parity")
        errors = beat_errors[0] if len(set(beat_errors)) == 1 else ",".join(beat_errors)
        self.emit("txdat", port=entry.port, txnid=entry.txnid, dbid=entry.index,
                  resp=resp, err=errors, line=format_line(line),
                  beats=format_bytes(set(beats)))

    # Requests

    def used(self, port):
        held = sum(1 for entry in self.entries.values()
                   if entry.port == port and entry.counts_quota)
        return held + sum(1 for owner in self.reserved.values() if owner == port)

    def free_entries(self):
        return [index for index in range(self.depth)
                if index not in self.entries and index not in self.reserved]

    def request(self, port, opcode_value, txnid, address, allow_retry=1,
                attributes=0, protection=0):
        opcode = OPCODES.get(opcode_value)
        if opcode is None:
            self.respond(port, "Comp", txnid=txnid, err="NDERR")
            self.flag("err_protocol")
            return
        if opcode == "CfgWrite":
            self.configure(port, txnid, address)
            return

        reservation = None
        if allow_retry == 0:
            reservation = next((index for index, owner in sorted(self.reserved.items())
                                if owner == port), None)
            if reservation is None:
                self.flag("err_protocol")

        if reservation is not None:
            del self.reserved[reservation]
            index = reservation
        else:
            free = self.free_entries()
            if not free or self.used(port) >= self.quota[port]:
                self.respond(port, "RetryAck", txnid=txnid)
                self.retried[port] += 1
                self.grant()
                return
            index = free[0]

        entry = Entry(index, port, opcode, txnid, address >> 6, attributes, protection)
        same_line = [other for other in self.entries.values() if other.line == entry.line]
        if same_line:
            entry.ahead = max(same_line, key=lambda other: other.order).index
        self.order_count += 1
        entry.order = self.order_count
        self.entries[index] = entry
        if entry.ahead is None:
            self.start(entry)
        self.grant()

    def configure(self, port, txnid, address):
        register = address & 0xF
        value = (address >> 16) & 0xFFFF
        legal = port == 3 and (
            (register <= 3 and 1 <= value <= self.depth)
            or register == 4)
        if not legal:
            self.respond(port, "Comp", txnid=txnid, err="NDERR")
            self.flag("err_protocol")
            return
        if register <= 3:
            self.quota[register] = value
        else:
            self.timeout = value
        self.respond(port, "Comp", txnid=txnid)
        self.close_waits()
        self.grant()

    # Grants go round robin to requesters below quota with a retry outstanding
    def grant(self):
        while True:
            free = self.free_entries()
            if not free:
                return
            for step in range(REQUESTERS):
                port = (self.grant_pointer + step) % REQUESTERS
                if self.retried[port] and self.used(port) < self.quota[port]:
                    break
            else:
                return
            self.reserved[free[0]] = port
            self.retried[port] -= 1
            self.grant_pointer = (port + 1) % REQUESTERS
            self.respond(port, "PCrdGrant")

    # Transaction flow

    def start(self, entry):
        entry.started = True
        if entry.opcode == "Evict":
            self.respond(entry, "Comp", entry.txnid, entry.index)
            self.finish(entry)
        elif entry.opcode == "ReadNoSnp":
            self.memory_read(entry)
        elif entry.opcode in WRITE_NO_SNOOP:
            entry.beats_expected = True
            self.respond(entry, "DBIDResp", entry.txnid, entry.index)
        elif entry.opcode == "WriteBackFull":
            entry.beats_expected = True
            self.respond(entry, "CompDBIDResp", entry.txnid, entry.index)
        elif entry.opcode in REFUSED_WHEN_FAILED and entry.port in self.failed:
            # A failed requester is no longer kept coherent, so it gets no copy
            entry.decided = True
            entry.timed_out = True
            entry.ack_pending = True
            if entry.opcode in READS:
                entry.beats_sent = 4
                self.send_data(entry, "I", err="NDERR")
            else:
                self.respond(entry, "Comp", entry.txnid, entry.index, err="NDERR")
        else:
            kind = "SnpShared" if entry.opcode == "ReadShared" else "SnpUnique"
            entry.awaited = set(range(REQUESTERS)) - self.failed
            entry.left_out = set(self.failed)
            # An answer from a requester lapsed on this index could be to an older snoop
            entry.failed_wait = {port for port in self.failed
                                 if (port, entry.index) not in self.lapsed}
            entry.snooped = True
            entry.snoop_sent_at = self.time
            self.emit("snoop", op=kind, txnid=entry.index, addr=f"{entry.line:x}",
                      awaited=",".join(str(port) for port in sorted(entry.awaited)))

    def snoop_done(self, entry):
        return (not entry.awaited
                and (not entry.dirty_expected or len(entry.beats_in) == 4)
                and (not entry.passed_expected or len(entry.passed_in) == 4))

    def own_line(self, entry, port):
        return entry.opcode in READS and port == entry.port

    def after_snoop(self, entry):
        if not self.snoop_done(entry):
            return
        if entry.timed_out:
            if (entry.dirty_expected or entry.passed_expected) and not entry.flushed:
                entry.flushed = True
                self.memory_write(entry, set(range(LINE_BYTES)))
            self.try_finish(entry)
            return
        if entry.decided:
            self.try_finish(entry)
            return
        entry.decided = True
        if entry.opcode in READS:
            if entry.passed_expected:
                # The requester's own line goes to memory in place of any forwarded one
                self.memory_write(entry, set(range(LINE_BYTES)))
                if not entry.dirty_expected:
                    entry.beats_sent = 4
                    self.send_data(entry, "I", err="NDERR")
                    entry.ack_pending = True
                self.try_finish(entry)
            elif entry.dirty_expected:
                if entry.opcode == "ReadShared":
                    self.memory_write(entry, set(range(LINE_BYTES)))
                self.try_finish(entry)
            elif entry.left_out:
                self.send_data(entry, "I", err="NDERR")
                entry.ack_pending = True
            else:
                self.memory_read(entry)
        elif entry.opcode == "CleanUnique":
            if entry.dirty_expected:
                self.memory_write(entry, set(range(LINE_BYTES)))
            self.respond(entry, "Comp", entry.txnid, entry.index, resp="UC")
            entry.ack_pending = True
        elif entry.dirty_expected or not entry.left_out:
            entry.full_line = entry.dirty_expected
            entry.beats_expected = True
            self.respond(entry, "DBIDResp", entry.txnid, entry.index)
        else:
            # A failed requester may hold the only dirty copy, so the store is refused
            self.respond(entry, "Comp", entry.txnid, entry.index, err="NDERR")
            self.try_finish(entry)

    def line_coming(self, entry):
        """A dirty line announced after the decision goes to memory, as after a timeout."""
        if entry.dirty_expected:
            return
        entry.dirty_expected = True
        if entry.decided:
            entry.timed_out = True

    def stream(self, entry):
        state = "SC" if entry.opcode == "ReadShared" else "UD"
        beats = []
        while entry.beats_sent < 4 and entry.beats_sent in entry.beats_in:
            beats.append(entry.beats_sent)
            entry.beats_sent += 1
        if beats:
            self.send_data(entry, state, beats=beats)

    def memory_read(self, entry):
        entry.read_pending = True
        if self.mem_up:
            self.issue_read(entry)
        else:
            self.memory_queue.append(("read", entry.index))

    def issue_read(self, entry):
        entry.read_issued = True
        self.emit("ar", id=entry.index, addr=f"{entry.line << 6:x}",
                  cache=entry.attributes, prot=entry.protection)

    def memory_write(self, entry, strobes):
        entry.write_pending = True
        entry.write_strobes = set(strobes)
        if self.mem_up:
            self.issue_write(entry)
        else:
            self.memory_queue.append(("write", entry.index))

    def issue_write(self, entry):
        if entry.passed_expected:
            data, parity_ok = entry.passed_data, entry.passed_parity
        else:
            data, parity_ok = entry.data, entry.parity_ok
        bad = {index for index in entry.write_strobes if not parity_ok[index]}
        if bad:
            self.flag("err_parity")
        line = [data[index] if index in entry.write_strobes else 0
                for index in range(LINE_BYTES)]
        self.emit("aw", id=entry.index, addr=f"{entry.line << 6:x}",
                  cache=entry.attributes, prot=entry.protection)
        self.emit("w", id=entry.index, line=format_line(line),
                  strb=format_bytes(entry.write_strobes),
                  badparity=format_bytes(bad))
        entry.write_issued = True
        self.issue_count += 1
        entry.issue_order = self.issue_count

    def try_finish(self, entry):
        if entry.ack_pending or entry.read_pending or entry.write_pending or entry.beats_expected:
            return
        if not self.snoop_done(entry):
            return
        if entry.failed_wait and self.timeout == 0:
            self.lapse(entry)

        # Held only for a failed requester's answer
        if entry.failed_wait:
            if entry.counts_quota:
                entry.counts_quota = False
                self.grant()
            return
        self.finish(entry)

    def lapse(self, entry):
        """The wait for failed requesters ends unanswered."""
        self.lapsed |= {(port, entry.index) for port in entry.failed_wait}
        entry.failed_wait = set()

    def finish(self, entry):
        del self.entries[entry.index]
        for other in sorted(self.entries.values(), key=lambda item: item.order):
            if other.ahead == entry.index:
                other.ahead = None
                self.start(other)
        self.grant()

    # Inputs from the requesters

    def snoop_response(self, port, index, resp="I", dirty=False):
        entry = self.entries.get(index)
        if entry is None or not entry.snooped:
            self.flag("err_protocol")
            return
        if port not in entry.awaited and port not in entry.failed_wait:
            self.flag("err_protocol")
            return
        if dirty and resp == "SC" and entry.opcode != "ReadShared":
            self.flag("err_protocol")
            return
        entry.awaited.discard(port)
        entry.failed_wait.discard(port)
        if dirty and self.own_line(entry, port):
            entry.passed_expected = True
        elif dirty:
            if port in entry.left_out:
                entry.failed_passed.add(port)
            self.line_coming(entry)
        self.after_snoop(entry)

    def forwarded(self, port, index, line, beats=range(4), bad_parity=()):
        entry = self.entries.get(index)
        if entry is None or not entry.snooped:
            self.flag("err_protocol")
            return
        if port in entry.left_out:
            takes = port in entry.failed_wait | entry.failed_passed
        else:
            takes = not self.snoop_done(entry)
        if not takes:
            self.flag("err_protocol")
            return
        own = self.own_line(entry, port)
        held = entry.passed_in if own else entry.beats_in
        fresh = [beat for beat in beats if beat not in held]
        # Each beat is a flit of its own, so a repeated beat is dropped alone
        if len(fresh) < len(beats):
            self.flag("err_protocol")
        if not fresh:
            return
        if own:
            self.passed_back(entry, line, fresh, bad_parity)
            return
        self.line_coming(entry)
        for beat in fresh:
            for offset in range(BEAT_BYTES):
                byte = beat * BEAT_BYTES + offset
                entry.data[byte] = line[byte]
                entry.parity_ok[byte] = byte not in bad_parity
            entry.beats_in.add(beat)

        # Beats go to the requester as they arrive, in order, since only a UD owner forwards
        if entry.opcode in READS and not entry.timed_out:
            entry.ack_pending = entry.ack_pending or entry.beats_sent == 0
            self.stream(entry)
        self.after_snoop(entry)

    def passed_back(self, entry, line, beats, bad_parity):
        """The requester's answer to its own snoop with the line it holds now."""
        entry.passed_expected = True
        for beat in beats:
            for offset in range(BEAT_BYTES):
                byte = beat * BEAT_BYTES + offset
                entry.passed_data[byte] = line[byte]
                entry.passed_parity[byte] = byte not in bad_parity
            entry.passed_in.add(beat)
        self.after_snoop(entry)

    def write_data(self, port, index, line, enables, copyback=None, poisoned=(),
                   bad_parity=()):
        entry = self.entries.get(index)
        if entry is None or entry.port != port or not entry.beats_expected:
            self.flag("err_protocol")
            return
        entry.beats_expected = False
        if entry.opcode == "WriteBackFull":
            if copyback != "UD":
                self.finish(entry)
                return
            enables = set(range(LINE_BYTES))
        for byte in enables:
            entry.data[byte] = line[byte]
            poison = byte // BEAT_BYTES in poisoned
            entry.parity_ok[byte] = (byte not in bad_parity) != poison
        if entry.opcode == "WriteUniqueFull" or entry.full_line or entry.opcode == "WriteBackFull":
            strobes = set(range(LINE_BYTES))
        else:
            strobes = set(enables)
        self.memory_write(entry, strobes)

    def comp_ack(self, port, index):
        entry = self.entries.get(index)
        if entry is None or entry.port != port or not entry.ack_pending:
            self.flag("err_protocol")
            return
        entry.ack_pending = False
        if entry.timed_out:
            entry.counts_quota = False
        self.try_finish(entry)

    # Inputs from memory

    def read_data(self, index, line, resp="OKAY", bad_parity=()):
        entry = self.entries.get(index)
        if entry is None or not entry.read_pending:
            return
        entry.read_pending = False
        entry.read_issued = False
        entry.data = list(line)
        entry.parity_ok = [byte not in bad_parity for byte in range(LINE_BYTES)]
        if resp != "OKAY":
            self.flag("err_axi")
            error = "DERR"
        else:
            error = None
        state = {"ReadNoSnp": "I", "ReadShared": "SC"}.get(entry.opcode, "UC")
        self.send_data(entry, state, err=error, zero=False)
        if entry.opcode == "ReadNoSnp":
            self.finish(entry)
            return
        entry.ack_pending = True

    def write_response(self, index, resp="OKAY"):
        entry = self.entries.get(index)
        if entry is None or not entry.write_pending or not entry.write_issued:
            return
        entry.write_pending = False
        entry.write_issued = False
        if resp != "OKAY":
            self.flag("err_axi")
        if (entry.opcode in WRITE_UNIQUE or entry.opcode in WRITE_NO_SNOOP) and not entry.timed_out:
            self.respond(entry, "Comp", entry.txnid, entry.index,
                         err="OK" if resp == "OKAY" else "NDERR")
        self.try_finish(entry)

    # Time, timeout and resets

    def tick(self, cycles):
        self.time += cycles
        for entry in sorted(self.entries.values(), key=lambda item: item.index):
            if (entry.snooped and not entry.timed_out
                    and self.timeout != 0 and not self.snoop_done(entry)
                    and self.time - entry.snoop_sent_at >= self.timeout):
                self.expire(entry)
        self.close_waits()

    def close_waits(self):
        """Failed requesters' answers are taken until the snoop timeout."""
        for entry in sorted(self.entries.values(), key=lambda item: item.index):
            if self.entries.get(entry.index) is not entry or not entry.failed_wait:
                continue
            if self.timeout != 0 and self.time - entry.snoop_sent_at >= self.timeout:
                self.lapse(entry)
            self.try_finish(entry)

    def expire(self, entry):
        entry.timed_out = True
        entry.decided = True
        entry.counts_quota = False
        self.failed |= entry.awaited
        self.flag("err_snoop_timeout")
        if entry.opcode in READS:
            if entry.beats_sent == 0:
                entry.ack_pending = True
            if entry.beats_sent < 4:
                self.send_data(entry, "I", err="NDERR", beats=range(entry.beats_sent, 4))
                entry.beats_sent = 4
        elif entry.opcode == "CleanUnique":
            self.respond(entry, "Comp", entry.txnid, entry.index, err="NDERR")
            entry.ack_pending = True
        else:
            self.respond(entry, "Comp", entry.txnid, entry.index, err="NDERR")
        self.grant()

    def memory_reset(self):
        self.mem_up = False
        reissue = []
        for entry in sorted(self.entries.values(), key=lambda item: item.index):
            if entry.read_issued:
                entry.read_pending = False
                entry.read_issued = False
                self.send_data(entry, "I", err="NDERR")
                if entry.opcode == "ReadNoSnp":
                    self.finish(entry)
                else:
                    entry.ack_pending = True
            elif entry.write_issued:
                entry.write_issued = False
                reissue.append(entry)
        reissue.sort(key=lambda item: item.issue_order)
        self.memory_queue = [("write", entry.index) for entry in reissue] + self.memory_queue

    def memory_up(self):
        self.mem_up = True
        waiting, self.memory_queue = self.memory_queue, []
        for kind, index in waiting:
            entry = self.entries.get(index)
            if entry is None:
                continue
            if kind == "write":
                self.issue_write(entry)
            else:
                self.issue_read(entry)


# Traces

class TraceError(Exception):
    pass


def fields_of(tokens):
    positional = []
    named = {}
    for token in tokens:
        if "=" in token:
            key, value = token.split("=", 1)
            named[key] = value
        else:
            positional.append(token)
    return positional, named


def number(text):
    return int(text, 0)


def apply_input(node, command, positional, named):
    if command == "config":
        return
    if command == "req":
        port = int(positional[0])
        opcode = positional[1]
        value = OPCODE_VALUES[opcode] if opcode in OPCODE_VALUES else number(opcode)
        node.request(port, value, number(named.get("txnid", "0")),
                     number(named.get("addr", "0")), number(named.get("retry", "1")),
                     number(named.get("memattr", "0")), number(named.get("prot", "0")))
    elif command == "snoop_rsp":
        node.snoop_response(int(positional[0]), number(named["entry"]),
                            named.get("resp", "I"), "dirty" in positional[1:])
    elif command == "fwd":
        beats = [int(beat) for beat in named["beats"].split(",")] if "beats" in named else range(4)
        node.forwarded(int(positional[0]), number(named["entry"]), parse_line(named["line"]),
                       beats, parse_bytes(named.get("badparity", "none")))
    elif command == "wdat":
        poisoned = {int(beat) for beat in named["poison"].split(",")} if "poison" in named else set()
        node.write_data(int(positional[0]), number(named["dbid"]), parse_line(named["line"]),
                        parse_bytes(named.get("be", "all")), named.get("copyback"), poisoned,
                        parse_bytes(named.get("badparity", "none")))
    elif command == "compack":
        node.comp_ack(int(positional[0]), number(named["dbid"]))
    elif command == "rdata":
        node.read_data(number(named["id"]), parse_line(named["line"]), named.get("resp", "OKAY"),
                       parse_bytes(named.get("badparity", "none")))
    elif command == "bresp":
        node.write_response(number(named["id"]), named.get("resp", "OKAY"))
    elif command == "tick":
        node.tick(int(positional[0]))
    elif command == "memreset":
        node.memory_reset()
    elif command == "memup":
        node.memory_up()
    elif command == "corereset":
        node.core_reset()
    else:
        raise TraceError(f"unknown command {command}")


def same_value(key, expected, actual):
    if key == "line":
        return parse_line(expected) == parse_line(actual)
    if key in ("strb", "badparity", "beats"):
        return parse_bytes(expected) == parse_bytes(actual)
    if isinstance(actual, int):
        return number(expected) == actual
    return expected == str(actual)


def run_trace(path, mutate=False):
    """Replay one trace; mutate changes the first expectation to prove the check bites."""
    lines = pathlib.Path(path).read_text().splitlines()
    depth = 32
    for text in lines:
        tokens = text.split("#", 1)[0].split()
        if tokens and tokens[0] == "config":
            depth = int(fields_of(tokens[1:])[1].get("depth", depth))
    node = HomeNode(depth)
    pending = []
    mutated = False
    for number_of_line, text in enumerate(lines, 1):
        tokens = text.split("#", 1)[0].split()
        if not tokens:
            continue
        where = f"{path}:{number_of_line}"
        if tokens[0] != "expect":
            apply_input(node, tokens[0], *fields_of(tokens[1:]))
            pending.extend(node.outputs)
            node.outputs.clear()
            continue
        positional, named = fields_of(tokens[1:])
        channel = positional[0]
        if channel == "none":
            if pending:
                raise TraceError(f"{where}: unexpected output {pending[0]}")
            continue
        if mutate and not mutated and named:
            key = sorted(named)[0]
            try:
                named[key] = str(number(named[key]) + 1)
            except ValueError:
                named[key] = "ff" if key in ("line", "strb", "badparity") else named[key] + "x"
            mutated = True
        match = next((item for item in pending if item[0] == channel), None)
        if match is None:
            raise TraceError(f"{where}: expected {channel} {named}, nothing pending on {channel}")
        pending.remove(match)
        for key, value in named.items():
            if key not in match[1] or not same_value(key, value, match[1][key]):
                raise TraceError(f"{where}: {channel} {key}={match[1].get(key)}, expected {value}")
        extra = positional[1:]
        if extra and str(match[1].get("port", match[1].get("name"))) != extra[0]:
            raise TraceError(f"{where}: {channel} to {match[1]}, expected {extra[0]}")
    if pending:
        raise TraceError(f"{path}: unexpected output at the end: {pending[0]}")


def selftest(directory):
    cases = sorted(pathlib.Path(directory).glob("model_*.trace"))
    if not cases:
        print(f"no traces found in {directory}")
        return 1
    passed = failed = 0
    for case in cases:
        try:
            run_trace(case)
        except (TraceError, KeyError, ValueError, IndexError) as problem:
            print(f"FAIL {case.name}: {problem}")
            failed += 1
            continue
        try:
            run_trace(case, mutate=True)
        except TraceError:
            print(f"PASS {case.name}")
            passed += 1
        else:
            print(f"FAIL {case.name}: a changed expectation still matched")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--selftest", action="store_true", help="replay tests/cases/model_*.trace")
    parser.add_argument("--cases", default=str(pathlib.Path(__file__).resolve().parent.parent
                                               / "tests" / "cases"))
    parser.add_argument("trace", nargs="*", help="traces to replay")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest(arguments.cases)
    status = 0
    for path in arguments.trace:
        try:
            run_trace(path)
            print(f"PASS {path}")
        except TraceError as problem:
            print(f"FAIL {path}: {problem}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
