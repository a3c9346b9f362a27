"""Reference model of the repair-symbol encoder (RFC 6330 section 5.3.5)."""

from dataclasses import dataclass

WORDS_PER_SYMBOL = 4
WORD_BITS = 256
WORD_MASK = (1 << WORD_BITS) - 1
BANKS = 8
MAX_SYMBOLS = 256

# RFC 6330 section 5.3.5.2, table 1: f[0] to f[30]
DEGREE_THRESHOLDS = (
    0, 5243, 529531, 704294, 791675, 844104, 879057, 904023, 922747, 937311,
    948962, 958494, 966438, 973160, 978921, 983914, 988283, 992138, 995565,
    998631, 1001391, 1003887, 1006157, 1008229, 1010129, 1011876, 1013490,
    1014983, 1016370, 1017662, 1048576,
)


class PiLoopError(RuntimeError):
    pass


@dataclass(frozen=True)
class Config:
    k: int
    kp: int
    j: int
    w: int
    p: int
    p1: int

    @property
    def l(self):
        return self.w + self.p

    def problems(self):
        found = []
        if self.w < 3:
            found.append("W < 3")
        if self.p < 1:
            found.append("P < 1")
        if self.p1 < self.p:
            found.append("P1 < P")
        if self.p1 > 2 * self.p:
            found.append("P1 > 2P")
        if self.p1 < 2:
            found.append("P1 < 2")
        if self.w + self.p > MAX_SYMBOLS:
            found.append("W + P > 256")
        if self.k > self.kp:
            found.append("K > K'")
        if self.k < 1:
            found.append("K < 1")
        return found

    def legal(self):
        return not self.problems()


@dataclass(frozen=True)
class Tuple:
    x: int
    y: int
    v: int
    d: int
    a: int
    b: int
    d1: int
    a1: int
    b1: int


# RFC 6330 section 5.6, table 2: K' -> (J(K'), S, H, W), only the rows we use
SYSTEMATIC_ROWS = {
    10: (254, 7, 10, 17),
    20: (293, 11, 10, 31),
    200: (491, 23, 10, 211),
    217: (764, 29, 10, 233),
    225: (843, 29, 10, 241),
}


def smallest_prime_at_least(n):
    candidate = max(n, 2)
    while any(candidate % f == 0 for f in range(2, int(candidate ** 0.5) + 1)):
        candidate += 1
    return candidate


def config_from_row(kp, k=None):
    j, s, h, w = SYSTEMATIC_ROWS[kp]
    p = kp + s + h - w
    return Config(k=kp if k is None else k, kp=kp, j=j, w=w, p=p, p1=smallest_prime_at_least(p))


def isi(esi, cfg):
    if esi < cfg.k:
        return esi
    return esi + cfg.kp - cfg.k


def rand(y, i, m, vtab):
    v0, v1, v2, v3 = vtab
    word = (v0[(y + i) % 256]
            ^ v1[((y >> 8) + i) % 256]
            ^ v2[((y >> 16) + i) % 256]
            ^ v3[((y >> 24) + i) % 256])
    return word % m


def degree(v):
    for d in range(1, len(DEGREE_THRESHOLDS)):
        if DEGREE_THRESHOLDS[d - 1] <= v < DEGREE_THRESHOLDS[d]:
            return d
    raise ValueError(f"v = {v} is outside 0 to 2^20 - 1")


def deg(v, w):
    return min(degree(v), w - 2)


def make_tuple(cfg, esi, vtab):
    x = isi(esi, cfg)

    multiplier = 53591 + 997 * cfg.j
    if multiplier % 2 == 0:
        multiplier += 1
    offset = 10267 * (cfg.j + 1)
    y = (offset + x * multiplier) % (1 << 32)

    v = rand(y, 0, 1 << 20, vtab)
    d = deg(v, cfg.w)
    a = 1 + rand(y, 1, cfg.w - 1, vtab)
    b = rand(y, 2, cfg.w, vtab)
    d1 = 2 + rand(x, 3, 2, vtab) if d < 4 else 2
    a1 = 1 + rand(x, 4, cfg.p1 - 1, vtab)
    b1 = rand(x, 5, cfg.p1, vtab)
    return Tuple(x, y, v, d, a, b, d1, a1, b1)


def skip(b1, a1, cfg):
    # A loop that ends visits each value from P to P1 - 1 at most once. More steps
    # than that means it never ends, which only a set outside the legality rule allows.
    steps = 0
    while b1 >= cfg.p:
        b1 = (b1 + a1) % cfg.p1
        steps += 1
        if steps > cfg.p1 - cfg.p:
            raise PiLoopError(f"PI skip loop does not end (a1 = {a1}, P = {cfg.p}, P1 = {cfg.p1})")
    return b1, steps


def walk(tup, cfg):
    """Neighbor indices in walk order, and the skip steps before each PI index."""
    indices = []
    skips = []

    # LT part
    b = tup.b
    indices.append(b)
    for _ in range(tup.d - 1):
        b = (b + tup.a) % cfg.w
        indices.append(b)

    # PI part
    b1, steps = skip(tup.b1, tup.a1, cfg)
    skips.append(steps)
    indices.append(cfg.w + b1)
    for _ in range(tup.d1 - 1):
        b1 = (b1 + tup.a1) % cfg.p1
        b1, steps = skip(b1, tup.a1, cfg)
        skips.append(steps)
        indices.append(cfg.w + b1)

    return indices, skips


