import copy
import os

import numpy as np

from . import bbframe, interleave, modes, qam
from .link import (GENERATED_LINE, LinkReceiver, LinkStream, Message, block_start_data, cell_data,
                   format_message, message_bits)
from .modes import CMD_BLOCK_START, CMD_CELL, CMD_LOCK
from .udp import UdpFramer, StreamConfig, arp_reply, arp_request, format_bytes

SEED = 2026


def write_lines(path, lines):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(GENERATED_LINE + "\n")
        for line in lines:
            handle.write(line + "\n")


# link

def link_basic(rng):
    link = 2
    stream = LinkStream()
    stream.idle(12)
    stream.message(Message(link, CMD_LOCK, 1))
    stream.message(Message(link, CMD_BLOCK_START, block_start_data(4, 4, 0)))
    for number in range(300):
        stream.idle(int(rng.choice([0, 0, 1, 8, 9, 30])))
        stream.message(Message(link, CMD_CELL, int(rng.integers(0, 1 << 32))))
    stream.message(Message(link, CMD_CELL, 0xFFFFFFFF))
    stream.message(Message(link, CMD_CELL, 0x00000000))
    stream.message(Message(link, CMD_LOCK, 0))
    stream.idle(20)
    return link, stream


def link_errors(rng):
    link = 3
    stream = LinkStream()

    # start bits while hunting are ignored
    stream.idle(12)
    stream.raw(message_bits(Message(link, CMD_CELL, 0x10101010)) + [1])
    stream.idle(3)
    stream.message(Message(link, CMD_CELL, 0x11111111))
    stream.raw([1, 0, 0, 0, 0, 0, 0, 1])
    stream.idle(8)
    stream.message(Message(link, CMD_LOCK, 1))

    # wrong address and reserved commands
    stream.message(Message(2, CMD_CELL, 0x22222222))
    stream.message(Message(15, CMD_CELL, 0x33333333))
    for command in (0x0, 0x4, 0x8, 0xF):
        stream.message(Message(link, command, 0x44444444))
    stream.message(Message(link, CMD_CELL, 0x55555555))

    # framing error, message kept, then hunt again
    stream.raw(message_bits(Message(link, CMD_CELL, 0x66666666)) + [1])
    stream.message(Message(link, CMD_CELL, 0x77777777))
    stream.raw([0] * 7)
    stream.message(Message(link, CMD_CELL, 0x88888888))
    stream.message(Message(link, CMD_CELL, 0x99999999))

    # framing error on a message with a wrong address
    stream.raw(message_bits(Message(4, CMD_CELL, 0xAAAAAAAA)) + [1, 1, 0, 1])
    stream.idle(8)
    stream.message(Message(link, CMD_BLOCK_START, block_start_data(3, 1, 7)))
    for number in range(40):
        stream.idle(int(rng.choice([0, 1, 2])))
        stream.message(Message(link, CMD_CELL, int(rng.integers(0, 1 << 32))))

    # framing error followed straight by a start bit
    stream.raw(message_bits(Message(link, CMD_CELL, 0xBBBBBBBB)) + [1, 0, 1])
    stream.idle(10)
    stream.message(Message(link, CMD_CELL, 0xCCCCCCCC))
    stream.idle(20)
    return link, stream


def link_slip(rng):
    # on link 1 with messages back to back, a cleared start bit lets the
    # framer start on the last address bit, and every false stop bit then
    # falls on a 0 of the next address. Data 8xxxxxxx makes each false
    # command reserved, so the false chain never fits.
    link = 1
    stream = LinkStream()
    stream.idle(12)
    for number in range(12):
        stream.message(Message(link, CMD_CELL, 0x80000000 | number * 0x00010101))
    stream.raw([0] + message_bits(Message(link, CMD_CELL, 0x8C0C0C0C))[1:] + [0])
    for number in range(24):
        stream.message(Message(link, CMD_CELL, 0x81000000 | number * 0x00010101))
    stream.idle(20)
    return link, stream


def write_link_case(directory, name, link, stream):
    receiver = LinkReceiver(link).run(stream.bits())
    write_lines(os.path.join(directory, "link", name + ".msg"), stream.lines())
    expected = [f"LINK {link}"] + [format_message(message) for message in receiver.messages]
    expected.append(f"X framing {receiver.framing_errors} command {receiver.command_errors}")
    write_lines(os.path.join(directory, "link", name + ".exp"), expected)
    return receiver


