import heapq
from fractions import Fraction

import choices

ID_VALUE = 0x52414531
DELAY_MAX = 16000
PHASE_ONE = 65536


def gray(value):
    return value ^ (value >> 1)


def ungray(code):
    value = code
    value ^= value >> 1
    value ^= value >> 2
    return value & 7


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def sat8(value):
    return clamp(value, -128, 127)


def coefficient(mu):
    u = Fraction(mu)
    values = (
        -u * (u - 64) * (u - 128) / 6144,
        (u + 64) * (u - 64) * (u - 128) / 2048,
        -(u + 64) * u * (u - 128) / 2048,
        (u + 64) * u * (u - 64) / 6144,
    )
    return tuple(int((v + Fraction(1, 2)).__floor__()) for v in values)


COEFFICIENTS = [coefficient(mu) for mu in range(64)]


def interpolate(samples, mu):
    taps = COEFFICIENTS[mu]
    total = sum(h * x for h, x in zip(taps, samples))
    return sat8((total + 128) >> 8)


def cancel(x, tap_word, left, right, left_prev, right_prev):
    taps = [signed(tap_word >> (8 * i), 8) for i in range(4)]
    for i in range(choices.XTALK_TAPS, 4):
        taps[i] = 0
    total = taps[0] * left + taps[1] * right + taps[2] * left_prev + taps[3] * right_prev
    return sat8(x - ((total + 128) >> 8))


def slicer(value):
    return 1 if value >= 0 else -1


def loop_update(phase, frequency, last, y, kp, ki):
    error = choices.LOOP_SIGN * (last * slicer(y) - y * slicer(last))
    frequency = clamp(frequency + (error << ki), -(1 << 23), (1 << 23) - 1)
    total = phase + (error << kp) + (frequency >> 8)
    skip = repeat = False
    if total >= PHASE_ONE:
        total -= PHASE_ONE
        skip = True
    elif total < -PHASE_ONE:
        total += PHASE_ONE
        repeat = True
    return clamp(total, -PHASE_ONE, PHASE_ONE - 1), frequency, skip, repeat


def channel_of(engine, group):
    return (7 - group, 8 + group, 23 - group, 24 + group)[engine]


def group_of(channel):
    engine = channel // 8
    local = channel % 8
    return engine, (7 - local if engine in (0, 2) else local)


class Op:
    def __init__(self, start, write, address, data=0, tag=''):
        self.start = start
        self.write = write
        self.address = address
        self.data = data
        self.tag = tag
        self.compare = not write
        self.expected = None
        self.result = None
        self.access_cycle = None
        self.access_slot = None
        self.accesses = 0
        self.accepts = 0
        self.issue_edge = None
        self.done_edge = None
        self.abandon = False
        self.abandoned = False
        self.hold = 0
        self.times = {}


