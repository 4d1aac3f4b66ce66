#!/usr/bin/env python3
import hashlib
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

scripts = Path(__file__).resolve().parents[2] / "scripts"
sys.path.insert(0, str(scripts))
sys.dont_write_bytecode = True
import kit_update

kit = Path(sys.argv[1])
work = Path(sys.argv[2])
target = "lib/sg13g2_stdcell_slow_1p08V_125C.lib"
cell = "sg13g2_sdfrbp_1"
expected = f"miss: {target}: banned cell {cell} is present"
pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

shutil.rmtree(work, ignore_errors=True)
shutil.copytree(kit, work)

# banned cell back into the slow library
source = kit_update.installed_kit(pdk_root, flow_home)[target].read_text()
group = kit_update.liberty_cells(kit_update.parse_liberty(source))[cell]
path = work / target
text = path.read_text()
closing = kit_update.parse_liberty(text).end - 1
path.write_text(text[:closing] + source[group.start:group.end] + "\n" + text[closing:])

# the manifest's sum is renewed so that the banned cell is the only fault
manifest = json.loads((work / "manifest.json").read_text())
for entry in manifest["files"]:
    if entry["file"] == target:
        entry["sha256"] = hashlib.sha256(path.read_bytes()).hexdigest()
(work / "manifest.json").write_text(json.dumps(manifest, indent=2) + "\n")

result = subprocess.run(
    [sys.executable, str(scripts / "kit_update.py"), "--check", str(work), "--pdk-root", pdk_root, "--flow-home", flow_home],
    capture_output=True,
    text=True,
)
print(result.stdout + result.stderr, end="")
misses = [line for line in result.stdout.splitlines() if line.startswith("miss:")]
if result.returncode != 1 or expected not in misses or not all(target in line and cell in line for line in misses):
    print(f"the kit check did not fail on {cell} alone (exit {result.returncode})")
    sys.exit(1)
print(f"the kit check failed on the library that holds {cell}, as it must")
