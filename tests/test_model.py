import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import imr_model as m

ABOVE = [10, 20, 30, 40, 50, 60, 70, 80]
LEFT = [15, 25, 35, 45]
CORNER = 5


def at(block, x, y):
    return block[4 * y + x]


# block order and candidates

def test_block_offsets():
    assert m.block_offset(0) == (0, 0)
    assert m.block_offset(3) == (4, 4)
    assert m.block_offset(5) == (12, 0)
    assert m.block_offset(10) == (0, 12)
    assert m.block_offset(15) == (12, 12)


def test_luma_candidates_all_neighbours():
    assert m.luma_candidates(26, 1, 1, 1) == [0, 5, 7, 4, 2]
    assert m.luma_candidates(10, 1, 1, 1) == [1, 8, 6, 2]
    assert m.luma_candidates(11, 1, 1, 1) == [1, 6, 8, 4, 2]
    assert m.luma_candidates(18, 1, 1, 1) == [4, 6, 5, 1, 2]
    assert m.luma_candidates(2, 1, 1, 1) == [8, 1, 2]
    assert m.luma_candidates(34, 1, 1, 1) == [3, 7, 0, 2]
    assert m.luma_candidates(63, 1, 1, 1) == [3, 7, 0, 2]
    assert m.luma_candidates(0, 1, 1, 1) == [2, 0, 1]
    assert m.luma_candidates(1, 1, 1, 1) == [2, 0, 1]


def test_luma_candidates_missing_neighbours():
    assert m.luma_candidates(26, 1, 0, 0) == [0, 7, 2]
    assert m.luma_candidates(26, 0, 1, 0) == [2]
    assert m.luma_candidates(18, 1, 1, 0) == [1, 2]
    assert m.luma_candidates(1, 0, 1, 0) == [2, 1]
    assert m.luma_candidates(2, 0, 0, 0) == [2]


def test_chroma_candidates():
    assert m.chroma_candidates(0, 1, 1, 1) == [3, 0]
    assert m.chroma_candidates(0, 1, 1, 0) == [0]
    assert m.chroma_candidates(1, 1, 1, 1) == [0]
    assert m.chroma_candidates(10, 1, 1, 1) == [1, 0]
    assert m.chroma_candidates(17, 1, 0, 0) == [0]
    assert m.chroma_candidates(18, 1, 0, 0) == [2, 0]
    assert m.chroma_candidates(34, 0, 1, 0) == [0]


# luma prediction, worked from clause 8.3.1.2

def test_predict_vertical_horizontal():
    vertical = m.predict_luma(0, ABOVE, LEFT, CORNER, 1, 1)
    horizontal = m.predict_luma(1, ABOVE, LEFT, CORNER, 1, 1)
    assert vertical == [10, 20, 30, 40] * 4
    assert horizontal == [15] * 4 + [25] * 4 + [35] * 4 + [45] * 4


def test_predict_dc():
    assert m.predict_luma(2, ABOVE, LEFT, CORNER, 1, 1) == [28] * 16
    assert m.predict_luma(2, ABOVE, LEFT, CORNER, 1, 0) == [25] * 16
    assert m.predict_luma(2, ABOVE, LEFT, CORNER, 0, 1) == [30] * 16
    assert m.predict_luma(2, ABOVE, LEFT, CORNER, 0, 0) == [128] * 16


def test_predict_diagonals():
    ddl = m.predict_luma(3, ABOVE, LEFT, CORNER, 1, 1)
    assert (at(ddl, 0, 0), at(ddl, 1, 2), at(ddl, 3, 3)) == (20, 50, 78)
    ddr = m.predict_luma(4, ABOVE, LEFT, CORNER, 1, 1)
    assert (at(ddr, 0, 0), at(ddr, 1, 0), at(ddr, 0, 1), at(ddr, 3, 3)) == (9, 11, 15, 9)


