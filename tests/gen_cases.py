#!/usr/bin/env python3
"""Writes the testbench's runs into tests/cases/, with expected outputs from the reference model."""

import copy
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import imr_model as model  # noqa: E402

# bench commands
END = 0
WAIT_CLK = 1
WAIT_HCLK = 2
AHB_WRITE = 3
AHB_READ = 4
AHB_WRITE_ERROR = 5
AHB_READ_ERROR = 6
RELEASE = 7
WAIT_BARRIER = 8
WAIT_OUTPUT = 9
STALL = 10
HOLD = 11
CORE_RESET = 12
FABRIC_RESET = 13
WAIT_IDLE = 14
FIGURES = 15
WAIT_SOURCE = 16
WAIT_EDGES = 17
TEST_MODE = 18
FOREIGN_WAITS = 19
FABRIC_ASSERT = 20
FABRIC_RELEASE = 21
FENCE_ARM = 22
FENCE = 23
WAIT_IEDGE_READY = 24

SRC, IEDGE, LVL, REC = 0, 1, 2, 3

ID = 0x000
QP_OFFSET = 0x004
STATUS = 0x008
MB_COUNT = 0x00C


def lambda_mode_address(qp):
    return 0x100 + 4 * qp


def lambda_rq_address(qp):
    return 0x200 + 4 * qp


def mapped(address):
    word = (address >> 2) & 0x3FF
    return word < 4 or 0x40 <= word < 0x40 + 52 or 0x80 <= word < 0x80 + 52


# forward transform rows, for residuals that hit one coefficient
CORE = [(1, 1, 1, 1), (2, 1, -1, -2), (1, -1, -1, 1), (1, -2, 2, -1)]


