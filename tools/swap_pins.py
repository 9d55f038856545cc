"""Copy a flat Verilog netlist with the nets of two pins of one instance swapped."""
import re
import sys

source, target, instance, first, second = sys.argv[1:]
text = open(source).read()

# The instance runs from its name to the first ');' behind it
start = re.search(r"\s" + re.escape(instance) + r"\s*\(", text)
if not start:
    sys.exit(f"no instance {instance} in {source}")
end = text.index(");", start.end())
body = text[start.end():end]

nets = {}
for pin in (first, second):
    match = re.search(r"\.\s*" + re.escape(pin) + r"\s*\(([^()]*)\)", body)
    if not match:
        sys.exit(f"{instance} has no pin {pin}")
    nets[pin] = match.group(1)

swapped = re.sub(
    r"\.\s*(" + re.escape(first) + "|" + re.escape(second) + r")\s*\(([^()]*)\)",
    lambda match: f".{match.group(1)}({nets[second if match.group(1) == first else first]})",
    body)
open(target, "w").write(text[:start.end()] + swapped + text[end:])
print(f"{instance}: .{first}({nets[first].strip()}) and .{second}({nets[second].strip()}) swapped")
