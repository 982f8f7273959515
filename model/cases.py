import collections

from generate import (Case, US, MICROSECOND, CORE_RESET, BUF_RESET, RX_PERIOD, CORE_PERIOD, rx_reset, rx_clock, odd,
                      buf_count, scaled, edge_time)
import choices
from rae import clamp, group_of


def alignment(case, channel, last=200, start=None):
    outputs = case.block.outputs[channel]
    if start is not None:
        outputs = [o for o in outputs if o[0] >= start]
    outputs = outputs[-last:]
    if len(outputs) < 50:
        return None
    best = (0, 0)
    for shift in range(-60, 40):
        agree = sum(1 for period, y, _ in outputs
                    if (1 if y >= 0 else -1) == case.afe.data_bit(channel, period + shift))
        best = max(best, (agree, shift))
    return best[1], best[0] / len(outputs)


def report(case):
    block = case.block
    core = block.core
    lines = block.lines
    print('== %s: %d core_clk edges, %.1f us, %d register operations, %d events'
          % (case.name, len(lines), case.end / MICROSECOND, len(case.ops), len(case.events)))
    for note in case.notes:
        print('   ' + note)
    starts = collections.defaultdict(list)
    for c, k, what in block.lane_log:
        starts[k].append((c, what))
    for k in range(4):
        log = starts[k]
        text = ', '.join('%s@%d' % (w, c) for c, w in log[:6])
        if len(log) > 6:
            text += ', ... (%d entries)' % len(log)
        print('   lane %d: %s; overflows %d underruns %d latency %d taken %d'
              % (k, text, core.overflows[k], core.underruns[k], core.latency[k], block.taken[k]))
    counts = collections.Counter((word >> 88) & 15 for word in lines)
    print('   det_valid per cycle: ' + ', '.join('%s %d' % (format(v, '04b'), n)
                                                 for v, n in sorted(counts.items(), key=lambda x: -x[1])[:5]))
    lost = sum(1 for word in lines if (word >> 84) & 15)
    skips = sum(block.channel_log[i]['skips'] for i in range(32))
    repeats = sum(block.channel_log[i]['repeats'] for i in range(32))
    print('   wraps: %d skips, %d repeats, %d det_lost cycles' % (skips, repeats, lost))
    for k in range(4):
        result = [alignment(case, ch) for ch in range(8 * k, 8 * k + 8)]
        result = [r for r in result if r]
        if result:
            shifts = sorted(set(r[0] for r in result))
            worst = min(r[1] for r in result)
            print('   lane %d lock: bit offset %s, decisions agreeing with the data >= %.3f'
                  % (k, shifts, worst))
    track = block.track_log
    if track:
        positions = collections.Counter((p, s) for _, p, s, _, _ in track)
        print('   trk: %d measurements; (position, skew): %s'
              % (len(track), ', '.join('%s x%d' % (k, n) for k, n in list(positions.items())[:8])))
    if block.band_log or block.copy_log:
        print('   bands: %s; copies (first read cycle, band, bank): %s'
              % (block.band_log[:8], block.copy_log[:8]))
    if case.window:
        first, last = case.window
        total = sum(bin((lines[j - 1] >> 88) & 15).count('1') for j in range(first, last + 1))
        print('   throughput window %d..%d: %.3f samples per cycle' % (first, last, total / (last - first + 1)))
    unfinished = [op for op in case.ops if op.done_edge is None and not op.abandoned]
    repeated = [op for op in case.ops if op.accesses > 1]
    for op in case.ops:
        if op.tag:
            print('   op %-24s addr %03x %s start %d access cycle %s slot %s result %s'
                  % (op.tag, op.address, 'W' if op.write else 'R', op.start, op.access_cycle,
                     op.access_slot, None if op.write else '%08x' % (op.result or 0)))
    if repeated:
        print('   operations made twice: %s' % [op.tag or hex(op.address) for op in repeated])
    ok = True
    meets = case.coincidences()
    if meets:
        print('   ERROR: %d instants at which edges of two clocks meet' % meets)
        ok = False
    if unfinished:
        print('   ERROR: %d operations not finished' % len(unfinished))
        ok = False
    for problem in block.problems:
        print('   ERROR: ' + problem)
        ok = False
    return ok


