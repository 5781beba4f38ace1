#!/usr/bin/env python3
"""Join the touched nets' new wiring to the patched design."""

import argparse
import re
import sys

POINT = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)')


def split_def(path):
    """Return the text before the NETS section, its nets by name in order, and the text after it."""
    with open(path) as handle:
        lines = handle.readlines()
    start = next(i for i, line in enumerate(lines) if line.startswith('NETS '))
    end = next(i for i, line in enumerate(lines) if line.startswith('END NETS'))
    nets = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        if line.startswith('    - '):
            current = line.split()[1]
            order.append(current)
            nets[current] = [line]
        else:
            nets[current].append(line)
    return ''.join(lines[:start]), nets, order, ''.join(lines[end:])


def wire_length(text):
    """Sum the lengths of the routed segments of a net, in database units."""
    length = 0
    for line in text:
        if 'ROUTED' not in line and 'NEW' not in line:
            continue
        points = POINT.findall(line)
        if len(points) < 2:
            continue
        previous = None
        for x, y in points:
            if previous is not None:
                px, py = previous
                x = px if x == '*' else x
                y = py if y == '*' else y
                length += abs(int(x) - int(px)) + abs(int(y) - int(py))
            previous = (x if x != '*' else previous[0], y if y != '*' else previous[1])
    return length


def routed(text):
    return any('ROUTED' in line for line in text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True, help='routed DEF before the fix')
    parser.add_argument('--patched', required=True, help='DEF with the fix, touched nets without wiring')
    parser.add_argument('--routed', required=True, help='DEF with the touched nets routed')
    parser.add_argument('--touched', required=True, help='file of the touched nets, one a line')
    parser.add_argument('--output', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--dbu', type=int, default=1000)
    args = parser.parse_args()

    with open(args.touched) as handle:
        touched = {line.strip() for line in handle if line.strip()}
    print(f'fix splice: {len(touched)} touched nets')

    start_head, start_nets, start_order, start_tail = split_def(args.start)
    head, nets, order, tail = split_def(args.patched)
    _, routed_nets, _, _ = split_def(args.routed)
    failures = []

    # Everything outside the nets, the cells and their places among it, is as it was.
    if head != start_head:
        failures.append('the sections before NETS differ from the start')
    if tail != start_tail:
        failures.append('the sections after NETS differ from the start')

    # Every other net keeps its pins and wiring.
    kept = 0
    for name in start_order:
        if name in touched:
            continue
        if nets.get(name) != start_nets[name]:
            failures.append(f'net {name} changed outside the touched nets')
        kept += 1
    new_nets = [name for name in order if name not in start_nets]
    for name in new_nets:
        if name not in touched:
            failures.append(f'new net {name} is not among the touched nets')

    # Take the touched nets from the routed design.
    lines = []
    rerouted = 0
    before = 0
    after = 0
    for name in order:
        if name in touched:
            if name not in routed_nets:
                failures.append(f'touched net {name} is missing from the routed design')
                continue
            text = routed_nets[name]
            pins = len(re.findall(r'\(\s*\S+\s+\S+\s*\)', text[0]))
            if pins > 1 and not routed(text):
                failures.append(f'touched net {name} has {pins} pins and no wiring')
            if routed(text):
                rerouted += 1
            before += wire_length(start_nets.get(name, []))
            after += wire_length(text)
            lines.extend(text)
        else:
            lines.extend(nets[name])
    total_before = sum(wire_length(text) for text in start_nets.values())
    total_after = total_before - before + after

    with open(args.output, 'w') as handle:
        handle.write(head)
        handle.write(f'NETS {len(order)} ;\n')
        handle.writelines(lines)
        handle.write(tail)

    report = [
        f'nets kept as they were: {kept}',
        f'new nets: {len(new_nets)}',
        f'nets rerouted: {rerouted}',
        f'wire of the touched nets: {before / args.dbu:.1f} um before, {after / args.dbu:.1f} um after',
        f'wire of all signal nets: {total_before / args.dbu:.1f} um before, {total_after / args.dbu:.1f} um after',
    ]
    with open(args.report, 'w') as handle:
        handle.write('\n'.join(report + [f'FAIL {failure}' for failure in failures]) + '\n')
    for line in report:
        print(f'fix splice: {line}')
    for failure in failures[:20]:
        print(f'FAIL {failure}')
    if failures:
        print(f'fix splice: FAIL {len(failures)} faults')
        return 1
    print(f'fix splice: wrote {args.output}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
