#!/usr/bin/env python3
# ============================================================================
# make_cases.py
# Decoder test codewords and expected error lists
# ============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rs_model as rs  # noqa: E402

SEED = 0x5EED248

# Schedule word fields
MODE_COMPLETE = 0
MODE_ABORT_ALONE = 1
MODE_ABORT_WITH_BLOCK = 2
MODE_TRUNCATE = 3
END_MARK = 1 << 19


# ----------------------------------------------------------------------------
# Received words
# ----------------------------------------------------------------------------

def random_codeword(rng):
    return rs.encode([rng.randrange(256) for _ in range(232)])


def add_errors(word, positions, rng, value=None):
    word = list(word)
    for n in positions:
        word[n] ^= value if value is not None else rng.randrange(1, 256)
    return word


def solve(matrix, vector):
    # Gaussian elimination over GF(2^8)
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = next(r for r in range(column, size) if rows[r][column])
        rows[column], rows[pivot] = rows[pivot], rows[column]
        scale = rs.inverse(rows[column][column])
        rows[column] = [rs.mul(scale, x) for x in rows[column]]
        for r in range(size):
            if r != column and rows[r][column]:
                factor = rows[r][column]
                rows[r] = [x ^ rs.mul(factor, y) for x, y in zip(rows[r], rows[column])]
    return [rows[i][size] for i in range(size)]


def word_with_syndromes(target):
    # Word nonzero only in the parity symbols whose syndromes are the target
    matrix = [[rs.alpha(j * degree) for degree in range(16)] for j in range(16)]
    low = solve(matrix, target)
    word = [0] * rs.N_SYMBOLS
    for degree in range(16):
        word[rs.N_SYMBOLS - 1 - degree] = low[degree]
    return word


def virtual_errors(terms):
    # Syndromes of errors at any degree 0..254, also beyond the shortened code
    target = [0] * 16
    for degree, value in terms:
        for j in range(16):
            target[j] ^= rs.mul(value, rs.alpha(j * degree))
    return word_with_syndromes(target)


def xor_words(a, b):
    return [x ^ y for x, y in zip(a, b)]


# ----------------------------------------------------------------------------
# Expected list and list timing
# ----------------------------------------------------------------------------

def expected_latency(word, positions_per_cycle):
    # Cycles from the sampling edge of block 30 to the list_done sample
    locator, _, k = rs.ribm(rs.syndromes(word))
    cycles = (rs.N_SYMBOLS + positions_per_cycle - 1) // positions_per_cycle
    if k < 0 or rs.T - k // 2 == 0:
        return 18 + 4
    length = rs.T - k // 2
    roots = [n for n in range(rs.N_SYMBOLS) if rs.poly_eval(locator, rs.alpha(n + 8)) == 0]
    busy = 0
    cycle = 0
    found = 0
    taken = set()
    while True:
        low = cycle * positions_per_cycle
        pending = [n for n in roots if low <= n < low + positions_per_cycle and n not in taken]
        issue = len(pending) > 0
        more = len(pending) > 1
        found_next = found + (1 if issue else 0)
        if (issue and found_next == length) or (cycle == cycles - 1 and not more):
            return 18 + busy + 4
        found = found_next
        if more:
            taken.add(pending[0])
        else:
            cycle += 1
            taken = set()
        busy += 1


def fail_reason(word):
    locator, _, k = rs.ribm(rs.syndromes(word))
    if k < 0:
        return "length above 8"
    return "root count"


# ----------------------------------------------------------------------------
# Case list
# ----------------------------------------------------------------------------