# deinterleaver

class DeintCase:
    def __init__(self, variant, slice_number, rng):
        self.variant = variant
        self.slice = slice_number
        self.rng = rng
        self.model = interleave.Deinterleaver(variant)
        self.inputs = [f"V {variant}"]
        self.sequence = 0

    def send(self, command, data):
        message = Message(self.slice, command, data)
        self.inputs.append("M " + format_message(message))
        self.model.message(message)

    def wait(self, cycles):
        self.inputs.append(f"I {cycles}")
        self.model.idle(cycles)

    def start(self, constellation, rate):
        self.send(CMD_BLOCK_START, block_start_data(constellation, rate, self.sequence))
        self.sequence += 1

    def block(self, constellation, rate, cells=None):
        self.start(constellation, rate)
        if cells is None:
            cells = modes.block_length(constellation) if modes.mode_allowed(self.variant, constellation, rate) else 500
        for data in self.rng.integers(0, 1 << 32, cells):
            self.send(CMD_CELL, int(data))

    def cells(self, count):
        for data in self.rng.integers(0, 1 << 32, count):
            self.send(CMD_CELL, int(data))

    def link(self, sync):
        self.inputs.append(f"L {int(sync)}")
        self.model.link(sync)

    def lines(self):
        out = list(self.inputs)
        for item in self.model.outputs:
            if item[0] == "S":
                out.append(f"S {item[1]} {item[2]} {int(item[3])}")
            elif item[0] == "C":
                out.append(f"C {item[1]:08X}")
            else:
                out.append("A")
        counts = self.model.counts()
        out.append("X " + " ".join(f"{key} {value}" for key, value in counts.items()))
        return out


def deint_run(rng):
    case = DeintCase(0, 0, rng)
    case.send(CMD_LOCK, 1)
    for _ in range(3):
        case.block(modes.QAM4096, modes.RATE_9_10)
    return case


def deint_modes(rng):
    case = DeintCase(0, 1, rng)
    case.send(CMD_LOCK, 1)
    case.block(modes.QAM256, modes.RATE_3_4)
    case.wait(200)
    case.block(modes.QAM256, modes.RATE_2_3)
    case.block(modes.QAM1024, modes.RATE_4_5)

    # 64-QAM and 4096-QAM share L = 6400, so the run goes on across the change
    case.block(modes.QAM64, modes.RATE_5_6)
    case.block(modes.QAM4096, modes.RATE_5_6)
    case.block(modes.QAM4096, modes.RATE_9_10)
    return case


def deint_restart(rng):
    case = DeintCase(0, 4, rng)
    length = modes.block_length(modes.QAM16)
    case.send(CMD_LOCK, 1)
    case.block(modes.QAM16, modes.RATE_3_4)
    case.block(modes.QAM16, modes.RATE_3_4)

    # short block cuts the read-out mid frame
    case.block(modes.QAM16, modes.RATE_3_4, cells=1000)
    case.block(modes.QAM16, modes.RATE_3_4)

    # loss of lock in the next block
    case.block(modes.QAM16, modes.RATE_3_4, cells=2000)
    case.send(CMD_LOCK, 0)
    case.cells(30)
    case.send(CMD_LOCK, 1)
    case.block(modes.QAM16, modes.RATE_2_3)
    case.block(modes.QAM16, modes.RATE_2_3)

    # link silent for longer than the time-out
    case.block(modes.QAM16, modes.RATE_2_3, cells=500)
    case.wait(150000)
    case.cells(100)
    case.block(modes.QAM16, modes.RATE_4_5)

    # pairs that are not allowed are dropped and leave the run alone
    case.start(modes.QAM4096, modes.RATE_4_5)
    case.cells(200)
    case.start(5, 0)
    case.cells(10)
    case.start(modes.QAM16, 7)
    case.block(modes.QAM16, modes.RATE_4_5)

    # lock loss between blocks drops the stored block
    case.send(CMD_LOCK, 0)
    case.wait(50)
    case.send(CMD_LOCK, 1)
    case.block(modes.QAM16, modes.RATE_5_6)
    case.block(modes.QAM16, modes.RATE_5_6, cells=length - 1)
    case.block(modes.QAM16, modes.RATE_5_6)
    return case


def deint_variant_b(rng):
    case = DeintCase(1, 5, rng)
    case.send(CMD_LOCK, 1)
    case.block(modes.QAM1024, modes.RATE_3_4)
    case.block(modes.QAM4096, modes.RATE_9_10, cells=300)
    case.block(modes.QAM1024, modes.RATE_3_4)
    return case


