#!/usr/bin/env python3
"""Write the testbench cases of tests/cases from the reference model."""

import argparse
import pathlib
import random

import cqe_model as model
from cqe_model import PRIME, Operation

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
EDGES = (0, 1, PRIME - 2, PRIME - 1)


def residue(rng):
    return rng.choice(EDGES) if rng.random() < 0.1 else rng.randrange(PRIME)


def random_trace(rng, job):
    return [[[residue(rng) for _ in range(model.COLUMNS)] for _ in range(job.rows)] for _ in range(job.cosets)]


def emission_plan(rng, base_terms, extension_terms):
    """Emit codes in program order. One base term is moved inside an extension
    value, so term numbers follow completion and not the start of a term."""
    groups = [[model.EMIT_BASE]] * base_terms + [[model.EMIT_EXTENSION] * 4] * extension_terms
    rng.shuffle(groups)
    plan = [code for group in groups for code in group]
    if base_terms and extension_terms:
        first_part = plan.index(model.EMIT_EXTENSION)
        plan.remove(model.EMIT_BASE)
        plan.insert(first_part + 2, model.EMIT_BASE)
    return plan


def random_program(rng, length, base_terms, extension_terms):
    """A program that reads only registers already written in the row. Fields
    that a word does not use carry random values."""
    plan = emission_plan(rng, base_terms, extension_terms)
    ready = {}
    words = []
    for slot in range(length):
        op = Operation(*(rng.randrange(16) for _ in range(4)), b_const=rng.randrange(2),
                       c_const=rng.randrange(2), emit=rng.choice((0, 3)), load_succ=rng.randrange(2),
                       load_word=rng.randrange(16), load_pair=rng.randrange(8), spare=rng.randrange(4))
        readable = [r for r, land in ready.items() if land <= slot]
        left = len(plan) - (length - slot)

        if readable and (left >= 0 or rng.random() < 0.7):
            op.mac = 1
            op.ra = rng.choice(readable)
            if not op.b_const:
                op.rb = rng.choice(readable)
            if not op.c_const:
                op.rc = rng.choice(readable)
            if plan and (left >= 0 or rng.random() < len(plan) / (length - slot)):
                op.emit = plan.pop(0)
            if slot + model.MAC_LATENCY < length:
                ready[op.rd] = min(ready.get(op.rd, length), slot + model.MAC_LATENCY)
        elif rng.random() < 0.3:
            op.emit = rng.choice((1, 2))

        if slot == 0 or rng.random() < 0.4:
            op.load = 1
            if slot + model.LOAD_LATENCY < length:
                for register in (2 * op.load_pair, 2 * op.load_pair + 1):
                    ready[register] = min(ready.get(register, length), slot + model.LOAD_LATENCY)

        words.append(op.encode())
    if plan:
        raise ValueError("program too short for its terms")
    return words


def covered_program(rng, length, base_terms, extension_terms, trace, constants):
    """Draw programs until one row shows every timing rule at least once, and
    its terms change when either latency is one slot off."""
    current, successor = trace[0][0], trace[0][1]
    for _ in range(1000):
        program = random_program(rng, length, base_terms, extension_terms)
        row = model.run_row(program, constants, current, successor)
        if not all(row.events.values()) or row.counts() != (base_terms, extension_terms):
            continue
        sensitive = True
        for latencies in ((2, 8), (4, 8), (3, 7), (3, 9)):
            try:
                other = model.run_row(program, constants, current, successor, *latencies)
                sensitive &= other.terms != row.terms
            except model.UndefinedRead:
                pass
        if sensitive:
            return program
    raise RuntimeError("no program covers every timing rule")


def short_round(rng):
    """n = 64 over 3 lanes: two full rounds and a short round of 16 rows on lanes 0 and 1."""
    job = model.Job(log_n=6, log_b=1, active_lanes=3, program_length=28, base_terms=6,
                    extension_terms=0, coset_shift=model.GENERATOR, blowup_root=model.root_of_unity(2))
    constants = [residue(rng) for _ in range(model.REGISTERS)]
    trace = random_trace(rng, job)
    program = covered_program(rng, job.program_length, job.base_terms, job.extension_terms, trace, constants)
    challenges = [tuple(residue(rng) for _ in range(4)) for _ in range(job.base_terms)]
    return job, program, constants, challenges, trace


def blowup_extension(rng):
    """Four cosets of 128 rows over six lanes, with a short round and extension terms."""
    job = model.Job(log_n=7, log_b=2, active_lanes=6, program_length=44, base_terms=5,
                    extension_terms=3, coset_shift=model.GENERATOR, blowup_root=model.root_of_unity(4))
    constants = [residue(rng) for _ in range(model.REGISTERS)]
    trace = random_trace(rng, job)
    program = covered_program(rng, job.program_length, job.base_terms, job.extension_terms, trace, constants)
    challenges = [tuple(residue(rng) for _ in range(4)) for _ in range(8)]
    return job, program, constants, challenges, trace


