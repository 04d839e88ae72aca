"""Count the links of the top's scan chains whose two flops lie in different functional clock
domains (core clock and ring clock).

Each such link puts the scan input of a flop into a clock crossing, so it adds two endpoints to the
number that sign-off's exceptions check counts (the crossing's maximum delay and its false hold
path). The chains are stitched by location, so the count moves with placement.

usage: chain_crossings.py DOMAINS CHAIN_MAP [CHAIN_MAP ...]
DOMAINS holds "clock register" lines (checks/chain_domains.tcl); each chain map is a hand-off chain
map (flow/chain_map.py). A flop of the top's chains that DOMAINS does not name is an error.
"""
import sys


def main(argv):
    if len(argv) < 3:
        sys.exit(__doc__)
    domain = {}
    for line in open(argv[1]):
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f'{argv[1]}: unparsed line: {line.rstrip()}')
        domain[fields[1].replace('\\', '')] = fields[0]
    if not domain:
        sys.exit(f'{argv[1]}: no register')
    for path in argv[2:]:
        links = {}
        chains = flops = 0
        previous = partition = None
        for line in open(path):
            if line.startswith('#') or not line.strip():
                continue
            if line.startswith('chain '):
                partition = line.split()[4]
                previous = None
                chains += partition == 'top'
                continue
            if partition is None:
                sys.exit(f'{path}: unparsed line: {line.rstrip()}')
            if partition != 'top':
                continue
            name = line.strip().replace('\\', '')
            clock = domain.get(name)
            if clock is None:
                sys.exit(f'{path}: {name} is in no clock domain of {argv[1]}')
            flops += 1
            if previous is not None and previous != clock:
                links[(previous, clock)] = links.get((previous, clock), 0) + 1
            previous = clock
        if chains == 0:
            sys.exit(f'{path}: no chain of the top')
        text = ', '.join(f'{a} to {b} {n}' for (a, b), n in sorted(links.items())) or 'none'
        print(f'{path}: {chains} chains of the top, {flops} flops, crossing links: {text}; '
              f'{sum(links.values())} in all, {2 * sum(links.values())} excepted scan-input endpoints')


if __name__ == '__main__':
    main(sys.argv)
