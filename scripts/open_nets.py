#!/usr/bin/env python3
"""Nets whose extracted RC network leaves a pin unconnected, from a SPEF file."""
import argparse
import re
import sys


def open_nets(path):
    with open(path) as spef:
        text = spef.read()
    body_start = text.find('*D_NET')
    if body_start < 0:
        raise SystemExit(f'{path}: no *D_NET section')
    names = {}
    for match in re.finditer(r'^\*(\d+) (\S+)$', text[:body_start], re.M):
        names['*' + match.group(1)] = match.group(2)

    found = []
    net_count = 0
    for block in text[body_start:].split('*D_NET ')[1:]:
        net_count += 1
        head = block.split('\n', 1)[0].split()[0]
        net = names.get(head, head)
        conn = re.search(r'^\*CONN\n(.*?)^\*(CAP|RES|END)', block, re.S | re.M)
        if conn is None:
            raise SystemExit(f'{path}: net {net} has no *CONN section')
        pins = [line.split()[1] for line in conn.group(1).splitlines() if line.startswith(('*I', '*P'))]
        parent = {}

        def root(node):
            parent.setdefault(node, node)
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        res = re.search(r'^\*RES\n(.*?)^\*END', block, re.S | re.M)
        if res:
            for line in res.group(1).splitlines():
                fields = line.split()
                if len(fields) < 4:
                    continue
                parent[root(fields[1])] = root(fields[2])
        groups = {}
        for pin in pins:
            groups.setdefault(root(pin), []).append(pin)
        if len(groups) > 1:
            smallest = min(groups.values(), key=len)
            found.append((net, len(pins), len(groups), smallest[0]))
    if net_count == 0:
        raise SystemExit(f'{path}: no nets read')
    return net_count, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('spef')
    parser.add_argument('--unrouted', required=True,
                        help='nets without wires, one a line, which the SPEF leaves out')
    parser.add_argument('--list', help='file for the open and unrouted nets, one a line')
    parser.add_argument('--fail', action='store_true', help='exit 1 if any net is open')
    args = parser.parse_args()

    net_count, found = open_nets(args.spef)
    for net, pins, groups, example in found:
        print(f'open {net}: {pins} pins in {groups} parts, for example {example}')
    with open(args.unrouted) as unrouted_file:
        unrouted = [line.strip() for line in unrouted_file if line.strip()]
    for net in unrouted:
        print(f'unrouted {net}')
        found.append((net, 0, 0, ''))
    print(f'{len(found) - len(unrouted)} of {net_count} nets open in {args.spef}, {len(unrouted)} nets without wires')
    if args.list:
        with open(args.list, 'w') as out:
            out.writelines(net + '\n' for net, *_ in found)
    if args.fail and found:
        sys.exit(1)


if __name__ == '__main__':
    main()
