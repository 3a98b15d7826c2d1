import numpy as np

from . import modes
from .link import split_block_start
from .modes import CMD_BLOCK_START, CMD_CELL, CMD_LOCK, INTERLEAVER_G

TIMEOUT_CYCLES = 100000


def cell_permutation(length, g=INTERLEAVER_G):
    # position in the sent block of data cell n
    return (g * np.arange(length, dtype=np.int64)) % length


def interleave_block(cells, g=INTERLEAVER_G):
    cells = list(cells)
    sent = [None] * len(cells)
    for n, position in enumerate(cell_permutation(len(cells), g)):
        sent[int(position)] = cells[n]
    return sent


def stride_sequence(length, blocks, g=INTERLEAVER_G):
    stride = 1
    out = []
    for _ in range(blocks):
        out.append(stride)
        stride = (stride * g) % length
    return out


def stride_period(length, g=INTERLEAVER_G):
    stride = g % length
    period = 1
    while stride != 1:
        stride = (stride * g) % length
        period += 1
        if period > length:
            return None
    return period


# bit interleaver

def bit_index_standard(constellation, cell, bit):
    m = modes.bits_per_cell(constellation)
    block, c = divmod(cell, 64)
    group = block * m + (bit + c) % m
    return 64 * group + c


def bit_index_256(constellation, cell, bit):
    block, c = divmod(cell, 96)
    q, r = divmod(c, 12)
    group = block * 12 + (bit + r) % 12
    return 64 * group + 8 * q + bit


def bit_index_rule(constellation):
    return bit_index_256 if constellation == modes.QAM256 else bit_index_standard


def frame_bit_index(constellation, rule=None):
    rule = rule or bit_index_rule(constellation)
    cells = modes.cells_per_frame(constellation)
    m = modes.bits_per_cell(constellation)
    index = np.zeros((cells, m), dtype=np.int64)
    for cell in range(cells):
        for bit in range(m):
            index[cell, bit] = rule(constellation, cell, bit)
    return index


_INDEX_CACHE = {}


def cached_index(constellation):
    if constellation not in _INDEX_CACHE:
        _INDEX_CACHE[constellation] = frame_bit_index(constellation)
    return _INDEX_CACHE[constellation]


def interleave_bits(codeword, constellation):
    return np.asarray(codeword)[cached_index(constellation)]


def deinterleave_llrs(cell_llrs, constellation):
    out = np.zeros(modes.N, dtype=np.int64)
    out[cached_index(constellation)] = cell_llrs
    return out


def column_words(codeword_llrs):
    return np.asarray(codeword_llrs).reshape(modes.COLUMN_GROUPS, modes.Z)


def format_llr_word(lanes):
    value = 0
    for lane, llr in enumerate(lanes):
        value |= (int(llr) & 0x3F) << (6 * lane)
    return f"{value:096X}"


# receiver side deinterleaver

