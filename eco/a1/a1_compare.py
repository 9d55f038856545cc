import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Nets of two routed DEFs whose pins or wiring differ")
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--rerouted", required=True, help="nets that the stage routed again, one a line")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()


# NETS SECTION
# Each net as its sorted connections and its routing text, with names unescaped
def read_nets(path):
    nets = {}
    inside = False
    statement = []
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(statement)
                statement = []
                head, _, routing = text.partition(" + ")
                name = head[2:].split(" ", 1)[0].replace("\\", "")
                pins = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
                pins = [(inst.replace("\\", ""), pin) for inst, pin in pins]
                nets[name] = (pins, routing)
    if not nets:
        sys.exit(f"no nets in {path}")
    return nets


before = read_nets(arguments.before)
after = read_nets(arguments.after)
with open(arguments.rerouted) as stream:
    rerouted = {line.strip() for line in stream if line.strip()}

# COMPARISON
pins_changed = set()
wiring_changed = set()
for name in set(before) | set(after):
    old_pins, old_routing = before.get(name, (None, None))
    new_pins, new_routing = after.get(name, (None, None))
    if old_pins != new_pins:
        pins_changed.add(name)
    if old_routing != new_routing:
        wiring_changed.add(name)

only_wiring = sorted(wiring_changed - pins_changed)
not_rerouted = sorted(pins_changed - rerouted)
not_changed = sorted(rerouted - pins_changed)
lines = [
    f"nets in {arguments.before}: {len(before)}, in {arguments.after}: {len(after)}",
    f"nets whose pins differ: {len(pins_changed)}",
    f"nets whose wiring differs: {len(wiring_changed)}",
    f"nets routed again by the stage: {len(rerouted)}",
    f"nets with other pins but not routed again: {len(not_rerouted)} {' '.join(not_rerouted)}",
    f"nets routed again with the same pins: {len(not_changed)} {' '.join(not_changed)}",
    f"nets with other wiring but the same pins: {len(only_wiring)} {' '.join(only_wiring)}",
    "",
    "nets whose pins differ:",
]
lines += [f"  {name}" for name in sorted(pins_changed)]
with open(arguments.report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines[:7]))
sys.exit(1 if not_rerouted or not_changed or only_wiring else 0)