class Case:
    """One run of the bench: source and edge traffic, commands and expected outputs."""

    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.model = model.Imr()
        self.eco_model = model.Imr(eco=True)
        self.src = []
        self.header = 0
        self.iedge = []
        self.lvl = []
        self.rec = []
        self.lvl_eco = []
        self.rec_eco = []
        self.commands = []
        self.era = 0
        self.seq = 0
        self.barriers = 0
        self.next_barrier = 0
        self.next_resume = False
        self.cycles = 20000
        self.intra_count = 0
        self.inter_count = 0
        self.results = []

    # traffic

    def source(self, first, data, gap=0):
        if first:
            self.header = len(self.src)
        self.src.append((gap, self.next_barrier, int(self.next_resume), first, data))
        self.next_barrier = 0
        self.next_resume = False
        self.cycles += gap + 2

    def edges(self, beats, seq, gap=0, firsts=None, gaps=None):
        """A burst at the edge sender, sent after the last header."""
        gaps = gaps or [gap] + [0] * (len(beats) - 1)
        firsts = firsts or [int(i == 0) for i in range(len(beats))]
        for i, beat in enumerate(beats):
            self.iedge.append((gaps[i], self.header, seq & 15, firsts[i], beat))
        self.model.burst(beats, seq, firsts)
        self.eco_model.burst(beats, seq, firsts)
        self.cycles += sum(gaps) + 8

    def expect(self, levels, reconstruction, eco_levels, eco_reconstruction):
        for first, last, data in levels:
            self.lvl.append((self.era, first, last, data))
        for last, data in reconstruction:
            self.rec.append((self.era, last, data))
        for first, last, data in eco_levels:
            self.lvl_eco.append((self.era, first, last, data))
        for last, data in eco_reconstruction:
            self.rec_eco.append((self.era, last, data))

    def intra(self, width, qp, blocks, modes=None, cmode=None, pic_start=False, gap=0, count=24):
        """An intra macroblock; count below 24 sends a partial one, which the model never sees."""
        if modes is None:
            modes = [self.rng.randint(12, 27) for _ in range(16)]
        if cmode is None:
            cmode = self.rng.randrange(35)
        header = model.pack_header(modes, cmode, qp, width - 1, int(pic_start), 1, self.rng.randrange(16))
        beats = [model.pack_block(block) for block in blocks]
        self.source(1, header, gap)
        for beat in beats[:count]:
            self.source(0, beat)
        if count < 24:
            return None
        levels, reconstruction = self.model.macroblock(header, beats)
        self.expect(levels, reconstruction, *self.eco_model.macroblock(header, beats))
        self.cycles += 700
        self.intra_count += 1
        self.results.append(self.model.last)
        return levels, reconstruction

    def inter(self, width, pic_start=False, gap=0, edge_gap=0, bursts=None, gaps=None):
        """An inter macroblock; bursts lists extra (beats, seq, firsts) sent ahead of its own."""
        seq = self.seq
        self.seq = (self.seq + 1) & 15
        header = model.pack_header(None, 0, self.rng.randrange(52), width - 1, int(pic_start), 0, seq)
        beats = model.pack_inter_edges(*[[self.rng.randrange(256) for _ in range(count)]
                                         for count in (16, 16, 8, 8, 8, 8)])
        self.source(1, header, gap)
        self.model.macroblock(header)
        self.eco_model.macroblock(header)
        for extra, extra_seq, firsts in bursts or []:
            self.edges(extra, extra_seq, edge_gap, firsts)
        self.edges(beats, seq, edge_gap, gaps=gaps)
        self.cycles += 100
        self.inter_count += 1
        return beats

    def stray(self, gap=0):
        """A sample beat with no intra header open."""
        self.source(0, self.rng.getrandbits(128), gap)

    # commands

    def command(self, op, a=0, b=0, c=0):
        self.commands.append((op, a, b, c))

    def stop(self):
        """Holds the source before its next beat until release()."""
        self.barriers += 1
        self.next_barrier = self.barriers
        return self.barriers

    def quiet(self):
        """Stops the source and waits until the design is idle; returns the barrier to release."""
        barrier = self.stop()
        self.command(WAIT_BARRIER, barrier)
        self.wait_output()
        self.command(WAIT_IDLE)
        return barrier

    def release(self, barrier):
        self.command(RELEASE, barrier)

    def wait(self, cycles):
        self.command(WAIT_CLK, cycles)
        self.cycles += cycles

    def mark(self):
        """Output counts so far, for wait_output()."""
        return len(self.lvl), len(self.rec), len(self.lvl_eco)

    def wait_output(self, mark=None):
        """Waits until every output expected so far, or up to mark, is taken."""
        self.command(WAIT_OUTPUT, *(mark or self.mark()))

    def write(self, address, data, size=2):
        self.command(AHB_WRITE, address, data, size)
        self.model.write_register(address, data)
        self.eco_model.write_register(address, data)

    def read(self, address, expected=None, mask=0xFFFFFFFF):
        if expected is None:
            expected = self.model.read_register(address)
        self.command(AHB_READ, address, expected & mask, mask)

    def status(self, expected, mask=0x7):
        self.read(STATUS, expected, mask)

    def core_reset(self, cycles=5, expect_valid=0, drop=False):
        """Core reset; the source restarts at the next beat written.

        With drop the edge sender drops the bursts that it holds, all but one it has begun to present.
        """
        self.command(CORE_RESET, cycles, expect_valid, int(drop))
        self.model.core_reset()
        self.eco_model.core_reset()
        self.era += 1
        self.next_resume = True
        self.release(self.stop())

    def fabric_reset(self, cycles, address, data):
        self.command(FABRIC_RESET, cycles, address, data)
        for each in (self.model, self.eco_model):
            each.fabric_reset()
            each.write_register(address, data)

    def fabric_assert(self):
        """Fabric reset held until fabric_release(); traffic goes on meanwhile."""
        self.command(FABRIC_ASSERT)
        self.model.fabric_reset()
        self.eco_model.fabric_reset()

    def fabric_release(self, address, data):
        self.command(FABRIC_RELEASE, address, data)
        self.model.write_register(address, data)
        self.eco_model.write_register(address, data)

    def fence(self, data):
        """QP_OFFSET written just after the fetch of the last intra header has read it, for the next one."""
        self.command(FENCE, data)
        self.model.write_register(QP_OFFSET, data)
        self.eco_model.write_register(QP_OFFSET, data)

    # files

    def write_files(self, folder):
        path = os.path.join(folder, self.name)
        os.makedirs(path, exist_ok=True)
        self.command(END)
        tag = "// generated by tests/gen_cases.py from the reference model; do not edit\n"

        def dump(name, words, digits):
            with open(os.path.join(path, name), "w") as handle:
                handle.write(tag)
                for word in words or [0]:
                    handle.write("%0*x\n" % (digits, word))

        dump("src.hex", [(gap << 160) | (barrier << 144) | (resume << 129) | (first << 128) | data
                         for gap, barrier, resume, first, data in self.src], 44)
        dump("iedge.hex", [(gap << 160) | (header << 144) | (seq << 132) | (first << 128) | data
                           for gap, header, seq, first, data in self.iedge], 44)
        for suffix, levels, reconstruction in (("", self.lvl, self.rec), ("_eco", self.lvl_eco, self.rec_eco)):
            dump("lvl%s.hex" % suffix, [(era << 72) | (last << 65) | (first << 64) | data
                                        for era, first, last, data in levels], 20)
            dump("rec%s.hex" % suffix, [(era << 136) | (last << 128) | data for era, last, data in reconstruction], 36)
        dump("cmd.hex", [(c << 96) | (b << 64) | (a << 32) | op for op, a, b, c in self.commands], 32)
        watchdog = int(self.cycles * 1.5)
        dump("meta.hex", [len(self.src), len(self.iedge), len(self.lvl), len(self.rec),
                          len(self.commands), watchdog, self.seed, len(self.lvl_eco)], 8)
        return (self.name, self.intra_count, self.inter_count, len(self.src), len(self.iedge),
                len(self.lvl), len(self.rec), len(self.commands), watchdog)

    def eco_changes(self):
        """Levels and reconstruction beats that the ECO revision changes."""
        levels = len(self.lvl) - len(self.lvl_eco)
        samples = sum(1 for base, eco in zip(self.rec, self.rec_eco) if base != eco)
        return levels, samples


# content

def noisy(rng):
    return [[rng.randrange(256) for _ in range(16)] for _ in range(24)]


def textured(rng):
    """Smooth blocks with noise of random strength, so that some blocks stay uncoded."""
    blocks = []
    for _ in range(24):
        base = rng.randrange(40, 216)
        spread = rng.choice((0, 2, 6, 20, 60))
        blocks.append([min(255, max(0, base + rng.randint(-spread, spread))) for _ in range(16)])
    return blocks


def flat(value=128):
    return [[value] * 16 for _ in range(24)]


