#!/usr/bin/env python3
"""Compare the outline and pins of two abstracts of the block."""
import argparse
import re
import sys

SUPPLY_USES = ('POWER', 'GROUND')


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


def pin_edge(size, shapes):
    width, height = size
    edges = set()
    places = []
    for _, left, bottom, right, top in shapes:
        touched = [edge for edge, gap in (('W', left), ('E', width - right), ('S', bottom), ('N', height - top))
                   if abs(gap) < 0.0005]
        edges.update(touched)
        if len(touched) == 1:
            places.append((left + right) / 2 if touched[0] in 'NS' else (bottom + top) / 2)
    if len(edges) != 1:
        return sorted(edges), None
    return edges.pop(), min(places)


def compare_edges(reference, candidate):
    differences = []
    if set(reference[1]) != set(candidate[1]):
        missing = [pin for pin in reference[1] if pin not in candidate[2]]
        extra = [pin for pin in candidate[1] if pin not in reference[2]]
        differences.append(f'pins missing {missing[:5]}, added {extra[:5]}')

    # signal pins by edge, ordered along it
    orders = []
    for name, (size, pins, shapes, kinds) in (('reference', reference), ('candidate', candidate)):
        order = {edge: [] for edge in 'WESN'}
        for pin in pins:
            if kinds[pin].get('USE') in SUPPLY_USES:
                continue
            edge, place = pin_edge(size, shapes[pin])
            if place is None:
                touched = f'edges {", ".join(edge)}' if edge else 'no edge'
                differences.append(f'{name} pin {pin}: shapes touch {touched}')
                continue
            order[edge].append((place, pin))
        orders.append({edge: [pin for _, pin in sorted(places)] for edge, places in order.items()})
    edge_of = [{pin: edge for edge, pins in order.items() for pin in pins} for order in orders]

    for pin in reference[1]:
        if pin not in candidate[2]:
            continue
        if reference[3][pin] != candidate[3][pin]:
            differences.append(f'pin {pin}: {reference[3][pin]} against {candidate[3][pin]}')
        if pin in edge_of[0] and pin in edge_of[1] and edge_of[0][pin] != edge_of[1][pin]:
            differences.append(f'pin {pin}: edge {edge_of[0][pin]} against {edge_of[1][pin]}')
        if reference[3][pin].get('USE') not in SUPPLY_USES:
            layers = [sorted({shape[0] for shape in abstract[2][pin]}) for abstract in (reference, candidate)]
            if layers[0] != layers[1]:
                differences.append(f'pin {pin}: layer {layers[0]} against {layers[1]}')

    for edge in 'WESN':
        sequences = [order[edge] for order in orders]
        if sequences[0] == sequences[1]:
            continue
        index = next((place for place, (first, second) in enumerate(zip(*sequences)) if first != second),
                     min(len(sequence) for sequence in sequences))
        differing = [sequence[index] if index < len(sequence) else 'none' for sequence in sequences]
        differences.append(f'edge {edge}: pin order differs at place {index + 1} of {len(sequences[0])}, '
                           f'{differing[0]} against {differing[1]}')
    return differences, orders[0]


def report_edges(args, reference, candidate):
    differences, order = compare_edges(reference, candidate)
    for name, path, (size, pins, _, _) in (('reference', args.reference, reference),
                                           ('candidate', args.candidate, candidate)):
        print(f'{name} {path}: SIZE {size[0]} BY {size[1]}, {len(pins)} pins')
    print('reference signal pins by edge: ' + ', '.join(f'{edge} {len(order[edge])}' for edge in 'WESN'))
    for difference in differences[:20]:
        print(f'  {difference}')
    if differences:
        print(f'FAIL lef comparison by edges: {len(differences)} difference(s)')
        return 1
    print('PASS lef comparison by edges: same pins, direction and use, each signal pin on the same edge '
          'and layer, same order along every edge')
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('reference')
    parser.add_argument('candidate')
    parser.add_argument('--edges', action='store_true',
                        help='compare pin edges, layers and order along each edge instead of SIZE and shapes')
    args = parser.parse_args()
    try:
        reference = read_abstract(args.reference)
        candidate = read_abstract(args.candidate)
    except (OSError, ValueError) as error:
        print(f'FAIL lef comparison: {error}')
        return 1

    if args.edges:
        return report_edges(args, reference, candidate)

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
