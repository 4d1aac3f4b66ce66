import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a netlist with the reset of one flip-flop tied off.")
parser.add_argument("netlist")
parser.add_argument("faulty_netlist")
parser.add_argument("--instance", default="u_fifo.read_pointer[0]", help="start of the flip-flop's instance name")
parser.add_argument("--pin", default="RESET_B")
parser.add_argument("--inactive", default="1'b1", help="the pin's inactive level")
arguments = parser.parse_args()

with open(arguments.netlist) as source:
    text = source.read()

# instance names are escaped, so the name ends at the first blank
instance = re.compile(rf"^[ \t]*\w+[ \t]+\\?{re.escape(arguments.instance)}\S*[ \t]+\((.*?)\);", re.MULTILINE | re.DOTALL)
match = instance.search(text)
if not match:
    sys.exit(f"{arguments.netlist}: no instance named {arguments.instance}")
pins = match.group(1)
pin = re.compile(rf"\.{re.escape(arguments.pin)}\(([^()]*)\)")
connection = pin.search(pins)
if not connection:
    sys.exit(f"{arguments.netlist}: {arguments.instance} has no pin {arguments.pin}")
pins = pins[:connection.start()] + f".{arguments.pin}({arguments.inactive})" + pins[connection.end():]
text = text[:match.start(1)] + pins + text[match.end(1):]

with open(arguments.faulty_netlist, "w") as target:
    target.write(text)
print(f"{arguments.instance}: {arguments.pin} was {connection.group(1).strip()}, now {arguments.inactive}")
