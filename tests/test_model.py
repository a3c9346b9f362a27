"""Tests of the reference model and of the generated test cases."""

import math
import random
import sys
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPO / "model"))

import gen_cases  # noqa: E402
import rqe_model as model  # noqa: E402

CASES = REPO / "tests" / "cases"
VTAB = gen_cases.make_vtab()
KP10 = model.config_from_row(10)
L256 = model.config_from_row(217, k=200)
ODD_J = model.config_from_row(20)


def byte_vtab():
    # V0[n] = n, V1[n] = n << 8 and so on, so Rand[y, i, 2^32] adds i to each byte of y.
    return [[n << (8 * table) for n in range(256)] for table in range(4)]


def byte_rand(y, i, m):
    word = 0
    for position in range(4):
        word |= (((y >> (8 * position)) + i) % 256) << (8 * position)
    return word % m


def read_hex(path):
    words = []
    for line in path.read_text().splitlines():
        text = line.split("//")[0].replace("_", "").strip()
        if text:
            words.append(int(text, 16))
    return words


def tuple_records():
    widths = [digits * 4 for _, digits in gen_cases.TUPLE_FIELDS]
    names = [name for name, _ in gen_cases.TUPLE_FIELDS]
    records = []
    for word in read_hex(CASES / "tuples.hex"):
        fields = {}
        shift = sum(widths)
        for name, width in zip(names, widths):
            shift -= width
            fields[name] = (word >> shift) & ((1 << width) - 1)
        if fields["W"] == 0xFFF:
            break
        records.append(fields)
    return records


# RFC figures

def test_degree_thresholds():
    f = model.DEGREE_THRESHOLDS
    assert len(f) == 31
    assert f[0] == 0 and f[30] == 1 << 20
    assert all(f[d - 1] < f[d] for d in range(1, 31))


@pytest.mark.parametrize("v, d", [
    (0, 1), (5242, 1), (5243, 2), (529530, 2), (529531, 3), (704293, 3), (704294, 4),
    (983913, 15), (983914, 16), (1017661, 29), (1017662, 30), ((1 << 20) - 1, 30),
])
def test_degree_boundaries(v, d):
    assert model.degree(v) == d


def test_systematic_rows():
    assert (KP10.w, KP10.p, KP10.p1, KP10.l) == (17, 10, 11, 27)
    assert (L256.w, L256.p, L256.p1, L256.l) == (233, 23, 23, 256)
    assert KP10.legal() and L256.legal()
    too_long = model.config_from_row(225)
    assert too_long.l == 264
    assert too_long.problems() == ["W + P > 256"]


# ISI

def test_isi():
    cfg = model.Config(k=8, kp=10, j=254, w=17, p=10, p1=11)
    assert [model.isi(esi, cfg) for esi in (0, 7, 8, 9)] == [0, 7, 10, 11]


def test_isi_above_2_24():
    esi = (1 << 24) - 1
    x = model.isi(esi, L256)
    assert x == (1 << 24) + 16
    assert x < 1 << 25

    # The 25th bit reaches y and the V3 index of every Rand[X, i, m].
    tup = model.make_tuple(L256, esi, byte_vtab())
    assert tup.x == x
    assert tup.b1 == byte_rand(x, 5, L256.p1)
    assert (x >> 24) + 5 == 6
    full = model.make_tuple(L256, esi, VTAB)
    cut = model.make_tuple(L256, x % (1 << 24), VTAB)
    assert cut.x == 16
    assert (cut.d, cut.a, cut.b, cut.a1, cut.b1) != (full.d, full.a, full.b, full.a1, full.b1)

    widest = model.Config(k=1, kp=65535, j=0, w=3, p=1, p1=2)
    assert model.isi(esi, widest) < 1 << 25


# Tuple

def test_tuple_worked_example():
    vtab = byte_vtab()
    esi = 3
    multiplier = 53591 + 997 * 254
    assert multiplier % 2 == 1
    y = (10267 * 255 + esi * multiplier) % (1 << 32)
    tup = model.make_tuple(KP10, esi, vtab)
    assert tup.y == y
    assert tup.v == byte_rand(y, 0, 1 << 20)
    assert tup.d == model.degree(tup.v)
    assert tup.a == 1 + byte_rand(y, 1, 16)
    assert tup.b == byte_rand(y, 2, 17)
    assert tup.a1 == 1 + byte_rand(esi, 4, 10)
    assert tup.b1 == byte_rand(esi, 5, 11)


