"""Compare two timing models of the block arc by arc, and list the arcs that moved."""
import re
import sys

LIMIT = 0.5


def arcs(path):
    """Return the tables of every timing arc, by pin, related pin and type"""
    text = open(path).read()
    result = {}
    for block in re.split(r'\n    pin\("', text)[1:]:
        pin = block.split('"')[0]
        for timing in re.split(r"timing\(\) \{", block)[1:]:
            related = re.search(r'related_pin : "([^"]+)"', timing)
            kind = re.search(r"timing_type : (\w+)", timing)
            key = (pin, related.group(1) if related else "", kind.group(1) if kind else "")
            tables = {}
            for table in re.finditer(r"(\w+)\(\w+\) \{(.*?)\}", timing, re.S):
                values = re.search(r"values\((.*?)\);", table.group(2), re.S)
                if values:
                    tables[table.group(1)] = [float(x) for x in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", values.group(1))]
            result.setdefault(key, []).append(tables)
    if not result:
        sys.exit("compare_models: no timing arcs in " + path)
    return result


changed_path, base_path = sys.argv[1:3]
changed = arcs(changed_path)
base = arcs(base_path)
if set(changed) != set(base):
    sys.exit("compare_models: FAIL, the models have different arcs (%d only in %s, %d only in %s)"
             % (len(set(changed) - set(base)), changed_path, len(set(base) - set(changed)), base_path))
moved = {}
for key in base:
    for new, old in zip(changed[key], base[key]):
        if set(new) != set(old):
            sys.exit("compare_models: FAIL, arc %s has other tables" % (key,))
        for name in new:
            if len(new[name]) != len(old[name]):
                sys.exit("compare_models: FAIL, table %s of arc %s has another size" % (name, key))
            shift = max(abs(a - b) for a, b in zip(new[name], old[name]))
            if shift > LIMIT:
                moved[key] = max(moved.get(key, 0), shift)
print("compare_models: %d arcs compared, %d moved by more than %.1f ps" % (len(base), len(moved), LIMIT))
for (pin, related, kind), shift in sorted(moved.items(), key=lambda item: -item[1]):
    print("compare_models: %s from %s (%s) moved by up to %.2f ps" % (pin, related, kind, shift))
