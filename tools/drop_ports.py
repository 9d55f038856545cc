"""Copy a flat Verilog netlist with the named output ports turned into plain wires."""
import re
import sys

source, target, *names = sys.argv[1:]
text = open(source).read()

for name in names:
    # port list entry
    text = re.sub(r"(\(\s*|,\s*)" + re.escape(name) + r"(\s*(?=,|\)))", lambda m: m.group(1) + "\x00", text, count=1)
    text = re.sub(r"\x00\s*,\s*", "", text)
    text = re.sub(r",\s*\x00", "", text)
    # declaration
    text = re.sub(r"\boutput(\s+\[[^\]]+\])?\s+" + re.escape(name) + r"\s*;", r"wire\1 " + name + ";", text)

open(target, "w").write(text)
