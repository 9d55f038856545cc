#!/usr/bin/env python3
import argparse
import sys

MACROS = {
    **{f"p2l_tb.dut.u_staging.u_bank{bank}.u_macro": ("fakeram_256x64", ("clk",)) for bank in range(8)},
    "p2l_tb.dut.u_sorter.u_run0.u_macro": ("fakeregfile_128x64", ("wclk", "rclk")),
    "p2l_tb.dut.u_sorter.u_run1.u_macro": ("fakeregfile_128x64", ("wclk", "rclk")),
    "p2l_tb.dut.u_validity.u_tracking.u_macro": ("fakeregfile_64x64", ("wclk", "rclk")),
}
ENABLES = {"clk": "chip_enable", "wclk": "write_enable", "rclk": "read_enable"}
BENCH_OWN = ("- ", "FIGURE ", "MACRO_")


def read_log(path):
    access = {}
    clock = {}
    run = None
    verdict = None
    errors = []
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            words = line.split()
            if line.startswith("MACRO_ACCESS "):
                access[(words[1], words[2])] = (int(words[3]), int(words[4]))
            elif line.startswith("MACRO_CLOCK "):
                clock[(words[1], words[2])] = int(words[3])
            elif line.startswith("MACRO_RUN "):
                run = (int(words[2]), float(words[3]))
            elif not line.startswith(BENCH_OWN):
                verdict = line
            if any(mark in line for mark in ("BENCH FAIL", "%Error", "Assertion failed")):
                errors.append(line)
    return access, clock, run, verdict, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--out", required=True, help="tab-separated counts for the power estimate")
    args = parser.parse_args()

    access, clock, run, verdict, errors = read_log(args.log)
    problems = [f"bench error: {line}" for line in errors[:5]]
    if verdict != "BENCH PASS":
        problems.append(f"run does not end with BENCH PASS (last line: {verdict!r})")
    if run is None:
        problems.append("no MACRO_RUN line")

    rows = []
    for name, (cell, pins) in MACROS.items():
        for pin in pins:
            if (name, pin) not in access:
                problems.append(f"no MACRO_ACCESS line for {name} {pin}")
                continue
            if (name, pin) not in clock:
                problems.append(f"no MACRO_CLOCK line for {name} {pin}")
                continue
            cycles, enabled = access[(name, pin)]
            rows.append((name, cell, pin, ENABLES[pin], cycles, enabled, clock[(name, pin)]))
    for key in sorted(set(access) | set(clock)):
        if key[0] not in MACROS:
            problems.append(f"unexpected macro {key[0]} {key[1]}")

    if problems:
        for problem in problems:
            print(f"macro-access: {problem}", file=sys.stderr)
        print("macro-access FAIL", file=sys.stderr)
        return 1

    cycles, time_ns = run
    print(f"run: {cycles} core_clk edges, {time_ns:.3f} ns simulated")
    print(f"{'macro':44} {'pin':5} {'enable':13} {'edges':>9} {'enabled':>9} {'rate':>7} {'at pin':>9}")
    for name, cell, pin, enable, edges, enabled, pin_edges in rows:
        print(f"{name:44} {pin:5} {enable:13} {edges:9} {enabled:9} {enabled / edges:7.2%} {pin_edges:9}")

    with open(args.out, "w") as out:
        out.write(f"# run\t{cycles}\t{time_ns:.3f}\n")
        out.write("instance\tcell\tpin\tenable\tedges\tenabled\tpin_edges\n")
        for row in rows:
            out.write("\t".join(str(field) for field in row) + "\n")
    print("macro-access PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
