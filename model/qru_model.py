# =============================================================================
# qru_model.py  Bit-exact reference model of the qru block
# =============================================================================

from math import isqrt

# Complex values are (re, im) tuples of Python integers, exact at every step.
# Q and R are 16x16 lists of such tuples, indexed [row][column].

ROWS = 16
SAT_MIN = -32768
SAT_MAX = 32767
ONE_Q14 = (16384, 0)
ZERO = (0, 0)


# =============================================================================
# Integer arithmetic
# =============================================================================

def rnd(v, k):
    """Divide int v by 2**k, round to nearest, ties away from zero. Returns int."""
    if k == 0:
        return v
    half = 1 << (k - 1)
    if v >= 0:
        return (v + half) >> k
    return -((-v + half) >> k)


def sat16(v):
    """Clamp int v to -32768..32767. Returns (value, clamped)."""
    if v > SAT_MAX:
        return SAT_MAX, True
    if v < SAT_MIN:
        return SAT_MIN, True
    return v, False


def rnd_sat(v, k):
    """SAT(RND(v, k)) of an int. Returns (value, clamped)."""
    return sat16(rnd(v, k))


def crnd_sat(z, k):
    """SAT(RND(z, k)) of a complex (re, im). Returns ((re, im), clamped)."""
    re, re_clamped = rnd_sat(z[0], k)
    im, im_clamped = rnd_sat(z[1], k)
    return (re, im), re_clamped or im_clamped


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cconj(a):
    return (a[0], -a[1])


def cneg(a):
    return (-a[0], -a[1])


def cscale(a, k):
    return (a[0] * k, a[1] * k)


def cnorm2(a):
    return a[0] * a[0] + a[1] * a[1]


# =============================================================================
# Seed tables
# =============================================================================