def test_predict_vertical_right_horizontal_down():
    vr = m.predict_luma(5, ABOVE, LEFT, CORNER, 1, 1)
    assert [at(vr, 0, y) for y in range(4)] == [8, 9, 15, 25]
    assert at(vr, 3, 0) == 35
    hd = m.predict_luma(6, ABOVE, LEFT, CORNER, 1, 1)
    assert [at(hd, x, 0) for x in range(4)] == [10, 9, 11, 20]
    assert at(hd, 0, 3) == 40


def test_predict_vertical_left_horizontal_up():
    vl = m.predict_luma(7, ABOVE, LEFT, CORNER, 1, 1)
    assert (at(vl, 0, 0), at(vl, 0, 1), at(vl, 3, 3)) == (15, 20, 60)
    hu = m.predict_luma(8, ABOVE, LEFT, CORNER, 1, 1)
    assert (at(hu, 0, 0), at(hu, 1, 0), at(hu, 1, 2), at(hu, 3, 3)) == (20, 25, 43, 45)


# chroma prediction, worked from clause 8.3.4

def test_predict_chroma_dc():
    above = [10] * 4 + [50] * 4
    left = [20] * 4 + [90] * 4
    both = [m.predict_chroma(0, c, above, left, 0, 1, 1)[0] for c in range(4)]
    assert both == [15, 50, 90, 70]
    above_only = [m.predict_chroma(0, c, above, left, 0, 1, 0)[0] for c in range(4)]
    assert above_only == [10, 50, 10, 50]
    left_only = [m.predict_chroma(0, c, above, left, 0, 0, 1)[0] for c in range(4)]
    assert left_only == [20, 20, 90, 90]


def test_predict_chroma_plane():
    above = [100 + 8 * (x + 1) for x in range(8)]
    left = [100 + 4 * (y + 1) for y in range(8)]
    first = m.predict_chroma(3, 0, above, left, 100, 1, 1)
    last = m.predict_chroma(3, 3, above, left, 100, 1, 1)
    assert first[0] == 112
    assert last[15] == 196


# costs and transforms

def test_satd():
    assert m.satd([10] * 16, [0] * 16) == 80
    assert m.satd([1] + [0] * 15, [0] * 16) == 8
    assert m.luma_cost(80, 2, 2, 40) == 82
    assert m.luma_cost(80, 3, 2, 40) == 90
    assert m.chroma_cost(100, 0, 40) == 102
    assert m.chroma_cost(100, 3, 40) == 107


def test_forward_transform():
    assert m.forward4x4([1] * 16, [0] * 16) == [16] + [0] * 15
    impulse = m.forward4x4([1] + [0] * 15, [0] * 16)
    column = (1, 2, 1, 1)
    assert impulse == [column[i] * column[j] for i in range(4) for j in range(4)]
    below = m.forward4x4([0] * 4 + [1] + [0] * 11, [0] * 16)
    assert below == [(1, 1, -1, -2)[i] * column[j] for i in range(4) for j in range(4)]
    assert m.dc2x2([1, 2, 3, 4]) == [10, -2, -4, 0]


def test_requant_hand_worked():
    coef = [200] + [0] * 15
    chosen, coded, final = m.requant_unit(coef, 0, 28, 35652)
    assert chosen == [3] + [0] * 15
    assert (coded, final) == (1, chosen)
    chosen, coded, final = m.requant_unit([100] + [0] * 15, 0, 28, 35652)
    assert chosen == [1] + [0] * 15
    assert (coded, final) == (0, [0] * 16)
    _, coded, final = m.requant_unit([-200] + [0] * 15, 1, 28, 35652)
    assert (coded, final) == (0, [0] * 16)


def test_round_trip_low_qp():
    rng = random.Random(3)
    for _ in range(200):
        residual = [rng.randrange(-60, 61) for _ in range(16)]
        coef = m.forward4x4(residual, [0] * 16)
        _, coded, final = m.requant_unit(coef, 0, 0, 0)
        rebuilt = m.inverse4x4(m.dequant(final, 0))
        assert coded
        assert max(abs(a - b) for a, b in zip(rebuilt, residual)) <= 1