def neighbors(tup, cfg):
    return walk(tup, cfg)[0]


def encode(indices, symbols):
    result = [0] * WORDS_PER_SYMBOL
    for index in indices:
        for w in range(WORDS_PER_SYMBOL):
            result[w] ^= symbols[index][w]
    return result


def repair_symbol(cfg, esi, vtab, symbols):
    return encode(neighbors(make_tuple(cfg, esi, vtab), cfg), symbols)


def store_location(k, i, w):
    bank = (i + w) % BANKS
    row = (k << 7) | ((i >> 3) << 2) | w
    return bank, row


class Encoder:
    """Whole-block encoder: one buffer's configuration and intermediate symbols."""

    def __init__(self, cfg, vtab, symbols):
        if not cfg.legal():
            raise ValueError("illegal configuration: " + ", ".join(cfg.problems()))
        if len(symbols) != cfg.l:
            raise ValueError(f"expected {cfg.l} intermediate symbols, got {len(symbols)}")
        if len(vtab) != 4 or any(len(table) != 256 for table in vtab):
            raise ValueError("V tables are 4 x 256 words")
        self.cfg = cfg
        self.vtab = vtab
        self.symbols = [[word & WORD_MASK for word in symbol] for symbol in symbols]

    def tuple(self, esi):
        return make_tuple(self.cfg, esi, self.vtab)

    def neighbors(self, esi):
        return neighbors(self.tuple(esi), self.cfg)

    def repair(self, esi):
        if not 0 <= esi < (1 << 24):
            raise ValueError("ESI is 24 bits")
        return encode(self.neighbors(esi), self.symbols)


# Buffer order (release 1.1)

FREE = 0
LOADING = 1
LOADED = 2


class BufferOrder:
    """The two buffers as STATUS shows them, and the order error of bit 21."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.state = [FREE, FREE]
        self.ended = [False, False]
        self.next_buffer = 0
        self.order_error = False

    def begin_load(self):
        buffer = self.next_buffer
        if self.state[buffer] == LOADED:
            raise ValueError(f"buffer {buffer} still holds a block")
        self.state[buffer] = LOADING
        return buffer

    def finish_load(self):
        buffer = self.begin_load()
        self.state[buffer] = LOADED
        self.next_buffer = 1 - buffer
        return buffer

    def end(self, buffer):
        """The block's last or release request leaves the head of the queue."""
        if self.state[buffer] != LOADED or self.ended[buffer]:
            raise ValueError(f"buffer {buffer} holds no block to end")

        # The other buffer holds the older block when it is loaded and the next load goes there
        other = 1 - buffer
        if self.state[other] == LOADED and not self.ended[other] and self.next_buffer == other:
            self.order_error = True
        self.ended[buffer] = True

    def free(self, buffer):
        if not self.ended[buffer]:
            raise ValueError(f"buffer {buffer} is not ended")
        self.state[buffer] = FREE
        self.ended[buffer] = False

    def status(self):
        """STATUS bits 0 to 8 without the committed flags, and bit 21."""
        return (self.state[0] | self.ended[0] << 3 | self.state[1] << 4 | self.ended[1] << 7
                | self.next_buffer << 8 | self.order_error << 21)


# Output stall flag (release 1.4)

class StallFlag:
    """STATUS bit 22, edge by edge on clk."""

    def __init__(self):
        self.reset()

    def reset(self):
        """rst_n, through the main domain's own synchronized reset."""
        self.flag = False

    def reg_reset(self):
        """reg_rst_n alone leaves the flag."""

    def edge(self, stall, sample=False):
        """One clk edge, with a repair word offered and not taken, and with a STATUS read sampling.

        Returns the flag as it stood before the edge, which is what a sampling read shows. A
        stall at the sampling edge sets the flag again.
        """
        before = self.flag
        self.flag = stall or (self.flag and not sample)
        return before

    def status(self):
        """STATUS bit 22 as the flag stands."""
        return self.flag << 22


class StallReadRule:
    """The values of bit 22 that a STATUS read may show, judged from the stalls at the ports.

    Times are any increasing numbers. A read counts stalls from its reference point, the
    latest of the end of the previous read that ended without reg_err, the end of a reg_rst_n
    pulse that cut a STATUS read short since then, and the end of the last rst_n pulse, with
    power-up as one at time 0. Where the previous read showed 0, its start stands for its end.
    """

    def __init__(self):
        self.stalls = []
        self.rst_end = 0
        self.cut_end = 0
        self.previous = None

    def stall(self, time):
        self.stalls.append(time)

    def reset_ended(self, time):
        self.rst_end = time

    def cut_ended(self, time):
        """End of a reg_rst_n pulse that cut a STATUS read short."""
        self.cut_end = time

    def allowed(self, start, end):
        set_from = max(self.rst_end, self.cut_end)
        clear_from = self.rst_end
        if self.previous is not None:
            previous_start, previous_end, shown = self.previous
            set_from = max(set_from, previous_end if shown else previous_start)
            clear_from = max(clear_from, previous_start)
        if any(set_from < time < start for time in self.stalls):
            return {1}
        if not any(clear_from <= time <= end for time in self.stalls):
            return {0}
        return {0, 1}

    def read(self, start, end, shown):
        """A STATUS read that ended without reg_err. Returns whether the rule allows what it showed."""
        allowed = shown in self.allowed(start, end)
        self.previous = (start, end, shown)
        return allowed
