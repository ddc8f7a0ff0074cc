# ============================================================================
# evl_model.py  Reference model of the verify loop
# ============================================================================
"""Reference model of Arbroath-EVL (doc/interface.rst, doc/plan.rst section 4).

Standard library only.  The model takes the beats of the two input streams,
splits them into blocks as the core does, checks every block, encodes the
passing ones into a Zstandard compressed block (RFC 8878), decodes that block
again like the verify group, and gives the status words in order.

Beats are tuples:
  sequence stream  (tdata:int, tlast:int)
  literal stream   (tdata:int, tkeep:int, tlast:int)

Encoder choices that fix the output bytes (the format allows others):
  * Huffman literals: always 4 streams; streams 1 to 3 hold (n + 3) // 4
    literals each, stream 4 the rest; each stream is written from its last
    literal to its first, then the end mark 1, then zero bits to the byte.
  * Every FSE encoder (sequences and Huffman weights) starts, for the last
    symbol it codes, in that symbol's first state: the lowest table position
    holding the symbol (the state zstd's FSE_initCState2 picks).
  * FSE table descriptions use the short form whenever the value allows it,
    zero runs are coded with the repeat flags, and nothing is written after
    the count that completes the table (canonical; RFC 8878 4.1.1).

Readings of the interface where it is silent (to be written into it):
  * Reason 3 also covers: no weight equal to 1 (zstd rejects such a table),
    and FSE-compressed form with h below 2 (only one weight would be coded).
  * Reason 9 also covers a weight value, among the coded weights of symbols
    0..h-1, whose weight-table count is 0; a literal above h has weight 0.
  * Reason 4: a -1 takes one cell (the sum is of |count|); slots beyond a
    table's symbols and weight nibbles above h are ignored; the LL, ML and
    OF tables are not checked when the sequence count is 0.
  * Checks 3, 4 and 9 use only tables received in full; checks 7 to 9 use
    the sequence beats received (at most s); literals past n are ignored.
  * A flagged block after a failure in its frame is OFFSET_FAIL whatever
    its own outcome (REJECT and OVERFLOW included), low bits 0.
  * INJECT is taken by the next block whose fill outcome is PASS.
  * OVERFLOW blocks still get full piece lengths and rows in the figures.
"""

import zlib

# ---------------------------------------------------------------------------
# Constants
# ---------------------------------------------------------------------------

OUT_PASS, OUT_FAIL, OUT_OVERFLOW, OUT_REJECT, OUT_OFFSET_FAIL = 0, 1, 2, 3, 4
OUTCOME_NAMES = {0: "PASS", 1: "FAIL", 2: "OVERFLOW", 3: "REJECT", 4: "OFFSET_FAIL"}

ROWS = 256
ROW_BYTES = 32
ROW_STREAMS = 6
MAX_LITS = 8191
MAX_SEQS = 4095
BLOCK_MAX_CONTENT = 1 << 17     # Zstandard Block_Maximum_Size (128 KiB)

LL_BASE = list(range(16)) + [16, 18, 20, 22, 24, 28, 32, 40, 48, 64, 128, 256,
                             512, 1024, 2048, 4096, 8192, 16384, 32768, 65536]
LL_BITS = [0] * 16 + [1, 1, 1, 1, 2, 2, 3, 3, 4, 6, 7, 8, 9, 10, 11, 12, 13,
                      14, 15, 16]
ML_BASE = list(range(3, 35)) + [35, 37, 39, 41, 43, 47, 51, 59, 67, 83, 99,
                                131, 259, 515, 1027, 2051, 4099, 8195, 16387,
                                32771, 65539]
ML_BITS = [0] * 32 + [1, 1, 1, 1, 2, 2, 3, 3, 4, 4, 5, 7, 8, 9, 10, 11, 12,
                      13, 14, 15, 16]
assert len(LL_BASE) == len(LL_BITS) == 36
assert len(ML_BASE) == len(ML_BITS) == 53

# (name, symbols, beats) of the normalized-count tables, in packet order
COUNT_TABLES = (("ll", 36, 5), ("ml", 53, 7), ("of", 32, 4), ("wt", 12, 2))


def highbit(x):
    return x.bit_length() - 1


def _code_of(value, base, bits):
    for c in range(len(base) - 1, -1, -1):
        if value >= base[c]:
            return c
    raise ValueError(value)


def ll_code(v):
    return _code_of(v, LL_BASE, LL_BITS)


def ml_code(v):
    if v < 3:
        raise ValueError("match length below 3")
    return _code_of(v, ML_BASE, ML_BITS)


