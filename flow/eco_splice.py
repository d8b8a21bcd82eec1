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


def statements(entry):
    """The entry's wires and vias, one statement each, as the DEF writes them"""
    text = routing(entry)
    if text is None:
        return []
    parts = re.split(r'\s*(?:\+ ROUTED|NEW)\s+', text)
    return [' '.join(part.split()) for part in parts if part.strip()]


def shapes(statement):
    """Segments, vias and patches of one routing statement"""
    tokens = statement.replace('(', ' ( ').replace(')', ' ) ').split()
    layer = tokens[0]
    found = []
    points = []
    position = 1
    x = y = None
    while position < len(tokens):
        token = tokens[position]
        if token == '(':
            close = tokens.index(')', position)
            values = tokens[position + 1:close]
            if tokens[position - 1] == 'RECT':
                found.append(('rect', layer, x, y, tuple(values)))
            else:
                x = x if values[0] == '*' else int(values[0])
                y = y if values[1] == '*' else int(values[1])
                points.append((x, y))
            position = close + 1
        elif token == 'RECT':
            position += 1
        else:
            found.append(('via', layer, x, y, token))
            position += 1
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        if y1 == y2:
            found.append(('segment', layer, 'h', y1, min(x1, x2), max(x1, x2)))
        elif x1 == x2:
            found.append(('segment', layer, 'v', x1, min(y1, y2), max(y1, y2)))
        else:
            sys.exit(f'splice: FAIL a diagonal segment: {statement}')
    return found


def uncovered(held_statements, routed_statements):
    """Held shapes that the routed ones do not contain"""
    routed = [shape for statement in routed_statements for shape in shapes(statement)]
    exact = set(shape for shape in routed if shape[0] != 'segment')
    lines = {}
    for shape in routed:
        if shape[0] == 'segment':
            lines.setdefault(shape[1:4], []).append((shape[4], shape[5]))
    missing = []
    for statement in held_statements:
        for shape in shapes(statement):
            if shape[0] != 'segment':
                if shape not in exact:
                    missing.append(statement)
                continue
            reach = shape[4]
            for low, high in sorted(lines.get(shape[1:4], [])):
                if low <= reach:
                    reach = max(reach, high)
            if reach < shape[5]:
                missing.append(statement)
    return missing