# a block only needs enough cells at the end of a case to read out the
# first frame of the stored block, which carries the loss mark
FIRST_FRAME_CELLS = 400


def deint_relock(rng):
    # the relock loses the last 4 cells of block 1, the BLOCK_START of block
    # 2 and its first 2 cells, 7 messages in all
    case = DeintCase(0, 3, rng)
    length = modes.block_length(modes.QAM4096)
    mode = (modes.QAM4096, modes.RATE_9_10)
    case.send(CMD_LOCK, 1)
    case.block(*mode)
    case.block(*mode, cells=length - 4)
    case.link(False)
    case.sequence += 1
    case.link(True)
    case.cells(length - 2)
    case.block(*mode)
    case.block(*mode, cells=FIRST_FRAME_CELLS)
    return case


def deint_gap(rng):
    # the BLOCK_START of block 2 is lost to a command error while the link
    # stays in SYNC, so its first 4 cells complete block 1
    case = DeintCase(0, 0, rng)
    length = modes.block_length(modes.QAM4096)
    mode = (modes.QAM4096, modes.RATE_9_10)
    case.send(CMD_LOCK, 1)
    case.block(*mode)
    case.block(*mode, cells=length - 4)
    case.sequence += 1
    case.cells(length)
    case.block(*mode)
    case.block(*mode, cells=FIRST_FRAME_CELLS)
    return case


def deint_sync_fall(rng):
    # the link leaves SYNC in the middle of block 1 and the BLOCK_START of
    # block 2 arrives after the relock; a second fall then comes between
    # blocks, with only the stored block to drop
    case = DeintCase(1, 1, rng)
    length = modes.block_length(modes.QAM1024)
    mode = (modes.QAM1024, modes.RATE_3_4)
    case.send(CMD_LOCK, 1)
    case.block(*mode)
    case.block(*mode, cells=3000)
    case.link(False)
    case.link(True)
    case.cells(length - 3000 - 7)
    case.block(*mode)
    case.link(False)
    case.link(True)
    case.block(*mode)
    case.block(*mode, cells=FIRST_FRAME_CELLS)
    return case


def deint_wrap(rng):
    case = DeintCase(0, 2, rng)
    mode = (modes.QAM16, modes.RATE_5_6)
    case.sequence = 0xFFFE
    case.send(CMD_LOCK, 1)
    for _ in range(3):
        case.block(*mode)
    case.block(*mode, cells=FIRST_FRAME_CELLS)
    return case


# demapper and bit deinterleaver

def demap_cells(rng, constellation, count, es_n0_db):
    m = modes.bits_per_cell(constellation)
    bits = rng.integers(0, 2, (count, m))
    i_levels, q_levels = qam.map_bits(bits, constellation)
    sigma = np.sqrt(qam.mean_energy(constellation) / 2 / 10 ** (es_n0_db / 10))
    i_raw = qam.to_raw(i_levels, constellation, rng.normal(0, sigma, count))
    q_raw = qam.to_raw(q_levels, constellation, rng.normal(0, sigma, count))
    csi = rng.integers(0, 256, count)
    return i_raw, q_raw, csi


def demap_case(rng, constellation):
    full = modes.cells_per_frame(constellation)
    plan = [(constellation, modes.RATE_2_3, full), (constellation, modes.RATE_9_10, 100),
            (constellation, modes.RATE_3_4, full), (constellation, modes.RATE_5_6, full)]
    return demap_frames(rng, plan)


def demap_mixed(rng):
    # 64-cell and 96-cell blocks take turns in the bit deinterleaver buffer
    plan = [(modes.QAM256, modes.RATE_4_5, 480), (modes.QAM4096, modes.RATE_9_10, 320),
            (modes.QAM256, modes.RATE_2_3, 200), (modes.QAM16, modes.RATE_9_10, 960),
            (modes.QAM1024, modes.RATE_3_4, 64), (modes.QAM256, modes.RATE_5_6, 480),
            (modes.QAM64, modes.RATE_4_5, 640), (modes.QAM256, modes.RATE_9_10, 480)]
    return demap_frames(rng, plan)


