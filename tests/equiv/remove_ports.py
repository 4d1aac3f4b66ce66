import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a flat netlist without some of its ports.")
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("ports", nargs="+")
arguments = parser.parse_args()

with open(arguments.netlist) as source:
    text = source.read()

header = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;", text, re.DOTALL)
if not header:
    sys.exit(f"{arguments.netlist}: no module header")
names = header.group(1).split(",")
kept = [name for name in names if name.strip() not in arguments.ports]
if len(names) - len(kept) != len(arguments.ports):
    sys.exit(f"{arguments.netlist}: not all of {' '.join(arguments.ports)} are ports")
text = text[:header.start(1)] + ",".join(kept) + text[header.end(1):]

# the port goes from its declaration, from assigns to it and from the pins it connects
for port in arguments.ports:
    name = re.escape(port)
    bits = r"(?:\[[^\]]*\])?"
    text = re.sub(rf"^[ \t]*(?:input|output|inout)[ \t]+(?:\[[^\]]*\][ \t]*)?{name}[ \t]*;[ \t]*\n", "", text, flags=re.MULTILINE)
    text = re.sub(rf"^[ \t]*assign[ \t]+{name}{bits}[ \t]*=[^;]*;[ \t]*\n", "", text, flags=re.MULTILINE)
    text = re.sub(rf"\(\s*{name}{bits}\s*\)", "()", text)
    if re.search(rf"(?<![\w\\$.]){name}(?![\w$])", text):
        sys.exit(f"{arguments.netlist}: {port} is still used in a form that this script does not take off")

with open(arguments.copy, "w") as target:
    target.write(text)