def _isqrt_seed(i):
    # round(4096 / sqrt((i + 0.5) / 32)) half up = floor((floor(65536 / sqrt(2i + 1)) + 1) / 2)
    return (isqrt((1 << 32) // (2 * i + 1)) + 1) >> 1


def _recip_seed(i):
    # round(4096 / (1 + (i + 0.5) / 128)) half up = floor((floor(2**21 / (257 + 2i)) + 1) / 2)
    return ((1 << 21) // (257 + 2 * i) + 1) >> 1


ISQRT_SEED = [0] * 32 + [_isqrt_seed(i) for i in range(32, 128)]
RECIP_SEED = [_recip_seed(i) for i in range(128)]


# =============================================================================
# Inverse square root and reciprocal
# =============================================================================

def invsqrt(x):
    """INVSQRT of the qru specification, section 2.3.

    x: int, 1 <= x < 2**36, in units of 2**-24.
    Returns (Y, E), ints: 1/sqrt(x 2**-24) ~ Y 2**(-3-E), Y in 16384..32768.
    """
    assert 1 <= x < (1 << 36), x
    leading_one = x.bit_length() - 1
    e = leading_one >> 1
    if 2 * e <= 14:
        mantissa = x << (14 - 2 * e)
    else:
        mantissa = x >> (2 * e - 14)
    y0 = ISQRT_SEED[mantissa >> 9]

    # Newton step
    square = y0 * y0
    t = (mantissa * square) >> 22
    d = 3 * (1 << 16) - t
    y = (y0 * d + (1 << 13)) >> 14
    return y, e


def recip(x):
    """RECIP of the qru specification, section 2.4.

    x: int, 1 <= x < 2**24.
    Returns (Z, K), ints: 1/x ~ Z 2**(-15-K), Z in 16384..32768.
    """
    assert 1 <= x < (1 << 24), x
    k = x.bit_length() - 1
    if k <= 15:
        mantissa = x << (15 - k)
    else:
        mantissa = x >> (k - 15)
    z0 = RECIP_SEED[(mantissa >> 8) & 127]

    # Newton step
    t = (mantissa * z0) >> 11
    d = 2 * (1 << 16) - t
    z = (z0 * d + (1 << 12)) >> 13
    return z, k


# =============================================================================
# Projection
# =============================================================================

def projection(q, h):
    """Projection p = SAT(RND(Q^H h, 15)), qru specification, section 2.5.

    q: 16x16 list of (re, im) Q1.15; h: 16 (re, im) Q3.12.
    Returns (p, sat): p a list of 16 (re, im) Q3.12, sat a bool.
    """
    p = []
    sat = False
    for j in range(ROWS):
        total = ZERO
        for i in range(ROWS):
            total = cadd(total, cmul(cconj(q[i][j]), h[i]))
        value, clamped = crnd_sat(total, 15)
        p.append(value)
        sat = sat or clamped
    return p, sat


# =============================================================================
# Householder reflection
# =============================================================================

def householder(p, m, n):
    """Householder coefficients, qru specification, section 2.6.

    p: 16 (re, im) Q3.12 (rounded projection); m: group size 2..16; n: joining index 0..m-1.
    Returns a dict of ints and (re, im) tuples:
      x, w       16 (re, im) Q2.14 each, zero outside n..m-1
      alpha      (re, im) Q3.12
      e          (re, im) Q2.14 unit phasor
      S2, QN     exact sums in units of 2**-24
      SIG, A     ints in units of 2**-12
      YS, ES     INVSQRT(S2); YA, EA INVSQRT(QN) (0, 0 when QN = 0)
      Z, K       RECIP(SIG + A)
      beta       int Q2.14
      zero_tail  bool, S2 = 0 and the identity reflection is used
      sat        bool, alpha clamped (coefficient clamps never raise it)
    With a zero tail every number except S2 and QN is 0.
    """
    s2 = sum(cnorm2(p[j]) for j in range(n, m))
    qn = cnorm2(p[n])
    result = dict(x=[ZERO] * ROWS, w=[ZERO] * ROWS, alpha=ZERO, e=ZERO, S2=s2, QN=qn,
                  SIG=0, A=0, YS=0, ES=0, YA=0, EA=0, Z=0, K=0, beta=0,
                  zero_tail=s2 == 0, sat=False)
    if s2 == 0:
        return result

    # Tail norm and phase of p[n]
    ys, es = invsqrt(s2)
    sig = rnd(s2 * ys, 15 + es)
    if qn > 0:
        ya, ea = invsqrt(qn)
        a = rnd(qn * ya, 15 + ea)
        e = crnd_sat(cscale(p[n], ya), 1 + ea)[0]
    else:
        ya, ea = 0, 0
        a = 0
        e = ONE_Q14

    # Reflection vector
    x = [ZERO] * ROWS
    for j in range(n + 1, m):
        x[j] = crnd_sat(cscale(p[j], ys), 1 + es)[0]
    head = crnd_sat(cscale(p[n], ys), 1 + es)[0]
    x[n] = crnd_sat(cadd(head, e), 0)[0]

    # Diagonal and scale
    alpha, sat = crnd_sat(cneg(cscale(e, sig)), 14)
    z, k = recip(sig + a)
    beta = rnd_sat(sig * z, 1 + k)[0]

    # Update vector
    w = [ZERO] * ROWS
    for j in range(n, m):
        w[j] = crnd_sat(cscale(cconj(x[j]), beta), 14)[0]

    result.update(x=x, w=w, alpha=alpha, e=e, SIG=sig, A=a, YS=ys, ES=es, YA=ya, EA=ea,
                  Z=z, K=k, beta=beta, sat=sat)
    return result


# =============================================================================
# Givens coefficients
# =============================================================================

def givens(p, alpha, n, t):
    """Givens coefficients of the swaps, qru specification, section 2.9.

    p: 16 (re, im) Q3.12; alpha: (re, im) Q3.12 as rounded; n: joining index; t: target 0..n.
    Returns a list in order m = n, n-1, ..., t+1 of tuples (c, s, r, N):
    c, s (re, im) Q2.14, r int Q3.12 (real, clamped), N int in units of 2**-24.
    """
    swaps = []
    norm = cnorm2(alpha)
    b = alpha
    for m in range(n, t, -1):
        a = p[m - 1]
        norm += cnorm2(a)
        if norm == 0:
            c, s, r = ONE_Q14, ZERO, 0
        else:
            y, e = invsqrt(norm)
            c = crnd_sat(cscale(cconj(a), y), 1 + e)[0]
            s = crnd_sat(cscale(cconj(b), y), 1 + e)[0]
            r = rnd_sat(norm * y, 15 + e)[0]
        swaps.append((c, s, r, norm))
        b = (r, 0)
    return swaps


def givens_sat(swaps):
    """True when some r of a givens() list was clamped. Returns a bool."""
    for _, _, _, norm in swaps:
        if norm > 0:
            y, e = invsqrt(norm)
            if rnd(norm * y, 15 + e) > SAT_MAX:
                return True
    return False


# =============================================================================
# Householder update of Q
# =============================================================================

def update(q, x, w, n, m):
    """Householder update of Q, qru specification, section 2.7.

    q: 16x16 (re, im) Q1.15; x, w: 16 (re, im) Q2.14; n, m: joining index and group size.
    Returns (q_new, u, sat): q_new 16x16 Q1.15, u 16 (re, im) Q2.14, sat a bool.
    """
    q_new = [list(row) for row in q]
    u = []
    sat = False
    for i in range(ROWS):
        total = ZERO
        for j in range(n, m):
            total = cadd(total, cmul(q[i][j], x[j]))
        value, clamped = crnd_sat(total, 15)
        u.append(value)
        sat = sat or clamped
    for i in range(ROWS):
        for j in range(n, m):
            value, clamped = crnd_sat(csub(cscale(q[i][j], 1 << 13), cmul(u[i], w[j])), 13)
            q_new[i][j] = value
            sat = sat or clamped
    return q_new, u, sat


# =============================================================================
# New column and swaps
# =============================================================================

def new_column(r, p, alpha, n):
    """R with column n replaced by p[0..n-1] and alpha, qru specification, section 2.8.

    r: 16x16 (re, im) Q3.12, upper triangle meaningful. Returns a new 16x16 list.
    """
    r_new = [list(row) for row in r]
    for k in range(n):
        r_new[k][n] = p[k]
    r_new[n][n] = alpha
    return r_new


def final_row(r_new, k, n, t):
    """Row k of R in final column order before rotation (F[k] of section 2.9).

    r_new: R after new_column. Positions max(t, k)..n move one place right and the
    new column's entry goes to position max(t, k). Positions below k are zero.
    """
    row = [ZERO] * k + list(r_new[k][k:])
    start = max(t, k)
    row[start:n + 1] = [r_new[k][n]] + list(r_new[k][start:n])
    return row


def swap_rows(r_new, swaps, n, t):
    """Rows of R after the swaps m = n..t+1, qru specification, section 2.9.

    r_new: 16x16 (re, im) Q3.12 after new_column; swaps: the list from givens().
    Returns (r_final, sat): 16x16 Q3.12 with zeros below the diagonal, sat a bool.
    """
    r_final = [[ZERO] * k + list(r_new[k][k:]) for k in range(ROWS)]
    sat = False
    for k in range(t):
        r_final[k] = final_row(r_new, k, n, t)

    carried = [ZERO] * n + list(r_new[n][n:])
    for (c, s, r_value, _), m in zip(swaps, range(n, t, -1)):
        upper = final_row(r_new, m - 1, n, t)
        lower = list(carried)
        lower[m - 1], lower[m] = lower[m], lower[m - 1]
        next_carried = [ZERO] * ROWS
        next_carried[m - 1] = (r_value, 0)
        row_m = [ZERO] * ROWS
        for j in range(m, ROWS):
            value, clamped = crnd_sat(cadd(cmul(c, upper[j]), cmul(s, lower[j])), 14)
            next_carried[j] = value
            sat = sat or clamped
            value, clamped = crnd_sat(cadd(cmul(cneg(cconj(s)), upper[j]), cmul(cconj(c), lower[j])), 14)
            row_m[j] = value
            sat = sat or clamped
        r_final[m] = row_m
        carried = next_carried
    r_final[t] = carried
    return r_final, sat


def swap_columns(q_new, swaps, n, t):
    """Columns of Q after the swaps m = n..t+1, qru specification, section 2.9.

    q_new: 16x16 (re, im) Q1.15 after update(); swaps: the list from givens().
    Returns (q_final, sat): 16x16 Q1.15, sat a bool.
    """
    q_final = [list(row) for row in q_new]
    sat = False
    carried = [q_new[i][n] for i in range(ROWS)]
    for (c, s, _, _), m in zip(swaps, range(n, t, -1)):
        next_carried = []
        for i in range(ROWS):
            left = q_new[i][m - 1]
            value, clamped = crnd_sat(cadd(cmul(left, cconj(c)), cmul(carried[i], cconj(s))), 14)
            next_carried.append(value)
            sat = sat or clamped
            value, clamped = crnd_sat(cadd(cneg(cmul(left, s)), cmul(carried[i], c)), 14)
            q_final[i][m] = value
            sat = sat or clamped
        carried = next_carried
    for i in range(ROWS):
        q_final[i][t] = carried[i]
    return q_final, sat


# =============================================================================
# Tone update
# =============================================================================

def tone_update(q, r, h, m, n, t):
    """Update of one tone, qru specification, sections 2.5 to 2.9.

    q: 16x16 (re, im) Q1.15; r: 16x16 (re, im) Q3.12, upper triangle meaningful;
    h: 16 (re, im) Q3.12; m, n, t: configuration with 2 <= m <= 16, n < m, t <= n.
    Returns (q_final, r_final, flags): flags a dict with bools 'sat' and 'zero_tail'
    and the intermediate values 'p', 'householder', 'u', 'swaps'.
    """
    p, sat_p = projection(q, h)
    reflection = householder(p, m, n)
    q_new, u, sat_u = update(q, reflection['x'], reflection['w'], n, m)
    r_new = new_column(r, p, reflection['alpha'], n)
    swaps = givens(p, reflection['alpha'], n, t)
    sat_g = givens_sat(swaps)
    r_final, sat_r = swap_rows(r_new, swaps, n, t)
    q_final, sat_q = swap_columns(q_new, swaps, n, t)
    sat = sat_p or reflection['sat'] or sat_u or sat_g or sat_r or sat_q
    flags = dict(sat=sat, zero_tail=reflection['zero_tail'], p=p, householder=reflection,
                 u=u, swaps=swaps)
    return q_final, r_final, flags


# =============================================================================
# Beat packing
# =============================================================================

PKT_FACTORS = 0
PKT_COLUMN = 1
PKT_CONFIG = 2
PACKET_BEATS = {PKT_FACTORS: 99, PKT_COLUMN: 5, PKT_CONFIG: 1}

BEAT_Q = 0
BEAT_R = 1
BEAT_STATUS = 2

FLAG_SAT = 0
FLAG_ZERO_TAIL = 1
FLAG_NO_COLUMN = 2
FLAG_PKT_ERROR = 3
FLAG_COL_DROPPED = 4
FLAG_COL_DISCARD = 5

BUFFER_PLACES = 32
RESET_CONFIG = dict(m=16, n=0, t=0, first=0, last=4095)


def to_signed16(v):
    v &= 0xFFFF
    return v - 0x10000 if v & 0x8000 else v


def unpack_beat(data):
    """128-bit int -> 4 (re, im) entries, entry e in bits 32e+31:32e, real part low."""
    return [(to_signed16(data >> (32 * e)), to_signed16(data >> (32 * e + 16))) for e in range(4)]


def pack_beat(entries):
    """4 (re, im) entries -> 128-bit int."""
    data = 0
    for e, (re, im) in enumerate(entries):
        data |= ((re & 0xFFFF) | ((im & 0xFFFF) << 16)) << (32 * e)
    return data


def q_from_beats(words):
    """64 Q beats of a factor packet -> 16x16 (re, im) Q1.15."""
    q = [[ZERO] * ROWS for _ in range(ROWS)]
    for b, data in enumerate(words):
        column, group = divmod(b, 4)
        for e, value in enumerate(unpack_beat(data)):
            q[4 * group + e][column] = value
    return q


def q_to_beats(q):
    return [pack_beat([q[4 * group + e][column] for e in range(4)])
            for column in range(ROWS) for group in range(4)]


def r_from_beats(words):
    """34 R beats of a factor packet -> 16x16 (re, im) Q3.12, zero below the diagonal."""
    entries = [value for data in words for value in unpack_beat(data)]
    r = [[ZERO] * ROWS for _ in range(ROWS)]
    index = 0
    for row in range(ROWS):
        for column in range(row, ROWS):
            r[row][column] = entries[index]
            index += 1
    return r


def r_to_beats(r):
    entries = [r[row][column] for row in range(ROWS) for column in range(row, ROWS)]
    return [pack_beat(entries[4 * b:4 * b + 4]) for b in range(34)]


def status_word(tone, m, n, t, swaps, flags, count):
    """Status beat tdata; flags is a set of FLAG_* bit numbers."""
    word = (tone & 0xFFF) | (m << 16) | (n << 24) | (t << 28) | (swaps << 32)
    for flag in flags:
        word |= 1 << (40 + flag)
    return word | ((count & 0xFFFF) << 48)


def config_word(m, n, t, first, last):
    return m | (n << 8) | (t << 16) | (first << 32) | (last << 48)


def config_valid(m, n, t, first, last):
    return 2 <= m <= 16 and n <= m - 1 and t <= n and first <= last


# =============================================================================
# Stream model
# =============================================================================

class QruStream:
    """Packet-level model of the block from reset, qru interface specification, sections 2 to 4.

    feed() takes one ingress beat (tuser, tlast, tdata) and returns the egress beats
    (tuser, tlast, tdata) of the tone it completes, if any. Timing is not modelled.
    """

    def __init__(self):
        self.config = dict(RESET_CONFIG)
        self.awaiting = []
        self.pending = set()
        self.count = 0
        self.packet = None
        self.log = []

    def feed(self, tuser, tlast, data):
        if self.packet is None:
            self.packet = dict(type=tuser, beats=[], mixed=False)
            if tuser == PKT_COLUMN and not tlast:
                self.displace(data & 0xFFF)
        packet = self.packet
        packet['beats'].append(data)
        if tuser != packet['type']:
            packet['mixed'] = True
        if not tlast:
            return []

        self.packet = None
        length = PACKET_BEATS.get(packet['type'])
        if packet['mixed'] or length != len(packet['beats']):
            self.pending.add(FLAG_PKT_ERROR)
            self.log.append(('malformed', packet['type'], len(packet['beats'])))
            return []
        if packet['type'] == PKT_CONFIG:
            self.take_config(packet['beats'][0])
            return []
        if packet['type'] == PKT_COLUMN:
            self.take_column(packet['beats'])
            return []
        return self.take_factors(packet['beats'])

    # Configuration
    def take_config(self, data):
        fields = dict(m=data & 0x1F, n=(data >> 8) & 0xF, t=(data >> 16) & 0xF,
                      first=(data >> 32) & 0xFFF, last=(data >> 48) & 0xFFF)
        if config_valid(**fields):
            self.config = fields
            self.log.append(('config', fields))
        else:
            self.pending.add(FLAG_PKT_ERROR)
            self.log.append(('bad config', fields))

    # Column displacement
    def displace(self, tone):
        # Decided at the header beat, so the oldest column stays dropped even
        # when the packet that displaced it later turns out malformed.
        if not self.config['first'] <= tone <= self.config['last']:
            return
        if len(self.awaiting) < BUFFER_PLACES:
            return
        dropped = self.awaiting.pop(0)
        self.pending.add(FLAG_COL_DROPPED)
        self.log.append(('dropped', dropped['tone'], tone))

    # Column staging
    def take_column(self, words):
        tone = words[0] & 0xFFF
        if not self.config['first'] <= tone <= self.config['last']:
            self.log.append(('out of range', tone))
            return
        assert len(self.awaiting) < BUFFER_PLACES
        h = [value for data in words[1:] for value in unpack_beat(data)]
        self.awaiting.append(dict(tone=tone, h=h, m=self.config['m'], n=self.config['n'],
                                  t=self.config['t']))
        self.log.append(('staged', tone))

    # Factors
    def take_factors(self, words):
        tone = words[0] & 0xFFF
        flags = self.pending
        self.pending = set()
        q_words = words[1:65]
        r_words = words[65:99]

        match = next((k for k, column in enumerate(self.awaiting) if column['tone'] == tone), None)
        if match is None:
            flags.add(FLAG_NO_COLUMN)
            m = n = t = swaps = 0
            q_out, r_out = q_words, r_words
        else:
            column = self.awaiting[match]
            if match > 0:
                flags.add(FLAG_COL_DISCARD)
            del self.awaiting[:match + 1]
            m, n, t = column['m'], column['n'], column['t']
            swaps = n - t
            q, r, tone_flags = tone_update(q_from_beats(q_words), r_from_beats(r_words),
                                           column['h'], m, n, t)
            if tone_flags['sat']:
                flags.add(FLAG_SAT)
            if tone_flags['zero_tail']:
                flags.add(FLAG_ZERO_TAIL)
            q_out, r_out = q_to_beats(q), r_to_beats(r)

        beats = [(BEAT_Q, 0, data) for data in q_out] + [(BEAT_R, 0, data) for data in r_out]
        beats.append((BEAT_STATUS, 1, status_word(tone, m, n, t, swaps, flags, self.count)))
        self.log.append(('tone', tone, self.count, m, n, t, sorted(flags)))
        self.count += 1
        return beats


def process_stream(beats):
    """Egress beats for an ingress stream from reset.

    beats: iterable of (tuser, tlast, tdata) with ints. Returns a list of (tuser, tlast, tdata).
    A packet left open at the end of the stream produces nothing.
    """
    stream = QruStream()
    egress = []
    for tuser, tlast, data in beats:
        egress.extend(stream.feed(tuser, tlast, data))
    return egress