def test_odd_j_makes_a_odd():
    assert (53591 + 997 * ODD_J.j) % 2 == 0
    x = 5
    y = (10267 * (ODD_J.j + 1) + x * (53591 + 997 * ODD_J.j + 1)) % (1 << 32)
    assert model.make_tuple(ODD_J, x, VTAB).y == y


def test_y_wraps_at_2_32():
    x = model.isi((1 << 24) - 1, L256)
    assert 53591 + 997 * L256.j == 815299
    product = 10267 * 765 + x * 815299
    assert product >= 1 << 32
    assert model.make_tuple(L256, (1 << 24) - 1, VTAB).y == product % (1 << 32)


def test_kp10_clamps_degree():
    clamped = 0
    for esi in range(4000):
        tup = model.make_tuple(KP10, esi, VTAB)
        assert tup.d <= 15
        if model.degree(tup.v) > 15:
            clamped += 1
            assert tup.d == 15
    assert clamped > 0


def test_no_clamp_near_256():
    for esi in range(2000):
        tup = model.make_tuple(L256, esi, VTAB)
        assert tup.d == model.degree(tup.v)


def test_d1_drawn_only_below_4():
    seen = set()
    for esi in range(2000):
        tup = model.make_tuple(L256, esi, VTAB)
        if tup.d < 4:
            assert tup.d1 == 2 + model.rand(tup.x, 3, 2, VTAB)
        else:
            assert tup.d1 == 2
        seen.add((tup.d < 4, tup.d1))
    assert seen == {(True, 2), (True, 3), (False, 2)}


def test_pi_values_use_x_not_y():
    vtab = byte_vtab()
    cfg = model.config_from_row(200, k=190)
    tup = model.make_tuple(cfg, 1000, vtab)
    assert tup.a1 == 1 + byte_rand(tup.x, 4, cfg.p1 - 1)
    assert tup.b1 == byte_rand(tup.x, 5, cfg.p1)
    assert tup.b1 != byte_rand(tup.y, 5, cfg.p1)


# Neighbors

def test_lt_walk():
    tup = model.Tuple(x=0, y=0, v=0, d=4, a=5, b=14, d1=2, a1=1, b1=0)
    assert model.neighbors(tup, KP10)[:4] == [14, 2, 7, 12]


def test_pi_skip_at_start():
    tup = model.Tuple(x=0, y=0, v=0, d=1, a=1, b=0, d1=3, a1=8, b1=10)
    indices, skips = model.walk(tup, KP10)
    assert indices == [0, 17 + 7, 17 + 4, 17 + 1]
    assert skips == [1, 0, 0]


def test_pi_skip_after_step():
    tup = model.Tuple(x=0, y=0, v=0, d=1, a=1, b=0, d1=3, a1=8, b1=2)
    indices, skips = model.walk(tup, KP10)
    assert indices == [0, 17 + 2, 17 + 7, 17 + 4]
    assert skips == [0, 1, 0]


def test_pi_skip_several_steps():
    cfg = model.Config(k=100, kp=100, j=1, w=101, p=20, p1=40)
    tup = model.Tuple(x=0, y=0, v=0, d=1, a=1, b=0, d1=2, a1=5, b1=25)
    indices, skips = model.walk(tup, cfg)
    assert indices == [0, 101 + 0, 101 + 5]
    assert skips == [3, 0]


def test_kp10_tuples_skip():
    start = after = 0
    for esi in range(2000):
        skips = model.walk(model.make_tuple(KP10, esi, VTAB), KP10)[1]
        start += skips[0] > 0
        after += any(skips[1:])
    assert start > 0 and after > 0


# Enc

def test_enc_cancels_repeated_index():
    symbols = gen_cases.make_symbols(6, 7)
    assert model.encode([3, 5, 3], symbols) == symbols[5]
    assert model.encode([1, 1], symbols) == [0, 0, 0, 0]
    assert model.encode([0, 2], symbols) == [a ^ b for a, b in zip(symbols[0], symbols[2])]


def test_smallest_set_cancels_pi():
    cfg = model.Config(k=1, kp=2, j=0, w=3, p=1, p1=2)
    symbols = gen_cases.make_symbols(cfg.l, 8)
    encoder = model.Encoder(cfg, VTAB, symbols)
    seen = set()
    for esi in range(40):
        tup = encoder.tuple(esi)
        assert tup.d == 1
        assert model.neighbors(tup, cfg)[1:] == [3] * tup.d1
        expected = symbols[tup.b] if tup.d1 == 2 else model.encode([tup.b, 3], symbols)
        assert encoder.repair(esi) == expected
        seen.add(tup.d1)
    assert seen == {2, 3}


