#!/usr/bin/env python3
"""Transaction-level model of riu_top, and the generator of the testbench cases."""

import argparse
import copy
import functools
import os
import random
import sys

# sizes
PAGE_BITS = 38
SETS = 256
WAYS = 2
SLICES = 4
EPOCHS = 4
WRITESET_ENTRIES = 256
PAGES_PER_FLIT = 6
OPEN_FLITS = 4
FILTER_DEPTH = 48
FLIT_CREDITS = 8
MINIMUM_RESET = 16

# registers
REG_ID = 0x0000
REG_STATUS = 0x0004
REG_ERROR = 0x0008
REG_OUTSTANDING = 0x0010
REG_DIR_ENTRY_LO = 0x0020
REG_DIR_ENTRY_HI = 0x0024
REG_DIR_CMD = 0x0028
REG_LOGGED = 0x0100
REG_MISSES = 0x0104
REG_REPEATS = 0x0108
REG_OVERFLOWS = 0x010C
ID_VALUE = 0x52495501

ERROR_ACK_UNDERFLOW = 1
ERROR_ACK_NOT_CLOSED = 2
ERROR_CREDIT_OVERFLOW = 4

# case record opcodes, shared with tb/riu_tb.sv
OP_HEADER = 0x00
OP_WRITE = 0x01
OP_FENCE = 0x02
OP_WAIT_FENCE = 0x03
OP_DIR_WRITE = 0x04
OP_DIR_READ = 0x05
OP_REG_READ = 0x06
OP_REG_WRITE = 0x07
OP_SETTLE = 0x08
OP_WAIT = 0x09
OP_LINK = 0x0A
OP_ACK_RELEASE = 0x0B
OP_ACK_RAW = 0x0C
OP_ACK_OVER = 0x0D
OP_CREDIT_EXTRA = 0x0E
OP_RESET = 0x0F
OP_WAIT_READY = 0x10
OP_WAIT_CMPL = 0x11
OP_WAIT_FLITS = 0x12
OP_NO_CMPL = 0x13
OP_CHECK_STATUS = 0x14
OP_CHECK_OUTSTANDING = 0x15
OP_LOGLAT = 0x16
OP_LOGLAT_REPORT = 0x17
OP_LOGRATE_BEGIN = 0x18
OP_LOGRATE_END = 0x19
OP_FLITRATE = 0x1A
OP_FLITRATE_REPORT = 0x1B
OP_CHECK_CREDITS = 0x1C
OP_FENCELAT_REPORT = 0x1D
OP_COINCIDENCE_CHECK = 0x1E
OP_REPEAT = 0x1F
OP_EXPECT_PAGE = 0x20
OP_EXPECT_FLIT = 0x21
OP_EXPECT_SLOT = 0x22
OP_EXPECT_CMPL = 0x23
OP_LOOP = 0x24
OP_ACK_HOLD = 0x25
OP_DIR_TRIAL = 0x26
OP_TRIAL_OUTCOME = 0x27
OP_TRIAL_REPORT = 0x28
OP_LABEL = 0x30
OP_END = 0x3F

CASE_MAGIC = 0x5249554341534531

# raw records that wait for the write streams to drain
BARRIER_OPS = {OP_SETTLE, OP_LOGLAT, OP_LOGRATE_BEGIN, OP_LOGRATE_END, OP_CHECK_STATUS,
               OP_CHECK_OUTSTANDING, OP_END}

# script commands that leave the write streams running
NON_BARRIERS = {"label", "wait_cmpl", "ack_raw", "ack_over", "ack_hold", "credit_extra", "repeat"}

# write flags
WRITE_JOINT = 0x2
WRITE_PAIR = 0x4
WRITE_TRIAL = 0x8

# acknowledgment modes of the link model
ACK_PROMPT = 0
ACK_MERGED = 1
ACK_HELD = 2


@functools.lru_cache(maxsize=None)
def slice_of(page):
    fold = 0
    for bit in range(0, PAGE_BITS, 2):
        fold ^= ((page >> bit) & 1) | (((page >> (bit + 1)) & 1) << 1)
    return fold


def page_of(slice_index, set_index, tag):
    page = (tag << 10) | set_index
    difference = slice_of(page) ^ slice_index
    return page | ((difference & 1) << 8) | ((difference >> 1) << 9)


def popcount(value):
    return bin(value).count("1")


def encode_flit(kind, epoch, slice_index, mask, pages):
    flit = kind | (epoch << 1) | (slice_index << 3) | (len(pages) << 5) | (mask << 8)
    for slot, page in enumerate(pages):
        flit |= page << (24 + 38 * slot)
    return flit


def pack_epoch(entries, epoch, slice_index, overflowed, union):
    """Flits of one slice for one closed epoch, each with its rank in the send order."""
    if overflowed:
        return [(0, encode_flit(1, epoch, slice_index, union, []))]
    flits = []
    open_flits = []
    for page, mask in entries:
        target = None
        for candidate in open_flits:
            if candidate[0] == mask:
                target = candidate
                break
        if target is not None:
            target[1].append(page)
            if len(target[1]) == PAGES_PER_FLIT:
                open_flits.remove(target)
                flits.append((len(flits), encode_flit(0, epoch, slice_index, mask, target[1])))
            continue
        if len(open_flits) == OPEN_FLITS:
            oldest = open_flits.pop(0)
            flits.append((len(flits), encode_flit(0, epoch, slice_index, oldest[0], oldest[1])))
        open_flits.append([mask, [page]])

    # flits still open at the end of the epoch leave oldest first
    for mask, pages in open_flits:
        flits.append((len(flits), encode_flit(0, epoch, slice_index, mask, pages)))
    return flits


class Variant:
    """One reading of what the interface leaves free: the order of items offered to one slice
    in one cycle, and where a directory access lands among writes taken while it is pending.
    Every variant must give the same results."""

    def __init__(self, order_seed=None):
        self.order_seed = order_seed


VARIANTS = [Variant()] + [Variant(order_seed=seed) for seed in range(1, 6)]


class SliceModel:

    def __init__(self, index, variant):
        self.index = index
        self.variant = variant
        self.directory = [[(0, 0, 0)] * SETS for _ in range(WAYS)]
        self.filter = []
        self.counters = {"logged": 0, "misses": 0, "repeats": 0, "overflows": 0}
        self.unknown = set()
        self.doubt = set()
        self.writesets = [[] for _ in range(EPOCHS)]
        self.overflowed = [False] * EPOCHS
        self.union = [0] * EPOCHS

    def lookup(self, page):
        set_index = page & 0xFF
        tag = page >> 10
        for way in range(WAYS):
            state, entry_tag, mask = self.directory[way][set_index]
            if state == 1 and entry_tag == tag:
                return mask
        return None

    # Pages in doubt are held in some orders of a directory trial and not in others. They
    # must not be written, and no page may be pushed out, until the next clear.
    def insert(self, page):
        self.filter.append(page)
        if len(self.filter) > FILTER_DEPTH:
            if self.doubt:
                raise ValueError("slice %d: the filter's content depends on a directory trial" % self.index)
            self.filter.pop(0)

    def bump(self, name):
        self.counters[name] = (self.counters[name] + 1) & 0xFFFFFFFF

    def write(self, page, epoch):
        if page in self.doubt:
            raise ValueError("slice %d: page %x may or may not be a repeat after a directory trial" % (self.index, page))
        if page in self.filter:
            self.bump("repeats")
            return
        self.insert(page)
        mask = self.lookup(page)
        if mask is None:
            self.bump("misses")
            return
        if len(self.writesets[epoch]) < WRITESET_ENTRIES:
            self.writesets[epoch].append((page, mask))
            self.bump("logged")
        else:
            self.overflowed[epoch] = True
            self.bump("overflows")
        self.union[epoch] |= mask

    def directory_write(self, way, set_index, entry):
        state = entry & 0x3
        tag = (entry >> 2) & ((1 << 28) - 1)
        mask = (entry >> 30) & 0xFFFF
        self.directory[way][set_index] = (state, tag, mask)
        self.filter = []
        self.doubt = set()

    def directory_read(self, way, set_index):
        state, tag, mask = self.directory[way][set_index]
        return state | (tag << 2) | (mask << 30)

    def close(self, epoch):
        flits = pack_epoch(self.writesets[epoch], epoch, self.index,
                           self.overflowed[epoch], self.union[epoch])
        entries = list(self.writesets[epoch])
        overflowed = self.overflowed[epoch]
        following = (epoch + 1) % EPOCHS
        self.writesets[following] = []
        self.overflowed[following] = False
        self.union[following] = 0
        self.filter = []
        self.doubt = set()
        return flits, entries, overflowed