def workload():
    case = Case('workload', 130, 11)
    case.rx_first = [edge_time(t) for t in (7002, 31506, 56010, 80514)]
    case.reset_release()
    case.setup_chain(15)
    case.stimulus()
    case.settle()
    lines = case.block.lines
    run = []
    for j, word in enumerate(lines, start=1):
        if (word >> 88) & 15 == 15:
            run.append(j)
        else:
            run = []
    if run:
        case.window = (run[0] + 16, run[-1])
    return case




def slot_for(channel, offset=4):
    """Access slot that lies furthest from the cycles in which the channel's visit reads or
    updates its registers."""
    engine, group = group_of(channel)
    return (group + offset - 1) % 8


def lane_reads(case, start, spacing=50):
    for k in range(4):
        case.read(start + spacing * k if start else 0, 0x008 + k, tag='LANE %d' % k)


def core_reset():
    case = Case('core_reset', 90, 12)
    case.end += (SWEEP_LENGTH_US + 2 * SWEEP_SLOW_TRIALS) * MICROSECOND
    case.buf_period = SWEEP_BUF_PERIOD
    case.buf_first = SWEEP_BUF_FIRST
    buf_count = case.buf_count
    case.reset_release()
    case.setup_chain(12)
    case.stimulus()
    first = case.write(buf_count(35 * US), 0x001, 0x0, tag='lanes off, met by reset')
    case.head_offsets()
    case.write(buf_count(48 * US), 0x001, 0xF, tag='lanes on', slot=4)
    case.simulate()
    assert_at = case.access_time(first)
    case.events.append((assert_at, CORE_RESET, 0))
    case.events.append((odd(assert_at + scaled(200000)), CORE_RESET, 1))
    case.notes.append('core reset 1 from %d ps, in the access cycle of a CONTROL write' % assert_at)
    case.simulate()

    assert_at = case.time_at_slot(65 * US, 3)
    release = odd(assert_at + scaled(250000))
    case.events.append((assert_at, CORE_RESET, 0))
    case.events.append((release, CORE_RESET, 1))
    case.notes.append('core reset 2 from %d ps to %d ps, idle port' % (assert_at, release))
    case.write(buf_count(release), 0x001, 0x0, tag='first buf cycle')
    lane_reads(case, 0)
    case.head_offsets()
    case.write(buf_count(75 * US), 0x001, 0xF, tag='lanes on', slot=4)
    lane_reads(case, buf_count(88 * US))
    case.settle()
    # core_rst_n reaches the lanes, so its shortest pulse is four rx_clk cycles
    reset_sweep(case, CORE_RESET, 90, 4 * RX_PERIOD + 100)
    return case


def buf_reset():
    case = Case('buf_reset', 80, 13)
    case.end += SWEEP_LENGTH_US * MICROSECOND
    case.buf_period = SWEEP_BUF_PERIOD
    case.buf_first = SWEEP_BUF_FIRST
    buf_count = case.buf_count
    case.reset_release()
    case.setup_chain(12)
    case.stimulus()
    met = case.read(buf_count(35 * US), 0x045, tag='read H5, met by reset')
    met.abandon = True
    case.simulate()
    assert_at = case.access_time(met, 1)
    case.events.append((assert_at, BUF_RESET, 0))
    case.events.append((odd(assert_at + scaled(200000)), BUF_RESET, 1))
    case.notes.append('buf reset 1 from %d ps, one cycle after the access' % assert_at)
    case.write(buf_count(45 * US), 0x049, 400, tag='H9 write', slot=slot_for(9))
    case.read(buf_count(47 * US), 0x049, tag='H9 read')
    assert_at = odd(60 * US + 1234)
    release = odd(assert_at + scaled(150000))
    case.events.append((assert_at, BUF_RESET, 0))
    case.events.append((release, BUF_RESET, 1))
    case.notes.append('buf reset 2 from %d ps to %d ps, idle port' % (assert_at, release))
    case.read(buf_count(release), 0x001, tag='first buf cycle')
    case.read(0, 0x000, tag='ID')
    case.settle()
    reset_sweep(case, BUF_RESET, 80, 40100)
    return case