# Configuration legality

def test_legal_rows():
    for kp in (10, 20, 200, 217):
        assert model.config_from_row(kp).legal()


@pytest.mark.parametrize("changes, problem", [
    (dict(w=2), "W < 3"),
    (dict(p=0, p1=0), "P < 1"),
    (dict(p1=9), "P1 < P"),
    (dict(p1=21), "P1 > 2P"),
    (dict(p=1, p1=1), "P1 < 2"),
    (dict(w=247), "W + P > 256"),
    (dict(k=11), "K > K'"),
    (dict(k=0), "K < 1"),
])
def test_illegal_sets(changes, problem):
    values = dict(k=10, kp=10, j=254, w=17, p=10, p1=11)
    values.update(changes)
    assert problem in model.Config(**values).problems()


def test_looping_set_is_illegal():
    cfg = model.Config(k=10, kp=10, j=254, w=17, p=10, p1=22)
    assert cfg.problems() == ["P1 > 2P"]

    # a1 = 11 and b1 = 10 give 10, 21, 10, ... and never drop below P.
    sequence = [10]
    for _ in range(4):
        sequence.append((sequence[-1] + 11) % 22)
    assert sequence == [10, 21, 10, 21, 10]
    tup = model.Tuple(x=0, y=0, v=0, d=1, a=1, b=0, d1=2, a1=11, b1=10)
    with pytest.raises(model.PiLoopError):
        model.walk(tup, cfg)


def test_encoder_refuses_illegal_set():
    cfg = model.Config(k=10, kp=10, j=254, w=17, p=10, p1=22)
    with pytest.raises(ValueError):
        model.Encoder(cfg, VTAB, gen_cases.make_symbols(cfg.l, 9))


def longest_skip(p, p1, a1):
    # Steps from each b1 to the first value below P, walking every cycle once.
    steps = {}
    for start in range(p1):
        chain = []
        b1 = start
        while b1 not in steps and b1 >= p:
            chain.append(b1)
            b1 = (b1 + a1) % p1
            if len(chain) > p1:
                return None
        base = steps.get(b1, 0)
        for offset, value in enumerate(reversed(chain), start=1):
            steps[value] = base + offset
        steps.setdefault(b1, base)
    return max(steps.values())


def test_pi_loop_bound_by_gcd():
    # The values reached from b1 are those congruent to b1 modulo g = gcd(a1, P1), and the
    # smallest of them is below g. With a1 < P1, g is at most P1 / 2, and a legal P is at
    # least P1 / 2, so every loop reaches a value below P.
    for p1 in range(2, 2 * 253 + 1):
        for a1 in range(1, p1):
            assert math.gcd(a1, p1) <= p1 // 2

    for p1 in range(2, 41):
        for a1 in range(1, p1):
            g = math.gcd(a1, p1)
            for b1 in range(p1):
                reached = {(b1 + n * a1) % p1 for n in range(p1)}
                assert min(reached) == b1 % g