def test_chroma_dc_only():
    coefs = [m.forward4x4([132] * 16, [128] * 16) for _ in range(4)]
    f = m.dc2x2([coef[0] for coef in coefs])
    assert f == [256, 0, 0, 0]
    _, coded, dc_levels = m.requant_unit(f, 2, 28, 35652)
    assert coded
    terms = m.inverse_dc(dc_levels[:4], 28)
    for cblk in range(4):
        _, ac_coded, _ = m.requant_unit(coefs[cblk], 1, 28, 35652)
        assert not ac_coded
        assert m.inverse4x4([0] * 16, terms[cblk]) == [4] * 16


def test_chroma_dc_only_stream():
    model = m.Imr()
    header = m.pack_header([0] * 16, 1, 28, 3, 1, 1, 0)
    beats = [m.pack_block([128] * 16)] * 16 + [m.pack_block([132] * 16)] * 8
    levels, rebuilt = model.macroblock(header, beats)
    fields = m.unpack_levels_header(levels[0][2], levels[1][2])
    assert (fields["qp_c"], fields["cmode"], fields["dc"], fields["ac"]) == (28, 0, [1, 1], [0] * 8)
    assert [m.unpack_block(beat) for _, beat in rebuilt[16:]] == [[132] * 16] * 8


def test_quant_params_and_registers():
    assert m.quant_params(51, 0, 0) == (51, 39)
    assert m.quant_params(63, 0, 0) == (51, 39)
    assert m.quant_params(30, 0, 0) == (30, 29)
    assert m.quant_params(30, -2, 3) == (28, 30)
    assert m.quant_params(2, -32, -16) == (0, 0)
    model = m.Imr()
    model.write_register(0x004, 0x33E)
    assert (model.luma_offset, model.chroma_offset, model.read_register(0x004)) == (-2, 3, 0x33E)
    model.write_register(0x100 + 4 * 51, 0x12345)
    assert model.read_register(0x100 + 4 * 51) == 0x2345
    assert model.read_register(0x200) == 35652
    assert m.LAMBDA_MODE_RESET[12] == 15 and m.LAMBDA_MODE_RESET[51] == 1335
    model.fabric_reset()
    assert model.read_register(0x004) == 0 and model.read_register(0x100 + 4 * 51) == 1335


# link formats

def test_header_pack():
    modes = list(range(16))
    header = m.pack_header(modes, 33, 51, 119, 1, 1, 9)
    assert (header >> 116) & 3 == 3
    assert (header >> 96) & 0x3F == 33
    assert m.unpack_header(header) == {
        "mode": modes, "cmode": 33, "qp": 51, "width_m1": 119,
        "pic_start": 1, "intra": 1, "seq": 9,
    }
    assert m.pack_block(list(range(16))) & 0xFFFF == 0x0100


def test_levels_header_pack():
    cbf = [0] * 16
    cbf[15] = 1
    beat0, beat1 = m.pack_levels_header([8] + [0] * 15, 3, 30, 29, cbf, [1] + [0] * 7, [0, 1])
    assert beat0 == 8
    assert beat1 == 3 | (30 << 2) | (29 << 8) | (1 << 29) | (1 << 30) | (1 << 39)
    assert m.unpack_levels([m.pack_levels([-1, 2, -3, 4])[0]]) == [-1, 2, -3, 4]


# stream

def test_position_and_reset():
    model = m.Imr()
    flat = [m.pack_block([100] * 16)] * 24
    assert model.macroblock(m.pack_header(width_m1=1), flat) == ([], [])
    places = []
    for n in range(5):
        model.macroblock(m.pack_header(width_m1=1, pic_start=int(n == 0)), flat)
        places.append((model.last["x"], model.last["y"]))
    assert places == [(0, 0), (1, 0), (0, 1), (1, 1), (0, 2)]
    model.core_reset()
    assert model.macroblock(m.pack_header(width_m1=1), flat) == ([], [])
    assert model.mb_count == 0