def rx_reset_run():
    case = Case('rx_reset', 100, 14)
    case.reset_release()
    case.setup_chain(12)
    case.stimulus()
    case.simulate()
    for k in range(4):
        time = case.time_at_slot((30 + 15 * k) * US, 3)
        case.rx_reset_pulse(k, time / US, 0.2)
        case.notes.append('rx_rst_n%d from %d ps' % (k, time))
    lane_reads(case, buf_count(96 * US))
    case.settle()
    return case


def registers():
    case = Case('registers', 115, 15)
    case.reset_release()
    case.write(1, 0x001, 0x0, tag='lanes off')
    for address, tag in ((0x000, 'ID'), (0x001, 'CONTROL'), (0x002, 'COMMAND'), (0x003, 'STATUS'),
                         (0x004, 'LOOP'), (0x005, 'SERVO'), (0x006, 'TRACK'), (0x008, 'LANE 0'),
                         (0x040, 'H0'), (0x060, 'R0'), (0x080, 'PHASE 0'), (0x0A0, 'FREQUENCY 0'),
                         (0x0C0, 'WRAPS 0'), (0x007, 'unlisted 007'), (0x0E0, 'unlisted 0E0'),
                         (0x100, 'unlisted 100'), (0xFFF, 'unlisted FFF')):
        case.read(0, address, tag=tag)
    case.write(0, 0x000, 0x12345678)
    case.read(0, 0x000, tag='ID after write')
    case.write(0, 0x004, 0x45)
    case.read(0, 0x004, tag='LOOP 0x45')
    case.write(0, 0x004, 0x32)
    case.write(0, 0x005, 300 << 16 | 48)
    case.read(0, 0x005, tag='SERVO')
    case.write(0, 0x0FF, 0xFFFFFFFF)
    case.head_offsets()
    case.reader_positions()
    case.read(0, 0x05F, tag='H31')
    case.read(0, 0x07F, tag='R31')
    case.tap_words(0, 'B')
    case.tap_words(1, 'B')
    case.read(0, 0x200 + 5, tag='TAPS band 0 ch 5')
    case.read(0, 0x200 + 32 + 30, tag='TAPS band 1 ch 30')
    case.write(buf_count(40 * US), 0x001, 0xF, tag='lanes on', slot=4)

    # mid-traffic accesses, each alone on the port
    start = buf_count(60 * US)
    for channel in (3, 12, 21, 28):
        case.read(start, 0x080 + channel, tag='PHASE %d' % channel, slot=slot_for(channel))
        case.read(start + 50, 0x0A0 + channel, tag='FREQUENCY %d' % channel, slot=slot_for(channel))
        start += 100
    case.read(start, 0x003, tag='STATUS')
    case.read(start + 50, 0x006, tag='TRACK')
    lane_reads(case, start + 100)
    start += 300
    case.read(start, 0x0C5, tag='WRAPS 5')
    case.write(start + 50, 0x00A, 0, tag='LANE 2 clear')
    case.write(start + 100, 0x0C5, 0, tag='WRAPS 5 clear')
    case.read(start + 150, 0x0C5, tag='WRAPS 5 after clear')
    case.write(buf_count(68 * US), 0x050, 500, tag='H16 write', slot=slot_for(16))
    swap = case.write(buf_count(80 * US), 0x002, 1, tag='swap')
    case.write(0, 0x200 + 3, 0x01020304, tag='TAPS A band 0 ch 3')
    case.read(0, 0x200 + 3, tag='TAPS A band 0 ch 3')
    case.read(0, 0x003, tag='STATUS after swap')
    case.servo_steps('ratio', [(0, 3 / 64), (70, 6 / 64)])
    case.stimulus()
    case.simulate()
    change = case.block.band_log[0][0]
    edge = case.block.cycles.index(change) + 1
    swap.target = edge - 12
    swap.start = buf_count(case.block.core_times[edge - 1] - 30 * CORE_PERIOD)
    case.notes.append('band change at the end of cycle %d; the swap is placed 12 cycles before' % change)
    case.settle()
    return case