class LaneRx:
    def __init__(self, index, pins):
        self.index = index
        self.pins = pins
        self.reset_pin = 0
        self.written = 0
        self.dropped_full = 0
        # the FIFO's words have no reset, so the read side can still take one before it sees the reset
        self.fifo = [None] * 4
        self.clear()

    def clear(self):
        self.reset_sync = [0, 0]
        self.core_sync = [0, 0]
        self.read_sync = [0, 0, 0]
        self.fall_bits = 0
        self.rise_count = 0
        self.bit_count = 0
        self.framed = False
        self.first_mark = None
        self.next_mark = None
        self.sample_start = None
        self.sample_bits = 0
        self.pending = []
        self.write_pointer = 0
        self.toggle = 0

    def assert_reset(self):
        self.reset_pin = 0
        self.clear()

    def functional(self):
        return self.reset_pin and self.reset_sync[1]

    def fall(self, bit_time):
        if self.functional():
            self.fall_bits = self.pins(bit_time)
        else:
            self.fall_bits = 0

    def rise(self, bit_time, snap):
        if not self.reset_pin:
            return
        if not self.reset_sync[1]:
            self.reset_sync = [1, self.reset_sync[0]]
            return

        flush = not self.core_sync[1]
        due = [w for w in self.pending if w[0] == self.rise_count]
        self.pending = [w for w in self.pending if w[0] != self.rise_count]
        if flush:
            self.write_pointer = 0
            self.toggle = 0
        else:
            for _, word in due:
                fill = (self.write_pointer - ungray(self.read_sync[2])) & 7
                if fill >= 4:
                    self.toggle ^= 1
                    self.dropped_full += 1
                else:
                    self.fifo[self.write_pointer & 3] = word
                    self.write_pointer = (self.write_pointer + 1) & 7
                    self.written += 1

        bits = (self.fall_bits, self.pins(bit_time))
        marks = [(b >> 8) & 1 for b in bits]
        if marks[0] and marks[1]:
            marks[0] = 0
        for b, mark in zip(bits, marks):
            self.frame_bit(b, mark)

        self.read_sync = [snap['read_pointer'][self.index], self.read_sync[0], self.read_sync[1]]
        self.core_sync = [snap['core_reset_pin'], self.core_sync[0]]
        self.rise_count += 1

    def frame_bit(self, bits, mark):
        count = self.bit_count
        self.bit_count += 1
        begin = False
        if self.framed:
            if count == self.next_mark:
                if mark:
                    begin = True
                else:
                    self.framed = False
                    self.first_mark = None
            elif mark:
                self.framed = False
                self.first_mark = count
        elif mark:
            if self.first_mark is not None and count - self.first_mark == 8:
                self.framed = True
                begin = True
            else:
                self.first_mark = count
        if not self.framed:
            self.sample_start = None
        if begin:
            self.sample_start = count
            self.next_mark = count + 8
            self.sample_bits = [0] * 9
        if self.sample_start is not None:
            for pin in range(8):
                self.sample_bits[pin] = (self.sample_bits[pin] << 1) | ((bits >> pin) & 1)
            self.sample_bits[8] = (self.sample_bits[8] << 1) | ((bits >> 10) & 1)
            if count == self.sample_start + 7:
                word = 0
                for pin in range(9):
                    word |= (self.sample_bits[pin] & 0xFF) << (8 * pin)
                self.pending.append((self.rise_count + 2, word))
                self.sample_start = None


