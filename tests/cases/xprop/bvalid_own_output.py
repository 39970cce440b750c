#!/usr/bin/env python3
"""Netlist with axi_bvalid's flop fed from its own output"""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# Feed the flop's inverted output back to its data pin, so that reset never reaches it
match = re.search(r"(\\u_regs\.axi_bvalid\S*\s+\(\s*\.QN\((\w+)\),\s*\.CLK\(\w+\),\s*\.D\()(\w+)\)", text)
if not match:
    sys.exit("bvalid_own_output: no axi_bvalid flop in " + source)
text = text[:match.start(3)] + match.group(2) + text[match.end(3):]
open(target, "w").write(text)
print(f"bvalid_own_output: {match.group(3)} replaced by {match.group(2)} at the data pin of axi_bvalid's flop")
