"""Layer capacitance fitted to the extraction, and the R/C ratio of the extracted clock wires."""
import argparse
import csv
import re
import sys

import numpy as np

LAYERS = ['M2', 'M3', 'M4', 'M5', 'M6', 'M7']
UNITS = {'FF': 1.0, 'PF': 1e3, 'OHM': 1e-3, 'KOHM': 1.0}
POINT = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)')


def fail(message):
    print(f'RC-FIT-ERROR: {message}', file=sys.stderr)
    sys.exit(1)


def kit_layers(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)', line)
            if match:
                values[match.group(1)] = (match.group(2), float(match.group(3)))
    return values


# Total capacitance (fF) and resistance (kohm) of each extracted net
def read_spef(path):
    names, nets = {}, {'': None}
    c_unit = r_unit = 1.0
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if not parts:
                continue
            if parts[0] == '*DESIGN':
                nets[''] = parts[1].strip('"')
            elif parts[0] == '*C_UNIT':
                c_unit = float(parts[1]) * UNITS[parts[2]]
            elif parts[0] == '*R_UNIT':
                r_unit = float(parts[1]) * UNITS[parts[2]]
            elif parts[0] == '*D_NET':
                name = names.get(parts[1], parts[1]).replace('\\', '')
                net = nets[name] = [float(parts[2]) * c_unit, 0.0]
                section = None
            elif parts[0] in ('*CONN', '*CAP', '*RES'):
                section = parts[0]
            elif parts[0] == '*END':
                net = None
            elif net is not None and section == '*RES':
                net[1] += float(parts[3]) * r_unit
            elif net is None and len(parts) == 2 and re.fullmatch(r'\*\d+', parts[0]):
                names[parts[0]] = parts[1]
    return nets


# Routed length (um) of each net in the final DEF
def read_def(path):
    lengths = {'': None}
    scale = 1000.0
    inside = False
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith('DESIGN '):
                lengths[''] = line.split()[1]
            elif line.startswith('UNITS DISTANCE MICRONS'):
                scale = float(line.split()[3])
            elif line.startswith('NETS '):
                inside = True
            elif line.startswith('END NETS'):
                break
            elif inside:
                text = line.strip()
                if text.startswith('- '):
                    name = text.split()[1].replace('\\', '')
                    lengths[name] = 0.0
                match = re.search(r'(?:ROUTED|NEW)\s+M\d+\s+(.*)', text)
                if name is None or not match or 'RECT' in match.group(1):
                    continue
                points = POINT.findall(match.group(1))
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    x1 = x0 if x1 == '*' else x1
                    y1 = y0 if y1 == '*' else y1
                    lengths[name] += (abs(float(x1) - float(x0)) + abs(float(y1) - float(y0))) / scale
    return lengths


def spread(values):
    return f'{np.median(values):5.2f} [{np.percentile(values, 5):4.2f}..{np.percentile(values, 95):4.2f}]'


parser = argparse.ArgumentParser()
parser.add_argument('--level', required=True)
parser.add_argument('--nets', required=True)
parser.add_argument('--spef', required=True)
parser.add_argument('--def', dest='def_file', required=True)
parser.add_argument('--kit', required=True)
parser.add_argument('--out', required=True)
parser.add_argument('--shortest', type=float, default=20.0)
args = parser.parse_args()

kit = kit_layers(args.kit)
if set(LAYERS) - set(kit):
    fail(f'{args.kit} lacks set_layer_rc for {sorted(set(LAYERS) - set(kit))}')
extracted = read_spef(args.spef)
routed = read_def(args.def_file)
for path, design in ((args.spef, extracted.pop('')), (args.def_file, routed.pop(''))):
    if design != args.level:
        fail(f'{path} holds design {design}, not {args.level}')

rows = []
total = 0
with open(args.nets) as handle:
    for row in csv.DictReader(handle, delimiter='\t'):
        name = row['net'].replace('\\', '')
        total += 1
        if name in extracted and routed.get(name, 0.0) > 0.0:
            rows.append((int(row['clock']), routed[name], [float(row[layer]) for layer in LAYERS],
                         extracted[name][0], extracted[name][1]))
print(f'rc_fit: {len(rows)} of {total} timed nets found routed in the DEF and in the SPEF')
if len(rows) < 0.9 * total:
    fail('fewer than 90% of the timed nets are routed and extracted')

# Layer capacitance
# Least squares on relative error, so that short nets count as much as long
# ones. Nets under 20 um are left out: their pin access and via landings,
# which the estimate never sees, outweigh their wire.
signal = [r for r in rows if r[0] == 0 and r[1] >= args.shortest]
if len(signal) < 100:
    fail(f'only {len(signal)} signal nets of {args.shortest:g} um or more to fit')
lengths = np.array([r[2] for r in signal])
used = [i for i, layer in enumerate(LAYERS) if lengths[:, i].sum() > 50.0]
capacitance = np.array([r[3] for r in signal])
weight = 1.0 / np.maximum(capacitance, 1.0)
solution, *_ = np.linalg.lstsq(lengths[:, used] * weight[:, None], capacitance * weight, rcond=None)
fitted = {LAYERS[i]: value for i, value in zip(used, solution)}
if min(fitted.values()) <= 0.0:
    fail(f'fit gives a capacitance of zero or less: {fitted}')

with open(f'{args.out}/layer_rc.tcl', 'w') as handle:
    for layer, value in fitted.items():
        line = f'set_layer_rc -layer {layer} -resistance {kit[layer][0]} -capacitance {value:.2E}'
        handle.write(line + '\n')
        print(line)
print('rc_fit: unrounded ' + ' '.join(f'{layer} {value:.6f}' for layer, value in fitted.items()) + ' fF/um')

# Extracted over estimated capacitance, kit and fitted
print(f'{"nets":22s} {"count":>6s} {"kit, median [p5..p95]":>22s} {"fitted":>22s}')
for label, test in (('signal 20 um or more', lambda r: r[0] == 0 and r[1] >= 20),
                    ('signal 100 um or more', lambda r: r[0] == 0 and r[1] >= 100),
                    ('clock 20 um or more', lambda r: r[0] == 1 and r[1] >= 20)):
    group = [r for r in rows if test(r) and sum(r[2]) > 0.0]
    if not group:
        continue
    before = np.array([r[3] / sum(r[2][i] * kit[layer][1] for i, layer in enumerate(LAYERS)) for r in group])
    after = np.array([r[3] / sum(r[2][LAYERS.index(layer)] * value for layer, value in fitted.items()) for r in group])
    print(f'{label:22s} {len(group):6d} {spread(before):>22s} {spread(after):>22s}')

# Clock wire resistance over capacitance, from the extracted clock nets
clock = [r for r in rows if r[0] == 1 and r[1] >= args.shortest]
if len(clock) < 10:
    fail(f'only {len(clock)} clock nets of {args.shortest:g} um or more')
ratio = sum(r[4] for r in clock) / sum(r[3] for r in clock)
with open(f'{args.out}/clock_ratio.txt', 'w') as handle:
    handle.write(f'{ratio:.5f}\n')
print(f'rc_fit: extracted clock wire R/C {ratio:.4f} kohm/fF over {len(clock)} clock nets')