def demap_frames(rng, plan):
    inputs = []
    expected = []
    for number, (constellation, rate, count) in enumerate(plan):
        cells_per_frame = modes.cells_per_frame(constellation)
        es_n0 = [10.0, 16.0, 22.0, 28.0, 34.0][constellation]
        i_raw, q_raw, csi = demap_cells(rng, constellation, count, es_n0)
        if number == 2:
            corners = [(-2048, 2047, 255), (2047, -2048, 255), (0, 0, 255), (1, -1, 255), (-2048, -2048, 0),
                       (2047, 2047, 1), (1024, -1024, 128), (-1, 1, 7)]
            for index, (i_value, q_value, csi_value) in enumerate(corners):
                i_raw[index], q_raw[index], csi[index] = i_value, q_value, csi_value
        inputs.append(f"F {constellation} {rate}")
        inputs.extend(f"C {cell_data(int(i), int(q), int(c)):08X}" for i, q, c in zip(i_raw, q_raw, csi))
        if count < cells_per_frame:
            inputs.append("A")
            continue
        llrs = qam.demap(i_raw, q_raw, csi, constellation)
        codeword = interleave.deinterleave_llrs(llrs, constellation)
        expected.append(f"O {constellation} {rate}")
        expected.extend("W " + interleave.format_llr_word(word) for word in interleave.column_words(codeword))
    return inputs + expected


# baseband frame parser

