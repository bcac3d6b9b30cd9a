#!/usr/bin/env python3
"""Tie one pin of one instance of a netlist to a constant, for the tests that must see a check fail."""
import re
import sys


def main():
    netlist, instance, pin, value, out = sys.argv[1:6]
    text = open(netlist).read()
    start = None
    for match in re.finditer(r'^\s*\w+\s+(\\\S+|\w+)\s*\(', text, re.M):
        if instance in match.group(1):
            start = match.end()
            break
    if start is None:
        sys.exit(f'break: no instance like {instance} in {netlist}')
    end = text.index(');', start)
    body = text[start:end]
    connection = re.search(r'\.' + pin + r'\(', body)
    if not connection:
        sys.exit(f'break: instance {match.group(1)} has no pin {pin}')
    open_at = connection.end()
    depth = 1
    index = open_at
    while depth:
        depth += {'(': 1, ')': -1}.get(body[index], 0)
        index += 1
    net = body[open_at:index - 1]
    if net.lstrip().startswith('{'):
        # a bus: tie its lowest bit, the last of the concatenation
        parts = net.strip()[1:-1].split(',')
        parts[-1] = value
        new = '{' + ','.join(parts) + '}'
    else:
        new = value
    body = body[:open_at] + new + body[index - 1:]
    with open(out, 'w') as output:
        output.write(text[:start] + body + text[end:])
    print(f'break: {match.group(1)}.{pin} tied to {value} (was {net.strip()[:60]})')


if __name__ == '__main__':
    main()