def servo():
    case = Case('servo', 1022, 16)
    case.rx_first = [edge_time(t) for t in (7002, 31506, 56010, 119504)]
    case.frame_phase = [0, 3, 5, 0]
    case.reset_release()
    case.events.append((1, rx_clock(3), 0))
    case.setup_chain(36, bands=(0, 1, 2), positions=True)
    case.servo_steps('ratio', [(0, 3 / 64), (44, 5 / 64), (57, 4 / 64), (70, 3 / 64), (83, 4 / 64),
                               (96, 9 / 64), (109, 7 / 64), (135, 4 / 64), (161, 6 / 64)])

    # skews of both signs, whole and fractional, and one past half a frame, which wraps
    case.servo_steps('reader3_lead', [(0, 0.0), (90, 1.0), (103, -2.0), (116, 2.5), (129, -3.375),
                                      (142, 40.0), (155, -1.25), (168, 5.0)])
    case.clock_start(3, 38.3 * US)
    case.notes.append('lanes 0 and 3 sample 0.125 sample apart, lane 3 starts 2.3 us after lane 0; '
                      'zero skew until 90 us, then steps of both signs')

    # No forward stripe follows the one at 179.5 us for 130 frames, and no backward stripe follows
    # the 65th. Modulo 8192 periods the intervals are A = 65 * 64 + 6 = 4166 and
    # B = 130 * 64 - 8192 = 128, so the position must saturate, although 2A overflows the
    # divider's 13-bit remainder.
    servo = case.scenario['servo']
    frame = servo['frame']
    last = servo['start'] + 28 * frame
    servo['lost'] = {'forward': [(last + 1, last + 130 * frame - 1)],
                     'backward': [(last + 65 * frame + 1, last + 130 * frame - 1)]}
    sample = 8 * CORE_PERIOD / MICROSECOND
    case.notes.append('servo gap: forward stripes missing from %.1f us to %.1f us, backward stripes from %.1f us'
                      % ((last + frame) * sample, (last + 129 * frame) * sample, (last + 66 * frame) * sample))

    # the saturated position selects band 15, so bank A takes bands 1 and 15 and goes live
    case.tap_words(1, 'A', start=buf_count(300 * US))
    case.tap_words(15, 'A')
    case.write(0, 0x002, 1, tag='swap to bank A')

    case.stimulus()
    case.settle()
    return case


def start_phases():
    case = Case('start_phases', 90, 17)
    case.rx_first = [edge_time(t) for t in (7002, 31506, 58010, 84514)]
    case.reset_release()
    for k in (1, 2, 3):
        case.events.append((1, rx_clock(k), 0))
    case.setup_chain(12)
    for k, time in ((1, 14.3), (2, 19.7), (3, 25.1)):
        when = case.clock_start(k, time * US)
        case.notes.append('rx_clk%d starts at %d ps' % (k, when))
    case.stimulus()
    case.settle()
    return case


