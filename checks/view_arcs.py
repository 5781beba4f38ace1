#!/usr/bin/env python3
"""Yecla-LRR timing view arcs"""

import argparse
import re
import sys


def pin_blocks(text):
    """Yield (pin name, block text) for every pin group of a Liberty file."""
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            if text[position] == '{':
                depth += 1
            elif text[position] == '}':
                depth -= 1
            position += 1
        if depth:
            raise ValueError(f"unclosed pin group {match.group(1)}")
        yield match.group(1), text[match.start():position]


def related_pins(block):
    return set(re.findall(r'related_pin\s*:\s*"?([^";\s]+)"?\s*;', block))


def compare(args):
    failed = False
    for library in args.lib:
        print(f"view arcs: reading {library}")
        try:
            with open(library) as channel:
                text = channel.read()
            blocks = dict(pin_blocks(text))
        except (OSError, ValueError) as error:
            print(f"FAIL {library}: {error}")
            failed = True
            continue
        for pin in args.to:
            if pin not in blocks:
                print(f"FAIL {library}: no pin {pin}")
                failed = True
            elif args.source not in related_pins(blocks[pin]):
                print(f"FAIL {library}: {pin} has no arc from {args.source}")
                failed = True
            else:
                print(f"view arcs: {pin} has an arc from {args.source}")
    if failed:
        return 1
    print(f"PASS view arcs: every view has arcs from {args.source} to {', '.join(args.to)}")
    return 0


def strip(args):
    """Write a copy of a view without the timing groups related to one pin, as a bad input."""
    with open(args.lib[0]) as channel:
        text = channel.read()
    pattern = re.compile(r'\btiming\s*\(\s*\)\s*\{')
    output = []
    position = 0
    removed = 0
    for match in pattern.finditer(text):
        if match.start() < position:
            continue
        depth = 1
        end = match.end()
        while depth:
            depth += {'{': 1, '}': -1}.get(text[end], 0)
            end += 1
        group = text[match.start():end]
        if args.source in related_pins(group):
            output.append(text[position:match.start()])
            position = end
            removed += 1
    output.append(text[position:])
    with open(args.output, 'w') as channel:
        channel.write(''.join(output))
    print(f"view arcs: wrote {args.output} without {removed} timing groups from {args.source}")
    return 0 if removed else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('command', choices=['compare', 'strip'])
    parser.add_argument('--lib', nargs='+', required=True)
    parser.add_argument('--source', default='core_rst_n')
    parser.add_argument('--to', nargs='+', default=['cand_ready', 'hit_ready', 'res_valid'])
    parser.add_argument('--output')
    args = parser.parse_args()
    return compare(args) if args.command == 'compare' else strip(args)


if __name__ == '__main__':
    sys.exit(main())
