"""Fits capacitance and resistance per micron of each routing layer to a
routed database and its extracted SPEF.

Each sampled signal net gives one equation: its SPEF total capacitance (or
the sum of its SPEF resistances) against its routed length on each layer.
The least-squares solution is printed beside the platform's estimate values,
and the clock nets' capacitance and resistance per micron of routed length,
their vias included. The levels' settings (layer_rc, clock_wire_rc) take
them up.

Run with OpenROAD's Python:
  openroad -python -exit scripts/layer_rc_fit.py ROUTED.odb ROUTED.spef [NETS]
"""
import random
import sys

import numpy as np
import odb

LAYERS = ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7']
# The platform's setRC.tcl values, fF/um and ohm/um.
PLATFORM_CAP = {'M1': 0.0, 'M2': 0.184542, 'M3': 0.153955, 'M4': 0.189434,
                'M5': 0.171593, 'M6': 0.176146, 'M7': 0.147030}
PLATFORM_RES = {'M1': 70.4, 'M2': 46.2, 'M3': 36.3, 'M4': 20.3,
                'M5': 19.3, 'M6': 11.9, 'M7': 12.5}


def plain(name):
    """A net name without the escapes that SPEF and the database differ in."""
    return name.replace('\\', '')


def read_spef(path):
    """Total capacitance (fF) and summed resistance (ohm) of each net."""
    names, caps, ress = {}, {}, {}
    in_map = False
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith('*NAME_MAP'):
                in_map = True
                continue
            if in_map:
                if line.startswith('*D_NET') or line.startswith('*PORTS'):
                    in_map = False
                elif line.startswith('*'):
                    fields = line.split(None, 1)
                    if len(fields) == 2:
                        names[fields[0]] = fields[1].strip()
                    continue
            if line.startswith('*D_NET'):
                fields = line.split()
                net = plain(names.get(fields[1], fields[1]))
                caps[net] = float(fields[2]) * 1000.0
                ress[net] = 0.0
                section = None
                continue
            if net is None:
                continue
            if line.startswith('*RES'):
                section = 'res'
            elif line.startswith('*END'):
                net = None
            elif line.startswith('*'):
                section = None
            elif section == 'res':
                fields = line.split()
                if len(fields) < 4:
                    sys.exit(f'unread resistance line in {path}: {line.strip()}')
                ress[net] += float(fields[3])
    if not caps:
        sys.exit(f'no net in {path}')
    return caps, ress


def layer_lengths(net):
    lengths = dict.fromkeys(LAYERS, 0.0)
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if shape.shape.isVia():
                continue
            layer = shape.layer.getName()
            if layer in lengths:
                lengths[layer] += max(shape.shape.getDX(), shape.shape.getDY()) / 1000.0
    return [lengths[layer] for layer in LAYERS]


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    caps, ress = read_spef(sys.argv[2])
    count = int(sys.argv[3]) if len(sys.argv) > 3 else 30000
    nets = [net for net in block.getNets()
            if not net.isSpecial() and net.getSigType() == 'SIGNAL' and net.getWire()]
    random.seed(1)
    random.shuffle(nets)
    rows, cap, res = [], [], []
    missing = 0
    for net in nets[:count]:
        name = plain(net.getName())
        if name not in caps:
            missing += 1
            continue
        rows.append(layer_lengths(net))
        cap.append(caps[name])
        res.append(ress[name])
    if missing > len(rows) / 100:
        sys.exit(f'{missing} of {missing + len(rows)} sampled nets are not in the SPEF')
    lengths = np.array(rows)
    used = [index for index, layer in enumerate(LAYERS) if lengths[:, index].sum() > 100.0]
    cap_fit, *_ = np.linalg.lstsq(lengths[:, used], np.array(cap), rcond=None)
    res_fit, *_ = np.linalg.lstsq(lengths[:, used], np.array(res), rcond=None)
    print(f'{len(rows)} nets, routed length by layer (um): '
          + ', '.join(f'{LAYERS[i]} {lengths[:, i].sum():.0f}' for i in used))
    clock_length = clock_cap = clock_res = 0.0
    clock_nets = 0
    for net in block.getNets():
        name = plain(net.getName())
        if net.getSigType() != 'CLOCK' or not net.getWire() or name not in caps:
            continue
        clock_nets += 1
        clock_length += sum(layer_lengths(net))
        clock_cap += caps[name]
        clock_res += ress[name]
    print('layer  cap fF/um (platform)   res ohm/um (platform)')
    for column, index in enumerate(used):
        layer = LAYERS[index]
        print(f'{layer:5}  {cap_fit[column]:.4f} ({PLATFORM_CAP[layer]:.4f})'
              f'      {res_fit[column]:6.2f} ({PLATFORM_RES[layer]:.1f})')
    if clock_length > 0:
        print(f'clock nets: {clock_nets}, {clock_length:.0f} um, {clock_cap / clock_length:.4f} fF/um,'
              f' {clock_res / clock_length:.2f} ohm/um with their vias')


main()