def mixed(rng):
    return noisy(rng) if rng.random() < 0.5 else textured(rng)


def other_qp(rng, previous):
    qp = previous
    while qp == previous:
        qp = rng.randint(14, 44)
    return qp


# runs

def workload():
    case = Case("workload", 1)
    rng = case.rng
    case.command(FIGURES)
    width = 8
    for n in range(40):
        case.intra(width, 24, noisy(rng), pic_start=(n == 0))
    coded = sum(sum(result["cbf"]) for result in case.results)
    five = sum(1 for result in case.results for candidates in result["candidates"] if len(candidates) == 5)
    case.note = "%d of %d luma blocks coded, %d with five candidates" % (coded, 16 * len(case.results), five)
    return case


def stalls():
    case = Case("stalls", 2)
    rng = case.rng
    for link, level in ((SRC, 90), (IEDGE, 90), (LVL, 100), (REC, 100)):
        case.command(STALL, link, level)
    width = 5
    for n in range(36):
        gap = rng.choice((0, 0, 0, 1, 3, 17))
        if n == 0 or rng.random() < 0.7:
            case.intra(width, rng.randint(18, 40), mixed(rng), pic_start=(n == 0), gap=gap)
        else:
            case.inter(width, gap=gap, edge_gap=rng.choice((0, 2, 9)))
    for n in range(6):
        case.intra(3, rng.randint(18, 40), mixed(rng), pic_start=(n == 0))
    return case


def edges():
    case = Case("edges", 3)
    rng = case.rng
    for width, count in ((1, 5), (2, 8)):
        for n in range(count):
            if n in (2, 5) and width == 2:
                case.inter(width)
            else:
                case.intra(width, rng.randint(20, 34), mixed(rng), pic_start=(n == 0))
    width = 256
    intra_columns = {0, 1, 2, 127, 254, 255}
    for row in range(2):
        for x in range(width):
            if x in intra_columns:
                case.intra(width, rng.randint(20, 34), mixed(rng), pic_start=(row == 0 and x == 0))
            else:
                case.inter(width)
    for x in range(3):
        case.intra(width, rng.randint(20, 34), mixed(rng))
    return case


def widths():
    case = Case("widths", 4)
    rng = case.rng
    qp = 30
    for width, count in ((3, 5), (5, 6), (3, 4), (1, 3), (4, 5)):
        for n in range(count):
            qp = other_qp(rng, qp)
            gap = rng.randint(200, 600)
            if n > 0 and rng.random() < 0.25:
                case.inter(width, gap=gap, edge_gap=rng.randint(0, 300))
            else:
                case.intra(width, qp, mixed(rng), pic_start=(n == 0), gap=gap)
    return case


