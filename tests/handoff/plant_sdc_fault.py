#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def source_helper(text, project):
    lines = [line for line in Path(project).read_text().splitlines() if re.match(r"\s*source\s", line)]
    if not lines:
        sys.exit(f"{project}: no source line to plant")
    return "\n".join(lines) + "\n" + text


def raise_uncertainty(text, step):
    pattern = re.compile(r"^(set_clock_uncertainty -setup )([0-9.]+)", re.MULTILINE)
    match = pattern.search(text)
    if not match:
        sys.exit("no setup uncertainty to raise")
    value = float(match.group(2)) + step
    return text[:match.start(2)] + f"{value:.6f}" + text[match.end(2):]


parser = argparse.ArgumentParser(description="Plant one fault into a hand-off SDC.")
parser.add_argument("kind", choices=("helper", "uncertainty"))
parser.add_argument("sdc")
parser.add_argument("out")
parser.add_argument("--project", help="project SDC whose source lines are planted")
parser.add_argument("--step", type=float, default=0.1, help="ns added to the setup uncertainty")
arguments = parser.parse_args()

text = Path(arguments.sdc).read_text()
if arguments.kind == "helper":
    if not arguments.project:
        sys.exit("helper needs --project")
    text = source_helper(text, arguments.project)
else:
    text = raise_uncertainty(text, arguments.step)
Path(arguments.out).write_text(text)