class Deinterleaver:
    def __init__(self, variant=0):
        self.variant = variant
        self.memory = [0] * modes.DEINT_CELLS
        self.stored = None
        self.current = None
        self.outage = False
        self.locked = False
        self.outputs = []
        self.block_ok = 0
        self.block_bad_mode = 0
        self.block_dropped = 0
        self.addresses = []
        # output positions at which an outage ended (parser flush) and at which locked rose
        self.flushes = []
        self.lock_rises = []
        # a refused or dropped block marks the first frame of the next block stored
        self.lost = False
        # number that the next BLOCK_START must carry, None after reset and outages
        self.sequence = None
        self.sync = True

    def cut(self, abort=True):
        # a frame partly read out of the stored block is aborted
        current = self.current
        if current is not None and current["accepted"]:
            if self.stored is not None:
                position = current["count"]
                if abort and position % modes.cells_per_frame(self.stored["constellation"]):
                    self.outputs.append(("A",))
            self.block_dropped += 1
            self.lost = True
        if self.stored is not None:
            self.block_dropped += 1
            self.lost = True
        self.stored = None
        self.current = None

    def enter_outage(self):
        self.cut()
        self.outage = True
        self.sequence = None

    def leave_outage(self):
        if self.outage:
            self.outage = False
            self.outputs.append(("A",))
            self.flushes.append(len(self.outputs))

    def idle(self, cycles):
        if cycles >= TIMEOUT_CYCLES:
            busy = self.stored is not None or (self.current is not None and self.current["accepted"])
            if busy:
                self.enter_outage()

    def block_start(self, data):
        constellation, rate, sequence = split_block_start(data)
        if self.sequence is not None and sequence != self.sequence:
            # an outage that this BLOCK_START starts and ends, with one abort
            self.cut(abort=False)
            self.outputs.append(("A",))
            self.flushes.append(len(self.outputs))
        self.sequence = (sequence + 1) & 0xFFFF
        self.leave_outage()
        if self.current is not None and self.current["accepted"]:
            self.cut()
        if not modes.mode_allowed(self.variant, constellation, rate):
            self.block_bad_mode += 1
            self.lost = True
            self.current = {"accepted": False}
            return
        length = modes.block_length(constellation)
        if self.stored is not None and self.stored["length"] == length:
            stride = (self.stored["stride"] * INTERLEAVER_G) % length
        else:
            if self.stored is not None:
                self.block_dropped += 1
                self.lost = True
                self.stored = None
            stride = 1
        self.current = {"accepted": True, "constellation": constellation, "rate": rate,
                        "length": length, "stride": stride, "count": 0, "addresses": []}

    def cell(self, data):
        current = self.current
        if self.outage or current is None or not current["accepted"]:
            return
        if current["count"] >= current["length"]:
            return
        j = current["count"]
        address = (current["stride"] * j) % current["length"]
        current["addresses"].append(address)
        if self.stored is not None:
            frame_cells = modes.cells_per_frame(self.stored["constellation"])
            if j % frame_cells == 0:
                marked = j == 0 and self.stored["marked"]
                self.outputs.append(("S", self.stored["constellation"], self.stored["rate"], marked))
            self.outputs.append(("C", self.memory[address]))
        self.memory[address] = data
        current["count"] = j + 1
        if current["count"] == current["length"]:
            self.block_ok += 1
            self.addresses.append((current["length"], current["stride"], current.pop("addresses")))
            current["marked"] = self.lost
            self.lost = False
            self.stored = current
            self.current = None

    def lock(self, data):
        if data & 1 and not self.locked:
            self.lock_rises.append(len(self.outputs))
        self.locked = bool(data & 1)
        if self.locked:
            self.leave_outage()
        elif not self.outage:
            self.enter_outage()

    def link(self, sync):
        # the fall of the link's SYNC state, taken after the messages delivered before it
        if self.sync and not sync:
            self.enter_outage()
        self.sync = sync

    def message(self, message):
        if message.command == CMD_BLOCK_START:
            self.block_start(message.data)
        elif message.command == CMD_CELL:
            self.cell(message.data)
        elif message.command == CMD_LOCK:
            self.lock(message.data)

    def counts(self):
        return {"block_ok": self.block_ok, "block_bad_mode": self.block_bad_mode,
                "block_dropped": self.block_dropped, "locked": int(self.locked)}


def frames_from_outputs(outputs, times=None):
    # complete frames only, each with the time of its last cell when times are given;
    # a frame follows a loss when its block was marked or the frame before it was cut
    frames = []
    current = None
    cut = False
    for index, item in enumerate(outputs):
        if item[0] == "S":
            if frames and len(frames[-1]["cells"]) < modes.cells_per_frame(frames[-1]["constellation"]):
                frames.pop()
                cut = True
            current = {"constellation": item[1], "rate": item[2], "cells": [], "time": None, "start": index,
                       "mark": bool(item[3]) or cut}
            cut = False
            frames.append(current)
        elif item[0] == "C":
            current["cells"].append(item[1])
            if times is not None:
                current["time"] = times[index]
        elif frames and len(frames[-1]["cells"]) < modes.cells_per_frame(frames[-1]["constellation"]):
            frames.pop()
            cut = True
    if frames and len(frames[-1]["cells"]) < modes.cells_per_frame(frames[-1]["constellation"]):
        frames.pop()
    return frames


def is_permutation(addresses, length):
    addresses = np.asarray(addresses)
    return len(addresses) == length and np.array_equal(np.sort(addresses), np.arange(length))

