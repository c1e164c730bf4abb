#!/usr/bin/env python3
"""Compare the outline and pins of two abstracts of the block."""
import argparse
import re
import sys


def read_abstract(path):
    size = None
    pins = []
    shapes = {}
    kinds = {}
    pin = None
    layer = None
    in_port = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith('#'):
                continue
            if words[0] == 'SIZE':
                match = re.fullmatch(r'SIZE ([\d.]+) BY ([\d.]+) ;', line.strip())
                if not match:
                    raise ValueError(f'{path}:{number}: unreadable SIZE line')
                size = (float(match.group(1)), float(match.group(2)))
            elif words[0] == 'PIN':
                pin = words[1]
                if pin in shapes:
                    raise ValueError(f'{path}:{number}: pin {pin} appears twice')
                pins.append(pin)
                shapes[pin] = []
                kinds[pin] = {}
            elif pin and words[0] in ('DIRECTION', 'USE') and not in_port:
                kinds[pin][words[0]] = words[1]
            elif pin and words[0] == 'PORT':
                in_port = True
            elif pin and in_port and words[0] == 'LAYER':
                layer = words[1]
            elif pin and in_port and words[0] == 'RECT':
                if layer is None or len(words) != 6:
                    raise ValueError(f'{path}:{number}: unreadable RECT line')
                shapes[pin].append((layer,) + tuple(round(float(value), 3) for value in words[1:5]))
            elif pin and in_port and words[0] in ('POLYGON', 'VIA'):
                raise ValueError(f'{path}:{number}: {words[0]} in a pin is not compared')
            elif pin and in_port and words[0] == 'END':
                in_port = False
                layer = None
            elif pin and words[0] == 'END' and len(words) > 1 and words[1] == pin:
                if not shapes[pin]:
                    raise ValueError(f'{path}:{number}: pin {pin} has no shape')
                pin = None
    if size is None:
        raise ValueError(f'{path}: no SIZE')
    if not pins:
        raise ValueError(f'{path}: no PIN')
    return size, pins, shapes, kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('reference')
    parser.add_argument('candidate')
    args = parser.parse_args()
    try:
        reference = read_abstract(args.reference)
        candidate = read_abstract(args.candidate)
    except (OSError, ValueError) as error:
        print(f'FAIL lef comparison: {error}')
        return 1

    differences = []
    if reference[0] != candidate[0]:
        differences.append(f'SIZE {reference[0][0]} BY {reference[0][1]} against {candidate[0][0]} BY {candidate[0][1]}')
    if reference[1] != candidate[1]:
        missing = [pin for pin in reference[1] if pin not in candidate[2]]
        extra = [pin for pin in candidate[1] if pin not in reference[2]]
        if missing or extra:
            differences.append(f'pins missing {missing[:5]}, added {extra[:5]}')
        else:
            differences.append('pins in another order')
    for pin in reference[1]:
        if pin not in candidate[2]:
            continue
        if sorted(reference[2][pin]) != sorted(candidate[2][pin]):
            differences.append(f'pin {pin}: shapes {sorted(reference[2][pin])} against {sorted(candidate[2][pin])}')
        if reference[3][pin] != candidate[3][pin]:
            differences.append(f'pin {pin}: {reference[3][pin]} against {candidate[3][pin]}')

    shapes = sum(len(value) for value in reference[2].values())
    print(f'reference {args.reference}: SIZE {reference[0][0]} BY {reference[0][1]}, {len(reference[1])} pins, {shapes} shapes')
    print(f'candidate {args.candidate}: SIZE {candidate[0][0]} BY {candidate[0][1]}, {len(candidate[1])} pins, '
          f'{sum(len(value) for value in candidate[2].values())} shapes')
    for difference in differences[:20]:
        print(f'  {difference}')
    if differences:
        print(f'FAIL lef comparison: {len(differences)} difference(s)')
        return 1
    print('PASS lef comparison: same SIZE, pins in the same order, same direction, use and shapes')
    return 0


if __name__ == '__main__':
    sys.exit(main())