def test_pi_loop_bound_exhaustive():
    # A larger P only shrinks the set of skipped values, so P = ceil(P1 / 2) is the worst legal P.
    worst = 0
    for p1 in range(2, 257):
        p = (p1 + 1) // 2
        for a1 in range(1, p1):
            longest = longest_skip(p, p1, a1)
            assert longest is not None and longest <= p1 - p
            worst = max(worst, longest)
    assert worst == 128

    for p1 in range(2, 41):
        for p in range((p1 + 1) // 2, p1 + 1):
            for a1 in range(1, p1):
                assert longest_skip(p, p1, a1) <= p1 - p


def test_pi_loop_unbounded_past_2p():
    assert longest_skip(10, 22, 11) is None


# Store layout

def test_store_layout_no_collisions():
    places = set()
    for k in range(2):
        for i in range(256):
            banks = set()
            for w in range(4):
                bank, row = model.store_location(k, i, w)
                assert 0 <= bank < 8 and 0 <= row < 256
                places.add((bank, row))
                banks.add(bank)
            assert len(banks) == 4
    assert len(places) == 2 * 256 * 4 == 8 * 256


def test_store_layout_example():
    assert model.store_location(1, 0b10110101, 3) == ((0b10110101 + 3) % 8, 0b1_10110_11)


# Workload mix on the project's V tables

def test_degree_mix_near_256():
    f = model.DEGREE_THRESHOLDS
    low_share = f[3] / f[30]
    mean_neighbors = sum(d * (f[d] - f[d - 1]) for d in range(1, 31)) / f[30] + 2 + low_share / 2

    lcg = gen_cases.Lcg(11)
    count = 20000
    low = neighbors = 0
    for _ in range(count):
        tup = model.make_tuple(L256, lcg.below(1 << 24), VTAB)
        low += tup.d < 4
        neighbors += tup.d + tup.d1
    assert abs(low / count - low_share) < 0.01
    assert abs(neighbors / count - mean_neighbors) < 0.15


# Generated cases

def test_cases_regenerate_identically(tmp_path):
    gen_cases.generate(tmp_path)
    generated = sorted(path.name for path in tmp_path.iterdir())
    committed = sorted(path.name for path in CASES.glob("*.hex"))
    assert generated == committed
    for name in generated:
        assert (tmp_path / name).read_bytes() == (CASES / name).read_bytes(), name


def test_cases_first_line():
    for path in CASES.glob("*.hex"):
        assert path.read_text().splitlines()[0] == gen_cases.HEADER


def test_vtab_case():
    words = read_hex(CASES / "vtab.hex")
    assert words == [word for table in VTAB for word in table]


def test_tuple_case_coverage():
    records = tuple_records()
    assert any(r["J"] % 2 == 1 for r in records)
    assert any(r["K'"] == 10 and r["W"] == 17 and r["d"] == 15 and model.degree(r["v"]) > 15
               for r in records)
    assert any(r["d"] < 4 and r["d1"] == 3 for r in records)
    assert any(r["d"] >= 4 for r in records)
    assert any(r["X"] >= 1 << 24 and r["K'"] > r["K"] for r in records)
    assert any(r["W"] + r["P"] == 256 for r in records)
    assert any(r["skips"] > 0 for r in records)

    for r in records:
        cfg = model.Config(k=r["K"], kp=r["K'"], j=r["J"], w=r["W"], p=r["P"], p1=r["P1"])
        tup = model.make_tuple(cfg, r["ESI"], VTAB)
        indices, skips = model.walk(tup, cfg)
        assert (tup.x, tup.y, tup.v, tup.d, tup.a, tup.b, tup.d1, tup.a1, tup.b1) == (
            r["X"], r["y"], r["v"], r["d"], r["a"], r["b"], r["d1"], r["a1"], r["b1"])
        assert (len(indices), sum(skips)) == (r["neighbors"], r["skips"])


@pytest.mark.parametrize("name", ["kp10", "l256"])
def test_block_case(name):
    words = read_hex(CASES / f"block_{name}.hex")
    config = [(words[0] >> (16 * n)) & 0xFFFF for n in range(8)]
    cfg = model.Config(*config[:6])
    length, requests = config[6], config[7]
    assert length == cfg.l
    symbols = [words[1 + 4 * i:5 + 4 * i] for i in range(length)]
    encoder = model.Encoder(cfg, VTAB, symbols)

    records = words[1 + 4 * length:]
    assert len(records) == 5 * requests
    for r in range(requests):
        head = records[5 * r]
        esi = head & 0xFFFFFF
        assert (head >> 32) & 0x1FFFFFF == model.isi(esi, cfg)
        assert (head >> 64) & 0xFF == len(encoder.neighbors(esi))
        assert records[5 * r + 1:5 * r + 5] == encoder.repair(esi)


# Buffer order

def test_order_error_example():
    # A loads into buffer 0 and B into buffer 1, and B is ended before any request of A
    buffers = model.BufferOrder()
    assert buffers.finish_load() == 0
    assert buffers.finish_load() == 1
    assert buffers.status() == 0x022
    buffers.end(1)
    assert buffers.status() == 0x2000A2
    buffers.free(1)
    assert buffers.status() == 0x200002

    # The next block waits for buffer 0, which A holds until it is ended
    with pytest.raises(ValueError):
        buffers.begin_load()
    buffers.end(0)
    buffers.free(0)
    assert buffers.finish_load() == 0
    assert buffers.order_error


def test_in_order_with_both_loaded():
    buffers = model.BufferOrder()
    buffers.finish_load()
    buffers.finish_load()
    buffers.end(0)
    buffers.free(0)
    buffers.end(1)
    buffers.free(1)
    assert buffers.status() == 0x000


def test_in_order_while_other_loads():
    buffers = model.BufferOrder()
    buffers.finish_load()
    assert buffers.begin_load() == 1
    buffers.end(0)
    assert buffers.status() == 0x11A


def test_in_order_with_other_free():
    buffers = model.BufferOrder()
    buffers.finish_load()
    buffers.end(0)
    buffers.free(0)
    buffers.finish_load()
    buffers.end(1)
    assert not buffers.order_error


def test_in_order_while_older_ended_not_freed():
    # A's symbols still read buffer 0 when B is ended
    buffers = model.BufferOrder()
    buffers.finish_load()
    buffers.finish_load()
    buffers.end(0)
    buffers.end(1)
    assert buffers.status() == 0x0AA


def test_out_of_order_in_buffer_0():
    buffers = model.BufferOrder()
    buffers.finish_load()
    buffers.finish_load()
    buffers.end(0)
    buffers.free(0)
    assert buffers.finish_load() == 0
    assert buffers.next_buffer == 1
    buffers.end(0)
    assert buffers.order_error


def test_order_error_kept_until_reset():
    buffers = model.BufferOrder()
    buffers.finish_load()
    buffers.finish_load()
    buffers.end(1)
    buffers.end(0)
    buffers.free(0)
    buffers.free(1)
    buffers.finish_load()
    assert buffers.order_error
    buffers.reset()
    assert buffers.status() == 0x000
    assert buffers.finish_load() == 0


def test_illegal_buffer_steps():
    buffers = model.BufferOrder()
    with pytest.raises(ValueError):
        buffers.end(0)
    buffers.finish_load()
    with pytest.raises(ValueError):
        buffers.free(0)
    buffers.end(0)
    with pytest.raises(ValueError):
        buffers.end(0)


def test_order_error_against_load_order():
    # The flag must match "a block was ended while an older loaded block was not"
    rng = random.Random(6330)
    for _ in range(2000):
        buffers = model.BufferOrder()
        loaded_at = [None, None]
        count = 0
        expected = False
        for _ in range(30):
            choices = []
            if buffers.state[buffers.next_buffer] != model.LOADED:
                choices.append("load")
            for buffer in (0, 1):
                if buffers.state[buffer] == model.LOADED and not buffers.ended[buffer]:
                    choices.append(("end", buffer))
                if buffers.ended[buffer]:
                    choices.append(("free", buffer))
            choice = rng.choice(choices)
            if choice == "load":
                if rng.random() < 0.3:
                    buffers.begin_load()
                else:
                    loaded_at[buffers.finish_load()] = count
                    count += 1
            elif choice[0] == "end":
                buffer = choice[1]
                other = 1 - buffer
                if (buffers.state[other] == model.LOADED and not buffers.ended[other]
                        and loaded_at[other] < loaded_at[buffer]):
                    expected = True
                buffers.end(buffer)
            else:
                buffers.free(choice[1])
            assert buffers.order_error == expected


# Output stall flag

def test_stall_flag_set_and_read():
    flag = model.StallFlag()
    assert flag.status() == 0
    flag.edge(True)
    flag.edge(False)
    assert flag.status() == 1 << 22

    # The read shows the flag as it stood before its sampling edge and clears it
    assert flag.edge(False, sample=True)
    assert flag.status() == 0
    assert not flag.edge(False, sample=True)


def test_stall_flag_set_again_at_sampling_edge():
    flag = model.StallFlag()
    flag.edge(True)
    assert flag.edge(True, sample=True)
    assert flag.edge(False, sample=True)

    # A stall at the sampling edge of a read that shows 0 goes to the next read
    assert not flag.edge(True, sample=True)
    assert flag.edge(False, sample=True)


def test_stall_flag_resets():
    flag = model.StallFlag()
    flag.edge(True)
    flag.reg_reset()
    assert flag.status() == 1 << 22
    flag.reset()
    assert flag.status() == 0


def test_stall_rule_first_read_after_power_up():
    rule = model.StallReadRule()
    assert rule.allowed(5.5, 20.5) == {0}
    rule.stall(30)
    assert rule.allowed(40.5, 60.5) == {1}


def test_stall_rule_rst_n_between_reads():
    # A stall after read R0, then rst_n, then read R1, which must show 0
    rule = model.StallReadRule()
    assert rule.read(10.5, 30.5, 0)
    rule.stall(40)
    rule.reset_ended(100.5)
    assert rule.allowed(110.5, 130.5) == {0}


def test_stall_rule_read_cut_short():
    # The read cut short may have sampled and cleared the flag, so only a later stall must show
    rule = model.StallReadRule()
    assert rule.read(10.5, 30.5, 0)
    rule.stall(40)
    rule.cut_ended(100.5)
    assert rule.allowed(110.5, 130.5) == {0, 1}
    assert rule.read(110.5, 130.5, 0)
    assert rule.allowed(140.5, 160.5) == {0}
    rule.stall(170)
    assert rule.allowed(180.5, 200.5) == {1}


def test_stall_rule_stall_during_read():
    # A stall during a read that shows 0 came at or after its sampling edge
    rule = model.StallReadRule()
    rule.stall(20)
    assert rule.allowed(10.5, 30.5) == {0, 1}
    assert rule.read(10.5, 30.5, 0)
    assert rule.allowed(40.5, 60.5) == {1}

    # One during a read that shows 1 may have come before that edge
    rule.stall(70)
    assert rule.read(60.5, 80.5, 1)
    assert rule.allowed(90.5, 110.5) == {0, 1}


class StuckAtZero(model.StallFlag):
    def edge(self, stall, sample=False):
        super().edge(stall, sample)
        return False


class StuckAtOne(model.StallFlag):
    def edge(self, stall, sample=False):
        super().edge(stall, sample)
        return True


class ClearedByRegReset(model.StallFlag):
    def reg_reset(self):
        self.flag = False


class NotSetAgain(model.StallFlag):
    def edge(self, stall, sample=False):
        before = self.flag
        self.flag = (stall or self.flag) and not sample
        return before


class LostReset(model.StallFlag):
    def __init__(self):
        self.flag = False

    def reset(self):
        pass


def stall_sequence(rng, flag, steps=40):
    """Random clk edges with stalls, STATUS reads, reads cut short by reg_rst_n, reg_rst_n alone
    and rst_n, on one flag. Returns how many reads the rule refused."""
    rule = model.StallReadRule()
    stall_chance = rng.choice([0.02, 0.1, 0.5])
    time = 0
    refused = 0

    def edges(count, sample_edge=None, stalls=True, reset=False, reg_reset=False):
        nonlocal time
        shown = None
        for _ in range(count):
            time += 1
            if reset:
                flag.reset()
            if reg_reset:
                flag.reg_reset()
            stall = stalls and rng.random() < stall_chance
            if stall:
                rule.stall(time)
            if time == sample_edge:
                shown = flag.edge(stall, sample=True)
            else:
                flag.edge(stall)
        return shown

    for _ in range(steps):
        step = rng.choice(["idle", "idle", "read", "read", "read", "cut", "reg_rst_n", "rst_n"])
        if step == "idle":
            edges(rng.randint(0, 12))
        elif step == "read":
            start = time + 0.5
            sample_edge = time + rng.randint(3, 9)
            shown = edges(sample_edge - time, sample_edge)
            edges(rng.randint(2, 12))
            refused += not rule.read(start, time + 0.5, shown)
        elif step == "cut":
            # reg_rst_n falls before or after the sampling edge, and the read never ends
            sample_edge = time + rng.randint(3, 9)
            fall = time + rng.randint(1, sample_edge - time + 3)
            edges(fall - time, sample_edge if sample_edge < fall else None)
            edges(20, reg_reset=True)
            rule.cut_ended(time + 0.5)
        elif step == "reg_rst_n":
            edges(20, reg_reset=True)
        else:
            # Stalls may land before the reset reaches the flag, and none while it holds
            edges(2)
            edges(30, stalls=False, reset=True)
            rule.reset_ended(time + 0.5)
            edges(3, stalls=False, reset=True)
    return refused


def test_stall_flag_meets_rule():
    rng = random.Random(22)
    for _ in range(400):
        assert stall_sequence(rng, model.StallFlag()) == 0


@pytest.mark.parametrize("broken", [StuckAtZero, StuckAtOne, ClearedByRegReset, NotSetAgain, LostReset])
def test_stall_rule_catches(broken):
    rng = random.Random(22)
    assert sum(stall_sequence(rng, broken()) for _ in range(400)) > 0