def ahb():
    case = Case("ahb", 5)
    rng = case.rng

    # reset values and map
    case.read(ID)
    case.read(QP_OFFSET)
    case.status(0, 0xFFFFFFFF)
    case.read(MB_COUNT, 0)
    for qp in range(52):
        case.read(lambda_mode_address(qp))
        case.read(lambda_rq_address(qp))

    # read-back and unused bits
    case.write(QP_OFFSET, 0xFFFFFFFF)
    case.read(QP_OFFSET, 0x00001F3F)
    case.write(QP_OFFSET, 0)
    for qp in (0, 17, 51):
        case.write(lambda_mode_address(qp), 0xFFFFFFFF)
        case.read(lambda_mode_address(qp), 0xFFFF)
        case.write(lambda_rq_address(qp), 0x12345678)
        case.read(lambda_rq_address(qp), 0x5678)
    case.write(0x105, 0xABCD, 0)
    case.read(lambda_mode_address(1), 0xABCD)
    case.write(0x20A, 0x00BEEF00, 1)
    case.read(lambda_rq_address(2), 0xEF00)
    case.read(0x003, 0x494D5201)

    # every table entry takes a write of its own, then gets its value back
    entries = [address(qp) for qp in range(52) for address in (lambda_mode_address, lambda_rq_address)]
    kept = [case.model.read_register(entry) for entry in entries]
    for number, entry in enumerate(entries):
        case.write(entry, 0x8000 | number)
    for entry in entries:
        case.read(entry)
    for entry, value in zip(entries, kept):
        case.write(entry, value)

    # outside the map
    for address in (0x010, 0x0FC, 0x1D0, 0x1FC, 0x2D0, 0x300, 0x7FC, 0xFFC):
        case.command(AHB_READ_ERROR, address)
        case.command(AHB_WRITE_ERROR, address, 0xFFFFFFFF)
    for address in (lambda_mode_address(51), lambda_rq_address(0), lambda_rq_address(51), QP_OFFSET):
        case.read(address)

    # one address bit away from each register and from the ends of the tables
    bounds = (ID, QP_OFFSET, STATUS, MB_COUNT, lambda_mode_address(0), lambda_mode_address(51),
              lambda_rq_address(0), lambda_rq_address(51))
    near = sorted({base ^ (1 << bit) for base in bounds for bit in range(2, 12)} - set(bounds))
    for address in near:
        if not mapped(address):
            case.command(AHB_READ_ERROR, address)
            case.command(AHB_WRITE_ERROR, address, 0xFFFFFFFF)
    for address in bounds:
        if address != STATUS:
            case.read(address)

    # wait states of another slave ahead of each transfer
    for waits in (1, 3):
        case.command(FOREIGN_WAITS, waits)
        case.write(QP_OFFSET, 0x1F00 | waits)
        case.read(QP_OFFSET)
        case.command(AHB_READ_ERROR, 0x400)
        case.write(lambda_rq_address(7), 0x3000 + waits)
        case.command(AHB_WRITE_ERROR, 0x404, 0)
        case.read(lambda_rq_address(7))
        case.read(ID)
    case.command(FOREIGN_WAITS, 0)
    case.write(QP_OFFSET, 0)

    # pictures between configuration changes
    settings = [
        ((3, -2), (20, 26, 33)),
        ((-5, 4), (2, 30, 51, 60)),
        ((0, 12), (24, 38, 45)),
    ]
    for picture, ((luma, chroma), qps) in enumerate(settings):
        barrier = case.quiet()
        case.write(QP_OFFSET, (luma & 0x3F) | ((chroma & 0x1F) << 8))
        for qp in qps:
            qp_y, _ = model.quant_params(qp, luma, chroma)
            case.write(lambda_mode_address(qp_y), rng.randint(1, 400))
            case.write(lambda_rq_address(qp_y), rng.choice((rng.randint(500, 8000), rng.randint(20000, 65535))))
        case.read(QP_OFFSET)
        case.release(barrier)
        width = 3 + picture
        for n in range(8):
            modes = [rng.choice((rng.randrange(35), rng.randint(35, 63))) for _ in range(16)]
            if n in (3, 6) and picture > 0:
                case.inter(width)
            else:
                case.intra(width, rng.choice(qps), mixed(rng), modes=modes,
                           cmode=rng.randint(0, 63), pic_start=(n == 0))
            if n == 4:
                # accesses while the link is busy, to entries that no macroblock uses
                case.command(WAIT_SOURCE, len(case.src) - 20)
                case.read(ID)
                case.write(lambda_mode_address(49), 0x4321 + picture)
                case.read(lambda_mode_address(49))
                case.read(QP_OFFSET)
                case.read(MB_COUNT, 0, 0)
                case.read(STATUS, 0, 0)

    # QP clipped at both ends, the upper chroma QP table, and the largest rate lambda
    for (luma, chroma), qps in (((-7, 0), (2, 5, 20)), ((0, 0), (41, 45, 47, 49)), ((5, -4), (50, 63, 47))):
        barrier = case.quiet()
        case.write(QP_OFFSET, (luma & 0x3F) | ((chroma & 0x1F) << 8))
        for qp in qps:
            qp_y, _ = model.quant_params(qp, luma, chroma)
            case.write(lambda_rq_address(qp_y), 0xFFFF)
        case.release(barrier)
        width = len(qps)
        for n in range(2 * width):
            case.intra(width, qps[n % width], noisy(rng), pic_start=(n == 0))

    # QP_OFFSET written just after the read bound of each fetch, which only the next header's fetch
    # may see; the gaps leave the handshake idle at each header, and only the chroma offset
    # changes, so that a late fetch shows first in qp_c
    offsets = (2 | (6 << 8), 2 | ((-6 & 0x1F) << 8))
    barrier = case.quiet()
    case.write(QP_OFFSET, offsets[0])
    case.command(FENCE_ARM, 1)
    # rebuilt samples held back, so that the levels header shows a late fetch first
    rec_start = len(case.rec)
    case.command(HOLD, REC, 1)
    case.release(barrier)
    for n in range(20):
        if n == 5:
            barrier = case.stop()
            case.command(WAIT_OUTPUT, len(case.lvl), rec_start, len(case.lvl_eco))
            case.command(HOLD, REC, 0)
            case.release(barrier)
        case.intra(5, rng.randint(18, 40), mixed(rng), pic_start=(n == 0), gap=rng.choice((6, 9, 15, 40, 300)))
        case.fence(offsets[(n + 1) % 2])
    case.wait_output()
    case.command(FENCE_ARM, 0)

    # status after the stream
    case.wait_output()
    case.command(WAIT_HCLK, 20)
    case.status(0)
    case.read(MB_COUNT, case.model.mb_count, 0xFFFF)

    # source framing error while idle
    barrier = case.stop()
    case.stray()
    case.command(WAIT_HCLK, 10)
    case.release(barrier)
    case.command(WAIT_SOURCE, len(case.src))
    case.command(WAIT_HCLK, 20)
    case.status(2)
    case.read(MB_COUNT, case.model.mb_count, 0xFFFF)
    return case


