# Spoil a LEF abstract in one way

import re
import sys

source, target, fault = sys.argv[1:4]
with open(source) as file:
    text = file.read()

size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
width, height = float(size.group(1)), float(size.group(2))

# Move one lane pin along its edge by one track
if fault == "moved_pin":
    match = re.search(r"(PIN lane3_data\[5\].*?RECT\s+)(\S+) (\S+) (\S+) (\S+)", text, re.S)
    x1, y1, x2, y2 = (float(value) for value in match.groups()[1:])
    if x1 <= 0.0 or x2 >= width:
        moved = f"{x1:.3f} {y1 + 0.192:.3f} {x2:.3f} {y2 + 0.192:.3f}"
    else:
        moved = f"{x1 + 0.192:.3f} {y1:.3f} {x2 + 0.192:.3f} {y2:.3f}"
    text = text[:match.start(2)] + moved + text[match.end(5):]

# Close one reserved M7 track in the middle of the block
elif fault == "closed_track":
    text = re.sub(r"(\n\s*LAYER M7 ;\n)", rf"\g<1>      RECT 96.000 0.000 96.300 {height:.3f} ;\n", text, count=1)

# Make the block one row taller than the die
elif fault == "taller":
    text = re.sub(r"SIZE (\S+) BY (\S+) ;", lambda m: f"SIZE {m.group(1)} BY {float(m.group(2)) + 0.27:.3f} ;", text, count=1)
else:
    sys.exit(f"unknown fault {fault}")

with open(target, "w") as file:
    file.write(text)
print(f"spoil: wrote {target} with {fault}")
