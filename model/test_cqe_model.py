"""Tests of the reference model, for pytest or run directly."""

import random

import cqe_model as model
from cqe_model import M, PRIME, Operation

EDGES = (0, 1, 2, PRIME // 2, PRIME // 2 + 1, PRIME - 2, PRIME - 1)


def residues(rng, count):
    return [rng.choice(EDGES) if rng.random() < 0.3 else rng.randrange(PRIME) for _ in range(count)]


def extension_pairs(seed, count):
    rng = random.Random(seed)
    pairs = [((PRIME - 1,) * 4, (PRIME - 1,) * 4), ((0,) * 4, (PRIME - 1,) * 4)]
    for _ in range(count):
        values = residues(rng, 8)
        pairs.append((tuple(values[:4]), tuple(values[4:])))
    return pairs


def schoolbook(a, b):
    product = [0] * 7
    for i in range(4):
        for j in range(4):
            product[i + j] += a[i] * b[j]
    return tuple((product[i] + 11 * (product[i + 4] if i < 3 else 0)) % PRIME for i in range(4))


# Field

def test_generator_and_montgomery_constant():
    order = PRIME - 1
    assert order == 2 ** 27 * 15
    for factor in (2, 3, 5):
        assert pow(31, order // factor, PRIME) != 1
    assert model.MONTGOMERY_FACTOR == 0x77FFFFFF
    assert model.root_of_unity(4) ** 2 % PRIME == PRIME - 1


def test_montgomery_matches_plain_arithmetic():
    rng = random.Random(1)
    r_inverse = pow(2 ** 32, PRIME - 2, PRIME)
    triples = [(a, b, c) for a in EDGES for b in EDGES for c in EDGES]
    triples += [tuple(residues(rng, 3)) for _ in range(20000)]
    for a, b, c in triples:
        assert model.multiply_add(a, b, c) == (a * b * r_inverse + c) % PRIME
    assert model.from_montgomery(model.to_montgomery(12345)) == 12345


# Extension

def test_extension_multiply_matches_schoolbook():
    for a, b in extension_pairs(2, 5000):
        assert model.extension_multiply(a, b) == schoolbook(a, b)


def test_karatsuba_schedule_sums_to_residues():
    for a, b in extension_pairs(3, 5000):
        products = model.karatsuba_products(a, b)
        assert len(products) == 9
        assert all(0 <= x <= M for x in products.values())
        pieces = model.karatsuba_pieces(a, b)
        for j in range(4):
            assert sum(pieces[j]) % PRIME == schoolbook(a, b)[j]


def test_extension_bound_per_coefficient():
    envelope = model.extension_envelope()
    assert min(low for low, _ in envelope) == -24
    assert max(high for _, high in envelope) == 23

    for a, b in extension_pairs(4, 5000):
        for pieces in model.karatsuba_pieces(a, b):
            assert -24 * M <= sum(x for x in pieces if x < 0)
            assert sum(x for x in pieces if x > 0) <= 23 * M
        for value, (low, high) in zip(model.karatsuba_contribution(a, b), model.completed_term_bounds()):
            assert low <= value <= high

    # both ends are reached
    top = (PRIME - 1,) * 4
    c1_pieces = model.karatsuba_pieces(top, top)[1]
    assert sum(x for x in c1_pieces if x < 0) == -24 * M
    assert sum(c1_pieces) == 12 * model.MIDDLE_MINIMUM
    peak = model.karatsuba_contribution((PRIME - 1, PRIME - 1, PRIME - 1, 0), (PRIME - 1, 0, PRIME - 1, PRIME - 1))
    assert peak[0] == 23 * M


def test_term_limit_is_largest_that_fits():
    assert M == 225 * 2 ** 54
    assert 582 * M <= 2 ** 71 - 1 and -582 * M >= -2 ** 71
    assert 583 * M > 2 ** 71 - 1 and -583 * M < -2 ** 71
    assert model.TERM_LIMIT == 2 ** 71 // M

    # every accepted (base, extension) pair fits, and the limit refuses one more term
    for extension in range(0, 30):
        for base in range(0, 600):
            accepted = base + 24 * extension <= 582
            assert model.terms_fit(base, extension) == (accepted and base + extension <= 256)
            if accepted:
                assert model.accumulator_fits(base * M + 23 * extension * M)
                assert model.accumulator_fits(-24 * extension * M)
    assert not model.accumulator_fits(583 * M)


def test_accumulators_at_term_limit():
    top = (PRIME - 1,) * 4
    terms = [("base", PRIME - 1)] * 6 + [("extension", top)] * 24
    challenges = [top] * 31
    total, integers = model.row_sum(terms, challenges)
    assert integers[1] == 6 * M + 24 * 12 * model.MIDDLE_MINIMUM

    try:
        model.row_sum(terms + [("extension", top)], challenges)
    except model.AccumulatorOverflow:
        pass
    else:
        raise AssertionError("a 25th extension term must overflow")


# Stream order

WORKED_EXAMPLE = [
    # position, coset, trace row, wrap, own lane, successor lane
    (0, 0, 0, False, 0, None),
    (1, 0, 8, False, 1, 0),
    (2, 0, 16, False, 2, 1),
    (3, 0, 1, False, 0, None),
    (4, 0, 9, False, 1, None),
    (5, 0, 17, False, 2, None),
    (21, 0, 7, False, 0, None),
    (22, 0, 15, False, 1, None),
    (23, 0, 23, False, 2, None),
    (24, 0, 24, False, 0, 2),
    (25, 0, 25, False, 0, None),
    (31, 0, 31, False, 0, None),
    (32, 0, 0, True, None, 0),
    (33, 1, 0, False, 0, None),
]


def test_worked_example_stream_order():
    stream = model.stream_rows(5, 1, 3)
    assert len(stream) == 2 * 33
    for position, coset, row, wrap, own, successor in WORKED_EXAMPLE:
        s = stream[position]
        assert (s.position, s.coset, s.row, s.wrap, s.own_lane, s.successor_lane) == (
            position, coset, row, wrap, own, successor)

    job = model.Job(5, 1, 3, 1, 0, 0, 31, PRIME - 1)
    trace = [[[0] * 32 for _ in range(32)] for _ in range(2)]
    last_beats = [index for index, (_, last) in enumerate(model.stream_beats(job, trace)) if last]
    assert last_beats == [4 * 33 - 1, 8 * 33 - 1]

    quotients = model.quotient_order(5, 1, 3)
    assert len(quotients) == 64
    assert [index for index, (_, _, last) in enumerate(quotients) if last] == [31, 63]
    assert quotients[23] == (0, 23, False) and quotients[32] == (1, 0, False)


def test_single_lane_keeps_both_copies():
    stream = model.stream_rows(4, 0, 1)
    assert [s.row for s in stream] == list(range(16)) + [0]
    assert (stream[8].own_lane, stream[8].successor_lane) == (0, 0)


# Programs

ONE = model.to_montgomery(1)
CONSTANTS = [ONE, 0] + [model.to_montgomery(x) for x in range(2, 16)]


def copy(rd, ra, emit=0, **fields):
    """rd = ra * 1 + 0, which moves a value unchanged."""
    return Operation(rd=rd, ra=ra, rb=0, rc=1, b_const=1, c_const=1, mac=1, emit=emit, **fields)


def run(operations, current=None, successor=None):
    current = current or [100 + c for c in range(32)]
    successor = successor or [200 + c for c in range(32)]
    return model.run_row([op.encode() for op in operations], CONSTANTS, current, successor)


def test_read_of_previous_value():
    program = [Operation(load=1, load_word=0, load_pair=0)]
    program += [Operation()] * 2
    program.append(copy(2, 0))
    program.append(Operation(load=1, load_succ=1, load_word=3, load_pair=0))
    program += [copy(3, 0, emit=1), copy(4, 1, emit=1), copy(5, 0, emit=1)]
    program += [Operation()] * 3
    program.append(copy(6, 2, emit=1))
    program += [Operation()] * 8

    result = run(program)
    values = [value for _, value in result.terms]
    assert values == [100, 101, 206, 100]
    assert result.events["stale_read"] == 2
    assert result.events["mac_forward"] == 1


def test_clash_keeps_multiply_add():
    program = [Operation(load=1, load_word=1, load_pair=0)]
    program += [Operation()] * 2
    program.append(copy(1, 0))
    program += [Operation()] * 4
    program.append(Operation(load=1, load_word=5, load_pair=0))
    program += [Operation()] * 3
    program += [copy(7, 0, emit=1), copy(7, 1, emit=1)]
    program += [Operation()] * 8

    result = run(program)
    assert result.events["clash_read"] == 1
    assert [value for _, value in result.terms] == [110, 102]


def test_late_writes_are_dropped_but_emitted():
    program = [Operation(load=1, load_word=0, load_pair=0)] + [Operation()] * 2
    program += [copy(0, 0, emit=2), copy(0, 1, emit=1), copy(0, 0, emit=2), copy(0, 0, emit=2), copy(0, 1, emit=2)]
    program += [Operation(load=1, load_word=9, load_pair=0), Operation(load=1, load_word=4, load_pair=1)]
    program += [Operation()] * 2

    # with 12 words the multiply-add of word 3 and the load of word 8 are the last writes kept
    result = run(program)
    assert result.events["dropped_mac"] == 4
    assert result.events["dropped_load"] == 1
    assert result.terms == [("base", 101), ("extension", (100, 100, 100, 101))]
    assert result.counts() == (1, 1) and result.incomplete == 0


def test_read_before_write_is_refused():
    program = [Operation(load=1, load_word=0, load_pair=0), copy(2, 0), Operation(), Operation()]
    try:
        run(program)
    except model.UndefinedRead:
        pass
    else:
        raise AssertionError("r0 is read one slot before its load lands")


def test_quotient_matches_field_formula():
    rng = random.Random(5)
    alpha = [tuple(residues(rng, 4)) for _ in range(3)]
    zinv = rng.randrange(1, PRIME)
    terms = [("extension", tuple(residues(rng, 4))), ("base", rng.randrange(PRIME)),
             ("extension", tuple(residues(rng, 4)))]

    expected = [0, 0, 0, 0]
    for (kind, value), challenge in zip(terms, alpha):
        if kind == "base":
            value = (value, 0, 0, 0)
        plain = tuple(model.from_montgomery(x) for x in value)
        expected = [(x + y) % PRIME for x, y in zip(expected, schoolbook(plain, challenge))]
    expected = tuple(x * zinv % PRIME for x in expected)
    assert model.quotient(terms, alpha, zinv) == expected


# Inverse zerofier and job checks

def test_zerofier_is_constant_over_each_coset():
    log_n, log_b = 3, 2
    n, b = 1 << log_n, 1 << log_b
    shift, trace_root = 31, model.root_of_unity(n)

    # coset k is shift * h^k times the trace domain, with h an nb-th root and w = h^n
    step = model.root_of_unity(n * b)
    root = pow(step, n, PRIME)
    assert root == model.root_of_unity(b)
    table = model.inverse_zerofier_table(shift, log_n, log_b, root)
    for k in range(b):
        for j in range(n):
            x = shift * pow(step, k, PRIME) * pow(trace_root, j, PRIME) % PRIME
            assert (pow(x, n, PRIME) - 1) * table[k] % PRIME == 1


def good_job():
    return model.Job(log_n=5, log_b=1, active_lanes=3, program_length=20, base_terms=6,
                     extension_terms=24, coset_shift=31, blowup_root=PRIME - 1)


def test_job_error_codes():
    assert model.check_job(good_job()) == 0

    cases = [
        (dict(log_n=2), 1), (dict(log_n=21), 1), (dict(log_b=5), 1), (dict(active_lanes=0), 1),
        (dict(active_lanes=9), 1), (dict(program_length=0), 1), (dict(program_length=257), 1),
        (dict(base_terms=7), 2), (dict(extension_terms=25, base_terms=0), 2),
        (dict(base_terms=257, extension_terms=0), 2), (dict(base_terms=250, extension_terms=7), 2),
        (dict(coset_shift=1), 3), (dict(coset_shift=model.root_of_unity(64)), 3),
        (dict(log_n=2, base_terms=7, coset_shift=1), 1), (dict(base_terms=7, coset_shift=1), 2),
    ]
    for changes, code in cases:
        job = good_job()
        for name, value in changes.items():
            setattr(job, name, value)
        assert model.check_job(job) == code, changes
        if code:
            assert model.run_job(job, [0] * job.program_length, CONSTANTS, [], []).quotients == []

    # register fields round trip, wider values are cut to the field
    assert model.Job.from_registers(good_job().registers()) == good_job()
    assert model.Job.from_registers([0x1F | 7 << 8, 0x3FF, 0, 0, 0]).program_length == 0x1FF


def test_row_with_wrong_counts_sets_lane_error():
    job = model.Job(log_n=3, log_b=0, active_lanes=1, program_length=12, base_terms=1,
                    extension_terms=0, coset_shift=31, blowup_root=0)
    program = [Operation(load=1, load_word=0, load_pair=0)] + [Operation()] * 2
    program += [copy(2, 0, emit=1), copy(3, 1, emit=2)] + [Operation()] * 7
    trace = [[[row] * 32 for row in range(8)]]
    challenges = [(1, 2, 3, 4)] * 4
    words = [op.encode() for op in program]

    result = model.run_job(job, words, CONSTANTS, challenges, trace)
    assert result.error == model.ERROR_LANE
    assert all(value is None for _, _, value, _ in result.quotients)

    program[4] = copy(3, 1)
    result = model.run_job(job, [op.encode() for op in program], CONSTANTS, challenges, trace)
    assert result.error == 0 and len(result.quotients) == 8


if __name__ == "__main__":
    import sys

    failed = 0
    for name, test in list(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                print(f"PASS {name}")
            except Exception as error:
                failed += 1
                print(f"FAIL {name}: {type(error).__name__} {error}")
    sys.exit(1 if failed else 0)