def framing():
    case = Case("framing", 6)
    rng = case.rng
    width = 3
    barrier = case.quiet()
    case.status(0)
    case.release(barrier)
    case.intra(width, 28, mixed(rng), pic_start=True)
    # header before 24 sample beats
    case.intra(width, 28, mixed(rng), count=10)
    case.intra(width, 30, mixed(rng), pic_start=True)
    case.intra(width, 30, mixed(rng))
    # sample beat after 24
    case.stray(gap=3)
    # short burst ahead of the right one, and a spare copy of the right one
    seq = case.seq
    garbage = [rng.getrandbits(128) for _ in range(3)]
    beats = case.inter(width, bursts=[(garbage, seq, [1, 0, 0])])
    case.edges(beats, seq)
    # sample beat after an inter header
    case.stray()
    case.intra(width, 30, mixed(rng))
    # long burst: the fifth beat is sent after the fourth
    spare = rng.getrandbits(128)
    case.inter(width)
    case.edges([spare], case.seq - 1, firsts=[0])
    # burst of another macroblock
    wrong = [rng.getrandbits(128) for _ in range(4)]
    case.inter(width, bursts=[(wrong, (case.seq + 5) & 15, None)])
    for n in range(4):
        case.intra(width, rng.randint(20, 36), mixed(rng))
    case.wait_output()
    case.command(WAIT_HCLK, 20)
    case.status(6, 6)
    # recovery in a new picture
    for n in range(3):
        case.intra(2, 26, mixed(rng), pic_start=(n == 0))
    case.wait_output()
    case.command(WAIT_HCLK, 20)
    case.status(6)

    # a partial macroblock, its fetch still running or just ended, then one of another QP; with no
    # sample beat the two headers are taken in consecutive cycles
    width = 4
    qp = 30
    for n, count in enumerate((0, 1, 2, 4, 8, 12, 16, 18, 19, 20, 21, 22, 23)):
        barrier = case.quiet()
        case.release(barrier)
        qp = other_qp(rng, qp)
        case.intra(width, qp, mixed(rng), count=count)
        qp = other_qp(rng, qp)
        case.intra(width, qp, mixed(rng), pic_start=(n == 0))

    # partial macroblocks back to back while the engine is busy
    for count in (3, 0, 17, 23, 6, 21):
        qp = other_qp(rng, qp)
        case.intra(width, qp, mixed(rng), count=count)
        if count % 2:
            case.inter(width)
        qp = other_qp(rng, qp)
        case.intra(width, qp, mixed(rng))
    case.wait_output()
    case.command(WAIT_HCLK, 20)
    case.status(6)
    return case


def core_reset():
    case = Case("core_reset", 7)
    rng = case.rng

    # outputs held, every link busy at the reset
    width = 4
    for n in range(40):
        if n % 4 == 3:
            case.inter(width)
        else:
            case.intra(width, rng.randint(20, 34), mixed(rng), pic_start=(n == 0))
        if n == 2:
            first = case.mark()
    case.wait_output(first)
    case.command(HOLD, LVL, 1)
    case.command(HOLD, REC, 1)
    case.wait(3000)
    case.core_reset(6, 0xF)

    # macroblocks before the picture start are dropped
    case.intra(width, 25, mixed(rng))
    case.inter(width)
    width = 3
    for n in range(10):
        if n in (2, 6):
            case.inter(width)
        else:
            case.intra(width, rng.randint(20, 34), mixed(rng), pic_start=(n == 0))
        if n == 3:
            first = case.mark()
    case.wait_output(first)
    case.command(HOLD, SRC, 1)
    case.wait(1500)
    case.core_reset(3, 0)

    # reset in the middle of an inter-edge burst, while the sender pauses after its second beat
    width = 5
    for n in range(8):
        if n == 1:
            case.inter(width, gaps=[0, 0, 400, 0])
            middle = len(case.iedge) - 2
        elif n in (4, 5):
            case.inter(width, edge_gap=40)
        else:
            case.intra(width, rng.randint(20, 34), mixed(rng), pic_start=(n == 0))
        if n == 0:
            first = case.mark()
    case.wait_output(first)
    case.command(WAIT_EDGES, middle)
    case.core_reset(2, 0)

    width = 2
    for n in range(5):
        if n == 2:
            case.inter(width)
        else:
            case.intra(width, rng.randint(20, 34), mixed(rng), pic_start=(n == 0))
    # the rest of the cut burst is discarded without an inter-edge framing error
    case.wait_output()
    case.command(WAIT_HCLK, 20)
    case.status(0)

    # reset at points of the configuration fetch of a header just taken
    for delay, cycles in ((0, 2), (3, 9), (7, 2), (11, 3), (15, 2), (19, 4), (23, 2)):
        barrier = case.quiet()
        case.release(barrier)
        header = len(case.src)
        case.intra(width, 40, mixed(rng), pic_start=True, count=23)
        case.command(WAIT_SOURCE, header + 1)
        case.wait(delay)
        case.core_reset(cycles)
        for n in range(3):
            case.intra(width, rng.randint(20, 34), mixed(rng), pic_start=(n == 0))
    case.wait_output()
    case.command(WAIT_HCLK, 20)
    case.status(0)
    case.read(MB_COUNT, case.model.mb_count, 0xFFFF)

    # stale inter-edge bursts after a core reset: a lead of 15, the old picture's
    # inter macroblocks dropped, and one held beat over 16 resets
    stale_lead(case)
    stale_picture(case)
    stale_held(case)
    return case