class Core:
    def __init__(self, block):
        self.block = block
        self.reset_pin = 0
        self.cycle = None
        self.reset_sync = [0, 0]
        # the read data register has no reset, so a transfer acknowledged before a core reset keeps its data
        self.read_data = 0
        self.clear()

    def clear(self):
        self.cycle = None
        self.reset_sync = [0, 0]
        self.write_sync = [[0, 0, 0] for _ in range(4)]
        self.toggle_sync = [[0, 0, 0, 0] for _ in range(4)]
        self.rx_reset_sync = [[0, 0] for _ in range(4)]
        self.read_position = [0] * 4
        self.read_pointer = [0] * 4
        self.running = [False] * 4
        self.visible_slot = [0] * 4
        self.visible_cycle = [None] * 4
        self.overflows = [0] * 4
        self.underruns = [0] * 4
        self.latency = [0] * 4
        self.index = [0] * 4
        self.filled = [0] * 4
        self.out_run = [False] * 4
        self.out_start = [False] * 4
        self.out_word = [0] * 4
        self.out_index = [0] * 4
        self.out_filled = [0] * 4
        self.out_latency = [0] * 4

        self.enable = 0xF
        self.kp = 2
        self.ki = 3
        self.threshold = 64
        self.hysteresis = 256

        self.head = [0] * 32
        self.position = [0] * 32
        self.phase = [0] * 32
        self.frequency = [0] * 32
        self.last = [0] * 32
        self.primed = [False] * 32
        self.skip_pending = [False] * 32
        self.repeat_pending = [False] * 32
        self.skips = [0] * 32
        self.repeats = [0] * 32
        self.base = [0] * 32
        self.visit = [None] * 32
        self.previous = [None] * 32
        self.tap_capture = [0] * 32
        self.taps = [0] * 32

        self.live_b = False
        self.band = 0
        self.copy_first = None
        self.copy_source = None

        self.servo_previous = [0, 0]
        self.pulse_positive = None
        self.pulse_negative = None
        self.pulse_reader3 = None
        self.divider_period = None
        self.track_due = []
        self.trk_valid = 0
        self.trk_position = 0
        self.trk_skew = 0
        self.band_update_cycle = None

        self.det_valid = 0
        self.det_lost = 0
        self.det_data = 0

        self.request_sync = [0, 0]
        self.port_state = 'idle'
        self.port_c0 = None
        self.port_op = None
        self.port_value = 0
        self.ack = 0

    def assert_reset(self):
        self.reset_pin = 0
        self.clear()

    def slot(self):
        return 0 if self.cycle is None else self.cycle % 8

    def outputs(self):
        word = 0
        if self.cycle is not None:
            word |= self.det_valid << 88
            word |= self.det_lost << 84
            word |= (self.cycle % 8) << 80
            word |= self.det_data << 48
            word |= self.trk_valid << 44
            word |= (self.trk_position & 0xFFFF) << 16
            word |= self.trk_skew & 0xFFFF
        return word

    def edge(self, snap):
        if not self.reset_pin:
            return
        if not self.reset_sync[1]:
            self.reset_sync = [1, self.reset_sync[0]]
            if self.reset_sync[1]:
                self.cycle = 0
            if not choices.CORE_SYNC_FLOPS_RESET:
                self.shift_synchronizers(snap)
            return
        self.end_of_cycle(snap)
        self.cycle += 1

    def shift_synchronizers(self, snap):
        block = self.block
        for k in range(4):
            self.write_sync[k] = [snap['write_pointer'][k]] + self.write_sync[k][:2]
            self.toggle_sync[k] = [snap['toggle'][k]] + self.toggle_sync[k][:3]
            self.rx_reset_sync[k] = [snap['rx_reset_pin'][k], self.rx_reset_sync[k][0]]
        if snap['request'] and not self.request_sync[0] and snap['request_op'] is not None:
            snap['request_op'].times.setdefault('sample', self.block.now)
        self.request_sync = [snap['request'], self.request_sync[0]]

    # register map
    def read_register(self, address):
        block = self.block
        if address == 0x000:
            return ID_VALUE
        if address == 0x001:
            return self.enable
        # COMMAND reads as zero (WRITE_ONLY_READS_ZERO)
        if address == 0x003:
            value = sum(1 << k for k in range(4) if self.running[k])
            if self.copy_busy():
                value |= 1 << 4
            if self.live_b:
                value |= 1 << 5
            return value | (self.band << 8)
        if address == 0x004:
            return self.kp | (self.ki << 4)
        if address == 0x005:
            return self.threshold | (self.hysteresis << 16)
        if address == 0x006:
            return (self.trk_position & 0xFFFF) | ((self.trk_skew & 0xFFFF) << 16)
        if 0x008 <= address <= 0x00B:
            k = address - 0x008
            value = self.overflows[k] | (self.underruns[k] << 8) | (self.latency[k] << 16)
            return value | (int(self.running[k]) << 20)
        if 0x040 <= address <= 0x05F:
            return self.head[address - 0x040]
        if 0x060 <= address <= 0x07F:
            return self.position[address - 0x060]
        if 0x080 <= address <= 0x09F:
            return self.phase[address - 0x080] & 0xFFFFFFFF
        if 0x0A0 <= address <= 0x0BF:
            return self.frequency[address - 0x0A0] & 0xFFFFFFFF
        if 0x0C0 <= address <= 0x0DF:
            i = address - 0x0C0
            return self.skips[i] | (self.repeats[i] << 8)
        if 0x200 <= address <= 0x3FF:
            bank = block.bank_a if self.live_b else block.bank_b
            value = bank.get(address - 0x200)
            if value is None:
                block.problem('read of an unwritten tap word 0x%03x' % address)
                return 0
            return value
        return 0

    def write_register(self, address, data):
        block = self.block
        swap = False
        if address == 0x001:
            self.enable = data & 0xF
        elif address == 0x002:
            swap = bool(data & 1)
        elif address == 0x004:
            self.kp = data & 7
            self.ki = (data >> 4) & 7
        elif address == 0x005:
            self.threshold = data & 0xFF
            self.hysteresis = (data >> 16) & 0xFFF
        elif 0x008 <= address <= 0x00B:
            self.overflows[address - 0x008] = 0
            self.underruns[address - 0x008] = 0
        elif 0x040 <= address <= 0x05F:
            self.head[address - 0x040] = data & 0x3FFF
        elif 0x060 <= address <= 0x07F:
            self.position[address - 0x060] = data & 0xFF
        elif 0x0C0 <= address <= 0x0DF:
            self.skips[address - 0x0C0] = 0
            self.repeats[address - 0x0C0] = 0
        elif 0x200 <= address <= 0x3FF:
            bank = block.bank_a if self.live_b else block.bank_b
            bank[address - 0x200] = data & 0xFFFFFFFF
        if swap:
            self.live_b = not self.live_b
        return swap

    def copy_busy(self):
        return self.copy_first is not None and self.copy_first <= self.cycle <= self.copy_first + 33

    # one core_clk cycle, ending at the current edge
    def end_of_cycle(self, snap):
        block = self.block
        c = self.cycle
        s = c % 8

        # register read in the access cycle
        access = self.port_state == 'busy' and c == self.port_c0 + 2
        if access:
            op = self.port_op
            self.port_value = self.read_register(op.address) if not op.write else 0
            op.accesses += 1
            op.access_cycle = c
            op.access_slot = s
            op.access_edge = len(block.lines)
            block.access_log.append((c, op))

        # engines
        new_valid = self.det_valid
        new_lost = self.det_lost
        new_data = self.det_data
        for step in (-3, 0, 3, 5, 6):
            group = (s - 1 - step) % 8
            period = (c - step - group - 1) // 8
            if period < 0:
                continue
            for engine in range(4):
                channel = channel_of(engine, group)
                if step == -3:
                    self.base[channel] = (self.head[channel]
                                          + ((self.trk_skew * self.position[channel]) >> 5)
                                          + 8 * self.out_latency[engine])
                elif step == 0:
                    self.visit_read(channel, engine, period)
                elif step == 3:
                    self.tap_capture[channel] = self.taps[channel]
                elif step == 5:
                    self.visit_cancel(channel, period)
                else:
                    # gains as held in visit cycle 6 (LOOP_GAINS_CYCLE)
                    valid, lost, y = self.visit_loop(channel, period)
                    new_valid = (new_valid & ~(1 << engine)) | (valid << engine)
                    new_lost = (new_lost & ~(1 << engine)) | (lost << engine)
                    new_data = (new_data & ~(0xFF << (8 * engine))) | ((y & 0xFF) << (8 * engine))
        self.det_valid, self.det_lost, self.det_data = new_valid, new_lost, new_data

        # servo decoder
        if s == choices.SERVO_DECODE_OFFSET:
            self.servo_decode(c)

        # track outputs and band
        band_changed = False
        self.trk_valid = 0
        for due in list(self.track_due):
            if due[0] == c + 1:
                self.trk_valid = 1
                self.trk_position = due[1]
                self.trk_skew = due[2]
                self.band_update_cycle = c + 1
                self.track_due.remove(due)
        if self.band_update_cycle == c:
            self.band_update_cycle = None
            position = self.trk_position
            candidate = position >> 12
            b = self.band
            if candidate > b and position >= 4096 * (b + 1) + self.hysteresis:
                self.band = candidate
                band_changed = True
            elif candidate < b and position < 4096 * b - self.hysteresis:
                self.band = candidate
                band_changed = True
            if band_changed:
                block.band_log.append((c, self.band))

        # tap copy, a word due at the end of a restarting cycle still lands (COPY_WRITE_AT_RESTART_LANDS)
        if self.copy_first is not None:
            j = c - self.copy_first - 2
            if 0 <= j <= 31:
                live_bank, band = self.copy_source
                word = live_bank.get(band * 32 + j)
                if word is None:
                    block.problem('copy of an unwritten tap word, band %d channel %d' % (band, j))
                    word = 0
                self.taps[j] = word
            if j >= 31:
                self.copy_first = None

        # lane aligner
        for k in range(4):
            self.align(k, c, s)

        # register write, after the counts so that a clear wins (CLEAR_WINS_OVER_COUNT)
        swapped = False
        if access and self.port_op.write:
            swapped = self.write_register(self.port_op.address, self.port_op.data)
        if swapped or band_changed:
            self.copy_first = c + 1
            self.copy_source = (block.bank_b if self.live_b else block.bank_a, self.band)
            block.copy_log.append((c + 1, self.band, 'B' if self.live_b else 'A'))

        # register port, core_clk side
        seen = self.request_sync[1]
        if self.port_state == 'idle':
            if seen:
                self.port_state = 'busy'
                self.port_c0 = c
                self.port_op = snap['request_op']
                self.port_op.times.setdefault('take', block.now)
        elif self.port_state == 'busy':
            if c == self.port_c0 + 2:
                self.port_op.times.setdefault('access', block.now)
            if c == self.port_c0 + 4:
                self.read_data = self.port_value
                if seen or choices.ACK_PULSE_AFTER_EARLY_DROP:
                    self.ack = 1
                    self.port_state = 'ack'
                    self.port_op.times.setdefault('ack', block.now)
                else:
                    self.port_state = 'idle'
        elif self.port_state == 'ack':
            if not seen:
                self.ack = 0
                self.port_state = 'idle'
                self.port_op.times.setdefault('ack_fall', block.now)

        self.shift_synchronizers(snap)

    def align(self, k, c, s):
        block = self.block
        write_pointer = ungray(self.write_sync[k][2])
        fill = (write_pointer - self.read_position[k]) & 7
        flush = not self.rx_reset_sync[k][1]
        event = self.toggle_sync[k][2] != self.toggle_sync[k][3]
        enabled = (self.enable >> k) & 1
        take = start = False
        word = 0
        running = self.running[k]

        if flush:
            self.running[k] = False
            self.read_position[k] = 0
        elif event and running:
            # the dropped word breaks the sequence of the waiting words, so they are drained
            self.overflows[k] = min(255, self.overflows[k] + 1)
            block.lane_log.append((c, k, 'overflow'))
            self.running[k] = False
            self.read_position[k] = write_pointer
        elif s == 0 and running:
            if not enabled:
                # drained at the stop, so that the write side sees the entry freed as a take frees it
                self.running[k] = False
                self.read_position[k] = write_pointer
                block.lane_log.append((c, k, 'disabled'))
            elif fill == 0:
                self.underruns[k] = min(255, self.underruns[k] + 1)
                self.running[k] = False
                block.lane_log.append((c, k, 'underrun'))
            else:
                word = block.lanes[k].fifo[self.read_position[k] & 3]
                self.read_position[k] = (self.read_position[k] + 1) & 7
                take = True
        elif s == 0 and enabled and fill >= 2:
            word = block.lanes[k].fifo[(write_pointer - 2) & 3]
            self.read_position[k] = (write_pointer - 1) & 7
            self.latency[k] = 8 if self.visible_cycle[k] == c else self.visible_slot[k]
            self.running[k] = True
            take = start = True
            block.lane_log.append((c, k, 'start latency %d' % self.latency[k]))
        elif not running and not enabled:
            self.read_position[k] = write_pointer

        # A start or a drain moves the read position by several words, so the Gray pointer that
        # crosses into rx_clk follows it one step per cycle.
        if flush:
            self.read_pointer[k] = 0
        elif self.read_pointer[k] != self.read_position[k]:
            self.read_pointer[k] = (self.read_pointer[k] + 1) & 7

        if s == 0:
            self.out_run[k] = take
            self.out_start[k] = start
            self.out_word[k] = word
            self.out_latency[k] = self.latency[k]
            if take:
                self.out_index[k] = self.index[k]
                self.index[k] = (self.index[k] + 1) & 0xFF
                if start:
                    self.out_filled[k] = 0
                    self.filled[k] = 1
                else:
                    self.out_filled[k] = self.filled[k]
                    self.filled[k] = min(255, self.filled[k] + 1)
                block.taken[k] += 1

        # newest word visible in the next cycle
        if self.write_sync[k][1] != self.write_sync[k][2]:
            slot = (c + 1) % 8
            if slot != self.visible_slot[k]:
                block.visible_log[k].append((c + 1, slot))
            self.visible_slot[k] = slot
            self.visible_cycle[k] = c + 1

    def visit_read(self, channel, engine, period):
        block = self.block
        delay = clamp(self.base[channel] + (self.phase[channel] >> 10), 0, DELAY_MAX)
        n = self.out_index[engine]
        run = self.out_run[engine]
        filled = self.out_filled[engine]
        position = (64 * ((n - 3) & 0xFF) - delay) & 0x3FFF
        m = position >> 6
        mu = position & 63
        line = block.delay_line[channel]
        samples = [line[(m + i) & 0xFF] for i in (-1, 0, 1, 2)]
        valid = run and filled >= 4 + (delay + 63) // 64
        if valid and None in samples:
            block.problem('interpolation of an unwritten sample, channel %d' % channel)
        x = interpolate([v or 0 for v in samples], mu) if valid else 0
        if run:
            line[n] = signed(self.out_word[engine] >> (8 * (channel % 8)), 8)
        self.previous[channel] = self.visit[channel]
        self.visit[channel] = {
            'period': period, 'run': run, 'start': self.out_start[engine], 'x': x,
            'valid': bool(valid), 'delay': delay, 'y': 0,
        }

    def neighbor(self, channel, period, previous):
        if channel < 0 or channel > 31:
            return 0
        record = self.previous[channel] if previous else self.visit[channel]
        wanted = period - 1 if previous else period
        if record is None or record['period'] != wanted or not record['valid']:
            return 0
        return record['x']

    def visit_cancel(self, channel, period):
        record = self.visit[channel]
        if record is None or record['period'] != period:
            return
        record['y'] = cancel(record['x'], self.tap_capture[channel] or 0,
                             self.neighbor(channel - 1, period, False),
                             self.neighbor(channel + 1, period, False),
                             self.neighbor(channel - 1, period, True),
                             self.neighbor(channel + 1, period, True))

    def visit_loop(self, i, period):
        block = self.block
        record = self.visit[i]
        if record is None or record['period'] != period:
            return 0, 0, 0
        y = record['y']
        valid = lost = 0
        if record['start']:
            self.phase[i] = 0
            self.frequency[i] = 0
            self.last[i] = 0
            self.primed[i] = False
            self.skip_pending[i] = False
            self.repeat_pending[i] = False
        elif not record['run']:
            pass
        elif self.repeat_pending[i]:
            self.repeat_pending[i] = False
            block.channel_log[i]['repeat_outputs'] += 1
        elif not record['valid']:
            pass
        elif not self.primed[i]:
            valid = 1
            lost = int(self.skip_pending[i])
            self.last[i] = y
            self.primed[i] = True
        else:
            valid = 1
            lost = int(self.skip_pending[i])
            phase, frequency, skip, repeat = loop_update(
                self.phase[i], self.frequency[i], self.last[i], y, self.kp, self.ki)
            self.phase[i] = phase
            self.frequency[i] = frequency
            self.last[i] = y
            self.skip_pending[i] = skip
            self.repeat_pending[i] = repeat
            block.loop_log.append((self.cycle, i, phase, frequency, y))
            if skip:
                self.skips[i] = min(255, self.skips[i] + 1)
                block.channel_log[i]['skips'] += 1
            if repeat:
                self.repeats[i] = min(255, self.repeats[i] + 1)
                block.channel_log[i]['repeats'] += 1
        if valid:
            period = block.config['core_period']
            block.outputs[i].append(((block.now - period * group_of(i)[1]) // (8 * period), y, lost))
        return valid, lost, y

    def servo_decode(self, c):
        block = self.block
        period = c // 8
        starts = (self.out_start[0], self.out_start[3])
        if starts[0] or starts[1]:
            self.pulse_positive = None
            self.pulse_negative = None
            self.pulse_reader3 = None
            for reader in (0, 1):
                if starts[reader] or choices.SERVO_START_CLEARS_BOTH:
                    self.servo_previous[reader] = 0
        if not (self.out_run[0] and self.out_run[3]):
            return
        threshold = self.threshold
        v0 = signed(self.out_word[0] >> 64, 8)
        v3 = signed(self.out_word[3] >> 64, 8)
        time0 = (8 * (period & 0x1FFF) + self.out_latency[0]) & 0xFFFF
        time3 = (8 * (period & 0x1FFF) + self.out_latency[3]) & 0xFFFF
        if v3 >= threshold and self.servo_previous[1] < threshold:
            self.pulse_reader3 = time3
        if v0 >= threshold and self.servo_previous[0] < threshold:
            busy = (self.divider_period is not None
                    and period - self.divider_period <= choices.DIVIDER_BUSY_PERIODS)
            if (self.pulse_positive is not None and self.pulse_negative is not None
                    and self.pulse_reader3 is not None and not busy):
                a = (self.pulse_negative - self.pulse_positive) & 0xFFFF
                b = (time0 - self.pulse_positive) & 0xFFFF
                position = 65535 if a >= b else (a << 16) // b
                skew = (time0 - self.pulse_reader3) & 0xFFFF
                if choices.SKEW_DIFFERENCE_SIGNED:
                    skew = signed(skew, 16)
                if 2 * skew > b:
                    skew -= b
                skew = signed(skew, 16)
                self.divider_period = period
                self.track_due.append((c + 17, position, skew))
                block.track_log.append((c + 17, position, skew, a, b))
            self.pulse_positive = time0
            self.pulse_negative = None
        elif v0 <= -threshold and self.servo_previous[0] > -threshold:
            if self.pulse_positive is not None:
                self.pulse_negative = time0
        self.servo_previous = [v0, v3]


class BufSide:
    def __init__(self, block, ops):
        self.block = block
        self.ops = ops
        self.reset_pin = 0
        self.held_op = None
        self.clear()
        self.count = 0
        self.next_op = 0
        self.current = None
        self.pin_request = 0
        self.pin_op = None
        self.hold_left = 0

    def clear(self):
        # held address, data and direction have no reset, so the core_clk side can still take them
        self.reset_sync = [0, 0]
        self.ack_sync = [0, 0]
        self.core_in_reset = [0, 0]
        self.state = 'idle'
        self.request = 0
        self.reg_ack = 0
        self.reg_rdata = 0

    def assert_reset(self):
        self.reset_pin = 0
        self.clear()

    def edge(self, snap):
        self.count += 1
        now = self.block.now
        sampled_ack = self.reg_ack
        sampled_rdata = self.reg_rdata
        pin_request = self.pin_request
        pin_op = self.pin_op
        reset_seen = self.reset_pin

        # port, buf_clk side
        if self.reset_pin and not self.reset_sync[1]:
            self.reset_sync = [1, self.reset_sync[0]]
        elif self.reset_pin:
            if self.state == 'idle':
                if pin_request and not self.core_in_reset[1] and not self.ack_sync[1]:
                    self.state = 'request'
                    self.request = 1
                    self.held_op = pin_op
                    pin_op.accepts += 1
                    pin_op.times.setdefault('accept', now)
            elif self.state == 'request':
                if self.ack_sync[1]:
                    self.reg_ack = 1
                    self.reg_rdata = snap['read_data']
                    self.state = 'ack'
                    self.held_op.times.setdefault('reg_ack', now)
            elif self.state == 'ack':
                if not pin_request:
                    self.reg_ack = 0
                    self.request = 0
                    self.state = 'idle'
                elif self.core_in_reset[1] and choices.ACKNOWLEDGED_REQUEST_WITHDRAWN:
                    self.request = 0
            self.ack_sync = [snap['ack'], self.ack_sync[0]]
            self.core_in_reset = [1 - snap['core_reset_pin'], self.core_in_reset[0]]

        # testbench driver, just after the edge
        # A requester on the same reset abandons a transfer that buf_rst_n cuts off.
        if self.pin_request and self.current.abandon and not reset_seen:
            self.current.abandoned = True
            self.current.times.setdefault('abandon', now)
            self.pin_request = 0
        elif not self.pin_request and not sampled_ack:
            if self.next_op < len(self.ops) and self.ops[self.next_op].start <= self.count:
                self.current = self.ops[self.next_op]
                self.current.issue_edge = self.count
                self.current.times.setdefault('issue', now)
                self.next_op += 1
                self.pin_request = 1
                self.pin_op = self.current
        elif self.pin_request and sampled_ack:
            if self.current.done_edge is None:
                self.current.result = sampled_rdata
                self.current.done_edge = self.count
                self.hold_left = self.current.hold
            if self.hold_left:
                self.hold_left -= 1
            else:
                self.current.times.setdefault('release', now)
                self.pin_request = 0


class Block:
    def __init__(self, config, pins, events, ops):
        self.config = config
        self.events = sorted(events)
        self.ops = ops
        self.lanes = [LaneRx(k, pins[k]) for k in range(4)]
        self.core = Core(self)
        self.buf = BufSide(self, ops)
        self.bank_a = {}
        self.bank_b = {}
        self.delay_line = [[None] * 256 for _ in range(32)]
        self.problems = []
        self.lines = []
        self.access_log = []
        self.band_log = []
        self.copy_log = []
        self.lane_log = []
        self.track_log = []
        self.taken = [0] * 4
        self.outputs = [[] for _ in range(32)]
        self.channel_log = [{'skips': 0, 'repeats': 0, 'repeat_outputs': 0} for _ in range(32)]
        self.loop_log = []
        self.clock_enable = [1] * 4
        self.core_times = []
        self.cycles = []
        self.visible_log = [[] for _ in range(4)]
        self.now = 0

    def problem(self, text):
        if len(self.problems) < 20:
            self.problems.append('%d ps: %s' % (self.now, text))

    def snapshot(self):
        lanes = self.lanes
        core = self.core
        buf = self.buf
        return {
            'write_pointer': [gray(l.write_pointer) for l in lanes],
            'toggle': [l.toggle for l in lanes],
            'rx_reset_pin': [l.reset_pin for l in lanes],
            'read_pointer': [gray(p) for p in core.read_pointer],
            'core_reset_pin': core.reset_pin,
            'request': buf.request,
            'request_op': buf.held_op,
            'ack': core.ack,
            'read_data': core.read_data,
        }

    def event(self, signal, value):
        if signal == 0:
            if value:
                self.core.reset_pin = 1
            else:
                self.core.assert_reset()
        elif signal == 1:
            if value:
                self.buf.reset_pin = 1
            else:
                self.buf.assert_reset()
        elif 2 <= signal <= 5:
            lane = self.lanes[signal - 2]
            if value:
                lane.reset_pin = 1
            else:
                lane.assert_reset()
        elif 6 <= signal <= 9:
            self.clock_enable[signal - 6] = value

    def run(self):
        cfg = self.config
        end = cfg['end']
        queue = []
        heapq.heappush(queue, (cfg['core_first'], 0, 'core', 1))
        heapq.heappush(queue, (cfg['buf_first'], 0, 'buf', 1))
        for k in range(4):
            heapq.heappush(queue, (cfg['rx_first'][k], 0, 'rx%d' % k, 0))
        for number, (time, signal, value) in enumerate(self.events):
            heapq.heappush(queue, (time, 1, 'event', number))
        while queue and queue[0][0] < end:
            self.now = time = queue[0][0]
            batch = []
            while queue and queue[0][0] == time:
                batch.append(heapq.heappop(queue))
            edges = [b for b in batch if b[1] == 0]
            if edges:
                snap = self.snapshot()
                for _, _, kind, count in edges:
                    if kind == 'core':
                        self.lines.append(self.core.outputs())
                        self.core_times.append(time)
                        self.cycles.append(self.core.cycle)
                        self.core.edge(snap)
                        heapq.heappush(queue, (cfg['core_first'] + count * cfg['core_period'], 0, 'core', count + 1))
                    elif kind == 'buf':
                        self.buf.edge(snap)
                        heapq.heappush(queue, (cfg['buf_first'] + count * cfg['buf_period'], 0, 'buf', count + 1))
                    else:
                        k = int(kind[2])
                        if self.clock_enable[k]:
                            if count % 2 == 0:
                                self.lanes[k].rise(count, snap)
                            else:
                                self.lanes[k].fall(count)
                        half = cfg['rx_period'][k] // 2
                        heapq.heappush(queue, (cfg['rx_first'][k] + (count + 1) * half, 0, kind, count + 1))
            for _, _, kind, number in batch:
                if kind == 'event':
                    _, signal, value = self.events[number]
                    self.event(signal, value)
        return self
