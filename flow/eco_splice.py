#!/usr/bin/env python3
"""Splice of the change's routing into the release DEF"""

import argparse
import re
import sys


def read_entries(lines, start, end):
    """Net entries between the section's header and its END line, by name, in order"""
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        if current is None:
            match = re.match(r'\s+- (\S+)', line)
            if not match:
                sys.exit(f'splice: FAIL unparsed line in NETS: {line.rstrip()}')
            current = [line]
            name = match.group(1)
        else:
            current.append(line)
        if line.rstrip().endswith(';'):
            entries[name] = current
            order.append(name)
            current = None
    if current is not None:
        sys.exit('splice: FAIL the NETS section ends inside an entry')
    return entries, order


def section(lines, keyword):
    start = next((i for i, line in enumerate(lines) if line.startswith(keyword + ' ')), None)
    end = next((i for i, line in enumerate(lines) if line.startswith('END ' + keyword)), None)
    if start is None or end is None:
        sys.exit(f'splice: FAIL no {keyword} section')
    return start, end


def vias(lines):
    start, end = section(lines, 'VIAS')
    found = {}
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r'\s+- (\S+)', line)
        if match:
            current = match.group(1)
            found[current] = []
        if current is None:
            sys.exit(f'splice: FAIL unparsed line in VIAS: {line.rstrip()}')
        found[current].append(line)
    return start, end, found


def routing(entry):
    """The entry's routing lines, from + ROUTED to the end, without the closing semicolon"""
    text = ''.join(entry)
    position = text.find('+ ROUTED')
    if position < 0:
        return None
    return text[position:].rstrip().rstrip(';').rstrip()


def connections(entry):
    return re.findall(r'\( (\S+) (\S+) \)', ''.join(entry).split('+')[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True, help='release DEF')
    parser.add_argument('--routed', required=True, help='DEF of the routing session')
    parser.add_argument('--edits', required=True)
    parser.add_argument('--rerouted', required=True, help='nets that the routing session rerouted')
    parser.add_argument('--branches', required=True, help='tapped nets and the pins their branches start at')
    parser.add_argument('--drc', required=True, help="the router's violation report")
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    # Accept only the router's violations between a held copy of a tapped net and that net's own pins
    # In the routing session those pins stand apart from the copy, which the router sees as a short. They join
    # the net again in the patched DEF.
    report = open(args.drc).read()
    violations = re.findall(r'violation type: (.*)\n\s+srcs: (.*)\n\s+bbox = (.*)', report)
    if report.count('violation type') != len(violations):
        sys.exit('splice: FAIL unparsed lines in the violation report')
    for kind, sources, box in violations:
        if not re.fullmatch(r'net:eco_held_\d+( iterm:\S+)?', sources.strip()):
            sys.exit(f'splice: FAIL the router left {kind} at {box} ({sources})')
    print(f'splice: {len(violations)} violations of the router, all between held copies and their own pins')

    start_lines = open(args.start).readlines()
    routed_lines = open(args.routed).readlines()
    start_begin, start_end = section(start_lines, 'NETS')
    routed_begin, routed_end = section(routed_lines, 'NETS')
    start_nets, start_order = read_entries(start_lines, start_begin, start_end)
    routed_nets, _ = read_entries(routed_lines, routed_begin, routed_end)
    print(f'splice: {len(start_nets)} nets in the release DEF, {len(routed_nets)} in the routed one')

    # Read what the routing session changed
    rerouted = [line.split('\t')[0] for line in open(args.rerouted) if line.strip()]
    branches = [line.split('\t')[0] for line in open(args.branches) if line.strip()]
    new_nets = []
    for line in open(args.edits):
        fields = line.rstrip('\n').split('\t')
        if len(fields) == 4 and fields[3].startswith('new:'):
            name = 'eco_' + fields[3][4:]
            if name not in new_nets:
                new_nets.append(name)

    # Check that every changed net came back routed
    for name in rerouted + branches + new_nets:
        if name not in routed_nets:
            sys.exit(f'splice: FAIL net {name} is not in the routed DEF')
        if routing(routed_nets[name]) is None:
            sys.exit(f'splice: FAIL net {name} came back without routing')
    for name in rerouted + branches:
        if name not in start_nets:
            sys.exit(f'splice: FAIL net {name} is not in the release DEF')
    for name in new_nets:
        if name in start_nets:
            sys.exit(f'splice: FAIL new net {name} is already in the release DEF')

    # Replace the rerouted nets and join each branch to its net
    repeated = 0
    for name in rerouted:
        start_nets[name] = routed_nets[name]
    for name in branches:
        entry = ''.join(start_nets[name])
        had = set(connections(start_nets[name]))
        loads = [pin for pin in connections(routed_nets[name]) if pin not in had]
        if not loads:
            sys.exit(f'splice: FAIL the branch of {name} has no new load')
        added = ' '.join(f'( {inst} {pin} )' for inst, pin in loads)
        head, separator, tail = entry.partition(' + USE')
        if not separator:
            sys.exit(f'splice: FAIL no USE in the entry of {name}')
        entry = f'{head} {added}{separator}{tail}'
        branch = routing(routed_nets[name])
        body = entry.rstrip().rstrip(';').rstrip()
        if '+ ROUTED' in body:
            branch = 'NEW' + branch[len('+ ROUTED'):]
        # Drop the branch's vias that repeat one of the net's own at its pin
        held_vias = set(re.findall(r'(?:NEW|ROUTED) (\S+) (\( \d+ \d+ \) \S+)\s*$', body, re.M))
        kept = []
        for line in branch.split('\n'):
            match = re.match(r'\s*NEW (\S+) (\( \d+ \d+ \) \S+)\s*$', line)
            if match and match.groups() in held_vias:
                repeated += 1
                continue
            kept.append(line.strip())
        if not kept:
            sys.exit(f'splice: FAIL the branch of {name} holds nothing but repeated vias')
        if not kept[0].startswith('NEW') and not kept[0].startswith('+ ROUTED'):
            sys.exit(f'splice: FAIL unexpected start of the branch of {name}: {kept[0]}')
        branch = '\n      '.join(kept)
        start_nets[name] = [f'{body}\n      {branch} ;\n']
    for name in new_nets:
        start_nets[name] = routed_nets[name]
        start_order.append(name)

    # Add the vias that the routing session defined
    _, _, start_vias = vias(start_lines)
    _, _, routed_vias = vias(routed_lines)
    added_vias = [name for name in routed_vias if name not in start_vias]
    for name in routed_vias:
        if name in start_vias and routed_vias[name] != start_vias[name]:
            sys.exit(f'splice: FAIL via {name} differs between the two DEFs')

    # Write the patched DEF
    via_begin, via_end, _ = vias(start_lines)
    output = start_lines[:via_begin]
    output.append(f'VIAS {len(start_vias) + len(added_vias)} ;\n')
    output.extend(start_lines[via_begin + 1:via_end])
    for name in added_vias:
        output.extend(routed_vias[name])
    output.extend(start_lines[via_end:start_begin])
    output.append(f'NETS {len(start_order)} ;\n')
    for name in start_order:
        output.extend(start_nets[name])
    output.extend(start_lines[start_end:])
    with open(args.output, 'w') as handle:
        handle.writelines(output)
    print(f'splice: {len(rerouted)} nets rerouted, {len(branches)} branches joined, {len(new_nets)} new nets, '
          f'{len(added_vias)} vias added, {repeated} repeated vias dropped; wrote {args.output}')


if __name__ == '__main__':
    main()