def test_inter_edges_as_neighbours():
    model = m.Imr()
    luma = [200 - 5 * y for y in range(16)]
    cb = [90 - 3 * y for y in range(8)]
    cr = [70 + 4 * y for y in range(8)]
    edges = m.pack_inter_edges([0] * 16, luma, [0] * 8, [0] * 8, cb, cr)
    model.macroblock(m.pack_header(width_m1=3, pic_start=1, intra=0))
    model.burst(edges, 0)
    header = m.pack_header([10] * 16, 10, 30, 3, 0, 1, 0)
    beats = []
    for blk in range(16):
        _, by = m.block_offset(blk)
        beats.append(m.pack_block([luma[by + y] for y in range(4) for _ in range(4)]))
    for column in (cb, cr):
        for cblk in range(4):
            beats.append(m.pack_block([column[4 * (cblk >> 1) + y] for y in range(4) for _ in range(4)]))
    levels, rebuilt = model.macroblock(header, beats)
    assert (model.last["x"], model.last["y"]) == (1, 0)
    assert model.last["modes"] == [1] * 16
    assert model.last["cmode"] == 1
    assert len(levels) == 2 and levels[0][0] == 1 and levels[1][1] == 1
    assert [beat for _, beat in rebuilt] == beats
    assert [last for last, _ in rebuilt] == [0] * 23 + [1]


# inter-edge link

FLAT = [m.pack_block([128] * 16)] * 24


def level_edges(value):
    """Inter edges whose luma bottom row and right column are value throughout."""
    return m.pack_inter_edges([value] * 16, [value] * 16, [0] * 8, [0] * 8, [0] * 8, [0] * 8)


def intra_header(pic_start=0):
    return m.pack_header([10] * 16, 10, 30, 3, pic_start, 1, 0)


def bottom_row_kept(model, header_seq, bursts):
    """Luma bottom row of an inter macroblock at (0, 0), given the bursts queued after its header,
    once an intra macroblock beside it has been coded."""
    model.macroblock(m.pack_header(width_m1=3, pic_start=1, intra=0, seq=header_seq))
    for beats, seq in bursts:
        model.burst(beats, seq)
    model.macroblock(intra_header(), FLAT)
    return model.line_luma[0]


def test_inter_edges_by_seq():
    model = m.Imr()
    bursts = [(level_edges(10), 3), (level_edges(20), 4), (level_edges(30), 5)]
    assert bottom_row_kept(model, 4, bursts) == [20] * 16
    assert model.edge_beats == [(1, 5, bursts[2][0][0])] + [(0, 5, beat) for beat in bursts[2][0][1:]]
    assert not model.iedge_err


def test_inter_edges_in_order():
    # two inter macroblocks wait for their edges, each with its own seq, and take them in order
    model = m.Imr()
    model.macroblock(m.pack_header(width_m1=3, pic_start=1, intra=0, seq=7))
    model.burst(level_edges(40), 7)
    model.macroblock(m.pack_header(width_m1=3, intra=0, seq=8))
    model.burst(level_edges(50), 8)
    assert model.edge_beats and model.line_luma[0] == [0] * 16
    model.macroblock(intra_header(), FLAT)
    assert (model.line_luma[0], model.line_luma[1]) == ([40] * 16, [50] * 16)
    assert model.edge_beats == []


def test_stale_bursts_after_core_reset():
    # a burst of a macroblock that the reset dropped, then one of a macroblock dropped before the
    # picture start, both with the seq of the next kept inter header
    model = m.Imr()
    model.macroblock(intra_header(1), FLAT)
    model.macroblock(m.pack_header(width_m1=3, intra=0, seq=0))
    model.burst(level_edges(99), 0)
    model.core_reset()
    model.burst(level_edges(98), 0)
    model.macroblock(m.pack_header(width_m1=3, intra=0, seq=0))
    model.burst(level_edges(97), 0)
    assert model.edge_beats == []
    assert bottom_row_kept(model, 0, [(level_edges(60), 0)]) == [60] * 16


