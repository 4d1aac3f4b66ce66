import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Change the cell of the first gate of one kind in a netlist.")
parser.add_argument("netlist")
parser.add_argument("faulty_netlist")
parser.add_argument("--cell", default="sg13g2_nand2_1")
parser.add_argument("--replacement", default="sg13g2_nor2_1")
arguments = parser.parse_args()

with open(arguments.netlist) as source:
    text = source.read()

# the replacement keeps the pin names, so only the cell name changes
instance = re.compile(rf"^([ \t]*){re.escape(arguments.cell)}([ \t]+)(\S+)", re.MULTILINE)
match = instance.search(text)
if not match:
    sys.exit(f"{arguments.netlist}: no instance of {arguments.cell}")
text = text[:match.start()] + match.group(1) + arguments.replacement + match.group(2) + match.group(3) + text[match.end():]

with open(arguments.faulty_netlist, "w") as target:
    target.write(text)
print(f"{match.group(3)}: {arguments.cell} replaced by {arguments.replacement}")
