import collections
import concurrent.futures
import csv
import json
import os
import re
import subprocess
import sys
import tomllib

STAGES = [
    ('synthesis', 'base/1_synth'),
    ('floorplan', 'base/2_1_floorplan'),
    ('tapcell', 'base/2_3_floorplan_tapcell'),
    ('stitch', 'base/3_1_place_gp_skip_io'),
    ('global_place', 'base/3_3_place_gp'),
    ('resized', 'base/3_4_place_resized'),
    ('detail_place', 'base/3_5_place_dp'),
    ('clock_tree', 'base/4_1_cts'),
    ('global_route', 'base/5_1_grt'),
    ('route', 'base/5_2_route'),
    ('fill', 'base/5_3_fillcell'),
    ('final', 'base/6_final'),
    ('eco', 'eco/6_final'),
]
# A release without an ECO ends at its own final database.
FINAL = 'eco'
CONNECTED_STAGES = ['synthesis', FINAL]
CLOCK_PORTS = ('core_clk', 'rx_clk0', 'rx_clk1', 'rx_clk2', 'rx_clk3', 'buf_clk')
LANE_INPUTS = re.compile(r'^(rx_frame\d|rx_data\d\[\d+\]|rx_servo\d)$')
CLOCK_NAMES = re.compile(r'^(clkbuf_\d|clkbuf_leaf_|clkinv_\d|core_clk_|sram_clock_|clock_delay_)')
SEQUENTIAL = re.compile(r'^sky130_fd_sc_hd__(s?e?df\w+|dl[xr]\w+|dlrb\w+)_\d+$')
CLOCK_GATE = re.compile(r'^sky130_fd_sc_hd__s?dlclkp_\d+$')
SCAN_FLOP = re.compile(r'^sky130_fd_sc_hd__(e?df[a-z]+)_(\d+)$')
ANONYMOUS = re.compile(r'^_\d+_$')
KIT_SRAM_LIBERTY = 'sky130A/libs.ref/sky130_sram_macros/lib'
CELL_LIBERTY = 'sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib'

CLASSES = [
    ('synthesis', 'synthesized logic'),
    ('scan', 'scan flop replacement'),
    ('floorplan_repair', 'tie cells and setup repair at the floorplan'),
    ('scan_stitch', 'scan stitching (chain outputs)'),
    ('port_buffers', 'port buffers and buffer removal (global placement)'),
    ('electrical', 'electrical repair at placement'),
    ('setup', 'setup repair at placement'),
    ('clock_tree', 'clock tree'),
    ('lane_delay', 'lane input delay cells'),
    ('tree_repair', 'hold and setup repair after the tree'),
    ('route_repair', 'repair after global routing'),
    ('antenna_diodes', 'antenna diodes'),
    ('antenna_buffers', 'antenna buffers'),
    ('trunk_balance', 'routed balance of the clock trunk'),
    ('eco', 'ECO 1'),
]
OUTSIDE = [('taps', 'tap cells'), ('fill', 'fill cells')]


def fail(message):
    sys.exit('area_breakdown: ' + message)


def need(path):
    if not os.path.exists(path):
        fail('missing input %s' % path)
    return path


def read_table(path, fields):
    rows = []
    with open(need(path)) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header != fields:
            fail('%s: unexpected header %s' % (path, header))
        for number, line in enumerate(handle, 2):
            parts = line.rstrip('\n').split('\t')
            if len(parts) != len(fields):
                fail('%s:%d: unparsed line %r' % (path, number, line[:120]))
            rows.append(dict(zip(fields, parts)))
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail('%s: not a number %r' % (where, text))


# stage tables from the router

