# Registers with a load enable, probed for simulation

import json
import os
import re
import sys

from pyosys import libyosys as ys

root = os.environ["ENABLE_ROOT"]
work = os.environ["ENABLE_BUILD"]
black_boxes = ["fakeram7_256x256", "fakeregfile_128x64", "fakeregfile_64x64", "ICGx1_ASAP7_75t_R",
               "INVx1_ASAP7_75t_R", "INVx3_ASAP7_75t_R", "AO22x1_ASAP7_75t_R"]
enable_types = {"$dffe", "$adffe", "$sdffe", "$sdffce", "$aldffe", "$dffsre"}


def fail(message):
    print(f"load_enables: FAIL, {message}")
    sys.exit(1)


def name_of(signal):
    return ys.log_signal(signal).lstrip("\\")


def register_names(signal):
    names = []
    for bit in signal.to_sigbit_vector():
        if bit.wire is None:
            continue
        name = bit.wire.name.str().lstrip("\\")
        if name not in names:
            names.append(name)
    return names


# elaborate the RTL with macros and kit cells as black boxes
design_files = json.load(open(os.path.join(root, "design.json")))["files"]
macros = [os.path.join(root, "macros", f"{macro}.v") for macro in black_boxes[:3]]
sources = macros + [os.path.join(root, "checks", "load_enable_cells.v")] + [os.path.join(root, f) for f in design_files]
options = " ".join(f"--blackboxed-module {module}" for module in black_boxes)
design = ys.Design()
ys.run_pass(f"read_slang --top txbuf {options} {' '.join(sources)}", design)
ys.run_pass("hierarchy -top txbuf", design)
ys.run_pass("proc", design)
ys.run_pass("flatten", design)

# Map the RTL's arrays to registers as synthesis does, so that the frame records appear with
# one enable per entry.
ys.run_pass("memory -nomap", design)
ys.run_pass("memory_map", design)
ys.run_pass("opt_clean", design)
ys.run_pass("opt_dff -nosdff", design)
ys.run_pass("opt_clean", design)

# group the enable registers by clock and enable
module = design.top_module()
groups = {}
for cell in list(module.cells_.values()):
    kind = cell.type.str()
    if kind not in enable_types:
        continue
    clock = cell.getPort(ys.IdString("\\CLK"))
    enable = cell.getPort(ys.IdString("\\EN"))
    polarity = cell.getParam(ys.IdString("\\EN_POLARITY")).as_int()
    width = cell.getParam(ys.IdString("\\WIDTH")).as_int()
    source = cell.get_string_attribute(ys.IdString("\\src"))
    key = (name_of(clock), name_of(enable), polarity)
    group = groups.setdefault(key, {"clock": key[0], "enable": key[1], "polarity": polarity, "width": 0,
                                    "registers": [], "files": [], "clock_sig": clock, "enable_sig": enable})
    group["width"] += width
    for name in register_names(cell.getPort(ys.IdString("\\Q"))):
        if name not in group["registers"]:
            group["registers"].append(name)
    file_name = os.path.basename(source.split(":")[0]) if source else ""
    if file_name and file_name not in group["files"]:
        group["files"].append(file_name)
if not groups:
    fail("no register with a load enable found")

# add a named wire on each enable and clock for the monitor
clocks = {}
table = []
for index, key in enumerate(sorted(groups, key=lambda k: (-groups[k]["width"], k))):
    group = groups[key]
    probe = module.addWire(ys.IdString(f"\\enable_probe_{index}"), 1)
    probe.set_bool_attribute(ys.IdString("\\keep"), True)
    module.connect(ys.SigSpec(probe), group["enable_sig"])
    if group["clock"] not in clocks:
        clock_probe = module.addWire(ys.IdString(f"\\clock_probe_{len(clocks)}"), 1)
        clock_probe.set_bool_attribute(ys.IdString("\\keep"), True)
        module.connect(ys.SigSpec(clock_probe), group["clock_sig"])
        clocks[group["clock"]] = len(clocks)
    registers = group["registers"]
    units = sorted({re.match(r"^(u_\w+?)(\[\d+\])?\.", name).group(1) if re.match(r"^u_\w+?\.", name) else "top"
                    for name in registers})
    table.append({"index": index, "clock": group["clock"], "clock_probe": clocks[group["clock"]],
                  "enable": group["enable"], "polarity": group["polarity"], "width": group["width"],
                  "units": units, "registers": registers, "files": group["files"]})
# lower the cells that write_verilog leaves as instances
ys.run_pass("bwmuxmap", design)
ys.run_pass("demuxmap", design)
ys.run_pass("opt_clean", design)
os.makedirs(work, exist_ok=True)
ys.run_pass(f"write_verilog -noattr {os.path.join(work, 'txbuf_probed.v')}", design)
with open(os.path.join(work, "groups.json"), "w") as out:
    json.dump(table, out, indent=1)
print(f"load_enables: {len(table)} enable groups, {sum(g['width'] for g in table)} bits, {len(clocks)} clocks")

# Write the monitor. Each enable is sampled at the falling edge of its root clock, where the bench's
# inputs have long settled, and counted at the next rising edge of its own clock, gated or not,
# inside the window. A rising edge at from_ns is outside and one at to_ns inside, as the power
# check counts toggles.
# cfg_clk rises with core_clk, so its enables are sampled at the core's falling edges too.
roots = {}
for name in clocks:
    roots[name] = "rx_clk" if name == "rx_clk" else "core_clk"
lines = ["// Load enable monitor", "", "module load_enable_monitor;",
         f"  int unsigned edges [{len(clocks)}];", f"  int unsigned active [{len(table)}];",
         f"  bit sampled [{len(table)}];", "  real from_ns;", "  real to_ns;", "",
         "  // read the window", "  initial begin",
         "    if (!$value$plusargs(\"window_from_ns=%f\", from_ns) || !$value$plusargs(\"window_to_ns=%f\", to_ns)) begin",
         "      $display(\"load_enables: FAIL, no window given\");", "      $finish;", "    end", "  end", ""]
for root in sorted(set(roots.values())):
    lines.append(f"  // sample the enables of {root}")
    lines.append(f"  always @(negedge txbuf_tb.dut.{root}) begin")
    for group in table:
        if roots[group["clock"]] == root:
            lines.append(f"    sampled[{group['index']}] <= txbuf_tb.dut.enable_probe_{group['index']} == 1'b{group['polarity']};")
    lines += ["  end", ""]
for name, index in clocks.items():
    lines.append(f"  // count the loads on {name}")
    lines.append(f"  always @(posedge txbuf_tb.dut.clock_probe_{index}) begin")
    lines.append("    if ($realtime > from_ns && $realtime <= to_ns) begin")
    lines.append(f"      edges[{index}]++;")
    for group in table:
        if group["clock"] == name:
            lines.append(f"      active[{group['index']}] += sampled[{group['index']}];")
    lines += ["    end", "  end", ""]
lines += ["  // report the counts", "  final begin",
          "    foreach (edges[i]) $display(\"LOAD_CLOCK %0d %0d\", i, edges[i]);",
          "    foreach (active[i]) $display(\"LOAD_ENABLE %0d %0d\", i, active[i]);", "  end", "endmodule", "",
          "bind txbuf_tb load_enable_monitor load_enable_monitor ();", ""]
with open(os.path.join(work, "monitor.sv"), "w") as out:
    out.write("\n".join(lines))
with open(os.path.join(work, "clocks.json"), "w") as out:
    json.dump({name: {"index": index, "root": roots[name]} for name, index in clocks.items()}, out, indent=1)
print(f"load_enables: monitor of {len(table)} enables written")
