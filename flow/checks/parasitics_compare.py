import argparse, collections, random, re, statistics

import numpy

# per net: total cap and wire cap (fF), resistance (ohm), largest Elmore
# delay to a load (ps) with wire caps only, load count
def parse_spef(path, wanted=None):
    nets = {}
    names = {}
    cscale = rscale = 1.0
    section = None
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            if line.startswith('*C_UNIT'):
                _, value, unit = line.split()
                cscale = float(value) * {'PF': 1e3, 'FF': 1.0}[unit.upper()]
            elif line.startswith('*R_UNIT'):
                _, value, unit = line.split()
                rscale = float(value) * {'OHM': 1.0, 'KOHM': 1e3}[unit.upper()]
            elif line.startswith('*NAME_MAP'):
                for line in lines:
                    line = line.strip()
                    if not line:
                        continue
                    if not line.startswith('*') or line.startswith('*PORTS') or line.startswith('*D_NET'):
                        break
                    key, name = line.split(None, 1)
                    names[key] = name.replace('\\', '')
                if line.startswith('*D_NET'):
                    pass
                else:
                    continue
            if line.startswith('*D_NET'):
                _, key, total = line.split()[:3]
                net = names.get(key, key).replace('\\', '')
                caps = collections.defaultdict(float)
                edges = []
                driver = None
                loads = []
                section = None
                for line in lines:
                    line = line.strip()
                    if line.startswith('*END'):
                        break
                    if line in ('*CONN', '*CAP', '*RES'):
                        section = line
                        continue
                    if not line:
                        continue
                    fields = line.split()
                    if section == '*CONN':
                        kind, node, direction = fields[0], fields[1], fields[2]
                        if (kind == '*I' and direction == 'O') or (kind == '*P' and direction == 'I'):
                            driver = node
                        else:
                            loads.append(node)
                    elif section == '*CAP':
                        if len(fields) == 3:
                            caps[fields[1]] += float(fields[2]) * cscale
                        else:
                            caps[fields[1]] += float(fields[3]) * cscale
                    elif section == '*RES':
                        edges.append((fields[1], fields[2], float(fields[3]) * rscale))
                if wanted is not None and net not in wanted:
                    continue
                nets[net] = (float(total) * cscale, sum(c for c in caps.values()),
                             sum(e[2] for e in edges), elmore(driver, loads, caps, edges), len(loads))
    return nets

def elmore(driver, loads, caps, edges):
    if driver is None or not edges:
        return 0.0
    adjacent = collections.defaultdict(list)
    for a, b, r in edges:
        adjacent[a].append((b, r))
        adjacent[b].append((a, r))
    order, parent = [], {driver: (None, 0.0)}
    stack = [driver]
    while stack:
        node = stack.pop()
        order.append(node)
        for other, r in adjacent[node]:
            if other not in parent:
                parent[other] = (node, r)
                stack.append(other)
    down = {node: caps.get(node, 0.0) for node in order}
    for node in reversed(order):
        up = parent[node][0]
        if up is not None:
            down[up] += down[node]
    delay = {}
    for node in order:
        up, r = parent[node]
        delay[node] = 0.0 if up is None else delay[up] + r * down[node] * 1e-3
    return max((delay.get(load, 0.0) for load in loads), default=0.0)

VIA_LAYER = [(re.compile(r'L1M1|mcon', re.I), 'mcon'), (re.compile(r'M1M2|^via_|^via1', re.I), 'via'),
             (re.compile(r'M2M3|^via2', re.I), 'via2'), (re.compile(r'M3M4|^via3', re.I), 'via3'),
             (re.compile(r'M4M5|^via4', re.I), 'via4')]

def via_layer(name):
    for pattern, layer in VIA_LAYER:
        if pattern.search(name):
            return layer
    return 'via?'

def parse_def(path):
    nets = {}
    units = 1000.0
    with open(path) as handle:
        text_iter = iter(handle)
        for line in text_iter:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            if line.startswith('NETS '):
                break
        statement = []
        for line in text_iter:
            if line.startswith('END NETS'):
                break
            statement.append(line)
            if line.rstrip().endswith(';'):
                nets_entry = parse_net(' '.join(statement), units)
                if nets_entry:
                    nets[nets_entry[0]] = nets_entry[1]
                statement = []
    return nets

def parse_net(text, units):
    tokens = text.replace('(', ' ( ').replace(')', ' ) ').split()
    if tokens[0] != '-':
        return None
    name = tokens[1].replace('\\', '')
    info = {'length': collections.Counter(), 'vias': collections.Counter(), 'clock': False, 'pins': []}
    i = 2
    layer = None
    last = None
    while i < len(tokens):
        token = tokens[i]
        if token == '(' and layer is None:
            info['pins'].append((tokens[i + 1], tokens[i + 2]))
            i += 4
            continue
        if token == '+' and tokens[i + 1] == 'USE':
            info['clock'] = tokens[i + 2] == 'CLOCK'
            i += 3
            continue
        if token in ('ROUTED', 'NEW', 'FIXED', 'COVER'):
            layer = tokens[i + 1]
            last = None
            i += 2
            while i < len(tokens) and tokens[i] in ('TAPER',):
                i += 1
            if i < len(tokens) and tokens[i] == 'TAPERRULE':
                i += 2
            continue
        if token == '(' and layer is not None:
            x, y = tokens[i + 1], tokens[i + 2]
            j = i + 3
            if tokens[j] != ')':
                j += 1
            x = last[0] if x == '*' else float(x)
            y = last[1] if y == '*' else float(y)
            if last is not None:
                info['length'][layer] += (abs(x - last[0]) + abs(y - last[1])) / units
            last = (x, y)
            i = j + 1
            continue
        if token == 'RECT' and layer is not None:
            i += 7
            continue
        if token == 'VIRTUAL':
            i += 5
            continue
        if layer is not None and token not in ('+', ';', 'SHAPE', 'STRIPE', 'MASK') and not token.startswith('('):
            if last is not None and re.match(r'[A-Za-z]', token):
                info['vias'][via_layer(token)] += 1
        i += 1
    return name, info