def extension_limit(rng):
    """Every emitted value and challenge coefficient at p - 1, with 6 base and 24
    extension terms (6 + 24 x 24 = 582). One lane, and one coset, so BLOWUP_ROOT
    holds a value that must be ignored."""
    base_terms, extension_terms = 6, 24
    job = model.Job(log_n=4, log_b=0, active_lanes=1, program_length=0, base_terms=base_terms,
                    extension_terms=extension_terms, coset_shift=model.GENERATOR,
                    blowup_root=rng.randrange(2, PRIME))
    constants = [model.to_montgomery(1), 0] + [residue(rng) for _ in range(14)]

    # columns 0, 1, 6 and 7 of every row hold p - 1, the others are random
    trace = random_trace(rng, job)
    for coset in trace:
        for columns in coset:
            columns[0:2] = [PRIME - 1] * 2
            columns[6:8] = [PRIME - 1] * 2

    # each value is r * 1 + 0 with r at p - 1, so it leaves the multiply-add at p - 1
    program = [Operation(load=1, load_word=0, load_pair=0).encode(),
               Operation(load=1, load_succ=1, load_word=3, load_pair=1).encode(),
               Operation().encode()]
    plan = emission_plan(rng, base_terms, extension_terms)
    for index, code in enumerate(plan):
        op = Operation(rd=4 + index % 12, ra=index % 4, rb=0, rc=1, b_const=1, c_const=1, mac=1, emit=code)
        program.append(op.encode())
    job.program_length = len(program)

    challenges = [(PRIME - 1,) * 4] * (base_terms + extension_terms)
    return job, program, constants, challenges, trace


def transition(rng):
    """A compiled transition constraint set on a trace that satisfies it:
    a' = b, b' = a + b and c' = a * b, written as next_a - b, next_b - a - b
    and next_c - a * b with the constants 1, -1 and 0 from the constant store.
    Every quotient is zero but that of row n - 1, whose successor is the wrap
    row. The product term only vanishes if rows and constants are read in
    Montgomery form."""
    job = model.Job(log_n=5, log_b=1, active_lanes=2, program_length=16, base_terms=3,
                    extension_terms=0, coset_shift=model.GENERATOR, blowup_root=model.root_of_unity(2))
    one = model.to_montgomery(1)
    constants = [one, PRIME - one, 0] + [residue(rng) for _ in range(13)]

    trace = random_trace(rng, job)
    for coset in trace:
        for row in range(1, job.rows):
            a, b, c = coset[row - 1][0:3]
            coset[row][0:3] = [b, (a + b) % PRIME, model.multiply_add(a, b, 0)]

    # registers: r0 a, r1 b, r2 c, r4 next_a, r5 next_b, r6 next_c
    nop = Operation().encode()
    program = [Operation(load=1, load_word=0, load_pair=0).encode(),
               Operation(load=1, load_word=1, load_pair=1).encode(),
               Operation(load=1, load_succ=1, load_word=0, load_pair=2).encode(),
               Operation(load=1, load_succ=1, load_word=1, load_pair=3).encode(),
               nop,
               Operation(rd=8, ra=1, rb=1, rc=4, b_const=1, mac=1, emit=model.EMIT_BASE).encode(),
               Operation(rd=9, ra=0, rb=1, rc=5, b_const=1, mac=1).encode(),
               Operation(rd=10, ra=0, rb=1, rc=2, c_const=1, mac=1).encode(),
               nop, nop, nop, nop, nop, nop,
               Operation(rd=12, ra=9, rb=1, rc=1, b_const=1, mac=1, emit=model.EMIT_BASE).encode(),
               Operation(rd=13, ra=10, rb=1, rc=6, b_const=1, mac=1, emit=model.EMIT_BASE).encode()]
    challenges = [tuple(residue(rng) for _ in range(4)) for _ in range(job.base_terms)]
    return job, program, constants, challenges, trace


CASES = {
    "short_round": (short_round, 101),
    "blowup_extension": (blowup_extension, 102),
    "extension_limit": (extension_limit, 103),
    "transition": (transition, 104),
}


def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def write_case(name, folder):
    build, seed = CASES[name]
    job, program, constants, challenges, trace = build(random.Random(seed))
    result = model.run_job(job, program, constants, challenges, trace)
    if result.error:
        raise RuntimeError(f"{name}: the model refuses the job with error {result.error}")

    folder.mkdir(parents=True, exist_ok=True)
    files = {
        "job.hex": hex_lines(job.registers(), 8),
        "program.hex": hex_lines(program, 8),
        "constants.hex": hex_lines(constants, 8),
        "challenges.hex": hex_lines(map(model.pack_extension, challenges), 32),
        "rows.hex": hex_lines((beat for beat, _ in model.stream_beats(job, trace)), 64),
        "quotients.hex": hex_lines((model.pack_extension(value) for _, _, value, _ in result.quotients), 32),
        "README.rst": f"Written by ``python3 model/make_cases.py {name}``.\n",
    }
    for file_name, text in files.items():
        (folder / file_name).write_text(text)
    print(f"{name}: {len(result.quotients)} quotients, {len(program)} operation words")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="cases to write, all by default: " + ", ".join(CASES))
    parser.add_argument("--output", type=pathlib.Path, default=REPOSITORY / "tests" / "cases")
    arguments = parser.parse_args()
    for name in arguments.cases:
        if name not in CASES:
            parser.error(f"unknown case {name}")
    for name in arguments.cases or CASES:
        write_case(name, arguments.output / name)


if __name__ == "__main__":
    main()