def dump_stages(results, output):
    router = os.environ.get('OPENROAD_EXE')
    if not router:
        fail('OPENROAD_EXE must name the router, as the make include sets it')
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'area_breakdown.tcl')
    folder = os.path.join(output, 'stages')
    os.makedirs(folder, exist_ok=True)
    jobs = []
    for stage, database in STAGES:
        environment = dict(os.environ, AREA_DATABASE=need(os.path.join(results, database + '.odb')),
                           AREA_TABLE=os.path.join(folder, stage + '.tsv'))
        if stage in CONNECTED_STAGES:
            environment['AREA_PINS'] = os.path.join(folder, stage + '.pins.tsv')
        for key in ('AREA_TABLE', 'AREA_PINS'):
            if key in environment and os.path.exists(environment[key]):
                os.remove(environment[key])
        jobs.append((stage, environment))

    def run(job):
        stage, environment = job
        log = os.path.join(folder, stage + '.log')
        with open(log, 'w') as handle:
            status = subprocess.call([router, '-exit', '-no_splash', '-threads', '4', script],
                                     env=environment, stdout=handle, stderr=subprocess.STDOUT)
        if status != 0 or not os.path.exists(environment['AREA_TABLE']):
            return '%s failed (exit %d), see %s' % (stage, status, log)
        return None

    with concurrent.futures.ThreadPoolExecutor(3) as pool:
        errors = [error for error in pool.map(run, jobs) if error]
    if errors:
        fail('; '.join(errors))
    return folder


def load_stage(folder, stage):
    cells = {}
    for row in read_table(os.path.join(folder, stage + '.tsv'), ['instance', 'cell', 'type', 'status', 'area_um2']):
        row['area'] = number(row['area_um2'], stage)
        cells[row['instance']] = row
    return cells


def load_pins(folder, stage):
    return read_table(os.path.join(folder, stage + '.pins.tsv'), ['instance', 'pin', 'direction', 'net'])


# units

def unit_of(name):
    name = name.replace('\\', '')
    if '.' not in name:
        return None
    parts = re.sub(r'^(g_engine|g_lane)\[\d+\]', r'\1[*]', name).split('.')
    if parts[0] == 'g_engine[*]':
        if len(parts) > 3 and parts[1] == 'u_engine' and parts[2].startswith('u_'):
            return '.'.join(parts[:3])
        if len(parts) > 2 and parts[1] in ('u_engine', 'u_gate'):
            return '.'.join(parts[:2])
        return 'g_engine[*]'
    if parts[0] == 'g_lane[*]':
        return '.'.join(parts[:2])
    return parts[0]


def attribute(cells, pins):
    """Units of anonymous cells, by the nearest named cells that they drive, else that drive them."""
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for pin in pins:
        if pin['instance'] == 'PORT':
            continue
        if pin['direction'] == 'OUTPUT':
            drivers[pin['net']].append(pin['instance'])
            outputs[pin['instance']].append(pin['net'])
        elif pin['direction'] == 'INPUT':
            loads[pin['net']].append(pin['instance'])
            inputs[pin['instance']].append(pin['net'])
    units = {name: unit_of(name) for name in cells}
    found = {name: unit for name, unit in units.items() if unit}

    def spread(towards, nets_of):
        frontier = [name for name in found]
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for name in frontier:
                for net in nets_of[name]:
                    for other in towards[net]:
                        if other not in found and ANONYMOUS.match(other):
                            votes[other][found[name]] += 1
            frontier = []
            for other, counter in votes.items():
                found[other] = sorted(counter.items(), key=lambda item: (-item[1], item[0]))[0][0]
                frontier.append(other)

    spread(drivers, inputs)
    spread(loads, outputs)
    return found


def unit_label(name, found):
    if name in found:
        return found[name]
    return 'unattributed'


# area by stage

def twin_area(master, areas):
    match = SCAN_FLOP.match(master)
    return areas.get('sky130_fd_sc_hd__s%s_%s' % match.groups()) if match else None


def classify(step, name, before, after, lane_buffers, clock_members):
    kind = (before or after)['type']
    if kind == 'CORE_WELLTAP':
        return 'taps'
    if kind == 'CORE_SPACER':
        return 'fill'
    if kind == 'CORE_ANTENNACELL':
        return 'antenna_diodes'
    if step == 'floorplan':
        return 'floorplan_repair'
    if step == 'stitch':
        return 'scan_stitch'
    if step == 'global_place':
        return 'port_buffers'
    if step == 'resized':
        return 'electrical'
    if step == 'detail_place':
        return 'setup'
    if step == 'clock_tree':
        if CLOCK_NAMES.match(name) or name in clock_members:
            return 'clock_tree'
        if name in lane_buffers:
            return 'lane_delay'
        return 'tree_repair'
    if step in ('global_route', 'route'):
        if name.startswith('ant'):
            return 'antenna_buffers'
        if step == 'route' and (CLOCK_NAMES.match(name) or name in clock_members):
            return 'trunk_balance'
        return 'route_repair'
    if step == 'eco':
        return 'eco'
    fail('no class for %s in step %s' % (name, step))


