import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import choices  # noqa: E402
import rae  # noqa: E402

ENGINES = (0, 3)
LATENCY = (5, 8)
TRACK_SKEW = -1234
FREQUENCY_MAX = (1 << 23) - 1
FREQUENCY_MIN = -(1 << 23)
PHASE_ADDRESS = 0x080
FREQUENCY_ADDRESS = 0x0A0
WRAPS_ADDRESS = 0x0C0
HEAD_OFFSET_ADDRESS = 0x040
READER_POSITION_ADDRESS = 0x060

# local channels of each unit that head for the top limit of F first, and those that head for the
# bottom first; the others take random samples
RISING = ((1, 3, 6), (0, 5, 7))
FALLING = ((0, 4, 7), (2, 3, 6))

# A traverse drives both groups of channels into their limits, and a hover then holds them there
# under each of its settings of kp and ki, with a few steps away from the limit.
PLAN = (
    ('random', [(2, 3)]),
    ('traverse', [(0, 7)], +1),
    ('hover', [(0, 7), (0, 0), (1, 2)], +1),
    ('traverse', [(7, 7)], -1),
    ('hover', [(7, 7), (7, 1), (4, 4)], -1),
    ('traverse', [(3, 7)], +1),
    ('hover', [(5, 6), (2, 5), (6, 3), (3, 0)], +1),
    ('random', [(2, 3)]),
)
RANDOM_PERIODS = 60
HOVER_PERIODS = 70
SATURATED_UPDATES = 4
TRAVERSE_LIMIT = 6000
HOVER_AWAY = 3
HOVER_CYCLE = 13


def signed_error(last, y):
    return choices.LOOP_SIGN * (last * rae.slicer(y) - y * rae.slicer(last))


def sample_table():
    """Samples that give a phase detector output of each sign after a last sample."""
    table = {}
    for last in range(-128, 128):
        for sign in (-1, 1):
            found = [(y, signed_error(last, y)) for y in range(-128, 128)]
            found = [(y, e) for y, e in found if e * sign > 0]
            largest = max(abs(e) for _, e in found)
            strong = [y for y, e in found if 2 * abs(e) >= largest]
            table[last, sign] = ([y for y, _ in found], strong)
    return table


ORDER = {engine: [rae.channel_of(engine, group) % 8 for group in range(8)] for engine in ENGINES}


def channel_of(engine, group):
    return ORDER[engine][group % 8]


def pack(fields):
    word = 0
    for value, width in fields:
        word = (word << width) | (value & ((1 << width) - 1))
    return word


class Unit:
    def __init__(self, index, rng):
        self.index = index
        self.engine = ENGINES[index]
        self.latency = LATENCY[index]
        self.phase = [0] * 8
        self.frequency = [0] * 8
        self.last = [0] * 8
        self.primed = [False] * 8
        self.skip_pending = [False] * 8
        self.repeat_pending = [False] * 8
        self.skips = [0] * 8
        self.repeats = [0] * 8
        self.head_offset = [0] * 8
        self.reader_position = [0] * 8
        self.base = {}
        self.flags = {}
        self.updates = [0] * 8
        self.saturated = [0] * 8
        self.hover_offset = [rng.randrange(HOVER_CYCLE) for _ in range(8)]
        self.start_periods = set()
        self.stopped_periods = set()
        self.periods = {}

    def role(self, channel):
        if channel in RISING[self.index]:
            return 1
        if channel in FALLING[self.index]:
            return -1
        return 0

    def period_flags(self, period):
        """Run, start and whether samples can be valid, for a lane that stops and starts again."""
        if period not in self.periods:
            self.periods[period] = self.lane_state(period)
        return self.periods[period]

    def lane_state(self, period):
        if period in self.stopped_periods or period < min(self.start_periods):
            return 0, 0, False
        if period in self.start_periods:
            return 1, 1, False
        # the delay line fills over the first periods after a start
        last_start = max(p for p in self.start_periods if p <= period)
        return 1, 0, period - last_start >= 4

    def restart(self, period):
        self.stopped_periods |= {period, period + 1}
        self.start_periods.add(period + 2)


