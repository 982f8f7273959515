import functools
import random
import sys

import afe
import choices
import generate
import rae


def check_table():
    assert rae.COEFFICIENTS[0] == (0, 256, 0, 0), rae.COEFFICIENTS[0]
    assert rae.COEFFICIENTS[32] == (-16, 144, 144, -16), rae.COEFFICIENTS[32]
    for mu in range(1, 64):
        mirrored = tuple(reversed(rae.COEFFICIENTS[64 - mu]))
        assert rae.COEFFICIENTS[mu] == mirrored, mu
        assert all(-512 <= h < 512 for h in rae.COEFFICIENTS[mu]), mu


def check_interpolation():
    # a ramp and a cubic are reproduced by the cubic weights
    ramp = [-60, -20, 20, 60]
    assert rae.interpolate(ramp, 0) == -20
    assert rae.interpolate(ramp, 16) == -10
    assert rae.interpolate(ramp, 32) == 0
    assert rae.interpolate(ramp, 48) == 10
    cubic = [round(((k - 1) ** 3) * 8) for k in range(4)]
    assert rae.interpolate(cubic, 32) == 1, rae.interpolate(cubic, 32)
    assert rae.interpolate([127, 127, 127, 127], 20) == 127
    assert rae.interpolate([-128, -128, -128, -128], 40) == -128


def lock_errors(sign=None, samples=3000, phase=0.37, seed=5):
    """Decision errors of one channel's loop in its last 1000 samples."""
    saved = choices.LOOP_SIGN
    if sign is not None:
        choices.LOOP_SIGN = sign
    try:
        rng = random.Random(seed)
        bits = [rng.choice((-1, 1)) for _ in range(samples + 64)]
        pulse = [afe.raised_cosine(x / 64.0, 0.3) for x in range(-8 * 64, 8 * 64 + 1)]

        def signal(time):
            total = 0.0
            for b in range(int(time) - 7, int(time) + 8):
                index = int(round((time - b) * 64)) + 8 * 64
                if 0 <= b < len(bits) and 0 <= index < len(pulse):
                    total += bits[b] * pulse[index]
            return max(-128, min(127, int(round(60 * total))))

        line = [signal(n + phase) for n in range(samples)]
        phase_register, frequency, last, primed = 0, 0, 0, False
        decisions = []
        for n in range(8, samples):
            delay = rae.clamp(256 + (phase_register >> 10), 0, rae.DELAY_MAX)
            position = 64 * (n - 3) - delay
            m, mu = position >> 6, position & 63
            y = rae.interpolate(line[m - 1:m + 3], mu)
            if primed:
                phase_register, frequency, _, _ = rae.loop_update(phase_register, frequency, last, y, 2, 3)
            primed = True
            last = y
            decisions.append((n, rae.slicer(y)))
        tail = decisions[-1000:]
        best = max(sum(1 for n, d in tail if d == bits[n + shift]) for shift in range(-12, 4))
        return len(tail) - best
    finally:
        choices.LOOP_SIGN = saved


def check_lock():
    errors = lock_errors()
    assert errors <= 20, 'the loop did not lock: %d decision errors in 1000' % errors
    return errors


def check_broken():
    errors = lock_errors(sign=-choices.LOOP_SIGN)
    assert errors > 100, 'the inverted detector locked too: %d decision errors in 1000' % errors
    return errors


def check_block(grade):
    generate.use_grade(grade)
    case = generate.Case('check', 40, 3)
    case.reset_release()
    case.read(1, 0x000, tag='ID')
    case.setup_chain(8)
    case.stimulus()
    block = case.simulate()
    assert not block.problems, block.problems
    assert case.ops[0].result == rae.ID_VALUE, case.ops[0].result
    latencies = block.core.latency
    assert all(1 <= latency <= 8 for latency in latencies), latencies
    tail = [(word >> 88) & 15 for word in block.lines[-400:]]
    assert all(v == 15 for v in tail), 'det_valid not 1111 at the end'
    groups = [(word >> 80) & 7 for word in block.lines[-16:]]
    assert groups == [(groups[0] + i) % 8 for i in range(16)], groups
    return latencies


def main():
    # with --broken every check runs on an inverted phase detector, and the lock checks must fail
    if '--broken' in sys.argv:
        choices.LOOP_SIGN = -1
    checks = [
        ('coefficient table', check_table),
        ('interpolation', check_interpolation),
        ('loop lock with the specified sign', check_lock),
        ('loop with the detector inverted must fail to lock', check_broken),
    ]
    for grade in generate.GRADES:
        checks.append(('block start-up, alignment and register port at %s MHz' % grade,
                       functools.partial(check_block, grade)))
    failed = 0
    for name, check in checks:
        try:
            result = check()
            print('PASS %s%s' % (name, '' if result is None else ' (%s)' % (result,)))
        except AssertionError as error:
            print('FAIL %s: %s' % (name, error))
            failed += 1
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