LAYERS = ['met1', 'met2', 'met3', 'met4']
CUTS = ['mcon', 'via', 'via2', 'via3']


# per-layer cap and resistance by least squares over every routed net
def fit_layers(routes, parasitics):
    names = [name for name in routes if name in parasitics and sum(routes[name]['length'].values()) > 5]
    lengths = numpy.array([[routes[name]['length'][layer] for layer in LAYERS] for name in names])
    cuts = numpy.array([[routes[name]['vias'][cut] for cut in CUTS] for name in names])
    capacitance = numpy.array([parasitics[name][1] for name in names])
    resistance = numpy.array([parasitics[name][2] for name in names])
    cap_fit = numpy.linalg.lstsq(lengths, capacitance, rcond=None)[0]
    res_fit = numpy.linalg.lstsq(numpy.hstack([lengths, cuts]), resistance, rcond=None)[0]
    return len(names), cap_fit, res_fit


# wire RC per Steiner micron for the placement estimate: cap by least squares,
# resistance so that the Elmore delay of nets over 200 um matches
def fit_wire(routes, parasitics, estimate, clock, cap_used, res_used):
    names = [name for name in routes if name in parasitics and name in estimate
             and routes[name]['clock'] == clock and estimate[name][1] > 0]
    steiner = numpy.array([estimate[name][1] / cap_used for name in names])
    capacitance = numpy.array([parasitics[name][1] for name in names])
    elmore = numpy.array([parasitics[name][3] for name in names])
    elmore_estimate = numpy.array([estimate[name][3] for name in names])
    cap_per_um = (steiner @ capacitance) / (steiner @ steiner)
    long = (steiner > 200) & (elmore_estimate > 0)
    res_per_um = res_used * cap_used / cap_per_um * numpy.median(elmore[long] / elmore_estimate[long])
    return cap_per_um, res_per_um


def sample_nets(routes, reference, count, seed):
    groups = {'short': [], 'long': [], 'clock': [], 'sram': []}
    for name, route in routes.items():
        if name not in reference or len(route['pins']) < 2:
            continue
        length = sum(route['length'].values())
        if route['clock']:
            groups['clock'].append(name)
        elif any('u_macro' in pin[0] for pin in route['pins']):
            groups['sram'].append(name)
        elif length < 30:
            groups['short'].append(name)
        elif length > 1000:
            groups['long'].append(name)
    random.seed(seed)
    return {group: sorted(random.sample(names, count)) for group, names in groups.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--reference', required=True, help='sign-off SPEF of the slow corner')
    parser.add_argument('--spef', action='append', default=[], help='NAME=PATH, compared with the reference')
    parser.add_argument('--placement', help='placement estimate with the platform RC, for the wire fit')
    parser.add_argument('--per-group', type=int, default=50)
    arguments = parser.parse_args()

    routes = parse_def(arguments.def_file)
    reference = parse_spef(arguments.reference)
    print('layer fit, reference')
    count, cap_fit, res_fit = fit_layers(routes, reference)
    print(f'  {count} nets; cap fF/um ' + ' '.join(f'{l} {v:.4f}' for l, v in zip(LAYERS, cap_fit)))
    print('  res ohm/um ' + ' '.join(f'{l} {v:.4f}' for l, v in zip(LAYERS, res_fit[:4]))
          + '; ohm/cut ' + ' '.join(f'{c} {v:.2f}' for c, v in zip(CUTS, res_fit[4:])))

    sources = {}
    for item in arguments.spef:
        name, path = item.split('=', 1)
        sources[name] = parse_spef(path)
        count, cap_fit, res_fit = fit_layers(routes, sources[name])
        print(f'layer fit, {name}: cap fF/um ' + ' '.join(f'{l} {v:.4f}' for l, v in zip(LAYERS, cap_fit))
              + '; res ohm/um ' + ' '.join(f'{l} {v:.4f}' for l, v in zip(LAYERS, res_fit[:4]))
              + '; ohm/cut ' + ' '.join(f'{c} {v:.2f}' for c, v in zip(CUTS, res_fit[4:])))

    if arguments.placement:
        estimate = parse_spef(arguments.placement)
        for kind, clock, cap_used, res_used in (('signal', False, 0.172375, 0.8929), ('clock', True, 0.214962, 0.1567)):
            cap_per_um, res_per_um = fit_wire(routes, reference, estimate, clock, cap_used, res_used)
            print(f'wire fit, {kind}: {cap_per_um:.4f} fF/um, {res_per_um:.4f} ohm/um')

    sample = sample_nets(routes, reference, arguments.per_group, 1)
    print('median ratio to the reference over the sample: cap, resistance, Elmore delay')
    for name, nets in sources.items():
        for group, members in list(sample.items()) + [('all', sum(sample.values(), []))]:
            ratios = [[nets[net][k] / reference[net][k] for net in members if net in nets and reference[net][k] > 0]
                      for k in (1, 2, 3)]
            print(f'  {name:16s} {group:6s} ' + ' '.join(f'{statistics.median(r):6.3f}' for r in ratios))
        total = sum(value[1] for value in nets.values()) / 1e3
        print(f'  {name:16s} wire cap of the design {total:.1f} pF, reference '
              f'{sum(value[1] for value in reference.values()) / 1e3:.1f} pF')


if __name__ == '__main__':
    main()
