import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a DEF with one planted fault in its components.")
parser.add_argument("def_file")
parser.add_argument("faulty_def")
fault = parser.add_mutually_exclusive_group(required=True)
fault.add_argument("--swap", nargs=2, metavar=("MASTER", "REPLACEMENT"), help="give the first instance of MASTER another master")
fault.add_argument("--move-share", type=float, metavar="SHARE", help="move this share of the standard cells one site to the right")
fault.add_argument("--cut", action="store_true", help="stop the copy in the middle of its components")
fault.add_argument("--move-spare", action="store_true", help="move the first spare cell one site to the right")
parser.add_argument("--site", type=int, default=480, help="site width in database units")
arguments = parser.parse_args()

with open(arguments.def_file) as source:
    lines = source.readlines()

start = next((index for index, line in enumerate(lines) if line.startswith("COMPONENTS ")), None)
end = next((index for index, line in enumerate(lines) if line.startswith("END COMPONENTS")), None)
if start is None or end is None:
    sys.exit(f"{arguments.def_file}: no COMPONENTS section")

component = re.compile(r"^(\s*-\s+(\S+)\s+)(\S+)(.*)$")
placed = re.compile(r"(\+ PLACED \( )(\d+)( \d+ \))")

if arguments.cut:
    lines = lines[:(start + end) // 2]
    print(f"copy cut after {len(lines)} lines")

if arguments.swap:
    master, replacement = arguments.swap
    for index in range(start + 1, end):
        match = component.match(lines[index])
        if match and match.group(3) == master:
            lines[index] = match.group(1) + replacement + match.group(4) + "\n"
            print(f"{match.group(2)}: {master} replaced by {replacement}")
            break
    else:
        sys.exit(f"{arguments.def_file}: no instance of {master}")

if arguments.move_share is not None:
    cells = []
    for index in range(start + 1, end):
        match = component.match(lines[index])
        if match and match.group(3).startswith("sg13g2_") and not re.match(r"sg13g2_(fill|decap)_", match.group(3)) \
                and placed.search(lines[index]):
            cells.append(index)
    step = max(1, round(1 / arguments.move_share))
    moved = cells[::step]
    for index in moved:
        lines[index] = placed.sub(lambda match: f"{match.group(1)}{int(match.group(2)) + arguments.site}{match.group(3)}", lines[index], count=1)
    print(f"{len(moved)} of {len(cells)} standard cells moved by {arguments.site}")

if arguments.move_spare:
    fixed = re.compile(r"(\+ FIXED \( )(\d+)( \d+ \))")
    for index in range(start + 1, end):
        match = component.match(lines[index])
        if match and match.group(2).startswith("spare_") and fixed.search(lines[index]):
            lines[index] = fixed.sub(lambda found: f"{found.group(1)}{int(found.group(2)) + arguments.site}{found.group(3)}", lines[index], count=1)
            print(f"{match.group(2)} moved by {arguments.site}")
            break
    else:
        sys.exit(f"{arguments.def_file}: no fixed spare cell")

with open(arguments.faulty_def, "w") as target:
    target.writelines(lines)