def record(op, arg0=0, arg1=0, data=0):
    return (op << 120) | ((arg0 & 0xFFFFFF) << 96) | ((arg1 & 0xFFFFFFFF) << 64) | (data & ((1 << 64) - 1))


def shifted(value, fences):
    """A loop body's record as it reads after the given number of further fences."""
    op = value >> 120
    if op in (OP_FENCE, OP_WAIT_CMPL, OP_EXPECT_FLIT, OP_EXPECT_PAGE, OP_EXPECT_CMPL):
        value += fences << 64
    if op == OP_FENCE:
        epoch = ((value >> 96) + fences) & 0x3
        value = (value & ~(0x3 << 96)) | (epoch << 96)
    if op == OP_EXPECT_FLIT:
        epoch = ((value >> 1) + fences) & 0x3
        value = (value & ~0x6) | (epoch << 1)
    return value


class Evaluation:
    """Runs a script through the model under one variant and yields the case records."""

    def __init__(self, variant):
        self.variant = variant
        self.order = random.Random(variant.order_seed) if variant.order_seed is not None else None
        self.records = []
        self.held_ack = False
        self.reset_unit()

    def reset_unit(self):
        self.slices = [SliceModel(index, self.variant) for index in range(SLICES)]
        self.open_epoch = 0
        self.error = 0
        self.entry_lo = 0
        self.entry_hi = 0
        self.dir_cmd = 0
        self.unretired = []
        self.pending = []
        self.mixed = [set() for _ in range(SLICES)]

    # per-slice order of the items taken since the last barrier
    def flush(self):
        per_slice = [[[], [], []] for _ in range(SLICES)]
        for item in self.pending:
            if item[0] == "write":
                per_slice[slice_of(item[2])][item[1]].append(item)
            else:
                per_slice[item[1]][2].append(item)
        for index in range(SLICES):
            first, second, directory = per_slice[index]
            if first:
                self.mixed[index].add("stream 0")
            if second:
                self.mixed[index].add("stream 1")
            if directory:
                self.mixed[index].update(("stream 0", "stream 1"))
            merged = self.merge(first, second)
            for item in directory:
                position = self.order.randint(0, len(merged)) if self.order else len(merged)
                merged.insert(position, item)
            for item in merged:
                self.apply(item)
        self.pending = []

    def merge(self, first, second):
        if self.order is None:
            return sorted(first + second, key=lambda item: item[-1])
        merged = []
        first = list(first)
        second = list(second)
        while first or second:
            if first and (not second or self.order.random() < 0.5):
                merged.append(first.pop(0))
            else:
                merged.append(second.pop(0))
        return merged

    def apply(self, item):
        if item[0] == "write":
            self.slices[slice_of(item[2])].write(item[2], self.open_epoch)
        elif item[0] == "dir_write":
            _, slice_index, way, set_index, entry, _ = item
            self.slices[slice_index].directory_write(way, set_index, entry)

    def close_epoch(self, seq, payload):
        epoch = self.open_epoch
        overflow = False
        for index, slice_model in enumerate(self.slices):
            flits, entries, overflowed = slice_model.close(epoch)
            overflow |= overflowed
            exact = overflowed or len(self.mixed[index]) < 2
            if exact:
                for rank, flit in flits:
                    header = flit & 0xFFFFFF
                    self.records.append(record(OP_EXPECT_FLIT, index | (rank << 8), seq, header))
                    for slot in range((header >> 5) & 0x7):
                        page = (flit >> (24 + 38 * slot)) & ((1 << PAGE_BITS) - 1)
                        self.records.append(record(OP_EXPECT_SLOT, 0, 0, page))
            else:
                for page, mask in sorted(entries):
                    self.records.append(record(OP_EXPECT_PAGE, index, seq, page | (mask << 38)))
            self.mixed[index] = set()
        completion = (payload & ((1 << 63) - 1)) | (int(overflow) << 63)
        self.records.append(record(OP_EXPECT_CMPL, 0, seq, completion))
        self.open_epoch = (epoch + 1) % EPOCHS
        self.unretired.append(seq)
        return epoch

    def counter_value(self, address):
        slice_index = (address - REG_LOGGED) // 16
        name = ["logged", "misses", "repeats", "overflows"][((address - REG_LOGGED) % 16) // 4]
        if name in self.slices[slice_index].unknown:
            raise ValueError("%s of slice %d depends on the order that a directory trial took" % (name, slice_index))
        return self.slices[slice_index].counters[name]

    def register_value(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_ERROR:
            return self.error
        if address == REG_DIR_ENTRY_LO:
            return self.entry_lo
        if address == REG_DIR_ENTRY_HI:
            return self.entry_hi
        if address == REG_DIR_CMD:
            return self.dir_cmd
        if REG_LOGGED <= address < REG_LOGGED + 16 * SLICES and address % 4 == 0:
            return self.counter_value(address)
        raise ValueError("no model value for register 0x%04x" % address)

    def run(self, script):
        for command in script:
            self.step(command)
        return self.records

    def step(self, command):
        kind = command[0]
        emit = self.records.append

        if kind == "loop":
            self.loop(command)
            return

        if kind == "dir_trial":
            self.flush()
            self.trial(command)
            return

        if kind == "write":
            _, stream, page, gap, flags = command
            emit(record(OP_WRITE, stream | flags | (gap << 8), 0, page))
            self.pending.append(("write", stream, page, len(self.pending)))
            return

        if kind == "dir_write" and command[5]:
            _, slice_index, way, set_index, entry, _ = command
            emit(record(OP_DIR_WRITE, slice_index | (way << 2) | 0x8, set_index, entry))
            self.pending.append(("dir_write", slice_index, way, set_index, entry, len(self.pending)))
            self.entry_lo = entry & 0x3FFFFFFF
            self.entry_hi = entry >> 30
            self.dir_cmd = set_index | (way << 8) | (slice_index << 9) | (1 << 12)
            return

        if kind == "reg_read" and len(command) > 2 and command[2]:
            emit(record(OP_REG_READ, 1, command[1], self.register_value(command[1]) | (0xFFFFFFFF << 32)))
            return
        if kind in NON_BARRIERS or (kind == "raw" and command[2]):
            self.non_barrier(command)
            return

        # everything below is a barrier for the write streams
        self.flush()

        if kind == "fence":
            _, seq, payload, flags, hold = command
            epoch = self.open_epoch
            emit(record(OP_FENCE, epoch | flags | (hold << 8), seq, payload))
            self.close_epoch(seq, payload)
        elif kind == "dir_write":
            _, slice_index, way, set_index, entry, _ = command
            emit(record(OP_DIR_WRITE, slice_index | (way << 2), set_index, entry))
            self.slices[slice_index].directory_write(way, set_index, entry)
            self.entry_lo = entry & 0x3FFFFFFF
            self.entry_hi = entry >> 30
            self.dir_cmd = set_index | (way << 8) | (slice_index << 9) | (1 << 12)
        elif kind == "dir_read":
            _, slice_index, way, set_index = command
            entry = self.slices[slice_index].directory_read(way, set_index)
            emit(record(OP_DIR_READ, slice_index | (way << 2), set_index, entry))
            self.entry_lo = entry & 0x3FFFFFFF
            self.entry_hi = entry >> 30
            self.dir_cmd = set_index | (way << 8) | (slice_index << 9)
        elif kind == "reg_read":
            _, address = command
            value = self.register_value(address)
            emit(record(OP_REG_READ, 0, address, value | (0xFFFFFFFF << 32)))
        elif kind == "reg_write":
            _, address, value = command
            emit(record(OP_REG_WRITE, 0, address, value))
            if address == REG_ERROR:
                self.error &= ~value & 0x7
            elif address == REG_DIR_ENTRY_LO:
                self.entry_lo = value & 0x3FFFFFFF
            elif address == REG_DIR_ENTRY_HI:
                self.entry_hi = value & 0xFFFF
        elif kind == "reset":
            _, cycles, wait = command
            emit(record(OP_RESET, int(wait), cycles))
            self.pending = []
            self.reset_unit()
            # An acknowledgment held on the port through reset is taken when the sweep ends, with no epoch closed.
            if self.held_ack:
                self.error |= ERROR_ACK_NOT_CLOSED
                self.held_ack = False
        elif kind == "raw":
            emit(command[1])
        else:
            raise ValueError("unknown command %r" % (command,))

    # The bench replays the body's records, so every replay must give them again, fences renumbered.
    def loop(self, command):
        _, body, times, fences = command
        if self.pending:
            raise ValueError("a loop must start after a barrier")
        first = len(self.records)
        for step in body:
            self.step(step)
        template = self.records[first:]
        kept = self.records
        for turn in range(1, times + 1):
            self.records = []
            for step in body:
                if step[0] in ("fence", "wait_cmpl"):
                    step = (step[0], step[1] + turn * fences) + step[2:]
                self.step(step)
            if self.records != [shifted(value, turn * fences) for value in template]:
                raise SystemExit("loop turn %d differs from the first" % turn)
        self.records = kept
        self.records.append(record(OP_LOOP, times, len(template)))

    def trial(self, command):
        """Puts a directory write at every place among a few writes and perhaps a fence. The
        bench tells the place that the unit took from the slice's counters, and the writes after
        the trial (rescue) leave the same write-sets and flits at every place."""
        _, slice_index, way, set_index, entry, members, offset, target, rescue = command
        emit = self.records.append
        emit(record(OP_DIR_TRIAL, slice_index | (way << 2) | ((offset & 0xFF) << 8) | (len(members) << 16),
                    set_index, entry))
        for member in members:
            if member[0] == "write":
                _, stream, page, flags = member
                emit(record(OP_WRITE, stream | flags, 0, page))
            else:
                _, seq, payload, flags = member
                emit(record(OP_FENCE, self.open_epoch | flags, seq, payload))
        self.entry_lo = entry & 0x3FFFFFFF
        self.entry_hi = entry >> 30
        self.dir_cmd = set_index | (way << 8) | (slice_index << 9) | (1 << 12)
        self.mixed[slice_index].update(("stream 0", "stream 1"))

        names = ("logged", "misses", "repeats")
        kept = self.records
        self.records = []
        branches = []
        for place in range(len(members) + 1):
            branch = copy.deepcopy(self)
            model = branch.slices[slice_index]
            before = [model.counters[name] for name in names]
            for item in members[:place] + (("dir_write",),) + members[place:]:
                if item[0] == "write":
                    branch.slices[slice_of(item[2])].write(item[2], branch.open_epoch)
                elif item[0] == "dir_write":
                    model.directory_write(way, set_index, entry)
                else:
                    branch.close_epoch(item[1], item[2])
                    branch.mixed[slice_index].update(("stream 0", "stream 1"))
            outcome = tuple((model.counters[name] - before[index]) & 0xFF for index, name in enumerate(names))
            for stream, page in rescue:
                branch.slices[slice_of(page)].write(page, branch.open_epoch)
            branches.append((outcome, branch))
        self.records = kept

        chosen = branches[0][1]
        doubt = set()
        for _, branch in branches:
            doubt |= set(branch.slices[slice_index].filter) ^ set(chosen.slices[slice_index].filter)

        def state(branch):
            slices = [(item.directory, [page for page in item.filter if page not in doubt], item.writesets,
                       item.overflowed, item.union, item.counters["logged"], item.counters["overflows"])
                      for item in branch.slices]
            return slices, branch.open_epoch, branch.unretired, branch.records, branch.mixed
        for _, branch in branches[1:]:
            if state(branch) != state(chosen):
                raise SystemExit("a directory trial in slice %d leaves results that depend on its order" % slice_index)
        chosen.slices[slice_index].doubt |= doubt
        for name in ("misses", "repeats"):
            if len({branch.slices[slice_index].counters[name] for _, branch in branches}) > 1:
                chosen.slices[slice_index].unknown.add(name)

        outcomes = []
        for outcome, _ in branches:
            if outcome not in outcomes:
                outcomes.append(outcome)
        if target is not None:
            wanted = branches[target][0]
            if sum(outcome == wanted for outcome, _ in branches) != 1:
                raise SystemExit("the target place of a directory trial in slice %d has no outcome of its own"
                                 % slice_index)

        self.slices = chosen.slices
        self.open_epoch = chosen.open_epoch
        self.unretired = chosen.unretired
        self.mixed = chosen.mixed
        self.records += chosen.records
        for index, outcome in enumerate(outcomes):
            flags = int(target is not None and outcome == branches[target][0]) | (int(index == len(outcomes) - 1) << 1)
            flags |= int(target is not None) << 2
            emit(record(OP_TRIAL_OUTCOME, flags, 0, outcome[0] | (outcome[1] << 8) | (outcome[2] << 16)))
        for stream, page in rescue:
            emit(record(OP_WRITE, stream, 0, page))

    def non_barrier(self, command):
        kind = command[0]
        emit = self.records.append
        if kind == "raw":
            emit(command[1])
        elif kind == "wait_cmpl":
            _, seq = command
            emit(record(OP_WAIT_CMPL, 0, seq))
            while self.unretired and self.unretired[0] <= seq:
                self.unretired.pop(0)
        elif kind == "ack_raw":
            _, epoch, count = command
            emit(record(OP_ACK_RAW, epoch, count))
            if self.unretired:
                raise ValueError("a raw acknowledgment needs every fence retired")
            self.error |= ERROR_ACK_NOT_CLOSED
        elif kind == "ack_over":
            _, seq = command
            emit(record(OP_ACK_OVER, 0, seq))
            self.error |= ERROR_ACK_UNDERFLOW
        elif kind == "ack_hold":
            _, seq = command
            emit(record(OP_ACK_HOLD, 0, seq))
            self.held_ack = True
        elif kind == "credit_extra":
            emit(record(OP_CREDIT_EXTRA))
            self.error |= ERROR_CREDIT_OVERFLOW
        elif kind == "repeat":
            _, writes, times = command
            emit(record(OP_REPEAT, times, len(writes)))
            for _ in range(times):
                for _, stream, page, _, _ in writes:
                    self.pending.append(("write", stream, page, len(self.pending)))
        elif kind == "label":
            text = command[1].encode("ascii")
            for start in range(0, len(text), 8):
                piece = text[start:start + 8]
                last = int(start + 8 >= len(text))
                emit(record(OP_LABEL, last, len(piece), int.from_bytes(piece, "big")))
        else:
            raise ValueError("unknown command %r" % (command,))


class Script:
    """Builds the command list of one case; the model fills in every expected value."""

    def __init__(self, name, seed=0):
        self.name = name
        self.rng = random.Random(seed)
        self.commands = []
        self.seq = 0
        self.used_entries = set()
        self.placed = {}

    def add(self, *command):
        self.commands.append(command)

    def raw(self, op, arg0=0, arg1=0, data=0):
        self.add("raw", record(op, arg0, arg1, data), op not in BARRIER_OPS)

    def label(self, text):
        self.add("label", text)

    def write(self, stream, page, gap=0, flags=0):
        self.add("write", stream, page, gap, flags)

    def repeat(self, count, times):
        """Offers the last count writes again, times over."""
        writes = tuple(self.commands[-count:])
        if len(writes) != count or any(command[0] != "write" or command[4] for command in writes):
            raise ValueError("a repeat follows plain writes only")
        self.add("repeat", writes, times)

    def loop(self, start, times):
        """Runs the commands from position start on, times more, with their fences numbered on."""
        body = tuple(self.commands[start:])
        if not body or body[-1][0] != "fence":
            raise ValueError("a loop body ends with its fence")
        if any(command[0] not in ("write", "repeat", "fence", "wait_cmpl") for command in body):
            raise ValueError("a loop body holds writes, repeats and fences only")
        fences = sum(command[0] == "fence" for command in body)
        del self.commands[start:]
        self.add("loop", body, times, fences)
        self.seq += times * fences

    def fence(self, payload=None, flags=0, hold=0):
        if payload is None:
            payload = self.rng.getrandbits(64)
        seq = self.seq
        self.seq += 1
        self.add("fence", seq, payload, flags, hold)
        return seq

    def settle(self, cycles=12):
        self.raw(OP_SETTLE, 0, cycles)

    def wait(self, cycles):
        self.raw(OP_WAIT, 0, cycles)

    def link(self, consume=100, hold_credits=False, ack_mode=ACK_PROMPT, cmpl_ready=100, gaps=0):
        self.raw(OP_LINK, consume | (int(hold_credits) << 8) | (ack_mode << 9), cmpl_ready | (gaps << 8))

    def reset(self, cycles=MINIMUM_RESET, wait=True):
        self.add("reset", cycles, wait)
        self.used_entries = set()

    def wait_cmpl(self, seq):
        self.add("wait_cmpl", seq)

    def wait_flits(self, seq):
        self.raw(OP_WAIT_FLITS, 0, seq)

    def ack_hold(self, seq):
        """Keeps the held acknowledgments of fence seq on the port through the next reset."""
        self.add("ack_hold", seq)

    def trial_fence(self, payload=None):
        """A fence for a directory trial, taken together with the joint writes ahead of it."""
        if payload is None:
            payload = self.rng.getrandbits(64)
        seq = self.seq
        self.seq += 1
        return ("fence", seq, payload, 0x4)

    def directory_trial(self, slice_index, way, set_index, entry, members, offset, target=None, rescue=()):
        """A directory write whose request is offset cycles after the first member write is
        offered; target is the place among the members whose outcome must show at least once."""
        self.add("dir_trial", slice_index, way, set_index, entry, tuple(members), offset, target, tuple(rescue))

    def back_to_back_trials(self, slice_index, way, mask, offsets):
        """Two writes of one missing page, back to back on stream 0, with a load of the page
        at each offset. Only a load that lands between them gives a miss and a logged write
        with no repeat, and a third write after the load logs the page in every order."""
        for offset in offsets:
            page = self.miss_page(slice_index)
            set_index = page & 0xFF
            self.used_entries.add((slice_index, way, set_index))
            entry = 1 | ((page >> 10) << 2) | (mask << 30)
            members = (("write", 0, page, 0), ("write", 0, page, 0))
            self.directory_trial(slice_index, way, set_index, entry, members, offset, 1, ((0, page),))
        seq = self.fence()
        self.wait_cmpl(seq)
        self.raw(OP_TRIAL_REPORT)

    def ack_release(self, seq, timed=False, figure=False):
        self.raw(OP_ACK_RELEASE, int(timed) | (int(figure) << 1), seq)

    def read_counters(self, slices=range(SLICES)):
        for index in slices:
            for offset in range(0, 16, 4):
                self.add("reg_read", REG_LOGGED + 16 * index + offset)

    def load(self, slice_index, masks, count, way=None, state=1):
        """Loads count new directory entries into a slice and returns their pages."""
        pages = []
        while len(pages) < count:
            set_index = self.rng.randrange(SETS)
            entry_way = self.rng.randrange(WAYS) if way is None else way
            if (slice_index, entry_way, set_index) in self.used_entries:
                continue
            self.used_entries.add((slice_index, entry_way, set_index))
            tag = self.rng.getrandbits(28)
            mask = masks[len(pages) % len(masks)]
            entry = state | (tag << 2) | (mask << 30)
            self.add("dir_write", slice_index, entry_way, set_index, entry, False)
            pages.append(page_of(slice_index, set_index, tag))
            self.placed[(slice_index, pages[-1])] = (entry_way, set_index, entry)
        return pages

    def miss_page(self, slice_index):
        while True:
            page = page_of(slice_index, self.rng.randrange(SETS), self.rng.getrandbits(28))
            set_index = page & 0xFF
            if all((slice_index, way, set_index) not in self.used_entries for way in range(WAYS)):
                return page

    def start(self, reset_cycles=MINIMUM_RESET):
        self.reset(reset_cycles, True)
        self.raw(OP_CHECK_STATUS)
        self.add("reg_read", REG_ID)

    def finish(self):
        self.settle(16)
        self.raw(OP_END)


# cases

SHARER_MASKS = [0x0003, 0x0104, 0x1830, 0x0001, 0xF000, 0x0022, 0x8421]


def case_workload():
    script = Script("workload", 11)
    script.start()
    script.link(consume=100, ack_mode=ACK_MERGED)

    script.label("directory loads for the workload")
    pages = [script.load(index, SHARER_MASKS[index:] + SHARER_MASKS[:index], 64) for index in range(SLICES)]

    # log latency without contention, every slice
    script.label("log latency at the LOGGED counter")
    cursor = [0] * SLICES
    for index in range(SLICES):
        for offset in range(3, 10):
            script.raw(OP_LOGLAT, index, offset)
            script.write(0, pages[index][cursor[index]], flags=WRITE_TRIAL)
            cursor[index] += 1

    # two streams into one slice in one cycle
    for index in (0, 3):
        for offset in range(4, 11):
            script.raw(OP_LOGLAT, index | 0x4, offset)
            script.write(0, pages[index][cursor[index]], flags=WRITE_TRIAL)
            script.write(1, pages[index][cursor[index] + 1], flags=WRITE_TRIAL)
            cursor[index] += 2
    script.raw(OP_LOGLAT_REPORT)
    script.read_counters()
    first = script.fence()
    script.wait_cmpl(first)

    # one write every cycle into one slice from each stream
    script.label("log rate, one write a cycle into one slice per stream")
    script.raw(OP_LOGRATE_BEGIN)
    for turn in range(64):
        script.write(0, pages[0][turn])
        script.write(1, pages[2][turn])
    script.repeat(128, 1)
    script.raw(OP_LOGRATE_END)
    script.settle()
    script.read_counters((0, 2))
    seq = script.fence()
    script.wait_cmpl(seq)

    # every slice drains at once, one page a flit
    script.label("flit rate with four slices draining")
    for turn in range(64):
        for index in range(SLICES):
            script.write(index % 2, pages[index][turn])
    script.raw(OP_FLITRATE, 8 << 8, 192)
    seq = script.fence()
    script.raw(OP_FLITRATE_REPORT)
    script.wait_cmpl(seq)

    # one slice drains alone
    script.label("one slice draining alone")
    for turn in range(64):
        script.write(1, pages[3][turn])
    script.raw(OP_FLITRATE, 1 | (8 << 8), 48)
    seq = script.fence()
    script.raw(OP_FLITRATE_REPORT)
    script.wait_cmpl(seq)

    # fence latency from a held last acknowledgment
    script.label("fence latency from the last acknowledgment")
    script.link(consume=100, ack_mode=ACK_HELD)
    for trial in range(4):
        for turn in range(12):
            index = (turn + trial) % SLICES
            script.write(turn % 2, pages[index][(turn * 5 + trial) % 64])
        seq = script.fence()
        script.wait_flits(seq)
        script.wait(20)
        script.ack_release(seq, timed=True, figure=True)
        script.wait_cmpl(seq)
    script.raw(OP_FENCELAT_REPORT)

    # sustained traffic, both streams into every slice
    script.label("sustained traffic on both streams with fences")
    script.link(consume=92, ack_mode=ACK_MERGED, cmpl_ready=80)
    rng = script.rng
    misses = [script.miss_page(index) for index in range(SLICES) for _ in range(8)]
    for epoch in range(5):
        chosen = []
        for index in range(SLICES):
            chosen += rng.sample(pages[index], rng.randrange(20, 40))
        chosen += rng.sample(misses, 4)
        rng.shuffle(chosen)
        for page in chosen:
            script.write(rng.randrange(2), page, gap=int(rng.random() < 0.1))
        script.fence()
    script.wait_cmpl(script.seq - 1)
    script.settle()
    script.read_counters()
    script.raw(OP_CHECK_STATUS)
    script.raw(OP_COINCIDENCE_CHECK)
    script.finish()
    return script


def case_filter():
    script = Script("filter", 21)
    script.start()
    script.link(consume=100, ack_mode=ACK_PROMPT)
    pages = script.load(1, [0x0002, 0x0040], 60)
    others = script.load(2, [0x0101], 12)

    script.label("repeats within the filter are dropped")
    for page in pages[:6]:
        script.write(0, page)
    for page in pages[:6]:
        script.write(0, page)
    for page in pages[6:14]:
        script.write(0, page, gap=2)
    script.write(0, pages[0])
    script.write(0, pages[13])
    seq = script.fence()
    script.wait_cmpl(seq)
    script.read_counters((1,))

    script.label("a page older than 48 inserts is logged again")
    for page in pages[:52]:
        script.write(0, page)
    script.write(0, pages[0])
    script.write(0, pages[51])
    seq = script.fence()
    script.wait_cmpl(seq)
    script.read_counters((1,))

    script.label("both streams write one page in one cycle")
    for page in pages[20:26]:
        script.write(0, page, flags=WRITE_PAIR)
        script.write(1, page, flags=WRITE_PAIR)
    seq = script.fence()
    script.wait_cmpl(seq)
    script.read_counters((1,))

    script.label("the filter forgets at each fence")
    script.write(0, pages[30])
    seq = script.fence()
    script.write(0, pages[30])
    script.write(1, pages[31])
    seq = script.fence()
    script.wait_cmpl(seq)
    script.read_counters((1,))

    script.label("writes taken with a fence belong to the closed epoch")
    script.write(0, pages[32], flags=WRITE_JOINT)
    script.write(1, others[0], flags=WRITE_JOINT)
    seq = script.fence(flags=0x4)
    script.write(0, pages[32])
    script.write(1, others[0])
    seq = script.fence()
    script.wait_cmpl(seq)

    script.label("same page in epochs e and e+4")
    script.write(0, pages[40], flags=WRITE_JOINT)
    seq = script.fence(flags=0x4)
    script.write(0, pages[41])
    for _ in range(3):
        seq = script.fence()
    script.write(0, pages[40])
    seq = script.fence()
    script.write(1, pages[41])
    seq = script.fence()
    script.wait_cmpl(seq)
    script.read_counters((1,))

    script.label("every filter slot of every slice holds its page")
    spread = [script.load(index, [0x0100 << index, 0x0001 << index], 48) if index != 1 else pages[:48]
              for index in range(SLICES)]
    for turn in range(56):
        for index in range(SLICES):
            stream = index // 2
            if turn < 48:
                script.write(stream, spread[index][turn])
            if turn >= 8:
                script.write(stream, spread[index][turn - 8])
    seq = script.fence()
    script.wait_cmpl(seq)
    script.read_counters()

    script.label("a directory load that adds a sharer clears the filter")
    set_index = pages[45] & 0xFF
    tag = pages[45] >> 10
    way = next(way for way in range(WAYS) if (1, way, set_index) in script.used_entries)
    script.write(0, pages[45])
    script.write(0, pages[46])
    widened = 0x0040 | 0x0020
    script.add("dir_write", 1, way, set_index, 1 | (tag << 2) | (widened << 30), False)
    script.write(0, pages[45])
    script.write(0, pages[46])
    seq = script.fence()
    script.wait_cmpl(seq)
    script.read_counters((1,))
    script.add("dir_read", 1, way, set_index)

    # Misses enter the filter too, so each slice takes 96 pages that miss. Once
    # 48 are held, each new page is followed, after a few idle cycles, by the
    # oldest page still held, which must be dropped as a repeat. 48 such turns
    # bring every place of the filter round once.
    script.label("the oldest of 48 pages is held through idle cycles")
    fresh = []
    for index in range(SLICES):
        pages = []
        while len(pages) < 2 * FILTER_DEPTH:
            page = script.miss_page(index)
            if page not in pages:
                pages.append(page)
        fresh.append(pages)
    for turn in range(FILTER_DEPTH):
        for index in range(SLICES):
            script.write(index // 2, fresh[index][turn])
    for turn in range(FILTER_DEPTH):
        for index in range(SLICES):
            script.write(index // 2, fresh[index][FILTER_DEPTH + turn], gap=2)
            script.write(index // 2, fresh[index][turn + 1], gap=4)
    script.settle()
    script.read_counters()
    seq = script.fence()
    script.wait_cmpl(seq)

    # A fence and three loads bring a 2-bit generation back to where the first write
    # left its entry, so only the clear keeps the second write from matching it.
    script.label("a page after four generation steps")
    steady = script.load(3, [0x0410], 11)
    way, set_index, entry = script.placed[(3, steady[0])]
    script.write(0, steady[0])
    script.fence()
    for mask in (0x0410, 0x0410, 0x0C10):
        script.add("dir_write", 3, way, set_index, (entry & ~(0xFFFF << 30)) | (mask << 30), False)
    script.write(0, steady[0])
    seq = script.fence()
    script.wait_cmpl(seq)
    script.read_counters((3,))

    script.label("a load between a missed write and a write of its page")
    page = script.miss_page(0)
    script.used_entries.add((0, 1, page & 0xFF))
    script.write(1, page)
    script.add("dir_write", 0, 1, page & 0xFF, 1 | ((page >> 10) << 2) | (0x0024 << 30), False)
    script.write(1, page)
    seq = script.fence()
    script.wait_cmpl(seq)
    script.read_counters((0,))

    # The page is written with the fence and again right after it, and a load that keeps
    # its entry is requested at each offset, so in some trial the fence marker and the
    # load sit back to back between the two writes.
    script.label("one page across two back-to-back generation steps")
    for offset, page in zip(range(-6, 4), steady[1:]):
        way, set_index, entry = script.placed[(3, page)]
        fence = script.trial_fence()
        members = (("write", 0, page, WRITE_JOINT), fence, ("write", 0, page, 0))
        script.directory_trial(3, way, set_index, entry, members, offset)
        script.wait_cmpl(fence[1])
    seq = script.fence()
    script.wait_cmpl(seq)
    script.read_counters((3,))

    script.label("write, load and write of one page back to back")
    script.back_to_back_trials(2, 0, 0x0600, range(-7, 3))
    script.finish()
    return script


def case_directory():
    script = Script("directory", 31)
    script.start()
    script.link(consume=100, ack_mode=ACK_MERGED)

    script.label("sweep leaves every entry invalid")
    for index in range(SLICES):
        script.add("dir_read", index, index % 2, 17 * index + 3)
        script.write(0, script.miss_page(index))
    seq = script.fence()
    script.wait_cmpl(seq)
    script.read_counters()

    script.label("way 0 wins when both ways hit")
    tag = 0x0ABCDEF
    set_index = 0x5A
    script.used_entries.update({(3, 0, set_index), (3, 1, set_index)})
    script.add("dir_write", 3, 0, set_index, 1 | (tag << 2) | (0x0010 << 30), False)
    script.add("dir_write", 3, 1, set_index, 1 | (tag << 2) | (0x0200 << 30), False)
    script.write(1, page_of(3, set_index, tag))
    seq = script.fence()
    script.wait_cmpl(seq)

    script.label("reserved states are not replicated")
    reserved = script.load(2, [0x0004], 2, state=2) + script.load(2, [0x0004], 2, state=3)
    shared = script.load(2, [0x0008], 4, way=1)
    for page in reserved + shared:
        script.write(0, page)
    seq = script.fence()
    script.wait_cmpl(seq)
    script.read_counters((2,))
    script.add("dir_read", 2, 1, shared[0] & 0xFF)

    script.label("directory loads between saturating writes to one slice")
    pages = script.load(0, [0x0011, 0x0300, 0x4000], 64)
    others = script.load(0, [0x0C00, 0x0005], 64)
    spare_sets = [s for s in range(SETS) if (0, 0, s) not in script.used_entries
                  and (0, 1, s) not in script.used_entries]
    new_entries = []
    for turn in range(120):
        script.write(0, pages[turn % 64])
        script.write(1, others[(turn * 3) % 64])
        if turn % 15 == 3:
            set_index = spare_sets[len(new_entries)]
            tag = script.rng.getrandbits(28)
            script.used_entries.add((0, 1, set_index))
            script.add("dir_write", 0, 1, set_index, 1 | (tag << 2) | (0x0880 << 30), True)
            new_entries.append(page_of(0, set_index, tag))
    seq = script.fence()
    script.wait_cmpl(seq)
    script.read_counters((0,))
    for page in new_entries:
        script.write(1, page)
    seq = script.fence()
    script.wait_cmpl(seq)
    script.read_counters((0,))

    # An idle slot carries page 0 through the slice's stages, so page 0 must still
    # be logged when it follows idle cycles.
    script.label("page 0 after idle cycles")
    way = next(way for way in range(WAYS) if (0, way, 0) not in script.used_entries)
    script.used_entries.add((0, way, 0))
    script.add("dir_write", 0, way, 0, 1 | (0x0140 << 30), False)
    script.write(0, 0)
    script.write(1, 0, gap=3)
    script.write(0, 0, gap=6)
    seq = script.fence()
    script.write(1, 0, gap=2)
    seq = script.fence()
    script.wait_cmpl(seq)
    script.read_counters((0,))

    script.label("a write directly behind a load of its page")
    script.back_to_back_trials(1, 1, 0x9000, range(-7, 3))

    script.label("directory entry staging registers")
    script.add("reg_write", REG_DIR_ENTRY_LO, 0x12345679)
    script.add("reg_write", REG_DIR_ENTRY_HI, 0x0000BEEF)
    script.add("reg_read", REG_DIR_ENTRY_LO)
    script.add("reg_read", REG_DIR_ENTRY_HI)
    script.finish()
    return script


def case_overflow():
    script = Script("overflow", 41)
    script.start()
    script.link(consume=100, ack_mode=ACK_MERGED)
    pages = script.load(2, [0x0002], 64)
    second_pages = script.load(2, [0x0002], 64)
    extra = script.load(2, [0x0004], 1)
    neighbours = script.load(0, [0x0001, 0x0300], 10)

    script.label("256 pages then a 257th with another mask")
    for turn in range(64):
        script.write(0, pages[turn])
    script.repeat(64, 3)
    script.write(0, extra[0])
    for page in neighbours:
        script.write(1, page)
    seq = script.fence(payload=0x0123456789ABCDEF & ((1 << 63) - 1))
    script.wait_cmpl(seq)
    script.read_counters((0, 2))

    script.label("reserved fence bit does not set the overflow bit")
    for page in neighbours:
        script.write(1, page)
    seq = script.fence(payload=(1 << 63) | 0x55AA)
    script.wait_cmpl(seq)

    script.label("every slice exactly full, then every slice over")
    full = [script.load(index, [0x0010 << index], 64) if index != 2 else pages for index in range(SLICES)]
    spill = [script.load(index, [0x0800], 1)[0] for index in range(SLICES)]
    for turn in range(64):
        script.write(0, full[0][turn])
        script.write(0, full[1][turn])
        script.write(1, full[2][turn])
        script.write(1, full[3][turn])
    script.repeat(256, 3)
    seq = script.fence()
    script.wait_cmpl(seq)
    script.read_counters()
    for turn in range(64):
        script.write(0, full[0][turn])
        script.write(0, full[1][turn])
        script.write(1, full[2][turn])
        script.write(1, full[3][turn])
    script.repeat(256, 3)
    for index in range(SLICES):
        script.write(index // 2, spill[index])
    seq = script.fence()
    script.wait_cmpl(seq)
    script.read_counters()

    script.label("overflow with both streams and a later epoch")
    for turn in range(150):
        script.write(0, pages[(turn * 7) % 64])
        script.write(1, second_pages[(turn * 5) % 64])
    script.fence()
    for page in pages[:10]:
        script.write(0, page)
    seq = script.fence()
    script.wait_cmpl(seq)
    script.read_counters((2,))
    script.finish()
    return script


def case_fences():
    script = Script("fences", 51)
    script.start()
    script.link(consume=100, ack_mode=ACK_HELD)
    pages = [script.load(index, [0x0003, 0x0500, 0x7000, 0x0008, 0x00F0], 30) for index in range(SLICES)]

    script.label("a fourth fence waits for the oldest epoch")
    seqs = []
    for trial in range(3):
        for turn in range(10):
            script.write(turn % 2, pages[(turn + trial) % SLICES][turn + 10 * trial])
        seqs.append(script.fence())
    for seq in seqs:
        script.wait_flits(seq)
    script.raw(OP_CHECK_STATUS)
    script.raw(OP_CHECK_OUTSTANDING)
    held = script.fence(hold=40)
    script.raw(OP_CHECK_STATUS)

    script.label("one acknowledgment frees three fences")
    script.wait(10)
    script.ack_release(seqs[1], timed=True)
    script.ack_release(seqs[2], timed=True)
    script.raw(OP_NO_CMPL, 0, 30)
    script.raw(OP_CHECK_OUTSTANDING)
    script.ack_release(seqs[0], timed=True)
    script.raw(OP_WAIT_FENCE)
    script.wait_cmpl(seqs[2])
    script.wait_flits(held)
    script.ack_release(held, timed=True)
    script.wait_cmpl(held)

    script.label("an empty epoch completes")
    seq = script.fence()
    script.wait(20)
    script.ack_release(seq)
    script.wait_cmpl(seq)

    script.label("acknowledgment underflow is dropped")
    for turn in range(8):
        script.write(0, pages[turn % SLICES][turn])
    seq = script.fence()
    script.wait_flits(seq)
    script.wait(8)
    script.add("ack_over", seq)
    script.wait(8)
    script.raw(OP_CHECK_OUTSTANDING)
    script.add("reg_read", REG_ERROR)
    script.ack_release(seq, timed=True)
    script.wait_cmpl(seq)
    script.add("reg_write", REG_ERROR, 0x7)
    script.add("reg_read", REG_ERROR)

    script.label("last flit queued without credits holds the fence")
    script.link(consume=100, hold_credits=True, ack_mode=ACK_PROMPT)
    for turn in range(9):
        script.write(0, pages[0][turn])
    seq = script.fence()
    script.raw(OP_NO_CMPL, 0, 60)
    script.raw(OP_CHECK_CREDITS, 0, FLIT_CREDITS)
    script.link(consume=100, ack_mode=ACK_PROMPT)
    script.wait_cmpl(seq)

    # Both writes are taken with the fence, so one of them still waits in its skid
    # buffer for the slice's slot when the fence is ready to go.
    script.label("both streams to one slice in the cycle of a fence")
    for index in range(SLICES):
        script.write(0, pages[index][20], flags=WRITE_JOINT)
        script.write(1, pages[index][21], flags=WRITE_JOINT)
        script.fence(flags=0x4)
        script.write(0, pages[index][22])
        script.write(1, pages[index][23])
        seq = script.fence()
        script.wait_cmpl(seq)

    script.label("flit and acknowledgment of one epoch in one cycle")
    script.link(consume=100, ack_mode=ACK_PROMPT)
    for turn in range(30):
        for index in range(SLICES):
            script.write(index % 2, pages[index][turn])
    seq = script.fence()
    script.wait_cmpl(seq)
    script.raw(OP_COINCIDENCE_CHECK)
    script.settle()
    script.raw(OP_CHECK_STATUS)
    script.raw(OP_CHECK_OUTSTANDING)
    script.finish()
    return script


def case_credits():
    script = Script("credits", 61)
    script.start()
    script.link(consume=100, ack_mode=ACK_MERGED)
    pages = [script.load(index, [0x0003, 0x0500, 0x7000, 0x0008, 0x00F0, 0x0101], 24) for index in range(SLICES)]

    script.label("extra credit pulse sets the error bit")
    script.add("credit_extra")
    script.add("reg_read", REG_ERROR)
    script.add("reg_write", REG_ERROR, 0x4)
    script.add("reg_read", REG_ERROR)

    script.label("credits withheld while writes and fences go on")
    script.link(consume=0, ack_mode=ACK_MERGED)
    seqs = []
    for trial in range(3):
        for turn in range(24):
            index = (turn + trial) % SLICES
            script.write(turn % 2, pages[index][turn])
        seqs.append(script.fence())
    script.wait(200)
    script.raw(OP_CHECK_STATUS)
    script.raw(OP_CHECK_CREDITS, 0, FLIT_CREDITS)
    script.link(consume=100, ack_mode=ACK_MERGED)
    script.wait_cmpl(seqs[-1])

    script.label("slow link and completion back-pressure")
    script.link(consume=30, ack_mode=ACK_MERGED, cmpl_ready=25, gaps=30)
    rng = script.rng
    for trial in range(6):
        pool = [rng.sample(pages[index], 10) for index in range(SLICES)]
        for turn in range(40):
            index = rng.randrange(SLICES)
            script.write(rng.randrange(2), rng.choice(pool[index]), gap=rng.randrange(3))
        script.fence()
    script.wait_cmpl(script.seq - 1)

    script.label("credits returned late in bursts")
    script.link(consume=100, hold_credits=True, ack_mode=ACK_PROMPT, gaps=10)
    for turn in range(24):
        script.write(turn % 2, pages[turn % SLICES][turn])
    seq = script.fence()
    script.wait(80)
    script.link(consume=100, ack_mode=ACK_PROMPT, gaps=10)
    script.wait_cmpl(seq)

    # Five masks in turn make one flit a page, 24 in all from slice 3: eight fill the
    # link, six the slice's FIFO, and the rest wait in the slice.
    script.label("one slice fills its FIFO with flit credits at zero")
    single = script.load(3, [0x0003, 0x0500, 0x7000, 0x0008, 0x00F0], 24)
    script.link(consume=0, ack_mode=ACK_MERGED)
    for page in single:
        script.write(1, page)
    seq = script.fence()
    script.wait(150)
    script.raw(OP_CHECK_CREDITS, 0, FLIT_CREDITS)
    script.link(consume=100, ack_mode=ACK_MERGED)
    script.wait_cmpl(seq)
    script.settle()
    script.read_counters()
    script.add("reg_read", REG_ERROR)
    script.finish()
    return script


def case_reset():
    script = Script("reset", 71)
    script.start()
    script.link(consume=100, ack_mode=ACK_MERGED)
    pages = [script.load(index, [0x0006, 0x0900], 12) for index in range(SLICES)]

    script.label("reset in mid-traffic")
    for turn in range(40):
        script.write(turn % 2, pages[turn % SLICES][turn % 12])
    script.fence()
    for turn in range(30):
        script.write(turn % 2, pages[(turn + 1) % SLICES][turn % 12])
    script.wait(12)
    script.reset(MINIMUM_RESET, True)
    script.raw(OP_CHECK_STATUS)
    script.read_counters()

    script.label("stray acknowledgments after reset set the error")
    script.add("ack_raw", 1, 3)
    script.add("ack_raw", 0, 1)
    script.wait(8)
    script.add("reg_read", REG_ERROR)
    script.raw(OP_CHECK_OUTSTANDING)
    script.add("reg_write", REG_ERROR, 0x2)
    script.add("reg_read", REG_ERROR)

    script.label("the directory is swept by reset")
    for index in range(SLICES):
        script.write(0, pages[index][0])
    seq = script.fence()
    script.wait_cmpl(seq)
    script.read_counters()

    script.label("fences are correct after reset")
    pages = [script.load(index, [0x000C, 0x0030], 12) for index in range(SLICES)]
    for trial in range(3):
        for turn in range(16):
            script.write(turn % 2, pages[(turn + trial) % SLICES][turn % 12])
        script.fence()
    script.wait_cmpl(script.seq - 1)

    script.label("the flit credits are eight again after reset")
    first_load = len(script.commands)
    varied = script.load(2, [0x000C, 0x0030, 0x0300, 0x3000, 0x0001], 12)
    loads = script.commands[first_load:]
    script.link(consume=0, ack_mode=ACK_MERGED)
    for page in varied:
        script.write(1, page)
    script.fence()
    script.wait(60)
    script.raw(OP_CHECK_CREDITS, 0, FLIT_CREDITS)
    script.reset(MINIMUM_RESET, True)
    script.commands += loads
    for page in varied:
        script.write(1, page)
    seq = script.fence()
    script.wait(60)
    script.raw(OP_CHECK_CREDITS, 0, FLIT_CREDITS)
    script.link(consume=100, ack_mode=ACK_MERGED)
    script.wait_cmpl(seq)

    script.label("reset held during a fence with acknowledgments held")
    script.link(consume=100, ack_mode=ACK_HELD)
    for turn in range(20):
        script.write(turn % 2, pages[turn % SLICES][turn % 12])
    seq = script.fence()
    script.wait_flits(seq)
    script.reset(MINIMUM_RESET + 7, False)

    script.label("access in the first cycle after reset")
    miss = script.miss_page(1)
    script.write(0, miss)
    script.add("reg_read", REG_ID, True)
    script.raw(OP_WAIT_READY)
    script.link(consume=100, ack_mode=ACK_MERGED)
    seq = script.fence()
    script.wait_cmpl(seq)
    script.read_counters((1,))
    script.raw(OP_CHECK_STATUS)

    # The acknowledgments owed for a fence stay on the port, as one, through the reset
    # and the sweep. They are taken when the sweep ends, with no epoch closed.
    script.label("stray acknowledgment held through the sweep is dropped")
    first_load = len(script.commands)
    pages = [script.load(index, [0x0006, 0x0900, 0x0030], 8) for index in range(SLICES)]
    loads = script.commands[first_load:]
    loaded = set(script.used_entries)
    script.link(consume=100, ack_mode=ACK_HELD)
    for turn in range(16):
        script.write(turn % 2, pages[turn % SLICES][turn % 8])
    seq = script.fence()
    script.wait_flits(seq)
    script.wait(8)
    script.ack_hold(seq)
    for turn in range(16):
        script.write(turn % 2, pages[(turn + 1) % SLICES][turn % 8])
    script.wait(5)
    script.reset(MINIMUM_RESET, True)
    script.wait(8)
    script.add("reg_read", REG_ERROR)
    script.raw(OP_CHECK_OUTSTANDING)
    script.raw(OP_CHECK_STATUS)
    script.add("reg_write", REG_ERROR, 0x2)
    script.commands += loads
    script.used_entries |= loaded
    script.link(consume=100, ack_mode=ACK_MERGED)
    for trial in range(3):
        for turn in range(16):
            script.write(turn % 2, pages[(turn + trial) % SLICES][turn % 8])
        script.fence()
    script.wait_cmpl(script.seq - 1)
    script.read_counters()
    script.add("reg_read", REG_ERROR)
    script.finish()
    return script


def case_random(seed):
    script = Script("random_%d" % seed, 1000 + seed)
    script.start()
    rng = script.rng
    pages = [script.load(index, rng.sample(SHARER_MASKS, 4), 40) for index in range(SLICES)]
    misses = [script.miss_page(index) for index in range(SLICES) for _ in range(6)]
    for epoch in range(8):
        style = rng.randrange(3)
        script.link(consume=rng.choice([40, 70, 100]), ack_mode=rng.choice([ACK_PROMPT, ACK_MERGED]),
                    cmpl_ready=rng.choice([30, 100]), gaps=rng.choice([0, 20]))
        if style == 0:
            # a small pool per slice, so repeats do not depend on the order
            pool = []
            for index in range(SLICES):
                pool += rng.sample(pages[index], 10)
            chosen = [rng.choice(pool) for _ in range(rng.randrange(30, 120))]
            chosen += rng.sample(misses, 3)
        elif style == 1:
            chosen = []
            for index in range(SLICES):
                chosen += rng.sample(pages[index], rng.randrange(0, 40))
            chosen += rng.sample(misses, 5)
        else:
            index = rng.randrange(SLICES)
            pool = rng.sample(pages[index], 12)
            chosen = [rng.choice(pool) for _ in range(rng.randrange(40, 200))]
        rng.shuffle(chosen)
        stream = rng.randrange(2)
        for page in chosen:
            if style != 2:
                stream = rng.randrange(2)
            script.write(stream, page, gap=rng.choice([0, 0, 0, 1, 3]))
        if rng.random() < 0.3:
            index = rng.randrange(SLICES)
            mask = rng.choice(SHARER_MASKS)
            page = rng.choice(pages[index])
            set_index = page & 0xFF
            way = next(way for way in range(WAYS) if (index, way, set_index) in script.used_entries)
            script.add("dir_write", index, way, set_index, 1 | ((page >> 10) << 2) | (mask << 30), False)
        script.fence()
        if rng.random() < 0.3:
            script.settle()
            script.read_counters()
    script.link()
    script.wait_cmpl(script.seq - 1)
    script.settle()
    script.read_counters()
    script.raw(OP_CHECK_STATUS)
    script.finish()
    return script


def case_packer():
    script = Script("packer", 91)
    script.start()
    script.link(consume=100, ack_mode=ACK_MERGED)
    masks = SHARER_MASKS
    pools = []
    for index in range(SLICES):
        pages = script.load(index, masks, 12 * len(masks))
        pools.append({mask: pages[position::len(masks)] for position, mask in enumerate(masks)})
    used = [{mask: 0 for mask in masks} for _ in range(SLICES)]

    def page_with(index, mask):
        pool = pools[index][mask]
        page = pool[used[index][mask] % len(pool)]
        used[index][mask] += 1
        return page

    # Slices 0 and 1 take stream 0 and slices 2 and 3 stream 1, so every flit is exact.
    def epoch_of(sequences):
        for index in range(SLICES):
            for mask in masks:
                used[index][mask] = 0
        longest = max(len(sequence) for sequence in sequences)
        for turn in range(longest):
            for index in range(SLICES):
                if turn < len(sequences[index]):
                    script.write(index // 2, page_with(index, sequences[index][turn]))
        return script.fence()

    # A, B, C and D open. A, B and D fill and are sent, and E and F open after
    # them, so C, E and F are left open and must leave in that order.
    script.label("open flits leave oldest first")
    pattern = [masks[ord(letter) - ord("A")] for letter in "ABCDAAAAAEBBBBBFDDDDD"]
    seq = epoch_of([pattern] * SLICES)
    script.wait_cmpl(seq)

    # evictions while all four are open
    pattern = [masks[ord(letter) - ord("A")] for letter in "ABCDEAFBBBBBGCCCCCC"]
    seq = epoch_of([pattern] * SLICES)
    script.wait_cmpl(seq)

    script.label("eviction and flush order with random masks")
    rng = script.rng
    for epoch in range(24):
        sequences = []
        for index in range(SLICES):
            weights = [rng.choice([1, 2, 8]) for _ in masks]
            sequences.append(rng.choices(masks, weights, k=rng.randrange(12, 60)))
        epoch_of(sequences)
    script.wait_cmpl(script.seq - 1)
    script.settle()
    script.read_counters()
    script.finish()
    return script


def case_counters():
    script = Script("counters", 81)
    script.start()
    script.link(consume=100, ack_mode=ACK_MERGED)
    logged = script.load(1, [0x0006], 64)
    misses = []
    while len(misses) < 64:
        page = script.miss_page(0)
        if page not in misses:
            misses.append(page)

    # 257 epochs of 256 writes each take LOGGED[1] and MISSES[0] past 16 bits
    script.label("slice counters past 65,535")
    body = len(script.commands)
    for turn in range(64):
        script.write(0, logged[turn])
        script.write(1, misses[turn])
    script.repeat(128, 3)
    script.fence()
    script.loop(body, 256)
    script.settle()
    script.read_counters((0, 1))
    script.finish()
    return script


CASES = {
    "workload": case_workload,
    "filter": case_filter,
    "directory": case_directory,
    "overflow": case_overflow,
    "fences": case_fences,
    "credits": case_credits,
    "reset": case_reset,
    "random_1": lambda: case_random(1),
    "random_2": lambda: case_random(2),
    "random_3": lambda: case_random(3),
    "packer": case_packer,
    "counters": case_counters,
}


def build(script):
    """Evaluates the script under every variant and returns the records, which must all agree."""
    reference = Evaluation(VARIANTS[0]).run(script.commands)
    for variant in VARIANTS[1:]:
        other = Evaluation(variant).run(script.commands)
        if other != reference:
            for position, (left, right) in enumerate(zip(reference, other)):
                if left != right:
                    break
            else:
                position = min(len(reference), len(other))
            raise SystemExit("case %s depends on what the interface leaves free (record %d, order seed %d)"
                             % (script.name, position, variant.order_seed))
    return reference


def write_case(directory, name, records, command_line):
    lines = ["// generated by: %s" % command_line]
    lines.append("%032x" % record(OP_HEADER, 0, len(records) + 1, CASE_MAGIC))
    lines += ["%032x" % value for value in records]
    with open(os.path.join(directory, name + ".hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases", help="folder for the case files")
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    arguments = parser.parse_args()

    names = arguments.cases or list(CASES)
    os.makedirs(arguments.out, exist_ok=True)
    command_line = "python3 model/riu_model.py --out %s" % arguments.out
    for name in names:
        script = CASES[name]()
        records = build(script)
        write_case(arguments.out, name, records, command_line)
        print("%-10s %5d records" % (name, len(records)))


if __name__ == "__main__":
    sys.exit(main())
