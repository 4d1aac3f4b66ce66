import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a stitched netlist with one scan fault planted.")
parser.add_argument("netlist")
parser.add_argument("faulty_netlist")
parser.add_argument("fault", choices=["cut", "swap", "flop-enable", "gate-enable", "domains", "sync-end"],
                    help="cut: open one link; swap: exchange the scan inputs of two linked flops; "
                         "flop-enable: tie one flop's scan enable low; gate-enable: tie a clock gate's test enable low; "
                         "domains: exchange the scan inputs of two flops on different clocks; "
                         "sync-end: move a synchronizer's first stage to its chain's end")
parser.add_argument("--link", type=int, default=600, help="which flop-to-flop link, in netlist order")
parser.add_argument("--clocks", default="hclk,pix_clk", help="the two clock nets that the domains fault mixes")
parser.add_argument("--sync", default="sync_stage1", help="name of a synchronizer's first stage")
arguments = parser.parse_args()

with open(arguments.netlist) as source:
    text = source.read()

INSTANCE = re.compile(r"^[ \t]*(sg13g2_\w+)[ \t]+(\\\S+|\S+)[ \t]+\((.*?)\);", re.MULTILINE | re.DOTALL)
ASSIGN = re.compile(r"^[ \t]*assign[ \t]+(\S+)[ \t]*=[ \t]*(\S+)[ \t]*;", re.MULTILINE)


# an escaped name keeps the blank that ends it
def pin(instance, name, raw=False):
    match = re.search(rf"\.{name}\(([^()]*)\)", instance.group(3))
    if not match:
        return None
    return match.group(1) if raw else match.group(1).strip()


def apply(text, edits):
    for instance, name, value in sorted(edits, key=lambda edit: edit[0].start(), reverse=True):
        start = instance.start(3)
        match = re.search(rf"\.{name}\(([^()]*)\)", instance.group(3))
        text = text[:start + match.start()] + f".{name}({value})" + text[start + match.end():]
    return text


instances = list(INSTANCE.finditer(text))
flops = [instance for instance in instances if pin(instance, "SCD") is not None]
by_output = {pin(flop, "Q"): flop for flop in flops}
follower_of = {pin(flop, "SCD"): flop for flop in flops if pin(flop, "SCD") in by_output}

# a link is a flop whose scan input is the output of another flop
links = [(by_output[pin(flop, "SCD")], flop) for flop in flops if pin(flop, "SCD") in by_output]
if len(links) <= arguments.link:
    sys.exit(f"{arguments.netlist}: only {len(links)} direct links")
driver, follower = links[arguments.link]

if arguments.fault == "cut":
    text = apply(text, [(follower, "SCD", "")])
    print(f"{follower.group(2)}: scan input from {driver.group(2)} left open")

elif arguments.fault == "swap":
    text = apply(text, [(driver, "SCD", pin(follower, "SCD", raw=True)), (follower, "SCD", pin(driver, "SCD", raw=True))])
    print(f"{driver.group(2)} and {follower.group(2)}: scan inputs exchanged")

elif arguments.fault == "flop-enable":
    text = apply(text, [(follower, "SCE", "1'b0")])
    print(f"{follower.group(2)}: scan enable {pin(follower, 'SCE')} tied low")

elif arguments.fault == "gate-enable":
    gates = [instance for instance in instances if pin(instance, "GCLK") is not None]
    if not gates:
        sys.exit(f"{arguments.netlist}: no clock gate")
    text = apply(text, [(gates[0], "SCE", "1'b0")])
    print(f"{gates[0].group(2)}: test enable {pin(gates[0], 'SCE')} tied low")

elif arguments.fault == "domains":
    chosen = []
    for clock in arguments.clocks.split(","):
        found = next((flop for _, flop in links if pin(flop, "CLK") == clock), None)
        if found is None:
            sys.exit(f"{arguments.netlist}: no linked flop clocked by {clock}")
        chosen.append(found)
    first, second = chosen
    text = apply(text, [(first, "SCD", pin(second, "SCD", raw=True)), (second, "SCD", pin(first, "SCD", raw=True))])
    print(f"{first.group(2)} and {second.group(2)}: scan inputs exchanged across clocks")

else:
    # P -> S -> F ... E -> scan output becomes P -> F ... E -> S -> scan output
    stage = next((flop for flop in flops if arguments.sync in flop.group(2)
                  and pin(flop, "SCD") in by_output and pin(flop, "Q") in follower_of), None)
    if stage is None:
        sys.exit(f"{arguments.netlist}: no linked {arguments.sync} inside a chain")
    following = follower_of[pin(stage, "Q")]
    last = following
    while pin(last, "Q") in follower_of:
        last = follower_of[pin(last, "Q")]
    outputs = {right for left, right in ASSIGN.findall(text)}
    buffer = next((instance for instance in instances
                   if pin(instance, "A") == pin(last, "Q") and pin(instance, "X") in outputs), None)
    if buffer is None:
        sys.exit(f"{arguments.netlist}: no scan output buffer after {last.group(2)}")
    text = apply(text, [
        (following, "SCD", pin(stage, "SCD", raw=True)),
        (stage, "SCD", pin(last, "Q", raw=True)),
        (buffer, "A", pin(stage, "Q", raw=True)),
    ])
    print(f"{stage.group(2)}: moved after {last.group(2)}, at the end of its chain")

with open(arguments.faulty_netlist, "w") as target:
    target.write(text)