def test_discard_ends_at_kept_inter_header():
    model = m.Imr()
    model.macroblock(intra_header(1), FLAT)
    model.burst(level_edges(99), 2)
    assert model.edge_beats == []
    model.macroblock(m.pack_header(width_m1=3, intra=0, seq=2))
    model.burst(level_edges(70), 2)
    model.macroblock(intra_header(), FLAT)
    assert model.line_luma[1] == [70] * 16


def test_inter_edge_framing():
    # a short burst ahead of the right one, and a beat without iedge_first after it
    model = m.Imr()
    own = level_edges(12)
    model.macroblock(m.pack_header(width_m1=3, pic_start=1, intra=0, seq=6))
    model.burst(level_edges(11)[:3], 6)
    model.burst(own, 6)
    model.burst([own[0]], 6, [0])
    model.macroblock(intra_header(), FLAT)
    assert model.iedge_err and model.line_luma[0] == [12] * 16
    assert model.edge_beats == [(0, 6, own[0])]
    model.macroblock(m.pack_header(width_m1=3, intra=0, seq=7))
    model.burst(level_edges(13), 7)
    model.macroblock(intra_header(), FLAT)
    assert model.line_luma[2] == [13] * 16 and model.edge_beats == []
    model.core_reset()
    assert not model.iedge_err


def test_inter_edges_missing():
    model = m.Imr()
    model.macroblock(m.pack_header(width_m1=3, pic_start=1, intra=0, seq=1))
    model.burst(level_edges(5), 2)
    try:
        model.macroblock(intra_header(), FLAT)
    except ValueError:
        return
    assert False, "an inter macroblock was paired with a burst of another seq"


def test_predicted_mode():
    assert m.predicted_luma_mode(5, None, False, 0, 0) == 2
    assert m.predicted_luma_mode(None, None, True, 0, 0) == 2
    assert m.predicted_luma_mode(None, 6, True, 0, 4) == 2
    assert m.predicted_luma_mode(7, None, True, 4, 0) == 7
    assert m.predicted_luma_mode(7, 3, True, 4, 4) == 3
    assert m.predicted_luma_mode(7, 8, True, 4, 4) == 7


def test_predicted_mode_neighbours(monkeypatch):
    calls = []
    original = m.predicted_luma_mode

    def record(left_mode, above_mode, left_exists, bx, by):
        calls.append((left_mode, above_mode, bx, by))
        return original(left_mode, above_mode, left_exists, bx, by)

    monkeypatch.setattr(m, "predicted_luma_mode", record)
    rng = random.Random(11)
    model = m.Imr()
    chosen = []
    for n in range(2):
        beats = [m.pack_block([rng.randrange(256) for _ in range(16)]) for _ in range(24)]
        model.macroblock(m.pack_header([rng.randrange(35) for _ in range(16)], 1, 20, 1, int(n == 0)), beats)
        chosen.append(model.last["modes"])
    assert len(set(chosen[0])) > 2
    for blk, (left_mode, above_mode, bx, by) in enumerate(calls[16:]):
        if bx > 0:
            assert left_mode == chosen[1][m.BLOCK_AT[(bx - 4, by)]]
        else:
            assert left_mode == chosen[0][m.BLOCK_AT[(12, by)]]
        if by > 0:
            assert above_mode == chosen[1][m.BLOCK_AT[(bx, by - 4)]]


