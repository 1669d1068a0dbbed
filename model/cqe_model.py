"""Reference model of the CQE: arithmetic, row programs, job checks and stream order."""

from dataclasses import dataclass, field

# Field and extension
PRIME = 2013265921
R = 1 << 32
R_INVERSE = pow(R, -1, PRIME)
MONTGOMERY_FACTOR = (-pow(PRIME, -1, R)) % R
NONRESIDUE = 11
GENERATOR = 31
M = (PRIME - 1) ** 2

# Sizes
LANES = 6
ROWS_PER_BLOCK = 8
COLUMNS = 32
BEATS_PER_ROW = 4
REGISTERS = 16
STORE_WORDS = 256
MAX_TERMS = 256
TERM_LIMIT = 582
EXTENSION_WEIGHT = 24
ACCUMULATOR_BITS = 72
ACCUMULATOR_MAX = (1 << (ACCUMULATOR_BITS - 1)) - 1
ACCUMULATOR_MIN = -(1 << (ACCUMULATOR_BITS - 1))

# Write latencies in operation slots
LOAD_LATENCY = 3
MAC_LATENCY = 8

# Error codes
ERROR_SHAPE = 1
ERROR_TERMS = 2
ERROR_ZEROFIER = 3
ERROR_LANE = 5


# Base field

def to_montgomery(x):
    return x * R % PRIME


def from_montgomery(x):
    return x * R_INVERSE % PRIME


def reduce(t):
    """Montgomery reduction t * R^-1 mod p for 0 <= t < p * R."""
    q = (t * MONTGOMERY_FACTOR) & (R - 1)
    u = (t + q * PRIME) >> 32
    return u - PRIME if u >= PRIME else u


def multiply_add(a, b, c):
    """The evaluator's multiply-add a * b * R^-1 + c on canonical residues."""
    s = reduce(a * b) + c
    return s - PRIME if s >= PRIME else s


def inverse(x):
    return pow(x, PRIME - 2, PRIME)


