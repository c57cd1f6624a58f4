#!/usr/bin/env python3
# Activity probes for the flat netlists

import re
import sys

# The counter reads probes of exactly this width
CHUNK = 4096
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*;")
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)")


# Every net bit that a netlist declares, by module, as (reference, name)
def nets(path):
    found = {}
    module = None
    seen = set()
    with open(path) as netlist:
        for line in netlist:
            start = MODULE.match(line)
            if start:
                module = start.group(1)
                found[module] = []
                seen = set()
                continue
            declared = DECLARATION.match(line)
            if not declared or module is None:
                continue
            _, msb, lsb, name = declared.groups()
            if name in seen:
                continue
            seen.add(name)
            plain = name[1:] if name.startswith("\\") else name
            reference = name + " " if name.startswith("\\") else name
            if msb is None:
                found[module].append((reference, plain))
            else:
                step = -1 if int(msb) >= int(lsb) else 1
                for index in range(int(msb), int(lsb) + step, step):
                    found[module].append((f"{reference}[{index}]", f"{plain}[{index}]"))
    return found


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: idle_power_probe.py CHANNEL_NETLIST TOP_NETLIST FLAT_NETLIST PROBED_NETLIST MAP")
    channel, top, flat, probed, map_file = sys.argv[1:]
    wanted = {}
    for path, module in ((channel, "dqrx_channel"), (top, "dqrx_top")):
        declared = nets(path)
        if list(declared) != [module]:
            sys.exit(f"{path} should hold module {module} alone, not {', '.join(declared)}")
        wanted[module] = declared[module]

    # Every net of the netlists must be in the flat modules under its own name
    flat_nets = nets(flat)
    for module, bits in wanted.items():
        if module not in flat_nets:
            sys.exit(f"{flat} has no module {module}")
        present = {name for _, name in flat_nets[module]}
        missing = [name for _, name in bits if name not in present]
        if missing:
            sys.exit(f"{len(missing)} nets of {module} are missing in {flat}, first {missing[:3]}")

    # Add the probes ahead of each module's end: chunks of CHUNK bits, the
    # last padded with zeros, bit 0 of chunk 0 being the first net
    with open(flat) as source, open(probed, "w") as target, open(map_file, "w") as names:
        module = None
        for line in source:
            start = MODULE.match(line)
            if start:
                module = start.group(1)
            if line.strip() == "endmodule" and module in wanted:
                bits = wanted[module]
                for index, (_, name) in enumerate(bits):
                    names.write(f"{module} {index} {name}\n")
                for chunk in range(0, len(bits), CHUNK):
                    part = [reference for reference, _ in bits[chunk:chunk + CHUNK]]
                    part += ["1'b0"] * (CHUNK - len(part))
                    target.write(f"  wire [{CHUNK - 1}:0] activity_probe_{chunk // CHUNK} /*verilator public_flat_rd*/;\n")
                    target.write(f"  assign activity_probe_{chunk // CHUNK} = {{{', '.join(reversed(part))}}};\n")
                print(f"idle_power_probe: {module} {len(bits)} net bits in {(len(bits) + CHUNK - 1) // CHUNK} probes")
            target.write(line)


if __name__ == "__main__":
    main()
