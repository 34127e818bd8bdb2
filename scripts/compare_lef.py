"""Compare the abstract of a layout with a reference abstract.

The block's outline (FOREIGN origin, SIZE and CLASS), every pin's name,
direction, use, layers and shapes, supply pins included, and the obstructions
must be the same, so that one layout drops into the other's place. Antenna
values, which follow the routing inside, are not compared.

Usage: compare_lef.py REFERENCE LAYOUT.lef [--macro NAME]
The reference is a LEF, or a table written from one by scripts/lef_table.py
(a file ending in .tsv).
Prints one line per difference and 'pass lef' or 'FAIL lef' last; exits 1 on any
difference or on a file that can't be read as expected.
"""
import argparse
import re
import sys


def read_macro(path, name):
    with open(path) as handle:
        lines = [line.split('#', 1)[0].strip() for line in handle]
    macro = None
    inside = False
    pin = None
    port = None
    layer = None
    obstruction = False
    for number, line in enumerate(lines, 1):
        if not line:
            continue
        words = line.rstrip(';').split()
        if not inside:
            if words[:1] == ['MACRO'] and (name is None or words[1] == name):
                inside = True
                macro = {'name': words[1], 'outline': {}, 'pins': {}, 'obstructions': []}
            continue
        if obstruction:
            if words[:1] == ['END']:
                obstruction = False
            elif words[:1] == ['LAYER']:
                layer = words[1]
            elif words[:1] == ['RECT']:
                if layer is None:
                    raise ValueError(f'{path}:{number}: RECT before LAYER in OBS')
                macro['obstructions'].append((layer,) + tuple(round(float(value), 4) for value in words[1:5]))
            else:
                raise ValueError(f'{path}:{number}: {words[0]} in OBS is not compared')
            continue
        if pin is not None:
            if words[:1] == ['END'] and len(words) == 2 and words[1] == pin['name']:
                macro['pins'][pin['name']] = pin
                pin = None
            elif words[:1] == ['PORT']:
                port = []
            elif words[:1] == ['END'] and port is not None:
                pin['ports'].append(tuple(sorted(port)))
                port = None
            elif words[:1] == ['LAYER'] and port is not None:
                layer = words[1]
            elif words[:1] == ['RECT'] and port is not None:
                if layer is None:
                    raise ValueError(f'{path}:{number}: RECT before LAYER in pin {pin["name"]}')
                port.append((layer,) + tuple(round(float(value), 4) for value in words[1:5]))
            elif words[:1] in (['DIRECTION'], ['USE'], ['SHAPE']):
                pin[words[0].lower()] = words[1]
            elif words[:1] in (['POLYGON'], ['VIA']):
                raise ValueError(f'{path}:{number}: {words[0]} in pin {pin["name"]} is not compared')
            continue
        if words[:1] == ['OBS']:
            obstruction = True
            layer = None
        elif words[:1] == ['PIN']:
            if words[1] in macro['pins']:
                raise ValueError(f'{path}:{number}: pin {words[1]} twice')
            pin = {'name': words[1], 'ports': []}
        elif words[:1] in (['SIZE'], ['FOREIGN'], ['CLASS'], ['ORIGIN'], ['SYMMETRY']):
            macro['outline'][words[0]] = ' '.join(words[1:])
        elif words[:1] == ['END'] and len(words) == 2 and words[1] == macro['name']:
            return macro
    raise ValueError(f'{path}: macro {name or "(any)"} not found or not ended')


def read_table(path):
    macro = {'name': None, 'outline': {}, 'pins': {}, 'obstructions': []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith('#') or not line.strip():
                continue
            fields = line.rstrip('\n').split('\t')
            try:
                if fields[0] == 'macro' and len(fields) == 2:
                    macro['name'] = fields[1]
                elif fields[0] == 'outline' and len(fields) == 3:
                    macro['outline'][fields[1]] = fields[2]
                elif fields[0] == 'pin' and len(fields) == 11:
                    name, direction, use, shape, index, layer = fields[1:7]
                    pin = macro['pins'].setdefault(name, {'name': name, 'ports': {}})
                    for key, value in (('direction', direction), ('use', use), ('shape', shape)):
                        if value != '-':
                            pin[key] = value
                    rectangle = (layer,) + tuple(round(float(value), 4) for value in fields[7:11])
                    pin['ports'].setdefault(int(index), []).append(rectangle)
                elif fields[0] == 'obstruction' and len(fields) == 6:
                    macro['obstructions'].append((fields[1],) + tuple(round(float(value), 4) for value in fields[2:6]))
                else:
                    raise ValueError
            except ValueError:
                raise ValueError(f'{path}:{number}: line not understood')
    if macro['name'] is None:
        raise ValueError(f'{path}: no macro line')
    for pin in macro['pins'].values():
        pin['ports'] = [tuple(sorted(pin['ports'][index])) for index in sorted(pin['ports'])]
    return macro


def compare(reference, layout):
    faults = []
    for key in sorted(set(reference['outline']) | set(layout['outline'])):
        before = reference['outline'].get(key)
        after = layout['outline'].get(key)
        if before != after:
            faults.append(f'outline {key}: {before} in the reference, {after} here')
    for name in sorted(set(reference['pins']) - set(layout['pins'])):
        faults.append(f'pin {name}: missing')
    for name in sorted(set(layout['pins']) - set(reference['pins'])):
        faults.append(f'pin {name}: not in the reference')
    for name in sorted(set(reference['pins']) & set(layout['pins'])):
        before = reference['pins'][name]
        after = layout['pins'][name]
        for key in ('direction', 'use', 'shape'):
            if before.get(key) != after.get(key):
                faults.append(f'pin {name}: {key} {before.get(key)} in the reference, {after.get(key)} here')
        if not before['ports']:
            faults.append(f'pin {name}: no shape in the reference')
        if sorted(before['ports']) != sorted(after['ports']):
            moved = sorted(set(sum(after['ports'], ())) - set(sum(before['ports'], ())))
            gone = sorted(set(sum(before['ports'], ())) - set(sum(after['ports'], ())))
            faults.append(f'pin {name}: shapes differ; only in the reference {gone[:2]}, only here {moved[:2]}')
    if sorted(reference['obstructions']) != sorted(layout['obstructions']):
        gone = sorted(set(reference['obstructions']) - set(layout['obstructions']))
        added = sorted(set(layout['obstructions']) - set(reference['obstructions']))
        faults.append(f'obstructions differ; only in the reference {gone[:2]}, only here {added[:2]}')
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('reference')
    parser.add_argument('layout')
    parser.add_argument('--macro')
    args = parser.parse_args()
    try:
        if args.reference.endswith('.tsv'):
            reference = read_table(args.reference)
        else:
            reference = read_macro(args.reference, args.macro)
        layout = read_macro(args.layout, args.macro or reference['name'])
    except (OSError, ValueError, IndexError) as error:
        print(f'FAIL lef: {error}')
        return 1
    if not reference['pins'] or 'SIZE' not in reference['outline']:
        print(f'FAIL lef: the reference {args.reference} has no pins or no size')
        return 1
    faults = compare(reference, layout)
    for fault in faults:
        print(fault)
    shapes = sum(len(port) for pin in reference['pins'].values() for port in pin['ports'])
    summary = (f'{len(reference["pins"])} pins with {shapes} shapes, {len(reference["obstructions"])} '
               f'obstructions and outline {reference["outline"]["SIZE"]} against {args.reference}')
    if faults:
        print(f'FAIL lef: {len(faults)} differences; {summary}')
        return 1
    print(f'pass lef: {summary}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