def area_breakdown(folder, synthesis_pins, final_pins):
    stages = {stage: load_stage(folder, stage) for stage, _ in STAGES}
    areas = {}
    for cells in stages.values():
        for row in cells.values():
            areas[row['cell']] = row['area']

    lane_buffers = set()
    port_nets = {pin['net'] for pin in final_pins if pin['instance'] == 'PORT' and LANE_INPUTS.match(pin['pin'])}
    for pin in final_pins:
        if pin['instance'] != 'PORT' and pin['direction'] == 'INPUT' and pin['net'] in port_nets:
            lane_buffers.add(pin['instance'])

    clock_members = clock_network(final_pins, stages[FINAL])[0] | clock_network(synthesis_pins, stages['synthesis'])[0]
    totals = collections.defaultdict(lambda: {'count': 0, 'area': 0.0})
    kinds = collections.defaultdict(lambda: {'count': 0, 'area': 0.0})
    detail = collections.defaultdict(lambda: {'count': 0, 'area': 0.0})
    synthesis = stages['synthesis']
    found = attribute(synthesis, synthesis_pins)
    units = collections.defaultdict(lambda: {'count': 0, 'area': 0.0})
    for name, row in synthesis.items():
        if row['type'] == 'BLOCK':
            continue
        totals['synthesis']['count'] += 1
        totals['synthesis']['area'] += row['area']
        unit = unit_label(name, found)
        units[unit]['count'] += 1
        units[unit]['area'] += row['area']

    names = [stage for stage, _ in STAGES]
    for previous, step in zip(names, names[1:]):
        before_cells, after_cells = stages[previous], stages[step]
        for name in after_cells.keys() | before_cells.keys():
            before = before_cells.get(name)
            after = after_cells.get(name)
            if before and after and before['cell'] == after['cell']:
                continue
            if (before or after)['type'] == 'BLOCK':
                fail('macro %s changed in step %s' % (name, step))
            label = classify(step, name, before, after, lane_buffers, clock_members)
            if before and after:
                delta = after['area'] - before['area']
                twin = twin_area(before['cell'], areas) if step == 'floorplan' else None
                if twin is not None:
                    totals['scan']['area'] += twin - before['area']
                    detail[('scan', 'swapped')]['count'] += 1
                    detail[('scan', 'swapped')]['area'] += twin - before['area']
                    delta -= twin - before['area']
                    if after['cell'] == SCAN_FLOP.sub(lambda match: 'sky130_fd_sc_hd__s%s_%s' % match.groups(), before['cell']):
                        continue
                totals[label]['area'] += delta
                detail[(label, 'resized')]['count'] += 1
                detail[(label, 'resized')]['area'] += delta
            elif after:
                totals[label]['count'] += 1
                totals[label]['area'] += after['area']
                detail[(label, 'inserted')]['count'] += 1
                detail[(label, 'inserted')]['area'] += after['area']
                kind = re.sub(r'[_\d]+$', '', re.sub(r'\d.*$', '', name)) or 'numbered'
                kinds[(label, kind, after['cell'])]['count'] += 1
                kinds[(label, kind, after['cell'])]['area'] += after['area']
            else:
                totals[label]['count'] -= 1
                totals[label]['area'] -= before['area']
                detail[(label, 'removed')]['count'] -= 1
                detail[(label, 'removed')]['area'] -= before['area']
    return stages, totals, detail, units, kinds


# power

