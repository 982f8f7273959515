import math
import random

PULSE_SPAN = 8
PULSE_STEPS = 1024


def raised_cosine(x, rolloff):
    if abs(x) < 1e-9:
        return 1.0
    denominator = 1.0 - (2.0 * rolloff * x) ** 2
    if abs(denominator) < 1e-9:
        return (math.pi / 4.0) * math.sin(math.pi * x) / (math.pi * x)
    return math.sin(math.pi * x) / (math.pi * x) * math.cos(math.pi * rolloff * x) / denominator


class Tape:
    """Bit position of the tape against time, from a list of (time in ps, bits per sample)."""

    def __init__(self, segments, phase, sample_ps):
        self.sample_ps = sample_ps
        self.starts = []
        position = phase
        previous = None
        for time, rate in sorted(segments):
            if previous is not None:
                position += (time - previous[0]) * previous[1] / sample_ps
            self.starts.append((time, position, rate))
            previous = (time, rate)

    def bits(self, time):
        start = self.starts[0]
        for entry in self.starts:
            if entry[0] <= time:
                start = entry
            else:
                break
        return start[1] + (time - start[0]) * start[2] / self.sample_ps


class Afe:
    """The four AFE parts: tape signals of 32 data readers and 2 servo readers, sampled and serialized."""

    def __init__(self, scenario):
        self.scenario = sc = scenario
        self.sample_ps = sc['sample_ps']
        self.tape = Tape(sc['tape_rate'], sc.get('tape_phase', 0.3), self.sample_ps)
        rng = random.Random(sc['seed'])
        self.noise = random.Random(sc['seed'] + 1)
        total_bits = int(self.tape.bits(sc['end'] + 4 * self.sample_ps)) + 64
        self.data = [[rng.choice((-1, 1)) for _ in range(total_bits + 64)] for _ in range(32)]
        self.rolloff = sc.get('rolloff', 0.5)
        self.table = [raised_cosine(i / PULSE_STEPS - PULSE_SPAN, self.rolloff)
                      for i in range(2 * PULSE_SPAN * PULSE_STEPS + 1)]
        self.samples = [self.lane_samples(k) for k in range(4)]

    def reader_lead(self, channel):
        sc = self.scenario
        x = (channel + 0.5) / 32.0
        return (sc['head_lead'][channel] + sc['tape_skew'] * x) * self.sample_ps

    def data_signal(self, channel, time):
        if channel < 0 or channel > 31:
            return 0.0
        position = self.tape.bits(time + self.reader_lead(channel)) + 32
        bits = self.data[channel]
        total = 0.0
        centre = int(math.floor(position))
        for b in range(centre - PULSE_SPAN + 1, centre + PULSE_SPAN + 1):
            if 0 <= b < len(bits):
                offset = position - b
                index = int(round((offset + PULSE_SPAN) * PULSE_STEPS))
                if 0 <= index < len(self.table):
                    total += bits[b] * self.table[index]
        return total * self.scenario['amplitude']

    def data_bit(self, channel, bit):
        return self.data[channel][bit + 32]

    def servo_signal(self, reader, time):
        sc = self.scenario
        servo = sc['servo']
        sample = self.sample_ps
        lead = 0.0
        if reader == 3:
            lead = (sc['tape_skew'] + self.step_value(servo.get('reader3_lead', [(0, 0.0)]), time / sample)) * sample
        local = time + lead - servo['start'] * sample
        frame = servo['frame'] * sample
        sigma = servo.get('width', 1.0) * sample
        n0 = int(math.floor(local / frame))
        total = 0.0
        for n in range(n0 - 1, n0 + 2):
            if n < 0:
                continue
            forward = n * frame
            stripe_time = forward / sample + servo['start']
            ratio = self.step_value(servo['ratio'], stripe_time)
            backward = forward + ratio * frame
            if not self.stripe_lost(servo, 'forward', stripe_time):
                total += math.exp(-0.5 * ((local - forward) / sigma) ** 2)
            if not self.stripe_lost(servo, 'backward', stripe_time):
                total -= math.exp(-0.5 * ((local - backward) / sigma) ** 2)
        return total * servo['amplitude']

    @staticmethod
    def stripe_lost(servo, kind, stripe_time):
        """Stripes missing from the tape, by the time of their frame's forward stripe in samples."""
        return any(first <= stripe_time < last for first, last in servo.get('lost', {}).get(kind, []))

    @staticmethod
    def step_value(steps, sample_time):
        value = steps[0][1]
        for time, step in steps:
            if time <= sample_time:
                value = step
        return value

    def quantize(self, value):
        sigma = self.scenario.get('noise', 0.0)
        if sigma:
            value += self.noise.gauss(0.0, sigma)
        return max(-128, min(127, int(round(value))))

    def sample_time(self, k, j):
        sc = self.scenario
        return sc['rx_first'][k] + (sc['frame_phase'][k] + 8 * j) * sc['rx_period'][k] // 2

    def lane_samples(self, k):
        sc = self.scenario
        count = sc['bit_times'] // 8 + 3
        crosstalk = sc['crosstalk']
        result = []
        for j in range(-1, count):
            time = self.sample_time(k, j)
            clean = {ch: self.data_signal(ch, time) for ch in range(8 * k - 1, 8 * k + 9)}
            word = []
            for pin in range(8):
                ch = 8 * k + pin
                value = clean[ch] + crosstalk * (clean[ch - 1] + clean[ch + 1])
                word.append(self.quantize(value))
            if k in (0, 3):
                word.append(self.quantize(self.servo_signal(k, time)))
            else:
                word.append(0)
            result.append(word)
        return result

    def pins(self, k):
        """Pin values of lane k for every bit time: servo at bit 10, frame at bit 8, data at bits 7:0."""
        sc = self.scenario
        phase = sc['frame_phase'][k]
        samples = self.samples[k]
        values = []
        for i in range(sc['bit_times']):
            j = (i - phase) // 8
            b = (i - phase) % 8
            word = samples[j + 1]
            value = int(b == 0) << 8
            for pin in range(8):
                value |= ((word[pin] >> (7 - b)) & 1) << pin
            if k in (0, 3):
                value |= ((word[8] >> (7 - b)) & 1) << 10
            values.append(value)

        # frame pin faults, as (bit time, level)
        for i, level in sc.get('frame_edits', {}).get(k, []):
            if 0 <= i < len(values):
                values[i] = (values[i] & ~(1 << 8)) | (int(level) << 8)
        return values