def rate_offset():
    case = Case('rate_offset', 140, 18)
    case.scenario['tape_rate'] = [(0, 0.996), (60 * US, 1.006), (85 * US, 0.996)]
    case.notes.append('tape at 0.996 of the sample rate, 1.006 from 60 us to 85 us; kp 4, ki 5')
    case.reset_release()
    kp, ki = 4, 5
    case.setup_chain(12, loop=ki << 4 | kp)
    case.stimulus()
    wraps = case.read(buf_count(114 * US), 0x0C0 + 9, tag='WRAPS 9')
    case.read(buf_count(114.5 * US), 0x0A0 + 9, tag='FREQUENCY 9', slot=slot_for(9))

    # every channel's counts and loop state, then clears in each engine
    start = buf_count(118 * US)
    for base, name in ((0x0C0, 'WRAPS'), (0x080, 'PHASE'), (0x0A0, 'FREQUENCY')):
        for channel in range(32):
            case.read(start, base + channel, tag='%s %d' % (name, channel))
            start = 0
    for channel in (3, 12, 21, 26):
        case.write(0, 0x0C0 + channel, 0, tag='WRAPS %d clear' % channel)
    for channel in (2, 3, 12, 13, 20, 21, 26, 27):
        case.read(0, 0x0C0 + channel, tag='WRAPS %d after clears' % channel)

    # Lane 1 is disabled while an inner channel's phase lies so close to a repeat that the loop
    # step, made with the zero sample of a stopped lane, would cross it. The engine then makes
    # frozen visits that must count no wrap.
    def crosses(phase, frequency, last):
        frequency = clamp(frequency + (last << ki), -(1 << 23), (1 << 23) - 1)
        return phase + (last << kp) + (frequency >> 8) < -65536

    block = case.simulate()
    update = min(c for c, channel, phase, frequency, last in block.loop_log
                 if 9 <= channel <= 14 and c >= 30 * US // CORE_PERIOD and crosses(phase, frequency, last))
    stop = 8 * ((update - 7) // 8) + 4
    edge = block.cycles.index(stop) + 1
    at = block.core_times[edge - 1]
    off = case.write(buf_count(at - 8 * CORE_PERIOD), 0x001, 0xD, tag='lane 1 off', target=edge)
    on = case.write(buf_count(at + 3 * US), 0x001, 0xF, tag='lane 1 on', slot=4)
    position = case.ops.index(wraps)
    case.ops.remove(off)
    case.ops.remove(on)
    case.ops[position:position] = [off, on]
    case.notes.append('lane 1 disabled for 3 us from cycle %d, after the loop update in cycle %d' % (stop, update))
    case.settle()
    return case


def clock_offset():
    case = Case('clock_offset', 190, 19)
    case.rx_period[1] = scaled(24900)
    case.rx_period[2] = scaled(25100)
    # odd first edges keep the two clocks off the edges of the others
    case.rx_first = [edge_time(t) for t in (7002, 9503, 12007, 14510)]
    case.notes.append('rx_clk1 period %d ps, 4000 ppm fast; rx_clk2 period %d ps, 4000 ppm slow'
                      % (case.rx_period[1], case.rx_period[2]))
    case.reset_release()
    case.setup_chain(12)

    # writes elsewhere whose address bits 1:0 name lane 1 or 2 must leave their counts alone
    lane_reads(case, buf_count(68 * US))
    start = buf_count(70 * US)
    for address, data, tag in ((0x001, 0xF, 'CONTROL'), (0x002, 0, 'COMMAND, no swap'),
                               (0x005, 256 << 16 | 64, 'SERVO'), (0x00E, 0, 'unlisted 00E'),
                               (0x041, int(round((case.head_lead[1] + 2.0) * 64)), 'H1'),
                               (0x042, int(round((case.head_lead[2] + 2.0) * 64)), 'H2'),
                               (0x0C1, 0, 'WRAPS 1 clear'), (0x0C2, 0, 'WRAPS 2 clear'),
                               (0x201, 0x01020304, 'TAPS band 0 ch 1'), (0x008, 0, 'LANE 0 clear')):
        case.write(start, address, data, tag=tag)
        start = 0
    lane_reads(case, 0)
    case.stimulus()
    lane_reads(case, buf_count(105 * US))
    case.settle()
    lane_one_stops(case, 110 * US // CORE_PERIOD)
    return case


def lane_one_stops(case, after):
    """Stops of the fast lane 1 after a cycle: three at a full FIFO, each enabled again a few cycles
    after the stop, and one whose start finds three words waiting."""
    block = case.block
    expected = []
    gaps = []
    reads = []

    def edge(cycle):
        return block.cycles.index(cycle) + 1

    # In the last stretch before an overflow the write side counts four words until each take
    # reaches it. A lane disabled at a take must then be drained in the slot 0 of its stop, or the
    # word that arrives about 7 cycles later is dropped as if the FIFO were full. Enabled again 7 to
    # 9 cycles after the stop, it must start 24 cycles after it. The access of the next transfer
    # comes at least 15 cycles after one in a slot 0 at 80 MHz and 16 at 100 MHz, so gaps of 5 and
    # 6 cycles can't be made, and the first gap is 8 cycles at 100 MHz.
    for gap in (7, 8, 9):
        overflow = min(c for c, k, what in block.lane_log if k == 1 and what == 'overflow' and c > after)
        stretch = max(c for c, slot in block.visible_log[1] if c < overflow)
        take = 8 * ((stretch + overflow) // 16)
        stop = take + 8
        at = block.core_times[edge(take) - 1]
        case.write(buf_count(at - 30 * CORE_PERIOD), 0x001, 0xD, tag='lane 1 off at a take', target=edge(take))
        on = case.write(buf_count(at + 6 * CORE_PERIOD), 0x001, 0xF, tag='lane 1 on', target=edge(stop + gap))
        read = case.read(buf_count(at + 20 * CORE_PERIOD), 0x009, tag='LANE 1 after the start', target=edge(stop + 25))
        block = case.settle()
        expected += [(stop, 'disabled'), (stop + 24, 'start latency 2')]
        gaps.append(on.access_cycle - stop)
        reads.append(read.access_cycle - stop)
        case.notes.append('lane 1 off at the take of cycle %d, on in cycle %d (stop + %d)'
                          % (take, on.access_cycle, gaps[-1]))
        after = stop + 24

    # In the period before the first slot 0 at which a word becomes visible, two words become
    # visible, so a lane enabled 20 cycles before that slot 0 starts there with three words waiting.
    first = min(c for c, slot in block.visible_log[1] if slot == 0 and c > after)
    take = first - 48
    at = block.core_times[edge(take) - 1]
    case.write(buf_count(at - 30 * CORE_PERIOD), 0x001, 0xD, tag='lane 1 off', target=edge(take))
    on = case.write(buf_count(at + 20 * CORE_PERIOD), 0x001, 0xF, tag='lane 1 on', target=edge(first - 20))
    block = case.settle()
    expected += [(take + 8, 'disabled'), (first, 'start latency 8')]
    case.notes.append('lane 1 off from cycle %d, on in cycle %d, starts on three words in cycle %d'
                      % (take + 8, on.access_cycle, first))

    log = [(c, what) for c, k, what in block.lane_log if k == 1 and c > expected[0][0] - 8]
    if log != expected or on.access_cycle != first - 20 or not all(5 <= gap <= 9 for gap in gaps):
        block.problem('lane 1 from cycle %d: %s after gaps of %s cycles, not %s'
                      % (expected[0][0], log, gaps, expected))
    if reads != [25] * len(reads):
        block.problem('LANE 1 read %s cycles after the stops, not 25' % reads)


def afe_off():
    case = Case('afe_off', 90, 20)
    case.reset_release()
    case.setup_chain(12)
    stop, start = case.clock_stop_after_sample(1, 40 * US, 100)
    case.notes.append('rx_clk1 stopped from %d ps to %d ps' % (stop, start))
    case.stimulus()
    lane_reads(case, buf_count(85 * US))
    case.settle()
    return case


def lane_restart():
    case = Case('lane_restart', 100, 21)
    case.frame_phase = [0, 3, 6, 5]
    case.reset_release()
    case.setup_chain(20, bands=(0, 1))

    # framing faults in mid-traffic; marks on rise bits in lanes 0 and 2, on fall bits in lanes 1 and 3
    for k, time, kind in ((0, 25.0, 'early'), (0, 30.0, 'double'), (1, 45.0, 'extra'), (3, 52.0, 'double'),
                          (2, 75.0, 'missing'), (3, 80.0, 'last'), (1, 85.0, 'missing'), (2, 90.0, 'last')):
        when = case.frame_fault(k, time * US, kind)
        case.notes.append('lane %d: frame mark %s at %d ps' % (k, kind, when))
    case.write(buf_count(35 * US), 0x001, 0xB, tag='lane 2 off', slot=4)
    for channel in range(16, 24):
        case.write(buf_count(40 * US), 0x040 + channel, int(round((case.head_lead[channel] + 3.0) * 64)))
    case.read(0, 0x00A, tag='LANE 2 while off')
    case.servo_steps('ratio', [(0, 3 / 64), (42, 6 / 64)])
    case.write(buf_count(60 * US), 0x001, 0xF, tag='lane 2 on', slot=4)
    case.stimulus()
    case.settle()
    return case


def slot_arrival():
    case = Case('slot_arrival', 90, 22)
    case.rx_period = [RX_PERIOD + 4, RX_PERIOD, RX_PERIOD, RX_PERIOD + 4]
    # odd first edges keep the two slow clocks off the edges of the others
    case.rx_first = [edge_time(t) for t in (82901, 31506, 56010, 92500 + 2901)]
    case.frame_phase = [0, 3, 5, 6]
    case.reset_release()
    case.setup_chain(12)
    case.stimulus()
    case.settle()
    for k in (0, 3):
        case.notes.append('lane %d words visible at slots %s' % (k, case.block.visible_log[k][-4:]))
    return case

# phases of a transfer, each from the event named until the next
PHASES = [
    ('issue', 'before the first sample'),
    ('sample', 'between the first sample and c0'),
    ('take', 'from c0 to a'),
    ('access', 'from a to the acknowledge'),
    ('ack', 'acknowledge high'),
    ('release', 'reg_req low, acknowledge high'),
    ('ack_fall', 'after the acknowledge falls'),
]
SERVO_RESET_VALUE = 256 << 16 | 64


def phase_of(op, time):
    phase = None
    for event, name in PHASES:
        if op.times[event] <= time:
            phase = name
    return phase


def servo_word(value):
    return value & 0x0FFF00FF


# reset sweep appended to the buf_reset and core_reset runs
# The buf_clk period is 0.1% short in these runs, so that the edges of buf_clk and core_clk move
# against each other from trial to trial. The trials are spaced in buf_clk edges, so the sweep
# lasts as long at both grades, while its offsets scale with core_clk.
SWEEP_BUF_PERIOD = 9990
SWEEP_BUF_FIRST = 6251
SWEEP_STEP = 1900
SWEEP_TRIALS = 210
# A slow requester keeps reg_req high long after reg_ack, so a core reset can meet an acknowledged
# request. Release 1.0's port made such an access again, and ECO 1 withdrew the request.
SWEEP_SLOW_TRIALS = 80
SWEEP_SPACING = 140
SWEEP_LENGTH_US = 300

def reset_sweep(case, signal, start_us, length, trials=SWEEP_TRIALS, step=SWEEP_STEP):
    """Asserts one reset at a time that moves through a whole read or write on the port, then makes
    a write and two reads from the first buf_clk cycle after the release. The lanes are held in
    reset, so that only the port's outcome changes from one trial to the next."""
    spacing = SWEEP_SPACING
    buf_time = case.buf_time
    first = case.buf_count(start_us * US) + 100
    for k in range(4):
        case.events.append((odd(start_us * US), rx_reset(k), 0))
    earlier = list(case.ops)

    # Each trial is (write, requester's hold, event, offset): the reset is asserted at the offset
    # from that event of the undisturbed transfer. A core reset also meets a slow requester, which
    # keeps reg_req high for 30 edges after reg_ack, from just before the core_clk acknowledge to
    # well inside the requester's hold.
    step = scaled(step)
    plan = [(t % 2, 0, 'issue', (t // 2) * step) for t in range(trials)]
    if signal == CORE_RESET:
        plan += [(t % 2, 30, 'ack', scaled((t // 2) * 4300 - 20000)) for t in range(SWEEP_SLOW_TRIALS)]
    trial_ops = []
    start = first - spacing
    for t, (write, hold, _, _) in enumerate(plan):
        start += spacing + 2 * hold
        servo = servo_word((t * 37 + 5) | ((t * 91 + 300) << 16))
        cut = servo_word((t * 53 + 11) | ((t * 29 + 700) << 16))
        channel = t % 32
        prepare = case.write(start - 40 if t == 0 else 0, 0x005, servo)
        cut_off = case.op(start, write, 0x005, cut)
        cut_off.abandon = signal == BUF_RESET
        cut_off.hold = hold
        trial_ops.append((prepare, cut_off, channel, servo, cut))
    case.simulate()

    # reset times from the undisturbed timeline of each transfer
    nominal = []
    for t, (prepare, cut_off, channel, servo, cut) in enumerate(trial_ops):
        _, _, event, offset = plan[t]
        times = dict(cut_off.times)
        nominal.append((times, times[event] + offset - times['issue']))
    spans = [times['ack_fall'] + 15000 - times['issue'] for times, _ in nominal]
    case.notes.append('transfer spans %.1f to %.1f ns; offsets 0 to %.1f ns in steps of %.1f ns'
                      % (min(spans[:trials]) / 1000, max(spans[:trials]) / 1000, nominal[trials - 1][1] / 1000,
                         step / 1000))
    stamp = {}
    ops = earlier
    for t, (prepare, cut_off, channel, servo, cut) in enumerate(trial_ops):
        times, offset = nominal[t]
        assert_at = odd(times['issue'] + offset)
        release = odd(assert_at + length + (t % 5) * scaled(2900))
        case.events.append((assert_at, signal, 0))
        case.events.append((release, signal, 1))
        after = (release - case.buf_first) // case.buf_period + 2
        value = (t * 211 + 17) & 0x3FFF
        write = case.write(after, 0x040 + channel, value)
        read = case.read(0, 0x040 + channel)
        check = case.read(0, 0x005)
        ops += [prepare, cut_off, write, read, check]
        stamp[t] = (assert_at, release, phase_of(cut_off, assert_at), write, read, check, value)
    case.ops = ops
    block = case.simulate()

    # each outcome against the specification
    counts = collections.Counter()
    first_ack = []
    for t, (prepare, cut_off, channel, servo, cut) in enumerate(trial_ops):
        assert_at, release, phase, write, read, check, value = stamp[t]
        times = nominal[t][0]
        seen = buf_time(case.buf_count(times['ack'] + 1)) < assert_at
        if signal == BUF_RESET:
            finished = phase in ('reg_req low, acknowledge high', 'after the acknowledge falls')
            made = 0 if phase == 'before the first sample' else 1
            landed = cut_off.write and made
            expected_read = servo
        else:
            finished = True
            acknowledged = phase in ('reg_req low, acknowledge high', 'after the acknowledge falls') or (
                phase == 'acknowledge high' and seen)
            made = 2 if phase in ('from a to the acknowledge', 'acknowledge high') and not acknowledged else 1
            if cut_off.hold and acknowledged and not choices.ACKNOWLEDGED_REQUEST_WITHDRAWN:
                made = 2
            landed = cut_off.write and (made == 2 or not acknowledged)
            expected_read = servo if acknowledged else SERVO_RESET_VALUE
        expected_check = cut if landed else (servo if signal == BUF_RESET else SERVO_RESET_VALUE)
        problems = []
        if cut_off.issue_edge != cut_off.start:
            problems.append('issued at edge %s, not %d' % (cut_off.issue_edge, cut_off.start))
        if cut_off.accesses != made:
            problems.append('made %d times, not %d' % (cut_off.accesses, made))
        if (cut_off.done_edge is not None) != finished or cut_off.abandoned == finished:
            problems.append('finished %s' % (cut_off.done_edge is not None))
        if finished and not cut_off.write and cut_off.result != expected_read:
            problems.append('read %08x, not %08x' % (cut_off.result or 0, expected_read))
        pending = cut_off.times.get('release', 0) > release
        if write.issue_edge != write.start and not pending:
            problems.append('write after the release issued at edge %s, not %d' % (write.issue_edge, write.start))
        if read.result != value or check.result != expected_check:
            problems.append('read back %s and %s' % (read.result, check.result))
        if any(op.accesses != 1 for op in (write, read, check)):
            problems.append('later transfers made %s times' % [op.accesses for op in (write, read, check)])
        for problem in problems:
            block.problem('trial %d (%s, reset at %d ps, %s): %s'
                          % (t, 'write' if cut_off.write else 'read', assert_at, phase, problem))
        if cut_off.hold:
            phase = 'slow requester, ' + phase
        counts[(phase, 'write' if cut_off.write else 'read')] += 1
        leading = cut_off if pending else write
        if not cut_off.hold:
            first_ack.append((None if pending else write.times['accept'] - release, leading.times['reg_ack'] - release))
    for _, phase in PHASES:
        case.notes.append('%-36s reads %3d  writes %3d' % (phase, counts[(phase, 'read')], counts[(phase, 'write')]))
        if counts[(phase, 'read')] < 2 or counts[(phase, 'write')] < 2:
            block.problem('phase %s met by fewer than two reads or writes' % phase)
    for phase in sorted(set(p for p, _ in counts if p.startswith('slow'))):
        case.notes.append('%-36s reads %3d  writes %3d' % (phase, counts[(phase, 'read')], counts[(phase, 'write')]))
    assert case.end > buf_time(start + spacing), 'the run ends inside the sweep'
    accepts = [a for a, _ in first_ack if a is not None]
    case.notes.append('first request after the release accepted %.1f to %.1f ns after it, first reg_ack %.1f to %.1f ns'
                      % (min(accepts) / 1000, max(accepts) / 1000,
                         min(r for _, r in first_ack) / 1000, max(r for _, r in first_ack) / 1000))


ALL = collections.OrderedDict([
    ('workload', workload),
    ('core_reset', core_reset),
    ('buf_reset', buf_reset),
    ('rx_reset', rx_reset_run),
    ('registers', registers),
    ('servo', servo),
    ('start_phases', start_phases),
    ('rate_offset', rate_offset),
    ('clock_offset', clock_offset),
    ('afe_off', afe_off),
    ('lane_restart', lane_restart),
    ('slot_arrival', slot_arrival),
])