def liberty_clock_energy(path, masters):
    """Mean of rise and fall internal energy of each register's clock pin at a 0.12 ns slew (pJ)."""
    text = open(need(path)).read()
    energies = {}
    for master in masters:
        start = text.find('cell ("%s")' % master)
        if start < 0:
            fail('%s: no cell %s' % (path, master))
        end = text.find('\n    cell (', start + 1)
        block = text[start:end if end > 0 else len(text)]
        match = re.search(r'pin \("(CLK|CLK_N|GATE|GATE_N)"\) \{(.*?)\n            \}\n', block, re.S)
        if not match:
            fail('%s: no clock pin in %s' % (path, master))
        values = []
        for edge in ('fall_power', 'rise_power'):
            table = re.search(edge + r' \("[^"]*"\) \{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\)', match.group(2))
            if not table:
                fail('%s: no %s on the clock pin of %s' % (path, edge, master))
            index = [float(item) for item in table.group(1).split(',')]
            row = [float(item) for item in table.group(2).split(',')]
            nearest = min(range(len(index)), key=lambda position: abs(index[position] - 0.12))
            values.append(row[nearest])
        energies[master] = sum(values) / 2
    return energies


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(need(path)) as handle:
        lines = handle.read().split('\n')
    tail = []
    for number_, line in enumerate(lines, 1):
        match = pattern.match(line)
        if match:
            name = match.group(1).replace('\\', '')
            activity[name] = (number(match.group(2), path), number(match.group(3), path))
        elif line.strip():
            tail.append((number_, line))
    # the annotation ends with the loop that applies the table
    expected = ['foreach {objects setter}', 'foreach object', 'set name', 'if {[info exists', '}', '}']
    if len(tail) != len(expected) or any(not line.strip().startswith(prefix) for (_, line), prefix in zip(tail, expected)):
        fail('%s: unparsed lines %s' % (path, [number_ for number_, _ in tail]))
    return activity


def clock_network(pins, cells):
    drivers = {}
    loads = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    roots = set()
    for pin in pins:
        if pin['instance'] == 'PORT':
            if pin['pin'] in CLOCK_PORTS:
                roots.add(pin['net'])
            continue
        if pin['direction'] == 'OUTPUT':
            drivers[pin['net']] = pin['instance']
            outputs[pin['instance']].append(pin['net'])
        elif pin['direction'] == 'INPUT':
            loads[pin['net']].append((pin['instance'], pin['pin']))
    missing = set(CLOCK_PORTS) - {pin['pin'] for pin in pins if pin['instance'] == 'PORT'}
    if missing:
        fail('clock ports %s not found' % sorted(missing))
    clock_nets = set()
    sinks = {}
    frontier = list(roots)
    gated = set()
    while frontier:
        net = frontier.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        driver = drivers.get(net)
        behind_gate = driver in gated or (driver is not None and CLOCK_GATE.match(cells[driver]['cell']))
        for instance, pin in loads[net]:
            master = cells[instance]['cell']
            if cells[instance]['type'] == 'BLOCK' or SEQUENTIAL.match(master):
                sinks[instance] = behind_gate
                continue
            if behind_gate:
                gated.add(instance)
            frontier.extend(outputs[instance])
    members = {name for name, nets in outputs.items() if nets and all(net in clock_nets for net in nets)}
    return members, sinks