def test_above_right_and_corner(monkeypatch):
    seen = {}
    original = m.Imr.luma_neighbours

    def record(self, picture, blk):
        result = original(self, picture, blk)
        seen[(self.mb_x, blk)] = result
        return result

    monkeypatch.setattr(m.Imr, "luma_neighbours", record)
    model = m.Imr()
    rows = [[10 + i for i in range(16)], [40 + i for i in range(16)]]
    for n in range(2):
        edges = m.pack_inter_edges(rows[n], [0] * 16, [0] * 8, [0] * 8, [0] * 8, [0] * 8)
        model.macroblock(m.pack_header(width_m1=1, pic_start=int(n == 0), intra=0, seq=n))
        model.burst(edges, n)
    flat = [m.pack_block([90] * 16)] * 24
    rebuilt = [model.macroblock(m.pack_header([34] * 16, 1, 30, 1, 0, 1, 0), flat)[1] for _ in range(2)]
    assert seen[(0, 0)][0] == rows[0][0:8]
    assert seen[(0, 5)][0] == rows[0][12:16] + rows[1][0:4]
    assert seen[(0, 2)][0] == m.unpack_block(rebuilt[0][0][1])[12:] + m.unpack_block(rebuilt[0][1][1])[12:]
    assert seen[(0, 3)][0][4:] == [seen[(0, 3)][0][3]] * 4
    assert seen[(1, 5)][0] == rows[1][12:16] + [rows[1][15]] * 4
    assert seen[(1, 0)][2:] == (rows[0][15], 1, 1, 1)
    assert seen[(0, 0)][3:] == (1, 0, 0)


def test_eco_single_late_level():
    pattern = [1, -1, 1, -1]
    block = [128 + 3 * pattern[i % 4] for i in range(16)]
    beats = [m.pack_block(block)] + [m.pack_block([128] * 16)] * 23
    header = m.pack_header([0] * 16, 1, 28, 0, 1, 1, 0)
    outputs = []
    for eco in (False, True):
        model = m.Imr(eco=eco)
        model.write_register(0x200 + 4 * 28, 1000)
        outputs.append(model.macroblock(header, beats))
    base, revised = outputs
    assert m.unpack_levels([beat for _, _, beat in base[0][2:6]]) == [0] * 6 + [1] + [0] * 9
    assert len(revised[0]) == 2
    assert (revised[0][1][2] >> 14) & 1 == 0
    assert m.unpack_block(revised[1][0][1]) == [128] * 16
    assert m.eco_zero([0] * 5 + [-1] + [0] * 10) is False
    assert m.eco_zero([0] * 15 + [-1]) is True
    assert m.eco_zero([0] * 6 + [1, 1] + [0] * 8) is False
    assert m.eco_zero([0] * 6 + [2] + [0] * 9) is False


