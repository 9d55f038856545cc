#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def kit_modules(kit_files):
    modules = {}
    for path in kit_files:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.S | re.M):
            name, port_list, body = match.groups()
            ports = [port.strip() for port in port_list.split(",") if port.strip()]
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            modules[name] = (ports, directions)
    return modules


def write_aliases(netlist, kit_files, output):
    modules = kit_modules(kit_files)
    used = set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|SL|S))\s", pathlib.Path(netlist).read_text(), re.M))
    lines = ["`timescale 1ns/1ps"]
    for name in sorted(used):
        base = name.rsplit("_", 1)[0] + "_R"
        if base not in modules:
            sys.exit(f"no kit model for {name} ({base})")
        ports, directions = modules[base]
        lines.append(f"module {name} ({', '.join(ports)});")
        for direction in ("input", "output"):
            group = [port for port in ports if directions.get(port) == direction]
            if group:
                lines.append(f"  {direction} {', '.join(group)};")
        connections = ", ".join(f".{port}({port})" for port in ports)
        lines.append(f"  {base} u_cell ({connections});")
        lines.append("endmodule")
    pathlib.Path(output).write_text("\n".join(lines) + "\n")
    return len(used)


# Every SDFH flop drives the next scan input from QN, so a chain inverts once for each of them
def write_chain_arguments(chains, output):
    length = {}
    inversions = {}
    lockups = {}
    for line in pathlib.Path(chains).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        chain, _position, kind, _instance, cell, _clock = line.split()
        chain = int(chain)
        length.setdefault(chain, 0)
        inversions.setdefault(chain, 0)
        lockups.setdefault(chain, 0)
        if kind == "flop":
            length[chain] += 1
            if cell.startswith("SDFH"):
                inversions[chain] += 1
            elif not cell.startswith(("SDFL", "DFF")):
                sys.exit(f"unexpected scan cell {cell}")
        elif kind == "lockup":
            lockups[chain] += 1
    arguments = [f"+chains={len(length)}"]
    for chain in sorted(length):
        arguments += [f"+length{chain}={length[chain]}", f"+inversions{chain}={inversions[chain]}",
                      f"+lockups{chain}={lockups[chain]}"]
    pathlib.Path(output).write_text(" ".join(arguments) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--kit", nargs="+", required=True)
    parser.add_argument("--aliases", required=True)
    parser.add_argument("--arguments", required=True)
    options = parser.parse_args()
    count = write_aliases(options.netlist, options.kit, options.aliases)
    write_chain_arguments(options.chains, options.arguments)
    print(f"{count} cell aliases, chain arguments in {options.arguments}")


if __name__ == "__main__":
    main()
