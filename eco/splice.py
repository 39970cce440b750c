#!/usr/bin/env python3
# Routing splice for a metal-only ECO

import argparse
import re
import sys

BRANCH_PREFIX = "eco_branch_"
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NUMBER = re.compile(r"-?\d+$")


class SpliceError(Exception):
    pass


def read_lines(path):
    with open(path, encoding="latin-1", newline="") as file:
        return file.readlines()


def section(lines, name, path):
    """Return the first and last line index of a DEF section, its header and END lines included"""
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(rf"{name} \d+ ;", line):
            start = index
        elif start is not None and line.rstrip("\r\n") == f"END {name}":
            end = index
            break
    if start is None or end is None:
        raise SpliceError(f"{path}: no {name} section")
    return start, end


def statements(lines, start, end, path):
    """Split a section into statements: name -> (first line, last line)"""
    result = {}
    index = start + 1
    while index < end:
        line = lines[index]
        match = re.match(r"\s*- (\S+)", line)
        if not match:
            raise SpliceError(f"{path}:{index + 1}: expected a statement, found '{line.strip()}'")
        name = match.group(1)
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                raise SpliceError(f"{path}:{first + 1}: statement {name} has no end")
        if name in result:
            raise SpliceError(f"{path}:{first + 1}: {name} is defined twice")
        result[name] = (first, index)
        index += 1
    return result


def routing_start(lines, first, last):
    """Index of the line that opens the routing of a net statement, or None"""
    for index in range(first, last + 1):
        if lines[index].lstrip().startswith("+ "):
            keyword = lines[index].split()[1]
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                if keyword != "ROUTED":
                    raise SpliceError(f"line {index + 1}: {keyword} wiring is not handled")
                return index
    return None


def connections(lines, first, last):
    """The (instance, pin) pairs of a net statement's header"""
    header = " ".join(line.strip() for line in lines[first:last + 1])
    header = header.split("+ ROUTED")[0]
    return set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header))


def check_routing(lines, first, last, vias, path):
    """Read every routing line against DEF's wiring syntax and return the vias that it uses"""
    used = set()
    for index in range(first, last + 1):
        tokens = lines[index].split()
        where = f"{path}:{index + 1}"
        if tokens[:2] == ["+", "ROUTED"]:
            tokens = tokens[2:]
        elif tokens[:1] == ["NEW"]:
            tokens = tokens[1:]
        else:
            raise SpliceError(f"{where}: not a routing line: '{lines[index].strip()}'")
        if index == last:
            if tokens[-1:] != [";"]:
                raise SpliceError(f"{where}: the routing does not end with ';'")
            tokens = tokens[:-1]
        if not tokens:
            raise SpliceError(f"{where}: no layer")
        position = 1
        if position < len(tokens) and tokens[position] == "TAPER":
            position += 1
        elif position < len(tokens) and tokens[position] in ("TAPERRULE", "STYLE"):
            position += 2
        points = 0
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                close = tokens.index(")", position) if ")" in tokens[position:] else -1
                values = tokens[position + 1:close]
                if close < 0 or len(values) not in (2, 3) or not all(NUMBER.match(v) or v == "*" for v in values):
                    raise SpliceError(f"{where}: bad point")
                points += 1
                position = close + 1
            elif token == "RECT":
                values = tokens[position + 1:position + 7]
                if len(values) != 6 or values[0] != "(" or values[5] != ")" or not all(NUMBER.match(v) for v in values[1:5]):
                    raise SpliceError(f"{where}: bad RECT")
                position += 7
            elif token == "VIRTUAL":
                values = tokens[position + 1:position + 5]
                if len(values) != 4 or values[0] != "(" or values[3] != ")":
                    raise SpliceError(f"{where}: bad VIRTUAL point")
                position += 5
            elif token == "MASK":
                if position + 1 >= len(tokens) or not NUMBER.match(tokens[position + 1]):
                    raise SpliceError(f"{where}: bad MASK")
                position += 2
            elif token in vias:
                used.add(token)
                position += 1
                if position < len(tokens) and tokens[position] in ORIENTS:
                    position += 1
            else:
                raise SpliceError(f"{where}: unknown via or keyword '{token}'")
        if points == 0:
            raise SpliceError(f"{where}: no point")
    return used