def fabric_reset():
    case = Case("fabric_reset", 8)
    rng = case.rng
    width = 4

    # an answer held while the engine reads its source buffer, as the next header is taken into
    # the other buffer; the fetches queued behind a fabric reset bring the answer after its
    # macroblock is complete, and the delays place it in a burst of engine reads
    # the case depends on the phase of the two clocks, so it stays at the start of the run
    for delay in (3, 7, 14):
        barrier = case.quiet()
        case.fabric_assert()
        case.release(barrier)
        for n in range(5):
            case.intra(width, 30 + n, noisy(rng), pic_start=(n == 0))
        barrier = case.stop()
        case.command(WAIT_BARRIER, barrier)
        case.wait(delay)
        case.fabric_release(lambda_mode_address(51), 0x0780 + delay)
        case.wait(89)
        case.release(barrier)
        case.intra(width, 40, mixed(rng))

    # a picture on written table entries
    barrier = case.quiet()
    case.write(lambda_mode_address(30), 3)
    case.write(lambda_rq_address(30), 900)
    case.write(QP_OFFSET, 0)
    case.release(barrier)
    for n in range(6):
        case.intra(width, 30, mixed(rng), pic_start=(n == 0))

    # reset while headers of an unchanged QP are fetched
    start = len(case.src)
    for n in range(10):
        if n == 5:
            case.inter(width)
        else:
            case.intra(width, 25, mixed(rng))
    case.command(WAIT_SOURCE, start + 60)
    case.fabric_reset(6, lambda_mode_address(51), 0x1234)
    case.read(lambda_rq_address(30))
    case.read(lambda_mode_address(30))
    case.read(QP_OFFSET)
    case.read(ID)
    case.wait(100)
    barrier = case.stop()
    case.release(barrier)
    for n in range(6):
        case.intra(width, 30, mixed(rng))

    # headers, partial ones among them, taken while the fabric is in reset
    barrier = case.quiet()
    for qp in (33, 35):
        case.write(lambda_mode_address(qp + 2), 5)
        case.write(lambda_rq_address(qp + 2), 60000)
    case.write(QP_OFFSET, 2)
    case.fabric_assert()
    case.release(barrier)
    for n, (qp, count) in enumerate(((33, 24), (35, 7), (35, 24), (33, 20), (35, 24), (33, 24))):
        case.intra(width, qp, mixed(rng), count=count, pic_start=(n == 0))
        if n == 2:
            case.inter(width)
    case.command(WAIT_SOURCE, len(case.src))
    case.wait(150)
    case.fabric_release(lambda_mode_address(51), 0x0777)
    case.wait_output()
    case.read(QP_OFFSET)
    case.read(lambda_rq_address(35))
    case.command(WAIT_HCLK, 20)
    case.status(2)

    # a header into the slot of a dropped one whose fetch had ended, taken while the fabric is in reset
    barrier = case.quiet()
    case.release(barrier)
    case.intra(width, 38, mixed(rng), count=22, pic_start=True)
    barrier = case.stop()
    case.command(WAIT_BARRIER, barrier)
    case.wait(40)
    case.fabric_assert()
    case.release(barrier)
    case.intra(width, 42, mixed(rng), pic_start=True)
    case.command(WAIT_SOURCE, len(case.src))
    case.wait(60)
    case.fabric_release(lambda_mode_address(51), 0x0778)

    # fetches after a fabric reset answered while inter headers keep arriving
    barrier = case.quiet()
    case.fabric_assert()
    case.release(barrier)
    for n in range(6):
        case.intra(width, 30 + n, mixed(rng), pic_start=(n == 0))
    barrier = case.stop()
    for n in range(10):
        case.inter(width, gap=rng.randint(1, 8))
    case.command(WAIT_BARRIER, barrier)
    case.fabric_release(lambda_mode_address(51), 0x0779)
    case.release(barrier)
    for n in range(2):
        case.intra(width, 30, mixed(rng))
    case.wait_output()

    # reset with the link quiet, then a picture on the reset tables
    barrier = case.quiet()
    case.write(lambda_rq_address(30), 700)
    case.fabric_reset(3, QP_OFFSET, 0x0102)
    case.read(lambda_rq_address(30))
    case.release(barrier)
    for n in range(4):
        case.intra(width, 30, mixed(rng), pic_start=(n == 0))
    case.wait_output()
    case.command(WAIT_HCLK, 20)
    case.status(2)

    # the reset synchronizers bypassed
    case.command(TEST_MODE, 1)
    case.wait_output()
    case.command(WAIT_IDLE)
    case.core_reset(3)
    for n in range(3):
        case.intra(2, 30, mixed(rng), pic_start=(n == 0))
    barrier = case.quiet()
    case.fabric_reset(4, QP_OFFSET, 0x0003)
    case.release(barrier)
    for n in range(2):
        case.intra(2, 30, mixed(rng), pic_start=(n == 0))
    case.wait_output()
    case.command(TEST_MODE, 0)
    return case


def single_residual(position, amplitude):
    """Residual whose core transform is a single coefficient at raster position."""
    row, column = divmod(position, 4)
    return [amplitude * CORE[row][r] * CORE[column][c] for r in range(4) for c in range(4)]


def luma_levels(levels):
    """Final luma levels in scan order for each block (None when not coded)."""
    header = model.unpack_levels_header(levels[0][2], levels[1][2])
    words = [data for _, _, data in levels[2:]]
    result = []
    for blk in range(16):
        if header["cbf"][blk]:
            result.append(model.unpack_levels(words[:4]))
            words = words[4:]
        else:
            result.append(None)
    return result