class ParserCase:
    def __init__(self, rng, stream=0):
        self.rng = rng
        self.stream = stream
        self.adapter = bbframe.ModeAdapter()
        self.parser = bbframe.Parser()
        self.number = 0
        self.iscr = int(rng.integers(0, modes.ISCR_MODULUS))
        self.lines = []

    def add_packets(self, count):
        for _ in range(count):
            packet = bbframe.ts_packet(self.stream, self.number, 0x100 + self.stream, SEED)
            self.adapter.add(packet, self.iscr)
            self.number += 1
            self.iscr = (self.iscr + int(self.rng.integers(1, 40))) % modes.ISCR_MODULUS

    def fill(self, rate):
        while self.adapter.queued_bits() < modes.info_bits(rate):
            self.add_packets(1)

    def frame(self, rate, ok=True, corrupt=None, marked=False):
        data = bytearray(self.adapter.frame(rate))
        if corrupt is not None:
            data[corrupt // 8] ^= 0x80 >> (corrupt % 8)
        words = bbframe.bits_to_words(bbframe.frame_to_bits(data))
        self.lines.append(f"F {rate} {int(ok)}" + (" 1" if marked else ""))
        self.lines.extend(f"D {word:016X}" for word in words)
        self.parser.frame(rate, ok, words, marked)

    def lose(self, rate):
        # a frame lost before the parser, as with a refused block
        self.adapter.frame(rate)

    def exact_end(self, rate):
        # the next frame carries only the tail of a packet, SYNCD = 0xFFFF
        while self.adapter.queued_bits():
            self.frame(rate)
        capacity = (modes.info_bits(rate) - 80) // 8
        self.add_packets(-(-capacity // bbframe.UP_BYTES))
        self.frame(rate)
        self.frame(rate)

    def flush(self):
        self.lines.append("U")
        self.parser.flush()

    def output(self):
        out = list(self.lines)
        out.extend("R " + " ".join(f"{word:08X}" for word in record) for record in self.parser.records)
        out.append("X " + " ".join(f"{key} {value}" for key, value in self.parser.counts().items()))
        return out


def parser_basic(rng):
    case = ParserCase(rng)
    for _ in range(12):
        case.fill(modes.RATE_9_10)
        case.frame(modes.RATE_9_10)
    return case


def parser_rates(rng):
    case = ParserCase(rng, stream=1)
    for rate in (modes.RATE_2_3, modes.RATE_3_4, modes.RATE_4_5, modes.RATE_5_6, modes.RATE_9_10,
                 modes.RATE_4_5, modes.RATE_2_3):
        for _ in range(2):
            case.fill(rate)
            case.frame(rate)
    return case


def parser_errors(rng):
    rate = modes.RATE_3_4
    case = ParserCase(rng, stream=2)
    for _ in range(3):
        case.fill(rate)
        case.frame(rate)

    # header CRC error, then a frame that did not decode
    case.fill(rate)
    case.frame(rate, corrupt=37)
    case.fill(rate)
    case.frame(rate)
    case.fill(rate)
    case.frame(rate, ok=False)
    case.fill(rate)
    case.frame(rate)

    # packet CRC error in a payload byte
    case.fill(rate)
    case.frame(rate, corrupt=8 * 10 + 8 * 250 + 3)
    case.fill(rate)
    case.frame(rate)

    # flush between frames
    case.flush()
    case.fill(rate)
    case.frame(rate)
    case.fill(rate)
    case.frame(rate)

    # short data fields, one with no packet start, and an empty one
    case.add_packets(1)
    case.frame(rate)
    case.frame(rate)
    case.add_packets(2)
    case.frame(rate)
    case.add_packets(1)
    case.fill(rate)
    case.frame(rate)
    case.frame(rate)
    case.exact_end(rate)
    case.fill(rate)
    case.frame(rate)
    case.fill(rate)
    case.frame(rate)
    return case


def parser_lost(rng):
    # frames lost as with a refused block, in a number chosen so that the
    # marked frame's SYNCD ends the packet cut by the loss exactly; without
    # the mark that packet would be completed from unrelated bytes
    rate = modes.RATE_9_10
    case = ParserCase(rng, stream=3)
    for _ in range(4):
        case.fill(rate)
        case.frame(rate)
    for lost in range(1, 200):
        trial = copy.deepcopy(case)
        for _ in range(lost):
            trial.fill(rate)
            trial.lose(rate)
        trial.fill(rate)
        errors = trial.parser.packet_crc
        trial.frame(rate)
        if trial.parser.packet_crc > errors:
            break
    else:
        raise RuntimeError("no loss length lines the packets up")
    for _ in range(lost):
        case.fill(rate)
        case.lose(rate)
    case.fill(rate)
    case.frame(rate, marked=True)
    for _ in range(4):
        case.fill(rate)
        case.frame(rate)
    return case


def parser_relock(rng):
    # a flush before frames of each kind, so that the relock of the next frame
    # meets a waiting and a partial packet, a waiting packet alone, nothing at
    # all, and frames that are not ok, marked, have an invalid header, carry
    # only the tail of a packet or an empty field
    rate = modes.RATE_4_5
    case = ParserCase(rng, stream=4)
    case.flush()
    for _ in range(3):
        case.fill(rate)
        case.frame(rate)

    case.flush()
    for _ in range(2):
        case.fill(rate)
        case.frame(rate)

    case.flush()
    case.fill(rate)
    case.frame(rate, ok=False)
    for _ in range(2):
        case.fill(rate)
        case.frame(rate)

    case.fill(rate)
    case.lose(rate)
    case.flush()
    case.fill(rate)
    case.frame(rate, marked=True)
    for _ in range(2):
        case.fill(rate)
        case.frame(rate)

    case.flush()
    case.fill(rate)
    case.frame(rate, corrupt=37)
    for _ in range(2):
        case.fill(rate)
        case.frame(rate)

    # a frame that is not ok starts an estimate, and the flush at the next one ends it
    case.fill(rate)
    case.frame(rate, ok=False)
    case.flush()
    case.fill(rate)
    case.frame(rate, ok=False)
    for _ in range(2):
        case.fill(rate)
        case.frame(rate)

    # the last packet ends with the field, so only the waiting packet is dropped
    case.exact_end(rate)
    case.flush()
    case.flush()
    for _ in range(2):
        case.fill(rate)
        case.frame(rate)

    # a frame with no packet start, then an empty field
    while case.adapter.queued_bits():
        case.frame(rate)
    capacity = (modes.info_bits(rate) - 8 * bbframe.HEADER_BYTES) // 8
    case.add_packets(-(-capacity // bbframe.UP_BYTES))
    case.frame(rate)
    case.flush()
    case.frame(rate)
    case.flush()
    case.frame(rate)
    for _ in range(3):
        case.fill(rate)
        case.frame(rate)
    return case


# MAC

def mac_case(rng, name):
    framer_streams = None
    lines = []
    if name == "single":
        framer = UdpFramer()
        lines.append(f"OWN {framer.own_mac:012X} {framer.own_ip:08X}")
        plan = [(0, 1 if number == 8 else 0) for number in range(23)]
    elif name == "streams":
        framer_streams = [StreamConfig(0x0A1B2C3D4E5F, 0xC0A80A0A, 1234, 4321, True),
                          StreamConfig(0x01005E7F0001, 0xEF7F0001, 5004, 5001, False),
                          StreamConfig(0x3C0000000002, 0x0A000002, 65535, 1, True)]
        framer = UdpFramer(0x02AABBCCDDEE, 0xAC100001, framer_streams)
        lines.append(f"OWN {framer.own_mac:012X} {framer.own_ip:08X}")
        plan = [(int(rng.integers(0, 3)), int(rng.random() < 0.08)) for _ in range(70)]
    else:
        raise ValueError(name)
    for stream, config in enumerate(framer.streams):
        lines.append(f"STREAM {stream} {config.dest_mac:012X} {config.dest_ip:08X} "
                     f"{config.dest_port} {config.src_port} {int(config.rtp)}")
    counters = {0: 0, 1: 0, 2: 0}
    for stream, gap in plan:
        packet = bbframe.ts_packet(10 + stream, counters[stream], 0x200 + stream, SEED)
        counters[stream] += 1
        lines.append(f"P {stream} {gap} {packet.hex().upper()}")
        framer.packet(stream, packet, gap)
    for datagram in framer.datagrams:
        lines.append("E " + format_bytes(framer.frame(datagram)))
    return lines


def mac_arp():
    own_mac, own_ip = 0x020000000001, 0xC0A80164
    lines = [f"OWN {own_mac:012X} {own_ip:08X}"]
    requests = [arp_request(0x001122334455, 0xC0A80101, own_ip),
                arp_request(0x001122334455, 0xC0A80101, 0xC0A80165),
                arp_request(0x00AABBCCDDEE, 0xC0A80102, own_ip, destination=own_mac),
                arp_request(0x00AABBCCDDEE, 0xC0A80102, own_ip, destination=0x020000000002)]
    replies = []
    dropped = 0
    for request in requests:
        lines.append("ARP " + format_bytes(request))
        reply = arp_reply(request, own_mac, own_ip)
        if reply is None:
            dropped += 1
        else:
            replies.append(reply)
    lines.extend("E " + format_bytes(reply) for reply in replies)
    lines.append(f"X arp_reply {len(replies)} rx_drop {dropped}")
    return lines


def write_unit_cases(directory):
    rng = np.random.default_rng(SEED)
    summary = []

    for name, builder in (("basic", link_basic), ("errors", link_errors), ("slip", link_slip)):
        link, stream = builder(rng)
        receiver = write_link_case(directory, name, link, stream)
        summary.append(f"link/{name}: {len(receiver.messages)} messages, {receiver.framing_errors} framing, "
                       f"{receiver.command_errors} command")

    for name, builder in (("run_4096", deint_run), ("modes", deint_modes), ("restart", deint_restart),
                          ("variant_b", deint_variant_b)):
        case = builder(rng)
        write_lines(os.path.join(directory, "deint", name + ".txt"), case.lines())
        summary.append(f"deint/{name}: {case.model.counts()}")

    for constellation in range(5):
        name = ["qam16", "qam64", "qam256", "qam1024", "qam4096"][constellation]
        write_lines(os.path.join(directory, "demap", name + ".txt"), demap_case(rng, constellation))
        summary.append(f"demap/{name}")
    write_lines(os.path.join(directory, "demap", "mixed.txt"), demap_mixed(rng))
    summary.append("demap/mixed")

    for name, builder in (("basic", parser_basic), ("rates", parser_rates), ("errors", parser_errors)):
        case = builder(rng)
        write_lines(os.path.join(directory, "parser", name + ".txt"), case.output())
        summary.append(f"parser/{name}: {case.parser.counts()}")

    for name in ("single", "streams"):
        write_lines(os.path.join(directory, "mac", name + ".txt"), mac_case(rng, name))
        summary.append(f"mac/{name}")
    write_lines(os.path.join(directory, "mac", "arp.txt"), mac_arp())
    summary.append("mac/arp")

    # own generator, so that the cases above keep their vectors
    case = parser_lost(np.random.default_rng(SEED + 1))
    write_lines(os.path.join(directory, "parser", "lost.txt"), case.output())
    summary.append(f"parser/lost: {case.parser.counts()}")
    case = parser_relock(np.random.default_rng(SEED + 3))
    write_lines(os.path.join(directory, "parser", "relock.txt"), case.output())
    summary.append(f"parser/relock: {case.parser.counts()}")

    rng = np.random.default_rng(SEED + 2)
    for name, builder in (("relock", deint_relock), ("gap", deint_gap), ("sync_fall", deint_sync_fall),
                          ("wrap", deint_wrap)):
        case = builder(rng)
        write_lines(os.path.join(directory, "deint", name + ".txt"), case.lines())
        summary.append(f"deint/{name}: {case.model.counts()}")
    return summary