def of_code(v):
    if v < 1:
        raise ValueError("offset value 0")
    return highbit(v)


def crc32(data):
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF


# ---------------------------------------------------------------------------
# Bit streams
# ---------------------------------------------------------------------------

class BitWriter:
    """Little-endian bit packer: the first bit added is bit 0 of byte 0."""

    def __init__(self):
        self.acc = 0
        self.n = 0

    def add(self, value, nbits):
        if nbits:
            assert 0 <= value < (1 << nbits), (value, nbits)
            self.acc |= value << self.n
            self.n += nbits

    def forward_bytes(self):
        """Bytes of a forward stream (zero padded to a byte)."""
        return self.acc.to_bytes((self.n + 7) // 8, "little")

    def close(self):
        """Backward stream: end mark 1, zero padding to a byte."""
        self.add(1, 1)
        return self.forward_bytes()


class BackReader:
    """Reader of a backward bit stream (RFC 8878 4.1): starts after the end
    mark in the last byte, reads towards bit 0 of byte 0.  Reading past the
    start gives zero bits and sets ``overflow``."""

    def __init__(self, data):
        data = bytes(data)
        if not data or data[-1] == 0:
            raise DecodeError("bit stream has no end mark")
        self.value = int.from_bytes(data, "little")
        self.pos = len(data) * 8 - 8 + highbit(data[-1])   # bits left
        self.overflow = False

    def read(self, nbits):
        if nbits == 0:
            return 0
        if self.pos >= nbits:
            self.pos -= nbits
            return (self.value >> self.pos) & ((1 << nbits) - 1)
        # past the start: missing low bits are zero
        have = max(self.pos, 0)
        v = self.value & ((1 << have) - 1)
        v <<= nbits - have
        self.pos -= nbits
        self.overflow = True
        return v

    def peek(self, nbits):
        save = (self.pos, self.overflow)
        v = self.read(nbits)
        self.pos, self.overflow = save
        return v

    @property
    def left(self):
        return self.pos


class DecodeError(Exception):
    pass


# ---------------------------------------------------------------------------
# Huffman code (RFC 8878 4.2.1.3)
# ---------------------------------------------------------------------------

def huffman_codes(weights):
    """weights: list of weights of symbols 0..h (all of them).
    Returns (L, {symbol: (code, length)}).  Codes are assigned as the
    reference decoder derives them: by increasing weight, then increasing
    symbol, each symbol taking 2^(w-1) consecutive cells of a 2^L table."""
    total = sum(1 << (w - 1) for w in weights if w > 0)
    L = highbit(total)
    assert total == 1 << L
    nxt = 0
    codes = {}
    for w in range(1, 16):
        for s, ws in enumerate(weights):
            if ws == w:
                codes[s] = (nxt >> (w - 1), L + 1 - w)
                nxt += 1 << (w - 1)
    assert nxt == total
    return L, codes


def huffman_decode_table(weights):
    L, codes = huffman_codes(weights)
    table = [None] * (1 << L)
    for s, (code, ln) in codes.items():
        start = code << (L - ln)
        for i in range(1 << (L - ln)):
            table[start + i] = (s, ln)
    return L, table


def split_streams(n):
    seg = (n + 3) // 4
    bounds = [0, seg, 2 * seg, 3 * seg, n]
    return [(bounds[i], bounds[i + 1]) for i in range(4)]


def huffman_encode_stream(lits, codes):
    bw = BitWriter()
    for b in reversed(lits):          # last literal first
        code, ln = codes[b]
        bw.add(code, ln)
    return bw.close()


# ---------------------------------------------------------------------------
# FSE (RFC 8878 4.1)
# ---------------------------------------------------------------------------

class FseTable:
    """Decoding table and encoder of one FSE distribution."""

    def __init__(self, counts, al):
        size = 1 << al
        self.al = al
        self.size = size
        sym = [None] * size
        high = size - 1
        for s, c in enumerate(counts):
            if c == -1:
                sym[high] = s
                high -= 1
        step = (size >> 1) + (size >> 3) + 3
        mask = size - 1
        pos = 0
        for s, c in enumerate(counts):
            for _ in range(max(c, 0)):
                sym[pos] = s
                pos = (pos + step) & mask
                while pos > high:
                    pos = (pos + step) & mask
        assert pos == 0, "bad distribution"
        nxt = {s: (1 if c == -1 else c) for s, c in enumerate(counts) if c}
        self.sym = sym
        self.nb = [0] * size
        self.base = [0] * size
        self.states = {s: [] for s in nxt}      # positions, increasing
        for u in range(size):
            s = sym[u]
            x = nxt[s]
            nxt[s] += 1
            nb = al - highbit(x)
            self.nb[u] = nb
            self.base[u] = (x << nb) - size
            self.states[s].append(u)
        # encoder: for symbol s and next state S, the state u of s whose
        # range [base, base + 2^nb) holds S
        self.enc = {}
        for s, lst in self.states.items():
            m = [None] * size
            for u in lst:
                for v in range(self.base[u], self.base[u] + (1 << self.nb[u])):
                    m[v] = u
            assert None not in m
            self.enc[s] = m

    def init_state(self, s):
        return self.states[s][0]

    def encode(self, state, s):
        """Returns (bits, nbits, new_state)."""
        u = self.enc[s][state]
        return state - self.base[u], self.nb[u], u


def fse_write_ncount(counts, al):
    """FSE table description (RFC 8878 4.1.1), canonical form."""
    bw = BitWriter()
    bw.add(al - 5, 4)
    size = 1 << al
    remaining = size + 1
    threshold = size
    nbits = al + 1
    s = 0
    nsym = len(counts)
    prev0 = False
    while remaining > 1 and s < nsym:
        if prev0:
            start = s
            while s < nsym and counts[s] == 0:
                s += 1
            assert s < nsym, "distribution ends in zeros"
            run = s - start
            while run >= 3:
                bw.add(3, 2)
                run -= 3
            bw.add(run, 2)
        c = counts[s]
        s += 1
        mx = (2 * threshold - 1) - remaining
        remaining -= abs(c)
        v = c + 1
        if v >= threshold:
            v += mx
        if v < mx:
            bw.add(v, nbits - 1)
        else:
            bw.add(v, nbits)
        prev0 = (c == 0)
        assert remaining >= 1, "distribution too large"
        while remaining < threshold:
            nbits -= 1
            threshold >>= 1
    assert remaining == 1, "distribution does not fill the table"
    return bw.forward_bytes()


def fse_read_ncount(data, nsym, max_al):
    """Parse an FSE table description.  Returns (counts, al, bytes used)."""
    val = int.from_bytes(bytes(data), "little")
    total_bits = len(data) * 8
    pos = 0

    def get(n):
        nonlocal pos
        if pos + n > total_bits:
            raise DecodeError("table description truncated")
        v = (val >> pos) & ((1 << n) - 1)
        return v

    al = get(4) + 5
    pos += 4
    if al > max_al:
        raise DecodeError("accuracy too large")
    size = 1 << al
    remaining = size + 1
    threshold = size
    nbits = al + 1
    counts = []
    prev0 = False
    while remaining > 1:
        if prev0:
            while True:
                r = get(2)
                pos += 2
                counts.extend([0] * r)
                if r != 3:
                    break
        if len(counts) >= nsym:
            raise DecodeError("too many symbols")
        mx = (2 * threshold - 1) - remaining
        low = get(nbits - 1) if nbits > 1 else 0
        if low < mx:
            v = low
            pos += nbits - 1
        else:
            v = get(nbits)
            pos += nbits
            if v >= threshold:
                v -= mx
        c = v - 1
        remaining -= abs(c)
        if remaining < 1:
            raise DecodeError("counts exceed the table")
        counts.append(c)
        prev0 = (c == 0)
        while remaining < threshold:
            nbits -= 1
            threshold >>= 1
    if len(counts) > nsym:
        raise DecodeError("too many symbols")
    counts += [0] * (nsym - len(counts))
    return counts, al, (pos + 7) // 8


def fse_encode_weights(wts, counts, al):
    """FSE-compressed Huffman weights (RFC 8878 4.2.1.2): description then
    the bit stream of two interleaved states.  wts: weights of symbols
    0..h-1, at least 2 of them."""
    n = len(wts)
    assert n >= 2
    t = FseTable(counts, al)
    bw = BitWriter()
    st = [None, None]
    st[(n - 1) % 2] = t.init_state(wts[n - 1])
    st[(n - 2) % 2] = t.init_state(wts[n - 2])
    for i in range(n - 3, -1, -1):
        k = i % 2
        bits, nb, st[k] = t.encode(st[k], wts[i])
        bw.add(bits, nb)
    bw.add(st[1], al)
    bw.add(st[0], al)
    return fse_write_ncount(counts, al) + bw.close()


def fse_decode_weights(data):
    counts, al, used = fse_read_ncount(data, 12, 6)
    t = FseTable(counts, al)
    br = BackReader(data[used:])
    s1 = br.read(al)
    s2 = br.read(al)
    if br.overflow:
        raise DecodeError("weight stream too short")
    out = []
    while True:
        out.append(t.sym[s1])
        s1 = t.base[s1] + br.read(t.nb[s1])
        if br.overflow:
            out.append(t.sym[s2])
            break
        out.append(t.sym[s2])
        s2 = t.base[s2] + br.read(t.nb[s2])
        if br.overflow:
            out.append(t.sym[s1])
            break
        if len(out) > 255:
            raise DecodeError("too many weights")
    if len(out) > 255:
        raise DecodeError("too many weights")
    return out


# ---------------------------------------------------------------------------
# Sequences section
# ---------------------------------------------------------------------------

def seq_count_bytes(s):
    if s < 128:
        return bytes([s])
    if s < 0x7F00:
        return bytes([(s >> 8) + 128, s & 0xFF])
    return bytes([0xFF, (s - 0x7F00) & 0xFF, (s - 0x7F00) >> 8])


def encode_sequences(seqs, ll_counts, ll_al, ml_counts, ml_al, of_counts, of_al=5):
    """seqs: list of (literal length, match length, offset value)."""
    s = len(seqs)
    if s == 0:
        return b"\x00"
    tll = FseTable(ll_counts, ll_al)
    tml = FseTable(ml_counts, ml_al)
    tof = FseTable(of_counts, of_al)
    codes = [(ll_code(ll), ml_code(ml), of_code(ov)) for ll, ml, ov in seqs]
    bw = BitWriter()

    def extras(i):
        ll, ml, ov = seqs[i]
        lc, mc, oc = codes[i]
        bw.add(ll - LL_BASE[lc], LL_BITS[lc])
        bw.add(ml - ML_BASE[mc], ML_BITS[mc])
        bw.add(ov - (1 << oc), oc)

    lc, mc, oc = codes[-1]
    sll = tll.init_state(lc)
    sml = tml.init_state(mc)
    sof = tof.init_state(oc)
    extras(s - 1)
    for i in range(s - 2, -1, -1):
        lc, mc, oc = codes[i]
        bits, nb, sof = tof.encode(sof, oc)
        bw.add(bits, nb)
        bits, nb, sml = tml.encode(sml, mc)
        bw.add(bits, nb)
        bits, nb, sll = tll.encode(sll, lc)
        bw.add(bits, nb)
        extras(i)
    bw.add(sml, ml_al)
    bw.add(sof, of_al)
    bw.add(sll, ll_al)
    out = bytearray(seq_count_bytes(s))
    out.append(0xA8)                     # FSE_Compressed_Mode x3
    out += fse_write_ncount(ll_counts, ll_al)
    out += fse_write_ncount(of_counts, of_al)
    out += fse_write_ncount(ml_counts, ml_al)
    out += bw.close()
    return bytes(out)


def decode_sequences(data):
    """Parse a sequences section that must fill ``data`` exactly.
    Returns the list of (literal length, match length, offset value)."""
    if not data:
        raise DecodeError("empty sequences section")
    b0 = data[0]
    if b0 == 0:
        if len(data) != 1:
            raise DecodeError("bytes after an empty sequences section")
        return []
    if b0 < 128:
        s, p = b0, 1
    elif b0 < 255:
        s, p = ((b0 - 128) << 8) + data[1], 2
    else:
        s, p = data[1] + (data[2] << 8) + 0x7F00, 3
    modes = data[p]
    p += 1
    if modes != 0xA8:
        raise DecodeError("sequence modes byte 0x%02x is not 0xA8" % modes)
    llc, llal, u = fse_read_ncount(data[p:], 36, 9)
    p += u
    ofc, ofal, u = fse_read_ncount(data[p:], 32, 8)
    p += u
    mlc, mlal, u = fse_read_ncount(data[p:], 53, 9)
    p += u
    tll, tof, tml = FseTable(llc, llal), FseTable(ofc, ofal), FseTable(mlc, mlal)
    br = BackReader(data[p:])
    sll = br.read(llal)
    sof = br.read(ofal)
    sml = br.read(mlal)
    out = []
    for i in range(s):
        lc, oc, mc = tll.sym[sll], tof.sym[sof], tml.sym[sml]
        if lc > 35 or mc > 52 or oc > 31:
            raise DecodeError("code out of range")
        ov = (1 << oc) + br.read(oc)
        ml = ML_BASE[mc] + br.read(ML_BITS[mc])
        ll = LL_BASE[lc] + br.read(LL_BITS[lc])
        out.append((ll, ml, ov))
        if i != s - 1:
            sll = tll.base[sll] + br.read(tll.nb[sll])
            sml = tml.base[sml] + br.read(tml.nb[sml])
            sof = tof.base[sof] + br.read(tof.nb[sof])
        if br.overflow:
            raise DecodeError("sequence bit stream overrun")
    if br.left != 0:
        raise DecodeError("sequence bit stream not consumed exactly (%d bits left)" % br.left)
    return out


# ---------------------------------------------------------------------------
# Block checks and encoding
# ---------------------------------------------------------------------------

def rows(nbytes):
    return (nbytes + ROW_BYTES - 1) // ROW_BYTES


def weight_rule_ok(weights, h, tree_form):
    """Rule of reject reason 3.  weights: symbols 0..h."""
    if any(w > 11 for w in weights):
        return False
    nz = [w for w in weights if w > 0]
    if len(nz) < 2:
        return False
    if weights[h] == 0:
        return False
    total = sum(1 << (w - 1) for w in nz)
    if total & (total - 1):
        return False
    L = highbit(total)
    if L > 11:                       # longest code is L bits (weight 1)
        return False
    if 1 not in nz:                  # choice: longest code must be L bits
        return False
    if tree_form == 0 and h > 128:
        return False
    if tree_form == 1 and h < 2:     # choice: FSE form needs 2 coded weights
        return False
    return True


def count_table_ok(counts, al, nsym, is_weight_table=False):
    """Rule of reject reason 4 for one table (slots beyond nsym ignored)."""
    cs = counts[:nsym]
    if any(c < -1 or c > 64 for c in cs):
        return False
    if sum(abs(c) for c in cs) != (1 << al):
        return False
    if is_weight_table and any(c == (1 << al) for c in cs):
        return False
    return True


class Block:
    """Everything the model knows about one block (or one unknown packet)."""

    def __init__(self):
        self.kind = "block"       # or "unknown"
        self.seq_beats = []
        self.lit_beats = []
        self.tag = 0
        self.last = 0
        self.repeat = 0
        self.tree_form = 0
        self.ll_al = 5
        self.ml_al = 5
        self.wt_al = 5
        self.h = 0
        self.n = 0
        self.s = 0
        self.weights = None       # symbols 0..h
        self.counts = {}          # name -> list (None if not received)
        self.seqs = []            # received sequences
        self.lits = b""           # received literals, block order
        self.outcome = None
        self.reason = 0
        self.reasons = []
        self.pieces = None
        self.figures = None
        self.output = b""
        self.malformed = False


def parse_descriptor(d):
    return dict(
        ptype=(d >> 60) & 0xF,
        tag=(d >> 52) & 0xFF,
        last=(d >> 51) & 1,
        repeat=(d >> 50) & 1,
        tree_form=(d >> 49) & 1,
        ll_al=6 if (d >> 48) & 1 else 5,
        ml_al=6 if (d >> 47) & 1 else 5,
        wt_al=6 if (d >> 46) & 1 else 5,
        h=(d >> 38) & 0xFF,
        n=(d >> 25) & 0x1FFF,
        s=(d >> 13) & 0xFFF,
    )


def expected_seq_beats(h, tree_form, s):
    return 1 + (h // 16 + 1) + (18 if tree_form else 16) + s


def evaluate_block(blk):
    """Fill in the checks of a parsed block packet (and its literal packet),
    then encode and verify it.  blk.seq_beats / blk.lit_beats are set."""
    beats = [d for d, _ in blk.seq_beats]
    f = parse_descriptor(beats[0])
    for k, v in f.items():
        if k != "ptype":
            setattr(blk, k, v)
    h, n, s = blk.h, blk.n, blk.s
    reasons = set()
    nw = h // 16 + 1
    nc = 18 if blk.tree_form else 16
    exp = expected_seq_beats(h, blk.tree_form, s)
    if len(beats) != exp:
        reasons.add(5)
    if n < 16:
        reasons.add(2)
    # weights
    if len(beats) >= 1 + nw:
        ws = []
        for j in range(nw):
            for k in range(16):
                ws.append((beats[1 + j] >> (4 * k)) & 0xF)
        blk.weights = ws[:h + 1]
        if not weight_rule_ok(blk.weights, h, blk.tree_form):
            reasons.add(3)
    # counts
    p = 1 + nw
    tables_ok = True
    for name, nsym, nb in COUNT_TABLES:
        if name == "wt" and not blk.tree_form:
            continue
        if len(beats) >= p + nb:
            vals = []
            for j in range(nb):
                for k in range(8):
                    b = (beats[p + j] >> (8 * k)) & 0xFF
                    vals.append(b - 256 if b >= 128 else b)
            blk.counts[name] = vals[:nsym]
        else:
            blk.counts[name] = None
            tables_ok = False
        p += nb
    al = {"ll": blk.ll_al, "ml": blk.ml_al, "of": 5, "wt": blk.wt_al}
    for name, nsym, nb in COUNT_TABLES:
        c = blk.counts.get(name)
        if c is None:
            continue
        if name in ("ll", "ml", "of") and s == 0:
            continue                     # choice: unused tables unchecked
        if not count_table_ok(c, al[name], nsym, name == "wt"):
            reasons.add(4)
    # sequences received (beats after the tables, up to s of them)
    seq_beats = beats[p:p + s] if len(beats) > p else []
    blk.seqs = [((d >> 47) & 0x1FFFF, (d >> 30) & 0x1FFFF, d & 0x3FFFFFFF)
                for d in seq_beats]
    blk.seqs.reverse()                   # arrival is last first
    # literal packet
    lits = bytearray()
    lit_ok = True
    if n > 0:
        lb = blk.lit_beats
        for j, (d, keep, last) in enumerate(lb):
            is_last = (j == len(lb) - 1)
            if not is_last and keep != 0xF:
                lit_ok = False
            if is_last and keep not in (0x1, 0x3, 0x7, 0xF):
                lit_ok = False
            for k in range(4):
                if (keep >> k) & 1:
                    lits.append((d >> (8 * k)) & 0xFF)
        if len(lits) != n:
            lit_ok = False
        if not lit_ok:
            reasons.add(6)
        lits = lits[:n]
        lits.reverse()                   # arrival is last first
    blk.lits = bytes(lits)
    # sequence rules
    if sum(ll for ll, _, _ in blk.seqs) > n:
        reasons.add(7)
    if n + sum(ml for _, ml, _ in blk.seqs) > BLOCK_MAX_CONTENT:
        reasons.add(7)
    if any(ml < 3 or ov == 0 for _, ml, ov in blk.seqs):
        reasons.add(8)
    # codes present in the tables
    if blk.weights is not None:
        w = blk.weights
        if any(b > h or w[b] == 0 for b in blk.lits):
            reasons.add(9)
        if blk.tree_form and blk.counts.get("wt") is not None:
            wc = blk.counts["wt"]
            if any(x <= 11 and wc[x] == 0 for x in w[:h]):
                reasons.add(9)
    if tables_ok and s > 0:
        for ll, ml, ov in blk.seqs:
            if ml < 3 or ov == 0:
                continue
            if (blk.counts["ll"][ll_code(ll)] == 0 or
                    blk.counts["ml"][ml_code(ml)] == 0 or
                    blk.counts["of"][of_code(ov)] == 0):
                reasons.add(9)
                break
    # tree description size (only meaningful with valid tables)
    tree = None
    if not reasons & {3, 4, 9} and blk.weights is not None and 5 not in reasons:
        tree = encode_tree(blk)
        if blk.tree_form and len(tree) - 1 > 127:
            reasons.add(10)
    blk.reasons = sorted(reasons)
    if reasons:
        blk.outcome = OUT_REJECT
        blk.reason = min(reasons)
        return blk
    encode_block(blk, tree)
    return blk


def encode_tree(blk):
    h = blk.h
    w = blk.weights
    if blk.tree_form == 0:
        body = bytearray()
        for i in range(0, h, 2):
            hi = w[i]
            lo = w[i + 1] if i + 1 < h else 0
            body.append((hi << 4) | lo)
        return bytes([127 + h]) + bytes(body)
    comp = fse_encode_weights(w[:h], blk.counts["wt"][:12], blk.wt_al)
    return bytes([len(comp) & 0xFF]) + comp


def encode_block(blk, tree):
    n, s = blk.n, blk.s
    L, codes = huffman_codes(blk.weights)
    streams = [huffman_encode_stream(blk.lits[a:b], codes)
               for a, b in split_streams(n)]
    seqsec = encode_sequences(blk.seqs, blk.counts["ll"], blk.ll_al,
                              blk.counts["ml"], blk.ml_al, blk.counts["of"])
    jump = b"".join(len(x).to_bytes(2, "little") for x in streams[:3])
    csize = len(tree) + 6 + sum(len(x) for x in streams)
    lh = (2 | (2 << 2) | ((n & 0xF) << 4) | ((n >> 4) << 8) |
          (csize << 18))
    lit_hdr = lh.to_bytes(4, "little")
    body_len = 4 + csize + len(seqsec)
    bh = blk.last | (2 << 1) | (body_len << 3)
    blk_hdr = bh.to_bytes(3, "little")
    srows = [rows(len(x)) for x in streams]
    # region layout: streams 4,3,2,1 from row 6 upward
    start = {}
    r = ROW_STREAMS
    for k in (3, 2, 1, 0):
        start[k] = r
        r += srows[k]
    seq_rows = rows(len(seqsec))
    overflow = ROW_STREAMS + sum(srows) + seq_rows > ROWS
    blk.pieces = dict(header=blk_hdr + lit_hdr, tree=tree, jump=jump,
                      streams=streams, seq=seqsec)
    blk.figures = dict(
        tree_bytes=len(tree),
        stream_row=[start[k] for k in range(4)],
        stream_bytes=[len(x) for x in streams],
        seq_bytes=len(seqsec),
        seq_row_first=ROWS - seq_rows,
        lit_count=n,
        lit_crc=crc32(blk.lits),
        seq_count=s,
        ml_total=sum(ml for _, ml, _ in blk.seqs),
    )
    if overflow:
        blk.outcome = OUT_OVERFLOW
        return blk
    blk.output = blk_hdr + lit_hdr + tree + jump + b"".join(streams) + seqsec
    # verify as the hardware does
    dec = decode_block(blk.output)
    ok = (dec["lit_count"] == n and dec["lit_crc"] == blk.figures["lit_crc"]
          and dec["seq_count"] == s and dec["ml_total"] == blk.figures["ml_total"]
          and dec["tree_bytes"] == len(tree)
          and dec["stream_bytes"] == blk.figures["stream_bytes"]
          and dec["seq_bytes"] == len(seqsec))
    if not ok:
        raise AssertionError("model encoder/decoder disagree on tag %d" % blk.tag)
    blk.outcome = OUT_PASS
    return blk


# ---------------------------------------------------------------------------
# Block decoder (the verify group's job)
# ---------------------------------------------------------------------------

def decode_tree(data):
    """Returns (weights of symbols 0..h, bytes used)."""
    hb = data[0]
    if hb >= 128:
        nsym = hb - 127
        nbytes = (nsym + 1) // 2
        body = data[1:1 + nbytes]
        if len(body) != nbytes:
            raise DecodeError("tree truncated")
        w = []
        for i in range(nsym):
            b = body[i // 2]
            w.append(b >> 4 if i % 2 == 0 else b & 0xF)
        used = 1 + nbytes
    else:
        if hb == 0 or 1 + hb > len(data):
            raise DecodeError("bad FSE tree size")
        w = fse_decode_weights(data[1:1 + hb])
        used = 1 + hb
    if any(x > 11 for x in w):
        raise DecodeError("weight above 11")
    total = sum(1 << (x - 1) for x in w if x)
    if total == 0:
        raise DecodeError("no weights")
    L = highbit(total) + 1
    rest = (1 << L) - total
    if rest & (rest - 1):
        raise DecodeError("weights do not complete to a power of two")
    w.append(highbit(rest) + 1)
    if L > 11:
        raise DecodeError("code longer than 11 bits")
    if sum(1 for x in w if x == 1) < 2:
        raise DecodeError("fewer than two weights of 1")
    return w, used


def decode_literals(data):
    """Parse a Compressed_Literals_Block with Size_Format 10.
    Returns (literals, info, bytes used)."""
    v = int.from_bytes(data[:4], "little")
    if v & 3 != 2 or (v >> 2) & 3 != 2:
        raise DecodeError("literals section is not compressed 4-stream 14-bit")
    regen = (v >> 4) & 0x3FFF
    csize = (v >> 18) & 0x3FFF
    body = data[4:4 + csize]
    if len(body) != csize:
        raise DecodeError("literals section truncated")
    w, tsize = decode_tree(body)
    L, table = huffman_decode_table(w)
    jt = body[tsize:tsize + 6]
    sz = [int.from_bytes(jt[i:i + 2], "little") for i in (0, 2, 4)]
    total = csize - tsize - 6
    sz.append(total - sum(sz))
    if sz[3] < 1:
        raise DecodeError("jump table sizes exceed the section")
    p = tsize + 6
    out = bytearray()
    for k, (a, b) in enumerate(split_streams(regen)):
        br = BackReader(body[p:p + sz[k]])
        p += sz[k]
        for _ in range(b - a):
            sym, ln = table[br.peek(L)]
            br.read(ln)
            out.append(sym)
        if br.overflow or br.left != 0:
            raise DecodeError("Huffman stream %d not consumed exactly" % (k + 1))
    return bytes(out), dict(tree_bytes=tsize, stream_bytes=sz), 4 + csize


def decode_block(data):
    """Decode one compressed block; returns the four figures plus sizes."""
    bh = int.from_bytes(data[:3], "little")
    if (bh >> 1) & 3 != 2:
        raise DecodeError("not a compressed block")
    size = bh >> 3
    if len(data) != 3 + size:
        raise DecodeError("block size %d does not match %d bytes" % (size, len(data) - 3))
    lits, info, used = decode_literals(data[3:])
    seqs = decode_sequences(data[3 + used:])
    return dict(last=bh & 1, lit_count=len(lits), lit_crc=crc32(lits),
                seq_count=len(seqs), ml_total=sum(m for _, m, _ in seqs),
                tree_bytes=info["tree_bytes"], stream_bytes=info["stream_bytes"],
                seq_bytes=len(data) - 3 - used, literals=lits, seqs=seqs)


def execute_sequences(lits, seqs, history, rep):
    """Zstandard sequence execution (RFC 8878 3.1.1.4).  history: bytes
    produced before this block in the frame; rep: repeat offsets [r1,r2,r3]
    (updated in place).  Returns the block's decompressed bytes."""
    out = bytearray(history)
    start = len(out)
    p = 0
    for ll, ml, ov in seqs:
        out += lits[p:p + ll]
        p += ll
        if ov > 3:
            off = ov - 3
            rep[:] = [off, rep[0], rep[1]]
        else:
            idx = ov - 1 + (1 if ll == 0 else 0)
            if idx == 0:
                off = rep[0]
            elif idx == 1:
                off = rep[1]
                rep[:] = [off, rep[0], rep[2]]
            elif idx == 2:
                off = rep[2]
                rep[:] = [off, rep[0], rep[1]]
            else:
                off = rep[0] - 1
                rep[:] = [off, rep[0], rep[1]]
        if off < 1 or off > len(out):
            raise DecodeError("offset %d beyond history" % off)
        for _ in range(ml):
            out.append(out[-off])
    out += lits[p:]
    return bytes(out[start:])


# ---------------------------------------------------------------------------
# Streams to blocks, status words
# ---------------------------------------------------------------------------

def status_word(outcome, tag, low):
    return (1 << 28) | (outcome << 24) | ((tag & 0xFF) << 16) | (low & 0xFFFF)


def split_packets(beats):
    pk, cur = [], []
    for b in beats:
        cur.append(b)
        if b[-1]:
            pk.append(cur)
            cur = []
    if cur:
        pk.append(cur)       # unterminated (only at the end of a vector)
    return pk


def run_stream(seq_beats, lit_beats, inject=()):
    """Run the model over whole streams.  Configuration packets are skipped
    (they belong to the bench).  inject: indices (in block order, counting
    only type-B blocks that reach verification) where INJECT is applied.
    Returns the list of Blocks with .status set, in report order."""
    lit_pk = split_packets(lit_beats)
    li = 0
    blocks = []
    for pk in split_packets(seq_beats):
        ptype = (pk[0][0] >> 60) & 0xF
        if ptype == 0xC:
            continue
        blk = Block()
        blk.seq_beats = pk
        if ptype != 0xB:
            blk.kind = "unknown"
            blk.outcome = OUT_REJECT
            blk.reason = 1
            blk.reasons = [1]
            blk.malformed = True
            blocks.append(blk)
            continue
        n = (pk[0][0] >> 25) & 0x1FFF
        if n > 0:
            blk.lit_beats = lit_pk[li] if li < len(lit_pk) else []
            li += 1
        evaluate_block(blk)
        blocks.append(blk)
    apply_frame_rules(blocks, inject)
    return blocks


def apply_frame_rules(blocks, inject=()):
    failed = False
    verified = 0
    for blk in blocks:
        if blk.kind == "unknown":
            blk.final = OUT_REJECT
            blk.status = status_word(OUT_REJECT, 0, 1)
            continue
        out = blk.outcome
        if out == OUT_PASS:
            if verified in inject:
                out = OUT_FAIL
            verified += 1
        if failed and blk.repeat:
            out = OUT_OFFSET_FAIL
        if out != OUT_PASS:
            failed = True
        if blk.last:
            failed = False
        blk.final = out
        low = len(blk.output) if out == OUT_PASS else (blk.reason if out == OUT_REJECT else 0)
        blk.status = status_word(out, blk.tag, low)


def output_beats(data):
    """Output packet beats: (tdata, tkeep, tlast)."""
    beats = []
    for i in range(0, len(data), 32):
        chunk = data[i:i + 32]
        keep = (1 << len(chunk)) - 1
        beats.append((int.from_bytes(chunk, "little"), keep,
                      1 if i + 32 >= len(data) else 0))
    return beats