def single_level():
    case = Case("single_level", 9)
    rng = case.rng
    qp = 28
    barrier = case.quiet()
    case.write(lambda_rq_address(qp), 800)
    case.release(barrier)
    width = 3
    found = 0
    for n in range(6):
        modes = [rng.randint(2, 34) for _ in range(16)]
        header = model.pack_header(modes, 1, qp, width - 1, int(n == 0), 1, 0)
        blocks = flat(128)
        for index in range(16, 24):
            blocks[index] = [rng.randint(100, 140) for _ in range(16)]

        def trial():
            return copy.deepcopy(case.model).macroblock(header, [model.pack_block(block) for block in blocks])

        # each block in turn gets a residual that the forward transform maps to one coefficient
        for blk in range(16):
            prediction = model.unpack_block(trial()[1][blk][1])
            scan = rng.choice((6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 15, 3, 5))
            chosen = prediction
            for amplitude in (1, -1, 2, -2, 3, -3, 4, -4, 5, -5, 6, -6, 7, -7, 8, -8):
                residual = single_residual(model.ZIGZAG[scan], amplitude)
                blocks[blk] = [min(255, max(0, p + r)) for p, r in zip(prediction, residual)]
                final = luma_levels(trial()[0])[blk]
                if final is not None and [abs(level) for level in final] == [int(k == scan) for k in range(16)]:
                    chosen = blocks[blk]
                    break
            blocks[blk] = chosen
        levels, _ = case.intra(width, qp, blocks, modes=modes, cmode=1, pic_start=(n == 0))
        found += sum(1 for final in luma_levels(levels) if final is not None and model.eco_zero(final))
    assert found >= 16, found

    # a macroblock with nothing coded sends its header beats alone
    levels, _ = case.intra(2, qp, flat(128), cmode=1, pic_start=True)
    assert len(levels) == 2, levels
    case.note = "%d luma blocks with a single level of one at scan position 6 or later" % found
    return case


def backpressure():
    case = Case("backpressure", 10)
    rng = case.rng
    width = 5
    for n in range(20):
        if n % 5 == 4:
            case.inter(width)
        else:
            case.intra(width, rng.randint(20, 34), mixed(rng), pic_start=(n == 0))
        if n == 1:
            first = case.mark()
    case.wait_output(first)
    case.command(HOLD, LVL, 1)
    case.wait(3000)
    case.command(HOLD, LVL, 0)
    case.wait(400)
    case.command(HOLD, REC, 1)
    case.wait(4500)
    case.command(HOLD, REC, 0)
    case.wait_output()

    # gap, then sixteen macroblocks at one beat a cycle
    barrier = case.stop()
    case.wait(800)
    case.release(barrier)
    start = len(case.src)
    for n in range(16):
        case.intra(width, rng.randint(20, 34), noisy(rng))
    case.command(WAIT_SOURCE, start + 100)
    case.command(HOLD, LVL, 1)
    case.command(HOLD, REC, 1)
    case.wait(2000)
    case.command(HOLD, LVL, 0)
    case.command(HOLD, REC, 0)

    # levels link far slower than the engine
    case.wait_output()
    case.command(STALL, LVL, 235)
    for n in range(10):
        case.intra(width, rng.randint(20, 34), noisy(rng))
    case.wait_output()
    case.command(STALL, LVL, 0)
    return case


def ramp(mb_x, mb_y, rng):
    """Luma texture and chroma planes that continue across macroblocks, so that plane prediction wins."""
    blocks = textured(rng)
    for component, (base, slope_x, slope_y) in enumerate(((40, 3, 2), (220, -2, -3))):
        for cblk in range(4):
            samples = []
            for y in range(4):
                for x in range(4):
                    px = 8 * mb_x + 4 * (cblk & 1) + x
                    py = 8 * mb_y + 4 * (cblk >> 1) + y
                    samples.append(min(255, max(0, base + slope_x * px + slope_y * py + rng.randint(-1, 1))))
            blocks[16 + 4 * component + cblk] = samples
    return blocks