def via_names(lines, path):
    start, end = section(lines, "VIAS", path)
    return statements(lines, start, end, path)


def lef_vias(paths):
    names = set()
    for path in paths:
        with open(path, encoding="latin-1") as file:
            for line in file:
                match = re.match(r"VIA\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def read_changes(path):
    routes = []
    branches = {}
    with open(path, encoding="latin-1") as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "route" and len(fields) == 2:
                if fields[1] in routes or fields[1] in branches:
                    raise SpliceError(f"{path}:{number}: {fields[1]} is listed twice")
                routes.append(fields[1])
            elif fields[0] == "branch" and len(fields) == 4:
                if fields[1] in routes or (fields[2], fields[3]) in branches.get(fields[1], []):
                    raise SpliceError(f"{path}:{number}: {fields[1]} is listed twice")
                branches.setdefault(fields[1], []).append((fields[2], fields[3]))
            else:
                raise SpliceError(f"{path}:{number}: cannot read '{line.strip()}'")
    if not routes and not branches:
        raise SpliceError(f"{path}: no changes")
    return routes, branches


def main():
    parser = argparse.ArgumentParser(description="Splice the routing of an ECO's scratch session into the edited DEF")
    parser.add_argument("edited", help="edited DEF, which the mapping wrote")
    parser.add_argument("scratch", help="DEF of the scratch routing session")
    parser.add_argument("changes", help="change list")
    parser.add_argument("patched", help="patched DEF to write")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF, for the library's vias")
    args = parser.parse_args()

    # Read both layouts and the change list
    edited = read_lines(args.edited)
    scratch = read_lines(args.scratch)
    print(f"splice: read {args.edited} ({len(edited)} lines) and {args.scratch} ({len(scratch)} lines)")
    routes, branches = read_changes(args.changes)
    print(f"splice: {len(routes)} nets to route, {sum(len(s) for s in branches.values())} branches on {len(branches)} nets")
    for keyword in ("DESIGN", "UNITS DISTANCE MICRONS"):
        ours = [line for line in edited[:50] if line.startswith(keyword + " ")]
        theirs = [line for line in scratch[:50] if line.startswith(keyword + " ")]
        if not ours or ours != theirs:
            raise SpliceError(f"the two layouts differ in their {keyword} line")

    # Index the nets and vias of both
    edited_nets = statements(edited, *section(edited, "NETS", args.edited), args.edited)
    scratch_nets = statements(scratch, *section(scratch, "NETS", args.scratch), args.scratch)
    edited_vias = via_names(edited, args.edited)
    scratch_vias = via_names(scratch, args.scratch)
    library_vias = lef_vias(args.lef)
    if not library_vias:
        raise SpliceError("no vias read from the LEF (give --lef)")
    known_vias = library_vias | set(edited_vias) | set(scratch_vias)

    # Route nets: the routing of the scratch session, after the edited header
    replacements = {}
    used_vias = set()
    for name in routes:
        if name not in edited_nets or name not in scratch_nets:
            raise SpliceError(f"net {name} is missing from the {'edited' if name not in edited_nets else 'scratch'} DEF")
        first, last = edited_nets[name]
        if routing_start(edited, first, last) is not None:
            raise SpliceError(f"net {name} still has routing in the edited DEF")
        scratch_first, scratch_last = scratch_nets[name]
        start = routing_start(scratch, scratch_first, scratch_last)
        if start is None:
            raise SpliceError(f"net {name} has no routing in the scratch DEF")
        if connections(edited, first, last) != connections(scratch, scratch_first, start - 1):
            raise SpliceError(f"net {name} has other pins in the scratch DEF")
        used_vias |= check_routing(scratch, start, scratch_last, known_vias, args.scratch)
        header = edited[first:last + 1]
        header[-1] = re.sub(r"\s*;(\s*)$", r"\1", header[-1])
        replacements[name] = header + scratch[start:scratch_last + 1]
        print(f"splice: route {name}, {scratch_last - start + 1} routing lines")

    # Branches: each scratch branch net holds one kept pin of the net and its new sinks
    branch_nets = {}
    for name in scratch_nets:
        if name.startswith(BRANCH_PREFIX):
            first, last = scratch_nets[name]
            start = routing_start(scratch, first, last)
            branch_nets[name] = (connections(scratch, first, start - 1 if start else last), start, last)
    claimed = set()
    for name, sinks in branches.items():
        if name not in edited_nets:
            raise SpliceError(f"net {name} is missing from the edited DEF")
        first, last = edited_nets[name]
        if routing_start(edited, first, last) is None:
            raise SpliceError(f"net {name} has no routing in the edited DEF to branch from")
        pins = connections(edited, first, last)
        appended = []
        for sink in sinks:
            if sink not in pins:
                raise SpliceError(f"{sink[0]} {sink[1]} is not on net {name} in the edited DEF")
        for branch, (branch_pins, start, branch_last) in sorted(branch_nets.items()):
            if not branch_pins & set(sinks):
                continue
            kept = branch_pins - set(sinks)
            if len(kept) != 1 or not kept <= pins or not branch_pins <= pins:
                raise SpliceError(f"scratch net {branch} does not start from one kept pin of {name}")
            if start is None:
                raise SpliceError(f"scratch net {branch} has no routing")
            used_vias |= check_routing(scratch, start, branch_last, known_vias, args.scratch)
            if appended:
                appended[-1] = re.sub(r"\s*;(\s*)$", r"\1", appended[-1])
            for line in scratch[start:branch_last + 1]:
                appended.append(re.sub(r"^(\s*)\+ ROUTED ", r"\1NEW ", line))
            claimed.add(branch)
            print(f"splice: branch {name} from {' '.join(next(iter(kept)))}, "
                  f"{branch_last - start + 1} routing lines of {branch}")
        found = set().union(*[branch_nets[b][0] for b in claimed]) if claimed else set()
        if not set(sinks) <= found:
            missing = sorted(set(sinks) - found)
            raise SpliceError(f"no scratch branch reaches {missing} on net {name}")
        statement = edited[first:last + 1]
        statement[-1] = re.sub(r"\s*;(\s*)$", r"\1", statement[-1])
        indent = re.match(r"\s*", edited[last]).group(0)
        appended = [re.sub(r"^\s*", indent, line) for line in appended]
        replacements[name] = statement + appended
    unclaimed = sorted(set(branch_nets) - claimed)
    if unclaimed:
        raise SpliceError(f"scratch branch nets that no change names: {' '.join(unclaimed)}")

    # Vias that the scratch session defined and the edited DEF lacks
    new_vias = sorted(v for v in used_vias if v not in library_vias and v not in edited_vias)
    for via in new_vias:
        if via not in scratch_vias:
            raise SpliceError(f"via {via} is defined nowhere")

    # Write the edited DEF with the changed nets replaced, every other line as it was
    vias_start, vias_end = section(edited, "VIAS", args.edited)
    starts = {edited_nets[name][0]: name for name in replacements}
    output = []
    index = 0
    while index < len(edited):
        if index == vias_start and new_vias:
            count = int(edited[index].split()[1]) + len(new_vias)
            output.append(re.sub(r"\d+", str(count), edited[index], count=1))
        elif index == vias_end and new_vias:
            for via in new_vias:
                first, last = scratch_vias[via]
                output.extend(scratch[first:last + 1])
            output.append(edited[index])
        elif index in starts:
            name = starts[index]
            output.extend(replacements[name])
            index = edited_nets[name][1] + 1
            continue
        else:
            output.append(edited[index])
        index += 1
    with open(args.patched, "w", encoding="latin-1", newline="") as file:
        file.writelines(output)
    print(f"splice: {len(new_vias)} vias added: {' '.join(new_vias)}" if new_vias else "splice: no vias added")
    print(f"splice: wrote {args.patched}, {len(replacements)} nets changed, "
          f"{len(output) - len(edited)} lines more than the edited DEF")


if __name__ == "__main__":
    try:
        main()
    except (SpliceError, OSError, ValueError) as error:
        print(f"splice: FAIL, {error}")
        sys.exit(1)