def decode_and_compare(width, height, seed, slopes=None, inter_share=0.25):
    rng = random.Random(seed)
    model = m.Imr()
    luma = [[None] * (16 * width) for _ in range(16 * height)]
    chroma = [[[None] * (8 * width) for _ in range(8 * height)] for _ in range(2)]
    blocks = 0
    slope_x, slope_y = slopes or (rng.randrange(-2, 3), rng.randrange(-2, 3))
    for mb in range(width * height):
        x, y = mb % width, mb // width
        if rng.random() < inter_share:
            rows = [[rng.randrange(256) for _ in range(16)] for _ in range(2)]
            sides = [[rng.randrange(256) for _ in range(8)] for _ in range(4)]
            rows[1][15] = rows[0][15]
            sides[2][7] = sides[0][7]
            sides[3][7] = sides[1][7]
            edges = m.pack_inter_edges(rows[0], rows[1], sides[0], sides[1], sides[2], sides[3])
            model.macroblock(m.pack_header(width_m1=width - 1, pic_start=int(mb == 0), intra=0))
            model.burst(edges, 0)
            for i in range(16):
                luma[16 * y + 15][16 * x + i] = rows[0][i]
                luma[16 * y + i][16 * x + 15] = rows[1][i]
            for comp in range(2):
                for i in range(8):
                    chroma[comp][8 * y + 7][8 * x + i] = sides[comp][i]
                    chroma[comp][8 * y + i][8 * x + 7] = sides[2 + comp][i]
            continue
        noise = rng.choice((1, 3, 20))
        beats = []
        for index in range(24):
            if index < 16:
                ox, oy = m.block_offset(index)
                ox, oy = 16 * x + ox, 16 * y + oy
            else:
                ox, oy = 8 * x + 4 * (index & 1), 8 * y + 4 * ((index >> 1) & 1)
            beats.append(m.pack_block([m.clip1(60 + slope_x * (ox + i % 4) + slope_y * (oy + i // 4)
                                               + rng.randrange(-noise, noise + 1)) for i in range(16)]))
        header = m.pack_header([rng.randrange(35) for _ in range(16)], rng.choice((0, 0, 10, 26, 1)),
                               rng.randrange(10, 45), width - 1, int(mb == 0), 1, 0)
        levels, rebuilt = model.macroblock(header, beats)
        assert [first for first, _, _ in levels] == [1] + [0] * (len(levels) - 1)
        assert [last for _, last, _ in levels] == [0] * (len(levels) - 1) + [1]
        fields = m.unpack_levels_header(levels[0][2], levels[1][2])
        stream = m.unpack_levels([beat for _, _, beat in levels[2:]])
        qp_y, qp_c = fields["qp_y"], fields["qp_c"]

        def take(count):
            values = stream[:count]
            del stream[:count]
            return values

        for blk in range(16):
            bx, by = m.block_offset(blk)
            px, py = 16 * x + bx, 16 * y + by
            above = luma[py - 1][px:px + 8] if py > 0 else [None] * 8
            above = (above + [None] * 8)[:8]
            left = [luma[py + i][px - 1] for i in range(4)] if px > 0 else [None] * 4
            corner = luma[py - 1][px - 1] if px > 0 and py > 0 else None
            if None in above[4:] and None not in above[:4]:
                above[4:] = [above[3]] * 4
            above_ok, left_ok = None not in above, None not in left
            pred = m.predict_luma(fields["modes"][blk], [v or 0 for v in above], [v or 0 for v in left],
                                  corner or 0, above_ok, left_ok)
            levels16 = take(16) if fields["cbf"][blk] else [0] * 16
            samples = m.recon(pred, m.inverse4x4(m.dequant(levels16, qp_y)))
            assert samples == m.unpack_block(rebuilt[blk][1])
            for i in range(16):
                luma[py + i // 4][px + i % 4] = samples[i]
            blocks += 1
        dc = [take(4) if fields["dc"][comp] else [0] * 4 for comp in range(2)]
        for comp in range(2):
            plane = chroma[comp]
            above = plane[8 * y - 1][8 * x:8 * x + 8] if y > 0 else [0] * 8
            left = [plane[8 * y + i][8 * x - 1] for i in range(8)] if x > 0 else [0] * 8
            corner = plane[8 * y - 1][8 * x - 1] if x > 0 and y > 0 else 0
            terms = m.inverse_dc(dc[comp], qp_c)
            for cblk in range(4):
                index = 4 * comp + cblk
                ac = take(16) if fields["ac"][index] else [0] * 16
                pred = m.predict_chroma(fields["cmode"], cblk, above, left, corner, y > 0, x > 0)
                samples = m.recon(pred, m.inverse4x4(m.dequant(ac, qp_c), terms[cblk]))
                assert samples == m.unpack_block(rebuilt[16 + index][1])
                for i in range(16):
                    plane[8 * y + 4 * (cblk >> 1) + i // 4][8 * x + 4 * (cblk & 1) + i % 4] = samples[i]
        assert stream == []
    return blocks


def test_stream_decodes():
    assert decode_and_compare(4, 3, 5) > 0
    assert decode_and_compare(1, 4, 6) > 0
    assert decode_and_compare(2, 3, 7) > 0
    assert decode_and_compare(3, 3, 8, (2, 3), 0) > 0