def chroma_dc():
    case = Case("chroma_dc", 11)
    rng = case.rng
    checked = 0
    for n in range(4):
        blocks = flat(128) if n % 2 == 0 else noisy(rng)
        for index in range(16, 24):
            blocks[index] = [132] * 16
        case.intra(1, 28, blocks, cmode=1, pic_start=True)
        result = case.model.last
        rebuilt = [model.unpack_block(data) for _, _, data in case.rec[-8:]]
        assert result["qp_c"] == 28 and result["dc"] == [1, 1] and not any(result["ac"]), result
        assert all(sample == 132 for block in rebuilt for sample in block), rebuilt
        checked += 1

    # plane prediction inside a picture
    width = 3
    plane = 0
    for n in range(3 * width):
        case.intra(width, 26, ramp(n % width, n // width, rng), cmode=0, pic_start=(n == 0))
        plane += case.model.last["cmode"] == 3
    assert plane >= 3, plane
    case.note = "%d macroblocks rebuilt with a chroma DC residual alone, %d predicted by plane" % (checked, plane)
    return case


def mixture():
    case = Case("mixture", 12)
    rng = case.rng
    for picture in range(4):
        for link in (SRC, IEDGE, LVL, REC):
            case.command(STALL, link, rng.choice((0, 30, 120, 200)))
        width = rng.randint(1, 7)
        start = len(case.src)
        for n in range(rng.randint(8, 16)):
            gap = rng.choice((0, 0, 0, 2, 40))
            if n > 0 and rng.random() < 0.3:
                case.inter(width, gap=gap, edge_gap=rng.choice((0, 5)))
                continue
            modes = [rng.randrange(64) for _ in range(16)]
            content = rng.choice((noisy, textured, textured))(rng)
            case.intra(width, rng.randrange(64), content, modes=modes, cmode=rng.randrange(64),
                       pic_start=(n == 0), gap=gap)
        if picture == 2:
            case.command(WAIT_SOURCE, start + 80)
            case.core_reset(4)
        else:
            case.wait_output()
    return case


def continued(beats):
    """Blocks that repeat the right columns of an inter-edge burst along each row, so that
    horizontal prediction from exactly those columns leaves no residual."""
    luma = model.unpack_samples(beats[1], 16)
    cb = model.unpack_samples(beats[3], 8)
    cr = model.unpack_samples(beats[3] >> 64, 8)
    blocks = []
    for blk in range(16):
        _, by = model.block_offset(blk)
        blocks.append([luma[by + y] for y in range(4) for _ in range(4)])
    for column in (cb, cr):
        for cblk in range(4):
            blocks.append([column[4 * (cblk >> 1) + y] for y in range(4) for _ in range(4)])
    return blocks


def picture_after_reset(case, stale, inter_first=False):
    """An intra picture start, an inter macroblock with the seq of the stale burst, and an intra
    macroblock predicted from the inter one's edges, which differ from the stale burst's; with
    inter_first the inter macroblock starts the picture."""
    rng = case.rng
    width = 4
    if not inter_first:
        case.intra(width, 30, mixed(rng), pic_start=True)
    before = copy.deepcopy(case.model)
    header = len(case.src)
    own = case.inter(width, pic_start=inter_first)
    assert case.model.last["seq"] == stale[1], (case.model.last, stale[1])
    blocks = continued(own)
    levels, _ = case.intra(width, 30, blocks, modes=[10] * 16, cmode=10)
    assert len(levels) == 2, levels

    # paired with the stale burst, the last macroblock is coded otherwise
    before.macroblock(case.src[header][4])
    before.burst(stale[0], stale[1])
    stale_levels, _ = before.macroblock(case.src[header + 1][4], [model.pack_block(block) for block in blocks])
    assert stale_levels != levels
    case.wait_output()


def stale_lead(case):
    rng = case.rng
    width = 4

    # the sender leads by 15 inter macroblocks and presents no burst before the reset; in the
    # second picture the inter header comes first and waits while the stale burst with its seq
    # is discarded, the others still queued
    for inter_first in (False, True):
        barrier = case.stop()
        case.command(HOLD, IEDGE, 1)
        case.release(barrier)
        case.intra(width, 30, mixed(rng), pic_start=True)
        bursts = [(case.inter(width), (case.seq - 1) & 15) for _ in range(16)]
        case.wait_output()
        case.command(WAIT_IEDGE_READY)
        case.core_reset(4)
        picture_after_reset(case, bursts[0], inter_first)
    # the source waits while the status is read, since more traffic follows
    barrier = case.quiet()
    case.command(WAIT_HCLK, 20)
    case.status(0)
    case.release(barrier)


def stale_picture(case):
    rng = case.rng
    width = 5
    for stall in (0, 120):
        for link in (SRC, IEDGE):
            case.command(STALL, link, stall)
        for n in range(4):
            if n == 2:
                case.inter(width)
            else:
                case.intra(width, rng.randint(20, 34), mixed(rng), pic_start=(n == 0))
        case.command(WAIT_SOURCE, len(case.src) - 30)
        case.core_reset(3)

        # the rest of the sender's picture, which IMR drops, with a burst of every seq
        bursts = []
        for n in range(19):
            if n % 6 == 3:
                case.intra(width, rng.randint(20, 34), mixed(rng))
            else:
                bursts.append((case.inter(width, edge_gap=rng.choice((0, 3))), (case.seq - 1) & 15))
        assert sorted(seq for _, seq in bursts) == list(range(16))

        picture_after_reset(case, bursts[0])
    # the source waits while the status is read, since more traffic follows
    barrier = case.quiet()
    case.command(WAIT_HCLK, 20)
    case.status(0)
    case.release(barrier)


def stale_held(case):
    rng = case.rng
    width = 3

    # each reset comes while IMR is on the intra macroblock and the edge sender presents the
    # first beat of the inter one's burst, which it keeps while it drops the rest
    held = None
    for n in range(16):
        case.intra(width, rng.randint(20, 34), mixed(rng), pic_start=True)
        beats = case.inter(width)
        held = held or (beats, (case.seq - 1) & 15)
        case.command(WAIT_SOURCE, len(case.src))
        case.wait((3, 60, 200)[n % 3])
        case.core_reset(2, 1 << IEDGE, drop=True)

    picture_after_reset(case, held)
    case.command(WAIT_HCLK, 20)
    case.status(0)


RUNS = [workload, stalls, edges, widths, ahb, framing, core_reset, fabric_reset, single_level,
        backpressure, chroma_dc, mixture]


def main():
    folder = os.path.join(ROOT, "tests", "cases")
    names = sys.argv[1:]
    for run in RUNS:
        if names and run.__name__ not in names:
            continue
        case = run()
        summary = case.write_files(folder)
        print("%-13s %3d intra %4d inter, beats: source %5d edges %5d levels %5d reconstruction %5d, "
              "%4d commands, watchdog %d cycles" % summary)
        if getattr(case, "note", None):
            print("              " + case.note)
        levels, samples = case.eco_changes()
        if levels or samples:
            print("              ECO revision: %d fewer levels beats, %d reconstruction beats differ" % (levels, samples))


if __name__ == "__main__":
    main()