def power_breakdown(signoff, cells, pins, found, liberty):
    rows = read_table(os.path.join(signoff, 'power', 'instances.tsv'),
                      ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w'])
    members, sinks = clock_network(pins, cells)
    activity = read_activity(os.path.join(signoff, 'activity', 'activity.tcl'))
    classes = collections.defaultdict(lambda: collections.Counter())
    units = collections.defaultdict(lambda: collections.Counter())
    clock_parts = collections.defaultdict(lambda: collections.Counter())
    by_instance = {}
    for row in rows:
        name = row['instance']
        if name not in cells:
            fail('power row %s is not in the final layout' % name)
        values = {key: number(row[key], name) * 1e3 for key in ('internal_w', 'switching_w', 'leakage_w', 'total_w')}
        by_instance[name] = values
        master = row['cell']
        if master.startswith('sky130_sram'):
            label = 'macros'
        elif name in members:
            label = 'clock network'
            if CLOCK_GATE.match(master):
                part = 'clock gates'
            elif CLOCK_NAMES.match(name):
                part = 'tree buffers and inverters'
            elif name.startswith('input'):
                part = 'clock port buffers'
            else:
                part = 'clones of synthesized clock inverters'
            clock_parts[part]['count'] += 1
            for key, value in values.items():
                clock_parts[part][key] += value
        elif SEQUENTIAL.match(master):
            label = 'registers'
        else:
            label = 'combinational logic'
        classes[label]['count'] += 1
        unit = 'macros' if label == 'macros' else unit_label(name, found)
        if unit == 'unattributed':
            if label == 'clock network':
                unit = 'unattributed: clock network'
            elif re.match(r'^(rebuffer|remap|load_slew|max_cap|hold|ant|input|output)', name):
                unit = 'unattributed: %s' % re.match(r'^(rebuffer|remap|load_slew|max_cap|hold|ant|input|output)', name).group(1)
            elif cells[name]['type'] in ('CORE_SPACER', 'CORE_WELLTAP', 'CORE_ANTENNACELL'):
                unit = 'unattributed: taps, fill, diodes'
        units[unit]['count'] += 1
        for key, value in values.items():
            classes[label][key] += value
            units[unit][key] += value

    # clock pins of the registers, from the Liberty and the annotated clock activity
    registers = [name for name in sinks if SEQUENTIAL.match(cells[name]['cell'])]
    energies = liberty_clock_energy(liberty, {cells[name]['cell'] for name in registers})
    clock_pins = collections.Counter()
    for name in registers:
        master = cells[name]['cell']
        pin = 'CLK_N' if master.startswith('sky130_fd_sc_hd__sdfrtn') else 'CLK'
        rate = activity.get('%s.%s' % (name, pin))
        if rate is None:
            fail('no activity on %s.%s' % (name, pin))
        key = 'gated' if sinks[name] else 'ungated'
        if not sinks[name]:
            clock_pins[('ungated', unit_label(name, found))] += 1
            clock_pins[('ungated_mw', unit_label(name, found))] += energies[master] * 1e-12 * rate[0] * 1e3
        clock_pins[key + '_count'] += 1
        clock_pins[key + '_mw'] += energies[master] * 1e-12 * rate[0] * 1e3
    return classes, units, clock_parts, clock_pins, by_instance, activity


def liberty_figures(path):
    text = open(need(path)).read()
    figures = {'leakage_mw': None, 'clk0': set(), 'clk1': set()}
    match = re.search(r'cell_leakage_power : ([0-9.e+-]+);', text)
    if not match:
        fail('%s: no cell_leakage_power' % path)
    figures['leakage_mw'] = float(match.group(1))
    for clock in ('clk0', 'clk1'):
        start = text.find('pin(%s)' % clock)
        if start < 0:
            fail('%s: no pin %s' % (path, clock))
        block = text[start:text.find('timing()', start)]
        for when, rise, fall in re.findall(r'when : "([^"]*)";\s*rise_power\(scalar\)\{\s*values\("([^"]*)"\);\s*\}\s*'
                                           r'fall_power\(scalar\)\{\s*values\("([^"]*)"\);', block):
            figures[clock].add((when, float(rise), float(fall)))
        if not figures[clock]:
            fail('%s: no internal power on %s' % (path, clock))
    return figures


def write_tsv(path, header, rows):
    with open(path, 'w') as handle:
        writer = csv.writer(handle, delimiter='\t', lineterminator='\n')
        writer.writerow(header)
        writer.writerows(rows)


def main():
    if len(sys.argv) not in (4, 5):
        fail('usage: area_breakdown.py RELEASE_FOLDER SIGNOFF_RUN OUTPUT [LIMITS]')
    project, signoff, output = (os.path.abspath(argument) for argument in sys.argv[1:4])
    limits = sys.argv[4] if len(sys.argv) == 5 else os.path.join('signoff', 'rae.limits.toml')
    pdk = os.environ.get('PDK_ROOT', '/opt/pdk')
    results = os.path.join(project, 'build', 'flow', 'results', 'sky130hd', 'rae')
    global FINAL
    if not os.path.exists(os.path.join(results, 'eco', '6_final.odb')):
        FINAL = 'final'
        STAGES.pop()
        CONNECTED_STAGES[1] = FINAL
    report = json.load(open(need(os.path.join(signoff, 'report.json'))))
    figures = report['figures']
    synthesis_report = open(need(os.path.join(project, 'build', 'synth', 'reports', 'cells.txt'))).read()
    need(os.path.join(signoff, 'power', 'instances.tsv'))
    need(os.path.join(signoff, 'activity', 'activity.tcl'))
    os.makedirs(output, exist_ok=True)
    for name in os.listdir(output):
        if name.endswith('.tsv'):
            os.remove(os.path.join(output, name))

    folder = dump_stages(results, output)
    synthesis_pins = load_pins(folder, 'synthesis')
    final_pins = load_pins(folder, FINAL)
    stages, totals, detail, synthesis_units, kinds = area_breakdown(folder, synthesis_pins, final_pins)
    final = stages[FINAL]

    # check against the sign-off and the synthesis report
    counted = [row for row in final.values() if row['type'] in ('CORE', 'CORE_ANTENNACELL')]
    routed_area = sum(row['area'] for row in counted)
    summed_area = sum(totals[key]['area'] for key, _ in CLASSES)
    summed_count = sum(totals[key]['count'] for key, _ in CLASSES)
    if len(counted) != figures['placed_cells'] or abs(routed_area - figures['cell_area_um2']) > 0.01:
        fail('standard cells and diodes give %d cells, %.2f um2, against the sign-off %d, %.2f'
             % (len(counted), routed_area, figures['placed_cells'], figures['cell_area_um2']))
    if summed_count != len(counted) or abs(summed_area - routed_area) > 0.01:
        fail('classes sum to %d cells, %.2f um2, against %d, %.2f' % (summed_count, summed_area, len(counted), routed_area))
    match = re.search(r'^\s+(\d+)\s+([0-9.]+) cells$', synthesis_report, re.M)
    if not match:
        fail('synthesis report: no cell total')
    macro_liberty = 0.0
    for line in synthesis_report.split('\n'):
        cell = re.match(r'^\s+(\d+)\s+([0-9.]+)\s+(sky130_sram\S+)$', line)
        if cell:
            macro_liberty += float(cell.group(2))
    synthesis_total = float(match.group(2))

    write_tsv(os.path.join(output, 'classes.tsv'), ['class', 'cells', 'area_um2', 'share_pct'],
              [[label, totals[key]['count'], '%.2f' % totals[key]['area'], '%.2f' % (100 * totals[key]['area'] / routed_area)]
               for key, label in CLASSES] +
              [['total (sign-off cell_area_um2, placed_cells)', summed_count, '%.2f' % summed_area, '100.00']])
    outside = collections.Counter()
    outside_area = collections.Counter()
    for row in final.values():
        for kind, key in (('CORE_WELLTAP', 'taps'), ('CORE_SPACER', 'fill')):
            if row['type'] == kind:
                outside[key] += 1
                outside_area[key] += row['area']
    write_tsv(os.path.join(output, 'outside.tsv'), ['class', 'cells', 'area_um2'],
              [[label, outside[key], '%.2f' % outside_area[key]] for key, label in OUTSIDE])
    write_tsv(os.path.join(output, 'steps.tsv'), ['class', 'change', 'cells', 'area_um2'],
              [[label, change, detail[(key, change)]['count'], '%.2f' % detail[(key, change)]['area']]
               for key, label in CLASSES for change in ('swapped', 'inserted', 'removed', 'resized')
               if (key, change) in detail])
    names = collections.defaultdict(lambda: {'count': 0, 'area': 0.0, 'cells': collections.Counter()})
    for (label, kind, cell), value in kinds.items():
        if label in ('taps', 'fill'):
            continue
        names[(label, kind)]['count'] += value['count']
        names[(label, kind)]['area'] += value['area']
        names[(label, kind)]['cells'][cell.replace('sky130_fd_sc_hd__', '')] += value['count']
    order = [key for key, _ in CLASSES]
    write_tsv(os.path.join(output, 'inserted.tsv'), ['class', 'name', 'cells', 'area_um2', 'commonest'],
              [[dict(CLASSES)[label], kind, value['count'], '%.2f' % value['area'],
                ' '.join('%s:%d' % item for item in value['cells'].most_common(4))]
               for (label, kind), value in sorted(names.items(), key=lambda item: (order.index(item[0][0]), -item[1]['area']))])
    write_tsv(os.path.join(output, 'synthesis_units.tsv'), ['unit', 'cells', 'area_um2', 'share_pct'],
              [[unit, value['count'], '%.2f' % value['area'], '%.2f' % (100 * value['area'] / totals['synthesis']['area'])]
               for unit, value in sorted(synthesis_units.items(), key=lambda item: -item[1]['area'])])
    write_tsv(os.path.join(output, 'synthesis_check.tsv'), ['figure', 'value'], [
        ['synthesis report, cells and macros (um2)', '%.3f' % synthesis_total],
        ['synthesis report, macros (um2)', '%.3f' % macro_liberty],
        ['synthesis report, standard cells (um2)', '%.3f' % (synthesis_total - macro_liberty)],
        ['synthesized database, standard cells (um2)', '%.3f' % totals['synthesis']['area']],
        ['synthesized database, standard cells', totals['synthesis']['count']],
    ])

    # power
    liberty = os.path.join(pdk, CELL_LIBERTY)
    found = attribute(final, final_pins)
    classes, units, clock_parts, clock_pins, by_instance, activity = power_breakdown(signoff, final, final_pins, found, liberty)
    assumed = {}
    with open(need(os.path.join(project, limits)), 'rb') as handle:
        assumed = tomllib.load(handle).get('power', {}).get('macro_mw', {})
    macro_masters = collections.Counter(row['cell'] for row in final.values() if row['type'] == 'BLOCK')
    added = sum(assumed.get(master, 0.0) * count for master, count in macro_masters.items())
    power_rows = []
    for label in ('macros', 'clock network', 'registers', 'combinational logic'):
        value = classes[label]
        power_rows.append([label, value['count'], '%.3f' % value['internal_w'], '%.3f' % value['switching_w'],
                           '%.4f' % value['leakage_w'], '%.3f' % value['total_w']])
    power_rows.append(['macro_mw of the limits, added per macro', sum(macro_masters.values()), '', '', '', '%.3f' % added])
    table_total = sum(classes[label]['total_w'] for label in classes)
    power_rows.append(['total', sum(classes[label]['count'] for label in classes), '', '', '%.4f' % sum(classes[label]['leakage_w'] for label in classes),
                       '%.3f' % (table_total + added)])
    write_tsv(os.path.join(output, 'power_classes.tsv'), ['class', 'instances', 'internal_mw', 'switching_mw', 'leakage_mw', 'total_mw'], power_rows)
    checks = [
        ['power_mw', figures['power_mw'], table_total + added],
        ['macro_power_mw', figures['macro_power_mw'], classes['macros']['total_w'] + added],
        ['clock_power_mw', figures['clock_power_mw'], classes['clock network']['total_w']],
        ['sequential_power_mw', figures['sequential_power_mw'], classes['registers']['total_w']],
        ['combinational_power_mw', figures['combinational_power_mw'], classes['combinational logic']['total_w']],
        ['leakage_power_mw', figures['leakage_power_mw'], sum(classes[label]['leakage_w'] for label in classes)],
    ]
    write_tsv(os.path.join(output, 'power_check.tsv'), ['figure', 'sign_off', 'this_table'],
              [[name, '%.3f' % first, '%.3f' % second] for name, first, second in checks])
    write_tsv(os.path.join(output, 'clock_power.tsv'), ['part', 'instances', 'internal_mw', 'switching_mw', 'leakage_mw', 'total_mw'],
              [[part, value['count'], '%.3f' % value['internal_w'], '%.3f' % value['switching_w'], '%.4f' % value['leakage_w'], '%.3f' % value['total_w']]
               for part, value in sorted(clock_parts.items())] +
              [['register clock pins behind a clock gate (estimate, in registers)', clock_pins['gated_count'], '%.3f' % clock_pins['gated_mw'], '', '', ''],
               ['register clock pins on ungated clocks (estimate, in registers)', clock_pins['ungated_count'], '%.3f' % clock_pins['ungated_mw'], '', '', '']])
    write_tsv(os.path.join(output, 'ungated_registers.tsv'), ['unit', 'registers', 'clock_pin_mw_estimate'],
              [[key[1], value, '%.3f' % clock_pins[('ungated_mw', key[1])]]
               for key, value in sorted(clock_pins.items(), key=lambda item: str(item[0])) if isinstance(key, tuple) and key[0] == 'ungated'])
    write_tsv(os.path.join(output, 'power_units.tsv'), ['unit', 'instances', 'internal_mw', 'switching_mw', 'leakage_mw', 'total_mw'],
              [[unit, value['count'], '%.3f' % value['internal_w'], '%.3f' % value['switching_w'], '%.4f' % value['leakage_w'], '%.3f' % value['total_w']]
               for unit, value in sorted(units.items(), key=lambda item: -item[1]['total_w'])])

    # macros
    power_tcl = open(need(os.path.join(signoff, 'power', 'power.tcl'))).read()
    used = re.findall(r'"([^"]*/macro\d\.lib)"', power_tcl)
    if len(used) != 2:
        fail('power.tcl: expected two macro Liberty files, found %s' % used)
    views = {}
    for path in used:
        header = re.search(r'library \((\S+?)_TT_1p8V_25C_lib\)', open(need(path)).read())
        if not header:
            fail('%s: no library line' % path)
        kit = os.path.join(pdk, KIT_SRAM_LIBERTY, header.group(1) + '_TT_1p8V_25C.lib')
        views[header.group(1)] = (liberty_figures(path), liberty_figures(kit))
    liberty_rows = []
    for master, (own, kit) in sorted(views.items()):
        for key in ('clk0', 'clk1'):
            liberty_rows.append([master, key, '; '.join('%s %.4f/%.4f pJ' % item for item in sorted(own[key])),
                                 'same' if own[key] == kit[key] else '; '.join('%s %.4f/%.4f' % item for item in sorted(kit[key]))])
        liberty_rows.append([master, 'leakage', '%.6f mW' % own['leakage_mw'], 'same' if own['leakage_mw'] == kit['leakage_mw'] else '%.6f' % kit['leakage_mw']])
    write_tsv(os.path.join(output, 'macro_liberty.tsv'), ['macro', 'item', 'sign-off view (rise/fall energy)', 'kit view'], liberty_rows)
    macro_rows = []
    core_rate = activity.get('core_clk')
    if core_rate is None:
        fail('no activity on core_clk')
    for name in sorted(name for name, row in final.items() if row['type'] == 'BLOCK'):
        master = final[name]['cell']
        values = by_instance.get(name)
        if values is None:
            fail('no power row for %s' % name)
        pins = {}
        for pin in ('clk0', 'clk1', 'csb0', 'csb1', 'web0'):
            rate = activity.get('%s.%s' % (name, pin))
            if rate is None:
                fail('no activity on %s.%s' % (name, pin))
            pins[pin] = rate
        clock_on = pins['clk0'][0] / core_rate[0]
        macro_rows.append([name, master.replace('sky130_sram_', ''), '%.3f' % values['internal_w'], '%.4f' % values['switching_w'],
                           '%.4f' % values['leakage_w'], '%.3f' % values['total_w'], '%.1f' % assumed.get(master, 0.0),
                           '%.3f' % (values['total_w'] + assumed.get(master, 0.0)), '%.1f' % (100 * clock_on),
                           '%.1f' % (100 * (1 - pins['csb0'][1])), '%.1f' % (100 * (1 - pins['csb1'][1])),
                           '%.1f' % (100 * (1 - pins['web0'][1])), '%.0f' % pins['csb0'][0], '%.0f' % pins['csb1'][0]])
    write_tsv(os.path.join(output, 'macros.tsv'),
              ['instance', 'macro', 'internal_mw', 'switching_mw', 'leakage_mw', 'liberty_mw', 'added_mw', 'counted_mw',
               'clock_running_pct', 'port0_enabled_pct', 'port1_enabled_pct', 'port0_write_pct', 'csb0_toggles_per_s', 'csb1_toggles_per_s'],
              macro_rows)
    print('area_breakdown: %d cells, %.2f um2 in %d classes; power %.3f mW; tables in %s'
          % (summed_count, summed_area, len(CLASSES), table_total + added, output))


if __name__ == '__main__':
    main()