def root_of_unity(order):
    """Primitive root of unity of the given order (a power of two up to 2^27)."""
    assert (PRIME - 1) % order == 0
    return pow(GENERATOR, (PRIME - 1) // order, PRIME)


# Karatsuba schedule of an extension term
#
# Level one splits a = lo + hi x^2 and multiplies lo, hi and (lo + hi). Level
# two does each of those on coefficient pairs with its own pre-add. Every
# pre-add is reduced mod p, so every multiplier operand is below p and every
# product lies in [0, M]. The middle terms are then signed integers.

PRODUCTS = ("l0", "l2", "lm", "h0", "h2", "hm", "m0", "m2", "mm")

# weight of each product in each folded coefficient, in the order of PRODUCTS
FOLD_WEIGHTS = (
    (1, -11, 0, 11, -11, 0, 0, 11, 0),
    (-1, -1, 1, -11, -11, 11, 0, 0, 0),
    (-1, 1, 0, -1, 11, 0, 1, 0, 0),
    (1, 1, -1, 1, 1, -1, -1, -1, 1),
)


def karatsuba_products(a, b):
    """The nine 31 x 31 products of one extension term, keyed as PRODUCTS."""
    def pair(u0, u1, v0, v1):
        return u0 * v0, u1 * v1, ((u0 + u1) % PRIME) * ((v0 + v1) % PRIME)

    s = ((a[0] + a[2]) % PRIME, (a[1] + a[3]) % PRIME)
    t = ((b[0] + b[2]) % PRIME, (b[1] + b[3]) % PRIME)
    values = pair(a[0], a[1], b[0], b[1]) + pair(a[2], a[3], b[2], b[3]) + pair(s[0], s[1], t[0], t[1])
    return dict(zip(PRODUCTS, values))


def karatsuba_pieces(a, b):
    """Signed integer pieces that each coefficient's accumulator adds for a * b."""
    products = karatsuba_products(a, b)
    pieces = []
    for weights in FOLD_WEIGHTS:
        pieces.append([w * products[name] for w, name in zip(weights, PRODUCTS) if w != 0])
    return pieces


def karatsuba_contribution(a, b):
    return tuple(sum(piece) for piece in karatsuba_pieces(a, b))


def extension_multiply(a, b):
    return tuple(x % PRIME for x in karatsuba_contribution(a, b))


def base_pieces(c, alpha):
    return [[c * x] for x in alpha]


def extension_envelope():
    """Per coefficient, the lowest and highest partial sum of one extension term
    over any order of its pieces, in units of M."""
    return [(sum(w for w in weights if w < 0), sum(w for w in weights if w > 0)) for weights in FOLD_WEIGHTS]


# Lowest value of a level-two middle term (u0+u1 mod p)(v0+v1 mod p) - u0 v0 - u1 v1.
# It is reached with all four operands at p - 1, which gives (p - 2)^2 - 2 M.
MIDDLE_MINIMUM = -(PRIME * PRIME - 2)


def completed_term_bounds():
    """Per coefficient, the exact range of one finished extension term for c0 to c2,
    and for c3 the range of its pieces (c3 couples all three middle terms). The
    folded part m2 - l2 - h2 of c0 has the form of a middle term."""
    c3_low, c3_high = extension_envelope()[3]
    return [
        (NONRESIDUE * MIDDLE_MINIMUM, 23 * M),
        ((1 + NONRESIDUE) * MIDDLE_MINIMUM, 12 * M),
        (MIDDLE_MINIMUM, 13 * M),
        (c3_low * M, c3_high * M),
    ]


def accumulator_fits(value):
    return ACCUMULATOR_MIN <= value <= ACCUMULATOR_MAX


# Operation words

@dataclass
class Operation:
    rd: int = 0
    ra: int = 0
    rb: int = 0
    rc: int = 0
    b_const: int = 0
    c_const: int = 0
    mac: int = 0
    emit: int = 0
    load: int = 0
    load_succ: int = 0
    load_word: int = 0
    load_pair: int = 0
    spare: int = 0

    def encode(self):
        return (self.rd | self.ra << 4 | self.rb << 8 | self.rc << 12
                | self.b_const << 16 | self.c_const << 17 | self.mac << 18 | self.emit << 19
                | self.load << 21 | self.load_succ << 22 | self.load_word << 23 | self.load_pair << 27
                | self.spare << 30)

    @classmethod
    def decode(cls, word):
        return cls(
            rd=word & 15, ra=word >> 4 & 15, rb=word >> 8 & 15, rc=word >> 12 & 15,
            b_const=word >> 16 & 1, c_const=word >> 17 & 1, mac=word >> 18 & 1, emit=word >> 19 & 3,
            load=word >> 21 & 1, load_succ=word >> 22 & 1, load_word=word >> 23 & 15,
            load_pair=word >> 27 & 7, spare=word >> 30 & 3)


EMIT_BASE = 1
EMIT_EXTENSION = 2


class UndefinedRead(Exception):
    pass


@dataclass
class RowResult:
    """Terms of one row in completion order, as ("base", value) or ("extension", (c0, c1, c2, c3))."""
    terms: list = field(default_factory=list)
    incomplete: int = 0
    events: dict = field(default_factory=dict)

    def counts(self):
        base = sum(1 for kind, _ in self.terms if kind == "base")
        return base, len(self.terms) - base


def run_row(program, constants, current, successor, load_latency=LOAD_LATENCY, mac_latency=MAC_LATENCY):
    """Run one row of the program. current and successor are the 32 columns of
    the row and of its successor. The latencies can be changed to show that a
    program depends on them."""
    length = len(program)
    writes = [[] for _ in range(REGISTERS)]
    events = dict.fromkeys(("stale_read", "mac_forward", "clash_read", "dropped_load", "dropped_mac"), 0)
    result = RowResult(events=events)
    parts = []

    def read(register, slot):
        visible = [w for w in writes[register] if w[0] <= slot]
        if not visible:
            raise UndefinedRead(f"r{register} read at word {slot} before any write of this row")
        if any(w[0] > slot for w in writes[register]):
            events["stale_read"] += 1
        # the last write to land wins, and on a tie the multiply-add (is_mac) is kept
        land, is_mac, value = max(visible)
        if is_mac:
            events["mac_forward"] += 1
        if sum(1 for w in visible if w[0] == land) > 1:
            events["clash_read"] += 1
        return value

    for slot, word in enumerate(program):
        op = Operation.decode(word)

        # operands are read before this word's own writes are queued
        if op.mac:
            a = read(op.ra, slot)
            b = constants[op.rb] if op.b_const else read(op.rb, slot)
            c = constants[op.rc] if op.c_const else read(op.rc, slot)
            value = multiply_add(a, b, c)
            if slot + mac_latency < length:
                writes[op.rd].append((slot + mac_latency, True, value))
            else:
                events["dropped_mac"] += 1

            if op.emit == EMIT_BASE:
                result.terms.append(("base", value))
            elif op.emit == EMIT_EXTENSION:
                parts.append(value)
                if len(parts) == 4:
                    result.terms.append(("extension", tuple(parts)))
                    parts = []

        if op.load:
            source = successor if op.load_succ else current
            if slot + load_latency < length:
                writes[2 * op.load_pair].append((slot + load_latency, False, source[2 * op.load_word]))
                writes[2 * op.load_pair + 1].append((slot + load_latency, False, source[2 * op.load_word + 1]))
            else:
                events["dropped_load"] += 1

    result.incomplete = len(parts)
    return result


class AccumulatorOverflow(Exception):
    pass


def row_sum(terms, challenges):
    """Accumulate a row's terms as the lane does and return S mod p. Raises
    AccumulatorOverflow if any order of adding the pieces could leave 72 signed bits."""
    totals = [0] * 4
    lowest = [0] * 4
    highest = [0] * 4
    for t, (kind, value) in enumerate(terms):
        alpha = challenges[t]
        if kind == "base":
            pieces = base_pieces(value, alpha)
        else:
            pieces = karatsuba_pieces(value, alpha)
        for j in range(4):
            totals[j] += sum(pieces[j])
            lowest[j] += sum(x for x in pieces[j] if x < 0)
            highest[j] += sum(x for x in pieces[j] if x > 0)
    for j in range(4):
        if not (accumulator_fits(lowest[j]) and accumulator_fits(highest[j])):
            raise AccumulatorOverflow(f"c{j} partial sums span {lowest[j]} to {highest[j]}")
    return tuple(x % PRIME for x in totals), totals


def quotient(terms, challenges, zinv):
    total, _ = row_sum(terms, challenges)
    return tuple(multiply_add(x, zinv, 0) for x in total)


# Jobs

@dataclass
class Job:
    log_n: int
    log_b: int
    active_lanes: int
    program_length: int
    base_terms: int
    extension_terms: int
    coset_shift: int
    blowup_root: int

    @property
    def rows(self):
        return 1 << self.log_n

    @property
    def cosets(self):
        return 1 << self.log_b

    def registers(self):
        """JOB_SHAPE, JOB_PROGRAM, JOB_TERMS, COSET_SHIFT and BLOWUP_ROOT."""
        return [
            self.log_n | self.log_b << 8 | self.active_lanes << 16,
            self.program_length,
            self.base_terms | self.extension_terms << 16,
            self.coset_shift,
            self.blowup_root,
        ]

    @classmethod
    def from_registers(cls, words):
        shape, program, terms, shift, root = words
        return cls(
            log_n=shape & 31, log_b=shape >> 8 & 7, active_lanes=shape >> 16 & 15,
            program_length=program & 511, base_terms=terms & 511, extension_terms=terms >> 16 & 511,
            coset_shift=shift & 0x7FFFFFFF, blowup_root=root & 0x7FFFFFFF)


def zerofier_table(coset_shift, log_n, log_b, blowup_root):
    """Z(k) = s^n w^k - 1 for every coset k, not inverted."""
    scaled = pow(coset_shift, 1 << log_n, PRIME)
    table = []
    for k in range(1 << log_b):
        table.append((scaled * pow(blowup_root, k, PRIME) - 1) % PRIME)
    return table


def inverse_zerofier_table(coset_shift, log_n, log_b, blowup_root):
    """zinv[k] in canonical form, or None when some Z(k) is zero."""
    table = zerofier_table(coset_shift, log_n, log_b, blowup_root)
    if 0 in table:
        return None
    return [inverse(z) for z in table]


def terms_fit(base_terms, extension_terms):
    return (base_terms + EXTENSION_WEIGHT * extension_terms <= TERM_LIMIT
            and base_terms + extension_terms <= MAX_TERMS)


def check_job(job):
    """Error code of the checks at job start, 0 when the job is accepted. The
    codes are checked in the order 1, 2, 3 and the first one found is returned."""
    if not (3 <= job.log_n <= 20) or job.log_b > 4:
        return ERROR_SHAPE
    if not (1 <= job.active_lanes <= LANES) or not (1 <= job.program_length <= STORE_WORDS):
        return ERROR_SHAPE
    if not terms_fit(job.base_terms, job.extension_terms):
        return ERROR_TERMS
    if inverse_zerofier_table(job.coset_shift, job.log_n, job.log_b, job.blowup_root) is None:
        return ERROR_ZEROFIER
    return 0


# Stream order

@dataclass
class StreamRow:
    position: int
    coset: int
    row: int
    wrap: bool
    own_lane: object
    successor_lane: object


def owner_lane(row, active_lanes):
    return row % (ROWS_PER_BLOCK * active_lanes) // ROWS_PER_BLOCK


def coset_order(rows, active_lanes):
    """Trace rows of one coset in lane-interleaved block order, without the wrap row."""
    order = []
    round_base = 0
    while round_base < rows:
        lanes = min(active_lanes, (rows - round_base) // ROWS_PER_BLOCK)
        for u in range(ROWS_PER_BLOCK * lanes):
            order.append(round_base + ROWS_PER_BLOCK * (u % lanes) + u // lanes)
        round_base += ROWS_PER_BLOCK * lanes
    return order


def stream_rows(log_n, log_b, active_lanes):
    rows = 1 << log_n
    order = coset_order(rows, active_lanes)
    stream = []
    for k in range(1 << log_b):
        for i in order:
            successor = None
            if i > 0 and i % ROWS_PER_BLOCK == 0:
                successor = owner_lane(i - 1, active_lanes)
            stream.append(StreamRow(len(stream), k, i, False, owner_lane(i, active_lanes), successor))
        stream.append(StreamRow(len(stream), k, 0, True, None, owner_lane(rows - 1, active_lanes)))
    return stream


def quotient_order(log_n, log_b, active_lanes):
    """(coset, row, tlast) of every quotient in output order."""
    rows = 1 << log_n
    return [(s.coset, s.row, s.row == rows - 1) for s in stream_rows(log_n, log_b, active_lanes) if not s.wrap]


def row_beats(columns):
    beats = []
    for j in range(BEATS_PER_ROW):
        beat = 0
        for c in range(8):
            beat |= columns[8 * j + c] << (32 * c)
        beats.append(beat)
    return beats


def stream_beats(job, trace):
    """(tdata, tlast) of every input beat. trace[k][i] holds the 32 columns of row i of coset k."""
    beats = []
    for s in stream_rows(job.log_n, job.log_b, job.active_lanes):
        data = row_beats(trace[s.coset][s.row])
        for j, beat in enumerate(data):
            beats.append((beat, s.wrap and j == BEATS_PER_ROW - 1))
    return beats


def pack_extension(value):
    return value[0] | value[1] << 32 | value[2] << 64 | value[3] << 96


# Whole job

@dataclass
class JobResult:
    error: int
    quotients: list = field(default_factory=list)


def run_job(job, program, constants, challenges, trace):
    """Quotients in output order as (coset, row, value, tlast). A row that breaks
    the term counts gives the value None and error code 5."""
    error = check_job(job)
    if error:
        return JobResult(error)
    if len(program) != job.program_length:
        raise ValueError("program length differs from PROGRAM_LENGTH")

    zinv = inverse_zerofier_table(job.coset_shift, job.log_n, job.log_b, job.blowup_root)
    rows = job.rows
    expected = (job.base_terms, job.extension_terms)
    result = JobResult(0)
    for k, i, last in quotient_order(job.log_n, job.log_b, job.active_lanes):
        row = run_row(program, constants, trace[k][i], trace[k][(i + 1) % rows])
        if row.counts() != expected or row.incomplete:
            result.error = result.error or ERROR_LANE
            value = None
        else:
            value = quotient(row.terms, challenges, zinv[k])
        result.quotients.append((k, i, value, last))
    return result