def trimmed(branch_statements, segment):
    """A branch's statements without the wire that runs over its tapped net's segment"""
    layer, x1, y1, x2, y2 = segment
    horizontal = x2 - x1 > y2 - y1
    half = (y2 - y1 if horizontal else x2 - x1) // 2
    track = (y1 + y2) // 2 if horizontal else (x1 + x2) // 2
    low, high = (x1 + half, x2 - half) if horizontal else (y1 + half, y2 - half)
    kept = []
    for statement in branch_statements:
        found = shapes(statement)
        if len(found) != 1 or found[0][0] != 'segment' or found[0][1] != layer or \
                found[0][2] != ('h' if horizontal else 'v') or found[0][3] != track or \
                found[0][5] <= low or found[0][4] >= high:
            kept.append(statement)
            continue
        start, end = found[0][4], found[0][5]
        for piece_low, piece_high in ((start, min(end, low)), (max(start, high), end)):
            if piece_high > piece_low:
                if horizontal:
                    kept.append(f'{layer} ( {piece_low} {track} ) ( {piece_high} * )')
                else:
                    kept.append(f'{layer} ( {track} {piece_low} ) ( * {piece_high} )')
    return kept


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

    start_lines = open(args.start).readlines()
    routed_lines = open(args.routed).readlines()
    start_begin, start_end = section(start_lines, 'NETS')
    routed_begin, routed_end = section(routed_lines, 'NETS')
    start_nets, start_order = read_entries(start_lines, start_begin, start_end)
    routed_nets, _ = read_entries(routed_lines, routed_begin, routed_end)
    print(f'splice: {len(start_nets)} nets in the release DEF, {len(routed_nets)} in the routed one')

    # Read what the routing session changed
    rerouted = [line.split('\t')[0] for line in open(args.rerouted) if line.strip()]
    branch_of = {}
    segment_of = {}
    for line in open(args.branches):
        if line.strip():
            branch, target, segment = line.rstrip('\n').split('\t')[:3]
            branch_of[target] = branch
            layer, *box = segment.split()
            segment_of[target] = (layer, *map(int, box))
    branches = sorted(branch_of)
    new_nets = []
    for line in open(args.edits):
        fields = line.rstrip('\n').split('\t')
        if len(fields) == 4 and fields[3].startswith('new:'):
            name = 'eco_' + fields[3][4:]
            if name not in new_nets:
                new_nets.append(name)

    # Take only the router's violations between a branch and its own tapped net, or of the tapped net alone
    # The branch starts at a segment of the tapped net, whose other wires the router sees as another net's.
    report = open(args.drc).read()
    violations = re.findall(r'violation type: (.*)\n\s+srcs: (.*)\n\s+bbox = (.*) on Layer (\S+)', report)
    if report.count('violation type') != len(violations):
        sys.exit('splice: FAIL unparsed lines in the violation report')
    held = 0
    real = 0
    targets = {branch: target for target, branch in branch_of.items()}
    for kind, sources, box, layer in violations:
        nets = re.findall(r'net:(\S+)', sources)
        # A short between a branch and its own tapped net is metal that joins in the patched DEF; a spacing
        # mark between them is not, and stands
        if kind == 'Short' and len(nets) == 2 and (targets.get(nets[0]) == nets[1] or targets.get(nets[1]) == nets[0]):
            held += 1
            continue
        # The tapped net's pieces beside its segment stand apart in the session, and whole in the patched DEF
        if kind == 'Min Area' and nets == [nets[0]] and nets[0] in branch_of and sources.strip() == f'net:{nets[0]}':
            held += 1
            continue
        print(f'splice: the router left {kind} at {box} on {layer} ({sources})')
        real += 1
    if real:
        sys.exit(f'splice: FAIL {real} violations left by the router')
    print(f'splice: no violation on the routed nets; {held} between branches and their own tapped nets')

    # Check that every changed net came back routed
    for name in rerouted + [branch_of[target] for target in branches] + new_nets:
        if name not in routed_nets:
            sys.exit(f'splice: FAIL net {name} is not in the routed DEF')
        if routing(routed_nets[name]) is None and len(connections(routed_nets[name])) > 1:
            sys.exit(f'splice: FAIL net {name} came back without routing')
    for name in rerouted + branches:
        if name not in start_nets:
            sys.exit(f'splice: FAIL net {name} is not in the release DEF')
    for name in new_nets:
        if name in start_nets:
            sys.exit(f'splice: FAIL new net {name} is already in the release DEF')

    start_nets_before = dict(start_nets)

    # Replace the rerouted nets, and take each tapped net with its wires whole and its branch
    added_wires = 0
    for name in rerouted:
        start_nets[name] = routed_nets[name]
    for name in branches:
        branch = routed_nets[branch_of[name]]
        loads = [pin for pin in connections(branch) if pin[0] != 'PIN']
        if not loads:
            sys.exit(f'splice: FAIL the branch of {name} has no load')
        entry = ''.join(start_nets[name])
        head, separator, tail = entry.partition(' + USE')
        if not separator:
            sys.exit(f'splice: FAIL no USE in the entry of {name}')
        entry = f"{head} {' '.join(f'( {inst} {pin} )' for inst, pin in loads)}{separator}{tail}"
        body = entry.rstrip().rstrip(';').rstrip()
        kept = trimmed(statements(branch), segment_of[name])
        added_wires += len(kept)
        wires = '\n      NEW '.join(kept)
        start_nets[name] = [f'{body}\n      {"NEW" if "+ ROUTED" in body else "+ ROUTED"} {wires} ;\n']
    for name in new_nets:
        start_nets[name] = routed_nets[name]
        start_order.append(name)

    # Check that no new wire or via lies above met3
    for name in rerouted + new_nets + [branch_of[target] for target in branches]:
        held = statements(start_nets_before[name]) if name in start_nets_before else []
        for statement in statements(routed_nets[name]):
            if not re.match(r'(met4|met5|via3|via4)\b', statement) and not re.search(r'M3M4|M4M5', statement):
                continue
            if uncovered([statement], held):
                sys.exit(f'splice: FAIL new wire above met3 on net {name}: {statement}')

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
    print(f'splice: {len(rerouted)} nets rerouted, {len(branches)} tapped nets, {len(new_nets)} new nets, '
          f'{len(added_vias)} vias added, {added_wires} wires and vias added to the tapped nets; wrote {args.output}')


if __name__ == '__main__':
    main()