def build_cases(rng):
    cases = []

    def add(word, gap=40, random_gaps=False, mode=MODE_COMPLETE, cut=0, truth=None):
        cases.append({"word": word, "gap": gap, "random_gaps": random_gaps,
                      "mode": mode, "cut": cut, "truth": truth})

    def with_errors(positions, value=None, **keywords):
        clean = random_codeword(rng)
        word = add_errors(clean, positions, rng, value)
        truth = {n: clean[n] ^ word[n] for n in positions}
        add(word, truth=truth, **keywords)

    # Spaced codewords, directed patterns
    with_errors([])
    add([0] * rs.N_SYMBOLS, truth={})
    add(add_errors([0] * rs.N_SYMBOLS, [3, 100], rng, 0xFF), truth=None)
    with_errors([0])
    with_errors([247])
    with_errors([231, 232])
    with_errors(list(range(240, 248)))
    with_errors(list(range(0, 8)))
    with_errors(list(range(232, 240)), value=0xFF)
    with_errors(list(range(100, 108)), value=0x01)
    with_errors([0, 31, 62, 93, 124, 155, 186, 217])
    with_errors(list(range(0, 248, 31))[:8], random_gaps=True)
    for count in (9, 10, 12, 16, 24, 40):
        with_errors(rng.sample(range(248), count))
    for count in (9, 9, 9):
        with_errors(list(range(239, 248)))

    # Roots beyond position 247 (degrees 248..254) and a repeated root
    for outside in (248, 250, 254):
        clean = random_codeword(rng)
        add(xor_words(clean, virtual_errors([(outside, 0x5A), (10, 0x33)])))
    repeated = [rs.mul(0x21, rs.alpha(j * 77)) if j % 2 else 0 for j in range(16)]
    add(xor_words(random_codeword(rng), word_with_syndromes(repeated)))

    # Register length above 8
    add(xor_words(random_codeword(rng), word_with_syndromes([0] * 15 + [0x9C])))
    late = [0] * 9 + [rng.randrange(1, 256) for _ in range(7)]
    add(xor_words(random_codeword(rng), word_with_syndromes(late)))

    # Spaced codewords, random patterns, some with gaps inside
    for _ in range(30):
        count = rng.randrange(0, 9)
        with_errors(rng.sample(range(248), count), gap=rng.randrange(0, 60),
                    random_gaps=rng.random() < 0.5)

    # Back to back, one codeword every 31 cycles
    for index in range(150):
        if index % 25 == 7:
            positions = list(range(240, 248))
        elif index % 25 == 19:
            positions = list(range(0, 8))
        elif index % 25 == 13:
            positions = rng.sample(range(248), rng.randrange(9, 20))
        else:
            positions = rng.sample(range(248), rng.randrange(0, 9))
        with_errors(positions, gap=0)

    # Aborts and restarts, each followed by complete codewords
    for mode, cut in ((MODE_ABORT_ALONE, 1), (MODE_ABORT_ALONE, 17), (MODE_ABORT_ALONE, 30),
                      (MODE_ABORT_WITH_BLOCK, 0), (MODE_ABORT_WITH_BLOCK, 12),
                      (MODE_ABORT_WITH_BLOCK, 30), (MODE_TRUNCATE, 5), (MODE_TRUNCATE, 30)):
        with_errors(rng.sample(range(248), 4), gap=0, mode=mode, cut=cut)
        with_errors(rng.sample(range(248), 8), gap=0)
        with_errors(rng.sample(range(248), 3), gap=0)
    return cases


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def write_cases(cases, directory, positions_per_cycle):
    header = ("// Generated by tests/unit/decoder/make_cases.py (P = %d), do not edit\n"
              % positions_per_cycle)
    codewords = [header]
    schedule = [header]
    expected = [header]
    reasons = {}
    for case in cases:
        word = case["word"]
        for block in range(31):
            value = 0
            for k in range(8):
                value |= word[8 * block + k] << (8 * k)
            codewords.append("%016x\n" % value)

        listed = case["mode"] == MODE_COMPLETE
        entry = (case["gap"] | (case["random_gaps"] << 8) | (case["mode"] << 9)
                 | (case["cut"] << 11))
        schedule.append("%05x\n" % entry)

        result = rs.decode(word)
        truth = case["truth"]
        if truth is not None and len(truth) <= rs.T:
            assert not result["fail"], "correctable pattern failed"
            assert sorted(result["errors"]) == sorted(truth.items()), "wrong correction"
            assert rs.reference_decode(word) == sorted(truth.items()), "reference disagrees"
        if not result["fail"]:
            fixed = list(word)
            for n, value in result["errors"]:
                fixed[n] ^= value
            assert rs.syndromes(fixed) == [0] * 16, "passed list leaves a non-codeword"
        else:
            reason = fail_reason(word)
            reasons[reason] = reasons.get(reason, 0) + 1
        errors = [] if result["fail"] else sorted(result["errors"])
        latency = expected_latency(word, positions_per_cycle)
        flags = len(errors) | (result["fail"] << 4) | ((not listed) << 5)
        expected.append("%04x\n" % ((latency << 8) | flags))
        for slot in range(8):
            if slot < len(errors):
                expected.append("%04x\n" % ((errors[slot][0] << 8) | errors[slot][1]))
            else:
                expected.append("0000\n")
    schedule.append("%05x\n" % END_MARK)

    os.makedirs(directory, exist_ok=True)
    for name, lines in (("codewords.hex", codewords), ("schedule.hex", schedule),
                        ("expected.hex", expected)):
        with open(os.path.join(directory, name), "w") as handle:
            handle.writelines(lines)
    return reasons


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--positions", type=int, default=14)
    parser.add_argument("--output", default="tests/cases/decoder")
    arguments = parser.parse_args()
    cases = build_cases(random.Random(SEED))
    reasons = write_cases(cases, arguments.output, arguments.positions)
    print("%d codewords written to %s, failures by cause: %s"
          % (len(cases), arguments.output, reasons))


if __name__ == "__main__":
    main()
