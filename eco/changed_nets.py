"""Write a copy of the ECO's DEF that keeps only the wiring of the change list's nets, for its picture.

The cells and every other net are left out, so the picture shows the new wiring alone.
"""
import re
import sys

patched, changes, output = sys.argv[1:4]
names = set()
for line in open(changes):
    fields = line.split()
    if fields and not fields[0].startswith("#"):
        names.add(fields[1])

# Keep every section but the nets, and of the nets only the changed ones
head, nets, tail = [], [], []
section = None
keep = False
part = head
for line in open(patched, encoding="latin-1"):
    fields = line.split()
    if fields[:1] == ["SPECIALNETS"]:
        section = "SPECIALNETS"
        continue
    if fields[:1] == ["NETS"]:
        section = "NETS"
        continue
    if section in ("NETS", "SPECIALNETS") and fields[:2] == ["END", section]:
        section = None
        part = tail if nets else head
        continue
    if section is None:
        if fields[:1] == ["COMPONENTS"]:
            section = "COMPONENTS"
            part.append("COMPONENTS 0 ;\n")
            continue
        part.append(line)
        continue
    if section == "COMPONENTS":
        if fields[:2] == ["END", "COMPONENTS"]:
            part.append(line)
            section = None
        continue
    if fields[:1] == ["-"]:
        keep = section == "NETS" and fields[1] in names
        if keep:
            nets.append([])
    if keep:
        # Drop the net's cell pins, which come ahead of its first option
        if not any("+" in earlier for earlier in nets[-1]):
            head_part, plus, rest = line.partition("+")
            line = re.sub(r"\( (?!PIN )\S+ \S+ \)", "", head_part) + plus + rest
        nets[-1].append(line)
if len(nets) != len(names):
    sys.exit("changed_nets: %d of the %d changed nets found in %s" % (len(nets), len(names), patched))
with open(output, "w") as out:
    out.writelines(head)
    out.write("NETS %d ;\n" % len(nets))
    for net in nets:
        out.writelines(net)
    out.write("END NETS\n")
    out.writelines(tail)
print("changed_nets: kept %d nets of %s" % (len(nets), patched))
