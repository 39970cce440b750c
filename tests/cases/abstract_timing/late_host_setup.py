# Make the setup arcs of the host inputs in a timing model 20 ps longer

import re
import sys

source, target = sys.argv[1:3]
pin = None
timing_type = None
in_values = False
changed = 0
with open(source) as file, open(target, "w") as out:
    for line in file:
        match = re.match(r'\s*pin\("?([^")]+)"?\)', line)
        if match:
            pin = match.group(1)
        match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if match:
            timing_type = match.group(1)
        shifting = pin is not None and pin.startswith("host_cpl_") and timing_type == "setup_rising"
        if shifting and "values(" in line:
            in_values = True
            changed += 1
        if in_values:
            head, _, tail = line.partition("values(") if "values(" in line else ("", "", line)
            prefix = head + ("values(" if head or line.lstrip().startswith("values(") else "")
            tail = re.sub(r"-?\d+(?:\.\d*)?(?:e-?\d+)?", lambda number: f"{float(number.group(0)) + 20.0:.2f}", tail)
            line = prefix + tail
            if ");" in line:
                in_values = False
        out.write(line)
print(f"late_host_setup: {changed} setup tables of host inputs 20 ps longer in {target}")