class Generator:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.table = sample_table()
        self.units = [Unit(u, self.rng) for u in range(2)]
        self.stage = 0
        self.setting = 0
        self.stage_period = 0
        self.gains = PLAN[0][1][0]
        self.gain_change = None
        self.stimulus = []
        self.expected = {}
        self.reads = {}
        self.saturating = {}
        self.reached = {}
        self.wraps = {'skip': 0, 'repeat': 0, 'skip saturated': 0, 'repeat saturated': 0}
        self.done = False
        self.initial_writes = 0
        for unit, offset in zip(self.units, (0, 7)):
            unit.start_periods = {2}
            unit.restart(27 + offset)

    # stage plan
    def direction(self, unit, channel):
        kind = PLAN[self.stage][0]
        role = unit.role(channel)
        if kind == 'random' or role == 0:
            return 0
        sign = role * PLAN[self.stage][2]
        if kind == 'hover':
            position = (unit.updates[channel] + unit.hover_offset[channel]) % HOVER_CYCLE
            if position < HOVER_AWAY:
                return -sign
        return sign

    def stage_finished(self):
        kind = PLAN[self.stage][0]
        if kind == 'random':
            return self.stage_period >= RANDOM_PERIODS
        if kind == 'hover':
            return self.stage_period >= HOVER_PERIODS
        if self.stage_period > TRAVERSE_LIMIT:
            sys.exit('FAIL: loop saturation stimulus: traverse %d reaches no limit of F' % self.stage)
        return all(unit.saturated[c] >= SATURATED_UPDATES
                   for unit in self.units for c in range(8) if unit.role(c))

    def next_period(self, cycle):
        self.stage_period += 1
        kind = PLAN[self.stage][0]
        settings = PLAN[self.stage][1]
        if kind == 'hover' and self.stage_period % HOVER_PERIODS == 0 and self.setting + 1 < len(settings):
            self.setting += 1
            self.stage_period = 0
            self.gain_change = (cycle + self.rng.randrange(8), settings[self.setting])
            return
        if not self.stage_finished():
            return
        if self.stage + 1 == len(PLAN):
            self.done = True
            return
        self.stage += 1
        self.setting = 0
        if PLAN[self.stage][0] == 'random':
            for unit, offset in zip(self.units, (5, 8)):
                unit.restart(cycle // 8 + offset)
        self.stage_period = 0
        for unit in self.units:
            unit.saturated = [0] * 8
        self.gain_change = (cycle + self.rng.randrange(8), PLAN[self.stage][1][0])

    # register bus
    def plan_access(self):
        rng = self.rng
        if self.initial_writes < 32:
            index = self.initial_writes
            self.initial_writes += 1
            engine = ENGINES[index // 16]
            channel = index % 8
            if index % 16 < 8:
                return True, HEAD_OFFSET_ADDRESS + 8 * engine + channel, self.initial_head_offset(channel)
            return True, READER_POSITION_ADDRESS + 8 * engine + channel, rng.randrange(256)

        engine = rng.choice(ENGINES)
        channel = rng.randrange(8)
        choice = rng.random()
        if choice < 0.30:
            return False, PHASE_ADDRESS + 8 * engine + channel, 0
        if choice < 0.60:
            return False, FREQUENCY_ADDRESS + 8 * engine + channel, 0
        if choice < 0.75:
            return False, WRAPS_ADDRESS + 8 * engine + channel, 0
        if choice < 0.80:
            return False, HEAD_OFFSET_ADDRESS + 8 * engine + channel, 0
        if choice < 0.85:
            return False, READER_POSITION_ADDRESS + 8 * engine + channel, 0
        if choice < 0.92:
            foreign = rng.choice((8, 16, 0x100, 0x200, 0x800))
            base = rng.choice((0x000, 0x020, 0x0E0, PHASE_ADDRESS, FREQUENCY_ADDRESS, WRAPS_ADDRESS))
            return rng.random() < 0.5, (base + 8 * engine + channel) ^ foreign, rng.getrandbits(32)
        if choice < 0.97:
            return True, WRAPS_ADDRESS + 8 * engine + channel, rng.getrandbits(32)
        if choice < 0.985:
            return True, HEAD_OFFSET_ADDRESS + 8 * engine + channel, rng.randrange(1 << 14)
        return True, READER_POSITION_ADDRESS + 8 * engine + channel, rng.randrange(256)

    def initial_head_offset(self, channel):
        # one channel of each unit sits on each end of the delay range
        if channel == 0:
            return 16383
        if channel == 1:
            return 7720
        return self.rng.randrange(2000, 12000)

    def decode(self, address):
        if address >> 8:
            return None
        kind = (address >> 5) & 7
        if kind < 2 or kind > 6:
            return None
        for unit in self.units:
            if (address >> 3) & 3 == unit.engine:
                return unit, kind, address & 7
        return None

    def read_value(self, unit, kind, channel):
        value = {
            2: unit.head_offset[channel],
            3: unit.reader_position[channel],
            4: unit.phase[channel],
            5: unit.frequency[channel],
            6: unit.skips[channel] | unit.repeats[channel] << 8,
        }[kind]
        return value & 0xFFFFFFFF

    # loop step of one visit, at the end of its visit cycle 6
    def loop_step(self, unit, visit):
        channel = channel_of(unit.engine, visit % 8)
        run, start, valid = unit.flags.get(visit, (0, 0, 0))
        kp, ki = self.gains
        y = self.rng.randrange(-128, 128)
        update = high = low = False
        if start:
            unit.phase[channel] = 0
            unit.frequency[channel] = 0
            unit.last[channel] = 0
            unit.primed[channel] = False
            unit.skip_pending[channel] = False
            unit.repeat_pending[channel] = False
        elif not run:
            pass
        elif unit.repeat_pending[channel]:
            unit.repeat_pending[channel] = False
        elif not valid:
            pass
        elif not unit.primed[channel]:
            unit.last[channel] = y
            unit.primed[channel] = True
        else:
            sign = self.direction(unit, channel)
            if sign:
                every, strong = self.table[unit.last[channel], sign]
                y = self.rng.choice(strong if self.rng.random() < 0.85 else every)
            error = signed_error(unit.last[channel], y)
            total = unit.frequency[channel] + (error << ki)
            high = total > FREQUENCY_MAX
            low = total < FREQUENCY_MIN
            phase, frequency, skip, repeat = rae.loop_update(
                unit.phase[channel], unit.frequency[channel], unit.last[channel], y, kp, ki)
            unit.phase[channel] = phase
            unit.frequency[channel] = frequency
            unit.last[channel] = y
            unit.skip_pending[channel] = skip
            unit.repeat_pending[channel] = repeat
            if skip:
                unit.skips[channel] = min(255, unit.skips[channel] + 1)
            if repeat:
                unit.repeats[channel] = min(255, unit.repeats[channel] + 1)
            update = True
            unit.updates[channel] += 1
            if frequency in (FREQUENCY_MAX, FREQUENCY_MIN):
                self.reached[unit.index, channel, frequency] = True
            if sign and frequency == (FREQUENCY_MAX if sign > 0 else FREQUENCY_MIN):
                unit.saturated[channel] += 1
            if high or low:
                key = (kp, ki, 'high' if high else 'low')
                self.saturating[key] = self.saturating.get(key, 0) + 1
            self.wraps['skip'] += skip
            self.wraps['repeat'] += repeat
            self.wraps['skip saturated'] += skip and high
            self.wraps['repeat saturated'] += repeat and low
        return channel, y, update, high, low

    def run(self):
        cycle = 0
        next_access = 8
        access = None
        while not self.done:
            if cycle % 8 == 0 and cycle:
                self.next_period(cycle)
            if self.gain_change and self.gain_change[0] == cycle:
                self.gains = self.gain_change[1]
                self.gain_change = None
            kp, ki = self.gains

            # register bus: address, data and direction stable from a - 1 to a + 2
            if cycle == next_access - 1:
                write, address, data = self.plan_access()
                access = (next_access, write, address, data)
                next_access += 4 + self.rng.randrange(4)
            if access and access[0] - 1 <= cycle <= access[0] + 2:
                bus = (int(cycle == access[0]), access[1], access[2], access[3])
            else:
                bus = (0, self.rng.getrandbits(1), self.rng.getrandbits(12), self.rng.getrandbits(32))
            target = self.decode(bus[2]) if bus[0] else None
            if target and not bus[1]:
                self.reads[cycle + 2] = (target[0].index, self.read_value(*target))
            elif bus[0] and not bus[1]:
                self.reads[cycle + 2] = (None, 0)

            line = [(1, 4), (kp, 4), (ki, 4), (bus[0], 4), (bus[1], 4), (bus[2], 12), (bus[3], 32),
                    (TRACK_SKEW, 16)]
            checks = self.expected.setdefault(cycle + 1, {})
            for unit in self.units:
                engine = unit.engine

                # flags of the visit in cycle 5
                visit = cycle - 5
                period = visit // 8
                if visit >= 0 and visit not in unit.flags:
                    run, start, settled = unit.period_flags(period)
                    valid = settled and self.rng.random() < 0.97
                    unit.flags[visit] = (run, start, int(valid))
                run, start, valid = unit.flags.get(visit, (0, 0, 0))
                result_channel = channel_of(engine, visit % 8)
                output = {
                    'valid': int(bool(run and valid and not unit.repeat_pending[result_channel])),
                    'lost': int(unit.skip_pending[result_channel]),
                }

                # base of the visit whose cycle -3 this is, and the delay of the next visit
                select_channel = channel_of(engine, (cycle + 3) % 8)
                unit.base[cycle + 3] = (unit.head_offset[select_channel]
                                        + ((TRACK_SKEW * unit.reader_position[select_channel]) >> 5)
                                        + 8 * unit.latency)
                phase_channel = channel_of(engine, (cycle + 1) % 8)
                delay = None
                if cycle + 1 in unit.base and cycle >= 8:
                    delay = rae.clamp(unit.base.pop(cycle + 1) + (unit.phase[phase_channel] >> 10), 0, rae.DELAY_MAX)

                channel, y, update, high, low = self.loop_step(unit, cycle - 6)
                checks[unit.index] = {
                    'state': (channel, unit.phase[channel], unit.frequency[channel], update, high, low),
                    'output': output,
                    'delay': delay,
                }

                line += [(select_channel, 4), (channel_of(engine, (cycle + 2) % 8), 4), (phase_channel, 4),
                         (result_channel, 4), (run, 4), (start, 4), (valid, 4), (y, 8), (unit.latency, 4)]

            # writes land at the end of the access cycle, after the loop step
            if target and bus[1]:
                unit, kind, channel = target
                if kind == 2:
                    unit.head_offset[channel] = bus[3] & 0x3FFF
                elif kind == 3:
                    unit.reader_position[channel] = bus[3] & 0xFF
                elif kind == 6:
                    unit.skips[channel] = 0
                    unit.repeats[channel] = 0

            self.stimulus.append(pack(line))
            cycle += 1
        return cycle

    def expected_line(self, cycle):
        checks = self.expected.get(cycle, {})
        read = self.reads.get(cycle)
        rdata = [0, 0]
        if read and read[0] is not None:
            rdata[read[0]] = read[1]
        fields = [(int(read is not None), 4), (rdata[0], 32), (rdata[1], 32)]
        for index in range(2):
            check = checks.get(index)
            state_flags = output_flags = 0
            channel = phase = frequency = valid = lost = delay = 0
            if check:
                channel, phase, frequency, update, high, low = check['state']
                state_flags = 1 | update << 1 | high << 2 | low << 3
                if check['output']:
                    valid = check['output']['valid']
                    lost = check['output']['lost']
                    output_flags |= 1 | valid << 1
                if check['delay'] is not None:
                    delay = check['delay']
                    output_flags |= 4
            fields += [(state_flags, 4), (output_flags, 4), (channel, 4), (valid, 4), (lost, 4), (delay, 16),
                       (phase, 20), (frequency, 24)]
        return pack(fields)

    def confirm(self):
        failures = []
        for unit in self.units:
            for channel in range(8):
                if not unit.role(channel):
                    continue
                for limit in (FREQUENCY_MAX, FREQUENCY_MIN):
                    if not self.reached.get((unit.index, channel, limit)):
                        failures.append('engine %d channel %d never reaches F = %d' % (unit.engine, channel, limit))
        for stage in PLAN:
            if stage[0] == 'random':
                continue
            for kp, ki in stage[1]:
                for side in ('high', 'low'):
                    if self.saturating.get((kp, ki, side), 0) < 20:
                        failures.append('kp %d ki %d: %d saturating %s updates'
                                        % (kp, ki, self.saturating.get((kp, ki, side), 0), side))
        for kind, count in self.wraps.items():
            if count < 20:
                failures.append('%d wraps of kind %s' % (count, kind))
        return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True)
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()

    generator = Generator(arguments.seed)
    cycles = generator.run()
    print('loop saturation: %d cycles, %d updates' % (cycles, sum(sum(u.updates) for u in generator.units)))
    for kp, ki, side in sorted(generator.saturating):
        if side == 'high':
            print('  kp %d ki %d: %5d saturating high, %5d saturating low'
                  % (kp, ki, generator.saturating[kp, ki, 'high'], generator.saturating.get((kp, ki, 'low'), 0)))
    print('  wraps: ' + ', '.join('%s %d' % item for item in generator.wraps.items()))

    # no files are written for a stimulus that misses a limit, so make cannot take it as done
    failures = generator.confirm()
    if failures:
        print('FAIL: loop saturation stimulus: ' + failures[0])
        sys.exit(1)

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, 'stimulus.hex'), 'w') as handle:
        for word in generator.stimulus:
            handle.write('%040x\n' % word)
    with open(os.path.join(arguments.out, 'expected.hex'), 'w') as handle:
        for cycle in range(cycles + 1):
            handle.write('%057x\n' % generator.expected_line(cycle))


if __name__ == '__main__':
    main()
